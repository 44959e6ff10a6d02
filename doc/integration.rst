=============================
Lough-PMX integration notes
=============================

Lough-PMX sits on each pin card between the pattern sequencer and the
pin-electronics timing devices. It keeps the 96-pad pinout and the long,
narrow outline of the previous part, so the card layout stays as it is. The
pattern link enters on the west edge, the edge link leaves on the east edge,
the SPI slave is on the north edge, and the test pins are on the south edge.
The die size is planned in the Lough-PMX specification, section Floorplan,
and is fixed at RTL freeze.

Pinout
======

Every pad, with its side, its position from the corner, the centre of its
bond pad, its pad cell, its port and direction or its supply net, is listed
in the Lough-PMX pinout. That document is generated from the final database
by ``make handoff``, so it matches the GDS of the same run. Positions
count from 0 at the south end of the west and east sides and at the west end
of the north and south sides. Inputs, outputs and supplies use the I/O pads of
the SG13G2 kit.

=====  ====  ==================================================
Side   Pads  Signals
=====  ====  ==================================================
West   40    ``pat_data[31:0]``, ``pat_frame``, ``pat_clk``,
             ``clk``, ``rst_n``
East   40    ``edge_data[31:0]``, ``edge_clk``, ``bist_done``
North  8     ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
South  8     ``test_mode``, ``scan_en``, ``bist_en``, ``bist_fail``
=====  ====  ==================================================

That is 78 signal pads and 18 supply pads. The kit's I/O fillers close the
ring between the pads. The supply pads, the share of the IR-drop limit and
the power figures are given in section Supplies.

Supplies
========

=========  =====  =========  =========================================
Supply     Pads   Nominal    Use
=========  =====  =========  =========================================
``VDD``    6      1.2 V      Core, SRAMs and the pads' core side
``VSS``    6      0 V        Core ground
``IOVDD``  3      3.3 V      Pad drivers and receivers
``IOVSS``  3      0 V        Pad ground
=========  =====  =========  =========================================

Each core rail has two pads on the north side, two on the south side and one
at mid-height of each long side. Tie every pad of a supply to its plane on
the card, because the on-chip grid is designed for current entering at all
six. Timing is checked at 1.08 V and 125 C for setup, and at that corner
and the fast corner for hold. The Lough-PMX power integrity document gives
the peak power, the static drop of each rail and the current and share of
each supply pad, which the package and the card must carry.

Clocks
======

==============  =========  ============  ==================================
Clock           Direction  Frequency     Relationship
==============  =========  ============  ==================================
``clk``         In         137.5 MHz     Reference of the core
``pat_clk``     In         68.75 MHz     Half of ``clk``, any phase
``spi_sck``     In         20 MHz max    Asynchronous, idle low
``edge_clk``    Out        68.75 MHz     ``clk`` divided by two in the chip
==============  =========  ============  ==================================

Derive ``pat_clk`` and ``clk`` from one reference on the card, so that
``pat_clk`` runs at exactly half the frequency of ``clk``. The chip
tolerates any phase between them but no difference in frequency, as the
specification explains in section Clocks. Two free-running oscillators do
not meet this. An offset of 100 ppm moves the elastic buffer's pointers by
one entry every 10,000 beats (145 us), and after a few entries the receiver
reports a slip in STATUS, drops vectors and waits for the next frame beat to
align again. The sequencer forwards ``pat_clk`` with the pattern data.
``spi_sck`` runs only while ``spi_cs_n`` is low. ``edge_clk`` starts after
the reset is released, and its phase against ``clk`` is then fixed until the
next reset. In scan only ``clk`` runs, at 25 MHz.

Reset and start-up
==================

#. Power up with ``rst_n`` low, ``spi_cs_n`` high, and ``test_mode``,
   ``scan_en`` and ``bist_en`` low, with ``clk`` and ``pat_clk`` running.
#. Hold ``rst_n`` low for at least 100 ns once the supplies and clocks are
   stable, then release it. ``edge_clk`` starts within four ``clk`` cycles
   and ``edge_data`` stays 0.
#. If you run memory BIST at start-up, run it now, before the timing sets
   are loaded, because a complete run leaves every SRAM word at zero. Raise
   ``bist_en``, wait for ``bist_done``, read ``bist_fail`` and lower
   ``bist_en``, as section Test describes.
#. Start the first SPI frame (``spi_cs_n`` falling) 100 ns or more after
   ``rst_n`` rises, and after BIST no earlier than section Test allows. Load
   the timing sets of every channel, the offsets, BENES, FRAME_LENGTH and
   CONTROL.
#. Send as the first frame beat the beat that the chip captures on the
   fourth rising edge of ``pat_clk`` after ``rst_n`` rises, or a later one.
   The sequencer launches that beat after the third edge, within the input
   budget. Beats before the first frame are not used. In
   practice you send it after the configuration, or hold
   ``CONTROL.datapath_reset`` until the configuration is complete.

