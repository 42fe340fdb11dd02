// Return staging: sector input register, staging macros, per-tag valid bits and the pick
// A returned sector is registered at the input and written into the four staging macros at its tag in
// the next cycle, which also sets the tag's data-valid bit. Writing a tracking entry sets the tag's
// tracking-valid bit. Each cycle one tag with both bits set is picked round robin while the scheduler
// can take it, its bits are cleared and its sector and entry are read.
module tdma_copy_staging
  import tdma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                spine_ret_valid,
  input  logic [TAG_W-1:0]    spine_ret_tag,
  input  logic                spine_ret_error,
  input  logic [SECTOR_W-1:0] spine_ret_data,

  input  logic                entry_write,
  input  logic [TAG_W-1:0]    entry_tag,
  input  logic                entry_no_data,

  input  logic                window_ready,
  output logic                pick_read,
  output logic [TAG_W-1:0]    pick_read_tag,
  output logic                pick_valid,
  output logic [TAG_W-1:0]    pick_tag,
  output logic                pick_error,
  output logic [SECTOR_W-1:0] pick_sector
);

  logic                return_valid_q;
  logic [TAG_W-1:0]    return_tag_q;
  logic                return_error_q;
  logic [SECTOR_W-1:0] return_data_q;

  logic [127:0]        track_valid_q;
  logic [127:0]        data_valid_q;
  logic [127:0]        error_q;
  logic [127:0]        entry_set;
  logic [127:0]        return_set;
  logic [127:0]        entry_done;
  logic [127:0]        ready;
  logic [127:0]        grant;
  logic [127:0]        pick_clear;
  logic [TAG_W-1:0]    grant_index;
  logic                grant_any;

  logic                pick_valid_q;
  logic [TAG_W-1:0]    pick_tag_q;
  logic                pick_error_q;

  // Input register
  // Loaded every cycle without a clock gate, because the port's valid arrives too late for a gate's
  // enable. The spine holds its output register between sectors, so the data only toggles per sector.
  always_ff @(posedge clk) begin
    return_tag_q <= spine_ret_tag;
    return_error_q <= spine_ret_error;
    return_data_q <= spine_ret_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= spine_ret_valid;
    end
  end

  // Staging macros, 64 bits of the sector each
  for (genvar m = 0; m < 4; m++) begin : g_stage
    tdma_rf_128x64 u_stage (
      .clk   (clk),
      .read  (pick_read),
      .raddr (pick_read_tag),
      .rdata (pick_sector[64*m +: 64]),
      .write (return_valid_q),
      .waddr (return_tag_q),
      .wdata (return_data_q[64*m +: 64])
    );
  end

  // Pick
  assign ready = track_valid_q & data_valid_q;

  tdma_copy_rr #(
    .WIDTH (128)
  ) u_pick (
    .clk     (clk),
    .reset_n (reset_n),
    .request (ready),
    .advance (window_ready),
    .grant   (grant),
    .index   (grant_index),
    .any     (grant_any)
  );

  assign pick_read = grant_any & window_ready;
  assign pick_read_tag = grant_index;
  assign pick_clear = grant & {128{window_ready}};

  // Tag bits
  assign entry_set = entry_write ? 128'd1 << entry_tag : '0;
  assign return_set = return_valid_q ? 128'd1 << return_tag_q : '0;
  assign entry_done = entry_set & {128{entry_no_data}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_valid_q <= '0;
      data_valid_q <= '0;
      error_q <= '0;
    end else begin
      track_valid_q <= (track_valid_q & ~pick_clear) | entry_set;
      data_valid_q <= (data_valid_q & ~pick_clear) | return_set | entry_done;
      error_q <= (error_q & ~return_set & ~entry_done) | (return_set & {128{return_error_q}});
    end
  end

  // Pick register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_read) begin
      pick_tag_q <= grant_index;
      pick_error_q <= |(grant & error_q);
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_tag = pick_tag_q;
  assign pick_error = pick_error_q;

endmodule
