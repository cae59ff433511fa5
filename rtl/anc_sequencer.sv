// -----------------------------------------------------------------------------
// anc_sequencer.sv   Step sequencer, memory timing and clear sweep
// -----------------------------------------------------------------------------

module anc_sequencer
  import anc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Sample port
  input  logic        in_frame_avail,
  input  logic [3:0]  in_tag,
  output logic        in_pop,
  output logic        in_flush,
  output logic        out_push,
  output logic        out_first,
  output logic        out_last,
  output logic [3:0]  out_tag,
  output logic [1:0]  out_index,
  output logic        core_ready,

  // Registers
  input  logic        adapt_w,
  input  logic        adapt_c,
  input  logic        adapt_s,
  input  logic        probe_en,
  output logic        clearing,
  output logic        bist_running,
  output logic        step_running,
  output logic        step_end,
  output logic [12:0] step_cycles,
  input  logic        bist_start,
  output logic        bist_done,
  input  logic        win_req,
  input  logic        win_write,
  input  logic [1:0]  win_mem,
  input  logic [8:0]  win_addr,
  input  logic        win_half,
  output logic        win_ack,
  output logic [23:0] win_rdata,

  // Probe
  output logic        frame_start,
  output logic        stats_update,
  output logic        probe_restart,
  input  logic        stats_busy,

  // Memory BIST
  output logic        bist_go,
  input  logic        bist_finished,

  // Memories
  output logic        mem_men [MEMORIES],
  output logic        mem_wen [MEMORIES],
  output logic [8:0]  mem_addr [MEMORIES],
  output logic [63:0] coef_mask,
  input  logic [63:0] rdata_64 [8],

  // Lanes
  output dispatch_t   dispatch,
  output logic        step_adapt_w,
  output logic        step_adapt_c,
  output logic        step_adapt_s,
  output logic        step_probe_en,
  output logic        load_config,
  output logic        load_input,
  output logic [2:0]  input_index,
  output logic [1:0]  load_coef,
  output logic [3:0]  load_ref,
  output logic        load_ph,
  output logic [1:0]  load_cf,
  output logic [1:0]  load_fx,
  output logic        load_block,
  output logic        block_first_tap,
  output logic [1:0]  block_speaker,
  output logic        clear_frame,
  output logic        write_zero,
  output logic [1:0]  select_xu,
  output logic [1:0]  select_pm,
  output logic [1:0]  select_cf0,
  output logic [1:0]  select_cf1,
  output logic [1:0]  select_fx_row,
  output logic [1:0]  select_ph_speaker
);

  localparam int PT = path_period(LANES);
  localparam int CT = ctrl_period(LANES);

  localparam int COEF_READ [2]  = '{-PT, PT == 4 ? -7 : 1 - PT};
  localparam int FX_WRITE      = LANES >= 8 ? 4 : 8;
  localparam int PATH_END      = FX_WRITE + 4;

  // Window of the sums' readout after the last block or pair
  localparam logic signed [9:0] PATH_TAIL = 10'(PATH_BLOCKS);
  localparam logic signed [9:0] CTRL_TAIL = 10'(CTRL_PAIRS);
  localparam int CF0_WRITE [2]  = '{CT == 6 ? 8 : 10, CT == 6 ? 9 : 11};
  localparam int CF1_WRITE [2]  = '{CT == 6 ? 8 : 10, CT == 6 ? 9 : 12};

  localparam logic [1:0] SELECT_A      = 2'd0;
  localparam logic [1:0] SELECT_B      = 2'd1;
  localparam logic [1:0] SELECT_WINDOW = 2'd2;

  localparam logic [1:0] MASK_FULL = 2'd0;
  localparam logic [1:0] MASK_LOW  = 2'd1;
  localparam logic [1:0] MASK_HIGH = 2'd2;

  typedef enum logic [2:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_WINDOW,
    ST_LOAD,
    ST_PATH,
    ST_CONTROL,
    ST_BIST_GO,
    ST_BIST_WAIT
  } state_e;

  // ---------------------------------------------------------------------------
  // Event helpers
  // ---------------------------------------------------------------------------

  function automatic logic at(input logic [2:0] slot_now, input int offset, input int period);
    return slot_now == 3'(slot_of(offset, period));
  endfunction

  function automatic logic signed [9:0] owner(input logic signed [9:0] window_now, input int offset,
                                              input int period);
    return window_now - 10'(window_of(offset, period));
  endfunction

  function automatic logic in_range(input logic signed [9:0] index, input logic signed [9:0] limit);
    return index >= 0 && index < limit;
  endfunction

  function automatic logic [3:0] coef_memory(input logic [1:0] select);
    case (select)
      2'd0:    return 4'(MEM_CF0);
      2'd1:    return 4'(MEM_CF1);
      2'd2:    return 4'(MEM_PM);
      default: return 4'(MEM_XU);
    endcase
  endfunction

  // rdata_64 order: CF0, CF1, FX0 to FX3, PM, XU
  function automatic int coef_read_port(input logic [1:0] select);
    case (select)
      2'd0:    return 0;
      2'd1:    return 1;
      2'd2:    return 6;
      default: return 7;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  state_e             state;
  logic [9:0]         count;
  logic signed [9:0]  window;
  logic [2:0]         slot;
  logic [6:0]         frame;
  logic [12:0]        step_count;
  logic               after_bist;
  logic               bist_pending;

  state_e             next_state;
  logic [9:0]         next_count;
  logic signed [9:0]  next_window;
  logic [2:0]         next_slot;
  logic [6:0]         next_frame;
  logic               next_after_bist;
  logic               next_bist_pending;
  logic               start_step;
  logic               adapt_w_q;
  logic               adapt_c_q;
  logic               adapt_s_q;
  logic               probe_en_q;

  // Decoded outputs, registered below
  logic               men_d [MEMORIES];
  logic               wen_d [MEMORIES];
  logic [8:0]         addr_d [MEMORIES];
  logic [1:0]         mask_d;
  dispatch_t          dispatch_d;
  logic               pop_d;
  logic               flush_d;
  logic               push_d;
  logic [1:0]         out_index_d;
  logic               frame_start_d;
  logic               stats_update_d;
  logic               restart_d;
  logic               bist_go_d;
  logic               bist_done_d;
  logic               step_end_d;
  logic               win_ack_d;
  logic [23:0]        win_rdata_d;
  logic               load_input_d;
  logic [1:0]         load_coef_d;
  logic [3:0]         load_ref_d;
  logic               load_ph_d;
  logic [1:0]         load_cf_d;
  logic [1:0]         load_fx_d;
  logic               load_block_d;
  logic               first_tap_d;
  logic [1:0]         speaker_d;
  logic               clear_frame_d;
  logic               write_zero_d;
  logic [1:0]         select_xu_d;
  logic [1:0]         select_pm_d;
  logic [1:0]         select_cf0_d;
  logic [1:0]         select_cf1_d;
  logic [1:0]         select_fx_row_d;
  logic [1:0]         select_ph_speaker_d;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // Every output is registered, so an event decoded in cycle t takes effect
  // in t + 1. Offsets count from the first slot of window w, which carries
  // path block b = w or control pair g = w. Read data is in the wrapper
  // register two cycles after the access and in its staging register from
  // the third. Lane results follow their operands by four cycles.
  //
  //   Path pass, T = 4 (LANES 8 and 9), 5 (LANES 7) or 6 (LANES 6)
  //
  //   Event                          Offset              Memory
  //   x[r][n-2-k] read               r - 7               REF
  //   v[s][n-3-k] read               -4                  PH
  //   word 0 read                    -T                  XU, PM
  //   word 1 read                    -7 or 1 - T         XU, PM
  //   block operands loaded          -1
  //   lane slots                     0 to T - 1
  //   XU word 0, PM word 1 written   T + 2               XU, PM
  //   XU word 1, PM word 0 written   T + 3               XU, PM
  //   sums read out                  0 to 3, next window
  //   x'[r][s][0..3][n] written      4 + r or 8 + r      FXs
  //   v[s][n-2] written              s of window 256     PH
  //
  //   Control pass, T = 6 (LANES 8 and 9) or 8 (LANES 6 and 7)
  //
  //   Event                          Offset              Memory
  //   x' read, taps k0, k0 + 1       -4, -3              FX0 to FX3
  //   W and x read, taps k0, k0 + 1  0, 1                CF0, CF1, REF
  //   lane slots                     0 to T - 1
  //   W written, tap k0              8 or 10             CF0, CF1
  //   W written, tap k0 + 1          9 or 11 and 12      CF0, CF1
  //   a[s] pushed                    7 + s of window 256
  //
  // The first figure is that of the shorter period, or of eight lanes and
  // more for the FX writes. Reads of XU, PM and CF fall in slots 0 and 1 and
  // their writes in slots 2 to 4, so no macro sees two accesses in a cycle.

  always_comb begin
    logic signed [9:0] block;
    logic [47:0]       window_word;
    logic [3:0]        memory;

    next_state        = state;
    next_count        = count + 10'd1;
    next_window       = window;
    next_slot         = slot;
    next_frame        = frame;
    next_after_bist   = after_bist;
    next_bist_pending = bist_pending || (bist_start && !bist_running);
    start_step        = 1'b0;

    men_d               = '{default: '0};
    wen_d               = '{default: '0};
    addr_d              = '{default: '0};
    mask_d              = MASK_FULL;
    dispatch_d          = '0;
    pop_d               = 1'b0;
    flush_d             = 1'b0;
    push_d              = 1'b0;
    out_index_d         = out_index;
    frame_start_d       = 1'b0;
    stats_update_d      = 1'b0;
    restart_d           = 1'b0;
    bist_go_d           = 1'b0;
    bist_done_d         = 1'b0;
    step_end_d          = 1'b0;
    win_ack_d           = 1'b0;
    win_rdata_d         = '0;
    load_input_d        = 1'b0;
    load_coef_d         = '0;
    load_ref_d          = '0;
    load_ph_d           = 1'b0;
    load_cf_d           = '0;
    load_fx_d           = '0;
    load_block_d        = 1'b0;
    first_tap_d         = 1'b0;
    speaker_d           = '0;
    clear_frame_d       = 1'b0;
    write_zero_d        = 1'b0;
    select_xu_d         = SELECT_A;
    select_pm_d         = SELECT_A;
    select_cf0_d        = SELECT_A;
    select_cf1_d        = SELECT_A;
    select_fx_row_d     = '0;
    select_ph_speaker_d = '0;

    block       = '0;
    window_word = '0;
    memory      = '0;

    case (state)

      // -----------------------------------------------------------------------
      // Clear sweep
      // -----------------------------------------------------------------------

      ST_CLEAR: begin
        for (int index = 0; index < MEMORIES; index++) begin
          men_d[index]  = index != MEM_PH || !count[8];
          wen_d[index]  = 1'b1;
          addr_d[index] = count[8:0];
        end
        write_zero_d = 1'b1;

        if (count == 10'(CLEAR_WORDS - 1)) begin
          next_state = ST_IDLE;
          if (after_bist) begin
            next_after_bist = 1'b0;
            next_frame      = '0;
            restart_d       = 1'b1;
            clear_frame_d   = 1'b1;
            bist_done_d     = 1'b1;
            flush_d         = 1'b1;
          end
        end
      end

      // -----------------------------------------------------------------------
      // Idle, window access and BIST handover
      // -----------------------------------------------------------------------

      // A step may not start in the cycle of a flush, whose frames still look
      // available, nor in the cycle after the statistics update, before the
      // probe raises its busy flag.
      ST_IDLE: begin
        next_count = '0;
        if (win_req) begin
          next_state = ST_WINDOW;
        end else if (bist_pending) begin
          next_state = ST_BIST_GO;
        end else if (in_frame_avail && !in_flush && !stats_busy && !stats_update) begin
          next_state = ST_LOAD;
          start_step = 1'b1;
        end
      end

      // The acknowledge goes out with the read data, and the state stays
      // one cycle longer so that the request has dropped when idle looks
      // at it again.
      ST_WINDOW: begin
        memory = coef_memory(win_mem);
        if (count == 10'd0) begin
          men_d[memory]  = 1'b1;
          wen_d[memory]  = win_write;
          addr_d[memory] = win_addr;
          if (win_write) begin
            mask_d = win_half ? MASK_HIGH : MASK_LOW;
          end
          select_xu_d  = SELECT_WINDOW;
          select_pm_d  = SELECT_WINDOW;
          select_cf0_d = SELECT_WINDOW;
          select_cf1_d = SELECT_WINDOW;
        end
        if (count == 10'd3) begin
          window_word = rdata_64[coef_read_port(win_mem)][47:0];
          win_rdata_d = win_half ? window_word[47:24] : window_word[23:0];
          win_ack_d   = 1'b1;
        end
        if (count == 10'd4) begin
          next_state = ST_IDLE;
        end
      end

      ST_BIST_GO: begin
        bist_go_d         = 1'b1;
        flush_d           = 1'b1;
        next_bist_pending = 1'b0;
        next_after_bist   = 1'b1;
        next_state        = ST_BIST_WAIT;
      end

      ST_BIST_WAIT: begin
        next_count = '0;
        if (bist_finished) begin
          next_state = ST_CLEAR;
        end
      end

      // -----------------------------------------------------------------------
      // Frame input
      // -----------------------------------------------------------------------

      ST_LOAD: begin
        if (count < 10'd8) begin
          pop_d        = 1'b1;
          load_input_d = 1'b1;
        end
        if (count == 10'd0) begin
          frame_start_d = 1'b1;
        end
        if (count >= 10'd1 && count <= 10'd4) begin
          men_d[MEM_REF]  = 1'b1;
          wen_d[MEM_REF]  = 1'b1;
          addr_d[MEM_REF] = {2'(count - 10'd1), frame};
        end
        if (count == 10'd7) begin
          next_state  = ST_PATH;
          next_window = -10'sd2;
          next_slot   = '0;
        end
      end

      // -----------------------------------------------------------------------
      // Path pass
      // -----------------------------------------------------------------------

      ST_PATH: begin
        if (slot == 3'(PT - 1)) begin
          next_slot   = '0;
          next_window = window + 10'sd1;
        end else begin
          next_slot = slot + 3'd1;
        end

        // Lane slots
        if (window == -10'sd2 && slot < 3'(prologue_slots(LANES))) begin
          dispatch_d.phase = PHASE_PROLOGUE;
          dispatch_d.slot  = slot;
        end
        if (window >= 0 && window <= PATH_TAIL) begin
          dispatch_d.phase         = PHASE_PATH;
          dispatch_d.slot          = slot;
          dispatch_d.block         = window != PATH_TAIL;
          dispatch_d.first_pass    = window == 0;
          dispatch_d.first_speaker = window[5:0] == 6'd0 && window != PATH_TAIL;
          dispatch_d.read_xf       = window[5:0] == 6'd0 && window != 0;
          dispatch_d.read_end      = window == PATH_TAIL;
        end

        // Reference history
        for (int r = 0; r < 4; r++) begin
          block = owner(window, r - 7, PT);
          if (at(slot, r - 7, PT) && in_range(block, PATH_TAIL)) begin
            men_d[MEM_REF]  = 1'b1;
            addr_d[MEM_REF] = {2'(r), 7'(frame - 7'd2 - {1'b0, block[5:0]})};
          end
          block = owner(window, r - 5, PT);
          if (at(slot, r - 5, PT) && in_range(block, PATH_TAIL)) begin
            load_ref_d[r] = 1'b1;
          end
        end

        // Probe history
        block = owner(window, -4, PT);
        if (at(slot, -4, PT) && in_range(block, PATH_TAIL)) begin
          men_d[MEM_PH]  = 1'b1;
          addr_d[MEM_PH] = {1'b0, block[7:6], 6'(frame[5:0] - 6'd3 - block[5:0])};
        end
        block = owner(window, -2, PT);
        if (at(slot, -2, PT) && in_range(block, PATH_TAIL)) begin
          load_ph_d = 1'b1;
        end

        // Path model and cross-update bank
        for (int word = 0; word < 2; word++) begin
          block = owner(window, COEF_READ[word], PT);
          if (at(slot, COEF_READ[word], PT) && in_range(block, PATH_TAIL)) begin
            men_d[MEM_XU]  = 1'b1;
            men_d[MEM_PM]  = 1'b1;
            addr_d[MEM_XU] = {block[7:0], 1'(word)};
            addr_d[MEM_PM] = {block[7:0], 1'(word)};
          end
          block = owner(window, COEF_READ[word] + 2, PT);
          if (at(slot, COEF_READ[word] + 2, PT) && in_range(block, PATH_TAIL)) begin
            load_coef_d[word] = 1'b1;
          end
        end

        block = owner(window, -1, PT);
        if (at(slot, -1, PT) && in_range(block, PATH_TAIL)) begin
          load_block_d = 1'b1;
          first_tap_d  = block[5:0] == 6'd0;
          speaker_d    = block[7:6];
        end

        // Updated coefficients
        block = owner(window, PT + 2, PT);
        if (at(slot, PT + 2, PT) && in_range(block, PATH_TAIL)) begin
          men_d[MEM_XU]  = adapt_c_q;
          wen_d[MEM_XU]  = 1'b1;
          addr_d[MEM_XU] = {block[7:0], 1'b0};
          select_xu_d    = SELECT_A;
          men_d[MEM_PM]  = adapt_s_q;
          wen_d[MEM_PM]  = 1'b1;
          addr_d[MEM_PM] = {block[7:0], 1'b1};
          select_pm_d    = SELECT_B;
        end
        block = owner(window, PT + 3, PT);
        if (at(slot, PT + 3, PT) && in_range(block, PATH_TAIL)) begin
          men_d[MEM_XU]  = adapt_c_q;
          wen_d[MEM_XU]  = 1'b1;
          addr_d[MEM_XU] = {block[7:0], 1'b1};
          select_xu_d    = SELECT_B;
          men_d[MEM_PM]  = adapt_s_q;
          wen_d[MEM_PM]  = 1'b1;
          addr_d[MEM_PM] = {block[7:0], 1'b0};
          select_pm_d    = SELECT_A;
        end

        // Filtered references of the speaker just read out
        for (int r = 0; r < 4; r++) begin
          block = owner(window, FX_WRITE + r, PT);
          if (at(slot, FX_WRITE + r, PT) && block[5:0] == 6'd0 && block >= 10'sd64) begin
            memory          = 4'(MEM_FX0 - 1) + 4'(block[8:6]);
            men_d[memory]   = 1'b1;
            wen_d[memory]   = 1'b1;
            addr_d[memory]  = {2'(r), frame};
            select_fx_row_d = 2'(r);
          end
        end

        // Probe history after the pass
        for (int speaker = 0; speaker < 4; speaker++) begin
          block = owner(window, speaker, PT);
          if (at(slot, speaker, PT) && block == PATH_TAIL) begin
            men_d[MEM_PH]       = 1'b1;
            wen_d[MEM_PH]       = 1'b1;
            addr_d[MEM_PH]      = {1'b0, 2'(speaker), 6'(frame[5:0] - 6'd2)};
            select_ph_speaker_d = 2'(speaker);
          end
        end

        block = owner(window, PATH_END, PT);
        if (at(slot, PATH_END, PT) && block == PATH_TAIL) begin
          next_state  = ST_CONTROL;
          next_window = -10'sd1;
          next_slot   = '0;
        end
      end

      // -----------------------------------------------------------------------
      // Control pass
      // -----------------------------------------------------------------------

      ST_CONTROL: begin
        if (slot == 3'(CT - 1)) begin
          next_slot   = '0;
          next_window = window + 10'sd1;
        end else begin
          next_slot = slot + 3'd1;
        end

        if (window >= 0 && window <= CTRL_TAIL) begin
          dispatch_d.phase      = PHASE_CONTROL;
          dispatch_d.slot       = slot;
          dispatch_d.block      = window != CTRL_TAIL;
          dispatch_d.first_pass = window == 0;
          dispatch_d.late       = window != 0;
          dispatch_d.read_end   = window == CTRL_TAIL;
        end

        for (int tap = 0; tap < 2; tap++) begin
          // Control filters and references
          block = owner(window, tap, CT);
          if (at(slot, tap, CT) && in_range(block, CTRL_TAIL)) begin
            men_d[MEM_CF0]  = 1'b1;
            men_d[MEM_CF1]  = 1'b1;
            addr_d[MEM_CF0] = {block[7:0], 1'(tap)};
            addr_d[MEM_CF1] = {block[7:0], 1'(tap)};
            men_d[MEM_REF]  = 1'b1;
            addr_d[MEM_REF] = {block[7:6], 7'(frame - {block[5:0], 1'(tap)})};
          end
          block = owner(window, tap + 2, CT);
          if (at(slot, tap + 2, CT) && in_range(block, CTRL_TAIL)) begin
            load_cf_d[tap]  = 1'b1;
            load_ref_d[tap] = 1'b1;
          end

          // Filtered references
          block = owner(window, tap - 4, CT);
          if (at(slot, tap - 4, CT) && in_range(block, CTRL_TAIL)) begin
            for (int index = MEM_FX0; index < MEM_FX0 + 4; index++) begin
              men_d[index]  = 1'b1;
              addr_d[index] = {block[7:6], 7'(frame - {block[5:0], 1'(tap)})};
            end
          end
          block = owner(window, tap - 2, CT);
          if (at(slot, tap - 2, CT) && in_range(block, CTRL_TAIL)) begin
            load_fx_d[tap] = 1'b1;
          end

          // Updated control filters
          block = owner(window, CF0_WRITE[tap], CT);
          if (at(slot, CF0_WRITE[tap], CT) && in_range(block, CTRL_TAIL)) begin
            men_d[MEM_CF0]  = adapt_w_q;
            wen_d[MEM_CF0]  = 1'b1;
            addr_d[MEM_CF0] = {block[7:0], 1'(tap)};
            select_cf0_d    = tap == 0 ? SELECT_A : SELECT_B;
          end
          block = owner(window, CF1_WRITE[tap], CT);
          if (at(slot, CF1_WRITE[tap], CT) && in_range(block, CTRL_TAIL)) begin
            men_d[MEM_CF1]  = adapt_w_q;
            wen_d[MEM_CF1]  = 1'b1;
            addr_d[MEM_CF1] = {block[7:0], 1'(tap)};
            select_cf1_d    = tap == 0 ? SELECT_A : SELECT_B;
          end
        end

        // Anti-noise
        for (int speaker = 0; speaker < 4; speaker++) begin
          block = owner(window, 7 + speaker, CT);
          if (at(slot, 7 + speaker, CT) && block == CTRL_TAIL) begin
            push_d      = 1'b1;
            out_index_d = 2'(speaker);
          end
        end

        block = owner(window, 10, CT);
        if (at(slot, 10, CT) && block == CTRL_TAIL) begin
          stats_update_d = 1'b1;
          step_end_d     = 1'b1;
          next_frame     = frame + 7'd1;
          next_state     = ST_IDLE;
        end
      end

      default: begin
        next_state = ST_IDLE;
      end

    endcase
  end

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_CLEAR;
      count        <= '0;
      window       <= '0;
      slot         <= '0;
      frame        <= '0;
      step_count   <= '0;
      after_bist   <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      state        <= next_state;
      count        <= next_count;
      window       <= next_window;
      slot         <= next_slot;
      frame        <= next_frame;
      after_bist   <= next_after_bist;
      bist_pending <= next_bist_pending;
      step_count   <= start_step ? '0 : step_count + 13'd1;
    end
  end

  // CTRL is held whole from step start to step end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_w_q  <= 1'b0;
      adapt_c_q  <= 1'b0;
      adapt_s_q  <= 1'b0;
      probe_en_q <= 1'b0;
    end else if (start_step) begin
      adapt_w_q  <= adapt_w;
      adapt_c_q  <= adapt_c;
      adapt_s_q  <= adapt_s;
      probe_en_q <= probe_en;
    end
  end

  assign step_adapt_w  = adapt_w_q;
  assign step_adapt_c  = adapt_c_q;
  assign step_adapt_s  = adapt_s_q;
  assign step_probe_en = probe_en_q;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  logic [1:0] mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men           <= '{default: '0};
      mem_wen           <= '{default: '0};
      mem_addr          <= '{default: '0};
      mask_q            <= MASK_FULL;
      dispatch          <= '0;
      in_pop            <= 1'b0;
      in_flush          <= 1'b0;
      out_push          <= 1'b0;
      out_first         <= 1'b0;
      out_last          <= 1'b0;
      out_index         <= '0;
      core_ready        <= 1'b0;
      clearing          <= 1'b1;
      bist_running      <= 1'b0;
      step_running      <= 1'b0;
      step_end          <= 1'b0;
      bist_done         <= 1'b0;
      win_ack           <= 1'b0;
      frame_start       <= 1'b0;
      stats_update      <= 1'b0;
      probe_restart     <= 1'b0;
      bist_go           <= 1'b0;
      load_config       <= 1'b0;
      load_input        <= 1'b0;
      input_index       <= '0;
      load_coef         <= '0;
      load_ref          <= '0;
      load_ph           <= 1'b0;
      load_cf           <= '0;
      load_fx           <= '0;
      load_block        <= 1'b0;
      block_first_tap   <= 1'b0;
      block_speaker     <= '0;
      clear_frame       <= 1'b0;
      write_zero        <= 1'b0;
      select_xu         <= '0;
      select_pm         <= '0;
      select_cf0        <= '0;
      select_cf1        <= '0;
      select_fx_row     <= '0;
      select_ph_speaker <= '0;
    end else begin
      mem_men           <= men_d;
      mem_wen           <= wen_d;
      mem_addr          <= addr_d;
      mask_q            <= mask_d;
      dispatch          <= dispatch_d;
      in_pop            <= pop_d;
      in_flush          <= flush_d;
      out_push          <= push_d;
      out_first         <= push_d && out_index_d == 2'd0;
      out_last          <= push_d && out_index_d == 2'd3;
      out_index         <= out_index_d;
      core_ready        <= !(next_state inside {ST_CLEAR, ST_BIST_GO, ST_BIST_WAIT}) && !next_bist_pending;
      clearing          <= next_state == ST_CLEAR;
      bist_running      <= next_bist_pending || next_state inside {ST_BIST_GO, ST_BIST_WAIT}
                           || (next_state == ST_CLEAR && next_after_bist);
      step_running      <= next_state inside {ST_LOAD, ST_PATH, ST_CONTROL};
      step_end          <= step_end_d;
      bist_done         <= bist_done_d;
      win_ack           <= win_ack_d;
      frame_start       <= frame_start_d;
      stats_update      <= stats_update_d;
      probe_restart     <= restart_d;
      bist_go           <= bist_go_d;
      load_config       <= start_step;
      load_input        <= load_input_d;
      input_index       <= 3'(count);
      load_coef         <= load_coef_d;
      load_ref          <= load_ref_d;
      load_ph           <= load_ph_d;
      load_cf           <= load_cf_d;
      load_fx           <= load_fx_d;
      load_block        <= load_block_d;
      block_first_tap   <= first_tap_d;
      block_speaker     <= speaker_d;
      clear_frame       <= clear_frame_d;
      write_zero        <= write_zero_d;
      select_xu         <= select_xu_d;
      select_pm         <= select_pm_d;
      select_cf0        <= select_cf0_d;
      select_cf1        <= select_cf1_d;
      select_fx_row     <= select_fx_row_d;
      select_ph_speaker <= select_ph_speaker_d;
    end
  end

  anc_enable_reg #(.WIDTH(13)) u_step_cycles (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (step_end_d),
    .d       (step_count + 13'd1),
    .q       (step_cycles)
  );

  anc_enable_reg #(.WIDTH(24)) u_window_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .enable  (win_ack_d),
    .d       (win_rdata_d),
    .q       (win_rdata)
  );

  // Frame tag of the step, taken with the first input word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else if (in_pop && input_index == 3'd0) begin
      out_tag <= in_tag;
    end
  end

  always_comb begin
    case (mask_q)
      MASK_LOW:  coef_mask = {40'd0, 24'hffffff};
      MASK_HIGH: coef_mask = {16'd0, 24'hffffff, 24'd0};
      default:   coef_mask = '1;
    endcase
  end

endmodule
