// Round-robin picker with its own last-grant pointer
module tdma_spine_rr #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  // Requests above the last grant go first
  always_comb begin
    above = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < i; j++) begin
        above[i] = above[i] | last[j];
      end
    end
  end

  assign upper_request = request & above;

  // Lowest set bit of each request vector
  always_comb begin
    upper_grant = '0;
    lower_grant = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (upper_request[i]) begin
        upper_grant = '0;
        upper_grant[i] = 1'b1;
      end
      if (request[i]) begin
        lower_grant = '0;
        lower_grant[i] = 1'b1;
      end
    end
  end

  assign grant = |upper_request ? upper_grant : lower_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (|request) begin
      last <= grant;
    end
  end

endmodule
