// Baku-CDIST configuration distributor. Packets from the front end are
// checked and decoded at the ingress, fanned out by the hub to four channels,
// and readback frames returning on those channels are reordered in the store
// and sent back by the merge unit. Control and status sit in the register
// file, reached over APB from its own clock domain.
module cdist #(
  parameter int SKID_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,

  // readback output
  output logic         rbo_valid,
  input  logic         rbo_ready,
  output logic [127:0] rbo_data,
  output logic         rbo_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // channel 0
  output logic         ch0_tx_valid,
  output logic [1:0]   ch0_tx_kind,
  output logic [127:0] ch0_tx_data,
  input  logic         ch0_tx_credit,
  output logic         ch0_link_up,
  input  logic         ch0_rx_valid,
  input  logic [1:0]   ch0_rx_kind,
  input  logic [127:0] ch0_rx_data,
  output logic         ch0_rx_credit,

  // channel 1
  output logic         ch1_tx_valid,
  output logic [1:0]   ch1_tx_kind,
  output logic [127:0] ch1_tx_data,
  input  logic         ch1_tx_credit,
  output logic         ch1_link_up,
  input  logic         ch1_rx_valid,
  input  logic [1:0]   ch1_rx_kind,
  input  logic [127:0] ch1_rx_data,
  output logic         ch1_rx_credit,

  // channel 2
  output logic         ch2_tx_valid,
  output logic [1:0]   ch2_tx_kind,
  output logic [127:0] ch2_tx_data,
  input  logic         ch2_tx_credit,
  output logic         ch2_link_up,
  input  logic         ch2_rx_valid,
  input  logic [1:0]   ch2_rx_kind,
  input  logic [127:0] ch2_rx_data,
  output logic         ch2_rx_credit,

  // channel 3
  output logic         ch3_tx_valid,
  output logic [1:0]   ch3_tx_kind,
  output logic [127:0] ch3_tx_data,
  input  logic         ch3_tx_credit,
  output logic         ch3_link_up,
  input  logic         ch3_rx_valid,
  input  logic [1:0]   ch3_rx_kind,
  input  logic [127:0] ch3_rx_data,
  output logic         ch3_rx_credit,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  assign scan_out = '0;

  // Resets
  logic rst_core;
  logic rst_apb;

  cdist_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(rst_core)
  );

  cdist_reset_sync u_apb_reset_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .rst(rst_apb)
  );

  // Ingress
  logic         beat_valid;
  logic         beat_ready;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;
  logic [31:0]  beat_data_term;
  logic [3:0]   beat_die_mask;
  logic [1:0]   beat_opcode;
  logic         header_error;
  logic         header_error_clear;
  logic         trailer_error_pulse;
  logic         packet_pulse;

  cdist_ingress u_ingress (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_kind(beat_kind),
    .beat_data(beat_data),
    .beat_data_term(beat_data_term),
    .beat_die_mask(beat_die_mask),
    .beat_opcode(beat_opcode),
    .header_error(header_error),
    .header_error_clear(header_error_clear),
    .trailer_error_pulse(trailer_error_pulse),
    .packet_pulse(packet_pulse)
  );

  // Hub
  logic [3:0]       channel_space;
  logic [3:0]       flit_push;
  logic [1:0]       flit_kind;
  logic [127:0]     flit_data;
  logic             rb_slot_free;
  logic             rb_reserve;
  logic             rb_commit;
  logic             rb_release;
  logic [3:0]       rb_cmd_mask;
  logic [23:0]      rb_cmd_addr;
  logic [15:0]      rb_cmd_count;
  logic [7:0]       rb_cmd_tag;
  logic [3:0][31:0] committed_crc;
  logic [3:0]       crc_check_done;
  logic [3:0]       crc_check_match;

  cdist_hub u_hub (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_kind(beat_kind),
    .beat_data(beat_data),
    .beat_data_term(beat_data_term),
    .beat_die_mask(beat_die_mask),
    .beat_opcode(beat_opcode),
    .channel_space(channel_space),
    .flit_push(flit_push),
    .flit_kind(flit_kind),
    .flit_data(flit_data),
    .rb_slot_free(rb_slot_free),
    .rb_reserve(rb_reserve),
    .rb_commit(rb_commit),
    .rb_release(rb_release),
    .rb_cmd_mask(rb_cmd_mask),
    .rb_cmd_addr(rb_cmd_addr),
    .rb_cmd_count(rb_cmd_count),
    .rb_cmd_tag(rb_cmd_tag),
    .committed_crc(committed_crc),
    .crc_check_done(crc_check_done),
    .crc_check_match(crc_check_match)
  );

  // Channel pins gathered by channel number
  logic [3:0]        tx_valid;
  logic [3:0][1:0]   tx_kind;
  logic [3:0][127:0] tx_data;
  logic [3:0]        tx_credit;
  logic [3:0]        link_up;
  logic [3:0]        rx_valid;
  logic [3:0][1:0]   rx_kind;
  logic [3:0][127:0] rx_data;
  logic [3:0]        rx_credit;

  assign ch0_tx_valid = tx_valid[0];
  assign ch0_tx_kind = tx_kind[0];
  assign ch0_tx_data = tx_data[0];
  assign tx_credit[0] = ch0_tx_credit;
  assign ch0_link_up = link_up[0];
  assign rx_valid[0] = ch0_rx_valid;
  assign rx_kind[0] = ch0_rx_kind;
  assign rx_data[0] = ch0_rx_data;
  assign ch0_rx_credit = rx_credit[0];

  assign ch1_tx_valid = tx_valid[1];
  assign ch1_tx_kind = tx_kind[1];
  assign ch1_tx_data = tx_data[1];
  assign tx_credit[1] = ch1_tx_credit;
  assign ch1_link_up = link_up[1];
  assign rx_valid[1] = ch1_rx_valid;
  assign rx_kind[1] = ch1_rx_kind;
  assign rx_data[1] = ch1_rx_data;
  assign ch1_rx_credit = rx_credit[1];

  assign ch2_tx_valid = tx_valid[2];
  assign ch2_tx_kind = tx_kind[2];
  assign ch2_tx_data = tx_data[2];
  assign tx_credit[2] = ch2_tx_credit;
  assign ch2_link_up = link_up[2];
  assign rx_valid[2] = ch2_rx_valid;
  assign rx_kind[2] = ch2_rx_kind;
  assign rx_data[2] = ch2_rx_data;
  assign ch2_rx_credit = rx_credit[2];

  assign ch3_tx_valid = tx_valid[3];
  assign ch3_tx_kind = tx_kind[3];
  assign ch3_tx_data = tx_data[3];
  assign tx_credit[3] = ch3_tx_credit;
  assign ch3_link_up = link_up[3];
  assign rx_valid[3] = ch3_rx_valid;
  assign rx_kind[3] = ch3_rx_kind;
  assign rx_data[3] = ch3_rx_data;
  assign ch3_rx_credit = rx_credit[3];

  // Channels
  logic [3:0]        rx_flit_valid;
  logic [3:0][1:0]   rx_flit_kind;
  logic [3:0][127:0] rx_flit_data;
  logic [3:0]        rx_credit_pulse;
  logic [3:0]        link_up_int;
  logic [3:0]        tx_idle;
  logic [3:0][23:0]  frame_addr;
  logic [3:0][7:0]   tx_credits;

  for (genvar n = 0; n < 4; n++) begin : g_channel
    cdist_channel #(
      .SKID_DEPTH(SKID_DEPTH)
    ) u_channel (
      .clk(clk_core),
      .rst(rst_core),
      .scan_en(scan_en),
      .flit_push(flit_push[n]),
      .flit_kind(flit_kind),
      .flit_data(flit_data),
      .flit_space(channel_space[n]),
      .tx_valid(tx_valid[n]),
      .tx_kind(tx_kind[n]),
      .tx_data(tx_data[n]),
      .tx_credit(tx_credit[n]),
      .link_up(link_up[n]),
      .rx_valid(rx_valid[n]),
      .rx_kind(rx_kind[n]),
      .rx_data(rx_data[n]),
      .rx_credit(rx_credit[n]),
      .rx_flit_valid(rx_flit_valid[n]),
      .rx_flit_kind(rx_flit_kind[n]),
      .rx_flit_data(rx_flit_data[n]),
      .rx_credit_pulse(rx_credit_pulse[n]),
      .link_up_int(link_up_int[n]),
      .tx_idle(tx_idle[n]),
      .frame_addr(frame_addr[n]),
      .tx_credits(tx_credits[n])
    );
  end

  // Reorder store
  logic             store_overflow_pulse;
  logic [3:0][7:0]  ring_count;
  logic [3:0]       ring_read;
  logic [3:0]       ring_consume;
  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_kind;
  logic [3:0][127:0] read_data;

  cdist_store u_store (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .link_up(link_up_int),
    .rx_flit_valid(rx_flit_valid),
    .rx_flit_kind(rx_flit_kind),
    .rx_flit_data(rx_flit_data),
    .rx_credit_pulse(rx_credit_pulse),
    .store_overflow_pulse(store_overflow_pulse),
    .ring_count(ring_count),
    .ring_read(ring_read),
    .ring_consume(ring_consume),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .read_data(read_data)
  );

  // Merge unit
  logic        rx_error_pulse;
  logic        rx_timeout_pulse;
  logic [23:0] rb_timeout;

  cdist_merge u_merge (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .rb_slot_free(rb_slot_free),
    .rb_reserve(rb_reserve),
    .rb_commit(rb_commit),
    .rb_release(rb_release),
    .rb_cmd_mask(rb_cmd_mask),
    .rb_cmd_addr(rb_cmd_addr),
    .rb_cmd_count(rb_cmd_count),
    .rb_cmd_tag(rb_cmd_tag),
    .rb_timeout(rb_timeout),
    .tx_idle(tx_idle),
    .rx_error_pulse(rx_error_pulse),
    .rx_timeout_pulse(rx_timeout_pulse),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .read_data(read_data),
    .ring_read(ring_read),
    .ring_consume(ring_consume),
    .rbo_valid(rbo_valid),
    .rbo_ready(rbo_ready),
    .rbo_data(rbo_data),
    .rbo_last(rbo_last)
  );

  // APB slave and register file
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [23:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  cdist_apb u_apb (
    .clk(clk_apb),
    .rst(rst_apb),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr[11:2]),
    .pwdata(apb_pwdata[23:0]),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  cdist_regs u_regs (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .header_error(header_error),
    .trailer_error_pulse(trailer_error_pulse),
    .packet_pulse(packet_pulse),
    .header_error_clear(header_error_clear),
    .committed_crc(committed_crc),
    .crc_check_done(crc_check_done),
    .crc_check_match(crc_check_match),
    .link_up(link_up_int),
    .frame_addr(frame_addr),
    .tx_credits(tx_credits),
    .rx_error_pulse(rx_error_pulse),
    .rx_timeout_pulse(rx_timeout_pulse),
    .store_overflow_pulse(store_overflow_pulse),
    .ring_count(ring_count),
    .rb_timeout(rb_timeout)
  );

endmodule
