`timescale 1ns/1ps

package cmp_bench_pkg;

  import cmp_stream_pkg::*;
  import cmp_model_pkg::*;
  import cmp_driver_pkg::*;

  localparam bit [16:0] COUNTER_BASE = 17'h00000;
  localparam bit [16:0] BIN_BASE = 17'h10000;
  localparam bit [16:0] LOG_BASE = 17'h14000;
  localparam bit [16:0] CONTROL = 17'h18000;
  localparam bit [16:0] STATUS = 17'h18004;
  localparam bit [16:0] ROUND_TRIP = 17'h18008;
  localparam bit [16:0] INFO = 17'h1800c;
  localparam bit [16:0] DOMAIN_MAP = 17'h18010;
  localparam bit [16:0] LOG_COUNT = 17'h18020;
  localparam bit [16:0] BIN_DROPS = 17'h18024;
  localparam bit [16:0] WORDS = 17'h18028;
  localparam bit [16:0] AXI_STATUS = 17'h18040;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int IDLE = 0;
  localparam int CLEARING = 1;
  localparam int ARMED = 2;
  localparam int DRAINING = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  localparam int FAILING_WORD = 0;
  localparam int EXPECTED_ALONE = 1;
  localparam int RESPONSE_ALONE = 2;

  localparam int RESET_CYCLES = 16;
  localparam int SYNC_EDGES = 4;
  localparam int CLEAR_CYCLES = 2048;

  class cmp_bench;

    virtual cmp_pins_if pins;
    cmp_axi_master      axi;
    cmp_stream_player   player;
    cmp_flag_monitor    flag;
    real                period_ns;

    function new(virtual cmp_pins_if pins_in, real period);
      pins = pins_in;
      period_ns = period;
      axi = new(pins_in);
      player = new(pins_in);
      flag = new(pins_in);
      model = new();
      axi.skew_ns = 0.2 * period;
      player.skew_ns = 0.2 * period;
      axi.idle_pins();
      player.idle_pins();
    endfunction

    // error count

    int errors = 0;

    function automatic void fail(string message);
      errors++;
      $display("ERROR [cycle %0d] %s", pins.cycle, message);
      if (errors >= 200)
        give_up("too many mismatches");
    endfunction

    // a run that has lost the bus ends at once
    function automatic void give_up(string reason);
      $display("ERROR [cycle %0d] %s, the run ends here", pins.cycle, reason);
      $display("BENCH FAIL (%0d errors)", errors + axi.hangs);
      $error("%s", reason);
      $finish;
    endfunction

    // low from the armed state, then high from six cycles after the failing word
    function automatic int check_flag(int from_cycle, int to_cycle, int failing_cycle, string what);
      int expected_rise;
      int measured;
      expected_rise = (failing_cycle >= 0) ? failing_cycle + 6 : -1;
      measured = -1;
      if (flag.value_at(from_cycle) !== 1'b0)
        fail($sformatf("%s: fail_flag is %b at cycle %0d, before any failing word", what,
                       flag.value_at(from_cycle), from_cycle));
      foreach (flag.change_cycle[i]) begin
        if (flag.change_cycle[i] > from_cycle && flag.change_cycle[i] <= to_cycle) begin
          if (flag.change_value[i] === 1'b1 && measured < 0 && failing_cycle >= 0) begin
            measured = flag.change_cycle[i] - failing_cycle;
            if (flag.change_cycle[i] != expected_rise)
              fail($sformatf("%s: fail_flag rose %0d cycles after the failing word of cycle %0d, not 6",
                             what, measured, failing_cycle));
          end else begin
            fail($sformatf("%s: fail_flag changed to %b at cycle %0d (failing word at cycle %0d)", what,
                           flag.change_value[i], flag.change_cycle[i], failing_cycle));
          end
        end
      end
      if (failing_cycle >= 0 && measured < 0)
        fail($sformatf("%s: fail_flag never rose for the failing word of cycle %0d", what,
                       failing_cycle));
      return measured;
    endfunction

    // register access

    // the STATUS fields in which two values differ, for messages
    function automatic string status_difference(bit [31:0] observed, bit [31:0] expected,
                                                bit [31:0] care = '1);
      bit [31:0] differ;
      string     names [$];
      string     text;
      differ = (observed ^ expected) & care;
      if (differ[1:0] != 2'd0)
        names.push_back("STATE");
      if (differ[4])
        names.push_back("ALIGN_ERROR");
      if (differ[5])
        names.push_back("OVERRUN");
      if (differ[6])
        names.push_back("LOG_FULL");
      if (differ[7])
        names.push_back("FAIL");
      if (differ[8])
        names.push_back("LOG_LOST");
      if (differ[31:9] != 23'd0 || differ[3:2] != 2'd0)
        names.push_back("unused bits");
      if (names.size() == 0)
        return "";
      text = names[0];
      for (int i = 1; i < names.size(); i++)
        text = {text, ", ", names[i]};
      return $sformatf(" (%s %s)", text, names.size() == 1 ? "differs" : "differ");
    endfunction

    // LOG_LOST is set only while 256 records are held, and both clear together
    function automatic void check_status_word(bit [31:0] status_word, string what);
      if (status_word[8] && !status_word[6])
        fail($sformatf("%s: STATUS %08h has LOG_LOST without LOG_FULL", what, status_word));
    endfunction

    task automatic wait_cycles(int count);
      repeat (count)
        @(posedge pins.clk_core);
    endtask

    task automatic axi_read(input bit [16:0] address, output bit [31:0] data, output bit [1:0] response);
      int status;
      axi.read(address, data, response, status);
      if (status != ANSWERED)
        fail($sformatf("read of %05h ended without a response (status %0d)", address, status));
      else if (address == STATUS && response == OKAY)
        check_status_word(data, "STATUS read");
      if (axi.hangs >= 4)
        give_up("the bus hung");
    endtask

    task automatic axi_write(input bit [16:0] address, input bit [31:0] data, output bit [1:0] response,
                             input bit [3:0] strobe = 4'hf);
      int status;
      axi.write(address, data, strobe, response, status);
      if (status != ANSWERED)
        fail($sformatf("write of %05h ended without a response (status %0d)", address, status));
      if (axi.hangs >= 4)
        give_up("the bus hung");
    endtask

    task automatic expect_read(input bit [16:0] address, input bit [31:0] expected,
                               input bit [1:0] expected_response = OKAY, input bit [31:0] care = '1);
      bit [31:0] data;
      bit [1:0]  response;
      axi_read(address, data, response);
      if (response != expected_response)
        fail($sformatf("read of %05h: response %0d, expected %0d", address, response, expected_response));
      else if (expected_response == OKAY && ((data ^ expected) & care) != 0)
        fail($sformatf("read of %05h: %08h, expected %08h%s", address, data, expected,
                       address == STATUS ? status_difference(data, expected, care) : ""));
    endtask

    task automatic expect_write(input bit [16:0] address, input bit [31:0] data,
                                input bit [1:0] expected_response = OKAY, input bit [3:0] strobe = 4'hf);
      bit [1:0] response;
      axi_write(address, data, response, strobe);
      if (response != expected_response)
        fail($sformatf("write of %08h to %05h: response %0d, expected %0d", data, address, response,
                       expected_response));
    endtask

    task automatic read_word(input bit [16:0] address, output bit [31:0] data);
      bit [1:0] response;
      axi_read(address, data, response);
      if (response != OKAY)
        fail($sformatf("read of %05h: response %0d, expected OKAY", address, response));
    endtask

    function automatic bit [16:0] counter_address(int chain, int flop);
      return {1'b0, 2'(chain / 16), 7'(flop / 8), 4'(chain % 16), 1'((flop % 8) / 4), 2'b00};
    endfunction

    function automatic bit [16:0] bin_address(int entry, bit first_flop);
      return BIN_BASE | 17'(entry << 3) | (first_flop ? 17'h4 : 17'h0);
    endfunction

    function automatic bit [16:0] log_address(int record, bit high);
      return LOG_BASE | 17'(record << 3) | (high ? 17'h4 : 17'h0);
    endfunction

    // configuration and the model

    cmp_model  model;
    int        round_trip = 16;
    bit [31:0] domain_map [4];
    int        counter_width = 8;

    function automatic void model_configuration();
      for (int c = 0; c < CHAINS; c++)
        model.domain_of[c] = domain_map[c / 16][2 * (c % 16) +: 2];
      model.counter_width = counter_width;
    endfunction

    function automatic void core_reset_configuration();
      round_trip = 16;
      for (int i = 0; i < 4; i++)
        domain_map[i] = '0;
      model_configuration();
    endfunction

    // every domain gets at least one chain
    function automatic void random_domain_map();
      for (int i = 0; i < 4; i++)
        domain_map[i] = $urandom();
      for (int d = 0; d < 4; d++) begin
        int chain;
        chain = $urandom_range(63);
        domain_map[chain / 16][2 * (chain % 16) +: 2] = 2'(d);
      end
    endfunction

    task automatic configure(int new_round_trip);
      round_trip = new_round_trip;
      expect_write(ROUND_TRIP, 32'(round_trip));
      for (int i = 0; i < 4; i++)
        expect_write(DOMAIN_MAP + 17'(4 * i), domain_map[i]);
      model_configuration();
    endtask

    function automatic int chain_in_domain(int domain);
      int start;
      start = $urandom_range(63);
      for (int i = 0; i < CHAINS; i++)
        if (model.domain_of[(start + i) % CHAINS] == domain)
          return (start + i) % CHAINS;
      return -1;
    endfunction

    // one test segment: Start, traffic, Stop, then every figure against the model

    int segment_start_cycle;
    int segment_clearing_cycle;
    int segment_armed_cycle;
    int segment_first_cycle;
    int segment_stop_cycle;
    bit segment_stop_in_traffic;
    int segment_flag_latency;
    int segment_stamp_offset;

    int        focus_flop [$];
    bit [63:0] observed_record [LOG_DEPTH];
    bit        observed_record_valid [LOG_DEPTH];
    bit [31:0] observed_counter [bit [16:0]];

    // traffic may already run through the clear, and then FAIL can be set once armed
    task automatic start_test(input bit in_traffic = 1'b0);
      bit [31:0] status_word;
      int        polls;
      expect_write(CONTROL, 32'h1);
      segment_start_cycle = axi.write_accept_cycle;
      read_word(STATUS, status_word);
      if (status_word != CLEARING)
        fail($sformatf("STATUS %08h right after Start, expected clearing with every bit cleared%s",
                       status_word, status_difference(status_word, CLEARING)));
      expect_read(WORDS, 32'h0);
      expect_read(LOG_COUNT, 32'h0);
      expect_read(BIN_DROPS, 32'h0);
      wait_cycles(CLEAR_CYCLES - 100);
      polls = 0;
      do begin
        if (status_word[1:0] == CLEARING)
          segment_clearing_cycle = axi.read_raise_cycle;
        read_word(STATUS, status_word);
        polls++;
        if (status_word[1:0] != CLEARING && status_word[1:0] != ARMED)
          fail($sformatf("STATUS %08h while the clear runs", status_word));
        else if (status_word[1:0] == CLEARING && status_word != CLEARING)
          fail($sformatf("STATUS %08h while the clear runs, expected every bit cleared%s", status_word,
                         status_difference(status_word, CLEARING)));
      end while (status_word[1:0] != ARMED && polls < 200);
      segment_armed_cycle = axi.read_answer_cycle;
      if (status_word[1:0] != ARMED)
        fail("the checker never armed after Start");
      if (segment_armed_cycle < segment_start_cycle + CLEAR_CYCLES)
        fail($sformatf("armed %0d cycles after Start, before the clear of %0d cycles could end",
                       segment_armed_cycle - segment_start_cycle, CLEAR_CYCLES));
      // in traffic the first armed slots may set ALIGN_ERROR, OVERRUN and FAIL before this read,
      // but they are far too few to fill the log
      if (in_traffic ? (status_word[8] || status_word[6]) : status_word[8:4] != 5'd0)
        fail($sformatf("STATUS %08h after the clear, sticky bits or FAIL left set%s", status_word,
                       status_difference(status_word, ARMED, in_traffic ? 32'h140 : 32'h1f0)));
      model.start();
      segment_stop_in_traffic = 1'b0;
    endtask

    // a Stop during the clear lets the clear finish first
    task automatic wait_idle(string what, input bit allow_clearing = 1'b0);
      bit [31:0] status_word;
      bit [31:0] log_flags;
      int        polls;
      polls = 0;
      log_flags = '0;
      do begin
        read_word(STATUS, status_word);
        polls++;
        if (status_word[1:0] == ARMED || (status_word[1:0] == CLEARING && !allow_clearing))
          fail($sformatf("%s: STATUS %08h after Stop", what, status_word));
        if (status_word[1:0] != CLEARING && (log_flags & ~status_word) != 0)
          fail($sformatf("%s: STATUS %08h after Stop, where an earlier read had %08h%s", what, status_word,
                         log_flags, status_difference(status_word, log_flags, log_flags)));
        log_flags |= status_word & 32'h140;
      end while (status_word[1:0] != IDLE && polls < 400);
      if (status_word[1:0] != IDLE)
        fail($sformatf("%s: the checker never returned to idle", what));
    endtask

    task automatic stop_test();
      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      wait_idle("Stop");
    endtask

    task automatic play(cmp_stream stream);
      player.play(stream, round_trip);
      segment_first_cycle = player.first_cycle;
    endtask

    task automatic run_segment(cmp_stream stream);
      start_test();
      play(stream);
      wait_cycles(48);
      stop_test();
    endtask

    // the first compared slot after Stop was taken must lie after the Stop's arrival
    function automatic int stop_window(cmp_stream stream, int first_armed, int words);
      int last;
      int next;
      last = cmp_model::compared_slot(stream, first_armed, words);
      if (last < 0 && words > 0) begin
        fail($sformatf("WORDS %0d is more than the %0d compared slots played", words,
                       stream.compared_slots()));
        return stream.length() + 64;
      end
      next = cmp_model::compared_slot(stream, first_armed, words + 1);
      if (segment_first_cycle + last + round_trip > segment_stop_cycle + 80)
        fail($sformatf("slot %0d was armed, far behind Stop at cycle %0d", last, segment_stop_cycle));
      if (next >= 0 && segment_first_cycle + next + round_trip < segment_stop_cycle)
        fail($sformatf("slot %0d was not armed, though it reached the south pins before Stop", next));
      return last;
    endfunction

    task automatic read_record(int record, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      read_word(log_address(record, 1'b0), low);
      read_word(log_address(record, 1'b1), high);
      value = {high, low};
      observed_record[record] = value;
      observed_record_valid[record] = 1'b1;
    endtask

    function automatic bit [63:0] expected_record(int record);
      bit [63:0] value;
      value = model.log_record[record];
      if (record < model.held_records())
        value[26:0] = 27'(value[26:0] + segment_stamp_offset);
      return value;
    endfunction

    function automatic bit records_match(bit [63:0] observed, bit [63:0] expected);
      bit [63:0] care;
      care = '1;
      if (!expected[62])
        care[61:46] = '0;
      return ((observed ^ expected) & care) == 0;
    endfunction

    task automatic check_record(int record);
      bit [63:0] value;
      read_record(record, value);
      if (!records_match(value, expected_record(record)))
        fail($sformatf("log record %0d: %016h, expected %016h", record, value, expected_record(record)));
    endtask

    task automatic check_bin(int entry);
      bit [31:0] count;
      bit [31:0] first;
      read_word(bin_address(entry, 1'b0), count);
      read_word(bin_address(entry, 1'b1), first);
      if (count != {9'd0, model.bin_count[entry]} || first != {16'd0, model.bin_first[entry]})
        fail($sformatf("bin %0d (pattern %0d domain %0d): count %0d first %04h, expected %0d %04h",
                       entry, entry / 4, entry % 4, count, first, model.bin_count[entry],
                       model.bin_first[entry]));
    endtask

    task automatic check_counter_word(bit [16:0] address);
      bit [31:0] data;
      bit [31:0] expected;
      int        chain;
      int        flop;
      chain = 16 * address[15:14] + address[6:3];
      flop = 8 * address[13:7] + 4 * address[2];
      for (int j = 0; j < 4; j++)
        expected[8*j +: 8] = model.counter[chain][flop + j];
      read_word(address, data);
      observed_counter[address] = data;
      if (data != expected)
        fail($sformatf("counters of chain %0d flops %0d to %0d: %08h, expected %08h", chain, flop,
                       flop + 3, data, expected));
    endtask

    // every counter of some unload words
    task automatic check_counter_words(int first_word, int last_word);
      for (int w = first_word; w <= last_word; w++)
        for (int c = 0; c < CHAINS; c++)
          for (int half = 0; half < 2; half++)
            check_counter_word(counter_address(c, 8 * w + 4 * half));
    endtask

    task automatic check_segment(cmp_stream stream, input int counter_reads = 32, input int bin_reads = 16,
                                 input int log_reads = 16, input bit check_counters = 1'b1,
                                 input string what = "segment", input int first_armed = 0);
      bit [31:0] status_word;
      bit [31:0] words_word;
      bit [31:0] count_word;
      bit [31:0] drops_word;
      bit [31:0] expected_status;
      int        last_armed;
      int        held;
      int        chosen [$];
      int        touched [$];
      int        failing_cycle;
      bit        found;

      read_word(STATUS, status_word);
      read_word(WORDS, words_word);
      read_word(LOG_COUNT, count_word);
      read_word(BIN_DROPS, drops_word);
      if (status_word[1:0] != IDLE)
        fail($sformatf("%s: STATUS %08h, expected idle", what, status_word));

      // armed window: the whole stream, or up to the slot that WORDS names
      if (segment_stop_in_traffic)
        last_armed = stop_window(stream, first_armed, words_word);
      else
        last_armed = stream.length() + 64;
      model.start();
      model.run(stream, first_armed, last_armed, 0);

      // the first record fixes the distance of the first armed slot from the stream; that
      // slot's arm point lies between the last STATUS read that saw clearing and the first
      // that saw armed
      segment_stamp_offset = 0;
      foreach (observed_record_valid[r])
        observed_record_valid[r] = 1'b0;
      held = model.held_records();
      if (held > 0 && count_word > 0) begin
        bit [63:0] value;
        int        first_armed_cycle;
        read_record(0, value);
        segment_stamp_offset = int'(value[26:0]) - int'(model.log_record[0][26:0]);
        first_armed_cycle = segment_first_cycle - segment_stamp_offset;
        if (first_armed_cycle > segment_armed_cycle - round_trip + 2 ||
            first_armed_cycle < segment_clearing_cycle - round_trip)
          fail($sformatf("%s: stamps place the first armed slot at cycle %0d, outside cycles %0d to %0d",
                         what, first_armed_cycle, segment_clearing_cycle - round_trip,
                         segment_armed_cycle - round_trip + 2));
      end

      // when Stop met traffic, the drain may end the open pattern at any edge after the last slot
      found = 1'b0;
      if (segment_stop_in_traffic) begin
        for (int delay = 0; delay <= 64 && !found; delay++) begin
          model.settle_bins(delay);
          found = (model.bin_drops == drops_word);
        end
      end
      if (!found)
        model.settle_bins(64);

      expected_status = {23'd0, model.log_lost, model.first_fail_slot >= 0, held == LOG_DEPTH,
                         model.overrun, model.align_error, 4'd0};
      if (status_word != expected_status)
        fail($sformatf("%s: STATUS %08h, expected %08h%s", what, status_word, expected_status,
                       status_difference(status_word, expected_status)));
      if (words_word != model.words)
        fail($sformatf("%s: WORDS %0d, expected %0d", what, words_word, model.words));
      if (count_word != held)
        fail($sformatf("%s: LOG_COUNT %0d, expected %0d", what, count_word, held));
      if (drops_word != model.bin_drops)
        fail($sformatf("%s: BIN_DROPS %0d, expected %0d", what, drops_word, model.bin_drops));

      // event log: the first and last records, some between, and unwritten ones read as zero
      chosen.delete();
      if (held <= log_reads) begin
        for (int r = 0; r < held; r++)
          chosen.push_back(r);
      end else begin
        for (int r = 0; r < log_reads / 2; r++)
          chosen.push_back(r);
        for (int r = held - 4; r < held; r++)
          chosen.push_back(r);
        for (int i = 0; i < log_reads / 2 - 4; i++)
          chosen.push_back($urandom_range(held - 1));
      end
      if (held < LOG_DEPTH) begin
        chosen.push_back(held);
        chosen.push_back($urandom_range(LOG_DEPTH - 1, held));
      end
      foreach (chosen[i])
        check_record(chosen[i]);
      if (segment_stop_in_traffic) begin
        foreach (observed_record_valid[r])
          if (observed_record_valid[r] && observed_record[r][63])
            fail($sformatf("%s: misaligned record %0d after Stop in an aligned stream", what, r));
      end

      // bins: entries that the model wrote, and a few that it did not
      touched.delete();
      foreach (model.bin_count[e])
        if (model.bin_count[e] != 0)
          touched.push_back(e);
      touched.shuffle();
      for (int i = 0; i < touched.size() && i < bin_reads; i++)
        check_bin(touched[i]);
      for (int i = 0; i < 2; i++)
        check_bin($urandom_range(BINS - 1));

      // counters: the focus flops, then random ones; an overrun leaves them inexact
      if (check_counters && !model.overrun) begin
        bit [16:0] addresses [$];
        bit        listed [bit [16:0]];
        observed_counter.delete();
        foreach (focus_flop[i]) begin
          bit [16:0] address;
          address = counter_address(focus_flop[i] / FLOPS, focus_flop[i] % FLOPS);
          if (!listed.exists(address)) begin
            listed[address] = 1'b1;
            addresses.push_back(address);
          end
        end
        for (int i = 0; i < counter_reads; i++) begin
          bit [16:0] address;
          int        chain;
          int        flop;
          chain = $urandom_range(CHAINS - 1);
          flop = $urandom_range(FLOPS - 1);
          if (i % 2 == 0)
            flop = $urandom_range(8 * (max_word_played(stream) + 1) - 1);
          address = counter_address(chain, flop);
          if (!listed.exists(address)) begin
            listed[address] = 1'b1;
            addresses.push_back(address);
          end
        end
        foreach (addresses[i])
          check_counter_word(addresses[i]);
      end

      // fail_flag, from the armed state to now
      failing_cycle = -1;
      if (model.first_fail_slot >= 0)
        failing_cycle = segment_first_cycle + model.first_fail_slot + round_trip;
      segment_flag_latency = check_flag(segment_clearing_cycle, pins.cycle - 2, failing_cycle, what);
      $display("%s: round trip %0d, %0d slots, WORDS %0d, %0d records, BIN_DROPS %0d, STATUS %02h, flag after %0d",
               what, round_trip, stream.length(), words_word, count_word, drops_word, status_word,
               segment_flag_latency);
    endtask

    function automatic int max_word_played(cmp_stream stream);
      int highest;
      highest = 0;
      foreach (stream.word[k])
        if (stream.pat_valid[k] && stream.word[k] > highest)
          highest = stream.word[k];
      return highest;
    endfunction

    function automatic void add_focus(int chain, int flop);
      focus_flop.push_back(chain * FLOPS + flop);
    endfunction

    // resets

    int reset_fall_cycle;
    int reset_release_cycle;

    // the latest clk_core edge; cycle itself moves on at the falling edge
    function automatic int edge_cycle();
      return pins.clk_core ? pins.cycle : pins.cycle - 1;
    endfunction

    // the pins move a fraction of a cycle after a clk_core edge, away from every edge
    task automatic pulse_reset(int kind, real fraction = 0.3, int length = RESET_CYCLES);
      #(fraction * period_ns);
      reset_fall_cycle = edge_cycle();
      if (kind != RESET_AXI)
        pins.rst_core_n = 1'b0;
      if (kind != RESET_CORE)
        pins.rst_axi_n = 1'b0;
      #(length * period_ns);
      reset_release_cycle = edge_cycle();
      pins.rst_core_n = 1'b1;
      pins.rst_axi_n = 1'b1;
    endtask

    function automatic real random_fraction();
      int tenths;
      tenths = $urandom_range(8, 1);
      return (tenths < 5) ? tenths / 10.0 : (tenths + 1) / 10.0;
    endfunction

    function automatic int axi_edge_after(int from_cycle, int count);
      int edge_cycle;
      edge_cycle = from_cycle + 1;
      if (edge_cycle % 2 != 0)
        edge_cycle++;
      return edge_cycle + 2 * (count - 1);
    endfunction

    task automatic initial_reset();
      pins.rst_core_n = 1'b0;
      pins.rst_axi_n = 1'b0;
      wait_cycles(24);
      #(0.3 * period_ns);
      pins.rst_core_n = 1'b1;
      pins.rst_axi_n = 1'b1;
      wait_cycles(2);
      pins.monitor_enable = 1'b1;
      flag.on = 1'b1;
    endtask

    task automatic read_info();
      bit [31:0] info;
      read_word(INFO, info);
      counter_width = info[3:0];
      if (counter_width < 6 || counter_width > 8 || info[31:4] != 0) begin
        fail($sformatf("INFO %08h, expected a counter width of 6 to 8", info));
        counter_width = 8;
      end
      model.counter_width = counter_width;
    endtask

    task automatic check_reset_values(string what);
      expect_read(STATUS, 32'h0);
      expect_read(ROUND_TRIP, 32'd16);
      for (int i = 0; i < 4; i++)
        expect_read(DOMAIN_MAP + 17'(4 * i), 32'h0);
      expect_read(LOG_COUNT, 32'h0);
      if (pins.s_fail_flag !== 1'b0)
        fail($sformatf("%s: fail_flag is %b after a core reset", what, pins.s_fail_flag));
    endtask

    // throughput and the power workload

    task automatic test_workload();
      cmp_stream stream;
      longint    fail_sum;
      longint    counter_sum;
      int        span;
      int        held;
      int        worst_latency;
      int        pattern;

      player.idle_random = 1'b0;
      random_domain_map();
      configure(32);

      // every bit of every word fails, so each compared bit moves its counter once
      stream = new();
      for (int p = 0; p < 32; p++)
        for (int w = 0; w < 4; w++)
          stream.add_word(9'(400 + p), 7'(w), '1);
      focus_flop.delete();
      for (int c = 0; c < CHAINS; c++)
        for (int f = 0; f < 32; f += 4)
          add_focus(c, f);
      run_segment(stream);
      check_segment(stream, 0, 8, LOG_DEPTH, 1'b1, "throughput");
      worst_latency = segment_flag_latency;

      // compared bits from the records' fail counts, updates from the counters, cycles from the stamps
      held = model.held_records();
      fail_sum = 0;
      for (int r = 0; r < held; r++)
        if (observed_record_valid[r])
          fail_sum += observed_record[r][45:36];
      span = int'(observed_record[held - 1][26:0]) - int'(observed_record[0][26:0]) + 1;
      counter_sum = 0;
      foreach (observed_counter[address])
        for (int j = 0; j < 4; j++)
          counter_sum += observed_counter[address][8*j +: 8];
      if (span < 1)
        span = 1;

      // representative traffic: scan unloads of the usual lengths, a few failing patterns and X masks
      stream = new();
      pattern = $urandom_range(511);
      while (stream.length() < 3000) begin
        int pick;
        int length;
        pick = $urandom_range(99);
        if (pick < 40)
          length = 128;
        else if (pick < 60)
          length = 64;
        else if (pick < 75)
          length = 32;
        else if (pick < 85)
          length = 16;
        else if (pick < 92)
          length = 8;
        else
          length = 2 * $urandom_range(1, 3);
        stream.add_unload(9'(pattern), length, ($urandom_range(99) < 40) ? 1 : 0, 30);
        pattern = (pattern + 1) % 512;
      end
      focus_flop.delete();
      run_segment(stream);
      check_segment(stream, 64, 32, 32, 1'b1, "workload");
      if (segment_flag_latency > worst_latency)
        worst_latency = segment_flag_latency;
      if (worst_latency < 0)
        worst_latency = 99;

      $display("FIGURE compared_bits_per_cycle %0d", fail_sum / span);
      $display("FIGURE counter_updates_per_cycle %0d", counter_sum / span);
      $display("FIGURE fail_flag_cycles %0d", worst_latency);
      if (fail_sum / span != 512 || counter_sum / span != 512)
        fail($sformatf("throughput: %0d fail bits and %0d counter updates in %0d cycles", fail_sum,
                       counter_sum, span));
    endtask

    // counters

    // the same flops fail in every pattern: chain 5 flop 3, chain 37 flop 12, and chain 60 in the last word
    task automatic add_focus_unload(cmp_stream stream, int pattern, int length, int gap);
      for (int w = 0; w < length; w++) begin
        bit [511:0] fails;
        bit [511:0] x_mask;
        fails = cmp_stream::sparse_bits(4, 2);
        if (w == 0)
          fails |= cmp_stream::chain_bits(5, 8'h08);
        if (w == 1)
          fails |= cmp_stream::chain_bits(37, 8'h10);
        if (w == length - 1)
          fails |= cmp_stream::chain_bits(60, 8'h01);
        x_mask = cmp_stream::sparse_bits(20, 4);
        x_mask[8*5 +: 8] = 8'h00;
        x_mask[8*37 +: 8] = 8'h00;
        x_mask[8*60 +: 8] = 8'h00;
        stream.add_word(9'(pattern), 7'(w), fails, x_mask, cmp_stream::random_word());
      end
      stream.add_idle(gap);
      add_focus(60, 8 * (length - 1));
    endtask

    task automatic test_counters();
      cmp_stream  stream;
      int         pattern;
      int         lengths [$];
      bit [511:0] spanning;
      bit [511:0] x_mask;

      random_domain_map();
      configure($urandom_range(8, 60));
      focus_flop.delete();
      add_focus(5, 3);
      add_focus(37, 12);

      // one word that fails in all four partitions
      stream = new();
      spanning = cmp_stream::chain_bits(3, 8'h81) | cmp_stream::chain_bits(20, 8'h10) |
                 cmp_stream::chain_bits(40, 8'hff) | cmp_stream::chain_bits(61, 8'h02);
      for (int w = 0; w < 4; w++) begin
        x_mask = cmp_stream::sparse_bits(20, 4) & ~(cmp_stream::chain_bits(3, 8'hff) |
                 cmp_stream::chain_bits(20, 8'hff) | cmp_stream::chain_bits(40, 8'hff) |
                 cmp_stream::chain_bits(61, 8'hff));
        stream.add_word(9'd300, 7'(w), (w == 2) ? spanning : '0, x_mask, cmp_stream::random_word());
      end
      add_focus(3, 16);
      add_focus(3, 23);
      add_focus(20, 20);
      add_focus(40, 16);
      add_focus(40, 20);
      add_focus(61, 17);

      // back-to-back two-word unloads, then with one idle slot between them
      pattern = 10;
      for (int i = 0; i < 48; i++)
        add_focus_unload(stream, pattern++, 2, 0);
      for (int i = 0; i < 24; i++)
        add_focus_unload(stream, pattern++, 2, 1);

      // mixed with longer unloads
      lengths = '{4, 2, 2, 64, 2, 128, 2, 4, 2, 2, 64, 2, 2};
      foreach (lengths[i])
        add_focus_unload(stream, pattern++, lengths[i], 0);

      // odd unloads, each followed by one idle slot
      lengths = '{3, 1, 5, 125, 3, 7, 1, 2, 3};
      foreach (lengths[i])
        add_focus_unload(stream, pattern++, lengths[i], lengths[i] % 2);

      run_segment(stream);
      check_segment(stream, 256, 32, 24, 1'b1, "counters");
      if (model.overrun)
        fail("the counter stream broke the unload rule");

      // saturation: 300 patterns fail the same flops, and the log fills
      stream = new();
      for (int p = 0; p < 300; p++) begin
        stream.add_word(9'(p), 7'd0, cmp_stream::chain_bits(0, 8'h01) | cmp_stream::chain_bits(10, 8'hff));
        stream.add_word(9'(p), 7'd1, cmp_stream::chain_bits(63, 8'h80));
      end
      focus_flop.delete();
      add_focus(0, 0);
      add_focus(10, 0);
      add_focus(10, 4);
      add_focus(63, 12);
      run_segment(stream);
      check_segment(stream, 8, 16, 16, 1'b1, "saturation");
      if (model.counter[10][0] != model.counter_max() || model.held_records() != LOG_DEPTH)
        fail("the saturation stream did not reach saturation and a full log");

      // every field of both banks saturates, and after the first pattern each increment takes
      // its count from the write-back register
      stream = new();
      for (int p = 0; p < 300; p++) begin
        stream.add_word(9'(p), 7'd0, '1);
        stream.add_word(9'(p), 7'd1, '1);
      end
      focus_flop.delete();
      run_segment(stream);
      check_segment(stream, 0, 8, 8, 1'b1, "every field saturated");
      check_counter_words(0, 1);
      for (int c = 0; c < CHAINS; c++)
        for (int f = 0; f < 16; f++)
          if (model.counter[c][f] != model.counter_max())
            fail($sformatf("the saturation stream left chain %0d flop %0d at %0d", c, f, model.counter[c][f]));

      // a different count in each word and bit, and in each word two apart in the same bank
      stream = new();
      for (int p = 0; p < 48; p++) begin
        for (int w = 0; w < 8; w++) begin
          bit [511:0] fails;
          for (int b = 0; b < 512; b++)
            fails[b] = ((p + b) % 8) <= ((b + 3 * w) % 8);
          stream.add_word(9'(100 + p), 7'(w), fails);
        end
        stream.add_idle(p % 2);
      end
      for (int p = 0; p < 40; p++) begin
        stream.add_word(9'(200 + p), 7'd0, (p % 3 == 0) ? '1 : '0);
        stream.add_word(9'(200 + p), 7'd1, (p % 5 == 0) ? '1 : '0);
        stream.add_idle(p % 3);
      end
      run_segment(stream);
      check_segment(stream, 0, 8, 8, 1'b1, "distinct counts");
      check_counter_words(0, 7);
      for (int c = 0; c < CHAINS; c++)
        for (int f = 0; f < 48; f++)
          if (model.counter[c][f] == model.counter[c][f + 16])
            fail($sformatf("the distinct-count stream gave chain %0d flops %0d and %0d the same count", c, f,
                           f + 16));

      // Stop as the last slot passes the arm point, with counter reads raised behind it. Leads
      // of 6 to 8 cycles put the arm point's cut on either side of the last slot.
      for (int lead = 6; lead <= 8; lead++)
        stop_at_last_slot(lead);
    endtask

    task automatic stop_at_last_slot(int lead);
      cmp_stream stream;
      bit [16:0] addresses [$];
      bit [31:0] early_data [$];
      int        chain;
      int        refusals;
      string     what;

      what = $sformatf("Stop %0d cycles before the last slot", lead);
      chain = $urandom_range(CHAINS - 1);
      stream = new();
      for (int p = 0; p < 40; p++)
        for (int w = 0; w < 2; w++)
          stream.add_word(9'(p), 7'(w), cmp_stream::chain_bits(chain, 8'hff) | cmp_stream::sparse_bits(50, 2));
      for (int w = 0; w < 2; w++)
        for (int half = 0; half < 2; half++)
          addresses.push_back(counter_address(chain, 8 * w + 4 * half));
      focus_flop.delete();

      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + stream.length() - 1 + round_trip - lead)
        @(posedge pins.clk_core);
      refusals = 0;
      fork
        expect_write(CONTROL, 32'h2);
        begin
          @(posedge pins.clk_axi);
          foreach (addresses[i]) begin
            bit [31:0] data;
            bit [1:0]  response;
            do begin
              axi_read(addresses[i], data, response);
              if (response != OKAY)
                refusals++;
            end while (response != OKAY && refusals < 100);
            early_data.push_back(data);
          end
        end
      join
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      player.finish();
      wait_idle(what);
      check_segment(stream, 0, 8, 8, 1'b1, what);
      foreach (addresses[i]) begin
        check_counter_word(addresses[i]);
        if (early_data[i] != observed_counter[addresses[i]])
          fail($sformatf("%s: counters at %05h read at once %08h, final %08h", what, addresses[i],
                         early_data[i], observed_counter[addresses[i]]));
      end
      $display("%s: %0d refusals", what, refusals);
    endtask

    // bins

    // each word fails in the chosen number of domains, a random set of them
    task automatic add_domain_unload(cmp_stream stream, int pattern, int length, int domains);
      int order [4];
      order = '{0, 1, 2, 3};
      order.shuffle();
      for (int w = 0; w < length; w++) begin
        bit [511:0] fails;
        fails = '0;
        for (int i = 0; i < domains; i++)
          fails |= cmp_stream::chain_bits(chain_in_domain(order[i]), 8'($urandom_range(255, 1)));
        stream.add_word(9'(pattern), 7'(w), fails, cmp_stream::sparse_bits(10, 3),
                        cmp_stream::random_word());
      end
    endtask

    task automatic add_single_domain_unload(cmp_stream stream, int pattern, int length, int domain);
      for (int w = 0; w < length; w++)
        stream.add_word(9'(pattern), 7'(w), cmp_stream::chain_bits(chain_in_domain(domain),
                        8'($urandom_range(255, 1))));
    endtask

    task automatic stop_during(cmp_stream stream, int stop_slot, string what);
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + stop_slot)
        @(posedge pins.clk_core);
      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      player.finish();
      wait_idle(what);
    endtask

    task automatic test_bins();
      cmp_stream stream;
      int        pattern;
      int        domain_counts [3];
      int        singles [4];

      random_domain_map();
      configure($urandom_range(6, 40));
      focus_flop.delete();
      domain_counts = '{1, 2, 4};

      // every pattern number once: two and four-word unloads with 1, 2 and 4 failing domains
      stream = new();
      pattern = 0;
      foreach (domain_counts[i])
        for (int p = 0; p < 30; p++)
          add_domain_unload(stream, pattern++, 2, domain_counts[i]);
      foreach (domain_counts[i])
        for (int p = 0; p < 20; p++)
          add_domain_unload(stream, pattern++, 4, domain_counts[i]);
      run_segment(stream);
      check_segment(stream, 16, BINS, 16, 1'b1, "distinct patterns");

      // recurring pattern numbers
      stream = new();
      for (int p = 0; p < 30; p++)
        add_domain_unload(stream, 7 + p % 3, 4, 4);
      for (int p = 0; p < 20; p++)
        add_domain_unload(stream, 20 + p % 2, 8, 4);
      for (int p = 0; p < 30; p++)
        add_domain_unload(stream, 30 + p % 4, 2, 2);

      // a pattern whose first run fails in one domain alone, run again long after; the queue
      // is let empty first, so that no result of the first run is dropped
      singles = '{0, 511, 256, 257};
      stream.add_idle(40);
      foreach (singles[d])
        add_single_domain_unload(stream, singles[d], 4, d);
      for (int p = 0; p < 80; p++)
        add_domain_unload(stream, 100 + p, 8, 1);
      foreach (singles[d])
        add_single_domain_unload(stream, singles[d], 4, d);
      for (int p = 0; p < 6; p++)
        add_domain_unload(stream, singles[p % 2], 8, 4);
      run_segment(stream);
      check_segment(stream, 16, BINS, 16, 1'b1, "recurring patterns");

      // every pattern number recurs after all the others, with fails in one domain alone both
      // times. The domain moves on at each Start, so each number meets each domain once.
      for (int turn = 0; turn < DOMAINS; turn++) begin
        stream = new();
        for (int pass = 0; pass < 2; pass++)
          for (int p = 0; p < 512; p++)
            add_single_domain_unload(stream, p, 2, (p + turn) % DOMAINS);
        run_segment(stream);
        check_segment(stream, 8, BINS, 8, 1'b1, $sformatf("recurring numbers, turn %0d", turn));
      end

      // saturation: every chain in domain 0, and one pattern's bin passes 8,388,607 fails
      for (int i = 0; i < 4; i++)
        domain_map[i] = '0;
      configure(round_trip);
      stream = new();
      for (int run = 0; run < 130; run++) begin
        for (int w = 0; w < 128; w++)
          stream.add_word(9'd77, 7'(w), '1);
        stream.add_word(9'd78, 7'd0, '0);
        stream.add_idle(1);
      end
      run_segment(stream);
      check_segment(stream, 8, 8, 8, 1'b1, "bin saturation");
      if (model.bin_count[4 * 77] != 23'(BIN_COUNT_MAX))
        fail("the saturation stream did not saturate the bin");
      random_domain_map();
      configure(round_trip);

      // after a second Start the same numbers count from zero, and Stop lands in a two-word stream
      for (int phase = 0; phase < 2; phase++) begin
        stream = new();
        for (int p = 0; p < 10; p++)
          add_domain_unload(stream, 7 + p % 3, 4, 4);
        for (int p = 0; p < 150; p++)
          add_domain_unload(stream, 100 + p, 2, 4);
        start_test();
        stop_during(stream, 160 + phase, "stop in two-word unloads");
        check_segment(stream, 16, 64, 16, 1'b1, "stop in two-word unloads");
      end
    endtask

    // event log

    task automatic test_log();
      cmp_stream stream;
      int        slip_slot;
      bit [63:0] early_record;
      bit [63:0] late_record;
      bit [63:0] future_record;
      int        early_answer;
      int        first_slot_cycle;
      int        first_armed;

      random_domain_map();
      configure($urandom_range(5, 90));
      focus_flop.delete();

      // fail counts from one bit to all 512, and fails that the mask removes
      stream = new();
      stream.add_word(9'd1, 7'd0, cmp_stream::chain_bits(9, 8'h20));
      stream.add_word(9'd1, 7'd1, cmp_stream::chain_bits(63, 8'hff) | cmp_stream::chain_bits(62, 8'h80));
      stream.add_word(9'd2, 7'd0, '1);
      stream.add_word(9'd2, 7'd1, '0, '1, cmp_stream::random_word());
      stream.add_word(9'd3, 7'd0, cmp_stream::chain_bits(0, 8'h01), cmp_stream::chain_bits(0, 8'h01));
      stream.add_word(9'd3, 7'd1, cmp_stream::chain_bits(33, 8'h0c), cmp_stream::chain_bits(33, 8'h04));
      stream.add_idle(2);

      // an extra response word, then a missing one
      stream.add_idle(1);
      stream.add_response(stream.length() - 1);
      stream.add_idle(1);
      stream.add_word(9'd4, 7'd0, '0);
      stream.add_word(9'd4, 7'd1, '0);
      stream.drop_response(stream.length() - 1);
      stream.add_idle(3);

      // a four-word unload whose responses slip by one slot
      slip_slot = stream.length();
      for (int w = 0; w < 4; w++)
        stream.add_word(9'd5, 7'(w), cmp_stream::sparse_bits(30, 2));
      stream.add_idle(2);
      stream.slip(slip_slot, 4);
      stream.add_idle(2);

      // enough failing words to fill the log
      for (int p = 0; p < 150; p++) begin
        stream.add_word(9'(10 + p), 7'd0, cmp_stream::chain_bits($urandom_range(63), 8'(1 << $urandom_range(7))));
        stream.add_word(9'(10 + p), 7'd1, cmp_stream::chain_bits($urandom_range(63), 8'(1 << $urandom_range(7))));
      end
      run_segment(stream);
      check_segment(stream, 16, 16, LOG_DEPTH, 1'b1, "log");
      if (!model.align_error || model.held_records() != LOG_DEPTH)
        fail("the log stream did not give misaligned slots and a full log");

      // log reads while records are written, then Stop in clean traffic
      stream = new();
      for (int p = 0; p < 20; p++)
        for (int w = 0; w < 4; w++)
          stream.add_word(9'(200 + p), 7'(w), cmp_stream::chain_bits($urandom_range(63), 8'h10));
      stream.add_idle(24);
      for (int p = 0; p < 200; p++) begin
        stream.add_word(9'((300 + p) % 512), 7'd0, ($urandom_range(9) < 3) ? cmp_stream::sparse_bits(20, 2) : '0);
        stream.add_word(9'((300 + p) % 512), 7'd1, ($urandom_range(9) < 3) ? cmp_stream::sparse_bits(20, 2) : '0);
      end
      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;

      // a register read does not wait for the log
      while (pins.cycle < segment_first_cycle + round_trip + 10)
        @(posedge pins.clk_core);
      expect_read(STATUS, 32'(ARMED), OKAY, 32'h143);
      if (axi.read_answer_cycle >= segment_first_cycle + round_trip + 70)
        fail($sformatf("a STATUS read took %0d cycles while records were written",
                       axi.read_answer_cycle - axi.read_raise_cycle));
      while (pins.cycle < segment_first_cycle + round_trip + 40)
        @(posedge pins.clk_core);

      // every slot writes a record until the gap, so this read waits for it
      read_record(2, early_record);
      early_answer = axi.read_answer_cycle;
      if (early_answer < segment_first_cycle + round_trip + 80)
        fail($sformatf("a log read ended at cycle %0d, while every slot still wrote a record", early_answer));
      read_record(150, future_record);
      read_record(100, late_record);
      while (pins.cycle < segment_first_cycle + 300)
        @(posedge pins.clk_core);
      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      player.finish();
      wait_idle("log reads");
      check_segment(stream, 16, 16, 48, 1'b1, "log reads while armed");
      if (!records_match(early_record, expected_record(2)))
        fail($sformatf("log record 2 read while armed: %016h, expected %016h", early_record,
                       expected_record(2)));
      if (future_record != 64'd0 && !records_match(future_record, expected_record(150)))
        fail($sformatf("log record 150 read while armed: %016h, expected zero or %016h", future_record,
                       expected_record(150)));
      if (late_record != 64'd0 && !records_match(late_record, expected_record(100)))
        fail($sformatf("log record 100 read while armed: %016h, expected zero or %016h", late_record,
                       expected_record(100)));

      // Start while a failing stream runs: the first armed slot writes record 0 with stamp 0
      stream = new();
      for (int k = 0; k < 3200; k++)
        stream.add_word(9'(k / 128), 7'(k % 128), cmp_stream::chain_bits(k % 64, 8'(1 << (k % 8))));
      player.start(stream, round_trip);
      first_slot_cycle = player.first_cycle;
      wait_cycles(200);
      start_test(1'b1);
      segment_first_cycle = first_slot_cycle;
      wait_cycles(400);
      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      player.finish();
      wait_idle("Start in traffic");
      read_record(0, early_record);
      first_armed = 128 * early_record[61:53] + early_record[52:46];
      if (early_record[26:0] != 27'd0)
        fail($sformatf("the first armed slot has stamp %0d", early_record[26:0]));
      check_segment(stream, 16, 16, 24, 1'b1, "Start in traffic", first_armed);
    endtask

    // events past a full log

    function automatic void add_event(cmp_stream stream, int kind, int pattern);
      case (kind)
        FAILING_WORD: begin
          stream.add_word(9'(pattern), 7'd0,
                          cmp_stream::chain_bits($urandom_range(63), 8'($urandom_range(255, 1))));
        end
        EXPECTED_ALONE: begin
          stream.add_word(9'(pattern), 7'd0, '0);
          stream.drop_response(stream.length() - 1);
        end
        default: begin
          stream.add_idle(1);
          stream.add_response(stream.length() - 1);
        end
      endcase
    endfunction

    // compared words without a fail, fails under the mask and idle slots record nothing
    function automatic void add_non_events(cmp_stream stream, int pattern, int slots);
      for (int i = 0; i < slots; i++) begin
        case (i % 3)
          0: stream.add_word(9'(pattern), 7'd0, '0, cmp_stream::sparse_bits(50, 4));
          1: stream.add_word(9'(pattern), 7'd0, '0, '1, cmp_stream::random_word());
          default: stream.add_idle(1);
        endcase
      end
    endfunction

    // count events of mixed kinds, the last ones of the kinds listed, then slots that are not events
    function automatic cmp_stream event_stream(int count, int last_kinds [$], bit aligned = 1'b0);
      cmp_stream stream;
      stream = new();
      for (int e = 0; e < count; e++) begin
        int left;
        int kind;
        left = count - e;
        if (left <= last_kinds.size())
          kind = last_kinds[last_kinds.size() - left];
        else if (aligned || $urandom_range(9) > 0)
          kind = FAILING_WORD;
        else
          kind = $urandom_range(2, 1);
        add_event(stream, kind, e % 512);
        if (!aligned && $urandom_range(7) == 0)
          add_non_events(stream, e % 512, $urandom_range(3, 1));
      end
      add_non_events(stream, count % 512, 48);
      return stream;
    endfunction

    task automatic expect_log_flags(bit full, bit lost, string what);
      bit [31:0] status_word;
      read_word(STATUS, status_word);
      if (status_word[8] != lost)
        fail($sformatf("%s: LOG_LOST %b, expected %b (STATUS %08h)", what, status_word[8], lost,
                       status_word));
      if (status_word[6] != full)
        fail($sformatf("%s: LOG_FULL %b, expected %b (STATUS %08h)", what, status_word[6], full,
                       status_word));
    endtask

    task automatic check_lost_segment(cmp_stream stream, int events, string what);
      check_segment(stream, 4, 4, 8, 1'b1, what);
      if (model.log_count != events)
        fail($sformatf("%s: the stream gave %0d events in the model, not %0d", what, model.log_count,
                       events));
      expect_log_flags(events >= LOG_DEPTH, events > LOG_DEPTH, what);
    endtask

    task automatic test_log_lost();
      cmp_stream stream;
      bit [31:0] status_word;
      bit [31:0] data;
      int        last_slot;
      int        lead;
      bit        in_drain;
      bit        behind_cut;
      int        no_kinds [$];
      string     what;

      random_domain_map();
      configure($urandom_range(4, 120));
      focus_flop.delete();

      // one short of full, then exactly full with slots after it that are not events
      stream = event_stream(255, '{EXPECTED_ALONE});
      run_segment(stream);
      check_lost_segment(stream, 255, "255 events");
      stream = event_stream(256, '{FAILING_WORD, RESPONSE_ALONE});
      run_segment(stream);
      check_lost_segment(stream, 256, "256 events");

      // slots that are not armed are no events
      read_word(STATUS, status_word);
      stream = event_stream(40, no_kinds);
      play(stream);
      wait_cycles(48);
      expect_read(STATUS, status_word);
      expect_read(LOG_COUNT, 32'(LOG_DEPTH));

      // the 257th event, after a misaligned 256th; an AXI reset leaves the flag
      stream = event_stream(257, '{RESPONSE_ALONE, FAILING_WORD});
      run_segment(stream);
      check_lost_segment(stream, 257, "257 events, the last failing");
      read_word(STATUS, status_word);
      pulse_reset(RESET_AXI);
      check_after_reset(RESET_AXI, round_trip, 1'b0, "AXI reset after 257 events");
      expect_read(STATUS, status_word);
      expect_read(LOG_COUNT, 32'(LOG_DEPTH));

      // Start clears it, and a misaligned 257th event sets it again
      stream = event_stream(257, '{FAILING_WORD, EXPECTED_ALONE});
      start_test();
      expect_log_flags(1'b0, 1'b0, "Start after 257 events");
      play(stream);
      wait_cycles(48);
      stop_test();
      check_lost_segment(stream, 257, "257 events, the last misaligned");

      // the core reset clears it
      pulse_reset(RESET_CORE);
      check_after_reset(RESET_CORE, 16, 1'b0, "core reset after 257 events");
      expect_log_flags(1'b0, 1'b0, "core reset after 257 events");
      random_domain_map();
      configure($urandom_range(4, 120));

      // The 257th event comes from the last armed slot, so that it reaches the log while
      // draining, and then from the first slot behind the cut, which is not armed. Stop is
      // raised about 7 cycles before that slot's response, and the lead is moved by each miss.
      stream = event_stream(256, no_kinds, 1'b1);
      last_slot = stream.length();
      add_event(stream, FAILING_WORD, 300);
      for (int k = 0; k < 100; k++)
        stream.add_word(9'(301 + k), 7'd0, '0);
      lead = 7;
      in_drain = 1'b0;
      behind_cut = 1'b0;
      for (int trial = 0; trial < 8 && !(in_drain && behind_cut); trial++) begin
        int offset;
        what = $sformatf("257th event at Stop, lead %0d", lead);
        start_test();
        player.start(stream, round_trip);
        segment_first_cycle = player.first_cycle;
        while (pins.cycle < segment_first_cycle + last_slot + round_trip - lead)
          @(posedge pins.clk_core);
        expect_write(CONTROL, 32'h2);
        segment_stop_cycle = axi.write_accept_cycle;
        segment_stop_in_traffic = 1'b1;
        player.finish();
        wait_idle(what);
        read_word(WORDS, data);
        offset = cmp_model::compared_slot(stream, 0, data) - last_slot;
        check_lost_segment(stream, (offset >= 0) ? 257 : 256, what);
        $display("%s: the last armed slot is %0d after the 257th event", what, offset);
        if (offset == 0 || offset == 1)
          in_drain = 1'b1;
        if (offset >= -3 && offset <= -1)
          behind_cut = 1'b1;
        lead += in_drain ? offset + 2 : offset;
      end
      if (!in_drain)
        fail("no Stop fell next to the 257th event, so no event reached the log while draining");
      if (!behind_cut)
        fail("no Stop fell just before the 257th event's slot");
    endtask

    // round trip

    task automatic add_edge_unloads(cmp_stream stream, int first_pattern);
      int lengths [$];
      lengths = '{2, 4, 128, 6, 2, 64};
      foreach (lengths[i]) begin
        for (int w = 0; w < lengths[i]; w++) begin
          bit [511:0] fails;
          fails = '0;
          if (w == 0)
            fails |= cmp_stream::chain_bits(11, 8'h04);
          if (w == lengths[i] - 1)
            fails |= cmp_stream::chain_bits(50, 8'h40);
          stream.add_word(9'(first_pattern + i), 7'(w), fails, cmp_stream::sparse_bits(10, 2),
                          cmp_stream::random_word());
        end
        add_focus(50, 8 * (lengths[i] - 1) + 6);
        stream.add_idle(i % 2);
      end
      add_focus(11, 2);
    endtask

    task automatic test_round_trip();
      cmp_stream stream;
      int        limits [2];

      expect_read(ROUND_TRIP, 32'd16);
      expect_write(ROUND_TRIP, 32'd3, SLVERR);
      expect_write(ROUND_TRIP, 32'd121, SLVERR);
      expect_write(ROUND_TRIP, 32'd0, SLVERR);
      expect_write(ROUND_TRIP, 32'd127, SLVERR);
      expect_write(ROUND_TRIP, 32'h0000_0104, SLVERR);
      expect_write(ROUND_TRIP, 32'h8000_0010, SLVERR);
      expect_read(ROUND_TRIP, 32'd16);

      random_domain_map();
      limits = '{4, 120};
      foreach (limits[i]) begin
        configure(limits[i]);
        expect_read(ROUND_TRIP, 32'(limits[i]));
        focus_flop.delete();
        stream = new();
        add_edge_unloads(stream, 40 * i);
        run_segment(stream);
        check_segment(stream, 24, 16, 32, 1'b1, $sformatf("round trip %0d", limits[i]));
        expect_write(ROUND_TRIP, 32'd3, SLVERR);
        expect_write(ROUND_TRIP, 32'd121, SLVERR);
        expect_read(ROUND_TRIP, 32'(limits[i]));
      end

      // a round trip in the middle, with the fails known
      configure(61);
      focus_flop.delete();
      stream = new();
      add_edge_unloads(stream, 100);
      run_segment(stream);
      check_segment(stream, 24, 16, 32, 1'b1, "round trip 61");
    endtask

    // random traffic against the model

    task automatic add_random_traffic(cmp_stream stream, int slots, bit clean, bit overrun);
      int lengths [$];
      lengths = '{1, 2, 2, 3, 4, 4, 5, 6, 8, 8, 16, 32, 64, 125, 128};
      while (stream.length() < slots) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 75) begin
          int length;
          int pattern;
          int gap;
          int fail_rates [4];
          int mask_rates [3];
          fail_rates = '{0, 5, 30, 200};
          mask_rates = '{0, 20, 100};
          length = lengths[$urandom_range(lengths.size() - 1)];
          pattern = ($urandom_range(9) < 3) ? $urandom_range(7) : $urandom_range(511);
          gap = ($urandom_range(9) < 7) ? 0 : $urandom_range(1, 3);
          if (length % 2 == 1 && gap == 0 && !(overrun && $urandom_range(2) == 0))
            gap = 1;
          stream.add_unload(9'(pattern), length, fail_rates[$urandom_range(3)], mask_rates[$urandom_range(2)],
                            gap);
        end else if (pick < 85 || clean) begin
          stream.add_idle($urandom_range(1, 5));
        end else if (pick < 90) begin
          stream.add_idle(2);
          stream.add_response(stream.length() - 1);
          stream.add_idle(1);
        end else if (pick < 95) begin
          int first;
          first = stream.length();
          stream.add_unload(9'($urandom_range(511)), 4, 50, 20, 1);
          stream.drop_response(first + $urandom_range(3));
        end else begin
          int first;
          first = stream.length();
          stream.add_unload(9'($urandom_range(511)), 4, 50, 20, 2);
          stream.slip(first, 4);
        end
      end
    endtask

    task automatic test_random();
      for (int segment = 0; segment < 4; segment++) begin
        cmp_stream stream;
        string     what;
        random_domain_map();
        configure($urandom_range(4, 120));
        focus_flop.delete();
        stream = new();
        what = $sformatf("random %0d", segment);
        case (segment)
          0: begin
            add_random_traffic(stream, 1500, 1'b0, 1'b0);
            run_segment(stream);
            check_segment(stream, 96, 48, 48, 1'b1, what);
          end
          1: begin
            add_random_traffic(stream, 1500, 1'b1, 1'b0);
            start_test();
            stop_during(stream, $urandom_range(400, 1200), what);
            check_segment(stream, 96, 48, 48, 1'b1, what);
          end
          2: begin
            add_random_traffic(stream, 1000, 1'b0, 1'b1);
            run_segment(stream);
            check_segment(stream, 96, 48, 48, 1'b1, what);
          end
          default: begin
            add_random_traffic(stream, 1500, 1'b0, 1'b0);
            run_segment(stream);
            check_segment(stream, 96, 48, 48, 1'b1, what);
          end
        endcase
      end
    endtask

    // register access rules, in idle

    task automatic check_access_types();
      bit [31:0] data;
      bit [1:0]  response;
      bit [16:0] refused [$];
      bit [16:0] read_only [$];
      int        new_round_trip;

      expect_read(CONTROL, 32'h0);
      expect_read(STATUS, 32'h0, OKAY, 32'h3);
      expect_read(ROUND_TRIP, 32'(round_trip));
      expect_read(INFO, 32'(counter_width));
      for (int i = 0; i < 4; i++)
        expect_read(DOMAIN_MAP + 17'(4 * i), domain_map[i]);
      read_word(LOG_COUNT, data);
      read_word(BIN_DROPS, data);
      read_word(WORDS, data);
      read_word(AXI_STATUS, data);
      read_word(counter_address($urandom_range(63), $urandom_range(1023)), data);
      read_word(bin_address($urandom_range(BINS - 1), 1'($urandom())), data);
      read_word(log_address($urandom_range(LOG_DEPTH - 1), 1'($urandom())), data);

      // unaligned and unmapped addresses
      refused = '{17'h18005, 17'h18002, 17'h00003, 17'h10001, 17'h14006, 17'h14800, 17'h17ffc,
                  17'h1802c, 17'h18030, 17'h1803c, 17'h18044, 17'h1fffc};
      foreach (refused[i])
        expect_read(refused[i], 32'h0, SLVERR);

      // writes that must have no effect
      expect_write(ROUND_TRIP + 17'd1, 32'd20, SLVERR);
      expect_write(ROUND_TRIP, 32'd20, SLVERR, 4'b0111);
      expect_write(ROUND_TRIP, 32'd20, SLVERR, 4'b0001);
      expect_write(ROUND_TRIP, 32'd20, SLVERR, 4'b0000);
      expect_write(DOMAIN_MAP, ~domain_map[0], SLVERR, 4'b1110);
      expect_write(CONTROL, 32'h1, SLVERR, 4'b0001);
      read_only = '{STATUS, INFO, LOG_COUNT, BIN_DROPS, WORDS, COUNTER_BASE, 17'h0fffc, BIN_BASE,
                    LOG_BASE, 17'h18030, 17'h14800};
      foreach (read_only[i])
        expect_write(read_only[i], 32'h1, SLVERR);
      expect_read(ROUND_TRIP, 32'(round_trip));
      expect_read(DOMAIN_MAP, domain_map[0]);
      expect_read(INFO, 32'(counter_width));
      expect_read(STATUS, 32'h0, OKAY, 32'h3);

      // configuration writes read back at once
      new_round_trip = $urandom_range(4, 120);
      expect_write(ROUND_TRIP, 32'(new_round_trip));
      expect_read(ROUND_TRIP, 32'(new_round_trip));
      round_trip = new_round_trip;
      for (int i = 0; i < 4; i++) begin
        domain_map[i] = $urandom();
        expect_write(DOMAIN_MAP + 17'(4 * i), domain_map[i]);
        expect_read(DOMAIN_MAP + 17'(4 * i), domain_map[i]);
      end
      model_configuration();

      // commands that change nothing in idle
      expect_write(CONTROL, 32'h0);
      expect_write(CONTROL, 32'h2);
      expect_write(CONTROL, 32'h3, SLVERR);
      expect_read(STATUS, 32'h0, OKAY, 32'h3);
      expect_write(AXI_STATUS, 32'h1);
      expect_read(AXI_STATUS, 32'h0);
    endtask

    // a write and a read that wait together: the write goes first and the read sees it
    task automatic check_write_priority();
      bit [31:0] data;
      bit [1:0]  write_response;
      bit [1:0]  read_response;
      int        write_status;
      int        read_status;
      int        new_round_trip;
      new_round_trip = $urandom_range(4, 120);
      fork
        axi.write(ROUND_TRIP, 32'(new_round_trip), 4'hf, write_response, write_status);
        axi.read(ROUND_TRIP, data, read_response, read_status);
      join
      if (write_status != ANSWERED || read_status != ANSWERED)
        fail("a write and a read raised together were not both answered");
      if (axi.write_accept_cycle >= axi.read_accept_cycle)
        fail("the read raised with a write was taken first");
      if (write_response != OKAY || read_response != OKAY || data != new_round_trip)
        fail($sformatf("the read behind a write of %0d to ROUND_TRIP returned %0d", new_round_trip, data));
      round_trip = new_round_trip;

      // held responses
      axi.rready_delay = 5;
      expect_read(ROUND_TRIP, 32'(round_trip));
      axi.rready_delay = 0;
      axi.bready_delay = 4;
      expect_write(ROUND_TRIP, 32'(round_trip));
      axi.bready_delay = 0;
    endtask

    // reads that race Stop: refused until idle, then the final values
    task automatic stop_then_read(bit counter_first, bit next_cycle);
      cmp_stream  stream;
      bit [31:0]  first_data;
      bit [31:0]  second_data;
      bit [1:0]   stop_response;
      bit [1:0]   first_response;
      bit [1:0]   second_response;
      int         stop_status;
      int         first_status;
      int         second_status;
      bit [16:0]  counter_read;
      bit [16:0]  bin_read;
      bit [16:0]  first_address;
      bit [16:0]  second_address;
      int         refusals;
      int         chain;
      int         domain;

      // two-word unloads of three recurring patterns keep the bin writer and the counters busy
      stream = new();
      chain = chain_in_domain(1);
      domain = model.domain_of[chain];
      for (int p = 0; p < 200; p++) begin
        stream.add_word(9'(1 + p % 3), 7'd0, cmp_stream::chain_bits(chain, 8'h01) |
                        cmp_stream::chain_bits(chain_in_domain(0), 8'h0f) |
                        cmp_stream::chain_bits(chain_in_domain(2), 8'h30) |
                        cmp_stream::chain_bits(chain_in_domain(3), 8'hc0));
        stream.add_word(9'(1 + p % 3), 7'd1, cmp_stream::sparse_bits(30, 3));
      end
      counter_read = counter_address(chain, 0);
      bin_read = bin_address(4 * 1 + domain, 1'b0);
      first_address = counter_first ? counter_read : bin_read;
      second_address = counter_first ? bin_read : counter_read;
      focus_flop.delete();
      add_focus(chain, 0);

      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + 300)
        @(posedge pins.clk_core);

      // the first read is raised with the Stop or one cycle after it
      fork
        axi.write(CONTROL, 32'h2, 4'hf, stop_response, stop_status);
        begin
          if (next_cycle)
            @(posedge pins.clk_axi);
          axi.read(first_address, first_data, first_response, first_status);
        end
      join
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      axi.read(second_address, second_data, second_response, second_status, 1'b1);
      if (stop_status != ANSWERED || stop_response != OKAY || first_status != ANSWERED ||
          second_status != ANSWERED)
        fail("Stop with reads behind it was not answered");
      refusals = (first_response == SLVERR) + (second_response == SLVERR);

      // once a read is served, the checker is idle and stays so
      while (first_response != OKAY) begin
        axi_read(first_address, first_data, first_response);
        refusals++;
        if (refusals > 100)
          break;
      end
      axi_read(second_address, second_data, second_response);
      if (second_response != OKAY)
        fail("a read after a served one was refused");
      $display("stop then read: %0d refusals", refusals);
      player.finish();
      wait_idle("stop then read");
      check_segment(stream, 8, 16, 8, 1'b1, "stop then read");
      if (counter_first) begin
        check_counter_word(first_address);
        if (first_data != observed_counter[first_address])
          fail($sformatf("counter read right after Stop: %08h, final %08h", first_data,
                         observed_counter[first_address]));
        if (second_data != {9'd0, model.bin_count[4 + domain]})
          fail($sformatf("bin read right after Stop: %0d, final %0d", second_data, model.bin_count[4 + domain]));
      end else begin
        if (first_data != {9'd0, model.bin_count[4 + domain]})
          fail($sformatf("bin read right after Stop: %0d, final %0d", first_data, model.bin_count[4 + domain]));
        check_counter_word(second_address);
        if (second_data != observed_counter[second_address])
          fail($sformatf("counter read right after Stop: %08h, final %08h", second_data,
                         observed_counter[second_address]));
      end
    endtask

    // Start raised as soon as Stop is answered reaches the core while it drains
    task automatic start_while_draining();
      cmp_stream stream;
      bit [31:0] status_word;
      bit [1:0]  response;
      int        status;
      int        polls;
      bit        seen_draining;

      // recurring patterns in two-word unloads keep the bin queue full at Stop
      stream = new();
      for (int p = 0; p < 200; p++) begin
        stream.add_word(9'(1 + p % 3), 7'd0, cmp_stream::sparse_bits(200, 3));
        stream.add_word(9'(1 + p % 3), 7'd1, cmp_stream::sparse_bits(200, 3));
      end
      focus_flop.delete();

      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + 300)
        @(posedge pins.clk_core);

      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      axi.write(CONTROL, 32'h1, 4'hf, response, status, 1'b1);
      if (status != ANSWERED)
        fail("Start behind Stop was not answered");
      else if (response != SLVERR)
        fail($sformatf("Start while draining: response %0d, expected SLVERR", response));

      // the drain runs on to idle, and nothing is cleared
      seen_draining = 1'b0;
      polls = 0;
      do begin
        read_word(STATUS, status_word);
        polls++;
        if (status_word[1:0] == DRAINING)
          seen_draining = 1'b1;
        else if (status_word[1:0] != IDLE)
          fail($sformatf("Start while draining: STATUS %08h, expected draining or idle", status_word));
      end while (status_word[1:0] != IDLE && polls < 400);
      if (status_word[1:0] != IDLE)
        fail("Start while draining: the checker never returned to idle");
      $display("start while draining: Stop accepted at cycle %0d, Start at %0d, STATUS draining after it: %0d",
               segment_stop_cycle, axi.write_accept_cycle, seen_draining);
      player.finish();
      check_segment(stream, 32, 16, 16, 1'b1, "Start while draining");

      // a Start from idle still works
      stream = new();
      for (int p = 0; p < 6; p++)
        stream.add_unload(9'(p + 300), 4, 200, 20);
      run_segment(stream);
      check_segment(stream, 16, 8, 8, 1'b1, "Start after a refused one");
    endtask

    task automatic test_control();
      cmp_stream stream;
      bit [31:0] status_word;
      bit [31:0] data;
      bit [1:0]  response;
      int        polls;

      random_domain_map();
      configure($urandom_range(4, 120));
      expect_write(AXI_STATUS, 32'h1);
      check_access_types();
      check_write_priority();

      // a first test leaves counters and bins that are not zero
      focus_flop.delete();
      stream = new();
      for (int p = 0; p < 20; p++)
        stream.add_unload(9'(p), 4, 200, 20);
      run_segment(stream);
      check_segment(stream, 16, 16, 16, 1'b1, "before the clear");

      // while the clear runs
      expect_write(CONTROL, 32'h1);
      segment_start_cycle = axi.write_accept_cycle;
      expect_read(STATUS, 32'(CLEARING), OKAY, 32'h143);
      expect_read(counter_address(1, 1), 32'h0, SLVERR);
      expect_read(bin_address(5, 1'b0), 32'h0, SLVERR);
      read_word(log_address(3, 1'b0), data);
      expect_write(CONTROL, 32'h1, SLVERR);
      expect_write(CONTROL, 32'h3, SLVERR);
      expect_write(ROUND_TRIP, 32'd50, SLVERR);
      expect_write(DOMAIN_MAP + 17'd8, ~domain_map[2], SLVERR);
      expect_read(ROUND_TRIP, 32'(round_trip));
      expect_read(DOMAIN_MAP + 17'd8, domain_map[2]);

      // Stop while clearing: the clear completes and the checker never arms
      expect_write(CONTROL, 32'h2);
      polls = 0;
      do begin
        read_word(STATUS, status_word);
        polls++;
        if (status_word[1:0] == ARMED)
          fail("armed after a Stop during the clear");
      end while (status_word[1:0] != IDLE && polls < 400);
      if (status_word[1:0] != IDLE)
        fail("a Stop during the clear never returned to idle");
      if (pins.cycle < segment_start_cycle + CLEAR_CYCLES)
        fail("idle before the clear could have ended");
      stream = new();
      for (int p = 0; p < 4; p++)
        stream.add_unload(9'(p), 4, 300, 0);
      play(stream);
      wait_cycles(40);
      expect_read(STATUS, 32'h0);
      expect_read(WORDS, 32'h0);
      expect_read(LOG_COUNT, 32'h0);
      model.start();
      for (int i = 0; i < 16; i++)
        check_counter_word(counter_address($urandom_range(63), $urandom_range(31)));
      for (int i = 0; i < 8; i++)
        check_bin($urandom_range(4 * 20 - 1));

      // armed: every command and memory read is refused
      stream = new();
      for (int p = 0; p < 10; p++)
        stream.add_unload(9'(p + 50), 8, 100, 20);
      start_test();
      expect_write(CONTROL, 32'h1, SLVERR);
      expect_write(CONTROL, 32'h3, SLVERR);
      expect_read(counter_address(2, 9), 32'h0, SLVERR);
      expect_read(bin_address(9, 1'b1), 32'h0, SLVERR);
      expect_write(ROUND_TRIP, 32'd50, SLVERR);
      expect_write(DOMAIN_MAP, ~domain_map[0], SLVERR);
      expect_read(STATUS, 32'(ARMED), OKAY, 32'h143);
      play(stream);
      wait_cycles(40);
      stop_test();
      expect_write(CONTROL, 32'h2);
      check_segment(stream, 16, 16, 16, 1'b1, "refusals while armed");

      // Stop raced by reads
      stop_then_read(1'b1, 1'b0);
      stop_then_read(1'b0, 1'b1);

      start_while_draining();

      // a gapless stream of odd unloads keeps the word order, so it counts exactly
      stream = new();
      for (int p = 0; p < 20; p++)
        stream.add_unload(9'(p), 3, 100, 10);
      run_segment(stream);
      check_segment(stream, 32, 16, 16, 1'b1, "odd gapless");
      check_counter_words(0, 2);
      if (model.overrun)
        fail("the odd gapless stream sets OVERRUN in the model");
    endtask

    // unloads of any length in word order

    // every compared slot keeps the order, so OVERRUN must stay clear and counts be exact
    task automatic check_in_order(cmp_stream stream, string what);
      if (!cmp_model::keeps_order(stream, 0, stream.length() - 1))
        fail($sformatf("%s: the stream breaks the word order", what));
      if (model.overrun)
        fail($sformatf("%s: the model flags OVERRUN in a stream that keeps the order", what));
    endtask

    // fails in the chains of one domain alone
    function automatic bit [511:0] domain_bits(int domain, int chain_permille);
      bit [511:0] value;
      value = cmp_stream::sparse_bits(chain_permille, 2);
      for (int c = 0; c < CHAINS; c++)
        if (model.domain_of[c] != domain)
          value[8*c +: 8] = 8'h00;
      return value;
    endfunction

    task automatic one_word_unloads();
      cmp_stream stream;
      int        chain;
      int        domain;

      // fresh numbers with fails in one domain: every result is kept, and one flop saturates
      chain = chain_in_domain($urandom_range(3));
      domain = model.domain_of[chain];
      stream = new();
      for (int p = 0; p < 300; p++)
        stream.add_word(9'(p), 7'd0, domain_bits(domain, 60) | cmp_stream::chain_bits(chain, 8'h04),
                        cmp_stream::sparse_bits(20, 3) & ~cmp_stream::chain_bits(chain, 8'hff),
                        cmp_stream::random_word());
      focus_flop.delete();
      add_focus(chain, 2);
      run_segment(stream);
      check_segment(stream, 32, 64, 32, 1'b1, "one-word unloads in one domain");
      check_counter_words(0, 0);
      check_in_order(stream, "one-word unloads in one domain");
      if (model.counter[chain][2] != model.counter_max())
        fail("the one-word stream did not saturate its focus flop");
      if (model.bin_drops != 0)
        fail("the model drops fresh one-domain results of one-word unloads");

      // recurring numbers, runs of one number, gaps of zero and one slot, fails in every domain
      stream = new();
      for (int p = 0; p < 400; p++) begin
        int pattern;
        if (p % 40 < 6)
          pattern = 450;
        else if (p % 3 == 0)
          pattern = 460 + p % 7;
        else
          pattern = p;
        stream.add_word(9'(pattern), 7'd0, cmp_stream::sparse_bits(40, 3) | cmp_stream::chain_bits(chain, 8'h81),
                        cmp_stream::sparse_bits(30, 4) & ~cmp_stream::chain_bits(chain, 8'hff),
                        cmp_stream::random_word());
        stream.add_idle(($urandom_range(3) == 0) ? 1 : 0);
      end
      focus_flop.delete();
      add_focus(chain, 0);
      add_focus(chain, 4);
      run_segment(stream);
      check_segment(stream, 32, 64, 32, 1'b1, "recurring one-word unloads");
      check_counter_words(0, 0);
      check_in_order(stream, "recurring one-word unloads");
      if (model.bin_drops == 0)
        fail("the recurring one-word stream dropped no result");
    endtask

    // gapless odd unloads of 3, 5 and 125 words, the focus flops failing in every pattern
    task automatic odd_unloads();
      cmp_stream stream;
      int        pattern;

      stream = new();
      focus_flop.delete();
      add_focus(5, 3);
      add_focus(37, 12);
      pattern = 0;
      for (int i = 0; i < 200; i++)
        add_focus_unload(stream, pattern++, 3, 0);
      for (int i = 0; i < 60; i++)
        add_focus_unload(stream, pattern++, 5, 0);
      for (int i = 0; i < 3; i++)
        add_focus_unload(stream, pattern++, 125, 0);
      run_segment(stream);
      check_segment(stream, 64, 32, 24, 1'b1, "odd gapless unloads");
      check_counter_words(0, 4);
      check_counter_words(124, 124);
      check_in_order(stream, "odd gapless unloads");
      if (model.counter[5][3] != model.counter_max() || model.counter[37][12] != model.counter_max())
        fail("the odd gapless stream did not saturate its focus flops");
    endtask

    // every field of words 0 to 4 saturates: word 0 in its register, the others read from
    // both banks' memories
    task automatic saturated_unloads();
      cmp_stream stream;
      stream = new();
      for (int p = 0; p < 260; p++)
        for (int w = 0; w < 5; w++)
          stream.add_word(9'(p), 7'(w), '1);
      focus_flop.delete();
      run_segment(stream);
      check_segment(stream, 0, 8, 8, 1'b1, "every field of five words saturated");
      check_counter_words(0, 4);
      check_in_order(stream, "every field of five words saturated");
      for (int c = 0; c < CHAINS; c++)
        for (int f = 0; f < 40; f++)
          if (model.counter[c][f] != model.counter_max())
            fail($sformatf("the five-word stream left chain %0d flop %0d at %0d", c, f, model.counter[c][f]));
    endtask

    // 1, 2, 3 and 128-word unloads in any order, numbers fresh or recurring, gaps of 0 or 1
    task automatic mixed_unloads();
      cmp_stream stream;
      int        lengths [4];
      int        fresh;

      lengths = '{1, 2, 3, 128};
      stream = new();
      focus_flop.delete();
      add_focus(5, 3);
      add_focus(37, 12);
      fresh = 100;
      while (stream.length() < 3000) begin
        int pick;
        int length;
        int pattern;
        pick = $urandom_range(99);
        length = (pick < 4) ? 128 : lengths[pick % 3];
        if ($urandom_range(1) == 0) begin
          pattern = 20 + $urandom_range(7);
        end else begin
          pattern = fresh;
          fresh++;
        end
        add_focus_unload(stream, pattern, length, $urandom_range(1));
      end

      // the same number straight again, once in each length
      foreach (lengths[i])
        add_focus_unload(stream, 30, lengths[i], 0);
      run_segment(stream);
      check_segment(stream, 96, 64, 32, 1'b1, "mixed unloads");
      check_counter_words(0, 3);
      check_counter_words(127, 127);
      check_in_order(stream, "mixed unloads");
      if (model.counter[5][3] != model.counter_max())
        fail("the mixed stream did not saturate its focus flop");
    endtask

    // the compared slot whose pattern and word record 0 holds, next to where the STATUS polls
    // place the first armed slot
    function automatic int armed_slot(cmp_stream stream, bit [63:0] record, string what);
      int estimate;
      int best;
      estimate = segment_armed_cycle - round_trip - segment_first_cycle;
      best = -1;
      for (int k = 0; k < stream.length(); k++)
        if (stream.pat_valid[k] && stream.rsp_valid[k] && stream.pattern[k] == record[61:53] &&
            stream.word[k] == record[52:46] && (best < 0 || (k - estimate) * (k - estimate) <
                                                 (best - estimate) * (best - estimate)))
          best = k;
      if (best < 0) begin
        fail($sformatf("%s: record 0 %016h names no slot of the stream", what, record));
        best = 0;
      end
      if (record[26:0] != 27'd0)
        fail($sformatf("%s: the first armed slot has stamp %0d", what, record[26:0]));
      return best;
    endfunction

    // Stop, then Start with its clear, while in-order traffic keeps arriving; every slot
    // fails, so that record 0 names the first armed slot
    task automatic restart_in_traffic();
      cmp_stream stream;
      int        lengths [$];
      int        unload;
      int        stream_cycle;
      int        first_armed;
      bit [63:0] record;
      string     what;

      lengths = '{1, 1, 1, 2, 3, 3, 5, 5, 128};
      stream = new();
      unload = 0;
      while (stream.length() < 14000) begin
        int length;
        length = lengths[$urandom_range(lengths.size() - 1)];
        for (int w = 0; w < length; w++)
          stream.add_word(9'(unload % 512), 7'(w), cmp_stream::sparse_bits(10, 2) |
                          cmp_stream::chain_bits($urandom_range(63), 8'(1 << $urandom_range(7))),
                          cmp_stream::sparse_bits(20, 3), cmp_stream::random_word());
        stream.add_idle(($urandom_range(4) == 0) ? 1 : 0);
        unload++;
      end
      focus_flop.delete();

      player.start(stream, round_trip);
      stream_cycle = player.first_cycle;
      wait_cycles(150);

      // first window, with a Start refused while armed
      what = "first window in traffic";
      start_test(1'b1);
      segment_first_cycle = stream_cycle;
      wait_cycles(300);
      expect_write(CONTROL, 32'h1, SLVERR);
      expect_read(STATUS, 32'(ARMED), OKAY, 32'h3);
      wait_cycles(300);
      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      wait_idle(what);
      read_record(0, record);
      first_armed = armed_slot(stream, record, what);
      check_segment(stream, 48, 32, 24, 1'b1, what, first_armed);
      check_in_order(stream, what);

      // second window: the clear and the new arm point fall in the same stream
      what = "second window in traffic";
      if (pins.cycle > stream_cycle + stream.length() - 3000)
        fail($sformatf("%s: the stream is nearly over before the second Start", what));
      start_test(1'b1);
      segment_first_cycle = stream_cycle;
      wait_cycles(500);
      expect_write(CONTROL, 32'h2);
      segment_stop_cycle = axi.write_accept_cycle;
      segment_stop_in_traffic = 1'b1;
      wait_idle(what);
      if (pins.cycle > stream_cycle + stream.length())
        fail($sformatf("%s: the stream ended before the drain did", what));
      read_record(0, record);
      first_armed = armed_slot(stream, record, what);
      check_segment(stream, 48, 32, 24, 1'b1, what, first_armed);
      check_in_order(stream, what);
      player.finish();
    endtask

    task automatic test_unloads();
      random_domain_map();
      configure($urandom_range(4, 120));
      one_word_unloads();
      odd_unloads();
      saturated_unloads();
      mixed_unloads();
      configure($urandom_range(4, 120));
      restart_in_traffic();
    endtask

    // word order broken

    task automatic add_plain_unloads(cmp_stream stream, int first_pattern, int count, int length);
      for (int p = 0; p < count; p++)
        for (int w = 0; w < length; w++)
          stream.add_word(9'(first_pattern + p), 7'(w), cmp_stream::sparse_bits(40, 2),
                          cmp_stream::sparse_bits(20, 3), cmp_stream::random_word());
    endtask

    task automatic order_case(cmp_stream stream, bit expect_overrun, string what);
      run_segment(stream);
      check_segment(stream, 48, 16, 16, 1'b1, what);
      if (model.overrun != expect_overrun)
        fail($sformatf("%s: the model gives OVERRUN %b, the case is built for %b", what, model.overrun,
                       expect_overrun));
      if (!expect_overrun)
        check_counter_words(0, max_word_played(stream));
    endtask

    task automatic test_overrun();
      cmp_stream stream;
      int        first;

      random_domain_map();
      configure($urandom_range(4, 120));
      focus_flop.delete();

      // a word repeated in the next slot
      stream = new();
      add_plain_unloads(stream, 0, 10, 3);
      stream.add_word(9'd10, 7'd0, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd10, 7'd1, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd10, 7'd2, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd10, 7'd2, cmp_stream::sparse_bits(40, 2));
      add_plain_unloads(stream, 11, 10, 2);
      order_case(stream, 1'b1, "word 2 twice");

      // a skipped word
      stream = new();
      add_plain_unloads(stream, 20, 6, 1);
      stream.add_word(9'd26, 7'd0, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd26, 7'd1, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd26, 7'd3, cmp_stream::sparse_bits(40, 2));
      add_plain_unloads(stream, 27, 10, 5);
      order_case(stream, 1'b1, "word 1 then word 3");

      // an unload that starts late, right after an even word
      stream = new();
      add_plain_unloads(stream, 40, 4, 5);
      for (int w = 2; w < 6; w++)
        stream.add_word(9'd44, 7'(w), cmp_stream::sparse_bits(40, 2));
      order_case(stream, 1'b1, "word 4 then word 2");

      // the last and the first odd word
      stream = new();
      add_plain_unloads(stream, 50, 2, 128);
      stream.add_word(9'd52, 7'd1, cmp_stream::sparse_bits(40, 2));
      order_case(stream, 1'b1, "word 127 then word 1");

      // neighbours that must not flag: word 0 after an even word, and word 0 twice
      stream = new();
      add_plain_unloads(stream, 60, 3, 5);
      stream.add_word(9'd62, 7'd0, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd62, 7'd0, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd62, 7'd1, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd62, 7'd2, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd62, 7'd0, cmp_stream::sparse_bits(40, 2));
      add_plain_unloads(stream, 63, 4, 4);
      order_case(stream, 1'b0, "word 0 after an even word, and twice");

      // word 2 right after word 0, same-parity words one slot apart, and a word again two
      // slots later
      stream = new();
      stream.add_word(9'd70, 7'd0, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd70, 7'd2, cmp_stream::sparse_bits(40, 2));
      stream.add_idle(1);
      stream.add_word(9'd70, 7'd4, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd70, 7'd5, cmp_stream::sparse_bits(40, 2));
      stream.add_idle(1);
      stream.add_word(9'd70, 7'd3, cmp_stream::sparse_bits(40, 2));
      stream.add_idle(1);
      stream.add_word(9'd70, 7'd3, cmp_stream::sparse_bits(40, 2));
      stream.add_idle(1);
      stream.add_word(9'd70, 7'd1, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd70, 7'd2, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd70, 7'd1, cmp_stream::sparse_bits(40, 2));
      stream.add_word(9'd70, 7'd2, cmp_stream::sparse_bits(40, 2));
      stream.add_idle(1);
      stream.add_word(9'd70, 7'd4, cmp_stream::sparse_bits(40, 2));
      stream.add_idle(1);
      stream.add_word(9'd70, 7'd4, cmp_stream::sparse_bits(40, 2));
      add_plain_unloads(stream, 71, 20, 3);
      order_case(stream, 1'b0, "one-slot gaps between same-parity words");

      // same-parity words with a misaligned slot between them
      stream = new();
      add_plain_unloads(stream, 80, 5, 2);
      first = stream.length();
      add_plain_unloads(stream, 85, 1, 4);
      stream.drop_response(first + 2);
      add_plain_unloads(stream, 86, 5, 3);
      order_case(stream, 1'b0, "a misaligned slot between words 1 and 3");
      if (!model.align_error)
        fail("the misaligned case has no misaligned slot");

      // after a flagged run, Start clears OVERRUN and counts are exact again
      stream = new();
      for (int p = 0; p < 50; p++)
        add_focus_unload(stream, 90 + p, 1 + p % 3, p % 2);
      add_focus(5, 3);
      add_focus(37, 12);
      order_case(stream, 1'b0, "in order after OVERRUN");
      check_in_order(stream, "in order after OVERRUN");
    endtask

    // resets released on either clk_core edge

    task automatic release_on_edge(int kind, int parity);
      @(posedge pins.clk_core);
      #(0.3 * period_ns);
      reset_fall_cycle = edge_cycle();
      if (kind != RESET_AXI)
        pins.rst_core_n = 1'b0;
      if (kind != RESET_CORE)
        pins.rst_axi_n = 1'b0;
      wait_cycles(RESET_CYCLES);
      while (pins.cycle % 2 != parity)
        @(posedge pins.clk_core);
      #(0.3 * period_ns);
      reset_release_cycle = edge_cycle();
      pins.rst_core_n = 1'b1;
      pins.rst_axi_n = 1'b1;
    endtask

    task automatic back_to_back_reads();
      bit [16:0] addresses [$];
      bit [31:0] expected [$];
      bit [31:0] data;
      bit [1:0]  response;
      int        status;
      int        previous_answer;
      addresses = '{ROUND_TRIP, INFO, DOMAIN_MAP, CONTROL, DOMAIN_MAP + 17'd12, STATUS};
      expected = '{32'(round_trip), 32'(counter_width), domain_map[0], 32'h0, domain_map[3], 32'h0};
      for (int i = 0; i < 24; i++) begin
        int pick;
        pick = i % addresses.size();
        axi.read(addresses[pick], data, response, status, i > 0);
        if (status != ANSWERED || response != OKAY)
          fail($sformatf("back-to-back read %0d of %05h not answered with OKAY", i, addresses[pick]));
        else if (addresses[pick] == STATUS ? data[1:0] != 2'd0 : data != expected[pick])
          fail($sformatf("back-to-back read %0d of %05h: %08h, expected %08h", i, addresses[pick], data,
                         expected[pick]));
        if (status == ANSWERED && response == OKAY && addresses[pick] == STATUS)
          check_status_word(data, "back-to-back read");
        if (i > 0 && axi.read_raise_cycle != previous_answer)
          fail("back-to-back reads were not raised in the cycle after the last response");
        previous_answer = axi.read_answer_cycle;
      end
    endtask

    task automatic short_test(string what);
      cmp_stream stream;
      stream = new();
      for (int p = 0; p < 12; p++)
        stream.add_unload(9'($urandom_range(511)), 2 * $urandom_range(1, 8), 150, 20, $urandom_range(1));
      focus_flop.delete();
      run_segment(stream);
      check_segment(stream, 16, 16, 16, 1'b1, what);
    endtask

    task automatic test_reset_phase();
      for (int parity = 0; parity < 2; parity++) begin
        release_on_edge(RESET_CORE, parity);
        wait_cycles(4);
        core_reset_configuration();
        check_reset_values($sformatf("core reset released after edge parity %0d", parity));
        expect_read(AXI_STATUS, 32'h1);
        expect_write(AXI_STATUS, 32'h1);
        expect_read(AXI_STATUS, 32'h0);
        check_access_types();
        back_to_back_reads();
        check_write_priority();
        short_test($sformatf("after a core reset released after edge parity %0d", parity));

        release_on_edge(RESET_AXI, parity);
        wait_cycles(4);
        expect_read(AXI_STATUS, 32'h0);
        expect_read(ROUND_TRIP, 32'(round_trip));
        check_access_types();
        back_to_back_reads();
        check_write_priority();
      end
    endtask

    // AXI reset alone in mid-traffic

    task automatic test_axi_reset();
      cmp_stream stream;
      bit [31:0] data;
      bit [1:0]  response;
      int        status;
      bit [63:0] later_record;
      int        lengths [$];

      random_domain_map();
      configure($urandom_range(20, 100));
      focus_flop.delete();
      lengths = '{2, 4, 8, 16, 32, 64};
      stream = new();
      while (stream.length() < 2000)
        stream.add_unload(9'($urandom_range(511)), lengths[$urandom_range(5)], 20, 20);
      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + 500)
        @(posedge pins.clk_core);

      // a STATUS read in flight
      fork
        axi.read(STATUS, data, response, status);
        begin
          wait_cycles(3);
          pulse_reset(RESET_AXI);
        end
      join
      expect_read(ROUND_TRIP, 32'(round_trip));
      for (int i = 0; i < 4; i++)
        expect_read(DOMAIN_MAP + 17'(4 * i), domain_map[i]);
      expect_read(STATUS, 32'(ARMED), OKAY, 32'h3);
      expect_read(AXI_STATUS, 32'h0);

      // a refused configuration write in flight
      while (pins.cycle < segment_first_cycle + 1200)
        @(posedge pins.clk_core);
      fork
        axi.write(ROUND_TRIP, 32'd50, 4'hf, response, status);
        begin
          wait_cycles(5);
          pulse_reset(RESET_AXI, 0.6);
        end
      join
      expect_read(ROUND_TRIP, 32'(round_trip));
      player.finish();
      wait_cycles(48);
      stop_test();
      check_segment(stream, 48, 32, 32, 1'b1, "AXI reset in traffic");

      // a log read waits in the core while every slot writes a record, and the AXI reset abandons it
      stream = new();
      for (int k = 0; k < 300; k++)
        stream.add_word(9'(k / 4), 7'(k % 4), cmp_stream::chain_bits($urandom_range(63), 8'(1 << (k % 8))));
      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + round_trip + 20)
        @(posedge pins.clk_core);
      fork
        begin
          axi.read(log_address(5, 1'b0), data, response, status);
          if (status != ABANDONED)
            fail($sformatf("a log read was answered at cycle %0d while every slot wrote a record",
                           axi.read_answer_cycle));
        end
        begin
          wait_cycles(20);
          pulse_reset(RESET_AXI);
        end
      join
      read_record(200, later_record);
      player.finish();
      wait_cycles(48);
      stop_test();
      check_segment(stream, 16, 16, 16, 1'b1, "abandoned log read");
      if (later_record != 64'd0 && !records_match(later_record, expected_record(200)))
        fail($sformatf("log record 200 read after an abandoned read: %016h, expected %016h", later_record,
                       expected_record(200)));
    endtask

    // resets at the minimum length, in every cycle of a transfer

    task automatic return_to_idle();
      bit [31:0] status_word;
      read_word(STATUS, status_word);
      if (status_word[1:0] != IDLE) begin
        expect_write(CONTROL, 32'h2);
        wait_idle("back to idle", status_word[1:0] == CLEARING);
      end
    endtask

    function automatic string reset_name(int kind);
      case (kind)
        RESET_CORE: return "core reset";
        RESET_AXI: return "AXI reset";
        default: return "both resets";
      endcase
    endfunction

    task automatic check_after_reset(int kind, int expected_round_trip, bit started, string what,
                                    input bit expect_seen = 1'b1);
      bit [31:0] data;
      wait_cycles(4);
      if (kind != RESET_AXI) begin
        core_reset_configuration();
        round_trip = expected_round_trip;
        expect_read(STATUS, 32'h0);
        expect_read(ROUND_TRIP, 32'(expected_round_trip));
        expect_read(DOMAIN_MAP + 17'(4 * $urandom_range(3)), 32'h0);
        expect_read(LOG_COUNT, 32'h0);
        if (pins.s_fail_flag !== 1'b0)
          fail($sformatf("%s: fail_flag is %b", what, pins.s_fail_flag));
        read_word(AXI_STATUS, data);
        if (data != 32'(expect_seen))
          fail($sformatf("%s: AXI_STATUS %08h, expected %08h", what, data, 32'(expect_seen)));
        expect_write(AXI_STATUS, 32'h1);
        expect_read(AXI_STATUS, 32'h0);
      end else begin
        expect_read(AXI_STATUS, 32'h0);
        read_word(STATUS, data);
        if (started ? (data[1:0] != CLEARING && data[1:0] != ARMED) : data[1:0] != IDLE)
          fail($sformatf("%s: STATUS %08h, the core must not see an AXI reset", what, data));
        expect_read(DOMAIN_MAP + 17'd4, domain_map[1]);
      end
    endtask

    // outcomes of the transfers that a reset met: answered before it, cut with SLVERR,
    // held and accepted after it, and abandoned by an AXI reset
    int outcome_before;
    int outcome_cut;
    int outcome_after;
    int outcome_abandoned;

    task automatic reset_during_transfer(int kind, bit is_write, int offset);
      bit [31:0] data;
      bit [1:0]  response;
      bit [1:0]  plain_response;
      int        status;
      int        old_round_trip;
      int        new_round_trip;
      int        expected_round_trip;
      bit        started;
      bit        accepted;
      int        accept_cycle;
      int        answer_cycle;
      int        seen_edge;
      int        release_edge;
      bit [16:0] address;
      real       fraction;
      string     what;

      // a random start: a random round trip, and sometimes a clear under way
      return_to_idle();
      old_round_trip = $urandom_range(4, 120);
      expect_write(ROUND_TRIP, 32'(old_round_trip));
      round_trip = old_round_trip;
      started = (kind != RESET_AXI) ? ($urandom_range(3) == 0) : ($urandom_range(7) == 0);
      if (started)
        expect_write(CONTROL, 32'h1);
      plain_response = started ? SLVERR : OKAY;
      new_round_trip = 4 + (old_round_trip - 4 + $urandom_range(1, 116)) % 117;
      address = counter_address($urandom_range(63), $urandom_range(1023));
      fraction = random_fraction();
      what = $sformatf("%s %0d cycles into a %s", reset_name(kind), offset,
                       is_write ? "register write" : "counter read");

      fork
        begin
          if (is_write)
            axi.write(ROUND_TRIP, 32'(new_round_trip), 4'hf, response, status);
          else
            axi.read(address, data, response, status);
        end
        begin
          @(posedge pins.clk_axi);
          repeat (offset)
            @(posedge pins.clk_core);
          pulse_reset(kind, fraction);
        end
      join

      accepted = is_write ? axi.write_accepted : axi.read_accepted;
      accept_cycle = is_write ? axi.write_accept_cycle : axi.read_accept_cycle;
      answer_cycle = is_write ? axi.write_answer_cycle : axi.read_answer_cycle;
      seen_edge = axi_edge_after(reset_fall_cycle, SYNC_EDGES);
      release_edge = axi_edge_after(reset_release_cycle, SYNC_EDGES - 1);
      if (status == TIMED_OUT)
        fail($sformatf("%s: the transfer hung", what));
      if (status == ABANDONED)
        outcome_abandoned++;
      else if (accepted && accept_cycle > release_edge)
        outcome_after++;
      else if (status == ANSWERED && response == SLVERR && response != plain_response)
        outcome_cut++;
      else
        outcome_before++;
      if (kind != RESET_AXI) begin
        if (accepted && accept_cycle >= seen_edge && accept_cycle <= release_edge)
          fail($sformatf("%s: accepted at cycle %0d, while the core was in reset (cycles %0d to %0d)",
                         what, accept_cycle, seen_edge, release_edge));
        if (status == ANSWERED) begin
          if (accept_cycle > release_edge) begin
            if (response != OKAY)
              fail($sformatf("%s: response %0d to a transfer accepted after the reset", what, response));
          end else if (accept_cycle < seen_edge && answer_cycle >= seen_edge + 4) begin
            if (response != SLVERR)
              fail($sformatf("%s: response %0d to a transfer cut by the core reset, expected SLVERR", what,
                             response));
          end else if (response != plain_response && response != SLVERR) begin
            fail($sformatf("%s: response %0d", what, response));
          end
        end else if (kind == RESET_CORE) begin
          fail($sformatf("%s: the transfer was not answered", what));
        end
        expected_round_trip = 16;
        if (is_write && status == ANSWERED && accept_cycle > release_edge && response == OKAY)
          expected_round_trip = new_round_trip;
        check_after_reset(kind, expected_round_trip, started, what);
      end else begin
        if (status == ANSWERED && response != plain_response)
          fail($sformatf("%s: response %0d, expected %0d", what, response, plain_response));
        wait_cycles(4);
        read_word(ROUND_TRIP, data);
        if (is_write && status == ANSWERED)
          expected_round_trip = (response == OKAY) ? new_round_trip : old_round_trip;
        else if (is_write && !started && data == new_round_trip)
          expected_round_trip = new_round_trip;
        else
          expected_round_trip = old_round_trip;
        if (data != expected_round_trip)
          fail($sformatf("%s: ROUND_TRIP %0d, expected %0d", what, data, expected_round_trip));
        round_trip = expected_round_trip;
        check_after_reset(kind, expected_round_trip, started, what);
      end
    endtask

    task automatic first_access_after_reset(int kind, bit is_write);
      bit [31:0] data;
      bit [1:0]  response;
      int        status;
      int        new_round_trip;
      int        expected_round_trip;
      string     what;

      return_to_idle();
      new_round_trip = $urandom_range(4, 120);
      what = $sformatf("%s in the first cycle after a %s", is_write ? "write" : "read", reset_name(kind));
      fork
        begin
          @(posedge pins.clk_core);
          pulse_reset(kind, random_fraction());
        end
        begin
          wait (pins.rst_core_n === 1'b0 || pins.rst_axi_n === 1'b0);
          wait (pins.rst_core_n === 1'b1 && pins.rst_axi_n === 1'b1);
          @(posedge pins.clk_axi);
          if (is_write)
            axi.write(ROUND_TRIP, 32'(new_round_trip), 4'hf, response, status, 1'b1);
          else
            axi.read(ROUND_TRIP, data, response, status, 1'b1);
        end
      join
      expected_round_trip = (kind == RESET_AXI) ? round_trip : 16;
      if (status != ANSWERED || response != OKAY) begin
        fail($sformatf("%s: status %0d, response %0d", what, status, response));
      end else begin
        if ((is_write ? axi.write_accept_cycle : axi.read_accept_cycle) <=
            axi_edge_after(reset_release_cycle, SYNC_EDGES - 1))
          fail($sformatf("%s: accepted at cycle %0d, reset released in cycle %0d", what,
                         is_write ? axi.write_accept_cycle : axi.read_accept_cycle, reset_release_cycle));
        if (is_write)
          expected_round_trip = new_round_trip;
        else if (data != expected_round_trip)
          fail($sformatf("%s: ROUND_TRIP %0d, expected %0d", what, data, expected_round_trip));
      end
      check_after_reset(kind, expected_round_trip, 1'b0, what);
    endtask

    // a reset while armed with traffic running, with a refused counter read in flight
    task automatic reset_while_armed(int kind);
      cmp_stream stream;
      bit [31:0] data;
      bit [1:0]  response;
      int        status;
      string     what;

      return_to_idle();
      random_domain_map();
      configure($urandom_range(4, 120));
      stream = new();
      while (stream.length() < 600)
        stream.add_unload(9'($urandom_range(511)), 2 * $urandom_range(1, 16), 60, 20);
      what = $sformatf("%s while armed", reset_name(kind));
      focus_flop.delete();
      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + 200 + $urandom_range(40))
        @(posedge pins.clk_core);
      fork
        axi.read(counter_address($urandom_range(63), $urandom_range(1023)), data, response, status);
        begin
          wait_cycles($urandom_range(24));
          pulse_reset(kind, random_fraction());
        end
      join
      if (status == TIMED_OUT || (status == ABANDONED && kind == RESET_CORE))
        fail($sformatf("%s: the counter read was not answered", what));
      if (status == ANSWERED && response != SLVERR &&
          axi.read_accept_cycle <= axi_edge_after(reset_release_cycle, SYNC_EDGES - 1))
        fail($sformatf("%s: a counter read while armed was answered with OKAY", what));
      player.finish();
      if (kind != RESET_AXI) begin
        check_after_reset(kind, 16, 1'b0, what);
      end else begin
        check_after_reset(kind, round_trip, 1'b1, what);
        wait_cycles(48);
        stop_test();
        check_segment(stream, 32, 16, 16, 1'b1, what);
      end
    endtask

    task automatic test_reset_sweep();
      bit [31:0] data;
      bit [1:0]  response;
      int        read_length;
      int        write_length;

      random_domain_map();
      configure($urandom_range(4, 120));
      axi_read(counter_address(1, 1), data, response);
      read_length = axi.read_answer_cycle - axi.read_raise_cycle;
      expect_write(ROUND_TRIP, 32'(round_trip));
      write_length = axi.write_answer_cycle - axi.write_raise_cycle;
      $display("a counter read takes %0d cycles and a register write %0d", read_length, write_length);
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= read_length + 2; offset++)
          reset_during_transfer(kind, 1'b0, offset);
        for (int offset = 0; offset <= write_length + 2; offset++)
          reset_during_transfer(kind, 1'b1, offset);
        first_access_after_reset(kind, 1'b0);
        first_access_after_reset(kind, 1'b1);
        reset_while_armed(kind);
      end
      $display("transfers met by a reset: %0d answered before it, %0d cut with SLVERR, %0d taken after it, %0d abandoned",
               outcome_before, outcome_cut, outcome_after, outcome_abandoned);
    endtask

    // a core reset shortly before a clk_axi edge at which a handshake would complete

    task automatic core_reset_near_edge(int target, real lead);
      bit [31:0] data;
      bit [1:0]  response;
      int        status;
      bit        found;
      bit        after_release;
      string     what;

      return_to_idle();
      what = $sformatf("core reset %0.1f cycles before a handshake edge, target %0d", lead, target);
      found = 1'b0;
      fork
        begin
          case (target)
            0: axi.write(CONTROL, 32'h0, 4'hf, response, status);
            1: axi.write(ROUND_TRIP, 32'd33, 4'hf, response, status);
            2: axi.write(AXI_STATUS, 32'h1, 4'hf, response, status);
            default: axi.read(STATUS, data, response, status);
          endcase
        end
        begin
          for (int i = 0; i < 400 && !found; i++) begin
            @(posedge pins.clk_axi);
            #(0.3 * period_ns);
            if (target < 3)
              found = pins.axi_awvalid && pins.axi_awready && pins.axi_wvalid && pins.axi_wready;
            else
              found = pins.axi_arvalid && pins.axi_arready;
          end
          if (found) begin
            #((1.7 - lead) * period_ns);
            reset_fall_cycle = edge_cycle();
            pins.rst_core_n = 1'b0;
            #(RESET_CYCLES * period_ns);
            reset_release_cycle = edge_cycle();
            pins.rst_core_n = 1'b1;
          end
        end
      join
      if (!found)
        fail($sformatf("%s: VALID and READY never high together", what));
      if (status != ANSWERED)
        fail($sformatf("%s: the transfer was not answered", what));

      // a write taken after the reset lands on the reset values
      after_release = (target < 3) && axi.write_accept_cycle > reset_release_cycle && response == OKAY;
      check_after_reset(RESET_CORE, (target == 1 && after_release) ? 33 : 16, 1'b0, what,
                        !(target == 2 && after_release));
    endtask

    task automatic test_reset_edge();
      cmp_stream stream;
      real       leads [4];

      leads = '{0.9, 0.6, 1.2, 1.7};
      for (int trial = 0; trial < 8; trial++)
        core_reset_near_edge(trial % 4, leads[(trial + trial / 4) % 4]);

      // a core reset during the clear
      random_domain_map();
      configure($urandom_range(4, 120));
      expect_write(CONTROL, 32'h1);
      wait_cycles(500);
      @(posedge pins.clk_core);
      pulse_reset(RESET_CORE);
      check_after_reset(RESET_CORE, 16, 1'b0, "core reset during the clear");

      // a core reset in mid-traffic with fail_flag high, then a new test from zero
      random_domain_map();
      configure($urandom_range(4, 120));
      stream = new();
      while (stream.length() < 800)
        stream.add_unload(9'($urandom_range(511)), 2 * $urandom_range(1, 20), 100, 20);
      focus_flop.delete();
      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + 300)
        @(posedge pins.clk_core);
      if (pins.s_fail_flag !== 1'b1)
        fail("fail_flag is not high after 300 slots with fails");
      pulse_reset(RESET_CORE);
      player.finish();
      check_after_reset(RESET_CORE, 16, 1'b0, "core reset in traffic");
      random_domain_map();
      configure($urandom_range(4, 120));
      short_test("after a core reset in traffic");

      // a core reset while back-to-back two-word unloads keep a write-back pending, then
      // counters that start from the clear
      stream = new();
      for (int p = 0; p < 300; p++) begin
        stream.add_word(9'(p), 7'd0, '1);
        stream.add_word(9'(p), 7'd1, '1);
      end
      start_test();
      player.start(stream, round_trip);
      segment_first_cycle = player.first_cycle;
      while (pins.cycle < segment_first_cycle + round_trip + 200 + $urandom_range(1))
        @(posedge pins.clk_core);
      pulse_reset(RESET_CORE);
      player.finish();
      check_after_reset(RESET_CORE, 16, 1'b0, "core reset with write-backs pending");
      random_domain_map();
      configure($urandom_range(4, 120));
      stream = new();
      for (int p = 0; p < 30; p++) begin
        stream.add_word(9'(p), 7'd0, (p % 2 == 0) ? '1 : '0);
        stream.add_word(9'(p), 7'd1, (p % 3 == 0) ? '1 : '0);
      end
      focus_flop.delete();
      run_segment(stream);
      check_segment(stream, 0, 8, 8, 1'b1, "after a core reset with write-backs pending");
      check_counter_words(0, 1);
    endtask

    task automatic run(string test);
      pins.rst_core_n = 1'b0;
      pins.rst_axi_n = 1'b0;
      core_reset_configuration();
      initial_reset();
      read_info();
      $display("test %s, counter width %0d, clk_core %0.3f ns", test, counter_width, period_ns);
      case (test)
        "workload": test_workload();
        "counters": test_counters();
        "bins": test_bins();
        "log": test_log();
        "log_lost": test_log_lost();
        "round_trip": test_round_trip();
        "control": test_control();
        "reset_phase": test_reset_phase();
        "axi_reset": test_axi_reset();
        "reset_sweep": test_reset_sweep();
        "reset_edge": test_reset_edge();
        "random": test_random();
        "unloads": test_unloads();
        "overrun": test_overrun();
        default: fail($sformatf("unknown test %s", test));
      endcase
      wait_cycles(20);
    endtask

  endclass

endpackage
