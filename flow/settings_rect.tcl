# The rectangle for the second chip top takes the L's settings and changes only what follows. The L's file keeps
# its own values.
source flow/settings.tcl

# FLOORPLAN
# No notch: the PCS abuts the east edge, where the XGMII pins stand at the line domain's height. The outline is
# derived at the starting utilization, with the width that the west strip and the bank array need.
set die_shape rectangle
# The second chip top has taken release 1.6's outline, derived at the starting utilization, with its pins and
# macro places. It stays while the utilization keeps within the floorplan band; empty derives a new one.
set die_outline {2137.92 2139.48}
# The bank array keeps the L's height, 802.6 um from the bottom of row 1 to the top of row 4. Scaled from the
# rectangle's height it would be 720 um, and the gap between rows 2 and 3 would shrink from 127 to 45 um, under
# two halos, with no rows left there for the logic and spare groups inside the array.
set bank_top_share 0.5482

# POWER GRID
# The north-east corner lies farthest from every tap, about 2.4 mm along the grid from the nearest. The straps
# above this share of the die height take the wider width and pitch, from the west edge to the east edge.
set topmetal2_wide_share 0.60

# CLOCK TREE AND GLOBAL ROUTE
# The SRAMs' read chains stay in place through the tree stage's legalization and the global route's hold repair.
set sram_chains_held 1

# SPARE CELLS
# At the L's reach of 275 um, repair buffers added after the spare stage in bank channel A lay up to 311.7 um from
# the nearest group as a wire runs, since no group may stand in a channel. Reach groups are placed for 265 um
# instead: 74 of them at their least roles take 2,014.0 um2 and the 30 unit and register groups 7,195.9 um2, 0.608%
# of the placed cell area (1,514,561 um2), and about 0.57% of the larger cell area at sign-off.
set spare_logic_reach 265.0
set spare_share 0.0061
