`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_BITS = 8192;
    // a lone one after this many zeros marks each chain's length
    localparam LEAD = 32;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    echo_validator u_dut (
        .clk(clk),
        .rst_n(1'b1),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(1'b1),
        .spec_tvalid(1'b0),
        .spec_tready(),
        .spec_tdata(64'd0),
        .spec_tuser(8'd0),
        .spec_tlast(1'b0),
        .peak_tvalid(1'b0),
        .peak_tready(),
        .peak_tdata(32'd0),
        .peak_tuser(8'd0),
        .peak_tlast(1'b0),
        .rec_valid(),
        .rec_data(),
        .pt_in_valid(1'b0),
        .pt_in_data(256'd0),
        .pt_out_valid(),
        .pt_out_data(),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(),
        .reg_rdata(),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clk at the 100 MHz shift rate
    // cfg_clk runs at another period, so that a flop of the wrong domain in a chain drops or
    // repeats bits.
    always #5 clk = ~clk;
    initial begin
        #3.3;
        forever #6.5 cfg_clk = ~cfg_clk;
    end

    // chain lengths from the chain report, chain 7 on cfg_clk
    integer length [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer chain;
    integer bit_index;
    integer seed;
    integer value;
    reg [63:0] word;
    reg [8*16-1:0] key;
    reg pattern [0:CHAINS-1][0:MAX_BITS-1];
    reg observed [0:CHAINS-1][0:MAX_BITS-1];

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(key, "length%0d=%%d", chain);
            if (!$value$plusargs(key, value) || value < 1) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
        end

        // The pattern is a lone one after LEAD zeros, a random word after as many more, and
        // zeros for more than the longest chain. Both domains shift until the longest chain
        // has sent out all of it. The constant runs keep most of the logic still, so the
        // run stays short.
        cycles = 2 * longest + 2 * LEAD + 64;
        if (cycles >= MAX_BITS) begin
            $display("SCAN SHIFT FAIL: %0d cycles needed, over %0d", cycles, MAX_BITS);
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            seed = 32'h5ca0 + chain;
            word = {$random(seed), $random(seed)};
            for (bit_index = 0; bit_index <= cycles; bit_index = bit_index + 1)
                if (bit_index > 2 * LEAD && bit_index <= 2 * LEAD + 64)
                    pattern[chain][bit_index] = word[bit_index - 2 * LEAD - 1];
                else
                    pattern[chain][bit_index] = bit_index == LEAD;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = pattern[chain][0];
    end

    // shift
    // Each domain samples its scan_out bits and drives the next scan_in bits at its falling
    // edge, so observed[c][k] is the output after k rising edges.
    reg clk_done = 1'b0;
    reg cfg_done = 1'b0;
    integer clk_edge;
    integer cfg_edge;
    integer clk_chain;

    initial begin
        #1;
        for (clk_edge = 1; clk_edge <= cycles; clk_edge = clk_edge + 1) begin
            @(negedge clk);
            for (clk_chain = 0; clk_chain < 7; clk_chain = clk_chain + 1) begin
                observed[clk_chain][clk_edge] = scan_out[clk_chain];
                scan_in[clk_chain] = pattern[clk_chain][clk_edge];
            end
        end
        clk_done = 1'b1;
    end

    initial begin
        #1;
        for (cfg_edge = 1; cfg_edge <= cycles; cfg_edge = cfg_edge + 1) begin
            @(negedge cfg_clk);
            observed[7][cfg_edge] = scan_out[7];
            scan_in[7] = pattern[7][cfg_edge];
        end
        cfg_done = 1'b1;
    end

    // verdict
    // Every bit from the first one that has passed the whole chain is compared. The flops
    // invert, so a chain of odd length returns the pattern inverted.
    integer failures;
    integer mismatches;
    integer unknown;
    integer measured;
    integer first_bad;
    reg expected;

    initial begin
        wait (clk_done && cfg_done);
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            mismatches = 0;
            unknown = 0;
            first_bad = -1;
            for (bit_index = length[chain]; bit_index <= cycles; bit_index = bit_index + 1) begin
                expected = pattern[chain][bit_index - length[chain]] ^ length[chain][0];
                if (observed[chain][bit_index] !== expected) begin
                    if (observed[chain][bit_index] === 1'bx || observed[chain][bit_index] === 1'bz)
                        unknown = unknown + 1;
                    else
                        mismatches = mismatches + 1;
                    if (first_bad < 0)
                        first_bad = bit_index;
                end
            end

            // length seen at the port: the first known change is the lone one coming out
            measured = -1;
            for (bit_index = 1; bit_index <= cycles && measured < 0; bit_index = bit_index + 1)
                if ((observed[chain][bit_index] ^ observed[chain][bit_index - 1]) === 1'b1)
                    measured = bit_index - LEAD;

            if (mismatches || unknown || measured != length[chain]) begin
                failures = failures + 1;
                $display("chain %0d %0s: length %0d, measured %0d, %0d bits, %0d wrong, %0d unknown, first at edge %0d: FAIL",
                         chain, chain < 7 ? "clk" : "cfg_clk", length[chain], measured,
                         cycles - length[chain] + 1, mismatches, unknown, first_bad);
            end
            else
                $display("chain %0d %0s: length %0d, measured %0d, %0d bits: PASS", chain,
                         chain < 7 ? "clk" : "cfg_clk", length[chain], measured,
                         cycles - length[chain] + 1);
        end
        if (failures)
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        else
            $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
