const
  BANKS: 1;
  ADDRESSES: 2;
  FRAMES: 2;
  WINDOW: 4;
  DEPTH: 5;

  -- a read also waits for the write-backs of the last DEPTH - 1 slots
  HOLD_IN_FLIGHT: true;

  -- slots without an arrival after which the pipeline must be empty
  QUIET_SLOTS: 13;
  VERSIONS: 16;

type
  bank_t: scalarset(BANKS);
  addr_t: scalarset(ADDRESSES);
  frame_t: scalarset(FRAMES);
  version_t: 0..VERSIONS - 1;
  distance_t: 0..WINDOW;
  idle_t: 0..QUIET_SLOTS;

  beat_t: record
    valid: boolean;
    resend: boolean;
    frame: frame_t;
    bank: bank_t;
    addr: addr_t;
  end;

  -- versions are ghost state, renumbered per pixel after every slot
  control_t: record
    valid: boolean;
    read: boolean;
    forward: distance_t;
    bank: bank_t;
    addr: addr_t;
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
    bank: bank_t;
    addr: addr_t;
    data: version_t;
    expect: version_t;
    word: version_t;
  end;

  writeback_t: record
    valid: boolean;
    bank: bank_t;
    addr: addr_t;
    word: version_t;
  end;

  slot_t: record
    valid: boolean;
    bank: bank_t;
    addr: addr_t;
  end;

  entry_t: record
    valid: boolean;
    frame: frame_t;
    bank: bank_t;
    addr: addr_t;
    expect: version_t;
  end;

  busy_t: array [bank_t] of boolean;
  table_t: array [bank_t] of array [addr_t] of array [version_t] of version_t;
  pass_t: 0..1;

var
  -- head of the input skid buffer
  head: beat_t;

  -- sequencer
  window: array [1..WINDOW] of entry_t;
  sent: array [1..DEPTH] of slot_t;
  shadow: slot_t;

  -- control word in flight: broadcast register, slice input register
  t1: control_t;
  s0: control_t;

  -- slice
  fetched: read_t;
  line: array [2..DEPTH] of writeback_t;
  history: array [1..WINDOW] of writeback_t;
  pending: writeback_t;

  -- memory, golden memory and slots since the last arrival
  memory: array [bank_t] of array [addr_t] of version_t;
  gold: array [bank_t] of array [addr_t] of version_t;
  idle: idle_t;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.resend;
  undefine b.frame;
  undefine b.bank;
  undefine b.addr;
end;

procedure clear_writeback(var w: writeback_t);
begin
  w.valid := false;
  undefine w.bank;
  undefine w.addr;
  undefine w.word;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.bank;
  undefine s.addr;
end;

procedure clear_control(var control: control_t);
begin
  control.valid := false;
  undefine control.read;
  undefine control.forward;
  undefine control.bank;
  undefine control.addr;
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
  undefine r.bank;
  undefine r.addr;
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
procedure commit(b: bank_t; a: addr_t; v: version_t);
begin
  assert v > memory[b][a] "write-back older than the memory word, or written twice";
  memory[b][a] := v;

  -- a pending write of the same address that was not drained is superseded
  if pending.valid & pending.bank = b & pending.addr = a then
    assert pending.word < v "pending write newer than a write-back of its address";
    clear_writeback(pending);
  end;
end;

procedure visit(var v: version_t; b: bank_t; a: addr_t; var table: table_t; pass: pass_t);
begin
  if pass = 0 then
    table[b][a][v] := 1;
  else
    v := table[b][a][v];
  end;
end;

-- renumber the live versions of every pixel from 0, keeping their order
procedure renumber();
var
  table: table_t;
  next: version_t;
