# At-speed clocks and interfaces

# Core clock
# The 150 MHz grade sets CORE_PERIOD and PAT_PERIOD in the environment, and
# every bound below that is one core period follows the core clock.
set core_period [expr {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne "" ? $::env(CORE_PERIOD) : 7.272}]
create_clock -name clk -period $core_period [get_ports clk]

# Pattern-link clock
set pat_period [expr {[info exists ::env(PAT_PERIOD)] && $::env(PAT_PERIOD) ne "" ? $::env(PAT_PERIOD) : 14.5}]
create_clock -name pat_clk -period $pat_period [get_ports pat_clk]

# SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Edge-link clock
# Define clk_half on the test multiplexer after the divider flip-flop, because a clock on the flip-flop's own output stops the clock tree builder.
set half_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *u_link_tx*u_clock_mux_half*]
set half_pin [get_pins -of_objects $half_mux -filter "direction == output"]
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 $half_pin

# Forwarded edge-link clock
create_generated_clock -name edge_clk -source $half_pin -master_clock clk_half -divide_by 1 [get_ports edge_clk]

source [file join [file dirname [info script]] margins.sdc]

# Pattern link
set_input_delay -clock pat_clk -max 6.5 [get_ports {pat_data[*] pat_frame}]
set_input_delay -clock pat_clk -min 0.0 [get_ports {pat_data[*] pat_frame}]

# Edge link
set_output_delay -clock edge_clk -max 7.3 [get_ports {edge_data[*]}]
set_output_delay -clock edge_clk -min 0.0 [get_ports {edge_data[*]}]

# SPI
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Reset release
# Time the release of rst_n against spi_sck, because the SPI registers take it without a synchronizer. The first transfer starts at least 100 ns after the release, so a release at the previous spi_sck edge is a safe bound.
set_input_delay -clock spi_sck -max 0.0 [get_ports rst_n]
set_input_delay -clock spi_sck -min 0.0 [get_ports rst_n]

# BIST result
set_output_delay -clock clk -max 0.0 [get_ports {bist_done bist_fail}]
set_output_delay -clock clk -min 0.0 [get_ports {bist_done bist_fail}]
# Give the BIST result pins two core periods, because each is a sticky level that never changes in consecutive cycles, as the testbench asserts. The pad alone takes about 3.5 ns into the board's 5 pF.
set_multicycle_path -setup 2 -to [get_ports {bist_done bist_fail}]
set_multicycle_path -hold 1 -to [get_ports {bist_done bist_fail}]

# Pattern link to core
# Bound the Gray pointer, the frame toggle and the buffer entries they qualify to one core period, and drop hold, since pat_clk has no fixed phase to clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pat_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pat_clk] -to [get_clocks clk]

# SPI to core
# Bound the request toggle, the held command, address and data, and rst_n at the core's reset synchronizer to one core period, and drop hold, since spi_sck has no fixed phase to clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# Core to SPI
# Bound the acknowledge toggle and the held response to one core period, and drop hold, since spi_sck has no fixed phase to clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Core to pattern link
# Bound the scan chain's step from a clk lockup latch into the pattern domain to one core period, and drop hold, since pat_clk has no fixed phase to clk and scan_en is low.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pat_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pat_clk]

# Reset of the pattern link
# Bound the assertion of rst_n at the pattern-domain reset synchronizer to one core period, and drop hold, since its release is synchronized to pat_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pat_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks pat_clk]

# Reset of the edge link
# Bound the assertion of rst_n at the clk_half reset synchronizer to one core period, and drop hold, since its release is synchronized to clk_half.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_half]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk_half]

# Scan steps into the edge-link registers
# Bound the step from the pattern and SPI lockup latches into the edge-link registers to one core period, and drop hold. These paths carry data only in shift mode, where all trees run on clk, and pat_clk and spi_sck have no fixed phase to clk_half.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {pat_clk spi_sck}] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks {pat_clk spi_sck}] -to [get_clocks clk_half]
