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

Positions count from 0 at the south end of the west and east sides and at the
west end of the north and south sides. Inputs, outputs and supplies use the
I/O pads of the SG13G2 kit.

=====  ========  =================  ================  ==========================
Side   Position  Pin                Direction         Pad cell
=====  ========  =================  ================  ==========================
West   0         ``pat_data[0]``    In                ``sg13g2_IOPadIn``
West   1         ``pat_data[1]``    In                ``sg13g2_IOPadIn``
West   2         ``pat_data[2]``    In                ``sg13g2_IOPadIn``
West   3         ``pat_data[3]``    In                ``sg13g2_IOPadIn``
West   4         ``pat_data[4]``    In                ``sg13g2_IOPadIn``
West   5         ``pat_data[5]``    In                ``sg13g2_IOPadIn``
West   6         ``pat_data[6]``    In                ``sg13g2_IOPadIn``
West   7         ``pat_data[7]``    In                ``sg13g2_IOPadIn``
West   8         ``pat_data[8]``    In                ``sg13g2_IOPadIn``
West   9         ``pat_data[9]``    In                ``sg13g2_IOPadIn``
West   10        ``pat_data[10]``   In                ``sg13g2_IOPadIn``
West   11        ``pat_data[11]``   In                ``sg13g2_IOPadIn``
West   12        ``pat_data[12]``   In                ``sg13g2_IOPadIn``
West   13        ``pat_data[13]``   In                ``sg13g2_IOPadIn``
West   14        ``pat_data[14]``   In                ``sg13g2_IOPadIn``
West   15        ``pat_data[15]``   In                ``sg13g2_IOPadIn``
West   16        IOVSS              I/O ground        ``sg13g2_IOPadIOVss``
West   17        ``pat_clk``        In                ``sg13g2_IOPadIn``
West   18        VDD                Core supply       ``sg13g2_IOPadVdd``
West   19        ``clk``            In                ``sg13g2_IOPadIn``
West   20        ``rst_n``          In                ``sg13g2_IOPadIn``
West   21        VSS                Core ground       ``sg13g2_IOPadVss``
West   22        ``pat_frame``      In                ``sg13g2_IOPadIn``
West   23        IOVDD              I/O supply        ``sg13g2_IOPadIOVdd``
West   24        ``pat_data[16]``   In                ``sg13g2_IOPadIn``
West   25        ``pat_data[17]``   In                ``sg13g2_IOPadIn``
West   26        ``pat_data[18]``   In                ``sg13g2_IOPadIn``
West   27        ``pat_data[19]``   In                ``sg13g2_IOPadIn``
West   28        ``pat_data[20]``   In                ``sg13g2_IOPadIn``
West   29        ``pat_data[21]``   In                ``sg13g2_IOPadIn``
West   30        ``pat_data[22]``   In                ``sg13g2_IOPadIn``
West   31        ``pat_data[23]``   In                ``sg13g2_IOPadIn``
West   32        ``pat_data[24]``   In                ``sg13g2_IOPadIn``
West   33        ``pat_data[25]``   In                ``sg13g2_IOPadIn``
West   34        ``pat_data[26]``   In                ``sg13g2_IOPadIn``
West   35        ``pat_data[27]``   In                ``sg13g2_IOPadIn``
West   36        ``pat_data[28]``   In                ``sg13g2_IOPadIn``
West   37        ``pat_data[29]``   In                ``sg13g2_IOPadIn``
West   38        ``pat_data[30]``   In                ``sg13g2_IOPadIn``
West   39        ``pat_data[31]``   In                ``sg13g2_IOPadIn``
East   0         ``edge_data[0]``   Out               ``sg13g2_IOPadOut16mA``
East   1         ``edge_data[1]``   Out               ``sg13g2_IOPadOut16mA``
East   2         ``edge_data[2]``   Out               ``sg13g2_IOPadOut16mA``
East   3         ``edge_data[3]``   Out               ``sg13g2_IOPadOut16mA``
East   4         ``edge_data[4]``   Out               ``sg13g2_IOPadOut16mA``
East   5         ``edge_data[5]``   Out               ``sg13g2_IOPadOut16mA``
East   6         ``edge_data[6]``   Out               ``sg13g2_IOPadOut16mA``
East   7         ``edge_data[7]``   Out               ``sg13g2_IOPadOut16mA``
East   8         ``edge_data[8]``   Out               ``sg13g2_IOPadOut16mA``
East   9         ``edge_data[9]``   Out               ``sg13g2_IOPadOut16mA``
East   10        IOVDD              I/O supply        ``sg13g2_IOPadIOVdd``
East   11        IOVSS              I/O ground        ``sg13g2_IOPadIOVss``
East   12        ``edge_data[10]``  Out               ``sg13g2_IOPadOut16mA``
East   13        ``edge_data[11]``  Out               ``sg13g2_IOPadOut16mA``
East   14        ``edge_data[12]``  Out               ``sg13g2_IOPadOut16mA``
East   15        ``edge_data[13]``  Out               ``sg13g2_IOPadOut16mA``
East   16        ``edge_data[14]``  Out               ``sg13g2_IOPadOut16mA``
East   17        ``edge_data[15]``  Out               ``sg13g2_IOPadOut16mA``
East   18        ``edge_clk``       Out               ``sg13g2_IOPadOut16mA``
East   19        VDD                Core supply       ``sg13g2_IOPadVdd``
East   20        VSS                Core ground       ``sg13g2_IOPadVss``
East   21        ``bist_done``      Out               ``sg13g2_IOPadOut16mA``
East   22        ``edge_data[16]``  Out               ``sg13g2_IOPadOut16mA``
East   23        ``edge_data[17]``  Out               ``sg13g2_IOPadOut16mA``
East   24        ``edge_data[18]``  Out               ``sg13g2_IOPadOut16mA``
East   25        ``edge_data[19]``  Out               ``sg13g2_IOPadOut16mA``
East   26        ``edge_data[20]``  Out               ``sg13g2_IOPadOut16mA``
East   27        ``edge_data[21]``  Out               ``sg13g2_IOPadOut16mA``
East   28        IOVDD              I/O supply        ``sg13g2_IOPadIOVdd``
East   29        IOVSS              I/O ground        ``sg13g2_IOPadIOVss``
East   30        ``edge_data[22]``  Out               ``sg13g2_IOPadOut16mA``
East   31        ``edge_data[23]``  Out               ``sg13g2_IOPadOut16mA``
East   32        ``edge_data[24]``  Out               ``sg13g2_IOPadOut16mA``
East   33        ``edge_data[25]``  Out               ``sg13g2_IOPadOut16mA``
East   34        ``edge_data[26]``  Out               ``sg13g2_IOPadOut16mA``
East   35        ``edge_data[27]``  Out               ``sg13g2_IOPadOut16mA``
East   36        ``edge_data[28]``  Out               ``sg13g2_IOPadOut16mA``
East   37        ``edge_data[29]``  Out               ``sg13g2_IOPadOut16mA``
East   38        ``edge_data[30]``  Out               ``sg13g2_IOPadOut16mA``
East   39        ``edge_data[31]``  Out               ``sg13g2_IOPadOut16mA``
North  0         VDD                Core supply       ``sg13g2_IOPadVdd``
North  1         VSS                Core ground       ``sg13g2_IOPadVss``
North  2         ``spi_sck``        In                ``sg13g2_IOPadIn``
North  3         ``spi_cs_n``       In                ``sg13g2_IOPadIn``
North  4         ``spi_mosi``       In                ``sg13g2_IOPadIn``
North  5         ``spi_miso``       Out, three-state  ``sg13g2_IOPadTriOut16mA``
North  6         VSS                Core ground       ``sg13g2_IOPadVss``
North  7         VDD                Core supply       ``sg13g2_IOPadVdd``
South  0         VDD                Core supply       ``sg13g2_IOPadVdd``
South  1         VSS                Core ground       ``sg13g2_IOPadVss``
South  2         ``test_mode``      In                ``sg13g2_IOPadIn``
South  3         ``scan_en``        In                ``sg13g2_IOPadIn``
South  4         ``bist_en``        In                ``sg13g2_IOPadIn``
South  5         ``bist_fail``      Out               ``sg13g2_IOPadOut16mA``
South  6         VSS                Core ground       ``sg13g2_IOPadVss``
South  7         VDD                Core supply       ``sg13g2_IOPadVdd``
=====  ========  =================  ================  ==========================

