// APB slave in clk_apb. Each transfer is handed to the register file in
// clk_core as a four-phase request and acknowledge, and ends in the cycle
// after the synchronized acknowledge is seen. A copy of the core reset,
// brought into clk_apb by its own reset synchronizer, rejects every transfer
// that overlaps a core reset: its request is never raised, or is dropped,
// and it ends with PSLVERR.
module cdist_apb (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [23:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [23:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    REQUEST,
    REJECT,
    DONE
  } state_t;

  state_t state;

  // Core reset as seen from clk_apb
  // Sampled at an edge, core_reset is high when rst_core_n was low at any
  // time in the two clk_apb periods before that edge. A transfer is first
  // checked one edge after its setup edge, so the window starts exactly with
  // its setup phase and a reset that ended before it is not counted.
  logic core_reset;

  cdist_reset_sync u_core_reset_monitor (
    .clk(clk),
    .rst_n(rst_core_n),
    .rst(core_reset)
  );

  // Acknowledge from clk_core
  // Reset high, so that no request is raised after an APB reset until the
  // register file has been seen to drop its acknowledge.
  logic acknowledge_sync;

  cdist_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Port registers
  logic psel_q;
  logic penable_q;
  logic setup;

  always_ff @(posedge clk) begin
    if (rst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= psel;
      penable_q <= penable;
    end
  end

  // A transfer starts at its setup phase, or at an access phase that no setup
  // phase was seen for because it began while this side was still in reset.
  // The access phase right after a transfer ends is that transfer's own.
  logic ended_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ended_q <= 1'b0;
    end else begin
      ended_q <= (state == DONE);
    end
  end

  assign setup = psel_q & (~penable_q | ~ended_q);

  // Command held for clk_core
  // Loaded only while idle, so it stays still while the request is high.
  logic command_enable;
  logic command_clk;

  assign command_enable = (state == IDLE);

  cdist_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_enable),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_write <= pwrite;
    request_address <= paddr;
    request_data <= pwdata;
  end

  // Transfer sequence
  logic pslverr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr_q <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (core_reset) begin
              state <= REJECT;
            end else if (acknowledge_sync) begin
              state <= PENDING;
            end else begin
              state <= REQUEST;
              request <= 1'b1;
            end
          end
        end
        PENDING: begin
          if (core_reset) begin
            state <= REJECT;
          end else if (!acknowledge_sync) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_reset) begin
            state <= REJECT;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr_q <= response_error;
            prdata <= response_data;
          end
        end
        REJECT: begin
          state <= DONE;
          pready <= 1'b1;
          pslverr_q <= 1'b1;
          prdata <= '0;
        end
        DONE: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr_q <= 1'b0;
        end
        default: begin
          state <= IDLE;
          request <= 1'b0;
          pready <= 1'b0;
          pslverr_q <= 1'b0;
        end
      endcase
    end
  end

  // Error in the last cycle
  // A core reset that starts after PREADY was registered still has to end
  // the transfer with an error, so the synchronizer's asynchronously asserted
  // output reaches PSLVERR through one gate. The write made just before is
  // cleared by that reset, so the transfer has no effect either way.
  assign pslverr = pslverr_q | (pready & core_reset);

endmodule
