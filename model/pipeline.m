const
  PIXELS: 3;
  BANK0_PIXELS: 2;
  RESENT_PIXELS: 1;
  WINDOW: 2;

  -- LANES below 8: a bubble after every admitted beat, and DEPTH 6
  HALF_RATE: false;
  DEPTH: 5;

  -- a read also waits for the write-backs of the last DEPTH - 1 slots
  HOLD_IN_FLIGHT: true;
  T0_DEPTH: 2;
  T3_DEPTH: 3;

  -- cycles without input, flt_ready high, after which the filter must be empty
  QUIET_CYCLES: 23;
  VERSIONS: 10;

type
  pixel_t: 0..PIXELS - 1;
  bank_t: 0..1;
  version_t: 0..VERSIONS - 1;
  distance_t: 0..WINDOW;
  idle_t: 0..QUIET_CYCLES;
  t3_count_t: 0..T3_DEPTH;

  beat_t: record
    valid: boolean;
    resend: boolean;
    pixel: pixel_t;
  end;

  -- versions are ghost state, renumbered per pixel after every edge
  control_t: record
    valid: boolean;
    read: boolean;
    forward: distance_t;
    pixel: pixel_t;
    wb_write: boolean;
    wb_pend: boolean;
    drain: boolean;
    expect: version_t;
    word: version_t;
  end;

  read_t: record
    valid: boolean;
    read: boolean;
    forward: distance_t;
    pixel: pixel_t;
    data: version_t;
    expect: version_t;
    word: version_t;
  end;

  writeback_t: record
    valid: boolean;
    pixel: pixel_t;
    word: version_t;
  end;

  slot_t: record
    valid: boolean;
    pixel: pixel_t;
  end;

  entry_t: record
    valid: boolean;
    pixel: pixel_t;
    expect: version_t;
  end;

  busy_t: array [bank_t] of boolean;
  table_t: array [pixel_t] of array [version_t] of version_t;
  pass_t: 0..1;

var
  -- input skid buffer and registered ready
  t0: array [1..T0_DEPTH] of beat_t;
  pix_ready: boolean;

  -- sequencer: registered advance, window, delay line, pending shadow
  adv: boolean;
  window: array [1..WINDOW] of entry_t;
  sent: array [1..DEPTH] of slot_t;
  shadow: slot_t;
  t1: control_t;

  -- slice
  s0: control_t;
  fetched: read_t;
  line: array [2..DEPTH] of writeback_t;
  history: array [1..WINDOW] of writeback_t;
  pending: writeback_t;

  -- output merge and output skid buffer
  t2: boolean;
  t3: t3_count_t;

  -- memory, golden memory and cycles since the last input with flt_ready high
  memory: array [pixel_t] of version_t;
  gold: array [pixel_t] of version_t;
  idle: idle_t;

function bank(p: pixel_t): bank_t;
begin
  if p < BANK0_PIXELS then
    return 0;
  else
    return 1;
  end;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.resend;
  undefine b.pixel;
end;

procedure clear_writeback(var w: writeback_t);
begin
  w.valid := false;
  undefine w.pixel;
  undefine w.word;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.pixel;
end;

procedure clear_control(var control: control_t);
begin
  control.valid := false;
  undefine control.read;
  undefine control.forward;
  undefine control.pixel;
  control.wb_write := false;
  control.wb_pend := false;
  control.drain := false;
  undefine control.expect;
  undefine control.word;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.read;
  undefine r.forward;
  undefine r.pixel;
  undefine r.data;
  undefine r.expect;
  undefine r.word;
end;

procedure claim(var busy: busy_t; b: bank_t);
begin
  assert !busy[b] "two operations at one bank in one edge";
  busy[b] := true;
end;

-- a write reaches memory
procedure commit(p: pixel_t; v: version_t);
begin
  assert v > memory[p] "write-back older than the memory word, or written twice";
  memory[p] := v;

  -- a pending write of the same address that was not drained is superseded
  if pending.valid & pending.pixel = p then
    assert pending.word < v "pending write newer than a write-back of its address";
    clear_writeback(pending);
  end;
end;

