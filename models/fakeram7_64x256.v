module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [255:0] wd_in,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire         ce_in,
  input  wire         clk
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 256'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
