// Memory BIST sequencer for the eight march engines.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // one-cycle pulse from the MBIST register
  input  logic [7:0]  engine_done,
  input  logic [7:0]  engine_fail,

  output logic        mbist_reset,
  output logic        ph_hold,
  output logic        cnt_hold,
  output logic        bist_en,
  output logic        engine_start,

  output logic        busy,
  output logic        done,
  output logic [7:0]  fail,           // es0..es5, ph, cnt
  output logic [15:0] cycles
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    ENABLE,
    LAUNCH,
    RUN,
    DISABLE,
    RELEASE
  } state_t;

  state_t     state;
  logic [1:0] quiet_count;
  logic       holding;
  logic       all_done;
  logic       timeout;

  assign all_done = &engine_done;
  assign timeout  = &cycles;

  // A stuck engine ends the run at the counter limit and is reported as
  // failed, so the chip never stays in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      quiet_count  <= '0;
      holding      <= 1'b0;
      bist_en      <= 1'b0;
      engine_start <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= '0;
      cycles       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= QUIET;
            quiet_count <= '0;
            holding     <= 1'b1;
            busy        <= 1'b1;
            done        <= 1'b0;
            fail        <= '0;
          end
        end

        // functional ports idle before BIST_EN rises
        QUIET: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_count == 2'd3) begin
            state   <= ENABLE;
            bist_en <= 1'b1;
            cycles  <= '0;
          end
        end

        ENABLE: begin
          state        <= LAUNCH;
          engine_start <= 1'b1;
          cycles       <= cycles + 16'd1;
        end

        // engines clear their done flags on this edge
        LAUNCH: begin
          state        <= RUN;
          engine_start <= 1'b0;
          cycles       <= cycles + 16'd1;
        end

        RUN: begin
          if (all_done || timeout) begin
            state <= DISABLE;
            fail  <= engine_fail | ~engine_done;
          end
          if (!timeout) begin
            cycles <= cycles + 16'd1;
          end
        end

        DISABLE: begin
          state   <= RELEASE;
          bist_en <= 1'b0;
        end

        RELEASE: begin
          state   <= IDLE;
          holding <= 1'b0;
          busy    <= 1'b0;
          done    <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign mbist_reset = holding;
  assign ph_hold     = holding;
  assign cnt_hold    = holding;

endmodule
