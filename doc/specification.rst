=======================
Lough-PMX specification
=======================

Lough-PMX is the pin-mapping and rate-multiplexer chip of a tester pin card.
It receives one vector per beat of the pattern link, routes the vector's eight
symbols to eight channels, and turns each symbol and its timing set into timed
drive and compare events. It then sends one 4-bit slot code per channel and
beat on the edge link. The chip is built in IHP SG13G2, runs its core at
137.5 MHz, and its sign-off is flat, as the single level ``lough_pmx``.
Release 2.0 is the same design at 150 MHz (section 150 MHz speed grade),
and release 2.1 is its metal-only revision (section Release 2.1).

The ports and registers, and the outcome wherever two requests meet, are
given in the Lough-PMX interface document. The pinout and the use of the chip
on the card are in the Lough-PMX integration notes.

Design
======

A beat is two cycles of the core clock ``clk``. The chip accepts one vector
in every beat, so each pipeline stage holds a vector for two cycles together
with a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``pmx_link_rx``
     - Captures the pattern link on ``pat_clk``, writes the 8-entry elastic
       buffer, aligns on ``pat_frame`` and reads one entry per beat.
   * - ``pmx_benes``
     - Routes logical column c to channel n through an 8x8 Benes network in
       two register stages.
   * - ``pmx_channel`` (eight)
     - Reads the timing set, applies the format map and the deskew adders,
       and shares its SRAM between traffic, SPI access and BIST.
   * - ``pmx_sram`` (eight)
     - Wraps one ``RM_IHPSG13_1P_256x48_c2_bm_bist``.
   * - ``pmx_read_band`` (four)
     - Registers the result of an SPI access to either channel of its band,
       beside the two channels, and zero while neither has finished.
   * - ``pmx_format_map``
     - Maps format and symbol to one action per edge.
   * - ``pmx_deskew``
     - Adds the channel offset to each edge time.
   * - ``pmx_merge`` (two)
     - Builds the slot codes of four channels in mode x1, x2 or x4.
   * - ``pmx_link_tx``
     - Holds the clock divider and the edge-link output registers on
       ``clk_half``, which are also the last flip-flops of the scan chains.
       Sends the divider's next phase to the units that keep a copy of it.
   * - ``pmx_spi``
     - Shifts SPI frames on ``spi_sck``, decodes them and hands requests to
       the core.
   * - ``pmx_regs``
     - Holds the registers and runs the SRAM load path.
   * - ``pmx_mbist``, ``pmx_mbist_collar``
     - Run March C- on all eight SRAMs through their BIST ports.
   * - ``pmx_sync``, ``pmx_reset_sync``, ``pmx_clock_gate``,
       ``pmx_clock_mux``, ``pmx_lockup``
     - Wrap the synchronizers, reset synchronizers, clock gates, test clock
       multiplexers and scan lockup latches.
   * - ``pmx_core``, ``lough_pmx``
     - The core, and the chip top with its 96 pad cells.

The parameter ``EDGES`` sets the number of edges per timing set. It is 4 in
the chip, and the design accepts 3 to 5. The width of an edge time follows
from it as ``TIME_BITS = floor(44 / EDGES)``.

=========  =============  ==========================
``EDGES``  ``TIME_BITS``  Slot length in time units
=========  =============  ==========================
3          14             16,384
4          11             2,048
5          8              256
=========  =============  ==========================

Vectors and timing sets
=======================

A vector is one 32-bit beat of the pattern link.

====================  =======================================
Bits of ``pat_data``  Content
====================  =======================================
``[3c+2:3c]``         Symbol of logical column c (c = 0 to 7)
``[31:24]``           Timing-set index
====================  =======================================

Every channel has its own SRAM of 256 timing sets, and the timing-set index
of a vector addresses the same word in all eight. A timing set is one 48-bit
word.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bits
     - Content
   * - ``[47:44]``
     - Format
   * - ``[TIME_BITS*e + TIME_BITS-1 : TIME_BITS*e]``
     - Time of edge e, with edge 0 in the lowest bits
   * - ``[43 : TIME_BITS*EDGES]``
     - Ignored (empty for ``EDGES`` = 4)

Edge times and channel offsets are unsigned and count in units of
2\ :sup:`-TIME_BITS` of a slot.

.. list-table:: Symbols
   :header-rows: 1
   :widths: 10 10 80

   * - Code
     - Symbol
     - Meaning
   * - 0
     - ``0``
     - Drive low
   * - 1
     - ``1``
     - Drive high
   * - 2
     - ``L``
     - Expect low
   * - 3
     - ``H``
     - Expect high
   * - 4
     - ``M``
     - Expect mid
   * - 5
     - ``X``
     - Driver off and no compare
   * - 6
     - ``K``
     - Keep, no action
   * - 7
     - reserved
     - No action

.. list-table:: Actions
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Effect
   * - 0
     - none
     - No event
   * - 1
     - DL
     - Drive low
   * - 2
     - DH
     - Drive high
   * - 3
     - DOFF
     - Driver off
   * - 4
     - SL
     - Strobe, expect low
   * - 5
     - SH
     - Strobe, expect high
   * - 6
     - SM
     - Strobe, expect mid
   * - 7
     - (never produced)
     - Treated as none

Format map
==========

The format map gives each edge of a timing set one action from the format of
the timing set and the symbol of the channel. The table lists every action it
produces. An edge that is not listed gets none. In the column of the compare
symbols, S stands for SL, SH or SM after ``L``, ``H`` or ``M``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 20 22 16

   * - Format
     - Name
     - ``0``
     - ``1``
     - ``L``, ``H``, ``M``
     - ``X``
   * - 0
     - NRZ
     - E0 DL
     - E0 DH
     - E0 DOFF, E1 S
     - E0 DOFF
   * - 1
     - DNRZ
     - E1 DL
     - E1 DH
     - E1 DOFF, E2 S
     - E1 DOFF
   * - 2
     - RZ
     - E0 DL
     - E0 DH, E1 DL
     - E0 DOFF, E2 S
     - E0 DOFF
   * - 3
     - RO
     - E0 DL, E1 DH
     - E0 DH
     - E0 DOFF, E2 S
     - E0 DOFF
   * - 4
     - SBC
     - E0 DH, E1 DL, E2 DH
     - E0 DL, E1 DH, E2 DL
     - E0 DOFF, E3 S
     - E0 DOFF
   * - 5
     - IO
     - E0 DL, E2 DOFF
     - E0 DH, E2 DOFF
     - E0 DOFF, E3 S
     - E0 DOFF
   * - 6 to 15
     - reserved
     - none
     - none
     - none
     - none

The symbols ``K`` and 7 give no action in any format. An action on an edge
at or above ``EDGES`` is dropped, so with ``EDGES`` = 3 the formats SBC and
IO lose their strobe, and with ``EDGES`` = 5 edge 4 never carries an action.
A symbol produces at most one strobe.

Events and slots
================

Deskew
------

The deskew adder turns each action and its edge time into an event. It adds
the channel's offset (register OFFSET of the Lough-PMX interface document)
to the edge time in ``TIME_BITS + 1`` bits.

.. code-block:: text

   sum      = time + offset
   overrun  = sum[TIME_BITS]
   position = sum[TIME_BITS-1:0]

An event without overrun falls in the channel's own slot at ``position``. An
event with overrun falls in the next slot of the lane at ``position``. Because
time and offset are each below one slot, no event moves by a whole slot or
more. An action of none stays none whatever its sum.

Lanes and slots
---------------

A lane is one output pin stream. Each channel owns one slot per beat, and the
mode groups the channels into lanes whose slots follow in channel order.

====  ================  =====================  ===============
Mode  ``CONTROL.mode``  Lanes                  Slots per lane
                                               and beat
====  ================  =====================  ===============
x1    0 or 3            lane c = {c}           1
x2    1                 lane j = {2j, 2j+1}    2
x4    2                 lane j = {4j to 4j+3}  4
====  ================  =====================  ===============

Nibble c of the edge-link beat always carries the code of channel c's slot.
The mode only decides which slot precedes which. The predecessor of slot c of
beat n is taken under the mode of beat n.

====  ==============================  =============================
Mode  Slot c of beat n                Predecessor
====  ==============================  =============================
x1    every c                         (c, n-1)
x2    c odd                           (c-1, n)
x2    c even                          (c+1, n-1)
x4    c mod 4 not 0                   (c-1, n)
x4    c mod 4 = 0                     (c+3, n-1)
====  ==============================  =============================

Slot code
---------

The candidates of slot (c, n) are the events of channel c in beat n without
overrun, and the events with overrun of the predecessor's channel in the
predecessor's beat. Each sits at its ``position``. The candidates are put in
order by ascending position. At equal position a carried event comes before
an own event, and events of one channel keep ascending edge order. This is
the tie rule, and the latest candidate is the last one in this order.

The slot code has two fields.

==========  ==========================================================
Bits        Field
==========  ==========================================================
``[1:0]``   Drive state at the end of the slot (0 off, 1 low, 2 high).
            Code 3 is never sent.
``[3:2]``   Strobe (0 none, 1 expect low, 2 expect high, 3 expect mid)
==========  ==========================================================

The drive field is set by the latest drive action (DL, DH or DOFF) among the
candidates. A slot without a drive candidate holds the drive state at the end
of its predecessor. The strobe field is the latest strobe among the
candidates, and none when there is no strobe candidate. A strobe is never
held.

For example, let channel 0 of an x2 lane use format RZ with edge 0 at 100,
edge 1 at 1,900 and an offset of 300, with ``EDGES`` = 4. Symbol ``1`` gives
DH at position 400 in slot 0 and DL with overrun at position 152 in slot 1.
If channel 1 has symbol ``K``, nibble 0 is 0x2 (high) and nibble 1 is 0x1
(low).

Modes and the formats they carry
--------------------------------

