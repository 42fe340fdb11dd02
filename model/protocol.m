-- Tag, credit and barrier protocol between the partitions, the spine and the network

const
  PARTS : 2;
  LOCAL_TAGS : 2;
  MCAST_TAGS : 3;
  SECTORS : 2;
  CHANNELS : 2;
  RET_DEPTH : 2;
  REQ_CREDITS : 1;
  COPIES : 2;
  OTHER_COPIES : 1;
  RESETS : 1;

  -- 0 is the specified design; the others are probes that must fail
  --   1 network keeps responses across a clk reset
  --   2 network returns a request credit owed from before a clk reset
  --   3 unicast copies of one core must land in command order
  PROBE : 0;

type
  part_t : 0..PARTS-1;
  mtag_t : 0..MCAST_TAGS-1;
  tag_t : 0..LOCAL_TAGS+MCAST_TAGS-1;
  net_tag_t : 0..PARTS*LOCAL_TAGS+MCAST_TAGS-1;
  sector_t : 0..SECTORS-1;
  chan_t : 0..CHANNELS-1;
  ret_t : 0..CHANNELS*RET_DEPTH-1;
  ret_count_t : 0..CHANNELS*RET_DEPTH;
  copy_t : 0..COPIES-1;
  copy_count_t : 0..COPIES;
  credit_t : 0..REQ_CREDITS+1;
  ret_credit_t : 0..RET_DEPTH;
  units_t : 0..PARTS*COPIES*SECTORS;
  errors_t : 0..PARTS*COPIES;
  mask_t : array [part_t] of boolean;
  kind_t : enum { DATA, ZERO, FAIL };

  -- which sector a piece of data belongs to, and whether it was asked for
  -- before or after the last reset (copy is kept for probe 3 only)
  source_t : record
    part : part_t;
    sector : sector_t;
    epoch : boolean;
    copy : copy_t;
  end;

  tag_state_t : record
    held : boolean;
    kind : kind_t;
    source : source_t;
    data_valid : boolean;
  end;

  walker_t : record
    active : boolean;
    copy : copy_t;
    mcast : boolean;
    dest : mask_t;
    cannot_run : boolean;
    kinds : array [sector_t] of kind_t;
    next : sector_t;
  end;

  group_t : record
    valid : boolean;
    dest : mask_t;
    copy : copy_t;
    requested : array [sector_t] of boolean;
    tag : array [sector_t] of net_tag_t;
  end;

  partition_t : record
    tags : array [tag_t] of tag_state_t;
    walker : walker_t;
    started : copy_count_t;
  end;

  net_sector_t : record
    valid : boolean;
    dest : mask_t;
    source : source_t;
  end;

  ret_entry_t : record
    chan : chan_t;
    tag : net_tag_t;
    pending : mask_t;
    source : source_t;
  end;

  last_write_t : record
    valid : boolean;
    unicast : boolean;
    part : part_t;
    copy : copy_t;
  end;

var
  part : array [part_t] of partition_t;

  -- spine
  group : array [part_t] of group_t;
  request : array [part_t] of group_t;
  pool : array [mtag_t] of mask_t;
  req_credits : credit_t;
  ret : array [ret_t] of ret_entry_t;
  ret_count : ret_count_t;

  -- network
  net : array [net_tag_t] of net_sector_t;
  credit_owed : 0..REQ_CREDITS;
  ret_credits : array [chan_t] of ret_credit_t;

  -- checker
  resets_left : 0..RESETS;
  epoch : boolean;
  owed : array [part_t] of units_t;
  owed_errors : array [part_t] of errors_t;
  last_write : array [part_t] of array [sector_t] of last_write_t;

-- tag names

function net_tag(p : part_t; t : tag_t) : net_tag_t;
begin
  if t < LOCAL_TAGS then
    return p * LOCAL_TAGS + t;
  end;
  return PARTS * LOCAL_TAGS + t - LOCAL_TAGS;
end;

function local_tag(n : net_tag_t) : tag_t;
begin
  if n < PARTS * LOCAL_TAGS then
    return n % LOCAL_TAGS;
  end;
  return LOCAL_TAGS + n - PARTS * LOCAL_TAGS;
end;

