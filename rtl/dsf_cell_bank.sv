// One cell bank holding word k of every cell, reads first and writes queued.
module dsf_cell_bank #(
  parameter int WRITE_DEPTH = 2           // queued writes, one or two
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // READ PORT
  input  logic         read,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data,

  // WRITE PORT
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic [1:0]   write_count,
  output logic         write_done
);

  // WRITE QUEUE
  logic [1:0]   count;
  logic [7:0]   entry0_addr;
  logic [127:0] entry0_data;
  logic [7:0]   entry1_addr;
  logic [127:0] entry1_data;
  logic         issue_queued;
  logic         issue_bypass;
  logic         push;
  logic         load_entry0;
  logic         shift;
  logic         entry0_clk;

  assign issue_queued = ~read & (count != 2'd0);
  assign issue_bypass = ~read & (count == 2'd0) & write;
  assign push = write & ~issue_bypass;

  dsf_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load_entry0),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_addr <= shift ? entry1_addr : write_addr;
    entry0_data <= shift ? entry1_data : write_data;
  end

  if (WRITE_DEPTH == 1) begin : g_one_entry
    // The held write always issues before the next write arrives, so entry 0 takes every push.
    assign shift = 1'b0;
    assign load_entry0 = push;
    assign entry1_addr = '0;
    assign entry1_data = '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else begin
        count <= {1'b0, push | (count[0] & ~issue_queued)};
      end
    end
  end else begin : g_two_entries
    logic load_entry1;
    logic entry1_clk;

    assign shift = issue_queued & (count == 2'd2);
    assign load_entry0 = shift | (push & ((count == 2'd0) | (count == 2'd1 & issue_queued)));
    assign load_entry1 = push & ((count == 2'd1 & ~issue_queued) | shift);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, issue_queued};
      end
    end

    dsf_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (load_entry1),
      .test_enable (test_enable),
      .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry1_clk) begin
      entry1_addr <= write_addr;
      entry1_data <= write_data;
    end
  end

  // MACRO INPUTS
  logic         sram_read;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic         issue_write;
  logic         wdata_clk;

  assign issue_write = issue_queued | issue_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= '0;
      write_done <= 1'b0;
    end else begin
      sram_read <= read;
      sram_write <= issue_write;
      write_done <= issue_write;
      if (read) begin
        sram_addr <= read_addr;
      end else if (issue_queued) begin
        sram_addr <= entry0_addr;
      end else if (issue_bypass) begin
        sram_addr <= write_addr;
      end
    end
  end

  dsf_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= issue_queued ? entry0_data : write_data;
  end

  assign write_count = count;

  // MACROS
  logic [127:0] sram_rdata;

  dsf_sram_256x64 u_sram_low (
    .clk   (clk),
    .read  (sram_read),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[63:0])
  );

  dsf_sram_256x64 u_sram_high (
    .clk   (clk),
    .read  (sram_read),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[127:64])
  );

  // OUTPUT FLOPS
  // The macro output goes straight into these flops, so the clock is gated instead of muxing an enable.
  logic read_sampled;
  logic rdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= sram_read;
    end
  end

  dsf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_data <= sram_rdata;
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      queue_not_overflowing: assert (!(push && count == 2'(WRITE_DEPTH) && !issue_queued));
      read_not_behind_write: assert (!(read && ((count != 2'd0 && entry0_addr == read_addr)
                                                || (count == 2'd2 && entry1_addr == read_addr)
                                                || (write && write_addr == read_addr))));
    end
  end

endmodule