A slot code shows one drive state per slot. A drive pulse that starts and
ends in one slot therefore leaves only its end state. A symbol of RZ, RO, SBC
or IO drives more than once, so its pulse is seen only when its later drive
events fall in later slots of the lane. A return format is built in one of
two ways. Either consecutive channels of an x2 or x4 lane carry the pulse and
the return as single-drive symbols (NRZ or DNRZ), or the return edge of an RZ,
RO or IO timing set is placed so that it overruns into the next slot.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Format
     - x1
     - x2
     - x4
   * - NRZ, DNRZ
     - Carried
     - Carried
     - Carried
   * - RZ, RO, IO
     - End state only, unless the return edge overruns into the next beat
     - Carried over two slots of the lane
     - Carried over two slots of the lane
   * - SBC
     - End state only, unless its last edge overruns into the next beat
     - The last two of its three drive states, when its last edge overruns
     - Carried over three slots of the lane as NRZ symbols
   * - Compare part of every format
     - Carried
     - Carried
     - Carried

In x1 the next slot of a lane is the same channel's slot in the next beat,
so a carried return competes there with that beat's own drive events.

Overrun and deferral
====================

An overrun event is deferred into the slot that follows its own slot in the
lane. The drive state held from the last slot of a lane into the first slot
of the next beat, and the overrun events carried the same way, form the
deferral loop. Everything that depends only on the current beat is computed
ahead of the loop, so the loop closes in one core cycle.

For each channel the merge forms a prefix, the latest drive among the
candidates of the lane's slots up to and including slot c in this beat. The
loop register holds the eight end-of-slot drive states of the previous beat.
The drive field of slot c is the prefix when the prefix has a drive, else the
loop register's state for the last slot of c's lane (c in x1, 2j+1 in x2,
4j+3 in x4, under the mode of this beat). A second register holds the
overrun events of all channels from the previous beat. Both load once per
beat.

Lanes never cross the boundary between channels 3 and 4, so one
``pmx_merge`` serves channels 0 to 3 and another channels 4 to 7.

The merge and its loop advance in every beat, whether or not the beat carries
a valid vector. A beat without a valid vector has no own actions. Its slots
still receive the events carried from the previous beat, hold their drive
state and send no strobe unless a carried strobe arrives. Overrun events
before a gap in valid vectors therefore come out in the first beat of the
gap, at their place in time.

Every beat carries the mode sampled at its edge 1, valid or not. Because the
predecessor follows the current mode, an overrun event from the last beat
before a mode change can be taken twice or not at all, and the drive held
into the first slot of a lane comes from its new predecessor. To change the
mode cleanly, change it while ``CONTROL.datapath_reset`` is held, or while no
timing set in use overruns.

After ``rst_n``, ``CONTROL.datapath_reset`` or a BIST run, every channel's
drive state is off and no carried event remains.

Strobe collisions
=================

A slot can hold two strobes only when a carried strobe meets the slot's own
strobe. Only the latest one by the tie rule is sent. A collision sets the
sticky bit ``STATUS.collision[c]`` of the channel c that owns the slot. In x2
and x4 that is the channel whose slot follows, in the lane, the slot of the
overrunning strobe. In release 2.1 a collision in a slot that leaves the
chip masked sets nothing (section Release 2.1).

A symbol produces at most one strobe, and never on edge 0, so the own events
of a channel and the events that it carries into the next slot hold at most
one strobe each. The merge relies on this. It takes strobes from edges 1 and
up only, and a collision is exactly an own strobe and a carried strobe in
one slot.

The merge relies on the format map in two more ways. No format drives on
edge 3, so only the drives of edges 0 to 2 are put in order, and a channel
holds two action bits for edge 0, which never strobes. The strobe actions
(SL, SH and SM) are the only actions with bit 2 set, so that bit alone marks
a strobe.

You avoid collisions by keeping every strobe inside its own slot. For every
compare edge in a channel's timing sets, the edge time plus that channel's
offset must stay below 2\ :sup:`TIME_BITS` (2,048 time units with four
edges). A strobe may overrun only where the
following slot's own symbol is ``0``, ``1``, ``X`` or ``K``.

Channel mask
============

Release 1.1 adds ``CHANNEL_MASK`` (address 0x05) and the revision field of
``ID``, which release 1.0 lacks. Release 1.1 is built as a change on release
1.0's layout, and everything else in this specification holds for both.

The mask is a register of eight flip-flops in ``pmx_regs``, beside
``CONTROL``, reset by ``rst_n`` alone. Its bits run to ``pmx_link_tx`` beside
``quiet`` and act in the functional branch of each edge-link output register.
A load puts 0 in nibble c while bit c is 1 and ``quiet`` is 0, and the slot
code otherwise. The merge, the carried events and the held drive states are
computed as without the mask, so clearing a bit shows the channel's slot
code again, with its held drive state, from the next load. In releases 1.1
and 2.0 the collision bits ignore the mask too, and release 2.1 gates them
with it (section Release 2.1).

The output registers load on ``clk_half``, which rises at every second
``clk`` edge (the even edges of section Pipeline and latency). A mask that
changed at such an edge would reach that load in a simulation without delays
and miss it on the chip, where the ``clk_half`` tree arrives after the mask
flip-flops have changed and hold is met. The mask therefore changes only at
edges where ``clk_half`` does not rise. The register block keeps its own copy
of the divider phase (``phase_q``, as the channels do), and a mask write
loads at edge 4 of the interface document's access timing when edge 4 is not
a ``clk_half`` edge, and at edge 5 when it is. The first masked beat is the
output register load one core period later, at edge 5 or 6, and the mask
path from ``pmx_regs`` to the output registers is timed for that one period,
as the ``quiet`` path is. Neither soft reset changes the mask, and
``datapath_reset`` and BIST hide it by holding ``quiet``.

``quiet`` meets the same hazard. It is ``datapath_reset`` or ``bist_active``,
and both are ``clk`` flip-flops that can change at a ``clk_half`` edge.
``pmx_link_tx`` therefore holds ``quiet`` in a flip-flop of its own,
``quiet_q``, which loads only at the ``clk`` edges where ``clk_half`` falls,
and takes the flags' next values (the D side of each flag). A flag that
changes at edge E reaches the load at E + 1 when E is not a ``clk_half``
edge. When E is one, the load at E still carries its vector, as the chip's
does, and the flag reaches the load at E + 2. Both paths, from the flags' D
side to ``quiet_q`` and from ``quiet_q`` to the output registers, are timed
for one core period.

The mask adds no register stage, so the latency of section Pipeline and
latency and the throughput of one vector every two core cycles hold for both
releases.

Pipeline and latency
====================

Edges are counted in core cycles from edge 0, the ``clk`` edge at which
``clk_half`` rises and the elastic-buffer read register loads.

====  =======================================================  =================
Edge  Register                                                 Module
====  =======================================================  =================
0     Elastic-buffer read register (``vector_valid``,          ``pmx_link_rx``
      ``vector_data``)
1     Benes stage A (levels 0 to 2, with valid, mode and the   ``pmx_benes``,
      controls of levels 3 and 4), channel address register    ``pmx_channel``
2     Benes stage B (levels 3 and 4), SRAM clock edge of the   ``pmx_benes``,
      functional read                                          SRAM
3     Symbol register, SRAM output register, SRAM edge of the  ``pmx_channel``
      SPI access
4     (none, the symbol and SRAM output registers hold)        ``pmx_channel``
5     Deskew register (action, overrun and position per edge,  ``pmx_channel``
      after the format map and the deskew adders)
6     Order of each pair of drive edges (0 to 2) in a channel  ``pmx_merge``
7     Latest own and overrun events per channel, predecessor   ``pmx_merge``
      select by mode, register of carried events
8     Own against carried comparison, collision                ``pmx_merge``
9     Lane hold and loop, slot-code register                   ``pmx_merge``
10    Edge-link output register on ``clk_half``                ``pmx_link_tx``
====  =======================================================  =================

The latency from the elastic-buffer read register to the edge-link output
register is 10 core cycles in every mode, against the specification's limit
of 14. Four cycles remain for the merge to grow.

The symbol, SRAM output and deskew registers of a channel and the merge
registers load once per beat, at odd edges, through a clock gate. A write to
the Benes controls between edges 1 and 2 reloads Benes stage A, so a stage
that loaded in every cycle would see its input change within a vector. The
signal ``beat`` is high in the core cycle that ends at an even edge, which is
the cycle in which the divider flip-flop ``div_q`` of ``pmx_link_tx`` is 0.
During BIST the SRAM output register loads in every cycle, because the BIST
collar compares its contents with the expected word.

