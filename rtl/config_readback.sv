// Configuration read-back snapshot

module config_readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_request,
  input  logic [2:0]  read_number,
  output logic        read_acknowledge,
  output logic [2:0]  snapshot_number,
  output logic [29:0] snapshot_value,

  input  logic        enable,
  input  logic [15:0] element_enable,
  input  logic [3:0]  line_enable,
  input  logic [4:0]  zone_count_minus_one,
  input  logic [6:0]  zone_quads,
  input  logic [5:0]  aperture_first,
  input  logic [5:0]  aperture_last,
  input  logic [17:0] threshold,
  input  logic [13:0] gate_start,
  input  logic [13:0] gate_length,
  input  logic [13:0] blank,
  input  logic [3:0]  envelope_shift
);

  logic        request_sync;
  logic        snapshot_enable;
  logic        snapshot_clk;
  logic [29:0] selected;
  logic        acknowledge_q;
  logic [2:0]  number_q;
  logic [29:0] value_q;

  // Synchronize the request toggle
  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_request),
    .q    (request_sync)
  );

  // Select the register in its packet word layout
  always_comb begin
    case (read_number)
      3'd0:    selected = {29'd0, enable};
      3'd1:    selected = {10'd0, line_enable, element_enable};
      3'd2:    selected = {15'd0, zone_quads, 3'd0, zone_count_minus_one};
      3'd3:    selected = {16'd0, aperture_last, 2'd0, aperture_first};
      3'd4:    selected = {12'd0, threshold};
      3'd5:    selected = {gate_length, 2'd0, gate_start};
      3'd6:    selected = {16'd0, blank};
      default: selected = {26'd0, envelope_shift};
    endcase
  end

  // Open the snapshot's clock only while a request waits
  assign snapshot_enable = request_sync != acknowledge_q;

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_enable),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // The number from tck is held from the request's toggle to the next one, so it is stable when the synchronized
  // toggle opens the gate. The acknowledge flips in the same edge as the snapshot loads.
  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      number_q      <= 3'd0;
      value_q       <= 30'd0;
    end else begin
      acknowledge_q <= request_sync;
      number_q      <= read_number;
      value_q       <= selected;
    end
  end

  assign read_acknowledge = acknowledge_q;
  assign snapshot_number = number_q;
  assign snapshot_value = value_q;

endmodule
