module cmp_tag_line (
  input  logic       clk_core,
  input  logic       scan_en,
  input  logic       core_rst,
  input  logic       pat_valid,
  input  logic [8:0] pat_pattern,
  input  logic [6:0] pat_word,
  input  logic [6:0] round_trip,
  input  logic       armed,
  output logic       tag_valid,
  output logic [8:0] tag_pattern,
  output logic [6:0] tag_word,
  output logic       tag_armed
);

  localparam int DEPTH = 128;

  logic [16:0] tag_in;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [16:0] entry [DEPTH];

  always_ff @(posedge clk_core) begin
    tag_in <= {pat_valid, pat_pattern, pat_word};
  end

  // written at edge n+2 and read at edge n+RT-1, so the read trails by RT-3
  // The read pointer is registered a cycle ahead to keep the subtraction out
  // of the read path. It lags a write to round_trip by a cycle, in idle only.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= 7'd3 - round_trip;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      read_pointer <= write_pointer + 7'd4 - round_trip;
    end
  end

  // delay line
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [16:0] entry_data;

    cmp_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (write_pointer == 7'(i)),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= tag_in;
    end

    assign entry[i] = entry_data;
  end

  always_ff @(posedge clk_core) begin
    {tag_valid, tag_pattern, tag_word} <= entry[read_pointer];
    tag_armed <= armed;
  end

endmodule
