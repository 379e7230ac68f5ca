// Scan-out multiplexers on the add bus data pins.
module test_ctrl (
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] add_data_func,
  output logic [7:0] add_data_out
);

  logic       scan_select;
  logic [7:0] scan_out;

  assign scan_select = test_mode & scan_en;

  // SCAN CHAIN OUTPUTS
  // Each tie cell holds the place of its chain's last flop. Scan stitching
  // removes the tie and connects that flop to the mux instead.
  for (genvar i = 0; i < 8; i++) begin : g_chain
    sg13g2_tielo u_scan_tie (
      .L_LO (scan_out[i])
    );

    sg13g2_mux2_2 u_scan_mux (
      .A0 (add_data_func[i]),
      .A1 (scan_out[i]),
      .S  (scan_select),
      .X  (add_data_out[i])
    );
  end

endmodule
