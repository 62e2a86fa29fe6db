// Calibration mapper
module rpe_cal_mapper
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  settings_t   settings,

    input  logic        pt_valid,
    input  logic [10:0] pt_column,
    input  logic [15:0] pt_row,
    input  logic [7:0]  pt_intensity,
    input  logic        pt_open,
    input  logic        pt_close,
    input  logic        pt_incomplete,
    input  logic        pt_order_err,

    output logic        cal_even_p0_en,
    output logic [8:0]  cal_even_p0_addr,
    input  logic [31:0] cal_even_p0_rdata,
    output logic        cal_even_p1_en,
    output logic [8:0]  cal_even_p1_addr,
    input  logic [31:0] cal_even_p1_rdata,
    output logic        cal_odd_p0_en,
    output logic [8:0]  cal_odd_p0_addr,
    input  logic [31:0] cal_odd_p0_rdata,
    output logic        cal_odd_p1_en,
    output logic [8:0]  cal_odd_p1_addr,
    input  logic [31:0] cal_odd_p1_rdata,

    output logic        mp_valid,
    output logic [15:0] mp_y,
    output logic [15:0] mp_z,
    output logic        mp_bright,
    output logic        mp_open,
    output logic        mp_close,
    output logic        mp_incomplete,
    output logic        mp_order_err
);

    localparam int LATENCY = 10;

    // Delay the markers to stay with their point
    typedef struct packed {
        logic valid;
        logic bright;
        logic open;
        logic close;
        logic incomplete;
        logic order_err;
    } marker_t;

    marker_t marker_pipe [LATENCY];
    marker_t marker_in;

    assign marker_in.valid      = pt_valid;
    assign marker_in.bright     = pt_intensity >= settings.threshold;
    assign marker_in.open       = pt_open;
    assign marker_in.close      = pt_close;
    assign marker_in.incomplete = pt_incomplete;
    assign marker_in.order_err  = pt_order_err;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < LATENCY; stage++) begin
                marker_pipe[stage] <= '0;
            end
        end else begin
            marker_pipe[0] <= marker_in;
            for (int stage = 1; stage < LATENCY; stage++) begin
                marker_pipe[stage] <= marker_pipe[stage-1];
            end
        end
    end

    assign mp_valid      = marker_pipe[LATENCY-1].valid;
    assign mp_bright     = marker_pipe[LATENCY-1].bright;
    assign mp_open       = marker_pipe[LATENCY-1].open;
    assign mp_close      = marker_pipe[LATENCY-1].close;
    assign mp_incomplete = marker_pipe[LATENCY-1].incomplete;
    assign mp_order_err  = marker_pipe[LATENCY-1].order_err;

    // Scale both coordinates by 31/2048
    logic [15:0] scaled_column;
    logic [15:0] scaled_row;
    logic [20:0] row_times_31;

    assign row_times_31 = {pt_row, 5'd0} - {5'd0, pt_row};

    always_ff @(posedge clk) begin
        scaled_column <= {pt_column, 5'd0} - {5'd0, pt_column};
        scaled_row    <= row_times_31[20:5];
    end

    // Address the four nodes
    // The column cx + 1 never carries into the row bits, because cx is at most 30.
    logic [4:0]  cell_x;
    logic [4:0]  cell_y;
    logic [3:0]  even_row;
    logic [3:0]  odd_row;
    logic [4:0]  next_x;

    assign cell_x   = scaled_column[15:11];
    assign cell_y   = scaled_row[15:11];
    assign even_row = cell_y[4:1] + {3'd0, cell_y[0]};
    assign odd_row  = cell_y[4:1];
    assign next_x   = cell_x + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_even_p0_en <= 1'b0;
            cal_even_p1_en <= 1'b0;
            cal_odd_p0_en  <= 1'b0;
            cal_odd_p1_en  <= 1'b0;
        end else begin
            cal_even_p0_en <= marker_pipe[0].valid;
            cal_even_p1_en <= marker_pipe[0].valid;
            cal_odd_p0_en  <= marker_pipe[0].valid;
            cal_odd_p1_en  <= marker_pipe[0].valid;
        end
    end

    always_ff @(posedge clk) begin
        cal_even_p0_addr <= {even_row, cell_x};
        cal_even_p1_addr <= {even_row, next_x};
        cal_odd_p0_addr  <= {odd_row, cell_x};
        cal_odd_p1_addr  <= {odd_row, next_x};
    end

    // Carry the fractions and the bank order to the read data
    logic [10:0] fraction_x_pipe [2:4];
    logic [10:0] fraction_y_pipe [2:7];
    logic        odd_cell_pipe [2:4];

    always_ff @(posedge clk) begin
        fraction_x_pipe[2] <= scaled_column[10:0];
        fraction_y_pipe[2] <= scaled_row[10:0];
        odd_cell_pipe[2]   <= cell_y[0];
        for (int stage = 3; stage <= 4; stage++) begin
            fraction_x_pipe[stage] <= fraction_x_pipe[stage-1];
            odd_cell_pipe[stage]   <= odd_cell_pipe[stage-1];
        end
        for (int stage = 3; stage <= 7; stage++) begin
            fraction_y_pipe[stage] <= fraction_y_pipe[stage-1];
        end
    end

    // Order the nodes by row and take the differences along x
    // Index 0 is y and index 1 is z. Near is column cx and far is column cx + 1.
    logic [31:0] upper_near;
    logic [31:0] upper_far;
    logic [31:0] lower_near;
    logic [31:0] lower_far;

    assign upper_near = odd_cell_pipe[4] ? cal_odd_p0_rdata : cal_even_p0_rdata;
    assign upper_far  = odd_cell_pipe[4] ? cal_odd_p1_rdata : cal_even_p1_rdata;
    assign lower_near = odd_cell_pipe[4] ? cal_even_p0_rdata : cal_odd_p0_rdata;
    assign lower_far  = odd_cell_pipe[4] ? cal_even_p1_rdata : cal_odd_p1_rdata;

    logic [15:0] upper_start [2];
    logic [15:0] lower_start [2];
    logic [16:0] upper_step [2];
    logic [16:0] lower_step [2];
    logic [10:0] fraction_x;

    always_ff @(posedge clk) begin
        for (int axis = 0; axis < 2; axis++) begin
            upper_start[axis] <= upper_near[16*(1-axis) +: 16];
            lower_start[axis] <= lower_near[16*(1-axis) +: 16];
            upper_step[axis]  <= 17'($signed(upper_far[16*(1-axis) +: 16]))
                                 - 17'($signed(upper_near[16*(1-axis) +: 16]));
            lower_step[axis]  <= 17'($signed(lower_far[16*(1-axis) +: 16]))
                                 - 17'($signed(lower_near[16*(1-axis) +: 16]));
        end
        fraction_x <= fraction_x_pipe[4];
    end

    // Interpolate the upper and lower rows along x
    logic [15:0] upper_start_q [2];
    logic [15:0] lower_start_q [2];
    logic [22:0] upper_low [2];
    logic [21:0] upper_high [2];
    logic [22:0] lower_low [2];
    logic [21:0] lower_high [2];
    logic [15:0] upper [2];
    logic [15:0] lower [2];

    always_ff @(posedge clk) begin
        for (int axis = 0; axis < 2; axis++) begin
            upper_start_q[axis] <= upper_start[axis];
            lower_start_q[axis] <= lower_start[axis];
            upper_low[axis]     <= 23'($signed(upper_step[axis]) * $signed({1'b0, fraction_x[5:0]}));
            upper_high[axis]    <= 22'($signed(upper_step[axis]) * $signed({1'b0, fraction_x[10:6]}));
            lower_low[axis]     <= 23'($signed(lower_step[axis]) * $signed({1'b0, fraction_x[5:0]}));
            lower_high[axis]    <= 22'($signed(lower_step[axis]) * $signed({1'b0, fraction_x[10:6]}));
        end
    end

    always_ff @(posedge clk) begin
        for (int axis = 0; axis < 2; axis++) begin
            upper[axis] <= interpolate(upper_start_q[axis], upper_low[axis], upper_high[axis]);
            lower[axis] <= interpolate(lower_start_q[axis], lower_low[axis], lower_high[axis]);
        end
    end

    // Interpolate between the rows along y
    logic [15:0] column_start [2];
    logic [16:0] column_step [2];
    logic [15:0] column_start_q [2];
    logic [22:0] column_low [2];
    logic [21:0] column_high [2];
    logic [10:0] fraction_y;

    always_ff @(posedge clk) begin
        for (int axis = 0; axis < 2; axis++) begin
            column_start[axis] <= upper[axis];
            column_step[axis]  <= 17'($signed(lower[axis])) - 17'($signed(upper[axis]));
        end
        fraction_y <= fraction_y_pipe[7];
    end

    always_ff @(posedge clk) begin
        for (int axis = 0; axis < 2; axis++) begin
            column_start_q[axis] <= column_start[axis];
            column_low[axis]     <= 23'($signed(column_step[axis]) * $signed({1'b0, fraction_y[5:0]}));
            column_high[axis]    <= 22'($signed(column_step[axis]) * $signed({1'b0, fraction_y[10:6]}));
        end
    end

    always_ff @(posedge clk) begin
        mp_y <= interpolate(column_start_q[0], column_low[0], column_high[0]);
        mp_z <= interpolate(column_start_q[1], column_low[1], column_high[1]);
    end

    // Add the start to the step times the fraction, rounded half up
    // The result lies between the two nodes, so 16 bits hold it without saturation.
    function automatic logic [15:0] interpolate(input logic [15:0] start, input logic [22:0] low,
                                                input logic [21:0] high);
        logic [27:0] sum;
        sum = {start[15], start, 11'd0} + {{5{low[22]}}, low} + {high, 6'd0} + 28'd1024;
        return sum[26:11];
    endfunction

endmodule
