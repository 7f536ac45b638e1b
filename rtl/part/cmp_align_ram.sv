module cmp_align_ram (
  input  logic        clk,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // written and read every cycle, whole word
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (1'b1),
    .ren_in    (1'b1),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
