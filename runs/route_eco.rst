=============================================
RTL change, hold after repair, and a first ECO
=============================================

This run rebuilt the chip from synthesis in ``build/flow`` with
``make gds THREADS=8`` on the RTL change after freeze (beat copies, SPI
read-back per band, dead merge logic removed; review rows R15 to R18) and
on the reordered flow. It reached the routed database ``5_6_route`` and
was stopped in its ECO stage, for the reasons below. No sign-off run was
made on it.

Changes
=======

- RTL: each channel, merge and the link receiver keeps its own copy of the
  divider phase, and SPI read data passes a registered stage per band. The
  two setup misses of ``route_margins`` (-1.294 ns and -1.262 ns) were both
  one-cycle paths across the core from a single register.
- Hold is repaired after the global-route repair, one corner and mode a
  session, on global-route parasitics with incremental rerouting.
- Repair reads the slow, typical and fast Liberty views.
- Placement holds each SRAM output register at its ``A_DOUT`` pin (768
  registers).
- The edge-link subtree's test clock hangs on the clk root net, chosen from
  every tap by its shift-mode arrival: 2.936 ns against 2.240 ns for the
  clk registers, where a clk leaf had given about 1.1 ns more.

Results
=======

Synthesis gave 17,385 cells and 2,280,583 um2 (buffers and ties aside),
9,829 um2 less than the frozen RTL. Repair at placement inserted 2,378
buffers on 591 nets, and on the global routes 847 on 241 nets. Setup at
the slow corner was +0.153 ns on the global routes (three corners loaded).
The hold sessions inserted 281, 65, 16 and 38 cells. Detailed routing took
37 minutes and ended with no marker.

``make timing TIMING_STAGE=5_6_route`` gave these figures on the flow's
extraction, one corner a session:

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   slow    +1.390      +0.223
func   typ     +2.903      +0.121
func   fast    +3.066      +0.042
shift  slow    +6.870      +0.045
shift  typ     +9.252      -0.023
shift  fast    +10.361     -0.088
bist   slow    +1.390      +0.223
=====  ======  ==========  ==========

Setup now has 1.39 ns at the slow corner in func, against -1.29 ns in
``route_margins``. The two shift misses are input paths::

   Startpoint: bist_en (input port clocked by clk)
   Endpoint: u_core.u_sync_bist.stages[0]
             -0.09   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_core.u_link_tx.out_data[7]
             -0.03   slack (VIOLATED)

The shift hold session had met both by 0.05 ns on the global routes.

The ECO stage
=============

The first ECO stage ran in one session with the func constraints, so it
could not see the shift misses. Two trials of it on the database of
``route_margins`` showed two faults of routing the changes in detail while
keeping the other wires:

- The router read back jogs that it had written to the off-grid pins of
  SRAMs and pads as diagonal segments and stopped::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(804.525, 3730.02)
     end=(804.96, 3728.34), layer Metal3 on net spi_miso_enable

- With those nets' wires removed too, it routed the kept nets again over
  their own wires and began with 326,056 markers after its first pass,
  against 11,335 in a routing from scratch.

The stage now has a func session and a shift session, and the shift
session routes every signal net again in detail from the global routes.
This run was stopped in its func-only ECO, and the next run,
``route_eco_shift``, takes the ECO on its routed database.

Not checked
===========

No sign-off run, DRC or LVS was made on this run. During it, ``make timing``
with ``THREADS=4`` rebuilt floorplan to placement in the same folder,
because the thread count is part of each stage's inputs. The target now
reads its stage as it is.
