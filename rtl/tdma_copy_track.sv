// Tracking table: the entry macro and its write port shared between the spine and the request issue
module tdma_copy_track
  import tdma_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              spine_trk_valid,
  input  logic [LTAG_W-1:0] spine_trk_tag,
  input  logic [63:0]       spine_trk_entry,

  input  logic              trk_wr_valid,
  input  logic [LTAG_W-1:0] trk_wr_tag,
  input  logic [63:0]       trk_wr_entry,
  output logic              trk_wr_ready,

  input  logic              read,
  input  logic [TAG_W-1:0]  read_tag,
  output logic [63:0]       read_entry,

  output logic              entry_write,
  output logic [TAG_W-1:0]  entry_tag,
  output logic              entry_no_data
);

  logic              spine_valid_q;
  logic [LTAG_W-1:0] spine_tag_q;
  logic [63:0]       spine_entry_q;
  logic              ready_q;
  logic              local_write;
  entry_t            write_entry;

  // Spine input register
  // Loaded every cycle without a clock gate, because the port's valid arrives too late for a gate's
  // enable. The spine holds its tracking outputs between writes.
  always_ff @(posedge clk) begin
    spine_tag_q <= spine_trk_tag;
    spine_entry_q <= spine_trk_entry;
  end

  // The spine's write takes the port in the cycle after its input, so the local write is held off by a
  // flop loaded from the same input.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      spine_valid_q <= spine_trk_valid;
      ready_q <= !spine_trk_valid;
    end
  end

  assign trk_wr_ready = ready_q;

  // Write port
  assign local_write = trk_wr_valid & ready_q;
  assign entry_write = spine_valid_q | local_write;
  assign entry_tag = spine_valid_q ? {1'b1, spine_tag_q} : {1'b0, trk_wr_tag};
  assign write_entry = spine_valid_q ? spine_entry_q : trk_wr_entry;

  // ZERO and ERROR entries need no returned sector
  assign entry_no_data = write_entry.kind == KIND_ZERO || write_entry.kind == KIND_ERROR;

  tdma_rf_128x64 u_table (
    .clk   (clk),
    .read  (read),
    .raddr (read_tag),
    .rdata (read_entry),
    .write (entry_write),
    .waddr (entry_tag),
    .wdata (write_entry)
  );

endmodule
