// -----------------------------------------------------------------------------
// anc_registers.sv   Register bank, ring commands and memory window
// -----------------------------------------------------------------------------

module anc_registers (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        req_toggle,
  input  logic [31:0] command,
  output logic        ack_toggle,
  output logic [26:0] answer,
  output logic        ready_level,
  output logic        adapt_w,
  output logic        adapt_c,
  output logic        adapt_s,
  output logic        probe_en,
  output logic [23:0] mu_w,
  output logic [23:0] mu_c,
  output logic [15:0] mu_x,
  output logic [14:0] g_min,
  output logic [14:0] g_max,
  output logic [14:0] g_step,
  output logic [2:0]  lambda,
  input  logic        core_ready,
  input  logic        clearing,
  input  logic        bist_running,
  input  logic        step_running,
  input  logic        step_end,
  input  logic [12:0] step_cycles,
  input  logic [15:0] pe [4],
  input  logic [15:0] pf [4],
  input  logic [14:0] gain [4],
  input  logic        ev_gain_held,
  input  logic        ev_underrun,
  input  logic        ev_overrun,
  input  logic        ev_frame_err,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,
  output logic        win_req,
  output logic        win_write,
  output logic [1:0]  win_mem,
  output logic [8:0]  win_addr,
  output logic        win_half,
  output logic [23:0] win_wdata,
  input  logic        win_ack,
  input  logic [23:0] win_rdata,
  output logic        irq
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [6:0]  AddrId      = 7'h00;
  localparam logic [6:0]  AddrCtrl    = 7'h01;
  localparam logic [6:0]  AddrStatus  = 7'h02;
  localparam logic [6:0]  AddrFlags   = 7'h03;
  localparam logic [6:0]  AddrIrqEn   = 7'h04;
  localparam logic [6:0]  AddrMuW     = 7'h05;
  localparam logic [6:0]  AddrMuC     = 7'h06;
  localparam logic [6:0]  AddrMuX     = 7'h07;
  localparam logic [6:0]  AddrGMin    = 7'h08;
  localparam logic [6:0]  AddrGMax    = 7'h09;
  localparam logic [6:0]  AddrGStep   = 7'h0A;
  localparam logic [6:0]  AddrLambda  = 7'h0B;
  localparam logic [6:0]  AddrBist    = 7'h0C;
  localparam logic [6:0]  AddrFrames  = 7'h0D;
  localparam logic [6:0]  AddrStepMax = 7'h0E;
  localparam logic [6:0]  AddrWinAddr = 7'h20;
  localparam logic [6:0]  AddrWinData = 7'h21;
  localparam logic [23:0] IdValue     = 24'hA4C002;

  // ---------------------------------------------------------------------------
  // Request from the ring clock
  // ---------------------------------------------------------------------------

  logic ring_running;
  logic ring_clear;
  logic req_seen;
  logic req_last;
  logic request;
  logic discard;

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ring_rst_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  anc_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign ring_clear = !ring_running;
  assign request    = req_seen != req_last && !ring_clear && !win_req;

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  logic        cmd_write;
  logic [6:0]  cmd_addr;
  logic [23:0] cmd_data;
  logic        addr_known;
  logic        addr_writable;
  logic        window_access;
  logic        window_refused;
  logic        window_start;
  logic        reg_write;
  logic [23:0] read_value;

  logic [3:0]  ctrl;
  logic [4:0]  flags;
  logic [4:0]  irq_en;
  logic [23:0] frames;
  logic [12:0] step_max;
  logic [11:0] window;

  assign cmd_write = command[31];
  assign cmd_addr  = command[30:24];
  assign cmd_data  = command[23:0];

  always_comb begin
    addr_known = 1'b1;
    read_value = '0;
    case (cmd_addr)
      AddrId:      read_value = IdValue;
      AddrCtrl:    read_value = 24'(ctrl);
      AddrStatus:  read_value = 24'({step_running, bist_running, clearing, core_ready});
      AddrFlags:   read_value = 24'(flags);
      AddrIrqEn:   read_value = 24'(irq_en);
      AddrMuW:     read_value = mu_w;
      AddrMuC:     read_value = mu_c;
      AddrMuX:     read_value = 24'(mu_x);
      AddrGMin:    read_value = 24'(g_min);
      AddrGMax:    read_value = 24'(g_max);
      AddrGStep:   read_value = 24'(g_step);
      AddrLambda:  read_value = 24'(lambda);
      AddrBist:    read_value = 24'(bist_fail);
      AddrFrames:  read_value = frames;
      AddrStepMax: read_value = 24'(step_max);
      AddrWinAddr: read_value = 24'(window);
      AddrWinData: read_value = '0;
      default: begin
        if (cmd_addr[6:4] == 3'b001) begin
          case (cmd_addr[3:2])
            2'd0:    read_value = 24'(pe[cmd_addr[1:0]]);
            2'd1:    read_value = 24'(pf[cmd_addr[1:0]]);
            2'd2:    read_value = 24'(gain[cmd_addr[1:0]]);
            default: addr_known = 1'b0;
          endcase
        end else begin
          addr_known = 1'b0;
        end
      end
    endcase
  end

  assign addr_writable = cmd_addr inside {AddrCtrl, AddrFlags, AddrIrqEn, AddrMuW, AddrMuC, AddrMuX,
                                          AddrGMin, AddrGMax, AddrGStep, AddrLambda, AddrBist,
                                          AddrStepMax, AddrWinAddr, AddrWinData};

  assign window_access  = cmd_addr == AddrWinData;
  assign window_refused = cmd_write && (window[11] ? (adapt_c || adapt_s) : adapt_w);
  assign reg_write      = request && core_ready && cmd_write && addr_writable && !window_access;

  // ---------------------------------------------------------------------------
  // Execution and answer
  // ---------------------------------------------------------------------------

  // The answer is held without reset, like the command on the ring side, so
  // that a reset of either side never leaves a half-cleared answer that looks
  // valid.
  logic answer_load;
  logic answer_clk;

  assign answer_load = request || (win_req && win_ack);

  anc_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (answer_load),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (request) begin
      if (!core_ready) begin
        answer <= {1'b0, 1'b1, 1'b0, 24'd0};
      end else if (!addr_known || (cmd_write && !addr_writable)) begin
        answer <= {1'b1, 1'b0, 1'b1, 24'd0};
      end else if (window_access && window_refused) begin
        answer <= {1'b1, 1'b0, 1'b1, 24'd0};
      end else if (cmd_write) begin
        answer <= {1'b1, 1'b0, 1'b0, cmd_data};
      end else begin
        answer <= {1'b1, 1'b0, 1'b0, read_value};
      end
    end else begin
      answer <= {1'b1, 1'b0, 1'b0, win_write ? win_wdata : win_rdata};
    end
  end

  // A window access that a ring reset overtakes still runs to its end, but
  // its acknowledge is suppressed because the ring side no longer waits.
  assign window_start = request && core_ready && addr_known && window_access && !window_refused;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_last   <= 1'b0;
      ack_toggle <= 1'b0;
      discard    <= 1'b0;
      win_req    <= 1'b0;
    end else begin
      if (ring_clear || request) begin
        req_last <= req_seen;
      end

      if (window_start) begin
        win_req <= 1'b1;
      end else if (win_req && win_ack) begin
        win_req <= 1'b0;
      end

      if (win_req && win_ack) begin
        discard <= 1'b0;
      end else if (ring_clear && win_req) begin
        discard <= 1'b1;
      end

      if (ring_clear) begin
        ack_toggle <= 1'b0;
      end else if ((request && !window_start) || (win_req && win_ack && !discard)) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // Window command. Every gate of a register with a reset is open during
  // reset, so that the register takes its reset value even when the reset
  // never falls, as in a simulation that starts with every node at zero.
  logic win_data_clk;

  anc_clock_gate u_win_data_gate (
    .clk     (clk),
    .enable  (window_start || !core_rst_n),
    .test_en (test_en),
    .gclk    (win_data_clk)
  );

  always_ff @(posedge win_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_write <= 1'b0;
      win_wdata <= '0;
    end else begin
      win_write <= cmd_write;
      win_wdata <= cmd_data;
    end
  end

  assign win_mem  = window[11:10];
  assign win_half = window[9];
  assign win_addr = window[8:0];

  // ---------------------------------------------------------------------------
  // Control and configuration registers
  // ---------------------------------------------------------------------------

  // Every register loads only on a write to its own address, so each one
  // stands behind a clock gate. CTRL, IRQ_EN and LAMBDA are narrow and share
  // one gate.
  logic control_clk;

  anc_clock_gate u_control_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr inside {AddrCtrl, AddrIrqEn, AddrLambda}) || !core_rst_n),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl   <= '0;
      irq_en <= '0;
      lambda <= 3'd4;
    end else begin
      if (cmd_addr == AddrCtrl) begin
        ctrl <= cmd_data[3:0];
      end
      if (cmd_addr == AddrIrqEn) begin
        irq_en <= cmd_data[4:0];
      end
      if (cmd_addr == AddrLambda) begin
        lambda <= cmd_data[2:0];
      end
    end
  end

  logic mu_w_clk;

  anc_clock_gate u_mu_w_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrMuW) || !core_rst_n),
    .test_en (test_en),
    .gclk    (mu_w_clk)
  );

  always_ff @(posedge mu_w_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_w <= '0;
    end else begin
      mu_w <= cmd_data;
    end
  end

  logic mu_c_clk;

  anc_clock_gate u_mu_c_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrMuC) || !core_rst_n),
    .test_en (test_en),
    .gclk    (mu_c_clk)
  );

  always_ff @(posedge mu_c_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_c <= '0;
    end else begin
      mu_c <= cmd_data;
    end
  end

  logic mu_x_clk;

  anc_clock_gate u_mu_x_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrMuX) || !core_rst_n),
    .test_en (test_en),
    .gclk    (mu_x_clk)
  );

  always_ff @(posedge mu_x_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu_x <= '0;
    end else begin
      mu_x <= cmd_data[15:0];
    end
  end

  logic g_min_clk;

  anc_clock_gate u_g_min_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrGMin) || !core_rst_n),
    .test_en (test_en),
    .gclk    (g_min_clk)
  );

  always_ff @(posedge g_min_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      g_min <= '0;
    end else begin
      g_min <= cmd_data[14:0];
    end
  end

  logic g_max_clk;

  anc_clock_gate u_g_max_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrGMax) || !core_rst_n),
    .test_en (test_en),
    .gclk    (g_max_clk)
  );

  always_ff @(posedge g_max_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      g_max <= '0;
    end else begin
      g_max <= cmd_data[14:0];
    end
  end

  logic g_step_clk;

  anc_clock_gate u_g_step_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrGStep) || !core_rst_n),
    .test_en (test_en),
    .gclk    (g_step_clk)
  );

  always_ff @(posedge g_step_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      g_step <= '0;
    end else begin
      g_step <= cmd_data[14:0];
    end
  end

  logic window_clk;

  anc_clock_gate u_window_gate (
    .clk     (clk),
    .enable  ((reg_write && cmd_addr == AddrWinAddr) || !core_rst_n),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window <= '0;
    end else begin
      window <= cmd_data[11:0];
    end
  end

  assign adapt_w  = ctrl[0];
  assign adapt_c  = ctrl[1];
  assign adapt_s  = ctrl[2];
  assign probe_en = ctrl[3];

  // ---------------------------------------------------------------------------
  // Flags, interrupt and BIST start
  // ---------------------------------------------------------------------------

  logic [4:0] flag_events;
  logic [4:0] flag_clear;

  assign flag_events = {ev_gain_held, bist_done, ev_frame_err, ev_overrun, ev_underrun};
  assign flag_clear  = reg_write && cmd_addr == AddrFlags ? cmd_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags       <= '0;
      irq         <= 1'b0;
      ready_level <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      flags       <= (flags & ~flag_clear) | flag_events;
      irq         <= |(flags & irq_en);
      ready_level <= core_ready;
      bist_start  <= reg_write && cmd_addr == AddrBist && cmd_data[0] && !bist_running;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame count and longest step
  // ---------------------------------------------------------------------------

  logic frames_clk;
  logic step_max_clear;
  logic step_max_load;
  logic step_max_clk;

  anc_clock_gate u_frames_gate (
    .clk     (clk),
    .enable  (step_end || !core_rst_n),
    .test_en (test_en),
    .gclk    (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + 24'd1;
    end
  end

  assign step_max_clear = reg_write && cmd_addr == AddrStepMax;
  assign step_max_load  = step_max_clear || (step_end && step_cycles > step_max);

  anc_clock_gate u_step_max_gate (
    .clk     (clk),
    .enable  (step_max_load || !core_rst_n),
    .test_en (test_en),
    .gclk    (step_max_clk)
  );

  always_ff @(posedge step_max_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_max <= '0;
    end else if (step_max_clear && !step_end) begin
      step_max <= 13'd0;
    end else begin
      step_max <= step_cycles;
    end
  end

endmodule
