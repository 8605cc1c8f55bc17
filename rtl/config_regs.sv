// Configuration packets and registers

module config_regs #(
  parameter int NUM_LINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        packet_beat_valid,
  input  logic        packet_beat_start,
  input  logic [79:0] packet_beat,
  input  logic        start_beat_seen,
  input  logic        window_open,
  input  logic        mbist_hold,

  output logic        packet_dropped,
  output logic        packet_busy,
  output logic        commit_busy,
  output logic        packet_committed,
  output logic        aperture_write,

  output logic        law_write_valid,
  output logic        law_write_memory,
  output logic [8:0]  law_write_address,
  output logic [31:0] law_write_data,
  output logic        law_packet_committed,

  output logic        enable,
  output logic [15:0] element_enable,
  output logic [3:0]  line_enable,
  output logic [4:0]  zone_count_minus_one,
  output logic [6:0]  zone_quads,
  output logic [5:0]  aperture_first,
  output logic [5:0]  aperture_last,
  output logic [17:0] threshold,
  output logic [13:0] gate_start,
  output logic [13:0] gate_length,
  output logic [13:0] blank,
  output logic [3:0]  envelope_shift
);

  localparam logic [1:0] KIND_REGISTER = 2'd0;

  logic        config_clk;
  logic        config_activity;

  logic        header_beat;
  logic        payload_beat;
  logic        cut_off;
  logic        last_payload;

  logic        in_packet_q;
  logic        doomed_q;
  logic [1:0]  packet_kind_q;
  logic [2:0]  packet_count_q;
  logic [8:0]  packet_address_q;
  logic [1:0]  packet_base_q;
  logic [1:0]  beat_count_q;
  logic [1:0]  fill_slot_q;
  logic [1:0]  target_slot;
  logic        slot_overrun;
  logic [3:0]  slot_busy_q;
  logic [3:0]  slot_claim;
  logic [3:0]  slot_release;
  logic [3:0]  slot_write;
  logic [3:0]  slot_clk;
  logic [3:0][63:0] slot_words;

  logic        commit_ok;
  logic        commit;
  logic        queue_room;
  logic        stream_last;
  logic        stream_free;

  logic        stream_valid_q;
  logic [1:0]  stream_kind_q;
  logic [8:0]  stream_address_q;
  logic [2:0]  stream_left_q;
  logic [2:0]  stream_word_q;
  logic [31:0] stream_data;

  logic        waiting_valid_q;
  logic [1:0]  waiting_kind_q;
  logic [8:0]  waiting_address_q;
  logic [2:0]  waiting_count_q;
  logic [1:0]  waiting_base_q;

  logic        register_write_q;
  logic        law_write_q;
  logic        bus_memory_q;
  logic        bus_last_q;
  logic [8:0]  bus_address_q;
  logic [31:0] bus_data_q;
  logic        aperture_write_q;
  logic        packet_dropped_q;

  logic        register_clk;
  logic        enable_q;
  logic [15:0] element_enable_q;
  logic [NUM_LINES-1:0] line_enable_q;
  logic [4:0]  zone_count_q;
  logic [6:0]  zone_quads_q;
  logic [5:0]  aperture_first_q;
  logic [5:0]  aperture_last_q;
  logic [17:0] threshold_q;
  logic [13:0] gate_start_q;
  logic [13:0] gate_length_q;
  logic [13:0] blank_q;
  logic [3:0]  envelope_shift_q;

  // Classify the beat
  assign header_beat = packet_beat_valid && packet_beat_start;
  assign payload_beat = packet_beat_valid && !packet_beat_start && in_packet_q;
  assign cut_off = in_packet_q && (start_beat_seen || header_beat);
  assign last_payload = payload_beat && (beat_count_q == packet_count_q[2:1]);

  // Gate the packet registers
  assign config_activity = packet_beat_valid
                           || in_packet_q
                           || stream_valid_q
                           || waiting_valid_q
                           || register_write_q
                           || law_write_q
                           || aperture_write_q
                           || packet_dropped_q;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_activity),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // Find the staging slot of a payload beat
  // The slots form a ring, so a packet can arrive while the one before it is still being written out. A beat that
  // would overwrite words not yet written out dooms its own packet instead.
  assign target_slot = packet_base_q + beat_count_q;
  assign slot_overrun = slot_busy_q[target_slot];

  // Follow the packet
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q      <= 1'b0;
      doomed_q         <= 1'b0;
      packet_kind_q    <= 2'd0;
      packet_count_q   <= 3'd0;
      packet_address_q <= 9'd0;
      packet_base_q    <= 2'd0;
      beat_count_q     <= 2'd0;
    end else begin
      if (header_beat) begin
        in_packet_q      <= 1'b1;
        doomed_q         <= window_open || mbist_hold || (packet_beat[3:0] > 4'd2);
        packet_kind_q    <= packet_beat[1:0];
        packet_count_q   <= packet_beat[10:8];
        packet_address_q <= packet_beat[24:16];
        packet_base_q    <= fill_slot_q;
        beat_count_q     <= 2'd0;
      end else if (start_beat_seen) begin
        in_packet_q <= 1'b0;
      end else if (payload_beat) begin
        in_packet_q  <= !last_payload;
        doomed_q     <= doomed_q || window_open || mbist_hold || slot_overrun;
        beat_count_q <= beat_count_q + 2'd1;
      end else if (in_packet_q) begin
        doomed_q <= doomed_q || window_open || mbist_hold;
      end
    end
  end

  // Stage the payload words
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [63:0] words_q;

    assign slot_write[slot] = payload_beat && !slot_overrun && (target_slot == slot);

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        words_q <= 64'd0;
      end else begin
        words_q <= {packet_beat[71:40], packet_beat[31:0]};
      end
    end

    assign slot_words[slot] = words_q;
  end

  // Decide the commit with the last payload beat
  // A memory test cannot start while a packet is in progress, so a hold seen by the doomed flag is all there is.
  assign stream_last = stream_valid_q && (stream_left_q == 3'd0);
  assign stream_free = !stream_valid_q || stream_last;
  assign queue_room = !waiting_valid_q || stream_free;
  assign commit_ok = !doomed_q && !window_open && !slot_overrun && queue_room;
  assign commit = last_payload && commit_ok;

  // Claim and release staging slots
  always_comb begin
    slot_claim = 4'd0;
    for (int beat = 0; beat < 4; beat++) begin
      if (beat <= packet_count_q[2:1]) begin
        slot_claim[packet_base_q + 2'(beat)] = commit;
      end
    end
  end

  always_comb begin
    slot_release = 4'd0;
    slot_release[stream_word_q[2:1]] = stream_valid_q && (stream_word_q[0] || stream_last);
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy_q <= 4'd0;
      fill_slot_q <= 2'd0;
    end else begin
      slot_busy_q <= (slot_busy_q & ~slot_release) | slot_claim;
      if (commit) begin
        fill_slot_q <= packet_base_q + packet_count_q[2:1] + 2'd1;
      end
    end
  end

  // Queue committed packets for writing out
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid_q    <= 1'b0;
      stream_kind_q     <= 2'd0;
      stream_address_q  <= 9'd0;
      stream_left_q     <= 3'd0;
      stream_word_q     <= 3'd0;
      waiting_valid_q   <= 1'b0;
      waiting_kind_q    <= 2'd0;
      waiting_address_q <= 9'd0;
      waiting_count_q   <= 3'd0;
      waiting_base_q    <= 2'd0;
    end else begin
      if (stream_valid_q) begin
        stream_address_q <= stream_address_q + 9'd1;
        stream_left_q    <= stream_left_q - 3'd1;
        stream_word_q    <= stream_word_q + 3'd1;
      end

      if (stream_free && waiting_valid_q) begin
        stream_valid_q   <= 1'b1;
        stream_kind_q    <= waiting_kind_q;
        stream_address_q <= waiting_address_q;
        stream_left_q    <= waiting_count_q;
        stream_word_q    <= {waiting_base_q, 1'b0};
        waiting_valid_q  <= commit;
      end else if (stream_free && commit) begin
        stream_valid_q   <= 1'b1;
        stream_kind_q    <= packet_kind_q;
        stream_address_q <= packet_address_q;
        stream_left_q    <= packet_count_q;
        stream_word_q    <= {packet_base_q, 1'b0};
      end else if (stream_last) begin
        stream_valid_q <= 1'b0;
      end else if (commit) begin
        waiting_valid_q <= 1'b1;
      end

      if (commit) begin
        waiting_kind_q    <= packet_kind_q;
        waiting_address_q <= packet_address_q;
        waiting_count_q   <= packet_count_q;
        waiting_base_q    <= packet_base_q;
      end
    end
  end

  // Write out one word per cycle
  assign stream_data = stream_word_q[0] ? slot_words[stream_word_q[2:1]][63:32]
                                        : slot_words[stream_word_q[2:1]][31:0];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write_q <= 1'b0;
      law_write_q      <= 1'b0;
      bus_memory_q     <= 1'b0;
      bus_last_q       <= 1'b0;
      bus_address_q    <= 9'd0;
      bus_data_q       <= 32'd0;
    end else begin
      register_write_q <= stream_valid_q && (stream_kind_q == KIND_REGISTER);
      law_write_q      <= stream_valid_q && (stream_kind_q != KIND_REGISTER);
      bus_last_q       <= stream_last;
      if (stream_valid_q) begin
        bus_memory_q  <= stream_kind_q[1];
        bus_address_q <= stream_address_q;
        bus_data_q    <= stream_data;
      end
    end
  end

  // Report drops and aperture writes
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      aperture_write_q <= 1'b0;
      packet_dropped_q <= 1'b0;
    end else begin
      aperture_write_q <= register_write_q && (bus_address_q == 9'd3);
      packet_dropped_q <= cut_off || (last_payload && !commit_ok);
    end
  end

  // Gate the register file
  clock_gate u_register_gate (
    .clk(clk),
    .enable(register_write_q),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  // Write the registers
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q         <= 1'b0;
      element_enable_q <= 16'd0;
      line_enable_q    <= '0;
      zone_count_q     <= 5'd0;
      zone_quads_q     <= 7'd0;
      aperture_first_q <= 6'd0;
      aperture_last_q  <= 6'd0;
      threshold_q      <= 18'd0;
      gate_start_q     <= 14'd0;
      gate_length_q    <= 14'd0;
      blank_q          <= 14'd0;
      envelope_shift_q <= 4'd0;
    end else begin
      case (bus_address_q)
        9'd0: begin
          enable_q <= bus_data_q[0];
        end
        9'd1: begin
          element_enable_q <= bus_data_q[15:0];
          line_enable_q    <= bus_data_q[16 +: NUM_LINES];
        end
        9'd2: begin
          zone_count_q <= bus_data_q[4:0];
          zone_quads_q <= (bus_data_q[14:8] < 7'd4) ? 7'd4 : bus_data_q[14:8];
        end
        9'd3: begin
          aperture_first_q <= bus_data_q[5:0];
          aperture_last_q  <= bus_data_q[13:8];
        end
        9'd4: begin
          threshold_q <= bus_data_q[17:0];
        end
        9'd5: begin
          gate_start_q  <= bus_data_q[13:0];
          gate_length_q <= bus_data_q[29:16];
        end
        9'd6: begin
          blank_q <= bus_data_q[13:0];
        end
        9'd7: begin
          envelope_shift_q <= bus_data_q[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign packet_dropped = packet_dropped_q;
  assign packet_busy = in_packet_q
                       || stream_valid_q
                       || waiting_valid_q
                       || register_write_q
                       || law_write_q;
  assign commit_busy = commit
                       || stream_valid_q
                       || waiting_valid_q
                       || register_write_q
                       || law_write_q;
  assign packet_committed = bus_last_q && (register_write_q || law_write_q);
  assign aperture_write = aperture_write_q;

  assign law_write_valid = law_write_q;
  assign law_write_memory = bus_memory_q;
  assign law_write_address = bus_address_q;
  assign law_write_data = bus_data_q;
  assign law_packet_committed = bus_last_q && law_write_q;

  assign enable = enable_q;
  assign element_enable = element_enable_q;
  assign line_enable = 4'(line_enable_q);
  assign zone_count_minus_one = zone_count_q;
  assign zone_quads = zone_quads_q;
  assign aperture_first = aperture_first_q;
  assign aperture_last = aperture_last_q;
  assign threshold = threshold_q;
  assign gate_start = gate_start_q;
  assign gate_length = gate_length_q;
  assign blank = blank_q;
  assign envelope_shift = envelope_shift_q;

endmodule
