// Two-port SRAM with a stuck cell

// Behaves as the kit's functional model of a two-port SRAM of 2**ADDRESS_BITS words of 32 bits
// (RM_IHPSG13_2P_1024x32_c2_bm_bist at 10), except that bit STUCK_BIT of word STUCK_ADDRESS always
// holds STUCK_VALUE.
module sram_stuck_cell #(
  parameter int ADDRESS_BITS = 10,
  parameter int STUCK_ADDRESS = 0,
  parameter int STUCK_BIT = 0,
  parameter bit STUCK_VALUE = 1'b0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [ADDRESS_BITS-1:0] B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [2**ADDRESS_BITS];

  // select the BIST or the functional pins of each port
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [ADDRESS_BITS-1:0] a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [ADDRESS_BITS-1:0] b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // apply the stuck cell to a word of its address
  function automatic logic [31:0] stuck(logic [ADDRESS_BITS-1:0] address, logic [31:0] word);
    if (address == ADDRESS_BITS'(STUCK_ADDRESS)) begin
      word[STUCK_BIT] = STUCK_VALUE;
    end
    return word;
  endfunction

  // merge written bits under the bit mask
  function automatic logic [31:0] merge(logic [31:0] old_word, logic [31:0] data, logic [31:0] mask);
    return (old_word & ~mask) | (data & mask);
  endfunction

  // port A
  // A write with the read enable also set returns the written word, as the kit's model does.
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= stuck(a_addr, merge(memory[a_addr], a_din, a_bm));
      if (a_ren) begin
        A_DOUT <= stuck(a_addr, merge(memory[a_addr], a_din, a_bm));
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= stuck(a_addr, memory[a_addr]);
    end
  end

  // port B
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= stuck(b_addr, merge(memory[b_addr], b_din, b_bm));
      if (b_ren) begin
        B_DOUT <= stuck(b_addr, merge(memory[b_addr], b_din, b_bm));
      end
    end else if (b_men && b_ren) begin
      B_DOUT <= stuck(b_addr, memory[b_addr]);
    end
  end

endmodule