The frame beat aligns the elastic buffer and is the first vector. Its slot
codes leave on the edge link after the elastic buffer's delay and 10 core
cycles. The buffer's delay is fixed from alignment until the next alignment.

Board load and drive
====================

Timing assumes 5 pF on every output and a driver with the strength of
``sg13g2_buf_4`` on every input, in the constraints of every mode. Every
output leaves through a 16 mA pad (``sg13g2_IOPadOut16mA``, or
``sg13g2_IOPadTriOut16mA`` for ``spi_miso``).

The 5 pF lie beyond the capacitance limit that the kit's Liberty gives for
the pad pin of these cells, which is 2.1 pF at the slow corner, 4.2 pF at the
typical corner and 6.5 pF at the fast corner. The pad's delay tables run from
1 pF to 15 pF, so the delays at 5 pF are read inside the tables, and sign-off
holds these pad pins to the tables' range instead of the limit. The pad takes
about 3.4 ns into 5 pF at the slow corner, with an edge of about 2.1 ns.

This has three consequences for the card.

* The output timing holds for loads up to 5 pF. A heavier load is not
  covered, so buffer a line on the card whose trace and receivers exceed
  5 pF.
* At the slow and typical corners 5 pF exceeds the limit that the kit sets
  for the pad, so the kit gives no assurance of its edge rate and drive at
  that load beyond the delay tables. Check the signal integrity of each
  output on the card with the kit's transistor-level models of the pad.
* ``edge_clk`` leaves through the same pad type as ``edge_data``, and the
  pad delay cancels in the edge-link budget only when ``edge_clk`` and every
  ``edge_data`` bit see the same load. Route the edge link as a matched bus
  with equal loads.

``spi_miso`` is driven only while ``spi_cs_n`` is low and is high impedance
otherwise, so other SPI devices can share the line.

Pattern link
============

The link carries one vector per rising edge of ``pat_clk``, with data and
``pat_frame`` valid from 6.5 ns after one edge to the next. Each vector holds
eight 3-bit symbols and an 8-bit timing-set index. ``pat_frame`` is high on
the frame beat, and the spacing of frame beats follows the specification,
section Elastic buffer and link checks.

Edge link
=========

The edge link carries the eight slot codes of one beat on each rising edge of
``edge_clk``. Nibble c (``edge_data[4c+3:4c]``) is always channel c's slot.
Capture ``edge_data`` on the rising edge of ``edge_clk`` after the one that
launched it. The data settles at least 7.3 ns before that edge and holds
until it.

A lane drives one tester pin. The mode in ``CONTROL.mode`` sets which nibbles
form a lane and in which order their slots follow each other on the pin.

====  =====  ===================================  =====================
Mode  Lanes  Nibbles of lane j, in slot order     Slots per lane and
                                                  beat
====  =====  ===================================  =====================
x1    8      j                                    1
x2    4      2j, 2j+1                             2
x4    2      4j, 4j+1, 4j+2, 4j+3                 4
====  =====  ===================================  =====================

A nibble holds the drive state at the end of the slot and the strobe of the
slot, coded as the specification gives in section Slot code. Every nibble is
0 (driver off, no strobe) while the chip is in reset, while
``CONTROL.datapath_reset`` is held and during BIST. The x2 and x4 modes carry
return formats over two or more slots of a lane, as the specification
explains in section Modes and the formats they carry.

Changes for the card's software in release 1.1
==============================================

Release 1.1 adds ``CHANNEL_MASK`` at address 0x05, which turns off the edge
link's nibble of each masked channel while the pattern runs on. Use it in
multi-site test to stop driving and comparing the pins of a site whose
device has failed. Set the bit of every channel of the site's lanes. The
register, its timing and its behaviour under each reset are in the
Lough-PMX interface document, section CHANNEL_MASK.

The software tells the releases apart by ``ID``. Release 1.0 reads
0x504D5804 and release 1.1 reads 0x504D5814, whose bits [7:4] carry the
revision. On release 1.0 a write to 0x05 is ignored and a read returns 0,
so the software must not rely on the mask there.

Nothing else changes for the software or the card. The pinout, the
outline, the pad cells, the scan chains other than chain 15, the latency and
the throughput are those of release 1.0. Chain 15 holds ten more flip-flops,
245 in all, as release 1.1's specification gives in section Scan, so a scan
pattern set of release 1.0 must be regenerated for release 1.1.

Changes for the card and its software in release 2.0
====================================================

Release 2.0 is the 150 MHz grade of Lough-PMX, for a pattern sequencer that
sends 75 million vectors a second. It has release 1.1's function, so only
the clock rates change on the card.

==============  =========================  ===========
Clock           Releases 1.0 and 1.1       Release 2.0
==============  =========================  ===========
``clk``         137.5 MHz                  150 MHz
``pat_clk``     68.75 MHz                  75 MHz
``edge_clk``    68.75 MHz                  75 MHz
``spi_sck``     20 MHz max                 20 MHz max
``clk`` (scan)  25 MHz                     25 MHz
==============  =========================  ===========

