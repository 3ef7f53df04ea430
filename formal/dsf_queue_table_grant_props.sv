// Grants and commits against the head refresh of the queue table.
module dsf_queue_table_grant_props (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  commit,
  input logic [5:0]            commit_index,
  input logic [7:0]            commit_first,
  input logic [15:0]           index_enable,
  input logic                  sched_enable,
  input logic                  next_free,
  input logic                  retire,
  input logic                  refresh_valid,
  input logic [7:0]            refresh_data,
  input logic [15:0]           receiving,
  input logic [15:0]           in_flight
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

  // BLOCKS UNDER PROOF
  logic                  grant;
  logic [LLID_COUNT-1:0] grant_onehot;
  logic                  pop_valid;
  logic [5:0]            pop_index;
  logic [7:0]            pop_first;
  logic                  pop_drain;
  logic                  refresh_read;
  logic [7:0]            refresh_addr;
  logic [LLID_COUNT-1:0] queue_nonempty;
  logic [8*LLID_COUNT-1:0] queue_tail;
  logic [LLID_COUNT-1:0] index_empty;

  dsf_scheduler #(.LLID_COUNT(LLID_COUNT)) scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .sched_enable   (sched_enable),
    .queue_nonempty (queue_nonempty),
    .next_free      (next_free),
    .retire         (retire),
    .grant          (grant),
    .grant_onehot   (grant_onehot)
  );

  dsf_queue_table #(.LLID_COUNT(LLID_COUNT)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .commit         (commit),
    .commit_index   (commit_index),
    .commit_first   (commit_first),
    .grant          (grant),
    .grant_onehot   (grant_onehot),
    .index_enable   (index_enable),
    .pop_valid      (pop_valid),
    .pop_index      (pop_index),
    .pop_first      (pop_first),
    .pop_drain      (pop_drain),
    .refresh_read   (refresh_read),
    .refresh_addr   (refresh_addr),
    .refresh_valid  (refresh_valid),
    .refresh_data   (refresh_data),
    .queue_nonempty (queue_nonempty),
    .queue_tail     (queue_tail),
    .receiving      (receiving),
    .in_flight      (in_flight),
    .index_empty    (index_empty)
  );

  // ENVIRONMENT
  // Credits, enables, commits and the link data are left free, apart from the two rules below.
  logic [2:0]            refresh_reads;
  logic [LLID_COUNT-1:0] grant_before [4];
  logic [LLID_COUNT-1:0] pending;
  logic [LLID_COUNT-1:0] empty;
  logic [LLID_COUNT-1:0] last_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_reads <= '0;
      for (int k = 0; k < 4; k++) begin
        grant_before[k] <= '0;
      end
    end else begin
      refresh_reads <= {refresh_reads[1:0], refresh_read};
      grant_before[0] <= grant_onehot;
      for (int k = 1; k < 4; k++) begin
        grant_before[k] <= grant_before[k-1];
      end
    end
  end

  for (genvar i = 0; i < LLID_COUNT; i++) begin : g_index
    assign pending[i] = dut.pending[i];
    assign empty[i] = dut.count[i] == 9'd0;
    assign last_frame[i] = dut.count[i] == 9'd1;

    always_comb begin
      if (rst_n) begin
        // every queued frame and the committing one hold cells of their own, out of 256. Without
        // this rule a count first wraps after 512 commits, beyond what the prover reaches in
        // minutes, so the fault list has no line for it.
        u_frames_bounded: assume (!(commit && commit_index == 6'(i) && dut.count[i] >= 9'd256));
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      // a head refresh wins the link memory, so its link returns exactly three cycles after the read
      u_refresh_return: assume (refresh_valid == refresh_reads[2]);
    end
  end

  // PROPERTIES
  // The grant never names an empty index or one whose head waits for its refresh, and no commit
  // meets a pending head of an index that the pop in the same cycle leaves empty.
  logic [LLID_COUNT-1:0] grant_bad;
  logic [LLID_COUNT-1:0] commit_bad;

  for (genvar i = 0; i < LLID_COUNT; i++) begin : g_check
    assign grant_bad[i] = grant_onehot[i] && (empty[i] || pending[i]);
    assign commit_bad[i] = commit && commit_index == 6'(i) && pending[i] && dut.count[i] == {8'd0, grant_onehot[i]};
  end

  always_comb begin
    if (rst_n) begin
      a_grant_ready_head: assert (grant_bad == '0);
      a_commit_not_behind_refresh: assert (commit_bad == '0);
    end
  end

  logic commit_popped;

  assign commit_popped = commit && commit_index < 6'(LLID_COUNT) && grant_onehot[commit_index[3:0]];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      c_pop_leaves_pending: cover (grant && refresh_read);
      c_regrant_after_refresh: cover ((grant_onehot & grant_before[3]) != '0);
      c_refresh_meets_commit: cover (refresh_valid && commit && dut.refresh_index == commit_index);
      c_commit_on_last_pop: cover (commit_popped && last_frame[commit_index[3:0]]);
      c_commit_on_pop_pending: cover (commit_popped && refresh_read);
    end
  end

endmodule
