// Reset synchronizers, the partition reset flops and the scan bypass
module tdma_spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       spine_rst_n,
  output logic [3:0] part_rst_n,
  output logic       bus_rst_n
);

  logic rst_sync;
  logic bus_sync;
  logic [3:0] part_rst_q;

  // Core reset into clk
  tdma_sync u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_sync)
  );

  // Bus reset into clk, for the clk half of the register crossing
  tdma_sync u_bus_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (bus_sync)
  );

  // Scan takes both resets straight from the pins
  assign spine_rst_n = test_mode ? rst_n : rst_sync;
  assign bus_rst_n = test_mode ? hresetn : bus_sync;

  // One reset flop per partition, placed beside it
  always_ff @(posedge clk) begin
    part_rst_q <= {4{spine_rst_n}};
  end

  assign part_rst_n = test_mode ? {4{rst_n}} : part_rst_q;

endmodule
