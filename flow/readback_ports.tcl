source $::env(DSF_SETTINGS)
source flow/readback_common.tcl
set corner $::env(DSF_CASE)

# ROUTED BLOCK
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(DSF_BUILD)/final.odb
read_spef $::env(DSF_VIEWS)/dsf_top_$corner.spef

# CONSTRAINTS
# The functional constraints view without its port delays and drivers, as the timing view was written, and
# without uncertainty, which the timing view leaves to the chip top.
read_sdc $out_dir/ports.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
zero_port_delays

# FIGURES
port_figures $out_dir/block_$corner.tsv
with_output_to_variable latency { report_clock_latency -digits 4 }
set file [open $out_dir/block_latency_$corner.txt w]
puts $file $latency
close $file
end_session "block timing at $corner"
