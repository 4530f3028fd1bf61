// Register file in clk_core, reached from the APB slave by a four-phase
// request and acknowledge. A request is taken on a rising edge seen after the
// core reset, so a request left high from before the reset is ignored until
// it has been seen low. The command is captured in one cycle and performed in
// the next, and the acknowledge then stays high until the request falls.
module cdist_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // APB slave, held still while request is high
  // Write data is carried as bits [23:0], because no register has writable
  // bits above them.
  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [23:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,

  // ingress
  input  logic             header_error,
  input  logic             trailer_error_pulse,
  input  logic             packet_pulse,
  output logic             header_error_clear,

  // hub
  input  logic [3:0][31:0] committed_crc,
  input  logic [3:0]       crc_check_done,
  input  logic [3:0]       crc_check_match,

  // channels
  input  logic [3:0]       link_up,
  input  logic [3:0][23:0] frame_addr,
  input  logic [3:0][7:0]  tx_credits,

  // store and merge
  input  logic             rx_error_pulse,
  input  logic             rx_timeout_pulse,
  input  logic             store_overflow_pulse,
  input  logic [3:0][7:0]  ring_count,
  output logic [23:0]      rb_timeout
);

  localparam logic [31:0] ID_VALUE = 32'h4344_0001;
  localparam logic [23:0] RB_TIMEOUT_RESET = 24'h01_0000;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_LINK = 10'h002;
  localparam logic [9:0] ADDRESS_RB_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDRESS_CRC_RESULT = 10'h004;
  localparam logic [9:0] ADDRESS_PACKETS = 10'h005;
  localparam logic [7:0] ADDRESS_FRAME = 8'h02;
  localparam logic [7:0] ADDRESS_CRC = 8'h03;
  localparam logic [7:0] ADDRESS_CREDIT = 8'h04;

  // Request edge
  // Both stages reset high, so that only a request seen low after the
  // reset can start an access.
  logic request_sync;
  logic request_seen;
  logic capture;

  cdist_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign capture = request_sync & ~request_seen;

  // Command capture
  logic        command_clk;
  logic        command_write;
  logic [9:0]  command_address;
  logic [23:0] command_data;

  cdist_clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_address;
    command_data <= request_data;
  end

  logic access;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  // Read decode
  logic [3:0]  sticky;
  logic [3:0]  crc_checked;
  logic [3:0]  crc_match;
  logic [31:0] packet_count;
  logic [1:0]  channel;
  logic [31:0] read_value;
  logic        hit;

  assign channel = command_address[1:0];

  always_comb begin
    hit = 1'b1;
    read_value = '0;
    case (command_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {27'b0, sticky, header_error};
      ADDRESS_LINK: read_value = {28'b0, link_up};
      ADDRESS_RB_TIMEOUT: read_value = {8'b0, rb_timeout};
      ADDRESS_CRC_RESULT: read_value = {24'b0, crc_match, crc_checked};
      ADDRESS_PACKETS: read_value = packet_count;
      default: begin
        case (command_address[9:2])
          ADDRESS_FRAME: read_value = {8'b0, frame_addr[channel]};
          ADDRESS_CRC: read_value = committed_crc[channel];
          ADDRESS_CREDIT: read_value = {8'b0, ring_count[channel], 8'b0, tx_credits[channel]};
          default: hit = 1'b0;
        endcase
      end
    endcase
  end

  // Write strobes
  logic write_access;
  logic status_write;
  logic timeout_write;
  logic crc_result_write;

  assign write_access = access & command_write & hit;
  assign status_write = write_access & (command_address == ADDRESS_STATUS);
  assign timeout_write = write_access & (command_address == ADDRESS_RB_TIMEOUT);
  assign crc_result_write = write_access & (command_address == ADDRESS_CRC_RESULT);

  // Sticky status, set wins over clear
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set = {store_overflow_pulse, rx_timeout_pulse, rx_error_pulse, trailer_error_pulse};
  assign status_clear = status_write ? command_data[4:1] : 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~status_clear) | status_set;
    end
  end

  // Header error clear
  // Sent only while the ingress is in its error state, so that it can never
  // meet the setting of a new error.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_error_clear <= 1'b0;
    end else begin
      header_error_clear <= status_write & command_data[0] & header_error;
    end
  end

  // CRC check results
  logic [3:0] crc_clear;

  assign crc_clear = crc_result_write ? command_data[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_checked <= '0;
      crc_match <= '0;
    end else begin
      crc_checked <= (crc_checked & ~crc_clear) | crc_check_done;
      crc_match <= (crc_match & ~crc_check_done) | (crc_check_match & crc_check_done);
    end
  end

  // Packet count
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_count <= '0;
    end else if (packet_pulse) begin
      packet_count <= packet_count + 32'd1;
    end
  end

  // Readback time-out
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_timeout <= RB_TIMEOUT_RESET;
    end else if (timeout_write) begin
      rb_timeout <= command_data[23:0];
    end
  end

  // Response for clk_apb
  logic response_clk;

  cdist_clock_gate u_response_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
    response_error <= ~hit;
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
