module bank_select_miter #(
    parameter PEAKS = 13
) (
    input reset_n,
    input scan_en,
    input peak_tvalid,
    input [31:0] peak_tdata,
    input [7:0] peak_tuser,
    input peak_tlast,
    input [1:0] buffer_loaded,
    input [15:0] buffer_point,
    input [29:0] active_range_min,
    input [29:0] active_range_max,
    input [29:0] active_doppler_min,
    input [29:0] active_doppler_max,
    input [7:0] active_ratio_shift
);

    localparam OUTPUTS = 1 + 2 + 2 + 2 + 1 + 1 + 2 + 5 + 14 + 16 + 1 + 4 * 15 + 4 + 30 * PEAKS + 4;

    // clock of two formal steps, low first
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wire [OUTPUTS-1:0] before_out;
    wire [OUTPUTS-1:0] after_out;

    peak_buffer_before #(.PEAKS(PEAKS)) before (
        .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
        .peak_tvalid(peak_tvalid), .peak_tdata(peak_tdata), .peak_tuser(peak_tuser), .peak_tlast(peak_tlast),
        .peak_tready(before_out[0]),
        .buffer_loaded(buffer_loaded), .buffer_point(buffer_point),
        .buffer_take(before_out[2:1]), .buffer_drop(before_out[4:3]), .buffer_release(before_out[6:5]),
        .active_range_min(active_range_min), .active_range_max(active_range_max),
        .active_doppler_min(active_doppler_min), .active_doppler_max(active_doppler_max),
        .active_ratio_shift(active_ratio_shift),
        .issue_valid(before_out[7]), .issue_first(before_out[8]), .issue_channel(before_out[10:9]),
        .issue_up_index(before_out[15:11]), .issue_up_bin(before_out[29:16]), .issue_up_power(before_out[45:30]),
        .issue_tag(before_out[46]),
        .issue_range_min(before_out[61:47]), .issue_range_max(before_out[76:62]),
        .issue_doppler_min(before_out[91:77]), .issue_doppler_max(before_out[106:92]),
        .issue_ratio_shift(before_out[110:107]),
        .down_bin(before_out[110+14*PEAKS:111]), .down_power(before_out[110+30*PEAKS:111+14*PEAKS]),
        .status_discard(before_out[111+30*PEAKS]), .status_framing(before_out[112+30*PEAKS]),
        .status_spec_dropped(before_out[113+30*PEAKS]), .status_peak_dropped(before_out[114+30*PEAKS])
    );

    peak_buffer #(.PEAKS(PEAKS)) after (
        .clk(clk), .reset_n(reset_n), .scan_en(scan_en),
        .peak_tvalid(peak_tvalid), .peak_tdata(peak_tdata), .peak_tuser(peak_tuser), .peak_tlast(peak_tlast),
        .peak_tready(after_out[0]),
        .buffer_loaded(buffer_loaded), .buffer_point(buffer_point),
        .buffer_take(after_out[2:1]), .buffer_drop(after_out[4:3]), .buffer_release(after_out[6:5]),
        .active_range_min(active_range_min), .active_range_max(active_range_max),
        .active_doppler_min(active_doppler_min), .active_doppler_max(active_doppler_max),
        .active_ratio_shift(active_ratio_shift),
        .issue_valid(after_out[7]), .issue_first(after_out[8]), .issue_channel(after_out[10:9]),
        .issue_up_index(after_out[15:11]), .issue_up_bin(after_out[29:16]), .issue_up_power(after_out[45:30]),
        .issue_tag(after_out[46]),
        .issue_range_min(after_out[61:47]), .issue_range_max(after_out[76:62]),
        .issue_doppler_min(after_out[91:77]), .issue_doppler_max(after_out[106:92]),
        .issue_ratio_shift(after_out[110:107]),
        .down_bin(after_out[110+14*PEAKS:111]), .down_power(after_out[110+30*PEAKS:111+14*PEAKS]),
        .status_discard(after_out[111+30*PEAKS]), .status_framing(after_out[112+30*PEAKS]),
        .status_spec_dropped(after_out[113+30*PEAKS]), .status_peak_dropped(after_out[114+30*PEAKS])
    );

    // reset held until the first rising edge
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            reset_seen <= 1'b1;

    always @(*)
        if (!reset_seen)
            assume (!reset_n);

    // internal state, tied to the instances' registers by the proof script
    wire [30*4*PEAKS-1:0] before_entries, after_entries;
    wire [1:0] before_intake_state, after_intake_state;
    wire [1:0] before_channel, after_channel;
    wire [5:0] before_slot, after_slot;
    wire [5:0] before_issue_step, after_issue_step;
    wire [2*PEAKS-1:0] before_issue_pick, after_issue_pick;
    wire [40:0] before_port, after_port;
    wire [7:0] before_flags, after_flags;
    wire [21:0] before_markers, after_markers;
    wire pair_bank;
    wire [PEAKS-1:0] bin_bank;
    wire [PEAKS-1:0] power_bank;

    always @(*)
        if (reset_seen) begin
            assert (after_out == before_out);

            assert (after_entries == before_entries);
            assert (after_intake_state == before_intake_state);
            assert (after_channel == before_channel);
            assert (after_slot == before_slot);
            assert (after_issue_step == before_issue_step);
            assert (after_issue_pick == before_issue_pick);
            assert (after_port == before_port);
            assert (after_flags == before_flags);
            assert (after_markers == before_markers);

            assert (bin_bank == {PEAKS{pair_bank}});
            assert (power_bank == {PEAKS{pair_bank}});

            assert (after_issue_step <= 2 * PEAKS - 1);
            assert (!after_flags[0] || after_issue_step <= 2 * (PEAKS - 1));
        end

endmodule
