# CORE CLOCK
create_clock -name clk_core -period 6.6667 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]

# LINE CLOCK
create_clock -name clk_line -period 6.4 [get_ports clk_line]
set_clock_uncertainty -setup 0.19 [get_clocks clk_line]

# FABRIC CLOCK
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]

# TEST MODE OFF
if {![info exists ::dsf_test_ports_free] || !$::dsf_test_ports_free} {
  # Scan and test mode are off in functional operation. Layout sets dsf_test_ports_free, so that shift paths are timed and repaired for hold too.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] dsf_common.sdc]

# TRAFFIC MANAGER
dsf_port_budget clk_core 3.3 [get_ports tm_*]

# DBA ENGINE
dsf_port_budget clk_core 2.9 [get_ports dba_*]

# XGMII
dsf_port_budget clk_line 2.3 [get_ports xgmii_*]

# AHB-LITE
# The fabric reset is released synchronously by the same fabric as the bus, so it has the bus budget.
dsf_port_budget clk_fabric 5.0 [get_ports {ahb_* irq rst_fabric_n}]

# TEST PORTS
dsf_port_budget clk_core 1.82 [concat [dsf_bits scan_in {0 1 2 3 4 5}] [dsf_bits scan_out {0 1 2 3 4 5}]]
dsf_port_budget clk_line 1.60 [concat [dsf_bits scan_in 6] [dsf_bits scan_out 6]]
dsf_port_budget clk_fabric 2.50 [concat [dsf_bits scan_in 7] [dsf_bits scan_out 7]]
dsf_port_budget clk_core 1.82 [get_ports {scan_en test_mode}]
dsf_port_budget clk_line 1.60 [get_ports {scan_en test_mode}] -add_delay
dsf_port_budget clk_fabric 2.50 [get_ports {scan_en test_mode}] -add_delay
