// Output packer: the result FIFO and the out_* port.
// The two 256x128 macros side by side form one 256-word FIFO that serves one
// write or one read per cycle, with the drain schedule's writes first. Reads
// fill a three-word buffer and the out_data register, and a read is issued only
// when every word in flight has a place, so out_data holds under back-pressure.
module output_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // drain network
  input  logic         fifo_write_next,
  input  logic [255:0] fifo_write_data,

  // drain reservations
  input  logic         drain_reserve,
  output logic         drain_room,

  // result stream
  input  logic         out_ready,
  output logic         out_valid,
  output logic [255:0] out_data
);

  localparam logic [8:0] FifoWords  = 9'd256;
  localparam logic [8:0] DrainWords = 9'd7;

  // A read reaches out_data three cycles after its decision and a transfer is
  // seen one cycle late, so four words (three slots and out_data) keep one word
  // per cycle moving while out_ready is high.
  localparam logic [2:0] BufferWords = 3'd4;

  // FIFO pointers and levels
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] stored;
  logic [8:0] committed;
  logic [8:0] committed_next;
  logic [2:0] in_flight;
  logic       read_go;
  logic       transfer;

  assign transfer = out_valid && out_ready;
  assign read_go  = !fifo_write_next && stored != 9'd0 && in_flight < BufferWords;

  // Committed words are stored words plus those reserved by issued drains.
  always_comb begin
    committed_next = committed;
    if (drain_reserve)
      committed_next = committed_next + DrainWords;
    if (read_go)
      committed_next = committed_next - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      committed  <= '0;
      drain_room <= 1'b1;
      in_flight  <= '0;
    end else begin
      if (fifo_write_next)
        write_ptr <= write_ptr + 8'd1;
      if (read_go)
        read_ptr <= read_ptr + 8'd1;
      stored     <= stored + 9'(fifo_write_next) - 9'(read_go);
      committed  <= committed_next;
      drain_room <= committed_next <= FifoWords - DrainWords;
      in_flight  <= in_flight + 3'(read_go) - 3'(transfer);
    end
  end

  // FIFO macros
  logic         fifo_ce;
  logic         fifo_we;
  logic [7:0]   fifo_addr;
  logic [255:0] fifo_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_ce <= 1'b0;
      fifo_we <= 1'b0;
    end else begin
      fifo_ce <= fifo_write_next || read_go;
      fifo_we <= fifo_write_next;
    end
  end

  always_ff @(posedge clk) begin
    fifo_addr <= fifo_write_next ? write_ptr : read_ptr;
  end

  sram_256x128 u_out0 (
    .clk   (clk),
    .ce    (fifo_ce),
    .we    (fifo_we),
    .addr  (fifo_addr),
    .wdata (fifo_write_data[127:0]),
    .rdata (fifo_rdata[127:0])
  );

  sram_256x128 u_out1 (
    .clk   (clk),
    .ce    (fifo_ce),
    .we    (fifo_we),
    .addr  (fifo_addr),
    .wdata (fifo_write_data[255:128]),
    .rdata (fifo_rdata[255:128])
  );

  // Read tracking
  logic read_pending;
  logic arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      arrival      <= 1'b0;
    end else begin
      read_pending <= read_go;
      arrival      <= read_pending;
    end
  end

  // Output buffer. A word that arrives while the buffer is empty and out_data
  // is free goes straight to out_data. Every arriving word is also written
  // into the slot at the tail, which is free, and the tail moves only when the
  // word stays. The slot clock gates therefore never wait for out_ready, which
  // arrives late in the cycle.
  logic [1:0]   slot_head;
  logic [1:0]   slot_tail;
  logic [1:0]   slot_count;
  logic [255:0] slot [3];
  logic         out_free;
  logic         load_slot;
  logic         load_bypass;
  logic         slot_push;

  function automatic logic [1:0] slot_step(logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  assign out_free    = !out_valid || out_ready;
  assign load_slot   = out_free && slot_count != 2'd0;
  assign load_bypass = out_free && slot_count == 2'd0 && arrival;
  assign slot_push   = arrival && !load_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head  <= '0;
      slot_tail  <= '0;
      slot_count <= '0;
    end else begin
      if (slot_push)
        slot_tail <= slot_step(slot_tail);
      if (load_slot)
        slot_head <= slot_step(slot_head);
      slot_count <= slot_count + 2'(slot_push) - 2'(load_slot);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : gen_slot
    logic         slot_clk;
    logic [255:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival && slot_tail == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= fifo_rdata;
    end

    assign slot[i] = word;
  end

  // Port registers. out_valid follows the core_rst_n pin so that it drops in
  // the cycle after the reset is sampled. out_data takes a plain load enable
  // and no clock gate, because a gate's enable would need out_ready a setup
  // time of the gate before its early clock.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= load_slot || load_bypass || (out_valid && !out_ready);
  end

  always_ff @(posedge clk) begin
    if (load_slot || load_bypass)
      out_data <= slot_count != 2'd0 ? slot[slot_head] : fifo_rdata;
  end

  // Checks, from the first reset on, because flip-flops can power up with
  // any value
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (rst_n && checks_on) begin
      // FIFO and buffer never overflow
      assert (!(fifo_write_next && stored == FifoWords));
      assert (committed <= FifoWords);
      assert (!(slot_push && slot_count == 2'd3));
    end
  end

endmodule
