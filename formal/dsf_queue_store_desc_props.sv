// Depth of the descriptor write queue under the rules of the descriptor port.
module dsf_queue_store_desc_props (
  input logic        clk,
  input logic        rst_n,
  input logic        refresh_read,
  input logic [7:0]  refresh_addr,
  input logic        chase_read,
  input logic [7:0]  chase_addr,
  input logic        link_write,
  input logic [7:0]  link_write_addr,
  input logic [7:0]  link_write_data,
  input logic        desc_read,
  input logic [7:0]  desc_addr,
  input logic        desc_write,
  input logic [7:0]  desc_write_addr,
  input logic [31:0] desc_write_data
);

  // RESET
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
  logic        refresh_valid;
  logic        chase_valid;
  logic [7:0]  link_data;
  logic [1:0]  link_count;
  logic        link_done;
  logic        desc_valid;
  logic [31:0] desc_data;
  logic [1:0]  desc_count;
  logic        desc_done;

  dsf_queue_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .refresh_read    (refresh_read),
    .refresh_addr    (refresh_addr),
    .chase_read      (chase_read),
    .chase_addr      (chase_addr),
    .refresh_valid   (refresh_valid),
    .chase_valid     (chase_valid),
    .link_data       (link_data),
    .link_write      (link_write),
    .link_write_addr (link_write_addr),
    .link_write_data (link_write_data),
    .link_count      (link_count),
    .link_done       (link_done),
    .desc_read       (desc_read),
    .desc_addr       (desc_addr),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_write      (desc_write),
    .desc_write_addr (desc_write_addr),
    .desc_write_data (desc_write_data),
    .desc_count      (desc_count),
    .desc_done       (desc_done)
  );

  // ENVIRONMENT
  // The rules of the descriptor port as the enqueue and the queue table keep them. Link ports are free.
  logic desc_write_before;
  logic desc_read_before;
  logic desc_held_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write_before <= 1'b0;
      desc_read_before <= 1'b0;
      desc_held_before <= 1'b0;
    end else begin
      desc_write_before <= desc_write;
      desc_read_before <= desc_read;
      desc_held_before <= desc_count != 2'd0;
    end
  end

  always_comb begin
    if (rst_n) begin
      // the enqueue writes a descriptor on the last word of a frame, and the length check passes
      // only frames of four words or more, so writes are at least four cycles apart
      u_desc_write_spacing: assume (!(desc_write && desc_write_before));
      // each pop reads one descriptor, and the scheduler's next-frame credit keeps pops at least
      // three cycles apart
      u_desc_read_spacing: assume (!(desc_read && desc_read_before));
    end
  end

  // PROPERTIES
  // The one-entry descriptor queue never takes a write while its entry is held and not leaving.
  logic desc_push;
  logic desc_held;
  logic desc_leaves;

  assign desc_push = dut.desc_push;
  assign desc_held = dut.desc_queue;
  assign desc_leaves = dut.desc_issue_queued;

  always_comb begin
    if (rst_n) begin
      a_desc_no_overflow: assert (!(desc_push && desc_held && !desc_leaves));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      c_desc_waits: cover (desc_held && desc_write_before);
      c_desc_leaves: cover (desc_held && desc_leaves);
      c_desc_waits_again: cover (desc_push && desc_held_before);
    end
  end

endmodule
