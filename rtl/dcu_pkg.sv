// Shared constants of the drift compensation unit.
package dcu_pkg;

  // FRAME GEOMETRY
  localparam int unsigned BEATS_PER_ROW   = 40;
  localparam int unsigned ROWS            = 256;
  localparam int unsigned BLIND_ROWS      = 4;
  localparam int unsigned BEATS_PER_FRAME = BEATS_PER_ROW * ROWS;   // 10,240
  localparam int unsigned PIXELS          = 8 * BEATS_PER_FRAME;    // 81,920
  localparam int unsigned TABLE_ENTRIES   = 512;

  // BEAT KINDS ON THE INTERNAL BUS
  localparam logic [1:0] KIND_PIXEL  = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_DATA   = 2'd2;

  // ROW CLASSES
  localparam logic [1:0] ROW_FIRST   = 2'd0;   // row 0
  localparam logic [1:0] ROW_BLIND   = 2'd1;   // rows 1 to 3
  localparam logic [1:0] ROW_SCENE   = 2'd2;   // rows 4 to 255
  localparam logic [1:0] ROW_RESTART = 2'd3;   // beat 0 of a frame opened inside a frame

  // OPCODES
  localparam logic [3:0] OP_REG_WRITE   = 4'd1;
  localparam logic [3:0] OP_REG_READ    = 4'd2;
  localparam logic [3:0] OP_STORE_WRITE = 4'd3;
  localparam logic [3:0] OP_STORE_READ  = 4'd4;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd5;
  localparam logic [3:0] OP_TABLE_READ  = 4'd6;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_REFUSED     = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE  = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // ERROR CODES
  localparam logic [7:0] ERR_REFUSED      = 8'd1;
  localparam logic [7:0] ERR_BAD_OPCODE   = 8'd2;
  localparam logic [7:0] ERR_BAD_ADDRESS  = 8'd3;
  localparam logic [7:0] ERR_SHORT_FRAME  = 8'd4;
  localparam logic [7:0] ERR_STRAY_BEAT   = 8'd5;
  localparam logic [7:0] ERR_PACKET_BREAK = 8'd6;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_ERROR_CLEAR = 8'h03;
  localparam logic [7:0] REG_DIE_REF     = 8'h04;
  localparam logic [7:0] REG_HOUSING_REF = 8'h05;
  localparam logic [7:0] REG_FILTER      = 8'h06;
  localparam logic [7:0] REG_EDGE_THR    = 8'h07;
  localparam logic [7:0] REG_BLIND_LEVEL = 8'h08;
  localparam logic [7:0] REG_GAINS       = 8'h09;
  localparam logic [7:0] REG_TERMS_A     = 8'h0A;
  localparam logic [7:0] REG_TERMS_B     = 8'h0B;
  localparam logic [7:0] REG_TEMPS       = 8'h0C;
  localparam logic [7:0] REG_LAST        = 8'h0C;

  // BEAT ON THE DISTRIBUTION BUS
  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
    logic [1:0]   kind;
    logic [5:0]   entry;    // beat index within the row
    logic [1:0]   row;      // row class of a pixel beat
    logic [3:0]   op;       // opcode of the packet
    logic [1:0]   status;   // status of the packet
  } beat_t;

  // BEAT ON THE GATHERING BUS
  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
  } out_beat_t;

  // MEMORY ACCESS BUS TO THE LANES
  typedef struct packed {
    logic [2:0]        coef_valid;
    logic              coef_write;
    logic [2:0][2:0]   coef_slot;
    logic [2:0][2:0]   coef_bank;
    logic [2:0][10:0]  coef_address;
    logic [2:0][38:0]  coef_data;
    logic              read;
    logic [2:0]        read_slot;
    logic [5:0]        read_entry;
    logic              write;
    logic [2:0]        write_slot;
    logic [5:0]        write_entry;
    logic [63:0]       write_data;
    logic              write_residual;   // write R alone, else the whole entry
  } access_t;

endpackage
