const
  PARTS : 2;
  SLICES : 2;
  SLOTS : 3;
  CMDS : 2;
  ROWS : 4;
  LOCAL : 2;
  CREDITS : 3;

  -- a line is four units of 16 bytes, a beat two
  UNITS : 4;
  LINES : 3;
  SPAN : 12;
  MAXLEN : 4;

  -- commands from this one on take only empty or full-length rows from unit 0
  FREE_CMDS : 1;

  -- rules before the review, all false for the specified protocol
  OLD_RELEASE : false;
  OLD_REUSE : false;
  OLD_EXTENT : false;
  OLD_EARLY_REQUEST : false;
  OLD_ALL_PENDING : false;

type
  part_t : 0..PARTS-1;
  slice_t : 0..SLICES-1;
  slot_t : 0..SLOTS-1;
  cmd_t : 0..CMDS-1;
  cmd_count_t : 0..CMDS;
  row_t : 0..ROWS;
  local_t : 0..LOCAL-1;
  line_t : 0..LINES-1;
  unit_t : 0..SPAN;
  len_t : 0..MAXLEN;
  beat_t : 0..1;
  count_t : 0..ROWS;
  credit_t : 0..CREDITS;

  walker_phase_t : enum { W_START, W_DECODE, W_DRAIN, W_DONE };
  line_state_t : enum { L_OPEN, L_READY, L_SENT };
  slice_state_t : enum { R_WAIT, R_HALF };

  part_mask_t : array[part_t] of boolean;
  beat_mask_t : array[beat_t] of part_mask_t;

  line_entry_t : record
    state : line_state_t;
    slot : slot_t;
  end;

  slot_entry_t : record
    done : boolean;
    pending : part_mask_t;
    mask : beat_mask_t;
    owner_cmd : cmd_t;
    owner_line : line_t;
  end;

  tag_entry_t : record
    outstanding : boolean;
    mask : beat_mask_t;
  end;

  request_t : record
    state : slice_state_t;
    slice : slice_t;
    cmd : cmd_t;
    line : line_t;
  end;

  buffer_t : record
    slot : slot_t;
    beat : beat_t;
    cmd : cmd_t;
    line : line_t;
    dest : part_mask_t;
  end;

  -- start is the row's first unit within the command's data
  desc_t : record
    fetch : boolean;
    slot : slot_t;
    start : unit_t;
    len : len_t;
  end;

  data_t : record
    cmd : cmd_t;
    line : line_t;
  end;

var
  w_phase : walker_phase_t;
  w_cmd : cmd_count_t;
  w_row : row_t;
  w_start : unit_t;
  w_high : unit_t;
  w_end : unit_t;
  w_next : slot_t;
  w_line : array[line_t] of line_entry_t;
  w_slot : array[slot_t] of slot_entry_t;
  w_credit : array[part_t] of credit_t;

  x_tag : array[slot_t] of tag_entry_t;
  x_buf : array[slice_t] of buffer_t;

  s_req : array[slot_t] of request_t;

  p_queue : array[part_t] of array[cmd_t] of array[local_t] of desc_t;
  p_arrived : array[part_t] of array[cmd_t] of 0..LOCAL;
  p_tile : array[part_t] of cmd_count_t;
  p_count : array[part_t] of array[slot_t] of count_t;
  p_valid : array[part_t] of array[slot_t] of array[beat_t] of boolean;
  p_data : array[part_t] of array[slot_t] of array[beat_t] of data_t;

  m_next : cmd_count_t;

function min2(a : unit_t; b : unit_t) : unit_t;
begin
  if a < b then return a; endif;
  return b;
end;

function max2(a : unit_t; b : unit_t) : unit_t;
begin
  if a > b then return a; endif;
  return b;
end;

-- row geometry
function row_len(s : unit_t; h : unit_t; e : unit_t) : len_t;
var len : unit_t;
begin
  if e < s then
    if OLD_EXTENT then
      len := MAXLEN;
    else
      return 0;
    endif;
  else
    if s < h & !OLD_EXTENT then
      return 0;
    endif;
    len := min2(e - s, MAXLEN);
  endif;
  return min2(len, SPAN - s);
end;

function slot_free(s : slot_t) : boolean;
begin
  if exists p : part_t do w_slot[s].pending[p] end then
    return false;
  endif;
  return OLD_REUSE | w_slot[s].done;
end;

function new_lines(s : unit_t; len : len_t) : 0..LINES;
var n : 0..LINES;
begin
  n := 0;
  if len > 0 then
    for l : line_t do
      if l >= s / UNITS & l <= (s + len - 1) / UNITS & isundefined(w_line[l].state) then
        n := n + 1;
      endif;
    end;
  endif;
  return n;
