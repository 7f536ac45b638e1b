`timescale 1ns/1ps

`include "cmp_part_check.sv"

module cmp_tb;

  import cmp_bench_pkg::*;

  real        period_ns;
  cmp_pins_if pins ();
  cmp_bench   bench;

  // the design's inputs are copied here from the classes' side of the interface, 0.3 cycles
  // after each clk_core edge and at once for the resets, because Verilator does not always wake
  // the design's combinational logic for a write through a virtual interface
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         pat_valid;
  logic [8:0]   pat_pattern;
  logic [6:0]   pat_word;
  logic [511:0] pat_expect;
  logic [511:0] pat_mask;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [16:0]  axi_awaddr;
  logic         axi_awvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [16:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rready;

  function automatic void copy_inputs();
    rst_core_n = pins.rst_core_n;
    rst_axi_n = pins.rst_axi_n;
    pat_valid = pins.pat_valid;
    pat_pattern = pins.pat_pattern;
    pat_word = pins.pat_word;
    pat_expect = pins.pat_expect;
    pat_mask = pins.pat_mask;
    rsp_valid = pins.rsp_valid;
    rsp_data = pins.rsp_data;
    axi_awaddr = pins.axi_awaddr;
    axi_awvalid = pins.axi_awvalid;
    axi_wdata = pins.axi_wdata;
    axi_wstrb = pins.axi_wstrb;
    axi_wvalid = pins.axi_wvalid;
    axi_bready = pins.axi_bready;
    axi_araddr = pins.axi_araddr;
    axi_arvalid = pins.axi_arvalid;
    axi_rready = pins.axi_rready;
  endfunction

  always @(pins.rst_core_n or pins.rst_axi_n) begin
    rst_core_n = pins.rst_core_n;
    rst_axi_n = pins.rst_axi_n;
  end

  always @(posedge pins.clk_core) begin
    #(0.3 * period_ns);
    copy_inputs();
  end

  cmp_top dut (
    .clk_core    (pins.clk_core),
    .clk_axi     (pins.clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .pat_valid   (pat_valid),
    .pat_pattern (pat_pattern),
    .pat_word    (pat_word),
    .pat_expect  (pat_expect),
    .pat_mask    (pat_mask),
    .axi_awvalid (axi_awvalid),
    .axi_awready (pins.axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (pins.axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (pins.axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (pins.axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (pins.axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (pins.axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (pins.axi_rdata),
    .axi_rresp   (pins.axi_rresp),
    .fail_flag   (pins.fail_flag),
    .scan_en     (1'b0),
    .scan_in     (23'd0),
    .scan_out    ()
  );

  cmp_part_check u_part_check (
    .clk_core (pins.clk_core)
  );

  cmp_axi_monitor u_monitor (
    .clk_axi     (pins.clk_axi),
    .rst_axi_n   (rst_axi_n),
    .enable      (pins.monitor_enable),
    .cycle       (pins.cycle),
    .axi_awvalid (pins.s_awvalid),
    .axi_awready (pins.s_awready),
    .axi_wvalid  (pins.s_wvalid),
    .axi_wready  (pins.s_wready),
    .axi_bresp   (pins.s_bresp),
    .axi_bvalid  (pins.s_bvalid),
    .axi_bready  (pins.s_bready),
    .axi_arvalid (pins.s_arvalid),
    .axi_arready (pins.s_arready),
    .axi_rdata   (pins.s_rdata),
    .axi_rresp   (pins.s_rresp),
    .axi_rvalid  (pins.s_rvalid),
    .axi_rready  (pins.s_rready)
  );

  // clk_axi rises at every even clk_core edge; the outputs are sampled just before each edge
  // and cycle moves on at the falling edge, so the bench never races the design's registers
  task automatic run_clocks();
    pins.clk_core = 1'b0;
    pins.clk_axi = 1'b0;
    pins.cycle = 0;
    forever begin
      #(period_ns / 2.0);
      pins.sample();
      pins.clk_core = 1'b1;
      pins.clk_axi = (pins.cycle % 2 == 0);
      #(period_ns / 2.0);
      pins.clk_core = 1'b0;
      pins.cycle = pins.cycle + 1;
    end
  endtask

  // READY comes from registers, so it holds between edges while VALID moves
  always @(posedge pins.clk_axi) begin
    logic [2:0] early;
    logic [2:0] late;
    logic       resets_before;
    resets_before = rst_core_n & rst_axi_n;
    #(0.1 * period_ns);
    early = {pins.axi_awready, pins.axi_wready, pins.axi_arready};
    #(0.8 * period_ns);
    late = {pins.axi_awready, pins.axi_wready, pins.axi_arready};
    if (pins.monitor_enable && resets_before && rst_core_n && rst_axi_n && early !== late)
      bench.fail($sformatf("READY moved between clk_axi edges, from %b to %b", early, late));
  end

  task automatic finish_run();
    int errors;
    errors = bench.errors + bench.axi.hangs + u_monitor.errors + u_part_check.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    string test;
    string tests [$];
    bit    part_full;
    int    seed;
    int    watchdog_cycles;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    tests.push_back(test);

    // +then=NAME runs a second test after the first, from a fresh reset
    if ($value$plusargs("then=%s", test))
      tests.push_back(test);
    part_full = 1'b0;
    foreach (tests[i])
      if (tests[i] == "counters")
        part_full = 1'b1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pins.rst_core_n = 1'b0;
    pins.rst_axi_n = 1'b0;
    pins.monitor_enable = 1'b0;
    bench = new(pins, period_ns);
    watchdog_cycles = 200000 * tests.size();
    fork
      run_clocks();
      bench.player.drive();
      bench.flag.watch();
      begin
        wait (pins.cycle >= watchdog_cycles);
        bench.fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none
    $display("seed %0d", seed);
    fork
      u_part_check.run(period_ns, part_full);
    join_none
    foreach (tests[i])
      bench.run(tests[i]);
    wait (u_part_check.finished);
    finish_run();
  end

endmodule
