// In-order dispatcher, scoreboard and step issue. Loads and ops are numbered
// in dispatch order, and each records the youngest entry of the other kind that
// it must wait for, which the registered completion pulses clear. The current op
// issues one step per cycle, and the next op is taken from the queue while the
// last step issues, so ops follow each other without a gap.
module op_sequencer #(
  parameter int CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor queue head
  input  logic        desc_valid,
  input  logic [1:0]  desc_kind,
  input  logic [47:0] desc_fields,
  output logic        desc_pop,

  // load dispatch and completions
  input  logic        load_room,
  output logic        load_dispatch,
  output logic [1:0]  load_target,
  output logic [7:0]  load_start,
  output logic [7:0]  load_last,
  output logic [3:0]  load_number,
  output logic        load_wait_valid,
  output logic [3:0]  load_wait_number,
  input  logic        load_done,
  input  logic [3:0]  load_done_number,
  output logic        op_done,
  output logic [3:0]  op_done_number,
  output logic        pattern_dispatch,

  // issue conditions
  input  logic        drain_room,
  input  logic        next_restart,
  output logic [2:0]  next_ctx,

  // bank reads for the next cycle
  output logic        read_valid,
  output logic        read_act_bank,
  output logic [7:0]  read_act_addr,
  output logic        read_wgt_bank,
  output logic [7:0]  read_wgt_addr,

  // issued step
  output logic        step_valid,
  output logic [2:0]  step_ctx,
  output logic        step_first,
  output logic        step_preload,
  output logic        step_drain,
  output logic        step_slot,

  // preload table write
  output logic        preload_write,
  output logic [2:0]  preload_ctx,
  output logic [2:0]  preload_column,
  output logic [31:0] preload_value
);

  localparam logic [1:0] KindLoad      = 2'd0;
  localparam logic [1:0] KindOp        = 2'd1;
  localparam logic [1:0] KindPreload   = 2'd2;
  localparam logic [1:0] TargetPattern = 2'd2;
  localparam logic [1:0] TargetNone    = 2'd3;
  localparam logic [3:0] DrainSpacing  = 4'd8;

  function automatic logic still_waiting(logic valid, logic [3:0] number, logic done, logic [3:0] done_number);
    return valid && !(done && done_number == number);
  endfunction

  // Descriptor decode
  logic [1:0] kind;
  logic [1:0] target;
  logic       op_act_pair;
  logic       op_wgt_pair;
  logic       op_slot;
  logic       load_drop;
  logic       preload_drop;
  logic       pattern_hold;
  logic       queue_room;
  logic       dispatch_op;
  logic       dispatch_preload;
  logic       drop;
  logic [2:0] slot_pending;

  assign kind         = desc_kind;
  assign target       = desc_fields[17:16];
  assign op_act_pair  = desc_fields[3];
  assign op_wgt_pair  = desc_fields[12];
  assign op_slot      = desc_fields[32];
  assign load_drop    = target == TargetNone;
  assign preload_drop = desc_fields[6:4] == 3'd7 || 32'(desc_fields[2:0]) >= CONTEXTS;

  // A pattern load is held at dispatch until every test-slot op ahead of it
  // has issued its first step. Its dispatch clears the expected signature, and
  // those slots must still see the signature that was valid for them.
  assign pattern_hold = target == TargetPattern && slot_pending != 3'd0;

  assign load_dispatch    = desc_valid && kind == KindLoad && !load_drop && load_room && !pattern_hold;
  assign dispatch_op      = desc_valid && kind == KindOp && queue_room;
  assign dispatch_preload = desc_valid && kind == KindPreload && !preload_drop && queue_room;
  assign drop             = desc_valid && (kind == 2'd3
                                           || (kind == KindLoad && load_drop)
                                           || (kind == KindPreload && preload_drop));
  assign desc_pop         = load_dispatch || dispatch_op || dispatch_preload || drop;
  assign pattern_dispatch = load_dispatch && target == TargetPattern;

  // Scoreboard: youngest writer and reader of each bank pair
  logic [3:0] op_count;
  logic [3:0] load_count;
  logic [1:0] writer_valid;
  logic [3:0] writer_number [2];
  logic [1:0] reader_valid;
  logic [3:0] reader_number [2];
  logic [1:0] writer_pending;
  logic [1:0] reader_pending;

  for (genvar p = 0; p < 2; p++) begin : gen_pair
    assign writer_pending[p] = still_waiting(writer_valid[p], writer_number[p], load_done, load_done_number);
    assign reader_pending[p] = still_waiting(reader_valid[p], reader_number[p], op_done, op_done_number);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writer_valid[p]  <= 1'b0;
        writer_number[p] <= '0;
        reader_valid[p]  <= 1'b0;
        reader_number[p] <= '0;
      end else begin
        if (load_dispatch && target == 2'(p)) begin
          writer_valid[p]  <= 1'b1;
          writer_number[p] <= load_count;
        end else begin
          writer_valid[p] <= writer_pending[p];
        end

        if (dispatch_op && (op_act_pair == 1'(p) || op_wgt_pair == 1'(p))) begin
          reader_valid[p]  <= 1'b1;
          reader_number[p] <= op_count;
        end else begin
          reader_valid[p] <= reader_pending[p];
        end
      end
    end
  end

  assign load_target      = target;
  assign load_start       = desc_fields[7:0];
  assign load_last        = desc_fields[15:8];
  assign load_number      = load_count;
  assign load_wait_valid  = target != TargetPattern && reader_pending[target[0]];
  assign load_wait_number = reader_number[target[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_count     <= '0;
      load_count   <= '0;
      slot_pending <= '0;
    end else begin
      if (dispatch_op)
        op_count <= op_count + 4'd1;
      if (load_dispatch)
        load_count <= load_count + 4'd1;
      slot_pending <= slot_pending + 3'(dispatch_op && op_slot) - 3'(step_valid && step_slot);
    end
  end

  // Op queue
  logic [3:0]  queue_preload;
  logic [47:0] queue_fields [4];
  logic [3:0]  queue_number [4];
  logic [3:0]  queue_wait0_valid;
  logic [3:0]  queue_wait0_number [4];
  logic [3:0]  queue_wait1_valid;
  logic [3:0]  queue_wait1_number [4];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        new_wait0_valid;
  logic        new_wait1_valid;

  logic        head_valid;
  logic        head_preload;
  logic [47:0] head_fields;
  logic [3:0]  head_number;
  logic        head_wait0_valid;
  logic [3:0]  head_wait0_number;
  logic        head_wait1_valid;
  logic [3:0]  head_wait1_number;

  assign queue_room      = queue_count != 3'd4;
  assign queue_push      = dispatch_op || dispatch_preload;
  assign new_wait0_valid = kind == KindOp && writer_pending[op_act_pair];
  assign new_wait1_valid = kind == KindOp && op_wgt_pair != op_act_pair && writer_pending[op_wgt_pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr   <= '0;
      queue_read_ptr    <= '0;
      queue_count       <= '0;
      queue_preload     <= '0;
      queue_wait0_valid <= '0;
      queue_wait1_valid <= '0;
    end else begin
      if (queue_push)
        queue_write_ptr <= queue_write_ptr + 2'd1;
      if (queue_pop)
        queue_read_ptr <= queue_read_ptr + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);

      for (int i = 0; i < 4; i++) begin
        if (queue_push && queue_write_ptr == 2'(i)) begin
          queue_preload[i]     <= kind == KindPreload;
          queue_wait0_valid[i] <= new_wait0_valid;
          queue_wait1_valid[i] <= new_wait1_valid;
        end else begin
          queue_wait0_valid[i] <= still_waiting(queue_wait0_valid[i], queue_wait0_number[i], load_done, load_done_number);
          queue_wait1_valid[i] <= still_waiting(queue_wait1_valid[i], queue_wait1_number[i], load_done, load_done_number);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (queue_push && queue_write_ptr == 2'(i)) begin
        queue_fields[i]       <= desc_fields;
        queue_number[i]       <= op_count;
        queue_wait0_number[i] <= writer_number[op_act_pair];
        queue_wait1_number[i] <= writer_number[op_wgt_pair];
      end
    end
  end

  assign head_valid        = queue_count != 3'd0;
  assign head_preload      = queue_preload[queue_read_ptr];
  assign head_fields       = queue_fields[queue_read_ptr];
  assign head_number       = queue_number[queue_read_ptr];
  assign head_wait0_valid  = queue_wait0_valid[queue_read_ptr];
  assign head_wait0_number = queue_wait0_number[queue_read_ptr];
  assign head_wait1_valid  = queue_wait1_valid[queue_read_ptr];
  assign head_wait1_number = queue_wait1_number[queue_read_ptr];

  // Current op
  logic       cur_valid;
  logic       cur_started;
  logic [2:0] cur_ctx;
  logic       cur_first;
  logic       cur_preload;
  logic       cur_drain;
  logic       cur_slot;
  logic       cur_act_bank;
  logic [7:0] cur_act_addr;
  logic       cur_wgt_bank;
  logic [7:0] cur_wgt_addr;
  logic [7:0] cur_remaining;
  logic       cur_last;
  logic [3:0] cur_number;
  logic       cur_wait0_valid;
  logic [3:0] cur_wait0_number;
  logic       cur_wait1_valid;
  logic [3:0] cur_wait1_number;
  logic       step_op_start;

  // Issue decision
  logic       loads_ready;
  logic       drain_step;
  logic       drain_ok;
  logic       issue;
  logic       take_next;
  logic       pop_preload;
  logic [3:0] drain_gap;

  assign loads_ready = !still_waiting(cur_wait0_valid, cur_wait0_number, load_done, load_done_number)
                       && !still_waiting(cur_wait1_valid, cur_wait1_number, load_done, load_done_number);
  assign drain_step  = cur_drain && cur_last;

  // Drain hold: seven result words must be reservable and the drain network
  // must have captured the previous drain.
  assign drain_ok    = !drain_step || (drain_room && drain_gap == DrainSpacing);

  assign issue       = cur_valid && loads_ready && drain_ok;
  assign take_next   = head_valid && !head_preload && (!cur_valid || (issue && cur_last));

  // A preload behind the current op waits until that op's first step has left
  // the issue stage, so that its table write lands after the step's read.
  assign pop_preload = head_valid && head_preload && (!cur_valid || cur_started) && !step_op_start;
  assign queue_pop   = take_next || pop_preload;

  assign next_ctx = cur_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid       <= 1'b0;
      cur_started     <= 1'b0;
      cur_ctx         <= '0;
      cur_first       <= 1'b0;
      cur_preload     <= 1'b0;
      cur_drain       <= 1'b0;
      cur_slot        <= 1'b0;
      cur_act_bank    <= 1'b0;
      cur_wgt_bank    <= 1'b0;
      cur_last        <= 1'b0;
      cur_wait0_valid <= 1'b0;
      cur_wait1_valid <= 1'b0;
    end else if (take_next) begin
      cur_valid        <= 1'b1;
      cur_started      <= 1'b0;
      cur_ctx          <= head_fields[2:0];
      cur_act_bank     <= head_fields[3];
      cur_act_addr     <= head_fields[11:4];
      cur_wgt_bank     <= head_fields[12];
      cur_wgt_addr     <= head_fields[20:13];
      cur_remaining    <= head_fields[28:21];
      cur_last         <= head_fields[28:21] == 8'd0;
      cur_first        <= head_fields[29];
      cur_preload      <= head_fields[30];
      cur_drain        <= head_fields[31];
      cur_slot         <= head_fields[32];
      cur_number       <= head_number;
      cur_wait0_valid  <= still_waiting(head_wait0_valid, head_wait0_number, load_done, load_done_number);
      cur_wait0_number <= head_wait0_number;
      cur_wait1_valid  <= still_waiting(head_wait1_valid, head_wait1_number, load_done, load_done_number);
      cur_wait1_number <= head_wait1_number;
    end else begin
      if (issue && cur_last)
        cur_valid <= 1'b0;
      if (issue) begin
        cur_started   <= 1'b1;
        cur_act_addr  <= cur_act_addr + 8'd1;
        cur_wgt_addr  <= cur_wgt_addr + 8'd1;
        cur_remaining <= cur_remaining - 8'd1;
        cur_last      <= cur_remaining == 8'd1;
      end
      cur_wait0_valid <= still_waiting(cur_wait0_valid, cur_wait0_number, load_done, load_done_number);
      cur_wait1_valid <= still_waiting(cur_wait1_valid, cur_wait1_number, load_done, load_done_number);
    end
  end

  assign read_valid    = issue;
  assign read_act_bank = cur_act_bank;
  assign read_act_addr = cur_act_addr;
  assign read_wgt_bank = cur_wgt_bank;
  assign read_wgt_addr = cur_wgt_addr;

  // Issued step and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid     <= 1'b0;
      step_ctx       <= '0;
      step_first     <= 1'b0;
      step_preload   <= 1'b0;
      step_drain     <= 1'b0;
      step_slot      <= 1'b0;
      step_op_start  <= 1'b0;
      op_done        <= 1'b0;
      op_done_number <= '0;
      drain_gap      <= DrainSpacing;
    end else begin
      step_valid     <= issue;
      if (issue)
        step_ctx <= cur_ctx;
      step_first     <= issue && !cur_started && (cur_first || next_restart);
      step_preload   <= issue && !cur_started && cur_first && cur_preload;
      step_drain     <= issue && drain_step;
      step_slot      <= issue && !cur_started && cur_slot;
      step_op_start  <= issue && !cur_started;
      op_done        <= issue && cur_last;
      if (issue)
        op_done_number <= cur_number;
      if (issue && drain_step)
        drain_gap <= 4'd1;
      else if (drain_gap != DrainSpacing)
        drain_gap <= drain_gap + 4'd1;
    end
  end

  // Preload table write, one cycle after the queue pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_write <= 1'b0;
    end else begin
      preload_write <= pop_preload;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_preload) begin
      preload_ctx    <= head_fields[2:0];
      preload_column <= head_fields[6:4];
      preload_value  <= head_fields[47:16];
    end
  end

  // Checks, from the first reset on, because flip-flops can power up with
  // any value
  logic checks_on;
  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (rst_n && checks_on) begin
      assert (!((dispatch_op || dispatch_preload) && !queue_room));
      assert (!step_drain || drain_gap == 4'd1);
    end
  end

endmodule
