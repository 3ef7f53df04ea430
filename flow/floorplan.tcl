source $::env(DSF_SETTINGS)
source flow/stage.tcl
set_thread_count $thread_count

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
  read_lef $view
}
read_libraries
read_verilog $::env(DSF_NETLIST)
link_design dsf_top
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# CORE SIZE
# Flops are counted as the scan twins that replace them right after this stage.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The die is a square box less the notch. Its core, inset by the margins, must hold cells and macros at the
# starting utilization: (S - 2m)^2 - notch_share * S^2 = area. A rectangle has no notch.
set core_target [expr {($cell_area + $macro_area) / $floorplan_utilization}]
set notch_share [expr {$die_shape eq "rectangle" ? 0.0 : $notch_width_share * $notch_height_share}]
set margin [expr {($core_margin_x + $core_margin_y) / 2}]
set a [expr {1 - $notch_share}]
set b [expr {-4 * $margin}]
set c [expr {4 * $margin * $margin - $core_target}]
set side [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# The bank array, two SRAM columns and the spine, must fit east of the west strip.
set bank_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set least_width [expr {(2 * $bank_width + $bank_spine + 2 * $macro_halo) / (1 - $bank_west_share)}]
set die_width [expr {max($side, $least_width)}]
set die_height [expr {$side * $side / $die_width}]
if {$die_shape eq "rectangle"} {
  set die_height [expr {$core_target / ($die_width - 2 * $core_margin_x) + 2 * $core_margin_y}]
}
set die_width [expr {2 * $core_margin_x + ceil(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_height [expr {2 * $core_margin_y + ceil(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
if {[llength $die_outline] == 2} {
  lassign $die_outline die_width die_height
}
lassign [notch_corner $die_width $die_height] notch_x notch_y

# OUTLINE
# The die is the L itself: the database and DEF take a polygon, and the notch has neither rows nor pins of ours.
set die_points [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core_points [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                   $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
if {$die_shape eq "rectangle"} {
  set die_points [list 0 0 $die_width $die_height]
  set core_points [list $core_left $core_bottom $core_right $core_top]
  set core_notch_x $core_right
  set core_notch_y $core_top
}
initialize_floorplan -die_area $die_points -core_area $core_points -site $site
set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

# MACRO PLACEMENT
# Found by master and by instance name. Kit SRAM pins lie on the bottom edge in R0, so MX and R180 face them up.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
  set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
  set x [expr {floor($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Bank array: bits 63:0 in the west column, bits 127:64 in the east one, the spine between them. Rows face in
# pairs across the channels (banks 0 and 1 across channel A, banks 2 and 3 across channel B), so that the same
# bit of both banks of a channel lies at the same x.
set low_x [expr {$bank_west_share * $die_width}]
set high_x [expr {$low_x + $bank_width + $bank_spine}]
set array_bottom [expr {$bank_bottom_share * $die_height}]
set back_gap [expr {max($macro_halo, ($bank_top_share - $bank_bottom_share) * $die_height - 4 * $bank_height - 2 * $bank_channel)}]
set array_top [expr {$array_bottom + 4 * $bank_height + 2 * $bank_channel + $back_gap}]
set row_y [list $array_bottom \
             [expr {$array_bottom + $bank_height + $bank_channel}] \
             [expr {$array_bottom + 2 * $bank_height + $bank_channel + $back_gap}] \
             [expr {$array_bottom + 3 * $bank_height + 2 * $bank_channel + $back_gap}]]
set channel_y [list [expr {$array_bottom + $bank_height}] [expr {$array_bottom + 3 * $bank_height + $bank_channel + $back_gap}]]
foreach bank {0 1 2 3} y $row_y orientation {MX R0 MX R0} {
  foreach column {low high} x [list $low_x $high_x] {
    foreach inst [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist "*u_bank${bank}*u_sram_${column}*"] {
      place_at $inst $x $y $orientation
    }
  }
}

# MPCP SRAMs: face to face east of the spine's mouth, so that their channel opens west towards it. The even
# one lies below with its pins up.
set mpcp_master [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set mpcp_width [ord::dbu_to_microns [$mpcp_master getWidth]]
set mpcp_height [ord::dbu_to_microns [$mpcp_master getHeight]]
set mpcp_x [expr {$high_x + $macro_halo}]
foreach inst [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist "*u_sram_even*"] {
  place_at $inst $mpcp_x $mpcp_bottom MX
}
foreach inst [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist "*u_sram_odd*"] {
  place_at $inst $mpcp_x [expr {$mpcp_bottom + $mpcp_height + $mpcp_channel}] R0
}

# Link and descriptor SRAMs: on the north edge at the west end of the arm, pins down towards the queue table
# and the dequeue.
set store_x $store_edge_gap
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  foreach inst [macros_of $master "*u_queue_store*"] {
    set store_y [expr {$die_height - $store_edge_gap - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    place_at $inst $store_x $store_y R0
    set store_x [expr {$store_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $store_edge_gap}]
  }
}
stop_on_faults [check_macros]

# ROWS AND BLOCKAGES
# Each macro keeps its halo free of cells: no rows are left there, nor slivers of rows between a halo and the
# core edge, which the grid's straps would not reach. The spine is for wires alone, so it keeps no rows either
# and no via stack of the grid drops into it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_width
set spine_left [ord::microns_to_dbu [expr {$low_x + $bank_width}]]
set spine_right [ord::microns_to_dbu $high_x]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $spine_left && [$box xMax] <= $spine_right} {
    odb::dbRow_destroy $row
  }
}
create_blockage -region [list [expr {$low_x + $bank_width}] $array_bottom $high_x $array_top]

# Channels get soft blockages: global placement leaves them to the wires and to the flops that the placement
# stage puts beside the SRAM pins, and legalization may still use their rows.
foreach y $channel_y {
  create_blockage -region [list $low_x $y [expr {$high_x + $bank_width}] [expr {$y + $bank_channel}]] -soft
}
create_blockage -region [list $mpcp_x [expr {$mpcp_bottom + $mpcp_height}] [expr {$mpcp_x + $mpcp_width}] [expr {$mpcp_bottom + $mpcp_height + $mpcp_channel}]] -soft

# PINS
# Each group is spread evenly over its stretch of edge, in the order of its bits.
proc place_pin_row {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set layer [expr {$edge eq "south" ? $::pin_layer_vertical : $::pin_layer_horizontal}]
  set depth 1.0
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set along [expr {round($along / $::track_pitch_y) * $::track_pitch_y}]
        place_pin -pin_name $port -layer $layer -location [list [expr {$depth / 2}] $along] -pin_size [list $depth 0.2]
      }
      south {
        set along [expr {round($along / $::track_pitch_x) * $::track_pitch_x}]
        place_pin -pin_name $port -layer $layer -location [list $along [expr {$depth / 2}]] -pin_size [list 0.2 $depth]
      }
      notch {
        set along [expr {round($along / $::track_pitch_y) * $::track_pitch_y}]
        place_pin -pin_name $port -layer $layer -location [list [expr {$::notch_x - $depth / 2}] $along] -pin_size [list $depth 0.2]
      }
      east {
        set along [expr {round($along / $::track_pitch_y) * $::track_pitch_y}]
        place_pin -pin_name $port -layer $layer -location [list [expr {$::die_width - $depth / 2}] $along] -pin_size [list $depth 0.2]
      }
    }
    incr index
  }
}

proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
      if {$port ni $found} { lappend found $port }
    }
  }
  return $found
}

place_pin_row [ports_of {clk_core rst_core_n tm_valid tm_ready tm_sof tm_eof tm_llid* tm_bytes* tm_data*}] west $array_bottom $array_top
place_pin_row [ports_of {clk_fabric rst_fabric_n ahb_* irq test_mode scan_en scan_in* scan_out* dba_valid dba_ready dba_sof dba_eof dba_llid* dba_time* dba_data*}] \
  south $core_left $core_right
# The line domain's pins face the PCS: on the notch's east-facing edge of the L, on the east edge of a rectangle.
set line_edge [expr {$die_shape eq "rectangle" ? "east" : "notch"}]
place_pin_row [ports_of {clk_line rst_line_n xgmii_txc* xgmii_txd*}] $line_edge [expr {$line_bottom_share * $die_height}] $core_top

# SUMMARY
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]
set summary [open [report_file floorplan.txt] w]
puts $summary "die_width_um [format %.2f $die_width]"
puts $summary "die_height_um [format %.2f $die_height]"
puts $summary "notch_corner_um [format {%.2f %.2f} $notch_x $notch_y]"
puts $summary "core_l_area_um2 [format %.0f $core_l_area]"
puts $summary "cell_area_scan_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "scan_flops $flop_count"
puts $summary "utilization_scan [format %.4f $utilization]"
close $summary
puts "floorplan: die $die_width x $die_height um, notch at $notch_x $notch_y, utilization [format %.1f [expr {100 * $utilization}]]% with scan flops"

save_stage floorplan
