// COMMIT OF THE ENQUEUE
// A frame's commit is decided in the first cycle in which it is the oldest pending frame, the
// decision before it has left the pending entries, and every write pushed up to its last word
// has been reported issued by its queue.
module dsf_enqueue_commit_check (
  input logic       clk,
  input logic       rst_n,
  input logic       finish,
  input logic [5:0] frame_index,
  input logic [7:0] frame_first,
  input logic [5:0] push_now,             // four banks, links, descriptors
  input logic [5:0] done_now,
  input logic       commit,
  input logic       commit_drop,
  input logic [5:0] commit_index,
  input logic [7:0] commit_first
);

  localparam int QUEUES = 6;

  typedef struct packed {
    logic [7:0]              first;
    logic [5:0]              index;
    longint                  armed;       // cycle in which the last word's writes are pushed
    logic [QUEUES-1:0][31:0] target;      // writes pushed up to that cycle
  } waiting_t;

  waiting_t   waiting [$];
  longint     cycle = 0;
  longint     pushed [QUEUES];
  longint     issued [QUEUES];
  longint     last_decision;
  bit         active = 1'b0;
  bit         arm_next;
  logic [7:0] arm_first;
  logic [5:0] arm_index;
  bit         decision_due;
  bit         late_reported;

  function automatic string lagging(waiting_t entry);
    string names [QUEUES] = '{"bank 0", "bank 1", "bank 2", "bank 3", "link", "descriptor"};
    string text = "";
    for (int q = 0; q < QUEUES; q++) begin
      if (issued[q] < longint'(entry.target[q])) begin
        text = {text, $sformatf(" %s %0d of %0d", names[q], issued[q], entry.target[q])};
      end
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting.delete();
      for (int q = 0; q < QUEUES; q++) begin
        pushed[q] = 0;
        issued[q] = 0;
      end
      last_decision = -2;
      arm_next = 1'b0;
      decision_due = 1'b0;
      late_reported = 1'b0;
      active = 1'b1;
    end else if (active) begin
      // decision of the cycle before, seen in the commit register
      if (commit || commit_drop) begin
        if (waiting.size() == 0) begin
          dsf_tb.fail("enqueue commit with no frame pending");
        end else begin
          if (!decision_due) begin
            dsf_tb.fail($sformatf("enqueue commit of the frame at cell %0d before its writes were issued:%s",
                                  waiting[0].first, lagging(waiting[0])));
          end
          if (commit && (commit_first != waiting[0].first || commit_index != waiting[0].index)) begin
            dsf_tb.fail($sformatf("enqueue commit of cell %0d index %0d, the oldest pending frame is cell %0d index %0d",
                                  commit_first, commit_index, waiting[0].first, waiting[0].index));
          end
          void'(waiting.pop_front());
        end
        last_decision = cycle - 1;
        late_reported = 1'b0;
      end else if (decision_due && !late_reported) begin
        dsf_tb.fail($sformatf("enqueue commit of the frame at cell %0d not taken in the cycle after its writes were issued",
                              waiting[0].first));
        late_reported = 1'b1;
      end

      // frame that finished in the cycle before
      if (arm_next) begin
        waiting_t entry;
        entry.first = arm_first;
        entry.index = arm_index;
        entry.armed = cycle;
        for (int q = 0; q < QUEUES; q++) begin
          entry.target[q] = 32'(pushed[q] + longint'(push_now[q]));
        end
        waiting.push_back(entry);
      end
      arm_next = finish;
      arm_first = frame_first;
      arm_index = frame_index;

      // decision due in this cycle
      decision_due = waiting.size() > 0 && cycle > waiting[0].armed && cycle >= last_decision + 2;
      if (decision_due) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (issued[q] < longint'(waiting[0].target[q])) begin
            decision_due = 1'b0;
          end
        end
      end

      for (int q = 0; q < QUEUES; q++) begin
        pushed[q] += longint'(push_now[q]);
        issued[q] += longint'(done_now[q]);
      end
    end
    cycle++;
  end

endmodule

// LINK AND DESCRIPTOR WRITE QUEUES
// Each write reaches its macro in the order queued, with the address and data queued for it. A
// write never meets a held entry that does not issue, which the port rules checked below ensure
// (formal/dsf_queue_store_link_props.sv and formal/dsf_queue_store_desc_props.sv prove it under
// the same rules).
module dsf_queue_store_check (
  input logic        clk,
  input logic        rst_n,
  input logic        refresh_read,
  input logic        chase_read,
  input logic        chase_valid,
  input logic        link_write,
  input logic [7:0]  link_write_addr,
  input logic [7:0]  link_write_data,
  input logic        link_queue,             // an entry is held
  input logic        link_issue_queued,
  input logic        link_sram_write,
  input logic [7:0]  link_sram_addr,
  input logic [7:0]  link_sram_wdata,
  input logic        desc_write,
  input logic [7:0]  desc_write_addr,
  input logic [31:0] desc_write_data,
  input logic        desc_queue,
  input logic        desc_issue_queued,
  input logic        desc_sram_write,
  input logic [7:0]  desc_sram_addr,
  input logic [31:0] desc_sram_wdata
);

  logic [15:0] link_queued [$];
  logic [39:0] desc_queued [$];
  longint      cycle = 0;
  longint      last_refresh;
  longint      last_link_write;
  bit          link_pair;                 // a gap of two, with no gap of four since
  bit          chase_out;
  bit          active = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_queued.delete();
      desc_queued.delete();
      last_refresh = -8;
      last_link_write = -8;
      link_pair = 1'b0;
      chase_out = 1'b0;
      active = 1'b1;
    end else if (active) begin
      // writes at the macro inputs
      if (link_sram_write) begin
        if (link_queued.size() == 0) begin
          dsf_tb.fail($sformatf("link write to cell %0d with no write queued", link_sram_addr));
        end else begin
          if (link_queued[0] != {link_sram_addr, link_sram_wdata}) begin
            dsf_tb.fail($sformatf("link write of %0d to cell %0d, queued was %0d to cell %0d", link_sram_wdata,
                                  link_sram_addr, link_queued[0][7:0], link_queued[0][15:8]));
          end
          void'(link_queued.pop_front());
        end
      end
      if (desc_sram_write) begin
        if (desc_queued.size() == 0) begin
          dsf_tb.fail($sformatf("descriptor write to cell %0d with no write queued", desc_sram_addr));
        end else begin
          if (desc_queued[0] != {desc_sram_addr, desc_sram_wdata}) begin
            dsf_tb.fail($sformatf("descriptor write of 0x%08h to cell %0d, queued was 0x%08h to cell %0d",
                                  desc_sram_wdata, desc_sram_addr, desc_queued[0][31:0], desc_queued[0][39:32]));
          end
          void'(desc_queued.pop_front());
        end
      end
      if (link_write) link_queued.push_back({link_write_addr, link_write_data});
      if (desc_write) desc_queued.push_back({desc_write_addr, desc_write_data});

      // one entry in each queue
      if (link_write && link_queue && !link_issue_queued)
        dsf_tb.fail("link write queue took a write while its entry was held");
      if (desc_write && desc_queue && !desc_issue_queued)
        dsf_tb.fail("descriptor write queue took a write while its entry was held");

      // link port rules
      if (link_write && cycle - last_link_write < 2) dsf_tb.fail("link writes in consecutive cycles");
      if (link_write && cycle - last_link_write == 2 && link_pair)
        dsf_tb.fail("two gaps of two between link writes without a gap of four between them");
      if (refresh_read && cycle - last_refresh < 3)
        dsf_tb.fail($sformatf("head refresh reads %0d cycles apart", cycle - last_refresh));
      if (chase_read && chase_out && !chase_valid) dsf_tb.fail("chase read while another is out");
      if (link_write) begin
        link_pair = (cycle - last_link_write == 2) || (link_pair && cycle - last_link_write < 4);
        last_link_write = cycle;
      end
      if (refresh_read) last_refresh = cycle;
      chase_out = chase_read | (chase_out & ~chase_valid);
    end
    cycle++;
  end

endmodule

// DESCRIPTORS IN THE DEQUEUE
// A frame record holds the descriptor returned for its own pop. A descriptor returns three cycles
// after its read, pops are at least three cycles apart, and so a returning descriptor never meets
// a record that lacks its own and carries the other tag.
module dsf_dequeue_descriptor_check (
  input logic        clk,
  input logic        rst_n,
  input logic        pop_valid,
  input logic [2:0]  alloc_ptr,
  input logic        desc_read,
  input logic        desc_valid,
  input logic [25:0] desc_fields,
  input logic        arrived_tag,
  input logic        next_valid,
  input logic [2:0]  next_slot,
  input logic        next_tag,
  input logic        next_known,
  input logic [25:0] next_fields,         // last word, second cell, byte count
  input logic        current_valid,
  input logic [2:0]  current_slot,
  input logic        current_tag,
  input logic        current_known,
  input logic [25:0] current_fields
);

  logic [25:0] returned [8];
  bit          returned_valid [8];
  logic [2:0]  reads [$];
  logic [2:0]  read_history;
  longint      cycle = 0;
  longint      last_pop;
  bit          active = 1'b0;

  function automatic void check_record(string name, logic valid, logic [2:0] slot, logic known,
                                       logic [25:0] fields);
    if (!valid || !known) return;
    if (!returned_valid[slot]) begin
      dsf_tb.fail($sformatf("dequeue %s frame of slot %0d holds a descriptor before its own returned", name, slot));
    end else if (fields != returned[slot]) begin
      dsf_tb.fail($sformatf("dequeue %s frame of slot %0d holds descriptor 0x%07h, its own is 0x%07h", name, slot,
                            fields, returned[slot]));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      foreach (returned_valid[s]) returned_valid[s] = 1'b0;
      read_history = '0;
      last_pop = -8;
      active = 1'b1;
    end else if (active) begin
      // records against the descriptors returned for them
      check_record("waiting", next_valid, next_slot, next_known, next_fields);
      check_record("reader", current_valid, current_slot, current_known, current_fields);

      // a returning descriptor and the records without one
      if (desc_valid && next_valid && !next_known && arrived_tag != next_tag)
        dsf_tb.fail($sformatf("descriptor returned while the waiting frame of slot %0d lacked its own", next_slot));
      if (desc_valid && current_valid && !current_known && arrived_tag != current_tag)
        dsf_tb.fail($sformatf("descriptor returned while the reader's frame of slot %0d lacked its own", current_slot));

      // pop and descriptor port rules
      if (pop_valid && cycle - last_pop < 3) dsf_tb.fail($sformatf("pops %0d cycles apart", cycle - last_pop));
      if (desc_valid != read_history[2]) dsf_tb.fail("descriptor return not three cycles after its read");

      if (desc_valid && reads.size() > 0) begin
        logic [2:0] slot;
        slot = reads.pop_front();
        returned[slot] = desc_fields;
        returned_valid[slot] = 1'b1;
      end
      if (pop_valid) begin
        returned_valid[alloc_ptr] = 1'b0;
        reads.push_back(alloc_ptr);
        last_pop = cycle;
      end
      read_history = {read_history[1:0], desc_read};
    end
    cycle++;
  end

endmodule

// WRITE QUEUE DEPTH OF A CELL BANK
// A bank with one write-queue entry must never take a write while that entry is held, which is
// while a read keeps the queued write from issuing.
module dsf_cell_bank_depth_check #(
  parameter int WRITE_DEPTH = 2
) (
  input logic       clk,
  input logic       rst_n,
  input logic       read,
  input logic       write,
  input logic [1:0] write_count
);

  bit active = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      active = 1'b1;
    end else if (active && WRITE_DEPTH == 1 && write && read && write_count != 2'd0) begin
      dsf_tb.fail($sformatf("%m: bank of one write-queue entry took a write while its entry was held"));
    end
  end

endmodule

// END OF THE POWER WINDOW
// The workload finds the first cycle without a free cell at the port. It must be the first cycle
// of its traffic in which the free list has no cell prefetched.
module dsf_free_list_full_check (
  input logic       clk,
  input logic       rst_n,
  input logic       prefetch_valid,
  input logic [8:0] free_cells
);

  realtime empty_time = -1.0;
  realtime last_edge = 0.0;
  int      empty_free = 0;
  int      edges_after = 0;
  bit      compared = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dsf_tb.virus_armed && !compared && dsf_tb.tm_first_offer >= 0 && $realtime > dsf_tb.tm_first_offer) begin
      // the flop values read at this edge are those of the cycle that began at the last one
      if (empty_time < 0 && !prefetch_valid) begin
        empty_time = last_edge;
        empty_free = free_cells;
      end
      if (empty_time >= 0 || dsf_tb.virus_full_time >= 0) edges_after++;
      if (edges_after > 3) begin
        compared = 1'b1;
        if (empty_time < 0) begin
          dsf_tb.fail($sformatf("power window ends at %0.1f ns at the port, but the free list still holds a cell",
                                dsf_tb.virus_full_time));
        end else if (dsf_tb.virus_full_time < 0) begin
          dsf_tb.fail($sformatf("power window: the free list is empty in the cycle from %0.1f ns, but the port shows no end",
                                empty_time));
        end else if (dsf_tb.virus_full_time - dsf_tb.SKEW - empty_time > 0.01 ||
                     empty_time - (dsf_tb.virus_full_time - dsf_tb.SKEW) > 0.01) begin
          dsf_tb.fail($sformatf("power window ends at %0.1f ns at the port, but the free list is first empty in the cycle from %0.1f ns",
                                dsf_tb.virus_full_time - dsf_tb.SKEW, empty_time));
        end else begin
          $display("free list first empty in the cycle from %0.1f ns, as the port shows, FREE_CELLS %0d",
                   empty_time, empty_free);
        end
      end
    end
    last_edge = $realtime;
  end

