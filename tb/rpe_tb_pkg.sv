// Testbench constants and reporting
package rpe_tb_pkg;

    // Line timing
    localparam int COLUMNS       = 2048;
    localparam int LINE_CYCLES   = 2250;
    localparam int CREDIT_POOL   = 8;
    localparam int CREDIT_LIMIT  = 3;
    localparam int RECORD_WORDS  = 259;
    localparam int TARGETS       = 256;
    localparam int LATENCY_LIMIT = 4750;

    // Ring packets
    localparam logic [3:0] NODE_ID = 4'h5;

    typedef logic [15:0] flit_list_t[$];

    localparam logic [1:0] KIND_READ        = 2'd0;
    localparam logic [1:0] KIND_WRITE       = 2'd1;
    localparam logic [1:0] KIND_READ_REPLY  = 2'd2;
    localparam logic [1:0] KIND_WRITE_REPLY = 2'd3;

    localparam int STATUS_OK       = 0;
    localparam int STATUS_BUSY     = 1;
    localparam int STATUS_RESET    = 2;
    localparam int STATUS_BAD_ADDR = 3;
    localparam int STATUS_NONE     = -1;

    localparam logic [3:0] SPACE_REGS        = 4'd0;
    localparam logic [3:0] SPACE_CALIBRATION = 4'd1;
    localparam logic [3:0] SPACE_SIGNATURE   = 4'd2;
    localparam logic [3:0] SPACE_DISTANCE    = 4'd3;

    // Registers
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

    // Shared run state
    string           run_name = "";
    longint unsigned core_cycle = 0;
    longint unsigned ring_cycle = 0;
    int unsigned     errors = 0;
    int unsigned     error_lines = 0;
    int unsigned     run_seed = 1;

    // Checks are off and the drivers send noise while the design runs from an unknown state
    bit checking = 1'b1;
    bit noise = 1'b0;

    // Report a failed check
    // Only the first lines are printed so that a broken design does not flood the log.
    function automatic void fail(string message);
        errors++;
        if (error_lines < 40) begin
            error_lines++;
            $display("ERROR %s core cycle %0d: %s", run_name, core_cycle, message);
        end
    endfunction

    function automatic void note(string message);
        $display("[%s core %0d] %s", run_name, core_cycle, message);
    endfunction

    // Seed a generator
    function automatic int unsigned random_seed(int unsigned seed, int unsigned stream);
        int unsigned state;
        state = (seed + 1) * 32'h9E37_79B9 + stream * 32'h7F4A_7C15;
        return (state == 0) ? 32'h1234_5678 : state;
    endfunction

    // Step a xorshift generator
    // Every process keeps a state of its own, so the stimulus does not depend on the order in
    // which a simulator runs processes that wake on the same edge.
    function automatic int unsigned random_next(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
        return random_next(state) % limit;
    endfunction

    // Build ring flits
    function automatic logic [15:0] request_header(logic [1:0] kind, logic [3:0] node, logic [3:0] tag,
                                                   int words);
        return {kind, 2'b00, node, tag, 4'(words - 1)};
    endfunction

    function automatic logic [15:0] address_flit(logic [3:0] space, logic [9:0] address);
        return {space, 2'b00, address};
    endfunction

    // Name table spaces
    function automatic string space_name(logic [3:0] space);
        case (space)
            SPACE_REGS:        return "registers";
            SPACE_CALIBRATION: return "calibration";
            SPACE_SIGNATURE:   return "signature";
            SPACE_DISTANCE:    return "distance";
            default:           return $sformatf("space %0d", space);
        endcase
    endfunction

endpackage
