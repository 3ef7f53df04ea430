source $::env(DSF_SETTINGS)
source flow/stage.tcl
set_thread_count $thread_count
load_stage pdn

# PORT FLOPS
# The traffic manager's word goes into the skid buffer's registers, but placement pulls them toward the banks
# that they feed, up to 2 mm from their pins, which leaves the 3.3 ns input budget short. So each such register
# is set beside the input pin that its D cone reads and held there through global placement, which then places
# its multiplexer and select tree around it, and its path to the banks takes the whole cycle instead.
proc input_ports_of {inst depth} {
  set ports {}
  set frontier [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach pin [$cell getITerms] {
        if {[$pin getIoType] ne "INPUT" || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
        set net [$pin getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] { dict set ports [$bterm getName] $bterm }
        foreach driver [$net getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} continue
          set source [$driver getInst]
          if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} continue
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $ports
}
set block [ord::get_db_block]
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match $port_flop_pattern [$inst getName]]} continue
  set ports [input_ports_of $inst $port_flop_depth]
  set data_ports [dict filter $ports script {name bterm} {
    expr {[llength [lmap pattern $port_flop_ports { expr {[string match $pattern $name] ? 1 : [continue]} }]] > 0}
  }]
  if {[dict size $data_ports] != 1} continue
  set bterm [lindex [dict values $data_ports] 0]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  $inst setLocation [expr {$x + [ord::microns_to_dbu $port_flop_inset]}] $y
  $inst setPlacementStatus FIRM
  lappend port_flops $inst
}
puts "held [llength $port_flops] skid buffer registers beside their input pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach inst $port_flops { $inst setPlacementStatus PLACED }

# SRAM OUTPUT FLOPS
# The SRAMs take over 5 ns from clock to output at the slow corner, which leaves about a nanosecond for the wire.
# So the flop that each output feeds is moved to the pin, just outside the halo, and the buffers that placement
# put between them go. Timing-driven placement also leaves inverter pairs on such nets; those move to the pin
# with the flop.
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  expr {[llength $loads] == 1 && ![llength [$net getBTerms]] ? [lindex $loads 0] : ""}
}

set buffers {}
set moves {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set chain {}
    set inverters {}
    set load [only_load [$iterm getNet]]
    while {$load ne ""} {
      set cell [get_lib_cells [[[$load getInst] getMaster] getName]]
      if {[get_property $cell is_buffer]} {
        lappend chain [[$load getInst] getName]
      } elseif {[get_property $cell is_inverter]} {
        lappend inverters [$load getInst]
      } else {
        break
      }
      set out [lindex [lmap pin [[$load getInst] getITerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0]
      set load [only_load [$out getNet]]
    }
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set away [ord::microns_to_dbu [expr {$macro_halo + 2 * $row_height}]]
    set y [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMin] - $away : [$macro_box yMax] + $away}]
    lappend moves [$load getInst] $x $y
    foreach inverter $inverters { lappend moves $inverter $x $y }
    lappend buffers {*}$chain
  }
}
# An empty or unmatched list would strip every buffer of the design, so only found cells are named.
set found [lmap name $buffers { set cell [get_cells -quiet $name]; expr {[llength $cell] == 1 ? $cell : [continue]} }]
if {[llength $found]} {
  remove_buffers {*}$found
}
foreach {flop x y} $moves {
  $flop setLocation $x $y
}
puts "placed [expr {[llength $moves] / 3}] SRAM output flops and inverters beside their pins, [llength $buffers] buffers removed"

# CLOCK GATES
# The placer weighs a gate's enable cone against its one clock net to a hundred flops or more, and left gates
# 600 um on average (1.5 mm at most) from the flops that they clock. Each gate is moved to the centre of its
# registers, and detailed placement legalizes it there.
set gates_moved 0
set gate_travel 0
foreach gate [$block getInsts] {
  if {![string match $clock_gate_masters [[$gate getMaster] getName]]} continue
  set gated [$gate findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach sink [[$gated getNet] getITerms] {
    if {[$sink getIoType] ne "INPUT"} continue
    lassign [[$sink getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} continue
  lassign [$gate getLocation] old_x old_y
  set x [expr {round($sum_x / $sinks)}]
  set y [expr {round($sum_y / $sinks)}]
  $gate setLocation $x $y
  set gate_travel [expr {$gate_travel + abs($x - $old_x) + abs($y - $old_y)}]
  incr gates_moved
}
puts "moved $gates_moved clock gates to their registers, [format %.0f [ord::dbu_to_microns [expr {int($gate_travel)}]]] um in all"

estimate_parasitics -placement

# DESIGN RULES
# Fan-out, slew and load repair; it also builds the buffer tree of scan_en.
repair_design
global_connect

# REPORTS
report_worst_slack_by_clock [report_file place_global_slack.txt]
stop_on_faults [concat [check_macros] [check_supplies global]]

save_stage place_global