The divider does not drive ``beat`` itself. Every channel, both merges and
the link receiver keep their own copy of the divider's phase, a flip-flop
``phase_q`` that loads ``phase_next`` (the inverse of ``div_q``, which is the
divider's next state) in every cycle. It is reset by the core reset to 0, as
the divider is, and each unit forms ``beat`` as the inverse of its own
``phase_q``. Every copy equals ``div_q`` from the first ``clk`` edge after
``scan_en`` falls. In the capture cycle after a shift the copies still hold
shifted values and can differ from ``div_q``, and that first edge heals them.
The assertion ``phase_copies_match`` in ``pmx_core`` checks all eleven
copies against ``div_q`` in every other cycle outside reset and test mode.

The reason is the clock-gate enables. An enable is timed to the early clock
of its gate, and one divider output that reached the gates of all eight
channels across most of the core missed setup by 1.29 ns after extraction
(run ``route_margins``). With the copies, the wire across the core ends on
the data pin of ``phase_q`` with a whole cycle. Each copy's loads are all
inside its own module, so timing-driven placement puts it beside them, which
keeps the path from ``phase_q`` to an enable short. The link receiver keeps a
copy too, so that the divider's load stays at the copies and the clock
multiplexer, whose input slew sets the source slew of ``clk_half`` (``div_q``
drove 0.2 pF with a 1.23 ns slew in run ``route_margins``). The copies add
one flip-flop to each of the eleven units and leave the latency unchanged.

A few single-cycle paths still cross the core into clock-gate enables. They
are ordinary timed paths with no exception, and sign-off checks them like
every other path.

.. list-table:: Paths across the core into clock-gate enables
   :header-rows: 1
   :widths: 40 36 24

   * - From
     - Into
     - Setup slack, run ``route_margins``
   * - Read flag of ``pmx_regs`` (``sram_write``)
     - Read-data gate of each channel
     - +1.78 ns
   * - ``sram_bist_en`` of ``pmx_mbist``
     - Word gate of each channel
     - +1.04 ns
   * - ``core_rst_n``, through the ``|| !rst_n`` enable term
     - Every gate that also opens in reset
     - +0.56 ns

Mode and Benes controls are sampled at edge 1 and travel with the vector, so
no vector mixes an old and a new value. The offsets are used as they stand at
edge 5, and every event of one vector uses one offset.

Clocks
======

=============  ===========================  =================  =========================
Clock          Source                       Period (ns)        Contents
=============  ===========================  =================  =========================
``clk``        Pad ``clk``                  7.272 (func,       Everything not listed
                                            bist), 40.0        below
                                            (shift)
``pat_clk``    Pad ``pat_clk``, forwarded   14.5               Link capture, elastic-
               with the pattern link                           buffer write side
``spi_sck``    Pad ``spi_sck``              50.0               SPI shift register and
                                                               framing
``clk_half``   ``clk`` divided by two,      14.544             Edge-link output
               defined at the clock                            register
               multiplexer after the
               divider flip-flop
``edge_clk``   ``clk_half`` forwarded to    14.544             No registers, reference
               pad ``edge_clk``                                of the edge-link budget
=============  ===========================  =================  =========================

The divider flip-flop in ``pmx_link_tx`` resets to 0 and toggles on every
``clk`` edge from the release of the core reset. Frame alignment never
changes its phase. The channels, the merges and the link receiver see that
phase through a registered copy of their own, as section Pipeline and
latency describes. A vector is read in the first core cycle of each
``clk_half`` period, so the output register loads on the first ``clk_half``
edge after the slot codes are ready, in every mode.

The card must derive ``pat_clk`` and ``clk`` from one reference, so that
``pat_clk`` runs at exactly half the frequency of ``clk``. The phase between
them is free. The constraints take 14.5 ns for ``pat_clk``, slightly less than
the 14.544 ns that it has when locked. ``spi_sck`` is asynchronous to ``clk``
and runs only during a transfer.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 30 40

   * - From, to
     - Signals
     - Scheme
   * - ``pat_clk`` to ``clk``
     - Write pointer
     - 3-bit Gray code through ``pmx_sync``
   * - ``pat_clk`` to ``clk``
     - ``frame_toggle``, ``frame_index``
     - Toggle through ``pmx_sync``, index qualified by it
   * - ``spi_sck`` to ``clk``
     - ``req_toggle``, held command, address and data
     - Toggle through ``pmx_sync``, word qualified by it
   * - ``clk`` to ``spi_sck``
     - ``ack_toggle``, ``resp_data``
     - Toggle through two ``spi_sck`` flip-flops, data qualified by it
   * - Pad to ``clk``
     - ``bist_en``
     - ``pmx_sync``
   * - Pad to every domain
     - ``rst_n``
     - ``pmx_reset_sync`` in ``clk`` and ``pat_clk``, direct in the SPI
       domain. The SRAM drivers' ``pmx_reset_sync`` takes the core reset.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most one core period, 7.272 ns.

Elastic buffer and link checks
==============================

On each rising edge of ``pat_clk`` the input registers capture ``pat_data``
and ``pat_frame``. The write side writes each beat as one 33-bit entry (data
and frame bit) into the 8-entry buffer and advances its Gray write pointer.
On a frame beat it records the entry's index in ``frame_index`` and toggles
``frame_toggle``. Frame beats must be at least 8 beats apart, so that
``frame_index`` is stable while its toggle crosses.

The read side starts unaligned. When a new frame toggle arrives, it sets the
read pointer to ``frame_index``, sets ``aligned`` and reads from the next beat
on, one entry per beat at edge 0. The frame beat is the first vector read.
While aligned, every entry read is a valid vector, unless
``CONTROL.datapath_reset`` is held or BIST is active, in which case the entry
is read and dropped. The delay through the buffer is set at alignment and
stays fixed until the next alignment.

In every beat while aligned, the read side checks two things.

* Distance. The synchronized write pointer minus the read pointer, modulo 8,
  must lie in 1 to 6. Otherwise it reports a slip.
* Frame position. With ``FRAME_LENGTH`` = L above 0, the frame bit of the
  entry read must be 1 exactly when the entry comes L beats after the last
  frame beat read. Otherwise it reports a frame error. The frame beat of
  alignment is the first frame beat read, and the count of beats restarts at
  every frame beat, whatever L is, so a length written in traffic is checked
  from the last frame. Under a constant L the frame beats fall on the
  multiples of L since alignment. With L = 0 the frame bit is not checked,
  and values of L from 1 to 7 are not supported. The count stops at 65,535.

A slip or frame error sets its sticky bit in STATUS, clears ``aligned``,
stops valid vectors and waits for the next frame toggle to align again. The
entry that fails is not passed on. When both checks fail in one beat, only
the slip is reported. A
``pat_clk`` that is off frequency leads to a slip once the pointers have
drifted apart.

Resets
======

``rst_n`` asserts asynchronously in every domain. The ``clk`` domain and the
``pat_clk`` domain each release it through a ``pmx_reset_sync`` of two
flip-flops. The edge-link output register has its own ``pmx_reset_sync`` on
``clk_half``, because ``clk_half`` reaches it well after ``clk`` reaches the
core's synchronizer. It releases two ``clk_half`` edges after the divider
starts, before any vector can reach the register. The SPI domain takes
``rst_n`` directly and is released while ``spi_sck`` is idle, which is timed
as recovery against the first SCK edge.

``rst_n`` returns every register to its reset value, stops ``edge_clk`` low,
sets ``edge_data``, ``bist_done`` and ``bist_fail`` to 0, and leaves the SRAM
contents as they are. The contents are undefined after power-up.

The registers that drive the SRAMs' inputs take a reset of their own,
``sram_rst_n``. They are the address and enable registers of each channel,
the register block's ``word`` (the write data of every SRAM), each BIST
collar's command, address and data registers, and ``sram_bist_en``
(``A_BIST_EN``). A ``pmx_reset_sync`` in ``clk`` drives ``sram_rst_n``.
Its two flip-flops take the core reset, its assertion as well as its
release, so these registers change only at ``clk`` edges, and ``rst_n``
never moves an SRAM input inside the macro's hold window after an ``A_CLK``
edge. They are cleared at the second ``clk`` edge after ``rst_n`` falls, or
at the third when the first stage misses the fall. In the cycles before
that they load from the rest of the core, which is already in reset, so no
new access starts. An access that the macro took at an edge before the
clear completes, so a word being written holds its old or its new value and
every other word keeps its content. The core reset stays asserted until the
second ``clk`` edge after ``rst_n`` rises, so an ``rst_n`` pulse of any
length that resets the core also clears these registers. ``sram_rst_n`` is
released at the fourth ``clk`` edge after ``rst_n`` rises, two edges after
the core reset. In test mode the synchronizer passes ``rst_n``, as the
others do.

.. list-table:: Resets of one domain or unit
   :header-rows: 1
   :widths: 18 27 27 28

   * - Reset
     - What it clears
     - What keeps running
     - First transfer after release
   * - ``rst_n`` low
     - All registers of every domain
     - Nothing
     - A frame beat captured on the fourth rising ``pat_clk`` edge after
       ``rst_n`` rises, or later. The first ``spi_cs_n`` fall 100 ns after
       ``rst_n`` rises, or later.
   * - ``CONTROL.link_reset``
     - Read side of the link receiver (alignment, read pointer, beat count).
       Vectors are dropped while it is held.
     - Write side of the elastic buffer, the rest of the core
     - A frame beat captured six beats or more after the request edge of
       the write of 0 always aligns the receiver. An earlier one may.
   * - ``CONTROL.datapath_reset``
     - Actions in the pipeline, merge loop (drive off), carried events.
       Vectors are read and dropped, and every nibble of ``edge_data`` is 0.
     - Link receiver and its alignment, SPI access to the registers and
       SRAMs
     - The first vector read after the write of 0 takes effect is processed
       normally.
   * - ``spi_cs_n`` high
     - SPI bit counter, shift register and the ``started`` flag
     - Request and acknowledge toggles, held word, ``armed`` flag
     - The next rising SCK edge after ``spi_cs_n`` falls is bit 1 of a new
       frame.

Neither soft reset clears the registers, the status bits or the SRAM
contents. Beats that arrive before the earliest frame after ``rst_n`` are
lost. The ``pat_clk`` domain has no reset of its own apart from ``rst_n``.

The earliest frame beat is counted in rising ``pat_clk`` edges at the pins,
from the first one after ``rst_n`` rises, and the fourth edge is the one at
which the input registers capture ``pat_frame`` high. The
``pmx_reset_sync`` of the ``pat_clk`` domain releases the input registers
after the second edge that sees ``rst_n`` high, so they capture from the
following edge. The ``rst_n`` path is bounded to one core period, half a
``pat_clk`` period, so the first edge may miss the release, and the fourth
edge covers that miss.

The SPI domain clears ``started`` only with ``spi_cs_n`` high, and clears
``armed`` only with ``rst_n``. The first rising SCK edge of a frame finds
``started`` at 0, sets it and sets ``armed``. Requests are issued only while
``armed`` is set. A frame during which ``rst_n`` is asserted therefore issues
no request to its end, and ``spi_miso`` carries no response data for its
rest. The bits that ``spi_miso`` shows then are free.

SPI protocol
============

The SPI slave works with ``spi_sck`` idle low, up to 20 MHz. It samples
``spi_mosi`` on each rising SCK edge and changes ``spi_miso`` after each
rising edge, and the master samples ``spi_miso`` on the next rising edge.
Bytes go most significant bit first. The ``spi_miso`` pad is driven only
while ``spi_cs_n`` is low, and is high impedance otherwise.

Falling-edge output is ruled out by the budget. Half an SCK period less the
22 ns output budget and the setup uncertainty leaves 2.78 ns, and the output
pad alone takes about 3.4 ns into 5 pF at the slow corner.

A frame starts with ``spi_cs_n`` falling, at least 25 ns before the first
rising SCK edge. It holds a command byte, an address byte, and then the data.
Between frames ``spi_cs_n`` stays high for at least 50 ns, one SCK period.
While it is high, it resets the bit counter, the shift register and
``started`` asynchronously, and nothing else in the slave depends on how
long it stays high. Those flip-flops need a reset pulse of at most 4.2 ns at
the slow corner (the minimum pulse width of ``sg13g2_dfrbp_1``), so the
50 ns cover the pad, the reset net and that pulse with a wide margin.

=======  ======================  =========================================
Bit      Command byte            Meaning
=======  ======================  =========================================
7        read                    1 read, 0 write
6        SRAM                    1 SRAM word, 0 register
2:0      channel                 Channel of an SRAM access, ignored in a
                                 register access
5:3      (ignored)
=======  ======================  =========================================

.. list-table:: Frames (rising SCK edges counted from 1)
   :header-rows: 1
   :widths: 22 12 18 48

   * - Frame
     - Command
     - Request at edge
     - Data
   * - Register write
     - 0x00
     - 48
     - 32 bits on MOSI, edges 17 to 48
   * - SRAM write
     - 0x40 + c
     - 64
     - 48 bits on MOSI, edges 17 to 64
   * - Register read
     - 0x80
     - 16
     - Dummy byte on edges 17 to 24, then 32 bits on MISO sampled on edges
       25 to 56
   * - SRAM read
     - 0xC0 + c
     - 16
     - Dummy byte on edges 17 to 24, then 48 bits on MISO sampled on edges
       25 to 72

The address byte is the register address or the timing-set index. Bits after
the end of a frame are ignored. A write frame cut short issues no request.
``spi_miso`` is low during the command, address and dummy bytes.

At the request edge the slave toggles ``req_toggle`` and holds the command,
address and data until the next request. The core synchronizes the toggle,
takes the held word, performs the access and toggles ``ack_toggle`` with
``resp_data`` held. The slave synchronizes ``ack_toggle`` through two SCK
flip-flops. At edge 24 it loads the MISO shift register with ``resp_data`` if
the acknowledge has arrived, and shifts zeros otherwise. A write, to a
register or to an SRAM word, takes effect in the core within 12 core cycles
after its request edge.

In the core, ``clk`` edges of an access are counted from edge 1, the first
edge at which the first stage of the request synchronizer holds the new
toggle.

.. list-table:: Request to acknowledge in the core
   :header-rows: 1
   :widths: 26 18 56

   * - Access
     - ``ack_toggle`` changes at edge
     - Steps
   * - Register read or write
     - 4
     - Synchronized toggle at edge 2, request registered at edge 3, register
       read or written at edge 4
   * - SRAM read or write
     - 9 or 10
     - Wait and request to the channel from edge 4. The channel takes it at
       the end of the next cycle in which ``beat`` is high (edge 5 or 6),
       the SRAM runs at the next edge, and the channel pulses ``spi_done``
       with its read data registered one edge later. The band's
       ``pmx_read_band`` registers both at the following edge (8 or 9), and
       the register block loads ``resp_data`` from it and acknowledges at
       the edge after that.

The SRAM access takes edge 9 or 10 depending on the phase of ``beat`` at
edge 4. The read-back stage adds one cycle to it, because the selection of
one channel's result out of eight, across the core and in one cycle, missed
setup by 1.26 ns after extraction (run ``route_margins``). Each band
registers, beside its two channels, a done bit and the read data of the
channel that finished, or zero when neither did. The register block takes
the OR of the four done bits as the finish and the OR of the four words as
the result, so no signal is selected by the channel number. Only one SRAM
request is outstanding at a time, and only the addressed channel can finish
while it waits, so the stage needs no arbitration. The zero words rely on the
reset state, because a band's data register loads only with a result and in
the cycle after it. A scan shift can leave a nonzero word in a band whose
done bit is 0, so you pulse ``rst_n`` after scan before you read an SRAM
over SPI.

An SRAM access that is dropped at BIST entry (section Memory BIST) can
still finish in its channel, when the channel took it before ``bist_active``
withdrew the request. Its done bit then reaches the register block up to two
core cycles after the acknowledge. No request waits at that time, because
the next one comes at least 16 SCK periods later, so the register block
ignores that result.

The read budget holds with a wide margin. The request toggle reaches the
first stage of its synchronizer within two core periods of the request edge
(the crossing bound and the wait for the next edge), or three when that stage
misses it. The acknowledge of an SRAM read therefore toggles at most 12 core
periods (87.3 ns) after the request edge and reaches the slave's synchronizer
within the crossing bound, 94.5 ns after the request edge. The slave needs it
there by SCK edge 22, six SCK periods (300 ns) after the request edge at
20 MHz, and by edge 21 (250 ns) if the synchronizer's first stage misses it.
That leaves 205 ns, or 155 ns in the worst case, for the clock tree latencies
that the crossing bounds leave out. A read at 20 MHz returns its data, and so
does every slower one.

Memory BIST
===========

BIST runs while ``bist_en`` is high, with ``test_mode`` and ``scan_en`` at 0
and the functional clocks running. ``bist_en`` is synchronized into ``clk``.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Action
   * - Entry
     - When the synchronized ``bist_en`` rises, ``bist_active`` is set at
       once. It stops functional reads and SPI access to the SRAMs, acts as
       a datapath reset and sets every edge-link nibble to 0. Then follow
       at least one cycle with ``A_MEN`` and ``A_BIST_MEN`` low, the change
       of ``A_BIST_EN`` to 1, and at least one more cycle with both enables
       low. ``rst_n`` resets the ``bist_en`` synchronizer, so when
       ``bist_en`` is still high as ``rst_n`` rises, a new run starts once
       the synchronizer shows it high after the release.
   * - March C-
     - up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0),
       with words of all zeros and all ones, on all eight SRAMs in parallel.
       One operation per core cycle gives 2,560 operations. The SRAM output
       register loads in every cycle during BIST, and each collar compares
       it with the expected word one cycle after the read data arrives,
       because a 5.3 ns access leaves no time for a comparison in the same
       cycle.
   * - Result
     - ``bist_done`` rises no later than 2,600 core cycles after ``bist_en``
       rises. ``bist_fail`` is then the OR of the collars' sticky fails.
   * - Exit
     - When the synchronized ``bist_en`` falls, at least one cycle with
       both enables low, the change of ``A_BIST_EN`` to 0 and at least one
       more cycle with both low. ``bist_active`` then clears at the
       seventh ``clk`` edge after the fall reaches the synchronizer, or at
       the eighth when its first stage misses the fall.

