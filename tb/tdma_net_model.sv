// On-chip network seen from the cluster: request credits, two return channels
module tdma_net_model
  import tdma_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [79:0]  req_data,
  output logic         req_credit,
  output logic         ret0_valid,
  output logic [275:0] ret0_data,
  input  logic         ret0_credit,
  output logic         ret1_valid,
  output logic [275:0] ret1_data,
  input  logic         ret1_credit
);

  localparam int REQ_CREDITS = 8;
  localparam int RET_DEPTH   = 6;
  localparam longint HELD    = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint          ready;
    longint          order;
    int              channel;
    longint unsigned sector;
    bit [3:0]        dest;
    bit [6:0]        tag;
    bit              error;
  } response_t;

  // Settings, changed by the tests between phases
  int latency_min  = 32;
  int latency_max  = 32;
  int channel_mode = 0;      // 0 alternate, 1 random, 2 channel 0 only, 3 channel 1 only
  int credit_delay_min = 2;
  int credit_delay_max = 2;
  int stall_percent = 0;     // chance that a channel skips a cycle with a sector ready
  bit hold = 0;              // responses wait for release()

  // State
  response_t pending [$];
  longint    credit_due [$];
  int        credit_epoch [$];
  int        epoch;
  int        driven_epoch;
  int        outstanding;
  int        ret_credits [2];
  int        req_credits;
  bit        tag_busy [NUM_CORES][128];
  longint    cycle;
  longint    order;
  bit        toggle;

  // Figures and counts
  longint unsigned sectors_sent;     // since the last clk reset
  longint unsigned sectors_total;
  longint unsigned requests;
  longint unsigned sectors_requested;
  longint unsigned multicast_sectors;
  int              outstanding_peak;
  int              multicast_busy;
  int              multicast_peak;
  longint unsigned busy_cycles;
  longint unsigned busy_sent;
  longint          last_valid_cycle;
  int              errors;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR net cycle %0d: %s", cycle, text);
  endtask

  function automatic void release_sector(longint unsigned sector);
    foreach (pending[i])
      if (pending[i].sector == sector && pending[i].ready == HELD) begin
        pending[i].ready = cycle;
        return;
      end
  endfunction

  function automatic void release_all();
    foreach (pending[i])
      if (pending[i].ready == HELD)
        pending[i].ready = cycle;
  endfunction

  function automatic void release_unicast();
    foreach (pending[i])
      if (pending[i].tag < 64 && pending[i].ready == HELD)
        pending[i].ready = cycle;
  endfunction

  function automatic bit is_pending(longint unsigned sector);
    foreach (pending[i])
      if (pending[i].sector == sector)
        return 1;
    return 0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].ready == HELD)
        count++;
    return count;
  endfunction

  function automatic void reset_counts();
    busy_cycles  = 0;
    busy_sent    = 0;
  endfunction

  function automatic int pick(int channel);
    int best;
    best = -1;
    foreach (pending[i])
      if (pending[i].channel == channel && pending[i].ready <= cycle)
        if (best < 0 || pending[i].ready < pending[best].ready
            || (pending[i].ready == pending[best].ready && pending[i].order < pending[best].order))
          best = i;
    return best;
  endfunction

  function automatic logic [275:0] frame(response_t r);
    logic [275:0] data;
    data[255:0]   = r.error ? {8{$urandom}} : mem_sector(r.sector);
    data[259:256] = r.dest;
    data[266:260] = r.tag;
    data[267]     = r.error;
    data[275:268] = 8'($urandom);
    return data;
  endfunction

  task automatic take_request();
    longint unsigned line;
    bit [3:0] mask;
    bit [3:0] dest;
    bit [6:0] tag;
    response_t r;
    int latency;

    line = req_data[40:0];
    mask = req_data[44:41];
    dest = req_data[48:45];
    requests++;
    for (int s = 0; s < 4; s++)
      sectors_requested += mask[s];

    if (req_credits <= 0)
      fail("request sent without a credit");
    req_credits--;
    // Requests since the reset whose own credit has not come back
    outstanding++;
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    if (outstanding > REQ_CREDITS)
      fail($sformatf("%0d requests without a credit, more than %0d", outstanding, REQ_CREDITS));
    if (req_data[79:77] != 0)
      fail("request reserved bits set");
    if (mask == 0)
      fail("request with no sector");
    if (dest == 0)
      fail("request with no destination");

    for (int s = 0; s < 4; s++) begin
      if (!mask[s])
        continue;
      tag = req_data[49 + 7 * s +: 7];
      if (tag < 64 && !$onehot(dest))
        fail($sformatf("local tag %0d sent to several partitions %b", tag, dest));
      for (int k = 0; k < NUM_CORES; k++)
        if (dest[k]) begin
          if (tag_busy[k][tag])
            fail($sformatf("tag %0d of partition %0d requested again before its return", tag, k));
          tag_busy[k][tag] = 1;
        end
      if (tag >= 64) begin
        multicast_sectors++;
        multicast_busy++;
        if (multicast_busy > multicast_peak)
          multicast_peak = multicast_busy;
      end
      r.sector = line * 4 + s;
      if (!needed_sectors.exists(r.sector))
        fail($sformatf("request for sector %h that no command reads", r.sector));
      latency = (latency_max > latency_min) ? latency_min + int'($urandom_range(latency_max - latency_min)) : latency_min;
      r.ready = hold ? HELD : cycle + latency - 1;
      r.order = order++;
      r.dest  = dest;
      r.tag   = tag;
      r.error = error_sectors.exists(r.sector);
      case (channel_mode)
        0: begin
          r.channel = toggle;
          toggle = !toggle;
        end
        1: r.channel = int'($urandom_range(1));
        2: r.channel = 0;
        default: r.channel = 1;
      endcase
      pending.push_back(r);
    end

    latency = (credit_delay_max > credit_delay_min)
              ? credit_delay_min + int'($urandom_range(credit_delay_max - credit_delay_min))
              : credit_delay_min;
    // Credits go back in the order they fall due
    begin
      int place;
      place = credit_due.size();
      while (place > 0 && credit_due[place - 1] > cycle + latency - 1)
        place--;
      credit_due.insert(place, cycle + latency - 1);
      credit_epoch.insert(place, epoch);
    end
  endtask

  initial begin
    req_credit = 0;
    ret0_valid = 0;
    ret1_valid = 0;
    ret0_data  = '0;
    ret1_data  = '0;
    cycle = 0;
    order = 0;
    errors = 0;
    requests = 0;
    sectors_requested = 0;
    multicast_sectors = 0;
    multicast_busy = 0;
    multicast_peak = 0;
    outstanding_peak = 0;
    epoch = 0;
    driven_epoch = -1;
    outstanding = 0;
    last_valid_cycle = 0;
    sectors_sent = 0;
    sectors_total = 0;
    reset_counts();
  end

  always @(posedge clk) begin
    int chosen [2];
    int sent;
    bit busy [2];

    cycle++;
    if (!rst_n) begin
      // Responses and credits of requests from before the reset are dropped
      pending.delete();
      credit_due.delete();
      credit_epoch.delete();
      epoch++;
      driven_epoch = -1;
      outstanding = 0;
      ret_credits[0] = RET_DEPTH;
      ret_credits[1] = RET_DEPTH;
      req_credits = REQ_CREDITS;
      foreach (tag_busy[k, t])
        tag_busy[k][t] = 0;
      multicast_busy = 0;
      toggle = 0;
      sectors_sent = 0;
      req_credit <= 0;
      ret0_valid <= 0;
      ret1_valid <= 0;
    end else begin
      // Credits back from the cluster
      if (ret0_credit)
        ret_credits[0]++;
      if (ret1_credit)
        ret_credits[1]++;
      for (int ch = 0; ch < 2; ch++)
        if (ret_credits[ch] > RET_DEPTH) begin
          fail($sformatf("return channel %0d got more credits back than it used", ch));
          ret_credits[ch] = RET_DEPTH;
        end

      if (req_valid)
        take_request();
      if (req_credit) begin
        req_credits++;
        if (driven_epoch == epoch)
          outstanding--;
      end

      // Request credits back to the cluster
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        driven_epoch = credit_epoch.pop_front();
        req_credit <= 1;
      end else begin
        req_credit <= 0;
      end

      // Returns, oldest ready first on each channel
      sent = 0;
      for (int ch = 0; ch < 2; ch++) begin
        chosen[ch] = pick(ch);
        busy[ch] = chosen[ch] >= 0;
        if (chosen[ch] >= 0 && (ret_credits[ch] == 0 || int'($urandom_range(99)) < stall_percent))
          chosen[ch] = -1;
      end
      for (int ch = 0; ch < 2; ch++) begin
        if (chosen[ch] >= 0) begin
          response_t r;
          r = pending[chosen[ch]];
          ret_credits[ch]--;
          for (int k = 0; k < NUM_CORES; k++)
            if (r.dest[k])
              tag_busy[k][r.tag] = 0;
          if (r.tag >= 64)
            multicast_busy--;
          if (ch == 0) begin
            ret0_valid <= 1;
            ret0_data  <= frame(r);
          end else begin
            ret1_valid <= 1;
            ret1_data  <= frame(r);
          end
          sent++;
        end else begin
          if (ch == 0) begin
            ret0_valid <= 0;
            ret0_data  <= {9{$urandom}};
          end else begin
            ret1_valid <= 0;
            ret1_data  <= {9{$urandom}};
          end
        end
      end
      // Remove the higher index first so the lower one stays put
      if (chosen[0] > chosen[1]) begin
        pending.delete(chosen[0]);
        if (chosen[1] >= 0)
          pending.delete(chosen[1]);
      end else begin
        if (chosen[1] >= 0)
          pending.delete(chosen[1]);
        if (chosen[0] >= 0)
          pending.delete(chosen[0]);
      end
      sectors_sent += sent;
      sectors_total += sent;
      if (sent > 0)
        last_valid_cycle = cycle + 1;
      if (busy[0] && busy[1]) begin
        busy_cycles++;
        busy_sent += sent;
      end
    end
  end

endmodule
