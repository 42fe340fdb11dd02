// Multicast tag pool, tags 64 to 127
//
// Each pool tag keeps a pending mask of the partitions that still hold it. A free
// tag is offered from a register, and the partition that wins the round robin
// takes it with its sector, which sets the mask to the sector's destinations and
// writes its tracking entry into each of them in the next cycle. Frees from the
// partitions clear their bit, and a tag with an empty mask is free again.
module tdma_spine_mcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  mcast_request,
  input  logic [3:0]  sec_dest [4],
  input  logic [63:0] sec_entry [4],
  output logic [3:0]  mcast_grant,
  output logic [5:0]  mcast_tag,

  output logic [3:0]  trk_valid,
  output logic [5:0]  trk_tag [4],
  output logic [63:0] trk_entry [4],

  input  logic [3:0]  free_valid,
  input  logic [5:0]  free_tag [4]
);

  logic [3:0]  pending [64];
  logic        offer_valid;
  logic [5:0]  offer_tag;
  logic [63:0] candidate;
  logic        next_valid;
  logic [5:0]  next_tag;
  logic        allocate;
  logic [3:0]  alloc_dest;
  logic [63:0] alloc_entry;
  logic [3:0]  free_valid_q;
  logic [5:0]  free_tag_q [4];
  logic [3:0]  trk_load;
  logic [3:0]  trk_clk;

  // One multicast sector per cycle
  tdma_spine_rr #(
    .WIDTH (4)
  ) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (mcast_request & {4{offer_valid}}),
    .grant   (mcast_grant)
  );

  assign allocate = |mcast_grant;
  assign mcast_tag = offer_tag;

  always_comb begin
    alloc_dest = '0;
    alloc_entry = '0;
    for (int k = 0; k < 4; k++) begin
      alloc_dest = alloc_dest | (sec_dest[k] & {4{mcast_grant[k]}});
      alloc_entry = alloc_entry | (sec_entry[k] & {64{mcast_grant[k]}});
    end
  end

  // Frees are registered, as they come from far partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      free_tag_q[k] <= free_tag[k];
    end
  end

  // Pending masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 64; t++) begin
        pending[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 64; t++) begin
        for (int k = 0; k < 4; k++) begin
          if (free_valid_q[k] && free_tag_q[k] == 6'(t)) begin
            pending[t][k] <= 1'b0;
          end
        end
        if (allocate && offer_tag == 6'(t)) begin
          pending[t] <= alloc_dest;
        end
      end
    end
  end

  // Next offer: the lowest free tag other than the one on offer now. The tag on
  // offer is skipped whether it is taken or not, so the search needs no grant.
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      candidate[t] = pending[t] == 4'b0 && !(offer_valid && offer_tag == 6'(t));
    end
  end

  always_comb begin
    next_valid = 1'b0;
    next_tag = '0;
    for (int t = 63; t >= 0; t--) begin
      if (candidate[t]) begin
        next_valid = 1'b1;
        next_tag = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_tag <= '0;
    end else begin
      offer_valid <= next_valid;
      offer_tag <= next_tag;
    end
  end

  // Tracking write to each destination, one register set beside each partition
  assign trk_load = alloc_dest & {4{allocate}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_valid <= '0;
    end else begin
      trk_valid <= trk_load;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_trk
    tdma_clock_gate u_gate (
      .clk       (clk),
      .enable    (trk_load[k]),
      .scan_en   (scan_en),
      .gated_clk (trk_clk[k])
    );

    logic [5:0]  tag_register;
    logic [63:0] entry_register;

    always_ff @(posedge trk_clk[k]) begin
      tag_register <= offer_tag;
      entry_register <= alloc_entry;
    end

    assign trk_tag[k] = tag_register;
    assign trk_entry[k] = entry_register;
  end

endmodule
