diff --git a/formal/dsf_core_regs_props.sv b/formal/dsf_core_regs_props.sv
index bbbe6ff..5c1e2df 100644
--- a/formal/dsf_core_regs_props.sv
+++ b/formal/dsf_core_regs_props.sv
@@ -72,12 +72,30 @@ module dsf_core_regs_props (
     .core_irq       (core_irq)
   );
 
-  logic [6:0] status;
-  logic [6:0] irq_enable;
+  logic [7:0] status;
+  logic [7:0] irq_enable;
 
   assign status = dut.status;
   assign irq_enable = dut.irq_enable;
 
+  // FREE LIST EMPTY EVENT
+  // free_cells is left free in every cycle, so the count may jump by any amount. The event is armed
+  // by a count of 32 or more and disarmed by its own set, which comes with a count of 0 while armed.
+  logic armed;
+  logic empty_event;
+
+  assign empty_event = armed && free_cells == 9'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      armed <= 1'b0;
+    end else if (free_cells[8:5] != 4'd0) begin
+      armed <= 1'b1;
+    end else if (empty_event) begin
+      armed <= 1'b0;
+    end
+  end
+
   // ENVIRONMENT
   // The bridge keeps a request busy from reg_request until it sees reg_done.
   logic busy;
@@ -116,14 +134,14 @@ module dsf_core_regs_props (
   logic                  mpcp_ctrl_write;
   logic [LLID_COUNT-1:0] llid_write;
   logic                  writable;
-  logic [6:0]            clear;
+  logic [7:0]            clear;
 
   assign write = reg_request && reg_write;
   assign ctrl_write = write && reg_addr == CTRL;
   assign status_write = write && reg_addr == STATUS;
   assign irq_enable_write = write && reg_addr == IRQ_ENABLE;
   assign mpcp_ctrl_write = write && reg_addr == MPCP_CTRL;
-  assign clear = status_write ? reg_wdata[6:0] : 7'd0;
+  assign clear = status_write ? reg_wdata[7:0] : 8'd0;
 
   for (genvar i = 0; i < LLID_COUNT; i++) begin : g_llid_decode
     assign llid_write[i] = write && reg_addr == LLID_BASE + 12'(4 * i);
@@ -144,9 +162,9 @@ module dsf_core_regs_props (
     if (last_addr == CTRL) begin
       read_value = {31'd0, sched_enable};
     end else if (last_addr == STATUS) begin
-      read_value = {25'd0, status};
+      read_value = {24'd0, status};
     end else if (last_addr == IRQ_ENABLE) begin
-      read_value = {25'd0, irq_enable};
+      read_value = {24'd0, irq_enable};
     end else if (last_addr == FREE_CELLS) begin
       read_value = {23'd0, free_cells};
     end else if (last_addr == QUEUE_EMPTY0) begin
@@ -176,11 +194,13 @@ module dsf_core_regs_props (
   logic [LLID_COUNT-1:0]    last_llid_write;
   logic                     last_writable;
   logic                     last_write;
-  logic [6:0]               last_set;
-  logic [6:0]               last_clear;
+  logic [7:0]               last_set;
+  logic [7:0]               last_clear;
   logic                     last_sched_enable;
-  logic [6:0]               last_status;
-  logic [6:0]               last_irq_enable;
+  logic [7:0]               last_status;
+  logic [7:0]               last_irq_enable;
+  logic [8:0]               last_free_cells;
+  logic [1:0]               empty_sets;     // free list events seen, up to 2
   logic [2:0]               last_gate_run_limit;
   logic [LLID_COUNT-1:0]    last_index_enable;
   logic [16*LLID_COUNT-1:0] last_index_llid;
@@ -209,6 +229,8 @@ module dsf_core_regs_props (
       last_sched_enable <= 1'b1;
       last_status <= '0;
       last_irq_enable <= '0;
+      last_free_cells <= '0;
+      empty_sets <= '0;
       last_gate_run_limit <= 3'd4;
       last_index_enable <= '0;
       last_index_llid <= '0;
@@ -230,11 +252,15 @@ module dsf_core_regs_props (
       last_mpcp_ctrl_write <= mpcp_ctrl_write;
       last_llid_write <= llid_write;
       last_writable <= writable;
-      last_set <= stats_counting;
+      last_set <= {empty_event, stats_counting};
       last_clear <= clear;
       last_sched_enable <= sched_enable;
       last_status <= status;
       last_irq_enable <= irq_enable;
+      last_free_cells <= free_cells;
+      if (empty_event && empty_sets != 2'd2) begin
+        empty_sets <= empty_sets + 2'd1;
+      end
       last_gate_run_limit <= gate_run_limit;
       last_index_enable <= index_enable;
       last_index_llid <= index_llid;
@@ -251,8 +277,9 @@ module dsf_core_regs_props (
   always_comb begin
     if (!history_valid) begin
       a_reset_ctrl: assert (sched_enable == 1'b1);
-      a_reset_status: assert (status == 7'd0);
-      a_reset_irq_enable: assert (irq_enable == 7'd0);
+      a_reset_status: assert (status == 8'd0);
+      a_reset_irq_enable: assert (irq_enable == 8'd0);
+      a_reset_armed: assert (!dut.empty_armed);
       a_reset_mpcp_ctrl: assert (gate_run_limit == 3'd4);
       a_reset_irq: assert (!core_irq);
       a_reset_done: assert (!reg_done && !stats_read);
@@ -268,7 +295,7 @@ module dsf_core_regs_props (
       a_ctrl_hold: assert (sched_enable == last_sched_enable);
     end
     if (history_valid && last_irq_enable_write) begin
-      a_irq_enable_write: assert (irq_enable == last_wdata[6:0]);
+      a_irq_enable_write: assert (irq_enable == last_wdata[7:0]);
     end
     if (history_valid && !last_irq_enable_write) begin
       a_irq_enable_hold: assert (irq_enable == last_irq_enable);
@@ -313,29 +340,38 @@ module dsf_core_regs_props (
 
   // STATUS, WRITE-ONE-TO-CLEAR
   // Bit by bit: a set alone, a set that meets a clear, a clear alone, a write of 0 and no write at all.
-  logic [6:0] set_only;
-  logic [6:0] set_and_clear;
-  logic [6:0] clear_only;
-  logic [6:0] written_zero;
+  logic [7:0] set_only;
+  logic [7:0] set_and_clear;
+  logic [7:0] clear_only;
+  logic [7:0] written_zero;
 
   assign set_only = last_set & ~last_clear;
   assign set_and_clear = last_set & last_clear;
   assign clear_only = last_clear & ~last_set;
-  assign written_zero = last_status_write ? ~last_wdata[6:0] & ~last_set : 7'd0;
+  assign written_zero = last_status_write ? ~last_wdata[7:0] & ~last_set : 8'd0;
 
   always_comb begin
     if (history_valid) begin
       a_status_set: assert ((status & set_only) == set_only);
       a_status_set_wins: assert ((status & set_and_clear) == set_and_clear);
-      a_status_clear: assert ((status & clear_only) == 7'd0);
-      a_status_zero_keeps: assert (((status ^ last_status) & written_zero) == 7'd0);
+      a_status_clear: assert ((status & clear_only) == 8'd0);
+      a_status_zero_keeps: assert (((status ^ last_status) & written_zero) == 8'd0);
     end
     if (history_valid && !last_status_write) begin
-      a_status_sticky: assert (((status ^ last_status) & ~last_set) == 7'd0);
+      a_status_sticky: assert (((status ^ last_status) & ~last_set) == 8'd0);
     end
+    if (answer_due && answer_read && (answer_addr == STATUS || answer_addr == IRQ_ENABLE)) begin
+      a_status_reserved: assert (reg_rdata[31:8] == 24'd0);
+    end
+  end
+
+  // The armed state cannot be seen at the ports, and without this check the induction would start
+  // from a block that disagrees with the model while free_cells stays between 1 and 31.
+  always_comb begin
+    a_armed: assert (dut.empty_armed == armed);
   end
 
-  for (genvar k = 0; k < 7; k++) begin : g_status_bit
+  for (genvar k = 0; k < 8; k++) begin : g_status_bit
     always_comb begin
       c_set_meets_clear: cover (history_valid && last_set[k] && last_clear[k] && last_status[k]);
       c_set_meets_clear_from_zero: cover (history_valid && last_set[k] && last_clear[k] && !last_status[k]);
@@ -346,6 +382,18 @@ module dsf_core_regs_props (
     end
   end
 
+  // FREE LIST EMPTY REACHABILITY
+  // A first set, a second fall to 0 that finds the event disarmed, and a second set after a re-arm.
+  // The set that meets a clearing write is g_status_bit[7].
+  always_comb begin
+    c_free_list_empty_set: cover (history_valid && last_set[7] && !last_status[7] && status[7]);
+    c_free_list_empty_disarmed: cover (history_valid && empty_sets == 2'd1 && !armed && !status[7]
+                                       && last_free_cells != 9'd0 && free_cells == 9'd0);
+    c_free_list_empty_again: cover (history_valid && empty_sets == 2'd2 && last_set[7]
+                                    && !last_status[7] && status[7]);
+    c_free_list_empty_irq: cover (history_valid && core_irq && last_irq_enable == 8'h80);
+  end
+
   // UNMAPPED, RESERVED AND READ-ONLY ADDRESSES
   // A write anywhere but a writable register leaves every register as it was, apart from hardware sets.
   always_comb begin
@@ -391,7 +439,7 @@ module dsf_core_regs_props (
     c_irq: cover (core_irq);
     c_read_stats: cover (answer_due && answer_read && answer_stats && reg_rdata != 32'd0);
     c_read_status: cover (answer_due && answer_read && answer_addr == STATUS
-                          && answer_value == 32'h0000_007F);
+                          && answer_value == 32'h0000_00FF);
     c_read_llid: cover (answer_due && answer_read && !answer_stats && answer_value[16]);
     c_read_free_cells: cover (answer_due && answer_read && !answer_stats && answer_value == 32'h0000_0100);
     c_write_elsewhere: cover (history_valid && last_write && !last_writable
diff --git a/formal/formal.mk b/formal/formal.mk
index ab71af8..27c38c4 100644
--- a/formal/formal.mk
+++ b/formal/formal.mk
@@ -32,13 +32,16 @@ formal:
 
 # REVERSED PRIORITY
 # On the patched copy the proof must fail on the set-beats-clear property alone, and every other
-# property must still be proved.
+# property must still be proved. The patch reverses the priority of STATUS bit 7 in the core block
+# and of both LINE_STATUS bits in the line block.
+FORMAL_BAD_PATCH ?= tests/cases/regs_free_list_clear_wins.patch
+
 formal-bad:
 	mkdir -p $(FORMAL_DIR)
 	rm -rf $(FORMAL_BAD_DIR) && mkdir -p $(FORMAL_BAD_DIR)/tb
 	cp -r rtl formal $(FORMAL_BAD_DIR)/
 	cp -r tb/models $(FORMAL_BAD_DIR)/tb/
-	patch -d $(FORMAL_BAD_DIR) -p1 --forward < tests/cases/regs_clear_wins.patch
+	patch -d $(FORMAL_BAD_DIR) -p1 --forward < $(FORMAL_BAD_PATCH)
 	for block in core line; do \
 	  ( cd $(FORMAL_BAD_DIR) && $(call formal_run,$${block},prove without_set_wins) ) || true; \
 	  $(call formal_expect,$(FORMAL_BAD_DIR),$${block},prove,FAIL); \
diff --git a/rtl/dsf_ahb_slave.sv b/rtl/dsf_ahb_slave.sv
index 34c4bae..cf98c08 100644
--- a/rtl/dsf_ahb_slave.sv
+++ b/rtl/dsf_ahb_slave.sv
@@ -39,7 +39,7 @@ module dsf_ahb_slave (
   input  logic [31:0] line_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4453_4601;
+  localparam logic [31:0] BLOCK_ID = 32'h4453_4602;
   localparam logic [3:0]  SETTLE_CYCLES = 4'd8;
 
   // BUS INTERFACE
diff --git a/rtl/dsf_core_regs.sv b/rtl/dsf_core_regs.sv
index c5a0e8f..758ecb8 100644
--- a/rtl/dsf_core_regs.sv
+++ b/rtl/dsf_core_regs.sv
@@ -56,12 +56,22 @@ module dsf_core_regs #(
   assign llid_write = write_request && reg_addr[11:9] == 3'b001;
   assign llid_write_index = reg_addr[8:2];
 
+  // FREE LIST EMPTY EVENT
+  // Armed again only once an eighth of the cells is free: under a backlog the count goes 0, 1, 0 once
+  // per frame, and a set at every fall to 0 would keep the interrupt asserted.
+  logic       empty_armed;
+  logic       free_list_empty;
+
+  assign free_list_empty = empty_armed && free_cells == 9'd0;
+
   // CONTROL, STATUS AND INTERRUPT
-  logic [6:0] status;
-  logic [6:0] irq_enable;
-  logic [6:0] status_clear;
+  logic [7:0] status;
+  logic [7:0] irq_enable;
+  logic [7:0] status_clear;
+  logic [7:0] status_set;
 
-  assign status_clear = status_write ? reg_wdata[6:0] : 7'd0;
+  assign status_clear = status_write ? reg_wdata[7:0] : 8'd0;
+  assign status_set = {free_list_empty, stats_counting};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -69,6 +79,7 @@ module dsf_core_regs #(
       gate_run_limit <= 3'd4;
       irq_enable <= '0;
       status <= '0;
+      empty_armed <= 1'b0;
       core_irq <= 1'b0;
     end else begin
       if (ctrl_write) begin
@@ -78,10 +89,11 @@ module dsf_core_regs #(
         gate_run_limit <= reg_wdata[2:0];
       end
       if (irq_enable_write) begin
-        irq_enable <= reg_wdata[6:0];
+        irq_enable <= reg_wdata[7:0];
       end
-      // A counter event in the cycle of a clearing write leaves its bit set
-      status <= stats_counting | (status & ~status_clear);
+      // An event in the cycle of a clearing write leaves its bit set
+      status <= status_set | (status & ~status_clear);
+      empty_armed <= free_cells >= 9'd32 || (empty_armed && !free_list_empty);
       core_irq <= |(status & irq_enable);
     end
   end
@@ -137,8 +149,8 @@ module dsf_core_regs #(
     local_value = '0;
     case (access_word)
       CTRL_WORD:         local_value = {31'd0, sched_enable};
-      STATUS_WORD:       local_value = {25'd0, status};
-      IRQ_ENABLE_WORD:   local_value = {25'd0, irq_enable};
+      STATUS_WORD:       local_value = {24'd0, status};
+      IRQ_ENABLE_WORD:   local_value = {24'd0, irq_enable};
       FREE_CELLS_WORD:   local_value = {23'd0, free_cells};
       QUEUE_EMPTY0_WORD: local_value = empty_bits[31:0];
       QUEUE_EMPTY1_WORD: local_value = empty_bits[63:32];
diff --git a/tb/dsf_tb_pkg.sv b/tb/dsf_tb_pkg.sv
index 37f3718..1821a07 100644
--- a/tb/dsf_tb_pkg.sv
+++ b/tb/dsf_tb_pkg.sv
@@ -31,7 +31,7 @@ package dsf_tb_pkg;
   localparam logic [11:0] REG_LINE_MPCP             = 12'h818;
   localparam logic [11:0] REG_LINE_ERRORS           = 12'h81C;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4453_4601;
+  localparam logic [31:0] ID_VALUE    = 32'h4453_4602;
   localparam logic [31:0] LLID_ENABLE = 32'h0001_0000;
   localparam logic [31:0] MPCP_CTRL_RESET = 32'h0000_0004;
 
@@ -43,6 +43,8 @@ package dsf_tb_pkg;
   localparam int ST_LINE_RESET = 4;
   localparam int ST_DISCARD    = 5;
   localparam int ST_MPCP_FORMAT = 6;
+  localparam int ST_FREE_LIST_EMPTY = 7;
+  localparam int REARM_CELLS   = 32;     // FREE_CELLS that arms bit 7 again
 
   // XGMII CHARACTERS
   localparam logic [7:0] CH_IDLE      = 8'h07;
diff --git a/tb/dsf_tb_tests.svh b/tb/dsf_tb_tests.svh
index 525cec3..45c7140 100644
--- a/tb/dsf_tb_tests.svh
+++ b/tb/dsf_tb_tests.svh
@@ -10,6 +10,8 @@
   longint      drops_line_reset = 0;
   longint      mpcp_discards = 0;
   longint      mpcp_format = 0;
+  bit          free_list_empty_due = 1'b0;    // STATUS bit 7 expected set
+  bit          free_list_armed = 1'b1;        // FREE_CELLS has been 32 or more since bit 7 last set
   bit          sched_on = 1'b1;
 
   function automatic logic [15:0] new_mpcp_llid();
@@ -25,6 +27,8 @@
     drops_line_reset = 0;
     mpcp_discards = 0;
     mpcp_format = 0;
+    free_list_empty_due = 1'b0;
+    free_list_armed = 1'b1;
   endfunction
 
   task automatic check_drop_counters(string when);
@@ -47,9 +51,30 @@
     value[ST_LINE_RESET] = drops_line_reset != 0;
     value[ST_DISCARD] = mpcp_discards != 0;
     value[ST_MPCP_FORMAT] = mpcp_format != 0;
+    value[ST_FREE_LIST_EMPTY] = free_list_empty_due;
     return value;
   endfunction
 
+  // FREE_CELLS as read, or as the stimulus forces it. A run-out counts for bit 7 only once the
+  // free list has recovered to 32 cells since the last one that did.
+  function automatic void free_cells_seen(longint cells);
+    if (cells >= REARM_CELLS) free_list_armed = 1'b1;
+    if (cells == 0 && free_list_armed) begin
+      free_list_empty_due = 1'b1;
+      free_list_armed = 1'b0;
+    end
+  endfunction
+
+  task automatic read_free_cells(output logic [31:0] cells);
+    reg_read(REG_FREE_CELLS, cells);
+    free_cells_seen(cells);
+  endtask
+
+  task automatic clear_free_list_empty();
+    reg_write(REG_STATUS, 32'h1 << ST_FREE_LIST_EMPTY);
+    free_list_empty_due = 1'b0;
+  endtask
+
   // Random frame lengths, weighted towards the edges of the cell and word sizes
   function automatic int random_length();
     int pick;
@@ -167,6 +192,10 @@
     join_none
     wait (forks_open == 0);
     if (tm_first_stall < 0) fail("the buffer never filled");
+
+    // Thousands of cycles of backlog at 17.6 Gb/s against the line's 10 Gb/s follow the first
+    // stall, so FREE_CELLS has reached 0
+    if (tm_first_stall >= 0) free_cells_seen(0);
     $display("FIGURE virus_start_ns %0.1f", tm_first_offer);
     $display("FIGURE virus_full_ns %0.1f", tm_first_stall);
     $display("FIGURE virus_frames %0d", tm_frames_accepted);
@@ -176,7 +205,7 @@
     check_line_counters("after the workload");
     check_drop_counters("after the workload");
     check_idle_state("after the workload");
-    reg_check(REG_STATUS, 0, "STATUS after the workload");
+    reg_check(REG_STATUS, expected_status(), "STATUS after the workload");
   endtask
 
   // POWER WORKLOAD
@@ -467,6 +496,7 @@
 
     // the window and the events inside it
     if (virus_full_time < 0) fail("the buffer never ran out of free cells");
+    if (virus_full_time >= 0) free_cells_seen(0);
     if (virus_spill_time < 0) fail("no wait at the port after the spill");
     else if (virus_spill_cycles != 1) fail($sformatf("tm_ready low for %0d cycles after the spill", virus_spill_cycles));
     if (tm_marked_moves.size() != 4) fail($sformatf("%0d of the 4 dropped frames were offered", tm_marked_moves.size()));
@@ -1496,6 +1526,10 @@
     core_tick(20);
     reg_read(REG_FREE_CELLS, value);
     if (value > 24) fail($sformatf("FREE_CELLS %0d with the port stalled", value));
+
+    // the port waits for a cell with the rest of a 1514-byte frame still offered, so each cell
+    // that the line frees is taken again and FREE_CELLS reaches 0
+    free_cells_seen(0);
     reg_write(REG_LLID_BASE + 12'(4 * full_index), {15'h0, 1'b0, data_llid(full_index)});
     tm_jobs.delete();
     wait_tm_idle();
@@ -1684,6 +1718,9 @@
     reg_check(REG_FREE_CELLS, 1, "FREE_CELLS with one cell left");
     for (int k = 0; k < 8; k++) tm_push(1, 60, $urandom | 1);
     core_tick(100);
+
+    // the first of them took the last cell
+    free_cells_seen(0);
     reg_write(REG_CTRL, 1);
     drain("free at the last read");
     check_idle_state("after the full buffer");
@@ -1910,6 +1947,278 @@
     end
   endtask
 
+  // FREE_LIST_EMPTY
+  // The reserved bits of STATUS and IRQ_ENABLE, and bit 7's enable on its own
+  task automatic status_bit7_registers();
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_check(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE after writing all ones");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FF80);
+    reg_check(REG_IRQ_ENABLE, 32'h80, "IRQ_ENABLE after writing 0xFFFFFF80");
+    fabric_tick(30);
+    if (irq) fail("irq high with IRQ_ENABLE bit 7 set and STATUS clear");
+
+    // the table is back at reset, so index 1 is off
+    tm_push(1, 64, $urandom | 1, FATE_INDEX);
+    drops_index++;
+    wait_tm_idle();
+    core_tick(40);
+    reg_check(REG_STATUS, expected_status(), "STATUS after an index drop");
+    fabric_tick(30);
+    if (irq) fail("irq high with STATUS bit 1 set and only IRQ_ENABLE bit 7 set");
+    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS with STATUS bit 1 set and only IRQ_ENABLE bit 7 set");
+    reg_write(REG_STATUS, 32'hFFFF_FF00);
+    reg_check(REG_STATUS, expected_status(), "STATUS after writing ones to bits 31:8");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    reg_check(REG_STATUS, 32'h0, "STATUS after writing all ones");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing 0");
+  endtask
+
+  // Bit 7 at the edge of an empty free list. The port is idle while scheduling frees cells, so
+  // FREE_CELLS only rises then, and each value read is the highest it has been since the read
+  // before.
+  task automatic free_list_edge_case();
+    logic [31:0] cells;
+    int          taken;
+    int          below;
+    reg_check(REG_STATUS, expected_status(), "STATUS after the queue cases");
+    clear_free_list_empty();
+    read_free_cells(cells);
+    reg_check(REG_STATUS, expected_status(), "STATUS after clearing bit 7");
+
+    // one free cell left, then none
+    reg_write(REG_CTRL, 0);
+    for (int k = 0; k < CELL_COUNT - 1; k++) tm_push(k % 5, 60, $urandom | 1);
+    wait_tm_idle();
+    core_tick(100);
+    read_free_cells(cells);
+    if (cells != 1) fail($sformatf("FREE_CELLS %0d with 255 one-cell frames queued", cells));
+    reg_check(REG_STATUS, expected_status(), "STATUS with one free cell");
+    tm_push(5, 60, $urandom | 1);
+    last_cell_taken();
+    read_free_cells(cells);
+    if (cells != 0) fail($sformatf("FREE_CELLS %0d after the last cell was taken", cells));
+    reg_check(REG_STATUS, expected_status(), "STATUS once the last cell is taken");
+
+    // cleared while the list stays empty
+    clear_free_list_empty();
+    for (int k = 0; k < 6; k++) begin
+      reg_check(REG_STATUS, expected_status(), "STATUS cleared with FREE_CELLS held at 0");
+      read_free_cells(cells);
+      if (cells != 0) fail($sformatf("FREE_CELLS %0d with scheduling off", cells));
+    end
+
+    // back to between 24 and 31 cells and empty again, which must not set it
+    free_list_recover(24, cells);
+    if (cells >= REARM_CELLS) fail($sformatf("FREE_CELLS rose to %0d, past the range under 32 that this case needs", cells));
+    taken = cells;
+    below = cells;
+    for (int k = 0; k < taken; k++) tm_push(6, 60, $urandom | 1);
+    last_cell_taken();
+    read_free_cells(cells);
+    if (cells != 0) fail($sformatf("FREE_CELLS %0d after %0d cells were taken back", cells, taken));
+    reg_check(REG_STATUS, expected_status(), $sformatf("STATUS after a recovery to %0d cells and a run-out", taken));
+
+    // back to 32 or more and empty again, which sets it
+    free_list_recover(REARM_CELLS, cells);
+    taken = cells;
+    for (int k = 0; k < taken; k++) tm_push(7, 60, $urandom | 1);
+    last_cell_taken();
+    read_free_cells(cells);
+    if (cells != 0) fail($sformatf("FREE_CELLS %0d after %0d cells were taken back", cells, taken));
+    reg_check(REG_STATUS, expected_status(), $sformatf("STATUS after a recovery to %0d cells and a run-out", taken));
+    $display("free list emptied again after recoveries to %0d and %0d cells", below, taken);
+
+    reg_write(REG_CTRL, 1);
+    drain("after the edge of the free list");
+    check_idle_state("after the edge of the free list");
+    read_free_cells(cells);
+    reg_check(REG_STATUS, expected_status(), "STATUS after the free list recovered");
+    clear_free_list_empty();
+    reg_check(REG_STATUS, expected_status(), "STATUS after clearing bit 7");
+    check_tx_counters("after the edge of the free list");
+  endtask
+
+  // tm_ready may stay low once no cell is prefetched, even for words that the last cell holds,
+  // so only the first word of the frame that takes it is waited for
+  task automatic last_cell_taken();
+    while (tm_jobs.size() > 0 || (tm_job_active && tm_word == 0)) core_tick();
+    core_tick(20);
+  endtask
+
+  // Scheduling in short bursts until FREE_CELLS reads at least `least`
+  task automatic free_list_recover(int least, output logic [31:0] cells);
+    ahb_xfer_t burst [$];
+    logic [31:0] status;
+    realtime     start;
+    start = $realtime;
+    cells = 0;
+    while (cells < least) begin
+      burst.delete();
+      burst.push_back(ahb_make(REG_CTRL, 1'b1, 32'h1));
+      burst.push_back(ahb_make(REG_CTRL, 1'b1, 32'h0));
+      ahb_run(burst);
+      core_tick(400);
+      read_free_cells(cells);
+      reg_read(REG_STATUS, status);
+      if (status[ST_FREE_LIST_EMPTY] != free_list_empty_due)
+        fail($sformatf("STATUS bit 7 is %0d while FREE_CELLS rises to %0d", status[ST_FREE_LIST_EMPTY], cells));
+      if ($realtime - start > 50000.0) begin
+        fail($sformatf("FREE_CELLS only reached %0d in bursts of scheduling", cells));
+        break;
+      end
+    end
+  endtask
+
+  // Bit 7 under a backlog of minimum frames, which the line drains one cell at a time while the
+  // port takes each freed cell again within a few cycles
+  bit backlog_on = 1'b0;
+  bit backlog_running = 1'b0;
+
+  task automatic start_backlog();
+    backlog_on = 1'b1;
+    backlog_running = 1'b1;
+    fork
+      begin
+        int index;
+        index = 0;
+        while (backlog_on) begin
+          if (tm_jobs.size() < 2) begin
+            tm_push(index, 60, $urandom | 1);
+            index = (index + 1) % 4;
+          end
+          core_tick();
+        end
+        backlog_running = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_backlog();
+    backlog_on = 1'b0;
+    wait (!backlog_running);
+    wait_tm_idle();
+  endtask
+
+  task automatic free_list_backlog_case();
+    logic [31:0] cells;
+    logic [31:0] status;
+    realtime     start;
+    realtime     last_start;
+    longint      last_cells;
+    int          zeros;
+    int          early_checks;
+    read_free_cells(cells);
+    if (cells != CELL_COUNT) fail($sformatf("FREE_CELLS %0d before the backlog", cells));
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    free_list_empty_due = 1'b0;
+    reg_check(REG_STATUS, 32'h0, "STATUS after writing all ones");
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
+
+    // The enqueue takes at most one cell per core cycle. When FREE_CELLS reads more cells than
+    // there are cycles until the STATUS read after it ends, that read must show bit 7 clear.
+    start_backlog();
+    early_checks = 0;
+    start = $realtime;
+    forever begin
+      last_start = $realtime;
+      read_free_cells(cells);
+      if (cells == 0) break;
+      reg_read(REG_STATUS, status);
+      if (cells > ($realtime - last_start) / core_period + 1) begin
+        early_checks++;
+        if (status[ST_FREE_LIST_EMPTY])
+          fail($sformatf("STATUS bit 7 set with FREE_CELLS at %0d shortly before", cells));
+      end
+      if ($realtime - start > 100000.0) begin
+        fail("FREE_CELLS never read 0 under a backlog");
+        break;
+      end
+    end
+    if (early_checks < 10) fail($sformatf("only %0d reads of STATUS before the run-out", early_checks));
+
+    // the first run-out, kept off the interrupt and then put onto it
+    reg_check(REG_STATUS, 32'h80, "STATUS once the free list ran out");
+    fabric_tick(30);
+    if (irq) fail("irq high with STATUS bit 7 set and IRQ_ENABLE 0x7F");
+    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS with STATUS bit 7 set and IRQ_ENABLE 0x7F");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_check(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE after writing all ones");
+    fabric_tick(30);
+    if (!irq) fail("irq low with STATUS bit 7 set and enabled");
+    reg_check(REG_DOMAIN_STATUS, 32'h4, "DOMAIN_STATUS with STATUS bit 7 set and enabled");
+
+    // Cleared while the backlog lasts. With one-cell frames and the dequeue reading one word per
+    // cycle, FREE_CELLS gains at most one cell in four core cycles, which bounds it between two
+    // reads.
+    last_start = $realtime;
+    read_free_cells(cells);
+    last_cells = cells;
+    clear_free_list_empty();
+    zeros = 0;
+    for (int k = 0; k < 40; k++) begin
+      start = $realtime;
+      read_free_cells(cells);
+      if (last_cells + ($realtime - last_start) / (4.0 * core_period) + 1 >= REARM_CELLS)
+        fail($sformatf("FREE_CELLS read %0d and %0d too far apart to show it stayed under 32", last_cells, cells));
+      if (cells == 0) zeros++;
+      last_start = start;
+      last_cells = cells;
+      reg_read(REG_STATUS, status);
+      if (status[ST_FREE_LIST_EMPTY]) begin
+        fail($sformatf("STATUS bit 7 set again under the backlog, %0d reads after its clear", k + 1));
+        break;
+      end
+      if (irq) fail("irq high after STATUS bit 7 was cleared under the backlog");
+    end
+    if (zeros < 5) fail($sformatf("FREE_CELLS read 0 only %0d times after the clear", zeros));
+    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS after STATUS bit 7 was cleared under the backlog");
+
+    // drained to 32 cells or more, which arms it without setting it
+    stop_backlog();
+    start = $realtime;
+    do begin
+      read_free_cells(cells);
+      if ($realtime - start > 50000.0) begin
+        fail($sformatf("FREE_CELLS only reached %0d after the backlog", cells));
+        break;
+      end
+    end while (cells < REARM_CELLS);
+    reg_check(REG_STATUS, 32'h0, $sformatf("STATUS after FREE_CELLS recovered to %0d", cells));
+    if (irq) fail("irq high after FREE_CELLS recovered");
+    $display("backlog: bit 7 clear in %0d reads before the run-out and 40 after its clear, FREE_CELLS 0 in %0d of those, recovered to %0d",
+             early_checks, zeros, cells);
+
+    // the second run-out sets it and raises irq
+    start_backlog();
+    start = $realtime;
+    do begin
+      read_free_cells(cells);
+      if ($realtime - start > 100000.0) begin
+        fail("FREE_CELLS never read 0 under the second backlog");
+        break;
+      end
+    end while (cells != 0);
+    fabric_tick(10);
+    if (!irq) fail("irq low after the second run-out with STATUS bit 7 enabled");
+    reg_check(REG_STATUS, 32'h80, "STATUS after the second run-out");
+    reg_check(REG_DOMAIN_STATUS, 32'h4, "DOMAIN_STATUS after the second run-out");
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
+    fabric_tick(30);
+    if (irq) fail("irq high with STATUS bit 7 set and its enable cleared");
+    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS with STATUS bit 7 set and its enable cleared");
+
+    stop_backlog();
+    drain("after the backlog");
+    reg_check(REG_STATUS, 32'h80, "STATUS after the backlog drained");
+    clear_free_list_empty();
+    reg_check(REG_STATUS, 32'h0, "STATUS after clearing bit 7");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    check_tx_counters("after the backlog");
+    check_line_counters("after the backlog");
+    check_idle_state("after the backlog");
+  endtask
+
   // TEST PROCESSES
   // Each test runs in a process of its own, which keeps the simulator's functions small.
   string test_names [12] = '{"virus", "mixed", "mpcp", "registers", "resets", "bridge", "disable",
@@ -1920,13 +2229,14 @@
   initial begin wait (test_number == 0); test_virus(); test_finished = 1'b1; end
   initial begin wait (test_number == 1); test_mixed(); test_finished = 1'b1; end
   initial begin wait (test_number == 2); test_mpcp(); test_finished = 1'b1; end
-  initial begin wait (test_number == 3); test_registers(); test_finished = 1'b1; end
+  // FREE_LIST_EMPTY cases close the registers, disable and queue runs
+  initial begin wait (test_number == 3); test_registers(); status_bit7_registers(); test_finished = 1'b1; end
   // Sign-off takes at most 12 runs, so the rare paths follow the resets run.
   initial begin wait (test_number == 4); test_resets(); test_holes(); test_finished = 1'b1; end
   initial begin wait (test_number == 5); test_bridge(); test_finished = 1'b1; end
-  initial begin wait (test_number == 6); test_disable(); test_finished = 1'b1; end
+  initial begin wait (test_number == 6); test_disable(); free_list_backlog_case(); test_finished = 1'b1; end
   initial begin wait (test_number == 7); test_timeload(); test_finished = 1'b1; end
   initial begin wait (test_number == 8); test_traffic(); test_finished = 1'b1; end
-  initial begin wait (test_number == 9); test_queue(); test_finished = 1'b1; end
+  initial begin wait (test_number == 9); test_queue(); free_list_edge_case(); test_finished = 1'b1; end
   initial begin wait (test_number == 10); test_gatelimit(); test_finished = 1'b1; end
   initial begin wait (test_number == 11); test_virus_valid(); test_finished = 1'b1; end
