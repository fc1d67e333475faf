// Preload values, one 32-bit word per context and logical column.
module preload_table #(
  parameter int CONTEXTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write,
  input  logic [2:0]       write_ctx,
  input  logic [2:0]       write_column,
  input  logic [31:0]      write_value,

  input  logic [2:0]       read_ctx,
  input  logic             read_enable,
  output logic [6:0][31:0] read_values
);

  logic [6:0][31:0] row [CONTEXTS];

  // One gated word per context and column. The gates stay open during reset so
  // that every word clears.
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_ctx
    for (genvar j = 0; j < 7; j++) begin : gen_column
      logic        word_clk;
      logic [31:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write && write_ctx == 3'(c) && write_column == 3'(j))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n)
          word <= '0;
        else
          word <= write_value;
      end

      assign row[c][j] = word;
    end
  end

  // Read port
  always_comb begin
    read_values = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read_enable && read_ctx == 3'(c))
        read_values = row[c];
    end
  end

endmodule
