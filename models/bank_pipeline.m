-- ============================================================================
-- bank_pipeline.m
-- Slice export queues, crossbar, write buffers and reads
-- ============================================================================

const
  KINDS          : 1;
  ROWS           : 1;
  QUEUE_DEPTH    : 3;
  THRESHOLD      : 2;
  B0_ENGINE      : false;
  WB_DEPTH       : 2;
  RATE_PATTERN   : false;
  BYPASS         : false;
  SHARED_CELLS   : false;
  AGE_ORDER      : false;

  SLOTS          : 2 * ROWS;
  BANKS          : 2 * KINDS;
  NONE           : 2;
  IN_FLIGHT_MAX  : 1 + QUEUE_DEPTH + WB_DEPTH;
  EXPORT_CHOICES : KINDS * SLOTS;
  ATTR_CHOICES   : (KINDS - 1) * SLOTS;

type
  port_t   : 0..1;
  kind_t   : 0..KINDS-1;
  slot_t   : 0..SLOTS-1;
  row_t    : 0..ROWS-1;
  bank_t   : 0..BANKS-1;
  data_t   : 0..1;
  value_t  : 0..NONE;

  export_t : record
    kind : kind_t;
    slot : slot_t;
    data : data_t;
  end;

  write_t : record
    row  : row_t;
    data : data_t;
  end;

  read_t : record
    valid  : boolean;
    bank   : bank_t;
    row    : row_t;
    expect : value_t;
  end;

var
  -- west edge and export queues
  pin_valid      : array[port_t] of boolean;
  pin            : array[port_t] of export_t;
  queue          : array[port_t] of array[0..QUEUE_DEPTH-1] of export_t;
  queue_count    : array[port_t] of 0..QUEUE_DEPTH;
  ready          : array[port_t] of boolean;
  ready_before   : array[port_t] of boolean;

  -- queue ages, port 0 entry taken before port 1 entry
  older          : array[0..QUEUE_DEPTH-1] of array[0..QUEUE_DEPTH-1] of boolean;

  -- crossbar, write buffers and banks
  turn           : array[bank_t] of port_t;
  room           : array[bank_t] of boolean;
  buffer         : array[bank_t] of array[0..WB_DEPTH-1] of write_t;
  buffer_count   : array[bank_t] of 0..WB_DEPTH;
  memory         : array[bank_t] of array[row_t] of value_t;

  -- read pipeline, position port 0 and parameter port 1
  read_east      : array[port_t] of read_t;
  read_bank      : array[port_t] of read_t;

  -- ghost state
  ghost          : array[bank_t] of array[row_t] of value_t;
  in_flight      : array[bank_t] of array[row_t] of 0..IN_FLIGHT_MAX;
  cell_port      : array[bank_t] of array[row_t] of port_t;

  -- workload pattern
  next_kind      : array[port_t] of kind_t;
  read_parity    : array[port_t] of 0..1;


-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(kind : kind_t; slot : slot_t) : bank_t;
begin
  return kind * 2 + slot % 2;
end;

function row_of(slot : slot_t) : row_t;
begin
  return slot / 2;
end;

function permitted(p : port_t) : boolean;
begin
  if B0_ENGINE then
    return ready_before[p];
  end;
  return ready[p];
end;

function hits(p : port_t; i : 0..QUEUE_DEPTH-1; b : bank_t; r : row_t) : boolean;
begin
  return i < queue_count[p]
         & bank_of(queue[p][i].kind, queue[p][i].slot) = b
         & row_of(queue[p][i].slot) = r;
end;

-- Newest data for one cell as the unit holds it: queues, then write buffer,
-- then bank. The pin register is searched only for the ghost comparison.
function unit_view(b : bank_t; r : row_t; with_pin : boolean) : value_t;
var value  : value_t;
    newest : array[port_t] of 0..QUEUE_DEPTH;
