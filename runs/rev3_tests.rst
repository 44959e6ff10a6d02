========================================
Release 2.2's tests against release 2.1
========================================

This run wrote the tests of release 2.2's four faults into the bench, the
model and the scenario generator (``eco/rev3_150/tb.patch``,
``model.patch`` and ``tests.patch``), from the interface document and the
specification, and ran ``signoff run --only bench`` on release 2.1's RTL and
on the mended RTL. The tests were written by someone other than the RTL's
author, from the documents and the expected outcomes, not from the RTL.

New checks
==========

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Case
     - Runs
     - What the bench compares
   * - ``ID`` and chain lengths
     - spi, spi_reset, mask, scan
     - ``ID`` 0x504D5834, chain 1 of 174 and chain 7 of 166 flip-flops
   * - Datapath reset at a ``clk_half`` edge
     - x1, x2, resets
     - Exact loads around four timed ``CONTROL`` writes: set with edge 4 on
       a ``clk_half`` edge and on the edge after one, released at both
       phases
   * - BIST entry and exit at a ``clk_half`` edge
     - bist
     - Exact loads around ``bist_en`` moved at a planned time (new command
       ``OP_BIST_AT``), entry and exit at both phases
   * - ``FRAME_LENGTH`` in traffic
     - link
     - With the check off, frames move to spacings of 16, 8, 24, 48 and 16,
       and the matching length is written to take effect 6 beats before a
       frame. Every beat is compared, and ``STATUS`` must read aligned with
       no frame error. Lengths 24 and 12, which do not match, must fail at
       the next frame beat and at the due beat without a frame bit.
   * - SRAM inputs at ``rst_n``
     - resets, spi_reset, and every run but scan
     - The SRAM model fails the bench when any of its 11 functional and
       BIST inputs changes at a time that is not a rising ``A_CLK`` edge.
       ``rst_n`` falls half a core period before a functional read's SRAM
       edge in traffic, and 1 ns and 3.33 ns after an SPI write's SRAM
       edge. The written word may then read back old or new (new command
       ``OP_READ_SRAM_EITHER``), and its neighbours, word 0 and the other
       channels' words must be unchanged.
   * - ``rst_n`` pulse right after BIST
     - bist
     - After a complete March C- run, ``bist_en`` falls and ``rst_n`` falls
       0.5 ns after rising ``clk`` edge 1, 2, 3 or 4, for 4.5 to 6 ns between
       two edges (new command ``OP_BIST_EXIT_RESET``). 100 ns later no BIST
       result may show, 24 timing sets written over SPI must read back, and
       every beat of traffic through them is compared.

The SRAM check runs in the bench's runs, which simulate the RTL and
netlists without cell delays. It is off in the scan run, where shift loads
arbitrary values into the input registers, and in the netlist harnesses of
the SDF simulations, which name no run and whose clocked changes come
after their edge by the cells' delays.

Release 2.1's RTL
=================

Nine of the twelve runs fail. The first line of each new check::

   register 00 reads 504d5824, expected 504d5834            (spi, spi_reset, mask)
   scan chain 1 is 172 flops long, not 174                  (scan; chain 7: 165, not 166)
   edge_data 00000000, expected 11221211                    (x1, datapath reset set at a clk_half edge)
   edge_data 00000000, expected 11222122                    (x2)
   edge_data 00000000, expected 20222122                    (resets)
   edge_data 00000000, expected 22222211                    (bist, entry at a clk_half edge)
   edge_data 00000008, expected 42211008                    (link, first of five matching writes)
   STATUS 0000be05, expected 0000be01                       (link)
   A_MEN A_REN changed at 260613.936 ns, between rising A_CLK edges    (resets)
   A_DIN changed at 600797.581 ns, between rising A_CLK edges          (spi_reset)

All five matching ``FRAME_LENGTH`` writes fail, with lost vectors. The SRAM
check also fails at the untimed resets of runs resets, bist, spi_reset and
mask. The cases that the faults do not reach pass on release 2.1 as
expected: a datapath reset set at an edge that is not a ``clk_half`` edge,
the release at both phases, BIST entry at the edge after a ``clk_half``
edge, BIST exit at both phases, and the two lengths that do not match. The
SRAM read-backs pass on release 2.1 too, because the behavioural SRAM model
is not corrupted by an input that changes between edges. That is why the
timing check stands in the model.

The mended RTL
==============

On the first mended RTL every run passed but scan, which failed an existing
check::

   scan chain 1 flop 172 reads 0 after rst_n, 1 after rst_n from ones

Flip-flops 171 and 172 of chain 1 are the new SRAM drivers' reset
synchronizer, which had no reset at all, so an ``rst_n`` pulse in test mode
left them at 1, against the specification's rule that ``rst_n`` returns every
register to its reset value. The synchronizer now clears at once in test
mode only, where scan drives every reset from the pad, and it still asserts
at ``clk`` edges in function. With that change all twelve runs pass::

   PASS  bench        17 of 17 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      3 of 3 items passed, 76 s

