// Drain network: a 256-bit chain register under each tile carries drained
// words to the spine on a fixed schedule. The west chain loads T0 to T3 one
// every two cycles from I+8 and shifts toward the spine, and the east chain
// loads T4 to T7 together at I+15 and then shifts, so physical column p reaches
// the spine in cycle I+12+p. Words of columns below the tag wait one cycle in
// the align register, so logical word j is written in cycle I+13+j under any map.
module drain_network (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // draining step, one cycle after issue
  input  logic               drain_valid,
  input  logic [2:0]         drain_tag,

  input  logic [7:0][255:0]  drain_data,

  output logic               fifo_write_next,
  output logic [255:0]       fifo_write_data
);

  localparam int LineLength = 18;

  // Schedule line: stage k holds a drain issued k cycles ago. The tag is kept
  // for the spine window, stages 12 to 18, which holds one drain at a time.
  logic [LineLength:2] line;
  logic [2:0]          line_tag [2:11];
  logic [2:0]          window_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[2] <= drain_valid;
      for (int k = 3; k <= LineLength; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_tag[2] <= drain_tag;
    for (int k = 3; k <= 11; k++) begin
      line_tag[k] <= line_tag[k-1];
    end
    if (line[11])
      window_tag <= line_tag[11];
  end

  // Chain enables: west chain T0 to T3, east chain T7 to T4
  logic [255:0] chain [8];
  logic [255:0] chain_next [8];
  logic [7:0]   chain_enable;

  assign chain_enable[0] = line[8];
  assign chain_enable[1] = |line[10:9];
  assign chain_enable[2] = |line[12:10];
  assign chain_enable[3] = |line[14:11];
  assign chain_enable[4] = |line[18:15];
  assign chain_enable[5] = |line[17:15];
  assign chain_enable[6] = |line[16:15];
  assign chain_enable[7] = line[15];

  // Chain inputs
  always_comb begin
    chain_next[0] = drain_data[0];
    for (int p = 1; p < 4; p++) begin
      chain_next[p] = line[8 + 2*p] ? drain_data[p] : chain[p-1];
    end
    for (int p = 4; p < 7; p++) begin
      chain_next[p] = line[15] ? drain_data[p] : chain[p+1];
    end
    chain_next[7] = drain_data[7];
  end

  for (genvar p = 0; p < 8; p++) begin : gen_chain
    logic         chain_clk;
    logic [255:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (chain_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      word <= chain_next[p];
    end

    assign chain[p] = word;
  end

  // Spine: chain 3 carries physical 0 to 3 in I+12 to I+15, chain 4 carries
  // physical 4 to 7 in I+16 to I+19.
  logic         spine_east;
  logic [2:0]   spine_column;
  logic         align_enable;
  logic         align_clk;
  logic [255:0] align;

  always_comb begin
    spine_column = '0;
    for (int j = 0; j < 7; j++) begin
      if (line[12 + j])
        spine_column = 3'(j);
    end
  end

  assign spine_east   = |line[18:16];
  assign align_enable = |line[18:12] && spine_column < window_tag;

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_enable),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align <= spine_east ? chain[4] : chain[3];
  end

  // FIFO write select, registered one cycle ahead of the write
  logic select_align;
  logic select_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_align <= 1'b0;
      select_east  <= 1'b0;
    end else if (fifo_write_next) begin
      select_align <= spine_column < window_tag;
      select_east  <= spine_column >= 3'd3;
    end
  end

  assign fifo_write_next = |line[18:12];
  assign fifo_write_data = select_align ? align : select_east ? chain[4] : chain[3];

  // Checks, from the first reset on, because flip-flops can power up with
  // any value
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (rst_n && checks_on) begin
      // one drain in the spine window
      assert ((line[18:12] & (line[18:12] - 7'd1)) == 7'd0);

      // tile drain registers read before the next drain
      assert (!drain_valid || line[8:2] == '0);
    end
  end

endmodule
