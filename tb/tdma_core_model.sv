// Shader core seen from its copy partition: commands, scratchpad banks, barriers
module tdma_core_model
  import tdma_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           index,
  output logic         cmd_valid,
  output logic [207:0] cmd_data,
  input  logic         cmd_ready,
  input  logic [31:0]  spad_wr_be,
  input  logic [95:0]  spad_wr_addr,
  input  logic [255:0] spad_wr_data,
  output logic [7:0]   spad_grant,
  input  logic         bar_valid,
  input  logic [3:0]   bar_id,
  input  logic [15:0]  bar_bytes,
  input  logic         bar_error
);

  longint cycle;

  // Word of each bank whose grant was low
  logic [3:0]  held_be   [8];
  logic [11:0] held_addr [8];
  logic [31:0] held_data [8];
  bit          held      [8];
  int          gap_left  [8];

  // Written bytes still to be reported, each with the count of counted cycles at its last grant
  typedef struct {
    longint unsigned bytes;
    longint          start;
    longint          grant_cycle;
  } owed_t;

  owed_t  owed [$];
  longint counted_cycles;
  longint last_grant_count;
  longint last_grant_cycle;

  task automatic fail(string text);
    core_errors[index]++;
    if (core_errors[index] <= 20)
      $display("ERROR core %0d cycle %0d: %s", index, cycle, text);
  endtask

  initial begin
    cmd_valid  = 0;
    cmd_data   = '0;
    spad_grant = '1;
    cycle = 0;
    counted_cycles = 0;
    last_grant_count = 0;
    last_grant_cycle = 0;
    for (int b = 0; b < 8; b++) begin
      held[b] = 0;
      gap_left[b] = 0;
    end
  end

  always @(posedge clk) begin
    longint unsigned granted_bytes;
    bit taken;
    bit presented;
    bit error_update;
    int k;

    k = index;
    cycle++;

    // Command hand-shake; a waiting command stays valid until it is taken
    taken = cmd_valid && cmd_ready && rst_n;
    if (taken) begin
      void'(core_commands[k].pop_front());
      core_accepted[k]++;
    end
    if (core_commands[k].size() > 0
        && ((cmd_valid && !taken) || int'($urandom_range(99)) >= cmd_gap_percent[k])) begin
      cmd_valid <= 1;
      cmd_data  <= core_commands[k][0];
    end else begin
      cmd_valid <= 0;
      cmd_data  <= {7{$urandom}};
    end

    // Scratchpad writes; outputs are not judged while rst_n is low
    granted_bytes = core_word_writes[k] * 4;
    presented = 0;
    error_update = bar_valid && bar_error && bar_bytes == 0;
    if (!rst_n)
      for (int b = 0; b < 8; b++)
        held[b] = 0;
    for (int b = 0; b < 8 && rst_n; b++) begin
      logic [3:0]  be;
      logic [11:0] addr;
      logic [31:0] data;
      be   = spad_wr_be[4 * b +: 4];
      addr = spad_wr_addr[12 * b +: 12];
      data = spad_wr_data[32 * b +: 32];
      if (held[b] && (be !== held_be[b] || addr !== held_addr[b] || data !== held_data[b]))
        fail($sformatf("bank %0d changed its word while the grant was low", b));
      held[b] = 0;
      if (be != 0) begin
        presented = 1;
        if (be !== 4'hF)
          fail($sformatf("bank %0d byte enables %b", b, be));
        if (spad_grant[b]) begin
          int unsigned word;
          word = {addr, 3'(b)};
          for (int lane = 0; lane < 4; lane++)
            if (be[lane])
              core_spad[k][word * 4 + lane] = data[8 * lane +: 8];
          core_written[k][word] = 1;
          core_word_writes[k]++;
          last_grant_count = counted_cycles + !error_update;
          last_grant_cycle = cycle;
          if (core_first_write[k] < 0)
            core_first_write[k] = cycle;
          core_last_write[k] = cycle;
        end else begin
          held[b] = 1;
          held_be[b] = be;
          held_addr[b] = addr;
          held_data[b] = data;
        end
      end
    end

    // Barrier updates
    if (bar_valid && rst_n) begin
      core_bar_total[k][bar_id] += bar_bytes;
      core_bar_sum[k] += bar_bytes;
      if (int'(bar_bytes) > core_bar_largest[k])
        core_bar_largest[k] = int'(bar_bytes);
      if (bar_error)
        core_bar_flag[k][bar_id] = 1;
      if (bar_error && bar_bytes == 0)
        core_bar_error_updates[k][bar_id]++;
      if (!bar_error && bar_bytes == 0)
        fail($sformatf("empty update on barrier %0d", bar_id));
      if (core_bar_sum[k] > granted_bytes)
        fail($sformatf("barrier %0d update brings the count to %0d bytes, only %0d written before it",
                       bar_id, core_bar_sum[k], granted_bytes));
    end

    // Reporting bound. In a cycle with no word presented every sector written so far is whole, so all
    // its bytes must be reported within REPORT_CYCLES of the last grant, not counting the cycles that
    // carry an update of a copy that cannot run.
    if (!rst_n || core_restart[k]) begin
      owed.delete();
      core_restart[k] = 0;
    end else begin
      longint unsigned written;
      if (!error_update)
        counted_cycles++;
      written = core_word_writes[k] * 4;
      if (!presented && written > core_bar_sum[k] && (owed.size() == 0 || owed[$].bytes < written))
        owed.push_back('{bytes: written, start: last_grant_count, grant_cycle: last_grant_cycle});
      while (owed.size() > 0 && core_bar_sum[k] >= owed[0].bytes) begin
        if (int'(counted_cycles - owed[0].start) > core_report_delay[k])
          core_report_delay[k] = int'(counted_cycles - owed[0].start);
        if (int'(cycle - owed[0].grant_cycle) > core_report_span[k])
          core_report_span[k] = int'(cycle - owed[0].grant_cycle);
        void'(owed.pop_front());
      end
      if (owed.size() > 0 && counted_cycles - owed[0].start > REPORT_CYCLES) begin
        fail($sformatf("%0d written bytes not reported %0d cycles after their last grant (%0d reported)",
                       owed[0].bytes, REPORT_CYCLES, core_bar_sum[k]));
        owed.delete();
      end
    end

    // Grants for the next cycle
    for (int b = 0; b < 8; b++) begin
      case (grant_mode[k])
        0: spad_grant[b] <= 1;
        1: spad_grant[b] <= int'($urandom_range(99)) < grant_percent[k];
        default: begin
          if (gap_left[b] > 0) begin
            gap_left[b]--;
            spad_grant[b] <= 0;
          end else if (int'($urandom_range(99)) < 10) begin
            gap_left[b] = int'($urandom_range(30));
            spad_grant[b] <= 0;
          end else begin
            spad_grant[b] <= 1;
          end
        end
      endcase
    end
  end

  // Everything counted before the clk domain left reset belongs to dropped copies
  always @(posedge rst_n)
    core_clear(index);

endmodule
