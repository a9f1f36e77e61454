# Lane pin sides
#
# Each pin takes the side of the first pattern that matches it. The west edge
# faces the top's input pins; the east edge faces the east region.
set pin_sides {
  west {ant_in_* clk_rif rst_rif_n scan_in*}
  east {*}
}
