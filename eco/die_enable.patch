diff -ruN a/model/cdist_ref_pkg.sv b/model/cdist_ref_pkg.sv
--- a/model/cdist_ref_pkg.sv
+++ b/model/cdist_ref_pkg.sv
@@ -31,12 +31,14 @@
   localparam bit [11:0] REG_RB_TIMEOUT = 12'h00C;
   localparam bit [11:0] REG_CRC_RESULT = 12'h010;
   localparam bit [11:0] REG_PACKETS = 12'h014;
+  localparam bit [11:0] REG_DIE_ENABLE = 12'h018;
   localparam bit [11:0] REG_FRAME = 12'h020;
   localparam bit [11:0] REG_CRC = 12'h030;
   localparam bit [11:0] REG_CREDIT = 12'h040;
 
-  localparam bit [31:0] ID_VALUE = 32'h43440001;
+  localparam bit [31:0] ID_VALUE = 32'h43440002;
   localparam bit [23:0] RB_TIMEOUT_RESET = 24'h010000;
+  localparam bit [3:0] DIE_ENABLE_RESET = 4'hF;
 
   localparam int STATUS_HEADER_ERROR = 0;
   localparam int STATUS_TRAILER_ERROR = 1;
@@ -368,6 +370,7 @@
     bit [23:0] frame_counter[4];
     crc_domain domain[4];
     bit [7:0] tag;
+    bit [3:0] die_enable;
 
     // frame contents the dies hold
     frame_store shadow[4];
@@ -408,6 +411,7 @@
       crc_match = '0;
       packets = '0;
       tag = '0;
+      die_enable = DIE_ENABLE_RESET;
       framing = FRAMING_HEADER;
       clear_pending = 0;
       readbacks_open = 0;
@@ -467,6 +471,8 @@
       case (framing)
         FRAMING_HEADER: begin
           verdict = header_status(beat);
