// Output word buffer

module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        full,
  output logic        half_full,

  output logic        word_available,
  output logic [31:0] word,
  output logic        word_start,
  input  logic        word_take,

  input  logic        buffer_reset,
  output logic        buffer_empty,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        bist_select,
  output logic        bist_fail
);

  logic        buffer_clk;
  logic        buffer_activity;

  logic [9:0]  stored_count_q;
  logic [8:0]  write_pointer_q;
  logic [8:0]  read_pointer_q;
  logic        memory_enable_q;
  logic        memory_write_q;
  logic [8:0]  memory_address_q;
  logic [31:0] memory_write_data_q;
  logic [31:0] memory_read_data;
  logic        bypass_q;
  logic        read_wait_q;
  logic        read_ready_q;

  logic [1:0]  queue_count_q;
  logic        queue_read_q;
  logic        queue_write_q;
  logic [1:0][31:0] queue_word_q;
  logic [1:0]  queue_start_q;
  logic [15:0] words_to_header_q;

  logic        reading;
  logic        read_in_flight;
  logic        write_accept;
  logic        write_bypass;
  logic        read_issue;
  logic        queue_push;
  logic        queue_pop;
  logic [31:0] push_word;
  logic        push_start;

  // Gate the buffer
  assign buffer_activity = write_valid
                           || buffer_reset
                           || bypass_q
                           || read_in_flight
                           || word_take
                           || (stored_count_q != 10'd0);

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_activity),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  // Decide this cycle's memory access
  // Writes win the single port. A word that finds the memory and the read path empty skips the memory and goes
  // straight to the output queue, which keeps the latency to the pins within the specified five cycles.
  assign reading = memory_enable_q && !memory_write_q;
  assign read_in_flight = reading || read_wait_q || read_ready_q;
  assign full = stored_count_q[9];
  assign half_full = stored_count_q[9] || stored_count_q[8];
  assign write_accept = write_valid && !full;
  assign write_bypass = (stored_count_q == 10'd0)
                        && !read_in_flight
                        && ({1'b0, queue_count_q} + {2'b00, bypass_q} < 3'd2);
  assign read_issue = !write_valid
                      && (stored_count_q != 10'd0)
                      && !read_in_flight
                      && (queue_count_q != 2'd2);

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count_q      <= 10'd0;
      write_pointer_q     <= 9'd0;
      read_pointer_q      <= 9'd0;
      memory_enable_q     <= 1'b0;
      memory_write_q      <= 1'b0;
      memory_address_q    <= 9'd0;
      memory_write_data_q <= 32'd0;
      bypass_q            <= 1'b0;
      read_wait_q         <= 1'b0;
      read_ready_q        <= 1'b0;
    end else if (buffer_reset) begin
      stored_count_q  <= 10'd0;
      write_pointer_q <= 9'd0;
      read_pointer_q  <= 9'd0;
      memory_enable_q <= 1'b0;
      memory_write_q  <= 1'b0;
      bypass_q        <= 1'b0;
      read_wait_q     <= 1'b0;
      read_ready_q    <= 1'b0;
    end else begin
      read_wait_q  <= reading;
      read_ready_q <= read_wait_q;
      bypass_q     <= write_accept && write_bypass;
      if (write_accept) begin
        memory_write_data_q <= write_data;
      end

      if (write_accept && !write_bypass) begin
        memory_enable_q  <= 1'b1;
        memory_write_q   <= 1'b1;
        memory_address_q <= write_pointer_q;
        write_pointer_q  <= write_pointer_q + 9'd1;
        stored_count_q   <= stored_count_q + 10'd1;
      end else if (read_issue) begin
        memory_enable_q  <= 1'b1;
        memory_write_q   <= 1'b0;
        memory_address_q <= read_pointer_q;
        read_pointer_q   <= read_pointer_q + 9'd1;
        stored_count_q   <= stored_count_q - 10'd1;
      end else begin
        memory_enable_q <= 1'b0;
        memory_write_q  <= 1'b0;
      end
    end
  end

  // Store the words
  sram_1p_512x32 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(memory_enable_q),
    .write(memory_write_q),
    .address(memory_address_q),
    .write_data(memory_write_data_q),
    .read_data(memory_read_data),
    .bist_enable(bist_enable && bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_compare(bist_compare && bist_select),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Mark each header by counting the words of its packet
  assign queue_push = bypass_q || read_ready_q;
  assign queue_pop = word_take && (queue_count_q != 2'd0);
  assign push_word = bypass_q ? memory_write_data_q : memory_read_data;
  assign push_start = (words_to_header_q == 16'd0);

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_to_header_q <= 16'd0;
    end else if (buffer_reset) begin
      words_to_header_q <= 16'd0;
    end else if (queue_push) begin
      words_to_header_q <= push_start ? push_word[15:0] : words_to_header_q - 16'd1;
    end
  end

  // Queue two words for the output link
  // The queue is a ring of two entries, so a take moves only the read pointer and not the words.
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      queue_read_q  <= 1'b0;
      queue_write_q <= 1'b0;
      queue_word_q  <= '0;
      queue_start_q <= 2'b00;
    end else if (buffer_reset) begin
      queue_count_q <= 2'd0;
      queue_read_q  <= 1'b0;
      queue_write_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_read_q <= !queue_read_q;
      end
      if (queue_push) begin
        queue_word_q[queue_write_q]  <= push_word;
        queue_start_q[queue_write_q] <= push_start;
        queue_write_q                <= !queue_write_q;
      end
    end
  end

  assign word_available = (queue_count_q != 2'd0);
  assign word = queue_word_q[queue_read_q];
  assign word_start = queue_start_q[queue_read_q];
  assign buffer_empty = (stored_count_q == 10'd0) && !read_in_flight && !bypass_q && (queue_count_q == 2'd0);

endmodule
