-- SIZES
const
  CONNECTIONS: 3;         -- 0 and 1 share a bitmap word, 0 and 2 share a pacer bank
  PSNS: 2;                -- PSN selects the bitmap bank
  BITMAP_BANKS: 2;
  BITMAP_WORDS: 2;
  SLOTS: 2;
  PACER_BANKS: 2;
  PACER_WORDS: 2;
  LANES: 2;
  LIMIT: 1;
  RECORDS: 3;             -- records offered in one run
  CAPACITY: 3;            -- pull queue entries, write stage and prefetch included
  WRITE_STAGE: 3;
  NEARLY_FULL: 2;         -- pops stop at this write stage count
  CREDIT_MAX: 4;          -- LIMIT + RECORDS

type
  lane_t: 0..LANES-1;
  conn_t: 0..CONNECTIONS-1;
  psn_t: 0..PSNS-1;
  bank_t: 0..BITMAP_BANKS-1;
  word_t: 0..BITMAP_WORDS-1;
  slot_t: 0..SLOTS-1;
  pacer_bank_t: 0..PACER_BANKS-1;
  pacer_word_t: 0..PACER_WORDS-1;
  credit_t: 0..CREDIT_MAX;
  kind_t: enum { TRIM, TRIM_RETX, LANDED };
  bitmap_word_t: array [slot_t] of boolean;

  record_t: record
    valid: boolean;
    kind: kind_t;
    conn: conn_t;
    psn: psn_t;
  end;

  modify_t: record        -- modify stage, read data attached
    valid: boolean;
    kind: kind_t;
    conn: conn_t;
    psn: psn_t;
    data: bitmap_word_t;
  end;

  bitmap_forward_t: record
    valid: boolean;
    word: word_t;
    data: bitmap_word_t;
  end;

  pull_t: record
    conn: conn_t;
    psn: psn_t;
    retrim: boolean;
  end;

  pull_slot_t: record
    valid: boolean;
    pull: pull_t;
  end;

  merge_t: record
    reserved: boolean;
    conn: conn_t;
    inflight: 0..RECORDS;  -- records past the stall point that may return
    pending: 0..RECORDS;   -- returns not yet issued to the bank
  end;

  pacer_op_t: record      -- write stage of a pacer bank
    valid: boolean;
    release: boolean;     -- pull, else credit return
    pull: pull_t;
    conn: conn_t;
    amount: 0..RECORDS;
    data: credit_t;
  end;

  pacer_forward_t: record
    valid: boolean;
    word: pacer_word_t;
    data: credit_t;
  end;

var
  -- BITMAP ENGINE
  offered: 0..RECORDS;
  decode: array [lane_t] of record_t;
  address: array [lane_t] of record_t;
  modify: array [lane_t] of modify_t;
  bitmap: array [bank_t] of array [word_t] of bitmap_word_t;
  bitmap_forward: array [bank_t] of bitmap_forward_t;

  -- PULL QUEUE
  write_stage: array [0..WRITE_STAGE-1] of pull_t;
  write_count: 0..WRITE_STAGE;
  storage: array [0..CAPACITY-1] of pull_t;
  storage_count: 0..CAPACITY;
  prefetch: pull_slot_t;
  queue_full: boolean;

  -- PACER
  merge: array [lane_t] of array [pacer_bank_t] of merge_t;
  pacer_read: pull_slot_t;
  pacer_write: array [pacer_bank_t] of pacer_op_t;
  pacer: array [pacer_bank_t] of array [pacer_word_t] of credit_t;
  pacer_forward: array [pacer_bank_t] of pacer_forward_t;

  -- SEQUENTIAL REFERENCE
  reference_bit: array [conn_t] of array [psn_t] of boolean;
  reference_credit: array [conn_t] of credit_t;
  reference_queue: array [0..CAPACITY-1] of pull_t;
  reference_count: 0..CAPACITY;

-- MAPPING
function bank_of(psn: psn_t): bank_t;
begin
  return psn % BITMAP_BANKS;
end;

function word_of(conn: conn_t): word_t;
begin
  return conn / SLOTS;
end;

function slot_of(conn: conn_t): slot_t;
begin
  return conn % SLOTS;
end;

function pacer_bank_of(conn: conn_t): pacer_bank_t;
begin
  return conn % PACER_BANKS;
end;

function pacer_word_of(conn: conn_t): pacer_word_t;
begin
  return conn / PACER_BANKS;