The first SRAM access over SPI after BIST must have its request edge 50 ns
or more after ``bist_en`` falls. The core checks a request against
``bist_active`` at the fourth ``clk`` edge after the request toggle reaches
its synchronizer, and drops the request if ``bist_active`` is still set.
The SPI read-back stage comes after that check and leaves it at edge 4, so it
does not change this rule. From
the two edge counts, the access needs 4 core cycles (29.1 ns) after the fall,
5 (36.4 ns) when the ``bist_en`` synchronizer misses the fall, and 6
(43.6 ns) when the ``bist_en`` path also takes the whole crossing bound of
one core period. The 50 ns leave 6.4 ns beyond that worst case. A write frame
can start before ``bist_en`` falls, as long as its request edge comes late
enough.

At BIST entry, an SRAM access that is still waiting for its result is
dropped when ``bist_active`` is set two or more edges before its acknowledge
would come. Its acknowledge comes at most 12 core cycles after the request
edge, and ``bist_active`` is set more than two core cycles after
``bist_en`` rises, so an access is performed whenever its request edge comes
9 core cycles or more before ``bist_en`` rises. The Lough-PMX interface
document asks for 12.

``bist_done`` and ``bist_fail`` are cleared when a run starts and by
``rst_n``, and hold after ``bist_en`` falls. Each holds a new value for at
least two core cycles, which the testbench checks in every run, so the
pins are timed over two core periods. If ``bist_en`` falls before the
run ends, the exit sequence runs at once, both stay 0 and the SRAM contents
are undefined. After a complete run every SRAM word is zero, which is a
timing set of format NRZ with all edge times 0, so you reload the timing
sets. The link receiver keeps reading vectors during
BIST and stays aligned. ``edge_clk`` keeps running.

Scan
====

Every flip-flop is on one of 16 scan chains, written in the RTL as a shift
branch under ``scan_en`` in each register process. Chain i enters on
``pat_data[i]`` and leaves on ``edge_data[i]`` (i = 0 to 15). The chains are
stitched in an order that follows the floorplan regions, and no chain ends on
the first stage of a synchronizer.

====================  =======================  =======================
Pin                   Shift                    Capture
====================  =======================  =======================
``test_mode``         1                        1
``scan_en``           1                        0
``bist_en``           0                        0
``clk``               25 MHz                   25 MHz
====================  =======================  =======================

