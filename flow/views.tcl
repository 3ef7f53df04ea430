source $::env(DSF_SETTINGS)
set view $::env(DSF_VIEW)
set out_dir $::env(DSF_VIEWS)

# LIBRARIES
# Each view is written in a session of its own. With several corners loaded, the fast timing view would take
# the slow corner's clock-to-output delays and hide hold misses at the chip top.
set corner [expr {[string match lib_* $view] ? [string range $view 4 end] : "slow"}]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(DSF_BUILD)/final.odb

# PARASITICS
# The timing views read the parasitics view of their own corner, the constraints those of the slow corner.
if {[string match lib_* $view] || [string match sdc_* $view]} {
  read_spef $out_dir/dsf_top_$corner.spef
  set ::clock_tree_built 1
}

switch -glob $view {
  lef {
    # The database keeps the clock ports as signals, and the abstract marks them USE CLOCK.
    foreach name $clock_nets {
      [[ord::get_db_block] findBTerm $name] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $out_dir/dsf_top.lef
  }
  netlist {
    write_verilog -remove_cells $fill_cells $out_dir/dsf_top.v
  }
  netlist_pg {
    write_verilog -include_pwr_gnd $out_dir/dsf_top_pg.v
  }
  sdc_* {
    # Port budgets are resolved against this layout's clock tree, so the written constraints stand alone.
    set mode [string range $view 4 end]
    read_sdc constraints/dsf_$mode.sdc
    write_sdc $out_dir/dsf_top_$mode.sdc

    # The constraints load every port, and the database's ports include the supply pins, which the netlist view
    # has no port for. Their lines are taken out, so that every name in the view matches the netlist.
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
      }
    }
    set file [open $out_dir/dsf_top_$mode.sdc]
    set lines [split [read $file] \n]
    close $file
    set file [open $out_dir/dsf_top_$mode.sdc w]
    foreach line $lines {
      if {[regexp {^set_load .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $supplies} continue
      puts $file $line
    }
    close $file
  }
  lib_* {
    # The chip top drives the inputs, so the block's own input drivers are left out of its timing view.
    set ::dsf_no_drivers 1
    read_sdc constraints/dsf_func.sdc
    write_timing_model -library_name dsf_top_$corner $out_dir/dsf_top_$corner.lib
  }
  default {
    error "unknown view $view"
  }
}
