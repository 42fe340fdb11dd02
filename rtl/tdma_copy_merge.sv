// Sector merge stage between the chunk walker and request issue.
// Every sector passes through one register. A lone chunk that ends a row (and
// not the command) waits there for the next sector, and when that is the lone
// first chunk of the next row in the other half of the same global sector,
// the two leave as one sector (16-byte rows).
module tdma_copy_merge
  import tdma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [42:0]      in_address,
  input  tdma_pkg::entry_t in_entry,
  input  logic [3:0]       in_dest,
  input  logic             in_lone,
  input  logic             in_row_first,
  input  logic             in_row_end,
  input  logic             in_cmd_last,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [42:0]      out_address,
  output tdma_pkg::entry_t out_entry,
  output logic [3:0]       out_dest,
  output logic             out_cmd_last
);

  logic             held_valid;
  logic [42:0]      held_address;
  tdma_pkg::entry_t held_entry;
  logic [3:0]       held_dest;
  logic             held_lone;
  logic             held_row_end;
  logic             held_cmd_last;
  logic             waiting;
  logic             joining;
  tdma_pkg::entry_t joined;

  assign waiting = held_valid && held_lone && held_row_end && !held_cmd_last;
  assign joining = waiting && in_valid && in_lone && in_row_first
             && in_address == held_address && in_entry.en0 != held_entry.en0;

  always_comb begin
    joined = held_entry;
    if (in_entry.en0) begin
      joined.chunk0 = in_entry.chunk0;
      joined.count0 = in_entry.count0;
      joined.en0 = 1'b1;
    end else begin
      joined.chunk1 = in_entry.chunk1;
      joined.count1 = in_entry.count1;
      joined.en1 = 1'b1;
    end
    if (joined.count0 == 5'd0 && joined.count1 == 5'd0) begin
      joined.kind = KIND_ZERO;
    end else begin
      joined.kind = KIND_DATA;
    end
  end

  assign out_valid = held_valid && (!waiting || in_valid);
  assign out_address = held_address;
  assign out_entry = joining ? joined : held_entry;
  assign out_dest = held_dest;
  assign out_cmd_last = joining ? in_cmd_last : held_cmd_last;
  assign in_ready = !held_valid || (out_valid && out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (in_ready) begin
      held_valid <= in_valid && !joining;
    end
    if (in_ready && !joining) begin
      held_address <= in_address;
      held_entry <= in_entry;
      held_dest <= in_dest;
      held_lone <= in_lone;
      held_row_end <= in_row_end;
      held_cmd_last <= in_cmd_last;
    end
  end

endmodule
