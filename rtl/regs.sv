// Registers and command decoder

module regs #(
  parameter int FIR_MACS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [55:0] cmd,
  input  logic        dn_error,
  input  logic        fifo_overflow,
  input  logic        marker_error,
  input  logic        sample_overrange,
  input  logic        dp_running,
  input  logic        bist_busy,
  input  logic        tune_busy,
  input  logic        dp_draining,
  input  logic        bist_done,
  input  logic [15:0] bist_fail_count,
  input  logic [1:0]  trk_state,
  input  logic [1:0]  raw_state,
  input  logic [10:0] trk_count,
  input  logic [10:0] raw_count,
  input  logic        dump_busy,
  input  logic        history_undumped,
  input  logic        tune_valid,
  input  logic [15:0] tune_x,
  input  logic [15:0] tune_y,
  output logic        run,
  output logic        dp_reset,
  output logic        adc_reset,
  output logic        records_on,
  output logic        tune_on,
  output logic [6:0]  turn_length,
  output logic [7:0]  fir_taps,
  output logic [1:0]  fir_phase,
  output logic [31:0] nco_inc,
  output logic [2:0]  trig_enable,
  output logic [10:0] trk_post,
  output logic [10:0] raw_post,
  output logic [15:0] threshold,
  output logic [7:0]  tune_lo,
  output logic [7:0]  tune_hi,
  output logic [8:0]  bist_mask,
  output logic        restart,
  output logic        trigger,
  output logic        arm_trk,
  output logic        arm_raw,
  output logic        dump_trk,
  output logic        dump_raw,
  output logic        bist_start,
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [15:0] rsp_addr,
  output logic [31:0] rsp_data
);

  localparam logic [7:0]  OP_WRITE          = 8'h01;
  localparam logic [7:0]  OP_READ           = 8'h02;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_TURN_LENGTH  = 16'h0003;
  localparam logic [15:0] ADDR_FIR_TAPS     = 16'h0004;
  localparam logic [15:0] ADDR_FIR_PHASE    = 16'h0005;
  localparam logic [15:0] ADDR_NCO_INC      = 16'h0006;
  localparam logic [15:0] ADDR_TRIG_CONFIG  = 16'h0007;
  localparam logic [15:0] ADDR_TRK_POST     = 16'h0008;
  localparam logic [15:0] ADDR_RAW_POST     = 16'h0009;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h000A;
  localparam logic [15:0] ADDR_TUNE_RANGE   = 16'h000B;
  localparam logic [15:0] ADDR_COMMAND      = 16'h000C;
  localparam logic [15:0] ADDR_BIST_MASK    = 16'h000D;
  localparam logic [15:0] ADDR_TUNE_RESULT  = 16'h000E;
  localparam logic [15:0] ADDR_BUFFER_COUNT = 16'h000F;
  localparam logic [15:0] ADDR_DN_ERRORS    = 16'h0010;
  localparam logic [15:0] ADDR_BIST_FAILS   = 16'h0011;
  localparam logic [7:0]  COEF_PAGE         = 8'h10;

  localparam logic [31:0] CHIP_ID           = 32'h5642_0002;
  localparam logic [1:0]  STATE_FROZEN      = 2'd3;
  localparam int          LIMIT_SCALE       = 5 * FIR_MACS;

  // Wait this long after every command before taking the next, so that the
  // busy and state inputs already show the effect of its last pulse.
  localparam logic [3:0]  SETTLE_CYCLES     = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    COEF_WAIT,
    RESPOND,
    SETTLE
  } state_t;

  state_t      state;
  logic [3:0]  settle_count;
  logic [7:0]  opcode;
  logic [15:0] address;
  logic [31:0] data;

  logic        is_write;
  logic        is_read;
  logic        is_coef;
  logic        exec;
  logic        setup_open;
  logic        run_rise;
  logic [15:0] tap_product;
  logic [15:0] tap_limit;
  logic        taps_over;
  logic        arm_refused;
  logic        dump_refused;
  logic        bist_refused;
  logic        write_ok;
  logic        accept_write;
  logic        coef_go;
  logic        refuse;
  logic        command_go;
  logic        restart_go;
  logic [4:0]  status_clear;
  logic [31:0] read_value;
  logic [14:0] status;

  logic        fifo_overflow_seen;
  logic        cmd_error_seen;
  logic        marker_error_seen;
  logic        bist_fail_seen;
  logic        bist_done_seen;
  logic        adc_overrange_seen;
  logic        dumping_raw;
  logic [31:0] tune_result;
  logic [15:0] dn_errors;
  logic [15:0] bist_fails;

  logic        trigger_wait;
  logic [1:0]  dump_trk_wait;
  logic [1:0]  dump_raw_wait;
  logic [2:0]  bist_wait;

  // decode the command
  assign is_write = (opcode == OP_WRITE);
  assign is_read  = (opcode == OP_READ);
  assign is_coef  = (address[15:8] == COEF_PAGE);
  assign exec     = (state == EXEC);

  // compare the taps with the limit for the current turn length
  // Register the result to keep the multiply out of the write decision. Both
  // inputs change only on writes, and the next command is several cycles later.
  assign tap_product = 16'(LIMIT_SCALE) * {9'd0, turn_length};
  assign tap_limit   = (tap_product >> 4) - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_over <= 1'b0;
    end else begin
      taps_over <= ({8'd0, fir_taps} > tap_limit);
    end
  end

  // refusals
  assign setup_open = !run && !bist_busy;
  assign run_rise   = data[0] && !run;

  // A dump bit in the same write counts as a running dump for BIST start,
  // because the bits act in the order arm, trigger, dump, BIST start. No BIST
  // start can meet a waiting COEF read, because the decoder takes no command
  // until the read's response has left. After run is cleared the datapath
  // drains through COEF into the turn buffer, and the tune estimator goes on
  // using FFT0 and FFT1 until its transform has reported. The raw buffer
  // writes its last sample set two cycles after run clears, well ahead of the
  // BIST start pulse.
  assign arm_refused  = (data[1] && (bist_busy || (dump_busy && !dumping_raw)))
                     || (data[2] && (bist_busy || (dump_busy && dumping_raw)));
  assign dump_refused = (data[3] || data[4]) && (dump_busy || bist_busy || (data[3] && data[4]));
  assign bist_refused = data[5] && (run || dp_draining || bist_busy || tune_busy || dump_busy || data[3] || data[4]
                     || (history_undumped && !data[6]));

  always_comb begin
    case (address)
      ADDR_CONTROL:     write_ok = !(run_rise && (taps_over || bist_busy));
      ADDR_STATUS:      write_ok = 1'b1;
      ADDR_TURN_LENGTH: write_ok = setup_open && data >= 32'd32 && data <= 32'd64;
      ADDR_FIR_TAPS:    write_ok = setup_open && data >= 32'd1 && data <= 32'd128;
      ADDR_FIR_PHASE:   write_ok = setup_open;
      ADDR_NCO_INC:     write_ok = 1'b1;
      ADDR_TRIG_CONFIG: write_ok = 1'b1;
      ADDR_TRK_POST:    write_ok = 1'b1;
      ADDR_RAW_POST:    write_ok = 1'b1;
      ADDR_THRESHOLD:   write_ok = 1'b1;
      ADDR_TUNE_RANGE:  write_ok = 1'b1;
      ADDR_COMMAND:     write_ok = !(arm_refused || dump_refused || bist_refused);
      ADDR_BIST_MASK:   write_ok = 1'b1;
      default:          write_ok = is_coef && setup_open && !dp_reset;
    endcase
  end

  // outcome of the command
  assign accept_write = exec && is_write && write_ok && !is_coef;
  // COEF sits behind the FIR, which is held in reset by dp_reset, so COEF
  // accesses are refused then; a refused read answers 0.
  assign coef_go      = exec && is_coef && !dp_reset && (is_read || (is_write && write_ok));
  assign refuse       = exec && ((!is_read && !(is_write && write_ok)) || (is_read && is_coef && dp_reset));
  assign command_go   = accept_write && (address == ADDR_COMMAND);
  assign restart_go   = accept_write && (address == ADDR_CONTROL) && data[0] && (!run || (adc_reset && !data[2]));
  assign status_clear = (accept_write && address == ADDR_STATUS) ? {data[14], data[3:0]} : 5'd0;

  // read data
  assign status = {adc_overrange_seen, raw_state, trk_state, dump_busy, raw_state == STATE_FROZEN, trk_state == STATE_FROZEN,
                   bist_done_seen, bist_busy, dp_running,
                   bist_fail_seen, marker_error_seen, cmd_error_seen, fifo_overflow_seen};

  always_comb begin
    case (address)
      ADDR_ID:           read_value = CHIP_ID;
      ADDR_CONTROL:      read_value = {27'd0, tune_on, records_on, adc_reset, dp_reset, run};
      ADDR_STATUS:       read_value = {17'd0, status};
      ADDR_TURN_LENGTH:  read_value = {25'd0, turn_length};
      ADDR_FIR_TAPS:     read_value = {24'd0, fir_taps};
      ADDR_FIR_PHASE:    read_value = {30'd0, fir_phase};
      ADDR_NCO_INC:      read_value = nco_inc;
      ADDR_TRIG_CONFIG:  read_value = {29'd0, trig_enable};
      ADDR_TRK_POST:     read_value = {21'd0, trk_post};
      ADDR_RAW_POST:     read_value = {21'd0, raw_post};
      ADDR_THRESHOLD:    read_value = {16'd0, threshold};
      ADDR_TUNE_RANGE:   read_value = {16'd0, tune_hi, tune_lo};
      ADDR_BIST_MASK:    read_value = {23'd0, bist_mask};
      ADDR_TUNE_RESULT:  read_value = tune_result;
      ADDR_BUFFER_COUNT: read_value = {5'd0, raw_count, 5'd0, trk_count};
      ADDR_DN_ERRORS:    read_value = {16'd0, dn_errors};
      ADDR_BIST_FAILS:   read_value = {16'd0, bist_fails};
      default:           read_value = 32'd0;
    endcase
  end

  // command sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= '0;
      cmd_ready    <= 1'b0;
      opcode       <= '0;
      address      <= '0;
      data         <= '0;
      coef_req     <= 1'b0;
      rsp_valid    <= 1'b0;
      rsp_addr     <= '0;
      rsp_data     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_valid && cmd_ready) begin
            cmd_ready <= 1'b0;
            opcode    <= cmd[55:48];
            address   <= cmd[47:32];
            data      <= cmd[31:0];
            state     <= EXEC;
          end else begin
            cmd_ready <= 1'b1;
          end
        end
        EXEC: begin
          settle_count <= SETTLE_CYCLES;
          rsp_addr     <= address;
          rsp_data     <= read_value;
          if (coef_go) begin
            coef_req <= 1'b1;
            state    <= COEF_WAIT;
          end else if (is_read) begin
            rsp_valid <= 1'b1;
            state     <= RESPOND;
          end else begin
            state <= SETTLE;
          end
        end
        COEF_WAIT: begin
          if (coef_ack) begin
            coef_req <= 1'b0;
            rsp_data <= coef_rdata;
            if (is_read) begin
              rsp_valid <= 1'b1;
              state     <= RESPOND;
            end else begin
              state <= SETTLE;
            end
          end
        end
        RESPOND: begin
          if (rsp_ready) begin
            rsp_valid <= 1'b0;
            state     <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count == 4'd0) begin
            cmd_ready <= 1'b1;
            state     <= IDLE;
          end else begin
            settle_count <= settle_count - 4'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COEF access holds the command fields until the ack
  assign coef_we    = is_write;
  assign coef_addr  = address[7:0];
  assign coef_wdata = data;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      dp_reset    <= 1'b0;
      adc_reset   <= 1'b0;
      records_on  <= 1'b0;
      tune_on     <= 1'b0;
      turn_length <= 7'd44;
      fir_taps    <= 8'd54;
      fir_phase   <= 2'd0;
      nco_inc     <= 32'h4000_0000;
      trig_enable <= 3'd0;
      trk_post    <= 11'd512;
      raw_post    <= 11'd512;
      threshold   <= 16'h7FFF;
      tune_lo     <= 8'h02;
      tune_hi     <= 8'h7E;
      bist_mask   <= 9'h1FF;
    end else if (accept_write) begin
      case (address)
        ADDR_CONTROL: begin
          run        <= data[0];
          dp_reset   <= data[1];
          adc_reset  <= data[2];
          records_on <= data[3];
          tune_on    <= data[4];
        end
        ADDR_TURN_LENGTH: turn_length <= data[6:0];
        ADDR_FIR_TAPS:    fir_taps    <= data[7:0];
        ADDR_FIR_PHASE:   fir_phase   <= data[1:0];
        ADDR_NCO_INC:     nco_inc     <= data;
        ADDR_TRIG_CONFIG: trig_enable <= data[2:0];
        ADDR_TRK_POST:    trk_post    <= data[10:0];
        ADDR_RAW_POST:    raw_post    <= data[10:0];
        ADDR_THRESHOLD:   threshold   <= data[15:0];
        ADDR_TUNE_RANGE: begin
          tune_lo <= data[7:0];
          tune_hi <= data[15:8];
        end
        ADDR_BIST_MASK:   bist_mask   <= data[8:0];
        default: begin
        end
      endcase
    end
  end

  // command pulses, one cycle apart in COMMAND order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart       <= 1'b0;
      arm_trk       <= 1'b0;
      arm_raw       <= 1'b0;
      trigger_wait  <= 1'b0;
      trigger       <= 1'b0;
      dump_trk_wait <= '0;
      dump_trk      <= 1'b0;
      dump_raw_wait <= '0;
      dump_raw      <= 1'b0;
      bist_wait     <= '0;
      bist_start    <= 1'b0;
      dumping_raw   <= 1'b0;
    end else begin
      restart       <= restart_go;
      arm_trk       <= command_go && data[1];
      arm_raw       <= command_go && data[2];
      trigger_wait  <= command_go && data[0];
      trigger       <= trigger_wait;
      dump_trk_wait <= {dump_trk_wait[0], command_go && data[3]};
      dump_trk      <= dump_trk_wait[1];
      dump_raw_wait <= {dump_raw_wait[0], command_go && data[4]};
      dump_raw      <= dump_raw_wait[1];
      bist_wait     <= {bist_wait[1:0], command_go && data[5]};
      bist_start    <= bist_wait[2];
      if (command_go && (data[3] || data[4])) begin
        dumping_raw <= data[4];
      end
    end
  end

  // hold status events until cleared
  // An event in the cycle of a clear is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_overflow_seen <= 1'b0;
      cmd_error_seen     <= 1'b0;
      marker_error_seen  <= 1'b0;
      bist_fail_seen     <= 1'b0;
      bist_done_seen     <= 1'b0;
      adc_overrange_seen <= 1'b0;
    end else begin
      fifo_overflow_seen <= fifo_overflow || (fifo_overflow_seen && !status_clear[0]);
      cmd_error_seen     <= refuse || (cmd_error_seen && !status_clear[1]);
      marker_error_seen  <= marker_error || (marker_error_seen && !status_clear[2]);
      bist_fail_seen     <= (bist_done && bist_fail_count != 16'd0) || (bist_fail_seen && !status_clear[3]);
      bist_done_seen     <= bist_done || (bist_done_seen && !(command_go && data[5]));
      adc_overrange_seen <= sample_overrange || (adc_overrange_seen && !status_clear[4]);
    end
  end

  // results and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_result <= '0;
      dn_errors   <= '0;
      bist_fails  <= '0;
    end else begin
      if (tune_valid) begin
        tune_result <= {tune_y, tune_x};
      end
      if (dn_error && dn_errors != 16'hFFFF) begin
        dn_errors <= dn_errors + 16'd1;
      end
      if (bist_done) begin
        bist_fails <= bist_fail_count;
      end
    end
  end

endmodule
