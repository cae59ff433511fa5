// -----------------------------------------------------------------------------
// anc_in_fifo.sv   Input sample FIFO, two frames of eight words
// -----------------------------------------------------------------------------

module anc_in_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_clear,
  input  logic        test_en,
  input  logic        wr_en,
  input  logic [2:0]  wr_index,
  input  logic [15:0] wr_data,
  input  logic [3:0]  wr_tag,
  input  logic        wr_commit,
  output logic        has_room,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  output logic        frame_avail,
  input  logic        claim,
  input  logic        pop,
  output logic        pop_first,
  output logic [15:0] rd_data,
  output logic [3:0]  rd_tag,
  input  logic        flush
);

  function automatic logic [1:0] to_binary(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] to_gray(input logic [1:0] binary);
    return {binary[1], binary[1] ^ binary[0]};
  endfunction

  logic [1:0]  wr_gray;
  logic [1:0]  rd_gray;
  logic [1:0]  wr_gray_seen;
  logic [1:0]  rd_gray_seen;
  logic [1:0]  wr_frame;
  logic [1:0]  rd_frame;
  logic [15:0] words [16];
  logic [3:0]  tags [2];

  // ---------------------------------------------------------------------------
  // Sample side
  // ---------------------------------------------------------------------------

  anc_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_rd_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_frame = to_binary(wr_gray);
  assign has_room = (wr_frame - to_binary(rd_gray_seen)) != 2'd2;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_gray <= '0;
    end else if (smp_clear) begin
      wr_gray <= '0;
    end else if (wr_commit) begin
      wr_gray <= to_gray(wr_frame + 2'd1);
    end
  end

  // storage, one gated clock per word
  for (genvar entry = 0; entry < 16; entry++) begin : g_word
    logic        word_clk;
    logic [15:0] word_q;

    anc_clock_gate u_gate (
      .clk     (smp_clk),
      .enable  (wr_en && {wr_frame[0], wr_index} == 4'(entry)),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= wr_data;
    end

    assign words[entry] = word_q;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_tag
    logic       tag_clk;
    logic [3:0] tag_q;

    anc_clock_gate u_gate (
      .clk     (smp_clk),
      .enable  (wr_en && wr_index == 3'd0 && wr_frame[0] == 1'(slot)),
      .test_en (test_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= wr_tag;
    end

    assign tags[slot] = tag_q;
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic [2:0] rd_word;
  logic       flushing;
  logic [1:0] flush_frame;
  logic       frames_waiting;

  anc_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_wr_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_frame       = to_binary(rd_gray);
  assign frames_waiting = wr_gray_seen != rd_gray;
  assign frame_avail    = frames_waiting && rd_word == 3'd0 && !flushing && !core_clear;
  assign pop_first      = pop && rd_word == 3'd0;
  assign rd_data        = words[{rd_frame[0], rd_word}];
  assign rd_tag         = tags[rd_frame[0]];

  // A step claims its frame one cycle before eight pops in a row. A sample
  // reset clears the read pointer only after the last pop, so that the step
  // loads its own frame, whose words stay stored during the reset. A flush
  // steps the read pointer one frame a cycle, so that its Gray code never
  // changes in more than one bit.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_gray     <= '0;
      rd_word     <= '0;
      flushing    <= 1'b0;
      flush_frame <= '0;
    end else if (pop) begin
      rd_word <= rd_word + 3'd1;
      if (rd_word == 3'd7) begin
        rd_gray <= to_gray(rd_frame + 2'd1);
      end
    end else if (core_clear && !claim) begin
      rd_gray     <= '0;
      rd_word     <= '0;
      flushing    <= 1'b0;
      flush_frame <= '0;
    end else if (flush) begin
      rd_word     <= '0;
      flushing    <= 1'b1;
      flush_frame <= to_binary(wr_gray_seen);
    end else if (flushing) begin
      if (rd_frame == flush_frame) begin
        flushing <= 1'b0;
      end else begin
        rd_gray <= to_gray(rd_frame + 2'd1);
      end
    end
  end

endmodule
