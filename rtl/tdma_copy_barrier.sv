// Barrier update: per-barrier byte counts and error flags, sent one update per cycle
// Retired slots add their halves (16 bytes each) and error flag to their barrier. Each cycle one barrier
// with a count or a flag is sent round robin and cleared, unless an ERROR entry is waiting, which goes
// first as an update of its own with no bytes.
module tdma_copy_barrier
  import tdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   retire_valid,
  input  logic [BAR_ID_W-1:0]    retire_bar_id,
  input  logic [1:0]             retire_halves,
  input  logic                   retire_error,

  input  logic                   error_valid,
  input  logic [BAR_ID_W-1:0]    error_bar_id,

  output logic                   bar_valid,
  output logic [BAR_ID_W-1:0]    bar_id,
  output logic [BAR_BYTES_W-1:0] bar_bytes,
  output logic                   bar_error
);

  localparam int BARRIERS = 16;

  // Counts are kept in 16-byte halves
  logic [BARRIERS-1:0][BAR_BYTES_W-5:0] count_q;
  logic [BARRIERS-1:0]                  flag_q;
  logic [BARRIERS-1:0]                  pending;
  logic [BARRIERS-1:0]                  grant;
  logic [BARRIERS-1:0]                  sent;
  logic [BAR_ID_W-1:0]                  grant_index;
  logic                                 grant_any;
  logic [BAR_BYTES_W-5:0]               grant_count;
  logic                                 grant_flag;

  logic                                 bar_valid_q;
  logic [BAR_ID_W-1:0]                  bar_id_q;
  logic [BAR_BYTES_W-1:0]               bar_bytes_q;
  logic                                 bar_error_q;

  always_comb begin
    for (int i = 0; i < BARRIERS; i++) begin
      pending[i] = (|count_q[i]) | flag_q[i];
    end
  end

  tdma_copy_rr #(
    .WIDTH (BARRIERS)
  ) u_pick (
    .clk     (clk),
    .reset_n (reset_n),
    .request (pending),
    .advance (!error_valid),
    .grant   (grant),
    .index   (grant_index),
    .any     (grant_any)
  );

  assign sent = grant & {BARRIERS{!error_valid}};

  always_comb begin
    grant_count = '0;
    grant_flag = 1'b0;
    for (int i = 0; i < BARRIERS; i++) begin
      grant_count = grant_count | ({(BAR_BYTES_W-4){grant[i]}} & count_q[i]);
      grant_flag = grant_flag | (grant[i] & flag_q[i]);
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      flag_q <= '0;
    end else begin
      for (int i = 0; i < BARRIERS; i++) begin
        if (retire_valid && retire_bar_id == BAR_ID_W'(i)) begin
          count_q[i] <= (sent[i] ? '0 : count_q[i]) + (BAR_BYTES_W-4)'(retire_halves);
          flag_q[i] <= (flag_q[i] & ~sent[i]) | retire_error;
        end else if (sent[i]) begin
          count_q[i] <= '0;
          flag_q[i] <= 1'b0;
        end
      end
    end
  end

  // Update register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bar_valid_q <= 1'b0;
    end else begin
      bar_valid_q <= error_valid | grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      bar_id_q <= error_bar_id;
      bar_bytes_q <= '0;
      bar_error_q <= 1'b1;
    end else begin
      bar_id_q <= grant_index;
      bar_bytes_q <= {grant_count, 4'd0};
      bar_error_q <= grant_flag;
    end
  end

  assign bar_valid = bar_valid_q;
  assign bar_id = bar_id_q;
  assign bar_bytes = bar_bytes_q;
  assign bar_error = bar_error_q;

endmodule
