module pair_array #(
    parameter PEAKS = 13
) (
    input clk,
    input reset_n,
    input scan_en,
    input issue_valid,
    input issue_first,
    input [1:0] issue_channel,
    input [4:0] issue_up_index,
    input [13:0] issue_up_bin,
    input [15:0] issue_up_power,
    input issue_tag,
    input [14:0] issue_range_min,
    input [14:0] issue_range_max,
    input [14:0] issue_doppler_min,
    input [14:0] issue_doppler_max,
    input [3:0] issue_ratio_shift,
    input [14*PEAKS-1:0] down_bin,
    input [16*PEAKS-1:0] down_power,
    output reg pair_valid,
    output reg pair_first,
    output reg [1:0] pair_channel,
    output reg [4:0] pair_up_index,
    output reg [13:0] pair_up_bin,
    output reg [15:0] pair_up_power,
    output reg pair_tag,
    output [PEAKS-1:0] pair_consistent,
    output [16*PEAKS-1:0] pair_difference,
    output [15*PEAKS-1:0] pair_range,
    output [15*PEAKS-1:0] pair_doppler,
    output [14*PEAKS-1:0] pair_down_bin
);

    wire pair_clock;

    // power ratio bounds of the up peak
    // Shifted once here and shared by every unit, so each unit only compares.
    wire [30:0] scaled_up_full = {15'd0, issue_up_power} << issue_ratio_shift;
    wire [31:0] reduced_up_full = {issue_up_power, 16'd0} >> issue_ratio_shift;
    wire [15:0] scaled_up_power = scaled_up_full[15:0];
    wire scaled_up_overflow = |scaled_up_full[30:16];
    wire [15:0] reduced_up_power = reduced_up_full[31:16];
    wire reduced_up_remainder = |reduced_up_full[15:0];
    wire up_present = |issue_up_power;

    clock_gate pair_gate (
        .clk(clk),
        .enable(issue_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(pair_clock)
    );

    always @(posedge clk) begin
        if (!reset_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= issue_valid;
    end

    // up peak fields carried to the selector
    always @(posedge pair_clock) begin
        if (!reset_n) begin
            pair_first <= 1'b0;
            pair_channel <= 2'd0;
            pair_up_index <= 5'd0;
            pair_up_bin <= 14'd0;
            pair_up_power <= 16'd0;
            pair_tag <= 1'b0;
        end
        else begin
            pair_first <= issue_first;
            pair_channel <= issue_channel;
            pair_up_index <= issue_up_index;
            pair_up_bin <= issue_up_bin;
            pair_up_power <= issue_up_power;
            pair_tag <= issue_tag;
        end
    end

    genvar peak;
    generate
        for (peak = 0; peak < PEAKS; peak = peak + 1) begin : units
            pair_unit unit (
                .clk(pair_clock),
                .reset_n(reset_n),
                .up_bin(issue_up_bin),
                .up_power(issue_up_power),
                .up_present(up_present),
                .scaled_up_power(scaled_up_power),
                .scaled_up_overflow(scaled_up_overflow),
                .reduced_up_power(reduced_up_power),
                .reduced_up_remainder(reduced_up_remainder),
                .range_min(issue_range_min),
                .range_max(issue_range_max),
                .doppler_min(issue_doppler_min),
                .doppler_max(issue_doppler_max),
                .down_bin(down_bin[14*peak +: 14]),
                .down_power(down_power[16*peak +: 16]),
                .pair_consistent(pair_consistent[peak]),
                .pair_difference(pair_difference[16*peak +: 16]),
                .pair_range(pair_range[15*peak +: 15]),
                .pair_doppler(pair_doppler[15*peak +: 15]),
                .pair_down_bin(pair_down_bin[14*peak +: 14])
            );
        end
    endgenerate

endmodule
