// -----------------------------------------------------------------------------
// busia_anc.sv   Chip top with pad ring
// -----------------------------------------------------------------------------

module busia_anc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         smp_clk,
  input  wire         smp_rst_n,
  input  wire         smp_in_frame,
  input  wire         smp_in_valid,
  input  wire  [15:0] smp_in_data,
  output wire         smp_out_valid,
  output wire  [15:0] smp_out_data,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_sel_n,
  input  wire         ring_din,
  output wire         ring_dout,
  output wire         ring_irq,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  logic        clk_core;
  logic        rst_n_core;
  logic        smp_clk_core;
  logic        smp_rst_n_core;
  logic        smp_in_frame_core;
  logic        smp_in_valid_core;
  logic [15:0] smp_in_data_core;
  logic        smp_out_valid_core;
  logic [15:0] smp_out_data_core;
  logic        ring_clk_core;
  logic        ring_rst_n_core;
  logic        ring_sel_n_core;
  logic        ring_din_core;
  logic        ring_dout_core;
  logic        ring_irq_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;

  // ---------------------------------------------------------------------------
  // Pads, in order along each edge
  // ---------------------------------------------------------------------------

  // Supply pins of the pad cells are left open here. They are power pins in
  // the library views, and the floorplan joins them by global connections.

  // west edge
  sg13g2_IOPadIn               u_pad_smp_clk        (.pad (smp_clk), .p2c (smp_clk_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0   ();
  sg13g2_IOPadIn               u_pad_smp_in_frame   (.pad (smp_in_frame), .p2c (smp_in_frame_core));
  sg13g2_IOPadIn               u_pad_smp_in_valid   (.pad (smp_in_valid), .p2c (smp_in_valid_core));
  sg13g2_IOPadIn               u_pad_smp_in_data_0  (.pad (smp_in_data[0]), .p2c (smp_in_data_core[0]));
  sg13g2_IOPadIn               u_pad_smp_in_data_1  (.pad (smp_in_data[1]), .p2c (smp_in_data_core[1]));
  sg13g2_IOPadIn               u_pad_smp_in_data_2  (.pad (smp_in_data[2]), .p2c (smp_in_data_core[2]));
  sg13g2_IOPadIn               u_pad_smp_in_data_3  (.pad (smp_in_data[3]), .p2c (smp_in_data_core[3]));
  sg13g2_IOPadIn               u_pad_smp_in_data_4  (.pad (smp_in_data[4]), .p2c (smp_in_data_core[4]));
  sg13g2_IOPadIn               u_pad_smp_in_data_5  (.pad (smp_in_data[5]), .p2c (smp_in_data_core[5]));
  sg13g2_IOPadIn               u_pad_smp_in_data_6  (.pad (smp_in_data[6]), .p2c (smp_in_data_core[6]));
  sg13g2_IOPadIn               u_pad_smp_in_data_7  (.pad (smp_in_data[7]), .p2c (smp_in_data_core[7]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1   ();
  sg13g2_IOPadIn               u_pad_smp_in_data_8  (.pad (smp_in_data[8]), .p2c (smp_in_data_core[8]));
  sg13g2_IOPadIn               u_pad_smp_in_data_9  (.pad (smp_in_data[9]), .p2c (smp_in_data_core[9]));
  sg13g2_IOPadIn               u_pad_smp_in_data_10 (.pad (smp_in_data[10]), .p2c (smp_in_data_core[10]));
  sg13g2_IOPadIn               u_pad_smp_in_data_11 (.pad (smp_in_data[11]), .p2c (smp_in_data_core[11]));
  sg13g2_IOPadIn               u_pad_smp_in_data_12 (.pad (smp_in_data[12]), .p2c (smp_in_data_core[12]));
  sg13g2_IOPadIn               u_pad_smp_in_data_13 (.pad (smp_in_data[13]), .p2c (smp_in_data_core[13]));
  sg13g2_IOPadIn               u_pad_smp_in_data_14 (.pad (smp_in_data[14]), .p2c (smp_in_data_core[14]));
  sg13g2_IOPadIn               u_pad_smp_in_data_15 (.pad (smp_in_data[15]), .p2c (smp_in_data_core[15]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1   ();

  // north edge
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0   ();
  sg13g2_IOPadOut16mA          u_pad_smp_out_valid   (.pad (smp_out_valid), .c2p (smp_out_valid_core));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_0  (.pad (smp_out_data[0]), .c2p (smp_out_data_core[0]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_1  (.pad (smp_out_data[1]), .c2p (smp_out_data_core[1]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_2  (.pad (smp_out_data[2]), .c2p (smp_out_data_core[2]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_3  (.pad (smp_out_data[3]), .c2p (smp_out_data_core[3]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_4  (.pad (smp_out_data[4]), .c2p (smp_out_data_core[4]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0   ();
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_5  (.pad (smp_out_data[5]), .c2p (smp_out_data_core[5]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_6  (.pad (smp_out_data[6]), .c2p (smp_out_data_core[6]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_7  (.pad (smp_out_data[7]), .c2p (smp_out_data_core[7]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_8  (.pad (smp_out_data[8]), .c2p (smp_out_data_core[8]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_9  (.pad (smp_out_data[9]), .c2p (smp_out_data_core[9]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1   ();
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_10 (.pad (smp_out_data[10]), .c2p (smp_out_data_core[10]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_11 (.pad (smp_out_data[11]), .c2p (smp_out_data_core[11]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_12 (.pad (smp_out_data[12]), .c2p (smp_out_data_core[12]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_13 (.pad (smp_out_data[13]), .c2p (smp_out_data_core[13]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_14 (.pad (smp_out_data[14]), .c2p (smp_out_data_core[14]));
  sg13g2_IOPadOut16mA          u_pad_smp_out_data_15 (.pad (smp_out_data[15]), .c2p (smp_out_data_core[15]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2   ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2   ();

  // east edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  sg13g2_IOPadIn             u_pad_ring_clk   (.pad (ring_clk), .p2c (ring_clk_core));
  sg13g2_IOPadIn             u_pad_ring_rst_n (.pad (ring_rst_n), .p2c (ring_rst_n_core));
  sg13g2_IOPadIn             u_pad_ring_sel_n (.pad (ring_sel_n), .p2c (ring_sel_n_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  sg13g2_IOPadIn             u_pad_clk        (.pad (clk), .p2c (clk_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  sg13g2_IOPadIn             u_pad_rst_n      (.pad (rst_n), .p2c (rst_n_core));
  sg13g2_IOPadIn             u_pad_smp_rst_n  (.pad (smp_rst_n), .p2c (smp_rst_n_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_2 ();
  sg13g2_IOPadIn             u_pad_ring_din   (.pad (ring_din), .p2c (ring_din_core));
  sg13g2_IOPadOut16mA        u_pad_ring_dout  (.pad (ring_dout), .c2p (ring_dout_core));
  sg13g2_IOPadOut16mA        u_pad_ring_irq   (.pad (ring_irq), .c2p (ring_irq_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_2 ();

  // south edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  sg13g2_IOPadIn             u_pad_test_mode   (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn             u_pad_scan_en     (.pad (scan_en), .p2c (scan_en_core));
  sg13g2_IOPadIn             u_pad_scan_in_0   (.pad (scan_in[0]), .p2c (scan_in_core[0]));
  sg13g2_IOPadIn             u_pad_scan_in_1   (.pad (scan_in[1]), .p2c (scan_in_core[1]));
  sg13g2_IOPadIn             u_pad_scan_in_2   (.pad (scan_in[2]), .p2c (scan_in_core[2]));
  sg13g2_IOPadIn             u_pad_scan_in_3   (.pad (scan_in[3]), .p2c (scan_in_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  sg13g2_IOPadOut16mA        u_pad_scan_out_0  (.pad (scan_out[0]), .c2p (scan_out_core[0]));
  sg13g2_IOPadOut16mA        u_pad_scan_out_1  (.pad (scan_out[1]), .c2p (scan_out_core[1]));
  sg13g2_IOPadOut16mA        u_pad_scan_out_2  (.pad (scan_out[2]), .c2p (scan_out_core[2]));
  sg13g2_IOPadOut16mA        u_pad_scan_out_3  (.pad (scan_out[3]), .c2p (scan_out_core[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  busia_core u_core (
    .clk           (clk_core),
    .rst_n         (rst_n_core),
    .smp_clk       (smp_clk_core),
    .smp_rst_n     (smp_rst_n_core),
    .ring_clk      (ring_clk_core),
    .ring_rst_n    (ring_rst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core),
    .scan_out      (scan_out_core),
    .smp_in_frame  (smp_in_frame_core),
    .smp_in_valid  (smp_in_valid_core),
    .smp_in_data   (smp_in_data_core),
    .smp_out_valid (smp_out_valid_core),
    .smp_out_data  (smp_out_data_core),
    .ring_sel_n    (ring_sel_n_core),
    .ring_din      (ring_din_core),
    .ring_dout     (ring_dout_core),
    .ring_irq      (ring_irq_core)
  );

endmodule
