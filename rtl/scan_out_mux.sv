// Scan output multiplexers

module scan_out_mux (
  input  logic       test_mode,
  input  logic [7:0] function_data,
  output logic [7:0] scan_out
);

  // The test inputs are tied low here. Scan stitching in the layout connects each one to the end of its chain.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    sg13g2_mux2_2 u_cell (
      .A0(function_data[bit_index]),
      .A1(1'b0),
      .S (test_mode),
      .X (scan_out[bit_index])
    );
  end

endmodule
