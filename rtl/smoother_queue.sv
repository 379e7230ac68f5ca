// Eight-entry event FIFO of the phase smoother.
module smoother_queue #(
  parameter int WIDTH = 19
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head,
  output logic             room       // two or more entries free
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entry [DEPTH];      // datapath, written before read
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             do_pop;

  // POINTERS
  assign do_pop     = pop && count != 4'd0;
  assign count_next = count + 4'(push) - 4'(do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      room      <= 1'b1;
    end else begin
      if (push)    write_ptr <= write_ptr + 3'd1;
      if (do_pop)  read_ptr  <= read_ptr + 3'd1;
      count <= count_next;
      room  <= count_next <= 4'(DEPTH - 2);
    end
  end

  // STORAGE
  // Each entry is clocked only when it is written.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (push && write_ptr == 3'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= push_data;
    end
  end

  assign not_empty = count != 4'd0;
  assign head      = entry[read_ptr];

  // CHECKS
  // Fails only on a known overflow, not on unknown values before reset.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) (push && count == 4'(DEPTH) && !pop) !== 1'b1);

endmodule
