// Link frame assembler

module frame_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_available,
  input  logic [81:0]  beat,
  output logic         beat_pop,

  output logic         frame_valid,
  output logic [159:0] frame_samples,
  input  logic         frame_take,

  output logic         packet_beat_valid,
  output logic         packet_beat_start,
  output logic [79:0]  packet_beat,
  output logic         start_beat_seen,
  output logic         partial_frame
);

  logic         beat_kind;
  logic         beat_start;
  logic [79:0]  beat_data;
  logic         holding_free;
  logic         frame_start;
  logic         frame_end;
  logic         packet_header;
  logic         packet_payload;
  logic         beat_load;
  logic         control_enable;
  logic         control_clk;
  logic         beat_clk;
  logic         frame_clk;
  logic         frame_open_q;
  logic         frame_valid_q;
  logic [2:0]   payload_left_q;
  logic         packet_beat_valid_q;
  logic         packet_beat_start_q;
  logic         start_beat_seen_q;
  logic         partial_frame_q;
  logic [79:0]  beat_q;
  logic [159:0] frame_q;

  // split the beat
  assign beat_kind  = beat[81];
  assign beat_start = beat[80];
  assign beat_data  = beat[79:0];

  // Hold an open frame's continuation in the FIFO while the holding register is full, so frames queue there.
  assign holding_free = !frame_valid_q || frame_take;
  assign beat_pop     = beat_available && (!frame_open_q || holding_free);

  // classify the popped beat
  assign frame_start    = beat_pop && beat_start && !beat_kind;
  assign packet_header  = beat_pop && beat_start && beat_kind;
  assign frame_end      = beat_pop && !beat_start && frame_open_q;
  assign packet_payload = beat_pop && !beat_start && !frame_open_q && (payload_left_q != 3'd0);
  assign beat_load      = frame_start || packet_header || packet_payload;

  // gate the control registers
  assign control_enable = beat_available || frame_take || packet_beat_valid_q || start_beat_seen_q || partial_frame_q;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // track the open frame and packet
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q        <= 1'b0;
      frame_valid_q       <= 1'b0;
      payload_left_q      <= 3'd0;
      packet_beat_valid_q <= 1'b0;
      packet_beat_start_q <= 1'b0;
      start_beat_seen_q   <= 1'b0;
      partial_frame_q     <= 1'b0;
    end else begin
      if (beat_pop) begin
        frame_open_q <= frame_start;
      end

      if (frame_end) begin
        frame_valid_q <= 1'b1;
      end else if (frame_take) begin
        frame_valid_q <= 1'b0;
      end

      // count payload beats, ceil(words / 2)
      if (packet_header) begin
        payload_left_q <= {1'b0, beat_data[10:9]} + 3'd1;
      end else if (frame_start) begin
        payload_left_q <= 3'd0;
      end else if (packet_payload) begin
        payload_left_q <= payload_left_q - 3'd1;
      end

      packet_beat_valid_q <= packet_header || packet_payload;
      packet_beat_start_q <= packet_header;
      start_beat_seen_q   <= beat_pop && beat_start;
      partial_frame_q     <= beat_pop && beat_start && frame_open_q;
    end
  end

  // keep the start beat or packet beat
  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_load),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else begin
      beat_q <= beat_data;
    end
  end

  // assemble the frame in the holding register
  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_end),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else begin
      frame_q <= {beat_data, beat_q};
    end
  end

  // drive the outputs
  assign frame_valid       = frame_valid_q;
  assign frame_samples     = frame_q;
  assign packet_beat_valid = packet_beat_valid_q;
  assign packet_beat_start = packet_beat_start_q;
  assign packet_beat       = beat_q;
  assign start_beat_seen   = start_beat_seen_q;
  assign partial_frame     = partial_frame_q;

endmodule
