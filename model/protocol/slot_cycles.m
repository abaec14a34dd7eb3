const
  PARTS : 2;
  SLICES : 1;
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
  MAXBEATS : 3;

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
  choice_t : 0..SLOTS;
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

  req_reg_t : record
    slot : slot_t;
    cmd : cmd_t;
    line : line_t;
  end;

  beat_reg_t : record
    slot : slot_t;
    beat : beat_t;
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

  desc_t : record
    fetch : boolean;
    slot : slot_t;
    start : unit_t;
    len : len_t;
  end;

  desc_reg_t : record
    cmd : cmd_t;
    local : local_t;
    desc : desc_t;
  end;

  data_t : record
    cmd : cmd_t;
    line : line_t;
  end;

var
  -- walker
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
  w_desc : array[part_t] of desc_reg_t;
  w_req : array[slice_t] of req_reg_t;

  -- crossbar
  x_tag : array[slot_t] of tag_entry_t;
  x_in : array[slice_t] of buffer_t;
  x_out : array[part_t] of beat_reg_t;
  done_reg : array[slot_t] of boolean;

  s_req : array[slot_t] of request_t;

  -- partitions
  p_desc_pin : array[part_t] of desc_reg_t;
  p_beat_pin : array[part_t] of beat_reg_t;
  p_queue : array[part_t] of array[cmd_t] of array[local_t] of desc_t;
  p_arrived : array[part_t] of array[cmd_t] of 0..LOCAL;
  p_tile : array[part_t] of cmd_count_t;
  p_count : array[part_t] of array[slot_t] of count_t;
  p_valid : array[part_t] of array[slot_t] of array[beat_t] of boolean;
  p_data : array[part_t] of array[slot_t] of array[beat_t] of data_t;
  a_row : array[part_t] of local_t;
  a_left : array[part_t] of 0..MAXBEATS;
  rel_reg : array[part_t] of array[slot_t] of boolean;
  credit_reg : array[part_t] of boolean;

  m_next : cmd_count_t;
  finished : boolean;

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

function row_beats(d : desc_t) : 0..MAXBEATS;
begin
  if !d.fetch then
    return 0;
  endif;
  return (d.start + d.len - 1) / 2 - d.start / 2 + 1;
end;

function row_ready(p : part_t; d : desc_t) : boolean;
begin
  if isundefined(d.fetch) then
    return false;
  endif;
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

function aligner_can_start(p : part_t) : boolean;
begin
  return p_tile[p] < CMDS
    & isundefined(a_row[p])
    & exists j : local_t do row_ready(p, p_queue[p][p_tile[p]][j]) end;
end;

function slice_can_send(k : slice_t; s : slot_t) : boolean;
begin
  if isundefined(s_req[s].state) | !isundefined(x_in[k].slot) then
    return false;
  endif;
  if s_req[s].slice != k then
    return false;
  endif;
  if s_req[s].state = R_HALF then
    return true;
  endif;
  return !exists q : slot_t do
    !isundefined(s_req[q].state) & s_req[q].state = R_HALF & s_req[q].slice = k
  end;
end;

procedure free_idle_slot(s : slot_t);
begin
  if slot_free(s) & w_slot[s].done then
    undefine w_slot[s].mask;
    undefine w_slot[s].owner_cmd;
    undefine w_slot[s].owner_line;
  endif;
end;

procedure signal_done(s : slot_t);
begin
  x_tag[s].outstanding := false;
  undefine x_tag[s].mask;
  if done_reg[s] then
    error "two line-done signals for one slot in one cycle";
  endif;
  done_reg[s] := true;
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
  undefine w_desc;
  undefine w_req;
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
    done_reg[s] := false;
  end;
  undefine x_in;
  undefine x_out;
  undefine s_req;
  undefine p_desc_pin;
  undefine p_beat_pin;
  undefine p_queue;
  undefine p_data;
  undefine a_row;
  undefine a_left;
  for p : part_t do
    w_credit[p] := CREDITS;
    credit_reg[p] := false;
    p_tile[p] := 0;
    for c : cmd_t do
      p_arrived[p][c] := 0;
    end;
    for s : slot_t do
      p_count[p][s] := 0;
      rel_reg[p][s] := false;
      for b : beat_t do
        p_valid[p][s][b] := false;
      end;
    end;
  end;
  m_next := 0;
  finished := false;
end;

