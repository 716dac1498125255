module spectrum_store (
    input clk,
    input reset_n,
    input scan_en,
    input spec_tvalid,
    input [63:0] spec_tdata,
    input [7:0] spec_tuser,
    input spec_tlast,
    output reg spec_tready,
    output [1:0] buffer_loaded,
    output [15:0] buffer_point,
    input [1:0] buffer_take,
    input [1:0] buffer_drop,
    input [1:0] buffer_release,
    output [1:0] set_load,
    output status_discard,
    output status_framing,
    input lookup_valid,
    input lookup_tag,
    input [8:0] lookup_up,
    input [8:0] lookup_down,
    output reg [63:0] read_up_positive,
    output reg [63:0] read_up_negative,
    output reg [63:0] read_down_positive,
    output reg [63:0] read_down_negative
);

    localparam INTAKE_DISCARD = 2'd0;
    localparam INTAKE_START = 2'd1;
    localparam INTAKE_LOAD = 2'd2;

    localparam BUFFER_FREE = 2'd0;
    localparam BUFFER_LOADING = 2'd1;
    localparam BUFFER_LOADED = 2'd2;
    localparam BUFFER_CHECKING = 2'd3;

    // port registers
    reg port_taken;
    reg [63:0] port_data;
    reg [7:0] port_user;
    reg port_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_taken <= 1'b0;
            port_data <= 64'd0;
            port_user <= 8'd0;
            port_last <= 1'b0;
        end
        else begin
            port_taken <= spec_tvalid & spec_tready;
            port_data <= spec_tdata;
            port_user <= spec_tuser;
            port_last <= spec_tlast;
        end
    end

    // intake state
    reg [1:0] intake_state;
    reg [9:0] position;
    reg current_buffer;
    reg [3:0] buffer_state;
    reg [15:0] point_number;

    wire [1:0] buffer_free;
    assign buffer_free[0] = buffer_state[1:0] == BUFFER_FREE;
    assign buffer_free[1] = buffer_state[3:2] == BUFFER_FREE;
    assign buffer_loaded[0] = buffer_state[1:0] == BUFFER_LOADED;
    assign buffer_loaded[1] = buffer_state[3:2] == BUFFER_LOADED;
    assign buffer_point = point_number;

    wire claim_buffer = ~buffer_free[0];
    wire beat_start = port_taken & (intake_state == INTAKE_START);
    wire beat_load = port_taken & (intake_state == INTAKE_LOAD);
    wire position_end = position == 10'd1023;

    wire start_claims = beat_start & ~port_last;
    wire start_framing = beat_start & port_last;
    wire load_complete = beat_load & position_end & port_last;
    wire load_early = beat_load & ~position_end & port_last;
    wire load_missing = beat_load & position_end & ~port_last;
    wire load_abandon = load_early | load_missing;

    // set_load does not depend on spec_tlast, so a one-beat point, which takes no
    // buffer, also loads the free buffer's active set. Only up peaks of a point held
    // in that buffer read the set, and the point that next takes the buffer loads it
    // again at its first beat, so that load changes nothing that is read.
    assign set_load[0] = beat_start & ~claim_buffer;
    assign set_load[1] = beat_start & claim_buffer;
    assign status_framing = start_framing | load_abandon;

    // discard flag on leaving reset and on a missing tlast
    reg started;

    always @(posedge clk) begin
        if (!reset_n)
            started <= 1'b0;
        else
            started <= 1'b1;
    end

    assign status_discard = ~started | load_missing;

    always @(posedge clk) begin
        if (!reset_n) begin
            intake_state <= INTAKE_DISCARD;
            position <= 10'd0;
            current_buffer <= 1'b0;
        end
        else if (port_taken) begin
            case (intake_state)
                INTAKE_DISCARD: begin
                    if (port_last)
                        intake_state <= INTAKE_START;
                end
                INTAKE_START: begin
                    position <= 10'd1;
                    if (!port_last) begin
                        intake_state <= INTAKE_LOAD;
                        current_buffer <= claim_buffer;
                    end
                end
                default: begin
                    position <= position + 10'd1;
                    if (port_last)
                        intake_state <= INTAKE_START;
                    else if (position_end)
                        intake_state <= INTAKE_DISCARD;
                end
            endcase
        end
    end

    // buffer ownership
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : buffer
            wire is_current = current_buffer == b;

            always @(posedge clk) begin
                if (!reset_n) begin
                    buffer_state[2*b+1:2*b] <= BUFFER_FREE;
                    point_number[8*b+7:8*b] <= 8'd0;
                end
                else begin
                    case (buffer_state[2*b+1:2*b])
                        BUFFER_FREE: begin
                            if (set_load[b] & start_claims) begin
                                buffer_state[2*b+1:2*b] <= BUFFER_LOADING;
                                point_number[8*b+7:8*b] <= port_user;
                            end
                        end
                        BUFFER_LOADING: begin
                            if (is_current & load_complete)
                                buffer_state[2*b+1:2*b] <= BUFFER_LOADED;
                            else if (is_current & load_abandon)
                                buffer_state[2*b+1:2*b] <= BUFFER_FREE;
                        end
                        BUFFER_LOADED: begin
                            if (buffer_take[b])
                                buffer_state[2*b+1:2*b] <= BUFFER_CHECKING;
                            else if (buffer_drop[b])
                                buffer_state[2*b+1:2*b] <= BUFFER_FREE;
                        end
                        default: begin
                            if (buffer_release[b])
                                buffer_state[2*b+1:2*b] <= BUFFER_FREE;
                        end
                    endcase
                end
            end
        end
    endgenerate

    // stream ready
    // The last beat of a point is seen at the pins so that ready can fall in the
    // next cycle when no buffer is left for the following point.
    wire transfer_pin = spec_tvalid & spec_tready;
    wire end_pin = transfer_pin & spec_tlast;
    wire start_now = port_taken ? port_last : (intake_state == INTAKE_START);
    wire start_after = end_pin | (~transfer_pin & start_now);
    wire claim_pin = transfer_pin & start_now & ~spec_tlast;
    wire [1:0] free_count = {1'b0, buffer_free[0]} + {1'b0, buffer_free[1]};
    wire [1:0] claim_count = {1'b0, start_claims} + {1'b0, claim_pin};
    wire available_after = free_count > claim_count;

    always @(posedge clk) begin
        if (!reset_n)
            spec_tready <= 1'b0;
        else
            spec_tready <= ~start_after | available_after;
    end

    // bank write registers
    wire beat_write = beat_start | beat_load;
    wire write_buffer = beat_start ? claim_buffer : current_buffer;
    wire [9:0] write_position = beat_start ? 10'd0 : position;
    wire [2:0] write_bank = {write_buffer, write_position[9:8]};

    reg [7:0] write_select;
    reg [7:0] write_address;
    reg [63:0] write_data;
    wire write_clk;

    always @(posedge clk) begin
        if (!reset_n)
            write_select <= 8'd0;
        else
            write_select <= {7'd0, beat_write} << write_bank;
    end

    clock_gate u_write_gate (
        .clk(clk),
        .enable(beat_write | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        if (!reset_n) begin
            write_address <= 8'd0;
            write_data <= 64'd0;
        end
        else begin
            write_address <= write_position[7:0];
            write_data <= port_data;
        end
    end

    // lookup addresses
    wire [7:0] up_negated = 8'd0 - lookup_up[7:0];
    wire [7:0] down_negated = 8'd0 - lookup_down[7:0];
    wire [7:0] up_positive_address = lookup_up[8] ? up_negated : lookup_up[7:0];
    wire [7:0] up_negative_address = lookup_up[8] ? lookup_up[7:0] : up_negated;
    wire [7:0] down_positive_address = lookup_down[8] ? down_negated : lookup_down[7:0];
    wire [7:0] down_negative_address = lookup_down[8] ? lookup_down[7:0] : down_negated;
    wire [31:0] read_address = {down_negative_address, down_positive_address, up_negative_address, up_positive_address};
    wire [1:0] read_enable;
    assign read_enable[0] = reset_n & lookup_valid & ~lookup_tag;
    assign read_enable[1] = reset_n & lookup_valid & lookup_tag;

    // banks
    wire [511:0] bank_data;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : bank
            wire [7:0] address = write_select[k] ? write_address : read_address[8*(k%4)+7:8*(k%4)];

            spectrum_bank u_bank (
                .clk(clk),
                .reset_n(reset_n),
                .scan_en(scan_en),
                .chip_enable(write_select[k] | read_enable[k/4]),
                .write_enable(write_select[k]),
                .address(address),
                .write_data(write_data),
                .read_data(bank_data[64*k+63:64*k])
            );
        end
    endgenerate

    // read capture
    reg read_valid;
    reg read_tag;
    wire read_clk;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_tag <= 1'b0;
        end
        else begin
            read_valid <= lookup_valid;
            read_tag <= lookup_tag;
        end
    end

    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_valid | ~reset_n),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        if (!reset_n) begin
            read_up_positive <= 64'd0;
            read_up_negative <= 64'd0;
            read_down_positive <= 64'd0;
            read_down_negative <= 64'd0;
        end
        else if (read_tag) begin
            read_up_positive <= bank_data[319:256];
            read_up_negative <= bank_data[383:320];
            read_down_positive <= bank_data[447:384];
            read_down_negative <= bank_data[511:448];
        end
        else begin
            read_up_positive <= bank_data[63:0];
            read_up_negative <= bank_data[127:64];
            read_down_positive <= bank_data[191:128];
            read_down_negative <= bank_data[255:192];
        end
    end

endmodule
