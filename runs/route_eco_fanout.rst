=================================================
ECO with placement estimates and clock fanout
=================================================

This run took the routed database of ``route_eco`` through the ECO again,
with two changes from ``route_eco_shift``, in ``FLOW_DIR`` of its own with
``THREADS=8``. ``make signoff THREADS=6`` then built its final database and
GDS, and the sign-off run was stopped once its timing, electrical and
antenna checks had reported, to give the next run the machine.

Changes
=======

- Repair in the func session estimates the nets it changes from their
  placement (``est::set_parasitics_src placement``), where it had taken
  wire-load models and put an ``sg13g2_buf_1`` on 640 um of SRAM data wire.
  On the same database it repaired 21 nets with 19 buffers, and the
  extraction afterwards showed no slew miss.
- Clock buffers with more than 8 loads share them out among new buffers::

     eco: 16 loads of clknet_1_0_0_u_core.g_tail\[13\].g_from_spi.u_lockup.clk shared among 2 buffers
     eco: 16 loads of clknet_1_1_0_u_core.g_tail\[13\].g_from_spi.u_lockup.clk shared among 2 buffers

Results
=======

``electrical`` passed at every corner and mode, so the slew and fanout
misses of ``route_eco_shift`` are closed. Two new misses came up:

- Hold in shift at the fast corner, -0.107 ns, from ``bist_en`` to
  ``u_core.u_sync_bist.stages[0]/D``. The shift session took this path as
  met (it inserted one hold cell elsewhere and ended at +0.055 ns), because
  with placement estimates it read the pad net of ``bist_en`` as longer
  than it was routed. The typical corner missed by 0.006 ns on the same path.
- One antenna miss, ``net7760`` on Metal2 at ``hold7579/A`` (ratio 349
  against 200). The detailed route's antenna rounds went from 39 nets to 3,
  1 and 1, and the stage stopped after its third round with the net still
  open.

==================  =====================  ======================
Check               ``route_eco_shift``    This run
==================  =====================  ======================
electrical          8 slew, 2 fanout       pass
slack               pass                   hold, shift, -0.107 ns
antenna             pass                   1 net
==================  =====================  ======================

Setup, the clocks, placement, grid, crossings, equivalence, bench and
coverage passed as well. Power, IR drop, gate-level simulation, DRC, LVS
and the mutants did not run before the stop.

The next run, ``route_eco_hold``, keeps this run's func session and runs
the shift session again with wire-load models for its new nets and 0.1 ns
of hold margin.
