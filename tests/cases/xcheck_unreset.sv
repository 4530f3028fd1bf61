// Stand-in for the block whose channel 0 valid comes from a credit count without reset
module cdist (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  output logic         rbo_valid,
  input  logic         rbo_ready,
  output logic [127:0] rbo_data,
  output logic         rbo_last,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         ch0_tx_valid,
  output logic [1:0]   ch0_tx_kind,
  output logic [127:0] ch0_tx_data,
  input  logic         ch0_tx_credit,
  output logic         ch0_link_up,
  input  logic         ch0_rx_valid,
  input  logic [1:0]   ch0_rx_kind,
  input  logic [127:0] ch0_rx_data,
  output logic         ch0_rx_credit,
  output logic         ch1_tx_valid,
  output logic [1:0]   ch1_tx_kind,
  output logic [127:0] ch1_tx_data,
  input  logic         ch1_tx_credit,
  output logic         ch1_link_up,
  input  logic         ch1_rx_valid,
  input  logic [1:0]   ch1_rx_kind,
  input  logic [127:0] ch1_rx_data,
  output logic         ch1_rx_credit,
  output logic         ch2_tx_valid,
  output logic [1:0]   ch2_tx_kind,
  output logic [127:0] ch2_tx_data,
  input  logic         ch2_tx_credit,
  output logic         ch2_link_up,
  input  logic         ch2_rx_valid,
  input  logic [1:0]   ch2_rx_kind,
  input  logic [127:0] ch2_rx_data,
  output logic         ch2_rx_credit,
  output logic         ch3_tx_valid,
  output logic [1:0]   ch3_tx_kind,
  output logic [127:0] ch3_tx_data,
  input  logic         ch3_tx_credit,
  output logic         ch3_link_up,
  input  logic         ch3_rx_valid,
  input  logic [1:0]   ch3_rx_kind,
  input  logic [127:0] ch3_rx_data,
  output logic         ch3_rx_credit,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic [7:0] credits;

  // no reset on the credit count
  always_ff @(posedge clk_core) begin
    credits <= credits + 8'(ch0_tx_credit);
  end

  assign ch0_tx_valid = credits != 8'd0;

  assign ing_ready = '0;
  assign rbo_valid = '0;
  assign rbo_data = '0;
  assign rbo_last = '0;
  assign apb_prdata = '0;
  assign apb_pready = '0;
  assign apb_pslverr = '0;
  assign ch0_tx_kind = '0;
  assign ch0_tx_data = '0;
  assign ch0_link_up = '0;
  assign ch0_rx_credit = '0;
  assign ch1_tx_kind = '0;
  assign ch1_tx_data = '0;
  assign ch1_link_up = '0;
  assign ch1_rx_credit = '0;
  assign ch1_tx_valid = '0;
  assign ch2_tx_kind = '0;
  assign ch2_tx_data = '0;
  assign ch2_link_up = '0;
  assign ch2_rx_credit = '0;
  assign ch2_tx_valid = '0;
  assign ch3_tx_kind = '0;
  assign ch3_tx_data = '0;
  assign ch3_link_up = '0;
  assign ch3_rx_credit = '0;
  assign ch3_tx_valid = '0;
  assign scan_out = '0;

endmodule
