const
  QUEUES : 2;
  CELLS : 3;

  -- depth limits of 2 for queue 0, so that a commit can be refused, and 3 for
  -- queue 1, so that a two-cell frame can join a queue of one cell
  LIMIT_0 : 2;
  QUEUE_LIMIT : 3;
  CREDIT_DEPTH : 2;
  OUTSTANDING_MAX : 3;

  -- token units of 32 bytes, so a full cell is 2 and the short last cell of a
  -- two-cell frame is 1
  CELL_TOKENS : 2;
  SHORT_CELL : 1;
  INCREMENT : 1;
  CAP : 3;

  -- a host write of a queue bucket in slot m keeps that queue out of the pick
  -- of slot m; false gives the pipeline exactly as tabulated
  HOST_WRITE_EXCLUSION : true;

  -- planted faults that the checks must catch, 0 for none: 1 no bypass from
  -- the host write into RA, 2 none from RA into RB, 3 none from RB into D,
  -- 4 the enqueue ignores the dequeue of its slot, 5 a picked queue stays
  -- eligible in the next slot, 6 sent count and outstanding updated in k + 4,
  -- 7 a refused frame keeps its cells, 8 the round-robin search does not
  -- wrap, 9 an append links the old tail to the frame's last cell, 10 no
  -- bypass from the enqueue write into the pick read, 11 none from the
  -- dequeue write into the host read
  MUTATION : 0;

type
  queue_t : 0..QUEUES-1;
  bucket_t : 0..QUEUES;
  cell_t : scalarset(CELLS);
  tokens_t : -CELL_TOKENS..CAP;
  bytes_t : 1..CELL_TOKENS;
  count_t : 0..QUEUE_LIMIT;

  entry_t : record
    cell : cell_t;
    bytes : bytes_t;
    last : boolean;
  end;

  descriptor_t : record
    count : count_t;
    head : cell_t;
    head_bytes : bytes_t;
    head_last : boolean;
    tail : cell_t;
  end;

  commit_t : record
    queue : queue_t;
    cells : 1..2;
    head : cell_t;
    tail : cell_t;
  end;

  -- registers of one slot, cycles k to k + 6
  slot_t : record
    ra : bucket_t;
    rb : bucket_t;
    host_queue : bucket_t;
    host_tokens : tokens_t;
    ra_data : tokens_t;
    rb_data : tokens_t;
    d_data : tokens_t;
    picked : boolean;
    queue : queue_t;
    dequeue_data : descriptor_t;
    dequeue_result : descriptor_t;
    committing : boolean;
    commit : commit_t;
    commit_data : descriptor_t;
    accepted : boolean;
    commit_result : descriptor_t;
    append_to : cell_t;
  end;

  reference_t : record
    count : count_t;
    entries : array [0..QUEUE_LIMIT-1] of entry_t;
  end;

var
  phase : 0..3;
  current : slot_t;
  previous : slot_t;

  -- memories
  tokens : array [queue_t] of tokens_t;
  descriptor : array [queue_t] of descriptor_t;
  link_in : array [cell_t] of entry_t;
  link_out : array [cell_t] of entry_t;

  -- flops
  nonempty : array [queue_t] of boolean;
  qtok : array [queue_t] of boolean;
  pointer : queue_t;
  credit : -1..CREDIT_DEPTH;
  outstanding : 0..OUTSTANDING_MAX+1;

  -- cells outside the queues
  free_list : array [0..CELLS-1] of cell_t;
  free_count : 0..CELLS;
  in_flight : array [0..OUTSTANDING_MAX-1] of cell_t;
  in_flight_count : 0..OUTSTANDING_MAX;

  -- sequential reference
  reference_tokens : array [queue_t] of tokens_t;
  reference : array [queue_t] of reference_t;

  -- host writes and commits allowed
  traffic : boolean;

function limit(queue : queue_t) : count_t;
begin
  if queue = 0 then
    return LIMIT_0;
  end;
  return QUEUE_LIMIT;
end;

function refill(value : tokens_t) : tokens_t;
begin
  if value + INCREMENT > CAP then
    return CAP;
  end;
  return value + INCREMENT;
end;

procedure write_tokens(queue : queue_t; value : tokens_t);
begin
  assert "queue tokens below zero" value >= 0;
  tokens[queue] := value;
  qtok[queue] := value >= CELL_TOKENS;
end;

