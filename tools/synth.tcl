# Words: output folder, LLID_COUNT, then the RTL files in design.json order.
set out_dir [lindex $argv 0]
set llid_count [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set_thread_count 8

# LIBRARIES
# The layout flow's settings name the views. The slow corner goes first, since the first library sets the
# units, and macro views go last.
source $::env(DSF_SETTINGS)
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
foreach view $macro_lefs {
  read_lef $view
}

# CELLS
# Scan flops are kept out so that every register maps to a plain flop with a scan twin.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# DESIGN
read_rtl -top dsf_top -parameter LLID_COUNT=$llid_count {*}$rtl_files
set_reset_inputs {rst_core_n rst_line_n rst_fabric_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/dsf_func.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# BUILD
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/dsf_synth.v
