===================
Lough-PMX interface
===================

Lough-PMX takes vectors on the pattern link at its west edge and sends slot
codes on the edge link at its east edge. You configure it, load its timing
sets and read its status through the SPI slave on the north edge. The pins on
the south edge select scan and memory BIST. The formats and rules behind what
you see here are in the Lough-PMX specification, and the pad order is in the
Lough-PMX integration notes.

Ports
=====

Every signal port has one pad. Input budgets are input delays and output
budgets are output delays, both against the named clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 15 7 10 19 17 32

   * - Port
     - Side
     - Direction
     - Pad cell
     - Clock
     - Timing budget
   * - ``pat_clk``
     - West
     - In
     - ``sg13g2_IOPadIn``
     - Clock
     - 14.5 ns period (13.332 ns at 150 MHz), locked in frequency to half
       of ``clk``
   * - ``pat_frame``
     - West
     - In
     - ``sg13g2_IOPadIn``
     - ``pat_clk`` rising
     - 6.5 ns max, 0.0 ns min
   * - ``pat_data[31:0]``
     - West
     - In
     - ``sg13g2_IOPadIn``
     - ``pat_clk`` rising, ``clk`` for bits 15 to 0 in scan
     - 6.5 ns max, 0.0 ns min, in scan too
   * - ``clk``
     - West
     - In
     - ``sg13g2_IOPadIn``
     - Clock
     - 7.272 ns period (6.666 ns at 150 MHz), 40 ns in scan
   * - ``rst_n``
     - West
     - In
     - ``sg13g2_IOPadIn``
     - None, asserts asynchronously
     - Released through synchronizers, bounded to one core period
       (7.272 ns, 6.666 ns at 150 MHz)
   * - ``spi_sck``
     - North
     - In
     - ``sg13g2_IOPadIn``
     - Clock
     - 50 ns period at least, high and low for at least 20 ns each, runs
       only in a frame
   * - ``spi_cs_n``
     - North
     - In
     - ``sg13g2_IOPadIn``
     - ``spi_sck`` rising
     - 20 ns
   * - ``spi_mosi``
     - North
     - In
     - ``sg13g2_IOPadIn``
     - ``spi_sck`` rising
     - 20 ns
   * - ``spi_miso``
     - North
     - Out, three-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``spi_sck`` rising
     - 22 ns, driven only while ``spi_cs_n`` is low
   * - ``edge_clk``
     - East
     - Out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_half`` forwarded
     - 14.544 ns period (13.332 ns at 150 MHz), reference of
       ``edge_data``
   * - ``edge_data[31:0]``
     - East
     - Out
     - ``sg13g2_IOPadOut16mA``
     - ``edge_clk`` rising, ``clk`` for bits 15 to 0 in scan
     - 7.3 ns max, 0.0 ns min, in scan too
   * - ``bist_done``
     - East
     - Out
     - ``sg13g2_IOPadOut16mA``
     - ``clk``
     - Level, read once settled
   * - ``test_mode``
     - South
     - In
     - ``sg13g2_IOPadIn``
     - None
     - Static within a mode
   * - ``scan_en``
     - South
     - In
     - ``sg13g2_IOPadIn``
     - None
     - Static in func and bist, changes between ``clk`` pulses in scan
   * - ``bist_en``
     - South
     - In
     - ``sg13g2_IOPadIn``
     - None, synchronized into ``clk``
     - Bounded to one core period (7.272 ns, 6.666 ns at 150 MHz)
   * - ``bist_fail``
     - South
     - Out
     - ``sg13g2_IOPadOut16mA``
     - ``clk``
     - Level, read once settled

The pattern link carries one vector per rising edge of ``pat_clk``. The edge
link carries the eight slot codes of one beat per rising edge of
``edge_clk``, with nibble c (``edge_data[4c+3:4c]``) the code of channel c,
and you capture it on the following rising edge.

============  =============  ===========  ===========
Mode          ``test_mode``  ``scan_en``  ``bist_en``
============  =============  ===========  ===========
Functional    0              0            0
BIST          0              0            1
Scan shift    1              1            0
Scan capture  1              0            0
============  =============  ===========  ===========

Speed grades
============

Releases 1.0 and 1.1 run the core at 137.5 MHz. Release 2.0 runs it at
150 MHz and carries 75 million vectors a second, against 68.75 million.
Release 2.0 is release 1.1 built for the faster clock, so its ports, pad
cells, pinout, registers and ``ID`` are release 1.1's, and every rule of
this document that counts core cycles, beats or SCK edges keeps its count.
The port budgets in nanoseconds are the same in both grades. Where a time
at the pins follows from the core period, this document gives it at
137.5 MHz and at 150 MHz.

