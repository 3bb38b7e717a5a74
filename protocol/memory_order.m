const
  BURST_MAX: 2;
  QUEUE_DEPTH: 2;
  RETURN_DEPTH: 2;
  ORDER_DEPTH: 4;
  VALUE_COUNT: 3;
  TALLY_COUNT: 3;
  FRAME_COUNT: 4;

type
  Part: enum { SRAM_A, SRAM_B, BANKS };

  -- sram ports
  Word: 0..2;
  Value: 0..VALUE_COUNT-1;
  Length: 1..BURST_MAX;
  Client: enum { HOST, STRIP, ARCHIVE, FIX_RECORD };
  Operation: enum { READ, WRITE, FIX_BEGIN, FIX_END };
  QueueIndex: 0..QUEUE_DEPTH-1;
  OrderIndex: 0..ORDER_DEPTH-1;
  BusStage: 0..1;

  Request: record
    operation: Operation;
    address: Word;
    length: Length;
  end;

  Burst: record
    client: Client;
    operation: Operation;
    address: Word;
    remaining: Length;
  end;

  -- expected is the word at the grant, kept beside the beat for the check
  Beat: record
    client: Client;
    operation: Operation;
    address: Word;
    data: Value;
    expected: Value;
  end;

  -- read data after the pins, checked there, so only the routing is kept
  Delivery: record
    client: Client;
    address: Word;
  end;

  -- grid banks
  BankIndex: 0..1;
  GridCell: 0..1;
  Tally: 0..TALLY_COUNT-1;
  Frame: 0..FRAME_COUNT-1;
  Phase: enum { WRITING, CLOSED, FINISHING, CLEARING };
  PipeStage: 0..2;

  Entry: record
    bank: BankIndex;
    cell: GridCell;
  end;

var
  part: Part;

  -- sram controller
  queue: array [Client] of array [QueueIndex] of Request;
  burst: Burst;
  bus: array [BusStage] of Beat;
  capture: Delivery;
  moved: Delivery;
  memory: array [Word] of Value;
  lock: Word;

  -- sram clients
  returns: 0..RETURN_DEPTH;
  fix_slot: Word;
  fix_reads: 0..2;
  sticky: boolean;
  showing: boolean;
  refused_late: boolean;

  -- sram checks
  granted: array [Word] of Value;
  order: array [Client] of array [OrderIndex] of Word;
  fix_value: Value;
  host_wait: 0..BURST_MAX;
  unreported: boolean;
  unreported_late: boolean;

  -- grid banks
  cells: array [BankIndex] of array [GridCell] of Tally;
  bank_phase: array [BankIndex] of Phase;
  deferred: array [BankIndex] of boolean;
  pipe: array [PipeStage] of Entry;
  gate_open: boolean;
  oldest: Frame;
  next_finish: BankIndex;
  finish_bank: BankIndex;
  finish_cell: GridCell;

  -- grid bank checks
  accepted: array [BankIndex] of array [GridCell] of Tally;
  frame_of: array [BankIndex] of Frame;
  last_finished: Frame;

function WordCount(): 0..3;
begin
  if part = SRAM_A then
    return 2;
  else
    return 3;
  endif;
end;

function Serves(client: Client): boolean;
begin
  return client = HOST | (client = STRIP & part = SRAM_A) |
         ((client = ARCHIVE | client = FIX_RECORD) & part = SRAM_B);
end;

-- the strip fifo holds a marker and a read, the others one request
function QueueFree(client: Client): boolean;
begin
  if client = STRIP then
    return isundefined(queue[client][QUEUE_DEPTH-1].operation);
  else
    return isundefined(queue[client][0].operation);
  endif;
end;

function OrderFree(client: Client): 0..ORDER_DEPTH;
var free: 0..ORDER_DEPTH;
begin
  free := 0;
  for index: OrderIndex do
    if isundefined(order[client][index]) then
      free := free + 1;
    endif;
  endfor;
  return free;
end;

