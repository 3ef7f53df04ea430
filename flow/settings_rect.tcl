# The rectangle for the second chip top takes the L's settings and changes only what follows. The L's file keeps
# its own values.
source flow/settings.tcl

# FLOORPLAN
# No notch: the PCS abuts the east edge, where the XGMII pins stand at the line domain's height. The outline is
# derived at the starting utilization, with the width that the west strip and the bank array need.
set die_shape rectangle
set die_outline {}
# The bank array keeps the L's height, 802.6 um from the bottom of row 1 to the top of row 4. Scaled from the
# rectangle's height it would be 720 um, and the gap between rows 2 and 3 would shrink from 127 to 45 um, under
# two halos, with no rows left there for the logic and spare groups inside the array.
set bank_top_share 0.5482

# POWER GRID
# The north-east corner lies farthest from every tap, about 2.4 mm along the grid from the nearest. The straps
# above this share of the die height take the wider width and pitch, from the west edge to the east edge.
set topmetal2_wide_share 0.60

# CLOCK TREE
set sram_chains_held 1

# SPARE CELLS
# Derived again at the rectangle's placement (1,514,561 um2 of cells): the 30 unit and register groups take
# 7,195.9 um2 and 60 reach groups of their least roles 1,633.0 um2, 0.583% in all, so the L's share holds.
set spare_share 0.0059
