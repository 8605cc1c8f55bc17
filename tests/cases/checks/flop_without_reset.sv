// Flop model that ignores its reset

module flop_without_reset (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  output reg  Q
);

  always @(posedge CLK) begin
    Q <= D;
  end

endmodule
