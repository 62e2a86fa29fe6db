// Stripe receiver unit testbench
`timescale 1ns / 1ps

module stripe_rx_tb;

    localparam int MAX_CYCLES = 400000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_port_n = 1'b0;
    logic        run = 1'b0;
    logic        stripe_valid = 1'b0;
    logic [10:0] stripe_column = '0;
    logic [15:0] stripe_row = '0;
    logic [7:0]  stripe_intensity = '0;
    logic        stripe_credit;
    logic        pt_valid;
    logic [10:0] pt_column;
    logic [15:0] pt_row;
    logic [7:0]  pt_intensity;
    logic        pt_open;
    logic        pt_close;
    logic        pt_incomplete;
    logic        pt_order_err;
    logic        order_drop;

    always #5.5555 clk = ~clk;

    rpe_stripe_rx dut (
        .clk              (clk),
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

    logic [63:0] stimulus [MAX_CYCLES + 1];
    logic [63:0] expected [MAX_CYCLES];
    int          cycles;
    int          edge_index = -1000000;
    int          errors = 0;
    int          checked_points = 0;
    int          credits = 0;
    int          closes = 0;

    // Compare every output at every edge
    logic [63:0] observed;

    always @(posedge clk) begin
        if (edge_index >= 0 && edge_index < cycles) begin
            observed = {22'd0, stripe_credit, pt_valid, pt_open, pt_close, pt_incomplete,
                        pt_order_err, order_drop, 35'd0};
            if (pt_valid) begin
                observed[34:0] = {pt_column, pt_row, pt_intensity};
            end
            if (observed !== expected[edge_index]) begin
                $error("edge %0d: outputs %011x, expected %011x", edge_index, observed,
                       expected[edge_index]);
                errors++;
            end
            checked_points += int'(pt_valid);
            credits += int'(stripe_credit);
            closes += int'(pt_close);
            if (edge_index % 20000 == 0) begin
                $display("edge %0d: %0d points, %0d credits, %0d closes", edge_index,
                         checked_points, credits, closes);
            end
        end
        edge_index++;
    end

    // Drive the inputs for the next edge
    // A reset asserts both resets at once, as the pin reset does for the port register.
    initial begin
        $readmemh("build/unit/stripe_rx/stimulus.hex", stimulus);
        $readmemh("build/unit/stripe_rx/expected.hex", expected);
        cycles = int'(stimulus[0]);
        $display("stripe_rx_tb: %0d cycles", cycles);

        repeat (3) @(negedge clk);
        for (int edge_number = 0; edge_number < cycles; edge_number++) begin
            rst_n            = !stimulus[edge_number + 1][38];
            rst_port_n       = !stimulus[edge_number + 1][38];
            run              = stimulus[edge_number + 1][37];
            stripe_valid     = stimulus[edge_number + 1][36];
            stripe_column    = stimulus[edge_number + 1][34:24];
            stripe_row       = stimulus[edge_number + 1][23:8];
            stripe_intensity = stimulus[edge_number + 1][7:0];
            if (edge_number == 0) begin
                edge_index = 0;
            end
            @(negedge clk);
        end

        $display("%0d points, %0d credits, %0d closes checked", checked_points, credits, closes);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
