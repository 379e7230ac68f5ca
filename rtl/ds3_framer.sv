// M23 frame search and DS3-level destuffing into seven DS2 bit streams.
module ds3_framer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bit_valid,
  input  logic       bit_data,
  input  logic       los,
  output logic [6:0] ds2_valid,
  output logic [6:0] ds2_data,
  output logic       oof
);

  localparam int HUNT_WAYS  = 8;    // adjacent F candidates searched together
  localparam int BLOCK_LAST = 84;

  // CLOCK GATE
  logic gclk;

  // The gate also opens while LOS is high, so the framer drops out of frame
  // even when the line clock has stopped.
  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (bit_valid | los),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // STATE
  logic [6:0]           bit_count;      // 0 is the overhead bit of a block
  logic [2:0]           block;
  logic [2:0]           subframe;
  logic [2:0]           lane;           // DS2 of the payload bit, minus one
  logic                 hunting;
  logic                 in_frame;
  logic [HUNT_WAYS-1:0] hunt_alive;
  logic [HUNT_WAYS-1:0] hunt_last;
  logic [HUNT_WAYS-1:0] hunt_before;
  logic [2:0]           hunt_pass;
  logic [1:0]           y_history;
  logic [2:0]           f_errors;
  logic                 m_bad;
  logic                 c_first;
  logic                 c_second;
  logic                 stuff;
  logic                 out_valid;
  logic [2:0]           out_lane;
  logic                 out_data;
  logic                 tick;

  // POSITION DECODE
  logic at_overhead;
  logic at_block_end;
  logic at_f;
  logic at_y;
  logic f_error;

  assign at_overhead  = (bit_count == 7'd0);
  assign at_block_end = (bit_count == 7'(BLOCK_LAST));
  assign at_f         = at_overhead & block[0];
  assign at_y         = at_overhead & (block == 3'd0);
  assign f_error      = at_f & (bit_data == (block[2] ^ block[1]));

  // F HUNT
  // Each ring entry follows one candidate offset. The head entry belongs to
  // the current bit, and the ring turns once per candidate in the window.
  logic in_window;
  logic window_end;
  logic hunt_free;
  logic head_alive;
  logic hunt_found;
  logic hunt_failed;

  assign in_window   = hunting & block[0] & (bit_count < 7'(HUNT_WAYS));
  assign window_end  = in_window & (bit_count == 7'(HUNT_WAYS - 1));
  assign hunt_free   = (hunt_pass < 3'd2);
  assign head_alive  = hunt_free | (hunt_alive[0] & (bit_data != hunt_before[0]));
  assign hunt_found  = in_window & (hunt_pass == 3'd7) & head_alive;
  assign hunt_failed = in_window & ~head_alive & ~|hunt_alive[HUNT_WAYS-1:1];

  // FRAME CHECKS
  logic m_seen;
  logic m_check;
  logic m_detect;
  logic f_trip;
  logic m_trip;
  logic restart;
  logic stuff_slot;

  assign m_seen   = ({y_history, bit_data} == 3'b010);
  assign m_check  = at_y & in_frame & (subframe == 3'd6);
  assign m_detect = at_y & ~hunting & ~in_frame & m_seen;
  assign f_trip   = f_error & ~hunting & (|f_errors);
  assign m_trip   = m_check & ~m_seen & m_bad;
  assign restart  = los | hunt_failed | f_trip | m_trip;

  assign stuff_slot = stuff & (block == 3'd7) & (bit_count <= 7'd7) & (lane == subframe);

  // BIT PROCESSING
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count   <= '0;
      block       <= 3'b001;
      subframe    <= '0;
      lane        <= '0;
      hunting     <= 1'b1;
      in_frame    <= 1'b0;
      hunt_alive  <= '0;
      hunt_last   <= '0;
      hunt_before <= '0;
      hunt_pass   <= '0;
      y_history   <= 2'b11;
      f_errors    <= '0;
      m_bad       <= 1'b0;
      c_first     <= 1'b0;
      c_second    <= 1'b0;
      stuff       <= 1'b0;
      out_valid   <= 1'b0;
      out_lane    <= '0;
      out_data    <= 1'b0;
    end else begin
      // position
      // A failed window resumes at the first offset after it, since the
      // offsets it passed over have already failed in this window.
      if (hunt_failed && !window_end && !los) begin
        bit_count <= bit_count + 7'(BLOCK_LAST + 2 - HUNT_WAYS);
        block     <= 3'b000;
      end else if (restart) begin
        bit_count <= '0;
        block     <= 3'b001;
      end else if (hunt_found) begin
        bit_count <= 7'd1;
        block     <= {~hunt_last[0], hunt_last[0] ^ bit_data, 1'b1};
      end else begin
        bit_count <= at_block_end ? 7'd0 : bit_count + 7'd1;
        if (at_block_end) block <= block + 3'd1;
      end

      if (m_detect)
        subframe <= 3'd6;
      else if (at_block_end && block == 3'd7)
        subframe <= (subframe == 3'd6) ? 3'd0 : subframe + 3'd1;

      if (at_overhead || hunt_found || lane == 3'd6) lane <= '0;
      else                                          lane <= lane + 3'd1;

      // hunt ring
      if (in_window) begin
        hunt_alive  <= {head_alive, hunt_alive[HUNT_WAYS-1:1]};
        hunt_last   <= {bit_data, hunt_last[HUNT_WAYS-1:1]};
        hunt_before <= {hunt_last[0], hunt_before[HUNT_WAYS-1:1]};
      end

      if (restart)         hunt_pass <= '0;
      else if (window_end) hunt_pass <= hunt_pass + 3'd1;

      // frame state
      if (restart) begin
        hunting  <= 1'b1;
        in_frame <= 1'b0;
      end else if (hunt_found) begin
        hunting <= 1'b0;
      end else if (m_detect) begin
        in_frame <= 1'b1;
      end

      if (hunt_found)          y_history <= 2'b11;
      else if (at_y)           y_history <= {y_history[0], bit_data};

      if (hunt_found)          f_errors <= '0;
      else if (at_f)           f_errors <= {f_errors[1:0], f_error};

      if (hunt_found || m_detect) m_bad <= 1'b0;
      else if (m_check)           m_bad <= ~m_seen;

      // stuffing control
      if (at_overhead && block == 3'd2) c_first  <= bit_data;
      if (at_overhead && block == 3'd4) c_second <= bit_data;
      if (at_overhead && block == 3'd6)
        stuff <= (c_first & c_second) | (c_first & bit_data) | (c_second & bit_data);

      // output
      out_valid <= in_frame & ~restart & ~at_overhead & ~stuff_slot;
      out_lane  <= lane;
      out_data  <= bit_data;
    end
  end

  // OUTPUT STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tick <= 1'b0;
    else        tick <= bit_valid;
  end

  always_comb begin
    for (int m = 0; m < 7; m++)
      ds2_valid[m] = tick & out_valid & (out_lane == 3'(m));
  end

  assign ds2_data = {7{out_data}};
  assign oof      = ~in_frame;

endmodule