In test mode ``pmx_clock_mux`` puts the ``pat_clk``, ``spi_sck`` and
``clk_half`` trees on ``clk``, the clock gates are opened through their
``SCE`` pin by ``scan_en``, the reset synchronizers pass ``rst_n`` straight
through, and ``spi_cs_n`` no longer resets the SPI framing. During shift
``edge_data[15:0]`` carry the chain outputs straight from their output
registers, which end the chains, and ``edge_data[31:16]`` show registers
that sit inside chain 7. ``edge_clk`` follows ``clk``.

The multiplexed trees are not balanced against the ``clk`` tree. A chain that
passes from one tree to another goes through a lockup latch (``pmx_lockup``,
a wrapper of ``sg13g2_dllrq_1`` clocked by the launching tree). The shift
constraints set ``test_mode`` to 1 and leave ``scan_en`` free, so that both
the shift paths and the capture paths across the joined trees are timed for
setup and hold.

=====  ==================  ===================  ================
Chain  Scan in             Scan out             Flip-flops
=====  ==================  ===================  ================
0      ``pat_data[0]``     ``edge_data[0]``     192
1      ``pat_data[1]``     ``edge_data[1]``     172
2      ``pat_data[2]``     ``edge_data[2]``     185
3      ``pat_data[3]``     ``edge_data[3]``     159
4      ``pat_data[4]``     ``edge_data[4]``     185
5      ``pat_data[5]``     ``edge_data[5]``     236
6      ``pat_data[6]``     ``edge_data[6]``     185
7      ``pat_data[7]``     ``edge_data[7]``     165
8      ``pat_data[8]``     ``edge_data[8]``     192
9      ``pat_data[9]``     ``edge_data[9]``     264
10     ``pat_data[10]``    ``edge_data[10]``    234
11     ``pat_data[11]``    ``edge_data[11]``    229
12     ``pat_data[12]``    ``edge_data[12]``    185
13     ``pat_data[13]``    ``edge_data[13]``    237
14     ``pat_data[14]``    ``edge_data[14]``    234
15     ``pat_data[15]``    ``edge_data[15]``    235
=====  ==================  ===================  ================

The lengths are those of release 1.0's RTL with ``EDGES`` = 4 (3,289
flip-flops, 206 per chain on average), as the bench run ``scan`` measures
them. In release 1.1 the eight ``CHANNEL_MASK`` flip-flops, the register
block's phase copy and its deferred mask write follow the collision bits at
the end of the register segment of chain 15, ahead of its lockup latch, so
chain 15 holds 245 flip-flops and the chip 3,299. Release 1.1's copy of this
table carries that length. The SPI
read-back stage of band b (49 flip-flops) lies on a chain of its own band's
channels, chain 1, 7, 10 or 14 for b = 0 to 3. Each chain
ends on the edge-link output register of its ``edge_data`` bit, so no
multiplexer sits between that register and its pad. A lockup latch sits
where chains 5, 7, 9 and 13 change tree inside the core, and in front of the
last register of every chain but 7.

RTL freeze
==========

The RTL is frozen at ``EDGES`` = 4 with the edge-link reset synchronizer on
``clk_half``, the last change that the first full pass through layout and
sign-off called for (run ``route_freeze``). The die and core below were fixed
from that pass. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and its run record gives that reason.

One change followed the freeze. Run ``route_margins`` missed setup by
1.29 ns at the slow corner after extraction on two paths that cross most of
the core in one cycle, from the clock divider to every channel's clock-gate
enables and from every channel's SPI read data to the register block. The
change gives each channel, merge and the link receiver its own copy of the
divider phase (section Pipeline and latency) and adds a registered SPI
read-back stage per band (section SPI protocol). It also takes out logic
that no input reaches: the merge's strobe ordering, the order of each drive
edge against edge 3 and each channel's action bit 2 of edge 0 (cases R15 and
R18 of the Lough-PMX design review). Synthesis of the changed RTL with
``flow/synth.tcl`` gives 2,280,583 um\ :sup:`2` of cells, pads and SRAMs
(buffers and ties aside), 9,829 um\ :sup:`2` less than the frozen RTL (case
R17). The die and core stay as fixed.

Floorplan
=========

Pad ring
--------

The pad cells are 80 um wide and 180 um deep. With a 70 um bond pad and a
70 um seal-ring offset, the inner edge of the pad ring lies 320 um from the
die edge, and the first pad of a side starts 320 um from the die corner.
Pads stand at a pitch of 85 um, so that a 5 um I/O filler separates every
pair. The 40 pads of a long side and the 8 of a short side therefore need at
least

.. code-block:: text

   height = 2 x 320 + 39 x 85 + 80 = 4,035 um
   width  = 2 x 320 +  7 x 85 + 80 = 1,315 um

Core and die
------------

The die and core were fixed at RTL freeze from the cell area measured on the
routed chip of run ``route_second``. Utilization counts cells and macros over
the core. That run used 49.2% of a 610.08 um by 3,299.94 um core, which is
0.991 mm\ :sup:`2` of cells and SRAMs, clock tree and hold cells included.
The core at 53% is then

.. code-block:: text

   core area  = 0.991 mm2 / 0.53                        = 1.870 mm2
   width      = 2 x 118.78 (SRAM columns) + 372 (logic strip) = 610 um
   height     = 1.870 mm2 / 610 um                      = 3,065 um

On the site and row grid the core is 610.08 um by 3,065.58 um (1,271 sites
of 0.48 um by 811 rows of 3.78 um). With the 320 um of the pad ring and
50 um for the core ring on each side, this core needs a die of 1,350 um by
3,806 um. The pad ring needs 4,035 um of height, more than the core, so the
pad ring sets the height and the core sets the width.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Outline
     - Width (um)
     - Height (um)
     - Aspect
   * - Core at 53%, with pad ring and core ring
     - 1,350
     - 3,806
     - 2.8
   * - Pad ring at 85 um pitch
     - 1,315
     - 4,035
     - 3.1
   * - Die
     - 1,350
     - 4,050
     - 3.0

The core sits centred in the die, 370 um from the east and west edges and
491 um from the north and south edges. The wider north and south margins hold
the supply connections from the end pads to the core ring.
``scripts/check_floorplan.py`` holds a database to this outline. It fails on
an aspect outside 2.85 to 3.15, a die smaller than the core or pad ring needs
or more than 20 um larger, and a margin that leaves no room for the two
rings.

SRAM columns and bands
----------------------

An SRAM lying flat is 596 um wide and does not fit the core, so the SRAMs
stand upright in two columns of four. The west column lies flush with the
core's west edge in R90 with its pins facing east. The east column lies flush
with the core's east edge in R270 with its pins facing west. Between them the
logic strip is 372 um wide and carries all vertical wiring. Coordinates below
are from the core's south-west corner.

The gaps between the SRAMs of a column are planned at 40 um and rounded up
so that every band starts on a row, which gives 42.34 um.

.. code-block:: text

   band pitch         = ceil((596.48 + 40) / 3.78) x 3.78 = 638.82 um
   SRAM column height = 4 x 596.48 + 3 x 42.34            = 2,513 um
   end region         = (3,066 - 2,513) / 2               =   276 um (73 rows)

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Region
     - y (um)
     - Contents
   * - South end
     - 0 to 276
     - BIST controller and test control
   * - Band 0
     - 276 to 872
     - SRAMs of channels 0 (west) and 1 (east), their channel logic beside
       the pins, the x2 merge of the pair
   * - Bands 0 and 1 boundary
     - 872 to 915
     - x4 merge of channels 0 to 3
   * - Band 1
     - 915 to 1,511
     - Channels 2 and 3, as in band 0
   * - Mid-height
     - 1,511 to 1,554
     - Link receiver, elastic buffer, Benes network and clock divider on the
       west side of the strip, link transmitter on its east side
   * - Band 2
     - 1,554 to 2,150
     - Channels 4 and 5
   * - Bands 2 and 3 boundary
     - 2,150 to 2,192
     - x4 merge of channels 4 to 7
   * - Band 3
     - 2,192 to 2,789
     - Channels 6 and 7
   * - North end
     - 2,789 to 3,066
     - SPI slave and registers

The y ranges of the boundaries and of mid-height are the column gaps, which
are kept free of logic beside the SRAMs. The logic placed at those heights
sits in the strip and spreads above and below as far as it needs.
Only the link's pad wiring crosses an SRAM column, on Metal5 over the SRAM or
through a gap. Signals use Metal1 to Metal5.

Power grid
==========

Metal1 followpin rails feed the rows. Metal5 straps run east-west over the
logic strip only, which keeps Metal5 free over the SRAMs for the link wiring.
TopMetal1 straps run north-south, TopMetal2 straps east-west, and a core ring
of TopMetal1 and TopMetal2 joins them to the pads. The SRAM supply pins run
east-west on Metal4 in R90 and R270, and the TopMetal1 straps that cross each
SRAM reach them through stacked vias.

Each core rail has six pads. The four at the short ends feed the north and
south sides of the ring, so most of the current flows north-south in
TopMetal1 toward the middle of the core. The two pads at mid-height feed
TopMetal2 straps across the full width. The bond pads of all six are shapes
of the one pin of the VDD or VSS port, which the power grid stage finds by
the pad cells' masters, so the static analysis feeds each rail at every pad.

The specification's limits are a static drop within 2% of the supply on each
core rail, and a current density within 70% of the DC limit in every strap,
via and pad, both at 1.25 times peak power. Static drop and current scale
with power, so at peak power the drop limit is 1.6% (17 mV at 1.08 V) and
the current limit is 56% of the DC limit. A via cut of Via1 to Via4 has
20 ohm and carries 0.4 mA, which allows 0.224 mA at peak power, so the grid
uses via arrays. Peak power is that of the sustained x4 workload with a new
timing set in every vector, counted from ``FIGURE steady_start_ns`` to
``FIGURE steady_end_ns`` of bench run ``test=workload``.