+          if (verdict == HEADER_GOOD && (beat[3:0] & die_enable) == 4'h0)
+            verdict = HEADER_EMPTY_MASK;
           if (verdict != HEADER_GOOD) begin
             status[STATUS_HEADER_ERROR] = 1;
             framing = FRAMING_DISCARD;
@@ -475,6 +481,10 @@
             bad_headers++;
             return;
           end
+          if ((beat[3:0] & ~die_enable) != 4'h0) begin
+            accept_cut_header(beat, cycle, beat_options);
+            return;
+          end
           header = beat;
           options = beat_options;
           packet_id++;
@@ -555,6 +565,38 @@
       endcase
     endfunction
 
+    // A good header that names a disabled channel. The packet goes on with
+    // the mask cut to the enabled channels, and the header flit still
+    // carries the beat as it came in.
+    function void accept_cut_header(beat_t beat, longint cycle, packet_options beat_options);
+      bit [3:0] mask = beat[3:0] & die_enable;
+      header = beat;
+      header[3:0] = mask;
+      options = beat_options;
+      packet_id++;
+      packet_crc = crc32_update(CRC_INIT, beat);
+      packet_tag = 0;
+      if (beat[5:4] == OP_READBACK) begin
+        packet_tag = tag;
+        tag++;
+        readbacks_open++;
+      end
+      for (int n = 0; n < 4; n++)
+        if (mask[n])
+          push_flit(n, TX_HEADER, header_flit_data(beat, packet_tag), cycle, 0, beat[5:4] == OP_READBACK);
+      if (beat[5:4] == OP_WRITE) begin
+        data_left = BEATS_PER_FRAME * int'(beat[47:32]);
+        data_index = 0;
+        write_data.delete();
+        for (int n = 0; n < 4; n++)
+          if (mask[n])
+            frame_counter[n] = beat[31:8];
+        framing = FRAMING_DATA;
+      end else begin
+        framing = FRAMING_TRAILER;
+      end
+    endfunction
+
     function void push_command();
       rb_command command = new();
       command.die_mask = header[3:0];
@@ -580,6 +622,8 @@
         return {24'h0, crc_match, crc_checked};
       if (word == REG_PACKETS)
         return packets;
+      if (word == REG_DIE_ENABLE)
+        return {28'h0, die_enable};
       for (int n = 0; n < 4; n++) begin
         if (word == REG_FRAME + 12'(4 * n))
           return {8'h0, frame_counter[n]};
@@ -591,6 +635,8 @@
 
     function bit register_listed(bit [11:0] address);
       bit [11:0] word = {address[11:2], 2'b00};
+      if (word == REG_DIE_ENABLE)
+        return 1;
       return word <= REG_PACKETS || (word >= REG_FRAME && word <= REG_CREDIT + 12'hC);
     endfunction
 
@@ -608,6 +654,8 @@
         rb_timeout = data[23:0];
       if (word == REG_CRC_RESULT)
         crc_checked = crc_checked & ~data[3:0];
+      if (word == REG_DIE_ENABLE)
+        die_enable = data[3:0];
     endfunction
   endclass
 
diff -ruN a/rtl/cdist.sv b/rtl/cdist.sv
--- a/rtl/cdist.sv
+++ b/rtl/cdist.sv
@@ -112,6 +112,7 @@
   logic         header_error_clear;
   logic         trailer_error_pulse;
   logic         packet_pulse;
+  logic [3:0]   die_enable;
 
   cdist_ingress u_ingress (
     .clk(clk_core),
@@ -130,7 +131,8 @@
     .header_error(header_error),
     .header_error_clear(header_error_clear),
     .trailer_error_pulse(trailer_error_pulse),
-    .packet_pulse(packet_pulse)
+    .packet_pulse(packet_pulse),
+    .die_enable(die_enable)
   );
 
   // Hub
@@ -357,7 +359,8 @@
     .request_data(request_data),
     .acknowledge(acknowledge),
     .response_data(response_data),
-    .response_error(response_error)
+    .response_error(response_error),
+    .die_enable(die_enable)
   );
 
   cdist_regs u_regs (
@@ -385,7 +388,8 @@
     .rx_timeout_pulse(rx_timeout_pulse),
     .store_overflow_pulse(store_overflow_pulse),
     .ring_count(ring_count),
-    .rb_timeout(rb_timeout)
+    .rb_timeout(rb_timeout),
+    .die_enable(die_enable)
   );
 
 endmodule
diff -ruN a/rtl/cdist_apb.sv b/rtl/cdist_apb.sv
--- a/rtl/cdist_apb.sv
+++ b/rtl/cdist_apb.sv
@@ -25,7 +25,8 @@
   output logic [23:0] request_data,
   input  logic        acknowledge,
   input  logic [31:0] response_data,
-  input  logic        response_error
+  input  logic        response_error,
+  input  logic [3:0]  die_enable
 );
 
   typedef enum logic [2:0] {
@@ -116,6 +117,23 @@
     request_data <= pwdata;
   end
 
+  // Revision 1.3 registers, answered on this side
+  // DIE_ENABLE reads back here and the ID's version bits change here, because
+  // the core's read multiplexer carries the slowest paths of the register
+  // file and a metal-only change can't reach into it. DIE_ENABLE is written
+  // only by APB, so it stands still while any transfer is under way.
+  logic        id_read;
+  logic        die_enable_read;
+  logic [31:0] response_value;
+  logic        response_fault;
+
+  assign id_read = request_address == 10'h000;
+  assign die_enable_read = request_address == 10'h006;
+  assign response_value[31:2] = response_data[31:2] | {28'b0, die_enable[3:2] & {2{die_enable_read}}};
+  assign response_value[1] = response_data[1] | id_read | (die_enable[1] & die_enable_read);
+  assign response_value[0] = (response_data[0] & ~id_read) | (die_enable[0] & die_enable_read);
+  assign response_fault = response_error & ~die_enable_read;
+
   // Transfer sequence
   logic pslverr_q;
 
@@ -156,8 +174,8 @@
             state <= DONE;
             request <= 1'b0;
             pready <= 1'b1;
-            pslverr_q <= response_error;
-            prdata <= response_data;
+            pslverr_q <= response_fault;
+            prdata <= response_value;
           end
         end
         REJECT: begin
diff -ruN a/rtl/cdist_ingress.sv b/rtl/cdist_ingress.sv
--- a/rtl/cdist_ingress.sv
+++ b/rtl/cdist_ingress.sv
@@ -28,7 +28,8 @@
   output logic         header_error,
   input  logic         header_error_clear,
   output logic         trailer_error_pulse,
-  output logic         packet_pulse
+  output logic         packet_pulse,
+  input  logic [3:0]   die_enable
 );
 
   // A trailer is held with kind FLIT_END_GOOD until its CRC is compared.
@@ -128,7 +129,9 @@
   assign ing_ready = ready_q;
 
   // header fields
-  assign edge_die_mask = edge_data[3:0];
+  // The die mask is cut to the enabled channels here, so that the header
+  // check, the packet's mask and every later step see the same value.
+  assign edge_die_mask = edge_data[3:0] & die_enable;
   assign edge_opcode = edge_data[5:4];
   assign edge_frame_count = edge_data[47:32];
   assign edge_header_check = edge_data[127:96];
diff -ruN a/rtl/cdist_regs.sv b/rtl/cdist_regs.sv
--- a/rtl/cdist_regs.sv
+++ b/rtl/cdist_regs.sv
@@ -40,7 +40,10 @@
   input  logic             rx_timeout_pulse,
   input  logic             store_overflow_pulse,
   input  logic [3:0][7:0]  ring_count,
-  output logic [23:0]      rb_timeout
+  output logic [23:0]      rb_timeout,
+
+  // ingress and APB slave
+  output logic [3:0]       die_enable
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4344_0001;
@@ -215,6 +218,26 @@
     end
   end
 
+  // Die enable
+  // Written from the held APB command in the access cycle, not from its
+  // captured copy, whose fan-out feeds the read multiplexer, the slowest
+  // paths of this unit. The register sits on the ungated clock with a
+  // synchronous reset and the write as a multiplexer, so that spare cells
+  // can hold it in a metal-only change. The APB slave reads it back.
+  localparam logic [9:0] ADDRESS_DIE_ENABLE = 10'h006;
+
+  logic die_enable_write;
+
+  assign die_enable_write = access & request_write & (request_address == ADDRESS_DIE_ENABLE);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      die_enable <= 4'hF;
+    end else if (die_enable_write) begin
+      die_enable <= request_data[3:0];
+    end
+  end
+
   // Response for clk_apb
   logic response_clk;
 
diff -ruN a/tb/cdist_tb.sv b/tb/cdist_tb.sv
--- a/tb/cdist_tb.sv
+++ b/tb/cdist_tb.sv
@@ -2041,7 +2041,7 @@
     bit [31:0] data;
     bit slverr;
     bit lost;
-    bit [11:0] unlisted[8] = '{12'h018, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h100, 12'h400, 12'hFFC};
+    bit [11:0] unlisted[8] = '{12'h058, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h100, 12'h400, 12'hFFC};
     set_dies(16, 100, 100);
     rbo_ready_percent = 100;
 
@@ -2164,6 +2164,344 @@
     end
   endtask
 
+  // Die enable, revision 1.3
+
+  // wait for a packet's header
+  task automatic wait_header(int packet_id, int limit = 2000);
+    int waited = 0;
+    while (model.packet_id < packet_id && waited < limit) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (waited >= limit)
+      fail($sformatf("bench: header of packet %0d not taken", packet_id));
+  endtask
+
+  task automatic die_enable_registers();
+    bit [31:0] data;
+    bit slverr;
+    bit lost;
+
+    // reset value, reserved bits and byte lanes
+    expect_register(REG_DIE_ENABLE, 32'h0000_000F, "DIE_ENABLE at reset");
+    apb_write(REG_DIE_ENABLE, 32'hFFFF_FFF0);
+    expect_register(REG_DIE_ENABLE, 32'h0, "DIE_ENABLE with only reserved bits written");
+    apb_write(REG_DIE_ENABLE | 12'h3, 32'h8000_000A);
+    expect_register(REG_DIE_ENABLE | 12'h2, 32'h0000_000A, "DIE_ENABLE");
+    for (int n = 0; n < 4; n++) begin
+      apb_write(REG_DIE_ENABLE, 32'h5A5A_5A50 | 32'(1 << n));
+      expect_register(REG_DIE_ENABLE | 12'h1, 32'(1 << n), "DIE_ENABLE");
+    end
+    apb_write(REG_DIE_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_DIE_ENABLE, 32'h0000_000F, "DIE_ENABLE");
+
+    // listed, other registers unchanged
+    apb_write(REG_DIE_ENABLE, 32'h0000_0005);
+    apb_transfer(0, REG_DIE_ENABLE, 0, data, slverr, lost);
+    if (slverr || lost || data !== 32'h0000_0005)
+      fail($sformatf("DIE_ENABLE read gave %h, PSLVERR %b", data, slverr));
+    check_registers();
+
+    // APB reset, then core reset
+    pulse_apb_reset(40.0);
+    @(posedge clk_apb);
+    expect_register(REG_DIE_ENABLE, 32'h0000_0005, "DIE_ENABLE after an APB reset");
+    pulse_core_reset(40.0);
+    wait_link();
+    expect_register(REG_DIE_ENABLE, 32'h0000_000F, "DIE_ENABLE after a core reset");
+    send_write(4'hF, 24'h000080, 1);
+    send_readback(4'hF, 24'h000080, 1);
+    send_crc_check(4'hF, random32());
+    wait_quiet();
+    check_registers();
+  endtask
+
+  // every enable value
+  task automatic die_enable_broadcast();
+    bit [3:0] mask;
+    set_dies(16, 90, 100, 0, 40);
+    ing_gap_percent = 10;
+    rbo_ready_percent = 100;
+
+    for (int enable = 1; enable < 15; enable++) begin
+      apb_write(REG_DIE_ENABLE, 32'(enable));
+      send_write(4'hF, 24'(24'h000100 + 24'(enable * 4)), 2);
+      send_readback(4'hF, 24'(24'h000100 + 24'(enable * 4)), 2);
+      send_crc_check(4'hF, random32());
+      mask = random_mask();
+      if ((mask & 4'(enable)) == 4'h0)
+        mask = 4'hF;
+      send_write(mask, 24'(24'h000102 + 24'(enable * 4)), 1);
+      send_readback(mask, 24'(24'h000100 + 24'(enable * 4)), 3);
+      wait_quiet();
+      expect_register(REG_DIE_ENABLE, 32'(enable), "DIE_ENABLE");
+    end
+    check_registers();
+
+    // dies answer in reverse channel order
+    for (int n = 0; n < 4; n++) begin
+      die[n].start_delay_min = (3 - n) * 50;
+      die[n].start_delay_max = (3 - n) * 50;
+    end
+    apb_write(REG_DIE_ENABLE, 32'hD);
+    send_readback(4'hF, 24'h000104, 2);
+    send_readback(4'h7, 24'h000108, 1);
+    wait_quiet();
+    apb_write(REG_DIE_ENABLE, 32'hF);
+    send_readback(4'hF, 24'h000104, 2);
+    wait_quiet();
+    check_registers();
+  endtask
+
+  // masks cut to zero
+  task automatic die_enable_header();
+    beat_q packet;
+    beat_q follow;
+    bit [1:0] opcodes[3] = '{OP_WRITE, OP_READBACK, OP_CRC_CHECK};
+    set_dies(16, 100, 100);
+    rbo_ready_percent = 100;
+    ing_gap_percent = 0;
+
+    apb_write(REG_DIE_ENABLE, 32'h3);
+    foreach (opcodes[k]) begin
+      send_write(4'h3, 24'(random_range(0, 30)), 1);
+      case (opcodes[k])
+        OP_WRITE: packet = write_packet(4'hC, 24'h000090, 2, random_frames(2));
+        OP_READBACK: packet = readback_packet(4'h4, 24'h000090, 1);
+        default: packet = crc_check_packet(4'h8, random32());
+      endcase
+      if (header_status(packet[0]) != HEADER_GOOD)
+        fail("bench: header with a disabled mask not good before the cut");
+      follow = write_packet(4'h1, 24'h0000A0, 1, random_frames(1));
+      packet.insert(1, follow[0]);
+      packet.insert(2, header_beat(4'h2, OP_READBACK, 24'h000090, 1));
+      send(packet, OUTPUT_EXACT, 0, 1, 1);
+
+      // traffic behind, cut after the clear
+      send_write(4'hF, 24'h0000B0, 1);
+      send_readback(4'h7, 24'h0000B0, 1);
+      wait_until_held();
+      wait_cycles(100);
+      if (model.tx_expect[0].size() + model.tx_expect[1].size() + model.tx_expect[2].size() +
+          model.tx_expect[3].size() != 0)
+        fail("flits still due while the header error holds");
+      expect_status(5'b00001, $sformatf("after opcode %0d to disabled channels", opcodes[k]));
+      clear_status();
+      wait_quiet();
+      check_registers();
+    end
+
+    // no channel enabled
+    apb_write(REG_DIE_ENABLE, 32'h0);
+    send(write_packet(4'hF, 24'h0000C0, 1, random_frames(1)), OUTPUT_EXACT, 0, 1, 1);
+    send_readback(4'hF, 24'h0000C0, 1);
+    wait_until_held();
+    wait_cycles(50);
+    expect_status(5'b00001, "with no channel enabled");
+    apb_write(REG_DIE_ENABLE, 32'hF);
+    clear_status();
+    wait_quiet();
+    check_registers();
+  endtask
+
+  // CRC domain of a disabled die
+  task automatic die_enable_crc();
+    beat_q data;
+    set_dies(16, 100, 100, 0, 10);
+    rbo_ready_percent = 100;
+
+    // start every domain afresh
+    send_crc_check(4'hF, random32());
+    wait_quiet();
+    apb_write(REG_CRC_RESULT, 32'hF);
+    clear_status();
+
+    apb_write(REG_DIE_ENABLE, 32'hB);
+    data = random_frames(2);
+    send(write_packet(4'hF, 24'h000340, 2, data));
+    send_crc_check(4'hF, crc32(data), 1);
+    send_crc_check(4'hF, crc32(data));
+    wait_quiet();
+    if (model.crc_checked !== 4'hB || (model.crc_match & 4'hB) !== 4'hB)
+      fail($sformatf("model: check with die 2 disabled gave checked %b match %b", model.crc_checked,
+                     model.crc_match));
+    expect_status(5'b00010, "CRC check with die 2 disabled");
+    check_registers();
+
+    // die 2's domain untouched
+    apb_write(REG_DIE_ENABLE, 32'hF);
+    send_readback(4'h4, 24'h000340, 2);
+    send_crc_check(4'h4, CRC_INIT);
+    wait_quiet();
+    if (model.crc_match[2] !== 1'b1)
+      fail("model: die 2's domain moved while it was disabled");
+    check_registers();
+    clear_status();
+  endtask
+
+  // die enable written under traffic
+  task automatic die_enable_stall();
+    int packet_id;
+    int base_flits;
+    set_dies(16, 100, 100);
+    rbo_ready_percent = 100;
+    ing_gap_percent = 0;
+
+    // packet under way
+    packet_id = model.packet_id + 1;
+    send_write(4'hF, 24'h000700, 16, 0, 0, 1);
+    wait_header(packet_id);
+    apb_write(REG_DIE_ENABLE, 32'h5);
+    if (model.packet_id != packet_id || model.framing != FRAMING_DATA)
+      fail("bench: the write ended before the DIE_ENABLE write");
+    send_write(4'hF, 24'h000710, 1);
+    send_readback(4'hF, 24'h000700, 2);
+    send_crc_check(4'hF, random32());
+    wait_quiet();
+    check_registers();
+    apb_write(REG_DIE_ENABLE, 32'hF);
+
+    for (int trial = 0; trial < 8; trial++)
+      die_enable_sweep(trial);
+
+    // disabled die without credits
+    die[3].buffer_size = 0;
+    pulse_core_reset(40.0);
+    wait_link();
+    if (die[3].balance != 0)
+      fail("bench: die 3 gave credits");
+    base_flits = flits_seen[3];
+    apb_write(REG_DIE_ENABLE, 32'h7);
+    send_write(4'hF, 24'h000720, 4);
+    send_readback(4'hF, 24'h000720, 2);
+    send_crc_check(4'hF, random32());
+    send_write(4'hF, 24'h000724, 2);
+    wait_quiet(3000);
+    check_registers();
+    if (flits_seen[3] != base_flits)
+      fail("a flit went to die 3 with no credit");
+
+    die[3].buffer_size = 16;
+    apb_write(REG_DIE_ENABLE, 32'hF);
+    wait_quiet();
+
+    // With the readback queue full and the output stopped, the fifth
+    // readback header waits at the hub. It was decoded with channel 3
+    // enabled and keeps it, and the packets queued after the write are cut
+    // but wait behind it.
+    rbo_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    for (int i = 0; i < 4; i++)
+      send_readback(4'h1, 24'(24'h000720 + 24'(i)), 1);
+    packet_id = model.packet_id + 5;
+    send_readback(4'h9, 24'h000724, 2);
+    wait_header(packet_id);
+    wait_cycles(20);
+    base_flits = flits_seen[0];
+    apb_write(REG_DIE_ENABLE, 32'h7);
+    send_write(4'hF, 24'h000728, 1);
+    send_crc_check(4'hF, random32());
+    wait_cycles(100);
+    if (flits_seen[0] != base_flits)
+      fail("a flit passed the readback header waiting at the hub");
+    rbo_hold_until = 0;
+    wait_quiet();
+    check_registers();
+    apb_write(REG_DIE_ENABLE, 32'hF);
+  endtask
+
+  // The core cycle of a write can't be seen at the ports, so a stream of
+  // CRC checks with bad trailers runs through a write from 0xF to 0x7.
+  // Channel 3 must see a whole prefix of the stream that ends inside the
+  // transfer. The model takes the write only at its end, so the flits it
+  // still holds for channel 3 afterwards are the cut ones and are dropped.
+  task automatic die_enable_sweep(int trial);
+    longint header_cycle[int];
+    longint select_cycle = -1;
+    longint ready_cycle = -1;
+    int first_id = model.packet_id + 1;
+    int last_id = model.packet_id + 64;
+    int cut_id = -1;
+
+    @(negedge clk_apb);
+    wait_cycles(trial);
+    for (int i = 0; i < 64; i++)
+      send_crc_check(4'h9, random32(), 1);
+    repeat (3)
+      @(negedge clk_apb);
+    fork
+      apb_write(REG_DIE_ENABLE, 32'h7);
+      begin
+        wait (apb_psel === 1'b1);
+        select_cycle = cycle;
+        wait (apb_pready === 1'b1);
+        ready_cycle = cycle;
+      end
+      begin
+        while (model.packet_id < last_id || model.tx_expect[0].size() != 0) begin
+          foreach (model.tx_expect[0][i])
+            if (model.tx_expect[0][i].kind == TX_HEADER)
+              header_cycle[model.tx_expect[0][i].packet_id] = model.tx_expect[0][i].accept_cycle;
+          @(negedge clk_core);
+        end
+      end
+    join
+    wait_cycles(20);
+
+    if (model.tx_expect[3].size() != 0)
+      cut_id = model.tx_expect[3][0].packet_id;
+    if (cut_id < 0)
+      fail($sformatf("sweep %0d: DIE_ENABLE write did not take effect in the stream", trial));
+    else if (cut_id <= first_id || !header_cycle.exists(cut_id) || !header_cycle.exists(cut_id - 1))
+      fail($sformatf("sweep %0d: stream began after the write took effect", trial));
+    else begin
+      if (header_cycle[cut_id] < select_cycle)
+        fail($sformatf("sweep %0d: header of cycle %0d cut, transfer began in cycle %0d", trial,
+                       header_cycle[cut_id], select_cycle));
+      if (header_cycle[cut_id - 1] > ready_cycle)
+        fail($sformatf("sweep %0d: header of cycle %0d not cut, apb_pready rose in cycle %0d", trial,
+                       header_cycle[cut_id - 1], ready_cycle));
+      $display("sweep %0d: transfer cycles %0d to %0d, last header kept %0d, first cut %0d", trial, select_cycle,
+               ready_cycle, header_cycle[cut_id - 1], header_cycle[cut_id]);
+    end
+    if (!header_cycle.exists(last_id) || header_cycle[last_id] <= ready_cycle)
+      fail($sformatf("sweep %0d: stream ended before the transfer", trial));
+    model.tx_expect[3].delete();
+    wait_quiet();
+    expect_status(5'b00010, $sformatf("sweep %0d", trial));
+    clear_status();
+    apb_write(REG_DIE_ENABLE, 32'hF);
+  endtask
+
+  // late answer from a disabled die
+  task automatic die_enable_flush();
+    set_dies(16, 100, 100, 0, 8);
+    rbo_ready_percent = 100;
+    apb_write(REG_RB_TIMEOUT, 300);
+    clear_status();
+
+    die[1].start_delay_min = 700;
+    die[1].start_delay_max = 700;
+    send_readback(4'h2, 24'h000500, 2, 0, OUTPUT_ABORT_PREFIX);
+    wait_cycles(60);
+    apb_write(REG_DIE_ENABLE, 32'hD);
+    wait_quiet();
+    die[1].start_delay_min = 0;
+    die[1].start_delay_max = 8;
+    expect_status(5'b01000, "late answer from a disabled die");
+    check_registers();
+    clear_status();
+
+    // die 1 left out of a broadcast, then back in
+    send_readback(4'hF, 24'h000504, 2);
+    wait_quiet();
+    apb_write(REG_DIE_ENABLE, 32'hF);
+    send_readback(4'h2, 24'h000506, 2);
+    send_readback(4'hF, 24'h000500, 1);
+    wait_quiet();
+    expect_status(5'b00000, "readback after die 1 came back");
+    check_registers();
+  endtask
+
   // watchdog
   initial begin
     real limit_us = 200.0;
@@ -2206,6 +2544,7 @@
     wait (test_running);
     if (test_name == "broadcast") begin
       run_broadcast();
+      die_enable_broadcast();
       test_running = 0;
     end
   end
@@ -2214,6 +2553,7 @@
     wait (test_running);
     if (test_name == "stall") begin
       run_stall();
+      die_enable_stall();
       test_running = 0;
     end
   end
@@ -2222,6 +2562,7 @@
     wait (test_running);
     if (test_name == "header") begin
       run_header();
+      die_enable_header();
       test_running = 0;
     end
   end
@@ -2230,6 +2571,7 @@
     wait (test_running);
     if (test_name == "crc") begin
       run_crc();
+      die_enable_crc();
       test_running = 0;
     end
   end
@@ -2238,6 +2580,7 @@
     wait (test_running);
     if (test_name == "rx_faults") begin
       run_rx_faults();
+      die_enable_flush();
       test_running = 0;
     end
   end
@@ -2278,6 +2621,7 @@
     wait (test_running);
     if (test_name == "regs") begin
       run_regs();
+      die_enable_registers();
       test_running = 0;
     end
   end
