// Spare flop trial bench
`timescale 1ns/1ps

module spare_flop_trial_tb;

  // Chip pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_clk = 1'b0;
  logic [39:0] link_data = '0;
  logic        link_ctl = 1'b0;
  logic        trigger = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_start;
  wire  [5:0]  mux_sel;
  wire         rx_active;
  wire         tdo;

  paut_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .link_clk (link_clk),
    .link_data(link_data),
    .link_ctl (link_ctl),
    .trigger  (trigger),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .trst_n   (trst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .out_clk  (out_clk),
    .out_data (out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .mux_sel  (mux_sel),
    .rx_active(rx_active),
    .tdo      (tdo)
  );

`ifndef TRIAL_FLOP
  initial $fatal(1, "TRIAL_FLOP names no flop of the netlist");
`else

  localparam real CLK_PERIOD_NS = 8.70;
  localparam real LINK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RUN_CYCLES = 120;
  localparam int HOLD_CYCLES = 6;

  // The trial flop's own pins
  wire flop_q = `TRIAL_FLOP.Q;
  wire flop_reset_n = `TRIAL_FLOP.RESET_B;

  int errors = 0;
  int held = 0;
  int toggles = 0;
  int releases = 0;
  int released_edges = 0;
  logic previous_q = 1'bx;
  logic previous_reset_n = 1'bx;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endfunction

  // Run the clocks at odd offsets so that their edges never meet
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #0.913;
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end
  initial begin
    #1.777;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Count the clock edges since the reset pin was released. The core reset's synchronizer lets go after two.
  always @(posedge clk) released_edges <= rst_n ? released_edges + 1 : 0;

  // Sample the flop in the middle of each core cycle, after the rising edge that clocks it
  always @(negedge clk) begin
    if (!rst_n) begin
      assert (flop_reset_n === 1'b0)
        else fail($sformatf("core reset asserted at the pin but the flop's reset pin is %b", flop_reset_n));
    end
    if (rst_n && released_edges > 3) begin
      assert (flop_reset_n === 1'b1)
        else fail($sformatf("core reset released %0d edges ago but the flop's reset pin is %b", released_edges,
                            flop_reset_n));
    end
    if (flop_reset_n === 1'b0) begin
      held++;
      assert (flop_q === 1'b0)
        else fail($sformatf("flop in reset but Q is %b", flop_q));
    end else if (flop_reset_n === 1'b1 && previous_reset_n === 1'b0) begin
      releases++;
      assert (!$isunknown(flop_q))
        else fail($sformatf("Q is %b in the first cycle after the reset's release", flop_q));
    end else if (flop_reset_n === 1'b1 && previous_reset_n === 1'b1) begin
      assert (flop_q === ~previous_q && !$isunknown(flop_q))
        else fail($sformatf("Q is %b after %b, no toggle on this clock edge", flop_q, previous_q));
      if (flop_q === ~previous_q) begin
        toggles++;
      end
    end else begin
      fail($sformatf("the flop's reset pin is %b", flop_reset_n));
    end
    previous_q = flop_q;
    previous_reset_n = flop_reset_n;
  end

  // Hold the core in reset, release it, assert it again in mid-run between edges, and release it once more
  initial begin
    repeat (HOLD_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 3.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 3.0);
    $display("spare flop trial: %0d toggles, core reset asserted again at %0.1f ns", toggles, $realtime);
    rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 3.0);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1.0;

    // Judge the counts: two holds, two releases, and a toggle at nearly every edge after each release
    $display("spare flop trial: %0d cycles held in reset, %0d releases, %0d toggles, %0d errors", held, releases,
             toggles, errors);
    assert (held >= 2 * HOLD_CYCLES && releases == 2 && toggles >= 2 * (RUN_CYCLES - 4))
      else fail("too few held cycles, releases or toggles");
    if (errors == 0) begin
      $display("SPARE FLOP TRIAL PASS");
    end else begin
      $display("SPARE FLOP TRIAL FAIL");
    end
    $finish;
  end
`endif

endmodule
