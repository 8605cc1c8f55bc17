// Mridangam-PAUT core

module paut_core #(
  parameter int NUM_LINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic [39:0] link_data,
  input  logic        link_ctl,
  input  logic        trigger,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [5:0]  mux_sel,
  output logic        rx_active,
  output logic        tdo
);

  // Clocks and resets
  logic                          link_clk_muxed;
  logic                          core_rst_n;
  logic                          link_rst_n;

  // Link receiver
  logic                          frame_valid;
  logic [159:0]                  frame_samples;
  logic                          frame_take;
  logic                          packet_beat_valid;
  logic                          packet_beat_start;
  logic [79:0]                   packet_beat;
  logic                          start_beat_seen;
  logic                          partial_frame;

  // Shot control
  logic                          slot_accept;
  logic [13:0]                   slot_index;
  logic                          slot_bank;
  logic                          slot_first;
  logic                          slot_last;
  logic [3:0]                    aperture_start;
  logic                          window_open;
  logic                          trigger_refused;
  logic                          window_begin;
  logic [15:0]                   window_words;
  logic                          load_request;
  logic [4:0]                    load_zone;
  logic                          load_bank;
  logic                          datapath_quiet;
  logic                          shot_idle;

  // Configuration
  logic                          packet_dropped;
  logic                          packet_busy;
  logic                          commit_busy;
  logic                          packet_committed;
  logic                          aperture_write;
  logic                          law_write_valid;
  logic                          law_write_memory;
  logic [8:0]                    law_write_address;
  logic [31:0]                   law_write_data;
  logic                          law_packet_committed;
  logic                          enable;
  logic [15:0]                   element_enable;
  logic [3:0]                    line_enable;
  logic [4:0]                    zone_count_minus_one;
  logic [6:0]                    zone_quads;
  logic [5:0]                    aperture_first;
  logic [5:0]                    aperture_last;
  logic [17:0]                   threshold;
  logic [13:0]                   gate_start;
  logic [13:0]                   gate_length;
  logic [13:0]                   blank;
  logic [3:0]                    envelope_shift;
  logic                          track_capture;
  logic                          track_hold_clk;
  logic [3:0]                    track_line_enable_q;
  logic [17:0]                   track_threshold_q;
  logic [13:0]                   track_gate_start_q;
  logic [13:0]                   track_gate_length_q;
  logic [13:0]                   track_blank_q;
  logic [3:0]                    track_envelope_shift_q;
  logic [3:0]                    track_line_enable;
  logic [17:0]                   track_threshold;
  logic [13:0]                   track_gate_start;
  logic [13:0]                   track_gate_length;
  logic [13:0]                   track_blank;
  logic [3:0]                    track_envelope_shift;

  // Configuration read-back
  logic                          read_request;
  logic [2:0]                    read_number;
  logic                          read_acknowledge;
  logic [2:0]                    snapshot_number;
  logic [29:0]                   snapshot_value;

  // Focal laws
  logic                          load_busy;
  logic                          laws_valid;
  logic                          law_valid;
  logic                          law_bank;
  logic                          law_target;
  logic [3:0]                    law_index;
  logic [31:0]                   law_word;

  // Datapath
  logic [3:0][9:0]               lane_sample;
  logic                          lane_valid;
  logic [1:0]                    lane_element;
  logic [13:0]                   lane_index;
  logic                          lane_bank;
  logic                          lane_first;
  logic                          lane_last;
  logic [3:0][15:0]              sub_sum;
  logic                          sub_valid;
  logic [13:0]                   sub_index;
  logic                          sub_bank;
  logic                          sub_first;
  logic                          sub_last;
  logic [NUM_LINES-1:0][17:0]    line_sample;
  logic                          line_valid;
  logic [13:0]                   line_index;
  logic                          line_first;
  logic                          line_last;

  // Trackers and output path
  logic [NUM_LINES-1:0][7:0]     envelope_byte;
  logic [NUM_LINES-1:0]          envelope_valid;
  logic [NUM_LINES-1:0][31:0]    record;
  logic [NUM_LINES-1:0]          record_valid;
  logic [NUM_LINES-1:0]          tracker_busy;
  logic                          write_valid;
  logic [31:0]                   write_data;
  logic                          buffer_full;
  logic                          buffer_half_full;
  logic                          packer_busy;
  logic                          word_available;
  logic [31:0]                   word;
  logic                          word_start;
  logic                          word_take;
  logic                          buffer_empty;
  logic                          link_idle;
  logic [7:0]                    out_data_function;

  // Memory test
  logic                          mbist_request;
  logic [10:0]                   mbist_select;
  logic                          mbist_busy;
  logic                          mbist_done;
  logic                          mbist_fail;
  logic [10:0]                   mbist_fail_map;
  logic                          core_idle;
  logic                          mbist_hold;
  logic                          buffer_reset;
  logic                          laws_invalidate;
  logic                          bist_enable;
  logic [10:0]                   bist_select;
  logic [8:0]                    bist_address;
  logic                          bist_value;
  logic                          bist_expect;
  logic                          bist_clear;
  logic [2:0]                    bist_write;
  logic [2:0]                    bist_read;
  logic [2:0]                    bist_compare;
  logic [10:0]                   bist_fail;

  // Run the link domain on the core clock in scan test
  clock_mux u_link_clock_mux (
    .clk_function(link_clk),
    .clk_test(clk),
    .select(test_mode),
    .clk_out(link_clk_muxed)
  );

  // Release each domain in its own clock
  reset_sync u_reset_sync_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reset_sync_link (
    .clk(link_clk_muxed),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  // Receive frames and packets
  link_rx u_link_rx (
    .link_clk(link_clk_muxed),
    .link_rst_n(link_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_data(link_data),
    .link_ctl(link_ctl),
    .frame_valid(frame_valid),
    .frame_samples(frame_samples),
    .frame_take(frame_take),
    .packet_beat_valid(packet_beat_valid),
    .packet_beat_start(packet_beat_start),
    .packet_beat(packet_beat),
    .start_beat_seen(start_beat_seen),
    .partial_frame(partial_frame)
  );

  // Run shots and windows
  shot_control u_shot (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .trigger(trigger),
    .frame_valid(frame_valid),
    .frame_take(frame_take),
    .enable(enable),
    .zone_count_minus_one(zone_count_minus_one),
    .zone_quads(zone_quads),
    .aperture_first(aperture_first),
    .aperture_last(aperture_last),
    .aperture_write(aperture_write),
    .line_enable(line_enable),
    .commit_busy(commit_busy),
    .packet_committed(packet_committed),
    .load_busy(load_busy),
    .laws_valid(laws_valid),
    .mbist_hold(mbist_hold),
    .buffer_half_full(buffer_half_full),
    .slot_accept(slot_accept),
    .slot_index(slot_index),
    .slot_bank(slot_bank),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .aperture_start(aperture_start),
    .rx_active(rx_active),
    .mux_sel(mux_sel),
    .window_open(window_open),
    .trigger_refused(trigger_refused),
    .window_begin(window_begin),
    .window_words(window_words),
    .load_request(load_request),
    .load_zone(load_zone),
    .load_bank(load_bank),
    .datapath_quiet(datapath_quiet),
    .shot_idle(shot_idle)
  );

  // Stage packets and hold the registers
  config_regs #(
    .NUM_LINES(NUM_LINES)
  ) u_cfg (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .packet_beat_valid(packet_beat_valid),
    .packet_beat_start(packet_beat_start),
    .packet_beat(packet_beat),
    .start_beat_seen(start_beat_seen),
    .window_open(window_open),
    .mbist_hold(mbist_hold),
    .packet_dropped(packet_dropped),
    .packet_busy(packet_busy),
    .commit_busy(commit_busy),
    .packet_committed(packet_committed),
    .aperture_write(aperture_write),
    .law_write_valid(law_write_valid),
    .law_write_memory(law_write_memory),
    .law_write_address(law_write_address),
    .law_write_data(law_write_data),
    .law_packet_committed(law_packet_committed),
    .enable(enable),
    .element_enable(element_enable),
    .line_enable(line_enable),
    .zone_count_minus_one(zone_count_minus_one),
    .zone_quads(zone_quads),
    .aperture_first(aperture_first),
    .aperture_last(aperture_last),
    .threshold(threshold),
    .gate_start(gate_start),
    .gate_length(gate_length),
    .blank(blank),
    .envelope_shift(envelope_shift)
  );

  // Store the laws and load the banks
  focal_law_mem #(
    .NUM_LINES(NUM_LINES)
  ) u_law (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_request(load_request),
    .load_zone(load_zone),
    .load_bank(load_bank),
    .load_busy(load_busy),
    .laws_valid(laws_valid),
    .law_write_valid(law_write_valid),
    .law_write_memory(law_write_memory),
    .law_write_address(law_write_address),
    .law_write_data(law_write_data),
    .law_packet_committed(law_packet_committed),
    .element_enable(element_enable),
    .line_enable(line_enable),
    .laws_invalidate(laws_invalidate),
    .law_valid(law_valid),
    .law_bank(law_bank),
    .law_target(law_target),
    .law_index(law_index),
    .law_word(law_word),
    .bist_enable(bist_enable),
    .bist_write(bist_write[2]),
    .bist_read(bist_read[2]),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_compare(bist_compare[2]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_select(bist_select[9:8]),
    .bist_fail(bist_fail[9:8])
  );

  // Rotate channels into aperture order
  aperture_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_accept(slot_accept),
    .slot_index(slot_index),
    .slot_bank(slot_bank),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .aperture_start(aperture_start),
    .frame_samples(frame_samples),
    .element_enable(element_enable),
    .lane_sample(lane_sample),
    .lane_valid(lane_valid),
    .lane_element(lane_element),
    .lane_index(lane_index),
    .lane_bank(lane_bank),
    .lane_first(lane_first),
    .lane_last(lane_last)
  );

  // Delay, weight and sum each sub-aperture
  delay_stage u_delay (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_sample(lane_sample),
    .lane_valid(lane_valid),
    .lane_element(lane_element),
    .lane_index(lane_index),
    .lane_bank(lane_bank),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .element_enable(element_enable),
    .law_valid(law_valid),
    .law_bank(law_bank),
    .law_target(law_target),
    .law_index(law_index),
    .law_word(law_word),
    .sub_sum(sub_sum),
    .sub_valid(sub_valid),
    .sub_index(sub_index),
    .sub_bank(sub_bank),
    .sub_first(sub_first),
    .sub_last(sub_last),
    .bist_enable(bist_enable),
    .bist_write(bist_write[0]),
    .bist_read(bist_read[0]),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_compare(bist_compare[0]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_select(bist_select[3:0]),
    .bist_fail(bist_fail[3:0])
  );

  // Form the receive lines
  line_former #(
    .NUM_LINES(NUM_LINES)
  ) u_line (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sub_sum(sub_sum),
    .sub_valid(sub_valid),
    .sub_index(sub_index),
    .sub_bank(sub_bank),
    .sub_first(sub_first),
    .sub_last(sub_last),
    .element_enable(element_enable),
    .line_enable(line_enable),
    .law_valid(law_valid),
    .law_bank(law_bank),
    .law_target(law_target),
    .law_index(law_index),
    .law_word(law_word),
    .line_sample(line_sample),
    .line_valid(line_valid),
    .line_index(line_index),
    .line_first(line_first),
    .line_last(line_last),
    .bist_enable(bist_enable),
    .bist_write(bist_write[1]),
    .bist_read(bist_read[1]),
    .bist_address(bist_address[7:0]),
    .bist_value(bist_value),
    .bist_compare(bist_compare[1]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_select(bist_select[7:4]),
    .bist_fail(bist_fail[7:4])
  );

  // Hold the trackers' registers for each window
  // A register packet may commit as soon as the window closes, while its last line samples are still in the
  // pipeline. As the line former does with its enables, the trackers take the registers with the window's first line
  // sample and keep them to the window's end. No packet commits between the trigger and that sample.
  assign track_capture = line_valid && line_first;

  clock_gate u_track_hold_gate (
    .clk        (clk),
    .enable     (track_capture),
    .test_enable(scan_en),
    .gated_clk  (track_hold_clk)
  );

  always_ff @(posedge track_hold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_line_enable_q    <= 4'd0;
      track_threshold_q      <= 18'd0;
      track_gate_start_q     <= 14'd0;
      track_gate_length_q    <= 14'd0;
      track_blank_q          <= 14'd0;
      track_envelope_shift_q <= 4'd0;
    end else begin
      track_line_enable_q    <= line_enable;
      track_threshold_q      <= threshold;
      track_gate_start_q     <= gate_start;
      track_gate_length_q    <= gate_length;
      track_blank_q          <= blank;
      track_envelope_shift_q <= envelope_shift;
    end
  end

  assign track_line_enable    = track_capture ? line_enable : track_line_enable_q;
  assign track_threshold      = track_capture ? threshold : track_threshold_q;
  assign track_gate_start     = track_capture ? gate_start : track_gate_start_q;
  assign track_gate_length    = track_capture ? gate_length : track_gate_length_q;
  assign track_blank          = track_capture ? blank : track_blank_q;
  assign track_envelope_shift = track_capture ? envelope_shift : track_envelope_shift_q;

  // Track the echoes of each line
  for (genvar line = 0; line < NUM_LINES; line++) begin : g_line
    thickness_tracker u_track (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .line_enable(track_line_enable[line]),
      .line_number(2'(line)),
      .line_sample(line_sample[line]),
      .line_valid(line_valid),
      .line_index(line_index),
      .line_first(line_first),
      .line_last(line_last),
      .threshold(track_threshold),
      .gate_start(track_gate_start),
      .gate_length(track_gate_length),
      .blank(track_blank),
      .envelope_shift(track_envelope_shift),
      .envelope_byte(envelope_byte[line]),
      .envelope_valid(envelope_valid[line]),
      .record(record[line]),
      .record_valid(record_valid[line]),
      .tracker_busy(tracker_busy[line])
    );
  end

  // Pack the output words
  output_packer #(
    .NUM_LINES(NUM_LINES)
  ) u_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window_begin(window_begin),
    .window_words(window_words),
    .mux_sel(mux_sel),
    .line_enable(line_enable),
    .envelope_byte(envelope_byte),
    .envelope_valid(envelope_valid),
    .record(record),
    .record_valid(record_valid),
    .partial_frame(partial_frame),
    .trigger_refused(trigger_refused),
    .packet_dropped(packet_dropped),
    .full(buffer_full),
    .write_valid(write_valid),
    .write_data(write_data),
    .packer_busy(packer_busy)
  );

  // Buffer the words
  output_buffer u_obuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_data(write_data),
    .full(buffer_full),
    .half_full(buffer_half_full),
    .word_available(word_available),
    .word(word),
    .word_start(word_start),
    .word_take(word_take),
    .buffer_reset(buffer_reset),
    .buffer_empty(buffer_empty),
    .bist_enable(bist_enable),
    .bist_write(bist_write[2]),
    .bist_read(bist_read[2]),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_compare(bist_compare[2]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_select(bist_select[10]),
    .bist_fail(bist_fail[10])
  );

  // Send the bytes
  output_link u_olink (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .word_available(word_available),
    .word(word),
    .word_start(word_start),
    .word_take(word_take),
    .out_clk(out_clk),
    .out_data(out_data_function),
    .out_valid(out_valid),
    .out_start(out_start),
    .link_idle(link_idle)
  );

  // Share the byte pins with the scan outputs
  scan_out_mux u_scan_out_mux (
    .test_mode(test_mode),
    .function_data(out_data_function),
    .scan_out(out_data)
  );

  // Find the idle core for the memory test
  assign core_idle = shot_idle
                     && !packet_busy
                     && !load_busy
                     && !(|tracker_busy)
                     && !packer_busy
                     && buffer_empty
                     && link_idle;

  // Test the memories
  mbist_controller u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(mbist_request),
    .select(mbist_select),
    .core_idle(core_idle),
    .mbist_hold(mbist_hold),
    .buffer_reset(buffer_reset),
    .laws_invalidate(laws_invalidate),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .fail_map(mbist_fail_map),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail)
  );

  // Reach the memory test through JTAG
  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .scan_en(scan_en),
    .tdo(tdo),
    .mbist_request(mbist_request),
    .mbist_select(mbist_select),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_map(mbist_fail_map),
    .read_request(read_request),
    .read_number(read_number),
    .read_acknowledge(read_acknowledge),
    .snapshot_number(snapshot_number),
    .snapshot_value(snapshot_value)
  );

  // Configuration read-back
  config_readback u_readback (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_number(read_number),
    .read_acknowledge(read_acknowledge),
    .snapshot_number(snapshot_number),
    .snapshot_value(snapshot_value),
    .enable(enable),
    .element_enable(element_enable),
    .line_enable(line_enable),
    .zone_count_minus_one(zone_count_minus_one),
    .zone_quads(zone_quads),
    .aperture_first(aperture_first),
    .aperture_last(aperture_last),
    .threshold(threshold),
    .gate_start(gate_start),
    .gate_length(gate_length),
    .blank(blank),
    .envelope_shift(envelope_shift)
  );

endmodule