begin
  value := memory[b][r];

  for i : 0..WB_DEPTH-1 do
    if i < buffer_count[b] then
      if buffer[b][i].row = r then
        value := buffer[b][i].data;
      end;
    end;
  end;

  -- newest hit in each queue
  for p : port_t do
    newest[p] := QUEUE_DEPTH;
    for i : 0..QUEUE_DEPTH-1 do
      if hits(p, i, b, r) then
        newest[p] := i;
      end;
    end;
  end;

  -- The age order takes the newer of the two hits. The turn rule takes
  -- port 0's hit whenever there is one.
  if newest[0] < QUEUE_DEPTH & newest[1] < QUEUE_DEPTH then
    if AGE_ORDER & older[newest[0]][newest[1]] then
      value := queue[1][newest[1]].data;
    else
      value := queue[0][newest[0]].data;
    end;
  elsif newest[0] < QUEUE_DEPTH then
    value := queue[0][newest[0]].data;
  elsif newest[1] < QUEUE_DEPTH then
    value := queue[1][newest[1]].data;
  end;

  if with_pin then
    for p : port_t do
      if pin_valid[p] then
        if bank_of(pin[p].kind, pin[p].slot) = b & row_of(pin[p].slot) = r then
          value := pin[p].data;
        end;
      end;
    end;
  end;

  return value;
end;

-- True when the other port's queue holds an export to bank b taken before
-- port p's source. A bypassing source is newer than every queued export.
function older_waits(p : port_t; b : bank_t; from_pin : boolean) : boolean;
var other : port_t;
    ahead : boolean;
begin
  other := 1 - p;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count[other] then
      if from_pin then
        ahead := true;
      elsif p = 0 then
        ahead := !older[0][i];
      else
        ahead := older[i][0];
      end;
      if ahead & bank_of(queue[other][i].kind, queue[other][i].slot) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function waiting(p : port_t; b : bank_t; r : row_t) : 0..QUEUE_DEPTH + 1;
var count : 0..QUEUE_DEPTH + 1;
begin
  count := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if hits(p, i, b, r) then
      count := count + 1;
    end;
  end;
  if pin_valid[p] then
    if bank_of(pin[p].kind, pin[p].slot) = b & row_of(pin[p].slot) = r then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure pop_queue(p : port_t);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count[p] then
      queue[p][i] := queue[p][i + 1];
    end;
  end;
  undefine queue[p][queue_count[p] - 1];
  queue_count[p] := queue_count[p] - 1;

  -- shift the ages with the entries
  for i : 0..QUEUE_DEPTH-1 do
    for j : 0..QUEUE_DEPTH-1 do
      if p = 0 then
        older[i][j] := i < queue_count[0] & older[i + 1 < QUEUE_DEPTH ? i + 1 : i][j];
      else
        older[i][j] := j < queue_count[1] & older[i][j + 1 < QUEUE_DEPTH ? j + 1 : j];
      end;
    end;
  end;
end;

procedure pop_buffer(b : bank_t);
begin
  for i : 0..WB_DEPTH-1 do
    if i + 1 < buffer_count[b] then
      buffer[b][i] := buffer[b][i + 1];
    end;
  end;
  undefine buffer[b][buffer_count[b] - 1];
  buffer_count[b] := buffer_count[b] - 1;
end;

-- Every export to a cell carries the complement of the cell's newest data, so
-- a lost or reordered write always changes what a read returns.
procedure decode(choice : 0..EXPORT_CHOICES; var export : export_t);
var b : bank_t;
begin
  export.slot := (choice - 1) % SLOTS;
  export.kind := (choice - 1) / SLOTS;
  b := bank_of(export.kind, export.slot);
  export.data := (ghost[b][row_of(export.slot)] = 0) ? 1 : 0;
end;

-- Without shared cells both ports never hold one cell at once, because
-- their order within one grant is free. A shared cell stands for a release
-- and a new grant, after which the newer export must win. Each port may then
-- export to a cell while the other port holds at most one export to it.
function export_legal(p : port_t; choice : 0..EXPORT_CHOICES) : boolean;
var export : export_t;
    b      : bank_t;
    r      : row_t;
begin
  if choice = 0 then
    return true;
  end;
  if !permitted(p) then
    return false;
  end;
  decode(choice, export);
  b := bank_of(export.kind, export.slot);
  r := row_of(export.slot);
  if RATE_PATTERN then
    return export.kind = next_kind[p] & export.slot % 2 = p;
  end;
  if SHARED_CELLS then
    return waiting(1 - p, b, r) <= 1;
  end;
  return in_flight[b][r] = 0 | cell_port[b][r] = p;