begin
  for b: bank_t do
    for a: addr_t do
      for v: version_t do
        table[b][a][v] := 0;
      end;
    end;
  end;

  for pass := 0 to 1 do
    for b: bank_t do
      for a: addr_t do
        visit(memory[b][a], b, a, table, pass);
        visit(gold[b][a], b, a, table, pass);
      end;
    end;
    if t1.valid then
      visit(t1.expect, t1.bank, t1.addr, table, pass);
      visit(t1.word, t1.bank, t1.addr, table, pass);
    end;
    if s0.valid then
      visit(s0.expect, s0.bank, s0.addr, table, pass);
      visit(s0.word, s0.bank, s0.addr, table, pass);
    end;
    if fetched.valid then
      if fetched.read then
        visit(fetched.data, fetched.bank, fetched.addr, table, pass);
      end;
      visit(fetched.expect, fetched.bank, fetched.addr, table, pass);
      visit(fetched.word, fetched.bank, fetched.addr, table, pass);
    end;
    for k: 2..DEPTH do
      if line[k].valid then
        visit(line[k].word, line[k].bank, line[k].addr, table, pass);
      end;
    end;
    if pending.valid then
      visit(pending.word, pending.bank, pending.addr, table, pass);
    end;
    for k: 1..WINDOW do
      if window[k].valid then
        visit(window[k].expect, window[k].bank, window[k].addr, table, pass);
      end;
      if history[k].valid then
        visit(history[k].word, history[k].bank, history[k].addr, table, pass);
      end;
    end;

    if pass = 0 then
      for b: bank_t do
        for a: addr_t do
          next := 0;
          for v: version_t do
            if table[b][a][v] = 1 then
              table[b][a][v] := next;
              if v < VERSIONS - 1 then
                next := next + 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function quiet(): boolean;
begin
  return !head.valid & !t1.valid & !s0.valid & !fetched.valid
       & (forall k: 2..DEPTH do !line[k].valid end)
       & !shadow.valid & !pending.valid
       & !t1.drain & !s0.drain;
end;

startstate
begin
  clear_beat(head);
  for k: 1..WINDOW do
    window[k].valid := false;
    undefine window[k].frame;
    undefine window[k].bank;
    undefine window[k].addr;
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
  for b: bank_t do
    for a: addr_t do
      memory[b][a] := 0;
      gold[b][a] := 0;
    end;
  end;
  idle := 0;
end;

ruleset f: frame_t; b: bank_t; a: addr_t; r: boolean do
  rule "arrive"
    !head.valid
  ==>
  begin
    head.valid := true;
    head.resend := r;
    head.frame := f;
    head.bank := b;
    head.addr := a;
    idle := 0;
  end;
end;

rule "slot"
  true
==>
var
  busy: busy_t;
  wb: writeback_t;
  written: writeback_t;
  drained: writeback_t;
  loaded: version_t;
  hit: distance_t;
  reads: boolean;
  admit: boolean;
  r: boolean;
  w: slot_t;
  p: slot_t;
  control: control_t;
  hold: boolean;
