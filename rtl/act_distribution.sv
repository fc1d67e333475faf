// Activation distribution register (E2) for one half of the array.
module act_distribution (
  input  logic        clk,
  input  logic [63:0] act_in,
  output logic [63:0] act_out
);

  always_ff @(posedge clk) begin
    act_out <= act_in;
  end

endmodule
