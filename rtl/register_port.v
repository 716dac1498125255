module register_port #(
    parameter PEAKS = 13
) (
    input cfg_clk,
    input cfg_reset_n,
    input clk,
    input reset_n,
    input scan_en,
    input reg_req,
    input reg_write,
    input [7:0] reg_addr,
    input [31:0] reg_wdata,
    output reg reg_ack,
    output reg [31:0] reg_rdata,
    input [5:0] status_set,
    input [1:0] set_load,
    output [29:0] active_range_min,
    output [29:0] active_range_max,
    output [29:0] active_doppler_min,
    output [29:0] active_doppler_max,
    output [7:0] active_ratio_shift,
    output [7:0] active_image_shift,
    output [127:0] active_gain,
    output [127:0] active_offset
);

    localparam SET_BITS = 196;

    localparam ADDRESS_CONTROL = 8'h00;
    localparam ADDRESS_STATUS = 8'h01;
    localparam ADDRESS_RANGE = 8'h02;
    localparam ADDRESS_DOPPLER = 8'h03;
    localparam ADDRESS_SHIFTS = 8'h04;
    localparam ADDRESS_INFO = 8'h05;

    // request side on cfg_clk
    reg request;
    reg write;
    reg [7:0] address;
    reg [31:0] write_data;
    reg request_level;
    reg ack_level;
    wire ack_synced;

    always @(posedge cfg_clk) begin
        if (!cfg_reset_n)
            request <= 1'b0;
        else
            request <= reg_req;
    end

    // The qualified data (write, address, write data) have no reset and are loaded
    // only while the request level has been low for a whole cfg_clk cycle, so they
    // hold from the level's rise until two cfg_clk edges after its fall, whether
    // the handshake or cfg_rst_n lowers it. The clk side's synchronized request
    // falls within three clk edges of that fall, so the clk side never performs
    // from data that are changing (specification, Register port and crossings).
    reg request_level_seen;
    wire capture = ~request_level & ~request_level_seen;

    always @(posedge cfg_clk) begin
        request_level_seen <= request_level;
        if (capture) begin
            write <= reg_write;
            address <= reg_addr;
            write_data <= reg_wdata;
        end
    end

    // A new request level is raised only once the acknowledge level has been seen
    // low, so a stale acknowledge left over from before cfg_rst_n is never taken.
    wire ack_rise = ~reg_ack & request_level & ack_synced;
    reg [31:0] read_hold;

    always @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            request_level <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end
        else begin
            if (request_level)
                request_level <= request;
            else
                request_level <= request & ~ack_synced & ~reg_ack;

            if (reg_ack)
                reg_ack <= request | ack_synced;
            else
                reg_ack <= ack_rise;

            if (ack_rise & ~write)
                reg_rdata <= read_hold;
        end
    end

    // The acknowledge synchronizer keeps no reset. A reset value would stand in
    // for the true level for two cycles after cfg_rst_n.
    sync_2ff u_ack_sync (
        .clk(cfg_clk),
        .data_in(ack_level),
        .data_out(ack_synced)
    );

    // access side on clk
    wire request_synced;

    sync_2ff u_request_sync (
        .clk(clk),
        .data_in(request_level),
        .data_out(request_synced)
    );

    // The performing decision is formed from registers only. reset_n is synchronized
    // on both edges, so it changes only at a clk edge.
    // access_live falls at the first clk edge at which reset_n is low and rises
    // at the first edge after reset_n has risen. The registers that a read samples
    // take reset_n at that same edge, so an access performed at it reads them as
    // they stood before the reset, and none is performed after it. Every load of
    // one access (acknowledge level, read data, write strobe, write copies) sees
    // the same decision.
    reg access_live;
    reg write_strobe;
    wire perform = access_live & request_synced & ~ack_level;
    wire [31:0] read_value;

    always @(posedge clk) begin
        if (!reset_n)
            access_live <= 1'b0;
        else
            access_live <= 1'b1;
    end

    // acknowledge level and read data hold across rst_n
    always @(posedge clk) begin
        if (perform)
            ack_level <= 1'b1;
        else if (access_live & ~request_synced)
            ack_level <= 1'b0;

        if (perform & ~write)
            read_hold <= read_value;
    end

    // Writes land one edge after the access is taken, from copies on this side.
    // The strobe and the copies have no reset: perform is low from the first edge
    // at which reset_n is seen low, and the programmed registers take their reset
    // values at every edge while reset_n is low.
    reg [7:0] write_address;
    reg [31:0] write_value;
    wire write_copy_clk;

    always @(posedge clk)
        write_strobe <= perform & write;

    clock_gate u_write_copy_gate (
        .clk(clk),
        .enable(perform & write),
        .scan_en(scan_en),
        .gated_clk(write_copy_clk)
    );

    always @(posedge write_copy_clk) begin
        write_address <= address;
        write_value <= write_data;
    end

    // programmed registers
    reg control_hold;
    reg [5:0] status;
    reg [14:0] range_min;
    reg [14:0] range_max;
    reg [14:0] doppler_min;
    reg [14:0] doppler_max;
    reg [3:0] ratio_shift;
    reg [3:0] image_shift;
    wire [63:0] gain;
    wire [63:0] offset;

    wire [5:0] status_clear = (write_strobe & (write_address == ADDRESS_STATUS)) ? write_value[5:0] : 6'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            control_hold <= 1'b0;
            status <= 6'd0;
        end
        else begin
            if (write_strobe & (write_address == ADDRESS_CONTROL))
                control_hold <= write_value[0];
            status <= (status & ~status_clear) | status_set;
        end
    end

    wire range_clk;
    wire doppler_clk;
    wire shifts_clk;

    clock_gate u_range_gate (
        .clk(clk),
        .enable((write_strobe & (write_address == ADDRESS_RANGE)) | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(range_clk)
    );

    clock_gate u_doppler_gate (
        .clk(clk),
        .enable((write_strobe & (write_address == ADDRESS_DOPPLER)) | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(doppler_clk)
    );

    clock_gate u_shifts_gate (
        .clk(clk),
        .enable((write_strobe & (write_address == ADDRESS_SHIFTS)) | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(shifts_clk)
    );

    always @(posedge range_clk) begin
        if (!reset_n) begin
            range_min <= 15'h4000;
            range_max <= 15'h3fff;
        end
        else begin
            range_min <= write_value[14:0];
            range_max <= write_value[30:16];
        end
    end

    always @(posedge doppler_clk) begin
        if (!reset_n) begin
            doppler_min <= 15'h4000;
            doppler_max <= 15'h3fff;
        end
        else begin
            doppler_min <= write_value[14:0];
            doppler_max <= write_value[30:16];
        end
    end

    always @(posedge shifts_clk) begin
        if (!reset_n) begin
            ratio_shift <= 4'd4;
            image_shift <= 4'd3;
        end
        else begin
            ratio_shift <= write_value[3:0];
            image_shift <= write_value[11:8];
        end
    end

    // channel gains and offsets
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : channel
            wire channel_clk;
            reg [15:0] channel_gain;
            reg [15:0] channel_offset;

            clock_gate u_gate (
                .clk(clk),
                .enable((write_strobe & (write_address == 8'h08 + c)) | ~reset_n),
                .scan_en(scan_en),
                .gated_clk(channel_clk)
            );

            always @(posedge channel_clk) begin
                if (!reset_n) begin
                    channel_gain <= 16'h8000;
                    channel_offset <= 16'd0;
                end
                else begin
                    channel_gain <= write_value[15:0];
                    channel_offset <= write_value[31:16];
                end
            end

            assign gain[16*c+15:16*c] = channel_gain;
            assign offset[16*c+15:16*c] = channel_offset;
        end
    endgenerate

    // read multiplexer
    reg [31:0] read_select;

    always @(*) begin
        case (address)
            ADDRESS_CONTROL: read_select = {31'd0, control_hold};
            ADDRESS_STATUS: read_select = {26'd0, status};
            ADDRESS_RANGE: read_select = {1'b0, range_max, 1'b0, range_min};
            ADDRESS_DOPPLER: read_select = {1'b0, doppler_max, 1'b0, doppler_min};
            ADDRESS_SHIFTS: read_select = {20'd0, image_shift, 4'd0, ratio_shift};
            ADDRESS_INFO: read_select = PEAKS;
            8'h08: read_select = {offset[15:0], gain[15:0]};
            8'h09: read_select = {offset[31:16], gain[31:16]};
            8'h0a: read_select = {offset[47:32], gain[47:32]};
            8'h0b: read_select = {offset[63:48], gain[63:48]};
            default: read_select = 32'd0;
        endcase
    end

    assign read_value = read_select;

    // active sets, one per spectrum buffer
    wire [SET_BITS-1:0] programmed = {offset, gain, image_shift, ratio_shift, doppler_max, doppler_min, range_max, range_min};
    wire [SET_BITS-1:0] reset_set = {64'd0, {4{16'h8000}}, 4'd3, 4'd4, 15'h3fff, 15'h4000, 15'h3fff, 15'h4000};
    reg [SET_BITS-1:0] active_0;
    reg [SET_BITS-1:0] active_1;

    // The held set: a copy of the programmed registers taken by the write that
    // sets CONTROL.hold. While hold is 1 a starting buffer takes this copy, so
    // every point uses either the values from before hold was set or those
    // programmed before it is cleared. The copy needs no reset, since it is read
    // only while hold is 1 and hold is 0 after reset.
    reg [SET_BITS-1:0] held;
    wire held_clk;
    wire hold_set = write_strobe & (write_address == ADDRESS_CONTROL) & write_value[0] & ~control_hold;

    clock_gate u_held_gate (
        .clk(clk),
        .enable(hold_set),
        .scan_en(scan_en),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk)
        held <= programmed;

    wire [SET_BITS-1:0] set_source = control_hold ? held : programmed;

    wire active_clk_0;
    wire active_clk_1;

    clock_gate u_active_gate_0 (
        .clk(clk),
        .enable(set_load[0] | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(active_clk_0)
    );

    clock_gate u_active_gate_1 (
        .clk(clk),
        .enable(set_load[1] | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(active_clk_1)
    );

    always @(posedge active_clk_0) begin
        if (!reset_n)
            active_0 <= reset_set;
        else
            active_0 <= set_source;
    end

    always @(posedge active_clk_1) begin
        if (!reset_n)
            active_1 <= reset_set;
        else
            active_1 <= set_source;
    end

    assign active_range_min = {active_1[14:0], active_0[14:0]};
    assign active_range_max = {active_1[29:15], active_0[29:15]};
    assign active_doppler_min = {active_1[44:30], active_0[44:30]};
    assign active_doppler_max = {active_1[59:45], active_0[59:45]};
    assign active_ratio_shift = {active_1[63:60], active_0[63:60]};
    assign active_image_shift = {active_1[67:64], active_0[67:64]};
    assign active_gain = {active_1[131:68], active_0[131:68]};
    assign active_offset = {active_1[195:132], active_0[195:132]};

endmodule
