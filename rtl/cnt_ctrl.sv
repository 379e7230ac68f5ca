// Justification and slip counters in two banks of the counter memory.
module cnt_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        cnt_valid,
  input  logic [6:0]  cnt_chan,
  input  logic        cnt_neg,

  input  logic [5:0]  slip_valid,
  input  logic [41:0] slip_chan,
  output logic [5:0]  slip_ready,
  output logic        slip_seen,

  input  logic        strobe,

  input  logic        rd_req,
  input  logic [6:0]  rd_chan,
  output logic        rd_ack,
  output logic [31:0] rd_data,

  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [7:0]  addr,
  output logic [31:0] din,
  input  logic [31:0] dout
);

  localparam int CHANNELS = 84;
  localparam int STORES = 6;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] KIND_POS = 2'd0;
  localparam logic [1:0] KIND_NEG = 2'd1;
  localparam logic [1:0] KIND_SLIP = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    MODIFY
  } engine_state_t;

  // BANKS AND STALE BITS

  logic                active_bank;
  logic [CHANNELS-1:0] stale [2];
  logic                strobe_last;
  logic                swap_pending;
  logic                swap;
  engine_state_t       state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= 1'b0;
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      strobe_last <= strobe;
      if (strobe && !strobe_last) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
      end
      if (swap) active_bank <= ~active_bank;
    end
  end

  // COUNT QUEUE

  logic [7:0]  queue [QUEUE_DEPTH];             // {neg, chan}
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [7:0]  queue_entry;

  assign queue_push = cnt_valid & ~hold & (queue_count != 3'(QUEUE_DEPTH));
  assign queue_entry = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (hold) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_pop) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // One gate for the queue, opened by a push, with the write select kept
  logic push_clk;

  clk_gate u_queue_gate (
    .clk     (clk),
    .en      (queue_push),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (queue_push) queue[queue_tail] <= {cnt_neg, cnt_chan};
  end

  // SLIP INTAKE

  // Ready is a register, one cycle after the store offers a slip; the store
  // holds its offer until ready, then drops it for at least one cycle.
  logic       slip_full;
  logic [6:0] slip_held_chan;
  logic [2:0] slip_last;                        // last store served
  logic [5:0] slip_grant;
  logic       slip_taken;
  logic [6:0] slip_taken_chan;

  always_comb begin
    slip_grant = '0;
    for (int step = 1; step <= STORES; step++) begin
      for (int store = 0; store < STORES; store++) begin
        if (slip_grant == '0 && slip_valid[store]
            && store == (int'(slip_last) + step) % STORES) begin
          slip_grant[store] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    slip_taken = 1'b0;
    slip_taken_chan = '0;
    for (int store = 0; store < STORES; store++) begin
      if (slip_valid[store] && slip_ready[store]) begin
        slip_taken = 1'b1;
        slip_taken_chan = slip_chan[7*store +: 7];
      end
    end
  end

  logic slip_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_ready <= '0;
      slip_last <= '0;
      slip_full <= 1'b0;
      slip_held_chan <= '0;
      slip_seen <= 1'b0;
    end else begin
      slip_seen <= slip_taken & ~hold;
      if (slip_ready == '0 && !slip_full && !slip_taken) begin
        slip_ready <= slip_grant;
        for (int store = 0; store < STORES; store++) begin
          if (slip_grant[store]) slip_last <= 3'(store);
        end
      end else begin
        slip_ready <= '0;
      end

      if (slip_taken && !hold) begin
        slip_full <= 1'b1;
        slip_held_chan <= slip_taken_chan;
      end else if (slip_use || hold) begin
        slip_full <= 1'b0;
      end
    end
  end

  // READ-MODIFY-WRITE ENGINE

  logic       start;
  logic       op_bank;
  logic [6:0] op_chan;
  logic [1:0] op_kind;
  logic       op_stale;
  logic [6:0] start_chan;
  logic [1:0] start_kind;

  assign start = (state == IDLE) & ~hold & ((queue_count != '0) | slip_full);
  assign queue_pop = start & (queue_count != '0);
  assign slip_use = start & (queue_count == '0);

  // Every count goes into the active bank. A swap waits until the queue and the slip register are empty, so no
  // count taken before it can reach the bank that it freezes.
  assign swap = swap_pending & (state == IDLE) & ~hold & (queue_count == '0) & ~slip_full;

  always_comb begin
    if (queue_count != '0) begin
      start_kind = queue_entry[7] ? KIND_NEG : KIND_POS;
      start_chan = queue_entry[6:0];
    end else begin
      start_kind = KIND_SLIP;
      start_chan = slip_held_chan;
    end
  end

  logic start_stale;
  logic request_stale;

  always_comb begin
    start_stale = 1'b1;
    request_stale = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (start_chan == 7'(c)) start_stale = stale[active_bank][c];
      if (rd_chan == 7'(c)) request_stale = stale[~active_bank][c];
    end
  end

  logic [31:0] capture;                         // DOUT at the pins, loaded every cycle
  logic [31:0] old_word;
  logic [31:0] new_word;

  always_ff @(posedge clk) begin
    capture <= dout;
  end

  assign old_word = op_stale ? '0 : capture;

  always_comb begin
    new_word = old_word;
    case (op_kind)
      KIND_POS: if (old_word[11:0] != '1) new_word[11:0] = old_word[11:0] + 1'b1;
      KIND_NEG: if (old_word[23:12] != '1) new_word[23:12] = old_word[23:12] + 1'b1;
      default:  if (old_word[31:24] != '1) new_word[31:24] = old_word[31:24] + 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      op_bank <= 1'b0;
      op_chan <= '0;
      op_kind <= KIND_POS;
      op_stale <= 1'b0;
    end else if (hold) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            op_bank <= active_bank;
            op_chan <= start_chan;
            op_kind <= start_kind;
            op_stale <= start_stale;
          end
        end
        READ:    state <= CAPTURE;
        CAPTURE: state <= MODIFY;
        default: state <= IDLE;
      endcase
    end
  end

  // Stale bits: set for the new active bank at a swap, and for all words while
  // held, because memory BIST overwrites the whole counter memory. Each bank
  // is clocked only when one of these or a count write can change it, and
  // keeps its 1.1 name, by which the proof against that release pairs it.
  for (genvar b = 0; b < 2; b++) begin : g_stale
    logic bank_clk;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (hold || (state == MODIFY && op_bank == 1'(b)) || (swap && active_bank != 1'(b))),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[b] <= '1;
      end else if (hold) begin
        stale[b] <= '1;
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (state == MODIFY && op_bank == 1'(b) && op_chan == 7'(c)) stale[b][c] <= 1'b0;
        end
        if (swap && active_bank != 1'(b)) stale[b] <= '1;
      end
    end
  end

  // SPI READS

  typedef enum logic [2:0] {
    RD_IDLE,
    RD_WAIT,
    RD_ISSUED,
    RD_CAPTURE,
    RD_DATA
  } read_state_t;

  read_state_t read_state;
  logic        read_bank;
  logic [6:0]  read_chan;
  logic        read_zero;
  logic        read_issue;

  // The engine takes the port first, at its start and its write.
  assign read_issue = (read_state == RD_WAIT) & ~read_zero & ~hold
                    & ~start & (state != MODIFY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= RD_IDLE;
      read_bank <= 1'b0;
      read_chan <= '0;
      read_zero <= 1'b0;
      rd_ack <= 1'b0;
    end else begin
      rd_ack <= 1'b0;
      case (read_state)
        RD_IDLE: begin
          if (rd_req) begin
            read_state <= RD_WAIT;
            read_bank <= ~active_bank;
            read_chan <= rd_chan;
            read_zero <= hold | request_stale;
          end
        end
        RD_WAIT: begin
          if (read_zero || hold) begin
            read_state <= RD_IDLE;
            rd_ack <= 1'b1;
          end else if (read_issue) begin
            read_state <= RD_ISSUED;
          end
        end
        RD_ISSUED:  read_state <= RD_CAPTURE;
        RD_CAPTURE: read_state <= RD_DATA;
        default: begin
          read_state <= RD_IDLE;
          rd_ack <= 1'b1;
        end
      endcase
    end
  end

  // Read data, clocked only as the answer is given
  logic read_zero_done;
  logic read_data_done;
  logic read_clk;

  assign read_zero_done = read_state == RD_WAIT && (read_zero || hold);
  assign read_data_done = !(read_state inside {RD_IDLE, RD_WAIT, RD_ISSUED, RD_CAPTURE});

  clk_gate u_read_gate (
    .clk     (clk),
    .en      (read_zero_done || read_data_done),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_zero_done) begin
      rd_data <= '0;
    end else begin
      rd_data <= capture;
    end
  end

  // SRAM PINS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= '0;
    end else if (hold) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else if (state == MODIFY) begin
      men <= 1'b1;
      wen <= 1'b1;
      ren <= 1'b0;
      addr <= {op_bank, op_chan};
    end else if (start) begin
      men <= ~start_stale;
      wen <= 1'b0;
      ren <= 1'b1;
      addr <= {active_bank, start_chan};
    end else if (read_issue) begin
      men <= 1'b1;
      wen <= 1'b0;
      ren <= 1'b1;
      addr <= {read_bank, read_chan};
    end else begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end
  end

  // Write data register, loaded with every write that sets men
  always_ff @(posedge clk) begin
    if (state == MODIFY) din <= new_word;
  end

  // CHECKS

  queue_not_full: assert property (@(posedge clk) disable iff (!rst_n || hold)
    cnt_valid |-> queue_count != 3'(QUEUE_DEPTH) && cnt_chan < 7'(CHANNELS));
  one_read: assert property (@(posedge clk) disable iff (!rst_n)
    rd_req |-> read_state == RD_IDLE && rd_chan < 7'(CHANNELS));

endmodule
