// Two-port 256x32 SRAM model with a stuck bit

module stuck_bit_sram_2p_256x32 #(
  parameter int   STUCK_WORD  = 181,
  parameter int   STUCK_BIT   = 9,
  parameter logic STUCK_VALUE = 1'b1
) (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic [31:0] words [256];
  logic [31:0] read_a_q;
  logic [31:0] read_b_q;

  // select the test or function inputs of each port
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        clock_b   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM : B_BM;

  // Read a word with the faulty cell forced to its stuck value
  function automatic logic [31:0] faulty_word(input logic [7:0] address);
    logic [31:0] word;
    word = words[address];
    if (address == 8'(STUCK_WORD)) word[STUCK_BIT] = STUCK_VALUE;
    return word;
  endfunction

  // write under the bit mask, or read
  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      words[address_a] <= (words[address_a] & ~mask_a) | (data_a & mask_a);
    end
    else if (enable_a && read_a) begin
      read_a_q <= faulty_word(address_a);
    end
  end

  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      words[address_b] <= (words[address_b] & ~mask_b) | (data_b & mask_b);
    end
    else if (enable_b && read_b) begin
      read_b_q <= faulty_word(address_b);
    end
  end

  assign A_DOUT = read_a_q;
  assign B_DOUT = read_b_q;

endmodule
