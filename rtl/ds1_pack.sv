// Packs the 28 DS1 bit streams of a port into 16-bit words for its two elastic stores.
module ds1_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [27:0]      ds1_valid,   // index (ds2-1)*4 + (ds1-1)
  input  logic [27:0]      ds1_data,
  output logic [1:0]       wr_valid,    // store 2n+k on index k
  input  logic [1:0]       wr_ready,
  output logic [1:0][3:0]  wr_chan,
  output logic [1:0][15:0] wr_data
);

  localparam int CHANNELS = 28;

  // WORD REGISTERS
  logic [15:0]         word_bits [CHANNELS];
  logic [CHANNELS-1:0] word_done;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_word
    logic        word_clk;
    logic [15:0] bits;
    logic [3:0]  count;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (ds1_valid[i]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits  <= '0;
        count <= '0;
      end else begin
        bits  <= {bits[14:0], ds1_data[i]};
        count <= count + 4'd1;
      end
    end

    // The finished word stays in the register for a whole DS1 bit time,
    // so the push reads it in the following cycle.
    assign word_bits[i] = bits;
    assign word_done[i] = ds1_valid[i] & (count == 4'd15);
  end

  // WORD SELECT
  logic       done_valid;
  logic [4:0] done_chan;
  logic [4:0] done_chan_next;

  always_comb begin
    done_chan_next = '0;
    for (int i = 0; i < CHANNELS; i++)
      if (word_done[i]) done_chan_next = 5'(i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_chan  <= '0;
    end else begin
      done_valid <= |word_done;
      done_chan  <= done_chan_next;

      // The framer passes at most one DS2 bit per cycle, so at most one word ends per cycle.
      one_word_done: assert ($onehot0(word_done));
    end
  end

  logic [15:0] push_word;
  logic [3:0]  push_chan;

  always_comb begin
    push_word = '0;
    for (int i = 0; i < CHANNELS; i++)
      if (done_chan == 5'(i)) push_word = word_bits[i];
  end

  // Store channel (ds2-1)*2 + (ds1-1) mod 2, store 2n + (ds1-1)/2.
  assign push_chan = {done_chan[4:2], done_chan[0]};

  // WRITE QUEUES
  for (genvar k = 0; k < 2; k++) begin : g_queue
    ds1_pack_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (done_valid & (done_chan[1] == 1'(k))),
      .push_chan (push_chan),
      .push_word (push_word),
      .out_valid (wr_valid[k]),
      .out_ready (wr_ready[k]),
      .out_chan  (wr_chan[k]),
      .out_word  (wr_data[k])
    );
  end

endmodule
