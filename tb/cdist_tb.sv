// Top-level testbench of the configuration distributor
`timescale 1ns / 1ps

module cdist_tb;
  import cdist_ref_pkg::*;

  // clocks and resets
  real period_ns = 0.909;
  real apb_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  longint cycle = 0;

  // ingress and readback output
  logic ing_valid = 1'b0;
  wire ing_ready;
  logic [127:0] ing_data = '0;
  wire rbo_valid;
  logic rbo_ready = 1'b0;
  wire [127:0] rbo_data;
  wire rbo_last;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // channels
  wire [3:0] tx_valid;
  wire [3:0][1:0] tx_kind;
  wire [3:0][127:0] tx_data;
  logic [3:0] tx_credit = '0;
  wire [3:0] link_up;
  logic [3:0] rx_valid = '0;
  logic [3:0][1:0] rx_kind = '0;
  logic [3:0][127:0] rx_data = '0;
  wire [3:0] rx_credit;

  // scan, held off
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  cdist dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .rbo_valid(rbo_valid),
    .rbo_ready(rbo_ready),
    .rbo_data(rbo_data),
    .rbo_last(rbo_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ch0_tx_valid(tx_valid[0]),
    .ch0_tx_kind(tx_kind[0]),
    .ch0_tx_data(tx_data[0]),
    .ch0_tx_credit(tx_credit[0]),
    .ch0_link_up(link_up[0]),
    .ch0_rx_valid(rx_valid[0]),
    .ch0_rx_kind(rx_kind[0]),
    .ch0_rx_data(rx_data[0]),
    .ch0_rx_credit(rx_credit[0]),
    .ch1_tx_valid(tx_valid[1]),
    .ch1_tx_kind(tx_kind[1]),
    .ch1_tx_data(tx_data[1]),
    .ch1_tx_credit(tx_credit[1]),
    .ch1_link_up(link_up[1]),
    .ch1_rx_valid(rx_valid[1]),
    .ch1_rx_kind(rx_kind[1]),
    .ch1_rx_data(rx_data[1]),
    .ch1_rx_credit(rx_credit[1]),
    .ch2_tx_valid(tx_valid[2]),
    .ch2_tx_kind(tx_kind[2]),
    .ch2_tx_data(tx_data[2]),
    .ch2_tx_credit(tx_credit[2]),
    .ch2_link_up(link_up[2]),
    .ch2_rx_valid(rx_valid[2]),
    .ch2_rx_kind(rx_kind[2]),
    .ch2_rx_data(rx_data[2]),
    .ch2_rx_credit(rx_credit[2]),
    .ch3_tx_valid(tx_valid[3]),
    .ch3_tx_kind(tx_kind[3]),
    .ch3_tx_data(tx_data[3]),
    .ch3_tx_credit(tx_credit[3]),
    .ch3_link_up(link_up[3]),
    .ch3_rx_valid(rx_valid[3]),
    .ch3_rx_kind(rx_kind[3]),
    .ch3_rx_data(rx_data[3]),
    .ch3_rx_credit(rx_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Readback faults a die is told to commit, carried in the reserved bits
  // [63:48] of the readback header, which the block forwards unchanged:
  // [51:48] dies that misbehave, [55:52] frame, [59:56] fault, [63:60] pause
  // in units of 128 cycles.
  localparam bit [3:0] FAULT_NONE = 4'd0;
  localparam bit [3:0] FAULT_SHORT = 4'd1;
  localparam bit [3:0] FAULT_LONG = 4'd2;
  localparam bit [3:0] FAULT_DROP = 4'd3;
  localparam bit [3:0] FAULT_PAUSE = 4'd4;
  localparam bit [3:0] FAULT_KIND3 = 4'd5;
  localparam bit [3:0] FAULT_TRUNCATE = 4'd6;
  localparam bit [3:0] FAULT_JUNK = 4'd7;

  function automatic bit [15:0] fault_code(bit [3:0] dies, bit [3:0] fault, int frame = 0, int pause_units = 0);
    return {4'(pause_units), fault, 4'(frame), dies};
  endfunction

  typedef struct {
    bit [1:0] kind;
    beat_t data;
    int gap;
  } rx_flit_t;

  // Secondary die (or the master's configuration network) at the far end of
  // one channel: a flit buffer behind the outbound credits, frame memory,
  // and a readback responder that honours the return credits.
  class die_model;
    int id;
    frame_store memory;

    // behaviour
    int buffer_size = 32;
    int drain_percent = 100;
    int send_percent = 100;
    int start_delay_min = 0;
    int start_delay_max = 0;
    bit hold_credits = 0;
    bit ignore_rx_credits = 0;
    bit noise_while_down = 0;
    bit check_rx_credits = 1;

    // link state; capacity is every credit handed out, used or not
    bit link = 0;
    int capacity = 0;
    int credits_owed = 0;
    int balance = 0;
    int buffered = 0;
    int rx_held = 0;
    bit in_packet = 0;
    beat_t packet_header;
    beat_q packet_data;
    rx_flit_t responses[$];
    int flits_sent = 0;

    // this cycle's outputs
    bit credit_out;
    bit rx_valid_out;
    bit [1:0] rx_kind_out;
    beat_t rx_data_out;

    function new(int id);
      this.id = id;
      memory = new(id);
    endfunction

    function bit idle();
      return responses.size() == 0 && buffered == 0 && credits_owed == 0 && !in_packet && capacity >= buffer_size;
    endfunction

    // the block's count stops at 255 and loses the rest
    function void saturate();
      if (balance > 255) begin
        capacity -= balance - 255;
        balance = 255;
        buffer_size = capacity;
      end
    endfunction

    function void drop_link();
      in_packet = 0;
      packet_data.delete();
      responses.delete();
      credits_owed = 0;
      capacity = 0;
      balance = 0;
      buffered = 0;
      rx_held = 0;
    endfunction

    function void step(logic link_up, logic tx_valid, logic [1:0] tx_kind, logic [127:0] tx_data, logic rx_credit);
      credit_out = 0;
      rx_valid_out = 0;
      rx_kind_out = random32() % 4;
      rx_data_out = random_beat();

      if (link_up !== 1'b1) begin
        if (tx_valid === 1'b1)
          fail($sformatf("ch%0d flit sent while link_up is low", id));
        if (rx_credit === 1'b1)
          fail($sformatf("ch%0d return credit given while link_up is low", id));
        if (link)
          drop_link();
        link = 0;

        // the block must ignore the channel's inputs until link_up rises
        if (noise_while_down) begin
          credit_out = random32() % 2;
          rx_valid_out = random32() % 2;
        end
        return;
      end

      // link rises: advertise the buffer
      if (!link) begin
        drop_link();
        link = 1;
      end

      if (tx_valid === 1'b1)
        receive(tx_kind, tx_data);

      if (rx_credit === 1'b1) begin
        rx_held++;
        if (check_rx_credits && rx_held > RING_ENTRIES)
          fail($sformatf("ch%0d die holds %0d return credits for a %0d-entry ring", id, rx_held, RING_ENTRIES));
      end

      // a resized buffer takes effect through the credits returned
      if (capacity < buffer_size) begin
        capacity++;
        credits_owed++;
      end
      if (buffered > 0 && !hold_credits && random_percent(drain_percent)) begin
        buffered--;
        if (capacity > buffer_size)
          capacity--;
        else
          credits_owed++;
      end
      if (credits_owed > 0) begin
        credit_out = 1;
        credits_owed--;
        balance++;
      end

      send();
    endfunction

    function void receive(logic [1:0] kind, logic [127:0] data);
      if (balance <= 0)
        fail($sformatf("ch%0d flit sent with no credit", id));
      else
        balance--;
      buffered++;
      case (kind)
        TX_HEADER: begin
          if (in_packet)
            fail($sformatf("ch%0d header flit inside a packet", id));
          in_packet = 1;
          packet_header = data;
          packet_data.delete();
        end
        TX_DATA: begin
          if (!in_packet)
            fail($sformatf("ch%0d data flit outside a packet", id));
          packet_data.push_back(data);
        end
        default: begin
          if (!in_packet)
            fail($sformatf("ch%0d end flit outside a packet", id));
          in_packet = 0;
          if (kind == TX_END_GOOD)
            act();
        end
      endcase
    endfunction

    // the die acts on a packet only on its good end flit
    function void act();
      bit [23:0] frame_addr = packet_header[31:8];
      case (packet_header[5:4])
        OP_WRITE:
          foreach (packet_data[i])
            memory.put(frame_addr + 24'(i / BEATS_PER_FRAME), i % BEATS_PER_FRAME, packet_data[i]);
        OP_READBACK:
          respond(packet_header);
        default: ;
      endcase
    endfunction

    function void push_response(bit [1:0] kind, beat_t data, int gap = 0);
      rx_flit_t flit;
      flit.kind = kind;
      flit.data = data;
      flit.gap = gap;
      responses.push_back(flit);
    endfunction

    function void respond(beat_t header);
      bit [7:0] tag = header[103:96];
      bit [23:0] frame_addr = header[31:8];
      int frame_count = int'(header[47:32]);
      bit [3:0] fault = header[48 + id] ? header[59:56] : FAULT_NONE;
      int fault_frame = int'(header[55:52]);
      int pause = 128 * int'(header[63:60]);
      int gap = random_range(start_delay_min, start_delay_max);
      beat_t data;

      if (fault == FAULT_DROP)
        return;
      if (fault == FAULT_JUNK) begin
        for (int i = 0; i < 3; i++) begin
          push_response(RX_DATA, random_beat(), gap);
          gap = 0;
        end
      end
      push_response(RX_START, {120'h0, tag}, gap);

      for (int frame = 0; frame < frame_count; frame++) begin
        bit faulty = fault != FAULT_NONE && frame == fault_frame;
        if (faulty && fault == FAULT_TRUNCATE)
          break;
        for (int beat = 0; beat < BEATS_PER_FRAME; beat++) begin
          data = memory.get(frame_addr + 24'(frame), beat);
          if (faulty && fault == FAULT_SHORT && beat == BEATS_PER_FRAME - 2) begin
            push_response(RX_LAST, ~data);
            break;
          end
          if (faulty && fault == FAULT_LONG && beat == BEATS_PER_FRAME - 1) begin
            push_response(RX_DATA, ~data);
            push_response(RX_LAST, random_beat());
            continue;
          end
          if (faulty && fault == FAULT_KIND3 && beat == 5) begin
            push_response(RX_RESERVED, ~data);
            continue;
          end
          push_response(beat == BEATS_PER_FRAME - 1 ? RX_LAST : RX_DATA, data,
                        (faulty && fault == FAULT_PAUSE && beat == 0) ? pause : 0);
        end
      end
    endfunction

    function void send();
      if (responses.size() == 0)
        return;
      if (responses[0].gap > 0) begin
        responses[0].gap--;
        return;
      end
      if (rx_held <= 0 && !ignore_rx_credits)
        return;
      if (!random_percent(send_percent))
        return;
      rx_valid_out = 1;
      rx_kind_out = responses[0].kind;
      rx_data_out = responses[0].data;
      responses.pop_front();
      rx_held--;
      flits_sent++;
    endfunction
  endclass

  // a packet waiting at the front end
  class fe_packet;
    beat_q beats;
    packet_options options;
    bit no_gaps = 0;
    bit flush_on_error = 0;
  endclass

  // bench state
  cdist_model model;
  die_model die[4];
  string test_name = "workload";
  int max_errors = 40;
  int seed = 1;

  fe_packet fe_queue[$];
  fe_packet fe_current;
  int fe_index;
  int ing_gap_percent = 0;

  int rbo_ready_percent = 100;
  longint rbo_hold_until = 0;
  bit rbo_stalled = 0;
  logic [127:0] rbo_held_data;
  logic rbo_held_last;
  beat_q out_beats;
  longint out_cycles[$];
  int output_packets = 0;
  int aborted_packets = 0;

  bit core_in_reset = 1;
  bit bench_started = 0;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  bit link_seen = 0;
  int grace_cycles = 12;
  realtime core_fall[$];
  realtime core_rise[$];

  int flits_seen[4];
  int rb_headers_issued = 0;
  bit rb_header_counted[int];
  longint last_stall_cycle = -1;
  int max_latency = -1;
  int latency_samples = 0;
  longint write_first[5];
  longint write_last[5];
  real write_figure = 0.0;
  real readback_figure = 0.0;
  int measured_write_id = -1;

  // core clock, 1 ps resolution
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // APB clock, with an offset so that its edges never meet the core's
  initial begin
    #3.137;
    forever #(apb_period_ns / 2.0) clk_apb = ~clk_apb;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(negedge clk_core) begin
    now_cycle = cycle;
    core_step();
    if (errors >= max_errors) begin
      $display("too many errors");
      finish_bench();
    end
  end

  // core-side bench, once a cycle
  function automatic void core_step();
    logic ready_now = ing_ready;
    bit stall = 0;

    // core reset entry and exit
    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_cycle = cycle;
        grace_cycles = 2;
        model.core_reset();
        fe_queue.delete();
        fe_current = null;
        out_beats.delete();
        out_cycles.delete();
        rb_header_counted.delete();
      end
      if (cycle - reset_cycle >= grace_cycles) begin
        if (ing_ready !== 1'b0 || rbo_valid !== 1'b0 || tx_valid !== 4'h0 || rx_credit !== 4'h0 || link_up !== 4'h0)
          fail($sformatf("outputs not low in core reset: ing_ready %b rbo_valid %b tx_valid %b rx_credit %b link_up %b",
                         ing_ready, rbo_valid, tx_valid, rx_credit, link_up));
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      release_cycle = cycle;
      link_seen = 0;
      for (int n = 0; n < 4; n++)
        model.shadow[n].copy_from(die[n].memory);
    end

    if (!core_in_reset && bench_started) begin
      if ($isunknown({ing_ready, rbo_valid, tx_valid, link_up, rx_credit}))
        fail($sformatf("unknown control output: ing_ready %b rbo_valid %b tx_valid %b link_up %b rx_credit %b",
                       ing_ready, rbo_valid, tx_valid, link_up, rx_credit));

      // link state after reset
      if (!link_seen && link_up != 4'h0) begin
        link_seen = 1;
        if (link_up !== 4'hF)
          fail($sformatf("link_up rose unevenly: %b", link_up));
        if (cycle - release_cycle < LINK_UP_DELAY || cycle - release_cycle > LINK_UP_DELAY + 6)
          fail($sformatf("link_up rose %0d cycles after the reset pin", cycle - release_cycle));
      end
      if (link_seen && link_up !== 4'hF)
        fail($sformatf("link_up fell outside a core reset: %b", link_up));
    end

    // outbound flits
    for (int n = 0; n < 4; n++)
      if (tx_valid[n] === 1'b1) begin
        flits_seen[n]++;
        if (!core_in_reset)
          check_flit(n);
      end

    // contention: a channel out of credit, or the readback queue full
    for (int n = 0; n < 4; n++)
      if (link_up[n] === 1'b1 && die[n].balance == 0)
        stall = 1;
    if (model.readbacks_open >= 4)
      stall = 1;
    for (int n = 0; n < 4; n++) begin
      if (stall)
        model.backlog[n] = 1;
      else if (model.tx_expect[n].size() == 0)
        model.backlog[n] = 0;
    end
    if (stall) begin
      last_stall_cycle = cycle;
      credit_stall_cycles++;
    end

    rbo_step();
    quiet_step();

    // header error hold
    if (!core_in_reset) begin
      if (model.framing == FRAMING_DISCARD) begin
        if (ready_now !== 1'b1)
          model.ingress_stopped();
        else if (cycle >= model.bad_header_cycle + 3)
          fail("ing_ready still high three cycles after a bad header");
      end
      if (model.framing == FRAMING_HELD && ready_now === 1'b1 && !model.clear_pending)
        fail("ing_ready rose before the header error was cleared");
    end

    fe_step(ready_now);

    for (int n = 0; n < 4; n++) begin
      die[n].step(link_up[n], tx_valid[n], tx_kind[n], tx_data[n], rx_credit[n]);
      tx_credit[n] = die[n].credit_out;
      rx_valid[n] = die[n].rx_valid_out;
      rx_kind[n] = die[n].rx_kind_out;
      rx_data[n] = die[n].rx_data_out;
    end
  endfunction

  function automatic void check_flit(int n);
    expect_flit_t flit;
    int latency;
    if ($isunknown({tx_kind[n], tx_data[n]}))
      fail($sformatf("ch%0d flit with unknown bits", n));
    if (model.tx_expect[n].size() == 0) begin
      fail($sformatf("ch%0d unexpected flit kind %0d data %h", n, tx_kind[n], tx_data[n]));
      return;
    end
    flit = model.tx_expect[n].pop_front();
    if (tx_kind[n] !== flit.kind || tx_data[n] !== flit.data) begin
      fail($sformatf("ch%0d flit kind %0d data %h, expected kind %0d data %h", n, tx_kind[n], tx_data[n],
                     flit.kind, flit.data));
      return;
    end
    if (flit.readback_header && !rb_header_counted.exists(flit.packet_id)) begin
      rb_header_counted[flit.packet_id] = 1;
      rb_headers_issued++;
    end
    if (flit.is_data) begin
      latency = int'(cycle - flit.accept_cycle);
      if (!flit.queued_behind && last_stall_cycle < flit.accept_cycle) begin
        latency_samples++;
        if (latency > max_latency)
          max_latency = latency;
      end
      if (flit.packet_id == measured_write_id) begin
        if (write_first[n] < 0)
          write_first[n] = cycle;
        write_last[n] = cycle;
      end
    end
  endfunction

  // readback output: ready, hold check, packet check
  function automatic void rbo_step();
    if (rbo_stalled && !core_in_reset)
      if (rbo_valid !== 1'b1 || rbo_data !== rbo_held_data || rbo_last !== rbo_held_last)
        fail("readback output changed while rbo_ready was low");

    rbo_ready = cycle >= rbo_hold_until && (rbo_ready_percent >= 100 || random_percent(rbo_ready_percent));

    if (core_in_reset) begin
      rbo_stalled = 0;
      return;
    end

    if (rbo_valid === 1'b1 && rbo_ready) begin
      if ($isunknown({rbo_data, rbo_last}))
        fail("readback output beat with unknown bits");
      out_beats.push_back(rbo_data);
      out_cycles.push_back(cycle);
      if (rbo_last === 1'b1) begin
        check_output();
        out_beats.delete();
        out_cycles.delete();
      end
    end
    rbo_stalled = rbo_valid === 1'b1 && !rbo_ready;
    if (rbo_stalled)
      rbo_stall_cycles++;
    rbo_held_data = rbo_data;
    rbo_held_last = rbo_last;
  endfunction

  function automatic void check_output();
    rb_command command;
    beat_t trailer = out_beats.pop_back();
    int beats = out_beats.size();
    int frames;
    real figure;
    output_check_e check;

    output_packets++;
    model.readbacks_open--;
    if (model.rb_expect.size() == 0) begin
      fail($sformatf("output packet of %0d beats with no readback waiting", beats + 1));
      return;
    end
    command = model.rb_expect.pop_front();
    if (beats == 0) begin
      fail("output trailer with no header");
      return;
    end
    if (out_beats[0] != command.body[0])
      fail($sformatf("output header %h, expected %h", out_beats[0], command.body[0]));
    if (trailer[127:33] != 0 || trailer[31:0] != crc32(out_beats))
      fail($sformatf("output trailer %h, expected CRC %h", trailer, crc32(out_beats)));
    if (trailer[32])
      aborted_packets++;

    check = command.check;
    if (check == OUTPUT_EXACT_OR_PREFIX)
      check = trailer[32] ? OUTPUT_ABORT_PREFIX : OUTPUT_EXACT;
    case (check)
      OUTPUT_EXACT: begin
        if (trailer[32])
          fail($sformatf("readback tag %0d aborted after %0d beats", command.tag, beats));
        else if (beats != command.body.size())
          fail($sformatf("readback tag %0d gave %0d beats, expected %0d", command.tag, beats, command.body.size()));
        for (int i = 1; i < beats && i < command.body.size(); i++)
          if (out_beats[i] != command.body[i]) begin
            fail($sformatf("readback tag %0d beat %0d is %h, expected %h", command.tag, i, out_beats[i],
                           command.body[i]));
            break;
          end
      end
      OUTPUT_ABORT_PREFIX: begin
        if (!trailer[32])
          fail($sformatf("readback tag %0d not aborted", command.tag));
        if (beats >= command.body.size())
          fail($sformatf("aborted readback tag %0d gave %0d beats", command.tag, beats));
        for (int i = 1; i < beats && i < command.body.size(); i++)
          if (out_beats[i] != command.body[i]) begin
            fail($sformatf("aborted readback tag %0d beat %0d is %h, expected %h", command.tag, i, out_beats[i],
                           command.body[i]));
            break;
          end
      end
      default:
        if (!trailer[32])
          fail($sformatf("readback tag %0d not aborted", command.tag));
    endcase

    if (command.measure && !trailer[32]) begin
      frames = int'(command.frame_count) * $countones(command.die_mask);
      figure = real'(out_cycles[beats - 1] - out_cycles[1] + 1) / real'(frames);
      if (figure > readback_figure)
        readback_figure = figure;
    end
  endfunction

  // front end
  function automatic void fe_step(logic ready_now);
    bit drive;
    beat_t beat;

    if (fe_current != null && fe_current.flush_on_error && fe_index > 0 && model.framing == FRAMING_HELD)
      fe_current = null;
    if (fe_current == null && fe_queue.size() != 0) begin
      fe_current = fe_queue.pop_front();
      fe_index = 0;
    end
    if (fe_current == null) begin
      ing_valid = 1'b0;
      ing_data = random_beat();
      return;
    end

    drive = fe_current.no_gaps || ing_gap_percent == 0 || !random_percent(ing_gap_percent);
    beat = fe_current.beats[fe_index];
    ing_valid = drive;
    ing_data = drive ? beat : random_beat();
    if (!drive || ready_now !== 1'b1 || core_in_reset)
      return;

    model.accept(beat, cycle, fe_current.options);
    if (fe_current.options.measure && fe_index == 0 && beat[5:4] == OP_WRITE)
      measured_write_id = model.packet_id;
    if (model.packet_id == measured_write_id && model.framing != FRAMING_HEADER && fe_index > 0) begin
      if (write_first[4] < 0)
        write_first[4] = cycle;
      write_last[4] = cycle;
    end
    fe_index++;
    if (fe_index == fe_current.beats.size())
      fe_current = null;
  endfunction

  // waits and checks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit dies_idle();
    for (int n = 0; n < 4; n++)
      if (!die[n].idle())
        return 0;
    return 1;
  endfunction

  // Quiet detection runs in the core-side step; a waiting task only polls.
  bit quiet_waiting = 0;
  int quiet_limit;
  int quiet_cycles;
  int quiet_count;

  function automatic void quiet_step();
    if (!quiet_waiting)
      return;
    if (fe_queue.size() == 0 && fe_current == null && model.idle() && dies_idle() && out_beats.size() == 0 &&
        rbo_valid === 1'b0 && tx_valid === 4'h0 && link_up === 4'hF && rst_core_n === 1'b1)
      quiet_count++;
    else
      quiet_count = 0;
    quiet_cycles++;
    if (quiet_count >= 48) begin
      quiet_waiting = 0;
    end else if (quiet_cycles >= quiet_limit) begin
      fail($sformatf("traffic did not drain: front end %0d, framing %s, flits %0d %0d %0d %0d, readbacks %0d, dies idle %b, output %0d beats",
                     fe_queue.size() + (fe_current != null), model.framing.name(), model.tx_expect[0].size(),
                     model.tx_expect[1].size(), model.tx_expect[2].size(), model.tx_expect[3].size(),
                     model.rb_expect.size(), dies_idle(), out_beats.size()));
      quiet_waiting = 0;
    end
  endfunction

  task automatic wait_quiet(int limit = 60000);
    quiet_limit = limit;
    quiet_cycles = 0;
    quiet_count = 0;
    quiet_waiting = 1;
    while (quiet_waiting)
      @(negedge clk_core);
  endtask

  task automatic wait_link();
    int waited = 0;
    while ((link_up !== 4'hF || rst_core_n !== 1'b1 || !dies_idle()) && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 2000)
      fail("link did not come up");
    wait_cycles(140);
  endtask

  task automatic wait_until_held(int limit = 100);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk_core);
      if (model.framing == FRAMING_HELD)
        return;
    end
    fail("ing_ready did not fall after a bad header");
  endtask

  // packets
  task automatic send(beat_q beats, output_check_e check = OUTPUT_EXACT, bit measure = 0, bit no_gaps = 0,
                      bit flush_on_error = 0);
    fe_packet packet = new();
    packet.beats = beats;
    packet.options = new();
    packet.options.check = check;
    packet.options.measure = measure;
    packet.no_gaps = no_gaps;
    packet.flush_on_error = flush_on_error;
    fe_queue.push_back(packet);
  endtask

  function automatic beat_q random_frames(int count);
    beat_q data;
    for (int i = 0; i < count * BEATS_PER_FRAME; i++)
      data.push_back(random_beat());
    return data;
  endfunction

  function automatic bit [95:0] noise96();
    return {random32(), random32(), random32()};
  endfunction

  task automatic send_write(bit [3:0] mask, bit [23:0] frame_addr, int count, bit bad_trailer = 0, bit measure = 0,
                            bit no_gaps = 0);
    send(write_packet(mask, frame_addr, 16'(count), random_frames(count), bad_trailer, 16'(random32()), noise96()),
         OUTPUT_EXACT, measure, no_gaps);
  endtask

  task automatic send_readback(bit [3:0] mask, bit [23:0] frame_addr, int count, bit bad_trailer = 0,
                               output_check_e check = OUTPUT_EXACT, bit [15:0] fault = 0, bit measure = 0);
    send(readback_packet(mask, frame_addr, 16'(count), bad_trailer, fault, noise96()), check, measure);
  endtask

  task automatic send_crc_check(bit [3:0] mask, bit [31:0] expected, bit bad_trailer = 0);
    send(crc_check_packet(mask, expected, bad_trailer, 16'(random32()), noise96()));
  endtask

  function automatic bit [3:0] random_mask();
    return 4'(random_range(1, 15));
  endfunction

  // APB master
  realtime apb_start_time;
  realtime apb_end_time;
  int apb_transfers = 0;
  int apb_errors = 0;
  int apb_lost = 0;
  int rbo_stall_cycles = 0;
  int credit_stall_cycles = 0;

  function automatic bit core_reset_between(realtime start, realtime finish);
    realtime rise;
    foreach (core_fall[i]) begin
      rise = i < core_rise.size() ? core_rise[i] : 1.0e15;
      if (core_fall[i] < finish && rise > start)
        return 1;
    end
    return 0;
  endfunction

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
  endtask

  // One transfer. A core reset inside it (from psel rising to the cycle
  // before the end) must give PSLVERR, none in its whole span must give OKAY
  // on a listed register; the outputs are registered, so a reset that begins
  // in the last cycle or ends in the half cycle before psel may give either.
  // With hold set, an APB reset does not make the master give up: it keeps
  // psel and penable high until the slave ends the transfer after the reset.
  task automatic apb_perform(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                             output bit slverr, output bit lost, input bit hold = 0);
    int waited = 0;
    bit listed;
    rdata = 0;
    slverr = 0;
    lost = 0;
    apb_start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    if (write && {address[11:2], 2'b00} == REG_STATUS && wdata[STATUS_HEADER_ERROR])
      model.clear_pending = 1;
    @(negedge clk_apb);
    if (rst_apb_n !== 1'b1 && !hold) begin
      apb_idle();
      lost = 1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #0.01;
      if (rst_apb_n !== 1'b1 && !hold) begin
        apb_idle();
        lost = 1;
        return;
      end
      if (apb_pready === 1'b1 && rst_apb_n === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(posedge clk_apb);
        apb_end_time = $realtime;

        // a held transfer cut in its last half cycle is served again
        if (rst_apb_n === 1'b1 || !hold)
          break;
      end
      @(negedge clk_apb);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %h never ended", address));
        apb_idle();
        lost = 1;
        return;
      end
    end
    if (rst_apb_n !== 1'b1)
      lost = 1;
    @(negedge clk_apb);
    apb_idle();
    if (lost)
      return;
    apb_transfers++;
    if (slverr)
      apb_errors++;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(rdata)))
      fail($sformatf("APB transfer to %h ended with unknown bits", address));

    listed = model.register_listed(address);
    if (!listed && !slverr)
      fail($sformatf("APB %s of unlisted %h ended OKAY", write ? "write" : "read", address));
    if (listed && !slverr && core_reset_between(apb_start_time, apb_end_time - apb_period_ns))
      fail($sformatf("APB %s of %h overlapped a core reset and ended OKAY", write ? "write" : "read", address));
    if (listed && slverr && !core_reset_between(apb_start_time - apb_period_ns / 2.0, apb_end_time))
      fail($sformatf("APB %s of %h ended with PSLVERR", write ? "write" : "read", address));
    if (write && !slverr)
      model.write_register(address, wdata);
  endtask

  // Every transfer runs in one server thread, so that the bench's many
  // register checks do not each carry a copy of the protocol.
  class apb_request;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit slverr;
    bit lost;
    bit hold;
    bit done;
    realtime start_time;
    realtime end_time;
  endclass

  apb_request apb_requests[$];

  // a request starts at the first falling edge after it is made
  initial begin
    apb_request request;
    forever begin
      @(negedge clk_apb);
      if (apb_requests.size() == 0 || rst_apb_n !== 1'b1)
        continue;
      request = apb_requests.pop_front();
      apb_perform(request.write, request.address, request.wdata, request.rdata, request.slverr, request.lost,
                  request.hold);
      if (request.lost)
        apb_lost++;
      request.start_time = apb_start_time;
      request.end_time = apb_end_time;
      request.done = 1;
    end
  end

  // An APB reset clears the slave, so from its second clk_apb edge on no
  // transfer may end until it is over.
  int apb_reset_edges = 0;

  always @(posedge clk_apb)
    apb_reset_edges <= rst_apb_n === 1'b1 ? 0 : apb_reset_edges + 1;

  always @(negedge clk_apb)
    if (rst_apb_n !== 1'b1 && apb_reset_edges >= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b in an APB reset", apb_pready, apb_pslverr));

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit slverr, output bit lost, input bit hold = 0);
    apb_request request = new();
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.hold = hold;
    apb_requests.push_back(request);
    while (!request.done)
      @(clk_apb);
    rdata = request.rdata;
    slverr = request.slverr;
    lost = request.lost;
    apb_start_time = request.start_time;
    apb_end_time = request.end_time;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    bit lost;
    apb_transfer(1, address, data, rdata, slverr, lost);
    if (lost || slverr)
      fail($sformatf("APB write of %h did not complete", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit slverr;
    bit lost;
    apb_transfer(0, address, 0, data, slverr, lost);
    if (lost || slverr)
      fail($sformatf("APB read of %h did not complete", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  function automatic bit [11:0] check_address(int index);
    bit [11:0] addresses[6] = '{REG_ID, REG_STATUS, REG_LINK, REG_RB_TIMEOUT, REG_CRC_RESULT, REG_PACKETS};
    if (index < 6)
      return addresses[index];
    return 12'h020 + 12'(4 * (index - 6));
  endfunction

  function automatic bit [31:0] check_value(int index);
    int n = (index - 6) % 4;
    if (index == 2)
      return 32'hF;
    if (index >= 14)
      return {16'h0, 8'h0, 8'(die[n].balance)};
    return model.read_register(check_address(index));
  endfunction

  bit register_check_waiting = 0;
  bit register_check_credits;

  task automatic check_registers(bit check_credits = 1);
    register_check_credits = check_credits;
    register_check_waiting = 1;
    while (register_check_waiting)
      @(posedge clk_apb);
  endtask

  initial begin
    forever begin
      while (!register_check_waiting)
        @(posedge clk_apb);
      register_check_body(register_check_credits);
      register_check_waiting = 0;
    end
  end

  task automatic register_check_body(bit check_credits);
    bit [31:0] data;
    for (int index = 0; index < (check_credits ? 18 : 14); index++) begin
      apb_read(check_address(index), data);
      if (data !== check_value(index))
        fail($sformatf("register %h reads %h, expected %h", check_address(index), data, check_value(index)));
    end
    if (check_credits)
      for (int n = 0; n < 4; n++)
        if (die[n].rx_held != RING_ENTRIES)
          fail($sformatf("die %0d holds %0d return credits at rest", n, die[n].rx_held));
  endtask

  task automatic clear_status();
    apb_write(REG_STATUS, 32'h1F);
    expect_register(REG_STATUS, 32'h0, "STATUS after clear");
  endtask

  task automatic expect_status(bit [4:0] bits, string label);
    bit [31:0] data;
    apb_read(REG_STATUS, data);
    if (data !== {27'h0, bits})
      fail($sformatf("%s: STATUS reads %h, expected %h", label, data, bits));
    model.status = bits;
  endtask

  // resets
  task automatic pulse_core_reset(real length_ns);
    core_fall.push_back($realtime);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    core_rise.push_back($realtime);
  endtask

  task automatic pulse_apb_reset(real length_ns);
    rst_apb_n = 1'b0;
    #(length_ns);
    rst_apb_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    core_fall.push_back($realtime);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    core_rise.push_back($realtime);
  endtask

  task automatic set_dies(int buffer_size, int drain_percent, int send_percent, int delay_min = 0, int delay_max = 0);
    for (int n = 0; n < 4; n++) begin
      die[n].buffer_size = buffer_size;
      die[n].drain_percent = drain_percent;
      die[n].send_percent = send_percent;
      die[n].start_delay_min = delay_min;
      die[n].start_delay_max = delay_max;
    end
  endtask

  // random traffic of every opcode
  task automatic random_traffic(int packets, int readback_percent = 25, int crc_percent = 10, int bad_percent = 5);
    int choice;
    bit [3:0] mask;
    for (int i = 0; i < packets; i++) begin
      choice = random_range(0, 99);
      mask = random_mask();
      if (choice < readback_percent)
        send_readback(mask, 24'(random_range(0, 63)), random_range(1, 4), random_percent(bad_percent));
      else if (choice < readback_percent + crc_percent)
        send_crc_check(mask, random_percent(50) ? model.domain[0].committed : random32(), random_percent(bad_percent));
      else
        send_write(mask, 24'(random_range(0, 60)), random_range(1, 4), random_percent(bad_percent));
    end
  endtask

  // Runs

  task automatic run_workload();
    set_dies(48, 100, 100, 0, 4);
    rbo_ready_percent = 100;
    ing_gap_percent = 0;

    // steady write: one long broadcast packet
    send_write(4'hF, 24'h001000, 16, 0, 1, 1);
    random_traffic(12, 0, 10, 0);
    wait_quiet();

    // steady readback: all four dies, then one die
    send_readback(4'hF, 24'h001000, 4, 0, OUTPUT_EXACT, 0, 1);
    send_readback(4'h2, 24'h001004, 8, 0, OUTPUT_EXACT, 0, 1);
    wait_quiet();

    // sustained mix, readbacks kept below the queue depth
    for (int round = 0; round < 40; round++) begin
      send_write(4'hF, 24'(24'h000100 + 24'(round * 8)), 4);
      send_write(random_mask(), 24'(random_range(0, 40)), random_range(1, 3));
      send_readback(random_mask(), 24'(24'h000100 + 24'(round * 8)), 2);
      send_write(random_mask(), 24'(random_range(0, 40)), random_range(1, 2));
      send_crc_check(random_mask(), random32());
      send_readback(random_mask(), 24'(random_range(0, 40)), 1);
      send_write(4'hF, 24'(24'h000200 + 24'(round * 4)), 2);
      while (fe_queue.size() > 4)
        @(negedge clk_core);
    end
    wait_quiet();
    check_registers();

    if (max_latency < 0 || latency_samples == 0)
      fail("no uncontended data beat was measured");
    if (max_latency > 6)
      fail($sformatf("ingress to flit took %0d cycles", max_latency));
    for (int i = 0; i < 5; i++)
      if (write_first[i] >= 0) begin
        real figure = real'(write_last[i] - write_first[i] + 1) / 16.0;
        if (figure > write_figure)
          write_figure = figure;
      end
    if (write_figure == 0.0 || readback_figure == 0.0)
      fail("throughput not measured");
    $display("workload: %0d data beats timed, %0d output packets", latency_samples, output_packets);
    $display("FIGURE write_cycles_per_frame %0.2f", write_figure);
    $display("FIGURE readback_cycles_per_frame %0.2f", readback_figure);
    $display("FIGURE ingress_to_flit_cycles %0d", max_latency);
  endtask

  task automatic run_broadcast();
    set_dies(16, 90, 100, 0, 40);
    ing_gap_percent = 10;
    rbo_ready_percent = 100;

    // every die mask, one to four dies
    for (int mask = 1; mask < 16; mask++)
      send_write(4'(mask), 24'(mask * 4), random_range(1, 3));
    wait_quiet();
    check_registers();

    // back-to-back packets of each opcode
    ing_gap_percent = 0;
    for (int i = 0; i < 8; i++)
      send_write(random_mask(), 24'(random_range(0, 60)), random_range(1, 2), 0, 0, 1);
    send_readback(4'h1, 24'h000004, 2);
    send_readback(4'h6, 24'h000010, 1);
    send_readback(4'hB, 24'h00002C, 2);
    send_readback(4'hF, 24'h000000, 3);
    for (int i = 0; i < 6; i++)
      send_crc_check(random_mask(), random32());
    for (int i = 0; i < 4; i++) begin
      send_write(random_mask(), 24'(random_range(0, 60)), 1, 0, 0, 1);
      send_readback(random_mask(), 24'(random_range(0, 60)), random_range(1, 2));
      send_crc_check(random_mask(), random32());
    end
    wait_quiet();
    check_registers();

    // merge order when dies answer in another order
    for (int n = 0; n < 4; n++) begin
      die[n].start_delay_min = (3 - n) * 50;
      die[n].start_delay_max = (3 - n) * 50;
    end
    send_readback(4'hF, 24'h000008, 2);
    send_readback(4'h5, 24'h000020, 2);
    wait_quiet();
    for (int n = 0; n < 4; n++) begin
      die[n].start_delay_min = n * 50;
      die[n].start_delay_max = n * 50;
    end
    send_readback(4'hE, 24'h000030, 2);
    send_readback(4'h9, 24'h000004, 1);
    wait_quiet();

    // a check that matches
    send_crc_check(4'h4, model.domain[2].committed);
    wait_quiet();
    if (model.crc_match[2] !== 1'b1)
      fail("model: CRC check of die 2 did not match");
    check_registers();
  endtask

  task automatic run_stall();
    int base_headers;
    int base_flits;
    set_dies(4, 50, 60, 0, 20);
    for (int n = 0; n < 4; n++)
      die[n].buffer_size = n + 1;
    ing_gap_percent = 20;
    rbo_ready_percent = 50;

    random_traffic(30, 25, 10, 5);
    wait_quiet();
    check_registers();

    // one die stops returning credits inside a broadcast write
    set_dies(8, 100, 100);
    ing_gap_percent = 0;
    base_flits = flits_seen[2];
    send_write(4'hF, 24'h000100, 6);
    wait_cycles(30);
    die[2].hold_credits = 1;
    begin
      int low_cycles = 0;
      for (int i = 0; i < 600; i++) begin
        @(negedge clk_core);
        if (ing_ready === 1'b0)
          low_cycles++;
      end
      if (low_cycles < 500)
        fail($sformatf("ing_ready low for only %0d of 600 cycles while die 2 held its credits", low_cycles));
    end

    // Once its credits return, one a cycle, die 2 must see a flit in every
    // cycle from the first until the write has left. Samples are taken just
    // after the falling edge, where the bench's own step has run.
    die[2].hold_credits = 0;
    begin
      int write_end = base_flits + 6 * BEATS_PER_FRAME + 2;
      int waited = 0;
      int gaps = 0;
      do begin
        @(negedge clk_core);
        #0.01;
        waited++;
      end while (tx_valid[2] !== 1'b1 && waited < 50);
      while (flits_seen[2] < write_end && waited < 400) begin
        @(negedge clk_core);
        #0.01;
        waited++;
        if (tx_valid[2] !== 1'b1)
          gaps++;
      end
      if (gaps != 0 || flits_seen[2] != write_end)
        fail($sformatf("die 2 saw %0d empty cycles and %0d of %0d flits after its credits returned", gaps,
                       flits_seen[2] - base_flits, write_end - base_flits));
    end
    wait_quiet();

    // all four readback slots taken
    rbo_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    base_headers = rb_headers_issued;
    base_flits = flits_seen[2];
    for (int i = 0; i < 6; i++)
      send_readback(4'h2, 24'(24'h000100 + 24'(i)), 1);
    send_write(4'h4, 24'h000300, 1);
    wait_cycles(600);
    if (rb_headers_issued - base_headers != 4)
      fail($sformatf("%0d readback headers issued with the output stopped, expected 4",
                     rb_headers_issued - base_headers));
    if (flits_seen[2] != base_flits)
      fail("a write behind a waiting readback header left the block");
    rbo_hold_until = 0;
    wait_quiet();

    // ring wrap under stalls
    set_dies(3, 40, 50, 0, 10);
    rbo_ready_percent = 30;
    send_write(4'h8, 24'h000400, 12);
    send_readback(4'h8, 24'h000400, 12);
    send_readback(4'h9, 24'h000400, 3);
    random_traffic(20, 30, 10, 5);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_header();
    beat_q packet;
    beat_q follow;
    header_status_e kinds[5] = '{HEADER_BAD_CHECK, HEADER_RESERVED_OPCODE, HEADER_EMPTY_MASK, HEADER_ZERO_COUNT,
                                 HEADER_ZERO_COUNT};
    set_dies(16, 100, 100);
    rbo_ready_percent = 100;

    // good headers with the reserved fields set, and a CRC check of count 0
    send(write_packet(4'h3, 24'h000010, 1, random_frames(1), 0, 16'hFFFF, noise96()));
    send(crc_check_packet(4'hF, random32(), 0, 16'h0));
    packet = write_packet(4'h5, 24'h000020, 1, random_frames(1));
    packet[0] = header_beat(4'h5, OP_WRITE, 24'h000020, 1, 32'hDEADBEEF, 2'b11, 16'h1234);
    packet[packet.size() - 1] = trailer_beat(packet[0:packet.size() - 2]);
    send(packet);
    wait_quiet();

    // a bad trailer keeps the framing
    send_write(4'h2, 24'h000030, 2, 1);
    send_write(4'h2, 24'h000032, 1);
    wait_quiet();
    expect_status(5'b00010, "after a bad trailer");
    clear_status();

    foreach (kinds[k]) begin
      ing_gap_percent = 0;
      send_write(random_mask(), 24'(random_range(0, 30)), 1);

      // the beats after a bad header look like good headers
      if (k == 4)
        packet = readback_packet(4'h2, 24'h000010, 1);
      else
        packet = write_packet(4'h6, 24'h000040, 2, random_frames(2));
      packet[0] = corrupt_header(packet[0], kinds[k]);
      follow = write_packet(4'h1, 24'h000050, 1, random_frames(1));
      packet.insert(1, follow[0]);
      packet.insert(2, header_beat(4'h8, OP_READBACK, 24'h000010, 1));
      if (header_status(packet[0]) == HEADER_GOOD)
        fail("bench: corrupt header still good");
      send(packet, OUTPUT_EXACT, 0, 1, 1);

      // traffic queued behind waits for the clear
      send_write(4'hF, 24'h000060, 1);
      send_readback(4'h3, 24'h000060, 1);
      wait_until_held();
      $display("bad header kind %0d: %0d beats accepted while ing_ready fell", k, model.discarded);
      wait_cycles(200);
      if (model.tx_expect[0].size() + model.tx_expect[1].size() + model.tx_expect[2].size() +
          model.tx_expect[3].size() != 0)
        fail("flits still due while the header error holds");
      expect_status(5'b00001, "after a bad header");
      wait_cycles(100);
      clear_status();
      wait_quiet();
      check_registers();
    end

    // a bad header in the middle of back-to-back traffic, with gaps
    ing_gap_percent = 30;
    send_write(4'hF, 24'h000070, 3);
    packet = crc_check_packet(4'h0, 0);
    packet[0] = corrupt_header(packet[0], HEADER_EMPTY_MASK);
    packet.push_back(random_beat());
    packet.push_back(random_beat());
    send(packet, OUTPUT_EXACT, 0, 0, 1);
    send_write(4'hF, 24'h000074, 1);
    wait_until_held(2000);
    wait_cycles(50);
    apb_write(REG_STATUS, 32'h1);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_crc();
    beat_q first;
    beat_q second;
    beat_q data;
    bit [31:0] expected;
    set_dies(16, 100, 100, 0, 10);
    rbo_ready_percent = 100;

    // write, corrupted write, resend, check
    first = random_frames(2);
    second = random_frames(1);
    send(write_packet(4'h4, 24'h000300, 2, first));
    send(write_packet(4'h4, 24'h000302, 1, second, 1));
    send(write_packet(4'h4, 24'h000302, 1, second));
    data = first;
    foreach (second[i])
      data.push_back(second[i]);
    expected = crc32(data);
    send_crc_check(4'h4, expected);
    wait_quiet();
    if (model.crc_match[2] !== 1'b1 || model.crc_checked[2] !== 1'b1)
      fail("model: resent packet did not give a match");
    check_registers();
    clear_status();

    // CRC check with a bad trailer changes nothing else
    data = random_frames(1);
    send(write_packet(4'h2, 24'h000310, 1, data));
    send_crc_check(4'h2, crc32(data), 1);
    wait_quiet();
    expect_register(REG_CRC + 12'h4, crc32(data), "CH1_CRC after a bad check");
    check_registers();
    send_crc_check(4'h2, crc32(data));
    wait_quiet();
    check_registers();
    clear_status();

    // several dies in one check, one matching
    data = random_frames(1);
    send(write_packet(4'h1, 24'h000320, 1, data));
    send_write(4'h2, 24'h000320, 1);
    send_write(4'h8, 24'h000320, 2);
    send_crc_check(4'hB, crc32(data));
    wait_quiet();
    check_registers();
    apb_write(REG_CRC_RESULT, 32'hFF);
    check_registers();

    // readbacks with a bad trailer release their slots
    for (int i = 0; i < 5; i++)
      send_readback(4'h2, 24'h000310, 1, 1);
    for (int i = 0; i < 4; i++)
      send_readback(4'h6, 24'h000300, 2);
    send_write(4'hF, 24'h000330, 2);
    send_readback(4'h3, 24'h000310, 1, 1);
    send_readback(4'hF, 24'h000330, 2);
    wait_quiet();
    check_registers();
    random_traffic(24, 20, 30, 25);
    wait_quiet();
    check_registers();
  endtask

  task automatic fault_then_good(bit [3:0] mask, bit [3:0] fault_die, bit [3:0] fault, int frame, int count,
                                 bit [4:0] status_bits, string label);
    send_readback(mask, 24'h000500, count, 0, fault == FAULT_JUNK ? OUTPUT_EXACT : OUTPUT_ABORT_PREFIX,
                  fault_code(fault_die, fault, frame));
    // A silent die leaves its flush owing a start flit, which would take the
    // next command's, so only a core reset brings the die back.
    if (fault == FAULT_DROP) begin
      wait_quiet();
      expect_status(status_bits, label);
      pulse_core_reset(40.0);
      wait_link();
      apb_write(REG_RB_TIMEOUT, 300);
      status_bits = 5'b00000;
    end
    send_readback(mask, 24'h000508, 2);
    wait_quiet();
    expect_status(status_bits, label);
    clear_status();
  endtask

  // Tag wrap after an abort. Readback A to die 0 ends on a 15-flit frame
  // once every entry of die 0 was taken, so die 0's flush waits on an empty
  // ring. 255 readbacks to die 1 with a bad trailer move the tag on, and
  // readback C to die 0 gets A's tag. The flush must stop at C's start flit,
  // which a flush that compares tags discards.
  task automatic tag_wrap_after_abort(string label);
    bit [7:0] wrap_tag = model.tag;
    int waited = 0;
    send_readback(4'h1, 24'h000500, 1, 0, OUTPUT_ABORT_PREFIX, fault_code(4'h1, FAULT_SHORT, 0));
    wait_quiet();
    for (int i = 0; i < 255; i++)
      send_readback(4'h2, 24'(24'h000500 + 24'(i % 8)), 1, 1);
    send_readback(4'h1, 24'h000504, 1);
    while ((fe_queue.size() != 0 || fe_current != null || model.rb_expect.size() != 0) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("tag wrap, %s: readback C not out after %0d cycles", label, waited));
      apb_write(REG_RB_TIMEOUT, 40);
    end
    wait_quiet();
    if (model.tag != wrap_tag + 8'd1)
      fail($sformatf("bench: readback C did not get tag %0d", wrap_tag));
    expect_status(5'b00110, $sformatf("tag wrap, %s", label));
    clear_status();
  endtask

  task automatic run_rx_faults();
    set_dies(16, 100, 100, 0, 8);
    rbo_ready_percent = 100;
    send_write(4'hF, 24'h000500, 10);
    wait_quiet();

    tag_wrap_after_abort("time-out at its reset value");
    apb_write(REG_RB_TIMEOUT, 0);
    tag_wrap_after_abort("time-out off");
    apb_write(REG_RB_TIMEOUT, 300);

    fault_then_good(4'h2, 4'h2, FAULT_SHORT, 1, 3, 5'b00100, "15-flit frame");
    fault_then_good(4'h2, 4'h2, FAULT_LONG, 0, 3, 5'b00100, "17-flit frame");
    fault_then_good(4'h2, 4'h2, FAULT_DROP, 0, 2, 5'b01000, "no frames");
    fault_then_good(4'h4, 4'h4, FAULT_KIND3, 1, 2, 5'b00100, "kind 3 flit");
    fault_then_good(4'h8, 4'h8, FAULT_JUNK, 0, 2, 5'b00100, "flits before the start flit");
    fault_then_good(4'h1, 4'h1, FAULT_TRUNCATE, 1, 3, 5'b00100, "start flit inside frames");
    fault_then_good(4'h5, 4'h4, FAULT_SHORT, 0, 2, 5'b00100, "one die of two short");
    fault_then_good(4'hF, 4'h8, FAULT_DROP, 0, 1, 5'b01000, "one die of four silent");
    check_registers();

    // Two commands to each die, the first paused past the time-out. The
    // pause is kept under two time-outs, so that the second command's own
    // wait for its start flit stays short.
    apb_write(REG_RB_TIMEOUT, 300);
    for (int n = 0; n < 4; n++) begin
      send_readback(4'(1 << n), 24'h000500, 2, 0, OUTPUT_ABORT_PREFIX, fault_code(4'(1 << n), FAULT_PAUSE, 1, 3));
      send_readback(4'(1 << n), 24'h000504, 2);
      wait_quiet();
      expect_status(5'b01000, $sformatf("paused die %0d", n));
      clear_status();
    end
    send_readback(4'h3, 24'h000502, 3);
    wait_quiet();
    check_registers();

    // A die that answers only after the time-out. Its start flit and frames
    // must be flushed without an rx_error, leaving the ring empty at rest.
    die[1].start_delay_min = 700;
    die[1].start_delay_max = 700;
    send_readback(4'h2, 24'h000500, 2, 0, OUTPUT_ABORT_PREFIX);
    wait_quiet();
    die[1].start_delay_min = 0;
    die[1].start_delay_max = 8;
    expect_status(5'b01000, "late answer");
    check_registers();
    send_readback(4'h2, 24'h000506, 2);
    wait_quiet();
    expect_status(5'b01000, "readback after a late answer");
    clear_status();

    // Two readbacks to one die that both time out before it answers either.
    // The flush must pass both returns and stop at the next readback's start
    // flit. The first answer is swept across the second time-out.
    apb_write(REG_RB_TIMEOUT, 100);
    for (int n = 0; n < 4; n++)
      for (int delay = 200; delay < 216; delay++) begin
        die[n].start_delay_min = delay;
        die[n].start_delay_max = delay;
        send_readback(4'(1 << n), 24'h000500, 1, 0, OUTPUT_ABORT_PREFIX);
        send_readback(4'(1 << n), 24'h000502, 1, 0, OUTPUT_ABORT_PREFIX);
        wait_quiet();
        die[n].start_delay_min = 0;
        die[n].start_delay_max = 8;
        send_readback(4'(1 << n), 24'h000504, 1);
        wait_quiet();
        expect_status(5'b01000, $sformatf("die %0d answering %0d cycles late", n, delay));
        clear_status();
      end
    apb_write(REG_RB_TIMEOUT, 300);
    check_registers();

    // A time-out that expires as the start flit arrives. Die 1's answer is
    // swept across a time-out of 8 cycles, so that the abort falls while the
    // start flit is in the receive register, in the ring or being compared.
    // Each readback may end either way, and the next one must be complete.
    begin
      int outcomes[2] = '{0, 0};
      int aborted_before;
      bit aborted;
      for (int delay = 0; delay < 16; delay++) begin
        apb_write(REG_RB_TIMEOUT, 8);
        die[1].start_delay_min = delay;
        die[1].start_delay_max = delay;
        aborted_before = aborted_packets;
        send_readback(4'h2, 24'h000500, 2, 0, OUTPUT_EXACT_OR_PREFIX);
        wait_quiet();
        aborted = aborted_packets != aborted_before;
        outcomes[aborted]++;
        die[1].start_delay_min = 0;
        die[1].start_delay_max = 0;
        apb_write(REG_RB_TIMEOUT, 300);
        send_readback(4'h2, 24'h000506, 2);
        wait_quiet();
        expect_status({1'b0, aborted, 3'b000}, $sformatf("start flit %0d cycles late", delay));
        clear_status();
      end
      $display("time-out as the start flit arrives: %0d readbacks complete, %0d aborted", outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail($sformatf("bench: %0d readbacks complete and %0d aborted, so the sweep missed the time-out",
                       outcomes[0], outcomes[1]));
      die[1].start_delay_max = 8;
      check_registers();
    end

    // A time-out on die 0 as die 1's start flit is taken. Die 1's answer is
    // swept across the abort, so that its start flit is taken before, in or
    // after the abort cycle, and the next readback to both dies must find
    // only its own entries.
    for (int delay = 0; delay < 16; delay++) begin
      apb_write(REG_RB_TIMEOUT, 8);
      die[0].start_delay_min = 300;
      die[0].start_delay_max = 300;
      die[1].start_delay_min = delay;
      die[1].start_delay_max = delay;
      send_readback(4'h3, 24'h000500, 1, 0, OUTPUT_ABORT_PREFIX);
      wait_quiet();
      for (int n = 0; n < 2; n++) begin
        die[n].start_delay_min = 0;
        die[n].start_delay_max = 8;
      end
      apb_write(REG_RB_TIMEOUT, 300);
      send_readback(4'h3, 24'h000506, 1);
      wait_quiet();
      expect_status(5'b01000, $sformatf("die 1 answering %0d cycles into a time-out on die 0", delay));
      clear_status();
    end
    check_registers();

    // a die that ignores its return credits
    rbo_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    die[3].ignore_rx_credits = 1;
    die[3].check_rx_credits = 0;
    send_readback(4'h8, 24'h000500, 10, 0, OUTPUT_ABORT_PREFIX);
    wait_cycles(600);
    rbo_hold_until = 0;
    wait_quiet();
    begin
      bit [31:0] data;
      apb_read(REG_STATUS, data);
      if (!data[STATUS_STORE_OVERFLOW])
        fail($sformatf("STATUS %h after a ring overflow", data));
    end
    die[3].ignore_rx_credits = 0;

    // a core reset restores both credit loops
    wait_cycles(10);
    pulse_core_reset(40.0);
    die[3].check_rx_credits = 1;
    wait_link();
    send_write(4'h8, 24'h000500, 2);
    send_readback(4'h8, 24'h000500, 2);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_rb_long();
    set_dies(24, 100, 100, 0, 6);
    rbo_ready_percent = 100;
    send_write(4'h2, 24'h002000, 20);
    send_write(4'h4, 24'h003000, 9);
    send_write(4'h9, 24'h004000, 12);
    wait_quiet();

    // nine frames wrap die 2's ring
    send_readback(4'h4, 24'h003000, 9);
    wait_quiet();

    // output held longer than the time-out: no abort
    apb_write(REG_RB_TIMEOUT, 100);
    rbo_hold_until = cycle + 1500;
    send_readback(4'h2, 24'h002000, 20);
    while (out_beats.size() < 150)
      @(negedge clk_core);
    rbo_hold_until = cycle + 1500;
    wait_quiet();
    expect_status(5'b00000, "long readback with the output held");

    // End flit held back by a die without credit: no time-out either. The
    // write and three CRC checks use all 24 of die 2's credits, so the
    // readback's header and end flit wait in channel 2.
    die[2].hold_credits = 1;
    send_write(4'h4, 24'h003000, 1);
    for (int i = 0; i < 3; i++)
      send_crc_check(4'h4, random32());
    wait_cycles(100);
    send_readback(4'h4, 24'h003000, 2);
    wait_cycles(1000);
    if (die[2].balance != 0 || model.tx_expect[2].size() != 2 || model.rb_expect.size() != 1)
      fail($sformatf("bench: %0d flits wait for die 2 with %0d credits, expected the readback's two with none",
                     model.tx_expect[2].size(), die[2].balance));
    die[2].hold_credits = 0;
    wait_quiet();
    expect_status(5'b00000, "readback behind a credit stall");

    // A time-out of one cycle, set once every answer is in the rings: the
    // rings never run empty, so neither command may be aborted.
    rbo_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    send_readback(4'h2, 24'h002000, 2);
    send_readback(4'h9, 24'h004000, 2);
    wait_cycles(400);
    if (die[0].responses.size() + die[1].responses.size() + die[3].responses.size() != 0)
      fail("bench: answers still on their way with the output held");
    apb_write(REG_RB_TIMEOUT, 1);
    rbo_hold_until = 0;
    wait_quiet();
    expect_status(5'b00000, "time-out of one cycle with the answers waiting");
    apb_write(REG_RB_TIMEOUT, 100);

    rbo_ready_percent = 40;
    send_readback(4'h9, 24'h004000, 12);
    rbo_ready_percent = 100;
    wait_quiet();
    rbo_ready_percent = 70;
    send_readback(4'hF, 24'h003FFC, 10);
    send_readback(4'h2, 24'h002002, 17);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    int base_sent;
    set_dies(16, 90, 90, 0, 12);
    for (int n = 0; n < 4; n++)
      die[n].noise_while_down = 1;
    rbo_ready_percent = 70;

    // mid-write
    send_write(4'hF, 24'h000600, 12);
    while (flits_seen[1] < 60)
      @(negedge clk_core);
    #0.3;
    pulse_core_reset(40.0 + real'(random_range(0, 20)));
    wait_link();
    check_registers();
    send_write(4'hF, 24'h000600, 4);
    send_readback(4'hF, 24'h000600, 4);
    random_traffic(10);
    wait_quiet();
    check_registers();

    // mid-readback, output half sent
    send_write(4'h6, 24'h000700, 8);
    send_readback(4'h6, 24'h000700, 8);
    while (out_beats.size() < 40)
      @(negedge clk_core);
    #0.2;
    if (die[2].rx_held == 0 || die[2].responses.size() == 0)
      fail("bench: die 2 is not returning with unused return credits at the reset");
    pulse_core_reset(40.0);
    wait_link();
    send_readback(4'h6, 24'h000700, 8);
    send_readback(4'h1, 24'h000700, 2);
    wait_quiet();
    check_registers();

    // readbacks queued and die answers under way
    rbo_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    base_sent = die[3].flits_sent;
    for (int i = 0; i < 3; i++)
      send_readback(4'h8, 24'(24'h000700 + 24'(i)), 4);
    while (die[3].flits_sent < base_sent + 40)
      @(negedge clk_core);
    #0.4;
    pulse_core_reset(45.0);
    rbo_hold_until = 0;
    wait_link();
    check_registers();
    send_readback(4'h8, 24'h000700, 8);
    wait_quiet();
    check_registers();

    // A write of 8,193 frames, the fewest whose data beats pass 2^17, cut by
    // a core reset after its first three frames
    begin
      beat_q packet = random_frames(3);
      int waited = 0;
      packet.push_front(header_beat(4'h5, OP_WRITE, 24'h000800, 16'd8193));
      send(packet);
      while ((fe_current != null || fe_queue.size() != 0 || model.tx_expect[0].size() != 0 ||
              model.tx_expect[2].size() != 0) && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      if (waited >= 2000)
        fail("first frames of a long write did not leave");
      #0.3;
      pulse_core_reset(40.0);
      wait_link();
      check_registers();
    end

    // a header error is cleared by the reset
    packet_bad_header();
    wait_until_held();
    #0.1;
    pulse_core_reset(40.0);
    wait_link();
    send_write(4'h3, 24'h000800, 1);
    wait_quiet();
    check_registers();

    // an access in the first cycle after the reset ends
    fork
      pulse_core_reset(40.0);
      begin
        wait_cycles(4);
        send_write(4'hF, 24'h000900, 1);
        send_readback(4'hF, 24'h000900, 1);
      end
    join
    @(posedge clk_apb);
    apb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail("ID read right after a core reset");
    wait_quiet();
    check_registers();

    // minimum length in mid-traffic, then everything again
    random_traffic(12);
    wait_cycles(random_range(100, 400));
    #0.25;
    pulse_core_reset(40.0);
    wait_link();
    random_traffic(16);
    wait_quiet();
    check_registers();
  endtask

  task automatic packet_bad_header();
    beat_q packet = write_packet(4'h2, 24'h000010, 1, random_frames(1));
    packet[0] = corrupt_header(packet[0], HEADER_BAD_CHECK);
    send(packet, OUTPUT_EXACT, 0, 1, 1);
  endtask

  // One access with a minimum-length core reset placed at an offset from
  // its start, then the register checked for a late write.
  task automatic reset_sweep_point(real offset_ns, bit write, bit [31:0] value);
    bit [31:0] rdata;
    bit slverr;
    bit lost;
    realtime start;
    realtime finish;
    realtime fall;
    realtime rise;
    bit [31:0] expected;

    @(negedge clk_apb);
    fork
      begin
        #(60.0 + offset_ns);
        fall = $realtime;
        pulse_core_reset(40.0);
        rise = $realtime;
      end
      begin
        repeat (5) @(negedge clk_apb);
        #0.001;
        apb_transfer(write, REG_RB_TIMEOUT, value, rdata, slverr, lost);
        start = apb_start_time;
        finish = apb_end_time;
      end
    join
    if (lost)
      fail("APB transfer lost without an APB reset");
    if (!write && !slverr) begin
      expected = start > rise ? {8'h0, RB_TIMEOUT_RESET} : 32'h0000_1234;
      if (rdata !== expected)
        fail($sformatf("RB_TIMEOUT read %h at offset %0.1f ns, expected %h", rdata, offset_ns, expected));
    end
    wait_link();
    expected = (write && !slverr && finish > rise) ? {8'h0, value[23:0]} : {8'h0, RB_TIMEOUT_RESET};
    expect_register(REG_RB_TIMEOUT, expected, $sformatf("RB_TIMEOUT after a reset at offset %0.1f ns", offset_ns));
    model.rb_timeout = expected[23:0];
  endtask

  task automatic run_apb_reset();
    bit [31:0] data;
    bit slverr;
    bit lost;
    set_dies(16, 100, 100, 0, 8);
    rbo_ready_percent = 100;

    // core reset of minimum length in each cycle around a transfer
    for (int k = 0; k < 41; k++) begin
      apb_write(REG_RB_TIMEOUT, 32'h0000_1234);
      reset_sweep_point(-55.0 + 2.5 * real'(k) + 0.37, k % 2 == 0, 32'h0000_5600 + 32'(k));
    end

    // the first cycle after a core reset
    for (int k = 0; k < 2; k++) begin
      @(negedge clk_apb);
      #1.3;
      pulse_core_reset(40.0);
      @(posedge clk_apb);
      if (k == 0) begin
        apb_write(REG_RB_TIMEOUT, 32'h0000_0777);
        expect_register(REG_RB_TIMEOUT, 32'h0000_0777, "RB_TIMEOUT written right after a core reset");
      end else begin
        apb_read(REG_ID, data);
        if (data !== ID_VALUE)
          fail("ID read right after a core reset");
      end
    end
    wait_link();
    check_registers();

    // APB reset alone in each cycle of a transfer, with traffic running
    for (int k = 0; k < 12; k++) begin
      bit [31:0] old_value = {8'h0, model.rb_timeout};
      bit [31:0] value = 32'h0000_2000 + 32'(k);
      send_write(random_mask(), 24'(random_range(0, 40)), 2);
      send_readback(random_mask(), 24'(random_range(0, 40)), 1);
      @(negedge clk_apb);
      fork
        begin
          #(15.0 + 5.0 * real'(k) + 0.37);
          pulse_apb_reset(40.0);
        end
        begin
          #0.001;
          apb_transfer(1, REG_RB_TIMEOUT, value, data, slverr, lost);
        end
      join
      if (!lost && slverr)
        fail("APB write before an APB reset ended with PSLVERR");
      @(posedge clk_apb);
      apb_transfer(0, REG_RB_TIMEOUT, 0, data, slverr, lost);
      if (lost || slverr) begin
        fail("first access after an APB reset did not complete");
      end else begin
        if (data !== old_value && data !== value)
          fail($sformatf("RB_TIMEOUT %h after an APB reset, expected %h or %h", data, old_value, value));
        model.rb_timeout = data[23:0];
      end
      apb_write(REG_RB_TIMEOUT, 32'h0001_0000);
    end
    wait_quiet();
    check_registers();

    // APB reset in each cycle of a write that the master holds through it
    for (int k = 0; k < 11; k++) begin
      bit [31:0] value = 32'h0000_3000 + 32'(k);
      realtime rise;
      @(negedge clk_apb);
      fork
        begin
          #(12.5 + 5.0 * real'(k) + 0.37);
          pulse_apb_reset(40.0);
          rise = $realtime;
        end
        begin
          #0.001;
          apb_transfer(1, REG_RB_TIMEOUT, value, data, slverr, lost, 1);
        end
      join
      if (lost || slverr)
        fail($sformatf("write held through an APB reset ended %s", lost ? "cut" : "with PSLVERR"));
      else if (apb_end_time > rise - 40.0 && apb_end_time < rise)
        fail("write held through an APB reset ended inside the reset");
      expect_register(REG_RB_TIMEOUT, value, "RB_TIMEOUT after a write held through an APB reset");
    end
    apb_write(REG_RB_TIMEOUT, 32'h0001_0000);
    check_registers();

    // APB reset in mid-traffic, then the first cycle after it
    send_write(4'hF, 24'h000A00, 8);
    send_readback(4'hF, 24'h000A00, 4);
    wait_cycles(150);
    pulse_apb_reset(40.0);
    @(posedge clk_apb);
    apb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail("ID read right after an APB reset");
    wait_quiet();
    check_registers();

    // both resets together in mid-traffic, minimum and longer
    for (int k = 0; k < 2; k++) begin
      send_write(4'hF, 24'h000A10, 8);
      send_readback(4'h7, 24'h000A00, 4);
      wait_cycles(120 + 50 * k);
      #0.21;
      pulse_both_resets(40.0 + 30.0 * real'(k));
      @(posedge clk_apb);
      apb_read(REG_ID, data);
      wait_link();
      check_registers();
      random_traffic(8);
      wait_quiet();
      check_registers();
    end
  endtask

  task automatic run_reset_random();
    bit [31:0] data;
    set_dies(12, 80, 90, 0, 20);
    rbo_ready_percent = 80;
    ing_gap_percent = 10;
    for (int iteration = 0; iteration < 20; iteration++) begin
      int kind = random_range(0, 99);
      real length = random_percent(70) ? 40.0 : real'(random_range(40, 200));
      random_traffic(random_range(4, 10), 30, 10, 5);
      wait_cycles(random_range(20, 1200));
      $display("reset %0d: %s, %0.0f ns, cycle %0d", iteration, kind < 45 ? "core" : kind < 70 ? "APB" : "both",
               length, cycle);
      #(real'(random_range(0, 900)) / 1000.0);
      fork
        begin
          if (kind < 45)
            pulse_core_reset(length);
          else if (kind < 70)
            pulse_apb_reset(length);
          else
            pulse_both_resets(length);
        end
        begin
          bit slverr;
          bit lost;
          apb_transfer(0, REG_PACKETS, 0, data, slverr, lost);
        end
      join
      @(posedge clk_apb);
      apb_read(REG_ID, data);
      wait_link();
      wait_quiet();
      check_registers();
    end
  endtask

  task automatic run_regs();
    bit [31:0] data;
    bit slverr;
    bit lost;
    bit [11:0] unlisted[8] = '{12'h018, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h100, 12'h400, 12'hFFC};
    set_dies(16, 100, 100);
    rbo_ready_percent = 100;

    // reset values
    check_registers();

    // byte lanes of the address are ignored, fields are masked
    apb_write(REG_RB_TIMEOUT | 12'h2, 32'hFFFF_FFFF);
    expect_register(REG_RB_TIMEOUT | 12'h1, 32'h00FF_FFFF, "RB_TIMEOUT");
    apb_write(REG_RB_TIMEOUT, 32'h0);
    expect_register(REG_RB_TIMEOUT | 12'h3, 32'h0, "RB_TIMEOUT");
    apb_write(REG_RB_TIMEOUT, {8'hA5, RB_TIMEOUT_RESET});

    // read-only registers ignore writes
    apb_write(REG_ID, 32'h5A5A_5A5A);
    apb_write(REG_LINK, 32'h0);
    apb_write(REG_PACKETS, 32'h5A5A_5A5A);
    apb_write(REG_STATUS, 32'hFFFF_FFE0);
    for (int n = 0; n < 4; n++) begin
      apb_write(REG_FRAME + 12'(4 * n), 32'h5A5A_5A5A);
      apb_write(REG_CRC + 12'(4 * n), 32'h5A5A_5A5A);
      apb_write(REG_CREDIT + 12'(4 * n), 32'h5A5A_5A5A);
    end
    apb_write(REG_CRC_RESULT, 32'hFFFF_FFF0);
    check_registers();

    // unlisted addresses
    foreach (unlisted[i]) begin
      apb_transfer(0, unlisted[i], 0, data, slverr, lost);
      apb_transfer(1, unlisted[i], 32'hFFFF_FFFF, data, slverr, lost);
    end
    check_registers();

    // counters after traffic
    random_traffic(12, 20, 20, 20);
    wait_quiet();
    check_registers();
    clear_status();

    // outbound credit count saturates at 255
    die[3].buffer_size = 300;
    wait_cycles(400);
    expect_register(REG_CREDIT + 12'hC, 32'h0000_00FF, "CH3_CREDIT after 300 credits");
    die[3].saturate();
    send_write(4'h8, 24'h000040, 20);
    wait_quiet();
    check_registers();

    // return ring entries while the output is stopped
    rbo_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    send_readback(4'h2, 24'h000040, 2);
    wait_cycles(300);
    apb_read(REG_CREDIT + 12'h4, data);
    if (data[23:16] < 8'd26 || data[23:16] > 8'd33 || data[7:0] !== 8'(die[1].balance) || data[15:8] != 0 ||
        data[31:24] != 0)
      fail($sformatf("CH1_CREDIT %h with a readback waiting", data));
    rbo_hold_until = 0;
    wait_quiet();

    // tag wraps after 256 readback headers, bad trailers included
    for (int i = 0; i < 262; i++)
      send_readback(4'h1, 24'(i % 8), 1, i % 37 == 5);
    wait_quiet();

    // frame addresses wrap at 24 bits
    send_write(4'hA, 24'hFFFFFF, 2);
    send_readback(4'hA, 24'hFFFFFF, 2);
    wait_quiet();
    check_registers();
    clear_status();

    // time-out off, then set while the command waits
    apb_write(REG_RB_TIMEOUT, 0);
    send_readback(4'h4, 24'h000040, 1, 0, OUTPUT_ABORT_PREFIX, fault_code(4'h4, FAULT_DROP));
    wait_cycles(3000);
    if (model.rb_expect.size() != 1)
      fail("readback ended with the time-out off");
    expect_status(5'b00000, "time-out off");
    apb_write(REG_RB_TIMEOUT, 40);
    wait_quiet();
    expect_status(5'b01000, "time-out set while waiting");
    pulse_core_reset(40.0);
    wait_link();
    send_readback(4'h4, 24'h000040, 1);
    wait_quiet();
    check_registers();
  endtask

  task automatic run_random();
    set_dies(random_range(2, 20), random_range(40, 100), random_range(40, 100), 0, 30);
    for (int n = 0; n < 4; n++)
      die[n].buffer_size = random_range(1, 24);
    rbo_ready_percent = random_range(30, 100);
    ing_gap_percent = random_range(0, 30);
    apb_write(REG_RB_TIMEOUT, 3000);
    for (int round = 0; round < 12; round++) begin
      random_traffic(18, 30, 15, 8);
      if (round % 3 == 1) begin
        bit [3:0] faults[4] = '{FAULT_SHORT, FAULT_LONG, FAULT_KIND3, FAULT_JUNK};
        bit [3:0] fault = faults[random_range(0, 3)];
        bit [3:0] mask = random_mask();
        bit [3:0] faulty = mask & 4'(1 << random_range(0, 3));
        if (faulty == 0)
          faulty = mask & -mask;
        send_readback(mask, 24'(random_range(0, 40)), 2,
                      0, fault == FAULT_JUNK ? OUTPUT_EXACT : OUTPUT_ABORT_PREFIX,
                      fault_code(faulty, fault, random_range(0, 1)));
        model.status[STATUS_RX_ERROR] = 1;
        random_traffic(6, 30, 15, 8);
      end
      if (round == 5) begin
        packet_bad_header();
        wait_until_held(3000);
        apb_write(REG_STATUS, 32'h1);
      end
      wait_quiet();
      check_registers();
      clear_status();
      rbo_ready_percent = random_range(30, 100);
    end
  endtask

  // watchdog
  initial begin
    real limit_us = 200.0;
    if ($value$plusargs("watchdog_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
    finish_bench();
  end

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void check_model();
    beat_q beats;
    if (crc32(beats) != 32'hFFFFFFFF)
      fail("model: crc() of no beats");
    beats.push_back(128'h0);
    if (crc32(beats) != 32'h552D22C8)
      fail("model: crc(128'h0)");
  endfunction

  // one process per run keeps each one's code apart
  bit test_running = 0;

  initial begin
    wait (test_running);
    if (test_name == "workload") begin
      run_workload();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "broadcast") begin
      run_broadcast();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "stall") begin
      run_stall();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "header") begin
      run_header();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "crc") begin
      run_crc();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "rx_faults") begin
      run_rx_faults();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "rb_long") begin
      run_rb_long();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "core_reset") begin
      run_core_reset();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "reset_random") begin
      run_reset_random();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "regs") begin
      run_regs();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "random") begin
      run_random();
      test_running = 0;
    end
  end

  initial begin
    wait (test_running);
    case (test_name)
      "workload", "broadcast", "stall", "header", "crc", "rx_faults", "rb_long", "core_reset", "apb_reset", "reset_random", "regs", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_running = 0;
      end
    endcase
  end

  // test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("max_errors=%d", max_errors))
      print_limit = max_errors;
    random_seed(seed);
    model = new();
    for (int n = 0; n < 4; n++)
      die[n] = new(n);
    for (int i = 0; i < 5; i++) begin
      write_first[i] = -1;
      write_last[i] = -1;
    end
    check_model();

    // both resets at their minimum length
    core_fall.push_back(0.0);
    #40.0;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    core_rise.push_back($realtime);
    bench_started = 1;
    wait_link();

    $display("test %s seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    test_running = 1;
    while (test_running)
      @(negedge clk_core);
    wait_quiet();
    $display("%0d output packets (%0d aborted), flits %0d %0d %0d %0d, %0d cycles", output_packets, aborted_packets,
             flits_seen[0], flits_seen[1], flits_seen[2], flits_seen[3], cycle);
    $display("%0d APB transfers (%0d PSLVERR, %0d cut), %0d output stall cycles, %0d credit or queue stall cycles",
             apb_transfers, apb_errors, apb_lost, rbo_stall_cycles, credit_stall_cycles);
    finish_bench();
  end

endmodule
