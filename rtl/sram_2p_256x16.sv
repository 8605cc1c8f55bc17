// Two-port 256x16 SRAM wrapper

module sram_2p_256x16 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write_enable,
  input  logic [7:0]        write_address,
  input  logic [15:0]       write_data,

  input  logic              read_enable,
  input  logic [7:0]        read_address,
  output logic [15:0]       read_data,

  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [7:0]        bist_address,
  input  logic              bist_value,
  input  logic              bist_compare,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic [15:0] macro_dout_b;
  logic        read_pending_q;
  logic        read_clk;
  logic [15:0] read_data_q;
  logic        bist_fail_q;

  // port A writes, port B reads
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_write),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN ({16{bist_value}}),
    .A_BIST_BM  ({16{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (read_address),
    .B_DIN      ({16{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_dout_b),
    .B_BM       ({16{1'b0}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (bist_read),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_read),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN ({16{1'b0}}),
    .B_BIST_BM  ({16{1'b0}})
  );

  // Track the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= bist_enable ? bist_read : read_enable;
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
      read_data_q <= macro_dout_b;
    end
  end

  assign read_data = read_data_q;

  // compare test reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_q <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_q <= 1'b0;
    end else if (bist_compare && (read_data_q != {16{bist_expect}})) begin
      bist_fail_q <= 1'b1;
    end
  end

  assign bist_fail = bist_fail_q;

endmodule
