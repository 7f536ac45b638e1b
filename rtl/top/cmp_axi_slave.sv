module cmp_axi_slave (
  input  logic        clk_axi,
  input  logic        scan_en,
  input  logic        axi_rst,
  input  logic        core_rst_axi,
  input  logic        core_ready,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [16:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [16:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        req,
  output logic        req_write,
  output logic [16:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [16:0] AXI_STATUS_ADDR = 17'h18040;

  logic        core_ready_axi;
  logic        write_ready;
  logic        read_ready;
  logic        response_error;
  logic        reset_seen;
  logic        ready_gate;
  logic        idle;
  logic        write_waiting;
  logic        write_taken;
  logic        read_taken;
  logic        write_error;
  logic        write_local;
  logic        read_error;
  logic        read_local;
  logic        status_clear;
  logic        core_done;
  logic        request_load;
  logic        request_clk;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] rdata_next;

  always_ff @(posedge clk_axi) begin
    core_ready_axi <= core_ready;
  end

  // ready gate
  assign ready_gate = ~axi_rst & ~core_rst_axi & core_ready_axi;
  assign axi_awready = write_ready & ready_gate;
  assign axi_wready = write_ready & ready_gate;
  assign axi_arready = read_ready & ready_gate;

  // handshakes
  assign idle = ~write_ready & ~read_ready & ~req & ~axi_bvalid & ~axi_rvalid;
  assign write_waiting = axi_awvalid & axi_wvalid;
  assign write_taken = axi_awready & write_waiting;
  assign read_taken = axi_arready & axi_arvalid;

  // decisions made in this domain
  assign write_error = (axi_awaddr[1:0] != 2'b00) | (axi_wstrb != 4'b1111);
  assign write_local = write_error | (axi_awaddr == AXI_STATUS_ADDR);
  assign read_error = axi_araddr[1:0] != 2'b00;
  assign read_local = read_error | (axi_araddr == AXI_STATUS_ADDR);
  assign status_clear = write_taken & ~write_error & (axi_awaddr == AXI_STATUS_ADDR) & axi_wdata[0];

  // a core reset answers the open transfer itself
  assign core_done = req & (ack | core_rst_axi);

  // the stale acknowledge of an abandoned request must fall before a new one starts
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      req <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      write_ready <= idle & ~ack & write_waiting;
      read_ready <= idle & ~ack & ~write_waiting & axi_arvalid;
      req <= (req & ~core_done) | (write_taken & ~write_local) | (read_taken & ~read_local);
      axi_bvalid <= (axi_bvalid & ~axi_bready) | (write_taken & write_local) | (core_done & req_write);
      axi_rvalid <= (axi_rvalid & ~axi_rready) | (read_taken & read_local) | (core_done & ~req_write);
    end
  end

  // a core reset that overlaps an AXI reset is still reported
  always_ff @(posedge clk_axi) begin
    if (core_rst_axi) begin
      reset_seen <= 1'b1;
    end else if (axi_rst | status_clear) begin
      reset_seen <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk_axi) begin
    if (write_taken) begin
      response_error <= write_error;
    end else if (read_taken) begin
      response_error <= read_error;
    end else if (core_done) begin
      response_error <= core_rst_axi | ack_error;
    end
  end

  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

  // request held for the core
  assign request_load = write_taken | read_taken;

  cmp_clock_gate u_request_gate (
    .clk       (clk_axi),
    .enable    (request_load),
    .test_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= write_taken;
    req_addr <= write_taken ? axi_awaddr[16:2] : axi_araddr[16:2];
    req_wdata <= axi_wdata;
  end

  // read data
  assign rdata_load = (read_taken & read_local) | (core_done & ~req_write);

  always_comb begin
    if (read_taken) begin
      rdata_next = {31'd0, reset_seen & ~read_error};
    end else if (core_rst_axi) begin
      rdata_next = '0;
    end else begin
      rdata_next = ack_rdata;
    end
  end

  cmp_clock_gate u_rdata_gate (
    .clk       (clk_axi),
    .enable    (rdata_load),
    .test_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    axi_rdata <= rdata_next;
  end

endmodule
