// Four-state check of the cluster: no control output is unknown once reset has acted
`timescale 1ns/1ps
module tdma_xprop_tb;

  localparam real CLK_PERIOD  = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  RESET_CYCLES = 12;
  localparam int  RESET_ACTED  = 8;
  localparam int  HRESET_CYCLES = 3;
  localparam int  HRESET_ACTED  = 2;
  localparam int  RUN_CYCLES  = 700;
  localparam int  RET_DEPTH   = 6;
  localparam int  LATENCY     = 14;

  // Descriptor lines and the one sector that returns with its error flag
  localparam logic [47:0] DESC_A_LINE = 48'h0000_0000_8000;
  localparam logic [47:0] DESC_B_LINE = 48'h0000_0000_8080;
  localparam logic [47:0] BASE_A      = 48'h0000_0010_0000;
  localparam logic [47:0] BASE_B      = 48'h0000_0020_0000;
  localparam logic [47:0] FAIL_SECTOR = 48'h0000_0010_1EA0;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Core side
  logic         cmd_valid [4];
  logic [207:0] cmd_data [4];
  logic         cmd_ready [4];
  logic [31:0]  spad_wr_be [4];
  logic [95:0]  spad_wr_addr [4];
  logic [255:0] spad_wr_data [4];
  logic [7:0]   spad_grant [4];
  logic         bar_valid [4];
  logic [3:0]   bar_id [4];
  logic [15:0]  bar_bytes [4];
  logic         bar_error [4];

  // Network side
  logic         net_req_valid;
  logic [79:0]  net_req_data;
  logic         net_req_credit;
  logic         net_ret_valid [2];
  logic [275:0] net_ret_data [2];
  logic         net_ret_credit [2];

  // AHB-Lite and scan
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tdma_cluster dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core0_cmd_valid    (cmd_valid[0]),
    .core0_cmd_data     (cmd_data[0]),
    .core0_cmd_ready    (cmd_ready[0]),
    .core0_spad_wr_be   (spad_wr_be[0]),
    .core0_spad_wr_addr (spad_wr_addr[0]),
    .core0_spad_wr_data (spad_wr_data[0]),
    .core0_spad_grant   (spad_grant[0]),
    .core0_bar_valid    (bar_valid[0]),
    .core0_bar_id       (bar_id[0]),
    .core0_bar_bytes    (bar_bytes[0]),
    .core0_bar_error    (bar_error[0]),
    .core1_cmd_valid    (cmd_valid[1]),
    .core1_cmd_data     (cmd_data[1]),
    .core1_cmd_ready    (cmd_ready[1]),
    .core1_spad_wr_be   (spad_wr_be[1]),
    .core1_spad_wr_addr (spad_wr_addr[1]),
    .core1_spad_wr_data (spad_wr_data[1]),
    .core1_spad_grant   (spad_grant[1]),
    .core1_bar_valid    (bar_valid[1]),
    .core1_bar_id       (bar_id[1]),
    .core1_bar_bytes    (bar_bytes[1]),
    .core1_bar_error    (bar_error[1]),
    .core2_cmd_valid    (cmd_valid[2]),
    .core2_cmd_data     (cmd_data[2]),
    .core2_cmd_ready    (cmd_ready[2]),
    .core2_spad_wr_be   (spad_wr_be[2]),
    .core2_spad_wr_addr (spad_wr_addr[2]),
    .core2_spad_wr_data (spad_wr_data[2]),
    .core2_spad_grant   (spad_grant[2]),
    .core2_bar_valid    (bar_valid[2]),
    .core2_bar_id       (bar_id[2]),
    .core2_bar_bytes    (bar_bytes[2]),
    .core2_bar_error    (bar_error[2]),
    .core3_cmd_valid    (cmd_valid[3]),
    .core3_cmd_data     (cmd_data[3]),
    .core3_cmd_ready    (cmd_ready[3]),
    .core3_spad_wr_be   (spad_wr_be[3]),
    .core3_spad_wr_addr (spad_wr_addr[3]),
    .core3_spad_wr_data (spad_wr_data[3]),
    .core3_spad_grant   (spad_grant[3]),
    .core3_bar_valid    (bar_valid[3]),
    .core3_bar_id       (bar_id[3]),
    .core3_bar_bytes    (bar_bytes[3]),
    .core3_bar_error    (bar_error[3]),
    .net_req_valid      (net_req_valid),
    .net_req_data       (net_req_data),
    .net_req_credit     (net_req_credit),
    .net_ret0_valid     (net_ret_valid[0]),
    .net_ret0_data      (net_ret_data[0]),
    .net_ret0_credit    (net_ret_credit[0]),
    .net_ret1_valid     (net_ret_valid[1]),
    .net_ret1_data      (net_ret_data[1]),
    .net_ret1_credit    (net_ret_credit[1]),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hmastlock      (ahb_hmastlock),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  int cycle = 0;
  int hcycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Descriptors

  function automatic logic [1023:0] descriptor(
    logic [47:0] base, int rank, int esize, int swizzle,
    int dim0, int dim1, int dim2, logic [47:0] stride1, logic [47:0] stride2,
    int box0, int box1, int box2);
    logic [255:0] row [4];
    row[0] = '0;
    row[1] = '0;
    row[2] = '0;
    row[3] = '0;
    row[0][47:0]   = base;
    row[0][50:48]  = rank;
    row[0][52:51]  = esize;
    row[0][56:55]  = swizzle;
    row[0][95:64]  = dim0;
    row[0][127:96] = dim1;
    row[0][159:128] = dim2;
    row[0][191:160] = 1;
    row[0][223:192] = 1;
    row[1][47:0]   = stride1;
    row[1][111:64] = stride2;
    row[2][8:0]    = box0;
    row[2][24:16]  = box1;
    row[2][40:32]  = box2;
    row[2][56:48]  = 1;
    row[2][72:64]  = 1;
    return {row[3], row[2], row[1], row[0]};
  endfunction

  // Row-major, 2-byte elements, 32-byte swizzle: 8 rows of 64 bytes from row
  // 60 of a 64-row tensor, so the last four rows are zero-filled.
  localparam logic [1023:0] DESC_A = descriptor(BASE_A, 2, 1, 1, 64, 64, 1, 128, 0, 32, 8, 1);

  // Three dimensions, 4-byte elements, 128-byte swizzle: 2 x 2 rows of 128 bytes
  localparam logic [1023:0] DESC_B = descriptor(BASE_B, 3, 2, 3, 32, 16, 4, 128, 2048, 32, 2, 2);

  function automatic logic [207:0] load_desc(int slot, logic [47:0] line);
    logic [207:0] command;
    command = '0;
    command[1:0]   = 2'd1;
    command[5:2]   = slot;
    command[79:32] = line;
    return command;
  endfunction

  function automatic logic [207:0] copy(int slot, int barrier, int dest, int chunk,
                                        int coord0, int coord1, int coord2);
    logic [207:0] command;
    command = '0;
    command[1:0]     = 2'd0;
    command[5:2]     = slot;
    command[9:6]     = barrier;
    command[13:10]   = dest;
    command[26:14]   = chunk;
    command[63:32]   = coord0;
    command[95:64]   = coord1;
    command[127:96]  = coord2;
    return command;
  endfunction

  // Command streams, one per core
  logic [207:0] commands [4][$];

  initial begin
    commands[0].push_back(load_desc(0, DESC_A_LINE));
    commands[0].push_back(copy(0, 1, 0, 64, 16, 60, 0));
    commands[1].push_back(load_desc(3, DESC_B_LINE));
    commands[1].push_back(copy(3, 2, 4'b1111, 512, 0, 6, 1));
    commands[2].push_back(copy(9, 5, 0, 0, 0, 0, 0));
  end

  // Commands are driven on the clock edge, with X data while valid is low
  for (genvar k = 0; k < 4; k++) begin : g_core
    always @(posedge clk) begin
      if (!rst_n || cycle < RESET_CYCLES + 10) begin
        cmd_valid[k] <= 1'b0;
        cmd_data[k] <= 'x;
      end else begin
        if (cmd_valid[k] && cmd_ready[k])
          void'(commands[k].pop_front());
        if (commands[k].size() > 0) begin
          cmd_valid[k] <= 1'b1;
          cmd_data[k] <= commands[k][0];
        end else begin
          cmd_valid[k] <= 1'b0;
          cmd_data[k] <= 'x;
        end
      end
    end

    // Grants are withheld one cycle in five and are X for banks that present no word
    always_comb begin
      for (int bank = 0; bank < 8; bank++)
        if (spad_wr_be[k][4*bank +: 4] == 4'b0)
          spad_grant[k][bank] = 1'bx;
        else
          spad_grant[k][bank] = (cycle + bank + k) % 5 != 0;
    end
  end

  // Barrier totals
  int bar_total [4][16];
  int bar_failed [4][16];

  initial begin
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 16; b++) begin
        bar_total[k][b] = 0;
        bar_failed[k][b] = 0;
      end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (rst_n && bar_valid[k] === 1'b1) begin
        if ($isunknown({bar_id[k], bar_bytes[k]}))
          fail($sformatf("core%0d barrier update with unknown id or bytes", k));
        else begin
          bar_total[k][bar_id[k]] += bar_bytes[k];
          if (bar_error[k])
            bar_failed[k][bar_id[k]]++;
        end
      end
  end

  // Network responder

  typedef struct {
    int          ready;
    logic [47:0] address;
    logic [3:0]  dest;
    logic [6:0]  tag;
  } response_t;

  response_t pending [$];
  int req_credits_owed = 0;
  int ret_credits [2] = '{RET_DEPTH, RET_DEPTH};
  int requests = 0;
  int sectors_sent = 0;

  function automatic logic [255:0] sector_data(logic [47:0] address);
    if (address[47:7] == DESC_A_LINE[47:7])
      return DESC_A[256 * address[6:5] +: 256];
    if (address[47:7] == DESC_B_LINE[47:7])
      return DESC_B[256 * address[6:5] +: 256];
    return {8{address[31:0] ^ 32'h5A5A_0000}};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      req_credits_owed = 0;
      ret_credits = '{RET_DEPTH, RET_DEPTH};
      net_req_credit <= 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        net_ret_valid[channel] <= 1'b0;
        net_ret_data[channel] <= 'x;
      end
    end else begin
      if (net_req_valid) begin
        requests++;
        req_credits_owed++;
        for (int s = 0; s < 4; s++)
          if (net_req_data[41 + s]) begin
            response_t response;
            response.ready   = cycle + LATENCY + 3 * s + requests % 3;
            response.address = {net_req_data[40:0], s[1:0], 5'b0};
            response.dest    = net_req_data[48:45];
            response.tag     = net_req_data[49 + 7 * s +: 7];
            pending.push_back(response);
          end
      end

      for (int channel = 0; channel < 2; channel++)
        if (net_ret_credit[channel])
          ret_credits[channel]++;

      net_req_credit <= req_credits_owed > 0;
      if (req_credits_owed > 0)
        req_credits_owed--;

      for (int channel = 0; channel < 2; channel++) begin
        int pick;
        pick = -1;
        foreach (pending[i])
          if (pick < 0 && pending[i].ready <= cycle)
            pick = i;
        if (pick >= 0 && ret_credits[channel] > 0) begin
          logic [275:0] frame;
          frame = 'x;
          frame[259:256] = pending[pick].dest;
          frame[266:260] = pending[pick].tag;
          frame[267]     = pending[pick].address == FAIL_SECTOR;
          if (!frame[267])
            frame[255:0] = sector_data(pending[pick].address);
          net_ret_valid[channel] <= 1'b1;
          net_ret_data[channel] <= frame;
          ret_credits[channel]--;
          sectors_sent++;
          pending.delete(pick);
        end else begin
          net_ret_valid[channel] <= 1'b0;
          net_ret_data[channel] <= 'x;
        end
      end
    end
  end

  // AHB-Lite master: one transfer at a time, with X on every address-phase
  // signal while idle and on the write data outside a write data phase
  typedef struct {
    logic        write;
    logic [11:0] offset;
    logic [31:0] wdata;
    logic        compare;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t transfers [$];
  transfer_t current;
  logic      data_phase = 0;
  int        transfers_done = 0;

  assign ahb_hready = ahb_hreadyout;

  initial begin
    transfers.push_back('{1'b0, 12'h000, 32'h0, 1'b1, 32'h5444_4D41});
    transfers.push_back('{1'b1, 12'h00C, 32'hCAFE_0123, 1'b0, 32'h0});
    transfers.push_back('{1'b0, 12'h00C, 32'h0, 1'b1, 32'hCAFE_0123});
    transfers.push_back('{1'b0, 12'h040, 32'h0, 1'b0, 32'h0});
    transfers.push_back('{1'b0, 12'h004, 32'h0, 1'b0, 32'h0});
  end

  task automatic bus_idle();
    ahb_hsel      <= 1'b0;
    ahb_htrans    <= 2'b00;
    ahb_haddr     <= 'x;
    ahb_hwrite    <= 1'bx;
    ahb_hsize     <= 'x;
    ahb_hburst    <= 'x;
    ahb_hprot     <= 'x;
    ahb_hmastlock <= 1'bx;
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_idle();
      ahb_hwdata <= 'x;
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      if (data_phase) begin
        transfers_done++;
        if (current.compare && ahb_hresp === 1'b0 && ahb_hrdata !== current.rdata)
          fail($sformatf("AHB-Lite read of 0x%03h gave %h", current.offset, ahb_hrdata));
      end

      if (ahb_hsel && ahb_htrans[1] && ahb_hwrite === 1'b1)
        ahb_hwdata <= current.wdata;
      else
        ahb_hwdata <= 'x;

      data_phase <= ahb_hsel && ahb_htrans[1];

      if (!data_phase && !ahb_hsel && transfers.size() > 0 && cycle > RESET_CYCLES + 40 && hcycle % 4 == 0) begin
        current = transfers.pop_front();
        ahb_hsel      <= 1'b1;
        ahb_htrans    <= 2'b10;
        ahb_haddr     <= {20'bx, current.offset[11:2], 2'bx};
        ahb_hwrite    <= current.write;
        ahb_hsize     <= 3'b010;
        ahb_hburst    <= 3'b000;
        ahb_hprot     <= 4'b0011;
        ahb_hmastlock <= 1'b0;
      end else begin
        bus_idle();
      end
    end
  end

  // Unknown control outputs

  function automatic logic [255:0] qualified(logic [255:0] data, logic valid);
    return valid === 1'b1 ? data : '0;
  endfunction

  always @(posedge clk) begin
    if (cycle >= RESET_ACTED) begin
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(cmd_ready[k]))
          fail($sformatf("core%0d_cmd_ready is %b", k, cmd_ready[k]));
        if ($isunknown(spad_wr_be[k]))
          fail($sformatf("core%0d_spad_wr_be is %h", k, spad_wr_be[k]));
        if ($isunknown(bar_valid[k]))
          fail($sformatf("core%0d_bar_valid is %b", k, bar_valid[k]));
        if ($isunknown(bar_error[k]))
          fail($sformatf("core%0d_bar_error is %b", k, bar_error[k]));
        for (int bank = 0; bank < 8; bank++)
          if (spad_wr_be[k][4*bank +: 4] != 4'b0
              && $isunknown({spad_wr_addr[k][12*bank +: 12], spad_wr_data[k][32*bank +: 32]}))
            fail($sformatf("core%0d bank %0d presents a word with unknown address or data", k, bank));
      end

      if ($isunknown(net_req_valid))
        fail($sformatf("net_req_valid is %b", net_req_valid));
      if ($isunknown(qualified(net_req_data[48:0], net_req_valid)))
        fail($sformatf("net_req_data line, sectors or dest unknown: %h", net_req_data));
      for (int s = 0; s < 4; s++)
        if (net_req_valid === 1'b1 && net_req_data[41 + s] === 1'b1 && $isunknown(net_req_data[49 + 7 * s +: 7]))
          fail($sformatf("net_req_data tag of sector %0d unknown", s));
      for (int channel = 0; channel < 2; channel++)
        if ($isunknown(net_ret_credit[channel]))
          fail($sformatf("net_ret%0d_credit is %b", channel, net_ret_credit[channel]));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %h", scan_out));
    end

    // The listed outputs are 0 while the clk domain is in reset
    if (cycle >= RESET_ACTED && cycle < RESET_CYCLES)
      for (int k = 0; k < 4; k++)
        if (cmd_ready[k] !== 1'b0 || spad_wr_be[k] !== '0 || bar_valid[k] !== 1'b0)
          fail($sformatf("core%0d output not 0 in reset", k));
  end

  always @(posedge hclk) begin
    if (hcycle >= HRESET_ACTED) begin
      if ($isunknown(ahb_hreadyout))
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && !current.write
          && $isunknown(ahb_hrdata))
        fail($sformatf("ahb_hrdata is %h at the end of a read", ahb_hrdata));
    end
  end

  // Reset, traffic and the verdict

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    net_req_credit = 1'b0;
    net_ret_valid = '{1'b0, 1'b0};
    net_ret_data = '{'x, 'x};
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 'x;
    for (int k = 0; k < 4; k++) begin
      cmd_valid[k] = 1'b0;
      cmd_data[k] = 'x;
    end

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);

    if (bar_total[0][1] != 512)
      fail($sformatf("core0 barrier 1 counted %0d bytes, not 512", bar_total[0][1]));
    if (bar_failed[0][1] == 0)
      fail("core0 barrier 1 saw no update with bar_error for the failed sector");
    for (int k = 0; k < 4; k++)
      if (bar_total[k][2] != 512)
        fail($sformatf("core%0d barrier 2 counted %0d bytes, not 512", k, bar_total[k][2]));
    if (bar_failed[2][5] != 1 || bar_total[2][5] != 0)
      fail("core2 barrier 5 did not get one error update for the copy that cannot run");
    if (pending.size() != 0)
      fail($sformatf("%0d sectors still pending at the end", pending.size()));
    if (transfers_done != 5)
      fail($sformatf("%0d of 5 AHB-Lite transfers completed", transfers_done));

    $display("requests %0d, sectors returned %0d, AHB-Lite transfers %0d",
             requests, sectors_sent, transfers_done);
    if (errors == 0)
      $display("XPROP PASS after %0d clk cycles", cycle);
    else
      $error("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
