// -----------------------------------------------------------------------------
// anc_enable_reg.sv   Register bank behind a clock gate
// -----------------------------------------------------------------------------

module anc_enable_reg #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  anc_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
