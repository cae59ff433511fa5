// -----------------------------------------------------------------------------
// anc_lane.sv   Multiply-accumulate lane
// -----------------------------------------------------------------------------

module anc_lane
  import anc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  lane_command_t command,
  output logic [23:0]   result
);

  // ---------------------------------------------------------------------------
  // Operand stage
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       multiply;
    logic       accumulate;
    logic [1:0] entry;
    logic       first;
    logic       writeback;
    logic       from_entry;
    logic [1:0] read_entry;
    logic       negate;
    shift_e     shift;
  } control_t;

  control_t    control_1;
  control_t    control_2;
  control_t    control_3;
  logic [23:0] a_q;
  logic [15:0] b_q;
  logic [23:0] c_1;
  logic [23:0] c_2;
  logic [23:0] c_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_1 <= '0;
      control_2 <= '0;
      control_3 <= '0;
    end else begin
      control_1 <= '{command.multiply, command.accumulate, command.entry, command.first,
                     command.writeback, command.from_entry, command.read_entry,
                     command.negate, command.shift};
      control_2 <= control_1;
      control_3 <= control_2;
    end
  end

  anc_enable_reg #(.WIDTH(40)) u_operands (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (command.multiply),
    .d       ({command.a, command.b}),
    .q       ({a_q, b_q})
  );

  // Write-back addend, carried along with the product
  anc_enable_reg #(.WIDTH(24)) u_addend_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (command.writeback),
    .d       (command.c),
    .q       (c_1)
  );

  anc_enable_reg #(.WIDTH(24)) u_addend_2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (control_1.writeback),
    .d       (c_1),
    .q       (c_2)
  );

  anc_enable_reg #(.WIDTH(24)) u_addend_3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (control_2.writeback),
    .d       (c_2),
    .q       (c_3)
  );

  // ---------------------------------------------------------------------------
  // Multiplier, first stage
  // ---------------------------------------------------------------------------

  // b = 256 * b[15:8] (signed) + b[7:0] (unsigned), one partial product each
  logic [31:0] low_product;
  logic [31:0] high_product;
  logic [31:0] low_q;
  logic [31:0] high_q;

  assign low_product  = 32'($signed(a_q) * $signed({1'b0, b_q[7:0]}));
  assign high_product = 32'($signed(a_q) * $signed(b_q[15:8]));

  anc_enable_reg #(.WIDTH(64)) u_partial (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (control_1.multiply),
    .d       ({high_product, low_product}),
    .q       ({high_q, low_q})
  );

  // ---------------------------------------------------------------------------
  // Multiplier, second stage
  // ---------------------------------------------------------------------------

  logic [39:0] product;
  logic [39:0] product_q;

  assign product = {high_q, 8'h00} + {{8{low_q[31]}}, low_q};

  anc_enable_reg #(.WIDTH(40)) u_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (control_2.multiply),
    .d       (product),
    .q       (product_q)
  );

  // ---------------------------------------------------------------------------
  // Accumulator file
  // ---------------------------------------------------------------------------

  logic [39:0] entry_q [4];
  logic [39:0] addend;
  logic [39:0] sum;

  assign addend = control_3.first ? 40'd0 : entry_q[control_3.entry];
  assign sum    = sat40_of41({addend[39], addend} + {product_q[39], product_q});

  for (genvar index = 0; index < 4; index++) begin : g_entry
    anc_enable_reg #(.WIDTH(40)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (control_3.accumulate && control_3.entry == 2'(index)),
      .d       (sum),
      .q       (entry_q[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  // result = sat24(c + rnd_N(y)) with rnd_N(y) = (y >>> N) + y[N-1]. An
  // update that subtracts reads y inverted, since c - rnd_N(u) equals
  // c + rnd_N(~u). An entry is read before this cycle's accumulate writes it,
  // so a sum can be read out in the cycle that its next run starts.
  logic [39:0] source;
  logic [25:0] scaled;
  logic        round_bit;
  logic [25:0] total;

  always_comb begin
    source = control_3.from_entry ? entry_q[control_3.read_entry] : product_q;
    if (control_3.negate) begin
      source = ~source;
    end

    case (control_3.shift)
      SHIFT_15: begin
        scaled    = {source[39], source[39:15]};
        round_bit = source[14];
      end
      SHIFT_18: begin
        scaled    = {{4{source[39]}}, source[39:18]};
        round_bit = source[17];
      end
      default: begin
        scaled    = {{6{source[39]}}, source[39:20]};
        round_bit = source[19];
      end
    endcase

    total = {{2{c_3[23]}}, c_3} + scaled + 26'(round_bit);
  end

  anc_enable_reg #(.WIDTH(24)) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (control_3.writeback),
    .d       (sat24_of26(total)),
    .q       (result)
  );

endmodule
