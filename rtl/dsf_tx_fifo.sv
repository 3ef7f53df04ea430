// Transmit FIFO from the builder to the line side, eight entries with Gray pointers.
module dsf_tx_fifo (
  // CORE SIDE
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      line_down,    // line in reset, synchronized to clk_core
  input  logic                      fifo_write,
  input  dsf_pkg::fifo_entry_t      fifo_entry,
  output logic                      fifo_full,

  // LINE SIDE
  input  logic                      clk_line,
  input  logic                      rst_line_n,
  input  logic                      test_mode,
  input  logic                      test_enable,
  input  logic                      read_ready,
  output logic                      read_valid,
  output dsf_pkg::line_word_t [3:0] read_words
);

  import dsf_pkg::*;

  localparam int DEPTH = 8;

  // STORAGE
  line_word_t [3:0] entry_words [DEPTH];
  logic [DEPTH-1:0] entry_start;

  // Core side
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_core;
  logic       flushing;
  logic       write_enable;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray_next;
  logic       flushing_next;

  // Line side
  logic       flush_line_n;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_line;
  logic       head_held;
  logic       head_start;
  logic       take;
  logic       load;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray_next;
  logic       head_held_next;
  logic       head_start_next;
  logic       more_next;

  assign write_enable = fifo_write & ~fifo_full;

  // One clock gate per entry takes the place of the hold multiplexers, so an
  // entry is clocked only in the cycle that writes it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    line_word_t [3:0] storage_words;
    logic             storage_start;
    logic             entry_clk;

    dsf_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write_enable & (write_binary[2:0] == entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage_words <= fifo_entry.word;
      storage_start <= fifo_entry.start;
    end

    assign entry_words[entry] = storage_words;
    assign entry_start[entry] = storage_start;
  end

  // CORE SIDE POINTERS
  dsf_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // A line reset is flushed here in step with clk_core, so the builder never
  // sees fifo_full change between its edges. Writing resumes once the line
  // side is back and shows a read pointer of zero.
  assign flushing_next = line_down | (flushing & (read_gray_core != 4'd0));

  always_comb begin
    write_binary_next = write_binary + {3'd0, write_enable};
    if (flushing_next) begin
      write_binary_next = 4'd0;
    end
    write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      flushing <= 1'b1;
      fifo_full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      flushing <= flushing_next;
      fifo_full <= flushing_next | (write_gray_next == {~read_gray_core[3:2], read_gray_core[1:0]});
    end
  end

  // LINE SIDE RESET
  // A core reset clears the line side at once, before the write pointer that
  // jumps to zero can pass the synchronizer.
  dsf_reset_sync u_flush_reset_sync (
    .clk       (clk_line),
    .rst_n_in  (rst_core_n & rst_line_n),
    .test_mode (test_mode),
    .rst_n_out (flush_line_n)
  );

  // LINE SIDE POINTERS
  dsf_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk_line),
    .rst_n (flush_line_n),
    .d     (write_gray),
    .q     (write_gray_line)
  );

  assign take = read_ready & read_valid;
  assign load = (~head_held | take) & (read_gray != write_gray_line);

  always_comb begin
    read_binary_next = read_binary + {3'd0, load};
    read_gray_next = read_binary_next ^ (read_binary_next >> 1);
    head_held_next = load | (head_held & ~take);
    head_start_next = load ? entry_start[read_binary[2:0]] : head_start;
    more_next = read_gray_next != write_gray_line;
  end

  // A start entry waits for one more entry, so that its frame cannot run
  // dry at line rate
  always_ff @(posedge clk_line or negedge flush_line_n) begin
    if (!flush_line_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      head_held <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      head_held <= head_held_next;
      read_valid <= head_held_next & (~head_start_next | more_next);
    end
  end

  // HEAD ENTRY
  // Loaded only from an entry below the synchronized write pointer
  logic head_clk;

  dsf_clock_gate u_head_gate (
    .clk         (clk_line),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    read_words <= entry_words[read_binary[2:0]];
    head_start <= entry_start[read_binary[2:0]];
  end

endmodule
