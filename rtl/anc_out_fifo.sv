// -----------------------------------------------------------------------------
// anc_out_fifo.sv   Output anti-noise FIFO, two frames of four words
// -----------------------------------------------------------------------------

module anc_out_fifo (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        test_en,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        push_first,
  input  logic        push_last,
  input  logic [3:0]  push_tag,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_clear,
  output logic [1:0]  frames,
  output logic        slot_first [2],
  output logic [3:0]  slot_tag [2],
  input  logic        read_slot,
  input  logic [1:0]  read_word,
  output logic [15:0] read_data,
  input  logic        release_frame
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
  logic [15:0] words [8];
  logic [3:0]  tags [2];
  logic        firsts [2];

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic       open;
  logic [1:0] wr_word;
  logic       has_room;
  logic       start;
  logic       store;

  anc_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_rd_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_frame = to_binary(wr_gray);
  assign has_room = (wr_frame - to_binary(rd_gray_seen)) != 2'd2;
  assign start    = push && push_first && has_room && !core_clear;
  assign store    = start || (push && !push_first && open && !core_clear);

  // A frame is published only after exactly four pushes that began with a
  // first word, so every published frame fills one whole slot.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_gray <= '0;
      open    <= 1'b0;
      wr_word <= '0;
    end else if (core_clear) begin
      wr_gray <= '0;
      open    <= 1'b0;
      wr_word <= '0;
    end else if (push && push_first) begin
      open    <= has_room;
      wr_word <= 2'd1;
    end else if (push && open) begin
      wr_word <= wr_word + 2'd1;
      if (push_last || wr_word == 2'd3) begin
        open <= 1'b0;
      end
      if (push_last && wr_word == 2'd3) begin
        wr_gray <= to_gray(wr_frame + 2'd1);
      end
    end
  end

  // storage, one gated clock per word
  for (genvar entry = 0; entry < 8; entry++) begin : g_word
    logic        word_clk;
    logic [15:0] word_q;

    anc_clock_gate u_gate (
      .clk     (clk),
      .enable  (store && {wr_frame[0], (start ? 2'd0 : wr_word)} == 3'(entry)),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= push_data;
    end

    assign words[entry] = word_q;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_header
    logic       header_clk;
    logic [3:0] tag_q;
    logic       first_q;

    anc_clock_gate u_gate (
      .clk     (clk),
      .enable  (start && wr_frame[0] == 1'(slot)),
      .test_en (test_en),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk) begin
      tag_q   <= push_tag;
      first_q <= push_first;
    end

    assign tags[slot]   = tag_q;
    assign firsts[slot] = first_q;
  end

  // ---------------------------------------------------------------------------
  // Sample side
  // ---------------------------------------------------------------------------

  anc_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_wr_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_frame      = to_binary(rd_gray);
  assign frames        = smp_clear ? 2'd0 : to_binary(wr_gray_seen) - rd_frame;
  assign slot_first[0] = firsts[rd_frame[0]];
  assign slot_first[1] = firsts[!rd_frame[0]];
  assign slot_tag[0]   = tags[rd_frame[0]];
  assign slot_tag[1]   = tags[!rd_frame[0]];
  assign read_data     = words[{rd_frame[0] ^ read_slot, read_word}];

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      rd_gray <= '0;
    end else if (smp_clear) begin
      rd_gray <= '0;
    end else if (release_frame && rd_gray != wr_gray_seen) begin
      rd_gray <= to_gray(rd_frame + 2'd1);
    end
  end

endmodule