Releases 1.1 and 2.0 read the same ``ID``, so it does not tell those two
apart. The card tells them apart by the part number on the package.
Releases 2.1 and 2.2 run at 150 MHz too, and their ``ID`` tells them from
every other release.

Release 2.1
===========

Release 2.1 is a metal-only revision of release 2.0. Its ports, pad cells,
pinout, clocks, port budgets and access timing are release 2.0's, and so
are its registers, with two changes. ``ID`` reads revision 2 (section ID),
and a strobe collision in a slot that leaves the chip masked does not set
``STATUS.collision`` (section STATUS). Every other rule of this document
holds for release 2.1 as it does for release 2.0.

Release 2.2
===========

Release 2.2 has release 2.1's ports, pad cells, pinout, clocks, port budgets,
access timing and registers, and its ``ID`` reads revision 3. It mends three
faults that releases 1.0 to 2.1 carry, and this document gives release
2.2's outcome in each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Releases 1.0 to 2.1
   * - ``datapath_reset`` or BIST entry taking effect at a ``clk_half``
       edge, or released there (section Soft resets)
     - The chip behaves as this document says, but a simulation without
       delays of their RTL or netlists sends 0 at that edge's load, or ends
       the zeros at it.
   * - ``FRAME_LENGTH`` written in traffic (section Register writes in
       traffic)
     - The check counts beats from alignment modulo the length in force. A
       new length that matches the frames can report a frame error, and
       does so after ``FRAME_LENGTH`` = 0 unless the write takes effect
       within the first L beats after alignment.
   * - ``rst_n`` falling in traffic or during an SPI SRAM write (section
       Reset during an SPI transfer)
     - A fall within about 1 ns after a ``clk`` edge at which an SRAM is
       accessed can change a word that is not being written.

Registers
=========

A register has an 8-bit address and 32 data bits. An address that is not
listed reads 0 and ignores writes. A bit that is not listed reads 0 and
ignores writes. ``rst_n`` sets every register to its reset value.

=======  ================  ======  ==============  ===================================
Address  Name              Access  Reset           Content
=======  ================  ======  ==============  ===================================
0x00     ID                RO      Per release,    Revision and ``EDGES``
                                   section ID
0x01     CONTROL           RW      0               Mode and soft resets
0x02     BENES             RW      0 (identity)    Switch controls
0x03     FRAME_LENGTH      RW      0               Beats per frame
0x04     STATUS            R/W1C   0               Link, BIST and collision status
0x05     CHANNEL_MASK      RW      0               Output mask per channel, from
                                                   release 1.1
0x08+c   OFFSET c          RW      0               Deskew offset of channel c
         (c = 0 to 7)
=======  ================  ======  ==============  ===================================

Release 1.0 has no ``CHANNEL_MASK``. On release 1.0 address 0x05 reads 0 and
ignores writes like any unlisted address, and ``ID`` reads 0x504D5804.

ID
--

=======  ============  =====================================================
Bits     Field         Value
=======  ============  =====================================================
[3:0]    ``edges``     ``EDGES``, 4 in the chip
[7:4]    ``revision``  The release's revision, in the table below
[31:8]   ``part``      0x504D58
=======  ============  =====================================================

.. list-table:: ``ID`` of each release
   :header-rows: 1
   :widths: 16 20 32 32

   * - Release
     - Core clock
     - ``ID``
     - ``revision``
   * - 1.0
     - 137.5 MHz
     - 0x504D5804
     - 0
   * - 1.1
     - 137.5 MHz
     - 0x504D5814
     - 1
   * - 2.0
     - 150 MHz
     - 0x504D5814
     - 1
   * - 2.1
     - 150 MHz
     - 0x504D5824
     - 2
   * - 2.2
     - 150 MHz
     - 0x504D5834
     - 3

Read ``ID`` to tell release 1.0 from the later releases before you use
``CHANNEL_MASK``. Release 2.0 reads as release 1.1 (section Speed grades).
Revisions 2 and 3 are read only on the 150 MHz grade.

CONTROL
-------

=======  ===================  ================================================
Bits     Field                Effect
=======  ===================  ================================================
[1:0]    ``mode``             0 x1, 1 x2, 2 x4, 3 x1
[8]      ``link_reset``       Holds the link receiver's read side in reset
                              while 1
[9]      ``datapath_reset``   Holds the data path in reset while 1
=======  ===================  ================================================

