from dataclasses import dataclass


@dataclass(frozen=True)
class Mutation:
    name: str
    model: str
    original: str
    replacement: str
    expected: str
    banks_only: bool = False


MUTATIONS = [
    # sram ports
    Mutation(
        "host_not_first", "memory_order",
        "return Grantable(pick) & (pick = HOST | !Grantable(HOST));",
        "return Grantable(pick);",
        'invariant "host waits less than one burst" failed'),
    Mutation(
        "read_without_return_room", "memory_order",
        "return Outstanding() + queue[client][0].length <= RETURN_DEPTH;",
        "return true;",
        "return fifo overflow"),
    Mutation(
        "return_room_off_by_one", "memory_order",
        "return Outstanding() + queue[client][0].length <= RETURN_DEPTH;",
        "return Outstanding() + queue[client][0].length < RETURN_DEPTH;",
        'invariant "waiting request is granted once the host takes its data" failed'),
    Mutation(
        "lock_from_fix_running_level", "memory_order",
        "return !isundefined(lock) & lock = address;",
        "return !isundefined(fix_slot) & fix_slot = address;",
        "tile changed under a running fix"),
    Mutation(
        "write_data_one_clock_early", "memory_order",
        "if !isundefined(bus[1].client) & bus[1].operation = WRITE then\n"
        "    memory[bus[1].address] := bus[1].data;",
        "if !isundefined(bus[0].client) & bus[0].operation = WRITE then\n"
        "    memory[bus[0].address] := bus[0].data;",
        "read data differ from grant order"),
    Mutation(
        "write_enable_never_asserted", "memory_order",
        "    memory[bus[1].address] := bus[1].data;\n",
        "",
        'invariant "idle sram holds the granted writes" failed'),
    Mutation(
        "burst_address_not_advanced", "memory_order",
        "burst.address := (address + 1) % WordCount();",
        "burst.address := address;",
        "read data returned out of request order"),
    Mutation(
        "strip_data_routed_to_host", "memory_order",
        "capture.client := bus[1].client;",
        "capture.client := HOST;",
        "read data for a client with no read outstanding"),
    Mutation(
        "refusal_not_recorded", "memory_order",
        "      sticky := true;\n      unreported := true;",
        "      unreported := true;",
        'invariant "refused write reaches the status byte" failed'),
    Mutation(
        "status_clear_drops_late_refusal", "memory_order",
        "  if !refused_late then\n    sticky := false;",
        "  if true then\n    sticky := false;",
        'invariant "refused write reaches the status byte" failed'),

    # grid bank hand-off
    Mutation(
        "handoff_ignores_pipeline", "memory_order",
        "bank_phase[bank] = CLOSED & !PipeHolds(bank) then",
        "bank_phase[bank] = CLOSED then",
        "finisher saw other returns than its frame's",
        banks_only=True),
    Mutation(
        "handoff_ignores_write_stage", "memory_order",
        "return exists stage: PipeStage do",
        "return exists stage: 0..1 do",
        "accumulator wrote a bank the finisher holds",
        banks_only=True),
    Mutation(
        "handoff_waits_for_other_bank", "memory_order",
        "bank_phase[bank] = CLOSED & !PipeHolds(bank) then",
        "bank_phase[bank] = CLOSED & !PipeHolds(bank) & bank_phase[1 - bank] = WRITING then",
        "deadlock",
        banks_only=True),
    Mutation(
        "release_keeps_bank_closed", "memory_order",
        "  else\n    bank_phase[bank] := WRITING;\n  endif;\n  next_finish := 1 - bank;",
        "  else\n    bank_phase[bank] := CLOSED;\n  endif;\n  next_finish := 1 - bank;",
        'liveness property "banks return to writing" violated',
        banks_only=True),
    Mutation(
        "held_bank_not_dropped", "memory_order",
        "accept := bank_phase[bank] = WRITING;",
        "accept := true;",
        "return accepted into a bank that holds another frame",
        banks_only=True),
    Mutation(
        "finisher_takes_any_closed_bank", "memory_order",
        "isundefined(finish_bank) & bank = next_finish &",
        "isundefined(finish_bank) &",
        "frames finished out of close order",
        banks_only=True),
    Mutation(
        "no_clear_after_reset", "memory_order",
        "    oldest := frame;\n    StartClear();",
        "    oldest := frame;\n    OpenFrames();",
        'invariant "bank holds exactly its frame\'s accepted returns" failed',
        banks_only=True),
    Mutation(
        "deferred_close_lost", "memory_order",
        "  if deferred[bank] then\n    bank_phase[bank] := CLOSED;",
        "  if false then\n    bank_phase[bank] := CLOSED;",
        "return accepted into a bank that holds another frame",
        banks_only=True),
    Mutation(
        "finisher_does_not_clear", "memory_order",
        "    cells[bank][cell] := 0;\n    accepted[bank][cell] := 0;",
        "    accepted[bank][cell] := 0;",
        'invariant "bank holds exactly its frame\'s accepted returns" failed',
        banks_only=True),

    # accumulator pipeline
    Mutation(
        "no_d_bypass", "accumulator_pipeline",
        "if Matches(stage_d, stage_c) then",
        "if false then",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "no_e_bypass", "accumulator_pipeline",
        "elsif Matches(stage_e, stage_c) then",
        "elsif false then",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "no_f_bypass", "accumulator_pipeline",
        "elsif Matches(stage_f, stage_c) then",
        "elsif false then",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "no_g_bypass", "accumulator_pipeline",
        "elsif Matches(stage_g, stage_c) then",
        "elsif false then",
        "merge took a word read while port b wrote it"),
    Mutation(
        "e_before_d", "accumulator_pipeline",
        "    if Matches(stage_d, stage_c) then\n      old := stage_d.word;\n"
        "    elsif Matches(stage_e, stage_c) then\n      old := stage_e.word;",
        "    if Matches(stage_e, stage_c) then\n      old := stage_e.word;\n"
        "    elsif Matches(stage_d, stage_c) then\n      old := stage_d.word;",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "f_before_e", "accumulator_pipeline",
        "    elsif Matches(stage_e, stage_c) then\n      old := stage_e.word;\n"
        "    elsif Matches(stage_f, stage_c) then\n      old := stage_f.word;",
        "    elsif Matches(stage_f, stage_c) then\n      old := stage_f.word;\n"
        "    elsif Matches(stage_e, stage_c) then\n      old := stage_e.word;",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "g_before_f", "accumulator_pipeline",
        "    elsif Matches(stage_f, stage_c) then\n      old := stage_f.word;\n"
        "    elsif Matches(stage_g, stage_c) then\n      old := stage_g.word;",
        "    elsif Matches(stage_g, stage_c) then\n      old := stage_g.word;\n"
        "    elsif Matches(stage_f, stage_c) then\n      old := stage_f.word;",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "bank_not_compared", "accumulator_pipeline",
        "write.bank = item.bank & write.cell = item.cell;",
        "write.cell = item.cell;",
        "merge took the data of another cell"),
    Mutation(
        "saturation_stored_as_empty", "accumulator_pipeline",
        "    word.count := 0;\n    word.sum := SUM_ONES;",
        "    word.count := 0;\n    word.sum := 0;",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "handoff_ignores_stage_b", "accumulator_pipeline",
        "!Holds(stage_a, head) & !Holds(stage_b, head) & !Holds(stage_c, head) &",
        "!Holds(stage_a, head) & !Holds(stage_c, head) &",
        "port b of a held bank used by the accumulator"),
    Mutation(
        "handoff_ignores_stage_c", "accumulator_pipeline",
        "!Holds(stage_a, head) & !Holds(stage_b, head) & !Holds(stage_c, head) &",
        "!Holds(stage_a, head) & !Holds(stage_b, head) &",
        "port b of a held bank used by the accumulator"),
    Mutation(
        "handoff_ignores_stage_d", "accumulator_pipeline",
        "!Holds(stage_c, head) &\n             !Targets(stage_d, head);",
        "!Holds(stage_c, head);",
        "finisher read differs from the reference"),
    Mutation(
        "return_accepted_for_held_bank", "accumulator_pipeline",
        "      bank_state[bank] = OPEN & (Tracked(bank, cell) | elevation = 1) &\n",
        "      bank_state[bank] != CLOSED & (Tracked(bank, cell) | elevation = 1) &\n",
        "port a of a held bank used by the accumulator"),
    Mutation(
        "finisher_clears_read_address", "accumulator_pipeline",
        "    clear_next := fetched_cell;",
        "    clear_next := finish_cell % CELL_COUNT;",
        'invariant "idle grid equals the reference" failed'),
    Mutation(
        "bank_never_released", "accumulator_pipeline",
        "    bank_state[finish_bank] := OPEN;",
        "    bank_state[finish_bank] := CLOSED;",
        'liveness property "every closed bank is released" violated'),
]
