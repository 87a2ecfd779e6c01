module ofp_bfp (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         copy_start,
  input  logic         chan_collect,
  input  logic         inv_collect,
  input  logic         fwd_rank_start,
  input  logic         split_start,
  input  logic         bin_start,
  input  logic         inv_rank_start,

  input  logic [7:0]   chan_write_flags,

  output logic [7:0]   chan_shift,
  output logic [1:0]   inv_shift,
  output logic [19:0]  align_shift,
  output logic [4:0]   exp_forward,
  output logic [4:0]   exp_inverse
);

  function automatic logic [1:0] shift_rule(input logic [1:0] flags);
    if (flags[1]) begin
      shift_rule = 2'd2;
    end else if (flags[0]) begin
      shift_rule = 2'd1;
    end else begin
      shift_rule = 2'd0;
    end
  endfunction

  // peak detectors on the write data
  // chan_write_flags carries the flags of the previous cycle's writes, so the collect gate is
  // registered with them. A latch then also takes the flags still pending from the cycle
  // before, and a write in a latch or clear cycle is dropped.
  logic [1:0] chan_pending [4];
  logic [1:0] chan_peak [4];
  logic [1:0] chan_rule [4];
  logic [1:0] inv_pending;
  logic [1:0] inv_peak;
  logic [1:0] inv_rule;
  logic       chan_latch;
  logic       chan_gate;
  logic       inv_gate;

  assign chan_latch = fwd_rank_start || split_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_gate <= 1'b0;
      inv_gate <= 1'b0;
    end else begin
      chan_gate <= chan_collect && !chan_latch && !copy_start;
      inv_gate <= inv_collect && !inv_rank_start && !bin_start;
    end
  end

  always_comb begin
    inv_pending = '0;
    for (int c = 0; c < 4; c++) begin
      chan_pending[c] = chan_gate ? chan_write_flags[2 * c +: 2] : 2'b00;
      inv_pending = inv_pending | (inv_gate ? chan_write_flags[2 * c +: 2] : 2'b00);
    end
  end

  // per-channel exponents
  logic [4:0] chan_exp [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chan_rule[c] = shift_rule(chan_peak[c] | chan_pending[c]);
    end
    inv_rule = shift_rule(inv_peak | inv_pending);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        chan_peak[c] <= '0;
        chan_exp[c] <= '0;
        chan_shift[2 * c +: 2] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (copy_start) begin
          chan_peak[c] <= '0;
          chan_exp[c] <= '0;
        end else if (chan_latch) begin
          chan_peak[c] <= '0;
          chan_exp[c] <= chan_exp[c] + {3'b000, chan_rule[c]};
          chan_shift[2 * c +: 2] <= chan_rule[c];
        end else begin
          chan_peak[c] <= chan_peak[c] | chan_pending[c];
        end
      end
    end
  end

  // channel alignment for the bin stage
  logic [4:0] exp_max;

  always_comb begin
    exp_max = chan_exp[0];
    for (int c = 1; c < 4; c++) begin
      if (chan_exp[c] > exp_max) begin
        exp_max = chan_exp[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_forward <= '0;
      align_shift <= '0;
    end else if (bin_start) begin
      exp_forward <= exp_max;
      for (int c = 0; c < 4; c++) begin
        align_shift[5 * c +: 5] <= exp_max - chan_exp[c];
      end
    end
  end

  // inverse exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_peak <= '0;
      inv_shift <= '0;
      exp_inverse <= '0;
    end else if (bin_start) begin
      inv_peak <= '0;
      exp_inverse <= '0;
    end else if (inv_rank_start) begin
      inv_peak <= '0;
      inv_shift <= inv_rule;
      exp_inverse <= exp_inverse + {3'b000, inv_rule};
    end else begin
      inv_peak <= inv_peak | inv_pending;
    end
  end

endmodule
