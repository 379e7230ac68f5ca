// DS3 line input stage and bit transfer from the line clock into the core clock.
module ds3_rx (
  input  logic rclk,
  input  logic rclk_rst_n,
  input  logic rdata,
  input  logic los,
  input  logic clk,
  input  logic rst_n,
  output logic bit_valid,
  output logic bit_data,
  output logic los_sync
);

  // LINE CLOCK SIDE
  logic       rdata_q;             // port register
  logic [7:0] fifo_bits;
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_rclk;
  logic       fifo_full;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) rdata_q <= 1'b0;
    else             rdata_q <= rdata;
  end

  // Full is only reached while the core side is held in reset, and the bit is
  // dropped then, so the pointers stay consistent when both sides run.
  assign fifo_full      = (write_gray == {~read_gray_rclk[3:2], read_gray_rclk[1:0]});
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      fifo_bits  <= '0;
      write_bin  <= '0;
      write_gray <= '0;
    end else if (!fifo_full) begin
      fifo_bits[write_bin[2:0]] <= rdata_q;
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // POINTER SYNCHRONISERS
  logic [3:0] read_gray;
  logic [3:0] write_gray_clk;

  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_2ff u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_clk[i])
    );

    sync_2ff u_read_sync (
      .clk   (rclk),
      .rst_n (rclk_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_rclk[i])
    );
  end

  // No reset clears the LOS synchroniser, so a loss already present when a reset ends reads in STATUS at once
  // and sets no ALARM bit.
  sync_2ff u_los_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (los),
    .q     (los_sync)
  );

  // CORE CLOCK SIDE
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic       fifo_empty;

  assign fifo_empty    = (read_gray == write_gray_clk);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      bit_valid <= 1'b0;
      bit_data  <= 1'b0;
    end else begin
      bit_valid <= !fifo_empty;
      if (!fifo_empty) begin
        bit_data  <= fifo_bits[read_bin[2:0]];
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

endmodule
