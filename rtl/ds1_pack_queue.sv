// Eight-entry write queue of store channels from the DS1 packer to one elastic store.
module ds1_pack_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [3:0] push_chan,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [3:0] out_chan
);

  localparam int DEPTH = 8;

  logic [3:0] entry_chan [DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;
  logic       pop;

  // ENTRIES
  // Each entry is clocked only when it is written, which saves an enable
  // mux on every entry bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [3:0] chan;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (push & (write_ptr == 3'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) chan <= '0;
      else        chan <= push_chan;
    end

    assign entry_chan[i] = chan;
  end

  // POINTERS
  assign pop       = out_valid & out_ready;
  assign out_valid = (count != 4'd0);
  assign out_chan  = entry_chan[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 3'd1;
      if (pop)  read_ptr  <= read_ptr + 3'd1;
      count <= count + 4'(push) - 4'(pop);

      if (push) no_overflow: assert (count != 4'(DEPTH));
    end
  end

endmodule
