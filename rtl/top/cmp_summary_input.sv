module cmp_summary_input (
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         start_clear,
  input  logic [3:0]   sum_valid,
  input  logic [255:0] sum_count,
  input  logic [191:0] sum_first,
  input  logic [3:0]   sum_error,
  input  logic [3:0]   sum_overrun,
  input  logic [127:0] cnt_rdata,
  input  logic [3:0]   cnt_rvalid,
  input  logic [3:0]   cnt_busy,
  input  logic [1:0]   cnt_part,
  output logic         slot_compared,
  output logic         slot_misaligned,
  output logic [255:0] slot_count,
  output logic [191:0] slot_first,
  output logic [31:0]  cnt_rdata_in,
  output logic         cnt_rvalid_in,
  output logic         cnt_busy_in,
  output logic         fail_flag,
  output logic         align_error,
  output logic         overrun,
  output logic [31:0]  words
);

  logic slot_overrun;
  logic clear;

  // input register
  always_ff @(posedge clk_core) begin
    slot_compared <= |sum_valid;
    slot_misaligned <= |sum_error;
    slot_overrun <= |sum_overrun;
    slot_count <= sum_count;
    slot_first <= sum_first;
    cnt_rdata_in <= cnt_rdata[32 * cnt_part +: 32];
    cnt_rvalid_in <= cnt_rvalid[cnt_part];
    cnt_busy_in <= |cnt_busy;
  end

  assign clear = core_rst | start_clear;

  // flag and status
  always_ff @(posedge clk_core) begin
    if (clear) begin
      fail_flag <= 1'b0;
      align_error <= 1'b0;
      overrun <= 1'b0;
      words <= '0;
    end else begin
      fail_flag <= fail_flag | (slot_compared & (|slot_count));
      align_error <= align_error | slot_misaligned;
      overrun <= overrun | slot_overrun;
      words <= words + 32'(slot_compared);
    end
  end

endmodule
