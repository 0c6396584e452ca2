-- SIZES
-- Scaled from the design: 2 bitmap banks (PSN bit 0), 2 state banks (connection bit 0), return
-- queues of 2 entries (4 in the design; 2 connections of one state bank fill them), pull queue
-- of 3 entries (512). Write stage depth, its stop count and the prefetch depth are as built.
-- Cut: 3 records per run, and the lane arbiter holds off only while records are offered. With
-- 3 pull queue entries the write stage never reaches its stop count, so its bound of 8 is not
-- checked here.
const
  CONNECTIONS: 3;         -- 0 and 1 share a bitmap word, 0 and 2 share a state bank
  PSNS: 2;
  BITMAP_BANKS: 2;
  SLOTS: 2;
  STATE_BANKS: 2;
  LANES: 2;
  LIMIT: 1;
  RECORDS: 3;             -- records offered in one run
  RETURN_DEPTH: 2;
  CAPACITY: 3;
  STAGE_DEPTH: 8;
  STAGE_STOP: 3;          -- pops and bank reads stop at this write stage count
  PREFETCH_DEPTH: 4;
  OUTPUT_DEPTH: 4;
  SPACE_MAX: 7;           -- queue_space saturates here
  CREDIT_MAX: 4;          -- LIMIT + RECORDS
  DRAIN_LIMIT: 24;        -- cycles after the last record to settle

type
  lane_t: 0..LANES-1;
  conn_t: 0..CONNECTIONS-1;
  psn_t: 0..PSNS-1;
  bank_t: 0..BITMAP_BANKS-1;
  word_t: 0..(CONNECTIONS-1)/SLOTS;
  slot_t: 0..SLOTS-1;
  state_bank_t: 0..STATE_BANKS-1;
  state_word_t: 0..(CONNECTIONS-1)/STATE_BANKS;
  entry_index_t: 0..RETURN_DEPTH-1;
  credit_t: 0..CREDIT_MAX;
  count_t: 0..RECORDS;
  kind_t: enum { TRIM, TRIM_RETX, LANDED };

  record_t: record
    valid: boolean;
    kind: kind_t;
    conn: conn_t;
    psn: psn_t;
    take: boolean;        -- pull queue slot reserved at issue
    old: boolean;         -- bit read by the macro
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

  return_entry_t: record
    word: state_word_t;
    inflight: 0..3;
    pending: count_t;
  end;

  return_queue_t: record
    head: entry_index_t;
    tail: entry_index_t;
    count: 0..RETURN_DEPTH;
    entry: array [entry_index_t] of return_entry_t;
  end;

  answer_t: record        -- credit_done, credit_return, credit_conn
    valid: boolean;
    credit: boolean;
    conn: conn_t;
  end;

  delay_t: record
    valid: boolean;
    index: entry_index_t;
  end;

  state_op_t: record      -- operation in the read stage
    valid: boolean;
    release: boolean;
    word: state_word_t;
    count: count_t;
  end;

  state_fetch_t: record
    valid: boolean;
    release: boolean;
    word: state_word_t;
    count: count_t;
    behind: boolean;      -- one operation ahead, taken from the modify stage
    from_write: boolean;  -- two ahead, in the write register
    from_last: boolean;   -- three ahead, in the last write register
    rdata: credit_t;
  end;

  state_modify_t: record
    valid: boolean;
    release: boolean;
    word: state_word_t;
    count: count_t;
    fetched: credit_t;
    from_write: boolean;
    credit: boolean;      -- release decision taken at the fetch stage
  end;

  state_write_t: record
    valid: boolean;
    word: state_word_t;
    data: credit_t;
  end;

