module hazard_moment #(
    parameter int FOOTPRINT = 9,
    parameter int IN_WIDTH  = 16,
    parameter int OUT_WIDTH = 20,
    parameter int POWER     = 0,
    parameter int LATENCY   = 4
) (
    input  logic                        clk,
    input  logic signed [IN_WIDTH-1:0]  values [FOOTPRINT],
    output logic signed [OUT_WIDTH-1:0] total
);

    import hazard_pkg::*;

    localparam int Half  = (FOOTPRINT - 1) / 2;
    localparam int Terms = moment_terms(FOOTPRINT, POWER);

    if (LATENCY < moment_latency(FOOTPRINT, POWER)) begin : latency_check
        $error("hazard_moment: latency %0d too short", LATENCY);
    end

    logic [OUT_WIDTH-1:0] terms [Terms];
    logic [OUT_WIDTH-1:0] sum;

    if (POWER == 0) begin : plain
        for (genvar j = 0; j < FOOTPRINT; j++) begin : term
            assign terms[j] = OUT_WIDTH'(values[j]);
        end

        hazard_sum #(.WIDTH(OUT_WIDTH), .TERMS(Terms), .LATENCY(LATENCY)) tree (.clk, .terms, .total(sum));
    end else begin : weighted
        // mirror pairs about the centre, then each weight as shifts
        for (genvar k = 1; k <= Half; k++) begin : pair
            localparam int Weight = POWER == 1 ? k : k * k;

            logic signed [OUT_WIDTH-1:0] combined;

            always_ff @(posedge clk) begin
                if (POWER == 1) combined <= OUT_WIDTH'(values[Half+k]) - OUT_WIDTH'(values[Half-k]);
                else            combined <= OUT_WIDTH'(values[Half+k]) + OUT_WIDTH'(values[Half-k]);
            end

            for (genvar shift = 0; shift < 16; shift++) begin : bit_term
                if (((Weight >> shift) & 1) != 0) begin : used
                    assign terms[moment_term_index(POWER, k, shift)] = combined << shift;
                end
            end
        end

        hazard_sum #(.WIDTH(OUT_WIDTH), .TERMS(Terms), .LATENCY(LATENCY - 1)) tree (.clk, .terms, .total(sum));
    end

    assign total = sum;

endmodule
