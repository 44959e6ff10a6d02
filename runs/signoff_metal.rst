=====================================================
All four releases from an empty folder
=====================================================

This run was one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
with an empty build folder. It ran from 20:15 to 22:47, 152 minutes, and
ended with exit status 0, with release 2.1's development runs, CI and the
project's own runs beside it for much of the time.

The clone started at commit c007dbf. At 21:11, 57 minutes in, while
releases 1.0 and 2.0 were in their detailed routes and before any step of
release 1.1 or 2.1 had started, the clone was moved to commit 5d5c163,
which changed only release 2.1's files under ``eco/metal_150/``, the
documents and the records. Make reads those files when a step starts, so
releases 1.1 and 2.1 were built and signed off at 5d5c163. The documents
enter release 1.1's source copy, from which release 2.0's and 2.1's copies
are made, so those copies were made again when release 2.1 started.
Release 2.0's synthesis did not run again, because its RTL was unchanged,
and no stage of release 1.0 or 2.0 was redone.

==============================================  ==========  =============
Step                                            Release     Minutes from
                                                            the start
==============================================  ==========  =============
Final database and GDS                          1.0         91
Final database and GDS                          2.0         102
Sign-off report                                 1.0         105
Final database and GDS                          2.1         113
Sign-off report                                 2.0         118
Sign-off report                                 2.1         129
Final database and GDS                          1.1         131
Sign-off report                                 1.1         144
End of the run                                              152
==============================================  ==========  =============

Releases 1.0 and 2.0 equal their recorded hashes, and release 2.1's final
DEF and netlist equal those of run ``metal_eco`` byte for byte::

   check_release_hashes: PASS: 2 files equal release 1.0's
   check_release_hashes: PASS: 2 files equal release 2.0's
   metal_150/flow/6_final.def  1255ffe63b6636a7a7b4... in both runs
   metal_150/flow/6_final.v    5db76df1ccea8eb224c4... in both runs

Every release passed its sign-off and its scripts::

   SIGNOFF PASS lough_pmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff/lough_pmx.toml: 9 passed, 0 failed
   SIGNOFF PASS lough_pmx_150: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: signoff/lough_pmx_150.toml: 9 passed, 0 failed
   SIGNOFF PASS lough_pmx_150_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   check_antenna_deck: PASS: no antenna ratio over its limit in build/metal_150/flow/6_final.gds
   compare_front_end: PASS: every front-end layer of build/metal_150/flow/6_final.gds equals build/speed_150/flow/6_final.gds's
   signoff: signoff/lough_pmx_150_metal.toml: 11 passed, 0 failed
   SIGNOFF PASS lough_pmx_channel_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: signoff/lough_pmx_channel_mask.toml: 9 passed, 0 failed
   signoff: releases 1.0, 1.1, 2.0 and 2.1 in 152 min

The figures that the run recorded in ``runs/signoff.csv`` equal the
committed ones for all four releases, so the figures of ``signoff_clean``
hold for releases 1.0, 1.1 and 2.0, and those of ``metal_eco`` for release
2.1.

Release 2.1 wrote its GDS 11 minutes after release 2.0's and signed off
beside release 1.1, so the run took less time than ``signoff_clean``
(183 minutes) did for three releases. The two are not a fair comparison of
speed, because each had other jobs beside it.
