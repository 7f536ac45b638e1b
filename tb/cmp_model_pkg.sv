`timescale 1ns/1ps

package cmp_model_pkg;

  import cmp_stream_pkg::*;

  localparam int FLOPS = 1024;
  localparam int DOMAINS = 4;
  localparam int BINS = 2048;
  localparam int LOG_DEPTH = 256;
  localparam int QUEUE_DEPTH = 8;
  localparam int BIN_COUNT_MAX = (1 << 23) - 1;

  typedef struct {
    bit [8:0]  pattern;
    bit [1:0]  domain;
    int        count;
    bit [15:0] first;
    bit        fresh;
  } bin_result_t;

  class cmp_model;
    bit [1:0]    domain_of [CHAINS];
    int          counter_width;

    // compare, counters and event log
    bit [7:0]    counter [CHAINS][FLOPS];
    bit [63:0]   log_record [LOG_DEPTH];
    int          log_count;
    bit          log_lost;
    int unsigned words;
    bit          align_error;
    bit          overrun;
    int          first_fail_slot;

    // bin table after the queue
    bit [22:0]   bin_count [BINS];
    bit [15:0]   bin_first [BINS];
    int unsigned bin_drops;

    // pattern ends in slot order, each at the edge of the slot that ended it
    bin_result_t offer [$];
    int          offer_edge [$];
    bin_result_t drain_offer [$];
    int          drain_edge;

    // open pattern
    bit          seen [512];
    bit          open_valid;
    bit [8:0]    open_pattern;
    int          domain_count [DOMAINS];
    bit [15:0]   domain_first [DOMAINS];

    function new();
      counter_width = 8;
      foreach (domain_of[c])
        domain_of[c] = 2'd0;
      start();
    endfunction

    function int counter_max();
      return (1 << counter_width) - 1;
    endfunction

    // everything that Start clears
    function void start();
      foreach (counter[c, f])
        counter[c][f] = 8'd0;
      foreach (log_record[r])
        log_record[r] = 64'd0;
      foreach (bin_count[e]) begin
        bin_count[e] = 23'd0;
        bin_first[e] = 16'd0;
      end
      foreach (seen[p])
        seen[p] = 1'b0;
      log_count = 0;
      log_lost = 1'b0;
      words = 0;
      align_error = 1'b0;
      overrun = 1'b0;
      bin_drops = 0;
      first_fail_slot = -1;
      offer.delete();
      offer_edge.delete();
      drain_offer.delete();
      drain_edge = 0;
      open_valid = 1'b0;
      clear_domains();
    endfunction

    function void clear_domains();
      for (int d = 0; d < DOMAINS; d++) begin
        domain_count[d] = 0;
        domain_first[d] = 16'd0;
      end
    endfunction

    function int held_records();
      return (log_count > LOG_DEPTH) ? LOG_DEPTH : log_count;
    endfunction

    // log_count goes on past the depth and counts every event since Start
    function void add_record(bit [63:0] record);
      if (log_count < LOG_DEPTH)
        log_record[log_count] = record;
      else
        log_lost = 1'b1;
      log_count++;
    endfunction

    function void end_pattern(int edge_number, bit by_drain);
      bit any;
      bit fresh;
      if (!open_valid)
        return;
      any = 1'b0;
      for (int d = 0; d < DOMAINS; d++)
        if (domain_count[d] > 0)
          any = 1'b1;
      if (any) begin
        fresh = !seen[open_pattern];
        seen[open_pattern] = 1'b1;
        for (int d = 0; d < DOMAINS; d++) begin
          if (domain_count[d] > 0) begin
            bin_result_t result;
            result.pattern = open_pattern;
            result.domain = 2'(d);
            result.count = domain_count[d];
            result.first = domain_first[d];
            result.fresh = fresh;
            if (by_drain) begin
              drain_offer.push_back(result);
            end else begin
              offer.push_back(result);
              offer_edge.push_back(edge_number);
            end
          end
        end
      end
      open_valid = 1'b0;
      clear_domains();
    endfunction

    static function int lowest_bit(bit [7:0] bits);
      for (int i = 0; i < 8; i++)
        if (bits[i])
          return i;
      return 0;
    endfunction

    // slots first_armed to last_armed of the stream are armed; stamp_offset is the
    // distance of slot 0 from the first armed slot after Start
    function void run(cmp_stream stream, int first_armed, int last_armed, int stamp_offset);
      bit       previous_compared;
      bit [6:0] previous_word;
      int       last;
      previous_compared = 1'b0;
      previous_word = 7'd0;
      last = last_armed;
      if (last > stream.length() - 1)
        last = stream.length() - 1;
      for (int k = (first_armed < 0 ? 0 : first_armed); k <= last; k++) begin
        bit expected_valid;
        bit response_valid;
        expected_valid = stream.pat_valid[k];
        response_valid = stream.rsp_valid[k];
        if (expected_valid && response_valid) begin
          bit [511:0] fails;
          bit [6:0]   unload_word;
          int         count;
          int         first_chain;
          int         first_bit;
          fails = (stream.rsp_data[k] ^ stream.expect_data[k]) & ~stream.mask[k];
          unload_word = stream.word[k];
          count = 0;
          first_chain = -1;
          first_bit = 0;
          words++;
          if (previous_compared && previous_word != 7'd0 && unload_word != 7'd0 &&
              previous_word[0] == unload_word[0])
            overrun = 1'b1;
          if (!open_valid || open_pattern != stream.pattern[k]) begin
            end_pattern(k, 1'b0);
            open_valid = 1'b1;
            open_pattern = stream.pattern[k];
          end
          for (int c = 0; c < CHAINS; c++) begin
            bit [7:0] bits;
            bits = fails[8*c +: 8];
            if (bits != 8'd0) begin
              int d;
              int low;
              d = domain_of[c];
              low = lowest_bit(bits);
              if (first_chain < 0) begin
                first_chain = c;
                first_bit = low;
              end
              if (domain_count[d] == 0)
                domain_first[d] = {6'(c), 10'(8 * unload_word + low)};
              domain_count[d] += $countones(bits);
              count += $countones(bits);
              for (int i = 0; i < 8; i++)
                if (bits[i] && counter[c][8*unload_word + i] < counter_max())
                  counter[c][8*unload_word + i]++;
            end
          end
          if (count > 0) begin
            if (first_fail_slot < 0)
              first_fail_slot = k;
            add_record({1'b0, 1'b1, stream.pattern[k], unload_word, 10'(count), 6'(first_chain),
                        3'(first_bit), 27'(k + stamp_offset)});
          end
          previous_compared = 1'b1;
          previous_word = unload_word;
        end else begin
          if (expected_valid != response_valid) begin
            align_error = 1'b1;
            add_record({1'b1, expected_valid, expected_valid ? stream.pattern[k] : 9'd0,
                        expected_valid ? stream.word[k] : 7'd0, 10'd0, 6'd0, 3'd0,
                        27'(k + stamp_offset)});
          end
          previous_compared = 1'b0;
        end
      end
      drain_edge = last_armed;
      end_pattern(last_armed, 1'b1);
    endfunction

    // every compared slot carries word 0, or the word after that of the compared slot before it
    // in the same pattern; gaps and slots that are not compared do not break the order
    static function bit keeps_order(cmp_stream stream, int first_armed, int last_armed);
      bit       previous_valid;
      bit [8:0] previous_pattern;
      bit [6:0] previous_word;
      previous_valid = 1'b0;
      previous_pattern = 9'd0;
      previous_word = 7'd0;
      for (int k = (first_armed < 0 ? 0 : first_armed); k <= last_armed && k < stream.length(); k++) begin
        if (stream.pat_valid[k] && stream.rsp_valid[k]) begin
          if (stream.word[k] != 7'd0 && !(previous_valid && previous_pattern == stream.pattern[k] &&
                                          previous_word + 7'd1 == stream.word[k]))
            return 1'b0;
          previous_valid = 1'b1;
          previous_pattern = stream.pattern[k];
          previous_word = stream.word[k];
        end
      end
      return 1'b1;
    endfunction

    // the k-th compared slot from first_armed on, or -1
    static function int compared_slot(cmp_stream stream, int first_armed, int count);
      int seen_count;
      seen_count = 0;
      if (count == 0)
        return first_armed - 1;
      for (int k = first_armed; k < stream.length(); k++) begin
        if (stream.pat_valid[k] && stream.rsp_valid[k]) begin
          seen_count++;
          if (seen_count == count)
            return k;
        end
      end
      return -1;
    endfunction

    function void write_bin(bin_result_t result);
      int entry;
      longint sum;
      entry = 4 * result.pattern + result.domain;
      if (result.fresh) begin
        bin_count[entry] = (result.count > BIN_COUNT_MAX) ? 23'(BIN_COUNT_MAX) : 23'(result.count);
        bin_first[entry] = result.first;
      end else begin
        if (bin_count[entry] == 23'd0)
          bin_first[entry] = result.first;
        sum = longint'(bin_count[entry]) + result.count;
        bin_count[entry] = (sum > BIN_COUNT_MAX) ? 23'(BIN_COUNT_MAX) : 23'(sum);
      end
    endfunction

    function void offer_result(bin_result_t result, int held, ref bin_result_t accepted [$]);
      if (held + accepted.size() < QUEUE_DEPTH)
        accepted.push_back(result);
      else if (bin_drops != 32'hffff_ffff)
        bin_drops++;
    endfunction

    // the queue and the bin writer, edge by edge; the drain's results are offered
    // drain_delay edges after the last armed slot, behind that edge's own results
    function void settle_bins(int drain_delay);
      bin_result_t held_results [$];
      bin_result_t accepted [$];
      int          head_edge;
      int          next_offer;
      int          edge_number;
      bit          drain_done;
      foreach (bin_count[e]) begin
        bin_count[e] = 23'd0;
        bin_first[e] = 16'd0;
      end
      bin_drops = 0;
      next_offer = 0;
      head_edge = 0;
      drain_done = (drain_offer.size() == 0);
      if (offer.size() > 0)
        edge_number = offer_edge[0];
      else
        edge_number = drain_edge + drain_delay;
      while (next_offer < offer.size() || !drain_done || held_results.size() > 0) begin
        int held;
        bit leaving;
        held = held_results.size();
        leaving = 1'b0;
        if (held > 0)
          leaving = held_results[0].fresh ? (edge_number >= head_edge + 1) : (edge_number >= head_edge + 2);
        accepted.delete();
        while (next_offer < offer.size() && offer_edge[next_offer] == edge_number) begin
          offer_result(offer[next_offer], held, accepted);
          next_offer++;
        end
        if (!drain_done && edge_number == drain_edge + drain_delay) begin
          foreach (drain_offer[i])
            offer_result(drain_offer[i], held, accepted);
          drain_done = 1'b1;
        end
        if (leaving) begin
          write_bin(held_results[0]);
          void'(held_results.pop_front());
          if (held_results.size() > 0)
            head_edge = edge_number;
        end
        if (held_results.size() == 0 && accepted.size() > 0)
          head_edge = edge_number;
        foreach (accepted[i])
          held_results.push_back(accepted[i]);
        edge_number++;
      end
    endfunction

  endclass

endpackage
