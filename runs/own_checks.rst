==========================================
The project's own checks on bad inputs
==========================================

Each check that the project writes was run once on an input made wrong on
purpose, to show that it fails. None of the bad inputs is kept in the
repository.

=======================================  ===================================================  ==========================================
Check                                    Bad input                                            Result
=======================================  ===================================================  ==========================================
``scripts/check_latency``                a limit of 9 cycles (``--limit 9``)                  exit 1, the 10 measured cycles reported
``scripts/check_latency``                ``verilator`` removed from ``PATH``                  exit 1, "verilator not found on PATH"
Flow gate, unconstrained endpoint        a copy of the SDC without the ``spi_miso`` output    ``make gpl`` stops with FLW-0002
                                         delay
Flow gate, constraint matching nothing   a ``set_false_path`` on a pin that does not exist    ``make gpl`` stops with FLW-0001 (STA-0363)
Flow gate, illegal macro                 an SRAM column gap of -700 um, so that SRAMs         ``make gpl`` stops with FLW-0016
                                         overlap
Flow gate, unconnected supply            the SRAM grid left out                               ``make gpl`` stops with PSM-0069
``scripts/check_floorplan.py``           two west pads swapped, channel 3's SRAM turned to    exit 1, "2 passed, 4 failed"
                                         R90 and one scan input cut
``scripts/check_floorplan.py``           the global-placement database, before legalization   exit 1, 368 cells in keep-outs
``scripts/check_floorplan.py``           the power-grid database of run ``route_freeze``      exit 1, "aspect 3.26 is outside 2.85 to
                                         with its die made 4,400 um high                      3.15" and "die height 4400.00 um exceeds
                                                                                              the 4035.00 um needed by more than 20 um"
Bench check of the BIST result pins      ``bist_fail`` inverted in every cycle of the BIST    bench runs ``test=bist`` and
                                         controller's done state                              ``test=bist_fault`` fail, "bist_fail,
                                                                                              bist_done changed in two consecutive
                                                                                              cycles"
Assertion ``sram_mode_change_idle``      ``A_BIST_EN`` raised in the first cycle of BIST      bench run ``test=bist`` fails on the
                                         entry                                                assertion
Assertion ``phase_copies_match``         channel 3's divider phase copy fed ``~phase_next``   bench run ``test=x1`` fails, "[127000]
                                         in ``pmx_core``                                      %Error: pmx_core.sv:307: Assertion
                                                                                              failed in
                                                                                              lough_pmx_tb.dut.u_core.phase_copies_match"
``scripts/sim_capture``                  the final netlist of run ``route_margins`` with the  exit 1, one mismatch in each of the 8
                                         D input of channel 2's ``address_q[3]`` inverted     patterns, "pattern 0 chain 4 flip-flop 167
                                                                                              from the end captured 0, the RTL 1"
``scripts/sim_capture``                  the same fault in the final netlist of run           exit 1, one mismatch in each of the 8
                                         ``route_eco_shift``, with the harness that drives    patterns, "pattern 0 chain 4 flip-flop 161
                                         the reset pins from unknown                          from the end captured 0, the RTL 1"
``scripts/sim_bist``                     that netlist with the D input of channel 3's collar  exit 1, "bist_fail is 0 at the end of run
                                         fail register tied to 0                              5, expected 1"
``flow/sdf.tcl``                         a SPEF path that does not exist                      FLW-0090, "... is missing", no SDF written
``flow/sdf.tcl``                         the slow sign-off SPEF with one net renamed          FLW-0092 on ten STA-1650 messages,
                                                                                              "net ``_no_such_net_`` not found"
``scripts/sim_reset_xcheck --sdf``       the slow SDF of run ``route_margins`` with one       exit 1 on the renamed instance, "SDF
                                         instance renamed                                     ERROR: ... Unable to find ... in scope
                                                                                              reset_xcheck_tb.dut."
``scripts/sim_reset_xcheck --sdf``       that SDF with every delay set to 0                   exit 1, "edge_clk rises with clk although
                                                                                              ... was annotated, so no delay was
                                                                                              applied"
``scripts/compare_models``               the slow model of run ``route_eco_upsize`` with the  exit 1, "MISS setup of pat_data[3] (rise)
                                         setup of ``pat_data[3]`` (rise) 10 ps higher, from   against pat_clk rise: model 3.054 ns,
                                         ``sed -i 's/values("3.04400")/values("3.05400")/'``  netlist 3.044 ns, +10.0 ps against 5 ps
                                         on a copy                                            allowed" and "FAIL: 1 miss at 1 corner"
