// Builds the bytes of three STS-1 SPEs with asynchronously mapped VT1.5s, one bus slot per request.
module vt_mapper
  import haramosh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [11:0]  req_slot,
  input  logic [1:0]   req_phase,
  input  logic [3:0]   req_frame,

  output logic         out_valid,
  output logic [11:0]  out_slot,
  output logic [7:0]   out_data,
  output logic         out_pl,
  output logic         out_v1,

  output logic [5:0]   fetch_valid,
  output logic [23:0]  fetch_chan,
  output logic [23:0]  fetch_count,
  input  logic [47:0]  fetch_bits,

  output logic         dec_valid,
  output logic [6:0]   dec_chan,
  input  logic         just_valid,
  input  logic [6:0]   just_chan,
  input  logic [1:0]   just,

  input  logic [127:0] j1_trace
);

  // Requests come at least four cycles apart. The register group of stage k
  // is loaded once per request, when stage_valid[k-1] is high, and is read
  // only by groups up to four stages on. A group therefore still holds its
  // request's value when it is read, and no per-stage copies are needed.
  localparam int FETCH_STAGE = 6;                              // fetch registers loaded
  localparam int BITS_STAGE  = FETCH_STAGE + 1 + FETCH_LAT;    // fetch_bits sampled
  localparam int OUT_STAGE   = BITS_STAGE + 1;                 // byte on out_*
  localparam int CHANNELS    = 84;
  localparam int COLUMNS     = 270;
  localparam int ROW_SLOTS   = 270;

  if (FETCH_LAT != 5) begin : g_fetch_lat_check
    $error("vt_mapper register groups assume FETCH_LAT = 5");
  end

  // COLUMN TABLE
  localparam logic [1:0] KIND_TOH   = 2'd0;
  localparam logic [1:0] KIND_POH   = 2'd1;
  localparam logic [1:0] KIND_STUFF = 2'd2;
  localparam logic [1:0] KIND_VT    = 2'd3;

  typedef struct packed {
    logic [1:0] sts;        // STS-1 number, also the port
    logic [1:0] kind;
    logic [1:0] vt_column;  // which of the VT's three columns
    logic [2:0] group;      // DS2 number - 1
    logic [1:0] tributary;  // DS1 number - 1 within the DS2
  } column_info_t;

  localparam int INFO_W = $bits(column_info_t);

  function automatic logic [COLUMNS*INFO_W-1:0] build_column_table();
    logic [COLUMNS*INFO_W-1:0] table_bits;
    column_info_t info;
    int sts_column;
    int spe_column;
    int vt;
    table_bits = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      info = '0;
      sts_column = column / 3;
      spe_column = sts_column - 3;
      info.sts = 2'(column % 3);
      if (sts_column < 3) begin
        info.kind = KIND_TOH;
      end else if (spe_column == 0) begin
        info.kind = KIND_POH;
      end else if (spe_column == 29 || spe_column == 58) begin
        info.kind = KIND_STUFF;
      end else begin
        vt = spe_column - 1 - ((spe_column > 29) ? 1 : 0) - ((spe_column > 58) ? 1 : 0);
        info.kind      = KIND_VT;
        info.group     = 3'(vt % 7);
        info.tributary = 2'((vt / 7) % 4);
        info.vt_column = 2'(vt / 28);
      end
      table_bits[column*INFO_W +: INFO_W] = info;
    end
    return table_bits;
  endfunction

  localparam logic [COLUMNS*INFO_W-1:0] COLUMN_TABLE = build_column_table();

  // Byte placement of the fetched bits
  localparam logic [1:0] PLACE_NONE = 2'd0;
  localparam logic [1:0] PLACE_BYTE = 2'd1;   // all eight bits
  localparam logic [1:0] PLACE_ONE  = 2'd2;   // first bit into bit 1 (I or S2)
  localparam logic [1:0] PLACE_TWO  = 2'd3;   // first two bits into bits 2 and 1 (S1, S2)

  // STAGE VALIDS
  logic [OUT_STAGE:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[OUT_STAGE-1:1], req_valid};
    end
  end

  assign out_valid = stage_valid[OUT_STAGE];

  // Pipeline data registers have no reset. Each group is clocked only when
  // the stage valid before it loads it, and is read before it loads again.
  // The stages while the stores fetch have no data registers.
  localparam logic [OUT_STAGE-1:0] LOADS = 13'b1_1011_0011_1111;

  logic [OUT_STAGE-1:0] stage_load;
  logic [OUT_STAGE-1:0] stage_clk;

  assign stage_load = {stage_valid[OUT_STAGE-1:1], req_valid};

  for (genvar k = 0; k < OUT_STAGE; k++) begin : g_stage
    if (LOADS[k]) begin : g_gate
      clk_gate u_clk_gate (
        .clk     (clk),
        .en      (stage_load[k]),
        .test_en (scan_en),
        .gclk    (stage_clk[k])
      );
    end else begin : g_idle
      assign stage_clk[k] = 1'b0;
    end
  end

  // STAGE 1: REQUEST
  logic [11:0] slot_in;
  logic [1:0]  phase_in;
  logic [3:0]  frame_in;

  always_ff @(posedge stage_clk[0]) begin
    slot_in  <= req_slot;
    phase_in <= req_phase;
    frame_in <= req_frame;
  end

  // STAGE 2: ROW THRESHOLDS
  logic [8:1] row_above;  // slot_in >= 270 * index

  always_ff @(posedge stage_clk[1]) begin
    for (int index = 1; index <= 8; index++) begin
      row_above[index] <= slot_in >= 12'(index * ROW_SLOTS);
    end
  end

  // STAGE 3: ROW AND COLUMN
  logic [3:0]  row_next;
  logic [11:0] row_base;
  logic [3:0]  row;
  logic [8:0]  column;

  always_comb begin
    row_next = '0;
    for (int index = 1; index <= 8; index++) begin
      if (row_above[index]) begin
        row_next = 4'(index);
      end
    end
  end

  always_comb begin
    case (row_next)
      4'd1:    row_base = 12'd270;
      4'd2:    row_base = 12'd540;
      4'd3:    row_base = 12'd810;
      4'd4:    row_base = 12'd1080;
      4'd5:    row_base = 12'd1350;
      4'd6:    row_base = 12'd1620;
      4'd7:    row_base = 12'd1890;
      4'd8:    row_base = 12'd2160;
      default: row_base = 12'd0;
    endcase
  end

  always_ff @(posedge stage_clk[2]) begin
    row    <= row_next;
    column <= 9'(slot_in - row_base);
  end

  // STAGE 4: COLUMN DECODE
  column_info_t info;

  always_ff @(posedge stage_clk[3]) begin
    info <= COLUMN_TABLE[column*INFO_W +: INFO_W];
  end

  // STAGE 5: CHANNEL AND PATH OVERHEAD
  logic [6:0]  chan;
  logic [2:0]  store;
  logic [3:0]  store_chan;
  logic [1:0]  phase;
  logic [7:0]  poh_byte;
  logic [11:0] slot_mid;
  logic [7:0]  b3_value [3];
  logic [7:0]  j1_byte;

  assign j1_byte = j1_trace[127 - 8*frame_in -: 8];

  always_ff @(posedge stage_clk[4]) begin
    chan       <= 7'(info.sts * 28) + {2'b00, info.group, info.tributary};
    store      <= {info.sts, info.tributary[1]};
    store_chan <= {info.group, info.tributary[0]};
    phase      <= phase_in;
    slot_mid   <= slot_in;
    case (row)
      4'd0:    poh_byte <= j1_byte;
      4'd1:    poh_byte <= b3_value[info.sts];
      4'd2:    poh_byte <= 8'h02;
      4'd5:    poh_byte <= {6'b111111, phase_in};
      default: poh_byte <= 8'h00;
    endcase
  end

  // STAGE 6: BYTE PLAN AND FETCH
  logic [1:0] just_latched [CHANNELS];
  logic [1:0] chan_just;
  logic       c1_bit;
  logic       c2_bit;

  logic [7:0] plan_fixed;
  logic [1:0] plan_place;
  logic       plan_v5;
  logic       plan_pl;
  logic       plan_v1;
  logic       plan_spe;     // counts in B3
  logic       plan_j1;      // starts a new B3 block
  logic       plan_vt;      // counts in BIP-2

  logic [7:0] plan_fixed_next;
  logic [1:0] plan_place_next;
  logic       plan_v5_next;
  logic       plan_pl_next;
  logic       plan_v1_next;
  logic       plan_spe_next;
  logic       plan_j1_next;
  logic       plan_vt_next;
  logic [3:0] plan_count_next;

  assign chan_just = just_latched[chan];
  assign c1_bit    = chan_just != JUST_POS;
  assign c2_bit    = chan_just == JUST_NEG;

  always_comb begin
    plan_fixed_next = 8'h00;
    plan_place_next = PLACE_NONE;
    plan_v5_next    = 1'b0;
    plan_pl_next    = 1'b1;
    plan_v1_next    = 1'b0;
    plan_spe_next   = 1'b1;
    plan_j1_next    = 1'b0;
    plan_vt_next    = 1'b0;
    plan_count_next = 4'd0;
    case (info.kind)
      KIND_TOH: begin
        plan_pl_next  = 1'b0;
        plan_spe_next = 1'b0;
      end
      KIND_POH: begin
        plan_fixed_next = poh_byte;
        plan_j1_next    = row == 4'd0;
      end
      KIND_STUFF: begin
      end
      default: begin
        plan_vt_next = row != 4'd0 || info.vt_column != 2'd0;
        if (row != 4'd0) begin
          plan_place_next = PLACE_BYTE;
          plan_count_next = 4'd8;
        end else if (info.vt_column == 2'd0) begin
          // V1 to V4, pointer 78
          case (phase)
            2'd0:    plan_fixed_next = 8'h6C;
            2'd1:    plan_fixed_next = 8'h4E;
            default: plan_fixed_next = 8'h00;
          endcase
          plan_v1_next = phase == 2'd0;
        end else if (info.vt_column == 2'd1) begin
          if (phase == 2'd0) begin
            plan_fixed_next = 8'b0000_0100;  // signal label 010, BIP-2 added at the output
            plan_v5_next    = 1'b1;
          end
        end else begin
          // Control byte
          plan_place_next = PLACE_ONE;
          plan_count_next = 4'd1;
          if (phase != 2'd0) begin
            plan_fixed_next = {c1_bit, c2_bit, 6'b000000};
          end
          if (phase == 2'd3) begin
            case (chan_just)
              JUST_POS: begin
                plan_place_next = PLACE_TWO;
                plan_count_next = 4'd2;
              end
              JUST_NEG: begin
                plan_place_next = PLACE_NONE;
                plan_count_next = 4'd0;
              end
              default: begin
              end
            endcase
          end
        end
      end
    endcase
  end

  logic [6:0] chan_plan;
  logic [2:0] store_plan;
  logic [1:0] sts_plan;

  always_ff @(posedge stage_clk[5]) begin
    chan_plan    <= chan;
    store_plan   <= store;
    sts_plan     <= info.sts;
    plan_fixed   <= plan_fixed_next;
    plan_place   <= plan_place_next;
    plan_v5      <= plan_v5_next;
    plan_pl      <= plan_pl_next;
    plan_v1      <= plan_v1_next;
    plan_spe     <= plan_spe_next;
    plan_j1      <= plan_j1_next;
    plan_vt      <= plan_vt_next;
  end

  // Every store gets the same channel and count, and only the addressed
  // one sees fetch_valid.
  logic [3:0] fetch_chan_q;
  logic [3:0] fetch_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= '0;
      fetch_chan_q  <= '0;
      fetch_count_q <= '0;
      dec_valid     <= 1'b0;
      dec_chan      <= '0;
    end else begin
      fetch_valid <= '0;
      dec_valid   <= 1'b0;
      if (stage_valid[FETCH_STAGE-1]) begin
        fetch_chan_q  <= store_chan;
        fetch_count_q <= plan_count_next;
        if (plan_count_next != 4'd0) begin
          fetch_valid[store] <= 1'b1;
        end
        if (plan_v5_next) begin
          dec_valid <= 1'b1;
          dec_chan  <= chan;
        end
      end
    end
  end

  assign fetch_chan  = {6{fetch_chan_q}};
  assign fetch_count = {6{fetch_count_q}};

  // STAGES 9 AND 10: LATE COPIES
  logic [7:0]  late_fixed;
  logic [1:0]  late_place;
  logic        late_v5;
  logic        late_pl;
  logic        late_v1;
  logic        late_spe;
  logic        late_j1;
  logic        late_vt;
  logic [6:0]  late_chan;
  logic [2:0]  late_store;
  logic [1:0]  late_sts;
  logic [11:0] slot_late;

  always_ff @(posedge stage_clk[8]) begin
    slot_late <= slot_mid;
  end

  always_ff @(posedge stage_clk[9]) begin
    late_fixed <= plan_fixed;
    late_place <= plan_place;
    late_v5    <= plan_v5;
    late_pl    <= plan_pl;
    late_v1    <= plan_v1;
    late_spe   <= plan_spe;
    late_j1    <= plan_j1;
    late_vt    <= plan_vt;
    late_chan  <= chan_plan;
    late_store <= store_plan;
    late_sts   <= sts_plan;
  end

  // STAGE 12: FETCHED BITS AND BIP-2
  logic [1:0] bip_acc [CHANNELS];
  logic [7:0] bits;
  logic [1:0] bip_value;

  always_ff @(posedge stage_clk[BITS_STAGE-1]) begin
    bits      <= fetch_bits[8*late_store +: 8];
    bip_value <= bip_acc[late_chan];
  end

  // STAGE 13: BYTE OUT
  logic [7:0] placed;

  always_comb begin
    case (late_place)
      PLACE_BYTE: placed = bits;
      PLACE_ONE:  placed = {6'b000000, bits[7], 1'b0};
      PLACE_TWO:  placed = {5'b00000, bits[7:6], 1'b0};
      default:    placed = 8'h00;
    endcase
  end

  always_ff @(posedge stage_clk[OUT_STAGE-1] or negedge rst_n) begin
    if (!rst_n) begin
      out_slot <= '0;
      out_data <= '0;
      out_pl   <= 1'b0;
      out_v1   <= 1'b0;
    end else begin
      out_slot <= slot_late;
      out_data <= late_fixed | placed | (late_v5 ? {bip_value, 6'b000000} : 8'h00);
      out_pl   <= late_pl;
      out_v1   <= late_v1;
    end
  end

  // PARITY ACCUMULATORS
  // The BIP-2 accumulators are clocked in groups of sixteen channels, and
  // each still selects its own channel. The B3 accumulators have a gate for
  // each STS-1. Both arrays keep their 1.1 names under several writers, as
  // the proof against that release pairs registers by name.
  localparam int BIP_GROUPS = (CHANNELS + 15) / 16;

  logic [1:0] out_bip;
  logic [7:0] b3_acc [3];

  assign out_bip = {^(out_data & 8'hAA), ^(out_data & 8'h55)};

  for (genvar g = 0; g < BIP_GROUPS; g++) begin : g_bip
    logic bip_clk;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (out_valid && late_vt && late_chan[6:4] == 3'(g)),
      .test_en (scan_en),
      .gclk    (bip_clk)
    );

    always_ff @(posedge bip_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int index = 16 * g; index < CHANNELS && index < 16 * g + 16; index++) begin
          bip_acc[index] <= 2'b00;
        end
      end else begin
        for (int index = 16 * g; index < CHANNELS && index < 16 * g + 16; index++) begin
          if (late_chan == 7'(index)) begin
            bip_acc[index] <= late_v5 ? out_bip : bip_acc[index] ^ out_bip;
          end
        end
      end
    end
  end

  for (genvar sts = 0; sts < 3; sts++) begin : g_b3
    logic b3_clk;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (out_valid && late_spe && late_sts == 2'(sts)),
      .test_en (scan_en),
      .gclk    (b3_clk)
    );

    always_ff @(posedge b3_clk or negedge rst_n) begin
      if (!rst_n) begin
        b3_acc[sts]   <= 8'h00;
        b3_value[sts] <= 8'h00;
      end else if (late_j1) begin
        b3_value[sts] <= b3_acc[sts];
        b3_acc[sts]   <= out_data;
      end else begin
        b3_acc[sts] <= b3_acc[sts] ^ out_data;
      end
    end
  end

  // JUSTIFICATION LATCH
  // One gate for all channels, since answers come once per channel and
  // superframe. A justification holds only in the superframe whose V5
  // decided it. Every request of a phase 0 frame before its first V5 byte
  // sets all channels back to nominal, in request order, so a channel whose
  // V5 a realigning marker cut off sends the nominal C and S bits, which
  // count as no justification. Requests that come later in the frame read
  // the decisions of this superframe only.
  localparam logic [11:0] FIRST_V5_SLOT = 12'd99;

  logic just_clear;
  logic just_clk;

  assign just_clear = stage_valid[FETCH_STAGE-1] && phase == 2'd0 && slot_mid < FIRST_V5_SLOT;

  clk_gate u_just_gate (
    .clk     (clk),
    .en      (just_valid || just_clear),
    .test_en (scan_en),
    .gclk    (just_clk)
  );

  always_ff @(posedge just_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < CHANNELS; index++) begin
        just_latched[index] <= JUST_NOM;
      end
    end else if (just_clear) begin
      for (int index = 0; index < CHANNELS; index++) begin
        just_latched[index] <= JUST_NOM;
      end
    end else begin
      just_latched[just_chan] <= just;
    end
  end

  // ASSERTIONS
  request_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    req_valid |-> !(|stage_valid[3:1]))
    else $error("vt_mapper: requests less than four cycles apart");

  slot_range: assert property (@(posedge clk) disable iff (!rst_n)
    req_valid |-> req_slot < 12'(SLOTS_PER_FRAME))
    else $error("vt_mapper: slot out of range");

  answer_range: assert property (@(posedge clk) disable iff (!rst_n)
    just_valid |-> just_chan < 7'(CHANNELS))
    else $error("vt_mapper: answer for a channel out of range");

`ifndef SYNTHESIS
  // A channel is pending from its decision request until the answer; a C
  // bit built while it is pending would use the previous superframe's value.
  logic [CHANNELS-1:0] decision_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_pending <= '0;
    end else begin
      if (just_valid) begin
        decision_pending[just_chan] <= 1'b0;
      end
      if (dec_valid) begin
        decision_pending[dec_chan] <= 1'b1;
      end
    end
  end

  // The answers of a superframe come within a few cycles of their
  // requests, long before the next phase 0 frame can start, so no answer is
  // outstanding when the latch is cleared.
  no_answer_at_clear: assert property (@(posedge clk) disable iff (!rst_n)
    just_clear |-> decision_pending == '0 && !dec_valid && !just_valid)
    else $error("vt_mapper: a decision is outstanding at the start of a superframe");

  decision_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[FETCH_STAGE-1] && info.kind == KIND_VT && row == 4'd0
    && info.vt_column == 2'd2 && phase != 2'd0 |-> !decision_pending[chan])
    else $error("vt_mapper: control byte of channel %0d built before its decision", chan);
`endif

endmodule
