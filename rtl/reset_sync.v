module reset_sync (
    input clk,
    input reset_in_n,
    output reset_out_n
);

    // Both edges of the reset are synchronized, so the reset that leaves this module
    // falls and rises only at a clk edge and every flop of the domain takes it at the
    // same edge. stage_first can go metastable on either edge and has a whole cycle
    // to settle before stage_second, which drives the domain.
    reg stage_first;
    reg stage_second;

    always @(posedge clk) begin
        stage_first <= reset_in_n;
        stage_second <= stage_first;
    end

    assign reset_out_n = stage_second;

endmodule
