// Known-clock check counts
package rpe_gate_known_pkg;

    int unsigned gates;
    int unsigned macros;
    int unsigned enable_samples;
    int unsigned clock_samples;
    int unsigned writes_outside_reset;
    int unsigned faults;

    // Report the first faults in full and count the rest
    function automatic void report(string message);
        faults++;
        if (faults <= 20) begin
            $error("gate_known: %s", message);
        end else if (faults == 21) begin
            $error("gate_known: further faults are counted only");
        end
    endfunction

endpackage
