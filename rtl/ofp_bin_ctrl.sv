module ofp_bin_ctrl #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     bin_start,
  output logic                     bin_done,

  input  logic [19:0]              align_shift,
  input  logic [5:0]               whiten_shift,
  input  logic [5:0]               corr_shift,

  output logic                     bin_read,
  output logic [7:0]               bin_read_word,
  output logic                     bin_z_write,
  output logic [8:0]               bin_z_index,
  output logic [31:0]              bin_z_data,
  input  logic [127:0]             chan_rdata,

  output logic                     cov_read,
  output logic [8:0]               cov_addr,
  input  logic [63:0]              cov_rdata0,
  input  logic [63:0]              cov_rdata1,
  output logic                     tpl_read,
  output logic [8:0]               tpl_addr,
  input  logic [63:0]              tpl_rdata0,
  input  logic [63:0]              tpl_rdata1,

  output logic [LANES*32-1:0]      bin_b,
  output logic [LANES*32-1:0]      bin_w,
  output logic [LANES*3-1:0]       bin_neg,
  output logic [LANES-1:0]         bin_lane_valid,
  output logic [2:0]               bin_low_count,
  output logic                     bin_complete,

  input  logic signed [35:0]       group_re,
  input  logic signed [35:0]       group_im,
  input  logic                     group_valid,

  output logic signed [43:0]       chi2_zero,
  output logic                     bin_sat
);

  localparam int SLOT = (28 + LANES - 1) / LANES;
  localparam int LAST_SLOT = 257;
  localparam int TAIL = 10;

  localparam logic [2:0] NEG_NORMAL = 3'b001;
  localparam logic [2:0] NEG_CONJ = 3'b010;
  localparam logic [2:0] NEG_DOT = 3'b000;

  // slot counters
  logic       running;
  logic       tail;
  logic [8:0] slot;
  logic [3:0] step;
  logic [3:0] tail_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tail <= 1'b0;
      slot <= '0;
      step <= '0;
      tail_count <= '0;
    end else if (bin_start) begin
      running <= 1'b1;
      tail <= 1'b0;
      slot <= '0;
      step <= '0;
    end else if (running) begin
      if (step == 4'(SLOT - 1)) begin
        step <= '0;
        slot <= slot + 9'd1;
        if (slot == 9'(LAST_SLOT)) begin
          running <= 1'b0;
          tail <= 1'b1;
          tail_count <= '0;
        end
      end else begin
        step <= step + 4'd1;
      end
    end else if (tail) begin
      tail_count <= tail_count + 4'd1;
      if (tail_count == 4'(TAIL - 1)) begin
        tail <= 1'b0;
      end
    end
  end

  assign bin_done = tail && (tail_count == 4'(TAIL - 1));

  // bins served in this slot
  logic       y_slot_valid;
  logic       p_slot_valid;
  logic [8:0] y_bin;
  logic [8:0] p_bin;

  assign y_bin = slot;
  assign p_bin = slot - 9'd1;
  assign y_slot_valid = running && (slot >= 9'd1) && (slot <= 9'd256);
  assign p_slot_valid = running && (slot >= 9'd2);

  // memory reads ahead of the slot that uses them
  logic read_x;
  logic read_cov_low;
  logic read_cov_high;
  logic read_tpl_low;
  logic read_tpl_high;

  assign read_x = running && (slot <= 9'd255) && (step == 4'(SLOT - 4));
  assign read_cov_low = running && (slot <= 9'd255) && (step == 4'(SLOT - 5));
  assign read_cov_high = running && (slot <= 9'd255) && (step == 4'(SLOT - 4));
  assign read_tpl_low = y_slot_valid && (step == 4'(SLOT - 4));
  assign read_tpl_high = y_slot_valid && (step == 4'(SLOT - 3));

  assign bin_read = read_x;
  assign bin_read_word = slot[7:0] + 8'd1;
  assign cov_read = read_cov_low || read_cov_high;
  assign cov_addr = {slot[7:0], read_cov_high};
  assign tpl_read = read_tpl_low || read_tpl_high;
  assign tpl_addr = {p_bin[7:0], read_tpl_high};

  logic [3:0] capture;
  logic [3:0] table_load;
  logic       x_pending;
  logic       x_pending_last;
  logic       x_capture;
  logic       x_capture_last;
  logic       x_align_pending;

  // a read issued in cycle n is in rdata from n+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      table_load <= '0;
      x_pending <= 1'b0;
      x_pending_last <= 1'b0;
      x_capture <= 1'b0;
      x_capture_last <= 1'b0;
      x_align_pending <= 1'b0;
    end else begin
      capture <= {read_tpl_high, read_tpl_low, read_cov_high, read_cov_low};
      table_load <= capture;
      x_pending <= read_x;
      x_pending_last <= read_x && (slot == 9'd255);
      x_capture <= x_pending;
      x_capture_last <= x_pending_last;
      x_align_pending <= x_capture;
    end
  end

  // table words
  logic [127:0] cov_low;
  logic [127:0] cov_high;
  logic [127:0] tpl_low;
  logic [127:0] tpl_high;
  logic [3:0]   table_clk;


  for (genvar n = 0; n < 4; n++) begin : g_table_gate
    ofp_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_load[n]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[n])
    );
  end

  always_ff @(posedge table_clk[0]) begin
    cov_low <= {cov_rdata1, cov_rdata0};
  end

  always_ff @(posedge table_clk[1]) begin
    cov_high <= {cov_rdata1, cov_rdata0};
  end

  always_ff @(posedge table_clk[2]) begin
    tpl_low <= {tpl_rdata1, tpl_rdata0};
  end

  always_ff @(posedge table_clk[3]) begin
    tpl_high <= {tpl_rdata1, tpl_rdata0};
  end

  // channel bins and their alignment to the largest exponent
  logic [127:0] x_raw;
  logic         x_raw_clk;

  ofp_clock_gate u_x_raw_gate (
    .clk         (clk),
    .enable      (x_capture),
    .test_enable (scan_en),
    .gated_clk   (x_raw_clk)
  );

  always_ff @(posedge x_raw_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (x_capture_last) begin
        x_raw[32 * c +: 32] <= {16'h0000, chan_rdata[32 * c + 16 +: 16]};
      end else begin
        x_raw[32 * c +: 32] <= chan_rdata[32 * c +: 32];
      end
    end
  end

  // rounding right shift, a tie to odd: partial keeps one bit below the result, and a tie is
  // that bit set with nothing below it
  function automatic logic [15:0] round_shift16(input logic [15:0] value, input logic [4:0] amount);
    logic signed [16:0] extended;
    logic signed [16:0] partial;
    logic [15:0]        below;
    logic               tie;
    extended = {value[15], value};
    if (amount == 5'd0) begin
      round_shift16 = value;
    end else begin
      partial = extended >>> (amount - 5'd1);
      below = value & 16'((17'd1 << (amount - 5'd1)) - 17'd1);
      tie = partial[0] && (below == 16'd0);
      round_shift16 = 16'((partial + 17'(!tie)) >>> 1) | 16'(tie);
    end
  endfunction

  logic [31:0] x_aligned [2][4];
  logic [1:0]  x_buffer_clk;
  logic        x_parity;

  always_ff @(posedge clk) begin
    if (x_capture) begin
      x_parity <= !slot[0];
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_x_buffer
    ofp_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (x_align_pending && (x_parity == parity[0])),
      .test_enable (scan_en),
      .gated_clk   (x_buffer_clk[parity])
    );

    logic [31:0] stored [4];

    always_ff @(posedge x_buffer_clk[parity]) begin
      for (int c = 0; c < 4; c++) begin
        stored[c] <= {round_shift16(x_raw[32 * c + 16 +: 16], align_shift[5 * c +: 5]),
                      round_shift16(x_raw[32 * c +: 16], align_shift[5 * c +: 5])};
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_aligned
      assign x_aligned[parity][c] = stored[c];
    end
  end

  // whitened bins and correlations
  logic [31:0] y16 [2][4];
  logic [31:0] pa16;
  logic [31:0] pb16;

  // job table
  // job j of a slot runs on lane j mod LANES in step j / LANES, and jobs 4g to
  // 4g+3 form group g (Y_0 to Y_3 of y_bin, then P_a, P_b and c of p_bin)
  logic [4:0] job [LANES];
  logic [2:0] job_group [LANES];
  logic [1:0] job_term [LANES];
  logic       y_parity;
  logic       p_parity;

  assign y_parity = y_bin[0];
  assign p_parity = p_bin[0];

  function automatic logic [31:0] cov_entry(input logic [1:0] row, input logic [1:0] col,
                                            input logic [127:0] low, input logic [127:0] high);
    logic [1:0] first;
    logic [1:0] second;
    first = (row < col) ? row : col;
    second = (row < col) ? col : row;
    cov_entry = '0;
    if (first == second) begin
      cov_entry = {16'h0000, low[16 * first +: 16]};
    end else begin
      case ({first, second})
        4'b0001: cov_entry = high[31:0];
        4'b0010: cov_entry = high[63:32];
        4'b0011: cov_entry = low[95:64];
        4'b0110: cov_entry = low[127:96];
        4'b0111: cov_entry = high[95:64];
        default: cov_entry = high[127:96];
      endcase
    end
  endfunction

  function automatic logic [31:0] tpl_entry(input logic template_b, input logic [1:0] channel,
                                            input logic [127:0] low, input logic [127:0] high);
    logic [63:0] low_word;
    logic [63:0] high_word;
    low_word = template_b ? low[127:64] : low[63:0];
    high_word = template_b ? high[127:64] : high[63:0];
    case (channel)
      2'd0: tpl_entry = low_word[31:0];
      2'd1: tpl_entry = low_word[63:32];
      2'd2: tpl_entry = high_word[31:0];
      default: tpl_entry = high_word[63:32];
    endcase
  endfunction

  always_comb begin
    bin_lane_valid = '0;
    bin_low_count = '0;
    bin_complete = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      job[l] = 5'(step * LANES + l);
      job_group[l] = job[l][4:2];
      job_term[l] = job[l][1:0];
      bin_b[32 * l +: 32] = '0;
      bin_w[32 * l +: 32] = '0;
      bin_neg[3 * l +: 3] = NEG_DOT;
      if (job[l] < 5'd28) begin
        bin_lane_valid[l] = 1'b1;
        if (job_group[l] == job_group[0]) begin
          bin_low_count = bin_low_count + 3'd1;
          if (job_term[l] == 2'd3) begin
            bin_complete = 1'b1;
          end
        end
      end
      case (job_group[l])
        3'd0, 3'd1, 3'd2, 3'd3: begin
          bin_b[32 * l +: 32] = x_aligned[y_parity][job_term[l]];
          bin_w[32 * l +: 32] = cov_entry(job_group[l][1:0], job_term[l], cov_low, cov_high);
          bin_neg[3 * l +: 3] = (job_group[l][1:0] > job_term[l]) ? NEG_CONJ : NEG_NORMAL;
        end
        3'd4, 3'd5: begin
          bin_b[32 * l +: 32] = y16[p_parity][job_term[l]];
          bin_w[32 * l +: 32] = tpl_entry(job_group[l][0], job_term[l], tpl_low, tpl_high);
          bin_neg[3 * l +: 3] = NEG_CONJ;
        end
        default: begin
          bin_b[32 * l +: 32] = x_aligned[p_parity][job_term[l]];
          bin_w[32 * l +: 32] = y16[p_parity][job_term[l]];
          bin_neg[3 * l +: 3] = NEG_DOT;
        end
      endcase
    end
  end

  // group tags, aligned with the adder tree output
  logic        tag_valid [4];
  logic [2:0]  tag_group [4];
  logic [8:0]  tag_bin [4];
  logic        issue_valid;

  assign issue_valid = bin_complete && ((job_group[0] < 3'd4) ? y_slot_valid : p_slot_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_group[stage] <= '0;
        tag_bin[stage] <= '0;
      end
    end else begin
      tag_valid[0] <= issue_valid;
      tag_group[0] <= job_group[0];
      tag_bin[0] <= (job_group[0] < 3'd4) ? y_bin : p_bin;
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
        tag_group[stage] <= tag_group[stage - 1];
        tag_bin[stage] <= tag_bin[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      assert (group_valid)
        else $error("bin stage: group result missing");
    end
  end

  // first half of the rounding shift: (v << 1) >>> n
  logic signed [36:0] half_re;
  logic signed [36:0] half_im;
  logic               half_valid;
  logic [2:0]         half_group;
  logic [8:0]         half_bin;
  logic               half_round;
  logic [5:0]         group_shift;

  assign group_shift = (tag_group[3] < 3'd4) ? whiten_shift : corr_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= tag_valid[3] && (tag_group[3] != 3'd6);
    end
  end

  always_ff @(posedge clk) begin
    half_re <= (37'(group_re) <<< 1) >>> group_shift;
    half_im <= (37'(group_im) <<< 1) >>> group_shift;
    half_group <= tag_group[3];
    half_bin <= tag_bin[3];
    half_round <= (group_shift != 6'd0);
  end

  // (v + r) >>> 1 fits 16 bits when -65536 - r <= v <= 65535 - r, and these bounds are
  // read from the bits of v to keep the carry chain out of the compare
  function automatic logic [16:0] finish_sat16(input logic [36:0] value, input logic round);
    logic [16:0] rounded;
    logic        above;
    logic        below;
    rounded = value[16:0] + 17'(round);
    above = !value[36] && ((|value[35:16]) || (round && (&value[15:0])));
    below = value[36] && !(&value[35:16]) && !(round && (&value[35:17]) && !value[16] && (&value[15:0]));
    if (above) begin
      return {1'b1, 16'h7fff};
    end
    if (below) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, rounded[16:1]};
  endfunction

  logic [16:0] finish_re;
  logic [16:0] finish_im;

  assign finish_re = finish_sat16(half_re, half_round);
  assign finish_im = finish_sat16(half_im, half_round);

  logic [7:0] y16_load;
  logic [7:0] y16_clk;
  logic       p_load;
  logic       p_clk;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      y16_load[n] = half_valid && (half_group == 3'(n % 4)) && (half_bin[0] == n[2]);
    end
  end

  assign p_load = half_valid && (half_group == 3'd4 || half_group == 3'd5);

  for (genvar n = 0; n < 8; n++) begin : g_y16
    ofp_clock_gate u_y16_gate (
      .clk         (clk),
      .enable      (y16_load[n]),
      .test_enable (scan_en),
      .gated_clk   (y16_clk[n])
    );

    logic [31:0] stored;

    always_ff @(posedge y16_clk[n]) begin
      stored <= {finish_im[15:0], finish_re[15:0]};
    end

    assign y16[n / 4][n % 4] = stored;
  end

  ofp_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (p_load),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    if (half_group == 3'd4) begin
      pa16 <= {finish_im[15:0], finish_re[15:0]};
    end else begin
      pb16 <= {finish_im[15:0], finish_re[15:0]};
    end
  end

  // inverse input words
  logic        z_ready;
  logic [8:0]  z_bin;
  logic        z_first;
  logic        z_second;
  logic [31:0] z_low_word;
  logic [31:0] z_high_word;
  logic        z_clip;
  logic        z_zero;

  function automatic logic [16:0] add_sat16(input logic [15:0] left, input logic [15:0] right, input logic subtract);
    logic signed [16:0] sum;
    if (subtract) begin
      sum = 17'(signed'(left)) - 17'(signed'(right));
    end else begin
      sum = 17'(signed'(left)) + 17'(signed'(right));
    end
    if (sum > 17'sd32767) begin
      add_sat16 = {1'b1, 16'h7fff};
    end else if (sum < -17'sd32768) begin
      add_sat16 = {1'b1, 16'h8000};
    end else begin
      add_sat16 = {1'b0, sum[15:0]};
    end
  endfunction

  logic [16:0] z_sum [4];

  assign z_sum[0] = add_sat16(pa16[15:0], pb16[31:16], 1'b1);
  assign z_sum[1] = add_sat16(pa16[31:16], pb16[15:0], 1'b0);
  assign z_sum[2] = add_sat16(pa16[15:0], pb16[31:16], 1'b0);
  assign z_sum[3] = add_sat16(pb16[15:0], pa16[31:16], 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_ready <= 1'b0;
      z_first <= 1'b0;
      z_second <= 1'b0;
      z_zero <= 1'b0;
    end else begin
      z_ready <= half_valid && (half_group == 3'd5);
      z_first <= z_ready;
      z_second <= z_first && (z_bin != 9'd256);
      z_zero <= bin_start;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid && half_group == 3'd5) begin
      z_bin <= half_bin;
    end
    if (z_ready) begin
      if (z_bin == 9'd256) begin
        z_low_word <= {pb16[15:0], pa16[15:0]};
        z_clip <= 1'b0;
      end else begin
        z_low_word <= {z_sum[1][15:0], z_sum[0][15:0]};
        z_high_word <= {z_sum[3][15:0], z_sum[2][15:0]};
        z_clip <= z_sum[0][16] || z_sum[1][16] || z_sum[2][16] || z_sum[3][16];
      end
    end
  end

  always_comb begin
    bin_z_write = z_zero || z_first || z_second;
    bin_z_index = '0;
    bin_z_data = '0;
    if (z_first) begin
      bin_z_index = z_bin;
      bin_z_data = z_low_word;
    end else if (z_second) begin
      bin_z_index = 9'd0 - z_bin;
      bin_z_data = z_high_word;
    end
  end

  // chi-square baseline
  // the addend is registered first to keep the 44-bit add short, which is safe because
  // chi2_zero is read only in the lag stage
  logic               c_valid;
  logic               c_last_bin;
  logic               c_pending;
  logic signed [43:0] c_addend;

  assign c_valid = tag_valid[3] && (tag_group[3] == 3'd6);
  assign c_last_bin = (tag_bin[3] == 9'd256);

  always_ff @(posedge clk) begin
    if (c_valid) begin
      c_addend <= c_last_bin ? 44'(group_re) : (44'(group_re) <<< 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_pending <= 1'b0;
      chi2_zero <= '0;
      bin_sat <= 1'b0;
    end else if (bin_start) begin
      c_pending <= 1'b0;
      chi2_zero <= '0;
      bin_sat <= 1'b0;
    end else begin
      c_pending <= c_valid;
      if (c_pending) begin
        chi2_zero <= chi2_zero + c_addend;
      end
      if ((half_valid && (finish_re[16] || finish_im[16])) || (z_first && z_clip)) begin
        bin_sat <= 1'b1;
      end
    end
  end

endmodule