procedure push_free(cell : cell_t);
begin
  for i := 0 to CELLS-1 do
    if i < free_count then
      assert "cell freed twice" free_list[i] != cell;
    end;
  end;
  free_list[free_count] := cell;
  free_count := free_count + 1;
  undefine link_in[cell];
  undefine link_out[cell];
end;

function pop_free() : cell_t;
var cell : cell_t;
begin
  cell := free_list[0];
  for i := 0 to CELLS-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i+1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_list[free_count];
  return cell;
end;

function eligible(queue : queue_t; host_queue : bucket_t) : boolean;
begin
  if !nonempty[queue] | !qtok[queue] then
    return false;
  end;
  if HOST_WRITE_EXCLUSION & host_queue = queue then
    return false;
  end;
  return true;
end;

procedure count_pick();
begin
  credit := credit - 1;
  outstanding := outstanding + 1;
  assert "pick without credit" credit >= 0;
  assert "more picked cells outstanding than allowed" outstanding <= OUTSTANDING_MAX;
end;

-- sequential reference and its comparison

procedure check_queue(queue : queue_t; settled : boolean);
var cell : cell_t;
var last : boolean;
var entry : entry_t;
begin
  assert "descriptor count differs from the reference"
    descriptor[queue].count = reference[queue].count;
  if settled then
    assert "nonempty differs from the descriptor"
      nonempty[queue] = (descriptor[queue].count > 0);
  end;
  if descriptor[queue].count > 0 then
    cell := descriptor[queue].head;
    last := descriptor[queue].head_last;
    assert "head differs from the reference"
      cell = reference[queue].entries[0].cell
      & descriptor[queue].head_bytes = reference[queue].entries[0].bytes
      & last = reference[queue].entries[0].last;
    for i := 1 to QUEUE_LIMIT-1 do
      if i < descriptor[queue].count then
        if last then
          entry := link_out[cell];
        else
          entry := link_in[cell];
        end;
        assert "queue order differs from the reference" entry = reference[queue].entries[i];
        cell := entry.cell;
        last := entry.last;
      end;
    end;
    assert "tail differs from the reference" descriptor[queue].tail = cell & last;
  end;
end;

procedure check_host_read(value : descriptor_t; queue : queue_t);
var at : 0..QUEUE_LIMIT;
begin
  assert "host read differs from the reference" value.count = reference[queue].count;
  if value.count > 0 then
    at := value.count - 1;
    assert "host read differs from the reference"
      value.head = reference[queue].entries[0].cell
      & value.head_bytes = reference[queue].entries[0].bytes
      & value.head_last = reference[queue].entries[0].last
      & value.tail = reference[queue].entries[at].cell;
  end;
end;

function places(cell : cell_t) : 0..CELLS*2;
var total : 0..CELLS*2;
begin
  total := 0;
  for i := 0 to CELLS-1 do
    if i < free_count & free_list[i] = cell then
      total := total + 1;
    end;
  end;
  for i := 0 to OUTSTANDING_MAX-1 do
    if i < in_flight_count & in_flight[i] = cell then
      total := total + 1;
    end;
  end;
  for q : queue_t do
    for i := 0 to QUEUE_LIMIT-1 do
      if i < reference[q].count & reference[q].entries[i].cell = cell then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure check_ownership();
begin
  for cell : cell_t do
    assert "cell held in more or fewer than one place" places(cell) = 1;
  end;
end;

procedure reference_buckets(slot : slot_t);
var bytes : bytes_t;
begin
  if slot.host_queue != QUEUES then
    reference_tokens[slot.host_queue] := slot.host_tokens;
  end;
  if slot.ra != QUEUES then
    reference_tokens[slot.ra] := refill(reference_tokens[slot.ra]);
  end;
  if slot.rb != QUEUES then
    reference_tokens[slot.rb] := refill(reference_tokens[slot.rb]);
  end;
  if slot.picked then
    assert "pick of a queue the reference holds empty" reference[slot.queue].count > 0;
    bytes := reference[slot.queue].entries[0].bytes;
    assert "reference tokens below zero" reference_tokens[slot.queue] >= bytes;
    reference_tokens[slot.queue] := reference_tokens[slot.queue] - bytes;
  end;
  for q : queue_t do
    assert "bucket tokens differ from the reference" tokens[q] = reference_tokens[q];
  end;
end;

