module dsf_core_regs_props (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_request,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic [31:0] stats_rdata,
  input logic [6:0]  stats_counting,
  input logic [15:0] index_empty,
  input logic [8:0]  free_cells
);

  localparam int LLID_COUNT = 16;

  localparam logic [11:0] CTRL         = 12'h100;
  localparam logic [11:0] STATUS       = 12'h104;
  localparam logic [11:0] IRQ_ENABLE   = 12'h108;
  localparam logic [11:0] FREE_CELLS   = 12'h10C;
  localparam logic [11:0] QUEUE_EMPTY0 = 12'h110;
  localparam logic [11:0] QUEUE_EMPTY1 = 12'h114;
  localparam logic [11:0] MPCP_CTRL    = 12'h118;
  localparam logic [11:0] LLID_BASE    = 12'h200;

  // RESET
  // Every step is one clock cycle. The reset is asserted at any time and released at a cycle
  // boundary, as the reset synchronizer releases it, and it is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      u_reset_first: assume (!rst_n);
    end
  end

  // BLOCK UNDER PROOF
  logic                     reg_done;
  logic [31:0]              reg_rdata;
  logic                     stats_read;
  logic [7:0]               stats_addr;
  logic [LLID_COUNT-1:0]    index_enable;
  logic [16*LLID_COUNT-1:0] index_llid;
  logic                     sched_enable;
  logic [2:0]               gate_run_limit;
  logic                     core_irq;

  // test_enable is scan_en, which must be 0 in functional operation.
  dsf_core_regs #(.LLID_COUNT(LLID_COUNT)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .stats_read     (stats_read),
    .stats_addr     (stats_addr),
    .stats_rdata    (stats_rdata),
    .stats_counting (stats_counting),
    .index_enable   (index_enable),
    .index_llid     (index_llid),
    .sched_enable   (sched_enable),
    .gate_run_limit (gate_run_limit),
    .index_empty    (index_empty),
    .free_cells     (free_cells),
    .core_irq       (core_irq)
  );

  logic [7:0] status;
  logic [7:0] irq_enable;

  assign status = dut.status;
  assign irq_enable = dut.irq_enable;

  // FREE LIST EMPTY EVENT
  // free_cells is left free in every cycle, so the count may jump by any amount. The event is armed
  // by a count of 32 or more and disarmed by its own set, which comes with a count of 0 while armed.
  logic armed;
  logic empty_event;

  assign empty_event = armed && free_cells == 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (free_cells[8:5] != 4'd0) begin
      armed <= 1'b1;
    end else if (empty_event) begin
      armed <= 1'b0;
    end
  end

  // ENVIRONMENT
  // The bridge keeps a request busy from reg_request until it sees reg_done.
  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (reg_request) begin
      busy <= 1'b1;
    end else if (reg_done) begin
      busy <= 1'b0;
    end
  end

  always_comb begin
    // The bridge's target half shares this reset, and its request synchronizer holds 0 in it
    if (!rst_n) begin
      u_no_request_in_reset: assume (!reg_request);
    end
    // The bridge starts no access while its previous one waits for reg_done
    if (busy) begin
      u_one_access: assume (!reg_request);
    end
    // The slave serves only word transfers at word addresses and sends 0x100 to 0x7FF here
    if (reg_request) begin
      u_core_word_address: assume (reg_addr[1:0] == 2'b00 && reg_addr >= 12'h100
                                   && reg_addr <= 12'h7FC);
    end
  end

  // WRITE DECODE
  logic                  write;
  logic                  ctrl_write;
  logic                  status_write;
  logic                  irq_enable_write;
  logic                  mpcp_ctrl_write;
  logic [LLID_COUNT-1:0] llid_write;
  logic                  writable;
  logic [7:0]            clear;

  assign write = reg_request && reg_write;
  assign ctrl_write = write && reg_addr == CTRL;
  assign status_write = write && reg_addr == STATUS;
  assign irq_enable_write = write && reg_addr == IRQ_ENABLE;
  assign mpcp_ctrl_write = write && reg_addr == MPCP_CTRL;
  assign clear = status_write ? reg_wdata[7:0] : 8'd0;

  for (genvar i = 0; i < LLID_COUNT; i++) begin : g_llid_decode
    assign llid_write[i] = write && reg_addr == LLID_BASE + 12'(4 * i);
  end

  assign writable = ctrl_write || status_write || irq_enable_write || mpcp_ctrl_write || |llid_write;

  // READ MAP
  // Every core address as the register table gives it, for the address of the last request.
  logic [11:0] last_addr;
  logic        stats_address;
  logic [31:0] read_value;

  assign stats_address = last_addr >= 12'h400;

  always_comb begin
    read_value = 32'd0;
    if (last_addr == CTRL) begin
      read_value = {31'd0, sched_enable};
    end else if (last_addr == STATUS) begin
      read_value = {24'd0, status};
    end else if (last_addr == IRQ_ENABLE) begin
      read_value = {24'd0, irq_enable};
    end else if (last_addr == FREE_CELLS) begin
      read_value = {23'd0, free_cells};
    end else if (last_addr == QUEUE_EMPTY0) begin
      read_value = {16'hFFFF, index_empty};
    end else if (last_addr == QUEUE_EMPTY1) begin
      read_value = 32'hFFFF_FFFF;
    end else if (last_addr == MPCP_CTRL) begin
      read_value = {29'd0, gate_run_limit};
    end
    for (int i = 0; i < LLID_COUNT; i++) begin
      if (last_addr == LLID_BASE + 12'(4 * i)) begin
        read_value = {15'd0, index_enable[i], index_llid[16*i +: 16]};
      end
    end
  end

  // HISTORY
  // The inputs and registers as they were in the last cycle, and the read pipeline behind them.
  logic                     history_valid;  // the last cycle was out of reset
  logic                     last_request;
  logic                     last_read;
  logic [31:0]              last_wdata;
  logic                     last_ctrl_write;
  logic                     last_status_write;
  logic                     last_irq_enable_write;
  logic                     last_mpcp_ctrl_write;
  logic [LLID_COUNT-1:0]    last_llid_write;
  logic                     last_writable;
  logic                     last_write;
  logic [7:0]               last_set;
  logic [7:0]               last_clear;
  logic                     last_sched_enable;
  logic [7:0]               last_status;
  logic [7:0]               last_irq_enable;
  logic [8:0]               last_free_cells;
  logic [1:0]               empty_sets;     // free list events seen, up to 2
  logic [2:0]               last_gate_run_limit;
  logic [LLID_COUNT-1:0]    last_index_enable;
  logic [16*LLID_COUNT-1:0] last_index_llid;
  logic                     answer_due;
  logic                     answer_read;
  logic                     answer_stats;
  logic [31:0]              answer_value;
  logic [11:0]              answer_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      last_request <= 1'b0;
      last_read <= 1'b0;
      last_write <= 1'b0;
      last_addr <= '0;
      last_wdata <= '0;
      last_ctrl_write <= 1'b0;
      last_status_write <= 1'b0;
      last_irq_enable_write <= 1'b0;
      last_mpcp_ctrl_write <= 1'b0;
      last_llid_write <= '0;
      last_writable <= 1'b0;
      last_set <= '0;
      last_clear <= '0;
      last_sched_enable <= 1'b1;
      last_status <= '0;
      last_irq_enable <= '0;
      last_free_cells <= '0;
      empty_sets <= '0;
      last_gate_run_limit <= 3'd4;
      last_index_enable <= '0;
      last_index_llid <= '0;
      answer_due <= 1'b0;
      answer_read <= 1'b0;
      answer_stats <= 1'b0;
      answer_value <= '0;
      answer_addr <= '0;
    end else begin
      history_valid <= 1'b1;
      last_request <= reg_request;
      last_read <= reg_request && !reg_write;
      last_write <= write;
      last_addr <= reg_addr;
      last_wdata <= reg_wdata;
      last_ctrl_write <= ctrl_write;
      last_status_write <= status_write;
      last_irq_enable_write <= irq_enable_write;
      last_mpcp_ctrl_write <= mpcp_ctrl_write;
      last_llid_write <= llid_write;
      last_writable <= writable;
      last_set <= {empty_event, stats_counting};
      last_clear <= clear;
      last_sched_enable <= sched_enable;
      last_status <= status;
      last_irq_enable <= irq_enable;
      last_free_cells <= free_cells;
      if (empty_event && empty_sets != 2'd2) begin
        empty_sets <= empty_sets + 2'd1;
      end
      last_gate_run_limit <= gate_run_limit;
      last_index_enable <= index_enable;
      last_index_llid <= index_llid;
      answer_due <= last_request;
      answer_read <= last_read;
      answer_stats <= stats_address;
      answer_value <= read_value;
      answer_addr <= last_addr;
    end
  end

  // RESET VALUES
  // Every register holds its reset value in reset and in the first cycle after it.
  always_comb begin
    if (!history_valid) begin
      a_reset_ctrl: assert (sched_enable == 1'b1);
      a_reset_status: assert (status == 8'd0);
      a_reset_irq_enable: assert (irq_enable == 8'd0);
      a_reset_armed: assert (!dut.empty_armed);
      a_reset_mpcp_ctrl: assert (gate_run_limit == 3'd4);
      a_reset_irq: assert (!core_irq);
      a_reset_done: assert (!reg_done && !stats_read);
    end
  end

  // CTRL AND IRQ_ENABLE, READ-WRITE
  always_comb begin
    if (history_valid && last_ctrl_write) begin
      a_ctrl_write: assert (sched_enable == last_wdata[0]);
    end
    if (history_valid && !last_ctrl_write) begin
      a_ctrl_hold: assert (sched_enable == last_sched_enable);
    end
    if (history_valid && last_irq_enable_write) begin
      a_irq_enable_write: assert (irq_enable == last_wdata[7:0]);
    end
    if (history_valid && !last_irq_enable_write) begin
      a_irq_enable_hold: assert (irq_enable == last_irq_enable);
    end
  end

  // MPCP_CTRL, READ-WRITE IN BITS 2:0
  // The read map takes the builder's port, so a read must return the limit that the builder sees.
  // Writes to any other address, 0x114 and 0x11C among them, leave it alone.
  always_comb begin
    if (history_valid && last_mpcp_ctrl_write) begin
      a_mpcp_ctrl_write: assert (gate_run_limit == last_wdata[2:0]);
    end
    if (history_valid && !last_mpcp_ctrl_write) begin
      a_mpcp_ctrl_hold: assert (gate_run_limit == last_gate_run_limit);
    end
    if (answer_due && answer_read && answer_addr == MPCP_CTRL) begin
      a_mpcp_ctrl_reserved: assert (reg_rdata[31:3] == 29'd0);
    end
  end

  // LLID TABLE, READ-WRITE
  for (genvar i = 0; i < LLID_COUNT; i++) begin : g_llid
    always_comb begin
      if (!history_valid) begin
        a_reset_llid: assert (index_enable[i] == 1'b0 && index_llid[16*i +: 16] == 16'(i));
      end
      if (history_valid && last_llid_write[i]) begin
        a_llid_write: assert ({index_enable[i], index_llid[16*i +: 16]} == last_wdata[16:0]);
      end
      if (history_valid && !last_llid_write[i]) begin
        a_llid_hold: assert (index_enable[i] == last_index_enable[i]
                             && index_llid[16*i +: 16] == last_index_llid[16*i +: 16]);
      end
    end

    always_comb begin
      c_llid_written: cover (history_valid && last_llid_write[i] && index_enable[i]
                             && index_llid[16*i +: 16] == ~16'(i));
    end
  end

  // STATUS, WRITE-ONE-TO-CLEAR
  // Bit by bit: a set alone, a set that meets a clear, a clear alone, a write of 0 and no write at all.
  logic [7:0] set_only;
  logic [7:0] set_and_clear;
  logic [7:0] clear_only;
  logic [7:0] written_zero;

  assign set_only = last_set & ~last_clear;
  assign set_and_clear = last_set & last_clear;
  assign clear_only = last_clear & ~last_set;
  assign written_zero = last_status_write ? ~last_wdata[7:0] & ~last_set : 8'd0;

  always_comb begin
    if (history_valid) begin
      a_status_set: assert ((status & set_only) == set_only);
      a_status_set_wins: assert ((status & set_and_clear) == set_and_clear);
      a_status_clear: assert ((status & clear_only) == 8'd0);
      a_status_zero_keeps: assert (((status ^ last_status) & written_zero) == 8'd0);
    end
    if (history_valid && !last_status_write) begin
      a_status_sticky: assert (((status ^ last_status) & ~last_set) == 8'd0);
    end
    if (answer_due && answer_read && (answer_addr == STATUS || answer_addr == IRQ_ENABLE)) begin
      a_status_reserved: assert (reg_rdata[31:8] == 24'd0);
    end
  end

  // The armed state cannot be seen at the ports, and without this check the induction would start
  // from a block that disagrees with the model while free_cells stays between 1 and 31.
  always_comb begin
    a_armed: assert (dut.empty_armed == armed);
  end

  for (genvar k = 0; k < 8; k++) begin : g_status_bit
    always_comb begin
      c_set_meets_clear: cover (history_valid && last_set[k] && last_clear[k] && last_status[k]);
      c_set_meets_clear_from_zero: cover (history_valid && last_set[k] && last_clear[k] && !last_status[k]);
      c_cleared: cover (history_valid && clear_only[k] && last_status[k] && !status[k]);
      c_zero_write_keeps: cover (history_valid && written_zero[k] && last_status[k] && status[k]);
      c_irq_enable_written: cover (history_valid && last_irq_enable_write
                                   && irq_enable[k] && !last_irq_enable[k]);
    end
  end

  // FREE LIST EMPTY REACHABILITY
  // A first set, a second fall to 0 that finds the event disarmed, and a second set after a re-arm.
  // The set that meets a clearing write is g_status_bit[7].
  always_comb begin
    c_free_list_empty_set: cover (history_valid && last_set[7] && !last_status[7] && status[7]);
    c_free_list_empty_disarmed: cover (history_valid && empty_sets == 2'd1 && !armed && !status[7]
                                       && last_free_cells != 9'd0 && free_cells == 9'd0);
    c_free_list_empty_again: cover (history_valid && empty_sets == 2'd2 && last_set[7]
                                    && !last_status[7] && status[7]);
    c_free_list_empty_irq: cover (history_valid && core_irq && last_irq_enable == 8'h80);
  end

  // UNMAPPED, RESERVED AND READ-ONLY ADDRESSES
  // A write anywhere but a writable register leaves every register as it was, apart from hardware sets.
  always_comb begin
    if (history_valid && last_write && !last_writable) begin
      a_write_elsewhere_ignored: assert (sched_enable == last_sched_enable
                                         && irq_enable == last_irq_enable
                                         && gate_run_limit == last_gate_run_limit
                                         && status == (last_status | last_set)
                                         && index_enable == last_index_enable
                                         && index_llid == last_index_llid);
    end
  end

  // INTERRUPT
  // core_irq is the OR of the enabled STATUS bits, registered once.
  always_comb begin
    if (history_valid) begin
      a_irq: assert (core_irq == |(last_status & last_irq_enable));
    end
  end

  // ACCESS HANDSHAKE
  // Every access gets reg_done two cycles after reg_request. A read registers its value in the cycle
  // after the request, and a counter read is passed to the statistics block in that cycle.
  always_comb begin
    a_done: assert (reg_done == answer_due);
    a_stats_read: assert (stats_read == (last_read && stats_address));
    if (stats_read) begin
      a_stats_addr: assert (stats_addr == last_addr[9:2]);
    end
    if (answer_due && answer_read && answer_stats) begin
      a_read_stats: assert (reg_rdata == stats_rdata);
    end
    if (answer_due && answer_read && !answer_stats) begin
      a_read_value: assert (reg_rdata == answer_value);
    end
  end

  // REACHABILITY
  always_comb begin
    c_ctrl_cleared: cover (history_valid && last_ctrl_write && !sched_enable && last_sched_enable);
    c_ctrl_set: cover (history_valid && last_ctrl_write && sched_enable && !last_sched_enable);
    c_irq: cover (core_irq);
    c_read_stats: cover (answer_due && answer_read && answer_stats && reg_rdata != 32'd0);
    c_read_status: cover (answer_due && answer_read && answer_addr == STATUS
                          && answer_value == 32'h0000_00FF);
    c_read_llid: cover (answer_due && answer_read && !answer_stats && answer_value[16]);
    c_read_free_cells: cover (answer_due && answer_read && !answer_stats && answer_value == 32'h0000_0100);
    c_write_elsewhere: cover (history_valid && last_write && !last_writable
                              && last_wdata == 32'hFFFF_FFFF);
    c_mpcp_ctrl_written: cover (history_valid && last_mpcp_ctrl_write && last_wdata == 32'hFFFF_FFF8
                                && gate_run_limit == 3'd0 && last_gate_run_limit == 3'd4);
    c_read_mpcp_ctrl: cover (answer_due && answer_read && answer_addr == MPCP_CTRL
                             && reg_rdata == 32'h0000_0007);
    c_write_below_mpcp_ctrl: cover (history_valid && last_write && last_addr == QUEUE_EMPTY1
                                    && last_wdata[2:0] != last_gate_run_limit);
    c_write_above_mpcp_ctrl: cover (history_valid && last_write && last_addr == MPCP_CTRL + 12'h004
                                    && last_wdata[2:0] != last_gate_run_limit);
    c_read_above_mpcp_ctrl: cover (answer_due && answer_read && answer_addr == MPCP_CTRL + 12'h004
                                   && gate_run_limit != 3'd0);
  end

endmodule
