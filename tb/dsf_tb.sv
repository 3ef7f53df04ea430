`timescale 1ns/1ps

module dsf_tb;
  import dsf_tb_pkg::*;

  localparam realtime SKEW = 1.0;          // inputs change and outputs are read this long after an edge
  localparam realtime RESET_NS = 160.0;    // the specification's minimum reset length

  // CLOCKS
  real core_period = 7.2727;
  real line_period = 6.4;
  real fabric_period = 10.0;

  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.37 + ($urandom % 4000) / 1000.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.11 + ($urandom % 3000) / 1000.0);
    forever #(line_period / 2.0) clk_line = ~clk_line;
  end

  initial begin
    #(0.23 + ($urandom % 5000) / 1000.0);
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  // DUT PORTS
  // The resets fall just after time 0, so that every asynchronous reset sees an edge
  logic         rst_core_n = 1'b1;
  logic         rst_line_n = 1'b1;
  logic         rst_fabric_n = 1'b1;

  logic         tm_valid = 1'b0;
  logic         tm_ready;
  logic [127:0] tm_data = '0;
  logic         tm_sof = 1'b0;
  logic         tm_eof = 1'b0;
  logic [5:0]   tm_llid = '0;
  logic [10:0]  tm_bytes = '0;

  logic         dba_valid = 1'b0;
  logic         dba_ready;
  logic [63:0]  dba_data = '0;
  logic         dba_sof = 1'b0;
  logic         dba_eof = 1'b0;
  logic [15:0]  dba_llid = '0;
  logic [31:0]  dba_time;

  logic [63:0]  xgmii_txd;
  logic [7:0]   xgmii_txc;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Another slave shares the bus, so HREADY is this slave's only in its own data phases
  logic         other_phase = 1'b0;
  logic         other_ready = 1'b1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  dsf_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_line      (clk_line),
    .rst_line_n    (rst_line_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .tm_valid      (tm_valid),
    .tm_ready      (tm_ready),
    .tm_data       (tm_data),
    .tm_sof        (tm_sof),
    .tm_eof        (tm_eof),
    .tm_llid       (tm_llid),
    .tm_bytes      (tm_bytes),
    .dba_valid     (dba_valid),
    .dba_ready     (dba_ready),
    .dba_data      (dba_data),
    .dba_sof       (dba_sof),
    .dba_eof       (dba_eof),
    .dba_llid      (dba_llid),
    .dba_time      (dba_time),
    .xgmii_txd     (xgmii_txd),
    .xgmii_txc     (xgmii_txc),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string   test_name = "";
  int      errors = 0;
  int      llid_count = 0;
  int      run_seed = 0;
  bit      reset_acted = 1'b0;       // outputs are judged only after the first reset has acted
  realtime core_release_time = 0.0;
  realtime line_assert_time = -1.0e9;
  realtime line_release_time = 0.0;
  realtime fabric_release_time = 0.0;
  longint  core_cycle = 0;
  longint  line_cycle = 0;
  longint  fabric_cycle = 0;

  function automatic void fail(string reason);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, reason);
    if (errors == 40) $display("BENCH FAIL %s: further failures are not printed", test_name);
  endfunction

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_line) line_cycle <= line_cycle + 1;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  task automatic core_tick(int count = 1);
    repeat (count) @(posedge clk_core);
    #(SKEW);
  endtask

  task automatic line_tick(int count = 1);
    repeat (count) @(posedge clk_line);
    #(SKEW);
  endtask

  task automatic fabric_tick(int count = 1);
    repeat (count) @(posedge clk_fabric);
    #(SKEW);
  endtask

  // WATCHDOG
  realtime watchdog_ns = 600.0e3;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

  // RESETS
  // Resets move a little after the bench's sampling instants, so that no check races them
  localparam realtime RESET_OFFSET = 0.3;

  task automatic assert_core_reset();
    #(RESET_OFFSET);
    rst_core_n = 1'b0;
    core_reset_event();
  endtask

  task automatic release_core_reset();
    #(RESET_OFFSET);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_release_event();
  endtask

  task automatic assert_line_reset();
    #(RESET_OFFSET);
    line_assert_time = $realtime;
    rst_line_n = 1'b0;
    line_reset_event();
  endtask

  // A release just after a line edge fixes the phase of local time, which the timestamp check
  // then holds exactly. Any other release leaves the phase open by one cycle.
  task automatic release_line_reset(bit aligned = 1'b1);
    if (aligned) begin
      @(posedge clk_line);
      #(SKEW);
    end
    #(RESET_OFFSET);
    rst_line_n = 1'b1;
    line_release_time = $realtime;
    line_release_event(aligned);
  endtask

  task automatic assert_fabric_reset();
    #(RESET_OFFSET);
    rst_fabric_n = 1'b0;
  endtask

  // The fabric reset is released just after a fabric edge, as a flop would release it
  task automatic release_fabric_reset();
    @(posedge clk_fabric);
    #(SKEW + RESET_OFFSET);
    rst_fabric_n = 1'b1;
    fabric_release_time = $realtime;
  endtask

  task automatic core_reset_pulse(realtime length = RESET_NS);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic line_reset_pulse(realtime length = RESET_NS, bit aligned = 1'b1);
    assert_line_reset();
    #(length);
    release_line_reset(aligned);
  endtask

  task automatic fabric_reset_pulse(realtime length = RESET_NS);
    assert_fabric_reset();
    #(length);
    release_fabric_reset();
  endtask

  // RESET STATE SEEN AT THE PORTS
  // The core sees a line reset through a synchronizer, so dba_ready may lag it by a few cycles.

  // A reset is judged at samples where it is low and was low at the sample before
  bit core_held = 1'b0;
  bit line_held = 1'b0;
  bit line_held_core = 1'b0;
  bit fabric_held = 1'b0;

  always @(posedge clk_core) begin
    #(SKEW);
    core_held = core_held && !rst_core_n;
    line_held_core = line_held_core && !rst_line_n;
    if (reset_acted) begin
      if (core_held && tm_ready) fail("tm_ready high in a core reset");
      if (core_held && dba_ready) fail("dba_ready high in a core reset");
      if (core_held && dba_time != 0) fail($sformatf("dba_time 0x%08h in a core reset", dba_time));
      if (line_held_core && dba_ready && $realtime - line_assert_time > 4.0 * core_period)
        fail("dba_ready high in a line reset");
    end
    core_held = !rst_core_n;
    line_held_core = !rst_line_n;
  end

  always @(posedge clk_line) begin
    #(SKEW);
    line_held = line_held && !rst_line_n;
    if (reset_acted && line_held && (xgmii_txc != 8'hFF || xgmii_txd != {8{CH_IDLE}}))
      fail($sformatf("XGMII not Idle in a line reset: %02h %016h", xgmii_txc, xgmii_txd));
    line_held = !rst_line_n;
  end

  always @(posedge clk_fabric) begin
    #(SKEW);
    fabric_held = fabric_held && !rst_fabric_n;
    if (reset_acted && fabric_held && (!ahb_hreadyout || ahb_hresp || irq))
      fail($sformatf("AHB outputs in a fabric reset: hreadyout %b hresp %b irq %b",
                     ahb_hreadyout, ahb_hresp, irq));
    fabric_held = !rst_fabric_n;
  end

  // The scan outputs are tied low in the RTL and driven by the chains in the
  // stitched netlist, so the bench does not judge them.

  `include "dsf_tb_score.svh"
  `include "dsf_tb_drivers.svh"
  `include "dsf_tb_tests.svh"
  `include "dsf_tb_holes.svh"

  // MAIN
  initial begin
    bit ok;
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
    if ($value$plusargs("seed=%d", run_seed)) void'($urandom(run_seed));
    #(0.5);
    rst_core_n = 1'b0;
    rst_line_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(1.5);
    reset_acted = 1'b1;
    foreach (index_llid[i]) index_llid[i] = data_llid(i);
    #(RESET_NS - 2.0);
    release_line_reset();
    release_core_reset();
    release_fabric_reset();
    fabric_tick(18);
    find_llid_count();

    test_number = -1;
    foreach (test_names[k]) if (test_names[k] == test_name) test_number = k;
    if (test_number < 0) fail($sformatf("no test named %s", test_name));
    else wait (test_finished);

    final_checks();
    if (errors == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
