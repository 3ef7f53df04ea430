source $::env(DSF_SETTINGS)
source flow/readback_common.tcl
set corner $::env(DSF_CASE)
set views $::env(DSF_VIEWS)

# EMPTY TOP WITH THE BLOCK
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/dsf_top.lef
read_liberty $views/dsf_top_$corner.lib
read_verilog $out_dir/top.v
link_design dsf_top_readback

set block [ord::get_db_block]
set inst [$block findInst u_block]
set master [$inst getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 100.0
initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
$inst setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts "u_block ([$master getName]) placed FIRM at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"

# OUTLINE
set source [open $out_dir/outline.txt]
set points [lmap value [read $source] { ord::microns_to_dbu $value }]
close $source

# A rectangle's DIEAREA gives two corners, which go on as its four.
if {[llength $points] == 4} {
  lassign $points x0 y0 x1 y1
  set points [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}
set corners [expr {[llength $points] / 2}]
set outline_kind [expr {$corners == 4 ? "box" : "L"}]
if {$corners != ($die_shape eq "L" ? 6 : 4)} {
  fault "the die has $corners corners, the level's outline is $die_shape"
}
set die_width [tcl::mathfunc::max {*}[lmap {x y} $points { set x }]]
set die_height [tcl::mathfunc::max {*}[lmap {x y} $points { set y }]]
if {[$master getType] ne "BLOCK"} {
  fault "the abstract's class is [$master getType], not BLOCK"
}
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  fault "the abstract is $width by $height um, the die [ord::dbu_to_microns $die_width] by [ord::dbu_to_microns $die_height]"
}

# Edges of the outline, each as {orientation fixed from to}.
set edges {}
foreach {x0 y0} $points {x1 y1} [concat [lrange $points 2 end] [lrange $points 0 1]] {
  if {$x0 == $x1} {
    lappend edges [list vertical $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    lappend edges [list horizontal $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}
proc edge_of {box} {
  foreach edge $::edges {
    lassign $edge orientation fixed from to
    if {$orientation eq "vertical" && ([$box xMin] == $fixed || [$box xMax] == $fixed)
        && [$box yMin] >= $from && [$box yMax] <= $to} {
      return $edge
    }
    if {$orientation eq "horizontal" && ([$box yMin] == $fixed || [$box yMax] == $fixed)
        && [$box xMin] >= $from && [$box xMax] <= $to} {
      return $edge
    }
  }
  return ""
}

# The notch is the part of the bounding box outside the L, which the outline's inner corner bounds. A box has
# none, so its notch corner is its own north-east corner.
set notch_x [tcl::mathfunc::min {*}[lmap {x y} $points { expr {$x > 0 && $x < $die_width ? $x : $die_width} }]]
set notch_y [tcl::mathfunc::min {*}[lmap {x y} $points { expr {$y > 0 && $y < $die_height ? $y : $die_height} }]]
proc in_notch {box} {
  expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}

# PINS
set pin_count 0
set by_edge {}
foreach port $ports {
  set name [dict get $port port]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "$name: no pin in the abstract"
    continue
  }
  incr pin_count
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $port direction]} {
    fault "$name: the abstract's pin is $direction, the netlist's port [dict get $port direction]"
  }
  set expected_type [expr {$name in $clock_nets ? "CLOCK" : "SIGNAL"}]
  if {[$mterm getSigType] ne $expected_type} {
    fault "$name: the abstract's pin is USE [$mterm getSigType], not $expected_type"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      incr shapes
      set layer [[$shape getTechLayer] getName]
      set edge [edge_of $shape]
      if {$edge eq ""} {
        fault "$name: pin shape on $layer at [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] lies on no edge of the outline"
        continue
      }
      set expected_layer [expr {[lindex $edge 0] eq "vertical" ? $pin_layer_horizontal : $pin_layer_vertical}]
      if {$layer ne $expected_layer} {
        fault "$name: pin on $layer, not $expected_layer, on a [lindex $edge 0] edge"
      }
      dict incr by_edge "[lindex $edge 0] at [ord::dbu_to_microns [lindex $edge 1]]"
    }
  }
  if {!$shapes} {
    fault "$name: the abstract's pin has no shape"
  }
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![llength [lsearch -all -index 1 -exact [lmap port $ports { list port [dict get $port port] }] $name]]} {
    fault "$name: the abstract has a pin that the netlist has no port for"
  }
}
dict for {edge count} $by_edge {
  puts "signal pin shapes on the $edge um edge: $count"
}

