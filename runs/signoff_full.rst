===========================================================
All three releases from an empty folder: release 2.0 closes
===========================================================

This run was one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
at commit 1d55017, with an empty build folder, on the project's 15-core
machine. Releases 1.0 and 2.0 were built side by side, release 1.0 at 8
threads and release 2.0 at 7, and release 1.1 followed release 1.0's
sign-off. It ran from 13:19 to 16:09, 170 minutes, and ended with exit status 2
because one of release 2.0's own scripts failed (below).

==============================================  ==========  =============
Step                                            Release     Minutes from
                                                            the start
==============================================  ==========  =============
Final database and GDS                          1.0         87
Final database and GDS                          2.0         101
Sign-off report                                 1.0         103
Sign-off report                                 2.0         121
Sign-off report                                 1.1         154
End of the run                                              170
==============================================  ==========  =============

Release 1.0's final DEF and netlist equal the recorded hashes::

   check_release_hashes: build/flow/6_final.def: 8238727718f3..., recorded 8238727718f3..., same
   check_release_hashes: PASS: 2 files equal release 1.0's

Release 1.0 then ended SIGNOFF PASS with 29 checks, and its scripts with
"9 passed, 0 failed". So the SRAM tap and extraction changes of commit
1d55017 leave release 1.0's build as it was. Release 1.1 was built again
as an ECO on that database and ended SIGNOFF PASS with 30 checks and "9
passed, 0 failed", with the figures of run ``eco_mask`` (setup +0.481 ns,
hold +0.038 ns).

Release 2.0
===========

Release 2.0's synthesis is release 1.1's netlist byte for byte, 18,203
cells by sign-off's count. The stages gave:

=========================  ===========================================  ==========
Stage                      Worst func setup at the slow corner          Slack (ns)
=========================  ===========================================  ==========
Detailed placement         ideal clocks, 44 spare clusters in           +0.56
First hold step            one corner loaded, after global route        +0.394
Sign-off                   ``u_core.u_mbist.element[0]`` to channel     +0.087
                           1's ``u_collar.bist_addr[5]``
=========================  ===========================================  ==========

Global route ended with no overflow and the detailed route with no marker.
The flow's sessions that load three corners at once, global route and the
func session of the ECO stage, read -1.19 ns and -1.05 ns on ``edge_data``.
That is the generated-clock artefact of run ``speed_first``, which the
one-corner sessions of the hold steps and sign-off do not show.

Sign-off ended SIGNOFF PASS with 30 checks, ``record`` not applicable
because the run wrote its figures. The worst paths of each mode:

======  =====  ====================================================  ==========
Mode    Check  Worst path (corner)                                   Slack (ns)
======  =====  ====================================================  ==========
func    setup  ``u_core.u_mbist.element[0]`` to channel 1's          +0.087
               ``u_collar.bist_addr[5]`` (slow)
func    hold   ``u_core.u_regs.word[5]`` to channel 3's SRAM (fast)  +0.081
bist    setup  the same as func (slow)                               +0.087
bist    hold   the same as func (fast)                               +0.081
shift   setup  ``clk`` to the ``edge_clk`` output (slow)             +6.843
shift   hold   ``u_core.u_regs.word[5]`` to channel 3's SRAM (fast)  +0.081
======  =====  ====================================================  ==========

The worst setup path is the BIST address into the SRAM collars. Its
``sg13g2_xor2_1``, which has no larger size in the kit, drives 153 fF with
a 1.97 ns edge::

   3  152.7367    1.9664    1.8714    6.0510 ^ u_core.u_mbist.gate$99/X (sg13g2_xor2_1)
   8  184.7619    1.1678    1.2570    7.3080 ^ fanout8110/X (sg13g2_buf_1)
   4  239.9923    0.7643    0.9095    8.2175 ^ place4864/X (sg13g2_buf_2)
                                        0.0874   slack (MET)

The three paths that the change plan named were timed again on the final
netlist with sign-off's slow-corner parasitics in a one-corner OpenSTA
session:

==================================================  ===========  ===========  ===========
Path                                                Release 1.0  Release 1.0  Release 2.0
                                                    at 7.272 ns  at 6.666 ns  at 6.666 ns
