`timescale 1ns/1ps

module cmp_axi_monitor (
  input logic        clk_axi,
  input logic        rst_axi_n,
  input logic        enable,
  input int          cycle,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [1:0]  axi_bresp,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        axi_rvalid,
  input logic        axi_rready
);

  int errors = 0;
  int accepted = 0;
  int answered = 0;

  // accepted transfers in order, 1 for a write
  bit         waiting_kind [$];
  int         outstanding = 0;
  bit         b_held;
  logic [1:0] b_held_response;
  bit         r_held;
  logic [1:0] r_held_response;
  logic [31:0] r_held_data;

  function automatic void report(string message);
    errors++;
    $display("ERROR [%0t ns, cycle %0d] axi: %s", $realtime, cycle, message);
  endfunction

  // transfers in progress at an AXI reset are abandoned, so the count restarts
  always @(posedge clk_axi) begin
    if (!enable || !rst_axi_n) begin
      waiting_kind.delete();
      outstanding = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end else begin
      if (axi_awready !== axi_wready)
        report("AWREADY and WREADY differ");

      // held responses stay put
      if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_response))
        report("BVALID or BRESP changed before BREADY");
      if (r_held && (axi_rvalid !== 1'b1 || axi_rresp !== r_held_response || axi_rdata !== r_held_data))
        report("RVALID, RRESP or RDATA changed before RREADY");

      // one response per accepted transfer, in acceptance order
      if (axi_bvalid === 1'b1 && axi_bready) begin
        if (waiting_kind.size() == 0 || waiting_kind[0] != 1'b1)
          report("B beat with no write waiting for it");
        else
          void'(waiting_kind.pop_front());
        answered++;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (waiting_kind.size() == 0 || waiting_kind[0] != 1'b0)
          report("R beat with no read waiting for it");
        else
          void'(waiting_kind.pop_front());
        answered++;
      end

      // writes first when both wait
      if ((axi_awvalid && axi_awready === 1'b1) != (axi_wvalid && axi_wready === 1'b1))
        report("AW and W taken at different edges");
      if (axi_awvalid && axi_awready === 1'b1) begin
        waiting_kind.push_back(1'b1);
        accepted++;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        waiting_kind.push_back(1'b0);
        accepted++;
      end

      outstanding = waiting_kind.size();
      b_held = (axi_bvalid === 1'b1) && !axi_bready;
      b_held_response = axi_bresp;
      r_held = (axi_rvalid === 1'b1) && !axi_rready;
      r_held_response = axi_rresp;
      r_held_data = axi_rdata;
    end
  end

  // one response for each accepted transfer, and one transfer held at a time
  one_transfer_held: assert property (@(posedge clk_axi) disable iff (!enable || !rst_axi_n)
                                      outstanding <= 1)
    else report("assertion: more than one accepted transfer without a response");

endmodule
