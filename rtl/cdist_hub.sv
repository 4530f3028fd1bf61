// Broadcast stage at the die centre. A beat waits in the broadcast register
// until every addressed channel has room and, for a readback header, a queue
// slot is free, and then goes to all of those channels in one cycle. The space
// flags are registered in the channels and already count the beat pushed the
// cycle before, so the issue decision stays local to the hub. The hub also
// keeps each die's CRC domain, the readback tag and the readback command.
module cdist_hub
  import cdist_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // ingress
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [1:0]       beat_kind,
  input  logic [127:0]     beat_data,
  input  logic [31:0]      beat_data_term,
  input  logic [3:0]       beat_die_mask,
  input  logic [1:0]       beat_opcode,

  // channels
  input  logic [3:0]       channel_space,
  output logic [3:0]       flit_push,
  output logic [1:0]       flit_kind,
  output logic [127:0]     flit_data,

  // readback queue
  input  logic             rb_slot_free,
  output logic             rb_reserve,
  output logic             rb_commit,
  output logic             rb_release,
  output logic [3:0]       rb_cmd_mask,
  output logic [23:0]      rb_cmd_addr,
  output logic [15:0]      rb_cmd_count,
  output logic [7:0]       rb_cmd_tag,

  // registers
  output logic [3:0][31:0] committed_crc,
  output logic [3:0]       crc_check_done,
  output logic [3:0]       crc_check_match
);

  logic             load;
  logic             load_readback_header;
  logic [7:0]       load_tag;
  logic [127:0]     load_data;
  logic [7:0]       tag_q;

  logic             broadcast_clk;
  logic             broadcast_valid_q;
  logic [1:0]       broadcast_kind_q;
  logic [127:0]     broadcast_data_q;
  logic [31:0]      broadcast_term_q;
  logic [3:0]       broadcast_mask_q;
  logic [1:0]       broadcast_opcode_q;

  logic             space_ok;
  logic             readback_header;
  logic             issue;
  logic             issue_data;
  logic             issue_good;
  logic             issue_bad;
  logic             check_end;

  logic [31:0]      expected_crc_q;
  logic [3:0][31:0] running_q;
  logic [3:0][31:0] committed_q;
  logic [3:0][31:0] running_term;
  logic [3:0][31:0] unused_zero_term;
  logic [3:0]       check_done_q;
  logic [3:0]       check_match_q;

  // broadcast register
  assign load = beat_valid & beat_ready;
  assign load_readback_header = (beat_kind == FLIT_HEADER) & (beat_opcode == OP_READBACK);
  assign load_tag = load_readback_header ? tag_q : 8'h0;
  assign load_data = (beat_kind == FLIT_HEADER) ? {24'h0, load_tag, beat_data[95:0]} : beat_data;

  cdist_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_kind_q <= beat_kind;
    broadcast_data_q <= load_data;
    broadcast_term_q <= beat_data_term;
    broadcast_mask_q <= beat_die_mask;
    broadcast_opcode_q <= beat_opcode;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid_q <= 1'b0;
    end else if (beat_ready) begin
      broadcast_valid_q <= beat_valid;
    end
  end

  // readback tag, counted as headers enter the broadcast register
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= 8'h0;
    end else if (load & load_readback_header) begin
      tag_q <= tag_q + 8'h1;
    end
  end

  // issue
  assign space_ok = &(channel_space | ~broadcast_mask_q);
  assign readback_header = (broadcast_kind_q == FLIT_HEADER) & (broadcast_opcode_q == OP_READBACK);
  assign issue = broadcast_valid_q & space_ok & ~(readback_header & ~rb_slot_free);
  assign beat_ready = ~broadcast_valid_q | issue;

  assign flit_push = broadcast_mask_q & {4{issue}};
  assign flit_kind = broadcast_kind_q;
  assign flit_data = broadcast_data_q;

  assign issue_data = issue & (broadcast_kind_q == FLIT_DATA);
  assign issue_good = issue & (broadcast_kind_q == FLIT_END_GOOD);
  assign issue_bad = issue & (broadcast_kind_q == FLIT_END_BAD);
  assign check_end = issue_good & (broadcast_opcode_q == OP_CRC_CHECK);

  // per-die CRC domains
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_crc_q <= 32'h0;
    end else if (issue & (broadcast_kind_q == FLIT_HEADER) & (broadcast_opcode_q == OP_CRC_CHECK)) begin
      expected_crc_q <= broadcast_data_q[95:64];
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : g_domain
    cdist_crc32_d128 u_domain_crc (
      .data       (128'h0),
      .state      (running_q[n]),
      .data_term  (unused_zero_term[n]),
      .state_term (running_term[n])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        running_q[n] <= CRC_INIT;
        committed_q[n] <= CRC_INIT;
      end else if (broadcast_mask_q[n]) begin
        if (issue_data) begin
          running_q[n] <= broadcast_term_q ^ running_term[n];
        end else if (check_end) begin
          running_q[n] <= CRC_INIT;
          committed_q[n] <= CRC_INIT;
        end else if (issue_good) begin
          committed_q[n] <= running_q[n];
        end else if (issue_bad) begin
          running_q[n] <= committed_q[n];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        check_match_q[n] <= 1'b0;
      end else if (check_end & broadcast_mask_q[n]) begin
        check_match_q[n] <= committed_q[n] == expected_crc_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_done_q <= 4'h0;
    end else begin
      check_done_q <= broadcast_mask_q & {4{check_end}};
    end
  end

  assign committed_crc = committed_q;
  assign crc_check_done = check_done_q;
  assign crc_check_match = check_match_q;

  // readback command
  assign rb_reserve = issue & readback_header;
  assign rb_commit = issue_good & (broadcast_opcode_q == OP_READBACK);
  assign rb_release = issue_bad & (broadcast_opcode_q == OP_READBACK);

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_cmd_mask <= 4'h0;
      rb_cmd_addr <= 24'h0;
      rb_cmd_count <= 16'h0;
      rb_cmd_tag <= 8'h0;
    end else if (rb_reserve) begin
      rb_cmd_mask <= broadcast_mask_q;
      rb_cmd_addr <= broadcast_data_q[31:8];
      rb_cmd_count <= broadcast_data_q[47:32];
      rb_cmd_tag <= broadcast_data_q[103:96];
    end
  end

endmodule