procedure reference_dequeue(queue : queue_t; cell : cell_t);
begin
  assert "picked cell is not the head of the reference" reference[queue].entries[0].cell = cell;
  for i := 0 to QUEUE_LIMIT-2 do
    if i + 1 < reference[queue].count then
      reference[queue].entries[i] := reference[queue].entries[i+1];
    end;
  end;
  reference[queue].count := reference[queue].count - 1;
  undefine reference[queue].entries[reference[queue].count];
end;

procedure reference_enqueue(commit : commit_t; accepted : boolean);
var queue : queue_t;
var at : 0..QUEUE_LIMIT;
begin
  queue := commit.queue;
  assert "commit accepted against the depth limit"
    accepted = (reference[queue].count + commit.cells <= limit(queue));
  if accepted then
    at := reference[queue].count;
    reference[queue].entries[at].cell := commit.head;
    reference[queue].entries[at].bytes := CELL_TOKENS;
    reference[queue].entries[at].last := commit.cells = 1;
    if commit.cells = 2 then
      reference[queue].entries[at+1].cell := commit.tail;
      reference[queue].entries[at+1].bytes := SHORT_CELL;
      reference[queue].entries[at+1].last := true;
    end;
    reference[queue].count := at + commit.cells;
  end;
end;

startstate
begin
  phase := 0;
  undefine current;
  undefine previous;
  current.picked := false;
  current.committing := false;
  current.ra := QUEUES;
  current.rb := QUEUES;
  current.host_queue := QUEUES;
  undefine link_in;
  undefine link_out;
  undefine free_list;
  free_count := 0;
  for cell : cell_t do
    free_list[free_count] := cell;
    free_count := free_count + 1;
  end;
  undefine in_flight;
  in_flight_count := 0;
  for q : queue_t do
    tokens[q] := 0;
    qtok[q] := false;
    reference_tokens[q] := 0;
    undefine descriptor[q];
    descriptor[q].count := 0;
    nonempty[q] := false;
    undefine reference[q];
    reference[q].count := 0;
  end;
  pointer := 0;
  credit := CREDIT_DEPTH;
  outstanding := 0;
  traffic := true;
end;

-- cycle k of the new slot, k + 4 of the previous one

ruleset ra : bucket_t; rb : bucket_t; host_queue : bucket_t; host_full : boolean do
  rule "cycle k"
    phase = 0 & (host_queue != QUEUES | !host_full) & (traffic | host_queue = QUEUES)
  ==>
  var choice : bucket_t;
  var base : descriptor_t;
  var slot : slot_t;
  begin
    previous := current;
    undefine slot;
    slot.ra := ra;
    slot.rb := rb;
    slot.host_queue := host_queue;
    if host_queue != QUEUES then
      if host_full then
        slot.host_tokens := CAP;
      else
        slot.host_tokens := 0;
      end;
    end;

    -- find-first-set on the state of cycle k - 1
    choice := QUEUES;
    if credit > 0 & outstanding < OUTSTANDING_MAX then
      if eligible(pointer, host_queue) then
        choice := pointer;
      elsif eligible(1 - pointer, host_queue) & (MUTATION != 8 | pointer = 0) then
        choice := 1 - pointer;
      end;
    end;
    slot.picked := choice != QUEUES;
    if slot.picked then
      slot.queue := choice;
    end;

    -- bucket ram: port a reads ra, port b takes the host write
    cover "host write and ra on one bucket" host_queue != QUEUES & host_queue = ra;
    cover "eligible queue held back by credit or outstanding cells" choice = QUEUES & (eligible(0, host_queue) | eligible(1, host_queue));
    if ra != QUEUES then
      if MUTATION != 1 & host_queue = ra then
        slot.ra_data := slot.host_tokens;
      else
        slot.ra_data := tokens[ra];
      end;
    end;
    if host_queue != QUEUES then
      write_tokens(host_queue, slot.host_tokens);
    end;

    -- previous slot: nonempty from the dequeue count, commit decision
    if previous.picked then
      nonempty[previous.queue] := previous.dequeue_result.count > 0;
      if MUTATION = 6 then
        count_pick();
      end;
    end;
    if previous.committing then
      if MUTATION != 4 & previous.picked & previous.queue = previous.commit.queue then
        base := previous.dequeue_result;
      else
        base := previous.commit_data;
      end;
      previous.accepted := base.count + previous.commit.cells <= limit(previous.commit.queue);
      cover "commit to a queue of zero cells" previous.accepted & base.count = 0 & previous.commit_data.count = 0;
      cover "commit to a queue emptied by the dequeue of its slot" previous.accepted & base.count = 0 & previous.commit_data.count = 1;
      cover "commit and dequeue on one longer queue in one slot" previous.accepted & base.count > 0 & base.count < previous.commit_data.count;
      cover "two-cell frame joins a queue of one cell" previous.accepted & base.count = 1 & previous.commit.cells = 2;
      cover "commit refused at the depth limit" !previous.accepted;
      if previous.accepted then
        previous.commit_result.count := base.count + previous.commit.cells;
        previous.commit_result.tail := previous.commit.tail;
        if base.count = 0 then
          previous.commit_result.head := previous.commit.head;
          previous.commit_result.head_bytes := CELL_TOKENS;
          previous.commit_result.head_last := previous.commit.cells = 1;
        else
          previous.commit_result.head := base.head;
          previous.commit_result.head_bytes := base.head_bytes;
          previous.commit_result.head_last := base.head_last;
          previous.append_to := base.tail;
        end;
      elsif MUTATION != 7 then
        push_free(previous.commit.head);
        if previous.commit.cells = 2 then
          push_free(previous.commit.tail);
        end;
      end;
    end;
    undefine previous.commit_data;

    current := slot;
    phase := 1;
  end;
