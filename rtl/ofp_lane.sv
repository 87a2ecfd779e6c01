module ofp_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               active,

  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic signed [15:0] w_alt,
  input  logic               neg_0,
  input  logic               neg_1,
  input  logic               neg_2,
  input  logic               neg_3,

  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic               split,
  input  logic [1:0]         shift,

  input  logic signed [33:0] ext_re,
  input  logic signed [33:0] ext_im,

  output logic signed [33:0] p_re,
  output logic signed [33:0] p_im,
  output logic signed [15:0] top_re,
  output logic signed [15:0] top_im,
  output logic signed [15:0] bot_re,
  output logic signed [15:0] top_late_re,
  output logic signed [15:0] top_late_im,
  output logic signed [15:0] bot_late_re,
  output logic signed [15:0] bot_late_im,
  output logic               clip
);

  logic lane_clk;

  ofp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // operand registers
  logic signed [15:0] op_b_re;
  logic signed [15:0] op_b_im;
  logic signed [15:0] op_w_re;
  logic signed [15:0] op_w_im;
  logic signed [15:0] op_w_alt;
  logic               op_neg_0;
  logic               op_neg_1;
  logic               op_neg_2;
  logic               op_neg_3;

  always_ff @(posedge lane_clk) begin
    op_b_re <= b_re;
    op_b_im <= b_im;
    op_w_re <= w_re;
    op_w_im <= w_im;
    op_w_alt <= w_alt;
    op_neg_0 <= neg_0;
    op_neg_1 <= neg_1;
    op_neg_2 <= neg_2;
    op_neg_3 <= neg_3;
  end

  // first multiply stage
  // each 16x16 product is split into a signed high byte and an unsigned low
  // byte of b, so the two partial products fit one cycle and are summed in the next
  logic signed [15:0] mul_x [4];
  logic signed [15:0] mul_y [4];
  logic signed [23:0] part_hi [4];
  logic signed [24:0] part_lo [4];
  logic signed [23:0] m1_hi [4];
  logic signed [24:0] m1_lo [4];
  logic               m1_neg_0;
  logic               m1_neg_1;
  logic               m1_neg_2;
  logic               m1_neg_3;

  assign mul_x[0] = op_b_re;
  assign mul_y[0] = op_w_re;
  assign mul_x[1] = op_b_im;
  assign mul_y[1] = op_w_im;
  assign mul_x[2] = op_b_re;
  assign mul_y[2] = op_w_im;
  assign mul_x[3] = op_b_im;
  assign mul_y[3] = op_w_alt;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      part_hi[n] = $signed(mul_x[n][15:8]) * mul_y[n];
      part_lo[n] = $signed({1'b0, mul_x[n][7:0]}) * mul_y[n];
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int n = 0; n < 4; n++) begin
      m1_hi[n] <= part_hi[n];
      m1_lo[n] <= part_lo[n];
    end
    m1_neg_0 <= op_neg_0;
    m1_neg_1 <= op_neg_1;
    m1_neg_2 <= op_neg_2;
    m1_neg_3 <= op_neg_3;
  end

  // addend, one cycle behind the operands
  logic signed [16:0] a_hold_re;
  logic signed [16:0] a_hold_im;
  logic               split_hold;
  logic [1:0]         shift_hold;

  always_ff @(posedge lane_clk) begin
    a_hold_re <= a_re;
    a_hold_im <= a_im;
    split_hold <= split;
    shift_hold <= shift;
  end

  // second multiply stage
  // the partial products, the external addend, the base and the rounding constant are reduced
  // in carry-save form, so P and both butterfly sums each end in one carry-propagate add
  // (a negated product enters as its complement plus 257, 256 for the high byte and 1 for the low)
  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [35:0] high_term(input logic signed [23:0] value, input logic negate);
    logic [35:0] extended;
    extended = 36'(value) ^ {36{negate}};
    return {extended[27:0], 8'h00};
  endfunction

  function automatic logic [35:0] low_term(input logic signed [24:0] value, input logic negate);
    return 36'(value) ^ {36{negate}};
  endfunction

  // carry-save rows of P
  function automatic logic [143:0] product_rows(input logic signed [23:0] high_0, input logic signed [24:0] low_0,
                                                input logic negate_0,
                                                input logic signed [23:0] high_1, input logic signed [24:0] low_1,
                                                input logic negate_1, input logic signed [33:0] addend);
    logic [35:0] fix;
    logic [71:0] first;
    logic [71:0] second;
    fix = {26'd0, negate_0 & negate_1, negate_0 ^ negate_1, 6'd0, negate_0 & negate_1, negate_0 ^ negate_1};
    first = compress(high_term(high_0, negate_0), low_term(low_0, negate_0), high_term(high_1, negate_1));
    second = compress(low_term(low_1, negate_1), 36'(addend), fix);
    return {second, first};
  endfunction

  // base - P is taken as base + ~S0 + ~S1 + ~S2 + ~S3 + 4
  function automatic logic [71:0] butterfly_rows(input logic [143:0] rows, input logic [35:0] base,
                                                 input logic [35:0] round, input logic subtract);
    logic [35:0] term [4];
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;
    logic [71:0] fourth;
    for (int n = 0; n < 4; n++) begin
      term[n] = rows[36 * n +: 36] ^ {36{subtract}};
    end
    first = compress(term[0], term[1], term[2]);
    second = compress(term[3], base | {33'd0, subtract, 2'b00}, round);
    third = compress(first[35:0], first[71:36], second[35:0]);
    fourth = compress(third[35:0], third[71:36], second[71:36]);
    return fourth;
  endfunction

  function automatic logic [35:0] finish_rows(input logic [143:0] rows);
    logic [71:0] third;
    logic [71:0] fourth;
    third = compress(rows[35:0], rows[71:36], rows[107:72]);
    fourth = compress(third[35:0], third[71:36], rows[143:108]);
    return fourth[35:0] + fourth[71:36];
  endfunction

  logic [143:0] rows_re;
  logic [143:0] rows_im;
  logic [35:0]  base_re;
  logic [35:0]  base_im;
  logic [35:0]  base_round;
  logic [71:0]  top_rows_re;
  logic [71:0]  top_rows_im;
  logic [71:0]  bot_rows_re;
  logic [71:0]  bot_rows_im;

  always_comb begin
    rows_re = product_rows(m1_hi[0], m1_lo[0], m1_neg_0, m1_hi[1], m1_lo[1], m1_neg_1, split_hold ? ext_re : '0);
    rows_im = product_rows(m1_hi[2], m1_lo[2], m1_neg_2, m1_hi[3], m1_lo[3], m1_neg_3, split_hold ? ext_im : '0);
    base_re = 36'(a_hold_re) <<< 15;
    base_im = 36'(a_hold_im) <<< 15;
    // half an LSB less one, so that a tie rounds down here and is set odd by round_sat
    base_round = (36'd1 << (5'd14 + 5'(split_hold) + 5'(shift_hold))) - 36'd1;
    top_rows_re = butterfly_rows(rows_re, base_re, base_round, 1'b0);
    top_rows_im = butterfly_rows(rows_im, base_im, base_round, 1'b0);
    bot_rows_re = butterfly_rows(rows_re, base_re, base_round, 1'b1);
    bot_rows_im = butterfly_rows(rows_im, base_im, base_round, 1'b1);
  end

  // A tie leaves every bit below the field of the sum set, since half an LSB less one was added.
  // The two carry-save rows add to all ones there exactly when they differ in every bit, so the tie
  // is read from the rows beside the carry-propagate add, and the low bits of the sums are not kept.
  function automatic logic tie_of(input logic [71:0] rows, input logic [2:0] shift_code);
    logic [18:0] differ;
    differ = rows[18:0] ^ rows[54:36];
    case (shift_code)
      3'd0: return &differ[14:0];
      3'd1: return &differ[15:0];
      3'd2: return &differ[16:0];
      3'd3: return &differ[17:0];
      default: return &differ[18:0];
    endcase
  endfunction

  logic signed [35:0] sum_top_re;
  logic signed [35:0] sum_top_im;
  logic signed [35:0] sum_bot_re;
  logic signed [35:0] sum_bot_im;
  logic [2:0]         out_shift;
  logic [2:0]         next_shift;
  logic [3:0]         tie;

  assign next_shift = 3'(shift_hold) + 3'(split_hold);

  always_ff @(posedge lane_clk) begin
    p_re <= 34'(finish_rows(rows_re));
    p_im <= 34'(finish_rows(rows_im));
    sum_top_re <= top_rows_re[35:0] + top_rows_re[71:36];
    sum_top_im <= top_rows_im[35:0] + top_rows_im[71:36];
    sum_bot_re <= bot_rows_re[35:0] + bot_rows_re[71:36];
    sum_bot_im <= bot_rows_im[35:0] + bot_rows_im[71:36];
    tie <= {tie_of(bot_rows_im, next_shift), tie_of(bot_rows_re, next_shift),
            tie_of(top_rows_im, next_shift), tie_of(top_rows_re, next_shift)};
    out_shift <= next_shift;
  end

  // shift by 15 + out_shift, round a tie to odd and saturate
  logic signed [15:0] res_top_re;
  logic signed [15:0] res_top_im;
  logic signed [15:0] res_bot_re;
  logic signed [15:0] res_bot_im;
  logic signed [15:0] bot_im;
  logic [3:0]         res_clip;

  // out_shift is at most 4 (shift 3 and the split)
  function automatic logic [16:0] round_sat(input logic [35:0] value, input logic [2:0] shift_code, input logic tie);
    logic [15:0] field;
    logic        fits;
    field = 16'(value >> (6'd15 + 6'(shift_code)));
    case (shift_code)
      3'd0: fits = (value[35:30] == {6{value[35]}});
      3'd1: fits = (value[35:31] == {5{value[35]}});
      3'd2: fits = (value[35:32] == {4{value[35]}});
      3'd3: fits = (value[35:33] == {3{value[35]}});
      default: fits = (value[35:34] == {2{value[35]}});
    endcase
    if (fits) begin
      return {1'b0, field[15:1], field[0] | tie};
    end
    return value[35] ? {1'b1, 16'h8000} : {1'b1, 16'h7fff};
  endfunction

  always_comb begin
    {res_clip[0], res_top_re} = round_sat(sum_top_re, out_shift, tie[0]);
    {res_clip[1], res_top_im} = round_sat(sum_top_im, out_shift, tie[1]);
    {res_clip[2], res_bot_re} = round_sat(sum_bot_re, out_shift, tie[2]);
    {res_clip[3], res_bot_im} = round_sat(sum_bot_im, out_shift, tie[3]);
  end

  always_ff @(posedge lane_clk) begin
    top_re <= res_top_re;
    top_im <= res_top_im;
    bot_re <= res_bot_re;
    bot_im <= res_bot_im;
    clip <= |res_clip;
    top_late_re <= top_re;
    top_late_im <= top_im;
    bot_late_re <= bot_re;
    bot_late_im <= bot_im;
  end

endmodule
