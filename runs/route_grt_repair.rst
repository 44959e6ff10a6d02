==================================================
Repair on the global routes, hold margins and fill
==================================================

This run rebuilt the frozen chip from global placement in ``build/flow``
with ``make gds THREADS=8`` (about 52 minutes), with the fixes that the
sign-off of ``route_freeze`` called for, and ran the full
``signoff run signoff/lough_pmx.toml -j 12 --record`` on it.

Changes from ``route_freeze``
=============================

===============================  =============================================
Change                           Reason from ``route_freeze``
===============================  =============================================
``repair_design`` and            setup -1.589 ns on the beat signal and 114
``repair_timing -setup`` on the  slew misses, on nets that the placement
global routes, with              estimate had taken as short
incremental rerouting
Case analysis of ``test_mode``   2.41 ns of slew at ``u_pad_test_mode/p2c``,
and ``bist_en`` lifted during    a net that repair never saw
``repair_design``
Hold margin 0.25 ns at the slow  hold misses of up to 0.226 ns after
corner, 0.05 ns at the fast      extraction, with 50 ps kept
corner, in four sessions
Two core periods for             output setup -0.388 ns at ``bist_fail``, a
``bist_done`` and ``bist_fail``  sticky level; the testbench asserts that
                                 neither changes in consecutive cycles
Activ and GatPoly fill           AFil.g, AFil.g2 and GFil.g
(``flow/fill.py``)
===============================  =============================================

A first try kept 0.25 ns at both corners. The fast hold session then added
2,514 hold cells and the two-corner shift session 2,582, because many short
paths sit between 0.05 and 0.25 ns at the fast corner. That run was stopped
before routing. Shift hold now has a slow and a fast session too, and the
four sessions added 305, 58, 32 and 12 hold cells.

Repair on the global routes found 30 slew and one capacitance miss and
inserted 26 buffers, and the setup pass resized five cells. Timing at
global route, one corner a session::

   func   slow  setup WNS  +0.659  hold WNS  +0.093
   func   fast  setup WNS  +2.681  hold WNS  -0.042
   shift  slow  setup WNS  +5.851  hold WNS  +0.093

Detailed routing took 36 minutes with no marker, after antenna rounds of 65,
6 and 1 nets. The fill added 39,114 fill cells in 19 s and raised Activ
from 29.3% to 37.5% and GatPoly from 8.9% to 17.3% of the die, with every
800 um window between 31.9% and 49.1% Activ.

Sign-off
========

=====================  ==========================  ==========================
Figure                 ``route_freeze``            This run
=====================  ==========================  ==========================
Setup, func, slow      -1.589 ns                   -1.204 ns
Output setup           -0.388 ns (``bist_fail``)   met
Hold, func, slow       -0.226 ns                   met
Hold, func, fast       -0.141 ns                   met
Hold, shift, fast      -0.129 ns                   -0.061 ns
Port skew, shift       1.387 ns (limit 1.2)        1.013 ns
Clock slew, typical    223 ps (limit 150)          153.6 ps
Slew misses, slow      114                         72
Capacitance misses     112                         117
DRC (kit deck)         AFil.g, AFil.g2, GFil.g     none
LVS                    pass                        pass, fill included
Utilization            52.8%                       52.9%
Power, x4 workload     24.2 mW                     24.2 mW
Static IR drop         0.72%                       0.71% (7.7 mV)
=====================  ==========================  ==========================

The worst setup path now runs from ``u_regs.channel`` through the SPI
read-back multiplexer, which gathers every channel's read data from the
whole height of the core, to ``u_regs.word``. Its wires were estimated
short at global route and extract at up to 235 fF behind ``sg13g2_buf_1``
and 160 fF behind ``sg13g2_nand4_1`` (2.89 ns of slew)::

   1.0785    4.1920 v place6693/X (sg13g2_buf_1)
   2.9044    9.2384 v u_core.u_regs.gate$878/Y (sg13g2_nand4_1)
                    -1.2035   slack (VIOLATED)

The capacitance misses are flip-flop outputs just over 300 fF (worst
368 fF at ``g_channel[7].spi_rdata[13]``), which sign-off's maximum RC
(capacitance times 1.12) pushes over a limit that the flow's nominal
estimate met. The two shift hold misses are at the fast corner from the scan
inputs, ``pat_data[0]`` into ``u_link_rx.in_data[0]`` (-0.061 ns) and
``pat_data[15]`` into channel 7's ``spi_rdata[0]`` (-0.020 ns).

Sign-off passed 24 checks, DRC with the density rules among them. It still
fails timing, clocks (one clock pin at 153.6 ps) and electrical, and the
routing item top_layer, as listed in ``signoff/pending``, and the run wrote
its figures to ``runs/signoff.csv``.

The project's own checks on this run: ``scripts/check_floorplan.py`` passed
(utilization 52.7%), the scan, BIST and four-state reset simulations passed
on ``6_final.v`` in 17 s, 9 s and 7 s, and the current-density check passed
every strap and via and failed the two pad items, as before.

What is left
============

Repair with slew and capacitance margins that cover sign-off's maximum RC,
a register stage in the SPI read-back path (an RTL change with this
report as its reason), hold at the two scan inputs, and the clock slew at
the ``clk_half`` synchronizer.
