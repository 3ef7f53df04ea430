# HOLD UNCERTAINTY
set_clock_uncertainty -hold 0.05 [all_clocks]

# DRIVERS AND LOADS
# The block's timing views are written without the drivers, which the chip top's own cells replace.
if {![info exists ::dsf_no_drivers] || !$::dsf_no_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports *]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc dsf_port_budget {clock delay ports {add ""}} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay {*}$add $inputs
    set_input_delay {*}$outside -min 0.0 -add_delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay {*}$add $outputs
    set_output_delay {*}$outside -min 0.0 -add_delay $outputs
  }
}

proc dsf_bits {bus indices} {
  lmap index $indices { get_ports "$bus\[$index\]" }
}

# RESETS
# The core and line resets are asserted asynchronously and released through their own two-flop synchronisers,
# so only a bound on the path from the port is kept.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
# An asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# CROSSINGS
# Core to line: FIFO entries are qualified by the Gray write pointer, which crosses in a two-flop synchroniser.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
# Core to line: the clocks are unrelated, so hold has no meaning across them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# Line to core: the Gray read pointer and the Gray copy of local time cross in two-flop synchronisers.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
# Line to core: the clocks are unrelated, so hold has no meaning across them.
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]

# Fabric to core: register requests cross in a synchroniser, and address and data are held until acknowledged.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Fabric to core: the clocks are unrelated, so hold has no meaning across them.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core to fabric: acknowledges and interrupt levels cross in synchronisers, and read data is held until then.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Core to fabric: the clocks are unrelated, so hold has no meaning across them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Fabric to line: register requests cross in a synchroniser, and address and data are held until acknowledged.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_line]
# Fabric to line: the clocks are unrelated, so hold has no meaning across them.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_line]

# Line to fabric: acknowledges and interrupt levels cross in synchronisers, and read data is held until then.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_fabric]
# Line to fabric: the clocks are unrelated, so hold has no meaning across them.
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_fabric]
