// Descriptor cache of the copy partition.
// Sixteen slots of four rows live in the single-port SRAM at address 4s + r,
// and each slot has its state in flops. Fill rows are written in the cycle
// they arrive and take the port from a setup read, which then waits. Each row
// is checked as it lands, and one cycle after the fourth row the slot turns
// valid or failed.
module tdma_copy_desc_cache
  import tdma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_start,
  input  logic [3:0]   fill_start_slot,
  input  logic         fill_valid,
  input  logic [3:0]   fill_slot,
  input  logic [1:0]   fill_row,
  input  logic [255:0] fill_data,
  input  logic         fill_error,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic         read_grant,
  output logic [255:0] read_data,
  output logic [15:0]  slot_filling,
  output logic [15:0]  slot_valid,
  output logic         err_fill_failed
);

  localparam logic [1:0] SLOT_INVALID = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_VALID   = 2'd2;
  localparam logic [1:0] SLOT_FAILED  = 2'd3;

  logic [1:0]  slot_state [16];
  logic        fill_write;
  logic        sram_enable;
  logic [5:0]  sram_address;

  // Fill checks kept per slot until all rows have landed
  logic [3:0]  landed       [16];
  logic        failed_row   [16];
  logic [2:0]  rank         [16];
  logic [1:0]  esize        [16];
  logic        tile_major   [16];
  logic        im2col       [16];
  logic        bad_row0     [16];
  logic [4:1]  bad_stride   [16];
  logic        bad_tile_stride [16];
  logic [4:0]  bad_box      [16];
  logic [3:0]  good_length  [16];

  logic        check_pending;
  logic [3:0]  check_slot;

  // Row fields
  logic [11:0] row0_base;
  logic [2:0]  row0_rank;
  logic [1:0]  row0_esize;
  logic        row0_tile_major;
  logic        row0_im2col;
  logic [3:0]  row0_tile_width;
  logic        row0_bad;
  logic [4:1]  row1_bad_stride;
  logic        row1_bad_tile_stride;
  logic [4:0]  row2_bad_box;
  logic [3:0]  row2_good_length;
  logic [8:0]  box0;

  // SRAM port
  always_comb begin
    fill_write = fill_valid && slot_state[fill_slot] == SLOT_FILLING;
    read_grant = read_request && !fill_valid;
    sram_enable = fill_write || read_grant;
    sram_address = fill_write ? {fill_slot, fill_row} : read_address;
  end

  tdma_sram_64x256 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (fill_write),
    .addr   (sram_address),
    .wdata  (fill_data),
    .rdata  (read_data)
  );

  // Row checks
  assign row0_base = fill_data[11:0];
  assign row0_rank = fill_data[50:48];
  assign row0_esize = fill_data[52:51];
  assign row0_tile_major = fill_data[53];
  assign row0_im2col = fill_data[54];
  assign row0_tile_width = fill_data[60:57];

  always_comb begin
    row0_bad = row0_base[3:0] != 4'd0;
    if (row0_tile_major) begin
      if (row0_tile_width < 4'd4 || row0_tile_width > 4'd12 || row0_base[11:0] != 12'd0) begin
        row0_bad = 1'b1;
      end
    end
  end

  always_comb begin
    for (int d = 1; d <= 4; d++) begin
      row1_bad_stride[d] = fill_data[64 * (d - 1) +: 4] != 4'd0;
    end
    row1_bad_tile_stride = fill_data[11:0] != 12'd0;
  end

  assign box0 = fill_data[8:0];

  always_comb begin
    for (int d = 0; d <= 4; d++) begin
      row2_bad_box[d] = fill_data[16 * d +: 9] == 9'd0 || fill_data[16 * d +: 9] > 9'd256;
    end
    for (int e = 0; e < 4; e++) begin
      row2_good_length[e] = ({3'd0, box0} << e) <= 12'd256 && (({3'd0, box0} << e) & 12'd15) == 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      landed[fill_start_slot] <= 4'd0;
      failed_row[fill_start_slot] <= 1'b0;
    end
    if (fill_write) begin
      landed[fill_slot][fill_row] <= 1'b1;
      if (fill_error) begin
        failed_row[fill_slot] <= 1'b1;
      end
      case (fill_row)
        2'd0: begin
          rank[fill_slot] <= row0_rank;
          esize[fill_slot] <= row0_esize;
          tile_major[fill_slot] <= row0_tile_major;
          im2col[fill_slot] <= row0_im2col;
          bad_row0[fill_slot] <= row0_bad;
        end
        2'd1: begin
          bad_stride[fill_slot] <= row1_bad_stride;
          bad_tile_stride[fill_slot] <= row1_bad_tile_stride;
        end
        2'd2: begin
          bad_box[fill_slot] <= row2_bad_box;
          good_length[fill_slot] <= row2_good_length;
        end
        default: begin
        end
      endcase
    end
  end

  // Slot verdict, one cycle after a row lands
  logic [2:0]  check_rank;
  logic [4:0]  below_rank;
  logic        check_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= fill_write;
    end
    check_slot <= fill_slot;
  end

  assign check_rank = rank[check_slot];

  always_comb begin
    for (int d = 0; d <= 4; d++) begin
      below_rank[d] = 3'(d) < check_rank;
    end
  end

  always_comb begin
    check_failed = failed_row[check_slot] || bad_row0[check_slot];
    if (check_rank == 3'd0 || check_rank > 3'd5) begin
      check_failed = 1'b1;
    end
    if (im2col[check_slot] && check_rank != 3'd3 && check_rank != 3'd4) begin
      check_failed = 1'b1;
    end
    if ((bad_stride[check_slot] & below_rank[4:1]) != 4'd0) begin
      check_failed = 1'b1;
    end
    if ((bad_box[check_slot] & below_rank) != 5'd0) begin
      check_failed = 1'b1;
    end
    if (!good_length[check_slot][esize[check_slot]]) begin
      check_failed = 1'b1;
    end
    if (tile_major[check_slot]) begin
      if (im2col[check_slot] || check_rank < 3'd2 || bad_tile_stride[check_slot]) begin
        check_failed = 1'b1;
      end
    end
  end

  // Slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        slot_state[s] <= SLOT_INVALID;
      end
      err_fill_failed <= 1'b0;
    end else begin
      err_fill_failed <= 1'b0;
      if (check_pending && landed[check_slot] == 4'hF) begin
        if (check_failed) begin
          slot_state[check_slot] <= SLOT_FAILED;
          err_fill_failed <= 1'b1;
        end else begin
          slot_state[check_slot] <= SLOT_VALID;
        end
      end
      if (fill_start) begin
        slot_state[fill_start_slot] <= SLOT_FILLING;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_filling[s] = slot_state[s] == SLOT_FILLING;
      slot_valid[s] = slot_state[s] == SLOT_VALID;
    end
  end

endmodule
