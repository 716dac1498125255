module multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter ADDEND_WIDTH = 1,
    parameter ROUND_SHIFT = 16,
    parameter OUT_WIDTH = 16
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

    // Rows are reduced three to two in queue order, which gives the depth of a
    // Wallace tree (PyRTL rtllib multipliers, tree_multiplier and generalized_fma).
    // The two rows left are registered, and the second stage only adds them.
    // The sum is kept modulo 2^SUM_WIDTH, since no bit above the output is read.
    localparam SUM_WIDTH = ROUND_SHIFT + OUT_WIDTH;
    localparam ROWS = B_WIDTH + 2;
    localparam ALL_ROWS = 3 * ROWS - 4;
    localparam [SUM_WIDTH-1:0] ROUNDING = 1 << (ROUND_SHIFT - 1);

    wire saved_clock;
    wire product_clock;

    reg saved_valid;
    reg [SUM_WIDTH-1:0] saved_sum;
    reg [SUM_WIDTH-1:0] saved_carry;

    wire [SUM_WIDTH*ALL_ROWS-1:0] rows;
    wire [SUM_WIDTH-1:0] total;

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
    genvar row;
    genvar adder;
    generate
        for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
            wire [SUM_WIDTH-1:0] shifted = factor_a << row;
            assign rows[SUM_WIDTH*row +: SUM_WIDTH] = {SUM_WIDTH{factor_b[row]}} & shifted;
        end
    endgenerate

    assign rows[SUM_WIDTH*B_WIDTH +: SUM_WIDTH] = addend;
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

    prefix_adder #(
        .WIDTH(SUM_WIDTH)
    ) final_adder (
        .first(saved_sum),
        .second(saved_carry),
        .carry_in(1'b0),
        .sum(total),
        .carry_out()
    );

    always @(posedge product_clock) begin
        if (!reset_n)
            product <= {OUT_WIDTH{1'b0}};
        else
            product <= total[SUM_WIDTH-1:ROUND_SHIFT];
    end

endmodule