=====================  ===================  ===================
Figure                 Release 2.1          Release 2.2
=====================  ===================  ===================
Lines covered          98.8%                98.7% (618 of 626)
Branches covered       98.75%               98.5% (335 of 340)
Mutants caught         30 of 30             30 of 30
Control mutants        20 of 20             20 of 20
Model unit tests       passed               54 passed
=====================  ===================  ===================

The places not covered are the exit from BIST's drain state in
``pmx_mbist``, the two branches of ``pmx_regs`` where BIST meets an SRAM
request that is executing or waiting, and two branches of ``pmx_spi``.

Open and unchecked
==================

* The BIST edges that the bench expects (``bist_active`` set at the third
  ``clk`` edge after ``bist_en`` rises and cleared at the seventh after it
  falls) are derived from the specification's text. Moving the expected
  first load by one beat fails the bench on the mended RTL in every case.
* After a frame error the bench compares every beat up to the one before
  the next frame and then waits for a marker, so the realignment itself is
  not compared beat by beat.
* The SRAM check starts at the first ``A_CLK`` edge and compares exact
  times, so it holds only in simulations without cell delays.

Short ``rst_n`` pulse after BIST
================================

The first mended RTL fed the SRAM drivers' reset synchronizer from the
``rst_n`` pin, so an ``rst_n`` pulse between two ``clk`` rising edges reset
the core but never reached ``sram_rst_n``. After such a pulse in the first
cycles after ``bist_en`` falls, the BIST controller is idle and
``A_BIST_EN`` stays high, so SPI SRAM writes are dropped and the channels
read an all-zero timing set. The synchronizer now takes the core reset.

A new section of the ``bist`` run (new command ``OP_BIST_EXIT_RESET``)
ends a complete March C- run four times, then lowers ``bist_en`` and drops
``rst_n`` 0.5 ns after rising ``clk`` edge 1, 2, 3 or 4 after the fall, for
4.5, 5.0, 5.5 and 6.0 ns. The bench fails the run if a rising edge comes
while ``rst_n`` is low, which it did on a pulse widened to 7 ns. 100 ns
after the release, ``bist_done``, ``bist_fail`` and ``STATUS`` must show no
BIST result, 24 timing sets written over SPI must read back, and 60 beats
of traffic through them in x4, x1, x2 and x4 are compared load by load.
The generator requires at least half of those beats to differ from what
all-zero timing sets give (55, 45, 52 and 55 of 60).

On the RTL before the change the ``bist`` run fails, and with the bench's
error limit raised every case fails, 303 errors in all. The first lines of
each case::

   SRAM 0 word 09 reads 000000000000, expected 1801ffe0019d     (edge 1, 4.5 ns)
   SRAM 0 word 03 reads 000000000000, expected 3400801c7400     (edge 2, 5.0 ns)
   SRAM 0 word 44 reads 000000000000, expected 02da00000000     (edge 3, 5.5 ns)
   SRAM 0 word 26 reads 000000000000, expected 20038020dc00     (edge 4, 6.0 ns)
   edge_data 0c814281, expected 0c804181                        (edge 1, first load)

The other eleven runs pass on it. On the changed RTL all twelve pass::

   PASS  bench        17 of 17 items passed, 15 s

The pulse is timed at the pins of a simulation without delays, with
``bist_en`` falling at a falling ``clk`` edge and a fixed 0.5 ns offset. The
release of ``sram_rst_n`` at the fourth edge is not seen by the bench,
which reads only the pins and SPI, and BIST starts after a chip reset in
these cases, not in traffic. Word 0 also reads back 0 on the RTL before the
change, because the macro's last output after March C- is 0.

Bound of ``bist_en``
====================

``scripts/check_bist_en_bound`` times the path from ``bist_en`` in modes
func and bist with a release's own SDC files, on a netlist and optionally on
sign-off's slow extraction, and fails unless some mode bounds it into
``u_core.u_sync_bist.stages[0]`` within one core period with positive slack.
On release 2.2's synthesized netlist, at the slow corner without
parasitics::

   $ scripts/check_bist_en_bound build/rev3_150/synth/synth.v --constraints constraints --period 6.666 ...
   check_bist_en_bound: mode func: no path from bist_en is timed
   check_bist_en_bound: mode bist: no path from bist_en is timed
   check_bist_en_bound: FAIL: no mode times bist_en into its synchronizer

   $ scripts/check_bist_en_bound build/rev3_150/synth/synth.v --constraints build/rev3_150/src/constraints --period 6.666 ...
   check_bist_en_bound: mode func: bist_en to u_core.u_sync_bist.stages[0], max_delay 6.666 ns, slack 5.762 ns (MET)
   check_bist_en_bound: mode bist: no path from bist_en is timed
   check_bist_en_bound: PASS: bist_en is bounded in mode func

The first run reads ``constraints/``, which releases 1.0 to 2.1 use, and
the second release 2.2's copy. ``make test`` runs the check on the
synthesized netlist and ``make signoff`` on the final netlist with
sign-off's slow extraction.

Netlist simulations
===================

The project's scan, capture, BIST and four-state reset simulations passed
on release 2.2's synthesized netlist without delays at 6.666 ns, with
release 2.2's chain table (3,302 captured bits in each capture pattern).
