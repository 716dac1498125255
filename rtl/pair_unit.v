module pair_unit (
    input clk,
    input reset_n,
    input [13:0] up_bin,
    input [15:0] up_power,
    input up_present,
    input [15:0] scaled_up_power,
    input scaled_up_overflow,
    input [15:0] reduced_up_power,
    input reduced_up_remainder,
    input [14:0] range_min,
    input [14:0] range_max,
    input [14:0] doppler_min,
    input [14:0] doppler_max,
    input [13:0] down_bin,
    input [15:0] down_power,
    output reg pair_consistent,
    output reg [15:0] pair_difference,
    output reg [14:0] pair_range,
    output reg [14:0] pair_doppler,
    output reg [13:0] pair_down_bin
);

    // operands sign-extended to 16 bits
    wire [15:0] up_wide = {{2{up_bin[13]}}, up_bin};
    wire [15:0] down_wide = {{2{down_bin[13]}}, down_bin};
    wire [15:0] down_inverted = ~down_wide;
    wire [15:0] range_min_inverted = ~{range_min[14], range_min};
    wire [15:0] range_max_inverted = ~{range_max[14], range_max};
    wire [15:0] doppler_min_wide = {doppler_min[14], doppler_min};
    wire [15:0] doppler_max_wide = {doppler_max[14], doppler_max};

    // Each window bound is tested as the sign of a three-operand sum, reduced by one
    // carry-save level so that only one carry chain lies between the registers.
    // Every sum below stays within 16-bit two's complement.

    // range_min <= up + down: up + down - range_min is not negative
    wire [15:0] range_low_sum = up_wide ^ down_wide ^ range_min_inverted;
    wire [15:0] range_low_carry = (up_wide & down_wide) | (up_wide & range_min_inverted) | (down_wide & range_min_inverted);
    wire [15:0] range_low_total = range_low_sum + {range_low_carry[14:0], 1'b1};
    wire range_low_ok = ~range_low_total[15];

    // up + down <= range_max: up + down - range_max - 1 is negative
    wire [15:0] range_high_sum = up_wide ^ down_wide ^ range_max_inverted;
    wire [15:0] range_high_carry = (up_wide & down_wide) | (up_wide & range_max_inverted) | (down_wide & range_max_inverted);
    wire [15:0] range_high_total = range_high_sum + {range_high_carry[14:0], 1'b0};
    wire range_high_ok = range_high_total[15];

    // doppler_min <= down - up: doppler_min + up - down - 1 is negative
    wire [15:0] doppler_low_sum = doppler_min_wide ^ up_wide ^ down_inverted;
    wire [15:0] doppler_low_carry = (doppler_min_wide & up_wide) | (doppler_min_wide & down_inverted) | (up_wide & down_inverted);
    wire [15:0] doppler_low_total = doppler_low_sum + {doppler_low_carry[14:0], 1'b0};
    wire doppler_low_ok = doppler_low_total[15];

    // down - up <= doppler_max: doppler_max + up - down is not negative
    wire [15:0] doppler_high_sum = doppler_max_wide ^ up_wide ^ down_inverted;
    wire [15:0] doppler_high_carry = (doppler_max_wide & up_wide) | (doppler_max_wide & down_inverted) | (up_wide & down_inverted);
    wire [15:0] doppler_high_total = doppler_high_sum + {doppler_high_carry[14:0], 1'b1};
    wire doppler_high_ok = ~doppler_high_total[15];

    // power ratio
    // down <= up * 2^shift, and ceil(up / 2^shift) <= down. The second bound also
    // implies a non-zero down power whenever the up power is non-zero.
    wire power_high_ok = scaled_up_overflow | (down_power <= scaled_up_power);
    wire down_above_floor = down_power > reduced_up_power;
    wire down_at_floor = down_power == reduced_up_power;
    wire power_low_ok = down_above_floor | (down_at_floor & ~reduced_up_remainder);

    // absolute power difference
    wire [16:0] up_minus_down = {1'b0, up_power} - {1'b0, down_power};
    wire [15:0] down_minus_up = down_power - up_power;
    wire up_below_down = up_minus_down[16];
    wire [15:0] difference = ({16{up_below_down}} & down_minus_up) | ({16{~up_below_down}} & up_minus_down[15:0]);

    wire consistent = up_present & power_high_ok & power_low_ok & range_low_ok & range_high_ok & doppler_low_ok & doppler_high_ok;

    always @(posedge clk) begin
        if (!reset_n) begin
            pair_consistent <= 1'b0;
            pair_difference <= 16'd0;
            pair_range <= 15'd0;
            pair_doppler <= 15'd0;
            pair_down_bin <= 14'd0;
        end
        else begin
            pair_consistent <= consistent;
            pair_difference <= difference;
            pair_range <= up_wide[14:0] + down_wide[14:0];
            pair_doppler <= down_wide[14:0] - up_wide[14:0];
            pair_down_bin <= down_bin;
        end
    end

endmodule
