=============================================================
All three releases from an empty folder, with every check met
=============================================================

This run was one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
at commit f1933d9, the floorplan check's fix of run ``signoff_full``, with an
empty build folder. It ran from 15:37 to 18:40, 183 minutes, with the
project's CI run and two stricter antenna runs beside it for part of the
time, and ended with exit status 0.

==============================================  ==========  =============
Step                                            Release     Minutes from
                                                            the start
==============================================  ==========  =============
Final database and GDS                          1.0         106
Final database and GDS                          2.0         122
Sign-off report                                 1.0         123
Sign-off report                                 2.0         141
Sign-off report                                 1.1         170
End of the run                                              183
==============================================  ==========  =============

The builds are the same as those of run ``signoff_full``. Release 1.0's
final DEF and netlist equal the recorded hashes, and release 2.0's final DEF
and netlist equal those of ``signoff_full`` byte for byte::

   check_release_hashes: PASS: 2 files equal release 1.0's
   speed_150/flow/6_final.def  d4e7ae77ac9ae7be... in both runs
   speed_150/flow/6_final.v    6ba3d315e59c0987... in both runs

Every release passed its sign-off and its scripts::

   SIGNOFF PASS lough_pmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff/lough_pmx.toml: 9 passed, 0 failed
   SIGNOFF PASS lough_pmx_150: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: signoff/lough_pmx_150.toml: 9 passed, 0 failed
   SIGNOFF PASS lough_pmx_channel_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: signoff/lough_pmx_channel_mask.toml: 9 passed, 0 failed
   signoff: releases 1.0, 1.1 and 2.0 in 183 min

Release 2.0's floorplan check now passes all eight sections, the spare
section included ("8 passed, 0 failed"). The figures that the run recorded
in ``runs/signoff.csv`` equal those of ``signoff_full`` for all three
releases.

The figures of release 2.0 are therefore those of ``signoff_full``, and the
README's release 2.0 column holds for both runs.