end;

function may_return(kind: kind_t): boolean;
begin
  return kind = TRIM_RETX | kind = LANDED;
end;

-- STALL POINT
-- A record that may return credit needs its lane's merge entry for its pacer bank.
function merge_blocks(lane: lane_t; r: record_t): boolean;
begin
  if !may_return(r.kind) then
    return false;
  end;
  return merge[lane][pacer_bank_of(r.conn)].reserved
       & merge[lane][pacer_bank_of(r.conn)].conn != r.conn;
end;

function lane_advances(lane: lane_t): boolean;
begin
  if !decode[lane].valid then
    return false;
  end;
  if merge_blocks(lane, decode[lane]) then
    return false;
  end;
  if lane = 1 & decode[0].valid & !merge_blocks(0, decode[0]) then
    if bank_of(decode[0].psn) = bank_of(decode[1].psn) then
      return false;
    end;
  end;
  return true;
end;

function unissued(conn: conn_t): 0..RECORDS*2;
var total: 0..RECORDS*2;
begin
  total := 0;
  for l: lane_t do
    if merge[l][pacer_bank_of(conn)].reserved & merge[l][pacer_bank_of(conn)].conn = conn then
      total := total + merge[l][pacer_bank_of(conn)].pending;
    end;
  end;
  return total;
end;

function pulls_in_pacer(): 0..PACER_BANKS+1;
var total: 0..PACER_BANKS+1;
begin
  total := 0;
  if pacer_read.valid then
    total := total + 1;
  end;
  for b: pacer_bank_t do
    if pacer_write[b].valid & pacer_write[b].release then
      total := total + 1;
    end;
  end;
  return total;
end;

function occupancy(): 0..CAPACITY+WRITE_STAGE+PACER_BANKS+2;
begin
  return storage_count + write_count + (prefetch.valid ? 1 : 0) + pulls_in_pacer();
end;

function idle(): boolean;
begin
  for l: lane_t do
    if decode[l].valid | address[l].valid | modify[l].valid then
      return false;
    end;
    for b: pacer_bank_t do
      if merge[l][b].reserved then
        return false;
      end;
    end;
  end;
  for b: pacer_bank_t do
    if pacer_write[b].valid then
      return false;
    end;
  end;
  return !pacer_read.valid;
end;

-- Nothing left to do but pulls of connections without credit.
function settled(): boolean;
begin
  if offered < RECORDS then
    return false;
  end;
  for l: lane_t do
    if decode[l].valid | address[l].valid | modify[l].valid then
      return false;
    end;
    for b: pacer_bank_t do
      if merge[l][b].reserved then
        return false;
      end;
    end;
  end;
  for b: pacer_bank_t do
    if pacer_write[b].valid then
      if !pacer_write[b].release | reference_credit[pacer_write[b].conn] > 0 then
        return false;
      end;
    end;
  end;
  if pacer_read.valid then
    if reference_credit[pacer_read.pull.conn] > 0 then
      return false;
    end;
  end;
  for i: 0..CAPACITY-1 do
    if i < reference_count then
      if reference_credit[reference_queue[i].conn] > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure append_pull(p: pull_t);
begin
  assert write_count < WRITE_STAGE "write stage overwritten";
  write_stage[write_count] := p;
  write_count := write_count + 1;
end;

procedure reference_append(p: pull_t);
begin
  assert reference_count < CAPACITY "pull queue over capacity";
  reference_queue[reference_count] := p;
  reference_count := reference_count + 1;
end;

