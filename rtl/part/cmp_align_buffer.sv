module cmp_align_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   round_trip,
  input  logic [127:0] expect_in,
  input  logic [127:0] mask_in,
  output logic [127:0] expect_out,
  output logic [127:0] mask_out
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // the read pointer is loaded one edge before the macro samples it, so it
  // is taken from the next write pointer less round_trip - 1
  always_ff @(posedge clk) begin
    read_pointer <= write_pointer + 7'd2 - round_trip;
  end

  // four macros of four chains each
  for (genvar j = 0; j < 4; j++) begin : g_macro
    logic [63:0] read_data;

    cmp_align_ram u_ram (
      .clk        (clk),
      .write_addr (write_pointer),
      .write_data ({mask_in[32*j +: 32], expect_in[32*j +: 32]}),
      .read_addr  (read_pointer),
      .read_data  (read_data)
    );

    assign expect_out[32*j +: 32] = read_data[31:0];
    assign mask_out[32*j +: 32] = read_data[63:32];
  end

endmodule
