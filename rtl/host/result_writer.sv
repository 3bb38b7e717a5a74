module result_writer #(
    parameter int FOOTPRINT = 9
) (
    input  logic         core_clk,
    input  logic         core_reset,

    // finished cells
    input  logic         cell_valid,
    output logic         cell_ready,
    input  logic [17:0]  cell_data,

    // frame data, held from before the first cell until frame_taken
    input  logic         frame_valid,
    output logic         frame_taken,
    input  logic [15:0]  frame_number,
    input  logic [15:0]  frame_flags,
    input  logic [31:0]  frame_accepted,
    input  logic [31:0]  frame_dropped,

    // hazard map words
    input  logic         map_valid,
    output logic         map_ready,
    input  logic [17:0]  map_data,

    // fix record, frame record words 8 to 23, one per frame in frame order
    input  logic         fix_valid,
    output logic         fix_ready,
    input  logic [255:0] fix_words,

    // sram b client
    output logic         client_request_valid,
    input  logic         client_request_ready,
    output logic [20:0]  client_request_address,
    output logic [17:0]  client_request_data,
    output logic         client_request_fence,
    input  logic         client_write_acknowledge,
    input  logic         client_in_reset,

    // frame result
    output logic         frame_done,
    output logic [15:0]  done_frame,
    output logic [15:0]  done_flags,
    output logic [255:0] done_fix
);

    localparam int MapSide  = 129 - FOOTPRINT;
    localparam int MapWords = 2 * MapSide * MapSide;

    localparam logic [16:0] MapBase    = 17'h04000;
    localparam logic [16:0] RecordBase = 17'h10000;

    localparam int FlagSaturated  = 4;
    localparam int FlagFixAborted = 5;
    localparam logic [7:0] ReasonAborted = 8'd5;

    // The writer's own reset, a registered copy of core_reset, so that the
    // reset net stays inside the unit. It leaves reset a clock after
    // core_reset. Every ready output is low until then, because no slot is
    // offered before free_slot_found has been formed from the reset state.
    // Keep stops synthesis merging it with the copies of other units.
    logic writer_reset;

    (* keep *) always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) writer_reset <= 1'b1;
        else            writer_reset <= 1'b0;
    end

    // Two frames are in hand at once: the older one finishing its map and
    // record while the newer one takes cells.
    logic [1:0]       slot_busy;
    logic [1:0][15:0] slot_number;
    logic [1:0][3:0]  slot_base;
    logic [1:0][15:0] slot_flags;
    logic [1:0][31:0] slot_accepted;
    logic [1:0][31:0] slot_dropped;
    logic [1:0][15:0] slot_valid_cells;
    logic [1:0][15:0] slot_saturated_cells;
    logic [1:0]       slot_archive_done;
    logic [1:0]       slot_map_done;
    logic [1:0]       slot_lost;
    logic             oldest;

    // archive
    logic        archive_active;
    logic        archive_slot;
    logic [13:0] cell_index;
    logic [15:0] valid_cells, saturated_cells;
    logic        archive_finish;
    logic        free_slot_found;
    logic        free_slot;

    // The free slot is found two clocks ahead, from copies of the slot state
    // that serve it alone, because oldest selects every field of the record
    // and its own net reaches across the unit. A slot only becomes busy when a
    // frame is taken, and the archive of that frame keeps the choice unused
    // for its 16,384 cells. A slot is freed only as oldest turns to the other
    // one, which leaves the choice unchanged when one slot was busy and delays
    // it when both were, so the registered value is never stale when it counts.
    logic       oldest_seen;
    logic [1:0] busy_seen;

    (* keep *) always_ff @(posedge core_clk or posedge writer_reset) begin
        if (writer_reset) begin
            oldest_seen <= 1'b0;
            busy_seen   <= '0;
        end else begin
            oldest_seen <= oldest;
            busy_seen   <= slot_busy;
        end
    end

    always_ff @(posedge core_clk or posedge writer_reset) begin
        if (writer_reset) begin
            free_slot_found <= 1'b0;
            free_slot       <= 1'b0;
        end else begin
            free_slot_found <= !busy_seen[oldest_seen] || !busy_seen[!oldest_seen];
            free_slot       <= busy_seen[oldest_seen] ? !oldest_seen : oldest_seen;
        end
    end

    // map
    logic        map_slot;
    logic        map_slot_found;
    logic [16:0] map_offset;
    logic [15:0] map_count;
    logic        map_second_word;

    always_comb begin
        map_slot_found = 1'b0;
        map_slot       = oldest;
        if (slot_busy[oldest] && !slot_map_done[oldest]) begin
            map_slot_found = 1'b1;
        end else if (slot_busy[!oldest] && !slot_map_done[!oldest]) begin
            map_slot_found = 1'b1;
            map_slot       = !oldest;
        end
    end

    // record
    typedef enum logic [1:0] {RecordIdle, RecordWrite, RecordWait} record_t;
    record_t      record_state;
    logic [4:0]   record_index;
    logic [255:0] record_fix;
    logic         record_ready;
    logic [7:0][15:0] record_header;
    logic [7:0][15:0] record_group;
    logic [15:0]  record_word_held;
    logic [1:0]   record_settle;

    assign record_ready = slot_busy[oldest] && slot_archive_done[oldest] && slot_map_done[oldest];

    // Words leave through a queue of two, so the choice of the next word does
    // not wait for the ready of the client FIFO.
    logic [1:0]  queue_count;
    logic        queue_write, queue_read;
    logic [1:0][20:0] queue_address;
    logic [1:0][17:0] queue_data;
    logic [1:0]  queue_fence;
    logic        queue_pop;
    logic        load;
    logic        push_fence;
    logic [20:0] push_address;
    logic [17:0] push_data;

    assign load      = queue_count != 2'd2;
    assign queue_pop = queue_count != 2'd0 && (client_request_ready || client_in_reset);

    assign client_request_valid   = queue_count != 2'd0;
    assign client_request_address = queue_address[queue_read];
    assign client_request_data    = queue_data[queue_read];
    assign client_request_fence   = queue_count != 2'd0 && queue_fence[queue_read];

    logic want_map, want_cell, want_record;
    logic take_map, take_cell, take_record;
    assign want_map    = map_valid && map_slot_found;
    assign want_cell   = cell_valid && (archive_active || (frame_valid && free_slot_found));
    assign want_record = record_state == RecordWrite && record_settle == 2'd0;
    assign take_map    = load && want_map;
    assign take_cell   = load && !want_map && want_cell;
    assign take_record = load && !want_map && !want_cell && want_record;

    assign map_ready   = take_map;
    assign cell_ready  = take_cell;
    assign frame_taken = take_cell && !archive_active;

    // record words
    logic [15:0] oldest_flags;

    // fields of the oldest frame and the slot bases
    logic [15:0] oldest_number, oldest_valid_cells, oldest_saturated_cells;
    logic [31:0] oldest_accepted, oldest_dropped;
    logic [3:0]  map_base, archive_base;

    assign oldest_number          = slot_number[oldest];
    assign oldest_valid_cells     = slot_valid_cells[oldest];
    assign oldest_saturated_cells = slot_saturated_cells[oldest];
    assign oldest_accepted        = slot_accepted[oldest];
    assign oldest_dropped         = slot_dropped[oldest];
    assign map_base               = slot_base[map_slot];
    assign archive_base           = slot_base[archive_slot];

    assign oldest_flags = slot_flags[oldest] |
                          (16'(oldest_saturated_cells != '0) << FlagSaturated) |
                          (16'(slot_lost[oldest] || fix_words[7:0] == ReasonAborted) << FlagFixAborted);

    // A record word is read through two registered stages of four and eight
    // ways, so the index settles for two clocks after each word.
    function automatic logic [15:0] record_source(input int index, input logic [7:0][15:0] header,
                                                  input logic [255:0] fix);
        if (index < 8)  return header[index];
        if (index < 24) return fix[16 * (index - 8) +: 16];
        return 16'd0;
    endfunction

    always_ff @(posedge core_clk) begin
        for (int group = 0; group < 8; group++)
            record_group[group] <= record_source(4 * group + int'(record_index[1:0]), record_header, record_fix);
        record_word_held <= record_group[record_index[4:2]];
    end

    // next word
    logic push;
    assign push = take_map || take_cell || take_record;

    always_comb begin
        push_address = {oldest_number[3:0], RecordBase | 17'(record_index)};
        push_data    = {2'b00, record_word_held};
        push_fence   = record_index == 5'd31;
        if (want_map) begin
            push_address = {map_base, map_offset};
            push_data    = map_data;
            push_fence   = 1'b0;
        end else if (want_cell) begin
            push_address = archive_active ? {archive_base, 3'd0, cell_index} : {frame_number[3:0], 17'd0};
            push_data    = cell_data;
            push_fence   = 1'b0;
        end
    end

    always_ff @(posedge core_clk or posedge writer_reset) begin
        if (writer_reset) begin
            queue_count <= '0;
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
        end else begin
            queue_count <= queue_count + 2'(push) - 2'(queue_pop);
            if (push) queue_write <= !queue_write;
            if (queue_pop) queue_read <= !queue_read;
        end
    end

    // The entry at queue_write is free whenever the queue is not full, so it
    // is written in every such clock and the enable does not wait for push.
    // An entry is read only after its push, which is the last write to it.
    always_ff @(posedge core_clk) begin
        if (load) begin
            queue_address[queue_write] <= push_address;
            queue_data[queue_write]    <= push_data;
            queue_fence[queue_write]   <= push_fence;
        end
    end

    always_ff @(posedge core_clk or posedge writer_reset) begin
        if (writer_reset) begin
            slot_busy         <= '0;
            slot_archive_done <= '0;
            slot_map_done     <= '0;
            slot_lost         <= '0;
            oldest            <= 1'b0;
            archive_active    <= 1'b0;
            archive_slot      <= 1'b0;
            cell_index        <= '0;
            archive_finish    <= 1'b0;
            map_offset        <= MapBase;
            map_count         <= '0;
            map_second_word   <= 1'b0;
            record_state      <= RecordIdle;
            record_settle     <= '0;
            fix_ready         <= 1'b0;
            frame_done        <= 1'b0;
        end else begin
            frame_done <= 1'b0;
            if (record_settle != 2'd0) record_settle <= record_settle - 1'b1;
            fix_ready <= record_state == RecordIdle && record_ready && !(fix_valid && fix_ready);

            // words dropped while sram b is in reset cost their frames the archive
            if (client_in_reset) slot_lost <= slot_lost | slot_busy;

            // archive, cell y * 128 + x at the slot base
            if (take_cell) begin
                if (!archive_active) begin
                    archive_active                  <= 1'b1;
                    archive_slot                    <= free_slot;
                    slot_busy[free_slot]            <= 1'b1;
                    slot_archive_done[free_slot]    <= 1'b0;
                    slot_map_done[free_slot]        <= 1'b0;
                    slot_lost[free_slot]            <= client_in_reset;
                end
                cell_index <= cell_index + 1'b1;
                if (cell_index == 14'h3FFF) archive_active <= 1'b0;
            end

            // the cell counts reach their slot one clock after the last cell
            archive_finish <= take_cell && cell_index == 14'h3FFF;
            if (archive_finish) slot_archive_done[archive_slot] <= 1'b1;

            // hazard map, footprint n at 3 n and 3 n + 1 past the map base
            if (take_map) begin
                map_offset             <= map_offset + (map_second_word ? 17'd2 : 17'd1);
                map_second_word        <= !map_second_word;
                map_count              <= map_count + 1'b1;
                if (map_count == 16'(MapWords - 1)) begin
                    slot_map_done[map_slot] <= 1'b1;
                    map_offset              <= MapBase;
                    map_count               <= '0;
                    map_second_word         <= 1'b0;
                end
            end

            // frame record, the last word fenced so that its acknowledge
            // means every word of the frame is in sram b
            unique case (record_state)
                RecordIdle: begin
                    if (fix_valid && fix_ready) begin
                        record_settle <= 2'd2;
                        record_state  <= RecordWrite;
                    end
                end

                RecordWrite: begin
                    if (take_record) begin
                        record_settle <= 2'd2;
                        if (record_index == 5'd31) record_state <= RecordWait;
                    end
                end

                RecordWait: begin
                    if (client_write_acknowledge || client_in_reset) begin
                        record_state      <= RecordIdle;
                        frame_done        <= 1'b1;
                        slot_busy[oldest] <= 1'b0;
                        oldest            <= !oldest;
                    end
                end

                default: record_state <= RecordIdle;
            endcase
        end
    end

    // The frame fields are written into the free slot in every clock between
    // archives and not only as the frame is taken, so that their enable is a
    // term of flops. The free slot is never busy while it is offered, its
    // fields are read only once it is busy, and the frame data are held until
    // frame_taken, so the last write before the archive is the frame's own.
    logic fields_open;

    assign fields_open = !archive_active && free_slot_found;

    // frame fields, counts and record words, read only behind the flags above
    always_ff @(posedge core_clk) begin
        if (fields_open) begin
            slot_number[free_slot]   <= frame_number;
            slot_base[free_slot]     <= frame_number[3:0];
            slot_flags[free_slot]    <= frame_flags;
            slot_accepted[free_slot] <= frame_accepted;
            slot_dropped[free_slot]  <= frame_dropped;
        end

        if (take_cell) begin
            if (!archive_active) begin
                valid_cells     <= 16'(cell_data[17]);
                saturated_cells <= 16'(cell_data[16]);
            end else begin
                valid_cells     <= valid_cells + 16'(cell_data[17]);
                saturated_cells <= saturated_cells + 16'(cell_data[16]);
            end
        end

        if (archive_finish) begin
            slot_valid_cells[archive_slot]     <= valid_cells;
            slot_saturated_cells[archive_slot] <= saturated_cells;
        end

        if (record_state == RecordIdle && fix_valid && fix_ready) begin
            record_fix    <= fix_words;
            record_index  <= '0;
            record_header <= {oldest_saturated_cells, oldest_valid_cells, oldest_dropped,
                              oldest_accepted, oldest_flags, oldest_number};
        end
        if (record_state == RecordWrite && take_record) record_index <= record_index + 1'b1;

        if (record_state == RecordWait && (client_write_acknowledge || client_in_reset)) begin
            done_frame <= oldest_number;
            done_flags <= record_header[1] | (16'(slot_lost[oldest] || client_in_reset) << FlagFixAborted);
            done_fix   <= record_fix;
        end
    end

endmodule
