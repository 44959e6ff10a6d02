=========================
Lough-PMX design review
=========================

This table keeps the faults found by working concrete cases through the
architecture of Lough-PMX before design work (R1 to R10) and through the
Lough-PMX specification (R11 to R14), logic that a mutant run showed to
serve no function (R15), faults found in the RTL change after the freeze
(R16 to R18), faults found in the plan of the channel-mask change of
release 1.1 (C1 to C5) and in its first RTL by its bench (C6), faults found
in the 150 MHz change plan of release 2.0 (S1 to S5) and by its bench (S6),
and faults found in the plan of release 2.1, the metal-only revision of
release 2.0 (M1 to M5). Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A later
change to the architecture is reviewed the same way and adds rows. A row
stays in the table after its fix lands, and its cover must keep passing. A
high fault gives wrong output or lost configuration in normal use, a medium
one does so in a test mode, at a corner or in an error case, and a low one
only erodes a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``spi_cs_n`` high reset the request toggle and the held word. A
       master that raised ``spi_cs_n`` 25 ns after the last SCK edge of a
       write cleared the word before the core had taken it, and the toggle
       falling back read as a second request.
     - High
     - ``spi_cs_n`` resets only the bit counter, the shift register and the
       ``started`` flag. The toggles, the held word and the acknowledge
       synchronizer reset on ``rst_n`` alone.
     - Bench run ``test=spi``: back-to-back SPI register and SRAM writes
       with ``spi_cs_n`` rising 10 ns after the last SCK edge, each read
       back
   * - R2
     - A reset synchronizer clocked by ``spi_sck`` held the SPI domain in
       reset through the first two SCK edges, so the first frame lost two
       command bits. A sequencer that starts ``pat_clk`` with its first beat
       loses beats in the same way.
     - High
     - The SPI domain is released without a synchronizer while SCK is idle,
       timed as recovery. The specification gives the earliest frame beat
       and SPI frame after ``rst_n``.
     - Bench runs ``test=resets`` and ``test=spi_reset``: each reset alone
       in mid-traffic, then an SPI frame 100 ns after ``rst_n`` and a
       pattern frame at the fourth ``pat_clk`` edge
   * - R3
     - A code of the drive and compare states at the end of a slot lost a
       strobe that was followed by compare off in the same slot, and had no
       code for compare mid.
     - High
     - The code is the held drive state and the latest strobe of the slot.
       Return formats use two slots of an x2 or x4 lane, and the
       specification lists the formats of each mode.
     - Model cases in ``model/test_lough_pmx_model.py``. Bench runs
       ``test=x1``, ``test=x2``, ``test=modes`` and ``test=workload``, whose
       scenarios hold every format and symbol pair in x1, x2 and x4
   * - R4
     - The divider was reset on the synchronized frame, whose timing can
       move by one core cycle. ``edge_clk`` then had one period of 7.272 ns
       or 21.8 ns, and the SRAM's functional and SPI cycles swapped during a
       write.
     - Medium
     - The divider runs freely from reset. ``pat_frame`` only selects the
       entry read.
     - Bench runs ``test=resets`` and ``test=link`` (realignment and link
       soft reset in mid-traffic). Every run checks the period of
       ``edge_clk`` on every edge
   * - R5
     - With ``pat_clk`` 100 ppm fast, the write pointer laps the read
       pointer after about 30,000 vectors and a torn timing-set index
       selects the wrong word without any sign.
     - Medium
     - ``pat_clk`` must be locked in frequency to ``clk``. The receiver
       checks pointer distance and frame position, sets a sticky bit, stops
       valid vectors and realigns on the next frame.
     - Bench run ``test=link``: ``pat_frame`` one beat early and one beat
       late, then ``pat_clk`` 2% fast and 2% slow until the slip check
       trips
   * - R6
     - ``spi_miso`` on an output pad without enable drove the shared line
       while ``spi_cs_n`` was high.
     - Medium
     - ``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``, enabled only while
       ``spi_cs_n`` is low.
     - A check in every bench run that ``spi_miso`` is high impedance
       whenever ``spi_cs_n`` is high
   * - R7
     - ``A_BIST_EN`` followed the pad while reads and SPI writes ran, against
       the SRAM's rule of no access in the cycle before and after the
       change, with no Liberty arc to catch it. March data reached the edge
       link.
     - Medium
     - ``bist_en`` is synchronized, access stops first, ``A_MEN`` and
       ``A_BIST_MEN`` are low for one cycle on each side of the change, and
       the edge link sends 0 during BIST.
     - Bench runs ``test=bist`` (entry in mid-traffic, result pins, exit
       and a load 50 ns later) and ``test=bist_fault`` (an injected stuck
       cell in each channel in turn). The assertion
       ``sram_mode_change_idle`` in ``pmx_channel`` checks the SRAM enables
       around every change of ``A_BIST_EN`` in every run, and fails when
       ``A_BIST_EN`` is raised in the first cycle of BIST entry
   * - R8
     - Chains passing from ``clk`` flip-flops into the multiplexed
       ``pat_clk``, ``spi_sck`` or ``clk_half`` trees met a few hundred
       picoseconds of skew at the fast corner against about 0.11 ns of
       clock-to-output. The functional constraints excluded those paths, so
       hold repair never saw them.
     - Medium
     - A lockup latch wherever a chain changes tree, and hold repair with
       the shift constraints as well.
     - Bench run ``test=scan`` on the RTL. Sign-off hold in mode shift at
       the fast corner and the scan shift simulation on the final netlist
       wait for the routed database
   * - R9
     - The SRAM inputs need 1.06 ns (``A_DIN``, ``A_BM``) and 0.89 ns
       (``A_ADDR``) of hold at the slow corner against 0.37 ns of
       clock-to-output, which missed by about 0.7 ns per pin, or about 1,700
       delay cells in the pin channel.
     - Medium
     - ``A_BM`` and ``A_BIST_BM`` are tied high, each SRAM is clocked about
       0.5 ns ahead of its registers, and the remaining hold cells are
       counted in the area.
     - Sign-off hold in mode func at the slow and fast corners, met at the
       SRAM pins in run ``route_grt_repair``, and missed by 2 ps or less at
       two SRAM address inputs at the fast corner in run ``route_margins``,
       with the hold-cell counts in their records
   * - R10
     - The planned registers and cells come to 0.50 mm\ :sup:`2` rather
       than 0.45 mm\ :sup:`2`, which put the planned core at 55.6%.
     - Low
     - A die of about 1,350 um by 4,050 um with a core of about 610 um by
       3,300 um was carried until RTL freeze. The measured area then gave a
       core of 610.08 um by 3,065.58 um at 53%, inside the same die, which
       the pad ring sets.
     - ``scripts/check_floorplan.py`` at first placement: 46.8% (run
       ``place_edge_registers``), and on the final database 52.9% (run
       ``route_margins``)
   * - R11
     - A strobe that overran into a slot holding its own strobe was dropped
       with no sign, so a compare was lost.
     - High
     - The latest strobe by the tie rule is sent and the sticky bit
       ``STATUS.collision[c]`` of the slot's channel is set. The
       specification keeps every strobe's edge time plus offset inside the
       slot, or lets it overrun only into a slot without a compare symbol.
     - Model cases ``test_x4_strobe_collision`` and
       ``test_x1_strobe_collision_across_beats``. Bench runs ``test=x1`` and
       ``test=x2``, which read and clear the collision bits
   * - R12
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) was timed in no mode,
       although test mode joins clock trees that are not balanced, so a
       capture could fail hold.
     - Medium
     - The shift constraints set ``test_mode`` and leave ``scan_en`` free,
       so both shift and capture paths are timed at the scan clock.
     - ``constraints/shift.sdc``, checked by the early sign-off run in CI.
       Sign-off setup and hold in mode shift waits for the routed
       database
   * - R13
     - Overrun events of the last vector before a gap in valid vectors were
       held until the next valid vector and came out after the gap, at the
       wrong time.
     - Medium
     - The merge and its loop advance in every beat. A beat without a valid
       vector has no own actions but still takes the carried events.
     - Model case ``test_x1_overrun_into_beat_without_vector``. Bench run
       ``test=link``: in x4 and again in x1, the last vector before a frame
       error carries a strobe and drive events that overrun, and the first
       beat without a vector must send them. The beats after it must hold
       the drive states until the receiver aligns again
   * - R14
     - ``rst_n`` asserted in the middle of an SPI frame cleared the bit
       counter, so the remaining bits decoded as a new command and could
       write a register.
     - Medium
     - An ``armed`` flag, set at the first SCK edge of a frame and cleared
       only by ``rst_n``, gates every request, so a frame cut by ``rst_n``
       issues nothing to its end.
     - Bench run ``test=spi_reset``: ``rst_n`` pulses for 100 ns after 8
       data bits of a 48-bit SRAM load with SCK running, and the rest of the
       frame is ignored
   * - R15
     - Two mutants of ``pmx_merge`` survived every bench run. One inverted a
       position bit of a strobe on edge 0, the other made the test for two
       or more strobes in a channel's carried events find none. No format
       puts a strobe on edge 0, and a symbol produces at most one strobe, so
       neither a channel's own events nor its carried events can hold two
       strobes. The logic served no function.
     - Low
     - The merge takes strobes from edges 1 and up, takes the one strobe of
       a set without ordering it, and has no ``several_strobes`` field. A
       collision is an own strobe and a carried strobe in one slot. Only a
       scan load can put a strobe on edge 0 or a second strobe into the
       event registers. The strobe test has also lost its term
       ``action[1:0] != 3``, because the format map never produces action
       7, so bit 2 alone marks a strobe.
     - Model cases ``test_x4_strobe_collision`` and
       ``test_x1_strobe_collision_across_beats``. Bench runs ``test=x1`` and
       ``test=x2``, which read and clear the collision bits, and the mutant
       check of sign-off (``runs/mutants.rst``)
   * - R16
     - The SPI read-back stage of the change still selected the result in
       one cycle by the register block's channel number, the band's word by
       ``channel[2:1]`` and the done bit by ``channel``. In run
       ``route_margins`` the failing leg of the read-back path was that
       select from ``u_regs.channel``, which fans out across the core, so
       the band stage left the miss in place.
     - Medium
     - Each band registers a done bit and its read data already qualified
       by it, zero unless a channel of the band finished. The register
       block takes the OR of the four done bits and of the four words, with
       no select by channel. Only the addressed channel can finish while a
       request waits. A read dropped at BIST entry can still finish in its
       channel after the acknowledge and is ignored, because nothing waits.
     - Bench runs ``test=spi`` and ``test=bist``, which write and read back
       SRAM words over SPI. Sign-off setup at the slow corner on the next
       routed database, not yet run
   * - R17
     - The change added 187 flip-flops and 9,588 um\ :sup:`2` to the
       synthesized cell area of the frozen RTL (2,290,412 um\ :sup:`2`,
       buffers and ties aside), which took the planned 53% core utilization
       of the fixed core to about 53.4%.
     - Low
     - The dead logic of R18 is taken out, and R16 drops the select by
       channel. Synthesis with ``flow/synth.tcl`` now gives
       2,280,583 um\ :sup:`2` and 3,289 flip-flops, against
       2,300,000 um\ :sup:`2` and 3,325 before the fix and 3,138 flip-flops
       in the frozen RTL, so the change ends 9,829 um\ :sup:`2` below the
       frozen area.
     - Synthesis log of ``flow/synth.tcl``. Utilization in sign-off and in
       ``scripts/check_floorplan.py`` on the next routed database, not yet
       run
   * - R18
     - No format drives on edge 3 (specification, section Format map), and
       strobes are no longer ordered, so the order bits of every merge slot
       against edge 3 (``order_q[k][5:3]``, 24 flip-flops and 24
       comparators in the two merges) had no reader that any format
       reaches. Edge 0 never strobes, so bit 2 of its action in each
       channel's event register (8 flip-flops) was always 0.
     - Low
     - The merge orders and selects drives on edges 0 to 2 only, three
       order bits per slot, and gathers strobes from edges 1 to 3. Each
       channel holds two action bits for edge 0. Both follow ``EDGES``, and
       the RTL elaborates with ``EDGES`` = 3, 4 and 5. The chain lengths
       change with them (specification, section Scan).
     - Bench runs ``test=x1``, ``test=x2``, ``test=modes`` and
       ``test=workload``, the chain lengths of bench run ``test=scan``, and
       the mutant check of sign-off (``runs/mutants.rst``)
   * - C1
     - The plan said that either soft reset holds ``edge_data`` at 0, but
       only ``CONTROL.datapath_reset`` and BIST drive ``quiet``. Under
       ``CONTROL.link_reset`` a channel that last drove high still shows
       0x2, and a mask write turns its driver off about 8 core periods
       after the request SCK edge, so the planned test expected two
       different things.
     - Medium
     - The mask acts on the held drive states under ``link_reset`` as it
       does in traffic (interface document, section CHANNEL_MASK).
     - Release 1.1 bench run ``test=mask``: a channel driving high is
       masked while ``link_reset`` is held and its nibble turns to 0
   * - C2
     - ``scripts/sim_scan`` and ``scripts/sim_capture`` read the chain
       lengths from the specification's section Scan. With the eight mask
       flip-flops on chain 15 and the table changed, release 1.0's netlist
       no longer matched it and ``make signoff`` failed release 1.0.
     - Medium
     - Every file that release 1.0's build or checks read keeps release
       1.0's content. Release 1.1's chain table is in
       ``eco/channel_mask/doc.patch``, and its netlist checks run in the
       patched copy under ``build/channel_mask/src``.
     - ``make signoff``, which signs off release 1.0 and release 1.1 in one
       run
   * - C3
     - The SPI run wrote all ones to unlisted addresses, 0x05 among them,
       expected 0 back and expected ``ID`` 0x504D5804. On release 1.1 the
       read returns 0xFF, and the mask then zeroes every later beat of the
       run.
     - Medium
     - The patch takes 0x05 off that list, the model gains the register
       and the revision field, and the expected ``ID`` is 0x504D5814.
     - Release 1.1 bench run ``test=spi``
   * - C4
     - The plan put the mask flip-flops beside the output registers. The
       read-back from the south end into the register block then crosses
       the core in one cycle, the shape that missed setup by 1.26 ns in run
       ``route_margins``. Clocked by ``clk_half`` instead, a write whose
       edge 4 is not a ``clk_half`` edge would be acknowledged and lost.
       Release 1.0's ECO stage also leaves every ``clk_half`` endpoint out
       of its multi-corner hold repair.
     - Medium
     - ``CHANNEL_MASK`` stays in the register block beside ``CONTROL``,
       runs to the transmitter beside ``quiet``, is read back locally, and
       its 32 new endpoints are repaired for hold one corner a session.
     - Sign-off setup and hold of release 1.1 in every mode and corner, and
       the slack of the new endpoints in its ECO record
   * - C5
     - SPI requests are at least 16 SCK periods (800 ns, 110 core cycles)
       apart, and a soft reset ends with an SPI write, so no mask write can
       land in the first cycle after a soft reset or after ``rst_n``.
     - Low
     - The mask is written while each reset is held and the first output
       load after release is checked. A second write follows at the
       earliest time that the interface document allows.
     - Release 1.1 bench run ``test=mask``
   * - C6
     - In the first release 1.1 RTL the mask register loaded at edge 4 of
       the write. When edge 4 was also a ``clk_half`` edge, the output
       register took the new mask at that edge in a simulation without
       delays, one beat before the chip, where the ``clk_half`` tree
       arrives after the mask has changed and hold is met. The bench,
       written from the specification, failed 28 of its 61 mask windows.
     - Medium
     - The register block keeps its own copy of the divider phase, and a
       write that falls on a ``clk_half`` edge loads the mask one cycle
       later, so the mask never changes at an output register load and the
       first masked beat is edge 5 or 6 in simulation and on the chip.
     - Release 1.1 bench run ``test=mask``, whose mask writes meet both
       phases of ``clk_half``, and sign-off hold of the mask paths
   * - S1
     - The project's netlist simulations and latency check run the core at
       7.272 ns unless they are given a period, and ``make signoff`` runs
       the functional clock at 10 ns with the slow SDF. A path that misses
       by up to 0.606 ns at 6.666 ns would still pass them. With release
       1.1's design description, sign-off's bench, the sustained x4
       workload and power would also run at 137.5 MHz, and power, drop and
       current density would read 8% low.
     - Medium
     - Release 2.0 has its own design description, with ``clk`` at
       6.666 ns and ``pat_clk`` at 13.332 ns, from which sign-off gives the
       bench its period. Release 2.0's netlist simulations and latency check
       run at 6.666 ns, and their logs state the period.
     - Release 2.0's design description ``flow/speed_150/design.json``.
       Sign-off's bench, power and ``ir`` checks of release 2.0 and the
       project's netlist simulations and latency check at 6.666 ns in run
       ``signoff_full``. Release 2.0's runs with the slow SDF also clock the
       core at 6.666 ns, where release 1.0's take 10 ns
   * - S2
     - A patch that moves a register to close a path has no matching
       register in release 1.1's synthesis. ``equiv`` against that
       synthesis then fails, ``rtl`` checks an RTL that was not built, and
       the chain lengths no longer match release 1.1's chain table.
     - Medium
     - A retiming patch keeps every cycle at the pins and comes with the
       report that calls for it. If one is made, the patched RTL becomes
       release 2.0's reference for ``equiv`` and ``rtl``, the patch carries
       release 2.0's chain table, and release 1.1's bench passes on it
       unchanged.
     - The rule in the fix, with release 2.0's ``equiv``, ``rtl`` and scan
       shift simulation on whichever RTL is the reference. Release 2.0 has
       no retiming patch, because run ``signoff_full`` met 6.666 ns on
       release 1.1's RTL
   * - S3
     - A spare step written into release 1.0's placement script changes a
       script that release 1.0's build reads. A spread rule in the common
       floorplan check fails on the databases of releases 1.0 and 1.1 and
       on CI's globally placed design, which have no spares, and the chain
       rule fails on the spare flip-flops, which are on no chain.
     - Medium
     - A step of release 2.0 alone adds the spares after detailed
       placement. Release 2.0's own floorplan-check settings hold their
       spread and list the spare flip-flops by name as the one exception to
       the chain rule, from the spare step on. ``make signoff`` compares
       release 1.0's final DEF and netlist with the hashes of run
       ``route_eco_upsize`` and fails on a difference.
     - The hash comparison in ``make signoff``, seen to fail once on a
       changed input (``runs/own_checks.rst``), and
       ``scripts/check_floorplan.py`` on the final databases of all three
       releases in ``make signoff``, run ``signoff_clean``
   * - S4
     - A spare cluster has 24 inputs to tie, 22 low and 2 high. With one
       tie cell of each kind per cluster, the tie-low cell drives 22 pins
       against the Liberty fanout limit of 8. The spares are
       ``dont_touch``, so repair leaves the violation and the electrical
       check fails.
     - Low
     - Enough tie cells that none drives more than 8 pins, three
       ``sg13g2_tielo`` and one ``sg13g2_tiehi`` per cluster.
     - Sign-off's ``electrical`` check on release 2.0, and the tie-cell
       rule of ``scripts/check_floorplan.py`` (2 to 8 pins a tie cell), run
       ``signoff_full``
   * - S5
     - Release 2.0's frozen comparison starts from release 1.0's final
       database. In a parallel ``make signoff`` from an empty folder,
       release 2.0 can reach sign-off while release 1.0 is still routing,
       and the check fails on the missing file.
     - Low
     - Release 1.0's final database is a prerequisite of release 2.0's
       sign-off in the Makefile, and the wait is counted in the run time.
     - The Makefile's prerequisite, and one ``make signoff`` from an empty
       folder that builds and signs off all three releases, run
       ``signoff_clean``
   * - S6
     - The scenario generator times its stimulus and its windows of
       expected beats for a 7.272 ns core clock. With release 2.0's design
       description, sign-off runs the locked scenarios at 6.666 ns, and 8 of
       the 12 bench runs fail on misplaced windows and late command tapes
       while the design is correct (found by the bench of release 2.0).
     - Medium
     - Release 2.0's source copy runs the locked generator with its clock
       at 6.666 ns and writes the scenarios again with the locked model. No
       locked file changes.
     - Run ``speed_bench``, which shows the 8 failures with the scenarios
       at 7.272 ns and 12 passes with scenarios at 6.666 ns, and sign-off's
       bench of release 2.0
   * - M1
     - The plan gated the collision bits with the mask register's output.
       A collision reaches the sticky bit one core period before the output
       load that carries its slot, the edge at which a mask write takes
       effect for that load, so the collision was judged by the mask of the
       previous beat. Setting bit 6 at that edge sent 0 in nibble 6 and
       still set ``STATUS.collision[6]``, and clearing it sent the colliding
       strobe with no collision flagged.
     - Medium
     - Each collision bit's set term is gated by the mask's next value, the
       functional D side of the mask flip-flops, at no cell cost. A
       collision is then suppressed exactly when the load that carries its
       slot masks that nibble. The specification derives the edge
       (section Release 2.1).
     - Release 2.1 bench cases ``mask_edge``, which write the mask at the
       edge where a collision reaches the sticky bit, setting and clearing,
       in x1, x2 and x4
   * - M2
     - Release 2.0's design description, ``flow/speed_150/design.json``,
       names release 2.0's copy of the sources. Reused for release 2.1,
       ``rtl`` would fail on every ``ID`` read and masked collision, the
       gate-level bench on ``ID`` 0x504D5824 and the collision bits of the
       mask run, ``bench`` would pass without running the new cases, and
       the capture simulation would mismatch in about two patterns of
       three.
     - High
     - Release 2.1 has its own design description with release 2.0's
       clocks, naming its patched copy of the sources, whose scenarios are
       generated at 6.666 ns. Its scripts run in that copy.
     - ``eco/metal_150/design.json``, with release 2.1's ``rtl``,
       ``bench`` and gate-level checks and ``scripts/sim_capture`` on its
       final netlist
   * - M3
     - The floorplan check fails a spare cell whose output drives a net or
       whose inputs are not tied inside its own cluster. A spare ``mux2``
       used for a collision bit would end release 2.1's scripts with a
       failure, so ``make signoff`` could not pass.
     - Medium
     - Release 2.1's settings of the floorplan check list the used spare
       cells by name. They are still counted and ``dont_touch``, but exempt
       from the tie and open-output rules. The spare flip-flops stay on no
       chain, and a tie net that takes the inputs of a replaced design cell
       keeps the limit of 8 loads.
     - ``scripts/check_floorplan.py`` with release 2.1's settings on its
       final database in ``make signoff``, seen to fail on a used spare
       left off the list
   * - M4
     - The flow's antenna check reads the SRAM view's gate area, and
       release 2.0's ECO stage repaired with a ratio margin of 20%, yet the
       stricter deck marks three nets into SRAM inputs at 247, 214 and 205,
       because it adds the metal inside the SRAM. That internal ratio
       depends on the pin, 54.5 on ``A_ADDR[6]`` (55.4 in the view's
       ``ANTENNAMAXAREACAR``) and 44.3 on ``A_ADDR[0]``, so a target taken
       from ``A_ADDR[0]`` lets through a net at 155.7 that the deck reads
       at about 211.
     - Medium
     - Every net into an SRAM input that the deck marks is repaired by
       jumpers only, aiming at 200 less the largest internal ratio. The
       review took that as 55.4 and the aim as 144. The deck's check traced
       the view's own ratios up to 70.25 (``A_ADDR[5]``, run
       ``metal_deck``), so the aim is 129. The nets come from the deck's
       report on release 2.0's GDS, and the deck runs again on release
       2.1's GDS before sign-off.
     - ``scripts/check_antenna_deck`` on release 2.1's GDS in
       ``make signoff``, which fails on any net over 200, seen to fail on
       release 2.0's GDS
   * - M5
     - Run ``signoff_clean`` recorded only the first 16 digits of release
       2.0's DEF and netlist hashes, and the project's hash check takes
       only full sha256 lines, so the comparison could not be set up from
       the record.
     - Low
     - The full hashes come from a build of release 2.0 at f1933d9 with
       its pinned thread count whose digests start with the recorded
       digits (d4e7ae77ac9ae7be for the DEF, 6ba3d315e59c0987 for the
       netlist), and the record names that build.
     - ``signoff/release_2.0.sha256``, checked by
       ``scripts/check_release_hashes`` in ``make signoff``, seen to fail
       once on a changed input
