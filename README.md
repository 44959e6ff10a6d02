# Lough-PMX

Lough-PMX is the eight-channel pin-mapping and rate-multiplexer chip of a tester pin card, in IHP SG13G2 at 137.5 MHz. It takes one vector per beat of the 32-bit pattern link on its west edge, routes the vector's eight symbols to eight channels through a pipelined Benes network, turns each symbol and its timing set (read from one 256x48 SRAM per channel) into timed drive and compare events, and interleaves the channels into lanes at single, double or quad rate. The edge link on the east edge carries one 4-bit slot code per channel and beat. Configuration and SRAM loading go through an SPI slave, and memory BIST and 16 scan chains are written in the RTL. The die carries 96 pads on a 3:1 outline.

Release 1.1 adds a per-channel output mask (`CHANNEL_MASK`) for multi-site test, built as a functional ECO on release 1.0's routed database.

Release 2.0 is the 150 MHz grade, for pin cards that send 75 million vectors a second. It is release 1.1's RTL implemented again from synthesis at a core period of 6.666 ns, on release 1.0's die, pad ring and pin order, with 44 clusters of spare cells for later metal-only changes.

Release 2.1 is a metal-only revision of release 2.0 through its spare cells: `ID` reads revision 2, and a strobe collision in a slot that the mask turns off no longer sets `STATUS.collision`. It also repairs the three nets into SRAM inputs that the stricter antenna deck marked on release 2.0. Every base layer is release 2.0's.

Releases 1.0.2, 1.1.1 and 2.0.1 are releases 1.0, 1.1 and 2.0 with every SRAM input that comes within 5 of the stricter antenna deck's limit of 200 lifted onto a jumper, so that the metal inside the SRAMs and the route together stay under it (section Antennas at the SRAM inputs). Releases 1.0.2 and 2.0.1 change only metal and vias, and release 1.1.1 is release 1.1's ECO made again on release 1.0.2. The table of releases gives their verdicts.

Releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1 are releases 1.0.2, 1.1.1, 2.0.1 and 2.2 with the core ring's TopMetal2 lines spaced for the layout rule TM2.bR, which every earlier release breaks in two places (section TopMetal2 space of the core ring, and Known issues). Only TopMetal2 changes, in the final stage, so cells, netlists and every other layer are those of the release before, and release 1.1.2 is release 1.1's ECO made again on release 1.0.3. `make signoff` builds these four and runs their sign-off, and the table of releases gives their verdicts.

Release 2.2 is the 150 MHz grade laid out again from synthesis, with release 2.1's function and four faults mended: a datapath reset or BIST entry at a `clk_half` edge, a `FRAME_LENGTH` write in traffic, `rst_n` falling at an SRAM access, and the missing bound of `bist_en`. `ID` reads revision 3. Releases 1.0 to 2.1, releases 1.0.2, 1.1.1, 2.0.1, 1.0.3, 1.1.2 and 2.0.2 among them, carry all four faults, and section Release 2.2 of the specification and of the interface document give their outcomes at the pins.

![Release 2.2, run rev3_second, with the spare clusters and the jumpered nets marked](doc/images/lough_pmx_150_rev3.png)

The picture is release 2.2's final database of run `rev3_second` (SRAMs green, standard and filler cells purple, the grid in orange, pads and bond pads around the edge, signal wires not drawn). The spare cells are marked in red, in the 44 clusters of release 2.0's plan, and the wires of the 10 nets that the stage after the ECO jumpered, 8 SRAM inputs and 2 nets that the flow's check marked after them, are drawn in blue (`make rev3-picture`). The pictures of releases 1.1, 2.0 and 2.1 are `doc/images/lough_pmx_channel_mask_routed.png` (`make eco-picture`), `doc/images/lough_pmx_150_spares.png` (`make speed-picture`) and `doc/images/lough_pmx_150_metal.png` (drawn at commit 1596d1b).

## Releases

| Release | Scripts | Run | Verdict |
|---|---|---|---|
| 1.0 | 3ddc7b7 | `route_eco_upsize` | SIGNOFF PASS, and PASS with `--release` (30 checks) |
| 1.0.1 | 04678ad | `route_rebuild` | SIGNOFF PASS, and PASS with `--release` (30 checks); database identical to 1.0 |
| 1.1 | 87197bf | `eco_mask` | SIGNOFF PASS, and PASS with `--release` (31 checks) |
| 2.0 | f1933d9 | `signoff_full`, `signoff_clean` | SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks) |
| 2.1 | 29b2b23 | `metal_eco`, `signoff_metal` | SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks) |
| 2.2 | 20c2001 | `rev3_second`, `signoff_rev3` | SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks) |
| 1.0.2 | 25d2146 | `antenna_jumpers` | SIGNOFF PASS (29 checks), and PASS with `--release` (30 checks) |
| 1.1.1 | 25d2146 | `antenna_jumpers` | Not signed off while its row in `signoff/pending` stands: the project's stricter antenna deck marks the input of `eco_load_buffer_2` at 200.5 against 200, so its scripts end "9 passed, 1 failed"; SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks) |
| 2.0.1 | 25d2146 | `antenna_jumpers` | SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks) |
| 1.0.3 | 4fda3ef | `ring_spacing` | SIGNOFF PASS (29 checks), and PASS with `--release` (30 checks); scripts "11 passed, 0 failed" |
| 1.1.2 | 4fda3ef | `ring_spacing` | Not signed off while its row in `signoff/pending` stands: the stricter antenna deck marks the input of `eco_load_buffer_2` at 200.5 against 200, as on release 1.1.1, so its scripts end "10 passed, 1 failed"; SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks) |
| 2.0.2 | 4fda3ef | `ring_spacing` | SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks); scripts "11 passed, 0 failed" |
| 2.2.1 | 4fda3ef | `ring_spacing` | SIGNOFF PASS (30 checks), and PASS with `--release` (31 checks); scripts "12 passed, 0 failed" |

