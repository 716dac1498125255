module reset_sync (
    input clk,
    input reset_in_n,
    output reset_out_n
);

    // stage_first and stage_second are cleared asynchronously by reset_in_n and
    // release it after two edges. stage_third registers their output, so the reset
    // that leaves this module falls and rises only at a clk edge, and every flop of
    // the domain takes it at the same edge: the one registered decision of the
    // domain's reset. stage_third is never cloned, since copies could resolve a fall
    // that lands in its aperture differently.
    reg stage_first;
    reg stage_second;
    reg stage_third;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end
        else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    always @(posedge clk)
        stage_third <= stage_second;

    assign reset_out_n = stage_third;

endmodule
