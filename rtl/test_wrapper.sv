// Online test logic of a tile. While test_sel is held, the lanes take the test vector in place
// of the step fields, with a zero preload. Compact reads and the drain register after a test
// drain are folded into a 64-bit MISR, which clears in the cycle after test_sel first reaches
// the input register and is read one byte at a time through sig_sel.
module test_wrapper (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_sel,
  input  logic         step_valid,
  input  logic [2:0]   step_ctx,
  input  logic         step_first,
  input  logic         step_drain,
  input  logic [63:0]  step_act,
  input  logic [7:0]   step_wgt,
  input  logic [31:0]  step_pre,
  input  logic         tv_valid,
  input  logic         tv_first,
  input  logic         tv_compact,
  input  logic         tv_drain,
  input  logic [2:0]   tv_ctx,
  input  logic [63:0]  tv_act,
  input  logic [7:0]   tv_wgt,
  input  logic [2:0]   sig_sel,
  output logic         lane_valid,
  output logic [2:0]   lane_ctx,
  output logic         lane_first,
  output logic         lane_drain,
  output logic         lane_compact,
  output logic [63:0]  lane_act,
  output logic [7:0]   lane_wgt,
  output logic [31:0]  lane_pre,
  input  logic [255:0] compact_data,
  input  logic [255:0] drain_data,
  output logic [7:0]   sig_byte
);

  // Operand select
  assign lane_valid   = test_sel ? tv_valid : step_valid;
  assign lane_ctx     = test_sel ? tv_ctx : step_ctx;
  assign lane_first   = test_sel ? tv_first : step_first;
  assign lane_drain   = test_sel ? tv_drain : step_valid && step_drain;
  assign lane_compact = test_sel && tv_compact;
  assign lane_act     = test_sel ? tv_act : step_act;
  assign lane_wgt     = test_sel ? tv_wgt : step_wgt;
  assign lane_pre     = test_sel ? '0 : step_pre;

  // Fold timing
  logic       test_sel_last;
  logic       misr_clear;
  logic [2:0] compact_pipe;
  logic [3:0] drain_pipe;
  logic       compact_fold;
  logic       drain_fold;

  // The fold flags travel beside the lane pipeline, so they line up with the compact read and,
  // one cycle after the capture, with the drain register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_sel_last <= 1'b0;
      misr_clear    <= 1'b0;
      compact_pipe  <= '0;
      drain_pipe    <= '0;
    end else begin
      test_sel_last <= test_sel;
      misr_clear    <= test_sel && !test_sel_last;
      compact_pipe  <= {compact_pipe[1:0], lane_compact};
      drain_pipe    <= {drain_pipe[2:0], test_sel && tv_drain};
    end
  end

  assign compact_fold = compact_pipe[2];
  assign drain_fold   = drain_pipe[3];

  // Fold words
  logic [63:0] compact_quarters;
  logic [63:0] drain_quarters;
  logic [63:0] compact_word;
  logic [63:0] drain_word;

  assign compact_quarters = compact_data[63:0] ^ compact_data[127:64]
                          ^ compact_data[191:128] ^ compact_data[255:192];
  assign drain_quarters   = drain_data[63:0] ^ drain_data[127:64]
                          ^ drain_data[191:128] ^ drain_data[255:192];
  assign compact_word     = compact_fold ? compact_quarters : '0;
  assign drain_word       = drain_fold ? {drain_quarters[31:0], drain_quarters[63:32]} : '0;

  // MISR
  logic        misr_enable;
  logic        misr_clk;
  logic [63:0] misr;
  logic [63:0] misr_shifted;

  assign misr_enable  = !reset_n || misr_clear || compact_fold || drain_fold;
  assign misr_shifted = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1B : 64'h0);

  clock_gate u_misr_gate (
    .clk         (clk),
    .enable      (misr_enable),
    .test_enable (scan_en),
    .gated_clk   (misr_clk)
  );

  always_ff @(posedge misr_clk) begin
    if (!reset_n || misr_clear) begin
      misr <= '0;
    end else begin
      misr <= misr_shifted ^ compact_word ^ drain_word;
    end
  end

  // A fold in the clear cycle would come from the tail of an earlier test. The
  // check starts at the first reset, because flip-flops can power up with any
  // value.
  logic checks_on;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
    if (reset_n && checks_on) begin
      assert (!(misr_clear && (compact_fold || drain_fold)));
    end
  end

  // Signature byte
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sig_byte <= '0;
    end else begin
      sig_byte <= misr[8 * sig_sel +: 8];
    end
  end

endmodule
