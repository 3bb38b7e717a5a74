module hold_buffer #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // One LUT per bit, kept through synthesis, in front of a RAM input that
    // a flop in the next slice would otherwise reach faster than the RAM's
    // hold time and the clock skew allowance. nextpnr does no hold repair.
`ifdef SYNTHESIS
    for (genvar index = 0; index < WIDTH; index++) begin : bit_buffer
        (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
            .A(data_in[index]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(data_out[index])
        );
    end
`else
    assign data_out = data_in;
`endif

endmodule
