// Frame walk over descriptors and links, bank reads in order, cell frees and the stream to the builder.
module dsf_dequeue #(
  parameter int LLID_COUNT = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // POPPED FRAMES
  input  logic                  pop_valid,
  input  logic [5:0]            pop_index,
  input  logic [7:0]            pop_first,
  input  logic                  pop_drain,
  output logic                  next_free,
  output logic                  retire,

  // DESCRIPTORS
  output logic                  desc_read,
  output logic [7:0]            desc_addr,
  input  logic                  desc_valid,
  input  logic [31:0]           desc_data,

  // LINKS
  output logic                  chase_read,
  output logic [7:0]            chase_addr,
  input  logic                  chase_valid,
  input  logic [7:0]            link_data,

  // CELL BANKS
  output logic [3:0]            bank_read,
  output logic [7:0]            bank_read_addr,
  input  logic [511:0]          bank_read_data,  // bank k in bits 128k+127:128k

  // FREE LIST
  output logic                  release_valid,
  output logic [7:0]            release_cell,

  // BUILDER
  output logic                  deq_valid,
  output logic [127:0]          deq_data,
  output logic                  deq_sof,
  output logic                  deq_eof,
  output logic [5:0]            deq_index,
  output logic [10:0]           deq_bytes,
  input  logic                  deq_hold,
  input  logic                  frame_done,

  // STATUS AND EVENTS
  output logic [LLID_COUNT-1:0] in_flight,
  output logic                  drop_disabled
);

  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
    logic [7:0]  first;
    logic        drain;
    logic [2:0]  slot;                   // place in the in-flight list
    logic        tag;                    // matches the frame to its descriptor read
    logic        desc_known;
    logic [10:0] bytes;
    logic [6:0]  last;                   // number of the last word
    logic [7:0]  second;
  } frame_t;

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic       eof;
    logic [1:0] bank;
    logic [5:0] index;
    logic       tag;
  } word_meta_t;

  // DESCRIPTOR READ
  // Every pop reads its descriptor at once, three cycles ahead of the data.
  logic       pop_tag;
  logic [2:0] desc_tags;

  assign desc_read = pop_valid;
  assign desc_addr = pop_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tag <= 1'b0;
      desc_tags <= '0;
    end else begin
      pop_tag <= pop_tag ^ pop_valid;
      desc_tags <= {desc_tags[1:0], pop_tag};
    end
  end

  function automatic frame_t with_desc(input frame_t frame, input logic arrived, input logic arrived_tag,
                                       input logic [25:0] fields);
    with_desc = frame;
    if (arrived && frame.valid && !frame.desc_known && arrived_tag == frame.tag) begin
      with_desc.desc_known = 1'b1;
      with_desc.bytes = fields[10:0];
      with_desc.second = fields[18:11];
      with_desc.last = fields[25:19];
    end
  endfunction

  // IN-FLIGHT LIST
  logic [7:0] ring_valid;
  logic [5:0] ring_index [8];
  logic [7:0] ring_drain;
  logic [7:0] ring_done;
  logic [2:0] alloc_ptr;
  logic [2:0] retire_ptr;
  logic [3:0] done_credit;               // frame_done pulses not yet matched to a retire
  logic       retire_now;
  logic       retire_sent;

  assign retire_now = ring_valid[retire_ptr]
                      & (ring_drain[retire_ptr] ? ring_done[retire_ptr] : ((done_credit != 4'd0) | frame_done));
  assign retire_sent = retire_now & ~ring_drain[retire_ptr];

  // FRAME RECORDS
  frame_t next_frame;
  frame_t current;
  frame_t next_merged;
  frame_t current_merged;
  frame_t popped;
  frame_t source;

  always_comb begin
    popped = '0;
    popped.valid = pop_valid;
    popped.index = pop_index;
    popped.first = pop_first;
    popped.drain = pop_drain;
    popped.slot = alloc_ptr;
    popped.tag = pop_tag;
    next_merged = with_desc(next_frame, desc_valid, desc_tags[2], desc_data[25:0]);
    current_merged = with_desc(current, desc_valid, desc_tags[2], desc_data[25:0]);
    source = next_frame.valid ? next_merged : popped;
  end

  // READER STATE
  logic [6:0] word;                      // next word of the current frame
  logic [7:0] cell_now;
  logic [7:0] ahead [2];                 // chased cells after the current one
  logic [1:0] ahead_count;
  logic       chase_busy;
  logic [4:0] chase_number;              // cell whose link is read next, 0 before the second is known
  logic [7:0] chase_cell;

  // READER DECISION
  // The frame in the reader steers the deep logic. A frame taken by an idle reader can only send word 0,
  // which is never the last of its cell or frame.
  logic       idle;
  logic [4:0] last_cell;
  logic       cell_end;
  logic       frame_end;
  logic       cell_is_last;
  logic       crossing_valid;
  logic [7:0] crossing_cell;
  logic       send_current;
  logic       send_first;
  logic       send;
  logic       drain_step;
  logic       finish;
  logic       take;
  logic [7:0] read_cell;
  logic [1:0] read_bank;

  assign idle = ~current.valid;
  assign last_cell = current_merged.last[6:2];
  assign cell_end = word[1:0] == 2'd3;
  assign frame_end = current_merged.desc_known & (word == current_merged.last);
  assign cell_is_last = current_merged.desc_known & (word[6:2] == last_cell);

  // The next cell is the second from the descriptor, then a chased link.
  assign crossing_valid = (word[6:2] == 5'd0) ? current_merged.desc_known : ((ahead_count != 2'd0) | chase_valid);
  assign crossing_cell = (word[6:2] == 5'd0) ? current_merged.second
                         : ((ahead_count != 2'd0) ? ahead[0] : link_data);

  // Words 0 to 2 are sent before the descriptor is known, because every frame fills its first cell.
  assign send_current = current.valid & ~current.drain & ~deq_hold
                        & ((word < 7'd3) | current_merged.desc_known)
                        & (~cell_end | frame_end | crossing_valid);
  assign send_first = idle & source.valid & ~source.drain & ~deq_hold;
  assign send = send_current | send_first;

  // A drained frame frees one cell per cycle once the cell after it is known.
  assign drain_step = current.valid & current.drain & current_merged.desc_known & (cell_is_last | crossing_valid);

  assign finish = (send_current & frame_end) | (drain_step & cell_is_last);
  assign take = source.valid & (idle | finish);
  assign read_cell = idle ? source.first : cell_now;
  assign read_bank = idle ? 2'd0 : word[1:0];

  // READER REGISTERS
  logic crossing;
  logic ahead_pop;
  logic ahead_push;

  assign crossing = (send_current & cell_end & ~frame_end) | (drain_step & ~cell_is_last);
  assign ahead_pop = crossing & (word[6:2] != 5'd0);
  assign ahead_push = chase_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame <= '0;
      current <= '0;
      word <= '0;
      cell_now <= '0;
    end else begin
      if (take && next_frame.valid) begin
        next_frame <= popped;
      end else if (take) begin
        next_frame <= '0;
      end else if (pop_valid) begin
        next_frame <= popped;
      end else begin
        next_frame <= next_merged;
      end

      if (take) begin
        current <= source;
        word <= 7'd0;
        cell_now <= source.first;
        if (send_first) begin
          word <= 7'd1;
        end
      end else if (finish) begin
        current <= '0;
      end else begin
        current <= current_merged;
        if (send_current) begin
          word <= word + 7'd1;
        end else if (drain_step) begin
          word <= word + 7'd4;
        end
        if (crossing) begin
          cell_now <= crossing_cell;
        end
      end
    end
  end

  // LINK CHASE
  // The chase request goes straight to the link memory, and a returning link can start the next read in
  // the same cycle, so that one cell is chased every three cycles.
  logic [4:0] chase_from;
  logic [7:0] chase_base;
  logic       chase_more;
  logic       chase_issue;

  always_comb begin
    if (chase_number == 5'd0) begin
      chase_from = 5'd1;
      chase_base = current.second;
    end else if (chase_valid) begin
      chase_from = chase_number + 5'd1;
      chase_base = link_data;
    end else begin
      chase_from = chase_number;
      chase_base = chase_cell;
    end
  end

  // The last chased cell is the frame's last, so no chase is left at its finish.
  assign chase_more = chase_valid ? (chase_number + 5'd1 < current.last[6:2])
                                  : (((chase_number == 5'd0) ? 5'd1 : chase_number) < current.last[6:2]);
  assign chase_issue = current.valid & current.desc_known & (~chase_busy | chase_valid) & chase_more
                       & ({1'b0, ahead_count} + {2'd0, ahead_push} < 3'd2);
  assign chase_read = chase_issue;
  assign chase_addr = chase_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chase_busy <= 1'b0;
      chase_number <= '0;
      chase_cell <= '0;
      ahead[0] <= '0;
      ahead[1] <= '0;
      ahead_count <= '0;
    end else begin
      if (chase_issue) begin
        chase_busy <= 1'b1;
        chase_number <= chase_from;
      end else if (chase_valid) begin
        chase_busy <= 1'b0;
        chase_number <= chase_number + 5'd1;
        chase_cell <= link_data;
      end

      // A link that arrives as the reader crosses into its cell passes straight through.
      if (ahead_pop && ahead_count == 2'd0) begin
        ahead_count <= 2'd0;
      end else begin
        if (ahead_pop) begin
          ahead[0] <= (ahead_count == 2'd2 || !ahead_push) ? ahead[1] : link_data;
          if (ahead_count == 2'd2 && ahead_push) begin
            ahead[1] <= link_data;
          end
        end else if (ahead_push) begin
          if (ahead_count == 2'd0) begin
            ahead[0] <= link_data;
          end else begin
            ahead[1] <= link_data;
          end
        end
        ahead_count <= ahead_count + {1'b0, ahead_push} - {1'b0, ahead_pop};
      end

      if (take) begin
        chase_busy <= 1'b0;
        chase_number <= '0;
        ahead_count <= '0;
      end
    end
  end

  // BANK READS AND FREES
  word_meta_t meta [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
      bank_read_addr <= '0;
      release_valid <= 1'b0;
      release_cell <= '0;
      for (int s = 0; s < 4; s++) begin
        meta[s] <= '0;
      end
    end else begin
      bank_read <= send ? (4'b0001 << read_bank) : 4'b0000;
      if (send) begin
        bank_read_addr <= read_cell;
      end
      release_valid <= (send_current & (cell_end | frame_end)) | drain_step;
      if (send_current || drain_step) begin
        release_cell <= cell_now;
      end
      meta[0].valid <= send;
      meta[0].sof <= send_first | (word == 7'd0);
      meta[0].eof <= send_current & frame_end;
      meta[0].bank <= read_bank;
      meta[0].index <= idle ? source.index : current.index;
      meta[0].tag <= idle ? source.tag : current.tag;
      for (int s = 1; s < 4; s++) begin
        meta[s] <= meta[s-1];
      end
    end
  end

  // STREAM TO THE BUILDER
  // The byte count of a first word is taken as the word leaves the banks. Its descriptor is known by then,
  // and its frame is the current one or the one just before.
  logic [10:0] previous_bytes;
  logic [10:0] sof_bytes;
  logic [127:0] merged_data;
  logic        deq_clk;

  assign sof_bytes = (current.valid && current.tag == meta[3].tag) ? current.bytes : previous_bytes;

  always_comb begin
    merged_data = '0;
    for (int k = 0; k < 4; k++) begin
      merged_data = merged_data | (bank_read_data[128*k +: 128] & {128{meta[3].bank == 2'(k)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bytes <= '0;
      deq_valid <= 1'b0;
      deq_sof <= 1'b0;
      deq_eof <= 1'b0;
      deq_index <= '0;
      deq_bytes <= '0;
    end else begin
      if (finish) begin
        previous_bytes <= current_merged.bytes;
      end
      deq_valid <= meta[3].valid;
      deq_sof <= meta[3].valid & meta[3].sof;
      deq_eof <= meta[3].valid & meta[3].eof;
      if (meta[3].valid && meta[3].sof) begin
        deq_index <= meta[3].index;
        deq_bytes <= sof_bytes;
      end
    end
  end

  dsf_clock_gate u_deq_gate (
    .clk         (clk),
    .enable      (meta[3].valid),
    .test_enable (test_enable),
    .gated_clk   (deq_clk)
  );

  always_ff @(posedge deq_clk) begin
    deq_data <= merged_data;
  end

  // CREDITS AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_free <= 1'b0;
      retire <= 1'b0;
      drop_disabled <= 1'b0;
    end else begin
      next_free <= (send_current & word == 7'd1) | (take & source.drain);
      retire <= retire_now;
      drop_disabled <= drain_step & cell_is_last;
    end
  end

  // IN-FLIGHT LIST UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        ring_valid[s] <= 1'b0;
        ring_index[s] <= '0;
        ring_drain[s] <= 1'b0;
        ring_done[s] <= 1'b0;
      end
      alloc_ptr <= '0;
      retire_ptr <= '0;
      done_credit <= '0;
    end else begin
      if (retire_now) begin
        ring_valid[retire_ptr] <= 1'b0;
        retire_ptr <= retire_ptr + 3'd1;
      end
      if (drain_step && cell_is_last) begin
        ring_done[current.slot] <= 1'b1;
      end
      if (pop_valid) begin
        ring_valid[alloc_ptr] <= 1'b1;
        ring_index[alloc_ptr] <= pop_index;
        ring_drain[alloc_ptr] <= pop_drain;
        ring_done[alloc_ptr] <= 1'b0;
        alloc_ptr <= alloc_ptr + 3'd1;
      end
      done_credit <= done_credit + {3'd0, frame_done} - {3'd0, retire_sent};
    end
  end

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < LLID_COUNT; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (ring_valid[s] && ring_index[s] == 6'(i)) begin
          in_flight[i] = 1'b1;
        end
      end
      if (pop_valid && pop_index == 6'(i)) begin
        in_flight[i] = 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      pop_has_room: assert (!(pop_valid && next_frame.valid && !take));
      ring_has_room: assert (!(pop_valid && ring_valid[alloc_ptr]));
      descriptor_of_frame: assert (!(desc_valid && current.valid && !current.desc_known
                                     && desc_tags[2] == current.tag
                                     && desc_data[31:26] != current.index));
      chase_within_frame: assert (!(chase_valid && !current.valid));
      done_matches_frame: assert (done_credit != 4'd15);
    end
  end

endmodule
