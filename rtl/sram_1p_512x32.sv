// Single-port 512x32 SRAM wrapper

module sram_1p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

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

  logic [31:0] macro_dout;
  logic        read_pending_q;
  logic        read_clk;
  logic [31:0] read_data_q;
  logic        bist_fail_q;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (enable & write),
    .A_REN      (enable & ~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_write | bist_read),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN ({32{bist_value}}),
    .A_BIST_BM  ({32{1'b1}})
  );

  // Track the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= bist_enable ? bist_read : (enable & ~write);
    end
  end

  // Register read data at the macro
  // The register is clocked only in the cycle after a read, since it is most of the idle clock load.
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
      read_data_q <= macro_dout;
    end
  end

  assign read_data = read_data_q;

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