==================================================  ===========  ===========  ===========
``u_core.u_regs.address`` to ``word``               +0.539       -0.067       +0.53
Core reset synchronizer to a word gate enable       +0.878       +0.272       +0.71
``datapath_reset_reg`` to a channel's ``symbol_q``  +0.880       +0.274       +1.96
==================================================  ===========  ===========  ===========

The register read now leaves the address register through its own buffer
(``place6399``), and the gate enables through the reset-logic branch
(``reset_logic_root``, ``reset_logic_leaf_1``). The read path's
``sg13g2_nand4_1`` still takes 1.93 ns, and its output edge is at 93% of
the slew limit, the warning that the ECO stage printed for it.

=================================================  =====================
Figure                                             Release 2.0
=================================================  =====================
Cells, fillers aside                               23,967, of which 704
                                                   spare and tie cells
Utilization, SRAMs included                        51.3%
Power, sustained x4 workload, slow corner          66.82 mW
IR drop on VDD                                     0.27% (2.91 mV)
Worst wire and pad current at 1.25 times power     51.3% and 59.4% of
                                                   the bound
Clock slew, typical corner                         62.4 ps
=================================================  =====================

Release 2.0's own scripts ended "8 passed, 1 failed". Every netlist
simulation passed at 6.666 ns, with no delays and with the slow and fast
SDF, and so did the latency check (10 core cycles in x1, x2 and x4) and the
current-density check. The floorplan check failed in its spare section::

   check_floorplan: FAIL clock pin spare_c00_dff_0/CLK is on net clknet_leaf_111_clk_core_regs, which clocks none of the design's flip-flops
   check_floorplan: FAIL 39 problems with the spare cells' pins and dont_touch in all

The tree builder gave 39 spare flip-flops leaf buffers of their own, whose
nets clock no design flip-flop. They hang on the core clock's tree all the
same, so the rule was wrong, not the layout. Commit f1933d9 makes the rule
walk up each spare clock net through its buffers until it meets a net of the
design's trees. On this run's database the check then passed ("8 passed, 0
failed"), and a spare clock pin moved to a data net fails it
(``runs/own_checks.rst``). Run ``signoff_clean`` repeats the whole
``make signoff`` with that commit.

Hand-off
========

``make handoff HANDOFF_RUN=signoff_full``, with the release 2.0 settings,
periods and folders that ``make speed-handoff`` passes, wrote release 2.0's
views from this run's final database in another checkout, and
``scripts/compare_models`` passed on all 165 arcs at three corners. ``make handoff HANDOFF_RUN=signoff_full`` on
the final databases of releases 1.0 and 1.1 passed too, with the figures of
the integration notes. The pinout that both write differs from the committed one of run
``route_eco_upsize`` only in the run's name.

Release 2.0's release run, ``signoff run signoff/lough_pmx_150.toml
--release --out build/signoff/release_150``, ran afterwards on this run's
folder and ended SIGNOFF PASS with 31 checks, ``record`` included. Its two
surviving mutants are the two of release 1.0's bench record
(``runs/mutants.rst``), which this release does not reopen.

Stricter antenna deck
=====================

Sign-off's ``antenna`` check passed, and it reads no gate area inside the
SRAMs. The stricter copy of the kit's antenna deck that ``signoff help
closing`` gives, which counts no diode that only a higher metal joins, was
run on the GDS of both releases of this run (18 minutes each). It marks
three nets into SRAM inputs in each, on the rule Ant.b (cumulative metal
over gate area, limit 200), all at gates inside the SRAMs:

==========  ====================================================  ==========
Release     Gate inside the SRAM, nearest input pin               Ratio
==========  ====================================================  ==========
1.0         channel 6, near ``A_ADDR[6]`` (y 2965.7 um)           240.3
1.0         channel 2, y 1686.5 um                                238.0
1.0         channel 0, y 1006.3 um                                201.5
2.0         channel 6, near ``A_ADDR[6]`` (y 2965.7 um)           247.0
2.0         channel 5, near ``A_ADDR[2]`` and ``A_BIST_ADDR[3]``  213.6
2.0         channel 4, near ``A_DIN[0]`` (y 2048.0 um)            204.7
==========  ====================================================  ==========

The same help says that a ratio up to 220 may stand, so one net of release
2.0 and two of release 1.0 are over it. Release 1.0 is locked and was signed
off with them, and release 2.0 inherits the flow that leaves them. They are
not repaired in this run, and they are listed as open in the README.
