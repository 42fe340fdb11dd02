// AHB-Lite master on hclk, with the reset of its own domain
module tdma_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  typedef struct {
    int          id;
    bit          write;
    bit [31:0]   addr;
    bit [31:0]   data;
    bit [2:0]    size;
    bit [1:0]    trans;
    bit          select;
  } transfer_t;

  typedef struct {
    int          id;
    bit          done;
    bit          error;
    bit [31:0]   rdata;
  } result_t;

  transfer_t queue [$];
  result_t   results [int];
  int        next_id;
  int        reset_left;
  int        errors;
  longint    cycle;

  // Transfer in address phase and in data phase
  bit        address_busy;
  transfer_t address_phase;
  bit        data_busy;
  transfer_t data_phase;
  bit        error_first;

  assign hready = hreadyout;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ahb hclk cycle %0d: %s", cycle, text);
  endtask

  function automatic int post(bit write, bit [31:0] addr, bit [31:0] data, bit [2:0] size = 3'd2,
                              bit [1:0] trans = 2'd2, bit select = 1);
    transfer_t t;
    t.id     = next_id++;
    t.write  = write;
    t.addr   = addr;
    t.data   = data;
    t.size   = size;
    t.trans  = trans;
    t.select = select;
    queue.push_back(t);
    return t.id;
  endfunction

  function automatic bit finished(int id);
    return results.exists(id) && results[id].done;
  endfunction

  // A transfer that never ends is reported and then counted as an ERROR response
  task automatic wait_done(int id);
    int waited;
    waited = 0;
    while (!finished(id) && waited < 4000) begin
      @(posedge hclk);
      waited++;
    end
    if (!finished(id)) begin
      fail($sformatf("transfer %0d never ended", id));
      results[id] = '{id: id, done: 1, error: 1, rdata: 0};
    end
  endtask

  task automatic write(bit [31:0] addr, bit [31:0] data, output bit error, input bit [2:0] size = 3'd2);
    int id;
    id = post(1, addr, data, size);
    wait_done(id);
    error = results[id].error;
  endtask

  task automatic read(bit [31:0] addr, output bit [31:0] data, output bit error);
    int id;
    id = post(0, addr, 0);
    wait_done(id);
    data  = results[id].rdata;
    error = results[id].error;
  endtask

  // Reset of the hclk domain, asserted now and released in step with hclk after the given edges
  function automatic void reset_now(int cycles);
    hresetn = 0;
    reset_left = cycles;
  endfunction

  function automatic void drive_idle();
    hsel   <= 0;
    htrans <= 2'd0;
    haddr  <= $urandom;
    hwrite <= $urandom;
    hsize  <= 3'd2;
  endfunction

  function automatic void drive_address(transfer_t t);
    hsel   <= t.select;
    htrans <= t.trans;
    haddr  <= t.addr;
    hwrite <= t.write;
    hsize  <= t.size;
  endfunction

  initial begin
    hresetn   = 0;
    hsel      = 0;
    haddr     = 0;
    htrans    = 0;
    hwrite    = 0;
    hsize     = 3'd2;
    hburst    = 0;
    hprot     = 4'b0011;
    hmastlock = 0;
    hwdata    = 0;
    next_id   = 0;
    reset_left = 4;
    errors    = 0;
    cycle     = 0;
    address_busy = 0;
    data_busy    = 0;
    error_first  = 0;
  end

  always @(posedge hclk) begin
    cycle++;
    if (hresetn === 1'b1 && ($isunknown(hreadyout) || $isunknown(hresp)))
      fail("unknown response");
    if (data_busy && hreadyout === 1'b1 && !hresp && !data_phase.write && $isunknown(hrdata))
      fail("unknown read data");
    if (reset_left > 0) begin
      // Transfers in flight are abandoned; the next one starts with the release
      if (data_busy)
        results[data_phase.id] = '{id: data_phase.id, done: 1, error: 1, rdata: 0};
      if (address_busy)
        results[address_phase.id] = '{id: address_phase.id, done: 1, error: 1, rdata: 0};
      data_busy <= 0;
      error_first <= 0;
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        hresetn <= 1;
        if (queue.size() > 0) begin
          address_phase <= queue[0];
          address_busy  <= 1;
          drive_address(queue.pop_front());
        end else begin
          address_busy <= 0;
          drive_idle();
        end
      end else begin
        address_busy <= 0;
        drive_idle();
      end
    end else begin
      // Response rules
      if (!data_busy && (!hreadyout || hresp))
        fail($sformatf("response %b/%b with no transfer in its data phase", hreadyout, hresp));
      if (error_first && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (data_busy && hresp && hreadyout && !error_first)
        fail("ERROR response with no first cycle");
      error_first <= data_busy && hresp && !hreadyout;

      if (hreadyout) begin
        if (data_busy)
          results[data_phase.id] = '{id: data_phase.id, done: 1, error: hresp, rdata: hrdata};
        data_busy  <= address_busy;
        data_phase <= address_phase;
        if (address_busy && address_phase.write)
          hwdata <= address_phase.data;
        else
          hwdata <= $urandom;
        if (queue.size() > 0) begin
          address_phase <= queue[0];
          address_busy  <= queue[0].select && queue[0].trans[1];
          if (!(queue[0].select && queue[0].trans[1]))
            results[queue[0].id] = '{id: queue[0].id, done: 1, error: 0, rdata: 0};
          drive_address(queue.pop_front());
        end else begin
          address_busy <= 0;
          drive_idle();
        end
      end
    end
  end

endmodule