``scripts/compare_models``               the slow model of that run written from the typical  exit 1, "165 arcs compared, 160 misses"
                                         corner's SPEF
``scripts/compare_models``               the slow model of that run as release 1.0 wrote it,  exit 1, 6 misses, "clk rise to edge_clk
                                         with arcs of ``edge_clk`` from itself                rise: 6.709 ns in the netlist, missing
                                                                                              from the model"
``scripts/compare_models``               the slow model of run ``route_rebuild`` written      exit 1, "MISS setup of pat_data[3] (rise)
                                         without the board driver, with the setup of          against pat_clk rise: model 2.998 ns,
                                         ``pat_data[3]`` (rise) 10 ps higher, from ``sed -i   netlist 2.988 ns, +10.0 ps against 5 ps
                                         's/values("2.98845")/values("2.99845")/'`` on a      allowed" and "FAIL: 1 miss at 1 corner"
                                         copy
``scripts/compare_models``               the slow model of run ``route_rebuild`` as release   exit 1, "165 arcs compared, 130 misses"
                                         1.0.1 wrote it, with the board driver
``scripts/compare_models``               ``--sdc`` on a copy of ``constraints/`` without the  exit 1, "... holds no set_driving_cell
                                         ``set_driving_cell`` line                            line, so the board driver cannot be taken
                                                                                              out"
``scripts/compare_models``               ``--sdc`` on a copy of ``constraints/`` with the     exit 1, "margins.sdc line 14 continues
                                         ``set_driving_cell`` line split over two lines       set_driving_cell on the next line"
``scripts/compare_models``               ``--sdc`` on a copy of ``constraints/`` with         exit 1, FLW-0110, "The constraints still
                                         ``set_input_transition 0.2 [all_inputs]`` added      drive 42 inputs"
``flow/handoff.tcl``, model step         ``constraints/`` without the ``set_driving_cell``    FLW-0108 "constraints/ holds no
                                         line, split over two lines, or with                  set_driving_cell line", FLW-0089 and
                                         ``set_input_transition 0.2 [all_inputs]`` added      FLW-0109 "The model's constraints still
                                         (copies read in a folder of their own)               drive 42 inputs", no model written
``scripts/sim_reset_xcheck --period``    a copy of the harness that ignores ``+period_ns``,   exit 1, "the harness ran the core clock at
                                         run with ``--period 6.666`` on release 1.1's final   7.272 ns, not at 6.666 ns"
                                         netlist
``scripts/check_latency --period``       a copy of the harness with ``CLK_PERIOD`` renamed    exit 1, "tests/latency/pmx_latency_tb.sv
                                                                                              sets no CLK_PERIOD"
``scripts/check_release_hashes``         a copy of the final DEF and netlist of run           exit 1, "... 6_final.def: f801577257a6...,
                                         ``route_rebuild`` with one antenna diode of the DEF  recorded 8238727718f3..., DIFFERS" and "1
                                         moved by one site                                    of 2 files missing or different from
                                                                                              release 1.0"
``scripts/check_floorplan.py``           spare cells section, the spare database below with   exit 1, "tie cell spare_c07_tielo_0 drives
                                         a ninth pin moved onto tie cell                      9 pins, more than 8"
                                         ``spare_c07_tielo_0``
``scripts/check_floorplan.py``           spare cells section, the spare database below        exit 1, "cluster 12 has no aoi21, expected
                                         without ``spare_c12_aoi21_0``                        1"
``scripts/check_floorplan.py``           spare cells section, the spare database below with   exit 1, "west clusters 09 and 11 are 279.7
                                         west cluster 10 placed at the height of cluster 11   um apart, more than 225.0 um"
``scripts/check_floorplan.py``           spare cells section, the spare database below with   exit 1, "input spare_c00_dff_0/CLK is not
                                         the ``CLK`` pins of its 88 spare flip-flops left     connected" and "88 problems with the spare
                                         open                                                 cells' pins and dont_touch in all"
``scripts/check_floorplan.py``           scan chains section, the spare database below with   exit 1, "spare flip-flop spare_c05_dff_1
                                         ``spare_c05_dff_1`` left out of ``spare_flops``      is missing from spare_flops", and the
                                                                                              chain rule fails it