endmodule

// COMMIT TO FIRST READ
// A frame committed while no frame is queued in any index has its first bank read registered 5
// cycles after the commit: queue table, eligible set, grant, pop and read request. It may come later
// only behind the reads of earlier frames, so every cycle from then to its read must hold a bank read.
// The virus's first five frames are read 12 or 13 cycles after their first bank write, the latency
// at which the dequeue's double read of bank 0 meets two writes and loads its second entry.
module dsf_commit_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        sched_enable,
  input logic [63:0] queue_nonempty,
  input logic [3:0]  bank_write,
  input logic [7:0]  bank_write_addr,
  input logic        commit,
  input logic [7:0]  commit_first,
  input logic        grant,
  input logic        pop_valid,
  input logic        pop_drain,
  input logic        retire,
  input logic        drop_disabled,
  input logic        deq_hold,
  input logic [3:0]  bank_read,
  input logic [7:0]  bank_read_addr
);

  localparam int COMMIT_TO_READ = 5;
  localparam int IN_FLIGHT = 8;
  localparam int READ_TIMEOUT = 200;
  localparam int OPENING_FRAMES = 5;

  typedef struct {
    logic [7:0] first_cell;
    longint     start_cycle;              // commit, or first bank write for the opening
    bit         gap;                      // a cycle without any bank read once the read was due
  } watch_t;

  watch_t watched [$];
  watch_t opening [$];
  longint written [256];                  // last bank 0 write of each cell
  longint cycle = 0;
  longint granted;                        // frames granted and not retired
  int     draining;                       // drained frames whose walk has not ended
  int     virus_commits;
  bit     active = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      watched.delete();
      opening.delete();
      granted = 0;
      draining = 0;
      virus_commits = 0;
      active = 1'b1;
    end else if (active) begin
      // watched frames against this cycle's bank reads
      for (int k = watched.size() - 1; k >= 0; k--) begin
        longint latency;
        latency = cycle - watched[k].start_cycle;
        if (bank_read[0] && bank_read_addr == watched[k].first_cell) begin
          if (latency < COMMIT_TO_READ) begin
            dsf_tb.fail($sformatf("frame at cell %0d read %0d cycles after its commit, earlier than %0d",
                                  watched[k].first_cell, latency, COMMIT_TO_READ));
          end else if (watched[k].gap) begin
            dsf_tb.fail($sformatf("frame at cell %0d read %0d cycles after its commit, with idle banks from cycle %0d on",
                                  watched[k].first_cell, latency, COMMIT_TO_READ));
          end
          watched.delete(k);
        end else if (deq_hold || !sched_enable || draining != 0 || (pop_valid && pop_drain)) begin
          // held, stopped or drained frames have no fixed latency
          watched.delete(k);
        end else if (latency > READ_TIMEOUT) begin
          dsf_tb.fail($sformatf("frame at cell %0d not read %0d cycles after its commit", watched[k].first_cell, latency));
          watched.delete(k);
        end else if (latency >= COMMIT_TO_READ && bank_read == 4'd0) begin
          watched[k].gap = 1'b1;
        end
      end

      // opening frames of the virus
      for (int k = opening.size() - 1; k >= 0; k--) begin
        longint latency;
        latency = cycle - opening[k].start_cycle;
        if (bank_read[0] && bank_read_addr == opening[k].first_cell) begin
          if (latency != 12 && latency != 13) begin
            dsf_tb.fail($sformatf("virus frame at cell %0d read %0d cycles after its first bank write, not 12 or 13",
                                  opening[k].first_cell, latency));
          end
          opening.delete(k);
        end else if (latency > READ_TIMEOUT) begin
          dsf_tb.fail($sformatf("virus frame at cell %0d not read %0d cycles after its first bank write",
                                opening[k].first_cell, latency));
          opening.delete(k);
        end
      end

      // a commit with nothing queued, nothing held and a frame credit left
      if (commit && queue_nonempty == '0 && sched_enable && !deq_hold && draining == 0 && !grant &&
          granted < IN_FLIGHT) begin
        watched.push_back('{first_cell: commit_first, start_cycle: cycle, gap: 1'b0});
      end
      if (commit && dsf_tb.virus_armed && virus_commits < OPENING_FRAMES) begin
        opening.push_back('{first_cell: commit_first, start_cycle: written[commit_first], gap: 1'b0});
        virus_commits++;
      end

      if (bank_write[0]) written[bank_write_addr] = cycle;
      granted += longint'(grant) - longint'(retire);
      draining += int'(pop_valid && pop_drain) - int'(drop_disabled);
    end
    cycle++;
  end

