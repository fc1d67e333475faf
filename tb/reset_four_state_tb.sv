// Four-state reset check: no control output of ramona_mac is unknown after reset.
`timescale 1ns/1ps
module reset_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic         safety_fault;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  ramona_mac dut (.*);

  always #0.469 core_clk = !core_clk;
  always #1.25 fabric_clk = !fabric_clk;

  // Control outputs must be known in every cycle after the reset
  task automatic check_controls(input string when);
    if ((^{in_ready, desc_ready, out_valid, safety_fault, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      $display("FAIL %s: in_ready %b desc_ready %b out_valid %b safety_fault %b hreadyout %b hresp %b", when,
               in_ready, desc_ready, out_valid, safety_fault, ahb_hreadyout, ahb_hresp);
      $finish;
    end
  endtask

  initial begin
    // Power-on: both resets low together for 16 core and 4 fabric cycles, unless
    // +no_reset asks for the bad input that this check must reject
    if (!$test$plusargs("no_reset")) begin
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
    end
    repeat (24) @(posedge core_clk);
    repeat (4) @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (2) @(posedge fabric_clk);
    #0.1;
    check_controls("first cycles after reset");
    repeat (200) begin
      @(posedge core_clk);
      #0.1;
      check_controls("idle after reset");
    end
    $display("PASS no control output unknown in 200 cycles after reset");
    $finish;
  end

endmodule
