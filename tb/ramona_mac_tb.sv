// Self-checking top-level testbench of Ramona-MAC
`timescale 1ns/1ps

module ramona_mac_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_FAULT_CLEAR = 12'h00C;
  localparam logic [11:0] REG_SIG_LO      = 12'h010;
  localparam logic [11:0] REG_SIG_HI      = 12'h014;
  localparam logic [11:0] REG_TEST_PASS   = 12'h018;
  localparam logic [11:0] REG_TEST_SKIP   = 12'h01C;
  localparam logic [11:0] REG_STEP_COUNT  = 12'h020;
  localparam logic [11:0] REG_STEP_SPAN   = 12'h024;
  localparam logic [11:0] REG_PERF_CLEAR  = 12'h028;
  localparam logic [11:0] REG_UNMAPPED    = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h524D_4143;

  // STATUS fields
  localparam logic [31:0] STATUS_CORE_RESET   = 32'h001;
  localparam logic [31:0] STATUS_FAULT        = 32'h002;
  localparam logic [31:0] STATUS_FAULT_COLUMN = 32'h01C;
  localparam logic [31:0] STATUS_SPARE        = 32'h0E0;
  localparam logic [31:0] STATUS_SIG_VALID    = 32'h100;
  localparam logic [31:0] STATUS_TEST_RUNNING = 32'h200;
  localparam logic [31:0] STATUS_PATTERN_LOAD = 32'h400;
  localparam logic [31:0] STATUS_ALL          = 32'h7FF;

  // Case data
  localparam int DESC_MAX = 4096;
  localparam int BEAT_MAX = 16384;
  localparam int EXPECT_MAX = 4096;
  localparam int SEGMENT_MAX = 30;
  localparam int META_MAX = 8 + 4 * SEGMENT_MAX;

  // Timing
  localparam real FABRIC_HALF = 1.25;
  localparam real SKEW = 0.2;
  localparam real ACT = 0.1;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int AHB_LIMIT = 64;
  localparam int AHB_WAIT_LIMIT = 14;

  localparam int OUT_HIGH = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_RANDOM = 2;

  localparam int FAULT_LOW = 0;
  localparam int FAULT_HIGH = 1;
  localparam int FAULT_ANY = 2;

  // Design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         safety_fault;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // The bench is the only AHB master and the design the only slave
  assign ahb_hready = ahb_hreadyout;

  ramona_mac dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .safety_fault  (safety_fault),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case memories
  logic [79:0]  desc_mem   [DESC_MAX];
  logic [143:0] beat_mem   [BEAT_MAX];
  logic [255:0] expect_mem [EXPECT_MAX];
  logic [31:0]  meta       [META_MAX];

  // Stream state
  string       test_name;
  real         core_half;
  realtime     last_core_edge;
  int unsigned core_cycle;
  bit          core_rst_seen;
  bit          core_rst_prev;
  bit          fabric_rst_seen;
  bit          fabric_rst_prev;
  int          desc_ptr;
  int          desc_end;
  int          desc_wait;
  bit          desc_armed;
  int          beat_ptr;
  int          beat_end;
  int          beat_wait;
  bit          beat_armed;
  int          expect_ptr;
  int          expect_end;
  bit          clear_slots;
  int          out_mode;
  int          out_burst;
  bit          out_next;
  int          fault_mode;
  bit          hold_pending;
  logic [255:0] hold_data;
  logic [31:0] noise;
  int unsigned desc_stalls;
  int unsigned out_stalls;
  int unsigned fault_low_cycles;
  bit          watching;
  int unsigned tests_seen;
  int unsigned reset_exit;
  int unsigned desc_cycle  [DESC_MAX];
  int unsigned beat_cycle  [BEAT_MAX];
  int unsigned out_cycle   [EXPECT_MAX];
  int unsigned first_play  [EXPECT_MAX];
  int unsigned segment_origin  [SEGMENT_MAX];

  event ahb_address_taken;

  // Reporting

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s stopped at core cycle %0d", test_name, core_cycle);
  endtask

  function automatic logic [31:0] next_noise(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    return y ^ (y << 5);
  endfunction

  // Clocks

  initial begin
    real period;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.938;
    core_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // Core side: sample at the edge, drive a little after it

  task automatic take_result();
    logic [255:0] want;
    int lane;
    if (expect_ptr >= expect_end) begin
      fail($sformatf("unexpected result word %h", out_data));
    end
    want = expect_mem[expect_ptr];
    if (out_data !== want) begin
      lane = 0;
      while (lane < 7 && out_data[32 * lane +: 32] === want[32 * lane +: 32]) lane++;
      $display("got      %h", out_data);
      $display("expected %h", want);
      fail($sformatf("result %0d (logical column %0d) differs in lane %0d: %h, expected %h",
                     expect_ptr, expect_ptr % 7, lane, out_data[32 * lane +: 32],
                     want[32 * lane +: 32]));
    end
    out_cycle[expect_ptr] = core_cycle;
    expect_ptr++;
  endtask

  task automatic core_sample();
    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");

    if (core_rst_seen) begin
      if (!core_rst_prev && (in_ready !== 1'b0 || desc_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b, desc_ready %b, out_valid %b during core reset",
                       in_ready, desc_ready, out_valid));
      end
      if (hold_pending && (out_valid !== 1'b1 || out_data !== hold_data)) begin
        fail("result word withdrawn or changed while out_ready was low");
      end
      if (fault_mode == FAULT_LOW && safety_fault !== 1'b0) fail("safety_fault is high");
      if (safety_fault === 1'b0) fault_low_cycles++;
      if (fault_mode == FAULT_HIGH && safety_fault !== 1'b1) fail("safety_fault fell");
    end

    hold_pending = 1'b0;
    if (desc_valid && desc_ready === 1'b1) begin
      desc_cycle[desc_ptr] = core_cycle;
      desc_ptr++;
      desc_armed = 1'b0;
    end
    if (desc_valid && desc_ready !== 1'b1 && core_rst_n) desc_stalls++;
    if (in_valid && in_ready === 1'b1) begin
      beat_cycle[beat_ptr] = core_cycle;
      beat_ptr++;
      beat_armed = 1'b0;
    end
    if (out_valid === 1'b1 && core_rst_seen) begin
      if (out_ready) begin
        take_result();
      end else if (core_rst_n) begin
        hold_pending = 1'b1;
        hold_data = out_data;
        out_stalls++;
      end
    end

    if (!core_rst_n) core_rst_seen = 1'b1;
    core_rst_prev = core_rst_n;
  endtask

  task automatic core_drive();
    noise = next_noise(noise);

    if (desc_ptr < desc_end) begin
      if (!desc_armed) begin
        desc_armed = 1'b1;
        desc_wait = int'(desc_mem[desc_ptr][79:64]);
      end
      if (desc_wait > 0) begin
        desc_wait--;
        desc_valid = 1'b0;
      end else begin
        desc_valid = 1'b1;
        desc_data = desc_mem[desc_ptr][63:0];
        if (clear_slots && desc_data[63:62] == 2'd1) desc_data[32] = 1'b0;
      end
    end else begin
      desc_valid = 1'b0;
    end
    if (!desc_valid) desc_data = {noise, ~noise};

    if (beat_ptr < beat_end) begin
      if (!beat_armed) begin
        beat_armed = 1'b1;
        beat_wait = int'(beat_mem[beat_ptr][143:128]);
      end
      if (beat_wait > 0) begin
        beat_wait--;
        in_valid = 1'b0;
      end else begin
        in_valid = 1'b1;
        in_data = beat_mem[beat_ptr][127:0];
      end
    end else begin
      in_valid = 1'b0;
    end
    if (!in_valid) in_data = {4{noise}};

    case (out_mode)
      OUT_HIGH: out_ready = 1'b1;
      OUT_LOW: out_ready = 1'b0;
      default: begin
        if (out_burst == 0) begin
          out_next = noise[3:0] > 4'd6;
          out_burst = 1 + int'(noise[10:6]);
        end
        out_burst--;
        out_ready = out_next;
      end
    endcase
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      last_core_edge = $realtime;
      core_sample();
      #(SKEW);
      core_drive();
    end
  end

  // Fabric side: hreadyout stays low through a fabric reset

  initial begin
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_seen && !fabric_rst_prev && !fabric_rst_n && ahb_hreadyout !== 1'b0) begin
        fail("ahb_hreadyout high during fabric reset");
      end
      if (!fabric_rst_n) fabric_rst_seen = 1'b1;
      fabric_rst_prev = fabric_rst_n;
    end
  end

  // Waiting

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(ACT);
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
    #(ACT);
  endtask

  // AHB-Lite master, single transfers

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit first_cycle,
                            output logic [31:0] rdata, output logic resp);
    int waited;
    bit error_seen;

    @(posedge fabric_clk);
    #(SKEW);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // Address phase
    waited = 0;
    do begin
      @(posedge fabric_clk);
      if (first_cycle && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("AHB transfer to %03h not taken in the first fabric cycle after reset", address));
      end
      if (++waited > AHB_LIMIT) fail($sformatf("AHB address phase to %03h never taken", address));
    end while (ahb_hreadyout !== 1'b1);
    -> ahb_address_taken;

    // Data phase
    #(SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : noise;
    error_seen = 1'b0;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) error_seen = 1'b1;
      else if (error_seen) fail($sformatf("AHB ERROR response from %03h not held for its second cycle", address));
      if (++waited > AHB_WAIT_LIMIT) fail($sformatf("AHB data phase at %03h held for %0d fabric cycles", address, waited));
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    if (resp !== 1'b0 && resp !== 1'b1) fail($sformatf("AHB response from %03h unknown", address));
    if (resp && !error_seen) fail($sformatf("AHB ERROR response from %03h in one cycle", address));
    if (!resp && error_seen) fail($sformatf("AHB response from %03h turned from ERROR to OKAY", address));
  endtask

  // Two writes to one address, the second address phase offered in the first's
  // data phase, as a pipelined master issues them
  task automatic ahb_write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                                output logic resp_first, output logic resp_second);
    int waited;
    @(posedge fabric_clk);
    #(SKEW);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);

    // First data phase, with the second address phase on the bus
    #(SKEW);
    ahb_hwdata = first;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      if (++waited > AHB_WAIT_LIMIT) fail($sformatf("pipelined write at %03h held for %0d fabric cycles", address, waited));
    end while (ahb_hreadyout !== 1'b1);
    resp_first = ahb_hresp;

    // Second data phase
    #(SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = second;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      if (++waited > AHB_WAIT_LIMIT) fail($sformatf("second pipelined write at %03h held for %0d fabric cycles", address, waited));
    end while (ahb_hreadyout !== 1'b1);
    resp_second = ahb_hresp;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic resp;
    ahb_access(1'b0, address, 32'h0, 3'd2, 1'b0, data, resp);
    if (resp) fail($sformatf("AHB read of %03h got an ERROR response", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic resp;
    ahb_access(1'b1, address, data, 3'd2, 1'b0, unused, resp);
    if (resp) fail($sformatf("AHB write of %03h got an ERROR response", address));
  endtask

  task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic resp;
    ahb_access(1'b1, address, data, 3'd2, 1'b0, unused, resp);
    if (!resp) fail($sformatf("%s: write of %03h got an OKAY response", what, address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic reg_wait(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit, input string what);
    logic [31:0] data;
    int unsigned start;
    start = core_cycle;
    forever begin
      reg_read(address, data);
      if ((data & mask) === (value & mask)) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: register %03h still reads %h after %0d cycles, expected %h under mask %h",
                       what, address, data, limit, value, mask));
      end
    end
  endtask

  function automatic logic [31:0] spare_status(input int column);
    return 32'(column % 8) << 5;
  endfunction

  // Case files and segments

  task automatic open_case(input string name);
    for (int i = 0; i < META_MAX; i++) meta[i] = '0;
    $readmemh({"tests/cases/", name, "_desc.hex"}, desc_mem);
    $readmemh({"tests/cases/", name, "_beats.hex"}, beat_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", name, "_meta.hex"}, meta);
    if (meta[0] == 0 || meta[0] > SEGMENT_MAX) fail($sformatf("no usable case data for %s", name));
  endtask

  function automatic int segment_desc(input int s);
    return s < 0 ? 0 : int'(meta[8 + 4 * s]);
  endfunction

  function automatic int segment_beat(input int s);
    return s < 0 ? 0 : int'(meta[9 + 4 * s]);
  endfunction

  function automatic int segment_expect(input int s);
    return s < 0 ? 0 : int'(meta[10 + 4 * s]);
  endfunction

  function automatic int segment_steps(input int s);
    return int'(meta[11 + 4 * s]);
  endfunction

  function automatic logic [63:0] signature(input int n);
    return {meta[3 + 2 * n], meta[2 + 2 * n]};
  endfunction

  // Starts on a core cycle, so that a replay sees the same cycles
  task automatic release_segment(input int s);
    if (s >= int'(meta[0])) fail($sformatf("segment %0d is not in the case", s));
    core_wait(1);
    desc_end = segment_desc(s);
    beat_end = segment_beat(s);
    expect_end = segment_expect(s);
    segment_origin[s] = core_cycle;
  endtask

  task automatic settle(input int s, input int limit);
    int waited;
    waited = 0;
    while (desc_ptr < desc_end || beat_ptr < beat_end || expect_ptr < expect_end) begin
      core_wait(1);
      if (++waited > limit) begin
        fail($sformatf("segment %0d stuck: descriptors %0d of %0d, beats %0d of %0d, results %0d of %0d",
                       s, desc_ptr, desc_end, beat_ptr, beat_end, expect_ptr, expect_end));
      end
    end
  endtask

  task automatic play(input int s, input int limit);
    release_segment(s);
    settle(s, limit);
  endtask

  task automatic rewind(input int s);
    desc_ptr = segment_desc(s - 1);
    beat_ptr = segment_beat(s - 1);
    expect_ptr = segment_expect(s - 1);
    desc_end = desc_ptr;
    beat_end = beat_ptr;
    expect_end = expect_ptr;
    desc_armed = 1'b0;
    beat_armed = 1'b0;
  endtask

  // Whatever a core reset cut off is dropped
  task automatic abandon();
    desc_ptr = desc_end;
    beat_ptr = beat_end;
    expect_ptr = expect_end;
    desc_armed = 1'b0;
    beat_armed = 1'b0;
  endtask

  // Resets

  task automatic power_on();
    fault_mode = FAULT_ANY;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_wait(32);
    fabric_wait(1);
    fabric_rst_n = 1'b1;
    core_wait(1);
    core_rst_n = 1'b1;
    core_wait(4);
    fault_mode = FAULT_LOW;
    fabric_wait(40);

    reg_check(REG_ID, '1, ID_VALUE, "ID");
    reg_check(REG_CONTROL, 32'h1, 32'h0, "CONTROL after power-on");
    reg_check(REG_STATUS, STATUS_ALL, spare_status(7), "STATUS after power-on");
    reg_check(REG_SIG_LO, '1, 32'h0, "SIG_LO after power-on");
    reg_check(REG_SIG_HI, '1, 32'h0, "SIG_HI after power-on");
    reg_check(REG_TEST_PASS, '1, 32'h0, "TEST_PASS after power-on");
    reg_check(REG_TEST_SKIP, '1, 32'h0, "TEST_SKIP after power-on");
    reg_check(REG_STEP_COUNT, '1, 32'h0, "STEP_COUNT after power-on");
    reg_check(REG_STEP_SPAN, '1, 32'h0, "STEP_SPAN after power-on");
  endtask

  // Called just after a core edge
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    core_wait(1);
    abandon();
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    if (in_ready !== 1'b1 || desc_ready !== 1'b1) begin
      fail($sformatf("first cycle after core reset: in_ready %b, desc_ready %b", in_ready, desc_ready));
    end
    if (out_valid !== 1'b0) fail("first cycle after core reset: out_valid high");
    #(ACT);
    reset_exit = core_cycle;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_wait(1);
    core_reset_begin();
    core_wait(cycles - 1);
    core_reset_end();
  endtask

  // Leaves the program in the cycle after the reset, with an ID read that must be taken there
  task automatic fabric_reset_pulse(input int cycles);
    logic [31:0] data;
    logic resp;
    fabric_wait(1);
    fabric_rst_n = 1'b0;
    fabric_wait(cycles);
    fabric_rst_n = 1'b1;
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, data, resp);
    if (resp || data !== ID_VALUE) fail($sformatf("first AHB read after fabric reset: %h, response %b", data, resp));
  endtask

  // A reset of each domain alone, the second beginning gap_ns after the first
  // ends. The fault record, CONTROL and the signature must all stay.
  task automatic reset_pair(input bit fabric_first, input real gap_ns, input int length);
    string what;
    logic [31:0] status_before;
    logic [31:0] control_before;
    what = $sformatf("%s reset alone %.1f ns after a %s reset alone", fabric_first ? "core" : "fabric", gap_ns,
                     fabric_first ? "fabric" : "core");
    reg_read(REG_STATUS, status_before);
    reg_read(REG_CONTROL, control_before);
    if (fabric_first) begin
      fabric_wait(1);
      fabric_rst_n = 1'b0;
      fabric_wait(length);
      fabric_rst_n = 1'b1;
      #(gap_ns);
      core_rst_n = 1'b0;
      core_wait(length + 1);
      abandon();
      core_reset_end();
    end else begin
      core_wait(1);
      core_reset_begin();
      core_wait(length - 1);
      fork
        core_reset_end();
        begin
          #(gap_ns);
          fabric_rst_n = 1'b0;
          fabric_wait(length);
          fabric_rst_n = 1'b1;
        end
      join
    end
    reg_wait(REG_STATUS, STATUS_ALL, status_before & ~STATUS_CORE_RESET, 200, {"STATUS after a ", what});
    reg_check(REG_CONTROL, '1, control_before, {"CONTROL after a ", what});
  endtask

  task automatic wait_fault(input logic level, input int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > limit) fail($sformatf("safety_fault did not go to %b within %0d cycles", level, limit));
    end while (safety_fault !== level);
  endtask

  // Common steps

  task automatic write_signature(input logic [63:0] value);
    reg_write(REG_SIG_LO, value[31:0]);
    reg_write(REG_SIG_HI, value[63:32]);
  endtask

  task automatic enable_tests(input logic [63:0] value);
    write_signature(value);
    reg_wait(REG_STATUS, STATUS_SIG_VALID, STATUS_SIG_VALID, 200, "SIG_VALID after a signature write");
    reg_write(REG_CONTROL, 32'h1);
    reg_check(REG_CONTROL, 32'h1, 32'h1, "TEST_EN");
  endtask

  task automatic check_steps(input int s, input bit no_gap, input string what);
    logic [31:0] count;
    logic [31:0] span;
    fabric_wait(20);
    reg_read(REG_STEP_COUNT, count);
    reg_read(REG_STEP_SPAN, span);
    if (count != 32'(segment_steps(s))) fail($sformatf("%s: STEP_COUNT %0d, expected %0d", what, count, segment_steps(s)));
    if (no_gap && span != count) fail($sformatf("%s: steps did not issue in every cycle, STEP_SPAN %0d for %0d steps",
                                                what, span, count));
  endtask

  task automatic check_counts(input int passed, input int skipped, input string what);
    fabric_wait(20);
    reg_check(REG_TEST_PASS, '1, 32'(passed), {what, ", TEST_PASS"});
    reg_check(REG_TEST_SKIP, '1, 32'(skipped), {what, ", TEST_SKIP"});
  endtask

  task automatic save_play(input int s);
    for (int i = segment_expect(s - 1); i < segment_expect(s); i++) first_play[i] = out_cycle[i] - segment_origin[s];
  endtask

  task automatic compare_play(input int s, input string what);
    for (int i = segment_expect(s - 1); i < segment_expect(s); i++) begin
      if (out_cycle[i] - segment_origin[s] != first_play[i]) begin
        fail($sformatf("%s: result %0d left in cycle %0d, %0d in the first play", what, i,
                       out_cycle[i] - segment_origin[s], first_play[i]));
      end
    end
  endtask

  // Test slots seen from the AHB side while a play runs. The column is the spare
  // while the test runs, and the verdict comes from TEST_PASS and FAULT once it ends.
  task automatic watch_tests(input int s, input string what);
    logic [31:0] status;
    logic [31:0] passed;
    logic [31:0] passed_before;
    int unsigned seen_at;
    int          column;
    bit          running;
    running = 1'b0;
    column = 0;
    seen_at = 0;
    tests_seen = 0;
    reg_read(REG_TEST_PASS, passed_before);
    while (watching || running) begin
      reg_read(REG_STATUS, status);
      if ((status & STATUS_TEST_RUNNING) != 0) begin
        if (!running) begin
          running = 1'b1;
          column = int'(status[7:5]);
          seen_at = core_cycle - segment_origin[s];
        end
      end else if (running) begin
        running = 1'b0;
        tests_seen++;
        reg_read(REG_TEST_PASS, passed);
        if ((status & STATUS_FAULT) != 0) begin
          $display("workload: %s test %0d on physical column %0d, seen running in cycle %0d: fail, fault record column %0d",
                   what, tests_seen, column, seen_at, int'(status[4:2]));
        end else if (passed == passed_before + 32'(tests_seen)) begin
          $display("workload: %s test %0d on physical column %0d, seen running in cycle %0d: pass, spare column now %0d",
                   what, tests_seen, column, seen_at, int'(status[7:5]));
        end else begin
          fail($sformatf("%s: test %0d on column %0d ended with TEST_PASS %0d and no fault", what, tests_seen, column, passed));
        end
      end
    end
  endtask

  task automatic report_play(input int s, input string what);
    int          first;
    int          last;
    logic [31:0] count;
    logic [31:0] span;
    first = segment_expect(s - 1);
    last = segment_expect(s) - 1;
    fabric_wait(20);
    reg_read(REG_STEP_COUNT, count);
    reg_read(REG_STEP_SPAN, span);
    if (span == 0) fail($sformatf("%s: STEP_SPAN is zero", what));
    $display("workload: %s: %0d result words equal to the model, first in cycle %0d and last in cycle %0d from the origin",
             what, last - first + 1, out_cycle[first] - segment_origin[s], out_cycle[last] - segment_origin[s]);
    $display("workload: %s: %0d steps in %0d cycles, %.3f MACs per cycle", what, count, span,
             56.0 * real'(count) / real'(span));
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] count;
    logic [31:0] span;
    int unsigned low_before;
    int unsigned cycle_before;
    int          same;
    open_case("workload");
    power_on();
    play(0, 2000);
    enable_tests(signature(0));
    $display("workload: expected signature %h", signature(0));
    low_before = fault_low_cycles;
    cycle_before = core_cycle;

    // With test slots
    reg_write(REG_PERF_CLEAR, 32'h1);
    watching = 1'b1;
    fork
      begin
        play(1, 40000);
        watching = 1'b0;
      end
      watch_tests(1, "with slots");
    join
    if (tests_seen != meta[6]) fail($sformatf("%0d tests seen in the layer, expected %0d", tests_seen, meta[6]));
    reg_wait(REG_TEST_PASS, '1, meta[6], 2000, "online tests in the layer");
    reg_check(REG_TEST_SKIP, '1, 32'h0, "no test slot skipped");
    fabric_wait(20);
    reg_read(REG_STEP_COUNT, count);
    reg_read(REG_STEP_SPAN, span);
    if (span == 0) fail("STEP_SPAN is zero");
    $display("FIGURE macs_per_cycle %.3f", 56.0 * real'(count) / real'(span));
    if (count != meta[7]) fail($sformatf("STEP_COUNT %0d, expected %0d", count, meta[7]));
    if (span != count) fail($sformatf("steps did not issue in every cycle, STEP_SPAN %0d for %0d steps", span, count));
    report_play(1, "with slots");
    save_play(1);

    // Without
    reg_write(REG_PERF_CLEAR, 32'h1);
    rewind(1);
    clear_slots = 1'b1;
    watching = 1'b1;
    fork
      begin
        play(1, 40000);
        watching = 1'b0;
      end
      watch_tests(1, "without slots");
    join
    clear_slots = 1'b0;
    if (tests_seen != 0) fail($sformatf("%0d tests seen in the layer without test slots", tests_seen));
    same = 0;
    for (int i = segment_expect(0); i < segment_expect(1); i++) begin
      if (out_cycle[i] - segment_origin[1] == first_play[i]) same++;
    end
    $display("workload: without slots: %0d of %0d result words in the same cycle as with slots",
             same, segment_expect(1) - segment_expect(0));
    compare_play(1, "layer without test slots");
    report_play(1, "without slots");
    check_steps(1, 1'b1, "layer without test slots");
    check_counts(int'(meta[6]), 0, "after the layer without test slots");
    reg_check(REG_STATUS, STATUS_ALL, spare_status(7 + int'(meta[6])) | STATUS_SIG_VALID, "STATUS after the layer");
    $display("workload: safety_fault low in %0d of %0d cycles of both plays", fault_low_cycles - low_before,
             core_cycle - cycle_before);
  endtask

  task automatic run_same_context();
    open_case("same_context");
    power_on();
    play(0, 2000);
    reg_write(REG_PERF_CLEAR, 32'h1);
    play(1, 4000);
    check_steps(1, 1'b1, "ops reusing one context");
    reg_write(REG_PERF_CLEAR, 32'h1);
    play(2, 4000);
    check_steps(2, 1'b0, "short ops into one context");

    // Only the drain spacing holds these steps
    reg_check(REG_STEP_SPAN, '1, meta[7], "short ops into one context, draining steps 8 cycles apart, STEP_SPAN");
  endtask

  task automatic run_map_latency();
    int unsigned latency;
    int unsigned reference;
    int probe;
    open_case("map_latency");
    power_on();
    play(0, 2000);
    enable_tests(signature(0));
    reference = 0;
    for (int n = 0; n < int'(meta[6]); n++) begin
      reg_wait(REG_STATUS, STATUS_SPARE, spare_status(7 + n), 200, "spare column");
      probe = 1 + 2 * n;
      play(probe, 2000);
      latency = out_cycle[segment_expect(probe - 1)] - desc_cycle[segment_desc(probe - 1)];
      if (n == 0) reference = latency;
      else if (latency != reference) begin
        fail($sformatf("spare column %0d: %0d cycles from descriptor to first result, %0d with spare 7",
                       (7 + n) % 8, latency, reference));
      end
      if (n + 1 < int'(meta[6])) begin
        play(probe + 1, 2000);
        reg_wait(REG_TEST_PASS, '1, 32'(n + 1), 2000, "test that moves the spare column");
      end
    end
    $display("map_latency: %0d cycles from descriptor to first result under every map", reference);
    check_counts(int'(meta[6]) - 1, 0, "after every map");
  endtask

  task automatic run_fresh_pairs();
    logic [31:0] count;
    logic [31:0] span;
    open_case("fresh_pairs");
    power_on();
    play(0, 8000);
    fabric_wait(20);
    reg_read(REG_STEP_COUNT, count);
    reg_read(REG_STEP_SPAN, span);
    if (span == 0) fail("STEP_SPAN is zero");
    $display("fresh_pairs: %.3f MACs per cycle", 56.0 * real'(count) / real'(span));
    check_steps(0, 1'b1, "K = 256 with a fresh bank pair per op");
  endtask

  task automatic run_alternating();
    open_case("alternating");
    power_on();
    play(0, 2000);
    reg_write(REG_PERF_CLEAR, 32'h1);
    play(1, 6000);
    check_steps(1, 1'b1, "alternating loads and ops");
  endtask

  task automatic run_backpressure();
    open_case("backpressure");
    power_on();
    out_mode = OUT_RANDOM;
    play(0, 4000);
    release_segment(1);
    out_mode = OUT_LOW;
    core_wait(900);
    out_mode = OUT_RANDOM;
    settle(1, 30000);
    out_mode = OUT_HIGH;
    $display("backpressure: %0d cycles of descriptor stall, %0d cycles of result stall", desc_stalls, out_stalls);
  endtask

  task automatic run_fault();
    logic [63:0] good;
    logic [63:0] wrong;
    open_case("fault");
    power_on();
    play(0, 2000);
    good = signature(0);
    wrong = good ^ 64'h0000_0100_0000_0000;
    enable_tests(good);

    // Two passes move the spare to column 1
    for (int n = 1; n <= 2; n++) begin
      play(n, 2000);
      reg_wait(REG_TEST_PASS, '1, 32'(n), 2000, "passing test");
      reg_wait(REG_STATUS, STATUS_SPARE, spare_status(n - 1), 200, "spare column after a pass");
    end

    // Wrong signature: column 1 fails
    write_signature(wrong);
    reg_wait(REG_STATUS, STATUS_SIG_VALID, STATUS_SIG_VALID, 200, "SIG_VALID");
    fault_mode = FAULT_ANY;
    play(3, 2000);
    wait_fault(1'b1, 3000);
    fault_mode = FAULT_HIGH;
    reg_wait(REG_STATUS, STATUS_FAULT | STATUS_FAULT_COLUMN | STATUS_SPARE, STATUS_FAULT | (32'd1 << 2) | spare_status(1), 200,
             "fault record after a wrong signature");
    check_counts(2, 0, "after the failed test");

    // Slots are skipped while the fault is recorded
    write_signature(good);
    play(4, 2000);
    check_counts(2, 2, "slots with a fault recorded");

    // Core reset alone keeps the record
    core_reset_pulse(24);
    reg_wait(REG_STATUS, STATUS_ALL, STATUS_FAULT | (32'd1 << 2) | spare_status(1) | STATUS_SIG_VALID, 200,
             "STATUS after a core reset with a fault recorded");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a core reset");
    check_counts(0, 0, "after a core reset");
    play(5, 2000);
    check_counts(0, 1, "slot after a core reset with a fault recorded");

    // Fabric reset alone keeps it too
    fabric_reset_pulse(20);
    reg_wait(REG_STATUS, STATUS_ALL, STATUS_FAULT | (32'd1 << 2) | spare_status(1) | STATUS_SIG_VALID, 200,
             "STATUS after a fabric reset with a fault recorded");
    reg_check(REG_SIG_LO, '1, 32'h0, "SIG_LO after a fabric reset");
    reg_check(REG_SIG_HI, '1, 32'h0, "SIG_HI after a fabric reset");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a fabric reset");

    // Two resets alone, the second beginning within a few edges of the end of
    // the first, in both orders. Neither is a power-on.
    for (int n = 0; n <= 10; n++) begin
      reset_pair(1'b1, 0.3 * n, 16 + n % 9);
      reset_pair(1'b0, 0.5 * n, 16 + n % 9);
    end

    // FAULT_CLEAR
    fault_mode = FAULT_ANY;
    reg_write(REG_FAULT_CLEAR, 32'h1);
    wait_fault(1'b0, 200);
    fault_mode = FAULT_LOW;
    reg_wait(REG_STATUS, STATUS_FAULT | STATUS_SPARE, spare_status(1), 200, "STATUS after FAULT_CLEAR");

    // Column 1 passes against the core's copy of the good signature
    play(6, 2000);
    reg_wait(REG_TEST_PASS, '1, 32'h1, 2000, "test after FAULT_CLEAR");
    reg_wait(REG_STATUS, STATUS_SPARE, spare_status(2), 200, "spare column after FAULT_CLEAR and a pass");

    // Column 2 fails, and a core reset follows two cycles after safety_fault rose
    write_signature(wrong);
    reg_wait(REG_STATUS, STATUS_SIG_VALID, STATUS_SIG_VALID, 200, "SIG_VALID");
    fault_mode = FAULT_ANY;
    play(7, 2000);
    wait_fault(1'b1, 3000);
    #(ACT);
    fault_mode = FAULT_HIGH;
    core_reset_begin();
    core_wait(22);
    core_reset_end();
    reg_wait(REG_STATUS, STATUS_CORE_RESET | STATUS_FAULT | STATUS_FAULT_COLUMN | STATUS_SPARE,
             STATUS_FAULT | (32'd2 << 2) | spare_status(2), 200, "fault record after a core reset right behind the fault");
    play(8, 2000);
    fault_mode = FAULT_ANY;
    reg_write(REG_FAULT_CLEAR, 32'h1);
    wait_fault(1'b0, 200);
    fault_mode = FAULT_LOW;
    reg_wait(REG_STATUS, STATUS_FAULT | STATUS_SPARE, spare_status(2), 200, "STATUS after the second FAULT_CLEAR");
  endtask

  task automatic run_core_reset();
    int unsigned start;
    int          answers_okay;
    int          answers_error;
    open_case("core_reset");
    power_on();
    play(0, 2000);
    enable_tests(signature(0));

    // Traffic, a running test and buffered results when the reset comes
    release_segment(1);
    out_mode = OUT_LOW;
    reg_wait(REG_STATUS, STATUS_TEST_RUNNING, STATUS_TEST_RUNNING, 100, "test running before the core reset");
    out_mode = OUT_RANDOM;
    core_wait(60);
    if (expect_ptr >= expect_end) fail("core reset came after the traffic had ended");
    $display("core_reset: reset came after %0d of %0d results and %0d of %0d descriptors",
             expect_ptr - segment_expect(0), expect_end - segment_expect(0),
             desc_ptr - segment_desc(0), desc_end - segment_desc(0));
    start = core_cycle;
    core_reset_begin();
    release_segment(2);
    out_mode = OUT_HIGH;

    // AHB while the core is in reset
    fabric_wait(8);
    reg_wait(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 60, "CORE_RESET during a core reset");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL read during a core reset");
    reg_write_refused(REG_CONTROL, 32'h0, "core reset");
    reg_write(REG_SIG_LO, 32'hDEAD_0001);
    reg_write_refused(REG_SIG_HI, 32'hDEAD_0002, "core reset");
    reg_write_refused(REG_PERF_CLEAR, 32'h1, "core reset");
    reg_check(REG_STATUS, STATUS_CORE_RESET | STATUS_SIG_VALID, STATUS_CORE_RESET | STATUS_SIG_VALID, "STATUS during a core reset");
    core_wait(4);
    if (core_cycle - start < 16) fail("core reset shorter than 16 cycles");
    core_reset_end();
    if (desc_cycle[segment_desc(1)] != reset_exit || beat_cycle[segment_beat(1)] != reset_exit) begin
      fail("descriptor or beat offered in the first cycle after core reset not taken there");
    end

    // Afterwards: map back at 7, CONTROL and signature kept, the slot's test passes
    reg_wait(REG_STATUS, STATUS_CORE_RESET | STATUS_SPARE | STATUS_SIG_VALID | STATUS_FAULT, spare_status(7) | STATUS_SIG_VALID, 100,
             "STATUS after a core reset");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a refused write");
    reg_check(REG_SIG_LO, '1, 32'hDEAD_0001, "SIG_LO written during a core reset");
    settle(2, 4000);
    reg_wait(REG_TEST_PASS, '1, 32'h1, 2000, "test after a core reset");
    check_counts(1, 0, "after a core reset");

    // A write whose request reaches the core in reset. The reset outlasts the longest
    // answer time of a core-side write, so the request cannot wait for its end.
    fork
      reg_write_refused(REG_CONTROL, 32'h0, "write reaching the core in reset");
      begin
        @(ahb_address_taken);
        core_wait(1);
        core_reset_begin();
        core_wait(63);
        core_reset_end();
      end
    join
    reg_wait(REG_STATUS, STATUS_CORE_RESET | STATUS_SPARE | STATUS_SIG_VALID, spare_status(7) | STATUS_SIG_VALID, 100,
             "STATUS after the second core reset");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a write cut by a core reset");
    play(3, 4000);
    reg_wait(REG_TEST_PASS, '1, 32'h1, 2000, "test after the second core reset");
    check_counts(1, 0, "after the second core reset");

    // Writes racing a core reset: each gets one answer, and OKAY means it took effect
    answers_okay = 0;
    answers_error = 0;
    for (int delay = 1; delay <= 24; delay++) begin
      logic [31:0] control_old;
      logic [31:0] control_new;
      logic [31:0] unused;
      logic        resp;
      reg_read(REG_CONTROL, control_old);
      fork
        ahb_access(1'b1, REG_CONTROL, {31'b0, !control_old[0]}, 3'd2, 1'b0, unused, resp);
        begin
          @(ahb_address_taken);
          core_wait(delay);
          core_reset_begin();
          core_wait(15);
          core_reset_end();
        end
      join
      fabric_wait(20);
      reg_read(REG_CONTROL, control_new);
      if (!resp && control_new[0] == control_old[0]) fail($sformatf("write %0d core cycles ahead of a core reset got OKAY but no effect", delay));
      if (resp && control_new[0] != control_old[0]) fail($sformatf("write %0d core cycles ahead of a core reset got ERROR but took effect", delay));
      if (resp)
        answers_error++;
      else
        answers_okay++;
    end
    if (answers_okay == 0 || answers_error == 0) fail("writes racing a core reset did not meet both outcomes");
    $display("core_reset: writes racing a core reset answered OKAY %0d times and ERROR %0d times", answers_okay, answers_error);

    // The same race in steps of 0.2 ns, so that the reset also lands in the
    // cycle in which the core takes the request
    answers_okay = 0;
    answers_error = 0;
    for (int step = 0; step <= 40; step++) begin
      logic [31:0] control_old;
      logic [31:0] control_new;
      logic [31:0] unused;
      logic        resp;
      reg_read(REG_CONTROL, control_old);
      fork
        ahb_access(1'b1, REG_CONTROL, {31'b0, !control_old[0]}, 3'd2, 1'b0, unused, resp);
        begin
          @(ahb_address_taken);
          #(2.0 + 0.2 * step);
          core_rst_n = 1'b0;
          core_wait(17);
          abandon();
          core_reset_end();
        end
      join
      fabric_wait(20);
      reg_read(REG_CONTROL, control_new);
      if (!resp && control_new[0] == control_old[0]) fail($sformatf("write %.1f ns ahead of a core reset got OKAY but no effect", 2.0 + 0.2 * step));
      if (resp && control_new[0] != control_old[0]) fail($sformatf("write %.1f ns ahead of a core reset got ERROR but took effect", 2.0 + 0.2 * step));
      if (resp)
        answers_error++;
      else
        answers_okay++;
    end
    $display("core_reset: writes racing a core reset in 0.2 ns steps answered OKAY %0d times and ERROR %0d times",
             answers_okay, answers_error);

    // Writes whose address phase comes 0 to 2.8 ns after the core edge that
    // first samples the reset high. Each request reaches the core out of reset.
    for (int n = 0; n < 27; n++) begin
      logic [31:0] control_old;
      logic [31:0] control_new;
      logic [31:0] unused;
      logic        resp;
      realtime     address_at;
      realtime     high_at;
      realtime     taken_at;
      real         period;
      period = 2.0 * core_half;
      reg_read(REG_CONTROL, control_old);
      core_wait(1);
      core_reset_begin();
      core_wait(15 + n % 8);
      fork
        begin
          @(posedge fabric_clk);
          ahb_access(1'b1, REG_CONTROL, {31'b0, !control_old[0]}, 3'd2, 1'b0, unused, resp);
        end
        begin
          @(posedge fabric_clk);
          address_at = $realtime + 5.0;
          high_at = last_core_edge + period * ($ceil((address_at - last_core_edge) / period) - 1 - n % 3);
          #(high_at - period + ACT - $realtime);
          core_rst_n = 1'b1;
          @(ahb_address_taken);
          taken_at = $realtime;
        end
      join
      if (taken_at - address_at > 0.01 || address_at - taken_at > 0.01 || high_at >= address_at) begin
        fail($sformatf("bench: address phase at %.3f ns, planned %.3f ns after the reset ended at %.3f ns",
                       taken_at, address_at, high_at));
      end
      fabric_wait(20);
      reg_read(REG_CONTROL, control_new);
      if (resp) fail($sformatf("write with its address phase %.2f ns after a core reset got ERROR", address_at - high_at));
      if (control_new[0] == control_old[0]) begin
        fail($sformatf("write with its address phase %.2f ns after a core reset got OKAY but no effect", address_at - high_at));
      end
    end

    // Pipelined core-side writes, the second decoded while the answer to the
    // first is still up: refused in a core reset, and taken out of it, where
    // the second value written must stay. The pairs start at different
    // phases of the two clocks.
    core_wait(1);
    core_reset_begin();
    for (int n = 0; n < 4; n++) begin
      logic resp_first;
      logic resp_second;
      fabric_wait(n);
      ahb_write_pair(REG_CONTROL, 32'h0, 32'h0, resp_first, resp_second);
      if (!resp_first || !resp_second) fail("pipelined writes in a core reset got an OKAY response");
    end
    core_reset_end();
    for (int n = 0; n < 8; n++) begin
      logic resp_first;
      logic resp_second;
      fabric_wait(n);
      ahb_write_pair(REG_CONTROL, 32'(n % 2), 32'((n + 1) % 2), resp_first, resp_second);
      if (resp_first || resp_second) fail("pipelined writes out of reset got an ERROR response");
      fabric_wait(20);
      reg_check(REG_CONTROL, 32'h1, 32'((n + 1) % 2), "CONTROL after pipelined writes");
    end
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic resp;
    open_case("fabric_reset");
    power_on();
    play(0, 2000);
    enable_tests(signature(0));

    // Sizes, alignment, unmapped and read-only addresses
    ahb_access(1'b0, REG_ID, 32'h0, 3'd1, 1'b0, data, resp);
    if (!resp) fail("halfword read got an OKAY response");
    ahb_access(1'b0, REG_ID + 12'h2, 32'h0, 3'd2, 1'b0, data, resp);
    if (!resp) fail("misaligned read got an OKAY response");
    ahb_access(1'b1, REG_CONTROL, 32'h0, 3'd0, 1'b0, data, resp);
    if (!resp) fail("byte write got an OKAY response");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a refused byte write");
    reg_write(REG_UNMAPPED, 32'hFFFF_FFFF);
    reg_check(REG_UNMAPPED, '1, 32'h0, "unmapped address");
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(REG_TEST_SKIP, 32'h55);
    reg_check(REG_TEST_SKIP, '1, 32'h0, "TEST_SKIP after a write");

    // First play undisturbed
    play(1, 8000);
    reg_wait(REG_TEST_PASS, '1, meta[6], 2000, "tests in the first play");
    save_play(1);

    // Second play with a fabric reset in the middle
    rewind(1);
    release_segment(1);
    fork
      settle(1, 8000);
      begin
        core_wait(900);
        fabric_reset_pulse(20);
        reg_check(REG_SIG_LO, '1, 32'h0, "SIG_LO after a fabric reset");
        reg_check(REG_SIG_HI, '1, 32'h0, "SIG_HI after a fabric reset");
        reg_wait(REG_STATUS, STATUS_SIG_VALID | STATUS_FAULT | STATUS_CORE_RESET, STATUS_SIG_VALID, 200,
                 "SIG_VALID kept through a fabric reset");
        reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a fabric reset");
      end
    join
    compare_play(1, "layer with a fabric reset");
    reg_wait(REG_TEST_PASS, '1, 2 * meta[6], 2000, "tests after a fabric reset");
    check_counts(2 * int'(meta[6]), 0, "after the second play");
  endtask

  task automatic run_pattern_order();
    open_case("pattern_order");
    power_on();
    play(0, 2000);
    enable_tests(signature(0));

    // A pattern load just ahead of a slot
    play(1, 2000);
    reg_wait(REG_STATUS, STATUS_PATTERN_LOAD | STATUS_SIG_VALID | STATUS_TEST_RUNNING, 32'h0, 400, "pattern load finished");
    check_counts(0, 1, "slot behind a pattern load");

    // A pattern load behind the test the slot starts
    write_signature(signature(1));
    reg_wait(REG_STATUS, STATUS_SIG_VALID, STATUS_SIG_VALID, 200, "SIG_VALID for the second pattern set");
    release_segment(2);
    reg_wait(REG_STATUS, STATUS_TEST_RUNNING | STATUS_PATTERN_LOAD, STATUS_TEST_RUNNING | STATUS_PATTERN_LOAD, 150,
             "pattern load waiting behind a running test");
    settle(2, 4000);
    reg_wait(REG_TEST_PASS, '1, 32'h1, 2000, "test with a pattern load behind it");
    reg_wait(REG_STATUS, STATUS_PATTERN_LOAD | STATUS_SIG_VALID | STATUS_TEST_RUNNING, 32'h0, 400,
             "SIG_VALID cleared by the pattern load");

    play(3, 2000);
    check_counts(1, 2, "slot after a pattern load cleared SIG_VALID");

    // A signature written while a pattern load waits for its beats
    play(4, 2000);
    reg_wait(REG_STATUS, STATUS_PATTERN_LOAD, STATUS_PATTERN_LOAD, 200, "pattern load waiting for beats");
    write_signature(signature(1));
    fabric_wait(20);
    reg_check(REG_STATUS, STATUS_SIG_VALID | STATUS_PATTERN_LOAD, STATUS_PATTERN_LOAD, "signature written during a pattern load");
    play(5, 2000);
    reg_wait(REG_STATUS, STATUS_PATTERN_LOAD | STATUS_SIG_VALID, 32'h0, 400, "pattern load done, signature still invalid");
    play(6, 2000);
    check_counts(1, 3, "slot after a dropped signature");

    // Written again
    write_signature(signature(1));
    reg_wait(REG_STATUS, STATUS_SIG_VALID, STATUS_SIG_VALID, 200, "SIG_VALID after the pattern load");
    play(7, 2000);
    reg_wait(REG_TEST_PASS, '1, 32'h2, 2000, "test after a new signature");
    check_counts(2, 3, "after a new signature");

    // A pattern load held behind a test-slot op, which waits for a K = 256 op.
    // Software sees it as waiting from the cycle its descriptor is taken and
    // writes the new signature once it has finished. The slot's test still
    // compares the old set with the old signature.
    release_segment(8);
    while (desc_ptr < segment_desc(7) + 4) core_wait(1);
    fabric_wait(16);
    reg_check(REG_STATUS, STATUS_PATTERN_LOAD | STATUS_TEST_RUNNING, STATUS_PATTERN_LOAD,
              "pattern load held behind a test-slot op");
    reg_wait(REG_STATUS, STATUS_PATTERN_LOAD, 32'h0, 3000, "held pattern load finished");
    write_signature(signature(0));
    reg_wait(REG_STATUS, STATUS_SIG_VALID, STATUS_SIG_VALID, 200, "SIG_VALID after the held pattern load");
    settle(8, 4000);
    reg_wait(REG_TEST_PASS, '1, 32'h3, 2000, "test of the old set ahead of a held pattern load");
    play(9, 2000);
    reg_wait(REG_TEST_PASS, '1, 32'h4, 2000, "test of the new set");
    check_counts(4, 3, "end of the pattern order run");
  endtask

  task automatic run_column_guard();
    int unsigned waited;
    open_case("column_guard");

    // The last pattern word must compact. Its flags stay on the tile pins after the test, so
    // a tile that took them without test_sel would keep folding until its signature is read.
    if (desc_mem[0][63:0] !== {46'h0, 2'd2, 8'd255, 8'd0} || beat_mem[255][77] !== 1'b1) begin
      fail("column_guard case: the pattern set at address 0 does not compact in its last word");
    end

    power_on();
    play(0, 2000);
    enable_tests(signature(0));

    // Context 2 stays live under tag 7 while column 7 passes
    play(1, 4000);
    reg_wait(REG_TEST_PASS, '1, 32'h1, 2000, "test on column 7");
    reg_wait(REG_STATUS, STATUS_SPARE, spare_status(0), 200, "spare column 0");

    // The slot op right behind the last op of context 2 finds column 0 busy
    play(2, 2000);
    check_counts(1, 1, "slot op behind an op that still uses column 0");

    // An op without the first flag on context 6, which is not live, restarts it
    // under the current map and runs beside the test on column 0
    play(3, 4000);
    reg_wait(REG_TEST_PASS, '1, 32'h2, 2000, "test on column 0");
    waited = out_cycle[meta[7]] - desc_cycle[meta[6]];
    if (waited >= 256) fail($sformatf("op restarting a context waited %0d cycles for the test", waited));
    check_counts(2, 1, "after the test on column 0");
    reg_check(REG_STATUS, STATUS_SPARE, spare_status(1), "spare column 1");

    // The same again under every later map
    for (int column = 1; column < 7; column++) begin
      rewind(3);
      play(3, 4000);
      reg_wait(REG_TEST_PASS, '1, 32'(column + 2), 2000, $sformatf("test on column %0d", column));
      waited = out_cycle[meta[7]] - desc_cycle[meta[6]];
      if (waited >= 256) fail($sformatf("op restarting a context beside the test on column %0d waited %0d cycles",
                                        column, waited));
    end
    check_counts(8, 1, "end of the column guard run");
    reg_check(REG_STATUS, STATUS_SPARE, spare_status(7), "spare column 7 after every column passed");
  endtask

  task automatic run_preload();
    open_case("preload");
    power_on();
    play(0, 2000);
    reg_write(REG_PERF_CLEAR, 32'h1);
    play(1, 4000);
    check_steps(1, 1'b0, "preload run");
  endtask

  // Main

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    out_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    core_rst_seen = 1'b0;
    core_rst_prev = 1'b0;
    fabric_rst_seen = 1'b0;
    fabric_rst_prev = 1'b0;
    desc_ptr = 0;
    desc_end = 0;
    desc_wait = 0;
    desc_armed = 1'b0;
    beat_ptr = 0;
    beat_end = 0;
    beat_wait = 0;
    beat_armed = 1'b0;
    expect_ptr = 0;
    expect_end = 0;
    clear_slots = 1'b0;
    out_mode = OUT_HIGH;
    out_burst = 0;
    out_next = 1'b1;
    fault_mode = FAULT_ANY;
    hold_pending = 1'b0;
    hold_data = '0;
    noise = 32'h1F2E_3D4C;
    desc_stalls = 0;
    out_stalls = 0;
    fault_low_cycles = 0;
    watching = 1'b0;
    tests_seen = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end

    case (test_name)
      "workload":      run_workload();
      "same_context":  run_same_context();
      "map_latency":   run_map_latency();
      "fresh_pairs":   run_fresh_pairs();
      "alternating":   run_alternating();
      "fault":         run_fault();
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      "backpressure":  run_backpressure();
      "pattern_order": run_pattern_order();
      "column_guard":  run_column_guard();
      "preload":       run_preload();
      default:         fail({"unknown test ", test_name});
    endcase

    // Nothing more may come out
    core_wait(200);
    if (expect_ptr != expect_end) fail("results outstanding at the end of the run");
    $display("%s: %0d results checked in %0d cycles", test_name, expect_end, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
