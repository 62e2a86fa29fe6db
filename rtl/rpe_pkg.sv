// Sylph-RPE shared constants
package rpe_pkg;

    // Line and profile sizes
    localparam int COLUMNS        = 2048;
    localparam int TARGETS        = 256;
    localparam int SIGNATURE_LEN  = 512;
    localparam int GRID_NODES     = 32;
    localparam int CLOSE_CYCLES   = 190;
    localparam int SEARCH_PERIOD  = 2250;
    localparam int INITIAL_CREDITS = 8;
    localparam int ITERATIONS     = 5;

    // Latencies ahead of the search, from a point's capture edge at the pins
    localparam int RX_LATENCY        = 2;
    localparam int MAPPER_LATENCY    = 10;
    localparam int RESAMPLER_LATENCY = 1;
    localparam int START_LATENCY     = 1;

    // The receiver closes a profile early by those latencies, so that in continuous streaming
    // search_start comes CLOSE_CYCLES after the capture of the last point.
    localparam int CLOSE_TIMEOUT = CLOSE_CYCLES - RX_LATENCY - MAPPER_LATENCY - RESAMPLER_LATENCY -
                                   START_LATENCY;

    // Scan chains: twenty-two on core_clk, two on ring_clk
    localparam int SCAN_CHAINS    = 24;

    // Ring node
    localparam logic [3:0] NODE_ID = 4'h5;

    localparam logic [1:0] KIND_READ        = 2'b00;
    localparam logic [1:0] KIND_WRITE       = 2'b01;
    localparam logic [1:0] KIND_READ_REPLY  = 2'b10;
    localparam logic [1:0] KIND_WRITE_REPLY = 2'b11;

    localparam logic [1:0] STATUS_OK       = 2'd0;
    localparam logic [1:0] STATUS_BUSY     = 2'd1;
    localparam logic [1:0] STATUS_RESET    = 2'd2;
    localparam logic [1:0] STATUS_BAD_ADDR = 2'd3;

    localparam logic [3:0] SPACE_REGS        = 4'd0;
    localparam logic [3:0] SPACE_CALIBRATION = 4'd1;
    localparam logic [3:0] SPACE_SIGNATURE   = 4'd2;
    localparam logic [3:0] SPACE_DISTANCE    = 4'd3;

    // Register word addresses
    localparam logic [9:0] REG_ID          = 10'h000;
    localparam logic [9:0] REG_CONTROL     = 10'h001;
    localparam logic [9:0] REG_STATUS      = 10'h002;
    localparam logic [9:0] REG_THRESHOLD   = 10'h003;
    localparam logic [9:0] REG_SPACING     = 10'h004;
    localparam logic [9:0] REG_N_MIN       = 10'h005;
    localparam logic [9:0] REG_NOMINAL     = 10'h006;
    localparam logic [9:0] REG_SEARCH_BASE = 10'h007;
    localparam logic [9:0] REG_PIVOT_MIN   = 10'h008;
    localparam logic [9:0] REG_DIST_ORIGIN = 10'h009;
    localparam logic [9:0] REG_PROFILES    = 10'h010;
    localparam logic [9:0] REG_RECORDS     = 10'h011;
    localparam logic [9:0] REG_DROPPED     = 10'h012;
    localparam logic [9:0] REG_ORDER_ERR   = 10'h013;
    localparam logic [9:0] REG_INCOMPLETE  = 10'h014;
    localparam logic [9:0] REG_OVERRUN     = 10'h015;
    localparam logic [9:0] REG_RING_ERR    = 10'h016;

    localparam logic [31:0] ID_VALUE = 32'h5250_4501;

    // Register reset values
    localparam logic [7:0]  THRESHOLD_RESET   = 8'd16;
    localparam logic [15:0] SPACING_RESET     = 16'd48;
    localparam logic [8:0]  N_MIN_RESET       = 9'd16;
    localparam logic [15:0] PIVOT_MIN_RESET   = 16'd16;

    // Wear record flags
    localparam int FLAG_INCOMPLETE = 0;
    localparam int FLAG_OVERRUN    = 1;
    localparam int FLAG_ORDER      = 2;
    localparam int FLAG_FEW_POINTS = 3;
    localparam int FLAG_SINGULAR   = 4;
    localparam int FLAG_OFF_GRID   = 5;

    localparam logic [1:0] RECORD_TAG = 2'b10;
    localparam int RECORD_WORDS = 1 + TARGETS + 2;

    // Engine settings from the register file
    typedef struct packed {
        logic [7:0]  threshold;
        logic [15:0] spacing;
        logic [8:0]  n_min;
        logic [15:0] nominal_ty;
        logic [15:0] nominal_tz;
        logic [8:0]  search_base;
        logic [15:0] pivot_min;
        logic [15:0] dist_origin_y;
        logic [15:0] dist_origin_z;
    } settings_t;

endpackage
