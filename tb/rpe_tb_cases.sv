// Test case data
package rpe_tb_cases;
    import rpe_tb_pkg::*;

    localparam int POINT_LIMIT  = 262144;
    localparam int RECORD_LIMIT = 160;
    localparam int CASE_LIMIT   = 32;

    string directory = "tests/cases";

    logic [31:0] calibration[1024];
    logic [31:0] signature[512];
    logic [31:0] distance[1024];
    logic [31:0] distance_low[1024];
    logic [63:0] points[POINT_LIMIT];
    logic [31:0] expected[RECORD_LIMIT * RECORD_WORDS];
    logic [31:0] record_timing[2 * RECORD_LIMIT];
    logic [31:0] index[16 * (CASE_LIMIT + 1)];
    string       case_names[CASE_LIMIT];
    int          case_count = 0;
    bit          loaded = 1'b0;

    // Open a file only to see that it is there
    function automatic bit present(string name);
        int handle;
        handle = $fopen({directory, "/", name}, "r");
        if (handle == 0) begin
            fail($sformatf("missing test case file %s/%s", directory, name));
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    // Read the case names from lines such as "case 0 workload: ..."
    function automatic void read_names();
        int    handle;
        string line;
        int    number;
        string name;
        handle = $fopen({directory, "/index.txt"}, "r");
        while (!$feof(handle)) begin
            if ($fgets(line, handle) == 0) begin
                break;
            end
            if ($sscanf(line, "case %d %s", number, name) == 2 && number >= 0 && number < CASE_LIMIT) begin
                if (name.len() > 1 && name[name.len() - 1] == ":") begin
                    name = name.substr(0, name.len() - 2);
                end
                case_names[number] = name;
            end
        end
        $fclose(handle);
    endfunction

    // Load every file of the case set
    function automatic void load();
        if (loaded) begin
            return;
        end
        if (!present("cal.hex") || !present("sig.hex") || !present("dist.hex") || !present("dist_low.hex")
            || !present("points.hex") || !present("expect.hex") || !present("records.hex")
            || !present("index.hex") || !present("index.txt")) begin
            return;
        end
        $readmemh({directory, "/cal.hex"}, calibration);
        $readmemh({directory, "/sig.hex"}, signature);
        $readmemh({directory, "/dist.hex"}, distance);
        $readmemh({directory, "/dist_low.hex"}, distance_low);
        $readmemh({directory, "/points.hex"}, points);
        $readmemh({directory, "/expect.hex"}, expected);
        $readmemh({directory, "/records.hex"}, record_timing);
        $readmemh({directory, "/index.hex"}, index);
        read_names();

        case_count = int'(index[0]);
        if (case_count < 1 || case_count > CASE_LIMIT) begin
            fail($sformatf("index.hex gives %0d cases", case_count));
            case_count = 0;
            return;
        end
        for (int c = 0; c < case_count; c++) begin
            if (first_point(c) + point_count(c) > POINT_LIMIT
                || first_record(c) + record_count(c) > RECORD_LIMIT) begin
                fail($sformatf("case %0d does not fit the bench's arrays", c));
                case_count = 0;
                return;
            end
        end
        loaded = 1'b1;
    endfunction

    // Look a case up by name
    function automatic int find(string name);
        for (int c = 0; c < case_count; c++) begin
            if (case_names[c] == name) begin
                return c;
            end
        end
        fail($sformatf("no test case named %s in %s/index.txt", name, directory));
        return -1;
    endfunction

    // Case descriptor fields
    function automatic int first_point(int c);
        return int'(index[16 * (c + 1)]);
    endfunction

    function automatic int point_count(int c);
        return int'(index[16 * (c + 1) + 1]);
    endfunction

    function automatic int first_record(int c);
        return int'(index[16 * (c + 1) + 2]);
    endfunction

    function automatic int record_count(int c);
        return int'(index[16 * (c + 1) + 3]);
    endfunction

    function automatic int run_length(int c);
        return int'(index[16 * (c + 1) + 4]);
    endfunction

    // Register settings in descriptor order: THRESHOLD to DIST_ORIGIN
    function automatic logic [31:0] setting(int c, int i);
        return index[16 * (c + 1) + 5 + i];
    endfunction

    function automatic logic [9:0] setting_address(int i);
        case (i)
            0:       return REG_THRESHOLD;
            1:       return REG_SPACING;
            2:       return REG_N_MIN;
            3:       return REG_NOMINAL;
            4:       return REG_SEARCH_BASE;
            5:       return REG_PIVOT_MIN;
            default: return REG_DIST_ORIGIN;
        endcase
    endfunction

    function automatic logic [31:0] final_counters(int c, int i);
        return index[16 * (c + 1) + 12 + i];
    endfunction

    // Point fields
    function automatic int point_cycle(int p);
        return int'(points[p][63:40]);
    endfunction

    function automatic logic [10:0] point_column(int p);
        return points[p][34:24];
    endfunction

    // Record fields
    function automatic logic [31:0] expected_word(int r, int k);
        return expected[r * RECORD_WORDS + k];
    endfunction

    function automatic int last_point_cycle(int r);
        return int'(record_timing[2 * r]);
    endfunction

    function automatic int deadline_cycle(int r);
        return int'(record_timing[2 * r + 1]);
    endfunction

endpackage
