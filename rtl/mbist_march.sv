// March sequencer driving the BIST pins of one or more SRAMs in lock step.
module mbist_march #(
  parameter bit TWO_PORT = 1'b1,
  parameter int MEMORIES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,         // clock gate, high while BIST_EN is set
  input  logic       start,

  // PORT A, ONE COPY PER MEMORY
  output logic [MEMORIES-1:0]      a_bist_men,
  output logic [MEMORIES-1:0]      a_bist_wen,
  output logic [MEMORIES-1:0]      a_bist_ren,
  output logic [MEMORIES-1:0]      a_bist_din,     // one bit for the whole word

  // PORT B (two-port memories only)
  output logic [MEMORIES-1:0]      b_bist_men,
  output logic [MEMORIES-1:0]      b_bist_wen,
  output logic [MEMORIES-1:0]      b_bist_ren,
  output logic [MEMORIES-1:0]      b_bist_din,     // one bit for the whole word

  output logic [MEMORIES-1:0][7:0] bist_addr,      // both ports

  // COMPARE STAGE
  output logic       compare_check,
  output logic       compare_value,
  output logic       compare_port_b,
  output logic       compare_final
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
  // Every memory has its own copy of the pin registers, which stands at its
  // BIST pins. A net that reached the pins of several memories would let a
  // fault at one memory's pin fail them all, and would cross the store column
  // where no buffer can stand.
  logic issue_check;
  logic issue_value;
  logic issue_port_b;
  logic issue_final;

  // Each copy has a clock gate of its own, which the layout sets beside its
  // memory, so that no gated tree spans the store column.
  logic [MEMORIES-1:0] pin_clk;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_pins
    clk_gate u_pin_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (pin_clk[m])
    );

    always_ff @(posedge pin_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        a_bist_men[m] <= 1'b0;
        a_bist_wen[m] <= 1'b0;
        a_bist_ren[m] <= 1'b0;
        a_bist_din[m] <= 1'b0;
        bist_addr[m]  <= '0;
      end else begin
        a_bist_men[m] <= running && !op_port_b;
        a_bist_wen[m] <= running && !op_port_b && op_write;
        a_bist_ren[m] <= running && !op_port_b && !op_write;
        a_bist_din[m] <= op_value;
        bist_addr[m]  <= address;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_check <= 1'b0;
      issue_value <= 1'b0;
      issue_final <= 1'b0;
    end else begin
      issue_check <= running && !op_write;
      issue_value <= op_value;
      issue_final <= running && final_op;
    end
  end

  // READ PIPELINE
  // The compare stage lines up with the capture registers of each memory,
  // one cycle after DOUT.
  logic read_check;
  logic read_value;
  logic read_port_b;
  logic read_final;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_check    <= 1'b0;
      read_value    <= 1'b0;
      read_final    <= 1'b0;
      compare_check <= 1'b0;
      compare_value <= 1'b0;
      compare_final <= 1'b0;
    end else begin
      read_check    <= issue_check;
      read_value    <= issue_value;
      read_final    <= issue_final;
      compare_check <= read_check;
      compare_value <= read_value;
      compare_final <= read_final;
    end
  end

  // PORT B
  if (TWO_PORT) begin : g_port_b
    for (genvar m = 0; m < MEMORIES; m++) begin : g_pins
      always_ff @(posedge pin_clk[m] or negedge rst_n) begin
        if (!rst_n) begin
          b_bist_men[m] <= 1'b0;
          b_bist_wen[m] <= 1'b0;
          b_bist_ren[m] <= 1'b0;
          b_bist_din[m] <= 1'b0;
        end else begin
          b_bist_men[m] <= running && op_port_b;
          b_bist_wen[m] <= running && op_port_b && op_write;
          b_bist_ren[m] <= running && op_port_b && !op_write;
          b_bist_din[m] <= op_value;
        end
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        issue_port_b   <= 1'b0;
        read_port_b    <= 1'b0;
        compare_port_b <= 1'b0;
      end else begin
        issue_port_b   <= op_port_b;
        read_port_b    <= issue_port_b;
        compare_port_b <= read_port_b;
      end
    end
  end else begin : g_no_port_b
    assign b_bist_men     = '0;
    assign b_bist_wen     = '0;
    assign b_bist_ren     = '0;
    assign b_bist_din     = '0;
    assign issue_port_b   = 1'b0;
    assign read_port_b    = 1'b0;
    assign compare_port_b = 1'b0;
  end

`ifndef SYNTHESIS
  // ALGORITHM CHECK
  // Each operation at the pins is compared with the march in its usual
  // notation (+ for an upward element, - for a downward one), numbered from
  // the start pulse. The check is written apart from the element table, so
  // that a change to either one is seen.
  localparam int    WORDS    = 256;
  localparam int    ELEMENTS = TWO_PORT ? 9 : 6;
  localparam string MARCH [9] = '{"+w0", "+r0w1", "+r1w0", "-r0w1", "-r1w0", "+r0", "+w0", "+r0w1", "-r1w0r0"};

  typedef struct packed {
    logic       read;
    logic       value;
    logic       port_b;
    logic [7:0] address;
    logic       last;
  } march_op_t;

  function automatic march_op_t march_op(input int number);
    march_op_t op;
    int        remaining;
    int        ops;

    op        = '0;
    remaining = number;
    for (int index = 0; index < ELEMENTS; index++) begin
      ops = (MARCH[index].len() - 1) / 2;
      if (remaining >= 0 && remaining < WORDS * ops) begin
        op.read    = MARCH[index][1 + 2 * (remaining % ops)] == "r";
        op.value   = MARCH[index][2 + 2 * (remaining % ops)] == "1";
        op.port_b  = TWO_PORT && ((index < 6) == op.read);
        op.address = 8'((MARCH[index][0] == "-") ? WORDS - 1 - remaining / ops : remaining / ops);
        op.last    = index == ELEMENTS - 1 && remaining == WORDS * ops - 1;
        remaining  = -1;
      end else begin
        remaining -= WORDS * ops;
      end
    end
    return op;
  endfunction

  // The checks start with the first reset, so a random power-up state is not judged.
  logic armed = 1'b0;

  always @(posedge clk) if (!rst_n) armed <= 1'b1;

  int              number = -2;       // operation at the pins, below 0 when none is due
  march_op_t       expected;
  march_op_t [1:0] reads = '0;        // the two cycles from the pins to the compare stage
  logic            pin_write;
  logic            pin_value;

  // The copies of the first memory stand for all, and the copies must agree.
  logic       first_a_men;
  logic       first_a_wen;
  logic       first_a_ren;
  logic       first_a_din;
  logic       first_b_men;
  logic       first_b_wen;
  logic       first_b_ren;
  logic       first_b_din;
  logic [7:0] first_addr;

  assign first_a_men = a_bist_men[0];
  assign first_a_wen = a_bist_wen[0];
  assign first_a_ren = a_bist_ren[0];
  assign first_a_din = a_bist_din[0];
  assign first_b_men = b_bist_men[0];
  assign first_b_wen = b_bist_wen[0];
  assign first_b_ren = b_bist_ren[0];
  assign first_b_din = b_bist_din[0];
  assign first_addr  = bist_addr[0];

  for (genvar m = 1; m < MEMORIES; m++) begin : g_copies
    copies_agree: assert property (@(posedge clk) disable iff (!rst_n || !armed)
      {a_bist_men[m], a_bist_wen[m], a_bist_ren[m], a_bist_din[m], b_bist_men[m], b_bist_wen[m], b_bist_ren[m],
       b_bist_din[m], bist_addr[m]} == {first_a_men, first_a_wen, first_a_ren, first_a_din, first_b_men,
       first_b_wen, first_b_ren, first_b_din, first_addr})
      else $error("mbist_march: pin registers of memory %0d differ from memory 0", m);
  end

  assign expected  = march_op(number);
  assign pin_write = first_a_wen || first_b_wen;
  assign pin_value = first_b_men ? first_b_din : first_a_din;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      number <= -2;
      reads  <= '0;
    end else if (armed) begin
      if (number >= 0) begin
        assert (first_a_men != first_b_men)
          else $error("mbist_march: operation %0d not on exactly one port", number);
        assert ((first_a_wen || first_a_ren) == first_a_men && !(first_a_wen && first_a_ren) &&
                (first_b_wen || first_b_ren) == first_b_men && !(first_b_wen && first_b_ren))
          else $error("mbist_march: operation %0d enables no single write or read", number);
        assert (first_b_men == expected.port_b && pin_write == !expected.read && first_addr == expected.address &&
                (expected.read || pin_value == expected.value))
          else $error("mbist_march: operation %0d is %s%0d at %0d on port %s, the march has %s%0d at %0d on port %s",
                      number, pin_write ? "w" : "r", pin_value, first_addr, first_b_men ? "B" : "A",
                      expected.read ? "r" : "w", expected.value, expected.address, expected.port_b ? "B" : "A");
        assert (issue_final == expected.last)
          else $error("mbist_march: last operation marked %0s at %0d", issue_final ? "early" : "late", number);
      end else begin
        assert (!first_a_men && !first_b_men)
          else $error("mbist_march: operation outside the march");
      end

      assert (compare_check == reads[1].read && compare_final == reads[1].last &&
              (!compare_check || (compare_value == reads[1].value && compare_port_b == reads[1].port_b)))
        else $error("mbist_march: compare stage out of step with the reads");

      reads <= {reads[0], number >= 0 ? expected : march_op_t'(0)};
      if (start)
        number <= -1;
      else if (number == -1 || (number >= 0 && !expected.last))
        number <= number + 1;
      else
        number <= -2;
    end
  end
`endif

endmodule
