module sync_2ff (
    input clk,
    input data_in,
    output data_out
);

    reg stage_first;
    reg stage_second;

    always @(posedge clk) begin
        stage_first <= data_in;
        stage_second <= stage_first;
    end

    assign data_out = stage_second;

endmodule
