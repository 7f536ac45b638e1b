module cmp_chain_summary (
  input  logic [7:0] fail,
  output logic [3:0] count,
  output logic [2:0] first
);

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, fail[i]};
    end
  end

  always_comb begin
    first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (fail[i]) begin
        first = 3'(i);
      end
    end
  end

endmodule
