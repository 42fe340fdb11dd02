// Reset synchronizers, the partition reset flops and the scan bypass
module tdma_spine_reset (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       spine_rst_n,
  output logic [3:0] part_rst_n,
  output logic       bus_rst_n
);

  logic rst_sync;
  logic hresetn_q;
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
  // The synchronizer takes hresetn from an hclk flop rather than the pin, because the pin's
  // AHB input budget already uses more than a clk period.
  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  tdma_sync u_bus_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn_q),
    .q     (bus_sync)
  );

  // Scan takes the clk-domain resets straight from the rst_n pin
  assign spine_rst_n = test_mode ? rst_n : rst_sync;
  assign bus_rst_n = test_mode ? rst_n : bus_sync;

  // One reset flop per partition, placed beside it
  always_ff @(posedge clk) begin
    part_rst_q <= {4{spine_rst_n}};
  end

  assign part_rst_n = test_mode ? {4{rst_n}} : part_rst_q;

endmodule
