// Output packet assembly

module output_packer #(
  parameter int NUM_LINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      window_begin,
  input  logic [15:0]               window_words,
  input  logic [5:0]                mux_sel,
  input  logic [3:0]                line_enable,

  input  logic [NUM_LINES-1:0][7:0]  envelope_byte,
  input  logic [NUM_LINES-1:0]       envelope_valid,
  input  logic [NUM_LINES-1:0][31:0] record,
  input  logic [NUM_LINES-1:0]       record_valid,

  input  logic                      partial_frame,
  input  logic                      trigger_refused,
  input  logic                      packet_dropped,

  input  logic                      full,
  output logic                      write_valid,
  output logic [31:0]               write_data,
  output logic                      packer_busy
);

  logic        packer_clk;
  logic        packer_activity;
  logic        header_clk;
  logic        data_clk;
  logic        count_clk;
  logic        record_clk;

  logic        header_pending_q;
  logic [31:0] header_word_q;
  logic [3:0]  packet_enable_q;
  logic        packet_open_q;
  logic        closing_q;
  logic [2:0]  close_line_q;
  logic [NUM_LINES-1:0][29:0] record_hold_q;

  logic        envelope_write;
  logic        record_write;
  logic        status_write;
  logic        header_write;
  logic [31:0] envelope_word;
  logic [31:0] status_word;

  logic        write_valid_q;
  logic [31:0] write_data_q;
  logic        word_lost;

  logic [7:0]  dropped_count_q;
  logic [7:0]  refused_count_q;
  logic [7:0]  partial_count_q;
  logic [7:0]  lost_count_q;

  // Gate the packer
  assign packer_activity = window_begin
                           || header_pending_q
                           || packet_open_q
                           || write_valid_q
                           || partial_frame
                           || trigger_refused
                           || packet_dropped;

  clock_gate u_packer_gate (
    .clk(clk),
    .enable(packer_activity),
    .test_enable(scan_en),
    .gated_clk(packer_clk)
  );

  // Hold the header of a new window
  clock_gate u_header_gate (
    .clk(clk),
    .enable(window_begin),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word_q <= 32'd0;
    end else begin
      header_word_q <= {4'ha, mux_sel, line_enable, 2'b00, window_words};
    end
  end

  // Keep the line enables of the packet being written
  // The header holds the enables of the window's trigger. A register packet may change the enables while the window
  // drains, so the packet's envelope words and records follow the copy taken when its header is written.
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_enable_q <= 4'd0;
    end else if (header_write) begin
      packet_enable_q <= header_word_q[21:18];
    end
  end

  // Pack one envelope byte per line
  always_comb begin
    envelope_word = 32'd0;
    for (int line = 0; line < NUM_LINES; line++) begin
      envelope_word[8*line +: 8] = packet_enable_q[line] ? envelope_byte[line] : 8'd0;
    end
  end

  // Hold the records until they are written
  // The trackers clear their echoes with the next window's first line sample, which can reach them in the slot after
  // the last one, before every record of the closing window has been written. The line field is not held, because
  // it is the record's place in the packet.
  clock_gate u_record_gate (
    .clk(clk),
    .enable(record_valid[0]),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_hold_q <= '0;
    end else begin
      for (int line = 0; line < NUM_LINES; line++) begin
        record_hold_q[line] <= record[line][29:0];
      end
    end
  end

  // Choose the word of this cycle
  // Envelope words keep their fixed latency. The records and the status word come after the last envelope word,
  // and a header that arrives while the previous packet is still closing waits for its status word.
  assign envelope_write = envelope_valid[0];
  assign record_write = closing_q
                        && !envelope_write
                        && (close_line_q < 3'(NUM_LINES))
                        && packet_enable_q[close_line_q[1:0]];
  assign status_write = closing_q
                        && !envelope_write
                        && (close_line_q == 3'(NUM_LINES));
  assign header_write = header_pending_q
                        && !packet_open_q
                        && !envelope_write;

  assign status_word = {dropped_count_q, refused_count_q, partial_count_q, lost_count_q};

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= envelope_write || record_write || status_write || header_write;
    end
  end

  // Load the word only when one is chosen
  clock_gate u_data_gate (
    .clk(packer_clk),
    .enable(envelope_write || closing_q || header_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= 32'd0;
    end else if (envelope_write) begin
      write_data_q <= envelope_word;
    end else if (closing_q) begin
      write_data_q <= status_write ? status_word : {close_line_q[1:0], record_hold_q[close_line_q[1:0]]};
    end else begin
      write_data_q <= header_word_q;
    end
  end

  // Follow the packet from header to status word
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending_q <= 1'b0;
      packet_open_q    <= 1'b0;
      closing_q        <= 1'b0;
      close_line_q     <= 3'd0;
    end else begin
      if (window_begin) begin
        header_pending_q <= 1'b1;
      end else if (header_write) begin
        header_pending_q <= 1'b0;
      end

      if (header_write) begin
        packet_open_q <= 1'b1;
      end else if (status_write) begin
        packet_open_q <= 1'b0;
      end

      if (record_valid[0]) begin
        closing_q    <= 1'b1;
        close_line_q <= 3'd0;
      end else if (status_write) begin
        closing_q <= 1'b0;
      end else if (closing_q && !envelope_write) begin
        close_line_q <= close_line_q + 3'd1;
      end
    end
  end

  // Count events since the last status word
  assign word_lost = write_valid_q && full;

  clock_gate u_count_gate (
    .clk(packer_clk),
    .enable(status_write || packet_dropped || trigger_refused || partial_frame || word_lost),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_q <= 8'd0;
      refused_count_q <= 8'd0;
      partial_count_q <= 8'd0;
      lost_count_q    <= 8'd0;
    end else if (status_write) begin
      dropped_count_q <= {7'd0, packet_dropped};
      refused_count_q <= {7'd0, trigger_refused};
      partial_count_q <= {7'd0, partial_frame};
      lost_count_q    <= {7'd0, word_lost};
    end else begin
      if (packet_dropped && (dropped_count_q != 8'hff)) begin
        dropped_count_q <= dropped_count_q + 8'd1;
      end
      if (trigger_refused && (refused_count_q != 8'hff)) begin
        refused_count_q <= refused_count_q + 8'd1;
      end
      if (partial_frame && (partial_count_q != 8'hff)) begin
        partial_count_q <= partial_count_q + 8'd1;
      end
      if (word_lost && (lost_count_q != 8'hff)) begin
        lost_count_q <= lost_count_q + 8'd1;
      end
    end
  end

  assign write_valid = write_valid_q;
  assign write_data = write_data_q;
  assign packer_busy = header_pending_q || packet_open_q || closing_q || write_valid_q;

endmodule
