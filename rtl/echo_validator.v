// PEAKS, the peaks per chirp and channel that the block pairs, is set by the configuration:
// its design description defines ECHO_VALIDATOR_PEAKS (13 for echo_validator, the full
// configuration's value for echo_validator_full), and 13 stands when nothing defines it.
`ifndef ECHO_VALIDATOR_PEAKS
`define ECHO_VALIDATOR_PEAKS 13
`endif

module echo_validator #(
    parameter PEAKS = `ECHO_VALIDATOR_PEAKS
) (
    input clk,
    input rst_n,
    input cfg_clk,
    input cfg_rst_n,
    input spec_tvalid,
    output spec_tready,
    input [63:0] spec_tdata,
    input [7:0] spec_tuser,
    input spec_tlast,
    input peak_tvalid,
    output peak_tready,
    input [31:0] peak_tdata,
    input [7:0] peak_tuser,
    input peak_tlast,
    output rec_valid,
    output [63:0] rec_data,
    input pt_in_valid,
    input [255:0] pt_in_data,
    output pt_out_valid,
    output [255:0] pt_out_data,
    input reg_req,
    input reg_write,
    input [7:0] reg_addr,
    input [31:0] reg_wdata,
    output reg_ack,
    output [31:0] reg_rdata,
    input scan_en,
    input scan_mode,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    // resets
    wire reset_n;
    wire cfg_reset_n;

    reset_sync u_reset_sync (
        .clk(clk),
        .reset_in_n(rst_n),
        .reset_out_n(reset_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .reset_in_n(cfg_rst_n),
        .reset_out_n(cfg_reset_n)
    );

    // raw-sample pass-through
    passthrough u_passthrough (
        .clk(clk),
        .in_valid(pt_in_valid),
        .in_data(pt_in_data),
        .out_valid(pt_out_valid),
        .out_data(pt_out_data)
    );

    // registers and active sets
    wire [29:0] active_range_min;
    wire [29:0] active_range_max;
    wire [29:0] active_doppler_min;
    wire [29:0] active_doppler_max;
    wire [7:0] active_ratio_shift;
    wire [7:0] active_image_shift;
    wire [127:0] active_gain;
    wire [127:0] active_offset;
    wire [1:0] set_load;
    wire spec_status_discard;
    wire spec_status_framing;
    wire peak_status_discard;
    wire peak_status_framing;
    wire status_spec_dropped;
    wire status_peak_dropped;

    wire [5:0] status_set = {status_peak_dropped, status_spec_dropped, peak_status_framing,
                             peak_status_discard, spec_status_framing, spec_status_discard};

    register_port #(
        .PEAKS(PEAKS)
    ) u_register_port (
        .cfg_clk(cfg_clk),
        .cfg_reset_n(cfg_reset_n),
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .status_set(status_set),
        .set_load(set_load),
        .active_range_min(active_range_min),
        .active_range_max(active_range_max),
        .active_doppler_min(active_doppler_min),
        .active_doppler_max(active_doppler_max),
        .active_ratio_shift(active_ratio_shift),
        .active_image_shift(active_image_shift),
        .active_gain(active_gain),
        .active_offset(active_offset)
    );

    // spectrum intake and banks
    wire [1:0] buffer_loaded;
    wire [15:0] buffer_point;
    wire [1:0] buffer_take;
    wire [1:0] buffer_drop;
    wire [1:0] buffer_release;
    wire [63:0] read_up_positive;
    wire [63:0] read_up_negative;
    wire [63:0] read_down_positive;
    wire [63:0] read_down_negative;

    wire select_valid;
    wire [1:0] select_channel;
    wire [4:0] select_up_index;
    wire [4:0] select_down_index;
    wire select_tag;
    wire select_paired;
    wire select_empty;
    wire [14:0] select_range;
    wire [14:0] select_doppler;
    wire [15:0] select_up_power;
    wire [8:0] select_up_lookup;
    wire [8:0] select_down_lookup;

    spectrum_store u_spectrum_store (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .spec_tvalid(spec_tvalid),
        .spec_tdata(spec_tdata),
        .spec_tuser(spec_tuser),
        .spec_tlast(spec_tlast),
        .spec_tready(spec_tready),
        .buffer_loaded(buffer_loaded),
        .buffer_point(buffer_point),
        .buffer_take(buffer_take),
        .buffer_drop(buffer_drop),
        .buffer_release(buffer_release),
        .set_load(set_load),
        .status_discard(spec_status_discard),
        .status_framing(spec_status_framing),
        .lookup_valid(select_valid & ~select_empty),
        .lookup_tag(select_tag),
        .lookup_up(select_up_lookup),
        .lookup_down(select_down_lookup),
        .read_up_positive(read_up_positive),
        .read_up_negative(read_up_negative),
        .read_down_positive(read_down_positive),
        .read_down_negative(read_down_negative)
    );

    // peak intake and issue
    wire issue_valid;
    wire issue_first;
    wire [1:0] issue_channel;
    wire [4:0] issue_up_index;
    wire [13:0] issue_up_bin;
    wire [15:0] issue_up_power;
    wire issue_tag;
    wire [14:0] issue_range_min;
    wire [14:0] issue_range_max;
    wire [14:0] issue_doppler_min;
    wire [14:0] issue_doppler_max;
    wire [3:0] issue_ratio_shift;
    wire [14*PEAKS-1:0] down_bin;
    wire [16*PEAKS-1:0] down_power;

    peak_buffer #(
        .PEAKS(PEAKS)
    ) u_peak_buffer (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .peak_tvalid(peak_tvalid),
        .peak_tdata(peak_tdata),
        .peak_tuser(peak_tuser),
        .peak_tlast(peak_tlast),
        .peak_tready(peak_tready),
        .buffer_loaded(buffer_loaded),
        .buffer_point(buffer_point),
        .buffer_take(buffer_take),
        .buffer_drop(buffer_drop),
        .buffer_release(buffer_release),
        .active_range_min(active_range_min),
        .active_range_max(active_range_max),
        .active_doppler_min(active_doppler_min),
        .active_doppler_max(active_doppler_max),
        .active_ratio_shift(active_ratio_shift),
        .issue_valid(issue_valid),
        .issue_first(issue_first),
        .issue_channel(issue_channel),
        .issue_up_index(issue_up_index),
        .issue_up_bin(issue_up_bin),
        .issue_up_power(issue_up_power),
        .issue_tag(issue_tag),
        .issue_range_min(issue_range_min),
        .issue_range_max(issue_range_max),
        .issue_doppler_min(issue_doppler_min),
        .issue_doppler_max(issue_doppler_max),
        .issue_ratio_shift(issue_ratio_shift),
        .down_bin(down_bin),
        .down_power(down_power),
        .status_discard(peak_status_discard),
        .status_framing(peak_status_framing),
        .status_spec_dropped(status_spec_dropped),
        .status_peak_dropped(status_peak_dropped)
    );

    // pairing
    wire pair_valid;
    wire pair_first;
    wire [1:0] pair_channel;
    wire [4:0] pair_up_index;
    wire [13:0] pair_up_bin;
    wire [15:0] pair_up_power;
    wire pair_tag;
    wire [PEAKS-1:0] pair_consistent;
    wire [16*PEAKS-1:0] pair_difference;
    wire [15*PEAKS-1:0] pair_range;
    wire [15*PEAKS-1:0] pair_doppler;
    wire [14*PEAKS-1:0] pair_down_bin;

    pair_array #(
        .PEAKS(PEAKS)
    ) u_pair_array (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .issue_valid(issue_valid),
        .issue_first(issue_first),
        .issue_channel(issue_channel),
        .issue_up_index(issue_up_index),
        .issue_up_bin(issue_up_bin),
        .issue_up_power(issue_up_power),
        .issue_tag(issue_tag),
        .issue_range_min(issue_range_min),
        .issue_range_max(issue_range_max),
        .issue_doppler_min(issue_doppler_min),
        .issue_doppler_max(issue_doppler_max),
        .issue_ratio_shift(issue_ratio_shift),
        .down_bin(down_bin),
        .down_power(down_power),
        .pair_valid(pair_valid),
        .pair_first(pair_first),
        .pair_channel(pair_channel),
        .pair_up_index(pair_up_index),
        .pair_up_bin(pair_up_bin),
        .pair_up_power(pair_up_power),
        .pair_tag(pair_tag),
        .pair_consistent(pair_consistent),
        .pair_difference(pair_difference),
        .pair_range(pair_range),
        .pair_doppler(pair_doppler),
        .pair_down_bin(pair_down_bin)
    );

    pair_selector #(
        .PEAKS(PEAKS)
    ) u_pair_selector (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .pair_valid(pair_valid),
        .pair_first(pair_first),
        .pair_channel(pair_channel),
        .pair_up_index(pair_up_index),
        .pair_up_bin(pair_up_bin),
        .pair_up_power(pair_up_power),
        .pair_tag(pair_tag),
        .pair_consistent(pair_consistent),
        .pair_difference(pair_difference),
        .pair_range(pair_range),
        .pair_doppler(pair_doppler),
        .pair_down_bin(pair_down_bin),
        .select_valid(select_valid),
        .select_channel(select_channel),
        .select_up_index(select_up_index),
        .select_down_index(select_down_index),
        .select_tag(select_tag),
        .select_paired(select_paired),
        .select_empty(select_empty),
        .select_range(select_range),
        .select_doppler(select_doppler),
        .select_up_power(select_up_power),
        .select_up_lookup(select_up_lookup),
        .select_down_lookup(select_down_lookup)
    );

    // rejection and reflectivity
    wire reject_up_image;
    wire reject_down_image;
    wire reject_up_crosstalk;
    wire reject_down_crosstalk;
    wire [15:0] recal_reflectivity;

    reject_check u_reject_check (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .select_valid(select_valid),
        .select_channel(select_channel),
        .select_tag(select_tag),
        .select_paired(select_paired),
        .select_empty(select_empty),
        .select_up_lookup(select_up_lookup),
        .select_down_lookup(select_down_lookup),
        .read_up_positive(read_up_positive),
        .read_up_negative(read_up_negative),
        .read_down_positive(read_down_positive),
        .read_down_negative(read_down_negative),
        .active_image_shift(active_image_shift),
        .reject_up_image(reject_up_image),
        .reject_down_image(reject_down_image),
        .reject_up_crosstalk(reject_up_crosstalk),
        .reject_down_crosstalk(reject_down_crosstalk)
    );

    recalibration u_recalibration (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .select_valid(select_valid),
        .select_paired(select_paired),
        .select_range(select_range),
        .select_up_power(select_up_power),
        .select_tag(select_tag),
        .select_channel(select_channel),
        .active_gain(active_gain),
        .active_offset(active_offset),
        .recal_reflectivity(recal_reflectivity)
    );

    // records
    record_output u_record_output (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .select_valid(select_valid),
        .select_channel(select_channel),
        .select_up_index(select_up_index),
        .select_down_index(select_down_index),
        .select_paired(select_paired),
        .select_empty(select_empty),
        .select_range(select_range),
        .select_doppler(select_doppler),
        .reject_up_image(reject_up_image),
        .reject_down_image(reject_down_image),
        .reject_up_crosstalk(reject_up_crosstalk),
        .reject_down_crosstalk(reject_down_crosstalk),
        .recal_reflectivity(recal_reflectivity),
        .rec_valid(rec_valid),
        .rec_data(rec_data)
    );

endmodule