endmodule

// BINDINGS
bind dsf_enqueue dsf_enqueue_commit_check u_commit_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .finish       (finish),
  .frame_index  (frame_index),
  .frame_first  (frame_first),
  .push_now     (push_now),
  .done_now     (done_now),
  .commit       (commit),
  .commit_drop  (commit_drop),
  .commit_index (commit_index),
  .commit_first (commit_first)
);

bind dsf_queue_store dsf_queue_store_check u_store_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .refresh_read      (refresh_read),
  .chase_read        (chase_read),
  .chase_valid       (chase_valid),
  .link_write        (link_write),
  .link_write_addr   (link_write_addr),
  .link_write_data   (link_write_data),
  .link_queue        (link_queue),
  .link_issue_queued (link_issue_queued),
  .link_sram_write   (link_sram_write),
  .link_sram_addr    (link_sram_addr),
  .link_sram_wdata   (link_sram_wdata),
  .desc_write        (desc_write),
  .desc_write_addr   (desc_write_addr),
  .desc_write_data   (desc_write_data),
  .desc_queue        (desc_queue),
  .desc_issue_queued (desc_issue_queued),
  .desc_sram_write   (desc_sram_write),
  .desc_sram_addr    (desc_sram_addr),
  .desc_sram_wdata   (desc_sram_wdata)
);

