module cmp_part (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] pat_expect,
  input  logic [127:0] pat_mask,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  input  logic         cmp_valid,
  input  logic         cmp_armed,
  input  logic [6:0]   cmp_word,
  input  logic [6:0]   cfg_round_trip,
  input  logic         cnt_req,
  input  logic [11:0]  cnt_addr,
  input  logic         cnt_clear,
  output logic [31:0]  cnt_rdata,
  output logic         cnt_rvalid,
  output logic         cnt_busy,
  output logic         sum_valid,
  output logic [63:0]  sum_count,
  output logic [47:0]  sum_first,
  output logic         sum_error,
  output logic         sum_overrun,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic         reset_n;
  logic [127:0] rsp_data_q;
  logic         rsp_valid_q;
  logic         cmp_valid_q;
  logic         cmp_armed_q;
  logic [6:0]   cmp_word_q;
  logic [127:0] pat_expect_q;
  logic [127:0] pat_mask_q;
  logic [6:0]   round_trip_q;
  logic         cnt_req_q;
  logic [11:0]  cnt_addr_q;
  logic         cnt_clear_q;
  logic [127:0] aligned_expect;
  logic [127:0] aligned_mask;
  logic         compare;
  logic         misaligned;
  logic         slot_valid;
  logic [127:0] fail_q;
  logic         compare_q;
  logic         misaligned_q;
  logic         overrun_q;
  logic [6:0]   word_q;
  logic [63:0]  chain_count;
  logic [47:0]  chain_first;
  logic         counter_pending;

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // registered reset copy
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // input registers
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
      cmp_valid_q <= 1'b0;
      cmp_armed_q <= 1'b0;
      cnt_req_q <= 1'b0;
      cnt_clear_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
      cmp_valid_q <= cmp_valid;
      cmp_armed_q <= cmp_armed;
      cnt_req_q <= cnt_req;
      cnt_clear_q <= cnt_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    rsp_data_q <= rsp_data;
    cmp_word_q <= cmp_word;
    pat_expect_q <= pat_expect;
    pat_mask_q <= pat_mask;
    round_trip_q <= cfg_round_trip;
    cnt_addr_q <= cnt_addr;
  end

  // alignment buffer
  cmp_align_buffer u_align (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .round_trip (round_trip_q),
    .expect_in  (pat_expect_q),
    .mask_in    (pat_mask_q),
    .expect_out (aligned_expect),
    .mask_out   (aligned_mask)
  );

  // compare
  assign compare = cmp_valid_q & rsp_valid_q & cmp_armed_q;
  assign misaligned = cmp_armed_q & (cmp_valid_q ^ rsp_valid_q);
  assign slot_valid = cmp_armed_q & (cmp_valid_q | rsp_valid_q);

  always_ff @(posedge clk_core) begin
    if (compare) begin
      fail_q <= (rsp_data_q ^ aligned_expect) & ~aligned_mask;
    end else begin
      fail_q <= '0;
    end
    word_q <= cmp_word_q;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      compare_q <= 1'b0;
      misaligned_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      compare_q <= compare;
      misaligned_q <= misaligned;
      overrun_q <= compare & compare_q & (cmp_word_q[0] == word_q[0]) & (cmp_word_q != 7'd0) & (word_q != 7'd0);
    end
  end

  // counters
  cmp_counter u_counter (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .read_valid        (compare),
    .read_word         (cmp_word_q),
    .fail_valid        (compare_q),
    .fail_word         (word_q),
    .fail              (fail_q),
    .clear_start       (cnt_clear_q),
    .access_valid      (cnt_req_q),
    .access_addr       (cnt_addr_q),
    .access_data       (cnt_rdata),
    .access_data_valid (cnt_rvalid),
    .pending           (counter_pending)
  );

  // summary
  for (genvar c = 0; c < 16; c++) begin : g_chain
    cmp_chain_summary u_summary (
      .fail  (fail_q[8*c +: 8]),
      .count (chain_count[4*c +: 4]),
      .first (chain_first[3*c +: 3])
    );
  end

  always_ff @(posedge clk_core) begin
    sum_count <= chain_count;
    sum_first <= chain_first;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_error <= 1'b0;
      sum_overrun <= 1'b0;
      cnt_busy <= 1'b0;
    end else begin
      sum_valid <= compare_q;
      sum_error <= misaligned_q;
      sum_overrun <= overrun_q;
      cnt_busy <= counter_pending | slot_valid | compare_q | misaligned_q | sum_valid | sum_error;
    end
  end

endmodule
