// CRC-32 next state for one 128-bit beat, split into a data term and a state term
module cdist_crc32_d128
  import cdist_pkg::*;
(
  input  logic [127:0] data,
  input  logic [31:0]  state,
  output logic [31:0]  data_term,
  output logic [31:0]  state_term
);

  // one serial step with a zero data bit
  function automatic logic [31:0] shift_zero(input logic [31:0] value);
    shift_zero = {value[30:0], 1'b0} ^ (value[31] ? CRC_POLY : 32'h0);
  endfunction

  // Row j holds the data bits that feed bit j of the result. Data bit i
  // enters as the polynomial and then sees i more zero steps.
  function automatic logic [31:0][127:0] data_rows();
    logic [31:0] column;
    data_rows = '0;
    column = CRC_POLY;
    for (int i = 0; i < 128; i++) begin
      for (int j = 0; j < 32; j++) begin
        data_rows[j][i] = column[j];
      end
      column = shift_zero(column);
    end
  endfunction

  // Row j holds the state bits that feed bit j after 128 zero steps
  function automatic logic [31:0][31:0] state_rows();
    logic [31:0] column;
    state_rows = '0;
    for (int k = 0; k < 32; k++) begin
      column = 32'h1 << k;
      for (int step = 0; step < 128; step++) begin
        column = shift_zero(column);
      end
      for (int j = 0; j < 32; j++) begin
        state_rows[j][k] = column[j];
      end
    end
  endfunction

  localparam logic [31:0][127:0] DATA_ROWS = data_rows();
  localparam logic [31:0][31:0] STATE_ROWS = state_rows();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign data_term[j] = ^(data & DATA_ROWS[j]);
    assign state_term[j] = ^(state & STATE_ROWS[j]);
  end

endmodule
