// rtl/reset_sync.v at commit 7abaa28 (release 1.0), the reset synchronizer cleared asynchronously by the pin
module reset_sync (
    input clk,
    input reset_in_n,
    output reset_out_n
);

    reg stage_first;
    reg stage_second;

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

    assign reset_out_n = stage_second;

endmodule
