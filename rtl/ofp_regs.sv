module ofp_regs (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         bridge_req,
  input  logic [15:2]  bridge_addr,
  input  logic         bridge_write,
  input  logic [31:0]  bridge_wdata,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         bridge_error,

  input  logic         rec_ready,
  input  logic         trunc_event,
  input  logic         discard_event,
  input  logic         nostart_event,
  input  logic [15:0]  event_count,

  output logic         enable,
  output logic [5:0]   whiten_shift,
  output logic [5:0]   corr_shift,
  output logic [5:0]   chi_align_shift,
  output logic [5:0]   amp_shift,
  output logic [5:0]   chi_out_shift,
  output logic [8:0]   lag_lo,
  output logic [8:0]   lag_hi,
  output logic [15:0]  m00,
  output logic [15:0]  m01,
  output logic [15:0]  m11,
  input  logic         busy,
  input  logic [4:0]   exp_forward,
  input  logic [4:0]   exp_inverse,
  input  logic         bin_sat,

  input  logic         cov_read,
  input  logic [8:0]   cov_addr,
  input  logic         tpl_read,
  input  logic [8:0]   tpl_addr,
  input  logic         twd_read,
  input  logic [5:0]   twd_addr,
  output logic [1:0]   cov_buf_enable,
  output logic         cov_buf_write,
  output logic [8:0]   cov_buf_addr,
  output logic [1:0]   tpl_buf_enable,
  output logic         tpl_buf_write,
  output logic [8:0]   tpl_buf_addr,
  output logic         twd_buf_enable,
  output logic         twd_buf_write,
  output logic [5:0]   twd_buf_addr,
  output logic [63:0]  table_wdata,
  output logic [63:0]  table_wmask,
  input  logic [63:0]  cov_rdata0,
  input  logic [63:0]  cov_rdata1,
  input  logic [63:0]  tpl_rdata0,
  input  logic [63:0]  tpl_rdata1,
  input  logic [63:0]  twd_rdata
);

  localparam logic [31:0] ID = 32'h4F46_5031;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE_WAIT,
    TABLE_DATA
  } state_t;

  state_t      state;
  logic        host_in_reset;
  logic        req_sync;
  logic        req_delay;
  logic        req_seen;
  logic [3:0]  settle_count;
  logic        settled;
  logic        request;

  logic        table_hit;
  logic        config_hit;
  logic [4:0]  table_select;
  logic        open_for_tables;
  logic        refused;
  logic        host_table_access;
  logic        register_write;
  logic        respond;
  logic [31:0] register_rdata;
  logic [63:0] table_rdata;
  logic [31:0] response_data;

  logic        shifts_write;
  logic        lag_write;
  logic        minv0_write;
  logic        minv1_write;
  logic        trunc_clear;
  logic        discard_clear;
  logic        nostart_clear;
  logic [15:0] trunc_count;
  logic [15:0] discard_count;
  logic [15:0] nostart_count;

  logic        shifts_clk;
  logic        lag_clk;
  logic        minv0_clk;
  logic        minv1_clk;
  logic        trunc_clk;
  logic        discard_clk;
  logic        nostart_clk;
  logic        response_clk;

  // request from hclk, two stages behind the hresetn flag so that a request cleared by hresetn is never taken
  ofp_reset_sync u_host_reset_sync (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .foreign_rst_n    (hresetn),
    .foreign_in_reset (host_in_reset)
  );

  ofp_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_delay <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_delay <= req_sync;
      req_seen <= req_delay;
    end
  end

  // requests wait after rst_core_n until an hclk domain released just before clk_core has cleared its request
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;
  assign request = state == IDLE && settled && !host_in_reset && req_seen != bridge_ack;

  // decode
  assign table_hit = bridge_addr[15:14] == 2'b01 || bridge_addr[15] == 1'b1;
  assign table_select[0] = bridge_addr[15:12] == 4'h4;
  assign table_select[1] = bridge_addr[15:12] == 4'h5;
  assign table_select[2] = bridge_addr[15:12] == 4'h6;
  assign table_select[3] = bridge_addr[15:12] == 4'h7;
  assign table_select[4] = bridge_addr[15] == 1'b1;
  assign config_hit = !table_hit && bridge_addr[5:2] >= 4'd3 && bridge_addr[5:2] <= 4'd6;
  assign open_for_tables = !enable && !busy;
  assign refused = (table_hit || (config_hit && bridge_write)) && !open_for_tables;
  assign host_table_access = state == ACCESS && table_hit && !refused;
  assign register_write = state == ACCESS && !table_hit && bridge_write && !refused;

  // bridge state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (host_table_access && !bridge_write) begin
            state <= TABLE_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        TABLE_WAIT: begin
          state <= TABLE_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign respond = state == TABLE_DATA || (state == ACCESS && !(host_table_access && !bridge_write));

  // while hresetn is seen the acknowledge follows the request, which drops the response of a finished request
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bridge_ack <= 1'b0;
    end else if (respond) begin
      bridge_ack <= !bridge_ack;
    end else if (state == IDLE && host_in_reset) begin
      bridge_ack <= req_seen;
    end
  end

  // response
  always_comb begin
    case (bridge_addr[5:2])
      4'd0: register_rdata = ID;
      4'd1: register_rdata = {31'd0, enable};
      4'd2: register_rdata = {29'd0, bin_sat, rec_ready, busy};
      4'd3: register_rdata = {2'd0, chi_out_shift, amp_shift, chi_align_shift, corr_shift, whiten_shift};
      4'd4: register_rdata = {7'd0, lag_hi, 7'd0, lag_lo};
      4'd5: register_rdata = {m01, m00};
      4'd6: register_rdata = {16'd0, m11};
      4'd7: register_rdata = {16'd0, event_count};
      4'd8: register_rdata = {16'd0, trunc_count};
      4'd9: register_rdata = {16'd0, discard_count};
      4'd10: register_rdata = {16'd0, nostart_count};
      4'd11: register_rdata = {19'd0, exp_inverse, 3'd0, exp_forward};
      default: register_rdata = '0;
    endcase
  end

  always_comb begin
    case (table_select)
      5'b00001: table_rdata = cov_rdata0;
      5'b00010: table_rdata = cov_rdata1;
      5'b00100: table_rdata = tpl_rdata0;
      5'b01000: table_rdata = tpl_rdata1;
      default: table_rdata = twd_rdata;
    endcase
  end

  always_comb begin
    if (state == TABLE_DATA) begin
      response_data = bridge_addr[2] ? table_rdata[63:32] : table_rdata[31:0];
    end else if (table_hit || bridge_write) begin
      response_data = '0;
    end else begin
      response_data = register_rdata;
    end
  end

  ofp_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // response registers have no reset, because hclk sees rst_core_n two edges late and may still
  // take the response of a finished request
  always_ff @(posedge response_clk) begin
    bridge_rdata <= response_data;
    bridge_error <= refused && state == ACCESS;
  end

  // control and configuration
  assign shifts_write = register_write && bridge_addr[5:2] == 4'd3;
  assign lag_write = register_write && bridge_addr[5:2] == 4'd4;
  assign minv0_write = register_write && bridge_addr[5:2] == 4'd5;
  assign minv1_write = register_write && bridge_addr[5:2] == 4'd6;
  assign trunc_clear = register_write && bridge_addr[5:2] == 4'd8;
  assign discard_clear = register_write && bridge_addr[5:2] == 4'd9;
  assign nostart_clear = register_write && bridge_addr[5:2] == 4'd10;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable <= 1'b0;
    end else if (register_write && bridge_addr[5:2] == 4'd1) begin
      enable <= bridge_wdata[0];
    end
  end

  ofp_clock_gate u_shifts_gate (
    .clk         (clk_core),
    .enable      (shifts_write),
    .test_enable (scan_en),
    .gated_clk   (shifts_clk)
  );

  always_ff @(posedge shifts_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      whiten_shift <= '0;
      corr_shift <= '0;
      chi_align_shift <= '0;
      amp_shift <= '0;
      chi_out_shift <= '0;
    end else begin
      whiten_shift <= bridge_wdata[5:0];
      corr_shift <= bridge_wdata[11:6];
      chi_align_shift <= bridge_wdata[17:12];
      amp_shift <= bridge_wdata[23:18];
      chi_out_shift <= bridge_wdata[29:24];
    end
  end

  ofp_clock_gate u_lag_gate (
    .clk         (clk_core),
    .enable      (lag_write),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lag_lo <= '0;
      lag_hi <= '0;
    end else begin
      lag_lo <= bridge_wdata[8:0];
      lag_hi <= bridge_wdata[24:16];
    end
  end

  ofp_clock_gate u_minv0_gate (
    .clk         (clk_core),
    .enable      (minv0_write),
    .test_enable (scan_en),
    .gated_clk   (minv0_clk)
  );

  always_ff @(posedge minv0_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m00 <= '0;
      m01 <= '0;
    end else begin
      m00 <= bridge_wdata[15:0];
      m01 <= bridge_wdata[31:16];
    end
  end

  ofp_clock_gate u_minv1_gate (
    .clk         (clk_core),
    .enable      (minv1_write),
    .test_enable (scan_en),
    .gated_clk   (minv1_clk)
  );

  always_ff @(posedge minv1_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      m11 <= '0;
    end else begin
      m11 <= bridge_wdata[15:0];
    end
  end

  // record counters
  ofp_clock_gate u_trunc_gate (
    .clk         (clk_core),
    .enable      (trunc_clear || trunc_event),
    .test_enable (scan_en),
    .gated_clk   (trunc_clk)
  );

  always_ff @(posedge trunc_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trunc_count <= '0;
    end else if (trunc_clear) begin
      trunc_count <= {15'd0, trunc_event};
    end else if (trunc_count != '1) begin
      trunc_count <= trunc_count + 16'd1;
    end
  end

  ofp_clock_gate u_discard_gate (
    .clk         (clk_core),
    .enable      (discard_clear || discard_event),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      discard_count <= '0;
    end else if (discard_clear) begin
      discard_count <= {15'd0, discard_event};
    end else if (discard_count != '1) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  ofp_clock_gate u_nostart_gate (
    .clk         (clk_core),
    .enable      (nostart_clear || nostart_event),
    .test_enable (scan_en),
    .gated_clk   (nostart_clk)
  );

  always_ff @(posedge nostart_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      nostart_count <= '0;
    end else if (nostart_clear) begin
      nostart_count <= {15'd0, nostart_event};
    end else if (nostart_count != '1) begin
      nostart_count <= nostart_count + 16'd1;
    end
  end

  // table ports, owned by the core while busy
  assign cov_buf_enable[0] = busy ? cov_read : host_table_access && table_select[0];
  assign cov_buf_enable[1] = busy ? cov_read : host_table_access && table_select[1];
  assign tpl_buf_enable[0] = busy ? tpl_read : host_table_access && table_select[2];
  assign tpl_buf_enable[1] = busy ? tpl_read : host_table_access && table_select[3];
  assign twd_buf_enable = busy ? twd_read : host_table_access && table_select[4];
  assign cov_buf_write = !busy && bridge_write;
  assign tpl_buf_write = !busy && bridge_write;
  assign twd_buf_write = !busy && bridge_write;
  assign cov_buf_addr = busy ? cov_addr : bridge_addr[11:3];
  assign tpl_buf_addr = busy ? tpl_addr : bridge_addr[11:3];
  assign twd_buf_addr = busy ? twd_addr : bridge_addr[8:3];
  assign table_wdata = {bridge_wdata, bridge_wdata};
  assign table_wmask = bridge_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
