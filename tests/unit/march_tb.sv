module march_tb;

  localparam int PERIOD      = 10;
  localparam int WORDS       = 256;
  localparam int CYCLE_LIMIT = 5000;
  localparam int ENGINES     = 3;

  // FAULT CODES
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_A_ADDR   = 1;
  localparam int FAULT_B_ADDR   = 2;
  localparam int FAULT_A_READ   = 3;
  localparam int FAULT_B_READ   = 4;
  localparam int FAULT_COUPLING = 5;
  localparam int FAULT_CELL     = 6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_en = 1'b0;
  logic start = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // ENGINE SIGNALS
  // Engine 0 runs a 256x16 two-port store, 1 the 256x32 phase memory and
  // 2 the 256x32 single-port counter memory.
  logic [ENGINES-1:0] done;
  logic [ENGINES-1:0] fail;

  logic        es_a_men, es_a_wen, es_a_ren, es_b_men, es_b_wen, es_b_ren;
  logic [7:0]  es_a_addr, es_b_addr;
  logic [15:0] es_a_din, es_b_din, es_a_dout, es_b_dout;

  logic        ph_a_men, ph_a_wen, ph_a_ren, ph_b_men, ph_b_wen, ph_b_ren;
  logic [7:0]  ph_a_addr, ph_b_addr;
  logic [31:0] ph_a_din, ph_b_din, ph_a_dout, ph_b_dout;

  logic        cnt_men, cnt_wen, cnt_ren, cnt_b_men, cnt_b_wen, cnt_b_ren;
  logic [7:0]  cnt_addr, cnt_b_addr;
  logic [31:0] cnt_din, cnt_b_din, cnt_dout;

  // STORE MEMORY
  mbist_march #(.WIDTH(16), .TWO_PORT(1'b1)) u_es_march (
    .clk,
    .rst_n,
    .scan_en     (1'b0),
    .enable      (bist_en),
    .start,
    .done        (done[0]),
    .fail        (fail[0]),
    .a_bist_men  (es_a_men),
    .a_bist_wen  (es_a_wen),
    .a_bist_ren  (es_a_ren),
    .a_bist_addr (es_a_addr),
    .a_bist_din  (es_a_din),
    .a_dout      (es_a_dout),
    .b_bist_men  (es_b_men),
    .b_bist_wen  (es_b_wen),
    .b_bist_ren  (es_b_ren),
    .b_bist_addr (es_b_addr),
    .b_bist_din  (es_b_din),
    .b_dout      (es_b_dout)
  );

  faulty_sram_2p #(.WIDTH(16)) u_es_mem (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (8'd0),
    .A_DIN ('0), .A_DLY (1'b1), .A_DOUT (es_a_dout), .A_BM ('1),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (es_a_men), .A_BIST_WEN (es_a_wen),
    .A_BIST_REN (es_a_ren), .A_BIST_ADDR (es_a_addr), .A_BIST_DIN (es_a_din), .A_BIST_BM ('1),
    .B_CLK (clk), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (8'd0),
    .B_DIN ('0), .B_DLY (1'b1), .B_DOUT (es_b_dout), .B_BM ('1),
    .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (es_b_men), .B_BIST_WEN (es_b_wen),
    .B_BIST_REN (es_b_ren), .B_BIST_ADDR (es_b_addr), .B_BIST_DIN (es_b_din), .B_BIST_BM ('1)
  );

  // PHASE MEMORY
  mbist_march #(.WIDTH(32), .TWO_PORT(1'b1)) u_ph_march (
    .clk,
    .rst_n,
    .scan_en     (1'b0),
    .enable      (bist_en),
    .start,
    .done        (done[1]),
    .fail        (fail[1]),
    .a_bist_men  (ph_a_men),
    .a_bist_wen  (ph_a_wen),
    .a_bist_ren  (ph_a_ren),
    .a_bist_addr (ph_a_addr),
    .a_bist_din  (ph_a_din),
    .a_dout      (ph_a_dout),
    .b_bist_men  (ph_b_men),
    .b_bist_wen  (ph_b_wen),
    .b_bist_ren  (ph_b_ren),
    .b_bist_addr (ph_b_addr),
    .b_bist_din  (ph_b_din),
    .b_dout      (ph_b_dout)
  );

  faulty_sram_2p #(.WIDTH(32)) u_ph_mem (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (8'd0),
    .A_DIN ('0), .A_DLY (1'b1), .A_DOUT (ph_a_dout), .A_BM ('1),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (ph_a_men), .A_BIST_WEN (ph_a_wen),
    .A_BIST_REN (ph_a_ren), .A_BIST_ADDR (ph_a_addr), .A_BIST_DIN (ph_a_din), .A_BIST_BM ('1),
    .B_CLK (clk), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (8'd0),
    .B_DIN ('0), .B_DLY (1'b1), .B_DOUT (ph_b_dout), .B_BM ('1),
    .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (ph_b_men), .B_BIST_WEN (ph_b_wen),
    .B_BIST_REN (ph_b_ren), .B_BIST_ADDR (ph_b_addr), .B_BIST_DIN (ph_b_din), .B_BIST_BM ('1)
  );

  // COUNTER MEMORY
  mbist_march #(.WIDTH(32), .TWO_PORT(1'b0)) u_cnt_march (
    .clk,
    .rst_n,
    .scan_en     (1'b0),
    .enable      (bist_en),
    .start,
    .done        (done[2]),
    .fail        (fail[2]),
    .a_bist_men  (cnt_men),
    .a_bist_wen  (cnt_wen),
    .a_bist_ren  (cnt_ren),
    .a_bist_addr (cnt_addr),
    .a_bist_din  (cnt_din),
    .a_dout      (cnt_dout),
    .b_bist_men  (cnt_b_men),
    .b_bist_wen  (cnt_b_wen),
    .b_bist_ren  (cnt_b_ren),
    .b_bist_addr (cnt_b_addr),
    .b_bist_din  (cnt_b_din),
    .b_dout      ('0)
  );

  faulty_sram_1p #(.WIDTH(32)) u_cnt_mem (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (8'd0),
    .A_DIN ('0), .A_DLY (1'b1), .A_DOUT (cnt_dout), .A_BM ('1),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (cnt_men), .A_BIST_WEN (cnt_wen),
    .A_BIST_REN (cnt_ren), .A_BIST_ADDR (cnt_addr), .A_BIST_DIN (cnt_din), .A_BIST_BM ('1)
  );

  // CASES
  typedef struct {
    string name;
    int    kind;
    int    bit_index;
    int    value;
    int    word;
  } fault_case_t;

  fault_case_t cases [$];
  int errors = 0;

  task automatic add_case(string name, int kind, int bit_index, int value, int word);
    fault_case_t item;

    item.name      = name;
    item.kind      = kind;
    item.bit_index = bit_index;
    item.value     = value;
    item.word      = word;
    cases.push_back(item);
  endtask

  task automatic build_cases();
    add_case("clean", FAULT_NONE, 0, 0, 0);
    for (int value = 0; value < 2; value++) begin
      add_case($sformatf("b_addr0_sa%0d", value), FAULT_B_ADDR, 0, value, 0);
      add_case($sformatf("b_addr7_sa%0d", value), FAULT_B_ADDR, 7, value, 0);
      add_case($sformatf("a_addr3_sa%0d", value), FAULT_A_ADDR, 3, value, 0);
      add_case($sformatf("a_read0_sa%0d", value), FAULT_A_READ, 0, value, 0);
      add_case($sformatf("a_read15_sa%0d", value), FAULT_A_READ, 15, value, 0);
      add_case($sformatf("b_read0_sa%0d", value), FAULT_B_READ, 0, value, 0);
      add_case($sformatf("b_read9_sa%0d", value), FAULT_B_READ, 9, value, 0);
      add_case($sformatf("cell81_bit3_sa%0d", value), FAULT_CELL, 3, value, 'h81);
    end
    add_case("coupling_37_bit0", FAULT_COUPLING, 0, 1, 'h37);
    add_case("coupling_fe_bit15", FAULT_COUPLING, 15, 1, 'hfe);
    add_case("coupling_00_bit6", FAULT_COUPLING, 6, 1, 'h00);
  endtask

  // Which engines must report the fault: port B faults do not exist in the
  // single-port memory.
  function automatic logic [ENGINES-1:0] expected_fail(int kind);
    case (kind)
      FAULT_NONE:                 return 3'b000;
      FAULT_B_ADDR, FAULT_B_READ: return 3'b011;
      default:                    return 3'b111;
    endcase
  endfunction

  // With +no_inject every memory stays clean, so each fault case must make
  // the bench fail. This shows that a missed fault is caught.
  task automatic inject(fault_case_t item);
    if ($test$plusargs("no_inject"))
      item.kind = FAULT_NONE;
    u_es_mem.fault        = item.kind;
    u_es_mem.fault_bit    = item.bit_index;
    u_es_mem.fault_value  = item.value;
    u_es_mem.fault_word   = item.word;
    u_ph_mem.fault        = item.kind;
    u_ph_mem.fault_bit    = item.bit_index;
    u_ph_mem.fault_value  = item.value;
    u_ph_mem.fault_word   = item.word;
    u_cnt_mem.fault       = (item.kind == FAULT_B_ADDR || item.kind == FAULT_B_READ) ? FAULT_NONE : item.kind;
    u_cnt_mem.fault_bit   = item.bit_index;
    u_cnt_mem.fault_value = item.value;
    u_cnt_mem.fault_word  = item.word;
  endtask

  task automatic clear_counters();
    u_es_mem.a_reads  = 0; u_es_mem.a_writes  = 0; u_es_mem.b_reads = 0; u_es_mem.b_writes = 0;
    u_ph_mem.a_reads  = 0; u_ph_mem.a_writes  = 0; u_ph_mem.b_reads = 0; u_ph_mem.b_writes = 0;
    u_cnt_mem.a_reads = 0; u_cnt_mem.a_writes = 0;
  endtask

  task automatic check(logic condition, string text);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", text);
    end
  endtask

  // One run as the BIST sequencer does it: BIST_EN with idle cycles on
  // both sides, the start pulse, and the cycle count from BIST_EN to done.
  task automatic run_case(fault_case_t item, output int cycles [ENGINES]);
    logic [ENGINES-1:0] finished;
    int count;

    rst_n = 1'b0;
    inject(item);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    clear_counters();
    repeat (2) @(posedge clk);

    #1 bist_en = 1'b1;
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;

    finished = '0;
    count = 2;
    foreach (cycles[engine])
      cycles[engine] = -1;
    while (finished != '1 && count < 2 * CYCLE_LIMIT) begin
      @(posedge clk);
      #1 count++;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (done[engine] && !finished[engine]) begin
          finished[engine] = 1'b1;
          cycles[engine]   = count;
        end
      end
    end

    @(posedge clk);
    #1 bist_en = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // MAIN
  initial begin
    int cycles [ENGINES];
    logic [ENGINES-1:0] want;
    string only;
    int runs;
    logic skip;

    build_cases();
    void'($value$plusargs("fault=%s", only));
    runs = 0;

    foreach (cases[index]) begin
      skip = only != "" && cases[index].name != only;

      if (!skip) begin
        runs++;
        run_case(cases[index], cycles);
        want = expected_fail(cases[index].kind);

        for (int engine = 0; engine < ENGINES; engine++) begin
          check(cycles[engine] > 0, $sformatf("%s: engine %0d never done", cases[index].name, engine));
          check(cycles[engine] <= CYCLE_LIMIT,
                $sformatf("%s: engine %0d took %0d cycles", cases[index].name, engine, cycles[engine]));
          check(fail[engine] == want[engine],
                $sformatf("%s: engine %0d fail = %b, expected %b", cases[index].name, engine, fail[engine], want[engine]));
        end
        $display("march_tb: %-18s fail es %b ph %b cnt %b, cycles es %0d ph %0d cnt %0d",
                 cases[index].name, fail[0], fail[1], fail[2], cycles[0], cycles[1], cycles[2]);

        if (cases[index].kind == FAULT_NONE) begin
          check(u_es_mem.a_writes == 5 * WORDS && u_es_mem.b_reads == 5 * WORDS,
                $sformatf("store: March C- made %0d port A writes, %0d port B reads",
                          u_es_mem.a_writes, u_es_mem.b_reads));
          check(u_es_mem.b_writes == 3 * WORDS && u_es_mem.a_reads == 3 * WORDS,
                $sformatf("store: MATS++ made %0d port B writes, %0d port A reads",
                          u_es_mem.b_writes, u_es_mem.a_reads));
          check(u_ph_mem.a_writes + u_ph_mem.b_reads + u_ph_mem.b_writes + u_ph_mem.a_reads == 16 * WORDS,
                "phase memory: not 16N operations");
          check(u_cnt_mem.a_writes == 5 * WORDS && u_cnt_mem.a_reads == 5 * WORDS,
                $sformatf("counter memory: %0d writes, %0d reads", u_cnt_mem.a_writes, u_cnt_mem.a_reads));
        end
      end
    end

    check(runs > 0, "no case selected");
    check(u_es_mem.both_ports == 0 && u_ph_mem.both_ports == 0, "both ports enabled in one cycle");
    check(u_es_mem.switch_errors == 0 && u_ph_mem.switch_errors == 0 && u_cnt_mem.switch_errors == 0,
          "port enabled next to a BIST_EN edge");

    if (errors != 0)
      $fatal(1, "march_tb FAILED with %0d errors", errors);
    $display("march_tb PASSED, %0d cases", runs);
    $finish;
  end

endmodule