end;

-- cycle k + 1, and k + 5 of the previous slot

rule "cycle k + 1"
  phase = 1
==>
var written : tokens_t;
var enqueue_meets_pick : boolean;
begin
  -- bucket ram: port a reads rb, port b writes ra
  cover "ra and rb on one bucket" current.ra != QUEUES & current.ra = current.rb;
  if current.ra != QUEUES then
    written := refill(current.ra_data);
  end;
  if current.rb != QUEUES then
    if MUTATION != 2 & current.ra = current.rb then
      current.rb_data := written;
    else
      current.rb_data := tokens[current.rb];
    end;
  end;
  if current.ra != QUEUES then
    write_tokens(current.ra, written);
  end;
  undefine current.ra_data;

  -- descriptor ram: port a reads the pick, port b writes the previous enqueue
  enqueue_meets_pick := current.picked & previous.committing & previous.accepted
    & previous.commit.queue = current.queue;
  cover "pick read and enqueue write on one queue" enqueue_meets_pick;
  if current.picked then
    if MUTATION != 10 & enqueue_meets_pick then
      current.dequeue_data := previous.commit_result;
    else
      current.dequeue_data := descriptor[current.queue];
    end;
    assert "dequeue of an empty queue" current.dequeue_data.count > 0;
  end;
  if previous.committing then
    if previous.accepted then
      descriptor[previous.commit.queue] := previous.commit_result;
      if !isundefined(previous.append_to) then
        link_out[previous.append_to].cell := previous.commit.head;
        if MUTATION = 9 then
          link_out[previous.append_to].cell := previous.commit.tail;
        end;
        link_out[previous.append_to].bytes := CELL_TOKENS;
        link_out[previous.append_to].last := previous.commit.cells = 1;
      end;
      nonempty[previous.commit.queue] := true;

      -- the enqueue word already holds the dequeue of its own queue
      if previous.picked & previous.queue = previous.commit.queue then
        previous.picked := false;
      end;
    end;
    reference_enqueue(previous.commit, previous.accepted);
  end;

  -- pick stage 2
  if current.picked then
    if MUTATION != 6 then
      count_pick();
    end;
    pointer := 1 - current.queue;
  end;

  check_ownership();

  undefine previous.committing;
  undefine previous.commit;
  undefine previous.accepted;
  undefine previous.commit_result;
  undefine previous.append_to;
  if !previous.picked then
    undefine previous.queue;
    undefine previous.dequeue_result;
  end;
  phase := 2;
end;

-- cycle k + 2, and k + 6 of the previous slot

