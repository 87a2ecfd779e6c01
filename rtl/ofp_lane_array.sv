module ofp_lane_array #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic [1:0]                fft_mode,
  input  logic                      bin_active,
  input  logic                      lag_active,

  input  logic                      lane0_issue,
  input  logic                      lane1_issue,
  input  logic [1:0]                lane0_b_sel,
  input  logic [1:0]                lane1_b_sel,
  input  logic [1:0]                lane0_a_sel,
  input  logic [1:0]                lane1_a_sel,
  input  logic [2:0]                lane0_twiddle_sel,
  input  logic [2:0]                lane1_twiddle_sel,
  input  logic [1:0]                lane0_shift,
  input  logic [1:0]                lane1_shift,

  input  logic [127:0]              chan_rdata,
  input  logic [63:0]               twd_rdata,

  input  logic [LANES*32-1:0]       bin_b,
  input  logic [LANES*32-1:0]       bin_w,
  input  logic [LANES*3-1:0]        bin_neg,
  input  logic [LANES-1:0]          bin_lane_valid,
  input  logic [2:0]                bin_low_count,
  input  logic                      bin_complete,

  input  logic [31:0]               lag_b0,
  input  logic [31:0]               lag_w0,
  input  logic [15:0]               lag_alt0,
  input  logic [31:0]               lag_b1,
  input  logic [31:0]               lag_w1,

  output logic [31:0]               lane0_top,
  output logic [31:0]               lane0_top_late,
  output logic [31:0]               lane0_bot_late,
  output logic [31:0]               lane1_top,
  output logic [31:0]               lane1_top_late,
  output logic [31:0]               lane1_bot_late,
  output logic [31:0]               split_edge_word,
  output logic [31:0]               split_v_word,

  output logic signed [33:0]        lane0_p_re,
  output logic signed [33:0]        lane0_p_im,
  output logic signed [33:0]        lane1_p_re,

  output logic signed [35:0]        group_re,
  output logic signed [35:0]        group_im,
  output logic                      group_valid
);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_FWD = 2'd1;
  localparam logic [1:0] MODE_SPLIT = 2'd2;
  localparam logic [1:0] MODE_INV = 2'd3;

  logic [31:0] chan_word [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chan_word[c] = chan_rdata[32 * c +: 32];
    end
  end

  // twiddle select: {unit, quadrant, half}
  // W^0 is taken as exactly 2^15, held as -2^15 with every product negated, because the table's
  // 32767 would round each butterfly by the sign of b and bias the results at the best lag
  function automatic logic [33:0] twiddle(input logic [63:0] data, input logic [2:0] sel);
    logic [31:0] pair;
    pair = sel[0] ? data[63:32] : data[31:0];
    if (sel[2]) begin
      pair = 32'h0000_8000;
    end
    if (sel[1]) begin
      twiddle = {sel[2], 1'b1, pair[15:0], pair[31:16]};
    end else begin
      twiddle = {sel[2], 1'b0, pair};
    end
  endfunction

  logic [33:0] lane0_twiddle;
  logic [33:0] lane1_twiddle;
  logic [33:0] split_twiddle;

  assign lane0_twiddle = twiddle(twd_rdata, lane0_twiddle_sel);
  assign lane1_twiddle = (fft_mode == MODE_SPLIT) ? split_twiddle : twiddle(twd_rdata, lane1_twiddle_sel);

  // split operands held for the second lane
  logic [31:0] split_a_first;
  logic [31:0] split_a_second;
  logic [31:0] split_b_first;
  logic        split_clk;

  ofp_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (fft_mode == MODE_SPLIT),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_twiddle <= lane0_twiddle;
    split_a_first <= chan_word[lane0_b_sel];
    split_a_second <= split_a_first;
    split_b_first <= chan_word[lane1_b_sel];
  end

  logic signed [16:0] split_e2_re;
  logic signed [16:0] split_e2_im;

  assign split_e2_re = 17'(signed'(split_a_second[15:0])) + 17'(signed'(split_b_first[15:0]));
  assign split_e2_im = 17'(signed'(split_a_second[31:16])) - 17'(signed'(split_b_first[31:16]));

  // operand selector
  logic [15:0]        op_b_re [LANES];
  logic [15:0]        op_b_im [LANES];
  logic [15:0]        op_w_re [LANES];
  logic [15:0]        op_w_im [LANES];
  logic [15:0]        op_w_alt [LANES];
  logic [2:0]         op_neg [LANES];
  logic               op_neg_0 [LANES];
  logic signed [16:0] op_a_re [LANES];
  logic signed [16:0] op_a_im [LANES];
  logic               op_split [LANES];
  logic [1:0]         op_shift [LANES];
  logic signed [33:0] op_ext_re [LANES];
  logic signed [33:0] op_ext_im [LANES];
  logic               lane_active [LANES];

  logic signed [33:0] p_re [LANES];
  logic signed [33:0] p_im [LANES];
  logic signed [15:0] top_re [LANES];
  logic signed [15:0] top_im [LANES];
  logic signed [15:0] bot_re [LANES];
  logic signed [15:0] top_late_re [LANES];
  logic signed [15:0] top_late_im [LANES];
  logic signed [15:0] bot_late_re [LANES];
  logic signed [15:0] bot_late_im [LANES];
  logic               clip [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_b_re[l] = bin_b[32 * l +: 16];
      op_b_im[l] = bin_b[32 * l + 16 +: 16];
      op_w_re[l] = bin_w[32 * l +: 16];
      op_w_im[l] = bin_w[32 * l + 16 +: 16];
      op_w_alt[l] = bin_w[32 * l +: 16];
      op_neg[l] = bin_neg[3 * l +: 3];
      op_neg_0[l] = 1'b0;
      op_a_re[l] = '0;
      op_a_im[l] = '0;
      op_split[l] = 1'b0;
      op_shift[l] = '0;
      op_ext_re[l] = '0;
      op_ext_im[l] = '0;
      lane_active[l] = bin_active;
    end

    lane_active[0] = (fft_mode != MODE_NONE) || bin_active || lag_active;
    lane_active[1] = lane_active[0];

    // lane 1 gates this addend with its own split flag
    op_ext_re[1] = p_re[0];
    op_ext_im[1] = p_im[0];

    case (fft_mode)
      MODE_FWD: begin
        {op_b_im[0], op_b_re[0]} = chan_word[lane0_b_sel];
        {op_w_im[0], op_w_re[0]} = lane0_twiddle[31:0];
        op_w_alt[0] = lane0_twiddle[15:0];
        op_neg[0] = {1'b0, lane0_twiddle[32], !lane0_twiddle[32]} ^ {3{lane0_twiddle[33]}};
        op_neg_0[0] = lane0_twiddle[33];
        op_a_re[0] = 17'(signed'(chan_word[lane0_a_sel][15:0]));
        op_a_im[0] = 17'(signed'(chan_word[lane0_a_sel][31:16]));
        op_shift[0] = lane0_shift;
      end
      MODE_SPLIT: begin
        {op_b_re[0], op_b_im[0]} = chan_word[lane0_b_sel];
        {op_w_im[0], op_w_re[0]} = lane0_twiddle[31:0];
        op_w_alt[0] = lane0_twiddle[15:0];
        op_neg[0] = {1'b1, lane0_twiddle[32], lane0_twiddle[32]} ^ {3{lane0_twiddle[33]}};
        op_neg_0[0] = lane0_twiddle[33];
        {op_b_re[1], op_b_im[1]} = chan_word[lane1_b_sel];
        {op_w_im[1], op_w_re[1]} = lane1_twiddle[31:0];
        op_w_alt[1] = lane1_twiddle[15:0];
        op_neg[1] = {1'b0, lane1_twiddle[32], !lane1_twiddle[32]} ^ {3{lane1_twiddle[33]}};
        op_neg_0[1] = lane1_twiddle[33];
        op_a_re[1] = split_e2_re;
        op_a_im[1] = split_e2_im;
        op_split[1] = 1'b1;
        op_shift[1] = lane1_shift;
      end
      MODE_INV: begin
        {op_b_im[0], op_b_re[0]} = chan_word[lane0_b_sel];
        {op_w_im[0], op_w_re[0]} = lane0_twiddle[31:0];
        op_w_alt[0] = lane0_twiddle[15:0];
        op_neg[0] = {1'b0, !lane0_twiddle[32], lane0_twiddle[32]} ^ {3{lane0_twiddle[33]}};
        op_neg_0[0] = lane0_twiddle[33];
        op_a_re[0] = 17'(signed'(chan_word[lane0_a_sel][15:0]));
        op_a_im[0] = 17'(signed'(chan_word[lane0_a_sel][31:16]));
        op_shift[0] = lane0_shift;
        {op_b_im[1], op_b_re[1]} = chan_word[lane1_b_sel];
        {op_w_im[1], op_w_re[1]} = lane1_twiddle[31:0];
        op_w_alt[1] = lane1_twiddle[15:0];
        op_neg[1] = {1'b0, !lane1_twiddle[32], lane1_twiddle[32]} ^ {3{lane1_twiddle[33]}};
        op_neg_0[1] = lane1_twiddle[33];
        op_a_re[1] = 17'(signed'(chan_word[lane1_a_sel][15:0]));
        op_a_im[1] = 17'(signed'(chan_word[lane1_a_sel][31:16]));
        op_shift[1] = lane1_shift;
      end
      default: begin
        if (lag_active) begin
          {op_b_im[0], op_b_re[0]} = lag_b0;
          {op_w_im[0], op_w_re[0]} = lag_w0;
          op_w_alt[0] = lag_alt0;
          op_neg[0] = 3'b000;
          {op_b_im[1], op_b_re[1]} = lag_b1;
          {op_w_im[1], op_w_re[1]} = lag_w1;
          op_w_alt[1] = lag_w1[15:0];
          op_neg[1] = 3'b000;
        end
      end
    endcase
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ofp_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .active      (lane_active[l]),
      .b_re        (op_b_re[l]),
      .b_im        (op_b_im[l]),
      .w_re        (op_w_re[l]),
      .w_im        (op_w_im[l]),
      .w_alt       (op_w_alt[l]),
      .neg_0       (op_neg_0[l]),
      .neg_1       (op_neg[l][0]),
      .neg_2       (op_neg[l][1]),
      .neg_3       (op_neg[l][2]),
      .a_re        (op_a_re[l]),
      .a_im        (op_a_im[l]),
      .split       (op_split[l]),
      .shift       (op_shift[l]),
      .ext_re      (op_ext_re[l]),
      .ext_im      (op_ext_im[l]),
      .p_re        (p_re[l]),
      .p_im        (p_im[l]),
      .top_re      (top_re[l]),
      .top_im      (top_im[l]),
      .bot_re      (bot_re[l]),
      .top_late_re (top_late_re[l]),
      .top_late_im (top_late_im[l]),
      .bot_late_re (bot_late_re[l]),
      .bot_late_im (bot_late_im[l]),
      .clip        (clip[l])
    );
  end

  // results toward the channel buffers
  assign lane0_top = {top_im[0], top_re[0]};
  assign lane0_top_late = {top_late_im[0], top_late_re[0]};
  assign lane0_bot_late = {bot_late_im[0], bot_late_re[0]};
  assign lane1_top = {top_im[1], top_re[1]};
  assign lane1_top_late = {top_late_im[1], top_late_re[1]};
  assign lane1_bot_late = {bot_late_im[1], bot_late_re[1]};
  assign split_edge_word = {bot_re[1], top_re[1]};

  // X[256-k] is stored conjugated, and the negation saturates
  logic [31:0] split_v_hold;

  always_ff @(posedge split_clk) begin
    split_v_hold <= lane1_bot_late;
    split_v_word[15:0] <= split_v_hold[15:0];
    split_v_word[31:16] <= (split_v_hold[31:16] == 16'h8000) ? 16'h7fff : 16'd0 - split_v_hold[31:16];
  end

  assign lane0_p_re = p_re[0];
  assign lane0_p_im = p_im[0];
  assign lane1_p_re = p_re[1];

  // cross-lane adder tree
  // lanes below bin_low_count finish the group opened in an earlier cycle, and
  // the others open the next group, which completes in a later cycle
  logic [LANES-1:0] tree_valid;
  logic [2:0]       tree_low_count;
  logic [LANES-1:0] tree_low [2];
  logic [LANES-1:0] tree_high [2];
  logic [2:0]       tree_complete;
  logic             tree_clk;

  ofp_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (bin_active),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // lane masks decoded ahead of the sum
  always_ff @(posedge tree_clk) begin
    tree_valid <= bin_lane_valid;
    tree_low_count <= bin_low_count;
    for (int l = 0; l < LANES; l++) begin
      tree_low[0][l] <= tree_valid[l] && (3'(l) < tree_low_count);
      tree_high[0][l] <= tree_valid[l] && (3'(l) >= tree_low_count);
    end
    tree_low[1] <= tree_low[0];
    tree_high[1] <= tree_high[0];
    tree_complete[0] <= bin_complete;
    tree_complete[1] <= tree_complete[0];
    tree_complete[2] <= tree_complete[1];
  end

  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [35:0] add_four(input logic [35:0] w, input logic [35:0] x,
                                           input logic [35:0] y, input logic [35:0] z);
    logic [71:0] first;
    logic [71:0] second;
    first = compress(w, x, y);
    second = compress(first[35:0], first[71:36], z);
    return second[35:0] + second[71:36];
  endfunction

  logic [35:0] low_re [4];
  logic [35:0] low_im [4];
  logic [35:0] high_re [4];
  logic [35:0] high_im [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      low_re[l] = '0;
      low_im[l] = '0;
      high_re[l] = '0;
      high_im[l] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      low_re[l] = tree_low[1][l] ? 36'(p_re[l]) : '0;
      low_im[l] = tree_low[1][l] ? 36'(p_im[l]) : '0;
      high_re[l] = tree_high[1][l] ? 36'(p_re[l]) : '0;
      high_im[l] = tree_high[1][l] ? 36'(p_im[l]) : '0;
    end
  end

  if (LANES == 4) begin : g_tree_full
    always_ff @(posedge tree_clk) begin
      group_re <= add_four(low_re[0], low_re[1], low_re[2], low_re[3]);
      group_im <= add_four(low_im[0], low_im[1], low_im[2], low_im[3]);
      group_valid <= tree_complete[2];
    end
  end else begin : g_tree_carry
    logic [35:0] carry_re;
    logic [35:0] carry_im;
    logic [35:0] total_re;
    logic [35:0] total_im;
    logic [35:0] next_re;
    logic [35:0] next_im;

    assign total_re = add_four(carry_re, low_re[0], low_re[1], low_re[2]);
    assign total_im = add_four(carry_im, low_im[0], low_im[1], low_im[2]);
    assign next_re = add_four(high_re[0], high_re[1], high_re[2], '0);
    assign next_im = add_four(high_im[0], high_im[1], high_im[2], '0);

    always_ff @(posedge tree_clk) begin
      group_re <= total_re;
      group_im <= total_im;
      group_valid <= tree_complete[2];
      carry_re <= tree_complete[2] ? next_re : total_re;
      carry_im <= tree_complete[2] ? next_im : total_im;
    end
  end

  // no clipping in the transforms
  logic [3:0] butterfly_age [2];

  always_ff @(posedge clk) begin
    butterfly_age[0] <= {butterfly_age[0][2:0], lane0_issue && (fft_mode == MODE_FWD || fft_mode == MODE_INV)};
    butterfly_age[1] <= {butterfly_age[1][2:0], lane1_issue && (fft_mode == MODE_SPLIT || fft_mode == MODE_INV)};
    assert (!(butterfly_age[0][3] && clip[0]))
      else $error("lane 0 butterfly result clipped");
    assert (!(butterfly_age[1][3] && clip[1]))
      else $error("lane 1 butterfly result clipped");
  end

endmodule
