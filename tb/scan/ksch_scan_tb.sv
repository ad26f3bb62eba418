// ============================================================================
// ksch_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

// Every client input of port k held idle
`define KSCH_CLIENT_IDLE(k) \
    .p``k``_req_valid (1'b0), \
    .p``k``_req_write (1'b0), \
    .p``k``_req_addr  ('0), \
    .p``k``_req_class ('0), \
    .p``k``_req_tag   ('0), \
    .p``k``_wd_valid  (1'b0), \
    .p``k``_wd_data   ('0), \
    .p``k``_rsp_ready (1'b0)

module ksch_scan_tb;

    localparam int CHAINS      = 20;
    localparam int DOMAINS     = 3;
    localparam int MAX_CYCLES  = 16384;
    localparam int UNLOAD_BITS = 64;
    localparam real HALF_CYCLE = 5.0;

    // ------------------------------------------------------------------------
    // Chains from the netlist
    // ------------------------------------------------------------------------

    int    chain_length    [CHAINS];
    int    chain_inversion [CHAINS];
    int    chain_domain    [CHAINS];
    string domain_name     [DOMAINS] = '{"core_clk", "rx_clk0", "rx_clk1"};
    int    cycles;
    int    read_errors;

    initial begin
        string file_name;
        string clock_name;
        string first;
        string last;
        int    file;
        int    chain;
        int    length;
        int    inversion;
        int    longest;

        read_errors = 0;
        longest     = 0;
        for (int index = 0; index < CHAINS; index++) begin
            chain_length[index] = -1;
            chain_domain[index] = -1;
        end

        if (!$value$plusargs("chains=%s", file_name)) begin
            $display("ERROR no +chains= file given");
            read_errors++;
        end else begin
            file = $fopen(file_name, "r");
            if (file == 0) begin
                $display("ERROR cannot open %s", file_name);
                read_errors++;
            end else begin
                while ($fscanf(file, "%d %d %d %s %s %s\n", chain, length, inversion,
                               clock_name, first, last) == 6) begin
                    if (chain < 0 || chain >= CHAINS) begin
                        $display("ERROR chain %0d out of range in %s", chain, file_name);
                        read_errors++;
                    end else begin
                        chain_length[chain]    = length;
                        chain_inversion[chain] = inversion;
                        for (int domain = 0; domain < DOMAINS; domain++) begin
                            if (clock_name == domain_name[domain]) begin
                                chain_domain[chain] = domain;
                            end
                        end
                        if (length > longest) begin
                            longest = length;
                        end
                    end
                end
                if (!$feof(file)) begin
                    $display("ERROR unparsed line in %s", file_name);
                    read_errors++;
                end
                $fclose(file);
            end
        end

        // Every unloaded bit has passed each flop of its chain, so 64 bits
        // after the fill test every link. A full unload doubles the run time.
        cycles = longest + UNLOAD_BITS;
        if (cycles > MAX_CYCLES) begin
            $display("ERROR chains of %0d flops exceed the bench limit", longest);
            read_errors++;
            cycles = MAX_CYCLES;
        end
    end

    // ------------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------------

    // Every clock at 10 ns, the lane clocks out of phase with the core.
    logic [DOMAINS-1:0] clock = '0;
    logic               scan_en = 1'b1;
    logic [CHAINS-1:0]  scan_in = '0;
    logic [CHAINS-1:0]  scan_out;

    initial begin
        forever #(HALF_CYCLE) clock[0] = ~clock[0];
    end

    initial begin
        #(2.5);
        forever #(HALF_CYCLE) clock[1] = ~clock[1];
    end

    initial begin
        #(6.5);
        forever #(HALF_CYCLE) clock[2] = ~clock[2];
    end

    ksch u_ksch (
        `KSCH_CLIENT_IDLE(0),
        `KSCH_CLIENT_IDLE(1),
        `KSCH_CLIENT_IDLE(2),
        `KSCH_CLIENT_IDLE(3),
        `KSCH_CLIENT_IDLE(4),
        `KSCH_CLIENT_IDLE(5),
        .rx_clk0    (clock[1]),
        .rx0_rst_n  (1'b1),
        .rx0_valid  (1'b0),
        .rx0_data   ('0),
        .rx_clk1    (clock[2]),
        .rx1_rst_n  (1'b1),
        .rx1_valid  (1'b0),
        .rx1_data   ('0),
        .core_clk   (clock[0]),
        .core_rst_n (1'b1),
        .cfg_req    (1'b0),
        .cfg_write  (1'b0),
        .cfg_addr   ('0),
        .cfg_wdata  ('0),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern and check
    // ------------------------------------------------------------------------

    // Bit p of a chain's pattern is driven before rising edge p+1, so after
    // edge p the last of n flops holds bit p-n, inverted once per inversion.
    logic pattern [CHAINS][MAX_CYCLES];
    int   first_known [CHAINS];
    int   compared    [CHAINS];
    int   mismatches  [CHAINS];
    bit   domain_done [DOMAINS];

    initial begin
        logic [31:0] state;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);
            for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][bit_index] = state[0];
            end
            first_known[chain] = -1;
            compared[chain]    = 0;
            mismatches[chain]  = 0;
            scan_in[chain]     = pattern[chain][0];
        end
    end

    for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
        initial begin
            domain_done[domain] = 1'b0;
            #1;
            for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
                @(negedge clock[domain]);
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (chain_domain[chain] == domain && chain_length[chain] > 0) begin
                        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                            first_known[chain] = edge_count;
                        end
                        if (edge_count >= chain_length[chain]) begin
                            compared[chain]++;
                            if (scan_out[chain] !== (pattern[chain][edge_count - chain_length[chain]]
                                                     ^ chain_inversion[chain][0])) begin
                                mismatches[chain]++;
                            end
                        end
                        scan_in[chain] = pattern[chain][edge_count];
                    end
                end
            end
            domain_done[domain] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        int failures;

        wait (domain_done[0] && domain_done[1] && domain_done[2]);
        failures = read_errors;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit    pass;
            string clock_name;

            clock_name = "none";
            if (chain_domain[chain] >= 0) begin
                clock_name = domain_name[chain_domain[chain]];
            end
            pass = chain_length[chain] > 0
                && chain_domain[chain] >= 0
                && first_known[chain] == chain_length[chain]
                && mismatches[chain] == 0
                && compared[chain] > UNLOAD_BITS;
            if (!pass) begin
                failures++;
            end
            $display("chain %2d  %-8s  length %5d  first known %5d  inversion %0d  compared %5d  mismatches %5d  %s",
                     chain, clock_name, chain_length[chain], first_known[chain], chain_inversion[chain],
                     compared[chain], mismatches[chain], pass ? "PASS" : "FAIL");
        end
        $display("SCAN SHIFT %s  %0d chains, %0d cycles per clock",
                 failures ? "FAIL" : "PASS", CHAINS, cycles);
        $finish;
    end

endmodule