-- CLOCK
-- Inputs 1 to 18 are a record (kind, connection, PSN), 0 is an idle lane.
ruleset input0: 0..18; input1: 0..18 do
  rule "clock"
    (input0 = 0 | ((!decode[0].valid | lane_advances(0)) & offered < RECORDS))
    & (input1 = 0 | ((!decode[1].valid | lane_advances(1)) & offered + (input0 = 0 ? 0 : 1) < RECORDS))
  ==>
  var
    advance: array [lane_t] of boolean;
    issue_return: array [pacer_bank_t] of boolean;
    issue_lane: array [pacer_bank_t] of lane_t;
    issue_pull: boolean;
    pop: boolean;
    stop_pops: boolean;
    requeue: pull_slot_t;
    new_pull: array [lane_t] of pull_slot_t;
    next_write: array [pacer_bank_t] of pacer_op_t;
    next_pacer_forward: array [pacer_bank_t] of pacer_forward_t;
    next_bitmap_forward: array [bank_t] of bitmap_forward_t;
    next_modify: array [lane_t] of modify_t;
    value: credit_t;
    word: bitmap_word_t;
    old_bit: boolean;
    full: boolean;
    returns: boolean;
    pushes: boolean;
    p: pull_t;
    drained: 0..2;
    read_storage: boolean;
    input: 0..18;
    m: modify_t;
  begin
    -- decisions from the state at the clock edge
    for l: lane_t do
      advance[l] := lane_advances(l);
    end;
    issue_pull := false;
    for b: pacer_bank_t do
      issue_return[b] := false;
      for l: lane_t do
        if !issue_return[b] & merge[l][b].reserved & merge[l][b].pending > 0 then
          issue_return[b] := true;
          issue_lane[b] := l;
        end;
      end;
    end;
    if pacer_read.valid then
      issue_pull := !issue_return[pacer_bank_of(pacer_read.pull.conn)];
    end;
    stop_pops := write_count >= NEARLY_FULL;
    full := queue_full;
    undefine requeue;
    requeue.valid := false;

    -- PACER WRITE STAGE
    for b: pacer_bank_t do
      undefine next_pacer_forward[b];
      next_pacer_forward[b].valid := false;
      if pacer_write[b].valid then
        if pacer_forward[b].valid & pacer_forward[b].word = pacer_word_of(pacer_write[b].conn) then
          value := pacer_forward[b].data;
        else
          value := pacer_write[b].data;
        end;

        if pacer_write[b].release then
          p := pacer_write[b].pull;
          assert value + unissued(p.conn) = reference_credit[p.conn] "pacer reads a stale credit";
          if value > 0 then
            value := value - 1;
            reference_credit[p.conn] := reference_credit[p.conn] - 1;
          else
            requeue.valid := true;
            requeue.pull := p;
          end;
        else
          value := value + pacer_write[b].amount;
        end;

        next_pacer_forward[b].valid := true;
        next_pacer_forward[b].word := pacer_word_of(pacer_write[b].conn);
        next_pacer_forward[b].data := value;
      end;
    end;

    -- PACER READ
    for b: pacer_bank_t do
      undefine next_write[b];
      next_write[b].valid := false;
      if issue_return[b] then
        next_write[b].valid := true;
        next_write[b].release := false;
        next_write[b].conn := merge[issue_lane[b]][b].conn;
        next_write[b].amount := merge[issue_lane[b]][b].pending;
        merge[issue_lane[b]][b].pending := 0;
      elsif issue_pull & pacer_bank_of(pacer_read.pull.conn) = b then
        next_write[b].valid := true;
        next_write[b].release := true;
        next_write[b].pull := pacer_read.pull;
        next_write[b].conn := pacer_read.pull.conn;
        next_write[b].amount := 0;
      end;
    end;

    -- SRAM read at this edge returns the word before this edge's write
    for b: pacer_bank_t do
      if next_write[b].valid then
        next_write[b].data := pacer[b][pacer_word_of(next_write[b].conn)];
      end;
    end;

    -- BITMAP MODIFY STAGE
    for l: lane_t do
      undefine new_pull[l];
      new_pull[l].valid := false;
    end;
    for b: bank_t do
      undefine next_bitmap_forward[b];
      next_bitmap_forward[b].valid := false;
    end;
    for l: lane_t do
      if modify[l].valid then
        m := modify[l];
        if bitmap_forward[bank_of(m.psn)].valid & bitmap_forward[bank_of(m.psn)].word = word_of(m.conn) then
          word := bitmap_forward[bank_of(m.psn)].data;
        else
          word := m.data;
        end;
        old_bit := word[slot_of(m.conn)];
        assert old_bit = reference_bit[m.conn][m.psn] "bitmap reads a stale bit";

        returns := false;
        pushes := false;
        switch m.kind
        case TRIM:
          if !old_bit & !full then
            word[slot_of(m.conn)] := true;
            pushes := true;
          end;
        case TRIM_RETX:
          if old_bit then
            returns := true;
            if full then
              word[slot_of(m.conn)] := false;
            else
              pushes := true;
            end;
          end;
        case LANDED:
          if old_bit then
            word[slot_of(m.conn)] := false;
            returns := true;
          end;
        end;

        reference_bit[m.conn][m.psn] := word[slot_of(m.conn)];
        next_bitmap_forward[bank_of(m.psn)].valid := true;
        next_bitmap_forward[bank_of(m.psn)].word := word_of(m.conn);
        next_bitmap_forward[bank_of(m.psn)].data := word;

        if pushes then
          new_pull[l].valid := true;
          new_pull[l].pull.conn := m.conn;
          new_pull[l].pull.psn := m.psn;
          new_pull[l].pull.retrim := m.kind = TRIM_RETX;
        end;

        if may_return(m.kind) then
          assert merge[l][pacer_bank_of(m.conn)].reserved
               & merge[l][pacer_bank_of(m.conn)].conn = m.conn "merge entry overwritten";
          merge[l][pacer_bank_of(m.conn)].inflight := merge[l][pacer_bank_of(m.conn)].inflight - 1;
          if returns then
            merge[l][pacer_bank_of(m.conn)].pending := merge[l][pacer_bank_of(m.conn)].pending + 1;
            reference_credit[m.conn] := reference_credit[m.conn] + 1;
          end;
        end;
      end;
    end;

    -- merge entries free once drained
    for l: lane_t do
      for b: pacer_bank_t do
        if merge[l][b].reserved & merge[l][b].inflight = 0 & merge[l][b].pending = 0 then
          merge[l][b].reserved := false;
          undefine merge[l][b].conn;
          undefine merge[l][b].inflight;
          undefine merge[l][b].pending;
        end;
      end;
    end;

    -- BITMAP READ
    -- The read at this edge sees the old word, so the next cycle forwards.
    for l: lane_t do
      undefine next_modify[l];
      next_modify[l].valid := false;
      if address[l].valid then
        next_modify[l].valid := true;
        next_modify[l].kind := address[l].kind;
        next_modify[l].conn := address[l].conn;
        next_modify[l].psn := address[l].psn;
        next_modify[l].data := bitmap[bank_of(address[l].psn)][word_of(address[l].conn)];
      end;
    end;
    -- the bank write of this edge lands after the read above
    for l: lane_t do
      modify[l] := next_modify[l];
    end;
    for b: bank_t do
      bitmap_forward[b] := next_bitmap_forward[b];
      if next_bitmap_forward[b].valid then
        bitmap[b][next_bitmap_forward[b].word] := next_bitmap_forward[b].data;
      end;
    end;

    -- PULL QUEUE
    pop := prefetch.valid & !stop_pops & (!pacer_read.valid | issue_pull);
    if pop then
      assert reference_count > 0 & reference_queue[0] = prefetch.pull "pull queue out of order";
      for i: 0..CAPACITY-1 do
        if i + 1 < CAPACITY then
          reference_queue[i] := reference_queue[i + 1];
        end;
      end;
      reference_count := reference_count - 1;
      undefine reference_queue[reference_count];
    end;

    -- pacer read register
    if issue_pull | pop then
      undefine pacer_read;
      pacer_read.valid := false;
    end;
    if pop then
      pacer_read := prefetch;
      undefine prefetch;
      prefetch.valid := false;
    end;

    -- prefetch refill from storage, or straight from the write stage when storage is empty
    read_storage := false;
    if !prefetch.valid & !stop_pops then
      if storage_count > 0 then
        prefetch.valid := true;
        prefetch.pull := storage[0];
        for i: 0..CAPACITY-1 do
          if i + 1 < CAPACITY then
            storage[i] := storage[i + 1];
          end;
        end;
        storage_count := storage_count - 1;
        undefine storage[storage_count];
        read_storage := true;
      elsif write_count > 0 then
        prefetch.valid := true;
        prefetch.pull := write_stage[0];
        for i: 0..WRITE_STAGE-1 do
          if i + 1 < WRITE_STAGE then
            write_stage[i] := write_stage[i + 1];
          end;
        end;
        write_count := write_count - 1;
        undefine write_stage[write_count];
      end;
    end;

    -- write stage drains one entry per bank not read this cycle
    drained := 0;
    while write_count > 0 & storage_count < CAPACITY & drained < (read_storage ? 1 : 2) do
      storage[storage_count] := write_stage[0];
      storage_count := storage_count + 1;
      for i: 0..WRITE_STAGE-1 do
        if i + 1 < WRITE_STAGE then
          write_stage[i] := write_stage[i + 1];
        end;
      end;
      write_count := write_count - 1;
      undefine write_stage[write_count];
      drained := drained + 1;
    end;

    -- requeue first, then lane 0, then lane 1
    if requeue.valid then
      append_pull(requeue.pull);
      reference_append(requeue.pull);
    end;
    for l: lane_t do
      if new_pull[l].valid then
        append_pull(new_pull[l].pull);
        reference_append(new_pull[l].pull);
      end;
    end;

    -- pacer banks, written after this edge's reads
    for b: pacer_bank_t do
      pacer_write[b] := next_write[b];
      pacer_forward[b] := next_pacer_forward[b];
      if next_pacer_forward[b].valid then
        pacer[b][next_pacer_forward[b].word] := next_pacer_forward[b].data;
      end;
    end;

    -- DECODE TO ADDRESS
    for l: lane_t do
      undefine address[l];
      address[l].valid := false;
      if advance[l] then
        address[l] := decode[l];
        if may_return(decode[l].kind) then
          if !merge[l][pacer_bank_of(decode[l].conn)].reserved then
            merge[l][pacer_bank_of(decode[l].conn)].reserved := true;
            merge[l][pacer_bank_of(decode[l].conn)].conn := decode[l].conn;
            merge[l][pacer_bank_of(decode[l].conn)].inflight := 0;
            merge[l][pacer_bank_of(decode[l].conn)].pending := 0;
          end;
          assert merge[l][pacer_bank_of(decode[l].conn)].conn = decode[l].conn "merge entry taken by another connection";
          merge[l][pacer_bank_of(decode[l].conn)].inflight := merge[l][pacer_bank_of(decode[l].conn)].inflight + 1;
        end;
        undefine decode[l];
        decode[l].valid := false;
      end;
    end;

    -- LANE INPUTS
    for l: lane_t do
      input := (l = 0 ? input0 : input1);
      if input > 0 then
        assert !decode[l].valid "lane input overwritten";
        decode[l].valid := true;
        switch (input - 1) / 6
        case 0: decode[l].kind := TRIM;
        case 1: decode[l].kind := TRIM_RETX;
        else decode[l].kind := LANDED;
        end;
        decode[l].conn := ((input - 1) % 6) / 2;
        decode[l].psn := (input - 1) % 2;
        offered := offered + 1;
      end;
    end;

    -- registered, and conservative: room for two more pulls
    queue_full := occupancy() + 2 > CAPACITY;
  end;