Release 1.0's RTL is locked. `make gds` and `make signoff` build release 1.0.3, whose stages up to the ECO are release 1.0's and whose antenna stage is release 1.0.2's: in run `antenna_jumpers` the final DEF and netlist written from the ECO's database, before the antenna stage, equalled those of run `route_eco_upsize`, and in run `ring_spacing` those written from the antenna stage's database by release 1.0.2's final stage equalled release 1.0.2's. Release 1.0.1 changes only the hand-off and the records: the timing models give `edge_clk` from `clk`, `make handoff` compares every arc of the models with the netlist's timing (`scripts/compare_models`), and the integration notes give `edge_data` from the netlist, because the timing-model writer gives it no arc. Run `route_rebuild` built release 1.0 once from an empty folder with `make signoff THREADS=8`, and its final DEF and netlist are byte for byte those of `route_eco_upsize`, so every figure of the release 1.0 column below holds for it too (`runs/route_rebuild.rst`). Release 1.1 is the channel-mask ECO of `eco/channel_mask/`, signed off with `signoff/lough_pmx_channel_mask.toml` (`runs/eco_mask.rst`).

Release 2.2 replaces release 2.1 as the delivered 150 MHz grade, and `make signoff` builds release 2.2.1, release 2.2 with the narrowed ring line, in its place. Release 2.1's layout scripts (`eco/metal_150/eco.tcl`, `settings.tcl`, `sram_antennas.tcl`, `design.json` and `rules.mk`) stay in the tree outside the build and CI, and they run at commit 1596d1b, where `make metal-gds` and `make signoff-lough_pmx_150_metal` build and sign off release 2.1. Release 2.1's RTL, bench, model and scenario patches are part of release 2.2's sources.

The tags `v1.0`, `v1.0.1`, `v1.1`, `v2.0`, `v2.1`, `v2.2`, `v1.0.2`, `v1.1.1`, `v2.0.1`, `v1.0.3`, `v1.1.2`, `v2.0.2` and `v2.2.1` do not travel with the branch, so this table keeps each release's commit.

Release 1.1 is signed off. Run `eco_mask` continued the folder of `route_rebuild` with one `make signoff THREADS=8 SIGNOFF_ARGS=--record` at release 1.1's commit: no release 1.0 stage ran again, release 1.0 passed its sign-off and scripts again ("9 passed, 0 failed"), and release 1.1 was built on release 1.0's final database and ended SIGNOFF PASS with 30 checks and "9 passed, 0 failed". Its release run, `signoff run signoff/lough_pmx_channel_mask.toml --release` in its own `--out`, ends SIGNOFF PASS with 31 checks, `record` included. `signoff/pending` was empty at that commit. Sign-off's notes on both releases: the kit's extra DRC rules are not run for a release of over 10,000 cells, and the antenna check cannot judge the inputs of the output pads and bond pads, whose LEF gives no gate area. The hand-off views of each release were written by `make handoff` from its own final database (`HANDOFF_RUN=route_rebuild` and `eco_mask`), `scripts/compare_models` passed on both, and none of them is committed. Release 1.1's pinout equals release 1.0's.

Release 2.0 is signed off with `signoff/lough_pmx_150.toml`, which takes the specification's limits at a core period of 6.666 ns and starts its `frozen` comparison from release 1.0's final database. Run `signoff_full` was one `make signoff SIGNOFF_ARGS=--record` from an empty folder at commit 1d55017. Release 1.0's final DEF and netlist equalled the recorded hashes, and releases 1.0, 1.1 and 2.0 each ended SIGNOFF PASS (29, 30 and 30 checks). The project's scripts passed on releases 1.0 and 1.1, and on release 2.0 the floorplan check failed 39 spare flip-flops that the tree builder had put on clock leaves of their own. The check's rule was wrong, and commit f1933d9 fixed it (`runs/signoff_full.rst`). Run `signoff_clean` repeated the whole `make signoff` from an empty folder at that commit: release 1.0's hashes matched again, release 2.0's final DEF and netlist equalled those of `signoff_full` byte for byte, and all three releases ended SIGNOFF PASS with their scripts passing, "9 passed, 0 failed" each (`runs/signoff_clean.rst`). `signoff/pending` was empty at that commit. Release 2.0's release run, `signoff run signoff/lough_pmx_150.toml --release` in its own `--out` on the database of `signoff_full`, ends SIGNOFF PASS with 31 checks, `record` included. Sign-off's notes are release 1.0's. `make handoff HANDOFF_RUN=signoff_full`, with the settings and folders that `make speed-handoff` gives it, wrote release 2.0's hand-off views from the final database of `signoff_full`, `scripts/compare_models` passed on all 165 arcs at each corner, and release 2.0's pinout equals release 1.0's. The timing models of every release are now written without the board's driving cell, as the integration notes describe, and those of releases 1.0 and 1.1 were written again from the final databases of `signoff_full` and passed the same comparison. The stricter copy of the kit's antenna deck that `signoff help closing` gives marks three nets into SRAM inputs in release 1.0 (ratios 240, 238 and 202) and three in release 2.0 (247, 214 and 205), against the limit of 200. Sign-off's `antenna` check, which reads no gate area inside the SRAMs, passes them (`runs/signoff_full.rst`). Release 2.1 repairs release 2.0's three, and releases 1.0.2, 1.1.1 and 2.0.1 repair them and every SRAM input near the limit.

