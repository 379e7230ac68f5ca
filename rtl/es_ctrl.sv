// Elastic store controller for the fourteen channels of one store memory.
module es_ctrl
  import haramosh_pkg::*;
#(
  parameter int STORE = 0
) (
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              bus_rst_n,
  input  logic              scan_en,

  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [3:0]        wr_chan,
  input  logic [15:0]       wr_data,

  input  logic              fetch_valid,
  input  logic [3:0]        fetch_chan,
  input  logic [3:0]        fetch_count,
  output logic [7:0]        fetch_bits,

  output logic              ev_valid,
  output logic [1:0]        ev_type,
  output logic              ev_active,
  output logic [3:0]        ev_chan,            // store channel
  output logic [FILL_W-1:0] ev_fill,
  input  logic              ev_room,

  output logic              slip_valid,
  output logic [6:0]        slip_chan,
  input  logic              slip_ready,

  output logic              busy,

  output logic              a_men,
  output logic              a_wen,
  output logic [7:0]        a_addr,
  output logic [15:0]       a_din,
  output logic              b_men,
  output logic              b_ren,
  output logic [7:0]        b_addr,
  input  logic [15:0]       b_dout
);

  localparam int CHANNELS = 14;
  localparam int LAST_WORD = ES_DEPTH - 1;
  localparam logic [6:0] PORT_BASE = 7'((STORE / 2) * 28);
  localparam logic LANE = 1'((STORE % 2) != 0);

  // CHANNEL NUMBERING

  function automatic logic [6:0] global_chan(input logic [3:0] sc);
    return PORT_BASE + {2'b00, sc[3:1], LANE, sc[0]};
  endfunction

  // Constant table of sc * ES_DEPTH, so no multiplier sits on the address paths.
  function automatic logic [7:0] word_base(input logic [3:0] sc);
    logic [7:0] base;
    base = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (sc == 4'(i)) base = 8'(i * ES_DEPTH);
    end
    return base;
  endfunction

  function automatic logic [WPTR_W-1:0] word_behind(input logic [WPTR_W-1:0] word,
                                                    input logic [FILL_W-5:0] distance,
                                                    input logic              one_more);
    logic [WPTR_W:0] diff;
    diff = {1'b0, word} - (WPTR_W + 1)'(distance) - (WPTR_W + 1)'(one_more);
    if (diff[WPTR_W]) diff = diff + (WPTR_W + 1)'(ES_DEPTH);
    return WPTR_W'(diff);
  endfunction

  function automatic logic [WPTR_W-1:0] next_word(input logic [WPTR_W-1:0] word);
    return (word == WPTR_W'(LAST_WORD)) ? '0 : word + 1'b1;
  endfunction

  // CHANNEL STATE
  // Each channel keeps its fill rather than a read pointer, because a full
  // store and an empty one have the same read pointer whenever the read
  // position lies on a word boundary.

  logic [WPTR_W-1:0] wptr [CHANNELS];
  logic [FILL_W-1:0] fill [CHANNELS];
  logic [CHANNELS-1:0] run;                     // 1 = RUN, 0 = REFILL

  // FETCH DECISION

  logic [WPTR_W-1:0] f_wptr;
  logic [FILL_W-1:0] f_fill;
  logic              f_run;

  always_comb begin
    f_wptr = '0;
    f_fill = '0;
    f_run = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (fetch_chan == 4'(i)) begin
        f_wptr = wptr[i];
        f_fill = fill[i];
        f_run = run[i];
      end
    end
  end

  logic              f_live;
  logic              f_under;
  logic              f_take;
  logic [FILL_W-1:0] f_fill_next;
  logic              f_run_next;
  logic              f_event;

  assign f_live = fetch_valid & ~busy & f_run;
  assign f_under = f_live & (f_fill < FILL_W'(fetch_count));
  assign f_take = f_live & ~f_under & (fetch_count != 4'd0);
  assign f_event = f_take | f_under;
  assign f_run_next = f_run & ~f_under;

  always_comb begin
    if (f_under) begin
      f_fill_next = '0;
    end else if (f_take) begin
      f_fill_next = f_fill - FILL_W'(fetch_count);
    end else begin
      f_fill_next = f_fill;
    end
  end

  // Read addresses
  // The read position lies fill bits behind the write pointer. Both words are
  // taken from the write pointer in parallel to keep the address paths short.
  logic              f_partial;                 // first word partly read
  logic [3:0]        f_offset;
  logic [7:0]        f_addr_first;
  logic [7:0]        f_addr_second;
  logic              f_second;

  assign f_partial = f_fill[3:0] != 4'd0;
  assign f_offset = 4'd0 - f_fill[3:0];
  assign f_addr_first = word_base(fetch_chan) + 8'(word_behind(f_wptr, f_fill[FILL_W-1:4], f_partial));
  assign f_addr_second = word_base(fetch_chan) + 8'(word_behind(f_wptr, f_fill[FILL_W-1:4], 1'b0));
  assign f_second = f_take & (({1'b0, f_offset} + {1'b0, fetch_count}) > 5'd16);

  // WRITE DECISION

  logic              w_accept;
  logic              w_same;
  logic [WPTR_W-1:0] w_wptr;
  logic [FILL_W-1:0] w_fill_own;
  logic              w_run_own;

  assign w_accept = wr_valid & wr_ready;
  assign w_same = f_live & (fetch_chan == wr_chan);

  always_comb begin
    w_wptr = '0;
    w_fill_own = '0;
    w_run_own = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (wr_chan == 4'(i)) begin
        w_wptr = wptr[i];
        w_fill_own = fill[i];
        w_run_own = run[i];
      end
    end
  end

  // A fetch in the same cycle on the same channel is applied first.
  logic              w_run_before;
  logic [FILL_W-1:0] w_fill_before;
  logic              w_over;
  logic [FILL_W-1:0] w_fill_next;
  logic              w_run_next;
  logic              w_start;
  logic [7:0]        w_addr;

  assign w_run_before = w_same ? f_run_next : w_run_own;
  assign w_fill_before = w_same ? f_fill_next : w_fill_own;
  assign w_over = w_fill_before > FILL_W'(ES_BITS - 16);
  assign w_fill_next = w_over ? FILL_W'(16) : w_fill_before + FILL_W'(16);
  assign w_start = ~w_over & ~w_run_before & (w_fill_next >= FILL_W'(ES_HALF));
  assign w_run_next = ~w_over & (w_run_before | w_start);
  assign w_addr = word_base(wr_chan) + 8'(w_wptr);

  // STATE UPDATE
  // A channel is clocked only for a write or a fetch on it. A fetch that is
  // not live leaves the fill and the run state as they are, because its next
  // values are then the channel's own. The arrays keep their 1.1 names, by
  // which the proof against that release pairs them, though each element now
  // has a writer of its own and Verilator warns of several drivers.

  for (genvar i = 0; i < CHANNELS; i++) begin : g_chan
    logic chan_clk;
    logic write_hit;
    logic fetch_hit;

    assign write_hit = w_accept && wr_chan == 4'(i);
    assign fetch_hit = fetch_valid && fetch_chan == 4'(i);

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (write_hit | fetch_hit),
      .test_en (scan_en),
      .gclk    (chan_clk)
    );

    always_ff @(posedge chan_clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        wptr[i] <= '0;
        fill[i] <= '0;
        run[i] <= 1'b0;
      end else if (write_hit) begin
        wptr[i] <= next_word(w_wptr);
        fill[i] <= w_fill_next;
        run[i] <= w_run_next;
      end else begin
        fill[i] <= f_fill_next;
        run[i] <= f_run_next;
      end
    end
  end

  // CLEAR SWEEP AND EVENTS

  logic [3:0]        sweep_sc;
  logic              sweep_push;
  logic              held_valid;                // write event waiting behind a fetch event
  logic              held_clear;                // else a write event
  logic              held_active;
  logic [3:0]        held_sc;
  logic [FILL_W-1:0] held_fill;
  logic              w_clear;
  logic [1:0]        w_type;
  logic              ev_valid_next;
  logic              held_valid_next;

  assign sweep_push = busy & ev_room;
  assign w_clear = w_over | w_start;
  assign w_type = w_clear ? EV_CLEAR : EV_WRITE;
  assign ev_valid_next = sweep_push | f_event | held_valid | w_accept;
  assign held_valid_next = (held_valid | w_accept) & f_event;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      busy <= 1'b1;
      sweep_sc <= '0;
    end else if (sweep_push) begin
      if (sweep_sc == 4'(CHANNELS - 1)) busy <= 1'b0;
      sweep_sc <= sweep_sc + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ev_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ev_valid <= ev_valid_next;
      held_valid <= held_valid_next;
    end
  end

  // The event fields are clocked only with a new event, and the held write,
  // with the late port A address and data, only with an accepted write.
  logic event_clk;
  logic write_clk;

  clk_gate u_event_gate (
    .clk     (clk),
    .en      (ev_valid_next),
    .test_en (scan_en),
    .gclk    (event_clk)
  );

  clk_gate u_write_gate (
    .clk     (clk),
    .en      (w_accept),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge event_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ev_type <= EV_WRITE;
      ev_active <= 1'b0;
      ev_chan <= '0;
      ev_fill <= '0;
    end else if (sweep_push) begin
      ev_type <= EV_CLEAR;
      ev_active <= 1'b0;
      ev_chan <= sweep_sc;
      ev_fill <= '0;
    end else if (f_event) begin
      ev_type <= f_under ? EV_CLEAR : EV_READ;
      ev_active <= f_run_next;
      ev_chan <= fetch_chan;
      ev_fill <= f_fill_next;
    end else if (held_valid) begin
      ev_type <= held_clear ? EV_CLEAR : EV_WRITE;
      ev_active <= held_active;
      ev_chan <= held_sc;
      ev_fill <= held_fill;
    end else begin
      ev_type <= w_type;
      ev_active <= w_run_next;
      ev_chan <= wr_chan;
      ev_fill <= w_fill_next;
    end
  end

  always_ff @(posedge write_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      held_clear <= 1'b0;
      held_active <= 1'b0;
      held_sc <= '0;
      held_fill <= '0;
    end else begin
      held_clear <= w_clear;
      held_active <= w_run_next;
      held_sc <= wr_chan;
      held_fill <= w_fill_next;
    end
  end

  // Registered ready, so the packer sees no logic from the smoother or the mapper.
  // A write is taken only when no event of this store is in flight that the
  // room flag may not count yet.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= ~busy & ev_room & ~ev_valid & ~ev_valid_next & ~held_valid_next;
    end
  end

  // SLIPS

  logic [CHANNELS-1:0] slip_pending;
  logic [CHANNELS-1:0] slip_set;
  logic [CHANNELS-1:0] slip_taken;
  logic [3:0]          slip_sc;
  logic [3:0]          slip_lowest;

  always_comb begin
    slip_set = '0;
    slip_taken = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (f_under && fetch_chan == 4'(i)) slip_set[i] = 1'b1;
      if (w_accept && w_over && wr_chan == 4'(i)) slip_set[i] = 1'b1;
      if (slip_valid && slip_ready && slip_sc == 4'(i)) slip_taken[i] = 1'b1;
    end
  end

  always_comb begin
    slip_lowest = '0;
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (slip_pending[i]) slip_lowest = 4'(i);
    end
  end

  logic slip_offer;
  logic slip_clk;

  assign slip_offer = !slip_valid && slip_pending != '0;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      slip_pending <= '0;
      slip_valid <= 1'b0;
    end else begin
      slip_pending <= (slip_pending & ~slip_taken) | slip_set;
      if (slip_valid && slip_ready) begin
        slip_valid <= 1'b0;
      end else if (slip_offer) begin
        slip_valid <= 1'b1;
      end
    end
  end

  clk_gate u_slip_gate (
    .clk     (clk),
    .en      (slip_offer),
    .test_en (scan_en),
    .gclk    (slip_clk)
  );

  always_ff @(posedge slip_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      slip_sc <= '0;
    end else begin
      slip_sc <= slip_lowest;
    end
  end

  // After a reset slip_chan names store channel 0 rather than 0, which the
  // counter ignores because slip_valid is low.
  assign slip_chan = global_chan(slip_sc);

  // SRAM PORT A

  // A write decided together with a fetch goes to the macro one cycle late,
  // because the fetch may read the very word that the write replaces at the
  // same edge, and the macro has no conflict handling.
  logic        a_late_valid;
  logic [7:0]  a_late_addr;
  logic [15:0] a_late_data;

  always_ff @(posedge write_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      a_late_addr <= '0;
    end else begin
      a_late_addr <= w_addr;
    end
  end

  always_ff @(posedge write_clk) begin
    a_late_data <= wr_data;
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      a_men <= 1'b0;
      a_addr <= '0;
      a_late_valid <= 1'b0;
    end else begin
      a_late_valid <= w_accept & fetch_valid;

      if (w_accept && !fetch_valid) begin
        a_men <= 1'b1;
        a_addr <= w_addr;
      end else if (a_late_valid) begin
        a_men <= 1'b1;
        a_addr <= a_late_addr;
      end else begin
        a_men <= 1'b0;
      end
    end
  end

  // Data registers, loaded with every address that sets a_men
  always_ff @(posedge clk) begin
    if (w_accept && !fetch_valid) begin
      a_din <= wr_data;
    end else if (a_late_valid) begin
      a_din <= a_late_data;
    end
  end

  assign a_wen = a_men;

  // FETCH PIPELINE

  logic        s1_second;
  logic [7:0]  s1_addr_second;
  logic [3:0]  s1_offset;
  logic [3:0]  s1_count;
  logic        s1_ais;
  logic [3:0]  s2_offset;
  logic [3:0]  s2_count;
  logic        s2_ais;
  logic [3:0]  s3_offset;
  logic [3:0]  s3_count;
  logic        s3_ais;
  logic [7:0]  s4_first;
  logic [6:0]  s4_first_mask;                   // bit 7 is always set
  logic [2:0]  s4_shift;
  logic [3:0]  s4_count;
  logic        s4_ais;
  logic [15:0] capture;                         // DOUT at the pins, loaded every cycle
  logic [7:0]  first_mask;
  logic [7:0]  fill_mask;                       // ones after the fetched bits

  assign first_mask = {1'b1, s4_first_mask};
  assign fill_mask  = 8'hff >> s4_count;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      b_men <= 1'b0;
      b_addr <= '0;
      s1_second <= 1'b0;
      s1_addr_second <= '0;
      s1_offset <= '0;
      s1_count <= '0;
      s1_ais <= 1'b1;
      s2_offset <= '0;
      s2_count <= '0;
      s2_ais <= 1'b1;
      s3_offset <= '0;
      s3_count <= '0;
      s3_ais <= 1'b1;
      s4_first <= '1;
      s4_first_mask <= '1;
      s4_shift <= '0;
      s4_count <= '0;
      s4_ais <= 1'b1;
      fetch_bits <= '1;
    end else begin
      // first word at the next edge, second word one edge later
      if (f_take) begin
        b_men <= 1'b1;
        b_addr <= f_addr_first;
      end else if (s1_second) begin
        b_men <= 1'b1;
        b_addr <= s1_addr_second;
      end else begin
        b_men <= 1'b0;
      end

      s1_second <= f_second;
      s1_addr_second <= f_addr_second;
      s1_offset <= f_offset;
      s1_count <= fetch_count;
      s1_ais <= ~f_take;

      s2_offset <= s1_offset;
      s2_count <= s1_count;
      s2_ais <= s1_ais;

      s3_offset <= s2_offset;
      s3_count <= s2_count;
      s3_ais <= s2_ais;

      // first word in capture: align it, ones after its last bit
      s4_first <= 8'({capture, 8'hff} >> (5'd16 - {1'b0, s3_offset}));
      s4_first_mask <= (s3_offset > 4'd8) ? 7'(8'hff << (s3_offset - 4'd8)) : 7'h7f;
      s4_shift <= 3'(5'd16 - {1'b0, s3_offset});
      s4_count <= s3_count;
      s4_ais <= s3_ais;

      // second word in capture
      if (s4_ais) begin
        fetch_bits <= '1;
      end else begin
        fetch_bits <= (s4_first & first_mask)
                    | ((capture[15:8] >> s4_shift) & ~first_mask)
                    | fill_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture <= b_dout;
  end

  assign b_ren = b_men;

  // CHECKS

  logic fetch_valid_last;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      fetch_valid_last <= 1'b0;
    end else begin
      fetch_valid_last <= fetch_valid;
    end
  end

  fetch_count_range: assert property (@(posedge clk) disable iff (!bus_rst_n)
    fetch_valid |-> fetch_count <= 4'd8 && fetch_chan < 4'(CHANNELS));
  fetch_spacing: assert property (@(posedge clk) disable iff (!bus_rst_n)
    fetch_valid |-> !fetch_valid_last);
  write_chan_range: assert property (@(posedge clk) disable iff (!port_rst_n)
    wr_valid |-> wr_chan < 4'(CHANNELS));
  no_port_conflict: assert property (@(posedge clk) disable iff (!port_rst_n || !bus_rst_n)
    !(a_men && b_men && a_addr == b_addr));
  one_held_event: assert property (@(posedge clk) disable iff (!port_rst_n)
    !(held_valid && f_event && w_accept));

endmodule
