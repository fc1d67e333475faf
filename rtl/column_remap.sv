// Column remap: map register, context tags and the shift switch. A first step
// copies the map register into its context's tag, and every later step of the
// context runs under that tag, with logical column j on physical j below the tag
// and on j+1 above it. The switch steers weight bytes and preload words into the
// per-column distribution registers, and the tag goes on to the drain network
// with a draining step.
module column_remap #(
  parameter int CONTEXTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // issued step
  input  logic             step_valid,
  input  logic [2:0]       step_ctx,
  input  logic             step_first,
  input  logic             step_preload,
  input  logic             step_drain,

  // context of the op waiting to issue
  input  logic [2:0]       next_ctx,
  output logic             next_restart,

  // map register
  input  logic             fault,
  input  logic [2:0]       fault_column,
  input  logic             test_pass,
  input  logic [2:0]       test_column,
  output logic [2:0]       map,
  output logic             column_free,

  // drain network
  output logic             drain_valid,
  output logic [2:0]       drain_tag,

  // preload table
  output logic [2:0]       preload_ctx,
  output logic             preload_enable,
  input  logic [6:0][31:0] preload_values,

  // weight word from the bank capture register
  input  logic [55:0]      weight_word,

  // tile pins
  output logic [7:0]       tile_valid,
  output logic [2:0]       tile_ctx,
  output logic             tile_first,
  output logic             tile_drain,
  output logic [7:0][7:0]  tile_weight,
  output logic [7:0][31:0] tile_preload
);

  // A column is idle 16 cycles after the last step that used it. By then that
  // step has left the tile pipeline and the drain network has read its drain.
  localparam logic [4:0] IdleCycles = 5'd16;

  logic [2:0]                reset_map;
  logic [CONTEXTS-1:0][2:0]  tag;
  logic [CONTEXTS-1:0]       live;

  assign reset_map = fault ? fault_column : 3'd7;

  function automatic logic [2:0] tag_of(logic [2:0] ctx, logic [CONTEXTS-1:0][2:0] tags);
    tag_of = 3'd7;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx == 3'(c))
        tag_of = tags[c];
    end
  endfunction

  function automatic logic live_of(logic [2:0] ctx, logic [CONTEXTS-1:0] lives);
    live_of = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx == 3'(c))
        live_of = lives[c];
    end
  endfunction

  // Map register
  always_ff @(posedge clk) begin
    if (!rst_n)
      map <= reset_map;
    else if (test_pass)
      map <= test_column + 3'd1;
  end

  // Tag of the issued step
  logic [2:0] step_tag;

  assign step_tag = step_first ? map : tag_of(step_ctx, tag);

  // Context tags and live bits
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        tag[c]  <= reset_map;
        live[c] <= 1'b0;
      end else if (step_valid && step_ctx == 3'(c)) begin
        if (step_first) begin
          tag[c]  <= map;
          live[c] <= !step_drain;
        end else if (step_drain) begin
          live[c] <= 1'b0;
        end
      end
    end
  end

  // Column free for a test start
  logic [7:0][4:0] idle;
  logic            live_uses_map;
  logic            idle_ok;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n)
        idle[p] <= IdleCycles;
      else if (step_valid && step_tag != 3'(p))
        idle[p] <= 5'd1;
      else if (idle[p] != IdleCycles)
        idle[p] <= idle[p] + 5'd1;
    end
  end

  always_comb begin
    live_uses_map = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (live[c] && tag[c] != map && !(step_valid && step_first && step_ctx == 3'(c)))
        live_uses_map = 1'b1;
    end
  end

  assign idle_ok     = idle[map] == IdleCycles;
  assign column_free = !live_uses_map && idle_ok && !(step_valid && step_tag != map);

  // Continue into a context that is not live, seen with the issued step folded in.
  // Such an op restarts the context, because a test may have overwritten it.
  logic next_hit;
  logic next_live;

  assign next_hit  = step_valid && step_ctx == next_ctx;
  assign next_live = next_hit && step_first ? !step_drain
                   : next_hit && step_drain ? 1'b0
                   : live_of(next_ctx, live);

  assign next_restart = !next_live;

  // Step pipeline to the distribution registers. Stage n holds the step n
  // cycles after issue.
  logic       stage1_valid;
  logic [2:0] stage1_ctx;
  logic       stage1_first;
  logic       stage1_preload;
  logic       stage1_drain;
  logic [2:0] stage1_tag;
  logic       stage2_valid;
  logic [2:0] stage2_ctx;
  logic       stage2_first;
  logic       stage2_preload;
  logic       stage2_drain;
  logic [7:0] stage2_in_use;
  logic [6:1] stage2_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_ctx     <= '0;
      stage1_first   <= 1'b0;
      stage1_preload <= 1'b0;
      stage1_drain   <= 1'b0;
      stage1_tag     <= '0;
      stage2_valid   <= 1'b0;
      stage2_ctx     <= '0;
      stage2_first   <= 1'b0;
      stage2_preload <= 1'b0;
      stage2_drain   <= 1'b0;
      stage2_in_use  <= '0;
      stage2_lower   <= '0;
    end else begin
      stage1_valid   <= step_valid;
      stage1_ctx     <= step_ctx;
      stage1_first   <= step_first;
      stage1_preload <= step_preload;
      stage1_drain   <= step_valid && step_drain;
      stage1_tag     <= step_tag;
      stage2_valid   <= stage1_valid;
      stage2_ctx     <= stage1_ctx;
      stage2_first   <= stage1_first;
      stage2_preload <= stage1_preload;
      stage2_drain   <= stage1_drain;
      for (int p = 0; p < 8; p++) begin
        stage2_in_use[p] <= stage1_tag != 3'(p);
      end
      for (int p = 1; p < 7; p++) begin
        stage2_lower[p] <= 3'(p) < stage1_tag;
      end
    end
  end

  assign drain_valid = stage1_valid && stage1_drain;
  assign drain_tag   = stage1_tag;

  assign preload_ctx    = stage2_ctx;
  assign preload_enable = stage2_valid && stage2_preload;

  // Shift switch: physical p takes logical p below the tag and p-1 above it.
  // The isolated column gets a neighbour's operands, which it ignores.
  logic [7:0][7:0]  switched_weight;
  logic [7:0][31:0] switched_preload;

  always_comb begin
    switched_weight[0]  = weight_word[7:0];
    switched_preload[0] = preload_values[0];
    for (int p = 1; p < 7; p++) begin
      switched_weight[p]  = stage2_lower[p] ? weight_word[8*p +: 8] : weight_word[8*(p-1) +: 8];
      switched_preload[p] = stage2_lower[p] ? preload_values[p] : preload_values[p-1];
    end
    switched_weight[7]  = weight_word[55:48];
    switched_preload[7] = preload_values[6];
  end

  // Distribution registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
      tile_ctx   <= '0;
      tile_first <= 1'b0;
      tile_drain <= 1'b0;
    end else begin
      tile_valid <= stage2_valid ? stage2_in_use : 8'd0;
      tile_ctx   <= stage2_ctx;
      tile_first <= stage2_first;
      tile_drain <= stage2_drain;
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    tile_weight  <= switched_weight;
    tile_preload <= switched_preload;
  end

endmodule