var
  -- BITMAP ENGINE
  offered: 0..RECORDS;
  decode: array [lane_t] of record_t;
  access: array [lane_t] of record_t;
  decision: array [lane_t] of record_t;
  bitmap: array [bank_t] of array [word_t] of array [slot_t] of boolean;
  lane1_first: boolean;
  queue_take: array [lane_t] of boolean;
  queue_push: array [lane_t] of pull_slot_t;
  queue_unused: array [lane_t] of boolean;
  answer: array [lane_t] of answer_t;

  -- CREDIT RETURN QUEUES
  returns: array [lane_t] of array [state_bank_t] of return_queue_t;
  slot_delay: array [lane_t] of array [1..3] of delay_t;
  prefer_lane1: array [state_bank_t] of boolean;

  -- STATE BANKS
  state_mem: array [state_bank_t] of array [state_word_t] of credit_t;
  read_stage: array [state_bank_t] of state_op_t;
  fetch_stage: array [state_bank_t] of state_fetch_t;
  modify_stage: array [state_bank_t] of state_modify_t;
  write_stage: array [state_bank_t] of state_write_t;
  last_write: array [state_bank_t] of state_write_t;

  -- RELEASE PIPELINE
  release_read: pull_slot_t;
  release_modify: pull_slot_t;
  requeue: pull_slot_t;
  released_flag: boolean;
  output_count: 0..OUTPUT_DEPTH;

  -- PULL QUEUE
  stage: array [0..STAGE_DEPTH-1] of pull_t;
  stage_count: 0..STAGE_DEPTH;
  banks: array [0..CAPACITY-1] of pull_t;
  bank_count: 0..CAPACITY;
  read_bank: 0..1;
  read_issued: pull_slot_t;
  read_returned: pull_slot_t;
  prefetch: array [0..PREFETCH_DEPTH-1] of pull_t;
  prefetch_count: 0..PREFETCH_DEPTH;
  taken: 0..CAPACITY;
  queue_space: 0..SPACE_MAX;

  -- SEQUENTIAL REFERENCE
  drain_cycles: 0..DRAIN_LIMIT;
  reference_bit: array [conn_t] of array [psn_t] of boolean;
  reference_credit: array [conn_t] of credit_t;   -- records in decision order
  bank_credit: array [conn_t] of credit_t;        -- state operations in bank order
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

function state_bank_of(conn: conn_t): state_bank_t;
begin
  return conn % STATE_BANKS;
end;

function state_word_of(conn: conn_t): state_word_t;
begin
  return conn / STATE_BANKS;
end;

function conn_of(b: state_bank_t; w: state_word_t): conn_t;
begin
  return w * STATE_BANKS + b;
end;

function returns_credit(kind: kind_t): boolean;
begin
  return kind = TRIM_RETX | kind = LANDED;
end;

function wants_slot(kind: kind_t): boolean;
begin
  return kind = TRIM | kind = TRIM_RETX;
end;

function next_index(i: entry_index_t): entry_index_t;
begin
  return (i + 1) % RETURN_DEPTH;
end;

-- ISSUE
function merge_stall(l: lane_t): boolean;
var q: return_queue_t;
begin
  if !returns_credit(decode[l].kind) then
    return false;
  end;
  q := returns[l][state_bank_of(decode[l].conn)];
  if q.count < RETURN_DEPTH then
    return false;
  end;
  return q.entry[q.tail].word != state_word_of(decode[l].conn);
end;

function wants(l: lane_t): boolean;
begin
  return decode[l].valid & !merge_stall(l);
end;

function issues(l: lane_t): boolean;
var conflict: boolean;
begin
  if !wants(0) | !wants(1) then
    return wants(l);
  end;
  conflict := bank_of(decode[0].psn) = bank_of(decode[1].psn);
  if l = 0 then
    return !(conflict & lane1_first);
  else
    return !(conflict & !lane1_first);
  end;
end;

-- REFERENCE COUNTS
function unapplied(c: conn_t): 0..RECORDS*2;
var total: 0..RECORDS*2;
    q: return_queue_t;
begin
  total := 0;
  for l: lane_t do
    q := returns[l][state_bank_of(c)];
    for i: entry_index_t do
      if (i + RETURN_DEPTH - q.head) % RETURN_DEPTH < q.count then
        if q.entry[i].word = state_word_of(c) then
          total := total + q.entry[i].pending;
        end;
      end;
    end;
    if answer[l].valid & answer[l].credit & answer[l].conn = c then
      total := total + 1;
    end;
  end;
  if read_stage[state_bank_of(c)].valid & !read_stage[state_bank_of(c)].release
     & read_stage[state_bank_of(c)].word = state_word_of(c) then
    total := total + read_stage[state_bank_of(c)].count;
  end;
  if fetch_stage[state_bank_of(c)].valid & !fetch_stage[state_bank_of(c)].release
     & fetch_stage[state_bank_of(c)].word = state_word_of(c) then
    total := total + fetch_stage[state_bank_of(c)].count;
  end;
  if modify_stage[state_bank_of(c)].valid & !modify_stage[state_bank_of(c)].release
     & modify_stage[state_bank_of(c)].word = state_word_of(c) then
    total := total + modify_stage[state_bank_of(c)].count;
  end;
  return total;
