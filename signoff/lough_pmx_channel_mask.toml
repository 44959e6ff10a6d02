# Lough-PMX release 1.1.1 sign-off: the channel-mask ECO on release 1.0.2
include = "signoff/lough_pmx.limits.toml"
design = "eco/channel_mask/design.json"
patience = 4

[vars]
flow = "build/channel_mask/flow"

[files]
synth = "build/channel_mask/synth/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Release 1.0.2's final database is the start
# The ECO places its cells in free sites with every release 1.0.2 cell fixed.
# It takes out the fillers under its new cells and antenna diodes, puts
# every other filler back with its name and place, and fills the gaps with
# new fillers (147 taken out and 78 added in run eco_mask_first). Sign-off
# counts no filler as a cell, so they need no entry under except.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Goals of the ECO
# The patched RTL's synthesis has 49 cells more than release 1.0's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 98

[[goal]]
figure = "nets_rerouted"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Corners with the pad views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Power over the sustained x4 traffic of the workload run, the peak case
# The run loads the timing sets over SPI first, which would halve the average.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[timing.macro_pin]]
name = ["u_pad_edge_data_*/pad", "u_pad_edge_clk/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF exceeds the output pads' capacitance limit"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "bist_done"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "bist_fail"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 7.3]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.write_gray", "u_core.u_link_rx.frame_toggle", "u_core.u_spi.req_toggle_reg", "u_core.u_regs.ack_toggle_reg"]
reason = "the elastic buffer's Gray write pointer and frame toggle into clk, and the SPI request and acknowledge toggles, each through a pmx_sync of two flip-flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers pass rst_n straight through, so the tester drives every reset and clock gate from the pad"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI domain takes rst_n without a synchronizer, because spi_sck runs only during a transfer; the release is timed as recovery against the first spi_sck edge, which comes 100 ns or more after it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released through a pmx_reset_sync in clk, pat_clk and clk_half"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.buffer", "u_core.u_link_rx.frame_index"]
reason = "elastic-buffer entries and the frame's entry index, held since their write and read only once the synchronized Gray pointer or frame toggle shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_command", "u_core.u_spi.req_address", "u_core.u_spi.req_data"]
reason = "the held SPI command, address and data, taken into clk only on a change of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.word"]
reason = "the held response word, loaded into the SPI shift register only after the synchronized acknowledge toggle has changed"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["u_core.*u_lockup*"]
reason = "each lockup latch holds scan data for half a cycle where a chain passes from one clock tree to another"

# Lockup latches
[[mutants.keep]]
module = "pmx_lockup"
reason = "a lockup latch only delays the scan data by half a cycle against clock skew between trees, which a zero-delay simulation cannot show; shift-mode hold timing covers it"