The technology LEF gives each cut layer a single ``DCCURRENTDENSITY AVERAGE``
value, with no ``CUTAREA`` table. The LEF standard reads that value in mA per
square micron of cut, which would allow a 0.19 um Via2 cut 14 uA, while a
minimum Metal2 wire (0.2 um at 2 mA/um) carries 0.4 mA. The SG13G2 Process
Specification, section Maximum Current Densities, gives the same figures per
via (0.4 mA for Via1 to Via4, 1.4 mA for TopVia1 and 10 mA for TopVia2), so
the limit of a cut layer is read per cut. That document states its limits
for 105 C, and they are used at the 125 C corner without derating.

The kit states no DC limit for a pad, so the limit is taken from the pad
cell's own metal in the kit's GDS. The supply enters at the bond pad on the
cell's outer edge and must reach the TopMetal1 rail, where the core ring's
straps land. The narrowest section of that path at the technology LEF's
limits is the pad's limit, and a pad is held to 70% of it at 1.25 times peak
power.

.. list-table::
   :header-rows: 1
   :widths: 18 46 22 14

   * - Pad
     - Path to the TopMetal1 rail
     - Narrowest section
     - Limit
   * - ``sg13g2_IOPadVdd``
     - TopMetal2 plate, 65 um wide less two 5 um slots, into the TopMetal2
       rail, then 224 TopVia2 cuts
     - Plate, 54.99 um at 16 mA/um
     - 880 mA
   * - ``sg13g2_IOPadVss``
     - Metal2 plate of three 18.47 um fingers, 4,218 Via2 cuts to the
       Metal3 rail, one row of 92 Via3 cuts to Metal4, then 234 Via4 and
       266 TopVia1 cuts
     - Via3 row, 92 cuts at 0.4 mA
     - 36.8 mA

The Via3 row of the VSS pad is the weakest point. The pad ring's Metal3 rail
can also pass current to the Via3 rows of the neighbouring cells, which this
limit leaves out. ``scripts/check_current_density`` derives both limits from
the GDS in the same way and fails when it cannot read the pad's metal.

Until power is measured, the grid is sized for an estimate. Eight SRAM reads
of about 38 pJ per beat give 21 mW, and the logic at 137.5 MHz about 25 mW.
The sum of 45 mW is taken as 80 mW for margin. With feeds at both ends and at
mid-height, a north-south run of TopMetal1 carries a uniform load over
1,533 um between feeds, and its worst drop is r i L\ :sup:`2` / 8 at the
middle. Allowing that run 10 mV of the 17 mV gives the TopMetal1 width.

.. code-block:: text

   rail current          = 80 mW / 1.08 V                  = 74 mA
   load per um           = 74 mA / 3,066 um                = 24.1 uA/um
   resistance for 10 mV  = 10 mV x 8 / (24.1 uA x 1,533^2)  = 1.4 mohm/um
   TopMetal1 width       = 21 mohm/sq / 1.4 mohm/um         = 15 um per rail
   pad current at 1.25x  = 1.25 x 74 mA / 6                 = 15.4 mA

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 30 28

   * - Layer
     - Direction
     - Width
     - Placement
     - Purpose
   * - Metal1
     - East-west
     - 0.44 um
     - Followpins on every row
     - Cell rails
   * - Metal5
     - East-west
     - 2 um
     - A VDD and a VSS strap every 20 rows, logic strip only
     - Joins the rails to TopMetal1
   * - TopMetal1
     - North-south
     - 5 um
     - Seven per rail (35 um), placed so that VDD straps land on the SRAM
       supply pins of both columns
     - Carries the end pads' current, about 4.5 mV of drop
   * - TopMetal2
     - East-west
     - 5 um
     - A VDD and a VSS strap every 80 um
     - Ties the TopMetal1 straps and carries the mid-height pads' current
   * - Core ring
     - TopMetal1 and TopMetal2
     - 10 um; VDD's TopMetal2 line 7 um on the north and south sides, 10 um
       at its vias
     - Around the core, VDD outside VSS
     - Joins the straps to the pads

On the north and south sides the ring's two lines lie side by side in
TopMetal2, 10 um wide and 2 um apart. The layout rules ask for 5 um of
TopMetal2 space beside a line wider than 5 um over a parallel run of more
than 50 um (TM2.bR), so the final stage (``flow/ring.tcl``) narrows the outer
line, VDD, on its inner edge to 7 um, and keeps its full 10 um over each
TopVia2 array that joins it to a TopMetal1 strap or to the ring's corners.
The two lines are then 5 um apart over 638 um, and 2 um apart only beside
the arrays of VDD's TopMetal1 straps, 5 um each. Releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1 carry
the narrowed line; the earlier releases break TM2.bR in these two places.

The measured power, drop and currents are given in the Lough-PMX power
integrity document.

Timing budgets
==============

The setup uncertainty is 0.22 ns and the hold uncertainty 0.05 ns for every
clock and mode. OCV derates are 5% early and late on cells and nets. Setup is
checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners. Port budgets count against the clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Path
     - Budget
     - Margin left inside the chip
   * - ``clk`` to ``clk``
     - 7.272 ns period
     - 7.052 ns after uncertainty
   * - SRAM read
     - Clock-to-output 5.26 to 5.57 ns (slow Liberty)
     - The SRAM is clocked about 0.5 ns ahead of its registers, which leaves
       about 2.0 ns for the wire and setup of the output register at the pin
       edge
   * - SRAM inputs, hold
     - 1.06 ns on ``A_DIN``, 0.89 ns on ``A_ADDR`` (slow Liberty)
     - The early SRAM clock and about 0.37 ns of clock-to-output leave a
       shortfall of about 0.24 ns per data pin, repaired with hold cells that
       are counted in the area
   * - Pattern link in
     - 6.5 ns max, 0.0 ns min against ``pat_clk`` (14.5 ns)
     - 7.78 ns for pad, wire and setup. Hold needs the data path to outlast
       the ``pat_clk`` tree.
   * - Edge link out
     - 7.3 ns max, 0.0 ns min against ``edge_clk`` (14.544 ns)
     - 7.02 ns for clock-to-output, wire and the difference between the data
       and clock pad paths. ``edge_clk`` leaves through the same pad type,
       so the pad delay cancels.
   * - SPI in
     - 20 ns against ``spi_sck`` (50 ns)
     - 29.78 ns
   * - SPI out
     - 22 ns against ``spi_sck``, launched on the rising edge
     - 27.78 ns
   * - BIST result out
     - 0.0 ns against ``clk`` over two periods (14.544 ns), because
       ``bist_done`` and ``bist_fail`` never change in consecutive cycles
     - 14.32 ns for clock tree, clock-to-output, wire and the pad into 5 pF
   * - Crossings, ``bist_en``, ``rst_n``
     - ``set_max_delay -ignore_clock_latency`` of 7.272 ns with
       ``set_false_path -hold``
     - 7.272 ns
   * - Scan shift
     - 40 ns period, ``pat_data[15:0]`` 6.5 ns in and ``edge_data[15:0]``
       7.3 ns out against ``clk``
     - 33.28 ns in, 32.48 ns out

Each output drives 5 pF and each input is driven as by ``sg13g2_buf_4``. The
output pads' Liberty limit is 2.1 pF, so their outside pins are held to the
range of the delay tables, which covers 5 pF. The measured slack of each
mode is in the run table.

150 MHz speed grade
===================

Release 2.0 runs the core at 150 MHz, for pin cards whose pattern sequencer
sends 75 million vectors a second. Its function is release 1.1's exactly. It
is built from release 1.1's RTL, which is release 1.0's RTL with the
channel-mask patch, and changes no RTL, so ``ID`` reads 0x504D5814 as in
release 1.1. The card tells the two grades apart by the part number on the
package. Release 2.0 is a new implementation from synthesis on new base
layers, and it carries clusters of spare cells for later metal-only changes.
The die, the pad ring and the pin order are release 1.0's, so the card keeps
its layout. The rest of this specification holds for release 2.0 wherever
this section gives no other figure.

Clocks of the grades
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Releases 1.0 and 1.1 (ns)
     - Release 2.0 (ns)
   * - ``clk`` in func and bist
     - 7.272
     - 6.666
   * - ``pat_clk``
     - 14.5
     - 13.332
   * - ``clk_half``, ``edge_clk``
     - 14.544
     - 13.332
   * - ``spi_sck``
     - 50.0
     - 50.0
   * - Every clock in shift
     - 40.0
     - 40.0

The periods of 6.666 ns and 13.332 ns are slightly shorter than those of
150 MHz and 75 MHz (6.667 ns and 13.333 ns). Release 2.0 constrains
``pat_clk`` at exactly twice the core period, where releases 1.0 and 1.1 take
14.5 ns against the 14.544 ns of a locked ``pat_clk``. Memory BIST runs at
the core clock, and scan shift stays at 25 MHz.

The sequencer, the timing devices and the card's traces are the same parts
in both grades, so every port budget keeps its value in nanoseconds. So do
the setup and hold uncertainty, the OCV derates, the corners, the board
driver and the 5 pF loads. The latency stays at 10 core cycles against the
limit of 14, and the throughput at one vector every two core cycles.

Timing budgets at 6.666 ns
--------------------------

