module record_output (
    input clk,
    input reset_n,
    input scan_en,
    input select_valid,
    input [1:0] select_channel,
    input [4:0] select_up_index,
    input [4:0] select_down_index,
    input select_paired,
    input select_empty,
    input [14:0] select_range,
    input [14:0] select_doppler,
    input reject_up_image,
    input reject_down_image,
    input reject_up_crosstalk,
    input reject_down_crosstalk,
    input [15:0] recal_reflectivity,
    output reg rec_valid,
    output reg [63:0] rec_data
);

    localparam FIELD_BITS = 44;
    localparam STAGES = 7;
    localparam FLAG_STAGES = 4;

    wire [FIELD_BITS-1:0] select_fields = {select_empty, ~select_paired, select_down_index, select_up_index,
                                           select_channel, select_doppler, select_range};
    wire [3:0] reject_flags = {reject_down_crosstalk, reject_up_crosstalk, reject_down_image, reject_up_image};

    // select fields carried from the selector to the reflectivity
    reg [STAGES-1:0] stage_valid;
    wire [STAGES:0] valid_chain = {stage_valid, select_valid};
    wire [FIELD_BITS*(STAGES+1)-1:0] field_chain;
    assign field_chain[FIELD_BITS-1:0] = select_fields;

    always @(posedge clk) begin
        if (!reset_n)
            stage_valid <= {STAGES{1'b0}};
        else
            stage_valid <= valid_chain[STAGES-1:0];
    end

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : stage
            wire stage_clk;
            reg [FIELD_BITS-1:0] fields;

            clock_gate u_gate (
                .clk(clk),
                .enable(valid_chain[s] | ~reset_n),
                .scan_en(scan_en),
                .gated_clk(stage_clk)
            );

            always @(posedge stage_clk) begin
                if (!reset_n)
                    fields <= {FIELD_BITS{1'b0}};
                else
                    fields <= field_chain[FIELD_BITS*s+FIELD_BITS-1:FIELD_BITS*s];
            end

            assign field_chain[FIELD_BITS*(s+1)+FIELD_BITS-1:FIELD_BITS*(s+1)] = fields;
        end
    endgenerate

    // reject flags carried from the check to the reflectivity
    wire [4*(FLAG_STAGES+1)-1:0] flag_chain;
    assign flag_chain[3:0] = reject_flags;

    generate
        for (s = 0; s < FLAG_STAGES; s = s + 1) begin : flag_stage
            wire stage_clk;
            reg [3:0] flags;

            clock_gate u_gate (
                .clk(clk),
                .enable(valid_chain[STAGES-FLAG_STAGES+s] | ~reset_n),
                .scan_en(scan_en),
                .gated_clk(stage_clk)
            );

            always @(posedge stage_clk) begin
                if (!reset_n)
                    flags <= 4'd0;
                else
                    flags <= flag_chain[4*s+3:4*s];
            end

            assign flag_chain[4*(s+1)+3:4*(s+1)] = flags;
        end
    endgenerate

    // record register
    wire [FIELD_BITS-1:0] fields_last = field_chain[FIELD_BITS*STAGES+FIELD_BITS-1:FIELD_BITS*STAGES];
    wire [3:0] flags_last = flag_chain[4*FLAG_STAGES+3:4*FLAG_STAGES];
    wire record_ready = stage_valid[STAGES-1];

    always @(posedge clk) begin
        if (!reset_n) begin
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
        end
        else begin
            rec_valid <= record_ready;
            if (record_ready)
                rec_data <= {flags_last, fields_last[43:30], recal_reflectivity, fields_last[29:0]};
            else
                rec_data <= 64'd0;
        end
    end

endmodule
