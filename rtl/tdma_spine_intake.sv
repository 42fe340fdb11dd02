// Sector intake from one partition: a two-entry buffer with a registered ready
//
// The partition's sector stream is taken into a two-entry buffer in the spine,
// and the ready that goes back to the partition comes from a flop. The line
// grouping and the multicast grant then work on the buffer's head, so no path
// runs from a partition's flops through the spine's arbitration and back into
// the partition in one cycle. Two entries keep one sector per cycle flowing.
module tdma_spine_intake #(
  parameter int WIDTH = 119
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] second;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  assign out_valid = count != 2'd0;
  assign out_data = head;

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      head <= second;
    end else if (push && (count == 2'd0 || pop)) begin
      head <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && count == 2'd1 && !pop) begin
      second <= in_data;
    end
  end

endmodule