end;

-- a release decided at the fetch stage and not yet written into the credit
function decided(c: conn_t): 0..1;
begin
  if modify_stage[state_bank_of(c)].valid & modify_stage[state_bank_of(c)].release
     & modify_stage[state_bank_of(c)].credit
     & modify_stage[state_bank_of(c)].word = state_word_of(c) then
    return 1;
  end;
  return 0;
end;

function queue_held(): 0..STAGE_DEPTH+CAPACITY+2+PREFETCH_DEPTH;
begin
  return stage_count + bank_count + (read_issued.valid ? 1 : 0) + (read_returned.valid ? 1 : 0) + prefetch_count;
end;

-- reserved, queued, or in the release pipeline; a slot is freed by a release or an unused reservation
function slots_held(): 0..20;
var total: 0..20;
begin
  total := queue_held();
  for l: lane_t do
    if decision[l].valid & decision[l].take then
      total := total + 1;
    end;
    if queue_push[l].valid | queue_unused[l] then
      total := total + 1;
    end;
  end;
  if release_read.valid then total := total + 1; end;
  if release_modify.valid then total := total + 1; end;
  if requeue.valid then total := total + 1; end;
  if released_flag then total := total + 1; end;
  return total;
end;

function records_empty(): boolean;
begin
  for l: lane_t do
    if decode[l].valid | access[l].valid | decision[l].valid | answer[l].valid
       | queue_push[l].valid | queue_unused[l] | queue_take[l] then
      return false;
    end;
    for b: state_bank_t do
      if returns[l][b].count > 0 then
        return false;
      end;
    end;
  end;
  for b: state_bank_t do
    if (read_stage[b].valid & !read_stage[b].release) | (fetch_stage[b].valid & !fetch_stage[b].release)
       | (modify_stage[b].valid & !modify_stage[b].release) then
      return false;
    end;
  end;
  return true;
end;

function pipeline_empty(): boolean;
begin
  for b: state_bank_t do
    if read_stage[b].valid | fetch_stage[b].valid | modify_stage[b].valid | write_stage[b].valid then
      return false;
    end;
  end;
  return records_empty();
end;

function idle(): boolean;
begin
  return pipeline_empty() & queue_held() = 0 & !release_read.valid & !release_modify.valid
       & !requeue.valid & !released_flag;
end;

-- Nothing left but pulls of connections without credit going round the queue. A pull going
-- round keeps a release in the state bank stages at every cycle.
function settled(): boolean;
begin
  if offered < RECORDS | !records_empty() then
    return false;
  end;
  for c: conn_t do
    if reference_credit[c] > 0 then
      for i: 0..CAPACITY-1 do
        if i < reference_count then
          if reference_queue[i].conn = c then
            return false;
          end;
        end;
      end;
      if (release_read.valid & release_read.pull.conn = c)
         | (release_modify.valid & release_modify.pull.conn = c)
         | (requeue.valid & requeue.pull.conn = c) then
        return false;
      end;
    end;
  end;
  return output_count = 0;
end;

procedure reference_append(p: pull_t);
begin
  assert reference_count < CAPACITY "pull queue over capacity";
  reference_queue[reference_count] := p;
  reference_count := reference_count + 1;
end;

procedure stage_append(p: pull_t);
begin
  assert stage_count < STAGE_DEPTH "write stage overflow";
  stage[stage_count] := p;
  stage_count := stage_count + 1;
end;

