// AHB-Lite slave on fabric_clk with the fabric-side registers and mirrors.
// Every transfer gets one wait state for the decode. Writes to core-side
// registers go on by a four-phase handshake and hold the bus until the core
// answers: OKAY when it accepted the write, ERROR when it was in reset.
module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_transfer,   // htrans[1], NONSEQ or SEQ
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core reset state
  input  logic        core_alive,
  input  logic        core_power_on,

  // writes to the core
  output logic        write_request,
  output logic [1:0]  write_kind,
  output logic [63:0] write_value,
  input  logic        write_ack,
  input  logic        write_reject,

  // status snapshot from the core
  input  logic        status_toggle,
  output logic        status_ack,
  input  logic        status_test_enable,
  input  logic        status_fault,
  input  logic [2:0]  status_fault_column,
  input  logic [2:0]  status_map,
  input  logic        status_sig_valid,
  input  logic        status_test_running,
  input  logic        status_pattern_load,
  input  logic [31:0] status_test_pass,
  input  logic [31:0] status_test_skip,
  input  logic [31:0] status_step_count,
  input  logic [31:0] status_step_span
);

  localparam logic [31:0] IdValue = 32'h524D_4143;

  // Write kinds, encoded as in core_regs
  localparam logic [1:0] WriteControl    = 2'd0;
  localparam logic [1:0] WriteFaultClear = 2'd1;
  localparam logic [1:0] WriteSignature  = 2'd2;
  localparam logic [1:0] WritePerfClear  = 2'd3;

  // Word index of each register
  localparam logic [9:0] RegId         = 10'd0;
  localparam logic [9:0] RegControl    = 10'd1;
  localparam logic [9:0] RegStatus     = 10'd2;
  localparam logic [9:0] RegFaultClear = 10'd3;
  localparam logic [9:0] RegSigLo      = 10'd4;
  localparam logic [9:0] RegSigHi      = 10'd5;
  localparam logic [9:0] RegTestPass   = 10'd6;
  localparam logic [9:0] RegTestSkip   = 10'd7;
  localparam logic [9:0] RegStepCount  = 10'd8;
  localparam logic [9:0] RegStepSpan   = 10'd9;
  localparam logic [9:0] RegPerfClear  = 10'd10;

  typedef enum logic [2:0] {
    StateIdle,
    StateDecode,
    StateError,
    StateAckLow,
    StateCoreWait
  } state_t;

  // Crossings
  logic core_alive_sync;
  logic ack_sync;
  logic reject_sync;
  logic power_on_sync;
  logic toggle_sync;
  logic core_in_reset;

  cdc_sync u_core_alive_sync (
    .clk      (clk),
    .data_in  (core_alive),
    .data_out (core_alive_sync)
  );

  cdc_sync u_ack_sync (
    .clk      (clk),
    .data_in  (write_ack),
    .data_out (ack_sync)
  );

  cdc_sync u_reject_sync (
    .clk      (clk),
    .data_in  (write_reject),
    .data_out (reject_sync)
  );

  cdc_sync u_power_on_sync (
    .clk      (clk),
    .data_in  (core_power_on),
    .data_out (power_on_sync)
  );

  cdc_sync u_toggle_sync (
    .clk      (clk),
    .data_in  (status_toggle),
    .data_out (toggle_sync)
  );

  assign core_in_reset = !core_alive_sync;

  // Status mirror. The acknowledge follows the synchronized toggle, also in
  // reset, so a fabric reset never copies a snapshot that is changing. The
  // mirrors clear on the core's power-on flag, which can arrive after the
  // fabric reset has ended.
  logic        mirror_capture;
  logic        mirror_test_enable;
  logic        mirror_fault;
  logic [2:0]  mirror_fault_column;
  logic [2:0]  mirror_map;
  logic        mirror_sig_valid;
  logic        mirror_test_running;
  logic        mirror_pattern_load;
  logic [31:0] mirror_test_pass;
  logic [31:0] mirror_test_skip;
  logic [31:0] mirror_step_count;
  logic [31:0] mirror_step_span;

  assign mirror_capture = rst_n && toggle_sync != status_ack;

  always_ff @(posedge clk) begin
    status_ack <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (power_on_sync) begin
      mirror_test_enable  <= 1'b0;
      mirror_fault        <= 1'b0;
      mirror_fault_column <= '0;
      mirror_map          <= 3'd7;
      mirror_sig_valid    <= 1'b0;
      mirror_test_running <= 1'b0;
      mirror_pattern_load <= 1'b0;
      mirror_test_pass    <= '0;
      mirror_test_skip    <= '0;
      mirror_step_count   <= '0;
      mirror_step_span    <= '0;
    end else if (mirror_capture) begin
      mirror_test_enable  <= status_test_enable;
      mirror_fault        <= status_fault;
      mirror_fault_column <= status_fault_column;
      mirror_map          <= status_map;
      mirror_sig_valid    <= status_sig_valid;
      mirror_test_running <= status_test_running;
      mirror_pattern_load <= status_pattern_load;
      mirror_test_pass    <= status_test_pass;
      mirror_test_skip    <= status_test_skip;
      mirror_step_count   <= status_step_count;
      mirror_step_span    <= status_step_span;
    end
  end

  // Address phase
  logic       accept;
  logic [9:0] addr_index;
  logic [1:0] addr_offset;
  logic       addr_write;
  logic [2:0] addr_size;

  assign accept = ahb_hsel && ahb_transfer && ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_index  <= '0;
      addr_offset <= '0;
      addr_write  <= 1'b0;
      addr_size   <= '0;
    end else if (accept) begin
      addr_index  <= ahb_haddr[11:2];
      addr_offset <= ahb_haddr[1:0];
      addr_write  <= ahb_hwrite;
      addr_size   <= ahb_hsize;
    end
  end

  // Decode
  logic [31:0] sig_lo;
  logic [31:0] sig_hi;
  logic        bad_transfer;
  logic        core_write;
  logic [1:0]  core_kind;
  logic [31:0] read_value;

  assign bad_transfer = addr_size != 3'd2 || addr_offset != 2'd0;

  always_comb begin
    core_write = addr_write;
    core_kind  = WriteControl;
    case (addr_index)
      RegControl:    core_kind = WriteControl;
      RegFaultClear: core_kind = WriteFaultClear;
      RegSigHi:      core_kind = WriteSignature;
      RegPerfClear:  core_kind = WritePerfClear;
      default:       core_write = 1'b0;
    endcase
  end

  always_comb begin
    case (addr_index)
      RegId:        read_value = IdValue;
      RegControl:   read_value = {31'd0, mirror_test_enable};
      RegStatus:    read_value = {21'd0,
                                  mirror_pattern_load,
                                  mirror_test_running,
                                  mirror_sig_valid,
                                  mirror_map,
                                  mirror_fault_column,
                                  mirror_fault,
                                  core_in_reset};
      RegSigLo:     read_value = sig_lo;
      RegSigHi:     read_value = sig_hi;
      RegTestPass:  read_value = mirror_test_pass;
      RegTestSkip:  read_value = mirror_test_skip;
      RegStepCount: read_value = mirror_step_count;
      RegStepSpan:  read_value = mirror_step_span;
      default:      read_value = '0;
    endcase
  end

  // Transfer state
  logic   answer_sync;
  state_t state;

  assign answer_sync = ack_sync || reject_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= StateIdle;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      write_request <= 1'b0;
      sig_lo        <= '0;
      sig_hi        <= '0;
    end else begin
      case (state)
        StateDecode: begin
          if (bad_transfer) begin
            state     <= StateError;
            ahb_hresp <= 1'b1;
          end else if (!addr_write) begin
            state         <= StateIdle;
            ahb_hrdata    <= read_value;
            ahb_hreadyout <= 1'b1;
          end else if (core_write && answer_sync) begin
            state <= StateAckLow;
          end else if (core_write) begin
            state         <= StateCoreWait;
            write_request <= 1'b1;
          end else begin
            if (addr_index == RegSigLo)
              sig_lo <= ahb_hwdata;
            state         <= StateIdle;
            ahb_hreadyout <= 1'b1;
          end
        end

        StateError: begin
          state         <= StateIdle;
          ahb_hreadyout <= 1'b1;
        end

        StateAckLow: begin
          if (!answer_sync) begin
            state         <= StateCoreWait;
            write_request <= 1'b1;
          end
        end

        StateCoreWait: begin
          if (ack_sync) begin
            if (write_kind == WriteSignature)
              sig_hi <= write_value[63:32];
            state         <= StateIdle;
            write_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (reject_sync) begin
            state         <= StateError;
            write_request <= 1'b0;
            ahb_hresp     <= 1'b1;
          end
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            state         <= StateDecode;
            ahb_hreadyout <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // Held write value
  always_ff @(posedge clk) begin
    if (state == StateDecode && core_write) begin
      write_kind  <= core_kind;
      write_value <= core_kind == WriteSignature ? {ahb_hwdata, sig_lo} : {32'd0, ahb_hwdata};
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
      assert (!write_request || state == StateCoreWait);
      assert (!(ack_sync && reject_sync));
    end
  end

endmodule
