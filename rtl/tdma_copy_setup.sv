// Walker setup: turns a dispatched command into a walk job.
// A copy reads descriptor rows 0 to 2, then three loops run side by side: the
// dimension passes work out the bound and wrap counters, a small loop
// multiplies out the box size, and the multiply-accumulate forms the start
// address of each walk level. The finished job waits here for the row walker,
// so this work overlaps the walk of the previous command. Loads and copies
// that cannot run go straight to a finished job.
module tdma_copy_setup
  import tdma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              dispatch_valid,
  input  logic [1:0]        dispatch_kind,
  input  logic [207:0]      dispatch_cmd,
  output logic              ready,
  output logic              read_request,
  output logic [5:0]        read_address,
  input  logic              read_grant,
  input  logic [255:0]      read_data,
  output logic              job_valid,
  input  logic              job_take,
  output logic [1:0]        job_kind,
  output logic [3:0]        job_slot,
  output logic [3:0]        job_bar,
  output logic [3:0]        job_dest,
  output logic [1:0]        job_swizzle,
  output logic [12:0]       job_spad,
  output logic              job_tile_major,
  output logic [3:0]        job_tile_width,
  output logic [47:0]       job_step1,
  output logic [47:0]       job_stride2,
  output logic [47:0]       job_stride3,
  output logic [47:0]       job_stride4,
  output logic [47:0]       job_address1,
  output logic [47:0]       job_address2,
  output logic [47:0]       job_address3,
  output logic [47:0]       job_address4,
  output logic [3:0][8:0]   job_wrap_init,
  output logic [3:0][8:0]   job_low_init,
  output logic [3:0][8:0]   job_high_init,
  output logic [3:0][8:0]   job_wrap_reload,
  output logic [3:0][8:0]   job_low_reload,
  output logic [3:0][8:0]   job_high_reload,
  output logic [7:0]        job_ylow,
  output logic [13:0]       job_rows,
  output logic [4:0]        job_chunks,
  output logic [4:0]        job_first_chunk,
  output logic [4:0]        job_full_end,
  output logic [3:0]        job_tail_count,
  output logic              job_tail_valid,
  output logic [7:0]        job_chunk_phase,
  output logic              err_cannot_run
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READ = 3'd1;
  localparam logic [2:0] STATE_INIT = 3'd2;
  localparam logic [2:0] STATE_WORK = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  localparam logic [1:0] COUNT_BOX    = 2'd0;
  localparam logic [1:0] COUNT_WINDOW = 2'd1;
  localparam logic [1:0] COUNT_NEVER  = 2'd2;

  function automatic logic [8:0] clamp_gap(input logic signed [35:0] value);
    if (value < 36'sd0) begin
      return 9'd0;
    end else if (value > 36'sd511) begin
      return 9'd511;
    end
    return value[8:0];
  endfunction

  function automatic logic [8:0] saturate_wrap(input logic signed [35:0] value);
    if (value < 36'sd0 || value > 36'sd511) begin
      return 9'd511;
    end
    return value[8:0];
  endfunction

  function automatic logic [4:0] clamp_chunk(input logic signed [35:0] value);
    if (value < 36'sd0) begin
      return 5'd0;
    end else if (value > 36'sd16) begin
      return 5'd16;
    end
    return value[4:0];
  endfunction

  logic [2:0]  state;
  logic        accept;
  logic        start_read;

  // Command registers
  logic        command_clk;
  logic [3:0]  command_slot;
  logic [3:0]  command_bar;
  logic [3:0]  command_dest;
  logic [12:0] command_spad;
  logic [4:0][31:0] coord;
  logic [7:0]  offset_w;
  logic [7:0]  offset_h;
  logic [1:0]  kind;

  assign ready = state == STATE_IDLE;
  assign accept = ready && dispatch_valid;
  assign start_read = accept && dispatch_kind == KIND_DATA;

  tdma_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_slot <= dispatch_cmd[5:2];
    command_bar <= dispatch_cmd[9:6];
    command_dest <= dispatch_cmd[13:10];
    command_spad <= dispatch_cmd[26:14];
    coord <= dispatch_cmd[191:32];
    offset_w <= dispatch_cmd[199:192];
    offset_h <= dispatch_cmd[207:200];
  end

  // Descriptor reads
  logic [1:0]  read_row;
  logic        capture_valid;
  logic [1:0]  capture_row;
  logic [2:0]  capture_clk;
  logic        reads_done;

  assign read_request = state == STATE_READ && read_row != 2'd3;
  assign read_address = {command_slot, read_row};
  assign reads_done = state == STATE_READ && capture_valid && capture_row == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_request && read_grant;
    end
    if (start_read) begin
      read_row <= 2'd0;
    end else if (read_request && read_grant) begin
      read_row <= read_row + 2'd1;
    end
    capture_row <= read_row;
  end

  for (genvar r = 0; r < 3; r++) begin : g_row_gate
    tdma_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (capture_valid && capture_row == 2'(r)),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[r])
    );
  end

  // Descriptor fields
  logic [47:0] base;
  logic [2:0]  rank;
  logic [1:0]  esize;
  logic        tile_major;
  logic        im2col;
  logic [1:0]  swizzle;
  logic [3:0]  tile_width;
  logic [4:0][31:0] dim;
  logic [4:1][47:0] stride;
  logic [4:0][8:0]  box;
  logic [7:0]  lower_w;
  logic [7:0]  lower_h;
  logic [7:0]  upper_w;
  logic [7:0]  upper_h;

  always_ff @(posedge capture_clk[0]) begin
    base <= read_data[47:0];
    rank <= read_data[50:48];
    esize <= read_data[52:51];
    tile_major <= read_data[53];
    im2col <= read_data[54];
    swizzle <= read_data[56:55];
    tile_width <= read_data[60:57];
    dim <= read_data[223:64];
  end

  always_ff @(posedge capture_clk[1]) begin
    for (int d = 1; d <= 4; d++) begin
      stride[d] <= read_data[64 * (d - 1) +: 48];
    end
  end

  always_ff @(posedge capture_clk[2]) begin
    for (int d = 0; d <= 4; d++) begin
      box[d] <= read_data[16 * d +: 9];
    end
    lower_w <= read_data[135:128];
    lower_h <= read_data[143:136];
    upper_w <= read_data[151:144];
    upper_h <= read_data[159:152];
  end

  // Dimensions at or above the rank count as size 1, box 1, coordinate 0
  logic [4:0]       below_rank;
  logic [4:0][31:0] coord_used;
  logic [4:0][31:0] dim_used;
  logic [4:1][47:0] stride_used;
  logic [4:0][8:0]  box_used;

  always_comb begin
    for (int d = 0; d <= 4; d++) begin
      below_rank[d] = 3'(d) < rank;
      coord_used[d] = below_rank[d] ? coord[d] : 32'd0;
      dim_used[d] = below_rank[d] ? dim[d] : 32'd1;
      box_used[d] = below_rank[d] ? box[d] : 9'd1;
    end
    for (int d = 1; d <= 4; d++) begin
      stride_used[d] = below_rank[d] ? stride[d] : 48'd0;
    end
  end

  // Row shape in dimension 0
  logic signed [35:0] start_column;
  logic signed [35:0] start_chunk;
  logic [35:0]        dim0_bytes;
  logic signed [35:0] full_chunks_left;
  logic [8:0]         row_bytes;
  logic [4:0]         row_chunks;
  logic               misaligned;

  logic [4:0]         first_chunk;
  logic [4:0]         full_end;
  logic [3:0]         tail_count;
  logic               tail_valid;
  logic [7:0]         chunk_phase;

  assign start_column = 36'(signed'(coord_used[0])) <<< esize;
  assign start_chunk = start_column >>> 4;
  assign dim0_bytes = {4'd0, dim_used[0]} << esize;
  assign full_chunks_left = signed'({4'd0, dim0_bytes[35:4]}) - start_chunk;
  // The fill check keeps a row within 256 bytes
  assign row_bytes = box_used[0] << esize;

  // The rows are stable from here on, so the row shape is kept in registers
  always_ff @(posedge clk) begin
    if (state == STATE_INIT) begin
      row_chunks <= 5'(row_bytes >> 4);
      misaligned <= start_column[3:0] != 4'd0;
      first_chunk <= clamp_chunk(-start_chunk);
      full_end <= clamp_chunk(full_chunks_left);
      tail_count <= dim0_bytes[3:0];
      tail_valid <= full_chunks_left >= 36'sd0 && full_chunks_left <= 36'sd15 && dim0_bytes[3:0] != 4'd0;
      chunk_phase <= start_chunk[7:0];
    end
  end

  // Tile-major block geometry
  logic [11:0] height_mask;
  logic [47:0] width_mask;
  logic [3:0]  height_shift;

  assign height_mask = 12'hFFF >> tile_width;
  assign width_mask = (48'd1 << tile_width) - 48'd1;
  assign height_shift = 4'd12 - tile_width;

  // State machine
  logic        dims_busy;
  logic        size_busy;
  logic        mac_done;
  logic        work_done;
  logic        too_big;

  assign work_done = state == STATE_WORK && !dims_busy && !size_busy && mac_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      err_cannot_run <= 1'b0;
    end else begin
      err_cannot_run <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            if (dispatch_kind == KIND_DATA) begin
              state <= STATE_READ;
            end else begin
              state <= STATE_DONE;
              err_cannot_run <= dispatch_kind == KIND_ERROR;
            end
          end
        end
        STATE_READ: begin
          if (reads_done) begin
            state <= STATE_INIT;
          end
        end
        STATE_INIT: begin
          state <= STATE_WORK;
        end
        STATE_WORK: begin
          if (work_done) begin
            state <= STATE_DONE;
            err_cannot_run <= misaligned || too_big;
          end
        end
        default: begin
          if (job_take) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      kind <= dispatch_kind;
    end else if (work_done && (misaligned || too_big)) begin
      kind <= KIND_ERROR;
    end
  end

  // Dimension passes: pass p sets up dimension p/2 + 1, its start when p is
  // even and its reload when p is odd. A select stage picks the operands,
  // stage A forms the coordinate and the im2col wrap distance, and stage B
  // clamps them into 9-bit counters.
  logic [3:0]  pass;
  logic [1:0]  pass_index;
  logic        pass_reload;
  logic        window_dim;

  assign pass_index = pass[2:1];
  assign pass_reload = pass[0];
  assign window_dim = im2col && !pass_index[1];

  logic               select_valid;
  logic [1:0]         select_index;
  logic               select_reload;
  logic signed [35:0] select_origin;
  logic signed [35:0] select_offset;
  logic signed [35:0] select_upper;
  logic [31:0]        select_dim;
  logic [8:0]         select_box;
  logic [1:0]         select_count_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dims_busy <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= dims_busy && !pass[3];
      if (state == STATE_INIT) begin
        dims_busy <= 1'b1;
      end else if (pass == 4'd9) begin
        dims_busy <= 1'b0;
      end
    end
    if (state == STATE_INIT) begin
      pass <= 4'd0;
    end else if (dims_busy) begin
      pass <= pass + 4'd1;
    end
    select_index <= pass_index;
    select_reload <= pass_reload;
    if (window_dim && pass_reload) begin
      select_origin <= 36'(signed'(pass_index[0] ? lower_h : lower_w));
    end else begin
      select_origin <= 36'(signed'(coord_used[pass_index + 3'd1]));
    end
    select_offset <= window_dim ? 36'(signed'(pass_index[0] ? offset_h : offset_w)) : 36'sd0;
    select_upper <= 36'(signed'(pass_index[0] ? upper_h : upper_w));
    select_dim <= dim_used[pass_index + 3'd1];
    select_box <= box_used[pass_index + 3'd1];
    if (!im2col) begin
      select_count_kind <= COUNT_BOX;
    end else if (window_dim) begin
      select_count_kind <= COUNT_WINDOW;
    end else begin
      select_count_kind <= COUNT_NEVER;
    end
  end

  logic               stage_valid;
  logic [1:0]         stage_index;
  logic               stage_reload;
  logic signed [35:0] stage_coord;
  logic signed [35:0] stage_wrap;
  logic [31:0]        stage_dim;
  logic [8:0]         stage_box;
  logic [1:0]         stage_count_kind;
  logic [8:0]         stage_low;
  logic [8:0]         stage_high;
  logic [8:0]         stage_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= select_valid;
    end
    stage_index <= select_index;
    stage_reload <= select_reload;
    stage_coord <= select_origin + select_offset;
    // dim + upper - 1 - origin
    stage_wrap <= signed'({4'd0, select_dim}) + select_upper + ~select_origin;
    stage_dim <= select_dim;
    stage_box <= select_box;
    stage_count_kind <= select_count_kind;
  end

  always_comb begin
    stage_low = clamp_gap(-stage_coord);
    stage_high = clamp_gap(signed'({4'd0, stage_dim}) - stage_coord);
    case (stage_count_kind)
      COUNT_BOX: stage_count = stage_box - 9'd1;
      COUNT_WINDOW: stage_count = saturate_wrap(stage_wrap);
      default: stage_count = 9'd511;
    endcase
  end

  logic [3:0][8:0] wrap_init;
  logic [3:0][8:0] low_init;
  logic [3:0][8:0] high_init;
  logic [3:0][8:0] wrap_reload;
  logic [3:0][8:0] low_reload;
  logic [3:0][8:0] high_reload;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      if (stage_reload) begin
        wrap_reload[stage_index] <= stage_count;
        low_reload[stage_index] <= stage_low;
        high_reload[stage_index] <= stage_high;
      end else begin
        wrap_init[stage_index] <= stage_count;
        low_init[stage_index] <= stage_low;
        high_init[stage_index] <= stage_high;
      end
    end
  end

  // Box size: rows = box1 x box2 x box3 x box4 (box1 pixels in im2col), then
  // rows x row chunks must stay within 8192 chunks (131072 bytes)
  logic [2:0]  size_index;
  logic [2:0]  size_last;
  logic [2:0]  size_rows_index;
  logic [8:0]  size_factor;
  logic [8:0]  size_multiplier;
  logic [21:0] size_multiplicand;
  logic [21:0] size_product;
  logic [13:0] rows;

  assign size_last = im2col ? 3'd1 : 3'd4;
  assign size_rows_index = im2col ? 3'd0 : 3'd3;

  // Factor for the next step of the loop
  always_comb begin
    case (size_index)
      3'd0: size_factor = im2col ? {4'd0, row_chunks} : box_used[2];
      3'd1: size_factor = box_used[3];
      3'd2: size_factor = box_used[4];
      default: size_factor = {4'd0, row_chunks};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_busy <= 1'b0;
    end else if (state == STATE_INIT) begin
      size_busy <= 1'b1;
    end else if (size_busy && size_multiplier == 9'd0) begin
      if (size_product > 22'd8192 || size_index == size_last) begin
        size_busy <= 1'b0;
      end
    end
    if (state == STATE_INIT) begin
      too_big <= 1'b0;
      size_index <= 3'd0;
      size_multiplier <= box_used[1];
      size_multiplicand <= 22'd1;
      size_product <= 22'd0;
    end else if (size_busy) begin
      if (size_multiplier != 9'd0) begin
        if (size_multiplier[0]) begin
          size_product <= size_product + size_multiplicand;
        end
        size_multiplicand <= size_multiplicand << 1;
        size_multiplier <= size_multiplier >> 1;
      end else begin
        if (size_product > 22'd8192) begin
          too_big <= 1'b1;
        end
        if (size_index == size_rows_index) begin
          rows <= size_product[13:0];
        end
        size_index <= size_index + 3'd1;
        size_multiplicand <= size_product;
        size_product <= 22'd0;
        size_multiplier <= size_factor;
      end
    end
  end

  // Start addresses. Step 0 loads base plus the column offset, steps 1 to 5
  // add one product each. In im2col the level-3 and level-2 addresses are
  // taken after steps 3 and 4.
  logic [2:0]  mac_step;
  logic        mac_wait;
  logic        mac_start;
  logic        mac_busy;
  logic [47:0] acc;
  logic [47:0] address2;
  logic [47:0] address3;
  logic [33:0] multiplier_a;
  logic [33:0] multiplier_b;
  logic [47:0] multiplicand;
  logic [47:0] column_offset;
  logic signed [47:0] column_wide;
  logic [33:0] coord1_blocks;

  assign column_wide = 48'(start_column);
  assign coord1_blocks = 34'(signed'(coord_used[1])) >>> height_shift;

  always_comb begin
    if (tile_major) begin
      column_offset = 48'((column_wide >>> tile_width) <<< 12)
                    | ({36'd0, coord_used[1][11:0] & height_mask} << tile_width)
                    | (48'(column_wide) & width_mask);
    end else begin
      column_offset = 48'(column_wide);
    end
  end

  always_comb begin
    multiplier_a = 34'd0;
    multiplier_b = 34'd0;
    multiplicand = stride_used[1];
    case (mac_step)
      3'd0: begin
        multiplier_a = 34'd1;
        multiplicand = column_offset;
      end
      3'd1: begin
        if (im2col) begin
          multiplier_a = 34'(signed'(lower_w));
          multiplier_b = 34'(signed'(offset_w));
        end else if (tile_major) begin
          multiplier_a = coord1_blocks;
        end else begin
          multiplier_a = 34'(signed'(coord_used[1]));
        end
      end
      3'd2: begin
        multiplicand = stride_used[2];
        if (im2col) begin
          multiplier_a = 34'(signed'(lower_h));
          multiplier_b = 34'(signed'(offset_h));
        end else begin
          multiplier_a = 34'(signed'(coord_used[2]));
        end
      end
      3'd3: begin
        multiplicand = stride_used[3];
        multiplier_a = 34'(signed'(coord_used[3]));
      end
      3'd4: begin
        if (im2col) begin
          multiplicand = stride_used[2];
          multiplier_a = 34'(signed'(coord_used[2]));
          multiplier_b = -34'(signed'(lower_h));
        end else begin
          multiplicand = stride_used[4];
          multiplier_a = 34'(signed'(coord_used[4]));
        end
      end
      default: begin
        if (im2col) begin
          multiplier_a = 34'(signed'(coord_used[1]));
          multiplier_b = -34'(signed'(lower_w));
        end
      end
    endcase
  end

  assign mac_start = state == STATE_WORK && !mac_done && !mac_wait;

  tdma_copy_mac u_mac (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mac_start),
    .accumulate    (mac_step != 3'd0),
    .initial_value (base),
    .multiplier    (multiplier_a + multiplier_b),
    .multiplicand  (multiplicand),
    .busy          (mac_busy),
    .acc           (acc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_done <= 1'b0;
      mac_wait <= 1'b0;
    end else if (state == STATE_INIT) begin
      mac_done <= 1'b0;
      mac_wait <= 1'b0;
    end else if (mac_start) begin
      mac_wait <= 1'b1;
    end else if (mac_wait && !mac_busy) begin
      mac_wait <= 1'b0;
      if (mac_step == 3'd5) begin
        mac_done <= 1'b1;
      end
    end
    if (state == STATE_INIT) begin
      mac_step <= 3'd0;
    end else if (mac_wait && !mac_busy) begin
      mac_step <= mac_step + 3'd1;
      if (mac_step == 3'd3) begin
        address3 <= acc;
      end
      if (mac_step == 3'd4) begin
        address2 <= acc;
      end
    end
  end

  // Finished job
  logic [47:0] width_minus_block;

  assign width_minus_block = (48'd1 << tile_width) - 48'd4096;

  always_comb begin
    job_valid = state == STATE_DONE;
    job_kind = kind;
    job_slot = command_slot;
    job_bar = command_bar;
    job_dest = kind == KIND_DESC ? 4'd0 : command_dest;
    job_swizzle = swizzle;
    job_spad = command_spad;
    job_tile_major = tile_major && kind == KIND_DATA;
    job_tile_width = tile_width;
    job_step1 = tile_major ? stride_used[1] + width_minus_block : stride_used[1];
    job_stride2 = stride_used[2];
    job_stride3 = stride_used[3];
    job_stride4 = stride_used[4];
    if (kind == KIND_DESC) begin
      job_address1 = {coord[1][15:0], coord[0][31:7], 7'd0};
    end else if (kind == KIND_ERROR) begin
      job_address1 = 48'd0;
    end else begin
      job_address1 = acc;
    end
    job_address2 = im2col ? address2 : acc;
    job_address3 = im2col ? address3 : acc;
    job_address4 = job_address3;
    job_wrap_init = wrap_init;
    job_low_init = low_init;
    job_high_init = high_init;
    job_wrap_reload = wrap_reload;
    job_low_reload = low_reload;
    job_high_reload = high_reload;
    job_ylow = coord_used[1][7:0] & height_mask[7:0];
    job_rows = kind == KIND_DATA ? rows : 14'd1;
    if (kind == KIND_DATA) begin
      job_chunks = row_chunks;
    end else if (kind == KIND_DESC) begin
      job_chunks = 5'd8;
    end else begin
      job_chunks = 5'd1;
    end
    job_first_chunk = first_chunk;
    job_full_end = full_end;
    job_tail_count = tail_count;
    job_tail_valid = tail_valid;
    job_chunk_phase = chunk_phase;
  end

endmodule
