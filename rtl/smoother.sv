// Phase smoother: fill filter and justification decisions of all 84 channels.
module smoother
  import haramosh_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  input  logic [5:0]          ev_valid,
  input  logic [11:0]         ev_type,
  input  logic [5:0]          ev_active,
  input  logic [23:0]         ev_chan,        // store channels
  input  logic [6*FILL_W-1:0] ev_fill,
  output logic [5:0]          ev_room,

  input  logic                dec_valid,
  input  logic [6:0]          dec_chan,
  output logic                just_valid,
  output logic [6:0]          just_chan,
  output logic [1:0]          just,

  output logic                cnt_valid,
  output logic [6:0]          cnt_chan,
  output logic                cnt_neg,

  input  logic [2:0]          port_busy,

  output logic                ph_a_men,
  output logic                ph_a_wen,
  output logic [7:0]          ph_a_addr,
  output logic [31:0]         ph_a_din,
  output logic                ph_b_men,
  output logic                ph_b_ren,
  output logic [7:0]          ph_b_addr,
  input  logic [31:0]         ph_b_dout
);

  localparam int STORES  = 6;
  localparam int EVENT_W = 2 + 1 + 4 + FILL_W;   // {type, active, store channel, fill}

  // EVENT QUEUES
  logic [STORES-1:0]  store_ready;
  logic [STORES-1:0]  store_pop;
  logic [EVENT_W-1:0] store_head [STORES];

  for (genvar s = 0; s < STORES; s++) begin : g_store
    smoother_queue #(.WIDTH(EVENT_W)) u_queue (
      .clk,
      .rst_n,
      .scan_en,
      .push      (ev_valid[s]),
      .push_data ({ev_type[2*s +: 2], ev_active[s], ev_chan[4*s +: 4], ev_fill[FILL_W*s +: FILL_W]}),
      .pop       (store_pop[s]),
      .not_empty (store_ready[s]),
      .head      (store_head[s]),
      .room      (ev_room[s])
    );
  end

  // DECISION QUEUE
  logic       decision_ready;
  logic       decision_room_unused;           // decisions come far apart
  logic [6:0] decision_chan;
  logic       pick_decision;

  smoother_queue #(.WIDTH(7)) u_decisions (
    .clk,
    .rst_n,
    .scan_en,
    .push      (dec_valid),
    .push_data (dec_chan),
    .pop       (pick_decision),
    .not_empty (decision_ready),
    .head      (decision_chan),
    .room      (decision_room_unused)
  );

  // ARBITER
  logic [STORES-1:0] after_last;              // stores behind the one granted last
  logic [STORES-1:0] after_next;
  logic [STORES-1:0] later_ready;
  logic [STORES-1:0] candidates;
  logic [STORES-1:0] grant;
  logic              pick_store;

  assign later_ready = store_ready & after_last;
  assign candidates  = |later_ready ? later_ready : store_ready;

  always_comb begin
    grant = '0;
    for (int s = STORES - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        grant    = '0;
        grant[s] = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < STORES; s++) begin : g_after
    assign after_next[s] = |(grant & STORES'((1 << s) - 1));
  end

  // The MBIST hold is taken into a register of our own first, so that no BIST
  // register reaches the phase memory's read enable through logic.
  logic hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hold_q <= 1'b0;
    else        hold_q <= hold;
  end

  assign pick_decision = !hold_q && decision_ready;
  assign pick_store    = !hold_q && !decision_ready && |store_ready;
  assign store_pop     = pick_store ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          after_last <= '0;
    else if (pick_store) after_last <= after_next;
  end

  // STAGE 1 PREPARATION
  logic              stage_valid;
  logic [6:0]        stage_chan;
  logic              stage_clear;
  logic              stage_filter;
  logic              stage_decide;
  logic              stage_active;
  logic [FILL_W-1:0] stage_fill;
  logic [2:0]        stage_port;
  logic              stage_bypass;

  logic [EVENT_W-1:0] chosen;
  logic [1:0]         chosen_type;
  logic               chosen_active;
  logic [3:0]         chosen_sc;
  logic [FILL_W-1:0]  chosen_fill;
  logic [6:0]         chosen_base;
  logic               chosen_lane;
  logic [6:0]         chosen_chan;
  logic [STORES-1:0]  head_match;
  logic [6:0]         stage_local [3];

  logic               start;
  logic [6:0]         next_chan;
  logic [2:0]         next_port;
  logic               next_bypass;

  always_comb begin
    chosen = '0;
    chosen_base = '0;
    chosen_lane = 1'b0;
    for (int s = 0; s < STORES; s++) begin
      chosen      = chosen | ({EVENT_W{grant[s]}} & store_head[s]);
      chosen_base = chosen_base | ({7{grant[s]}} & 7'((s / 2) * 28));
      chosen_lane = chosen_lane | (grant[s] & 1'(s % 2));
    end
  end

  assign {chosen_type, chosen_active, chosen_sc, chosen_fill} = chosen;

  // Global channel of the picked event
  assign chosen_chan = chosen_base + {2'b00, chosen_sc[3:1], chosen_lane, chosen_sc[0]};

  assign start     = pick_decision || pick_store;
  assign next_chan = pick_decision ? decision_chan : chosen_chan;

  always_comb begin
    if (next_chan < 7'd28)      next_port = 3'b001;
    else if (next_chan < 7'd56) next_port = 3'b010;
    else                        next_port = 3'b100;
  end

  // The stage-1 event writes its word at the edge where this read would
  // happen, so the read is dropped and the word comes from the bypass.
  // Every queue head is compared at once to keep the arbiter out of the
  // path to B_MEN. A head holds a store channel, so it is compared with
  // stage_chan less the base of its port, which puts the subtraction on
  // the stage register and not behind the queue read.
  for (genvar p = 0; p < 3; p++) begin : g_port
    assign stage_local[p] = stage_chan - 7'(p * 28);
  end

  for (genvar s = 0; s < STORES; s++) begin : g_match
    logic [3:0] head_sc;

    assign head_sc       = store_head[s][FILL_W +: 4];
    assign head_match[s] = stage_local[s / 2] == {2'b00, head_sc[3:1], 1'(s % 2), head_sc[0]};
  end

  assign next_bypass = stage_valid &&
                       (pick_decision ? decision_chan == stage_chan : |(grant & head_match));

  assign ph_b_men  = start && !next_bypass;
  assign ph_b_ren  = ph_b_men;
  assign ph_b_addr = {1'b0, next_chan};

  // STAGE 1 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= 1'b0;
    else        stage_valid <= start;
  end

  // datapath, qualified by stage_valid
  always_ff @(posedge clk) begin
    stage_chan   <= next_chan;
    stage_clear  <= pick_store && chosen_type == EV_CLEAR;
    stage_filter <= pick_store && (chosen_type == EV_WRITE || chosen_type == EV_READ);
    stage_decide <= pick_decision;
    stage_active <= chosen_active;
    stage_fill   <= chosen_fill;
    stage_port   <= next_port;
    stage_bypass <= next_bypass;
  end

  // STAGE 2 UPDATE
  logic [31:0] bypass_word;
  logic [31:0] old_word;
  logic        stage_go;
  logic [1:0]  stage_just_unused;             // answers come from the bypass copy
  logic [2:0]  old_spare_unused;

  assign old_word = stage_bypass ? bypass_word : ph_b_dout;
  assign old_spare_unused = old_word[30:28];
  assign stage_go = stage_decide && !(|(stage_port & port_busy));

  smoother_update u_stage (
    .old_active   (old_word[31]),
    .old_sd       (old_word[16 +: SD_BITS]),
    .old_avg      (old_word[15:0]),
    .is_clear     (stage_clear),
    .is_filter    (stage_filter),
    .decide       (stage_go),
    .clear_active (stage_active),
    .fill         (stage_fill),
    .word         (ph_a_din),
    .just         (stage_just_unused)
  );

  assign ph_a_men  = stage_valid;
  assign ph_a_wen  = stage_valid;
  assign ph_a_addr = {1'b0, stage_chan};

  // BYPASS REGISTER
  // Holds the operands of stage 2, not its result, because the result is
  // too late for a flop behind the memory read. The update is redone here.
  logic               operand_valid;
  logic               operand_active;
  logic [SD_BITS-1:0] operand_sd;
  logic [15:0]        operand_avg;
  logic               operand_clear;
  logic               operand_filter;
  logic               operand_decide;
  logic               operand_go;
  logic               operand_clear_active;
  logic [FILL_W-1:0]  operand_fill;
  logic [6:0]         operand_chan;
  logic [1:0]         operand_just;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) operand_valid <= 1'b0;
    else        operand_valid <= stage_valid;
  end

  // datapath, qualified by operand_valid
  always_ff @(posedge clk) begin
    operand_active       <= old_word[31];
    operand_sd           <= old_word[16 +: SD_BITS];
    operand_avg          <= old_word[15:0];
    operand_clear        <= stage_clear;
    operand_filter       <= stage_filter;
    operand_decide       <= stage_decide;
    operand_go           <= stage_go;
    operand_clear_active <= stage_active;
    operand_fill         <= stage_fill;
    operand_chan         <= stage_chan;
  end

  smoother_update u_bypass (
    .old_active   (operand_active),
    .old_sd       (operand_sd),
    .old_avg      (operand_avg),
    .is_clear     (operand_clear),
    .is_filter    (operand_filter),
    .decide       (operand_go),
    .clear_active (operand_clear_active),
    .fill         (operand_fill),
    .word         (bypass_word),
    .just         (operand_just)
  );

  // ANSWERS AND COUNTS
  // Taken from the recomputed update a cycle after the write, because the
  // decision adder in stage 2 ends too late for a flop.
  logic answer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      just_valid <= 1'b0;
      cnt_valid  <= 1'b0;
    end else begin
      just_valid <= operand_valid && operand_decide;
      cnt_valid  <= operand_valid && operand_decide && operand_just != JUST_NOM;
    end
  end

  clk_gate u_answer_gate (
    .clk     (clk),
    .en      (operand_valid && operand_decide),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      just_chan <= '0;
      just      <= JUST_NOM;
      cnt_chan  <= '0;
      cnt_neg   <= 1'b0;
    end else begin
      just_chan <= operand_chan;
      just      <= operand_just;
      cnt_chan  <= operand_chan;
      cnt_neg   <= operand_just == JUST_NEG;
    end
  end

  // CHECKS
  // Each check fails only on a known violation (!== 1'b1), so the unknown
  // values before the first reset pass.
  for (genvar s = 0; s < STORES; s++) begin : g_check
    known_type: assert property (@(posedge clk) disable iff (!rst_n)
      (ev_valid[s] && ev_type[2*s +: 2] == 2'd3) !== 1'b1);
  end

  no_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    (ph_a_men && ph_b_men && ph_a_addr == ph_b_addr) !== 1'b1);

  // The global channel must belong to the picked store, and the bypass must
  // be taken exactly when the read meets the stage-1 write.
  for (genvar s = 0; s < STORES; s++) begin : g_chan_check
    picked_chan: assert property (@(posedge clk) disable iff (!rst_n)
      (pick_store && grant[s] && int'(chosen_chan) !=
       (s / 2) * 28 + int'(chosen_sc) / 2 * 4 + (s % 2) * 2 + int'(chosen_sc) % 2) !== 1'b1);
  end

  bypass_same_chan: assert property (@(posedge clk) disable iff (!rst_n)
    (start && stage_valid && next_bypass != (next_chan == stage_chan)) !== 1'b1);

endmodule
