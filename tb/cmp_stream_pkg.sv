`timescale 1ns/1ps

package cmp_stream_pkg;

  localparam int CHAINS = 64;

  class cmp_stream;
    bit         pat_valid [$];
    bit [8:0]   pattern [$];
    bit [6:0]   word [$];
    bit [511:0] expect_data [$];
    bit [511:0] mask [$];
    bit         rsp_valid [$];
    bit [511:0] rsp_data [$];

    function int length();
      return pat_valid.size();
    endfunction

    static function bit [511:0] random_word();
      bit [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = $urandom();
      return value;
    endfunction

    // a few bits in a share of the chains, given per thousand
    static function bit [511:0] sparse_bits(int chain_permille, int max_bits);
      bit [511:0] value;
      value = '0;
      for (int c = 0; c < CHAINS; c++) begin
        if ($urandom_range(999) < chain_permille) begin
          int count;
          count = $urandom_range(max_bits, 1);
          for (int b = 0; b < count; b++)
            value[8*c + $urandom_range(7)] = 1'b1;
        end
      end
      return value;
    endfunction

    static function bit [511:0] chain_bits(int chain, bit [7:0] bits);
      bit [511:0] value;
      value = '0;
      value[8*chain +: 8] = bits;
      return value;
    endfunction

    function void add_slot(bit expected_valid, bit [8:0] pattern_number, bit [6:0] unload_word,
                           bit [511:0] expected, bit [511:0] x_mask,
                           bit response_valid, bit [511:0] response);
      pat_valid.push_back(expected_valid);
      pattern.push_back(pattern_number);
      word.push_back(unload_word);
      expect_data.push_back(expected);
      mask.push_back(x_mask);
      rsp_valid.push_back(response_valid);
      rsp_data.push_back(response);
    endfunction

    // flips under the mask must never count
    function void add_word(bit [8:0] pattern_number, bit [6:0] unload_word, bit [511:0] fails,
                           bit [511:0] x_mask = '0, bit [511:0] masked_flips = '0);
      bit [511:0] expected;
      expected = random_word();
      add_slot(1'b1, pattern_number, unload_word, expected, x_mask, 1'b1,
               expected ^ (fails & ~x_mask) ^ (masked_flips & x_mask));
    endfunction

    // data on the pins of an idle slot is random, because the design must not read it
    function void add_idle(int slots = 1);
      for (int i = 0; i < slots; i++)
        add_slot(1'b0, 9'($urandom()), 7'($urandom()), random_word(), random_word(), 1'b0, random_word());
    endfunction

    function void add_unload(bit [8:0] pattern_number, int words, int fail_permille, int mask_permille,
                             int gap = 0);
      for (int w = 0; w < words; w++)
        add_word(pattern_number, 7'(w), sparse_bits(fail_permille, 3), sparse_bits(mask_permille, 8),
                 random_word());
      add_idle(gap);
    endfunction

    function void drop_response(int slot);
      rsp_valid[slot] = 1'b0;
    endfunction

    function void add_response(int slot);
      rsp_valid[slot] = 1'b1;
      rsp_data[slot] = random_word();
    endfunction

    // responses of slots first to first+count-1 arrive one slot late
    function void slip(int first, int count);
      for (int k = first + count; k > first; k--) begin
        rsp_valid[k] = rsp_valid[k-1];
        rsp_data[k] = rsp_data[k-1];
      end
      rsp_valid[first] = 1'b0;
    endfunction

    function int compared_slots();
      int count;
      count = 0;
      foreach (pat_valid[k])
        if (pat_valid[k] && rsp_valid[k])
          count++;
      return count;
    endfunction

  endclass

endpackage
