=======================================================================
Second layout of release 2.0: an SRAM on a gated tap, and a hidden miss
=======================================================================

This run built releases 1.0, 1.1 and 2.0 in one build folder that started
empty, at commit 8e47f01 for releases 1.0 and 1.1 and at commit 560721e for
release 2.0 (the reset branch of run ``speed_first``), with ``THREADS=8``
for release 1.0 and ``SPEED_THREADS=7`` for release 2.0, and then signed
off release 2.0 with ``signoff run signoff/lough_pmx_150.toml``. The build
folder was lost when its machine was shut down, so this record gives the
figures that were read from the flow's reports and sign-off's report during
the run. The hold slack of each mode was not read before the folder was
lost, and is not given.

Release 1.0 and 1.1
===================

Release 1.0 was rebuilt from an empty folder in 109 minutes.
``scripts/check_release_hashes`` passed: the final DEF and netlist equal
those of run ``route_rebuild``. Release 1.0's sign-off ended SIGNOFF PASS
with 29 checks passed, and the project's scripts on its final netlist ended
"9 passed, 0 failed". Release 1.1's ECO was rebuilt, and its sign-off was
still running when the machine was shut down, so its result was not seen.

Release 2.0 layout
==================

The build took 131 minutes to GDS.

==================================  ==========================================
Final database                      Release 2.0
==================================  ==========================================
Cells and SRAMs, fillers aside      993,588 um2, 51.2% of the core
Standard cells, fillers aside       23,877, of them 704 spare cells
Global-route overflow               0
Detailed router's markers           0
==================================  ==========================================

Sign-off
========

The run ended SIGNOFF FAIL. These checks passed: lock, design, size,
structure, bench, crossings, placement, antenna, parasitics, grid, corners,
frozen, coverage, macros, constrained, clocks, exceptions, sdc, routing,
lvs and mutants. The DRC check had not reported when the run's folder was
lost. Four checks failed, from two causes.

SRAM clock on a gated tap
-------------------------

``equiv`` and ``rtl`` failed on channel 4's SRAM: its ``A_CLK`` and
``A_BIST_CLK`` hung on the clock net behind channel 5's
``u_read_data_gate``, a gated tap, so the SRAM would be clocked only when
channel 5 reads. The same fault stopped ``ir`` with an error, since the SRAM
had no activity of its own clock, and the netlist simulations with delays
passed 13 of 24 runs. ``macros`` passed, because it judges the SRAMs'
places and not their clock.

The cause is in ``flow/cts.tcl``, which moves each SRAM's clock pins from
its own tree to the nearest leaf of the register tree after the tree is
built, trying the eight nearest buffers of any net that carries ``clk``:
the best of them for channel 4 was a buffer behind channel 5's read-data
clock gate. Commit 1d55017 makes the step take only nets of the core clock's
own tree, its root net and the nets that the tree builder names after it
(``ungated_tap`` in ``flow/cts.tcl``), for the SRAMs and for the edge-link
test clock, and stop with FLW-45 or FLW-46 where none of the eight nearest
taps is one. Whether release 1.0's build is unchanged by this is shown by
the hash check of the full run (``runs/signoff_full.rst``).

Slow-corner setup at the SRAM read path
---------------------------------------

=====================  =======  ===================================================  ==========
Mode and corner        Check    Worst path                                           Slack (ns)
=====================  =======  ===================================================  ==========
func, slow             setup    ``u_core.u_regs.address[0]`` to ``word[4]``          -0.044
bist, slow             setup    the same path                                        -0.044
slow                   slew     ``gate$461`` (``sg13g2_nand4_1``), 2.537 ns against  -0.030
                                the limit of 2.507 ns
=====================  =======  ===================================================  ==========

The path runs through ``gate$461``, a ``sg13g2_nand4_1`` that drives
143 fF. The flow's own timing of the same database, on its extraction, gave
the path +0.415 ns. The difference is in the extraction: sign-off scales the
wire capacitance by 1.12 at the slow corner and by 0.88 at the fast one,
and the flow read its SPEF unscaled. A larger via resistance was checked as
a cause on the same path and did not explain it.

Commit 1d55017 adds ``corner_spef`` to ``flow/common.tcl``, which writes a
copy of a corner's SPEF with its ``*C_UNIT`` scaled by the release's
``spef_cap_scale`` (1.12 slow, 0.88 fast in release 2.0's settings, none in
release 1.0's), and the flow's extraction step, the routed-database ECO
stage and the final report read that copy. The ECO's repair then sees the
slow corner as sign-off does. It stops with FLW-56 on a SPEF without a
``*C_UNIT`` line (``runs/own_checks.rst``).

Not checked
===========

The fixed flow was not run in this build folder. Its run is the full
``make signoff`` recorded in ``runs/signoff_full.rst``.
