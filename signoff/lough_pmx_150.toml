# Lough-PMX release 2.0.1 sign-off: the 150 MHz grade
include = "signoff/lough_pmx_150.limits.toml"
design = "flow/speed_150/design.json"
patience = 4

[vars]
flow = "build/speed_150/flow"

[files]
synth = "build/speed_150/synth/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Footprint of release 1.0
# The card keeps its layout, so the ports, the pins and their order must be
# release 1.0's. The core is taller than release 1.0's, so the outline is not
# kept, and the die is held by the specification's die-area goal.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order"]

# Modes
# The constraints take the 150 MHz periods from CORE_PERIOD and PAT_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.666", PAT_PERIOD = "13.332" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "6.666", PAT_PERIOD = "13.332" }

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
