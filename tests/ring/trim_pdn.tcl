# Trim the core ring of the power-grid database, as the final stage does
#
# Writes the grid's DEF before and after the trim into RING_TEST_DIR. The
# trim must change the north and south TopMetal2 lines, and a second pass
# on its result must change nothing.

source flow/settings.tcl
source flow/common.tcl
source flow/ring.tcl
set folder $::env(RING_TEST_DIR)
read_db $flow_dir/2_2_pdn.odb
set block [ord::get_db_block]
write_def $folder/pdn.def
set first [trim_wide_spacing $block]
set second [trim_wide_spacing $block]
if {$first != 2 || $second != 0} {
  utl::error FLW 65 "The trim changed $first lines and then $second; 2 and then 0 were expected"
}
write_def $folder/pdn_trimmed.def
puts "ring test: 2 lines trimmed, none on the second pass"
