// SPI mode 0 frame decoder on the SCK clock.
module spi_slave (
  input  logic        sck,
  input  logic        csn,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,

  output logic        req_toggle,
  output logic        req_read,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rd_data
);

  localparam logic [5:0] READ_ISSUE = 6'd15;    // count before the 16th rising edge
  localparam logic [5:0] WRITE_ISSUE = 6'd47;   // count before the 48th rising edge
  localparam logic [5:0] READ_LOAD = 6'd24;
  localparam logic [5:0] READ_LAST = 6'd56;

  // FRAME SHIFT AND BIT COUNT

  logic [5:0]  bit_count;                       // rising edges seen, stops at 63
  logic [46:0] shift;
  logic        frame_read;

  always_ff @(posedge sck or posedge csn) begin
    if (csn) begin
      bit_count <= '0;
      shift <= '0;
      frame_read <= 1'b0;
    end else begin
      if (bit_count != '1) bit_count <= bit_count + 1'b1;
      shift <= {shift[45:0], mosi};
      if (bit_count == '0) frame_read <= mosi;
    end
  end

  // REQUEST

  // The held fields and the toggle see rst_n only, so a frame that ends right
  // after its last edge still delivers its request.
  logic issue_read;
  logic issue_write;

  assign issue_read = (bit_count == READ_ISSUE) & shift[14];
  assign issue_write = (bit_count == WRITE_ISSUE) & ~shift[46];

  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_read <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (issue_read) begin
      req_toggle <= ~req_toggle;
      req_read <= 1'b1;
      req_addr <= {shift[13:0], mosi};
    end else if (issue_write) begin
      req_toggle <= ~req_toggle;
      req_read <= 1'b0;
      req_addr <= shift[45:31];
      req_wdata <= {shift[30:0], mosi};
    end
  end

  // READ DATA

  // Loaded on the falling edge after rising edge 24, at least eight SCK
  // periods after the request, when rd_data has settled in the core.
  logic [31:0] miso_shift;

  always_ff @(negedge sck or posedge csn) begin
    if (csn) begin
      miso_shift <= '0;
    end else if (frame_read && bit_count == READ_LOAD) begin
      miso_shift <= rd_data;
    end else if (frame_read && bit_count > READ_LOAD && bit_count <= READ_LAST) begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign miso = miso_shift[31];

endmodule
