// One physical column of the MAC array, hardened once and placed eight times. Every input is
// registered next to its pin, and the test wrapper between that register and the eight lanes
// picks the step fields or, for the column under test, the test vector. Lane i takes activation
// byte i and drives drain_data[32i+31:32i] from its drain register.
module mac_tile #(
  parameter int CONTEXTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         step_valid,
  input  logic [2:0]   step_ctx,
  input  logic         step_first,
  input  logic         step_drain,
  input  logic [63:0]  step_act,
  input  logic [7:0]   step_wgt,
  input  logic [31:0]  step_pre,
  input  logic         test_sel,
  input  logic         tv_valid,
  input  logic         tv_first,
  input  logic         tv_compact,
  input  logic         tv_drain,
  input  logic [2:0]   tv_ctx,
  input  logic [63:0]  tv_act,
  input  logic [7:0]   tv_wgt,
  input  logic [2:0]   sig_sel,
  output logic [7:0]   sig_byte,
  output logic [255:0] drain_data,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  // Scan chains are stitched during layout.
  assign scan_out = '0;

  // Reset retiming
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Input register
  logic        step_valid_q;
  logic [2:0]  step_ctx_q;
  logic        step_first_q;
  logic        step_drain_q;
  logic [63:0] step_act_q;
  logic [7:0]  step_wgt_q;
  logic [31:0] step_pre_q;
  logic        test_sel_q;
  logic        tv_valid_q;
  logic        tv_first_q;
  logic        tv_compact_q;
  logic        tv_drain_q;
  logic [2:0]  tv_ctx_q;
  logic [63:0] tv_act_q;
  logic [7:0]  tv_wgt_q;
  logic [2:0]  sig_sel_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step_valid_q <= 1'b0;
      step_ctx_q   <= '0;
      step_first_q <= 1'b0;
      step_drain_q <= 1'b0;
      test_sel_q   <= 1'b0;
      tv_valid_q   <= 1'b0;
      tv_first_q   <= 1'b0;
      tv_compact_q <= 1'b0;
      tv_drain_q   <= 1'b0;
      tv_ctx_q     <= '0;
      sig_sel_q    <= '0;
    end else begin
      step_valid_q <= step_valid;
      step_ctx_q   <= step_ctx;
      step_first_q <= step_first;
      step_drain_q <= step_drain;
      test_sel_q   <= test_sel;
      tv_valid_q   <= tv_valid;
      tv_first_q   <= tv_first;
      tv_compact_q <= tv_compact;
      tv_drain_q   <= tv_drain;
      tv_ctx_q     <= tv_ctx;
      sig_sel_q    <= sig_sel;
    end
  end

  always_ff @(posedge core_clk) begin
    step_act_q <= step_act;
    step_wgt_q <= step_wgt;
    step_pre_q <= step_pre;
    tv_act_q   <= tv_act;
    tv_wgt_q   <= tv_wgt;
  end

  // A column under test is isolated, so a functional step arriving here would
  // be lost. The check starts at the first reset, because flip-flops can power
  // up with any value.
  logic checks_on;
  initial checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
    if (reset_n && checks_on) begin
      assert (!(test_sel_q && step_valid_q));
    end
  end

  // Test wrapper
  logic         lane_valid;
  logic [2:0]   lane_ctx;
  logic         lane_first;
  logic         lane_drain;
  logic         lane_compact;
  logic [63:0]  lane_act;
  logic [7:0]   lane_wgt;
  logic [31:0]  lane_pre;
  logic [255:0] compact_data;

  test_wrapper u_test_wrapper (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_sel     (test_sel_q),
    .step_valid   (step_valid_q),
    .step_ctx     (step_ctx_q),
    .step_first   (step_first_q),
    .step_drain   (step_drain_q),
    .step_act     (step_act_q),
    .step_wgt     (step_wgt_q),
    .step_pre     (step_pre_q),
    .tv_valid     (tv_valid_q),
    .tv_first     (tv_first_q),
    .tv_compact   (tv_compact_q),
    .tv_drain     (tv_drain_q),
    .tv_ctx       (tv_ctx_q),
    .tv_act       (tv_act_q),
    .tv_wgt       (tv_wgt_q),
    .sig_sel      (sig_sel_q),
    .lane_valid   (lane_valid),
    .lane_ctx     (lane_ctx),
    .lane_first   (lane_first),
    .lane_drain   (lane_drain),
    .lane_compact (lane_compact),
    .lane_act     (lane_act),
    .lane_wgt     (lane_wgt),
    .lane_pre     (lane_pre),
    .compact_data (compact_data),
    .drain_data   (drain_data),
    .sig_byte     (sig_byte)
  );

  // Lanes
  for (genvar i = 0; i < 8; i++) begin : gen_lane
    mac_lane #(
      .CONTEXTS (CONTEXTS)
    ) u_lane (
      .clk          (core_clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .step_valid   (lane_valid),
      .step_ctx     (lane_ctx),
      .step_first   (lane_first),
      .step_drain   (lane_drain),
      .step_compact (lane_compact),
      .step_act     (lane_act[8 * i +: 8]),
      .step_wgt     (lane_wgt),
      .step_pre     (lane_pre),
      .drain_data   (drain_data[32 * i +: 32]),
      .compact_data (compact_data[32 * i +: 32])
    );
  end

endmodule
