`timescale 1ns/1ps

`ifndef ECHO_VALIDATOR_PEAKS
`define ECHO_VALIDATOR_PEAKS 13
`endif

module echo_validator_tb;

  localparam int OP_END = 0;
  localparam int OP_BEAT = 1;
  localparam int OP_POINT = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_SYNC = 4;
  localparam int OP_EXPECT = 5;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_RELEASE = 5;
  localparam int OP_MARK = 6;
  localparam int OP_RESET_SYNC = 1;
  localparam int OP_RESET_SYNC_CFG = 2;
  localparam int OP_RESET_ASSERT = 3;
  localparam int OP_RESET_TWICE = 4;
  localparam int OP_MAGIC = 15;
  localparam logic [31:0] MAGIC = 32'h0EC07E57;

  localparam int LAST = 1;
  localparam int STRICT = 2;
  localparam int STRICT_START = 4;
  localparam int SUSTAINED = 8;

  localparam int ALT_AFTER_RELEASE = 1;
  localparam int ALT_ANY = 2;
  localparam int PRE_BEFORE_RELEASE = 4;
  // a read flagged ACK_IN_RESET gives in bits 31:0 of its word the cfg_clk edge of
  // cfg_rst_n low at which reg_ack must rise
  localparam int ACK_IN_RESET = 8;

  // reset edges at the pins: the nth clk edge at which rst_n is low or high again,
  // and the nth cfg_clk edge at which cfg_rst_n is low
  localparam int RESET_EDGE = 3;
  localparam int READY_EDGE = 3;
  localparam int CFG_RESET_EDGE = 3;
  localparam int LAST_ACCESS_EDGE = 3;

  // rst_n must stay high for this many clk cycles between two resets
  localparam int RESET_GAP_CYCLES = 5;

  // reg_ack rises within this many cfg_clk cycles of reg_req or of the end of a reset
  localparam int ACK_CYCLES = 8;

  // clk edges from the mark of a request to the edge that performs it, with this bench's
  // clock phases; the case generator places resets by the same figure, and reset_handshake
  // checks it at the pins through the active sets
  localparam int PERFORM_DELAY = 12;

  localparam int PEAKS = `ECHO_VALIDATOR_PEAKS;
`ifdef ECHO_VALIDATOR_CASES_FULL
  localparam string CASES = "tests/cases/full";
