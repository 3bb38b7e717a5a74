-- grid accumulator read-modify-write pipeline, one rule per acc clock edge
--
-- Widths are narrowed so that saturation is reached: the count has 2 bits
-- instead of 12 and the elevation 2 bits instead of 16, and the sum keeps
-- their total width (4 bits instead of 28), so all ones is never a real sum.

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

  -- exact total of the returns to one cell, COUNT_MAX + 1 meaning saturated
  Total: record
    count: 0..COUNT_MAX+1;
    sum: 0..TOTAL_SUM_MAX;
  end;

  BankState: enum { OPEN, CLOSED, FINISHING };

var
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

  reference: array [Bank] of array [Cell] of Total;

function Accumulate(old: Word; elevation: Elevation): Word;
var result: Word;
begin
  if old.count = 0 & old.sum = SUM_ONES then
    result := old;
  elsif old.count = COUNT_MAX then
    result.count := 0;
    result.sum := SUM_ONES;
  else
    result.count := old.count + 1;
    result.sum := old.sum + elevation;
  endif;
  return result;
end;

function Agrees(word: Word; total: Total): boolean;
begin
  if total.count > COUNT_MAX then
    return word.count = 0 & word.sum = SUM_ONES;
  else
    return word.count = total.count & word.sum = total.sum;
  endif;
end;

function Matches(write: Write; item: LidarReturn): boolean;
begin
  return !isundefined(write.bank) & write.bank = item.bank & write.cell = item.cell;
end;

function Holds(item: LidarReturn; bank: Bank): boolean;
begin
  return !isundefined(item.bank) & item.bank = bank;
end;

procedure ClearWord(var word: Word);
begin
  word.count := 0;
  word.sum := 0;
end;

procedure ClearTotal(var total: Total);
begin
  total.count := 0;
  total.sum := 0;
end;

procedure AddReturn(var total: Total; elevation: Elevation);
begin
  if total.count = COUNT_MAX then
    total.count := COUNT_MAX + 1;
    undefine total.sum;
  elsif total.count < COUNT_MAX then
    total.count := total.count + 1;
    total.sum := total.sum + elevation;
  endif;
end;

procedure Edge(stall: boolean; close: boolean);
var
  old: Word;
  result: Write;
  before: array [Bank] of array [Cell] of Word;
  finishing: boolean;
  handoff: array [Bank] of boolean;
begin
  -- hand-off once no return of the bank is left ahead of stage c
  for bank: Bank do
    handoff[bank] := bank_state[bank] = CLOSED & !Holds(stage_a, bank) & !Holds(stage_b, bank);
  endfor;

  -- stage b, merge with writes still in flight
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
    result.word := Accumulate(old, stage_b.elevation);
  endif;

  -- port b write
  before := ram;
  if !isundefined(stage_c.bank) then
    if bank_state[stage_c.bank] = FINISHING then
      error "accumulator write to a bank the finisher holds";
    endif;
    ram[stage_c.bank][stage_c.cell] := stage_c.word;
  endif;

  -- finisher, one cell per clock on both ports of the closed bank
  finishing := !isundefined(finish_cell) & !stall;
  if finishing then
    if !isundefined(stage_c.bank) & stage_c.bank = finish_bank then
      error "two writers on port b";
    endif;
    if Holds(stage_a, finish_bank) then
      error "two readers on port a";
    endif;
    if !Agrees(before[finish_bank][finish_cell], reference[finish_bank][finish_cell]) then
      error "finisher read differs from the reference";
    endif;
    ClearWord(ram[finish_bank][finish_cell]);
    ClearTotal(reference[finish_bank][finish_cell]);
  endif;

  -- port a read, old data when port b writes the same word this edge
  if !isundefined(stage_a.bank) then
    read_data := before[stage_a.bank][stage_a.cell];
  else
    undefine read_data;
  endif;

  -- pipeline registers
  stage_d := stage_c;
  stage_c := result;
  stage_b := stage_a;
  undefine stage_a;

  -- bank hand-off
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
    if isundefined(finish_cell) & handoff[bank] then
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

startstate "empty grid"
begin
  for bank: Bank do
    for cell: Cell do
      ClearWord(ram[bank][cell]);
      ClearTotal(reference[bank][cell]);
    endfor;
    bank_state[bank] := OPEN;
  endfor;
  oldest := 0;
  undefine stage_a;
  undefine stage_b;
  undefine read_data;
  undefine stage_c;
  undefine stage_d;
  undefine finish_bank;
  undefine finish_cell;
end;

ruleset stall: boolean; close: boolean do
  rule "no return"
    (!stall | !isundefined(finish_cell)) & (!close | bank_state[oldest] = OPEN)
  ==>
  begin
    Edge(stall, close);
  end;

  ruleset bank: Bank; cell: Cell; elevation: Elevation do
    rule "return"
      bank_state[bank] = OPEN &
      (!stall | !isundefined(finish_cell)) & (!close | bank_state[oldest] = OPEN)
    ==>
    begin
      Edge(stall, close);
      stage_a.bank := bank;
      stage_a.cell := cell;
      stage_a.elevation := elevation;
      AddReturn(reference[bank][cell], elevation);
    end;
  end;
end;

invariant "idle grid equals the reference"
  (!isundefined(stage_a.bank) | !isundefined(stage_b.bank) | !isundefined(stage_c.bank)) |
  forall bank: Bank do forall cell: Cell do
    Agrees(ram[bank][cell], reference[bank][cell])
  end end;

liveness "every closed bank is released"
  bank_state[0] = OPEN & bank_state[1] = OPEN;
