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

-- data are kept for the one cell that the start state picks, and every other
-- cell carries its address only
var
  tracked_bank: Bank;
  tracked_cell: Cell;
  reference: Total;

  ram: array [Bank] of array [Cell] of Word;
  stage_a: LidarReturn;
  stage_b: LidarReturn;
  read_data: Word;
  stage_c: Write;
  stage_d: Write;

  bank_state: array [Bank] of BankState;
  oldest: Bank;
  finish_bank: Bank;
  finish_cell: Cell;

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

function Matches(write: Write; item: LidarReturn): boolean;
begin
  return !isundefined(write.bank) & write.bank = item.bank & write.cell = item.cell;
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
  old: Word;
  result: Write;
  handoff: array [Bank] of boolean;
  finishing: boolean;
  finished: Word;
begin
  -- hand-off decision on the registered state
  for bank: Bank do
    handoff[bank] := bank_state[bank] = CLOSED & !Holds(stage_a, bank) & !Holds(stage_b, bank);
  endfor;

  -- stage b merge, newest write first
  if !isundefined(stage_b.bank) then
    if Matches(stage_c, stage_b) then
      old := stage_c.word;
    elsif Matches(stage_d, stage_b) then
      old := stage_d.word;
    else
      old := read_data;
    endif;
    result.bank := stage_b.bank;
    result.cell := stage_b.cell;
    if Tracked(stage_b.bank, stage_b.cell) then
      if isundefined(old.count) then
        error "merge took the data of another cell";
      endif;
      Accumulate(old, stage_b.elevation);
      result.word := old;
    endif;
  endif;

  -- port a samples stage a and returns the word as it was before this edge
  if !isundefined(stage_a.bank) then
    read_data := ram[stage_a.bank][stage_a.cell];
  else
    undefine read_data;
  endif;

  -- finisher reads and clears one cell per clock on both ports of its bank
  finishing := !isundefined(finish_bank) & !stall;
  if finishing then
    if Holds(stage_a, finish_bank) then
      error "port a of a held bank used by the accumulator";
    endif;
    if !isundefined(stage_c.bank) & stage_c.bank = finish_bank then
      error "port b of a held bank used by the accumulator";
    endif;
    if Tracked(finish_bank, finish_cell) then
      finished := ram[finish_bank][finish_cell];
      ram[finish_bank][finish_cell].count := 0;
      ram[finish_bank][finish_cell].sum := 0;
      if !Agrees(finished, reference) then
        error "finisher read differs from the reference";
      endif;
      reference.count := 0;
      reference.sum := 0;
    endif;
  endif;

  -- port b write of stage c
  if !isundefined(stage_c.bank) then
    if Tracked(stage_c.bank, stage_c.cell) then
      ram[stage_c.bank][stage_c.cell] := stage_c.word;
    endif;
  endif;

  -- pipeline registers
  stage_d := stage_c;
  stage_c := result;
  stage_b := stage_a;
  undefine stage_a;

  -- bank release, hand-off and close
  if finishing then
    if finish_cell = CELL_COUNT - 1 then
      bank_state[finish_bank] := OPEN;
      undefine finish_bank;
      undefine finish_cell;
    else
      finish_cell := finish_cell + 1;
    endif;
  endif;
  for bank: Bank do
    if isundefined(finish_bank) & handoff[bank] then
      bank_state[bank] := FINISHING;
      finish_bank := bank;
      finish_cell := 0;
    endif;
  endfor;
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
    undefine read_data;
    undefine stage_c;
    undefine stage_d;
    for other: Bank do
      bank_state[other] := OPEN;
    endfor;
    oldest := 0;
    undefine finish_bank;
    undefine finish_cell;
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
      bank_state[bank] = OPEN &
      (!stall | !isundefined(finish_bank)) & (!close | bank_state[oldest] = OPEN)
    ==>
    begin
      Edge(stall, close);
      stage_a.bank := bank;
      stage_a.cell := cell;
      stage_a.elevation := elevation;
      if Tracked(bank, cell) then
        AddToReference(elevation);
      endif;
    end;
  end;
end;

invariant "idle grid equals the reference"
  !isundefined(stage_a.bank) | !isundefined(stage_b.bank) | !isundefined(stage_c.bank) |
  Agrees(ram[tracked_bank][tracked_cell], reference);

liveness "every closed bank is released"
  bank_state[0] = OPEN & bank_state[1] = OPEN;