Release 2.1 is the metal-only ECO of `eco/metal_150/` on release 2.0's final database, signed off with `signoff/lough_pmx_150_metal.toml`. That configuration takes the specification's limits of the 150 MHz grade, compares the final netlist with the synthesis of release 2.1's RTL (`equiv`) and with that RTL (`rtl`), and starts its `frozen` comparison from release 2.0's final database, keeping ports, pins, pin order, outline, clock tree and base layers, with TopMetal1 and TopMetal2 held; its goals are no cell added, moved, removed or resized. Run `metal_eco` built release 2.1 on release 2.0's final database of `signoff_clean` with `make metal-gds` and signed it off with `make metal-steps SIGNOFF_ARGS=--record`: SIGNOFF PASS with 30 checks, and the project's scripts passed, "11 passed, 0 failed", the stricter deck and the front-end comparison included (`runs/metal_eco.rst`). Run `signoff_metal` was one `make signoff SIGNOFF_ARGS=--record` from an empty folder for all four releases: releases 1.0 and 2.0 equalled their recorded hashes, release 2.1's final DEF and netlist equalled those of `metal_eco` byte for byte, and every release ended SIGNOFF PASS with its scripts passing, in 152 minutes (`runs/signoff_metal.rst`). `signoff/pending` was empty at that commit. Release 2.1's release run, `signoff run signoff/lough_pmx_150_metal.toml --release` in its own `--out` on the database of `metal_eco`, ends SIGNOFF PASS with 31 checks, `record` included. `make metal-handoff HANDOFF_RUN=metal_eco` wrote release 2.1's hand-off views, `scripts/compare_models` passed on all 165 arcs at each corner, and its pinout equals release 1.0's.