Both soft resets act while their bit is 1 and end when you write 0. What each
clears is given in the specification, section Resets.

BENES
-----

Bit ``4l + s`` swaps the pair of switch s in level l of the Benes network.
The network has eight wires that keep their numbers. Logical column c enters
on wire c and channel n takes wire n after level 4. With all bits 0, column c
goes to channel c.

=====  ======  ================================  ========
Level  Stride  Pairs of wires, switch 0 to 3     Bits
=====  ======  ================================  ========
0      1       (0,1) (2,3) (4,5) (6,7)           3:0
1      2       (0,2) (1,3) (4,6) (5,7)           7:4
2      4       (0,4) (1,5) (2,6) (3,7)           11:8
3      2       (0,2) (1,3) (4,6) (5,7)           15:12
4      1       (0,1) (2,3) (4,5) (6,7)           19:16
=====  ======  ================================  ========

For example, 0x00001 routes column 0 to channel 1 and column 1 to channel 0.

FRAME_LENGTH
------------

Bits [15:0] give the number of beats from one frame beat to the next. The
value 0 turns the frame position check off. Values 1 to 7 are not supported,
because frame beats must be at least 8 beats apart.

STATUS
------

====== ===================  ======  ===============================================
Bits   Field                Kind    Set when
====== ===================  ======  ===============================================
[0]    ``aligned``          Live    The link receiver is aligned
[1]    ``slip``             Sticky  The elastic-buffer distance check fails
[2]    ``frame_error``      Sticky  The frame position check fails
[3]    ``bist_done``        Live    Copy of the ``bist_done`` pin
[4]    ``bist_fail``        Live    Copy of the ``bist_fail`` pin
[15:8] ``collision[7:0]``   Sticky  Bit 8+c, two strobes met in channel c's slot,
                                    from release 2.1 only in an unmasked slot
====== ===================  ======  ===============================================

Writing 1 to a sticky bit clears it. Writes to live bits are ignored. A read
returns the bits as they stand when the core performs it.

In releases 1.1 and 2.0 a collision sets its bit whether its slot is masked
or not. From release 2.1 ``collision[c]`` follows what the edge link shows
under the mask. A collision in channel c's slot sets it only when the output register load
that carries that slot leaves nibble c unmasked, and a slot that goes out
with nibble c at 0 because of ``CHANNEL_MASK`` sets nothing. The slot is that
of the channel that owns the collision (specification, section Strobe
collisions), so in x2 and x4 the mask bit of the channel whose slot received
the overrunning strobe decides. For example, in the x2 lane of channels 0
and 1, a strobe of channel 0 that overruns into channel 1's slot while that
slot holds its own strobe sets ``collision[1]`` unless bit 1 of the mask is
set for that load, whatever bit 0 is.

A datapath reset or BIST entry decides by its edge in the count of the
vector V whose slot holds the collision (specification, section Pipeline
and latency). One that takes effect at V's edge 7 or earlier keeps the
collision from setting its bit. One that takes effect at V's edge 8 or later
lets it set the bit, also when V's load goes out as 0, which it does when
that edge is 8 or 9.

The bit is set one core period before the load that carries the slot. A
read that the core performs at the edge of that load or later returns it
set, and an earlier read returns it as it was. Clearing a mask bit sets no
bit for the collisions that the mask suppressed, and a mask write leaves
set bits set. Section Where requests meet gives the outcome when a mask
write or a clearing write meets a collision on one edge.

CHANNEL_MASK
------------

From release 1.1 on. Bit c (c = 0 to 7) masks channel c. While bit c
is 1, every load of the edge-link output register puts 0 in nibble c of
``edge_data``, which is drive off and no strobe. Bits [31:8] read 0 and
ignore writes.

Nibble c is channel c's slot in every mode, so the mask acts per channel
whatever ``CONTROL.mode`` is. To turn off an x2 or x4 lane, set the bits of
every channel of the lane. The bits of one lane can be written in any order.

Only the output register sees the mask, and from release 2.1 the collision
bits too. The channel still reads its timing sets, and the merge keeps each
lane's held drive state and carries overrun events into the next slot. In
releases 1.1 and 2.0 ``STATUS.collision`` is set as without the mask, and
from release 2.1 a collision in a masked slot sets nothing (section STATUS). When
bit c is cleared, nibble c shows channel c's slot code again from the next
output register load, with the drive state that the merge holds at that
point.

