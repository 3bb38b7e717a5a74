module reset_copy (
    input  logic clk,
    input  logic reset_in,
    output logic reset_out
);

    // keep on the process, because synthesis merges flops with equal inputs
    // and every copy is meant to stay beside its own unit
    (* keep *) always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in) reset_out <= 1'b1;
        else          reset_out <= 1'b0;
    end

endmodule
