-- widths are narrowed so that saturation is reached. The sum keeps the width
-- of count plus elevation, as in the design, so all ones is never a real sum
const
  CELL_COUNT: 2;
  COUNT_MAX: 3;
  ELEVATION_MAX: 2;
  SUM_ONES: 15;
  TOTAL_SUM_MAX: 6;

type
  Bank: 0..1;
  Cell: 0..CELL_COUNT-1;
  Elevation: 1..ELEVATION_MAX;
  Count: 0..COUNT_MAX;
  Sum: 0..SUM_ONES;

  Word: record
    count: Count;
    sum: Sum;
  end;

  LidarReturn: record
    bank: Bank;
    cell: Cell;
    elevation: Elevation;
  end;

  Write: record
    bank: Bank;
    cell: Cell;
    word: Word;
  end;

  -- exact total of the returns to the tracked cell, COUNT_MAX + 1 once saturated
  Total: record
    count: 0..COUNT_MAX+1;
    sum: 0..TOTAL_SUM_MAX;
  end;

  BankState: enum { OPEN, CLOSED, FINISHING };

-- Data are kept for the one cell that the start state picks. Every other cell
-- carries its address only, its returns carry no elevation, and its writes
-- are dropped after stage d because no later merge can use them. The other
-- bank gets returns at the tracked cell's address only.
var
  tracked_bank: Bank;
  tracked_cell: Cell;
  reference: Total;

  ram: array [Bank] of array [Cell] of Word;
  stage_a: LidarReturn;
  stage_b: LidarReturn;
  port_data: Word;
  port_collided: boolean;
  stage_c: LidarReturn;
  read_data: Word;
  read_collided: boolean;
  stage_d: Write;
  stage_e: Write;
  stage_f: Write;
  stage_g: Write;

  bank_state: array [Bank] of BankState;
  oldest: Bank;
  finish_bank: Bank;
  finish_cell: 0..CELL_COUNT;
  fetched_cell: Cell;
  fetched_data: Word;
  clear_bank: Bank;
  clear_cell: Cell;

function Tracked(bank: Bank; cell: Cell): boolean;
begin
  return bank = tracked_bank & cell = tracked_cell;
end;

function Agrees(word: Word; total: Total): boolean;
begin
  if isundefined(word.count) then
    return false;
  elsif total.count > COUNT_MAX then
    return word.count = 0 & word.sum = SUM_ONES;
  else
    return word.count = total.count & word.sum = total.sum;
  endif;
end;

function Holds(item: LidarReturn; bank: Bank): boolean;
begin
  return !isundefined(item.bank) & item.bank = bank;
end;

function Targets(write: Write; bank: Bank): boolean;
begin
  return !isundefined(write.bank) & write.bank = bank;
end;

function Matches(write: Write; item: LidarReturn): boolean;
begin
  return !isundefined(write.bank) & write.bank = item.bank & write.cell = item.cell;
end;

-- port b registers of the banks, written at the coming edge
function PortWrites(bank: Bank; cell: Cell): boolean;
begin
  return (!isundefined(stage_e.bank) & stage_e.bank = bank & stage_e.cell = cell) |
         (!isundefined(clear_bank) & clear_bank = bank & clear_cell = cell);
end;

procedure Accumulate(var word: Word; elevation: Elevation);
begin
  if word.count = 0 & word.sum = SUM_ONES then
    -- saturated cells stay saturated
  elsif word.count = COUNT_MAX then
    word.count := 0;
    word.sum := SUM_ONES;
  else
    word.count := word.count + 1;
    word.sum := word.sum + elevation;
  endif;
end;

procedure AddToReference(elevation: Elevation);
begin
  if reference.count = COUNT_MAX then
    reference.count := COUNT_MAX + 1;
    undefine reference.sum;
  elsif reference.count < COUNT_MAX then
    reference.count := reference.count + 1;
    reference.sum := reference.sum + elevation;
  endif;
end;

procedure Edge(stall: boolean; close: boolean);
var
  head: Bank;
  handoff: boolean;
  old: Word;
  collided: boolean;
  result: Write;
  advancing: boolean;
  clearing: boolean;
  clear_next: Cell;
  release: boolean;
