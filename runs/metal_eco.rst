==========================================
Release 2.1 built and signed off
==========================================

This run built release 2.1 on release 2.0's final database of run
``signoff_clean`` with ``make metal-gds THREADS=7`` at commit 29b2b23, and signed it off with
``make metal-steps SIGNOFF_ARGS=--record``. The ECO stage took 448 s and
the GDS 128 s more, with run ``signoff_metal`` and other jobs beside it.

The change
==========

The ECO connected 16 spare cells and left two design cells in place with
their outputs open. Each new connection's length is the Manhattan distance
from the spare to the nearest other pin of its net, from the ECO's report
(``build/metal_150/flow/reports/6_1_eco.rpt``)::

   Spare spare_c32_nand2_0    ID bit 4                   Y 65.3 um, A 60.2 um, B 62.9 um
   Spare spare_c32_aoi21_0    ID bit 5                   A1 109.9 um, A2 87.6 um, Y 150.0 um, B1 45.1 um
   Spare spare_c33_buf4_0     collision 5 buffer         X 224.6 um, A 19.5 um
   Spare spare_c32_mux2_0     collision 4 gate           A0 631.3 um, S 35.9 um, X 89.8 um
   Spare spare_c33_nor2_0     collision 7 gate           A 16.9 um, B 62.8 um, Y 191.8 um
   Spare spare_c31_mux2_0     collision 0 gate           A0 622.9 um, S 138.4 um, X 136.5 um
   ...
   Spare cells used 16: ...
   ECO patch overflow 0 (horizontal 0, vertical 0)
   Jumper net6538                              1 runs lifted at 1 pins, SRAM input marked by the stricter deck
   Jumper net6576                              2 runs lifted at 1 pins, SRAM input marked by the stricter deck
   Jumper net6977                              1 runs lifted at 1 pins, SRAM input marked by the stricter deck
   Jumper u_core.collision\[7\]                1 runs lifted at 1 pins, flow antenna check, round 1
   Detailed route markers 0
   Antenna nets after 1 rounds of jumpers 0
   SRAM input net6538              worst unprotected cumulative ratio 5.6, within the aim of 129
   SRAM input net6576              worst unprotected cumulative ratio 58.2, within the aim of 129
   SRAM input net6977              worst unprotected cumulative ratio 12.7, within the aim of 129

The collision nets (the ``A0`` and inverter ``A`` pins) keep their run of
about 600 um from the merges and now end at the spare instead of the
sticky bit's set gate. The report's routed lengths give 48 nets, from 9 um
to 962 um. A simulation of 65,536 random register states, outside the
flow, gave the D inputs of ``word``, ``collision_sticky`` and
``channel_mask`` the same values in release 2.1's final netlist as in the
synthesis of its RTL, and sign-off's ``equiv`` proved the whole netlist.

Timing of the new paths
=======================

A first full ECO (run ``metal_trials``) took each collision gate from the
cluster nearest its set gate alone. Bit 6's gate then stood 272 um from the
mask bit's D driver, a small OAI that took 0.97 ns to reach it, and the
path from ``address[0]`` to ``collision_sticky[6]`` kept 0.03 ns at the slow
corner. Counting the distance to the D driver too, and giving the clusters
nearest first over all eight bits, left bit 5 at 0.03 ns through a NOR
that took 0.83 ns to drive 244 um. The longest gated net now gets its
cluster's ``buf_4``. The flow's figures, one corner a session on the ECO's
extraction with sign-off's capacitance scale (``make metal-timing`` and
``report_checks`` at each pin):

==========================  ===========  ===========  ===========
Endpoint, func              First ECO    Nearer       With buffer
==========================  ===========  ===========  ===========
collision_sticky[5], setup  (not read)   +0.032       +0.502
collision_sticky[6], setup  +0.031       +0.416       +0.522
collision_sticky[7], setup  (not read)   +0.164       +0.297
word[4], setup              (not read)   +0.510       +0.511
collision_sticky[4], hold   (not read)   +0.257       +0.257
word[4], hold, fast         (not read)   +0.103       +0.106
Worst setup, every path     +0.031       +0.032       +0.086
==========================  ===========  ===========  ===========

Sign-off
========

::

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  slack        63 of 63 items passed, 138 s
   PASS  frozen       8 of 8 items passed, 144 s
   PASS  lvs          23 of 23 items passed, 942 s
   PASS  drc          3 of 3 items passed, 1227 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lough_pmx_150_metal: 30 passed; not applicable: rebuilt, levels, faults, record

