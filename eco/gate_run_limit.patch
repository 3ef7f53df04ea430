--- a/rtl/dsf_core_regs.sv
+++ b/rtl/dsf_core_regs.sv
@@ -24,6 +24,7 @@
   output logic [LLID_COUNT-1:0]    index_enable,
   output logic [16*LLID_COUNT-1:0] index_llid,
   output logic                     sched_enable,
+  output logic [2:0]               gate_run_limit,
   input  logic [LLID_COUNT-1:0]    index_empty,
   input  logic [8:0]               free_cells,
   output logic                     core_irq
@@ -36,12 +37,14 @@
   localparam logic [9:0] FREE_CELLS_WORD   = 10'h043;
   localparam logic [9:0] QUEUE_EMPTY0_WORD = 10'h044;
   localparam logic [9:0] QUEUE_EMPTY1_WORD = 10'h045;
+  localparam logic [9:0] MPCP_CTRL_WORD    = 10'h046;
 
   // WRITE DECODE
   logic       write_request;
   logic       ctrl_write;
   logic       status_write;
   logic       irq_enable_write;
+  logic       mpcp_ctrl_write;
   logic       llid_write;
   logic [6:0] llid_write_index;
 
@@ -49,6 +52,7 @@
   assign ctrl_write = write_request && reg_addr[11:2] == CTRL_WORD;
   assign status_write = write_request && reg_addr[11:2] == STATUS_WORD;
   assign irq_enable_write = write_request && reg_addr[11:2] == IRQ_ENABLE_WORD;
+  assign mpcp_ctrl_write = write_request && reg_addr[11:2] == MPCP_CTRL_WORD;
   assign llid_write = write_request && reg_addr[11:9] == 3'b001;
   assign llid_write_index = reg_addr[8:2];
 
@@ -62,6 +66,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sched_enable <= 1'b1;
+      gate_run_limit <= 3'd4;
       irq_enable <= '0;
       status <= '0;
       core_irq <= 1'b0;
@@ -69,6 +74,9 @@
       if (ctrl_write) begin
         sched_enable <= reg_wdata[0];
       end
+      if (mpcp_ctrl_write) begin
+        gate_run_limit <= reg_wdata[2:0];
+      end
       if (irq_enable_write) begin
         irq_enable <= reg_wdata[6:0];
       end
