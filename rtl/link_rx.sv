// Link receiver

module link_rx (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [39:0]  link_data,
  input  logic         link_ctl,

  output logic         frame_valid,
  output logic [159:0] frame_samples,
  input  logic         frame_take,

  output logic         packet_beat_valid,
  output logic         packet_beat_start,
  output logic [79:0]  packet_beat,
  output logic         start_beat_seen,
  output logic         partial_frame
);

  logic [81:0] capture_beat;
  logic        fifo_available;
  logic [81:0] fifo_beat;
  logic        fifo_pop;

  // capture both edges
  link_capture u_capture (
    .link_clk  (link_clk),
    .link_rst_n(link_rst_n),
    .link_data (link_data),
    .link_ctl  (link_ctl),
    .beat      (capture_beat)
  );

  // cross into the core clock
  link_fifo u_fifo (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .scan_en       (scan_en),
    .write_data    (capture_beat),
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (fifo_pop),
    .read_available(fifo_available),
    .read_data     (fifo_beat)
  );

  // assemble frames and pass packet beats
  frame_assembler u_assembler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_available   (fifo_available),
    .beat             (fifo_beat),
    .beat_pop         (fifo_pop),
    .frame_valid      (frame_valid),
    .frame_samples    (frame_samples),
    .frame_take       (frame_take),
    .packet_beat_valid(packet_beat_valid),
    .packet_beat_start(packet_beat_start),
    .packet_beat      (packet_beat),
    .start_beat_seen  (start_beat_seen),
    .partial_frame    (partial_frame)
  );

endmodule
