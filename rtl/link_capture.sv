// Link DDR capture

module link_capture (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [39:0] link_data,
  input  logic        link_ctl,
  output logic [81:0] beat
);

  logic [40:0] rise_q;
  logic [40:0] fall_q;

  // sample start and bits [39:0] on the rising edge
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rise_q <= '0;
    end else begin
      rise_q <= {link_ctl, link_data};
    end
  end

  // sample kind and bits [79:40] on the falling edge
  always_ff @(negedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fall_q <= '0;
    end else begin
      fall_q <= {link_ctl, link_data};
    end
  end

  // The first beat after reset release carries the cleared start bit, so the reader takes it as an idle beat.
  assign beat = {fall_q[40], rise_q[40], fall_q[39:0], rise_q[39:0]};

endmodule
