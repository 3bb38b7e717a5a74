module geometry_tb;

    logic             clk = 1'b0;
    logic             reset = 1'b1;

    logic             return_valid = 1'b0;
    logic             return_ready;
    logic [29:0]      return_time = '0;
    logic [16:0]      return_depth = '0;
    logic [13:0]      return_tangent_x = '0;
    logic [13:0]      return_tangent_y = '0;
    logic [2:0]       return_lane = '0;
    logic             return_bank = 1'b0;
    logic [1:0]       return_slot = '0;

    logic [2:0][29:0] slot_t0 = '0;
    logic [2:0][4:0]  slot_spacing_log2 = '0;
    logic [2:0][3:0]  slot_count = '0;

    logic             pose_read_enable;
    logic [4:0]       pose_read_address;
    logic [257:0]     pose_read_data = '0;

    logic             write_valid;
    logic             write_bank;
    logic [13:0]      write_cell;
    logic [15:0]      write_elevation;
    logic [1:0]       busy;
    logic [5:0]       count_accepted;
    logic             count_no_return;
    logic             count_outside_table;
    logic             count_outside_grid;
    logic             drop_bank;

    return_geometry dut (.*);

    always #5 clk = !clk;

    // pose table memory, one registered read
    logic [257:0] pose_memory [32];

    always_ff @(posedge clk) begin
        if (pose_read_enable) pose_read_data <= pose_memory[pose_read_address];
    end

    // reference transform
    localparam int WRITE = 0;
    localparam int NO_RETURN = 1;
    localparam int OUTSIDE_TABLE = 2;
    localparam int OUTSIDE_GRID = 3;

    typedef struct {
        int          outcome;
        logic        bank;
        logic [2:0]  lane;
        logic [13:0] cell_index;
        logic [15:0] elevation;
    } result_t;

    function automatic longint floor_shift(longint value, int shift);
        return value >>> shift;
    endfunction

    // round to nearest, a tie to the even neighbour
    function automatic longint round_shift(longint value, int shift);
        longint quotient = value >>> shift;
        longint remainder = value - (quotient <<< shift);
        longint half = 64'sd1 <<< (shift - 1);
        if (remainder > half || (remainder == half && quotient[0])) quotient++;
        return quotient;
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint high = (64'sd1 <<< (bits - 1)) - 1;
        longint low = -(64'sd1 <<< (bits - 1));
        if (value > high) return high;
        if (value < low) return low;
        return value;
    endfunction

    function automatic longint entry_of(logic [257:0] sample, int entry);
        if (entry < 9) return longint'(signed'(sample[96 + 18*entry +: 18]));
        return longint'(signed'(sample[32*(entry-9) +: 32]));
    endfunction

    function automatic result_t reference(logic [29:0] time_value, logic [16:0] depth,
                                          logic [13:0] tangent_x, logic [13:0] tangent_y,
                                          logic bank, logic [1:0] slot);
        result_t result;
        longint t0 = longint'(slot_t0[slot]);
        longint spacing = longint'(slot_spacing_log2[slot]);
        longint count = longint'(slot_count[slot]);
        longint offset;
        longint sample;
        longint fraction;
        longint alpha;
        longint interpolated [12];
        longint turned [3];
        longint position [3];
        result.bank = bank;
        result.cell_index = '0;
        result.elevation = '0;

        offset = longint'(time_value) - t0;
        offset = offset & 64'h3FFF_FFFF;
        if (offset >= 64'sh2000_0000) offset = offset - 64'sh4000_0000;

        if (depth == 17'd0) begin
            result.outcome = NO_RETURN;
            return result;
        end
        if (count < 2 || count > 8 || spacing < 14 || spacing > 24 ||
            offset < 0 || offset >= (count - 1) * (64'sd1 <<< spacing)) begin
            result.outcome = OUTSIDE_TABLE;
            return result;
        end

        sample = offset >>> spacing;
        fraction = offset & ((64'sd1 <<< spacing) - 1);
        if (spacing <= 16) alpha = fraction <<< (16 - spacing);
        else               alpha = round_shift(fraction, int'(spacing) - 16);
        for (int e = 0; e < 12; e++) begin
            longint low = entry_of(pose_memory[{slot, 3'(sample)}], e);
            longint high = entry_of(pose_memory[{slot, 3'(sample + 1)}], e);
            longint delta = saturate(high - low, 18);
            interpolated[e] = low + round_shift(alpha * delta, 16);
        end
        // direction turned and rounded once, then scaled by the depth exactly
        for (int k = 0; k < 3; k++) begin
            turned[k] = saturate(round_shift(interpolated[3*k] * longint'(signed'(tangent_x)) +
                                             interpolated[3*k + 1] * longint'(signed'(tangent_y)) +
                                             (interpolated[3*k + 2] <<< 13), 13), 18);
            position[k] = (interpolated[9 + k] <<< 16) + longint'(depth) * turned[k];
        end

        if (floor_shift(position[0], 21) < 0 || floor_shift(position[0], 21) > 127 ||
            floor_shift(position[1], 21) < 0 || floor_shift(position[1], 21) > 127 ||
            round_shift(position[2], 16) < 0 || round_shift(position[2], 16) > 65535) begin
            result.outcome = OUTSIDE_GRID;
            return result;
        end
        result.outcome = WRITE;
        result.cell_index = 14'(floor_shift(position[1], 21) * 128 + floor_shift(position[0], 21));
        result.elevation = 16'(round_shift(position[2], 16));
        return result;
    endfunction

    // table generation
    function automatic logic [17:0] random_18(int magnitude);
        return 18'($urandom_range(0, 2 * magnitude) - magnitude);
    endfunction

    task automatic fill_slot(int slot, bit wild);
        slot_t0[slot] = 30'($urandom);
        slot_spacing_log2[slot] = 5'($urandom_range(14, 24));
        slot_count[slot] = 4'($urandom_range(2, 8));
        for (int i = 0; i < 8; i++) begin
            logic [257:0] sample = '0;
            for (int e = 0; e < 9; e++) begin
                sample[96 + 18*e +: 18] = wild ? 18'($urandom) : random_18(65536);
            end
            if (wild) begin
                sample[95:0] = {$urandom, $urandom, $urandom};
            end else begin
                sample[31:0] = 32'($urandom_range(0, 4095));
                sample[63:32] = 32'($urandom_range(0, 4095));
                sample[95:64] = 32'($urandom_range(0, 65535));
            end
            pose_memory[{2'(slot), 3'(i)}] = sample;
        end
    endtask

    // stimulus and scoreboard
    result_t expected [$];
    int      errors = 0;
    int      checked = 0;
    int      outcomes [4] = '{0, 0, 0, 0};

    int vector_mismatches = 0;
    int given_results = 0;

    task automatic send(logic [29:0] time_value, logic [16:0] depth, logic [13:0] tangent_x,
                        logic [13:0] tangent_y, logic bank, logic [1:0] slot, int vector_outcome = -1,
                        logic [13:0] vector_cell = '0, logic [15:0] vector_elevation = '0, int vector_lane = -1);
        return_valid = 1'b1;
        return_time = time_value;
        return_depth = depth;
        return_tangent_x = tangent_x;
        return_tangent_y = tangent_y;
        return_bank = bank;
        return_slot = slot;
        return_lane = (vector_lane >= 0) ? 3'(vector_lane) : 3'($urandom_range(0, 5));
        while (!return_ready) @(negedge clk);
        expected.push_back(reference(time_value, depth, tangent_x, tangent_y, bank, slot));
        expected[$].lane = return_lane;
        if (vector_outcome >= 0) begin
            given_results++;
            if (expected[$].outcome != vector_outcome ||
                (vector_outcome == WRITE && (expected[$].cell_index != vector_cell ||
                                             expected[$].elevation != vector_elevation))) begin
                $display("error: testbench reference and given result differ at time %0d depth %0d tangents %0d %0d, %0d %0d %0d against %0d %0d %0d",
                         time_value, depth, signed'(tangent_x), signed'(tangent_y), expected[$].outcome,
                         expected[$].cell_index, expected[$].elevation, vector_outcome, vector_cell, vector_elevation);
                vector_mismatches++;
            end
            expected[$].outcome = vector_outcome;
            expected[$].cell_index = vector_cell;
            expected[$].elevation = vector_elevation;
        end
        @(negedge clk);
        return_valid = 1'b0;
    endtask

    task automatic send_random(bit inside_table);
        logic [1:0]  slot = 2'($urandom_range(0, 2));
        logic [29:0] time_value;
        longint      span = longint'(slot_count[slot] - 1) <<< slot_spacing_log2[slot];
        if (inside_table) time_value = 30'(longint'(slot_t0[slot]) + longint'($urandom_range(0, 32'(span - 1))));
        else              time_value = 30'($urandom);
        send(time_value, ($urandom_range(0, 30) == 0) ? 17'd0 :
                         ($urandom_range(0, 3) == 0) ? 17'($urandom) : 17'($urandom_range(0, 8000)),
             14'($urandom), 14'($urandom), 1'($urandom), slot);
    endtask

    // outputs are sampled between edges
    always @(negedge clk) begin
        int drops;
        drops = int'(count_no_return) + int'(count_outside_table) + int'(count_outside_grid);
        if (!reset && !write_valid && count_accepted != 6'd0) begin
            $display("error: lane pulses %b without a grid write", count_accepted);
            errors++;
        end
        if (!reset && (write_valid || drops != 0)) begin
            result_t want;
            int      outcome;
            outcome = write_valid ? WRITE : count_no_return ? NO_RETURN : count_outside_table ? OUTSIDE_TABLE : OUTSIDE_GRID;
            if (int'(write_valid) + drops != 1) begin
                $display("error: %0d results in one clock", int'(write_valid) + drops);
                errors++;
            end
            if (expected.size() == 0) begin
                $display("error: result with nothing expected");
                errors++;
            end else begin
                want = expected.pop_front();
                checked++;
                outcomes[outcome]++;
                if (outcome != want.outcome) begin
                    $display("error: return %0d outcome %0d, expected %0d", checked, outcome, want.outcome);
                    errors++;
                end else if (outcome == WRITE && (write_bank != want.bank || write_cell != want.cell_index ||
                                                  write_elevation != want.elevation)) begin
                    $display("error: return %0d wrote bank %0d cell %0d elevation %0d, expected %0d %0d %0d",
                             checked, write_bank, write_cell, write_elevation, want.bank, want.cell_index, want.elevation);
                    errors++;
                end else if (outcome != WRITE && drop_bank != want.bank) begin
                    $display("error: return %0d dropped with bank %0d", checked, drop_bank);
                    errors++;
                end
                if (count_accepted != (write_valid ? 6'(1) << want.lane : 6'd0)) begin
                    $display("error: return %0d lane pulses %b, lane %0d", checked, count_accepted, want.lane);
                    errors++;
                end
                if (write_valid && !busy[write_bank]) begin
                    $display("error: write to bank %0d while busy is low", write_bank);
                    errors++;
                end
            end
        end
    end

    // directed tables: saturated differences and the edges of the grid
    task automatic directed_tables();
        logic [257:0] sample;
        slot_t0[0] = 30'h3FFF_F000;
        slot_spacing_log2[0] = 5'd14;
        slot_count[0] = 4'd8;
        for (int i = 0; i < 8; i++) begin
            sample = '0;
            for (int e = 0; e < 9; e++) sample[96 + 18*e +: 18] = (i % 2 == 0) ? 18'h1FFFF : 18'h20000;
            sample[31:0] = (i % 2 == 0) ? 32'h7FFF_FFFF : 32'h8000_0000;
            sample[63:32] = (i % 2 == 0) ? 32'd0 : 32'd4095;
            sample[95:64] = (i % 2 == 0) ? 32'd65535 : 32'd0;
            pose_memory[{2'd0, 3'(i)}] = sample;
        end
        slot_t0[1] = 30'd1000;
        slot_spacing_log2[1] = 5'd24;
        slot_count[1] = 4'd2;
        for (int i = 0; i < 8; i++) begin
            sample = '0;
            sample[96 +: 18] = 18'h10000;
            sample[96 + 18*4 +: 18] = 18'h10000;
            sample[96 + 18*8 +: 18] = 18'h10000;
            sample[31:0] = 32'd4064;
            sample[63:32] = 32'd0;
            sample[95:64] = 32'd65500;
            pose_memory[{2'd1, 3'(i)}] = sample;
        end
        // differences one past the 18-bit range in both directions
        slot_t0[2] = 30'h100;
        slot_spacing_log2[2] = 5'd14;
        slot_count[2] = 4'd3;
        for (int i = 0; i < 8; i++) begin
            sample = '0;
            for (int e = 0; e < 9; e++) begin
                if (i == 1) sample[96 + 18*e +: 18] = (e % 2 == 0) ? 18'h1FFFF : 18'h20000;
                else        sample[96 + 18*e +: 18] = (e % 2 == 0) ? 18'h3FFFF : 18'h00000;
            end
            sample[31:0] = (i == 1) ? 32'd131072 + 32'd2000 : 32'd2000;
            sample[63:32] = (i == 1) ? 32'd2000 - 32'd131073 : 32'd2000;
            sample[95:64] = (i == 1) ? 32'd30000 + 32'd131071 : 32'd30000;
            pose_memory[{2'd2, 3'(i)}] = sample;
        end
    endtask

    // vectors with the expected results of make_vectors.py, one item per line
    int vector_returns = 0;

    task automatic run_vectors(string path);
        int    file;
        string text;
        string word;
        longint values [10];
        logic [257:0] wide;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("error: cannot open %s", path);
            errors++;
            return;
        end
        while ($fgets(text, file) != 0) begin
            void'($sscanf(text, "%s", word));
            if (word == "slot") begin
                void'($sscanf(text, "%s %d %d %d %d", word, values[0], values[1], values[2], values[3]));
                slot_t0[values[0]] = 30'(values[1]);
                slot_spacing_log2[values[0]] = 5'(values[2]);
                slot_count[values[0]] = 4'(values[3]);
            end else if (word == "sample") begin
                void'($sscanf(text, "%s %d %d %h", word, values[0], values[1], wide));
                pose_memory[{2'(values[0]), 3'(values[1])}] = wide;
            end else if (word == "return") begin
                if ($sscanf(text, "%s %d %d %d %d %d %d %d %d %d %d", word, values[0], values[1], values[2],
                            values[3], values[4], values[5], values[6], values[7], values[8], values[9]) != 11) begin
                    $display("error: unparsed line %s", text);
                    errors++;
                end
                send(30'(values[0]), 17'(values[1]), 14'(values[2]), 14'(values[3]), 1'(values[4]), 2'(values[5]),
                     int'(values[7]), 14'(values[8]), 16'(values[9]), int'(values[6]));
                vector_returns++;
            end else if (word == "sync") begin
                repeat (30) @(negedge clk);
            end else begin
                $display("error: unparsed line %s", text);
                errors++;
            end
        end
        $fclose(file);
    endtask

    initial begin
        string vectors;
        directed_tables();

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (3) @(negedge clk);

        // table edges: first tick, last tick, one past, before t0
        send(30'h3FFF_F000, 17'd100, 14'd0, 14'd0, 1'b0, 2'd0, OUTSIDE_GRID);
        send(30'h3FFF_F000 + 30'd114687, 17'd100, 14'd0, 14'd0, 1'b1, 2'd0, OUTSIDE_GRID);
        send(30'h3FFF_F000 + 30'd114688, 17'd100, 14'd0, 14'd0, 1'b0, 2'd0, OUTSIDE_TABLE);
        send(30'h3FFF_EFFF, 17'd100, 14'd0, 14'd0, 1'b0, 2'd0, OUTSIDE_TABLE);

        // saturated differences and the widest directions, then a table with a bad count and one with a bad spacing
        send(30'h3FFF_F000 + 30'd16383, 17'h1FFFF, 14'h2000, 14'h1FFF, 1'b0, 2'd0);
        send(30'h3FFF_F000 + 30'd8192, 17'h1FFFF, 14'h1FFF, 14'h2000, 1'b1, 2'd0);
        for (int n = 0; n < 16; n++) begin
            send(30'h100 + 30'(n * 8), 17'(1000 + 50 * n), (n % 2) ? 14'h1FFF : 14'd1, (n % 2) ? 14'h2000 : 14'h3FFF,
                 1'(n), 2'd2);
            send(30'h100 + 30'(16384 + n * 2048 + 5), 17'd131071, (n % 2) ? 14'h1FFF : 14'h2000,
                 (n % 2) ? 14'h2000 : 14'h1FFF, 1'(n), 2'd2);
        end
        repeat (20) @(negedge clk);
        slot_count[2] = 4'd9;
        send(30'h200, 17'd10, 14'd0, 14'd0, 1'b0, 2'd2);
        repeat (20) @(negedge clk);
        slot_count[2] = 4'd3;
        slot_spacing_log2[2] = 5'd25;
        send(30'h200, 17'd10, 14'd0, 14'd0, 1'b0, 2'd2);
        repeat (20) @(negedge clk);
        slot_spacing_log2[2] = 5'd14;

        // grid edges: column 127 and one past (u[x] = 65528), row 0 and one before (u[y] = -8),
        // elevation 65535 and one past
        send(30'd1000, 17'd32, 14'd8191, 14'd0, 1'b0, 2'd1, WRITE, 14'd127, 16'd65532);
        send(30'd1000, 17'd33, 14'd8191, 14'd0, 1'b0, 2'd1, OUTSIDE_GRID);
        send(30'd1000, 17'd34, 14'd0, 14'd0, 1'b0, 2'd1, WRITE, 14'd127, 16'd65534);
        send(30'd1000, 17'd34, 14'd0, -14'sd1, 1'b0, 2'd1, OUTSIDE_GRID);
        send(30'd1000, 17'd35, 14'd0, 14'd0, 1'b1, 2'd1, WRITE, 14'd127, 16'd65535);
        send(30'd1000, 17'd36, 14'd0, 14'd0, 1'b1, 2'd1, OUTSIDE_GRID);
        send(30'd999, 17'd36, 14'd0, 14'd0, 1'b1, 2'd1, OUTSIDE_TABLE);
        send(30'd1000, 17'd0, 14'd0, 14'd0, 1'b1, 2'd1, NO_RETURN);

        repeat (20) @(negedge clk);
        if (busy != 2'b00) begin
            $display("error: busy %b after the pipeline drained", busy);
            errors++;
        end

        // random tables, returns back to back and with gaps
        for (int round = 0; round < 40; round++) begin
            for (int s = 0; s < 3; s++) fill_slot(s, round % 4 == 3);
            for (int n = 0; n < 500; n++) begin
                send_random($urandom_range(0, 9) != 0);
                if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 5)) @(negedge clk);
            end
            repeat (30) @(negedge clk);
            directed_tables();
        end

        // a reset with returns in flight, then returns again from the first clock out of reset
        for (int n = 0; n < 5; n++) send_random(1'b1);
        reset = 1'b1;
        expected.delete();
        repeat (2) @(negedge clk);
        if (write_valid || busy != 2'b00 || return_ready) begin
            $display("error: outputs active in reset");
            errors++;
        end
        reset = 1'b0;
        for (int n = 0; n < 200; n++) send_random(1'b1);
        repeat (30) @(negedge clk);

        repeat (30) @(negedge clk);
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("error: no +vectors file given");
            errors++;
        end else begin
            run_vectors(vectors);
            repeat (30) @(negedge clk);
        end
        $display("geometry: %0d returns from the vector file and %0d worked by hand, %0d differ from the testbench reference",
                 vector_returns, given_results - vector_returns, vector_mismatches);
        if (vector_returns < 1000 || vector_mismatches != 0) errors++;

        if (expected.size() != 0) begin
            $display("error: %0d returns produced no result", expected.size());
            errors++;
        end
        $display("geometry: %0d returns, %0d written, %0d no return, %0d outside the table, %0d outside the grid",
                 checked, outcomes[WRITE], outcomes[NO_RETURN], outcomes[OUTSIDE_TABLE], outcomes[OUTSIDE_GRID]);
        if (outcomes[WRITE] < 1000 || outcomes[OUTSIDE_GRID] < 100 || outcomes[OUTSIDE_TABLE] < 100 ||
            outcomes[NO_RETURN] < 100) begin
            $display("error: the random mix missed an outcome");
            errors++;
        end
        if (errors != 0) begin
            $display("FAIL: geometry, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: geometry");
        $finish;
    end

endmodule
