// Online test sequencer with the pattern store.
// A test-slot op starts the test at its first step when the isolated column is
// free. The sequencer then reads pattern words 0 to 255, one per cycle, sends
// each to the column under test as a test vector, reads the column's signature
// byte by byte once the last fold is done, and compares it with the expected
// signature to pass the column or record a fault.
module test_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // start conditions
  input  logic            step_slot,
  input  logic            test_enable,
  input  logic            sig_valid,
  input  logic            fault,
  input  logic            pattern_pending,
  input  logic            column_free,
  input  logic [2:0]      map,
  input  logic [63:0]     expected,

  output logic            test_running,
  output logic            pattern_busy,
  output logic [2:0]      test_column,
  output logic            test_pass,
  output logic            test_fail,
  output logic            test_skip,

  // pattern loads
  input  logic            write_next,
  input  logic [1:0]      write_target,
  input  logic [7:0]      write_addr,
  input  logic [127:0]    write_data,

  // tile pins
  output logic [7:0]      test_sel,
  output logic            tv_valid,
  output logic            tv_first,
  output logic            tv_compact,
  output logic            tv_drain,
  output logic [2:0]      tv_ctx,
  output logic [63:0]     tv_act,
  output logic [7:0]      tv_wgt,
  output logic [2:0]      sig_sel,
  input  logic [7:0][7:0] sig_byte
);

  localparam logic [1:0] TargetPattern = 2'd2;

  // Test cycles counted from the first pattern read. The last vector's drain
  // fold lands in cycle 263, and the signature reads leave a few cycles of
  // margin after it. The 64-bit match is registered in the cycle after the
  // last shift and used in the next, because the compare and the pass
  // counter behind it did not fit in one cycle.
  localparam logic [8:0] LastRead      = 9'd255;
  localparam logic [8:0] SigSelFirst   = 9'd266;
  localparam logic [8:0] SigSelLast    = 9'd273;
  localparam logic [8:0] SigShiftFirst = 9'd271;
  localparam logic [8:0] SigShiftLast  = 9'd278;
  localparam logic [8:0] CompareCycle  = 9'd280;

  logic        test_start;
  logic [8:0]  test_cycle;
  logic [63:0] signature;
  logic        compare;
  logic        signature_match;

  assign test_start   = step_slot
                        && test_enable
                        && sig_valid
                        && !fault
                        && !test_running
                        && !pattern_pending
                        && column_free;
  assign test_skip    = step_slot && !test_start;
  assign pattern_busy = test_running && test_cycle < LastRead;
  assign compare      = test_running && test_cycle == CompareCycle;
  assign test_pass    = compare && signature_match;
  assign test_fail    = compare && !signature_match;

  always_ff @(posedge clk) begin
    signature_match <= signature == expected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_running <= 1'b0;
      test_column  <= '0;
      test_cycle   <= '0;
    end else if (test_start) begin
      test_running <= 1'b1;
      test_column  <= map;
      test_cycle   <= '0;
    end else if (test_running) begin
      if (compare)
        test_running <= 1'b0;
      test_cycle <= test_cycle + 9'd1;
    end
  end

  // Pattern store port
  logic       pattern_write;
  logic       pattern_read;
  logic [7:0] pattern_read_addr;
  logic       pattern_ce;
  logic       pattern_we;
  logic [7:0] pattern_addr;

  assign pattern_write     = write_next && write_target == TargetPattern;
  assign pattern_read      = test_start || (test_running && test_cycle < LastRead);
  assign pattern_read_addr = test_start ? 8'd0 : test_cycle[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_ce <= 1'b0;
      pattern_we <= 1'b0;
    end else begin
      pattern_ce <= pattern_write || pattern_read;
      pattern_we <= pattern_write;
    end
  end

  always_ff @(posedge clk) begin
    pattern_addr <= pattern_write ? write_addr : pattern_read_addr;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] pattern_rdata;
  // verilator lint_on UNUSEDSIGNAL

  sram_256x128 u_pattern (
    .clk   (clk),
    .ce    (pattern_ce),
    .we    (pattern_we),
    .addr  (pattern_addr),
    .wdata (write_data),
    .rdata (pattern_rdata)
  );

  // Vector capture (E1) and broadcast registers (E2). Bits 127:79 of a pattern
  // word are not used.
  logic        read_pending;
  logic        read_out_valid;
  logic        capture_valid;
  logic        capture_clk;
  logic        broadcast_clk;
  logic [78:0] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      read_out_valid <= 1'b0;
      capture_valid  <= 1'b0;
    end else begin
      read_pending   <= pattern_read;
      read_out_valid <= read_pending;
      capture_valid  <= read_out_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_out_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= pattern_rdata[78:0];
  end

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    tv_act     <= capture[63:0];
    tv_wgt     <= capture[71:64];
    tv_ctx     <= capture[74:72];
    tv_valid   <= capture[75];
    tv_first   <= capture[76];
    tv_compact <= capture[77];
    tv_drain   <= capture[78];
  end

  // test_sel while a vector is at the tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_sel <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        test_sel[p] <= capture_valid && test_column == 3'(p);
      end
    end
  end

  // Signature read, two cycles from sig_sel to sig_byte
  // The tested column is copied a cycle late for the signature select, so that
  // the south band's byte mux gets a register of its own near it. The mux
  // picks a byte in each half first and registers it there, because one
  // select across all eight tiles spans the die and missed by 60 ps.
  logic [2:0] sig_column;
  logic [7:0] sig_byte_west;
  logic [7:0] sig_byte_east;
  logic [7:0] sig_byte_column;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sig_column <= '0;
    else
      sig_column <= test_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_sel <= '0;
    end else if (test_running && test_cycle >= SigSelFirst && test_cycle <= SigSelLast) begin
      sig_sel <= 3'(test_cycle - SigSelFirst);
    end
  end

  always_ff @(posedge clk) begin
    sig_byte_west   <= sig_byte[{1'b0, sig_column[1:0]}];
    sig_byte_east   <= sig_byte[{1'b1, sig_column[1:0]}];
    sig_byte_column <= sig_column[2] ? sig_byte_east : sig_byte_west;
    if (test_running && test_cycle >= SigShiftFirst && test_cycle <= SigShiftLast)
      signature <= {sig_byte_column, signature[63:8]};
  end

  // Checks, from the first reset on, because flip-flops can power up with
  // any value
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (rst_n && checks_on) begin
      assert (!(pattern_write && pattern_read));
    end
  end

endmodule
