// Constants shared by the distributor's units
package cdist_pkg;

  // outbound flit kinds
  localparam logic [1:0] FLIT_HEADER = 2'd0;
  localparam logic [1:0] FLIT_DATA = 2'd1;
  localparam logic [1:0] FLIT_END_GOOD = 2'd2;
  localparam logic [1:0] FLIT_END_BAD = 2'd3;

  // return flit kinds
  localparam logic [1:0] RETURN_START = 2'd0;
  localparam logic [1:0] RETURN_DATA = 2'd1;
  localparam logic [1:0] RETURN_LAST = 2'd2;
  localparam logic [1:0] RETURN_RESERVED = 2'd3;

  // header opcodes
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READBACK = 2'd1;
  localparam logic [1:0] OP_CRC_CHECK = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // CRC-32, MSB first, no reflection, no final inversion
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // sizes
  localparam int CHANNELS = 4;
  localparam int BEATS_PER_FRAME = 16;
  localparam int LINK_UP_DELAY = 32;

endpackage
