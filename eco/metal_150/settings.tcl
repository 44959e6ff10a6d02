# Release 2.1 flow settings

source flow/speed_150/settings.tcl

# Spare cells that the ECO connects
# The floorplan check excuses these from the tie and open-output rules and
# fails any other spare cell that is connected.
set spare_used {
  spare_c21_mux2_0
  spare_c43_nor2_0
}
