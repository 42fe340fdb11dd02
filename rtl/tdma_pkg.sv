// Shared widths, codes and the tracking entry layout
package tdma_pkg;

  localparam int CMD_W      = 208;
  localparam int SECTOR_W   = 256;
  localparam int SEC_ADDR_W = 43;
  localparam int LINE_W     = 41;
  localparam int TAG_W      = 7;
  localparam int LTAG_W     = 6;
  localparam int BAR_ID_W   = 4;
  localparam int BAR_BYTES_W = 16;
  localparam int CHUNK_W    = 13;
  localparam int NUM_PARTS  = 4;
  localparam int NUM_BANKS  = 8;
  localparam int REQ_W      = 80;
  localparam int RET_W      = 276;

  // Command opcodes
  localparam logic [1:0] OP_COPY      = 2'd0;
  localparam logic [1:0] OP_LOAD_DESC = 2'd1;

  // Tracking entry kinds
  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_ZERO  = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_DESC  = 2'd3;

  // Tracking entry, bit 0 first from the bottom of the struct
  typedef struct packed {
    logic [11:0]  reserved;
    logic [1:0]   row;
    logic [3:0]   slot;
    logic [1:0]   kind;
    logic [1:0]   swizzle;
    logic [3:0]   bar_id;
    logic         en1;
    logic [4:0]   count1;
    logic [12:0]  chunk1;
    logic         en0;
    logic [4:0]   count0;
    logic [12:0]  chunk0;
  } entry_t;

endpackage
