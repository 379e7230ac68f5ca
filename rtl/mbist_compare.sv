// Capture, compare and result of one SRAM under a march sequencer.
module mbist_compare #(
  parameter int WIDTH    = 16,
  parameter bit TWO_PORT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,          // clock gate, high while BIST_EN is set
  input  logic             start,
  input  logic             compare_check,
  input  logic             compare_value,
  input  logic             compare_port_b,
  input  logic             compare_final,
  input  logic [WIDTH-1:0] a_dout,
  input  logic [WIDTH-1:0] b_dout,          // two-port memories only
  output logic             done,
  output logic             fail
);

  // CLOCK GATE
  logic gclk;

  clk_gate u_clock_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CAPTURE
  // Capture every gated cycle with no logic in front, so the registers can
  // sit at the DOUT pins.
  logic [WIDTH-1:0] a_capture;      // datapath, no reset
  logic [WIDTH-1:0] b_capture;      // datapath, no reset
  logic [WIDTH-1:0] captured;
  logic             mismatch;

  always_ff @(posedge gclk) begin
    a_capture <= a_dout;
  end

  if (TWO_PORT) begin : g_port_b
    always_ff @(posedge gclk) begin
      b_capture <= b_dout;
    end
  end else begin : g_no_port_b
    assign b_capture = '0;

    logic unused_b_dout;
    assign unused_b_dout = ^b_dout;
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

`ifndef SYNTHESIS
  // FAIL CHECK
  // An unknown bit in a compared word counts as a difference here, so that
  // the four-state simulator stops on it instead of passing on an unknown fail.
  logic armed = 1'b0;
  logic seen_difference = 1'b0;

  always @(posedge clk) if (!rst_n) armed <= 1'b1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seen_difference <= 1'b0;
    end else if (armed) begin
      assert (fail === seen_difference)
        else $error("mbist_compare: fail is %b after %0s", fail, seen_difference ? "a difference" : "no difference");
      if (start)
        seen_difference <= 1'b0;
      else if (compare_check && captured !== {WIDTH{compare_value}})
        seen_difference <= 1'b1;
    end
  end
`endif

endmodule
