// Register file and table access
module rpe_regs
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Crossing from the ring
    output logic        req_pop,
    input  logic [32:0] req_data,
    input  logic        req_empty,
    output logic        rsp_push,
    output logic [31:0] rsp_data,
    input  logic        rsp_full,
    input  logic        ring_in_reset,
    input  logic        ring_error,

    // Engine control and status
    output settings_t   settings,
    output logic        run,
    input  logic [3:0]  status,

    // Counter events
    input  logic        count_profile,
    input  logic        count_record,
    input  logic        count_dropped,
    input  logic        count_order,
    input  logic        count_incomplete,
    input  logic        count_overrun,

    // Table port: calibration even/odd, signature, distance even/odd
    output logic [4:0]  table_en,
    output logic        table_we,
    output logic [8:0]  table_addr,
    output logic [31:0] table_wdata,
    input  logic [31:0] table_rdata [5]
);

    localparam int TABLE_CAL_EVEN  = 0;
    localparam int TABLE_SIG       = 2;
    localparam int TABLE_DIST_EVEN = 3;

    typedef enum logic [2:0] {
        R_IDLE,
        R_DECODE,
        R_WRITE,
        R_STATUS,
        R_READ_ISSUE,
        R_READ_WAIT,
        R_READ_DATA,
        R_READ_PUSH
    } state_t;

    state_t state;

    // Registers
    logic [7:0]  threshold;
    logic [15:0] spacing;
    logic [8:0]  n_min;
    logic [31:0] nominal;
    logic [8:0]  search_base;
    logic [15:0] pivot_min;
    logic [31:0] dist_origin;

    logic [15:0] profiles;
    logic [15:0] records;
    logic [15:0] dropped;
    logic [15:0] order_err;
    logic [15:0] incomplete;
    logic [15:0] overrun;
    logic [15:0] ring_err;

    // Drive the engine settings
    always_comb begin
        settings.threshold     = threshold;
        settings.spacing       = spacing;
        settings.n_min         = (n_min < 9'd3) ? 9'd3 : n_min;
        settings.nominal_ty    = nominal[31:16];
        settings.nominal_tz    = nominal[15:0];
        settings.search_base   = search_base;
        settings.pivot_min     = pivot_min;
        settings.dist_origin_y = dist_origin[31:16];
        settings.dist_origin_z = dist_origin[15:0];
    end

    // Request being served
    logic        cmd_write;
    logic [3:0]  cmd_space;
    logic [1:0]  cmd_spare;
    logic [9:0]  cmd_address;
    logic [3:0]  cmd_left;
    logic [1:0]  cmd_status;
    logic [10:0] cmd_last;
    logic        cmd_table;
    logic        stopped;
    logic        range_ok;
    logic [1:0]  decoded_status;

    assign cmd_last  = {1'b0, cmd_address} + {7'd0, cmd_left};
    assign cmd_table = (cmd_space != SPACE_REGS);
    assign stopped   = !run && !status[0];

    always_comb begin
        case (cmd_space)
            SPACE_REGS: begin
                range_ok = (cmd_last <= 11'(REG_DIST_ORIGIN)) ||
                           (cmd_address >= REG_PROFILES && cmd_last <= 11'(REG_RING_ERR));
            end
            SPACE_CALIBRATION, SPACE_DISTANCE: begin
                range_ok = (cmd_last < 11'd1024);
            end
            SPACE_SIGNATURE: begin
                range_ok = (cmd_last < 11'd512);
            end
            default: begin
                range_ok = 1'b0;
            end
        endcase
    end

    always_comb begin
        if (!range_ok || cmd_spare != 2'd0) begin
            decoded_status = STATUS_BAD_ADDR;
        end else if (cmd_table && !stopped) begin
            decoded_status = STATUS_BUSY;
        end else begin
            decoded_status = STATUS_OK;
        end
    end

    // Map the current word to its bank and address
    logic [2:0] target;
    logic [8:0] target_addr;

    always_comb begin
        if (cmd_space == SPACE_SIGNATURE) begin
            target      = 3'(TABLE_SIG);
            target_addr = cmd_address[8:0];
        end else begin
            target      = 3'((cmd_space == SPACE_DISTANCE) ? TABLE_DIST_EVEN : TABLE_CAL_EVEN) +
                          {2'd0, cmd_address[5]};
            target_addr = {cmd_address[9:6], cmd_address[4:0]};
        end
    end

    // Read a register
    logic [31:0] register_value;

    always_comb begin
        case (cmd_address)
            REG_ID:          register_value = ID_VALUE;
            REG_CONTROL:     register_value = {31'd0, run};
            REG_STATUS:      register_value = {28'd0, status};
            REG_THRESHOLD:   register_value = {24'd0, threshold};
            REG_SPACING:     register_value = {16'd0, spacing};
            REG_N_MIN:       register_value = {23'd0, n_min};
            REG_NOMINAL:     register_value = nominal;
            REG_SEARCH_BASE: register_value = {23'd0, search_base};
            REG_PIVOT_MIN:   register_value = {16'd0, pivot_min};
            REG_DIST_ORIGIN: register_value = dist_origin;
            REG_PROFILES:    register_value = {16'd0, profiles};
            REG_RECORDS:     register_value = {16'd0, records};
            REG_DROPPED:     register_value = {16'd0, dropped};
            REG_ORDER_ERR:   register_value = {16'd0, order_err};
            REG_INCOMPLETE:  register_value = {16'd0, incomplete};
            REG_OVERRUN:     register_value = {16'd0, overrun};
            REG_RING_ERR:    register_value = {16'd0, ring_err};
            default:         register_value = '0;
        endcase
    end

    // Step through the request
    logic        take_word;
    logic        write_word;
    logic [31:0] read_word;
    logic [2:0]  read_target;

    // Words of a refused write are taken and dropped
    assign take_word  = !ring_in_reset && !req_empty && (state == R_WRITE) && !req_data[32];
    assign write_word = take_word && (cmd_status == STATUS_OK);
    assign req_pop    = take_word || (!ring_in_reset && !req_empty && state == R_IDLE);
    assign rsp_push   = !ring_in_reset && !rsp_full && (state == R_STATUS || state == R_READ_PUSH);

    logic [31:0] table_word;

    always_comb begin
        table_word = table_rdata[0];
        for (int t = 1; t < 5; t++) begin
            if (read_target == 3'(t)) begin
                table_word = table_rdata[t];
            end
        end
    end

    always_comb begin
        if (state == R_STATUS) begin
            rsp_data = {30'd0, cmd_status};
        end else if (cmd_table) begin
            rsp_data = table_word;
        end else begin
            rsp_data = read_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= R_IDLE;
            cmd_status <= STATUS_OK;
        end else if (ring_in_reset) begin
            state <= R_IDLE;
        end else begin
            case (state)
                R_IDLE: begin
                    if (!req_empty && req_data[32]) begin
                        state <= R_DECODE;
                    end
                end
                R_DECODE: begin
                    cmd_status <= decoded_status;
                    state      <= cmd_write ? R_WRITE : R_STATUS;
                end
                R_WRITE: begin
                    if (take_word && cmd_left == 4'd0) begin
                        state <= R_STATUS;
                    end else if (!req_empty && req_data[32]) begin
                        state <= R_IDLE;
                    end
                end
                R_STATUS: begin
                    if (!rsp_full) begin
                        if (!cmd_write && cmd_status == STATUS_OK) begin
                            state <= R_READ_ISSUE;
                        end else begin
                            state <= R_IDLE;
                        end
                    end
                end
                R_READ_ISSUE: begin
                    state <= cmd_table ? R_READ_WAIT : R_READ_PUSH;
                end
                R_READ_WAIT: begin
                    state <= R_READ_DATA;
                end
                R_READ_DATA: begin
                    state <= R_READ_PUSH;
                end
                default: begin
                    if (!rsp_full) begin
                        state <= (cmd_left == 4'd0) ? R_IDLE : R_READ_ISSUE;
                    end
                end
            endcase
        end
    end

    // Take the command and step it per word
    always_ff @(posedge clk) begin
        if (state == R_IDLE && req_pop && req_data[32]) begin
            cmd_write   <= req_data[31];
            cmd_left    <= req_data[19:16];
            cmd_space   <= req_data[15:12];
            cmd_spare   <= req_data[11:10];
            cmd_address <= req_data[9:0];
        end else if (take_word || (state == R_READ_PUSH && rsp_push)) begin
            cmd_left    <= cmd_left - 4'd1;
            cmd_address <= cmd_address + 10'd1;
        end
    end

    // Capture read data: a register at once, a table word from its capture register two cycles
    // after the read, where it stays until the next read of that port
    always_ff @(posedge clk) begin
        if (state == R_READ_ISSUE) begin
            read_word   <= register_value;
            read_target <= target;
        end
    end

    // Drive the table port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_en <= '0;
            table_we <= 1'b0;
        end else begin
            table_en <= '0;
            table_we <= 1'b0;
            if (cmd_table && (write_word || (state == R_READ_ISSUE && !ring_in_reset))) begin
                table_en[target] <= 1'b1;
                table_we         <= write_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == R_READ_ISSUE || write_word) begin
            table_addr  <= target_addr;
            table_wdata <= req_data[31:0];
        end
    end

    // Write registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run         <= 1'b0;
            threshold   <= THRESHOLD_RESET;
            spacing     <= SPACING_RESET;
            n_min       <= N_MIN_RESET;
            nominal     <= '0;
            search_base <= '0;
            pivot_min   <= PIVOT_MIN_RESET;
            dist_origin <= '0;
        end else if (write_word && !cmd_table) begin
            case (cmd_address)
                REG_CONTROL:     run         <= req_data[0];
                REG_THRESHOLD:   threshold   <= req_data[7:0];
                REG_SPACING:     spacing     <= req_data[15:0];
                REG_N_MIN:       n_min       <= req_data[8:0];
                REG_NOMINAL:     nominal     <= req_data[31:0];
                REG_SEARCH_BASE: search_base <= req_data[8:0];
                REG_PIVOT_MIN:   pivot_min   <= req_data[15:0];
                REG_DIST_ORIGIN: dist_origin <= req_data[31:0];
                default: begin
                end
            endcase
        end
    end

    // Count events in 16 bits, wrapping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            profiles   <= '0;
            records    <= '0;
            dropped    <= '0;
            order_err  <= '0;
            incomplete <= '0;
            overrun    <= '0;
            ring_err   <= '0;
        end else begin
            profiles   <= profiles + 16'(count_profile);
            records    <= records + 16'(count_record);
            dropped    <= dropped + 16'(count_dropped);
            order_err  <= order_err + 16'(count_order);
            incomplete <= incomplete + 16'(count_incomplete);
            overrun    <= overrun + 16'(count_overrun);
            ring_err   <= ring_err + 16'(ring_error);
        end
    end

endmodule
