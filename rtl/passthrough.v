module passthrough (
    input clk,
    input in_valid,
    input [255:0] in_data,
    output reg out_valid,
    output reg [255:0] out_data
);

    reg stage_valid;
    reg [255:0] stage_data;

    always @(posedge clk) begin
        stage_valid <= in_valid;
        stage_data <= in_data;
        out_valid <= stage_valid;
        out_data <= stage_data;
    end

endmodule
