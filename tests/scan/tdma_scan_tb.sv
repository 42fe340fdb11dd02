// Scan shift through every chain of a stitched partition or cluster netlist
`timescale 1ns/1ps
module tdma_scan_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  PATTERN_BITS = 256;

  logic clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`ifdef SCAN_CLUSTER
  tdma_cluster dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (clk),
    .hresetn         (1'b1),
    .core0_cmd_valid (1'b0),
    .core0_cmd_data  ('0),
    .core0_spad_grant ('0),
    .core1_cmd_valid (1'b0),
    .core1_cmd_data  ('0),
    .core1_spad_grant ('0),
    .core2_cmd_valid (1'b0),
    .core2_cmd_data  ('0),
    .core2_spad_grant ('0),
    .core3_cmd_valid (1'b0),
    .core3_cmd_data  ('0),
    .core3_spad_grant ('0),
    .net_req_credit  (1'b0),
    .net_ret0_valid  (1'b0),
    .net_ret0_data   ('0),
    .net_ret1_valid  (1'b0),
    .net_ret1_data   ('0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hmastlock   (1'b0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  tdma_copy dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cmd_valid       (1'b0),
    .cmd_data        ('0),
    .spad_grant      ('0),
    .spine_sec_ready (1'b0),
    .spine_trk_valid (1'b0),
    .spine_trk_tag   ('0),
    .spine_trk_entry ('0),
    .spine_ret_valid (1'b0),
    .spine_ret_tag   ('0),
    .spine_ret_error (1'b0),
    .spine_ret_data  ('0)
  );
`endif

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", text);
  endtask

  // Expected figures from the netlist and the chain list
  int max_length;
  int scan_flops;
  int expected_length [CHAINS];

  // Shift history: the bit driven into each chain in every cycle
  bit history [CHAINS][$];
  int shifted = 0;

  task automatic shift(logic [CHAINS-1:0] bits);
    @(negedge clk);
    scan_in = bits;
    for (int c = 0; c < CHAINS; c++)
      history[c].push_back(bits[c]);
    shifted++;
  endtask

  // Per-chain sequences, so that crossed chains differ
  logic [15:0] lfsr [CHAINS];

  function automatic bit pattern_bit(int chain, int index);
    case (index / 64)
      0: return index % 2;
      1: return (index / 2) % 2;
      2: return index % 64 != 63 - chain % 64;
      default: begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        return lfsr[chain][0];
      end
    endcase
  endfunction

  int length [CHAINS];
  logic polarity [CHAINS];
  int start;
  int total;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = -1;
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      scan_flops = -1;
    for (int c = 0; c < CHAINS; c++)
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected_length[c]))
        expected_length[c] = -1;
    if (max_length <= 0 || scan_flops <= 0) begin
      $error("SCAN FAIL: +max_length and +scan_flops are needed");
      $finish;
    end

    // Outputs are gated off outside test mode
    scan_en = 1'b1;
    repeat (4) shift('1);
    if (scan_out !== '0)
      fail($sformatf("scan_out is %b with test_mode 0", scan_out));

    // Flush with zeros, then every output must be known
    test_mode = 1'b1;
    for (int c = 0; c < CHAINS; c++)
      history[c].delete();
    shifted = 0;
    repeat (max_length + 2) shift('0);
    for (int c = 0; c < CHAINS; c++) begin
      polarity[c] = scan_out[c];
      if ($isunknown(scan_out[c]))
        fail($sformatf("chain %0d reads %b after %0d zeros", c, scan_out[c], max_length + 2));
    end

    // One 1 into every chain, and the cycles until it leaves give the length
    for (int c = 0; c < CHAINS; c++)
      length[c] = -1;
    start = shifted;
    shift('1);
    while (shifted - start <= max_length + 1) begin
      for (int c = 0; c < CHAINS; c++)
        if (length[c] < 0 && scan_out[c] !== polarity[c])
          length[c] = shifted - 1 - start;
      shift('0);
    end

    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %0d, polarity %0d", c, length[c], polarity[c]);
      if (length[c] < 1)
        fail($sformatf("chain %0d passes no bit from scan_in to scan_out", c));
      else begin
        total += length[c];
        if (polarity[c] !== 1'(length[c] % 2))
          fail($sformatf("chain %0d of %0d flops reads %b after zeros", c, length[c], polarity[c]));
        if (expected_length[c] >= 0 && length[c] != expected_length[c])
          fail($sformatf("chain %0d is %0d flops long, the chain list says %0d", c, length[c], expected_length[c]));
      end
    end
    if (total != scan_flops)
      fail($sformatf("chains hold %0d flops, the netlist has %0d", total, scan_flops));

    // Patterns, checked at scan_out exactly a chain length later
    if (errors == 0) begin
      for (int c = 0; c < CHAINS; c++)
        lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1F35);
      start = shifted;
      while (shifted - start < PATTERN_BITS + max_length) begin
        logic [CHAINS-1:0] bits;
        for (int c = 0; c < CHAINS; c++) begin
          int position;
          position = shifted - 1 - length[c];
          if (scan_out[c] !== (history[c][position] ^ polarity[c]))
            fail($sformatf("chain %0d: bit %0d reads %b where %b is due", c, position, scan_out[c],
                           history[c][position] ^ polarity[c]));
          bits[c] = pattern_bit(c, shifted - start);
        end
        shift(bits);
      end
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, shifted);
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
