module hazard_sum #(
    parameter int WIDTH   = 32,
    parameter int TERMS   = 2,
    parameter int LATENCY = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] terms [TERMS],
    output logic [WIDTH-1:0] total
);

    import hazard_pkg::sum_levels;

    localparam int Levels = sum_levels(TERMS);

    function automatic int level_count(int level);
        return (TERMS + (1 << level) - 1) >> level;
    endfunction

    function automatic int level_offset(int level);
        int offset = 0;
        for (int l = 1; l < level; l++) offset += level_count(l);
        return offset;
    endfunction

    localparam int Nodes = Levels == 0 ? 1 : level_offset(Levels + 1);

    if (LATENCY < Levels) begin : latency_check
        $error("hazard_sum: %0d terms need %0d levels", TERMS, Levels);
    end

    // adder tree, one registered level per clock
    logic [WIDTH-1:0] tree_out;

    if (Levels == 0) begin : single
        assign tree_out = terms[0];
    end else begin : tree
        logic [WIDTH-1:0] node [Nodes];

        for (genvar level = 1; level <= Levels; level++) begin : level_block
            for (genvar i = 0; i < level_count(level); i++) begin : node_block
                localparam int Here  = level_offset(level) + i;
                localparam int Below = level == 1 ? 0 : level_offset(level - 1);

                if (2 * i + 1 < level_count(level - 1)) begin : pair
                    if (level == 1) begin : from_terms
                        always_ff @(posedge clk) node[Here] <= terms[2*i] + terms[2*i+1];
                    end else begin : from_nodes
                        always_ff @(posedge clk) node[Here] <= node[Below+2*i] + node[Below+2*i+1];
                    end
                end else begin : carry
                    if (level == 1) begin : from_terms
                        always_ff @(posedge clk) node[Here] <= terms[2*i];
                    end else begin : from_nodes
                        always_ff @(posedge clk) node[Here] <= node[Below+2*i];
                    end
                end
            end
        end
        assign tree_out = node[Nodes-1];
    end

    hazard_delay #(.WIDTH(WIDTH), .DEPTH(LATENCY - Levels)) pad (.clk, .in(tree_out), .out(total));

endmodule
