// Four-entry descriptor FIFO between the desc_* port register and the
// dispatcher. An entry keeps the kind and bits 47:0, the only fields in use.
module desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [49:0] push_data,
  input  logic        ready,
  output logic        ready_next,
  output logic        head_valid,
  output logic [49:0] head_data,
  input  logic        pop
);

  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [49:0] entry [4];

  // Fill level
  always_comb begin
    count_next = count;
    if (push)
      count_next = count_next + 3'd1;
    if (pop)
      count_next = count_next - 3'd1;
  end

  // A descriptor taken at this edge is pushed one cycle later, so the ready
  // for the next cycle counts it as if it had arrived.
  assign ready_next = ({1'b0, count_next} + {3'b0, ready}) < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      count <= count_next;
    end
  end

  // Storage
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic        entry_clk;
    logic [49:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_ptr];

  // Checks, from the first reset on, because flip-flops can power up with
  // any value
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (rst_n && checks_on) begin
      assert (!(push && count == 3'd4 && !pop));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
