module cmp_domain_split (
  input  logic         clk_core,
  input  logic [127:0] domain_map,
  input  logic         tag_valid,
  input  logic [8:0]   tag_pattern,
  input  logic [6:0]   tag_word,
  input  logic         tag_armed,
  input  logic         slot_compared,
  input  logic         slot_misaligned,
  input  logic [255:0] slot_count,
  input  logic [191:0] slot_first,
  output logic         result_compared,
  output logic         result_misaligned,
  output logic         result_valid,
  output logic         result_armed,
  output logic [8:0]   result_pattern,
  output logic [6:0]   result_word,
  output logic [9:0]   result_count [4],
  output logic [5:0]   result_chain [4],
  output logic [2:0]   result_bit [4],
  output logic [9:0]   result_total,
  output logic         result_failed,
  output logic [5:0]   result_first_chain,
  output logic [2:0]   result_first_bit
);

  // tag of the slot, from tag_out to the input register
  localparam int TAG_STAGES = 6;

  logic       pipe_valid [TAG_STAGES];
  logic [8:0] pipe_pattern [TAG_STAGES];
  logic [6:0] pipe_word [TAG_STAGES];
  logic       pipe_armed [TAG_STAGES];

  always_ff @(posedge clk_core) begin
    pipe_valid[0] <= tag_valid;
    pipe_pattern[0] <= tag_pattern;
    pipe_word[0] <= tag_word;
    pipe_armed[0] <= tag_armed;
    for (int i = 1; i < TAG_STAGES; i++) begin
      pipe_valid[i] <= pipe_valid[i - 1];
      pipe_pattern[i] <= pipe_pattern[i - 1];
      pipe_word[i] <= pipe_word[i - 1];
      pipe_armed[i] <= pipe_armed[i - 1];
    end
  end

  // first stage: per half partition and domain
  logic [3:0] chain_domain [64];
  logic [3:0] chain_hit [64];
  logic [6:0] half_sum [8][4];
  logic [3:0] part_chain [4][4];
  logic [2:0] part_bit [4][4];
  logic [3:0] part_first_chain [4];
  logic [2:0] part_first_bit [4];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      for (int d = 0; d < 4; d++) begin
        chain_domain[c][d] = domain_map[2 * c +: 2] == 2'(d);
        chain_hit[c][d] = chain_domain[c][d] & (slot_count[4 * c +: 4] != 4'd0);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      for (int d = 0; d < 4; d++) begin
        half_sum[h][d] = '0;
        for (int j = 0; j < 8; j++) begin
          half_sum[h][d] = half_sum[h][d] + (chain_domain[8 * h + j][d] ? 7'(slot_count[4 * (8 * h + j) +: 4]) : 7'd0);
        end
      end
    end
  end

  // lowest failing chain of each domain and of the partition
  for (genvar k = 0; k < 4; k++) begin : g_first
    logic [15:0] domain_hit [4];
    logic [15:0] any_hit;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        for (int d = 0; d < 4; d++) begin
          domain_hit[d][j] = chain_hit[16 * k + j][d];
        end
        any_hit[j] = slot_count[4 * (16 * k + j) +: 4] != 4'd0;
      end
    end

    for (genvar d = 0; d < 4; d++) begin : g_domain
      cmp_first_fail u_domain_first (
        .hit       (domain_hit[d]),
        .bits      (slot_first[48 * k +: 48]),
        .index     (part_chain[k][d]),
        .first_bit (part_bit[k][d])
      );
    end

    cmp_first_fail u_part_first (
      .hit       (any_hit),
      .bits      (slot_first[48 * k +: 48]),
      .index     (part_first_chain[k]),
      .first_bit (part_first_bit[k])
    );
  end

  logic       stage_compared;
  logic       stage_misaligned;
  logic       stage_valid;
  logic       stage_armed;
  logic [8:0] stage_pattern;
  logic [6:0] stage_word;
  logic [6:0] stage_sum [8][4];
  logic [3:0] stage_chain [4][4];
  logic [2:0] stage_bit [4][4];
  logic [3:0] stage_first_chain [4];
  logic [2:0] stage_first_bit [4];

  always_ff @(posedge clk_core) begin
    stage_compared <= slot_compared;
    stage_misaligned <= slot_misaligned;
    stage_valid <= pipe_valid[TAG_STAGES - 1];
    stage_armed <= pipe_armed[TAG_STAGES - 1];
    stage_pattern <= pipe_pattern[TAG_STAGES - 1];
    stage_word <= pipe_word[TAG_STAGES - 1];
    stage_sum <= half_sum;
    stage_chain <= part_chain;
    stage_bit <= part_bit;
    stage_first_chain <= part_first_chain;
    stage_first_bit <= part_first_bit;
  end

  // second stage: per domain across the partitions
  logic [3:0] part_failed [4];
  logic [9:0] domain_count [4];
  logic [5:0] domain_chain [4];
  logic [2:0] domain_bit [4];
  logic [5:0] first_chain;
  logic [2:0] first_bit;
  logic       failed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 4; d++) begin
        part_failed[k][d] = (stage_sum[2 * k][d] | stage_sum[2 * k + 1][d]) != 7'd0;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      domain_count[d] = '0;
      domain_chain[d] = '0;
      domain_bit[d] = '0;
      for (int k = 3; k >= 0; k--) begin
        domain_count[d] = domain_count[d] + 10'(stage_sum[2 * k][d]) + 10'(stage_sum[2 * k + 1][d]);
        if (part_failed[k][d]) begin
          domain_chain[d] = {2'(k), stage_chain[k][d]};
          domain_bit[d] = stage_bit[k][d];
        end
      end
    end
  end

  always_comb begin
    first_chain = '0;
    first_bit = '0;
    failed = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (part_failed[k] != 4'd0) begin
        first_chain = {2'(k), stage_first_chain[k]};
        first_bit = stage_first_bit[k];
        failed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    result_compared <= stage_compared;
    result_misaligned <= stage_misaligned;
    result_valid <= stage_valid;
    result_armed <= stage_armed;
    result_pattern <= stage_pattern;
    result_word <= stage_word;
    result_count <= domain_count;
    result_chain <= domain_chain;
    result_bit <= domain_bit;
    result_first_chain <= first_chain;
    result_first_bit <= first_bit;
    result_failed <= failed;
  end

  // The total is added behind the register, where it only feeds the log
  // record. Whether to write the record is judged by result_failed instead.
  assign result_total = (result_count[0] + result_count[1]) + (result_count[2] + result_count[3]);

endmodule