end;

startstate
begin
  offered := 0;
  for l: lane_t do
    undefine decode[l];
    decode[l].valid := false;
    undefine address[l];
    address[l].valid := false;
    undefine modify[l];
    modify[l].valid := false;
    for b: pacer_bank_t do
      undefine merge[l][b];
      merge[l][b].reserved := false;
    end;
  end;
  for b: bank_t do
    for w: word_t do
      for s: slot_t do
        bitmap[b][w][s] := false;
      end;
    end;
    undefine bitmap_forward[b];
    bitmap_forward[b].valid := false;
  end;
  undefine write_stage;
  write_count := 0;
  undefine storage;
  storage_count := 0;
  undefine prefetch;
  prefetch.valid := false;
  queue_full := false;
  undefine pacer_read;
  pacer_read.valid := false;
  for b: pacer_bank_t do
    undefine pacer_write[b];
    pacer_write[b].valid := false;
    undefine pacer_forward[b];
    pacer_forward[b].valid := false;
    for w: pacer_word_t do
      pacer[b][w] := LIMIT;
    end;
  end;
  for c: conn_t do
    reference_credit[c] := LIMIT;
    for p: psn_t do
      reference_bit[c][p] := false;
    end;
  end;
  undefine reference_queue;
  reference_count := 0;
end;

-- CHECKS
invariant "bitmap equals the reference when idle"
  idle() -> forall c: conn_t do forall p: psn_t do
    bitmap[bank_of(p)][word_of(c)][slot_of(c)] = reference_bit[c][p]
  end end;

invariant "credit equals the reference when idle"
  idle() -> forall c: conn_t do
    pacer[pacer_bank_of(c)][pacer_word_of(c)] = reference_credit[c]
  end;

invariant "every queued pull held once"
  reference_count = storage_count + write_count + (prefetch.valid ? 1 : 0);

invariant "pull queue within capacity"
  occupancy() <= CAPACITY;

liveness "records and returns drain"
  settled();
