// Behavioral model of the 256 x 16 SRAM macro for unit tests

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  logic [15:0] memory [256];
  logic        written [256];

  // Fill with random words, as after power-up
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 16'($urandom);
      written[i] = 1'b0;
    end
    A_DOUT = 16'($urandom);
  end

  // Access on the rising edge, one per cycle
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      written[A_ADDR] <= 1'b1;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  // Flag a read of a word that was never written, since its content is random
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN && !written[A_ADDR]) begin
      $error("%m: read of unwritten word %0d", A_ADDR);
    end
  end

endmodule
