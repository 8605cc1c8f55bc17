// Shot and receive window control

module shot_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        trigger,
  input  logic        frame_valid,
  output logic        frame_take,

  input  logic        enable,
  input  logic [4:0]  zone_count_minus_one,
  input  logic [6:0]  zone_quads,
  input  logic [5:0]  aperture_first,
  input  logic [5:0]  aperture_last,
  input  logic        aperture_write,
  input  logic [3:0]  line_enable,
  input  logic        commit_busy,
  input  logic        packet_committed,
  input  logic        load_busy,
  input  logic        laws_valid,
  input  logic        mbist_hold,
  input  logic        buffer_half_full,

  output logic        slot_accept,
  output logic [13:0] slot_index,
  output logic        slot_bank,
  output logic        slot_first,
  output logic        slot_last,
  output logic [3:0]  aperture_start,

  output logic        rx_active,
  output logic [5:0]  mux_sel,
  output logic        window_open,
  output logic        trigger_refused,
  output logic        window_begin,
  output logic [15:0] window_words,
  output logic        load_request,
  output logic [4:0]  load_zone,
  output logic        load_bank,
  output logic        datapath_quiet,
  output logic        shot_idle
);

  localparam logic [5:0] QUIET_CYCLES = 6'd40;

  logic [1:0]  slot_phase_q;
  logic        trigger_synced;
  logic        trigger_previous_q;
  logic        trigger_edge;
  logic        trigger_accept;

  logic        window_clk;
  logic        window_activity;
  logic        start_clk;
  logic        slot_clk;
  logic        load_clk;
  logic        aperture_clk;

  logic        armed_q;
  logic        rx_active_q;
  logic        window_open_q;
  logic        closing_q;
  logic [13:0] slot_index_q;
  logic [8:0]  zone_frame_q;
  logic [4:0]  zone_index_q;
  logic        slot_bank_q;
  logic [3:0]  aperture_start_q;
  logic [15:0] window_words_q;
  logic        load_request_q;
  logic [4:0]  load_zone_q;
  logic        load_bank_q;
  logic [5:0]  mux_sel_q;
  logic        trigger_refused_q;
  logic [5:0]  quiet_count_q;
  logic        mbist_hold_q;

  logic [6:0]  zone_length;
  logic        zone_end;
  logic        window_end;
  logic [5:0]  zone_count;
  logic [12:0] envelope_words;
  logic [2:0]  enabled_lines;

  // Run the slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase_q <= 2'd0;
    end else begin
      slot_phase_q <= slot_phase_q + 2'd1;
    end
  end

  // Take a waiting frame at phase 0, in a window or not
  assign frame_take = frame_valid && (slot_phase_q == 2'd0);
  assign slot_accept = frame_take && (armed_q || rx_active_q);
  assign window_begin = slot_accept && armed_q;

  // Synchronize the trigger
  // The synchronizer and the edge detector reset low, so that a trigger already high when the core leaves reset is
  // taken as a rising edge in its first cycles.
  sync_2ff u_trigger_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(trigger),
    .q(trigger_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_previous_q <= 1'b0;
    end else begin
      trigger_previous_q <= trigger_synced;
    end
  end

  assign trigger_edge = trigger_synced && !trigger_previous_q;

  // Follow the memory test hold a cycle late
  // The core never counts as idle in a cycle with a trigger edge, so no edge can meet the first cycle of the hold,
  // and the registered copy keeps the idle logic of the whole core out of the trigger path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_hold_q <= 1'b0;
    end else begin
      mbist_hold_q <= mbist_hold;
    end
  end

  // Accept or refuse the trigger
  assign trigger_accept = trigger_edge
                          && enable
                          && laws_valid
                          && !window_open_q
                          && !commit_busy
                          && !load_request_q
                          && !load_busy
                          && !mbist_hold_q
                          && !buffer_half_full;

  // Gate the window registers
  assign window_activity = trigger_edge
                           || window_open_q
                           || trigger_refused_q
                           || load_request_q
                           || packet_committed
                           || aperture_write
                           || (quiet_count_q != 6'd0);

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_activity),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // Take a zone length below 4 quads as 4
  // The register file floors a written value, but WINDOW resets to zero and must still read back as zero.
  assign zone_length = (zone_quads < 7'd4) ? 7'd4 : zone_quads;

  // Find the zone and window ends
  assign zone_end = (zone_frame_q == {zone_length - 7'd1, 2'b11});
  assign window_end = zone_end && (zone_index_q == zone_count_minus_one);

  // Count the packet words of the window
  assign zone_count = {1'b0, zone_count_minus_one} + 6'd1;
  assign envelope_words = 13'(zone_count) * 13'(zone_length);
  assign enabled_lines = {2'b00, line_enable[0]}
                         + {2'b00, line_enable[1]}
                         + {2'b00, line_enable[2]}
                         + {2'b00, line_enable[3]};

  // Open, run and close the window
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      rx_active_q   <= 1'b0;
      window_open_q <= 1'b0;
      closing_q     <= 1'b0;
    end else begin
      closing_q <= slot_accept && window_end;

      if (trigger_accept) begin
        armed_q       <= 1'b1;
        window_open_q <= 1'b1;
      end else if (slot_accept) begin
        armed_q     <= 1'b0;
        rx_active_q <= !window_end;
      end else if (closing_q) begin
        window_open_q <= 1'b0;
      end
    end
  end

  // Take the window's start values
  // The window and slot registers have gates of their own, because they change once per trigger or slot while the
  // window gate is open for every cycle of the window.
  clock_gate u_start_gate (
    .clk(window_clk),
    .enable(trigger_accept),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      aperture_start_q <= 4'd0;
      window_words_q   <= 16'd0;
    end else begin
      aperture_start_q <= mux_sel_q[3:0];
      window_words_q   <= {3'b000, envelope_words} + {13'd0, enabled_lines} + 16'd1;
    end
  end

  // Count the slots and zones
  clock_gate u_slot_gate (
    .clk(window_clk),
    .enable(trigger_accept || slot_accept),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= 14'd0;
      zone_frame_q <= 9'd0;
      zone_index_q <= 5'd0;
      slot_bank_q  <= 1'b0;
    end else if (trigger_accept) begin
      slot_index_q <= 14'd0;
      zone_frame_q <= 9'd0;
      zone_index_q <= 5'd0;
    end else begin
      slot_index_q <= slot_index_q + 14'd1;
      if (zone_end) begin
        zone_frame_q <= 9'd0;
        zone_index_q <= window_end ? 5'd0 : zone_index_q + 5'd1;
        slot_bank_q  <= !slot_bank_q;
      end else begin
        zone_frame_q <= zone_frame_q + 9'd1;
      end
    end
  end

  // Request the law loads
  // The bank of the running zone carries on across shots, so after a commit the zone 0 load goes to the bank that
  // the next window starts with.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request_q <= 1'b0;
    end else begin
      load_request_q <= (slot_accept && (zone_frame_q == 9'd6)) || packet_committed;
    end
  end

  clock_gate u_load_gate (
    .clk(window_clk),
    .enable(slot_accept || packet_committed),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_zone_q <= 5'd0;
      load_bank_q <= 1'b0;
    end else if (slot_accept && (zone_frame_q == 9'd6)) begin
      load_zone_q <= (zone_index_q == zone_count_minus_one) ? 5'd0 : zone_index_q + 5'd1;
      load_bank_q <= !slot_bank_q;
    end else if (packet_committed) begin
      load_zone_q <= 5'd0;
      load_bank_q <= slot_bank_q;
    end
  end

  // Step the aperture between windows
  clock_gate u_aperture_gate (
    .clk(window_clk),
    .enable(aperture_write || closing_q),
    .test_enable(scan_en),
    .gated_clk(aperture_clk)
  );

  always_ff @(posedge aperture_clk or negedge rst_n) begin
    if (!rst_n) begin
      mux_sel_q <= 6'd0;
    end else if (aperture_write) begin
      mux_sel_q <= aperture_first;
    end else if (closing_q) begin
      mux_sel_q <= (mux_sel_q == aperture_last) ? aperture_first : mux_sel_q + 6'd1;
    end
  end

  // Flag refused triggers
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_refused_q <= 1'b0;
    end else begin
      trigger_refused_q <= trigger_edge && !trigger_accept;
    end
  end

  // Count down the datapath drain
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count_q <= 6'd0;
    end else if (slot_accept) begin
      quiet_count_q <= QUIET_CYCLES;
    end else if (quiet_count_q != 6'd0) begin
      quiet_count_q <= quiet_count_q - 6'd1;
    end
  end

  assign slot_index = slot_index_q;
  assign slot_bank = slot_bank_q;
  assign slot_first = armed_q;
  assign slot_last = window_end;
  assign aperture_start = aperture_start_q;
  assign rx_active = rx_active_q;
  assign mux_sel = mux_sel_q;
  assign window_open = armed_q || rx_active_q;
  assign trigger_refused = trigger_refused_q;
  assign window_words = window_words_q;
  assign load_request = load_request_q;
  assign load_zone = load_zone_q;
  assign load_bank = load_bank_q;
  assign datapath_quiet = !window_open_q && (quiet_count_q == 6'd0);

  // Report no shot activity
  // A trigger edge in this cycle keeps the core from counting as idle, so that it is taken ahead of a memory test.
  assign shot_idle = datapath_quiet && !trigger_edge && !load_request_q;

endmodule
