// Profile buffer rotation
module rpe_buffer_ctrl
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Profile boundaries before the resampler
    input  logic        profile_open,
    input  logic        profile_mapped,

    // Fill
    input  logic        fill_open,
    output logic        fill_grant,
    output logic [1:0]  fill_buffer,
    input  logic        fill_close,
    input  logic [8:0]  fill_n_valid,
    input  logic [2:0]  fill_flags,
    output logic        write_active,
    output logic [1:0]  write_buffer,

    // Search
    output logic        search_start,
    output logic [8:0]  search_n_valid,
    output logic        search_active,
    output logic [1:0]  search_buffer,
    input  logic        search_done,
    input  logic [8:0]  o_star,
    input  logic [15:0] theta0,
    input  logic        few_points,

    // Refine
    output logic        refine_start,
    output logic [8:0]  refine_n_valid,
    output logic [8:0]  refine_o_star,
    output logic [15:0] refine_theta0,
    output logic [5:0]  refine_seq,
    output logic [5:0]  refine_flags,
    output logic        refine_active,
    output logic [1:0]  refine_buffer,
    input  logic        refine_done,

    // Status and counter events
    output logic [3:0]  status,
    output logic        opened,
    output logic        dropped
);

    localparam int BUFFERS = 3;
    localparam logic [11:0] HANDOFF_CYCLES = 12'(SEARCH_PERIOD);

    // Buffer ownership
    logic       fill_active;
    logic [1:0] fill_index;
    logic [1:0] search_index;
    logic [1:0] refine_index;
    logic [1:0] waiting_count;
    logic [1:0] waiting_first;
    logic [1:0] waiting_second;
    logic [11:0] search_timer;
    logic [5:0] profile_sequence;
    logic [1:0] in_flight;

    // Per-buffer profile data
    typedef struct packed {
        logic [5:0]  seq;
        logic [2:0]  flags;
        logic [8:0]  n_valid;
        logic        few;
        logic [8:0]  o_star;
        logic [15:0] theta0;
    } profile_data_t;

    profile_data_t meta [BUFFERS];
    profile_data_t queued_data;
    profile_data_t searched_data;

    // Take this cycle's events in order: refine done, handoff, close, search start, open
    logic       refine_free;
    logic       handoff;
    logic       search_free;
    logic       close;
    logic [1:0] queued_count;
    logic [1:0] queued_first;
    logic [1:0] queued_second;
    logic       start;
    logic [1:0] left_count;
    logic [1:0] left_first;
    logic [1:0] left_second;
    logic       search_after;
    logic [1:0] search_index_after;
    logic       refine_after;
    logic [1:0] refine_index_after;
    logic [BUFFERS-1:0] owned;
    logic       free_found;
    logic [1:0] free_index;
    logic       steal;
    logic       grant;
    logic [1:0] grant_index;

    always_comb begin
        // Free the refined buffer and hand the searched one on
        refine_free = !refine_active || refine_done;
        handoff     = search_active && (search_timer == HANDOFF_CYCLES) && refine_free;
        search_free = !search_active || handoff;

        refine_after       = handoff || (refine_active && !refine_done);
        refine_index_after = handoff ? search_index : refine_index;

        // Queue the closed fill behind older filled buffers
        close         = fill_close && fill_active;
        queued_count  = waiting_count;
        queued_first  = waiting_first;
        queued_second = waiting_second;
        if (close) begin
            queued_count = waiting_count + 2'd1;
            if (waiting_count == 2'd0) begin
                queued_first = fill_index;
            end else begin
                queued_second = fill_index;
            end
        end

        // Start the oldest filled buffer when the search is free
        start              = search_free && (queued_count != 2'd0);
        search_after       = start || (search_active && !handoff);
        search_index_after = start ? queued_first : search_index;
        left_count         = queued_count;
        left_first         = queued_first;
        left_second        = queued_second;
        if (start) begin
            left_count = queued_count - 2'd1;
            left_first = queued_second;
        end

        // Find a buffer for a new profile
        owned = '0;
        if (fill_active && !close) begin
            owned[fill_index] = 1'b1;
        end
        if (search_after) begin
            owned[search_index_after] = 1'b1;
        end
        if (refine_after) begin
            owned[refine_index_after] = 1'b1;
        end
        if (left_count != 2'd0) begin
            owned[left_first] = 1'b1;
        end
        if (left_count == 2'd2) begin
            owned[left_second] = 1'b1;
        end

        free_found = 1'b0;
        free_index = 2'd0;
        for (int i = BUFFERS - 1; i >= 0; i--) begin
            if (!owned[i]) begin
                free_found = 1'b1;
                free_index = 2'(i);
            end
        end

        steal       = fill_open && !free_found && (left_count != 2'd0);
        grant       = fill_open && (free_found || steal);
        grant_index = free_found ? free_index : left_first;
    end

    assign fill_grant  = grant;
    assign fill_buffer = grant_index;

    // Hold the ownership
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_active    <= 1'b0;
            fill_index     <= 2'd0;
            search_active  <= 1'b0;
            search_index   <= 2'd0;
            refine_active  <= 1'b0;
            refine_index   <= 2'd0;
            waiting_count  <= 2'd0;
            waiting_first  <= 2'd0;
            waiting_second <= 2'd0;
        end else begin
            search_active <= search_after;
            search_index  <= search_index_after;
            refine_active <= refine_after;
            refine_index  <= refine_index_after;

            if (fill_open) begin
                fill_active <= grant;
                fill_index  <= grant_index;
            end else if (close) begin
                fill_active <= 1'b0;
            end

            if (steal) begin
                waiting_count <= left_count - 2'd1;
                waiting_first <= left_second;
            end else begin
                waiting_count <= left_count;
                waiting_first <= left_first;
            end
            waiting_second <= left_second;
        end
    end

    // Time the search up to its handoff
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_timer <= '0;
        end else if (start) begin
            search_timer <= 12'd1;
        end else if (search_active && search_timer != HANDOFF_CYCLES) begin
            search_timer <= search_timer + 12'd1;
        end
    end

    // Number every profile, dropped ones too
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_sequence <= '0;
        end else if (fill_open) begin
            profile_sequence <= profile_sequence + 6'd1;
        end
    end

    // Count profiles between the receiver and the resampler
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (profile_open && !profile_mapped) begin
            in_flight <= in_flight + 2'd1;
        end else if (profile_mapped && !profile_open && in_flight != 2'd0) begin
            in_flight <= in_flight - 2'd1;
        end
    end

    // Store each buffer's profile data
    always_ff @(posedge clk) begin
        if (grant) begin
            meta[grant_index].seq <= profile_sequence;
        end
        if (close) begin
            meta[fill_index].n_valid <= fill_n_valid;
            meta[fill_index].flags   <= fill_flags;
        end
        if (search_done) begin
            meta[search_index].few    <= few_points;
            meta[search_index].o_star <= o_star;
            meta[search_index].theta0 <= theta0;
        end
    end

    // Pick the data of the buffer to search and of the searched one
    always_comb begin
        queued_data   = meta[0];
        searched_data = meta[0];
        for (int i = 1; i < BUFFERS; i++) begin
            if (queued_first == 2'(i)) begin
                queued_data = meta[i];
            end
            if (search_index == 2'(i)) begin
                searched_data = meta[i];
            end
        end
    end

    // Register the start and counter pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start <= 1'b0;
            refine_start <= 1'b0;
            opened       <= 1'b0;
            dropped      <= 1'b0;
        end else begin
            search_start <= start;
            refine_start <= handoff;
            opened       <= fill_open;
            dropped      <= fill_open && (steal || !grant || (fill_active && !close));
        end
    end

    // The closing fill's count is still on its way into the table, so take it from the port.
    always_ff @(posedge clk) begin
        if (start) begin
            if (close && waiting_count == 2'd0) begin
                search_n_valid <= fill_n_valid;
            end else begin
                search_n_valid <= queued_data.n_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (handoff) begin
            refine_n_valid <= searched_data.n_valid;
            refine_o_star  <= searched_data.o_star;
            refine_theta0  <= searched_data.theta0;
            refine_seq     <= searched_data.seq;
            refine_flags   <= {2'b00, searched_data.few, searched_data.flags};
        end
    end

    // Select buffers for the memory ports
    assign write_active  = fill_active;
    assign write_buffer  = fill_index;
    assign search_buffer = search_index;
    assign refine_buffer = refine_index;

    // Register STATUS: busy, fill open, search busy, refine busy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status[1] <= fill_active || (in_flight != 2'd0) || profile_open;
            status[2] <= search_after;
            status[3] <= refine_after;
            status[0] <= fill_active || (in_flight != 2'd0) || profile_open || search_active ||
                         refine_active || (waiting_count != 2'd0);
        end
    end

endmodule
