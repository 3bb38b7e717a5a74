module hazard_window #(
    parameter int FOOTPRINT = 9
) (
    input  logic clk,
    input  logic reset,

    // accepted cell and its position
    input  logic        take,
    // saturated cells arrive with the valid bit clear, so bit 16 is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [17:0] cell_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [6:0]  column,
    input  logic [6:0]  row,

    output logic footprint_valid,
    output logic signed [hazard_pkg::count_bits(FOOTPRINT):0]       count,
    output logic signed [hazard_pkg::position_bits(FOOTPRINT)-1:0]  sum_x,
    output logic signed [hazard_pkg::position_bits(FOOTPRINT)-1:0]  sum_y,
    output logic signed [hazard_pkg::square_bits(FOOTPRINT):0]      sum_xx,
    output logic signed [hazard_pkg::square_bits(FOOTPRINT):0]      sum_yy,
    output logic signed [hazard_pkg::cross_bits(FOOTPRINT)-1:0]     sum_xy,
    output logic signed [hazard_pkg::elevation_bits(FOOTPRINT)-1:0] sum_z,
    output logic signed [hazard_pkg::moment_bits(FOOTPRINT)-1:0]    sum_xz,
    output logic signed [hazard_pkg::moment_bits(FOOTPRINT)-1:0]    sum_yz,
    output logic signed [hazard_pkg::energy_bits(FOOTPRINT):0]      sum_zz
);

    import hazard_pkg::*;

    localparam int Lines      = FOOTPRINT - 1;
    localparam int CellBits   = 17;
    localparam int EnergyBits = partial_energy_bits(FOOTPRINT);

    localparam int ColumnCount     = column_count_bits(FOOTPRINT) + 1;
    localparam int ColumnPosition  = column_position_bits(FOOTPRINT);
    localparam int ColumnSquare    = column_square_bits(FOOTPRINT) + 1;
    localparam int ColumnElevation = column_elevation_bits(FOOTPRINT);
    localparam int ColumnMoment    = column_moment_bits(FOOTPRINT);
    localparam int ColumnEnergy    = column_energy_bits(FOOTPRINT) + 1;

    localparam int MomentLatency = max3(moment_latency(FOOTPRINT, 0), moment_latency(FOOTPRINT, 1),
                                        moment_latency(FOOTPRINT, 2));
    localparam int SquareLatency = multiply_latency(16, 16, 32);
    localparam int ColumnStage   = MomentLatency > SquareLatency + 1 ? MomentLatency : SquareLatency + 1;

    // line buffers, one entry per grid column: the last F-1 cells, oldest
    // in the low slot, and the sum of their squared elevations. A column is
    // written a few clocks after it is read and read again one grid row
    // later, so a read never meets a write to the same entry.
    (* no_rw_check *) logic [Lines*CellBits-1:0] line_cells  [128];
    (* no_rw_check *) logic [EnergyBits-1:0]     line_energy [128];

    logic [Lines*CellBits-1:0] read_cells;
    logic [EnergyBits-1:0]     read_energy;

    // Stage a holds the cell beside its column. The block RAM output is
    // registered once more, because its clock-to-output takes most of a
    // core clock.
    logic        a_valid, a2_valid;
    logic [16:0] a_cell, a2_cell;
    logic [6:0]  a_column, a2_column;
    logic [6:0]  a_row, a2_row;

    logic [Lines*CellBits-1:0] a2_cells;
    logic [EnergyBits-1:0]     a2_energy;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            a_valid  <= 1'b0;
            a2_valid <= 1'b0;
        end else begin
            a_valid  <= take;
            a2_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_cell      <= {cell_data[17], cell_data[15:0]};
        a_column    <= column;
        a_row       <= row;
        read_cells  <= line_cells[column];
        read_energy <= line_energy[column];

        a2_cell   <= a_cell;
        a2_column <= a_column;
        a2_row    <= a_row;
        a2_cells  <= read_cells;
        a2_energy <= read_energy;
        if (a2_valid) line_cells[a2_column] <= {a2_cell, a2_cells[Lines*CellBits-1:CellBits]};
    end

    // stage b: centred elevations, zero where the cell is empty
    function automatic logic signed [15:0] centred(logic [16:0] value);
        return value[16] ? signed'({!value[15], value[14:0]}) : '0;
    endfunction

    logic                b_valid;
    logic [6:0]          b_column;
    logic [6:0]          b_row;
    logic signed [15:0]  b_elevation [FOOTPRINT];
    logic signed [1:0]   b_mask      [FOOTPRINT];
    logic signed [15:0]  b_leaving;
    logic [EnergyBits-1:0] b_energy;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) b_valid <= 1'b0;
        else       b_valid <= a2_valid;
    end

    always_ff @(posedge clk) begin
        b_column <= a2_column;
        b_row    <= a2_row;
        for (int j = 0; j < Lines; j++) begin
            b_elevation[j] <= centred(a2_cells[CellBits*j +: CellBits]);
            b_mask[j]      <= {1'b0, a2_cells[CellBits*j + 16]};
        end
        b_elevation[Lines] <= centred(a2_cell);
        b_mask[Lines]      <= {1'b0, a2_cell[16]};

        // rows above the grid leave nothing behind
        b_leaving <= a2_row >= 7'(Lines) ? centred(a2_cells[CellBits-1:0]) : '0;
        b_energy  <= a2_row == '0 ? '0 : a2_energy;
    end

    // squared elevations of the new cell and of the cell that leaves
    logic signed [15:0] c_leaving;
    logic signed [31:0] square_new;
    logic signed [31:0] square_leaving;

    always_ff @(posedge clk) c_leaving <= b_leaving;

    hazard_multiply #(.A_WIDTH(16), .B_WIDTH(16), .PRODUCT_WIDTH(32), .LATENCY(SquareLatency)) squares (
        .clk,
        .first(b_valid),
        .a_first(b_elevation[Lines]), .b_first(b_elevation[Lines]),
        .a_second(c_leaving),         .b_second(c_leaving),
        .product_first(square_new),   .product_second(square_leaving)
    );

    logic [EnergyBits-1:0] energy_kept;
    logic [6:0]            energy_column;
    logic                  energy_valid;

    hazard_delay #(.WIDTH(EnergyBits), .DEPTH(SquareLatency)) energy_delay (
        .clk, .in(b_energy), .out(energy_kept)
    );
    hazard_delay #(.WIDTH(7), .DEPTH(SquareLatency + 2)) energy_column_delay (
        .clk, .in(b_column), .out(energy_column)
    );

    // column energy, then the running sum written back without the oldest cell
    logic [ColumnEnergy-2:0] column_energy;
    logic [31:0]             leaving_square;
    logic [EnergyBits-1:0]   energy_next;

    always_ff @(posedge clk) begin
        column_energy  <= (ColumnEnergy-1)'(energy_kept) + (ColumnEnergy-1)'(unsigned'(square_new));
        leaving_square <= square_leaving;
        energy_next    <= EnergyBits'(column_energy - (ColumnEnergy-1)'(leaving_square));
        if (energy_valid) line_energy[energy_column] <= energy_next;
    end

    logic [SquareLatency+2:0] b_valid_chain;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) b_valid_chain <= '0;
        else       b_valid_chain <= {b_valid_chain[SquareLatency+1:0], b_valid};
    end

    assign energy_valid = b_valid_chain[SquareLatency+1];

    // column sums
    logic signed [ColumnCount-1:0]     column_count;
    logic signed [ColumnPosition-1:0]  column_y;
    logic signed [ColumnSquare-1:0]    column_yy;
    logic signed [ColumnElevation-1:0] column_z;
    logic signed [ColumnMoment-1:0]    column_yz;
    logic signed [ColumnEnergy-1:0]    column_zz;

    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(2), .OUT_WIDTH(ColumnCount), .POWER(0),
                    .LATENCY(ColumnStage)) count_column (.clk, .values(b_mask), .total(column_count));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(2), .OUT_WIDTH(ColumnPosition), .POWER(1),
                    .LATENCY(ColumnStage)) y_column (.clk, .values(b_mask), .total(column_y));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(2), .OUT_WIDTH(ColumnSquare), .POWER(2),
                    .LATENCY(ColumnStage)) yy_column (.clk, .values(b_mask), .total(column_yy));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(16), .OUT_WIDTH(ColumnElevation), .POWER(0),
                    .LATENCY(ColumnStage)) z_column (.clk, .values(b_elevation), .total(column_z));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(16), .OUT_WIDTH(ColumnMoment), .POWER(1),
                    .LATENCY(ColumnStage)) yz_column (.clk, .values(b_elevation), .total(column_yz));

    hazard_delay #(.WIDTH(ColumnEnergy), .DEPTH(ColumnStage - SquareLatency - 1)) zz_column (
        .clk, .in({1'b0, column_energy}), .out(column_zz)
    );

    logic       record_valid;
    logic [6:0] record_column;
    logic [6:0] record_row;

    hazard_delay #(.WIDTH(14), .DEPTH(ColumnStage)) record_position (
        .clk, .in({b_column, b_row}), .out({record_column, record_row})
    );

    logic [ColumnStage-1:0] record_valid_chain;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) record_valid_chain <= '0;
        else       record_valid_chain <= {record_valid_chain[ColumnStage-2:0], b_valid};
    end

    assign record_valid = record_valid_chain[ColumnStage-1];

    // the last F column sums of the current grid row, oldest first
    logic signed [ColumnCount-1:0]     hold_count [FOOTPRINT];
    logic signed [ColumnPosition-1:0]  hold_y     [FOOTPRINT];
    logic signed [ColumnSquare-1:0]    hold_yy    [FOOTPRINT];
    logic signed [ColumnElevation-1:0] hold_z     [FOOTPRINT];
    logic signed [ColumnMoment-1:0]    hold_yz    [FOOTPRINT];
    logic signed [ColumnEnergy-1:0]    hold_zz    [FOOTPRINT];

    always_ff @(posedge clk) begin
        if (record_valid) begin
            for (int j = 0; j < Lines; j++) begin
                hold_count[j] <= hold_count[j+1];
                hold_y[j]     <= hold_y[j+1];
                hold_yy[j]    <= hold_yy[j+1];
                hold_z[j]     <= hold_z[j+1];
                hold_yz[j]    <= hold_yz[j+1];
                hold_zz[j]    <= hold_zz[j+1];
            end
            hold_count[Lines] <= column_count;
            hold_y[Lines]     <= column_y;
            hold_yy[Lines]    <= column_yy;
            hold_z[Lines]     <= column_z;
            hold_yz[Lines]    <= column_yz;
            hold_zz[Lines]    <= column_zz;
        end
    end

    logic complete;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) complete <= 1'b0;
        else       complete <= record_valid && record_column >= 7'(Lines) && record_row >= 7'(Lines);
    end

    // window sums
    localparam int RowLatency = MomentLatency;

    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnCount), .OUT_WIDTH($bits(count)), .POWER(0),
                    .LATENCY(RowLatency)) count_row (.clk, .values(hold_count), .total(count));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnCount), .OUT_WIDTH($bits(sum_x)), .POWER(1),
                    .LATENCY(RowLatency)) x_row (.clk, .values(hold_count), .total(sum_x));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnCount), .OUT_WIDTH($bits(sum_xx)), .POWER(2),
                    .LATENCY(RowLatency)) xx_row (.clk, .values(hold_count), .total(sum_xx));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnPosition), .OUT_WIDTH($bits(sum_y)), .POWER(0),
                    .LATENCY(RowLatency)) y_row (.clk, .values(hold_y), .total(sum_y));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnPosition), .OUT_WIDTH($bits(sum_xy)), .POWER(1),
                    .LATENCY(RowLatency)) xy_row (.clk, .values(hold_y), .total(sum_xy));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnSquare), .OUT_WIDTH($bits(sum_yy)), .POWER(0),
                    .LATENCY(RowLatency)) yy_row (.clk, .values(hold_yy), .total(sum_yy));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnElevation), .OUT_WIDTH($bits(sum_z)), .POWER(0),
                    .LATENCY(RowLatency)) z_row (.clk, .values(hold_z), .total(sum_z));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnElevation), .OUT_WIDTH($bits(sum_xz)), .POWER(1),
                    .LATENCY(RowLatency)) xz_row (.clk, .values(hold_z), .total(sum_xz));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnMoment), .OUT_WIDTH($bits(sum_yz)), .POWER(0),
                    .LATENCY(RowLatency)) yz_row (.clk, .values(hold_yz), .total(sum_yz));
    hazard_moment #(.FOOTPRINT(FOOTPRINT), .IN_WIDTH(ColumnEnergy), .OUT_WIDTH($bits(sum_zz)), .POWER(0),
                    .LATENCY(RowLatency)) zz_row (.clk, .values(hold_zz), .total(sum_zz));

    logic [RowLatency-1:0] complete_chain;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) complete_chain <= '0;
        else       complete_chain <= {complete_chain[RowLatency-2:0], complete};
    end

    assign footprint_valid = complete_chain[RowLatency-1];

endmodule