Derive ``pat_clk`` and ``clk`` from one reference, as for release 1.1. The
pattern link and the edge link then carry 75 million beats a second, and the
input and output budgets in nanoseconds are those of release 1.1, so the
sequencer and the timing devices keep their timing on the card. The pinout,
the outline, the pad cells, the supply pads, the board loads, the scan
chains and the latency of 10 core cycles are release 1.1's. A part of
release 1.0 or 1.1 is signed off at 137.5 MHz only, so do not fit it to a
card that runs at 150 MHz.

The core draws more current at 150 MHz. At the sustained x4 workload and
the slow corner, release 2.0 takes 66.8 mW, of which 28.7 mW in the pads,
against release 1.1's 58.5 mW. At 1.25 times that power the busiest supply
pad (``u_pad_vss_west0``) carries 15.3 mA, 59% of its bound, and the core
rails drop 0.34% (run ``signoff_full``). Size the card's 1.2 V core supply
for the higher current.

The edge link keeps its budget at 75 MHz. On release 2.0's final netlist
(run ``signoff_full``, measured as in section Hand-off views), ``edge_data``
changes between the following times after a rise of ``edge_clk``, and is
stable for at least 11.2 ns of the 13.332 ns before the next rise:

=================  ==================  ==================
Corner             Release 1.0 (ns)    Release 2.0 (ns)
=================  ==================  ==================
Slow, 1.08 V       1.440 to 2.483      1.365 to 2.068
Typical, 1.20 V    0.733 to 1.528      0.685 to 1.281
Fast, 1.32 V       0.399 to 0.973      0.362 to 0.853
=================  ==================  ==================

The software sees release 1.1's registers, including ``CHANNEL_MASK``, and
the same ``ID`` of 0x504D5814, so it cannot tell the grades apart by
``ID``. The card tells them apart by the part number on the package, and
the software takes the grade from the card. Release 2.1 reads a revision
of its own (section Changes for the card and its software in release 2.1). Every SPI rule holds unchanged
at up to 20 MHz. The Lough-PMX interface document gives each time at the
pins that follows from the core period for both grades (section Speed
grades).

Spare clusters
--------------

Release 2.0 carries clusters of spare cells for metal-only changes, as the
specification gives in section Spare clusters. The table lists the place
and cells of each cluster, so that a metal-only change can take the cells
nearest to the logic that it changes.

Each cluster holds the cells of the specification's section Spare
clusters. The place is the centre of the cluster's cells on the die, in um.
The table is written by ``make speed-spares`` from the final database.

.. include:: spares.rst

Changes for the card and its software in release 2.1
====================================================

Release 2.1 is a metal-only revision of release 2.0. It runs at 150 MHz on
the same card, with release 2.0's clocks, pinout, supplies and timing, and
it changes two things that the software sees.

``ID`` reads 0x504D5824. Its revision field (bits [7:4]) reads 2, and
releases 1.1 and 2.0 read 1, so from release 2.1 on the software can tell
the 150 MHz grade from release 1.1 by ``ID``. Release 2.0 is still told
apart by the card.

``STATUS.collision[c]`` is no longer set by a collision in a slot that the
mask turns off on the edge link. A masked channel belongs to a site that
is switched off, so its collisions are not reported as errors of the sites
under test. The bit agrees with what the edge link shows: a collision is
dropped exactly when nibble c of the output load that carries its slot is
masked. Clearing a mask bit brings back no dropped collision, bits that are
set stay set when the mask is written, and writing 1 clears a bit as
before. The Lough-PMX interface document gives the rule at the pins, with
the outcome where a mask write or a ``STATUS`` write meets a collision.

Nothing else changes for the software or the card. ``CHANNEL_MASK``, the
resets, BIST, scan and its chains, the latency of 10 core cycles and the
throughput are release 2.0's, and so is every scan pattern.

Spare cells used and left
-------------------------

The change is built from 16 of release 2.0's 528 spare cells, in the three
clusters beside the register block. Every base layer is release 2.0's, so
the spare cells stand where release 2.0 placed them, and two design cells
of the ID read-back whose function the spares replace stay in place with
their outputs unconnected (``u_core.u_regs.gate$449`` and
``u_core.u_regs.gate$435``).

=======  ======================================  ================================================
Cluster  Used (``spare_cNN_`` omitted)           Left for a later change
=======  ======================================  ================================================
31       ``inv_0``, ``mux2_0``, ``nor2_0``       1 inv, 2 nand2, 1 nor2, 1 aoi21, 1 oai21, 1 buf4,
                                                 2 dff
32       ``aoi21_0``, ``inv_0``, ``inv_1``,      1 nand2, 1 oai21, 1 buf4, 2 dff
         ``mux2_0``, ``nand2_0``, ``nor2_0``,
         ``nor2_1``
