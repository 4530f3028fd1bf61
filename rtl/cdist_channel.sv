// One link to a die. Flits from the hub go straight into the launch register
// at the pins when the skid FIFO is empty and a credit is held, and wait in
// the FIFO otherwise; every flit loaded into the launch register is sent in
// the next cycle, so it is loaded only against a credit. The channel also
// keeps the link timer, the frame-address counter and the receive register.
module cdist_channel
  import cdist_pkg::*;
#(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // hub
  input  logic         flit_push,
  input  logic [1:0]   flit_kind,
  input  logic [127:0] flit_data,
  output logic         flit_space,

  // outbound pins
  output logic         tx_valid,
  output logic [1:0]   tx_kind,
  output logic [127:0] tx_data,
  input  logic         tx_credit,
  output logic         link_up,

  // return pins
  input  logic         rx_valid,
  input  logic [1:0]   rx_kind,
  input  logic [127:0] rx_data,
  output logic         rx_credit,

  // store and merge
  output logic         rx_flit_valid,
  output logic [1:0]   rx_flit_kind,
  output logic [127:0] rx_flit_data,
  input  logic         rx_credit_pulse,
  output logic         link_up_int,
  output logic         tx_idle,

  // registers
  output logic [23:0]  frame_addr,
  output logic [7:0]   tx_credits
);

  localparam int POINTER_WIDTH = $clog2(SKID_DEPTH);
  localparam int COUNT_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(SKID_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(SKID_DEPTH);

  logic [1:0]               entry_kind [SKID_DEPTH];
  logic [127:0]             entry_data [SKID_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   fifo_count_q;
  logic [COUNT_WIDTH-1:0]   fifo_count_next;
  logic                     fifo_empty_q;
  logic                     space_q;
  logic                     fifo_write;
  logic                     fifo_read;

  logic                     have_credit;
  logic                     send;
  logic                     launch_clk;
  logic                     launch_enable;
  logic [1:0]               launch_kind;
  logic [127:0]             launch_data;
  logic                     tx_valid_q;
  logic [1:0]               tx_kind_q;
  logic [127:0]             tx_data_q;

  logic                     credit_pin_q;
  logic                     credit_pulse;
  logic [7:0]               credits_q;

  logic [4:0]               link_timer_q;
  logic                     link_up_q;
  logic                     rx_enable_q;
  logic                     rx_valid_q;
  logic [1:0]               rx_kind_q;
  logic [127:0]             rx_data_q;
  logic                     rx_credit_q;

  logic [23:0]              frame_addr_q;
  logic [3:0]               frame_beat_q;

  // flow through the FIFO
  assign have_credit = credits_q != 8'h0;
  assign send = have_credit & (flit_push | ~fifo_empty_q);
  assign fifo_read = have_credit & ~fifo_empty_q;
  assign fifo_write = flit_push & ~(fifo_empty_q & have_credit);
  assign fifo_count_next = fifo_count_q + COUNT_WIDTH'(fifo_write) - COUNT_WIDTH'(fifo_read);

  // skid FIFO entries
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   kind_q;
    logic [127:0] data_q;

    cdist_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer_q == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= flit_kind;
      data_q <= flit_data;
    end

    assign entry_kind[i] = kind_q;
    assign entry_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fifo_count_q <= '0;
      fifo_empty_q <= 1'b1;
      space_q <= 1'b1;
    end else begin
      if (fifo_write) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (fifo_read) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
      fifo_count_q <= fifo_count_next;
      fifo_empty_q <= fifo_count_next == '0;
      space_q <= fifo_count_next != FULL_COUNT;
    end
  end

  assign flit_space = space_q;

  // Launch register at the pins. Reset opens its gate and loads zero, so
  // that tx_data is known from reset on.
  assign launch_kind = fifo_empty_q ? flit_kind : entry_kind[read_pointer_q];
  assign launch_data = fifo_empty_q ? flit_data : entry_data[read_pointer_q];
  assign launch_enable = send | rst;

  cdist_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_enable),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (rst) begin
      tx_data_q <= 128'h0;
    end else begin
      tx_data_q <= launch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid_q <= 1'b0;
      tx_kind_q <= FLIT_HEADER;
    end else begin
      tx_valid_q <= send;
      if (send) begin
        tx_kind_q <= launch_kind;
      end
    end
  end

  assign tx_valid = tx_valid_q;
  assign tx_kind = tx_kind_q;
  assign tx_data = tx_data_q;
  assign tx_idle = fifo_empty_q & ~tx_valid_q;

  // outbound credits
  always_ff @(posedge clk) begin
    credit_pin_q <= tx_credit;
  end

  assign credit_pulse = credit_pin_q & rx_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 8'h0;
    end else if (credit_pulse & ~send & (credits_q != 8'hFF)) begin
      credits_q <= credits_q + 8'h1;
    end else if (send & ~credit_pulse) begin
      credits_q <= credits_q - 8'h1;
    end
  end

  assign tx_credits = credits_q;

  // frame-address counter, following the flits at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_addr_q <= 24'h0;
      frame_beat_q <= 4'h0;
    end else if (tx_valid_q) begin
      if ((tx_kind_q == FLIT_HEADER) && (tx_data_q[5:4] == OP_WRITE)) begin
        frame_addr_q <= tx_data_q[31:8];
        frame_beat_q <= 4'h0;
      end else if (tx_kind_q == FLIT_DATA) begin
        frame_beat_q <= frame_beat_q + 4'h1;
        if (frame_beat_q == 4'(BEATS_PER_FRAME - 1)) begin
          frame_addr_q <= frame_addr_q + 24'h1;
        end
      end
    end
  end

  assign frame_addr = frame_addr_q;

  // link timer
  always_ff @(posedge clk) begin
    if (rst) begin
      link_timer_q <= 5'h0;
      link_up_q <= 1'b0;
    end else if (!link_up_q) begin
      link_timer_q <= link_timer_q + 5'h1;
      link_up_q <= link_timer_q == 5'(LINK_UP_DELAY - 1);
    end
  end

  assign link_up = link_up_q;
  assign link_up_int = link_up_q;

  // Pins go straight into flops. Their contents count only if the link was
  // up in the cycle they were sampled, which rx_enable_q records.
  always_ff @(posedge clk) begin
    rx_valid_q <= rx_valid;
    rx_kind_q <= rx_kind;
    rx_data_q <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_enable_q <= 1'b0;
      rx_credit_q <= 1'b0;
    end else begin
      rx_enable_q <= link_up_q;
      rx_credit_q <= rx_credit_pulse & link_up_q;
    end
  end

  assign rx_flit_valid = rx_valid_q & rx_enable_q;
  assign rx_flit_kind = rx_kind_q;
  assign rx_flit_data = rx_data_q;
  assign rx_credit = rx_credit_q;

endmodule
