module qspi_target #(
    parameter int REQUEST_DEPTH_LOG2 = 4,
    parameter int READ_DEPTH_LOG2 = 4
) (
    // host pins
    input  logic              qspi_sck,
    input  logic              qspi_cs_n,
    input  logic              qspi_reset,
    input  logic              qspi_board_reset,
    input  logic              qspi_admit,
    input  logic [3:0]        io_in,
    output logic [3:0]        io_out,
    output logic              io_oe,
    output logic              io_clear,

    // status levels from other domains
    input  logic              core_reset,
    input  logic              acc_reset,
    input  logic              lane_down,
    input  logic              register_reset,
    input  logic              irq_pending,

    // register port
    output logic              register_request,
    output logic              register_write,
    output logic [23:0]       register_address,
    output logic [31:0]       register_write_data,
    input  logic              register_acknowledge,
    input  logic              register_refused,
    input  logic [31:0]       register_read_data,
    output logic              status_read_done,

    // sram side, index 0 for sram a and 1 for sram b
    input  logic              sram_clk,
    input  logic [1:0]        sram_reset,
    output logic [1:0]        host_request_valid,
    input  logic [1:0]        host_request_ready,
    output logic [1:0]        host_request_read,
    output logic [1:0][20:0]  host_request_address,
    output logic [1:0][17:0]  host_request_data,
    input  logic [1:0]        host_read_flush,
    input  logic [1:0]        host_read_valid,
    output logic [1:0]        host_read_ready,
    input  logic [1:0][17:0]  host_read_data,
    input  logic [1:0]        host_refused
);

    localparam logic [7:0] ReadStatus    = 8'h05;
    localparam logic [7:0] RegisterWrite = 8'h02;
    localparam logic [7:0] RegisterRead  = 8'h0B;
    localparam logic [7:0] MemoryWrite   = 8'h32;
    localparam logic [7:0] MemoryRead    = 8'hEB;

    localparam logic [23:0] StatusRegister = 24'h000003;

    typedef enum logic [2:0] {Start, Command, Address, Dummy, Send, Receive, Ignore} phase_t;
    typedef enum logic [2:0] {KindStatus, KindRegisterWrite, KindRegisterRead, KindMemoryWrite, KindMemoryRead} kind_t;
    typedef enum logic [1:0] {UnitNone, UnitStatus, UnitRegister, UnitWord} unit_t;

    // The protocol state is cleared whenever CS# is high. The FIFO pointers
    // outlive a transaction and are reset by qspi_reset. The refusal record
    // and the register handshake must also outlive a quad-SPI reset, so they
    // take qspi_board_reset, the same reset when it comes from the board,
    // released with it while CS# is high.
    logic protocol_reset;
    assign protocol_reset = qspi_reset || qspi_cs_n;

    // io_in comes from the input registers of the pads, one SCK edge after
    // the host placed it. The pad registers are cleared by CS# alone, so that
    // the clear runs straight from the CS# pad and is released well before
    // the first SCK edge. A quad-SPI reset inside a transaction clears the
    // enable, which releases the lines at the next falling edge.
    assign io_clear = qspi_cs_n;

    phase_t       phase;
    kind_t        kind;
    logic [4:0]   count;
    logic [4:0]   dummy_last;
    logic [27:0]  shift_in;
    logic [23:0]  next_address;
    logic         memory_select;
    logic         burst_refused;
    logic [3:0]   tx_nibble;
    logic         tx_enable;
    logic [27:0]  tx_shift;
    logic [2:0]   unit_left;
    unit_t        unit;
    logic         unit_is_status_register;
    logic         read_pending;
    logic         read_hold_valid;
    logic [31:0]  read_hold;

    // synchronized status
    logic core_reset_s, acc_reset_s, lane_down_s, register_reset_s, irq_pending_s;
    logic [1:0] sram_reset_s;

    sync_bits #(.WIDTH(7), .STAGES(2)) status_sync (
        .clk     (qspi_sck),
        .reset   (qspi_reset),
        .data_in ({core_reset, acc_reset, lane_down, sram_reset, register_reset, irq_pending}),
        .data_out({core_reset_s, acc_reset_s, lane_down_s, sram_reset_s, register_reset_s, irq_pending_s})
    );

    // decode
    logic [7:0]  command_byte;
    logic [23:0] address_word;
    logic [31:0] data_word;
    logic [15:0] memory_data;

    assign command_byte = {shift_in[3:0], io_in};
    assign address_word = {shift_in[19:0], io_in};
    assign data_word    = {shift_in[27:0], io_in};
    assign memory_data  = {shift_in[11:0], io_in};

    logic command_edge, address_edge, dummy_done, unit_edge;
    logic known_command, unknown_command;

    assign command_edge = (phase == Command) && count[0];
    assign address_edge = (phase == Address) && (count == 5'd5);
    assign dummy_done   = (phase == Dummy) && (count == dummy_last);
    assign unit_edge    = (phase == Send) && (unit_left == 3'd0);

    assign known_command = (command_byte == ReadStatus) || (command_byte == RegisterWrite) ||
                           (command_byte == RegisterRead) || (command_byte == MemoryWrite) ||
                           (command_byte == MemoryRead);
    assign unknown_command = command_edge && qspi_admit && !known_command;

    // register handshake state
    logic acknowledge_synced, acknowledge_seen, acknowledge_event, register_outstanding;

    sync_bits #(.WIDTH(1), .STAGES(2)) acknowledge_sync (
        .clk(qspi_sck), .reset(qspi_board_reset), .data_in(register_acknowledge), .data_out(acknowledge_synced)
    );

    assign acknowledge_event    = acknowledge_synced != acknowledge_seen;
    assign register_outstanding = register_request != acknowledge_seen;

    logic register_available;
    assign register_available = !register_outstanding && !register_reset_s;

    // register requests
    logic write_word_done, register_write_issue, register_write_refusal;
    logic first_read_issue, first_read_refusal, prefetch_issue;
    logic register_issue;
    logic [23:0] issue_address;

    assign write_word_done        = (phase == Receive) && (kind == KindRegisterWrite) && (count == 5'd7);
    assign register_write_issue   = write_word_done && !burst_refused && register_available;
    assign register_write_refusal = write_word_done && !burst_refused && !register_available;

    assign first_read_issue   = address_edge && (kind == KindRegisterRead) && register_available;
    assign first_read_refusal = address_edge && (kind == KindRegisterRead) && !register_available;

    logic register_unit_ready, register_unit_refusal;
    assign register_unit_ready   = unit_edge && (kind == KindRegisterRead) && !burst_refused && read_hold_valid;
    assign register_unit_refusal = unit_edge && (kind == KindRegisterRead) && !burst_refused && !read_hold_valid;
    assign prefetch_issue        = register_unit_ready && register_available;

    assign register_issue = register_write_issue || first_read_issue || prefetch_issue;
    assign issue_address  = first_read_issue ? address_word : next_address;

    // Reads and writes of one SRAM pass through one request FIFO in the
    // host's order. A read enters as one entry at the end of its address,
    // and the controller then reads ahead on its own.
    logic memory_word_done, read_start, read_start_refusal;
    logic [1:0] fifo_write_valid, fifo_write_ready;
    logic [1:0] fifo_read_valid, fifo_read_ready;
    logic [1:0][17:0] fifo_read_data;
    logic memory_write_accept, memory_write_refusal;
    logic memory_unit_ready, memory_unit_refusal;

    assign memory_word_done     = (phase == Receive) && (kind == KindMemoryWrite) && (count[1:0] == 2'd3);
    assign read_start           = address_edge && (kind == KindMemoryRead);
    assign read_start_refusal   = read_start && !fifo_write_ready[address_word[23]];
    assign memory_write_accept  = memory_word_done && !burst_refused && fifo_write_ready[memory_select];
    assign memory_write_refusal = memory_word_done && !burst_refused && !fifo_write_ready[memory_select];

    assign memory_unit_ready   = unit_edge && (kind == KindMemoryRead) && !burst_refused && fifo_read_valid[memory_select];
    assign memory_unit_refusal = unit_edge && (kind == KindMemoryRead) && !burst_refused && !fifo_read_valid[memory_select];

    for (genvar s = 0; s < 2; s++) begin : fifo_select
        assign fifo_write_valid[s] = (memory_word_done && !burst_refused && (memory_select == s)) ||
                                     (read_start && (address_word[23] == s));
        assign fifo_read_ready[s]  = unit_edge && (kind == KindMemoryRead) && !burst_refused && (memory_select == s);
    end

    logic [17:0] memory_read_word;
    assign memory_read_word = fifo_read_data[memory_select];

    // status byte
    logic refused, refused_shown;
    logic status_capture, status_complete;
    logic refused_view;
    logic [7:0] status_byte;

    assign status_capture  = dummy_done || (unit_edge && (kind == KindStatus));
    assign status_complete = unit_edge && (unit == UnitStatus);
    assign refused_view    = refused || (refused_shown && !status_complete);
    assign status_byte     = {core_reset_s, acc_reset_s, lane_down_s, sram_reset_s[0], sram_reset_s[1],
                              refused_view, irq_pending_s, 1'b1};

    // protocol
    always_ff @(posedge qspi_sck or posedge protocol_reset) begin
        if (protocol_reset) begin
            phase                   <= Start;
            kind                    <= KindStatus;
            count                   <= '0;
            dummy_last              <= '0;
            shift_in                <= '0;
            next_address            <= '0;
            memory_select           <= 1'b0;
            burst_refused           <= 1'b0;
            tx_nibble               <= '0;
            tx_enable               <= 1'b0;
            tx_shift                <= '0;
            unit_left               <= '0;
            unit                    <= UnitNone;
            unit_is_status_register <= 1'b0;
            read_pending            <= 1'b0;
            read_hold_valid         <= 1'b0;
            read_hold               <= '0;
        end else begin
            shift_in <= {shift_in[23:0], io_in};
            count    <= count + 1'b1;

            if (acknowledge_event && read_pending) begin
                read_hold       <= register_read_data;
                read_hold_valid <= 1'b1;
                read_pending    <= 1'b0;
            end

            case (phase)
                // the first edge of a transaction samples the first nibble, and
                // the pad registers still hold their clear value
                Start: begin
                    phase <= Command;
                    count <= '0;
                end

                Command: begin
                    if (count[0]) begin
                        count <= '0;
                        if (!qspi_admit || !known_command) begin
                            phase <= Ignore;
                        end else begin
                            unique case (command_byte)
                                ReadStatus: begin
                                    kind       <= KindStatus;
                                    phase      <= Dummy;
                                    dummy_last <= 5'd0;
                                end
                                RegisterWrite: begin
                                    kind  <= KindRegisterWrite;
                                    phase <= Address;
                                end
                                RegisterRead: begin
                                    kind       <= KindRegisterRead;
                                    phase      <= Address;
                                    dummy_last <= 5'd6;
                                end
                                MemoryWrite: begin
                                    kind  <= KindMemoryWrite;
                                    phase <= Address;
                                end
                                default: begin
                                    kind       <= KindMemoryRead;
                                    phase      <= Address;
                                    dummy_last <= 5'd14;
                                end
                            endcase
                        end
                    end
                end

                Address: begin
                    if (count == 5'd5) begin
                        count         <= '0;
                        memory_select <= address_word[23];
                        next_address  <= address_word;
                        unique case (kind)
                            KindRegisterRead: begin
                                phase <= Dummy;
                                if (first_read_issue) begin
                                    read_pending <= 1'b1;
                                    next_address <= address_word + 1'b1;
                                end else begin
                                    burst_refused <= 1'b1;
                                end
                            end
                            KindMemoryRead: begin
                                phase <= Dummy;
                                if (read_start_refusal) burst_refused <= 1'b1;
                            end
                            default:        phase <= Receive;
                        endcase
                    end
                end

                Dummy: begin
                    if (dummy_done) begin
                        phase     <= Send;
                        tx_enable <= 1'b1;
                        tx_nibble <= status_byte[7:4];
                        tx_shift  <= {status_byte[3:0], 24'd0};
                        unit_left <= 3'd1;
                        unit      <= UnitStatus;
                    end
                end

                Send: begin
                    if (unit_left != 3'd0) begin
                        unit_left <= unit_left - 1'b1;
                        tx_nibble <= tx_shift[27:24];
                        tx_shift  <= {tx_shift[23:0], 4'd0};
                    end else begin
                        unit_is_status_register <= 1'b0;
                        unique case (kind)
                            KindStatus: begin
                                tx_nibble <= status_byte[7:4];
                                tx_shift  <= {status_byte[3:0], 24'd0};
                                unit_left <= 3'd1;
                                unit      <= UnitStatus;
                            end
                            KindRegisterRead: begin
                                unit      <= UnitRegister;
                                unit_left <= 3'd7;
                                if (register_unit_ready) begin
                                    tx_nibble               <= read_hold[31:28];
                                    tx_shift                <= read_hold[27:0];
                                    unit_is_status_register <= register_address == StatusRegister;
                                    read_hold_valid         <= 1'b0;
                                    if (prefetch_issue) begin
                                        read_pending <= 1'b1;
                                        next_address <= next_address + 1'b1;
                                    end
                                end else begin
                                    tx_nibble     <= 4'hF;
                                    tx_shift      <= '1;
                                    burst_refused <= 1'b1;
                                end
                            end
                            default: begin
                                unit      <= UnitWord;
                                unit_left <= 3'd5;
                                if (memory_unit_ready) begin
                                    tx_nibble <= 4'h0;
                                    tx_shift  <= {2'b00, memory_read_word, 8'd0};
                                end else begin
                                    tx_nibble     <= 4'hF;
                                    tx_shift      <= '1;
                                    burst_refused <= 1'b1;
                                end
                            end
                        endcase
                    end
                end

                Receive: begin
                    if (kind == KindRegisterWrite) begin
                        if (count == 5'd7) begin
                            count        <= '0;
                            next_address <= next_address + 1'b1;
                            if (!register_write_issue) burst_refused <= 1'b1;
                        end
                    end else if (count[1:0] == 2'd3) begin
                        count        <= '0;
                        next_address <= {next_address[23:21], next_address[20:0] + 1'b1};
                        if (!memory_write_accept) burst_refused <= 1'b1;
                    end
                end

                default: ;
            endcase
        end
    end

    // The pad registers launch these on the falling edge. io_clear presets
    // their enables, so the lines are released the moment CS# rises.
    assign io_out = tx_nibble;
    assign io_oe  = tx_enable && !qspi_cs_n;

    // Transactions that were not admitted, were cut by a quad-SPI reset, or
    // ended on the last nibble of a command byte or of a write word.
    // qspi_admit is taken on the falling edge of CS# and cleared by the reset,
    // so on the rising edge that ends the transaction it is low for the first
    // two. The protocol logic sees every nibble one SCK edge after it was
    // sampled, so a command or word completed on the final edge is never
    // decoded, and nibble_waiting marks it. The toggle turns only while no
    // earlier one is waiting, because a second turn would hide the first.
    // ignored_seen and nibble_waiting change on SCK edges of an admitted
    // transaction alone, never near a rising edge of CS#.
    logic ignored_toggle, ignored_seen, nibble_waiting;

    always_ff @(posedge qspi_cs_n or posedge qspi_board_reset) begin
        if (qspi_board_reset) ignored_toggle <= 1'b0;
        else if ((!qspi_admit || nibble_waiting) && ignored_toggle == ignored_seen) ignored_toggle <= !ignored_toggle;
    end

    always_ff @(posedge qspi_sck or posedge qspi_reset) begin
        if (qspi_reset) begin
            nibble_waiting <= 1'b0;
        end else if (qspi_admit) begin
            nibble_waiting <= ((phase == Command) && !count[0]) ||
                              ((phase == Receive) && !burst_refused &&
                               ((kind == KindRegisterWrite) ? (count == 5'd6) : (count[1:0] == 2'd2)));
        end
    end

    // Refusals from the sram side are counted there in Gray code. Only host
    // writes are refused there, and fewer than 64 of them can be queued when
    // CS# rises, so the count never wraps between two looks.
    logic [1:0][5:0] refusal_count, refusal_count_synced, refusal_count_seen;
    logic [1:0]      sram_refusal_event;

    sync_bits #(.WIDTH(12), .STAGES(2)) refusal_sync (
        .clk(qspi_sck), .reset(qspi_board_reset), .data_in(refusal_count), .data_out(refusal_count_synced)
    );

    assign sram_refusal_event[0] = refusal_count_synced[0] != refusal_count_seen[0];
    assign sram_refusal_event[1] = refusal_count_synced[1] != refusal_count_seen[1];

    // Sticky refused bit. State that outlives a transaction is written only
    // in admitted transactions, because a reset released inside a
    // transaction reaches these flops with SCK running.
    logic refused_event;

    assign refused_event = unknown_command || register_write_refusal || first_read_refusal ||
                           register_unit_refusal || memory_write_refusal || memory_unit_refusal || read_start_refusal ||
                           (acknowledge_event && register_refused) ||
                           (ignored_toggle != ignored_seen) || (|sram_refusal_event);

    always_ff @(posedge qspi_sck or posedge qspi_board_reset) begin
        if (qspi_board_reset) begin
            refused             <= 1'b0;
            refused_shown       <= 1'b0;
            ignored_seen        <= 1'b0;
            refusal_count_seen  <= '0;
        end else if (qspi_admit) begin
            ignored_seen        <= ignored_toggle;
            refusal_count_seen  <= refusal_count_synced;
            if (status_capture) begin
                refused_shown <= refused_view;
                refused       <= refused_event;
            end else begin
                refused_shown <= refused_shown && !status_complete;
                refused       <= refused || refused_event;
            end
        end
    end

    // Register requests. A quad-SPI reset leaves the toggles, the request bus
    // and the acknowledge copy alone, because the register file keeps its own
    // side. A request still open at the reset is answered as usual.
    always_ff @(posedge qspi_sck or posedge qspi_board_reset) begin
        if (qspi_board_reset) begin
            register_request    <= 1'b0;
            register_write      <= 1'b0;
            register_address    <= '0;
            register_write_data <= '0;
            acknowledge_seen    <= 1'b0;
            status_read_done    <= 1'b0;
        end else if (qspi_admit) begin
            acknowledge_seen <= acknowledge_synced;

            if (register_issue) begin
                register_request    <= !register_request;
                register_write      <= register_write_issue;
                register_address    <= issue_address;
                register_write_data <= data_word;
            end

            if (unit_edge && (unit == UnitRegister) && unit_is_status_register)
                status_read_done <= !status_read_done;
        end
    end

    // sram side
    logic crossing_reset;

    reset_sync crossing_reset_sync (
        .clk(sram_clk), .reset_in(qspi_board_reset), .reset_out(crossing_reset)
    );

    for (genvar s = 0; s < 2; s++) begin : sram_side
        logic write_side_reset, read_side_reset, fifo_reset;
        logic read_fifo_write_reset;
        logic [5:0] refusal_binary;

        reset_sync write_side_reset_sync (
            .clk(qspi_sck), .reset_in(qspi_reset || sram_reset[s]), .reset_out(write_side_reset)
        );

        reset_sync fifo_reset_sync (
            .clk(sram_clk), .reset_in(qspi_reset || sram_reset[s]), .reset_out(fifo_reset)
        );

        // The controller empties the read FIFO at the start of every read
        // session by resetting both of its sides. The SCK side is asserted at
        // once and released by the SCK edges of the dummy phase.
        reset_sync read_side_reset_sync (
            .clk(qspi_sck), .reset_in(qspi_reset || sram_reset[s] || host_read_flush[s]), .reset_out(read_side_reset)
        );

        assign read_fifo_write_reset = fifo_reset || host_read_flush[s];

        async_fifo #(.WIDTH(40), .DEPTH_LOG2(REQUEST_DEPTH_LOG2)) request_fifo (
            .write_clk  (qspi_sck),
            .write_reset(write_side_reset),
            .write_valid(fifo_write_valid[s]),
            .write_ready(fifo_write_ready[s]),
            .write_data (read_start ? {1'b1, address_word[20:0], 18'd0} : {1'b0, next_address[20:0], 2'b00, memory_data}),
            .read_clk   (sram_clk),
            .read_reset (fifo_reset),
            .read_valid (host_request_valid[s]),
            .read_ready (host_request_ready[s]),
            .read_data  ({host_request_read[s], host_request_address[s], host_request_data[s]})
        );

        async_fifo #(.WIDTH(18), .DEPTH_LOG2(READ_DEPTH_LOG2)) read_fifo (
            .write_clk  (sram_clk),
            .write_reset(read_fifo_write_reset),
            .write_valid(host_read_valid[s]),
            .write_ready(host_read_ready[s]),
            .write_data (host_read_data[s]),
            .read_clk   (qspi_sck),
            .read_reset (read_side_reset),
            .read_valid (fifo_read_valid[s]),
            .read_ready (fifo_read_ready[s]),
            .read_data  (fifo_read_data[s])
        );

        // refusal count
        always_ff @(posedge sram_clk or posedge crossing_reset) begin
            if (crossing_reset) begin
                refusal_binary   <= '0;
                refusal_count[s] <= '0;
            end else if (host_refused[s]) begin
                refusal_binary   <= refusal_binary + 1'b1;
                refusal_count[s] <= (refusal_binary + 1'b1) ^ ((refusal_binary + 1'b1) >> 1);
            end
        end
    end

endmodule
