===========================================================
TopMetal2 space of the core ring, releases 1.0.3 to 2.2.1
===========================================================

This run built releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1 in an empty build
folder and ran their sign-off. Each is release 1.0.2, 1.1.1, 2.0.1 or 2.2
with the core ring's TopMetal2 lines spaced for the layout rule TM2.bR:
beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than
50.0 um, the space is at least 5.0 um. The ring's VDD and VSS lines on the
north and south sides are 10 um wide and 2 um apart over 638.08 um in every
earlier release.

The kit's deck, which sign-off's ``drc`` check runs, codes TM2.bR as a
separation between TopMetal2 and its wide part. Run on the power grid's
GDS with only its TopMetal2 table, it executed TM2.bR and marked nothing,
and the same separation in KLayout's Python API gave no pair, while a
space check of TopMetal2 with a run of over 50 um gave the two places.
``scripts/check_topmetal2_spacing`` measures the rule that way.

What was run
============

All in one folder, 15 cores, at commit 4fda3ef for the layouts and the
sign-off (this record's commit holds the documents), with the thread counts
that ``make signoff`` pins (8 for releases 1.0 and 1.1, 7 for releases 2.0
and 2.2):

1. From 15:18, ``make antennas THREADS=8``, release 2.0's stages to its
   antenna stage (``make speed-synth``, then the stage's database with
   ``make speed-gds``'s settings), and ``make rev3-patch``, side by side
   from an empty folder. The antenna databases of releases 1.0 and 2.0 were
   written at 16:48 and 16:58, and release 2.2's patch database at 17:10.
2. Before the new final stage ran, the final database of each was written
   once by the final stage of commit b5594ae, in a folder of its own, from
   a copy of its pre-final database. Their final DEF and netlist equalled
   the recorded hashes::

      check_release_hashes: PASS: 2 files equal release 1.0.2's
      check_release_hashes: PASS: 2 files equal release 2.0.1's
      check_release_hashes: PASS: 2 files equal release 2.2's

   So the new stage starts from the signed-off layouts of releases 1.0.2,
   2.0.1 and 2.2.
3. ``make gds THREADS=8``, ``make speed-gds`` and ``make rev3-gds``, with
   the trim in the final stage. The hashes of their final DEF and netlist
   went into ``signoff/release_1.0.3.sha256``, ``release_2.0.2.sha256`` and
   ``release_2.2.1.sha256`` (commit 4fda3ef). Each final netlist equals its
   predecessor's byte for byte.
4. From 17:15, ``make signoff SIGNOFF_ARGS=--record``, which checked those
   hashes, signed off releases 1.0.3, 2.0.2 and 2.2.1, and built and signed
   off release 1.1.2 on release 1.0.3's final database.
5. The release runs, ``signoff run ... --release`` in their own ``--out``:
   those of releases 1.0.3, 2.0.2 and 2.2.1 at ``-j 3`` from 18:08, beside
   release 1.1.2's ECO and sign-off, and release 1.1.2's at ``-j 4`` after
   its sign-off, beside its scripts.

The trim
========

The final stage's log of release 1.0.3 (``build/flow/logs/6_final.log``)::

   ring: VDD line at (344.08, 3572.98) to (1006.16, 3582.98) trimmed by 3.00 um beside VSS over 638.08 um in 2 shapes, 10 tabs kept
   ring: VDD line at (344.08, 465.40) to (1006.16, 475.40) trimmed by 3.00 um beside VSS over 638.08 um in 2 shapes, 10 tabs kept
   ring: 2 TopMetal2 lines trimmed, 20 tabs kept, no supply pair under 5.0 um over 50.0 um

The two shapes of each line are its special wire and its copy in the
``VDD`` port's pin. The ten tabs of each line are the TopVia2 arrays of
VDD's 8 TopMetal1 straps, 5 um wide, and the two corner arrays, 10 um wide,
which lie beyond the ends of the VSS line. Releases 2.0.2 and 2.2.1 trim
the same lines at y = 408.70 and 3,629.68 um, also with 10 tabs each.
Release 1.1.2's final stage found nothing to trim, because its ECO starts
from release 1.0.3's final database::

   ring: 0 TopMetal2 lines trimmed, 0 tabs kept, no supply pair under 5.0 um over 50.0 um

Against the final DEF written by the old final stage in step 2, release
1.0.3's DEF has the same components and nets. Its special nets differ in
the two trimmed lines and their tabs, and its ``PINS`` section in the
``VDD`` pin, whose shapes the DEF writes relative to a new reference point
since the pin's boxes were replaced.

``scripts/check_topmetal2_spacing`` on the streamed final DEF of releases
1.0.2, 2.0.1 and 2.2 from step 2 (before the seal ring and fill)::

   check_topmetal2_spacing: MARK TM2.bR space 2.00 um over 638.08 um at (675.12, 476.40)
   check_topmetal2_spacing: MARK TM2.bR space 2.00 um over 638.08 um at (675.12, 3571.98)
   check_topmetal2_spacing: FAIL: 2 places break TM2.bR

for release 1.0.2, and at (675.12, 419.70) and (675.12, 3628.68) for
releases 2.0.1 and 2.2. On the final GDS of releases 1.0.3, 2.0.2 and
2.2.1, seal ring and fill included::

   check_topmetal2_spacing: 378 TopMetal2 shapes, 294 wide, 0 facing pairs under 5.00 um over 50.00 um
   check_topmetal2_spacing: PASS: no TopMetal2 space under 5.00 um beside a wide line over more than 50.00 um

(388 shapes and 302 wide ones on releases 2.0.2 and 2.2.1).

Sign-off
========

========================  ===============  ===============  ===============  ===============
Figure                    Release 1.0.3    Release 1.1.2    Release 2.0.2    Release 2.2.1
========================  ===============  ===============  ===============  ===============
Verdict                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Checks                    29               30               30               30
With --release            PASS, 30         PASS, 31         PASS, 31         PASS, 31
Project's scripts         11 passed        10 passed, 1     11 passed        12 passed
                          0 failed         failed           0 failed         0 failed
TM2.bR check on the GDS   pass             pass             pass             pass
Stricter deck             no item          8 items          no item          no item
Setup, func, slow (ns)    +0.539           +0.339           +0.087           +0.254
Hold (ns)                 +0.039           +0.037           +0.082           +0.085
Wire length (um)          2,089,293        2,109,067        2,138,692        2,150,072
Power (mW)                58.4             58.5             66.8             66.9
Static drop, VDD (mV)     2.74             2.75             2.91             3.23
========================  ===============  ===============  ===============  ===============

``make signoff`` ended in 99 minutes with::

   check_release_hashes: PASS: 2 files equal release 1.0.3's
   check_release_hashes: PASS: 2 files equal release 2.0.2's
   check_release_hashes: PASS: 2 files equal release 2.2.1's
   SIGNOFF PASS lough_pmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lough_pmx_150: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lough_pmx_150_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lough_pmx_channel_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: signoff/lough_pmx.toml: 11 passed, 0 failed
   signoff: signoff/lough_pmx_150.toml: 11 passed, 0 failed
   signoff: signoff/lough_pmx_150_rev3.toml: 12 passed, 0 failed
   signoff: signoff/lough_pmx_channel_mask.toml: 10 passed, 1 failed
   signoff: releases 1.0, 1.1, 2.0 and 2.2 in 99 min

and make's error for release 1.1.2's failed script. The
release runs ended::

   SIGNOFF PASS lough_pmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_150_rev3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lough_pmx_channel_mask: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1.2's release run passed with the row of
``lough_pmx_channel_mask.check_antenna_deck`` in ``signoff/pending``,
whose key names none of sign-off's checks; the run's output names no
pending item, so a row of that kind does not hold back a release run. The row is the project's record of the miss, and the release is
not signed off while it stands.

The figures of releases 1.0.3, 2.0.2 and 2.2.1 equal those of releases
1.0.2, 2.0.1 and 2.2 in ``runs/signoff.csv``, which the ``--record`` runs
left unchanged for them. The static drop is 2.74 mV on release 1.0.3, 2.91
mV on 2.0.2 and 3.23 mV on 2.2.1. The current-density check gives
TopMetal2's worst wire at 3.6% of its bound on each of the three, a strap
and not the narrowed line, and TopVia2's worst array at 4.6% to 4.7%, as
the power integrity document gives for release 1.0.

Release 1.1.2
=============

Release 1.1.2's ECO on release 1.0.3's final database added the same 73
cells as release 1.1.1's, with the same three load buffers, and its
``frozen`` goals and figures are release 1.1.1's: 0 cells moved, removed
or resized, 440 nets routed again by sign-off's count. Its antenna stage
found no SRAM input net over 195 (worst 194.5, ``net6000``) and changed
nothing, and its final database has 23,030 cells, fillers aside.

The stricter antenna deck marks release 1.1.2's GDS as it marked release
1.1.1's::

   check_antenna_deck: MARK Ant.b_Metal4     ratio   200.5 limit 200    at (733.87, 2151.97) um, gate 0.130 um2, ...
   check_antenna_deck: FAIL: 8 marked items over their limit on 2 nets

These are the two gates of input ``A`` of ``eco_load_buffer_2`` on
``u_core.band_done[0]``, on Metal4 and each layer above. The row of
``signoff/pending`` now names releases 1.1.1 and 1.1.2. No repair was tried
in this run: the flow's check passes the gate, and reading from the flow's
antenna report which other gates the deck would judge the same way was
started here and not finished. On release 1.0's ECO database, the highest
cumulative ratio of each gate over all metal layers passes 200 at 1,321
gates, and up to the layer at which the flow counts the driver at 997, yet
the deck marks none of them on release 1.0.3's GDS, so neither reading is
the deck's.

What was not run
================

- A second build from an empty folder that repeats this run's databases.
- The hand-off views of these releases, and the pictures, which draw no
  difference at their scale.
- The kit's extra DRC rules, which sign-off leaves out of a design of over
  10,000 cells.
