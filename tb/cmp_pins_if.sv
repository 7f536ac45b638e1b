`timescale 1ns/1ps

interface cmp_pins_if;
  logic         clk_core;
  logic         clk_axi;
  int           cycle;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         monitor_enable;

  logic         pat_valid;
  logic [8:0]   pat_pattern;
  logic [6:0]   pat_word;
  logic [511:0] pat_expect;
  logic [511:0] pat_mask;
  logic         rsp_valid;
  logic [511:0] rsp_data;

  logic [16:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [16:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         fail_flag;

  // every signal that the bench judges, as it was just before the latest clk_core edge
  logic         s_awvalid;
  logic         s_awready;
  logic         s_wvalid;
  logic         s_wready;
  logic [1:0]   s_bresp;
  logic         s_bvalid;
  logic         s_bready;
  logic         s_arvalid;
  logic         s_arready;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic         s_rvalid;
  logic         s_rready;
  logic         s_fail_flag;

  function void sample();
    s_awvalid = axi_awvalid;
    s_awready = axi_awready;
    s_wvalid = axi_wvalid;
    s_wready = axi_wready;
    s_bresp = axi_bresp;
    s_bvalid = axi_bvalid;
    s_bready = axi_bready;
    s_arvalid = axi_arvalid;
    s_arready = axi_arready;
    s_rdata = axi_rdata;
    s_rresp = axi_rresp;
    s_rvalid = axi_rvalid;
    s_rready = axi_rready;
    s_fail_flag = fail_flag;
  endfunction
endinterface