begin
  -- hand-off of the first closed bank, decided on the registered state
  if bank_state[oldest] != OPEN then
    head := oldest;
  else
    head := 1 - oldest;
  endif;
  handoff := isundefined(finish_bank) & bank_state[head] = CLOSED &
             !Holds(stage_a, head) & !Holds(stage_b, head) & !Holds(stage_c, head) &
             !Targets(stage_d, head);

  -- the finisher owns both ports of its bank
  if !isundefined(finish_bank) then
    if Holds(stage_a, finish_bank) then
      error "port a of a held bank used by the accumulator";
    endif;
    if Targets(stage_d, finish_bank) then
      error "port b of a held bank used by the accumulator";
    endif;
  endif;
  advancing := !isundefined(finish_bank) & !stall;
  clearing := advancing & !isundefined(fetched_cell);

  -- stage c merge, newest write first
  if !isundefined(stage_c.bank) then
    collided := false;
    if Matches(stage_d, stage_c) then
      old := stage_d.word;
    elsif Matches(stage_e, stage_c) then
      old := stage_e.word;
    elsif Matches(stage_f, stage_c) then
      old := stage_f.word;
    elsif Matches(stage_g, stage_c) then
      old := stage_g.word;
    else
      old := read_data;
      collided := !isundefined(read_collided);
    endif;
    result.bank := stage_c.bank;
    result.cell := stage_c.cell;
    if Tracked(stage_c.bank, stage_c.cell) then
      if collided then
        error "merge took a word read while port b wrote it";
      endif;
      if isundefined(old.count) then
        error "merge took the data of another cell";
      endif;
      Accumulate(old, stage_c.elevation);
      result.word := old;
    endif;
  endif;

  -- output register of port a
  read_data := port_data;
  undefine read_collided;
  if !isundefined(port_collided) then
    read_collided := true;
  endif;

  -- A read at the edge where port b writes the same word returns an unknown
  -- word. It is marked here, and the finisher's read below is left undefined,
  -- so that a merge or a finisher check that uses it fails.
  undefine port_data;
  undefine port_collided;
  if !isundefined(stage_a.bank) & Tracked(stage_a.bank, stage_a.cell) then
    if PortWrites(stage_a.bank, stage_a.cell) then
      port_collided := true;
    else
      port_data := ram[stage_a.bank][stage_a.cell];
    endif;
  endif;

  -- finisher, each cell read on port a and its clear loaded into the port b
  -- register an advancing edge later, to be written at the edge after that
  release := false;
  if clearing then
    clear_next := fetched_cell;
    if Tracked(finish_bank, fetched_cell) then
      if !Agrees(fetched_data, reference) then
        error "finisher read differs from the reference";
      endif;
      reference.count := 0;
      reference.sum := 0;
    endif;
    release := fetched_cell = CELL_COUNT - 1;
  endif;
  if advancing then
    undefine fetched_data;
    undefine fetched_cell;
    if finish_cell < CELL_COUNT then
      if Tracked(finish_bank, finish_cell) & !PortWrites(finish_bank, finish_cell) then
        fetched_data := ram[finish_bank][finish_cell];
      endif;
      fetched_cell := finish_cell;
      finish_cell := finish_cell + 1;
    endif;
  endif;

  -- port b writes of the registers loaded at the previous edge
  if !isundefined(stage_e.bank) then
    if Tracked(stage_e.bank, stage_e.cell) then
      ram[stage_e.bank][stage_e.cell] := stage_e.word;
    endif;
  endif;
  if !isundefined(clear_bank) then
    if Tracked(clear_bank, clear_cell) then
      ram[clear_bank][clear_cell].count := 0;
      ram[clear_bank][clear_cell].sum := 0;
    endif;
  endif;
  undefine clear_bank;
  undefine clear_cell;
  if clearing then
    clear_bank := finish_bank;
    clear_cell := clear_next;
  endif;

  -- pipeline registers
  stage_g := stage_f;
  stage_f := stage_e;
  stage_e := stage_d;
  if !isundefined(stage_d.bank) & !Tracked(stage_d.bank, stage_d.cell) then
    undefine stage_e;
  endif;
  stage_d := result;
  stage_c := stage_b;
  stage_b := stage_a;
  undefine stage_a;

  -- release, hand-off and close
  if release then
    bank_state[finish_bank] := OPEN;
    undefine finish_bank;
    undefine finish_cell;
  endif;
  if handoff then
    bank_state[head] := FINISHING;
    finish_bank := head;
    finish_cell := 0;
  endif;
  if close then
    bank_state[oldest] := CLOSED;
    oldest := 1 - oldest;
  endif;
end;

ruleset bank: Bank; cell: Cell do
  startstate "empty grid"
  begin
    tracked_bank := bank;
    tracked_cell := cell;
    reference.count := 0;
    reference.sum := 0;
    undefine ram;
    ram[bank][cell].count := 0;
    ram[bank][cell].sum := 0;
    undefine stage_a;
    undefine stage_b;
    undefine port_data;
    undefine port_collided;
    undefine stage_c;
    undefine read_data;
    undefine read_collided;
    undefine stage_d;
    undefine stage_e;
    undefine stage_f;
    undefine stage_g;
    undefine clear_bank;
    undefine clear_cell;
    for other: Bank do
      bank_state[other] := OPEN;
    endfor;
    oldest := 0;
    undefine finish_bank;
    undefine finish_cell;
    undefine fetched_cell;
    undefine fetched_data;
  end;
end;

-- inputs of one clock: an optional return, a frame close and a finisher stall
ruleset stall: boolean; close: boolean do
  rule "idle"
    (!stall | !isundefined(finish_bank)) & (!close | bank_state[oldest] = OPEN)
  ==>
  begin
    Edge(stall, close);
  end;

  ruleset bank: Bank; cell: Cell; elevation: Elevation do
    rule "return"
      bank_state[bank] = OPEN & (Tracked(bank, cell) | elevation = 1) &
      (bank = tracked_bank | cell = tracked_cell) &
      (!stall | !isundefined(finish_bank)) & (!close | bank_state[oldest] = OPEN)
    ==>
    begin
      Edge(stall, close);
      stage_a.bank := bank;
      stage_a.cell := cell;
      if Tracked(bank, cell) then
        stage_a.elevation := elevation;
        AddToReference(elevation);
      endif;
    end;
  end;
end;

invariant "idle grid equals the reference"
  !isundefined(stage_a.bank) | !isundefined(stage_b.bank) | !isundefined(stage_c.bank) |
  !isundefined(stage_d.bank) | !isundefined(stage_e.bank) | !isundefined(clear_bank) |
  Agrees(ram[tracked_bank][tracked_cell], reference);

liveness "every closed bank is released"
  bank_state[0] = OPEN & bank_state[1] = OPEN;