end;


-- ============================================================================
-- One core cycle
-- ============================================================================

ruleset x0 : 0..EXPORT_CHOICES; x1 : 0..EXPORT_CHOICES;
        position : 0..SLOTS; attribute : 0..ATTR_CHOICES do
  rule "cycle"
    export_legal(0, x0) & export_legal(1, x1)
    & !(x0 > 0 & x0 = x1)
    & (!RATE_PATTERN
       | ((x0 > 0 | !permitted(0)) & (x1 > 0 | !permitted(1))
          & position > 0 & (position - 1) % 2 = read_parity[0]
          & (KINDS = 1 | (attribute > 0 & ((attribute - 1) % SLOTS) % 2 = read_parity[1]))))
  ==>
  var taken      : array[port_t] of boolean;
      export     : array[port_t] of export_t;
      bank_read  : array[bank_t] of boolean;
      target     : array[port_t] of bank_t;
      source     : array[port_t] of export_t;
      moves      : array[port_t] of boolean;
      bypassed   : array[port_t] of boolean;
      pushed     : array[port_t] of boolean;
      tail       : array[port_t] of 0..QUEUE_DEPTH;
      value      : value_t;
      b          : bank_t;
      r          : row_t;
      write      : write_t;
  begin
    -- exports on the pins
    taken[0] := x0 > 0;
    taken[1] := x1 > 0;
    if taken[0] then decode(x0, export[0]); end;
    if taken[1] then decode(x1, export[1]); end;

    -- The pin register writes the tail entry even when the export leaves on
    -- the bypass, so a full queue is an overflow although its head may leave.
    for p : port_t do
      assert !pin_valid[p] | queue_count[p] < QUEUE_DEPTH "export queue overflow";
    end;

    -- reads at the banks
    for b2 : bank_t do
      bank_read[b2] := false;
    end;
    for p : port_t do
      if read_bank[p].valid then
        bank_read[read_bank[p].bank] := true;
        value := unit_view(read_bank[p].bank, read_bank[p].row, false);
        assert read_bank[p].expect = NONE | value = read_bank[p].expect
          "read misses the newest export";
      end;
    end;

    -- drain
    for b2 : bank_t do
      if !bank_read[b2] & buffer_count[b2] > 0 then
        memory[b2][buffer[b2][0].row] := buffer[b2][0].data;
        if !SHARED_CELLS then
          in_flight[b2][buffer[b2][0].row] := in_flight[b2][buffer[b2][0].row] - 1;
          if in_flight[b2][buffer[b2][0].row] = 0 then
            cell_port[b2][buffer[b2][0].row] := 0;
          end;
        end;
        pop_buffer(b2);
      end;
    end;

    -- crossbar, from the registered room bits
    for p : port_t do
      moves[p] := false;
      bypassed[p] := false;
      undefine source[p];
      if queue_count[p] > 0 then
        source[p] := queue[p][0];
      elsif BYPASS & pin_valid[p] then
        source[p] := pin[p];
        bypassed[p] := true;
      end;
      if queue_count[p] > 0 | bypassed[p] then
        target[p] := bank_of(source[p].kind, source[p].slot);
        moves[p] := room[target[p]];
        if AGE_ORDER then
          moves[p] := moves[p] & !older_waits(p, target[p], bypassed[p]);
        end;
      end;
    end;
    if moves[0] & moves[1] & target[0] = target[1] then
      moves[1 - turn[target[0]]] := false;
      turn[target[0]] := 1 - turn[target[0]];
    end;
    for p : port_t do
      bypassed[p] := bypassed[p] & moves[p];
      if moves[p] then
        b := target[p];
        assert buffer_count[b] < WB_DEPTH "write buffer overflow";
        write.row  := row_of(source[p].slot);
        write.data := source[p].data;
        buffer[b][buffer_count[b]] := write;
        buffer_count[b] := buffer_count[b] + 1;
        if !bypassed[p] then
          pop_queue(p);
        end;
      end;
    end;

    -- Room is registered from the count after this edge, so an entry that
    -- drains in this cycle is offered in the next.
    for b2 : bank_t do
      room[b2] := buffer_count[b2] < WB_DEPTH;
    end;

    -- export queues
    for p : port_t do
      pushed[p] := pin_valid[p] & !bypassed[p];
      tail[p] := queue_count[p];
      if pushed[p] then
        queue[p][queue_count[p]] := pin[p];
        queue_count[p] := queue_count[p] + 1;
      end;
    end;

    -- Both pins were taken in one cycle, and port 0's entry counts as the
    -- older. Either entry is newer than every entry already queued.
    if AGE_ORDER then
      if pushed[0] then
        for j : 0..QUEUE_DEPTH-1 do
          older[tail[0]][j] := pushed[1] & j = tail[1];
        end;
      end;
      if pushed[1] then
        for i : 0..QUEUE_DEPTH-1 do
          older[i][tail[1]] := i < queue_count[0];
        end;
      end;
    end;

    -- registered ready
    for p : port_t do
      ready_before[p] := ready[p];
      ready[p] := queue_count[p] + (taken[p] ? 1 : 0) <= THRESHOLD;
    end;

    -- pin registers and ghost copy
    for p : port_t do
      pin_valid[p] := taken[p];
      undefine pin[p];
      if taken[p] then
        pin[p] := export[p];
        b := bank_of(export[p].kind, export[p].slot);
        r := row_of(export[p].slot);
        ghost[b][r] := export[p].data;
        if !SHARED_CELLS then
          in_flight[b][r] := in_flight[b][r] + 1;
          cell_port[b][r] := p;
        end;
        next_kind[p] := (next_kind[p] + 1) % KINDS;
      end;
    end;

    -- read requests
    read_bank := read_east;
    for p : port_t do
      undefine read_east[p];
      read_east[p].valid := false;
    end;
    if position > 0 then
      read_east[0].valid  := true;
      read_east[0].bank   := bank_of(0, position - 1);
      read_east[0].row    := row_of(position - 1);
      read_east[0].expect := ghost[read_east[0].bank][read_east[0].row];
    end;
    if attribute > 0 then
      read_east[1].valid  := true;
      read_east[1].bank   := bank_of(1 + (attribute - 1) / SLOTS, (attribute - 1) % SLOTS);
      read_east[1].row    := row_of((attribute - 1) % SLOTS);
      read_east[1].expect := ghost[read_east[1].bank][read_east[1].row];
    end;
    if RATE_PATTERN then
      for p : port_t do
        read_parity[p] := 1 - read_parity[p];
      end;
    end;
  end;
