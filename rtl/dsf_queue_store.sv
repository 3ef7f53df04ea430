// Link and descriptor memories, reads first and writes queued.
module dsf_queue_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // LINK READS
  input  logic        refresh_read,      // queue table, wins the port
  input  logic [7:0]  refresh_addr,
  input  logic        chase_read,        // dequeue, held here while it loses
  input  logic [7:0]  chase_addr,
  output logic        refresh_valid,
  output logic        chase_valid,
  output logic [7:0]  link_data,

  // LINK WRITES
  input  logic        link_write,
  input  logic [7:0]  link_write_addr,
  input  logic [7:0]  link_write_data,
  output logic [1:0]  link_count,
  output logic        link_done,

  // DESCRIPTOR READS
  input  logic        desc_read,
  input  logic [7:0]  desc_addr,
  output logic        desc_valid,
  output logic [31:0] desc_data,

  // DESCRIPTOR WRITES
  input  logic        desc_write,
  input  logic [7:0]  desc_write_addr,
  input  logic [31:0] desc_write_data,
  output logic [1:0]  desc_count,
  output logic        desc_done
);

  // LINK READ SELECT
  logic       chase_held;
  logic [7:0] chase_held_addr;
  logic       chase_pending;
  logic       issue_chase;
  logic       link_read;
  logic [7:0] link_read_addr;

  assign chase_pending = chase_held | chase_read;
  assign issue_chase = chase_pending & ~refresh_read;
  assign link_read = refresh_read | chase_pending;
  assign link_read_addr = refresh_read ? refresh_addr : (chase_held ? chase_held_addr : chase_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chase_held <= 1'b0;
      chase_held_addr <= '0;
    end else begin
      chase_held <= chase_pending & ~issue_chase;
      if (chase_read) begin
        chase_held_addr <= chase_addr;
      end
    end
  end

  // LINK WRITE QUEUE
  // A held link write always issues before the next one arrives, so the queue has one entry.
  logic       link_queue;
  logic [7:0] link_entry0_addr;
  logic [7:0] link_entry0_data;
  logic       link_issue_queued;
  logic       link_issue_bypass;
  logic       link_push;

  assign link_issue_queued = ~link_read & link_queue;
  assign link_issue_bypass = ~link_read & ~link_queue & link_write;
  assign link_push = link_write & ~link_issue_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_queue <= 1'b0;
      link_entry0_addr <= '0;
      link_entry0_data <= '0;
    end else begin
      link_queue <= link_push | (link_queue & ~link_issue_queued);
      if (link_push) begin
        link_entry0_addr <= link_write_addr;
        link_entry0_data <= link_write_data;
      end
    end
  end

  assign link_count = {1'b0, link_queue};

  // LINK MACRO
  logic        link_sram_read;
  logic        link_sram_write;
  logic [7:0]  link_sram_addr;
  logic [7:0]  link_sram_wdata;
  // A link is one cell index, so the upper byte is written as zero and its read data is left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] link_sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_refresh_stage1;
  logic        link_refresh_stage2;
  logic        link_chase_stage1;
  logic        link_chase_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_sram_read <= 1'b0;
      link_sram_write <= 1'b0;
      link_sram_addr <= '0;
      link_sram_wdata <= '0;
      link_done <= 1'b0;
      link_refresh_stage1 <= 1'b0;
      link_refresh_stage2 <= 1'b0;
      link_chase_stage1 <= 1'b0;
      link_chase_stage2 <= 1'b0;
      refresh_valid <= 1'b0;
      chase_valid <= 1'b0;
    end else begin
      link_sram_read <= link_read;
      link_sram_write <= link_issue_queued | link_issue_bypass;
      link_done <= link_issue_queued | link_issue_bypass;
      if (link_read) begin
        link_sram_addr <= link_read_addr;
      end else if (link_issue_queued) begin
        link_sram_addr <= link_entry0_addr;
        link_sram_wdata <= link_entry0_data;
      end else if (link_issue_bypass) begin
        link_sram_addr <= link_write_addr;
        link_sram_wdata <= link_write_data;
      end
      link_refresh_stage1 <= refresh_read;
      link_refresh_stage2 <= link_refresh_stage1;
      refresh_valid <= link_refresh_stage2;
      link_chase_stage1 <= issue_chase;
      link_chase_stage2 <= link_chase_stage1;
      chase_valid <= link_chase_stage2;
    end
  end

  dsf_sram_256x16 u_link_sram (
    .clk   (clk),
    .read  (link_sram_read),
    .write (link_sram_write),
    .addr  (link_sram_addr),
    .wdata ({8'd0, link_sram_wdata}),
    .rdata (link_sram_rdata)
  );

  logic link_rdata_clk;

  dsf_clock_gate u_link_rdata_gate (
    .clk         (clk),
    .enable      (link_refresh_stage2 | link_chase_stage2),
    .test_enable (test_enable),
    .gated_clk   (link_rdata_clk)
  );

  always_ff @(posedge link_rdata_clk) begin
    link_data <= link_sram_rdata[7:0];
  end

  // DESCRIPTOR WRITE QUEUE
  // Descriptor writes and reads both come at least two cycles apart, so the queue has one entry.
  logic        desc_queue;
  logic [7:0]  desc_entry0_addr;
  logic [31:0] desc_entry0_data;
  logic        desc_issue_queued;
  logic        desc_issue_bypass;
  logic        desc_push;

  assign desc_issue_queued = ~desc_read & desc_queue;
  assign desc_issue_bypass = ~desc_read & ~desc_queue & desc_write;
  assign desc_push = desc_write & ~desc_issue_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_queue <= 1'b0;
      desc_entry0_addr <= '0;
      desc_entry0_data <= '0;
    end else begin
      desc_queue <= desc_push | (desc_queue & ~desc_issue_queued);
      if (desc_push) begin
        desc_entry0_addr <= desc_write_addr;
        desc_entry0_data <= desc_write_data;
      end
    end
  end

  assign desc_count = {1'b0, desc_queue};

  // DESCRIPTOR MACRO
  logic        desc_sram_read;
  logic        desc_sram_write;
  logic [7:0]  desc_sram_addr;
  logic [31:0] desc_sram_wdata;
  logic [31:0] desc_sram_rdata;
  logic        desc_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_sram_read <= 1'b0;
      desc_sram_write <= 1'b0;
      desc_sram_addr <= '0;
      desc_sram_wdata <= '0;
      desc_done <= 1'b0;
      desc_stage2 <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      desc_sram_read <= desc_read;
      desc_sram_write <= desc_issue_queued | desc_issue_bypass;
      desc_done <= desc_issue_queued | desc_issue_bypass;
      if (desc_read) begin
        desc_sram_addr <= desc_addr;
      end else if (desc_issue_queued) begin
        desc_sram_addr <= desc_entry0_addr;
        desc_sram_wdata <= desc_entry0_data;
      end else if (desc_issue_bypass) begin
        desc_sram_addr <= desc_write_addr;
        desc_sram_wdata <= desc_write_data;
      end
      desc_stage2 <= desc_sram_read;
      desc_valid <= desc_stage2;
    end
  end

  dsf_sram_256x32 u_desc_sram (
    .clk   (clk),
    .read  (desc_sram_read),
    .write (desc_sram_write),
    .addr  (desc_sram_addr),
    .wdata (desc_sram_wdata),
    .rdata (desc_sram_rdata)
  );

  logic desc_rdata_clk;

  dsf_clock_gate u_desc_rdata_gate (
    .clk         (clk),
    .enable      (desc_stage2),
    .test_enable (test_enable),
    .gated_clk   (desc_rdata_clk)
  );

  always_ff @(posedge desc_rdata_clk) begin
    desc_data <= desc_sram_rdata;
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      chase_one_outstanding: assert (!(chase_read && chase_held));
      link_read_not_behind_write: assert (!(link_read && ((link_queue && link_entry0_addr == link_read_addr)
                                                          || (link_write && link_write_addr == link_read_addr))));
      desc_read_not_behind_write: assert (!(desc_read && ((desc_queue && desc_entry0_addr == desc_addr)
                                                          || (desc_write && desc_write_addr == desc_addr))));
      link_queue_not_overflowing: assert (!(link_push && link_queue && !link_issue_queued));
      desc_queue_not_overflowing: assert (!(desc_push && desc_queue && !desc_issue_queued));
    end
  end

endmodule
