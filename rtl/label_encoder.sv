// Lowest set bit of a label map

module label_encoder (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  // Reduce pairs level by level, so the depth is eight two-input stages
  logic [255:0] valid_level0;
  logic [127:0] valid_level1;
  logic [63:0]  valid_level2;
  logic [31:0]  valid_level3;
  logic [15:0]  valid_level4;
  logic [7:0]   valid_level5;
  logic [3:0]   valid_level6;
  logic [1:0]   valid_level7;
  logic [127:0][0:0] index_level1;
  logic [63:0][1:0]  index_level2;
  logic [31:0][2:0]  index_level3;
  logic [15:0][3:0]  index_level4;
  logic [7:0][4:0]   index_level5;
  logic [3:0][5:0]   index_level6;
  logic [1:0][6:0]   index_level7;

  assign valid_level0 = bits;

  // Pair the single bits
  always_comb begin
    for (int n = 0; n < 128; n++) begin
      valid_level1[n] = valid_level0[2*n] | valid_level0[2*n+1];
      index_level1[n] = ~valid_level0[2*n];
    end
  end

  // Pair the nodes of each level
  always_comb begin
    for (int n = 0; n < 64; n++) begin
      valid_level2[n] = valid_level1[2*n] | valid_level1[2*n+1];
      index_level2[n] = valid_level1[2*n] ? {1'b0, index_level1[2*n]} : {1'b1, index_level1[2*n+1]};
    end
    for (int n = 0; n < 32; n++) begin
      valid_level3[n] = valid_level2[2*n] | valid_level2[2*n+1];
      index_level3[n] = valid_level2[2*n] ? {1'b0, index_level2[2*n]} : {1'b1, index_level2[2*n+1]};
    end
    for (int n = 0; n < 16; n++) begin
      valid_level4[n] = valid_level3[2*n] | valid_level3[2*n+1];
      index_level4[n] = valid_level3[2*n] ? {1'b0, index_level3[2*n]} : {1'b1, index_level3[2*n+1]};
    end
    for (int n = 0; n < 8; n++) begin
      valid_level5[n] = valid_level4[2*n] | valid_level4[2*n+1];
      index_level5[n] = valid_level4[2*n] ? {1'b0, index_level4[2*n]} : {1'b1, index_level4[2*n+1]};
    end
    for (int n = 0; n < 4; n++) begin
      valid_level6[n] = valid_level5[2*n] | valid_level5[2*n+1];
      index_level6[n] = valid_level5[2*n] ? {1'b0, index_level5[2*n]} : {1'b1, index_level5[2*n+1]};
    end
    for (int n = 0; n < 2; n++) begin
      valid_level7[n] = valid_level6[2*n] | valid_level6[2*n+1];
      index_level7[n] = valid_level6[2*n] ? {1'b0, index_level6[2*n]} : {1'b1, index_level6[2*n+1]};
    end
  end

  assign found = valid_level7[0] | valid_level7[1];
  assign index = valid_level7[0] ? {1'b0, index_level7[0]} : {1'b1, index_level7[1]};

endmodule