33       ``buf4_0``, ``inv_0``, ``inv_1``,       2 nand2, 1 aoi21, 1 oai21, 2 dff
         ``mux2_0``, ``nor2_0``, ``nor2_1``
=======  ======================================  ================================================

The other 41 clusters of section Spare clusters are untouched. Use
``make metal-layout`` and the report ``6_1_eco.rpt`` of release 2.1's flow
folder for the cell of each function and the length of each new
connection.

Jumpers
-------

Release 2.1 repairs the three nets into SRAM inputs that the stricter copy
of the kit's antenna deck marks on release 2.0 (``A_BIST_ADDR[6]`` of
channel 6, ``A_BIST_ADDR[5]`` of channel 5 and ``A_DIN[0]`` of channel 4).
Each now reaches its pin through a via stack from Metal4 or Metal5, a
jumper, so the metal that the gate inside the SRAM sees before the driver
joins is a few stubs. No diode was added, because a diode would change the
base layers. One collision net of the change also has a jumper at its new
gate.

Changed masks
-------------

The front-end layers of release 2.1's GDS equal release 2.0's shape for
shape, fill included, and so do TopVia1, TopMetal1, TopVia2 and TopMetal2
(``scripts/compare_front_end``, run ``metal_eco``). The masks whose shapes
differ are Metal1 to Metal5 and Via1 to Via4, with the fill of Metal2 to
Metal5, which the fill step draws again around the new wires. Only these
need new masks. The grid's special wires on Metal5, TopMetal1 and TopMetal2
are release 2.0's in the final DEF.

Changes for the card and its software in release 2.2
====================================================

Release 2.2 is the 150 MHz grade laid out again from synthesis. It runs on
the same card with release 2.1's clocks, pinout, supplies, registers and
function, and mends three faults that releases 1.0 to 2.1 carry. The
software sees these changes.

* ``ID`` reads 0x504D5834, revision 3, so the software can tell release
  2.2 from release 2.1.
* A ``FRAME_LENGTH`` write in traffic is checked from the last frame beat.
  A length that matches the frames no longer reports a frame error. On
  releases 1.0 to 2.1, change the length only while
  ``CONTROL.link_reset`` is held.
* An ``rst_n`` pulse in traffic keeps every SRAM word that is not being
  written. On releases 1.0 to 2.1 a reset within about 1 ns after a ``clk``
  edge at which an SRAM is accessed can change a word of the timing sets,
  and no status bit shows it, so reload or read back the timing sets after
  such a reset.

A datapath reset or BIST entry that takes effect at a ``clk_half`` edge
lets that edge's load go out with its vector, one load later than a
simulation without delays of releases 1.0 to 2.1 shows. The chips of every
release behave alike there, so only a testbench of the older RTL or
netlists differs. The bound of one core period on ``bist_en``, on which the
50 ns rule of section Test rests, is timed at sign-off from release 2.2 on.

Release 2.2's scan chain 1 is two flip-flops longer than release 2.1's and
chain 7 one (the specification, section Release 2.2), so scan patterns of
release 2.1 do not apply. Its spare clusters stand where release 2.2's own
placement put them, and the table below lists them. It is written by
``make rev3-spares`` from release 2.2's final database.

.. include:: spares_152.rst

Release 2.2's views are written by ``make rev3-handoff HANDOFF_RUN=name``
into ``build/handoff_152`` from its final database and sign-off folder,
with the constraints of release 2.2.

Releases 1.0.2, 1.1.1 and 2.0.1
===============================

Releases 1.0.2, 1.1.1 and 2.0.1 are releases 1.0, 1.1 and 2.0 with a
jumper on every net into an SRAM input whose ratio in the stricter copy
of the kit's antenna deck, with the metal inside the SRAM, came within 5 of
the limit of 200. The card and its software see no change: pinout,
supplies, clocks, registers and function are those of releases 1.0, 1.1
and 2.0. Releases 1.0.2 and 2.0.1 change only metal and vias; their cells
and netlists are those of releases 1.0 and 2.0. Release 1.1.1 is the
channel-mask ECO made again on release 1.0.2, and where its routes load a
net that it adds gates to, a buffer drives those gates. The hand-off views
of these releases are written as for releases 1.0, 1.1 and 2.0, and the
figures of this document are those of the runs they name.

Releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1
======================================

Releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1 are releases 1.0.2, 1.1.1, 2.0.1
and 2.2 with the core ring's TopMetal2 lines spaced for the layout rule
TM2.bR: on the north and south sides the VDD line, outside the VSS line, is
7 um wide instead of 10 um, 5 um from the VSS line, and keeps its full
width over each TopVia2 array (the specification, section Power grid). The
card and its software see no change. Cells, netlists and every layer but
TopMetal2 are those of the releases before them, and only the TopMetal2
mask and its fill differ. The ``VDD`` pin of the final DEF, which repeats
the grid's TopMetal1 and TopMetal2 shapes, carries the narrowed line too. Release 1.1.2 is the channel-mask ECO made
again on release 1.0.3, and its ECO adds the same cells as release 1.1.1's.

