// Two-flop synchronizer for a control bit entering another clock domain.
module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // The flops carry no reset. A receiver reset must never force the
  // synchronized value, because some of these bits carry the other domain's
  // reset state.
  always_ff @(posedge clk) begin
    meta_q <= data_in;
    sync_q <= meta_q;
  end

  assign data_out = sync_q;

endmodule
