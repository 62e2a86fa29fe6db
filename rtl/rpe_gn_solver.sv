// Normal-equation solver
module rpe_gn_solver (
    input  logic               clk,
    input  logic               refiner_clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [15:0]        pivot_min,
    input  logic signed [31:0] a00,
    input  logic signed [31:0] a01,
    input  logic signed [31:0] a02,
    input  logic signed [31:0] a11,
    input  logic signed [31:0] a12,
    input  logic signed [31:0] a22,
    input  logic signed [31:0] b0,
    input  logic signed [31:0] b1,
    input  logic signed [31:0] b2,
    output logic               done,
    output logic               singular,
    output logic [2:0]         step_valid,
    output logic signed [15:0] step
);

    localparam int LAST_PHASE = 62;
    localparam logic signed [16:0] FOUR_OVER_PI = 17'sd41722;

    // Left operand sources: the nine sums
    localparam logic [3:0] A00 = 4'd0;
    localparam logic [3:0] A01 = 4'd1;
    localparam logic [3:0] A02 = 4'd2;
    localparam logic [3:0] A11 = 4'd3;
    localparam logic [3:0] A12 = 4'd4;
    localparam logic [3:0] A22 = 4'd5;
    localparam logic [3:0] B0  = 4'd6;
    localparam logic [3:0] B1  = 4'd7;
    localparam logic [3:0] B2  = 4'd8;
    localparam logic [3:0] PIVOT = 4'd12;
    localparam logic [3:0] SCALE = 4'd13;

    // Right operand sources: a cofactor, or the left operand of the cycle before (LAST), of the
    // same cycle (SAME), or the right operand kept (KEEP)
    localparam logic [3:0] C00  = 4'd0;
    localparam logic [3:0] C01  = 4'd1;
    localparam logic [3:0] C02  = 4'd2;
    localparam logic [3:0] C11  = 4'd3;
    localparam logic [3:0] C12  = 4'd4;
    localparam logic [3:0] C22  = 4'd5;
    localparam logic [3:0] LAST = 4'd6;
    localparam logic [3:0] SAME = 4'd7;
    localparam logic [3:0] KEEP = 4'd8;

    // Return the number of bits below and including the highest set bit
    function automatic logic [5:0] bit_length(input logic [31:0] value);
        bit_length = '0;
        for (int i = 0; i < 32; i++) begin
            if (value[i]) begin
                bit_length = 6'(i + 1);
            end
        end
    endfunction

    // Return the right shift that fits a word of this magnitude into 16 signed bits
    function automatic logic [4:0] fit_shift(input logic [31:0] magnitude);
        logic [5:0] length;
        length = bit_length(magnitude);
        fit_shift = (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
    endfunction

    // Return the one's-complement magnitude, which has the same bit length as the value needs
    function automatic logic [31:0] ones_magnitude(input logic signed [31:0] value);
        ones_magnitude = value[31] ? ~value : value;
    endfunction

    // Count the solve phases
    logic [5:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= '0;
            done       <= 1'b0;
            step_valid <= '0;
        end else begin
            done       <= (phase == 6'(LAST_PHASE));
            step_valid <= {phase == 6'd42, phase == 6'd62, phase == 6'd52};
            if (start) begin
                phase <= 6'd1;
            end else if (phase == 6'(LAST_PHASE)) begin
                phase <= '0;
            end else if (phase != '0) begin
                phase <= phase + 6'd1;
            end
        end
    end

    // Matrix shift.
    // The matrix is a Gram matrix, so no off-diagonal entry is longer than the larger of its
    // two diagonal entries, and the diagonal alone sets the shift.
    logic [4:0]  shift_a;
    logic [4:0]  shift_b;
    logic [4:0]  shift_c;
    logic [15:0] pivot;
    logic [15:0] pivot_shifted;

    always_ff @(posedge refiner_clk) begin
        if (start) begin
            shift_a <= fit_shift(a00 | a11 | a22);
        end
    end

    assign pivot_shifted = pivot_min >> shift_a;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd1) begin
            pivot <= (pivot_shifted == '0) ? 16'd1 : pivot_shifted;
        end
    end

    // Operand schedule: cofactor products in phases 1 to 12, the a00 pivot product in 13,
    // then the determinant, the C22 pivot product and the numerators n2, n0, n1 in 17 to 30,
    // with the 4/pi scaling of the n2 mantissa in 29.
    // The cofactor products are ordered so that each right operand is a matrix entry that the
    // left operand has just carried, which leaves the right side without a path from the sums.
    logic [3:0] left_source;
    logic [3:0] right_source;

    always_comb begin
        left_source  = PIVOT;
        right_source = SCALE;
        case (phase)
            6'd1:  {left_source, right_source} = {A12, SAME};
            6'd2:  {left_source, right_source} = {A02, KEEP};
            6'd3:  {left_source, right_source} = {A01, KEEP};
            6'd4:  {left_source, right_source} = {A00, KEEP};
            6'd5:  {left_source, right_source} = {A22, LAST};
            6'd6:  {left_source, right_source} = {A11, LAST};
            6'd7:  {left_source, right_source} = {A01, KEEP};
            6'd8:  {left_source, right_source} = {A02, LAST};
            6'd9:  {left_source, right_source} = {A02, SAME};
            6'd10: {left_source, right_source} = {A11, LAST};
            6'd11: {left_source, right_source} = {A00, LAST};
            6'd12: {left_source, right_source} = {A01, SAME};
            6'd13: {left_source, right_source} = {A00, PIVOT};
            6'd17: {left_source, right_source} = {A00, C00};
            6'd18: {left_source, right_source} = {A01, C01};
            6'd19: {left_source, right_source} = {A02, C02};
            6'd20: {left_source, right_source} = {PIVOT, C22};
            6'd21: {left_source, right_source} = {B0, C02};
            6'd22: {left_source, right_source} = {B1, C12};
            6'd23: {left_source, right_source} = {B2, C22};
            6'd24: {left_source, right_source} = {B0, C00};
            6'd25: {left_source, right_source} = {B1, C01};
            6'd26: {left_source, right_source} = {B2, C02};
            6'd27: {left_source, right_source} = {B0, C01};
            6'd28: {left_source, right_source} = {B1, C11};
            6'd29: {left_source, right_source} = {SCALE, SCALE};
            6'd30: {left_source, right_source} = {B2, C12};
            default: begin
            end
        endcase
    end

    // Cofactor products, three phases after their issue: the cofactor that each one goes to,
    // whether it starts it, and whether it is subtracted
    logic [2:0] cofactor_write;
    logic       cofactor_first;
    logic       cofactor_subtract;
    logic       cofactor_complete;

    always_comb begin
        cofactor_write    = 3'd6;
        cofactor_first    = 1'b0;
        cofactor_subtract = 1'b0;
        cofactor_complete = 1'b0;
        case (phase)
            6'd4:  {cofactor_write, cofactor_first, cofactor_subtract} = {3'd0, 1'b1, 1'b1};
            6'd5:  {cofactor_write, cofactor_first, cofactor_subtract} = {3'd1, 1'b1, 1'b0};
            6'd6:  {cofactor_write, cofactor_first, cofactor_subtract} = {3'd2, 1'b1, 1'b0};
            6'd7:  {cofactor_write, cofactor_first, cofactor_subtract} = {3'd4, 1'b1, 1'b1};
            6'd8:  {cofactor_write, cofactor_first, cofactor_subtract} = {3'd3, 1'b1, 1'b0};
            6'd9:  {cofactor_write, cofactor_first, cofactor_subtract} = {3'd0, 1'b0, 1'b0};
            6'd10: {cofactor_write, cofactor_first, cofactor_subtract} = {3'd1, 1'b0, 1'b1};
            6'd11: {cofactor_write, cofactor_first, cofactor_subtract} = {3'd4, 1'b0, 1'b0};
            6'd12: {cofactor_write, cofactor_first, cofactor_subtract} = {3'd3, 1'b0, 1'b1};
            6'd13: {cofactor_write, cofactor_first, cofactor_subtract} = {3'd2, 1'b0, 1'b1};
            6'd14: {cofactor_write, cofactor_first, cofactor_subtract} = {3'd5, 1'b1, 1'b0};
            6'd15: {cofactor_write, cofactor_first, cofactor_subtract} = {3'd5, 1'b0, 1'b1};
            default: begin
            end
        endcase
        cofactor_complete = (cofactor_write != 3'd6) && !cofactor_first;
    end

    // Operand selection and scaling
    // Every sum and cofactor is taken at full width and brought to 16 bits by its own shift on
    // the way into the operand register, so that no scaled copy is kept.
    logic signed [31:0] sums [9];
    logic signed [31:0] cofactors [6];
    logic [2:0]         cofactor_index;
    logic signed [31:0] cofactor_read;
    logic signed [31:0] left_value;
    logic [4:0]         left_shift;
    logic signed [16:0] left_scaled;
    logic [16:0]        theta_mantissa;
    logic signed [16:0] left;
    logic signed [16:0] right;

    assign sums = '{a00, a01, a02, a11, a12, a22, b0, b1, b2};

    always_comb begin
        left_value     = sums[(left_source > B2) ? 4'd0 : left_source];
        left_shift     = (left_source >= B0) ? shift_b : shift_a;
        left_scaled    = 17'(left_value >>> left_shift);
        cofactor_index = (cofactor_write != 3'd6) ? cofactor_write
                       : (right_source <= C22) ? right_source[2:0] : 3'd0;
        case (cofactor_index)
            3'd0:    cofactor_read = cofactors[0];
            3'd1:    cofactor_read = cofactors[1];
            3'd2:    cofactor_read = cofactors[2];
            3'd3:    cofactor_read = cofactors[3];
            3'd4:    cofactor_read = cofactors[4];
            default: cofactor_read = cofactors[5];
        endcase
    end

    always_ff @(posedge refiner_clk) begin
        case (left_source)
            PIVOT:   left <= $signed({1'b0, pivot});
            SCALE:   left <= $signed(theta_mantissa);
            default: left <= left_scaled;
        endcase
        case (right_source)
            LAST:    right <= left;
            SAME:    right <= left_scaled;
            KEEP:    right <= right;
            PIVOT:   right <= $signed({1'b0, pivot});
            SCALE:   right <= FOUR_OVER_PI;
            default: right <= 17'(cofactor_read >>> shift_c);
        endcase
    end

    // Shared multiplier
    logic signed [33:0] product;

    rpe_gn_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_multiplier (
        .clk     (refiner_clk),
        .a       (left),
        .b       (right),
        .product (product)
    );

    // Product accumulator: each cofactor is a difference of two products, added in its own
    // register, and the determinant and each numerator a sum of three, added in sum. The
    // scaling product in phase 32 is not added.
    logic               sum_first;
    logic               sum_subtract;
    logic               sum_hold;
    logic signed [32:0] sum;
    logic signed [32:0] sum_base;
    logic signed [32:0] sum_next;

    always_comb begin
        sum_first    = cofactor_first;
        sum_subtract = cofactor_subtract;
        sum_hold     = 1'b0;
        case (phase)
            6'd20, 6'd24, 6'd27, 6'd30: sum_first = 1'b1;
            6'd32: sum_hold = 1'b1;
            default: begin
            end
        endcase
        sum_base = (cofactor_write != 3'd6) ? 33'(cofactor_read) : sum;
        sum_next = (sum_first ? 33'sd0 : sum_base) + (sum_hold ? 33'sd0 : sum_subtract ? -33'(product) : 33'(product));
    end

    always_ff @(posedge refiner_clk) begin
        sum <= sum_next;
    end

    // Cofactors
    always_ff @(posedge refiner_clk) begin
        for (int i = 0; i < 6; i++) begin
            if (cofactor_write == 3'(i)) begin
                cofactors[i] <= 32'(sum_next);
            end
        end
    end

    // Pivots: a00 in phase 14, with a00 in the operand register, C22 / a00 in 16 and
    // det / C22 in 23, with det in the accumulator
    logic a00_small;
    logic pivot_fail_a;
    logic pivot_fail_b;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd14) begin
            a00_small <= (left < $signed({1'b0, pivot}));
        end
        if (phase == 6'd16) begin
            pivot_fail_a <= a00_small || (34'(cofactors[5]) < product);
        end
        if (phase == 6'd23) begin
            pivot_fail_b <= (34'(sum) < product) || (sum <= 0);
        end
    end

    // Magnitude register: the OR of the right side for its shift in phase 1, the running OR of
    // the cofactors for theirs in 9 to 15, then the determinant and the numerators
    logic [31:0] magnitude;
    logic [31:0] cofactor_bits;
    logic [2:0]  negative;
    logic [2:0]  zero;

    assign cofactor_bits = cofactor_complete ? ones_magnitude(32'(sum_next)) : '0;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd1) begin
            magnitude <= ones_magnitude(b0) | ones_magnitude(b1) | ones_magnitude(b2);
        end else if (phase == 6'd9) begin
            magnitude <= cofactor_bits;
        end else if (phase >= 6'd10 && phase <= 6'd15) begin
            magnitude <= magnitude | cofactor_bits;
        end else begin
            magnitude <= 32'(sum[32] ? -sum : sum);
        end
    end

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd30) begin
            negative[0] <= sum[32];
            zero[0]     <= (sum == '0);
        end
        if (phase == 6'd34) begin
            negative[1] <= sum[32];
            zero[1]     <= (sum == '0);
        end
        if (phase == 6'd27) begin
            negative[2] <= sum[32];
            zero[2]     <= (sum == '0);
        end
    end

    // Normalize to a 16-bit mantissa by shifting the highest set bit to the top
    logic [5:0]  length;
    logic [31:0] aligned;
    logic [15:0] mantissa;

    assign length   = bit_length(magnitude);
    assign aligned  = magnitude << (6'd32 - length);
    assign mantissa = aligned[31:16];

    logic [15:0] divisor;
    logic [5:0]  divisor_length;
    logic [5:0]  numerator_length [3];
    logic [15:0] mantissa_y;
    logic [15:0] mantissa_z;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd2) begin
            shift_b <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
        end
        if (phase == 6'd16) begin
            shift_c <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
        end
        if (phase == 6'd24) begin
            divisor        <= mantissa;
            divisor_length <= length;
        end
        if (phase == 6'd28) begin
            theta_mantissa      <= {1'b0, mantissa};
            numerator_length[2] <= length;
        end
        if (phase == 6'd31) begin
            mantissa_y          <= mantissa;
            numerator_length[0] <= length;
        end
        if (phase == 6'd35) begin
            mantissa_z          <= mantissa;
            numerator_length[1] <= length;
        end
    end

    // Divide the three mantissas in turn, theta first so that its sine and cosine can start
    // while the translation steps are divided
    logic        divide_load;
    logic        divide_step;
    logic [16:0] divide_numerator;
    logic [17:0] quotient;

    always_comb begin
        divide_load      = 1'b1;
        divide_numerator = 17'(product >>> 15);
        case (phase)
            6'd32:   divide_numerator = 17'(product >>> 15);
            6'd42:   divide_numerator = {1'b0, mantissa_y};
            6'd52:   divide_numerator = {1'b0, mantissa_z};
            default: divide_load = 1'b0;
        endcase
    end

    assign divide_step = (phase >= 6'd33) && (phase <= 6'd61) && !divide_load;

    rpe_gn_divider u_divider (
        .clk       (refiner_clk),
        .load      (divide_load),
        .step      (divide_step),
        .numerator (divide_numerator),
        .divisor   (divisor),
        .quotient  (quotient)
    );

    // Scale each quotient by its exponent, rounding and saturating.
    // The quotient is shifted right by one bit less than the exponent asks, so that rounding
    // adds the last bit shifted out, and a shift of 19 or more leaves zero.
    logic [1:0]        result;
    logic signed [7:0] exponent_base;
    logic signed [7:0] exponent;
    logic [4:0]        round_shift;
    logic [17:0]       truncated;
    logic [14:0]       step_magnitude;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd25) begin
            exponent_base <= 8'(shift_b) - 8'(shift_a) - 8'(divisor_length) - 8'sd6;
        end
    end

    always_comb begin
        case (phase)
            6'd42:   result = 2'd2;
            6'd52:   result = 2'd0;
            default: result = 2'd1;
        endcase
        exponent    = exponent_base + 8'(numerator_length[result]);
        round_shift = (exponent < -8'sd19) ? 5'd18 : 5'(-exponent - 8'sd1);
        truncated   = quotient >> round_shift;
        if (!exponent[7] || truncated[17:16] != 2'b00 || truncated[15:0] == 16'hFFFF) begin
            step_magnitude = 15'h7FFF;
        end else begin
            step_magnitude = truncated[15:1] + 15'(truncated[0]);
        end
    end

    // Signed step, zero for a singular system, sent with step_valid in the next cycle
    always_ff @(posedge refiner_clk) begin
        if (pivot_fail_a || pivot_fail_b || zero[result]) begin
            step <= '0;
        end else if (negative[result]) begin
            step <= -$signed({1'b0, step_magnitude});
        end else begin
            step <= $signed({1'b0, step_magnitude});
        end
        if (phase == 6'(LAST_PHASE)) begin
            singular <= pivot_fail_a || pivot_fail_b;
        end
    end

endmodule