That is 78 signal pads and 18 supply pads. The kit's I/O fillers close the
ring between the pads.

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
and the fast corner for hold. The power of the chip is not measured yet.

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

Derive ``pat_clk`` and ``clk`` from one reference on the card. The chip
tolerates any phase between them but no drift, as the specification explains
in section Clocks, and a drift shows as a slip in STATUS. The sequencer
forwards ``pat_clk`` with the pattern data. ``spi_sck`` runs only while
``spi_cs_n`` is low. ``edge_clk`` starts after the reset is released, and its
phase against ``clk`` is then fixed until the next reset. In scan only ``clk``
runs, at 25 MHz.

Reset and start-up
==================

#. Power up with ``rst_n`` low, ``spi_cs_n`` high, and ``test_mode``,
   ``scan_en`` and ``bist_en`` low, with ``clk`` and ``pat_clk`` running.
#. Hold ``rst_n`` low for at least 100 ns once the supplies and clocks are
   stable, then release it. ``edge_clk`` starts within four ``clk`` cycles
   and ``edge_data`` stays 0.
#. Start the first SPI frame (``spi_cs_n`` falling) 100 ns or more after
   ``rst_n`` rises. Load the timing sets of every channel, the offsets,
   BENES, FRAME_LENGTH and CONTROL.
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

Every output drives up to 5 pF through a 16 mA pad, and every input is
assumed to be driven with the strength of ``sg13g2_buf_4``. The output pad
takes about 3.4 ns into 5 pF at the slow corner. ``edge_clk`` leaves through
the same pad type as ``edge_data``, so you can route the edge link as a
matched bus.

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

Test
====

For scan, set ``test_mode`` high, and toggle ``scan_en`` between shift (1)
and capture (0) while ``clk`` is stopped between pulses. The 16 chains enter
on ``pat_data[15:0]`` and leave on ``edge_data[15:0]``, at up to 25 MHz.

For memory BIST, keep the functional clocks running and raise ``bist_en``.
``bist_done`` rises when the run ends, and ``bist_fail`` then tells whether
any SRAM failed. Both hold until the next run or reset. After BIST you must
reload the timing sets, because the run leaves every SRAM word at zero. Keep
the request edge of the first SRAM write as far after the fall of
``bist_en`` as the specification requires in section Memory BIST, because
an earlier one may be dropped.

Layout views
============

``make gds`` writes ``build/flow/6_final.gds``, the whole die of 1,350 um by
4,050 um with the kit's seal ring, the kit's metal fill and Activ and GatPoly
fill. The fill is drawn on datatype 22 of each layer, so you can tell it from
the design's shapes. The final netlist is ``build/flow/6_final.v``, written
from the same database, and the extracted parasitics of the routed chip are
``build/flow/5_2_route.spef``. Sign-off extracts its own parasitics for every
corner.