function ReadsOf(beat: Beat; client: Client): 0..1;
begin
  if !isundefined(beat.client) & beat.client = client & beat.operation = READ then
    return 1;
  else
    return 0;
  endif;
end;

function Carries(delivery: Delivery; client: Client): 0..1;
begin
  if !isundefined(delivery.client) & delivery.client = client then
    return 1;
  else
    return 0;
  endif;
end;

-- host reads in the pipeline and in its return fifo
function Outstanding(): 0..RETURN_DEPTH+4;
begin
  return returns + ReadsOf(bus[0], HOST) + ReadsOf(bus[1], HOST) +
         Carries(capture, HOST) + Carries(moved, HOST);
end;

-- a host read needs room for every word in the return fifo, because the
-- pipeline cannot stall, and the strip buffer always has room for its reads
function Grantable(client: Client): boolean;
begin
  if !Serves(client) | isundefined(queue[client][0].operation) then
    return false;
  elsif client = HOST & queue[client][0].operation = READ then
    return Outstanding() + queue[client][0].length <= RETURN_DEPTH;
  else
    return true;
  endif;
end;

-- host first, other clients in any order
function ArbiterMay(pick: Client): boolean;
begin
  if !isundefined(burst.client) | !(exists client: Client do Grantable(client) end) then
    return pick = HOST;
  else
    return Grantable(pick) & (pick = HOST | !Grantable(HOST));
  endif;
end;

function Locked(address: Word): boolean;
begin
  return !isundefined(lock) & lock = address;
end;

function SramBusy(): boolean;
begin
  return !isundefined(burst.client) | !isundefined(bus[0].client) |
         !isundefined(bus[1].client) | !isundefined(capture.client) |
         !isundefined(moved.client);
end;

procedure Enqueue(client: Client; operation: Operation; address: Word; length: Length);
var index: 0..QUEUE_DEPTH;
begin
  index := 0;
  while !isundefined(queue[client][index].operation) do
    index := index + 1;
  end;
  queue[client][index].operation := operation;
  queue[client][index].address := address;
  queue[client][index].length := length;
end;

procedure ExpectReads(client: Client; address: Word; length: Length);
var
  index: 0..ORDER_DEPTH;
  next: Word;
begin
  index := 0;
  while !isundefined(order[client][index]) do
    index := index + 1;
  end;
  next := address;
  for beat: 1..BURST_MAX do
    if beat <= length then
      order[client][index] := next;
      index := index + 1;
      next := (next + 1) % WordCount();
    endif;
  endfor;
end;

procedure Dequeue(client: Client);
begin
  for index: QueueIndex do
    if index < QUEUE_DEPTH - 1 then
      queue[client][index] := queue[client][index + 1];
    endif;
  endfor;
  undefine queue[client][QUEUE_DEPTH-1];
end;

procedure Deliver(delivery: Delivery);
var client: Client;
begin
  client := delivery.client;
  if isundefined(order[client][0]) then
    error "read data for a client with no read outstanding";
  endif;
  if order[client][0] != delivery.address then
    error "read data returned out of request order";
  endif;
  for index: OrderIndex do
    if index < ORDER_DEPTH - 1 & !isundefined(order[client][index + 1]) then
      order[client][index] := order[client][index + 1];
    else
      undefine order[client][index];
    endif;
  endfor;
  if client = HOST then
    if returns = RETURN_DEPTH then
      error "return fifo overflow";
    endif;
    returns := returns + 1;
  endif;
end;

procedure Grant(client: Client);
var head: Request;
begin
  head := queue[client][0];
  Dequeue(client);
  switch head.operation
    case FIX_BEGIN:
      lock := head.address;
      undefine fix_value;
    case FIX_END:
      undefine lock;
      undefine fix_value;
    else
      burst.client := client;
      burst.operation := head.operation;
      burst.address := head.address;
      burst.remaining := head.length;
  endswitch;
end;

procedure IssueBeat();
var
  address: Word;
  beat: Beat;
