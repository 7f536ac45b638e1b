module cmp_part_stage (
  input  logic        clk_core,
  input  logic        part_rst,
  input  logic        tag_valid,
  input  logic        tag_armed,
  input  logic [6:0]  tag_word,
  input  logic [6:0]  round_trip,
  input  logic        cnt_req,
  input  logic [11:0] cnt_addr,
  input  logic        cnt_clear,
  output logic        part_rst_n,
  output logic        part_cmp_valid,
  output logic        part_cmp_armed,
  output logic [6:0]  part_cmp_word,
  output logic [6:0]  part_round_trip,
  output logic        part_cnt_req,
  output logic [11:0] part_cnt_addr,
  output logic        part_cnt_clear,
  input  logic        part_sum_valid,
  input  logic [63:0] part_sum_count,
  input  logic [47:0] part_sum_first,
  input  logic        part_sum_error,
  input  logic        part_sum_overrun,
  input  logic [31:0] part_cnt_rdata,
  input  logic        part_cnt_rvalid,
  input  logic        part_cnt_busy,
  output logic        sum_valid,
  output logic [63:0] sum_count,
  output logic [47:0] sum_first,
  output logic        sum_error,
  output logic        sum_overrun,
  output logic [31:0] cnt_rdata,
  output logic        cnt_rvalid,
  output logic        cnt_busy
);

  // toward the partition
  always_ff @(posedge clk_core) begin
    part_rst_n <= ~part_rst;
    part_cmp_valid <= tag_valid;
    part_cmp_armed <= tag_armed;
    part_cmp_word <= tag_word;
    part_round_trip <= round_trip;
    part_cnt_req <= cnt_req;
    part_cnt_addr <= cnt_addr;
    part_cnt_clear <= cnt_clear;
  end

  // from the partition
  always_ff @(posedge clk_core) begin
    sum_valid <= part_sum_valid;
    sum_count <= part_sum_count;
    sum_first <= part_sum_first;
    sum_error <= part_sum_error;
    sum_overrun <= part_sum_overrun;
    cnt_rdata <= part_cnt_rdata;
    cnt_rvalid <= part_cnt_rvalid;
    cnt_busy <= part_cnt_busy;
  end

endmodule
