package dsf_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID                    = 12'h000;
  localparam logic [11:0] REG_SCRATCH               = 12'h004;
  localparam logic [11:0] REG_DOMAIN_STATUS         = 12'h008;
  localparam logic [11:0] REG_CTRL                  = 12'h100;
  localparam logic [11:0] REG_STATUS                = 12'h104;
  localparam logic [11:0] REG_IRQ_ENABLE            = 12'h108;
  localparam logic [11:0] REG_FREE_CELLS            = 12'h10C;
  localparam logic [11:0] REG_QUEUE_EMPTY0          = 12'h110;
  localparam logic [11:0] REG_QUEUE_EMPTY1          = 12'h114;
  localparam logic [11:0] REG_MPCP_CTRL             = 12'h118;
  localparam logic [11:0] REG_LLID_BASE             = 12'h200;
  localparam logic [11:0] REG_TX_FRAMES_BASE        = 12'h400;
  localparam logic [11:0] REG_TX_OCTETS_BASE        = 12'h404;
  localparam logic [11:0] REG_DROP_LENGTH_COUNT     = 12'h600;
  localparam logic [11:0] REG_DROP_INDEX_COUNT      = 12'h604;
  localparam logic [11:0] REG_DROP_FORMAT_COUNT     = 12'h608;
  localparam logic [11:0] REG_DROP_DISABLED_COUNT   = 12'h60C;
  localparam logic [11:0] REG_DROP_LINE_RESET_COUNT = 12'h610;
  localparam logic [11:0] REG_MPCP_DISCARD_COUNT    = 12'h614;
  localparam logic [11:0] REG_MPCP_FORMAT_COUNT     = 12'h618;
  localparam logic [11:0] REG_MPCP_TX_COUNT         = 12'h61C;
  localparam logic [11:0] REG_TIME_LOAD_VALUE       = 12'h800;
  localparam logic [11:0] REG_TIME_CTRL             = 12'h804;
  localparam logic [11:0] REG_LOCAL_TIME            = 12'h808;
  localparam logic [11:0] REG_LINE_STATUS           = 12'h80C;
  localparam logic [11:0] REG_LINE_IRQ_ENABLE       = 12'h810;
  localparam logic [11:0] REG_LINE_FRAMES           = 12'h814;
  localparam logic [11:0] REG_LINE_MPCP             = 12'h818;
  localparam logic [11:0] REG_LINE_ERRORS           = 12'h81C;

  localparam logic [31:0] ID_VALUE    = 32'h4453_4602;
  localparam logic [31:0] LLID_ENABLE = 32'h0001_0000;
  localparam logic [31:0] MPCP_CTRL_RESET = 32'h0000_0004;

  // STATUS BITS
  localparam int ST_LENGTH     = 0;
  localparam int ST_INDEX      = 1;
  localparam int ST_FORMAT     = 2;
  localparam int ST_DISABLED   = 3;
  localparam int ST_LINE_RESET = 4;
  localparam int ST_DISCARD    = 5;
  localparam int ST_MPCP_FORMAT = 6;
  localparam int ST_FREE_LIST_EMPTY = 7;
  localparam int REARM_CELLS   = 32;     // FREE_CELLS that arms bit 7 again

  // XGMII CHARACTERS
  localparam logic [7:0] CH_IDLE      = 8'h07;
  localparam logic [7:0] CH_START     = 8'hFB;
  localparam logic [7:0] CH_TERMINATE = 8'hFD;
  localparam logic [7:0] CH_ERROR     = 8'hFE;

  // FRAME FATES, as the case files code them
  localparam int FATE_ACCEPTED  = 0;
  localparam int FATE_LENGTH    = 1;
  localparam int FATE_INDEX     = 2;
  localparam int FATE_FORMAT    = 3;
  localparam int FATE_DISCARDED = 4;

  // FRAME KINDS
  localparam int KIND_GATE  = 1;
  localparam int KIND_OTHER = 2;
  localparam int KIND_DATA  = 3;

  localparam int MAX_INDEX    = 64;
  localparam int CELL_COUNT   = 256;
  localparam int GATE_OPCODE  = 16'h0002;

  // ONE FRAME OFFERED AT THE TRAFFIC MANAGER PORT
  typedef struct {
    int          index;
    int          length;
    int          words;          // words offered
    int          eof_word;       // word with tm_eof, 0 for none
    logic [31:0] seed;
    int          fate;
    bit          stray;          // words without tm_sof
    bit          cuts_open;      // its tm_sof ends a frame left open before it
    bit          marked;         // the move of its first word is recorded
    bit          model_check;    // crc and fcs below come from the model
    logic [7:0]  crc;
    logic [31:0] fcs;
  } tm_job_t;

  // ONE MESSAGE OFFERED AT THE DBA PORT
  typedef struct {
    logic [15:0] llid;
    logic [15:0] opcode;
    logic [31:0] seed;
    int          words;
    int          eof_word;
    bit          expect_sent;
  } dba_job_t;

  // A FRAME EXPECTED ON THE LINE
  typedef struct {
    int          kind;
    int          index;
    logic [15:0] llid;
    int          length;
    logic [31:0] seed;
    logic [15:0] opcode;
    bit          model_check;
    logic [7:0]  crc;
    logic [31:0] fcs;
  } expect_t;

  // AHB-LITE TRANSFER AND ITS OUTCOME
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_waits;    // wait states of the other slave when sel is low
    bit          done;
    realtime     done_time;
    bit          resp;
    logic [31:0] rdata;
    int          waits;
    bit          first_ready;
  } ahb_xfer_t;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // CHECK SEQUENCES
  function automatic logic [7:0] crc8_llid(logic [15:0] llid);
    logic [7:0] bytes [5];
    logic [7:0] crc;
    logic       feedback;
    logic [7:0] reversed;
    bytes = '{8'hD5, 8'h55, 8'h55, llid[15:8], llid[7:0]};
    crc = 8'h00;
    foreach (bytes[k]) begin
      for (int i = 0; i < 8; i++) begin
        feedback = bytes[k][i] ^ crc[7];
        crc = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'h07;
      end
    end
    for (int i = 0; i < 8; i++) reversed[i] = crc[7 - i];
    return reversed;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [15:0] data_llid(int index);
    return 16'h1000 + 16'(16'h0101 * index);
  endfunction

  function automatic int cells_of(int length);
    return (length + 63) / 64;
  endfunction

  // Frame bytes, the same generator as the model's
  function automatic void frame_bytes(logic [31:0] seed, int length, ref logic [7:0] data [$]);
    logic [31:0] state;
    state = (seed == 0) ? 32'd1 : seed;
    data.delete();
    for (int k = 0; k < length; k++) begin
      state = xorshift32(state);
      data.push_back(state[7:0]);
    end
  endfunction

  function automatic void mpcp_bytes(logic [31:0] seed, logic [15:0] opcode,
                                     ref logic [7:0] data [$]);
    frame_bytes(seed, 60, data);
    data[12] = 8'h88;
    data[13] = 8'h08;
    data[14] = opcode[15:8];
    data[15] = opcode[7:0];
  endfunction

  // Local time after `cycle` line cycles of a pattern that adds two in five
  function automatic longint pattern_time(logic [4:0] pattern, longint cycle);
    longint value;
    value = 2 * (cycle / 5);
    for (int k = 0; k < int'(cycle % 5); k++) value += pattern[k];
    return value;
  endfunction

endpackage
