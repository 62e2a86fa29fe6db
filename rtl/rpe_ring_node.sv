// Register ring node
module rpe_ring_node
    import rpe_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    // Crossing to the core
    output logic        req_push,
    output logic [32:0] req_data,
    input  logic        req_full,
    output logic        rsp_pop,
    input  logic [31:0] rsp_data,
    input  logic        rsp_empty,
    input  logic        core_in_reset,
    output logic        packet_error
);

    localparam int WORDS = 16;
    localparam int FORWARD_DEPTH = 34;

    typedef enum logic [2:0] {
        RX_WAIT_IDLE,
        RX_HEADER,
        RX_OWN,
        RX_FORWARD,
        RX_DISCARD
    } rx_state_t;

    typedef enum logic [2:0] {
        REQ_IDLE,
        REQ_PUSH,
        REQ_WAIT,
        REQ_COLLECT,
        REQ_REPLY
    } req_state_t;

    typedef enum logic [1:0] {
        OUT_IDLE,
        OUT_FORWARD,
        OUT_REPLY,
        OUT_GAP
    } out_state_t;

    rx_state_t  rx_state;
    req_state_t req_state;
    out_state_t out_state;

    // Register the input pins
    // in_sampled marks the first real sample after reset. The reset value of in_valid is not an
    // idle slot seen on the ring, and taking it for one would start parsing mid-packet.
    logic        in_valid;
    logic [15:0] in_data;
    logic        in_sampled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid   <= 1'b0;
            in_sampled <= 1'b0;
        end else begin
            in_valid   <= ring_in_valid;
            in_sampled <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= ring_in_data;
    end

    // Decode the header
    logic head_own;
    logic [5:0] own_length;
    logic packet_end;
    logic request_accept;

    assign head_own = (in_data[15:14] == KIND_READ || in_data[15:14] == KIND_WRITE) &&
                      (in_data[11:8] == NODE_ID);

    // Own request fields and data words, which the reply reuses
    logic        own_write;
    logic [3:0]  own_tag;
    logic [3:0]  own_words_m1;
    logic [15:0] own_address;
    logic [5:0]  own_flits;
    logic [15:0] high_half;
    logic [31:0] words [WORDS];

    assign own_length     = own_write ? 6'd2 + {1'b0, own_words_m1 + 5'd1} * 6'd2 : 6'd2;
    assign packet_end     = (rx_state == RX_OWN) && !in_valid;
    assign request_accept = packet_end && (own_flits == own_length);
    assign packet_error   = packet_end && (own_flits != own_length);

    // Resynchronize at an idle slot after reset, then sort packets by header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_state <= RX_WAIT_IDLE;
        end else begin
            case (rx_state)
                RX_WAIT_IDLE: begin
                    if (in_sampled && !in_valid) begin
                        rx_state <= RX_HEADER;
                    end
                end
                RX_HEADER: begin
                    if (in_valid) begin
                        if (!head_own) begin
                            rx_state <= RX_FORWARD;
                        end else if (req_state == REQ_IDLE) begin
                            rx_state <= RX_OWN;
                        end else begin
                            rx_state <= RX_DISCARD;
                        end
                    end
                end
                default: begin
                    if (!in_valid) begin
                        rx_state <= RX_HEADER;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_flits <= '0;
        end else if (rx_state == RX_HEADER) begin
            own_flits <= 6'd1;
        end else if (rx_state == RX_OWN && in_valid && own_flits != 6'd63) begin
            own_flits <= own_flits + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rx_state == RX_HEADER && in_valid && head_own && req_state == REQ_IDLE) begin
            own_write    <= in_data[14];
            own_tag      <= in_data[7:4];
            own_words_m1 <= in_data[3:0];
        end
        if (rx_state == RX_OWN && in_valid) begin
            if (own_flits == 6'd1) begin
                own_address <= in_data;
            end else if (!own_flits[0]) begin
                high_half <= in_data;
            end
        end
    end

    // Store burst words as they arrive, and reply words as they come back
    logic [3:0] arrive_index;
    logic [3:0] collect_index;

    assign arrive_index = 4'((own_flits - 6'd3) >> 1);

    always_ff @(posedge clk) begin
        if (rx_state == RX_OWN && in_valid && own_flits[0] && own_flits >= 6'd3 &&
            own_flits <= 6'd33) begin
            words[arrive_index] <= {high_half, in_data};
        end
        if (req_state == REQ_COLLECT && !core_in_reset && !rsp_empty) begin
            words[collect_index] <= rsp_data;
        end
    end

    // Serve the request through the crossing
    logic [4:0] push_index;
    logic [4:0] push_last;
    logic [1:0] reply_status;
    logic       reply_sent;

    assign push_last = own_write ? {1'b0, own_words_m1} + 5'd1 : 5'd0;
    assign req_push  = (req_state == REQ_PUSH) && !core_in_reset && !req_full;
    assign req_data  = (push_index == 5'd0) ? {1'b1, own_write, 11'd0, own_words_m1, own_address} :
                                              {1'b0, words[4'(push_index - 5'd1)]};
    assign rsp_pop   = (req_state == REQ_WAIT || req_state == REQ_COLLECT) && !core_in_reset &&
                       !rsp_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_state     <= REQ_IDLE;
            push_index    <= '0;
            collect_index <= '0;
            reply_status  <= STATUS_OK;
        end else begin
            case (req_state)
                REQ_IDLE: begin
                    push_index    <= '0;
                    collect_index <= '0;
                    if (request_accept) begin
                        if (core_in_reset) begin
                            reply_status <= STATUS_RESET;
                            req_state    <= REQ_REPLY;
                        end else begin
                            req_state <= REQ_PUSH;
                        end
                    end
                end
                REQ_PUSH: begin
                    if (core_in_reset) begin
                        reply_status <= STATUS_RESET;
                        req_state    <= REQ_REPLY;
                    end else if (!req_full) begin
                        push_index <= push_index + 5'd1;
                        if (push_index == push_last) begin
                            req_state <= REQ_WAIT;
                        end
                    end
                end
                REQ_WAIT: begin
                    if (core_in_reset) begin
                        reply_status <= STATUS_RESET;
                        req_state    <= REQ_REPLY;
                    end else if (!rsp_empty) begin
                        reply_status <= rsp_data[1:0];
                        if (!own_write && rsp_data[1:0] == STATUS_OK) begin
                            req_state <= REQ_COLLECT;
                        end else begin
                            req_state <= REQ_REPLY;
                        end
                    end
                end
                REQ_COLLECT: begin
                    if (core_in_reset) begin
                        reply_status <= STATUS_RESET;
                        req_state    <= REQ_REPLY;
                    end else if (!rsp_empty) begin
                        collect_index <= collect_index + 4'd1;
                        if (collect_index == own_words_m1) begin
                            req_state <= REQ_REPLY;
                        end
                    end
                end
                default: begin
                    if (reply_sent) begin
                        req_state <= REQ_IDLE;
                    end
                end
            endcase
        end
    end

    // Buffer packets that pass while a reply goes out
    logic        hold_valid;
    logic [15:0] hold_data;
    logic        forward_flit;
    logic        forward_push;
    logic        forward_pop;
    logic [16:0] forward_entries [FORWARD_DEPTH];
    logic [5:0]  forward_write;
    logic [5:0]  forward_read;
    logic [5:0]  forward_count;
    logic [16:0] forward_head;

    assign forward_flit = in_valid && ((rx_state == RX_HEADER && !head_own) || rx_state == RX_FORWARD);
    assign forward_push = hold_valid && (forward_count != 6'(FORWARD_DEPTH));

    always_comb begin
        forward_head = forward_entries[0];
        for (int i = 1; i < FORWARD_DEPTH; i++) begin
            if (forward_read == 6'(i)) begin
                forward_head = forward_entries[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= forward_flit;
        end
    end

    always_ff @(posedge clk) begin
        hold_data <= in_data;
    end

    // Mark the last flit of a packet when the slot after it is idle
    always_ff @(posedge clk) begin
        if (forward_push) begin
            forward_entries[forward_write] <= {!(in_valid && rx_state == RX_FORWARD), hold_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_write <= '0;
            forward_read  <= '0;
            forward_count <= '0;
        end else begin
            if (forward_push) begin
                forward_write <= (forward_write == 6'(FORWARD_DEPTH - 1)) ? 6'd0 : forward_write + 6'd1;
            end
            if (forward_pop) begin
                forward_read <= (forward_read == 6'(FORWARD_DEPTH - 1)) ? 6'd0 : forward_read + 6'd1;
            end
            if (forward_push && !forward_pop) begin
                forward_count <= forward_count + 6'd1;
            end else if (forward_pop && !forward_push) begin
                forward_count <= forward_count - 6'd1;
            end
        end
    end

    // Build the reply flits
    logic [5:0]  reply_length;
    logic [5:0]  reply_index;
    logic [15:0] reply_header;
    logic [31:0] reply_word;
    logic [15:0] reply_flit;

    assign reply_length = (!own_write && reply_status == STATUS_OK) ?
                          6'd1 + {1'b0, own_words_m1 + 5'd1} * 6'd2 : 6'd1;
    assign reply_header = {own_write ? KIND_WRITE_REPLY : KIND_READ_REPLY, reply_status, NODE_ID,
                           own_tag, own_words_m1};
    assign reply_word   = words[4'((reply_index - 6'd1) >> 1)];
    assign reply_flit   = reply_index[0] ? reply_word[31:16] : reply_word[15:0];

    // Send forwarded packets first, and the own reply only with the forward buffer empty
    logic reply_go;

    assign reply_go    = (out_state == OUT_IDLE) && (forward_count == 6'd0) && !hold_valid &&
                         (req_state == REQ_REPLY);
    assign forward_pop = (out_state == OUT_IDLE || out_state == OUT_FORWARD) &&
                         (forward_count != 6'd0);
    assign reply_sent  = (reply_go && reply_length == 6'd1) ||
                         (out_state == OUT_REPLY && reply_index == reply_length - 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_state      <= OUT_IDLE;
            reply_index    <= '0;
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            case (out_state)
                OUT_IDLE, OUT_FORWARD: begin
                    if (forward_pop) begin
                        ring_out_valid <= 1'b1;
                        ring_out_data  <= forward_head[15:0];
                        out_state      <= forward_head[16] ? OUT_GAP : OUT_FORWARD;
                    end else if (reply_go) begin
                        ring_out_valid <= 1'b1;
                        ring_out_data  <= reply_header;
                        reply_index    <= 6'd1;
                        out_state      <= (reply_length == 6'd1) ? OUT_GAP : OUT_REPLY;
                    end else begin
                        ring_out_valid <= 1'b0;
                        ring_out_data  <= '0;
                        out_state      <= OUT_IDLE;
                    end
                end
                OUT_REPLY: begin
                    ring_out_valid <= 1'b1;
                    ring_out_data  <= reply_flit;
                    reply_index    <= reply_index + 6'd1;
                    if (reply_index == reply_length - 6'd1) begin
                        out_state <= OUT_GAP;
                    end
                end
                default: begin
                    ring_out_valid <= 1'b0;
                    ring_out_data  <= '0;
                    out_state      <= OUT_IDLE;
                end
            endcase
        end
    end

endmodule
