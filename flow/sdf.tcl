# Delays of the final chip at one corner

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set corner $::env(SDF_CORNER)
set odb $::env(SDF_ODB)
set spef $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)

# Check the inputs
foreach path [list $odb $spef] {
  if {![file exists $path]} {
    utl::error FLW 90 "$path is missing"
  }
}
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  utl::error FLW 91 "SDF_CORNER is $corner, not slow or fast"
}

# Read the final database and the corner's views
read_db $odb
foreach lib $libs {
  read_liberty $lib
}

# Time with the functional constraints and propagated clocks
read_constraints
set_propagated_clock [all_clocks]

# Read the sign-off parasitics and stop on any message
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
set misses [regexp -all -inline -line {^\[(?:WARNING|ERROR) (?:STA|ORD)-\d+\].*$} $log]
if {[llength $misses] > 0} {
  utl::error FLW 92 "$spef gave [llength $misses] messages:\n[join [lrange $misses 0 9] \n]"
}

# Write the delays
# The divider '.' escapes every dot inside a flat instance name, which the
# netlist simulations rely on to find each instance of 6_final.v.
file mkdir [file dirname $sdf_file]
write_sdf -divider . -digits 4 -no_timestamp $sdf_file.partial
file rename -force $sdf_file.partial $sdf_file
puts "sdf: $sdf_file written at the $corner corner from $spef"
