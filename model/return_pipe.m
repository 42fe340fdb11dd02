-- Return pipeline of one partition, one rule firing per clk cycle

const
  TAGS : 3;
  WINDOW : 2;
  GROUPS : 2;

  -- grants always high, one sector returned and one entry written every cycle,
  -- halves in different groups
  STREAM : false;

  -- 0 is the specified design; the others are probes that must fail
  --   1 the pick leaves the error bit of the tag set
  --   2 a barrier counter sent in the cycle of a retire drops the retired bytes
  PROBE : 0;

type
  tag_t : 0..TAGS-1;
  tag_or_none_t : 0..TAGS;
  slot_t : 0..WINDOW-1;
  slot_or_none_t : 0..WINDOW;
  half_t : 0..1;
  bank_t : 0..GROUPS-1;
  units_t : 0..2*TAGS+2;
  kind_t : enum { DATA, ZERO };

  tag_state_t : record
    busy : boolean;
    track_valid : boolean;
    data_valid : boolean;
    err : boolean;
    kind : kind_t;
    group : array [half_t] of bank_t;
    returned : boolean;
    returned_error : boolean;
  end;

  pick_t : record
    valid : boolean;
    tag : tag_t;
    group : array [half_t] of bank_t;
    err : boolean;
  end;

  slot_state_t : record
    valid : boolean;
    age : slot_t;
    tag : tag_t;
    group : array [half_t] of bank_t;
    pending : array [half_t] of boolean;
    done : array [half_t] of boolean;
    err : boolean;
  end;

  output_t : record
    valid : boolean;
    slot : slot_t;
    half : half_t;
  end;

var
  tags : array [tag_t] of tag_state_t;
  input_valid : boolean;
  input_tag : tag_t;
  input_error : boolean;
  pick : pick_t;
  last_pick : tag_t;
  window : array [slot_t] of slot_state_t;
  output : array [bank_t] of output_t;
  bar_count : units_t;
  bar_error : boolean;

  -- checker
  owed : units_t;
  granted_uncounted : units_t;
  error_due : boolean;
  streaming : boolean;

