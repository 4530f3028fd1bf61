// Front end of the write path. Beats land in an edge register straight from
// the pins, where framing, the header check and the CRC data term are worked
// out, and then move into the decode register or, while the hub holds that,
// into a two-entry skid. A header that is not good is dropped, and every
// later beat is discarded until software clears the error.
module cdist_ingress
  import cdist_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // front end
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,

  // hub
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_kind,
  output logic [127:0] beat_data,
  output logic [31:0]  beat_data_term,
  output logic [3:0]   beat_die_mask,
  output logic [1:0]   beat_opcode,

  // registers
  output logic         header_error,
  input  logic         header_error_clear,
  output logic         trailer_error_pulse,
  output logic         packet_pulse
);

  // A trailer is held with kind FLIT_END_GOOD until its CRC is compared.
  typedef struct packed {
    logic         drop;
    logic [1:0]   opcode;
    logic [3:0]   die_mask;
    logic [31:0]  data_term;
    logic [1:0]   kind;
    logic [127:0] data;
  } beat_t;

  logic         ready_q;
  logic         taken_q;
  logic         edge_valid_pin;
  logic         edge_clk;
  logic [127:0] edge_data;
  logic         edge_valid;
  logic         edge_accept;
  logic [3:0]   edge_die_mask;
  logic [1:0]   edge_opcode;
  logic [15:0]  edge_frame_count;
  logic [31:0]  edge_header_check;

  logic [31:0]  lower_term;
  logic [31:0]  upper_term;
  logic [31:0]  init_term;
  logic [31:0]  unused_upper_state;
  logic [31:0]  check_syndrome;
  logic         header_good;
  logic         bad_header;

  logic         expect_header_q;
  logic [19:0]  data_left_q;
  logic [3:0]   packet_mask_q;
  logic [1:0]   packet_opcode_q;
  logic         error_q;
  logic         error_next;
  beat_t        edge_beat;

  beat_t        skid_beat [2];
  logic [1:0]   skid_count_q;
  logic         skid_read_pointer_q;
  logic         skid_write_pointer_q;
  logic         skid_empty;
  logic         skid_write;
  logic         skid_read;
  beat_t        skid_head;

  beat_t        decode_q;
  logic         decode_valid_q;
  logic         decode_clk;
  logic         decode_leave;
  logic         decode_free;
  logic         decode_load;

  logic [1:0]   occupancy;
  logic [2:0]   occupancy_next;
  logic         ready_next;

  logic [31:0]  packet_crc_q;
  logic [31:0]  crc_base;
  logic [31:0]  crc_state_term;
  logic [31:0]  unused_zero_term;
  logic         is_trailer;
  logic         trailer_match;
  logic         decode_take;
  logic         packet_pulse_q;
  logic         trailer_error_pulse_q;

  // edge register, pins straight into flops
  cdist_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_data <= ing_data;
  end

  always_ff @(posedge clk) begin
    edge_valid_pin <= ing_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= ready_q;
    end
  end

  assign edge_valid = edge_valid_pin & taken_q;
  assign edge_accept = edge_valid & ~error_q;
  assign ing_ready = ready_q;

  // header fields
  assign edge_die_mask = edge_data[3:0];
  assign edge_opcode = edge_data[5:4];
  assign edge_frame_count = edge_data[47:32];
  assign edge_header_check = edge_data[127:96];

  // CRC terms and header check
  cdist_crc32_d128 u_lower_crc (
    .data       ({32'h0, edge_data[95:0]}),
    .state      (CRC_INIT),
    .data_term  (lower_term),
    .state_term (init_term)
  );

  cdist_crc32_d128 u_upper_crc (
    .data       ({edge_data[127:96], 96'h0}),
    .state      (32'h0),
    .data_term  (upper_term),
    .state_term (unused_upper_state)
  );

  // The check drives ing_ready in the same cycle, so that ready falls in the
  // second cycle after a bad header is taken. This is the unit's longest path.
  assign check_syndrome = lower_term ^ init_term ^ edge_header_check;

  always_comb begin
    header_good = check_syndrome == 32'h0;
    if (edge_opcode == OP_RESERVED) begin
      header_good = 1'b0;
    end
    if (edge_die_mask == 4'h0) begin
      header_good = 1'b0;
    end
    if ((edge_opcode != OP_CRC_CHECK) && (edge_frame_count == 16'h0)) begin
      header_good = 1'b0;
    end
  end

  assign bad_header = edge_accept & expect_header_q & ~header_good;

  // framing
  always_comb begin
    edge_beat.drop = expect_header_q & ~header_good;
    edge_beat.data = edge_data;
    edge_beat.data_term = lower_term ^ upper_term;
    if (expect_header_q) begin
      edge_beat.kind = FLIT_HEADER;
      edge_beat.die_mask = edge_die_mask;
      edge_beat.opcode = edge_opcode;
    end else begin
      edge_beat.kind = (data_left_q != 20'h0) ? FLIT_DATA : FLIT_END_GOOD;
      edge_beat.die_mask = packet_mask_q;
      edge_beat.opcode = packet_opcode_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header_q <= 1'b1;
      data_left_q <= 20'h0;
      packet_mask_q <= 4'h0;
      packet_opcode_q <= OP_WRITE;
    end else if (error_q) begin
      expect_header_q <= 1'b1;
    end else if (edge_valid) begin
      if (expect_header_q) begin
        expect_header_q <= 1'b0;
        data_left_q <= (edge_opcode == OP_WRITE) ? {edge_frame_count, 4'h0} : 20'h0;
        packet_mask_q <= edge_die_mask;
        packet_opcode_q <= edge_opcode;
      end else if (data_left_q != 20'h0) begin
        data_left_q <= data_left_q - 20'h1;
      end else begin
        expect_header_q <= 1'b1;
      end
    end
  end

  // header error
  assign error_next = bad_header | (error_q & ~header_error_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else begin
      error_q <= error_next;
    end
  end

  assign header_error = error_q;

  // decode register and skid
  assign skid_empty = skid_count_q == 2'd0;
  assign skid_head = skid_beat[skid_read_pointer_q];
  assign decode_leave = decode_valid_q & (decode_q.drop | beat_ready);
  assign decode_free = ~decode_valid_q | decode_leave;
  assign decode_load = decode_free & (~skid_empty | edge_accept);
  assign skid_read = decode_free & ~skid_empty;
  assign skid_write = edge_accept & ~(decode_free & skid_empty);

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic  entry_clk;
    beat_t entry_q;

    cdist_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_write & (skid_write_pointer_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= edge_beat;
    end

    assign skid_beat[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_read_pointer_q <= 1'b0;
      skid_write_pointer_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + 2'(skid_write) - 2'(skid_read);
      if (skid_read) begin
        skid_read_pointer_q <= ~skid_read_pointer_q;
      end
      if (skid_write) begin
        skid_write_pointer_q <= ~skid_write_pointer_q;
      end
    end
  end

  cdist_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_q <= skid_empty ? edge_beat : skid_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid_q <= 1'b0;
    end else if (decode_free) begin
      decode_valid_q <= ~skid_empty | edge_accept;
    end
  end

  // Ready looks two beats ahead: the one in the edge register now and the
  // one that may be taken this cycle, so three places cover a full stream.
  assign occupancy = skid_count_q + 2'(decode_valid_q);
  assign occupancy_next = 3'(occupancy) - 3'(decode_leave) + 3'(edge_accept);
  assign ready_next = ~error_next & ((occupancy_next + 3'(ready_q)) <= 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // packet CRC and trailer check
  assign is_trailer = decode_q.kind == FLIT_END_GOOD;
  assign crc_base = (decode_q.kind == FLIT_HEADER) ? CRC_INIT : packet_crc_q;
  assign trailer_match = decode_q.data[31:0] == packet_crc_q;
  assign decode_take = beat_valid & beat_ready;

  cdist_crc32_d128 u_packet_crc (
    .data       (128'h0),
    .state      (crc_base),
    .data_term  (unused_zero_term),
    .state_term (crc_state_term)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_crc_q <= CRC_INIT;
    end else if (decode_take) begin
      packet_crc_q <= decode_q.data_term ^ crc_state_term;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_pulse_q <= 1'b0;
      trailer_error_pulse_q <= 1'b0;
    end else begin
      packet_pulse_q <= decode_take & is_trailer;
      trailer_error_pulse_q <= decode_take & is_trailer & ~trailer_match;
    end
  end

  assign packet_pulse = packet_pulse_q;
  assign trailer_error_pulse = trailer_error_pulse_q;

  // to the hub
  assign beat_valid = decode_valid_q & ~decode_q.drop;
  assign beat_kind = (is_trailer & ~trailer_match) ? FLIT_END_BAD : decode_q.kind;
  assign beat_data = decode_q.data;
  assign beat_data_term = decode_q.data_term;
  assign beat_die_mask = decode_q.die_mask;
  assign beat_opcode = decode_q.opcode;

endmodule