begin
  address := burst.address;
  beat.client := burst.client;
  beat.operation := burst.operation;
  beat.address := address;

  -- host wait counts other clients' beats while the host could go
  if burst.client != HOST & Grantable(HOST) then
    host_wait := host_wait + 1;
  else
    host_wait := 0;
  endif;

  if burst.operation = WRITE then
    if part = SRAM_A & burst.client = HOST & Locked(address) then
      sticky := true;
      unreported := true;
      if showing then
        refused_late := true;
        unreported_late := true;
      endif;
    else
      granted[address] := (granted[address] + 1) % VALUE_COUNT;
      beat.data := granted[address];
      bus[0] := beat;
    endif;
  else
    if burst.client = STRIP then
      if isundefined(fix_value) then
        fix_value := granted[address];
      elsif granted[address] != fix_value then
        error "tile changed under a running fix";
      endif;
    endif;
    beat.expected := granted[address];
    bus[0] := beat;
  endif;

  burst.address := (address + 1) % WordCount();
  if burst.remaining = 1 then
    undefine burst;
  else
    burst.remaining := burst.remaining - 1;
  endif;
end;

procedure SramClock(pick: Client);
begin
  -- controller stage to the client's return fifo
  if !isundefined(moved.client) then
    Deliver(moved);
  endif;
  moved := capture;
  undefine capture;

  -- write data two clocks after the address
  if !isundefined(bus[1].client) & bus[1].operation = WRITE then
    memory[bus[1].address] := bus[1].data;
  endif;

  -- read data at the pins two clocks after the address, then the capture register
  if !isundefined(bus[1].client) & bus[1].operation = READ then
    if memory[bus[1].address] != bus[1].expected then
      error "read data differ from grant order";
    endif;
    capture.client := bus[1].client;
    capture.address := bus[1].address;
  endif;
  bus[1] := bus[0];
  undefine bus[0];

  -- arbiter at burst boundaries, first beat in the same clock
  if isundefined(burst.client) & Grantable(pick) then
    Grant(pick);
  endif;
  if !isundefined(burst.client) then
    IssueBeat();
  elsif !Grantable(HOST) then
    host_wait := 0;
  endif;
end;

procedure SramStart(side: Part);
begin
  part := side;
  for address: Word do
    if address < WordCount() then
      memory[address] := 0;
      granted[address] := 0;
    endif;
  endfor;
  returns := 0;
  sticky := false;
  showing := false;
  host_wait := 0;
  unreported := false;
end;

function Tracked(entry: Entry; bank: BankIndex; cell: GridCell): 0..1;
begin
  if !isundefined(entry.bank) & entry.bank = bank & entry.cell = cell then
    return 1;
  else
    return 0;
  endif;
end;

function InFlight(bank: BankIndex; cell: GridCell): 0..3;
begin
  return Tracked(pipe[0], bank, cell) + Tracked(pipe[1], bank, cell) + Tracked(pipe[2], bank, cell);
end;

function PipeHolds(bank: BankIndex): boolean;
begin
  return exists stage: PipeStage do
    !isundefined(pipe[stage].bank) & pipe[stage].bank = bank
  end;
end;

function BanksSettled(): boolean;
begin
  return gate_open & isundefined(finish_bank) &
         forall bank: BankIndex do bank_phase[bank] = WRITING & !deferred[bank] end;
end;

procedure StartClear();
begin
  gate_open := false;
  for bank: BankIndex do
    bank_phase[bank] := CLEARING;
    deferred[bank] := false;
  endfor;
end;

procedure OpenFrames();
begin
  for bank: BankIndex do
    bank_phase[bank] := WRITING;
    deferred[bank] := false;
    for cell: GridCell do
      accepted[bank][cell] := 0;
    endfor;
  endfor;
  frame_of[oldest % 2] := oldest;
  frame_of[(oldest + 1) % 2] := (oldest + 1) % FRAME_COUNT;
  last_finished := (oldest + FRAME_COUNT - 1) % FRAME_COUNT;
  next_finish := oldest % 2;
  undefine finish_bank;
  undefine finish_cell;
  gate_open := true;
end;

