// Core-side registers: CONTROL, expected signature, fault record and counters.
// Writes arrive from the AHB side by a four-phase request, with the value held
// stable by the sender, and the core answers each with accept or reject. Status
// goes back as a snapshot that is retaken as soon as the AHB side has copied the
// previous one. CONTROL, the signature and the fault record clear only when
// both resets have been low together (power-on).
module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fabric_alive,

  // writes from the AHB side
  input  logic        write_request,
  input  logic [1:0]  write_kind,
  input  logic [63:0] write_value,
  output logic        write_ack,
  output logic        write_reject,
  output logic        power_on_flag,

  // status snapshot to the AHB side
  input  logic        status_ack,
  output logic        status_toggle,
  output logic        status_test_enable,
  output logic        status_fault,
  output logic [2:0]  status_fault_column,
  output logic [2:0]  status_map,
  output logic        status_sig_valid,
  output logic        status_test_running,
  output logic        status_pattern_load,
  output logic [31:0] status_test_pass,
  output logic [31:0] status_test_skip,
  output logic [31:0] status_step_count,
  output logic [31:0] status_step_span,

  // events
  input  logic        test_pass,
  input  logic        test_fail,
  input  logic        test_skip,
  input  logic [2:0]  test_column,
  input  logic        step_issue,
  input  logic        pattern_dispatch,
  input  logic        pattern_waiting,
  input  logic        test_running,
  input  logic [2:0]  map,

  output logic        test_enable,
  output logic        sig_valid,
  output logic [63:0] expected,
  output logic        fault,
  output logic [2:0]  fault_column,
  output logic        safety_fault
);

  // Write kinds, encoded as in ahb_regs
  localparam logic [1:0] WriteControl    = 2'd0;
  localparam logic [1:0] WriteFaultClear = 2'd1;
  localparam logic [1:0] WriteSignature  = 2'd2;
  localparam logic [1:0] WritePerfClear  = 2'd3;

  // Crossings
  logic fabric_alive_sync;
  logic request_sync;
  logic status_ack_sync;
  logic power_on;

  cdc_sync u_fabric_alive_sync (
    .clk      (clk),
    .data_in  (fabric_alive),
    .data_out (fabric_alive_sync)
  );

  cdc_sync u_request_sync (
    .clk      (clk),
    .data_in  (write_request),
    .data_out (request_sync)
  );

  cdc_sync u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  // Power-on. The synchronized fabric reset trails the pin by up to one fabric
  // and three core cycles, so a core reset that begins just after a fabric
  // reset alone looks like an overlap for up to six cycles. A real power-on
  // overlap of 16 core cycles shows here as ten or more, so eight decide it.
  logic       both_low;
  logic [6:0] overlap;

  assign both_low = !rst_n && !fabric_alive_sync;
  assign power_on = both_low && &overlap;

  always_ff @(posedge clk) begin
    overlap <= {overlap[5:0], both_low};
  end

  // The fabric side clears its mirrors on this flag. It stays up for eight
  // cycles after the core leaves reset, so that the fabric's synchronizer sees
  // it after the shortest power-on too.
  logic [2:0] power_on_hold;

  always_ff @(posedge clk) begin
    if (power_on) begin
      power_on_flag <= 1'b1;
      power_on_hold <= '0;
    end else if (power_on_flag && rst_n) begin
      power_on_hold <= power_on_hold + 3'd1;
      if (power_on_hold == 3'd7)
        power_on_flag <= 1'b0;
    end
  end

  // Write receiver. Each request gets one answer, held until the request
  // falls: accept with the write done, or reject without it while the core is
  // in reset. Both answers survive a core reset, so a write accepted just
  // before the reset still completes with OKAY.
  logic answered;
  logic commit;

  assign answered = write_ack || write_reject;
  assign commit   = rst_n && request_sync && !answered;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      write_ack    <= 1'b0;
      write_reject <= 1'b0;
    end else if (!answered) begin
      write_ack    <= rst_n;
      write_reject <= !rst_n;
    end
  end

  // Pattern dispatch, registered because the sequencer is far from here. The
  // pattern load has counted as waiting since its descriptor was taken, so no
  // signature can be taken in the same cycle.
  logic pattern_dispatched;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pattern_dispatched <= 1'b0;
    else
      pattern_dispatched <= pattern_dispatch;
  end

  // Registers kept through a core reset alone
  always_ff @(posedge clk) begin
    if (power_on) begin
      test_enable  <= 1'b0;
      sig_valid    <= 1'b0;
      expected     <= '0;
      fault        <= 1'b0;
      fault_column <= '0;
      safety_fault <= 1'b0;
    end else begin
      if (commit && write_kind == WriteControl)
        test_enable <= write_value[0];

      // A pattern load dispatched in the same cycle wins over a new signature.
      if (pattern_dispatched) begin
        sig_valid <= 1'b0;
      end else if (commit && write_kind == WriteSignature && !pattern_waiting) begin
        sig_valid <= 1'b1;
        expected  <= write_value;
      end

      if (test_fail) begin
        fault        <= 1'b1;
        fault_column <= test_column;
      end else if (commit && write_kind == WriteFaultClear && write_value[0]) begin
        fault        <= 1'b0;
        fault_column <= '0;
      end

      safety_fault <= fault;
    end
  end

  // Test counters
  logic [31:0] test_pass_count;
  logic [31:0] test_skip_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_pass_count <= '0;
      test_skip_count <= '0;
    end else begin
      if (test_pass)
        test_pass_count <= test_pass_count + 32'd1;
      if (test_skip)
        test_skip_count <= test_skip_count + 32'd1;
    end
  end

  // Step count and span. The span counts cycles from the first counted step
  // to the latest one, both included.
  logic        perf_clear;
  logic        span_started;
  logic [31:0] span_clock;
  logic [31:0] step_count;
  logic [31:0] step_span;

  assign perf_clear = commit && write_kind == WritePerfClear && write_value[0];

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      span_started <= 1'b0;
      span_clock   <= '0;
      step_count   <= '0;
      step_span    <= '0;
    end else begin
      if (step_issue) begin
        step_count   <= step_count + 32'd1;
        step_span    <= span_started ? span_clock + 32'd1 : 32'd1;
        span_started <= 1'b1;
      end
      if (step_issue || span_started)
        span_clock <= span_started ? span_clock + 32'd1 : 32'd1;
    end
  end

  // Status snapshot, retaken once the AHB side has copied the last one
  logic take;
  logic snapshot_clk;

  assign take = rst_n && status_ack_sync == status_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_toggle <= 1'b0;
    else if (take)
      status_toggle <= !status_toggle;
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_test_enable  <= test_enable;
    status_fault        <= fault;
    status_fault_column <= fault_column;
    status_map          <= map;
    status_sig_valid    <= sig_valid;
    status_test_running <= test_running;
    status_pattern_load <= pattern_waiting;
    status_test_pass    <= test_pass_count;
    status_test_skip    <= test_skip_count;
    status_step_count   <= step_count;
    status_step_span    <= step_span;
  end

endmodule
