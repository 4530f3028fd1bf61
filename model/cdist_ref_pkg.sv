// Reference model of the distributor as seen at its ports and registers
package cdist_ref_pkg;

  // encodings
  localparam bit [31:0] CRC_POLY = 32'h04C11DB7;
  localparam bit [31:0] CRC_INIT = 32'hFFFFFFFF;

  localparam bit [1:0] OP_WRITE = 2'd0;
  localparam bit [1:0] OP_READBACK = 2'd1;
  localparam bit [1:0] OP_CRC_CHECK = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] TX_HEADER = 2'd0;
  localparam bit [1:0] TX_DATA = 2'd1;
  localparam bit [1:0] TX_END_GOOD = 2'd2;
  localparam bit [1:0] TX_END_BAD = 2'd3;

  localparam bit [1:0] RX_START = 2'd0;
  localparam bit [1:0] RX_DATA = 2'd1;
  localparam bit [1:0] RX_LAST = 2'd2;
  localparam bit [1:0] RX_RESERVED = 2'd3;

  localparam int BEATS_PER_FRAME = 16;
  localparam int RING_ENTRIES = 128;
  localparam int LINK_UP_DELAY = 32;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_LINK = 12'h008;
  localparam bit [11:0] REG_RB_TIMEOUT = 12'h00C;
  localparam bit [11:0] REG_CRC_RESULT = 12'h010;
  localparam bit [11:0] REG_PACKETS = 12'h014;
  localparam bit [11:0] REG_FRAME = 12'h020;
  localparam bit [11:0] REG_CRC = 12'h030;
  localparam bit [11:0] REG_CREDIT = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h43440001;
  localparam bit [23:0] RB_TIMEOUT_RESET = 24'h010000;

  localparam int STATUS_HEADER_ERROR = 0;
  localparam int STATUS_TRAILER_ERROR = 1;
  localparam int STATUS_RX_ERROR = 2;
  localparam int STATUS_RX_TIMEOUT = 3;
  localparam int STATUS_STORE_OVERFLOW = 4;

  typedef bit [127:0] beat_t;
  typedef beat_t beat_q[$];

  typedef enum int {
    HEADER_GOOD,
    HEADER_BAD_CHECK,
    HEADER_RESERVED_OPCODE,
    HEADER_EMPTY_MASK,
    HEADER_ZERO_COUNT
  } header_status_e;

  // error reporting
  int unsigned errors = 0;
  int unsigned print_limit = 30;
  longint unsigned now_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR cycle %0d: %s", now_cycle, message);
    if (errors == print_limit)
      $display("ERROR further errors not printed");
  endfunction

  // bench random numbers, the same sequence in every simulator
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic beat_t random_beat();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // CRC-32, most significant data bit first, no reflection or final inversion
  function automatic bit [31:0] crc32_update(bit [31:0] state, beat_t data);
    bit feedback;
    for (int i = 127; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return state;
  endfunction

  function automatic bit [31:0] crc32(beat_q beats);
    bit [31:0] state = CRC_INIT;
    foreach (beats[i])
      state = crc32_update(state, beats[i]);
    return state;
  endfunction

  // ingress header
  function automatic bit [31:0] header_check(beat_t header);
    return crc32_update(CRC_INIT, {32'h0, header[95:0]});
  endfunction

  function automatic beat_t header_beat(bit [3:0] die_mask, bit [1:0] opcode, bit [23:0] frame_addr,
                                        bit [15:0] frame_count, bit [31:0] expected_crc = 0,
                                        bit [1:0] reserved_low = 0, bit [15:0] reserved_high = 0);
    beat_t header = '0;
    header[3:0] = die_mask;
    header[5:4] = opcode;
    header[7:6] = reserved_low;
    header[31:8] = frame_addr;
    header[47:32] = frame_count;
    header[63:48] = reserved_high;
    header[95:64] = expected_crc;
    header[127:96] = header_check(header);
    return header;
  endfunction

  function automatic header_status_e header_status(beat_t header);
    if (header[127:96] != header_check(header))
      return HEADER_BAD_CHECK;
    if (header[5:4] == OP_RESERVED)
      return HEADER_RESERVED_OPCODE;
    if (header[3:0] == 4'h0)
      return HEADER_EMPTY_MASK;
    if (header[5:4] != OP_CRC_CHECK && header[47:32] == 16'h0)
      return HEADER_ZERO_COUNT;
    return HEADER_GOOD;
  endfunction

  // Breaks a good header in one way. A bad check keeps the old check word
  // over a frame count with one bit flipped, the other kinds carry a
  // correct check so that only the named field is wrong.
  function automatic beat_t corrupt_header(beat_t header, header_status_e kind);
    beat_t broken = header;
    case (kind)
      HEADER_BAD_CHECK: broken[45] = ~broken[45];
      HEADER_RESERVED_OPCODE: broken[5:4] = OP_RESERVED;
      HEADER_EMPTY_MASK: broken[3:0] = 4'h0;
      HEADER_ZERO_COUNT: broken[47:32] = 16'h0;
      default: ;
    endcase
    if (kind != HEADER_BAD_CHECK)
      broken[127:96] = header_check(broken);
    return broken;
  endfunction

  // trailer; bits [127:32] carry noise because they are ignored
  function automatic beat_t trailer_beat(beat_q earlier, bit corrupt = 0, bit [95:0] upper = 0);
    beat_t trailer = {upper, crc32(earlier)};
    if (corrupt)
      trailer[31:0] = trailer[31:0] ^ 32'h0000_0100;
    return trailer;
  endfunction

  // packet builders
  function automatic beat_q write_packet(bit [3:0] die_mask, bit [23:0] frame_addr, bit [15:0] frame_count,
                                         beat_q data, bit bad_trailer = 0, bit [15:0] reserved_high = 0,
                                         bit [95:0] trailer_upper = 0);
    beat_q packet;
    packet.push_back(header_beat(die_mask, OP_WRITE, frame_addr, frame_count, 32'h0, 2'b00, reserved_high));
    foreach (data[i])
      packet.push_back(data[i]);
    packet.push_back(trailer_beat(packet, bad_trailer, trailer_upper));
    return packet;
  endfunction

  function automatic beat_q readback_packet(bit [3:0] die_mask, bit [23:0] frame_addr, bit [15:0] frame_count,
                                            bit bad_trailer = 0, bit [15:0] reserved_high = 0,
                                            bit [95:0] trailer_upper = 0);
    beat_q packet;
    packet.push_back(header_beat(die_mask, OP_READBACK, frame_addr, frame_count, 32'h0, 2'b00, reserved_high));
    packet.push_back(trailer_beat(packet, bad_trailer, trailer_upper));
    return packet;
  endfunction

  function automatic beat_q crc_check_packet(bit [3:0] die_mask, bit [31:0] expected_crc, bit bad_trailer = 0,
                                             bit [15:0] frame_count = 0, bit [95:0] trailer_upper = 0);
    beat_q packet;
    packet.push_back(header_beat(die_mask, OP_CRC_CHECK, 24'h0, frame_count, expected_crc));
    packet.push_back(trailer_beat(packet, bad_trailer, trailer_upper));
    return packet;
  endfunction

  // outbound flits
  function automatic beat_t header_flit_data(beat_t header, bit [7:0] tag);
    beat_t flit = header;
    flit[127:104] = '0;
    flit[103:96] = (header[5:4] == OP_READBACK) ? tag : 8'h0;
    return flit;
  endfunction

  typedef struct {
    bit [1:0] kind;
    beat_t data;
    longint accept_cycle;
    bit is_data;
    bit queued_behind;
    int packet_id;
    bit readback_header;
  } expect_flit_t;

  // The flits that one channel must carry for a packet with a good header.
  function automatic void packet_flits(beat_q packet, int channel, bit [7:0] tag, ref expect_flit_t flits[$]);
    expect_flit_t flit;
    bit good;
    flits.delete();
    if (!packet[0][channel])
      return;
    flit = '{kind: TX_HEADER, data: header_flit_data(packet[0], tag), accept_cycle: 0, is_data: 0,
             queued_behind: 0, packet_id: 0, readback_header: packet[0][5:4] == OP_READBACK};
    flits.push_back(flit);
    for (int i = 1; i < packet.size() - 1; i++) begin
      flit.kind = TX_DATA;
      flit.data = packet[i];
      flit.is_data = 1;
      flit.readback_header = 0;
      flits.push_back(flit);
    end
    good = packet[packet.size() - 1][31:0] == crc32(packet[0:packet.size() - 2]);
    flit.kind = good ? TX_END_GOOD : TX_END_BAD;
    flit.data = packet[packet.size() - 1];
    flit.is_data = 0;
    flits.push_back(flit);
  endfunction

  // per-die CRC domain
  class crc_domain;
    bit [31:0] running = CRC_INIT;
    bit [31:0] committed = CRC_INIT;

    function void reset();
      running = CRC_INIT;
      committed = CRC_INIT;
    endfunction

    function void take(beat_t data);
      running = crc32_update(running, data);
    endfunction

    function void end_flit(bit good);
      if (good)
        committed = running;
      else
        running = committed;
    endfunction

    function bit check(bit [31:0] expected_crc);
      bit match = committed == expected_crc;
      reset();
      return match;
    endfunction
  endclass

  // configuration frames of one die
  function automatic beat_t default_frame_beat(int die, bit [23:0] frame_addr, int beat);
    bit [31:0] mix = 32'(frame_addr) * 32'h9E3779B1 ^ 32'(beat) * 32'h85EBCA6B ^ 32'(die + 1) * 32'hC2B2AE35;
    return {8'hD0 + 8'(die), frame_addr, 8'(beat), ~frame_addr, mix, ~mix ^ 32'(beat)};
  endfunction

  class frame_store;
    int die;
    beat_t words[bit [27:0]];

    function new(int die);
      this.die = die;
    endfunction

    function beat_t get(bit [23:0] frame_addr, int beat);
      bit [27:0] key = {frame_addr, 4'(beat)};
      if (words.exists(key))
        return words[key];
      return default_frame_beat(die, frame_addr, beat);
    endfunction

    function void put(bit [23:0] frame_addr, int beat, beat_t data);
      words[{frame_addr, 4'(beat)}] = data;
    endfunction

    function void copy_from(frame_store other);
      words = other.words;
    endfunction
  endclass

  // readback output packet
  function automatic beat_t output_header(bit [3:0] die_mask, bit [23:0] frame_addr, bit [15:0] frame_count,
                                          bit [7:0] tag);
    beat_t header = '0;
    header[3:0] = die_mask;
    header[5:4] = OP_READBACK;
    header[31:8] = frame_addr;
    header[47:32] = frame_count;
    header[55:48] = tag;
    return header;
  endfunction

  // Header beat and frames, in frame-address order and channel order.
  function automatic beat_q output_body(bit [3:0] die_mask, bit [23:0] frame_addr, bit [15:0] frame_count,
                                        bit [7:0] tag, frame_store stores[4]);
    beat_q body;
    body.push_back(output_header(die_mask, frame_addr, frame_count, tag));
    for (int frame = 0; frame < int'(frame_count); frame++)
      for (int die = 0; die < 4; die++)
        if (die_mask[die])
          for (int beat = 0; beat < BEATS_PER_FRAME; beat++)
            body.push_back(stores[die].get(frame_addr + 24'(frame), beat));
    return body;
  endfunction

  function automatic beat_t output_trailer(beat_q earlier, bit aborted);
    beat_t trailer = '0;
    trailer[31:0] = crc32(earlier);
    trailer[32] = aborted;
    return trailer;
  endfunction

  // How strictly an output packet is compared: in full, as a prefix ended
  // by an aborted trailer, by its header and aborted trailer alone, or in
  // full unless its trailer says aborted, where a time-out may fall either way.
  typedef enum int {OUTPUT_EXACT, OUTPUT_ABORT_PREFIX, OUTPUT_ABORT_ANY, OUTPUT_EXACT_OR_PREFIX} output_check_e;

  class rb_command;
    bit [3:0] die_mask;
    bit [23:0] frame_addr;
    bit [15:0] frame_count;
    bit [7:0] tag;
    beat_q body;
    output_check_e check;
    bit measure;
  endclass

  // Per-packet options carried from the front end to the model
  class packet_options;
    output_check_e check = OUTPUT_EXACT;
    bit measure = 0;
  endclass

  typedef enum int {FRAMING_HEADER, FRAMING_DATA, FRAMING_TRAILER, FRAMING_DISCARD, FRAMING_HELD} framing_e;

  // The block as seen at its ports, stepped once for every beat accepted
  // at the ingress.
  class cdist_model;
    // registers
    bit [4:0] status;
    bit [23:0] rb_timeout;
    bit [3:0] crc_checked;
    bit [3:0] crc_match;
    bit [31:0] packets;
    bit [23:0] frame_counter[4];
    crc_domain domain[4];
    bit [7:0] tag;

    // frame contents the dies hold
    frame_store shadow[4];

    // ingress framing
    framing_e framing;
    beat_t header;
    bit [31:0] packet_crc;
    int data_left;
    int data_index;
    bit [7:0] packet_tag;
    beat_q write_data;
    packet_options options;
    int packet_id;
    int discarded;
    longint bad_header_cycle;
    bit clear_pending;

    // what the ports must show
    expect_flit_t tx_expect[4][$];
    rb_command rb_expect[$];
    bit backlog[4];
    int readbacks_open;
    int bad_headers;

    function new();
      for (int n = 0; n < 4; n++) begin
        domain[n] = new();
        shadow[n] = new(n);
      end
      core_reset();
    endfunction

    function void core_reset();
      status = '0;
      rb_timeout = RB_TIMEOUT_RESET;
      crc_checked = '0;
      crc_match = '0;
      packets = '0;
      tag = '0;
      framing = FRAMING_HEADER;
      clear_pending = 0;
      readbacks_open = 0;
      for (int n = 0; n < 4; n++) begin
        frame_counter[n] = '0;
        domain[n].reset();
        tx_expect[n].delete();
        backlog[n] = 0;
      end
      rb_expect.delete();
    endfunction

    function bit idle();
      foreach (tx_expect[n])
        if (tx_expect[n].size() != 0)
          return 0;
      return rb_expect.size() == 0 && framing == FRAMING_HEADER;
    endfunction

    function void push_flit(int channel, bit [1:0] kind, beat_t data, longint cycle, bit is_data, bit readback_header);
      expect_flit_t flit;
      flit.kind = kind;
      flit.data = data;
      flit.accept_cycle = cycle;
      flit.is_data = is_data;
      flit.queued_behind = backlog[channel];
      flit.packet_id = packet_id;
      flit.readback_header = readback_header;
      tx_expect[channel].push_back(flit);
    endfunction

    // ing_ready was seen low
    function void ingress_stopped();
      if (framing == FRAMING_DISCARD)
        framing = FRAMING_HELD;
    endfunction

    function void accept(beat_t beat, longint cycle, packet_options beat_options);
      header_status_e verdict;
      bit good;
      case (framing)
        FRAMING_DISCARD: begin
          discarded++;
          if (discarded > 2)
            fail($sformatf("beat %0d accepted after a bad header", discarded));
          return;
        end
        FRAMING_HELD: begin
          if (!clear_pending)
            fail("beat accepted while the header error holds the ingress");
          clear_pending = 0;
          framing = FRAMING_HEADER;
        end
        default: ;
      endcase

      case (framing)
        FRAMING_HEADER: begin
          verdict = header_status(beat);
          if (verdict != HEADER_GOOD) begin
            status[STATUS_HEADER_ERROR] = 1;
            framing = FRAMING_DISCARD;
            discarded = 0;
            bad_header_cycle = cycle;
            bad_headers++;
            return;
          end
          header = beat;
          options = beat_options;
          packet_id++;
          packet_crc = crc32_update(CRC_INIT, beat);
          packet_tag = 0;
          if (beat[5:4] == OP_READBACK) begin
            packet_tag = tag;
            tag++;
            readbacks_open++;
          end
          for (int n = 0; n < 4; n++)
            if (beat[n])
              push_flit(n, TX_HEADER, header_flit_data(beat, packet_tag), cycle, 0, beat[5:4] == OP_READBACK);
          if (beat[5:4] == OP_WRITE) begin
            data_left = BEATS_PER_FRAME * int'(beat[47:32]);
            data_index = 0;
            write_data.delete();
            for (int n = 0; n < 4; n++)
              if (beat[n])
                frame_counter[n] = beat[31:8];
            framing = FRAMING_DATA;
          end else begin
            framing = FRAMING_TRAILER;
          end
        end

        FRAMING_DATA: begin
          packet_crc = crc32_update(packet_crc, beat);
          write_data.push_back(beat);
          data_index++;
          for (int n = 0; n < 4; n++)
            if (header[n]) begin
              push_flit(n, TX_DATA, beat, cycle, 1, 0);
              domain[n].take(beat);
              if (data_index % BEATS_PER_FRAME == 0)
                frame_counter[n]++;
            end
          data_left--;
          if (data_left == 0)
            framing = FRAMING_TRAILER;
        end

        FRAMING_TRAILER: begin
          good = beat[31:0] == packet_crc;
          packets++;
          if (!good)
            status[STATUS_TRAILER_ERROR] = 1;
          for (int n = 0; n < 4; n++)
            if (header[n]) begin
              push_flit(n, good ? TX_END_GOOD : TX_END_BAD, beat, cycle, 0, 0);
              domain[n].end_flit(good);
            end
          case (header[5:4])
            OP_WRITE:
              if (good)
                for (int n = 0; n < 4; n++)
                  if (header[n])
                    foreach (write_data[i])
                      shadow[n].put(header[31:8] + 24'(i / BEATS_PER_FRAME), i % BEATS_PER_FRAME, write_data[i]);
            OP_READBACK:
              if (good)
                push_command();
              else
                readbacks_open--;
            OP_CRC_CHECK:
              if (good)
                for (int n = 0; n < 4; n++)
                  if (header[n]) begin
                    crc_checked[n] = 1;
                    crc_match[n] = domain[n].check(header[95:64]);
                  end
            default: ;
          endcase
          framing = FRAMING_HEADER;
        end

        default: ;
      endcase
    endfunction

    function void push_command();
      rb_command command = new();
      command.die_mask = header[3:0];
      command.frame_addr = header[31:8];
      command.frame_count = header[47:32];
      command.tag = packet_tag;
      command.body = output_body(header[3:0], header[31:8], header[47:32], packet_tag, shadow);
      command.check = options == null ? OUTPUT_EXACT : options.check;
      command.measure = options == null ? 0 : options.measure;
      rb_expect.push_back(command);
    endfunction

    // register values
    function bit [31:0] read_register(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      if (word == REG_ID)
        return ID_VALUE;
      if (word == REG_STATUS)
        return {27'h0, status};
      if (word == REG_RB_TIMEOUT)
        return {8'h0, rb_timeout};
      if (word == REG_CRC_RESULT)
        return {24'h0, crc_match, crc_checked};
      if (word == REG_PACKETS)
        return packets;
      for (int n = 0; n < 4; n++) begin
        if (word == REG_FRAME + 12'(4 * n))
          return {8'h0, frame_counter[n]};
        if (word == REG_CRC + 12'(4 * n))
          return domain[n].committed;
      end
      return 32'h0;
    endfunction

    function bit register_listed(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      return word <= REG_PACKETS || (word >= REG_FRAME && word <= REG_CREDIT + 12'hC);
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data);
      bit [11:0] word = {address[11:2], 2'b00};
      if (word == REG_STATUS) begin
        status = status & ~data[4:0];
        if (data[STATUS_HEADER_ERROR]) begin
          if (framing == FRAMING_HELD)
            framing = FRAMING_HEADER;
          clear_pending = 0;
        end
      end
      if (word == REG_RB_TIMEOUT)
        rb_timeout = data[23:0];
      if (word == REG_CRC_RESULT)
        crc_checked = crc_checked & ~data[3:0];
    endfunction
  endclass

endpackage
