// M12 frame search and DS2-level destuffing into four DS1 bit streams.
module ds2_demux (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       ds3_oof,
  input  logic       in_valid,
  input  logic       in_data,
  output logic [3:0] ds1_valid,
  output logic [3:0] ds1_data,
  output logic       oof
);

  localparam int HUNT_WAYS     = 16;  // adjacent F candidates searched together
  localparam int HUNT_PERIOD   = 147; // bits from one F candidate to the next
  localparam int BLOCK_LAST    = 48;
  localparam int SEARCH_LAST   = 5;   // M bits searched for 0 1 1, less one
  localparam int SLOW_CONFIRMS = 5;   // M-frames confirmed when a C group was split

  // CLOCK GATE
  logic gclk;

  // The gate also opens while the DS3 is out of frame, so that the state is
  // cleared although no DS2 bits come.
  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (in_valid | ds3_oof),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // STATE
  logic [5:0]           bit_count;      // 0 is the overhead bit of a block
  logic [1:0]           third;          // block within a half subframe
  logic                 half;
  logic [1:0]           subframe;
  logic                 hunting;
  logic                 tracking;       // candidate taken from the ring, not yet in frame
  logic                 m_found;        // M3 located
  logic                 in_frame;
  logic [7:0]           hunt_count;     // ring window at 0 to HUNT_WAYS-1
  logic [HUNT_WAYS-1:0] hunt_alive;
  logic [HUNT_WAYS-1:0] hunt_last;
  logic [2:0]           hunt_pass;
  logic [1:0]           m_history;
  logic [2:0]           m_count;        // M bits searched, then M-frames confirmed
  logic                 m_bad;
  logic [2:0]           f_errors;
  logic                 c_clean;        // every C group unanimous since the take
  logic                 c_first;
  logic                 c_second;
  logic                 stuff;
  logic                 out_valid;
  logic [1:0]           out_lane;
  logic                 out_data;
  logic                 tick;

  // POSITION DECODE
  logic       at_overhead;
  logic       at_block_end;
  logic       at_f;
  logic       at_m;
  logic       at_c3;
  logic       f_error;
  logic [1:0] lane;

  assign at_overhead  = (bit_count == 6'd0);
  assign at_block_end = (bit_count == 6'(BLOCK_LAST));
  assign at_f         = at_overhead & (third == 2'd2);
  assign at_m         = at_overhead & (third == 2'd0) & ~half;
  assign at_c3        = at_overhead & (third == 2'd1) & half;
  assign f_error      = at_f & (in_data != half);
  assign lane         = bit_count[1:0] - 2'd1;

  // F HUNT
  // Each ring entry follows one candidate offset. The head entry belongs to
  // the current bit, and the ring turns once per candidate in the window.
  // The ring keeps its own position and sweeps on while a taken candidate is
  // checked. An entry that has alternated for a whole M-frame waits in the
  // ring until the check is free, and is taken on F1 so that the check starts
  // with a whole subframe.
  logic in_window;
  logic window_end;
  logic head_alive;
  logic preempt;
  logic take;
  logic hunt_failed;

  assign in_window   = hunting & (hunt_count < 8'(HUNT_WAYS));
  assign window_end  = in_window & (hunt_count == 8'(HUNT_WAYS - 1));
  assign head_alive  = (hunt_pass == 3'd0) | (hunt_alive[0] & (in_data != hunt_last[0]));
  assign preempt     = tracking & ~m_found & ~c_clean;
  assign take        = in_window & (hunt_pass == 3'd7) & head_alive & in_data & (~tracking | preempt);
  assign hunt_failed = in_window & (~head_alive | take) & ~|hunt_alive[HUNT_WAYS-1:1];

  // CANDIDATE CHECKS
  // A taken candidate is dropped at its first F error, when six M bits pass
  // without 0 1 1, or when M1 M2 M3 fail once located. Payload that copies
  // F rarely keeps its C groups unanimous, so a candidate with a split group
  // needs five confirmed M-frames instead of one, and yields to the next
  // candidate of the ring while its M3 is still unknown.
  logic m_seen;
  logic searching;
  logic m_detect;
  logic m_late;
  logic m_check;
  logic confirmed;
  logic accept;
  logic drop;
  logic c_split;

  assign m_seen    = ({m_history, in_data} == 3'b011);
  assign searching = tracking & ~m_found;
  assign m_detect  = at_m & searching & m_seen;
  assign m_late    = at_m & searching & ~m_seen & (m_count == 3'(SEARCH_LAST));
  assign m_check   = at_m & m_found & (subframe == 2'd2);
  assign confirmed = m_check & tracking & m_seen;
  assign accept    = confirmed & (c_clean | (m_count >= 3'(SLOW_CONFIRMS - 1)));
  assign drop      = tracking & ~take & (f_error | m_late | (m_check & ~m_seen));
  assign c_split   = at_c3 & ((c_first != c_second) | (c_second != in_data));

  // FRAME CHECKS
  logic f_trip;
  logic m_trip;
  logic lost;
  logic stuff_slot;

  assign f_trip     = f_error & in_frame & (|f_errors);
  assign m_trip     = m_check & in_frame & ~m_seen & m_bad;
  assign lost       = f_trip | m_trip;
  assign stuff_slot = stuff & half & (third == 2'd2) & (bit_count != 6'd0)
                    & (bit_count <= 6'd4) & (lane == subframe);

  // BIT PROCESSING
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count  <= '0;
      third      <= 2'd2;
      half       <= 1'b0;
      subframe   <= '0;
      hunting    <= 1'b1;
      tracking   <= 1'b0;
      m_found    <= 1'b0;
      in_frame   <= 1'b0;
      hunt_count <= '0;
      hunt_alive <= '0;
      hunt_last  <= '0;
      hunt_pass  <= '0;
      m_history  <= 2'b11;
      m_count    <= '0;
      m_bad      <= 1'b0;
      f_errors   <= '0;
      c_clean    <= 1'b0;
      c_first    <= 1'b0;
      c_second   <= 1'b0;
      stuff      <= 1'b0;
      out_valid  <= 1'b0;
      out_lane   <= '0;
      out_data   <= 1'b0;
    end else begin
      // frame position
      if (take) begin
        bit_count <= 6'd1;
        third     <= 2'd2;
        half      <= 1'b1;
      end else if (at_block_end) begin
        bit_count <= '0;
        if (third == 2'd2) begin
          third <= 2'd0;
          half  <= ~half;
        end else begin
          third <= third + 2'd1;
        end
      end else begin
        bit_count <= bit_count + 6'd1;
      end

      if (m_detect)
        subframe <= 2'd2;
      else if (at_block_end && third == 2'd2 && half)
        subframe <= subframe + 2'd1;

      // ring position
      // A failed window moves on to the first offset after it, since the
      // offsets it passed over have already failed in this window.
      if (!hunting || (hunt_failed && window_end) || hunt_count == 8'(HUNT_PERIOD - 1))
        hunt_count <= '0;
      else if (hunt_failed)
        hunt_count <= hunt_count + 8'(HUNT_PERIOD - HUNT_WAYS + 1);
      else
        hunt_count <= hunt_count + 8'd1;

      // hunt ring
      if (in_window) begin
        hunt_alive <= {head_alive & ~take, hunt_alive[HUNT_WAYS-1:1]};
        hunt_last  <= {in_data, hunt_last[HUNT_WAYS-1:1]};
      end

      if (lost || hunt_failed)
        hunt_pass <= '0;
      else if (window_end && hunt_pass != 3'd7)
        hunt_pass <= hunt_pass + 3'd1;

      // frame state
      if (lost) begin
        hunting  <= 1'b1;
        m_found  <= 1'b0;
        in_frame <= 1'b0;
      end else if (take) begin
        tracking <= 1'b1;
        m_found  <= 1'b0;
      end else if (drop) begin
        tracking <= 1'b0;
        m_found  <= 1'b0;
      end else if (accept) begin
        tracking <= 1'b0;
        in_frame <= 1'b1;
        hunting  <= 1'b0;
      end else if (m_detect) begin
        m_found <= 1'b1;
      end

      if (take)      m_history <= 2'b11;
      else if (at_m) m_history <= {m_history[0], in_data};

      if (take || m_detect)                      m_count <= '0;
      else if (confirmed || (at_m && searching)) m_count <= m_count + 3'd1;

      if (m_check) m_bad <= ~m_seen;

      if (take)      f_errors <= '0;
      else if (at_f) f_errors <= {f_errors[1:0], f_error};

      if (take)         c_clean <= 1'b1;
      else if (c_split) c_clean <= 1'b0;

      // stuffing control
      if (at_overhead && !half && third == 2'd1) c_first  <= in_data;
      if (at_overhead && half && third == 2'd0)  c_second <= in_data;
      if (at_overhead && half && third == 2'd1)
        stuff <= (c_first & c_second) | (c_first & in_data) | (c_second & in_data);

      // output, DS1 2 and 4 arrive inverted
      out_valid <= in_frame & ~lost & ~at_overhead & ~stuff_slot;
      out_lane  <= lane;
      out_data  <= in_data ^ lane[0];

      // DS3 out of frame
      // The stream has lost every bit of the outage, so the frame and any
      // candidate under check are void. The registers that decide the frame
      // take their reset values. The others run on the held input and are
      // written again before they are read: the ring in its first pass, the
      // frame counters and checks at the take, the C bits in each subframe.
      if (ds3_oof) begin
        hunting    <= 1'b1;
        tracking   <= 1'b0;
        m_found    <= 1'b0;
        in_frame   <= 1'b0;
        hunt_count <= '0;
        hunt_pass  <= '0;
        out_valid  <= 1'b0;
      end
    end
  end

  // OUTPUT STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tick <= 1'b0;
    else        tick <= in_valid;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      ds1_valid[k] = tick & out_valid & (out_lane == 2'(k));
  end

  assign ds1_data = {4{out_data}};
  assign oof      = ~in_frame;

endmodule
