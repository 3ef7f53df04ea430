// Traffic manager port, frame checks, cell allocation, buffer writes and frame commit.
module dsf_enqueue #(
  parameter int LLID_COUNT = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // TRAFFIC MANAGER
  input  logic                    tm_valid,
  output logic                    tm_ready,
  input  logic [127:0]            tm_data,
  input  logic                    tm_sof,
  input  logic                    tm_eof,
  input  logic [5:0]              tm_llid,
  input  logic [10:0]             tm_bytes,
  input  logic [LLID_COUNT-1:0]   index_enable,

  // FREE LIST
  input  logic                    prefetch_valid,
  input  logic [7:0]              prefetch_cell,
  input  logic                    prefetch_valid_next,
  output logic                    take,
  output logic [255:0]            release_mask,
  output logic [6:0]              release_count,

  // CELL BANKS
  output logic [3:0]              bank_write,
  output logic [7:0]              bank_write_addr,
  output logic [127:0]            bank_write_data,
  input  logic [7:0]              bank_write_count,  // two bits per bank
  input  logic [3:0]              bank_write_done,

  // QUEUE STORE
  output logic                    link_write,
  output logic [7:0]              link_write_addr,
  output logic [7:0]              link_write_data,
  input  logic [1:0]              link_count,
  input  logic                    link_done,
  output logic                    desc_write,
  output logic [7:0]              desc_write_addr,
  output logic [31:0]             desc_write_data,
  input  logic [1:0]              desc_count,
  input  logic                    desc_done,

  // QUEUE TABLE
  input  logic [LLID_COUNT-1:0]   queue_nonempty,
  input  logic [8*LLID_COUNT-1:0] queue_tail,
  output logic                    commit,
  output logic [5:0]              commit_index,
  output logic [7:0]              commit_first,

  // STATUS AND EVENTS
  output logic [LLID_COUNT-1:0]   receiving,
  output logic                    drop_length,
  output logic                    drop_index,
  output logic                    drop_format
);

  localparam int QUEUES = 6;             // four banks, links, descriptors
  localparam int LINK_QUEUE = 4;
  localparam int DESC_QUEUE = 5;

  typedef struct packed {
    logic         sof;
    logic         eof;
    logic [5:0]   llid;
    logic [10:0]  bytes;
    logic [127:0] data;
  } word_t;

  // SKID BUFFER
  // The word at the head of the buffer always sits in the head register, so the checks need no read select.
  word_t      head;
  word_t      spill;
  word_t      port_word;
  logic       head_valid;
  logic       spill_valid;
  logic       accept;
  logic       consume;
  logic [1:0] skid_count;
  logic [2:0] skid_worst;
  logic       head_from_spill;
  logic       head_from_port;
  logic       spill_from_port;

  assign accept = tm_valid & tm_ready;
  assign port_word = {tm_sof, tm_eof, tm_llid, tm_bytes, tm_data};
  assign skid_count = {1'b0, head_valid} + {1'b0, spill_valid};
  assign head_from_spill = consume & spill_valid;
  assign head_from_port = accept & (consume ? ~spill_valid : ~head_valid);
  assign spill_from_port = accept & ~head_from_port;

  // tm_valid never reaches this flop, so every edge at which tm_ready is high is counted as a transfer.
  assign skid_worst = {1'b0, skid_count} + {2'd0, tm_ready} - {2'd0, consume};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      tm_ready <= 1'b0;
    end else begin
      head_valid <= head_from_spill | head_from_port | (head_valid & ~consume);
      spill_valid <= spill_from_port | (spill_valid & ~consume);
      tm_ready <= (skid_worst <= 3'd1) & prefetch_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spill) begin
      head <= spill;
    end else if (head_from_port) begin
      head <= port_word;
    end
  end

  // The spill register loads only for a word that arrives behind a held head, so it is clock-gated on its load.
  logic spill_clk;

  dsf_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_from_port),
    .test_enable (test_enable),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill <= port_word;
  end

  // FRAME STATE
  logic        frame_open;
  logic [5:0]  frame_index;
  logic [10:0] frame_bytes;
  logic [6:0]  frame_last;               // number of the last word
  logic [6:0]  word;                     // number of the next word
  logic [7:0]  frame_first;
  logic [7:0]  frame_second;
  logic [7:0]  frame_cell;
  logic [5:0]  frame_cells;
  logic        frame_disabled;           // a disable was seen since the start
  logic [1:0]  frame_context;
  logic        inbound_due;

  // PENDING COMMITS
  logic [1:0] pending_valid;
  logic [5:0] pending_index [2];
  logic [7:0] pending_first [2];
  logic [1:0] pending_context [2];
  logic [1:0] pending_disabled;
  logic [1:0] pending_armed;
  logic [1:0] pending_marker [2][QUEUES];

  // QUEUE ROOM
  logic [QUEUES-1:0] push_now;
  logic [QUEUES-1:0] done_now;
  logic [1:0]        queue_count [QUEUES];
  logic [QUEUES-1:0] queue_room;

  assign push_now = {desc_write, link_write, bank_write};
  assign done_now = {desc_done, link_done, bank_write_done};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_count[q] = bank_write_count[2*q +: 2];
    end
    queue_count[LINK_QUEUE] = link_count;
    queue_count[DESC_QUEUE] = desc_count;
    for (int q = 0; q < QUEUES; q++) begin
      queue_room[q] = ({1'b0, queue_count[q]} + {2'd0, push_now[q]}) <= 3'd1;
    end
  end

  // LOOKUPS
  // Index vectors are widened to the full 6-bit index range so that any index selects a defined bit.
  logic [63:0]  enable_all;
  logic [63:0]  nonempty_all;
  logic [511:0] tail_all;

  assign enable_all = 64'(index_enable);
  assign nonempty_all = 64'(queue_nonempty);
  assign tail_all = 512'(queue_tail);

  // WORD CHECKS
  logic       length_ok;
  logic       index_ok;
  logic       enable_ok;
  logic [6:0] head_last;
  logic [1:0] word_bank;
  logic       word_boundary;
  logic       word_is_last;
  logic       cell_link;

  assign length_ok = (head.bytes >= 11'd60) & (head.bytes <= 11'd1996);
  assign index_ok = {26'd0, head.llid} < LLID_COUNT;
  assign enable_ok = index_ok & enable_all[head.llid];
  assign head_last = (head.bytes[3:0] != 4'd0) ? head.bytes[10:4] : head.bytes[10:4] - 7'd1;
  assign word_bank = word[1:0];
  assign word_boundary = word_bank == 2'd0;
  assign word_is_last = word == frame_last;
  assign cell_link = word_boundary & (frame_cells >= 6'd2);

  // FREE CONTEXT
  logic [1:0] free_context;

  always_comb begin
    free_context = 2'd0;
    for (int c = 2; c >= 0; c--) begin
      if (!(pending_valid[0] && pending_context[0] == 2'(c))
          && !(pending_valid[1] && pending_context[1] == 2'(c))) begin
        free_context = 2'(c);
      end
    end
  end

  // WORD DECISION
  logic pending_room;
  logic start_frame;
  logic write_word;
  logic new_cell;
  logic word_link;
  logic finish;
  logic drop_frame;                      // the open frame is dropped
  logic event_length;
  logic event_index;
  logic event_format;
  logic normal_ok;

  assign pending_room = ~pending_valid[1];

  always_comb begin
    consume = 1'b0;
    start_frame = 1'b0;
    write_word = 1'b0;
    new_cell = 1'b0;
    word_link = 1'b0;
    finish = 1'b0;
    drop_frame = 1'b0;
    event_length = 1'b0;
    event_index = 1'b0;
    event_format = 1'b0;
    normal_ok = queue_room[{1'b0, word_bank}]
                & (~word_boundary | prefetch_valid)
                & (~cell_link | (queue_room[LINK_QUEUE] & ~inbound_due))
                & (~word_is_last | (queue_room[DESC_QUEUE] & pending_room & ~inbound_due));
    if (head_valid) begin
      if (head.sof && frame_open) begin
        // The word that cuts the open frame is taken in the next cycle.
        drop_frame = 1'b1;
        event_index = frame_disabled;
        event_format = ~frame_disabled;
      end else if (head.sof) begin
        if (!length_ok) begin
          consume = 1'b1;
          event_length = 1'b1;
        end else if (!enable_ok) begin
          consume = 1'b1;
          event_index = 1'b1;
        end else if (head.eof) begin
          consume = 1'b1;
          event_format = 1'b1;
        end else if (prefetch_valid && queue_room[0]) begin
          consume = 1'b1;
          start_frame = 1'b1;
          write_word = 1'b1;
          new_cell = 1'b1;
        end
      end else if (frame_open) begin
        if (head.eof != word_is_last) begin
          consume = 1'b1;
          drop_frame = 1'b1;
          event_index = frame_disabled;
          event_format = ~frame_disabled;
        end else if (normal_ok) begin
          consume = 1'b1;
          write_word = 1'b1;
          new_cell = word_boundary;
          word_link = cell_link;
          finish = word_is_last;
        end
      end else begin
        consume = 1'b1;
      end
    end
  end

  assign take = new_cell;

  // INBOUND LINK
  // The link into a new frame goes to the newest earlier frame of its index that will still be queued at
  // its commit. That is a pending frame with no disable seen, or else the tail in the queue table.
  logic       pending_match [2];
  logic       inbound_target_valid;
  logic [7:0] inbound_target;
  logic       inbound_push;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pending_match[k] = pending_valid[k] & (pending_index[k] == frame_index) & ~pending_disabled[k];
    end
    if (pending_match[1]) begin
      inbound_target_valid = 1'b1;
      inbound_target = pending_first[1];
    end else if (pending_match[0]) begin
      inbound_target_valid = 1'b1;
      inbound_target = pending_first[0];
    end else begin
      inbound_target_valid = nonempty_all[frame_index];
      inbound_target = tail_all[8*frame_index +: 8];
    end
  end

  assign inbound_push = frame_open & inbound_due & inbound_target_valid & queue_room[LINK_QUEUE] & ~drop_frame;

  // FRAME REGISTERS
  logic [7:0] write_cell;
  logic [7:0] second_cell;

  assign write_cell = new_cell ? prefetch_cell : frame_cell;
  assign second_cell = (new_cell && frame_cells == 6'd1) ? prefetch_cell : frame_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_index <= '0;
      frame_bytes <= '0;
      frame_last <= '0;
      word <= '0;
      frame_first <= '0;
      frame_second <= '0;
      frame_cell <= '0;
      frame_cells <= '0;
      frame_disabled <= 1'b0;
      frame_context <= '0;
      inbound_due <= 1'b0;
    end else begin
      if (start_frame) begin
        frame_open <= 1'b1;
        frame_index <= head.llid;
        frame_bytes <= head.bytes;
        frame_last <= head_last;
        word <= 7'd1;
        frame_first <= prefetch_cell;
        frame_second <= '0;
        frame_cell <= prefetch_cell;
        frame_cells <= 6'd1;
        frame_disabled <= 1'b0;
        frame_context <= free_context;
        inbound_due <= 1'b1;
      end else begin
        if (drop_frame || finish) begin
          frame_open <= 1'b0;
          inbound_due <= 1'b0;
        end else if (inbound_due && (inbound_push || !inbound_target_valid)) begin
          inbound_due <= 1'b0;
        end
        if (write_word) begin
          word <= word + 7'd1;
        end
        if (new_cell) begin
          frame_cell <= prefetch_cell;
          frame_cells <= frame_cells + 6'd1;
          frame_second <= second_cell;
        end
        if (frame_open && !enable_all[frame_index]) begin
          frame_disabled <= 1'b1;
        end
      end
    end
  end

  // BUFFER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      link_write <= 1'b0;
      link_write_addr <= '0;
      link_write_data <= '0;
      desc_write <= 1'b0;
      desc_write_addr <= '0;
      desc_write_data <= '0;
    end else begin
      bank_write <= write_word ? (4'b0001 << word_bank) : 4'b0000;
      if (start_frame) begin
        bank_write <= 4'b0001;
      end
      link_write <= inbound_push | word_link;
      if (inbound_push) begin
        link_write_addr <= inbound_target;
        link_write_data <= frame_first;
      end else if (word_link) begin
        link_write_addr <= frame_cell;
        link_write_data <= prefetch_cell;
      end
      desc_write <= finish;
      if (finish) begin
        desc_write_addr <= frame_first;
        desc_write_data <= {frame_index, frame_last, second_cell, frame_bytes};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      bank_write_addr <= write_cell;
      bank_write_data <= head.data;
    end
  end

  // OUTSTANDING WRITES
  logic [1:0] outstanding [QUEUES];
  logic [1:0] outstanding_next [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      outstanding_next[q] = outstanding[q] + {1'b0, push_now[q]} - {1'b0, done_now[q]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        outstanding[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        outstanding[q] <= outstanding_next[q];
      end
    end
  end

  // COMMIT DECISION
  logic commit_busy;                     // the oldest pending frame is being committed or dropped
  logic pending_drained;
  logic commit_decide;
  logic commit_ok;
  logic commit_drop;

  always_comb begin
    pending_drained = pending_valid[0] & pending_armed[0];
    for (int q = 0; q < QUEUES; q++) begin
      if (pending_marker[0][q] != 2'd0) begin
        pending_drained = 1'b0;
      end
    end
  end

  assign commit_decide = pending_drained & ~commit_busy;
  assign commit_ok = ~pending_disabled[0] & enable_all[pending_index[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      commit <= 1'b0;
      commit_drop <= 1'b0;
      commit_index <= '0;
      commit_first <= '0;
    end else begin
      commit_busy <= commit_decide;
      commit <= commit_decide & commit_ok;
      commit_drop <= commit_decide & ~commit_ok;
      if (commit_decide) begin
        commit_index <= pending_index[0];
        commit_first <= pending_first[0];
      end
    end
  end

  // PENDING FIFO
  logic pending_pop;
  logic pending_disable_seen [2];

  assign pending_pop = commit_busy;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pending_disable_seen[k] = pending_disabled[k]
                                | ~enable_all[pending_index[k]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        pending_valid[k] <= 1'b0;
        pending_index[k] <= '0;
        pending_first[k] <= '0;
        pending_context[k] <= '0;
        pending_disabled[k] <= 1'b0;
        pending_armed[k] <= 1'b0;
        for (int q = 0; q < QUEUES; q++) begin
          pending_marker[k][q] <= '0;
        end
      end
    end else begin
      // age the entries in place
      for (int k = 0; k < 2; k++) begin
        if (pending_valid[k]) begin
          pending_disabled[k] <= pending_disable_seen[k];
          pending_armed[k] <= 1'b1;
          for (int q = 0; q < QUEUES; q++) begin
            if (!pending_armed[k]) begin
              pending_marker[k][q] <= outstanding_next[q];
            end else if (pending_marker[k][q] != 2'd0) begin
              pending_marker[k][q] <= pending_marker[k][q] - {1'b0, done_now[q]};
            end
          end
        end
      end

      // shift out the committed entry
      if (pending_pop) begin
        pending_valid[0] <= pending_valid[1];
        pending_index[0] <= pending_index[1];
        pending_first[0] <= pending_first[1];
        pending_context[0] <= pending_context[1];
        pending_disabled[0] <= pending_disable_seen[1];
        pending_armed[0] <= pending_valid[1];
        for (int q = 0; q < QUEUES; q++) begin
          if (!pending_armed[1]) begin
            pending_marker[0][q] <= outstanding_next[q];
          end else if (pending_marker[1][q] != 2'd0) begin
            pending_marker[0][q] <= pending_marker[1][q] - {1'b0, done_now[q]};
          end else begin
            pending_marker[0][q] <= 2'd0;
          end
        end
        pending_valid[1] <= 1'b0;
      end

      // append the finished frame
      if (finish) begin
        if (pending_valid[0] && !pending_pop) begin
          pending_valid[1] <= 1'b1;
          pending_index[1] <= frame_index;
          pending_first[1] <= frame_first;
          pending_context[1] <= frame_context;
          pending_disabled[1] <= frame_disabled
                                 | ~enable_all[frame_index];
          pending_armed[1] <= 1'b0;
        end else begin
          pending_valid[0] <= 1'b1;
          pending_index[0] <= frame_index;
          pending_first[0] <= frame_first;
          pending_context[0] <= frame_context;
          pending_disabled[0] <= frame_disabled
                                 | ~enable_all[frame_index];
          pending_armed[0] <= 1'b0;
        end
      end
    end
  end

  // CONTEXT BITMAPS
  // A taken cell is marked one cycle later. A release reads the bitmap no earlier than two cycles after
  // the last take of its frame, so the mark is always in place.
  logic [255:0] context_bitmap [3];
  logic [5:0]   context_cells [3];
  logic [2:0]   release_context;
  logic         mark_valid;
  logic [7:0]   mark_cell;
  logic [1:0]   mark_context;
  logic [255:0] mark_onehot;
  logic [2:0]   context_set;
  logic [2:0]   context_clear;
  logic [2:0]   context_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_cell <= '0;
      mark_context <= '0;
    end else begin
      mark_valid <= new_cell;
      if (new_cell) begin
        mark_cell <= prefetch_cell;
        mark_context <= start_frame ? free_context : frame_context;
      end
    end
  end

  always_comb begin
    mark_onehot = '0;
    mark_onehot[mark_cell] = 1'b1;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      context_set[c] = mark_valid & (mark_context == 2'(c));
      context_clear[c] = release_context[c] | (commit & (pending_context[0] == 2'(c)));
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_context
    logic [255:0] bitmap;
    logic [5:0]   cells;

    // The gate is open during reset, so the reset also takes effect where the reset net never falls, as in
    // a simulation that starts with it low.
    dsf_clock_gate u_bitmap_gate (
      .clk         (clk),
      .enable      (context_set[c] | context_clear[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (context_clk[c])
    );

    always_ff @(posedge context_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        bitmap <= '0;
        cells <= '0;
      end else begin
        bitmap <= (bitmap & {256{~context_clear[c]}}) | (mark_onehot & {256{context_set[c]}});
        if (context_clear[c]) begin
          cells <= {5'd0, context_set[c]};
        end else if (context_set[c]) begin
          cells <= cells + 6'd1;
        end
      end
    end

    assign context_bitmap[c] = bitmap;
    assign context_cells[c] = cells;
  end

  // RELEASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_context <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        release_context[c] <= (drop_frame & (frame_context == 2'(c)))
                              | (commit_decide & ~commit_ok & (pending_context[0] == 2'(c)));
      end
    end
  end

  always_comb begin
    release_mask = '0;
    release_count = '0;
    for (int c = 0; c < 3; c++) begin
      release_mask = release_mask | (context_bitmap[c] & {256{release_context[c]}});
      release_count = release_count + ({1'b0, context_cells[c]} & {7{release_context[c]}});
    end
  end

  // DROP EVENTS
  logic [1:0] index_owed;
  logic [2:0] index_total;

  assign index_total = {1'b0, index_owed} + {2'd0, event_index} + {2'd0, commit_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_length <= 1'b0;
      drop_format <= 1'b0;
      drop_index <= 1'b0;
      index_owed <= '0;
    end else begin
      drop_length <= event_length;
      drop_format <= event_format;
      drop_index <= index_total != 3'd0;
      index_owed <= (index_total != 3'd0) ? 2'(index_total - 3'd1) : 2'd0;
    end
  end

  // RECEIVING INDICES
  always_comb begin
    receiving = '0;
    for (int i = 0; i < LLID_COUNT; i++) begin
      if (head_valid && head.sof && head.llid == 6'(i)) begin
        receiving[i] = 1'b1;
      end
      if (spill_valid && spill.sof && spill.llid == 6'(i)) begin
        receiving[i] = 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        if (pending_valid[k] && pending_index[k] == 6'(i)) begin
          receiving[i] = 1'b1;
        end
      end
      if (frame_open && frame_index == 6'(i)) begin
        receiving[i] = 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      skid_not_overflowing: assert (!(spill_from_port && spill_valid && !consume));
      index_owed_bounded: assert (index_owed != 2'd3);
      frame_within_32_cells: assert (!(new_cell && frame_open && frame_cells == 6'd32));
    end
  end

endmodule
