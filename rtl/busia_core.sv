// -----------------------------------------------------------------------------
// busia_core.sv   Core logic and memories of Busia-ANC
// -----------------------------------------------------------------------------

module busia_core
  import anc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        smp_in_frame,
  input  logic        smp_in_valid,
  input  logic [15:0] smp_in_data,
  output logic        smp_out_valid,
  output logic [15:0] smp_out_data,
  input  logic        ring_sel_n,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        ring_irq
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic smp_clk_core;
  logic ring_clk_core;
  logic core_rst_n;
  logic smp_side_rst_n;
  logic ring_side_rst_n;

  anc_clock_reset u_clk_rst (
    .clk             (clk),
    .smp_clk         (smp_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .smp_rst_n       (smp_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .smp_clk_out     (smp_clk_core),
    .ring_clk_out    (ring_clk_core),
    .core_rst_n      (core_rst_n),
    .smp_side_rst_n  (smp_side_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------

  logic        core_ready;
  logic        in_frame_avail;
  logic        load_config;
  logic        in_pop;
  logic [15:0] in_data;
  logic [3:0]  in_tag;
  logic        in_flush;
  logic        out_push;
  logic [15:0] out_data;
  logic        out_first;
  logic        out_last;
  logic [3:0]  out_tag;
  logic [1:0]  out_index;
  logic        ev_underrun;
  logic        ev_overrun;
  logic        ev_frame_err;

  anc_sample_port u_smp (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .smp_clk        (smp_clk_core),
    .smp_rst_n      (smp_side_rst_n),
    .test_en        (scan_en),
    .smp_in_frame   (smp_in_frame),
    .smp_in_valid   (smp_in_valid),
    .smp_in_data    (smp_in_data),
    .smp_out_valid  (smp_out_valid),
    .smp_out_data   (smp_out_data),
    .core_ready     (core_ready),
    .in_frame_avail (in_frame_avail),
    .in_claim       (load_config),
    .in_pop         (in_pop),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_flush       (in_flush),
    .out_push       (out_push),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_tag        (out_tag),
    .ev_underrun    (ev_underrun),
    .ev_overrun     (ev_overrun),
    .ev_frame_err   (ev_frame_err)
  );

  // ---------------------------------------------------------------------------
  // Register ring and register bank
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic [31:0] command;
  logic        ack_toggle;
  logic [26:0] answer;
  logic        ready_level;
  logic        irq;
  logic        adapt_w;
  logic        adapt_c;
  logic        adapt_s;
  logic        probe_en;
  logic [23:0] mu_w;
  logic [23:0] mu_c;
  logic [15:0] mu_x;
  logic [14:0] g_min;
  logic [14:0] g_max;
  logic [14:0] g_step;
  logic [2:0]  lambda;
  logic        clearing;
  logic        bist_running;
  logic        step_running;
  logic        step_end;
  logic [12:0] step_cycles;
  logic [15:0] pe [4];
  logic [15:0] pf [4];
  logic [14:0] gain [4];
  logic        gain_held;
  logic        bist_start;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic        win_req;
  logic        win_write;
  logic [1:0]  win_mem;
  logic [8:0]  win_addr;
  logic        win_half;
  logic [23:0] win_wdata;
  logic        win_ack;
  logic [23:0] win_rdata;

  anc_ring_port u_ring (
    .ring_clk    (ring_clk_core),
    .ring_rst_n  (ring_side_rst_n),
    .core_rst_n  (core_rst_n),
    .ring_sel_n  (ring_sel_n),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .ring_irq    (ring_irq),
    .req_toggle  (req_toggle),
    .command     (command),
    .ack_toggle  (ack_toggle),
    .answer      (answer),
    .ready_level (ready_level),
    .irq         (irq)
  );

  anc_registers u_regs (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .test_en      (scan_en),
    .ring_clk     (ring_clk_core),
    .ring_rst_n   (ring_side_rst_n),
    .req_toggle   (req_toggle),
    .command      (command),
    .ack_toggle   (ack_toggle),
    .answer       (answer),
    .ready_level  (ready_level),
    .adapt_w      (adapt_w),
    .adapt_c      (adapt_c),
    .adapt_s      (adapt_s),
    .probe_en     (probe_en),
    .mu_w         (mu_w),
    .mu_c         (mu_c),
    .mu_x         (mu_x),
    .g_min        (g_min),
    .g_max        (g_max),
    .g_step       (g_step),
    .lambda       (lambda),
    .core_ready   (core_ready),
    .clearing     (clearing),
    .bist_running (bist_running),
    .step_running (step_running),
    .step_end     (step_end),
    .step_cycles  (step_cycles),
    .pe           (pe),
    .pf           (pf),
    .gain         (gain),
    .ev_gain_held (gain_held),
    .ev_underrun  (ev_underrun),
    .ev_overrun   (ev_overrun),
    .ev_frame_err (ev_frame_err),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_mem      (win_mem),
    .win_addr     (win_addr),
    .win_half     (win_half),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata),
    .irq          (irq)
  );

  // ---------------------------------------------------------------------------
  // Probe and statistics
  // ---------------------------------------------------------------------------

  logic               frame_start;
  logic               stats_update;
  logic               stats_busy;
  logic               probe_restart;
  logic signed [15:0] v_now [4];
  logic signed [15:0] v_prev1 [4];
  logic signed [15:0] v_prev2 [4];
  logic signed [15:0] error [4];
  logic signed [15:0] residual [4];

  anc_probe u_probe (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .restart      (probe_restart),
    .frame_start  (frame_start),
    .probe_en     (step_probe_en),
    .v_now        (v_now),
    .v_prev1      (v_prev1),
    .v_prev2      (v_prev2),
    .stats_update (stats_update),
    .e            (error),
    .fs           (residual),
    .g_min        (g_min),
    .g_max        (g_max),
    .g_step       (g_step),
    .lambda       (lambda),
    .pe           (pe),
    .pf           (pf),
    .gain         (gain),
    .gain_held    (gain_held),
    .stats_busy   (stats_busy)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic        bist_go;
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_ph_men;
  logic        bist_data_one;
  logic [63:0] rdata_64 [8];
  logic [15:0] rdata_16 [2];

  anc_bist u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .go            (bist_go),
    .busy          (bist_busy),
    .done          (bist_finished),
    .fail          (bist_fail),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_ph_men   (bist_ph_men),
    .bist_data_one (bist_data_one),
    .rdata_64      (rdata_64),
    .rdata_16      (rdata_16)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic        mem_men [MEMORIES];
  logic        mem_wen [MEMORIES];
  logic [8:0]  mem_addr [MEMORIES];
  logic [63:0] coef_mask;
  dispatch_t   dispatch;
  logic        step_adapt_w;
  logic        step_adapt_c;
  logic        step_adapt_s;
  logic        step_probe_en;
  logic        load_input;
  logic [2:0]  input_index;
  logic [1:0]  load_coef;
  logic [3:0]  load_ref;
  logic        load_ph;
  logic [1:0]  load_cf;
  logic [1:0]  load_fx;
  logic        load_block;
  logic        block_first_tap;
  logic [1:0]  block_speaker;
  logic        clear_frame;
  logic        write_zero;
  logic [1:0]  select_xu;
  logic [1:0]  select_pm;
  logic [1:0]  select_cf0;
  logic [1:0]  select_cf1;
  logic [1:0]  select_fx_row;
  logic [1:0]  select_ph_speaker;

  anc_sequencer #(.LANES(LANES)) u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .in_frame_avail    (in_frame_avail),
    .in_tag            (in_tag),
    .in_pop            (in_pop),
    .in_flush          (in_flush),
    .out_push          (out_push),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_tag           (out_tag),
    .out_index         (out_index),
    .core_ready        (core_ready),
    .adapt_w           (adapt_w),
    .adapt_c           (adapt_c),
    .adapt_s           (adapt_s),
    .probe_en          (probe_en),
    .clearing          (clearing),
    .bist_running      (bist_running),
    .step_running      (step_running),
    .step_end          (step_end),
    .step_cycles       (step_cycles),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_mem           (win_mem),
    .win_addr          (win_addr),
    .win_half          (win_half),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .frame_start       (frame_start),
    .stats_update      (stats_update),
    .probe_restart     (probe_restart),
    .stats_busy        (stats_busy),
    .bist_go           (bist_go),
    .bist_finished     (bist_finished),
    .mem_men           (mem_men),
    .mem_wen           (mem_wen),
    .mem_addr          (mem_addr),
    .coef_mask         (coef_mask),
    .rdata_64          (rdata_64),
    .dispatch          (dispatch),
    .step_adapt_w      (step_adapt_w),
    .step_adapt_c      (step_adapt_c),
    .step_adapt_s      (step_adapt_s),
    .step_probe_en     (step_probe_en),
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
    .select_ph_speaker (select_ph_speaker)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [15:0] ref_din;
  logic [15:0] ph_din;
  logic [63:0] cf0_din;
  logic [63:0] cf1_din;
  logic [63:0] fx_din;
  logic [63:0] pm_din;
  logic [63:0] xu_din;

  anc_lanes #(.LANES(LANES)) u_lanes (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .dispatch          (dispatch),
    .adapt_w           (step_adapt_w),
    .adapt_c           (step_adapt_c),
    .adapt_s           (step_adapt_s),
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
    .window_data       (win_wdata),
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
    .error             (error),
    .residual          (residual),
    .out_data          (out_data)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  anc_sram_512x16 u_mem_ref (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_REF]),
    .wen           (mem_wen[MEM_REF]),
    .addr          (mem_addr[MEM_REF]),
    .din           (ref_din),
    .rdata         (rdata_16[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_cf0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_CF0]),
    .wen           (mem_wen[MEM_CF0]),
    .addr          (mem_addr[MEM_CF0]),
    .din           (cf0_din),
    .bm            (coef_mask),
    .rdata         (rdata_64[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_cf1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_CF1]),
    .wen           (mem_wen[MEM_CF1]),
    .addr          (mem_addr[MEM_CF1]),
    .din           (cf1_din),
    .bm            (coef_mask),
    .rdata         (rdata_64[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_fx0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_FX0]),
    .wen           (mem_wen[MEM_FX0]),
    .addr          (mem_addr[MEM_FX0]),
    .din           (fx_din),
    .bm            ('1),
    .rdata         (rdata_64[2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_fx1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_FX0 + 1]),
    .wen           (mem_wen[MEM_FX0 + 1]),
    .addr          (mem_addr[MEM_FX0 + 1]),
    .din           (fx_din),
    .bm            ('1),
    .rdata         (rdata_64[3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_fx2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_FX0 + 2]),
    .wen           (mem_wen[MEM_FX0 + 2]),
    .addr          (mem_addr[MEM_FX0 + 2]),
    .din           (fx_din),
    .bm            ('1),
    .rdata         (rdata_64[4]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_fx3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_FX0 + 3]),
    .wen           (mem_wen[MEM_FX0 + 3]),
    .addr          (mem_addr[MEM_FX0 + 3]),
    .din           (fx_din),
    .bm            ('1),
    .rdata         (rdata_64[5]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_pm (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_PM]),
    .wen           (mem_wen[MEM_PM]),
    .addr          (mem_addr[MEM_PM]),
    .din           (pm_din),
    .bm            (coef_mask),
    .rdata         (rdata_64[6]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64 u_mem_xu (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_XU]),
    .wen           (mem_wen[MEM_XU]),
    .addr          (mem_addr[MEM_XU]),
    .din           (xu_din),
    .bm            (coef_mask),
    .rdata         (rdata_64[7]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_256x16 u_mem_ph (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .men           (mem_men[MEM_PH]),
    .wen           (mem_wen[MEM_PH]),
    .addr          (mem_addr[MEM_PH][7:0]),
    .din           (ph_din),
    .rdata         (rdata_16[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_ph_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data_one (bist_data_one)
  );

endmodule
