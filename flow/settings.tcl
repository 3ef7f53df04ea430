# PLATFORM
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Views come from the platform where it has them, else from the kit, as the sign-off reads them.
proc platform_view {kind name} {
  set view $::platform_dir/$kind/$name
  if {[file exists $view]} { return $view }
  return $::kit/[expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]/$kind/$name
}
set macro_lefs [lmap master $macro_masters { platform_view lef $master.lef }]
set slow_libs [list [platform_view lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach master $macro_masters {
  lappend slow_libs [platform_view lib ${master}_slow_1p08V_125C.lib]
}
set fast_libs [list [platform_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $macro_masters {
  lappend fast_libs [platform_view lib ${master}_fast_1p32V_m55C.lib]
}
set typ_libs [list [platform_view lib sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach master $macro_masters {
  lappend typ_libs [platform_view lib ${master}_typ_1p20V_25C.lib]
}
set wire_rc $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48
set thread_count 8
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1}

# FLOORPLAN
# Shares are of the die's width or height; the plan's coordinates for a 2,080 um die scale with them.
set floorplan_utilization 0.52  ;# cells with scan flops and macros over the L-shaped core
set die_shape L                 ;# a box less its north-east corner, or a rectangle
# The chip top has taken release 1.2's outline, derived at the starting utilization, with its pins and macro
# places. It stays while the utilization over the L keeps within the floorplan band; empty derives a new one.
set die_outline {2385.12 2385.18}
set notch_width_share 0.45      ;# north-east corner left to the PCS and FEC encoder
set notch_height_share 0.40
set core_margin_x 10.08         ;# 21 sites
set core_margin_y 11.34         ;# 3 rows
set macro_halo 20.0
set least_row_width 30.0        ;# shorter pieces beside a macro are removed
set bank_west_share 0.1538      ;# west edge of the low bank column, x 320
set bank_bottom_share 0.1731    ;# bottom of bank row 1, y 360
set bank_top_share 0.5096       ;# top of bank row 4, y 1060
set bank_channel 100.0          ;# between bank rows that face each other
set bank_spine 200.0            ;# between the low and high bank columns; 150 overflowed at global route
set mpcp_bottom 40.0            ;# lower MPCP SRAM above the south edge
set mpcp_channel 60.0           ;# between the two MPCP SRAMs, face to face
set store_edge_gap 20.0         ;# link and descriptor SRAMs from the west and north edges
set line_bottom_share 0.8173    ;# line region and XGMII pins above y 1700
set macro_orientations {R0 MX MY R180}
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set pin_layer_horizontal Metal3 ;# west and notch edges
set pin_layer_vertical Metal4   ;# south edge
set track_pitch_x 0.48
set track_pitch_y 0.42
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
# Widths, pitches and taps as the specification derives them for the virus power.
set rail_width 0.44
set rail_via_columns 5              ;# a 2.4 um stack, five Metal2 or Metal4 tracks
set topmetal1_width 10.0
set topmetal1_pitch 80.0            ;# each rail; the other rail's strap lies midway
set topmetal2_width 16.0
set topmetal2_pitch 80.0
set topmetal2_arm_width 20.0        ;# north arm, farthest from the south taps
set topmetal2_arm_pitch 64.0
set metal5_macro_width 4.0          ;# over the SRAMs only, across their Metal4 supply pins
set metal5_macro_pitch 20.0
set wide_spacing 5.0                ;# TM2.bR: beside a TopMetal2 line wider than 5 um
set tap_west_shares {0.3365 0.7981} ;# y 700 and y 1660 of the die height, the second on the north arm
set tap_south_shares {0.1923 0.5288 0.8654} ;# x 400, 1100 and 1800 of the die width
set tap_gap 8.0                     ;# between the two rails' taps at one place
set tap_depth 2.0                   ;# of a tap pin into the die

# GLOBAL PLACEMENT
set place_density 0.62
set port_flop_pattern u_queue_manager.u_enqueue.head*  ;# skid buffer head, fed by the traffic manager's word
set port_flop_ports {tm_data* tm_bytes* tm_llid* tm_sof tm_eof}
set port_flop_depth 4               ;# cells between a pin and the register
set port_flop_inset 30.0            ;# um from the west pins
set clock_gate_masters sg13g2_slgcp_*  ;# each moved to the centre of the registers it clocks
set scan_enable_port scan_en

# SPARE CELLS
# Every logic cell must lie within 300 um of a group. The ordinary group at each unit's densest spot holds a scan
# flop with reset and a small gate of each kind for functional and hold changes after the masks. Every input is
# tied low, at most 8 to a tie cell.
set spare_group {
  flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
  inv sg13g2_inv_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
}
# The units where a datapath change is likeliest get a deep group in place of the ordinary one. It is sized
# from a 12-gate change at the enqueue as synthesized (4 NAND2, 5 NOR2, one each of A21OI, O21AI and INV) with
# one more of each type and two buffers, since the mapping sends a gate up to 1,200 um for its own type before
# it takes a stand-in. An overflow group of the same gates but no flop stands within 150 um of it.
set spare_deep_units {
  u_queue_manager.u_enqueue u_queue_manager.u_free_list u_queue_manager.u_queue_table u_queue_manager.u_scheduler
  u_queue_manager.u_dequeue u_queue_manager.u_queue_store u_builder u_builder.u_realign u_tx_fifo u_line_tx
  u_local_time
}
set spare_deep_group {
  flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 oai sg13g2_o21ai_1 inv sg13g2_inv_1 inv sg13g2_inv_1
  buf sg13g2_buf_4 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
}
set spare_overflow_group {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 inv sg13g2_inv_1 buf sg13g2_buf_4
  delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
}
set spare_overflow_reach 130.0      ;# um from the deep group, 20 under 150 for legalization
set spare_overflow_gap 40.0         ;# um at least, so that the two groups' rows do not meet
# A new register field took 25 gates and 6 buffers where the register block sits. In place of an ordinary
# group, each register block gets one sized for two such fields: their flops, decode and read multiplexing,
# and buffers for the long wires to the logic that they control.
set spare_register_units {u_core_regs u_line_regs}
set spare_register_group {
  flop sg13g2_sdfrbpq_1 flop sg13g2_sdfrbpq_1 flop sg13g2_sdfrbpq_1
  flop sg13g2_sdfrbpq_1 flop sg13g2_sdfrbpq_1 flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 aoi sg13g2_a21oi_1 aoi sg13g2_a21oi_1 aoi sg13g2_a21oi_1 aoi sg13g2_a21oi_1 aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1 oai sg13g2_o21ai_1 oai sg13g2_o21ai_1 oai sg13g2_o21ai_1 oai sg13g2_o21ai_1 oai sg13g2_o21ai_1
  mux2 sg13g2_mux2_1 mux2 sg13g2_mux2_1 mux2 sg13g2_mux2_1 mux2 sg13g2_mux2_1
  xnor2 sg13g2_xnor2_1 xnor2 sg13g2_xor2_1
  inv sg13g2_inv_1 inv sg13g2_inv_1 inv sg13g2_inv_1 inv sg13g2_inv_1
  buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4
  buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4 buf sg13g2_buf_4
  delay sg13g2_dlygate4sd3_1 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp diode sg13g2_antennanp
}
# Reach groups go wherever logic lies farther than spare_logic_reach from every other group. Their roles stand
# in the order that a change far from the units needs them, a buffer and a diode for a long wire first. Every
# reach group keeps those two and its tie, and what spare_share leaves after the other groups adds roles in
# that order.
set spare_reach_least_roles 2
# The share is the sum of these groups at release 1.5's placement (1,516,915 um2 of cells): 11 deep units at
# 277.6 um2 and their overflow groups at 88.9 um2, six ordinary groups at 152.4 um2, two register groups at
# 1,124.8 um2 (7,195.9 um2 in all, ties counted), and 61 reach groups of a buffer, a diode and a tie at 27.2 um2
# (1,660.2 um2). That is 0.584%, so the reach groups keep their least roles. The sign-off's cell area holds the
# later stages' buffers too, so the reach check reads about 7% less.
set spare_share 0.0059              ;# of the placed cell area, every group together
set spare_reach_group {
  buf sg13g2_buf_4 diode sg13g2_antennanp buf sg13g2_buf_4 inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 delay sg13g2_dlygate4sd3_1 flop sg13g2_sdfrbpq_1
}
set spare_logic_reach 275.0         ;# um, 25 under the limit, since legalization moves groups and cells
set spare_tie_cell sg13g2_tielo
set spare_tie_loads 8
set spare_least_unit_cells 100      ;# a unit this small gets no group of its own
set spare_clearance 10.0            ;# um from blockages and macro halos
set spare_reach 60.0                ;# um around a group's place over which its unit's cells are counted
set spare_domains {clk_core core clk_line line clk_fabric fabric}

# SCAN
set scan_chains {clk_core {0 1 2 3 4 5} clk_line {6} clk_fabric {7}}

# DETAILED PLACEMENT
set setup_goal {clk_core -0.36 clk_line -0.32 clk_fabric -0.50}

# CLOCK TREE
# Liberty limits every net to 8 loads, clock nets too, so the leaf clusters hold 8 sinks at most.
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_buffer_padding 10         ;# sites on either side, the width of an sg13g2_inv_8
set clock_nets {clk_core clk_line clk_fabric}
set sram_clock_lead 0.25            ;# ns before the flops' mean at slow, of the 0.5 ns that the clock check allows a macro
set sram_clock_earliest 0.40
set sram_clock_levels 3
set sram_chains_held 0              ;# hold the SRAMs' read chains while the port buffers are legalized and through the first hold repair
set hold_margin 0.1                 ;# the SRAMs' data pins need it at both corners
set setup_margin 0.05
set slew_margin 30                  ;# percent, for the routed wires beyond the estimates
set cap_margin 20
set max_wire_length 800             ;# um between repeaters: one sg13g2_buf_1 on 1.5 mm of Metal5 read 324 fF at sign-off

# GLOBAL ROUTE
# Capacity held back on each layer. Crowded Metal2 slows detailed routing most on this kit.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set route_hold_margin 0.15          ;# extraction at sign-off read an SRAM data pin 0.12 ns earlier than the route
set route_setup_margin 0.55         ;# 0.25 for sign-off's 12% more capacitance at the slow corner, 0.30 for metal fill
set repair_setup_margin 0.3          ;# on the routed wires, scaled as the sign-off reads them; sign-off read the row select 0.11 ns worse, and fill costs 0.1 more
set repair_hold_margin 0.08          ;# 0.04 left 0.042 ns at the fast corner after a setup repair at 0.2
set clock_offset_target 0.15        ;# ns after the mean at slow, scaled; sign-off read the row select's launch clock 0.13 ns later than the route
set clock_upsize {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsize_rounds 4

# DETAILED ROUTE
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# FINISH
# Decap cells break the kit's M1.b rule once routed, so only plain fill goes in after routing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# FILL
# Metal fill is drawn from the routed GDS, layer by layer, and enters the database; Activ fill enters the GDS alone.
set fill_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
