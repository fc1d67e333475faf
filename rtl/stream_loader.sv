// Stream loader: beat buffer, load queue and writes to the bank pairs or the
// pattern store. Beats wait in a four-beat buffer, so the port stays ready while
// a load waits for its bank pair. Loads run one at a time in dispatch order,
// each after the op recorded at its dispatch, and write one word per cycle.
module stream_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // port register
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         in_ready,
  output logic         in_ready_next,

  // dispatch
  input  logic         load_dispatch,
  input  logic [1:0]   load_target,
  input  logic [7:0]   load_start,
  input  logic [7:0]   load_last,
  input  logic [3:0]   load_number,
  input  logic         load_wait_valid,
  input  logic [3:0]   load_wait_number,
  output logic         load_room,

  // completions
  input  logic         op_done,
  input  logic [3:0]   op_done_number,
  output logic         load_done,
  output logic [3:0]   load_done_number,

  // pattern store
  input  logic         pattern_taken,
  input  logic         pattern_busy,
  output logic         pattern_pending,
  output logic         pattern_waiting,

  // write for the next cycle
  output logic         write_next,
  output logic [1:0]   write_target,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  localparam logic [1:0] TargetPattern = 2'd2;

  // Beat buffer
  logic [1:0]   beat_write_ptr;
  logic [1:0]   beat_read_ptr;
  logic [2:0]   beat_count;
  logic [2:0]   beat_count_next;
  logic [127:0] beat_entry [4];
  logic         beat_pop;

  always_comb begin
    beat_count_next = beat_count;
    if (beat_valid)
      beat_count_next = beat_count_next + 3'd1;
    if (beat_pop)
      beat_count_next = beat_count_next - 3'd1;
  end

  // A beat taken at this edge reaches the buffer one cycle later, so it is
  // counted as if it had arrived.
  assign in_ready_next = ({1'b0, beat_count_next} + {3'b0, in_ready}) < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= '0;
      beat_read_ptr  <= '0;
      beat_count     <= '0;
    end else begin
      if (beat_valid)
        beat_write_ptr <= beat_write_ptr + 2'd1;
      if (beat_pop)
        beat_read_ptr <= beat_read_ptr + 2'd1;
      beat_count <= beat_count_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_beat
    logic         beat_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && beat_write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word <= beat_data;
    end

    assign beat_entry[i] = word;
  end

  // Load queue
  logic [1:0]  queue_target [4];
  logic [7:0]  queue_start [4];
  logic [7:0]  queue_last [4];
  logic [3:0]  queue_number [4];
  logic [3:0]  queue_wait_valid;
  logic [3:0]  queue_wait_number [4];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;
  logic        queue_pop;

  logic        active_valid;
  logic [1:0]  active_target;
  logic [7:0]  active_addr;
  logic [7:0]  active_remaining;
  logic [3:0]  active_number;
  logic        active_wait_valid;
  logic [3:0]  active_wait_number;

  function automatic logic wait_cleared(logic valid, logic [3:0] number, logic done, logic [3:0] done_number);
    return !valid || (done && done_number == number);
  endfunction

  assign load_room = queue_count != 3'd4;

  // Write decision
  logic active_ready;
  logic active_last;
  logic write_go;

  assign active_ready = wait_cleared(active_wait_valid, active_wait_number, op_done, op_done_number);
  assign active_last  = active_remaining == 8'd0;
  assign write_go     = active_valid
                        && active_ready
                        && beat_count != 3'd0
                        && !(active_target == TargetPattern && pattern_busy);
  assign beat_pop     = write_go;
  assign queue_pop    = queue_count != 3'd0 && (!active_valid || (write_go && active_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr  <= '0;
      queue_read_ptr   <= '0;
      queue_count      <= '0;
      queue_wait_valid <= '0;
    end else begin
      if (load_dispatch)
        queue_write_ptr <= queue_write_ptr + 2'd1;
      if (queue_pop)
        queue_read_ptr <= queue_read_ptr + 2'd1;
      queue_count <= queue_count + 3'(load_dispatch) - 3'(queue_pop);

      for (int i = 0; i < 4; i++) begin
        if (load_dispatch && queue_write_ptr == 2'(i))
          queue_wait_valid[i] <= !wait_cleared(load_wait_valid, load_wait_number, op_done, op_done_number);
        else
          queue_wait_valid[i] <= !wait_cleared(queue_wait_valid[i], queue_wait_number[i], op_done, op_done_number);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load_dispatch && queue_write_ptr == 2'(i)) begin
        queue_target[i]      <= load_target;
        queue_start[i]       <= load_start;
        queue_last[i]        <= load_last;
        queue_number[i]      <= load_number;
        queue_wait_number[i] <= load_wait_number;
      end
    end
  end

  // Active load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid      <= 1'b0;
      active_wait_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        active_valid       <= 1'b1;
        active_target      <= queue_target[queue_read_ptr];
        active_addr        <= queue_start[queue_read_ptr];
        active_remaining   <= queue_last[queue_read_ptr];
        active_number      <= queue_number[queue_read_ptr];
        active_wait_valid  <= !wait_cleared(queue_wait_valid[queue_read_ptr], queue_wait_number[queue_read_ptr],
                                            op_done, op_done_number);
        active_wait_number <= queue_wait_number[queue_read_ptr];
      end else begin
        if (write_go && active_last)
          active_valid <= 1'b0;
        if (write_go) begin
          active_addr      <= active_addr + 8'd1;
          active_remaining <= active_remaining - 8'd1;
        end
        active_wait_valid <= !active_ready;
      end
    end
  end

  // Completion, high in the cycle of the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done        <= 1'b0;
      load_done_number <= '0;
    end else begin
      load_done        <= write_go && active_last;
      load_done_number <= active_number;
    end
  end

  // Pattern loads. The dispatched count decides whether a test can start, since
  // any pattern load ahead of a test-slot op has been dispatched by the time
  // that op issues. The taken count starts at the descriptor port register and
  // is what software sees as waiting or running. It can reach nine: the port
  // register, four queued descriptors, four queued loads and the active one.
  logic       pattern_done;
  logic [2:0] pattern_count;
  logic [3:0] pattern_taken_count;

  assign pattern_done = write_go && active_last && active_target == TargetPattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_count       <= '0;
      pattern_taken_count <= '0;
    end else begin
      pattern_count       <= pattern_count + 3'(load_dispatch && load_target == TargetPattern) - 3'(pattern_done);
      pattern_taken_count <= pattern_taken_count + 4'(pattern_taken) - 4'(pattern_done);
    end
  end

  assign pattern_pending = pattern_count != 3'd0;
  assign pattern_waiting = pattern_taken || pattern_taken_count != 4'd0;

  // Write port
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= beat_entry[beat_read_ptr];
  end

  assign write_next   = write_go;
  assign write_target = active_target;
  assign write_addr   = active_addr;

  // Checks, from the first reset on, because flip-flops can power up with
  // any value
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (rst_n && checks_on) begin
      assert (!(beat_valid && beat_count == 3'd4 && !beat_pop));
      assert (!(load_dispatch && !load_room));
    end
  end

endmodule
