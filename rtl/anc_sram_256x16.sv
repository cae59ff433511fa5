// -----------------------------------------------------------------------------
// anc_sram_256x16.sv   Probe history memory wrapper
// -----------------------------------------------------------------------------

module anc_sram_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data_one
);

  logic [15:0] dout;
  logic        read_done;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (!wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_data_one}}),
    .A_BIST_BM   ('1)
  );

  // Read strobe, one cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bist_en ? bist_men && bist_ren : men && !wen;
    end
  end

  // Nothing else may sit between the macro output and this register, because
  // the macro's clock-to-output leaves little of the cycle.
  anc_enable_reg #(.WIDTH(16)) u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (read_done),
    .d       (dout),
    .q       (rdata)
  );

endmodule
