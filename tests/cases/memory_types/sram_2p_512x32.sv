// Scratch two-port 512x32 wrapper on two 256x32 macros, not a release

// This file stands in for rtl/sram_2p_512x32.sv in the scratch build of the memory test only. It keeps the
// wrapper's ports and splits the 512 words into two banks by the top address bit.
module sram_2p_512x32 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write_enable,
  input  logic [8:0]        write_address,
  input  logic [31:0]       write_data,

  input  logic              read_enable,
  input  logic [8:0]        read_address,
  output logic [31:0]       read_data,
  output logic              read_pending,

  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [8:0]        bist_address,
  input  logic              bist_value,
  input  logic              bist_compare,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic [31:0] bank_dout_b [2];
  logic [31:0] macro_dout_b;
  logic        read_pending_q;
  logic        read_bank_q;
  logic        read_clk;
  logic [31:0] read_data_q;
  logic        bist_fail_q;

  // port A writes, port B reads, bank by address bit 8
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;
    logic bist_write_here;
    logic bist_read_here;

    assign write_here = write_enable && (write_address[8] == 1'(bank));
    assign read_here = read_enable && (read_address[8] == 1'(bank));
    assign bist_write_here = bist_write && (bist_address[8] == 1'(bank));
    assign bist_read_here = bist_read && (bist_address[8] == 1'(bank));

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (write_here),
      .A_WEN      (write_here),
      .A_REN      (1'b0),
      .A_ADDR     (write_address[7:0]),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_enable),
      .A_BIST_MEN (bist_write_here),
      .A_BIST_WEN (bist_write_here),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(bist_address[7:0]),
      .A_BIST_DIN ({32{bist_value}}),
      .A_BIST_BM  ({32{1'b1}}),
      .B_CLK      (clk),
      .B_MEN      (read_here),
      .B_WEN      (1'b0),
      .B_REN      (read_here),
      .B_ADDR     (read_address[7:0]),
      .B_DIN      ({32{1'b0}}),
      .B_DLY      (1'b1),
      .B_DOUT     (bank_dout_b[bank]),
      .B_BM       ({32{1'b0}}),
      .B_BIST_CLK (clk),
      .B_BIST_EN  (bist_enable),
      .B_BIST_MEN (bist_read_here),
      .B_BIST_WEN (1'b0),
      .B_BIST_REN (bist_read_here),
      .B_BIST_ADDR(bist_address[7:0]),
      .B_BIST_DIN ({32{1'b0}}),
      .B_BIST_BM  ({32{1'b0}})
    );
  end

  // Track the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= bist_enable ? bist_read : read_enable;
    end
  end

  // Keep the bank of the last read, whose macro holds the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (bist_enable ? bist_read : read_enable) begin
      read_bank_q <= bist_enable ? bist_address[8] : read_address[8];
    end
  end

  assign macro_dout_b = bank_dout_b[read_bank_q];

  // Register read data at the macros
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending_q),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_dout_b;
    end
  end

  assign read_data = read_data_q;
  assign read_pending = read_pending_q;

  // compare test reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_q <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_q <= 1'b0;
    end else if (bist_compare && (read_data_q != {32{bist_expect}})) begin
      bist_fail_q <= 1'b1;
    end
  end

  assign bist_fail = bist_fail_q;

endmodule
