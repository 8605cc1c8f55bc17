// Envelope and back-wall echo tracker

module thickness_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_enable,
  input  logic [1:0]  line_number,
  input  logic [17:0] line_sample,
  input  logic        line_valid,
  input  logic [13:0] line_index,
  input  logic        line_first,
  input  logic        line_last,

  input  logic [17:0] threshold,
  input  logic [13:0] gate_start,
  input  logic [13:0] gate_length,
  input  logic [13:0] blank,
  input  logic [3:0]  envelope_shift,

  output logic [7:0]  envelope_byte,
  output logic        envelope_valid,
  output logic [31:0] record,
  output logic        record_valid,
  output logic        tracker_busy
);

  logic        timing_clk;
  logic        timing_start;
  logic        timing_activity;
  logic        track_clk;

  logic        magnitude_valid_q;
  logic        magnitude_first_q;
  logic        magnitude_last_q;
  logic [1:0]  magnitude_phase_q;
  logic        envelope_stage_valid_q;
  logic        envelope_stage_last_q;
  logic [1:0]  envelope_stage_phase_q;
  logic        gate_stage_valid_q;
  logic        gate_stage_last_q;
  logic        envelope_valid_q;
  logic        record_valid_q;
  logic        window_q;

  logic [17:0] magnitude_q;
  logic [17:0] decayed_q;
  logic [13:0] magnitude_index_q;
  logic [17:0] envelope_q;
  logic [13:0] sample_index_q;
  logic [17:0] shifted;
  logic [7:0]  envelope_byte_q;

  logic        tracking_q;
  logic [14:0] gate_begin_q;
  logic [2:0]  echo_count_q;
  logic [13:0] first_echo_q;
  logic [13:0] last_echo_q;
  logic        echo_q;
  logic        gate_miss_q;
  logic [15:0] gate_position;
  logic        in_gate;
  logic        gate_last;
  logic        echo;
  logic [13:0] gate_offset;
  logic [14:0] next_gate_begin;
  logic [1:0]  intervals;
  logic [13:0] span;

  // Gate the sample timing
  // Tracker 0 runs its timing stages whatever the line enables, because the packer takes its envelope and record
  // slots from it. Another tracker runs them only while its line is enabled, and drains a window that it has started.
  assign timing_start = line_valid && (line_enable || window_q || (line_number == 2'd0));

  assign timing_activity = timing_start
                           || magnitude_valid_q
                           || envelope_stage_valid_q
                           || gate_stage_valid_q
                           || envelope_valid_q
                           || record_valid_q;

  clock_gate u_timing_gate (
    .clk(clk),
    .enable(timing_activity),
    .test_enable(scan_en),
    .gated_clk(timing_clk)
  );

  // Gate the envelope and tracking datapath
  clock_gate u_track_gate (
    .clk(clk),
    .enable(timing_activity && line_enable),
    .test_enable(scan_en),
    .gated_clk(track_clk)
  );

  // Step the sample through the stages
  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid_q      <= 1'b0;
      magnitude_first_q      <= 1'b0;
      magnitude_last_q       <= 1'b0;
      magnitude_phase_q      <= 2'd0;
      envelope_stage_valid_q <= 1'b0;
      envelope_stage_last_q  <= 1'b0;
      envelope_stage_phase_q <= 2'd0;
      gate_stage_valid_q     <= 1'b0;
      gate_stage_last_q      <= 1'b0;
      envelope_valid_q       <= 1'b0;
      record_valid_q         <= 1'b0;
      window_q               <= 1'b0;
    end else begin
      magnitude_valid_q      <= line_valid;
      envelope_stage_valid_q <= magnitude_valid_q;
      gate_stage_valid_q     <= envelope_stage_valid_q;
      envelope_valid_q       <= envelope_stage_valid_q && (envelope_stage_phase_q == 2'd3);
      record_valid_q         <= gate_stage_valid_q && gate_stage_last_q;
      if (line_valid) begin
        magnitude_first_q <= line_first;
        magnitude_last_q  <= line_last;
        magnitude_phase_q <= line_index[1:0];
        window_q          <= !line_last;
      end
      if (magnitude_valid_q) begin
        envelope_stage_last_q  <= magnitude_last_q;
        envelope_stage_phase_q <= magnitude_phase_q;
      end
      if (envelope_stage_valid_q) begin
        gate_stage_last_q <= envelope_stage_last_q;
      end
    end
  end

  // Take the magnitude and decay the previous envelope
  // The envelope register still holds e[n-1] here, because samples come once per slot.
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q       <= 18'd0;
      decayed_q         <= 18'd0;
      magnitude_index_q <= 14'd0;
    end else if (line_valid) begin
      magnitude_q       <= line_sample[17] ? 18'(-line_sample) : line_sample;
      decayed_q         <= line_first ? 18'd0 : envelope_q - (envelope_q >> 3);
      magnitude_index_q <= line_index;
    end
  end

  // Follow the envelope
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_q     <= 18'd0;
      sample_index_q <= 14'd0;
    end else if (magnitude_valid_q) begin
      envelope_q     <= (magnitude_q > decayed_q) ? magnitude_q : decayed_q;
      sample_index_q <= magnitude_index_q;
    end
  end

  // Decimate the envelope to bytes
  assign shifted = envelope_q >> envelope_shift;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_byte_q <= 8'd0;
    end else if (envelope_stage_valid_q && (envelope_stage_phase_q == 2'd3)) begin
      envelope_byte_q <= (shifted[17:8] != 10'd0) ? 8'hff : shifted[7:0];
    end
  end

  // Look for an echo in the open gate
  assign gate_position = {2'b00, sample_index_q} - {1'b0, gate_begin_q};
  assign in_gate = tracking_q
                   && !gate_position[15]
                   && (gate_position[14:0] < {1'b0, gate_length});
  assign gate_last = (gate_position[14:0] == {1'b0, gate_length} - 15'd1);
  assign echo = in_gate && (envelope_q >= threshold);

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_q      <= 1'b0;
      gate_miss_q <= 1'b0;
    end else begin
      echo_q      <= envelope_stage_valid_q && echo;
      gate_miss_q <= envelope_stage_valid_q && in_gate && !echo && gate_last;
    end
  end

  // Move the gate after an echo
  // The gate update takes the cycle after the echo test, which is free because samples come once per slot. A blank
  // of zero is taken as one.
  assign gate_offset = (blank == 14'd0) ? 14'd1 : blank;
  assign next_gate_begin = {1'b0, sample_index_q} + {1'b0, gate_offset};

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_q   <= 1'b0;
      gate_begin_q <= 15'd0;
      echo_count_q <= 3'd0;
      first_echo_q <= 14'd0;
      last_echo_q  <= 14'd0;
    end else if (magnitude_valid_q && magnitude_first_q) begin
      tracking_q   <= 1'b1;
      gate_begin_q <= {1'b0, gate_start};
      echo_count_q <= 3'd0;
      first_echo_q <= 14'd0;
      last_echo_q  <= 14'd0;
    end else if (echo_q) begin
      tracking_q   <= (echo_count_q != 3'd3);
      gate_begin_q <= next_gate_begin;
      echo_count_q <= echo_count_q + 3'd1;
      last_echo_q  <= sample_index_q;
      if (echo_count_q == 3'd0) begin
        first_echo_q <= sample_index_q;
      end
    end else if (gate_miss_q) begin
      tracking_q <= 1'b0;
    end
  end

  // Form the record
  assign intervals = (echo_count_q == 3'd0) ? 2'd0 : 2'(echo_count_q - 3'd1);
  assign span = last_echo_q - first_echo_q;

  assign envelope_byte = envelope_byte_q;
  assign envelope_valid = envelope_valid_q;
  assign record = {line_number, intervals, first_echo_q, span};
  assign record_valid = record_valid_q;
  assign tracker_busy = window_q
                        || magnitude_valid_q
                        || envelope_stage_valid_q
                        || gate_stage_valid_q
                        || record_valid_q;

endmodule
