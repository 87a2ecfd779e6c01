module ofp_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic access;
  logic write_access;
  logic read_access;
  logic read_pending;
  logic read_clk;
  logic [63:0] macro_rdata;

  // scan_mode rather than scan_en, so that a capture cycle cannot reach the array either
  assign access = enable && !scan_mode;
  assign write_access = access && write;
  assign read_access = access && !write;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // read register
  always_ff @(posedge clk) begin
    read_pending <= read_access;
  end

  ofp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