``scripts/check_floorplan.py``           scan chains section, the spare database below with   exit 1, "spare_c44_dff_0 of spare_flops is
                                         ``spare_c44_dff_0``, which it does not hold, added   not in the database"
                                         to ``spare_flops``
``corner_spef`` in ``flow/common.tcl``   a SPEF without its ``*C_UNIT`` line, read for the    FLW-0056 "... has no \*C_UNIT line to scale
                                         slow corner with release 2.0's scale of 1.12         for corner slow", no copy written
Flow gate, SRAM clock tap in             a copy of ``flow/cts.tcl`` whose ``ungated_tap``     FLW-0045 "No ungated clk tap among the
``flow/cts.tcl``                         accepts no net, on release 1.0's placed database     nearest for
                                         of run ``signoff_full``                              u_core.g_channel[0]...u_sram.u_macro"
Flow gate, edge-link test clock tap in   the same copy accepting every ungated net until the  FLW-0046 "No ungated clk tap among the
``flow/cts.tcl``                         SRAMs are hung and none after                        nearest for the edge-link test clock"
``scripts/check_floorplan.py``           spare cells section, release 2.0's final database    exit 1, "clock pin spare_c00_dff_0/CLK is
                                         of run ``signoff_full`` with the ``CLK`` pin of      on net u_core.sram_address\\[0\\], which
                                         ``spare_c00_dff_0`` moved to the net of              no clock tree of the design's flip-flops
                                         ``u_core.u_regs.address[0]/Q``                       reaches through buffers"
``scripts/check_floorplan.py``           release 2.0's final database with one spare buffer   exit 1, "output spare_c10_buf4_0/X drives
                                         driving a design load and its input off its tie net  net probe_buffered" and "input ... is not
                                         (``tests/cases/used_spare_probe.tcl``), checked      a tie cell of cluster 10", "7 passed, 1
                                         with release 2.1's settings, which do not list it    failed"; listed, "8 passed, 0 failed"
``scripts/check_floorplan.py``           a design tie net given 9 loads and a spare flip-     exit 1, "drives 9 pins, more than 8" and
                                         flop spliced into a scan chain, release 2.1's        "spare flip-flop spare_c10_dff_0 feeds
                                         settings                                             ... on a scan chain"
``scripts/check_release_hashes``         release 2.0's final DEF with its ``DESIGN`` line     exit 1, "DIFFERS" and "1 of 2 files missing
``--release 2.0``                        altered                                              or different from release 2.0"
``scripts/check_antenna_deck``           release 2.0's GDS of run ``signoff_clean``           exit 1, "28 marked items over their limit
                                                                                              on 3 nets" (run ``metal_deck``)
``scripts/check_antenna_deck``           small GDS files with a wrong top cell, a 1 s time    exit 1 on each
                                         limit, a truncated report and an unknown value kind
``scripts/compare_front_end``            a copy of release 2.0's GDS with one                 exit 1, Activ, GatPoly, Cont, pSD and
                                         ``sg13g2_nand2_1`` moved 2.4 um                      NWell differ; a rewritten copy passes
                                         (``tests/cases/move_cell.py``)                       with 0 layers differing
``scripts/compare_front_end``            small GDS files with a layer of the kit that the     exit 1 on each
                                         script does not classify, a layer unknown to the
                                         kit, and an nSD shape in one file only
``scripts/check_bist_en_bound``         release 2.2's synthesized netlist with the           exit 1, "no mode times bist_en into its
                                         constraints of releases 1.0 to 2.1                   synchronizer"
``scripts/check_bist_en_bound``         a copy of release 2.2's constraints with the bound   exit 1, "the bound is 8.000 ns, over the
                                         at 8 ns                                              core period of 6.666 ns"
``scripts/check_bist_en_bound``         a missing SDC folder, and a netlist cut after 300    exit 1 on each
                                         characters
=======================================  ===================================================  ==========================================

The rows of the spare cells ran on a copy of release 1.0's placed database of
run ``route_rebuild``, to which a scratch OpenROAD session added 44 clusters
with the kinds and counts of the 150 MHz change plan, three ``sg13g2_tielo``
and one ``sg13g2_tiehi`` cell each. They stand in two columns of 22, a quarter
of the logic strip on each side of its middle, and were legalized with the
design held. A settings file named by ``RELEASE_SETTINGS`` gave
``spare_clusters`` 44, ``spare_pitch`` 150 um, ``spare_pin_clearance`` 40 um
and the 88 spare flip-flops in ``spare_flops``. With it the database as built
passes all eight sections ("8 passed, 0 failed").
