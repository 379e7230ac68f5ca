module faulty_sram_2p #(
  parameter int WIDTH       = 16,
  parameter int ADDR_W      = 8,
  parameter int FAULT       = 0,          // see the codes below
  parameter int FAULT_BIT   = 0,
  parameter int FAULT_VALUE = 0,
  parameter int FAULT_WORD  = 0
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [WIDTH-1:0]  A_DIN,
  input  logic              A_DLY,
  output logic [WIDTH-1:0]  A_DOUT,
  input  logic [WIDTH-1:0]  A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]  A_BIST_DIN,
  input  logic [WIDTH-1:0]  A_BIST_BM,
  input  logic              B_CLK,
  input  logic              B_MEN,
  input  logic              B_WEN,
  input  logic              B_REN,
  input  logic [ADDR_W-1:0] B_ADDR,
  input  logic [WIDTH-1:0]  B_DIN,
  input  logic              B_DLY,
  output logic [WIDTH-1:0]  B_DOUT,
  input  logic [WIDTH-1:0]  B_BM,
  input  logic              B_BIST_CLK,
  input  logic              B_BIST_EN,
  input  logic              B_BIST_MEN,
  input  logic              B_BIST_WEN,
  input  logic              B_BIST_REN,
  input  logic [ADDR_W-1:0] B_BIST_ADDR,
  input  logic [WIDTH-1:0]  B_BIST_DIN,
  input  logic [WIDTH-1:0]  B_BIST_BM
);

  // FAULT CODES
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_A_ADDR   = 1;        // port A address bit stuck
  localparam int FAULT_B_ADDR   = 2;        // port B address bit stuck
  localparam int FAULT_A_READ   = 3;        // port A read data bit stuck
  localparam int FAULT_B_READ   = 4;        // port B read data bit stuck
  localparam int FAULT_COUPLING = 5;        // 0 to 1 in word w sets the bit in word w+1
  localparam int FAULT_CELL     = 6;        // one cell stuck

  localparam int WORDS = 1 << ADDR_W;

  // The bench may change these between runs.
  int fault       = FAULT;
  int fault_bit   = FAULT_BIT;
  int fault_value = FAULT_VALUE;
  int fault_word  = FAULT_WORD;

  int a_reads  = 0;
  int a_writes = 0;
  int b_reads  = 0;
  int b_writes = 0;
  int both_ports = 0;                       // cycles with both ports enabled
  int switch_errors = 0;                    // access next to a BIST_EN edge

  logic [WIDTH-1:0] memory [WORDS];

  // PORT MUXES
  logic              a_clk, a_men, a_wen, a_ren;
  logic [ADDR_W-1:0] a_addr;
  logic [WIDTH-1:0]  a_din, a_bm;
  logic              b_clk, b_men, b_wen, b_ren;
  logic [ADDR_W-1:0] b_addr;
  logic [WIDTH-1:0]  b_din, b_bm;

  assign a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // FAULT HELPERS
  function automatic logic [ADDR_W-1:0] decoded(logic [ADDR_W-1:0] address, int kind);
    logic [ADDR_W-1:0] result;

    result = address;
    if (fault == kind)
      result[fault_bit] = 1'(fault_value);
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] sensed(logic [WIDTH-1:0] data, int kind);
    logic [WIDTH-1:0] result;

    result = data;
    if (fault == kind)
      result[fault_bit] = 1'(fault_value);
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] stored(int address, logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] result;

    result = data;
    if (fault == FAULT_CELL && address == fault_word)
      result[fault_bit] = 1'(fault_value);
    return result;
  endfunction

  task automatic write_word(logic [ADDR_W-1:0] address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] new_word;

    old      = memory[address];
    new_word = (old & ~mask) | (data & mask);
    memory[address] = stored(int'(address), new_word);
    if (fault == FAULT_COUPLING && int'(address) == fault_word && int'(address) + 1 < WORDS
        && !old[fault_bit] && new_word[fault_bit])
      memory[address + 1][fault_bit] = 1'b1;
  endtask

  // PORT A
  always @(posedge a_clk) begin
    logic [ADDR_W-1:0] address;

    address = decoded(a_addr, FAULT_A_ADDR);
    if (a_men && a_wen) begin
      write_word(address, a_din, a_bm);
      a_writes++;
      if (a_ren)
        A_DOUT <= sensed(memory[address], FAULT_A_READ);
    end else if (a_men && a_ren) begin
      A_DOUT <= sensed(memory[address], FAULT_A_READ);
      a_reads++;
    end
  end

  // PORT B
  always @(posedge b_clk) begin
    logic [ADDR_W-1:0] address;

    address = decoded(b_addr, FAULT_B_ADDR);
    if (b_men && b_wen) begin
      write_word(address, b_din, b_bm);
      b_writes++;
      if (b_ren)
        B_DOUT <= sensed(memory[address], FAULT_B_READ);
    end else if (b_men && b_ren) begin
      B_DOUT <= sensed(memory[address], FAULT_B_READ);
      b_reads++;
    end
  end

  // PORT RULES
  logic any_men;
  logic any_men_last = 1'b0;
  logic bist_en_last = 1'b0;

  assign any_men = A_MEN | B_MEN | A_BIST_MEN | B_BIST_MEN;

  always @(posedge A_CLK) begin
    if (a_men && b_men)
      both_ports++;
    if (A_BIST_EN != bist_en_last && (any_men || any_men_last))
      switch_errors++;
    bist_en_last <= A_BIST_EN;
    any_men_last <= any_men;
  end

endmodule