``rst_n`` clears the mask. ``CONTROL.link_reset`` and
``CONTROL.datapath_reset`` leave it as it is, and a write while either is held
takes effect as it does in traffic. While ``datapath_reset`` or BIST holds ``edge_data`` at
0 the mask changes nothing that you can see. Under ``link_reset`` the held
drive states stay on the edge link, so the mask turns a driving channel's
nibble to 0 there too.

OFFSET
------

Bits [``TIME_BITS``-1:0] (bits [10:0] in the chip) hold the channel's offset
in time units. The offset is added to every edge time of the channel.

SRAM words
==========

An SRAM access over SPI names a channel in its command and a timing-set index
as its address, and carries one 48-bit timing set. Every write is a whole
word. The frames and the word layout are in the specification, sections SPI
protocol and Vectors and timing sets.

Access timing
=============

The core performs an SPI request and toggles ``ack_toggle`` a fixed number of
``clk`` edges after the request toggle reaches it. Edge 1 is the first
``clk`` edge at which the first stage of the request synchronizer holds the
new ``req_toggle``. It comes within 3 core periods of the request SCK edge
at the pins, so the last columns bound the acknowledge at the pins, clock
tree latencies aside.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Request
     - ``ack_toggle`` changes at edge
     - Core periods after the request SCK edge, at most
     - At 137.5 MHz (ns)
     - At 150 MHz (ns)
   * - Register read or write
     - 4
     - 6
     - 43.6
     - 40.0
   * - SRAM read or write
     - 9 or 10
     - 12
     - 87.3
     - 80.0
   * - SRAM access with ``bist_active`` set before edge 4
     - 4, dropped
     - 6
     - 43.6
     - 40.0
   * - SRAM access that ``bist_active`` reaches while it waits
     - 5 to 9, at the edge after ``bist_active`` is set, dropped
     - 11
     - 80.0
     - 73.3

A register write takes effect at edge 4. A ``CHANNEL_MASK`` write loads
the mask at edge 4, or at edge 5 when edge 4 is a ``clk_half`` edge, so the
mask never changes at a load of the edge-link output register. The first
masked beat is the load at edge 5 or 6, and the masked nibbles leave the
register within 8 core periods of the request SCK edge at the pins (58.2 ns
at 137.5 MHz, 53.3 ns at 150 MHz), clock tree latencies and the output pad
aside.

An SRAM access takes edge 9 or 10 according to the phase of ``beat`` at
edge 4, and includes one cycle in the read-back stage of the channel's band.
An access that finishes at the edge where it would be dropped completes
normally. A dropped read returns 0 and a dropped write is lost. A read at
20 MHz gets its acknowledge in time for SCK edge 24 with more than 150 ns to
spare at either clock. The derivation is in the specification, sections SPI
protocol and 150 MHz speed grade.

Where requests meet
===================

SPI requests reach the core one at a time. Each completes before the next
request edge, since even the shortest frame puts 16 SCK periods between two
requests. The cases below are those where an SPI request meets traffic, a
reset or BIST on one address or resource.

SRAM port
---------

The functional read of a beat uses the first core cycle of the beat and an
SPI access the second, so neither stalls the other.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Functional read and SPI write of the same word in one beat
     - The vector of that beat sees the old word, and the next beat's read
       sees the new word. No vector sees a mix of the two.
   * - SPI write to a timing set in use
     - Vectors whose functional read comes before the request edge use the
       old word. Vectors whose read comes after the write has taken effect
       use the new one. The bound on that is given in the specification,
       section SPI protocol.
   * - Functional read and SPI read of the same word
     - Both return the stored word.
   * - SPI write followed by SPI read of the same word
     - The read returns the new word.
   * - SPI accesses to different channels
     - Independent, each in its own SRAM.