`else
  localparam string CASES = "tests/cases";
`endif
  localparam int CFG_PERIOD_PS = 5000;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 200000;

  // ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic spec_tvalid;
  logic spec_tready;
  logic [63:0] spec_tdata;
  logic [7:0] spec_tuser;
  logic spec_tlast;
  logic peak_tvalid;
  logic peak_tready;
  logic [31:0] peak_tdata;
  logic [7:0] peak_tuser;
  logic peak_tlast;
  logic rec_valid;
  logic [63:0] rec_data;
  logic pt_in_valid;
  logic [255:0] pt_in_data;
  logic pt_out_valid;
  logic [255:0] pt_out_data;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  // programs
  logic [95:0] spec_program [0:8191];
  logic [95:0] peak_program [0:16383];
  logic [127:0] reg_program [0:4095];
  logic [63:0] reset_program [0:255];
  logic [95:0] records [0:8191];

  string test_name;
  real period_ns;
  bit trace;

  // time and marks
  int cycle;
  int cfg_count;
  bit mark_set [0:255];
  int mark_cycle [0:255];
  int mark_cfg [0:255];
  int last_beat_cycle [0:4095];

  int clk_reset_count;
  int rst_high_run;
  int cfg_high_run;
  int release_count;
  real last_release_time;
  bit clk_armed;
  bit cfg_armed;
  bit started;
  int progress_cycle;
  bit spec_done;
  bit peak_done;
  bit reg_done;
  bit reset_done;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (test %s, clk cycle %0d, cfg cycle %0d)", reason, test_name, cycle, cfg_count);
    $finish;
  endtask

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [63:0] hashed_beat(input logic [31:0] seed, input int beat);
    logic [31:0] words [0:2];
    logic [31:0] lane;
    logic [63:0] data;
    for (int k = 0; k < 3; k++) begin
      words[k] = mix32(seed ^ (32'(3 * beat + k) * 32'h9E3779B1));
    end
    data = '0;
    for (int c = 0; c < 4; c++) begin
      lane = (words[c >> 1] >> (16 * (c & 1))) & 32'hFFFF;
      lane = lane >> ((words[2] >> (4 * c)) & 32'h7);
      data[16 * c +: 16] = lane[15:0];
    end
    return data;
  endfunction

  function automatic void set_mark(input int mark, input int clk_cycle);
    if (mark != 0) begin
      if (trace) $display("mark %0d in clk cycle %0d, cfg cycle %0d", mark, clk_cycle, cfg_count);
      mark_set[mark] = 1'b1;
      mark_cycle[mark] = clk_cycle;
      mark_cfg[mark] = cfg_count;
    end
  endfunction

  // clocks
  // A fall of rst_n asked for at an edge is made here, just before clk rises, so that the
  // edge takes rst_n low while the high time before it is still a whole number of cycles.
  bit rst_fall_before_edge;
  bit rst_change_at_edge;
  logic rst_level_at_edge;

  initial begin
    clk = 1'b0;
    rst_fall_before_edge = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clk && rst_fall_before_edge) begin
        rst_n = 1'b0;
        rst_fall_before_edge = 1'b0;
      end
      clk = ~clk;
    end
  end

  // A change of rst_n asked for at an edge is made after every flop has sampled it there.
  always @(posedge clk) if (rst_change_at_edge) rst_n <= rst_level_at_edge;

  initial begin
    cfg_clk = 1'b0;
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_count <= cfg_count + 1;

  // setup
  initial begin
    period_ns = 1.0;
    cycle = 0;
    cfg_count = 0;
    clk_reset_count = 0;
    rst_high_run = 0;
    cfg_high_run = 0;
    release_count = 0;
    last_release_time = 0.0;
    clk_armed = 1'b0;
    cfg_armed = 1'b0;
    started = 1'b0;
    progress_cycle = 0;
    spec_done = 1'b0;
    peak_done = 1'b0;
    reg_done = 1'b0;
    reset_done = 1'b0;
    for (int i = 0; i < 256; i++) begin
      mark_set[i] = 1'b0;
      mark_cycle[i] = 0;
      mark_cfg[i] = 0;
    end
    for (int i = 0; i < 4096; i++) last_beat_cycle[i] = -1;
    spec_program[0] = '0;
    peak_program[0] = '0;
    reg_program[0] = '0;
    reset_program[0] = '0;
    records[0] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    if (test_name != "") begin
      $readmemh($sformatf("%s/%s/spectrum.hex", CASES, test_name), spec_program);
      $readmemh($sformatf("%s/%s/peaks.hex", CASES, test_name), peak_program);
      $readmemh($sformatf("%s/%s/registers.hex", CASES, test_name), reg_program);
      $readmemh($sformatf("%s/%s/resets.hex", CASES, test_name), reset_program);
      $readmemh($sformatf("%s/%s/records.hex", CASES, test_name), records);
    end
    #0.001;
    if (test_name == "") fail("no +test= given");
    if (spec_program[0][95:92] != OP_MAGIC || spec_program[0][31:0] != MAGIC) fail("spectrum program missing");
    if (peak_program[0][95:92] != OP_MAGIC || peak_program[0][31:0] != MAGIC) fail("peak program missing");
    if (reg_program[0][127:124] != OP_MAGIC || reg_program[0][31:0] != MAGIC) fail("register program missing");
    if (reset_program[0][63:60] != OP_MAGIC || reset_program[0][31:0] != MAGIC) fail("reset program missing");
    if (records[0][95:80] != 16'hFFFE || records[0][31:0] != MAGIC) fail("expected records missing");
    started = 1'b1;
  end

  // power-on reset, then the reset program
  task automatic note_release(input int mark, input int first_edge, input real at);
    release_count++;
    last_release_time = at;
    set_mark(mark, first_edge);
  endtask

  task automatic release_clk_reset(input int mark);
    rst_n = 1'b1;
    note_release(mark, cycle, $realtime);
  endtask

  task automatic release_cfg_reset(input int mark);
    cfg_rst_n = 1'b1;
    note_release(mark, cycle, $realtime);
  endtask

  // one change of a reset pin, edges edges of its clock after the last one
  // The change comes phase_ps after that edge. A phase of 0, for rst_n only, makes it at
  // the edge: after the edge has sampled the pin, or with ahead set, just before it does.
  // Marks take the first clk edge that samples the new level.
  task automatic change_reset(input int which, input logic level, input int edges, input int phase_ps,
                              input bit ahead, input int mark);
    real at;
    int first_edge;
    if (phase_ps > 0) begin
      repeat (edges) begin
        if (which == 1) @(posedge clk);
        else @(posedge cfg_clk);
      end
      #(phase_ps * 1ps);
      at = $realtime;
      first_edge = cycle;
      if (which == 1) rst_n = level;
      else cfg_rst_n = level;
    end else begin
      if (which != 1 || edges < 1) fail($sformatf("reset pin %0d can't change at an edge", which));
      repeat (edges - 1) @(posedge clk);
      #(period_ns / 2.0);
      if (ahead) begin
        rst_fall_before_edge = 1'b1;
      end else begin
        rst_level_at_edge = level;
        rst_change_at_edge = 1'b1;
      end
      @(posedge clk);
      at = $realtime;
      #0.01;
      rst_change_at_edge = 1'b0;
      first_edge = ahead ? cycle - 1 : cycle;
    end
    if (level) note_release(mark, first_edge, at);
    else set_mark(mark, first_edge);
  endtask

  task automatic hold_clk_reset(input int edges, input int mark);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.4);
    release_clk_reset(mark);
  endtask

  task automatic hold_cfg_reset(input int edges, input int mark);
    repeat (edges) @(posedge cfg_clk);
    #((CFG_PERIOD_PS - 200) * 1ps);
    release_cfg_reset(mark);
  endtask

  initial begin
    logic [63:0] word;
    int pc;
    int op;
    int which;
    int mark;
    int arg;
    int clk_edges;
    int cfg_edges;
    int edge_number;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_change_at_edge = 1'b0;
    rst_level_at_edge = 1'b1;
    wait (started);
    fork
      hold_clk_reset(20, 1);
      hold_cfg_reset(6, 2);
    join

    pc = 1;
    forever begin
      word = reset_program[pc];
      op = int'(word[63:60]);
      which = int'(word[59:56]);
      mark = int'(word[55:48]);
      clk_edges = int'(word[47:40]);
      cfg_edges = int'(word[39:32]);
      arg = int'(word[31:0]);
      if (op == OP_END) break;
      case (op)
        // a reset placed later than its program asks would pass its checks unseen
        OP_RESET_SYNC: begin
          forever begin
            @(posedge clk);
            #0.01;
            edge_number = cycle - 1;
            if (mark_set[mark] && edge_number > mark_cycle[mark] + arg)
              fail($sformatf("reset word %0d reached after clk edge %0d, which it waits for", pc,
                             mark_cycle[mark] + arg));
            if (mark_set[mark] && edge_number == mark_cycle[mark] + arg) break;
          end
        end
        OP_RESET_SYNC_CFG: begin
          forever begin
            @(posedge cfg_clk);
            #0.01;
            edge_number = cfg_count - 1;
            if (mark_set[mark] && edge_number > mark_cfg[mark] + 1 + arg)
              fail($sformatf("reset word %0d reached after cfg_clk edge %0d, which it waits for", pc,
                             mark_cfg[mark] + 1 + arg));
            if (mark_set[mark] && edge_number == mark_cfg[mark] + 1 + arg) break;
          end
        end
        OP_RESET_ASSERT: begin
          #(arg * 1ps);
          set_mark(mark, cycle);
          if (which & 1) rst_n = 1'b0;
          if (which & 2) cfg_rst_n = 1'b0;
          fork
            if (which & 1) hold_clk_reset(clk_edges, mark + 1);
            if (which & 2) hold_cfg_reset(cfg_edges, mark + 2);
          join
        end
        // two resets of one pin, each low for clk_edges cycles of its clock, with the pin high
        // for arg[23:16] cycles between them; cfg_edges gives the edges that must take it high,
        // and the mark is the second release
        OP_RESET_TWICE: begin
          int phase;
          int high;
          bit ahead;
          phase = arg & 16'hFFFF;
          high = (arg >> 16) & 8'hFF;
          ahead = arg[24];
          change_reset(which, 1'b0, 1, phase, 1'b0, 0);
          change_reset(which, 1'b1, clk_edges, phase, 1'b0, 0);
          change_reset(which, 1'b0, high, phase, ahead, 0);
          change_reset(which, 1'b1, clk_edges, phase, 1'b0, mark);
          if (which == 1 && rst_high_run != cfg_edges)
            fail($sformatf("rst_n high at %0d clk edges between two resets, the program asks for %0d",
                           rst_high_run, cfg_edges));
          if (which == 2 && cfg_high_run != cfg_edges)
            fail($sformatf("cfg_rst_n high at %0d cfg_clk edges between two resets, the program asks for %0d",
                           cfg_high_run, cfg_edges));
        end
        default: fail($sformatf("bad reset operation %0d at %0d", op, pc));
      endcase
      pc++;
    end
    reset_done = 1'b1;
  end

  // clk-domain reset bookkeeping
  // The counts change after the edge, so every block reads the edges before it.
  int rst_low_edges;
  int rst_high_edges;
  int reset_taken_count;
  bit ready_pending;
  bit streams_reset;
  bit spec_discarding;
  bit peak_discarding;

  initial begin
    rst_low_edges = 0;
    rst_high_edges = 0;
    reset_taken_count = 0;
    ready_pending = 1'b0;
    streams_reset = 1'b0;
    spec_discarding = 1'b0;
    peak_discarding = 1'b0;
  end

  always @(posedge clk) begin
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    rst_high_edges <= rst_n ? rst_high_edges + 1 : 0;
    if (!rst_n && rst_low_edges == 0) rst_high_run <= rst_high_edges;
    if (!rst_n && rst_low_edges == RESET_EDGE - 1) reset_taken_count <= reset_taken_count + 1;
  end

  // rst_n high time between two resets
  real rst_rise_time;
  bit rst_rise_seen;

  initial rst_rise_seen = 1'b0;

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    rst_rise_seen = 1'b1;
  end

  always @(negedge rst_n) begin
    longint high_ps;
    longint limit_ps;
    if (rst_rise_seen) begin
      high_ps = longint'(($realtime - rst_rise_time) * 1000.0);
      limit_ps = longint'(RESET_GAP_CYCLES * period_ns * 1000.0);
      if (high_ps < limit_ps)
        fail($sformatf("rst_n high for %0d ps between two resets, less than the %0d clk cycles (%0d ps) it must stay high",
                       high_ps, RESET_GAP_CYCLES, limit_ps));
    end
  end

  // the clk side performs no access from the fourth clk edge with rst_n low to the third
  // with rst_n high; a reset that starts before the third keeps it closed
  bit access_closed;
  bit request_modelled;
  bit request_held;
  bit request_performed;
  int request_due;
  real request_performed_time;

  initial begin
    access_closed = 1'b1;
    request_modelled = 1'b0;
    request_held = 1'b0;
    request_performed = 1'b0;
    request_due = 0;
    request_performed_time = 0.0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && rst_low_edges >= LAST_ACCESS_EDGE) access_closed = 1'b1;
    else if (rst_n === 1'b1 && rst_high_edges >= READY_EDGE) access_closed = 1'b0;
    if (request_modelled && !request_performed && cycle >= request_due) begin
      if (access_closed) begin
        request_held = 1'b1;
      end else begin
        request_performed = 1'b1;
        request_performed_time = $realtime;
      end
    end
  end

  // the readies read at this edge are low for a reset
  function automatic bit streams_held();
    return rst_low_edges >= RESET_EDGE || (rst_low_edges == 0 && rst_high_edges < READY_EDGE);
  endfunction

  // pass-through stimulus and every clk-domain output
  logic pt_valid_1;
  logic pt_valid_2;
  logic [255:0] pt_data_1;
  logic [255:0] pt_data_2;
  int record_head;
  int latency_max;
  int latency_min;

  initial begin
    record_head = 1;
    latency_max = -1;
    latency_min = 1 << 30;
    pt_valid_1 = 1'b0;
    pt_valid_2 = 1'b0;
    pt_data_1 = '0;
    pt_data_2 = '0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  function automatic int record_due(input int index);
    int tag;
    int channel;
    int up_index;
    int last_beat;
    tag = int'(records[index][95:80]);
    channel = int'(records[index][47:46]);
    up_index = int'(records[index][52:48]);
    last_beat = last_beat_cycle[tag * 4 + channel];
    if (last_beat < 0) return -1;
    return last_beat + 13 + 2 * up_index;
  endfunction

  always @(posedge clk) begin
    int edge_number;
    int due;
    int up_index;
    edge_number = cycle;

    if (started && rst_low_edges >= RESET_EDGE && !clk_armed) clk_armed <= 1'b1;

    // pass-through, two stages and no reset
    if (edge_number >= 3 && (pt_out_valid !== pt_valid_2 || pt_out_data !== pt_data_2))
      fail($sformatf("pass-through: got %b/%h, expected %b/%h", pt_out_valid, pt_out_data, pt_valid_2, pt_data_2));
    pt_valid_2 = pt_valid_1;
    pt_data_2 = pt_data_1;
    pt_valid_1 = pt_in_valid;
    pt_data_1 = pt_in_data;
    pt_in_valid <= 1'($urandom);
    for (int i = 0; i < 8; i++) pt_in_data[32 * i +: 32] <= $urandom;
    scan_in <= 8'($urandom);

    if (clk_armed) begin
      // scan_out follows the last flop of each chain once the chains are stitched
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b in functional mode", scan_out));

      // in reset
      // Outputs are sampled before the edge acts, so the reset shows from the edge after
      // the third at which rst_n is low.
      if (rst_low_edges >= RESET_EDGE) begin
        if (spec_tready !== 1'b0) fail("spec_tready high after the third clk edge with rst_n low");
        if (peak_tready !== 1'b0) fail("peak_tready high after the third clk edge with rst_n low");
        if (rec_valid !== 1'b0) fail("rec_valid high after the third clk edge with rst_n low");
        ready_pending = 1'b1;
      end

      // readiness after a reset, read high from the fourth clk edge with rst_n high
      if (rst_n && ready_pending) begin
        if (rst_high_edges < READY_EDGE) begin
          if (spec_tready !== 1'b0)
            fail("spec_tready rose before the third clk edge with rst_n high");
          if (peak_tready !== 1'b0)
            fail("peak_tready rose before the third clk edge with rst_n high");
        end else begin
          if (spec_tready !== 1'b1) fail("spec_tready not high after the third clk edge with rst_n high");
          if (peak_tready !== 1'b1) fail("peak_tready not high after the third clk edge with rst_n high");
          ready_pending = 1'b0;
        end
      end

      // readies edge by edge: low from the third clk edge with rst_n low to the third with
      // rst_n high, counted across resets that follow closely, then high while each intake
      // discards up to its first beat with tlast
      if (streams_reset) begin
        if (spec_tready !== 1'b0)
          fail("spec_tready high between the third clk edge with rst_n low and the third with rst_n high");
        if (peak_tready !== 1'b0)
          fail("peak_tready high between the third clk edge with rst_n low and the third with rst_n high");
      end else begin
        if (spec_discarding && spec_tready !== 1'b1) fail("spec_tready low while beats are discarded after rst_n");
        if (peak_discarding && peak_tready !== 1'b1) fail("peak_tready low while beats are discarded after rst_n");
      end

      // records, each in its own cycle
      due = -1;
      if (records[record_head][95:80] != 16'hFFFF) due = record_due(record_head);
      if (rec_valid === 1'b1) begin
        if (due != edge_number)
          fail($sformatf("unexpected record %h (next expected %h due in cycle %0d)", rec_data,
                         records[record_head][63:0], due));
        if (rec_data !== records[record_head][63:0])
          fail($sformatf("record %0d (set %0d): got %h, expected %h", record_head - 1,
                         records[record_head][95:80], rec_data, records[record_head][63:0]));
        up_index = int'(records[record_head][52:48]);
        if (up_index == 0) begin
          int latency;
          latency = edge_number - last_beat_cycle[int'(records[record_head][95:80]) * 4
                                                  + int'(records[record_head][47:46])];
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
        end
        if (trace) $display("record %0d of set %0d in cycle %0d: %h", record_head - 1,
                            records[record_head][95:80], edge_number, rec_data);
        record_head++;
        progress_cycle = edge_number;
      end else begin
        if (rec_valid !== 1'b0) fail("rec_valid unknown");
        if (rec_data !== 64'd0) fail($sformatf("rec_data %h while rec_valid is low", rec_data));
        if (due >= 0 && due <= edge_number)
          fail($sformatf("record %h missing in cycle %0d", records[record_head][63:0], due));
      end

      // the edge at which the reset acts: records due later are lost
      if (!rst_n && rst_low_edges == 0) clk_reset_count++;
      if (!rst_n && rst_low_edges == RESET_EDGE - 1) begin
        forever begin
          if (records[record_head][95:80] == 16'hFFFF) break;
          due = record_due(record_head);
          if (due < 0 || due <= edge_number) break;
          record_head++;
        end
      end
    end

    if (spec_tvalid === 1'b1 && spec_tready === 1'b1 && spec_tlast === 1'b1) spec_discarding = 1'b0;
    if (peak_tvalid === 1'b1 && peak_tready === 1'b1 && peak_tlast === 1'b1) peak_discarding = 1'b0;
    if (rst_n !== 1'b1 && rst_low_edges == RESET_EDGE - 1) begin
      streams_reset = 1'b1;
      spec_discarding = 1'b0;
      peak_discarding = 1'b0;
    end else if (rst_n === 1'b1 && streams_reset && rst_high_edges == READY_EDGE - 1) begin
      streams_reset = 1'b0;
      spec_discarding = 1'b1;
      peak_discarding = 1'b1;
    end
  end

  // spectrum driver
  int spec_pc;
  int spec_beat;
  int spec_not_before;
  bit spec_expecting;
  int spec_expect_mark;
  int spec_expect_delay;
  bit spec_presented;
  bit spec_point_start;
  int spec_epoch;
  int sustained_first;
  int sustained_last;
  int sustained_count;

  initial begin
    spec_pc = 1;
    spec_beat = 0;
    spec_not_before = 0;
    spec_expecting = 1'b0;
    spec_expect_mark = 0;
    spec_expect_delay = 0;
    spec_presented = 1'b0;
    spec_point_start = 1'b1;
    spec_epoch = 0;
    sustained_first = -1;
    sustained_last = -1;
    sustained_count = 0;
    spec_tvalid = 1'b0;
    spec_tdata = '0;
    spec_tuser = '0;
    spec_tlast = 1'b0;
  end

  always @(posedge clk) begin
    int edge_number;
    logic [95:0] word;
    int op;
    int flags;
    int mark;
    int length;
    bit ready;
    bit strict;
    edge_number = cycle;

    // Nothing is presented before the power-on reset has acted, when the readies are
    // not yet known and a beat taken then would be lost from the program.
    if (clk_armed) begin
      word = spec_program[spec_pc];
      op = int'(word[95:92]);
      flags = int'(word[91:88]);
      mark = int'(word[87:80]);
      length = (op == OP_POINT) ? int'(word[47:32]) : 1;

      if (spec_tvalid && spec_tready === 1'b1) begin
        if (spec_expecting) begin
          if (!mark_set[spec_expect_mark] || edge_number != mark_cycle[spec_expect_mark] + spec_expect_delay)
            fail($sformatf("spectrum beat taken in cycle %0d, expected in cycle %0d", edge_number,
                           mark_set[spec_expect_mark] ? mark_cycle[spec_expect_mark] + spec_expect_delay : -1));
          spec_expecting = 1'b0;
        end
        if (spec_beat == 0) begin
          set_mark(mark, edge_number);
          if (flags & SUSTAINED) begin
            if (sustained_first < 0) sustained_first = edge_number;
            sustained_last = edge_number;
            sustained_count++;
          end
        end
        if (op == OP_POINT && spec_beat == length - 1 && mark != 0) set_mark(mark + 1, edge_number);
        if (spec_tlast) spec_point_start = 1'b1;
        spec_beat++;
        spec_presented = 1'b0;
        progress_cycle = edge_number;
        if (spec_beat == length) begin
          spec_beat = 0;
          spec_pc++;
        end
      end else if (spec_tvalid && clk_armed) begin
        strict = (op == OP_POINT) ? ((spec_beat == 0) ? (flags & STRICT_START) != 0 : (flags & STRICT) != 0)
                                  : (flags & STRICT) != 0;
        if (strict && spec_epoch == reset_taken_count && !streams_held())
          fail($sformatf("spectrum stalled at beat %0d of program word %0d", spec_beat, spec_pc));
      end

      // control words up to the next beat
      forever begin
        word = spec_program[spec_pc];
        op = int'(word[95:92]);
        mark = int'(word[87:80]);
        if (op == OP_SYNC) begin
          if (!mark_set[mark]) break;
          if (mark_cycle[mark] + int'(word[31:0]) > spec_not_before) spec_not_before = mark_cycle[mark] + int'(word[31:0]);
          spec_pc++;
        end else if (op == OP_IDLE) begin
          spec_not_before = edge_number + 1 + int'(word[31:0]);
          spec_pc++;
        end else if (op == OP_EXPECT) begin
          spec_expecting = 1'b1;
          spec_expect_mark = mark;
          spec_expect_delay = int'(word[31:0]);
          spec_pc++;
        end else if (op == OP_END) begin
          spec_done = 1'b1;
          break;
        end else if (op == OP_BEAT || op == OP_POINT) begin
          break;
        end else begin
          fail($sformatf("bad spectrum operation %0d at %0d", op, spec_pc));
        end
      end

      word = spec_program[spec_pc];
      op = int'(word[95:92]);
      flags = int'(word[91:88]);
      ready = (op == OP_BEAT || op == OP_POINT) && edge_number + 1 >= spec_not_before;
      if (ready && spec_expecting && mark_set[spec_expect_mark])
        ready = edge_number + 1 >= mark_cycle[spec_expect_mark] + spec_expect_delay;
      if (ready) begin
        if (!spec_presented) begin
          spec_presented = 1'b1;
          if (spec_point_start) spec_epoch = reset_taken_count;
          spec_point_start = 1'b0;
        end
        spec_tvalid <= 1'b1;
        if (op == OP_POINT) begin
          spec_tdata <= hashed_beat(word[31:0], spec_beat);
          spec_tuser <= (spec_beat == 0) ? word[79:72] : 8'($urandom);
          spec_tlast <= (flags & LAST) != 0 && spec_beat == int'(word[47:32]) - 1;
        end else begin
          spec_tdata <= word[63:0];
          spec_tuser <= word[79:72];
          spec_tlast <= (flags & LAST) != 0;
        end
      end else begin
        spec_tvalid <= 1'b0;
        spec_tdata <= {$urandom, $urandom};
        spec_tuser <= 8'($urandom);
        spec_tlast <= 1'($urandom);
      end
    end
  end

  // peak driver
  int peak_pc;
  int peak_not_before;
  bit peak_expecting;
  int peak_expect_mark;
  int peak_expect_delay;
  bit peak_presented;
  bit peak_set_start;
  int peak_epoch;

  initial begin
    peak_pc = 1;
    peak_not_before = 0;
    peak_expecting = 1'b0;
    peak_expect_mark = 0;
    peak_expect_delay = 0;
    peak_presented = 1'b0;
    peak_set_start = 1'b1;
    peak_epoch = 0;
    peak_tvalid = 1'b0;
    peak_tdata = '0;
    peak_tuser = '0;
    peak_tlast = 1'b0;
  end

  always @(posedge clk) begin
    int edge_number;
    logic [95:0] word;
    int op;
    int flags;
    int mark;
    int tag;
    int position;
    bit ready;
    edge_number = cycle;

    if (clk_armed) begin
      word = peak_program[peak_pc];
      op = int'(word[95:92]);
      flags = int'(word[91:88]);
      mark = int'(word[87:80]);
      tag = int'(word[71:56]);
      position = int'(word[55:48]);

      if (peak_tvalid && peak_tready === 1'b1) begin
        if (peak_expecting) begin
          if (!mark_set[peak_expect_mark] || edge_number != mark_cycle[peak_expect_mark] + peak_expect_delay)
            fail($sformatf("peak beat taken in cycle %0d, expected in cycle %0d", edge_number,
                           mark_set[peak_expect_mark] ? mark_cycle[peak_expect_mark] + peak_expect_delay : -1));
          peak_expecting = 1'b0;
        end
        set_mark(mark, edge_number);
        if (position != 255 && position % (2 * PEAKS) == 2 * PEAKS - 1 && rst_low_edges < RESET_EDGE - 1)
          last_beat_cycle[tag * 4 + position / (2 * PEAKS)] = edge_number;
        if (peak_tlast) peak_set_start = 1'b1;
        peak_presented = 1'b0;
        progress_cycle = edge_number;
        peak_pc++;
      end else if (peak_tvalid && clk_armed) begin
        if ((flags & STRICT) && peak_epoch == reset_taken_count && !streams_held())
          fail($sformatf("peak stream stalled at position %0d of set %0d", position, tag));
      end

      forever begin
        word = peak_program[peak_pc];
        op = int'(word[95:92]);
        mark = int'(word[87:80]);
        if (op == OP_SYNC) begin
          if (!mark_set[mark]) break;
          if (mark_cycle[mark] + int'(word[31:0]) > peak_not_before) peak_not_before = mark_cycle[mark] + int'(word[31:0]);
          peak_pc++;
        end else if (op == OP_IDLE) begin
          peak_not_before = edge_number + 1 + int'(word[31:0]);
          peak_pc++;
        end else if (op == OP_EXPECT) begin
          peak_expecting = 1'b1;
          peak_expect_mark = mark;
          peak_expect_delay = int'(word[31:0]);
          peak_pc++;
        end else if (op == OP_END) begin
          peak_done = 1'b1;
          break;
        end else if (op == OP_BEAT) begin
          break;
        end else begin
          fail($sformatf("bad peak operation %0d at %0d", op, peak_pc));
        end
      end

      word = peak_program[peak_pc];
      op = int'(word[95:92]);
      flags = int'(word[91:88]);
      ready = op == OP_BEAT && edge_number + 1 >= peak_not_before;
      if (ready && peak_expecting && mark_set[peak_expect_mark])
        ready = edge_number + 1 >= mark_cycle[peak_expect_mark] + peak_expect_delay;
      if (ready) begin
        if (!peak_presented) begin
          peak_presented = 1'b1;
          if (peak_set_start) peak_epoch = reset_taken_count;
          peak_set_start = 1'b0;
        end
        peak_tvalid <= 1'b1;
        peak_tdata <= word[31:0];
        peak_tuser <= word[79:72];
        peak_tlast <= (flags & LAST) != 0;
      end else begin
        peak_tvalid <= 1'b0;
        peak_tdata <= $urandom;
        peak_tuser <= 8'($urandom);
        peak_tlast <= 1'($urandom);
      end
    end
  end

  // matching and peak_tready at the start of a set, seen from the pins
  typedef enum int {STREAM_DISCARD, STREAM_START, STREAM_INSIDE} stream_state_t;
  stream_state_t spec_stream;
  stream_state_t peak_stream;
  int spec_position;
  int spec_number;
  int peak_position;
  int loaded_number [$];
  int loaded_from [$];
  bit set_waiting;
  int set_number;
  int set_first;
  int set_matched;
  int set_starts;
  int set_starts_at_once;

  initial begin
    spec_stream = STREAM_DISCARD;
    peak_stream = STREAM_DISCARD;
    spec_position = 0;
    spec_number = 0;
    peak_position = 0;
    set_waiting = 1'b0;
    set_number = 0;
    set_first = 0;
    set_matched = -1;
    set_starts = 0;
    set_starts_at_once = 0;
  end

  // one cycle's comparison of a waiting set
  function automatic void compare_set(input int edge_number);
    logic [7:0] difference;
    int taken;
    bit newer;
    taken = -1;
    newer = 1'b0;
    for (int i = 0; i < loaded_number.size(); i++) begin
      difference = 8'(set_number - loaded_number[i]);
      if (loaded_from[i] <= edge_number) begin
        if (difference == 8'd0 && taken < 0) taken = i;
        else if (difference[7]) newer = 1'b1;
      end
    end
    for (int i = loaded_number.size() - 1; i >= 0; i--) begin
      difference = 8'(set_number - loaded_number[i]);
      if (loaded_from[i] <= edge_number && (i == taken || (difference != 8'd0 && !difference[7]))) begin
        loaded_number.delete(i);
        loaded_from.delete(i);
      end
    end
    if (taken >= 0 || newer) begin
      set_matched = edge_number;
      set_starts++;
      if (edge_number == set_first + 1) set_starts_at_once++;
      if (trace) $display("set %0d matched in clk cycle %0d", set_number, edge_number);
    end
  endfunction

  always @(posedge clk) begin
    int edge_number;
    edge_number = cycle;

    if (rst_n !== 1'b1 && rst_low_edges >= RESET_EDGE - 1) begin
      spec_stream = STREAM_DISCARD;
      peak_stream = STREAM_DISCARD;
      loaded_number.delete();
      loaded_from.delete();
      set_waiting = 1'b0;
    end else begin
      // points, loaded from the second cycle after their last beat
      if (spec_tvalid === 1'b1 && spec_tready === 1'b1) begin
        if (spec_stream == STREAM_START) begin
          spec_number = int'(spec_tuser);
          spec_position = 0;
        end
        if (spec_stream == STREAM_DISCARD) begin
          if (spec_tlast) spec_stream = STREAM_START;
        end else if (spec_tlast) begin
          if (spec_position == 1023) begin
            loaded_number.push_back(spec_number);
            loaded_from.push_back(edge_number + 2);
          end
          spec_stream = STREAM_START;
        end else if (spec_position == 1023) begin
          spec_stream = STREAM_DISCARD;
        end else begin
          spec_position++;
          spec_stream = STREAM_INSIDE;
        end
      end

      // a set's first beat waits until it is matched
      if (peak_stream == STREAM_START) begin
        if (set_waiting && set_matched >= 0) begin
          if (peak_tready !== 1'b1)
            fail($sformatf("peak_tready low after set %0d was matched in clk cycle %0d (first beat valid in cycle %0d)",
                           set_number, set_matched, set_first));
        end else if (set_waiting) begin
          if (peak_tready !== 1'b0)
            fail($sformatf("peak_tready high before set %0d was matched (first beat valid in cycle %0d)",
                           set_number, set_first));
          compare_set(edge_number);
        end else if (peak_tvalid === 1'b1) begin
          if (peak_tready !== 1'b0) fail("peak_tready high at the start of a set");
          set_waiting = 1'b1;
          set_number = int'(peak_tuser);
          set_first = edge_number;
          set_matched = -1;
        end
      end

      // peak set framing
      if (peak_tvalid === 1'b1 && peak_tready === 1'b1) begin
        if (peak_stream == STREAM_DISCARD) begin
          if (peak_tlast) peak_stream = STREAM_START;
        end else begin
          if (peak_stream == STREAM_START) begin
            peak_position = 0;
            set_waiting = 1'b0;
          end
          if (peak_tlast) begin
            peak_stream = STREAM_START;
          end else if (peak_position == 8 * PEAKS - 1) begin
            peak_stream = STREAM_DISCARD;
          end else begin
            peak_position++;
            peak_stream = STREAM_INSIDE;
          end
        end
      end
    end
  end

  // register port: requester and checks
  typedef enum int {REG_FETCH, REG_REQUEST, REG_HOLD, REG_DROP, REG_IDLE} reg_state_t;
  reg_state_t reg_state;
  int reg_pc;
  int reg_idle_until;
  int request_edge;
  int drop_edge;
  int hold_until;
  int request_releases;
  int request_resets;
  bit request_in_reset;
  logic [31:0] expected_rdata;
  bit cfg_low_before;
  int cfg_low_edges;
  int cfg_high_edges;
  bit ack_before;
  int held_count;
  int after_reset_count;
  real after_reset_worst;

  initial begin
    reg_state = REG_FETCH;
    reg_pc = 1;
    reg_idle_until = 0;
    request_edge = 0;
    drop_edge = 0;
    hold_until = 0;
    request_releases = 0;
    request_resets = 0;
    request_in_reset = 1'b0;
    expected_rdata = '0;
    cfg_low_before = 1'b0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    ack_before = 1'b0;
    held_count = 0;
    after_reset_count = 0;
    after_reset_worst = 0.0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge cfg_clk) begin
    int edge_number;
    logic [127:0] word;
    int op;
    int flags;
    int mark;
    logic [31:0] pre;
    logic [31:0] alt;
    bit released;
    bit any_reset;
    bit ok;
    edge_number = cfg_count;

    if (started && cfg_low_edges >= CFG_RESET_EDGE && !cfg_armed) cfg_armed <= 1'b1;

    // cfg_rst_n clears reg_ack and reg_rdata at its third edge, seen at the next
    if (cfg_armed) begin
      if (cfg_low_edges >= CFG_RESET_EDGE) begin
        if (reg_ack !== 1'b0) fail("reg_ack high after the third cfg_clk edge with cfg_rst_n low");
        if (reg_rdata !== 32'd0) fail("reg_rdata not zero after the third cfg_clk edge with cfg_rst_n low");
        expected_rdata = '0;
      end
      if (reg_ack === 1'b1 && !ack_before && reg_state != REG_REQUEST)
        fail("reg_ack rose with no request");
      if (reg_ack !== 1'b1 && reg_ack !== 1'b0) fail("reg_ack unknown");
    end

    released = release_count != request_releases;
    any_reset = clk_reset_count != request_resets || released || !cfg_rst_n || cfg_low_before;

    case (reg_state)
      REG_REQUEST: begin
        word = reg_program[reg_pc];
        op = int'(word[127:124]);
        flags = int'(word[123:120]);
        if (!cfg_rst_n) request_modelled = 1'b0;
        if (reg_ack === 1'b1) begin
          if (request_in_reset && !released) fail("reg_ack for an access not yet performed");
          // reg_ack rose at the cfg_clk edge before this one
          if (request_modelled && request_held
              && (!request_performed || $realtime - CFG_PERIOD_PS / 1000.0 < request_performed_time))
            fail($sformatf("reg_ack of a request held by rst_n (address %h) rose before the fourth clk edge with rst_n high",
                           word[111:104]));
          if (request_modelled && request_held) held_count++;
          if (released) begin
            real delay;
            delay = ($realtime - CFG_PERIOD_PS / 1000.0 - last_release_time) / (CFG_PERIOD_PS / 1000.0);
            after_reset_count++;
            if (delay > after_reset_worst) after_reset_worst = delay;
          end
          if ((flags & ACK_IN_RESET) && (cfg_rst_n || cfg_low_edges != int'(word[31:0])))
            fail($sformatf("read of %h acknowledged %s, expected at cfg_clk edge %0d of cfg_rst_n low",
                           word[111:104], cfg_rst_n ? "with cfg_rst_n high"
                                                    : $sformatf("at cfg_clk edge %0d of cfg_rst_n low", cfg_low_edges),
                           int'(word[31:0])));
          if (op == OP_READ) begin
            pre = word[95:64];
            alt = word[63:32];
            ok = reg_rdata === pre && (!(flags & PRE_BEFORE_RELEASE) || !released);
            if (flags & ALT_ANY) ok = ok || reg_rdata === alt;
            if (flags & ALT_AFTER_RELEASE) ok = ok || (reg_rdata === alt && released);
            if (!ok)
              fail($sformatf("read of %h: got %h, expected %h%s", word[111:104], reg_rdata, pre,
                             (flags & (ALT_ANY | ALT_AFTER_RELEASE)) ? $sformatf(" or %h", alt) : ""));
            expected_rdata = reg_rdata;
          end
          request_modelled = 1'b0;
          progress_cycle = cycle;
          // a write may keep reg_req high for word[31:0] more cfg_clk edges
          if (op == OP_WRITE && word[31:0] != 0) begin
            hold_until = edge_number + int'(word[31:0]);
            reg_state = REG_HOLD;
          end else begin
            reg_req <= 1'b0;
            drop_edge = edge_number;
            reg_state = REG_DROP;
          end
        end else if (!any_reset && edge_number > request_edge + 9) begin
          fail($sformatf("no reg_ack within 8 cycles of reg_req (address %h)", word[111:104]));
        end else if (released && rst_n && cfg_rst_n
                     && $realtime > last_release_time + ACK_CYCLES * CFG_PERIOD_PS / 1000.0) begin
          fail($sformatf("no reg_ack within %0d cfg_clk cycles of the end of the reset at %0.3f ns (address %h)",
                         ACK_CYCLES, last_release_time, word[111:104]));
        end
      end
      REG_HOLD: begin
        if (reg_ack !== 1'b1 && cfg_rst_n && !cfg_low_before)
          fail("reg_ack fell while reg_req was still high");
        if (edge_number >= hold_until) begin
          reg_req <= 1'b0;
          drop_edge = edge_number;
          reg_state = REG_DROP;
        end
      end
      REG_DROP: begin
        if (reg_ack === 1'b0) begin
          reg_pc++;
          reg_state = REG_FETCH;
        end else if (edge_number > drop_edge + 9) begin
          fail("reg_ack did not fall within 8 cycles of reg_req");
        end
      end
      REG_IDLE: begin
        if (edge_number >= reg_idle_until) begin
          reg_pc++;
          reg_state = REG_FETCH;
        end
      end
      default: ;
    endcase

    if (cfg_armed && reg_rdata !== expected_rdata)
      fail($sformatf("reg_rdata %h, expected %h held", reg_rdata, expected_rdata));

    while (started && reg_state == REG_FETCH) begin
      word = reg_program[reg_pc];
      op = int'(word[127:124]);
      mark = int'(word[119:112]);
      if (op == OP_WRITE || op == OP_READ) begin
        reg_req <= 1'b1;
        reg_write <= op == OP_WRITE;
        reg_addr <= word[111:104];
        reg_wdata <= word[95:64];
        set_mark(mark, cycle);
        request_edge = edge_number;
        request_releases = release_count;
        request_resets = clk_reset_count;
        request_in_reset = !rst_n || !cfg_rst_n;
        request_modelled = cfg_rst_n && !cfg_low_before;
        request_held = 1'b0;
        request_performed = 1'b0;
        request_due = cycle + PERFORM_DELAY;
        reg_state = REG_REQUEST;
      end else if (op == OP_SYNC) begin
        if (!mark_set[mark] || cycle < mark_cycle[mark] + int'(word[31:0])) break;
        reg_pc++;
      end else if (op == OP_IDLE) begin
        reg_idle_until = edge_number + int'(word[31:0]);
        reg_state = REG_IDLE;
      end else if (op == OP_WAIT_RELEASE) begin
        if (!mark_set[mark]) break;
        reg_pc++;
      end else if (op == OP_MARK) begin
        set_mark(mark, cycle);
        reg_pc++;
      end else if (op == OP_END) begin
        reg_done = 1'b1;
        break;
      end else begin
        fail($sformatf("bad register operation %0d at %0d", op, reg_pc));
      end
    end
    if (reg_state != REG_REQUEST && reg_state != REG_HOLD) begin
      reg_write <= 1'($urandom);
      reg_addr <= 8'($urandom);
      reg_wdata <= $urandom;
    end

    ack_before = reg_ack === 1'b1;
    if (!cfg_rst_n && cfg_low_edges == 0) cfg_high_run = cfg_high_edges;
    cfg_low_before = !cfg_rst_n;
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    cfg_high_edges = cfg_rst_n ? cfg_high_edges + 1 : 0;
  end

  // end of the run and the watchdog
  always @(posedge clk) begin
    if (started) begin
      if (cycle > CYCLE_LIMIT) fail("run too long");
      if (cycle - progress_cycle > STALL_LIMIT)
        fail($sformatf("no progress: spectrum word %0d, peak word %0d, register word %0d, record %0d",
                       spec_pc, peak_pc, reg_pc, record_head - 1));
    end
  end

  initial begin
    wait (started);
    wait (spec_done && peak_done && reg_done && reset_done && records[record_head][95:80] == 16'hFFFF);
    repeat (200) @(posedge clk);
    if (sustained_count > 1) begin
      real per_point;
      per_point = real'(sustained_last - sustained_first) / real'(sustained_count - 1);
      $display("FIGURE cycles_per_point %0.2f", per_point);
      $display("FIGURE record_latency_cycles %0d", latency_max);
      if (per_point > 1024.0) fail($sformatf("%0.2f cycles per point", per_point));
    end
    if (latency_max > 14) fail($sformatf("record latency %0d cycles", latency_max));
    if (latency_max >= 0 && latency_max != latency_min)
      fail($sformatf("record latency from %0d to %0d cycles", latency_min, latency_max));
    $display("%0d records and %0d set starts (%0d matched at once) checked in %0d cycles", record_head - 1,
             set_starts, set_starts_at_once, cycle);
    $display("%0d register requests held by rst_n; %0d acknowledged after a reset ended, at most %0.2f cfg_clk cycles after it",
             held_count, after_reset_count, after_reset_worst);
    $display("BENCH PASS");
    $finish;
  end

endmodule
