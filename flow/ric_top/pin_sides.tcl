# Top pin sides
#
# Each pin takes the side of the first pattern that matches it. Antenna and
# scan pins of lane k sit at lane k's height; the top's own scan chains and
# the test controls are on the north edge with the AHB pins.
set pin_sides [list \
  north [list {scan_in\[3[2-5]\]} {scan_out\[3[2-5]\]} test_mode scan_en] \
  west [list clk_rif* rst_rif_n* ant_in* scan_in* frame_strobe scan_clk] \
  east [list ant_out* scan_out* clk_core rst_core_n] \
  north [list *]]
