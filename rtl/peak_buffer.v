module peak_buffer #(
    parameter PEAKS = 13
) (
    input clk,
    input reset_n,
    input scan_en,
    input peak_tvalid,
    input [31:0] peak_tdata,
    input [7:0] peak_tuser,
    input peak_tlast,
    output reg peak_tready,
    input [1:0] buffer_loaded,
    input [15:0] buffer_point,
    output [1:0] buffer_take,
    output [1:0] buffer_drop,
    output [1:0] buffer_release,
    input [29:0] active_range_min,
    input [29:0] active_range_max,
    input [29:0] active_doppler_min,
    input [29:0] active_doppler_max,
    input [7:0] active_ratio_shift,
    output reg issue_valid,
    output reg issue_first,
    output reg [1:0] issue_channel,
    output reg [4:0] issue_up_index,
    output reg [13:0] issue_up_bin,
    output reg [15:0] issue_up_power,
    output reg issue_tag,
    output reg [14:0] issue_range_min,
    output reg [14:0] issue_range_max,
    output reg [14:0] issue_doppler_min,
    output reg [14:0] issue_doppler_max,
    output reg [3:0] issue_ratio_shift,
    output [14*PEAKS-1:0] down_bin,
    output [16*PEAKS-1:0] down_power,
    output status_discard,
    output status_framing,
    output status_spec_dropped,
    output status_peak_dropped
);

    localparam SLOTS = 2 * PEAKS;
    localparam MARKER_DEPTH = 11;

    localparam INTAKE_DISCARD = 2'd0;
    localparam INTAKE_WAIT = 2'd1;
    localparam INTAKE_SET = 2'd2;
    localparam INTAKE_STALE = 2'd3;

    // port registers
    reg port_valid;
    reg port_taken;
    reg [29:0] port_data;
    reg [7:0] port_user;
    reg port_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
            port_taken <= 1'b0;
            port_data <= 30'd0;
            port_user <= 8'd0;
            port_last <= 1'b0;
        end
        else begin
            port_valid <= peak_tvalid;
            port_taken <= peak_tvalid & peak_tready;
            port_data <= peak_tdata[29:0];
            port_user <= peak_tuser;
            port_last <= peak_tlast;
        end
    end

    // matching a waiting set to a loaded spectrum
    reg [1:0] intake_state;
    reg set_tag;

    wire [7:0] difference_0 = port_user - buffer_point[7:0];
    wire [7:0] difference_1 = port_user - buffer_point[15:8];
    wire [1:0] equal;
    wire [1:0] older;
    wire [1:0] newer;
    assign equal[0] = buffer_loaded[0] & (difference_0 == 8'd0);
    assign equal[1] = buffer_loaded[1] & (difference_1 == 8'd0);
    assign older[0] = buffer_loaded[0] & (difference_0 != 8'd0) & ~difference_0[7];
    assign older[1] = buffer_loaded[1] & (difference_1 != 8'd0) & ~difference_1[7];
    assign newer[0] = buffer_loaded[0] & difference_0[7];
    assign newer[1] = buffer_loaded[1] & difference_1[7];

    wire match = (intake_state == INTAKE_WAIT) & port_valid;
    wire match_found = |equal;
    wire set_discarded = match & ~match_found & (|newer);
    wire decide = match & (match_found | (|newer));

    assign buffer_take[0] = match & equal[0];
    assign buffer_take[1] = match & equal[1] & ~equal[0];
    assign buffer_drop = {2{match}} & older;
    assign status_spec_dropped = |buffer_drop;
    assign status_peak_dropped = set_discarded;

    // beat position within the set
    reg [1:0] channel;
    reg [5:0] slot;
    reg write_pointer;

    // A discarded set (INTAKE_STALE) is counted beat by beat as any other set, so
    // its framing errors and a missing tlast are flagged alike; its beats are not
    // written, issue nothing and send no end-of-set marker.
    wire beat_set = port_taken & (intake_state == INTAKE_SET);
    wire beat_stale = port_taken & (intake_state == INTAKE_STALE);
    wire beat_counted = beat_set | beat_stale;
    wire slot_last = slot == SLOTS - 1;
    wire channel_last = channel == 2'd3;
    wire set_end = slot_last & channel_last & port_last;
    wire channel_done = slot_last & (channel_last ? port_last : ~port_last);
    wire early_last = port_last & ~(slot_last & channel_last);
    wire missing_last = slot_last & channel_last & ~port_last;
    wire framing = beat_set & (early_last | missing_last);
    wire stale_framing = beat_stale & (early_last | missing_last);
    wire complete = beat_set & channel_done;

    // discard flag on leaving reset and on a missing tlast
    reg started;

    always @(posedge clk) begin
        if (!reset_n)
            started <= 1'b0;
        else
            started <= 1'b1;
    end

    assign status_framing = framing | stale_framing;
    assign status_discard = ~started | (beat_counted & missing_last);

    always @(posedge clk) begin
        if (!reset_n) begin
            intake_state <= INTAKE_DISCARD;
            set_tag <= 1'b0;
            channel <= 2'd0;
            slot <= 6'd0;
            write_pointer <= 1'b0;
        end
        else begin
            case (intake_state)
                INTAKE_DISCARD: begin
                    if (port_taken & port_last)
                        intake_state <= INTAKE_WAIT;
                end
                INTAKE_WAIT: begin
                    channel <= 2'd0;
                    slot <= 6'd0;
                    if (set_discarded)
                        intake_state <= INTAKE_STALE;
                    else if (match & match_found) begin
                        intake_state <= INTAKE_SET;
                        set_tag <= ~equal[0];
                    end
                end
                default: begin
                    // INTAKE_SET and INTAKE_STALE
                    if (port_taken) begin
                        if (early_last | set_end)
                            intake_state <= INTAKE_WAIT;
                        else if (missing_last)
                            intake_state <= INTAKE_DISCARD;
                        if (slot_last) begin
                            slot <= 6'd0;
                            channel <= channel + 2'd1;
                        end
                        else
                            slot <= slot + 6'd1;
                    end
                end
            endcase

            if (complete)
                write_pointer <= ~write_pointer;
        end
    end

    // stream ready
    // A beat with tlast at the pins drops ready at once, so the first beat of the
    // next set is only taken after it has been matched.
    wire end_pin = peak_tvalid & peak_tready & peak_tlast;
    wire ending = port_taken & port_last;
    wire ready_state = (intake_state != INTAKE_WAIT) | decide;

    always @(posedge clk) begin
        if (!reset_n)
            peak_tready <= 1'b0;
        else
            peak_tready <= ~end_pin & ~ending & ready_state;
    end

    // peak banks, one channel each
    wire beat_write = beat_set;
    wire [2*SLOTS*30-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 2 * SLOTS; e = e + 1) begin : entry
            localparam [0:0] ENTRY_BANK = e / SLOTS;
            localparam [5:0] ENTRY_SLOT = e % SLOTS;
            wire write = beat_write & (write_pointer == ENTRY_BANK) & (slot == ENTRY_SLOT);
            wire entry_clk;
            reg [29:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(write | ~reset_n),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!reset_n)
                    value <= 30'd0;
                else
                    value <= port_data;
            end

            assign entries[30*e+29:30*e] = value;
        end
    endgenerate

    // down peaks of the channel being paired
    // The bank select is kept as two copies per down peak, one for the bin and one for the
    // power, so that no copy drives more than 16 multiplexers into the pair units. keep
    // stops synthesis from merging the copies back into one register.
    genvar j;
    generate
        for (j = 0; j < PEAKS; j = j + 1) begin : down
            wire [29:0] bank_0 = entries[30*(PEAKS+j)+29:30*(PEAKS+j)];
            wire [29:0] bank_1 = entries[30*(SLOTS+PEAKS+j)+29:30*(SLOTS+PEAKS+j)];
            reg bin_bank;
            reg power_bank;

            (* keep *)
            always @(posedge clk) begin
                if (!reset_n) begin
                    bin_bank <= 1'b0;
                    power_bank <= 1'b0;
                end
                else if (complete) begin
                    bin_bank <= write_pointer;
                    power_bank <= write_pointer;
                end
            end

            assign down_bin[14*j+13:14*j] = bin_bank ? bank_1[13:0] : bank_0[13:0];
            assign down_power[16*j+15:16*j] = power_bank ? bank_1[29:14] : bank_0[29:14];
        end
    endgenerate

    // up peak issue, one every other cycle
    reg issue_running;
    reg [5:0] issue_step;
    reg issue_bank;
    reg issue_set_tag;
    reg issue_end;

    wire step_load = issue_running & ~issue_step[0];
    wire last_load = step_load & (issue_step == 2 * (PEAKS - 1));
    wire load_now = complete | step_load;
    wire [4:0] index_select = complete ? 5'd0 : issue_step[5:1];
    wire tag_select = complete ? set_tag : issue_set_tag;

    // Up-entry select, decoded a cycle ahead. issue_pick is one-hot on the up
    // entry (bank, issue_step[5:1]) and is loaded from the next state of
    // issue_bank and issue_step, so it always equals the decode of the current
    // ones; issue_step[5:1] stays within 0 to PEAKS - 1. The step multiplexer
    // is then an AND-OR of flops, and complete selects between it and the
    // first entry of the bank being written only in the last 2:1 multiplexer.
    wire [5:0] step_next = complete ? 6'd1 : (issue_running ? issue_step + 6'd1 : issue_step);
    wire bank_next = complete ? write_pointer : issue_bank;
    reg [2*PEAKS-1:0] issue_pick;

    always @(posedge clk) begin
        if (!reset_n)
            issue_pick <= {{(2*PEAKS-1){1'b0}}, 1'b1};
        else
            issue_pick <= {{PEAKS{1'b0}}, {(PEAKS-1){1'b0}}, 1'b1} << (PEAKS * bank_next + step_next[5:1]);
    end

    reg [29:0] step_entry;
    integer p;

    always @(*) begin
        step_entry = 30'd0;
        for (p = 0; p < 2 * PEAKS; p = p + 1)
            step_entry = step_entry | ({30{issue_pick[p]}} & entries[30*(SLOTS*(p/PEAKS)+p%PEAKS) +: 30]);
    end

    wire [29:0] first_entry = write_pointer ? entries[30*SLOTS +: 30] : entries[29:0];
    wire [29:0] up_entry = complete ? first_entry : step_entry;

    always @(posedge clk) begin
        if (!reset_n) begin
            issue_running <= 1'b0;
            issue_step <= 6'd0;
            issue_bank <= 1'b0;
            issue_set_tag <= 1'b0;
            issue_end <= 1'b0;
        end
        else if (complete) begin
            issue_running <= 1'b1;
            issue_step <= 6'd1;
            issue_bank <= write_pointer;
            issue_set_tag <= set_tag;
            issue_end <= set_end;
        end
        else if (issue_running) begin
            issue_step <= issue_step + 6'd1;
            if (last_load) begin
                issue_running <= 1'b0;
                issue_end <= 1'b0;
            end
            else if (framing & (issue_set_tag == set_tag))
                issue_end <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_channel <= 2'd0;
            issue_up_index <= 5'd0;
            issue_up_bin <= 14'd0;
            issue_up_power <= 16'd0;
            issue_tag <= 1'b0;
            issue_range_min <= 15'd0;
            issue_range_max <= 15'd0;
            issue_doppler_min <= 15'd0;
            issue_doppler_max <= 15'd0;
            issue_ratio_shift <= 4'd0;
        end
        else begin
            issue_valid <= load_now;
            issue_first <= complete;
            if (complete)
                issue_channel <= channel;
            issue_up_index <= index_select;
            issue_up_bin <= up_entry[13:0];
            issue_up_power <= up_entry[29:14];
            issue_tag <= tag_select;
            issue_range_min <= tag_select ? active_range_min[29:15] : active_range_min[14:0];
            issue_range_max <= tag_select ? active_range_max[29:15] : active_range_max[14:0];
            issue_doppler_min <= tag_select ? active_doppler_min[29:15] : active_doppler_min[14:0];
            issue_doppler_max <= tag_select ? active_doppler_max[29:15] : active_doppler_max[14:0];
            issue_ratio_shift <= tag_select ? active_ratio_shift[7:4] : active_ratio_shift[3:0];
        end
    end

    // end-of-set markers
    // A marker follows the set's last issued up peak to the record register and
    // frees the spectrum buffer there. A set that issues nothing more after a
    // framing error sends its marker down at once.
    wire error_attach = framing & issue_running & (issue_set_tag == set_tag);
    wire error_alone = framing & ~error_attach;
    wire last_marked = last_load & (issue_end | error_attach);

    reg [MARKER_DEPTH-1:0] marker_0;
    reg [MARKER_DEPTH-1:0] marker_1;

    wire marker_in_0 = (last_marked & ~issue_set_tag) | (error_alone & ~set_tag);
    wire marker_in_1 = (last_marked & issue_set_tag) | (error_alone & set_tag);

    always @(posedge clk) begin
        if (!reset_n) begin
            marker_0 <= {MARKER_DEPTH{1'b0}};
            marker_1 <= {MARKER_DEPTH{1'b0}};
        end
        else begin
            marker_0 <= {marker_0[MARKER_DEPTH-2:0], marker_in_0};
            marker_1 <= {marker_1[MARKER_DEPTH-2:0], marker_in_1};
        end
    end

    assign buffer_release = {marker_1[MARKER_DEPTH-1], marker_0[MARKER_DEPTH-1]};

endmodule
