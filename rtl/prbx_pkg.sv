// Types shared by the PRBX units.
package prbx_pkg;

  // LIMITS
  localparam int PRBS = 217;                 // PRBs of the 80 MHz carrier at 30 kHz
  localparam int PRB_BITS = 224;             // one exponent byte and 24 nine-bit mantissas
  localparam int ENTRY_BITS = 7;             // entry index, up to 96 entries
  localparam logic [ENTRY_BITS-1:0] NO_ENTRY = '1;

  // POSITIONS
  typedef struct packed {
    logic [5:0] slot;                        // {subframe, slot ID[1:0]}
    logic [3:0] symbol;
  } position_t;

  // C-PLANE RECORD
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  slot;
    logic [3:0]  start_symbol;
    logic [3:0]  symbol_count;
    logic [11:0] section_id;
    logic [7:0]  start_prb;
    logic [7:0]  prb_count;                  // real count, never 0
    logic [7:0]  beam_id;
  } section_record_t;

  // U-PLANE SECTION HEADER
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  slot;
    logic [3:0]  symbol;
    logic [11:0] section_id;
    logic [7:0]  start_prb;
    logic [7:0]  prb_count;                  // real count, never 0
  } uplane_header_t;

  // CONFIGURATION COMMAND
  typedef struct packed {
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] address;                    // beam ID in [7:0] for a weight write
    logic [31:0] data;
  } command_t;

  // CROSSING ITEMS
  typedef struct packed {
    logic                last;               // PRB 216, layer 3
    logic                zero;               // absent PRB, data is zero
    logic                opens;              // first PRB of a section in this drain
    logic [1:0]          layer;
    logic [PRB_BITS-1:0] prb;
  } iq_item_t;

  typedef struct packed {
    logic [1:0]   layer;
    logic [255:0] vector;
  } weight_item_t;

endpackage
