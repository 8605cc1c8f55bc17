// Netlist read-back bench
`timescale 1ns/1ps

module readback_tb;

  // Chip pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_clk = 1'b0;
  logic [39:0] link_data = '0;
  logic        link_ctl = 1'b0;
  logic        trigger = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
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

  localparam real CLK_PERIOD_NS = 8.70;
  localparam real LINK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam logic [3:0] CONFIG_READ = 4'hA;
  localparam int READ_BITS = 34;
  localparam string REGISTER_NAMES [8] = '{"CONTROL", "ENABLES", "WINDOW", "APERTURE", "THRESHOLD", "GATE", "BLANK",
                                           "ENVELOPE"};

  int errors = 0;
  logic [29:0] expected [8];

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  `include "jtag_access.svh"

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

  // Send one link beat, each half a quarter period after the edge before the one that samples it
  task automatic send_beat(input logic [79:0] data, input logic start, input logic kind);
    @(negedge link_clk);
    #(LINK_PERIOD_NS / 4.0);
    link_data = data[39:0];
    link_ctl = start;
    @(posedge link_clk);
    #(LINK_PERIOD_NS / 4.0);
    link_data = data[79:40];
    link_ctl = kind;
  endtask

  // Send a register packet of up to eight words, then idle beats until its commit has ended
  task automatic send_registers(input int address, input logic [31:0] words [], input int count);
    logic [79:0] beat;
    beat = '0;
    beat[10:8] = 3'(count - 1);
    beat[24:16] = 9'(address);
    send_beat(beat, 1'b1, 1'b1);
    for (int index = 0; index < count; index += 2) begin
      beat = '0;
      beat[31:0] = words[index];
      if (index + 1 < count) beat[71:40] = words[index + 1];
      send_beat(beat, 1'b0, 1'b0);
    end
    repeat (30) send_beat('0, 1'b0, 1'b0);
  endtask

  // Run one CONFIG_READ scan from Run-Test/Idle and return to it
  // Run-Test/Idle, Select-DR-Scan and Capture-DR put three tck cycles between one request and the next capture.
  task automatic read_scan(input logic [2:0] number, output logic [33:0] captured);
    logic [33:0] data;
    logic unused;
    data = 34'(number);
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < READ_BITS; index++) begin
      tap_step(index == READ_BITS - 1, data[index], captured[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Read all eight registers and compare them
  task automatic read_registers(input string label);
    logic [33:0] captured;
    tap_instruction(CONFIG_READ);
    read_scan(3'd0, captured);
    for (int number = 0; number < 8; number++) begin
      read_scan(3'((number + 1) % 8), captured);
      if (captured[3] !== 1'b1 || captured[2:0] !== 3'(number) || captured[33:4] !== expected[number]) begin
        fail($sformatf("%s: %s read ready %b, number %0d, value %h, expected ready 1, number %0d, value %h", label,
                       REGISTER_NAMES[number], captured[3], captured[2:0], captured[33:4], number, expected[number]));
      end
    end
    $display("readback: %s: eight registers read", label);
  endtask

  initial begin : read_back
    logic [31:0] words [];

    // Reset the core and the TAP
    #5.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(20.0 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(20.0 * CLK_PERIOD_NS);

    // Read the reset values
    check_idcode();
    foreach (expected[number]) expected[number] = '0;
    read_registers("after reset");

    // Write every register in two packets
    // WINDOW asks for two quads, which reads as four, and every word sets bits that the register does not keep.
    words = new[4];
    words[0] = 32'hFFFF_FFFF;
    words[1] = 32'hFFF5_A5A5;
    words[2] = 32'hFFFF_8207;
    words[3] = 32'hC0C0_2A15;
    send_registers(0, words, 4);
    words[0] = 32'hFFF2_3456;
    words[1] = 32'hFFFF_FFFF;
    words[2] = 32'h1234_5678;
    words[3] = 32'hFFFF_FFF9;
    send_registers(4, words, 4);
    expected[0] = 30'h1;
    expected[1] = 30'h5_A5A5;
    expected[2] = 30'h407;
    expected[3] = 30'h2A15;
    expected[4] = 30'h2_3456;
    expected[5] = 30'h3FFF_3FFF;
    expected[6] = 30'h1678;
    expected[7] = 30'h9;
    $display("readback: register packets sent");
    read_registers("after register packets");

    // Rewrite with other values
    words = new[8];
    foreach (words[index]) words[index] = 32'h0A5C_3E61 * 32'(index + 3);
    send_registers(0, words, 8);
    foreach (words[index]) expected[index] = 30'h0;
    expected[0] = {29'h0, words[0][0]};
    expected[1] = {10'h0, words[1][19:0]};
    expected[2] = {15'h0, (words[2][14:8] < 7'd4) ? 7'd4 : words[2][14:8], 3'h0, words[2][4:0]};
    expected[3] = {16'h0, words[3][13:8], 2'h0, words[3][5:0]};
    expected[4] = {12'h0, words[4][17:0]};
    expected[5] = {words[5][29:16], 2'h0, words[5][13:0]};
    expected[6] = {16'h0, words[6][13:0]};
    expected[7] = {26'h0, words[7][3:0]};
    read_registers("after a second packet");

    if (errors != 0) begin
      $display("READBACK FAIL");
    end
    else begin
      $display("READBACK PASS");
    end
    $finish;
  end

endmodule