===============================  ===============  ===============
Figure                           Release 2.0      Release 2.1
===============================  ===============  ===============
Worst setup (bist, slow)         +0.087 ns        +0.086 ns
Worst hold (fast)                +0.081 ns        +0.083 ns
Cells added, moved, removed,     (none)           0, 0, 0, 0
resized
Nets routed again (sign-off)     (none)           195
Placed cells                     23,967           23,967
Power                            66.8 mW          66.8 mW
IR drop                          0.27%            0.27%
Mutants                          96.7%, 95%       100%, 100%
Line coverage                    98.8%            98.8%
===============================  ===============  ===============

The worst path of each mode, from sign-off's reports, is release 2.0's:

=====  =====  ======  =========  ====================================================================
Mode   Check  Corner  Slack      Path
=====  =====  ======  =========  ====================================================================
func   setup  slow    +0.086 ns  ``u_core.u_mbist.element[0]`` to channel 1's ``u_collar.bist_addr[5]``
func   hold   fast    +0.083 ns  ``u_core.u_regs.word[5]`` to channel 3's SRAM
shift  setup  slow    +6.845 ns  ``clk`` to ``edge_clk``
shift  hold   fast    +0.083 ns  ``u_core.u_regs.word[5]`` to channel 3's SRAM
bist   setup  slow    +0.086 ns  ``u_core.u_mbist.element[0]`` to channel 1's ``u_collar.bist_addr[5]``
bist   hold   fast    +0.083 ns  ``u_core.u_regs.word[5]`` to channel 3's SRAM
=====  =====  ======  =========  ====================================================================

Sign-off counts 195 nets routed again, against the 48 that the ECO took
off and routed: the detailed router also moved wires of neighbouring nets
and of clock trunks, as release 2.1's first sessions showed.

The project's scripts
=====================

Every script passed on release 2.1's final netlist and GDS at 6.666 ns,
from release 2.1's source copy::

   sim_scan: PASS, sim_capture: PASS, sim_bist: PASS, sim_reset_xcheck: PASS
   (no delays, and with the slow and fast SDF)
   check_current_density: worst Metal1 wire 51.3% of the bound; worst pad u_pad_vss_west0, 0.595 of the bound
   check_floorplan: spare_used lists 16 cells, 16 of them spare cells
   check_floorplan: 16 listed spare cells connected, 0 still tied with open outputs
   check_floorplan: tie cells drive 2 to 8 pins, limit 8
   check_floorplan: 8 passed, 0 failed
   check_latency: PASS
   check_antenna_deck: report build/antenna_deck/metal_150/antenna.lyrdb read in full: 31 categories, 1 cells, 0 items
   check_antenna_deck: PASS: no antenna ratio over its limit in build/metal_150/flow/6_final.gds
   compare_front_end: layers whose shapes differ: 13
   compare_front_end: PASS: every front-end layer of build/metal_150/flow/6_final.gds equals build/speed_150/flow/6_final.gds's
   signoff: signoff/lough_pmx_150_metal.toml: 11 passed, 0 failed

The deck marks no item, where it marked 247.0, 213.6 and 204.7 on release
2.0, and it reports only items over its limit, so the repaired nets' ratios
are not read from it. The flow's ratios on the marked layers plus the pins'
own ratios in the SRAM view give about 59.7, 127.1 and 22.5. The deck took
10.5 minutes.

The layers that differ from release 2.0's GDS are Metal1 to Metal5 and
Via1 to Via4, with the fill of Metal2 to Metal5. TopVia1, TopMetal1,
TopVia2, TopMetal2 and every front-end layer are unchanged, fill included,
and the SPECIALNETS section of the final DEF, which holds the grid, is byte
for byte release 2.0's.

Hand-off
========

``make metal-handoff HANDOFF_RUN=metal_eco`` wrote the views into
``build/handoff_151``, and ``scripts/compare_models`` passed on all 165
arcs at each corner::

   compare_models: PASS: every arc at 3 corners within 5 ps of the netlist or within its known error

The pinout that it wrote equals release 2.0's, line for line, but for the
run's name.

Release run
===========

``signoff run signoff/lough_pmx_150_metal.toml --release`` in its own
``--out`` on this run's database, after its figures were recorded in
``runs/signoff.csv``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lough_pmx_150_metal: 31 passed; not applicable: rebuilt, levels, faults
