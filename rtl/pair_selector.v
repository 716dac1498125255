module pair_selector #(
    parameter PEAKS = 13
) (
    input clk,
    input reset_n,
    input scan_en,
    input pair_valid,
    input pair_first,
    input [1:0] pair_channel,
    input [4:0] pair_up_index,
    input [13:0] pair_up_bin,
    input [15:0] pair_up_power,
    input pair_tag,
    input [PEAKS-1:0] pair_consistent,
    input [16*PEAKS-1:0] pair_difference,
    input [15*PEAKS-1:0] pair_range,
    input [15*PEAKS-1:0] pair_doppler,
    input [14*PEAKS-1:0] pair_down_bin,
    output reg select_valid,
    output reg [1:0] select_channel,
    output reg [4:0] select_up_index,
    output reg [4:0] select_down_index,
    output reg select_tag,
    output reg select_paired,
    output reg select_empty,
    output reg [14:0] select_range,
    output reg [14:0] select_doppler,
    output reg [15:0] select_up_power,
    output reg [8:0] select_up_lookup,
    output reg [8:0] select_down_lookup
);

    localparam GROUPS = (PEAKS + 3) / 4;
    localparam SLOTS = 4 * GROUPS;

    wire group_clock;
    wire select_clock;

    reg [PEAKS-1:0] claimed;
    wire [PEAKS-1:0] won;

    // group stage registers
    reg group_valid;
    reg group_first;
    reg [1:0] group_channel;
    reg [4:0] group_up_index;
    reg group_tag;
    reg group_empty;
    reg [15:0] group_up_power;
    reg [8:0] group_up_lookup;
    reg [GROUPS-1:0] group_found;
    reg [2*GROUPS-1:0] group_slot;
    reg [16*GROUPS-1:0] group_difference;
    reg [15*GROUPS-1:0] group_range;
    reg [15*GROUPS-1:0] group_doppler;
    reg [14*GROUPS-1:0] group_down_bin;

    wire [SLOTS-1:0] candidate;
    wire [16*SLOTS-1:0] slot_difference;
    wire [15*SLOTS-1:0] slot_range;
    wire [15*SLOTS-1:0] slot_doppler;
    wire [14*SLOTS-1:0] slot_down_bin;

    wire [GROUPS-1:0] next_found;
    wire [2*GROUPS-1:0] next_slot;
    wire [16*GROUPS-1:0] next_difference;
    wire [15*GROUPS-1:0] next_range;
    wire [15*GROUPS-1:0] next_doppler;
    wire [14*GROUPS-1:0] next_down_bin;

    // final stage
    wire [GROUPS*GROUPS-1:0] group_beats;
    wire [GROUPS-1:0] group_winner;
    wire [5*(GROUPS+1)-1:0] index_chain;
    wire [15*(GROUPS+1)-1:0] range_chain;
    wire [15*(GROUPS+1)-1:0] doppler_chain;
    wire [9*(GROUPS+1)-1:0] lookup_chain;

    // rounded bin of the up peak, +256 wraps to -256
    wire [8:0] up_lookup = pair_up_bin[13:5] + {8'd0, pair_up_bin[4]};

    clock_gate group_gate (
        .clk(clk),
        .enable(pair_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(group_clock)
    );

    clock_gate select_gate (
        .clk(clk),
        .enable(group_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(select_clock)
    );

    // The first up peak of a channel ignores the claims, which may still hold the
    // previous channel's last winners.
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
            if (slot < PEAKS) begin : present
                localparam [1:0] PLACE = slot % 4;
                assign candidate[slot] = pair_valid & pair_consistent[slot] & (pair_first | ~claimed[slot]);
                assign slot_difference[16*slot +: 16] = pair_difference[16*slot +: 16];
                assign slot_range[15*slot +: 15] = pair_range[15*slot +: 15];
                assign slot_doppler[15*slot +: 15] = pair_doppler[15*slot +: 15];
                assign slot_down_bin[14*slot +: 14] = pair_down_bin[14*slot +: 14];
                assign won[slot] = group_winner[slot / 4] & (group_slot[2*(slot/4) +: 2] == PLACE);
            end
            else begin : absent
                assign candidate[slot] = 1'b0;
                assign slot_difference[16*slot +: 16] = 16'd0;
                assign slot_range[15*slot +: 15] = 15'd0;
                assign slot_doppler[15*slot +: 15] = 15'd0;
                assign slot_down_bin[14*slot +: 14] = 14'd0;
            end
        end
    endgenerate

    // least difference within each group of four
    genvar group;
    genvar row;
    genvar column;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : groups
            wire [3:0] contender = candidate[4*group +: 4];
            wire [63:0] difference = slot_difference[64*group +: 64];
            wire [59:0] range = slot_range[60*group +: 60];
            wire [59:0] doppler = slot_doppler[60*group +: 60];
            wire [55:0] down_bin = slot_down_bin[56*group +: 56];
            wire [15:0] beats;
            wire [3:0] winner;

            for (row = 0; row < 4; row = row + 1) begin : rows
                for (column = 0; column < 4; column = column + 1) begin : columns
                    if (row < column) begin : lower
                        assign beats[4*row + column] = difference[16*row +: 16] <= difference[16*column +: 16];
                    end
                    else if (row > column) begin : upper
                        assign beats[4*row + column] = ~beats[4*column + row];
                    end
                    else begin : self
                        assign beats[4*row + column] = 1'b1;
                    end
                end
                assign winner[row] = contender[row] & (&(~contender | beats[4*row +: 4]));
            end

            assign next_found[group] = |contender;
            assign next_slot[2*group +: 2] = {winner[2] | winner[3], winner[1] | winner[3]};
            assign next_difference[16*group +: 16] = ({16{winner[0]}} & difference[15:0]) | ({16{winner[1]}} & difference[31:16]) | ({16{winner[2]}} & difference[47:32]) | ({16{winner[3]}} & difference[63:48]);
            assign next_range[15*group +: 15] = ({15{winner[0]}} & range[14:0]) | ({15{winner[1]}} & range[29:15]) | ({15{winner[2]}} & range[44:30]) | ({15{winner[3]}} & range[59:45]);
            assign next_doppler[15*group +: 15] = ({15{winner[0]}} & doppler[14:0]) | ({15{winner[1]}} & doppler[29:15]) | ({15{winner[2]}} & doppler[44:30]) | ({15{winner[3]}} & doppler[59:45]);
            assign next_down_bin[14*group +: 14] = ({14{winner[0]}} & down_bin[13:0]) | ({14{winner[1]}} & down_bin[27:14]) | ({14{winner[2]}} & down_bin[41:28]) | ({14{winner[3]}} & down_bin[55:42]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            group_valid <= 1'b0;
            group_found <= {GROUPS{1'b0}};
        end
        else begin
            group_valid <= pair_valid;
            group_found <= next_found;
        end
    end

    always @(posedge group_clock) begin
        if (!reset_n) begin
            group_first <= 1'b0;
            group_channel <= 2'd0;
            group_up_index <= 5'd0;
            group_tag <= 1'b0;
            group_empty <= 1'b0;
            group_up_power <= 16'd0;
            group_up_lookup <= 9'd0;
            group_slot <= {2*GROUPS{1'b0}};
            group_difference <= {16*GROUPS{1'b0}};
            group_range <= {15*GROUPS{1'b0}};
            group_doppler <= {15*GROUPS{1'b0}};
            group_down_bin <= {14*GROUPS{1'b0}};
        end
        else begin
            group_first <= pair_first;
            group_channel <= pair_channel;
            group_up_index <= pair_up_index;
            group_tag <= pair_tag;
            group_empty <= ~|pair_up_power;
            group_up_power <= pair_up_power;
            group_up_lookup <= up_lookup;
            group_slot <= next_slot;
            group_difference <= next_difference;
            group_range <= next_range;
            group_doppler <= next_doppler;
            group_down_bin <= next_down_bin;
        end
    end

    // least difference over the groups, ties to the lower group
    assign index_chain[4:0] = 5'd0;
    assign range_chain[14:0] = 15'd0;
    assign doppler_chain[14:0] = 15'd0;
    assign lookup_chain[8:0] = 9'd0;

    generate
        for (row = 0; row < GROUPS; row = row + 1) begin : final_rows
            localparam [4:0] BASE = 4 * row;
            wire [13:0] down_bin = group_down_bin[14*row +: 14];
            wire [8:0] down_lookup = down_bin[13:5] + {8'd0, down_bin[4]};

            for (column = 0; column < GROUPS; column = column + 1) begin : final_columns
                if (row < column) begin : lower
                    assign group_beats[GROUPS*row + column] = group_difference[16*row +: 16] <= group_difference[16*column +: 16];
                end
                else if (row > column) begin : upper
                    assign group_beats[GROUPS*row + column] = ~group_beats[GROUPS*column + row];
                end
                else begin : self
                    assign group_beats[GROUPS*row + column] = 1'b1;
                end
            end

            assign group_winner[row] = group_found[row] & (&(~group_found | group_beats[GROUPS*row +: GROUPS]));
            assign index_chain[5*(row+1) +: 5] = index_chain[5*row +: 5] | ({5{group_winner[row]}} & {BASE[4:2], group_slot[2*row +: 2]});
            assign range_chain[15*(row+1) +: 15] = range_chain[15*row +: 15] | ({15{group_winner[row]}} & group_range[15*row +: 15]);
            assign doppler_chain[15*(row+1) +: 15] = doppler_chain[15*row +: 15] | ({15{group_winner[row]}} & group_doppler[15*row +: 15]);
            assign lookup_chain[9*(row+1) +: 9] = lookup_chain[9*row +: 9] | ({9{group_winner[row]}} & down_lookup);
        end
    endgenerate

    // claims
    always @(posedge clk) begin
        if (!reset_n)
            claimed <= {PEAKS{1'b0}};
        else if (group_valid)
            claimed <= ({PEAKS{~group_first}} & claimed) | won;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
            select_paired <= 1'b0;
        end
        else begin
            select_valid <= group_valid;
            select_paired <= |group_found;
        end
    end

    always @(posedge select_clock) begin
        if (!reset_n) begin
            select_channel <= 2'd0;
            select_up_index <= 5'd0;
            select_down_index <= 5'd0;
            select_tag <= 1'b0;
            select_empty <= 1'b0;
            select_range <= 15'd0;
            select_doppler <= 15'd0;
            select_up_power <= 16'd0;
            select_up_lookup <= 9'd0;
            select_down_lookup <= 9'd0;
        end
        else begin
            select_channel <= group_channel;
            select_up_index <= group_up_index;
            select_down_index <= index_chain[5*GROUPS +: 5];
            select_tag <= group_tag;
            select_empty <= group_empty;
            select_range <= range_chain[15*GROUPS +: 15];
            select_doppler <= doppler_chain[15*GROUPS +: 15];
            select_up_power <= group_up_power;
            select_up_lookup <= group_up_lookup;
            select_down_lookup <= lookup_chain[9*GROUPS +: 9];
        end
    end

endmodule