# SUPPLY TAPS
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fault "$net: no $type pin in the abstract"
    continue
  }
  set taps 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ne "TopMetal2"} {
        fault "$net: tap on $layer, not TopMetal2"
      }
      if {[edge_of $shape] eq ""} {
        fault "$net: tap at [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] lies on no edge of the outline"
      }
      incr taps
    }
  }
  puts "$net: $taps taps on TopMetal2"
  if {$taps != [expr {[llength $tap_west_shares] + [llength $tap_south_shares]}]} {
    fault "$net: $taps taps, the grid has [expr {[llength $tap_west_shares] + [llength $tap_south_shares]}]"
  }
}

# OBSTRUCTIONS
# Every routing layer is blocked over the L or box and nowhere in the notch.
set blocked {}
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  if {[in_notch $shape]} {
    fault "obstruction on $layer reaches into the notch"
  }
  dict set blocked $layer [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0}]
  dict set blocked $layer [expr {[dict get $blocked $layer] + double([$shape getDX]) * [$shape getDY]}]
}
set outline_area [expr {double($die_width) * $die_height - double($die_width - $notch_x) * ($die_height - $notch_y)}]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach layer [concat OVERLAP $routing_layers] {
  if {![dict exists $blocked $layer]} {
    fault "$layer has no obstruction"
  } elseif {abs([dict get $blocked $layer] - $outline_area) > 1.0} {
    fault "$layer obstructions cover [format %.0f [expr {[dict get $blocked $layer] * 1e-6}]] um2, the $outline_kind [format %.0f [expr {$outline_area * 1e-6}]]"
  }
}
puts "abstract: $pin_count of [llength $ports] ports have pins, [dict size $blocked] layers obstructed"

# TIMING VIEW
set cell [get_lib_cells -quiet dsf_top_$corner/dsf_top]
if {![llength $cell]} {
  fault "no cell dsf_top in library dsf_top_$corner"
  end_session "abstract and timing view at $corner"
}
set arcs {}
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
  set to [string range [get_full_name [get_property $edge to_pin]] [string length u_block/] end]
  dict incr arcs $to
}
foreach port $ports {
  set name [dict get $port port]
  set lib_port [get_lib_pins -quiet dsf_top_$corner/dsf_top/$name]
  if {![llength $lib_port]} {
    fault "$name: no pin in the timing view"
  } elseif {[get_property $lib_port direction] ne [dict get $port direction]} {
    fault "$name: the timing view's pin is [get_property $lib_port direction], the netlist's port [dict get $port direction]"
  }
}

# The model is timed at the top's ports with ideal inputs and the block's own load on outputs. Its arcs leave out
# the block's clock tree, which it gives as clock tree paths, so the clocks must be propagated.
foreach clock [read_table $out_dir/clocks.tsv] {
  create_clock -name [dict get $clock clock] -period [dict get $clock period] [get_ports [dict get $clock port]]
}
set_propagated_clock [all_clocks]
set_load 0.010 [all_outputs]
zero_port_delays
set figures_of [port_figures $out_dir/model_$corner.tsv]

# ARCS
# Each port must have exactly the arcs that the netlist and the functional constraints give it.
set file [open $out_dir/arcs_$corner.tsv w]
puts $file "port\texpected\tedges\tfound"
foreach port $ports {
  set name [dict get $port port]
  set expected [dict get $port arcs]
  set edges [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]
  set found {}
  if {[dict exists $figures_of $name]} {
    foreach kind {setup hold clock_to_output clock_to_output} figure [dict get $figures_of $name] {
      if {$figure ne "-" && $kind ni $found} { lappend found $kind }
    }
  } elseif {$edges && $expected ne "none"} {
    set found $expected
  }
  set found [expr {[llength $found] ? [join $found ,] : "none"}]
  puts $file "$name\t$expected\t$edges\t$found"
  if {[dict get $port reason] eq "clock"} continue
  if {$found ne $expected || ($expected eq "none" && $edges)} {
    fault "$name: the timing view gives arcs $found ($edges edges), the block $expected"
  }
}
close $file

# DERATED MODEL
# The model's delay arcs leave out the block's 5% derates, which its checks keep. With the derates on the model's
# delays, its figures should be the block's own again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
port_figures $out_dir/model_derated_$corner.tsv
puts "timing view: [llength [get_lib_pins dsf_top_$corner/dsf_top/*]] pins, [tcl::mathop::+ 0 {*}[dict values $arcs]] timing edges"
end_session "abstract and timing view at $corner"
