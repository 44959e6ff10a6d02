# Lough-PMX

Lough-PMX is the eight-channel pin-mapping and rate-multiplexer chip of a tester pin card, in IHP SG13G2 at 137.5 MHz. It takes one vector per beat of the 32-bit pattern link on its west edge, routes the vector's eight symbols to eight channels through a pipelined Benes network, turns each symbol and its timing set (read from one 256x48 SRAM per channel) into timed drive and compare events, and interleaves the channels into lanes at single, double or quad rate. The edge link on the east edge carries one 4-bit slot code per channel and beat. Configuration and SRAM loading go through an SPI slave, and memory BIST and 16 scan chains are written in the RTL. The die carries 96 pads on a 3:1 outline.

![Routed chip, run route_second](doc/images/lough_pmx_routed.png)

The picture is the routed database of run `route_second` (SRAMs green, standard and filler cells purple, the grid in orange, pads and bond pads around the edge, signal wires not drawn).

## Status

The design is not signed off. The RTL, the reference model, the testbench and the flow through detailed placement are complete at full size with `EDGES` = 4, and CI runs them. The flow also runs through the clock tree, routing and a GDS with seal ring and metal fill (runs `cts_first` and `route_second`): the router ends with no marker and no antenna violation, and the scan, BIST and reset simulations pass on the routed netlist. Timing after extraction still misses on the core reset net, setup by 1.07 ns and hold by 1.52 ns at the slow corner. The full sign-off run, DRC, LVS, IR drop and current density have not run. Every open item stands in `signoff/pending` with its reason. The RTL is not frozen, so the die and core are still the plan's (1,350 um by 4,050 um, core 610 um by 3,300 um).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup in func at the slow corner | 7.272 ns, WNS at placement no worse than -0.36 ns | +0.82 ns, TNS 0 (ideal clocks, placement parasitics) | `place_edge_registers` |
| Setup in shift at the slow corner | 40 ns | +4.61 ns | `place_edge_registers` |
| Setup in func at the slow corner after routing | 7.272 ns | -1.07 ns after extraction, recovery on the reset net | `route_second` |
| Hold, every mode, slow and fast | 0 ns | func -1.52 ns (slow) after extraction, removal at the edge-link registers; shift -0.112 ns (fast) at global route | `route_second`, `cts_first` |
| SRAM clock lead over its registers | about 0.5 ns | 0.44 to 0.55 ns | `cts_first` |
| Throughput | at most 2.0 core cycles per vector | 2.0 | bench run `test=workload` |
| Latency, elastic-buffer read to edge-link register | at most 14 core cycles | 10 in x1, x2 and x4 | `scripts/check_latency` |
| Placed size | about 31,000 cells | 25,344 cells after routing, fillers aside | `route_second` |
| Core utilization | 53% | 49.2% after routing | `route_second` |
| Scan | 16 chains of about equal length | 16 chains of 116 to 264 flip-flops | bench run `test=scan`, `scripts/check_floorplan.py` |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.7% of branches | CI `make test-signoff` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 95% | CI `make test-signoff` |
| Static IR drop at peak power | 1.6% per core rail | not measured | |
| Current density at 1.25 times peak power | 70% of the DC limit | not measured | |
| Global-route overflow | 0 | 0 | `cts_first` |
| Routing, placement, macros, grid, antennas | no violation | sign-off passes placement, macros, grid and antenna; routing passes but for ports on the bond pads above Metal5 | `route_second` |
| DRC and LVS | no violation | not run; the GDS exists | `route_second` |
| Scan, BIST and reset simulations on the final netlist | pass | pass | `route_second` |

Runs are listed in `runs/index.rst`, with a record of each.

## Using the repository

The tools the project needs are Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is configured in `signoff/lough_pmx.toml`. The kit is read in place from `$PDK_ROOT/ihp-sg13g2` and `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is

    make test

which runs the model's cases, the latency check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan and scan rules of `scripts/check_floorplan.py`. It ends with a line of passed and failed steps. `.ci/run` installs what it needs and calls it.

The flow stages are `make synth`, `make floorplan`, `make pdn`, `make gpl`, `make place`, `make cts`, `make hold`, `make grt`, `make route` and `make gds`, each writing its database under `build/flow`. `make timing` reports every mode at each corner, and `make sim-scan`, `make sim-bist`, `make sim-reset` and `make check-current` run the project's own netlist and grid checks. A stage is redone when the content of its inputs changes. `THREADS` (default 4) pins the thread count.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | vector-level reference model and its cases |
| `tb/` | top-level testbench and the SRAM model with fault injection |
| `tests/cases/` | bench scenarios and the script that generates them |
| `tests/latency/`, `tests/netlist/` | harnesses of the latency check and the netlist simulations |
| `constraints/` | SDC for modes func, shift and bist |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | latency, floorplan, netlist-simulation and current-density checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and records |
