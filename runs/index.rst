====
Runs
====

Each row is one run of the flow that decided something. Its record gives
the tool's lines, the cause and the fix. Slack is setup in mode func at the
slow corner, after ``estimate_parasitics -placement`` with ideal clocks.
Hold is not judged before the clock tree.

======================  ==========  ========  ========  ========  ========  ======  ============
Run                     Stage       WNS (ns)  TNS (ns)  Hold      Overflow  DRC     Cell area
                                                        (ns)                        (um2)
======================  ==========  ========  ========  ========  ========  ======  ============
synth_edges             synthesis   (none)    (none)    (none)    (none)    (none)  340,900
place_first             placement   -1.83     -9.24     (none)    0.0999    (none)  372,000
place_edge_registers    placement   +0.82     0.00      -0.40     0.1000    (none)  376,376
cts_first               global      -0.645    -13.5     -0.671    0         (none)  417,700
                        route
route_first             detailed    (none)    (none)    (none)    0         0       (none)
                        route
route_second            detailed    -1.072    -34.4     -1.518    0         0       417,700
                        route
route_freeze            sign-off    -1.589    -6.32     -0.226    0         4       421,039
route_grt_repair        sign-off    -1.204    -6.10     -0.061    0         0       422,474
route_margins           sign-off    -1.294    -8.02     -0.077    0         0       426,121
route_eco               detailed    +1.390    0.00      -0.088    0         0       (none)
                        route
route_eco_shift         sign-off    +0.536    0.00      +0.025    0         0       408,661
route_eco_fanout        sign-off    (none)    0.00      -0.107    0         0       (none)
                        (stopped)
route_eco_hold          sign-off    +0.842    0.00      +0.051    0         0       409,242
route_eco_antenna       sign-off    +0.539    0.00      +0.051    0         0       409,753
route_eco_electrical    sign-off    -0.689    -1.78     (none)    0         (none)  (none)
                        (stopped)
route_eco_upsize        sign-off    +0.539    0.00      +0.043    0         0       409,779
route_rebuild           sign-off    +0.539    0.00      +0.043    0         0       409,779
eco_mask_first          sign-off    +0.361    0.00      +0.0003   0         0       411,197
eco_mask                sign-off    +0.481    0.00      +0.038    0         0       411,386
speed_bench             bench       (none)    (none)    (none)    (none)    (none)  (none)
speed_first             global      -0.002    (none)    (none)    0         (none)  374,090
                        route
                        (stopped)
speed_second            sign-off    -0.044    (none)    (none)    0         (none)  426,789
signoff_full            sign-off    +0.087    0.00      +0.081    0         0       427,237
signoff_clean           sign-off    +0.087    0.00      +0.081    0         0       427,237
metal_deck              own check   (none)    (none)    (none)    (none)    (none)  (none)
metal_trials            detailed    +0.031    0.00      +0.081    0         0       (none)
                        route
metal_eco               sign-off    +0.086    0.00      +0.083    0         0       427,237
signoff_metal           sign-off    +0.086    0.00      +0.083    0         0       427,237
rev3_tests              bench       (none)    (none)    (none)    (none)    (none)  (none)
rev3_first              global      -0.974    (none)    (none)    0         (none)  (none)
                        route
                        (stopped)
rev3_build              sign-off    +0.015    (none)    +0.064    0         0       427,240
rev3_second             sign-off    +0.254    0.00      +0.085    0         0       427,975
signoff_rev3            sign-off    +0.254    0.00      +0.085    0         0       427,975
signoff_order           sign-off    +0.254    0.00      +0.085    0         0       427,975
antenna_jumpers         sign-off    +0.539    0.00      +0.039    0         0       409,779
ring_spacing            sign-off    +0.539    0.00      +0.039    0         0       409,779
======================  ==========  ========  ========  ========  ========  ======  ============

The overflow of the placement runs is that of global placement at its end,
and that of the later runs is global routing's. The DRC counts are the
detailed router's own markers. The slack of ``route_second`` is after
extraction, with both corners in one session, and the cell area is that of
``cts_first``, since routing adds only antenna diodes and fillers. No run has
been checked by the kit's DRC deck before ``route_freeze``.

From ``route_freeze`` on, the figures are sign-off's: setup and hold are the
worst of every mode and corner after extraction, TNS is that of func at the
slow corner, the DRC count is the kit's deck, and the cell area is that of
the final database, fillers aside. Each record gives its sign-off run.
``route_eco`` had no sign-off run: its figures are the flow's own, one corner
a session on its extraction (``make timing``), and its DRC count is the
detailed router's. The sign-off of ``route_eco_fanout`` was stopped after
its timing, electrical and antenna checks, so its setup slack and area were
not taken. That of ``route_eco_electrical`` was stopped once its setup and
electrical checks had failed, before its DRC, so its hold slack, DRC count
and area were not taken. ``route_eco_antenna``, ``route_eco_electrical`` and
``route_eco_upsize`` ran in one build folder that started empty at commit
5dd51b8; the records say which stages each one redid.

``route_rebuild`` is release 1.0 built again from an empty folder for
release 1.0.1, with the same DEF and netlist as ``route_eco_upsize``.
``eco_mask_first`` and ``eco_mask`` are release 1.1, the channel-mask ECO
on release 1.0's final database, signed off with
``signoff/lough_pmx_channel_mask.toml``. ``eco_mask_first`` ran in a folder
that held release 1.0's database of ``route_eco_upsize``, and ``eco_mask``
continued the folder of ``route_rebuild``.

The runs from ``speed_bench`` on are of release 2.0, at a core period of
6.666 ns. ``speed_bench`` ran sign-off's bench alone. The slack of
``speed_first`` is that of its first hold step, with one corner loaded, and
its cell area that of its placed database before the clock tree, the spares
in and the SRAMs aside. The build folder of ``speed_second`` was lost before
its TNS, hold slack and DRC count were read. Its cell area is that of its
final database less the SRAMs.

The runs from ``metal_deck`` on are of release 2.1, the metal-only change
on release 2.0's final database. ``metal_deck`` ran the stricter antenna
deck on release 2.0's GDS. The slack and hold of ``metal_trials`` are the
flow's, one corner a session on the extraction of its last full session,
which stopped before a GDS. ``metal_eco`` and ``signoff_metal`` have no new
cell, so their cell area is release 2.0's.

The runs from ``rev3_tests`` on are of release 2.2, laid out again from
synthesis. ``rev3_tests`` ran sign-off's bench on the RTL before and after
each mend. ``rev3_first`` was stopped in the detailed route, and its slack
is that of its global route. The folder of ``rev3_build`` was lost before
its TNS was read; its other figures were read from its reports at the time.
The rows of ``signoff_rev3`` and ``signoff_order`` give release 2.2's
figures. ``signoff_order`` built all four releases from an empty folder
and found that releases 2.0 and 2.2 did not repeat their signed-off
databases until the order of a placement step was fixed.
The hold slack of ``rev3_build`` passed while its recovery failed (-0.916
ns), which the Hold column does not show.

``antenna_jumpers`` built releases 1.0.2, 1.1.1 and 2.0.1, releases 1.0,
1.1 and 2.0 with jumpers at the SRAM inputs that come near the stricter
antenna deck's limit, and its row gives release 1.0.2's figures.

``ring_spacing`` built releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1, releases
1.0.2, 1.1.1, 2.0.1 and 2.2 with the core ring's TopMetal2 line narrowed
for the layout rule TM2.bR, and its row gives release 1.0.3's figures. Its
DRC count is the kit's deck's, which does not find TM2.bR between two wide
lines; the project's ``scripts/check_topmetal2_spacing`` does.
