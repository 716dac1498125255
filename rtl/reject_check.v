module reject_check (
    input clk,
    input reset_n,
    input scan_en,
    input select_valid,
    input [1:0] select_channel,
    input select_tag,
    input select_paired,
    input select_empty,
    input [8:0] select_up_lookup,
    input [8:0] select_down_lookup,
    input [63:0] read_up_positive,
    input [63:0] read_up_negative,
    input [63:0] read_down_positive,
    input [63:0] read_down_negative,
    input [7:0] active_image_shift,
    output reg reject_up_image,
    output reg reject_down_image,
    output reg reject_up_crosstalk,
    output reg reject_down_crosstalk
);

    // operands of the tests, taken at the lookup
    wire up_self_mirror = select_up_lookup[7:0] == 8'd0;
    wire down_self_mirror = select_down_lookup[7:0] == 8'd0;
    wire [3:0] image_shift = select_tag ? active_image_shift[7:4] : active_image_shift[3:0];
    wire [11:0] lookup_info = {image_shift, select_channel, ~select_empty, select_paired,
                               select_up_lookup[8], up_self_mirror, select_down_lookup[8], down_self_mirror};

    // carried to the read data
    reg valid_read;
    reg valid_capture;
    reg [11:0] info_read;
    reg [11:0] info_capture;
    wire read_stage_clk;
    wire capture_stage_clk;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_read <= 1'b0;
            valid_capture <= 1'b0;
        end
        else begin
            valid_read <= select_valid;
            valid_capture <= valid_read;
        end
    end

    clock_gate u_read_stage_gate (
        .clk(clk),
        .enable(select_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(read_stage_clk)
    );

    clock_gate u_capture_stage_gate (
        .clk(clk),
        .enable(valid_read | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(capture_stage_clk)
    );

    always @(posedge read_stage_clk) begin
        if (!reset_n)
            info_read <= 12'd0;
        else
            info_read <= lookup_info;
    end

    always @(posedge capture_stage_clk) begin
        if (!reset_n)
            info_capture <= 12'd0;
        else
            info_capture <= info_read;
    end

    wire [3:0] shift = info_capture[11:8];
    wire [1:0] channel = info_capture[7:6];
    wire up_enable = info_capture[5];
    wire down_enable = info_capture[4];
    wire up_negative = info_capture[3];
    wire up_no_image = info_capture[2];
    wire down_negative = info_capture[1];
    wire down_no_image = info_capture[0];

    // own bin, mirror bin and neighbours
    wire [63:0] up_own_word = up_negative ? read_up_negative : read_up_positive;
    wire [63:0] up_mirror_word = up_negative ? read_up_positive : read_up_negative;
    wire [63:0] down_own_word = down_negative ? read_down_negative : read_down_positive;
    wire [63:0] down_mirror_word = down_negative ? read_down_positive : read_down_negative;

    wire [15:0] up_own = up_own_word[16*channel +: 16];
    wire [15:0] up_mirror = up_mirror_word[16*channel +: 16];
    wire [15:0] down_own = down_own_word[16*channel +: 16];
    wire [15:0] down_mirror = down_mirror_word[16*channel +: 16];

    wire has_left = channel != 2'd0;
    wire has_right = channel != 2'd3;
    wire [1:0] left_channel = channel - 2'd1;
    wire [1:0] right_channel = channel + 2'd1;
    wire [15:0] up_left = up_own_word[16*left_channel +: 16];
    wire [15:0] up_right = up_own_word[16*right_channel +: 16];
    wire [15:0] down_left = down_own_word[16*left_channel +: 16];
    wire [15:0] down_right = down_own_word[16*right_channel +: 16];

    // image test
    // mirror * 2^shift > own is tested as mirror > (own >> shift), which is exact for
    // integers and keeps the compare at 16 bits.
    wire up_image = ~up_no_image & (up_mirror > (up_own >> shift));
    wire down_image = ~down_no_image & (down_mirror > (down_own >> shift));

    // crosstalk test
    wire up_crosstalk = (has_left & (up_left > up_own)) | (has_right & (up_right > up_own));
    wire down_crosstalk = (has_left & (down_left > down_own)) | (has_right & (down_right > down_own));

    wire flags_clk;

    clock_gate u_flags_gate (
        .clk(clk),
        .enable(valid_capture | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(flags_clk)
    );

    always @(posedge flags_clk) begin
        if (!reset_n) begin
            reject_up_image <= 1'b0;
            reject_down_image <= 1'b0;
            reject_up_crosstalk <= 1'b0;
            reject_down_crosstalk <= 1'b0;
        end
        else begin
            reject_up_image <= up_enable & up_image;
            reject_down_image <= down_enable & down_image;
            reject_up_crosstalk <= up_enable & up_crosstalk;
            reject_down_crosstalk <= down_enable & down_crosstalk;
        end
    end

endmodule
