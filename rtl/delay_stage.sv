// Channel delay stage

module delay_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][9:0]  lane_sample,
  input  logic             lane_valid,
  input  logic [1:0]       lane_element,
  input  logic [13:0]      lane_index,
  input  logic             lane_bank,
  input  logic             lane_first,
  input  logic             lane_last,
  input  logic [15:0]      element_enable,

  input  logic             law_valid,
  input  logic             law_bank,
  input  logic             law_target,
  input  logic [3:0]       law_index,
  input  logic [31:0]      law_word,

  output logic [3:0][15:0] sub_sum,
  output logic             sub_valid,
  output logic [13:0]      sub_index,
  output logic             sub_bank,
  output logic             sub_first,
  output logic             sub_last,

  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [8:0]       bist_address,
  input  logic             bist_value,
  input  logic             bist_compare,
  input  logic             bist_expect,
  input  logic             bist_clear,
  input  logic [3:0]       bist_select,
  output logic [3:0]       bist_fail
);

  // The slot information is copied through four registers at most four cycles apart, so the next slot never
  // overwrites it early.
  typedef struct packed {
    logic [13:0] index;
    logic        bank;
    logic        first;
    logic        last;
  } slot_info_t;

  logic             stage_clk;
  logic             stage_activity;
  logic             window_clk;
  logic             window_capture;

  logic [15:0]      window_enable_q;
  logic [15:0]      element_on;

  logic [8:3]       valid_q;
  logic [8:3][1:0]  element_q;
  logic [5:3]       bank_q;
  logic [8:0]       write_address_q;
  logic [3:0][2:0]  busy_count_q;
  logic             sub_valid_q;

  logic [3:0]       copy_strobe;
  slot_info_t       lane_info;
  slot_info_t [3:0] copy_info;

  logic             sum_strobe;

  // Hold the window's enables
  // A register packet may change the enables as soon as the window closes, while its last frames are still in
  // the pipeline, so the enables are taken once at frame 0 and used from there on.
  assign window_capture = lane_valid && lane_first;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_capture),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable_q <= 16'd0;
    end else begin
      window_enable_q <= element_enable;
    end
  end

  assign element_on = window_capture ? element_enable : window_enable_q;

  // Gate the stage control
  assign stage_activity = lane_valid || (|valid_q) || sub_valid_q;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_activity),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // Pipeline the element and bank
  // Index i of valid_q and element_q is the cycle after frame acceptance in which element 0 of the slot is there.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q         <= '0;
      element_q       <= '0;
      bank_q          <= '0;
      write_address_q <= 9'd0;
    end else begin
      valid_q         <= {valid_q[7:3], lane_valid};
      element_q       <= {element_q[7:3], lane_element};
      bank_q          <= {bank_q[4:3], lane_bank};
      write_address_q <= {lane_element, lane_index[6:0]};
    end
  end

  // Count down each running lane
  // A lane stays clocked for six cycles after its last element, until its sum is registered.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid && (|element_on[4 * lane +: 4])) begin
          busy_count_q[lane] <= 3'd6;
        end else if (busy_count_q[lane] != 3'd0) begin
          busy_count_q[lane] <= busy_count_q[lane] - 3'd1;
        end
      end
    end
  end

  // Copy the slot information
  assign lane_info = '{index: lane_index, bank: lane_bank, first: lane_first, last: lane_last};

  assign copy_strobe[0] = lane_valid && (lane_element == 2'd0);
  assign copy_strobe[1] = valid_q[5] && (element_q[5] == 2'd0);
  assign copy_strobe[2] = valid_q[8] && (element_q[8] == 2'd0);
  assign copy_strobe[3] = valid_q[8] && (element_q[8] == 2'd3);

  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    logic       copy_clk;
    slot_info_t info_in;
    slot_info_t info_q;

    if (copy == 0) begin : g_from_lane
      assign info_in = lane_info;
    end else begin : g_from_copy
      assign info_in = copy_info[copy - 1];
    end

    clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (copy_strobe[copy]),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        info_q <= '0;
      end else begin
        info_q <= info_in;
      end
    end

    assign copy_info[copy] = info_q;
  end

  // Flag the finished sums
  assign sum_strobe = copy_strobe[3];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid_q <= 1'b0;
    end else begin
      sub_valid_q <= sum_strobe;
    end
  end

  // Run the four lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] law_load;

    // Decode the law bus
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      for (genvar element = 0; element < 4; element++) begin : g_element
        assign law_load[4 * bank + element] = law_valid
                                              && !law_target
                                              && (law_index == 4'(4 * lane + element))
                                              && (law_bank == 1'(bank));
      end
    end

    delay_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .input_enable    (lane_valid && (|element_on[4 * lane +: 4])),
      .pipeline_enable ((lane_valid && (|element_on[4 * lane +: 4])) || (busy_count_q[lane] != 3'd0)),
      .sum_enable      (sum_strobe && (busy_count_q[lane] != 3'd0)),
      .sample          (lane_sample[lane]),
      .sample_valid    (lane_valid),
      .sample_element  (lane_element),
      .sample_index    (lane_index),
      .sample_bank     (lane_bank),
      .sample_first    (lane_first),
      .element_on      (element_on[4 * lane +: 4]),
      .write_address   (write_address_q),
      .fraction_element(element_q[4]),
      .fraction_bank   (bank_q[4]),
      .weight_element  (element_q[5]),
      .weight_bank     (bank_q[5]),
      .accumulate_first(element_q[7] == 2'd0),
      .law_load        (law_load),
      .law_word        (law_word),
      .sub_sum         (sub_sum[lane]),
      .bist_enable     (bist_enable && bist_select[lane]),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_value      (bist_value),
      .bist_compare    (bist_compare && bist_select[lane]),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[lane])
    );
  end

  // Drive the sums
  assign sub_valid = sub_valid_q;
  assign sub_index = copy_info[3].index;
  assign sub_bank = copy_info[3].bank;
  assign sub_first = copy_info[3].first;
  assign sub_last = copy_info[3].last;

endmodule
