// -----------------------------------------------------------------------------
// anc_operands.sv   Operand crossbar, lane results and memory write data
// -----------------------------------------------------------------------------

module anc_operands
  import anc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // Sequencer
  input  dispatch_t            dispatch,
  input  logic                 adapt_w,
  input  logic                 adapt_c,
  input  logic                 adapt_s,
  input  logic                 load_config,
  input  logic                 load_input,
  input  logic [2:0]           input_index,
  input  logic [1:0]           load_coef,
  input  logic [3:0]           load_ref,
  input  logic                 load_ph,
  input  logic [1:0]           load_cf,
  input  logic [1:0]           load_fx,
  input  logic                 load_block,
  input  logic                 block_first_tap,
  input  logic [1:0]           block_speaker,
  input  logic                 clear_frame,
  input  logic                 write_zero,
  input  logic [1:0]           select_xu,
  input  logic [1:0]           select_pm,
  input  logic [1:0]           select_cf0,
  input  logic [1:0]           select_cf1,
  input  logic [1:0]           select_fx_row,
  input  logic [1:0]           select_ph_speaker,
  input  logic [1:0]           out_index,

  // Configuration, input words and probe
  input  logic [23:0]          mu_w,
  input  logic [23:0]          mu_c,
  input  logic [15:0]          mu_x,
  input  logic [15:0]          in_data,
  input  logic [23:0]          window_data,
  input  logic signed [15:0]   v_now [4],
  input  logic signed [15:0]   v_prev2 [4],

  // Memories
  input  logic [63:0]          rdata_64 [8],
  input  logic [15:0]          rdata_16 [2],
  output logic [15:0]          ref_din,
  output logic [15:0]          ph_din,
  output logic [63:0]          cf0_din,
  output logic [63:0]          cf1_din,
  output logic [63:0]          fx_din,
  output logic [63:0]          pm_din,
  output logic [63:0]          xu_din,

  // Lanes
  output lane_command_t        command [LANES],
  input  logic [23:0]          result [LANES],

  // Frame results
  output logic signed [15:0]   error [4],
  output logic signed [15:0]   residual [4],
  output logic [15:0]          out_data
);

  // First lane of the pair that updates W[2] and W[3] of the second tap
  localparam int CF1_PAIR = LANES >= 8 ? 6 : 4;

  // ---------------------------------------------------------------------------
  // Step constants
  // ---------------------------------------------------------------------------

  logic [23:0]        mu_w_q;
  logic [23:0]        mu_c_q;
  logic [15:0]        mu_x_q;
  logic [15:0]        input_q;
  logic signed [15:0] error_q [4];
  logic [15:0]        fc_q [4];
  logic signed [15:0] fs_q [4];
  logic [23:0]        gw_q [4];
  logic [23:0]        gc_q [4];

  anc_enable_reg #(.WIDTH(64)) u_steps (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (load_config),
    .d       ({mu_w, mu_c, mu_x}),
    .q       ({mu_w_q, mu_c_q, mu_x_q})
  );

  // x[r] waits one cycle for its reference write, e[m] is kept for the step
  anc_enable_reg #(.WIDTH(16)) u_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (load_input && !input_index[2]),
    .d       (in_data),
    .q       (input_q)
  );

  for (genvar m = 0; m < 4; m++) begin : g_error
    anc_enable_reg #(.WIDTH(16)) u_error (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (load_input && input_index == 3'(4 + m)),
      .d       (in_data),
      .q       (error_q[m])
    );
  end

  assign error    = error_q;
  assign residual = fs_q;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  // rdata_64 holds CF0, CF1, FX0 to FX3, PM and XU in this order
  logic [47:0] xu_stage [2];
  logic [47:0] pm_stage [2];
  logic [15:0] ref_stage [4];
  logic [15:0] ph_stage;
  logic [47:0] cf0_stage [2];
  logic [47:0] cf1_stage [2];
  logic [63:0] fx_stage [4][2];

  for (genvar word = 0; word < 2; word++) begin : g_coef_stage
    anc_enable_reg #(.WIDTH(96)) u_coef (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (load_coef[word]),
      .d       ({rdata_64[7][47:0], rdata_64[6][47:0]}),
      .q       ({xu_stage[word], pm_stage[word]})
    );

    anc_enable_reg #(.WIDTH(96)) u_cf (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (load_cf[word]),
      .d       ({rdata_64[0][47:0], rdata_64[1][47:0]}),
      .q       ({cf0_stage[word], cf1_stage[word]})
    );

    // Corridor stage of the FX read buses
    anc_enable_reg #(.WIDTH(256)) u_fx (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (load_fx[word]),
      .d       ({rdata_64[2], rdata_64[3], rdata_64[4], rdata_64[5]}),
      .q       ({fx_stage[0][word], fx_stage[1][word], fx_stage[2][word], fx_stage[3][word]})
    );
  end

  for (genvar r = 0; r < 4; r++) begin : g_ref_stage
    anc_enable_reg #(.WIDTH(16)) u_ref (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (load_ref[r]),
      .d       (rdata_16[0]),
      .q       (ref_stage[r])
    );
  end

  anc_enable_reg #(.WIDTH(16)) u_ph_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (load_ph),
    .d       (rdata_16[1]),
    .q       (ph_stage)
  );

  // ---------------------------------------------------------------------------
  // Path block operands
  // ---------------------------------------------------------------------------

  logic [23:0] c_block [4];
  logic [23:0] s_block [4];
  logic [23:0] d_block [4];
  logic [15:0] x_block [4];
  logic [15:0] v2_block;
  logic [15:0] v3_block;
  logic [23:0] c_next [4];
  logic [23:0] s_next [4];
  logic [23:0] d_next [4];
  logic [15:0] v2_next;

  // sat24(C - S) is formed on the way in, which keeps the subtraction out of
  // the multiplier's first stage. Tap 0 takes v[s][n-2] from the probe, and
  // every later tap takes the v3 of the block before.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      c_next[m] = m[0] ? xu_stage[m / 2][23:0] : xu_stage[m / 2][47:24];
      s_next[m] = m[0] ? pm_stage[m / 2][23:0] : pm_stage[m / 2][47:24];
      d_next[m] = sat24_of25({c_next[m][23], c_next[m]} - {s_next[m][23], s_next[m]});
    end
    v2_next = block_first_tap ? v_prev2[block_speaker] : v3_block;
  end

  anc_enable_reg #(.WIDTH(384)) u_block (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (load_block),
    .d       ({c_next[0], c_next[1], c_next[2], c_next[3],
               s_next[0], s_next[1], s_next[2], s_next[3],
               d_next[0], d_next[1], d_next[2], d_next[3],
               ref_stage[0], ref_stage[1], ref_stage[2], ref_stage[3],
               v2_next, ph_stage}),
    .q       ({c_block[0], c_block[1], c_block[2], c_block[3],
               s_block[0], s_block[1], s_block[2], s_block[3],
               d_block[0], d_block[1], d_block[2], d_block[3],
               x_block[0], x_block[1], x_block[2], x_block[3],
               v2_block, v3_block})
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] control_coef(input logic [47:0] cf0, input logic [47:0] cf1,
                                               input logic [1:0] speaker);
    case (speaker)
      2'd0:    return cf0[47:24];
      2'd1:    return cf0[23:0];
      2'd2:    return cf1[47:24];
      default: return cf1[23:0];
    endcase
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    multiply_op_t  multiply;
    writeback_op_t writeback;

    always_comb begin
      multiply  = multiply_op(LANES, lane, dispatch.phase, dispatch.slot);
      writeback = writeback_op(LANES, lane, dispatch.phase, dispatch.slot);

      command[lane]            = '0;
      command[lane].multiply   = op_enabled(multiply.when, dispatch, adapt_w, adapt_c, adapt_s);
      command[lane].accumulate = command[lane].multiply && multiply.accumulate;
      command[lane].entry      = multiply.entry;
      case (multiply.first)
        FIRST_ALWAYS:  command[lane].first = 1'b1;
        FIRST_PASS:    command[lane].first = dispatch.first_pass;
        FIRST_SPEAKER: command[lane].first = dispatch.first_speaker;
        default:       command[lane].first = 1'b0;
      endcase

      case (multiply.a_source)
        A_C:     command[lane].a = c_block[multiply.a_index];
        A_S:     command[lane].a = s_block[multiply.a_index];
        A_D:     command[lane].a = d_block[multiply.a_index];
        A_GC:    command[lane].a = gc_q[multiply.a_index];
        A_GW:    command[lane].a = gw_q[multiply.a_index];
        A_W0:    command[lane].a = control_coef(cf0_stage[0], cf1_stage[0], multiply.a_index);
        A_W1:    command[lane].a = control_coef(cf0_stage[1], cf1_stage[1], multiply.a_index);
        A_MU_W:  command[lane].a = mu_w_q;
        A_MU_C:  command[lane].a = mu_c_q;
        default: command[lane].a = '0;
      endcase

      case (multiply.b_source)
        B_V2:    command[lane].b = v2_block;
        B_V3:    command[lane].b = v3_block;
        B_X:     command[lane].b = x_block[multiply.b_index];
        B_MU_X:  command[lane].b = mu_x_q;
        B_E:     command[lane].b = error_q[multiply.b_index];
        B_FC:    command[lane].b = fc_q[multiply.b_index];
        B_R0:    command[lane].b = ref_stage[0];
        B_R1:    command[lane].b = ref_stage[1];
        B_F0:    command[lane].b = fx_stage[multiply.b_index][0][16 * multiply.b_part +: 16];
        B_F1:    command[lane].b = fx_stage[multiply.b_index][1][16 * multiply.b_part +: 16];
        default: command[lane].b = '0;
      endcase

      command[lane].writeback  = op_enabled(writeback.when, dispatch, adapt_w, adapt_c, adapt_s);
      command[lane].from_entry = writeback.from_entry;
      command[lane].read_entry = writeback.entry;
      command[lane].negate     = writeback.negate;
      command[lane].shift      = writeback.shift;

      case (writeback.c_source)
        C_C:     command[lane].c = c_block[writeback.c_index];
        C_S:     command[lane].c = s_block[writeback.c_index];
        C_W0:    command[lane].c = control_coef(cf0_stage[0], cf1_stage[0], writeback.c_index);
        C_W1:    command[lane].c = control_coef(cf0_stage[1], cf1_stage[1], writeback.c_index);
        C_V:     command[lane].c = {{8{v_now[writeback.c_index][15]}}, v_now[writeback.c_index]};
        default: command[lane].c = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Result capture
  // ---------------------------------------------------------------------------

  // Results leave the lanes four cycles after their dispatch
  dispatch_t dispatch_delay [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_delay <= '{default: '0};
    end else begin
      dispatch_delay[0] <= dispatch;
      for (int stage = 1; stage < 4; stage++) begin
        dispatch_delay[stage] <= dispatch_delay[stage - 1];
      end
    end
  end

  dispatch_t   done;
  logic [3:0]  gw_load;
  logic [3:0]  gc_load;
  logic [3:0]  fc_load;
  logic [3:0]  fs_load;
  logic [3:0]  anti_load;
  logic [23:0] gw_next [4];
  logic [23:0] gc_next [4];
  logic [15:0] fc_next [4];
  logic [15:0] fs_next [4];
  logic [15:0] anti_next [4];

  assign done = dispatch_delay[3];

  // sat16(e - sat16(estimate)), the estimate already rounded by the lane
  function automatic logic [15:0] probe_error(input logic [15:0] error_word, input logic [23:0] estimate);
    logic [15:0] rounded;
    rounded = sat16_of24(estimate);
    return sat16_of17({error_word[15], error_word} - {rounded[15], rounded});
  endfunction

  always_comb begin
    writeback_op_t op;
    gw_load   = '0;
    gc_load   = '0;
    fc_load   = '0;
    fs_load   = '0;
    anti_load = '0;
    gw_next   = '{default: '0};
    gc_next   = '{default: '0};
    fc_next   = '{default: '0};
    fs_next   = '{default: '0};
    anti_next = '{default: '0};

    for (int lane = 0; lane < LANES; lane++) begin
      op = writeback_op(LANES, lane, done.phase, done.slot);
      if (op_enabled(op.when, done, adapt_w, adapt_c, adapt_s)) begin
        case (op.dest)
          DEST_GW: begin
            gw_load[op.dest_column] = 1'b1;
            gw_next[op.dest_column] = result[lane];
          end
          DEST_GC: begin
            gc_load[op.dest_column] = 1'b1;
            gc_next[op.dest_column] = result[lane];
          end
          DEST_DC: begin
            fc_load[op.dest_column] = 1'b1;
            fc_next[op.dest_column] = probe_error(error_q[op.dest_column], result[lane]);
          end
          DEST_DS: begin
            fs_load[op.dest_column] = 1'b1;
            fs_next[op.dest_column] = probe_error(error_q[op.dest_column], result[lane]);
          end
          DEST_ANTI: begin
            anti_load[op.dest_column] = 1'b1;
            anti_next[op.dest_column] = sat16_of24(result[lane]);
          end
          default: ;
        endcase
      end
    end

    if (clear_frame) begin
      fc_load = '1;
      fs_load = '1;
    end
  end

  logic [15:0] anti_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_frame
    anc_enable_reg #(.WIDTH(24)) u_gw (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (gw_load[m]),
      .d       (gw_next[m]),
      .q       (gw_q[m])
    );

    anc_enable_reg #(.WIDTH(24)) u_gc (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (gc_load[m]),
      .d       (gc_next[m]),
      .q       (gc_q[m])
    );

    // The probe error fC of this frame sets gC of the next one
    anc_enable_reg #(.WIDTH(16)) u_fc (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (fc_load[m]),
      .d       (clear_frame ? 16'd0 : fc_next[m]),
      .q       (fc_q[m])
    );

    anc_enable_reg #(.WIDTH(16)) u_fs (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (fs_load[m]),
      .d       (clear_frame ? 16'd0 : fs_next[m]),
      .q       (fs_q[m])
    );

    anc_enable_reg #(.WIDTH(16)) u_anti (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .enable  (anti_load[m]),
      .d       (anti_next[m]),
      .q       (anti_q[m])
    );
  end

  // Filtered references of one speaker. With eight lanes or more, lanes 4 to
  // 7 read out x'[r][s][0..3] in the same cycle and the word goes straight to
  // the memory. Fewer lanes spread a word over several cycles, so the words
  // are collected here first.
  logic [63:0] fx_word;

  if (LANES >= 8) begin : g_fx_direct
    assign fx_word = {sat16_of24(result[7]), sat16_of24(result[6]),
                      sat16_of24(result[5]), sat16_of24(result[4])};
  end else begin : g_fx_rows
    logic [15:0] row_load;
    logic [15:0] row_next [16];
    logic [15:0] row_q [16];

    always_comb begin
      writeback_op_t op;
      row_load = '0;
      row_next = '{default: '0};
      for (int lane = 0; lane < LANES; lane++) begin
        op = writeback_op(LANES, lane, done.phase, done.slot);
        if (op.dest == DEST_XF && op_enabled(op.when, done, adapt_w, adapt_c, adapt_s)) begin
          row_load[{op.dest_row, op.dest_column}] = 1'b1;
          row_next[{op.dest_row, op.dest_column}] = sat16_of24(result[lane]);
        end
      end
    end

    for (genvar field = 0; field < 16; field++) begin : g_field
      anc_enable_reg #(.WIDTH(16)) u_field (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .enable  (row_load[field]),
        .d       (row_next[field]),
        .q       (row_q[field])
      );
    end

    assign fx_word = {row_q[{select_fx_row, 2'd3}], row_q[{select_fx_row, 2'd2}],
                      row_q[{select_fx_row, 2'd1}], row_q[{select_fx_row, 2'd0}]};
  end

  assign out_data = anti_q[out_index];

  // ---------------------------------------------------------------------------
  // Memory write data
  // ---------------------------------------------------------------------------

  // Coefficient words carry {0, first coefficient, second coefficient}
  function automatic logic [63:0] coef_word(input logic [1:0] select, input logic zero,
                                            input logic [23:0] pair_a_high, input logic [23:0] pair_a_low,
                                            input logic [23:0] pair_b_high, input logic [23:0] pair_b_low,
                                            input logic [23:0] window);
    if (zero) begin
      return '0;
    end
    case (select)
      2'd1:    return {16'd0, pair_b_high, pair_b_low};
      2'd2:    return {16'd0, window, window};
      default: return {16'd0, pair_a_high, pair_a_low};
    endcase
  endfunction

  always_comb begin
    xu_din  = coef_word(select_xu, write_zero, result[0], result[1], result[2], result[3], window_data);
    pm_din  = coef_word(select_pm, write_zero, result[0], result[1], result[2], result[3], window_data);
    cf0_din = coef_word(select_cf0, write_zero, result[0], result[1], result[4], result[5], window_data);
    cf1_din = coef_word(select_cf1, write_zero, result[2], result[3], result[CF1_PAIR],
                        result[CF1_PAIR + 1], window_data);
    fx_din  = write_zero ? '0 : fx_word;
    ref_din = write_zero ? '0 : input_q;
    ph_din  = write_zero ? '0 : v_prev2[select_ph_speaker];
  end

endmodule