Test
====

For scan, set ``test_mode`` high, and toggle ``scan_en`` between shift (1)
and capture (0) while ``clk`` is stopped between pulses. The 16 chains enter
on ``pat_data[15:0]`` and leave on ``edge_data[15:0]``, at up to 25 MHz.

For memory BIST, keep the functional clocks running and raise ``bist_en``.
``bist_done`` rises when the run ends, and ``bist_fail`` then tells whether
any SRAM failed. If ``bist_en`` is still high as ``rst_n`` rises, a new run
starts once the chip sees it high after the release. Both hold until the next run or reset. After BIST you must
reload the timing sets, because the run leaves every SRAM word at zero. Keep
the request edge of the first SRAM access over SPI as far after the fall of
``bist_en`` as the specification requires in section Memory BIST, because
an earlier one may be dropped. The run's length is also given there.

The constraints of scan shift and memory BIST come with the hand-off views
as modes ``shift`` and ``bist``, next to the functional mode ``func``.

Hand-off views
==============

``make handoff HANDOFF_RUN=name`` writes the views of the chip into
``build/handoff``. It reads the final database (``build/flow/6_final.odb``)
and the parasitics of the full sign-off run in ``build/signoff/lough_pmx``,
and builds neither, so you run ``make signoff`` first. A missing input stops
the target with a message. ``FLOW_DIR``, ``SIGNOFF_DIR`` and ``HANDOFF_DIR``
point it at other folders. The views that you receive come from the final
database of run |final_run|. The README gives the sign-off status of that
run, and ``signoff/pending`` lists its open items.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - View
     - File in ``build/handoff``
     - Written by
   * - Layout
     - ``gds/lough_pmx.gds``
     - A copy of ``build/flow/6_final.gds``, the file that sign-off's DRC
       and LVS read
   * - Netlist
     - ``netlist/lough_pmx.v``
     - ``write_verilog`` on the final database
   * - Netlist with supplies
     - ``netlist/lough_pmx_pg.v``
     - ``write_verilog -include_pwr_gnd`` on the final database
   * - Parasitics, one file per corner
     - ``spef/lough_pmx_slow_1p08V_125C.spef``,
       ``spef/lough_pmx_typ_1p20V_25C.spef``,
       ``spef/lough_pmx_fast_1p32V_m40C.spef``
     - Copies of sign-off's extraction
   * - Constraints, one file per mode
     - ``sdc/lough_pmx_func.sdc``, ``sdc/lough_pmx_shift.sdc``,
       ``sdc/lough_pmx_bist.sdc``
     - ``write_sdc`` on the final database after ``constraints/MODE.sdc``,
       with a header from ``scripts/annotate_sdc.py``
   * - Abstract
     - ``lef/lough_pmx.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Timing model, one file per corner
     - ``lib/lough_pmx_slow_1p08V_125C.lib``,
       ``lib/lough_pmx_typ_1p20V_25C.lib``,
       ``lib/lough_pmx_fast_1p32V_m40C.lib``
     - ``write_timing_model`` on the final database in mode ``func``
       without the board driver, compared with the timing of the netlist
       by ``scripts/compare_models``
   * - Pinout
     - ``pinout.rst``, also written to ``doc/pinout.rst``
     - ``scripts/write_pinout.py`` on the final database

Release 1.1's views are written by the same target from its own database
and sign-off folder, with ``FLOW_DIR=build/channel_mask/flow``,
``SIGNOFF_DIR=build/signoff/lough_pmx_channel_mask`` and a
``HANDOFF_DIR`` of their own. They come from run ``eco_mask``. The ECO
leaves the pads, the clock trees and the edge-link output registers where
they are, and its pinout is release 1.0's. Its models pass the same
comparison with its netlist. The edge-link table below is release 1.0's.
Release 1.1's comparison gives each of its arrivals 4 ps to 17 ps later,
and the change of ``edge_data`` after the ``edge_clk`` rise within 4 ps of
the table.

Release 2.1's views are written by ``make metal-handoff HANDOFF_RUN=name``
into ``build/handoff_151`` from its final database and sign-off folder.
They come from run ``metal_eco``, whose models passed the comparison on all
165 arcs at each corner. Its pinout, clock trees and edge-link registers
are release 2.0's, and ``doc/pinout.rst`` is written from its database.

The OpenROAD steps are in ``flow/handoff.tcl``, and their logs are kept in
``build/handoff/work/logs``.