procedure Release(bank: BankIndex);
begin
  if frame_of[bank] != (last_finished + 1) % FRAME_COUNT then
    error "frames finished out of close order";
  endif;
  last_finished := frame_of[bank];
  frame_of[bank] := (frame_of[bank] + 2) % FRAME_COUNT;
  if deferred[bank] then
    bank_phase[bank] := CLOSED;
    deferred[bank] := false;
  else
    bank_phase[bank] := WRITING;
  endif;
  next_finish := 1 - bank;
  undefine finish_bank;
  undefine finish_cell;
end;

procedure AccClock(close: boolean; stall: boolean);
var
  bank: BankIndex;
  cell: GridCell;
begin
  -- write stage, the read-modify-write is atomic at this level
  if !isundefined(pipe[2].bank) then
    bank := pipe[2].bank;
    cell := pipe[2].cell;
    if bank_phase[bank] = FINISHING then
      error "accumulator wrote a bank the finisher holds";
    endif;
    cells[bank][cell] := (cells[bank][cell] + 1) % TALLY_COUNT;
  endif;
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  undefine pipe[0];

  -- clear after reset, both ports of both banks write, two cells per clock
  if bank_phase[0] = CLEARING then
    for clear_bank: BankIndex do
      for clear_cell: GridCell do
        cells[clear_bank][clear_cell] := 0;
      endfor;
    endfor;
    OpenFrames();
  endif;

  -- finisher reads and clears one cell per clock
  if !isundefined(finish_bank) & !stall then
    bank := finish_bank;
    cell := finish_cell;
    if cells[bank][cell] != accepted[bank][cell] then
      error "finisher saw other returns than its frame's";
    endif;
    cells[bank][cell] := 0;
    accepted[bank][cell] := 0;
    if cell < 1 then
      finish_cell := cell + 1;
    else
      Release(bank);
    endif;
  endif;

  -- hand-off in close order once the pipeline holds no write to the bank
  for bank: BankIndex do
    if gate_open & isundefined(finish_bank) & bank = next_finish &
       bank_phase[bank] = CLOSED & !PipeHolds(bank) then
      bank_phase[bank] := FINISHING;
      finish_bank := bank;
      finish_cell := 0;
    endif;
  endfor;

  -- frame close, a frame whose bank is still held closes empty behind it
  if close then
    bank := oldest % 2;
    if bank_phase[bank] = WRITING then
      bank_phase[bank] := CLOSED;
    else
      deferred[bank] := true;
    endif;
    oldest := (oldest + 1) % FRAME_COUNT;
  endif;
end;

-- every rule is guarded by its part, so the parts never run together and
-- the state count is their sum
startstate "sram a"
begin
  SramStart(SRAM_A);
end;

startstate "sram b"
begin
  SramStart(SRAM_B);
end;

-- an acc-domain reset keeps only the block ram and the frame counter, so
-- every start state of the banks is a reset with any contents of the banks
ruleset cell_00: Tally; cell_01: Tally; cell_10: Tally; cell_11: Tally; frame: Frame do
  startstate "acc reset"
  begin
    part := BANKS;
    cells[0][0] := cell_00;
    cells[0][1] := cell_01;
    cells[1][0] := cell_10;
    cells[1][1] := cell_11;
    oldest := frame;
    StartClear();
  end;
end;

-- sram controller clock, pick is the arbiter's choice among waiting clients
ruleset pick: Client do
  rule "sram clock"
    part != BANKS &
    (SramBusy() | exists client: Client do Grantable(client) end) & ArbiterMay(pick)
  ==>
  begin
    SramClock(pick);
  end;
end;

ruleset operation: Operation; address: Word; length: Length do
  rule "host request"
    part != BANKS & QueueFree(HOST) & address < WordCount() &
    (operation = READ | (operation = WRITE & part = SRAM_A)) &
    (operation = WRITE | OrderFree(HOST) >= length)
  ==>
  begin
    Enqueue(HOST, operation, address, length);
    if operation = READ then
      ExpectReads(HOST, address, length);
    endif;
  end;
end;

