# Antenna ratios of the jumpered SRAM inputs

source flow/settings.tcl
source flow/jumpers.tcl
read_db $flow_dir/6_1_eco.odb
set report $report_dir/6_1_eco.rpt

# Report the worst unprotected cumulative ratio of each net
# The deck adds up to 70.25 inside the SRAM, so these nets aim at
# sram_antenna_aim on every layer where no driver protects the gate.
set over 0
set file [open $report a]
foreach name $sram_antenna_nets {
  set rpt $report_dir/6_1_eco_antenna_$name.rpt
  check_antennas -net $name -verbose -report_file $rpt
  set worst [worst_ratio $rpt]
  set verdict [expr {$worst <= $sram_antenna_aim ? "within" : "OVER"}]
  set line [format "SRAM input %-20s worst unprotected cumulative ratio %.1f, %s the aim of %d" $name $worst $verdict $sram_antenna_aim]
  puts $file $line
  puts "eco: $line"
  if {$worst > $sram_antenna_aim} {
    incr over
  }
}
close $file
if {$over > 0} {
  utl::warn FLW 716 "$over jumpered SRAM inputs stay over the aim of $sram_antenna_aim"
}
