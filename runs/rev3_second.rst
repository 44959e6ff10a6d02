================================
Release 2.2, second layout
================================

This run laid out release 2.2 from synthesis with ``make rev3-gds`` at 7
threads, from the RTL of commit a6be917, in which the SRAM drivers' reset
synchronizer takes the core reset. Releases 1.0, 1.1 and 2.0 were built
again in the same folder beside it (``make -k -j 2 signoff-1.x
signoff-lough_pmx_150 THREADS=8``), and each ended SIGNOFF PASS with its
scripts passing, "9 passed, 0 failed", and releases 1.0 and 2.0 equal to
their recorded hashes. The stages up to the ECO took 82 minutes in all, 33
of them in the detailed route and 33 in the ECO.

Layout to the ECO
=================

At global route, setup in func at the slow corner read -0.792 ns, against
-0.974 ns in run ``rev3_first`` and -1.193 ns for release 2.0. With no data
input on the ``rst_n`` trunk, shift-mode hold repair no longer lengthened
it: the trunk carries three delay cells before the core's reset
synchronizer, as release 2.0's does, and the flow's recovery slack there
read +2.68 ns after the detailed route (-0.916 ns at sign-off in run
``rev3_build``, with five).

First final database
====================

The first final database took the ECO's routes through a stage that only
jumpered the SRAM inputs (commit 2ac14af). It checked 1,345 SRAM input
nets, lifted 8, and routed them with no marker. Its sign-off failed only
``slack``, and the project's scripts gave "10 passed, 1 failed"::

   fail hold/func/fast_1p32V_m40C: -0.1892 ns (at least 0), u_core.u_regs.channel_mask[6]/Q to u_core.u_link_tx.out_data[27]/D; 6 of 7527 endpoints miss, by 0.4903 ns in all
   fail hold/func/typ_1p20V_25C: -0.018388 ns (at least 0), u_core.u_regs.channel_mask[6]/Q to u_core.u_link_tx.out_data[27]/D; 2 of 7527 endpoints miss, by 0.01872 ns in all
   fail pending/recovery/func/slow_1p08V_125C: nothing fails under the pending row lough_pmx_150_rev3:slack:recovery/func/slow_1p08V_125C: remove the row
   check_antenna_deck: PASS: no antenna ratio over its limit in build/rev3_150/flow/6_final.gds
   check_bist_en_bound: mode func: bist_en to u_core.u_sync_bist.stages[0], max_delay 6.666 ns, slack 1.715 ns (MET)

Mode bist gave the same hold figures. The recovery miss of ``rev3_build``
was gone, and the capture simulation with the slow SDF passed, as did every
other netlist simulation, so its mismatch went with the delayed trunk. The
stricter deck marked nothing.

The six hold misses run from ``channel_mask`` into the edge-link output
registers in ``clk_half``. The ECO's func step leaves hold into
``clk_half`` and ``edge_clk`` out, because with three corners loaded those
clocks take the slow latency up to the divider, and leaves them to the
hold stages on the global routes. Those stages left the routed paths short
at the fast corner.

The stage on the routed database
================================

The stage now also repairs hold with the fast corner alone, on the ECO's
extracted routes, with every other cell locked, before the jumpers
(``eco/rev3_150/patch.tcl``). Three tries were needed:

* A hold stage of its own after the jumper stage stopped in the detailed
  route, because the first stage's routes carried diagonal jogs to
  off-grid pins that the router cannot read back::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(733.92, 318.78) end=(801.6, 319.855), layer Metal4 on net net6324

  Locking the cells before removing the fillers also kept the fillers in
  place, and the legalizer could not place the 17 new cells (DPL-0036).
* One stage on the ECO's database, with its extraction in the same session,
  stopped the same way on seven nets. In-session extraction rewrites those
  jogs, so the extraction now runs in a session of its own
  (``eco/rev3_150/extract.tcl``) and the stage reads its SPEF.
