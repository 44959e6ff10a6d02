===================================================
Jumpers at the SRAM inputs, releases 1.0.2 to 2.0.1
===================================================

This run built releases 1.0.2, 1.1.1 and 2.0.1, and release 2.2 again, in
an empty build folder and ran their sign-off. Releases 1.0.2 and 2.0.1 are
releases 1.0 and 2.0 with the antenna stage ``flow/antennas.tcl`` between
the ECO and the final database. Release 1.1.1 is release 1.1's
channel-mask ECO made on release 1.0.2's final database, with the same
stage after it.

The stricter copy of the kit's antenna deck, which adds the metal inside
the SRAMs, marked on the GDS of release 1.0 and 1.1 the nets into
``A_BIST_ADDR[7]`` of channel 6 (``net6357``, 241) and ``A_ADDR[7]`` of
channel 2 (``net6522``, 240), and on release 2.0's the net into
``A_BIST_ADDR[6]`` of channel 6 (``net6538``, 248), against the limit of
200. Sign-off's ``antenna`` check passes them, because it reads no metal
inside the SRAMs.

What was run
============

All in one folder, 15 cores, with the thread counts that ``make signoff``
pins (8 for releases 1.0 and 1.1, 7 for releases 2.0 and 2.2):

1. From 14:57, ``make -k -j 3 build/flow/6_1_eco.odb speed-layout
   rev3-layout THREADS=8`` from an empty folder at commit fa7624f's stage
   scripts: every stage of releases 1.0, 2.0 and 2.2 up to the ECO's
   database. Release 1.0's ECO database was written at 16:16, releases
   2.2's and 2.0's at 16:27 and 16:29.
2. Before the antenna stage, the final database of releases 1.0 and 2.0
   was written once from the ECO's database (``FINISH_INPUT=6_1_eco``).
   Their final DEF and netlist equalled the recorded hashes of runs
   ``route_eco_upsize`` and ``signoff_clean``::

      check_release_hashes: PASS: 2 files equal release 1.0's
      check_release_hashes: PASS: 2 files equal release 2.0's

   So the stage starts from the signed-off layouts of releases 1.0 and 2.0.
