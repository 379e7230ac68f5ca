module smoother_tb;

  import haramosh_pkg::*;

  localparam int MAX_LINES   = 1 << 18;
  localparam int MAX_ANSWERS = 1 << 16;
  localparam int MAX_WRITES  = 1 << 20;
  localparam int MAX_PAIRS   = 1 << 10;
  localparam int CHANNELS    = 84;
  localparam int PERIOD      = 10;
  localparam longint ANSWER_LIMIT = 24;          // cycles from request to answer
  localparam int STALL_LIMIT  = 2000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DUT SIGNALS
  logic                hold;
  logic [5:0]          ev_valid;
  logic [11:0]         ev_type;
  logic [5:0]          ev_active;
  logic [23:0]         ev_chan;
  logic [6*FILL_W-1:0] ev_fill;
  logic [5:0]          ev_room;
  logic                dec_valid;
  logic [6:0]          dec_chan;
  logic                just_valid;
  logic [6:0]          just_chan;
  logic [1:0]          just;
  logic                cnt_valid;
  logic [6:0]          cnt_chan;
  logic                cnt_neg;
  logic [2:0]          port_busy;

  logic        ph_a_men;
  logic        ph_a_wen;
  logic [7:0]  ph_a_addr;
  logic [31:0] ph_a_din;
  logic        ph_b_men;
  logic        ph_b_ren;
  logic [7:0]  ph_b_addr;
  logic [31:0] ph_b_dout;
  logic [31:0] ph_a_dout;

  smoother dut (
    .clk,
    .rst_n,
    .scan_en (1'b0),
    .hold,
    .ev_valid,
    .ev_type,
    .ev_active,
    .ev_chan,
    .ev_fill,
    .ev_room,
    .dec_valid,
    .dec_chan,
    .just_valid,
    .just_chan,
    .just,
    .cnt_valid,
    .cnt_chan,
    .cnt_neg,
    .port_busy,
    .ph_a_men,
    .ph_a_wen,
    .ph_a_addr,
    .ph_a_din,
    .ph_b_men,
    .ph_b_ren,
    .ph_b_addr,
    .ph_b_dout
  );

  sram_ph u_ph (
    .clk,
    .rst_n,
    .a_men       (ph_a_men),
    .a_wen       (ph_a_wen),
    .a_addr      (ph_a_addr),
    .a_din       (ph_a_din),
    .b_men       (ph_b_men),
    .b_ren       (ph_b_ren),
    .b_addr      (ph_b_addr),
    .b_dout      (ph_b_dout),
    .bist_en     (1'b0),
    .a_bist_men  (1'b0),
    .a_bist_wen  (1'b0),
    .a_bist_ren  (1'b0),
    .a_bist_addr (8'd0),
    .a_bist_din  (32'd0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (8'd0),
    .b_bist_din  (32'd0),
    .a_dout      (ph_a_dout)
  );

  // VECTORS
  logic [143:0] stimulus [MAX_LINES];
  logic [11:0]  answers  [MAX_ANSWERS];
  logic [7:0]   counts   [MAX_ANSWERS];
  logic [39:0]  writes   [MAX_WRITES];
  logic [31:0]  offsets  [CHANNELS + 1];
  logic [31:0]  init_words  [256];
  logic [31:0]  final_words [256];
  logic [184:0] pairs    [MAX_PAIRS];
  logic [31:0]  sizes [5];

  int line_total;
  int answer_total;
  int count_total;
  int write_total;
  int pair_total;
  string folder;

  function automatic string vector_file(string name);
    return {folder, "/", name};
  endfunction

  task automatic load_vectors();
    int handle;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors=FOLDER given");
    handle = $fopen(vector_file("sizes.hex"), "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", vector_file("sizes.hex"));
    $fclose(handle);

    $readmemh(vector_file("sizes.hex"), sizes);
    line_total   = int'(sizes[0]);
    answer_total = int'(sizes[1]);
    count_total  = int'(sizes[2]);
    write_total  = int'(sizes[3]);
    pair_total   = int'(sizes[4]);
    if (line_total == 0 || line_total > MAX_LINES || answer_total > MAX_ANSWERS || write_total > MAX_WRITES
        || pair_total == 0 || pair_total > MAX_PAIRS)
      $fatal(1, "vector sizes out of range: %0d lines, %0d answers, %0d writes, %0d pairs",
             line_total, answer_total, write_total, pair_total);

    $readmemh(vector_file("stimulus.hex"), stimulus, 0, line_total - 1);
    $readmemh(vector_file("answers.hex"), answers, 0, answer_total > 0 ? answer_total - 1 : 0);
    $readmemh(vector_file("counts.hex"), counts, 0, count_total > 0 ? count_total - 1 : 0);
    $readmemh(vector_file("writes.hex"), writes, 0, write_total - 1);
    $readmemh(vector_file("offsets.hex"), offsets);
    $readmemh(vector_file("init.hex"), init_words);
    $readmemh(vector_file("final.hex"), final_words);
    $readmemh(vector_file("pairs.hex"), pairs, 0, pair_total - 1);
  endtask

  // SCOREBOARD
  int errors = 0;
  int pushed [CHANNELS];                 // events and decisions sent per channel
  int written [CHANNELS];                // port A writes seen per channel
  int pushed_total = 0;
  int written_total = 0;
  int decisions_sent = 0;
  int answers_seen = 0;
  int counts_seen = 0;
  longint cycle = 0;
  longint slowest_answer = 0;
  longint decision_cycle [$];

  // pattern coverage of the channel sequence through stage 2
  int  repeat_pairs = 0;                 // c c
  int  repeat_runs4 = 0;                 // c c c c
  int  gap_one = 0;                      // c d c
  int  gap_two = 0;                      // c d e c
  int  run_length = 0;
  logic [7:0] history [3];
  logic       history_valid [3];

  task automatic report_error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic check_port_a();
    int chan;
    int index;
    logic [39:0] expected;

    if (!(ph_a_men && ph_a_wen))
      return;
    chan = int'(ph_a_addr);
    if (chan >= CHANNELS) begin
      report_error($sformatf("port A write to unused word %0d", chan));
      return;
    end

    index = int'(offsets[chan]) + written[chan];
    if (index >= int'(offsets[chan + 1])) begin
      report_error($sformatf("unexpected write to channel %0d", chan));
    end else begin
      expected = writes[index];
      if (int'(expected[38:32]) != chan || ph_a_din != expected[31:0])
        report_error($sformatf("channel %0d write %0d: got %08h, expected %08h",
                               chan, written[chan], ph_a_din, expected[31:0]));
    end
    written[chan]++;
    written_total++;
  endtask

  task automatic check_answers();
    logic [11:0] expected;
    longint      asked;

    if (just_valid) begin
      if (answers_seen >= answer_total) begin
        report_error($sformatf("extra answer for channel %0d", just_chan));
      end else begin
        expected = answers[answers_seen];
        if (just_chan != expected[8:2] || just != expected[1:0])
          report_error($sformatf("answer %0d: channel %0d just %b, expected channel %0d just %b",
                                 answers_seen, just_chan, just, expected[8:2], expected[1:0]));
      end
      if (decision_cycle.size() == 0) begin
        report_error("answer without a request");
      end else begin
        asked = decision_cycle.pop_front();
        if (cycle - asked > slowest_answer)
          slowest_answer = cycle - asked;
        if (cycle - asked > ANSWER_LIMIT)
          report_error($sformatf("answer %0d took %0d cycles", answers_seen, cycle - asked));
      end
      answers_seen++;
    end

    if (cnt_valid) begin
      if (counts_seen >= count_total) begin
        report_error($sformatf("extra count for channel %0d", cnt_chan));
      end else if (cnt_chan != counts[counts_seen][7:1] || cnt_neg != counts[counts_seen][0]) begin
        report_error($sformatf("count %0d: channel %0d neg %b, expected channel %0d neg %b",
                               counts_seen, cnt_chan, cnt_neg,
                               counts[counts_seen][7:1], counts[counts_seen][0]));
      end
      counts_seen++;
    end
  endtask

  task automatic track_patterns();
    logic [7:0] now;

    now = ph_a_addr;
    if (ph_a_men && history_valid[0] && history[0] == now) begin
      repeat_pairs++;
      run_length++;
      if (run_length == 4)
        repeat_runs4++;
    end else begin
      run_length = ph_a_men ? 1 : 0;
    end
    if (ph_a_men && history_valid[0] && history_valid[1] && history[1] == now && history[0] != now)
      gap_one++;
    if (ph_a_men && history_valid[0] && history_valid[1] && history_valid[2] && history[2] == now
        && history[1] != now && history[0] != now && history[0] != history[1])
      gap_two++;

    history[2]       = history[1];
    history_valid[2] = history_valid[1];
    history[1]       = history[0];
    history_valid[1] = history_valid[0];
    history[0]       = now;
    history_valid[0] = ph_a_men;
  endtask

  // HOLD CHECK
  logic hold_last = 1'b0;
  logic hold_before = 1'b0;

  // The smoother registers hold, so a read may still start in its first cycle.
  task automatic check_hold();
    if (hold && hold_last && ph_b_men)
      report_error("port B read started one cycle after hold was set");
    if (hold && hold_last && hold_before && ph_a_men)
      report_error("port A still writing two cycles after hold");
    hold_before = hold_last;
    hold_last = hold;
  endtask

  // CHANNEL NUMBERING
  // Vector lines name the global channel, the store port takes the store channel.
  function automatic int store_of(logic [6:0] chan);
    return 2 * (int'(chan) / 28) + (int'(chan) % 4) / 2;
  endfunction

  function automatic logic [3:0] store_channel_of(logic [6:0] chan);
    return 4'((int'(chan) % 28) / 4 * 2 + int'(chan) % 2);
  endfunction

  // DRIVER
  // Lanes without valid carry random fields, which the smoother must ignore.
  task automatic idle_inputs();
    ev_valid  = '0;
    ev_type   = 12'($urandom);
    ev_active = 6'($urandom);
    ev_chan   = 24'($urandom);
    ev_fill   = (6 * FILL_W)'({$urandom, $urandom});
    dec_valid = 1'b0;
    dec_chan  = 7'($urandom);
  endtask

  function automatic logic ready_for(logic [143:0] line);
    logic [6:0] chan;

    chan = line[126:120];
    if (line[132] && pushed[chan] != written[chan])
      return 1'b0;
    if (line[133] && answers_seen != decisions_sent)
      return 1'b0;
    if (line[134] && (written_total != pushed_total || answers_seen != decisions_sent))
      return 1'b0;
    for (int lane = 0; lane < 6; lane++) begin
      if (line[20*lane + 19] && !ev_room[lane])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic apply(logic [143:0] line);
    logic [19:0] field;

    port_busy = line[130:128];
    hold      = line[131];
    for (int lane = 0; lane < 6; lane++) begin
      field = line[20*lane +: 20];
      if (field[19]) begin
        ev_valid[lane]                 = 1'b1;
        ev_type[2*lane +: 2]           = field[18:17];
        ev_active[lane]                = field[16];
        ev_chan[4*lane +: 4]           = store_channel_of(field[15:9]);
        if (store_of(field[15:9]) != lane)
          report_error($sformatf("line event of channel %0d on lane %0d", field[15:9], lane));
        ev_fill[FILL_W*lane +: FILL_W] = FILL_W'(field[8:0]);
        if ((field[8:0] >> FILL_W) != 0)
          report_error($sformatf("line fill %0d does not fit %0d bits", field[8:0], FILL_W));
        pushed[field[15:9]]++;
        pushed_total++;
      end
    end
    if (line[127]) begin
      dec_valid = 1'b1;
      dec_chan  = line[126:120];
      pushed[line[126:120]]++;
      pushed_total++;
      decisions_sent++;
      decision_cycle.push_back(cycle);
    end
  endtask

  // At PERIOD/10 after each edge the inputs change, and at PERIOD/10 before
  // the next edge every output and memory pin is stable and is checked.
  task automatic end_of_cycle();
    #(PERIOD * 8 / 10);
    check_port_a();
    check_answers();
    track_patterns();
    check_hold();
    @(posedge clk);
    #(PERIOD / 10);
    cycle++;
  endtask

  // SAME CHANNEL PAIRS
  // A decision and a store event of one channel, with the event a cycle
  // before the decision, in its cycle or a cycle after it. The arbiter may
  // take the two in either order, so the first word written tells the order
  // taken and the second must be the other applied to it. They must be taken
  // in consecutive cycles with one read of the channel before the first
  // write, so that the second finds its state in the bypass.
  localparam logic [1:0] EVENT_BEFORE = 2'd0;
  localparam logic [1:0] SAME_CYCLE   = 2'd1;
  localparam int         PAIR_CYCLES  = int'(ANSWER_LIMIT) + 6;

  int decision_first = 0;
  int event_first = 0;

  function automatic string pair_name(int index, logic [6:0] chan, logic [1:0] kind, logic [1:0] timing);
    string kind_text;
    string timing_text;

    kind_text = kind == EV_CLEAR ? "clear" : kind == EV_READ ? "read" : "write";
    timing_text = timing == EVENT_BEFORE ? "a cycle before" :
                  timing == SAME_CYCLE   ? "in the cycle of" : "a cycle after";
    return $sformatf("pair %0d, channel %0d: %s event %s the decision", index, chan, kind_text, timing_text);
  endfunction

  task automatic quiet_cycles();
    int quiet = 0;
    int waited = 0;

    while (quiet < 4) begin
      idle_inputs();
      #(PERIOD * 8 / 10);
      quiet = (ph_a_men || ph_b_men || just_valid || cnt_valid) ? 0 : quiet + 1;
      @(posedge clk);
      #(PERIOD / 10);
      cycle++;
      waited++;
      if (waited > STALL_LIMIT)
        $fatal(1, "smoother did not go quiet before the pairs");
    end
  endtask

  task automatic run_pair(int index);
    logic [6:0]  chan;
    logic [1:0]  timing;
    logic        active;
    logic [1:0]  kind;
    logic [8:0]  fill;
    logic [1:0]  answer [2];                   // decision first, event first
    logic [31:0] second [2];
    logic [31:0] first [2];
    logic [31:0] start_word;
    logic [31:0] stored;
    int          lane;
    int          order;
    int          write_cycles [$];
    logic [31:0] words [$];
    int          read_cycles [$];
    logic [1:0]  answers_got [$];
    logic        counts_got [$];
    string       name;

    {chan, timing, active, kind, fill, answer[1], answer[0], second[1], first[1], second[0], first[0], start_word} =
      pairs[index];
    name = pair_name(index, chan, kind, timing);
    lane = store_of(chan);

    quiet_cycles();
    u_ph.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[int'(chan)] = start_word;

    for (int n = 0; n < PAIR_CYCLES; n++) begin
      idle_inputs();
      if (n == (timing == EVENT_BEFORE || timing == SAME_CYCLE ? 0 : 1)) begin
        ev_valid[lane]                 = 1'b1;
        ev_type[2*lane +: 2]           = kind;
        ev_active[lane]                = active;
        ev_chan[4*lane +: 4]           = store_channel_of(chan);
        ev_fill[FILL_W*lane +: FILL_W] = FILL_W'(fill);
      end
      if (n == (timing == EVENT_BEFORE ? 1 : 0)) begin
        dec_valid = 1'b1;
        dec_chan  = chan;
      end

      #(PERIOD * 8 / 10);
      if (ph_a_men && ph_a_wen) begin
        if (ph_a_addr == {1'b0, chan}) begin
          write_cycles.push_back(n);
          words.push_back(ph_a_din);
        end else begin
          report_error($sformatf("%s: write to word %0d", name, ph_a_addr));
        end
      end
      if (ph_b_men && ph_b_addr == {1'b0, chan})
        read_cycles.push_back(n);
      if (just_valid) begin
        if (just_chan != chan)
          report_error($sformatf("%s: answer for channel %0d", name, just_chan));
        answers_got.push_back(just);
      end
      if (cnt_valid) begin
        if (cnt_chan != chan)
          report_error($sformatf("%s: count for channel %0d", name, cnt_chan));
        counts_got.push_back(cnt_neg);
      end
      @(posedge clk);
      #(PERIOD / 10);
      cycle++;
    end

    if (words.size() != 2) begin
      report_error($sformatf("%s: words written: %0d, expected 2", name, words.size()));
      return;
    end
    if (words[0] == first[0]) begin
      order = 0;
      decision_first++;
    end else if (words[0] == first[1]) begin
      order = 1;
      event_first++;
    end else begin
      report_error($sformatf("%s: first word %08h, expected %08h with the decision first or %08h with the event first",
                             name, words[0], first[0], first[1]));
      return;
    end
    name = {name, order == 0 ? ", decision taken first" : ", event taken first"};

    if (write_cycles[1] != write_cycles[0] + 1 || read_cycles.size() != 1 || read_cycles[0] != write_cycles[0] - 1)
      report_error($sformatf("%s: words written in cycles %0d and %0d and read in cycles %p, so no bypass",
                             name, write_cycles[0], write_cycles[1], read_cycles));
    if (words[1] != second[order])
      report_error($sformatf("%s: second word %08h, expected %08h", name, words[1], second[order]));
    stored = u_ph.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[int'(chan)];
    if (stored !== second[order])
      report_error($sformatf("%s: memory holds %08h", name, stored));
    if (answers_got.size() != 1 || answers_got[0] != answer[order])
      report_error($sformatf("%s: answers %p, expected %b", name, answers_got, answer[order]));
    if (answer[order] == JUST_NOM ? counts_got.size() != 0
                                  : counts_got.size() != 1 || counts_got[0] != (answer[order] == JUST_NEG))
      report_error($sformatf("%s: counts %p for the answer %b", name, counts_got, answer[order]));
  endtask

  // FINAL STATE
  task automatic check_memory();
    logic [31:0] word;

    for (int address = 0; address < 256; address++) begin
      word = u_ph.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      if (word !== final_words[address])
        report_error($sformatf("final word %0d: %08h, expected %08h", address, word, final_words[address]));
    end
  endtask

  // MAIN
  // With +pairs_only the vector lines are skipped, so that a bad case shows
  // the errors of the pairs alone.
  initial begin
    int line_index;
    int stall;

    load_vectors();
    for (int address = 0; address < 256; address++)
      u_ph.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = init_words[address];
    foreach (pushed[chan]) begin
      pushed[chan]  = 0;
      written[chan] = 0;
    end
    foreach (history_valid[i])
      history_valid[i] = 1'b0;

    hold      = 1'b0;
    port_busy = '0;
    idle_inputs();
    repeat (3) @(posedge clk);
    #(PERIOD / 10);
    rst_n = 1'b1;
    @(posedge clk);
    #(PERIOD / 10);

    if (!$test$plusargs("pairs_only")) begin
      line_index = 0;
      stall = 0;
      while (line_index < line_total) begin
        idle_inputs();
        if (ready_for(stimulus[line_index])) begin
          apply(stimulus[line_index]);
          line_index++;
          stall = 0;
        end else begin
          hold = 1'b0;
          stall++;
          if (stall > STALL_LIMIT)
            $fatal(1, "line %0d waited %0d cycles", line_index, stall);
        end
        end_of_cycle();
      end

      idle_inputs();
      hold = 1'b0;
      stall = 0;
      while (written_total != pushed_total || answers_seen != decisions_sent || stall < 4) begin
        end_of_cycle();
        stall++;
        if (stall > STALL_LIMIT)
          $fatal(1, "pipeline did not drain: %0d of %0d written, %0d of %0d answered",
                 written_total, pushed_total, answers_seen, decisions_sent);
      end

      check_memory();
      if (answers_seen != answer_total)
        report_error($sformatf("%0d answers seen, %0d expected", answers_seen, answer_total));
      if (counts_seen != count_total)
        report_error($sformatf("%0d counts seen, %0d expected", counts_seen, count_total));
      if (written_total != write_total)
        report_error($sformatf("%0d writes seen, %0d expected", written_total, write_total));
      if (repeat_runs4 == 0 || gap_one == 0 || gap_two == 0)
        report_error("channel patterns c c c c, c d c and c d e c not all seen");

      $display("smoother_tb: %0d cycles, %0d lines, %0d writes, %0d answers (at most %0d cycles), %0d counts",
               cycle, line_total, written_total, answers_seen, slowest_answer, counts_seen);
      $display("smoother_tb: patterns c c %0d, c c c c %0d, c d c %0d, c d e c %0d",
               repeat_pairs, repeat_runs4, gap_one, gap_two);
    end

    for (int index = 0; index < pair_total; index++)
      run_pair(index);
    $display("smoother_tb: %0d pairs of a decision and an event of one channel, %0d taken decision first,",
             pair_total, decision_first, " %0d event first", event_first);

    if (errors != 0)
      $fatal(1, "smoother_tb FAILED with %0d errors", errors);
    $display("smoother_tb PASSED");
    $finish;
  end

endmodule
