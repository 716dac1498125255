module multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter ADDEND_WIDTH = 1,
    parameter ROUND_SHIFT = 16,
    parameter OUT_WIDTH = 16,
    parameter SAVED_ROWS = 3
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
    // The sum is kept modulo 2^SUM_WIDTH, since no bit above the output is read.
    localparam SUM_WIDTH = ROUND_SHIFT + OUT_WIDTH;
    localparam ROWS = B_WIDTH + 2;
    localparam EARLY_ADDERS = ROWS - SAVED_ROWS;
    localparam FIRST_SAVED = 3 * EARLY_ADDERS;
    localparam EARLY_ROWS = FIRST_SAVED + SAVED_ROWS;
    localparam LATE_ROWS = 3 * ROWS - 4 - FIRST_SAVED;
    localparam [SUM_WIDTH-1:0] ROUNDING = 1 << (ROUND_SHIFT - 1);

    wire saved_clock;
    wire product_clock;

    reg saved_valid;
    reg [SUM_WIDTH*SAVED_ROWS-1:0] saved_rows;

    wire [SUM_WIDTH*EARLY_ROWS-1:0] early_rows;
    wire [SUM_WIDTH*LATE_ROWS-1:0] late_rows;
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
            assign early_rows[SUM_WIDTH*row +: SUM_WIDTH] = {SUM_WIDTH{factor_b[row]}} & shifted;
        end
    endgenerate

    assign early_rows[SUM_WIDTH*B_WIDTH +: SUM_WIDTH] = addend;
    assign early_rows[SUM_WIDTH*(B_WIDTH+1) +: SUM_WIDTH] = ROUNDING;

    // first stage reduction
    generate
        for (adder = 0; adder < EARLY_ADDERS; adder = adder + 1) begin : early
            wire [SUM_WIDTH-1:0] first = early_rows[SUM_WIDTH*(3*adder) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] second = early_rows[SUM_WIDTH*(3*adder+1) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] third = early_rows[SUM_WIDTH*(3*adder+2) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);
            assign early_rows[SUM_WIDTH*(ROWS+2*adder) +: SUM_WIDTH] = first ^ second ^ third;
            assign early_rows[SUM_WIDTH*(ROWS+2*adder+1) +: SUM_WIDTH] = {carry[SUM_WIDTH-2:0], 1'b0};
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            saved_valid <= 1'b0;
        else
            saved_valid <= input_valid;
    end

    always @(posedge saved_clock) begin
        if (!reset_n)
            saved_rows <= {SUM_WIDTH*SAVED_ROWS{1'b0}};
        else
            saved_rows <= early_rows[SUM_WIDTH*FIRST_SAVED +: SUM_WIDTH*SAVED_ROWS];
    end

    // second stage reduction and carry-propagate add
    assign late_rows[0 +: SUM_WIDTH*SAVED_ROWS] = saved_rows;

    generate
        for (adder = EARLY_ADDERS; adder < ROWS - 2; adder = adder + 1) begin : late
            wire [SUM_WIDTH-1:0] first = late_rows[SUM_WIDTH*(3*adder-FIRST_SAVED) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] second = late_rows[SUM_WIDTH*(3*adder+1-FIRST_SAVED) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] third = late_rows[SUM_WIDTH*(3*adder+2-FIRST_SAVED) +: SUM_WIDTH];
            wire [SUM_WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);
            assign late_rows[SUM_WIDTH*(ROWS+2*adder-FIRST_SAVED) +: SUM_WIDTH] = first ^ second ^ third;
            assign late_rows[SUM_WIDTH*(ROWS+2*adder+1-FIRST_SAVED) +: SUM_WIDTH] = {carry[SUM_WIDTH-2:0], 1'b0};
        end
    endgenerate

    assign total = late_rows[SUM_WIDTH*(LATE_ROWS-2) +: SUM_WIDTH] + late_rows[SUM_WIDTH*(LATE_ROWS-1) +: SUM_WIDTH];

    always @(posedge product_clock) begin
        if (!reset_n)
            product <= {OUT_WIDTH{1'b0}};
        else
            product <= total[SUM_WIDTH-1:ROUND_SHIFT];
    end

endmodule
