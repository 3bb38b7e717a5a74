module gate_tb;

    logic             clk = 1'b0;
    logic             reset = 1'b1;

    logic             event_valid = 1'b0;
    logic             event_ready;
    logic [79:0]      event_data = '0;
    logic             merge_overflow = 1'b0;

    logic             lane_clock_present = 1'b1;
    logic             lane_clock_lost = 1'b0;
    logic             lane_clock_returned = 1'b0;
    logic             lane_in_reset = 1'b0;

    logic             run = 1'b1;
    logic [5:0]       lane_enable = 6'h3F;
    logic [29:0]      frame_period = 30'd16_000_000;
    logic [29:0]      frame_origin = '0;

    logic             commit_request = 1'b0;
    logic [15:0]      commit_frame = '0;
    logic [29:0]      commit_t0 = '0;
    logic [4:0]       commit_spacing_log2 = '0;
    logic [3:0]       commit_count = '0;
    logic             commit_tile = 1'b0;
    logic [9:0]       commit_window_x = '0;
    logic [9:0]       commit_window_y = '0;
    logic             commit_acknowledge;
    logic             commit_accepted;
    logic [1:0]       commit_slot;

    logic             return_valid;
    logic             return_ready = 1'b0;
    logic [29:0]      return_time;
    logic [16:0]      return_depth;
    logic [13:0]      return_tangent_x;
    logic [13:0]      return_tangent_y;
    logic [2:0]       return_lane;
    logic             return_bank;
    logic [1:0]       return_slot;

    logic [2:0][29:0] slot_t0;
    logic [2:0][4:0]  slot_spacing_log2;
    logic [2:0][3:0]  slot_count;

    logic             banks_clear = 1'b0;
    logic [1:0]       bank_busy = 2'b00;
    logic             close_valid;
    logic             close_ready = 1'b1;
    logic [15:0]      close_frame;
    logic [13:0]      close_flags;
    logic             close_table_present;
    logic             close_tile;
    logic [9:0]       close_window_x;
    logic [9:0]       close_window_y;
    logic [31:0]      close_accepted;
    logic [31:0]      close_dropped;

    logic [29:0]      engine_time;
    logic [15:0]      time_offset;
    logic [5:0]       lane_barred;
    logic             lanes_relocking;
    logic [15:0]      last_decided;

    logic             count_late;
    logic             count_out_of_range;
    logic             count_no_table;
    logic             count_bank_held;
    logic             count_barred;
    logic             count_frame_closed;
    logic             count_offset_change;

    frame_gate dut (.*);

    // 75 MHz
    always #6667 clk = !clk;

    int errors = 0;
    int scenarios = 0;

    function automatic logic [1:0] modulo_3(logic [15:0] value);
        return 2'(value % 3);
    endfunction

    // expectations of one scenario
    typedef struct {
        longint index;
        longint frame;
        longint engine_time;
    } accept_t;

    typedef struct {
        longint values [8];
    } close_t;

    accept_t accepts [$];
    close_t  closes [$];
    int      commit_results [$];
    int      commit_last [$];
    longint  counters_expected [7];
    longint  offset_expected;

    // stimulus of one scenario
    typedef struct {
        string  kind;
        bit     scenario;
        longint at;
        longint values [8];
        logic [79:0] word;
    } item_t;

    item_t  items [$];
    longint scenario_end;
    string  scenario_name;

    // returns sent, by index, for the output check
    logic [79:0] sent_returns [longint];
    longint table_t0 [longint];
    longint table_spacing [longint];
    longint table_count [longint];

    // observed
    longint counters_seen [7];
    int     accepts_seen;
    int     closes_seen;
    int     commits_seen;
    time    scenario_start;

    // geometry side takes one return every two clocks
    always @(posedge clk) return_ready <= !return_ready;

    always @(negedge clk) begin
        if (!reset) begin
            counters_seen[0] += longint'(count_late);
            counters_seen[1] += longint'(count_out_of_range);
            counters_seen[2] += longint'(count_no_table);
            counters_seen[3] += longint'(count_bank_held);
            counters_seen[4] += longint'(count_barred);
            counters_seen[5] += longint'(count_frame_closed);
            counters_seen[6] += longint'(count_offset_change);
        end
    end

    // accepted returns in model order
    always @(posedge clk) begin
        if (!reset && return_valid && return_ready) begin
            accept_t want;
            if (accepts.size() == 0) begin
                $display("error: %s: return at %0d accepted with nothing expected", scenario_name, return_time);
                errors++;
            end else begin
                logic [79:0] word;
                want = accepts.pop_front();
                word = sent_returns[want.index];
                accepts_seen++;
                if (return_time != 30'(want.engine_time) || return_depth != word[44:28] ||
                    return_tangent_x != word[27:14] || return_tangent_y != word[13:0] ||
                    return_lane != word[77:75]) begin
                    $display("error: %s: accepted return time %0d depth %0d tangents %0d %0d lane %0d, expected index %0d time %0d event %020x",
                             scenario_name, return_time, return_depth, signed'(return_tangent_x),
                             signed'(return_tangent_y), return_lane, want.index, want.engine_time, word);
                    errors++;
                end
                if (return_bank != 1'(want.frame) || return_slot != modulo_3(16'(want.frame))) begin
                    $display("error: %s: return of frame %0d in bank %0d slot %0d", scenario_name, want.frame,
                             return_bank, return_slot);
                    errors++;
                end
                if (!table_t0.exists(want.frame) || slot_t0[return_slot] != 30'(table_t0[want.frame]) ||
                    slot_spacing_log2[return_slot] != 5'(table_spacing[want.frame]) ||
                    slot_count[return_slot] != 4'(table_count[want.frame])) begin
                    $display("error: %s: slot %0d does not hold the table of frame %0d", scenario_name,
                             return_slot, want.frame);
                    errors++;
                end
            end
        end
    end

    // frame closes, taken at once like the accumulator
    always @(posedge clk) begin
        if (!reset && close_valid && close_ready) begin
            close_t want;
            if (closes.size() == 0) begin
                $display("error: %s: frame %0d closed with nothing expected", scenario_name, close_frame);
                errors++;
            end else begin
                want = closes.pop_front();
                closes_seen++;
                if (close_frame != 16'(want.values[0]) || close_flags != 14'(want.values[1]) ||
                    close_table_present != 1'(want.values[2]) || close_tile != 1'(want.values[3]) ||
                    close_window_x != 10'(want.values[4]) || close_window_y != 10'(want.values[5]) ||
                    close_accepted != 32'(want.values[6]) || close_dropped != 32'(want.values[7])) begin
                    $display("error: %s: close frame %0d flags %h table %0d tile %0d window %0d %0d accepted %0d dropped %0d",
                             scenario_name, close_frame, close_flags, close_table_present, close_tile,
                             close_window_x, close_window_y, close_accepted, close_dropped);
                    $display("       expected frame %0d flags %h table %0d tile %0d window %0d %0d accepted %0d dropped %0d",
                             want.values[0], want.values[1], want.values[2], want.values[3], want.values[4],
                             want.values[5], want.values[6], want.values[7]);
                    errors++;
                end
            end
            bank_busy[close_frame[0]] <= 1'b1;
        end
    end

    // file reading
    task automatic read_vectors(string path);
        int     file;
        string  text;
        string  word;
        longint v [9];
        item_t  item;
        int     fields;
        logic [79:0] hex;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("error: cannot open %s", path);
            errors++;
            return;
        end
        while ($fgets(text, file) != 0) begin
            void'($sscanf(text, "%s", word));
            item.kind = word;
            item.scenario = (word == "scenario");
            item.word = '0;
            for (int n = 0; n < 8; n++) item.values[n] = 0;
            if (word == "scenario" || word == "config") begin
                if (word == "scenario") void'($sscanf(text, "%s %s", word, item.kind));
                if (word == "config") begin
                    void'($sscanf(text, "%s %d %d %d", word, v[0], v[1], v[2]));
                    for (int n = 0; n < 3; n++) item.values[n] = v[n];
                end
                items.push_back(item);
            end else if (word == "event") begin
                fields = $sscanf(text, "%s %d %h %d", word, v[0], hex, v[1]);
                item.at = v[0];
                item.word = hex;
                item.values[0] = v[1];
                items.push_back(item);
            end else if (word == "commit") begin
                fields = $sscanf(text, "%s %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
                item.at = v[0];
                for (int n = 0; n < 7; n++) item.values[n] = v[n + 1];
                items.push_back(item);
            end else if (word == "lane_enable" || word == "release") begin
                fields = $sscanf(text, "%s %d %d", word, v[0], v[1]);
                item.at = v[0];
                item.values[0] = v[1];
                items.push_back(item);
            end else if (word == "lost" || word == "released" || word == "end" || word == "overflow" ||
                         word == "lane_reset" || word == "lane_release") begin
                fields = $sscanf(text, "%s %d", word, v[0]);
                item.at = v[0];
                items.push_back(item);
            end else if (word == "expect_accept" || word == "expect_close" || word == "expect_commit" ||
                         word == "expect_counters" || word == "expect_offset") begin
                fields = $sscanf(text, "%s %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
                for (int n = 0; n < 8; n++) item.values[n] = v[n];
                items.push_back(item);
            end else begin
                $display("error: unparsed line %s", text);
                errors++;
            end
        end
        $fclose(file);
    endtask

    task automatic wait_until(longint at);
        while (longint'($time - scenario_start) < at) @(negedge clk);
    endtask

    // every event sent so far has left the gate's queue and been applied
    task automatic drain();
        do @(negedge clk); while (event_valid || dut.head_valid || dut.tail_valid);
        repeat (3) @(negedge clk);
    endtask

    task automatic start_scenario(string name);
        scenario_name = name;
        reset = 1'b1;
        event_valid = 1'b0;
        commit_request = 1'b0;
        lane_clock_present = 1'b1;
        lane_in_reset = 1'b0;
        banks_clear = 1'b0;
        bank_busy = 2'b00;
        accepts.delete();
        closes.delete();
        commit_results.delete();
        commit_last.delete();
        sent_returns.delete();
        table_t0.delete();
        table_spacing.delete();
        table_count.delete();
        for (int n = 0; n < 7; n++) counters_seen[n] = 0;
        accepts_seen = 0;
        closes_seen = 0;
        commits_seen = 0;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        scenario_start = $time;
    endtask

    task automatic commit(item_t item);
        int accepted;
        drain();
        commit_frame = 16'(item.values[0]);
        commit_t0 = 30'(item.values[1]);
        commit_spacing_log2 = 5'(item.values[2]);
        commit_count = 4'(item.values[3]);
        commit_tile = 1'(item.values[4]);
        commit_window_x = 10'(item.values[5]);
        commit_window_y = 10'(item.values[6]);
        repeat (2) @(negedge clk);
        commit_request = 1'b1;
        while (!commit_acknowledge) @(negedge clk);
        accepted = int'(commit_accepted);
        if (commits_seen >= commit_results.size()) begin
            $display("error: %s: commit with nothing expected", scenario_name);
            errors++;
        end else if (accepted != commit_results[commits_seen] || last_decided != 16'(commit_last[commits_seen])) begin
            $display("error: %s: commit %0d for frame %0d accepted %0d last decided %0d, expected %0d %0d",
                     scenario_name, commits_seen, item.values[0], accepted, last_decided,
                     commit_results[commits_seen], commit_last[commits_seen]);
            errors++;
        end else if (accepted && commit_slot != modulo_3(16'(item.values[0]))) begin
            $display("error: %s: commit for frame %0d into slot %0d", scenario_name, item.values[0], commit_slot);
            errors++;
        end
        if (accepted) begin
            table_t0[item.values[0]] = item.values[1];
            table_spacing[item.values[0]] = item.values[2];
            table_count[item.values[0]] = item.values[3];
        end
        commits_seen++;
        commit_request = 1'b0;
        while (commit_acknowledge) @(negedge clk);
    endtask

    task automatic send_event(item_t item);
        wait_until(item.at);
        if (item.values[0] >= 0) sent_returns[item.values[0]] = item.word;
        event_valid = 1'b1;
        event_data = item.word;
        @(posedge clk);
        while (!event_ready) @(posedge clk);
        @(negedge clk);
        event_valid = 1'b0;
    endtask

    task automatic finish_scenario();
        string names [7] = '{"late", "out of range", "no table", "bank held", "barred", "frames closed", "offset changes"};
        drain();
        repeat (20) @(negedge clk);
        if (accepts.size() != 0) begin
            $display("error: %s: %0d expected returns never accepted", scenario_name, accepts.size());
            errors++;
        end
        if (closes.size() != 0) begin
            $display("error: %s: %0d expected closes never seen", scenario_name, closes.size());
            errors++;
        end
        if (commits_seen != commit_results.size()) begin
            $display("error: %s: %0d commits made, %0d expected", scenario_name, commits_seen, commit_results.size());
            errors++;
        end
        for (int n = 0; n < 7; n++) begin
            if (counters_seen[n] != counters_expected[n]) begin
                $display("error: %s: counter %s %0d, expected %0d", scenario_name, names[n], counters_seen[n],
                         counters_expected[n]);
                errors++;
            end
        end
        if (time_offset != 16'(offset_expected)) begin
            $display("error: %s: offset %0d, expected %0d", scenario_name, time_offset, offset_expected);
            errors++;
        end
        $display("gate %s: %0d returns accepted, %0d frames closed, %0d commits, late %0d, out of range %0d, no table %0d, bank held %0d, barred %0d, offset changes %0d",
                 scenario_name, accepts_seen, closes_seen, commits_seen, counters_seen[0], counters_seen[1],
                 counters_seen[2], counters_seen[3], counters_seen[4], counters_seen[6]);
    endtask

    initial begin
        string path;
        int    position;
        position = 0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("error: no +vectors file given");
            $fatal(1);
        end
        read_vectors(path);

        while (position < items.size()) begin
            item_t item;
            int    stop;
            item = items[position];
            if (!item.scenario) begin
                $display("error: vectors do not start with a scenario");
                errors++;
                break;
            end
            position++;
            stop = position;
            while (stop < items.size() && !items[stop].scenario) stop++;

            start_scenario(item.kind);
            for (int n = position; n < stop; n++) begin
                item_t e;
                accept_t a;
                close_t c;
                e = items[n];
                if (e.kind == "expect_accept") begin
                    a.index = e.values[0];
                    a.frame = e.values[1];
                    a.engine_time = e.values[2];
                    accepts.push_back(a);
                end else if (e.kind == "expect_close") begin
                    c.values = e.values;
                    closes.push_back(c);
                end else if (e.kind == "expect_commit") begin
                    commit_results.push_back(int'(e.values[0]));
                    commit_last.push_back(int'(e.values[1]));
                end else if (e.kind == "expect_counters") begin
                    for (int k = 0; k < 7; k++) counters_expected[k] = e.values[k];
                end else if (e.kind == "expect_offset") begin
                    offset_expected = e.values[0];
                end
            end
            scenarios++;
            $display("gate %s: items %0d to %0d, %0d accepts, %0d closes, %0d commits expected", item.kind, position, stop, accepts.size(),
                     closes.size(), commit_results.size());

            // the bank clear after reset takes a while
            fork
                begin
                    repeat (200) @(negedge clk);
                    banks_clear = 1'b1;
                end
            join_none

            while (position < stop) begin
                item = items[position];
                position++;
                if (item.kind == "config") begin
                    frame_period = 30'(item.values[0]);
                    frame_origin = 30'(item.values[1]);
                    lane_enable = 6'(item.values[2]);
                end else if (item.kind == "event") begin
                    send_event(item);
                end else if (item.kind == "commit") begin
                    if (item.at > 0) wait_until(item.at);
                    commit(item);
                end else if (item.kind == "lane_enable") begin
                    wait_until(item.at);
                    drain();
                    lane_enable = 6'(item.values[0]);
                end else if (item.kind == "lost") begin
                    wait_until(item.at);
                    drain();
                    lane_clock_present = 1'b0;
                    lane_clock_lost = 1'b1;
                    @(negedge clk);
                    lane_clock_lost = 1'b0;
                end else if (item.kind == "released") begin
                    wait_until(item.at);
                    drain();
                    lane_clock_present = 1'b1;
                    lane_clock_returned = 1'b1;
                    @(negedge clk);
                    lane_clock_returned = 1'b0;
                end else if (item.kind == "release") begin
                    wait_until(item.at);
                    drain();
                    bank_busy[item.values[0]] = 1'b0;
                end else if (item.kind == "lane_reset") begin
                    wait_until(item.at);
                    drain();
                    lane_in_reset = 1'b1;
                end else if (item.kind == "lane_release") begin
                    wait_until(item.at);
                    drain();
                    lane_in_reset = 1'b0;
                end else if (item.kind == "overflow") begin
                    wait_until(item.at);
                    drain();
                    merge_overflow = 1'b1;
                    @(negedge clk);
                    merge_overflow = 1'b0;
                end else if (item.kind == "end") begin
                    wait_until(item.at);
                end
            end
            finish_scenario();
        end

        if (scenarios < 7) begin
            $display("error: only %0d scenarios ran", scenarios);
            errors++;
        end
        if (errors != 0) begin
            $display("FAIL: gate, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: gate");
        $finish;
    end

endmodule