3. The antenna stage, final database and GDS of releases 1.0.2 and 2.0.1
   (commit c65830e; the stage's comment was corrected before release
   2.0.1's stage ran, and that correction is in 71bfb98). Release 2.2's
   patch stage ran again, because its procedures moved to
   ``flow/jumpers.tcl``, and its final DEF and netlist equalled run
   ``rev3_second``'s hashes::

      check_release_hashes: PASS: 2 files equal release 2.2's

4. ``make signoff-lough_pmx``, ``make signoff-lough_pmx_150`` and
   ``make signoff-lough_pmx_150_rev3``, each with ``SIGNOFF_ARGS=--record``.
5. Release 1.1.1's ECO and sign-off, three times: at c65830e and
   d71414c, where sign-off failed, and at 25d2146 (section Release
   1.1.1).
6. The release runs, ``signoff run ... --release`` in their own ``--out``.

No ``make signoff`` ran over all four releases at the last commit, and
no build repeated this run from an empty folder.

The stage
=========

The stage adds the flow's cumulative ratio of each SRAM input net and the
largest own ratio of its SRAM pins (``ANTENNAMAXAREACAR`` in the SRAM's
LEF) and lifts every net over 195 off its SRAM pins onto a jumper. Its
report on release 1.0.2 (``build/flow/reports/6_1_antennas.rpt``)::

   SRAM input nets checked 1358, over 195 with the SRAM's own ratio 6, worst 240.0 (net6357)
   Jumper _03067_        1 runs lifted at 1 pins, SRAM input, route 194.1 and SRAM 5.1, round 1
   Jumper _04432_        1 runs lifted at 1 pins, SRAM input, route 191.0 and SRAM 5.1, round 1
   Jumper net6858        3 runs lifted at 1 pins, SRAM input, route 185.4 and SRAM 9.8, round 1
   Jumper net5976        2 runs lifted at 2 pins, SRAM input, route 191.3 and SRAM 9.8, round 1
   Jumper net6357        1 runs lifted at 1 pins, SRAM input, route 178.6 and SRAM 61.4, round 1
   Jumper net6522        1 runs lifted at 1 pins, SRAM input, route 175.0 and SRAM 62.7, round 1
   Detailed route markers 0
   Antenna nets after 0 rounds of jumpers 0
   SRAM input nets checked 1358, over 195 with the SRAM's own ratio 0, worst 194.5 (net6000)
   Nets routed again 6 in 1 rounds, cells 91822 unchanged

and on release 2.0.1 (``build/speed_150/flow/reports/6_1_antennas.rpt``)::

   SRAM input nets checked 1361, over 195 with the SRAM's own ratio 6, worst 246.7 (net6538)
   Jumper _05192_        1 runs lifted at 1 pins, SRAM input, route 192.0 and SRAM 4.5, round 1
   Jumper net6977        1 runs lifted at 1 pins, SRAM input, route 194.5 and SRAM 9.8, round 1
   Jumper net6879        2 runs lifted at 2 pins, SRAM input, route 191.2 and SRAM 9.8, round 1
   Jumper net6537        1 runs lifted at 1 pins, SRAM input, route 135.0 and SRAM 61.4, round 1
   Jumper net6538        1 runs lifted at 1 pins, SRAM input, route 192.7 and SRAM 54.1, round 1
   Jumper net6576        2 runs lifted at 1 pins, SRAM input, route 144.3 and SRAM 68.9, round 1
   Detailed route markers 0
   Antenna nets after 0 rounds of jumpers 0
   SRAM input nets checked 1361, over 195 with the SRAM's own ratio 0, worst 190.7 (net6782)
   Nets routed again 6 in 1 rounds, cells 96448 unchanged

The stage took 189 s on release 1.0.2. Run again on a copy of release
1.0's ECO database at 8 threads, it wrote the same database byte for
byte.

The sums are close to the deck's figures but not equal to them: on
release 1.0's layout the stage gives 240.0 for ``net6357`` and 237.7 for
``net6522``, where the deck gave 241 and 240, and run ``signoff_full``
recorded 240 and 238 with the project's copy of the deck. The aim of 195
leaves 5 for that difference, of which up to 2.3 was seen here.

The final DEF of each release was compared with the one written from its
ECO database before the stage, section by section: components, pins and
special nets are the same, and 158 of release 1.0.2's 22,646 nets and 152
of release 2.0.1's 23,107 nets have other wires, 100 and 103 of them
clock nets. The detailed router routes the nets near a lifted one again,
so these are more than the 6 lifted nets. The final netlists equal those
of releases 1.0 and 2.0.

Sign-off
========

========================  ===============  ===============  ===============  ===============
Figure                    Release 1.0.2    Release 1.1.1    Release 2.0.1    Release 2.2
========================  ===============  ===============  ===============  ===============
Verdict                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Checks                    29               30               30               30
With --release            PASS, 30         PASS, 31         PASS, 31         not run
Project's scripts         10 passed        9 passed, 1      10 passed        11 passed
                          0 failed         failed           0 failed         0 failed
Stricter deck             no item          2 items          no item          no item
Setup, func, slow (ns)    +0.539           +0.339           +0.087           +0.254
Hold (ns)                 +0.039           +0.037           +0.082           +0.085
Wire length (um)          2,089,293        2,109,067        2,138,692        as before
Power (mW)                58.4             58.5             66.8             66.9
========================  ===============  ===============  ===============  ===============

Against the signed-off releases 1.0 and 2.0 (``runs/signoff.csv``), hold
moved from +0.043 to +0.039 ns in release 1.0.2, on the same path into
``u_core.u_link_tx.out_data[25]`` at the fast corner, and from +0.081 to
+0.082 ns in release 2.0.1. Setup moved by less than 0.001 ns. The wires
grew by 30 um and 100 um. Release 2.2's figures are those it recorded
before. Release 1.1.1's setup fell from +0.481 to +0.339 ns on the same
path, ``u_core.u_regs.address[1]`` to ``word[2]``, and its hold from
+0.038 to +0.037 ns. The release run of release 1.0.2 ends SIGNOFF PASS with 30
checks, ``record`` included, that of release 2.0.1 with 31 checks and
that of release 1.1.1 with 31 checks.

Release 1.1.1
=============

Release 1.1.1's ECO ran three times on release 1.0.2's final database.

At c65830e it added 70 cells, as run ``eco_mask`` did, and its antenna stage found no SRAM input net over 195
(worst 194.5, ``net6000``, as in release 1.0.2), so the stage changed
nothing. Sign-off ended SIGNOFF FAIL on ``electrical``::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_band[3].u_read_band.done_reg/Q 312.3 fF (at most 300)

The net ``u_core.band_done[3]`` had 179.3 fF of wire in release 1.0.2's
sign-off extraction and 266.6 fF in release 1.1.1's, after the ECO added
the NOR of the band done flags (``u_core.u_regs.mask_done_none_gate``)
about 545 um from the flip-flop. The patch repairs only the ECO's own nets
and leaves release 1.0's nets to sign-off's extraction. The sign-off was
stopped there.

At 71bfb98 the ECO's route step reads every pin on its extraction after
the detailed route and, where a pin reaches 80% of its slew or
capacitance limit and its net has loads that the ECO added, puts a buffer
at the centre of those loads. That run stopped in the new pass, whose pin
lookup failed on a bus pin of an SRAM; d71414c mends the lookup. Its
build added three buffers::

   Load buffer eco_load_buffer_0 on u_core.band_done\[3\] for 1 new loads, u_core.g_band[3].u_read_band.done_reg/Q 94.0% of its limit
   Load buffer eco_load_buffer_1 on net6216 for 2 new loads, place6216/X 85.4% of its limit
   Load buffer eco_load_buffer_2 on u_core.band_done\[0\] for 1 new loads, u_core.g_band[0].u_read_band.done_reg/Q 82.7% of its limit

and sign-off's ``lvs`` found the three new nets open, in two or three
pieces each, because the pass gave them no global route and the detailed
router routes only along one. Its ``parasitics``, ``electrical`` and
``routing`` checks failed too. The sign-off was stopped there.

At 25d2146 the pass opens an incremental global route before it adds the
buffers and closes it before the detailed route. The same three buffers
went in, with 73 cells added in all (the bound is 98), 34 antenna diodes,
440 nets routed again by sign-off's count, and one of the ECO's own cells,
``u_core.u_regs.mask_not_taken_gate``, moved 4.8 um by the legalizer, whose
nets were routed again. Sign-off ended SIGNOFF PASS with 30 checks, and
its release run with 31.

The project's scripts failed one step, the stricter deck, in 13.2 min::

   check_antenna_deck: MARK Ant.b_Metal4     ratio   200.5 limit 200    at (733.87, 2151.97) um, gate 0.130 um2, ..., traced to no input pin
   check_antenna_deck: MARK Ant.b_Metal4     ratio   200.5 limit 200    at (733.87, 2153.59) um, gate 0.083 um2, ..., traced to no input pin
   check_antenna_deck: FAIL: 8 marked items over their limit on 2 nets

The two gates lie inside ``eco_load_buffer_2`` (placed at 732.00, 2150.82
um, 2.40 by 3.78 um), so they are its input ``A`` on ``u_core.band_done[0]``,
marked on Metal4 and every layer above at 200.5 against 200. The check
groups them under the nearest SRAM pins, 127 um away, whose nets it
names, but traces them to no SRAM input. The flow's check passes the net,
because it counts the driver, which the stricter deck counts only from the
metal that joins it. The antenna stage looks only at SRAM inputs, so it
did not see the gate. This is a miss of release 1.1.1, left as it is: no
further build of release 1.1.1 was made. After the run the miss was
entered in ``signoff/pending`` under
``lough_pmx_channel_mask.check_antenna_deck``, with its figure and cause.

What was not run
================

- ``make signoff`` over all four releases at the last commit, and a build
  from an empty folder that repeats this run's databases.
- The hand-off views of release 1.1.1. Those of releases 1.0.2 and 2.0.1
  were written (``make handoff HANDOFF_RUN=antenna_jumpers`` and ``make
  speed-handoff HANDOFF_RUN=antenna_jumpers``, at 4 threads), and
  ``scripts/compare_models`` passed on all 165 arcs at each corner of
  both. They were not compared with the views of releases 1.0 and 2.0,
  and the integration notes' figures are those of the runs they name.
  ``doc/pinout.rst`` was written again from release 2.0.1 and differs
  only in the run's name.
- The pictures of releases 1.1 and 2.0 were not drawn again; they draw no
  signal wire, and the stage moves no cell.
