module cmp_bin_queue (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        start_clear,
  input  logic [3:0]  offer,
  input  logic        offer_fresh,
  input  logic [8:0]  offer_pattern,
  input  logic [22:0] offer_count [4],
  input  logic [15:0] offer_first [4],
  input  logic        sweep_write,
  input  logic [10:0] sweep_index,
  input  logic        bin_read,
  input  logic [10:0] bin_index,
  output logic [38:0] bin_rdata,
  output logic        queue_empty,
  output logic [31:0] bin_drops
);

  localparam int SLOTS = 8;
  localparam logic [22:0] COUNT_MAX = '1;

  // entry: fresh, index, count, first failing flop
  typedef struct packed {
    logic        fresh;
    logic [10:0] index;
    logic [22:0] count;
    logic [15:0] first;
  } result_t;

  result_t     entry [SLOTS];
  logic [2:0]  head;
  logic [3:0]  held;
  logic [2:0]  tail;
  logic [3:0]  space;
  logic [1:0]  place [4];
  logic [3:0]  accept;
  logic [2:0]  accepted;
  logic [2:0]  dropped;
  logic        merge;
  logic        pop;
  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  result_t     head_entry;
  logic [22:0] head_count;
  logic [23:0] merge_sum;
  logic [22:0] merge_count;
  logic [15:0] merge_first;
  logic [32:0] drops_sum;

  // acceptance, lowest domain first
  assign tail = head + held[2:0];
  assign space = 4'(SLOTS) - held;

  always_comb begin
    accepted = '0;
    dropped = '0;
    for (int d = 0; d < 4; d++) begin
      place[d] = accepted[1:0];
      accept[d] = offer[d] & (4'(accepted) < space);
      accepted = accepted + 3'(accept[d]);
      dropped = dropped + 3'(offer[d] & !accept[d]);
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_entry
    logic    entry_clk;
    logic    entry_load;
    result_t entry_next;
    result_t entry_data;

    always_comb begin
      entry_load = 1'b0;
      entry_next = '0;
      for (int d = 0; d < 4; d++) begin
        if (accept[d] & (tail + 3'(place[d]) == 3'(j))) begin
          entry_load = 1'b1;
          entry_next = '{fresh: offer_fresh, index: {offer_pattern, 2'(d)}, count: offer_count[d], first: offer_first[d]};
        end
      end
    end

    cmp_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (entry_load),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= entry_next;
    end

    assign entry[j] = entry_data;
  end

  // writer: a fresh result is written at once, any other is read first
  assign head_entry = entry[head];
  assign pop = (held != 4'd0) & (head_entry.fresh | merge);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head <= '0;
      held <= '0;
      merge <= 1'b0;
    end else begin
      head <= head + 3'(pop);
      held <= held + 4'(accepted) - 4'(pop);
      merge <= (held != 4'd0) & ~head_entry.fresh & ~merge;
    end
  end

  // A merged result stays at the head from its read to its write, so its
  // count is taken from a copy made in the read cycle.
  always_ff @(posedge clk_core) begin
    head_count <= head_entry.count;
  end

  assign merge_sum = {1'b0, bin_rdata[38:16]} + {1'b0, head_count};
  assign merge_count = merge_sum[23] ? COUNT_MAX : merge_sum[22:0];
  assign merge_first = (bin_rdata[38:16] != 23'd0) ? bin_rdata[15:0] : head_entry.first;

  // bin table port
  always_comb begin
    if (sweep_write) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = sweep_index;
      ram_wdata = '0;
    end else if (held != 4'd0) begin
      ram_enable = 1'b1;
      ram_write = pop;
      ram_addr = head_entry.index;
      ram_wdata = merge ? {merge_count, merge_first} : {head_entry.count, head_entry.first};
    end else begin
      ram_enable = bin_read;
      ram_write = 1'b0;
      ram_addr = bin_index;
      ram_wdata = '0;
    end
  end

  cmp_bin_ram u_ram (
    .clk        (clk_core),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_addr),
    .write_data (ram_wdata),
    .read_data  (bin_rdata)
  );

  assign queue_empty = held == 4'd0;

  // dropped results
  assign drops_sum = {1'b0, bin_drops} + 33'(dropped);

  always_ff @(posedge clk_core) begin
    if (core_rst | start_clear) begin
      bin_drops <= '0;
    end else begin
      bin_drops <= drops_sum[32] ? '1 : drops_sum[31:0];
    end
  end

endmodule
