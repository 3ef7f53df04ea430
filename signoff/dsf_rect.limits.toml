# Tikopia-DSF at the 150 MHz speed grade on a rectangular outline for a second chip top, one flat level. Only what the specification fixes stands here.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned size, from trial synthesis at LLID_COUNT 16 (63,993 cells)

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the virus power; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.4             # crossings and asynchronous inputs, one line period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.6667             # 150 MHz, the traffic manager's and DBA engine's clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_line"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dba_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "xgmii_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in shift mode, and the scan and test ports in func mode
[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_enqueue_gbps"  # FIGURE enqueue_gbps of the virus run: one 128-bit word per core cycle is 19.2, and 18.98 is the share that 17.4 was of 17.6
min = 18.98

[[goal]]
figure = "die_area_um2"        # rectangle at 51% starting utilization, the floorplan band's low edge, for release 1.5.1's 2,329,000 um2 of cells with scan flops and macros (4.66 mm2), rounded up
max = 4700000

[[goal]]
figure = "power_mw"            # virus window at the typical corner, the 150 MHz grade's budget
max = 108
