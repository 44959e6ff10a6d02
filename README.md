# Lough-PMX

Lough-PMX is the eight-channel pin-mapping and rate-multiplexer chip of a tester pin card, in IHP SG13G2 at 137.5 MHz. It takes one vector per beat of the 32-bit pattern link on its west edge, routes the vector's eight symbols to eight channels through a pipelined Benes network, turns each symbol and its timing set (read from one 256x48 SRAM per channel) into timed drive and compare events, and interleaves the channels into lanes at single, double or quad rate. The edge link on the east edge carries one 4-bit slot code per channel and beat. Configuration and SRAM loading go through an SPI slave, and memory BIST and 16 scan chains are written in the RTL. The die carries 96 pads on a 3:1 outline.

![Routed chip, run route_margins](doc/images/lough_pmx_routed.png)

The picture is the final database of run `route_margins` (SRAMs green, standard and filler cells purple, the grid in orange, pads and bond pads around the edge, signal wires not drawn).

## Status

The design is not signed off. The RTL is frozen, and the die (1,350 um by 4,050 um) and core (610.08 um by 3,065.58 um) were fixed from the measured cell area, as the specification's section Floorplan derives them. `make gds` builds the chip from RTL to a GDS with seal ring, metal fill and Activ and GatPoly fill, and `make signoff` runs the whole sign-off and the project's own checks on it. The last full run, `route_margins`, ends SIGNOFF OPEN: 25 of sign-off's checks pass, among them the bench, coverage, mutants, equivalence, RTL match, structure, crossings, gate-level simulation, placement, grid, antennas, power, IR drop, DRC and LVS. It misses setup by 1.29 ns on two paths that cross the core in one cycle, hold by up to 0.08 ns into the edge-link registers, slew and capacitance limits on 84 pins at the slow corner, and the clock slew limit at one synchronizer. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup in func and bist at the slow corner | 7.272 ns | -1.294 ns, the beat signal into a clock-gate enable; -1.262 ns in the SPI read-back multiplexer | `route_margins` |
| Setup in shift at the slow corner | 40 ns | +5.89 ns | `route_margins` |
| Hold, every mode, slow, typical and fast | 0 ns | func -0.063 ns (slow), -0.077 ns (typical), -0.064 ns (fast) into the edge-link registers; -0.002 ns (fast) at two SRAM address inputs, in func and shift | `route_margins` |
| Clocks | slew 150 ps, port registers within 1.2 ns in shift | 192.9 ps at one synchronizer, 1.126 ns | `route_margins` |
| Slew, capacitance, fanout | Liberty's and the SDC's | 36 slew and 48 capacitance misses at the slow corner | `route_margins` |
| SRAM clock lead over its registers | about 0.5 ns | 0.45 to 0.57 ns after the tree | `route_margins` |
| Throughput | at most 2.0 core cycles per vector | 2.0 | `route_margins` |
| Latency, elastic-buffer read to edge-link register | at most 14 core cycles | 10 in x1, x2 and x4 | `scripts/check_latency` |
| Placed size | about 31,000 cells | 25,572 cells, fillers aside | `route_margins` |
| Core utilization | 53% | 53.1% (sign-off), 52.9% (`scripts/check_floorplan.py`, antenna diodes aside) | `route_margins` |
| Die | about 3:1, the larger of the 53% core and the pad ring | 1,350 um by 4,050 um, 3.0 to 1 | `route_margins` |
| Scan | 16 chains of about equal length | 16 chains of 116 to 264 flip-flops | bench run `test=scan`, `scripts/sim_scan` |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.7% of branches | `route_margins` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 95% | `route_margins` |
| Power at the x4 workload, slow corner | | 24.3 mW | `route_margins` |
| Static IR drop at peak power | 1.6% per core rail | 0.72% (7.8 mV), fed at one pad per rail | `route_margins` |
| Current density at 1.25 times peak power | 70% of the DC limit | every strap and via passes; the pads cannot be judged, for want of a kit limit | `route_margins` |
| Global-route overflow | 0 | 0 | `route_margins` |
| Routing, placement, macros, grid, antennas | no violation | all pass but for ports on the bond pads above Metal5 | `route_margins` |
| DRC, density rules included | no violation | none | `route_margins` |
| LVS | every pin and port on its net | pass | `route_margins` |
| Scan, BIST and reset simulations on the final netlist | pass | pass | `route_margins` |

Runs are listed in `runs/index.rst`, with a record of each.

## Using the repository

The tools the project needs are Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and is configured in `signoff/lough_pmx.toml`. The kit is read in place from `$PDK_ROOT/ihp-sg13g2` and `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is

    make test

which runs the model's cases, the latency check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan and scan rules of `scripts/check_floorplan.py`. It ends with a line of passed and failed steps. `.ci/run` installs what it needs and calls it.

`make signoff` builds the GDS if needed and then runs the full `signoff run` into `build/signoff/lough_pmx`, the scan, BIST and four-state reset simulations on the final netlist, the current-density check on the sign-off's supply currents, `scripts/check_floorplan.py` on the final database and the latency check. It takes about an hour and a half on eight threads from a clean checkout, and ends with a line of passed and failed steps.

The flow stages are `make synth`, `make floorplan`, `make pdn`, `make gpl`, `make place`, `make cts`, `make grt` (global route with slew, capacitance, setup and antenna repair), `make hold` (four sessions on the global routes, one corner and mode each), `make route`, `make eco` (repair at every corner on the extracted routes, and routing of the changes) and `make gds`, each writing its database under `build/flow`. `make timing` reports every mode at each corner, and `make sim-scan`, `make sim-bist`, `make sim-reset` and `make check-current` run the project's own netlist and grid checks one at a time (`NETLIST=build/flow/6_final.v` for the final netlist). `make handoff HANDOFF_RUN=name` writes the hand-off views of the final database into `build/handoff`, as the integration notes list them. A stage is redone when the content of its inputs changes. `THREADS` (default 4) pins the thread count.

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
