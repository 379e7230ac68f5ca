module pack_tb;

  localparam int  PERIOD    = 10;
  localparam int  CHANNELS  = 28;
  localparam int  DEPTH     = 8;
  localparam int  SHORTEST  = 83;        // cycles from a bit of a DS1 to its next, at least
  localparam int  LONGEST   = 53;        // longest wait of a word in the queue, derived
  localparam int  CASE_BITS = 16 * 24;   // DS1 bits of the first channel in a case
  localparam int  DRAIN     = 200;
  localparam real LINE_STEP = 140.0 / (44.736 * (1.0 + 20.0e-6));

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DUT SIGNALS
  logic [27:0]      ds1_valid = '0;
  logic [27:0]      ds1_data = '0;
  logic [1:0]       wr_valid;
  logic [1:0]       wr_ready = '0;
  logic [1:0][3:0]  wr_chan;
  logic [1:0][15:0] wr_data;

  ds1_pack dut (
    .clk,
    .rst_n,
    .scan_en   (1'b0),
    .ds1_valid,
    .ds1_data,
    .wr_valid,
    .wr_ready,
    .wr_chan,
    .wr_data
  );

  // RESULT
  int    errors = 0;
  int    words = 0;
  string first_error;

  task automatic check(logic condition, string text);
    if (!condition) begin
      errors++;
      if (first_error == "")
        first_error = text;
      if (errors <= 10)
        $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // CASES
  typedef enum int {FREE, RANDOM, BOUND} store_mode_t;

  typedef struct {
    string       name;
    real         step;           // cycles per DS3 bit
    bit          spread;         // word boundaries of the channels apart
    store_mode_t mode;
  } case_t;

  case_t cases [$] = '{
    '{"line_free",          LINE_STEP, 1'b0, FREE},
    '{"line_random",        LINE_STEP, 1'b1, RANDOM},
    '{"line_bound",         LINE_STEP, 1'b0, BOUND},
    '{"tight_random",       3.0,       1'b0, RANDOM},
    '{"tight_bound",        3.0,       1'b0, BOUND},
    '{"tight_bound_spread", 3.0,       1'b1, BOUND}
  };

  // DS3-LIKE SOURCE
  // A block is one overhead bit and 84 payload bits, payload bit j going to
  // DS2 j mod 7, and a DS2 block is one overhead bit and 48 payload bits,
  // going to the four DS1s in turn. At the line rate stuffing drops a DS2 or
  // a DS1 bit now and then, and each bit is read up to two cycles late, as
  // the input FIFO may. The tight rate of 3 cycles a bit, each bit read up to
  // a cycle late, gives the DS1s the shortest spacing.
  real write_time;
  int  last_read;
  int  next_read;
  int  ds3_pos;
  int  ds2_pos [7];
  int  skip [CHANNELS];

  function automatic int read_cycle(real at, bit line);
    int read_at;
    read_at = int'($ceil(at)) + $urandom_range(line ? 2 : 1);
    return (read_at > last_read) ? read_at : last_read + 1;
  endfunction

  // WORD MODEL
  typedef struct {
    int          chan;            // packer index
    logic [15:0] word;
    int          pushed;          // cycle in which the packer queues it
  } entry_t;

  logic [15:0] model_bits [CHANNELS];
  int          model_count [CHANNELS];
  int          last_bit [CHANNELS];
  entry_t      expected [2][$];

  int shortest_gap;
  int longest_wait;

  // One DS1 bit into the model, sent in the given cycle
  task automatic model_bit(int chan, logic data, int cycle);
    if (last_bit[chan] >= 0 && cycle - last_bit[chan] < shortest_gap)
      shortest_gap = cycle - last_bit[chan];
    last_bit[chan] = cycle;
    model_bits[chan] = {model_bits[chan][14:0], data};
    model_count[chan] = (model_count[chan] + 1) % 16;
    if (model_count[chan] == 0)
      expected[(chan / 2) % 2].push_back('{chan, model_bits[chan], cycle + 1});
  endtask

  // STORE MODEL
  // Ready is low for two cycles after each take, as the store controller's
  // registered ready is, and a store may hold it low for longer. Every word
  // is taken once it has waited the limit, and one is taken whenever the
  // queue is two words short of full.
  int taken_at [2];
  int stall [2];

  function automatic int queued_words(int k, int cycle);
    int n = 0;
    foreach (expected[k][i])
      if (expected[k][i].pushed < cycle) n++;
    return n;
  endfunction

  function automatic logic store_ready(int k, int cycle, store_mode_t mode, int limit);
    int   waited;
    int   held;
    logic ready;

    held   = queued_words(k, cycle);
    waited = (held > 0) ? cycle - expected[k][0].pushed : 0;
    ready  = (cycle - taken_at[k] > 2);
    case (mode)
      RANDOM: begin
        if (stall[k] > 0)
          stall[k]--;
        else if ($urandom_range(15) == 0)
          stall[k] = $urandom_range(limit);
        ready &= (stall[k] == 0) && ($urandom_range(3) != 0);
      end
      BOUND:   ready = 1'b0;
      default: ;
    endcase
    return ready || waited >= limit || held >= DEPTH - 2;
  endfunction

  // Checks every cycle that the queue offers what the model holds, and each take.
  task automatic check_stores(int cycle);
    entry_t head;
    int     held;

    for (int k = 0; k < 2; k++) begin
      held = queued_words(k, cycle);
      check(wr_valid[k] == (held > 0), $sformatf("store %0d: wr_valid %b with %0d words queued", k, wr_valid[k],
                                                 held));
      if (wr_valid[k] && wr_ready[k] && held > 0) begin
        head = expected[k].pop_front();
        check(wr_chan[k] == 4'({head.chan[4:2], head.chan[0]}),
              $sformatf("store %0d: took channel %0d, expected %0d (DS1 %0d of DS2 %0d)", k, wr_chan[k],
                        {head.chan[4:2], head.chan[0]}, head.chan % 4 + 1, head.chan / 4 + 1));
        check(wr_data[k] == head.word,
              $sformatf("store %0d: DS1 %0d of DS2 %0d word %h, sent %h", k, head.chan % 4 + 1, head.chan / 4 + 1,
                        wr_data[k], head.word));
        if (cycle - head.pushed > longest_wait)
          longest_wait = cycle - head.pushed;
        taken_at[k] = cycle;
        words++;
      end
    end
  endtask

  // One case from reset, then a drain with the store free
  task automatic run_case(case_t test, int limit);
    bit   sending;
    bit   line;
    int   sent;
    int   case_words;
    int   start_errors;
    int   m;
    int   chan;
    logic data;

    start_errors = errors;
    case_words = words;
    shortest_gap = 1 << 30;
    longest_wait = 0;
    ds1_valid = '0;
    wr_ready = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < CHANNELS; i++) begin
      model_bits[i] = '0;
      model_count[i] = 0;
      last_bit[i] = -1;
      skip[i] = test.spread ? $urandom_range(15) : 0;
    end
    for (int k = 0; k < 2; k++) begin
      expected[k].delete();
      taken_at[k] = -10;
      stall[k] = 0;
    end
    ds3_pos = $urandom_range(84);
    foreach (ds2_pos[j])
      ds2_pos[j] = $urandom_range(48);
    line = (test.step != 3.0);
    write_time = test.step;
    last_read = 0;
    next_read = read_cycle(write_time, line);
    sent = 0;
    sending = 1'b1;

    for (int cycle = 1; sending || expected[0].size() > 0 || expected[1].size() > 0; cycle++) begin
      @(negedge clk);
      ds1_valid = '0;

      // source
      if (sending && cycle == next_read) begin
        last_read = cycle;
        write_time += test.step;
        next_read = read_cycle(write_time, line);
        if (ds3_pos != 0 && !(line && $urandom_range(1999) == 0)) begin
          m = (ds3_pos - 1) % 7;
          if (ds2_pos[m] != 0) begin
            chan = 4 * m + (ds2_pos[m] - 1) % 4;
            if (skip[chan] > 0) begin
              skip[chan]--;
            end else if (!(line && $urandom_range(1999) == 0)) begin
              sent++;
              data = 1'($urandom_range(1));
              ds1_valid[chan] = 1'b1;
              ds1_data[chan] = data;
              model_bit(chan, data, cycle);
            end
          end
          ds2_pos[m] = (ds2_pos[m] + 1) % 49;
        end
        ds3_pos = (ds3_pos + 1) % 85;
        if (sent == CASE_BITS * CHANNELS)
          sending = 1'b0;
      end

      // store
      for (int k = 0; k < 2; k++)
        wr_ready[k] = sending ? store_ready(k, cycle, test.mode, limit) : store_ready(k, cycle, FREE, limit);
      check_stores(cycle);

      if (!sending && cycle - last_read > DRAIN) begin
        check(1'b0, $sformatf("case %s: %0d and %0d words left after the drain", test.name, expected[0].size(),
                              expected[1].size()));
        break;
      end
    end

    // what the case reached
    if (test.step == 3.0)
      check(shortest_gap == SHORTEST, $sformatf("case %s: shortest bit spacing %0d cycles, expected %0d", test.name,
                                                shortest_gap, SHORTEST));
    if (test.mode == BOUND)
      check(longest_wait == limit, $sformatf("case %s: longest wait %0d cycles, expected %0d", test.name,
                                             longest_wait, limit));
    check(words - case_words >= CASE_BITS / 16 * CHANNELS / 2, $sformatf("case %s: only %0d words", test.name,
                                                                        words - case_words));
    $display("pack_tb: case %s, %0d words, shortest bit spacing %0d cycles, longest wait %0d cycles, %s", test.name,
             words - case_words, shortest_gap, longest_wait, errors == start_errors ? "passed" : "failed");
  endtask

  // MAIN
  initial begin
    string selected;
    int    limit;
    int    ran;

    ran = 0;
    if (!$value$plusargs("case=%s", selected))
      selected = "";
    if (!$value$plusargs("wait=%d", limit))
      limit = LONGEST;

    foreach (cases[i]) begin
      if (selected != "" && selected != cases[i].name)
        continue;
      run_case(cases[i], limit);
      ran++;
    end

    if (ran == 0)
      $fatal(1, "pack_tb FAILED, no case named %s", selected);
    if (errors != 0)
      $fatal(1, "pack_tb FAILED with %0d errors, first: %s", errors, first_error);
    $display("pack_tb PASSED, %0d cases, %0d words, each word at the latest %0d cycles after it was queued", ran,
             words, limit);
    $finish;
  end

  initial begin
    #(PERIOD * 2_000_000);
    $fatal(1, "pack_tb FAILED, still running after 2000000 cycles");
  end

endmodule