The table gives the budgets of section Timing budgets at release 2.0's
periods, worked out in the same way. A margin is the period less the port
budget, where there is one, and the 0.22 ns of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 28 38 16

   * - Path
     - Budget
     - Margin left inside the chip
     - Releases 1.0 and 1.1
   * - ``clk`` to ``clk``
     - 6.666 ns period
     - 6.666 - 0.22 = 6.446 ns
     - 7.052 ns
   * - SRAM read
     - Clock-to-output 5.26 to 5.57 ns (slow Liberty) with the 5% late
       derate, SRAM clocked about 0.5 ns ahead of its registers
     - 6.666 - 0.22 - 1.05 x 5.57 + 0.5 = 1.10 ns for the wire and setup of
       the output register at the pin edge
     - 1.70 ns
   * - SRAM inputs, hold
     - 1.06 ns on ``A_DIN``, 0.89 ns on ``A_ADDR`` (slow Liberty)
     - As in releases 1.0 and 1.1, because hold does not depend on the
       period
     - The same
   * - Pattern link in
     - 6.5 ns max, 0.0 ns min against ``pat_clk`` (13.332 ns)
     - 13.332 - 6.5 - 0.22 = 6.61 ns for pad, wire and setup
     - 7.78 ns
   * - Edge link out
     - 7.3 ns max, 0.0 ns min against ``edge_clk`` (13.332 ns)
     - 13.332 - 7.3 - 0.22 = 5.81 ns for clock-to-output, wire and the
       difference between the data and clock pad paths
     - 7.02 ns
   * - SPI in and out
     - 20 ns in, 22 ns out against ``spi_sck`` (50 ns)
     - 29.78 ns in, 27.78 ns out
     - The same
   * - BIST result out
     - 0.0 ns against ``clk`` over two periods (13.332 ns)
     - 13.332 - 0.22 = 13.11 ns for clock tree, clock-to-output, wire and
       the pad into 5 pF
     - 14.32 ns
   * - Crossings, ``bist_en``, ``rst_n``
     - ``set_max_delay -ignore_clock_latency`` of 6.666 ns with
       ``set_false_path -hold``
     - 6.666 ns
     - 7.272 ns
   * - Scan shift
     - 40 ns period, ``pat_data[15:0]`` 6.5 ns in and ``edge_data[15:0]``
       7.3 ns out against ``clk``
     - 33.28 ns in, 32.48 ns out
     - The same

Section Timing budgets gives the SRAM read about 2.0 ns at 7.272 ns without
the derate on the clock-to-output. With the derate, releases 1.0 and 1.1
leave 1.70 ns, so the shorter period takes 0.61 ns of it and about 1.1 ns
remain. The SRAM output registers therefore stay at the
pin edge, and the SRAM clock advance is kept.

The rules that count core cycles keep their counts, and their margins in
nanoseconds grow. An SRAM read over SPI toggles its acknowledge at most 12
core periods (80.0 ns) after the request edge, and the acknowledge reaches
the slave's synchronizer within 86.7 ns. That leaves 163 ns before SCK edge
21 at 20 MHz in the worst case of section SPI protocol. The first SRAM
access after BIST needs at most 6 core periods (40.0 ns) of the 50 ns after
``bist_en`` falls. The ``rst_n`` path is still bounded to one core period,
half a ``pat_clk`` period.

Release 1.0's layout shows where the shorter period bites. The figures below
are the slow-corner setup slacks of run ``route_eco_upsize``, less the
0.606 ns by which the period shrinks, on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Slack at 7.272 ns
     - Same layout at 6.666 ns
   * - Register read multiplexer, ``u_regs.address[1]`` to
       ``u_regs.word[9]``
     - +0.539 ns
     - -0.067 ns
   * - Core reset synchronizer to the word clock-gate enable of channel 4
     - +0.878 ns
     - +0.272 ns
   * - ``u_regs.datapath_reset_reg`` to ``symbol_q[2]`` of channel 7
     - +0.880 ns
     - +0.274 ns

Apart from the register reads through the same buffers, every func path of
that run, the merge's deferral loop included, had +0.878 ns or more, so it
keeps at least +0.272 ns. The register read miss comes from the wiring and
not from logic depth. The read multiplexer takes ``address`` from the end of
the SRAM address fan-out, whose three ``sg13g2_buf_1`` each drive about
0.57 mm of wire toward channels 6 and 7 and take 2.96 ns of the path.
Release 2.0 gives the multiplexer its own driver from the address register
in the layout, so the RTL stays as it is. The reset and ``datapath_reset``
fan-outs get trees built for their loads. Release 1.0's hold repair stays
valid, since hold does not depend on the period.

Implementation of release 2.0
-----------------------------

Release 2.0 runs every stage from synthesis at its own periods. Synthesis
takes no period, because ``flow/synth.tcl`` maps with the flow's area script,
which has no delay target. The synthesized netlist of release 2.0 is
therefore release 1.1's, byte for byte in run ``signoff_full``, with the
18,203 cells that sign-off counts in both (18,154 in release 1.0's).
Placement, the clock tree, routing and repair meet the shorter period. The die of 1,350 um by 4,050 um, the pad ring, the
pin order and the places and orientations of the eight SRAMs are release
1.0's.

Release 1.0's core of 610.08 um by 3,065.58 um runs at 52.2% (run
``route_eco_upsize``). Repair at 6.666 ns and the spare clusters, about 0.5
points of that core with their tie cells, add cells, so the core may be
made taller inside the pad ring to stay within the planned 53%. It cannot
be made wider, because the pad ring and the core ring already take the rest
of the die's width.

.. code-block:: text

   width  = 1,350 - 2 x (320 + 50)  =   610 um (610.08 um on the site grid)
   height = 4,050 - 2 x (320 + 50)  = 3,310 um at most, 875 rows of 3.78 um

Rows added to the core go to its north and south ends in equal numbers, so
the SRAM stack keeps its place on the die and the end regions grow. Release
2.0's core is 610.08 um by 3,178.98 um, 841 rows, with 15 rows more than
release 1.0's at each end. Its lower left corner is at (370.08, 434.70) um.
The placed design of run ``speed_first`` held 940,889 um\ :sup:`2` of cells
and SRAMs, 9,580 um\ :sup:`2` of them spares. Release 1.0 grew by 46,904
um\ :sup:`2` from placement to its final database (run ``route_rebuild``),
and the same growth would put release 2.0 at 52.8% of release 1.0's core
before any extra repair at 6.666 ns, against 50.9% of the taller core.
Release 2.0's final database of run ``signoff_full`` uses 51.3% of its
core, SRAMs included (427,237 um\ :sup:`2` of cells and 566,799
um\ :sup:`2` of SRAMs). It holds 23,967 cells, fillers aside, of which
17,331 are logic cells of the synthesized netlist, 704 are spare and tie
cells, and 5,932 are buffers, clock-tree cells and antenna diodes of the
layout. Release 1.1's final database holds 23,019 cells with the same
17,331 logic cells (run ``eco_mask``).

Release 2.0 is signed off as the level ``lough_pmx_150``, with the
specification's limits of release 1.0 at the periods above. Its frozen
comparison starts from release 1.0's final database, so sign-off shows that
the ports, the pins and their order carry over.

Spare clusters
--------------

Spare cells are added after detailed placement, in free sites, as clusters
along the logic strip between the SRAM columns' pin halos, which runs from
x = 496.86 um to 853.38 um. The clusters stand in two columns a quarter of
the strip's width each side of its middle, at x = 585.99 um and 764.25 um.
Each column holds 22 clusters, one per 144.5 um of core height (3,178.98 um
over 22, the nearest to the planned 150 um that fills the core), and the
east column stands half a pitch above the west one. No point of the strip's
height is then more than about 72 um from a cluster in the column nearer to
it. The columns stay about 90 um from the SRAM pin edges, where the
channels are crowded. The cells of a cluster start at its point, and the
legalizer moves them to the nearest free sites with every other cell held.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 20 34 16 30

   * - Kind
     - Cell
     - Number
     - Area each (um\ :sup:`2`)
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 5.44
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 7.26
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 7.26
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - 14.52
   * - ``dff``
     - ``sg13g2_dfrbpq_1``
     - 2
     - 48.99

Every data input of a cluster is tied low, the flip-flops' ``D`` included,
by ``sg13g2_tielo`` cells. No tie cell drives more than 8 pins, the Liberty
fanout limit, so the 22 inputs of a cluster take three of them. One
``sg13g2_tiehi`` holds the ``RESET_B`` pins of both flip-flops high. A
cluster is then 12 spare cells of 188.7 um\ :sup:`2` and four tie cells of
29.0 um\ :sup:`2`, so 44 clusters come to about 9,600 um\ :sup:`2`.

The flip-flops' clock pins are on the core clock ``clk``, so the clock-tree
builder takes them with the rest. The outputs are left open. The gates and
the tie cells are ``dont_touch``, and the flip-flops are not, so that the
tree can reach them. An instance is named ``spare_cNN_KIND_I``, with NN the
cluster and I the cell's index within its kind (for example
``spare_c07_dff_1``), and the tie cells are ``spare_cNN_tielo_I`` and
``spare_cNN_tiehi_I``. Release 2.0 holds 44 clusters, 528 spare cells and
176 tie cells, 9,580 um\ :sup:`2` in all (the spare step's report of run
``speed_second``).

The spare flip-flops belong to no scan chain. Release 2.0's own settings of
the floorplan check hold the clusters' spread and list the spare
flip-flops by name as the one exception to the chain rule. They apply from
the spare step on, and never to releases 1.0 and 1.1, which have no spares.
The Lough-PMX integration notes list the place and cells of each cluster.

Scan chains of release 2.0
--------------------------

Release 2.0's scan chains are release 1.1's, because its RTL is release
1.1's and the spares are on no chain. Its chain table is release 1.1's, the
table of section Scan with chain 15 at 245 flip-flops, which release 1.1's
copy of this specification carries.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Chains
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Chain 15 (``pat_data[15]`` to ``edge_data[15]``)
     - 235
     - 245
     - 245
   * - Chains 0 to 14
     - Section Scan
     - Section Scan
     - Section Scan
   * - All 16 chains
     - 3,289
     - 3,299
     - 3,299

Release 2.1
===========

Release 2.1 is the first metal-only revision of release 2.0, made through
release 2.0's spare cells. It runs at 150 MHz and changes two things in
function. ``ID`` reads 0x504D5824, and a strobe collision in a slot that
leaves the chip masked no longer sets ``STATUS.collision``. Its RTL is
release 2.0's RTL with the patch ``eco/metal_150/rtl.patch`` to
``pmx_regs``. The rest of this specification, with the figures of section
150 MHz speed grade, holds for release 2.1 wherever this section gives no
other.

