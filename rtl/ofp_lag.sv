module ofp_lag (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lag_start,
  output logic               lag_done,

  input  logic [8:0]         lag_lo,
  input  logic [8:0]         lag_hi,
  input  logic [15:0]        m00,
  input  logic [15:0]        m01,
  input  logic [15:0]        m11,
  input  logic [5:0]         chi_align_shift,
  input  logic [5:0]         amp_shift,
  input  logic [5:0]         chi_out_shift,
  input  logic [4:0]         exp_forward,
  input  logic [4:0]         exp_inverse,
  input  logic signed [43:0] chi2_zero,
  input  logic               bin_sat,

  output logic               lag_read,
  output logic [8:0]         lag_index,
  input  logic [127:0]       chan_rdata,

  output logic [31:0]        lag_b0,
  output logic [31:0]        lag_w0,
  output logic [15:0]        lag_alt0,
  output logic [31:0]        lag_b1,
  output logic [31:0]        lag_w1,
  input  logic signed [33:0] lane0_p_re,
  input  logic signed [33:0] lane0_p_im,
  input  logic signed [33:0] lane1_p_re,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [8:0]         res_lag,
  output logic [23:0]        res_amp_a,
  output logic [23:0]        res_amp_b,
  output logic [31:0]        res_chi2,
  output logic [3:0]         res_flags,
  output logic [4:0]         res_exp_forward,
  output logic [4:0]         res_exp_inverse
);

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    SCAN,
    REREAD,
    SCALE,
    RESULT
  } state_t;

  state_t state;

  // shift units: amp_a, amp_b and chi-square
  logic               unit_load;
  logic signed [47:0] unit_load_value [3];
  logic signed [7:0]  unit_load_shift [3];
  logic signed [47:0] unit_value [3];
  logic signed [7:0]  unit_remaining [3];
  logic [2:0]         unit_round;
  logic [2:0]         unit_finish;
  logic [2:0]         unit_carry;
  logic [2:0]         unit_busy;

  // clamps a value that would leave 48 bits, which is far beyond any output field
  function automatic logic signed [47:0] shift_left_sat(input logic signed [47:0] value, input logic by_four);
    logic overflow;
    if (by_four) begin
      overflow = (value[47:43] != {5{value[47]}});
    end else begin
      overflow = (value[47:46] != {2{value[47]}});
    end
    if (overflow) begin
      shift_left_sat = value[47] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    end else if (by_four) begin
      shift_left_sat = value <<< 4;
    end else begin
      shift_left_sat = value <<< 1;
    end
  endfunction

  // a rounding right shift by n is n-1 floor shifts and a final (v+1)>>>1
  // the final increment takes two cycles, low half first, because a 48-bit increment
  // behind the shift multiplexer does not fit one cycle
  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      if (unit_load) begin
        unit_value[u] <= unit_load_value[u];
        unit_finish[u] <= 1'b0;
        if (unit_load_shift[u] < 0) begin
          unit_remaining[u] <= unit_load_shift[u] + 8'sd1;
          unit_round[u] <= 1'b1;
        end else begin
          unit_remaining[u] <= unit_load_shift[u];
          unit_round[u] <= 1'b0;
        end
      end else if (unit_remaining[u] >= 8'sd4) begin
        unit_value[u] <= shift_left_sat(unit_value[u], 1'b1);
        unit_remaining[u] <= unit_remaining[u] - 8'sd4;
      end else if (unit_remaining[u] >= 8'sd1) begin
        unit_value[u] <= shift_left_sat(unit_value[u], 1'b0);
        unit_remaining[u] <= unit_remaining[u] - 8'sd1;
      end else if (unit_remaining[u] <= -8'sd4) begin
        unit_value[u] <= unit_value[u] >>> 4;
        unit_remaining[u] <= unit_remaining[u] + 8'sd4;
      end else if (unit_remaining[u] <= -8'sd1) begin
        unit_value[u] <= unit_value[u] >>> 1;
        unit_remaining[u] <= unit_remaining[u] + 8'sd1;
      end else if (unit_round[u]) begin
        {unit_carry[u], unit_value[u][23:0]} <= 25'(unit_value[u][23:0]) + 25'd1;
        unit_round[u] <= 1'b0;
        unit_finish[u] <= 1'b1;
      end else if (unit_finish[u]) begin
        unit_value[u] <= $signed({unit_value[u][47:24] + 24'(unit_carry[u]), unit_value[u][23:0]}) >>> 1;
        unit_finish[u] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      unit_busy[u] = (unit_remaining[u] != 8'sd0) || unit_round[u] || unit_finish[u];
    end
  end

  function automatic logic [32:0] sat32(input logic signed [47:0] value);
    if (value > 48'sd2147483647) begin
      sat32 = {1'b1, 32'h7fffffff};
    end else if (value < -48'sd2147483648) begin
      sat32 = {1'b1, 32'h80000000};
    end else begin
      sat32 = {1'b0, value[31:0]};
    end
  endfunction

  function automatic logic [24:0] sat24(input logic signed [47:0] value);
    if (value > 48'sd8388607) begin
      sat24 = {1'b1, 24'h7fffff};
    end else if (value < -48'sd8388608) begin
      sat24 = {1'b1, 24'h800000};
    end else begin
      sat24 = {1'b0, value[23:0]};
    end
  endfunction

  // exponent sums
  logic [5:0]        exp_sum;
  logic signed [7:0] align_amount;
  logic signed [7:0] amp_amount;
  logic signed [7:0] chi_amount;

  assign exp_sum = {1'b0, exp_forward} + {1'b0, exp_inverse};
  assign align_amount = 8'sd0 - $signed({1'b0, exp_inverse, 1'b0} + {2'b00, chi_align_shift});
  assign amp_amount = $signed({2'b00, exp_sum}) - $signed({2'b00, amp_shift});
  assign chi_amount = $signed({1'b0, exp_sum, 1'b0}) - $signed({2'b00, chi_out_shift});

  // lag scan
  logic [8:0]  scan_index;
  logic        scan_last;
  logic [1:0]  read_bank [2];
  logic [31:0] q_word;
  logic [31:0] q_delay [4];
  logic [10:0] chain_valid;
  logic        window_empty;
  logic [8:0]  best_lag;
  logic [2:0]  reread_count;

  assign window_empty = (lag_lo > lag_hi);
  assign scan_last = (scan_index == lag_hi);
  assign lag_read = (state == SCAN) || (state == REREAD && chain_valid == '0 && reread_count == 3'd0);
  assign lag_index = (state == SCAN) ? scan_index : best_lag;

  always_ff @(posedge clk) begin
    read_bank[0] <= {lag_index[8], ^lag_index};
    read_bank[1] <= read_bank[0];
  end

  assign q_word = chan_rdata[32 * read_bank[1] +: 32];

  always_ff @(posedge clk) begin
    q_delay[0] <= q_word;
    for (int n = 1; n < 4; n++) begin
      q_delay[n] <= q_delay[n - 1];
    end
  end

  assign lag_b0 = q_word;
  assign lag_w0 = {m01, m00};
  assign lag_alt0 = m11;
  assign lag_b1 = q_delay[3];

  // aa16 = sat16(rsh(aa, 15))
  function automatic logic [15:0] product_to16(input logic signed [33:0] value);
    logic signed [34:0] rounded;
    rounded = (35'(value) + 35'sd16384) >>> 15;
    if (rounded > 35'sd32767) begin
      product_to16 = 16'h7fff;
    end else if (rounded < -35'sd32768) begin
      product_to16 = 16'h8000;
    end else begin
      product_to16 = rounded[15:0];
    end
  endfunction

  logic [15:0] aa16;
  logic [15:0] ab16;

  always_ff @(posedge clk) begin
    aa16 <= product_to16(lane0_p_re);
    ab16 <= product_to16(lane0_p_im);
  end

  assign lag_w1 = {ab16, aa16};

  // chi2(t) = sat32(chi2_0' - qMq(t))
  logic signed [31:0] chi2_base;
  logic signed [31:0] quad_form;
  logic signed [31:0] chi2_now;

  function automatic logic [31:0] clamp32(input logic signed [47:0] value);
    if (value > 48'sd2147483647) begin
      clamp32 = 32'h7fffffff;
    end else if (value < -48'sd2147483648) begin
      clamp32 = 32'h80000000;
    end else begin
      clamp32 = value[31:0];
    end
  endfunction

  logic signed [32:0] chi2_diff;

  assign chi2_diff = 33'(chi2_base) - 33'(quad_form);

  always_ff @(posedge clk) begin
    quad_form <= clamp32(48'(lane1_p_re));
    if (chi2_diff[32] == chi2_diff[31]) begin
      chi2_now <= chi2_diff[31:0];
    end else begin
      chi2_now <= chi2_diff[32] ? 32'h80000000 : 32'h7fffffff;
    end
  end

  // best lag, a one-cycle loop straight from registers
  logic signed [31:0] best_chi2;
  logic [8:0]         compare_index;
  logic               best_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_chi2 <= '0;
      best_lag <= '0;
      best_empty <= 1'b1;
      compare_index <= '0;
    end else if (lag_start) begin
      best_empty <= 1'b1;
      compare_index <= lag_lo;
    end else if (chain_valid[10]) begin
      compare_index <= compare_index + 9'd1;
      if (best_empty || (chi2_now < best_chi2)) begin
        best_chi2 <= chi2_now;
        best_lag <= compare_index;
        best_empty <= 1'b0;
      end
    end
  end

  // control
  logic [32:0] align_sat;
  logic        align_clip;

  assign align_sat = sat32(unit_value[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_index <= '0;
      chain_valid <= '0;
      reread_count <= '0;
      unit_load <= 1'b0;
      chi2_base <= '0;
      align_clip <= 1'b0;
    end else begin
      chain_valid <= {chain_valid[9:0], state == SCAN};
      unit_load <= 1'b0;
      case (state)
        IDLE: begin
          if (lag_start) begin
            state <= state_t'(window_empty ? RESULT : ALIGN);
            scan_index <= lag_lo;
            unit_load <= !window_empty;
          end
        end
        ALIGN: begin
          if (!unit_load && !unit_busy[2]) begin
            chi2_base <= align_sat[31:0];
            align_clip <= align_sat[32];
            state <= SCAN;
          end
        end
        SCAN: begin
          scan_index <= scan_index + 9'd1;
          if (scan_last) begin
            state <= REREAD;
            reread_count <= '0;
          end
        end
        REREAD: begin
          if (chain_valid == '0) begin
            reread_count <= reread_count + 3'd1;
            if (reread_count == 3'd5) begin
              unit_load <= 1'b1;
              state <= SCALE;
            end
          end
        end
        SCALE: begin
          if (!unit_load && unit_busy == '0) begin
            state <= RESULT;
          end
        end
        default: begin
          if (lag_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      unit_load_value[u] = '0;
      unit_load_shift[u] = '0;
    end
    if (state == ALIGN) begin
      unit_load_value[2] = 48'(chi2_zero);
      unit_load_shift[2] = align_amount;
    end else begin
      unit_load_value[0] = 48'(lane0_p_re);
      unit_load_value[1] = 48'(lane0_p_im);
      unit_load_value[2] = 48'(best_chi2);
      unit_load_shift[0] = amp_amount;
      unit_load_shift[1] = amp_amount;
      unit_load_shift[2] = chi_amount;
    end
  end

  // result
  logic [24:0] amp_a_sat;
  logic [24:0] amp_b_sat;
  logic [32:0] chi2_out_sat;

  assign amp_a_sat = sat24(unit_value[0]);
  assign amp_b_sat = sat24(unit_value[1]);
  assign chi2_out_sat = sat32(unit_value[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_lag <= '0;
      res_amp_a <= '0;
      res_amp_b <= '0;
      res_chi2 <= '0;
      res_flags <= '0;
      res_exp_forward <= '0;
      res_exp_inverse <= '0;
    end else if (state == RESULT && !res_valid) begin
      res_valid <= 1'b1;
      res_exp_forward <= exp_forward;
      res_exp_inverse <= exp_inverse;
      if (window_empty) begin
        res_lag <= '0;
        res_amp_a <= '0;
        res_amp_b <= '0;
        res_chi2 <= '0;
        res_flags <= 4'b1000;
      end else begin
        res_lag <= best_lag;
        res_amp_a <= amp_a_sat[23:0];
        res_amp_b <= amp_b_sat[23:0];
        res_chi2 <= chi2_out_sat[31:0];
        res_flags <= {1'b0, bin_sat, chi2_out_sat[32] || align_clip, amp_a_sat[24] || amp_b_sat[24]};
      end
    end else if (res_valid && res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign lag_done = res_valid && res_ready;

endmodule
