// New phase word of one channel from its old word and one event.
module smoother_update
  import haramosh_pkg::*;
(
  input  logic               old_active,
  input  logic [SD_BITS-1:0] old_sd,
  input  logic [15:0]        old_avg,
  input  logic               is_clear,
  input  logic               is_filter,
  input  logic               decide,         // decision whose port is not busy
  input  logic               clear_active,
  input  logic [FILL_W-1:0]  fill,
  output logic [31:0]        word,
  output logic [1:0]         just
);

  localparam logic [17:0] OFFSET = 18'(-AVG_CENTRE);

  logic [15:0] filter_a, filter_b, filter_c;
  logic [15:0] filter_sum;
  logic [14:0] filter_carry;
  logic [15:0] avg_filtered;

  logic [17:0] sum_a, sum_b;
  logic [17:0] sum_row;
  logic [16:0] carry_row;
  logic [17:0] s;
  logic        negative, positive, apply;

  logic               new_active;
  logic [SD_BITS-1:0] new_sd;
  logic [15:0]        new_avg;

  // FILTER
  // avg - (avg >> 4) + fill is taken as avg + ~(avg >> 4) + fill + 1, one
  // carry-save row and one adder, with the +1 in the free carry LSB.
  assign filter_a     = old_avg;
  assign filter_b     = ~(old_avg >> AVG_SHIFT);
  assign filter_c     = 16'(fill);
  assign filter_sum   = filter_a ^ filter_b ^ filter_c;
  assign filter_carry = (filter_a[14:0] & filter_b[14:0]) | (filter_a[14:0] & filter_c[14:0]) |
                        (filter_b[14:0] & filter_c[14:0]);
  assign avg_filtered = filter_sum + {filter_carry, 1'b1};

  // DECISION
  assign sum_a     = 18'(old_avg);
  assign sum_b     = 18'(old_sd);
  assign sum_row   = sum_a ^ sum_b ^ OFFSET;
  assign carry_row = (sum_a[16:0] & sum_b[16:0]) | (sum_a[16:0] & OFFSET[16:0]) |
                     (sum_b[16:0] & OFFSET[16:0]);
  assign s         = sum_row + {carry_row, 1'b0};

  // s[11:0] is the new residue in all three cases, only the justification
  // needs the upper bits.
  assign negative = s[17];
  assign positive = !s[17] && |s[16:SD_BITS];
  assign apply    = decide && old_active;

  always_comb begin
    just = JUST_NOM;
    if (apply && negative) just = JUST_NEG;
    if (apply && positive) just = JUST_POS;
  end

  // NEW WORD
  assign new_active = is_clear ? clear_active : old_active;
  assign new_sd     = is_clear ? SD_BITS'(SD_INIT) : apply ? s[SD_BITS-1:0] : old_sd;
  assign new_avg    = is_clear  ? 16'({fill, 4'b0000}) :
                      is_filter ? avg_filtered : old_avg;

  assign word = {new_active, 3'b000, new_sd, new_avg};

endmodule