Revision
--------

The revision field of ``ID`` reads 2 in release 2.1. Against release 2.0's
0x504D5814 only bits 4 and 5 change, and the ``part`` and ``edges`` fields
stay as they are. Releases 1.1 and 2.0 both read revision 1, so revision 2
is the first that tells the 150 MHz grade apart from release 1.1. The
Lough-PMX interface document lists the value of each release.

Collisions in masked slots
--------------------------

A masked channel belongs to a site that is switched off. Its strobes still
run through the merge, and their collisions are not errors of the sites
under test. In release 2.1 a collision is suppressed exactly when nibble c
of the output register load that carries the colliding slot is masked, so
``STATUS.collision[c]`` agrees with what the edge link shows. The slot and
its bit belong to the channel that owns the collision (section Strobe
collisions). In x2 and x4 the mask bit of that channel decides, and the bit
of the channel whose strobe overran plays no part.

The sticky bits take a collision through a gate on the mask's next value,
``mask_next``. That is the value that the mask flip-flops load at the same
``clk`` edge (their functional D input), and it includes a write that waits
one cycle for a ``clk_half`` edge to pass.

.. code-block:: text

   collision_sticky <= (collision & ~mask_next)
                     | (collision_sticky & ~({8{status_write}} & word[15:8]))

The edge follows from section Pipeline and latency. The table counts the
edges of the vector V whose slot holds the collision. The merge's collision
register is qualified by ``beat``, so it is high for the one cycle after
edge 8 and the sticky bit sees it at edge 9 only.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step for V's slot c
   * - 8
     - The merge registers the collision.
   * - 9
     - ``collision_sticky[c]`` takes it through the gate. This edge is not a
       ``clk_half`` edge, so a mask write can load here.
   * - 10
     - The edge-link output register loads V's slot codes on ``clk_half``,
       with the mask as the flip-flops hold it after edge 9.

The load at edge 10 uses the mask after edge 9, which is the mask's next
value at edge 9, and the gate takes that value. The flip-flops' output at
edge 9 still holds the mask that the load at edge 8 used for the vector
before V. Gated by that output, V's collision would be judged one beat
late.

Section Channel mask gives the same edges from the side of the write. A
mask write loads at edge 4 or 5 of the access timing, never at a
``clk_half`` edge, so it loads at an odd edge of V's count. The first masked
load comes one core period later, at edge 5 or 6 of the access timing. When
the write loads at V's edge 9, V's load at edge 10 is the first under the
new mask, and V's collision reaches the sticky bit at the edge where the
mask changes. The gate then sees the new mask, as the load does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mask write loads at
     - V's nibble c and V's collision in channel c
   * - V's edge 7 or earlier
     - Both follow the new mask.
   * - V's edge 9
     - Both follow the new mask. Setting bit c sends 0 in nibble c and
       leaves ``collision[c]`` as it was. Clearing bit c sends V's slot
       code with its latest strobe and sets ``collision[c]``.
   * - V's edge 11 or later
     - Both follow the old mask.

The gate acts on the set term alone. A bit that is already set stays set
when the mask is written, and clearing a mask bit brings back no collision
that the mask suppressed. Writing 1 to a bit clears it as before, and a
collision that passes the gate at the edge of that write leaves the bit
set. A ``STATUS`` write and a mask load never fall on one edge, because SPI
requests reach the core one at a time (section SPI protocol). A datapath
reset or BIST entry that takes effect at V's edge 7 or earlier keeps V's
collision out of the merge's register, as in release 2.0. One that takes
effect at V's edge 8 or later leaves the collision to set ``collision[c]``,
also when V's load goes out as 0, which it does when that edge is 8 or 9.

Taking the next value costs no cell over taking the output, because the
D side of each mask flip-flop is already a net of release 2.0's layout.

What stays
----------

Everything else is release 2.0's function: the mask write timing of section
Channel mask, every reset, BIST, scan, the clocks and timing budgets at
6.666 ns, the latency of 10 core cycles and the throughput of one vector
every two core cycles. The patch adds no flip-flop, so release 2.0's chain
table holds (section Scan chains of release 2.0), with chain 15 at 245
flip-flops and 3,299 in all. The die, the pad ring and the pin order are
release 1.0's.

Layout of release 2.1
---------------------

Release 2.1 changes only Metal1 to Metal5 and their vias. No cell is added,
moved, removed or resized, and every base layer (wells, diffusion, poly,
implants, contacts and their fill) is release 2.0's. The ECO starts from
release 2.0's final database and builds the new logic by connecting pins of
spare cells near the register block. Their inputs are taken off the tie
nets and their outputs drive the changed loads. A design cell whose
function is replaced stays in place with its inputs on their nets and its
output unconnected. Timing is closed with spare cells only (a spare ``buf_4`` or
inverter pair on a long new net or a hold path). The changed nets are
routed again, and the grid on Metal5, TopMetal1 and TopMetal2 is kept.

Release 2.0 has three nets into SRAM inputs that the stricter copy of the
kit's antenna deck (section ihp-sg13g2 of the sign-off's closing notes)
marks at cumulative ratios of 247, 214 and 205 against the limit of 200
(run ``signoff_full``). Traced inside the SRAM, they are the nets into
``A_BIST_ADDR[6]`` of channel 6, ``A_BIST_ADDR[5]`` of channel 5 and
``A_DIN[0]`` of channel 4 (run ``metal_deck``). The deck adds the metal
inside the SRAM, which the flow's check does not count, and each deck
figure is the flow's ratio on the marked layer plus the pin's own ratio in
the SRAM view. The view gives its inputs own ratios of up to 70.25
(``A_ADDR[5]``), so release 2.1 repairs each marked net to a flow ratio of
129 or less (200 less 70.25, rounded down). The repair uses jumpers only,
because a diode would change the base layers.

Release 2.1 is signed off as the level ``lough_pmx_150_metal``. Its frozen
comparison starts from release 2.0's final database and holds the ports,
pins, outline, clock tree, base layers and the grid on TopMetal1 and
TopMetal2, with no cell added, moved, removed or resized. Fill is made
again by release 2.0's fill step, and the front-end layers of release 2.1's
GDS are compared with release 2.0's shape by shape, where any difference
fails.

The ECO's record (run ``metal_eco``) gives the spare cells used and the
clusters left, the nets routed again, the deck's ratios on the repaired
SRAM inputs and the slack of the changed paths.

Release 2.2
===========

Release 2.2 is the 150 MHz grade laid out again from synthesis, with release
2.1's function and four faults of releases 1.0 to 2.1 mended. Its RTL is
release 2.1's with the patch ``eco/rev3_150/rtl.patch``, and its constraints
are those of ``constraints/`` with ``eco/rev3_150/constraints.patch``. The
sections named in the table describe the mended design. The rest of this
specification, with the figures of section 150 MHz speed grade, holds for
release 2.2 wherever this section gives no other.

.. list-table:: Faults of releases 1.0 to 2.1
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Releases 1.0 to 2.1
     - Release 2.2
   * - Datapath reset or BIST entry and exit at a ``clk_half`` edge
     - The output registers read ``quiet`` as it changes at that edge. A
       simulation without delays, of the RTL or of a netlist, then sends 0
       one load before the chip does, or ends the zeros one load earlier.
     - ``quiet_q`` changes only where ``clk_half`` falls (section Channel
       mask)
   * - ``FRAME_LENGTH`` written in traffic
     - The count of beats runs modulo the length in force from alignment,
       and under L = 0 it runs on to 65,535. A count kept modulo one length
       says nothing about another, so a new length that matches the frames
       can report a frame error. After L = 0 it does, unless the write came
       within the first L beats after alignment.
     - The count restarts at every frame beat read (section Elastic buffer
       and link checks)
   * - ``rst_n`` falling in traffic or in an SRAM write
     - The core reset clears the registers that drive the SRAMs at once. A
       fall within the macro's hold window after an ``A_CLK`` edge can then
       write a wrong word or row, or disturb a read.
     - ``sram_rst_n`` asserts at ``clk`` edges (section Resets)
   * - Bound of ``bist_en``
     - Case analysis holds ``bist_en`` in both functional modes, so no mode
       times its path to the synchronizer.
     - ``func`` leaves ``bist_en`` free and bounds it to one core period,
       with hold dropped (section Clocks)

``ID`` reads 0x504D5834, revision 3, so the card's software can tell
release 2.2 from release 2.1. The ``part`` and ``edges`` fields are
unchanged.

Scan chains of release 2.2
--------------------------

The SRAM drivers' reset synchronizer follows the core reset synchronizer at
the end of chain 1, which then holds 174 flip-flops, and ``quiet_q``
follows the divider in chain 7, which holds 166. The chip holds 3,302
flip-flops on its chains. Release 2.2's copy of this specification carries
these lengths in the table of section Scan, and every other chain is release
2.0's.

Layout of release 2.2
---------------------

Release 2.2 is built as release 2.0 is, from synthesis with release 2.0's
settings, core, spare clusters and steps, on release 2.0's die, pad ring and
pin order. It keeps none of release 2.0's or 2.1's placement or wiring, so
the repairs of release 2.1 are not carried over. Instead, a stage between
the ECO and the final database jumpers every SRAM input whose flow ratio
and the SRAM's own ratio (``ANTENNAMAXAREACAR`` in its LEF) together pass
200, as release 2.1 does for its three nets. The same stage first repairs
hold into ``clk_half`` and ``edge_clk`` on the extracted routes at the fast
corner alone, which the ECO leaves out. The stricter antenna deck runs on
its GDS as it does on release 2.1's.

Release 2.2 is signed off as the level ``lough_pmx_150_rev3``. Its frozen
comparison starts from release 2.0's final database and holds the ports,
pins, pin order and outline.