function free_local_tag(p : part_t) : tag_t;
begin
  for t : tag_t do
    if t < LOCAL_TAGS & !part[p].tags[t].held then
      return t;
    end;
  end;
  return LOCAL_TAGS;
end;

function free_pool_tag() : 0..MCAST_TAGS;
begin
  for m : mtag_t do
    if forall d : part_t do !pool[m][d] end then
      return m;
    end;
  end;
  return MCAST_TAGS;
end;

-- a unicast DATA sector closes its group when no DATA sector of the copy follows
function closes_group(p : part_t) : boolean;
begin
  alias w : part[p].walker do
    if w.cannot_run | w.next = SECTORS - 1 then
      return true;
    end;
    if w.mcast then
      return false;
    end;
    for s : sector_t do
      if s > w.next & w.kinds[s] = DATA then
        return false;
      end;
    end;
    return true;
  end;
end;

procedure clear_tag(var t : tag_state_t);
begin
  undefine t;
  t.held := false;
end;

procedure clear_group(var g : group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_walker(var w : walker_t);
begin
  undefine w;
  w.active := false;
end;

procedure add_to_group(p : part_t; t : tag_t);
begin
  alias w : part[p].walker; g : group[p] do
    if !g.valid then
      g.valid := true;
      g.dest := w.dest;
      if PROBE = 3 then
        g.copy := w.copy;
      end;
      for s : sector_t do
        g.requested[s] := false;
      end;
    end;
    g.requested[w.next] := true;
    g.tag[w.next] := net_tag(p, t);
  end;
end;

procedure close_group(p : part_t);
begin
  if group[p].valid then
    request[p] := group[p];
  end;
  clear_group(group[p]);
end;

procedure advance_walker(p : part_t);
begin
  alias w : part[p].walker do
    if w.cannot_run | w.next = SECTORS - 1 then
      clear_walker(w);
    else
      w.next := w.next + 1;
    end;
  end;
end;

procedure free_tag(p : part_t; t : tag_t);
begin
  clear_tag(part[p].tags[t]);
  if t >= LOCAL_TAGS then
    if !pool[t - LOCAL_TAGS][p] then
      error "free of a multicast tag not held";
    end;
    pool[t - LOCAL_TAGS][p] := false;
  end;
end;

procedure count_bytes(p : part_t; n : units_t);
begin
  if owed[p] < n then
    error "barrier counted more than its copies";
  end;
  owed[p] := owed[p] - n;
end;

procedure count_error(p : part_t);
begin
  if owed_errors[p] = 0 then
    error "error update for no failed copy";
  end;
  owed_errors[p] := owed_errors[p] - 1;
end;

procedure reset_all();
begin
  for p : part_t do
    for t : tag_t do
      clear_tag(part[p].tags[t]);
    end;
    clear_walker(part[p].walker);
    clear_group(group[p]);
    clear_group(request[p]);
    owed[p] := 0;
    owed_errors[p] := 0;
  end;
  for m : mtag_t do
    for d : part_t do
      pool[m][d] := false;
    end;
  end;
  req_credits := REQ_CREDITS;
  undefine ret;
  ret_count := 0;
  for c : chan_t do
    ret_credits[c] := RET_DEPTH;
  end;

  -- the network drops every response to a request sent before the reset
  if PROBE != 1 then
    for n : net_tag_t do
      undefine net[n];
      net[n].valid := false;
    end;
  end;
  if PROBE != 2 then
    credit_owed := 0;
  end;
end;

function entries_on(c : chan_t) : ret_count_t;
var n : ret_count_t;
begin
  n := 0;
  for i : ret_t do
    if i < ret_count & ret[i].chan = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiescent() : boolean;
begin
  for p : part_t do
    if part[p].walker.active | group[p].valid | request[p].valid then
      return false;
    end;
    for t : tag_t do
      if part[p].tags[t].held then
        return false;
      end;
    end;
    for m : mtag_t do
      if pool[m][p] then
        return false;
      end;
    end;
  end;
  for n : net_tag_t do
    if net[n].valid then
      return false;
    end;
  end;
  return ret_count = 0 & credit_owed = 0;
end;

startstate "reset"
begin
  undefine net;
  credit_owed := 0;
  resets_left := RESETS;
  epoch := false;
  undefine last_write;
  for p : part_t do
    part[p].started := 0;
    for s : sector_t do
      last_write[p][s].valid := false;
    end;
  end;
  for n : net_tag_t do
    net[n].valid := false;
  end;
  reset_all();
end;

-- commands

ruleset p : part_t; cast : 0..2; pattern : 0..1 do
  rule "start copy"
    !part[p].walker.active & part[p].started < (p = 0 ? COPIES : OTHER_COPIES)
  ==>
  begin
    alias w : part[p].walker do
      w.active := true;
      if PROBE = 3 then
        w.copy := part[p].started;
      end;
      w.mcast := cast != 0;
      for d : part_t do
        w.dest[d] := (cast = 0 & d = p) | cast = 1 | (cast = 2 & d != p);
        if w.dest[d] then
          owed[d] := owed[d] + SECTORS;
        end;
      end;
      w.cannot_run := false;
      for s : sector_t do
        w.kinds[s] := (pattern = 1 & s = SECTORS - 1) ? ZERO : DATA;
      end;
      w.next := 0;
    end;
    part[p].started := part[p].started + 1;
  end;
end;

ruleset p : part_t; cast : 0..1 do
  rule "start copy that cannot run"
    !part[p].walker.active & part[p].started < (p = 0 ? COPIES : OTHER_COPIES)
  ==>
  begin
    alias w : part[p].walker do
      w.active := true;
      if PROBE = 3 then
        w.copy := part[p].started;
      end;
      w.mcast := cast != 0;
      for d : part_t do
        w.dest[d] := (cast = 0 & d = p) | cast = 1 | (cast = 2 & d != p);
        if w.dest[d] then
          owed_errors[d] := owed_errors[d] + 1;
        end;
      end;
      w.cannot_run := true;
      for s : sector_t do
        w.kinds[s] := FAIL;
      end;
      w.next := 0;
    end;
    part[p].started := part[p].started + 1;
  end;
end;

-- request issue

ruleset p : part_t do
  rule "issue unicast sector"
    part[p].walker.active & !part[p].walker.mcast & free_local_tag(p) < LOCAL_TAGS
    & (part[p].walker.kinds[part[p].walker.next] != DATA
       | !(closes_group(p) & request[p].valid))
  ==>
  var t : tag_t;
  begin
    t := free_local_tag(p);
    alias w : part[p].walker; e : part[p].tags[t] do
      e.held := true;
      e.kind := w.kinds[w.next];
      e.source.part := p;
      e.source.sector := w.next;
      e.source.epoch := epoch;
      if PROBE = 3 then
        e.source.copy := w.copy;
      end;
      e.data_valid := e.kind != DATA;
      if e.kind = DATA then
        add_to_group(p, t);
        if closes_group(p) then
          close_group(p);
        end;
      end;
    end;
    advance_walker(p);
  end;

  -- the spine allocates the tag and writes the entry into every destination
  rule "issue multicast sector"
    part[p].walker.active & part[p].walker.mcast & free_pool_tag() < MCAST_TAGS
    & !(closes_group(p) & request[p].valid)
  ==>
  var m : mtag_t;
  begin
    m := free_pool_tag();
    alias w : part[p].walker do
      pool[m] := w.dest;
      for d : part_t do
        if w.dest[d] then
          alias e : part[d].tags[LOCAL_TAGS + m] do
            if e.held then
              error "tracking write to a busy tag";
            end;
            e.held := true;
            e.kind := w.kinds[w.next];
            e.source.part := p;
            e.source.sector := w.next;
            e.source.epoch := epoch;
            if PROBE = 3 then
              e.source.copy := w.copy;
            end;
            e.data_valid := e.kind != DATA;
          end;
        end;
      end;
      if w.kinds[w.next] = DATA then
        add_to_group(p, LOCAL_TAGS + m);
      end;
      if closes_group(p) then
        close_group(p);
      end;
    end;
    advance_walker(p);
  end;
end;

-- request arbiter and network

ruleset p : part_t do
  rule "send line request"
    request[p].valid & req_credits > 0
  ==>
  begin
    for s : sector_t do
      if request[p].requested[s] then
        alias n : net[request[p].tag[s]] do
          if n.valid then
            error "tag requested while still in the network";
          end;
          n.valid := true;
          n.dest := request[p].dest;
          n.source.part := p;
          n.source.sector := s;
          n.source.epoch := epoch;
          if PROBE = 3 then
            n.source.copy := request[p].copy;
          end;
        end;
      end;
    end;
    clear_group(request[p]);
    req_credits := req_credits - 1;
    credit_owed := credit_owed + 1;
  end;
end;

rule "request credit"
  credit_owed > 0
==>
begin
  credit_owed := credit_owed - 1;
  req_credits := req_credits + 1;
  if req_credits > REQ_CREDITS then
    error "request credits over their limit";
  end;
end;

ruleset n : net_tag_t; c : chan_t do
  rule "return sector"
    net[n].valid & ret_credits[c] > 0
  ==>
  begin
    ret[ret_count].chan := c;
    ret[ret_count].tag := n;
    ret[ret_count].pending := net[n].dest;
    ret[ret_count].source := net[n].source;
    ret_count := ret_count + 1;
    ret_credits[c] := ret_credits[c] - 1;
    undefine net[n];
    net[n].valid := false;
  end;
end;

-- return router, oldest entry first for each partition

ruleset p : part_t do
  rule "route return"
    exists i : ret_t do i < ret_count & ret[i].pending[p] end
  ==>
  var i : ret_count_t;
  var t : tag_t;
  begin
    i := 0;
    while !ret[i].pending[p] do
      i := i + 1;
    end;
    t := local_tag(ret[i].tag);
    alias e : part[p].tags[t] do
      if !e.held | e.kind != DATA | e.data_valid then
        error "return for a tag that is not outstanding";
      end;
      if e.source.part != ret[i].source.part | e.source.sector != ret[i].source.sector
         | e.source.epoch != ret[i].source.epoch then
        error "sector returned with another sector's data";
      end;
      e.data_valid := true;
    end;
    ret[i].pending[p] := false;

    if forall d : part_t do !ret[i].pending[d] end then
      ret_credits[ret[i].chan] := ret_credits[ret[i].chan] + 1;
      for j : ret_t do
        if j >= i & j + 1 < ret_count then
          ret[j] := ret[j + 1];
        end;
      end;
      ret_count := ret_count - 1;
      undefine ret[ret_count];
    end;
  end;
end;

-- scratchpad write, retire and barrier

ruleset p : part_t; t : tag_t do
  rule "write and retire sector"
    part[p].tags[t].held & part[p].tags[t].data_valid & part[p].tags[t].kind != FAIL
  ==>
  begin
    alias e : part[p].tags[t] do
      if PROBE = 3 then
        alias l : last_write[p][e.source.sector] do
          if l.valid & l.unicast & t < LOCAL_TAGS & l.copy > e.source.copy then
            error "unicast copies landed out of command order";
          end;
          l.valid := true;
          l.unicast := t < LOCAL_TAGS;
          l.part := e.source.part;
          l.copy := e.source.copy;
        end;
      end;
    end;
    count_bytes(p, 1);
    free_tag(p, t);
  end;

  rule "pick error entry"
    part[p].tags[t].held & part[p].tags[t].data_valid & part[p].tags[t].kind = FAIL
  ==>
  begin
    count_error(p);
    free_tag(p, t);
  end;
end;

-- clk reset

rule "clk reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := !epoch;
  reset_all();
end;

-- Every rule but this one moves a sector, a credit or a copy forward, so the
-- graph has no cycle and a stuck state is a deadlock.
rule "idle"
  quiescent()
==>
begin
end;

-- properties

invariant "request credits within limit"
  req_credits + credit_owed <= REQ_CREDITS;

invariant "return credits match buffer entries"
  forall c : chan_t do
    ret_credits[c] + entries_on(c) = RET_DEPTH
  end;

invariant "multicast tag held only where the pool expects it"
  forall m : mtag_t do forall d : part_t do
    part[d].tags[LOCAL_TAGS + m].held -> pool[m][d]
  end end;

invariant "barrier totals exact when idle"
  quiescent() ->
    forall p : part_t do
      owed[p] = 0 & owed_errors[p] = 0
    end;
