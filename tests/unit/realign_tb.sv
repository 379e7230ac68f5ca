`timescale 1ns/1ps
module realign_tb;
  import haramosh_pkg::*;

  localparam real CLK_NS        = 7.142;
  localparam real ACLK_NS       = 51.44;
  localparam real MARK_DELAY_NS = 5.0;
  localparam real BUS_RESET_NS  = 1000.0;
  localparam real CASE_LIMIT_NS = 6.0e6;    // a case ends well within 12 superframes
  localparam int  CHANNELS      = 84;
  localparam int  LAST_SLOT     = SLOTS_PER_FRAME - 1;
  localparam int  FIRST_V5      = 99;
  localparam int  NOMINAL_BITS  = 772;
  localparam int  CLOSE_EDGES   = 16;       // the last bytes of a superframe leave 4 edges into the next
  localparam int  FRAMES        = 4096;
  localparam int  SUPERFRAMES   = 1024;
  localparam int  WARM_LIMIT    = 12;       // superframes
  localparam int  REPORT_LIMIT  = 12;       // error lines per case

  localparam logic [1:0] KIND_TOH   = 2'd0;
  localparam logic [1:0] KIND_POH   = 2'd1;
  localparam logic [1:0] KIND_STUFF = 2'd2;
  localparam logic [1:0] KIND_VT    = 2'd3;

  localparam int END_WRAP    = 1;
  localparam int END_REALIGN = 2;
  localparam int END_RESET   = 3;

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #10.0;
    forever #(ACLK_NS / 2.0) aclk = ~aclk;
  end

  // DESIGN
  logic         rst_n = 1'b1;
  logic         bus_reset = 1'b0;
  logic         add_mark = 1'b0;
  logic         aclk_m;
  logic         core_rst_n;
  logic         bus_rst_n;
  logic         aclk_rst_n;
  logic         out_rst_n;
  logic [7:0]   add_data;
  logic         add_par;
  logic         add_pl;
  logic         add_v1;

  logic         req_valid;
  logic [11:0]  req_slot;
  logic [1:0]   req_phase;
  logic [3:0]   req_frame;
  logic         out_valid;
  logic [11:0]  out_slot;
  logic [7:0]   out_data;
  logic         out_pl;
  logic         out_v1;
  logic [5:0]   fetch_valid;
  logic [23:0]  fetch_chan;
  logic [23:0]  fetch_count;
  logic [47:0]  fetch_bits = '0;
  logic         dec_valid;
  logic [6:0]   dec_chan;
  logic         just_valid = 1'b0;
  logic [6:0]   just_chan = '0;
  logic [1:0]   just = JUST_NOM;
  logic [127:0] j1_trace;

  // J1 byte n is 0xA0 + n, so J1 shows the frame count
  for (genvar n = 0; n < 16; n++) begin : g_trace
    assign j1_trace[127 - 8*n -: 8] = 8'hA0 + 8'(n);
  end

  clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .rclk            ({3{clk}}),
    .aclk            (aclk),
    .sck             (1'b0),
    .port_reset      (3'b000),
    .bus_reset       (bus_reset),
    .mbist_reset     (1'b0),
    .cnt_strobe      (1'b0),
    .spi_csn         (1'b1),
    .rclk_m          (),
    .aclk_m          (aclk_m),
    .sck_m           (),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (),
    .bus_rst_n       (bus_rst_n),
    .rclk_rst_n      (),
    .aclk_rst_n      (aclk_rst_n),
    .aclk_out_rst_n  (out_rst_n),
    .cnt_strobe_sync (),
    .spi_csn_m       ()
  );

  vt_mapper u_mapper (
    .clk      (clk),
    .rst_n    (bus_rst_n),
    .scan_en  (1'b0),
    .*
  );

  add_if u_add_if (
    .aclk         (aclk_m),
    .aclk_rst_n   (aclk_rst_n),
    .out_rst_n    (out_rst_n),
    .clk          (clk),
    .rst_n        (bus_rst_n),
    .scan_en      (1'b0),
    .mark_err_clk (),
    .aligned      (),
    .*
  );

  // SLOT TABLE
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] row;
    logic [6:0] chan;
    logic [4:0] vt_byte;
  } slot_t;

  function automatic slot_t decode_slot(int slot);
    slot_t info;
    int    column;
    int    spe_column;
    int    vt;
    info = '0;
    column = slot % 270;
    info.row = 4'(slot / 270);
    spe_column = column / 3 - 3;
    if (spe_column < 0) begin
      info.kind = KIND_TOH;
    end else if (spe_column == 0) begin
      info.kind = KIND_POH;
    end else if (spe_column == 29 || spe_column == 58) begin
      info.kind = KIND_STUFF;
    end else begin
      vt = spe_column - 1 - int'(spe_column > 29) - int'(spe_column > 58);
      info.kind = KIND_VT;
      info.chan = 7'(28 * (column % 3) + 4 * (vt % 7) + (vt / 7) % 4);
      info.vt_byte = 5'(3 * (slot / 270) + vt / 28);
    end
    return info;
  endfunction

  slot_t slot_table [SLOTS_PER_FRAME];
  int    v5_slot [CHANNELS];

  initial begin
    for (int n = 0; n < SLOTS_PER_FRAME; n++) begin
      slot_table[n] = decode_slot(n);
      if (slot_table[n].kind == KIND_VT && slot_table[n].vt_byte == 5'd1)
        v5_slot[slot_table[n].chan] = n;
    end
  end

  function automatic string just_name(logic [1:0] value);
    case (value)
      JUST_NOM: return "nominal";
      JUST_POS: return "positive";
      JUST_NEG: return "negative";
      default:  return "invalid";
    endcase
  endfunction

  // C1 and C2 as sent, bit 7 first
  function automatic logic [1:0] c_bits_just(logic [1:0] c_bits);
    case (c_bits)
      2'b10:   return JUST_NOM;
      2'b00:   return JUST_POS;
      2'b11:   return JUST_NEG;
      default: return 2'b10;
    endcase
  endfunction

  function automatic int just_bits(logic [1:0] value);
    return NOMINAL_BITS + int'(value == JUST_POS) - int'(value == JUST_NEG);
  endfunction

  // RESULT
  int    errors;
  int    case_errors;
  string case_name = "start";

  function automatic void error(string message);
    errors++;
    case_errors++;
    if (case_errors <= REPORT_LIMIT)
      $display("%0.1f ns  realign_tb: %s: %s", $realtime, case_name, message);
  endfunction

  // FRAME AND SUPERFRAME RECORDS
  int   frame_phase [FRAMES];
  int   frame_sf [FRAMES];
  int   frame_end [FRAMES];
  int   frame_reach [FRAMES];                 // last slot requested in the frame's own alignment
  int   frame_bits [FRAMES][CHANNELS];        // bits fetched for the frame's requests

  int   sf_phase0_frame [SUPERFRAMES];
  int   sf_first_frame [SUPERFRAMES];
  int   sf_frames [SUPERFRAMES];
  bit   sf_broken [SUPERFRAMES];
  bit   sf_reset [SUPERFRAMES];
  bit   sf_close_planned [SUPERFRAMES];

  logic [1:0] decision [SUPERFRAMES][CHANNELS];
  bit         decided [SUPERFRAMES][CHANNELS];
  logic [1:0] counted [SUPERFRAMES][CHANNELS];
  logic [1:0] bus_just [SUPERFRAMES][CHANNELS];
  bit         bus_seen [SUPERFRAMES][CHANNELS];
  bit         bus_bad [SUPERFRAMES][CHANNELS];

  // BUS DECODER
  // Each edge has a slot, and the byte of that slot leaves four edges
  // later. Slots 0 to 3 after an aligning marker are never requested, and a
  // realigning marker or a bus reset drops the bytes still on their way.
  longint edge_count;
  bit     bus_ready;                 // aclk_rst_n before the coming edge
  bit     running;
  int     slot;
  int     phase;
  int     frame16;
  int     serial = -1;
  int     sf = -1;
  int     epoch;
  longint align_edge;
  longint realign_edge = -1;
  int     realign_old_phase;
  int     realign_old_slot;
  int     realign_cut_sf;

  bit     info_requested [8];
  int     info_slot [8];
  int     info_phase [8];
  int     info_frame16 [8];
  int     info_serial [8];
  int     info_sf [8];
  int     info_epoch [8];

  bit     out_expected;
  int     out_index;

  int     close_queue [$];
  longint close_edge [$];
  int     closed_up_to = -1;

  task automatic plan_close(int superframe, longint at_edge);
    if (!sf_close_planned[superframe]) begin
      sf_close_planned[superframe] = 1'b1;
      close_queue.push_back(superframe);
      close_edge.push_back(at_edge);
    end
  endtask

  task automatic start_frame(int new_phase, int new_frame16);
    serial++;
    if (serial >= FRAMES)
      $fatal(1, "realign_tb FAILED, more than %0d frames", FRAMES);
    if (new_phase == 0) begin
      if (sf >= 0)
        plan_close(sf, edge_count + CLOSE_EDGES);
      sf++;
      if (sf >= SUPERFRAMES)
        $fatal(1, "realign_tb FAILED, more than %0d superframes", SUPERFRAMES);
      sf_phase0_frame[sf] = serial;
      sf_first_frame[sf] = serial;
    end
    frame_phase[serial] = new_phase;
    frame_sf[serial] = sf;
    frame_reach[serial] = -1;
    sf_frames[sf]++;
    phase = new_phase;
    frame16 = new_frame16;
    slot = 0;
  endtask

  task automatic end_frame(int kind, int reach);
    frame_end[serial] = kind;
    frame_reach[serial] = reach;
    if (kind != END_WRAP)
      sf_broken[sf] = 1'b1;
    if (kind == END_RESET)
      sf_reset[sf] = 1'b1;
  endtask

  always @(posedge aclk) begin
    bit     marker;
    int     epoch_before;
    int     index;
    int     source;
    edge_count++;
    marker = add_mark;
    epoch_before = epoch;

    if (!bus_ready) begin
      if (running) begin
        end_frame(END_RESET, slot + SLOT_LEAD);
        plan_close(sf, edge_count + CLOSE_EDGES);
        running = 1'b0;
        epoch++;
      end
    end else if (!running) begin
      if (marker) begin
        running = 1'b1;
        epoch++;
        align_edge = edge_count;
        start_frame(0, 0);
      end
    end else if (marker && slot != LAST_SLOT) begin
      // The counter requests SLOT_LEAD slots ahead of the edge before, so
      // the last request of the old alignment is for old slot s + 3.
      realign_edge = edge_count;
      realign_old_phase = phase;
      realign_old_slot = slot + 1;
      realign_cut_sf = sf;
      end_frame(END_REALIGN, (slot + SLOT_LEAD > LAST_SLOT) ? LAST_SLOT : slot + SLOT_LEAD);
      epoch++;
      align_edge = edge_count;
      start_frame((phase + 1) % 4, (frame16 + 1) % 16);
    end else if (slot == LAST_SLOT) begin
      end_frame(END_WRAP, LAST_SLOT);
      start_frame((phase + 1) % 4, (frame16 + 1) % 16);
    end else begin
      slot++;
    end

    index = int'(edge_count % 8);
    info_requested[index] = running && edge_count - align_edge >= SLOT_LEAD;
    info_slot[index] = slot;
    info_phase[index] = phase;
    info_frame16[index] = frame16;
    info_serial[index] = serial;
    info_sf[index] = sf;
    info_epoch[index] = epoch;

    source = int'((edge_count + 4) % 8);
    out_expected = bus_ready && edge_count > 4 && info_requested[source] && info_epoch[source] == epoch_before;
    out_index = source;

    while (close_queue.size() != 0 && close_edge[0] <= edge_count) begin
      close_superframe(close_queue.pop_front());
      void'(close_edge.pop_front());
    end
  end

  // The assertion of a bus reset comes in the first half of an ACLK period
  // and its release at an edge, so the level at the falling edge holds for
  // the next rising edge.
  always @(negedge aclk) begin
    bus_ready = aclk_rst_n;
    if (out_rst_n)
      check_byte(out_expected, out_index);
  end

  // FETCH RECORDS
  typedef struct packed {
    int         serial;
    logic [11:0] slot;
    logic [1:0]  phase;
    logic        control;
  } request_t;

  // Requests waiting for their fetch, a ring for each channel
  localparam int PENDING = 16;

  request_t   pending [CHANNELS][PENDING];
  int         pending_head [CHANNELS];
  int         pending_size [CHANNELS];
  logic [3:0] fetched_count [longint];
  logic [7:0] fetched_bits [longint];

  function automatic void push_request(int chan, request_t request);
    if (pending_size[chan] == PENDING) begin
      error($sformatf("more than %0d requests of channel %0d wait for a fetch", PENDING, chan));
      return;
    end
    pending[chan][(pending_head[chan] + pending_size[chan]) % PENDING] = request;
    pending_size[chan]++;
  endfunction

  function automatic request_t pop_request(int chan);
    request_t head = pending[chan][pending_head[chan]];
    pending_head[chan] = (pending_head[chan] + 1) % PENDING;
    pending_size[chan]--;
    return head;
  endfunction

  function automatic request_t peek_request(int chan);
    return pending[chan][pending_head[chan]];
  endfunction

  function automatic longint byte_key(int frame, int slot_number);
    return longint'(frame) * 4096 + longint'(slot_number);
  endfunction

  // A control byte of phase 3 fetches nothing when it is negative. A
  // channel's fetch comes before its next request, so a request that still
  // waits behind a newer one, or a control request met by a fetch of eight
  // bits, had no fetch.
  function automatic void match_fetch(int chan, int count, logic [7:0] bits);
    request_t head;
    while (pending_size[chan] > 1 || (pending_size[chan] == 1 && peek_request(chan).control && count == 8)) begin
      head = pop_request(chan);
      if (!head.control || head.phase != 2'd3)
        error($sformatf("no fetch for slot %0d of phase %0d, channel %0d", head.slot, head.phase, chan));
      fetched_count[byte_key(head.serial, int'(head.slot))] = 4'd0;
    end
    if (pending_size[chan] == 0) begin
      error($sformatf("fetch of %0d bits for channel %0d without a request", count, chan));
      return;
    end
    head = pop_request(chan);
    if (head.control == (count == 8) || count == 0 || count > 8 || (head.control && head.phase != 2'd3 && count != 1))
      error($sformatf("fetch of %0d bits for channel %0d, but its request is slot %0d of phase %0d", count, chan,
                      head.slot, head.phase));
    fetched_count[byte_key(head.serial, int'(head.slot))] = 4'(count);
    fetched_bits[byte_key(head.serial, int'(head.slot))] = bits;
    if (head.serial >= 0 && head.serial < FRAMES)
      frame_bits[head.serial][chan] += count;
  endfunction

  // A byte that carries no bits may still wait for its fetch record
  function automatic int lookup_count(int chan, int frame, int slot_number);
    longint key = byte_key(frame, slot_number);
    if (fetched_count.exists(key))
      return int'(fetched_count[key]);
    if (pending_size[chan] != 0 && peek_request(chan).serial == frame && int'(peek_request(chan).slot) == slot_number) begin
      void'(pop_request(chan));
      fetched_count[key] = 4'd0;
      return 0;
    end
    return -1;
  endfunction

  // BYTE CHECK
  int case_byte_errors;

  function automatic void byte_error(string message);
    case_byte_errors++;
    error(message);
  endfunction

  function automatic string where_text(int index);
    return $sformatf("slot %0d of phase %0d (superframe %0d)", info_slot[index], info_phase[index], info_sf[index]);
  endfunction

  task automatic check_byte(bit expected, int index);
    slot_t       info;
    int          byte_slot;
    int          byte_phase;
    logic [7:0]  fixed;

    if (add_par !== ~^add_data)
      byte_error($sformatf("parity %b on data 0x%02h", add_par, add_data));
    if (!expected) begin
      if (add_data !== 8'h00 || add_pl !== 1'b0 || add_v1 !== 1'b0)
        byte_error($sformatf("edge %0d: data 0x%02h pl %b v1 %b where the bus is idle", edge_count, add_data, add_pl, add_v1));
      return;
    end

    byte_slot = info_slot[index];
    byte_phase = info_phase[index];
    info = slot_table[byte_slot];

    if (add_pl !== (info.kind != KIND_TOH) || add_v1 !== (info.kind == KIND_VT && info.vt_byte == 5'd0 && byte_phase == 0))
      byte_error($sformatf("%s: pl %b v1 %b", where_text(index), add_pl, add_v1));

    case (info.kind)
      KIND_POH: begin
        case (info.row)
          4'd0:    fixed = 8'hA0 + 8'(info_frame16[index]);
          4'd2:    fixed = 8'h02;
          4'd5:    fixed = 8'hFC + 8'(byte_phase);
          default: fixed = 8'h00;
        endcase
        if (info.row != 4'd1 && add_data !== fixed)
          byte_error($sformatf("%s: path overhead 0x%02h, expected 0x%02h", where_text(index), add_data, fixed));
      end
      KIND_VT: begin
        if (info.vt_byte == 5'd0) begin
          fixed = (byte_phase == 0) ? 8'h6C : (byte_phase == 1) ? 8'h4E : 8'h00;
          if (add_data !== fixed)
            byte_error($sformatf("%s: V1 to V4 byte 0x%02h, expected 0x%02h", where_text(index), add_data, fixed));
        end else if (info.vt_byte == 5'd1) begin
          if (add_data[5:0] !== ((byte_phase == 0) ? 6'b000100 : 6'b000000) || (byte_phase != 0 && add_data[7:6] !== 2'b00))
            byte_error($sformatf("%s: V5 to Z7 byte 0x%02h", where_text(index), add_data));
        end else begin
          check_channel_byte(int'(info.chan), info.vt_byte, index);
        end
      end
      default: begin
        if (add_data !== 8'h00)
          byte_error($sformatf("%s: data 0x%02h where 0x00 is sent", where_text(index), add_data));
      end
    endcase
  endtask

  task automatic check_channel_byte(int chan, logic [4:0] vt_byte, int index);
    int          byte_phase;
    int          byte_sf;
    int          count;
    int          fetched;
    logic [7:0]  bits;
    logic [1:0]  value;
    longint      key;

    byte_phase = info_phase[index];
    byte_sf = info_sf[index];
    bits = add_data;
    count = 8;

    if (vt_byte == 5'd2) begin
      if (byte_phase == 0) begin
        if ((add_data & 8'hFD) !== 8'h00)
          byte_error($sformatf("%s, channel %0d: control byte 0x%02h", where_text(index), chan, add_data));
        count = 1;
        bits = {add_data[1], 7'b0};
      end else begin
        value = c_bits_just(add_data[7:6]);
        if (add_data[7:6] == 2'b01) begin
          byte_error($sformatf("%s, channel %0d: C1 C2 = 01", where_text(index), chan));
          bus_bad[byte_sf][chan] = 1'b1;
          return;
        end
        if (!bus_seen[byte_sf][chan]) begin
          bus_seen[byte_sf][chan] = 1'b1;
          bus_just[byte_sf][chan] = value;
        end else if (bus_just[byte_sf][chan] != value) begin
          byte_error($sformatf("%s, channel %0d: copies of C1 and C2 disagree, %s then %s", where_text(index), chan,
                          just_name(bus_just[byte_sf][chan]), just_name(value)));
          bus_bad[byte_sf][chan] = 1'b1;
        end
        if (byte_phase != 3) begin
          if ((add_data & 8'h3D) !== 8'h00)
            byte_error($sformatf("%s, channel %0d: control byte 0x%02h", where_text(index), chan, add_data));
          count = 1;
          bits = {add_data[1], 7'b0};
        end else begin
          if ((add_data & 8'h39) !== 8'h00)
            byte_error($sformatf("%s, channel %0d: control byte 0x%02h", where_text(index), chan, add_data));
          case (value)
            JUST_POS: begin
              count = 2;
              bits = {add_data[2:1], 6'b0};
            end
            JUST_NEG: begin
              if (add_data[2:1] !== 2'b00)
                byte_error($sformatf("%s, channel %0d: negative with S1 S2 = %b", where_text(index), chan, add_data[2:1]));
              count = 0;
              bits = '0;
            end
            default: begin
              if (add_data[2] !== 1'b0)
                byte_error($sformatf("%s, channel %0d: nominal with S1 = 1", where_text(index), chan));
              count = 1;
              bits = {add_data[1], 7'b0};
            end
          endcase
        end
      end
    end

    // Bits on the bus against the bits fetched for this byte
    fetched = lookup_count(chan, info_serial[index], info_slot[index]);
    key = byte_key(info_serial[index], info_slot[index]);
    if (fetched < 0) begin
      byte_error($sformatf("%s, channel %0d: %0d bits sent but none fetched", where_text(index), chan, count));
    end else if (fetched != count) begin
      byte_error($sformatf("%s, channel %0d: %0d data bits sent, %0d fetched", where_text(index), chan, count, fetched));
    end else if (count != 0 && (bits >> (8 - count)) != (fetched_bits[key] >> (8 - count))) begin
      byte_error($sformatf("%s, channel %0d: data bits %b sent, %b fetched", where_text(index), chan, bits >> (8 - count),
                      fetched_bits[key] >> (8 - count)));
    end
    if (fetched >= 0) begin
      fetched_count.delete(key);
      fetched_bits.delete(key);
    end
  endtask

  // REQUESTS
  // The frame count of a request names its frame: the decoder's present
  // frame, the next one for slots 0 to 3, or one before it when a marker
  // has just started a new frame.
  always @(posedge clk) begin
    slot_t    info;
    int       delta;
    request_t request;
    if (bus_rst_n && req_valid) begin
      info = slot_table[req_slot];
      delta = (int'(req_frame) - frame16 + 16) % 16;
      if (delta >= 14)
        delta -= 16;
      if (!running || delta > 1) begin
        error($sformatf("request for slot %0d of frame %0d while the bus is at frame %0d", req_slot, req_frame, frame16));
      end else if (info.kind == KIND_VT && info.vt_byte >= 5'd2) begin
        request.serial = serial + delta;
        request.slot = req_slot;
        request.phase = req_phase;
        request.control = info.vt_byte == 5'd2;
        push_request(int'(info.chan), request);
      end
    end
  end

  always @(negedge bus_rst_n) begin
    for (int c = 0; c < CHANNELS; c++)
      pending_size[c] = 0;
  end

  // STORE STAND-IN
  // Bits come from each channel's own stream, first bit in bit 7, and the
  // unused low bits are ones. A refilling channel reads nothing and gets
  // all ones. The answer is on fetch_bits in the fifth cycle after the fetch.
  bit          refilling [CHANNELS];
  logic [47:0] fetch_line [4];

  always @(posedge clk) begin
    logic [47:0] word;
    logic [7:0]  bits;
    int          chan;
    int          count;
    int          store_chan;
    word = '0;
    for (int s = 0; s < 6; s++) begin
      if (bus_rst_n && fetch_valid[s]) begin
        count = int'(fetch_count[4*s +: 4]);
        store_chan = int'(fetch_chan[4*s +: 4]);
        chan = 28 * (s / 2) + 4 * (store_chan / 2) + 2 * (s % 2) + store_chan % 2;
        if (refilling[chan]) begin
          bits = 8'hFF;
        end else begin
          bits = 8'($urandom) | (8'hFF >> count);
        end
        word[8*s +: 8] = bits;
        match_fetch(chan, count, bits);
      end
    end
    fetch_line[0] <= word;
    for (int k = 1; k < 4; k++)
      fetch_line[k] <= fetch_line[k - 1];
    fetch_bits <= fetch_line[3];
  end

  // SMOOTHER STAND-IN
  // Answers come in request order, 2 to 12 cycles after the request.
  bit         prime;                        // no nominal answers
  bit         bad_count;                    // count the next non-nominal answer with the wrong sign
  bit         had_justification [CHANNELS];
  int         answer_chan [$];
  int         answer_sf [$];
  longint     answer_due [$];
  longint     clk_count;

  always @(posedge clk or negedge core_rst_n) begin
    int         chan;
    int         asked_sf;
    longint     due;
    logic [1:0] value;
    if (!core_rst_n) begin
      just_valid <= 1'b0;
      answer_chan.delete();
      answer_sf.delete();
      answer_due.delete();
    end else begin
      clk_count++;
      if (dec_valid) begin
        if (sf < 0)
          error($sformatf("decision request for channel %0d before the bus is aligned", dec_chan));
        due = clk_count + longint'($urandom_range(2, 12));
        if (answer_due.size() != 0 && due <= answer_due[$])
          due = answer_due[$] + 1;
        answer_chan.push_back(int'(dec_chan));
        answer_sf.push_back(sf);
        answer_due.push_back(due);
      end

      just_valid <= 1'b0;
      if (answer_due.size() != 0 && answer_due[0] <= clk_count) begin
        chan = answer_chan.pop_front();
        asked_sf = answer_sf.pop_front();
        void'(answer_due.pop_front());
        if (refilling[chan])
          value = JUST_NOM;
        else if (prime)
          value = $urandom_range(0, 1) ? JUST_POS : JUST_NEG;
        else
          value = ($urandom_range(0, 2) == 0) ? JUST_NOM : ($urandom_range(0, 1) ? JUST_POS : JUST_NEG);
        just_valid <= 1'b1;
        just_chan <= 7'(chan);
        just <= value;

        if (asked_sf >= 0) begin
          if (decided[asked_sf][chan])
            error($sformatf("second decision request for channel %0d in superframe %0d", chan, asked_sf));
          decided[asked_sf][chan] = 1'b1;
          decision[asked_sf][chan] = value;
          counted[asked_sf][chan] = value;
          if (value != JUST_NOM && bad_count) begin
            counted[asked_sf][chan] = (value == JUST_POS) ? JUST_NEG : JUST_POS;
            bad_count = 1'b0;
          end
        end
        if (value != JUST_NOM)
          had_justification[chan] = 1'b1;
      end
    end
  end

  // SUPERFRAME CHECKS
  int  cut_sf = -1;
  int  cut_decided;
  int  cut_seen;
  int  cut_nominal;
  bit  case_repeat [CHANNELS];

  task automatic close_superframe(int x);
    int         reach;
    bit         whole;
    bit         want;
    logic [1:0] expected;
    int         earlier;
    int         bits;

    reach = frame_reach[sf_phase0_frame[x]];
    whole = sf_frames[x] == 4 && !sf_broken[x];

    // Deciding channels: V5 requested in the phase 0 frame
    for (int c = 0; c < CHANNELS; c++) begin
      want = v5_slot[c] <= reach;
      if (sf_reset[x] ? (decided[x][c] && !want) : (decided[x][c] != want))
        error($sformatf("superframe %0d: channel %0d (V5 at slot %0d) %s, V5 requests reached slot %0d", x, c, v5_slot[c],
                        decided[x][c] ? "decided" : "did not decide", reach));
    end

    for (int c = 0; c < CHANNELS; c++) begin
      expected = decided[x][c] ? decision[x][c] : JUST_NOM;
      if (bus_seen[x][c] && !bus_bad[x][c]) begin
        if (bus_just[x][c] != expected) begin
          earlier = -1;
          for (int y = x - 1; y >= 0 && earlier < 0; y--)
            if (decided[y][c])
              earlier = y;
          if (!decided[x][c] && earlier >= 0 && decision[earlier][c] == bus_just[x][c]) begin
            case_repeat[c] = 1'b1;
            error($sformatf("superframe %0d: channel %0d sends %s, which is the decision of superframe %0d repeated",
                            x, c, just_name(bus_just[x][c]), earlier));
          end else begin
            error($sformatf("superframe %0d: channel %0d sends %s, the smoother %s", x, c, just_name(bus_just[x][c]),
                            decided[x][c] ? {"decided ", just_name(decision[x][c])} : "did not decide"));
          end
        end
        if (bus_just[x][c] != JUST_NOM && counted[x][c] != bus_just[x][c])
          error($sformatf("superframe %0d: channel %0d sends %s, counted as %s", x, c, just_name(bus_just[x][c]),
                          decided[x][c] ? just_name(counted[x][c]) : "nothing"));
      end

      // Bits fetched against the decision the smoother made on its fill
      if (whole) begin
        bits = 0;
        for (int f = sf_first_frame[x]; f < sf_first_frame[x] + 4; f++)
          bits += frame_bits[f][c];
        if (bits != just_bits(expected))
          error($sformatf("superframe %0d: channel %0d fetched %0d bits, its %s superframe has %0d", x, c, bits,
                          just_name(expected), just_bits(expected)));
      end
    end

    if (x == cut_sf) begin
      cut_decided = 0;
      cut_seen = 0;
      cut_nominal = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        cut_decided += int'(decided[x][c]);
        cut_seen += int'(bus_seen[x][c]);
        cut_nominal += int'(bus_seen[x][c] && bus_just[x][c] == JUST_NOM);
      end
    end
    closed_up_to = x;
  endtask

  // MARKERS
  // Markers come every 2,430 edges after the last one driven. A realigning
  // marker is armed for a phase and old slot, or for an edge.
  int     since_mark = LAST_SLOT - 40;
  bit     arm_at;
  int     arm_phase;
  int     arm_slot;
  longint arm_edge = -1;
  longint fired_edge;

  always @(posedge aclk) begin
    bit mark_next;
    int next_slot;
    int next_phase;
    since_mark = add_mark ? 0 : since_mark + 1;
    #2.0;
    next_slot = (slot == LAST_SLOT) ? 0 : slot + 1;
    next_phase = (slot == LAST_SLOT) ? (phase + 1) % 4 : phase;
    mark_next = since_mark == LAST_SLOT;
    if (arm_at && running && next_phase == arm_phase && next_slot == arm_slot) begin
      mark_next = 1'b1;
      arm_at = 1'b0;
      fired_edge = edge_count + 1;
    end
    if (arm_edge == edge_count + 1) begin
      mark_next = 1'b1;
      arm_edge = -1;
      fired_edge = edge_count + 1;
    end
    #(MARK_DELAY_NS - 2.0);
    add_mark = mark_next;
  end

  // STIMULUS
  string selected;
  int    cases_run;
  int    cases_failed;
  string failed_names [$];
  real   case_start_ns;
  bit    in_case;

  // Each wait resumes 1 ns after an edge, once the decoder has taken it
  task automatic wait_edge(longint number);
    while (edge_count < number) begin
      @(posedge aclk);
      #1.0;
    end
  endtask

  task automatic wait_superframe_start();
    int now = sf;
    while (sf == now) begin
      @(posedge aclk);
      #1.0;
    end
  endtask

  task automatic wait_phase_start(int wanted);
    do begin
      @(posedge aclk);
      #1.0;
    end while (!(running && phase == wanted && slot == 0));
  endtask

  // A realigning marker at the next edge of that phase and old slot
  task automatic mark_at(int at_phase, int at_slot, output longint at_edge);
    arm_phase = at_phase;
    arm_slot = at_slot;
    arm_at = 1'b1;
    wait (!arm_at);
    at_edge = fired_edge;
    wait_edge(at_edge);
    if (realign_edge != at_edge)
      error($sformatf("the marker at edge %0d did not realign the bus", at_edge));
  endtask

  task automatic mark_edge(longint at_edge);
    arm_edge = at_edge;
    wait_edge(at_edge);
    if (realign_edge != at_edge)
      error($sformatf("the marker at edge %0d did not realign the bus", at_edge));
  endtask

  task automatic pulse_bus_reset();
    @(posedge clk);
    #1.0;
    bus_reset = 1'b1;
    #(BUS_RESET_NS);
    @(posedge clk);
    #1.0;
    bus_reset = 1'b0;
  endtask

  // The superframe before the cut decides every channel non-nominal, so
  // that a repeat shows on every channel it reaches.
  task automatic run_case(string name, int first_phase, int first_slot, int after_first, int after_second,
                          int next_slot, int reset_after, bit refill);
    longint first_edge;
    longint edge_number;
    int     first_frame;
    int     last_sf;
    int     errors_before;
    int     repeats;
    int     refill_chans [2];
    string  repeat_list;
    string  verdict;

    if (selected != "" && selected != name)
      return;
    cases_run++;
    case_name = name;
    case_errors = 0;
    case_byte_errors = 0;
    case_start_ns = $realtime;
    in_case = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      case_repeat[c] = 1'b0;

    if (!(running && phase == 0 && slot < FIRST_V5 - 2 * SLOT_LEAD))
      wait_superframe_start();
    prime = 1'b1;
    wait_phase_start(1);
    prime = 1'b0;
    if ($test$plusargs("bad_count"))
      bad_count = 1'b1;
    if (refill) begin
      refill_chans[0] = int'(slot_table[FIRST_V5].chan);
      refill_chans[1] = int'(slot_table[182].chan);
      foreach (refill_chans[k])
        refilling[refill_chans[k]] = 1'b1;
    end

    mark_at(first_phase, first_slot, first_edge);
    if (realign_old_phase != first_phase || realign_old_slot != first_slot)
      error($sformatf("marker realigned at phase %0d slot %0d", realign_old_phase, realign_old_slot));
    cut_sf = realign_cut_sf;
    last_sf = realign_cut_sf;
    first_frame = serial;
    if (after_first > 0) begin
      mark_edge(first_edge + after_first);
      last_sf = realign_cut_sf;
    end
    if (after_second > 0) begin
      mark_edge(first_edge + after_second);
      last_sf = realign_cut_sf;
    end
    if (next_slot >= 0) begin
      mark_at((first_phase + 1) % 4, next_slot, edge_number);
      if (serial - 1 != first_frame)
        error($sformatf("second marker at edge %0d, outside the frame the first one started", edge_number));
      last_sf = realign_cut_sf;
    end
    if (reset_after > 0) begin
      wait_edge(first_edge + reset_after);
      last_sf = sf;
      pulse_bus_reset();
    end

    while (closed_up_to < last_sf + 2) begin
      @(posedge aclk);
      #1.0;
    end
    if (refill)
      foreach (refill_chans[k])
        refilling[refill_chans[k]] = 1'b0;

    repeats = 0;
    repeat_list = "";
    for (int c = 0; c < CHANNELS; c++)
      if (case_repeat[c]) begin
        repeats++;
        if (repeats <= 8)
          repeat_list = {repeat_list, $sformatf(" %0d", c)};
      end
    if (repeats > 8)
      repeat_list = {repeat_list, " ..."};
    if (repeats != 0)
      repeat_list = {" (channels", repeat_list, ")"};
    verdict = "passed";
    if (case_errors != 0)
      verdict = $sformatf("failed with %0d errors, %0d of them in bytes", case_errors, case_byte_errors);
    if (case_errors != 0) begin
      cases_failed++;
      failed_names.push_back(name);
    end
    $display("realign_tb: case %s: superframe %0d cut at phase %0d slot %0d, %0d channels decided, %0d of %0d sent nominal, %0d repeats%s, %s",
             name, cut_sf, first_phase, first_slot, cut_decided, cut_nominal, cut_seen, repeats, repeat_list, verdict);
    in_case = 1'b0;
    case_name = "between cases";

    // A failed case may leave the bus FIFOs out of step, so the next case
    // starts from a bus reset.
    if (case_errors != 0) begin
      case_name = {"bus reset after ", name};
      pulse_bus_reset();
      wait_superframe_start();
      case_name = "between cases";
    end
  endtask

  // MAIN
  initial begin
    forever begin
      #(CASE_LIMIT_NS / 4.0);
      if (in_case && $realtime - case_start_ns > CASE_LIMIT_NS)
        $fatal(1, "realign_tb FAILED, case %s still running after %0.1f ms", case_name, CASE_LIMIT_NS / 1.0e6);
    end
  end

  int slots [13] = '{1, 32, 94, 95, 96, 140, 177, 178, 179, 183, 1000, 2428, 2429};

  initial begin
    int missing;
    if (!$value$plusargs("case=%s", selected))
      selected = "";

    #0.5;
    rst_n = 1'b0;
    #1000.0;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    // Every channel has had a non-nominal decision before the first case
    case_name = "warm-up";
    in_case = 1'b1;
    case_start_ns = $realtime;
    for (int k = 0; k < WARM_LIMIT; k++) begin
      wait_superframe_start();
      missing = 0;
      foreach (had_justification[c])
        missing += int'(!had_justification[c]);
      if (k >= 2 && missing == 0)
        break;
    end
    if (missing != 0)
      error($sformatf("%0d channels without a non-nominal decision after %0d superframes", missing, WARM_LIMIT));
    in_case = 1'b0;

    // ONE MARKER AT EACH SLOT CLASS AND PHASE
    for (int p = 0; p < 4; p++)
      foreach (slots[k])
        run_case($sformatf("p%0d_s%0d", p, slots[k]), p, slots[k], 0, 0, -1, 0, 1'b0);

    // TWO AND THREE MARKERS IN A SUPERFRAME
    for (int d = 1; d <= 7; d++)
      run_case($sformatf("p1_s1000_e%0d", d), 1, 1000, d, 0, -1, 0, 1'b0);
    run_case("p0_s32_e3", 0, 32, 3, 0, -1, 0, 1'b0);
    run_case("p0_s32_e3_e6", 0, 32, 3, 6, -1, 0, 1'b0);
    run_case("p0_s140_e4", 0, 140, 4, 0, -1, 0, 1'b0);
    run_case("p0_s1000_e7", 0, 1000, 7, 0, -1, 0, 1'b0);
    run_case("p1_s500_e5", 1, 500, 5, 0, -1, 0, 1'b0);
    run_case("p2_s700_e2_e7", 2, 700, 2, 7, -1, 0, 1'b0);
    run_case("p3_s1000_e3", 3, 1000, 3, 0, -1, 0, 1'b0);

    // SECOND REALIGNMENT IN THE NEXT FRAME
    run_case("p3_s1000_next_s32", 3, 1000, 0, 0, 32, 0, 1'b0);
    run_case("p3_s1000_next_s140", 3, 1000, 0, 0, 140, 0, 1'b0);
    run_case("p0_s1000_next_s32", 0, 1000, 0, 0, 32, 0, 1'b0);
    run_case("p0_s32_next_s140", 0, 32, 0, 0, 140, 0, 1'b0);

    // BUS RESET AFTER A REALIGNMENT
    for (int d = 1; d <= 8; d++)
      run_case($sformatf("p0_s140_reset_e%0d", d), 0, 140, 0, 0, -1, d, 1'b0);

    // REALIGNMENT WHILE CHANNELS REFILL
    run_case("refill_p0_s32", 0, 32, 0, 0, -1, 0, 1'b1);
    run_case("refill_p0_s140", 0, 140, 0, 0, -1, 0, 1'b1);
    run_case("refill_p2_s1000", 2, 1000, 0, 0, -1, 0, 1'b1);

    if (cases_run == 0)
      $fatal(1, "realign_tb FAILED, no case named %s", selected);
    if (errors != 0)
      $fatal(1, "realign_tb FAILED, %0d of %0d cases (%0d errors):%s", cases_failed, cases_run, errors,
             failed_list());
    $display("realign_tb PASSED, %0d cases", cases_run);
    $finish;
  end

  function automatic string failed_list();
    string text = "";
    foreach (failed_names[k])
      text = {text, " ", failed_names[k]};
    return text;
  endfunction

endmodule
