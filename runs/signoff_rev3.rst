=========================================
All four releases signed off, release 2.2
=========================================

This run was one ``make signoff`` in the folder of run ``rev3_second``,
where releases 1.0, 1.1, 2.0 and 2.2 had been built that day by the same
make targets, at commit 20c2001 with the documents of this record's commit
beside it. The run redid the release hash checks, every sign-off and the
project's scripts. It took 56 minutes with the three releases side by side.
This record first said that no flow stage ran again. Release 1.1's ECO
steps did, up to ``6_1_eco.odb`` (written at 20:00), because release 1.0's
sign-off writes its extraction anew with a new ``*DATE`` line, which the
ECO's stamps hash. That database came out the same, so release 1.1's final
database and GDS were not written again (their files kept the times of
17:39 and 17:41), and no stage of the other releases ran
(``runs/signoff_order.rst``).
It is not a build from an empty folder. The layout stages of releases 1.0,
1.1 and 2.0 did run from an empty folder in ``rev3_second``, and those of
release 2.2 from synthesis there.

Result::

   check_release_hashes: PASS: 2 files equal release 1.0's
   check_release_hashes: PASS: 2 files equal release 2.0's
   SIGNOFF PASS lough_pmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_150_rev3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_channel_mask: 31 passed; not applicable: rebuilt, levels, faults
   signoff: signoff/lough_pmx.toml: 9 passed, 0 failed
   signoff: signoff/lough_pmx_150.toml: 9 passed, 0 failed
   signoff: signoff/lough_pmx_150_rev3.toml: 11 passed, 0 failed
   signoff: signoff/lough_pmx_channel_mask.toml: 9 passed, 0 failed
   signoff: releases 1.0, 1.1, 2.0 and 2.2 in 56 min

Each release's ``record`` check compared its figures with
``runs/signoff.csv`` and passed, release 2.2's with the rows that run
``rev3_second`` recorded. ``signoff/pending`` was empty.
