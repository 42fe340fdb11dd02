// Copy partition: one core's command queue, walker, tracking, staging and scratchpad writer
module tdma_copy
  import tdma_pkg::*;
#(
  parameter int SCHED_WINDOW = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   scan_en,
  output logic [3:0]             scan_out,

  input  logic                   cmd_valid,
  input  logic [CMD_W-1:0]       cmd_data,
  output logic                   cmd_ready,

  output logic [31:0]            spad_wr_be,
  output logic [95:0]            spad_wr_addr,
  output logic [255:0]           spad_wr_data,
  input  logic [NUM_BANKS-1:0]   spad_grant,

  output logic                   bar_valid,
  output logic [BAR_ID_W-1:0]    bar_id,
  output logic [BAR_BYTES_W-1:0] bar_bytes,
  output logic                   bar_error,

  output logic                   spine_sec_valid,
  input  logic                   spine_sec_ready,
  output logic [SEC_ADDR_W-1:0]  spine_sec_addr,
  output logic [LTAG_W-1:0]      spine_sec_tag,
  output logic                   spine_sec_mcast,
  output logic [3:0]             spine_sec_dest,
  output logic                   spine_sec_last,
  output logic [63:0]            spine_sec_entry,

  input  logic                   spine_trk_valid,
  input  logic [LTAG_W-1:0]      spine_trk_tag,
  input  logic [63:0]            spine_trk_entry,

  input  logic                   spine_ret_valid,
  input  logic [TAG_W-1:0]       spine_ret_tag,
  input  logic                   spine_ret_error,
  input  logic [SECTOR_W-1:0]    spine_ret_data,

  output logic                   spine_free_valid,
  output logic [LTAG_W-1:0]      spine_free_tag,

  output logic [2:0]             spine_err
);

  logic                reset_n_q;
  logic [2:0]          spine_err_q;

  logic                trk_wr_valid;
  logic [LTAG_W-1:0]   trk_wr_tag;
  logic [63:0]         trk_wr_entry;
  logic                trk_wr_ready;
  logic [63:0]         local_free;
  logic                err_cannot_run;
  logic                err_fill_failed;

  logic                entry_write;
  logic [TAG_W-1:0]    entry_tag;
  logic                entry_no_data;

  logic                window_ready;
  logic                pick_read;
  logic [TAG_W-1:0]    pick_read_tag;
  logic                pick_valid;
  logic [TAG_W-1:0]    pick_tag;
  logic                pick_error;
  logic [63:0]         pick_entry;
  logic [SECTOR_W-1:0] pick_sector;
  logic                return_error;

  logic                fill_valid;
  logic [3:0]          fill_slot;
  logic [1:0]          fill_row;
  logic [SECTOR_W-1:0] fill_data;
  logic                fill_error;

  logic                release_valid;
  logic [TAG_W-1:0]    release_tag;
  logic                error_valid;
  logic [BAR_ID_W-1:0] error_bar_id;
  logic                retire_valid;
  logic [TAG_W-1:0]    retire_tag;
  logic [BAR_ID_W-1:0] retire_bar_id;
  logic [1:0]          retire_halves;
  logic                retire_error;

  // Partition reset, registered once and used synchronously everywhere
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Scan chains are stitched on the netlist
  assign scan_out = '0;

  tdma_copy_front u_front (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .spine_sec_valid (spine_sec_valid),
    .spine_sec_ready (spine_sec_ready),
    .spine_sec_addr  (spine_sec_addr),
    .spine_sec_tag   (spine_sec_tag),
    .spine_sec_mcast (spine_sec_mcast),
    .spine_sec_dest  (spine_sec_dest),
    .spine_sec_last  (spine_sec_last),
    .spine_sec_entry (spine_sec_entry),
    .trk_wr_valid    (trk_wr_valid),
    .trk_wr_tag      (trk_wr_tag),
    .trk_wr_entry    (trk_wr_entry),
    .trk_wr_ready    (trk_wr_ready),
    .local_free      (local_free),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .err_cannot_run  (err_cannot_run),
    .err_fill_failed (err_fill_failed)
  );

  tdma_copy_track u_track (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .spine_trk_valid (spine_trk_valid),
    .spine_trk_tag   (spine_trk_tag),
    .spine_trk_entry (spine_trk_entry),
    .trk_wr_valid    (trk_wr_valid),
    .trk_wr_tag      (trk_wr_tag),
    .trk_wr_entry    (trk_wr_entry),
    .trk_wr_ready    (trk_wr_ready),
    .read            (pick_read),
    .read_tag        (pick_read_tag),
    .read_entry      (pick_entry),
    .entry_write     (entry_write),
    .entry_tag       (entry_tag),
    .entry_no_data   (entry_no_data)
  );

  tdma_copy_staging u_staging (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .spine_ret_valid (spine_ret_valid),
    .spine_ret_tag   (spine_ret_tag),
    .spine_ret_error (spine_ret_error),
    .spine_ret_data  (spine_ret_data),
    .entry_write     (entry_write),
    .entry_tag       (entry_tag),
    .entry_no_data   (entry_no_data),
    .window_ready    (window_ready),
    .pick_read       (pick_read),
    .pick_read_tag   (pick_read_tag),
    .pick_valid      (pick_valid),
    .pick_tag        (pick_tag),
    .pick_error      (pick_error),
    .pick_sector     (pick_sector)
  );

  tdma_copy_sched #(
    .WINDOW (SCHED_WINDOW)
  ) u_sched (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid),
    .pick_tag      (pick_tag),
    .pick_error    (pick_error),
    .pick_entry    (pick_entry),
    .pick_sector   (pick_sector),
    .window_ready  (window_ready),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_row      (fill_row),
    .fill_data     (fill_data),
    .fill_error    (fill_error),
    .return_error  (return_error),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .error_valid   (error_valid),
    .error_bar_id  (error_bar_id),
    .retire_valid  (retire_valid),
    .retire_tag    (retire_tag),
    .retire_bar_id (retire_bar_id),
    .retire_halves (retire_halves),
    .retire_error  (retire_error),
    .spad_wr_be    (spad_wr_be),
    .spad_wr_addr  (spad_wr_addr),
    .spad_wr_data  (spad_wr_data),
    .spad_grant    (spad_grant)
  );

  tdma_copy_free u_free (
    .clk              (clk),
    .reset_n          (reset_n_q),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .local_free       (local_free),
    .spine_free_valid (spine_free_valid),
    .spine_free_tag   (spine_free_tag)
  );

  tdma_copy_barrier u_barrier (
    .clk           (clk),
    .reset_n       (reset_n_q),
    .retire_valid  (retire_valid),
    .retire_bar_id (retire_bar_id),
    .retire_halves (retire_halves),
    .retire_error  (retire_error),
    .error_valid   (error_valid),
    .error_bar_id  (error_bar_id),
    .bar_valid     (bar_valid),
    .bar_id        (bar_id),
    .bar_bytes     (bar_bytes),
    .bar_error     (bar_error)
  );

  // Error events
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      spine_err_q <= '0;
    end else begin
      spine_err_q <= {err_fill_failed, return_error, err_cannot_run};
    end
  end

  assign spine_err = spine_err_q;

endmodule