@@ -134,6 +142,7 @@
       FREE_CELLS_WORD:   local_value = {23'd0, free_cells};
       QUEUE_EMPTY0_WORD: local_value = empty_bits[31:0];
       QUEUE_EMPTY1_WORD: local_value = empty_bits[63:32];
+      MPCP_CTRL_WORD:    local_value = {29'd0, gate_run_limit};
       default: begin
         for (int i = 0; i < LLID_COUNT; i++) begin
           if (access_word == 10'h080 + 10'(i)) begin
--- a/rtl/dsf_builder.sv
+++ b/rtl/dsf_builder.sv
@@ -22,6 +22,7 @@
   // MPCP buffer
   input  logic                     mpcp_gate_waiting,
   input  logic                     mpcp_other_waiting,
+  input  logic [2:0]               gate_run_limit,
   output logic                     mpcp_take,
   output logic                     mpcp_take_gate,
   output logic [1:0]               mpcp_in_flight,
@@ -267,6 +268,7 @@
 
   logic pick_window;
   logic mpcp_allowed;
+  logic gate_run_full;
   logic pick_gate;
   logic pick_other;
   logic pick_data;
@@ -275,7 +277,9 @@
   always_comb begin
     pick_window = !selected && !line_down && !dropping && (!busy || remaining <= 11'd32);
     mpcp_allowed = !(data_waiting && mpcp_run == 3'd4) && !stage_busy;
-    pick_gate = pick_window && mpcp_allowed && mpcp_gate_waiting && !(mpcp_other_waiting && gate_run == 3'd4);
+    // At or above, because a limit lowered below the current run must stop it at the next pick
+    gate_run_full = gate_run >= gate_run_limit;
+    pick_gate = pick_window && mpcp_allowed && mpcp_gate_waiting && !(mpcp_other_waiting && gate_run_full);
     pick_other = pick_window && mpcp_allowed && mpcp_other_waiting && !pick_gate;
     pick_data = pick_window && data_waiting && !pick_gate && !pick_other;
   end
@@ -476,7 +480,7 @@
       end
       // A data frame leaves the GATE run as it is, so that a GATE flood with data waiting still lets the other queue through
       if (pick_gate) begin
-        gate_run <= mpcp_other_waiting ? gate_run + {2'd0, gate_run != 3'd4} : 3'd0;
+        gate_run <= mpcp_other_waiting ? gate_run + {2'd0, !gate_run_full} : 3'd0;
       end else if (pick_other) begin
         gate_run <= 3'd0;
       end
--- a/rtl/dsf_top.sv
+++ b/rtl/dsf_top.sv
@@ -127,6 +127,7 @@
   logic [16*LLID_COUNT-1:0] index_llid;
   logic [LLID_COUNT-1:0]    index_empty;
   logic                     sched_enable;
+  logic [2:0]               gate_run_limit;
   logic [8:0]               free_cells;
   logic                     deq_valid;
   logic [127:0]             deq_data;
@@ -235,6 +236,7 @@
     .line_down          (line_down),
     .mpcp_gate_waiting  (mpcp_gate_waiting),
     .mpcp_other_waiting (mpcp_other_waiting),
+    .gate_run_limit     (gate_run_limit),
     .mpcp_take          (mpcp_take),
     .mpcp_take_gate     (mpcp_take_gate),
     .mpcp_in_flight     (mpcp_in_flight),
@@ -363,6 +365,7 @@
     .index_enable   (index_enable),
     .index_llid     (index_llid),
     .sched_enable   (sched_enable),
+    .gate_run_limit (gate_run_limit),
     .index_empty    (index_empty),
     .free_cells     (free_cells),
     .core_irq       (core_irq)
--- a/tb/unit/dsf_rate_tb.sv
+++ b/tb/unit/dsf_rate_tb.sv
@@ -95,6 +95,7 @@
     .line_down          (1'b0),
     .mpcp_gate_waiting  (1'b0),
     .mpcp_other_waiting (1'b0),
+    .gate_run_limit     (3'd4),
     .mpcp_take          (mpcp_take),
     .mpcp_take_gate     (mpcp_take_gate),
     .mpcp_in_flight     (mpcp_in_flight),
--- a/formal/dsf_core_regs_props.sv
+++ b/formal/dsf_core_regs_props.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] FREE_CELLS   = 12'h10C;
   localparam logic [11:0] QUEUE_EMPTY0 = 12'h110;
   localparam logic [11:0] QUEUE_EMPTY1 = 12'h114;
+  localparam logic [11:0] MPCP_CTRL    = 12'h118;
   localparam logic [11:0] LLID_BASE    = 12'h200;
 
   // RESET
@@ -44,6 +45,7 @@
   logic [LLID_COUNT-1:0]    index_enable;
   logic [16*LLID_COUNT-1:0] index_llid;
   logic                     sched_enable;
+  logic [2:0]               gate_run_limit;
   logic                     core_irq;
 
   // test_enable is scan_en, which must be 0 in functional operation.
@@ -64,6 +66,7 @@
     .index_enable   (index_enable),
     .index_llid     (index_llid),
     .sched_enable   (sched_enable),
+    .gate_run_limit (gate_run_limit),
     .index_empty    (index_empty),
     .free_cells     (free_cells),
     .core_irq       (core_irq)
@@ -110,6 +113,7 @@
   logic                  ctrl_write;
   logic                  status_write;
   logic                  irq_enable_write;
+  logic                  mpcp_ctrl_write;
   logic [LLID_COUNT-1:0] llid_write;
   logic                  writable;
   logic [6:0]            clear;
@@ -118,13 +122,14 @@
   assign ctrl_write = write && reg_addr == CTRL;
   assign status_write = write && reg_addr == STATUS;
   assign irq_enable_write = write && reg_addr == IRQ_ENABLE;
+  assign mpcp_ctrl_write = write && reg_addr == MPCP_CTRL;
   assign clear = status_write ? reg_wdata[6:0] : 7'd0;
 
   for (genvar i = 0; i < LLID_COUNT; i++) begin : g_llid_decode
     assign llid_write[i] = write && reg_addr == LLID_BASE + 12'(4 * i);
   end
 
-  assign writable = ctrl_write || status_write || irq_enable_write || |llid_write;
+  assign writable = ctrl_write || status_write || irq_enable_write || mpcp_ctrl_write || |llid_write;
 
   // READ MAP
   // Every core address as the register table gives it, for the address of the last request.
@@ -148,6 +153,8 @@
       read_value = {16'hFFFF, index_empty};
     end else if (last_addr == QUEUE_EMPTY1) begin
       read_value = 32'hFFFF_FFFF;
+    end else if (last_addr == MPCP_CTRL) begin
+      read_value = {29'd0, gate_run_limit};
     end
     for (int i = 0; i < LLID_COUNT; i++) begin
       if (last_addr == LLID_BASE + 12'(4 * i)) begin
@@ -165,6 +172,7 @@
   logic                     last_ctrl_write;
   logic                     last_status_write;
   logic                     last_irq_enable_write;
+  logic                     last_mpcp_ctrl_write;
   logic [LLID_COUNT-1:0]    last_llid_write;
   logic                     last_writable;
   logic                     last_write;
@@ -173,6 +181,7 @@
   logic                     last_sched_enable;
   logic [6:0]               last_status;
   logic [6:0]               last_irq_enable;
+  logic [2:0]               last_gate_run_limit;
   logic [LLID_COUNT-1:0]    last_index_enable;
   logic [16*LLID_COUNT-1:0] last_index_llid;
   logic                     answer_due;
@@ -192,6 +201,7 @@
       last_ctrl_write <= 1'b0;
       last_status_write <= 1'b0;
       last_irq_enable_write <= 1'b0;
+      last_mpcp_ctrl_write <= 1'b0;
       last_llid_write <= '0;
       last_writable <= 1'b0;
       last_set <= '0;
@@ -199,6 +209,7 @@
       last_sched_enable <= 1'b1;
       last_status <= '0;
       last_irq_enable <= '0;
+      last_gate_run_limit <= 3'd4;
       last_index_enable <= '0;
       last_index_llid <= '0;
       answer_due <= 1'b0;
@@ -216,6 +227,7 @@
       last_ctrl_write <= ctrl_write;
       last_status_write <= status_write;
       last_irq_enable_write <= irq_enable_write;
+      last_mpcp_ctrl_write <= mpcp_ctrl_write;
       last_llid_write <= llid_write;
       last_writable <= writable;
       last_set <= stats_counting;
@@ -223,6 +235,7 @@
       last_sched_enable <= sched_enable;
       last_status <= status;
       last_irq_enable <= irq_enable;
+      last_gate_run_limit <= gate_run_limit;
       last_index_enable <= index_enable;
       last_index_llid <= index_llid;
       answer_due <= last_request;
@@ -240,6 +253,7 @@
       a_reset_ctrl: assert (sched_enable == 1'b1);
       a_reset_status: assert (status == 7'd0);
       a_reset_irq_enable: assert (irq_enable == 7'd0);
+      a_reset_mpcp_ctrl: assert (gate_run_limit == 3'd4);
       a_reset_irq: assert (!core_irq);
       a_reset_done: assert (!reg_done && !stats_read);
     end
@@ -261,6 +275,21 @@
     end
   end
 
+  // MPCP_CTRL, READ-WRITE IN BITS 2:0
+  // The read map takes the builder's port, so a read must return the limit that the builder sees.
+  // Writes to any other address, 0x114 and 0x11C among them, leave it alone.
+  always_comb begin
+    if (history_valid && last_mpcp_ctrl_write) begin
+      a_mpcp_ctrl_write: assert (gate_run_limit == last_wdata[2:0]);
+    end
+    if (history_valid && !last_mpcp_ctrl_write) begin
+      a_mpcp_ctrl_hold: assert (gate_run_limit == last_gate_run_limit);
+    end
+    if (answer_due && answer_read && answer_addr == MPCP_CTRL) begin
+      a_mpcp_ctrl_reserved: assert (reg_rdata[31:3] == 29'd0);
+    end
+  end
+
   // LLID TABLE, READ-WRITE
   for (genvar i = 0; i < LLID_COUNT; i++) begin : g_llid
     always_comb begin
@@ -323,6 +352,7 @@
     if (history_valid && last_write && !last_writable) begin
       a_write_elsewhere_ignored: assert (sched_enable == last_sched_enable
                                          && irq_enable == last_irq_enable
+                                         && gate_run_limit == last_gate_run_limit
                                          && status == (last_status | last_set)
                                          && index_enable == last_index_enable
                                          && index_llid == last_index_llid);
@@ -366,6 +396,16 @@
     c_read_free_cells: cover (answer_due && answer_read && !answer_stats && answer_value == 32'h0000_0100);
     c_write_elsewhere: cover (history_valid && last_write && !last_writable
                               && last_wdata == 32'hFFFF_FFFF);
+    c_mpcp_ctrl_written: cover (history_valid && last_mpcp_ctrl_write && last_wdata == 32'hFFFF_FFF8
+                                && gate_run_limit == 3'd0 && last_gate_run_limit == 3'd4);
+    c_read_mpcp_ctrl: cover (answer_due && answer_read && answer_addr == MPCP_CTRL
+                             && reg_rdata == 32'h0000_0007);
+    c_write_below_mpcp_ctrl: cover (history_valid && last_write && last_addr == QUEUE_EMPTY1
+                                    && last_wdata[2:0] != last_gate_run_limit);
+    c_write_above_mpcp_ctrl: cover (history_valid && last_write && last_addr == MPCP_CTRL + 12'h004
+                                    && last_wdata[2:0] != last_gate_run_limit);
+    c_read_above_mpcp_ctrl: cover (answer_due && answer_read && answer_addr == MPCP_CTRL + 12'h004
+                                   && gate_run_limit != 3'd0);
   end
 
 endmodule
--- a/tb/dsf_tb_pkg.sv
+++ b/tb/dsf_tb_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] REG_FREE_CELLS            = 12'h10C;
   localparam logic [11:0] REG_QUEUE_EMPTY0          = 12'h110;
   localparam logic [11:0] REG_QUEUE_EMPTY1          = 12'h114;
+  localparam logic [11:0] REG_MPCP_CTRL             = 12'h118;
   localparam logic [11:0] REG_LLID_BASE             = 12'h200;
   localparam logic [11:0] REG_TX_FRAMES_BASE        = 12'h400;
   localparam logic [11:0] REG_TX_OCTETS_BASE        = 12'h404;
@@ -32,6 +33,7 @@
 
   localparam logic [31:0] ID_VALUE    = 32'h4453_4601;
   localparam logic [31:0] LLID_ENABLE = 32'h0001_0000;
+  localparam logic [31:0] MPCP_CTRL_RESET = 32'h0000_0004;
 
   // STATUS BITS
   localparam int ST_LENGTH     = 0;
--- a/tb/dsf_tb_score.svh
+++ b/tb/dsf_tb_score.svh
@@ -32,6 +32,11 @@
   int          lost_octets [MAX_INDEX][$];   // octets of each data frame lost, oldest first
   realtime     cut_allowed_until = -1.0;
 
+  // GATE runs: GATEs sent since the last other message, data frames ignored, and the run
+  // lengths due at the next other messages
+  int          gate_run_due [$];
+  int          gate_run_seen = 0;
+
   // Frame starts on the line, for tests that wait on them
   longint      line_starts = 0;
   int          last_kind = 0;
@@ -292,6 +297,7 @@
     opcode = {body[14], body[15]};
     gate = opcode == GATE_OPCODE;
     compare_order(gate ? KIND_GATE : KIND_OTHER, llid);
+    gate_run_step(gate, llid);
     forever begin
       if ((gate ? expect_gate.size() : expect_other.size()) == 0) begin
         fail($sformatf("MPCPDU LLID 0x%04h opcode 0x%04h that was not expected", llid, opcode));
@@ -322,6 +328,20 @@
     if (gate) seen_gates++;
   endtask
 
+  task automatic gate_run_step(bit gate, logic [15:0] llid);
+    if (gate) begin
+      gate_run_seen++;
+      return;
+    end
+    if (gate_run_due.size() > 0) begin
+      if (gate_run_seen != gate_run_due[0])
+        fail($sformatf("%0d GATEs in a row before the other message LLID 0x%04h, %0d due",
+                       gate_run_seen, llid, gate_run_due[0]));
+      void'(gate_run_due.pop_front());
+    end
+    gate_run_seen = 0;
+  endtask
+
   // A frame cut with /E/ must be a true beginning of the frame due. A cut MPCPDU counts as
   // timestamped when its timestamp field went out before the cut.
   task automatic cut_frame();
--- a/tb/dsf_tb_tests.svh
+++ b/tb/dsf_tb_tests.svh
@@ -215,11 +215,19 @@
 
   longint case_starts_mark = 0;
 
+  task automatic case_write(logic [11:0] address, logic [31:0] value);
+    reg_write(address, value);
+    if (address == REG_CTRL) sched_on = value[0];
+    if (address >= REG_LLID_BASE && address < REG_LLID_BASE + 12'h100 && value[16])
+      llid_index[value[15:0]] = (address - REG_LLID_BASE) / 4;
+  endtask
+
   // Runs the records of a case file, from `first`, and returns where it stopped
   task automatic run_cases(int first, output int stop);
     logic [127:0] record;
     int kind;
     int k;
+    int position;
     logic [11:0] address;
     logic [31:0] value;
     k = first;
@@ -236,10 +244,7 @@
           value = record[63:32];
           wait_tm_idle();
           core_tick(64);
-          reg_write(address, value);
-          if (address == REG_CTRL) sched_on = value[0];
-          if (address >= REG_LLID_BASE && address < REG_LLID_BASE + 12'h100 && value[16])
-            llid_index[value[15:0]] = (address - REG_LLID_BASE) / 4;
+          case_write(address, value);
         end
         8'h04: reg_check(12'(field(record, 96, 16)), record[63:32],
                          $sformatf("case record %0d", k - 1));
@@ -248,6 +253,10 @@
           if (sched_on) drain($sformatf("case record %0d", k - 1));
           else core_tick(400);
           case_starts_mark = line_starts;
+          if (gate_run_due.size() > 0) begin
+            fail($sformatf("case record %0d: %0d GATE runs never ended", k - 1, gate_run_due.size()));
+            gate_run_due.delete();
+          end
         end
         8'h06: robin_start();
         8'h07: begin
@@ -268,7 +277,26 @@
           order_kind.push_front(KIND_DATA);
           order_llid.push_front(data_llid(0));
           order_active = 1'b1;
+          gate_run_seen = 0;
+        end
+        8'h0A: begin
+          // Frame `position` of the order is a 1996-byte frame of about 250 line cycles, and the
+          // builder picks the next frame only near its end. A write that ends in its first 100
+          // line cycles therefore lands before that pick.
+          position = field(record, 112, 8);
+          address = 12'(field(record, 96, 16));
+          value = record[63:32];
+          wait (line_starts > case_starts_mark + position);
+          #(SKEW);
+          case_write(address, value);
+          $display("write of 0x%03h ended %0d line cycles into frame %0d of the order", address,
+                   line_cycle - frame_start_cycle, position);
+          if (line_starts != case_starts_mark + position + 1 || !in_frame ||
+              line_cycle - frame_start_cycle > 100)
+            fail($sformatf("case record %0d: write of 0x%03h ended too late in frame %0d of the order",
+                           k - 1, address, position));
         end
+        8'h0B: gate_run_due.push_back(field(record, 96, 16));
         default: break;
       endcase
     end
@@ -393,6 +421,51 @@
     if (lost_frames == lost_before) fail("the line reset cut no MPCP message");
   endtask
 
+  // GATE RUN LIMIT
+  task automatic test_gatelimit();
+    int stop;
+    enable_all();
+    open_stamps();
+    reg_check(REG_MPCP_CTRL, MPCP_CTRL_RESET, "MPCP_CTRL after reset");
+
+    // floods at the reset limit and at 0, 1 and 7, whole-word CTRL writes and limits moved in mid-run
+    load_cases("tests/cases/dsf_gatelimit.hex");
+    run_cases(0, stop);
+    if (order_active || order_kind.size() != 0) fail("the GATE limit cases left frames unseen");
+    check_tx_counters("after the GATE limit cases");
+    check_line_counters("after the GATE limit cases");
+    check_drop_counters("after the GATE limit cases");
+    close_stamps(1'b0);
+
+    // reserved bits and read-back
+    mpcp_ctrl_case(32'hFFFF_FFFF, 32'h7);
+    mpcp_ctrl_case(32'hFFFF_FFF8, 32'h0);
+    mpcp_ctrl_case(32'h0000_0003, 32'h3);
+    mpcp_ctrl_case(32'hA5A5_5A5D, 32'h5);
+
+    // writes to the neighbours and to CTRL leave the limit alone
+    reg_write(REG_QUEUE_EMPTY1, 32'h0);
+    reg_write(12'h11C, 32'hFFFF_FFFF);
+    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_CTRL, 32'h1);
+    reg_check(REG_MPCP_CTRL, 32'h5, "MPCP_CTRL after writes to 0x100, 0x114 and 0x11C");
+
+    // a core reset restores the reset value
+    core_reset_pulse();
+    clear_core_counts();
+    llid_index.delete();
+    fabric_tick(18);
+    reg_check(REG_MPCP_CTRL, MPCP_CTRL_RESET, "MPCP_CTRL after a core reset");
+  endtask
+
+  task automatic mpcp_ctrl_case(logic [31:0] written, logic [31:0] expected);
+    reg_write(REG_MPCP_CTRL, written);
+    reg_check(REG_MPCP_CTRL, expected, $sformatf("MPCP_CTRL after writing 0x%08h", written));
+    reg_check(REG_QUEUE_EMPTY1, 32'hFFFF_FFFF, $sformatf("QUEUE_EMPTY1 after writing 0x%08h to MPCP_CTRL", written));
+    reg_check(12'h11C, 32'h0, $sformatf("unlisted 0x11C after writing 0x%08h to MPCP_CTRL", written));
+    reg_check(REG_CTRL, 32'h1, $sformatf("CTRL after writing 0x%08h to MPCP_CTRL", written));
+  endtask
+
   // Loads local time and watches dba_time through it
   task automatic time_load(logic [31:0] load_value);
     reg_write(REG_TIME_LOAD_VALUE, load_value);
@@ -441,7 +514,7 @@
   endtask
 
   // REGISTERS AND AHB-LITE
-  logic [11:0] unlisted [] = '{12'h00C, 12'h0FC, 12'h118, 12'h1FC, 12'h2C0, 12'h3FC, 12'h580,
+  logic [11:0] unlisted [] = '{12'h00C, 12'h0FC, 12'h11C, 12'h1FC, 12'h2C0, 12'h3FC, 12'h580,
                                12'h620, 12'h7FC, 12'h820, 12'hFFC};
 
   task automatic test_registers();
@@ -1496,8 +1569,8 @@
 
   // TEST PROCESSES
   // Each test runs in a process of its own, which keeps the simulator's functions small.
-  string test_names [10] = '{"virus", "mixed", "mpcp", "registers", "resets", "bridge", "disable",
-                            "timeload", "traffic", "queue"};
+  string test_names [11] = '{"virus", "mixed", "mpcp", "registers", "resets", "bridge", "disable",
+                            "timeload", "traffic", "queue", "gatelimit"};
   int    test_number = -2;
   bit    test_finished = 1'b0;
 
@@ -1511,3 +1584,4 @@
   initial begin wait (test_number == 7); test_timeload(); test_finished = 1'b1; end
   initial begin wait (test_number == 8); test_traffic(); test_finished = 1'b1; end
   initial begin wait (test_number == 9); test_queue(); test_finished = 1'b1; end
+  initial begin wait (test_number == 10); test_gatelimit(); test_finished = 1'b1; end
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
     ],
     "data": [
       "tests/cases/dsf_traffic.hex",
-      "tests/cases/dsf_mpcp.hex"
+      "tests/cases/dsf_mpcp.hex",
+      "tests/cases/dsf_gatelimit.hex"
     ],
     "seconds": 40,
     "plusargs": [
@@ -91,7 +92,8 @@
       "+test=disable",
       "+test=timeload",
       "+test=traffic +seed=1",
-      "+test=queue"
+      "+test=queue",
+      "+test=gatelimit"
     ]
   },
   "spec": "doc/spec.rst",
