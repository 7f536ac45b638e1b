`timescale 1ns/1ps

package cmp_driver_pkg;

  import cmp_stream_pkg::*;

  localparam int ANSWERED = 0;
  localparam int ABANDONED = 1;
  localparam int TIMED_OUT = 2;

  class cmp_axi_master;

    virtual cmp_pins_if pins;

    int timeout_cycles = 1500;
    int hangs = 0;

    // stamps of the last transfer on each channel, in clk_core cycles
    int write_raise_cycle;
    int write_accept_cycle;
    int write_answer_cycle;
    bit write_accepted;
    int read_raise_cycle;
    int read_accept_cycle;
    int read_answer_cycle;
    bit read_accepted;

    // response ready held low for this many cycles of a waiting response
    int bready_delay = 0;
    int rready_delay = 0;

    function new(virtual cmp_pins_if pins_in);
      pins = pins_in;
    endfunction

    function void idle_pins();
      pins.axi_awaddr = '0;
      pins.axi_awvalid = 1'b0;
      pins.axi_wdata = '0;
      pins.axi_wstrb = '0;
      pins.axi_wvalid = 1'b0;
      pins.axi_bready = 1'b1;
      pins.axi_araddr = '0;
      pins.axi_arvalid = 1'b0;
      pins.axi_rready = 1'b1;
    endfunction

    // inputs change this long after an edge, and outputs are judged as sampled before it
    real skew_ns = 0.2;

    // the master is reset at the first edge at which it sees rst_axi_n low, so a
    // VALID raised before the pin fell is still high at that edge
    task automatic write(input bit [16:0] address, input bit [31:0] data, input bit [3:0] strobe,
                         output bit [1:0] response, output int status, input bit raise_now = 1'b0);
      bit address_done;
      bit data_done;
      int waited;
      int held;
      if (!raise_now) begin
        @(posedge pins.clk_axi);
        #(skew_ns);
      end
      while (!pins.rst_axi_n) begin
        @(posedge pins.clk_axi);
        #(skew_ns);
      end
      pins.axi_awaddr = address;
      pins.axi_awvalid = 1'b1;
      pins.axi_wdata = data;
      pins.axi_wstrb = strobe;
      pins.axi_wvalid = 1'b1;
      pins.axi_bready = (bready_delay == 0);
      write_raise_cycle = pins.cycle;
      write_accepted = 1'b0;
      response = 2'b11;
      status = ANSWERED;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done)) begin
        @(posedge pins.clk_axi);
        if (!pins.rst_axi_n) begin
          #(skew_ns);
          pins.axi_awvalid = 1'b0;
          pins.axi_wvalid = 1'b0;
          pins.axi_bready = 1'b1;
          status = ABANDONED;
          return;
        end
        if (pins.s_awready === 1'b1 && pins.axi_awvalid)
          address_done = 1'b1;
        if (pins.s_wready === 1'b1 && pins.axi_wvalid)
          data_done = 1'b1;
        write_accept_cycle = pins.cycle;
        #(skew_ns);
        if (address_done)
          pins.axi_awvalid = 1'b0;
        if (data_done)
          pins.axi_wvalid = 1'b0;
        waited++;
        if (waited > timeout_cycles) begin
          $display("ERROR [cycle %0d] write to %05h not accepted after %0d cycles", pins.cycle, address,
                   waited);
          hangs++;
          pins.axi_awvalid = 1'b0;
          pins.axi_wvalid = 1'b0;
          status = TIMED_OUT;
          return;
        end
      end
      write_accepted = 1'b1;
      waited = 0;
      held = 0;
      forever begin
        @(posedge pins.clk_axi);
        if (!pins.rst_axi_n) begin
          #(skew_ns);
          pins.axi_bready = 1'b1;
          status = ABANDONED;
          return;
        end
        if (pins.s_bvalid === 1'b1 && pins.axi_bready) begin
          response = pins.s_bresp;
          write_answer_cycle = pins.cycle;
          #(skew_ns);
          break;
        end
        if (pins.s_bvalid === 1'b1) begin
          held++;
          if (held >= bready_delay) begin
            #(skew_ns);
            pins.axi_bready = 1'b1;
          end
        end
        waited++;
        if (waited > timeout_cycles) begin
          $display("ERROR [cycle %0d] write to %05h accepted at cycle %0d and never answered", pins.cycle,
                   address, write_accept_cycle);
          hangs++;
          status = TIMED_OUT;
          return;
        end
      end
      pins.axi_bready = 1'b1;
    endtask

    task automatic read(input bit [16:0] address, output bit [31:0] data, output bit [1:0] response,
                        output int status, input bit raise_now = 1'b0);
      int waited;
      int held;
      if (!raise_now) begin
        @(posedge pins.clk_axi);
        #(skew_ns);
      end
      while (!pins.rst_axi_n) begin
        @(posedge pins.clk_axi);
        #(skew_ns);
      end
      pins.axi_araddr = address;
      pins.axi_arvalid = 1'b1;
      pins.axi_rready = (rready_delay == 0);
      read_raise_cycle = pins.cycle;
      read_accepted = 1'b0;
      data = '0;
      response = 2'b11;
      status = ANSWERED;
      waited = 0;
      forever begin
        @(posedge pins.clk_axi);
        if (!pins.rst_axi_n) begin
          #(skew_ns);
          pins.axi_arvalid = 1'b0;
          pins.axi_rready = 1'b1;
          status = ABANDONED;
          return;
        end
        if (pins.s_arready === 1'b1) begin
          read_accept_cycle = pins.cycle;
          #(skew_ns);
          pins.axi_arvalid = 1'b0;
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          $display("ERROR [cycle %0d] read of %05h not accepted after %0d cycles", pins.cycle, address,
                   waited);
          hangs++;
          #(skew_ns);
          pins.axi_arvalid = 1'b0;
          status = TIMED_OUT;
          return;
        end
      end
      read_accepted = 1'b1;
      waited = 0;
      held = 0;
      forever begin
        @(posedge pins.clk_axi);
        if (!pins.rst_axi_n) begin
          #(skew_ns);
          pins.axi_rready = 1'b1;
          status = ABANDONED;
          return;
        end
        if (pins.s_rvalid === 1'b1 && pins.axi_rready) begin
          data = pins.s_rdata;
          response = pins.s_rresp;
          read_answer_cycle = pins.cycle;
          #(skew_ns);
          break;
        end
        if (pins.s_rvalid === 1'b1) begin
          held++;
          if (held >= rready_delay) begin
            #(skew_ns);
            pins.axi_rready = 1'b1;
          end
        end
        waited++;
        if (waited > timeout_cycles) begin
          $display("ERROR [cycle %0d] read of %05h accepted at cycle %0d and never answered", pins.cycle,
                   address, read_accept_cycle);
          hangs++;
          status = TIMED_OUT;
          return;
        end
      end
      pins.axi_rready = 1'b1;
    endtask

  endclass

  class cmp_stream_player;

    virtual cmp_pins_if pins;
    cmp_stream stream;
    int        first_cycle;
    int        round_trip;
    bit        busy;

    // idle pins carry random data unless held for a quiet power window
    bit        idle_random = 1'b1;

    function new(virtual cmp_pins_if pins_in);
      pins = pins_in;
    endfunction

    function void idle_pins();
      stream = null;
      busy = 1'b0;
      first_cycle = 0;
      round_trip = 16;
      pins.pat_valid = 1'b0;
      pins.pat_pattern = '0;
      pins.pat_word = '0;
      pins.pat_expect = '0;
      pins.pat_mask = '0;
      pins.rsp_valid = 1'b0;
      pins.rsp_data = '0;
    endfunction

    // slot k: north pins in cycle first_cycle + k, south pins round_trip cycles later
    real skew_ns = 0.2;

    task automatic drive();
      forever begin
        @(posedge pins.clk_core);
        #(skew_ns);
        drive_slot();
      end
    endtask

    function void drive_slot();
      int north;
      int south;
      north = -1;
      south = -1;
      if (stream != null) begin
        north = pins.cycle - first_cycle;
        south = north - round_trip;
      end
      if (north >= 0 && north < stream.length()) begin
        pins.pat_valid = stream.pat_valid[north];
        pins.pat_pattern = stream.pattern[north];
        pins.pat_word = stream.word[north];
        pins.pat_expect = stream.expect_data[north];
        pins.pat_mask = stream.mask[north];
      end else begin
        pins.pat_valid = 1'b0;
        if (idle_random) begin
          pins.pat_pattern = 9'($urandom());
          pins.pat_word = 7'($urandom());
          pins.pat_expect = cmp_stream::random_word();
          pins.pat_mask = cmp_stream::random_word();
        end
      end
      if (south >= 0 && south < stream.length()) begin
        pins.rsp_valid = stream.rsp_valid[south];
        pins.rsp_data = stream.rsp_data[south];
      end else begin
        pins.rsp_valid = 1'b0;
        if (idle_random)
          pins.rsp_data = cmp_stream::random_word();
      end
    endfunction

    task automatic start(cmp_stream new_stream, int new_round_trip);
      @(posedge pins.clk_core);
      round_trip = new_round_trip;
      first_cycle = pins.cycle + 1;
      stream = new_stream;
      busy = 1'b1;
    endtask

    task automatic finish();
      while (busy && pins.cycle < first_cycle + stream.length() + round_trip)
        @(posedge pins.clk_core);
      busy = 1'b0;
    endtask

    task automatic play(cmp_stream new_stream, int new_round_trip);
      start(new_stream, new_round_trip);
      finish();
    endtask

  endclass

  // fail_flag history, sampled at each edge for the cycle that the edge ends
  class cmp_flag_monitor;

    virtual cmp_pins_if pins;
    bit   on;
    logic last;
    int   change_cycle [$];
    logic change_value [$];

    function new(virtual cmp_pins_if pins_in);
      pins = pins_in;
      on = 1'b0;
      last = 1'bx;
    endfunction

    task automatic watch();
      forever begin
        @(posedge pins.clk_core);
        if (on && pins.s_fail_flag !== last) begin
          change_cycle.push_back(pins.cycle - 1);
          change_value.push_back(pins.s_fail_flag);
          last = pins.s_fail_flag;
        end
      end
    endtask

    function logic value_at(int at_cycle);
      logic value;
      value = 1'bx;
      foreach (change_cycle[i])
        if (change_cycle[i] <= at_cycle)
          value = change_value[i];
      return value;
    endfunction

  endclass

endpackage
