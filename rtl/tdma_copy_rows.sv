// Row walker: steps through the rows of one job, one row per cycle.
// Each walk level d keeps the address of its current row with all lower levels
// at their start, so a step of level d adds one stride and copies the sum
// into every lower level. Each dimension also counts down the steps to its
// wrap and to its lower and upper bounds. Rows wait in a two-entry queue for
// the chunk walker, which keeps the stepping logic off the chunk walker's
// ready path.
module tdma_copy_rows
  import tdma_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            job_valid,
  output logic            job_take,
  input  logic [1:0]      job_kind,
  input  logic [3:0]      job_slot,
  input  logic [3:0]      job_bar,
  input  logic [3:0]      job_dest,
  input  logic [1:0]      job_swizzle,
  input  logic [12:0]     job_spad,
  input  logic            job_tile_major,
  input  logic [3:0]      job_tile_width,
  input  logic [47:0]     job_step1,
  input  logic [47:0]     job_stride2,
  input  logic [47:0]     job_stride3,
  input  logic [47:0]     job_stride4,
  input  logic [47:0]     job_address1,
  input  logic [47:0]     job_address2,
  input  logic [47:0]     job_address3,
  input  logic [47:0]     job_address4,
  input  logic [3:0][8:0] job_wrap_init,
  input  logic [3:0][8:0] job_low_init,
  input  logic [3:0][8:0] job_high_init,
  input  logic [3:0][8:0] job_wrap_reload,
  input  logic [3:0][8:0] job_low_reload,
  input  logic [3:0][8:0] job_high_reload,
  input  logic [7:0]      job_ylow,
  input  logic [13:0]     job_rows,
  input  logic [4:0]      job_chunks,
  input  logic [4:0]      job_first_chunk,
  input  logic [4:0]      job_full_end,
  input  logic [3:0]      job_tail_count,
  input  logic            job_tail_valid,
  input  logic [7:0]      job_chunk_phase,
  output logic            row_valid,
  output logic [47:0]     row_address,
  output logic            row_in_bounds,
  output logic            row_last,
  output logic            row_first,
  input  logic            row_pop,
  output logic [1:0]      cmd_kind,
  output logic [3:0]      cmd_slot,
  output logic [3:0]      cmd_bar,
  output logic [3:0]      cmd_dest,
  output logic [1:0]      cmd_swizzle,
  output logic [12:0]     cmd_spad,
  output logic            cmd_tile_major,
  output logic [3:0]      cmd_tile_width,
  output logic [4:0]      cmd_chunks,
  output logic [4:0]      cmd_first_chunk,
  output logic [4:0]      cmd_full_end,
  output logic [3:0]      cmd_tail_count,
  output logic            cmd_tail_valid,
  output logic [7:0]      cmd_chunk_phase
);

  logic            params_clk;
  logic            params_taken;
  logic [47:0]     step1;
  logic [47:0]     stride2;
  logic [47:0]     stride3;
  logic [47:0]     stride4;
  logic [3:0][8:0] wrap_reload;
  logic [3:0][8:0] low_reload;
  logic [3:0][8:0] high_reload;
  logic [7:0]      ylow_reload;

  logic [47:0]     address1;
  logic [47:0]     address2;
  logic [47:0]     address3;
  logic [47:0]     address4;
  logic [3:0][8:0] wrap;
  logic [3:0][8:0] low;
  logic [3:0][8:0] high;
  logic [7:0]      ylow;
  logic [13:0]     rows_left;
  logic            first;

  logic [1:0]      queue_count;
  logic            emit;

  // Job hand-over. The chunk walker copies the command fields when it takes
  // the first row, so a new job waits until that has happened.
  assign job_take = job_valid && rows_left == 14'd0 && params_taken;

  tdma_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (job_take),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    step1 <= job_step1;
    stride2 <= job_stride2;
    stride3 <= job_stride3;
    stride4 <= job_stride4;
    wrap_reload <= job_wrap_reload;
    low_reload <= job_low_reload;
    high_reload <= job_high_reload;
    ylow_reload <= job_ylow;
    cmd_kind <= job_kind;
    cmd_slot <= job_slot;
    cmd_bar <= job_bar;
    cmd_dest <= job_dest;
    cmd_swizzle <= job_swizzle;
    cmd_spad <= job_spad;
    cmd_tile_major <= job_tile_major;
    cmd_tile_width <= job_tile_width;
    cmd_chunks <= job_chunks;
    cmd_first_chunk <= job_first_chunk;
    cmd_full_end <= job_full_end;
    cmd_tail_count <= job_tail_count;
    cmd_tail_valid <= job_tail_valid;
    cmd_chunk_phase <= job_chunk_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_taken <= 1'b1;
    end else if (job_take) begin
      params_taken <= 1'b0;
    end else if (row_pop && row_first) begin
      params_taken <= 1'b1;
    end
  end

  // Step level: the lowest dimension that does not wrap
  logic [2:0]  wrapping;
  logic [2:0]  level;
  logic [3:0]  in_bounds;
  logic [7:0]  height_mask;
  logic [12:0] tile_bytes;
  logic [47:0] step_one;
  logic [47:0] sum1;
  logic [47:0] sum2;
  logic [47:0] sum3;
  logic [47:0] sum4;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      in_bounds[d] = low[d] == 9'd0 && high[d] != 9'd0;
    end
    for (int d = 0; d < 3; d++) begin
      wrapping[d] = wrap[d] == 9'd0;
    end
    if (!wrapping[0]) begin
      level = 3'd1;
    end else if (!wrapping[1]) begin
      level = 3'd2;
    end else if (!wrapping[2]) begin
      level = 3'd3;
    end else begin
      level = 3'd4;
    end
  end

  // Tile-major rows step by the tile width inside a block and jump to the
  // next block row after the last row of a block
  assign height_mask = 8'(12'hFFF >> cmd_tile_width);
  assign tile_bytes = 13'd1 << cmd_tile_width;
  assign step_one = (cmd_tile_major && ylow != height_mask) ? {35'd0, tile_bytes} : step1;
  assign sum1 = address1 + step_one;
  assign sum2 = address2 + stride2;
  assign sum3 = address3 + stride3;
  assign sum4 = address4 + stride4;

  assign emit = rows_left != 14'd0 && queue_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= 14'd0;
    end else if (job_take) begin
      rows_left <= job_rows;
    end else if (emit) begin
      rows_left <= rows_left - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      address1 <= job_address1;
      address2 <= job_address2;
      address3 <= job_address3;
      address4 <= job_address4;
      wrap <= job_wrap_init;
      low <= job_low_init;
      high <= job_high_init;
      ylow <= job_ylow;
      first <= 1'b1;
    end else if (emit) begin
      first <= 1'b0;
      case (level)
        3'd1: begin
          address1 <= sum1;
        end
        3'd2: begin
          address1 <= sum2;
          address2 <= sum2;
        end
        3'd3: begin
          address1 <= sum3;
          address2 <= sum3;
          address3 <= sum3;
        end
        default: begin
          address1 <= sum4;
          address2 <= sum4;
          address3 <= sum4;
          address4 <= sum4;
        end
      endcase
      // A distance beyond 511 starts as 511. That stays exact because no
      // dimension steps more than 256 times between two reloads.
      for (int d = 0; d < 4; d++) begin
        if (3'(d + 1) < level) begin
          wrap[d] <= wrap_reload[d];
          low[d] <= low_reload[d];
          high[d] <= high_reload[d];
        end else if (3'(d + 1) == level) begin
          wrap[d] <= wrap[d] - 9'd1;
          if (low[d] != 9'd0) begin
            low[d] <= low[d] - 9'd1;
          end
          if (high[d] != 9'd0) begin
            high[d] <= high[d] - 9'd1;
          end
        end
      end
      if (level == 3'd1) begin
        ylow <= (ylow + 8'd1) & height_mask;
      end else begin
        ylow <= ylow_reload;
      end
    end
  end

  // Row queue
  logic [1:0][47:0] queue_address;
  logic [1:0]       queue_in_bounds;
  logic [1:0]       queue_last;
  logic [1:0]       queue_first;
  logic             queue_write;
  logic             queue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(emit) - 2'(row_pop);
      queue_write <= queue_write ^ emit;
      queue_read <= queue_read ^ row_pop;
    end
    if (emit) begin
      queue_address[queue_write] <= address1;
      queue_in_bounds[queue_write] <= &in_bounds;
      queue_last[queue_write] <= rows_left == 14'd1;
      queue_first[queue_write] <= first;
    end
  end

  assign row_valid = queue_count != 2'd0;
  assign row_address = queue_address[queue_read];
  assign row_in_bounds = queue_in_bounds[queue_read];
  assign row_last = queue_last[queue_read];
  assign row_first = queue_first[queue_read];

endmodule
