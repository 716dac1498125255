module recalibration (
    input clk,
    input reset_n,
    input scan_en,
    input select_valid,
    input select_paired,
    input [14:0] select_range,
    input [15:0] select_up_power,
    input select_tag,
    input [1:0] select_channel,
    input [127:0] active_gain,
    input [127:0] active_offset,
    output reg [15:0] recal_reflectivity
);

    wire power_clock;
    wire gain_clock;
    wire offset_clock;
    wire result_clock;

    // stage flags, edges T+5 to T+10
    reg [5:0] valid;
    reg [5:0] paired;

    // register set and channel of each stage, edges T+5 to T+9
    reg [2:0] route_5;
    reg [2:0] route_6;
    reg [2:0] route_7;
    reg [2:0] route_8;
    reg [2:0] route_9;

    reg [15:0] power_5;
    reg [15:0] power_6;
    reg [15:0] gain_8;
    reg [15:0] offset_10;

    wire [15:0] range_squared;
    wire [15:0] range_power;
    wire [15:0] range_power_gain;

    // |R| squared is taken as a*a + s*(2a + 1), with s the sign of R and a = R xor s,
    // so the negation rides in the multiplier's carry-save tree. a fits 14 bits
    // because R is at least -16384.
    wire range_negative = select_range[14];
    wire [13:0] magnitude = select_range[13:0] ^ {14{range_negative}};
    wire [14:0] square_addend = {15{range_negative}} & {magnitude, 1'b1};

    // offset and saturation
    wire [17:0] offset_sum = {2'b00, range_power_gain} + {{2{offset_10[15]}}, offset_10};
    wire sum_negative = offset_sum[17];
    wire sum_overflow = offset_sum[16];
    wire [15:0] saturated = {16{~sum_negative}} & (offset_sum[15:0] | {16{sum_overflow}});

    multiplier #(
        .A_WIDTH(14),
        .B_WIDTH(14),
        .ADDEND_WIDTH(15),
        .ROUND_SHIFT(13),
        .OUT_WIDTH(16),
        .SQUARE(1)
    ) range_square (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .input_valid(select_valid),
        .factor_a(magnitude),
        .factor_b(magnitude),
        .addend(square_addend),
        .product(range_squared)
    );

    multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .ADDEND_WIDTH(1),
        .ROUND_SHIFT(16),
        .OUT_WIDTH(16)
    ) power_product (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .input_valid(valid[1]),
        .factor_a(range_squared),
        .factor_b(power_6),
        .addend(1'b0),
        .product(range_power)
    );

    multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .ADDEND_WIDTH(1),
        .ROUND_SHIFT(15),
        .OUT_WIDTH(16)
    ) gain_product (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .input_valid(valid[3]),
        .factor_a(range_power),
        .factor_b(gain_8),
        .addend(1'b0),
        .product(range_power_gain)
    );

    clock_gate power_gate (
        .clk(clk),
        .enable(select_valid | valid[0] | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(power_clock)
    );

    clock_gate gain_gate (
        .clk(clk),
        .enable(valid[2] | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(gain_clock)
    );

    clock_gate offset_gate (
        .clk(clk),
        .enable(valid[4] | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(offset_clock)
    );

    clock_gate result_gate (
        .clk(clk),
        .enable(valid[5] | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(result_clock)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 6'd0;
            paired <= 6'd0;
            route_5 <= 3'd0;
            route_6 <= 3'd0;
            route_7 <= 3'd0;
            route_8 <= 3'd0;
            route_9 <= 3'd0;
        end
        else begin
            valid <= {valid[4:0], select_valid};
            paired <= {paired[4:0], select_paired};
            route_5 <= {select_tag, select_channel};
            route_6 <= route_5;
            route_7 <= route_6;
            route_8 <= route_7;
            route_9 <= route_8;
        end
    end

    // power for the second product, held two stages
    always @(posedge power_clock) begin
        if (!reset_n) begin
            power_5 <= 16'd0;
            power_6 <= 16'd0;
        end
        else begin
            power_5 <= select_up_power;
            power_6 <= power_5;
        end
    end

    always @(posedge gain_clock) begin
        if (!reset_n)
            gain_8 <= 16'd0;
        else
            gain_8 <= active_gain[16*route_7 +: 16];
    end

    always @(posedge offset_clock) begin
        if (!reset_n)
            offset_10 <= 16'd0;
        else
            offset_10 <= active_offset[16*route_9 +: 16];
    end

    // unpaired and empty up peaks give zero, not the offset
    always @(posedge result_clock) begin
        if (!reset_n)
            recal_reflectivity <= 16'd0;
        else
            recal_reflectivity <= {16{paired[5]}} & saturated;
    end

endmodule
