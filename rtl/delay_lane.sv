// Channel delay lane

module delay_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        input_enable,
  input  logic        pipeline_enable,
  input  logic        sum_enable,

  input  logic [9:0]  sample,
  input  logic        sample_valid,
  input  logic [1:0]  sample_element,
  input  logic [13:0] sample_index,
  input  logic        sample_bank,
  input  logic        sample_first,
  input  logic [3:0]  element_on,
  input  logic [8:0]  write_address,

  input  logic [1:0]  fraction_element,
  input  logic        fraction_bank,
  input  logic [1:0]  weight_element,
  input  logic        weight_bank,
  input  logic        accumulate_first,

  input  logic [7:0]  law_load,
  input  logic [31:0] law_word,

  output logic [15:0] sub_sum,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_value,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic                      lane_clk;
  logic                      lane_activity;
  logic                      read_pending;
  logic                      input_clk;
  logic                      pipeline_clk;
  logic                      sum_clk;

  logic [1:0][3:0][6:0]      law_delay;
  logic [1:0][3:0][2:0]      law_fraction;
  logic [1:0][3:0][11:0]     law_weight;

  logic [6:0]                element_delay;
  logic [6:0]                read_offset;
  logic                      before_delay;
  logic                      element_active;

  logic [3:0][9:0]           previous_q;
  logic [19:0]               write_data_q;
  logic [8:0]                read_address_q;
  logic                      masked_access_q;
  logic                      write_enable_q;
  logic                      read_enable_q;
  logic [31:0]               read_data;

  logic                      masked_wait_q;
  logic                      masked_read_q;
  logic [2:0]                fraction_q;

  logic signed [9:0]         newer_sample;
  logic signed [9:0]         older_sample;
  logic signed [10:0]        sample_difference;
  logic signed [14:0]        fraction_product;
  logic signed [12:0]        interpolated;
  logic signed [12:0]        interpolated_q;
  logic signed [11:0]        weight_q;

  logic signed [19:0]        partial_low_q;
  logic signed [18:0]        partial_high_q;
  logic signed [26:0]        product;
  logic signed [26:0]        accumulator_q;
  logic [15:0]               sub_sum_q;

  // Gate the whole lane
  // The lane's own gates and its memory sit behind this one, so that a stopped lane draws nothing from the clock
  // tree. It stays open for every memory access, read in flight and test step.
  assign lane_activity = (|law_load)
                         || input_enable
                         || pipeline_enable
                         || sum_enable
                         || write_enable_q
                         || read_enable_q
                         || read_pending
                         || bist_enable
                         || bist_compare
                         || bist_clear;

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_activity),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Hold the laws of both banks
  // Each element of each bank has its own clock gate, opened by the law bus for one word. A delay of 0 is stored as 1.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar element = 0; element < 4; element++) begin : g_element
      logic        law_clk;
      logic [6:0]  stored_delay_q;
      logic [2:0]  stored_fraction_q;
      logic [11:0] stored_weight_q;

      clock_gate u_law_gate (
        .clk        (lane_clk),
        .enable     (law_load[4 * bank + element]),
        .test_enable(scan_en),
        .gated_clk  (law_clk)
      );

      always_ff @(posedge law_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_delay_q    <= 7'd0;
          stored_fraction_q <= 3'd0;
          stored_weight_q   <= 12'd0;
        end else begin
          stored_delay_q    <= (law_word[6:0] == 7'd0) ? 7'd1 : law_word[6:0];
          stored_fraction_q <= law_word[9:7];
          stored_weight_q   <= law_word[21:10];
        end
      end

      assign law_delay[bank][element] = stored_delay_q;
      assign law_fraction[bank][element] = stored_fraction_q;
      assign law_weight[bank][element] = stored_weight_q;
    end
  end

  // Form the read address
  // This subtract and select must stay in one cycle, because the slot gives each memory port one access per cycle.
  assign element_delay = law_delay[sample_bank][sample_element];
  assign read_offset = sample_index[6:0] - element_delay;
  assign before_delay = (sample_index[13:7] == 7'd0) && (sample_index[6:0] < element_delay);
  assign element_active = element_on[sample_element];

  // Register the memory inputs
  // The four entries of previous_q shift once per element, so entry 0 always holds the element's sample of the
  // previous frame. Frame 0 of a window writes zero in its place.
  clock_gate u_input_gate (
    .clk        (lane_clk),
    .enable     (input_enable),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q      <= '0;
      write_data_q    <= 20'd0;
      read_address_q  <= 9'd0;
      masked_access_q <= 1'b0;
    end else begin
      previous_q      <= {sample, previous_q[3:1]};
      write_data_q    <= {(sample_first ? 10'd0 : previous_q[0]), sample};
      read_address_q  <= {sample_element, read_offset};
      masked_access_q <= before_delay || !element_active;
    end
  end

  // Gate the lane pipeline
  clock_gate u_pipeline_gate (
    .clk        (lane_clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // Enable the memory ports
  // Reads that the weight would discard are skipped.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
    end else begin
      write_enable_q <= sample_valid && element_active;
      read_enable_q  <= sample_valid && element_active && !before_delay;
    end
  end

  // Store sample pairs
  sram_2p_512x32 u_ram (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable_q),
    .write_address(write_address),
    .write_data   ({6'd0, write_data_q[19:10], 6'd0, write_data_q[9:0]}),
    .read_enable  (read_enable_q),
    .read_address (read_address_q),
    .read_data    (read_data),
    .read_pending (read_pending),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // Follow the read through the memory
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      masked_wait_q <= 1'b0;
      masked_read_q <= 1'b0;
      fraction_q    <= 3'd0;
    end else begin
      masked_wait_q <= masked_access_q;
      masked_read_q <= masked_wait_q;
      fraction_q    <= law_fraction[fraction_bank][fraction_element];
    end
  end

  // Interpolate between the pair
  // (8 - f) * x[n-d] + f * x[n-d-1] is formed as 8 * x[n-d] + f * (x[n-d-1] - x[n-d]).
  assign newer_sample = read_data[9:0];
  assign older_sample = read_data[25:16];
  assign sample_difference = older_sample - newer_sample;
  assign fraction_product = $signed({1'b0, fraction_q}) * sample_difference;
  assign interpolated = 13'($signed({newer_sample, 3'b000}) + fraction_product);

  // Select the weight
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolated_q <= 13'sd0;
      weight_q       <= 12'sd0;
    end else begin
      interpolated_q <= interpolated;
      weight_q       <= masked_read_q ? 12'sd0 : law_weight[weight_bank][weight_element];
    end
  end

  // Multiply, first cycle
  // The weight is split into an unsigned low half and a signed high half, whose partial products are registered.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_q  <= 20'sd0;
      partial_high_q <= 19'sd0;
    end else begin
      partial_low_q  <= interpolated_q * $signed({1'b0, weight_q[5:0]});
      partial_high_q <= interpolated_q * $signed(weight_q[11:6]);
    end
  end

  // Accumulate the slot
  assign product = 27'(partial_low_q) + (27'(partial_high_q) <<< 6);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= 27'sd0;
    end else if (accumulate_first) begin
      accumulator_q <= product;
    end else begin
      accumulator_q <= accumulator_q + product;
    end
  end

  // Scale the sum by 2^-11
  clock_gate u_sum_gate (
    .clk        (lane_clk),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_sum_q <= 16'd0;
    end else begin
      sub_sum_q <= accumulator_q[26:11];
    end
  end

  assign sub_sum = sub_sum_q;

endmodule