The GDS holds the whole die of 1,350 um by 4,050 um in the top cell
``lough_pmx``, with its origin at the south-west corner of the die, the bond
pads, the kit's seal ring, the kit's metal fill and Activ and GatPoly fill.
The fill is drawn on datatype 22 of each layer, so you can tell it from the
design's shapes. ``make gds`` streams it from the final database.

The netlist without supplies must be identical to ``build/flow/6_final.v``,
which the netlist simulations and sign-off read, or the target stops. Both
netlists list every instance of the database, fillers and bond pads
included.

The parasitics are sign-off's own extraction of the final database, made with
OpenRCX and the kit's extraction rules. The three files hold the same
network and differ only in their capacitance unit (1.12 pF at the slow
corner, 1 pF at the typical corner and 0.88 pF at the fast corner), which
scales every capacitance. The resistances are the same at every corner.

Each SDC is written with propagated clocks, because the clock tree is built.
Its header lists every timing exception of the mode with the reason written
above it in ``constraints/``. The target stops when an exception in the
written file has no reason, or when an exception of the constraints is
missing from it. It then times each written SDC again at the slow corner
without parasitics and stops unless every endpoint shows the same setup and
hold slack as with the original constraints. Object names are those of the
flat netlist, in which an instance name keeps its hierarchy with dots (for
example ``u_core.u_link_tx.u_clock_mux_half.u_cell``), so you read the SDC
with ``netlist/lough_pmx.v``.

The abstract is a block of 1,350 um by 4,050 um. Each signal port is a
TopMetal2 pin on its bond pad, and every layer from Metal1 to TopMetal2 is
blocked over the whole die but its outer 70 um, so no wiring of a higher
level can cross the chip. The supply ports are written as the database holds
them. ``VDD`` and ``VSS`` each have one pin that holds the bond pads of
their six supply pads and the TopMetal2 straps of the core grid, and
``IOVDD`` and ``IOVSS`` have one pin each, on one of their bond pads. Take
the bond pads of all 18 supply pads from the Lough-PMX pinout.

The timing models are made in mode ``func``, one OpenROAD session per
corner, because with several corners in one session a generated clock takes
the slow corner's latency at the other corners too. Each session reads the
kit's standard-cell and I/O Liberty of its corner, a copy of the SRAM's view
of that corner with the ``A_DOUT`` load limit corrected as the flow corrects
it, and sign-off's SPEF of the corner. The SRAM's fast view is characterized
at -55 C, the other fast views at -40 C.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Content of the timing model
   * - ``pat_data[31:0]``, ``pat_frame``
     - Setup and hold against ``pat_clk``
   * - ``spi_mosi``, ``spi_cs_n``
     - Setup and hold against ``spi_sck``
   * - ``rst_n``
     - Setup and hold against ``clk`` and ``spi_sck``, setup against
       ``pat_clk``
   * - ``bist_done``, ``bist_fail``
     - Clock to output from ``clk``, as a table of the load on the pin
   * - ``spi_miso``
     - Clock to output from ``spi_sck``, and an arc from ``spi_cs_n``,
       which enables the pad
   * - ``edge_clk``
     - Clock to output from ``clk``, rising and falling, each after a
       rising edge of ``clk``
   * - ``edge_data[31:0]``
     - Nothing, the figures are given below
   * - ``clk``, ``pat_clk``, ``spi_sck``
     - Insertion delay of the clock tree
   * - ``test_mode``, ``scan_en``, ``bist_en``
     - Nothing, because mode ``func`` holds them at 0

The models leave out the board's ``sg13g2_buf_4`` driver, so that their
arcs are the chip's own and you add the driver of your own board. Each
session reads a copy of ``constraints/`` without its ``set_driving_cell``
line, written to ``build/handoff/work/model_sdc``, and every arc then
starts from an ideal edge (no transition) on the input pin. The session
stops if the constraints hold no ``set_driving_cell`` line to take out, and
if any driving cell, drive or input transition is left on an input after
reading. A copy is needed because OpenSTA keeps a driving cell once it is
set. A ``set_input_transition 0`` or ``set_drive 0`` after it changes no
delay, as the slow path from ``pat_data[3]`` to its register shows on the
final netlist of run ``route_rebuild``, with sign-off's SPEF and no derate:

=============================================  =================  ==============
Constraints                                    Arrival at         Arrival at
                                               ``pat_data[3]``    the register
                                               (ns)               (ns)
=============================================  =================  ==============
``constraints/func.sdc``                       6.7345             10.7867
The same, then ``set_input_transition 0``      6.7345             10.7867
The same, then ``set_drive 0``                 6.7345             10.7867
The copy without ``set_driving_cell``          6.5000             10.4266
=============================================  =================  ==============

The SDC files of the hand-off are the card's constraints and keep the
driver, as sign-off and the flow use it. Only the timing models are
written without it.

