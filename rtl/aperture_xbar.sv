// Aperture crossbar

module aperture_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             slot_accept,
  input  logic [13:0]      slot_index,
  input  logic             slot_bank,
  input  logic             slot_first,
  input  logic             slot_last,
  input  logic [3:0]       aperture_start,
  input  logic [159:0]     frame_samples,
  input  logic [15:0]      element_enable,

  output logic [3:0][9:0]  lane_sample,
  output logic             lane_valid,
  output logic [1:0]       lane_element,
  output logic [13:0]      lane_index,
  output logic             lane_bank,
  output logic             lane_first,
  output logic             lane_last
);

  logic             frame_clk;
  logic             sequence_clk;
  logic             sequence_activity;

  logic [15:0][9:0] frame_q;
  logic [13:0]      index_q;
  logic             bank_q;
  logic             first_q;
  logic             last_q;
  logic [3:0]       lane_on_q;

  logic             phase_active_q;
  logic [1:0]       phase_q;
  logic [3:0]       channel_q;

  logic             lane_valid_q;
  logic [1:0]       lane_element_q;
  logic [13:0]      lane_index_q;
  logic             lane_bank_q;
  logic             lane_first_q;
  logic             lane_last_q;

  // Register the accepted frame
  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (slot_accept),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q   <= '0;
      index_q   <= 14'd0;
      bank_q    <= 1'b0;
      first_q   <= 1'b0;
      last_q    <= 1'b0;
      lane_on_q <= 4'd0;
    end else begin
      frame_q   <= frame_samples;
      index_q   <= slot_index;
      bank_q    <= slot_bank;
      first_q   <= slot_first;
      last_q    <= slot_last;
      lane_on_q <= {|element_enable[15:12], |element_enable[11:8], |element_enable[7:4], |element_enable[3:0]};
    end
  end

  // Gate the slot sequencing
  assign sequence_activity = slot_accept || phase_active_q || lane_valid_q;

  clock_gate u_sequence_gate (
    .clk        (clk),
    .enable     (sequence_activity),
    .test_enable(scan_en),
    .gated_clk  (sequence_clk)
  );

  // Step through the slot
  // channel_q is (p + s) mod 16, the channel that lane 0 takes in cycle p.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_active_q <= 1'b0;
      phase_q        <= 2'd0;
      channel_q      <= 4'd0;
    end else if (slot_accept) begin
      phase_active_q <= 1'b1;
      phase_q        <= 2'd0;
      channel_q      <= aperture_start;
    end else begin
      phase_active_q <= phase_active_q && (phase_q != 2'd3);
      phase_q        <= phase_q + 2'd1;
      channel_q      <= channel_q + 4'd1;
    end
  end

  // Present the slot to the lanes
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q   <= 1'b0;
      lane_element_q <= 2'd0;
      lane_index_q   <= 14'd0;
      lane_bank_q    <= 1'b0;
      lane_first_q   <= 1'b0;
      lane_last_q    <= 1'b0;
    end else begin
      lane_valid_q   <= phase_active_q;
      lane_element_q <= phase_q;
      lane_index_q   <= index_q;
      lane_bank_q    <= bank_q;
      lane_first_q   <= first_q;
      lane_last_q    <= last_q;
    end
  end

  // Select each lane's channel
  // Lane k takes channel (4k + p + s) mod 16 in cycle p. A lane without an enabled element keeps its input register
  // still, to save the switching power of the lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       sample_clk;
    logic [3:0] channel;
    logic [9:0] sample_q;

    assign channel = {channel_q[3:2] + 2'(lane), channel_q[1:0]};

    clock_gate u_sample_gate (
      .clk        (clk),
      .enable     (phase_active_q && lane_on_q[lane]),
      .test_enable(scan_en),
      .gated_clk  (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= 10'd0;
      end else begin
        sample_q <= frame_q[channel];
      end
    end

    assign lane_sample[lane] = sample_q;
  end

  assign lane_valid = lane_valid_q;
  assign lane_element = lane_element_q;
  assign lane_index = lane_index_q;
  assign lane_bank = lane_bank_q;
  assign lane_first = lane_first_q;
  assign lane_last = lane_last_q;

endmodule