bind dsf_dequeue dsf_dequeue_descriptor_check u_descriptor_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .pop_valid      (pop_valid),
  .alloc_ptr      (alloc_ptr),
  .desc_read      (desc_read),
  .desc_valid     (desc_valid),
  .desc_fields    (desc_data[25:0]),
  .arrived_tag    (desc_tags[2]),
  .next_valid     (next_frame.valid),
  .next_slot      (next_frame.slot),
  .next_tag       (next_frame.tag),
  .next_known     (next_frame.desc_known),
  .next_fields    ({next_frame.last, next_frame.second, next_frame.bytes}),
  .current_valid  (current.valid),
  .current_slot   (current.slot),
  .current_tag    (current.tag),
  .current_known  (current.desc_known),
  .current_fields ({current.last, current.second, current.bytes})
);

bind dsf_cell_bank dsf_cell_bank_depth_check #(.WRITE_DEPTH(WRITE_DEPTH)) u_depth_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .read        (read),
  .write       (write),
  .write_count (write_count)
);

bind dsf_free_list dsf_free_list_full_check u_full_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .prefetch_valid (prefetch_valid),
  .free_cells     (free_cells)
);

bind dsf_queue_manager dsf_commit_read_check u_commit_read_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .sched_enable    (sched_enable),
  .queue_nonempty  (64'(queue_nonempty)),
  .bank_write      (bank_write),
  .bank_write_addr (bank_write_addr),
  .commit          (commit),
  .commit_first    (commit_first),
  .grant           (grant),
  .pop_valid       (pop_valid),
  .pop_drain       (pop_drain),
  .retire          (retire),
  .drop_disabled   (drop_disabled),
  .deq_hold        (deq_hold),
  .bank_read       (bank_read),
  .bank_read_addr  (bank_read_addr)
);