end;

function can_allocate(n : 0..LINES) : boolean;
var s : slot_t;
begin
  s := w_next;
  for i : 1..LINES do
    if i <= n then
      if !slot_free(s) then
        return false;
      endif;
      s := (s + 1) % SLOTS;
    endif;
  end;
  return true;
end;

function row_slot(d : desc_t; l : line_t) : slot_t;
begin
  return (d.slot + l - d.start / UNITS) % SLOTS;
end;

function row_uses(d : desc_t; s : slot_t) : boolean;
begin
  if isundefined(d.fetch) then
    return false;
  endif;
  if !d.fetch then
    return false;
  endif;
  return exists l : line_t do
    l >= d.start / UNITS & l <= (d.start + d.len - 1) / UNITS & row_slot(d, l) = s
  end;
end;

function row_ready(p : part_t; d : desc_t) : boolean;
begin
  if !d.fetch then
    return true;
  endif;
  for u : unit_t do
    if u >= d.start & u < d.start + d.len then
      if !p_valid[p][row_slot(d, u / UNITS)][(u / 2) % 2] then
        return false;
      endif;
    endif;
  end;
  return true;
end;

procedure free_idle_slot(s : slot_t);
begin
  if slot_free(s) & w_slot[s].done then
    undefine w_slot[s].mask;
    undefine w_slot[s].owner_cmd;
    undefine w_slot[s].owner_line;
  endif;
end;

procedure line_done(s : slot_t);
begin
  x_tag[s].outstanding := false;
  undefine x_tag[s].mask;
  if w_slot[s].done then
    error "line-done for a slot that is not in use";
  endif;
  w_slot[s].done := true;
  free_idle_slot(s);
end;

procedure xbar_accept(k : slice_t; s : slot_t; b : beat_t; c : cmd_t; l : line_t);
begin
  if !x_tag[s].outstanding then
    error "response for a tag that is not outstanding";
  endif;
  x_buf[k].slot := s;
  x_buf[k].beat := b;
  x_buf[k].cmd := c;
  x_buf[k].line := l;
  x_buf[k].dest := x_tag[s].mask[b];
  if !exists p : part_t do x_buf[k].dest[p] end then
    if b = 1 then
      line_done(s);
    endif;
    undefine x_buf[k];
  endif;
end;

procedure release(p : part_t; s : slot_t);
begin
  for b : beat_t do
    p_valid[p][s][b] := false;
    undefine p_data[p][s][b];
  end;
  if !w_slot[s].pending[p] then
    error "release of a slot that the partition does not hold";
  endif;
  w_slot[s].pending[p] := false;
  free_idle_slot(s);
end;

startstate "reset"
begin
  w_phase := W_START;
  w_cmd := 0;
  w_row := 0;
  undefine w_start;
  undefine w_high;
  undefine w_end;
  w_next := 0;
  undefine w_line;
  for s : slot_t do
    w_slot[s].done := true;
    for p : part_t do
      w_slot[s].pending[p] := false;
    end;
    undefine w_slot[s].mask;
    undefine w_slot[s].owner_cmd;
    undefine w_slot[s].owner_line;
    x_tag[s].outstanding := false;
    undefine x_tag[s].mask;
  end;
  for p : part_t do
    w_credit[p] := CREDITS;
    p_tile[p] := 0;
    for c : cmd_t do
      p_arrived[p][c] := 0;
    end;
    for s : slot_t do
      p_count[p][s] := 0;
      for b : beat_t do
        p_valid[p][s][b] := false;
      end;
    end;
  end;
  undefine x_buf;
  undefine s_req;
  undefine p_queue;
  undefine p_data;
  m_next := 0;
end;

-- walker

ruleset v : 0..UNITS-1 do
  rule "walker takes a command"
    w_phase = W_START
    & (w_cmd < FREE_CMDS | v = 0)
  ==>
  begin
    w_start := v;
    w_high := v;
    w_row := 0;
    w_phase := W_DECODE;
  end;
end;

-- The pointer is read before the row waits for slots, so that a stalled walker
-- cannot escape by choosing another table. Rows of 48 bytes are left out to keep
-- the run short.
ruleset e : unit_t do
  rule "walker reads a pointer"
    w_phase = W_DECODE
    & isundefined(w_end)
    & e + 1 >= w_start
    & e <= w_start + MAXLEN
    & e != w_start + 3
    & (w_cmd < FREE_CMDS | e = w_start | e = w_start + MAXLEN)
  ==>
  begin
    w_end := e;
  end;
end;

