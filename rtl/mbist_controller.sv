// Memory test controller

module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [10:0] select,
  input  logic        core_idle,

  output logic        mbist_hold,
  output logic        buffer_reset,
  output logic        laws_invalidate,

  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [10:0] fail_map,

  output logic        bist_enable,
  output logic [10:0] bist_select,
  output logic [8:0]  bist_address,
  output logic        bist_value,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic [2:0]  bist_write,
  output logic [2:0]  bist_read,
  output logic [2:0]  bist_compare,
  input  logic [10:0] bist_fail
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] WAIT    = 3'd1;
  localparam logic [2:0] ENTRY   = 3'd2;
  localparam logic [2:0] SETTLE  = 3'd3;
  localparam logic [2:0] MARCH   = 3'd4;
  localparam logic [2:0] DRAIN   = 3'd5;
  localparam logic [2:0] EXIT    = 3'd6;
  localparam logic [2:0] CLEANUP = 3'd7;

  // macro types, one pass each: two-port 512x32, two-port 256x16, single-port 512x32
  localparam logic [1:0] TYPE_LINE = 2'd1;
  localparam logic [1:0] TYPE_LAST = 2'd2;

  logic        request_sync;
  logic        request_previous_q;
  logic        start;
  logic        control_enable;
  logic        control_clk;
  logic [2:0]  state_q;
  logic [2:0]  state_next;
  logic        found_idle;
  logic [10:0] select_q;
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [10:0] fail_map_q;
  logic        hold_q;
  logic        enable_q;
  logic        clear_q;
  logic        buffer_reset_q;
  logic        laws_invalidate_q;
  logic [1:0]  type_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  address_q;
  logic        value_q;
  logic [2:0]  write_q;
  logic [2:0]  read_q;
  logic [2:0]  compare_stage_q;
  logic [2:0]  compare_q;
  logic        expect_stage_q;
  logic        expect_q;
  logic [8:0]  address_last;
  logic        element_down;
  logic        element_two_ops;
  logic        address_end;
  logic        march_last;
  logic        issue;
  logic [1:0]  type_next;
  logic [2:0]  element_next;
  logic        phase_next;
  logic [8:0]  address_next;
  logic        read_next;
  logic        value_next;

  // The request and its previous value reset to 1, so that a reset of either domain alone cannot make an edge.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous_q <= 1'b1;
    end else begin
      request_previous_q <= request_sync;
    end
  end

  // start on the rising edge of the request
  assign start = request_sync && !request_previous_q;

  // gate the controller while no run is pending
  assign control_enable = start || (state_q != IDLE);

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // The hold rises in the very cycle in which the core is found idle, so no trigger or packet can start in it. It is
  // combinational from core_idle, which must therefore not depend on mbist_hold.
  assign found_idle = (state_q == WAIT) && core_idle;

  // sequence the run

  always_comb begin
    case (state_q)
      IDLE:    state_next = start ? WAIT : IDLE;
      WAIT:    state_next = core_idle ? ENTRY : WAIT;
      ENTRY:   state_next = SETTLE;
      SETTLE:  state_next = MARCH;
      MARCH:   state_next = march_last ? DRAIN : MARCH;
      DRAIN:   state_next = EXIT;
      EXIT:    state_next = CLEANUP;
      CLEANUP: state_next = IDLE;
    endcase
  end

  // The select word crosses from tck as a static word. It must not change while the request is high, and it is
  // taken when the run starts, at least two clock cycles after the request rose.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= IDLE;
      select_q          <= '0;
      busy_q            <= 1'b0;
      done_q            <= 1'b0;
      fail_q            <= 1'b0;
      fail_map_q        <= '0;
      hold_q            <= 1'b0;
      enable_q          <= 1'b0;
      clear_q           <= 1'b0;
      buffer_reset_q    <= 1'b0;
      laws_invalidate_q <= 1'b0;
    end else begin
      state_q <= state_next;

      if ((state_q == IDLE) && start) begin
        select_q   <= select;
        busy_q     <= 1'b1;
        done_q     <= 1'b0;
        fail_q     <= 1'b0;
        fail_map_q <= '0;
      end else if (state_q == CLEANUP) begin
        busy_q     <= 1'b0;
        done_q     <= 1'b1;
        fail_q     <= |(bist_fail & select_q);
        fail_map_q <= bist_fail & select_q;
      end

      // hold the core from the idle cycle to the end
      if (found_idle) begin
        hold_q <= 1'b1;
      end else if (state_q == CLEANUP) begin
        hold_q <= 1'b0;
      end

      // change BIST_EN only with one quiet cycle on each side
      if (state_q == ENTRY) begin
        enable_q <= 1'b1;
      end else if (state_q == DRAIN) begin
        enable_q <= 1'b0;
      end

      clear_q           <= found_idle;
      buffer_reset_q    <= (state_q == EXIT);
      laws_invalidate_q <= (state_q == EXIT);
    end
  end

  // March C- elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
  assign address_last    = (type_q == TYPE_LINE) ? 9'd255 : 9'd511;
  assign element_down    = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  assign address_end     = element_down ? (address_q == 9'd0) : (address_q == address_last);
  assign march_last      = (type_q == TYPE_LAST) && (element_q == 3'd5) && address_end;

  // step to the next operation of March C-
  always_comb begin
    type_next    = type_q;
    element_next = element_q;
    phase_next   = 1'b0;
    address_next = address_q;
    if (state_q != MARCH) begin
      type_next    = 2'd0;
      element_next = 3'd0;
      address_next = 9'd0;
    end else if (element_two_ops && !phase_q) begin
      phase_next = 1'b1;
    end else if (!address_end) begin
      address_next = element_down ? (address_q - 9'd1) : (address_q + 9'd1);
    end else if (element_q != 3'd5) begin
      element_next = element_q + 3'd1;
      address_next = ((element_q == 3'd2) || (element_q == 3'd3)) ? address_last : 9'd0;
    end else begin
      type_next    = type_q + 2'd1;
      element_next = 3'd0;
      address_next = 9'd0;
    end
  end

  // decode the operation and its data bit
  assign read_next  = (element_next != 3'd0) && !phase_next;
  assign value_next = read_next ? ((element_next == 3'd2) || (element_next == 3'd4))
                                : ((element_next == 3'd1) || (element_next == 3'd3));
  assign issue      = (state_q == SETTLE) || ((state_q == MARCH) && !march_last);

  // register every macro input
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      type_q    <= '0;
      element_q <= '0;
      phase_q   <= 1'b0;
      address_q <= '0;
      value_q   <= 1'b0;
      write_q   <= '0;
      read_q    <= '0;
    end else begin
      if (issue) begin
        type_q    <= type_next;
        element_q <= element_next;
        phase_q   <= phase_next;
        address_q <= address_next;
        value_q   <= value_next;
      end
      for (int macro_type = 0; macro_type < 3; macro_type++) begin
        write_q[macro_type] <= issue && !read_next && (type_next == 2'(macro_type));
        read_q[macro_type]  <= issue && read_next && (type_next == 2'(macro_type));
      end
    end
  end

  // compare two cycles after the read, when the wrapper has registered the word
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage_q <= '0;
      compare_q       <= '0;
      expect_stage_q  <= 1'b0;
      expect_q        <= 1'b0;
    end else begin
      compare_stage_q <= read_q;
      compare_q       <= compare_stage_q;
      expect_stage_q  <= value_q;
      expect_q        <= expect_stage_q;
    end
  end

  // drive the outputs
  assign mbist_hold      = hold_q || found_idle;
  assign buffer_reset    = buffer_reset_q;
  assign laws_invalidate = laws_invalidate_q;
  assign busy            = busy_q;
  assign done            = done_q;
  assign fail            = fail_q;
  assign fail_map        = fail_map_q;
  assign bist_enable     = enable_q;
  assign bist_select     = select_q;
  assign bist_address    = address_q;
  assign bist_value      = value_q;
  assign bist_expect     = expect_q;
  assign bist_clear      = clear_q;
  assign bist_write      = write_q;
  assign bist_read       = read_q;
  assign bist_compare    = compare_q;

endmodule
