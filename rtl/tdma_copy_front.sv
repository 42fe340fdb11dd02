// Front end of the copy partition: command intake, descriptor cache, address walker and request issue
module tdma_copy_front
  import tdma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic [207:0] cmd_data,
  output logic         cmd_ready,
  output logic         spine_sec_valid,
  input  logic         spine_sec_ready,
  output logic [42:0]  spine_sec_addr,
  output logic [5:0]   spine_sec_tag,
  output logic         spine_sec_mcast,
  output logic [3:0]   spine_sec_dest,
  output logic         spine_sec_last,
  output logic [63:0]  spine_sec_entry,
  output logic         trk_wr_valid,
  output logic [5:0]   trk_wr_tag,
  output logic [63:0]  trk_wr_entry,
  input  logic         trk_wr_ready,
  input  logic [63:0]  local_free,
  input  logic         fill_valid,
  input  logic [3:0]   fill_slot,
  input  logic [1:0]   fill_row,
  input  logic [255:0] fill_data,
  input  logic         fill_error,
  output logic         err_cannot_run,
  output logic         err_fill_failed
);

  logic             setup_ready;
  logic             dispatch_valid;
  logic [1:0]       dispatch_kind;
  logic [207:0]     dispatch_cmd;
  logic             fill_start;
  logic [15:0]      slot_filling;
  logic [15:0]      slot_valid;
  logic             read_request;
  logic [5:0]       read_address;
  logic             read_grant;
  logic [255:0]     read_data;
  logic             sector_valid;
  logic             sector_ready;
  logic [42:0]      sector_address;
  tdma_pkg::entry_t sector_entry;
  logic [3:0]       sector_dest;
  logic             sector_cmd_last;

  tdma_copy_intake u_intake (
    .clk,
    .rst_n,
    .scan_en,
    .cmd_valid,
    .cmd_data,
    .cmd_ready,
    .slot_filling,
    .slot_valid,
    .setup_ready,
    .dispatch_valid,
    .dispatch_kind,
    .dispatch_cmd,
    .fill_start
  );

  tdma_copy_desc_cache u_desc_cache (
    .clk,
    .rst_n,
    .fill_start,
    .fill_start_slot (dispatch_cmd[5:2]),
    .fill_valid,
    .fill_slot,
    .fill_row,
    .fill_data,
    .fill_error,
    .read_request,
    .read_address,
    .read_grant,
    .read_data,
    .slot_filling,
    .slot_valid,
    .err_fill_failed
  );

  tdma_copy_walker u_walker (
    .clk,
    .rst_n,
    .scan_en,
    .dispatch_valid,
    .dispatch_kind,
    .dispatch_cmd,
    .ready           (setup_ready),
    .read_request,
    .read_address,
    .read_grant,
    .read_data,
    .sector_valid,
    .sector_ready,
    .sector_address,
    .sector_entry,
    .sector_dest,
    .sector_cmd_last,
    .err_cannot_run
  );

  tdma_copy_issue u_issue (
    .clk,
    .rst_n,
    .in_valid        (sector_valid),
    .in_ready        (sector_ready),
    .in_address      (sector_address),
    .in_entry        (sector_entry),
    .in_dest         (sector_dest),
    .in_cmd_last     (sector_cmd_last),
    .spine_sec_valid,
    .spine_sec_ready,
    .spine_sec_addr,
    .spine_sec_tag,
    .spine_sec_mcast,
    .spine_sec_dest,
    .spine_sec_last,
    .spine_sec_entry,
    .trk_wr_valid,
    .trk_wr_tag,
    .trk_wr_entry,
    .trk_wr_ready,
    .local_free
  );

endmodule
