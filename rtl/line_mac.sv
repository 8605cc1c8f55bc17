// Receive line multiply-accumulate

module line_mac (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pipeline_enable,
  input  logic             output_enable,

  input  logic             request_valid,
  input  logic [13:0]      request_index,
  input  logic             request_bank,
  input  logic [1:0]       request_subaperture,
  input  logic [3:0]       subaperture_on,
  output logic             read_request,
  output logic [7:0]       read_address,

  input  logic             weight_bank,
  input  logic [1:0]       weight_subaperture,
  input  logic [3:0][15:0] read_sums,
  input  logic [1:0]       sum_subaperture,
  input  logic             accumulate_first,

  input  logic [7:0]       law_load,
  input  logic [31:0]      law_word,

  output logic [17:0]      line_sample
);

  logic                  line_clk;
  logic                  line_activity;
  logic                  pipeline_clk;
  logic                  output_clk;

  logic [1:0][3:0][7:0]  law_delay;
  logic [1:0][3:0][11:0] law_weight;

  logic [7:0]            line_delay;
  logic                  before_delay;
  logic                  masked;

  logic                  masked_access_q;
  logic                  masked_weight_q;
  logic signed [11:0]    weight_q;

  logic signed [15:0]    sum;
  logic signed [22:0]    partial_low_q;
  logic signed [21:0]    partial_high_q;
  logic signed [29:0]    product;
  logic signed [29:0]    accumulated;
  logic signed [29:0]    accumulator_q;
  logic [17:0]           line_sample_q;

  // Gate the whole line
  // The line's own gates sit behind this one, so that a stopped line draws nothing from the clock tree.
  assign line_activity = (|law_load) || pipeline_enable || output_enable;

  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (line_activity),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  // Hold the laws of both banks
  // Each sub-aperture of each bank has its own clock gate, opened by the law bus for one word. A delay of 0 is stored
  // as 1.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar subaperture = 0; subaperture < 4; subaperture++) begin : g_subaperture
      logic        law_clk;
      logic [7:0]  stored_delay_q;
      logic [11:0] stored_weight_q;

      clock_gate u_law_gate (
        .clk        (line_clk),
        .enable     (law_load[4 * bank + subaperture]),
        .test_enable(scan_en),
        .gated_clk  (law_clk)
      );

      always_ff @(posedge law_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_delay_q  <= 8'd0;
          stored_weight_q <= 12'd0;
        end else begin
          stored_delay_q  <= (law_word[7:0] == 8'd0) ? 8'd1 : law_word[7:0];
          stored_weight_q <= law_word[19:8];
        end
      end

      assign law_delay[bank][subaperture] = stored_delay_q;
      assign law_weight[bank][subaperture] = stored_weight_q;
    end
  end

  // Form the read address
  assign line_delay = law_delay[request_bank][request_subaperture];
  assign before_delay = (request_index[13:8] == 6'd0) && (request_index[7:0] < line_delay);
  assign masked = before_delay || !subaperture_on[request_subaperture];
  assign read_request = request_valid && !masked;
  assign read_address = request_index[7:0] - line_delay;

  // Gate the line pipeline
  clock_gate u_pipeline_gate (
    .clk        (line_clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // Select the weight
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      masked_access_q <= 1'b0;
      masked_weight_q <= 1'b0;
      weight_q        <= 12'sd0;
    end else begin
      masked_access_q <= masked;
      masked_weight_q <= masked_access_q;
      weight_q        <= masked_weight_q ? 12'sd0 : law_weight[weight_bank][weight_subaperture];
    end
  end

  // Multiply, first cycle
  // The weight is split into an unsigned low half and a signed high half, whose partial products are registered.
  assign sum = read_sums[sum_subaperture];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_q  <= 23'sd0;
      partial_high_q <= 22'sd0;
    end else begin
      partial_low_q  <= sum * $signed({1'b0, weight_q[5:0]});
      partial_high_q <= sum * $signed(weight_q[11:6]);
    end
  end

  // Accumulate the slot
  assign product = 30'(partial_low_q) + (30'(partial_high_q) <<< 6);
  assign accumulated = accumulate_first ? product : accumulator_q + product;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= 30'sd0;
    end else begin
      accumulator_q <= accumulated;
    end
  end

  // Scale the line sample by 2^-11
  // The fourth term goes straight into the output register, which saves a cycle of the latency budget.
  clock_gate u_output_gate (
    .clk        (line_clk),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_sample_q <= 18'd0;
    end else begin
      line_sample_q <= accumulated[28:11];
    end
  end

  assign line_sample = line_sample_q;

endmodule
