module cmp_accumulator (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        start_clear,
  input  logic        flush,
  input  logic        slot_compared,
  input  logic [8:0]  slot_pattern,
  input  logic [6:0]  slot_word,
  input  logic [9:0]  slot_count [4],
  input  logic [5:0]  slot_chain [4],
  input  logic [2:0]  slot_bit [4],
  output logic [3:0]  offer,
  output logic        offer_fresh,
  output logic [8:0]  offer_pattern,
  output logic [22:0] offer_count [4],
  output logic [15:0] offer_first [4]
);

  localparam logic [22:0] COUNT_MAX = '1;

  logic [8:0]   open_pattern;
  logic [511:0] seen;
  logic         pattern_end;
  logic [3:0]   domain_failed;

  assign pattern_end = (slot_compared & (slot_pattern != open_pattern)) | flush;

  for (genvar d = 0; d < 4; d++) begin : g_domain
    logic        open_clk;
    logic        open_load;
    logic [22:0] open_count;
    logic [15:0] open_first;
    logic [23:0] open_sum;

    assign domain_failed[d] = open_count != 23'd0;
    assign open_load = start_clear | flush | (slot_compared & (pattern_end | (slot_count[d] != 10'd0)));
    assign open_sum = {1'b0, open_count} + 24'(slot_count[d]);

    cmp_clock_gate u_open_gate (
      .clk       (clk_core),
      .enable    (open_load),
      .test_en   (scan_en),
      .gated_clk (open_clk)
    );

    // the first failing flop is kept from the first slot with a fail
    always_ff @(posedge open_clk) begin
      if (start_clear | flush) begin
        open_count <= '0;
      end else if (pattern_end) begin
        open_count <= 23'(slot_count[d]);
      end else begin
        open_count <= open_sum[23] ? COUNT_MAX : open_sum[22:0];
      end
      if (pattern_end | ~domain_failed[d]) begin
        open_first <= {slot_chain[d], slot_word, slot_bit[d]};
      end
    end

    assign offer_count[d] = open_count;
    assign offer_first[d] = open_first;
  end

  // open pattern, known from Start on so that no unknown reaches the queue
  always_ff @(posedge clk_core) begin
    if (start_clear) begin
      open_pattern <= '0;
    end else if (slot_compared) begin
      open_pattern <= slot_pattern;
    end
  end

  assign offer = {4{pattern_end}} & domain_failed;
  assign offer_fresh = ~seen[open_pattern];
  assign offer_pattern = open_pattern;

  // seen map
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 512; i++) begin
      if (start_clear) begin
        seen[i] <= 1'b0;
      end else if ((|offer) & (open_pattern == 9'(i))) begin
        seen[i] <= 1'b1;
      end
    end
  end

endmodule
