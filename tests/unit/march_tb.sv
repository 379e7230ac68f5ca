module march_tb;

  localparam int PERIOD      = 10;
  localparam int WORDS       = 256;
  localparam int CYCLE_LIMIT = 5000;
  localparam int STORES      = 6;
  localparam int PHASE       = 6;
  localparam int COUNTER     = 7;
  localparam int MEMORIES    = 8;

  // Cycles from BIST_EN rising to done, as this bench counts them, with the
  // separate engines of release 1.5. Sharing the sequencer must keep them.
  localparam int TWO_PORT_CYCLES    = 4101;
  localparam int SINGLE_PORT_CYCLES = 2565;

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

  // Memories 0 to 5 are the 256x16 stores and 6 the 256x32 phase memory, all
  // on one two-port sequencer. Memory 7 is the 256x32 single-port counter
  // memory with a sequencer of its own.
  logic [MEMORIES-1:0] done;
  logic [MEMORIES-1:0] fail;

  // Fault and operation counts of each memory, set and read through the
  // blocks around the models
  int fault_kind  [MEMORIES];
  int fault_bit   [MEMORIES];
  int fault_value [MEMORIES];
  int fault_word  [MEMORIES];
  int a_writes    [MEMORIES];
  int a_reads     [MEMORIES];
  int b_writes    [MEMORIES];
  int b_reads     [MEMORIES];
  int both_ports  [MEMORIES];
  int switch_errors [MEMORIES];

  // SHARED SEQUENCER
  // Each memory takes its own copy of the pin registers.
  logic [PHASE:0]      a_men, a_wen, a_ren, a_din, b_men, b_wen, b_ren, b_din;
  logic [PHASE:0][7:0] addr;
  logic       compare_check, compare_value, compare_port_b, compare_final;

  mbist_march #(.TWO_PORT(1'b1), .MEMORIES(PHASE + 1)) u_march (
    .clk,
    .rst_n,
    .scan_en        (1'b0),
    .enable         (bist_en),
    .start,
    .a_bist_men     (a_men),
    .a_bist_wen     (a_wen),
    .a_bist_ren     (a_ren),
    .a_bist_din     (a_din),
    .b_bist_men     (b_men),
    .b_bist_wen     (b_wen),
    .b_bist_ren     (b_ren),
    .b_bist_din     (b_din),
    .bist_addr      (addr),
    .compare_check,
    .compare_value,
    .compare_port_b,
    .compare_final
  );

  // TWO-PORT MEMORIES
  for (genvar m = 0; m <= PHASE; m++) begin : g_two_port
    localparam int WIDTH = (m == PHASE) ? 32 : 16;

    logic [WIDTH-1:0] a_dout, b_dout;

    faulty_sram_2p #(.WIDTH(WIDTH)) u_mem (
      .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (8'd0),
      .A_DIN ('0), .A_DLY (1'b1), .A_DOUT (a_dout), .A_BM ('1),
      .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_men[m]), .A_BIST_WEN (a_wen[m]),
      .A_BIST_REN (a_ren[m]), .A_BIST_ADDR (addr[m]), .A_BIST_DIN ({WIDTH{a_din[m]}}), .A_BIST_BM ('1),
      .B_CLK (clk), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (8'd0),
      .B_DIN ('0), .B_DLY (1'b1), .B_DOUT (b_dout), .B_BM ('1),
      .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (b_men[m]), .B_BIST_WEN (b_wen[m]),
      .B_BIST_REN (b_ren[m]), .B_BIST_ADDR (addr[m]), .B_BIST_DIN ({WIDTH{b_din[m]}}), .B_BIST_BM ('1)
    );

    mbist_compare #(.WIDTH(WIDTH), .TWO_PORT(1'b1)) u_compare (
      .clk,
      .rst_n,
      .scan_en        (1'b0),
      .enable         (bist_en),
      .start,
      .compare_check,
      .compare_value,
      .compare_port_b,
      .compare_final,
      .a_dout,
      .b_dout,
      .done           (done[m]),
      .fail           (fail[m])
    );

    // The fault is loaded and the counts cleared while reset is held.
    always @(posedge clk) begin
      if (!rst_n) begin
        u_mem.fault       = fault_kind[m];
        u_mem.fault_bit   = fault_bit[m];
        u_mem.fault_value = fault_value[m];
        u_mem.fault_word  = fault_word[m];
        u_mem.a_reads     = 0;
        u_mem.a_writes    = 0;
        u_mem.b_reads     = 0;
        u_mem.b_writes    = 0;
      end
    end

    assign a_writes[m]      = u_mem.a_writes;
    assign a_reads[m]       = u_mem.a_reads;
    assign b_writes[m]      = u_mem.b_writes;
    assign b_reads[m]       = u_mem.b_reads;
    assign both_ports[m]    = u_mem.both_ports;
    assign switch_errors[m] = u_mem.switch_errors;
  end

  // COUNTER MEMORY
  logic        cnt_men, cnt_wen, cnt_ren, cnt_din;
  logic [7:0]  cnt_addr;
  logic        cnt_check, cnt_value, cnt_final;
  logic [31:0] cnt_dout;

  mbist_march #(.TWO_PORT(1'b0)) u_cnt_march (
    .clk,
    .rst_n,
    .scan_en        (1'b0),
    .enable         (bist_en),
    .start,
    .a_bist_men     (cnt_men),
    .a_bist_wen     (cnt_wen),
    .a_bist_ren     (cnt_ren),
    .a_bist_din     (cnt_din),
    .b_bist_men     (),
    .b_bist_wen     (),
    .b_bist_ren     (),
    .b_bist_din     (),
    .bist_addr      (cnt_addr),
    .compare_check  (cnt_check),
    .compare_value  (cnt_value),
    .compare_port_b (),
    .compare_final  (cnt_final)
  );

  faulty_sram_1p #(.WIDTH(32)) u_cnt_mem (
    .A_CLK (clk), .A_MEN (1'b0), .A_WEN (1'b0), .A_REN (1'b0), .A_ADDR (8'd0),
    .A_DIN ('0), .A_DLY (1'b1), .A_DOUT (cnt_dout), .A_BM ('1),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (cnt_men), .A_BIST_WEN (cnt_wen),
    .A_BIST_REN (cnt_ren), .A_BIST_ADDR (cnt_addr), .A_BIST_DIN ({32{cnt_din}}), .A_BIST_BM ('1)
  );

  mbist_compare #(.WIDTH(32), .TWO_PORT(1'b0)) u_cnt_compare (
    .clk,
    .rst_n,
    .scan_en        (1'b0),
    .enable         (bist_en),
    .start,
    .compare_check  (cnt_check),
    .compare_value  (cnt_value),
    .compare_port_b (1'b0),
    .compare_final  (cnt_final),
    .a_dout         (cnt_dout),
    .b_dout         ('0),
    .done           (done[COUNTER]),
    .fail           (fail[COUNTER])
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      u_cnt_mem.fault       = fault_kind[COUNTER];
      u_cnt_mem.fault_bit   = fault_bit[COUNTER];
      u_cnt_mem.fault_value = fault_value[COUNTER];
      u_cnt_mem.fault_word  = fault_word[COUNTER];
      u_cnt_mem.a_reads     = 0;
      u_cnt_mem.a_writes    = 0;
    end
  end

  assign a_writes[COUNTER]      = u_cnt_mem.a_writes;
  assign a_reads[COUNTER]       = u_cnt_mem.a_reads;
  assign b_writes[COUNTER]      = 0;
  assign b_reads[COUNTER]       = 0;
  assign both_ports[COUNTER]    = 0;
  assign switch_errors[COUNTER] = u_cnt_mem.switch_errors;

  // FAULT CASES
  typedef struct {
    string name;
    int    kind;
    int    bit_index;
    int    value;
    int    word;
  } fault_case_t;

  fault_case_t faults [$];

  task automatic add_fault(string name, int kind, int bit_index, int value, int word);
    fault_case_t item;

    item.name      = name;
    item.kind      = kind;
    item.bit_index = bit_index;
    item.value     = value;
    item.word      = word;
    faults.push_back(item);
  endtask

  task automatic build_faults();
    for (int value = 0; value < 2; value++) begin
      add_fault($sformatf("b_addr0_sa%0d", value), FAULT_B_ADDR, 0, value, 0);
      add_fault($sformatf("b_addr7_sa%0d", value), FAULT_B_ADDR, 7, value, 0);
      add_fault($sformatf("a_addr3_sa%0d", value), FAULT_A_ADDR, 3, value, 0);
      add_fault($sformatf("a_read0_sa%0d", value), FAULT_A_READ, 0, value, 0);
      add_fault($sformatf("a_read15_sa%0d", value), FAULT_A_READ, 15, value, 0);
      add_fault($sformatf("b_read0_sa%0d", value), FAULT_B_READ, 0, value, 0);
      add_fault($sformatf("b_read9_sa%0d", value), FAULT_B_READ, 9, value, 0);
      add_fault($sformatf("cell81_bit3_sa%0d", value), FAULT_CELL, 3, value, 'h81);
    end
    add_fault("coupling_37_bit0", FAULT_COUPLING, 0, 1, 'h37);
    add_fault("coupling_fe_bit15", FAULT_COUPLING, 15, 1, 'hfe);
    add_fault("coupling_00_bit6", FAULT_COUPLING, 6, 1, 'h00);
  endtask

  // Port B faults do not exist in the single-port memory.
  function automatic logic applies(int kind, int memory);
    return memory != COUNTER || (kind != FAULT_B_ADDR && kind != FAULT_B_READ);
  endfunction

  // RUNS
  // Each run gives every memory a fault case, or none (-1). A fault is run in
  // each memory alone, then in all at once, and the mixed runs put different
  // faults into several memories together.
  typedef struct {
    string name;
    int    fault [MEMORIES];
  } run_t;

  run_t runs [$];

  task automatic add_run(string name, int fault [MEMORIES]);
    run_t item;

    item.name  = name;
    item.fault = fault;
    runs.push_back(item);
  endtask

  task automatic build_runs();
    int fault [MEMORIES];

    foreach (fault[memory])
      fault[memory] = -1;
    add_run("clean", fault);

    foreach (faults[index]) begin
      for (int target = 0; target < MEMORIES; target++) begin
        if (applies(faults[index].kind, target)) begin
          foreach (fault[memory])
            fault[memory] = (memory == target) ? index : -1;
          add_run($sformatf("%s@%0d", faults[index].name, target), fault);
        end
      end
      foreach (fault[memory])
        fault[memory] = applies(faults[index].kind, memory) ? index : -1;
      add_run($sformatf("%s@all", faults[index].name), fault);
    end

    // Memory m takes fault k + 7m, and every third memory stays clean.
    foreach (faults[index]) begin
      foreach (fault[memory]) begin
        fault[memory] = (index + 7 * memory) % faults.size();
        if ((index + memory) % 3 == 2 || !applies(faults[fault[memory]].kind, memory))
          fault[memory] = -1;
      end
      add_run($sformatf("mixed%0d", index), fault);
    end
  endtask

  function automatic logic [MEMORIES-1:0] expected_fail(run_t item);
    logic [MEMORIES-1:0] want;

    for (int memory = 0; memory < MEMORIES; memory++)
      want[memory] = item.fault[memory] >= 0;
    return want;
  endfunction

  // With +no_inject every memory stays clean, so each fault run must make
  // the bench fail. This shows that a missed fault is caught.
  task automatic inject(run_t item);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (item.fault[memory] < 0 || $test$plusargs("no_inject")) begin
        fault_kind[memory] = FAULT_NONE;
      end else begin
        fault_kind[memory]  = faults[item.fault[memory]].kind;
        fault_bit[memory]   = faults[item.fault[memory]].bit_index;
        fault_value[memory] = faults[item.fault[memory]].value;
        fault_word[memory]  = faults[item.fault[memory]].word;
      end
    end
  endtask

  int errors = 0;

  task automatic check(logic condition, string text);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", text);
    end
  endtask

  // One run as the BIST sequencer does it: BIST_EN with idle cycles on
  // both sides, the start pulse, and the cycle count from BIST_EN to done.
  task automatic run_case(run_t item, output int cycles [MEMORIES]);
    logic [MEMORIES-1:0] finished;
    int count;

    inject(item);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    #1 bist_en = 1'b1;
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;

    finished = '0;
    count = 2;
    foreach (cycles[memory])
      cycles[memory] = -1;
    while (finished != '1 && count < 2 * CYCLE_LIMIT) begin
      @(posedge clk);
      #1 count++;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (done[memory] && !finished[memory]) begin
          finished[memory] = 1'b1;
          cycles[memory]   = count;
        end
      end
    end

    @(posedge clk);
    #1 bist_en = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // MAIN
  initial begin
    int cycles [MEMORIES];
    logic [MEMORIES-1:0] want;
    string only;
    string fault_name;
    int selected;
    int failing_runs;

    build_faults();
    build_runs();
    void'($value$plusargs("fault=%s", only));
    selected = 0;
    failing_runs = 0;

    foreach (runs[index]) begin
      fault_name = "";
      for (int position = 0; position < runs[index].name.len(); position++)
        if (runs[index].name[position] == "@")
          fault_name = runs[index].name.substr(0, position - 1);

      if (only == "" || runs[index].name == only || fault_name == only) begin
        selected++;
        run_case(runs[index], cycles);
        want = expected_fail(runs[index]);

        for (int memory = 0; memory < MEMORIES; memory++) begin
          check(cycles[memory] > 0, $sformatf("%s: memory %0d never done", runs[index].name, memory));
          check(cycles[memory] <= CYCLE_LIMIT,
                $sformatf("%s: memory %0d took %0d cycles", runs[index].name, memory, cycles[memory]));
          check(cycles[memory] == ((memory == COUNTER) ? SINGLE_PORT_CYCLES : TWO_PORT_CYCLES),
                $sformatf("%s: memory %0d done after %0d cycles, expected %0d", runs[index].name, memory,
                          cycles[memory], (memory == COUNTER) ? SINGLE_PORT_CYCLES : TWO_PORT_CYCLES));
        end
        check(fail == want, $sformatf("%s: fail = %b, expected %b", runs[index].name, fail, want));
        if (fail != want)
          failing_runs++;
        $display("march_tb: fail %b (cnt, ph, es5 to es0), done after %0d and %0d cycles, %s",
                 fail, cycles[0], cycles[COUNTER], runs[index].name);

        if (want == '0) begin
          for (int memory = 0; memory <= PHASE; memory++) begin
            check(a_writes[memory] == 5 * WORDS && b_reads[memory] == 5 * WORDS,
                  $sformatf("memory %0d: March C- made %0d port A writes, %0d port B reads",
                            memory, a_writes[memory], b_reads[memory]));
            check(b_writes[memory] == 3 * WORDS && a_reads[memory] == 3 * WORDS,
                  $sformatf("memory %0d: MATS++ made %0d port B writes, %0d port A reads",
                            memory, b_writes[memory], a_reads[memory]));
          end
          check(a_writes[COUNTER] == 5 * WORDS && a_reads[COUNTER] == 5 * WORDS,
                $sformatf("counter memory: %0d writes, %0d reads", a_writes[COUNTER], a_reads[COUNTER]));
        end
      end
    end

    check(selected > 0, "no run selected");
    foreach (both_ports[memory]) begin
      check(both_ports[memory] == 0, $sformatf("memory %0d: both ports enabled in one cycle", memory));
      check(switch_errors[memory] == 0, $sformatf("memory %0d: port enabled next to a BIST_EN edge", memory));
    end

    if (errors != 0)
      $fatal(1, "march_tb FAILED with %0d errors in %0d of %0d runs", errors, failing_runs, selected);
    $display("march_tb PASSED, %0d runs", selected);
    $finish;
  end

endmodule