begin
  -- read edge of the slot in s0
  for b: bank_t do
    busy[b] := false;
  end;
  clear_writeback(written);
  clear_writeback(drained);
  wb := line[DEPTH];

  if s0.valid & s0.read then
    claim(busy, s0.bank);
  end;

  assert !(s0.wb_write & s0.wb_pend) "write-back sent to memory and to the pending register";

  if s0.drain then
    assert pending.valid "drain of an empty pending register";
    claim(busy, pending.bank);
    drained := pending;
    clear_writeback(pending);
  end;

  if s0.wb_write then
    assert wb.valid "write-back command without a beat";
    claim(busy, wb.bank);
    written := wb;
  end;

  if s0.wb_pend then
    assert wb.valid "pending command without a beat";
    if pending.valid then
      assert pending.bank = wb.bank & pending.addr = wb.addr "pending register would hold two writes";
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
      assert history[fetched.forward].bank = fetched.bank
           & history[fetched.forward].addr = fetched.addr "forwarded word of another pixel";
      loaded := history[fetched.forward].word;
    end;
    assert loaded = fetched.expect "pre-update word differs from the golden word";

    for k := WINDOW to 2 by -1 do
      history[k] := history[k - 1];
    end;
    history[1].valid := true;
    history[1].bank := fetched.bank;
    history[1].addr := fetched.addr;
    history[1].word := loaded;
  end;

  -- decision for the beat at the head
  w := sent[DEPTH];
  p := shadow;
  hit := 0;
  reads := false;
  admit := false;
  if head.valid then
    if head.resend then
      for k := WINDOW to 1 by -1 do
        if window[k].valid & window[k].frame = head.frame
           & window[k].bank = head.bank & window[k].addr = head.addr then
          hit := k;
        end;
      end;
      for k := 1 to WINDOW do
        if k < hit & window[k].bank = head.bank & window[k].addr = head.addr then
          cover "resend hit past a newer beat of another frame" true;
        end;
      end;
    end;
    reads := hit = 0;

    hold := false;
    if reads then
      if head.resend then
        cover "resend miss" true;
      end;
      if w.valid & w.bank = head.bank & w.addr = head.addr then
        cover "read held by the write-back" true;
        hold := true;
      end;
      if p.valid & p.bank = head.bank & p.addr = head.addr then
        cover "read held by the pending write" true;
        hold := true;
      end;
      if w.valid & p.valid & w.bank = head.bank & p.bank = head.bank
         & w.addr != p.addr then
        cover "read held by a full read bank" true;
        hold := true;
      end;
      if HOLD_IN_FLIGHT then
        for k := 1 to DEPTH - 1 do
          if sent[k].valid & sent[k].bank = head.bank & sent[k].addr = head.addr then
            cover "read held by a write-back in flight" true;
            hold := true;
          end;
        end;
      end;
    else
      cover "resend hit" true;
      if hit = WINDOW then
        cover "resend hit on the oldest window entry" true;
      end;
    end;
    admit := !hold;
  end;
  r := admit & reads;

  -- operations at this slot's read edge
  clear_control(control);
  if w.valid then
    if p.valid & p.bank = w.bank & p.addr = w.addr then
      if r & w.bank = head.bank then
        cover "write-back replaces the pending write" true;
        control.wb_pend := true;
        shadow := w;
      else
        cover "write-back supersedes the pending write" true;
        control.wb_write := true;
        clear_slot(shadow);
      end;
    elsif !r | w.bank != head.bank then
      control.wb_write := true;
      if p.valid & (!r | p.bank != head.bank) & p.bank != w.bank then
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
      elsif p.bank != head.bank then
        cover "drain and refill on one edge" true;
        control.drain := true;
        control.wb_pend := true;
        shadow := w;
      else
        error "no operation for a write-back and a pending write in the read bank";
      end;
    end;
  else
    if p.valid & (!r | p.bank != head.bank) then
      cover "drain without a write-back" true;
      control.drain := true;
      clear_slot(shadow);
    elsif p.valid then
      cover "pending write waits for the read" true;
    end;
  end;

  -- admitted beat: window, golden versions, control word
  if admit then
    control.valid := true;
    control.read := reads;
    control.forward := hit;
    control.bank := head.bank;
    control.addr := head.addr;
    if reads then
      control.expect := gold[head.bank][head.addr];
    else
      control.expect := window[hit].expect;
    end;
    gold[head.bank][head.addr] := gold[head.bank][head.addr] + 1;
    control.word := gold[head.bank][head.addr];

    for k := WINDOW to 2 by -1 do
      window[k] := window[k - 1];
    end;
    window[1].valid := true;
    window[1].frame := head.frame;
    window[1].bank := head.bank;
    window[1].addr := head.addr;
    window[1].expect := control.expect;
  end;

  for k := DEPTH to 2 by -1 do
    sent[k] := sent[k - 1];
  end;
  if admit then
    sent[1].valid := true;
    sent[1].bank := head.bank;
    sent[1].addr := head.addr;
    clear_beat(head);
  else
    clear_slot(sent[1]);
  end;

  -- advance the slice
  for k := DEPTH to 3 by -1 do
    line[k] := line[k - 1];
  end;
  if fetched.valid then
    line[2].valid := true;
    line[2].bank := fetched.bank;
    line[2].addr := fetched.addr;
    line[2].word := fetched.word;
  else
    clear_writeback(line[2]);
  end;

  if s0.valid then
    fetched.valid := true;
    fetched.read := s0.read;
    fetched.forward := s0.forward;
    fetched.bank := s0.bank;
    fetched.addr := s0.addr;
    if s0.read then
      fetched.data := memory[s0.bank][s0.addr];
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
    commit(written.bank, written.addr, written.word);
  end;
  if drained.valid then
    commit(drained.bank, drained.addr, drained.word);
  end;

  renumber();

  if idle < QUIET_SLOTS then
    idle := idle + 1;
  end;
end;

invariant "pipeline and pending write drain after the input stops"
  idle < QUIET_SLOTS | quiet();

invariant "memory holds every write-back once drained"
  !quiet() | forall b: bank_t do forall a: addr_t do memory[b][a] = gold[b][a] end end;