ruleset commit_queue : bucket_t; commit_cells : 1..2; host_read : bucket_t do
  rule "cycle k + 2"
    phase = 2 & (commit_queue != QUEUES | commit_cells = 1)
    & (commit_queue = QUEUES | traffic & free_count >= commit_cells)
  ==>
  var written : tokens_t;
  var read_value : descriptor_t;
  var dequeue_meets_read : boolean;
  begin
    -- bucket ram: port a reads d, port b writes rb
    cover "rb and debit on one bucket" current.picked & current.rb = current.queue;
    cover "ra, rb and debit on one bucket" current.picked & current.rb = current.queue & current.ra = current.queue;
    if current.rb != QUEUES then
      written := refill(current.rb_data);
    end;
    if current.picked then
      if MUTATION != 3 & current.rb = current.queue then
        current.d_data := written;
      else
        current.d_data := tokens[current.queue];
      end;
    end;
    if current.rb != QUEUES then
      write_tokens(current.rb, written);
    end;
    undefine current.rb_data;

    -- descriptor ram: port b takes the host read, port a writes the previous dequeue
    dequeue_meets_read := host_read != QUEUES & previous.picked & previous.queue = host_read;
    cover "host read and dequeue write on one queue" dequeue_meets_read;
    if host_read != QUEUES then
      if MUTATION != 11 & dequeue_meets_read then
        read_value := previous.dequeue_result;
      else
        read_value := descriptor[host_read];
      end;
      check_host_read(read_value, host_read);
    end;
    if previous.picked then
      descriptor[previous.queue] := previous.dequeue_result;
    end;

    if current.picked & MUTATION != 5 then
      nonempty[current.queue] := false;
    end;

    for q : queue_t do
      check_queue(q, !current.picked | q != current.queue);
    end;

    -- commit fifo popped
    current.committing := commit_queue != QUEUES;
    if current.committing then
      current.commit.queue := commit_queue;
      current.commit.cells := commit_cells;
      current.commit.head := pop_free();
      current.commit.tail := current.commit.head;
      if commit_cells = 2 then
        current.commit.tail := pop_free();
        link_in[current.commit.head].cell := current.commit.tail;
        link_in[current.commit.head].bytes := SHORT_CELL;
        link_in[current.commit.head].last := true;
      end;
    end;

    undefine previous;
    phase := 3;
  end;
end;

-- cycle k + 3

ruleset sent : boolean; returned : boolean do
  rule "cycle k + 3"
    phase = 3
    & (!sent | in_flight_count > 0)
    & (!returned | credit < CREDIT_DEPTH)
  ==>
  var head : cell_t;
  var next_entry : entry_t;
  begin
    -- bucket ram: port b writes d
    if current.picked then
      write_tokens(current.queue, current.d_data - current.dequeue_data.head_bytes);
    end;
    reference_buckets(current);

    -- descriptor ram: port a reads the commit queue
    if current.committing then
      current.commit_data := descriptor[current.commit.queue];
    end;

    -- link lists read at the head, pick record to the cell reader
    cover "dequeue from a queue of one cell" current.picked & current.dequeue_data.count = 1;
    cover "dequeue across a frame boundary" current.picked & current.dequeue_data.count > 1 & current.dequeue_data.head_last;
    if current.picked then
      head := current.dequeue_data.head;
      current.dequeue_result := current.dequeue_data;
      current.dequeue_result.count := current.dequeue_data.count - 1;
      if current.dequeue_data.count > 1 then
        if current.dequeue_data.head_last then
          next_entry := link_out[head];
        else
          next_entry := link_in[head];
        end;
        current.dequeue_result.head := next_entry.cell;
        current.dequeue_result.head_bytes := next_entry.bytes;
        current.dequeue_result.head_last := next_entry.last;
      else
        undefine current.dequeue_result;
        current.dequeue_result.count := 0;
      end;
      reference_dequeue(current.queue, head);
    end;

    -- cell sent and credit returned
    if sent then
      push_free(in_flight[0]);
      for i := 0 to OUTSTANDING_MAX-2 do
        if i + 1 < in_flight_count then
          in_flight[i] := in_flight[i+1];
        end;
      end;
      in_flight_count := in_flight_count - 1;
      undefine in_flight[in_flight_count];
      outstanding := outstanding - 1;
    end;
    if returned then
      credit := credit + 1;
    end;
    if current.picked then
      assert "more cells in flight than the model holds" in_flight_count < OUTSTANDING_MAX;
      in_flight[in_flight_count] := head;
      in_flight_count := in_flight_count + 1;
    end;

    undefine current.ra;
    undefine current.rb;
    undefine current.host_queue;
    undefine current.host_tokens;
    undefine current.d_data;
    undefine current.dequeue_data;
    phase := 0;
  end;
end;

rule "host and ingress stop"
  traffic
==>
begin
  traffic := false;
end;

liveness "every queue can be served until empty once traffic stops"
  traffic | (phase = 0 & reference[0].count = 0 & reference[1].count = 0);