procedure visit(var v: version_t; p: pixel_t; var table: table_t; pass: pass_t);
begin
  if pass = 0 then
    table[p][v] := 1;
  else
    v := table[p][v];
  end;
end;

-- renumber the live versions of every pixel from 0, keeping their order
procedure renumber();
var
  table: table_t;
  next: version_t;
begin
  for p: pixel_t do
    for v: version_t do
      table[p][v] := 0;
    end;
  end;

  for pass := 0 to 1 do
    for p: pixel_t do
      visit(memory[p], p, table, pass);
      visit(gold[p], p, table, pass);
    end;
    if t1.valid then
      visit(t1.expect, t1.pixel, table, pass);
      visit(t1.word, t1.pixel, table, pass);
    end;
    if s0.valid then
      visit(s0.expect, s0.pixel, table, pass);
      visit(s0.word, s0.pixel, table, pass);
    end;
    if fetched.valid then
      if fetched.read then
        visit(fetched.data, fetched.pixel, table, pass);
      end;
      visit(fetched.expect, fetched.pixel, table, pass);
      visit(fetched.word, fetched.pixel, table, pass);
    end;
    for k: 2..DEPTH do
      if line[k].valid then
        visit(line[k].word, line[k].pixel, table, pass);
      end;
    end;
    if pending.valid then
      visit(pending.word, pending.pixel, table, pass);
    end;
    for k: 1..WINDOW do
      if window[k].valid then
        visit(window[k].expect, window[k].pixel, table, pass);
      end;
      if history[k].valid then
        visit(history[k].word, history[k].pixel, table, pass);
      end;
    end;

    if pass = 0 then
      for p: pixel_t do
        next := 0;
        for v: version_t do
          if table[p][v] = 1 then
            table[p][v] := next;
            if v < VERSIONS - 1 then
              next := next + 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function beats_in_flight(): boolean;
begin
  return t0[1].valid | t1.valid | s0.valid | fetched.valid
       | (exists k: 2..DEPTH do line[k].valid end)
       | t2;
end;

function quiet(): boolean;
begin
  return !beats_in_flight() & t3 = 0
       & !shadow.valid & !pending.valid
       & !t1.drain & !s0.drain;
end;

-- one advance: read edge of s0, read-word register, decision of a new slot
procedure advance(var admitted: boolean);
var
  busy: busy_t;
  wb: writeback_t;
  written: writeback_t;
  drained: writeback_t;
  loaded: version_t;
  hit: distance_t;
  reads: boolean;
  hold: boolean;
  r: boolean;
  read_bank: bank_t;
  head: beat_t;
  w: slot_t;
  p: slot_t;
  control: control_t;
