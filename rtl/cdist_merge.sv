// The merge takes committed readback commands in order from a four-entry queue and sends each as
// a header beat, 16 beats from every addressed die in channel order for each frame address, and a
// trailer with the output CRC. While one die streams, a small engine per die looks for the next
// start flit in its ring, or flushes the ring after an abort. Beats pass from the macro's own
// output register into an output register with one skid entry, and only their hold enables see
// rbo_ready.
module cdist_merge
  import cdist_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              rb_slot_free,
  input  logic              rb_reserve,
  input  logic              rb_commit,
  input  logic              rb_release,
  input  logic [3:0]        rb_cmd_mask,
  input  logic [23:0]       rb_cmd_addr,
  input  logic [15:0]       rb_cmd_count,
  input  logic [7:0]        rb_cmd_tag,
  input  logic [23:0]       rb_timeout,
  input  logic [3:0]        tx_idle,
  output logic              rx_error_pulse,
  output logic              rx_timeout_pulse,
  input  logic [3:0]        head_valid,
  input  logic [3:0][1:0]   head_kind,
  input  logic [3:0][127:0] read_data,
  output logic [3:0]        ring_read,
  output logic [3:0]        ring_consume,
  output logic              rbo_valid,
  input  logic              rbo_ready,
  output logic [127:0]      rbo_data,
  output logic              rbo_last
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_HEADER = 2'd1;
  localparam logic [1:0] STATE_DATA = 2'd2;
  localparam logic [1:0] STATE_TRAILER = 2'd3;

  localparam logic [1:0] PHASE_READY = 2'd0;
  localparam logic [1:0] PHASE_READ = 2'd1;
  localparam logic [1:0] PHASE_COMPARE = 2'd2;
  localparam logic [1:0] PHASE_DECIDE = 2'd3;

  // command queue
  logic [3:0][51:0] queue_entry;
  logic [1:0]       queue_write_pointer;
  logic [1:0]       queue_read_pointer;
  logic [2:0]       queue_level;
  logic [2:0]       slots_used;
  logic [2:0]       slots_used_next;
  logic [51:0]      queue_head;
  logic             load;

  // active command
  logic             active_clk;
  logic [3:0]       active_mask;
  logic [23:0]      active_addr;
  logic [15:0]      active_count;
  logic [7:0]       active_tag;
  logic [3:0]       active_first;
  logic [3:0]       head_first;

  // sequencer
  logic [1:0]       state;
  logic [3:0]       current_die;
  logic [3:0]       beat;
  logic             last_beat;
  logic [15:0]      frames_left;
  logic             last_frame;
  logic             aborted;
  logic [3:0]       synced;
  logic             command_open;
  logic             in_data;
  logic [3:0]       higher_dies;
  logic [3:0]       next_in_frame;
  logic             last_die;
  logic             current_synced;
  logic             current_valid;
  logic             current_idle;
  logic [1:0]       current_kind;
  logic [1:0]       wanted_kind;
  logic             current_ready;
  logic             kind_good;
  logic             data_issue;
  logic             bad_flit;
  logic             timed_out;
  logic             abort;
  logic             header_issue;
  logic             trailer_issue;
  logic             issue;
  logic [3:0]       main_read;
  logic [3:0]       main_consume;

  // die engines
  logic [3:0][1:0]  phase;
  logic [3:0][7:0]  start_tag;
  logic [3:0]       tag_match;
  logic [3:0]       head_start;
  logic [3:0]       search;
  logic [3:0]       fetch_holds;
  logic [3:0]       head_ready;
  logic [3:0]       peek;
  logic [3:0]       discard;
  logic [3:0]       decide;
  logic [3:0]       found;
  logic [3:0]       search_error;
  logic [3:0]       search_take;

  // background flush
  logic [3:0]       flush_active;
  logic [3:0][3:0]  owed_starts;
  logic [3:0]       owed;
  logic [3:0]       owed_add;
  logic [3:0]       flush_discard;
  logic [3:0]       flush_pass;
  logic [3:0]       flush_done;

  // time-out
  logic [23:0]      timeout_count;
  logic             timeout_hit;
  logic             waiting;
  logic             timeout_clear;
  logic             timeout_enabled;
  logic             reach_now;
  logic             reach_next;

  // fetch stage
  logic             fetch_valid;
  logic             fetch_header;
  logic             fetch_data;
  logic             fetch_trailer;
  logic [3:0]       fetch_ring;
  logic             fetch_aborted;
  logic             fetch_free;
  logic             fetch_move;
  logic [127:0]     ring_beat;
  logic [127:0]     header_beat;
  logic [127:0]     trailer_beat;
  logic [127:0]     fetch_beat;

  // output register and skid entry
  logic             out_valid;
  logic             out_last;
  logic [127:0]     out_data;
  logic             skid_clk;
  logic             skid_valid;
  logic             skid_last;
  logic [127:0]     skid_data;
  logic             out_load;

  // output CRC
  logic             accepted;
  logic [31:0]      data_term;
  logic [31:0]      state_term;
  logic             term_valid;
  logic [31:0]      term;
  logic [31:0]      crc_state;

  // slot accounting
  assign load = (state == STATE_IDLE) & (queue_level != 3'd0);
  assign slots_used_next = slots_used + {2'd0, rb_reserve} - {2'd0, rb_release}
                         - {2'd0, trailer_issue};

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= 3'd0;
      rb_slot_free <= 1'b0;
    end else begin
      slots_used <= slots_used_next;
      rb_slot_free <= slots_used_next != 3'd4;
    end
  end

  // queue entries
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        entry_clk;
    logic [51:0] entry;

    cdist_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rb_commit & (queue_write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {rb_cmd_tag, rb_cmd_count, rb_cmd_addr, rb_cmd_mask};
    end

    assign queue_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_level <= 3'd0;
    end else begin
      if (rb_commit) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (load) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_level <= queue_level + {2'd0, rb_commit} - {2'd0, load};
    end
  end

  assign queue_head = queue_entry[queue_read_pointer];
  assign head_first = queue_head[3:0] & (~queue_head[3:0] + 4'd1);

  // active command
  cdist_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_mask <= queue_head[3:0];
    active_addr <= queue_head[27:4];
    active_count <= queue_head[43:28];
    active_tag <= queue_head[51:44];
    active_first <= head_first;
  end

  // current die and its ring head
  assign command_open = (state == STATE_HEADER) | (state == STATE_DATA);
  assign in_data = state == STATE_DATA;
  assign higher_dies = active_mask & ~(current_die | (current_die - 4'd1));
  assign next_in_frame = higher_dies & (~higher_dies + 4'd1);
  assign last_die = higher_dies == 4'd0;

  assign current_synced = |(current_die & synced);
  assign current_valid = |(current_die & head_valid);
  assign current_idle = |(current_die & tx_idle);

  always_comb begin
    current_kind = 2'd0;
    for (int i = 0; i < 4; i++) begin
      current_kind = current_kind | (head_kind[i] & {2{current_die[i]}});
    end
  end

  // issue decisions
  assign wanted_kind = last_beat ? RETURN_LAST : RETURN_DATA;
  assign current_ready = current_synced & current_valid;
  assign kind_good = current_kind == wanted_kind;
  assign fetch_free = !fetch_valid | !skid_valid;
  assign timed_out = in_data & timeout_hit;
  assign data_issue = in_data & current_ready & kind_good & fetch_free & !timeout_hit;
  assign bad_flit = in_data & current_ready & !kind_good & !timeout_hit;
  assign abort = bad_flit | timed_out;
  assign header_issue = (state == STATE_HEADER) & fetch_free;
  assign trailer_issue = (state == STATE_TRAILER) & !fetch_valid & !accepted;
  assign issue = header_issue | data_issue | trailer_issue;

  // A start flit where data is due stays in the ring for the next command.
  assign main_read = current_die & {4{data_issue}};
  assign main_consume = current_die & {4{data_issue | (bad_flit & (current_kind != RETURN_START))}};

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      current_die <= 4'd0;
      beat <= 4'd0;
      last_beat <= 1'b0;
      frames_left <= 16'd0;
      last_frame <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (load) begin
            state <= STATE_HEADER;
            current_die <= head_first;
            beat <= 4'd0;
            last_beat <= 1'b0;
            frames_left <= queue_head[43:28];
            last_frame <= queue_head[43:28] == 16'd1;
            aborted <= 1'b0;
          end
        end
        STATE_HEADER: begin
          if (header_issue) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (abort) begin
            state <= STATE_TRAILER;
            aborted <= 1'b1;
          end else if (data_issue) begin
            beat <= beat + 4'd1;
            last_beat <= beat == 4'd14;
            if (last_beat) begin
              current_die <= last_die ? active_first : next_in_frame;
            end
            if (last_beat & last_die) begin
              frames_left <= frames_left - 16'd1;
              last_frame <= frames_left == 16'd2;
            end
            if (last_beat & last_die & last_frame) begin
              state <= STATE_TRAILER;
            end
          end
        end
        default: begin
          if (trailer_issue) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | trailer_issue | abort) begin
      synced <= 4'd0;
    end else begin
      synced <= synced | found;
    end
  end

  // start flit search, per die
  for (genvar d = 0; d < 4; d++) begin : g_engine
    assign search[d] = command_open & active_mask[d] & !synced[d] & !flush_active[d];
    assign head_start[d] = head_kind[d] == RETURN_START;
    assign fetch_holds[d] = fetch_valid & fetch_data & fetch_ring[d];
    assign head_ready[d] = search[d] & (phase[d] == PHASE_READY) & head_valid[d];
    assign peek[d] = head_ready[d] & head_start[d] & !fetch_holds[d];
    assign discard[d] = head_ready[d] & !head_start[d];
    assign decide[d] = search[d] & (phase[d] == PHASE_DECIDE);
    assign found[d] = decide[d] & tag_match[d];
    assign search_error[d] = discard[d] | (decide[d] & !tag_match[d]);
    assign search_take[d] = discard[d] | decide[d];

    always_ff @(posedge clk) begin
      if (rst | !search[d] | abort) begin
        phase[d] <= PHASE_READY;
      end else begin
        case (phase[d])
          PHASE_READY: begin
            if (peek[d]) begin
              phase[d] <= PHASE_READ;
            end
          end
          PHASE_READ: begin
            phase[d] <= PHASE_COMPARE;
          end
          PHASE_COMPARE: begin
            phase[d] <= PHASE_DECIDE;
          end
          default: begin
            phase[d] <= PHASE_READY;
          end
        endcase
      end
    end

    // start flit tag
    always_ff @(posedge clk) begin
      if (phase[d] == PHASE_READ) begin
        start_tag[d] <= read_data[d][7:0];
      end
      if (phase[d] == PHASE_COMPARE) begin
        tag_match[d] <= start_tag[d] == active_tag;
      end
    end
  end

  // background flush, per die
  for (genvar d = 0; d < 4; d++) begin : g_flush
    assign owed[d] = owed_starts[d] != 4'd0;
    assign flush_discard[d] = flush_active[d] & head_valid[d] & (!head_start[d] | owed[d]);
    assign flush_pass[d] = flush_discard[d] & head_start[d];
    assign flush_done[d] = flush_active[d] & head_valid[d] & head_start[d] & !owed[d];

    // A start flit that the search takes in the abort cycle counts as taken.
    assign owed_add[d] = abort & active_mask[d] & !synced[d] & !found[d];

    // We size the count for a die that holds at most one readback beside the one it returns. The
    // owed start flits then belong to those two, to at most four readbacks in a skid FIFO of
    // eight and its launch register, and to at most seven whole returns in the ring, 13 in all.
    // The queue slots bound nothing here, because an aborted command frees its slot before its
    // die answers.
    always_ff @(posedge clk) begin
      if (rst) begin
        owed_starts[d] <= 4'd0;
      end else if (owed_add[d] & !flush_pass[d]) begin
        owed_starts[d] <= owed_starts[d] + 4'd1;
      end else if (!owed_add[d] & flush_pass[d]) begin
        owed_starts[d] <= owed_starts[d] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_active[d] <= 1'b0;
      end else if (abort & active_mask[d]) begin
        flush_active[d] <= 1'b1;
      end else if (flush_done[d]) begin
        flush_active[d] <= 1'b0;
      end
    end
  end

  assign ring_read = main_read | peek;
  assign ring_consume = main_consume | discard | decide | flush_discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_error_pulse <= 1'b0;
      rx_timeout_pulse <= 1'b0;
    end else begin
      rx_error_pulse <= bad_flit | (|search_error);
      rx_timeout_pulse <= timed_out;
    end
  end

  // time-out counter
  assign waiting = in_data & !current_valid & !out_valid & current_idle;
  assign timeout_clear = !in_data | abort | data_issue | (|search_take);
  assign timeout_enabled = rb_timeout != 24'd0;
  assign reach_now = timeout_count >= rb_timeout;
  assign reach_next = ({1'b0, timeout_count} + 25'd1) >= {1'b0, rb_timeout};

  always_ff @(posedge clk) begin
    if (rst | timeout_clear) begin
      timeout_count <= 24'd0;
      timeout_hit <= 1'b0;
    end else begin
      if (waiting) begin
        timeout_count <= timeout_count + 24'd1;
      end
      timeout_hit <= timeout_enabled & (waiting ? reach_next : reach_now);
    end
  end

  // fetch stage
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_header <= 1'b0;
      fetch_data <= 1'b0;
      fetch_trailer <= 1'b0;
      fetch_ring <= 4'd0;
      fetch_aborted <= 1'b0;
    end else if (issue) begin
      fetch_valid <= 1'b1;
      fetch_header <= header_issue;
      fetch_data <= data_issue;
      fetch_trailer <= trailer_issue;
      fetch_ring <= current_die;
      fetch_aborted <= aborted;
    end else if (fetch_move) begin
      fetch_valid <= 1'b0;
    end
  end

  always_comb begin
    ring_beat = 128'd0;
    for (int i = 0; i < 4; i++) begin
      ring_beat = ring_beat | (read_data[i] & {128{fetch_ring[i]}});
    end
  end

  assign header_beat = {72'd0, active_tag, active_count, active_addr, 2'b00, OP_READBACK, active_mask};
  assign trailer_beat = {95'd0, fetch_aborted, crc_state};
  assign fetch_beat = (ring_beat & {128{fetch_data}})
                    | (header_beat & {128{fetch_header}})
                    | (trailer_beat & {128{fetch_trailer}});
  assign fetch_move = fetch_valid & !skid_valid;

  // skid entry
  cdist_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fetch_move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= fetch_trailer;
    skid_data <= fetch_beat;
  end

  // rbo_ready arrives late, so it drives only these hold enables.
  assign out_load = !out_valid | rbo_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | fetch_valid;
      end
      skid_valid <= !out_load & (skid_valid | fetch_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
      out_data <= 128'd0;
    end else if (out_load & skid_valid) begin
      out_last <= skid_last;
      out_data <= skid_data;
    end else if (out_load & fetch_valid) begin
      out_last <= fetch_trailer;
      out_data <= fetch_beat;
    end
  end

  assign rbo_valid = out_valid;
  assign rbo_data = out_data;
  assign rbo_last = out_last;

  // The skid entry is loaded with every beat that leaves the fetch stage, so the CRC data term is
  // taken from it one cycle later, whether the beat went on to the output register or not.
  cdist_crc32_d128 u_crc (
    .data       (skid_data),
    .state      (crc_state),
    .data_term  (data_term),
    .state_term (state_term)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      accepted <= fetch_move & !fetch_trailer;
      term_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      term <= data_term;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (fetch_move & fetch_trailer)) begin
      crc_state <= CRC_INIT;
    end else if (term_valid) begin
      crc_state <= term ^ state_term;
    end
  end

endmodule
