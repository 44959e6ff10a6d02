# Analysis corners

# Fast views
# The SRAM's fast view comes from the same run-time copy as its slow view,
# because its A_DOUT limit has the same unit fault.
set fast_libs [list \
  $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $flow_dir/views/${sram_master}_fast_1p32V_m55C.lib]

# Typical views
# The SRAM's typical and fast limits are tighter than its slow ones (A_BIST_WEN
# 0.48 ns against 0.75 ns of slew), so repair reads every corner.
set typ_libs [list \
  $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $flow_dir/views/${sram_master}_typ_1p20V_25C.lib]

# Read the slow, typical and fast Liberty views as three corners
proc read_corner_libraries {} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set ::corner_names {slow typ fast}
}

# Read the Liberty views of one corner alone
# With two corners in one session, a generated clock takes the slow latency
# up to its divider at the fast corner too, so hold on clk_half and edge_clk
# is repaired one corner a session.
proc read_one_corner {corner} {
  define_corners $corner
  foreach lib [set ::${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  set ::corner_names [list $corner]
}

# Write setup and hold slack of each corner to a report
proc report_corner_slack {report title {corners {}}} {
  if {$corners eq {}} {
    set corners $::corner_names
  }
  set file [open $report a]
  puts $file "$title"
  foreach corner $corners {
    set setup [sta::worst_slack -scene $corner -max]
    set setup_total [sta::total_negative_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    set hold_total [sta::total_negative_slack -scene $corner -min]
    set line [format "  %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" \
      $corner $setup $setup_total $hold $hold_total]
    puts $file $line
    puts "$title:$line"
  }
  close $file
}
