// Chip top: the 64-pad ring around the transmultiplexer core.
module haramosh (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       ds3_rclk0,
  input  logic       ds3_rclk1,
  input  logic       ds3_rclk2,
  input  logic       ds3_rdata0,
  input  logic       ds3_rdata1,
  input  logic       ds3_rdata2,
  input  logic       ds3_los0,
  input  logic       ds3_los1,
  input  logic       ds3_los2,
  input  logic       add_aclk,
  input  logic       add_mark,
  output logic [7:0] add_data,
  output logic       add_par,
  output logic       add_pl,
  output logic       add_v1,
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       cnt_strobe,
  output logic       irq_n
);

  // CORE-SIDE NETS
  logic       clk_core, rst_n_core, test_mode_core, scan_en_core;
  logic [2:0] rclk_core, rdata_core, los_core;
  logic       aclk_core, mark_core;
  logic [7:0] add_data_core;
  logic       add_par_core, add_pl_core, add_v1_core;
  logic       sck_core, csn_core, mosi_core, miso_core;
  logic       strobe_core, irq_n_core;

  // WEST PADS, NORTH TO SOUTH
  pad_in u_pad_ds3_rclk0 (.pad (ds3_rclk0), .core (rclk_core[0]));
  pad_in u_pad_ds3_rdata0 (.pad (ds3_rdata0), .core (rdata_core[0]));
  pad_in u_pad_ds3_los0 (.pad (ds3_los0), .core (los_core[0]));
  pad_iovdd u_pad_iovdd_w0 ();
  pad_vdd u_pad_vdd_w0 ();
  pad_vss u_pad_vss_w0 ();
  pad_iovss u_pad_iovss_w0 ();
  pad_in u_pad_ds3_rclk1 (.pad (ds3_rclk1), .core (rclk_core[1]));
  pad_in u_pad_ds3_rdata1 (.pad (ds3_rdata1), .core (rdata_core[1]));
  pad_in u_pad_ds3_los1 (.pad (ds3_los1), .core (los_core[1]));
  pad_vdd u_pad_vdd_w1 ();
  pad_vss u_pad_vss_w1 ();
  pad_iovdd u_pad_iovdd_w1 ();
  pad_in u_pad_ds3_rclk2 (.pad (ds3_rclk2), .core (rclk_core[2]));
  pad_in u_pad_ds3_rdata2 (.pad (ds3_rdata2), .core (rdata_core[2]));
  pad_in u_pad_ds3_los2 (.pad (ds3_los2), .core (los_core[2]));

  // NORTH PADS, WEST TO EAST
  pad_in u_pad_scan_en (.pad (scan_en), .core (scan_en_core));
  pad_in u_pad_test_mode (.pad (test_mode), .core (test_mode_core));
  pad_vdd u_pad_vdd_n0 ();
  pad_vss u_pad_vss_n0 ();
  pad_in u_pad_rst_n (.pad (rst_n), .core (rst_n_core));
  pad_iovdd u_pad_iovdd_n0 ();
  pad_in u_pad_clk (.pad (clk), .core (clk_core));
  pad_iovss u_pad_iovss_n0 ();
  pad_in u_pad_cnt_strobe (.pad (cnt_strobe), .core (strobe_core));
  pad_out u_pad_irq_n (.core (irq_n_core), .pad (irq_n));
  pad_vdd u_pad_vdd_n1 ();
  pad_vss u_pad_vss_n1 ();
  pad_in u_pad_spi_sck (.pad (spi_sck), .core (sck_core));
  pad_in u_pad_spi_csn (.pad (spi_csn), .core (csn_core));
  pad_in u_pad_spi_mosi (.pad (spi_mosi), .core (mosi_core));
  pad_out u_pad_spi_miso (.core (miso_core), .pad (spi_miso));

  // EAST PADS, NORTH TO SOUTH
  pad_out u_pad_add_data7 (.core (add_data_core[7]), .pad (add_data[7]));
  pad_out u_pad_add_data6 (.core (add_data_core[6]), .pad (add_data[6]));
  pad_out u_pad_add_data5 (.core (add_data_core[5]), .pad (add_data[5]));
  pad_out u_pad_add_data4 (.core (add_data_core[4]), .pad (add_data[4]));
  pad_out u_pad_add_par (.core (add_par_core), .pad (add_par));
  pad_out u_pad_add_pl (.core (add_pl_core), .pad (add_pl));
  pad_in u_pad_add_aclk (.pad (add_aclk), .core (aclk_core));
  pad_in u_pad_add_mark (.pad (add_mark), .core (mark_core));
  pad_out u_pad_add_v1 (.core (add_v1_core), .pad (add_v1));
  pad_out u_pad_add_data3 (.core (add_data_core[3]), .pad (add_data[3]));
  pad_out u_pad_add_data2 (.core (add_data_core[2]), .pad (add_data[2]));
  pad_out u_pad_add_data1 (.core (add_data_core[1]), .pad (add_data[1]));
  pad_out u_pad_add_data0 (.core (add_data_core[0]), .pad (add_data[0]));
  pad_iovss u_pad_iovss_e0 ();
  pad_iovdd u_pad_iovdd_e0 ();
  pad_iovss u_pad_iovss_e1 ();

  // SOUTH PADS, WEST TO EAST
  pad_vdd u_pad_vdd_s0 ();
  pad_vss u_pad_vss_s0 ();
  pad_iovdd u_pad_iovdd_s0 ();
  pad_iovss u_pad_iovss_s0 ();
  pad_vdd u_pad_vdd_s1 ();
  pad_vss u_pad_vss_s1 ();
  pad_iovdd u_pad_iovdd_s1 ();
  pad_iovss u_pad_iovss_s1 ();
  pad_vdd u_pad_vdd_s2 ();
  pad_vss u_pad_vss_s2 ();
  pad_iovdd u_pad_iovdd_s2 ();
  pad_iovss u_pad_iovss_s2 ();
  pad_vdd u_pad_vdd_s3 ();
  pad_vss u_pad_vss_s3 ();
  pad_iovdd u_pad_iovdd_s3 ();
  pad_iovss u_pad_iovss_s3 ();

  // CORE
  haramosh_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .ds3_rclk0  (rclk_core[0]),
    .ds3_rclk1  (rclk_core[1]),
    .ds3_rclk2  (rclk_core[2]),
    .ds3_rdata0 (rdata_core[0]),
    .ds3_rdata1 (rdata_core[1]),
    .ds3_rdata2 (rdata_core[2]),
    .ds3_los0   (los_core[0]),
    .ds3_los1   (los_core[1]),
    .ds3_los2   (los_core[2]),
    .add_aclk   (aclk_core),
    .add_mark   (mark_core),
    .add_data   (add_data_core),
    .add_par    (add_par_core),
    .add_pl     (add_pl_core),
    .add_v1     (add_v1_core),
    .spi_sck    (sck_core),
    .spi_csn    (csn_core),
    .spi_mosi   (mosi_core),
    .spi_miso   (miso_core),
    .cnt_strobe (strobe_core),
    .irq_n      (irq_n_core)
  );

endmodule
