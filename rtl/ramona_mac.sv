// Ramona-MAC top level: port registers, the top units and the eight tiles.
module ramona_mac #(
  parameter int CONTEXTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  // Descriptor bits 61:48 are reserved and never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  desc_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,

  output logic         safety_fault,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // Only htrans[1] matters, since BUSY is treated as IDLE.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  // Chains 16 to 19 are stitched through the top's own flops during layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Reset retiming. The core units run on the registered core reset. The
  // ready and valid port registers follow the pin itself, so that they drop in
  // the cycle after the reset is sampled.
  logic core_alive;
  logic fabric_alive;

  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_alive <= fabric_rst_n;
  end

  // Operand stream port
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_clk;
  logic         in_ready_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= in_ready_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_alive)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid && in_ready;
  end

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (in_valid && in_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  // Descriptor port
  logic        desc_beat_valid;
  logic [49:0] desc_beat_data;
  logic        desc_beat_clk;
  logic        desc_ready_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      desc_ready <= 1'b0;
    else
      desc_ready <= desc_ready_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_alive)
      desc_beat_valid <= 1'b0;
    else
      desc_beat_valid <= desc_valid && desc_ready;
  end

  clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (desc_valid && desc_ready),
    .test_enable (scan_en),
    .gated_clk   (desc_beat_clk)
  );

  always_ff @(posedge desc_beat_clk) begin
    desc_beat_data <= {desc_data[63:62], desc_data[47:0]};
  end

  // Descriptor queue
  logic        desc_head_valid;
  logic [49:0] desc_head;
  logic        desc_pop;

  desc_queue u_desc_queue (
    .clk        (core_clk),
    .rst_n      (core_alive),
    .scan_en    (scan_en),
    .push       (desc_beat_valid),
    .push_data  (desc_beat_data),
    .ready      (desc_ready),
    .ready_next (desc_ready_next),
    .head_valid (desc_head_valid),
    .head_data  (desc_head),
    .pop        (desc_pop)
  );

  // Sequencer
  logic        load_room;
  logic        load_dispatch;
  logic [1:0]  load_target;
  logic [7:0]  load_start;
  logic [7:0]  load_last;
  logic [3:0]  load_number;
  logic        load_wait_valid;
  logic [3:0]  load_wait_number;
  logic        load_done;
  logic [3:0]  load_done_number;
  logic        op_done;
  logic [3:0]  op_done_number;
  logic        pattern_dispatch;
  logic        drain_room;
  logic        test_running;
  logic        next_restart;
  logic [2:0]  next_ctx;
  logic        read_valid;
  logic        read_act_bank;
  logic [7:0]  read_act_addr;
  logic        read_wgt_bank;
  logic [7:0]  read_wgt_addr;
  logic        step_valid;
  logic [2:0]  step_ctx;
  logic        step_first;
  logic        step_preload;
  logic        step_drain;
  logic        step_slot;
  logic        preload_write;
  logic [2:0]  preload_write_ctx;
  logic [2:0]  preload_write_column;
  logic [31:0] preload_write_value;

  op_sequencer #(
    .CONTEXTS (CONTEXTS)
  ) u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_alive),
    .desc_valid       (desc_head_valid),
    .desc_kind        (desc_head[49:48]),
    .desc_fields      (desc_head[47:0]),
    .desc_pop         (desc_pop),
    .load_room        (load_room),
    .load_dispatch    (load_dispatch),
    .load_target      (load_target),
    .load_start       (load_start),
    .load_last        (load_last),
    .load_number      (load_number),
    .load_wait_valid  (load_wait_valid),
    .load_wait_number (load_wait_number),
    .load_done        (load_done),
    .load_done_number (load_done_number),
    .op_done          (op_done),
    .op_done_number   (op_done_number),
    .pattern_dispatch (pattern_dispatch),
    .drain_room       (drain_room),
    .next_restart     (next_restart),
    .next_ctx         (next_ctx),
    .read_valid       (read_valid),
    .read_act_bank    (read_act_bank),
    .read_act_addr    (read_act_addr),
    .read_wgt_bank    (read_wgt_bank),
    .read_wgt_addr    (read_wgt_addr),
    .step_valid       (step_valid),
    .step_ctx         (step_ctx),
    .step_first       (step_first),
    .step_preload     (step_preload),
    .step_drain       (step_drain),
    .step_slot        (step_slot),
    .preload_write    (preload_write),
    .preload_ctx      (preload_write_ctx),
    .preload_column   (preload_write_column),
    .preload_value    (preload_write_value)
  );

  // Stream loader
  logic         pattern_taken;
  logic         pattern_busy;
  logic         pattern_pending;
  logic         pattern_waiting;
  logic         write_next;
  logic [1:0]   write_target;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  // A pattern load counts as waiting from the port register on
  assign pattern_taken = desc_beat_valid && desc_beat_data[49:48] == 2'd0 && desc_beat_data[17:16] == 2'd2;

  stream_loader u_loader (
    .clk              (core_clk),
    .rst_n            (core_alive),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .in_ready         (in_ready),
    .in_ready_next    (in_ready_next),
    .load_dispatch    (load_dispatch),
    .load_target      (load_target),
    .load_start       (load_start),
    .load_last        (load_last),
    .load_number      (load_number),
    .load_wait_valid  (load_wait_valid),
    .load_wait_number (load_wait_number),
    .load_room        (load_room),
    .op_done          (op_done),
    .op_done_number   (op_done_number),
    .load_done        (load_done),
    .load_done_number (load_done_number),
    .pattern_taken    (pattern_taken),
    .pattern_busy     (pattern_busy),
    .pattern_pending  (pattern_pending),
    .pattern_waiting  (pattern_waiting),
    .write_next       (write_next),
    .write_target     (write_target),
    .write_addr       (write_addr),
    .write_data       (write_data)
  );

  // Operand feeder
  logic [55:0] weight_word;
  logic [63:0] step_act_west;
  logic [63:0] step_act_east;

  operand_feeder u_feeder (
    .clk           (core_clk),
    .rst_n         (core_alive),
    .scan_en       (scan_en),
    .write_next    (write_next),
    .write_target  (write_target),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_act_bank (read_act_bank),
    .read_act_addr (read_act_addr),
    .read_wgt_bank (read_wgt_bank),
    .read_wgt_addr (read_wgt_addr),
    .weight_word   (weight_word),
    .step_act_west (step_act_west),
    .step_act_east (step_act_east)
  );

  // Preload table
  logic [2:0]       preload_read_ctx;
  logic             preload_read_enable;
  logic [6:0][31:0] preload_values;

  preload_table #(
    .CONTEXTS (CONTEXTS)
  ) u_preload (
    .clk          (core_clk),
    .rst_n        (core_alive),
    .scan_en      (scan_en),
    .write        (preload_write),
    .write_ctx    (preload_write_ctx),
    .write_column (preload_write_column),
    .write_value  (preload_write_value),
    .read_ctx     (preload_read_ctx),
    .read_enable  (preload_read_enable),
    .read_values  (preload_values)
  );

  // Column remap
  logic             fault;
  logic [2:0]       fault_column;
  logic             test_pass;
  logic             test_fail;
  logic             test_skip;
  logic [2:0]       test_column;
  logic [2:0]       map;
  logic             column_free;
  logic             drain_valid;
  logic [2:0]       drain_tag;
  logic [7:0]       tile_valid;
  logic [2:0]       tile_ctx;
  logic             tile_first;
  logic             tile_drain;
  logic [7:0][7:0]  tile_weight;
  logic [7:0][31:0] tile_preload;

  column_remap #(
    .CONTEXTS (CONTEXTS)
  ) u_remap (
    .clk              (core_clk),
    .rst_n            (core_alive),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_ctx         (step_ctx),
    .step_first       (step_first),
    .step_preload     (step_preload),
    .step_drain       (step_drain),
    .next_ctx         (next_ctx),
    .next_restart     (next_restart),
    .fault            (fault),
    .fault_column     (fault_column),
    .test_pass        (test_pass),
    .test_column      (test_column),
    .map              (map),
    .column_free      (column_free),
    .drain_valid      (drain_valid),
    .drain_tag        (drain_tag),
    .preload_ctx      (preload_read_ctx),
    .preload_enable   (preload_read_enable),
    .preload_values   (preload_values),
    .weight_word      (weight_word),
    .tile_valid       (tile_valid),
    .tile_ctx         (tile_ctx),
    .tile_first       (tile_first),
    .tile_drain       (tile_drain),
    .tile_weight      (tile_weight),
    .tile_preload     (tile_preload)
  );

  // Test sequencer
  logic             test_enable;
  logic             sig_valid;
  logic [63:0]      expected;
  logic [7:0]       test_sel;
  logic             tv_valid;
  logic             tv_first;
  logic             tv_compact;
  logic             tv_drain;
  logic [2:0]       tv_ctx;
  logic [63:0]      tv_act;
  logic [7:0]       tv_wgt;
  logic [2:0]       sig_sel;
  logic [7:0][7:0]  sig_byte;

  test_sequencer u_test (
    .clk             (core_clk),
    .rst_n           (core_alive),
    .scan_en         (scan_en),
    .step_slot       (step_slot),
    .test_enable     (test_enable),
    .sig_valid       (sig_valid),
    .fault           (fault),
    .pattern_pending (pattern_pending),
    .column_free     (column_free),
    .map             (map),
    .expected        (expected),
    .test_running    (test_running),
    .pattern_busy    (pattern_busy),
    .test_column     (test_column),
    .test_pass       (test_pass),
    .test_fail       (test_fail),
    .test_skip       (test_skip),
    .write_next      (write_next),
    .write_target    (write_target),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .test_sel        (test_sel),
    .tv_valid        (tv_valid),
    .tv_first        (tv_first),
    .tv_compact      (tv_compact),
    .tv_drain        (tv_drain),
    .tv_ctx          (tv_ctx),
    .tv_act          (tv_act),
    .tv_wgt          (tv_wgt),
    .sig_sel         (sig_sel),
    .sig_byte        (sig_byte)
  );

  // Drain network and output packer
  logic [7:0][255:0] drain_data;
  logic              fifo_write_next;
  logic [255:0]      fifo_write_data;

  drain_network u_drain (
    .clk             (core_clk),
    .rst_n           (core_alive),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_tag       (drain_tag),
    .drain_data      (drain_data),
    .fifo_write_next (fifo_write_next),
    .fifo_write_data (fifo_write_data)
  );

  output_packer u_packer (
    .clk             (core_clk),
    .rst_n           (core_alive),
    .port_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .fifo_write_next (fifo_write_next),
    .fifo_write_data (fifo_write_data),
    .drain_reserve   (step_valid && step_drain),
    .drain_room      (drain_room),
    .out_ready       (out_ready),
    .out_valid       (out_valid),
    .out_data        (out_data)
  );

  // Register crossings
  logic        write_request;
  logic [1:0]  write_kind;
  logic [63:0] write_value;
  logic        write_ack;
  logic        write_reject;
  logic        core_power_on;
  logic        status_toggle;
  logic        status_ack;
  logic        status_test_enable;
  logic        status_fault;
  logic [2:0]  status_fault_column;
  logic [2:0]  status_map;
  logic        status_sig_valid;
  logic        status_test_running;
  logic        status_pattern_load;
  logic [31:0] status_test_pass;
  logic [31:0] status_test_skip;
  logic [31:0] status_step_count;
  logic [31:0] status_step_span;

  core_regs u_core_regs (
    .clk                 (core_clk),
    .rst_n               (core_alive),
    .scan_en             (scan_en),
    .fabric_alive        (fabric_alive),
    .write_request       (write_request),
    .write_kind          (write_kind),
    .write_value         (write_value),
    .write_ack           (write_ack),
    .write_reject        (write_reject),
    .power_on_flag       (core_power_on),
    .status_ack          (status_ack),
    .status_toggle       (status_toggle),
    .status_test_enable  (status_test_enable),
    .status_fault        (status_fault),
    .status_fault_column (status_fault_column),
    .status_map          (status_map),
    .status_sig_valid    (status_sig_valid),
    .status_test_running (status_test_running),
    .status_pattern_load (status_pattern_load),
    .status_test_pass    (status_test_pass),
    .status_test_skip    (status_test_skip),
    .status_step_count   (status_step_count),
    .status_step_span    (status_step_span),
    .test_pass           (test_pass),
    .test_fail           (test_fail),
    .test_skip           (test_skip),
    .test_column         (test_column),
    .step_issue          (step_valid),
    .pattern_dispatch    (pattern_dispatch),
    .pattern_waiting     (pattern_waiting),
    .test_running        (test_running),
    .map                 (map),
    .test_enable         (test_enable),
    .sig_valid           (sig_valid),
    .expected            (expected),
    .fault               (fault),
    .fault_column        (fault_column),
    .safety_fault        (safety_fault)
  );

  ahb_regs u_ahb_regs (
    .clk                 (fabric_clk),
    .rst_n               (fabric_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_transfer        (ahb_htrans[1]),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .core_alive          (core_alive),
    .core_power_on       (core_power_on),
    .write_request       (write_request),
    .write_kind          (write_kind),
    .write_value         (write_value),
    .write_ack           (write_ack),
    .write_reject        (write_reject),
    .status_toggle       (status_toggle),
    .status_ack          (status_ack),
    .status_test_enable  (status_test_enable),
    .status_fault        (status_fault),
    .status_fault_column (status_fault_column),
    .status_map          (status_map),
    .status_sig_valid    (status_sig_valid),
    .status_test_running (status_test_running),
    .status_pattern_load (status_pattern_load),
    .status_test_pass    (status_test_pass),
    .status_test_skip    (status_test_skip),
    .status_step_count   (status_step_count),
    .status_step_span    (status_step_span)
  );

  // Tiles, physical columns 0 to 7 from west to east
  mac_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[0]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_west),
    .step_wgt   (tile_weight[0]),
    .step_pre   (tile_preload[0]),
    .test_sel   (test_sel[0]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[0]),
    .drain_data (drain_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  mac_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[1]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_west),
    .step_wgt   (tile_weight[1]),
    .step_pre   (tile_preload[1]),
    .test_sel   (test_sel[1]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[1]),
    .drain_data (drain_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  mac_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[2]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_west),
    .step_wgt   (tile_weight[2]),
    .step_pre   (tile_preload[2]),
    .test_sel   (test_sel[2]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[2]),
    .drain_data (drain_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  mac_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[3]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_west),
    .step_wgt   (tile_weight[3]),
    .step_pre   (tile_preload[3]),
    .test_sel   (test_sel[3]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[3]),
    .drain_data (drain_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  mac_tile u_tile4 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[4]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_east),
    .step_wgt   (tile_weight[4]),
    .step_pre   (tile_preload[4]),
    .test_sel   (test_sel[4]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[4]),
    .drain_data (drain_data[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  mac_tile u_tile5 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[5]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_east),
    .step_wgt   (tile_weight[5]),
    .step_pre   (tile_preload[5]),
    .test_sel   (test_sel[5]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[5]),
    .drain_data (drain_data[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  mac_tile u_tile6 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[6]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_east),
    .step_wgt   (tile_weight[6]),
    .step_pre   (tile_preload[6]),
    .test_sel   (test_sel[6]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[6]),
    .drain_data (drain_data[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  mac_tile u_tile7 (
    .core_clk   (core_clk),
    .core_rst_n (core_alive),
    .step_valid (tile_valid[7]),
    .step_ctx   (tile_ctx),
    .step_first (tile_first),
    .step_drain (tile_drain),
    .step_act   (step_act_east),
    .step_wgt   (tile_weight[7]),
    .step_pre   (tile_preload[7]),
    .test_sel   (test_sel[7]),
    .tv_valid   (tv_valid),
    .tv_first   (tv_first),
    .tv_compact (tv_compact),
    .tv_drain   (tv_drain),
    .tv_ctx     (tv_ctx),
    .tv_act     (tv_act),
    .tv_wgt     (tv_wgt),
    .sig_sel    (sig_sel),
    .sig_byte   (sig_byte[7]),
    .drain_data (drain_data[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Top chains, stitched during layout
  assign scan_out[19:16] = 4'd0;

endmodule