-- a refusal that arrives while a status byte is sent must survive its clear
rule "status byte shows refused"
  part = SRAM_A & sticky & !showing
==>
begin
  showing := true;
  refused_late := false;
  unreported_late := false;
end;

rule "status byte sent"
  part = SRAM_A & showing
==>
begin
  if !refused_late then
    sticky := false;
  endif;
  unreported := unreported_late;
  showing := false;
  undefine refused_late;
  undefine unreported_late;
end;

rule "host takes read data"
  part != BANKS & returns > 0
==>
begin
  returns := returns - 1;
end;

ruleset slot: Word do
  rule "fix begins"
    part = SRAM_A & slot < 2 & isundefined(fix_slot) & QueueFree(STRIP)
  ==>
  begin
    Enqueue(STRIP, FIX_BEGIN, slot, 1);
    fix_slot := slot;
    fix_reads := 0;
  end;
end;

rule "strip read"
  part = SRAM_A & !isundefined(fix_slot) & fix_reads < 2 & QueueFree(STRIP) &
  OrderFree(STRIP) >= 1
==>
begin
  Enqueue(STRIP, READ, fix_slot, 1);
  ExpectReads(STRIP, fix_slot, 1);
  fix_reads := fix_reads + 1;
end;

rule "fix ends"
  part = SRAM_A & !isundefined(fix_slot) & fix_reads >= 1 & QueueFree(STRIP)
==>
begin
  Enqueue(STRIP, FIX_END, fix_slot, 1);
  undefine fix_slot;
  undefine fix_reads;
end;

ruleset address: Word; length: Length do
  rule "archive write"
    part = SRAM_B & address + length <= 2 & isundefined(queue[ARCHIVE][0].operation)
  ==>
  begin
    Enqueue(ARCHIVE, WRITE, address, length);
  end;
end;

rule "fix record write"
  part = SRAM_B & isundefined(queue[FIX_RECORD][0].operation)
==>
begin
  Enqueue(FIX_RECORD, WRITE, 2, 1);
end;

-- acc clock inputs: a frame close, a finisher stall and an optional return
ruleset close: boolean; stall: boolean do
  rule "acc clock"
    part = BANKS & (!stall | !isundefined(finish_bank)) &
    (!close | (gate_open & !deferred[oldest % 2]))
  ==>
  begin
    AccClock(close, stall);
  end;

  ruleset window: 0..1; cell: GridCell do
    rule "acc clock with a return"
      part = BANKS & gate_open & (!stall | !isundefined(finish_bank)) &
      (!close | !deferred[oldest % 2])
    ==>
    var
      bank: BankIndex;
      accept: boolean;
    begin
      bank := (oldest + window) % 2;
      accept := bank_phase[bank] = WRITING;
      if accept & frame_of[bank] != (oldest + window) % FRAME_COUNT then
        error "return accepted into a bank that holds another frame";
      endif;
      AccClock(close, stall);
      if accept then
        pipe[0].bank := bank;
        pipe[0].cell := cell;
        accepted[bank][cell] := (accepted[bank][cell] + 1) % TALLY_COUNT;
      endif;
    end;
  end;
end;

invariant "host waits less than one burst"
  part = BANKS | host_wait < BURST_MAX;

invariant "idle sram holds the granted writes"
  part = BANKS | SramBusy() |
  forall address: Word do address >= WordCount() | memory[address] = granted[address] end;

invariant "refused write reaches the status byte"
  part != SRAM_A | !unreported | sticky;

invariant "bank holds exactly its frame's accepted returns"
  part != BANKS |
  forall bank: BankIndex do forall cell: GridCell do
    bank_phase[bank] = CLEARING |
    (cells[bank][cell] + InFlight(bank, cell)) % TALLY_COUNT = accepted[bank][cell]
  end end;

invariant "waiting request is granted once the host takes its data"
  part = BANKS |
  forall client: Client do
    !Serves(client) | isundefined(queue[client][0].operation) | Grantable(client) |
    (client = HOST & Outstanding() > 0)
  end;

liveness "banks return to writing"
  part != BANKS | BanksSettled();
