source flow/settings.tcl
set_thread_count $thread_count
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
read_spef $::env(DSF_BUILD)/final.spef
set ::clock_tree_built 1

switch -glob $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out_dir/dsf_top.lef
  }
  sdc_* {
    # Port budgets are resolved against this layout's clock tree, so the written constraints stand alone.
    set mode [string range $view 4 end]
    read_sdc constraints/dsf_$mode.sdc
    write_sdc $out_dir/dsf_top_$mode.sdc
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