-- pointer choices: the first pointer of a command, or the next pointer as an
-- offset of -1, 0, 1, 2 or 4 units from the row start
function pointer_ok(n : 0..4) : boolean;
begin
  if w_phase = W_START then
    return n < UNITS & (w_cmd < FREE_CMDS | n = 0);
  endif;
  if w_phase = W_DECODE & isundefined(w_end) then
    if n = 0 then
      return w_start > 0 & w_cmd < FREE_CMDS;
    endif;
    if n = 4 then
      return w_start + MAXLEN <= SPAN;
    endif;
    return w_start + n - 1 <= SPAN & (w_cmd < FREE_CMDS | n = 1);
  endif;
  return n = 0;
end;

function pointer_value(n : 0..4) : unit_t;
begin
  if w_phase = W_START then
    return n;
  endif;
  if n = 4 then
    return w_start + MAXLEN;
  endif;
  return w_start + n - 1;
end;

-- One rule firing is one clock cycle. Registers are read before they are
-- written, so the body runs from the tile port back to the walker.
ruleset n : 0..4; c0 : choice_t; c1 : choice_t; j0 : local_t; j1 : local_t do
  rule "clock"
    pointer_ok(n)

    -- slice responses
    & (c0 = SLOTS | slice_can_send(0, c0))
    & (c1 = SLOTS | (SLICES > 1 & slice_can_send(SLICES - 1, c1)))

    -- aligner picks
    & (aligner_can_start(0) -> row_ready(0, p_queue[0][p_tile[0]][j0]))
    & (!aligner_can_start(0) -> j0 = 0)
    & (aligner_can_start(1) -> row_ready(1, p_queue[1][p_tile[1]][j1]))
    & (!aligner_can_start(1) -> j1 = 0)
  ==>
  var
    e : unit_t;
    rel_in : array[part_t] of array[slot_t] of boolean;
    done_in : array[slot_t] of boolean;
    credit_in : array[part_t] of boolean;
    desc_in : array[part_t] of desc_reg_t;
    beat_in : array[part_t] of beat_reg_t;
    req_in : array[slice_t] of req_reg_t;
    start_row : array[part_t] of boolean;
    released : array[part_t] of array[slot_t] of boolean;
    choice : array[slice_t] of choice_t;
    pick : array[part_t] of local_t;
    c : cmd_count_t;
    d : desc_t;
    s : slot_t;
    b : beat_t;
    u : unit_t;
    p : part_t;
    len : len_t;
    first : line_t;
    last : line_t;
    local : local_t;
    last_user : boolean;
    sent : boolean;
  begin
    -- registered inputs
    if w_phase = W_START | (w_phase = W_DECODE & isundefined(w_end)) then
      e := pointer_value(n);
    endif;
    rel_in := rel_reg;
    done_in := done_reg;
    credit_in := credit_reg;
    desc_in := w_desc;
    beat_in := x_out;
    req_in := w_req;
    for q : part_t do
      start_row[q] := aligner_can_start(q);
      credit_reg[q] := false;
      for r : slot_t do
        rel_reg[q][r] := false;
        released[q][r] := false;
      end;
    end;
    for r : slot_t do
      done_reg[r] := false;
    end;
    choice[0] := c0;
    if SLICES > 1 then
      choice[SLICES - 1] := c1;
    endif;
    pick[0] := j0;
    pick[1] := j1;

    -- merge
    if m_next < CMDS & forall q : part_t do p_tile[q] > m_next end then
      m_next := m_next + 1;
    endif;
    if m_next = CMDS then
      finished := !finished;
    endif;

    -- partitions
    for q : part_t do
      c := p_tile[q];

      -- aligner finishes a row after reading its beats
      if !isundefined(a_row[q]) then
        a_left[q] := a_left[q] - 1;
      endif;
      if !isundefined(a_row[q]) & a_left[q] = 0 then
        d := p_queue[q][c][a_row[q]];
        if d.fetch then
          for v : unit_t do
            if v >= d.start & v < d.start + d.len then
              if !p_valid[q][row_slot(d, v / UNITS)][(v / 2) % 2] then
                error "a beat was cleared while its row was read";
              endif;
              if p_data[q][row_slot(d, v / UNITS)][(v / 2) % 2].cmd != c
                 | p_data[q][row_slot(d, v / UNITS)][(v / 2) % 2].line != v / UNITS then
                error "row reads a beat of another line";
              endif;
            endif;
          end;
        endif;
        undefine p_queue[q][c][a_row[q]];
        credit_reg[q] := true;
        for r : slot_t do
          if row_uses(d, r) then
            p_count[q][r] := p_count[q][r] - 1;
            if OLD_RELEASE then
              last_user := true;
              for i : local_t do
                if i > a_row[q] & row_uses(p_queue[q][c][i], r) then
                  last_user := false;
                endif;
              end;
            else
              last_user := p_count[q][r] = 0;
            endif;
            if last_user then
              for bb : beat_t do
                p_valid[q][r][bb] := false;
                undefine p_data[q][r][bb];
              end;
              rel_reg[q][r] := true;
              released[q][r] := true;
            endif;
          endif;
        end;
        undefine a_row[q];
        undefine a_left[q];
        if p_arrived[q][c] = LOCAL & forall i : local_t do isundefined(p_queue[q][c][i].fetch) end then
          p_tile[q] := p_tile[q] + 1;
        endif;
      endif;

      -- aligner starts the row chosen among those ready at the start of the cycle
      if start_row[q] then
        a_row[q] := pick[q];
        a_left[q] := row_beats(p_queue[q][c][pick[q]]);
        if a_left[q] = 0 then
          a_left[q] := 1;
        endif;
      endif;

      -- pin registers to the queue and the line buffer
      if !isundefined(p_desc_pin[q].cmd) then
        if p_arrived[q][p_desc_pin[q].cmd] != p_desc_pin[q].local then
          error "descriptor out of order";
        endif;
        p_queue[q][p_desc_pin[q].cmd][p_desc_pin[q].local] := p_desc_pin[q].desc;
        p_arrived[q][p_desc_pin[q].cmd] := p_desc_pin[q].local + 1;
      endif;
      if !isundefined(p_beat_pin[q].slot) then
        s := p_beat_pin[q].slot;
        b := p_beat_pin[q].beat;
        if p_count[q][s] = 0 then
          error "beat reaches a slot before its descriptor is counted";
        endif;
        if released[q][s] then
          error "beat written in the cycle its slot is released";
        endif;
        if p_valid[q][s][b] then
          error "beat overwrites a valid entry";
        endif;
        p_valid[q][s][b] := true;
        p_data[q][s][b].cmd := p_beat_pin[q].cmd;
        p_data[q][s][b].line := p_beat_pin[q].line;
      endif;
      if !isundefined(p_desc_pin[q].cmd) then
        for r : slot_t do
          if row_uses(p_desc_pin[q].desc, r) then
            p_count[q][r] := p_count[q][r] + 1;
          endif;
        end;
      endif;

      p_desc_pin[q] := desc_in[q];
      p_beat_pin[q] := beat_in[q];
    end;

    -- crossbar outputs, lowest slice input first
    for q : part_t do
      undefine x_out[q];
      sent := false;
      for k : slice_t do
        if !sent & !isundefined(x_in[k].slot) then
          if x_in[k].dest[q] then
            sent := true;
            x_out[q].slot := x_in[k].slot;
            x_out[q].beat := x_in[k].beat;
            x_out[q].cmd := x_in[k].cmd;
            x_out[q].line := x_in[k].line;
            x_in[k].dest[q] := false;
            if !exists r : part_t do x_in[k].dest[r] end then
              if x_in[k].beat = 1 then
                signal_done(x_in[k].slot);
              endif;
              undefine x_in[k];
            endif;
          endif;
        endif;
      end;
    end;

    -- slice responses into the input buffers, which were empty at the start of the cycle
    for k : slice_t do
      if choice[k] != SLOTS then
        s := choice[k];
        if !x_tag[s].outstanding then
          error "response for a tag that is not outstanding";
        endif;
        if s_req[s].state = R_WAIT then
          b := 0;
        else
          b := 1;
        endif;
        x_in[k].slot := s;
        x_in[k].beat := b;
        x_in[k].cmd := s_req[s].cmd;
        x_in[k].line := s_req[s].line;
        x_in[k].dest := x_tag[s].mask[b];
        if b = 0 then
          s_req[s].state := R_HALF;
        else
          undefine s_req[s];
        endif;
        if !exists r : part_t do x_in[k].dest[r] end then
          if b = 1 then
            signal_done(s);
          endif;
          undefine x_in[k];
        endif;
      endif;
    end;

    -- slices accept the request registers
    for k : slice_t do
      if !isundefined(req_in[k].slot) then
        s := req_in[k].slot;
        if !isundefined(s_req[s].state) then
          error "slot requested twice";
        endif;
        s_req[s].state := R_WAIT;
        s_req[s].slice := k;
        s_req[s].cmd := req_in[k].cmd;
        s_req[s].line := req_in[k].line;
      endif;
      undefine w_req[k];
    end;

    -- walker requests, one per slice port, from lines ready at the start of the cycle
    if w_phase = W_DECODE | w_phase = W_DRAIN then
      for k : slice_t do
        sent := false;
        for l : line_t do
          if !sent & !isundefined(w_line[l].state) & (l + w_cmd) % SLICES = k then
            if w_line[l].state = L_READY then
              sent := true;
              s := w_line[l].slot;
              if x_tag[s].outstanding then
                error "tag noted while still outstanding";
              endif;
              x_tag[s].outstanding := true;
              x_tag[s].mask := w_slot[s].mask;
              w_req[k].slot := s;
              w_req[k].cmd := w_cmd;
              w_req[k].line := l;
              w_line[l].state := L_SENT;
            endif;
          endif;
        end;
      end;
    endif;

    -- walker decodes one row a cycle
    undefine w_desc;
    if w_phase = W_START then
      w_start := e;
      w_high := e;
      w_row := 0;
      w_phase := W_DECODE;
    elsif w_phase = W_DECODE then
      if isundefined(w_end) then
        w_end := e;
      endif;
      p := w_row % PARTS;
      len := row_len(w_start, w_high, w_end);
      if w_credit[p] > 0 & can_allocate(new_lines(w_start, len)) then
        u := w_start;
        local := w_row / PARTS;
        w_high := max2(w_high, u);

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
          first := u / UNITS;
          last := (u + len - 1) / UNITS;

          -- allocate in address order
          for l : line_t do
            if l >= first & l <= last & isundefined(w_line[l].state) then
              w_line[l].state := L_OPEN;
              w_line[l].slot := w_next;
              w_slot[w_next].done := false;
              w_slot[w_next].owner_cmd := w_cmd;
              w_slot[w_next].owner_line := l;
              for bb : beat_t do
                for r : part_t do
                  w_slot[w_next].mask[bb][r] := false;
                end;
              end;
              if OLD_ALL_PENDING then
                for r : part_t do
                  w_slot[w_next].pending[r] := true;
                end;
              endif;
              w_next := (w_next + 1) % SLOTS;
            endif;
          end;

          -- destination masks
          for v : unit_t do
            if v >= u & v < u + len then
              w_slot[w_line[v / UNITS].slot].mask[(v / 2) % 2][p] := true;
              w_slot[w_line[v / UNITS].slot].pending[p] := true;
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
          d.start := u;
          d.len := len;
        else
          d.fetch := false;
          undefine d.slot;
          undefine d.start;
          undefine d.len;
        endif;

        w_desc[p].cmd := w_cmd;
        w_desc[p].local := local;
        w_desc[p].desc := d;
        w_credit[p] := w_credit[p] - 1;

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
          w_start := w_end;
        endif;
        undefine w_end;
      endif;
    elsif w_phase = W_DRAIN then
      if forall l : line_t do isundefined(w_line[l].state) | w_line[l].state = L_SENT end then
        undefine w_line;
        w_cmd := w_cmd + 1;
        if w_cmd = CMDS then
          w_phase := W_DONE;
        else
          w_phase := W_START;
        endif;
      endif;
    endif;

    -- walker takes releases, line-done and credits registered last cycle
    for q : part_t do
      if credit_in[q] then
        w_credit[q] := w_credit[q] + 1;
      endif;
      for r : slot_t do
        if rel_in[q][r] then
          if !w_slot[r].pending[q] then
            error "release of a slot that the partition does not hold";
          endif;
          w_slot[r].pending[q] := false;
          free_idle_slot(r);
        endif;
      end;
    end;
    for r : slot_t do
      if done_in[r] then
        if w_slot[r].done then
          error "line-done for a slot that is not in use";
        endif;
        w_slot[r].done := true;
        free_idle_slot(r);
      endif;
    end;
  end;
end;

invariant "a queued row names slots of its own lines"
  forall q : part_t do forall c : cmd_t do forall j : local_t do forall l : line_t do
    isundefined(p_queue[q][c][j].fetch)
    | !p_queue[q][c][j].fetch
    | l < p_queue[q][c][j].start / UNITS
    | l > (p_queue[q][c][j].start + p_queue[q][c][j].len - 1) / UNITS
    | (!isundefined(w_slot[row_slot(p_queue[q][c][j], l)].owner_cmd)
       & w_slot[row_slot(p_queue[q][c][j], l)].owner_cmd = c
       & w_slot[row_slot(p_queue[q][c][j], l)].owner_line = l)
  end end end end;

invariant "a valid entry holds its slot's current line"
  forall q : part_t do forall s : slot_t do forall b : beat_t do
    !p_valid[q][s][b]
    | (!isundefined(w_slot[s].owner_cmd)
       & p_data[q][s][b].cmd = w_slot[s].owner_cmd
       & p_data[q][s][b].line = w_slot[s].owner_line)
  end end end;

invariant "tiles leave in command order"
  forall q : part_t do p_tile[q] >= m_next end;
