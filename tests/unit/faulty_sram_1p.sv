module faulty_sram_1p #(
  parameter int WIDTH       = 32,
  parameter int ADDR_W      = 8,
  parameter int FAULT       = 0,          // codes as in faulty_sram_2p, port A only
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
  input  logic [WIDTH-1:0]  A_BIST_BM
);

  // FAULT CODES
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_A_ADDR   = 1;
  localparam int FAULT_A_READ   = 3;
  localparam int FAULT_COUPLING = 5;
  localparam int FAULT_CELL     = 6;

  localparam int WORDS = 1 << ADDR_W;

  // The bench may change these between runs.
  int fault       = FAULT;
  int fault_bit   = FAULT_BIT;
  int fault_value = FAULT_VALUE;
  int fault_word  = FAULT_WORD;

  int a_reads  = 0;
  int a_writes = 0;
  int switch_errors = 0;

  logic [WIDTH-1:0] memory [WORDS];

  // PORT MUX
  logic              clk, men, wen, ren;
  logic [ADDR_W-1:0] addr;
  logic [WIDTH-1:0]  din, bm;

  assign clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // FAULT HELPERS
  function automatic logic [WIDTH-1:0] sensed(logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] result;

    result = data;
    if (fault == FAULT_A_READ)
      result[fault_bit] = 1'(fault_value);
    return result;
  endfunction

  task automatic write_word(logic [ADDR_W-1:0] address, logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] new_word;

    old      = memory[address];
    new_word = (old & ~mask) | (data & mask);
    if (fault == FAULT_CELL && int'(address) == fault_word)
      new_word[fault_bit] = 1'(fault_value);
    memory[address] = new_word;
    if (fault == FAULT_COUPLING && int'(address) == fault_word && int'(address) + 1 < WORDS
        && !old[fault_bit] && new_word[fault_bit])
      memory[address + 1][fault_bit] = 1'b1;
  endtask

  // ACCESS
  always @(posedge clk) begin
    logic [ADDR_W-1:0] address;

    address = addr;
    if (fault == FAULT_A_ADDR)
      address[fault_bit] = 1'(fault_value);
    if (men && wen) begin
      write_word(address, din, bm);
      a_writes++;
      if (ren)
        A_DOUT <= sensed(memory[address]);
    end else if (men && ren) begin
      A_DOUT <= sensed(memory[address]);
      a_reads++;
    end
  end

  // PORT RULES
  logic any_men;
  logic any_men_last = 1'b0;
  logic bist_en_last = 1'b0;

  assign any_men = A_MEN | A_BIST_MEN;

  always @(posedge A_CLK) begin
    if (A_BIST_EN != bist_en_last && (any_men || any_men_last))
      switch_errors++;
    bist_en_last <= A_BIST_EN;
    any_men_last <= any_men;
  end

endmodule
