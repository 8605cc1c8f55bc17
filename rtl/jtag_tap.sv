// JTAG test access port

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        scan_en,
  output logic        tdo,

  output logic        mbist_request,
  output logic [10:0] mbist_select,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [10:0] mbist_fail_map,

  output logic        read_request,
  output logic [2:0]  read_number,
  input  logic        read_acknowledge,
  input  logic [2:0]  snapshot_number,
  input  logic [29:0] snapshot_value
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [3:0]  CONFIG_READ  = 4'hA;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C2B001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  instruction_q;
  logic [33:0] dr_shift_q;
  logic [33:0] dr_capture;
  logic [33:0] dr_shifted;
  logic        dr_enable;
  logic        dr_clk;
  logic        control_update;
  logic        control_enable;
  logic        control_clk;
  logic        request_q;
  logic [10:0] select_q;
  logic        tdo_q;
  logic        busy_sync;
  logic        done_sync;
  logic        done_delay_q;
  logic        fail_sync;
  logic [10:0] fail_map_sync;
  logic        read_update;
  logic        request_enable;
  logic        request_clk;
  logic        read_request_q;
  logic [2:0]  read_number_q;
  logic        acknowledge_sync;
  logic        read_ready;

  // follow the IEEE 1149.1 state diagram
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q    <= 4'b0001;
      instruction_q <= IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        instruction_q <= IDCODE;
      end else if (state_q == UPDATE_IR) begin
        instruction_q <= ir_shift_q;
      end
    end
  end

  // select the capture value
  always_comb begin
    case (instruction_q)
      IDCODE:       dr_capture = {2'd0, IDCODE_VALUE};
      MBIST_CTRL:   dr_capture = {22'd0, select_q, request_q};
      MBIST_STATUS: dr_capture = {20'd0, fail_map_sync, fail_sync, done_delay_q, busy_sync};
      CONFIG_READ:  dr_capture = read_ready ? {snapshot_value, 1'b1, snapshot_number} : 34'd0;
      default:      dr_capture = 34'd0;
    endcase
  end

  // enter tdi at the selected register's last bit
  always_comb begin
    dr_shifted = {1'b0, dr_shift_q[33:1]};
    case (instruction_q)
      IDCODE:       dr_shifted[31] = tdi;
      MBIST_CTRL:   dr_shifted[11] = tdi;
      MBIST_STATUS: dr_shifted[13] = tdi;
      CONFIG_READ:  dr_shifted[33] = tdi;
      default:      dr_shifted[0] = tdi;
    endcase
  end

  // share one shift register among the data registers
  assign dr_enable = (state_q == CAPTURE_DR) || (state_q == SHIFT_DR);

  clock_gate u_dr_gate (
    .clk        (tck),
    .enable     (dr_enable),
    .test_enable(scan_en),
    .gated_clk  (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else begin
      dr_shift_q <= dr_shifted;
    end
  end

  // update the memory test request
  assign control_update = (state_q == UPDATE_DR) && (instruction_q == MBIST_CTRL);
  assign control_enable = (state_q == TEST_LOGIC_RESET) || control_update;

  clock_gate u_control_gate (
    .clk        (tck),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // The update repeats the gate's condition, so that tck running while scan_en holds the gate open sets no request.
  always_ff @(posedge control_clk or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
      select_q  <= '0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      request_q <= 1'b0;
    end else if (control_update) begin
      request_q <= dr_shift_q[0];
      select_q  <= dr_shift_q[11:1];
    end
  end

  assign mbist_request = request_q;
  assign mbist_select  = select_q;

  // The status bits are synchronized one by one. They are static while they are read, because the fail bits change
  // only in the clock cycle in which done rises or falls.
  sync_2ff u_busy_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (mbist_busy),
    .q    (busy_sync)
  );

  sync_2ff u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (mbist_done),
    .q    (done_sync)
  );

  sync_2ff u_fail_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (mbist_fail),
    .q    (fail_sync)
  );

  for (genvar sram = 0; sram < 11; sram++) begin : g_fail_sync
    sync_2ff u_sync (
      .clk  (tck),
      .rst_n(trst_n),
      .d    (mbist_fail_map[sram]),
      .q    (fail_map_sync[sram])
    );
  end

  // Delay done by one more tck cycle, so that a capture that sees done set also sees the fail bits set with it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_delay_q <= 1'b0;
    end else begin
      done_delay_q <= done_sync;
    end
  end

  // update the read-back request
  assign read_update = (state_q == UPDATE_DR) && (instruction_q == CONFIG_READ);
  assign request_enable = (state_q == TEST_LOGIC_RESET) || read_update;

  clock_gate u_request_gate (
    .clk        (tck),
    .enable     (request_enable),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  // The request is a toggle, which the core answers by copying it into its acknowledge.
  always_ff @(posedge request_clk or negedge trst_n) begin
    if (!trst_n) begin
      read_request_q <= 1'b0;
      read_number_q  <= 3'd0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      read_request_q <= 1'b0;
      read_number_q  <= 3'd0;
    end else if (read_update) begin
      read_request_q <= !read_request_q;
      read_number_q  <= dr_shift_q[2:0];
    end
  end

  assign read_request = read_request_q;
  assign read_number  = read_number_q;

  // The snapshot is whole once the synchronized acknowledge equals the request, since it loads with the acknowledge.
  sync_2ff u_acknowledge_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (read_acknowledge),
    .q    (acknowledge_sync)
  );

  assign read_ready = acknowledge_sync == read_request_q;

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
