source $::env(DSF_SETTINGS)
source flow/stage.tcl
source flow/corners.tcl
set stage $::env(CHECK_STAGE)
set build $::env(DSF_BUILD)
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
load_stage_corners $stage 1

# PARASITICS
# Extracted where the layout is routed, estimated before that. Timing sees an extraction only once it has been
# written and read back as SPEF.
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} elseif {$stage in {route_detail final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file join $::env(CHECK_OUT) $stage.spef]
  read_spef [file join $::env(CHECK_OUT) $stage.spef]
} elseif {$stage eq "route_global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# WINDOW
# The sign-off holds registers on port paths within 2% of the period or 300 ps of the mean clock arrival, and
# macros within 3% or 500 ps. We hold every register and macro of a clock to the same window.
proc window {period share least} {
  if {[info exists ::env(CLOCK_WINDOW_PS)]} { return [expr {$::env(CLOCK_WINDOW_PS) / 1000.0}] }
  expr {max($share * $period, $least)}
}

# The latency of the rising edge at a register's clock pin, early and late. A pin behind an odd number of
# inverters rises with the falling source edge, which comes half a period later. A sink counts midway between
# early and late, as the sign-off counts it, so the derates do not widen the skew.
proc sink_latency {pin scene fall_time} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  foreach edge {^ v} offset [list 0.0 $fall_time] {
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) (\^|v)\) r ([-\d.]+):([-\d.]+)} $line -> clock mark early late] && $mark eq $edge} {
        return [list [expr {$early - $offset}] [expr {$late - $offset}]]
      }
    }
  }
  return {}
}

# SINKS
set report [open [file join $::env(CHECK_OUT) clock_skew_$stage.txt] w]
set faults {}
set header [format "%-6s %-10s %6s %6s %8s %8s %8s %8s %9s %9s %8s %8s" corner clock flops macros min mean max skew "flop off" "macro off" "flop win" "macro win"]
puts $report $header
puts $header
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set period [get_property [get_clocks $clock] period]
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  foreach scene {slow fast} {
    set flops {}
    set macros {}
    set missing 0
    foreach pin $pins {
      set latency [sink_latency $pin $scene [expr {$period / 2.0}]]
      if {![llength $latency]} {
        incr missing
        continue
      }
      lassign $latency early late
      set middle [expr {($early + $late) / 2.0}]
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
        lappend macros [list $middle [get_full_name $pin]]
      } else {
        lappend flops [list $middle [get_full_name $pin]]
      }
    }
    if {$missing} {
      lappend faults "$clock at $scene: $missing register clock pins have no arrival"
    }
    set all [concat $flops $macros]
    if {![llength $all]} {
      lappend faults "$clock at $scene: no register has a clock arrival"
      continue
    }
    set times [lmap sink $all { lindex $sink 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    # Each group is held to its own window around the mean of all sinks.
    set offsets {}
    set windows {}
    foreach group {flops macros} share {0.02 0.03} least {0.3 0.5} {
      set limit [window $period $share $least]
      set worst 0.0
      set worst_pin ""
      foreach sink [set $group] {
        set off [expr {abs([lindex $sink 0] - $mean)}]
        if {$off > $worst} {
          set worst $off
          set worst_pin [lindex $sink 1]
        }
      }
      if {[llength [set $group]]} {
        lappend offsets [format %.3f $worst]
      } else {
        lappend offsets "-"
      }
      if {$worst > $limit} {
        lappend faults [format "%s at %s: %s arrives %.3f ns from the mean of %.3f ns, over the window of %.3f ns" \
          $clock $scene $worst_pin $worst $mean $limit]
      }
      lappend windows [format %.3f $limit]
    }
    set line [format "%-6s %-10s %6d %6d %8.3f %8.3f %8.3f %8.3f %9s %9s %8s %8s" $scene $clock [llength $flops] [llength $macros] \
      $low $mean $high [expr {$high - $low}] {*}$offsets {*}$windows]
    puts $report $line
    puts $line
  }
}
foreach fault $faults {
  puts $report "CLOCK FAULT: $fault"
  puts "CLOCK FAULT: $fault"
}
close $report
if {[llength $faults]} {
  error "[llength $faults] clock faults"
}
puts "clock skew check: pass"
