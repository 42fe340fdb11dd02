// Bank scheduler and swizzle: the window of picked sectors and the eight scratchpad write registers
// A picked DATA or ZERO sector is swizzled into a free window slot as two 16-byte halves, each with its
// own bank group, word address, data and four pending words. Each bank register that is empty or whose
// word is granted loads the oldest pending word of its bank, chosen from registered state only, so the
// late grant just selects between holding and loading. A slot with no word left pending or presented
// is done, and one done slot retires per cycle, oldest first. A picked DATA sector that returned with its
// error flag is the partition's error_return event; a descriptor sector's error only fails the fill.
module tdma_copy_sched
  import tdma_pkg::*;
#(
  parameter int WINDOW = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   pick_valid,
  input  logic [TAG_W-1:0]       pick_tag,
  input  logic                   pick_error,
  input  logic [63:0]            pick_entry,
  input  logic [SECTOR_W-1:0]    pick_sector,
  output logic                   window_ready,

  output logic                   fill_valid,
  output logic [3:0]             fill_slot,
  output logic [1:0]             fill_row,
  output logic [SECTOR_W-1:0]    fill_data,
  output logic                   fill_error,
  output logic                   return_error,

  output logic                   release_valid,
  output logic [TAG_W-1:0]       release_tag,
  output logic                   error_valid,
  output logic [BAR_ID_W-1:0]    error_bar_id,

  output logic                   retire_valid,
  output logic [TAG_W-1:0]       retire_tag,
  output logic [BAR_ID_W-1:0]    retire_bar_id,
  output logic [1:0]             retire_halves,
  output logic                   retire_error,

  output logic [31:0]            spad_wr_be,
  output logic [95:0]            spad_wr_addr,
  output logic [255:0]           spad_wr_data,
  input  logic [NUM_BANKS-1:0]   spad_grant
);

  // Reserved bits of the entry are not used
  // verilator lint_off UNUSEDSIGNAL
  entry_t                        entry;
  // verilator lint_on UNUSEDSIGNAL
  logic                          window_load;
  logic                          keep_data;
  logic [2:0]                    swizzle_mask;
  logic [1:0][CHUNK_W-1:0]       chunk;
  logic [1:0][CHUNK_W-1:0]       placed;
  logic [1:0][4:0]               count;
  logic [1:0]                    half_enable;
  logic [1:0][15:0]              byte_keep;
  logic [1:0]                    load_group;
  logic [1:0][11:0]              load_address;
  logic [1:0][127:0]             load_data;
  logic [1:0][3:0]               load_pending;

  logic [WINDOW-1:0]             slot_valid_q;
  logic [WINDOW-1:0][1:0][3:0]   slot_pending_q;
  logic [WINDOW-1:0][WINDOW-1:0] older_q;
  logic [WINDOW-1:0][1:0]        slot_group;
  logic [WINDOW-1:0][1:0][11:0]  slot_address;
  logic [WINDOW-1:0][1:0][127:0] slot_data;
  logic [WINDOW-1:0][TAG_W-1:0]  slot_tag;
  logic [WINDOW-1:0][3:0]        slot_bar_id;
  logic [WINDOW-1:0][1:0]        slot_halves;
  logic [WINDOW-1:0]             slot_error;

  logic [WINDOW-1:0]             slot_free;
  logic                          free_one;
  logic                          free_two;
  logic [WINDOW-1:0]             held;
  logic [WINDOW-1:0]             done;
  logic                          done_any;
  logic [WINDOW-1:0]             retire_select;
  logic [WINDOW-1:0]             slot_open;
  logic [WINDOW-1:0]             open_lowest;
  logic [WINDOW-1:0]             load_slot;

  logic [NUM_BANKS-1:0][WINDOW-1:0][1:0] request;
  logic [NUM_BANKS-1:0][WINDOW-1:0]      request_any;
  logic [NUM_BANKS-1:0][WINDOW-1:0]      blocked;
  logic [NUM_BANKS-1:0][WINDOW-1:0][1:0] select;
  logic [NUM_BANKS-1:0]                  candidate_valid;
  logic [NUM_BANKS-1:0][31:0]            candidate_data;
  logic [NUM_BANKS-1:0][11:0]            candidate_address;
  logic [NUM_BANKS-1:0][WINDOW-1:0]      candidate_owner;
  logic [NUM_BANKS-1:0]                  hold_valid;
  logic [NUM_BANKS-1:0][31:0]            hold_data;
  logic [NUM_BANKS-1:0][11:0]            hold_address;
  logic [NUM_BANKS-1:0][WINDOW-1:0]      hold_owner;
  logic [WINDOW-1:0][1:0][3:0]           sent_empty;
  logic [WINDOW-1:0][1:0][3:0]           sent_granted;

  logic [NUM_BANKS-1:0]                  bank_valid_q;
  logic [NUM_BANKS-1:0][31:0]            bank_data_q;
  logic [NUM_BANKS-1:0][11:0]            bank_address_q;
  logic [NUM_BANKS-1:0][WINDOW-1:0]      bank_owner_q;

  logic                          release_valid_q;
  logic [TAG_W-1:0]              release_tag_q;
  logic                          error_valid_q;
  logic [BAR_ID_W-1:0]           error_bar_id_q;
  logic                          retire_valid_q;
  logic [TAG_W-1:0]              retire_tag_d;
  logic [TAG_W-1:0]              retire_tag_q;
  logic [3:0]                    retire_bar_id_d;
  logic [3:0]                    retire_bar_id_q;
  logic [1:0]                    retire_halves_d;
  logic [1:0]                    retire_halves_q;
  logic                          retire_error_d;
  logic                          retire_error_q;

  // Pick stage decode
  assign entry = entry_t'(pick_entry);
  assign window_load = pick_valid & ~entry.kind[1];
  assign keep_data = (entry.kind == KIND_DATA) & ~pick_error;

  assign fill_valid = pick_valid & (entry.kind == KIND_DESC);
  assign fill_slot = entry.slot;
  assign fill_row = entry.row;
  assign fill_data = pick_sector;
  assign fill_error = pick_error;
  assign return_error = pick_valid & (entry.kind == KIND_DATA) & pick_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid_q <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      release_valid_q <= pick_valid & entry.kind[1];
      error_valid_q <= pick_valid & (entry.kind == KIND_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    release_tag_q <= pick_tag;
    error_bar_id_q <= entry.bar_id;
  end

  // Swizzle and zero fill
  always_comb begin
    case (entry.swizzle)
      2'd0: swizzle_mask = 3'b000;
      2'd1: swizzle_mask = 3'b001;
      2'd2: swizzle_mask = 3'b011;
      default: swizzle_mask = 3'b111;
    endcase
  end

  assign chunk[0] = entry.chunk0;
  assign chunk[1] = entry.chunk1;
  assign count[0] = entry.count0;
  assign count[1] = entry.count1;
  assign half_enable[0] = entry.en0;
  assign half_enable[1] = entry.en1;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      placed[h] = chunk[h] ^ {{(CHUNK_W-3){1'b0}}, chunk[h][5:3] & swizzle_mask};
      load_group[h] = placed[h][0];
      load_address[h] = placed[h][CHUNK_W-1:1];
      load_pending[h] = {4{half_enable[h]}};
      for (int i = 0; i < 16; i++) begin
        byte_keep[h][i] = keep_data & (5'(i) < count[h]);
        load_data[h][8*i +: 8] = pick_sector[128*h + 8*i +: 8] & {8{byte_keep[h][i]}};
      end
    end
  end

  // Slot payload, written only on load
  for (genvar s = 0; s < WINDOW; s++) begin : g_slot
    logic              slot_clk;
    logic [1:0]        group_q;
    logic [1:0][11:0]  address_q;
    logic [1:0][127:0] data_q;
    logic [TAG_W-1:0]  tag_q;
    logic [3:0]        bar_id_q;
    logic [1:0]        halves_q;
    logic              error_q;

    tdma_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      group_q <= load_group;
      address_q <= load_address;
      data_q <= load_data;
      tag_q <= pick_tag;
      bar_id_q <= entry.bar_id;
      halves_q <= {half_enable[0] & half_enable[1], half_enable[0] ^ half_enable[1]};
      error_q <= pick_error;
    end

    assign slot_group[s] = group_q;
    assign slot_address[s] = address_q;
    assign slot_data[s] = data_q;
    assign slot_tag[s] = tag_q;
    assign slot_bar_id[s] = bar_id_q;
    assign slot_halves[s] = halves_q;
    assign slot_error[s] = error_q;
  end

  // Oldest pending word of each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < WINDOW; s++) begin
        for (int h = 0; h < 2; h++) begin
          request[b][s][h] = slot_pending_q[s][h][b[1:0]] & (slot_group[s][h] == b[2]);
        end
        request_any[b][s] = request[b][s][0] | request[b][s][1];
      end
      for (int s = 0; s < WINDOW; s++) begin
        blocked[b][s] = |(request_any[b] & older_q[s]);
        select[b][s][0] = request[b][s][0] & ~blocked[b][s];
        select[b][s][1] = request[b][s][1] & ~blocked[b][s] & ~request[b][s][0];
        candidate_owner[b][s] = select[b][s][0] | select[b][s][1];
      end
      candidate_valid[b] = |request_any[b];
      candidate_data[b] = '0;
      candidate_address[b] = '0;
      for (int s = 0; s < WINDOW; s++) begin
        for (int h = 0; h < 2; h++) begin
          candidate_data[b] = candidate_data[b] | ({32{select[b][s][h]}} & slot_data[s][h][32*b[1:0] +: 32]);
          candidate_address[b] = candidate_address[b] | ({12{select[b][s][h]}} & slot_address[s][h]);
        end
      end
    end
  end

  // Grant path. An empty bank register loads its candidate regardless of the grant, so that choice and
  // the clearing of its pending bit are made early, and the late grant is only the select of the last
  // mux into each register and of the last gate into each pending bit.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      hold_valid[b] = bank_valid_q[b] | candidate_valid[b];
      hold_data[b] = bank_valid_q[b] ? bank_data_q[b] : candidate_data[b];
      hold_address[b] = bank_valid_q[b] ? bank_address_q[b] : candidate_address[b];
      hold_owner[b] = bank_valid_q[b] ? bank_owner_q[b] : candidate_owner[b];
    end
  end

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int h = 0; h < 2; h++) begin
        for (int l = 0; l < 4; l++) begin
          sent_empty[s][h][l] = (select[l][s][h] & ~bank_valid_q[l]) | (select[l+4][s][h] & ~bank_valid_q[l+4]);
          sent_granted[s][h][l] = (select[l][s][h] & spad_grant[l]) | (select[l+4][s][h] & spad_grant[l+4]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_data_q[b] <= spad_grant[b] ? candidate_data[b] : hold_data[b];
      bank_address_q[b] <= spad_grant[b] ? candidate_address[b] : hold_address[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid_q <= '0;
      bank_owner_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_valid_q[b] <= spad_grant[b] ? candidate_valid[b] : hold_valid[b];
        bank_owner_q[b] <= spad_grant[b] ? candidate_owner[b] : hold_owner[b];
      end
    end
  end

  // Done and retire
  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      held[s] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        held[s] = held[s] | (bank_valid_q[b] & bank_owner_q[b][s]);
      end
      done[s] = slot_valid_q[s] & ~(|slot_pending_q[s]) & ~held[s];
    end
    for (int s = 0; s < WINDOW; s++) begin
      retire_select[s] = done[s] & ~(|(done & older_q[s]));
    end
  end

  assign done_any = |done;

  always_comb begin
    retire_tag_d = '0;
    retire_bar_id_d = '0;
    retire_halves_d = '0;
    retire_error_d = 1'b0;
    for (int s = 0; s < WINDOW; s++) begin
      retire_tag_d = retire_tag_d | ({TAG_W{retire_select[s]}} & slot_tag[s]);
      retire_bar_id_d = retire_bar_id_d | ({4{retire_select[s]}} & slot_bar_id[s]);
      retire_halves_d = retire_halves_d | ({2{retire_select[s]}} & slot_halves[s]);
      retire_error_d = retire_error_d | (retire_select[s] & slot_error[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag_q <= retire_tag_d;
    retire_bar_id_q <= retire_bar_id_d;
    retire_halves_q <= retire_halves_d;
    retire_error_q <= retire_error_d;
  end

  // Window space: a pick needs a slot at the next edge, when the sector picked at the last edge has
  // taken one and a done slot, if any, has retired. DESC and ERROR picks are counted too, because their
  // kind is only known from the macro output.
  assign slot_free = ~slot_valid_q;

  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (int s = 0; s < WINDOW; s++) begin
      free_two = free_two | (free_one & slot_free[s]);
      free_one = free_one | slot_free[s];
    end
  end

  assign window_ready = pick_valid ? (free_two | (free_one & done_any)) : (free_one | done_any);

  // Lowest free or retiring slot takes the load
  assign slot_open = slot_free | retire_select;

  assign open_lowest = slot_open & (~slot_open + WINDOW'(1));
  assign load_slot = {WINDOW{window_load}} & open_lowest;

  // Slot state and age; a loaded slot is younger than every slot that stays
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= '0;
      slot_pending_q <= '0;
      older_q <= '0;
    end else begin
      slot_valid_q <= load_slot | (slot_valid_q & ~retire_select);
      for (int s = 0; s < WINDOW; s++) begin
        if (load_slot[s]) begin
          slot_pending_q[s] <= load_pending;
          older_q[s] <= slot_valid_q & ~retire_select;
        end else begin
          slot_pending_q[s] <= slot_pending_q[s] & ~sent_empty[s] & ~sent_granted[s];
          older_q[s] <= older_q[s] & ~load_slot;
        end
      end
    end
  end

  // Scratchpad write registers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      spad_wr_be[4*b +: 4] = {4{bank_valid_q[b]}};
      spad_wr_addr[12*b +: 12] = bank_address_q[b];
      spad_wr_data[32*b +: 32] = bank_data_q[b];
    end
  end

  assign release_valid = release_valid_q;
  assign release_tag = release_tag_q;
  assign error_valid = error_valid_q;
  assign error_bar_id = error_bar_id_q;
  assign retire_valid = retire_valid_q;
  assign retire_tag = retire_tag_q;
  assign retire_bar_id = retire_bar_id_q;
  assign retire_halves = retire_halves_q;
  assign retire_error = retire_error_q;

endmodule
