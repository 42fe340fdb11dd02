// Request issue: local tags, tracking writes and sectors for the spine.
// A unicast sector takes the lowest free tag and writes its entry into the
// tracking table in the cycle it moves on, before the spine can see it.
// Sectors for the spine pass through a two-entry output buffer whose head
// drives the ports, and the line group is closed by looking at the sector
// behind the current one.
module tdma_copy_issue
  import tdma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [42:0]      in_address,
  input  tdma_pkg::entry_t in_entry,
  input  logic [3:0]       in_dest,
  input  logic             in_cmd_last,
  output logic             spine_sec_valid,
  input  logic             spine_sec_ready,
  output logic [42:0]      spine_sec_addr,
  output logic [5:0]       spine_sec_tag,
  output logic             spine_sec_mcast,
  output logic [3:0]       spine_sec_dest,
  output logic             spine_sec_last,
  output logic [63:0]      spine_sec_entry,
  output logic             trk_wr_valid,
  output logic [5:0]       trk_wr_tag,
  output logic [63:0]      trk_wr_entry,
  input  logic             trk_wr_ready,
  input  logic [63:0]      local_free
);

  // Current sector
  logic             sector_valid;
  logic [42:0]      sector_address;
  tdma_pkg::entry_t sector_entry;
  logic [3:0]       sector_dest;
  logic             sector_cmd_last;
  logic             sector_mcast;
  logic             sector_spine;
  logic [3:0]       sector_bit;

  // Sector behind it
  logic             next_mcast;
  logic             next_spine;
  logic [3:0]       next_bit;

  logic [3:0]       group;
  logic             close;
  logic             look_ok;
  logic             space_ok;
  logic             fire;
  logic             push;

  // Free list
  logic [63:0]      free;
  logic [63:0]      free_next;
  logic [5:0]       lowest_next;
  logic             free_any;
  logic [5:0]       free_tag;
  logic             allocate;

  // Output buffer
  logic             spare_valid;
  logic [42:0]      spare_address;
  logic [5:0]       spare_tag;
  logic             spare_mcast;
  logic [3:0]       spare_dest;
  logic             spare_last;
  logic [63:0]      spare_entry;
  logic             pop;

  assign sector_mcast = sector_dest != 4'd0;
  assign sector_spine = sector_mcast || sector_entry.kind == KIND_DATA || sector_entry.kind == KIND_DESC;
  assign sector_bit = 4'd1 << sector_address[1:0];
  assign next_mcast = in_dest != 4'd0;
  assign next_spine = next_mcast || in_entry.kind == KIND_DATA || in_entry.kind == KIND_DESC;
  assign next_bit = 4'd1 << in_address[1:0];

  // A group also closes before a local sector and before a sector it already
  // holds, which keeps one tag per sector in a line request
  assign close = sector_cmd_last
              || !next_spine
              || next_mcast != sector_mcast
              || in_address[42:2] != sector_address[42:2]
              || ((group | sector_bit) & next_bit) != 4'd0;

  assign look_ok = !sector_spine || sector_cmd_last || in_valid;
  assign space_ok = !sector_spine || !spare_valid;

  // The lowest free tag is worked out a cycle ahead, so the tag comes
  // straight from a register
  always_comb begin
    free_next = (free & ~(64'(allocate) << free_tag)) | local_free;
    lowest_next = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      if (free_next[t]) begin
        lowest_next = 6'(t);
      end
    end
  end
  assign trk_wr_valid = sector_valid && !sector_mcast && free_any && space_ok && look_ok;
  assign trk_wr_tag = free_tag;
  assign trk_wr_entry = sector_entry;
  assign allocate = trk_wr_valid && trk_wr_ready;
  assign fire = sector_valid && space_ok && look_ok && (sector_mcast || allocate);
  assign push = fire && sector_spine;
  assign in_ready = !sector_valid || fire;
  assign pop = spine_sec_valid && spine_sec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= 1'b0;
    end else if (in_ready) begin
      sector_valid <= in_valid;
    end
    if (in_ready) begin
      sector_address <= in_address;
      sector_entry <= in_entry;
      sector_dest <= in_dest;
      sector_cmd_last <= in_cmd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 4'd0;
    end else if (push) begin
      group <= close ? 4'd0 : group | sector_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      free_any <= 1'b1;
      free_tag <= 6'd0;
    end else begin
      free <= free_next;
      free_any <= free_next != 64'd0;
      free_tag <= lowest_next;
    end
  end

  // Output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_sec_valid <= 1'b0;
      spine_sec_addr <= '0;
      spine_sec_tag <= '0;
      spine_sec_mcast <= 1'b0;
      spine_sec_dest <= '0;
      spine_sec_last <= 1'b0;
      spine_sec_entry <= '0;
      spare_valid <= 1'b0;
    end else if (pop || !spine_sec_valid) begin
      if (spare_valid) begin
        spine_sec_valid <= 1'b1;
        spine_sec_addr <= spare_address;
        spine_sec_tag <= spare_tag;
        spine_sec_mcast <= spare_mcast;
        spine_sec_dest <= spare_dest;
        spine_sec_last <= spare_last;
        spine_sec_entry <= spare_entry;
        spare_valid <= 1'b0;
      end else begin
        spine_sec_valid <= push;
        spine_sec_addr <= sector_address;
        spine_sec_tag <= sector_mcast ? 6'd0 : free_tag;
        spine_sec_mcast <= sector_mcast;
        spine_sec_dest <= sector_dest;
        spine_sec_last <= close;
        spine_sec_entry <= sector_entry;
      end
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && spine_sec_valid && !pop) begin
      spare_address <= sector_address;
      spare_tag <= sector_mcast ? 6'd0 : free_tag;
      spare_mcast <= sector_mcast;
      spare_dest <= sector_dest;
      spare_last <= close;
      spare_entry <= sector_entry;
    end
  end

endmodule
