// Request arbiter onto the network request channel
module tdma_spine_arb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  req_valid,
  input  logic [79:0] req_data [4],
  output logic [3:0]  req_grant,

  output logic        net_req_valid,
  output logic [79:0] net_req_data,
  input  logic        net_req_credit
);

  logic [3:0]  credits;
  logic        send;
  logic [79:0] send_data;

  // Round robin while a credit is held
  tdma_spine_rr #(
    .WIDTH (4)
  ) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (req_valid & {4{credits != 4'd0}}),
    .grant   (req_grant)
  );

  // Taken from the requests rather than the grant, to keep the grant out of the credit path
  assign send = credits != 4'd0 && |req_valid;

  always_comb begin
    send_data = '0;
    for (int k = 0; k < 4; k++) begin
      send_data = send_data | (req_data[k] & {80{req_grant[k]}});
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'b0, send} + {3'b0, net_req_credit};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_req_valid <= 1'b0;
    end else begin
      net_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      net_req_data <= send_data;
    end
  end

endmodule
