// Eight-entry dual-clock FIFO with Gray pointers and a two-entry read window.
module add_if_fifo #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0   // clock gate on the entries
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic [3:0]       rd_level,   // entries readable, 0 to 8
  output logic [WIDTH-1:0] rd_head,
  output logic [WIDTH-1:0] rd_next,    // entry behind the head, valid when rd_level >= 2
  input  logic [1:0]       rd_pop      // entries taken at this edge, at most rd_level
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  // WRITE SIDE
  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_sync;
  logic [3:0] wr_binary_next;

  assign wr_binary_next = wr_binary + 4'd1;
  assign wr_full        = (wr_binary - gray_to_binary(rd_gray_sync)) == 4'(DEPTH);

  // STORAGE
  // Written before the write pointer that exposes it moves, so no reset. A
  // FIFO that is not written in most cycles clocks its entries through a gate
  // opened by a write, and the entries keep their own write select.
  logic [WIDTH-1:0] entries [DEPTH];
  logic             entry_clk;

  if (GATED) begin : g_gate
    clk_gate u_clk_gate (
      .clk     (wr_clk),
      .en      (wr_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
  end else begin : g_free
    assign entry_clk = wr_clk;
  end

  always_ff @(posedge entry_clk) begin
    if (wr_en && !wr_full) begin
      entries[wr_binary[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en && !wr_full) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // READ SIDE
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_binary_next;

  assign rd_level       = gray_to_binary(wr_gray_sync) - rd_binary;
  assign rd_head        = entries[rd_binary[2:0]];
  assign rd_next        = entries[3'(rd_binary[2:0] + 3'd1)];
  assign rd_binary_next = rd_binary + {2'b00, rd_pop};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
    end else begin
      rd_binary <= rd_binary_next;
    end
  end

  // A Gray pointer may change by one step per edge only, so a double pop
  // reaches the write side one entry at a time. The write side then sees
  // less room than there is, never more.
  logic [3:0] rd_published;
  logic [3:0] rd_published_next;

  assign rd_published_next = rd_published + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_published <= '0;
      rd_gray      <= '0;
    end else if (rd_published != rd_binary) begin
      rd_published <= rd_published_next;
      rd_gray      <= rd_published_next ^ (rd_published_next >> 1);
    end
  end

  // POINTER SYNCHRONISERS
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );

    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

  // ASSERTIONS
  write_room: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    wr_en |-> !wr_full)
    else $error("add_if_fifo: write into a full FIFO");

  read_level: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    {2'b00, rd_pop} <= rd_level)
    else $error("add_if_fifo: pop from an empty FIFO");

endmodule
