// Scan shift through every chain of the netlist
`timescale 1ns/1ps
module cdist_scan_tb;

  localparam int EXTRA_CYCLES = 256;
  localparam int MINIMUM_COMPARED = 200;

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

  // both clocks at the shift period, in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_apb = ~clk_apb;

  bit history [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Sample every output before the next bit goes in, so a bit driven in
  // cycle c is expected at scan_out in cycle c + LENGTH.
  initial begin
    bit expected;
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < MINIMUM_COMPARED) begin
        failed = 1'b1;
        $display("chain %0d  %s  %0d flops  %s  %0d bits compared  %0d mismatches, first in cycle %0d  FAIL",
                 chain, CLOCK[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
                 compared[chain], mismatches[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d  %s  %0d flops  %s  %0d bits compared  pass",
                 chain, CLOCK[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
                 compared[chain]);
      end
    end
    $display("shifted %0d cycles", CYCLES);
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
