`timescale 1ns/1ps

module cmp_top_xcheck;

  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [511:0] rsp_data = '0;
  logic         pat_valid = 1'b0;
  logic [8:0]   pat_pattern = '0;
  logic [6:0]   pat_word = '0;
  logic [511:0] pat_expect = '0;
  logic [511:0] pat_mask = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [16:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [16:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         fail_flag;
  logic         scan_en = 1'b0;
  logic [22:0]  scan_in = '0;
  logic [22:0]  scan_out;

  logic         checking = 1'b0;
  int           errors = 0;

  cmp_top dut (.*);

  // clk_core has a 1 ns period; clk_axi rises at every second rising edge of clk_core,
  // in the same time step, as the interface's clocks require
  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // control outputs after reset
  always @(posedge clk_core) begin
    if (checking && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, fail_flag})) begin
      errors++;
      if (errors <= 10) begin
        $display("unknown control output at %0t: awready %b wready %b arready %b bvalid %b rvalid %b fail_flag %b",
                 $realtime, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, fail_flag);
      end
    end
  end

  initial begin
    // both resets for 40 ns, checked from 20 ns on, when every register has seen them
    #20;
    checking = 1'b1;
    #20;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    #200;

    // one status read, whose answer must be known and idle
    @(posedge clk_axi);
    axi_araddr <= 17'h18004;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    do begin
      @(posedge clk_axi);
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    do begin
      @(posedge clk_axi);
    end while (axi_rvalid !== 1'b1);
    if ($isunknown({axi_rresp, axi_rdata}) || axi_rresp !== 2'b00 || axi_rdata[1:0] !== 2'd0) begin
      errors++;
      $display("status read gave rresp %b rdata %h", axi_rresp, axi_rdata);
    end
    axi_rready <= 1'b0;
    #100;

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $error("XCHECK FAIL: no end after 5 us");
    $finish;
  end

endmodule
