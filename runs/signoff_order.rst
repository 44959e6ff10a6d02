==============================================
All four releases from an empty folder, again
==============================================

This run was a ``make signoff`` in a clean clone with an empty build
folder, the first since release 2.2 was added. It found that releases 2.0
and 2.2 did not build again as signed off, and it was finished at the
commit that mends that, in the same folder.

First part: commit 36e7247, from an empty folder
=================================================

``make signoff`` started at 21:32 in a clone of 36e7247. Release 1.0's
GDS was written at 75 minutes and releases 2.2 and 2.0 at 98 and 100
minutes. Release 1.0 equalled its recorded hashes and ended SIGNOFF PASS
with its scripts passing. Release 2.0 did not::

   check_release_hashes: PASS: 2 files equal release 1.0's
   check_release_hashes: build/speed_150/flow/6_final.def: 9af03a5b..., recorded d4e7ae77..., DIFFERS
   check_release_hashes: build/speed_150/flow/6_final.v: 75341143..., recorded 6ba3d315..., DIFFERS
   check_release_hashes: FAIL: 2 of 2 files missing or different from release 2.0

Release 2.2's final DEF and netlist differed from those of run
``rev3_second`` too; no hash list of release 2.2 was kept then, so nothing
in the run compared them.

The run was stopped at 23:17, during the sign-offs of those two builds and
release 1.1's ECO route, so their verdicts are not known. Release 1.1 had
not reached its final database.

Cause
-----

Each stage's database was compared with that of the folder where releases
2.0 and 2.2 had last been built and signed off. In both releases the
floorplan, grid and global placement were byte for byte the same, and
the detailed placement was the first to differ. Its step before repair,
``flow/speed_150/drivers.tcl``, gives each of the eight address registers
a buffer for the register block. It took the registers in
``lsort -dictionary`` order of what ``get_cells`` returns, which is the text
of each object's handle, a memory address. The order, and with it the
buffers' names and their order in the database, changed from run to run
(the address bits in the order they were buffered, from the step's log):

=================================  ====================  ====================
Build                              Release 2.0           Release 2.2
=================================  ====================  ====================
Signed off (``signoff_full``,      6 4 2 0 7 5 3 1       4 2 0 6 7 5 3 1
``rev3_second``)
This run at 36e7247                3 1 6 4 2 0 7 5       1 4 2 0 6 7 5 3
=================================  ====================  ====================

Runs ``signoff_clean`` and ``signoff_metal`` had repeated release 2.0's
order from an empty folder, so the fault had not shown before.

Mend
----

Commit 1e83484 makes the buffers in an order that the release's make rules
give in ``READ_DRIVER_ORDER``, which enters the place stamp:
``flow/speed_150/rules.mk`` names release 2.0's signed-off order and
``eco/rev3_150/rules.mk`` release 2.2's. The step stops when the variable is
unset or does not name the eight registers once each. Release 1.0 does not
run the step.

Second part: commit 1e83484, in the same folder
================================================

``make signoff`` ran again from 23:18 in the same folder, at 1e83484.
Releases 2.0 and 2.2 were placed again, since their place stamp had
changed, and every later stage ran; their floorplans and global placements
were those of the first part, which no change touched. Release 1.1's ECO
ran again from its first step. Release 1.0 ran no stage again.

The placed and clock-tree databases of both releases were byte for byte
those of the signed-off builds, and so was every database from the
detailed route on (``5_6_route``, the ECO's, release 2.2's patch stage and
``6_final``). The global-route database and the four hold databases built
on it differed in the same bytes, 1,583 in release 2.0 and 1,663 in release
2.2; the DEF and netlist written from release 2.0's global-route database
were the same as those of the signed-off build (not compared for release
2.2). The final DEF and netlist of each equal the signed-off ones::

   check_release_hashes: PASS: 2 files equal release 2.0's
   check_release_hashes: PASS: 2 files equal release 2.2's

The second line is ``scripts/check_release_hashes --release 2.2`` run by
hand on the folder with ``signoff/release_2.2.sha256``. That list holds the
hashes of run ``rev3_second`` and was added after 1e83484; from its commit on,
release 2.2's sign-off target runs the check itself. The release 2.0 check
was run by the ``make signoff`` target. The GDS of releases 2.0 and 2.2 was
written 83 and 92 minutes after the second start.

The clone lay outside the project's folder, so that sign-off found no lock
to compare for releases 1.0 and 1.1 in the second part (``lock`` not
applicable). With the lock put beside the clone, release 1.0's and 1.1's
sign-off steps were run again on the built databases with ``make
signoff-1.x THREADS=8``, beside the sign-offs of releases 2.0 and 2.2,
which compared the lock. Result::

   make signoff, second part (release 1.0 and 1.1 without the lock):
   check_release_hashes: PASS: 2 files equal release 1.0's
   check_release_hashes: PASS: 2 files equal release 2.0's
   SIGNOFF PASS lough_pmx_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_150_rev3: 31 passed; not applicable: rebuilt, levels, faults
   signoff: signoff/lough_pmx.toml: 9 passed, 0 failed
   signoff: signoff/lough_pmx_channel_mask.toml: 9 passed, 0 failed
   signoff: signoff/lough_pmx_150.toml: 9 passed, 0 failed
   check_antenna_deck: PASS: no antenna ratio over its limit in build/rev3_150/flow/6_final.gds
   check_bist_en_bound: mode func: bist_en to u_core.u_sync_bist.stages[0], max_delay 6.666 ns, slack 1.715 ns (MET)
   signoff: signoff/lough_pmx_150_rev3.toml: 11 passed, 0 failed
   signoff: releases 1.0, 1.1, 2.0 and 2.2 in 128 min

   make signoff-1.x THREADS=8, with the lock:
   SIGNOFF PASS lough_pmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff/lough_pmx.toml: 9 passed, 0 failed
   SIGNOFF PASS lough_pmx_channel_mask: 31 passed; not applicable: rebuilt, levels, faults
   signoff: signoff/lough_pmx_channel_mask.toml: 9 passed, 0 failed

Both makes ended with exit status 0, the second part at 01:26, 128 minutes
after its start. Each release's ``record`` check compared its 19 figures
with ``runs/signoff.csv`` and passed in every sign-off of both makes. ``signoff/pending`` was empty. Release 2.0's and
2.2's GDS equal those of the signed-off builds record by record, once the
dates in the library and structure headers are set aside; a short
comparison script, not kept, gave "equal apart from dates" for both and
"DIFFER" when given release 2.0's GDS against release 2.2's.

Release 1.1 again
-----------------

Release 1.1's ECO steps hash release 1.0's sign-off extraction, whose SPEF
files carry the date of the sign-off run in their ``*DATE`` line. Every
sign-off of release 1.0 therefore makes release 1.1's ECO steps run again,
up to ``6_1_eco.odb``; the final database and GDS are written again only
when that database changes. This happened in both parts and in
``make signoff-1.x``, and it happened in run ``signoff_rev3`` too, whose
record said that no flow stage ran again. Here release 1.1's ECO
database, final DEF and netlist came out byte for byte those of the folder
where it was last signed off. Hashing the SPEF files without their date
line would spare those steps; it is not done.
