source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners place_detail 0
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the outside load is kept off the flops and gates. An
# input that the logic never reads keeps none, since its buffer would be a dangling endpoint.
buffer_ports -inputs -outputs
foreach inst [$block getInsts] {
  set out [$inst findITerm X]
  if {![string match input* [$inst getName]] || $out eq "NULL"} continue
  set net [$out getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    puts "input buffer [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Timing repair may rebuffer a port net and hang flops on the port itself (rst_core_n once drove its
# synchronizer directly), so the nets of the signal ports keep their buffers untouched. The clock ports are
# left free for the trees.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
  $net setDoNotTouch 1
}

# SRAM OUTPUT CHAINS
# On the rectangle, legalizing the port buffers let the router's legalizer move 2,061 cells of the SRAMs' read
# chains (the buffers after each data output and the output registers) up to 375 um from the pins, which left a
# bank read path 0.06 ns short at sign-off. Where sram_chains_held is set, those cells stay where the placement
# stage left them while the port buffers are legalized.
set held_chains [hold_sram_chains]
detailed_placement
release_cells $held_chains
puts "SRAM read chain cells held through legalization: [llength $held_chains]"

# CLOCK TREES
# The SRAMs' clock pins are sinks of the same trees as the flops, so that they are balanced with them. The tree
# is built from buffers of drive 4 and up: a tree that balanced its branches with sg13g2_buf_1 and buf_2 (459
# of them) read 0.4 ns later on the routed wires in one part of the die than the tree had planned.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -buf_list $clock_buffers
report_cts -out_file [report_file cts.txt]

# A clock with few registers can be left without a tree, its port driving the registers. One buffer after the
# port gives it one.
foreach clock $clock_nets {
  set net [$block findNet $clock]
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isSequential] || [$master isBlock])} { incr direct }
  }
  if {$direct} {
    insert_buffer -net $clock -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root -net_name ${clock}_root
    puts "clock $clock: $direct sinks on the port net, root buffer added"
  }
}

# CLOCK BUFFER SPREAD
# Leaf inverters crowd around their flops, and the virus's worst VDD drop sat in a group of 15 clk_line
# inverters within 60 um. Free sites beside every clock buffer spread such groups as they are legalized.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { lappend tree_cells [$inst getName] }
}
set_placement_padding -instances $tree_cells -left $clock_buffer_padding -right $clock_buffer_padding
detailed_placement
puts "clock buffers spread: [llength $tree_cells]"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of each clock, so the constraints are read again on the tree.
read_constraints_on_tree
estimate_parasitics -placement

# SRAM CLOCK PINS
# An SRAM's read data reaches its output register 5.45 ns after the clock at the slow corner, and the tree builder
# balanced the SRAMs' clock pins against the gated output registers, which left them up to 0.15 ns after the
# mean and the read paths 0.08 ns from failing at 150 MHz. Each SRAM is moved up the tree one level at a time
# until it arrives sram_clock_lead before the mean of the flops, and never more than sram_clock_earliest before
# it. Where the SRAM hangs at the end of a string of buffers that each drive one load, the top of the string
# moves, so that no buffer is left without a load. The SRAMs' inputs have over 2 ns to spare, and the clock
# check allows a macro 0.5 ns from the mean.
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} { return $late }
  }
  error "no clock arrival at [get_full_name $pin]"
}
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  return ""
}
foreach clock $clock_nets {
  set flop_pins [lmap pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set pin
  }]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins { late_arrival $pin }]] / [llength $flop_pins]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL" || [clock_source $iterm] ne $clock} continue
    set pin [get_pins [$inst getName]/A_CLK]
    set before [late_arrival $pin]
    for {set level 0} {$level < $sram_clock_levels && [late_arrival $pin] > $mean - $sram_clock_lead} {incr level} {
      set moving $iterm
      while {[llength [[$moving getNet] getITerms]] == 2 && [tree_driver [$moving getNet]] ne ""} {
        set moving [[tree_driver [$moving getNet]] findITerm A]
      }
      set from [$moving getNet]
      set upper [tree_driver $from]
      if {$upper eq ""} break
      set to [[$upper findITerm A] getNet]
      if {[llength [$to getITerms]] > $clock_cluster_size} break
      $moving disconnect
      $moving connect $to
      estimate_parasitics -placement
      if {[late_arrival $pin] < $mean - $sram_clock_earliest} {
        $moving disconnect
        $moving connect $from
        estimate_parasitics -placement
        break
      }
    }
    puts [format "SRAM clock %s: %.3f to %.3f ns, flops' mean %.3f ns, %d levels up" [$inst getName] $before \
      [late_arrival $pin] $mean $level]
  }
}
report_corner_slack [report_file cts_tree_slack.txt]

# TIMING REPAIR
# Slow and fast corners are loaded together, so setup and hold are repaired at both.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_corner_slack [report_file cts_slack.txt]
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > [report_file cts_skew_$corner.txt]
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > [report_file cts_hold_paths_$corner.txt]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > [report_file cts_setup_paths.txt]
report_design_area
stop_on_faults [concat [check_macros] [check_supplies] [check_constraints]]
save_stage cts