end;


-- ============================================================================
-- Reset state
-- ============================================================================

ruleset kind0 : kind_t; kind1 : kind_t; parity0 : 0..1; parity1 : 0..1 do
  startstate "reset"
  begin
    for p : port_t do
      pin_valid[p]    := false;
      queue_count[p]  := 0;
      ready[p]        := true;
      ready_before[p] := true;
      read_east[p].valid := false;
      read_bank[p].valid := false;
      read_parity[p]  := 0;
      next_kind[p]    := 0;
    end;
    undefine pin;
    undefine queue;
    undefine buffer;
    for p : port_t do
      undefine read_east[p];
      undefine read_bank[p];
      read_east[p].valid := false;
      read_bank[p].valid := false;
    end;

    -- workload phases, used only with the rate pattern
    if RATE_PATTERN then
      next_kind[0]   := kind0;
      next_kind[1]   := kind1;
      read_parity[0] := parity0;
      read_parity[1] := parity1;
    end;

    for i : 0..QUEUE_DEPTH-1 do
      for j : 0..QUEUE_DEPTH-1 do
        older[i][j] := false;
      end;
    end;

    for b : bank_t do
      turn[b] := 0;
      room[b] := true;
      buffer_count[b] := 0;
      for r : row_t do
        memory[b][r]    := NONE;
        ghost[b][r]     := NONE;
        in_flight[b][r] := 0;
        cell_port[b][r] := 0;
      end;
    end;
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "no lost or reordered write"
  forall b : bank_t do
    forall r : row_t do
      unit_view(b, r, true) = ghost[b][r]
    end
  end;

invariant "full export rate"
  !RATE_PATTERN | (ready[0] & ready[1]);

liveness "exports drain"
  RATE_PATTERN
  | forall p : port_t do queue_count[p] = 0 & !pin_valid[p] & ready[p] end;
