module offset_accumulator (
    input  logic         clk,
    input  logic         reset,
    input  logic         flush,

    input  logic         sample_valid,
    input  logic [7:0]   sample_index,
    input  logic         pass_first,
    input  logic         pass_last,
    input  logic         line_half,
    input  logic [37:0]  cross_sum,
    input  logic [21:0]  mask_sum,
    input  logic [37:0]  square_sum,

    output logic         line_done,

    input  logic [8:0]   line_address,
    output logic [115:0] line_word
);

    // a word is {Smd2 (44), Smd (28), Std (44)}. passes 0 to 62 of an offset
    // add into the running line, and pass 63 writes its totals into the half
    // of the finished-line memory that the offset's parity selects.

    localparam logic [7:0] FirstUseful = 8'd63;

    // useful outputs, u = sample - 63
    logic       useful;
    logic [7:0] column;

    assign useful = sample_valid && sample_index >= FirstUseful;
    assign column = sample_index - FirstUseful;

    // stage 1, running line read
    logic         stage1_valid, stage1_first, stage1_last, stage1_half;
    logic [7:0]   stage1_column;
    logic [115:0] stage1_row;
    logic [115:0] stage1_read;

    // a column is read back a pass after its write, and a finished half is
    // never read while it is written, so neither memory needs a bypass
    (* no_rw_check *) logic [115:0] running_line [256];

    always_ff @(posedge clk or posedge reset) begin
        if (reset)      stage1_valid <= 1'b0;
        else if (flush) stage1_valid <= 1'b0;
        else            stage1_valid <= useful;
    end

    always_ff @(posedge clk) begin
        stage1_first  <= pass_first;
        stage1_last   <= pass_last;
        stage1_half   <= line_half;
        stage1_column <= column;
        stage1_row    <= {6'd0, square_sum, 6'd0, mask_sum, 6'd0, cross_sum};
        stage1_read   <= running_line[column];
    end

    // stage 2, the block ram output registered before the adders
    logic         stage2_valid, stage2_first, stage2_last, stage2_half;
    logic [7:0]   stage2_column;
    logic [115:0] stage2_row;
    logic [115:0] stage2_running;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)      stage2_valid <= 1'b0;
        else if (flush) stage2_valid <= 1'b0;
        else            stage2_valid <= stage1_valid;
    end

    always_ff @(posedge clk) begin
        stage2_first   <= stage1_first;
        stage2_last    <= stage1_last;
        stage2_half    <= stage1_half;
        stage2_column  <= stage1_column;
        stage2_row     <= stage1_row;
        stage2_running <= stage1_read;
    end

    // stage 3, sums
    logic         stage3_valid, stage3_last, stage3_half;
    logic [7:0]   stage3_column;
    logic [115:0] stage3_sum;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)      stage3_valid <= 1'b0;
        else if (flush) stage3_valid <= 1'b0;
        else            stage3_valid <= stage2_valid;
    end

    always_ff @(posedge clk) begin
        stage3_last   <= stage2_last;
        stage3_half   <= stage2_half;
        stage3_column <= stage2_column;
        if (stage2_first) begin
            stage3_sum <= stage2_row;
        end else begin
            stage3_sum[43:0]   <= stage2_running[43:0]   + stage2_row[43:0];
            stage3_sum[71:44]  <= stage2_running[71:44]  + stage2_row[71:44];
            stage3_sum[115:72] <= stage2_running[115:72] + stage2_row[115:72];
        end
    end

    // stage 4, write back or finish
    (* no_rw_check *) logic [115:0] finished_line [512];
    logic [115:0] line_read;
    logic [115:0] line_near;

    // The block ram output is registered beside the ram, because its clock to
    // output takes half a cycle, and once more before it travels to the score
    // unit, so that neither route has to share a cycle with the ram.
    always_ff @(posedge clk) begin
        if (stage3_valid && !stage3_last) running_line[stage3_column] <= stage3_sum;
        if (stage3_valid && stage3_last)  finished_line[{stage3_half, stage3_column}] <= stage3_sum;
        line_read <= finished_line[line_address];
        line_near <= line_read;
        line_word <= line_near;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)      line_done <= 1'b0;
        else if (flush) line_done <= 1'b0;
        else            line_done <= stage3_valid && stage3_last && stage3_column == 8'd192;
    end

endmodule
