source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set_thread_count $thread_count
load_stage_corners final
read_spef -corner slow $::env(DSF_SPEF)
set block [ord::get_db_block]

# The map writes names as the netlist does. The database escapes the brackets inside a name, and a pin pattern
# takes brackets as a class.
proc find_net {name} {
  set name [string trimleft $name "\\"]
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# ARRIVAL AND REQUIRED TIMES AT THE CONE'S PORTS
# An input's arrival is its base driver's latest, an output's required time the earliest of the base loads that
# it takes over, both at the slow corner. A port that no path times is written as untimed.
set ports [open $::env(DSF_PORTS)]
set out [open $::env(DSF_OUT) w]
while {[gets $ports line] >= 0} {
  set words [split $line "\t"]
  lassign $words kind port target detail
  set value untimed
  if {$kind eq "input" && $target ni {1'b0 1'b1}} {
    set net [find_net $target]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set arrival [get_property [sta_pin $iterm] arrival_max]
        if {[timed $arrival]} { set value [format %.3f $arrival] }
      }
    }
  } elseif {$kind eq "output"} {
    set pins {}
    if {$target eq "pin"} {
      lassign [split [string trimleft $detail "\\"] /] instance pin
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
      if {$inst ne "NULL"} { lappend pins [$inst findITerm $pin] }
    } else {
      set net [find_net $detail]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
      }
    }
    foreach iterm $pins {
      set pin [sta_pin $iterm]
      set arrival [get_property $pin arrival_max]
      set slack [get_property $pin slack_max]
      if {![timed $arrival] || ![timed $slack]} continue
      set required [expr {$arrival + $slack}]
      if {$value eq "untimed" || $required < $value} { set value [format %.3f $required] }
    }
  } else {
    continue
  }
  puts $out "$kind\t$port\t$value"
}
close $ports
close $out