Release 2.2 is laid out again from synthesis and signed off with `signoff/lough_pmx_150_rev3.toml`, which takes the specification's limits of the 150 MHz grade, compares the final netlist with the synthesis of release 2.2's RTL (`equiv`) and with that RTL (`rtl`), and starts its `frozen` comparison from release 2.0's final database, keeping ports, pins, pin order and outline. Run `rev3_second` built it with `make rev3-gds` and signed it off with `make signoff-lough_pmx_150_rev3 SIGNOFF_ARGS=--record`: SIGNOFF PASS with 30 checks, and the project's scripts passed, "11 passed, 0 failed", the stricter antenna deck and the bound of `bist_en` (slack +1.715 ns at the slow corner on sign-off's extraction) included (`runs/rev3_second.rst`). Run `signoff_rev3` was then one `make signoff` in the same folder, with every database built: no stage ran again but release 1.1's ECO steps up to its ECO database, which came out the same, so its final database was not written again (`runs/signoff_order.rst` gives the cause); releases 1.0 and 2.0 equalled their recorded hashes, and releases 1.0, 1.1, 2.0 and 2.2 ended SIGNOFF PASS with their scripts passing, `record` included, in 56 minutes (`runs/signoff_rev3.rst`). Run `signoff_order` was the first `make signoff` from an empty folder since then. At commit 36e7247, release 2.0's final DEF and netlist differed from its recorded hashes, and release 2.2's from those of `rev3_second`, because release 2.0's step before repair made the register read buffers in an order that changed from run to run. From commit 1e83484 each release's make rules name that order (`READ_DRIVER_ORDER`), and in the same folder both releases were then built again byte for byte as signed off, their GDS equal but for the dates that it records; releases 1.0, 1.1, 2.0 and 2.2 ended SIGNOFF PASS with their scripts passing (`runs/signoff_order.rst`). A build of release 2.0 or 2.2 at an earlier commit may not repeat its signed-off database. `signoff/pending` was empty at that commit. Release 2.2's release run, `signoff run signoff/lough_pmx_150_rev3.toml --release` in its own `--out` on the database of `rev3_second`, ends SIGNOFF PASS with 31 checks, `record` included. The first full layout of release 2.2 (run `rev3_build`) missed recovery from `rst_n` by 0.916 ns, a capture simulation with the slow SDF and the stricter antenna deck on 8 SRAM inputs (`runs/rev3_build.rst`). `make rev3-handoff HANDOFF_RUN=rev3_second` wrote release 2.2's hand-off views, `scripts/compare_models` passed on all 167 arcs at each corner, now with the release's own constraints, and its pinout equals release 1.0's.

The stricter antenna deck of `signoff help closing` is the project's own check of the metal inside the SRAMs, which sign-off's `antenna` check passes because it reads no metal inside them: `scripts/check_antenna_deck` runs it on a GDS, traces each marked gate to its SRAM pin and net, and fails on any ratio over 200. It failed on release 2.0's GDS with the three recorded nets (`runs/metal_deck.rst`) and marks nothing on the GDS of releases 2.1, 2.2, 1.0.2, 2.0.1, 1.0.3, 2.0.2 and 2.2.1. On those of releases 1.1.1 and 1.1.2 it marks one buffer input (section Antennas at the SRAM inputs). `scripts/compare_front_end` compares every front-end layer of release 2.1's GDS with release 2.0's by shapes, because sign-off's `frozen` check reads databases and not the GDS fill; it failed on a copy of release 2.0's GDS with one moved cell and passes on release 2.1's, which differs from release 2.0's only in Metal1 to Metal5, Via1 to Via4 and their fill.

## Antennas at the SRAM inputs

The flow's antenna check reads the gate area that the SRAM's LEF gives each input, and not the metal inside the SRAM, which the stricter deck adds. An SRAM input's figure in the deck is the flow's cumulative ratio of its net plus the pin's own ratio (`ANTENNAMAXAREACAR` in the LEF, up to 70.25), within a few units (`runs/metal_deck.rst`, `runs/antenna_jumpers.rst`). The stage after the ECO, `flow/antennas.tcl` (`make antennas`, database `6_1_antennas.odb`), adds the two for every SRAM input net, lifts each net over 195 off its SRAM pins onto a jumper (`flow/jumpers.tcl`), routes those nets again in detail, and checks every SRAM input net again on the new routes. It stops with an error when a net stays over 195 after three rounds, when a net to be lifted has no global route, or when the cell count changes. It adds no cell, and only metal and vias change: those of the lifted nets, and those of nearby nets, clock nets among them, that the detailed router routes again. Releases 1.0.2 and 2.0.1 run it on their ECO's database and release 1.1.1 on its ECO's, and release 2.2's own stage after the ECO runs the same procedures at 200. `scripts/check_antenna_deck` runs in the sign-off steps of every release that `make signoff` builds.

Run `antenna_jumpers` (flow figures, route and SRAM ratio added):

| Release | SRAM input nets over 195 | Worst before | Worst after | Nets whose wires changed | Stricter deck on the GDS |
|---|---|---|---|---|---|
| 1.0.2 | 6 | 240.0 (`net6357`, channel 6's `A_BIST_ADDR[7]`) | 194.5 | 158, 100 of them clock nets; cells, pins and grid as release 1.0 | no item (11.0 min) |
| 1.1.1 | 0 after its ECO, which keeps release 1.0.2's jumpers | 194.5 (`net6000`) | 194.5 | none in the stage | fails: the input of the ECO's `eco_load_buffer_2` on `u_core.band_done[0]` at 200.5 against 200, its two gates on Metal4 to TopMetal2, 8 items (13.2 min) |
| 2.0.1 | 6 | 246.7 (`net6538`, channel 6's `A_BIST_ADDR[6]`) | 190.7 | 152, 103 of them clock nets; cells, pins and grid as release 2.0 | no item (10.8 min) |

Run `ring_spacing` ran the same stage again on releases 1.0.3, 1.1.2 and 2.0.2 with the same figures, and the stricter deck gave the same verdicts on their GDS: no item on releases 1.0.3, 2.0.2 and 2.2.1, and on release 1.1.2 the same 8 items at the input of `eco_load_buffer_2`.

## TopMetal2 space of the core ring

The core ring's north and south sides hold VDD and VSS side by side in TopMetal2, each line 10 um wide and the two 2 um apart over 638 um (`flow/pdn.tcl`). That meets TopMetal2's minimum space (TM2.b, 2 um) but breaks TM2.bR of the layout rules: beside a line wider than 5 um, over a parallel run of more than 50 um, the space is at least 5 um. Every release before 1.0.3, 1.1.2, 2.0.2 and 2.2.1 breaks it in these two places (section Known issues).

The final stage (`flow/finish.tcl`, with `flow/ring.tcl`) finds each pair of supply rectangles of different nets in TopMetal2 that breaks the rule, narrows the line farther from the die's centre on its inner edge until the space is 5 um, and keeps the line's full width over each TopVia2 array and each TopMetal2 shape of its net that reaches the trimmed strip. It does so in the special wire and in the `VDD` port's pin, which repeats the grid's shapes. It reads the rule's three values from the kit's deck, stops if a trimmed line would be 5 um wide or less, and finds nothing to trim in a database that it has trimmed. In each release it narrows VDD's two lines from 10 to 7 um and keeps 10 tabs on each: the TopVia2 arrays of VDD's 8 TopMetal1 straps, 5 um wide, and the two corners, which lie beyond the VSS line's ends.

Sign-off's `drc` check runs the kit's deck, which codes TM2.bR as a separation between TopMetal2 and its wide part, and that finds nothing between two wide lines of the same layer: the sign-off of every earlier release passed with the rule broken. `scripts/check_topmetal2_spacing` stands in for the rule. It measures the space of TopMetal2 itself on a GDS and marks each pair of facing edges less than 5 um apart over a run of more than 50 um of which one edge lies on a line wider than 5 um. It runs in the sign-off steps of every release that `make signoff` builds. `make test` runs it on nine line pairs on either side of each of the rule's bounds (`tests/cases/topmetal2_lines.py`), and on the power grid's GDS before and after the trim, where it must fail and then pass. On the final DEFs of releases 1.0.2, 2.0.1 and 2.2, written again and streamed in run `ring_spacing`, it marks 2.00 um over 638.08 um at the two places that section Known issues gives for each, and nothing else.

## Known issues

What the layout rules or the specification's limits call for and sign-off does not show, under the names that a full check gives them:

| Item | Releases that carry it | Mended in |
|---|---|---|
| `lough_pmx:drc:rule/TM2.bR`: the core ring's TopMetal2 lines 2 um apart over 638 um, at (675.12, 476.40) and (675.12, 3571.98) | 1.0, 1.0.1 and 1.0.2 | 1.0.3 |
| `lough_pmx_channel_mask:drc:rule/TM2.bR`: the same two places | 1.1 and 1.1.1 | 1.1.2 |
| `lough_pmx_150:drc:rule/TM2.bR`: the same lines at (675.12, 419.70) and (675.12, 3628.68) | 2.0, 2.0.1, and 2.1, which keeps release 2.0's TopMetal2 | 2.0.2 |
| `lough_pmx_150_rev3:drc:rule/TM2.bR`: the same two places as release 2.0's | 2.2 | 2.2.1 |

## Targets and results

The release 1.0.3, 1.1.2, 2.0.2 and 2.2.1 columns are run `ring_spacing`, and the limits of releases 2.0.2 and 2.2.1 are those of release 1.0.3 at a core period of 6.666 ns. Their sign-off figures equal those that run `antenna_jumpers` gave releases 1.0.2, 1.1.1 and 2.0.1 and run `rev3_second` release 2.2, so a row that names one of those runs gives figures that this run did not measure again. The figures of releases 1.0, 1.1 and 2.0 as first signed off are in runs `route_eco_upsize`, `eco_mask` and `signoff_full` and in the run table. The release 2.1 column is run `metal_eco` (and `signoff_metal`, which gave the same figures), with release 2.0's limits; the slack of its new paths is the flow's, one corner a session on the ECO's extraction read with sign-off's capacitance scale. A row that names another run says so.

| Target | Limit | Release 1.0.3 | Release 1.1.2 | Release 2.0.2 | Release 2.1 | Release 2.2.1 |
|---|---|---|---|---| --- | --- |
| Setup in func and bist at the slow corner | 7.272 ns in 1.0.3 and 1.1.2; 6.666 ns in 2.0.2, 2.1 and 2.2.1 | +0.539 ns (`u_core.u_regs.address[1]` to `word[9]`) | +0.339 ns (`u_core.u_regs.address[1]` to `word[2]`) | +0.087 ns (`u_core.u_mbist.element[0]` to channel 1's `u_collar.bist_addr[5]`); register read +0.53 ns in run `signoff_full` | +0.086 ns (release 2.0's BIST address path); collision bits +0.30 ns and ID bits +0.51 ns (flow extraction) | +0.254 ns (`u_core.u_mbist.sram_bist_en_reg` to channel 4's word clock gate) |
| Setup in shift at the slow corner | 40 ns | +6.823 ns | +6.805 ns | +6.845 ns | +6.845 ns | +6.954 ns |
| Hold, every mode, slow, typical and fast | 0 ns | +0.039 ns (func and bist, fast, `u_core.u_merge_1.code_q[5]` to `u_core.u_link_tx.out_data[25]`); +0.063 ns (shift, fast) | +0.037 ns (func and bist, fast, release 1.0's path into `out_data[25]`); +0.061 ns (shift, fast) | +0.082 ns (func, bist and shift, fast, `u_core.u_regs.word[5]` to channel 3's SRAM) | +0.083 ns (func, bist and shift, fast); collision bits +0.26 ns and ID bits +0.11 ns at the fast corner (flow extraction) | +0.085 ns (shift, fast, `u_core.u_spi.req_data[22]` to `word[22]`); +0.099 ns (func and bist, fast) |
| Clock slew at the typical corner | 150 ps | 113.7 ps | 114.1 ps | 62.4 ps | 62.4 ps | 86.9 ps |
| Port registers against their mean arrival | 3% of the period or 500 ps | 0.380 ns (shift, at most 1.2 ns) | 0.385 ns (shift, at most 1.2 ns) | 0.408 ns (shift, at most 1.2 ns); 0.246 ns in func (at most 0.5 ns) | 0.408 ns (shift, at most 1.2 ns) | 0.482 ns (shift, at most 1.2 ns); 0.353 ns in func (at most 0.5 ns) |
| Slew, capacitance, fanout | Liberty's and the SDC's | no miss at any corner | no miss at any corner, with 3 load buffers of the ECO (312.3 fF on `u_core.band_done[3]` without them) | no miss at any corner | no miss at any corner | no miss at any corner |
| Antennas | the kit's ratios, 200 on Metal2 | no net over; the stricter deck marks none, after jumpers on 6 SRAM inputs | no net over; the stricter deck marks one input at 200.5 against 200, that of the load buffer `eco_load_buffer_2`, and no SRAM input | no net over; the stricter deck marks none, after jumpers on 6 SRAM inputs | no net over; the stricter deck marks none (247.0, 213.6 and 204.7 on release 2.0) | no net over; the stricter deck marks none, after jumpers on 8 SRAM inputs |
| Throughput | at most 2.0 core cycles per vector | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Latency, elastic-buffer read to edge-link register | at most 14 core cycles | 10 in x1, x2 and x4 | 10 in x1, x2 and x4 | 10 in x1, x2 and x4, at 6.666 ns | 10 in x1, x2 and x4, at 6.666 ns | 10 in x1, x2 and x4, at 6.666 ns |
| Placed size | about 31,000 cells | 22,923 cells, fillers aside (17,282 logic cells) | 23,030 cells, fillers aside (17,331 logic cells) | 23,967 cells, fillers aside (17,331 logic cells, 704 spare and tie cells) | 23,967 cells, fillers aside, as release 2.0 (0 added, moved, removed or resized) | 23,982 cells, fillers aside (17,341 logic cells, 704 spare and tie cells) |
| Spare cells | about 44 clusters, tie cells driving at most 8 pins | none | none | 44 clusters, 528 spare cells and 176 tie cells, 9,580 um2; tie cells drive 2 to 8 pins | 16 of 528 used in clusters 31, 32 and 33; 512 left | release 2.0's 44 clusters, 528 spare cells and 176 tie cells; none used |
| Core utilization | 53% | 52.2% | 52.3% | 51.3% of a core of 610.08 by 3,178.98 um | 51.3%, release 2.0's cells | 51.3% of release 2.0's core |
| Die | 1,350 um by 4,050 um, at most 5,467,500 um2 | 5,467,500 um2, 3.0 to 1 | the same outline, pins and pin order (`frozen`) | the same outline, pins and pin order as release 1.0 (`frozen`) | release 2.0's outline, pins, pin order and base layers (`frozen`) | release 2.0's outline, pins and pin order (`frozen`) |
| Signal wire on TopMetal1 and TopMetal2 | 0 um | 0 um | 0 um | 0 um | 0 um (grid held by `frozen`) | 0 um |
| Scan | 16 chains of about equal length | 159 to 264 flip-flops, 3,289 in all | 159 to 264 flip-flops, 3,299 in all (chain 15: 245) | release 1.1's chains; spare flip-flops on none | release 2.0's chains; spare flip-flops on none | 159 to 264 flip-flops, 3,302 in all (chain 1: 174, chain 7: 166); spare flip-flops on none |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.7% of branches | 98.8% of lines, 98.75% of branches | 98.8% of lines, 98.75% of branches | 98.8% of lines, 98.75% of branches | 98.7% of lines, 98.5% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) |
| Power at the sustained x4 workload, slow corner |  | 58.4 mW, of which 26.3 mW in the pads and 9.0 mW in the SRAMs | 58.5 mW, of which 26.3 mW in the pads and 9.0 mW in the SRAMs | 66.8 mW at 150 MHz, of which 28.7 mW in the pads and 9.9 mW in the SRAMs | 66.8 mW at 150 MHz, of which 28.7 mW in the pads and 9.9 mW in the SRAMs | 66.9 mW at 150 MHz, of which 28.7 mW in the pads and 9.9 mW in the SRAMs |
| Static IR drop at peak power | 1.6% per core rail | 0.25% (2.7 mV) on VDD, fed at all six pads | 0.25% (2.7 mV) on VDD | 0.27% (2.9 mV) on VDD | 0.27% (2.9 mV) on VDD | 0.30% (3.2 mV) on VDD |
| Current density at 1.25 times peak power | 70% of the DC limit | worst wire 36.4%, worst pad 50.1% of the bound | worst wire 36.3%, worst pad 50.2% of the bound | worst wire 51.3%, worst pad 59.4% of the bound | worst wire 51.3%, worst pad 59.5% of the bound | worst wire 51.1%, worst pad 59.7% of the bound |
| Global-route overflow | 0 | 0 | 0 | 0 | 0 (incremental route of the changed nets) | 0 |
| DRC, density rules included | no violation | none | none | none | none | none |
| TopMetal2 space beside wide lines (TM2.bR), `scripts/check_topmetal2_spacing` | 5 um beside a line wider than 5 um over a run of more than 50 um | none | none | none | not run; release 2.0's two places, since release 2.1 keeps release 2.0's TopMetal2 | none |
| LVS | every pin and port on its net | pass | pass | pass | pass | pass |
| Scan, capture, BIST and reset simulations on the final netlist | pass | pass, with no delays and with the slow and fast SDF | pass, with no delays and with the slow and fast SDF (scan shift through chain 15 of 245) | pass at 6.666 ns, with no delays and with the slow and fast SDF | pass at 6.666 ns, with no delays and with the slow and fast SDF | pass at 6.666 ns, with no delays and with the slow and fast SDF |

The ECO's own goals (`signoff/lough_pmx_channel_mask.toml`) and figures, which release 1.1.2 in run `ring_spacing` repeated from release 1.1.1 in run `antenna_jumpers`:

| Goal | Bound | Release 1.1.2 |
|---|---|---|
| Release 1.0 cells moved | 0 | 0 |
| Release 1.0 logic cells removed | 0 | 0 |
| Cells added | at most 98, twice the 49 that the patched RTL's synthesis adds | 73: the 70 of run `eco_mask` (49 of the patch, 1 buffer for a register output at its fanout limit, 5 buffers and 15 delay cells of repair) and 3 load buffers on `u_core.band_done[0]`, `u_core.band_done[3]` and `net6216`; 34 antenna diodes besides |
| Nets routed again | recorded | 440 (sign-off's count, the clock trunks included) |
| Worst slack of the 32 new `clk_half` endpoints (`out_data`) | 0 | not read in runs `antenna_jumpers` and `ring_spacing`; run `eco_mask` gave setup +3.374 ns (slow) and hold +0.711, +0.386 and +0.185 ns (slow, typical, fast) |

Release 2.1's own goals (`signoff/lough_pmx_150_metal.toml`) and figures, run `metal_eco`:

| Goal | Bound | Release 2.1 |
|---|---|---|
| Cells added, moved, removed and resized | 0 each | 0 each |
| Spare cells used | recorded | 16: an inverter, multiplexer and NOR of cluster 31; the AOI, both inverters, the multiplexer, a NAND and both NORs of cluster 32; the `buf_4`, both inverters, the multiplexer and both NORs of cluster 33 |
| Design cells replaced | recorded | 2, left in place with their outputs open (`u_core.u_regs.gate$449` and `gate$435`) |
| Nets routed again | recorded | 195 (sign-off's count, moved neighbours and clock trunks included); 48 by the ECO: 44 changed nets, the 3 jumpered SRAM inputs and 1 collision net jumpered after the detailed route |
| Antenna ratio of the repaired SRAM inputs, stricter deck | 200 | before 247.0, 213.6 and 204.7 (run `metal_deck`); none marked, about 59.7, 127.1 and 22.5 from the flow's ratios |
| Same nets, flow's unprotected cumulative ratio | 129 (200 less the SRAM's own 70.25) | before 192.7, 144.3 and 194.5; after 5.6, 58.2 and 12.7 |
| Slack of the new register paths, func, flow extraction | 0 | setup +0.297 ns (`collision_sticky[7]`, slow) and +0.511 ns (`word[4]`, slow); hold +0.257 ns (`collision_sticky[4]`, fast) and +0.106 ns (`word[4]`, fast) |

Runs are listed in `runs/index.rst`, with a record of each.

## Using the repository

The tools the project needs are Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is configured in `signoff/lough_pmx.toml` for release 1.0, `signoff/lough_pmx_channel_mask.toml` for release 1.1, `signoff/lough_pmx_150.toml` for release 2.0 and `signoff/lough_pmx_150_rev3.toml` for release 2.2 (`signoff/lough_pmx_150_metal.toml` holds release 2.1's, which runs at commit 1596d1b). The kit is read in place from `$PDK_ROOT/ihp-sg13g2` and `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is

    make test

which runs the model's cases, the latency check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan and scan rules of `scripts/check_floorplan.py`, then `scripts/check_topmetal2_spacing` on the line pairs of `tests/cases/topmetal2_lines.py` and on the power grid's GDS before and after `flow/ring.tcl` narrows its ring line (`tests/ring/trim_pdn.tcl`), then release 1.1's model cases and `signoff run --only lock,design,bench` on its configuration, and then release 2.0's `signoff run --only lock,design,bench` (the bench at 150 MHz), its flow through detailed placement with the spare cells, `signoff run --early` on that database and the floorplan check with release 2.0's settings, and last release 2.2's patched sources, its model cases, `scripts/check_bist_en_bound` on its synthesized netlist, `signoff run --only lock,design,bench` on its configuration, its flow through detailed placement, `signoff run --early` on that database and the floorplan check. It ends with a line of passed and failed steps. `.ci/run` installs what it needs and calls it.

`make signoff` builds releases 1.0.3, 1.1.2, 2.0.2 and 2.2.1 and runs their sign-off (below, 1.0, 1.1, 2.0 and 2.2 name the releases as `make signoff` builds them now). Releases 1.0, 2.0 and 2.2 build side by side, release 1.0 at 8 threads and releases 2.0 and 2.2 at `SPEED_THREADS` and `REV3_THREADS` (7 each unless given). Release 1.0's final DEF and netlist are first compared with the hashes of run `ring_spacing` in `signoff/release_1.0.3.sha256` (`scripts/check_release_hashes`), and a difference fails the run. Release 1.1 is then built as an ECO on release 1.0's final database and signed off, because it times the nets that it leaves alone on release 1.0's sign-off extraction. Release 2.0's sign-off waits for release 1.0's final database, which its `frozen` check compares with, and compares release 2.0's final DEF and netlist with the hashes of run `ring_spacing` in `signoff/release_2.0.2.sha256`. Release 2.2's sign-off also waits for release 2.0's final database, which its `frozen` check compares with, and compares release 2.2's final DEF and netlist with the hashes of run `ring_spacing` in `signoff/release_2.2.1.sha256`. Each release runs the full `signoff run` (into `build/signoff/lough_pmx`, `build/signoff/lough_pmx_channel_mask`, `build/signoff/lough_pmx_150` and `build/signoff/lough_pmx_150_rev3`), the scan, capture, BIST and four-state reset simulations on the final netlist, without delays and with SDF written at the slow and fast corners from sign-off's parasitics, the current-density check on sign-off's supply currents, `scripts/check_floorplan.py` on the final database and the latency check, and ends with a line of passed and failed steps. Every release adds the stricter antenna deck and `scripts/check_topmetal2_spacing` on its GDS, and release 2.2 `scripts/check_bist_en_bound` on its final netlist with sign-off's slow extraction. Release 1.1's, 2.0's and 2.2's simulations and latency check run in their own copies of the sources, because they read their release's chain table and harnesses there, and those of releases 2.0 and 2.2 run every functional clock at 6.666 ns, the slow SDF's too, and say so in their logs. A release that fails does not stop the others, so that one run lists every miss. After a change that moves the figures, run it with `SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`, which sign-off's `record` check compares. `make signoff-lough_pmx`, `make signoff-lough_pmx_channel_mask`, `make signoff-lough_pmx_150` and `make signoff-lough_pmx_150_rev3` run one release.

Build times were measured on this project's 15-core machine with other jobs running beside them. Run `rev3_second` built releases 1.0, 1.1 and 2.0 from an empty folder (`make -k -j 2 signoff-1.x signoff-lough_pmx_150`) with release 2.2's layout beside them, 22 threads on 15 cores: the GDS of releases 1.0 and 2.0 was written at 74 and 87 minutes, release 2.2 reached its ECO's database 82 minutes after its own start, and releases 1.0, 2.0 and 1.1 had ended their sign-offs and scripts at 130 minutes. Release 2.2's stage after the ECO takes about 9 minutes, its final database and GDS 3, and its sign-off with the project's scripts about 40. Run `signoff_rev3`, `make signoff` on built databases, took 56 minutes. Run `signoff_order`, `make signoff` from an empty folder, wrote the GDS of releases 1.0, 2.2 and 2.0 at 75, 98 and 100 minutes before it was stopped on release 2.0's hash miss; its second part, in the same folder after the mend, built releases 2.0 and 2.2 again from placement to GDS in 83 and 92 minutes, with release 1.1's ECO beside them, and ended every sign-off and script at 128 minutes. Run `signoff_metal`, one `make signoff` from an empty folder for all four releases, took 152 minutes: the GDS of releases 1.0, 2.0, 2.1 and 1.1 was written at 91, 102, 113 and 131 minutes, their sign-offs ended at 105, 118, 129 and 144 minutes, and release 1.1's scripts ended the run. Run `signoff_full`, the same for three releases, took 170 minutes: release 1.0's GDS was written at 87 minutes and release 2.0's at 101, their sign-offs ended at 103 and 121 minutes, and release 1.1's ECO and sign-off at 154, and its scripts ended the run. Run `signoff_clean`, with CI and two other runs beside it for part of the time, took 183 minutes (GDS at 106 and 122 minutes). Run `route_rebuild` (`make signoff THREADS=8` from an empty folder, release 1.0 alone, before release 2.0 existed) took 98 minutes to the GDS, 34 of them in the detailed route and 38 in the ECO stage, which routes every net again, and 34 minutes for the sign-off and the project's scripts.

Release 1.0's flow stages are `make synth`, `make floorplan`, `make pdn`, `make gpl`, `make place`, `make cts`, `make grt` (global route with slew, capacitance, setup and antenna repair), `make hold` (four sessions on the global routes, one corner and mode each), `make route`, `make eco` (repair at every corner on the extracted routes in a func and a shift session, then antenna repair on new global routes, a new detailed route, and upsizing of the drivers that its extraction shows overloaded), `make antennas` (jumpers at the SRAM inputs) and `make gds` (the final database, in which `flow/ring.tcl` narrows the core ring's TopMetal2 line, and the GDS), each writing its database under `build/flow`. `make timing` reports every mode at each corner, and `make sim-scan`, `make sim-capture`, `make sim-bist`, `make sim-reset` and `make check-current` run the project's own netlist and grid checks one at a time (`NETLIST=build/flow/6_final.v` for the final netlist). `make handoff HANDOFF_RUN=name` writes the hand-off views of the final database into `build/handoff` and compares the timing models with the netlist, as the integration notes describe. A stage is redone when the content of its inputs changes. `THREADS` (default 4) pins the thread count and is part of each stage's inputs.

Release 1.1 is built under `build/channel_mask`. `make eco-sources` copies the sources there and applies the patches of `eco/channel_mask/`, `make eco-synth` synthesizes the patched RTL with release 1.0's script, `make eco-layout` runs `eco/channel_mask/eco.tcl` on `build/flow/6_final.odb` (the patch with slew, capacitance and setup repair, six hold sessions of one corner and mode each, and the detailed route of the changed nets, after which a buffer drives the ECO's new loads on any net that the extraction puts at 80% of a slew or capacitance limit), and `make eco-gds` runs the antenna stage on it and finishes, streams and fills it as release 1.0 does. Its hand-off views are written by `make handoff FLOW_DIR=build/channel_mask/flow SIGNOFF_DIR=build/signoff/lough_pmx_channel_mask HANDOFF_DIR=build/handoff_channel_mask HANDOFF_RUN=name`.

Release 2.0 is built under `build/speed_150` from the settings in `flow/speed_150/` and release 1.0's stage scripts. `make speed-sources` copies release 1.1's patched sources there and writes the bench scenarios again with their clock at 6.666 ns, `make speed-synth` synthesizes them, and `make speed-place`, `make speed-layout` and `make speed-gds` run release 1.0's stages with release 2.0's core, periods and steps: the read-multiplexer drivers and the reset-logic branch before repair (`flow/speed_150/drivers.tcl`, which makes the read drivers in the order of address bits that `READ_DRIVER_ORDER` gives, set by each release's make rules to the order of its signed-off build) and the spare clusters after detailed placement (`flow/speed_150/spares.tcl`). `make speed-handoff HANDOFF_RUN=name` writes its hand-off views into `build/handoff_150`, `make speed-spares HANDOFF_RUN=name` writes the spare table `doc/spares.rst`, and `make speed-picture` draws release 2.0's picture into `build/speed_150/flow/reports/6_final_spares.png`, of which `doc/images/lough_pmx_150_spares.png` is a copy.

Release 2.2 is built under `build/rev3_150` from release 2.0's settings and release 1.0's stage scripts. `make rev3-sources` copies release 2.0's sources there, applies the patches of `eco/metal_150/` and then those of `eco/rev3_150/`, and writes the bench scenarios at 6.666 ns. `make rev3-synth` synthesizes them, and `make rev3-place`, `make rev3-layout` and `make rev3-gds` run release 2.0's stages on them, with release 2.2's copy of the constraints and the read-driver order of run `rev3_second`. Between the ECO and the final database, `eco/rev3_150/patch.tcl` (`make rev3-patch`) repairs hold into `clk_half` and `edge_clk` on the extracted routes with the fast corner alone, adds jumpers at the SRAM inputs whose flow ratio and the SRAM's own ratio together pass 200, and at any net that the flow's check then marks, and routes the changes. `make rev3-timing` reports every mode at each corner, `make rev3-steps` runs its sign-off steps on a built database, `make rev3-handoff HANDOFF_RUN=name` writes its hand-off views into `build/handoff_152`, `make rev3-spares HANDOFF_RUN=name` writes the spare table `doc/spares_152.rst`, and `make rev3-picture` draws the picture above into `build/rev3_150/flow/reports/6_final_spares.png`, of which `doc/images/lough_pmx_150_rev3.png` is a copy.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | vector-level reference model and its cases |
| `tb/` | top-level testbench and the SRAM model with fault injection |
| `tests/cases/` | bench scenarios and the script that generates them |
| `tests/latency/`, `tests/netlist/`, `tests/ring/` | harnesses of the latency check, the netlist simulations and the ring trim |
| `constraints/` | SDC for modes func, shift and bist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | latency, floorplan, netlist-simulation, current-density, release hash, stricter antenna deck, TopMetal2 space and front-end layer checks, and the pinout, spare-table and model-comparison scripts |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `eco/channel_mask/` | release 1.1: RTL, bench, model, scenario and specification patches, the ECO script, its make rules and picture |
| `flow/speed_150/` | release 2.0: its settings, its design description for sign-off, the driver and spare steps and its make rules |
| `eco/metal_150/` | release 2.1: RTL, bench, model and scenario patches, which release 2.2 also applies, and its settings, design description, ECO script, SRAM antenna report and make rules, which run at commit 1596d1b |
| `eco/rev3_150/` | release 2.2: RTL, constraint, bench, model, scenario and specification patches, its design description, the hold and SRAM antenna stage on the routed database and its make rules |
| `doc/` | specification, interface, integration notes, pinout, spare table, power integrity and the design review |
| `runs/` | run table and records |
