// Focal law memory and zone loads

module focal_law_mem #(
  parameter int NUM_LINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_request,
  input  logic [4:0]  load_zone,
  input  logic        load_bank,
  output logic        load_busy,
  output logic        laws_valid,

  input  logic        law_write_valid,
  input  logic        law_write_memory,
  input  logic [8:0]  law_write_address,
  input  logic [31:0] law_write_data,
  input  logic        law_packet_committed,
  input  logic [15:0] element_enable,
  input  logic [3:0]  line_enable,
  input  logic        laws_invalidate,

  output logic        law_valid,
  output logic        law_bank,
  output logic        law_target,
  output logic [3:0]  law_index,
  output logic [31:0] law_word,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic [1:0]  bist_select,
  output logic [1:0]  bist_fail
);

  logic        sequence_clk;
  logic        sequence_activity;
  logic        data_clk;

  logic [15:0] line_words;
  logic [15:0] element_pending;
  logic [15:0] line_pending;
  logic [4:0]  zone;
  logic        bank;
  logic        element_write;
  logic        line_write;
  logic        issue_element;
  logic        issue_line;
  logic [3:0]  element_pick;
  logic [3:0]  line_pick;
  logic [3:0]  pick;

  logic [15:0] element_pending_q;
  logic [15:0] line_pending_q;
  logic [4:0]  zone_q;
  logic        bank_q;

  logic        element_enable_q;
  logic        element_write_q;
  logic [8:0]  element_address_q;
  logic        line_enable_q;
  logic        line_write_q;
  logic [8:0]  line_address_q;
  logic [31:0] write_data_q;
  logic [31:0] element_read_data;
  logic [31:0] line_read_data;

  logic [3:1]  read_valid_q;
  logic [3:1]  read_target_q;
  logic [3:1]  read_bank_q;
  logic [3:1][3:0] read_index_q;

  logic        laws_valid_q;

  // Find the lowest pending word
  function automatic logic [3:0] lowest_set(input logic [15:0] words);
    logic [3:0] position;
    position = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (words[index]) begin
        position = 4'(index);
      end
    end
    return position;
  endfunction

  // List the words of a load
  // Only enabled elements and enabled lines are read, and of a line only the sub-apertures that hold an enabled
  // element. Lines at or above NUM_LINES are never enabled.
  for (genvar line = 0; line < 4; line++) begin : g_line_words
    for (genvar subaperture = 0; subaperture < 4; subaperture++) begin : g_subaperture
      if (line < NUM_LINES) begin : g_built
        assign line_words[4 * line + subaperture] = line_enable[line] && (|element_enable[4 * subaperture +: 4]);
      end else begin : g_absent
        assign line_words[4 * line + subaperture] = 1'b0;
      end
    end
  end

  assign element_pending = load_request ? element_enable : element_pending_q;
  assign line_pending = load_request ? line_words : line_pending_q;
  assign zone = load_request ? load_zone : zone_q;
  assign bank = load_request ? load_bank : bank_q;

  // Choose one read per cycle
  // The law bus carries one word per cycle, so a load reads the element words first, which the lanes need first, and
  // then the line words. A commit write takes its memory for the cycle and the other memory may be read meanwhile.
  assign element_write = law_write_valid && !law_write_memory;
  assign line_write = law_write_valid && law_write_memory;
  assign issue_element = (element_pending != 16'd0) && !element_write;
  assign issue_line = !issue_element && (line_pending != 16'd0) && !line_write;
  assign element_pick = lowest_set(element_pending);
  assign line_pick = lowest_set(line_pending);
  assign pick = issue_element ? element_pick : line_pick;

  // Gate the sequencer
  assign sequence_activity = load_request
                             || law_write_valid
                             || law_packet_committed
                             || laws_invalidate
                             || (element_pending_q != 16'd0)
                             || (line_pending_q != 16'd0)
                             || element_enable_q
                             || line_enable_q
                             || (|read_valid_q);

  clock_gate u_sequence_gate (
    .clk        (clk),
    .enable     (sequence_activity),
    .test_enable(scan_en),
    .gated_clk  (sequence_clk)
  );

  // Track the pending words
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_pending_q <= 16'd0;
      line_pending_q    <= 16'd0;
      zone_q            <= 5'd0;
      bank_q            <= 1'b0;
    end else begin
      element_pending_q <= element_pending & ~(16'(issue_element) << element_pick);
      line_pending_q    <= line_pending & ~(16'(issue_line) << line_pick);
      zone_q            <= zone;
      bank_q            <= bank;
    end
  end

  // Register the memory inputs
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_enable_q  <= 1'b0;
      element_write_q   <= 1'b0;
      element_address_q <= 9'd0;
      line_enable_q     <= 1'b0;
      line_write_q      <= 1'b0;
      line_address_q    <= 9'd0;
    end else begin
      element_enable_q  <= element_write || issue_element;
      element_write_q   <= element_write;
      element_address_q <= element_write ? law_write_address : {zone, element_pick};
      line_enable_q     <= line_write || issue_line;
      line_write_q      <= line_write;
      line_address_q    <= line_write ? law_write_address : {zone, line_pick};
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (law_write_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= 32'd0;
    end else begin
      write_data_q <= law_write_data;
    end
  end

  // Store the element laws and line laws
  sram_1p_512x32 u_element_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (element_enable_q),
    .write       (element_write_q),
    .address     (element_address_q),
    .write_data  (write_data_q),
    .read_data   (element_read_data),
    .bist_enable (bist_enable && bist_select[0]),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_compare(bist_compare && bist_select[0]),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_1p_512x32 u_line_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (line_enable_q),
    .write       (line_write_q),
    .address     (line_address_q),
    .write_data  (write_data_q),
    .read_data   (line_read_data),
    .bist_enable (bist_enable && bist_select[1]),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_compare(bist_compare && bist_select[1]),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // Follow each read to the law bus
  // Read data appears two cycles after the memory inputs, so the word's target, index and bank wait three.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q  <= '0;
      read_target_q <= '0;
      read_bank_q   <= '0;
      read_index_q  <= '0;
    end else begin
      read_valid_q  <= {read_valid_q[2:1], issue_element || issue_line};
      read_target_q <= {read_target_q[2:1], issue_line};
      read_bank_q   <= {read_bank_q[2:1], bank};
      read_index_q  <= {read_index_q[2:1], pick};
    end
  end

  // Drive the law bus
  assign law_valid = read_valid_q[3];
  assign law_target = read_target_q[3];
  assign law_bank = read_bank_q[3];
  assign law_index = read_index_q[3];
  assign law_word = read_target_q[3] ? line_read_data : element_read_data;

  // Report the load and the laws
  assign load_busy = law_write_valid
                     || element_write_q
                     || line_write_q
                     || (element_pending_q != 16'd0)
                     || (line_pending_q != 16'd0)
                     || (|read_valid_q);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      laws_valid_q <= 1'b0;
    end else if (laws_invalidate) begin
      laws_valid_q <= 1'b0;
    end else if (law_packet_committed) begin
      laws_valid_q <= 1'b1;
    end
  end

  assign laws_valid = laws_valid_q;

endmodule
