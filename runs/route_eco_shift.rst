=====================================
ECO in func and shift on route_eco
=====================================

This run took the routed database of ``route_eco`` (``5_6_route``) through
the two ECO sessions of ``flow/eco.tcl`` with ``THREADS=8``, then
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which built the final
database and the GDS and ran the full sign-off and the project's own
checks. The ECO sessions were run by hand with the environment that make
gives them (``ECO_STEP=func``, then ``ECO_STEP=shift``), because ``make
timing`` had rebuilt the earlier stages of ``build/flow`` with another
thread count during ``route_eco``, and ``make signoff`` was told to keep
``6_1_eco.odb`` (``-o``).

ECO
===

The func session found 15 slew and 6 fanout misses on the extraction,
inserted 17 buffers on 21 nets, and found no setup or hold miss in func
(the edge-link endpoints left out, see the stage's comment). The shift
session found the three hold misses of ``route_eco`` at the scan_en and
bist_en inputs and inserted 2 hold cells. Detailed routing of every signal
net took about 30 minutes and ended with no marker::

   Extracted after repair:  fast  setup WNS  10.361 TNS  0.000  hold WNS  0.056 TNS  0.000
   route: 0 markers

Sign-off
========

``signoff run`` ended SIGNOFF FAIL with 26 checks passed. ``slack`` and
``clocks`` failed only because their pending rows from ``route_margins``
had nothing left to cover ("nothing fails under the pending row
lough_pmx:slack: remove the row"), and the rows are removed. Every timing
item passes.

=====================  ==========================  ==========================
Figure                 ``route_margins``           This run
=====================  ==========================  ==========================
Setup, func, slow      -1.294 ns, 13 endpoints     +0.536 ns
Setup, shift, slow     +5.89 ns                    +6.825 ns
Hold, func, fast       -0.064 ns                   +0.025 ns
Hold, func, typical    -0.077 ns                   +0.123 ns
Hold, shift, fast      -0.002 ns                   +0.046 ns
Clock slew, typical    192.9 ps                    112.8 ps
Port skew              1.126 ns (shift)            0.385 ns
Slew misses, slow      36                          8 (SRAM inputs)
Capacitance misses     48                          0
Fanout misses          0                           2 (clock buffers)
Utilization            53.1%                       52.2%
Power                  24.3 mW, whole run          58.4 mW, x4 traffic
IR drop                0.72%, one pad per rail     0.25%, six pads
DRC, LVS               pass                        pass
=====================  ==========================  ==========================

Power is now counted over the workload's sustained x4 traffic, so the two
power figures measure different windows.

The open item is ``electrical``. Eight SRAM data inputs miss their slew
limit, worst ``A_DIN[14]`` of channels 0 and 2 at 1.456 ns against
0.595 ns at the slow corner. The ECO's own repair made them: it inserted an
``sg13g2_buf_1`` (``wire7905``) halfway along the 640 um net, and judged
its new nets by wire-load models, because the session had extracted
parasitics and no estimate to use for changed nets::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Before the ECO the same net, driven by ``place6041``, had 0.40 ns at the
pins. Two buffers of the ``spi_sck`` tree drive 16 loads each against the
fanout limit of 8, which the tree builder left and no repair touches.

The next run sets the ECO's estimate source to placement, which repaired
the 21 nets of the same database without a wire-load warning, and splits
clock nets over the fanout limit.

Own checks
==========

The scan shift, BIST with a stuck cell in each channel, and four-state
reset simulations on the final netlist pass, with no delays and with the
slow and fast SDF. The new capture test fails in its first pattern: 47
flip-flops of chain 13 are unknown in the RTL after the capture cycle,
while the netlist holds values. It passes the other seven patterns. It
stays listed until its cause is found.
