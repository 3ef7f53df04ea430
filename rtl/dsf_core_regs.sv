// Core register block: control, status, interrupt enables, queue status and the LLID table.
module dsf_core_regs #(
  parameter int LLID_COUNT = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // REGISTER ACCESS
  input  logic                     reg_request,
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_done,
  output logic [31:0]              reg_rdata,

  // COUNTERS
  output logic                     stats_read,
  output logic [7:0]               stats_addr,    // word address from 0x400
  input  logic [31:0]              stats_rdata,
  input  logic [6:0]               stats_counting,

  // QUEUE MANAGER AND BUILDER
  output logic [LLID_COUNT-1:0]    index_enable,
  output logic [16*LLID_COUNT-1:0] index_llid,
  output logic                     sched_enable,
  output logic [2:0]               gate_run_limit,
  input  logic [LLID_COUNT-1:0]    index_empty,
  input  logic [8:0]               free_cells,
  output logic                     core_irq
);

  // Word addresses, reg_addr[11:2]
  localparam logic [9:0] CTRL_WORD         = 10'h040;
  localparam logic [9:0] STATUS_WORD       = 10'h041;
  localparam logic [9:0] IRQ_ENABLE_WORD   = 10'h042;
  localparam logic [9:0] FREE_CELLS_WORD   = 10'h043;
  localparam logic [9:0] QUEUE_EMPTY0_WORD = 10'h044;
  localparam logic [9:0] QUEUE_EMPTY1_WORD = 10'h045;
  localparam logic [9:0] MPCP_CTRL_WORD    = 10'h046;

  // WRITE DECODE
  logic       write_request;
  logic       ctrl_write;
  logic       status_write;
  logic       irq_enable_write;
  logic       mpcp_ctrl_write;
  logic       llid_write;
  logic [6:0] llid_write_index;

  assign write_request = reg_request && reg_write;
  assign ctrl_write = write_request && reg_addr[11:2] == CTRL_WORD;
  assign status_write = write_request && reg_addr[11:2] == STATUS_WORD;
  assign irq_enable_write = write_request && reg_addr[11:2] == IRQ_ENABLE_WORD;
  assign mpcp_ctrl_write = write_request && reg_addr[11:2] == MPCP_CTRL_WORD;
  assign llid_write = write_request && reg_addr[11:9] == 3'b001;
  assign llid_write_index = reg_addr[8:2];

  // FREE LIST EMPTY EVENT
  // Armed again only once an eighth of the cells is free: under a backlog the count goes 0, 1, 0 once
  // per frame, and a set at every fall to 0 would keep the interrupt asserted.
  logic       empty_armed;
  logic       free_list_empty;

  assign free_list_empty = empty_armed && free_cells == 9'd0;

  // CONTROL, STATUS AND INTERRUPT
  logic [7:0] status;
  logic [7:0] irq_enable;
  logic [7:0] status_clear;
  logic [7:0] status_set;

  assign status_clear = status_write ? reg_wdata[7:0] : 8'd0;
  assign status_set = {free_list_empty, stats_counting};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_enable <= 1'b1;
      gate_run_limit <= 3'd4;
      irq_enable <= '0;
      status <= '0;
      empty_armed <= 1'b0;
      core_irq <= 1'b0;
    end else begin
      if (ctrl_write) begin
        sched_enable <= reg_wdata[0];
      end
      if (mpcp_ctrl_write) begin
        gate_run_limit <= reg_wdata[2:0];
      end
      if (irq_enable_write) begin
        irq_enable <= reg_wdata[7:0];
      end
      // An event in the cycle of a clearing write leaves its bit set
      status <= status_set | (status & ~status_clear);
      empty_armed <= free_cells >= 9'd32 || (empty_armed && !free_list_empty);
      core_irq <= |(status & irq_enable);
    end
  end

  // LLID TABLE
  // Every clock gate is open during reset. A synchronized reset can start low in simulation and never
  // fall, and flops behind a closed gate would then keep their start state.
  for (genvar i = 0; i < LLID_COUNT; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic        entry_enable;
    logic [15:0] entry_llid;

    assign entry_write = llid_write && llid_write_index == 7'(i);

    dsf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_enable <= 1'b0;
        entry_llid <= 16'(i);
      end else begin
        entry_enable <= reg_wdata[16];
        entry_llid <= reg_wdata[15:0];
      end
    end

    assign index_enable[i] = entry_enable;
    assign index_llid[16*i +: 16] = entry_llid;
  end

  // READ PIPELINE
  // The address is taken at the request, the value one cycle later, and reg_done follows.
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic        from_stats;
  logic [31:0] local_rdata;
  logic [31:0] local_value;
  logic [63:0] empty_bits;

  always_comb begin
    empty_bits = '1;
    empty_bits[LLID_COUNT-1:0] = index_empty;
  end

  always_comb begin
    local_value = '0;
    case (access_word)
      CTRL_WORD:         local_value = {31'd0, sched_enable};
      STATUS_WORD:       local_value = {24'd0, status};
      IRQ_ENABLE_WORD:   local_value = {24'd0, irq_enable};
      FREE_CELLS_WORD:   local_value = {23'd0, free_cells};
      QUEUE_EMPTY0_WORD: local_value = empty_bits[31:0];
      QUEUE_EMPTY1_WORD: local_value = empty_bits[63:32];
      MPCP_CTRL_WORD:    local_value = {29'd0, gate_run_limit};
      default: begin
        for (int i = 0; i < LLID_COUNT; i++) begin
          if (access_word == 10'h080 + 10'(i)) begin
            local_value = {15'd0, index_enable[i], index_llid[16*i +: 16]};
          end
        end
      end
    endcase
  end

  assign stats_read = access && !access_write && access_word[9:8] == 2'b01;
  assign stats_addr = access_word[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_word <= '0;
      reg_done <= 1'b0;
      from_stats <= 1'b0;
      local_rdata <= '0;
    end else begin
      access <= reg_request;
      if (reg_request) begin
        access_write <= reg_write;
        access_word <= reg_addr[11:2];
      end
      reg_done <= access;
      if (access) begin
        from_stats <= stats_read;
        local_rdata <= local_value;
      end
    end
  end

  assign reg_rdata = from_stats ? stats_rdata : local_rdata;

  // UNUSED
  // Accesses are word aligned, and no core register is wider than 17 bits
  logic unused_write_bits;

  assign unused_write_bits = ^{reg_addr[1:0], reg_wdata[31:17]};

  // ASSERTIONS
  logic in_reset;

  assign in_reset = !rst_n;

  a_one_access: assert property (@(posedge clk) disable iff (in_reset) !(reg_request && (access || reg_done)));

endmodule
