// Control outputs known after reset, with every flop and macro starting unknown
`timescale 1ns/100fs
module cdist_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.909ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime RESET_LOW = 40ns;
  localparam int CORE_CYCLES = 400;

  // Two edges of the reset synchronizer, then the first cycle out of reset.
  localparam int RELEASE_CYCLES = 3;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_apb_n = 1'b0;

  logic         ing_valid = 1'b0;
  wire          ing_ready;
  logic [127:0] ing_data = '0;
  wire          rbo_valid;
  logic         rbo_ready = 1'b1;
  wire  [127:0] rbo_data;
  wire          rbo_last;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire          ch0_tx_valid;
  wire  [1:0]   ch0_tx_kind;
  wire  [127:0] ch0_tx_data;
  logic         ch0_tx_credit = 1'b0;
  wire          ch0_link_up;
  logic         ch0_rx_valid = 1'b0;
  logic [1:0]   ch0_rx_kind = '0;
  logic [127:0] ch0_rx_data = '0;
  wire          ch0_rx_credit;

  wire          ch1_tx_valid;
  wire  [1:0]   ch1_tx_kind;
  wire  [127:0] ch1_tx_data;
  logic         ch1_tx_credit = 1'b0;
  wire          ch1_link_up;
  logic         ch1_rx_valid = 1'b0;
  logic [1:0]   ch1_rx_kind = '0;
  logic [127:0] ch1_rx_data = '0;
  wire          ch1_rx_credit;

  wire          ch2_tx_valid;
  wire  [1:0]   ch2_tx_kind;
  wire  [127:0] ch2_tx_data;
  logic         ch2_tx_credit = 1'b0;
  wire          ch2_link_up;
  logic         ch2_rx_valid = 1'b0;
  logic [1:0]   ch2_rx_kind = '0;
  logic [127:0] ch2_rx_data = '0;
  wire          ch2_rx_credit;

  wire          ch3_tx_valid;
  wire  [1:0]   ch3_tx_kind;
  wire  [127:0] ch3_tx_data;
  logic         ch3_tx_credit = 1'b0;
  wire          ch3_link_up;
  logic         ch3_rx_valid = 1'b0;
  logic [1:0]   ch3_rx_kind = '0;
  logic [127:0] ch3_rx_data = '0;
  wire          ch3_rx_credit;

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  cdist dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;

  // control outputs, the APB ones last
  localparam int CONTROLS = 21;
  localparam int FIRST_APB = 19;
  localparam string NAMES [CONTROLS] = '{
    "ing_ready", "rbo_valid", "rbo_last",
    "ch0_tx_valid", "ch0_tx_kind", "ch0_link_up", "ch0_rx_credit",
    "ch1_tx_valid", "ch1_tx_kind", "ch1_link_up", "ch1_rx_credit",
    "ch2_tx_valid", "ch2_tx_kind", "ch2_link_up", "ch2_rx_credit",
    "ch3_tx_valid", "ch3_tx_kind", "ch3_link_up", "ch3_rx_credit",
    "apb_pready", "apb_pslverr"
  };

  wire [1:0] controls [CONTROLS];
  assign controls[0] = {1'b0, ing_ready};
  assign controls[1] = {1'b0, rbo_valid};
  assign controls[2] = {1'b0, rbo_last};
  assign controls[3] = {1'b0, ch0_tx_valid};
  assign controls[4] = ch0_tx_kind;
  assign controls[5] = {1'b0, ch0_link_up};
  assign controls[6] = {1'b0, ch0_rx_credit};
  assign controls[7] = {1'b0, ch1_tx_valid};
  assign controls[8] = ch1_tx_kind;
  assign controls[9] = {1'b0, ch1_link_up};
  assign controls[10] = {1'b0, ch1_rx_credit};
  assign controls[11] = {1'b0, ch2_tx_valid};
  assign controls[12] = ch2_tx_kind;
  assign controls[13] = {1'b0, ch2_link_up};
  assign controls[14] = {1'b0, ch2_rx_credit};
  assign controls[15] = {1'b0, ch3_tx_valid};
  assign controls[16] = ch3_tx_kind;
  assign controls[17] = {1'b0, ch3_link_up};
  assign controls[18] = {1'b0, ch3_rx_credit};
  assign controls[19] = {1'b0, apb_pready};
  assign controls[20] = {1'b0, apb_pslverr};

  int samples [CONTROLS];
  int unknowns [CONTROLS];
  int nonzero [CONTROLS];
  realtime first_unknown [CONTROLS];
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  function automatic void sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      samples[index]++;
      if ($isunknown(controls[index])) begin
        if (unknowns[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknowns[index]++;
      end else if (controls[index] != 2'b00) begin
        nonzero[index]++;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      sample(0, FIRST_APB - 1);
    end
  end

  always @(negedge clk_apb) begin
    if (apb_checked) begin
      sample(FIRST_APB, CONTROLS - 1);
    end
  end

  // both resets for the specification's minimum, then idle inputs
  initial begin
    #(RESET_LOW);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    fork
      begin
        repeat (RELEASE_CYCLES) @(posedge clk_apb);
        apb_checked = 1'b1;
      end
      begin
        repeat (RELEASE_CYCLES) @(posedge clk_core);
        core_checked = 1'b1;
      end
    join
    repeat (CORE_CYCLES) @(posedge clk_core);
    core_checked = 1'b0;
    apb_checked = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    bit failed = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknowns[index] != 0 || samples[index] == 0) begin
        failed = 1'b1;
        $display("%s  %0d samples  %0d unknown, first at %0.3f ns  FAIL",
                 NAMES[index], samples[index], unknowns[index], first_unknown[index]);
      end else begin
        $display("%s  %0d samples  known, %0d nonzero  pass", NAMES[index], samples[index], nonzero[index]);
      end
    end
    $display("reset released at %0.3f ns, checked to %0.3f ns", RESET_LOW, $realtime);
    if (failed) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
  endtask

endmodule
