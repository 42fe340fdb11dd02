// Chunk walker: cuts each row into global sectors and builds their entries.
// Each cycle it takes the next 16-byte chunk of the row and, when that chunk
// opens a 32-byte sector and the following chunk is contiguous, the following
// chunk too. The row's dimension-0 bounds are the same for every row, so the
// valid byte count of a chunk only depends on its index in the row. The next
// row is loaded in the cycle the last sector of a row leaves, so rows of 32
// bytes or more that are aligned to 32 bytes stream without a bubble.
module tdma_copy_chunks
  import tdma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic [47:0] row_address,
  input  logic        row_in_bounds,
  input  logic        row_last,
  input  logic        row_first,
  output logic        row_pop,
  input  logic [1:0]  cmd_kind,
  input  logic [3:0]  cmd_slot,
  input  logic [3:0]  cmd_bar,
  input  logic [3:0]  cmd_dest,
  input  logic [1:0]  cmd_swizzle,
  input  logic [12:0] cmd_spad,
  input  logic        cmd_tile_major,
  input  logic [3:0]  cmd_tile_width,
  input  logic [4:0]  cmd_chunks,
  input  logic [4:0]  cmd_first_chunk,
  input  logic [4:0]  cmd_full_end,
  input  logic [3:0]  cmd_tail_count,
  input  logic        cmd_tail_valid,
  input  logic [7:0]  cmd_chunk_phase,
  output logic        item_valid,
  input  logic        item_ready,
  output logic [42:0] item_address,
  output tdma_pkg::entry_t item_entry,
  output logic [3:0]  item_dest,
  output logic        item_lone,
  output logic        item_row_first,
  output logic        item_row_end,
  output logic        item_cmd_last
);

  // Command fields, copied when the first row of a command is taken
  logic        params_clk;
  logic [1:0]  kind;
  logic [3:0]  slot;
  logic [3:0]  bar;
  logic [3:0]  dest;
  logic [1:0]  swizzle;
  logic        tile_major;
  logic [3:0]  tile_width;
  logic [4:0]  chunks;
  logic [4:0]  first_chunk;
  logic [4:0]  full_end;
  logic [3:0]  tail_count;
  logic        tail_valid;
  logic [7:0]  chunk_phase;

  tdma_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (row_pop && row_first),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    kind <= cmd_kind;
    slot <= cmd_slot;
    bar <= cmd_bar;
    dest <= cmd_dest;
    swizzle <= cmd_swizzle;
    tile_major <= cmd_tile_major;
    tile_width <= cmd_tile_width;
    chunks <= cmd_chunks;
    first_chunk <= cmd_first_chunk;
    full_end <= cmd_full_end;
    tail_count <= cmd_tail_count;
    tail_valid <= cmd_tail_valid;
    chunk_phase <= cmd_chunk_phase;
  end

  // Row state
  logic        active;
  logic [47:0] address;
  logic [4:0]  index;
  logic [7:0]  phase;
  logic [12:0] spad;
  logic        in_bounds;
  logic        last;

  // Sector of this cycle
  logic [7:0]  width_mask;
  logic [12:0] block_jump;
  logic        end_first;
  logic        end_second;
  logic        pair;
  logic        row_end;
  logic [4:0]  index_second;
  logic [4:0]  count_first;
  logic [4:0]  count_second;
  logic [12:0] increment;
  logic        advance;

  function automatic logic [4:0] chunk_count(
    input logic [4:0] position,
    input logic       row_in,
    input logic [4:0] first,
    input logic [4:0] full,
    input logic [3:0] tail,
    input logic       tail_ok
  );
    if (!row_in || position < first) begin
      return 5'd0;
    end else if (position < full) begin
      return 5'd16;
    end else if (position == full && tail_ok) begin
      return {1'b0, tail};
    end
    return 5'd0;
  endfunction

  // Tile-major chunks leave their block after the chunk whose phase has all
  // width bits set, and the next chunk is 4096 - W + 16 bytes further on. Only
  // 4096-byte wide blocks stay contiguous there.
  assign width_mask = 8'((9'd1 << (tile_width - 4'd4)) - 9'd1);
  assign block_jump = 13'd4112 - (13'd1 << tile_width);
  assign end_first = tile_major && (phase & width_mask) == width_mask;
  assign end_second = tile_major && ((phase + 8'd1) & width_mask) == width_mask;
  assign index_second = index + 5'd1;
  assign pair = !address[4] && index_second < chunks && !(end_first && block_jump != 13'd16) && kind != KIND_ERROR;
  assign row_end = pair ? index_second + 5'd1 == chunks : index_second == chunks;

  assign count_first = chunk_count(index, in_bounds, first_chunk, full_end, tail_count, tail_valid);
  assign count_second = chunk_count(index_second, in_bounds, first_chunk, full_end, tail_count, tail_valid);

  always_comb begin
    if (pair) begin
      increment = end_second ? block_jump + 13'd16 : 13'd32;
    end else begin
      increment = end_first ? block_jump : 13'd16;
    end
  end

  // Entry
  always_comb begin
    item_entry = '0;
    item_entry.kind = kind;
    if (kind != KIND_DESC) begin
      item_entry.bar_id = bar;
    end
    if (kind == KIND_DESC) begin
      item_entry.slot = slot;
      item_entry.row = address[6:5];
    end
    if (kind == KIND_DATA) begin
      item_entry.swizzle = swizzle;
      if (!address[4]) begin
        item_entry.chunk0 = spad;
        item_entry.count0 = count_first;
        item_entry.en0 = 1'b1;
        if (pair) begin
          item_entry.chunk1 = spad + 13'd1;
          item_entry.count1 = count_second;
          item_entry.en1 = 1'b1;
        end
      end else begin
        item_entry.chunk1 = spad;
        item_entry.count1 = count_first;
        item_entry.en1 = 1'b1;
      end
      if (item_entry.count0 == 5'd0 && item_entry.count1 == 5'd0) begin
        item_entry.kind = KIND_ZERO;
      end
    end
  end

  assign item_valid = active;
  assign item_address = address[47:5];
  assign item_dest = dest;
  assign item_lone = kind == KIND_DATA && !pair;
  assign item_row_first = index == 5'd0;
  assign item_row_end = row_end;
  assign item_cmd_last = row_end && last;

  // Stepping
  assign advance = active && item_ready;
  assign row_pop = row_valid && (!active || (advance && row_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (row_pop) begin
      active <= 1'b1;
    end else if (advance && row_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pop) begin
      address <= row_address;
      index <= 5'd0;
      phase <= row_first ? cmd_chunk_phase : chunk_phase;
      in_bounds <= row_in_bounds;
      last <= row_last;
    end else if (advance) begin
      address <= address + {35'd0, increment};
      index <= pair ? index + 5'd2 : index_second;
      phase <= pair ? phase + 8'd2 : phase + 8'd1;
    end
    if (row_pop && row_first) begin
      spad <= cmd_spad;
    end else if (advance) begin
      spad <= pair ? spad + 13'd2 : spad + 13'd1;
    end
  end

endmodule
