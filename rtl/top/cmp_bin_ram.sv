module cmp_bin_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (addr),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
