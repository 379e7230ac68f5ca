// Add bus interface with the marker flywheel and the request and byte FIFOs between CLK and ACLK.
module add_if
  import haramosh_pkg::*;
(
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        out_rst_n,       // core reset in ACLK, which no bus reset asserts
  input  logic        add_mark,
  output logic [7:0]  add_data,
  output logic        add_par,
  output logic        add_pl,
  output logic        add_v1,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        req_valid,
  output logic [11:0] req_slot,
  output logic [1:0]  req_phase,
  output logic [3:0]  req_frame,

  input  logic        out_valid,
  input  logic [11:0] out_slot,
  input  logic [7:0]  out_data,
  input  logic        out_pl,
  input  logic        out_v1,

  output logic        mark_err_clk,
  output logic        aligned
);

  localparam int LAST_SLOT = SLOTS_PER_FRAME - 1;
  // A realignment starts a new epoch. Markers may come at every edge and a
  // byte is in flight for about ten edges, so the epoch counts to 16 and
  // cannot come round to a byte that is still in flight.
  localparam int EPOCH_W   = 4;
  localparam int REQ_W     = EPOCH_W + 12 + 4;          // {epoch, slot, frame}
  localparam int BYTE_W    = EPOCH_W + 12 + 8 + 1 + 1;  // {epoch, slot, data, pl, v1}

  function automatic logic [11:0] step_slot(input logic [11:0] slot);
    return (slot == 12'(LAST_SLOT)) ? 12'd0 : slot + 12'd1;
  endfunction

  // ACLK SIDE

  // Marker flop and its copy delayed to the output side
  logic       mark_sampled;
  logic [1:0] mark_delay;

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      mark_sampled <= 1'b0;
      mark_delay   <= '0;
    end else begin
      mark_sampled <= add_mark;
      mark_delay   <= {mark_delay[0], mark_sampled};
    end
  end

  // The marker is seen one edge after it is sampled, so after each edge the
  // request counter holds the slot of the edge before.
  logic        running;
  logic [11:0] slot_count;
  logic [3:0]  frame_count;
  logic [EPOCH_W-1:0] epoch;
  logic        mark_err_toggle;

  logic        running_next;
  logic [11:0] slot_stepped;
  logic [11:0] slot_count_next;
  logic [3:0]  frame_count_next;
  logic [EPOCH_W-1:0] epoch_next;
  logic        mark_error;

  assign slot_stepped = step_slot(slot_count);

  always_comb begin
    running_next     = running | mark_sampled;
    slot_count_next  = slot_count;
    frame_count_next = frame_count;
    epoch_next       = epoch;
    mark_error       = 1'b0;
    if (mark_sampled) begin
      slot_count_next = 12'd0;
      if (running) begin
        frame_count_next = frame_count + 4'd1;
        if (slot_stepped != 12'd0) begin
          epoch_next = epoch + EPOCH_W'(1);
          mark_error = 1'b1;
        end
      end
    end else if (running) begin
      slot_count_next = slot_stepped;
      if (slot_stepped == 12'd0) begin
        frame_count_next = frame_count + 4'd1;
        mark_error       = 1'b1;
      end
    end
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      running         <= 1'b0;
      slot_count      <= '0;
      frame_count     <= '0;
      epoch           <= '0;
      mark_err_toggle <= 1'b0;
    end else begin
      running         <= running_next;
      slot_count      <= slot_count_next;
      frame_count     <= frame_count_next;
      epoch           <= epoch_next;
      mark_err_toggle <= mark_err_toggle ^ mark_error;
    end
  end

  // Request for the slot SLOT_LEAD ahead
  logic [12:0] request_sum;
  logic        request_wrap;
  logic [11:0] request_slot;
  logic [3:0]  request_frame;
  logic        request_full;

  assign request_sum   = {1'b0, slot_count_next} + 13'(SLOT_LEAD);
  assign request_wrap  = request_sum >= 13'(SLOTS_PER_FRAME);
  assign request_slot  = request_wrap ? 12'(request_sum - 13'(SLOTS_PER_FRAME)) : request_sum[11:0];
  assign request_frame = frame_count_next + {3'b000, request_wrap};

  // Output counter. It repeats the request counter three edges later, so
  // before an edge it holds the slot whose byte that edge loads. The epoch is
  // not delayed: from the edge after a realigning marker every byte of the
  // old alignment is stale, so the slots up to the first fresh byte go idle.
  logic        out_running;
  logic [11:0] out_slot_count;
  logic [11:0] out_slot_stepped;

  assign out_slot_stepped = step_slot(out_slot_count);

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      out_running    <= 1'b0;
      out_slot_count <= '0;
    end else if (mark_delay[1]) begin
      out_running    <= 1'b1;
      out_slot_count <= 12'd0;
    end else if (out_running) begin
      out_slot_count <= out_slot_stepped;
    end
  end

  // Byte selection
  logic [3:0]        byte_level;
  logic [BYTE_W-1:0] byte_head;
  logic [BYTE_W-1:0] byte_next;
  logic [1:0]        byte_pop;

  logic [EPOCH_W-1:0] head_epoch;
  logic [11:0]       head_slot;
  logic [EPOCH_W-1:0] next_epoch;
  logic [11:0]       next_slot;   // slot of the entry behind the head
  logic              head_stale;
  logic              next_stale;
  logic              head_ready;
  logic              next_ready;

  logic [7:0]        send_data;
  logic              send_pl;
  logic              send_v1;

  assign head_epoch = byte_head[BYTE_W-1 -: EPOCH_W];
  assign head_slot  = byte_head[BYTE_W-EPOCH_W-1 -: 12];
  assign next_epoch = byte_next[BYTE_W-1 -: EPOCH_W];
  assign next_slot  = byte_next[BYTE_W-EPOCH_W-1 -: 12];
  assign head_stale = byte_level != 4'd0 && head_epoch != epoch_next;
  assign next_stale = byte_level >= 4'd2 && next_epoch != epoch_next;
  assign head_ready = byte_level != 4'd0 && head_epoch == epoch_next && head_slot == out_slot_count;
  assign next_ready = byte_level >= 4'd2 && next_epoch == epoch_next && next_slot == out_slot_count;

  // A head from an earlier epoch is dropped, and so is the entry behind it
  // when that is stale too. An entry of the current epoch waits at the head
  // until its slot comes round.
  always_comb begin
    byte_pop  = 2'd0;
    send_data = 8'h00;
    send_pl   = 1'b0;
    send_v1   = 1'b0;
    if (out_running) begin
      if (head_stale) begin
        if (next_stale) begin
          byte_pop = 2'd2;
        end else if (next_ready) begin
          byte_pop  = 2'd2;
          send_data = byte_next[9:2];
          send_pl   = byte_next[1];
          send_v1   = byte_next[0];
        end else begin
          byte_pop = 2'd1;
        end
      end else if (head_ready) begin
        byte_pop  = 2'd1;
        send_data = byte_head[9:2];
        send_pl   = byte_head[1];
        send_v1   = byte_head[0];
      end
    end
  end

  // Output registers, placed at the pads
  // Only the core reset clears them. A bus reset idles their inputs instead, so each output holds until the next
  // ACLK edge and goes idle there.
  always_ff @(posedge aclk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      add_data <= 8'h00;
      add_par  <= 1'b1;
      add_pl   <= 1'b0;
      add_v1   <= 1'b0;
    end else begin
      add_data <= send_data;
      add_par  <= ~^send_data;
      add_pl   <= send_pl;
      add_v1   <= send_v1;
    end
  end

  // FIFOS
  logic [3:0]       request_level;
  logic [REQ_W-1:0] request_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQ_W-1:0] request_behind;  // requests leave one at a time
  /* verilator lint_on UNUSEDSIGNAL */
  logic             request_pop;

  add_if_fifo #(
    .WIDTH (REQ_W)
  ) u_request_fifo (
    .scan_en  (scan_en),
    .wr_clk   (aclk),
    .wr_rst_n (aclk_rst_n),
    .wr_en    (running_next),
    .wr_data  ({epoch_next, request_slot, request_frame}),
    .wr_full  (request_full),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_level (request_level),
    .rd_head  (request_head),
    .rd_next  (request_behind),
    .rd_pop   ({1'b0, request_pop})
  );

  logic byte_full;
  logic [EPOCH_W-1:0] byte_epoch;

  add_if_fifo #(
    .WIDTH (BYTE_W),
    .GATED (1'b1)
  ) u_byte_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (out_valid),
    .wr_data  ({byte_epoch, out_slot, out_data, out_pl, out_v1}),
    .wr_full  (byte_full),
    .rd_clk   (aclk),
    .rd_rst_n (aclk_rst_n),
    .rd_level (byte_level),
    .rd_head  (byte_head),
    .rd_next  (byte_next),
    .rd_pop   (byte_pop)
  );

  // CLK SIDE

  // Requests to the mapper, at least four cycles apart
  logic [1:0] request_gap;

  assign request_pop = request_level != 4'd0 && request_gap == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_gap <= '0;
      req_valid   <= 1'b0;
    end else begin
      req_valid <= request_pop;
      if (request_pop) begin
        request_gap <= 2'd3;
      end else if (request_gap != 2'd0) begin
        request_gap <= request_gap - 2'd1;
      end
    end
  end

  logic request_clk;

  clk_gate u_request_gate (
    .clk     (clk),
    .en      (request_pop),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_slot  <= '0;
      req_phase <= '0;
      req_frame <= '0;
    end else begin
      req_slot  <= request_head[15:4];
      req_phase <= request_head[1:0];
      req_frame <= request_head[3:0];
    end
  end

  // Epochs of the requests inside the mapper, in request order
  logic [EPOCH_W-1:0] flight_epoch [8];
  logic [2:0] flight_write;
  logic [2:0] flight_read;

  assign byte_epoch = flight_epoch[flight_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        flight_epoch[index] <= '0;
      end
      flight_write <= '0;
      flight_read  <= '0;
    end else begin
      if (request_pop) begin
        flight_epoch[flight_write] <= request_head[REQ_W-1 -: EPOCH_W];
        flight_write               <= flight_write + 3'd1;
      end
      if (out_valid) begin
        flight_read <= flight_read + 3'd1;
      end
    end
  end

  // Marker error pulse and alignment status
  logic mark_err_sync;
  logic mark_err_seen;

  sync_2ff u_mark_err_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mark_err_toggle),
    .q     (mark_err_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_err_seen <= 1'b0;
      mark_err_clk  <= 1'b0;
    end else begin
      mark_err_seen <= mark_err_sync;
      mark_err_clk  <= mark_err_sync ^ mark_err_seen;
    end
  end

  sync_2ff u_aligned_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (running),
    .q     (aligned)
  );

  // ASSERTIONS
  request_room: assert property (@(posedge aclk) disable iff (!aclk_rst_n)
    running_next |-> !request_full)
    else $error("add_if: request FIFO full");

  byte_room: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> !byte_full)
    else $error("add_if: byte FIFO full");

  byte_requested: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> flight_read != flight_write)
    else $error("add_if: byte from the mapper without a request");

endmodule
