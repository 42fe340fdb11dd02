// Configuration registers in the clk domain
module tdma_spine_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [9:0]  offset,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,

  input  logic [2:0]  part_err [4],
  input  logic [1:0]  ret_accepted
);

  localparam logic [31:0] ID_VALUE = 32'h5444_4D41;

  localparam logic [9:0] OFFSET_ID      = 10'h000;
  localparam logic [9:0] OFFSET_STATUS  = 10'h001;
  localparam logic [9:0] OFFSET_SECTORS = 10'h002;
  localparam logic [9:0] OFFSET_SCRATCH = 10'h003;

  logic [11:0] status;
  logic [11:0] status_set;
  logic [11:0] status_clear;
  logic [31:0] status_word;
  logic [31:0] sectors;
  logic [31:0] scratch;
  logic [2:0]  part_err_q [4];

  // Error events, registered as they come from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        part_err_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        part_err_q[k] <= part_err[k];
      end
    end
  end

  // STATUS: an event in the cycle of the write keeps its bit set
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      status_set[3*k +: 3] = part_err_q[k];
      status_clear[3*k +: 3] = {wdata[4*k+2], wdata[4*k+1], wdata[4*k]};
      status_word[4*k +: 4] = {1'b0, status[3*k +: 3]};
    end
    status_word[31:16] = '0;
    if (!(access && write && offset == OFFSET_STATUS)) begin
      status_clear = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // SECTORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sectors <= '0;
    end else begin
      sectors <= sectors + 32'(ret_accepted[0]) + 32'(ret_accepted[1]);
    end
  end

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access && write && offset == OFFSET_SCRATCH) begin
      scratch <= wdata;
    end
  end

  // Read and decode
  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (offset)
      OFFSET_ID:      rdata = ID_VALUE;
      OFFSET_STATUS:  rdata = status_word;
      OFFSET_SECTORS: rdata = sectors;
      OFFSET_SCRATCH: rdata = scratch;
      default:        error = 1'b1;
    endcase
  end

endmodule
