module ofp #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // sample link and record buffer
  logic        fifo_write;
  logic [64:0] fifo_write_data;
  logic        core_in_reset;
  logic        smp_in_reset;
  logic        pop;
  logic        head_valid;
  logic [64:0] head_data;

  logic        rec_buf_enable;
  logic        rec_buf_write;
  logic [8:0]  rec_buf_addr;
  logic [63:0] rec_buf_wdata;
  logic [63:0] rec_buf_wmask;
  logic [63:0] rec_buf_rdata;

  logic        rec_ready;
  logic        copy_start;
  logic        copy_valid;
  logic [8:0]  copy_index;
  logic [63:0] copy_data;
  logic        trunc_event;
  logic        discard_event;
  logic        nostart_event;

  ofp_smp_capture u_smp_capture (
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_start       (smp_start),
    .core_in_reset   (core_in_reset),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data)
  );

  ofp_async_fifo u_async_fifo (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .write         (fifo_write),
    .write_data    (fifo_write_data),
    .core_in_reset (core_in_reset),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .smp_in_reset  (smp_in_reset),
    .scan_en       (scan_en)
  );

  ofp_record_ctrl u_record_ctrl (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .smp_in_reset   (smp_in_reset),
    .pop            (pop),
    .rec_buf_enable (rec_buf_enable),
    .rec_buf_write  (rec_buf_write),
    .rec_buf_addr   (rec_buf_addr),
    .rec_buf_wdata  (rec_buf_wdata),
    .rec_buf_wmask  (rec_buf_wmask),
    .rec_buf_rdata  (rec_buf_rdata),
    .rec_ready      (rec_ready),
    .copy_start     (copy_start),
    .copy_valid     (copy_valid),
    .copy_index     (copy_index),
    .copy_data      (copy_data),
    .trunc_event    (trunc_event),
    .discard_event  (discard_event),
    .nostart_event  (nostart_event)
  );

  ofp_sram_512x64 u_rec_buf (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    (rec_buf_enable),
    .write     (rec_buf_write),
    .addr      (rec_buf_addr),
    .wdata     (rec_buf_wdata),
    .wmask     (rec_buf_wmask),
    .rdata     (rec_buf_rdata)
  );

  // AHB front end and registers
  logic        bridge_req;
  logic [15:2] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  logic        enable;
  logic [5:0]  whiten_shift;
  logic [5:0]  corr_shift;
  logic [5:0]  chi_align_shift;
  logic [5:0]  amp_shift;
  logic [5:0]  chi_out_shift;
  logic [8:0]  lag_lo;
  logic [8:0]  lag_hi;
  logic [15:0] m00;
  logic [15:0] m01;
  logic [15:0] m11;
  logic        busy;
  logic [4:0]  exp_forward;
  logic [4:0]  exp_inverse;
  logic [15:0] event_count;
  logic        res_valid;
  logic        res_ready;
  logic [8:0]  res_lag;
  logic [23:0] res_amp_a;
  logic [23:0] res_amp_b;
  logic [31:0] res_chi2;
  logic [3:0]  res_flags;
  logic [4:0]  res_exp_forward;
  logic [4:0]  res_exp_inverse;

  logic        cov_read;
  logic [8:0]  cov_addr;
  logic        tpl_read;
  logic [8:0]  tpl_addr;
  logic        twd_read;
  logic [5:0]  twd_addr;
  logic [1:0]  cov_buf_enable;
  logic        cov_buf_write;
  logic [8:0]  cov_buf_addr;
  logic [1:0]  tpl_buf_enable;
  logic        tpl_buf_write;
  logic [8:0]  tpl_buf_addr;
  logic        twd_buf_enable;
  logic        twd_buf_write;
  logic [5:0]  twd_buf_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_wmask;
  logic [63:0] cov_rdata0;
  logic [63:0] cov_rdata1;
  logic [63:0] tpl_rdata0;
  logic [63:0] tpl_rdata1;
  logic [63:0] twd_rdata;

  ofp_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

  ofp_regs u_regs (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .bridge_req      (bridge_req),
    .bridge_addr     (bridge_addr),
    .bridge_write    (bridge_write),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .bridge_error    (bridge_error),
    .rec_ready       (rec_ready),
    .trunc_event     (trunc_event),
    .discard_event   (discard_event),
    .nostart_event   (nostart_event),
    .event_count     (event_count),
    .enable          (enable),
    .whiten_shift    (whiten_shift),
    .corr_shift      (corr_shift),
    .chi_align_shift (chi_align_shift),
    .amp_shift       (amp_shift),
    .chi_out_shift   (chi_out_shift),
    .lag_lo          (lag_lo),
    .lag_hi          (lag_hi),
    .m00             (m00),
    .m01             (m01),
    .m11             (m11),
    .busy            (busy),
    .exp_forward     (res_exp_forward),
    .exp_inverse     (res_exp_inverse),
    .bin_sat         (res_flags[2]),
    .cov_read        (cov_read),
    .cov_addr        (cov_addr),
    .tpl_read        (tpl_read),
    .tpl_addr        (tpl_addr),
    .twd_read        (twd_read),
    .twd_addr        (twd_addr),
    .cov_buf_enable  (cov_buf_enable),
    .cov_buf_write   (cov_buf_write),
    .cov_buf_addr    (cov_buf_addr),
    .tpl_buf_enable  (tpl_buf_enable),
    .tpl_buf_write   (tpl_buf_write),
    .tpl_buf_addr    (tpl_buf_addr),
    .twd_buf_enable  (twd_buf_enable),
    .twd_buf_write   (twd_buf_write),
    .twd_buf_addr    (twd_buf_addr),
    .table_wdata     (table_wdata),
    .table_wmask     (table_wmask),
    .cov_rdata0      (cov_rdata0),
    .cov_rdata1      (cov_rdata1),
    .tpl_rdata0      (tpl_rdata0),
    .tpl_rdata1      (tpl_rdata1),
    .twd_rdata       (twd_rdata)
  );

  // table memories
  ofp_sram_512x64 u_cov_buf [1:0] (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    (cov_buf_enable),
    .write     (cov_buf_write),
    .addr      (cov_buf_addr),
    .wdata     (table_wdata),
    .wmask     (table_wmask),
    .rdata     ({cov_rdata1, cov_rdata0})
  );

  ofp_sram_512x64 u_tpl_buf [1:0] (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    (tpl_buf_enable),
    .write     (tpl_buf_write),
    .addr      (tpl_buf_addr),
    .wdata     (table_wdata),
    .wmask     (table_wmask),
    .rdata     ({tpl_rdata1, tpl_rdata0})
  );

  ofp_sram_64x64 u_twd_buf (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    (twd_buf_enable),
    .write     (twd_buf_write),
    .addr      (twd_buf_addr),
    .wdata     (table_wdata),
    .wmask     (table_wmask),
    .rdata     (twd_rdata)
  );

  // sequencer
  logic copy_done;
  logic fwd_done;
  logic split_done;
  logic bin_done;
  logic inv_done;
  logic lag_done;
  logic fwd_start;
  logic split_start;
  logic bin_start;
  logic inv_start;
  logic lag_start;
  logic chan_collect;
  logic inv_collect;
  logic bin_active;
  logic lag_active;

  ofp_seq u_seq (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .enable       (enable),
    .rec_ready    (rec_ready),
    .copy_start   (copy_start),
    .busy         (busy),
    .copy_done    (copy_done),
    .fwd_done     (fwd_done),
    .split_done   (split_done),
    .bin_done     (bin_done),
    .inv_done     (inv_done),
    .lag_done     (lag_done),
    .fwd_start    (fwd_start),
    .split_start  (split_start),
    .bin_start    (bin_start),
    .inv_start    (inv_start),
    .lag_start    (lag_start),
    .chan_collect (chan_collect),
    .inv_collect  (inv_collect),
    .bin_active   (bin_active),
    .lag_active   (lag_active)
  );

  // transform addressing and channel buffers
  logic         fwd_rank_start;
  logic         inv_rank_start;
  logic         bin_read;
  logic [7:0]   bin_read_word;
  logic         bin_z_write;
  logic [8:0]   bin_z_index;
  logic [31:0]  bin_z_data;
  logic         lag_read;
  logic [8:0]   lag_index;
  logic [7:0]   chan_shift;
  logic [1:0]   inv_shift;
  logic [19:0]  align_shift;
  logic [31:0]  lane0_top;
  logic [31:0]  lane0_bot_late;
  logic [31:0]  lane0_top_late;
  logic [31:0]  lane1_top;
  logic [31:0]  lane1_top_late;
  logic [31:0]  lane1_bot_late;
  logic [31:0]  split_edge_word;
  logic [31:0]  split_v_word;
  logic [1:0]   fft_mode;
  logic         lane0_issue;
  logic         lane1_issue;
  logic [1:0]   lane0_b_sel;
  logic [1:0]   lane1_b_sel;
  logic [1:0]   lane0_a_sel;
  logic [1:0]   lane1_a_sel;
  logic [2:0]   lane0_twiddle_sel;
  logic [2:0]   lane1_twiddle_sel;
  logic [1:0]   lane0_shift;
  logic [1:0]   lane1_shift;
  logic [3:0]   chan_enable;
  logic [3:0]   chan_write;
  logic [35:0]  chan_addr;
  logic [127:0] chan_wdata;
  logic [127:0] chan_wmask;
  logic [127:0] chan_rdata;
  logic [7:0]   chan_write_flags;

  ofp_fft_addr u_fft_addr (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .fwd_start         (fwd_start),
    .split_start       (split_start),
    .inv_start         (inv_start),
    .copy_done         (copy_done),
    .fwd_done          (fwd_done),
    .split_done        (split_done),
    .inv_done          (inv_done),
    .fwd_rank_start    (fwd_rank_start),
    .inv_rank_start    (inv_rank_start),
    .copy_valid        (copy_valid),
    .copy_index        (copy_index),
    .copy_data         (copy_data),
    .bin_read          (bin_read),
    .bin_read_word     (bin_read_word),
    .bin_z_write       (bin_z_write),
    .bin_z_index       (bin_z_index),
    .bin_z_data        (bin_z_data),
    .lag_read          (lag_read),
    .lag_index         (lag_index),
    .chan_shift        (chan_shift),
    .inv_shift         (inv_shift),
    .lane0_top         (lane0_top),
    .lane0_bot_late    (lane0_bot_late),
    .lane0_top_late    (lane0_top_late),
    .lane1_top         (lane1_top),
    .lane1_top_late    (lane1_top_late),
    .lane1_bot_late    (lane1_bot_late),
    .split_edge_word   (split_edge_word),
    .split_v_word      (split_v_word),
    .fft_mode          (fft_mode),
    .lane0_issue       (lane0_issue),
    .lane1_issue       (lane1_issue),
    .lane0_b_sel       (lane0_b_sel),
    .lane1_b_sel       (lane1_b_sel),
    .lane0_a_sel       (lane0_a_sel),
    .lane1_a_sel       (lane1_a_sel),
    .lane0_twiddle_sel (lane0_twiddle_sel),
    .lane1_twiddle_sel (lane1_twiddle_sel),
    .lane0_shift       (lane0_shift),
    .lane1_shift       (lane1_shift),
    .twd_read          (twd_read),
    .twd_addr          (twd_addr),
    .chan_enable       (chan_enable),
    .chan_write        (chan_write),
    .chan_addr         (chan_addr),
    .chan_wdata        (chan_wdata),
    .chan_wmask        (chan_wmask),
    .chan_write_flags  (chan_write_flags)
  );

  ofp_sram_512x32 u_chan_buf [3:0] (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    (chan_enable),
    .write     (chan_write),
    .addr      (chan_addr),
    .wdata     (chan_wdata),
    .wmask     (chan_wmask),
    .rdata     (chan_rdata)
  );

  ofp_bfp u_bfp (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .copy_start       (copy_start),
    .chan_collect     (chan_collect),
    .inv_collect      (inv_collect),
    .fwd_rank_start   (fwd_rank_start),
    .split_start      (split_start),
    .bin_start        (bin_start),
    .inv_rank_start   (inv_rank_start),
    .chan_write_flags (chan_write_flags),
    .chan_shift       (chan_shift),
    .inv_shift        (inv_shift),
    .align_shift      (align_shift),
    .exp_forward      (exp_forward),
    .exp_inverse      (exp_inverse)
  );

  // lanes
  logic [LANES*32-1:0] bin_b;
  logic [LANES*32-1:0] bin_w;
  logic [LANES*3-1:0]  bin_neg;
  logic [LANES-1:0]    bin_lane_valid;
  logic [2:0]          bin_low_count;
  logic                bin_complete;
  logic [31:0]         lag_b0;
  logic [31:0]         lag_w0;
  logic [15:0]         lag_alt0;
  logic [31:0]         lag_b1;
  logic [31:0]         lag_w1;
  logic [33:0]         lane0_p_re;
  logic [33:0]         lane0_p_im;
  logic [33:0]         lane1_p_re;
  logic [35:0]         group_re;
  logic [35:0]         group_im;
  logic                group_valid;

  ofp_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .fft_mode          (fft_mode),
    .bin_active        (bin_active),
    .lag_active        (lag_active),
    .lane0_issue       (lane0_issue),
    .lane1_issue       (lane1_issue),
    .lane0_b_sel       (lane0_b_sel),
    .lane1_b_sel       (lane1_b_sel),
    .lane0_a_sel       (lane0_a_sel),
    .lane1_a_sel       (lane1_a_sel),
    .lane0_twiddle_sel (lane0_twiddle_sel),
    .lane1_twiddle_sel (lane1_twiddle_sel),
    .lane0_shift       (lane0_shift),
    .lane1_shift       (lane1_shift),
    .chan_rdata        (chan_rdata),
    .twd_rdata         (twd_rdata),
    .bin_b             (bin_b),
    .bin_w             (bin_w),
    .bin_neg           (bin_neg),
    .bin_lane_valid    (bin_lane_valid),
    .bin_low_count     (bin_low_count),
    .bin_complete      (bin_complete),
    .lag_b0            (lag_b0),
    .lag_w0            (lag_w0),
    .lag_alt0          (lag_alt0),
    .lag_b1            (lag_b1),
    .lag_w1            (lag_w1),
    .lane0_top         (lane0_top),
    .lane0_top_late    (lane0_top_late),
    .lane0_bot_late    (lane0_bot_late),
    .lane1_top         (lane1_top),
    .lane1_top_late    (lane1_top_late),
    .lane1_bot_late    (lane1_bot_late),
    .split_edge_word   (split_edge_word),
    .split_v_word      (split_v_word),
    .lane0_p_re        (lane0_p_re),
    .lane0_p_im        (lane0_p_im),
    .lane1_p_re        (lane1_p_re),
    .group_re          (group_re),
    .group_im          (group_im),
    .group_valid       (group_valid)
  );

  // bin and lag stages
  logic [43:0] chi2_zero;
  logic        bin_sat;

  ofp_bin_ctrl #(
    .LANES (LANES)
  ) u_bin_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bin_start      (bin_start),
    .bin_done       (bin_done),
    .align_shift    (align_shift),
    .whiten_shift   (whiten_shift),
    .corr_shift     (corr_shift),
    .bin_read       (bin_read),
    .bin_read_word  (bin_read_word),
    .bin_z_write    (bin_z_write),
    .bin_z_index    (bin_z_index),
    .bin_z_data     (bin_z_data),
    .chan_rdata     (chan_rdata),
    .cov_read       (cov_read),
    .cov_addr       (cov_addr),
    .cov_rdata0     (cov_rdata0),
    .cov_rdata1     (cov_rdata1),
    .tpl_read       (tpl_read),
    .tpl_addr       (tpl_addr),
    .tpl_rdata0     (tpl_rdata0),
    .tpl_rdata1     (tpl_rdata1),
    .bin_b          (bin_b),
    .bin_w          (bin_w),
    .bin_neg        (bin_neg),
    .bin_lane_valid (bin_lane_valid),
    .bin_low_count  (bin_low_count),
    .bin_complete   (bin_complete),
    .group_re       (group_re),
    .group_im       (group_im),
    .group_valid    (group_valid),
    .chi2_zero      (chi2_zero),
    .bin_sat        (bin_sat)
  );

  ofp_lag u_lag (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .lag_start       (lag_start),
    .lag_done        (lag_done),
    .lag_lo          (lag_lo),
    .lag_hi          (lag_hi),
    .m00             (m00),
    .m01             (m01),
    .m11             (m11),
    .chi_align_shift (chi_align_shift),
    .amp_shift       (amp_shift),
    .chi_out_shift   (chi_out_shift),
    .exp_forward     (exp_forward),
    .exp_inverse     (exp_inverse),
    .chi2_zero       (chi2_zero),
    .bin_sat         (bin_sat),
    .lag_read        (lag_read),
    .lag_index       (lag_index),
    .chan_rdata      (chan_rdata),
    .lag_b0          (lag_b0),
    .lag_w0          (lag_w0),
    .lag_alt0        (lag_alt0),
    .lag_b1          (lag_b1),
    .lag_w1          (lag_w1),
    .lane0_p_re      (lane0_p_re),
    .lane0_p_im      (lane0_p_im),
    .lane1_p_re      (lane1_p_re),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_lag         (res_lag),
    .res_amp_a       (res_amp_a),
    .res_amp_b       (res_amp_b),
    .res_chi2        (res_chi2),
    .res_flags       (res_flags),
    .res_exp_forward (res_exp_forward),
    .res_exp_inverse (res_exp_inverse)
  );

  // event stream
  ofp_evt_out u_evt_out (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_lag     (res_lag),
    .res_amp_a   (res_amp_a),
    .res_amp_b   (res_amp_b),
    .res_chi2    (res_chi2),
    .res_flags   (res_flags),
    .evt_data    (evt_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .event_count (event_count)
  );

endmodule