Register writes in traffic
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Outcome
   * - CONTROL ``mode``, BENES
     - Vectors whose edge 1 comes after the write takes effect use the new
       value, earlier vectors the old. No vector mixes them.
   * - CONTROL, several fields in one write
     - All fields change at the same core edge.
   * - OFFSET c
     - A vector whose edge 5 comes after the write uses the new offset for
       all its events. Earlier vectors use the old one.
   * - FRAME_LENGTH
     - The check of the next beat uses the new value, counting from the
       last frame beat read. A new length that matches the spacing of the
       frames reports no error and loses no vector. Otherwise the receiver
       reports a frame error at the first beat that breaks the rule, which
       is a frame beat that comes sooner than L beats after the last one,
       or the beat L beats after it when that beat has no frame bit.
       Changing it while ``CONTROL.link_reset`` is held avoids the error.
   * - CHANNEL_MASK (from release 1.1)
     - Output register loads at edge 5 or 6 of the write and later use the
       new mask for every nibble, as section Access timing gives, and earlier
       loads the old. No beat mixes them. The first masked beat carries the
       slots of the vector whose edge 0 came 10 core cycles before that
       load.
   * - CHANNEL_MASK and a collision on one edge (from release 2.1)
     - The mask loads at edge 4 or 5 of the write, the edge at which the
       collisions of the first beat under the new mask reach ``STATUS``.
       The new mask decides them, as it decides that beat's nibbles.
       Setting bit c sends 0 in nibble c of that beat and leaves
       ``collision[c]`` as it was. Clearing bit c sends that beat's slot
       with its latest strobe and sets ``collision[c]``. Collisions of
       earlier beats follow the old mask.
   * - CHANNEL_MASK while collision bits are set (from release 2.1)
     - Set bits stay set. Clearing a mask bit sets no bit for the
       collisions that the mask suppressed.
   * - STATUS, clearing write
     - A sticky bit whose event reaches it at the edge where the write of 1
       takes effect stays set. From release 2.1 a collision in a slot that
       goes out masked is no event, so a write of 1 at that edge clears
       ``collision[c]``.
   * - STATUS clearing write and CHANNEL_MASK write
     - They never act at one edge, because SPI requests reach the core one
       at a time.
   * - ID, any write
     - Ignored.

Mode changes in traffic
-----------------------

The first vector in the new mode is the first one whose edge 1 comes after
the write. Its slots take their predecessors, and with them the held drive
state and the carried events, under the new mode. An overrun event from the
last beat in the old mode can therefore come out twice or not at all. The
specification, section Overrun and deferral, gives the rule and the way to
change the mode cleanly.

Soft resets
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Outcome
   * - ``link_reset`` set in traffic
     - From the beat after the write takes effect, no valid vector is read
       and ``aligned`` reads 0.
       The merge keeps advancing, so events carried from the last vector
       come out in the next beat and the drive states are held on the edge
       link.
   * - ``link_reset`` released
     - The receiver aligns on the next frame and vectors resume with the
       frame beat.
   * - ``datapath_reset`` set in traffic
     - Once the write takes effect, vectors are read and dropped, and
       ``edge_data`` is 0 from the next output register load. A load at the
       edge where the write takes effect still carries its vector.
       Alignment and status are kept.
   * - ``datapath_reset`` released
     - Every drive state is off. ``edge_data`` stays 0 until the first
       vector read after the release reaches the output register 10 core
       cycles after its edge 0 (72.7 ns at 137.5 MHz, 66.7 ns at
       150 MHz).
   * - Both set, or released in either order
     - Each acts as above, independently.
   * - Slip or frame error in traffic
     - Vectors stop as under a link reset, the sticky bit is set, and the
       receiver aligns again on the next frame.

BIST entry and exit
-------------------

BIST entry stops traffic as a datapath reset does and keeps the link
aligned. After exit every SRAM holds zeros until you reload it. Register
accesses over SPI work normally during BIST. An SPI access to an SRAM is
always acknowledged, and its outcome depends on when its request edge comes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Request edge of the SRAM access
     - Outcome
   * - 12 or more core cycles before ``bist_en`` rises (87.3 ns at
       137.5 MHz, 80.0 ns at 150 MHz)
     - Performed. A written word is overwritten by the run.
   * - From 3 core cycles after ``bist_en`` rises (21.8 ns at 137.5 MHz,
       20.0 ns at 150 MHz) until ``bist_en`` falls
     - Dropped. A write is lost and a read returns 0.
   * - 50 ns or more after ``bist_en`` falls
     - Performed.
   * - Any other time
     - Either performed or dropped. The order is free.

Vectors read after ``bist_active`` clears are processed normally, with the
timing sets that stand in the SRAMs at that time.

Reset during an SPI transfer
----------------------------

If ``rst_n`` is asserted while ``spi_cs_n`` is low, the frame issues no
request to its end, whatever the SCK edges after the release, and
``spi_miso`` carries no response data for the rest of it. Its bits there are
free. The next frame, started after
``spi_cs_n`` has been high and 100 ns or more after ``rst_n`` rises, works
normally. A write whose request edge came before ``rst_n`` fell may or may not
have reached the core. A register it wrote is reset anyway, and an SRAM word
may hold the old or the new value. Every other SRAM word keeps its content,
whenever ``rst_n`` falls.

``spi_cs_n`` rising early
-------------------------

A request is complete in the core however soon ``spi_cs_n`` rises after the
request edge. A frame that ends before its request edge issues nothing.
