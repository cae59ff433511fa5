// -----------------------------------------------------------------------------
// anc_sample_tx.sv   Output slot transmitter
// -----------------------------------------------------------------------------

module anc_sample_tx (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_clear,
  input  logic        mark,
  input  logic [3:0]  mark_tag,
  input  logic        prev_passed,
  input  logic [1:0]  frames,
  input  logic        slot_first [2],
  input  logic [3:0]  slot_tag [2],
  output logic        read_slot,
  output logic [1:0]  read_word,
  input  logic [15:0] read_data,
  output logic        release_frame,
  output logic        smp_out_valid,
  output logic [15:0] smp_out_data,
  output logic        underrun_toggle
);

  // The input registers delay the mark by one edge, so the count is set to 2
  // at the edge after the mark and holds the number of the next edge.
  localparam logic [5:0] SlotStart = 6'd32;
  localparam logic [5:0] SlotEnd   = 6'd36;
  localparam logic [5:0] Idle      = 6'd63;

  logic [5:0] edge_count;
  logic [3:0] target_tag;
  logic       expected;
  logic       sending;
  logic       send_slot;
  logic [1:0] drop_count;
  logic       in_slot;
  logic       decide;
  logic       match_head;
  logic       match_next;
  logic       send_now;

  assign in_slot    = edge_count >= SlotStart && edge_count < SlotEnd;
  assign decide     = edge_count == SlotStart && !mark;
  assign match_head = frames != 2'd0 && slot_first[0] && slot_tag[0] == target_tag;
  assign match_next = frames == 2'd2 && slot_first[1] && slot_tag[1] == target_tag;
  assign send_now   = decide ? (match_head || match_next) && !smp_clear : sending && !smp_clear;

  assign read_slot     = decide ? !match_head : send_slot;
  assign read_word     = edge_count[1:0];
  assign release_frame = drop_count != 2'd0 && !in_slot;

  // ---------------------------------------------------------------------------
  // Slot timing
  // ---------------------------------------------------------------------------

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      edge_count <= Idle;
      target_tag <= '0;
      expected   <= 1'b0;
    end else if (mark) begin
      edge_count <= 6'd2;
      target_tag <= mark_tag - 4'd1;
      expected   <= prev_passed && !smp_clear;
    end else begin
      if (edge_count != Idle) begin
        edge_count <= edge_count + 6'd1;
      end
      if (smp_clear) begin
        expected <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame choice and output words
  // ---------------------------------------------------------------------------

  // Every complete frame seen at the decision is released after the slot,
  // one frame a cycle, so the read pointer stays still while words go out.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sending         <= 1'b0;
      send_slot       <= 1'b0;
      drop_count      <= '0;
      underrun_toggle <= 1'b0;
      smp_out_valid   <= 1'b0;
      smp_out_data    <= '0;
    end else begin
      if (smp_clear) begin
        drop_count      <= '0;
        underrun_toggle <= 1'b0;
      end else if (decide) begin
        drop_count <= frames;
        if (!(match_head || match_next) && expected) begin
          underrun_toggle <= !underrun_toggle;
        end
      end else if (release_frame) begin
        drop_count <= drop_count - 2'd1;
      end

      if (mark) begin
        sending       <= 1'b0;
        smp_out_valid <= 1'b0;
        smp_out_data  <= '0;
      end else if (in_slot) begin
        sending       <= send_now;
        send_slot     <= read_slot;
        smp_out_valid <= 1'b1;
        smp_out_data  <= send_now ? read_data : 16'd0;
      end else begin
        sending       <= 1'b0;
        smp_out_valid <= 1'b0;
        smp_out_data  <= '0;
      end
    end
  end

endmodule
