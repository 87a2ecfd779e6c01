module ofp_fft_addr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fwd_start,
  input  logic         split_start,
  input  logic         inv_start,
  output logic         copy_done,
  output logic         fwd_done,
  output logic         split_done,
  output logic         inv_done,
  output logic         fwd_rank_start,
  output logic         inv_rank_start,

  input  logic         copy_valid,
  input  logic [8:0]   copy_index,
  input  logic [63:0]  copy_data,

  input  logic         bin_read,
  input  logic [7:0]   bin_read_word,
  input  logic         bin_z_write,
  input  logic [8:0]   bin_z_index,
  input  logic [31:0]  bin_z_data,

  input  logic         lag_read,
  input  logic [8:0]   lag_index,

  input  logic [7:0]   chan_shift,
  input  logic [1:0]   inv_shift,

  input  logic [31:0]  lane0_top,
  input  logic [31:0]  lane0_bot_late,
  input  logic [31:0]  lane0_top_late,
  input  logic [31:0]  lane1_top,
  input  logic [31:0]  lane1_top_late,
  input  logic [31:0]  lane1_bot_late,
  input  logic [31:0]  split_edge_word,
  input  logic [31:0]  split_v_word,

  output logic [1:0]   fft_mode,
  output logic         lane0_issue,
  output logic         lane1_issue,
  output logic [1:0]   lane0_b_sel,
  output logic [1:0]   lane1_b_sel,
  output logic [1:0]   lane0_a_sel,
  output logic [1:0]   lane1_a_sel,
  output logic [2:0]   lane0_twiddle_sel,
  output logic [2:0]   lane1_twiddle_sel,
  output logic [1:0]   lane0_shift,
  output logic [1:0]   lane1_shift,

  output logic         twd_read,
  output logic [5:0]   twd_addr,

  output logic [3:0]   chan_enable,
  output logic [3:0]   chan_write,
  output logic [35:0]  chan_addr,
  output logic [127:0] chan_wdata,
  output logic [127:0] chan_wmask,
  output logic [7:0]   chan_write_flags
);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_FWD = 2'd1;
  localparam logic [1:0] MODE_SPLIT = 2'd2;
  localparam logic [1:0] MODE_INV = 2'd3;

  localparam logic [3:0] SOURCE_NONE = 4'd0;
  localparam logic [3:0] SOURCE_COPY = 4'd1;
  localparam logic [3:0] SOURCE_LANE0_TOP = 4'd2;
  localparam logic [3:0] SOURCE_LANE0_BOT_LATE = 4'd3;
  localparam logic [3:0] SOURCE_SPLIT_EDGE = 4'd4;
  localparam logic [3:0] SOURCE_LANE1_TOP = 4'd5;
  localparam logic [3:0] SOURCE_SPLIT_V = 4'd6;
  localparam logic [3:0] SOURCE_LANE0_TOP_LATE = 4'd7;
  localparam logic [3:0] SOURCE_LANE1_TOP_LATE = 4'd8;
  localparam logic [3:0] SOURCE_LANE1_BOT_LATE = 4'd9;
  localparam logic [3:0] SOURCE_BIN_Z = 4'd10;

  localparam int FWD_RANK_CYCLES = 520;
  localparam int SPLIT_CYCLES = 527;
  localparam int INV_RANK_CYCLES = 264;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int n = 0; n < 8; n++) begin
      bitrev8[n] = value[7 - n];
    end
  endfunction

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int n = 0; n < 9; n++) begin
      bitrev9[n] = value[8 - n];
    end
  endfunction

  // insert a zero at bit rank of a 7-bit butterfly number
  function automatic logic [7:0] spread(input logic [6:0] number, input logic [2:0] rank);
    logic [7:0] low_mask;
    low_mask = (8'd1 << rank) - 8'd1;
    spread = (({1'b0, number} & ~low_mask) << 1) | ({1'b0, number} & low_mask);
  endfunction

  function automatic logic [7:0] twiddle_index(input logic [6:0] number, input logic [2:0] rank);
    logic [7:0] low_mask;
    low_mask = (8'd1 << rank) - 8'd1;
    twiddle_index = ({1'b0, number} & low_mask) << (4'd8 - {1'b0, rank});
  endfunction

  function automatic logic [1:0] bank_of(input logic [8:0] index);
    bank_of = {index[8], ^index};
  endfunction

  function automatic logic [8:0] word_of(input logic [6:0] half_index);
    word_of = {2'b10, half_index};
  endfunction

  // inverse butterfly pair: a1, b1, a2, b2
  function automatic logic [35:0] inv_pair(input logic [6:0] pair, input logic [3:0] rank);
    logic [8:0] a1;
    logic [8:0] b1;
    if (rank[3]) begin
      a1 = {1'b0, pair, 1'b0};
      b1 = a1 | 9'h100;
      inv_pair = {b1 | 9'h001, a1 | 9'h001, b1, a1};
    end else begin
      a1 = {1'b0, spread(pair, rank[2:0])};
      b1 = a1 | (9'd1 << rank[2:0]);
      inv_pair = {b1 | 9'h100, a1 | 9'h100, b1, a1};
    end
  endfunction

  function automatic logic [7:0] inv_twiddle(input logic [6:0] pair, input logic [3:0] rank);
    if (rank[3]) begin
      inv_twiddle = {pair, 1'b0};
    end else begin
      inv_twiddle = twiddle_index(pair, rank[2:0]);
    end
  endfunction

  // banks of the b operands (first) or the a operands of a pair
  function automatic logic [3:0] pair_banks(input logic [35:0] pair, input logic b_operands);
    if (b_operands) begin
      pair_banks = {bank_of(pair[35:27]), bank_of(pair[17:9])};
    end else begin
      pair_banks = {bank_of(pair[26:18]), bank_of(pair[8:0])};
    end
  endfunction

  // stage counters
  logic [1:0] mode;
  logic [9:0] cycle;
  logic [3:0] rank;
  logic       cycle_last;

  always_comb begin
    case (mode)
      MODE_FWD: cycle_last = (cycle == 10'(FWD_RANK_CYCLES - 1));
      MODE_SPLIT: cycle_last = (cycle == 10'(SPLIT_CYCLES - 1));
      MODE_INV: cycle_last = (cycle == 10'(INV_RANK_CYCLES - 1));
      default: cycle_last = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_NONE;
      cycle <= '0;
      rank <= '0;
    end else if (fwd_start) begin
      mode <= MODE_FWD;
      cycle <= '0;
      rank <= '0;
    end else if (split_start) begin
      mode <= MODE_SPLIT;
      cycle <= '0;
      rank <= '0;
    end else if (inv_start) begin
      mode <= MODE_INV;
      cycle <= '0;
      rank <= '0;
    end else if (cycle_last) begin
      cycle <= '0;
      rank <= rank + 4'd1;
      if ((mode == MODE_SPLIT) || (mode == MODE_FWD && rank == 4'd7) || (mode == MODE_INV && rank == 4'd8)) begin
        mode <= MODE_NONE;
      end
    end else if (mode != MODE_NONE) begin
      cycle <= cycle + 10'd1;
    end
  end

  assign fwd_done = (mode == MODE_FWD) && cycle_last && (rank == 4'd7);
  assign split_done = (mode == MODE_SPLIT) && cycle_last;
  assign inv_done = (mode == MODE_INV) && cycle_last && (rank == 4'd8);
  assign fwd_rank_start = (mode == MODE_FWD) && (cycle == 10'd0);
  assign inv_rank_start = (mode == MODE_INV) && (cycle == 10'd0);
  assign fft_mode = mode;

  // copy
  logic [63:0] copy_even;
  logic        copy_pending;
  logic [7:0]  copy_word;
  logic [63:0] copy_odd;
  logic        copy_last;

  always_ff @(posedge clk) begin
    if (copy_valid && !copy_index[0]) begin
      copy_even <= copy_data;
    end
    if (copy_valid && copy_index[0]) begin
      copy_odd <= copy_data;
      copy_word <= bitrev8(copy_index[8:1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      copy_pending <= copy_valid && copy_index[0];
      copy_last <= copy_valid && (copy_index == 9'd511);
    end
  end

  assign copy_done = copy_pending && copy_last;

  // forward schedule
  logic [8:0] fwd_a_cycle;
  logic [8:0] fwd_top_cycle;
  logic [8:0] fwd_bot_cycle;
  logic [9:0] fwd_issue_cycle;
  logic [1:0] fwd_addend_cycle;
  logic       fwd_read_b;
  logic       fwd_read_a;
  logic       fwd_write_top;
  logic       fwd_write_bot;
  logic [7:0] fwd_span;

  assign fwd_a_cycle = cycle[8:0] - 9'd1;
  assign fwd_top_cycle = cycle[8:0] - 9'd6;
  assign fwd_bot_cycle = cycle[8:0] - 9'd7;
  assign fwd_issue_cycle = cycle - 10'd2;
  assign fwd_addend_cycle = cycle[1:0] - 2'd3;
  assign fwd_span = 8'd1 << rank[2:0];

  assign fwd_read_b = (mode == MODE_FWD) && (cycle < 10'd512);
  assign fwd_read_a = (mode == MODE_FWD) && (cycle >= 10'd1) && (cycle <= 10'd512);
  assign fwd_write_top = (mode == MODE_FWD) && (cycle >= 10'd6) && (cycle <= 10'd517);
  assign fwd_write_bot = (mode == MODE_FWD) && (cycle >= 10'd7) && (cycle <= 10'd518);

  // split schedule
  logic [9:0] split_b_cycle;
  logic [9:0] split_u_cycle;
  logic [9:0] split_v_cycle;
  logic       split_read_a;
  logic       split_read_b;
  logic       split_write_u;
  logic       split_write_v;
  logic [7:0] split_a_pair;
  logic [7:0] split_b_pair;
  logic [7:0] split_u_pair;
  logic [7:0] split_v_pair;

  assign split_b_cycle = cycle - 10'd1;
  assign split_u_cycle = cycle - 10'd7;
  assign split_v_cycle = cycle - 10'd10;
  assign split_a_pair = cycle[9:2];
  assign split_b_pair = split_b_cycle[9:2];
  assign split_u_pair = split_u_cycle[9:2];
  assign split_v_pair = split_v_cycle[9:2];

  assign split_read_a = (mode == MODE_SPLIT) && (cycle <= 10'd515);
  assign split_read_b = (mode == MODE_SPLIT) && (cycle >= 10'd1) && (cycle <= 10'd516);
  assign split_write_u = (mode == MODE_SPLIT) && (cycle >= 10'd7) && (cycle <= 10'd522);
  assign split_write_v = (mode == MODE_SPLIT) && (cycle >= 10'd10) && (cycle <= 10'd525) && (split_v_pair != 8'd0) && (split_v_pair != 8'd128);

  // inverse schedule
  logic [7:0]  inv_write_cycle;
  logic        inv_read;
  logic        inv_write;
  logic [35:0] inv_read_index;
  logic [35:0] inv_write_index;

  assign inv_write_cycle = cycle[7:0] - 8'd7;
  assign inv_read = (mode == MODE_INV) && !cycle[0] && (cycle < 10'd256);
  assign inv_write = (mode == MODE_INV) && cycle[0] && (cycle >= 10'd7) && (cycle <= 10'd261);
  assign inv_read_index = inv_pair(cycle[7:1], rank);
  assign inv_write_index = inv_pair(inv_write_cycle[7:1], rank);



  // twiddle port
  logic [7:0] fwd_read_twiddle;
  logic [7:0] inv_read_twiddle;

  assign fwd_read_twiddle = twiddle_index(cycle[8:2], rank[2:0]);
  assign inv_read_twiddle = inv_twiddle(cycle[7:1], rank);

  always_comb begin
    twd_read = 1'b0;
    twd_addr = '0;
    case (mode)
      MODE_FWD: begin
        twd_read = fwd_read_b && (cycle[1:0] == 2'd0);
        twd_addr = fwd_read_twiddle[6:1];
      end
      MODE_SPLIT: begin
        twd_read = split_read_a && (cycle[1:0] == 2'd0);
        twd_addr = split_a_pair[6:1];
      end
      MODE_INV: begin
        twd_read = inv_read;
        twd_addr = inv_read_twiddle[6:1];
      end
      default: begin
      end
    endcase
  end

  // lane issue controls
  logic [7:0] issue_twiddle;
  logic [1:0] split_lane1_cycle;
  logic [1:0] split_addend_cycle;
  logic [6:0] inv_issue_pair;
  logic [6:0] inv_addend_pair;
  logic [3:0] inv_issue_banks;
  logic [3:0] inv_addend_banks;

  assign split_lane1_cycle = cycle[1:0] - 2'd3;
  assign split_addend_cycle = cycle[1:0];
  assign inv_issue_pair = 7'((cycle - 10'd2) >> 1);
  assign inv_addend_pair = 7'((cycle - 10'd3) >> 1);
  assign inv_issue_banks = pair_banks(inv_pair(inv_issue_pair, rank), 1'b1);
  assign inv_addend_banks = pair_banks(inv_pair(inv_addend_pair, rank), 1'b0);

  always_comb begin
    lane0_issue = 1'b0;
    lane1_issue = 1'b0;
    lane0_b_sel = '0;
    lane1_b_sel = '0;
    lane0_a_sel = '0;
    lane1_a_sel = '0;
    lane0_twiddle_sel = '0;
    lane1_twiddle_sel = '0;
    lane0_shift = '0;
    lane1_shift = '0;
    issue_twiddle = '0;
    case (mode)
      MODE_FWD: begin
        issue_twiddle = twiddle_index(fwd_issue_cycle[8:2], rank[2:0]);
        lane0_issue = (cycle >= 10'd2) && (cycle <= 10'd513);
        lane0_b_sel = fwd_issue_cycle[1:0];
        lane0_a_sel = fwd_addend_cycle[1:0];
        lane0_twiddle_sel = {issue_twiddle[6:0] == 7'd0, issue_twiddle[7], issue_twiddle[0]};
        lane0_shift = chan_shift[2 * fwd_addend_cycle +: 2];
      end
      MODE_SPLIT: begin
        issue_twiddle = fwd_issue_cycle[9:2];
        lane0_issue = (cycle >= 10'd2) && (cycle <= 10'd517);
        lane1_issue = (cycle >= 10'd3) && (cycle <= 10'd518);
        lane0_b_sel = fwd_issue_cycle[1:0];
        lane1_b_sel = split_lane1_cycle;
        lane0_twiddle_sel = {issue_twiddle[6:0] == 7'd0, issue_twiddle[7], issue_twiddle[0]};
        lane1_shift = chan_shift[2 * split_addend_cycle +: 2];
      end
      MODE_INV: begin
        issue_twiddle = inv_twiddle(inv_issue_pair, rank);
        lane0_issue = !cycle[0] && (cycle >= 10'd2) && (cycle <= 10'd256);
        lane1_issue = lane0_issue;
        lane0_b_sel = inv_issue_banks[1:0];
        lane1_b_sel = inv_issue_banks[3:2];
        lane0_a_sel = inv_addend_banks[1:0];
        lane1_a_sel = inv_addend_banks[3:2];
        lane0_twiddle_sel = {issue_twiddle[6:0] == 7'd0, issue_twiddle[7], issue_twiddle[0]};
        lane1_twiddle_sel = {issue_twiddle[6:1] == 6'd0 && !(issue_twiddle[0] | rank[3]), issue_twiddle[7],
                             issue_twiddle[0] | rank[3]};
        lane0_shift = inv_shift;
        lane1_shift = inv_shift;
      end
      default: begin
      end
    endcase
  end

  // index bits not needed
  logic unused_index_bits;

  assign unused_index_bits = ^{inv_write_cycle[0], fwd_read_twiddle[7], fwd_read_twiddle[0],
                               inv_read_twiddle[7], inv_read_twiddle[0]};

  // channel buffer ports
  logic [8:0]  bin_z_slot;
  logic [8:0]  lag_slot;
  logic [2:0]  request_count [4];
  logic [3:0]  read_request;
  logic [3:0]  write_request;
  logic [8:0]  port_addr [4];
  logic [31:0] port_wdata [4];
  logic [3:0]  write_source [4];

  assign bin_z_slot = bitrev9(bin_z_index);
  assign lag_slot = lag_index;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      request_count[c] = '0;
      read_request[c] = 1'b0;
      write_request[c] = 1'b0;
      port_addr[c] = '0;
      port_wdata[c] = '0;
      write_source[c] = SOURCE_NONE;

      if (copy_pending) begin
        request_count[c] = request_count[c] + 3'd1;
        write_request[c] = 1'b1;
        port_addr[c] = {1'b0, copy_word};
        port_wdata[c] = {copy_odd[16 * c +: 16], copy_even[16 * c +: 16]};
        write_source[c] = SOURCE_COPY;
      end

      if (fwd_read_b && cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        read_request[c] = 1'b1;
        port_addr[c] = {1'b0, spread(cycle[8:2], rank[2:0]) | fwd_span};
      end
      if (fwd_read_a && fwd_a_cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        read_request[c] = 1'b1;
        port_addr[c] = {1'b0, spread(fwd_a_cycle[8:2], rank[2:0])};
      end
      if (fwd_write_top && fwd_top_cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        write_request[c] = 1'b1;
        port_addr[c] = {1'b0, spread(fwd_top_cycle[8:2], rank[2:0])};
        port_wdata[c] = lane0_top;
        write_source[c] = SOURCE_LANE0_TOP;
      end
      if (fwd_write_bot && fwd_bot_cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        write_request[c] = 1'b1;
        port_addr[c] = {1'b0, spread(fwd_bot_cycle[8:2], rank[2:0]) | fwd_span};
        port_wdata[c] = lane0_bot_late;
        write_source[c] = SOURCE_LANE0_BOT_LATE;
      end

      if (split_read_a && cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        read_request[c] = 1'b1;
        port_addr[c] = {1'b0, split_a_pair};
      end
      if (split_read_b && split_b_cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        read_request[c] = 1'b1;
        port_addr[c] = {1'b0, 8'd0 - split_b_pair};
      end
      if (split_write_u && split_u_cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        write_request[c] = 1'b1;
        port_addr[c] = {1'b0, split_u_pair};
        port_wdata[c] = (split_u_pair == 8'd0) ? split_edge_word : lane1_top;
        write_source[c] = (split_u_pair == 8'd0) ? SOURCE_SPLIT_EDGE : SOURCE_LANE1_TOP;
      end
      if (split_write_v && split_v_cycle[1:0] == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        write_request[c] = 1'b1;
        port_addr[c] = {1'b0, 8'd0 - split_v_pair};
        port_wdata[c] = split_v_word;
        write_source[c] = SOURCE_SPLIT_V;
      end

      for (int operand = 0; operand < 4; operand++) begin
        if (inv_read && bank_of(inv_read_index[9 * operand +: 9]) == 2'(c)) begin
          request_count[c] = request_count[c] + 3'd1;
          read_request[c] = 1'b1;
          port_addr[c] = word_of(inv_read_index[9 * operand + 1 +: 7]);
        end
        if (inv_write && bank_of(inv_write_index[9 * operand +: 9]) == 2'(c)) begin
          request_count[c] = request_count[c] + 3'd1;
          write_request[c] = 1'b1;
          port_addr[c] = word_of(inv_write_index[9 * operand + 1 +: 7]);
          case (operand)
            0: begin
              port_wdata[c] = lane0_top_late;
              write_source[c] = SOURCE_LANE0_TOP_LATE;
            end
            1: begin
              port_wdata[c] = lane0_bot_late;
              write_source[c] = SOURCE_LANE0_BOT_LATE;
            end
            2: begin
              port_wdata[c] = lane1_top_late;
              write_source[c] = SOURCE_LANE1_TOP_LATE;
            end
            default: begin
              port_wdata[c] = lane1_bot_late;
              write_source[c] = SOURCE_LANE1_BOT_LATE;
            end
          endcase
        end
      end

      if (bin_read) begin
        request_count[c] = request_count[c] + 3'd1;
        read_request[c] = 1'b1;
        port_addr[c] = {1'b0, bin_read_word};
      end
      if (bin_z_write && bank_of(bin_z_slot) == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        write_request[c] = 1'b1;
        port_addr[c] = word_of(bin_z_slot[7:1]);
        port_wdata[c] = bin_z_data;
        write_source[c] = SOURCE_BIN_Z;
      end

      if (lag_read && bank_of(lag_slot) == 2'(c)) begin
        request_count[c] = request_count[c] + 3'd1;
        read_request[c] = 1'b1;
        port_addr[c] = word_of(lag_slot[7:1]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chan_enable[c] = read_request[c] || write_request[c];
      chan_write[c] = write_request[c];
      chan_addr[9 * c +: 9] = port_addr[c];
      chan_wdata[32 * c +: 32] = port_wdata[c];
    end
  end

  assign chan_wmask = '1;

  // peak flags of the written words
  // The flags are taken from the source registers and the chosen source is registered, so the
  // flags reach ofp_bfp a cycle after the write without the write mux in their path.
  function automatic logic [1:0] peak_flags(input logic [31:0] word);
    logic signed [15:0] half;
    peak_flags = '0;
    for (int n = 0; n < 2; n++) begin
      half = word[16 * n +: 16];
      if (half >= 16'sd16384 || half <= -16'sd16384) begin
        peak_flags[1] = 1'b1;
      end
      if (half >= 16'sd8192 || half <= -16'sd8192) begin
        peak_flags[0] = 1'b1;
      end
    end
  endfunction

  logic [3:0] flag_source [4];
  logic [1:0] copy_flags [4];
  logic [1:0] lane0_top_flags;
  logic [1:0] lane0_bot_late_flags;
  logic [1:0] split_edge_flags;
  logic [1:0] lane1_top_flags;
  logic [1:0] split_v_flags;
  logic [1:0] lane0_top_late_flags;
  logic [1:0] lane1_top_late_flags;
  logic [1:0] lane1_bot_late_flags;
  logic [1:0] bin_z_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        flag_source[c] <= SOURCE_NONE;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        flag_source[c] <= write_source[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      copy_flags[c] <= peak_flags({copy_odd[16 * c +: 16], copy_even[16 * c +: 16]});
    end
    lane0_top_flags <= peak_flags(lane0_top);
    lane0_bot_late_flags <= peak_flags(lane0_bot_late);
    split_edge_flags <= peak_flags(split_edge_word);
    lane1_top_flags <= peak_flags(lane1_top);
    split_v_flags <= peak_flags(split_v_word);
    lane0_top_late_flags <= peak_flags(lane0_top_late);
    lane1_top_late_flags <= peak_flags(lane1_top_late);
    lane1_bot_late_flags <= peak_flags(lane1_bot_late);
    bin_z_flags <= peak_flags(bin_z_data);
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (flag_source[c])
        SOURCE_COPY: chan_write_flags[2 * c +: 2] = copy_flags[c];
        SOURCE_LANE0_TOP: chan_write_flags[2 * c +: 2] = lane0_top_flags;
        SOURCE_LANE0_BOT_LATE: chan_write_flags[2 * c +: 2] = lane0_bot_late_flags;
        SOURCE_SPLIT_EDGE: chan_write_flags[2 * c +: 2] = split_edge_flags;
        SOURCE_LANE1_TOP: chan_write_flags[2 * c +: 2] = lane1_top_flags;
        SOURCE_SPLIT_V: chan_write_flags[2 * c +: 2] = split_v_flags;
        SOURCE_LANE0_TOP_LATE: chan_write_flags[2 * c +: 2] = lane0_top_late_flags;
        SOURCE_LANE1_TOP_LATE: chan_write_flags[2 * c +: 2] = lane1_top_late_flags;
        SOURCE_LANE1_BOT_LATE: chan_write_flags[2 * c +: 2] = lane1_bot_late_flags;
        SOURCE_BIN_Z: chan_write_flags[2 * c +: 2] = bin_z_flags;
        default: chan_write_flags[2 * c +: 2] = 2'b00;
      endcase
    end
  end

  // butterfly latency check
  // every transform butterfly must finish writing within eight cycles of its
  // first read. The butterflies of a buffer complete in order, so it is enough
  // that every open butterfly has its first read in the last eight cycles.
  logic [3:0] first_read;
  logic [3:0] last_write;
  logic [7:0] read_history [4];
  logic [3:0] open_count [4];
  logic [3:0] window_count [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_read[c] = (fwd_read_b && cycle[1:0] == 2'(c)) || (inv_read && read_request[c]);
      last_write[c] = (fwd_write_bot && fwd_bot_cycle[1:0] == 2'(c)) || (inv_write && write_request[c]);
      window_count[c] = '0;
      for (int n = 0; n < 8; n++) begin
        window_count[c] = window_count[c] + 4'(read_history[c][n]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        read_history[c] <= '0;
        open_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        read_history[c] <= {read_history[c][6:0], first_read[c]};
        open_count[c] <= open_count[c] + 4'(first_read[c]) - 4'(last_write[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      assert (request_count[c] <= 3'd1)
        else $error("channel buffer %0d: %0d requests in one cycle", c, request_count[c]);
      if (last_write[c]) begin
        assert ((open_count[c] != 4'd0) && (window_count[c] >= open_count[c]))
          else $error("channel buffer %0d: butterfly written more than eight cycles after its first read", c);
      end
    end
  end

endmodule
