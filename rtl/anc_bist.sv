// -----------------------------------------------------------------------------
// anc_bist.sv   March C- engine for all ten memories
// -----------------------------------------------------------------------------

module anc_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        go,
  output logic        busy,
  output logic        done,
  output logic [9:0]  fail,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_ph_men,
  output logic        bist_data_one,
  input  logic [63:0] rdata_64 [8],
  input  logic [15:0] rdata_16 [2]
);

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // The macros allow no access in the cycle before or after a change of
  // A_BIST_EN, so one idle cycle stands on each side of both changes.
  typedef enum logic [2:0] {
    IDLE,
    GUARD_IN,
    ENABLE_IN,
    MARCH,
    GUARD_OUT,
    ENABLE_OUT,
    DRAIN
  } phase_t;

  phase_t phase_q;
  logic   start;
  logic   bist_clk;

  assign start = go && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (phase_q == DRAIN);
      if (start) begin
        busy <= 1'b1;
      end else if (phase_q == DRAIN) begin
        busy <= 1'b0;
      end
    end
  end

  anc_clock_gate u_gate (
    .clk     (clk),
    .enable  (start || busy),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  // ---------------------------------------------------------------------------
  // March position
  // ---------------------------------------------------------------------------

  // Elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  logic [2:0] element_q;
  logic [8:0] count_q;
  logic       second_q;
  logic [2:0] element_next;
  logic [8:0] count_next;
  logic       second_next;
  logic       march_end;

  assign march_end = (element_q == 3'd5) && (count_q == 9'd511);

  always_comb begin
    element_next = element_q;
    count_next   = count_q;
    second_next  = 1'b0;
    if (phase_q == ENABLE_IN) begin
      element_next = '0;
      count_next   = '0;
    end else if ((element_q >= 3'd1) && (element_q <= 3'd4) && !second_q) begin
      second_next = 1'b1;
    end else if (count_q == 9'd511) begin
      element_next = element_q + 3'd1;
      count_next   = '0;
    end else begin
      count_next = count_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic       access_write;
  logic       access_one;
  logic       access_down;
  logic [8:0] access_addr;

  always_comb begin
    access_write = (element_next == 3'd0) || second_next;
    case (element_next)
      3'd1, 3'd3: access_one = second_next;
      3'd2, 3'd4: access_one = !second_next;
      default:    access_one = 1'b0;
    endcase
    access_down = (element_next == 3'd3) || (element_next == 3'd4);
    access_addr = count_next ^ {9{access_down}};
  end

  // ---------------------------------------------------------------------------
  // Sequence and BIST bus
  // ---------------------------------------------------------------------------

  logic march_load;

  assign march_load = (phase_q == ENABLE_IN) || ((phase_q == MARCH) && !march_end);

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= IDLE;
      element_q     <= '0;
      count_q       <= '0;
      second_q      <= 1'b0;
      bist_en       <= 1'b0;
      bist_men      <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_addr     <= '0;
      bist_ph_men   <= 1'b0;
      bist_data_one <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= GUARD_IN;
          end
        end
        GUARD_IN: begin
          phase_q <= ENABLE_IN;
          bist_en <= 1'b1;
        end
        ENABLE_IN: begin
          phase_q <= MARCH;
        end
        MARCH: begin
          if (march_end) begin
            phase_q <= GUARD_OUT;
          end
        end
        GUARD_OUT: begin
          phase_q <= ENABLE_OUT;
          bist_en <= 1'b0;
        end
        ENABLE_OUT: begin
          phase_q <= DRAIN;
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase

      if (march_load) begin
        element_q     <= element_next;
        count_q       <= count_next;
        second_q      <= second_next;
        bist_men      <= 1'b1;
        bist_wen      <= access_write;
        bist_ren      <= !access_write;
        bist_addr     <= access_addr;
        bist_ph_men   <= !access_addr[8];
        bist_data_one <= access_one;
      end else begin
        element_q     <= '0;
        count_q       <= '0;
        second_q      <= 1'b0;
        bist_men      <= 1'b0;
        bist_wen      <= 1'b0;
        bist_ren      <= 1'b0;
        bist_addr     <= '0;
        bist_ph_men   <= 1'b0;
        bist_data_one <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read check pipeline
  // ---------------------------------------------------------------------------

  // Read data reaches the wrapper's read register two cycles after the access
  // stands on the bus, so the expected value travels two stages behind it.
  logic [2:0] check_read_q;
  logic [2:0] check_ph_q;
  logic [2:0] check_one_q;
  logic [9:0] mismatch;
  logic [9:0] mismatch_q;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read_q <= '0;
      check_ph_q   <= '0;
      check_one_q  <= '0;
    end else begin
      check_read_q <= {check_read_q[1:0], march_load && !access_write};
      check_ph_q   <= {check_ph_q[1:0], !access_addr[8]};
      check_one_q  <= {check_one_q[1:0], access_one};
    end
  end

  always_comb begin
    mismatch[0] = check_read_q[2] && (|(rdata_16[0] ^ {16{check_one_q[2]}}));
    for (int m = 0; m < 8; m++) begin
      mismatch[m+1] = check_read_q[2] && (|(rdata_64[m] ^ {64{check_one_q[2]}}));
    end
    mismatch[9] = check_read_q[2] && check_ph_q[2] && (|(rdata_16[1] ^ {16{check_one_q[2]}}));
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      fail       <= '0;
    end else if (start) begin
      mismatch_q <= '0;
      fail       <= '0;
    end else begin
      mismatch_q <= mismatch;
      fail       <= fail | mismatch_q;
    end
  end

endmodule
