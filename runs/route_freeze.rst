=============================================
Full pass at RTL freeze, with sign-off
=============================================

This run took the frozen RTL from synthesis to a GDS with seal ring and
metal fill in ``build/flow`` with ``make gds THREADS=8`` (53 minutes), on
the die and core fixed at RTL freeze (1,350 um by 4,050 um, core 610.08 um by
3,065.58 um). The full ``signoff run signoff/lough_pmx.toml -j 10`` followed
on its final database and GDS (20 minutes).

Changes from ``route_second``
=============================

Two changes came from the reports of ``route_second``. The edge-link output
registers now release reset through their own ``pmx_reset_sync`` on
``clk_half``, which removed the removal miss of 1.52 ns and, with it, the
delay cell that hold repair had put on the core reset net. Hold is repaired
in three sessions, the slow corner alone, the fast corner alone, then the
shift constraints at both corners, because with two corners loaded
``clk_half`` takes the slow latency up to its divider at the fast corner
too::

   4_2_hold_slow   slow  hold WNS  -2.178  ->  +0.010   169 hold cells
   4_3_hold_fast   fast  hold WNS  -0.128  ->  +0.051   102 hold cells
   4_4_hold_shift  slow  hold WNS  -1.518  ->  +0.066    72 hold cells

Placement ended at +0.83 ns of setup slack, global routing with no overflow
and 676 antenna diodes, and detailed routing in 38 minutes with no marker
after three antenna rounds (68, 9 and 1 nets). The final database holds
25,326 standard cells and 67,428 filler cells.

Sign-off
========

The verdict was FAIL, with every failing item listed::

   PASS  lock, design, size, bench, placement, antenna, grid, coverage,
         macros, exceptions, constrained, sdc, mutants, goals
   OPEN  routing, drc, slack, clocks, electrical, record
   FAIL  gatesim, equiv, rtl, structure, crossings, power, ir, lvs,
         corners, parasitics

The ten checks marked FAIL passed every item of their own and failed only
because ``signoff/pending`` still held a row for them from the last session.
Those rows are gone. The crossing schemes and the lockup latches were listed
for this run.

===============  =========================================================
Check            Result
===============  =========================================================
slack            setup -1.589 ns (func and bist, slow), from
                 ``u_link_tx.div_q`` through the beat signal to the enable
                 of channel 7's read-data clock gate. Output setup -0.388 ns
                 at ``bist_fail``. Hold -0.226 ns (slow), -0.179 ns
                 (typical) and -0.141 ns (fast) from ``u_merge_1.code_q``
                 to ``u_link_tx.out_data``, and -0.222 ns in shift from
                 ``u_regs.word`` to channel 2's SRAM data input
clocks           port skew 1.387 ns in shift against 1.2 ns, the 34
                 ``clk_half`` registers behind the test multiplexer, and a
                 clock slew of 223 ps (typical) at
                 ``u_reset_sync_half.second``
electrical       114 slew and 112 capacitance misses at the slow corner,
                 among them ``u_pad_test_mode/p2c`` (2.41 ns), gates of
                 ``u_regs`` (3.44 ns) and SRAM outputs (203 fF on
                 ``A_DOUT[29]`` of channel 3, against 64 fF)
drc              only AFil.g, AFil.g2 (at both ends of the core) and
                 GFil.g, since the GDS carries no Activ or GatPoly fill
routing          top_layer, the 78 ports' bond pads on TopMetal2
record           no row in ``runs/signoff.csv`` yet
power, ir        24.2 mW at the slow corner on the x4 workload, static
                 drop 7.8 mV (0.72%)
lvs              every pin and port on its net
===============  =========================================================

The worst setup path shows what extraction added. ``div_q`` drives 226 fF
at 1.17 ns of slew, the ``sg13g2_inv_1`` after it 193 fF, and the
``sg13g2_o21ai_1`` at the clock gate 179 fF at 2.66 ns of slew::

   1.1456    3.2095 v u_core.u_link_tx.div_q/Q (sg13g2_sdfrbpq_1)
   1.5871    4.7965 ^ u_core.u_link_tx.gate$61/Y (sg13g2_inv_1)
   2.1252    9.3086 ^ u_core.g_channel[7].u_channel.gate$67/Y (sg13g2_o21ai_1)
                    -1.5891   slack (VIOLATED)

At placement and after the tree these nets were estimated short, and the
flow repaired nothing on the global routes. The hold misses are 0.13 to
0.23 ns, which is more than the 50 ps margin of the hold stages covered
between the placement estimate and extraction.

The IR check feeds each rail at the one pad that a grid pin lies on, so the
drop and the pad current of the current-density check are those of one
feed in six. The current-density check passed every strap and via at 1.25
times this power, and failed on the pads, for which the kit states no DC
limit.

The project's own checks on this run: ``scripts/check_floorplan.py`` passed
(utilization 52.6%, die 1,350 um by 4,050 um at 3.0 to 1), and the scan,
BIST and four-state reset simulations passed on ``6_final.v`` in 25 s, 14 s
and 9 s.

What follows from it
====================

The next run repairs slew, capacitance and setup again on the global
routes, lifts the case analysis of ``test_mode`` and ``bist_en`` as well
as ``scan_en`` during repair, raises the hold margin to 0.25 ns, and gives
the sticky BIST result pins two core periods, which the testbench now
asserts. The port skew in shift, the clock slew at the ``clk_half``
synchronizer and the fill are not addressed by it.
