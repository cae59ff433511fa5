// -----------------------------------------------------------------------------
// anc_pkg.sv   Datapath constants, arithmetic and lane schedule
// -----------------------------------------------------------------------------

package anc_pkg;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Index order of the BIST fail vector
  localparam int MEM_REF  = 0;
  localparam int MEM_CF0  = 1;
  localparam int MEM_CF1  = 2;
  localparam int MEM_FX0  = 3;
  localparam int MEM_PM   = 7;
  localparam int MEM_XU   = 8;
  localparam int MEM_PH   = 9;
  localparam int MEMORIES = 10;

  localparam int PATH_BLOCKS = 256;
  localparam int CTRL_PAIRS  = 256;
  localparam int CLEAR_WORDS = 512;

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] sat16_of17(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] sat16_of24(input logic [23:0] value);
    if (!value[23] && value[22:15] != 8'h00) begin
      return 16'h7fff;
    end
    if (value[23] && value[22:15] != 8'hff) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [23:0] sat24_of25(input logic [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'h800000 : 24'h7fffff;
    end
    return value[23:0];
  endfunction

  function automatic logic [23:0] sat24_of26(input logic [25:0] value);
    if (!value[25] && value[24:23] != 2'b00) begin
      return 24'h7fffff;
    end
    if (value[25] && value[24:23] != 2'b11) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  function automatic logic [39:0] sat40_of41(input logic [40:0] value);
    if (value[40] != value[39]) begin
      return value[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end
    return value[39:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule periods
  // ---------------------------------------------------------------------------

  // Path blocks are bound by the four reference reads, control pairs by the
  // lanes.
  function automatic int path_period(input int lanes);
    if (lanes >= 8) begin
      return 4;
    end
    return lanes == 7 ? 5 : 6;
  endfunction

  function automatic int ctrl_period(input int lanes);
    return lanes >= 8 ? 6 : 8;
  endfunction

  function automatic int prologue_slots(input int lanes);
    return lanes >= 8 ? 1 : 2;
  endfunction

  // An event at offset o from the start of window b falls in slot
  // slot_of(o) of window b + window_of(o).
  function automatic int slot_of(input int offset, input int period);
    return ((offset % period) + period) % period;
  endfunction

  function automatic int window_of(input int offset, input int period);
    return (offset - slot_of(offset, period)) / period;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane operations
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PROLOGUE,
    PHASE_PATH,
    PHASE_CONTROL
  } phase_e;

  typedef enum logic [3:0] {
    WHEN_NEVER,
    WHEN_PROLOGUE,
    WHEN_BLOCK,
    WHEN_ADAPT_C,
    WHEN_ADAPT_S,
    WHEN_ADAPT_W,
    WHEN_LATE_W,
    WHEN_READ_XF,
    WHEN_READ_END
  } when_e;

  typedef enum logic [3:0] {
    A_ZERO,
    A_C,
    A_S,
    A_D,
    A_GC,
    A_GW,
    A_W0,
    A_W1,
    A_MU_W,
    A_MU_C
  } a_source_e;

  typedef enum logic [3:0] {
    B_ZERO,
    B_V2,
    B_V3,
    B_X,
    B_MU_X,
    B_E,
    B_FC,
    B_R0,
    B_R1,
    B_F0,
    B_F1
  } b_source_e;

  typedef enum logic [2:0] {
    C_ZERO,
    C_C,
    C_S,
    C_W0,
    C_W1,
    C_V
  } c_source_e;

  typedef enum logic [1:0] {
    FIRST_NEVER,
    FIRST_ALWAYS,
    FIRST_PASS,
    FIRST_SPEAKER
  } first_e;

  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_GW,
    DEST_GC,
    DEST_XF,
    DEST_DC,
    DEST_DS,
    DEST_ANTI
  } dest_e;

  typedef enum logic [1:0] {
    SHIFT_15,
    SHIFT_18,
    SHIFT_20
  } shift_e;

  typedef struct packed {
    when_e      when;
    a_source_e  a_source;
    logic [1:0] a_index;
    b_source_e  b_source;
    logic [1:0] b_index;
    logic [1:0] b_part;
    logic       accumulate;
    logic [1:0] entry;
    first_e     first;
    dest_e      sum;
    logic [1:0] sum_row;
    logic [1:0] sum_column;
  } multiply_op_t;

  typedef struct packed {
    when_e      when;
    logic       from_entry;
    logic [1:0] entry;
    logic       negate;
    shift_e     shift;
    c_source_e  c_source;
    logic [1:0] c_index;
    dest_e      dest;
    logic [1:0] dest_row;
    logic [1:0] dest_column;
  } writeback_op_t;

  // Sequencer broadcast, valid in the cycle that operands enter the lanes
  typedef struct packed {
    phase_e     phase;
    logic [2:0] slot;
    logic       block;
    logic       first_pass;
    logic       first_speaker;
    logic       read_xf;
    logic       read_end;
    logic       late;
  } dispatch_t;

  // Lane command, one per lane and cycle
  typedef struct packed {
    logic        multiply;
    logic [23:0] a;
    logic [15:0] b;
    logic        accumulate;
    logic [1:0]  entry;
    logic        first;
    logic        writeback;
    logic        from_entry;
    logic [1:0]  read_entry;
    logic        negate;
    shift_e      shift;
    logic [23:0] c;
  } lane_command_t;

  // ---------------------------------------------------------------------------
  // Schedule tables
  // ---------------------------------------------------------------------------

  function automatic multiply_op_t sum_op(input a_source_e a_source, input int a_index,
                                          input b_source_e b_source, input int b_index,
                                          input int entry, input first_e first,
                                          input dest_e sum, input int row, input int column);
    multiply_op_t op;
    op            = '0;
    op.when       = WHEN_BLOCK;
    op.a_source   = a_source;
    op.a_index    = 2'(a_index);
    op.b_source   = b_source;
    op.b_index    = 2'(b_index);
    op.accumulate = 1'b1;
    op.entry      = 2'(entry);
    op.first      = first;
    op.sum        = sum;
    op.sum_row    = 2'(row);
    op.sum_column = 2'(column);
    return op;
  endfunction

  // u[s] = sum over m of gW[m] x'[r][s][m], one term a slot
  function automatic multiply_op_t u_op(input b_source_e block, input int speaker,
                                        input int term, input int entry);
    multiply_op_t op;
    op            = '0;
    op.when       = WHEN_BLOCK;
    op.a_source   = A_GW;
    op.a_index    = 2'(term);
    op.b_source   = block;
    op.b_index    = 2'(speaker);
    op.b_part     = 2'(term);
    op.accumulate = 1'b1;
    op.entry      = 2'(entry);
    op.first      = term == 0 ? FIRST_ALWAYS : FIRST_NEVER;
    return op;
  endfunction

  // Path pass, one block (s, k) in path_period(lanes) slots. Lanes 0 to 3
  // serve microphone m = lane: dC, dS, the filtered references that fit,
  // then the C and S updates. The other filtered references go to lane
  // 4 + m in slot r with eight lanes, to lane 3 + r with seven, and to lanes
  // 4 and 5 with six. Every sum sits in the entry of its slot. A ninth lane
  // has no work, because REF bounds the block at four cycles.
  function automatic multiply_op_t path_multiply(input int lanes, input int lane, input int slot);
    multiply_op_t op;
    int           update_slot;
    int           row;
    int           column;
    op          = '0;
    update_slot = path_period(lanes) - 2;

    if (lane < 4) begin
      if (slot == 0) begin
        op = sum_op(A_C, lane, B_V2, 0, 0, FIRST_PASS, DEST_DC, 0, lane);
      end else if (slot == 1) begin
        op = sum_op(A_S, lane, B_V2, 0, 1, FIRST_PASS, DEST_DS, 0, lane);
      end else if (slot < update_slot) begin
        op = sum_op(A_S, lane, B_X, slot - 2, slot, FIRST_SPEAKER, DEST_XF, slot - 2, lane);
      end else if (slot <= update_slot + 1) begin
        // Lanes 0 and 1 update C first and lanes 2 and 3 update S first, so
        // each result cycle fills one XU word and one PM word.
        if ((slot == update_slot) == (lane < 2)) begin
          op.when     = WHEN_ADAPT_C;
          op.a_source = A_GC;
          op.a_index  = 2'(lane);
          op.b_source = B_V3;
        end else begin
          op.when     = WHEN_ADAPT_S;
          op.a_source = A_D;
          op.a_index  = 2'(lane);
          op.b_source = B_MU_X;
        end
      end
    end else if (slot < 4) begin
      row    = -1;
      column = 0;
      if (lanes >= 8 && lane < 8) begin
        row    = slot;
        column = lane - 4;
      end else if (lanes == 7) begin
        row    = lane - 3;
        column = slot;
      end else if (lanes == 6) begin
        row    = 2 + slot / 2;
        column = 2 * (lane - 4) + slot % 2;
      end
      if (row >= 0) begin
        op = sum_op(A_S, column, B_X, row, slot, FIRST_SPEAKER, DEST_XF, row, column);
      end
    end
    return op;
  endfunction

  // Updates write back their product. A sum is read out in the slot equal to
  // its entry, one window after its last term and in the same cycle as the
  // first term of its next run.
  function automatic writeback_op_t path_writeback(input int lanes, input int lane, input int slot);
    multiply_op_t  source;
    writeback_op_t op;
    source = path_multiply(lanes, lane, slot);
    op     = '0;

    if (source.when == WHEN_ADAPT_C) begin
      op.when     = WHEN_ADAPT_C;
      op.shift    = SHIFT_18;
      op.c_source = C_C;
      op.c_index  = 2'(lane);
    end else if (source.when == WHEN_ADAPT_S) begin
      op.when     = WHEN_ADAPT_S;
      op.shift    = SHIFT_15;
      op.c_source = C_S;
      op.c_index  = 2'(lane);
    end else if (source.accumulate && int'(source.entry) == slot) begin
      op.when        = source.sum == DEST_XF ? WHEN_READ_XF : WHEN_READ_END;
      op.from_entry  = 1'b1;
      op.entry       = source.entry;
      op.shift       = SHIFT_20;
      op.dest        = source.sum;
      op.dest_row    = source.sum_row;
      op.dest_column = source.sum_column;
    end
    return op;
  endfunction

  // Control pass, one pair of taps (k0, k0 + 1) of reference r a window.
  // Lanes 0 to 3 form u[s] of the first tap and both y[s] terms. Lanes 4 to 7
  // form u[s] of the second tap, or lanes 4 and 5 two each with six or seven
  // lanes.
  function automatic multiply_op_t control_multiply(input int lanes, input int lane, input int slot);
    multiply_op_t op;
    op = '0;

    if (lane < 4) begin
      if (slot < 4) begin
        op = u_op(B_F0, lane, slot, 1);
      end else if (slot == 4) begin
        op = sum_op(A_W0, lane, B_R0, 0, 0, FIRST_PASS, DEST_ANTI, 0, lane);
      end else if (slot == 5) begin
        op = sum_op(A_W1, lane, B_R1, 0, 0, FIRST_NEVER, DEST_ANTI, 0, lane);
      end
    end else if (lanes >= 8) begin
      if (lane < 8 && slot < 4) begin
        op = u_op(B_F1, lane - 4, slot, 0);
      end
    end else if (lane < 6) begin
      if (slot < 4) begin
        op = u_op(B_F1, lane - 4, slot, 0);
      end else begin
        op = u_op(B_F1, lane - 2, slot - 4, 1);
      end
    end
    return op;
  endfunction

  // W -= rnd18(u) is formed as W + rnd18(~u). With eight slots the second
  // u of lanes 4 and 5 ends in slot 7, so its update falls in slot 0 of the
  // next window.
  function automatic writeback_op_t control_writeback(input int lanes, input int lane, input int slot);
    writeback_op_t op;
    op = '0;

    if (lane < 4 && slot == 4) begin
      op.when       = WHEN_ADAPT_W;
      op.from_entry = 1'b1;
      op.entry      = 2'd1;
      op.negate     = 1'b1;
      op.shift      = SHIFT_18;
      op.c_source   = C_W0;
      op.c_index    = 2'(lane);
    end else if (lane < 4 && slot == 2) begin
      op.when        = WHEN_READ_END;
      op.from_entry  = 1'b1;
      op.entry       = 2'd0;
      op.shift       = SHIFT_20;
      op.c_source    = C_V;
      op.c_index     = 2'(lane);
      op.dest        = DEST_ANTI;
      op.dest_column = 2'(lane);
    end else if (lanes >= 8 && lane >= 4 && lane < 8 && slot == 5) begin
      op.when       = WHEN_ADAPT_W;
      op.from_entry = 1'b1;
      op.entry      = 2'd0;
      op.negate     = 1'b1;
      op.shift      = SHIFT_18;
      op.c_source   = C_W1;
      op.c_index    = 2'(lane - 4);
    end else if (lanes < 8 && lane >= 4 && lane < 6 && slot == 4) begin
      op.when       = WHEN_ADAPT_W;
      op.from_entry = 1'b1;
      op.entry      = 2'd0;
      op.negate     = 1'b1;
      op.shift      = SHIFT_18;
      op.c_source   = C_W1;
      op.c_index    = 2'(lane - 4);
    end else if (lanes < 8 && lane >= 4 && lane < 6 && slot == 0) begin
      op.when       = WHEN_LATE_W;
      op.from_entry = 1'b1;
      op.entry      = 2'd1;
      op.negate     = 1'b1;
      op.shift      = SHIFT_18;
      op.c_source   = C_W1;
      op.c_index    = 2'(lane - 2);
    end
    return op;
  endfunction

  // gW[m] and gC[m], operation i on lane i % lanes in slot i / lanes
  function automatic multiply_op_t prologue_multiply(input int lanes, input int lane, input int slot);
    multiply_op_t op;
    int           index;
    op    = '0;
    index = slot * lanes + lane;
    if (index < 8) begin
      op.when     = WHEN_PROLOGUE;
      op.a_source = index < 4 ? A_MU_W : A_MU_C;
      op.b_source = index < 4 ? B_E : B_FC;
      op.b_index  = 2'(index % 4);
    end
    return op;
  endfunction

  function automatic writeback_op_t prologue_writeback(input int lanes, input int lane, input int slot);
    writeback_op_t op;
    int            index;
    op    = '0;
    index = slot * lanes + lane;
    if (index < 8) begin
      op.when        = WHEN_PROLOGUE;
      op.shift       = SHIFT_15;
      op.dest        = index < 4 ? DEST_GW : DEST_GC;
      op.dest_column = 2'(index % 4);
    end
    return op;
  endfunction

  function automatic multiply_op_t multiply_op(input int lanes, input int lane, input phase_e phase,
                                               input logic [2:0] slot);
    case (phase)
      PHASE_PROLOGUE: return prologue_multiply(lanes, lane, int'(slot));
      PHASE_PATH:     return path_multiply(lanes, lane, int'(slot));
      PHASE_CONTROL:  return control_multiply(lanes, lane, int'(slot));
      default:        return '0;
    endcase
  endfunction

  function automatic writeback_op_t writeback_op(input int lanes, input int lane, input phase_e phase,
                                                 input logic [2:0] slot);
    case (phase)
      PHASE_PROLOGUE: return prologue_writeback(lanes, lane, int'(slot));
      PHASE_PATH:     return path_writeback(lanes, lane, int'(slot));
      PHASE_CONTROL:  return control_writeback(lanes, lane, int'(slot));
      default:        return '0;
    endcase
  endfunction

  function automatic logic op_enabled(input when_e when, input dispatch_t dispatch,
                                      input logic adapt_w, input logic adapt_c, input logic adapt_s);
    case (when)
      WHEN_PROLOGUE: return 1'b1;
      WHEN_BLOCK:    return dispatch.block;
      WHEN_ADAPT_C:  return dispatch.block && adapt_c;
      WHEN_ADAPT_S:  return dispatch.block && adapt_s;
      WHEN_ADAPT_W:  return dispatch.block && adapt_w;
      WHEN_LATE_W:   return dispatch.late && adapt_w;
      WHEN_READ_XF:  return dispatch.read_xf;
      WHEN_READ_END: return dispatch.read_end;
      default:       return 1'b0;
    endcase
  endfunction

endpackage
