module prefix_adder #(
    parameter WIDTH = 32
) (
    input [WIDTH-1:0] first,
    input [WIDTH-1:0] second,
    input carry_in,
    output [WIDTH-1:0] sum,
    output carry_out
);

    // Kogge-Stone carry tree (PyRTL rtllib adders, kogge_stone), written out so
    // that synthesis keeps log2(WIDTH) levels rather than a ripple or Brent-Kung chain
    function integer levels_for;
        input integer width;
        integer span;
        begin
            levels_for = 0;
            for (span = 1; span < width; span = span * 2)
                levels_for = levels_for + 1;
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    wire [WIDTH-1:0] propagate = first ^ second;
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

    assign group_generate[WIDTH-1:1] = first[WIDTH-1:1] & second[WIDTH-1:1];
    assign group_generate[0] = (first[0] & second[0]) | (propagate[0] & carry_in);
    assign group_propagate[WIDTH-1:0] = propagate;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : levels
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : bits
                if (bit_index >= (1 << level)) begin : combine
                    assign group_generate[WIDTH*(level+1) + bit_index] = group_generate[WIDTH*level + bit_index] | (group_propagate[WIDTH*level + bit_index] & group_generate[WIDTH*level + bit_index - (1 << level)]);
                    assign group_propagate[WIDTH*(level+1) + bit_index] = group_propagate[WIDTH*level + bit_index] & group_propagate[WIDTH*level + bit_index - (1 << level)];
                end
                else begin : pass
                    assign group_generate[WIDTH*(level+1) + bit_index] = group_generate[WIDTH*level + bit_index];
                    assign group_propagate[WIDTH*(level+1) + bit_index] = group_propagate[WIDTH*level + bit_index];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = group_generate[WIDTH*LEVELS +: WIDTH];

    assign sum = propagate ^ {carry[WIDTH-2:0], carry_in};
    assign carry_out = carry[WIDTH-1];

endmodule
