// Operand feeder: activation and weight banks, their port registers, the read
// capture registers beside the macros and the activation distribution register.
// Each bank takes either a loader write or a step read in a cycle, never both,
// because the scoreboard keeps a bank pair away from the op that reads it.
module operand_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // loader write for the next cycle
  input  logic         write_next,
  input  logic [1:0]   write_target,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  // step read for the next cycle
  input  logic         read_valid,
  input  logic         read_act_bank,
  input  logic [7:0]   read_act_addr,
  input  logic         read_wgt_bank,
  input  logic [7:0]   read_wgt_addr,

  output logic [55:0]  weight_word,
  output logic [63:0]  step_act_west,
  output logic [63:0]  step_act_east
);

  // Bank port registers (E0)
  logic [1:0] act_write;
  logic [1:0] act_read;
  logic [1:0] wgt_write;
  logic [1:0] wgt_read;
  logic [7:0] act_addr [2];
  logic [1:0] act_ce;
  logic [1:0] act_we;
  logic [7:0] wgt_addr [2];
  logic [1:0] wgt_ce;
  logic [1:0] wgt_we;

  // Checks start at the first reset, because flip-flops can power up with
  // any value.
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_port
    assign act_write[b] = write_next && write_target == 2'(b);
    assign act_read[b]  = read_valid && read_act_bank == 1'(b);
    assign wgt_write[b] = write_next && write_target == 2'(b);
    assign wgt_read[b]  = read_valid && read_wgt_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_ce[b] <= 1'b0;
        act_we[b] <= 1'b0;
        wgt_ce[b] <= 1'b0;
        wgt_we[b] <= 1'b0;
      end else begin
        act_ce[b] <= act_write[b] || act_read[b];
        act_we[b] <= act_write[b];
        wgt_ce[b] <= wgt_write[b] || wgt_read[b];
        wgt_we[b] <= wgt_write[b];
      end
    end

    always_ff @(posedge clk) begin
      act_addr[b] <= act_write[b] ? write_addr : read_act_addr;
      wgt_addr[b] <= wgt_write[b] ? write_addr : read_wgt_addr;
    end

    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(act_write[b] && act_read[b]));
        assert (!(wgt_write[b] && wgt_read[b]));
      end
    end
  end

  // Banks
  logic [63:0] act_rdata [2];
  logic [63:0] wgt_rdata [2];

  sram_256x64 u_act0 (
    .clk   (clk),
    .ce    (act_ce[0]),
    .we    (act_we[0]),
    .addr  (act_addr[0]),
    .wdata (write_data[63:0]),
    .rdata (act_rdata[0])
  );

  sram_256x64 u_act1 (
    .clk   (clk),
    .ce    (act_ce[1]),
    .we    (act_we[1]),
    .addr  (act_addr[1]),
    .wdata (write_data[63:0]),
    .rdata (act_rdata[1])
  );

  sram_256x64 u_wgt0 (
    .clk   (clk),
    .ce    (wgt_ce[0]),
    .we    (wgt_we[0]),
    .addr  (wgt_addr[0]),
    .wdata (write_data[127:64]),
    .rdata (wgt_rdata[0])
  );

  sram_256x64 u_wgt1 (
    .clk   (clk),
    .ce    (wgt_ce[1]),
    .we    (wgt_we[1]),
    .addr  (wgt_addr[1]),
    .wdata (write_data[127:64]),
    .rdata (wgt_rdata[1])
  );

  // Read tracking
  logic read_pending;
  logic act_pending_bank;
  logic wgt_pending_bank;
  logic read_out_valid;
  logic act_out_bank;
  logic wgt_out_bank;
  logic act_capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      act_pending_bank  <= 1'b0;
      wgt_pending_bank  <= 1'b0;
      read_out_valid    <= 1'b0;
      act_out_bank      <= 1'b0;
      wgt_out_bank      <= 1'b0;
      act_capture_valid <= 1'b0;
    end else begin
      read_pending      <= read_valid;
      act_pending_bank  <= read_act_bank;
      wgt_pending_bank  <= read_wgt_bank;
      read_out_valid    <= read_pending;
      act_out_bank      <= act_pending_bank;
      wgt_out_bank      <= wgt_pending_bank;
      act_capture_valid <= read_out_valid;
    end
  end

  // Capture registers (E1), loaded only in the cycle after a read because the
  // macro output is unknown otherwise. Byte 7 of a weight word is not used.
  logic        capture_clk;
  logic [63:0] act_capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_out_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    act_capture <= act_out_bank ? act_rdata[1] : act_rdata[0];
    weight_word <= wgt_out_bank ? wgt_rdata[1][55:0] : wgt_rdata[0][55:0];
  end

  // Activation distribution register (E2)
  logic act_distribution_clk;

  clock_gate u_act_distribution_gate (
    .clk         (clk),
    .enable      (act_capture_valid),
    .test_enable (scan_en),
    .gated_clk   (act_distribution_clk)
  );

  // One copy for each half of the array, so that a driver reaches four tiles
  // and not eight across the whole die. Each copy is a module of its own,
  // because synthesis would merge two equal registers in one module.
  act_distribution u_act_west (
    .clk     (act_distribution_clk),
    .act_in  (act_capture),
    .act_out (step_act_west)
  );

  act_distribution u_act_east (
    .clk     (act_distribution_clk),
    .act_in  (act_capture),
    .act_out (step_act_east)
  );

endmodule
