// Return router for the two network return channels
//
// Each channel writes its sectors into a buffer of DEPTH entries, and every entry
// keeps a pending mask (the sector's dest) and the set of entries that arrived
// before it. Each cycle every partition takes the oldest entry of either buffer
// that still has its bit set into its output register, so a sector waits only for
// older sectors of the same partition and multicasts are copied to each
// destination. An entry whose mask is empty is freed and its credit returned.
module tdma_spine_router #(
  parameter int DEPTH = 6,
  parameter int UPPER_STAGE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   ret_valid,
  input  logic [275:0] ret_data [2],
  output logic [1:0]   ret_credit,
  output logic [1:0]   ret_accepted,

  output logic [3:0]   part_valid,
  output logic [6:0]   part_tag [4],
  output logic [3:0]   part_error,
  output logic [255:0] part_data [4]
);

  localparam int ENTRIES = 2 * DEPTH;
  localparam int PAYLOAD_W = 264;
  localparam int OWED_W = $clog2(DEPTH + 1);

  logic [ENTRIES-1:0]   valid;
  logic [3:0]           pending [ENTRIES];
  logic [ENTRIES-1:0]   ahead [ENTRIES];
  logic [PAYLOAD_W-1:0] payload [ENTRIES];
  logic [ENTRIES-1:0]   entry_clk;

  logic [1:0]           arrive_channel;
  logic [DEPTH-1:0]     free_slot [2];
  logic [ENTRIES-1:0]   arrive;
  logic [ENTRIES-1:0]   arrive_first;
  logic [ENTRIES-1:0]   candidate [4];
  logic [ENTRIES-1:0]   select [4];
  logic [3:0]           pending_next [ENTRIES];
  logic [ENTRIES-1:0]   freed;
  logic [3:0]           take;
  logic [PAYLOAD_W-1:0] routed [4];

  // Buffer write: the lowest free entry of each channel
  assign arrive_channel = ret_valid & {2{rst_n}};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      free_slot[c] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!valid[c * DEPTH + i]) begin
          free_slot[c] = '0;
          free_slot[c][i] = 1'b1;
        end
      end
    end
  end

  assign arrive = {free_slot[1] & {DEPTH{arrive_channel[1]}}, free_slot[0] & {DEPTH{arrive_channel[0]}}};

  // A channel 0 sector counts as older than a channel 1 sector of the same cycle
  assign arrive_first = {{DEPTH{1'b0}}, arrive[DEPTH-1:0]};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    // The lowest free entry of a channel loads the channel every cycle, whether a sector
    // arrives or not. The gate's enable then comes from flops alone, because the port's valid
    // arrives too late in the cycle for a clock gate.
    tdma_clock_gate u_gate (
      .clk       (clk),
      .enable    (free_slot[e / DEPTH][e % DEPTH]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [PAYLOAD_W-1:0] entry_payload;

    always_ff @(posedge entry_clk[e]) begin
      entry_payload <= {ret_data[e / DEPTH][267:260], ret_data[e / DEPTH][255:0]};
    end

    assign payload[e] = entry_payload;
  end

  // Oldest entry for each partition
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        candidate[p][e] = valid[e] && pending[e][p];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        select[p][e] = candidate[p][e] && !(|(candidate[p] & ahead[e]));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < 4; p++) begin
        take[p] = select[p][e];
      end
      pending_next[e] = pending[e] & ~take;
      freed[e] = valid[e] && pending_next[e] == 4'b0;
    end
  end

  // Entry state. A freed entry is cleared from every row of the arrival order at
  // once, so an arrival only writes its own row and the return valid inputs
  // reach few flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pending[e] <= '0;
        ahead[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (arrive[e]) begin
          valid[e] <= 1'b1;
          pending[e] <= ret_data[e / DEPTH][259:256];
          ahead[e] <= e >= DEPTH ? (valid & ~freed) | arrive_first : valid & ~freed;
        end else begin
          valid[e] <= valid[e] && !freed[e];
          pending[e] <= pending_next[e];
          ahead[e] <= ahead[e] & ~freed;
        end
      end
    end
  end

  // Credits, one per cycle and channel, for every freed entry
  for (genvar c = 0; c < 2; c++) begin : g_credit
    logic [OWED_W-1:0] owed;
    logic [OWED_W+1:0] total;

    always_comb begin
      total = (OWED_W + 2)'(owed);
      for (int i = 0; i < DEPTH; i++) begin
        total = total + (OWED_W + 2)'(freed[c * DEPTH + i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
        ret_credit[c] <= 1'b0;
      end else begin
        owed <= total == '0 ? '0 : OWED_W'(total - 1'b1);
        ret_credit[c] <= total != '0;
      end
    end
  end

  // Accepted sectors, for the SECTORS register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_accepted <= '0;
    end else begin
      ret_accepted <= arrive_channel;
    end
  end

  // Routing and replication
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      routed[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        routed[p] = routed[p] | (payload[e] & {PAYLOAD_W{select[p][e]}});
      end
    end
  end

  // Output register beside each partition. The upper pair can take one more
  // register halfway, for a floorplan whose spine wires are too long for one cycle.
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic                 out_load;
    logic [PAYLOAD_W-1:0] out_payload;
    logic                 out_clk;
    logic                 out_valid;
    logic [PAYLOAD_W-1:0] out_register;

    if (UPPER_STAGE != 0 && p >= 2) begin : g_stage
      logic                 mid_valid;
      logic [PAYLOAD_W-1:0] mid_payload;
      logic                 mid_clk;

      tdma_clock_gate u_mid_gate (
        .clk       (clk),
        .enable    (|candidate[p]),
        .scan_en   (scan_en),
        .gated_clk (mid_clk)
      );

      always_ff @(posedge mid_clk) begin
        mid_payload <= routed[p];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          mid_valid <= 1'b0;
        end else begin
          mid_valid <= |candidate[p];
        end
      end

      assign out_load = mid_valid;
      assign out_payload = mid_payload;
    end else begin : g_direct
      assign out_load = |candidate[p];
      assign out_payload = routed[p];
    end

    tdma_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_register <= out_payload;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= out_load;
      end
    end

    assign part_valid[p] = out_valid;
    assign part_error[p] = out_register[263];
    assign part_tag[p] = out_register[262:256];
    assign part_data[p] = out_register[255:0];
  end

endmodule
