# Release 2.0 flow settings

# Core
# Release 1.0's core with 15 rows more at each end, so that repair at
# 6.666 ns and the spare clusters fit within the planned 53%. The SRAM stack
# is centred in the core, so its place is release 1.0's.
set core_y 434.70
set core_height 3178.98

# Release steps
set release_steps [dict create \
  before_repair flow/speed_150/drivers.tcl \
  after_placement flow/speed_150/spares.tcl]

# Spare clusters
# Two columns of clusters in the logic strip, a quarter of the strip's
# width each side of its middle, one cluster per spare_pitch of core height
# in each column, the east column offset by half a pitch.
set spare_pitch 150.0
set spare_columns 2
set spare_clusters [expr {$spare_columns * int(ceil($core_height / $spare_pitch))}]
set spare_pin_clearance 40.0
set spare_kinds {
  inv:sg13g2_inv_1:2 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2
  aoi21:sg13g2_a21oi_1:1 oai21:sg13g2_o21ai_1:1 mux2:sg13g2_mux2_1:1
  buf4:sg13g2_buf_4:1 dff:sg13g2_dfrbpq_1:2
}
set spare_tie_fanout 8

# Spare flip-flops, the one exception to the chain rule
set spare_flops {}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  foreach index {0 1} {
    lappend spare_flops [format spare_c%02d_dff_%d $cluster $index]
  }
}

# Extraction
# Sign-off reads the extraction with 1.12 times its capacitance at the slow
# corner and 0.88 times at the fast one (the capacitance unit of its SPEF
# files in run speed_second). Release 1.0's flow reads it unscaled, and in
# that run the register read path had +0.415 ns on the flow's extraction
# and -0.044 ns at sign-off, so release 2.0's routed stages read it as
# sign-off does.
set spef_cap_scale {slow 1.12 fast 0.88}
