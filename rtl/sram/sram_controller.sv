module sram_controller #(
    // 0: SRAM A, tile slots, strip reads of the correlator and their lock
    // 1: SRAM B, result slots, writes of the result writer
    parameter int CLIENT_SET = 0,
    // sram_clk edges from the address register to the transfer register
    parameter int READ_LATENCY = 5
) (
    input  logic        sram_clk,
    input  logic        sram_reset,
    input  logic        core_clk,
    input  logic        core_reset,

    // host, from the request and read FIFOs of qspi_target
    input  logic        host_request_valid,
    output logic        host_request_ready,
    input  logic        host_request_read,
    input  logic [20:0] host_request_address,
    input  logic [17:0] host_request_data,
    output logic        host_read_flush,
    output logic        host_read_valid,
    input  logic        host_read_ready,
    output logic [17:0] host_read_data,
    output logic        host_refused,

    // core client
    input  logic        client_request_valid,
    output logic        client_request_ready,
    input  logic [20:0] client_request_address,
    input  logic [4:0]  client_request_length,
    input  logic        client_request_fix_begin,
    input  logic        client_request_fix_end,
    input  logic [17:0] client_request_data,
    input  logic        client_request_fence,
    output logic        client_read_valid,
    output logic [17:0] client_read_data,
    output logic        client_write_acknowledge,
    output logic        client_in_reset,

    // i/o shell
    output logic [20:0] out_addr,
    output logic        out_cke_n,
    output logic        out_ce_n,
    output logic        out_we_n,
    output logic        out_adv_ld_n,
    output logic        out_oe_n,
    output logic        out_zz,
    output logic [1:0]  out_bw_n,
    output logic [17:0] out_dq,
    output logic        dq_oe,
    input  logic [17:0] in_dq
);

    localparam bit SramA = CLIENT_SET == 0;
    localparam int Burst = 16;
    localparam int BufferDepthLog2 = 5;
    localparam int BufferDepth = 1 << BufferDepthLog2;

    // local resets
    // The arbiter, the bus and tag pipeline, the host read buffer and the
    // strip return path each take a registered copy of sram_reset of their
    // own, so that no reset net spans the controller. The copies assert with
    // sram_reset, so a write already on the pins keeps its data as before,
    // and they all leave reset a clock after it. No ready output rises before.
    logic arbiter_reset, bus_reset, host_buffer_reset;

    reset_copy arbiter_copy     (.clk(sram_clk), .reset_in(sram_reset), .reset_out(arbiter_reset));
    reset_copy bus_copy         (.clk(sram_clk), .reset_in(sram_reset), .reset_out(bus_reset));
    reset_copy host_buffer_copy (.clk(sram_clk), .reset_in(sram_reset), .reset_out(host_buffer_reset));

    // client crossing resets, both sides held while either domain is in reset
    logic client_sram_reset, client_core_reset;

    reset_sync client_sram_sync (
        .clk(sram_clk), .reset_in(sram_reset || core_reset), .reset_out(client_sram_reset)
    );

    reset_sync client_core_sync (
        .clk(core_clk), .reset_in(sram_reset || core_reset), .reset_out(client_core_reset)
    );

    assign client_in_reset = client_core_reset;

    // the same reset for synchronous clears, released a clock after it
    logic client_cleared;

    always_ff @(posedge sram_clk or posedge client_sram_reset) begin
        if (client_sram_reset) client_cleared <= 1'b1;
        else                   client_cleared <= 1'b0;
    end

    // host requests, through a head buffer
    logic        host_valid, host_take, host_read_entry;
    logic [20:0] host_address;
    logic [17:0] host_data;

    head_buffer #(.WIDTH(40)) host_head (
        .clk      (sram_clk),
        .reset    (arbiter_reset),
        .in_valid (host_request_valid),
        .in_ready (host_request_ready),
        .in_data  ({host_request_read, host_request_address, host_request_data}),
        .out_valid(host_valid),
        .out_ready(host_take),
        .out_data ({host_read_entry, host_address, host_data})
    );

    // core client requests
    logic        core_valid, core_pop;
    logic [20:0] core_address;
    logic [4:0]  core_length;
    logic        core_is_read, core_fix_begin;
    logic [17:0] core_data;
    // each client set uses one of the fence and the epoch
    /* verilator lint_off UNUSEDSIGNAL */
    logic        core_fence;
    logic        client_epoch;
    /* verilator lint_on UNUSEDSIGNAL */

    if (SramA) begin : strip_requests
        logic [27:0] fifo_entry, entry;
        logic        fifo_valid, fifo_ready;

        // a marker that is not a fix begin is a fix end
        async_fifo #(.WIDTH(28), .DEPTH_LOG2(4)) requests (
            .write_clk  (core_clk),
            .write_reset(client_core_reset),
            .write_valid(client_request_valid),
            .write_ready(client_request_ready),
            .write_data ({!client_request_fix_begin && !client_request_fix_end, client_request_fix_begin,
                          client_request_address, client_request_length}),
            .read_clk   (sram_clk),
            .read_reset (client_sram_reset),
            .read_valid (fifo_valid),
            .read_ready (fifo_ready),
            .read_data  (fifo_entry)
        );

        head_buffer #(.WIDTH(28)) head (
            .clk      (sram_clk),
            .reset    (client_sram_reset),
            .in_valid (fifo_valid),
            .in_ready (fifo_ready),
            .in_data  (fifo_entry),
            .out_valid(core_valid),
            .out_ready(core_pop),
            .out_data (entry)
        );

        logic [4:0] length;

        // lengths outside 1 to 16 are taken as 16
        assign {core_is_read, core_fix_begin, core_address, length} = entry;
        assign core_length = (length == 5'd0 || length > 5'(Burst)) ? 5'(Burst) : length;
        assign core_data  = '0;
        assign core_fence = 1'b0;

        // markers and read lengths serve strip reads alone
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_write_fields;
        assign unused_write_fields = ^{client_request_data, client_request_fence};
        /* verilator lint_on UNUSEDSIGNAL */
    end else begin : result_requests
        logic [39:0] fifo_entry, entry;
        logic        fifo_valid, fifo_ready;

        async_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) requests (
            .write_clk  (core_clk),
            .write_reset(client_core_reset),
            .write_valid(client_request_valid),
            .write_ready(client_request_ready),
            .write_data ({client_request_fence, client_request_address, client_request_data}),
            .read_clk   (sram_clk),
            .read_reset (client_sram_reset),
            .read_valid (fifo_valid),
            .read_ready (fifo_ready),
            .read_data  (fifo_entry)
        );

        // the result entry feeds only the issue selects, so it can take the
        // output select that keeps the grant out of the buffer's enables
        head_buffer #(.WIDTH(40), .ALTERNATE(1'b1)) head (
            .clk      (sram_clk),
            .reset    (client_sram_reset),
            .in_valid (fifo_valid),
            .in_ready (fifo_ready),
            .in_data  (fifo_entry),
            .out_valid(core_valid),
            .out_ready(core_pop),
            .out_data (entry)
        );

        assign {core_fence, core_address, core_data} = entry;
        assign core_length    = 5'd1;
        assign core_is_read   = 1'b0;
        assign core_fix_begin = 1'b0;

        // every result request is one word written
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_read_fields;
        assign unused_read_fields = ^{client_request_length, client_request_fix_begin, client_request_fix_end};
        /* verilator lint_on UNUSEDSIGNAL */
    end

    // controller state
    logic        burst_active, burst_host;
    logic [20:0] burst_address;
    logic [4:0]  burst_remaining;
    logic        last_read, last_write;
    logic        session_active;
    logic [1:0]  session;
    logic [20:0] session_address;
    logic [5:0]  host_reserved, core_reserved;
    logic        host_room, core_room;
    logic        lock_valid, lock_slot;
    logic [1:0]  flush_hold;

    // requests
    logic host_start, host_write, host_ahead;
    logic core_marker, core_read, core_write;

    assign host_start  = host_valid && host_read_entry;
    assign host_write  = host_valid && !host_read_entry;
    assign host_ahead  = host_room;
    assign core_marker = SramA && core_valid && !core_is_read;
    assign core_read   = SramA && core_valid && core_is_read && core_room;
    assign core_write  = !SramA && core_valid;

    // The bus changes direction only through a deselect cycle. Read data
    // followed by write data would overlap the SRAM's release, and write data,
    // held until the next capture phase, would overlap the first read data.
    logic can_read, can_write;
    assign can_read  = !last_write;
    assign can_write = !last_read;

    // Arbiter, at burst boundaries and host first. Each grant is a flat term
    // of flops. While the host waits, even on a deselect cycle, no other
    // client is granted.
    logic        issue, issue_write, issue_host;
    logic [20:0] issue_address;
    logic [17:0] issue_data;
    logic        start_session, start_host_burst, start_core_burst;
    logic        take_host, take_marker, refuse;
    logic        boundary, host_wants, locked, grant_host_write, grant_core_write;

    assign boundary         = !burst_active;
    assign host_wants       = host_valid || host_ahead;
    assign locked           = SramA && lock_valid && host_address[20] == lock_slot;
    assign start_session    = boundary && host_start;
    assign grant_host_write = boundary && host_write && can_write;
    assign start_host_burst = boundary && !host_valid && host_ahead && can_read;
    assign take_marker      = boundary && !host_wants && core_marker;
    assign start_core_burst = boundary && !host_wants && core_read && can_read;
    assign grant_core_write = boundary && !host_wants && core_write && can_write;

    assign take_host   = start_session || grant_host_write;
    assign refuse      = grant_host_write && locked;
    assign issue       = burst_active || (grant_host_write && !locked) || start_host_burst ||
                         start_core_burst || grant_core_write;

    // The selects below matter only when a word is issued, so they are taken
    // from flops alone and only issue waits for the whole grant.
    assign issue_write = !burst_active && (host_valid ? !host_read_entry : (!host_ahead && !SramA));
    assign issue_host  = burst_active ? burst_host : host_wants;
    assign issue_data  = host_valid ? host_data : core_data;

    always_comb begin
        if (burst_active)    issue_address = burst_address;
        else if (host_valid) issue_address = host_address;
        else if (host_ahead) issue_address = session_address;
        else                 issue_address = core_address;
    end

    assign host_take = take_host;
    assign core_pop  = take_marker || start_core_burst || grant_core_write;

    // The room flags are registered from the counts. A grant shows in the
    // count a clock later and in the flag a clock after that, and no read
    // grant of the same client can follow sooner: a host burst is 16 words,
    // and a strip grant clears the strip flag for the next clock. A read
    // start empties the host buffer, so the host flag is set at once, to keep
    // a second burst of another client from going ahead of the host.
    always_ff @(posedge sram_clk or posedge arbiter_reset) begin
        if (arbiter_reset) begin
            host_room <= 1'b0;
            core_room <= 1'b0;
        end else begin
            host_room <= start_session || (session_active && host_reserved <= 6'(BufferDepth - Burst));
            core_room <= !start_core_burst && core_reserved <= 6'(BufferDepth - Burst);
        end
    end

    // burst and session state
    (* keep *) logic [20:0] session_next, core_next;

    assign session_next = session_address + 1'b1;
    assign core_next    = core_address + 1'b1;

    always_ff @(posedge sram_clk or posedge arbiter_reset) begin
        if (arbiter_reset) begin
            burst_active   <= 1'b0;
            burst_host     <= 1'b0;
            last_read      <= 1'b0;
            last_write     <= 1'b0;
            session_active <= 1'b0;
            session        <= '0;
            lock_valid     <= 1'b0;
            flush_hold     <= '0;
            host_refused   <= 1'b0;
        end else begin
            last_read    <= issue && !issue_write;
            last_write   <= issue && issue_write;
            host_refused <= refuse;

            if (start_host_burst || start_core_burst) begin
                burst_active <= (start_host_burst ? 5'(Burst) : core_length) != 5'd1;
                burst_host   <= start_host_burst;
            end else if (burst_active) begin
                if (burst_remaining == 5'd1 || (client_cleared && !burst_host)) burst_active <= 1'b0;
            end

            // A read start empties both sides of the host read FIFO for two
            // clocks and drops the words of the old session still in flight.
            if (start_session) begin
                session_active <= 1'b1;
                session        <= session + 1'b1;
                flush_hold     <= 2'd2;
            end else if (flush_hold != 2'd0) begin
                flush_hold <= flush_hold - 1'b1;
            end

            if (take_marker)    lock_valid <= core_fix_begin;
            if (client_cleared) lock_valid <= 1'b0;
        end
    end

    // The count of a client burst is formed from its head entry alone, so
    // that the grant only selects it and no carry chain waits for the grant.
    logic [4:0] core_remaining;

    assign core_remaining = core_length - 1'b1;

    // burst and session addresses, which the flags above qualify
    always_ff @(posedge sram_clk) begin
        if (start_host_burst || start_core_burst) begin
            burst_address   <= start_host_burst ? session_next : core_next;
            burst_remaining <= start_host_burst ? 5'(Burst - 1) : core_remaining;
        end else if (burst_active) begin
            burst_address   <= burst_address + 1'b1;
            burst_remaining <= burst_remaining - 1'b1;
        end

        if (start_session)         session_address <= host_address;
        else if (start_host_burst) session_address <= session_address + 21'(Burst);

        if (take_marker) lock_slot <= core_address[20];
    end

    assign host_read_flush = flush_hold != 2'd0;

    // The issue is registered once before it drives the pins and the tag
    // pipeline, to keep the grant apart from the output logic. Every bus
    // output moves by the same clock.
    logic        stage_issue, stage_write, stage_read, stage_host;
    logic [20:0] stage_address;
    logic [17:0] stage_data;
    logic [1:0]  stage_session;

    always_ff @(posedge sram_clk or posedge bus_reset) begin
        if (bus_reset) begin
            stage_issue <= 1'b0;
            stage_write <= 1'b0;
            stage_read  <= 1'b0;
        end else begin
            stage_issue <= issue;
            stage_write <= issue && issue_write;
            stage_read  <= issue && !issue_write && (issue_host || !client_cleared);
        end
    end

    always_ff @(posedge sram_clk) begin
        stage_host    <= issue_host;
        stage_session <= session;
        stage_address <= issue_address;
        stage_data    <= issue_data;
    end

    // Address and controls, registered here and again in the pio. The
    // address is loaded only with an access, because the staged address has
    // no reset and would otherwise show as unknown on the pins after one.
    always_ff @(posedge sram_clk or posedge bus_reset) begin
        if (bus_reset) begin
            out_addr <= '0;
            out_ce_n <= 1'b1;
            out_we_n <= 1'b1;
            out_bw_n <= 2'b11;
        end else begin
            if (stage_issue) out_addr <= stage_address;
            out_ce_n <= !stage_issue;
            out_we_n <= !stage_write;
            out_bw_n <= stage_write ? 2'b00 : 2'b11;
        end
    end

    assign out_cke_n    = 1'b0;
    assign out_adv_ld_n = 1'b0;
    assign out_zz       = 1'b0;

    // Write data two clocks after the address. The data flops take no reset
    // and the drive follows out_we_n as the pio takes it, so a write already
    // on the pins when the reset asserts still gets its data, and a write
    // cancelled in out_we_n gets none. The drive ends at most two clocks
    // into the reset.
    logic [1:0][17:0] write_pipe;
    logic             write_sent;
    logic [1:0]       read_pipe;

    always_ff @(posedge sram_clk) begin
        write_pipe <= {write_pipe[0], stage_data};
        write_sent <= !out_we_n;
        out_dq     <= write_pipe[1];
        dq_oe      <= write_sent;
    end

    // output enable over read data
    always_ff @(posedge sram_clk or posedge bus_reset) begin
        if (bus_reset) begin
            read_pipe <= '0;
            out_oe_n  <= 1'b1;
        end else begin
            read_pipe <= {read_pipe[0], stage_issue && !stage_write};
            out_oe_n  <= !(read_pipe[0] || read_pipe[1]);
        end
    end

    // Read data are taken from the capture register on the falling edge and
    // then on the rising edge READ_LATENCY clocks after their address leaves
    // this module, as the clock plan's budget sets.
    logic [17:0] read_falling, read_rising;

    always_ff @(negedge sram_clk) read_falling <= in_dq;
    always_ff @(posedge sram_clk) read_rising <= read_falling;

    typedef struct packed {
        logic       valid;
        logic       host;
        logic [1:0] session;
    } tag_t;

    // only the valid bits of the tags are reset
    logic [READ_LATENCY:0] tag_valid;
    logic [2:0]            tags [READ_LATENCY + 1];

    always_ff @(posedge sram_clk or posedge bus_reset) begin
        if (bus_reset) tag_valid <= '0;
        else           tag_valid <= {tag_valid[READ_LATENCY-1:0], stage_read};
    end

    always_ff @(posedge sram_clk) begin
        tags[0] <= {stage_host, stage_session};
        for (int stage = 1; stage <= READ_LATENCY; stage++) tags[stage] <= tags[stage - 1];
    end

    tag_t arriving;
    assign arriving = {tag_valid[READ_LATENCY], tags[READ_LATENCY]};

    // Arriving words are sorted into a flop first, which keeps the tag test
    // out of the buffers' pointer logic.
    logic        host_word;
    logic [17:0] returned_data;

    always_ff @(posedge sram_clk or posedge bus_reset) begin
        if (bus_reset) begin
            host_word <= 1'b0;
        end else begin
            host_word <= arriving.valid && arriving.host && session_active && arriving.session == session &&
                         !start_session;
        end
    end

    always_ff @(posedge sram_clk) returned_data <= read_rising;

    // Host read words. The buffer is emptied a clock after the read start,
    // which is safe, because the session has already moved on and the read
    // FIFO is being flushed and takes nothing.
    logic host_pop, host_clear;

    assign host_pop = host_read_valid && host_read_ready;

    always_ff @(posedge sram_clk or posedge bus_reset) begin
        if (bus_reset) host_clear <= 1'b0;
        else            host_clear <= start_session;
    end

    return_buffer #(.WIDTH(18), .DEPTH_LOG2(BufferDepthLog2)) host_buffer (
        .clk        (sram_clk),
        .reset      (host_buffer_reset),
        .clear      (host_clear),
        .write_valid(host_word),
        .write_data (returned_data),
        .read_valid (host_read_valid),
        .read_ready (host_read_ready),
        .read_data  (host_read_data)
    );

    // Words granted to the host and not yet passed on, in flight or
    // buffered. Both outcomes are formed ahead of the grant, and kept apart
    // so that synthesis does not merge them into one adder behind it.
    (* keep *) logic [5:0] host_after_pop, host_after_burst;

    assign host_after_pop   = host_reserved - 6'(host_pop);
    assign host_after_burst = host_reserved + 6'(Burst) - 6'(host_pop);

    always_ff @(posedge sram_clk or posedge arbiter_reset) begin
        if (arbiter_reset)         host_reserved <= '0;
        else if (start_session)    host_reserved <= '0;
        else if (start_host_burst) host_reserved <= host_after_burst;
        else                       host_reserved <= host_after_pop;
    end

    // strip read words and write acknowledges
    if (SramA) begin : strip_return
        logic        core_word, core_buffer_valid, core_buffer_pop, core_fifo_ready;
        logic [17:0] core_buffer_data;
        logic [READ_LATENCY:0] epochs;
        logic        cleared_before, core_returned;
        logic        strip_reset;

        reset_copy strip_copy (.clk(sram_clk), .reset_in(sram_reset), .reset_out(strip_reset));

        // Reads of the client made before its last reset are dropped on
        // return. The epoch turns once at the start of each reset.
        always_ff @(posedge sram_clk or posedge strip_reset) begin
            if (strip_reset) begin
                epochs        <= '0;
                core_returned <= 1'b0;
            end else begin
                epochs        <= {epochs[READ_LATENCY-1:0], client_epoch};
                core_returned <= arriving.valid && !arriving.host && epochs[READ_LATENCY] == client_epoch;
            end
        end

        assign core_word = core_returned && !client_cleared;

        return_buffer #(.WIDTH(18), .DEPTH_LOG2(BufferDepthLog2)) core_buffer (
            .clk        (sram_clk),
            .reset      (strip_reset),
            .clear      (client_cleared),
            .write_valid(core_word),
            .write_data (returned_data),
            .read_valid (core_buffer_valid),
            .read_ready (core_fifo_ready),
            .read_data  (core_buffer_data)
        );

        assign core_buffer_pop = core_buffer_valid && core_fifo_ready;

        (* keep *) logic [5:0] core_after_pop, core_after_burst;

        assign core_after_pop   = core_reserved - 6'(core_buffer_pop);
        assign core_after_burst = core_reserved + 6'(core_length) - 6'(core_buffer_pop);

        // the core side takes every word at once, so the FIFO has no ready there
        async_fifo #(.WIDTH(18), .DEPTH_LOG2(4)) returns (
            .write_clk  (sram_clk),
            .write_reset(client_sram_reset),
            .write_valid(core_buffer_valid),
            .write_ready(core_fifo_ready),
            .write_data (core_buffer_data),
            .read_clk   (core_clk),
            .read_reset (client_core_reset),
            .read_valid (client_read_valid),
            .read_ready (1'b1),
            .read_data  (client_read_data)
        );

        always_ff @(posedge sram_clk or posedge strip_reset) begin
            if (strip_reset) begin
                core_reserved  <= '0;
                client_epoch   <= 1'b0;
                cleared_before <= 1'b0;
            end else begin
                cleared_before <= client_cleared;
                if (client_cleared && !cleared_before) client_epoch <= !client_epoch;
                core_reserved <= client_cleared ? 6'd0 : start_core_burst ? core_after_burst : core_after_pop;
            end
        end

        assign client_write_acknowledge = 1'b0;
    end else begin : result_acknowledge
        logic fence_issue;

        assign fence_issue = issue && issue_write && !issue_host && core_fence;

        pulse_sync fence_sync (
            .source_clk  (sram_clk),
            .source_reset(client_sram_reset),
            .pulse_in    (fence_issue),
            .dest_clk    (core_clk),
            .dest_reset  (client_core_reset),
            .pulse_out   (client_write_acknowledge)
        );

        assign core_reserved     = '0;
        assign client_epoch      = 1'b0;
        assign client_read_valid = 1'b0;
        assign client_read_data  = '0;
    end

`ifndef SYNTHESIS
    // The host waits at most one burst of another client and one deselect
    // cycle, and a read start reaches its first read burst within a burst
    // and two clocks. No client read burst runs longer than a burst.
    logic host_waiting;
    int   host_wait, burst_beats, start_wait;

    assign host_waiting = (host_start || host_write || host_ahead) && !take_host && !start_host_burst &&
                          !(burst_active && burst_host);

    always @(posedge sram_clk or posedge arbiter_reset) begin
        if (arbiter_reset) begin
            host_wait   <= 0;
            burst_beats <= 0;
            start_wait  <= -1;
        end else begin
            if (start_host_burst)                  start_wait <= -1;
            else if (host_start && start_wait < 0) start_wait <= 1;
            else if (start_wait >= 0)              start_wait <= start_wait + 1;
            assert (start_wait <= Burst + 2)
                else $error("sram_controller: first read burst %0d clocks after the read start", start_wait);
            host_wait   <= host_waiting ? host_wait + 1 : 0;
            burst_beats <= start_core_burst ? 1 : (burst_active && !burst_host) ? burst_beats + 1 : 0;
            assert (host_wait <= Burst + 1)
                else $error("sram_controller: host waited %0d clocks", host_wait);
            assert (burst_beats <= Burst)
                else $error("sram_controller: a client read burst ran %0d words", burst_beats);
        end
    end
`endif

endmodule