rule "walker decodes a row"
    w_phase = W_DECODE
    & !isundefined(w_end)
    & w_credit[w_row % PARTS] > 0
    & can_allocate(new_lines(w_start, row_len(w_start, w_high, w_end)))
  ==>
  var
    e : unit_t;
    s : unit_t;
    len : len_t;
    p : part_t;
    local : local_t;
    first : line_t;
    last : line_t;
    d : desc_t;
  begin
    e := w_end;
    undefine w_end;
    s := w_start;
    len := row_len(s, w_high, e);
    p := w_row % PARTS;
    local := w_row / PARTS;
    w_high := max2(w_high, s);

    -- lines that no later row can use
    if !OLD_EARLY_REQUEST then
      for l : line_t do
        if (l + 1) * UNITS <= w_high & !isundefined(w_line[l].state) then
          if w_line[l].state = L_OPEN then
            w_line[l].state := L_READY;
          endif;
        endif;
      end;
    endif;

    if len > 0 then
      first := s / UNITS;
      last := (s + len - 1) / UNITS;

      -- allocate in address order
      for l : line_t do
        if l >= first & l <= last & isundefined(w_line[l].state) then
          w_line[l].state := L_OPEN;
          w_line[l].slot := w_next;
          w_slot[w_next].done := false;
          w_slot[w_next].owner_cmd := w_cmd;
          w_slot[w_next].owner_line := l;
          for b : beat_t do
            for q : part_t do
              w_slot[w_next].mask[b][q] := false;
            end;
          end;
          if OLD_ALL_PENDING then
            for q : part_t do
              w_slot[w_next].pending[q] := true;
            end;
          endif;
          w_next := (w_next + 1) % SLOTS;
        endif;
      end;

      -- destination masks
      for u : unit_t do
        if u >= s & u < s + len then
          w_slot[w_line[u / UNITS].slot].mask[(u / 2) % 2][p] := true;
          w_slot[w_line[u / UNITS].slot].pending[p] := true;
        endif;
      end;

      if OLD_EARLY_REQUEST then
        for l : line_t do
          if l >= first & l <= last & w_line[l].state = L_OPEN then
            w_line[l].state := L_READY;
          endif;
        end;
      endif;

      d.fetch := true;
      d.slot := w_line[first].slot;
      d.start := s;
      d.len := len;
    else
      d.fetch := false;
      undefine d.slot;
      undefine d.start;
      undefine d.len;
    endif;

    -- descriptor reaches the partition queue before any request
    if p_arrived[p][w_cmd] != local then
      error "descriptor out of order";
    endif;
    p_queue[p][w_cmd][local] := d;
    p_arrived[p][w_cmd] := local + 1;
    w_credit[p] := w_credit[p] - 1;
    for q : slot_t do
      if row_uses(d, q) then
        p_count[p][q] := p_count[p][q] + 1;
      endif;
    end;

    w_row := w_row + 1;
    if w_row = ROWS then
      for l : line_t do
        if !isundefined(w_line[l].state) then
          if w_line[l].state = L_OPEN then
            w_line[l].state := L_READY;
          endif;
        endif;
      end;
      undefine w_start;
      undefine w_high;
      w_phase := W_DRAIN;
    else
      w_start := e;
    endif;
  end;

ruleset l : line_t do
  rule "walker requests a line"
    (w_phase = W_DECODE | w_phase = W_DRAIN)
    & !isundefined(w_line[l].state)
    & w_line[l].state = L_READY
  ==>
  var s : slot_t;
  begin
    s := w_line[l].slot;
    if x_tag[s].outstanding then
      error "tag noted while still outstanding";
    endif;
    if !isundefined(s_req[s].state) then
      error "slot requested twice";
    endif;
    x_tag[s].outstanding := true;
    x_tag[s].mask := w_slot[s].mask;
    s_req[s].state := R_WAIT;
    s_req[s].slice := (l + w_cmd) % SLICES;
    s_req[s].cmd := w_cmd;
    s_req[s].line := l;
    w_line[l].state := L_SENT;
  end;
end;

rule "walker finishes a command"
  w_phase = W_DRAIN
  & forall l : line_t do isundefined(w_line[l].state) | w_line[l].state = L_SENT end
==>
begin
  undefine w_line;
  w_cmd := w_cmd + 1;
  if w_cmd = CMDS then
    w_phase := W_DONE;
  else
    w_phase := W_START;
  endif;
end;

-- slices

