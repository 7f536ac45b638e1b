module cmp_first_fail (
  input  logic [15:0] hit,
  input  logic [47:0] bits,
  output logic [3:0]  index,
  output logic [2:0]  first_bit
);

  // pairwise choice, the lower chain wins
  logic [7:0] hit_1;
  logic [0:0] index_1 [8];
  logic [2:0] bit_1 [8];
  logic [3:0] hit_2;
  logic [1:0] index_2 [4];
  logic [2:0] bit_2 [4];
  logic       hit_low;
  logic [2:0] index_3 [2];
  logic [2:0] bit_3 [2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hit_1[j] = hit[2 * j] | hit[2 * j + 1];
      index_1[j] = ~hit[2 * j];
      bit_1[j] = hit[2 * j] ? bits[6 * j +: 3] : bits[6 * j + 3 +: 3];
    end
    for (int j = 0; j < 4; j++) begin
      hit_2[j] = hit_1[2 * j] | hit_1[2 * j + 1];
      index_2[j] = hit_1[2 * j] ? {1'b0, index_1[2 * j]} : {1'b1, index_1[2 * j + 1]};
      bit_2[j] = hit_1[2 * j] ? bit_1[2 * j] : bit_1[2 * j + 1];
    end
    for (int j = 0; j < 2; j++) begin
      index_3[j] = hit_2[2 * j] ? {1'b0, index_2[2 * j]} : {1'b1, index_2[2 * j + 1]};
      bit_3[j] = hit_2[2 * j] ? bit_2[2 * j] : bit_2[2 * j + 1];
    end
    hit_low = hit_2[0] | hit_2[1];
    index = hit_low ? {1'b0, index_3[0]} : {1'b1, index_3[1]};
    first_bit = hit_low ? bit_3[0] : bit_3[1];
  end

endmodule
