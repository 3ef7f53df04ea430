# Words: the folder that holds cone.v. The mapped cone and its cell counts are written beside it.
set eco_dir [lindex $argv 0]
set_thread_count 4

# LIBRARY
source $::env(DSF_SETTINGS)
read_liberty [lindex $slow_libs 0]
read_lef -tech $tech_lef
read_lef $cell_lef

# SPARE CELL TYPES
# The patch may use only the cell types of the spare groups, and its flops land on spare scan flops.
set spare_cells {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_xor2_1 sg13g2_mux2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_buf_4 sg13g2_dfrbpq_1
}
foreach cell $spare_cells {
  if {[llength [get_lib_cells -quiet $cell]] == 0} {
    error "spare cell type $cell is missing from [lindex $slow_libs 0]"
  }
}
set_dont_use *
unset_dont_use $spare_cells

# CONE
read_rtl -top eco_cone $eco_dir/cone.v
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none

# BUILD
synthesize -goal area
report_cell_usage -flat > $eco_dir/cone_cells.txt
write_netlist $eco_dir/cone_mapped.v
