// M12 frame search and DS2-level destuffing into four DS1 bit streams.
module ds2_demux (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic       in_data,
  output logic [3:0] ds1_valid,
  output logic [3:0] ds1_data,
  output logic       oof
);

  localparam int HUNT_WAYS  = 16;   // adjacent F candidates searched together
  localparam int BLOCK_LAST = 48;

  // CLOCK GATE
  logic gclk;

  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // STATE
  logic [5:0]           bit_count;      // 0 is the overhead bit of a block
  logic [1:0]           third;          // block within a half subframe
  logic                 half;
  logic [1:0]           subframe;
  logic                 hunting;
  logic                 m_found;        // M bits read once, frame not yet confirmed
  logic                 in_frame;
  logic [HUNT_WAYS-1:0] hunt_alive;
  logic [HUNT_WAYS-1:0] hunt_last;
  logic [2:0]           hunt_pass;
  logic [1:0]           m_history;
  logic [2:0]           m_wait;         // M bits since F was found
  logic                 m_bad;
  logic [2:0]           f_errors;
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
  logic       f_error;
  logic [1:0] lane;

  assign at_overhead  = (bit_count == 6'd0);
  assign at_block_end = (bit_count == 6'(BLOCK_LAST));
  assign at_f         = at_overhead & (third == 2'd2);
  assign at_m         = at_overhead & (third == 2'd0) & ~half;
  assign f_error      = at_f & (in_data != half);
  assign lane         = bit_count[1:0] - 2'd1;

  // F HUNT
  // Each ring entry follows one candidate offset. The head entry belongs to
  // the current bit, and the ring turns once per candidate in the window.
  logic in_window;
  logic window_end;
  logic head_alive;
  logic hunt_found;
  logic hunt_failed;

  assign in_window   = hunting & (third == 2'd2) & (bit_count < 6'(HUNT_WAYS));
  assign window_end  = in_window & (bit_count == 6'(HUNT_WAYS - 1));
  assign head_alive  = (hunt_pass == 3'd0) | (hunt_alive[0] & (in_data != hunt_last[0]));
  assign hunt_found  = in_window & (hunt_pass == 3'd7) & head_alive;
  assign hunt_failed = in_window & ~head_alive & ~|hunt_alive[HUNT_WAYS-1:1];

  // FRAME CHECKS
  // Until the frame is confirmed, F is dropped at its first F error, or when
  // six M bits have passed without 0 1 1, which the true M bits show by then.
  logic m_seen;
  logic m_detect;
  logic m_late;
  logic m_check;
  logic f_trip;
  logic m_trip;
  logic restart;
  logic stuff_slot;

  assign m_seen     = ({m_history, in_data} == 3'b011);
  assign m_detect   = at_m & ~hunting & ~m_found & m_seen;
  assign m_late     = at_m & ~hunting & ~m_found & ~m_seen & (m_wait == 3'd5);
  assign m_check    = at_m & m_found & (subframe == 2'd2);
  assign f_trip     = f_error & ~hunting & (~in_frame | (|f_errors));
  assign m_trip     = m_check & ~m_seen & (~in_frame | m_bad);
  assign restart    = hunt_failed | f_trip | m_late | m_trip;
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
      m_found    <= 1'b0;
      in_frame   <= 1'b0;
      hunt_alive <= '0;
      hunt_last  <= '0;
      hunt_pass  <= '0;
      m_history  <= 2'b11;
      m_wait     <= '0;
      m_bad      <= 1'b0;
      f_errors   <= '0;
      c_first    <= 1'b0;
      c_second   <= 1'b0;
      stuff      <= 1'b0;
      out_valid  <= 1'b0;
      out_lane   <= '0;
      out_data   <= 1'b0;
    end else begin
      // position
      // A failed window resumes at the first offset after it, since the
      // offsets it passed over have already failed in this window.
      if (hunt_failed && !window_end) begin
        bit_count <= bit_count + 6'(BLOCK_LAST + 2 - HUNT_WAYS);
        third     <= 2'd1;
      end else if (restart) begin
        bit_count <= '0;
        third     <= 2'd2;
      end else if (hunt_found) begin
        bit_count <= 6'd1;
        third     <= 2'd2;
        half      <= in_data;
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

      // hunt ring
      if (in_window) begin
        hunt_alive <= {head_alive, hunt_alive[HUNT_WAYS-1:1]};
        hunt_last  <= {in_data, hunt_last[HUNT_WAYS-1:1]};
      end

      if (restart)         hunt_pass <= '0;
      else if (window_end) hunt_pass <= hunt_pass + 3'd1;

      // frame state
      if (restart) begin
        hunting  <= 1'b1;
        m_found  <= 1'b0;
        in_frame <= 1'b0;
      end else if (hunt_found) begin
        hunting <= 1'b0;
      end else if (m_detect) begin
        m_found <= 1'b1;
      end else if (m_check) begin
        in_frame <= 1'b1;
      end

      if (hunt_found) m_history <= 2'b11;
      else if (at_m)  m_history <= {m_history[0], in_data};

      if (hunt_found) m_wait <= '0;
      else if (at_m)  m_wait <= m_wait + 3'd1;

      if (m_check) m_bad <= ~m_seen;

      if (hunt_found) f_errors <= '0;
      else if (at_f)  f_errors <= {f_errors[1:0], f_error};

      // stuffing control
      if (at_overhead && !half && third == 2'd1) c_first  <= in_data;
      if (at_overhead && half && third == 2'd0)  c_second <= in_data;
      if (at_overhead && half && third == 2'd1)
        stuff <= (c_first & c_second) | (c_first & in_data) | (c_second & in_data);

      // output, DS1 2 and 4 arrive inverted
      out_valid <= in_frame & ~restart & ~at_overhead & ~stuff_slot;
      out_lane  <= lane;
      out_data  <= in_data ^ lane[0];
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
