source $::env(DSF_SETTINGS)
source flow/readback_common.tcl
set mode $::env(DSF_CASE)
set sdc $::env(DSF_VIEWS)/dsf_top_$mode.sdc

# NETLIST
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(DSF_VIEWS)/dsf_top.v
link_design dsf_top

# CONSTRAINTS
# The view must stand alone, so it may source nothing, and every name in it must match an object of the netlist.
set source [open $sdc]
set text [read $source]
close $source
foreach line [regexp -all -inline -line {^\s*source\s+.*$} $text] {
  fault "the constraints view sources another file: [string trim $line]"
}
if {[catch { with_output_to_variable messages [list read_sdc $sdc] } error]} {
  fault "read_sdc stopped: $error"
  set messages ""
}
set warnings 0
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    incr warnings
    fault "read_sdc: $line"
  }
}

# PORT DELAYS
set input_delays [regexp -all -line {^set_input_delay\s} $text]
set output_delays [regexp -all -line {^set_output_delay\s} $text]

# Unconstrained endpoints are listed, not judged. The router counts an input that no cell reads, and the first
# stage of a synchronizer that only a reset port feeds in shift mode, whose hold is false by design.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} { puts "unconstrained: [string trim $line]" }
}
puts "constraints $mode: [llength [all_clocks]] clocks, $input_delays input and $output_delays output delays,\
  $warnings warnings"
end_session "constraints view $mode"
