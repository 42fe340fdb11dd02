// Self-checking testbench of the copy engine cluster
`timescale 1ns/1ps

module tdma_tb;

  import tdma_tb_pkg::*;
  import tdma_ref_model_pkg::*;

  localparam bit [31:0] ID_VALUE       = 32'h54444D41;
  localparam bit [31:0] REG_ID         = 32'h000;
  localparam bit [31:0] REG_STATUS     = 32'h004;
  localparam bit [31:0] REG_SECTORS    = 32'h008;
  localparam bit [31:0] REG_SCRATCH    = 32'h00C;
  localparam longint    WATCHDOG_CYCLES = 100000;

  // Clocks
  realtime clk_half = 0.4715;
  logic    clk  = 0;
  logic    hclk = 0;
  logic    rst_n = 0;
  longint  cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // hclk starts at a phase of clk that depends on the seed
  initial begin
    int seed;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    #(0.01 * ((seed * 37) % 250));
    forever #1.25 hclk = ~hclk;
  end

  // Core ports
  logic         cmd_valid    [NUM_CORES];
  logic [207:0] cmd_data     [NUM_CORES];
  logic         cmd_ready    [NUM_CORES];
  logic [31:0]  spad_wr_be   [NUM_CORES];
  logic [95:0]  spad_wr_addr [NUM_CORES];
  logic [255:0] spad_wr_data [NUM_CORES];
  logic [7:0]   spad_grant   [NUM_CORES];
  logic         bar_valid    [NUM_CORES];
  logic [3:0]   bar_id       [NUM_CORES];
  logic [15:0]  bar_bytes    [NUM_CORES];
  logic         bar_error    [NUM_CORES];

  // Network ports
  logic         net_req_valid;
  logic [79:0]  net_req_data;
  logic         net_req_credit;
  logic         net_ret0_valid;
  logic [275:0] net_ret0_data;
  logic         net_ret0_credit;
  logic         net_ret1_valid;
  logic [275:0] net_ret1_data;
  logic         net_ret1_credit;

  // AHB-Lite and test ports
  logic        hresetn;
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
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  tdma_cluster dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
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
    .net_req_valid     (net_req_valid),
    .net_req_data      (net_req_data),
    .net_req_credit    (net_req_credit),
    .net_ret0_valid    (net_ret0_valid),
    .net_ret0_data     (net_ret0_data),
    .net_ret0_credit   (net_ret0_credit),
    .net_ret1_valid    (net_ret1_valid),
    .net_ret1_data     (net_ret1_data),
    .net_ret1_credit   (net_ret1_credit),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  for (genvar k = 0; k < NUM_CORES; k++) begin : g_core
    tdma_core_model u_core (
      .clk          (clk),
      .rst_n        (rst_n),
      .index        (k),
      .cmd_valid    (cmd_valid[k]),
      .cmd_data     (cmd_data[k]),
      .cmd_ready    (cmd_ready[k]),
      .spad_wr_be   (spad_wr_be[k]),
      .spad_wr_addr (spad_wr_addr[k]),
      .spad_wr_data (spad_wr_data[k]),
      .spad_grant   (spad_grant[k]),
      .bar_valid    (bar_valid[k]),
      .bar_id       (bar_id[k]),
      .bar_bytes    (bar_bytes[k]),
      .bar_error    (bar_error[k])
    );
  end

  tdma_net_model u_net (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (net_req_valid),
    .req_data    (net_req_data),
    .req_credit  (net_req_credit),
    .ret0_valid  (net_ret0_valid),
    .ret0_data   (net_ret0_data),
    .ret0_credit (net_ret0_credit),
    .ret1_valid  (net_ret1_valid),
    .ret1_data   (net_ret1_data),
    .ret1_credit (net_ret1_credit)
  );

  tdma_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  tdma_ref_model model;
  int            errors = 0;
  int            cores = NUM_CORES;    // loop bounds kept variable so the checks are not unrolled
  int            barriers = 16;
  string         test_name;
  longint        desc_next = 48'h00F0_0000_0000;
  int unsigned   spad_next [NUM_CORES];

  task automatic fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  //--------------------------------------------------------------------------
  // Port checks every clk cycle
  //--------------------------------------------------------------------------

  int  reset_low     = 0;
  int  since_release = 0;
  bit  core_up [NUM_CORES];
  bit  any_up;
  bit  started = 0;
  int  req_credits_seen;

  always @(posedge clk) begin
    bit quiet;
    cycle++;
    scan_in <= 20'($urandom);

    if ((started || reset_low > 6) && test_mode === 1'b0 && scan_out !== '0)
      fail($sformatf("scan_out %h with test_mode low", scan_out));

    if (!rst_n) begin
      reset_low++;
      since_release = 0;
      for (int k = 0; k < NUM_CORES; k++)
        core_up[k] = 0;
      any_up = 0;
    end else begin
      reset_low = 0;
      since_release++;
    end

    // Outputs that are held at 0 in reset and until the domain is out of it
    quiet = !rst_n && reset_low > 6;
    for (int k = 0; k < NUM_CORES; k++) begin
      if (quiet && cmd_ready[k] !== 1'b0)
        fail($sformatf("core %0d cmd_ready %b in reset", k, cmd_ready[k]));
      if ((quiet || (rst_n && !core_up[k] && started)) && (spad_wr_be[k] !== '0 || bar_valid[k] !== 1'b0))
        fail($sformatf("core %0d writes or barrier updates in reset", k));
      if (rst_n && started && !core_up[k] && since_release > 8)
        fail($sformatf("core %0d cmd_ready still low %0d cycles after reset", k, since_release));
    end
    if ((quiet || (rst_n && !any_up && started))
        && (net_req_valid !== 1'b0 || net_ret0_credit !== 1'b0 || net_ret1_credit !== 1'b0))
      fail("network request or credit in reset");

    if (rst_n)
      for (int k = 0; k < NUM_CORES; k++)
        if (cmd_ready[k] === 1'b1) begin
          core_up[k] = 1;
          any_up = 1;
        end

    // No unknown control outputs once the domain is up
    if (rst_n && started && any_up) begin
      if ($isunknown(net_req_valid) || $isunknown(net_ret0_credit) || $isunknown(net_ret1_credit))
        fail("unknown network control output");
      if (net_req_valid === 1'b1 && $isunknown(net_req_data))
        fail("unknown network request");
      for (int k = 0; k < NUM_CORES; k++) begin
        if ($isunknown(cmd_ready[k]) || $isunknown(spad_wr_be[k]) || $isunknown(bar_valid[k]))
          fail($sformatf("core %0d unknown control output", k));
        if (bar_valid[k] === 1'b1 && ($isunknown(bar_id[k]) || $isunknown(bar_bytes[k]) || $isunknown(bar_error[k])))
          fail($sformatf("core %0d unknown barrier update", k));
        for (int b = 0; b < 8; b++)
          if (spad_wr_be[k][4 * b +: 4] != 0
              && ($isunknown(spad_wr_addr[k][12 * b +: 12]) || $isunknown(spad_wr_data[k][32 * b +: 32])))
            fail($sformatf("core %0d bank %0d unknown write", k, b));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic longint unsigned new_desc_addr();
    longint unsigned addr;
    addr = desc_next;
    desc_next += 128;
    return addr;
  endfunction

  function automatic void push_command(int core, cmd_t c);
    core_commands[core].push_back(cmd_pack(c, $urandom));
  endfunction

  function automatic void load(int core, int slot, desc_t d);
    cmd_t c;
    longint unsigned addr;
    addr = new_desc_addr();
    desc_lines[addr >> 7] = desc_pack(d);
    model.load_desc(core, slot, addr);
    c = cmd_default();
    c.op = 1;
    c.slot = 4'(slot);
    c.desc_addr = addr;
    push_command(core, c);
  endfunction

  function automatic void issue(int core, cmd_t c);
    model.copy(core, c);
    push_command(core, c);
  endfunction

  function automatic cmd_t copy_cmd(int slot, int bar, int dest, int chunk,
                                    int c0 = 0, int c1 = 0, int c2 = 0, int c3 = 0, int c4 = 0);
    cmd_t c;
    c = cmd_default();
    c.slot = 4'(slot);
    c.bar_id = 4'(bar);
    c.dest = 4'(dest);
    c.spad_chunk = 13'(chunk);
    c.coord[0] = c0;
    c.coord[1] = c1;
    c.coord[2] = c2;
    c.coord[3] = c3;
    c.coord[4] = c4;
    return c;
  endfunction

  function automatic int unsigned box_bytes(desc_t d);
    int unsigned bytes;
    bytes = int'(d.box[0]) << d.esize;
    if (d.mode)
      return bytes * d.box[1];
    for (int i = 1; i < d.rank; i++)
      bytes *= d.box[i];
    return bytes;
  endfunction

  // Scratchpad space in whole 128-byte lines, so that swizzles of different copies never meet
  function automatic int take_chunk(bit [3:0] dests, int unsigned bytes, int unsigned skew = 0);
    int unsigned start;
    start = 0;
    for (int k = 0; k < NUM_CORES; k++)
      if (dests[k] && spad_next[k] > start)
        start = spad_next[k];
    start += skew * 16;
    for (int k = 0; k < NUM_CORES; k++)
      if (dests[k])
        spad_next[k] = ((start + bytes + 127) / 128) * 128;
    return int'((start / 16) % 8192);
  endfunction

  function automatic bit room(bit [3:0] dests, int unsigned bytes);
    for (int k = 0; k < NUM_CORES; k++)
      if (dests[k] && spad_next[k] + bytes + 256 > SPAD_BYTES)
        return 0;
    return 1;
  endfunction

  function automatic void reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      spad_next[k] = 0;
  endfunction

  // Every needed sector is requested at least once per copy; some phases need exactly once
  longint unsigned requested_mark = 0;
  longint unsigned needed_mark = 0;
  bit              phase_reset = 0;
  bit              exact_requests = 0;

  // A fill sends no barrier update, so the phase also waits for every needed sector's request
  function automatic bit all_done();
    for (int k = 0; k < cores; k++) begin
      if (core_commands[k].size() != 0 || cmd_valid[k])
        return 0;
      for (int b = 0; b < barriers; b++)
        if (core_bar_total[k][b] < model.bar_bytes[k][b]
            || core_bar_error_updates[k][b] < model.error_updates[k][b])
          return 0;
    end
    if (!phase_reset && u_net.sectors_requested - requested_mark < model.sectors_needed - needed_mark)
      return 0;
    return u_net.idle();
  endfunction

  // Wait for every command to be carried out, then for stragglers
  task automatic settle(int limit = 20000);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("copies not finished after %0d cycles", limit));
      for (int k = 0; k < cores; k++) begin
        if (core_commands[k].size() != 0)
          $display("  core %0d: %0d commands not taken", k, core_commands[k].size());
        for (int b = 0; b < barriers; b++)
          if (core_bar_total[k][b] != model.bar_bytes[k][b]
              || core_bar_error_updates[k][b] != model.error_updates[k][b])
            $display("  core %0d barrier %0d: %0d bytes of %0d, %0d error updates of %0d", k, b,
                     core_bar_total[k][b], model.bar_bytes[k][b],
                     core_bar_error_updates[k][b], model.error_updates[k][b]);
      end
      $display("  network: %0d sectors pending, %0d held", u_net.pending.size(), u_net.held_count());
      report();
    end
    clocks(64);
  endtask

  //--------------------------------------------------------------------------
  // Result checks
  //--------------------------------------------------------------------------

  task automatic check_results(string phase);
    int bad;
    for (int k = 0; k < cores; k++) begin
      bad = 0;
      for (int w = 0; w < SPAD_BYTES / 4; w++) begin
        bit expect_word;
        expect_word = model.touched[k][4 * w] | model.touched[k][4 * w + 1]
                    | model.touched[k][4 * w + 2] | model.touched[k][4 * w + 3];
        if (core_written[k][w] != expect_word) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("%s: core %0d byte %h %s", phase, k, w * 4,
                           expect_word ? "never written" : "written by no copy"));
        end else if (expect_word) begin
          for (int lane = 0; lane < 4; lane++)
            if (core_spad[k][4 * w + lane] != model.spad[k][4 * w + lane]) begin
              bad++;
              if (bad <= 5)
                fail($sformatf("%s: core %0d byte %h is %h, expected %h", phase, k, 4 * w + lane,
                               core_spad[k][4 * w + lane], model.spad[k][4 * w + lane]));
            end
        end
      end
      if (bad > 5)
        fail($sformatf("%s: core %0d has %0d wrong scratchpad words or bytes", phase, k, bad));
      if (core_word_writes[k] != model.words[k])
        fail($sformatf("%s: core %0d wrote %0d words, expected %0d", phase, k,
                       core_word_writes[k], model.words[k]));
      for (int b = 0; b < barriers; b++) begin
        if (core_bar_total[k][b] != model.bar_bytes[k][b])
          fail($sformatf("%s: core %0d barrier %0d counted %0d bytes, expected %0d", phase, k, b,
                         core_bar_total[k][b], model.bar_bytes[k][b]));
        if (core_bar_flag[k][b] != model.bar_error[k][b])
          fail($sformatf("%s: core %0d barrier %0d error flag %b, expected %b", phase, k, b,
                         core_bar_flag[k][b], model.bar_error[k][b]));
        if (core_bar_error_updates[k][b] != model.error_updates[k][b])
          fail($sformatf("%s: core %0d barrier %0d got %0d updates of a copy that cannot run, expected %0d",
                         phase, k, b, core_bar_error_updates[k][b], model.error_updates[k][b]));
      end
    end
  endtask

  task automatic ahb_write(bit [31:0] addr, bit [31:0] data, bit expect_error = 0);
    bit error;
    u_ahb.write(addr, data, error);
    if (error != expect_error)
      fail($sformatf("AHB write %h answered %s", addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(bit [31:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    u_ahb.read(addr, data, error);
    if (error != expect_error)
      fail($sformatf("AHB read %h answered %s", addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(bit [31:0] addr, bit [31:0] value);
    bit [31:0] data;
    ahb_read(addr, data);
    if (data != value)
      fail($sformatf("AHB read %h gave %h, expected %h", addr, data, value));
  endtask

  // SECTORS against the network's count, STATUS against the model, then clear STATUS
  task automatic check_registers(string phase);
    bit [31:0] data;
    ahb_read(REG_SECTORS, data);
    if (data != u_net.sectors_sent[31:0])
      fail($sformatf("%s: SECTORS %0d, network sent %0d", phase, data, u_net.sectors_sent));
    ahb_read(REG_STATUS, data);
    if (data != model.status)
      fail($sformatf("%s: STATUS %h, expected %h", phase, data, model.status));
    ahb_write(REG_STATUS, 0);
    ahb_expect(REG_STATUS, data);
    for (int bit_index = 0; bit_index < 32 && data != 0; bit_index++)
      if (data[bit_index]) begin
        data[bit_index] = 0;
        ahb_write(REG_STATUS, 32'h1 << bit_index);
        ahb_expect(REG_STATUS, data);
      end
    model.status = 0;
  endtask

  // All phases end through one checker process, which keeps the compiled bench small
  string check_phase;
  int    check_limit;
  event  check_start;
  event  check_done;

  task automatic check_requests(string phase);
    longint unsigned requested;
    longint unsigned needed;
    requested = u_net.sectors_requested - requested_mark;
    needed = model.sectors_needed - needed_mark;
    if (!phase_reset && requested < needed)
      fail($sformatf("%s: %0d sectors requested, at least %0d needed", phase, requested, needed));
    if (!phase_reset && exact_requests && requested != needed)
      fail($sformatf("%s: %0d sectors requested, each of %0d needed once", phase, requested, needed));
    requested_mark = u_net.sectors_requested;
    needed_mark = model.sectors_needed;
    phase_reset = 0;
    exact_requests = 0;
  endtask

  initial forever begin
    @(check_start);
    settle(check_limit);
    $display("%s: settled at cycle %0d", check_phase, cycle);
    check_requests(check_phase);
    check_results(check_phase);
    check_registers(check_phase);
    ->check_done;
  end

  task automatic finish_phase(string phase, int limit = 20000);
    check_phase = phase;
    check_limit = limit;
    ->check_start;
    @(check_done);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  function automatic void drop_commands();
    for (int k = 0; k < NUM_CORES; k++)
      core_commands[k].delete();
  endfunction

  // Assert rst_n at once for the given cycles; the model forgets everything in flight
  task automatic clk_reset(int low_cycles);
    phase_reset = 1;
    rst_n = 0;
    drop_commands();
    model.reset();
    clocks(low_cycles);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_up();
    int waited;
    waited = 0;
    while (!(core_up[0] && core_up[1] && core_up[2] && core_up[3]) && waited < 20) begin
      @(posedge clk);
      waited++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Descriptors
  //--------------------------------------------------------------------------

  longint unsigned tensor_next = 48'h0001_0000_0000;

  function automatic bit [47:0] new_base();
    bit [47:0] base;
    base = tensor_next;
    tensor_next += 48'h1_0000_0000;
    return base;
  endfunction

  function automatic desc_t tile_desc(int esize, int dim0, int dim1, int box0, int box1, int swizzle = 0);
    desc_t d;
    d = desc_default();
    d.base = new_base();
    d.esize = 2'(esize);
    d.rank = 2;
    d.dim[0] = dim0;
    d.dim[1] = dim1;
    d.box[0] = 9'(box0);
    d.box[1] = 9'(box1);
    d.stride[1] = 48'((((dim0 << esize) + 15) / 16) * 16);
    d.swizzle = 2'(swizzle);
    return d;
  endfunction

  // Strides in 16-byte units: short ones, or anywhere up to 16 MB
  function automatic bit [47:0] random_stride(int min_units);
    if (urange(0, 1) == 0)
      return 48'(urange(min_units, min_units + 128) * 16);
    return 48'(urange(min_units, 1 << 20) * 16);
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // Random descriptor of at most max_bytes, with noise in every field the design must ignore
  function automatic desc_t random_desc(int max_bytes, int force_kind = -1);
    desc_t d;
    int kind;
    int row;
    int rows;
    int rank;
    int pick;
    d = desc_default();
    d.base = new_base();
    d.esize = 2'($urandom_range(3));
    d.swizzle = 2'($urandom_range(3));
    d.tile_w = 4'($urandom);
    kind = (force_kind == 1) ? 9 : (force_kind == 2) ? 7 : (force_kind == 0) ? 0 : urange(0, 9);
    pick = urange(0, 7);
    row = (pick < 2) ? 16 : (pick < 4) ? 32 : (pick == 4) ? 64 : (pick == 5) ? 96 : (pick == 6) ? 128 : 256;
    if (row > max_bytes)
      row = 16;
    d.box[0] = 9'(row >> d.esize);
    if (d.box[0] == 0)
      d.box[0] = 2;
    d.dim[0] = (urange(0, 3) == 0) ? urange(1, int'(d.box[0]) + 20) : urange(int'(d.box[0]), int'(d.box[0]) * 2 + 8);
    for (int i = 1; i < 5; i++) begin
      d.dim[i] = $urandom;
      d.stride[i] = {$urandom, 16'($urandom)};
      d.box[i] = 9'($urandom);
    end
    rows = max_bytes / row;
    if (kind >= 8) begin
      // Im2col
      d.mode = 1;
      rank = urange(3, 4);
      d.rank = 3'(rank);
      d.dim[0] = urange(int'(d.box[0]), int'(d.box[0]) + 4);
      d.dim[1] = urange(2, 12);
      d.dim[2] = urange(2, 8);
      d.dim[3] = (rank == 4) ? urange(1, 3) : $urandom;
      d.stride[1] = random_stride(row / 16);
      d.stride[2] = random_stride(1);
      d.stride[3] = (rank == 4) ? random_stride(1) : d.stride[3];
      d.box[1] = 9'(urange(1, rows < 256 ? rows : 256));
      d.box[2] = 9'(urange(1, 256));
      d.box[3] = (rank == 4) ? 9'(urange(1, 256)) : d.box[3];
      d.lower_w = 8'(urange(-9, 3));
      d.lower_h = 8'(urange(-9, 3));
      d.upper_w = 8'(urange(-3, 9));
      d.upper_h = 8'(urange(-3, 9));
      if (int'(d.dim[1]) + $signed(d.upper_w) <= $signed(d.lower_w) + 1)
        d.upper_w = 8'(int'($signed(d.lower_w)) + 2 - int'(d.dim[1]));
      if (int'(d.dim[2]) + $signed(d.upper_h) <= $signed(d.lower_h) + 1)
        d.upper_h = 8'(int'($signed(d.lower_h)) + 2 - int'(d.dim[2]));
    end else begin
      rank = (kind >= 6) ? urange(2, 4) : urange(1, 5);
      d.rank = 3'(rank);
      for (int i = 1; i < rank; i++) begin
        int limit;
        limit = rows < 8 ? rows : 8;
        if (limit < 1)
          limit = 1;
        d.box[i] = 9'(urange(1, limit));
        rows = rows / int'(d.box[i]);
        d.dim[i] = (urange(0, 3) == 0) ? urange(1, int'(d.box[i]) + 4) : urange(int'(d.box[i]), int'(d.box[i]) + 6);
        // Now and then a size of 2^31 or more, which only the top bits make
        if (urange(0, 7) == 0)
          d.dim[i] = 32'h8000_0000 | 32'(urange(0, 3));
        d.stride[i] = random_stride(1);
      end
      if (kind >= 6) begin
        d.layout = 1;
        d.tile_w = 4'(urange(4, 12));
        d.base = d.base & ~48'hFFF;
        d.stride[1] = 48'(urange(1, 4) * 4096);
        for (int i = 2; i < rank; i++)
          d.stride[i] = random_stride(1) << 8;
      end
    end
    return d;
  endfunction

  // Command of a random place in the descriptor's tensor, bounds edges included
  function automatic cmd_t random_cmd(int core, desc_t d, int slot, bit [3:0] dest);
    cmd_t c;
    int step;
    int rank;
    c = cmd_default();
    c.slot = 4'(slot);
    c.bar_id = 4'($urandom);
    c.dest = dest;
    for (int i = 0; i < 5; i++)
      c.coord[i] = $urandom;
    c.offset_w = 8'($urandom);
    c.offset_h = 8'($urandom);
    step = 16 >> d.esize;
    if (step < 1)
      step = 1;
    // Mostly inside the tensor, sometimes across or beyond an edge
    if (urange(0, 2) == 0)
      c.coord[0] = urange(-2, (int'(d.dim[0]) / step) + 1) * step;
    else
      c.coord[0] = urange(0, (int'(d.dim[0]) - int'(d.box[0])) / step) * step;
    rank = d.rank;
    if (d.mode) begin
      int w_end;
      int h_end;
      w_end = int'(d.dim[1]) + $signed(d.upper_w);
      h_end = int'(d.dim[2]) + $signed(d.upper_h);
      c.coord[1] = urange($signed(d.lower_w), w_end - 1);
      c.coord[2] = urange($signed(d.lower_h), h_end - 1);
      c.coord[3] = (rank == 4) ? urange(0, int'(d.dim[3])) : $urandom;
      c.offset_w = 8'(urange(-2, 2));
      c.offset_h = 8'(urange(-2, 2));
    end else begin
      for (int i = 1; i < rank; i++)
        if (d.dim[i][31])
          c.coord[i] = urange(0, 40);
        else if (urange(0, 3) == 0)
          c.coord[i] = urange(-int'(d.box[i]), int'(d.dim[i]));
        else
          c.coord[i] = urange(0, int'(d.dim[i]) - int'(d.box[i]));
    end
    return c;
  endfunction

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // 64x64 BF16 tile, 128-byte rows, multicast from core 0 to all four cores
  task automatic test_workload();
    desc_t d;
    int cycles;
    int worst;
    d = tile_desc(1, 64, 64, 64, 64);
    load(0, 0, d);
    settle();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    issue(0, copy_cmd(0, 1, 4'hF, 0));
    exact_requests = 1;
    finish_phase("workload");
    worst = 0;
    for (int k = 0; k < NUM_CORES; k++) begin
      cycles = int'(core_last_write[k] - core_first_write[k] + 1);
      $display("core %0d: tile written in %0d cycles", k, cycles);
      if (core_first_write[k] < 0)
        cycles = 999999;
      if (cycles > worst)
        worst = cycles;
    end
    $display("FIGURE mcast_tile_cycles %0d", worst);
  endtask

  // Return latency with no contention, then the cluster return rate with two and four cores
  task automatic test_rate();
    desc_t one_sector;
    desc_t tile [NUM_CORES];
    int latency;
    int worst;

    one_sector = tile_desc(1, 64, 64, 16, 1);
    for (int k = 0; k < NUM_CORES; k++)
      load(k, 1, one_sector);
    settle();
    worst = 0;
    for (int k = 0; k < NUM_CORES + 1; k++) begin
      int issuer;
      issuer = (k < NUM_CORES) ? k : 0;
      for (int j = 0; j < NUM_CORES; j++)
        core_first_write[j] = -1;
      issue(issuer, copy_cmd(1, 2, (k < NUM_CORES) ? 0 : 4'hF, take_chunk(4'hF, 32), 16 * (k % 4), k));
      settle();
      for (int j = 0; j < NUM_CORES; j++)
        if (k == NUM_CORES || j == k) begin
          latency = int'(core_first_write[j] - u_net.last_valid_cycle);
          $display("%s to core %0d: return latency %0d cycles", (k < NUM_CORES) ? "unicast" : "multicast", j, latency);
          if (core_first_write[j] < 0 || latency < 0)
            latency = 999;
          if (latency > worst)
            worst = latency;
        end
    end
    check_results("latency");
    $display("FIGURE return_latency_cycles %0d", worst);
    if (worst > 9)
      fail($sformatf("return latency %0d cycles, more than 9", worst));

    for (int k = 0; k < NUM_CORES; k++) begin
      tile[k] = tile_desc(1, 128, 128, 64, 64, k);
      load(k, 2, tile[k]);
    end
    settle();
    for (int phase = 0; phase < 2; phase++) begin
      int cores;
      int rate;
      cores = (phase == 0) ? 2 : 4;
      u_net.reset_counts();
      for (int k = 0; k < cores; k++)
        for (int i = 0; i < 2; i++)
          issue(k, copy_cmd(2, 3 + i, 0, take_chunk(4'(1 << k), 8192), 64 * i, 64 * i));
      settle();
      $display("%0d cores: %0d sectors in %0d cycles with both channels busy", cores,
               u_net.busy_sent, u_net.busy_cycles);
      rate = u_net.busy_cycles == 0 ? 0 : int'(u_net.busy_sent * 100 / u_net.busy_cycles);
      $display("FIGURE return_rate_%0dcore_x100 %0d", cores, rate);
      if (rate < 200)
        fail($sformatf("%0d cores: return rate %0d.%02d sectors per cycle, fewer than 2", cores, rate / 100, rate % 100));
    end
    exact_requests = 1;
    finish_phase("rate");
  endtask

  // Random copies of every shape under random grants and latencies
  task automatic test_random(bit stress);
    desc_t slots [NUM_CORES][16];
    int loaded [NUM_CORES];
    int copies;

    for (int k = 0; k < NUM_CORES; k++) begin
      grant_mode[k] = stress ? 2 : (k == 0 ? 0 : 1);
      grant_percent[k] = urange(25, 90);
      cmd_gap_percent[k] = urange(0, 60);
      loaded[k] = 0;
    end
    u_net.latency_min = stress ? 6 : 10;
    u_net.latency_max = stress ? 90 : 60;
    u_net.channel_mode = 1;
    if (stress) begin
      u_net.credit_delay_min = 1;
      u_net.credit_delay_max = 40;
      u_net.stall_percent = 30;
    end

    for (int round = 0; round < 4; round++) begin
      // Last round: multicasts only, core 3 slow, so the pool's tags are freed out of order
      if (round == 3) begin
        grant_mode[3] = 1;
        grant_percent[3] = 0;
        fork
          begin
            clocks(700);
            grant_percent[3] = 8;
          end
        join_none
        u_net.latency_min = 4;
        u_net.latency_max = 24;
      end
      copies = 0;
      while (copies < ((round == 3) ? 32 : 64)) begin
        int core;
        int slot;
        bit [3:0] dest;
        cmd_t c;
        core = urange(0, 3);
        // Load or reload a slot now and then
        if (loaded[core] < 3 || urange(0, 5) == 0) begin
          slot = urange(0, 15);
          slots[core][slot] = random_desc((round < 3 && urange(0, 3) == 0) ? 4096 : 1024);
          load(core, slot, slots[core][slot]);
          if (loaded[core] < 16)
            loaded[core]++;
          continue;
        end
        slot = urange(0, 15);
        if (model.slot_state[core][slot] != SLOT_VALID)
          continue;
        dest = (urange(0, 3) == 0) ? 4'($urandom_range(1, 15)) : 4'd0;
        if (round == 3)
          dest = 4'($urandom_range(0, 7)) | 4'h8;
        c = random_cmd(core, slots[core][slot], slot, dest);
        // Every multicast of the last round waits for core 3, so its boxes stay small
        if (round == 3 && box_bytes(slots[core][slot]) > 1024)
          continue;
        if (!room(model.dest_mask(core, c), box_bytes(slots[core][slot])))
          break;
        c.spad_chunk = 13'(take_chunk(model.dest_mask(core, c), box_bytes(slots[core][slot]), urange(0, 7)));
        issue(core, c);
        copies++;
      end
      finish_phase($sformatf("random round %0d", round), 30000);
      reset_space();
      for (int k = 0; k < NUM_CORES; k++)
        core_clear(k);
      model.reset_expect();
    end
  endtask

  // Im2col windows, and 16-byte rows that start on an odd scratchpad row under each swizzle
  task automatic test_im2col();
    desc_t d;
    cmd_t c;

    // BF16, 8 channels, 10x6 images, padding of one on each side
    for (int s = 0; s < 4; s++) begin
      d = desc_default();
      d.base = new_base();
      d.mode = 1;
      d.rank = 4;
      d.esize = 1;
      d.swizzle = 2'(s);
      d.dim[0] = 8;
      d.dim[1] = 10;
      d.dim[2] = 6;
      d.dim[3] = 2;
      d.stride[1] = 16;
      d.stride[2] = 160;
      d.stride[3] = 960;
      d.box[0] = 8;
      d.box[1] = 64;
      d.box[2] = 1;
      d.box[3] = 1;
      d.lower_w = -1;
      d.upper_w = 1;
      d.lower_h = -1;
      d.upper_h = 1;
      load(s, s, d);
      issue(s, copy_cmd(s, 1, 0, take_chunk(4'(1 << s), 1024, 1), 0, -1, -1, 0));
      c = copy_cmd(s, 2, 0, take_chunk(4'(1 << s), 1024, 3), 0, 5, 2, 1);
      c.offset_w = 1;
      c.offset_h = -1;
      issue(s, c);
      c = copy_cmd(s, 3, 0, take_chunk(4'(1 << s), 1024, 5), 0, 9, 4, 0);
      c.offset_w = -1;
      c.offset_h = 1;
      issue(s, c);
      // Multicast of the same window to the other cores
      issue(s, copy_cmd(s, 4, 4'hF, take_chunk(4'hF, 1024, 7), 0, 3, 0, 1));
    end
    finish_phase("im2col bf16");

    // fp32, 16 channels from channel 4, strided window inside the image
    d = desc_default();
    d.base = new_base();
    d.mode = 1;
    d.rank = 3;
    d.esize = 2;
    d.swizzle = 1;
    d.dim[0] = 16;
    d.dim[1] = 7;
    d.dim[2] = 5;
    d.stride[1] = 64;
    d.stride[2] = 448;
    d.box[0] = 16;
    d.box[1] = 15;
    d.box[2] = 7;
    d.lower_w = 0;
    d.upper_w = -2;
    d.lower_h = 0;
    d.upper_h = -2;
    load(0, 4, d);
    c = copy_cmd(4, 5, 0, take_chunk(4'h1, 1024, 1), 4, 0, 0);
    c.offset_w = 2;
    c.offset_h = 2;
    issue(0, c);

    // int8, 32 channels, rank 4 with padding of two, running past the last image
    d = desc_default();
    d.base = new_base();
    d.mode = 1;
    d.rank = 4;
    d.esize = 0;
    d.swizzle = 3;
    d.dim[0] = 32;
    d.dim[1] = 5;
    d.dim[2] = 4;
    d.dim[3] = 3;
    d.stride[1] = 32;
    d.stride[2] = 160;
    d.stride[3] = 640;
    d.box[0] = 32;
    d.box[1] = 200;
    d.box[2] = 1;
    d.box[3] = 2;
    d.lower_w = -2;
    d.upper_w = 2;
    d.lower_h = -2;
    d.upper_h = 2;
    load(1, 4, d);
    issue(1, copy_cmd(4, 5, 0, take_chunk(4'h2, 6400, 3), 0, -2, -2, 1));

    // fp64, 32 channels of 256-byte rows
    d = desc_default();
    d.base = new_base();
    d.mode = 1;
    d.rank = 3;
    d.esize = 3;
    d.swizzle = 2;
    d.dim[0] = 30;
    d.dim[1] = 4;
    d.dim[2] = 3;
    d.stride[1] = 256;
    d.stride[2] = 1024;
    d.box[0] = 32;
    d.box[1] = 12;
    d.box[2] = 1;
    load(2, 4, d);
    issue(2, copy_cmd(4, 5, 4'b1010, take_chunk(4'b1010, 3072, 1), 0, 0, 0));
    finish_phase("im2col shapes");

    // 16-byte rows alone on one core: two rows of one sector make one request
    for (int s = 0; s < 4; s++) begin
      d = tile_desc(1, 8, 200, 8, 64, s);
      d.stride[1] = 16;
      load(s, 8, d);
      issue(s, copy_cmd(8, 9, 0, take_chunk(4'(1 << s), 1024, 1), 0, 3));
      issue(s, copy_cmd(8, 9, 0, take_chunk(4'(1 << s), 1024, 3), 0, 150));
      d = tile_desc(1, 8, 512, 8, 64, 3 - s);
      d.layout = 1;
      d.tile_w = 4;
      d.base = d.base & ~48'hFFF;
      d.stride[1] = 4096;
      load(s, 9, d);
      issue(s, copy_cmd(9, 10, 0, take_chunk(4'(1 << s), 1024, 5), 0, 250));
      exact_requests = 1;
      finish_phase($sformatf("16-byte rows alone on core %0d", s));
    end

    // Random windows on every core
    for (int k = 0; k < NUM_CORES; k++)
      for (int i = 0; i < 24; i++) begin
        d = random_desc(2048, 1);
        load(k, 10 + i % 6, d);
        c = random_cmd(k, d, 10 + i % 6, (i % 4 == 3) ? 4'($urandom_range(1, 15)) : 4'd0);
        c.spad_chunk = 13'(take_chunk(model.dest_mask(k, c), box_bytes(d), urange(0, 7)));
        issue(k, c);
      end
    finish_phase("random windows");

    // Tile box of 16-byte rows, consecutive in memory, row-major and tile-major
    for (int s = 0; s < 4; s++) begin
      d = tile_desc(1, 8, 200, 8, 64, s);
      d.stride[1] = 16;
      load(s, 6, d);
      issue(s, copy_cmd(6, 6, 0, take_chunk(4'(1 << s), 1024, 1), 0, 3));
      issue(s, copy_cmd(6, 6, 0, take_chunk(4'(1 << s), 1024, 5), 0, 150));
      d = tile_desc(1, 8, 512, 8, 64, s);
      d.layout = 1;
      d.tile_w = 4;
      d.base = d.base & ~48'hFFF;
      d.stride[1] = 4096;
      load(s, 7, d);
      issue(s, copy_cmd(7, 7, 0, take_chunk(4'(1 << s), 1024, 3), 0, 250));
      issue(s, copy_cmd(7, 8, 4'hF, take_chunk(4'hF, 1024, 7), 0, 480));
    end
    finish_phase("16-byte rows");

    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();

    // Windows that wrap w and h many times, and rank-3 windows that run into the next image
    for (int i = 0; i < 48; i++) begin
      int core;
      int w_end;
      int h_end;
      core = i % NUM_CORES;
      d = desc_default();
      d.base = new_base();
      d.mode = 1;
      d.rank = (i % 3 == 2) ? 3'd4 : 3'd3;
      d.esize = 2'(i % 4);
      d.swizzle = 2'(i / 4);
      d.box[0] = 9'((16 << (i % 2)) >> d.esize);
      d.dim[0] = d.box[0];
      d.dim[1] = 3 + i % 4;
      d.dim[2] = 2 + (i / 3) % 3;
      d.dim[3] = (d.rank == 4) ? 2 : 32'h7FFF_FFFF;
      d.stride[1] = 48'(32 + 16 * (i % 5));
      d.stride[2] = d.stride[1] * (d.dim[1] + 1);
      d.stride[3] = d.stride[2] * (d.dim[2] + 2);
      // Strides of up to 2^28 bytes give wrap steps with every bit in play
      if (i >= 24) begin
        d.stride[1] = random_stride(2);
        d.stride[2] = random_stride(1) << (i % 5);
        d.stride[3] = random_stride(1) << 4;
      end
      d.lower_w = 8'((i % 5) - 2);
      d.upper_w = 8'(((i / 5) % 4) - 1);
      d.lower_h = 8'(((i / 2) % 4) - 2);
      d.upper_h = 8'((i % 3) - 1);
      w_end = int'(d.dim[1]) + $signed(d.upper_w);
      h_end = int'(d.dim[2]) + $signed(d.upper_h);
      if (w_end <= $signed(d.lower_w))
        d.upper_w = 8'(int'($signed(d.lower_w)) + 1 - int'(d.dim[1]));
      if (h_end <= $signed(d.lower_h))
        d.upper_h = 8'(int'($signed(d.lower_h)) + 1 - int'(d.dim[2]));
      w_end = int'(d.dim[1]) + $signed(d.upper_w);
      h_end = int'(d.dim[2]) + $signed(d.upper_h);
      d.box[1] = 9'(24 + 7 * (i % 5));
      load(core, 8 + i % 8, d);
      c = copy_cmd(8 + i % 8, i % 16, (i % 7 == 6) ? 4'b0101 : 0, 0, 0,
                   w_end - 1 - (i % 2), h_end - 1 - ((i / 4) % 2), i % 2);
      c.offset_w = 8'((i % 3) - 1);
      c.offset_h = 8'(((i / 3) % 3) - 1);
      c.spad_chunk = 13'(take_chunk(model.dest_mask(core, c), box_bytes(d), i % 8));
      issue(core, c);
    end
    finish_phase("im2col wraps");
    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();

    // Large images: the counts of pixels to the next wrap take every bit
    for (int i = 0; i < 32; i++) begin
      int core;
      int widths [8];
      int heights [8];
      int w_end;
      int h_end;
      widths = '{1, 2, 5, 33, 64, 97, 130, 255};
      heights = '{40, 33, 64, 100, 130, 200, 255, 37};
      if (i >= 16) begin
        widths = '{3, 7, 1 << 20, 5, 32'h7FFF_FFF0, 9, 1 << 27, 2};
        heights = '{1 << 24, 32'h7FFF_FFFF, 6, 1 << 30, 4, 1 << 17, 3, 32'h4000_0001};
      end
      core = i % NUM_CORES;
      d = desc_default();
      d.base = new_base();
      d.mode = 1;
      d.rank = (i % 2) ? 3'd4 : 3'd3;
      d.esize = 2'(i % 3);
      d.swizzle = 2'(i % 4);
      d.box[0] = 9'(16 >> d.esize);
      d.dim[0] = d.box[0];
      d.dim[1] = widths[i % 8];
      d.dim[2] = heights[(i + i / 8) % 8];
      d.dim[3] = 3;
      d.stride[1] = 16;
      d.stride[2] = 48'(16 * widths[i % 8] + 32);
      d.stride[3] = d.stride[2] * (d.dim[2] + 1);
      if (i >= 16) begin
        d.stride[1] = random_stride(1);
        d.stride[2] = random_stride(1) << 3;
        d.stride[3] = random_stride(1) << 6;
      end
      d.lower_w = 8'(-(i % 3));
      d.upper_w = 8'(i % 2);
      d.lower_h = 8'((i % 4) - 1);
      d.upper_h = 8'(-(i % 2));
      d.box[1] = 256;
      w_end = int'(d.dim[1]) + $signed(d.upper_w);
      h_end = int'(d.dim[2]) + $signed(d.upper_h);
      load(core, 8 + i % 8, d);
      c = copy_cmd(8 + i % 8, i % 16, 0, 0, 0, w_end - 1 - (i / 4) % (w_end - $signed(d.lower_w)),
                   h_end - 1 - (i % 3), 1);
      c.offset_w = 8'((i % 3) - 1);
      c.offset_h = 8'(i % 2);
      c.spad_chunk = 13'(take_chunk(model.dest_mask(core, c), box_bytes(d), i % 8));
      issue(core, c);
    end
    finish_phase("im2col wraps on large images");
  endtask

  // Bounds and zero fill at every edge, all element sizes, tile-major, five dimensions
  task automatic test_bounds();
    desc_t d;
    cmd_t c;

    // Five dimensions, straddling the low edges, the high edges, inside and wholly outside
    d = desc_default();
    d.base = new_base();
    d.rank = 5;
    d.esize = 1;
    d.swizzle = 3;
    d.dim[0] = 37;
    d.dim[1] = 5;
    d.dim[2] = 4;
    d.dim[3] = 3;
    d.dim[4] = 2;
    d.box[0] = 48;
    d.box[1] = 3;
    d.box[2] = 3;
    d.box[3] = 2;
    d.box[4] = 2;
    d.stride[1] = 80;
    d.stride[2] = 400;
    d.stride[3] = 1600;
    d.stride[4] = 4800;
    load(0, 0, d);
    issue(0, copy_cmd(0, 1, 0, take_chunk(4'h1, 3456, 1), -8, -1, -1, -1, -1));
    issue(0, copy_cmd(0, 2, 0, take_chunk(4'h1, 3456, 2), 24, 3, 2, 2, 1));
    issue(0, copy_cmd(0, 3, 0, take_chunk(4'h1, 3456, 3), -16, 2, 1, 1, 0));
    issue(0, copy_cmd(0, 4, 0, take_chunk(4'h1, 3456, 4), 0, 0, 0, 0, 0));
    issue(0, copy_cmd(0, 5, 0, take_chunk(4'h1, 3456, 5), 200, -9, 7, 5, -3));
    issue(0, copy_cmd(0, 6, 4'hE, take_chunk(4'hE, 3456, 6), 8, 4, 3, 2, 1));

    // int8, fp32 and fp64 rows with partial chunks at the end of dimension 0
    d = tile_desc(0, 45, 20, 64, 6, 2);
    d.rank = 3;
    d.dim[2] = 3;
    d.box[2] = 3;
    d.stride[2] = 48'd1024;
    load(1, 0, d);
    issue(1, copy_cmd(0, 1, 0, take_chunk(4'h2, 1152, 1), -16, 17, -1));
    issue(1, copy_cmd(0, 2, 0, take_chunk(4'h2, 1152, 0), 32, -2, 1));
    d = tile_desc(2, 13, 9, 16, 12, 1);
    load(1, 1, d);
    issue(1, copy_cmd(1, 3, 0, take_chunk(4'h2, 768, 3), -4, -5));
    issue(1, copy_cmd(1, 4, 0, take_chunk(4'h2, 768, 2), 8, 0));
    d = tile_desc(3, 9, 7, 12, 9, 3);
    load(1, 2, d);
    issue(1, copy_cmd(2, 5, 0, take_chunk(4'h2, 864, 7), -2, -1));
    issue(1, copy_cmd(2, 6, 0, take_chunk(4'h2, 864, 4), 6, 3));
    finish_phase("bounds row-major");

    // Tile-major at several tile widths, crossing tile rows and columns
    for (int i = 0; i < 6; i++) begin
      int tile_w;
      int width;
      int height;
      int core;
      tile_w = (i == 0) ? 4 : (i == 1) ? 6 : (i == 2) ? 7 : (i == 3) ? 9 : (i == 4) ? 12 : 5;
      width = 1 << tile_w;
      height = 4096 / width;
      core = i % NUM_CORES;
      d = tile_desc(1, 300, 70, 64, 20, i % 4);
      d.layout = 1;
      d.tile_w = 4'(tile_w);
      d.base = d.base & ~48'hFFF;
      d.stride[1] = 48'(4096 * ((600 + width - 1) / width));
      d.rank = 3;
      d.dim[2] = 2;
      d.box[2] = 2;
      d.stride[2] = d.stride[1] * ((70 + height - 1) / height);
      load(core, 3 + i, d);
      issue(core, copy_cmd(3 + i, 7, 0, take_chunk(4'(1 << core), 5120, 1), 256, height - 3, 0));
      issue(core, copy_cmd(3 + i, 8, 0, take_chunk(4'(1 << core), 5120, 0), -16, -4, -1));
      issue(core, copy_cmd(3 + i, 9, 0, take_chunk(4'(1 << core), 5120, 2), 64, 60, 1));
    end
    finish_phase("bounds tile-major");

    // Scratchpad wrap at the top of the address space
    d = tile_desc(1, 128, 16, 128, 8, 3);
    load(2, 0, d);
    issue(2, copy_cmd(0, 1, 0, 8192 - 37, 0, 4));

    // The largest box, 131072 bytes, mostly outside the tensor
    d = tile_desc(1, 128, 4, 128, 256, 2);
    d.rank = 3;
    d.dim[2] = 1;
    d.box[2] = 2;
    d.stride[2] = 48'h4000;
    load(3, 0, d);
    issue(3, copy_cmd(0, 2, 0, 5, 0, -1, 0));
    finish_phase("wrap and largest box", 60000);

    // Boxes wholly outside the tensor: their ZERO sectors retire in back-to-back cycles
    for (int i = 0; i < 9; i++) begin
      int row;
      int rows;
      row = (i < 6) ? 32 * (i + 1) : 16;
      rows = (i < 6) ? 1 : 2 * i - 8;
      if (i == 5)
        row = 256;
      for (int k = 0; k < NUM_CORES; k++) begin
        d = tile_desc(1, 128, 64, row / 2, rows, k);
        load(k, 11, d);
        issue(k, copy_cmd(11, i, 0, take_chunk(4'(1 << k), row * rows, k), 0, (k % 2) ? 64 : -rows));
      end
      finish_phase($sformatf("outside the tensor, %0d bytes", row * rows), 3000);
    end

    deep_boxes();
  endtask

  // Five dimensions with boxes of up to 100 in dimensions 1 to 4, so that each level's reload count
  // differs from its neighbours' in the high bits
  task automatic deep_boxes();
    int shapes [4][4];
    desc_t d;
    shapes = '{'{1, 1, 33, 2}, '{2, 1, 2, 40}, '{1, 2, 64, 3}, '{100, 1, 1, 2}};
    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();
    for (int k = 0; k < NUM_CORES; k++)
      for (int i = 0; i < 4; i++) begin
        int shape;
        shape = (i + k) % 4;
        d = desc_default();
        d.base = new_base();
        d.rank = 5;
        d.esize = 1;
        d.swizzle = 2'(i);
        d.dim[0] = 8;
        d.box[0] = 8;
        for (int j = 1; j < 5; j++) begin
          d.box[j] = 9'(shapes[shape][j - 1]);
          d.dim[j] = shapes[shape][j - 1] + 1;
        end
        // Half of the copies run past the end of dimension 3, which zero-fills those rows
        if (i % 2)
          d.dim[3] = d.dim[3] / 2;
        d.stride[1] = 16;
        d.stride[2] = d.stride[1] * d.dim[1] + 32;
        d.stride[3] = d.stride[2] * d.dim[2] + 64;
        d.stride[4] = d.stride[3] * d.dim[3] + 16;
        load(k, 12 + i, d);
        issue(k, copy_cmd(12 + i, 12 + i, 0, take_chunk(4'(1 << k), box_bytes(d), i), 0, i % 2, 0, 0, i / 2));
      end
    finish_phase("deep boxes in five dimensions", 20000);
  endtask

  // Descriptor reloads, a copy waiting for its fill, and two loads of one slot out of order
  task automatic test_reload();
    desc_t a;
    desc_t b;
    desc_t shapes [3];
    longint unsigned addr_a;
    longint unsigned addr_b;
    cmd_t c;
    int order_line [8];
    int order_sector [8];

    u_net.latency_min = 10;
    u_net.latency_max = 50;
    u_net.channel_mode = 1;

    // Load and copy back to back, three shapes through one slot
    shapes[0] = tile_desc(1, 64, 64, 64, 8, 0);
    shapes[1] = tile_desc(2, 40, 30, 16, 20, 3);
    shapes[2] = tile_desc(0, 256, 10, 256, 5, 1);
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 3; i++) begin
        load(0, 5, shapes[i]);
        issue(0, copy_cmd(5, i, 0, take_chunk(4'h1, box_bytes(shapes[i]), i)));
      end

    // Unicast copies of one core onto the same bytes land in order
    begin
      int chunk;
      chunk = take_chunk(4'h1, 4096, 2);
      shapes[0] = tile_desc(1, 64, 64, 64, 16, 2);
      shapes[1] = tile_desc(1, 80, 40, 32, 32, 2);
      load(0, 6, shapes[0]);
      load(0, 7, shapes[1]);
      issue(0, copy_cmd(6, 4, 0, chunk));
      issue(0, copy_cmd(7, 5, 0, chunk + 2, 16, 3));
      issue(0, copy_cmd(6, 4, 0, chunk + 64, 0, 40));
      issue(0, copy_cmd(7, 5, 0, chunk + 32, 48, 1));
    end

    // Copies of one slot between loads of it
    for (int i = 0; i < 4; i++) begin
      a = tile_desc(1, 96, 40, 32 + 16 * i, 10, i);
      load(1, 2, a);
      issue(1, copy_cmd(2, 1, 0, take_chunk(4'h2, box_bytes(a), 1), 0, i));
      issue(1, copy_cmd(2, 2, 4'b0110, take_chunk(4'b0110, box_bytes(a), 0), 16, i + 1));
      load(1, 3, a);
    end

    // All sixteen slots, then all reloaded in reverse order
    for (int s = 0; s < 16; s++) begin
      shapes[0] = tile_desc(1, 64, 64, 16 * ((s % 4) + 1), 4, s % 4);
      load(3, s, shapes[0]);
    end
    for (int s = 0; s < 16; s++)
      issue(3, copy_cmd(s, s, 0, take_chunk(4'h8, 512, s % 8)));
    for (int s = 15; s >= 0; s--) begin
      shapes[0] = tile_desc(2, 32, 64, 8 * ((s % 4) + 1), 3, 3 - s % 4);
      load(3, s, shapes[0]);
      issue(3, copy_cmd(s, s, 0, take_chunk(4'h8, 512, s % 8)));
    end
    finish_phase("reloads");

    // Lines A then B into slot 9 of core 2; returns released in the order B0 B1 A0 B2 B3 A1 A2 A3
    a = tile_desc(1, 64, 64, 64, 6, 1);
    b = tile_desc(2, 48, 48, 32, 7, 2);
    u_net.hold = 1;
    u_net.channel_mode = 0;
    addr_a = desc_next;
    load(2, 9, a);
    addr_b = desc_next;
    load(2, 9, b);
    issue(2, copy_cmd(9, 11, 0, take_chunk(4'h4, box_bytes(b), 3)));
    load(2, 1, a);
    // Load A is out, B waits for the slot and the copy waits behind it: the queue of two is full
    begin
      longint unsigned accepted_before;
      accepted_before = core_accepted[2];
      clocks(40);
      if (core_accepted[2] - accepted_before != 3)
        fail($sformatf("core 2 took %0d commands while a fill held its queue, expected 3", core_accepted[2] - accepted_before));
    end
    order_line = '{1, 1, 0, 1, 1, 0, 0, 0};
    order_sector = '{0, 1, 0, 2, 3, 1, 2, 3};
    begin
      bit released [8];
      int left;
      int waited;
      released = '{default: 0};
      left = 8;
      waited = 0;
      // Release the first listed sector that the cluster has asked for
      while (left > 0 && waited < 2000) begin
        clocks(3);
        waited++;
        for (int i = 0; i < 8; i++) begin
          longint unsigned sector;
          sector = ((order_line[i] ? addr_b : addr_a) >> 5) + order_sector[i];
          if (order_line[i] && left > 4 && u_net.is_pending(sector))
            fail("second fill of slot 9 requested while the first was still filling");
          if (!released[i] && u_net.is_pending(sector)) begin
            u_net.release_sector(sector);
            released[i] = 1;
            left--;
            $display("descriptor sector %s%0d released at cycle %0d", order_line[i] ? "B" : "A",
                     order_sector[i], cycle);
            break;
          end
        end
      end
      if (left > 0)
        fail($sformatf("%0d descriptor sectors never requested", left));
    end
    // Hand back whatever the copy then asks for
    for (int waited = 0; waited < 5000 && !all_done(); waited++) begin
      u_net.release_all();
      clocks(1);
    end
    u_net.hold = 0;
    finish_phase("two loads out of order");

    // Same with random latency and a multicast copy of the slot
    a = tile_desc(1, 64, 64, 32, 6, 0);
    b = tile_desc(1, 64, 64, 48, 5, 3);
    u_net.latency_min = 4;
    u_net.latency_max = 80;
    load(3, 9, a);
    load(3, 9, b);
    issue(3, copy_cmd(9, 12, 4'hF, take_chunk(4'hF, box_bytes(b), 5), 16, 3));
    finish_phase("two loads, random latency");
  endtask

  // Error returns, failed fills, slots that were never loaded, broken descriptors and refused copies
  task automatic test_errors();
    desc_t d;
    desc_t good;
    desc_t bad [$];
    longint unsigned addr;
    cmd_t c;

    // A descriptor fill whose sector 1 returns an error, alone: fill_failed of core 1 and nothing else
    d = tile_desc(1, 64, 64, 32, 4, 0);
    error_sectors[(desc_next >> 5) + 1] = 1;
    load(1, 5, d);
    if (model.status != 32'h0000_0040)
      fail($sformatf("failed fill alone: model STATUS %h, expected 00000040", model.status));
    finish_phase("failed fill alone");

    // Error returns on data sectors, unicast and multicast
    d = tile_desc(1, 64, 64, 64, 16, 1);
    load(0, 0, d);
    error_sectors[(d.base + 128 * 3) >> 5] = 1;
    error_sectors[((d.base + 128 * 7) >> 5) + 2] = 1;
    issue(0, copy_cmd(0, 1, 0, take_chunk(4'h1, 2048, 1)));
    issue(0, copy_cmd(0, 2, 4'b1110, take_chunk(4'b1110, 2048, 0), 0, 4));
    issue(0, copy_cmd(0, 3, 0, take_chunk(4'h1, 2048, 2), 0, 32));

    // A fill whose sector 2 returns an error, then the same slot loaded properly
    d = tile_desc(1, 64, 64, 32, 4, 0);
    addr = desc_next;
    error_sectors[(addr >> 5) + 2] = 1;
    load(1, 4, d);
    issue(1, copy_cmd(4, 5, 0, take_chunk(4'h2, 256, 1)));
    load(1, 4, d);
    issue(1, copy_cmd(4, 6, 0, take_chunk(4'h2, 256, 1)));

    // Slots that were never loaded
    issue(2, copy_cmd(9, 7, 0, take_chunk(4'h4, 256, 1)));
    issue(3, copy_cmd(15, 8, 4'hF, take_chunk(4'hF, 256, 1)));
    finish_phase("error returns and fills");

    // Broken descriptors: each breaks one rule
    good = tile_desc(1, 64, 64, 32, 4, 2);
    d = good; d.rank = 0; bad.push_back(d);
    d = good; d.rank = 6; bad.push_back(d);
    d = good; d.rank = 7; bad.push_back(d);
    d = good; d.mode = 1; d.rank = 2; bad.push_back(d);
    d = good; d.mode = 1; d.rank = 5; bad.push_back(d);
    d = good; d.base = good.base + 8; bad.push_back(d);
    d = good; d.stride[1] = 72; bad.push_back(d);
    d = good; d.rank = 4; d.stride[3] = 40; bad.push_back(d);
    d = good; d.box[0] = 0; bad.push_back(d);
    d = good; d.box[1] = 0; bad.push_back(d);
    d = good; d.box[1] = 257; bad.push_back(d);
    d = good; d.rank = 5; d.box[4] = 300; bad.push_back(d);
    d = good; d.box[0] = 7; bad.push_back(d);
    d = good; d.box[0] = 136; bad.push_back(d);
    d = good; d.esize = 3; d.box[0] = 34; bad.push_back(d);
    d = good; d.box[0] = 256; bad.push_back(d);
    d = good; d.layout = 1; d.mode = 1; d.rank = 3; d.tile_w = 6; d.base = good.base & ~48'hFFF; d.stride[1] = 4096; bad.push_back(d);
    d = good; d.layout = 1; d.rank = 1; d.tile_w = 6; d.base = good.base & ~48'hFFF; bad.push_back(d);
    d = good; d.layout = 1; d.tile_w = 3; d.base = good.base & ~48'hFFF; d.stride[1] = 4096; bad.push_back(d);
    d = good; d.layout = 1; d.tile_w = 13; d.base = good.base & ~48'hFFF; d.stride[1] = 4096; bad.push_back(d);
    d = good; d.layout = 1; d.tile_w = 6; d.base = (good.base & ~48'hFFF) + 2048; d.stride[1] = 4096; bad.push_back(d);
    d = good; d.layout = 1; d.tile_w = 6; d.base = good.base & ~48'hFFF; d.stride[1] = 4096 + 256; bad.push_back(d);
    foreach (bad[i]) begin
      int core;
      core = i % NUM_CORES;
      load(core, 10 + (i / NUM_CORES) % 6, bad[i]);
      issue(core, copy_cmd(10 + (i / NUM_CORES) % 6, i % 16, 0, take_chunk(4'(1 << core), 256, 1)));
    end
    // Fields of dimensions at or above rank are ignored
    d = good;
    d.stride[2] = 40;
    d.box[2] = 0;
    d.box[3] = 400;
    d.dim[4] = 0;
    d.layout = 0;
    d.tile_w = 15;
    load(0, 1, d);
    issue(0, copy_cmd(1, 9, 0, take_chunk(4'h1, 256, 1), 0, 5, 77, -3, 12));
    finish_phase("broken descriptors");

    // Copies that cannot run: inner start off 16 bytes, box too large, reserved op, failed slot multicast
    d = tile_desc(1, 64, 64, 32, 4, 0);
    load(0, 2, d);
    load(1, 2, d);
    issue(0, copy_cmd(2, 1, 0, take_chunk(4'h1, 256, 1), 1, 0));
    issue(0, copy_cmd(2, 1, 0, take_chunk(4'h1, 256, 1), -1, 0));
    issue(0, copy_cmd(2, 1, 0, take_chunk(4'h1, 256, 1), 8, 0));
    issue(1, copy_cmd(2, 2, 0, take_chunk(4'h2, 256, 1), 2, 0));
    d = tile_desc(0, 64, 64, 64, 4, 0);
    load(2, 2, d);
    issue(2, copy_cmd(2, 3, 0, take_chunk(4'h4, 256, 1), 8, 0));
    issue(2, copy_cmd(2, 3, 0, take_chunk(4'h4, 256, 1), 32, 0));
    d = tile_desc(3, 64, 64, 16, 4, 0);
    load(3, 2, d);
    issue(3, copy_cmd(2, 4, 0, take_chunk(4'h8, 512, 1), 1, 0));
    issue(3, copy_cmd(2, 4, 0, take_chunk(4'h8, 512, 1), 2, 0));
    d = tile_desc(1, 64, 64, 128, 256, 0);
    d.rank = 3;
    d.dim[2] = 4;
    d.box[2] = 3;
    load(2, 3, d);
    issue(2, copy_cmd(3, 5, 0, 0));
    d = tile_desc(1, 64, 64, 8, 129, 0);
    d.rank = 3;
    d.dim[2] = 4;
    d.box[2] = 64;
    load(2, 4, d);
    issue(2, copy_cmd(4, 5, 0, 0));
    c = copy_cmd(2, 6, 0, take_chunk(4'h2, 256, 1));
    c.op = 2;
    issue(1, c);
    c.op = 3;
    issue(1, c);
    // Multicast of a failed slot: every destination hears of it once
    d = tile_desc(1, 64, 64, 32, 4, 0);
    d.rank = 0;
    load(0, 3, d);
    issue(0, copy_cmd(3, 10, 4'hF, take_chunk(4'hF, 256, 1)));
    // A refused copy on the same barrier as a running one
    issue(3, copy_cmd(2, 11, 0, take_chunk(4'h8, 512, 1)));
    issue(3, copy_cmd(7, 11, 0, take_chunk(4'h8, 512, 1)));
    finish_phase("copies that cannot run", 60000);

    // Error sectors and refused copies on every barrier of every core, and boxes too large everywhere
    for (int k = 0; k < NUM_CORES; k++) begin
      d = tile_desc(1, 16, 64, 16, 1, k);
      d.stride[1] = 32;
      for (int row = 1; row < 64; row += 2)
        error_sectors[(d.base >> 5) + row] = 1;
      load(k, 6, d);
      d = tile_desc(1, 64, 64, 128, 256, 0);
      d.rank = 3;
      d.dim[2] = 4;
      d.box[2] = 3;
      load(k, 7, d);
      for (int b = 0; b < 16; b++) begin
        issue(k, copy_cmd(6, b, 0, take_chunk(4'(1 << k), 32, 1), 0, 2 * b + 1));
        issue(k, copy_cmd(10, b, 0, take_chunk(4'(1 << k), 32, 1)));
        if (b % 2 == 0)
          issue(k, copy_cmd(6, b, 0, take_chunk(4'(1 << k), 32, 1), 0, 2 * b));
        if (b % 5 == 0)
          issue(k, copy_cmd(7, b, 0, 0));
      end
      issue(k, copy_cmd(6, 15 - k, 4'hF & ~4'(1 << k), take_chunk(4'hF, 32, 1), 0, 41));
    end
    finish_phase("errors on every barrier", 60000);

    stale_error_tag();
    status_clear_race();
    refused_stream();
  endtask

  // Updates of copies that cannot run go first, so core 0's counts pile up behind them
  task automatic refused_stream();
    desc_t d;
    u_net.latency_min = 4;
    u_net.latency_max = 4;
    d = tile_desc(1, 128, 128, 64, 64, 0);
    for (int k = 1; k < NUM_CORES; k++)
      load(k, 13, d);
    finish_phase("refused stream, fills");
    for (int k = 1; k < NUM_CORES; k++)
      issue(k, copy_cmd(13, 3, 4'h1, take_chunk(4'h1, 8192, k), 0, 16 * k));
    clocks(60);
    for (int i = 0; i < 300; i++) begin
      issue(0, copy_cmd(14, 4 + i % 8, 0, 0));
      if (i % 3 == 0)
        issue(1 + i % 3, copy_cmd(14, 12 + i % 4, 4'h1, 0));
    end
    finish_phase("refused stream", 30000);
    $display("refused stream: largest barrier update of core 0 %0d bytes", core_bar_largest[0]);
  endtask

  // Clk edges of the ports' events: the edge that took each core's last command, and the third edge after
  // the hclk edge that took the data of the last STATUS write
  longint edges = 0;
  longint accept_edge [NUM_CORES];
  longint clear_edge = -1;
  realtime status_data_time = -1;
  bit     status_address = 0;
  int     clear_count = 0;

  always @(posedge clk) begin
    edges++;
    for (int k = 0; k < NUM_CORES; k++)
      if (rst_n && cmd_valid[k] === 1'b1 && cmd_ready[k] === 1'b1)
        accept_edge[k] = edges;
    if (status_data_time >= 0 && $realtime > status_data_time) begin
      clear_count++;
      if (clear_count == 3) begin
        clear_edge = edges;
        status_data_time = -1;
      end
    end
  end

  always @(posedge hclk) begin
    if (status_address) begin
      status_data_time = $realtime;
      clear_count = 0;
    end
    status_address = hresetn && ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout
                     && ahb_hwrite && ahb_haddr[11:2] == REG_STATUS[11:2];
  end

  // A write of 1 to cannot_run of core 0 against a refused copy's event, one clk cycle further apart each
  // time. The event sets the bit at the fourth edge after the edge that took the copy, the write clears it
  // at clear_edge, and an event at that same edge leaves the bit set.
  task automatic status_clear_race();
    bit seen [int];
    // A full sweep, then the distances near the edge again until the event has met the clear exactly;
    // which of those comes out at 0 depends on the phase of hclk
    for (int attempt = 0; attempt < 48; attempt++) begin
      int delay;
      longint event_edge;
      int updates_before;
      int id;
      bit expect_set;
      bit [31:0] data;

      if (attempt >= 16 && seen.exists(-1) && seen.exists(0) && seen.exists(1))
        break;
      delay = (attempt < 16) ? attempt : 2 + attempt % 4;
      updates_before = core_bar_error_updates[0][15];
      @(posedge hclk);
      fork
        begin
          id = u_ahb.post(1, REG_STATUS, 32'h1);
          u_ahb.wait_done(id);
        end
        begin
          clocks(delay);
          issue(0, copy_cmd(14, 15, 0, 0));
          for (int waited = 0; waited < 200 && core_bar_error_updates[0][15] == updates_before; waited++)
            @(posedge clk);
        end
      join
      clocks(20);
      ahb_read(REG_STATUS, data);
      event_edge = accept_edge[0] + 4;
      expect_set = event_edge >= clear_edge;
      seen[int'(event_edge - clear_edge)] = 1;
      if (data[0] != expect_set)
        fail($sformatf("cannot_run event at edge %0d, STATUS clear at edge %0d: bit reads %0d", event_edge,
                       clear_edge, data[0]));
      ahb_write(REG_STATUS, 32'h1);
      ahb_expect(REG_STATUS, 32'h0);
    end
    if (!seen.exists(-1) || !seen.exists(0) || !seen.exists(1))
      fail("STATUS clears never met the cannot_run event one edge before, at and after its own edge");
    model.status[0] = 0;
    finish_phase("STATUS clear against events");
  endtask

  task automatic wait_flag(bit [3:0] dests, int bar);
    int waited;
    waited = 0;
    while (waited < 3000) begin
      bit seen;
      seen = 1;
      for (int k = 0; k < NUM_CORES; k++)
        if (dests[k] && !core_bar_flag[k][bar])
          seen = 0;
      if (seen)
        return;
      @(posedge clk);
      waited++;
    end
    fail($sformatf("no update with bar_error on barrier %0d of cores %b", bar, dests));
  endtask

  // A sector that returns with its error flag, then a ZERO sector that takes the same tag
  task automatic stale_error_tag();
    desc_t d [NUM_CORES];
    for (int k = 0; k < NUM_CORES; k++) begin
      d[k] = tile_desc(1, 64, 64, 16, 1, k);
      load(k, 12, d[k]);
      for (int row = 0; row < 4; row++)
        error_sectors[(d[k].base >> 5) + 4 * row + 1] = 1;
    end
    finish_phase("stale error bit, fills");

    for (int round = 0; round < 4; round++) begin
      bit [3:0] dests;
      int dest;
      int bar;
      dest = (round < 2) ? 0 : (round == 2) ? 4'b0011 : 4'b1111;
      bar = 2 * round;
      for (int k = 0; k < NUM_CORES; k++) begin
        cmd_t c;
        if (dest != 0 && k != 0)
          continue;
        dests = model.dest_mask(k, copy_cmd(12, bar, dest, 0));
        // Row 1 is the error sector, row -3 lies wholly below the tensor
        c = copy_cmd(12, bar, dest, take_chunk(dests, 32), 16, round);
        issue(k, c);
        wait_flag(dests, bar);
        c = copy_cmd(12, bar + 1, dest, take_chunk(dests, 32), 16, -3);
        issue(k, c);
      end
      finish_phase($sformatf("stale error bit, round %0d", round));
    end
  endtask

  // Multicast pool at its limit, tags freed out of order, line groups while the spine stalls
  task automatic test_pool();
    desc_t d;
    longint unsigned requests_before;
    int expected;

    // Every core multicasts to all four while the network holds each sector long
    u_net.latency_min = 150;
    u_net.latency_max = 170;
    u_net.channel_mode = 1;
    for (int k = 0; k < NUM_CORES; k++) begin
      d = tile_desc(1, 128, 128, 64, 64, k);
      load(k, 0, d);
      issue(k, copy_cmd(0, k, 4'hF, take_chunk(4'hF, 8192, 1), 0, 16 * k));
    end
    exact_requests = 1;
    finish_phase("multicast from every core", 30000);
    $display("multicast from every core: at most %0d multicast sectors in the network", u_net.multicast_peak);

    // The network keeps every multicast sector: the pool runs dry, and unicast copies go on
    u_net.hold = 1;
    u_net.multicast_peak = 0;
    for (int k = 0; k < NUM_CORES; k++) begin
      d = tile_desc(1, 64, 64, 16, 48, k);
      d.stride[1] = 4096;
      load(k, 1, d);
      if (k < 3)
        issue(k, copy_cmd(1, 4, 4'hF, take_chunk(4'hF, 1536, 1), 16 * k));
    end
    for (int i = 0; i < 4; i++)
      issue(3, copy_cmd(1, 5 + i, 0, take_chunk(4'h8, 1536, i), 16 * i));
    begin
      int waited;
      int steady;
      waited = 0;
      steady = 0;
      while (waited < 3000 && steady < 400) begin
        u_net.release_unicast();
        clocks(1);
        waited++;
        steady = (u_net.multicast_busy == 64) ? steady + 1 : 0;
      end
      $display("multicast pool: %0d multicast sectors in the network at cycle %0d", u_net.multicast_busy, cycle);
      if (steady < 400)
        fail($sformatf("the network holds %0d multicast sectors, the pool has 64 tags", u_net.multicast_busy));
      for (int i = 0; i < 4; i++)
        if (core_bar_total[3][5 + i] != 1536)
          fail($sformatf("core 3 unicast copy %0d counted %0d bytes while the pool was empty", i, core_bar_total[3][5 + i]));
    end
    for (int waited = 0; waited < 5000 && !all_done(); waited++) begin
      u_net.release_all();
      clocks(1);
    end
    u_net.hold = 0;
    exact_requests = 1;
    finish_phase("multicast pool at its limit", 30000);
    if (u_net.multicast_peak != 64)
      fail($sformatf("at most %0d multicast tags in use", u_net.multicast_peak));
    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();

    // One fast core and three that grant nothing for a while and hold their tags
    u_net.latency_min = 4;
    u_net.latency_max = 12;
    for (int fast = 0; fast < NUM_CORES; fast++) begin
      for (int k = 0; k < NUM_CORES; k++) begin
        grant_mode[k] = (k == fast) ? 0 : 1;
        grant_percent[k] = 0;
      end
      for (int k = 0; k < NUM_CORES; k++) begin
        bit [3:0] dest;
        dest = 4'(1 << fast) | ((k == fast) ? 4'(1 << ((fast + 1) % 4)) : 4'(1 << k));
        d = tile_desc(1, 128, 128, 64, 32, (k + fast) % 4);
        load(k, 1, d);
        issue(k, copy_cmd(1, 4 + k, dest, take_chunk(dest, 4096, k), 0, 8 * fast));
        d = tile_desc(2, 64, 64, 8, 64, k);
        d.stride[1] = 32;
        load(k, 2, d);
        issue(k, copy_cmd(2, 8 + k, dest, take_chunk(dest, 2048, 3), 16, 0));
      end
      fork
        begin
          clocks(1500);
          for (int k = 0; k < NUM_CORES; k++)
            grant_percent[k] = 20;
        end
      join_none
      exact_requests = 1;
      finish_phase($sformatf("multicast with core %0d fast", fast), 30000);
      reset_space();
      for (int k = 0; k < NUM_CORES; k++) begin
        core_clear(k);
        grant_mode[k] = 0;
      end
      model.reset_expect();
    end

    // One slow core shares every multicast with a fast one, so each tag is freed by the slow core last
    for (int slow = 0; slow < NUM_CORES; slow++) begin
      int fast;
      bit [3:0] pair;
      fast = (slow + 2) % 4;
      pair = 4'(1 << slow) | 4'(1 << fast);
      for (int k = 0; k < NUM_CORES; k++) begin
        grant_mode[k] = (k == slow) ? 1 : 0;
        grant_percent[k] = 6;
      end
      for (int i = 0; i < 3; i++) begin
        d = tile_desc(1, 64, 64, 16, 64, i);
        d.stride[1] = 128;
        load(slow, 8 + i, d);
        issue(slow, copy_cmd(8 + i, 12 + i, pair, take_chunk(pair, 2048, i), 16 * i));
        load(fast, 8 + i, d);
        issue(fast, copy_cmd(8 + i, 12 + i, pair, take_chunk(pair, 2048, i + 4), 16 * (3 - i)));
      end
      u_net.multicast_peak = 0;
      exact_requests = 1;
      finish_phase($sformatf("multicast with core %0d slow", slow), 30000);
      $display("multicast with core %0d slow: at most %0d multicast sectors in the network", slow, u_net.multicast_peak);
      reset_space();
      for (int k = 0; k < NUM_CORES; k++) begin
        core_clear(k);
        grant_mode[k] = 0;
      end
      model.reset_expect();
    end

    // Credits come back late, so the spine stalls every partition's sectors
    u_net.latency_min = 10;
    u_net.latency_max = 10;
    u_net.credit_delay_min = 25;
    u_net.credit_delay_max = 25;
    for (int k = 0; k < NUM_CORES; k++) begin
      d = tile_desc(1, 256, 64, 16, 24, k);
      d.stride[1] = 4096;
      load(k, 3, d);
      d = tile_desc(1, 48, 16, 48, 16, k);
      d.stride[1] = 96;
      load(k, 4, d);
      d = tile_desc(1, 32, 8, 32, 8, k);
      d.stride[1] = 0;
      load(k, 5, d);
      d = tile_desc(1, 8, 64, 8, 64, k);
      d.stride[1] = 16;
      load(k, 6, d);
      d = tile_desc(1, 8, 64, 8, 20, k);
      d.stride[1] = 128;
      load(k, 7, d);
    end
    finish_phase("line groups, fills");
    requests_before = u_net.requests;
    expected = 0;
    for (int k = 0; k < NUM_CORES; k++) begin
      bit [3:0] pair;
      pair = 4'(1 << k) | 4'(1 << ((k + 1) % 4));
      // One sector a line
      issue(k, copy_cmd(3, 1, 0, take_chunk(4'(1 << k), 768, 1), 16 * k));
      // 96-byte rows end to end: one request a line
      issue(k, copy_cmd(4, 2, 0, take_chunk(4'(1 << k), 1536, 2)));
      // A stride of 0 fetches one line again for every row
      issue(k, copy_cmd(5, 3, 0, take_chunk(4'(1 << k), 512, 3)));
      issue(k, copy_cmd(3, 4, pair, take_chunk(pair, 768, 4), 16 * ((k + 2) % 4)));
      // 16-byte rows end to end, then 16-byte rows in lines of their own
      issue(k, copy_cmd(6, 5, 0, take_chunk(4'(1 << k), 1024, 5)));
      issue(k, copy_cmd(7, 6, 0, take_chunk(4'(1 << k), 320, 6), 0, 3));
      expected += 24 + 12 + 8 + 24 + 8 + 20;
    end
    finish_phase("line groups while the spine stalls", 30000);
    if (u_net.requests - requests_before != expected)
      fail($sformatf("line groups: %0d requests, expected %0d", u_net.requests - requests_before, expected));
    u_net.credit_delay_min = 2;
    u_net.credit_delay_max = 2;

    held_tags();
  endtask

  // Pool tags requested for a core that grants nothing; that core still holds every one of them
  bit   watch_held = 0;
  int   watch_core;
  bit   held_tag [128];
  int   held_count;

  always @(posedge clk) begin
    if (watch_held && rst_n && net_req_valid === 1'b1)
      for (int s = 0; s < 4; s++) begin
        int tag;
        tag = int'(net_req_data[49 + 7 * s +: 7]);
        if (net_req_data[41 + s] && tag >= 64) begin
          if (held_tag[tag])
            fail($sformatf("pool tag %0d requested again while core %0d still holds it", tag, watch_core));
          else if (net_req_data[45 + watch_core]) begin
            held_tag[tag] = 1;
            held_count++;
          end
        end
      end
  end

  // One core grants nothing while the other destination of a multicast frees each tag at once, so
  // every pool tag is held by the slow core alone. The pool must run dry, with no tag taken twice.
  task automatic held_tags();
    desc_t d;
    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();
    u_net.latency_min = 8;
    u_net.latency_max = 16;
    for (int round = 0; round < 2; round++) begin
      int slow;
      int issuer;
      bit [3:0] pair;
      slow = (round == 0) ? 3 : 0;
      issuer = (slow + 2) % 4;
      pair = 4'(1 << slow) | 4'(1 << issuer);
      grant_mode[slow] = 1;
      grant_percent[slow] = 0;
      d = tile_desc(1, 128, 128, 64, 64, round);
      load(issuer, 6, d);
      finish_phase($sformatf("held pool tags, fill of core %0d", issuer));
      held_tag = '{default: 0};
      held_count = 0;
      watch_core = slow;
      watch_held = 1;
      issue(issuer, copy_cmd(6, 7, pair, take_chunk(pair, 8192, 0), 0, 32 * round));
      clocks(600);
      watch_held = 0;
      $display("held pool tags: core %0d holds %0d pool tags", slow, held_count);
      if (held_count != 64)
        fail($sformatf("core %0d holds %0d pool tags while it grants nothing, the pool has 64", slow, held_count));
      grant_percent[slow] = 100;
      exact_requests = 1;
      finish_phase($sformatf("held pool tags, core %0d slow", slow), 20000);
      grant_mode[slow] = 0;
    end
    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();
  endtask

  // Register map, sizes and decoding
  task automatic check_register_map();
    bit [31:0] data;
    int id;
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(32'h4000_1000, ID_VALUE);
    ahb_expect(32'hFFFF_F000, ID_VALUE);
    ahb_write(REG_SCRATCH, 32'hA5C3_0F96);
    ahb_expect(REG_SCRATCH, 32'hA5C3_0F96);
    ahb_write(32'h1234_500C, 32'h5A3C_F069);
    ahb_expect(REG_SCRATCH, 32'h5A3C_F069);
    begin
      bit error;
      u_ahb.write(32'h0000_000D, 32'h1E2D_3C4B, error, 3'd0);
      if (error)
        fail("byte write of SCRATCH answered ERROR");
    end
    ahb_expect(REG_SCRATCH, 32'h1E2D_3C4B);
    // Writes to read-only registers answer OKAY and change nothing
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_SECTORS, 32'hFFFF_0000);
    ahb_write(32'h7700_0008, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_SECTORS, u_net.sectors_sent[31:0]);
    for (int i = 0; i < 4; i++) begin
      bit [31:0] addr;
      addr = (i == 0) ? 32'h010 : (i == 1) ? 32'h014 : (i == 2) ? 32'h3FC : 32'hFFC;
      ahb_read(addr, data, 1);
      ahb_write(addr, 32'hFFFF_FFFF, 1);
    end
    // Transfers that are not for this slave change nothing
    id = u_ahb.post(1, REG_SCRATCH, 32'h0BAD_0BAD, 3'd2, 2'd2, 0);
    u_ahb.wait_done(id);
    id = u_ahb.post(1, REG_SCRATCH, 32'h0BAD_0BAD, 3'd2, 2'd0, 1);
    u_ahb.wait_done(id);
    ahb_expect(REG_SCRATCH, 32'h1E2D_3C4B);
    // Back-to-back transfers
    begin
      int first;
      int second;
      first = u_ahb.post(1, REG_SCRATCH, 32'h7788_9900);
      second = u_ahb.post(0, REG_SCRATCH, 0);
      u_ahb.wait_done(second);
      if (u_ahb.results[second].rdata != 32'h7788_9900 || u_ahb.results[first].error || u_ahb.results[second].error)
        fail("back-to-back write and read of SCRATCH");
    end
  endtask

  // Copies from every core with responses in the network, and AHB accesses, across clk resets
  task automatic test_clk_reset();
    desc_t d [NUM_CORES];
    bit [31:0] data;
    bit error;

    u_net.latency_min = 60;
    u_net.latency_max = 90;
    u_net.channel_mode = 1;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < NUM_CORES; k++) begin
        d[k] = tile_desc(1, 128, 128, 64, 64, k);
        load(k, k, d[k]);
        issue(k, copy_cmd(k, 1, 0, take_chunk(4'(1 << k), 8192, 1)));
        issue(k, copy_cmd(k, 2, (k == 0) ? 4'hF : 0, take_chunk((k == 0) ? 4'hF : 4'(1 << k), 8192, 0), 64, 64));
      end
      clocks(150 + 40 * round);
      if (u_net.pending.size() == 0)
        fail("no responses in the network at the reset");
      $display("clk reset at cycle %0d with %0d sectors in the network", cycle, u_net.pending.size());
      // New copies wait with cmd_valid high, to be taken in the first cycle after the reset
      fork
        clk_reset(8 + 6 * round);
        begin
          clocks(2);
          reset_space();
          for (int k = 0; k < NUM_CORES; k++) begin
            d[k] = tile_desc(1, 128, 128, 64, 32, 3 - k);
            load(k, 7, d[k]);
            issue(k, copy_cmd(7, 3, 0, take_chunk(4'(1 << k), 4096, 1), 0, 5));
            issue(k, copy_cmd(7, 4, 4'(1 << ((k + 1) % 4)), take_chunk(4'(1 << ((k + 1) % 4)), 4096, 3), 64, 40));
          end
        end
      join
      finish_phase($sformatf("after clk reset %0d", round));
      ahb_expect(REG_SCRATCH, 0);
    end

    // AHB transfers across a clk reset, the reset at a different point of each
    for (int offset = 0; offset < 24; offset++) begin
      int id_read;
      int id_write;
      bit [31:0] old_value;
      bit [31:0] new_value;
      old_value = {$urandom} | 32'h1;
      new_value = ~old_value;
      ahb_write(REG_SCRATCH, old_value);
      @(posedge hclk);
      if (offset % 2 == 0)
        id_read = u_ahb.post(0, (offset % 4 == 0) ? REG_SCRATCH : REG_ID, 0);
      else
        id_write = u_ahb.post(1, REG_SCRATCH, new_value);
      clocks(offset / 2);
      #(0.1 * (offset % 3));
      phase_reset = 1;
      rst_n = 0;
      clocks(10);
      if (offset % 2 == 0) begin
        u_ahb.wait_done(id_read);
        data = u_ahb.results[id_read].rdata;
        error = u_ahb.results[id_read].error;
        if (!error && data != ((offset % 4 == 0) ? old_value : ID_VALUE) && !(offset % 4 == 0 && data == 0))
          fail($sformatf("read across clk reset gave %h", data));
      end else begin
        u_ahb.wait_done(id_write);
        error = u_ahb.results[id_write].error;
      end
      // Any transfer in the middle of the reset ends with ERROR
      ahb_read(REG_ID, data, 1);
      ahb_write(REG_SCRATCH, 32'h1234_5678, 1);
      @(negedge clk);
      rst_n = 1;
      wait_up();
      clocks(2);
      if (offset % 2 == 1) begin
        ahb_read(REG_SCRATCH, data);
        if (data != 0 && !(data == new_value && !error))
          fail($sformatf("write across clk reset left SCRATCH %h (response %s)", data, error ? "ERROR" : "OKAY"));
      end
      ahb_expect(REG_ID, ID_VALUE);
    end
    model.reset();
    reset_space();

    // Copies right after a reset, while the AHB side keeps reading
    for (int k = 0; k < NUM_CORES; k++) begin
      d[k] = tile_desc(2, 64, 64, 32, 16, k);
      load(k, 0, d[k]);
      issue(k, copy_cmd(0, 1, 0, take_chunk(4'(1 << k), 2048, 1), 0, k));
    end
    fork
      begin
        for (int i = 0; i < 6; i++)
          ahb_expect(REG_ID, ID_VALUE);
      end
    join
    finish_phase("after AHB across clk resets");

    credit_across_reset();
  endtask

  // One request sent before a reset whose credit is still owed: the network keeps that credit
  task automatic credit_across_reset();
    desc_t one_sector;
    desc_t d [NUM_CORES];
    int waited;

    one_sector = tile_desc(1, 64, 64, 16, 1);
    load(0, 2, one_sector);
    finish_phase("one-sector copy, fill");
    u_net.latency_min = 40;
    u_net.latency_max = 40;
    u_net.credit_delay_min = 30;
    u_net.credit_delay_max = 30;
    issue(0, copy_cmd(2, 1, 0, take_chunk(4'h1, 32), 0, 3));
    waited = 0;
    while (net_req_valid !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (net_req_valid !== 1'b1)
      fail("one-sector copy sent no request");
    clocks(3);
    clk_reset(8);
    wait_up();
    reset_space();

    // Enough requests to use every credit, whose credits come back late
    u_net.latency_min = 20;
    u_net.latency_max = 20;
    u_net.credit_delay_min = 60;
    u_net.credit_delay_max = 60;
    u_net.outstanding_peak = 0;
    for (int k = 0; k < NUM_CORES; k++) begin
      d[k] = tile_desc(1, 128, 128, 64, 16, k);
      load(k, 4, d[k]);
      issue(k, copy_cmd(4, 1, 0, take_chunk(4'(1 << k), 2048, 1), 0, 2));
    end
    finish_phase("credits after a reset");
    $display("credits after a reset: at most %0d requests without a credit", u_net.outstanding_peak);
    if (u_net.outstanding_peak != 8)
      fail($sformatf("at most %0d requests were waiting for a credit, the test needs 8", u_net.outstanding_peak));
    u_net.credit_delay_min = 2;
    u_net.credit_delay_max = 2;
  endtask

  // Returns 0.1 ns after the edge that took the transfer's address phase
  task automatic wait_data_phase(int id);
    do begin
      @(posedge hclk);
      #0.1;
    end while (!(u_ahb.data_busy && u_ahb.data_phase.id == id));
  endtask

  // hclk resets with copies running, a transfer in the first cycle after one, and a write cut short
  task automatic test_hclk_reset();
    desc_t d [NUM_CORES];
    bit [31:0] data;
    int id;

    check_register_map();

    u_net.latency_min = 20;
    u_net.latency_max = 60;
    for (int k = 0; k < NUM_CORES; k++) begin
      grant_mode[k] = 1;
      grant_percent[k] = 70;
      d[k] = tile_desc(1, 128, 128, 64, 64, k);
      load(k, 0, d[k]);
      issue(k, copy_cmd(0, 1, 0, take_chunk(4'(1 << k), 8192, 1)));
      issue(k, copy_cmd(0, 2, (k == 1) ? 4'hD : 0, take_chunk((k == 1) ? 4'hF : 4'(1 << k), 8192, 0), 64, 64));
    end
    clocks(100);

    // Reset during a read, then a write and a read in the first cycle after it
    for (int i = 0; i < 4; i++) begin
      id = u_ahb.post(0, REG_SECTORS, 0);
      wait_data_phase(id);
      #(0.3 + 0.5 * i);
      u_ahb.reset_now(2 + i);
      begin
        int first;
        int second;
        first = u_ahb.post(1, REG_SCRATCH, 32'hC001_0000 + i);
        second = u_ahb.post(0, REG_SCRATCH, 0);
        u_ahb.wait_done(second);
        if (u_ahb.results[first].error || u_ahb.results[second].error
            || u_ahb.results[second].rdata != 32'hC001_0000 + i)
          fail($sformatf("transfers in the first hclk cycle after hresetn: %s %s %h",
                         u_ahb.results[first].error ? "ERROR" : "OKAY",
                         u_ahb.results[second].error ? "ERROR" : "OKAY",
                         u_ahb.results[second].rdata));
      end
    end

    // Reset 1 ns after a write was handed to the crossing, at several points of it
    for (int i = 0; i < 12; i++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] reg_addr;
      reg_addr = (i % 3 == 2) ? REG_STATUS : REG_SCRATCH;
      old_value = (i % 2) ? 32'h0F0F_3C3C : 32'h9696_A5A5;
      new_value = ~old_value ^ (32'h1 << i);
      ahb_write(REG_SCRATCH, old_value);
      id = u_ahb.post(1, reg_addr, (reg_addr == REG_STATUS) ? 32'h0 : new_value);
      wait_data_phase(id);
      // The write data is held at the edge after the address phase
      repeat (1 + i / 3) @(posedge hclk);
      #1.0;
      u_ahb.reset_now(2 + i % 3);
      clocks(20);
      ahb_read(REG_SCRATCH, data);
      if (reg_addr == REG_SCRATCH && data != old_value && data != new_value)
        fail($sformatf("SCRATCH %h after a write cut by hresetn, old %h new %h", data, old_value, new_value));
      if (reg_addr == REG_STATUS && data != old_value)
        fail($sformatf("SCRATCH %h changed by a write of STATUS cut by hresetn", data));
      ahb_expect(REG_ID, ID_VALUE);
    end
    finish_phase("copies across hclk resets");

    // test_mode high with scan_en low: only the reset synchronizers are bypassed
    test_mode = 1;
    clk_reset(8);
    wait_up();
    reset_space();
    for (int k = 0; k < NUM_CORES; k++) begin
      grant_mode[k] = 0;
      d[k] = tile_desc(1, 64, 64, 32, 16, k);
      load(k, 3, d[k]);
      issue(k, copy_cmd(3, 5, (k == 2) ? 4'hB : 0, take_chunk((k == 2) ? 4'hF : 4'(1 << k), 1024, 1), 0, k));
    end
    ahb_write(REG_SCRATCH, 32'h600D_7E57);
    ahb_expect(REG_SCRATCH, 32'h600D_7E57);
    finish_phase("test_mode high");
    test_mode = 0;
  endtask

  // Updates of refused copies in a row at each core's barrier port
  int error_run [NUM_CORES];
  int error_run_longest [NUM_CORES];

  always @(posedge clk) begin
    for (int k = 0; k < NUM_CORES; k++)
      if (rst_n && bar_valid[k] === 1'b1 && bar_error[k] === 1'b1 && bar_bytes[k] == 0) begin
        error_run[k]++;
        if (error_run[k] > error_run_longest[k])
          error_run_longest[k] = error_run[k];
      end else begin
        error_run[k] = 0;
      end
  end

  // Network requests of core 1: its last multicast sector and the unicast requests after it
  bit     watch_requests = 0;
  longint last_mcast_request;
  longint unicast_requests [$];

  always @(posedge clk) begin
    if (watch_requests && rst_n && net_req_valid === 1'b1) begin
      bit mcast;
      mcast = 0;
      for (int s = 0; s < 4; s++)
        if (net_req_data[41 + s] && net_req_data[49 + 7 * s + 6])
          mcast = 1;
      if (mcast && net_req_data[46])
        last_mcast_request = edges;
      if (!mcast && net_req_data[48:45] == 4'b0010)
        unicast_requests.push_back(edges);
    end
  end

  task automatic test_streams();
    refused_flood();
    multicast_flood();
  endtask

  // Cores 1 to 3 send core 0 a stream of copies that cannot run, as fast as the spine takes multicast
  // sectors, with a one-sector copy into core 0 now and then. Each such copy's bytes are counted behind
  // the refused copies' updates and wait for as long as those come in every cycle.
  task automatic refused_flood();
    desc_t d;
    u_net.latency_min = 4;
    u_net.latency_max = 4;
    for (int k = 1; k < NUM_CORES; k++) begin
      d = tile_desc(1, 64, 64, 16, 1, k);
      load(k, 2, d);
    end
    finish_phase("refused flood, fills");
    error_run_longest = '{default: 0};
    core_report_span = '{default: 0};
    core_report_delay = '{default: 0};
    for (int i = 0; i < 160; i++)
      for (int k = 1; k < NUM_CORES; k++)
        if (i % 40 == k)
          issue(k, copy_cmd(2, i % 8, 4'h1, take_chunk(4'h1, 32), 0, i));
        else
          issue(k, copy_cmd(14, 8 + (i + k) % 8, 4'h1, 0));
    finish_phase("refused flood", 30000);
    $display("refused flood: core 0 sent up to %0d updates of refused copies in a row", error_run_longest[0]);
    $display("refused flood: bytes reported at most %0d cycles after their last grant, %0d without those updates",
             core_report_span[0], core_report_delay[0]);
  endtask

  // Cores 0, 2 and 3 multicast to all four cores while core 1 runs a unicast copy of its own
  task automatic multicast_flood();
    desc_t d;
    int first_after;
    longint issued_at;
    reset_space();
    for (int k = 0; k < NUM_CORES; k++)
      core_clear(k);
    model.reset_expect();
    u_net.latency_min = 32;
    u_net.latency_max = 32;
    for (int k = 0; k < NUM_CORES; k++) begin
      d = tile_desc(1, 128, 128, 64, 64, k);
      load(k, 1, d);
    end
    finish_phase("multicast flood, fills");
    watch_requests = 1;
    last_mcast_request = -1;
    unicast_requests.delete();
    issue(0, copy_cmd(1, 1, 4'hF, take_chunk(4'hF, 8192, 0)));
    issue(2, copy_cmd(1, 2, 4'hF, take_chunk(4'hF, 8192, 0), 64, 0));
    issue(3, copy_cmd(1, 3, 4'hF, take_chunk(4'hF, 8192, 0), 0, 64));
    issue(0, copy_cmd(1, 4, 4'hF, take_chunk(4'hF, 8192, 0), 64, 64));
    clocks(120);
    issued_at = edges;
    issue(1, copy_cmd(1, 5, 0, take_chunk(4'h2, 8192, 0)));
    finish_phase("multicast flood", 30000);
    watch_requests = 0;
    first_after = -1;
    foreach (unicast_requests[i])
      if (unicast_requests[i] > last_mcast_request) begin
        first_after = int'(unicast_requests[i] - last_mcast_request);
        break;
      end
    $display("multicast flood: %0d unicast requests of core 1, the first %0d cycles after it was issued",
             unicast_requests.size(), unicast_requests.size() ? unicast_requests[0] - issued_at : -1);
    $display("multicast flood: first unicast request of core 1 %0d cycles after the last multicast one", first_after);
    if (first_after > 16)
      fail($sformatf("core 1's unicast requests went on %0d cycles after its last multicast request, more than 16",
                     first_after));
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new();
    reset_space();
    for (int k = 0; k < NUM_CORES; k++) begin
      grant_mode[k] = 0;
      grant_percent[k] = 100;
      cmd_gap_percent[k] = 0;
      core_errors[k] = 0;
      core_accepted[k] = 0;
      core_clear(k);
    end

    fork
      begin
        while (cycle < WATCHDOG_CYCLES)
          @(posedge clk);
        $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
        $finish;
      end
    join_none

    // First reset of both domains
    rst_n = 0;
    clocks(20);
    @(negedge clk);
    started = 1;
    rst_n = 1;
    wait_up();
    while (hresetn !== 1'b1)
      @(posedge hclk);

    case (test_name)
      "workload":   test_workload();
      "rate":       test_rate();
      "random":     test_random(0);
      "credits":    test_random(1);
      "im2col":     test_im2col();
      "bounds":     test_bounds();
      "reload":     test_reload();
      "errors":     test_errors();
      "clk_reset":  test_clk_reset();
      "hclk_reset": test_hclk_reset();
      "pool":       test_pool();
      "streams":    test_streams();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    report();
  end

  task automatic report();
    int total;
    total = errors + u_net.errors + u_ahb.errors;
    for (int k = 0; k < NUM_CORES; k++)
      total += core_errors[k];
    $display("test %s: %0d cycles, %0d sectors returned, %0d copies run, %0d refused, %0d fills failed",
             test_name, cycle, u_net.sectors_total, model.copies_run, model.copies_refused, model.fills_failed);
    $display("test %s: %0d bytes read, %0d bytes zero-filled, %0d multicast sectors, at most %0d in the network",
             test_name, model.bytes_read, model.bytes_filled, u_net.multicast_sectors, u_net.multicast_peak);
    $display("test %s: largest barrier update %0d bytes", test_name,
             core_bar_largest.max() with (item)[0]);
    $display("test %s: longest wait for a barrier report %0d cycles, %0d with updates of refused copies",
             test_name, core_report_delay.max() with (item)[0], core_report_span.max() with (item)[0]);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

endmodule
