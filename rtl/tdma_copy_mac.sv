// Shift-and-add multiply-accumulate of the walker setup.
// A start loads a signed multiplier and a 48-bit multiplicand, and then each
// cycle adds the shifted multiplicand for one multiplier bit, modulo 2^48. The
// loop ends as soon as the bits left are all zeros or all ones. All ones means
// a negative multiplier, and its last step subtracts instead of adding.
module tdma_copy_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        accumulate,
  input  logic [47:0] initial_value,
  input  logic [33:0] multiplier,
  input  logic [47:0] multiplicand,
  output logic        busy,
  output logic [47:0] acc
);

  logic [33:0] multiplier_left;
  logic [47:0] shifted;
  logic        finished;
  logic        negative_end;
  logic        add_step;
  logic [47:0] addend;
  logic [47:0] sum;

  assign negative_end = &multiplier_left;
  assign finished = multiplier_left == 34'd0 || negative_end;
  assign add_step = negative_end || multiplier_left[0];

  // One adder serves both the add and the final subtract
  assign addend = negative_end ? ~shifted : shifted;
  assign sum = acc + addend + {47'd0, negative_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && finished) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplier_left <= multiplier;
      shifted <= multiplicand;
      if (!accumulate) begin
        acc <= initial_value;
      end
    end else if (busy) begin
      if (add_step) begin
        acc <= sum;
      end
      if (!finished) begin
        shifted <= shifted << 1;
        multiplier_left <= {multiplier_left[33], multiplier_left[33:1]};
      end
    end
  end

endmodule
