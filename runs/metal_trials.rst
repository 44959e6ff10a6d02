=====================================================
Release 2.1's first ECO sessions and their jumpers
=====================================================

These sessions ran the ECO on release 2.0's final database of run
``signoff_clean`` at 8 threads, in a scratch folder, while
``eco/metal_150/eco.tcl`` was written. They decided how the changed nets
are routed and how their antennas are repaired. None of them went on to a
GDS.

Routing the changed nets
========================

A first session connected one spare multiplexer for collision bit 0 and
routed its four changed nets from ``global_route -start_incremental``, with
their wires destroyed, and ``detailed_route`` over the whole die::

   [INFO GRT-0009] rerouting 4 nets.
   [INFO DRT-0199]   Number of violations = 255.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The router took five minutes, kept every wire that it could, and ended with
no marker. It did not stall on the wires of the other nets, as release
1.0's ECO trial had (326,000 markers), so release 2.1 keeps every other
wire. Compared net by net with release 2.0's final DEF, 147 unchanged nets
had new wiring, most of them clock trunks and neighbours of the changed
nets. The router moves such wires as the closing notes say, and the
frozen check holds only TopMetal1, TopMetal2 and the base layers.

With all 14 spare cells of the change connected, 44 nets were routed again
and the detailed route again ended with no marker, but the flow's antenna
check marked one net::

   Net: u_core.collision\[3\]
     Pin:   spare_c10_inv_1/A (sg13g2_inv_1)
       Layer: Metal2
         Cumulative area ratio:  298.42
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The collision nets run about 600 um from the merges, and this one reached
its new inverter along a Metal2 run that the driver joined only on Metal3.

Jumpers
=======

``repair_antennas -jumper_only -ratio_margin 30`` after the incremental
global route found the violation in three rounds and inserted nothing::

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0012] Found 1 antenna violations.
   ...
   [ERROR DRT-1231] Pin spare_c11_mux2_0/A1 does not have access point

The global router inserts jumpers only where no net has detailed wires, and
the detailed route that followed stopped on pin access. A trial that took
the other nets' wires off for the repair and put them back found nine
violations in the global routes of nets that the change does not touch and
none on the marked SRAM nets, so it was dropped.

The ECO therefore adds its own jumpers in the guides of the detailed
router. Where a gate pin is reached by a run of Metal2 or Metal3 longer
than one routing cell, the run is taken two layers up and joined to the pin
by a via stack, so the gate sees only the stack until the upper layer is
made. After the detailed route, each net that the flow's check marks is
given such a jumper and routed again, up to three rounds. With this, the
net of collision bit 3 passed in one round::

   eco: Jumper u_core.collision\[3\]                1 runs lifted at 1 pins, flow antenna check, round 1
   [INFO ANT-0002] Found 0 net violations.
   route: 0 markers

The same jumpers, set on the SRAM inputs that the deck marks (run
``metal_deck``), took two of them well under the aim of 129. The third
stayed, because its run beside the SRAM column is on Metal4, and no upright
signal layer lies above Metal4. Such a run is now moved one routing cell
aside and joined to the pin's stack on Metal5:

======================  ============  ===========  ==========
Net (SRAM pin)          Release 2.0   Lifted runs  Moved run
======================  ============  ===========  ==========
net6538 (ch 6 BIST 6)   192.7         5.6          5.6
net6576 (ch 5 BIST 5)   144.3         144.3        58.2
net6977 (ch 4 DIN 0)    194.5         12.7         12.7
======================  ============  ===========  ==========

The figures are the flow's worst unprotected cumulative ratio
(``check_antennas -net -verbose``) on release 2.0's final database and on
the databases of these sessions.

``check_antennas -net`` started the detailed router again when it ran in
the session that had routed, so the ECO reads these ratios in a session of
its own (``eco/metal_150/sram_antennas.tcl``).

What was not run: no GDS of these sessions was written, and the deck was
not run on any of them.
