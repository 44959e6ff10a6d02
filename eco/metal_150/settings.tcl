# Release 2.1 flow settings

source flow/speed_150/settings.tcl

# Spare cells that the ECO connects
# The floorplan check excuses these from the tie and open-output rules and
# fails any other spare cell that is connected.
set spare_used {
  spare_c31_inv_0 spare_c31_mux2_0 spare_c31_nor2_0
  spare_c32_aoi21_0 spare_c32_inv_0 spare_c32_inv_1 spare_c32_mux2_0 spare_c32_nand2_0
  spare_c32_nor2_0 spare_c32_nor2_1
  spare_c33_buf4_0 spare_c33_inv_0 spare_c33_inv_1 spare_c33_mux2_0 spare_c33_nor2_0
  spare_c33_nor2_1
}

# Nets into SRAM inputs that the stricter antenna deck marks
# The deck's run on release 2.0's GDS (run metal_deck) marks these three,
# traced inside the SRAM to A_BIST_ADDR[6] of channel 6, A_BIST_ADDR[5] of
# channel 5 and A_DIN[0] of channel 4.
set sram_antenna_nets {
  net6538
  net6576
  net6977
}

# Aim of the flow's unprotected cumulative ratio on those nets
# The SRAM view gives its inputs internal ratios of up to 70.25 (A_ADDR[5]),
# so 200 less that, rounded down, holds the deck's 200 on every input.
set sram_antenna_aim 129