ruleset s : slot_t do
  rule "slice returns beat 0"
    !isundefined(s_req[s].state)
    & s_req[s].state = R_WAIT
    & isundefined(x_buf[s_req[s].slice].slot)
    & !exists q : slot_t do
        !isundefined(s_req[q].state) & s_req[q].state = R_HALF & s_req[q].slice = s_req[s].slice
      end
  ==>
  begin
    xbar_accept(s_req[s].slice, s, 0, s_req[s].cmd, s_req[s].line);
    s_req[s].state := R_HALF;
  end;

  rule "slice returns beat 1"
    !isundefined(s_req[s].state)
    & s_req[s].state = R_HALF
    & isundefined(x_buf[s_req[s].slice].slot)
  ==>
  begin
    xbar_accept(s_req[s].slice, s, 1, s_req[s].cmd, s_req[s].line);
    undefine s_req[s];
  end;
end;

-- crossbar

ruleset k : slice_t; p : part_t do
  rule "crossbar delivers a beat"
    !isundefined(x_buf[k].slot)
    & x_buf[k].dest[p]
  ==>
  var
    s : slot_t;
    b : beat_t;
  begin
    s := x_buf[k].slot;
    b := x_buf[k].beat;
    if p_count[p][s] = 0 then
      error "beat for a slot that the partition does not use";
    endif;
    if p_valid[p][s][b] then
      error "beat overwrites a valid entry";
    endif;
    p_valid[p][s][b] := true;
    p_data[p][s][b].cmd := x_buf[k].cmd;
    p_data[p][s][b].line := x_buf[k].line;
    x_buf[k].dest[p] := false;
    if !exists q : part_t do x_buf[k].dest[q] end then
      if b = 1 then
        line_done(s);
      endif;
      undefine x_buf[k];
    endif;
  end;
end;

-- partitions

ruleset p : part_t; j : local_t do
  rule "partition takes a row"
    p_tile[p] < CMDS
    & !isundefined(p_queue[p][p_tile[p]][j].fetch)
    & row_ready(p, p_queue[p][p_tile[p]][j])
  ==>
  var
    c : cmd_t;
    d : desc_t;
    last_user : boolean;
  begin
    c := p_tile[p];
    d := p_queue[p][c][j];

    if d.fetch then
      for u : unit_t do
        if u >= d.start & u < d.start + d.len then
          if p_data[p][row_slot(d, u / UNITS)][(u / 2) % 2].cmd != c
             | p_data[p][row_slot(d, u / UNITS)][(u / 2) % 2].line != u / UNITS then
            error "row reads a beat of another line";
          endif;
        endif;
      end;
    endif;

    undefine p_queue[p][c][j];
    w_credit[p] := w_credit[p] + 1;

    for s : slot_t do
      if row_uses(d, s) then
        p_count[p][s] := p_count[p][s] - 1;
        if OLD_RELEASE then
          last_user := true;
          for i : local_t do
            if i > j & row_uses(p_queue[p][c][i], s) then
              last_user := false;
            endif;
          end;
          if last_user then
            release(p, s);
          endif;
        elsif p_count[p][s] = 0 then
          release(p, s);
        endif;
      endif;
    end;

    if p_arrived[p][c] = LOCAL & forall i : local_t do isundefined(p_queue[p][c][i].fetch) end then
      p_tile[p] := p_tile[p] + 1;
    endif;
  end;
end;

-- merge

rule "merge sends a tile"
  m_next < CMDS
  & forall p : part_t do p_tile[p] > m_next end
==>
begin
  m_next := m_next + 1;
end;

-- checks

invariant "a queued row names slots of its own lines"
  forall p : part_t do forall c : cmd_t do forall j : local_t do forall l : line_t do
    isundefined(p_queue[p][c][j].fetch)
    | !p_queue[p][c][j].fetch
    | l < p_queue[p][c][j].start / UNITS
    | l > (p_queue[p][c][j].start + p_queue[p][c][j].len - 1) / UNITS
    | (!isundefined(w_slot[row_slot(p_queue[p][c][j], l)].owner_cmd)
       & w_slot[row_slot(p_queue[p][c][j], l)].owner_cmd = c
       & w_slot[row_slot(p_queue[p][c][j], l)].owner_line = l)
  end end end end;

invariant "a valid entry holds its slot's current line"
  forall p : part_t do forall s : slot_t do forall b : beat_t do
    !p_valid[p][s][b]
    | (!isundefined(w_slot[s].owner_cmd)
       & p_data[p][s][b].cmd = w_slot[s].owner_cmd
       & p_data[p][s][b].line = w_slot[s].owner_line)
  end end end;

invariant "tiles leave in command order"
  forall p : part_t do p_tile[p] >= m_next end;

-- every rule moves the state forward, so a state with no rule enabled is the
-- only way a tile can fail to complete
rule "idle after the last tile"
  m_next = CMDS
==>
begin
end;