``write_timing_model`` relates an arc only to a clock that is defined on a
port. The constraints define ``clk_half`` on the output of the test
multiplexer behind the divider flip-flop and ``edge_clk`` on its port, so
the models of release 1.0 gave ``edge_clk`` arcs from itself, which a
Liberty reader warns about (STA-1212), and ``edge_data`` none. The model
session therefore deletes ``edge_clk`` and defines ``clk_half`` again on the
inputs of the register tree behind the multiplexer. This moves the latency
of the edge-link registers by less than 2 ps, and the branch to the
``edge_clk`` pad becomes a data path from ``clk``. The session's log shows
where the clock went::

    handoff: clk_half defined at clkbuf_regs_1_clk_half/A, edge_clk timed from clkbuf_0_edge_clk_core/A

``edge_data`` cannot get an arc from ``clk``. Its registers are clocked by
``clk_half``, and in mode ``func`` no clock from a port reaches them,
because the timer does not carry a clock through the divider flip-flop.
The other definitions that were tried in the model session fail. A
``clk_half`` of its own on the ``clk`` port stops at the divider flip-flop,
a combinational ``clk_half`` on the multiplexer finds no path from ``clk``
once ``test_mode`` is 0, and a ``clk_half`` on both the multiplexer and the
``clk`` port loses its master clock and with it the arcs of ``bist_done``
and ``bist_fail``::

    [WARNING STA-1062] generated clock clk_half source pin u_core.u_link_tx.u_clock_mux_half.u_cell/X missing paths from master clock clk.
    [WARNING STA-1060] no master clock found for generated clock clk_half.

The edge link is therefore given here from the timing of the final netlist
of run |final_run|, with sign-off's SPEF, 5 pF on every output, no board
driver and no derate or clock uncertainty, like the models. The figures are
those of ``make handoff HANDOFF_RUN=route_rebuild``, whose final database is
that of run |final_run| byte for byte. Each figure counts from the
rising edge of ``clk`` that raises ``edge_clk``, except the fall of
``edge_clk``, which counts from the next rising edge of ``clk``. Each range
runs from the earliest to the latest arrival over all 32 bits and both
edges.

=================  ==============  ==============  ==============  ==================
Corner             ``clk`` to      ``clk`` to      ``clk`` to      ``edge_data``
                   ``edge_clk``    ``edge_clk``    ``edge_data``   change after the
                   rise (ns)       fall (ns)       (ns)            ``edge_clk`` rise
                                                                   (ns)
=================  ==============  ==============  ==============  ==================
Slow, 1.08 V       6.402 to 6.407  6.255 to 6.259  7.847 to 8.885  1.440 to 2.483
Typical, 1.20 V    3.919 to 3.923  3.632 to 3.635  4.656 to 5.447  0.733 to 1.528
Fast, 1.32 V       2.697 to 2.700  2.398 to 2.402  3.099 to 3.670  0.399 to 0.973
=================  ==============  ==============  ==============  ==================

``edge_data`` thus changes between 0.399 ns and 2.483 ns after a rise of
``edge_clk`` over the three corners, and is stable for at least 12.0 ns
before the next rise, on which you capture it. The 7.3 ns of section Edge
link is what sign-off checks with the derates and the clock uncertainty of
the constraints.

Read the models with propagated clocks. With ideal clocks OpenSTA takes the
insertion delay off the clock-to-output arcs, so ``bist_done`` at the slow
corner shows 5.185 ns instead of 7.263 ns. Note also what the models leave
out:

* No derate and no clock uncertainty. ``write_timing_model`` sets the
  derates of the constraints aside, so apply your own.
* The earliest clock to output. Each clock-to-output arc holds the latest
  arrival, and the earliest is up to 155 ps before it at the slow corner,
  90 ps at the typical corner and 54 ps at the fast corner (``spi_miso``).
  Allow for this in hold checks on the card.
* The board driver and its edge. Time your own driver into the pin
  capacitance that the model gives. The model cannot take the driver's
  transition, which slows the input pad, and it counts from an ideal edge,
  below the 0.12 ns at which the pad's input tables start. On the final
  netlist of run ``route_rebuild`` at the slow corner, a 0.12 ns edge makes
  the insertion delay of ``clk`` 11 ps (rise) and 35 ps (fall) longer and
  the ``pat_data[3]`` pad 35 ps slower. The table below gives what the
  constraints' ``sg13g2_buf_4`` adds to each arc.
* The release of ``rst_n`` at the reset synchronizer of ``clk_half``, which
  the chip synchronizes.
* The correct load dependence of the ``spi_cs_n`` to ``spi_miso`` arc.
  ``write_timing_model`` scales every arc of an output with the load curve
  of the pad's first arc, which is the data input ``c2p``, while
  ``spi_cs_n`` reaches the pad through its enable ``c2p_en``. The arc is
  right with no load and early with one, by 31 ps at 1 pF, 108 ps at 5 pF
  and 152 ps at 9 pF (fall, slow corner), as the tables below show at 5 pF.

