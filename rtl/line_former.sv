// Receive line former

module line_former #(
  parameter int NUM_LINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [3:0][15:0]               sub_sum,
  input  logic                           sub_valid,
  input  logic [13:0]                    sub_index,
  input  logic                           sub_bank,
  input  logic                           sub_first,
  input  logic                           sub_last,
  input  logic [15:0]                    element_enable,
  input  logic [3:0]                     line_enable,

  input  logic                           law_valid,
  input  logic                           law_bank,
  input  logic                           law_target,
  input  logic [3:0]                     law_index,
  input  logic [31:0]                    law_word,

  output logic [NUM_LINES-1:0][17:0]     line_sample,
  output logic                           line_valid,
  output logic [13:0]                    line_index,
  output logic                           line_first,
  output logic                           line_last,

  input  logic                           bist_enable,
  input  logic                           bist_write,
  input  logic                           bist_read,
  input  logic [7:0]                     bist_address,
  input  logic                           bist_value,
  input  logic                           bist_compare,
  input  logic                           bist_expect,
  input  logic                           bist_clear,
  input  logic [3:0]                     bist_select,
  output logic [3:0]                     bist_fail
);

  typedef struct packed {
    logic [13:0] index;
    logic        first;
    logic        last;
  } slot_info_t;

  logic             window_clk;
  logic             window_capture;
  logic [7:0]       live_enable;
  logic [7:0]       window_enable_q;
  logic [3:0]       subaperture_on;
  logic [3:0]       line_on;

  logic             stage_clk;
  logic             stage_activity;

  logic             run_q;
  logic [1:0]       phase_q;
  logic             request_valid;
  logic [1:0]       request_phase;

  logic             access_valid_q;
  logic [1:0]       access_phase_q;
  logic             access_bank_q;
  logic             weight_valid_q;
  logic [1:0]       weight_phase_q;
  logic             weight_bank_q;
  logic             sum_valid_q;
  logic [1:0]       sum_phase_q;
  logic             accumulate_valid_q;
  logic [1:0]       accumulate_phase_q;
  logic             line_valid_q;
  logic             output_strobe;

  logic [3:0]       write_enable_q;
  logic [7:0]       write_address_q;
  logic [3:0]       read_enable_q;
  logic [3:0][7:0]  read_address_q;
  logic [3:0][15:0] read_sums;

  logic [3:0]       line_request;
  logic [3:0][7:0]  line_address;
  logic [3:0][2:0]  busy_count_q;

  logic             copy_strobe;
  logic             copy_clk;
  logic             line_info_clk;
  slot_info_t       slot_info_q;
  slot_info_t       line_info_q;

  // Hold the window's enables
  // A register packet may change the enables as soon as the window closes, while its last frames are still in
  // the pipeline, so the enables are taken once at frame 0 and used from there on. Lines at or above NUM_LINES are
  // never enabled.
  assign window_capture = sub_valid && sub_first;

  for (genvar subaperture = 0; subaperture < 4; subaperture++) begin : g_subaperture_live
    assign live_enable[subaperture] = |element_enable[4 * subaperture +: 4];
  end

  for (genvar line = 0; line < 4; line++) begin : g_line_live
    if (line < NUM_LINES) begin : g_built
      assign live_enable[4 + line] = line_enable[line];
    end else begin : g_absent
      assign live_enable[4 + line] = 1'b0;
    end
  end

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_capture),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable_q <= 8'd0;
    end else begin
      window_enable_q <= live_enable;
    end
  end

  assign subaperture_on = window_capture ? live_enable[3:0] : window_enable_q[3:0];
  assign line_on = window_capture ? live_enable[7:4] : window_enable_q[7:4];

  // Gate the stage control
  assign stage_activity = sub_valid
                          || run_q
                          || access_valid_q
                          || weight_valid_q
                          || sum_valid_q
                          || accumulate_valid_q
                          || line_valid_q;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_activity),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // Step through the reads
  // The delay stage holds the sums and their slot for four cycles, so phase q reads them directly.
  assign request_valid = sub_valid || run_q;
  assign request_phase = sub_valid ? 2'd0 : phase_q;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      phase_q <= 2'd0;
    end else if (sub_valid) begin
      run_q   <= 1'b1;
      phase_q <= 2'd1;
    end else begin
      run_q   <= run_q && (phase_q != 2'd3);
      phase_q <= phase_q + 2'd1;
    end
  end

  // Pipeline the phase and bank
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q     <= 1'b0;
      access_phase_q     <= 2'd0;
      access_bank_q      <= 1'b0;
      weight_valid_q     <= 1'b0;
      weight_phase_q     <= 2'd0;
      weight_bank_q      <= 1'b0;
      sum_valid_q        <= 1'b0;
      sum_phase_q        <= 2'd0;
      accumulate_valid_q <= 1'b0;
      accumulate_phase_q <= 2'd0;
      line_valid_q       <= 1'b0;
    end else begin
      access_valid_q     <= request_valid;
      access_phase_q     <= request_phase;
      access_bank_q      <= sub_bank;
      weight_valid_q     <= access_valid_q;
      weight_phase_q     <= access_phase_q;
      weight_bank_q      <= access_bank_q;
      sum_valid_q        <= weight_valid_q;
      sum_phase_q        <= weight_phase_q;
      accumulate_valid_q <= sum_valid_q;
      accumulate_phase_q <= sum_phase_q;
      line_valid_q       <= output_strobe;
    end
  end

  assign output_strobe = accumulate_valid_q && (accumulate_phase_q == 2'd3);

  // Register the memory inputs
  // Line l reads memory k in phase (l + k) mod 4, so memory k serves line (q - k) mod 4 in phase q. The write data
  // comes straight from the sum registers of the delay stage, which hold for the whole slot.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q  <= 4'd0;
      write_address_q <= 8'd0;
      read_enable_q   <= 4'd0;
    end else begin
      write_enable_q  <= {4{sub_valid}} & subaperture_on;
      write_address_q <= sub_index[7:0];
      for (int memory = 0; memory < 4; memory++) begin
        read_enable_q[memory] <= line_request[2'(request_phase - 2'(memory))];
      end
    end
  end

  // Load each read address only with its read
  // A memory that no enabled line reads in this phase keeps its address, so the register and the memory's address
  // pins stay still.
  for (genvar memory = 0; memory < 4; memory++) begin : g_address
    logic       address_clk;
    logic [7:0] address_q;

    clock_gate u_address_gate (
      .clk        (stage_clk),
      .enable     (line_request[2'(request_phase - 2'(memory))]),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q <= 8'd0;
      end else begin
        address_q <= line_address[2'(request_phase - 2'(memory))];
      end
    end

    assign read_address_q[memory] = address_q;
  end

  // Store the sub-aperture sums
  for (genvar memory = 0; memory < 4; memory++) begin : g_sum
    sram_2p_256x16 u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable_q[memory]),
      .write_address(write_address_q),
      .write_data   (sub_sum[memory]),
      .read_enable  (read_enable_q[memory]),
      .read_address (read_address_q[memory]),
      .read_data    (read_sums[memory]),
      .bist_enable  (bist_enable && bist_select[memory]),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_value   (bist_value),
      .bist_compare (bist_compare && bist_select[memory]),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[memory])
    );
  end

  // Count down each running line
  // A line stays clocked for four cycles after its last read request, until its sample is registered.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count_q <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        if (request_valid && line_on[line]) begin
          busy_count_q[line] <= 3'd4;
        end else if (busy_count_q[line] != 3'd0) begin
          busy_count_q[line] <= busy_count_q[line] - 3'd1;
        end
      end
    end
  end

  // Run the line MACs
  for (genvar line = 0; line < 4; line++) begin : g_line
    if (line < NUM_LINES) begin : g_built
      logic [7:0] law_load;

      // Decode the law bus
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar subaperture = 0; subaperture < 4; subaperture++) begin : g_subaperture
          assign law_load[4 * bank + subaperture] = law_valid
                                                    && law_target
                                                    && (law_index == 4'(4 * line + subaperture))
                                                    && (law_bank == 1'(bank));
        end
      end

      line_mac u_mac (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .pipeline_enable    ((request_valid && line_on[line]) || (busy_count_q[line] != 3'd0)),
        .output_enable      (output_strobe && (busy_count_q[line] != 3'd0)),
        .request_valid      (request_valid && line_on[line]),
        .request_index      (sub_index),
        .request_bank       (sub_bank),
        .request_subaperture(2'(request_phase - 2'(line))),
        .subaperture_on     (subaperture_on),
        .read_request       (line_request[line]),
        .read_address       (line_address[line]),
        .weight_bank        (weight_bank_q),
        .weight_subaperture (2'(weight_phase_q - 2'(line))),
        .read_sums          (read_sums),
        .sum_subaperture    (2'(sum_phase_q - 2'(line))),
        .accumulate_first   (accumulate_phase_q == 2'd0),
        .law_load           (law_load),
        .law_word           (law_word),
        .line_sample        (line_sample[line])
      );
    end else begin : g_absent
      assign line_request[line] = 1'b0;
      assign line_address[line] = 8'd0;
    end
  end

  // Copy the slot information
  // The slot is taken in the last read phase, while the delay stage still holds it, and again with the sample.
  assign copy_strobe = request_valid && (request_phase == 2'd3);

  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy_strobe),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_info_q <= '0;
    end else begin
      slot_info_q <= '{index: sub_index, first: sub_first, last: sub_last};
    end
  end

  clock_gate u_line_info_gate (
    .clk        (clk),
    .enable     (output_strobe),
    .test_enable(scan_en),
    .gated_clk  (line_info_clk)
  );

  always_ff @(posedge line_info_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_info_q <= '0;
    end else begin
      line_info_q <= slot_info_q;
    end
  end

  assign line_valid = line_valid_q;
  assign line_index = line_info_q.index;
  assign line_first = line_info_q.first;
  assign line_last = line_info_q.last;

endmodule
