`timescale 1ns/1ps
module mapper_bounds (
  input logic        clk,
  input logic        rst_n,

  input logic        column_read,     // info loaded from the column table
  input logic [8:0]  column,
  input logic        b3_read,         // poh_byte loaded from b3_value and used
  input logic [1:0]  info_sts,
  input logic        just_read,       // chan_just decides a control byte
  input logic [6:0]  chan,
  input logic        bits_read,       // bits loaded and placed in the byte
  input logic [2:0]  late_store,
  input logic        bip_read,        // bip_acc read for a V5 byte or its update
  input logic [6:0]  late_chan,
  input logic        b3_acc_read,     // b3_acc read or written for an SPE byte
  input logic [1:0]  late_sts
);

  localparam int COLUMNS  = 270;
  localparam int CHANNELS = 84;
  localparam int STORES   = 6;
  localparam int STS      = 3;

  // READS IN RANGE
  column_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    column_read |-> column < 9'(COLUMNS))
    else $error("mapper_bounds: COLUMN_TABLE read at column %0d", column);

  b3_value_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    b3_read |-> info_sts < 2'(STS))
    else $error("mapper_bounds: b3_value read at STS-1 %0d", info_sts);

  just_latched_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    just_read |-> chan < 7'(CHANNELS))
    else $error("mapper_bounds: just_latched read at channel %0d", chan);

  fetch_bits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    bits_read |-> late_store < 3'(STORES))
    else $error("mapper_bounds: fetch_bits read at store %0d", late_store);

  bip_acc_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    bip_read |-> late_chan < 7'(CHANNELS))
    else $error("mapper_bounds: bip_acc read at channel %0d", late_chan);

  b3_acc_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    b3_acc_read |-> late_sts < 2'(STS))
    else $error("mapper_bounds: b3_acc read at STS-1 %0d", late_sts);

  // USES SEEN
  // A read that never happens proves nothing, so each kind is counted.
  longint column_reads;
  longint b3_reads;
  longint just_reads;
  longint bits_reads;
  longint bip_reads;
  longint b3_acc_reads;

  always @(posedge clk) begin
    if (rst_n) begin
      column_reads <= column_reads + longint'(column_read);
      b3_reads     <= b3_reads + longint'(b3_read);
      just_reads   <= just_reads + longint'(just_read);
      bits_reads   <= bits_reads + longint'(bits_read);
      bip_reads    <= bip_reads + longint'(bip_read);
      b3_acc_reads <= b3_acc_reads + longint'(b3_acc_read);
    end
  end

  initial begin
    column_reads = 0;
    b3_reads = 0;
    just_reads = 0;
    bits_reads = 0;
    bip_reads = 0;
    b3_acc_reads = 0;
  end

endmodule

// The conditions name the cycle in which each read is loaded into a register
// that a later stage uses. At other times the index may be stale or unknown.
bind vt_mapper mapper_bounds u_bounds (
  .clk         (clk),
  .rst_n       (rst_n),
  .column_read (stage_valid[3]),
  .column      (column),
  .b3_read     (stage_valid[4] && row == 4'd1 && info.kind == KIND_POH),
  .info_sts    (info.sts),
  .just_read   (stage_valid[FETCH_STAGE-1] && info.kind == KIND_VT && row == 4'd0
                && info.vt_column == 2'd2 && phase != 2'd0),
  .chan        (chan),
  .bits_read   (stage_valid[BITS_STAGE-1] && late_place != PLACE_NONE),
  .late_store  (late_store),
  .bip_read    ((stage_valid[BITS_STAGE-1] && late_v5) || (out_valid && late_vt)),
  .late_chan   (late_chan),
  .b3_acc_read (out_valid && late_spe),
  .late_sts    (late_sts)
);
