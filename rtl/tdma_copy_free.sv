// Tag release: local tags back to the free list, multicast tags to the spine one per cycle
module tdma_copy_free
  import tdma_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              retire_valid,
  input  logic [TAG_W-1:0]  retire_tag,
  input  logic              release_valid,
  input  logic [TAG_W-1:0]  release_tag,

  output logic [63:0]       local_free,
  output logic              spine_free_valid,
  output logic [LTAG_W-1:0] spine_free_tag
);

  logic [127:0]      retired;
  logic [127:0]      released;
  logic [127:0]      freed;
  logic [63:0]       waiting_q;
  logic [63:0]       waiting;
  logic [63:0]       grant;
  logic [LTAG_W-1:0] grant_index;
  logic              grant_any;
  logic              free_valid_q;
  logic [LTAG_W-1:0] free_tag_q;

  // A retire and a DESC or ERROR release can free two tags in one cycle
  assign retired = retire_valid ? 128'd1 << retire_tag : '0;
  assign released = release_valid ? 128'd1 << release_tag : '0;
  assign freed = retired | released;
  assign local_free = freed[63:0];

  // Multicast tags wait in a bitmap for the spine
  assign waiting = waiting_q | freed[127:64];

  tdma_copy_rr #(
    .WIDTH (64)
  ) u_pick (
    .clk     (clk),
    .reset_n (reset_n),
    .request (waiting),
    .advance (1'b1),
    .grant   (grant),
    .index   (grant_index),
    .any     (grant_any)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= '0;
      free_valid_q <= 1'b0;
    end else begin
      waiting_q <= waiting & ~grant;
      free_valid_q <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    free_tag_q <= grant_index;
  end

  assign spine_free_valid = free_valid_q;
  assign spine_free_tag = free_tag_q;

endmodule