* That stage routed clean, but its closing extraction came before the
  write, and extraction drops the router's patches. Sign-off then found
  19,461 Metal2, 2,429 Metal3 and 487 Metal4 minimum-area markers and 5
  Metal2 spacing markers (the checker said so itself: "no wire has a patch:
  extract_parasitics drops them, so write the database and the DEF before
  it"). The database is now written first.

The stage's report::

   Extracted before repair
     fast  setup WNS   2.539 TNS     0.000  hold WNS  -0.195 TNS    -0.497
   Hold cells added 19, nets routed again 38
   SRAM input nets checked 1345, over 200 with the SRAM's own ratio 8
   Jumper net6880      1 runs lifted at 1 pins, SRAM input, route 170.0 and SRAM 60.3
   Jumper net6014      1 runs lifted at 1 pins, SRAM input, route 192.7 and SRAM 9.8
   ...
   Jumper net6014      3 runs lifted at 1 pins, flow antenna check, round 2
   Detailed route markers 0
   Antenna nets after 2 rounds of jumpers 0
   Extracted after repair
     fast  setup WNS   2.540 TNS     0.000  hold WNS   0.099 TNS     0.000

Sign-off
========

``make signoff-lough_pmx_150_rev3 SIGNOFF_ARGS=--record`` on the final
database, at commit f30f63a::

   PASS  slack        63 of 63 items passed, 71 s
   PASS  routing      5 of 5 items passed, 220 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  lvs          23 of 23 items passed, 826 s
   SIGNOFF PASS lough_pmx_150_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
   check_antenna_deck: PASS: no antenna ratio over its limit in build/rev3_150/flow/6_final.gds
   check_bist_en_bound: mode func: bist_en to u_core.u_sync_bist.stages[0], max_delay 6.666 ns, slack 1.715 ns (MET)
   signoff: signoff/lough_pmx_150_rev3.toml: 11 passed, 0 failed

The scan, capture, BIST and reset simulations passed without delays and
with the slow and fast SDF, and the latency check gave 10 core cycles in
x1, x2 and x4.

=========================================  ===================  ===================  ===================
Figure                                     ``rev3_build``       First final          Final
=========================================  ===================  ===================  ===================
Setup, func and bist, slow                 +0.015 ns            +0.257 ns            +0.254 ns
Hold, every mode                           +0.064 ns            -0.189 ns            +0.085 ns
Recovery from ``rst_n``, slow              -0.916 ns            met                  met
SRAM inputs over 200 in the stricter deck  8                    0                    0
Bound of ``bist_en``, slow                 +1.596 ns            +1.715 ns            +1.715 ns
Placed cells, fillers aside                24,055               23,963               23,982
Cell area                                  427,240 um2          427,660 um2          427,975 um2
Power, x4 workload, slow                   66.68 mW             66.87 mW             66.88 mW
Static IR drop on VDD                      0.275%               (not read)           0.30%
Clock slew, typical                        115.1 ps             (not read)           86.9 ps
=========================================  ===================  ===================  ===================

The worst setup path of the final database runs from
``u_core.u_mbist.sram_bist_en_reg`` to channel 4's word clock gate, and the
worst hold path from ``u_core.u_spi.req_data[22]`` to ``word[22]`` in shift
at the fast corner. The figures of the first final database are those of
its sign-off, whose folder the final one then replaced, and it was not
read for IR drop or clock slew.

Hand-off
========

``make rev3-handoff HANDOFF_RUN=rev3_second`` first failed its own model
comparison on two arcs at every corner::

   compare_models: slow_1p08V_125C: MISS setup of bist_en (rise) against clk rise: 1.617 ns in the model, no figure in the netlist

The models were written with release 2.2's ``func.sdc``, which leaves
``bist_en`` free, and the netlist was timed with ``constraints/func.sdc``,
which holds it by case analysis. The comparison now reads the SDC beside
the release's own. Then::

   compare_models: PASS: every arc at 3 corners within 5 ps of the netlist or within its known error

with 167 arcs at each corner, and ``doc/pinout.rst`` came out unchanged
but for its run name.
