==================================
Release 2.2, stopped first layout
==================================

This run started release 2.2's layout with ``make rev3-gds`` from the first
mended RTL. At global route it read a setup WNS of -0.974 ns in func at the
slow corner, against -1.193 ns for release 2.0 at the same stage. It was
stopped in the detailed route, because the bench's scan run had failed
meanwhile::

   scan chain 1 flop 172 reads 0 after rst_n, 1 after rst_n from ones

The SRAM drivers' new reset synchronizer had no reset in test mode, so an
``rst_n`` pulse left its two flip-flops at 1. It now clears at once in test
mode, where scan drives every reset from the pad (``runs/rev3_tests.rst``).
No sign-off ran on this layout.
