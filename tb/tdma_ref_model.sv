// Reference model: scratchpad bytes, barrier totals and status bits per core
package tdma_ref_model_pkg;

  import tdma_tb_pkg::*;

  typedef enum int { SLOT_INVALID, SLOT_VALID, SLOT_FAILED } slot_state_e;

  class tdma_ref_model;

    slot_state_e slot_state [NUM_CORES][16];
    desc_t       slot_desc  [NUM_CORES][16];

    bit [7:0]        spad      [NUM_CORES][SPAD_BYTES];
    bit              touched   [NUM_CORES][SPAD_BYTES];
    longint unsigned bar_bytes [NUM_CORES][16];
    bit              bar_error [NUM_CORES][16];
    int              error_updates [NUM_CORES][16];
    longint unsigned words     [NUM_CORES];

    // Status bits that the copies so far must have set, and no others
    bit [31:0] status;

    int copies_run;
    int copies_refused;
    int fills_failed;
    longint unsigned bytes_read;
    longint unsigned bytes_filled;

    // Global sectors with an in-bounds byte, counted once per copy, and four per fill
    longint unsigned sectors_needed;
    bit              copy_sectors [longint unsigned];

    function new();
      reset();
    endfunction

    // A clk reset drops every slot and every copy in flight
    function void reset();
      for (int k = 0; k < NUM_CORES; k++)
        for (int s = 0; s < 16; s++)
          slot_state[k][s] = SLOT_INVALID;
      reset_expect();
      status = 0;
    endfunction

    // Forget the results checked so far, keeping the slots
    function void reset_expect();
      for (int k = 0; k < NUM_CORES; k++) begin
        for (int s = 0; s < 16; s++) begin
          bar_bytes[k][s]     = 0;
          bar_error[k][s]     = 0;
          error_updates[k][s] = 0;
        end
        for (int a = 0; a < SPAD_BYTES; a++) begin
          spad[k][a]    = 0;
          touched[k][a] = 0;
        end
        words[k] = 0;
      end
    endfunction

    static function bit is_aligned(bit [47:0] value, int unsigned unit);
      return (value % unit) == 0;
    endfunction

    // Fill rules of the descriptor
    static function bit desc_ok(desc_t d);
      int unsigned rank;
      int unsigned row_bytes;
      rank = d.rank;
      if (rank < 1 || rank > 5)
        return 0;
      if (d.mode && rank != 3 && rank != 4)
        return 0;
      if (!is_aligned(d.base, 16))
        return 0;
      for (int i = 1; i < rank; i++)
        if (!is_aligned(d.stride[i], 16))
          return 0;
      for (int i = 0; i < rank; i++)
        if (d.box[i] < 1 || d.box[i] > 256)
          return 0;
      row_bytes = int'(d.box[0]) << d.esize;
      if (row_bytes % 16 != 0 || row_bytes > 256)
        return 0;
      if (d.layout) begin
        if (d.mode || rank < 2 || d.tile_w < 4 || d.tile_w > 12)
          return 0;
        if (!is_aligned(d.base, 4096) || !is_aligned(d.stride[1], 4096))
          return 0;
      end
      return 1;
    endfunction

    function void load_desc(int core, int slot, longint unsigned addr);
      logic [1023:0] line;
      longint unsigned line_addr;
      bit failed;
      line_addr = (addr & 48'hFFFF_FFFF_FFFF) & ~64'd127;
      failed = 0;
      for (int i = 0; i < 128; i++)
        line[i * 8 +: 8] = mem_byte(line_addr + i);
      sectors_needed += 4;
      for (int s = 0; s < 4; s++) begin
        needed_sectors[line_addr / 32 + s] = 1;
        if (error_sectors.exists(line_addr / 32 + s))
          failed = 1;
      end
      slot_desc[core][slot] = desc_unpack(line);
      if (!failed && desc_ok(slot_desc[core][slot])) begin
        slot_state[core][slot] = SLOT_VALID;
      end else begin
        slot_state[core][slot] = SLOT_FAILED;
        status[4 * core + 2] = 1;
        fills_failed++;
      end
    endfunction

    function automatic bit [3:0] dest_mask(int core, cmd_t c);
      return (c.dest == 0) ? 4'(1 << core) : c.dest;
    endfunction

    // Global byte address of an element row at byte column x; dims at or above rank are 0
    function automatic longint unsigned global_addr(desc_t d, longint e [5], longint unsigned x);
      longint unsigned addr;
      longint unsigned width;
      longint unsigned height;
      addr = d.base;
      if (d.layout) begin
        width  = 64'd1 << d.tile_w;
        height = 4096 / width;
        addr += (longint'(e[1]) / height) * d.stride[1] + (x / width) * 4096
              + (longint'(e[1]) % height) * width + (x % width);
        for (int i = 2; i < 5; i++)
          addr += e[i] * d.stride[i];
      end else begin
        addr += x;
        for (int i = 1; i < 5; i++)
          addr += e[i] * d.stride[i];
      end
      return addr & 64'hFFFF_FFFF_FFFF;
    endfunction

    function void copy(int core, cmd_t c);
      desc_t d;
      bit [3:0] dests;
      bit runnable;
      int unsigned rank;
      longint unsigned row_bytes;
      longint unsigned rows;
      longint unsigned box_bytes;
      longint start [5];
      longint dim [5];
      int unsigned box [5];
      bit sector_error;

      d = slot_desc[core][c.slot];
      dests = dest_mask(core, c);
      rank = d.rank;

      runnable = (c.op == 2'd0) && (slot_state[core][c.slot] == SLOT_VALID);
      if (runnable && ((c.coord[0] << d.esize) & 15) != 0)
        runnable = 0;
      if (runnable) begin
        row_bytes = longint'(d.box[0]) << d.esize;
        rows = 1;
        if (d.mode)
          rows = d.box[1];
        else
          for (int i = 1; i < rank; i++)
            rows *= d.box[i];
        box_bytes = row_bytes * rows;
        if (box_bytes > SPAD_BYTES)
          runnable = 0;
      end

      if (!runnable) begin
        for (int k = 0; k < NUM_CORES; k++)
          if (dests[k]) begin
            bar_error[k][c.bar_id] = 1;
            error_updates[k][c.bar_id]++;
          end
        status[4 * core] = 1;
        copies_refused++;
        return;
      end

      for (int i = 0; i < 5; i++) begin
        start[i] = (i < rank) ? longint'($signed(c.coord[i])) : 0;
        dim[i]   = (i < rank) ? longint'(d.dim[i]) : 1;
        box[i]   = (i < rank) ? d.box[i] : 1;
      end

      sector_error = 0;
      copy_sectors.delete();
      if (d.mode)
        walk_im2col(d, c, dests, start, dim, row_bytes, sector_error);
      else
        walk_box(d, c, dests, start, dim, box, row_bytes, sector_error);

      for (int k = 0; k < NUM_CORES; k++)
        if (dests[k]) begin
          bar_bytes[k][c.bar_id] += box_bytes;
          words[k] += box_bytes / 4;
          if (sector_error) begin
            bar_error[k][c.bar_id] = 1;
            status[4 * k + 1] = 1;
          end
        end
      sectors_needed += copy_sectors.num();
      copies_run++;
    endfunction

    // One row into the scratchpad at logical row index, bounds already known for dims 1 to 4
    function automatic void put_row(desc_t d, cmd_t c, bit [3:0] dests, longint e [5],
                                    bit row_in, longint dim0, longint unsigned row_index,
                                    longint unsigned row_bytes, ref bit sector_error);
      longint e0;
      longint unsigned addr;
      longint unsigned sector;
      int unsigned logical;
      int unsigned place;
      bit [7:0] value;
      for (longint unsigned b = 0; b < row_bytes; b++) begin
        e0 = e[0] + longint'(b >> d.esize);
        value = 0;
        if (row_in && e0 >= 0 && e0 < dim0) begin
          addr = global_addr(d, e, (longint'(e0) << d.esize) + (b & ((64'd1 << d.esize) - 1)));
          sector = addr >> 5;
          needed_sectors[sector] = 1;
          copy_sectors[sector] = 1;
          if (error_sectors.exists(sector))
            sector_error = 1;
          else
            value = mem_byte(addr);
          bytes_read++;
        end else begin
          bytes_filled++;
        end
        logical = int'((longint'(c.spad_chunk) * 16 + row_index * row_bytes + b) % SPAD_BYTES);
        place = swizzle_addr(logical, d.swizzle);
        for (int k = 0; k < NUM_CORES; k++)
          if (dests[k]) begin
            spad[k][place]    = value;
            touched[k][place] = 1;
          end
      end
    endfunction

    function automatic void walk_box(desc_t d, cmd_t c, bit [3:0] dests, longint start [5],
                                     longint dim [5], int unsigned box [5],
                                     longint unsigned row_bytes, ref bit sector_error);
      longint e [5];
      longint unsigned row_index;
      bit row_in;
      row_index = 0;
      e[0] = start[0];
      for (int i4 = 0; i4 < box[4]; i4++)
        for (int i3 = 0; i3 < box[3]; i3++)
          for (int i2 = 0; i2 < box[2]; i2++)
            for (int i1 = 0; i1 < box[1]; i1++) begin
              e[1] = start[1] + i1;
              e[2] = start[2] + i2;
              e[3] = start[3] + i3;
              e[4] = start[4] + i4;
              row_in = 1;
              for (int i = 1; i < 5; i++)
                if (e[i] < 0 || e[i] >= dim[i])
                  row_in = 0;
              put_row(d, c, dests, e, row_in, dim[0], row_index, row_bytes, sector_error);
              row_index++;
            end
    endfunction

    // Im2col: w fastest, wrapping at the corners; rank 3 keeps n out of the address
    function automatic void walk_im2col(desc_t d, cmd_t c, bit [3:0] dests, longint start [5],
                                        longint dim [5], longint unsigned row_bytes,
                                        ref bit sector_error);
      longint e [5];
      longint w;
      longint h;
      longint n;
      longint offset_w;
      longint offset_h;
      longint lower_w;
      longint lower_h;
      longint upper_w;
      longint upper_h;
      bit row_in;
      offset_w = longint'($signed(c.offset_w));
      offset_h = longint'($signed(c.offset_h));
      lower_w  = longint'($signed(d.lower_w));
      lower_h  = longint'($signed(d.lower_h));
      upper_w  = longint'($signed(d.upper_w));
      upper_h  = longint'($signed(d.upper_h));
      w = start[1];
      h = start[2];
      n = start[3];
      e[0] = start[0];
      for (longint unsigned p = 0; p < d.box[1]; p++) begin
        e[1] = w + offset_w;
        e[2] = h + offset_h;
        e[3] = n;
        e[4] = 0;
        row_in = e[1] >= 0 && e[1] < dim[1] && e[2] >= 0 && e[2] < dim[2]
                 && e[3] >= 0 && e[3] < dim[3];
        put_row(d, c, dests, e, row_in, dim[0], p, row_bytes, sector_error);
        w++;
        if (w == dim[1] + upper_w) begin
          w = lower_w;
          h++;
          if (h == dim[2] + upper_h) begin
            h = lower_h;
            n++;
          end
        end
      end
    endfunction

  endclass

endpackage
