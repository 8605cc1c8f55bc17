// Output byte link

module output_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_available,
  input  logic [31:0] word,
  input  logic        word_start,
  output logic        word_take,

  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_start,
  output logic        link_idle
);

  logic        out_clk_q;
  logic        rising_next;
  logic        link_clk_gated;
  logic        link_activity;

  logic [31:0] hold_word_q;
  logic        hold_valid_q;
  logic        hold_start_q;
  logic [1:0]  byte_index_q;
  logic [7:0]  out_data_q;
  logic        out_valid_q;
  logic        out_start_q;

  // Divide the core clock by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk_q <= 1'b0;
    end else begin
      out_clk_q <= !out_clk_q;
    end
  end

  // Mark the cycles that end in a rising out_clk
  assign rising_next = !out_clk_q;

  // Gate the serializer
  assign link_activity = word_available || hold_valid_q || out_valid_q;

  clock_gate u_link_gate (
    .clk(clk),
    .enable(link_activity),
    .test_enable(scan_en),
    .gated_clk(link_clk_gated)
  );

  // Take the next word while its last byte goes out
  assign word_take = word_available && (!hold_valid_q || (rising_next && (byte_index_q == 2'd3)));

  always_ff @(posedge link_clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      hold_word_q  <= 32'd0;
      hold_valid_q <= 1'b0;
      hold_start_q <= 1'b0;
      byte_index_q <= 2'd0;
    end else if (word_take) begin
      hold_word_q  <= word;
      hold_valid_q <= 1'b1;
      hold_start_q <= word_start;
      byte_index_q <= 2'd0;
    end else if (rising_next && hold_valid_q) begin
      hold_valid_q <= (byte_index_q != 2'd3);
      byte_index_q <= byte_index_q + 2'd1;
    end
  end

  // Launch a byte with each rising out_clk, least significant first
  always_ff @(posedge link_clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q  <= 8'd0;
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
    end else if (rising_next) begin
      out_data_q  <= hold_valid_q ? hold_word_q[8*byte_index_q +: 8] : 8'd0;
      out_valid_q <= hold_valid_q;
      out_start_q <= hold_valid_q && hold_start_q && (byte_index_q == 2'd0);
    end
  end

  assign out_clk = out_clk_q;
  assign out_data = out_data_q;
  assign out_valid = out_valid_q;
  assign out_start = out_start_q;
  assign link_idle = !hold_valid_q && !out_valid_q;

endmodule
