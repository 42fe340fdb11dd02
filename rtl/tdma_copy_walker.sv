// Address walker: setup, row walker, chunk walker and sector merge in a row.
module tdma_copy_walker
  import tdma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             dispatch_valid,
  input  logic [1:0]       dispatch_kind,
  input  logic [207:0]     dispatch_cmd,
  output logic             ready,
  output logic             read_request,
  output logic [5:0]       read_address,
  input  logic             read_grant,
  input  logic [255:0]     read_data,
  output logic             sector_valid,
  input  logic             sector_ready,
  output logic [42:0]      sector_address,
  output tdma_pkg::entry_t sector_entry,
  output logic [3:0]       sector_dest,
  output logic             sector_cmd_last,
  output logic             err_cannot_run
);

  // Job from the setup
  logic              job_valid;
  logic              job_take;
  logic [1:0]        job_kind;
  logic [3:0]        job_slot;
  logic [3:0]        job_bar;
  logic [3:0]        job_dest;
  logic [1:0]        job_swizzle;
  logic [12:0]       job_spad;
  logic              job_tile_major;
  logic [3:0]        job_tile_width;
  logic [47:0]       job_step1;
  logic [47:0]       job_stride2;
  logic [47:0]       job_stride3;
  logic [47:0]       job_stride4;
  logic [47:0]       job_address1;
  logic [47:0]       job_address2;
  logic [47:0]       job_address3;
  logic [47:0]       job_address4;
  logic [3:0][8:0]   job_wrap_init;
  logic [3:0][8:0]   job_low_init;
  logic [3:0][8:0]   job_high_init;
  logic [3:0][8:0]   job_wrap_reload;
  logic [3:0][8:0]   job_low_reload;
  logic [3:0][8:0]   job_high_reload;
  logic [7:0]        job_ylow;
  logic [13:0]       job_rows;
  logic [4:0]        job_chunks;
  logic [4:0]        job_first_chunk;
  logic [4:0]        job_full_end;
  logic [3:0]        job_tail_count;
  logic              job_tail_valid;
  logic [7:0]        job_chunk_phase;

  // Command fields for the chunk walker
  logic [1:0]        cmd_kind;
  logic [3:0]        cmd_slot;
  logic [3:0]        cmd_bar;
  logic [3:0]        cmd_dest;
  logic [1:0]        cmd_swizzle;
  logic [12:0]       cmd_spad;
  logic              cmd_tile_major;
  logic [3:0]        cmd_tile_width;
  logic [4:0]        cmd_chunks;
  logic [4:0]        cmd_first_chunk;
  logic [4:0]        cmd_full_end;
  logic [3:0]        cmd_tail_count;
  logic              cmd_tail_valid;
  logic [7:0]        cmd_chunk_phase;

  // Rows
  logic              row_valid;
  logic [47:0]       row_address;
  logic              row_in_bounds;
  logic              row_last;
  logic              row_first;
  logic              row_pop;

  // Sectors before the merge
  logic              item_valid;
  logic              item_ready;
  logic [42:0]       item_address;
  tdma_pkg::entry_t  item_entry;
  logic [3:0]        item_dest;
  logic              item_lone;
  logic              item_row_first;
  logic              item_row_end;
  logic              item_cmd_last;

  tdma_copy_setup u_setup (
    .clk,
    .rst_n,
    .scan_en,
    .dispatch_valid,
    .dispatch_kind,
    .dispatch_cmd,
    .ready,
    .read_request,
    .read_address,
    .read_grant,
    .read_data,
    .job_valid,
    .job_take,
    .job_kind,
    .job_slot,
    .job_bar,
    .job_dest,
    .job_swizzle,
    .job_spad,
    .job_tile_major,
    .job_tile_width,
    .job_step1,
    .job_stride2,
    .job_stride3,
    .job_stride4,
    .job_address1,
    .job_address2,
    .job_address3,
    .job_address4,
    .job_wrap_init,
    .job_low_init,
    .job_high_init,
    .job_wrap_reload,
    .job_low_reload,
    .job_high_reload,
    .job_ylow,
    .job_rows,
    .job_chunks,
    .job_first_chunk,
    .job_full_end,
    .job_tail_count,
    .job_tail_valid,
    .job_chunk_phase,
    .err_cannot_run
  );

  tdma_copy_rows u_rows (
    .clk,
    .rst_n,
    .scan_en,
    .job_valid,
    .job_take,
    .job_kind,
    .job_slot,
    .job_bar,
    .job_dest,
    .job_swizzle,
    .job_spad,
    .job_tile_major,
    .job_tile_width,
    .job_step1,
    .job_stride2,
    .job_stride3,
    .job_stride4,
    .job_address1,
    .job_address2,
    .job_address3,
    .job_address4,
    .job_wrap_init,
    .job_low_init,
    .job_high_init,
    .job_wrap_reload,
    .job_low_reload,
    .job_high_reload,
    .job_ylow,
    .job_rows,
    .job_chunks,
    .job_first_chunk,
    .job_full_end,
    .job_tail_count,
    .job_tail_valid,
    .job_chunk_phase,
    .row_valid,
    .row_address,
    .row_in_bounds,
    .row_last,
    .row_first,
    .row_pop,
    .cmd_kind,
    .cmd_slot,
    .cmd_bar,
    .cmd_dest,
    .cmd_swizzle,
    .cmd_spad,
    .cmd_tile_major,
    .cmd_tile_width,
    .cmd_chunks,
    .cmd_first_chunk,
    .cmd_full_end,
    .cmd_tail_count,
    .cmd_tail_valid,
    .cmd_chunk_phase
  );

  tdma_copy_chunks u_chunks (
    .clk,
    .rst_n,
    .scan_en,
    .row_valid,
    .row_address,
    .row_in_bounds,
    .row_last,
    .row_first,
    .row_pop,
    .cmd_kind,
    .cmd_slot,
    .cmd_bar,
    .cmd_dest,
    .cmd_swizzle,
    .cmd_spad,
    .cmd_tile_major,
    .cmd_tile_width,
    .cmd_chunks,
    .cmd_first_chunk,
    .cmd_full_end,
    .cmd_tail_count,
    .cmd_tail_valid,
    .cmd_chunk_phase,
    .item_valid,
    .item_ready,
    .item_address,
    .item_entry,
    .item_dest,
    .item_lone,
    .item_row_first,
    .item_row_end,
    .item_cmd_last
  );

  tdma_copy_merge u_merge (
    .clk,
    .rst_n,
    .in_valid     (item_valid),
    .in_ready     (item_ready),
    .in_address   (item_address),
    .in_entry     (item_entry),
    .in_dest      (item_dest),
    .in_lone      (item_lone),
    .in_row_first (item_row_first),
    .in_row_end   (item_row_end),
    .in_cmd_last  (item_cmd_last),
    .out_valid    (sector_valid),
    .out_ready    (sector_ready),
    .out_address  (sector_address),
    .out_entry    (sector_entry),
    .out_dest     (sector_dest),
    .out_cmd_last (sector_cmd_last)
  );

endmodule
