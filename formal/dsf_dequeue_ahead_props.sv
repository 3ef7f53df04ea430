// Depth of the dequeue's queue of chased links.
module dsf_dequeue_ahead_props (
  input logic         clk,
  input logic         rst_n,
  input logic         pop_valid,
  input logic [5:0]   pop_index,
  input logic [7:0]   pop_first,
  input logic         pop_drain,
  input logic         desc_valid,
  input logic [31:0]  desc_data,
  input logic         chase_valid,
  input logic [7:0]   link_data,
  input logic [511:0] bank_read_data,
  input logic         deq_hold,
  input logic         frame_done
);

  localparam int LLID_COUNT = 16;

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
  logic                  next_free;
  logic                  retire;
  logic                  desc_read;
  logic [7:0]            desc_addr;
  logic                  chase_read;
  logic [7:0]            chase_addr;
  logic [3:0]            bank_read;
  logic [7:0]            bank_read_addr;
  logic                  release_valid;
  logic [7:0]            release_cell;
  logic                  deq_valid;
  logic [127:0]          deq_data;
  logic                  deq_sof;
  logic                  deq_eof;
  logic [5:0]            deq_index;
  logic [10:0]           deq_bytes;
  logic [LLID_COUNT-1:0] in_flight;
  logic                  drop_disabled;

  dsf_dequeue #(.LLID_COUNT(LLID_COUNT)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .pop_valid      (pop_valid),
    .pop_index      (pop_index),
    .pop_first      (pop_first),
    .pop_drain      (pop_drain),
    .next_free      (next_free),
    .retire         (retire),
    .desc_read      (desc_read),
    .desc_addr      (desc_addr),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .chase_read     (chase_read),
    .chase_addr     (chase_addr),
    .chase_valid    (chase_valid),
    .link_data      (link_data),
    .bank_read      (bank_read),
    .bank_read_addr (bank_read_addr),
    .bank_read_data (bank_read_data),
    .release_valid  (release_valid),
    .release_cell   (release_cell),
    .deq_valid      (deq_valid),
    .deq_data       (deq_data),
    .deq_sof        (deq_sof),
    .deq_eof        (deq_eof),
    .deq_index      (deq_index),
    .deq_bytes      (deq_bytes),
    .deq_hold       (deq_hold),
    .frame_done     (frame_done),
    .in_flight      (in_flight),
    .drop_disabled  (drop_disabled)
  );

  // ENVIRONMENT
  // Pops, descriptors, link data, bank data, deq_hold and frame_done are left free, and links may
  // return at any time after their read.
  logic chase_out;                       // a chase read waits for its link
  logic [1:0] ahead_count_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chase_out <= 1'b0;
      ahead_count_before <= '0;
    end else begin
      chase_out <= chase_read | (chase_out & ~chase_valid);
      ahead_count_before <= dut.ahead_count;
    end
  end

  always_comb begin
    if (rst_n) begin
      // the queue store returns one link for each chase read, three or more cycles after it
      u_chase_answered: assume (!(chase_valid && !chase_out));
    end
  end

  // PROPERTIES
  // A link never arrives while both ahead entries are full, whether or not one leaves in that
  // cycle, and the dequeue never starts a chase while its last one is still out.
  logic [1:0] ahead_count;
  logic       ahead_push;
  logic       ahead_pop;

  assign ahead_count = dut.ahead_count;
  assign ahead_push = dut.ahead_push;
  assign ahead_pop = dut.ahead_pop;

  always_comb begin
    if (rst_n) begin
      a_ahead_no_third: assert (!(ahead_count == 2'd2 && ahead_push));
      a_one_chase: assert (!(chase_read && chase_out && !chase_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      c_ahead_full: cover (ahead_count == 2'd2 && ahead_count_before == 2'd1);
      c_ahead_full_pop: cover (ahead_count == 2'd2 && ahead_pop);
      c_ahead_pass: cover (ahead_count == 2'd1 && ahead_pop && ahead_push);
      c_chase_on_return: cover (chase_read && chase_valid);
    end
  end

endmodule
