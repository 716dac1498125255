module multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter ADDEND_WIDTH = 1,
    parameter ROUND_SHIFT = 16,
    parameter OUT_WIDTH = 16,
    parameter SQUARE = 0
) (
    input clk,
    input reset_n,
    input scan_en,
    input input_valid,
    input [A_WIDTH-1:0] factor_a,
    input [B_WIDTH-1:0] factor_b,
    input [ADDEND_WIDTH-1:0] addend,
    output reg [OUT_WIDTH-1:0] product
);

    function integer levels_for;
        input integer width;
        integer span;
        begin
            levels_for = 0;
            for (span = 1; span < width; span = span * 2)
                levels_for = levels_for + 1;
        end
    endfunction

    // Rows are reduced three to two in queue order, which gives the depth of a
    // Wallace tree (PyRTL rtllib multipliers, tree_multiplier and generalized_fma).
    // The two rows left are registered, and the second stage only adds them.
    // The sum is kept modulo 2^SUM_WIDTH, since no bit above the output is read.
    localparam SUM_WIDTH = ROUND_SHIFT + OUT_WIDTH;
    localparam ROWS = B_WIDTH + 2;
    localparam ALL_ROWS = 3 * ROWS - 4;
    localparam [SUM_WIDTH-1:0] ROUNDING = 1 << (ROUND_SHIFT - 1);
    localparam LEVELS = levels_for(SUM_WIDTH);

    wire saved_clock;
    wire product_clock;

    reg saved_valid;
    reg [SUM_WIDTH-1:0] saved_sum;
    reg [SUM_WIDTH-1:0] saved_carry;

    wire [SUM_WIDTH-1:0] factor_wide = {{(SUM_WIDTH-A_WIDTH){1'b0}}, factor_a};
    wire [SUM_WIDTH-1:0] addend_wide = {{(SUM_WIDTH-ADDEND_WIDTH){1'b0}}, addend};
    wire [SUM_WIDTH*ALL_ROWS-1:0] rows;
    wire [SUM_WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [SUM_WIDTH*(LEVELS+1)-1:0] group_propagate;

    clock_gate saved_gate (
        .clk(clk),
        .enable(input_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(saved_clock)
    );

    clock_gate product_gate (
        .clk(clk),
        .enable(saved_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(product_clock)
    );

    // partial products, addend and rounding constant
    // A square takes a_i * a_j + a_j * a_i as one bit a_i * a_j a column higher,
    // which halves the column heights.
    genvar row;
    genvar adder;
    genvar level;
    genvar column;
    generate
        for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
            if (SQUARE) begin : square
                wire [SUM_WIDTH-1:0] upper = (factor_wide >> (row + 1)) << (2 * row + 2);
                wire [SUM_WIDTH-1:0] diagonal = 1 << (2 * row);
                assign rows[SUM_WIDTH*row +: SUM_WIDTH] = {SUM_WIDTH{factor_a[row]}} & (upper | diagonal);
            end
            else begin : product
                wire [SUM_WIDTH-1:0] shifted = factor_wide << row;
                assign rows[SUM_WIDTH*row +: SUM_WIDTH] = {SUM_WIDTH{factor_b[row]}} & shifted;
            end
        end
    endgenerate

    assign rows[SUM_WIDTH*B_WIDTH +: SUM_WIDTH] = addend_wide;
    assign rows[SUM_WIDTH*(B_WIDTH+1) +: SUM_WIDTH] = ROUNDING;

    // carry-save reduction
    generate
        for (adder = 0; adder < ROWS - 2; adder = adder + 1) begin : reduce
            wire [SUM_WIDTH-1:0] first = rows[SUM_WIDTH*(3*adder) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] second = rows[SUM_WIDTH*(3*adder+1) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] third = rows[SUM_WIDTH*(3*adder+2) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);
            assign rows[SUM_WIDTH*(ROWS+2*adder) +: SUM_WIDTH] = first ^ second ^ third;
            assign rows[SUM_WIDTH*(ROWS+2*adder+1) +: SUM_WIDTH] = {carry[SUM_WIDTH-2:0], 1'b0};
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            saved_valid <= 1'b0;
        else
            saved_valid <= input_valid;
    end

    always @(posedge saved_clock) begin
        if (!reset_n) begin
            saved_sum <= {SUM_WIDTH{1'b0}};
            saved_carry <= {SUM_WIDTH{1'b0}};
        end
        else begin
            saved_sum <= rows[SUM_WIDTH*(ALL_ROWS-2) +: SUM_WIDTH];
            saved_carry <= rows[SUM_WIDTH*(ALL_ROWS-1) +: SUM_WIDTH];
        end
    end

    // Kogge-Stone carries (PyRTL rtllib adders, kogge_stone), written out because
    // synthesis otherwise maps the add as a ripple or Brent-Kung chain
    assign group_generate[SUM_WIDTH-1:0] = saved_sum & saved_carry;
    assign group_propagate[SUM_WIDTH-1:0] = saved_sum ^ saved_carry;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : carries
            for (column = 0; column < SUM_WIDTH; column = column + 1) begin : columns
                if (column >= (1 << level)) begin : combine
                    assign group_generate[SUM_WIDTH*(level+1) + column] = group_generate[SUM_WIDTH*level + column] | (group_propagate[SUM_WIDTH*level + column] & group_generate[SUM_WIDTH*level + column - (1 << level)]);
                    assign group_propagate[SUM_WIDTH*(level+1) + column] = group_propagate[SUM_WIDTH*level + column] & group_propagate[SUM_WIDTH*level + column - (1 << level)];
                end
                else begin : pass
                    assign group_generate[SUM_WIDTH*(level+1) + column] = group_generate[SUM_WIDTH*level + column];
                    assign group_propagate[SUM_WIDTH*(level+1) + column] = group_propagate[SUM_WIDTH*level + column];
                end
            end
        end
    endgenerate

    wire [SUM_WIDTH-1:0] carry_into = {group_generate[SUM_WIDTH*LEVELS +: SUM_WIDTH-1], 1'b0};
    wire [SUM_WIDTH-1:0] total = group_propagate[SUM_WIDTH-1:0] ^ carry_into;

    always @(posedge product_clock) begin
        if (!reset_n)
            product <= {OUT_WIDTH{1'b0}};
        else
            product <= total[SUM_WIDTH-1:ROUND_SHIFT];
    end

endmodule
