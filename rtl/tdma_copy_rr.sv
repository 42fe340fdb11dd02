// Round-robin arbiter with a registered mask of the places above the last grant
// Two lowest-first searches run side by side, one over the requests above the last grant and one over
// all requests, and the first wins when it finds anything. The searches use a log-depth prefix OR, and
// the next mask is the exclusive prefix of the winning search, so no pointer has to be decoded at the
// start of the cycle. WIDTH must be a power of two.
module tdma_copy_rr #(
  parameter int WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [WIDTH-1:0]         request,
  input  logic                     advance,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     any
);

  localparam int INDEX_W = $clog2(WIDTH);

  logic [WIDTH-1:0]   upper_q;
  logic [WIDTH-1:0]   upper_request;
  logic [WIDTH-1:0]   seen_all;
  logic [WIDTH-1:0]   seen_upper;
  logic [WIDTH-1:0]   first_all;
  logic [WIDTH-1:0]   first_upper;

  assign upper_request = request & upper_q;

  // Inclusive prefix OR, Sklansky order
  always_comb begin
    seen_all = request;
    seen_upper = upper_request;
    for (int k = 0; k < INDEX_W; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i[k]) begin
          seen_all[i] = seen_all[i] | seen_all[((i >> k) << k) - 1];
          seen_upper[i] = seen_upper[i] | seen_upper[((i >> k) << k) - 1];
        end
      end
    end
  end

  // Lowest request of each search
  assign first_all = request & ~{seen_all[WIDTH-2:0], 1'b0};
  assign first_upper = upper_request & ~{seen_upper[WIDTH-2:0], 1'b0};

  assign any = seen_all[WIDTH-1];
  assign grant = seen_upper[WIDTH-1] ? first_upper : first_all;

  // One-hot to index
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_W{grant[i]}} & INDEX_W'(i));
    end
  end

  // Places above the new grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper_q <= '0;
    end else if (advance && any) begin
      upper_q <= seen_upper[WIDTH-1] ? {seen_upper[WIDTH-2:0], 1'b0} : {seen_all[WIDTH-2:0], 1'b0};
    end
  end

endmodule
