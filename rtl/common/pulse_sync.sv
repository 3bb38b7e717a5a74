module pulse_sync (
    input  logic source_clk,
    input  logic source_reset,
    input  logic pulse_in,
    input  logic dest_clk,
    input  logic dest_reset,
    output logic pulse_out
);

    logic toggle;
    logic toggle_sync;
    logic toggle_last;

    always_ff @(posedge source_clk or posedge source_reset) begin
        if (source_reset)  toggle <= 1'b0;
        else if (pulse_in) toggle <= ~toggle;
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) sync (
        .clk(dest_clk), .reset(dest_reset), .data_in(toggle), .data_out(toggle_sync)
    );

    always_ff @(posedge dest_clk or posedge dest_reset) begin
        if (dest_reset) toggle_last <= 1'b0;
        else            toggle_last <= toggle_sync;
    end

    assign pulse_out = toggle_sync ^ toggle_last;

endmodule
