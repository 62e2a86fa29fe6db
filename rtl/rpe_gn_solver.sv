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
    output logic signed [15:0] step_y,
    output logic signed [15:0] step_z,
    output logic signed [15:0] step_theta
);

    localparam int LAST_PHASE = 46;
    localparam logic signed [16:0] FOUR_OVER_PI = 17'sd41722;

    // Return the number of bits below and including the highest set bit
    function automatic logic [5:0] bit_length(input logic [32:0] value);
        bit_length = '0;
        for (int i = 0; i < 33; i++) begin
            if (value[i]) begin
                bit_length = 6'(i + 1);
            end
        end
    endfunction

    // Return the right shift that fits a word of this magnitude into 16 signed bits
    function automatic logic [4:0] fit_shift(input logic [32:0] magnitude);
        logic [5:0] length;
        length = bit_length(magnitude);
        fit_shift = (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
    endfunction

    // Return the one's-complement magnitude, which has the same bit length as the value needs
    function automatic logic [32:0] ones_magnitude(input logic signed [32:0] value);
        ones_magnitude = value[32] ? ~value : value;
    endfunction

    // Return the top 16 bits of a positive value, starting at its highest set bit
    function automatic logic [15:0] mantissa(input logic [32:0] value, input logic [5:0] length);
        logic [48:0] extended;
        extended = {value, 16'd0} >> length;
        mantissa = extended[15:0];
    endfunction

    // Step through the solve: cofactor operands in phases 1 to 7, determinant and numerator
    // operands in 11 to 17, normalization in 20 to 22, division in 26 to 44, steps in 46
    logic [5:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            done  <= 1'b0;
        end else begin
            done <= (phase == 6'(LAST_PHASE));
            if (start) begin
                phase <= 6'd1;
            end else if (phase == 6'(LAST_PHASE)) begin
                phase <= '0;
            end else if (phase != '0) begin
                phase <= phase + 6'd1;
            end
        end
    end

    // Shifts that fit the matrix and the right side into 16 bits
    logic [4:0]  shift_a;
    logic [4:0]  shift_b;
    logic [15:0] pivot;
    logic [15:0] pivot_shifted;

    always_ff @(posedge refiner_clk) begin
        if (start) begin
            shift_a <= fit_shift(ones_magnitude(33'(a00)) | ones_magnitude(33'(a01)) | ones_magnitude(33'(a02))
                               | ones_magnitude(33'(a11)) | ones_magnitude(33'(a12)) | ones_magnitude(33'(a22)));
            shift_b <= fit_shift(ones_magnitude(33'(b0)) | ones_magnitude(33'(b1)) | ones_magnitude(33'(b2)));
        end
    end

    assign pivot_shifted = pivot_min >> shift_a;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd1) begin
            pivot <= (pivot_shifted == '0) ? 16'd1 : pivot_shifted;
        end
    end

    // Operand selection
    // Each operand is taken at full width and brought to 16 bits by the shift of its own
    // set on the way into the operand register, so that no normalized copy is kept.
    logic signed [32:0] cofactors [6];
    logic [4:0]         shift_c;
    logic [15:0]        scaled_mantissa;
    logic signed [32:0] source [4];
    logic [4:0]         source_shift [4];
    logic               operand_load;

    always_comb begin
        operand_load = 1'b1;
        for (int i = 0; i < 4; i++) begin
            source[i]       = '0;
            source_shift[i] = '0;
        end
        case (phase)
            6'd1: begin
                source = '{33'(a11), 33'(a22), 33'(a12), 33'(a12)};
                source_shift = '{shift_a, shift_a, shift_a, shift_a};
            end
            6'd2: begin
                source = '{33'(a02), 33'(a12), 33'(a01), 33'(a22)};
                source_shift = '{shift_a, shift_a, shift_a, shift_a};
            end
            6'd3: begin
                source = '{33'(a01), 33'(a12), 33'(a02), 33'(a11)};
                source_shift = '{shift_a, shift_a, shift_a, shift_a};
            end
            6'd4: begin
                source = '{33'(a00), 33'(a22), 33'(a02), 33'(a02)};
                source_shift = '{shift_a, shift_a, shift_a, shift_a};
            end
            6'd5: begin
                source = '{33'(a01), 33'(a02), 33'(a00), 33'(a12)};
                source_shift = '{shift_a, shift_a, shift_a, shift_a};
            end
            6'd6: begin
                source = '{33'(a00), 33'(a11), 33'(a01), 33'(a01)};
                source_shift = '{shift_a, shift_a, shift_a, shift_a};
            end
            6'd7: begin
                source = '{33'(a00), 33'(pivot), 33'sd0, 33'sd0};
                source_shift = '{shift_a, 5'd0, 5'd0, 5'd0};
            end
            6'd11: begin
                source = '{33'(a00), cofactors[0], cofactors[0], 33'(b0)};
                source_shift = '{shift_a, shift_c, shift_c, shift_b};
            end
            6'd12: begin
                source = '{33'(a01), cofactors[1], cofactors[1], 33'(b1)};
                source_shift = '{shift_a, shift_c, shift_c, shift_b};
            end
            6'd13: begin
                source = '{33'(a02), cofactors[2], cofactors[2], 33'(b2)};
                source_shift = '{shift_a, shift_c, shift_c, shift_b};
            end
            6'd14: begin
                source = '{cofactors[1], 33'(b0), cofactors[2], 33'(b0)};
                source_shift = '{shift_c, shift_b, shift_c, shift_b};
            end
            6'd15: begin
                source = '{cofactors[3], 33'(b1), cofactors[4], 33'(b1)};
                source_shift = '{shift_c, shift_b, shift_c, shift_b};
            end
            6'd16: begin
                source = '{cofactors[4], 33'(b2), cofactors[5], 33'(b2)};
                source_shift = '{shift_c, shift_b, shift_c, shift_b};
            end
            6'd17: begin
                source = '{cofactors[5], 33'(pivot), 33'sd0, 33'sd0};
                source_shift = '{shift_c, 5'd0, 5'd0, 5'd0};
            end
            6'd23: begin
                source = '{33'(scaled_mantissa), 33'(FOUR_OVER_PI), 33'sd0, 33'sd0};
                source_shift = '{5'd0, 5'd0, 5'd0, 5'd0};
            end
            default: begin
                operand_load = 1'b0;
            end
        endcase
    end

    // Shared multipliers
    logic signed [16:0] left_a;
    logic signed [16:0] right_a;
    logic signed [16:0] left_b;
    logic signed [16:0] right_b;
    logic signed [33:0] product_a;
    logic signed [33:0] product_b;

    always_ff @(posedge refiner_clk) begin
        if (operand_load) begin
            left_a  <= 17'(source[0] >>> source_shift[0]);
            right_a <= 17'(source[1] >>> source_shift[1]);
            left_b  <= 17'(source[2] >>> source_shift[2]);
            right_b <= 17'(source[3] >>> source_shift[3]);
        end
    end

    rpe_gn_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_mult_a (
        .clk     (refiner_clk),
        .a       (left_a),
        .b       (right_a),
        .product (product_a)
    );

    rpe_gn_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) u_mult_b (
        .clk     (refiner_clk),
        .a       (left_b),
        .b       (right_b),
        .product (product_b)
    );

    // Cofactors, each as the difference of two products
    logic signed [32:0] cofactor_new;
    logic [32:0]        cofactor_bits;
    logic               pivot_fail_a;

    assign cofactor_new = 33'(product_a - product_b);

    always_ff @(posedge refiner_clk) begin
        for (int i = 0; i < 6; i++) begin
            if (phase == 6'(i + 4)) begin
                cofactors[i] <= cofactor_new;
            end
        end
    end

    assign cofactor_bits = ones_magnitude(cofactors[0]) | ones_magnitude(cofactors[1]) | ones_magnitude(cofactors[2])
                         | ones_magnitude(cofactors[3]) | ones_magnitude(cofactors[4]) | ones_magnitude(cofactors[5]);

    // First two pivots: a00 and C22 / a00, with a00 still in the operand register
    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd10) begin
            shift_c      <= fit_shift(cofactor_bits);
            pivot_fail_a <= (left_a < $signed({1'b0, pivot})) || (34'(cofactors[5]) < product_a);
        end
    end

    // Determinant and numerators
    logic signed [32:0] determinant;
    logic signed [32:0] numerator [3];

    always_ff @(posedge refiner_clk) begin
        case (phase)
            6'd14: begin
                determinant  <= 33'(product_a);
                numerator[0] <= 33'(product_b);
            end
            6'd15, 6'd16: begin
                determinant  <= determinant + 33'(product_a);
                numerator[0] <= numerator[0] + 33'(product_b);
            end
            6'd17: begin
                numerator[1] <= 33'(product_a);
                numerator[2] <= 33'(product_b);
            end
            6'd18, 6'd19: begin
                numerator[1] <= numerator[1] + 33'(product_a);
                numerator[2] <= numerator[2] + 33'(product_b);
            end
            default: begin
            end
        endcase
    end

    // Third pivot: det / C22, then the magnitudes of the numerators
    logic        pivot_fail_b;
    logic [32:0] magnitude [3];
    logic [2:0]  negative;
    logic [2:0]  zero;

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd20) begin
            pivot_fail_b <= (34'(determinant) < product_a) || (determinant <= 0);
            for (int i = 0; i < 3; i++) begin
                magnitude[i] <= numerator[i][32] ? 33'(-numerator[i]) : 33'(numerator[i]);
                negative[i]  <= numerator[i][32];
                zero[i]      <= (numerator[i] == '0);
            end
        end
    end

    // Normalize to 16-bit mantissas
    logic [5:0]        determinant_length;
    logic [5:0]        numerator_length [3];
    logic [15:0]       determinant_mantissa;
    logic [15:0]       numerator_mantissa [3];
    logic signed [7:0] exponent [3];

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd21) begin
            determinant_length <= bit_length(33'(determinant));
            for (int i = 0; i < 3; i++) begin
                numerator_length[i] <= bit_length(magnitude[i]);
            end
        end
    end

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd22) begin
            determinant_mantissa <= mantissa(33'(determinant), determinant_length);
            for (int i = 0; i < 3; i++) begin
                numerator_mantissa[i] <= mantissa(magnitude[i], numerator_length[i]);
                exponent[i] <= 8'(numerator_length[i]) - 8'(determinant_length) + 8'(shift_b) - 8'(shift_a) - 8'sd6;
            end
        end
    end

    assign scaled_mantissa = numerator_mantissa[2];

    // Divide the mantissas; the theta numerator is first scaled by 4/pi
    logic [17:0] quotient [3];
    logic        divide_load;
    logic        divide_step;
    logic [16:0] theta_numerator;

    assign divide_load     = (phase == 6'd26);
    assign divide_step     = (phase >= 6'd27) && (phase <= 6'd44);
    assign theta_numerator = 17'(product_a >>> 15);

    rpe_gn_divider u_divide_y (
        .clk       (refiner_clk),
        .load      (divide_load),
        .step      (divide_step),
        .numerator ({1'b0, numerator_mantissa[0]}),
        .divisor   (determinant_mantissa),
        .quotient  (quotient[0])
    );

    rpe_gn_divider u_divide_z (
        .clk       (refiner_clk),
        .load      (divide_load),
        .step      (divide_step),
        .numerator ({1'b0, numerator_mantissa[1]}),
        .divisor   (determinant_mantissa),
        .quotient  (quotient[1])
    );

    rpe_gn_divider u_divide_theta (
        .clk       (refiner_clk),
        .load      (divide_load),
        .step      (divide_step),
        .numerator (theta_numerator),
        .divisor   (determinant_mantissa),
        .quotient  (quotient[2])
    );

    // Scale the quotients by their exponents, rounding and saturating
    logic [4:0]  right_shift [3];
    logic [19:0] rounded [3];
    logic [14:0] step_magnitude [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            right_shift[i] = (exponent[i] < -8'sd19) ? 5'd19 : 5'(-exponent[i]);
            rounded[i]     = ({2'b00, quotient[i]} + (20'd1 << (right_shift[i] - 5'd1))) >> right_shift[i];
        end
    end

    always_ff @(posedge refiner_clk) begin
        if (phase == 6'd45) begin
            for (int i = 0; i < 3; i++) begin
                if (!exponent[i][7] || rounded[i] > 20'd32767) begin
                    step_magnitude[i] <= 15'h7FFF;
                end else begin
                    step_magnitude[i] <= rounded[i][14:0];
                end
            end
        end
    end

    // Signed steps, zero for a singular system
    always_ff @(posedge refiner_clk) begin
        if (phase == 6'(LAST_PHASE)) begin
            singular   <= pivot_fail_a || pivot_fail_b;
            step_y     <= (pivot_fail_a || pivot_fail_b || zero[0]) ? 16'sd0
                        : negative[0] ? -$signed({1'b0, step_magnitude[0]}) : $signed({1'b0, step_magnitude[0]});
            step_z     <= (pivot_fail_a || pivot_fail_b || zero[1]) ? 16'sd0
                        : negative[1] ? -$signed({1'b0, step_magnitude[1]}) : $signed({1'b0, step_magnitude[1]});
            step_theta <= (pivot_fail_a || pivot_fail_b || zero[2]) ? 16'sd0
                        : negative[2] ? -$signed({1'b0, step_magnitude[2]}) : $signed({1'b0, step_magnitude[2]});
        end
    end

endmodule
