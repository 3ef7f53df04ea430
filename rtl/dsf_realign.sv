// Byte realignment of 32-byte frame chunks into transmit FIFO entries.
module dsf_realign (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 flush,

  // Chunk from the generator, four bytes a quad
  input  logic                 chunk_load,
  output logic                 chunk_ready,
  input  logic [255:0]         chunk_data,
  input  logic [63:0]          chunk_class,      // two bits a byte
  input  logic                 chunk_start,      // /S/ in quad 0, first destination address byte in quad 2
  input  logic                 chunk_timestamp,  // MPCPDU timestamp field in quad 6
  input  logic [7:0]           chunk_terminate,  // quad holding /T/
  input  logic [3:0]           chunk_quads,
  input  logic [2:0]           chunk_fill,
  input  logic                 chunk_mpcp,
  input  logic [5:0]           chunk_index,
  input  logic [11:0]          chunk_octets,

  // Transmit FIFO
  input  logic                 fifo_full,
  output logic                 fifo_write,
  output dsf_pkg::fifo_entry_t fifo_entry,

  // Frame ends written at this edge, and data frames still held
  output logic                 done_valid,
  output logic                 done_mpcp,
  output logic [5:0]           done_index,
  output logic [11:0]          done_octets,
  output logic [1:0]           held_data_frames
);

  localparam logic [1:0] CLASS_DATA = 2'b01;
  localparam logic [1:0] CLASS_FCS  = 2'b10;
  localparam logic [1:0] CLASS_CTRL = 2'b11;

  localparam int FLAG_START     = 0;
  localparam int FLAG_TERMINATE = 1;
  localparam int FLAG_REFERENCE = 2;
  localparam int FLAG_TIMESTAMP = 3;

  // One quad: four line bytes with their classes and flags
  typedef struct packed {
    logic [3:0]  flags;
    logic [7:0]  class_bits;
    logic [31:0] data;
  } quad_t;

  // CHUNK REGISTER

  logic [255:0] in_data;
  logic [63:0]  in_class;
  logic         in_start;
  logic         in_timestamp;
  logic [7:0]   in_terminate;
  logic         in_valid;
  logic [3:0]   in_quads;
  logic [2:0]   in_fill;
  logic         in_mpcp;
  logic [5:0]   in_index;
  logic [11:0]  in_octets;
  logic         completes;
  logic         out_free;
  logic         accept;

  assign completes = {1'b0, in_fill} + in_quads >= 4'd8;
  assign out_free = !fifo_write || !fifo_full;
  assign accept = in_valid && (!completes || out_free);
  assign chunk_ready = !in_valid || accept;

  // Input and output registers are clock-gated on their loads in place of
  // hold multiplexers.
  logic in_clk;

  dsf_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (chunk_load && chunk_ready),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= chunk_data;
    in_class <= chunk_class;
    in_start <= chunk_start;
    in_timestamp <= chunk_timestamp;
    in_terminate <= chunk_terminate;
    in_quads <= chunk_quads;
    in_fill <= chunk_fill;
    in_mpcp <= chunk_mpcp;
    in_index <= chunk_index;
    in_octets <= chunk_octets;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (flush) begin
      in_valid <= 1'b0;
    end else if (chunk_ready) begin
      in_valid <= chunk_load;
    end
  end

  // ROTATION

  // Entry slot s takes chunk quad s - fill; slots below fill belong to the next entry
  quad_t [7:0] rotated;
  logic  [7:0] slot_written;
  logic  [7:0] slot_next;
  logic  [2:0] source_quad [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      source_quad[s] = 3'(s) - in_fill;
      rotated[s].data = in_data[32*source_quad[s] +: 32];
      rotated[s].class_bits = in_class[8*source_quad[s] +: 8];
      rotated[s].flags[FLAG_START] = in_start && source_quad[s] == 3'd0;
      rotated[s].flags[FLAG_TERMINATE] = in_terminate[source_quad[s]];
      rotated[s].flags[FLAG_REFERENCE] = in_start && source_quad[s] == 3'd2;
      rotated[s].flags[FLAG_TIMESTAMP] = in_timestamp && source_quad[s] == 3'd6;
      slot_written[s] = {1'b0, source_quad[s]} < in_quads;
      slot_next[s] = 3'(s) < in_fill;
    end
  end

  // ENTRY BUFFER

  // A chunk that completes the entry leaves its wrapped quads as the start of the next one. Slot 7 is
  // written by every chunk that completes an entry, so the buffer holds slots 0 to 6 only.
  quad_t [6:0] buffer;
  logic        buffer_end;       // holds a frame's /T/
  logic        buffer_mpcp;
  logic [5:0]  buffer_index;
  logic [11:0] buffer_octets;
  quad_t [7:0] held;
  quad_t [7:0] merged;
  logic        terminate_here;
  logic        terminate_next;

  assign held = {rotated[7], buffer};

  always_comb begin
    terminate_here = 1'b0;
    terminate_next = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (slot_written[s] && !slot_next[s]) begin
        merged[s] = rotated[s];
        terminate_here = terminate_here | rotated[s].flags[FLAG_TERMINATE];
      end else begin
        merged[s] = held[s];
        terminate_next = terminate_next | (slot_written[s] && rotated[s].flags[FLAG_TERMINATE]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int s = 0; s < 7; s++) begin
        if (completes || slot_written[s]) begin
          buffer[s] <= rotated[s];
        end
      end
      if ((terminate_here && !completes) || terminate_next) begin
        buffer_mpcp <= in_mpcp;
        buffer_index <= in_index;
        buffer_octets <= in_octets;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_end <= 1'b0;
    end else if (flush) begin
      buffer_end <= 1'b0;
    end else if (accept) begin
      if (completes) begin
        buffer_end <= terminate_next;
      end else if (terminate_here) begin
        buffer_end <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER

  dsf_pkg::fifo_entry_t entry;
  logic        out_end;
  logic        out_mpcp;
  logic [5:0]  out_index;
  logic [11:0] out_octets;

  always_comb begin
    entry.start = 1'b0;
    for (int s = 0; s < 8; s++) begin
      entry.start = entry.start | merged[s].flags[FLAG_START];
    end
    for (int w = 0; w < 4; w++) begin
      entry.word[w].data = {merged[2*w+1].data, merged[2*w].data};
      for (int k = 0; k < 8; k++) begin
        entry.word[w].ctrl[k] = merged[2*w + k/4].class_bits[2*(k%4) +: 2] == CLASS_CTRL;
        entry.word[w].covered[k] = merged[2*w + k/4].class_bits[2*(k%4) +: 2] == CLASS_DATA;
        entry.word[w].fcs[k] = merged[2*w + k/4].class_bits[2*(k%4) +: 2] == CLASS_FCS;
      end
      entry.word[w].reference = merged[2*w].flags[FLAG_REFERENCE] | merged[2*w+1].flags[FLAG_REFERENCE];
      entry.word[w].timestamp = merged[2*w].flags[FLAG_TIMESTAMP] | merged[2*w+1].flags[FLAG_TIMESTAMP];
      entry.word[w].ts_high = merged[2*w+1].flags[FLAG_TIMESTAMP];
    end
  end

  logic out_clk;

  dsf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (accept && completes),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fifo_entry <= entry;
    out_mpcp <= terminate_here ? in_mpcp : buffer_mpcp;
    out_index <= terminate_here ? in_index : buffer_index;
    out_octets <= terminate_here ? in_octets : buffer_octets;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      out_end <= 1'b0;
    end else if (flush) begin
      fifo_write <= 1'b0;
      out_end <= 1'b0;
    end else if (accept && completes) begin
      fifo_write <= 1'b1;
      out_end <= terminate_here || buffer_end;
    end else if (out_free) begin
      fifo_write <= 1'b0;
      out_end <= 1'b0;
    end
  end

  // FRAME ENDS

  // An entry written while the line is down is lost with the flushed FIFO
  assign done_valid = fifo_write && !fifo_full && !flush && out_end;
  assign done_mpcp = out_mpcp;
  assign done_index = out_index;
  assign done_octets = out_octets;

  always_comb begin
    held_data_frames = 2'd0;
    if (in_valid && in_terminate != 8'd0 && !in_mpcp) begin
      held_data_frames = held_data_frames + 2'd1;
    end
    if (buffer_end && !buffer_mpcp) begin
      held_data_frames = held_data_frames + 2'd1;
    end
    if (fifo_write && out_end && !out_mpcp) begin
      held_data_frames = held_data_frames + 2'd1;
    end
  end

endmodule
