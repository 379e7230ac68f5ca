// March test engine for one SRAM, driving the macro's BIST pins.
module mbist_march #(
  parameter int WIDTH    = 16,
  parameter bit TWO_PORT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,       // clock gate, high while BIST_EN is set
  input  logic             start,
  output logic             done,
  output logic             fail,

  // PORT A
  output logic             a_bist_men,
  output logic             a_bist_wen,
  output logic             a_bist_ren,
  output logic [7:0]       a_bist_addr,
  output logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_dout,

  // PORT B (two-port memories only)
  output logic             b_bist_men,
  output logic             b_bist_wen,
  output logic             b_bist_ren,
  output logic [7:0]       b_bist_addr,
  output logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_dout
);

  // March C- is elements 0 to 5. The two-port memories then run MATS++ as
  // elements 6 to 8 with the ports swapped.
  localparam logic [3:0] LAST_ELEMENT = TWO_PORT ? 4'd8 : 4'd5;
  localparam logic [3:0] FIRST_MATS   = 4'd6;

  // ALGORITHM TABLE
  function automatic logic element_down(input logic [3:0] element);
    return element == 4'd3 || element == 4'd4 || element == 4'd8;
  endfunction

  function automatic logic [1:0] element_last_step(input logic [3:0] element);
    case (element)
      4'd0, 4'd5, 4'd6: return 2'd0;
      4'd8:             return 2'd2;
      default:          return 2'd1;
    endcase
  endfunction

  // {write, data value}
  function automatic logic [1:0] element_op(input logic [3:0] element, input logic [1:0] step);
    case (element)
      4'd0:    return 2'b10;
      4'd1:    return (step == 2'd0) ? 2'b00 : 2'b11;
      4'd2:    return (step == 2'd0) ? 2'b01 : 2'b10;
      4'd3:    return (step == 2'd0) ? 2'b00 : 2'b11;
      4'd4:    return (step == 2'd0) ? 2'b01 : 2'b10;
      4'd5:    return 2'b00;
      4'd6:    return 2'b10;
      4'd7:    return (step == 2'd0) ? 2'b00 : 2'b11;
      default: return (step == 2'd0) ? 2'b01 : (step == 2'd1) ? 2'b10 : 2'b00;
    endcase
  endfunction

  // CLOCK GATE
  logic gclk;

  clk_gate u_clock_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // SEQUENCER
  logic       running;
  logic [3:0] element;
  logic [1:0] step;
  logic [7:0] address;

  logic       op_write;
  logic       op_value;
  logic       op_port_b;
  logic       last_step;
  logic       last_address;
  logic       final_op;
  logic [3:0] next_element;

  assign {op_write, op_value} = element_op(element, step);
  assign op_port_b    = TWO_PORT && (op_write ? element >= FIRST_MATS : element < FIRST_MATS);
  assign last_step    = step == element_last_step(element);
  assign last_address = address == (element_down(element) ? 8'd0 : 8'd255);
  assign final_op     = last_step && last_address && element == LAST_ELEMENT;
  assign next_element = element + 4'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      step    <= '0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      step    <= '0;
      address <= '0;
    end else if (running) begin
      if (!last_step) begin
        step <= step + 2'd1;
      end else begin
        step <= '0;
        if (!last_address) begin
          address <= element_down(element) ? address - 8'd1 : address + 8'd1;
        end else begin
          running <= !final_op;
          element <= next_element;
          address <= element_down(next_element) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // ISSUE REGISTERS
  logic issue_check;
  logic issue_value;
  logic issue_port_b;
  logic issue_final;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_bist_men   <= 1'b0;
      a_bist_wen   <= 1'b0;
      a_bist_ren   <= 1'b0;
      a_bist_addr  <= '0;
      a_bist_din   <= '0;
      issue_check  <= 1'b0;
      issue_value  <= 1'b0;
      issue_port_b <= 1'b0;
      issue_final  <= 1'b0;
    end else begin
      a_bist_men   <= running && !op_port_b;
      a_bist_wen   <= running && !op_port_b && op_write;
      a_bist_ren   <= running && !op_port_b && !op_write;
      a_bist_addr  <= address;
      a_bist_din   <= {WIDTH{op_value}};
      issue_check  <= running && !op_write;
      issue_value  <= op_value;
      issue_port_b <= op_port_b;
      issue_final  <= running && final_op;
    end
  end

  // READ PIPELINE
  logic             read_check;
  logic             read_value;
  logic             read_port_b;
  logic             read_final;
  logic             compare_check;
  logic             compare_value;
  logic             compare_port_b;
  logic             compare_final;
  logic [WIDTH-1:0] a_capture;      // datapath, no reset
  logic [WIDTH-1:0] b_capture;      // datapath, no reset
  logic [WIDTH-1:0] captured;
  logic             mismatch;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_check     <= 1'b0;
      read_value     <= 1'b0;
      read_port_b    <= 1'b0;
      read_final     <= 1'b0;
      compare_check  <= 1'b0;
      compare_value  <= 1'b0;
      compare_port_b <= 1'b0;
      compare_final  <= 1'b0;
    end else begin
      read_check     <= issue_check;
      read_value     <= issue_value;
      read_port_b    <= issue_port_b;
      read_final     <= issue_final;
      compare_check  <= read_check;
      compare_value  <= read_value;
      compare_port_b <= read_port_b;
      compare_final  <= read_final;
    end
  end

  // Capture every gated cycle with no logic in front, so the register
  // can sit at the DOUT pins.
  always_ff @(posedge gclk) begin
    a_capture <= a_dout;
  end

  assign captured = compare_port_b ? b_capture : a_capture;
  assign mismatch = compare_check && captured != {WIDTH{compare_value}};

  // RESULT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= done || compare_final;
      fail <= fail || mismatch;
    end
  end

  // PORT B
  if (TWO_PORT) begin : g_port_b
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        b_bist_men  <= 1'b0;
        b_bist_wen  <= 1'b0;
        b_bist_ren  <= 1'b0;
        b_bist_addr <= '0;
        b_bist_din  <= '0;
      end else begin
        b_bist_men  <= running && op_port_b;
        b_bist_wen  <= running && op_port_b && op_write;
        b_bist_ren  <= running && op_port_b && !op_write;
        b_bist_addr <= address;
        b_bist_din  <= {WIDTH{op_value}};
      end
    end

    always_ff @(posedge gclk) begin
      b_capture <= b_dout;
    end
  end else begin : g_no_port_b
    assign b_bist_men  = 1'b0;
    assign b_bist_wen  = 1'b0;
    assign b_bist_ren  = 1'b0;
    assign b_bist_addr = '0;
    assign b_bist_din  = '0;
    assign b_capture   = '0;

    logic unused_b_dout;
    assign unused_b_dout = ^b_dout;
  end

endmodule
