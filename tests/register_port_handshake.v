module register_port_handshake (
    input reg_req,
    input reg_write,
    input [7:0] reg_addr,
    input [31:0] reg_wdata,
    input reset_fall,
    input reset_rise,
    input cfg_reset_fall,
    input cfg_reset_rise
);

    // clk, one formal step of 0.5 ns a phase
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wire clk_rises = !clk;

    // cfg_clk, ten steps a period at a free phase
    reg [3:0] cfg_step;
    wire cfg_clk = cfg_step >= 4'd5;
    wire cfg_clk_rises = cfg_step == 4'd4;

    always @*
        assume (cfg_step <= 4'd9);

    always @($global_clock)
        cfg_step <= cfg_step == 4'd9 ? 4'd0 : cfg_step + 4'd1;

    // reset synchronizer outputs, both asserted at power-up
    // Each falls at any step and rises with an edge of its own clock. The counts let the
    // flops see 16 clk edges and 4 cfg_clk edges of reset, the shortest the pins allow.
    reg reset_n = 1'b0;
    reg [3:0] reset_edges = 4'd0;
    reg cfg_reset_n = 1'b0;
    reg [1:0] cfg_reset_edges = 2'd0;

    always @($global_clock) begin
        if (reset_n) begin
            reset_edges <= 4'd0;
            if (reset_fall)
                reset_n <= 1'b0;
        end
        else if (clk_rises) begin
            if (reset_edges != 4'd15)
                reset_edges <= reset_edges + 4'd1;
            else if (reset_rise)
                reset_n <= 1'b1;
        end

        if (cfg_reset_n) begin
            cfg_reset_edges <= 2'd0;
            if (cfg_reset_fall)
                cfg_reset_n <= 1'b0;
        end
        else if (cfg_clk_rises) begin
            if (cfg_reset_edges != 2'd3)
                cfg_reset_edges <= cfg_reset_edges + 2'd1;
            else if (cfg_reset_rise)
                cfg_reset_n <= 1'b1;
        end
    end

    // requester
    wire reg_ack;
    reg past_req;
    reg past_write;
    reg [7:0] past_addr;
    reg [31:0] past_wdata;
    reg past_ack;

    always @($global_clock) begin
        past_req <= reg_req;
        past_write <= reg_write;
        past_addr <= reg_addr;
        past_wdata <= reg_wdata;
        past_ack <= reg_ack;
    end

    always @*
        if (cfg_reset_n) begin
            if (past_req && !past_ack)
                assume (reg_req && reg_write == past_write && reg_addr == past_addr && reg_wdata == past_wdata);
            if (!past_req && reg_req)
                assume (!reg_ack);
        end

    register_port port (
        .cfg_clk(cfg_clk),
        .cfg_reset_n(cfg_reset_n),
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(1'b0),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(),
        .status_set(6'd0),
        .set_load(2'd0),
        .active_range_min(),
        .active_range_max(),
        .active_doppler_min(),
        .active_doppler_max(),
        .active_ratio_shift(),
        .active_image_shift(),
        .active_gain(),
        .active_offset()
    );

    // port internals, connected by the proof script after flattening
    wire perform;
    wire ack_level;
    wire request_level;
    wire request_sampled;
    wire request_first;
    wire request_second;
    wire write;
    wire [7:0] address;
    wire [31:0] write_data;

    // qualified data as loaded with the last rise of the request level
    reg past_level;
    reg held_write;
    reg [7:0] held_address;
    reg [31:0] held_write_data;
    wire level_rises = request_level && !past_level;
    wire [40:0] held = level_rises ? {write, address, write_data} : {held_write, held_address, held_write_data};

    always @($global_clock) begin
        past_level <= request_level;
        {held_write, held_address, held_write_data} <= held;
    end

    // Check only from the second cfg_clk edge on. Before it the request level and the
    // synchronizers can still hold their power-up values, while reset_n holds perform low
    // from the first clk edge.
    reg [1:0] cfg_edges = 2'd0;

    always @($global_clock)
        if (cfg_clk_rises && cfg_edges != 2'd2)
            cfg_edges <= cfg_edges + 2'd1;

    wire ready = cfg_edges == 2'd2;
    wire stable = {write, address, write_data} == held;

    // The clk side can still perform while its acknowledge level is low and the request
    // level is high or on its way through the synchronizer, a late first flop included.
    wire can_perform = !ack_level && (request_level || request_sampled || request_first || request_second);

    always @*
        if (ready) begin
            if (clk_rises && perform)
                perform_stable: assert (stable);
            if (can_perform)
                pending_stable: assert (stable);
        end

    // a write, and an access performed after cfg_rst_n has cleared the level, must be reachable
    always @*
        if (ready && clk_rises && perform) begin
            perform_write: cover (write);
            perform_after_clear: cover (!request_level);
        end

endmodule

// the first flop of the rtl synchronizer takes the old or the new value when its input
// changed since the last edge
module sync_2ff (
    input clk,
    input data_in,
    output data_out
);

    reg data_sampled;
    (* anyseq *) reg late;

    always @(posedge clk)
        data_sampled <= data_in;

    sync_2ff_rtl u_rtl (
        .clk(clk),
        .data_in(late ? data_sampled : data_in),
        .data_out(data_out)
    );

endmodule
