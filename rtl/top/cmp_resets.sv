module cmp_resets (
  input  logic clk_core,
  input  logic clk_axi,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  output logic axi_rst,
  output logic core_rst_axi,
  output logic core_rst,
  output logic part_rst,
  output logic core_ready
);

  logic       axi_rst_n_sync;
  logic       core_rst_n_sync;
  logic [3:0] ready_delay;

  cmp_sync u_axi_sync (
    .clk      (clk_axi),
    .async_in (rst_axi_n),
    .sync_out (axi_rst_n_sync)
  );

  cmp_sync u_core_sync (
    .clk      (clk_axi),
    .async_in (rst_core_n),
    .sync_out (core_rst_n_sync)
  );

  assign axi_rst = ~axi_rst_n_sync;
  assign core_rst_axi = ~core_rst_n_sync;

  // core copies
  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_axi;
    part_rst <= core_rst;
  end

  // ready rises once the partitions have left reset
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[2:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[3];

endmodule
