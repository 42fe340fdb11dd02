// AHB-Lite slave and its crossing into the clk domain
//
// The hclk half takes a transfer, holds its offset, write flag and write data,
// and raises a request; the clk half synchronizes it, does the register access
// (or flags an error while the clk domain is in reset), holds the read data and
// the error flag, and raises an acknowledge. The hclk half then ends the data
// phase with OKAY or a two-cycle ERROR and lowers the request, and the clk half
// lowers the acknowledge. Both halves are reset by hresetn only, the clk half
// through its synchronized copy.
module tdma_spine_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        clk,
  input  logic        bus_rst_n,
  input  logic        spine_rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_offset,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t  state;
  logic        accept;
  logic        request;
  logic        ack_sync;
  logic        done;
  logic [9:0]  held_offset;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        req_sync;
  logic        ack;
  logic        held_error;
  logic [31:0] held_rdata;

  // hclk half

  assign accept = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hreadyout;
  assign done = state == BUS_WAIT && request && ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= BUS_IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        BUS_IDLE,
        BUS_ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            state <= BUS_DATA;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= BUS_IDLE;
          end
        end
        BUS_DATA: begin
          state <= BUS_WAIT;
          request <= !ack_sync;
        end
        BUS_WAIT: begin
          if (!request && !ack_sync) begin
            request <= 1'b1;
          end else if (done) begin
            request <= 1'b0;
            if (held_error) begin
              state <= BUS_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= BUS_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end
        BUS_ERROR: begin
          state <= BUS_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Held transfer, without reset. Nothing loads while hresetn is low, so a write
  // that the clk half has already seen completes with the values it was given.
  always_ff @(posedge hclk) begin
    if (hresetn && accept) begin
      held_offset <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && state == BUS_DATA) begin
      held_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (done) begin
      ahb_hrdata <= held_rdata;
    end
  end

  tdma_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // clk half

  tdma_sync u_req_sync (
    .clk   (clk),
    .rst_n (bus_rst_n),
    .d     (request),
    .q     (req_sync)
  );

  assign reg_access = bus_rst_n && spine_rst_n && req_sync && !ack;
  assign reg_write = held_write;
  assign reg_offset = held_offset;
  assign reg_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      ack <= 1'b0;
      held_error <= 1'b0;
      held_rdata <= '0;
    end else if (req_sync && !ack) begin
      ack <= 1'b1;
      held_error <= !spine_rst_n || reg_error;
      held_rdata <= reg_rdata;
    end else if (!req_sync && ack) begin
      ack <= 1'b0;
    end
  end

endmodule
