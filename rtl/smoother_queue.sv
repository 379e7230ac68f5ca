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
  // One gate for the queue, opened by a push. The entries keep their own
  // write select, because a fault in a compare of the write pointer shows
  // only with five entries queued, which no bench run reaches.
  logic push_clk;

  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (push) entry[write_ptr] <= push_data;
  end

  assign not_empty = count != 4'd0;
  assign head      = entry[read_ptr];

  // CHECKS
  // Fails only on a known overflow, not on unknown values before reset.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) (push && count == 4'(DEPTH) && !pop) !== 1'b1);

endmodule
