// Scan loads that line up a register write decode in their last shift cycle,
// each followed by a read of the spare flip-flops in use before the capture edge
`timescale 1ns/1ps
module cdist_scan_decode_tb;

  localparam int EXTRA_CYCLES = 64;
  localparam int LOADS = 8;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + EXTRA_CYCLES;

  logic              clk_core = 1'b0;
  logic              clk_apb = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_apb_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"
  `include "scan_decode.svh"

  // both clocks at the shift period, in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_apb = ~clk_apb;

  // A bit driven in cycle c sits in flop d of its chain after d + 1 edges, so
  // the bit for flop d before the last shift edge goes in at CYCLES - 2 - d.
  function automatic bit forced(int chain, int cycle, output bit value);
    for (int index = 0; index < FORCED; index++) begin
      if (FORCED_CHAIN[index] == chain && CYCLES - 2 - FORCED_DEPTH[index] == cycle) begin
        value = FORCED_BIT[index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit failed;

  task automatic check_decode(int load);
    bit lined_up = 1'b1;
    for (int index = 0; index < DECODE; index++) begin
      if (decode_qn[index] !== !DECODE_VALUE[index]) begin
        lined_up = 1'b0;
        $display("load %0d  decode: %s reads %b before the last shift edge, expected %0d  FAIL",
                 load, DECODE_NAME[index], ~decode_qn[index], DECODE_VALUE[index]);
      end
    end
    for (int index = 0; index < PROBES; index++) begin
      if (probe[index] !== PROBE_VALUE[index]) begin
        lined_up = 1'b0;
        $display("load %0d  decode: net %s reads %b before the last shift edge, expected %0d  FAIL",
                 load, PROBE_NAME[index], probe[index], PROBE_VALUE[index]);
      end
    end
    if (lined_up) begin
      $display("load %0d  decode: %0d register bits and %0d nets lined up before the last shift edge",
               load, DECODE, PROBES);
    end else begin
      failed = 1'b1;
    end
  endtask

  task automatic check_spares(int load);
    logic [63:0] read;
    logic [63:0] mask;
    for (int index = 0; index < SPARES; index++) begin
      if (spare_qn[index] !== SPARE_QN[index]) begin
        failed = 1'b1;
        $display("load %0d  spare %s  %s  QN %b before the capture edge, reset value gives %0d  FAIL",
                 load, SPARE_NAME[index], SPARE_NET[index], spare_qn[index], SPARE_QN[index]);
      end else if (load == LOADS - 1) begin
        $display("load %0d  spare %s  %s  QN %b  pass", load, SPARE_NAME[index], SPARE_NET[index], spare_qn[index]);
      end
    end
    for (int index = 0; index < REGISTERS; index++) begin
      mask = (64'd1 << REGISTER_WIDTH[index]) - 64'd1;
      read = register_value(index) & mask;
      if (read !== REGISTER_RESET[index]) begin
        failed = 1'b1;
        $display("load %0d  %s reads 0x%0h before the capture edge, reset value 0x%0h  FAIL",
                 load, REGISTER_NAME[index], read, REGISTER_RESET[index]);
      end else begin
        $display("load %0d  %s reads 0x%0h before the capture edge  pass", load, REGISTER_NAME[index], read);
      end
    end
  endtask

  initial begin
    bit value;

    // reset while the chains fill, so that every register starts known
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;

    failed = 1'b0;
    for (int load = 0; load < LOADS; load++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clk_core);
        scan_en = 1'b1;
        if (cycle == CYCLES - 1) begin
          check_decode(load);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!forced(chain, cycle, value)) begin
            value = 1'($urandom);
          end
          scan_in[chain] = value;
        end
      end

      // capture cycle, read before its edge
      @(negedge clk_core);
      scan_en = 1'b0;
      #2;
      check_spares(load);
    end
    $display("%0d loads of %0d shift cycles", LOADS, CYCLES);

    // The scan recipe judges the SCAN verdict line; the line before names this bench.
    if (failed) begin
      $display("SCAN DECODE FAIL");
      $display("SCAN FAIL");
    end else begin
      $display("SCAN DECODE PASS");
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
