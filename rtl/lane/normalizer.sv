// Median removal, MAD scaling and clipping of one sample stream. The first
// stage subtracts the median, the next reduces the sixteen partial products
// of diff x R to carry-save form, and the third adds them with the rounding
// bit. The last stage shifts by 10+e and compares the unshifted product with
// the clip level shifted the same way, so the shift and the compare run side
// by side.

module normalizer (
  input  logic               clk,
  input  logic [15:0]        sample,
  input  logic [15:0]        median,
  input  logic [15:0]        scale,
  input  logic [3:0]         exponent,
  input  logic [10:0]        clip_level,
  input  logic               zero_mode,
  input  logic               other_over,
  output logic               over,
  output logic signed [11:0] level,
  output logic               flag
);

  // Subtract median
  logic signed [16:0] diff;
  logic [15:0]        scale_1;
  logic [3:0]         exponent_1;
  logic [11:0]        clip_1;
  logic [11:0]        clip_above_1;
  logic [11:0]        clip_negative_1;
  logic               zero_1;

  always_ff @(posedge clk) begin
    diff <= $signed({1'b0, sample}) - $signed({1'b0, median});
    scale_1 <= scale;
    exponent_1 <= exponent;
    clip_1 <= {1'b0, clip_level};
    clip_above_1 <= {1'b0, clip_level} + 12'd1;
    clip_negative_1 <= -{1'b0, clip_level};
    zero_1 <= zero_mode;
  end

  // Partial products. The sign bit of each row is inverted and one constant
  // row puts back the sum of the sign weights, so no row is sign-extended.
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_0001_0000;

  logic [32:0] level_0 [17];

  for (genvar row = 0; row < 16; row++) begin : g_partial
    logic [16:0] partial;

    assign partial = scale_1[row] ? {~diff[16], diff[15:0]} : 17'h10000;
    assign level_0[row] = 33'(partial) << row;
  end

  assign level_0[16] = SIGN_CORRECTION;

  // Carry-save reduction, 17 rows to 2 in six levels of full adders
  function automatic logic [32:0] full_sum(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [32:0] full_carry(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  logic [32:0] level_1 [12];
  logic [32:0] level_2 [8];
  logic [32:0] level_3 [6];
  logic [32:0] level_4 [4];
  logic [32:0] level_5 [3];
  logic [32:0] level_6 [2];

  for (genvar adder = 0; adder < 5; adder++) begin : g_level_1
    assign level_1[2*adder] = full_sum(level_0[3*adder], level_0[3*adder+1], level_0[3*adder+2]);
    assign level_1[2*adder+1] = full_carry(level_0[3*adder], level_0[3*adder+1], level_0[3*adder+2]);
  end

  assign level_1[10] = level_0[15];
  assign level_1[11] = level_0[16];

  for (genvar adder = 0; adder < 4; adder++) begin : g_level_2
    assign level_2[2*adder] = full_sum(level_1[3*adder], level_1[3*adder+1], level_1[3*adder+2]);
    assign level_2[2*adder+1] = full_carry(level_1[3*adder], level_1[3*adder+1], level_1[3*adder+2]);
  end

  for (genvar adder = 0; adder < 2; adder++) begin : g_level_3
    assign level_3[2*adder] = full_sum(level_2[3*adder], level_2[3*adder+1], level_2[3*adder+2]);
    assign level_3[2*adder+1] = full_carry(level_2[3*adder], level_2[3*adder+1], level_2[3*adder+2]);
  end

  assign level_3[4] = level_2[6];
  assign level_3[5] = level_2[7];

  for (genvar adder = 0; adder < 2; adder++) begin : g_level_4
    assign level_4[2*adder] = full_sum(level_3[3*adder], level_3[3*adder+1], level_3[3*adder+2]);
    assign level_4[2*adder+1] = full_carry(level_3[3*adder], level_3[3*adder+1], level_3[3*adder+2]);
  end

  assign level_5[0] = full_sum(level_4[0], level_4[1], level_4[2]);
  assign level_5[1] = full_carry(level_4[0], level_4[1], level_4[2]);
  assign level_5[2] = level_4[3];

  assign level_6[0] = full_sum(level_5[0], level_5[1], level_5[2]);
  assign level_6[1] = full_carry(level_5[0], level_5[1], level_5[2]);

  logic [32:0] product_sum;
  logic [32:0] product_carry;
  logic [3:0]  exponent_2;
  logic [11:0] round_select;
  logic [11:0] clip_2;
  logic [14:0] clip_above_2;
  logic [14:0] clip_negative_2;
  logic [11:0] clip_negative_level_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    product_sum <= level_6[0];
    product_carry <= level_6[1];
    exponent_2 <= exponent_1;
    round_select <= 12'd1 << exponent_1;
    clip_2 <= clip_1;
    clip_above_2 <= 15'(clip_above_1) << exponent_1[1:0];
    clip_negative_2 <= 15'($signed(clip_negative_1)) << exponent_1[1:0];
    clip_negative_level_2 <= clip_negative_1;
    zero_2 <= zero_1;
  end

  // Final add with the rounding bit 2^(9+e)
  logic [32:0] round_bit;
  logic [32:0] round_sum;
  logic [32:0] round_carry;

  assign round_bit = {12'd0, round_select, 9'd0};
  assign round_sum = full_sum(product_sum, product_carry, round_bit);
  assign round_carry = full_carry(product_sum, product_carry, round_bit);

  // z > K exactly when the product reaches (K+1)*2^s, and z < -K exactly when
  // it is below -K*2^s, where s = 10+e and z is the product shifted down. The
  // limits were shifted by e[1:0] in the previous stage and e[3:2] is done
  // here, which keeps this shift to one 3:1 mux.
  logic signed [33:0] limit_high_next;
  logic signed [33:0] limit_low_next;

  always_comb begin
    case (exponent_2[3:2])
      2'd0: begin
        limit_high_next = $signed(34'(clip_above_2) << 10);
        limit_low_next = $signed(34'($signed(clip_negative_2)) <<< 10);
      end
      2'd1: begin
        limit_high_next = $signed(34'(clip_above_2) << 14);
        limit_low_next = $signed(34'($signed(clip_negative_2)) <<< 14);
      end
      default: begin
        limit_high_next = $signed(34'(clip_above_2) << 18);
        limit_low_next = $signed(34'($signed(clip_negative_2)) <<< 18);
      end
    endcase
  end

  logic signed [32:0] product;
  logic signed [33:0] limit_high;
  logic signed [33:0] limit_low;
  logic [3:0]         exponent_3;
  logic [11:0]        clip_3;
  logic [11:0]        clip_negative_3;
  logic               zero_3;

  always_ff @(posedge clk) begin
    product <= $signed(round_sum + round_carry);
    limit_high <= limit_high_next;
    limit_low <= limit_low_next;
    exponent_3 <= exponent_2;
    clip_3 <= clip_2;
    clip_negative_3 <= clip_negative_level_2;
    zero_3 <= zero_2;
  end

  // Shift, clip or zero. In zero mode the beat is blanked in both
  // polarizations when either sample lies beyond K, while each flag still
  // marks its own sample.
  logic signed [32:0] z;
  logic               blank;

  assign z = (product >>> 10) >>> exponent_3;
  assign over = (34'(product) >= limit_high) | (34'(product) < limit_low);
  assign blank = over | (zero_3 & other_over);

  always_ff @(posedge clk) begin
    flag <= over;
    if (!blank) begin
      level <= z[11:0];
    end else if (zero_3) begin
      level <= '0;
    end else if (product[32]) begin
      level <= clip_negative_3;
    end else begin
      level <= clip_3;
    end
  end

endmodule
