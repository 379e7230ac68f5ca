// Clock selection and reset synchronisers for every core clock domain.
module clk_rst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [2:0] rclk,
  input  logic       aclk,
  input  logic       sck,
  input  logic [2:0] port_reset,     // CONTROL register
  input  logic       bus_reset,      // CONTROL register
  input  logic       mbist_reset,
  input  logic       cnt_strobe,
  input  logic       spi_csn,

  output logic [2:0] rclk_m,
  output logic       aclk_m,
  output logic       sck_m,
  output logic       core_rst_n,
  output logic [2:0] port_rst_n,
  output logic       bus_rst_n,
  output logic [2:0] rclk_rst_n,
  output logic       aclk_rst_n,
  output logic       aclk_out_rst_n,
  output logic       cnt_strobe_sync,
  output logic       spi_csn_m
);

  // CLOCK MUXES
  for (genvar n = 0; n < 3; n++) begin : g_rclk
    clk_mux u_rclk_mux (
      .sel     (test_mode),
      .clk0    (rclk[n]),
      .clk1    (clk),
      .clk_out (rclk_m[n])
    );
  end

  clk_mux u_aclk_mux (
    .sel     (test_mode),
    .clk0    (aclk),
    .clk1    (clk),
    .clk_out (aclk_m)
  );

  clk_mux u_sck_mux (
    .sel     (test_mode),
    .clk0    (sck),
    .clk1    (clk),
    .clk_out (sck_m)
  );

  // CORE RESET
  rst_sync u_core_rst (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .srst_n    (core_rst_n)
  );

  // SOFT RESET REQUESTS
  // The register bits are combined in a flop so that the asynchronous reset
  // inputs below see no glitch from two bits changing at one edge.
  logic [2:0] port_soft;
  logic       bus_soft;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_soft <= '0;
      bus_soft  <= 1'b0;
    end else begin
      port_soft <= port_reset | {3{mbist_reset}};
      bus_soft  <= bus_reset | mbist_reset;
    end
  end

  // Soft resets are masked in test mode, where these flops shift scan data.
  logic [2:0] port_arst_n;
  logic       bus_arst_n;

  assign port_arst_n = {3{rst_n}} & ({3{test_mode}} | ~port_soft);
  assign bus_arst_n  = rst_n & (test_mode | ~bus_soft);

  // PORT RESETS
  for (genvar n = 0; n < 3; n++) begin : g_port
    rst_sync u_port_rst (
      .clk       (clk),
      .arst_n    (port_arst_n[n]),
      .test_mode (test_mode),
      .srst_n    (port_rst_n[n])
    );

    rst_sync u_rclk_rst (
      .clk       (rclk_m[n]),
      .arst_n    (port_arst_n[n]),
      .test_mode (test_mode),
      .srst_n    (rclk_rst_n[n])
    );
  end

  // BUS RESETS
  rst_sync u_bus_rst (
    .clk       (clk),
    .arst_n    (bus_arst_n),
    .test_mode (test_mode),
    .srst_n    (bus_rst_n)
  );

  rst_sync u_aclk_rst (
    .clk       (aclk_m),
    .arst_n    (bus_arst_n),
    .test_mode (test_mode),
    .srst_n    (aclk_rst_n)
  );

  // The bus output registers are cleared by the core reset alone, never by a bus reset, and released in ACLK
  rst_sync u_aclk_out_rst (
    .clk       (aclk_m),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .srst_n    (aclk_out_rst_n)
  );

  // SPI FRAME RESET
  // spi_csn clears the SPI bit counter asynchronously, and the same pad carries
  // scan data in test mode, so there the clear follows rst_n instead.
  clk_mux u_csn_mux (
    .sel     (test_mode),
    .clk0    (spi_csn),
    .clk1    (~rst_n),
    .clk_out (spi_csn_m)
  );

  // COUNTER STROBE
  sync_2ff u_strobe_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cnt_strobe),
    .q     (cnt_strobe_sync)
  );

endmodule
