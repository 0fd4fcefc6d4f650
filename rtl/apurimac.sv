// Apurimac-EJS chip top

module apurimac (
  input  wire       pix_clk,
  input  wire       pix_sol,
  input  wire       pix_valid,
  input  wire [7:0] pix_data,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       ring_in_frame,
  input  wire       ring_in_data,
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       sect_sync,
  output wire [7:0] valve_data,
  output wire       valve_clk,
  output wire       valve_latch,
  output wire       ring_out_frame,
  output wire       ring_out_data,
  output wire       fault
);

  wire       pix_clk_p2c;
  wire       pix_sol_p2c;
  wire       pix_valid_p2c;
  wire       ring_clk_p2c;
  wire       ring_rst_n_p2c;
  wire       ring_in_frame_p2c;
  wire       ring_in_data_p2c;
  wire       clk_core_p2c;
  wire       rst_n_p2c;
  wire       test_mode_p2c;
  wire       scan_en_p2c;
  wire       sect_sync_p2c;
  wire [7:0] pix_data_p2c;
  wire [7:0] valve_lane;
  wire       valve_latch_c2p;
  wire       ring_out_frame_c2p;
  wire       ring_out_data_c2p;
  wire       fault_c2p;
  wire       pix_clk_muxed;
  wire       ring_clk_muxed;
  wire       valve_div;
  wire       core_rst_n;
  wire       pix_rst_n;
  wire       pix_core_rst_n;
  wire       pipe_rst_n;
  wire       ring_rst_n_sync;
  wire       valve_rst_n;
  wire       pix_reset_bit;
  wire       pipe_reset_bit;

  // Left side, top to bottom
  sg13g2_IOPadIn u_pad_pix_sol (
    .pad(pix_sol),
    .p2c(pix_sol_p2c)
  );

  sg13g2_IOPadIn u_pad_pix_valid (
    .pad(pix_valid),
    .p2c(pix_valid_p2c)
  );

  sg13g2_IOPadIn u_pad_pix_data_7 (
    .pad(pix_data[7]),
    .p2c(pix_data_p2c[7])
  );

  sg13g2_IOPadIn u_pad_pix_data_6 (
    .pad(pix_data[6]),
    .p2c(pix_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_pix_data_5 (
    .pad(pix_data[5]),
    .p2c(pix_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_pix_data_4 (
    .pad(pix_data[4]),
    .p2c(pix_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad(pix_clk),
    .p2c(pix_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_pix_data_3 (
    .pad(pix_data[3]),
    .p2c(pix_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_pix_data_2 (
    .pad(pix_data[2]),
    .p2c(pix_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_pix_data_1 (
    .pad(pix_data[1]),
    .p2c(pix_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_pix_data_0 (
    .pad(pix_data[0]),
    .p2c(pix_data_p2c[0])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_left0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_left0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_left0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_left0 ();

  // Right side, top to bottom
  sg13g2_IOPadOut16mA u_pad_valve_data_7 (
    .pad(valve_data[7]),
    .c2p(valve_lane[7])
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_6 (
    .pad(valve_data[6]),
    .c2p(valve_lane[6])
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_5 (
    .pad(valve_data[5]),
    .c2p(valve_lane[5])
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_4 (
    .pad(valve_data[4]),
    .c2p(valve_lane[4])
  );

  sg13g2_IOPadOut16mA u_pad_valve_clk (
    .pad(valve_clk),
    .c2p(valve_div)
  );

  sg13g2_IOPadOut16mA u_pad_valve_latch (
    .pad(valve_latch),
    .c2p(valve_latch_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_3 (
    .pad(valve_data[3]),
    .c2p(valve_lane[3])
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_2 (
    .pad(valve_data[2]),
    .c2p(valve_lane[2])
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_1 (
    .pad(valve_data[1]),
    .c2p(valve_lane[1])
  );

  sg13g2_IOPadOut16mA u_pad_valve_data_0 (
    .pad(valve_data[0]),
    .c2p(valve_lane[0])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_right0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_right0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_right0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_right0 ();

  // Top side, left to right
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_top0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_top0 ();

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_ring_rst_n (
    .pad(ring_rst_n),
    .p2c(ring_rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_ring_in_frame (
    .pad(ring_in_frame),
    .p2c(ring_in_frame_p2c)
  );

  sg13g2_IOPadIn u_pad_ring_in_data (
    .pad(ring_in_data),
    .p2c(ring_in_data_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out_frame (
    .pad(ring_out_frame),
    .c2p(ring_out_frame_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out_data (
    .pad(ring_out_data),
    .c2p(ring_out_data_c2p)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_top0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_top0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_top1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_top1 ();

  // Bottom side, left to right
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_bottom0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_bottom0 ();

  sg13g2_IOPadIn u_pad_clk_core (
    .pad(clk_core),
    .p2c(clk_core_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_p2c)
  );

  sg13g2_IOPadIn u_pad_sect_sync (
    .pad(sect_sync),
    .p2c(sect_sync_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_fault (
    .pad(fault),
    .c2p(fault_c2p)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_bottom0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_bottom0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_bottom1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_bottom1 ();

  // Clocks and resets
  clk_rst u_clk_rst (
    .clk_core(clk_core_p2c),
    .pix_clk(pix_clk_p2c),
    .ring_clk(ring_clk_p2c),
    .rst_n(rst_n_p2c),
    .ring_rst_n(ring_rst_n_p2c),
    .test_mode(test_mode_p2c),
    .pix_reset_bit(pix_reset_bit),
    .pipe_reset_bit(pipe_reset_bit),
    .pix_clk_muxed(pix_clk_muxed),
    .ring_clk_muxed(ring_clk_muxed),
    .valve_div(valve_div),
    .core_rst_n(core_rst_n),
    .pix_rst_n(pix_rst_n),
    .pix_core_rst_n(pix_core_rst_n),
    .pipe_rst_n(pipe_rst_n),
    .ring_rst_n_sync(ring_rst_n_sync),
    .valve_rst_n(valve_rst_n)
  );

  // Core
  ejs_core u_core (
    .clk_core(clk_core_p2c),
    .valve_div(valve_div),
    .pix_clk(pix_clk_muxed),
    .ring_clk(ring_clk_muxed),
    .core_rst_n(core_rst_n),
    .pix_rst_n(pix_rst_n),
    .pix_core_rst_n(pix_core_rst_n),
    .pipe_rst_n(pipe_rst_n),
    .ring_rst_n_sync(ring_rst_n_sync),
    .valve_rst_n(valve_rst_n),
    .pix_sol(pix_sol_p2c),
    .pix_valid(pix_valid_p2c),
    .pix_data(pix_data_p2c),
    .ring_in_frame(ring_in_frame_p2c),
    .ring_in_data(ring_in_data_p2c),
    .sect_sync(sect_sync_p2c),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_p2c),
    .valve_lane(valve_lane),
    .valve_latch(valve_latch_c2p),
    .ring_out_frame(ring_out_frame_c2p),
    .ring_out_data(ring_out_data_c2p),
    .fault(fault_c2p),
    .pix_reset_bit(pix_reset_bit),
    .pipe_reset_bit(pipe_reset_bit)
  );

endmodule
