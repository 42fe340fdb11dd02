// Line grouping for one partition
//
// Sectors from the partition are collected into an open line group, each at its
// sector position in the 128-byte line with its tag (a pool tag for multicast).
// The last sector of a group closes it into the request register, where it waits
// for the arbiter. Multicast ZERO and ERROR sectors keep their tag but are left
// out of the sector mask, and a group with an empty mask sends no request.
module tdma_spine_group #(
  parameter int PART = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [42:0] sec_addr,
  input  logic [5:0]  sec_tag,
  input  logic        sec_mcast,
  input  logic [3:0]  sec_dest,
  input  logic        sec_last,
  input  logic [1:0]  sec_kind,

  output logic        mcast_request,
  input  logic        mcast_grant,
  input  logic [5:0]  mcast_tag,

  output logic        req_valid,
  output logic [79:0] req_data,
  input  logic        req_grant
);

  import tdma_pkg::*;

  logic        can_close;
  logic        accept;
  logic        fetch;
  logic [1:0]  position;
  logic [6:0]  tag;
  logic [3:0]  dest;
  logic [3:0]  open_mask;
  logic [6:0]  open_tags [4];
  logic [3:0]  line_mask;
  logic [6:0]  line_tags [4];

  // Handshake
  assign can_close = !sec_last || !req_valid || req_grant;
  assign mcast_request = sec_valid && sec_mcast && can_close;
  assign sec_ready = can_close && (!sec_mcast || mcast_grant);
  assign accept = sec_valid && sec_ready;

  // Sector fields
  assign position = sec_addr[1:0];
  assign tag = sec_mcast ? {1'b1, mcast_tag} : {1'b0, sec_tag};
  assign dest = sec_mcast ? sec_dest : 4'(1 << PART);
  assign fetch = !sec_mcast || (sec_kind != KIND_ZERO && sec_kind != KIND_ERROR);

  // Group with this sector added
  always_comb begin
    line_mask = open_mask;
    line_mask[position] = open_mask[position] | fetch;
    for (int s = 0; s < 4; s++) begin
      line_tags[s] = open_tags[s];
    end
    line_tags[position] = tag;
  end

  // Open group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_mask <= '0;
      for (int s = 0; s < 4; s++) begin
        open_tags[s] <= '0;
      end
    end else if (accept) begin
      open_mask <= sec_last ? 4'b0 : line_mask;
      open_tags[position] <= tag;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (accept && sec_last && |line_mask) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && sec_last) begin
      req_data <= {3'b0, line_tags[3], line_tags[2], line_tags[1], line_tags[0], dest, line_mask, sec_addr[42:2]};
    end
  end

endmodule
