// Core reset split across the APB slave's flip-flops at a deciding edge
`timescale 1ns / 1ps

module cdist_apb_split_tb;
  import cdist_ref_pkg::*;

  localparam int SEEN = 0;
  localparam int MISSED = 1;
  localparam int CYCLE_LIMIT = 200;
  localparam real SPLIT_NS = 0.010;
  localparam real RESET_NS = 40.0;

  // clocks and resets
  real period_ns = 0.909;
  real apb_period_ns = 10.0;
  real core_phase_ns = 0.0;
  bit core_align = 0;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [1:0] rst_core_n = 2'b00;

  // APB, shared by both copies
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [1:0][31:0] apb_prdata;
  wire [1:0] apb_pready;
  wire [1:0] apb_pslverr;

  // The copy that sees the core reset at the deciding edge gets it 10 ps
  // before that edge, the copy that misses it 10 ps after. Nothing else
  // differs between them.
  cdist seen (
    .clk_core(clk_core), .clk_apb(clk_apb), .rst_core_n(rst_core_n[SEEN]), .rst_apb_n(rst_apb_n),
    .ing_valid(1'b0), .ing_ready(), .ing_data(128'h0),
    .rbo_valid(), .rbo_ready(1'b1), .rbo_data(), .rbo_last(),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata[SEEN]), .apb_pready(apb_pready[SEEN]),
    .apb_pslverr(apb_pslverr[SEEN]),
    .ch0_tx_valid(), .ch0_tx_kind(), .ch0_tx_data(), .ch0_tx_credit(1'b0), .ch0_link_up(),
    .ch0_rx_valid(1'b0), .ch0_rx_kind(2'b0), .ch0_rx_data(128'h0), .ch0_rx_credit(),
    .ch1_tx_valid(), .ch1_tx_kind(), .ch1_tx_data(), .ch1_tx_credit(1'b0), .ch1_link_up(),
    .ch1_rx_valid(1'b0), .ch1_rx_kind(2'b0), .ch1_rx_data(128'h0), .ch1_rx_credit(),
    .ch2_tx_valid(), .ch2_tx_kind(), .ch2_tx_data(), .ch2_tx_credit(1'b0), .ch2_link_up(),
    .ch2_rx_valid(1'b0), .ch2_rx_kind(2'b0), .ch2_rx_data(128'h0), .ch2_rx_credit(),
    .ch3_tx_valid(), .ch3_tx_kind(), .ch3_tx_data(), .ch3_tx_credit(1'b0), .ch3_link_up(),
    .ch3_rx_valid(1'b0), .ch3_rx_kind(2'b0), .ch3_rx_data(128'h0), .ch3_rx_credit(),
    .scan_en(1'b0), .scan_in(9'h0), .scan_out()
  );

  cdist missed (
    .clk_core(clk_core), .clk_apb(clk_apb), .rst_core_n(rst_core_n[MISSED]), .rst_apb_n(rst_apb_n),
    .ing_valid(1'b0), .ing_ready(), .ing_data(128'h0),
    .rbo_valid(), .rbo_ready(1'b1), .rbo_data(), .rbo_last(),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata[MISSED]), .apb_pready(apb_pready[MISSED]),
    .apb_pslverr(apb_pslverr[MISSED]),
    .ch0_tx_valid(), .ch0_tx_kind(), .ch0_tx_data(), .ch0_tx_credit(1'b0), .ch0_link_up(),
    .ch0_rx_valid(1'b0), .ch0_rx_kind(2'b0), .ch0_rx_data(128'h0), .ch0_rx_credit(),
    .ch1_tx_valid(), .ch1_tx_kind(), .ch1_tx_data(), .ch1_tx_credit(1'b0), .ch1_link_up(),
    .ch1_rx_valid(1'b0), .ch1_rx_kind(2'b0), .ch1_rx_data(128'h0), .ch1_rx_credit(),
    .ch2_tx_valid(), .ch2_tx_kind(), .ch2_tx_data(), .ch2_tx_credit(1'b0), .ch2_link_up(),
    .ch2_rx_valid(1'b0), .ch2_rx_kind(2'b0), .ch2_rx_data(128'h0), .ch2_rx_credit(),
    .ch3_tx_valid(), .ch3_tx_kind(), .ch3_tx_data(), .ch3_tx_credit(1'b0), .ch3_link_up(),
    .ch3_rx_valid(1'b0), .ch3_rx_kind(2'b0), .ch3_rx_data(128'h0), .ch3_rx_credit(),
    .scan_en(1'b0), .scan_in(9'h0), .scan_out()
  );

  // Core clock. Eleven core periods are 1 ps short of an APB period, so the
  // phase drifts by 1 ps an APB cycle. Every trial therefore restarts it,
  // with a rising edge core_phase_ns after a rising clk_apb edge, so that
  // the trial and its undisturbed reference see the same phase. The longer
  // low phase before the restart is only a slow cycle to the flip-flops.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      if (core_align) begin
        @(posedge clk_apb);
        #(core_phase_ns);
        core_align = 0;
      end else begin
        #(period_ns - high_ns);
      end
      clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #3.137;
    forever #(apb_period_ns / 2.0) clk_apb = ~clk_apb;
  end

  // rising clk_apb edges, and the edge E of the last transfer
  longint apb_edge = 0;
  realtime apb_edge_time = 0.0;
  longint end_edge = 0;

  always @(posedge clk_apb) begin
    apb_edge++;
    apb_edge_time = $realtime;
  end

  // the request flop of each copy after each edge of a transfer
  logic request_after[1:0][$];

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reset_both();
    apb_idle();
    core_align = 1;
    while (core_align)
      @(negedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    rst_core_n = 2'b00;
    #(RESET_NS + 5.0);
    rst_apb_n = 1'b1;
    rst_core_n = 2'b11;
    repeat (20) @(negedge clk_apb);
  endtask

  // One transfer, the master following one copy's pready. It starts at a
  // falling edge, so that the setup edge P is the rising edge before it.
  task automatic transfer(int copy, bit write, bit [11:0] address, bit [31:0] wdata, output bit ended,
                          output bit slverr, output bit [31:0] rdata, output int cycles);
    ended = 0;
    slverr = 0;
    rdata = 0;
    cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (cycles = 1; cycles < CYCLE_LIMIT; cycles++) begin
      #0.01;
      if (apb_pready[copy] === 1'b1) begin
        slverr = apb_pslverr[copy];
        rdata = apb_prdata[copy];
        @(posedge clk_apb);
        ended = 1;
        break;
      end
      @(negedge clk_apb);
    end
    @(negedge clk_apb);
    if (ended)
      end_edge = apb_edge;
    apb_idle();
  endtask

  // The undisturbed write from a falling edge, its request sampled 1 ps
  // after each edge from P+1 to E
  task automatic reference_write(output int length);
    bit ended;
    bit slverr;
    bit [31:0] rdata;
    int cycles;
    longint setup_edge;
    for (int copy = 0; copy < 2; copy++)
      request_after[copy].delete();
    setup_edge = apb_edge;
    end_edge = 0;
    fork
      transfer(SEEN, 1, REG_RB_TIMEOUT, 32'h0000_2345, ended, slverr, rdata, cycles);
      begin
        while (end_edge == 0 && apb_edge < setup_edge + CYCLE_LIMIT) begin
          @(posedge clk_apb);
          #0.001;
          request_after[SEEN].push_back(seen.u_apb.request);
          request_after[MISSED].push_back(missed.u_apb.request);
        end
      end
    join
    length = int'(end_edge - setup_edge);
    for (int copy = 0; copy < 2; copy++)
      while (request_after[copy].size() > length)
        void'(request_after[copy].pop_back());
    if (!ended || slverr)
      fail($sformatf("the undisturbed write %s", ended ? "ended with PSLVERR" : "did not end"));
    if (request_after[SEEN] != request_after[MISSED])
      fail("bench: the two copies differ without a core reset");
  endtask

  // One split at edge P+offset. The copy that goes on keeps its own state
  // flops and takes the other copy's request flop.
  task automatic split_trial(int phase, int offset, string place, int keep);
    int other = 1 - keep;
    bit ended;
    bit slverr;
    bit [31:0] rdata;
    int cycles;
    realtime setup_time;
    logic [1:0] request_value;
    int state_value[2];

    reset_both();
    setup_time = apb_edge_time;
    fork
      transfer(keep, 1, REG_RB_TIMEOUT, 32'h0000_3456, ended, slverr, rdata, cycles);
      begin
        #(setup_time + apb_period_ns * real'(offset) - SPLIT_NS - $realtime);
        rst_core_n[SEEN] = 1'b0;
        #(2.0 * SPLIT_NS);
        rst_core_n[MISSED] = 1'b0;
      end
      begin
        #(setup_time + apb_period_ns * real'(offset) + 0.001 - $realtime);
        request_value = {missed.u_apb.request, seen.u_apb.request};
        state_value[SEEN] = int'(seen.u_apb.state);
        state_value[MISSED] = int'(missed.u_apb.state);
        if (keep == SEEN) begin
          if (request_value[MISSED])
            force seen.u_apb.request = 1'b1;
          else
            force seen.u_apb.request = 1'b0;
          release seen.u_apb.request;
        end else begin
          if (request_value[SEEN])
            force missed.u_apb.request = 1'b1;
          else
            force missed.u_apb.request = 1'b0;
          release missed.u_apb.request;
        end
      end
      begin
        #(setup_time + apb_period_ns * real'(offset) - SPLIT_NS + RESET_NS - $realtime);
        rst_core_n[SEEN] = 1'b1;
        #(2.0 * SPLIT_NS);
        rst_core_n[MISSED] = 1'b1;
      end
    join

    $display("split phase %0d edge P+%0d (%s), %s: state %0d seen, %0d missed, request %b seen, %b missed; transfer %s",
             phase, offset, place, keep == SEEN ? "state seen, request missed" : "state missed, request seen",
             state_value[SEEN], state_value[MISSED], request_value[SEEN], request_value[MISSED],
             ended ? $sformatf("ended %s after %0d cycles", slverr ? "PSLVERR" : "OKAY", cycles) : "did not end");
    if (!ended)
      fail($sformatf("phase %0d edge P+%0d (%s), %s: the write did not end within %0d clk_apb cycles", phase, offset,
                     place, keep == SEEN ? "state seen, request missed" : "state missed, request seen", CYCLE_LIMIT));

    // ID, from a setup edge three edges after the reset ends
    while (rst_core_n !== 2'b11)
      @(negedge clk_apb);
    repeat (3) @(negedge clk_apb);
    transfer(keep, 0, REG_ID, 0, ended, slverr, rdata, cycles);
    if (!ended || slverr || rdata !== ID_VALUE)
      fail($sformatf("phase %0d edge P+%0d (%s), %s: the read of ID after the reset %s", phase, offset, place,
                     keep == SEEN ? "state seen, request missed" : "state missed, request seen",
                     !ended ? $sformatf("did not end within %0d clk_apb cycles", CYCLE_LIMIT) :
                     slverr ? "ended with PSLVERR" : $sformatf("read %h", rdata)));
  endtask

  // watchdog
  initial begin
    #2_000_000.0;
    fail("watchdog after 2 ms");
    $display("SPLIT FAIL");
    $finish;
  end

  initial begin
    int length;
    int rises = 0;
    int waits = 0;
    int trials = 0;
    string place;
    for (int phase = 0; phase < 4; phase++) begin
      core_phase_ns = 0.05 + 0.25 * period_ns * real'(phase);
      reset_both();
      reference_write(length);
      $display("phase %0d: core edges %0.3f ns after the APB edges, the write ends at P+%0d, request after P+1 to P+%0d: %p",
               phase, core_phase_ns, length, length, request_after[SEEN]);

      // deciding edges: where the request rises, and where it stays high
      for (int offset = 1; offset <= length; offset++) begin
        bit high_before = offset > 1 ? request_after[SEEN][offset - 2] : 1'b0;
        bit high_after = request_after[SEEN][offset - 1];
        if (!high_before && high_after) begin
          place = "IDLE to REQUEST";
          rises++;
        end else if (high_before && high_after) begin
          place = "waits in REQUEST";
          waits++;
        end else begin
          continue;
        end
        split_trial(phase, offset, place, SEEN);
        split_trial(phase, offset, place, MISSED);
        trials += 2;
      end
    end
    if (rises == 0)
      fail("bench: no edge at which the request rises");
    if (waits == 0)
      fail("bench: no edge at which the slave waits in REQUEST");
    $display("%0d split trials at %0d edges leaving IDLE and %0d edges waiting in REQUEST, %0d errors", trials, rises,
             waits, errors);
    if (errors == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL");
    $finish;
  end

endmodule
