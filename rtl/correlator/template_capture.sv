module template_capture (
    input  logic        clk,
    input  logic        reset,

    input  logic        frame_start,
    input  logic        frame_store,
    input  logic        abandon,

    input  logic        cell_valid,
    input  logic        cell_mask,
    input  logic [15:0] cell_elevation,

    output logic        stream_active,
    output logic        template_done,
    output logic [12:0] valid_cells,
    output logic [27:0] elevation_sum,
    output logic [43:0] square_sum,

    input  logic [11:0] read_address,
    output logic [16:0] read_word
);

    localparam logic [13:0] LastCell = 14'd16383;

    // cell position
    logic [13:0] cell_index;
    logic [13:0] index_now;
    logic        cell_taken;
    logic        store;

    assign index_now  = frame_start ? 14'd0 : cell_index;
    assign cell_taken = cell_valid && (frame_start || stream_active);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stream_active <= 1'b0;
        end else begin
            if (frame_start) stream_active <= 1'b1;
            if (cell_taken && index_now == LastCell) stream_active <= 1'b0;
            if (abandon && !frame_start) stream_active <= 1'b0;
        end
    end

    // the index and the store flag count only while the stream is active
    always_ff @(posedge clk) begin
        if (frame_start) store <= frame_store;
        if (cell_taken)       cell_index <= index_now + 14'd1;
        else if (frame_start) cell_index <= '0;
    end

    // template cell, stage 1
    logic [6:0]  column, row;
    logic        in_template;
    logic        last_cell;

    assign column = index_now[6:0];
    assign row    = index_now[13:7];
    assign in_template = column[6] != column[5] && row[6] != row[5];

    logic        stage1_valid;
    logic        stage1_clear;
    logic        stage1_last;
    logic        stage1_mask;
    logic [15:0] stage1_elevation;
    logic [11:0] stage1_address;
    logic        stage1_write;

    assign last_cell = index_now == {7'd95, 7'd95};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_clear <= 1'b0;
            stage1_last  <= 1'b0;
            stage1_write <= 1'b0;
        end else begin
            stage1_valid <= cell_taken && in_template;
            stage1_clear <= frame_start;
            stage1_last  <= cell_taken && last_cell && !abandon;
            stage1_write <= cell_taken && in_template && (frame_start ? frame_store : store);
        end
    end

    always_ff @(posedge clk) begin
        stage1_mask      <= cell_mask;
        stage1_elevation <= cell_mask ? cell_elevation : '0;
        stage1_address   <= {row[5:0] - 6'd32, column[5:0] - 6'd32};
    end

    // template memory, one block per 16 rows. block ram outputs are slow, so
    // each one is registered before the row mux
    logic [3:0][16:0] bank_word;
    logic [3:0][16:0] bank_held;
    logic [1:0]       bank_select, bank_select_held;

    for (genvar b = 0; b < 4; b++) begin : bank
        // written only while no fix reads the template, so no bypass
        (* no_rw_check *) logic [16:0] memory [1024];

        always_ff @(posedge clk) begin
            if (stage1_write && stage1_address[11:10] == 2'(b)) begin
                memory[stage1_address[9:0]] <= {stage1_mask, stage1_elevation};
            end
            bank_word[b] <= memory[read_address[9:0]];
        end
    end

    always_ff @(posedge clk) begin
        bank_select      <= read_address[11:10];
        bank_select_held <= bank_select;
        bank_held        <= bank_word;
        read_word        <= bank_held[bank_select_held];
    end

    // N and St at stage 2, cleared by every frame start
    always_ff @(posedge clk) begin
        if (stage1_clear || stage1_valid) begin
            valid_cells   <= (stage1_clear ? 13'd0 : valid_cells) +
                             13'(stage1_valid && stage1_mask);
            elevation_sum <= (stage1_clear ? 28'd0 : elevation_sum) +
                             (stage1_valid ? 28'(stage1_elevation) : 28'd0);
        end
    end

    // St2, two clocks behind the squarer, whose top four bits stay clear
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] square;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:1]         clear_delay, valid_delay;
    logic [3:1]         last_delay;

    product_multiplier squarer (
        .clk     (clk),
        .a       ({2'b00, stage1_elevation}),
        .b       ({2'b00, stage1_elevation}),
        .product (square)
    );

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            clear_delay <= '0;
            valid_delay <= '0;
            last_delay  <= '0;
        end else begin
            clear_delay <= {clear_delay[1], stage1_clear};
            valid_delay <= {valid_delay[1], stage1_valid};
            last_delay  <= abandon || frame_start ? 3'd0 : {last_delay[2:1], stage1_last};
        end
    end

    always_ff @(posedge clk) begin
        if (clear_delay[2] || valid_delay[2]) begin
            square_sum <= (clear_delay[2] ? 44'd0 : square_sum) +
                          (valid_delay[2] ? 44'(square[31:0]) : 44'd0);
        end
    end

    assign template_done = last_delay[3];

endmodule
