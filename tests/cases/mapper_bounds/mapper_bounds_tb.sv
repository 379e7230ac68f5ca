`timescale 1ns/1ps
module mapper_bounds_tb;
  import haramosh_pkg::*;

  localparam int PERIOD  = 10;
  localparam int SPACING = 5;      // cycles between requests
  localparam int FRAMES  = 4;

  // Slots of the requests that a bad case spoils
  localparam int SLOT_B3      = 279;    // B3 of STS-1 1
  localparam int SLOT_CONTROL = 186;    // VT control byte, VT column 2
  localparam int SLOT_V5      = 99;     // V5, VT column 1
  localparam int SLOT_DATA    = 282;    // VT data byte in row 1

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // MAPPER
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
  logic [47:0]  fetch_bits;
  logic         dec_valid;
  logic [6:0]   dec_chan;
  logic         just_valid;
  logic [6:0]   just_chan;
  logic [1:0]   just;

  vt_mapper u_mapper (
    .clk,
    .rst_n,
    .scan_en (1'b0),
    .req_valid,
    .req_slot,
    .req_phase,
    .req_frame,
    .out_valid,
    .out_slot,
    .out_data,
    .out_pl,
    .out_v1,
    .fetch_valid,
    .fetch_chan,
    .fetch_count,
    .fetch_bits,
    .dec_valid,
    .dec_chan,
    .just_valid,
    .just_chan,
    .just,
    .j1_trace (128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210)
  );

  // STORES AND SMOOTHER
  // Every decision is answered in the next cycle, in turn nominal, positive
  // and negative.
  int answers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bits <= '0;
      just_valid <= 1'b0;
      just_chan  <= '0;
      just       <= JUST_NOM;
      answers    <= 0;
    end else begin
      fetch_bits <= {fetch_bits[46:0], fetch_bits[47] ^ fetch_bits[40] ^ 1'b1};
      just_valid <= dec_valid;
      if (dec_valid) begin
        just_chan <= dec_chan;
        case (answers % 3)
          0:       just <= JUST_NOM;
          1:       just <= JUST_POS;
          default: just <= JUST_NEG;
        endcase
        answers <= answers + 1;
      end
    end
  end

  // BAD CASES
  string bad;

  // The index is forced while the request passes the read.
  task automatic spoil(int slot, int phase);
    if (bad == "column" && slot == SLOT_DATA) begin
      force u_mapper.column = 9'd300;
      repeat (16) @(posedge clk);
      release u_mapper.column;
    end
    if (bad == "b3_value" && slot == SLOT_B3) begin
      force u_mapper.info.sts = 2'd3;
      repeat (16) @(posedge clk);
      release u_mapper.info.sts;
    end
    if (bad == "just_latched" && slot == SLOT_CONTROL && phase == 1) begin
      force u_mapper.chan = 7'd100;
      repeat (16) @(posedge clk);
      release u_mapper.chan;
    end
    if (bad == "fetch_bits" && slot == SLOT_DATA) begin
      force u_mapper.late_store = 3'd6;
      repeat (16) @(posedge clk);
      release u_mapper.late_store;
    end
    if (bad == "bip_acc" && slot == SLOT_V5 && phase == 0) begin
      force u_mapper.late_chan = 7'd90;
      repeat (16) @(posedge clk);
      release u_mapper.late_chan;
    end
    if (bad == "b3_acc" && slot == SLOT_DATA) begin
      force u_mapper.late_sts = 2'd3;
      repeat (16) @(posedge clk);
      release u_mapper.late_sts;
    end
  endtask

  // REQUESTS
  // Every slot of four frames in order, one request every five cycles.
  initial begin
    if (!$value$plusargs("bad=%s", bad))
      bad = "none";
    req_valid = 1'b0;
    req_slot  = '0;
    req_phase = '0;
    req_frame = '0;
    #(PERIOD * 3.5);
    rst_n = 1'b1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int slot = 0; slot < SLOTS_PER_FRAME; slot++) begin
        @(negedge clk);
        req_valid = 1'b1;
        req_slot  = 12'(slot);
        req_phase = 2'(frame);
        req_frame = 4'(frame);
        if (bad != "none")
          fork
            spoil(slot, frame);
          join_none
        @(negedge clk);
        req_valid = 1'b0;
        repeat (SPACING - 2) @(negedge clk);
      end
    end
    repeat (20) @(negedge clk);

    $display("mapper_bounds_tb: reads checked: column %0d, b3_value %0d, just_latched %0d, fetch_bits %0d, bip_acc %0d, b3_acc %0d",
             u_mapper.u_bounds.column_reads, u_mapper.u_bounds.b3_reads, u_mapper.u_bounds.just_reads,
             u_mapper.u_bounds.bits_reads, u_mapper.u_bounds.bip_reads, u_mapper.u_bounds.b3_acc_reads);
    if (u_mapper.u_bounds.column_reads == 0 || u_mapper.u_bounds.b3_reads == 0 ||
        u_mapper.u_bounds.just_reads == 0 || u_mapper.u_bounds.bits_reads == 0 ||
        u_mapper.u_bounds.bip_reads == 0 || u_mapper.u_bounds.b3_acc_reads == 0)
      $display("mapper_bounds_tb FAILED: a read was never checked");
    else if (bad != "none")
      $display("mapper_bounds_tb FAILED: bad case %s was not caught", bad);
    else
      $display("mapper_bounds_tb PASSED");
    $finish;
  end

endmodule
