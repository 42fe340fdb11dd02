// Command intake of the copy partition.
// Commands land in a two-entry queue straight from the port and leave it in
// order. The head is decoded and handed to the walker setup once the setup is
// idle and the head's slot is not filling. A load marks its slot as filling in
// the same cycle, and a copy of a slot that is not valid leaves as a copy that
// cannot run.
module tdma_copy_intake
  import tdma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic [207:0] cmd_data,
  output logic         cmd_ready,
  input  logic [15:0]  slot_filling,
  input  logic [15:0]  slot_valid,
  input  logic         setup_ready,
  output logic         dispatch_valid,
  output logic [1:0]   dispatch_kind,
  output logic [207:0] dispatch_cmd,
  output logic         fill_start
);

  logic         push;
  logic         pop;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clk;
  logic [207:0] entry0;
  logic [207:0] entry1;
  logic [207:0] head;
  logic         head_valid;
  logic [1:0]   head_op;
  logic [3:0]   head_slot;
  logic         head_copy;
  logic         head_load;

  // Queue entries
  assign push = cmd_valid && cmd_ready;
  assign entry_load[0] = push && !write_pointer;
  assign entry_load[1] = push && write_pointer;

  tdma_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (entry_load[0]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[0])
  );

  tdma_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (entry_load[1]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= cmd_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= cmd_data;
  end

  // Head decode
  assign head = read_pointer ? entry1 : entry0;
  assign head_valid = entry_valid[read_pointer];
  assign head_op = head[1:0];
  assign head_slot = head[5:2];
  assign head_copy = head_op == OP_COPY;
  assign head_load = head_op == OP_LOAD_DESC;

  // Dispatch
  always_comb begin
    dispatch_valid = head_valid && setup_ready;
    if ((head_copy || head_load) && slot_filling[head_slot]) begin
      dispatch_valid = 1'b0;
    end
  end

  always_comb begin
    if (head_load) begin
      dispatch_kind = KIND_DESC;
    end else if (head_copy && slot_valid[head_slot]) begin
      dispatch_kind = KIND_DATA;
    end else begin
      dispatch_kind = KIND_ERROR;
    end
  end

  assign dispatch_cmd = head;
  assign fill_start = dispatch_valid && head_load;
  assign pop = dispatch_valid;

  // Occupancy and ready
  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      cmd_ready <= !(&entry_valid_next);
    end
  end

endmodule
