module hazard_fit #(
    parameter int FOOTPRINT = 9
) (
    input  logic clk,
    input  logic reset,

    input  logic [6:0]  min_valid,
    input  logic [11:0] slope_limit,
    input  logic [11:0] rough_limit,

    input  logic footprint_valid,
    input  logic signed [hazard_pkg::count_bits(FOOTPRINT):0]       count,
    input  logic signed [hazard_pkg::position_bits(FOOTPRINT)-1:0]  sum_x,
    input  logic signed [hazard_pkg::position_bits(FOOTPRINT)-1:0]  sum_y,
    input  logic signed [hazard_pkg::square_bits(FOOTPRINT):0]      sum_xx,
    input  logic signed [hazard_pkg::square_bits(FOOTPRINT):0]      sum_yy,
    input  logic signed [hazard_pkg::cross_bits(FOOTPRINT)-1:0]     sum_xy,
    input  logic signed [hazard_pkg::elevation_bits(FOOTPRINT)-1:0] sum_z,
    input  logic signed [hazard_pkg::moment_bits(FOOTPRINT)-1:0]    sum_xz,
    input  logic signed [hazard_pkg::moment_bits(FOOTPRINT)-1:0]    sum_yz,
    input  logic signed [hazard_pkg::energy_bits(FOOTPRINT):0]      sum_zz,

    output logic        result_valid,
    output logic [16:0] word0,
    output logic [11:0] roughness
);

    import hazard_pkg::*;

    // widths
    localparam int CountWidth     = count_bits(FOOTPRINT) + 1;
    localparam int PositionWidth  = position_bits(FOOTPRINT);
    localparam int SquareWidth    = square_bits(FOOTPRINT) + 1;
    localparam int CrossWidth     = cross_bits(FOOTPRINT);
    localparam int ElevationWidth = elevation_bits(FOOTPRINT);
    localparam int MomentWidth    = moment_bits(FOOTPRINT);
    localparam int EnergyWidth    = energy_bits(FOOTPRINT) + 1;

    localparam int MaskWidth    = max3(max3(CountWidth, PositionWidth, SquareWidth), CrossWidth, 0);
    localparam int CompareWidth = CountWidth > 8 ? CountWidth : 8;

    localparam int DiagonalWidth      = diagonal_cofactor_bits(FOOTPRINT);
    localparam int CornerWidth        = corner_cofactor_bits(FOOTPRINT);
    localparam int EdgeWidth          = edge_cofactor_bits(FOOTPRINT);
    localparam int WeightWidth        = weight_bits(FOOTPRINT);
    localparam int CornerWeightWidth  = corner_weight_bits(FOOTPRINT);
    localparam int DiagonalMomentWidth = diagonal_moment_bits(FOOTPRINT);
    localparam int OffsetMomentWidth  = offset_moment_bits(FOOTPRINT);

    localparam int DeterminantWidth = determinant_bits(FOOTPRINT);
    localparam int ScaledWidth      = scaled_determinant_bits(FOOTPRINT);
    localparam int SlopeWidth       = slope_numerator_bits(FOOTPRINT);
    localparam int InterceptWidth   = intercept_numerator_bits(FOOTPRINT);
    localparam int ResidualWidth    = residual_bits(FOOTPRINT);

    // operand widths of the shared multipliers
    localparam int X1A = WeightWidth > DiagonalWidth ? WeightWidth : DiagonalWidth;
    localparam int X1B = DiagonalMomentWidth > MomentWidth ? DiagonalMomentWidth : MomentWidth;
    localparam int X2A = WeightWidth > EdgeWidth ? WeightWidth : EdgeWidth;
    localparam int X2B = OffsetMomentWidth > MomentWidth ? OffsetMomentWidth : MomentWidth;
    localparam int X3A = CornerWeightWidth > EdgeWidth ? CornerWeightWidth : EdgeWidth;
    localparam int X3B = OffsetMomentWidth > ElevationWidth ? OffsetMomentWidth : ElevationWidth;
    localparam int X4A = SquareWidth > DiagonalWidth ? SquareWidth : DiagonalWidth;
    localparam int X5A = CrossWidth > DiagonalWidth ? CrossWidth : DiagonalWidth;
    localparam int Y1A = SlopeWidth;
    localparam int Y1B = MomentWidth;
    localparam int Y2A = InterceptWidth > EnergyWidth ? InterceptWidth : EnergyWidth;
    localparam int Y2B = ElevationWidth > DeterminantWidth + 1 ? ElevationWidth : DeterminantWidth + 1;

    localparam int CofactorLatency = multiply_latency(MaskWidth, MaskWidth, 2 * MaskWidth);
    localparam int ProductLatency  = max3(max3(multiply_latency(X1A, X1B, SlopeWidth),
                                               multiply_latency(X2A, X2B, InterceptWidth),
                                               multiply_latency(X3A, X3B, InterceptWidth)),
                                          multiply_latency(X4A, DiagonalWidth, X4A + DiagonalWidth),
                                          multiply_latency(X5A, DiagonalWidth, X5A + DiagonalWidth));
    localparam int ResidualLatency = multiply_latency(Y1A, Y1B, ResidualWidth) > multiply_latency(Y2A, Y2B, ResidualWidth)
                                   ? multiply_latency(Y1A, Y1B, ResidualWidth) : multiply_latency(Y2A, Y2B, ResidualWidth);

    // the gradient is 64 Da / D saturated to 18 bits, and the roughness
    // saturates once SSR_num / (D N) reaches 4096^2
    localparam int GradientBits = 18;
    localparam int GradientShift = 6;
    localparam int RoughBits    = 24;
    localparam int RootBits     = 12;

    // stages, counted from the window sums
    localparam int Cofactor  = CofactorLatency + 1;
    localparam int Weight    = Cofactor + 1;
    localparam int Product   = Cofactor + ProductLatency;
    localparam int Numerator = Product + 2;
    localparam int Quotient  = Numerator + 2;
    localparam int Gradient  = Quotient + GradientBits + 1;
    localparam int Radicand  = Gradient + multiply_latency(GradientBits, GradientBits, 2 * GradientBits) + 1;
    localparam int Residual  = Numerator + ResidualLatency + 2;
    localparam int RoughIn   = Residual + 1;
    localparam int RootIn    = RoughIn + RoughBits;
    localparam int Root      = RootIn + RootBits + 1;
    localparam int Last      = Root + 1;

    if (RootIn - 1 < Radicand) begin : stage_check
        $error("hazard_fit: the slope radicand is late for the shared root");
    end

    logic [Last:0] stage_valid;

    assign stage_valid[0] = footprint_valid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) stage_valid[Last:1] <= '0;
        else       stage_valid[Last:1] <= stage_valid[Last-1:0];
    end

    assign result_valid = stage_valid[Last];

    // mask sums one clock on, for the second products
    logic signed [CountWidth-1:0]    count_1;
    logic signed [PositionWidth-1:0] sum_x_1, sum_y_1;
    logic signed [SquareWidth-1:0]   sum_xx_1, sum_yy_1;
    logic signed [CrossWidth-1:0]    sum_xy_1;
    logic                            few_valid_1;

    always_ff @(posedge clk) begin
        count_1     <= count;
        sum_x_1     <= sum_x;
        sum_y_1     <= sum_y;
        sum_xx_1    <= sum_xx;
        sum_yy_1    <= sum_yy;
        sum_xy_1    <= sum_xy;
        few_valid_1 <= CompareWidth'(unsigned'(count)) < CompareWidth'(min_valid);
    end

    // cofactors of the normal matrix
    logic signed [2*MaskWidth-1:0] c1_first, c1_second, c2_first, c2_second, c3_first, c3_second;
    logic signed [2*MaskWidth-1:0] c4_first, c4_second, c5_first, c5_second, c6_first, c6_second;

    hazard_multiply #(.A_WIDTH(MaskWidth), .B_WIDTH(MaskWidth), .PRODUCT_WIDTH(2 * MaskWidth),
                      .LATENCY(CofactorLatency)) c1 (
        .clk, .first(stage_valid[0]),
        .a_first(MaskWidth'(count)),   .b_first(MaskWidth'(sum_yy)),
        .a_second(MaskWidth'(count_1)), .b_second(MaskWidth'(sum_xx_1)),
        .product_first(c1_first), .product_second(c1_second)
    );
    hazard_multiply #(.A_WIDTH(MaskWidth), .B_WIDTH(MaskWidth), .PRODUCT_WIDTH(2 * MaskWidth),
                      .LATENCY(CofactorLatency)) c2 (
        .clk, .first(stage_valid[0]),
        .a_first(MaskWidth'(sum_y)),    .b_first(MaskWidth'(sum_y)),
        .a_second(MaskWidth'(sum_x_1)), .b_second(MaskWidth'(sum_x_1)),
        .product_first(c2_first), .product_second(c2_second)
    );
    hazard_multiply #(.A_WIDTH(MaskWidth), .B_WIDTH(MaskWidth), .PRODUCT_WIDTH(2 * MaskWidth),
                      .LATENCY(CofactorLatency)) c3 (
        .clk, .first(stage_valid[0]),
        .a_first(MaskWidth'(sum_x)),    .b_first(MaskWidth'(sum_y)),
        .a_second(MaskWidth'(count_1)), .b_second(MaskWidth'(sum_xy_1)),
        .product_first(c3_first), .product_second(c3_second)
    );
    hazard_multiply #(.A_WIDTH(MaskWidth), .B_WIDTH(MaskWidth), .PRODUCT_WIDTH(2 * MaskWidth),
                      .LATENCY(CofactorLatency)) c4 (
        .clk, .first(stage_valid[0]),
        .a_first(MaskWidth'(sum_xx)),    .b_first(MaskWidth'(sum_yy)),
        .a_second(MaskWidth'(sum_xy_1)), .b_second(MaskWidth'(sum_xy_1)),
        .product_first(c4_first), .product_second(c4_second)
    );
    hazard_multiply #(.A_WIDTH(MaskWidth), .B_WIDTH(MaskWidth), .PRODUCT_WIDTH(2 * MaskWidth),
                      .LATENCY(CofactorLatency)) c5 (
        .clk, .first(stage_valid[0]),
        .a_first(MaskWidth'(sum_xy)),    .b_first(MaskWidth'(sum_y)),
        .a_second(MaskWidth'(sum_yy_1)), .b_second(MaskWidth'(sum_x_1)),
        .product_first(c5_first), .product_second(c5_second)
    );
    hazard_multiply #(.A_WIDTH(MaskWidth), .B_WIDTH(MaskWidth), .PRODUCT_WIDTH(2 * MaskWidth),
                      .LATENCY(CofactorLatency)) c6 (
        .clk, .first(stage_valid[0]),
        .a_first(MaskWidth'(sum_xy)),    .b_first(MaskWidth'(sum_x)),
        .a_second(MaskWidth'(sum_xx_1)), .b_second(MaskWidth'(sum_y_1)),
        .product_first(c6_first), .product_second(c6_second)
    );

    logic signed [DiagonalWidth-1:0] a11, a22, a12;
    logic signed [CornerWidth-1:0]   a33;
    logic signed [EdgeWidth-1:0]     a13, a23;

    always_ff @(posedge clk) begin
        a11 <= DiagonalWidth'(c1_first - c2_first);
        a22 <= DiagonalWidth'(c1_second - c2_second);
        a12 <= DiagonalWidth'(c3_first - c3_second);
        a33 <= CornerWidth'(c4_first - c4_second);
        a13 <= EdgeWidth'(c5_first - c5_second);
        a23 <= EdgeWidth'(c6_first - c6_second);
    end

    // symmetric terms: Da = u1 Sxz + a12 t12 + a13 t13 and the like
    logic signed [DiagonalWidth-1:0]   a11_w, a22_w, a12_w;
    logic signed [WeightWidth-1:0]     u1, u2;
    logic signed [CornerWeightWidth-1:0] u3;

    always_ff @(posedge clk) begin
        a11_w <= a11;
        a22_w <= a22;
        a12_w <= a12;
        u1 <= WeightWidth'(a11) - WeightWidth'(a12) - WeightWidth'(a13);
        u2 <= WeightWidth'(a22) - WeightWidth'(a12) - WeightWidth'(a23);
        u3 <= CornerWeightWidth'(a33) - CornerWeightWidth'(a13) - CornerWeightWidth'(a23);
    end

    logic signed [DiagonalMomentWidth-1:0] t12_1, t12;
    logic signed [OffsetMomentWidth-1:0]   t13_1, t23_1, t13, t23;

    always_ff @(posedge clk) begin
        t12_1 <= DiagonalMomentWidth'(sum_xz) + DiagonalMomentWidth'(sum_yz);
        t13_1 <= OffsetMomentWidth'(sum_xz) + OffsetMomentWidth'(sum_z);
        t23_1 <= OffsetMomentWidth'(sum_yz) + OffsetMomentWidth'(sum_z);
    end

    hazard_delay #(.WIDTH(DiagonalMomentWidth + 2 * OffsetMomentWidth), .DEPTH(Cofactor - 1)) t_delay (
        .clk, .in({t12_1, t13_1, t23_1}), .out({t12, t13, t23})
    );

    logic signed [SquareWidth-1:0]   sum_xx_c;
    logic signed [CrossWidth-1:0]    sum_xy_c;
    logic signed [PositionWidth-1:0] sum_x_c;

    hazard_delay #(.WIDTH(SquareWidth + CrossWidth + PositionWidth), .DEPTH(Cofactor - 1)) mask_delay (
        .clk, .in({sum_xx_1, sum_xy_1, sum_x_1}), .out({sum_xx_c, sum_xy_c, sum_x_c})
    );

    logic signed [ElevationWidth-1:0] sum_z_w, sum_z_n;
    logic signed [MomentWidth-1:0]    sum_xz_w, sum_yz_w, sum_xz_n, sum_yz_n, sum_yz_n1;
    logic signed [EnergyWidth-1:0]    sum_zz_n1;

    hazard_delay #(.WIDTH(ElevationWidth + 2 * MomentWidth), .DEPTH(Weight)) moment_delay (
        .clk, .in({sum_z, sum_xz, sum_yz}), .out({sum_z_w, sum_xz_w, sum_yz_w})
    );
    hazard_delay #(.WIDTH(ElevationWidth + 2 * MomentWidth), .DEPTH(Numerator - Weight)) moment_numerator_delay (
        .clk, .in({sum_z_w, sum_xz_w, sum_yz_w}), .out({sum_z_n, sum_xz_n, sum_yz_n})
    );
    hazard_delay #(.WIDTH(EnergyWidth), .DEPTH(Numerator + 1)) energy_delay (
        .clk, .in(sum_zz), .out(sum_zz_n1)
    );

    always_ff @(posedge clk) sum_yz_n1 <= sum_yz_n;

    // The product strobe fans out to every operand register of x1 to x6, so
    // each multiplier takes its own copy, placed with its loads. keep stops
    // synthesis from merging the copies back into one register.
    logic [6:1] product_first;

    for (genvar i = 1; i <= 6; i++) begin : strobe
        (* keep *) always_ff @(posedge clk or posedge reset) begin
            if (reset) product_first[i] <= 1'b0;
            else       product_first[i] <= stage_valid[Cofactor-1];
        end
    end

    // determinant, scaled determinant and the three numerators
    logic signed [SlopeWidth-1:0]     x1_first, x1_second;
    logic signed [InterceptWidth-1:0] x2_first, x2_second, x3_first, x3_second;
    logic signed [X4A+DiagonalWidth-1:0] x4_first, x4_second;
    logic signed [X5A+DiagonalWidth-1:0] x5_first, x5_second;
    logic signed [PositionWidth+EdgeWidth-1:0] x6_first, x6_unused;

    hazard_multiply #(.A_WIDTH(X1A), .B_WIDTH(X1B), .PRODUCT_WIDTH(SlopeWidth), .LATENCY(ProductLatency)) x1 (
        .clk, .first(product_first[1]),
        .a_first(X1A'(a12)), .b_first(X1B'(t12)),
        .a_second(X1A'(u1)), .b_second(X1B'(sum_xz_w)),
        .product_first(x1_first), .product_second(x1_second)
    );
    hazard_multiply #(.A_WIDTH(X2A), .B_WIDTH(X2B), .PRODUCT_WIDTH(InterceptWidth), .LATENCY(ProductLatency)) x2 (
        .clk, .first(product_first[2]),
        .a_first(X2A'(a13)), .b_first(X2B'(t13)),
        .a_second(X2A'(u2)), .b_second(X2B'(sum_yz_w)),
        .product_first(x2_first), .product_second(x2_second)
    );
    hazard_multiply #(.A_WIDTH(X3A), .B_WIDTH(X3B), .PRODUCT_WIDTH(InterceptWidth), .LATENCY(ProductLatency)) x3 (
        .clk, .first(product_first[3]),
        .a_first(X3A'(a23)), .b_first(X3B'(t23)),
        .a_second(X3A'(u3)), .b_second(X3B'(sum_z_w)),
        .product_first(x3_first), .product_second(x3_second)
    );
    hazard_multiply #(.A_WIDTH(X4A), .B_WIDTH(DiagonalWidth), .PRODUCT_WIDTH(X4A + DiagonalWidth),
                      .LATENCY(ProductLatency)) x4 (
        .clk, .first(product_first[4]),
        .a_first(X4A'(sum_xx_c)), .b_first(a11),
        .a_second(X4A'(a11_w)),   .b_second(a22_w),
        .product_first(x4_first), .product_second(x4_second)
    );
    hazard_multiply #(.A_WIDTH(X5A), .B_WIDTH(DiagonalWidth), .PRODUCT_WIDTH(X5A + DiagonalWidth),
                      .LATENCY(ProductLatency)) x5 (
        .clk, .first(product_first[5]),
        .a_first(X5A'(sum_xy_c)), .b_first(a12),
        .a_second(X5A'(a12_w)),   .b_second(a12_w),
        .product_first(x5_first), .product_second(x5_second)
    );
    hazard_multiply #(.A_WIDTH(PositionWidth), .B_WIDTH(EdgeWidth), .PRODUCT_WIDTH(PositionWidth + EdgeWidth),
                      .LATENCY(ProductLatency)) x6 (
        .clk, .first(product_first[6]),
        .a_first(sum_x_c), .b_first(a13),
        .a_second('0),     .b_second('0),
        .product_first(x6_first), .product_second(x6_unused)
    );

    // D, N D and the numerators are reduced modulo their own widths, which
    // hold the true values
    logic [DeterminantWidth:0]        determinant_1;
    logic [ScaledWidth-1:0]           scaled_1;
    logic signed [SlopeWidth-1:0]     slope_x_1, slope_y_1;
    logic signed [InterceptWidth-1:0] intercept_1;
    logic [DeterminantWidth:0]        x6_1;
    logic signed [InterceptWidth-1:0] x2_first_1, x3_first_1;

    logic [DeterminantWidth-1:0]      determinant, determinant_n1;
    logic [ScaledWidth-1:0]           scaled;
    logic signed [SlopeWidth-1:0]     slope_x, slope_y, slope_y_n1;
    logic signed [InterceptWidth-1:0] intercept;

    always_ff @(posedge clk) begin
        determinant_1 <= (DeterminantWidth+1)'(x4_first + x5_first);
        x6_1          <= (DeterminantWidth+1)'(x6_first);
        scaled_1      <= ScaledWidth'(x4_second - x5_second);
        slope_x_1     <= x1_second + x1_first;
        slope_y_1     <= SlopeWidth'(x2_second + InterceptWidth'(x1_first));
        intercept_1   <= x3_second + x2_first;
        x2_first_1    <= x2_first;
        x3_first_1    <= x3_first;

        determinant <= DeterminantWidth'(determinant_1 + x6_1);
        scaled      <= scaled_1;
        slope_x     <= SlopeWidth'(InterceptWidth'(slope_x_1) + x2_first_1);
        slope_y     <= slope_y_1 + SlopeWidth'(x3_first_1);
        intercept   <= intercept_1 + x3_first_1;

        determinant_n1 <= determinant;
        slope_y_n1     <= slope_y;
    end

    logic unknown;

    always_ff @(posedge clk) unknown <= determinant == '0;

    // residual SSR_num = D Szz - Da Sxz - Db Syz - Dc Sz, modulo 2^ResidualWidth
    logic signed [ResidualWidth-1:0] y1_first, y1_second, y2_first, y2_second;

    hazard_multiply #(.A_WIDTH(Y1A), .B_WIDTH(Y1B), .PRODUCT_WIDTH(ResidualWidth), .LATENCY(ResidualLatency)) y1 (
        .clk, .first(stage_valid[Numerator]),
        .a_first(slope_x),     .b_first(sum_xz_n),
        .a_second(slope_y_n1), .b_second(sum_yz_n1),
        .product_first(y1_first), .product_second(y1_second)
    );
    hazard_multiply #(.A_WIDTH(Y2A), .B_WIDTH(Y2B), .PRODUCT_WIDTH(ResidualWidth), .LATENCY(ResidualLatency)) y2 (
        .clk, .first(stage_valid[Numerator]),
        .a_first(Y2A'(intercept)), .b_first(Y2B'(sum_z_n)),
        .a_second(Y2A'(sum_zz_n1)), .b_second(Y2B'({1'b0, determinant_n1})),
        .product_first(y2_first), .product_second(y2_second)
    );

    logic [ResidualWidth-1:0] residual_kept, residual_taken, residual;

    always_ff @(posedge clk) begin
        residual_kept  <= y2_second - y2_first;
        residual_taken <= y1_first + y1_second;
        residual       <= residual_kept - residual_taken;
    end

    // gradients, gx then gy on consecutive clocks
    logic                     gradient_negative;
    logic [SlopeWidth-2:0]    gradient_magnitude;
    logic [DeterminantWidth-1:0] gradient_divisor;

    always_ff @(posedge clk) begin
        if (stage_valid[Numerator]) begin
            gradient_negative  <= slope_x < 0;
            gradient_magnitude <= (SlopeWidth-1)'(slope_x < 0 ? -slope_x : slope_x);
            gradient_divisor   <= determinant;
        end else begin
            gradient_negative  <= slope_y_n1 < 0;
            gradient_magnitude <= (SlopeWidth-1)'(slope_y_n1 < 0 ? -slope_y_n1 : slope_y_n1);
            gradient_divisor   <= determinant_n1;
        end
    end

    localparam int HighShift = GradientBits - GradientShift;

    logic [DeterminantWidth-1:0] quotient_remainder;
    logic [GradientBits-1:0]     quotient_low;
    logic [DeterminantWidth-1:0] quotient_divisor;
    logic                        quotient_overflow;
    logic                        quotient_negative;

    always_ff @(posedge clk) begin
        quotient_remainder <= DeterminantWidth'(gradient_magnitude >> HighShift);
        quotient_low       <= {gradient_magnitude[HighShift-1:0], GradientShift'(0)};
        quotient_divisor   <= gradient_divisor;
        quotient_overflow  <= (gradient_magnitude >> HighShift) >= (SlopeWidth-1)'(gradient_divisor);
        quotient_negative  <= gradient_negative;
    end

    logic [GradientBits-1:0] gradient_quotient;
    logic                    gradient_overflow, gradient_sign;

    hazard_divide #(.DIVISOR_WIDTH(DeterminantWidth), .QUOTIENT_WIDTH(GradientBits)) gradient_divide (
        .clk, .remainder_in(quotient_remainder), .low_in(quotient_low), .divisor_in(quotient_divisor),
        .quotient(gradient_quotient)
    );

    hazard_delay #(.WIDTH(2), .DEPTH(GradientBits)) gradient_flags (
        .clk, .in({quotient_overflow, quotient_negative}), .out({gradient_overflow, gradient_sign})
    );

    localparam logic [GradientBits-1:0] PositiveLimit = {1'b0, {(GradientBits-1){1'b1}}};
    localparam logic [GradientBits-1:0] NegativeLimit = {1'b1, {(GradientBits-1){1'b0}}};

    logic signed [GradientBits-1:0] gradient;

    always_ff @(posedge clk) begin
        if (gradient_sign)
            gradient <= (gradient_overflow || gradient_quotient > NegativeLimit) ? NegativeLimit : -gradient_quotient;
        else
            gradient <= (gradient_overflow || gradient_quotient > PositiveLimit) ? PositiveLimit : gradient_quotient;
    end

    logic signed [2*GradientBits-1:0] gradient_x_square, gradient_y_square;

    hazard_multiply #(.A_WIDTH(GradientBits), .B_WIDTH(GradientBits), .PRODUCT_WIDTH(2 * GradientBits),
                      .LATENCY(multiply_latency(GradientBits, GradientBits, 2 * GradientBits))) gradient_square (
        .clk, .first(stage_valid[Gradient]),
        .a_first(gradient),  .b_first(gradient),
        .a_second(gradient), .b_second(gradient),
        .product_first(gradient_x_square), .product_second(gradient_y_square)
    );

    // slope is isqrt(s >> 6), or 4095 once s reaches 2^30
    logic [2*GradientBits-1:0] gradient_sum;
    logic                      slope_saturated;
    logic [2*RootBits-1:0]     slope_radicand;

    assign gradient_sum = gradient_x_square + gradient_y_square;

    always_ff @(posedge clk) begin
        slope_saturated <= gradient_sum >= (2*GradientBits)'(1 << 30);
        slope_radicand  <= gradient_sum[29:6];
    end

    // roughness quotient
    logic [ScaledWidth-1:0] scaled_rough;

    hazard_delay #(.WIDTH(ScaledWidth), .DEPTH(Residual - Numerator)) scaled_delay (
        .clk, .in(scaled), .out(scaled_rough)
    );

    logic [ScaledWidth-1:0] rough_remainder;
    logic [RoughBits-1:0]   rough_low;
    logic [ScaledWidth-1:0] rough_divisor;
    logic                   rough_overflow_in;

    always_ff @(posedge clk) begin
        rough_remainder   <= ScaledWidth'(residual >> RoughBits);
        rough_low         <= residual[RoughBits-1:0];
        rough_divisor     <= scaled_rough;
        rough_overflow_in <= (residual >> RoughBits) >= ResidualWidth'(scaled_rough);
    end

    logic [RoughBits-1:0] rough_quotient;

    hazard_divide #(.DIVISOR_WIDTH(ScaledWidth), .QUOTIENT_WIDTH(RoughBits)) rough_divide (
        .clk, .remainder_in(rough_remainder), .low_in(rough_low), .divisor_in(rough_divisor),
        .quotient(rough_quotient)
    );

    // one root unit, slope first and roughness one clock later
    logic [2*RootBits-1:0] slope_radicand_late;

    hazard_delay #(.WIDTH(2 * RootBits), .DEPTH(RootIn - 1 - Radicand)) radicand_delay (
        .clk, .in(slope_radicand), .out(slope_radicand_late)
    );

    logic [2*RootBits-1:0] root_radicand;
    logic [RootBits-1:0]   root, slope_root;

    always_ff @(posedge clk) root_radicand <= stage_valid[RootIn-1] ? slope_radicand_late : rough_quotient;

    hazard_root #(.ROOT_WIDTH(RootBits)) square_root (.clk, .radicand(root_radicand), .root);

    always_ff @(posedge clk) slope_root <= root;

    // flags beside the data
    logic unknown_last, slope_saturated_last, rough_overflow_last;
    logic few_valid_n1;

    hazard_delay #(.WIDTH(1), .DEPTH(Numerator)) few_delay (
        .clk, .in(few_valid_1), .out(few_valid_n1)
    );
    hazard_delay #(.WIDTH(1), .DEPTH(Root - Numerator - 1)) unknown_delay (
        .clk, .in(unknown || few_valid_n1), .out(unknown_last)
    );
    hazard_delay #(.WIDTH(1), .DEPTH(Root - Radicand)) slope_flag_delay (
        .clk, .in(slope_saturated), .out(slope_saturated_last)
    );
    hazard_delay #(.WIDTH(1), .DEPTH(Root - RoughIn)) rough_flag_delay (
        .clk, .in(rough_overflow_in), .out(rough_overflow_last)
    );

    // map entry
    logic [RootBits-1:0] slope, rough;
    logic                slope_over, rough_over;

    always_comb begin
        slope      = unknown_last ? '0 : (slope_saturated_last ? '1 : slope_root);
        rough      = unknown_last ? '0 : (rough_overflow_last ? '1 : root);
        slope_over = !unknown_last && slope > slope_limit;
        rough_over = !unknown_last && rough > rough_limit;
    end

    // bit 15 flags the step height, which is not built
    always_ff @(posedge clk) begin
        word0     <= {unknown_last || slope_over || rough_over, 1'b0, rough_over, slope_over, unknown_last, slope};
        roughness <= rough;
    end

endmodule
