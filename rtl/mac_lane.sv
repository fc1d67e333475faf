// One MAC lane. The operands are registered (E4), multiplied into a signed 16-bit product (M),
// and the product is added into its context in the next cycle (A). The context is read, added
// and written in that one cycle, so back-to-back steps into one context need no bypass. A drain
// copies the context into the drain register in the cycle after the write, and the compact port
// reads it in the same cycle for the test wrapper.
module mac_lane #(
  parameter int CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        step_valid,
  input  logic [2:0]  step_ctx,
  input  logic        step_first,
  input  logic        step_drain,
  input  logic        step_compact,
  input  logic [7:0]  step_act,
  input  logic [7:0]  step_wgt,
  input  logic [31:0] step_pre,
  output logic [31:0] drain_data,
  output logic [31:0] compact_data
);

  // Operand registers (E4)
  logic               valid_e4;
  logic [2:0]         ctx_e4;
  logic               first_e4;
  logic               drain_e4;
  logic               compact_e4;
  logic signed [7:0]  act_e4;
  logic signed [7:0]  wgt_e4;
  logic [31:0]        pre_e4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e4   <= 1'b0;
      ctx_e4     <= '0;
      first_e4   <= 1'b0;
      drain_e4   <= 1'b0;
      compact_e4 <= 1'b0;
    end else begin
      valid_e4   <= step_valid;
      ctx_e4     <= step_ctx;
      first_e4   <= step_first;
      drain_e4   <= step_drain;
      compact_e4 <= step_compact;
    end
  end

  always_ff @(posedge clk) begin
    act_e4 <= step_act;
    wgt_e4 <= step_wgt;
    pre_e4 <= step_pre;
  end

  // Multiply (M)
  logic               valid_m;
  logic [2:0]         ctx_m;
  logic               first_m;
  logic               drain_m;
  logic               compact_m;
  logic signed [15:0] product_m;
  logic [31:0]        pre_m;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_m   <= 1'b0;
      ctx_m     <= '0;
      first_m   <= 1'b0;
      drain_m   <= 1'b0;
      compact_m <= 1'b0;
    end else begin
      valid_m   <= valid_e4;
      ctx_m     <= ctx_e4;
      first_m   <= first_e4;
      drain_m   <= drain_e4;
      compact_m <= compact_e4;
    end
  end

  always_ff @(posedge clk) begin
    product_m <= act_e4 * wgt_e4;
    pre_m     <= pre_e4;
  end

  // Accumulate (A)
  logic [31:0] accumulate_data;
  logic [31:0] addend;
  logic [31:0] sum;
  logic [31:0] drain_read;
  logic [2:0]  drain_ctx;
  logic [2:0]  compact_ctx;

  assign addend = first_m ? pre_m : accumulate_data;
  assign sum    = addend + {{16{product_m[15]}}, product_m};

  acc_regfile #(
    .CONTEXTS (CONTEXTS)
  ) u_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .write_valid     (valid_m),
    .write_ctx       (ctx_m),
    .write_data      (sum),
    .accumulate_ctx  (ctx_m),
    .accumulate_data (accumulate_data),
    .drain_ctx       (drain_ctx),
    .drain_data      (drain_read),
    .compact_ctx     (compact_ctx),
    .compact_data    (compact_data)
  );

  // Drain and compact indices
  logic drain_capture;

  // Each index holds between uses, so its read mux only switches when a drain or compact needs it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_capture <= 1'b0;
      drain_ctx     <= '0;
      compact_ctx   <= '0;
    end else begin
      drain_capture <= drain_m;
      if (drain_m) begin
        drain_ctx <= ctx_m;
      end
      if (compact_m) begin
        compact_ctx <= ctx_m;
      end
    end
  end

  // Drain register
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_capture),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_read;
  end

endmodule
