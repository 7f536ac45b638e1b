`timescale 1ns/1ps

// a second copy of the partition, driven at its own ports, because the top's ports cannot
// show cnt_busy or the summary outputs edge by edge
module cmp_part_check (
  input logic clk_core
);

  localparam int ROUND_TRIP = 8;
  localparam int CLEAR_WRITES = 64;

  typedef struct {
    logic         rsp_valid;
    logic [127:0] rsp_data;
    logic         cmp_valid;
    logic         cmp_armed;
    logic [6:0]   cmp_word;
    logic [127:0] pat_expect;
    logic [127:0] pat_mask;
    logic         cnt_req;
    logic [11:0]  cnt_addr;
    logic         cnt_clear;
  } inputs_t;

  typedef struct {
    logic        cnt_busy;
    logic        cnt_rvalid;
    logic [31:0] cnt_rdata;
    logic        sum_valid;
    logic [63:0] sum_count;
    logic [47:0] sum_first;
    logic        sum_error;
    logic        sum_overrun;
  } outputs_t;

  real          period_ns = 1.0;
  int           errors = 0;
  string        phase = "reset";
  bit           finished = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] pat_expect = '0;
  logic [127:0] pat_mask = '0;
  logic         rsp_valid = 1'b0;
  logic [127:0] rsp_data = '0;
  logic         cmp_valid = 1'b0;
  logic         cmp_armed = 1'b0;
  logic [6:0]   cmp_word = '0;
  logic         cnt_req = 1'b0;
  logic [11:0]  cnt_addr = '0;
  logic         cnt_clear = 1'b0;
  logic [31:0]  cnt_rdata;
  logic         cnt_rvalid;
  logic         cnt_busy;
  logic         sum_valid;
  logic [63:0]  sum_count;
  logic [47:0]  sum_first;
  logic         sum_error;
  logic         sum_overrun;

  cmp_part u_part (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .pat_expect     (pat_expect),
    .pat_mask       (pat_mask),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .cmp_valid      (cmp_valid),
    .cmp_armed      (cmp_armed),
    .cmp_word       (cmp_word),
    .cfg_round_trip (7'(ROUND_TRIP)),
    .cnt_req        (cnt_req),
    .cnt_addr       (cnt_addr),
    .cnt_clear      (cnt_clear),
    .cnt_rdata      (cnt_rdata),
    .cnt_rvalid     (cnt_rvalid),
    .cnt_busy       (cnt_busy),
    .sum_valid      (sum_valid),
    .sum_count      (sum_count),
    .sum_first      (sum_first),
    .sum_error      (sum_error),
    .sum_overrun    (sum_overrun),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR [partition ports, %s] %s", phase, message);
  endfunction

  // the plan: inputs for each cycle, and what each edge must show
  inputs_t  plan [$];
  outputs_t seen [$];
  bit       busy_expected [$];
  bit       busy_open [$];
  bit       counted [$];
  bit       misaligned [$];

  // the counters that the partition must hold, by unload word and flop bit 8c+i
  int counter [128][128];

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic inputs_t idle_inputs();
    inputs_t value;
    value.rsp_valid = 1'b0;
    value.rsp_data = random_data();
    value.cmp_valid = 1'b0;
    value.cmp_armed = 1'b0;
    value.cmp_word = 7'($urandom());
    value.pat_expect = random_data();
    value.pat_mask = random_data();
    value.cnt_req = 1'b0;
    value.cnt_addr = 12'($urandom());
    value.cnt_clear = 1'b0;
    return value;
  endfunction

  function automatic void new_plan();
    plan.delete();
    busy_expected.delete();
    busy_open.delete();
    counted.delete();
    misaligned.delete();
  endfunction

  function automatic void extend(int cycles);
    while (plan.size() < cycles) begin
      plan.push_back(idle_inputs());
      busy_expected.push_back(1'b0);
      busy_open.push_back(1'b0);
      counted.push_back(1'b0);
      misaligned.push_back(1'b0);
    end
  endfunction

  function automatic void expect_busy(int first_edge, int last_edge);
    extend(last_edge + 8);
    for (int e = first_edge; e <= last_edge; e++)
      busy_expected[e] = 1'b1;
  endfunction

  // edges at which the port table leaves cnt_busy open
  function automatic void open_busy(int first_edge, int last_edge);
    extend(last_edge + 8);
    for (int e = first_edge; e <= last_edge; e++)
      busy_open[e] = 1'b1;
  endfunction

  // armed cycles with neither valid, as the top gives in its gaps; they must not raise busy
  function automatic void hold_armed(int first, int last);
    extend(last + 8);
    for (int c = first; c <= last; c++)
      if (!plan[c].cmp_valid && !plan[c].rsp_valid)
        plan[c].cmp_armed = 1'b1;
  endfunction

  // a slot whose response and tag are at the south pins in cycle m
  function automatic void add_slot(int m, bit armed, bit expected_valid, bit response_valid, int word,
                                   logic [127:0] fails);
    logic [127:0] expected;
    logic [127:0] mask;
    logic [127:0] masked_flips;
    expected = random_data();
    mask = random_data() & random_data() & random_data();
    masked_flips = random_data() & mask;
    extend(m + 8);
    plan[m - ROUND_TRIP].pat_expect = expected;
    plan[m - ROUND_TRIP].pat_mask = mask;
    plan[m].rsp_valid = response_valid;
    plan[m].rsp_data = expected ^ (fails & ~mask) ^ masked_flips;
    plan[m].cmp_valid = expected_valid;
    plan[m].cmp_armed = armed;
    plan[m].cmp_word = 7'(word);
    if (armed && (expected_valid || response_valid))
      expect_busy(m + 2, m + 4);
    if (armed && expected_valid && response_valid) begin
      counted[m] = 1'b1;
      for (int f = 0; f < 128; f++)
        if (fails[f] && !mask[f])
          counter[word][f]++;
    end
    misaligned[m] = armed && (expected_valid != response_valid);
  endfunction

  function automatic void add_clear(int cycle);
    extend(cycle + 8);
    plan[cycle].cnt_clear = 1'b1;
    expect_busy(cycle + 2, cycle + CLEAR_WRITES + 1);
    foreach (counter[w, f])
      counter[w][f] = 0;
  endfunction

  function automatic void add_read(int cycle, int word, int slice);
    extend(cycle + 8);
    plan[cycle].cnt_req = 1'b1;
    plan[cycle].cnt_addr = {7'(word), 5'(slice)};
  endfunction

  function automatic logic [127:0] random_fails(int chains);
    logic [127:0] value;
    value = '0;
    repeat (chains)
      value[$urandom_range(127)] = 1'b1;
    return value;
  endfunction

  // inputs move 0.3 cycles after an edge; seen[e] holds the outputs registered at edge e
  task automatic play();
    outputs_t sample;
    seen.delete();
    @(posedge clk_core);
    #(0.3 * period_ns);
    for (int c = 0; c <= plan.size(); c++) begin
      sample.cnt_busy = cnt_busy;
      sample.cnt_rvalid = cnt_rvalid;
      sample.cnt_rdata = cnt_rdata;
      sample.sum_valid = sum_valid;
      sample.sum_count = sum_count;
      sample.sum_first = sum_first;
      sample.sum_error = sum_error;
      sample.sum_overrun = sum_overrun;
      seen.push_back(sample);
      if (c == plan.size())
        break;
      rsp_valid = plan[c].rsp_valid;
      rsp_data = plan[c].rsp_data;
      cmp_valid = plan[c].cmp_valid;
      cmp_armed = plan[c].cmp_armed;
      cmp_word = plan[c].cmp_word;
      pat_expect = plan[c].pat_expect;
      pat_mask = plan[c].pat_mask;
      cnt_req = plan[c].cnt_req;
      cnt_addr = plan[c].cnt_addr;
      cnt_clear = plan[c].cnt_clear;
      @(posedge clk_core);
      #(0.3 * period_ns);
    end
  endtask

  // busy, summaries and read data, edge by edge
  function automatic void check_plan();
    for (int e = 1; e < plan.size(); e++) begin
      bit        summary;
      bit        error;
      bit        overrun;
      bit        read;
      int        m;
      m = e - 3;
      summary = m >= 0 && counted[m];
      error = m >= 0 && misaligned[m];
      overrun = summary && m >= 1 && counted[m - 1] && plan[m].cmp_word != 7'd0 &&
                plan[m - 1].cmp_word != 7'd0 && plan[m].cmp_word[0] == plan[m - 1].cmp_word[0];
      read = m >= 0 && plan[m].cnt_req;
      if (!busy_open[e] && seen[e].cnt_busy !== busy_expected[e])
        fail($sformatf("cnt_busy is %b at edge %0d, expected %b", seen[e].cnt_busy, e, busy_expected[e]));
      if (seen[e].sum_valid !== summary)
        fail($sformatf("sum_valid is %b at edge %0d, expected %b", seen[e].sum_valid, e, summary));
      if (seen[e].sum_error !== error)
        fail($sformatf("sum_error is %b at edge %0d, expected %b", seen[e].sum_error, e, error));
      if (seen[e].sum_overrun !== overrun)
        fail($sformatf("sum_overrun is %b at edge %0d, expected %b", seen[e].sum_overrun, e, overrun));
      if (seen[e].cnt_rvalid !== read)
        fail($sformatf("cnt_rvalid is %b at edge %0d, expected %b", seen[e].cnt_rvalid, e, read));
      if (summary)
        check_summary(e, m);
      if (read)
        check_read(e, plan[m].cnt_addr);
    end
  endfunction

  function automatic void check_summary(int e, int m);
    logic [127:0] fails;
    logic [63:0]  count;
    logic [47:0]  first;
    fails = (plan[m].rsp_data ^ plan[m - ROUND_TRIP].pat_expect) & ~plan[m - ROUND_TRIP].pat_mask;
    for (int c = 0; c < 16; c++) begin
      count[4*c +: 4] = 4'($countones(fails[8*c +: 8]));
      first[3*c +: 3] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (fails[8*c + i])
          first[3*c +: 3] = 3'(i);
    end
    if (seen[e].sum_count !== count || seen[e].sum_first !== first)
      fail($sformatf("summary of the slot at cycle %0d: count %016h first %012h, expected %016h %012h", m,
                     seen[e].sum_count, seen[e].sum_first, count, first));
  endfunction

  function automatic void check_read(int e, logic [11:0] address);
    logic [31:0] expected;
    int          word;
    int          flop;
    word = address[11:5];
    flop = 8 * (address[4:0] / 2) + 4 * address[0];
    for (int j = 0; j < 4; j++)
      expected[8*j +: 8] = 8'(counter[word][flop + j]);
    if (seen[e].cnt_rdata !== expected)
      fail($sformatf("counters of word %0d, slice %0d: %08h, expected %08h", word, address[4:0],
                     seen[e].cnt_rdata, expected));
  endfunction

  // every counter of words 0 to 3, or more, read one at a time
  task automatic read_all(int words = 4);
    new_plan();
    for (int w = 0; w < words; w++)
      for (int s = 0; s < 32; s++)
        add_read(4 * (32 * w + s), w, s);
    play();
    check_plan();
  endtask

  // word 0 keeps its own register, and busy still falls at edge m+5
  task automatic unload_rules();
    int m;
    int lengths [$];
    int words [$];

    // word 0 alone, twice, and a read as soon as busy is low
    phase = "word 0 alone";
    new_plan();
    m = ROUND_TRIP + 1;
    add_slot(m, 1'b1, 1'b1, 1'b1, 0, random_fails(30));
    add_slot(m + 9, 1'b1, 1'b1, 1'b1, 0, random_fails(30));
    add_read(m + 14, 0, $urandom_range(31));
    add_slot(m + 20, 1'b1, 1'b1, 1'b0, 0, '0);
    hold_armed(m + 2, m + 12);
    play();
    check_plan();
    read_all(1);

    // gapless one-word unloads, each increment taken from the one before
    phase = "one-word unloads";
    new_plan();
    m = ROUND_TRIP + 1;
    for (int i = 0; i < 12; i++)
      add_slot(m + i, 1'b1, 1'b1, 1'b1, 0, random_fails(60) | 128'h1);
    m += 12;
    add_read(m + 4, 0, 0);
    add_read(m + 5, 0, 1);
    play();
    check_plan();
    read_all(1);

    // gapless odd unloads of 3 and 5 words, some one-word ones between
    phase = "odd unloads";
    new_plan();
    m = ROUND_TRIP + 1;
    lengths = '{3, 3, 3, 1, 5, 5, 1, 1, 3, 5, 2, 3};
    foreach (lengths[i]) begin
      for (int w = 0; w < lengths[i]; w++)
        add_slot(m + w, 1'b1, 1'b1, 1'b1, w, random_fails(30));
      m += lengths[i];
    end
    add_read(m + 4, 2, $urandom_range(31));
    add_read(m + 5, 1, $urandom_range(31));
    add_read(m + 6, 4, $urandom_range(31));
    play();
    check_plan();
    read_all(5);

    // out of order without a flag: same-parity words one slot apart, and a word again two
    // slots later, so that the read takes the pending update
    phase = "unflagged out of order";
    new_plan();
    m = ROUND_TRIP + 1;
    words = '{2, 1, 2, -1, 4, -1, 4, 3, -1, 3, 0, 2, 3, -1, 5, 0, 0, 2, 1, -1};
    foreach (words[i]) begin
      if (words[i] >= 0)
        add_slot(m, 1'b1, 1'b1, 1'b1, words[i], random_fails(40));
      m++;
    end
    add_slot(m, 1'b1, 1'b1, 1'b1, 3, random_fails(40));
    add_slot(m + 1, 1'b1, 1'b1, 1'b0, 5, '0);
    add_slot(m + 2, 1'b1, 1'b1, 1'b1, 5, random_fails(40));
    m += 3;
    hold_armed(ROUND_TRIP - 1, m);
    add_read(m + 5, 2, $urandom_range(31));
    add_read(m + 6, 4, $urandom_range(31));
    play();
    check_plan();
    read_all(6);

    // broken order: pairs of nonzero words of one parity in consecutive compared slots, and
    // neighbours that must not flag
    phase = "broken order";
    new_plan();
    m = ROUND_TRIP + 1;
    add_slot(m, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
    add_slot(m + 1, 1'b1, 1'b1, 1'b1, 3, random_fails(20));
    add_slot(m + 10, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
    add_slot(m + 11, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
    add_slot(m + 20, 1'b1, 1'b1, 1'b1, 127, random_fails(20));
    add_slot(m + 21, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
    add_slot(m + 30, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
    add_slot(m + 31, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
    add_slot(m + 40, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
    add_slot(m + 41, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
    add_slot(m + 50, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
    add_slot(m + 51, 1'b1, 1'b1, 1'b1, 2, random_fails(20));
    add_slot(m + 60, 1'b1, 1'b1, 1'b1, 3, random_fails(20));
    add_slot(m + 62, 1'b1, 1'b1, 1'b1, 5, random_fails(20));
    add_slot(m + 70, 1'b1, 1'b1, 1'b1, 3, random_fails(20));
    add_slot(m + 71, 1'b1, 1'b1, 1'b0, 5, '0);
    add_slot(m + 72, 1'b1, 1'b1, 1'b1, 5, random_fails(20));
    add_slot(m + 80, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
    add_slot(m + 81, 1'b0, 1'b1, 1'b1, 3, random_fails(20));
    add_slot(m + 82, 1'b1, 1'b1, 1'b1, 5, random_fails(20));
    add_slot(m + 90, 1'b0, 1'b1, 1'b1, 4, random_fails(20));
    add_slot(m + 91, 1'b1, 1'b1, 1'b1, 6, random_fails(20));

    // three in a row: the port table does not say when the last write lands, so busy is
    // left open there
    add_slot(m + 100, 1'b1, 1'b1, 1'b1, 4, random_fails(20));
    add_slot(m + 101, 1'b1, 1'b1, 1'b1, 6, random_fails(20));
    add_slot(m + 102, 1'b1, 1'b1, 1'b1, 8, random_fails(20));
    open_busy(m + 104, m + 112);
    hold_armed(m - 2, m + 110);
    add_clear(m + 120);
    play();
    check_plan();
    read_all(5);
  endtask

  task automatic reset_part();
    rst_n = 1'b0;
    repeat (6)
      @(posedge clk_core);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic run(real period, bit full);
    int m;
    period_ns = period;
    foreach (counter[w, f])
      counter[w][f] = 0;
    reset_part();
    if (!full) begin
      finished = 1'b1;
      return;
    end

    // a clear alone
    phase = "clear";
    new_plan();
    add_clear(1);
    play();
    check_plan();
    read_all();

    // lone slots: compared in each bank, misaligned both ways, and not armed
    phase = "lone slots";
    new_plan();
    add_slot(ROUND_TRIP + 1, 1'b1, 1'b1, 1'b1, 1, random_fails(12));
    add_slot(ROUND_TRIP + 11, 1'b1, 1'b1, 1'b1, 2, random_fails(12));
    add_slot(ROUND_TRIP + 21, 1'b1, 1'b1, 1'b0, 3, '0);
    add_slot(ROUND_TRIP + 31, 1'b1, 1'b0, 1'b1, 0, '0);
    add_slot(ROUND_TRIP + 41, 1'b0, 1'b1, 1'b1, 0, random_fails(12));
    play();
    check_plan();

    // a one-word unload, a gap, then two-word unloads with no gap, and a read in the
    // first cycle in which busy is low again
    phase = "write-backs";
    new_plan();
    m = ROUND_TRIP + 1;
    add_slot(m, 1'b1, 1'b1, 1'b1, 0, random_fails(40));
    m += 2;
    for (int p = 0; p < 6; p++) begin
      add_slot(m, 1'b1, 1'b1, 1'b1, 0, random_fails(40));
      add_slot(m + 1, 1'b1, 1'b1, 1'b1, 1, random_fails(40));
      m += 2;
    end
    add_read(m + 4, 0, 5);
    add_read(m + 5, 1, 6);
    play();
    check_plan();
    read_all();

    // an odd unload straight into a two-word one, and a clear after it leaves every counter
    // at zero
    phase = "odd into two-word";
    new_plan();
    m = ROUND_TRIP + 1;
    for (int w = 0; w < 3; w++)
      add_slot(m + w, 1'b1, 1'b1, 1'b1, w, random_fails(20));
    add_slot(m + 3, 1'b1, 1'b1, 1'b1, 0, random_fails(20));
    add_slot(m + 4, 1'b1, 1'b1, 1'b1, 1, random_fails(20));
    add_clear(m + 12);
    play();
    check_plan();
    read_all();

    unload_rules();
    $display("partition ports: %0d errors", errors);
    finished = 1'b1;
  endtask

endmodule
