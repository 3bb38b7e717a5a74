module pass_sequencer #(
    parameter int STRIP_ROWS = 65
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        flush,

    input  logic        restart,
    input  logic        go,
    input  logic [7:0]  extent,
    input  logic [8:0]  rows_received,
    input  logic [7:0]  lines_scored,

    output logic [14:0] strip_address,
    output logic        sample_valid,
    output logic [7:0]  sample_index,
    output logic        pass_first,
    output logic        pass_last,
    output logic        line_half,

    output logic [11:0] template_address,
    output logic        template_shift,

    output logic [7:0]  offsets_done
);

    // pass j of offset v streams DEM row v + j past template row j. while
    // samples 0 to 63 of a pass go out, the next pass's template row is
    // loaded behind them, so passes follow without a gap.

    typedef enum logic [1:0] {Idle, Preload, Wait, Pass} state_t;

    state_t      state;
    logic [7:0]  offset;
    logic [5:0]  pass;
    logic [7:0]  sample;
    logic [6:0]  offset_row;
    logic [6:0]  pass_row;
    logic        last_offset;
    logic        offset_ready;
    logic        settled;
    logic        pass_end;
    logic        load_next;

    assign pass_end     = sample == 8'd255;
    assign load_next    = sample < 8'd64 && !(pass == 6'd63 && last_offset);

    function automatic logic [6:0] next_row(input logic [6:0] row);
        return row == 7'(STRIP_ROWS - 1) ? 7'd0 : row + 7'd1;
    endfunction

    // both tests are registered, so the Wait state looks at offset_ready
    // only from its second clock, when the test has seen the new offset.
    always_ff @(posedge clk) begin
        last_offset  <= offset == extent - 8'd1;
        offset_ready <= rows_received >= 9'(offset) + 9'd64 && {1'b0, lines_scored} + 9'd1 >= 9'(offset);
    end

    // offsets_done waits out the strip read latency before a row is reused
    logic [2:0] release_delay;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state          <= Idle;
            sample_valid   <= 1'b0;
            template_shift <= 1'b0;
            offsets_done   <= '0;
            release_delay  <= '0;
        end else if (flush) begin
            state          <= Idle;
            sample_valid   <= 1'b0;
            template_shift <= 1'b0;
            release_delay  <= '0;
            if (restart) offsets_done <= '0;
        end else begin
            sample_valid   <= 1'b0;
            template_shift <= 1'b0;
            release_delay  <= {release_delay[1:0], 1'b0};
            if (release_delay[2]) offsets_done <= offsets_done + 8'd1;

            // the fetch of the next fix starts long before its go, and
            // offsets_done sets how far it may write into the strip
            if (restart) offsets_done <= '0;

            unique case (state)
                Idle: begin
                    if (go) begin
                        state        <= Preload;
                        offsets_done <= '0;
                    end
                end

                // template row 0 ahead of the first pass
                Preload: begin
                    template_shift <= 1'b1;
                    if (sample == 8'd63) state <= Wait;
                end

                Wait: if (settled && offset_ready) state <= Pass;

                Pass: begin
                    sample_valid <= 1'b1;
                    if (load_next) template_shift <= 1'b1;
                    if (pass_end && pass == 6'd63) begin
                        release_delay[0] <= 1'b1;
                        state            <= last_offset ? Idle : Wait;
                    end
                end

                default: state <= Idle;
            endcase
        end
    end

    // counters and sample tags, which only the flags above qualify
    always_ff @(posedge clk) begin
        if (!flush) begin
            unique case (state)
                Idle: begin
                    if (go) begin
                        offset     <= '0;
                        pass       <= '0;
                        sample     <= '0;
                        offset_row <= '0;
                        pass_row   <= '0;
                    end
                end

                Preload: begin
                    template_address <= {6'd0, sample[5:0]};
                    sample           <= sample + 8'd1;
                    if (sample == 8'd63) begin
                        settled <= 1'b0;
                        sample  <= '0;
                    end
                end

                Wait: settled <= 1'b1;

                Pass: begin
                    sample_index  <= sample;
                    strip_address <= {pass_row, sample};
                    pass_first    <= pass == 6'd0;
                    pass_last     <= pass == 6'd63;
                    line_half     <= offset[0];
                    if (load_next) template_address <= {pass + 6'd1, sample[5:0]};
                    sample <= sample + 8'd1;

                    if (pass_end) begin
                        pass     <= pass + 6'd1;
                        pass_row <= next_row(pass_row);
                        if (pass == 6'd63) begin
                            offset     <= offset + 8'd1;
                            offset_row <= next_row(offset_row);
                            pass_row   <= next_row(offset_row);
                            settled    <= 1'b0;
                        end
                    end
                end

                default: ;
            endcase
        end
    end

endmodule