begin
  -- read edge
  for b: bank_t do
    busy[b] := false;
  end;
  clear_writeback(written);
  clear_writeback(drained);
  wb := line[DEPTH];

  if s0.valid & s0.read then
    claim(busy, bank(s0.pixel));
  end;

  assert !(s0.wb_write & s0.wb_pend) "write-back sent to memory and to the pending register";

  if s0.drain then
    assert pending.valid "drain of an empty pending register";
    claim(busy, bank(pending.pixel));
    drained := pending;
    clear_writeback(pending);
  end;

  if s0.wb_write then
    assert wb.valid "write-back command without a beat";
    claim(busy, bank(wb.pixel));
    written := wb;
  end;

  if s0.wb_pend then
    assert wb.valid "pending command without a beat";
    if pending.valid then
      assert pending.pixel = wb.pixel "pending register would hold two writes";
      assert pending.word < wb.word "write-back older than the pending write it replaces";
    end;
    pending := wb;
  end;

  if wb.valid then
    assert s0.wb_write | s0.wb_pend "write-back neither written nor held";
  end;

  -- read-word register and forwarding window
  if fetched.valid then
    if fetched.read then
      loaded := fetched.data;
    else
      assert history[fetched.forward].valid "forward from an empty window entry";
      assert history[fetched.forward].pixel = fetched.pixel "forwarded word of another pixel";
      loaded := history[fetched.forward].word;
    end;
    assert loaded = fetched.expect "pre-update word differs from the golden word";

    for k := WINDOW to 2 by -1 do
      history[k] := history[k - 1];
    end;
    history[1].valid := true;
    history[1].pixel := fetched.pixel;
    history[1].word := loaded;
  end;

  -- decision for the beat at the head of t0
  head := t0[1];
  w := sent[DEPTH];
  p := shadow;
  hit := 0;
  reads := false;
  admitted := false;
  if head.valid & !(HALF_RATE & sent[1].valid) then
    if head.resend then
      for k := WINDOW to 1 by -1 do
        if window[k].valid & window[k].pixel = head.pixel then
          hit := k;
        end;
      end;
    end;
    reads := hit = 0;
    read_bank := bank(head.pixel);

    hold := false;
    if reads then
      if w.valid & w.pixel = head.pixel then
        cover "read held by the write-back" true;
        hold := true;
      end;
      if p.valid & p.pixel = head.pixel then
        cover "read held by the pending write" true;
        hold := true;
      end;
      if w.valid & p.valid & bank(w.pixel) = read_bank & bank(p.pixel) = read_bank
         & w.pixel != p.pixel then
        cover "read held by a full read bank" true;
        hold := true;
      end;
      if HOLD_IN_FLIGHT then
        for k := 1 to DEPTH - 1 do
          if sent[k].valid & sent[k].pixel = head.pixel then
            cover "read held by a write-back in flight" true;
            hold := true;
          end;
        end;
      end;
    else
      cover "resend hit" true;
    end;
    admitted := !hold;
  end;
  r := admitted & reads;

  -- operations at this slot's read edge
  clear_control(control);
  if w.valid then
    if p.valid & p.pixel = w.pixel then
      if r & bank(w.pixel) = read_bank then
        cover "write-back replaces the pending write" true;
        control.wb_pend := true;
        shadow := w;
      else
        cover "write-back supersedes the pending write" true;
        control.wb_write := true;
        clear_slot(shadow);
      end;
    elsif !r | bank(w.pixel) != read_bank then
      control.wb_write := true;
      if p.valid & (!r | bank(p.pixel) != read_bank) & bank(p.pixel) != bank(w.pixel) then
        cover "write-back and drain" true;
        control.drain := true;
        clear_slot(shadow);
      elsif p.valid then
        cover "write-back, pending write waits" true;
      end;
    else
      if !p.valid then
        cover "write-back to the pending register" true;
        control.wb_pend := true;
        shadow := w;
      elsif bank(p.pixel) != read_bank then
        cover "drain and refill on one edge" true;
        control.drain := true;
        control.wb_pend := true;
        shadow := w;
      else
        error "no operation for a write-back and a pending write in the read bank";
      end;
    end;
  else
    if p.valid & (!r | bank(p.pixel) != read_bank) then
      cover "drain without a write-back" true;
      control.drain := true;
      clear_slot(shadow);
    elsif p.valid then
      cover "pending write waits for the read" true;
    end;
  end;

  -- admitted beat: window, golden versions, control word
  if admitted then
    control.valid := true;
    control.read := reads;
    control.forward := hit;
    control.pixel := head.pixel;
    if reads then
      control.expect := gold[head.pixel];
    else
      control.expect := window[hit].expect;
    end;
    gold[head.pixel] := gold[head.pixel] + 1;
    control.word := gold[head.pixel];

    for k := WINDOW to 2 by -1 do
      window[k] := window[k - 1];
    end;
    window[1].valid := true;
    window[1].pixel := head.pixel;
    window[1].expect := control.expect;
  end;

  for k := DEPTH to 2 by -1 do
    sent[k] := sent[k - 1];
  end;
  if admitted then
    sent[1].valid := true;
    sent[1].pixel := head.pixel;
  else
    clear_slot(sent[1]);
  end;

  -- advance the slice
  for k := DEPTH to 3 by -1 do
    line[k] := line[k - 1];
  end;
  if fetched.valid then
    line[2].valid := true;
    line[2].pixel := fetched.pixel;
    line[2].word := fetched.word;
  else
    clear_writeback(line[2]);
  end;

  if s0.valid then
    fetched.valid := true;
    fetched.read := s0.read;
    fetched.forward := s0.forward;
    fetched.pixel := s0.pixel;
    if s0.read then
      fetched.data := memory[s0.pixel];
    else
      undefine fetched.data;
    end;
    fetched.expect := s0.expect;
    fetched.word := s0.word;
  else
    clear_read(fetched);
  end;

  s0 := t1;
  t1 := control;

  -- memory writes of this edge
  if written.valid then
    commit(written.pixel, written.word);
  end;
  if drained.valid then
    commit(drained.pixel, drained.word);
  end;