-- CLOCK
-- Inputs 1 to 18 are a record (kind, connection, PSN), 0 is an idle lane. ready is the lane
-- arbiter taking a pull this cycle; it may hold off only while records are still offered.
ruleset input0: 0..18; input1: 0..18; ready: boolean do
  rule "clock"
    (input0 = 0 | ((!decode[0].valid | issues(0)) & offered < RECORDS))
    & (input1 = 0 | ((!decode[1].valid | issues(1)) & offered + (input0 = 0 ? 0 : 1) < RECORDS))
    & (ready | (output_count > 0 & offered < RECORDS))
  ==>
  var
    issue: array [lane_t] of boolean;
    lane1_waits: boolean;
    take: array [lane_t] of boolean;
    taken_before: 0..2;
    arrive: array [lane_t] of boolean;
    arrival: array [lane_t] of answer_t;
    head_arrival: array [lane_t] of array [state_bank_t] of boolean;
    queue_wants: array [lane_t] of array [state_bank_t] of boolean;
    served: array [lane_t] of array [state_bank_t] of boolean;
    bank_returns: array [state_bank_t] of boolean;
    operation: array [state_bank_t] of state_op_t;
    result: array [state_bank_t] of state_write_t;
    modify_credit: array [state_bank_t] of boolean;
    fetched: credit_t;
    fetch_credit: boolean;
    q: return_queue_t;
    e: return_entry_t;
    slot: entry_index_t;
    head_valid: boolean;
    head: pull_t;
    head_pop: boolean;
    output_room: boolean;
    value: credit_t;
    credit_ok: boolean;
    released: boolean;
    deferred: boolean;
    pushes: array [0..2] of pull_t;
    push_count: 0..3;
    stage_stop: boolean;
    banks_empty: boolean;
    direct: boolean;
    read_go: boolean;
    write_bank: 0..1;
    write_one: boolean;
    write_two: boolean;
    drain: 0..2;
    taken_next: 0..20;
    freed: 0..3;
    old: boolean;
    wants_pull: boolean;
    c: conn_t;
    input: 0..18;
    merged: boolean;
    next_fetch: array [state_bank_t] of state_fetch_t;
    next_modify: array [state_bank_t] of state_modify_t;
    next_write: array [state_bank_t] of state_write_t;
  begin
    -- ISSUE STAGE
    for l: lane_t do
      issue[l] := issues(l);
    end;
    lane1_waits := wants(1) & !issue[1];
    freed := (queue_unused[0] ? 1 : 0) + (queue_unused[1] ? 1 : 0) + (released_flag ? 1 : 0);
    taken_before := (queue_take[0] ? 1 : 0) + (queue_take[1] ? 1 : 0);
    take[0] := issue[0] & wants_slot(decode[0].kind) & queue_space > taken_before;
    take[1] := issue[1] & wants_slot(decode[1].kind)
             & queue_space > taken_before + (take[0] ? 1 : 0);

    -- RETURN QUEUES: answers, heads
    for l: lane_t do
      arrival[l] := answer[l];
      arrive[l] := answer[l].valid;
      for b: state_bank_t do
        q := returns[l][b];
        head_arrival[l][b] := false;
        if arrive[l] & arrival[l].credit & state_bank_of(arrival[l].conn) = b then
          head_arrival[l][b] := slot_delay[l][3].index = q.head;
        end;
        queue_wants[l][b] := head_arrival[l][b];
        if q.count > 0 then
          if q.entry[q.head].pending > 0 then
            queue_wants[l][b] := true;
          end;
        end;
      end;
    end;

    -- BANK ARBITRATION: returns first, lanes take turns
    for b: state_bank_t do
      served[1][b] := queue_wants[1][b] & (!queue_wants[0][b] | prefer_lane1[b]);
      served[0][b] := queue_wants[0][b] & !served[1][b];
      bank_returns[b] := queue_wants[0][b] | queue_wants[1][b];
    end;

    -- RELEASE ISSUE
    stage_stop := stage_count >= STAGE_STOP;
    head_valid := prefetch_count > 0 & !stage_stop;
    output_room := output_count + (release_read.valid ? 1 : 0) + (release_modify.valid ? 1 : 0) < OUTPUT_DEPTH;
    head_pop := false;
    if head_valid then
      head := prefetch[0];
      head_pop := output_room & !bank_returns[state_bank_of(head.conn)];
    end;

    -- STATE BANK OPERATIONS
    for b: state_bank_t do
      undefine operation[b];
      operation[b].valid := false;
      for l: lane_t do
        if served[l][b] then
          q := returns[l][b];
          operation[b].valid := true;
          operation[b].release := false;
          operation[b].word := q.entry[q.head].word;
          operation[b].count := q.entry[q.head].pending + (head_arrival[l][b] ? 1 : 0);
        end;
      end;
      if !operation[b].valid & head_pop then
        if state_bank_of(head.conn) = b then
          operation[b].valid := true;
          operation[b].release := true;
          operation[b].word := state_word_of(head.conn);
          operation[b].count := 0;
        end;
      end;
    end;

    -- MODIFY STAGE
    for b: state_bank_t do
      undefine result[b];
      result[b].valid := false;
      modify_credit[b] := false;
      if modify_stage[b].valid then
        if modify_stage[b].from_write then
          value := write_stage[b].data;
        else
          value := modify_stage[b].fetched;
        end;
        c := conn_of(b, modify_stage[b].word);
        assert value = bank_credit[c] "state bank reads a stale credit";
        if modify_stage[b].release then
          if modify_stage[b].credit then
            assert value > 0 "credit below zero";
            value := value - 1;
          end;
        else
          assert value + modify_stage[b].count <= CREDIT_MAX "credit counter overflow";
          value := value + modify_stage[b].count;
        end;
        bank_credit[c] := value;
        result[b].valid := true;
        result[b].word := modify_stage[b].word;
        result[b].data := value;
        modify_credit[b] := value > 0;
      end;
    end;

    -- FETCH STAGE
    -- The macro returns the old word for a read up to three edges behind a write to that word,
    -- so the three newer results are forwarded. A release decides here, on the credit left by
    -- every operation ahead of it in its bank.
    credit_ok := false;
    for b: state_bank_t do
      undefine next_modify[b];
      next_modify[b].valid := false;
      if fetch_stage[b].valid then
        undefine fetched;
        if fetch_stage[b].from_write then
          fetched := write_stage[b].data;
        elsif fetch_stage[b].from_last then
          fetched := last_write[b].data;
        elsif !fetch_stage[b].behind then
          fetched := fetch_stage[b].rdata;
        end;
        if fetch_stage[b].behind then
          fetch_credit := modify_credit[b];
        else
          fetch_credit := fetched > 0;
        end;
        c := conn_of(b, fetch_stage[b].word);
        if fetch_stage[b].release then
          assert release_modify.valid & release_modify.pull.conn = c "release out of step with its bank";
          assert fetch_credit = (bank_credit[c] > 0) "pacer decides on a stale credit";
          credit_ok := fetch_credit;
        end;
        next_modify[b].valid := true;
        next_modify[b].release := fetch_stage[b].release;
        next_modify[b].word := fetch_stage[b].word;
        next_modify[b].count := fetch_stage[b].count;
        next_modify[b].from_write := fetch_stage[b].behind;
        if !fetch_stage[b].behind then
          next_modify[b].fetched := fetched;
        end;
        if fetch_stage[b].release then
          next_modify[b].credit := fetch_credit;
        end;
      end;
    end;

    -- CREDIT DECISION
    released := release_modify.valid & credit_ok;
    deferred := release_modify.valid & !credit_ok;
    if released then
      reference_credit[release_modify.pull.conn] := reference_credit[release_modify.pull.conn] - 1;
    end;

    -- PULL QUEUE FLOW CONTROL
    push_count := 0;
    if requeue.valid then
      pushes[push_count] := requeue.pull;
      push_count := push_count + 1;
    end;
    for l: lane_t do
      if queue_push[l].valid then
        pushes[push_count] := queue_push[l].pull;
        push_count := push_count + 1;
      end;
    end;
    banks_empty := bank_count = 0;
    direct := stage_count = 0 & banks_empty & !read_issued.valid & !read_returned.valid
            & prefetch_count + push_count <= PREFETCH_DEPTH;
    read_go := !banks_empty & !stage_stop
             & prefetch_count + (read_issued.valid ? 1 : 0) + (read_returned.valid ? 1 : 0) < PREFETCH_DEPTH;
    write_bank := (read_bank + bank_count) % 2;
    write_one := stage_count > 0 & !(read_go & read_bank = write_bank);
    write_two := write_one & stage_count >= 2 & !read_go;

    -- STATE UPDATE: BITMAP DECISION STAGE
    -- Records of one cycle are in different banks, so their order only matters for the queue.
    for l: lane_t do
      undefine queue_push[l];
      queue_push[l].valid := false;
      queue_unused[l] := false;
      undefine answer[l];
      answer[l].valid := false;
      if decision[l].valid then
        c := decision[l].conn;
        old := decision[l].old;
        assert old = reference_bit[c][decision[l].psn] "bitmap reads a stale bit";
        wants_pull := (decision[l].kind = TRIM & !old) | (decision[l].kind = TRIM_RETX & old);
        switch decision[l].kind
        case TRIM:
          if !old & decision[l].take then
            reference_bit[c][decision[l].psn] := true;
          end;
        case TRIM_RETX:
          if old & !decision[l].take then
            reference_bit[c][decision[l].psn] := false;
          end;
        case LANDED:
          reference_bit[c][decision[l].psn] := false;
        end;
        if wants_pull & decision[l].take then
          queue_push[l].valid := true;
          queue_push[l].pull.conn := c;
          queue_push[l].pull.psn := decision[l].psn;
          queue_push[l].pull.retrim := decision[l].kind = TRIM_RETX;
        end;
        queue_unused[l] := decision[l].take & !wants_pull;
        if returns_credit(decision[l].kind) then
          answer[l].valid := true;
          answer[l].credit := old;
          answer[l].conn := c;
          if old then
            assert reference_credit[c] < CREDIT_MAX "reference credit overflow";
            reference_credit[c] := reference_credit[c] + 1;
          end;
        end;
      end;
    end;

    -- ACCESS STAGE
    -- Read and masked write of the record's bit leave at the same edge; the read gets the old word.
    if access[0].valid & access[1].valid then
      assert bank_of(access[0].psn) != bank_of(access[1].psn) "two records in one bitmap bank";
    end;
    for l: lane_t do
      decision[l] := access[l];
      if access[l].valid then
        old := bitmap[bank_of(access[l].psn)][word_of(access[l].conn)][slot_of(access[l].conn)];
        decision[l].old := old;
      end;
    end;
    for l: lane_t do
      if access[l].valid then
        switch access[l].kind
        case TRIM:
          if access[l].take then
            bitmap[bank_of(access[l].psn)][word_of(access[l].conn)][slot_of(access[l].conn)] := true;
          end;
        case TRIM_RETX:
          if !access[l].take then
            bitmap[bank_of(access[l].psn)][word_of(access[l].conn)][slot_of(access[l].conn)] := false;
          end;
        case LANDED:
          bitmap[bank_of(access[l].psn)][word_of(access[l].conn)][slot_of(access[l].conn)] := false;
        end;
      end;
    end;

    -- RETURN QUEUES UPDATE
    for l: lane_t do
      for b: state_bank_t do
        q := returns[l][b];
        merged := false;
        slot := next_index(q.tail);
        if issue[l] & returns_credit(decode[l].kind) & state_bank_of(decode[l].conn) = b then
          if q.count > 0 then
            merged := q.entry[q.tail].word = state_word_of(decode[l].conn);
          end;
          if merged then
            slot := q.tail;
          else
            assert q.count < RETURN_DEPTH "return queue overflow";
            q.entry[slot].word := state_word_of(decode[l].conn);
            q.entry[slot].inflight := 0;
            q.entry[slot].pending := 0;
            q.tail := slot;
            q.count := q.count + 1;
          end;
          q.entry[slot].inflight := q.entry[slot].inflight + 1;
        end;

        -- answer of the reservation made three cycles ago
        if arrive[l] & state_bank_of(arrival[l].conn) = b then
          slot := slot_delay[l][3].index;
          assert (slot + RETURN_DEPTH - returns[l][b].head) % RETURN_DEPTH < returns[l][b].count
               "answer for a free return entry";
          assert q.entry[slot].inflight > 0 "answer for an entry with nothing in flight";
          assert q.entry[slot].word = state_word_of(arrival[l].conn) "answer in another connection's entry";
          q.entry[slot].inflight := q.entry[slot].inflight - 1;
          if arrival[l].credit & !(served[l][b] & slot = q.head) then
            q.entry[slot].pending := q.entry[slot].pending + 1;
          end;
        end;
        if served[l][b] then
          q.entry[q.head].pending := 0;
        end;

        -- the head leaves when nothing is in flight or pending
        if returns[l][b].count > 0 then
          if q.entry[q.head].inflight = 0 & q.entry[q.head].pending = 0 then
            undefine q.entry[q.head];
            q.head := next_index(q.head);
            q.count := q.count - 1;
          end;
        end;
        returns[l][b] := q;
      end;

      slot_delay[l][3] := slot_delay[l][2];
      slot_delay[l][2] := slot_delay[l][1];
      undefine slot_delay[l][1];
      slot_delay[l][1].valid := false;
      if issue[l] & returns_credit(decode[l].kind) then
        slot_delay[l][1].valid := true;
        q := returns[l][state_bank_of(decode[l].conn)];
        slot_delay[l][1].index := q.tail;
      end;
    end;
    for b: state_bank_t do
      if served[0][b] | served[1][b] then
        prefer_lane1[b] := served[0][b];
      end;
    end;

    -- STATE BANKS UPDATE
    -- The read of this edge returns the word before this edge's write.
    for b: state_bank_t do
      undefine next_fetch[b];
      next_fetch[b].valid := false;
      if read_stage[b].valid then
        next_fetch[b].valid := true;
        next_fetch[b].release := read_stage[b].release;
        next_fetch[b].word := read_stage[b].word;
        next_fetch[b].count := read_stage[b].count;
        next_fetch[b].behind := fetch_stage[b].valid & fetch_stage[b].word = read_stage[b].word;
        next_fetch[b].from_write := modify_stage[b].valid & modify_stage[b].word = read_stage[b].word;
        next_fetch[b].from_last := write_stage[b].valid & write_stage[b].word = read_stage[b].word;
        if !next_fetch[b].behind & !next_fetch[b].from_write & !next_fetch[b].from_last then
          next_fetch[b].rdata := state_mem[b][read_stage[b].word];
        end;
      end;
      if write_stage[b].valid then
        state_mem[b][write_stage[b].word] := write_stage[b].data;
      end;
      last_write[b] := write_stage[b];
      write_stage[b] := result[b];
      modify_stage[b] := next_modify[b];
      fetch_stage[b] := next_fetch[b];
      read_stage[b] := operation[b];
    end;

    -- RELEASE PIPELINE UPDATE
    undefine requeue;
    requeue.valid := false;
    if deferred then
      requeue := release_modify;
    end;
    released_flag := released;
    release_modify := release_read;
    undefine release_read;
    release_read.valid := false;
    if head_pop then
      release_read.valid := true;
      release_read.pull := head;
      assert reference_count > 0 "pop from an empty reference";
      assert reference_queue[0] = head "pull queue out of order";
      for i: 0..CAPACITY-2 do
        reference_queue[i] := reference_queue[i + 1];
      end;
      reference_count := reference_count - 1;
      undefine reference_queue[reference_count];
    end;
    if ready & output_count > 0 then
      output_count := output_count - 1;
    end;
    if released then
      assert output_count < OUTPUT_DEPTH "output queue overflow";
      output_count := output_count + 1;
    end;

    -- PULL QUEUE UPDATE
    if head_pop then
      for i: 0..PREFETCH_DEPTH-2 do
        prefetch[i] := prefetch[i + 1];
      end;
      prefetch_count := prefetch_count - 1;
      undefine prefetch[prefetch_count];
    end;
    if read_returned.valid then
      assert prefetch_count < PREFETCH_DEPTH "prefetch overflow";
      prefetch[prefetch_count] := read_returned.pull;
      prefetch_count := prefetch_count + 1;
    end;
    read_returned := read_issued;
    undefine read_issued;
    read_issued.valid := false;
    if read_go then
      read_issued.valid := true;
      read_issued.pull := banks[0];
      for i: 0..CAPACITY-2 do
        banks[i] := banks[i + 1];
      end;
      bank_count := bank_count - 1;
      undefine banks[bank_count];
      read_bank := 1 - read_bank;
    end;
    drain := (write_one ? 1 : 0) + (write_two ? 1 : 0);
    for d: 1..2 do
      if d <= drain then
        assert bank_count < CAPACITY "bank storage overflow";
        banks[bank_count] := stage[0];
        bank_count := bank_count + 1;
        for i: 0..STAGE_DEPTH-2 do
          stage[i] := stage[i + 1];
        end;
        stage_count := stage_count - 1;
        undefine stage[stage_count];
      end;
    end;
    -- requeue first, then lane 0, then lane 1
    for i: 0..2 do
      if i < push_count then
        reference_append(pushes[i]);
        if direct then
          assert prefetch_count < PREFETCH_DEPTH "prefetch overflow";
          prefetch[prefetch_count] := pushes[i];
          prefetch_count := prefetch_count + 1;
        else
          stage_append(pushes[i]);
        end;
      end;
    end;

    -- slots are freed by releases and unused reservations
    taken_next := taken + taken_before;
    assert taken_next >= freed "pull queue slot count below zero";
    taken_next := taken_next - freed;
    assert taken_next <= CAPACITY "pull queue slots over capacity";
    taken := taken_next;
    if taken_next + SPACE_MAX >= CAPACITY then
      queue_space := CAPACITY - taken_next;
    else
      queue_space := SPACE_MAX;
    end;
    for l: lane_t do
      queue_take[l] := take[l];
    end;

    -- ISSUE TO ACCESS
    lane1_first := lane1_waits;
    for l: lane_t do
      undefine access[l];
      access[l].valid := false;
      if issue[l] then
        access[l] := decode[l];
        access[l].take := take[l];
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

    -- PROGRESS
    -- Once every record is in, the pipeline must settle within a bounded number of cycles.
    if offered = RECORDS & input0 = 0 & input1 = 0 & !settled() then
      assert drain_cycles + 1 < DRAIN_LIMIT "records and returns do not drain";
      drain_cycles := drain_cycles + 1;
    else
      drain_cycles := 0;
    end;
  end;
