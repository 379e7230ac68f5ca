module es_ctrl_tb #(
  parameter int STORE = 3
);

  import haramosh_pkg::*;

  localparam int PERIOD   = 10;
  localparam int CHANNELS = 14;
  localparam int SETTLE   = 6;                  // cycles for an event and a slip to show
  localparam int WAIT_LIMIT = 100;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DUT SIGNALS
  logic              wr_valid = 1'b0;
  logic              wr_ready;
  logic [3:0]        wr_chan = '0;
  logic [15:0]       wr_data = '0;
  logic              fetch_valid = 1'b0;
  logic [3:0]        fetch_chan = '0;
  logic [3:0]        fetch_count = '0;
  logic [7:0]        fetch_bits;
  logic              ev_valid;
  logic [1:0]        ev_type;
  logic              ev_active;
  logic [3:0]        ev_chan;
  logic [FILL_W-1:0] ev_fill;
  logic              slip_valid;
  logic [6:0]        slip_chan;
  logic              busy;
  logic              a_men;
  logic              a_wen;
  logic [7:0]        a_addr;
  logic [15:0]       a_din;
  logic              b_men;
  logic              b_ren;
  logic [7:0]        b_addr;
  logic [15:0]       b_dout;
  logic [15:0]       a_dout;

  es_ctrl #(.STORE(STORE)) dut (
    .clk,
    .port_rst_n  (rst_n),
    .bus_rst_n   (rst_n),
    .scan_en     (1'b0),
    .wr_valid,
    .wr_ready,
    .wr_chan,
    .wr_data,
    .fetch_valid,
    .fetch_chan,
    .fetch_count,
    .fetch_bits,
    .ev_valid,
    .ev_type,
    .ev_active,
    .ev_chan,
    .ev_fill,
    .ev_room     (1'b1),
    .slip_valid,
    .slip_chan,
    .slip_ready  (1'b1),
    .busy,
    .a_men,
    .a_wen,
    .a_addr,
    .a_din,
    .b_men,
    .b_ren,
    .b_addr,
    .b_dout
  );

  sram_es u_mem (
    .clk,
    .rst_n,
    .bist_en     (1'b0),
    .a_men,
    .a_wen,
    .a_addr,
    .a_din,
    .b_men,
    .b_ren,
    .b_addr,
    .b_dout,
    .a_bist_men  (1'b0),
    .a_bist_wen  (1'b0),
    .a_bist_ren  (1'b0),
    .a_bist_addr (8'd0),
    .a_bist_din  (16'd0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (8'd0),
    .b_bist_din  (16'd0),
    .a_dout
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
        $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // EVENT AND SLIP MONITOR
  // Both are registered outputs, so they are sampled at the falling edge.
  typedef struct packed {
    logic [1:0]        kind;
    logic              active;
    logic [3:0]        chan;
    logic [FILL_W-1:0] fill;
  } event_t;

  event_t events [$];
  int     slips [$];
  int     reads [$];                            // port B addresses

  always @(negedge clk) begin
    if (rst_n && ev_valid)
      events.push_back('{ev_type, ev_active, ev_chan, ev_fill});
    if (rst_n && slip_valid)
      slips.push_back(int'(slip_chan));
    if (rst_n && b_men)
      reads.push_back(int'(b_addr));
  end

  // CHANNEL NUMBERING
  // The inverse is the numbering of the top level, so that each checks the other.
  function automatic logic [6:0] channel_of(int sc);
    return 7'((STORE / 2) * 28 + (sc / 2) * 4 + (STORE % 2) * 2 + sc % 2);
  endfunction

  function automatic int store_of(int chan);
    return 2 * (chan / 28) + (chan % 4) / 2;
  endfunction

  function automatic int store_channel_of(int chan);
    return (chan % 28) / 4 * 2 + chan % 2;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      EV_WRITE: return "write";
      EV_READ:  return "read";
      EV_CLEAR: return "clear";
      default:  return "unknown";
    endcase
  endfunction

  // STORE MODEL
  // Unread bits from the top down, the first bit of a word being bit 15.
  logic [255:0] model_bits [CHANNELS];
  int       model_fill [CHANNELS];
  bit       model_run [CHANNELS];
  int       model_word [CHANNELS];           // word the next write goes to
  int       model_read [CHANNELS];           // read position in bits
  int       model_slips [CHANNELS];
  string    step;

  function automatic int fill_of(int sc);
    return model_fill[sc];
  endfunction

  // Compares the events and slips of one access with the model's.
  task automatic expect_outcome(int sc, bit has_event, logic [1:0] kind, bit active, int fill, bit slip);
    event_t got;

    repeat (SETTLE) @(negedge clk);
    if (has_event) begin
      check(events.size() == 1, $sformatf("%s: %0d events, one %s event expected", step, events.size(), kind_name(kind)));
      if (events.size() > 0) begin
        got = events.pop_front();
        check(got.kind == kind && got.active == active && int'(got.chan) == sc && int'(got.fill) == fill,
              $sformatf("%s: %s event, active %b, store channel %0d, fill %0d; expected %s, %b, %0d, %0d", step,
                        kind_name(got.kind), got.active, got.chan, got.fill, kind_name(kind), active, sc, fill));
      end
    end else begin
      check(events.size() == 0, $sformatf("%s: %0d events, none expected", step, events.size()));
    end
    check(slips.size() == int'(slip), $sformatf("%s: %0d slips, %0d expected", step, slips.size(), slip));
    foreach (slips[i])
      check(slips[i] == int'(channel_of(sc)), $sformatf("%s: slip of channel %0d", step, slips[i]));
    events.delete();
    slips.delete();
  endtask

  // Word write on the model
  function automatic void model_write(int sc, logic [15:0] data, output bit over, output bit start);
    over = fill_of(sc) > ES_BITS - 16;
    if (over) begin
      model_fill[sc] = 0;
      model_run[sc] = 1'b0;
      model_slips[sc]++;
      model_read[sc] = 16 * model_word[sc];
    end
    model_word[sc] = (model_word[sc] + 1) % ES_DEPTH;
    model_bits[sc][255 - model_fill[sc] -: 16] = data;
    model_fill[sc] += 16;
    start = !model_run[sc] && fill_of(sc) >= ES_HALF;
    if (start)
      model_run[sc] = 1'b1;
  endfunction

  // Fetch on the model, with the bits it must return
  function automatic logic [7:0] model_fetch(int sc, int count, output bit under);
    logic [7:0] want;

    want = '1;
    under = model_run[sc] && count > fill_of(sc);
    if (under) begin
      model_fill[sc] = 0;
      model_run[sc] = 1'b0;
      model_slips[sc]++;
      model_read[sc] = 16 * model_word[sc];
    end else if (model_run[sc]) begin
      for (int i = 0; i < count; i++)
        want[7 - i] = model_bits[sc][255 - i];
      model_bits[sc] = model_bits[sc] << count;
      model_fill[sc] -= count;
      model_read[sc] = (model_read[sc] + count) % ES_BITS;
    end
    return want;
  endfunction

  // The same bits read from the memory model, for a fetch that takes them.
  function automatic logic [7:0] stored_bits(int sc, int position, int count);
    logic [31:0] pair;
    int          word;

    word = position / 16;
    pair = {u_mem.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[sc * ES_DEPTH + word],
            u_mem.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[sc * ES_DEPTH + (word + 1) % ES_DEPTH]};
    pair = pair << (position % 16);
    return pair[31:24] | (8'hff >> count);
  endfunction

  // Compares the events and slips of a write beside a fetch, in order.
  task automatic expect_events(event_t want [$], int want_slips [$]);
    event_t got;

    repeat (SETTLE) @(negedge clk);
    check(events.size() == want.size(), $sformatf("%s: %0d events, %0d expected", step, events.size(), want.size()));
    foreach (want[i]) begin
      if (i < events.size()) begin
        got = events[i];
        check(got == want[i],
              $sformatf("%s: event %0d is %s, active %b, store channel %0d, fill %0d; expected %s, %b, %0d, %0d",
                        step, i, kind_name(got.kind), got.active, got.chan, got.fill, kind_name(want[i].kind),
                        want[i].active, want[i].chan, want[i].fill));
      end
    end
    // Slips pending together leave lowest store channel first.
    want_slips.sort();
    check(slips == want_slips, $sformatf("%s: slips %p, expected %p", step, slips, want_slips));
    events.delete();
    slips.delete();
  endtask

  // ACCESSES
  task automatic write_word(int sc, logic [15:0] data);
    int waited = 0;
    bit over;
    bit start;

    @(negedge clk);
    while (!wr_ready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(wr_ready, $sformatf("%s: wr_ready low for %0d cycles", step, WAIT_LIMIT));
    wr_valid = 1'b1;
    wr_chan = 4'(sc);
    wr_data = data;
    @(negedge clk);
    wr_valid = 1'b0;

    model_write(sc, data, over, start);
    expect_outcome(sc, 1'b1, (over || start) ? EV_CLEAR : EV_WRITE, model_run[sc], fill_of(sc), over);
  endtask

  // The answer must show in cycle FETCH_LAT and all ones in the cycles around
  // it. The channel and count change after the request, as they do with the
  // fetches of the other stores, so the pipeline must carry its own count.
  task automatic fetch(int sc, int count);
    logic [7:0] want;
    logic [7:0] stored;
    logic [7:0] expected;
    bit         under;
    bit         takes;
    int         words [$];

    @(negedge clk);
    check(!busy, $sformatf("%s: store busy", step));
    takes = model_run[sc] && count > 0 && count <= fill_of(sc);
    if (takes) begin
      words.push_back(sc * ES_DEPTH + model_read[sc] / 16);
      if (model_read[sc] % 16 + count > 16)
        words.push_back(sc * ES_DEPTH + (model_read[sc] / 16 + 1) % ES_DEPTH);
      stored = stored_bits(sc, model_read[sc], count);
    end
    reads.delete();
    fetch_valid = 1'b1;
    fetch_chan = 4'(sc);
    fetch_count = 4'(count);

    want = model_fetch(sc, count, under);
    if (takes)
      check(stored == want, $sformatf("%s: the model holds %08b for %0d bits, the memory %08b", step, want, count,
                                      stored));

    for (int n = 1; n <= FETCH_LAT + 1; n++) begin
      @(negedge clk);
      fetch_valid = 1'b0;
      fetch_chan = 4'($urandom_range(CHANNELS - 1));
      fetch_count = 4'($urandom_range(8));
      expected = (n == FETCH_LAT) ? want : 8'hff;
      check(fetch_bits === expected, $sformatf("%s: fetch of %0d bits shows %08b in cycle %0d, expected %08b", step,
                                               count, fetch_bits, n, expected));
    end
    check(reads == words, $sformatf("%s: fetch of %0d bits read addresses %p, expected %p", step, count, reads, words));
    expect_outcome(sc, takes || under, under ? EV_CLEAR : EV_READ, model_run[sc], fill_of(sc), under);
  endtask

  // A write and a fetch in one cycle. The fetch is applied first, and the
  // write event is held behind the fetch event.
  task automatic write_with_fetch(int write_sc, logic [15:0] data, int fetch_sc, int count);
    int         waited = 0;
    logic [7:0] want;
    bit         under;
    bit         over;
    bit         start;
    event_t     expected [$];
    int         expected_slips [$];

    @(negedge clk);
    while (!wr_ready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(wr_ready, $sformatf("%s: wr_ready low for %0d cycles", step, WAIT_LIMIT));
    check(!busy, $sformatf("%s: store busy", step));
    wr_valid = 1'b1;
    wr_chan = 4'(write_sc);
    wr_data = data;
    fetch_valid = 1'b1;
    fetch_chan = 4'(fetch_sc);
    fetch_count = 4'(count);
    @(negedge clk);
    wr_valid = 1'b0;
    fetch_valid = 1'b0;

    want = model_fetch(fetch_sc, count, under);
    if ((model_run[fetch_sc] && count > 0) || under)
      expected.push_back('{under ? EV_CLEAR : EV_READ, model_run[fetch_sc], 4'(fetch_sc), FILL_W'(fill_of(fetch_sc))});
    if (under)
      expected_slips.push_back(int'(channel_of(fetch_sc)));
    model_write(write_sc, data, over, start);
    expected.push_back('{(over || start) ? EV_CLEAR : EV_WRITE, model_run[write_sc], 4'(write_sc),
                         FILL_W'(fill_of(write_sc))});
    if (over)
      expected_slips.push_back(int'(channel_of(write_sc)));

    repeat (FETCH_LAT - 1) @(negedge clk);
    check(fetch_bits === want, $sformatf("%s: fetch of %0d bits gave %08b, expected %08b", step, count, fetch_bits,
                                         want));
    expect_events(expected, expected_slips);
  endtask

  // Counts that cross word boundaries in every way
  int counts [11] = '{8, 3, 8, 5, 8, 1, 7, 8, 2, 6, 4};
  int next_count = 0;
  int next_word = 'h1357;

  function automatic logic [15:0] new_word();
    next_word = (next_word * 75 + 74) % 65537;
    return 16'(next_word);
  endfunction

  task automatic drain(int sc, int bits);
    int count;
    while (bits > 0) begin
      count = counts[next_count % 11] < bits ? counts[next_count % 11] : bits;
      next_count++;
      fetch(sc, count);
      bits -= count;
    end
  endtask

  // Empty and running, with the read position at the start of word k
  task automatic empty_at(int sc, int k);
    int word;

    while (!model_run[sc])
      write_word(sc, new_word());
    drain(sc, fill_of(sc));
    word = 0;
    while (model_read[sc] != 16 * k && word < ES_DEPTH) begin
      write_word(sc, new_word());
      drain(sc, 16);
      word++;
    end
  endtask

  // RESET
  // The clear sweep gives one clear event for each store channel.
  task automatic reset_store();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int sc = 0; sc < CHANNELS; sc++) begin
      model_fill[sc] = 0;
      model_run[sc] = 1'b0;
      model_word[sc] = 0;
      model_read[sc] = 0;
      model_slips[sc] = 0;
    end
    wait (!busy);
    repeat (SETTLE) @(negedge clk);
    check(events.size() == CHANNELS, $sformatf("reset: %0d clear events", events.size()));
    foreach (events[i])
      check(events[i].kind == EV_CLEAR && int'(events[i].chan) == i && events[i].fill == 0 && !events[i].active,
            $sformatf("reset: event %0d is %s for store channel %0d", i, kind_name(events[i].kind), events[i].chan));
    check(slips.size() == 0, "reset: slips");
    events.delete();
    slips.delete();
  endtask

  // CASES
  // From an empty store at read position 16 k, 12 words fill it to 192 bits
  // without a slip. Then either 192 bits drain it without a slip and one
  // more bit underflows, or a 13th word overflows.
  task automatic fill_from(int sc, int k, string what);
    reset_store();
    step = $sformatf("channel %0d from bit %0d, %s, setup", sc, 16 * k, what);
    empty_at(sc, k);
    check(model_read[sc] == 16 * k && fill_of(sc) == 0 && model_run[sc],
          $sformatf("%s: not empty at bit %0d", step, 16 * k));
    for (int w = 1; w <= ES_DEPTH; w++) begin
      step = $sformatf("channel %0d from bit %0d, %s, word %0d", sc, 16 * k, what, w);
      write_word(sc, new_word());
    end
    check(model_slips[sc] == 0 && fill_of(sc) == ES_BITS, $sformatf("%s: model not full", step));
  endtask

  task automatic drain_case(int sc, int k);
    fill_from(sc, k, "drain");
    step = $sformatf("channel %0d from bit %0d, drain", sc, 16 * k);
    drain(sc, ES_BITS);
    check(model_slips[sc] == 0 && fill_of(sc) == 0, $sformatf("%s: model not empty", step));
    step = $sformatf("channel %0d from bit %0d, read past empty", sc, 16 * k);
    fetch(sc, 1 + k % 8);
    check(model_slips[sc] == 1, $sformatf("%s: model counted no underflow", step));
  endtask

  // The kept word is read first once the channel runs again.
  task automatic overflow_case(int sc, int k);
    fill_from(sc, k, "overflow");
    step = $sformatf("channel %0d from bit %0d, overflowing word", sc, 16 * k);
    write_word(sc, new_word());
    check(model_slips[sc] == 1 && fill_of(sc) == 16, $sformatf("%s: model counted no overflow", step));
    step = $sformatf("channel %0d from bit %0d, after the overflow", sc, 16 * k);
    empty_at(sc, (k + 6) % ES_DEPTH);
  endtask

  // Writes beside a fetch event: one that starts its channel, one that
  // overflows, and a write and a fetch on one channel, with and without an
  // underflow. Each write event is held behind the fetch event.
  task automatic held_case(int write_sc, int fetch_sc);
    string name;

    name = $sformatf("write on %0d beside a fetch on %0d", write_sc, fetch_sc);
    reset_store();
    step = $sformatf("%s, setup", name);
    while (!model_run[fetch_sc])
      write_word(fetch_sc, new_word());
    while (fill_of(write_sc) < ES_HALF - 16)
      write_word(write_sc, new_word());

    step = $sformatf("%s, starting its channel", name);
    write_with_fetch(write_sc, new_word(), fetch_sc, 3);
    check(model_run[write_sc], $sformatf("%s: model did not start", step));

    step = $sformatf("%s, setup for the overflow", name);
    while (fill_of(write_sc) < ES_BITS)
      write_word(write_sc, new_word());
    step = $sformatf("%s, overflowing", name);
    write_with_fetch(write_sc, new_word(), fetch_sc, 8);
    check(model_slips[write_sc] == 1 && !model_run[write_sc], $sformatf("%s: model counted no overflow", step));

    step = $sformatf("%s, both on %0d", name, fetch_sc);
    write_with_fetch(fetch_sc, new_word(), fetch_sc, 5);
    step = $sformatf("%s, both on %0d past empty", name, fetch_sc);
    drain(fetch_sc, fill_of(fetch_sc) - 2);
    write_with_fetch(fetch_sc, new_word(), fetch_sc, 5);
    check(model_slips[fetch_sc] == 1 && fill_of(fetch_sc) == 16, $sformatf("%s: model counted no underflow", step));
    step = $sformatf("%s, reading the kept word", name);
    empty_at(fetch_sc, 0);
  endtask

  // Every count from 0 to 8, the 8-bit fetches once inside a word and twice
  // across a boundary, and a fetch of nothing at empty, which must not slip.
  // The first bit of each fetch is a 0, so that an answer in the wrong cycle
  // cannot pass for all ones.
  int latency_counts [12] = '{1, 2, 0, 8, 8, 3, 4, 5, 6, 7, 0, 8};

  task automatic latency_case(int sc);
    logic [ES_HALF-1:0] image;
    int                 position = 0;

    reset_store();
    step = $sformatf("fetch counts on channel %0d, refill", sc);
    fetch(sc, 0);
    fetch(sc, 8);

    for (int w = 0; w < ES_HALF / 16; w++)
      image[ES_HALF - 1 - 16 * w -: 16] = new_word();
    foreach (latency_counts[i]) begin
      image[ES_HALF - 1 - position] = 1'b0;
      position += latency_counts[i];
    end
    step = $sformatf("fetch counts on channel %0d, setup", sc);
    for (int w = 0; w < ES_HALF / 16; w++)
      write_word(sc, image[ES_HALF - 1 - 16 * w -: 16]);
    check(model_run[sc], $sformatf("%s: model not running", step));

    foreach (latency_counts[i]) begin
      step = $sformatf("fetch %0d on channel %0d, %0d bits from bit %0d", i, sc, latency_counts[i], model_read[sc]);
      check(model_bits[sc][255] == 1'b0, $sformatf("%s: first bit is not a 0", step));
      fetch(sc, latency_counts[i]);
    end

    step = $sformatf("fetch counts on channel %0d, at empty", sc);
    drain(sc, fill_of(sc));
    fetch(sc, 0);
    check(model_slips[sc] == 0 && model_run[sc], $sformatf("%s: model slipped on a fetch of nothing", step));
    fetch(sc, 1);
    check(model_slips[sc] == 1, $sformatf("%s: model counted no underflow", step));
  endtask

  // Read positions at the wrap of the write pointer: word 11 with 16 and 192
  // bits stored and word 3 with 192. A fetch of 8 bits at the point and one
  // to the offset are followed by a fetch of 8 across the next boundary. At
  // word 11 with 192 bits it reads word 11 and then word 0, and at word 3
  // both its addresses wrap below word 0. From 16 bits a write first takes
  // the pointer from word 11 to word 0, where both addresses wrap as well.
  int wrap_words [3] = '{11, 11, 3};
  int wrap_bits [3]  = '{16, ES_BITS, ES_BITS};

  task automatic wrap_case(int sc, int word, int bits, int offset);
    string name;

    name = $sformatf("channel %0d, write pointer %0d with %0d bits, offset %0d", sc, word, bits, offset);
    reset_store();
    step = $sformatf("%s, setup", name);
    empty_at(sc, (word - bits / 16 + ES_DEPTH) % ES_DEPTH);
    while (fill_of(sc) < bits)
      write_word(sc, new_word());
    check(model_word[sc] == word && fill_of(sc) == bits, $sformatf("%s: model not at the point", step));
    check(int'(dut.wptr[sc]) == word && int'(dut.fill[sc]) == bits,
          $sformatf("%s: store at word %0d with %0d bits", step, dut.wptr[sc], dut.fill[sc]));

    step = $sformatf("%s, at the point", name);
    fetch(sc, 8);
    step = $sformatf("%s, to the offset", name);
    fetch(sc, offset - 8);
    if (fill_of(sc) < 8) begin
      step = $sformatf("%s, write at the wrap", name);
      write_word(sc, new_word());
      check(int'(dut.wptr[sc]) == (word + 1) % ES_DEPTH, $sformatf("%s: store at word %0d", step, dut.wptr[sc]));
    end

    step = $sformatf("%s, across the boundary", name);
    check(model_read[sc] % 16 + 8 > 16, $sformatf("%s: read position %0d does not cross", step, model_read[sc]));
    fetch(sc, 8);
    step = $sformatf("%s, drain", name);
    drain(sc, fill_of(sc));
  endtask

  // Every store channel underflows and then overflows, and each slip names
  // its global channel. Then an underflow and an overflow at once, either
  // way round between the first and the last store channel.
  task automatic slip_case();
    string name;
    int    chan;

    reset_store();
    for (int sc = 0; sc < CHANNELS; sc++) begin
      chan = int'(channel_of(sc));
      name = $sformatf("store %0d channel %0d (channel %0d)", STORE, sc, chan);
      check(store_of(chan) == STORE && store_channel_of(chan) == sc,
            $sformatf("%s: the top level numbers it store %0d channel %0d", name, store_of(chan),
                      store_channel_of(chan)));
      step = $sformatf("%s, setup", name);
      while (!model_run[sc])
        write_word(sc, new_word());
      drain(sc, fill_of(sc) - 3);
      step = $sformatf("%s, underflow", name);
      fetch(sc, 8);
      step = $sformatf("%s, setup for the overflow", name);
      while (fill_of(sc) < ES_BITS)
        write_word(sc, new_word());
      step = $sformatf("%s, overflow", name);
      write_word(sc, new_word());
      check(model_slips[sc] == 2, $sformatf("%s: model counted %0d slips", step, model_slips[sc]));
    end

    for (int turn = 0; turn < 2; turn++) begin
      int low_sc;
      int high_sc;
      int under_sc;
      int over_sc;

      low_sc = 0;
      high_sc = CHANNELS - 1;
      under_sc = turn == 0 ? low_sc : high_sc;
      over_sc = turn == 0 ? high_sc : low_sc;
      name = $sformatf("store %0d, underflow of channel %0d beside an overflow of channel %0d", STORE,
                       channel_of(under_sc), channel_of(over_sc));
      step = $sformatf("%s, setup", name);
      while (!model_run[under_sc])
        write_word(under_sc, new_word());
      drain(under_sc, fill_of(under_sc) - 5);
      while (fill_of(over_sc) < ES_BITS)
        write_word(over_sc, new_word());
      step = name;
      write_with_fetch(over_sc, new_word(), under_sc, 8);
      check(!model_run[under_sc] && !model_run[over_sc], $sformatf("%s: model did not slip both", step));
    end
  endtask

  // MAIN
  int channels [3] = '{0, 6, CHANNELS - 1};
  localparam int HELD_CASES = 2;
  int failed = 0;
  int cases = 0;

  task automatic end_case();
    cases++;
    if (first_error != "") begin
      failed++;
      $display("es_ctrl_tb: case failed, first error: %s", first_error);
    end
    first_error = "";
  endtask

  initial begin
    #(PERIOD * 400000);
    $fatal(1, "es_ctrl_tb FAILED, still running after 400000 cycles");
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    reset_store();

    // A refilling channel reads all ones and keeps its bits
    step = "refill";
    write_word(1, 16'h0000);
    fetch(1, 8);
    end_case();

    foreach (channels[n])
      for (int k = 0; k < ES_DEPTH; k++)
        for (int overflow = 0; overflow < 2; overflow++) begin
          if (overflow)
            overflow_case(channels[n], k);
          else
            drain_case(channels[n], k);
          end_case();
        end

    for (int n = 0; n < HELD_CASES; n++) begin
      held_case(channels[n], channels[n + 1]);
      end_case();
    end

    foreach (channels[n]) begin
      latency_case(channels[n]);
      end_case();
    end

    foreach (channels[n])
      foreach (wrap_words[p])
        for (int offset = 9; offset < 16; offset++) begin
          wrap_case(channels[n], wrap_words[p], wrap_bits[p], offset);
          end_case();
        end

    slip_case();
    end_case();

    if (errors != 0)
      $fatal(1, "es_ctrl_tb FAILED with %0d errors, %0d of %0d cases, store %0d", errors, failed, cases, STORE);
    $display("es_ctrl_tb PASSED, store %0d, %0d cases on channels %0d, %0d and %0d, %0d with a write beside a fetch,",
             STORE, cases, channels[0], channels[1], channels[2], HELD_CASES,
             " %0d of fetch counts, %0d at the wrap of the write pointer, one of slips", $size(channels),
             $size(channels) * $size(wrap_words) * 7);
    $finish;
  end

endmodule