end;

procedure edge(offer: beat_t; flt_ready: boolean);
var
  next_adv: boolean;
  room: 0..T3_DEPTH + 2;
  leaving: boolean;
  admitted: boolean;
  placed: boolean;
  moved: boolean;
begin
  -- advance for the edge after next, from the registered state
  room := t3 + 1;
  if adv & t2 then
    room := room + 1;
  end;
  next_adv := (beats_in_flight() | shadow.valid) & room <= T3_DEPTH;
  if beats_in_flight() & room > T3_DEPTH then
    cover "advance stopped by the output room" true;
  end;

  -- output skid buffer, checked before the transfer of this edge
  leaving := t3 > 0 & flt_ready;
  if adv & t2 then
    assert t3 < T3_DEPTH "output skid buffer overflow";
    t3 := t3 + 1;
    if t3 = T3_DEPTH then
      cover "output skid buffer full" true;
    end;
  end;
  if leaving then
    t3 := t3 - 1;
  end;

  -- pipeline from t1 to t2
  moved := adv;
  if adv then
    t2 := line[DEPTH].valid;

    advance(admitted);
    if admitted then
      for k := 1 to T0_DEPTH - 1 do
        t0[k] := t0[k + 1];
      end;
      clear_beat(t0[T0_DEPTH]);
    end;
  end;

  -- input transfer
  if offer.valid then
    assert !t0[T0_DEPTH].valid "input skid buffer overflow";
    placed := false;
    for k := 1 to T0_DEPTH do
      if !placed & !t0[k].valid then
        t0[k] := offer;
        placed := true;
      end;
    end;
  end;

  pix_ready := !t0[T0_DEPTH].valid;
  if !pix_ready then
    cover "input skid buffer full" true;
  end;
  adv := next_adv;

  if offer.valid | !flt_ready then
    idle := 0;
  elsif idle < QUIET_CYCLES then
    idle := idle + 1;
  end;

  if moved then
    renumber();
  end;
end;

startstate
begin
  for k: 1..T0_DEPTH do
    clear_beat(t0[k]);
  end;
  pix_ready := true;
  adv := false;
  for k: 1..WINDOW do
    window[k].valid := false;
    undefine window[k].pixel;
    undefine window[k].expect;
    clear_writeback(history[k]);
  end;
  for k: 1..DEPTH do
    clear_slot(sent[k]);
  end;
  clear_slot(shadow);
  clear_control(t1);
  clear_control(s0);
  clear_read(fetched);
  for k: 2..DEPTH do
    clear_writeback(line[k]);
  end;
  clear_writeback(pending);
  t2 := false;
  t3 := 0;
  for p: pixel_t do
    memory[p] := 0;
    gold[p] := 0;
  end;
  idle := 0;
end;

ruleset p: pixel_t; r: boolean; ready: boolean do
  rule "beat"
    pix_ready & (!r | p < RESENT_PIXELS)
  ==>
  var
    offer: beat_t;
  begin
    offer.valid := true;
    offer.resend := r;
    offer.pixel := p;
    edge(offer, ready);
  end;
end;

ruleset ready: boolean do
  rule "no beat"
    true
  ==>
  var
    offer: beat_t;
  begin
    clear_beat(offer);
    edge(offer, ready);
  end;
end;

invariant "filter empties after the input stops"
  idle < QUIET_CYCLES | quiet();

invariant "memory holds every write-back once drained"
  !quiet() | forall p: pixel_t do memory[p] = gold[p] end;
