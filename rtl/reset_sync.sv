// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Bypass in scan test so that the pin controls every flop. A kit mux keeps the pin's path behind the select, so
  // that the raw reset reaches no flop but the synchronizer's while test_mode is low.
  sg13g2_mux2_1 u_bypass (
    .A0(sync_q),
    .A1(rst_n_in),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
