// Unit bench of the M12 frame search across DS3 losses of frame, against a twin that is reset instead.
module ds2_hold_tb;

  localparam int PERIOD = 10;
  localparam int SUBFRAME = 294;
  localparam int MFRAME = 1176;
  localparam int M3_POS = 588;

  // CLOCK AND RESETS
  // Both demultiplexers run on gated clocks, so every reset comes as a
  // falling edge of its rst_n.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic twin_rst_n = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // DUT AND TWIN
  logic       ds3_oof = 1'b0;
  logic       in_valid = 1'b0;
  logic       in_data = 1'b0;
  logic [3:0] ds1_valid;
  logic [3:0] ds1_data;
  logic       oof;
  logic [3:0] twin_valid;
  logic [3:0] twin_data;
  logic       twin_oof;

  ds2_demux dut (
    .clk,
    .rst_n,
    .scan_en   (1'b0),
    .ds3_oof,
    .in_valid,
    .in_data,
    .ds1_valid,
    .ds1_data,
    .oof
  );

  ds2_demux twin (
    .clk,
    .rst_n     (twin_rst_n),
    .scan_en   (1'b0),
    .ds3_oof   (1'b0),
    .in_valid,
    .in_data,
    .ds1_valid (twin_valid),
    .ds1_data  (twin_data),
    .oof       (twin_oof)
  );

  // RESULT
  string stream;
  int    errors = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", text);
  endtask

  function automatic string state_name(bit in_frame);
    return in_frame ? "in frame" : "out of frame";
  endfunction

  // PAIR COMPARE
  // ds1_data is compared only where ds1_valid is set. The output flop and the
  // frame position are not cleared by ds3_oof, and the packer takes data only
  // with a strobe.
  int compared = 0;

  task automatic compare(int number, string where);
    compared++;
    if (oof !== twin_oof || ds1_valid !== twin_valid || (ds1_data & ds1_valid) !== (twin_data & twin_valid))
      error($sformatf("%s segment %0d %s: oof %b ds1_valid %b ds1_data %b, the twin %b %b %b", stream, number,
                      where, oof, ds1_valid, ds1_data & ds1_valid, twin_oof, twin_valid, twin_data & twin_valid));
  endtask

  // FILES
  int bits_file;
  int expect_file;

  function automatic string next_word();
    string word;
    if ($fscanf(expect_file, "%s", word) != 1)
      return "";
    return word;
  endfunction

  function automatic bit next_number(output int value);
    return $fscanf(expect_file, "%d", value) == 1;
  endfunction

  function automatic bit next_flag(string name, output bit value);
    int number;
    if (next_word() != name || !next_number(number))
      return 1'b0;
    value = number[0];
    return 1'b1;
  endfunction

  // SEGMENT
  // The bits from the start or from a release up to the next hold, spaced by
  // zero to two idle cycles. The DUT's oof changes are compared with those of
  // a fresh framer in the model, and both demultiplexers with each other on
  // every cycle.
  int bits_total = 0;
  int frames_total = 0;
  int true_total = 0;

  task automatic run_segment(int number, int start, int length, bit want_in [$], int want_index [$]);
    bit got_in [$];
    int got_index [$];
    bit in_frame = 1'b0;
    int character;
    int position;
    int difference;
    string change;

    if (oof !== 1'b1)
      error($sformatf("%s segment %0d: oof is %b at the start", stream, number, oof));

    for (int i = 0; i < length; i++) begin
      character = $fgetc(bits_file);
      if (character != "0" && character != "1") begin
        error($sformatf("%s segment %0d: bit file ends or holds %0d at bit %0d of %0d", stream, number,
                        character, i, length));
        break;
      end
      in_valid = 1'b1;
      in_data = (character == "1");
      @(negedge clk);
      in_valid = 1'b0;
      compare(number, $sformatf("at bit %0d", i));
      if (oof === in_frame) begin
        in_frame = ~oof;
        got_in.push_back(in_frame);
        got_index.push_back(i);
      end else if (oof !== ~in_frame) begin
        error($sformatf("%s segment %0d: oof is %b at bit %0d", stream, number, oof, i));
      end
      for (int idle = 1; idle <= (i + number) % 3; idle++) begin
        @(negedge clk);
        compare(number, $sformatf("in idle cycle %0d after bit %0d", idle, i));
      end
    end
    character = $fgetc(bits_file);
    if (character != "\n")
      error($sformatf("%s segment %0d: bit file longer than %0d bits", stream, number, length));

    for (int k = 0; k < got_in.size(); k++) begin
      position = (start + got_index[k]) % MFRAME;
      change = state_name(got_in[k]);
      if (got_in[k]) begin
        frames_total++;
        if (position == M3_POS)
          true_total++;
        else
          change = $sformatf("in a false frame (M-frame position %0d)", position);
      end
      if (k >= want_in.size()) begin
        error($sformatf("%s segment %0d: %s at bit %0d, the model stays %s", stream, number, change,
                        got_index[k], state_name(~got_in[k])));
        continue;
      end
      difference = got_index[k] - want_index[k];
      if (got_in[k] != want_in[k] || difference != 0)
        error($sformatf("%s segment %0d: %s at bit %0d, the model goes %s at bit %0d", stream, number, change,
                        got_index[k], state_name(want_in[k]), want_index[k]));
      else
        $display("%s segment %0d: %s at bit %0d, model at bit %0d", stream, number, change, got_index[k],
                 want_index[k]);
    end
    for (int k = got_in.size(); k < want_in.size(); k++)
      error($sformatf("%s segment %0d: the model goes %s at bit %0d, the DUT does not", stream, number,
                      state_name(want_in[k]), want_index[k]));

    bits_total += length;
  endtask

  // HOLD
  // ds3_oof holds the DUT where rst_n holds the twin, and no bits come to
  // either. The bits dropped with the outage are already missing from the
  // bit file. After the release the next bit comes at once or after one or
  // two idle cycles.
  int holds = 0;
  int hold_cycles = 0;
  int short_holds = 0;
  int dropped_total = 0;
  int held_hunting = 0;
  int held_tracking = 0;
  int held_located = 0;
  int held_slow = 0;
  int held_in_frame = 0;
  int aligned_tracking = 0;

  task automatic run_hold(int number, int cycles, int dropped, string state, bit want [5]);
    bit got [5];

    // DUT state against the model's
    // c_clean counts only while tracking, since ds3_oof leaves it as it was
    // and every take sets it.
    got = '{dut.hunting, dut.tracking, dut.m_found, dut.c_clean, dut.in_frame};
    if (got[0] != want[0] || got[1] != want[1] || got[2] != want[2] || got[4] != want[4]
        || (got[1] && got[3] != want[3]))
      error($sformatf("%s segment %0d: hunting tracking m_found c_clean in_frame are %b%b%b%b%b at the %s hold, the model's %b%b%b%b%b",
                      stream, number, got[0], got[1], got[2], got[3], got[4], state, want[0], want[1], want[2],
                      want[3], want[4]));
    if (got[4])
      held_in_frame++;
    else if (got[1] && !got[2])
      held_tracking++;
    else if (got[1] && got[3])
      held_located++;
    else if (got[1])
      held_slow++;
    else
      held_hunting++;
    if (got[1] && (dropped - cycles) % SUBFRAME == 0)
      aligned_tracking++;

    ds3_oof = 1'b1;
    twin_rst_n = 1'b0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (oof !== 1'b1 || ds1_valid !== 4'b0)
        error($sformatf("%s segment %0d: oof %b ds1_valid %b in cycle %0d of the hold", stream, number, oof,
                        ds1_valid, cycle));
    end
    ds3_oof = 1'b0;
    twin_rst_n = 1'b1;
    for (int idle = 1; idle <= number % 3; idle++) begin
      @(negedge clk);
      compare(number + 1, $sformatf("in idle cycle %0d after the release", idle));
    end

    holds++;
    hold_cycles += cycles;
    short_holds += (cycles <= 2);
    dropped_total += dropped;
  endtask

  // MAIN
  initial begin
    string path;
    string word;
    string state;
    int    number;
    int    start;
    int    length;
    int    index;
    int    cycles;
    int    dropped;
    int    segments;
    bit    flags [5];
    bit    want_in [$];
    int    want_index [$];

    if (!$value$plusargs("stream=%s", path))
      $fatal(1, "ds2_hold_tb FAILED, no +stream=PATH given");
    stream = path;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") begin
        stream = path.substr(i + 1, path.len() - 1);
        break;
      end
    bits_file = $fopen({path, ".bits"}, "r");
    expect_file = $fopen({path, ".expect"}, "r");
    if (bits_file == 0 || expect_file == 0)
      $fatal(1, "ds2_hold_tb FAILED, cannot read %s.bits and %s.expect", path, path);

    segments = 0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    twin_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    twin_rst_n = 1'b1;
    @(negedge clk);

    forever begin
      word = next_word();
      if (word == "")
        break;
      if (word != "segment" || !next_number(number) || next_word() != "start" || !next_number(start)
          || next_word() != "bits" || !next_number(length) || length <= 0)
        $fatal(1, "ds2_hold_tb FAILED, unreadable segment line after %0d segments in %s.expect", segments, path);
      want_in.delete();
      want_index.delete();
      forever begin
        word = next_word();
        if (word == "end" || word == "hold")
          break;
        if ((word != "in" && word != "out") || !next_number(index))
          $fatal(1, "ds2_hold_tb FAILED, unreadable event '%s' in segment %0d of %s.expect", word, number, path);
        want_in.push_back(word == "in");
        want_index.push_back(index);
      end
      run_segment(number, start, length, want_in, want_index);
      segments++;
      if (word == "end")
        break;
      if (!next_number(cycles) || cycles <= 0 || next_word() != "drop" || !next_number(dropped)
          || next_word() != "state" || $fscanf(expect_file, "%s", state) != 1
          || !next_flag("hunting", flags[0]) || !next_flag("tracking", flags[1]) || !next_flag("m_found", flags[2])
          || !next_flag("c_clean", flags[3]) || !next_flag("in_frame", flags[4]))
        $fatal(1, "ds2_hold_tb FAILED, unreadable hold after segment %0d of %s.expect", number, path);
      run_hold(number, cycles, dropped, state, flags);
    end
    if (word != "end")
      error($sformatf("%s: the expect file ends without end", stream));
    if ($fgetc(bits_file) != -1)
      error($sformatf("%s: bit file holds more segments than %0d", stream, segments));
    if (holds == 0 || short_holds == 0)
      error($sformatf("%s: %0d holds, %0d of one or two cycles", stream, holds, short_holds));
    if (true_total == 0)
      error($sformatf("%s: no true frame", stream));

    $display("%s: holds while hunting %0d, tracking %0d, located %0d, slow %0d, in frame %0d, tracking with the frame counters kept on the stream %0d",
             stream, held_hunting, held_tracking, held_located, held_slow, held_in_frame, aligned_tracking);
    if (errors != 0)
      $fatal(1, "ds2_hold_tb FAILED on %s with %0d errors", stream, errors);
    $display("ds2_hold_tb PASSED on %s, %0d holds (%0d of one or two cycles, %0d cycles in all), %0d bits with %0d dropped, %0d frames (%0d true), %0d cycles compared with the twin",
             stream, holds, short_holds, hold_cycles, bits_total, dropped_total, frames_total, true_total, compared);
    $finish;
  end

endmodule
