// Unit bench of the M12 frame search, compared hunt by hunt with the bit-level model.
module ds2_demux_tb;

  localparam int PERIOD = 10;
  localparam int MFRAME = 1176;
  localparam int M3_POS = 588;   // M-frame position of the bit that puts a true frame in frame

  // Bits from the model's step that changes its in-frame state to the bit
  // whose edge changes oof. oof is the inverse of the in-frame flop, and that
  // flop is written by the edge that takes the same bit, so the two agree to
  // the bit and the bench allows no tolerance.
  localparam int LATENCY = 0;

  // CLOCK AND RESET
  // The framer's flops run on the gated clock, so reset must come as a
  // falling edge of rst_n, and rst_n starts high.
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // DUT SIGNALS
  logic       in_valid = 1'b0;
  logic       in_data = 1'b0;
  logic [3:0] ds1_valid;
  logic [3:0] ds1_data;
  logic       oof;

  ds2_demux dut (
    .clk,
    .rst_n,
    .scan_en   (1'b0),
    .ds3_oof   (1'b0),
    .in_valid,
    .in_data,
    .ds1_valid,
    .ds1_data,
    .oof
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

  // HUNT
  // The DUT is reset before every hunt, as the model starts a fresh framer.
  // Bits are spaced by zero to two idle cycles, so the gated clock also sees
  // back-to-back bits.
  int hunts = 0;
  int bits_total = 0;
  int frames_total = 0;
  int false_total = 0;

  task automatic run_hunt(int number, int start, int length, bit want_in [$], int want_index [$]);
    bit got_in [$];
    int got_index [$];
    bit in_frame = 1'b0;
    int character;
    int position;
    int difference;
    string change;

    in_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (oof !== 1'b1)
      error($sformatf("%s hunt %0d: oof is %b after reset", stream, number, oof));

    for (int i = 0; i < length; i++) begin
      character = $fgetc(bits_file);
      if (character != "0" && character != "1") begin
        error($sformatf("%s hunt %0d: bit file ends or holds %0d at bit %0d of %0d", stream, number, character,
                        i, length));
        break;
      end
      in_valid = 1'b1;
      in_data = (character == "1");
      @(negedge clk);
      in_valid = 1'b0;
      if (oof === in_frame) begin
        in_frame = ~oof;
        got_in.push_back(in_frame);
        got_index.push_back(i);
      end else if (oof !== ~in_frame) begin
        error($sformatf("%s hunt %0d: oof is %b at bit %0d", stream, number, oof, i));
      end
      repeat ((i + number) % 3) @(negedge clk);
      if (oof !== ~in_frame)
        error($sformatf("%s hunt %0d: oof changed between bits %0d and %0d", stream, number, i, i + 1));
    end
    character = $fgetc(bits_file);
    if (character != "\n")
      error($sformatf("%s hunt %0d: bit file longer than %0d bits", stream, number, length));

    // every change of oof against the model's
    for (int k = 0; k < got_in.size(); k++) begin
      position = (start + got_index[k]) % MFRAME;
      change = state_name(got_in[k]);
      if (got_in[k]) begin
        frames_total++;
        if (position != M3_POS) begin
          false_total++;
          change = $sformatf("in a false frame (M-frame position %0d)", position);
        end
      end
      if (k >= want_in.size()) begin
        error($sformatf("%s hunt %0d: %s at bit %0d, the model stays %s", stream, number, change, got_index[k],
                        state_name(~got_in[k])));
        continue;
      end
      difference = got_index[k] - (want_index[k] + LATENCY);
      if (got_in[k] != want_in[k])
        error($sformatf("%s hunt %0d: %s at bit %0d, the model goes %s at bit %0d", stream, number, change,
                        got_index[k], state_name(want_in[k]), want_index[k]));
      else if (difference < 0)
        error($sformatf("%s hunt %0d: %s at bit %0d, %0d bits before the model at bit %0d", stream, number,
                        change, got_index[k], -difference, want_index[k]));
      else if (difference > 0)
        error($sformatf("%s hunt %0d: %s at bit %0d, %0d bits after the model at bit %0d", stream, number,
                        change, got_index[k], difference, want_index[k]));
      else
        $display("%s hunt %0d: %s at bit %0d, model at bit %0d", stream, number, change, got_index[k],
                 want_index[k]);
    end
    for (int k = got_in.size(); k < want_in.size(); k++)
      error($sformatf("%s hunt %0d: the model goes %s at bit %0d, the DUT does not", stream, number,
                      state_name(want_in[k]), want_index[k]));

    hunts++;
    bits_total += length;
  endtask

  // MAIN
  initial begin
    string path;
    string word;
    int    number;
    int    start;
    int    length;
    int    index;
    bit    want_in [$];
    int    want_index [$];

    if (!$value$plusargs("stream=%s", path))
      $fatal(1, "ds2_demux_tb FAILED, no +stream=PATH given");
    stream = path;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") begin
        stream = path.substr(i + 1, path.len() - 1);
        break;
      end
    bits_file = $fopen({path, ".bits"}, "r");
    expect_file = $fopen({path, ".expect"}, "r");
    if (bits_file == 0 || expect_file == 0)
      $fatal(1, "ds2_demux_tb FAILED, cannot read %s.bits and %s.expect", path, path);

    repeat (3) @(negedge clk);
    forever begin
      word = next_word();
      if (word == "")
        break;
      if (word != "hunt" || !next_number(number) || next_word() != "start" || !next_number(start)
          || next_word() != "bits" || !next_number(length) || length <= 0)
        $fatal(1, "ds2_demux_tb FAILED, unreadable hunt line after %0d hunts in %s.expect", hunts, path);
      want_in.delete();
      want_index.delete();
      forever begin
        word = next_word();
        if (word == "end")
          break;
        if ((word != "in" && word != "out") || !next_number(index))
          $fatal(1, "ds2_demux_tb FAILED, unreadable event '%s' in hunt %0d of %s.expect", word, number, path);
        want_in.push_back(word == "in");
        want_index.push_back(index);
      end
      run_hunt(number, start, length, want_in, want_index);
    end
    if ($fgetc(bits_file) != -1)
      error($sformatf("%s: bit file holds more hunts than %0d", stream, hunts));
    if (hunts == 0)
      error($sformatf("%s: no hunt", stream));

    if (errors != 0)
      $fatal(1, "ds2_demux_tb FAILED on %s with %0d errors", stream, errors);
    $display("ds2_demux_tb PASSED on %s, %0d hunts, %0d bits, %0d frames (%0d false), each at the model's bit",
             stream, hunts, bits_total, frames_total, false_total);
    $finish;
  end

endmodule