The board's ``sg13g2_buf_4`` adds the following to the arcs of release
1.0's models (models with the driver less those without it, run
``route_rebuild``). It makes the setup requirement larger and moves the
hold requirement either way, because the driver delays the clock and the
data by different amounts. Release 1.1's models differ from these by no
more than 0.2 ps.

=================  ============  ============  ============  ============  ============
Corner             Clock to      Insertion     ``spi_cs_n``  Setup (ps)    Hold (ps)
                   output (ps)   delay (ps)    to
                                               ``spi_miso``
                                               (ps)
=================  ============  ============  ============  ============  ============
Slow, 1.08 V       302           246 to 362    363           48 to 118     -4 to 61
Typical, 1.20 V    183           150 to 235    234           32 to 86      -21 to 33
Fast, 1.32 V       117           97 to 174     174           20 to 78      -35 to 19
=================  ============  ============  ============  ============  ============

``make handoff`` compares every arc of each model with the timing of the
final netlist, with ``scripts/compare_models``. For each corner it times
``6_final.v`` with sign-off's SPEF and a copy of ``constraints/func.sdc``
without the board driver, written to ``build/handoff/work/compare/sdc``. Like
the model session, it stops if no ``set_driving_cell`` line is found or if
any drive is left on an input. It sets the derates and the port delays
aside as ``write_timing_model`` does, and
measures each arc the way the model defines it: the setup and hold
requirement of each input against each clock, the insertion delay of each
clock tree, and the latest clock-to-output and input-to-output delay at
the SDC's 5 pF. It reads the model's tables at 5 pF plus the capacitance
that the model gives the pin, as a timer does. The target stops on an arc
that is missing from the model, an arc without a figure in the netlist, or
a difference of more than 5 ps. An arc and its figure come from the same
delay calculation, so they differ only by the model's rounding (0.01 ps)
and by the resistance of the port's wire, which the model's lumped load
leaves out (0.1 ps). A slow model of run ``route_rebuild`` written from the
typical corner's SPEF, whose capacitances are 12% smaller, differs by 9 ps
to 302 ps on 160 of its 165 arcs, and release 1.0's models with the board
driver differ on 130 of the 165 arcs at the slow corner. The ``spi_cs_n``
to ``spi_miso`` arc is held to 120 ps instead, for the reason above. The
largest difference below leaves that arc out, and the last four columns
give its delay at 5 pF.

=================  ======  ==========  ==========  ==========  ==========  ==========
Corner             Arcs    Largest     Rise,       Rise,       Fall,       Fall,
                           difference  model (ns)  netlist     model (ns)  netlist
                                                   (ns)                    (ns)
=================  ======  ==========  ==========  ==========  ==========  ==========
Slow, 1.08 V       165     0.1 ps      4.598       4.623       4.247       4.355
Typical, 1.20 V    165     0.1 ps      2.780       2.817       2.353       2.452
Fast, 1.32 V       165     0.1 ps      1.887       1.914       1.468       1.548
=================  ======  ==========  ==========  ==========  ==========  ==========

These are the figures of ``make handoff HANDOFF_RUN=route_rebuild``, on the
database of run |final_run|. Release 1.1's comparison (run ``eco_mask``)
gives the same largest differences and the same ``spi_cs_n`` to
``spi_miso`` errors. The comparison also lists the ``edge_data`` figures of
the table above at each corner, in
``build/handoff/work/logs/compare_models.log``.

The pinout is checked against the pad counts of the specification, per side
and per supply, before it is written. The target does not run DRC or LVS on
the GDS, which is the work of sign-off, and it does not check the abstract.

Test results on the final netlist
=================================

These simulations ran on the final netlist of run |final_run| with
``make signoff``, in Icarus with the kit's cell models and the project's
SRAM model.

==========================================  ==========  ==========  ==========
Simulation                                  No delays   Slow SDF    Fast SDF
==========================================  ==========  ==========  ==========
Scan shift through all 16 chains            pass        pass        pass
Scan capture against the RTL, 8 patterns    pass        pass        pass
BIST, clean and a stuck cell per channel    pass        pass        pass
Four-state reset, no unknown control pin    pass        pass        pass
==========================================  ==========  ==========  ==========

The SDF files are written by ``flow/sdf.tcl`` from sign-off's parasitics,
one corner a session. Shift and capture run at 40 ns at both corners, and
the functional clock runs at 10 ns with the slow SDF and at 7.272 ns with
the fast one. Icarus runs no timing checks, so setup and hold rest on the
static timing of sign-off alone. The SDF is adapted for Icarus as
``scripts/netlist_sim.py`` states: conditional delays take their
unconditional twin, the SRAM's per-bit delays are merged, and wires to the
chip's ports and bond pads are left out.

Open items
==========

The views of run |final_run| are signed off: its sign-off ends SIGNOFF
PASS with nothing pending. ``signoff/pending`` and the README give the
current state.

.. |final_run| replace:: ``route_eco_upsize``
