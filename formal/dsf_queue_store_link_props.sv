// Depth of the link write queue under the rules of the link port.
module dsf_queue_store_link_props (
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
  // The rules of the link port as the queue table, the dequeue and the enqueue keep them.
  logic [1:0] refresh_before;             // head refreshes in the two cycles before
  logic [2:0] since_link;                 // cycles since the last link write, held at 7
  logic       link_pair;                  // a gap of two, with no gap of four since
  logic       link_write_before;
  logic [1:0] link_count_before;
  logic       chase_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_before <= '0;
      since_link <= 3'd7;
      link_pair <= 1'b0;
      link_count_before <= '0;
      chase_out <= 1'b0;
    end else begin
      refresh_before <= {refresh_before[0], refresh_read};
      if (link_write) begin
        since_link <= 3'd1;
        link_pair <= (since_link == 3'd2) | (link_pair & (since_link < 3'd4));
      end else if (since_link != 3'd7) begin
        since_link <= since_link + 3'd1;
      end
      link_count_before <= link_count;
      chase_out <= chase_read | (chase_out & ~chase_valid);
    end
  end

  assign link_write_before = since_link == 3'd1;

  always_comb begin
    if (rst_n) begin
      // pops are at least three cycles apart, and each reads at most one head link
      u_refresh_spacing: assume (!(refresh_read && refresh_before != 2'b00));
      // the dequeue has one chase read out at a time, and starts the next as the last returns
      u_one_chase: assume (!(chase_read && chase_out && !chase_valid));
      // the enqueue writes links at least two cycles apart, two apart only from the last cell
      // link of one frame to the inbound link of the next, and after an inbound link at least
      // three apart, so two gaps of two have a gap of four or more between them
      u_link_spacing: assume (!(link_write && since_link == 3'd1));
      u_link_pairs: assume (!(link_write && since_link == 3'd2 && link_pair));
    end
  end

  // PROPERTIES
  // The one-entry link queue never takes a write while its entry is held and not leaving.
  logic link_push;
  logic link_held;
  logic link_leaves;

  assign link_push = dut.link_push;
  assign link_held = dut.link_queue;
  assign link_leaves = dut.link_issue_queued;

  always_comb begin
    if (rst_n) begin
      a_link_no_overflow: assert (!(link_push && link_held && !link_leaves));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      c_link_waits: cover (link_held && link_write_before);
      c_link_waits_long: cover (link_held && link_count_before == 2'd1);
      c_link_push_as_leaving: cover (link_push && link_held && link_leaves);
    end
  end

endmodule
