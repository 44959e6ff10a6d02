==========================================================================
First layout of release 2.0: the core reset's tree holds the gate enables
==========================================================================

This run built release 2.0 with ``make speed-layout`` at commit c265ec2
and ``SPEED_THREADS=7`` (the Makefile at that commit, with the period rules
of ecb4279), in the working build folder, from release 1.1's synthesis.
It was stopped in the hold steps once the clock tree and global route had
shown the path below.

Placement
=========

The placed design held 940,889 um2 of cells and SRAMs, 48.5% of release
2.0's core of 610.08 by 3,178.98 um, with the 44 spare clusters (704 cells,
9,580 um2) in it. On release 1.0's core it would be 50.3%, and release 1.0
grew by 46,904 um2 from placement to its final database (run
``route_rebuild``), which would leave release 2.0 at 52.8% before any
extra repair at the shorter period. The taller core keeps the growth within
the planned 53%. Setup after placement, with ideal clocks, was +0.56 ns
(8.4% of the period), and each of the eight address registers fed its
register-block loads from a buffer of its own::

   read driver: u_core.u_regs.address[1], 4 register-block loads from a buffer at (714.3, 2144.2), 4 other loads

Clock tree and global route
===========================

The flow's sessions load three corners, so their slack for ``edge_data``
against the forwarded ``edge_clk`` mixes the slow data path with a faster
capture clock, as ``signoff help closing`` warns. This showed as -0.96 ns
after the tree and -1.16 ns at global route. In the one-corner session of
the first hold step the worst setup was -0.002 ns, on the path below, so
the edge-link figures are not real. The clock tree used 51% of the core.

==================  ===========================================  ===========
Stage               Worst func setup path, slow corner           Slack (ns)
==================  ===========================================  ===========
Clock tree          ``u_reset_sync_core.second`` to channel 0's  +0.25
                    ``u_read_data_gate`` enable
Global route        ``u_reset_sync_core.second`` to channel 6's  0.00
                    ``u_word_gate`` enable
First hold step     the same path family, one corner loaded      -0.002
==================  ===========================================  ===========

The launch clock reaches the reset synchronizer at a leaf of the register
tree (2.77 ns) and the capture clock reaches the clock gates near the root
(1.21 ns after its edge). The data path then spends 2.66 ns in eight buffers
from ``gate$4`` to a ``sg13g2_nand2_1`` ahead of the gate, four of them
``sg13g2_buf_1``, because the enable logic hangs at the leaves of the tree
that repair builds for the core reset's 2,817 reset pins::

   0.16    4.03 ^ rebuffer7658/X (sg13g2_buf_16)
   0.51    4.54 ^ rebuffer7657/X (sg13g2_buf_4)
   0.42    4.96 ^ place5245/X (sg13g2_buf_8)
   0.28    5.24 ^ place5209/X (sg13g2_buf_4)
   0.30    5.54 ^ place5187/X (sg13g2_buf_1)
   0.39    5.93 ^ place5182/X (sg13g2_buf_1)
   0.27    6.20 ^ place5181/X (sg13g2_buf_1)
   0.33    6.53 ^ place5180/X (sg13g2_buf_1)
   0.62    7.15 v u_core.g_channel[0].u_channel.gate$66/Y (sg13g2_nand2_1)

Fix
===

Release 2.0's step before repair (``flow/speed_150/drivers.tcl``) now
takes the 22 logic loads of the core reset, every load that is not a reset
pin, off that tree and drives them from a branch of their own, a
``sg13g2_buf_8`` and four ``sg13g2_buf_4`` placed at the loads. A scratch
build from this run's global placement with the branch gave:

======================================  ==========  ==========
After the clock tree, slow corner       This run    With the branch
======================================  ==========  ==========
Worst clk path                          +0.25       +0.53
Worst recovery path                     +0.92       +0.59
Worst clk path's start                  reset sync  SRAM read
======================================  ==========  ==========

The recovery slack fell because the reset pins' tree was built again by
repair, and it stays well above the gate enables' old figure. The run with
the branch is ``speed_second``.

Not checked
===========

Detailed routing, the repair on the extracted routes and sign-off were not
reached in this run. A gain-based repair of the whole design
(``repair_design -buffer_gain``) was tried first on a scratch copy and
stopped with ``[ERROR EST-0104] inconsistent parasitics state`` after
``[WARNING RSZ-0149] -buffer_gain is deprecated``.
