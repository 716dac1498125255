`timescale 1ns/1ps

module fourstate_tb;

  localparam IDLE_CYCLES = 2000;
  localparam ADDRESS_INFO = 8'h05;
  localparam PEAKS = 32'd13;

  reg clk;
  reg cfg_clk;
  reg rst_n;
  reg cfg_rst_n;
  reg spec_tvalid;
  reg [63:0] spec_tdata;
  reg [7:0] spec_tuser;
  reg spec_tlast;
  reg peak_tvalid;
  reg [31:0] peak_tdata;
  reg [7:0] peak_tuser;
  reg peak_tlast;
  reg pt_in_valid;
  reg [255:0] pt_in_data;
  reg reg_req;
  reg reg_write;
  reg [7:0] reg_addr;
  reg [31:0] reg_wdata;
  reg scan_en;
  reg scan_mode;
  reg [7:0] scan_in;

  wire spec_tready;
  wire peak_tready;
  wire rec_valid;
  wire [63:0] rec_data;
  wire pt_out_valid;
  wire [255:0] pt_out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  echo_validator dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .spec_tvalid(spec_tvalid),
    .spec_tready(spec_tready),
    .spec_tdata(spec_tdata),
    .spec_tuser(spec_tuser),
    .spec_tlast(spec_tlast),
    .peak_tvalid(peak_tvalid),
    .peak_tready(peak_tready),
    .peak_tdata(peak_tdata),
    .peak_tuser(peak_tuser),
    .peak_tlast(peak_tlast),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // idle inputs
  initial begin
    spec_tvalid = 1'b0;
    spec_tdata = 64'd0;
    spec_tuser = 8'd0;
    spec_tlast = 1'b0;
    peak_tvalid = 1'b0;
    peak_tdata = 32'd0;
    peak_tuser = 8'd0;
    peak_tlast = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data = 256'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
  end

  // checks
  localparam OUTPUTS = 7;

  reg checking;
  reg cfg_checking;
  integer clk_cycle;
  integer checked_cycles;
  integer unknown_cycles;
  integer failures;
  integer unknown_count [0:OUTPUTS-1];
  reg [8*12-1:0] output_name [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown;
  integer index;

  initial begin
    checking = 1'b0;
    cfg_checking = 1'b0;
    clk_cycle = 0;
    checked_cycles = 0;
    unknown_cycles = 0;
    failures = 0;
    output_name[0] = "spec_tready";
    output_name[1] = "peak_tready";
    output_name[2] = "rec_valid";
    output_name[3] = "scan_out";
    output_name[4] = "rec_data";
    output_name[5] = "reg_ack";
    output_name[6] = "reg_rdata";
    for (index = 0; index < OUTPUTS; index = index + 1) unknown_count[index] = 0;
  end

  task report(input [8*40-1:0] reason);
    begin
      failures = failures + 1;
      $display("%t: %0s", $realtime, reason);
    end
  endtask

  // Sampled at the clk falling edge, which never meets a cfg_clk edge here.
  // rec_data and reg_rdata are zero after their resets, so they are checked too.
  always @(negedge clk) begin
    clk_cycle = clk_cycle + 1;
    unknown[0] = ^spec_tready === 1'bx;
    unknown[1] = ^peak_tready === 1'bx;
    unknown[2] = ^rec_valid === 1'bx;
    unknown[3] = ^scan_out === 1'bx;
    unknown[4] = ^rec_data === 1'bx;
    unknown[5] = ^reg_ack === 1'bx;
    unknown[6] = ^reg_rdata === 1'bx;
    if (!checking) unknown[4:0] = 5'd0;
    if (!cfg_checking) unknown[6:5] = 2'd0;
    if (checking) checked_cycles = checked_cycles + 1;
    if (unknown != 0) unknown_cycles = unknown_cycles + 1;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown[index]) begin
        if (unknown_count[index] == 0) report({output_name[index], " unknown"});
        unknown_count[index] = unknown_count[index] + 1;
      end
    end
  end

  // resets at their minimum lengths, then idle and one register read
  integer wait_cycles;

  initial begin
    $timeformat(-12, 0, " ps", 10);
    #0.2;
`ifdef NO_CLK_RESET
    rst_n = 1'b1;
`else
    rst_n = 1'b0;
`endif
`ifdef NO_CFG_RESET
    cfg_rst_n = 1'b1;
`else
    cfg_rst_n = 1'b0;
`endif
    fork
      begin
        repeat (16) @(posedge clk);
        #0.4 rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1 checking = 1'b1;
        $display("%t: clk-domain checks start", $realtime);
      end
      begin
        repeat (4) @(posedge cfg_clk);
        #2.0 cfg_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1 cfg_checking = 1'b1;
        $display("%t: cfg_clk-domain checks start", $realtime);
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = ADDRESS_INFO;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 20) begin
      @(negedge cfg_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (reg_ack !== 1'b1) report("no reg_ack for the read of INFO");
    else if (reg_rdata !== PEAKS) report("INFO read is not PEAKS");
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 20) begin
      @(negedge cfg_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (reg_ack !== 1'b0) report("reg_ack did not fall");

    repeat (50) @(posedge clk);
    $display("%0d clk cycles checked, %0d with an unknown output, INFO read as %h",
             checked_cycles, unknown_cycles, reg_rdata);
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (unknown_count[index] != 0)
        $display("%0s unknown in %0d cycles", output_name[index], unknown_count[index]);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("simulation did not finish");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
