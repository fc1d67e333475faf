// Accumulator contexts of one lane, held in flops behind one clock gate per context.
// The accumulate, drain and compact ports are plain muxes on their own index. A first step
// reaches the single write port through the select in front of the adder, so clearing and
// preloading need no write path of their own.
module acc_regfile #(
  parameter int CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [2:0]  write_ctx,
  input  logic [31:0] write_data,
  input  logic [2:0]  accumulate_ctx,
  output logic [31:0] accumulate_data,
  input  logic [2:0]  drain_ctx,
  output logic [31:0] drain_data,
  input  logic [2:0]  compact_ctx,
  output logic [31:0] compact_data
);

  logic [31:0] context_value [8];

  // Contexts
  for (genvar c = 0; c < 8; c++) begin : gen_context
    if (c < CONTEXTS) begin : gen_used
      logic        write_enable;
      logic        gated_clk;
      logic [31:0] value;

      assign write_enable = write_valid && write_ctx == 3'(c);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_data;
      end

      assign context_value[c] = value;
    end else begin : gen_absent
      // Indices without a context read as zero and are never written.
      assign context_value[c] = '0;
    end
  end

  // Read ports
  assign accumulate_data = context_value[accumulate_ctx];
  assign drain_data      = context_value[drain_ctx];
  assign compact_data    = context_value[compact_ctx];

  // Parameter range
  always @(posedge clk) begin
    assert (CONTEXTS >= 4 && CONTEXTS <= 8);
  end

endmodule
