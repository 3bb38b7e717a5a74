package hazard_pkg;

    typedef logic [127:0] bound_t;

    // elevations enter the sums as z - 32768, so |z| <= 2^15
    localparam bound_t ElevationHalf = 128'd32768;
    localparam bound_t ElevationSpan = 128'd65535;

    // hardware multiplier chunking
    localparam int ChunkBits  = 17;
    localparam int DspBits    = 18;
    localparam int NarrowBits = 3;

    function automatic int unsigned_bits(bound_t value);
        int bits = 1;
        while (bits < 128 && (value >> bits) != 0) bits++;
        return bits;
    endfunction

    function automatic int signed_bits(bound_t magnitude);
        return unsigned_bits(magnitude) + 1;
    endfunction

    function automatic int ceil_half(int bits);
        return (bits + 1) / 2;
    endfunction

    // footprint geometry, x and y from -h to h
    function automatic bound_t half_width(int footprint);
        return (bound_t'(footprint) - 1) / 2;
    endfunction

    function automatic bound_t cell_count(int footprint);
        return bound_t'(footprint) * bound_t'(footprint);
    endfunction

    function automatic bound_t line_position_sum(int footprint);
        bound_t h = half_width(footprint);
        return h * (h + 1) / 2;
    endfunction

    function automatic bound_t line_square_sum(int footprint);
        bound_t h = half_width(footprint);
        return h * (h + 1) * (2 * h + 1) / 3;
    endfunction

    function automatic bound_t position_sum(int footprint);
        return bound_t'(footprint) * line_position_sum(footprint);
    endfunction

    function automatic bound_t square_sum(int footprint);
        return bound_t'(footprint) * line_square_sum(footprint);
    endfunction

    function automatic bound_t cross_sum(int footprint);
        return 2 * line_position_sum(footprint) * line_position_sum(footprint);
    endfunction

    function automatic bound_t absolute_position_sum(int footprint);
        return 2 * position_sum(footprint);
    endfunction

    function automatic bound_t absolute_diagonal_sum(int footprint);
        int h = (footprint - 1) / 2;
        bound_t total = 0;
        for (int x = -h; x <= h; x++)
            for (int y = -h; y <= h; y++)
                total += bound_t'(unsigned'(x + y < 0 ? -(x + y) : x + y));
        return total;
    endfunction

    function automatic bound_t absolute_offset_sum(int footprint);
        int h = (footprint - 1) / 2;
        bound_t total = 0;
        for (int x = -h; x <= h; x++)
            total += bound_t'(unsigned'(x + 1 < 0 ? -(x + 1) : x + 1));
        return bound_t'(footprint) * total;
    endfunction

    // column sums
    function automatic int column_count_bits(int footprint);
        return unsigned_bits(bound_t'(footprint));
    endfunction

    function automatic int column_position_bits(int footprint);
        return signed_bits(line_position_sum(footprint));
    endfunction

    function automatic int column_square_bits(int footprint);
        return unsigned_bits(line_square_sum(footprint));
    endfunction

    function automatic int column_elevation_bits(int footprint);
        return signed_bits(bound_t'(footprint) * ElevationHalf);
    endfunction

    function automatic int column_moment_bits(int footprint);
        return signed_bits(2 * line_position_sum(footprint) * ElevationHalf);
    endfunction

    function automatic int column_energy_bits(int footprint);
        return unsigned_bits(bound_t'(footprint) * ElevationHalf * ElevationHalf);
    endfunction

    function automatic int partial_energy_bits(int footprint);
        return unsigned_bits((bound_t'(footprint) - 1) * ElevationHalf * ElevationHalf);
    endfunction

    // window sums
    function automatic int count_bits(int footprint);
        return unsigned_bits(cell_count(footprint));
    endfunction

    function automatic int position_bits(int footprint);
        return signed_bits(position_sum(footprint));
    endfunction

    function automatic int square_bits(int footprint);
        return unsigned_bits(square_sum(footprint));
    endfunction

    function automatic int cross_bits(int footprint);
        return signed_bits(cross_sum(footprint));
    endfunction

    function automatic int elevation_bits(int footprint);
        return signed_bits(cell_count(footprint) * ElevationHalf);
    endfunction

    function automatic int moment_bits(int footprint);
        return signed_bits(absolute_position_sum(footprint) * ElevationHalf);
    endfunction

    function automatic int energy_bits(int footprint);
        return unsigned_bits(cell_count(footprint) * ElevationHalf * ElevationHalf);
    endfunction

    // cofactors of the normal matrix. a11, a22 and a33 are largest with
    // every cell valid, and |a12| <= sqrt(a11 a22).
    function automatic bound_t diagonal_cofactor(int footprint);
        return cell_count(footprint) * square_sum(footprint);
    endfunction

    function automatic bound_t corner_cofactor(int footprint);
        return square_sum(footprint) * square_sum(footprint);
    endfunction

    function automatic bound_t edge_cofactor(int footprint);
        return (cross_sum(footprint) + square_sum(footprint)) * position_sum(footprint);
    endfunction

    function automatic bound_t determinant_bound(int footprint);
        return cell_count(footprint) * corner_cofactor(footprint);
    endfunction

    function automatic int diagonal_cofactor_bits(int footprint);
        return signed_bits(diagonal_cofactor(footprint));
    endfunction

    function automatic int corner_cofactor_bits(int footprint);
        return signed_bits(corner_cofactor(footprint));
    endfunction

    function automatic int edge_cofactor_bits(int footprint);
        return signed_bits(edge_cofactor(footprint));
    endfunction

    function automatic int determinant_bits(int footprint);
        return unsigned_bits(determinant_bound(footprint));
    endfunction

    function automatic int scaled_determinant_bits(int footprint);
        return unsigned_bits(cell_count(footprint) * determinant_bound(footprint));
    endfunction

    // symmetric product terms: u1 = a11 - a12 - a13, u3 = a33 - a13 - a23,
    // t12 = Sxz + Syz, t13 = Sxz + Sz
    function automatic int weight_bits(int footprint);
        return signed_bits(2 * diagonal_cofactor(footprint) + edge_cofactor(footprint));
    endfunction

    function automatic int corner_weight_bits(int footprint);
        return signed_bits(corner_cofactor(footprint) + 2 * edge_cofactor(footprint));
    endfunction

    function automatic int diagonal_moment_bits(int footprint);
        return signed_bits(absolute_diagonal_sum(footprint) * ElevationHalf);
    endfunction

    function automatic int offset_moment_bits(int footprint);
        return signed_bits(absolute_offset_sum(footprint) * ElevationHalf);
    endfunction

    // Da = sum w z with sum w = 0 and sum w^2 = D a11, so
    // |Da| <= 2^15 sqrt(N D a11). Dc is bounded likewise with a33.
    function automatic int slope_numerator_bits(int footprint);
        bound_t product = cell_count(footprint) * determinant_bound(footprint) * diagonal_cofactor(footprint);
        return 16 + ceil_half(unsigned_bits(product));
    endfunction

    function automatic int intercept_numerator_bits(int footprint);
        bound_t product = cell_count(footprint) * determinant_bound(footprint) * corner_cofactor(footprint);
        return 16 + ceil_half(unsigned_bits(product));
    endfunction

    // SSR_num = D SSR, and SSR is at most the spread about the mean
    function automatic int residual_bits(int footprint);
        bound_t count = cell_count(footprint);
        bound_t spread = ElevationSpan * ElevationSpan * (count / 2) * ((count + 1) / 2) / count;
        return unsigned_bits(determinant_bound(footprint) * spread);
    endfunction

    // wide products as 17-bit unsigned chunks and a signed top chunk
    function automatic int chunk_count(int width);
        int count = 1;
        while (width - ChunkBits * (count - 1) > DspBits) count++;
        return count;
    endfunction

    function automatic int top_chunk_bits(int width);
        return width - ChunkBits * (chunk_count(width) - 1);
    endfunction

    function automatic bit narrow_top(int width);
        return chunk_count(width) > 1 && top_chunk_bits(width) <= NarrowBits;
    endfunction

    function automatic int dsp_chunks(int width);
        return chunk_count(width) - int'(narrow_top(width));
    endfunction

    function automatic int dsp_partials(int a_width, int b_width, int product_width);
        int count = 0;
        for (int i = 0; i < dsp_chunks(a_width); i++)
            for (int j = 0; j < dsp_chunks(b_width); j++)
                if (ChunkBits * (i + j) < product_width) count++;
        return count;
    endfunction

    function automatic int partial_index(int a_width, int b_width, int product_width, int row, int column);
        int count = 0;
        for (int i = 0; i < dsp_chunks(a_width); i++)
            for (int j = 0; j < dsp_chunks(b_width); j++)
                if (ChunkBits * (i + j) < product_width && (i < row || (i == row && j < column))) count++;
        return count;
    endfunction

    function automatic bit narrow_a_used(int a_width, int product_width);
        return narrow_top(a_width) && ChunkBits * (chunk_count(a_width) - 1) < product_width;
    endfunction

    function automatic bit narrow_b_used(int b_width, int product_width);
        return narrow_top(b_width) && ChunkBits * (chunk_count(b_width) - 1) < product_width;
    endfunction

    function automatic int product_terms(int a_width, int b_width, int product_width);
        return dsp_partials(a_width, b_width, product_width) + int'(narrow_a_used(a_width, product_width)) +
               int'(narrow_b_used(b_width, product_width));
    endfunction

    function automatic int sum_levels(int terms);
        int levels = 0;
        while ((1 << levels) < terms) levels++;
        return levels;
    endfunction

    // operands and partial products are registered twice each, then the
    // adder tree
    function automatic int multiply_latency(int a_width, int b_width, int product_width);
        return 5 + sum_levels(product_terms(a_width, b_width, product_width));
    endfunction

    // constant weights w^power of a footprint line, as shifted pair terms
    function automatic int moment_terms(int footprint, int power);
        int h = (footprint - 1) / 2;
        int count = 0;
        if (power == 0) return footprint;
        for (int k = 1; k <= h; k++)
            count += $countones(power == 1 ? k : k * k);
        return count;
    endfunction

    function automatic int moment_term_index(int power, int pair, int shift);
        int weight = power == 1 ? pair : pair * pair;
        int count = 0;
        for (int k = 1; k < pair; k++)
            count += $countones(power == 1 ? k : k * k);
        return count + $countones(weight & ((1 << shift) - 1));
    endfunction

    function automatic int moment_latency(int footprint, int power);
        return (power == 0 ? 0 : 1) + sum_levels(moment_terms(footprint, power));
    endfunction

    function automatic int max3(int a, int b, int c);
        int result = a > b ? a : b;
        return result > c ? result : c;
    endfunction

endpackage
