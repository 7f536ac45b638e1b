module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [38:0] wd_in,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire        clk
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 39'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 39'bx;
    end
  end

endmodule
