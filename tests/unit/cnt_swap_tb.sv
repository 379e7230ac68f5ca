module cnt_swap_tb;

  localparam int PERIOD   = 10;
  localparam int CHANNELS = 84;
  localparam int STORES   = 6;

  localparam int KIND_POS  = 0;
  localparam int KIND_NEG  = 1;
  localparam int KIND_SLIP = 2;

  // Interval A gives the marker channel more negative justifications than any
  // later interval, so a read of it tells which bank is frozen.
  localparam int MARKER        = 0;
  localparam int MARKER_COUNTS = 3;

  // A swap waits for every read-modify-write of 4 cycles that is pending or
  // arrives before the queue and the slip register are empty. At most one V5
  // row of justifications (84) and one slip per channel (84) can meet one
  // strobe, since a channel refills for over 60 us after a slip.
  localparam int SWAP_LIMIT = 1 + 4 * (CHANNELS + CHANNELS);
  localparam int SEARCH     = 768;              // longest swap delay looked for

  // CASE TIMING, IN CLK EDGES FROM THE RESET
  localparam int FIRST_STROBE = 460;
  localparam int TRAFFIC      = 520;
  localparam int LAST_STROBE  = TRAFFIC + 1400;
  localparam int STROBE_HIGH  = 6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DUT SIGNALS
  logic        cnt_valid = 1'b0;
  logic [6:0]  cnt_chan = '0;
  logic        cnt_neg = 1'b0;
  logic [5:0]  slip_valid = '0;
  logic [41:0] slip_chan = '0;
  logic [5:0]  slip_ready;
  logic        slip_seen;
  logic        strobe = 1'b0;
  logic        rd_req = 1'b0;
  logic [6:0]  rd_chan = '0;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [31:0] dout;

  cnt_ctrl dut (
    .clk,
    .rst_n,
    .scan_en    (1'b0),
    .hold       (1'b0),
    .cnt_valid,
    .cnt_chan,
    .cnt_neg,
    .slip_valid,
    .slip_chan,
    .slip_ready,
    .slip_seen,
    .strobe,
    .rd_req,
    .rd_chan,
    .rd_ack,
    .rd_data,
    .men,
    .wen,
    .ren,
    .addr,
    .din,
    .dout
  );

  sram_cnt u_mem (
    .clk,
    .rst_n,
    .bist_en   (1'b0),
    .men,
    .wen,
    .ren,
    .addr,
    .din,
    .dout,
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (32'd0)
  );

  // RESULT
  int    errors = 0;
  string first_error;                           // of the running case

  task automatic check(logic condition, string text);
    if (!condition) begin
      errors++;
      if (first_error == "")
        first_error = text;
      if (errors <= 10)
        $display("ERROR: %s", text);
    end
  endtask

  // SCHEDULE OF A CASE
  logic [7:0] count_at [int];                   // {neg, chan} by edge
  int         slip_list [STORES][15];           // channels in the order offered
  int         slip_count [STORES];
  int         slip_next [STORES];
  int         slip_from;
  int         strobe_at [3];
  int         stream [$];                       // channels read in turn
  int         stream_from;
  int         stream_until;
  int         sweep_from;                       // all channels read once
  int         probe_at;                         // single marker read, or -1

  // RECORDS OF A CASE
  typedef struct packed {
    int at;
    int chan;
    int kind;
  } take_t;

  typedef struct packed {
    int          at;
    int          chan;
    logic [31:0] data;
  } read_t;

  typedef struct packed {
    int         at;
    logic [7:0] addr;
  } write_t;

  take_t  takes [$];
  read_t  reads [$];
  write_t writes [$];
  int     sweep [$];
  int     stream_next;
  bit     read_open;
  bit     running = 1'b0;
  int     edge_count = 0;

  // Store channel sc of store s, as the stores number their channels
  function automatic int channel_of(int s, int sc);
    return (s / 2) * 28 + (sc / 2) * 4 + (s % 2) * 2 + sc % 2;
  endfunction

  // DRIVERS AND MONITORS
  // Everything is sampled before the edge and driven after it, as a register would.
  always @(posedge clk) begin
    if (!running) begin
      cnt_valid <= 1'b0;
      slip_valid <= '0;
      strobe <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      edge_count++;

      if (cnt_valid)
        takes.push_back('{edge_count, int'(cnt_chan), cnt_neg ? KIND_NEG : KIND_POS});
      for (int s = 0; s < STORES; s++)
        if (slip_valid[s] && slip_ready[s])
          takes.push_back('{edge_count, int'(slip_chan[7*s +: 7]), KIND_SLIP});
      if (men && wen)
        writes.push_back('{edge_count, addr});
      if (rd_req) begin
        reads.push_back('{edge_count, int'(rd_chan), 32'hx});
        read_open = 1'b1;
      end
      if (rd_ack) begin
        read_t answered;
        answered = reads[$];
        answered.data = rd_data;
        reads[$] = answered;
        read_open = 1'b0;
      end

      // counts of the smoother, one cycle each
      cnt_valid <= count_at.exists(edge_count + 1);
      if (count_at.exists(edge_count + 1)) begin
        cnt_neg <= count_at[edge_count + 1][7];
        cnt_chan <= count_at[edge_count + 1][6:0];
      end

      // Each store holds its offer until ready, then drops it for a cycle.
      for (int s = 0; s < STORES; s++) begin
        if (slip_valid[s] && slip_ready[s]) begin
          slip_valid[s] <= 1'b0;
          slip_next[s]++;
        end else if (!slip_valid[s] && edge_count >= slip_from && slip_next[s] < slip_count[s]) begin
          slip_valid[s] <= 1'b1;
          slip_chan[7*s +: 7] <= 7'(slip_list[s][slip_next[s]]);
        end
      end

      strobe <= 1'b0;
      foreach (strobe_at[i])
        if (edge_count + 1 >= strobe_at[i] && edge_count + 1 < strobe_at[i] + STROBE_HIGH)
          strobe <= 1'b1;

      // COUNT reads, one at a time
      rd_req <= 1'b0;
      if (!read_open && !rd_req) begin
        if (probe_at == edge_count + 1) begin
          rd_req <= 1'b1;
          rd_chan <= 7'(MARKER);
        end else if (edge_count + 1 >= stream_from && edge_count + 1 <= stream_until) begin
          rd_req <= 1'b1;
          rd_chan <= 7'(stream[stream_next % stream.size()]);
          stream_next++;
        end else if (edge_count + 1 >= sweep_from && sweep.size() != 0) begin
          rd_req <= 1'b1;
          rd_chan <= 7'(sweep.pop_front());
        end
      end
    end
  end

  // SCENARIOS
  // queued: two slips and four justifications at the shortest spacing.
  // burst: one V5 row of justifications, one per ACLK slot, against a slip
  // pending on every channel. The phase is the strobe's edge counted from
  // the start of the traffic.
  string scenario;
  int    phase;

  task automatic plan_case(bit probe, int probe_edge);
    count_at.delete();
    slip_count = '{default: 0};
    slip_next = '{default: 0};
    stream.delete();
    sweep.delete();

    // Interval A: every channel once, and the marker
    for (int c = 0; c < CHANNELS; c++)
      count_at[8 + 5 * c] = {1'b0, 7'(c)};
    for (int m = 0; m < MARKER_COUNTS; m++)
      count_at[8 + 5 * (CHANNELS + m)] = {1'b1, 7'(MARKER)};

    strobe_at[0] = FIRST_STROBE;
    strobe_at[1] = TRAFFIC + phase;
    strobe_at[2] = LAST_STROBE;
    slip_from = TRAFFIC;

    if (scenario == "queued") begin
      int chans [4] = '{10, 20, 33, 41};
      foreach (chans[i])
        count_at[TRAFFIC + 1 + 4 * i] = {1'(i % 2), 7'(chans[i])};
      slip_list[0][0] = channel_of(0, 5);
      slip_list[3][0] = channel_of(3, 2);
      slip_count[0] = 1;
      slip_count[3] = 1;
      stream = '{10, 20, 33, 41, channel_of(0, 5), channel_of(3, 2)};
    end else begin
      int at = TRAFFIC;
      for (int k = 0; k < CHANNELS; k++) begin
        int chan = (k % 3) * 28 + k / 3;
        count_at[at] = {1'(k % 2), 7'(chan)};
        stream.push_back(chan);
        at += k % 5 == 4 ? 8 : 7;
      end
      for (int s = 0; s < STORES; s++) begin
        for (int sc = 0; sc < 14; sc++)
          slip_list[s][sc] = channel_of(s, sc);
        slip_count[s] = 14;
      end

      // bad case: a second slip of one channel, which its refill rules out
      if ($test$plusargs("extra_slip")) begin
        slip_list[0][14] = channel_of(0, 0);
        slip_count[0] = 15;
      end
    end

    probe_at = probe ? probe_edge : -1;
    stream_from = probe ? -1 : strobe_at[1] - 16;
    stream_until = probe ? -2 : LAST_STROBE - 20;
    sweep_from = probe ? 1 << 30 : LAST_STROBE + 40;
    if (!probe)
      for (int c = 0; c < CHANNELS; c++)
        sweep.push_back(c);
  endtask

  // Plays one case from reset, until the probe is answered or the sweep ends
  task automatic play(bit probe, int probe_edge);
    @(negedge clk);
    running = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    plan_case(probe, probe_edge);
    takes.delete();
    reads.delete();
    writes.delete();
    stream_next = 0;
    read_open = 1'b0;
    edge_count = 0;
    rst_n = 1'b1;
    running = 1'b1;
    if (probe)
      wait (edge_count > probe_edge && !read_open);
    else
      wait (edge_count > sweep_from && sweep.size() == 0 && !read_open);
    @(negedge clk);
  endtask

  // A marker read at the edge gets interval B once the swap is made.
  task automatic probe_after_swap(int at, output bit swapped);
    play(1'b1, at);
    swapped = 1'b0;
    check(reads.size() == 1 && reads[0].at == at, $sformatf("%s, strobe at %0d: marker read at edge %0d not issued",
                                                            scenario, phase, at));
    if (reads.size() == 1)
      swapped = int'(reads[0].data[23:12]) < MARKER_COUNTS;
  endtask

  function automatic string cycles(int n);
    return $sformatf("%0d cycle%s", n, n == 1 ? "" : "s");
  endfunction

  // MODEL
  function automatic logic [31:0] word_of(int chan, int first, int last);
    int counts [3] = '{0, 0, 0};
    foreach (takes[i])
      if (takes[i].chan == chan && takes[i].at >= first && takes[i].at < last)
        counts[takes[i].kind]++;
    return {8'(counts[KIND_SLIP] > 255 ? 255 : counts[KIND_SLIP]), 12'(counts[KIND_NEG]), 12'(counts[KIND_POS])};
  endfunction

  // CASE
  // The swap edge is found from the read port by replaying the case with one
  // marker read, then the case is played with reads in every free cycle.
  int longest [string];
  int longest_phase [string];

  task automatic run_case();
    int          strobe_edge = TRAFFIC + phase;
    int          low = strobe_edge + 1;          // last read edge that gets interval A
    int          high = strobe_edge + SEARCH;
    int          first_new;                      // first read edge that gets interval B
    int          swap_edge;
    int          delay;
    bit          swapped;
    bit          bank_b;
    logic [31:0] want;
    string       name = $sformatf("%s, strobe at %0d", scenario, phase);

    probe_after_swap(high, swapped);
    check(swapped, $sformatf("%s: no swap within %0d cycles", name, SEARCH));
    if (!swapped)
      return;
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      probe_after_swap(middle, swapped);
      if (swapped)
        high = middle;
      else
        low = middle;
    end
    first_new = high;
    swap_edge = first_new - 1;
    delay = swap_edge - strobe_edge;
    check(delay <= SWAP_LIMIT, $sformatf("%s: swap %s after the strobe, limit %0d", name, cycles(delay), SWAP_LIMIT));
    if (!longest.exists(scenario) || delay > longest[scenario]) begin
      longest[scenario] = delay;
      longest_phase[scenario] = phase;
    end

    play(1'b0, 0);

    foreach (slip_next[s])
      check(slip_next[s] == slip_count[s], $sformatf("%s: store %0d kept %0d slips", name, s,
                                                     slip_count[s] - slip_next[s]));
    check(takes[$].at < LAST_STROBE - 100, $sformatf("%s: traffic at edge %0d, too close to the last strobe", name,
                                                     takes[$].at));

    // Counts and slips taken at the swap edge or later belong to the new interval.
    foreach (reads[i]) begin
      int at = reads[i].at;
      string when;
      if (at < first_new) begin
        want = word_of(reads[i].chan, 0, FIRST_STROBE);
        when = $sformatf("%s before the swap", cycles(swap_edge + 1 - at));
      end else if (at < LAST_STROBE) begin
        want = word_of(reads[i].chan, FIRST_STROBE, swap_edge);
        when = $sformatf("%s after the swap", cycles(at - swap_edge));
      end else begin
        want = word_of(reads[i].chan, swap_edge, LAST_STROBE);
        when = "after the last strobe";
      end
      check(reads[i].data === want, $sformatf("%s: COUNT[%0d] read %s is 0x%08h, 0x%08h expected", name,
                                              reads[i].chan, when, reads[i].data, want));
    end

    // Interval B counts in the bank that interval A did not.
    bank_b = ~writes[0].addr[7];
    foreach (writes[i])
      if (writes[i].at >= first_new && writes[i].at < LAST_STROBE)
        check(writes[i].addr[7] !== bank_b, $sformatf("%s: channel %0d written in the frozen bank %s after the swap",
                                                      name, writes[i].addr[6:0], cycles(writes[i].at - swap_edge)));
  endtask

  // MAIN
  initial begin
    #(PERIOD * 3000000);
    $fatal(1, "cnt_swap_tb FAILED, still running after 3000000 cycles");
  end

  initial begin
    int queued_phases [$];
    int burst_phases [$];
    int cases = 0;
    int failed = 0;

    for (int p = -6; p <= 30; p++)
      queued_phases.push_back(p);
    for (int p = -4; p <= 16; p++)
      burst_phases.push_back(p);
    for (int p = 32; p <= 576; p += 32)
      burst_phases.push_back(p);

    for (int n = 0; n < 2; n++) begin
      int phases [$];
      phases = n == 0 ? queued_phases : burst_phases;
      scenario = n == 0 ? "queued" : "burst";
      foreach (phases[i]) begin
        phase = phases[i];
        first_error = "";
        run_case();
        cases++;
        if (first_error != "") begin
          failed++;
          $display("cnt_swap_tb: case failed, first error: %s", first_error);
        end
      end
      $display("cnt_swap_tb: %s, longest swap %0d cycles after the strobe, at phase %0d", scenario, longest[scenario],
               longest_phase[scenario]);
    end

    if (errors != 0)
      $fatal(1, "cnt_swap_tb FAILED with %0d errors, %0d of %0d cases", errors, failed, cases);
    $display("cnt_swap_tb PASSED, %0d cases, longest swap %0d cycles after the strobe, limit %0d", cases,
             longest["burst"] > longest["queued"] ? longest["burst"] : longest["queued"], SWAP_LIMIT);
    $finish;
  end

endmodule