end;

startstate
begin
  offered := 0;
  lane1_first := false;
  for l: lane_t do
    undefine decode[l];
    decode[l].valid := false;
    undefine access[l];
    access[l].valid := false;
    undefine decision[l];
    decision[l].valid := false;
    queue_take[l] := false;
    undefine queue_push[l];
    queue_push[l].valid := false;
    queue_unused[l] := false;
    undefine answer[l];
    answer[l].valid := false;
    for b: state_bank_t do
      undefine returns[l][b];
      returns[l][b].head := 0;
      returns[l][b].tail := RETURN_DEPTH - 1;
      returns[l][b].count := 0;
    end;
    for i: 1..3 do
      undefine slot_delay[l][i];
      slot_delay[l][i].valid := false;
    end;
  end;
  for b: bank_t do
    for w: word_t do
      for s: slot_t do
        bitmap[b][w][s] := false;
      end;
    end;
  end;
  for b: state_bank_t do
    prefer_lane1[b] := false;
    for w: state_word_t do
      state_mem[b][w] := LIMIT;
    end;
    undefine read_stage[b];
    read_stage[b].valid := false;
    undefine fetch_stage[b];
    fetch_stage[b].valid := false;
    undefine modify_stage[b];
    modify_stage[b].valid := false;
    undefine write_stage[b];
    write_stage[b].valid := false;
    undefine last_write[b];
    last_write[b].valid := false;
  end;
  undefine release_read;
  release_read.valid := false;
  undefine release_modify;
  release_modify.valid := false;
  undefine requeue;
  requeue.valid := false;
  released_flag := false;
  output_count := 0;
  undefine stage;
  stage_count := 0;
  undefine banks;
  bank_count := 0;
  read_bank := 0;
  undefine read_issued;
  read_issued.valid := false;
  undefine read_returned;
  read_returned.valid := false;
  undefine prefetch;
  prefetch_count := 0;
  taken := 0;
  queue_space := CAPACITY;
  for c: conn_t do
    reference_credit[c] := LIMIT;
    bank_credit[c] := LIMIT;
    for p: psn_t do
      reference_bit[c][p] := false;
    end;
  end;
  undefine reference_queue;
  reference_count := 0;
  drain_cycles := 0;
end;

-- CHECKS
invariant "bitmap equals the reference when idle"
  idle() -> forall c: conn_t do forall p: psn_t do
    bitmap[bank_of(p)][word_of(c)][slot_of(c)] = reference_bit[c][p]
  end end;

invariant "credit equals the reference when idle"
  idle() -> forall c: conn_t do
    state_mem[state_bank_of(c)][state_word_of(c)] = reference_credit[c]
  end;

invariant "no credit return lost"
  forall c: conn_t do
    reference_credit[c] + decided(c) = bank_credit[c] + unapplied(c)
  end;

invariant "every queued pull held once"
  reference_count = queue_held();

invariant "slot count exact"
  taken = slots_held();
