// Sylph-RPE rail-profile engine
module sylph_rpe
    import rpe_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // West: stripe link
    input  logic                   stripe_valid,
    input  logic [10:0]            stripe_column,
    input  logic [15:0]            stripe_row,
    input  logic [7:0]             stripe_intensity,
    output logic                   stripe_credit,

    // East: wear stream
    output logic                   wear_valid,
    output logic [31:0]            wear_data,
    input  logic                   wear_ready,

    // South: register ring
    input  logic                   ring_in_valid,
    input  logic [15:0]            ring_in_data,
    output logic                   ring_out_valid,
    output logic [15:0]            ring_out_data
);

    // Resets
    logic rst_n;
    logic rst_port_n;
    logic ring_rst_sync_n;

    rpe_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    // The port registers clear as soon as the pin falls, and come out of reset with the
    // core logic or one edge after it, never before. The AND of two synchronizer outputs
    // cannot glitch, because with the minimum reset length they never change in opposite
    // directions on the same edge.
    logic port_rst_sync_n;

    rpe_reset_sync #(.SYNC_ASSERT(1'b0)) u_port_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (port_rst_sync_n)
    );

    assign rst_port_n = port_rst_sync_n & rst_n;

    rpe_reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // Clock gates
    logic lanes_enable;
    logic refiner_enable;
    logic lanes_clk;
    logic refiner_clk;

    rpe_clock_gate u_cg_lanes (
        .clk       (core_clk),
        .enable    (lanes_enable),
        .scan_en   (scan_en),
        .gated_clk (lanes_clk)
    );

    rpe_clock_gate u_cg_refiner (
        .clk       (core_clk),
        .enable    (refiner_enable),
        .scan_en   (scan_en),
        .gated_clk (refiner_clk)
    );

    // Memory ports, one entry per instance
    localparam int MEMORIES  = 8;
    localparam int CAL_EVEN  = 0;
    localparam int CAL_ODD   = 1;
    localparam int PROF0     = 2;
    localparam int PROF1     = 3;
    localparam int PROF2     = 4;
    localparam int SIG       = 5;
    localparam int DIST_EVEN = 6;
    localparam int DIST_ODD  = 7;

    logic        mem_p0_en    [MEMORIES];
    logic        mem_p0_we    [MEMORIES];
    logic [3:0]  mem_p0_wmask [MEMORIES];
    logic [8:0]  mem_p0_addr  [MEMORIES];
    logic [31:0] mem_p0_wdata [MEMORIES];
    logic [31:0] mem_p0_rdata [MEMORIES];
    logic        mem_p1_en    [MEMORIES];
    logic [8:0]  mem_p1_addr  [MEMORIES];
    logic [31:0] mem_p1_rdata [MEMORIES];

    // Engine control
    settings_t settings;
    logic      run;
    logic [3:0] status;

    // Stripe receiver
    logic        pt_valid;
    logic [10:0] pt_column;
    logic [15:0] pt_row;
    logic [7:0]  pt_intensity;
    logic        pt_open;
    logic        pt_close;
    logic        pt_incomplete;
    logic        pt_order_err;
    logic        order_drop;

    rpe_stripe_rx u_stripe_rx (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .rst_port_n       (rst_port_n),
        .run              (run),
        .stripe_valid     (stripe_valid),
        .stripe_column    (stripe_column),
        .stripe_row       (stripe_row),
        .stripe_intensity (stripe_intensity),
        .stripe_credit    (stripe_credit),
        .pt_valid         (pt_valid),
        .pt_column        (pt_column),
        .pt_row           (pt_row),
        .pt_intensity     (pt_intensity),
        .pt_open          (pt_open),
        .pt_close         (pt_close),
        .pt_incomplete    (pt_incomplete),
        .pt_order_err     (pt_order_err),
        .order_drop       (order_drop)
    );

    // Calibration mapper
    logic        cal_even_p0_en;
    logic [8:0]  cal_even_p0_addr;
    logic        cal_odd_p0_en;
    logic [8:0]  cal_odd_p0_addr;
    logic        mp_valid;
    logic [15:0] mp_y;
    logic [15:0] mp_z;
    logic        mp_bright;
    logic        mp_open;
    logic        mp_close;
    logic        mp_incomplete;
    logic        mp_order_err;

    rpe_cal_mapper u_cal_mapper (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .settings          (settings),
        .pt_valid          (pt_valid),
        .pt_column         (pt_column),
        .pt_row            (pt_row),
        .pt_intensity      (pt_intensity),
        .pt_open           (pt_open),
        .pt_close          (pt_close),
        .pt_incomplete     (pt_incomplete),
        .pt_order_err      (pt_order_err),
        .cal_even_p0_en    (cal_even_p0_en),
        .cal_even_p0_addr  (cal_even_p0_addr),
        .cal_even_p0_rdata (mem_p0_rdata[CAL_EVEN]),
        .cal_even_p1_en    (mem_p1_en[CAL_EVEN]),
        .cal_even_p1_addr  (mem_p1_addr[CAL_EVEN]),
        .cal_even_p1_rdata (mem_p1_rdata[CAL_EVEN]),
        .cal_odd_p0_en     (cal_odd_p0_en),
        .cal_odd_p0_addr   (cal_odd_p0_addr),
        .cal_odd_p0_rdata  (mem_p0_rdata[CAL_ODD]),
        .cal_odd_p1_en     (mem_p1_en[CAL_ODD]),
        .cal_odd_p1_addr   (mem_p1_addr[CAL_ODD]),
        .cal_odd_p1_rdata  (mem_p1_rdata[CAL_ODD]),
        .mp_valid          (mp_valid),
        .mp_y              (mp_y),
        .mp_z              (mp_z),
        .mp_bright         (mp_bright),
        .mp_open           (mp_open),
        .mp_close          (mp_close),
        .mp_incomplete     (mp_incomplete),
        .mp_order_err      (mp_order_err)
    );

    // Resampler
    logic        fill_open;
    logic        fill_grant;
    logic [1:0]  fill_buffer;
    logic        fill_close;
    logic [8:0]  fill_n_valid;
    logic [2:0]  fill_flags;
    logic        wr_en;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;

    rpe_resampler u_resampler (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .settings      (settings),
        .mp_valid      (mp_valid),
        .mp_y          (mp_y),
        .mp_z          (mp_z),
        .mp_bright     (mp_bright),
        .mp_open       (mp_open),
        .mp_close      (mp_close),
        .mp_incomplete (mp_incomplete),
        .mp_order_err  (mp_order_err),
        .fill_open     (fill_open),
        .fill_grant    (fill_grant),
        .fill_buffer   (fill_buffer),
        .fill_close    (fill_close),
        .fill_n_valid  (fill_n_valid),
        .fill_flags    (fill_flags),
        .wr_en         (wr_en),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data)
    );

    // Buffer control
    logic        write_active;
    logic [1:0]  write_buffer;
    logic        search_start;
    logic [8:0]  search_n_valid;
    logic        search_active;
    logic [1:0]  search_buffer;
    logic        search_done;
    logic [8:0]  o_star;
    logic [15:0] theta0;
    logic        few_points;
    logic        refine_start;
    logic [8:0]  refine_n_valid;
    logic [8:0]  refine_o_star;
    logic [15:0] refine_theta0;
    logic [5:0]  refine_seq;
    logic [5:0]  refine_flags;
    logic        refine_active;
    logic [1:0]  refine_buffer;
    logic        record_sent;
    logic        profile_opened;
    logic        profile_dropped;

    rpe_buffer_ctrl u_buffer_ctrl (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .profile_open   (pt_open),
        .profile_mapped (mp_close),
        .fill_open      (fill_open),
        .fill_grant     (fill_grant),
        .fill_buffer    (fill_buffer),
        .fill_close     (fill_close),
        .fill_n_valid   (fill_n_valid),
        .fill_flags     (fill_flags),
        .write_active   (write_active),
        .write_buffer   (write_buffer),
        .search_start   (search_start),
        .search_n_valid (search_n_valid),
        .search_active  (search_active),
        .search_buffer  (search_buffer),
        .search_done    (search_done),
        .o_star         (o_star),
        .theta0         (theta0),
        .few_points     (few_points),
        .refine_start   (refine_start),
        .refine_n_valid (refine_n_valid),
        .refine_o_star  (refine_o_star),
        .refine_theta0  (refine_theta0),
        .refine_seq     (refine_seq),
        .refine_flags   (refine_flags),
        .refine_active  (refine_active),
        .refine_buffer  (refine_buffer),
        // End the refine stage only when the record's last word has left the
        // port, because the wear output still holds up to two words after the
        // refiner's handover.
        .refine_done    (record_sent),
        .status         (status),
        .opened         (profile_opened),
        .dropped        (profile_dropped)
    );

    // Correlation search
    logic        search_rd_en;
    logic [8:0]  search_rd_addr;
    logic [31:0] search_rd_data;

    rpe_corr_search #(.LANES(LANES)) u_corr_search (
        .clk            (core_clk),
        .lanes_clk      (lanes_clk),
        .rst_n          (rst_n),
        .settings       (settings),
        .run            (run),
        .search_start   (search_start),
        .search_n_valid (search_n_valid),
        .prof_rd_en     (search_rd_en),
        .prof_rd_addr   (search_rd_addr),
        .prof_rd_data   (search_rd_data),
        .sig_rd_en      (mem_p1_en[SIG]),
        .sig_rd_addr    (mem_p1_addr[SIG]),
        .sig_rd_data    (mem_p1_rdata[SIG]),
        .lanes_enable   (lanes_enable),
        .search_done    (search_done),
        .o_star         (o_star),
        .theta0         (theta0),
        .few_points     (few_points)
    );

    // Gauss-Newton refiner
    logic        refine_rd_en;
    logic [8:0]  refine_rd_addr;
    logic [31:0] refine_rd_data;
    logic        dist_even_p0_en;
    logic [8:0]  dist_even_p0_addr;
    logic        dist_odd_p0_en;
    logic [8:0]  dist_odd_p0_addr;
    logic        rec_valid;
    logic [31:0] rec_data;
    logic        rec_ready;

    rpe_gn_refiner u_gn_refiner (
        .clk                (core_clk),
        .refiner_clk        (refiner_clk),
        .rst_n              (rst_n),
        .settings           (settings),
        .refine_start       (refine_start),
        .refine_n_valid     (refine_n_valid),
        .refine_o_star      (refine_o_star),
        .refine_theta0      (refine_theta0),
        .refine_seq         (refine_seq),
        .refine_flags       (refine_flags),
        .prof_rd_en         (refine_rd_en),
        .prof_rd_addr       (refine_rd_addr),
        .prof_rd_data       (refine_rd_data),
        .dist_even_p0_en    (dist_even_p0_en),
        .dist_even_p0_addr  (dist_even_p0_addr),
        .dist_even_p0_rdata (mem_p0_rdata[DIST_EVEN]),
        .dist_even_p1_en    (mem_p1_en[DIST_EVEN]),
        .dist_even_p1_addr  (mem_p1_addr[DIST_EVEN]),
        .dist_even_p1_rdata (mem_p1_rdata[DIST_EVEN]),
        .dist_odd_p0_en     (dist_odd_p0_en),
        .dist_odd_p0_addr   (dist_odd_p0_addr),
        .dist_odd_p0_rdata  (mem_p0_rdata[DIST_ODD]),
        .dist_odd_p1_en     (mem_p1_en[DIST_ODD]),
        .dist_odd_p1_addr   (mem_p1_addr[DIST_ODD]),
        .dist_odd_p1_rdata  (mem_p1_rdata[DIST_ODD]),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data),
        .rec_ready          (rec_ready),
        .refiner_enable     (refiner_enable)
    );

    // Wear output
    rpe_wear_tx u_wear_tx (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .rst_port_n  (rst_port_n),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_ready   (rec_ready),
        .wear_valid  (wear_valid),
        .wear_data   (wear_data),
        .wear_ready  (wear_ready),
        .record_sent (record_sent)
    );

    // Register ring
    logic        ring_req_push;
    logic [32:0] ring_req_data;
    logic        ring_req_full;
    logic        ring_rsp_pop;
    logic [31:0] ring_rsp_data;
    logic        ring_rsp_empty;
    logic        ring_packet_error;
    logic        core_in_reset;
    logic        core_req_pop;
    logic [32:0] core_req_data;
    logic        core_req_empty;
    logic        core_rsp_push;
    logic [31:0] core_rsp_data;
    logic        core_rsp_full;
    logic        core_ring_error;
    logic        ring_in_reset;

    rpe_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req_push       (ring_req_push),
        .req_data       (ring_req_data),
        .req_full       (ring_req_full),
        .rsp_pop        (ring_rsp_pop),
        .rsp_data       (ring_rsp_data),
        .rsp_empty      (ring_rsp_empty),
        .core_in_reset  (core_in_reset),
        .packet_error   (ring_packet_error)
    );

    rpe_ring_cdc u_ring_cdc (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .core_clk       (core_clk),
        .core_rst_n     (rst_n),
        .ring_req_push  (ring_req_push),
        .ring_req_data  (ring_req_data),
        .ring_req_full  (ring_req_full),
        .ring_rsp_pop   (ring_rsp_pop),
        .ring_rsp_data  (ring_rsp_data),
        .ring_rsp_empty (ring_rsp_empty),
        .ring_error     (ring_packet_error),
        .core_in_reset  (core_in_reset),
        .core_req_pop   (core_req_pop),
        .core_req_data  (core_req_data),
        .core_req_empty (core_req_empty),
        .core_rsp_push  (core_rsp_push),
        .core_rsp_data  (core_rsp_data),
        .core_rsp_full  (core_rsp_full),
        .core_error     (core_ring_error),
        .ring_in_reset  (ring_in_reset)
    );

    logic [4:0]  table_en;
    logic        table_we;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic [31:0] table_rdata [5];

    rpe_regs u_regs (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .req_pop          (core_req_pop),
        .req_data         (core_req_data),
        .req_empty        (core_req_empty),
        .rsp_push         (core_rsp_push),
        .rsp_data         (core_rsp_data),
        .rsp_full         (core_rsp_full),
        .ring_in_reset    (ring_in_reset),
        .ring_error       (core_ring_error),
        .settings         (settings),
        .run              (run),
        .status           (status),
        .count_profile    (profile_opened),
        .count_record     (record_sent),
        .count_dropped    (profile_dropped),
        .count_order      (order_drop),
        .count_incomplete (pt_close && pt_incomplete),
        .count_overrun    (fill_close && fill_flags[1]),
        .table_en         (table_en),
        .table_we         (table_we),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata),
        .table_rdata      (table_rdata)
    );

    assign table_rdata[0] = mem_p0_rdata[CAL_EVEN];
    assign table_rdata[1] = mem_p0_rdata[CAL_ODD];
    assign table_rdata[2] = mem_p0_rdata[SIG];
    assign table_rdata[3] = mem_p0_rdata[DIST_EVEN];
    assign table_rdata[4] = mem_p0_rdata[DIST_ODD];

    // Table port 0: the unit's own reads, or table access while the engine is stopped.
    // The select is the table enable register, so the unit's address register still
    // reaches the macro in the same cycle.
    logic       unit_p0_en   [5];
    logic [8:0] unit_p0_addr [5];
    localparam int TABLE_MEMORY [5] = '{CAL_EVEN, CAL_ODD, SIG, DIST_EVEN, DIST_ODD};

    assign unit_p0_en   = '{cal_even_p0_en, cal_odd_p0_en, 1'b0, dist_even_p0_en, dist_odd_p0_en};
    assign unit_p0_addr = '{cal_even_p0_addr, cal_odd_p0_addr, 9'd0, dist_even_p0_addr, dist_odd_p0_addr};

    always_comb begin
        for (int t = 0; t < 5; t++) begin
            mem_p0_en[TABLE_MEMORY[t]]    = unit_p0_en[t] || table_en[t];
            mem_p0_we[TABLE_MEMORY[t]]    = table_en[t] && table_we;
            mem_p0_wmask[TABLE_MEMORY[t]] = 4'hf;
            mem_p0_addr[TABLE_MEMORY[t]]  = table_en[t] ? table_addr : unit_p0_addr[t];
            mem_p0_wdata[TABLE_MEMORY[t]] = table_wdata;
        end

        // Route resampler writes to port 0 and search or refine reads to port 1
        for (int b = 0; b < 3; b++) begin
            mem_p0_en[PROF0 + b]    = wr_en && write_active && (write_buffer == 2'(b));
            mem_p0_we[PROF0 + b]    = 1'b1;
            mem_p0_wmask[PROF0 + b] = 4'hf;
            mem_p0_addr[PROF0 + b]  = wr_addr;
            mem_p0_wdata[PROF0 + b] = wr_data;
            if (refine_active && refine_buffer == 2'(b)) begin
                mem_p1_en[PROF0 + b]   = refine_rd_en;
                mem_p1_addr[PROF0 + b] = refine_rd_addr;
            end else begin
                mem_p1_en[PROF0 + b]   = search_rd_en && search_active && (search_buffer == 2'(b));
                mem_p1_addr[PROF0 + b] = search_rd_addr;
            end
        end
    end

    // Profile read data: the select follows its read by two cycles to meet the capture
    // register, and the mux output is registered, which makes three cycles at the unit
    logic [1:0]  search_select [2];
    logic [1:0]  refine_select [2];
    logic [31:0] search_word;
    logic [31:0] refine_word;

    always_comb begin
        case (search_select[1])
            2'd1:    search_word = mem_p1_rdata[PROF1];
            2'd2:    search_word = mem_p1_rdata[PROF2];
            default: search_word = mem_p1_rdata[PROF0];
        endcase
        case (refine_select[1])
            2'd1:    refine_word = mem_p1_rdata[PROF1];
            2'd2:    refine_word = mem_p1_rdata[PROF2];
            default: refine_word = mem_p1_rdata[PROF0];
        endcase
    end

    always_ff @(posedge core_clk) begin
        search_select[0] <= search_buffer;
        search_select[1] <= search_select[0];
        refine_select[0] <= refine_buffer;
        refine_select[1] <= refine_select[0];
        search_rd_data   <= search_word;
        refine_rd_data   <= refine_word;
    end

    // Memories
    rpe_sram_512x32 u_cal_even (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[CAL_EVEN]),
        .p0_we    (mem_p0_we[CAL_EVEN]),
        .p0_wmask (mem_p0_wmask[CAL_EVEN]),
        .p0_addr  (mem_p0_addr[CAL_EVEN]),
        .p0_wdata (mem_p0_wdata[CAL_EVEN]),
        .p0_rdata (mem_p0_rdata[CAL_EVEN]),
        .p1_en    (mem_p1_en[CAL_EVEN]),
        .p1_addr  (mem_p1_addr[CAL_EVEN]),
        .p1_rdata (mem_p1_rdata[CAL_EVEN])
    );

    rpe_sram_512x32 u_cal_odd (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[CAL_ODD]),
        .p0_we    (mem_p0_we[CAL_ODD]),
        .p0_wmask (mem_p0_wmask[CAL_ODD]),
        .p0_addr  (mem_p0_addr[CAL_ODD]),
        .p0_wdata (mem_p0_wdata[CAL_ODD]),
        .p0_rdata (mem_p0_rdata[CAL_ODD]),
        .p1_en    (mem_p1_en[CAL_ODD]),
        .p1_addr  (mem_p1_addr[CAL_ODD]),
        .p1_rdata (mem_p1_rdata[CAL_ODD])
    );

    rpe_sram_512x32 u_prof0 (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[PROF0]),
        .p0_we    (mem_p0_we[PROF0]),
        .p0_wmask (mem_p0_wmask[PROF0]),
        .p0_addr  (mem_p0_addr[PROF0]),
        .p0_wdata (mem_p0_wdata[PROF0]),
        .p0_rdata (mem_p0_rdata[PROF0]),
        .p1_en    (mem_p1_en[PROF0]),
        .p1_addr  (mem_p1_addr[PROF0]),
        .p1_rdata (mem_p1_rdata[PROF0])
    );

    rpe_sram_512x32 u_prof1 (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[PROF1]),
        .p0_we    (mem_p0_we[PROF1]),
        .p0_wmask (mem_p0_wmask[PROF1]),
        .p0_addr  (mem_p0_addr[PROF1]),
        .p0_wdata (mem_p0_wdata[PROF1]),
        .p0_rdata (mem_p0_rdata[PROF1]),
        .p1_en    (mem_p1_en[PROF1]),
        .p1_addr  (mem_p1_addr[PROF1]),
        .p1_rdata (mem_p1_rdata[PROF1])
    );

    rpe_sram_512x32 u_prof2 (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[PROF2]),
        .p0_we    (mem_p0_we[PROF2]),
        .p0_wmask (mem_p0_wmask[PROF2]),
        .p0_addr  (mem_p0_addr[PROF2]),
        .p0_wdata (mem_p0_wdata[PROF2]),
        .p0_rdata (mem_p0_rdata[PROF2]),
        .p1_en    (mem_p1_en[PROF2]),
        .p1_addr  (mem_p1_addr[PROF2]),
        .p1_rdata (mem_p1_rdata[PROF2])
    );

    rpe_sram_512x32 u_sig (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[SIG]),
        .p0_we    (mem_p0_we[SIG]),
        .p0_wmask (mem_p0_wmask[SIG]),
        .p0_addr  (mem_p0_addr[SIG]),
        .p0_wdata (mem_p0_wdata[SIG]),
        .p0_rdata (mem_p0_rdata[SIG]),
        .p1_en    (mem_p1_en[SIG]),
        .p1_addr  (mem_p1_addr[SIG]),
        .p1_rdata (mem_p1_rdata[SIG])
    );

    rpe_sram_512x32 u_dist_even (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[DIST_EVEN]),
        .p0_we    (mem_p0_we[DIST_EVEN]),
        .p0_wmask (mem_p0_wmask[DIST_EVEN]),
        .p0_addr  (mem_p0_addr[DIST_EVEN]),
        .p0_wdata (mem_p0_wdata[DIST_EVEN]),
        .p0_rdata (mem_p0_rdata[DIST_EVEN]),
        .p1_en    (mem_p1_en[DIST_EVEN]),
        .p1_addr  (mem_p1_addr[DIST_EVEN]),
        .p1_rdata (mem_p1_rdata[DIST_EVEN])
    );

    rpe_sram_512x32 u_dist_odd (
        .clk      (core_clk),
        .scan_mode(scan_mode),
        .p0_en    (mem_p0_en[DIST_ODD]),
        .p0_we    (mem_p0_we[DIST_ODD]),
        .p0_wmask (mem_p0_wmask[DIST_ODD]),
        .p0_addr  (mem_p0_addr[DIST_ODD]),
        .p0_wdata (mem_p0_wdata[DIST_ODD]),
        .p0_rdata (mem_p0_rdata[DIST_ODD]),
        .p1_en    (mem_p1_en[DIST_ODD]),
        .p1_addr  (mem_p1_addr[DIST_ODD]),
        .p1_rdata (mem_p1_rdata[DIST_ODD])
    );

    // Tie scan outputs low, since the chains are stitched after placement
    assign scan_out = '0;

endmodule
