// The store keeps a 128-entry ring per die in a pair of 128x64 macros, which hold the high and
// low halves of each beat. A return flit is staged beside the macros and written in the next
// cycle unless its ring is full. Entry kinds are also kept in flops, so the merge sees the kind at
// the head without a macro read, and every entry that the merge consumes returns one credit.
module cdist_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        link_up,
  input  logic [3:0]        rx_flit_valid,
  input  logic [3:0][1:0]   rx_flit_kind,
  input  logic [3:0][127:0] rx_flit_data,
  output logic [3:0]        rx_credit_pulse,
  output logic              store_overflow_pulse,
  output logic [3:0][7:0]   ring_count,
  input  logic [3:0]        ring_read,
  input  logic [3:0]        ring_consume,
  output logic [3:0]        head_valid,
  output logic [3:0][1:0]   head_kind,
  output logic [3:0][127:0] read_data
);

  logic [3:0] overflow;

  for (genvar n = 0; n < 4; n++) begin : g_ring
    logic         ring_reset;
    logic         stage_clk;
    logic         stage_valid;
    logic [1:0]   stage_kind;
    logic [127:0] stage_data;
    logic         full;
    logic         write;
    logic         consume;
    logic [6:0]   write_pointer;
    logic [6:0]   read_pointer;
    logic [6:0]   lookahead_pointer;
    logic [7:0]   count;
    logic         at_least_two;
    logic         at_least_three;
    logic [1:0]   kind_table [128];
    logic [1:0]   third_kind;
    logic         use_third;
    logic [1:0]   second_now;
    logic         valid;
    logic [1:0]   first_kind;
    logic [1:0]   second_kind;
    logic         link_seen;
    logic [7:0]   credits;
    logic [7:0]   credits_next;
    logic         credit_pulse;

    assign ring_reset = rst | !link_up[n];
    assign consume = ring_consume[n];

    // staging register
    cdist_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (rx_flit_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_kind <= rx_flit_kind[n];
      stage_data <= rx_flit_data[n];
    end

    always_ff @(posedge clk) begin
      if (ring_reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= rx_flit_valid[n];
      end
    end

    assign full = count[7];
    assign write = stage_valid & !full;
    assign overflow[n] = stage_valid & full;

    // macro pair
    cdist_ram_128x64 u_ram_high (
      .clk        (clk),
      .scan_en    (scan_en),
      .write      (write),
      .write_addr (write_pointer),
      .write_data (stage_data[127:64]),
      .read       (ring_read[n]),
      .read_addr  (read_pointer),
      .read_data  (read_data[n][127:64])
    );

    cdist_ram_128x64 u_ram_low (
      .clk        (clk),
      .scan_en    (scan_en),
      .write      (write),
      .write_addr (write_pointer),
      .write_data (stage_data[63:0]),
      .read       (ring_read[n]),
      .read_addr  (read_pointer),
      .read_data  (read_data[n][63:0])
    );

    // kind of every entry
    always_ff @(posedge clk) begin
      if (write) begin
        kind_table[write_pointer] <= stage_kind;
      end
    end

    // pointers and occupancy
    always_ff @(posedge clk) begin
      if (ring_reset) begin
        write_pointer <= 7'd0;
        read_pointer <= 7'd0;
        lookahead_pointer <= 7'd2;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 7'd1;
        end
        if (consume) begin
          read_pointer <= read_pointer + 7'd1;
          lookahead_pointer <= lookahead_pointer + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ring_reset) begin
        count <= 8'd0;
      end else if (write & !consume) begin
        count <= count + 8'd1;
      end else if (!write & consume) begin
        count <= count - 8'd1;
      end
    end

    assign at_least_two = |count[7:1];
    assign at_least_three = |count[7:2] | (count[1] & count[0]);

    // Head kinds. The kind two entries behind the head is looked up every cycle into a register
    // and used in the next cycle when the head has moved on, so the table lookup never waits for
    // the late consume.
    always_ff @(posedge clk) begin
      third_kind <= kind_table[lookahead_pointer];
    end

    assign second_now = use_third ? third_kind : second_kind;

    always_ff @(posedge clk) begin
      if (ring_reset) begin
        valid <= 1'b0;
      end else begin
        valid <= at_least_two | write | (valid & !consume);
      end
    end

    always_ff @(posedge clk) begin
      if (ring_reset) begin
        first_kind <= 2'd0;
        second_kind <= 2'd0;
        use_third <= 1'b0;
      end else if (consume) begin
        first_kind <= at_least_two ? second_now : stage_kind;
        use_third <= at_least_three;
        if (!at_least_three) begin
          second_kind <= stage_kind;
        end
      end else begin
        if (write & !valid) begin
          first_kind <= stage_kind;
        end
        second_kind <= (write & !at_least_two) ? stage_kind : second_now;
        use_third <= 1'b0;
      end
    end

    assign head_valid[n] = valid;
    assign head_kind[n] = first_kind;
    assign ring_count[n] = count;

    // return credits
    always_comb begin
      credits_next = credits;
      if (!link_seen) begin
        credits_next = 8'd128;
      end else if (consume & !credit_pulse) begin
        credits_next = credits + 8'd1;
      end else if (!consume & credit_pulse) begin
        credits_next = credits - 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (ring_reset) begin
        link_seen <= 1'b0;
        credits <= 8'd0;
        credit_pulse <= 1'b0;
      end else begin
        link_seen <= 1'b1;
        credits <= credits_next;
        credit_pulse <= credits_next != 8'd0;
      end
    end

    assign rx_credit_pulse[n] = credit_pulse;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_overflow_pulse <= 1'b0;
    end else begin
      store_overflow_pulse <= |overflow;
    end
  end

endmodule
