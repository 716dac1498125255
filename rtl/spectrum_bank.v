module spectrum_bank (
    input clk,
    input reset_n,
    input scan_en,
    input chip_enable,
    input write_enable,
    input [7:0] address,
    input [63:0] write_data,
    output [63:0] read_data
);

    wire bank_clk;

    // the macro draws its full access energy on every edge, enabled or not
    clock_gate u_gate (
        .clk(clk),
        .enable(chip_enable | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(bank_clk)
    );

    fakeram_256x64 u_ram (
        .rd_out(read_data),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in(write_data),
        .clk(bank_clk),
        .ce_in(chip_enable)
    );

endmodule
