// -----------------------------------------------------------------------------
// anc_lanes.sv   Multiply-accumulate lanes and their operand crossbar
// -----------------------------------------------------------------------------

module anc_lanes
  import anc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Sequencer
  input  dispatch_t   dispatch,
  input  logic        adapt_w,
  input  logic        adapt_c,
  input  logic        adapt_s,
  input  logic        load_config,
  input  logic        load_input,
  input  logic [2:0]  input_index,
  input  logic [1:0]  load_coef,
  input  logic [3:0]  load_ref,
  input  logic        load_ph,
  input  logic [1:0]  load_cf,
  input  logic [1:0]  load_fx,
  input  logic        load_block,
  input  logic        block_first_tap,
  input  logic [1:0]  block_speaker,
  input  logic        clear_frame,
  input  logic        write_zero,
  input  logic [1:0]  select_xu,
  input  logic [1:0]  select_pm,
  input  logic [1:0]  select_cf0,
  input  logic [1:0]  select_cf1,
  input  logic [1:0]  select_fx_row,
  input  logic [1:0]  select_ph_speaker,
  input  logic [1:0]  out_index,

  // Configuration, input words and probe
  input  logic [23:0] mu_w,
  input  logic [23:0] mu_c,
  input  logic [15:0] mu_x,
  input  logic [15:0] in_data,
  input  logic [23:0] window_data,
  input  logic signed [15:0] v_now [4],
  input  logic signed [15:0] v_prev2 [4],

  // Memories
  input  logic [63:0] rdata_64 [8],
  input  logic [15:0] rdata_16 [2],
  output logic [15:0] ref_din,
  output logic [15:0] ph_din,
  output logic [63:0] cf0_din,
  output logic [63:0] cf1_din,
  output logic [63:0] fx_din,
  output logic [63:0] pm_din,
  output logic [63:0] xu_din,

  // Frame results
  output logic signed [15:0] error [4],
  output logic signed [15:0] residual [4],
  output logic [15:0] out_data
);

  lane_command_t command [LANES];
  logic [23:0]   result [LANES];

  anc_operands #(.LANES(LANES)) u_operands (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .dispatch          (dispatch),
    .adapt_w           (adapt_w),
    .adapt_c           (adapt_c),
    .adapt_s           (adapt_s),
    .load_config       (load_config),
    .load_input        (load_input),
    .input_index       (input_index),
    .load_coef         (load_coef),
    .load_ref          (load_ref),
    .load_ph           (load_ph),
    .load_cf           (load_cf),
    .load_fx           (load_fx),
    .load_block        (load_block),
    .block_first_tap   (block_first_tap),
    .block_speaker     (block_speaker),
    .clear_frame       (clear_frame),
    .write_zero        (write_zero),
    .select_xu         (select_xu),
    .select_pm         (select_pm),
    .select_cf0        (select_cf0),
    .select_cf1        (select_cf1),
    .select_fx_row     (select_fx_row),
    .select_ph_speaker (select_ph_speaker),
    .out_index         (out_index),
    .mu_w              (mu_w),
    .mu_c              (mu_c),
    .mu_x              (mu_x),
    .in_data           (in_data),
    .window_data       (window_data),
    .v_now             (v_now),
    .v_prev2           (v_prev2),
    .rdata_64          (rdata_64),
    .rdata_16          (rdata_16),
    .ref_din           (ref_din),
    .ph_din            (ph_din),
    .cf0_din           (cf0_din),
    .cf1_din           (cf1_din),
    .fx_din            (fx_din),
    .pm_din            (pm_din),
    .xu_din            (xu_din),
    .command           (command),
    .result            (result),
    .error             (error),
    .residual          (residual),
    .out_data          (out_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    anc_lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .command (command[lane]),
      .result  (result[lane])
    );
  end

endmodule
