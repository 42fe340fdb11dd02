// Formats, global memory and shared tables of the cluster testbench
package tdma_tb_pkg;

  localparam int SPAD_BYTES = 131072;
  localparam int NUM_CORES  = 4;

  // Descriptor fields, kept as raw bits so that broken descriptors can be built
  typedef struct {
    bit [47:0] base;
    bit [2:0]  rank;
    bit [1:0]  esize;
    bit        layout;
    bit        mode;
    bit [1:0]  swizzle;
    bit [3:0]  tile_w;
    bit [31:0] dim [5];
    bit [47:0] stride [5];
    bit [8:0]  box [5];
    bit [7:0]  lower_w;
    bit [7:0]  lower_h;
    bit [7:0]  upper_w;
    bit [7:0]  upper_h;
  } desc_t;

  typedef struct {
    bit [1:0]  op;
    bit [3:0]  slot;
    bit [3:0]  bar_id;
    bit [3:0]  dest;
    bit [12:0] spad_chunk;
    bit [31:0] coord [5];
    bit [7:0]  offset_w;
    bit [7:0]  offset_h;
    bit [47:0] desc_addr;
  } cmd_t;

  // Global memory: descriptor lines from a table, everything else a hash of the address
  logic [1023:0] desc_lines [longint unsigned];
  bit            error_sectors [longint unsigned];
  bit            needed_sectors [longint unsigned];

  // Per-core state, kept by the core models and read by the test sequences
  logic [207:0]    core_commands [NUM_CORES][$];
  int              grant_mode [NUM_CORES];
  int              grant_percent [NUM_CORES];
  int              cmd_gap_percent [NUM_CORES];
  bit [7:0]        core_spad [NUM_CORES][SPAD_BYTES];
  bit              core_written [NUM_CORES][SPAD_BYTES / 4];
  longint unsigned core_word_writes [NUM_CORES];
  longint unsigned core_bar_total [NUM_CORES][16];
  bit              core_bar_flag [NUM_CORES][16];
  int              core_bar_error_updates [NUM_CORES][16];
  longint unsigned core_bar_sum [NUM_CORES];
  int              core_bar_largest [NUM_CORES];
  int              core_report_delay [NUM_CORES];
  int              core_report_span [NUM_CORES];
  bit              core_restart [NUM_CORES];
  longint          core_first_write [NUM_CORES];
  longint          core_last_write [NUM_CORES];
  longint unsigned core_accepted [NUM_CORES];
  int              core_errors [NUM_CORES];

  function automatic void core_clear(int k);
    for (int a = 0; a < SPAD_BYTES; a++)
      core_spad[k][a] = 0;
    for (int w = 0; w < SPAD_BYTES / 4; w++)
      core_written[k][w] = 0;
    for (int b = 0; b < 16; b++) begin
      core_bar_total[k][b] = 0;
      core_bar_flag[k][b] = 0;
      core_bar_error_updates[k][b] = 0;
    end
    core_word_writes[k] = 0;
    core_bar_sum[k] = 0;
    core_first_write[k] = -1;
    core_last_write[k] = -1;
    core_restart[k] = 1;
  endfunction

  // Cycles, other than those with an update of a copy that cannot run, within which a written byte is reported
  localparam int REPORT_CYCLES = 22;

  function automatic bit [7:0] hash_byte(longint unsigned addr);
    bit [63:0] x;
    x = addr * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x[7:0];
  endfunction

  function automatic bit [7:0] mem_byte(longint unsigned addr);
    longint unsigned line;
    line = addr >> 7;
    if (desc_lines.exists(line))
      return desc_lines[line][(addr & 127) * 8 +: 8];
    return hash_byte(addr);
  endfunction

  function automatic bit [255:0] mem_sector(longint unsigned sector);
    bit [255:0] data;
    for (int i = 0; i < 32; i++)
      data[i * 8 +: 8] = mem_byte(sector * 32 + i);
    return data;
  endfunction

  // Descriptor line image
  function automatic logic [1023:0] desc_pack(desc_t d);
    logic [1023:0] line;
    line = '0;
    line[47:0]  = d.base;
    line[50:48] = d.rank;
    line[52:51] = d.esize;
    line[53]    = d.layout;
    line[54]    = d.mode;
    line[56:55] = d.swizzle;
    line[60:57] = d.tile_w;
    for (int i = 0; i < 5; i++)
      line[64 + 32 * i +: 32] = d.dim[i];
    for (int i = 1; i < 5; i++)
      line[256 + 64 * (i - 1) +: 48] = d.stride[i];
    for (int i = 0; i < 5; i++)
      line[512 + 16 * i +: 9] = d.box[i];
    line[512 + 128 +: 8] = d.lower_w;
    line[512 + 136 +: 8] = d.lower_h;
    line[512 + 144 +: 8] = d.upper_w;
    line[512 + 152 +: 8] = d.upper_h;
    // Row 3 is ignored by the design, so it carries noise
    for (int i = 0; i < 32; i++)
      line[768 + 8 * i +: 8] = hash_byte(64'hD000 + i + d.base);
    return line;
  endfunction

  function automatic desc_t desc_unpack(logic [1023:0] line);
    desc_t d;
    d.base    = line[47:0];
    d.rank    = line[50:48];
    d.esize   = line[52:51];
    d.layout  = line[53];
    d.mode    = line[54];
    d.swizzle = line[56:55];
    d.tile_w  = line[60:57];
    for (int i = 0; i < 5; i++)
      d.dim[i] = line[64 + 32 * i +: 32];
    d.stride[0] = 48'(1) << d.esize;
    for (int i = 1; i < 5; i++)
      d.stride[i] = line[256 + 64 * (i - 1) +: 48];
    for (int i = 0; i < 5; i++)
      d.box[i] = line[512 + 16 * i +: 9];
    d.lower_w = line[640 +: 8];
    d.lower_h = line[648 +: 8];
    d.upper_w = line[656 +: 8];
    d.upper_h = line[664 +: 8];
    return d;
  endfunction

  // A plain row-major descriptor, to be edited by the tests
  function automatic desc_t desc_default();
    desc_t d;
    d.base    = 48'h0001_0000_0000;
    d.rank    = 2;
    d.esize   = 1;
    d.layout  = 0;
    d.mode    = 0;
    d.swizzle = 0;
    d.tile_w  = 0;
    for (int i = 0; i < 5; i++) begin
      d.dim[i]    = 1;
      d.stride[i] = 0;
      d.box[i]    = 1;
    end
    d.dim[0]    = 64;
    d.dim[1]    = 64;
    d.stride[1] = 128;
    d.box[0]    = 64;
    d.box[1]    = 64;
    d.lower_w = 0;
    d.lower_h = 0;
    d.upper_w = 0;
    d.upper_h = 0;
    return d;
  endfunction

  function automatic cmd_t cmd_default();
    cmd_t c;
    c.op         = 0;
    c.slot       = 0;
    c.bar_id     = 0;
    c.dest       = 0;
    c.spad_chunk = 0;
    for (int i = 0; i < 5; i++)
      c.coord[i] = 0;
    c.offset_w  = 0;
    c.offset_h  = 0;
    c.desc_addr = 0;
    return c;
  endfunction

  // Command word; noise goes into the bits the design must ignore
  function automatic logic [207:0] cmd_pack(cmd_t c, bit [31:0] noise);
    logic [207:0] w;
    w = '0;
    w[1:0]   = c.op;
    w[5:2]   = c.slot;
    w[9:6]   = c.bar_id;
    w[13:10] = c.dest;
    w[26:14] = c.spad_chunk;
    w[31:27] = noise[4:0];
    if (c.op == 2'd1) begin
      w[79:32] = {c.desc_addr[47:7], noise[11:5]};
    end else begin
      for (int i = 0; i < 5; i++)
        w[32 + 32 * i +: 32] = c.coord[i];
      w[199:192] = c.offset_w;
      w[207:200] = c.offset_h;
    end
    return w;
  endfunction

  function automatic int unsigned swizzle_addr(int unsigned a, bit [1:0] swizzle);
    int unsigned mask;
    mask = (swizzle == 0) ? 0 : (swizzle == 1) ? 1 : (swizzle == 2) ? 3 : 7;
    return a ^ (((a >> 7) & mask) << 4);
  endfunction

endpackage
