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

  // Packer index of store channel sc of store k
  function automatic int unsigned packer_index(input int unsigned k, input logic [3:0] sc);
    return 4 * int'(sc[3:1]) + 2 * k + int'(sc[0]);
  endfunction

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

    // The finished word stays here until the next bit of its DS1, at least
    // 83 cycles, and the store reads it from here when it takes the write.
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

  // Store channel (ds2-1)*2 + (ds1-1) mod 2, store 2n + (ds1-1)/2.
  logic [3:0] push_chan;

  assign push_chan = {done_chan[4:2], done_chan[0]};

  // WRITE QUEUES
  for (genvar k = 0; k < 2; k++) begin : g_queue
    ds1_pack_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (done_valid & (done_chan[1] == 1'(k))),
      .push_chan (push_chan),
      .out_valid (wr_valid[k]),
      .out_ready (wr_ready[k]),
      .out_chan  (wr_chan[k])
    );

    always_comb begin
      wr_data[k] = '0;
      for (int sc = 0; sc < CHANNELS / 2; sc++)
        if (wr_chan[k] == 4'(sc)) wr_data[k] = word_bits[packer_index(k, 4'(sc))];
    end
  end

`ifndef SYNTHESIS
  // QUEUE CHECKS
  // The copy keeps each word as it was finished, and every take must deliver
  // it from the word register.
  logic [CHANNELS-1:0] queued;
  logic [CHANNELS-1:0] taken;
  logic [15:0]         finished [CHANNELS];
  int unsigned         take_index [2];

  always_comb begin
    taken = '0;
    for (int k = 0; k < 2; k++) begin
      take_index[k] = packer_index(k, wr_chan[k]);
      if (wr_valid[k] && wr_ready[k] && wr_chan[k] < 4'(CHANNELS / 2))
        taken[take_index[k]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        word_held: assert (!(ds1_valid[i] && queued[i] && !taken[i]))
          else $error("ds1_pack: a bit of DS1 %0d of DS2 %0d arrived while its word was queued (%m)",
                      i % 4 + 1, i / 4 + 1);
      end

      for (int k = 0; k < 2; k++) begin
        if (wr_valid[k] && wr_ready[k] && wr_chan[k] < 4'(CHANNELS / 2)) begin
          word_taken: assert (queued[take_index[k]] && wr_data[k] == finished[take_index[k]])
            else $error("ds1_pack: store took word %h of DS1 %0d of DS2 %0d, finished as %h (%m)",
                        wr_data[k], take_index[k] % 4 + 1, take_index[k] / 4 + 1, finished[take_index[k]]);
        end
      end

      queued <= queued & ~taken;
      if (done_valid) begin
        queued[done_chan]   <= 1'b1;
        finished[done_chan] <= word_bits[done_chan];
      end
    end
  end
`endif

endmodule
