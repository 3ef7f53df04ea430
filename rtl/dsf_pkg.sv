// Shared types of the framer: transmit FIFO entry and line word.
package dsf_pkg;

  // XGMII characters
  localparam logic [7:0] XGMII_IDLE      = 8'h07;
  localparam logic [7:0] XGMII_START     = 8'hFB;
  localparam logic [7:0] XGMII_TERMINATE = 8'hFD;
  localparam logic [7:0] XGMII_ERROR     = 8'hFE;

  // One 64-bit XGMII transfer as the builder prepares it
  typedef struct packed {
    logic        ts_high;    // timestamp field in lanes 4 to 7, else 0 to 3
    logic        timestamp;  // word holds the MPCPDU timestamp field
    logic        reference;  // word holds the first destination address byte
    logic [7:0]  fcs;        // lanes of the FCS slot
    logic [7:0]  covered;    // lanes covered by the FCS
    logic [7:0]  ctrl;       // XGMII TXC as sent
    logic [63:0] data;       // XGMII TXD as sent, FCS slot excepted
  } line_word_t;

  // One transmit FIFO entry: 32 line bytes, word 0 sent first
  typedef struct packed {
    logic             start; // an entry word holds /S/
    line_word_t [3:0] word;
  } fifo_entry_t;

endpackage
