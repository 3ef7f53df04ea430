// Cell buffer with per-index frame queues between the traffic manager port and the builder.
module dsf_queue_manager #(
  parameter int LLID_COUNT = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // TRAFFIC MANAGER
  input  logic                  tm_valid,
  output logic                  tm_ready,
  input  logic [127:0]          tm_data,
  input  logic                  tm_sof,
  input  logic                  tm_eof,
  input  logic [5:0]            tm_llid,
  input  logic [10:0]           tm_bytes,

  // CORE REGISTERS
  input  logic [LLID_COUNT-1:0] index_enable,
  input  logic                  sched_enable,
  output logic [LLID_COUNT-1:0] index_empty,
  output logic [8:0]            free_cells,
  output logic                  drop_length,
  output logic                  drop_index,
  output logic                  drop_format,
  output logic                  drop_disabled,

  // BUILDER
  output logic                  deq_valid,
  output logic [127:0]          deq_data,
  output logic                  deq_sof,
  output logic                  deq_eof,
  output logic [5:0]            deq_index,
  output logic [10:0]           deq_bytes,
  input  logic                  deq_hold,
  input  logic                  frame_done
);

  // FREE LIST
  logic         prefetch_valid;
  logic [7:0]   prefetch_cell;
  logic         prefetch_valid_next;
  logic         take;
  logic [255:0] drop_release_mask;
  logic [6:0]   drop_release_count;
  logic         release_valid;
  logic [7:0]   release_cell;

  dsf_free_list u_free_list (
    .clk                 (clk),
    .rst_n               (rst_n),
    .prefetch_valid      (prefetch_valid),
    .prefetch_cell       (prefetch_cell),
    .prefetch_valid_next (prefetch_valid_next),
    .take                (take),
    .release_valid       (release_valid),
    .release_cell        (release_cell),
    .release_mask        (drop_release_mask),
    .release_count       (drop_release_count),
    .free_cells          (free_cells)
  );

  // CELL BANKS
  logic [3:0]   bank_write;
  logic [7:0]   bank_write_addr;
  logic [127:0] bank_write_data;
  logic [7:0]   bank_write_count;
  logic [3:0]   bank_write_done;
  logic [3:0]   bank_read;
  logic [7:0]   bank_read_addr;
  logic [511:0] bank_read_data;

  // Only bank 0 is read in two cycles in a row, at a frame boundary, so only it needs a second entry.
  dsf_cell_bank #(.WRITE_DEPTH(2)) u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (bank_read[0]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_read_data[127:0]),
    .write       (bank_write[0]),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .write_count (bank_write_count[1:0]),
    .write_done  (bank_write_done[0])
  );

  dsf_cell_bank #(.WRITE_DEPTH(1)) u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (bank_read[1]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_read_data[255:128]),
    .write       (bank_write[1]),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .write_count (bank_write_count[3:2]),
    .write_done  (bank_write_done[1])
  );

  dsf_cell_bank #(.WRITE_DEPTH(1)) u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (bank_read[2]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_read_data[383:256]),
    .write       (bank_write[2]),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .write_count (bank_write_count[5:4]),
    .write_done  (bank_write_done[2])
  );

  dsf_cell_bank #(.WRITE_DEPTH(1)) u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (bank_read[3]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_read_data[511:384]),
    .write       (bank_write[3]),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .write_count (bank_write_count[7:6]),
    .write_done  (bank_write_done[3])
  );

  // QUEUE STORE
  logic        refresh_read;
  logic [7:0]  refresh_addr;
  logic        refresh_valid;
  logic        chase_read;
  logic [7:0]  chase_addr;
  logic        chase_valid;
  logic [7:0]  link_data;
  logic        link_write;
  logic [7:0]  link_write_addr;
  logic [7:0]  link_write_data;
  logic [1:0]  link_count;
  logic        link_done;
  logic        desc_read;
  logic [7:0]  desc_addr;
  logic        desc_valid;
  logic [31:0] desc_data;
  logic        desc_write;
  logic [7:0]  desc_write_addr;
  logic [31:0] desc_write_data;
  logic [1:0]  desc_count;
  logic        desc_done;

  dsf_queue_store u_queue_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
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

  // ENQUEUE
  logic [LLID_COUNT-1:0]   queue_nonempty;
  logic [8*LLID_COUNT-1:0] queue_tail;
  logic                    commit;
  logic [5:0]              commit_index;
  logic [7:0]              commit_first;
  logic [LLID_COUNT-1:0]   receiving;

  dsf_enqueue #(.LLID_COUNT(LLID_COUNT)) u_enqueue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .tm_valid            (tm_valid),
    .tm_ready            (tm_ready),
    .tm_data             (tm_data),
    .tm_sof              (tm_sof),
    .tm_eof              (tm_eof),
    .tm_llid             (tm_llid),
    .tm_bytes            (tm_bytes),
    .index_enable        (index_enable),
    .prefetch_valid      (prefetch_valid),
    .prefetch_cell       (prefetch_cell),
    .prefetch_valid_next (prefetch_valid_next),
    .take                (take),
    .release_mask        (drop_release_mask),
    .release_count       (drop_release_count),
    .bank_write          (bank_write),
    .bank_write_addr     (bank_write_addr),
    .bank_write_data     (bank_write_data),
    .bank_write_count    (bank_write_count),
    .bank_write_done     (bank_write_done),
    .link_write          (link_write),
    .link_write_addr     (link_write_addr),
    .link_write_data     (link_write_data),
    .link_count          (link_count),
    .link_done           (link_done),
    .desc_write          (desc_write),
    .desc_write_addr     (desc_write_addr),
    .desc_write_data     (desc_write_data),
    .desc_count          (desc_count),
    .desc_done           (desc_done),
    .queue_nonempty      (queue_nonempty),
    .queue_tail          (queue_tail),
    .commit              (commit),
    .commit_index        (commit_index),
    .commit_first        (commit_first),
    .receiving           (receiving),
    .drop_length         (drop_length),
    .drop_index          (drop_index),
    .drop_format         (drop_format)
  );

  // SCHEDULER
  logic                  next_free;
  logic                  retire;
  logic                  grant;
  logic [LLID_COUNT-1:0] grant_onehot;

  dsf_scheduler #(.LLID_COUNT(LLID_COUNT)) u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .sched_enable   (sched_enable),
    .queue_nonempty (queue_nonempty),
    .next_free      (next_free),
    .retire         (retire),
    .grant          (grant),
    .grant_onehot   (grant_onehot)
  );

  // QUEUE TABLE
  logic                  pop_valid;
  logic [5:0]            pop_index;
  logic [7:0]            pop_first;
  logic                  pop_drain;
  logic [LLID_COUNT-1:0] in_flight;

  dsf_queue_table #(.LLID_COUNT(LLID_COUNT)) u_queue_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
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
    .refresh_data   (link_data),
    .queue_nonempty (queue_nonempty),
    .queue_tail     (queue_tail),
    .receiving      (receiving),
    .in_flight      (in_flight),
    .index_empty    (index_empty)
  );

  // DEQUEUE
  dsf_dequeue #(.LLID_COUNT(LLID_COUNT)) u_dequeue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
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

endmodule
