# Lough-PMX flow settings

# Kit
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set io_lef $kit/lef/sg13g2_io.lef
set bondpad_lef $kit/lef/bondpad_70x70.lef
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef $kit/lef/$sram_master.lef
set slow_libs [list \
  $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $::env(FLOW_DIR)/views/${sram_master}_slow_1p08V_125C.lib]
set rc_script $kit/setRC.tcl
set design lough_pmx
set site CoreSite
set row_height 3.78

# Run
set threads $::env(THREADS)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

# Die and core
# A pad edge needs 70 um of seal-ring offset, a 70 um bond pad and a 180 um
# pad, 320 um in all. At an 85 um pitch, which leaves a 5 um I/O filler
# between pads, the ring needs 2 x 320 + 39 x 85 + 80 = 4,035 um of height
# for 40 pads and 2 x 320 + 7 x 85 + 80 = 1,315 um of width for 8 pads.
# The routed chip of the first full pass used 49.2% of a 610.08 by 3,299.94
# um core, or 0.991 mm2 of cells and SRAMs. At 53% that asks for 1.870 mm2,
# 610.08 um wide for the two SRAM columns and 811 rows (3,065.58 um) high.
# With 370 um east and west and 375 um north and south for the pads and the
# core ring, that core needs a die of 1,350 by 3,816 um. The ring's height
# wins, so the die is 1,350 by 4,050 um (3.0 to 1), and the core is centred
# in it. The core corners sit on the site grid (0.48 um) and on whole rows
# (3.78 um).
set die_width 1350.0
set die_height 4050.0
set core_x 370.08
set core_y 491.40
set core_width 610.08
set core_height 3065.58

# Pad ring
set io_length 180.0
set io_offset 140.0
set bondpad_offset {5.0 -70.0}
set pad_width 80.0
set pad_pitch 85.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads in order, west and east south to north, north and south west to east
set pads_west {
  u_pad_pat_data_0 u_pad_pat_data_1 u_pad_pat_data_2 u_pad_pat_data_3
  u_pad_pat_data_4 u_pad_pat_data_5 u_pad_pat_data_6 u_pad_pat_data_7
  u_pad_pat_data_8 u_pad_pat_data_9 u_pad_pat_data_10 u_pad_pat_data_11
  u_pad_pat_data_12 u_pad_pat_data_13 u_pad_pat_data_14 u_pad_pat_data_15
  u_pad_iovss_west0 u_pad_pat_clk u_pad_vdd_west0 u_pad_clk
  u_pad_rst_n u_pad_vss_west0 u_pad_pat_frame u_pad_iovdd_west0
  u_pad_pat_data_16 u_pad_pat_data_17 u_pad_pat_data_18 u_pad_pat_data_19
  u_pad_pat_data_20 u_pad_pat_data_21 u_pad_pat_data_22 u_pad_pat_data_23
  u_pad_pat_data_24 u_pad_pat_data_25 u_pad_pat_data_26 u_pad_pat_data_27
  u_pad_pat_data_28 u_pad_pat_data_29 u_pad_pat_data_30 u_pad_pat_data_31
}
set pads_east {
  u_pad_edge_data_0 u_pad_edge_data_1 u_pad_edge_data_2 u_pad_edge_data_3
  u_pad_edge_data_4 u_pad_edge_data_5 u_pad_edge_data_6 u_pad_edge_data_7
  u_pad_edge_data_8 u_pad_edge_data_9 u_pad_iovdd_east0 u_pad_iovss_east0
  u_pad_edge_data_10 u_pad_edge_data_11 u_pad_edge_data_12 u_pad_edge_data_13
  u_pad_edge_data_14 u_pad_edge_data_15 u_pad_edge_clk u_pad_vdd_east0
  u_pad_vss_east0 u_pad_bist_done u_pad_edge_data_16 u_pad_edge_data_17
  u_pad_edge_data_18 u_pad_edge_data_19 u_pad_edge_data_20 u_pad_edge_data_21
  u_pad_iovdd_east1 u_pad_iovss_east1 u_pad_edge_data_22 u_pad_edge_data_23
  u_pad_edge_data_24 u_pad_edge_data_25 u_pad_edge_data_26 u_pad_edge_data_27
  u_pad_edge_data_28 u_pad_edge_data_29 u_pad_edge_data_30 u_pad_edge_data_31
}
set pads_north {
  u_pad_vdd_north0 u_pad_vss_north0 u_pad_spi_sck u_pad_spi_cs_n
  u_pad_spi_mosi u_pad_spi_miso u_pad_vss_north1 u_pad_vdd_north1
}
set pads_south {
  u_pad_vdd_south0 u_pad_vss_south0 u_pad_test_mode u_pad_scan_en
  u_pad_bist_en u_pad_bist_fail u_pad_vss_south1 u_pad_vdd_south1
}

# SRAM columns
# Bands of 596.48 um with gaps of 40 um, rounded up to whole rows (42.34 um),
# take 2,513 um and leave about 276 um at each end of the core for the north
# and south regions.
set sram_column_gap 40.0
set sram_pin_halo 8.0

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Routing layers
# Metal1 carries pin access and rails only, so global routing starts on Metal2.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Cells kept out of synthesis and repair
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Placement
set place_density 0.65

# Steps that only another release runs, by name
set release_steps {}

# Capacitance factors of the extraction by corner, none in release 1.0
set spef_cap_scale {}

# Another release's settings
# The 150 MHz grade names its settings in RELEASE_SETTINGS. They override
# the values above and may add steps, which release 1.0 never runs.
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