function window_used() : slot_or_none_t;
var n : slot_or_none_t;
begin
  n := 0;
  for w : slot_t do
    if window[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function slot_done(w : slot_t) : boolean;
begin
  return window[w].valid & window[w].done[0] & window[w].done[1];
end;

-- oldest done slot
function retiring() : slot_or_none_t;
var best : slot_or_none_t;
begin
  best := WINDOW;
  for w : slot_t do
    if slot_done(w) then
      if best = WINDOW then
        best := w;
      elsif window[w].age < window[best].age then
        best := w;
      end;
    end;
  end;
  return best;
end;

-- round robin from the last pick
function next_ready() : tag_or_none_t;
var t : tag_t;
begin
  t := last_pick;
  for i : tag_t do
    t := (t + 1) % TAGS;
    if tags[t].track_valid & tags[t].data_valid then
      return t;
    end;
  end;
  return TAGS;
end;

function free_tag() : tag_or_none_t;
begin
  for t : tag_t do
    if !tags[t].busy then
      return t;
    end;
  end;
  return TAGS;
end;

function in_pipeline(t : tag_t) : boolean;
begin
  if (input_valid & input_tag = t) | (pick.valid & pick.tag = t) then
    return true;
  end;
  for w : slot_t do
    if window[w].valid & window[w].tag = t then
      return true;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  for t : tag_t do
    if tags[t].busy then
      return false;
    end;
  end;
  return bar_count = 0 & !bar_error;
end;

procedure clear_slot(w : slot_t);
begin
  undefine window[w];
  window[w].valid := false;
end;

procedure clear_output(b : bank_t);
begin
  undefine output[b];
  output[b].valid := false;
end;

-- the error bit is left as it is, as in the tag table
procedure clear_tag(t : tag_t);
var err : boolean;
begin
  err := tags[t].err;
  undefine tags[t];
  tags[t].busy := false;
  tags[t].track_valid := false;
  tags[t].data_valid := false;
  tags[t].err := err;
end;

startstate "reset"
begin
  for t : tag_t do
    undefine tags[t];
    tags[t].busy := false;
    tags[t].track_valid := false;
    tags[t].data_valid := false;
    tags[t].err := false;
  end;
  input_valid := false;
  undefine input_tag;
  undefine input_error;
  undefine pick;
  pick.valid := false;
  last_pick := TAGS - 1;
  for w : slot_t do
    clear_slot(w);
  end;
  for b : bank_t do
    clear_output(b);
  end;
  bar_count := 0;
  bar_error := false;
  owed := 0;
  granted_uncounted := 0;
  error_due := false;
  streaming := false;
end;

-- grant: bank grants this cycle
-- arrival: 2t + e returns tag t with error flag e, 2 TAGS is no return
-- entry: 0 none, 1 DATA in both groups, 2 DATA in one group, 3 ZERO
ruleset grant0 : boolean; grant1 : boolean; arrival : 0..2*TAGS; entry : 0..3 do
  rule "clk"
    (arrival = 2 * TAGS
     | (tags[arrival / 2].busy & tags[arrival / 2].kind = DATA & !tags[arrival / 2].returned))
    & (entry = 0 | free_tag() < TAGS)
    & (!STREAM
       | (grant0 & grant1 & (entry = 1 | (entry = 0 & free_tag() = TAGS))
          & (arrival % 2 = 0)
          & (arrival < 2 * TAGS
             | !exists t : tag_t do tags[t].busy & tags[t].kind = DATA & !tags[t].returned end)))
  ==>
  var grant : array [bank_t] of boolean;
  var load : array [bank_t] of boolean;
  var next_slot : array [bank_t] of slot_or_none_t;
  var next_half : array [bank_t] of half_t;
  var retire : slot_or_none_t;
  var picked : tag_or_none_t;
  var room : 0..WINDOW+1;
  var fill : slot_or_none_t;
  var sent : boolean;
  var t : tag_or_none_t;
  var written : 0..GROUPS;
  begin
    grant[0] := grant0;
    grant[1] := grant1;

    -- decisions from the registered state
    for b : bank_t do
      next_slot[b] := WINDOW;
      next_half[b] := 0;
      for w : slot_t do
        for h : half_t do
          if window[w].valid & window[w].pending[h] & window[w].group[h] = b then
            if next_slot[b] = WINDOW then
              next_slot[b] := w;
              next_half[b] := h;
            elsif window[w].age < window[next_slot[b]].age then
              next_slot[b] := w;
              next_half[b] := h;
            end;
          end;
        end;
      end;
      load[b] := !output[b].valid | grant[b];
    end;
    retire := retiring();
    room := WINDOW - window_used() + (retire < WINDOW ? 1 : 0);
    if pick.valid then
      room := room - 1;
    end;
    picked := TAGS;
    if room > 0 then
      picked := next_ready();
    end;
    sent := bar_count != 0 | bar_error;

    -- barrier update
    if sent then
      if bar_count > granted_uncounted then
        error "barrier counted a word before its grant";
      end;
      if bar_error != error_due then
        error "barrier error flag does not match the counted sectors";
      end;
      owed := owed - bar_count;
      granted_uncounted := granted_uncounted - bar_count;
      error_due := false;
      bar_count := 0;
      bar_error := false;
    end;

    -- late grant
    written := 0;
    for b : bank_t do
      if output[b].valid & grant[b] then
        alias w : window[output[b].slot] do
          if !w.valid | w.done[output[b].half] | w.pending[output[b].half] then
            error "word written twice or from a free slot";
          end;
          w.done[output[b].half] := true;
        end;
        granted_uncounted := granted_uncounted + 1;
        written := written + 1;
      end;
    end;

    -- retire, oldest done slot
    if retire < WINDOW then
      alias w : window[retire] do
        if !(w.done[0] & w.done[1]) then
          error "slot freed before both halves were granted";
        end;
        if PROBE = 2 & sent then
          bar_count := 0;
        else
          bar_count := bar_count + 2;
        end;
        bar_error := bar_error | w.err;
        error_due := error_due | w.err;
        clear_tag(w.tag);
        for v : slot_t do
          if window[v].valid & window[v].age > w.age then
            window[v].age := window[v].age - 1;
          end;
        end;
      end;
      clear_slot(retire);
    end;

    -- bank output registers
    for b : bank_t do
      if load[b] then
        if next_slot[b] < WINDOW then
          output[b].valid := true;
          output[b].slot := next_slot[b];
          output[b].half := next_half[b];
          window[next_slot[b]].pending[next_half[b]] := false;
        else
          clear_output(b);
        end;
      end;
    end;

    -- window fill from the pick register
    if pick.valid then
      fill := WINDOW;
      for w : slot_t do
        if !window[w].valid & fill = WINDOW then
          fill := w;
        end;
      end;
      if fill = WINDOW then
        error "window overflow";
      end;
      alias w : window[fill] do
        w.valid := true;
        w.age := window_used() - 1;
        w.tag := pick.tag;
        w.group := pick.group;
        w.err := pick.err;
        for h : half_t do
          w.pending[h] := true;
          w.done[h] := false;
        end;
      end;
    end;

    -- pick and staging read; the pick clears the error bit too, because a
    -- ZERO entry that reuses the tag sets no error bit of its own
    if picked < TAGS then
      alias e : tags[picked] do
        if e.err != (e.kind = DATA & e.returned_error) then
          error "sector picked with another sector's error flag";
        end;
        pick.valid := true;
        pick.tag := picked;
        pick.group := e.group;
        pick.err := e.err;
        e.track_valid := false;
        e.data_valid := false;
        if PROBE != 1 then
          e.err := false;
        end;
      end;
      last_pick := picked;
    else
      undefine pick;
      pick.valid := false;
    end;

    -- staging write
    if input_valid then
      alias e : tags[input_tag] do
        e.data_valid := true;
        e.err := input_error;
      end;
    end;

    -- partition input register
    if arrival < 2 * TAGS then
      t := arrival / 2;
      input_valid := true;
      input_tag := t;
      input_error := arrival % 2 = 1;
      tags[t].returned := true;
      tags[t].returned_error := arrival % 2 = 1;
    else
      input_valid := false;
      undefine input_tag;
      undefine input_error;
    end;

    -- tracking write
    if entry != 0 then
      t := free_tag();
      if in_pipeline(t) then
        error "tag reused while still in the pipeline";
      end;
      alias e : tags[t] do
        e.busy := true;
        e.kind := entry = 3 ? ZERO : DATA;
        e.group[0] := 0;
        e.group[1] := entry = 2 ? 0 : 1;
        e.track_valid := true;
        e.data_valid := entry = 3;
        e.returned := false;
        e.returned_error := false;
      end;
      owed := owed + 2;
    end;

    -- one sector per cycle once the first word is written
    if STREAM then
      if streaming & written != GROUPS then
        error "bubble in the streaming pipeline";
      end;
      if written > 0 then
        streaming := true;
      end;
    end;
  end;
end;

invariant "barrier totals exact when drained"
  drained() -> owed = 0 & granted_uncounted = 0;

liveness "pipeline drains"
  STREAM | drained();
