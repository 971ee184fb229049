// Turn and raw capture buffers

module capture_buffers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rec_valid,
  input  logic [127:0]     rec_data,
  input  logic             raw_valid,
  input  logic [59:0]      raw_word,
  input  logic [2:0]       trig_enable,
  input  logic [15:0]      threshold,
  input  logic [10:0]      trk_post,
  input  logic [10:0]      raw_post,
  input  logic             cmd_trigger,
  input  logic             cmd_arm_trk,
  input  logic             cmd_arm_raw,
  input  logic             cmd_dump_trk,
  input  logic             cmd_dump_raw,
  output logic             dump_valid,
  input  logic             dump_ready,
  output logic             dump_header,
  output logic             dump_buffer,
  output logic             dump_half,
  output logic [10:0]      dump_index,
  output logic [63:0]      dump_data,
  output logic [1:0]       trk_state,
  output logic [1:0]       raw_state,
  output logic [10:0]      trk_count,
  output logic [10:0]      raw_count,
  output logic             dump_busy,
  output logic             history_undumped,
  input  logic [5:0]       bist_en,
  input  logic [5:0]       bist_men,
  input  logic [5:0]       bist_wen,
  input  logic [5:0]       bist_ren,
  input  logic [5:0]       bist_gate,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  output logic [5:0][63:0] bist_rdata
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] FROZEN    = 2'd3;

  localparam logic [2:0] DUMP_IDLE   = 3'd0;
  localparam logic [2:0] DUMP_HEADER = 3'd1;
  localparam logic [2:0] DUMP_READ   = 3'd2;
  localparam logic [2:0] DUMP_WAIT   = 3'd3;
  localparam logic [2:0] DUMP_DATA   = 3'd4;

  localparam logic [10:0] FULL = 11'd1024;

  // index 0 is the turn buffer, 1 the raw buffer
  logic             gclk;
  logic             gate_enable;
  logic [1:0][1:0]  state;
  logic [1:0][9:0]  position;
  logic [1:0][10:0] count;
  logic [1:0][10:0] remaining;
  logic [1:0]       undumped;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_trigger;
  logic [1:0]       write;
  logic [1:0]       arm;
  logic [1:0]       trigger;
  logic [1:0]       freeze;
  logic [1:0]       tested;
  logic [1:0][10:0] post_limit;
  logic [1:0]       dump_finished;

  logic             record_valid;
  logic [127:0]     record;
  logic             sample_valid;
  logic [59:0]      sample;
  logic [16:0]      magnitude_x;
  logic [16:0]      magnitude_y;
  logic             over_threshold;
  logic             command_trigger;

  logic [2:0]       dump_phase;
  logic [1:0]       dump_request;
  logic [10:0]      dump_total;
  logic [9:0]       dump_address;
  logic             dump_last;
  logic             dump_accept;
  logic             dump_read_turn;
  logic             dump_read_raw;
  logic [2:0]       dump_macro;
  logic [8:0]       turn_addr;
  logic [8:0]       raw_addr;
  logic [3:0]       turn_men;
  logic [1:0]       raw_men;
  logic [5:0][63:0] macro_dout;

  // gate the write path clock
  assign gate_enable = (state[0] == ARMED) | (state[0] == TRIGGERED)
                     | (state[1] == ARMED) | (state[1] == TRIGGERED)
                     | dump_busy
                     | cmd_trigger | cmd_arm_trk | cmd_arm_raw | cmd_dump_trk | cmd_dump_raw
                     | (|bist_en);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // register incoming entries
  // The entry registers keep stale values while the gate is closed, and a
  // command pulse or the last cycle of a dump or BIST run can load them with
  // the gate closed before and after. Every use is qualified by the present
  // state of a buffer, armed or triggered, and that state (or the arm command
  // before it) kept the gate open in the cycle the entry was loaded.
  // The valids clear on the chip reset alone. A datapath reset can start
  // right after the edge at which the link or STATUS took an entry, and that
  // entry must still be written on the next edge.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      record_valid <= rec_valid;
      sample_valid <= raw_valid;
    end
  end

  // Entry data is written to the macros only, so it has no reset.
  always_ff @(posedge gclk) begin
    record <= rec_data;
    sample <= raw_word;
  end

  // check the position threshold
  assign magnitude_x = record[79] ? 17'd0 - {1'b1, record[79:64]} : {1'b0, record[79:64]};
  assign magnitude_y = record[95] ? 17'd0 - {1'b1, record[95:80]} : {1'b0, record[95:80]};
  assign over_threshold = record_valid & trig_enable[2]
                        & ((magnitude_x > {1'b0, threshold}) | (magnitude_y > {1'b0, threshold}));

  // collect per-buffer requests
  assign command_trigger = cmd_trigger & trig_enable[1];

  assign entry_valid[0]   = record_valid;
  assign entry_valid[1]   = sample_valid;
  assign entry_trigger[0] = (record[116] & trig_enable[0]) | over_threshold;
  assign entry_trigger[1] = sample[59] & trig_enable[0];
  // A record triggers the raw buffer only if it was armed when the record
  // came: one made before an arm belongs to no history of the arm.
  assign trigger[0]       = command_trigger;
  assign trigger[1]       = command_trigger | (over_threshold & (state[1] == ARMED));
  assign arm[0]           = cmd_arm_trk;
  assign arm[1]           = cmd_arm_raw;
  assign freeze[0]        = cmd_dump_trk;
  assign freeze[1]        = cmd_dump_raw;
  assign tested[0]        = |bist_en[3:0];
  assign tested[1]        = |bist_en[5:4];

  // Post-trigger counts outside 1 to 1024 are clamped so that a buffer always
  // freezes and never overwrites the entry that took the trigger.
  always_comb begin
    post_limit[0] = trk_post;
    post_limit[1] = raw_post;
    for (int b = 0; b < 2; b++) begin
      if (post_limit[b] == 11'd0) begin
        post_limit[b] = 11'd1;
      end
      if (post_limit[b] > FULL) begin
        post_limit[b] = FULL;
      end
    end
  end

  // update each buffer's state, position and count
  // Entries are registered on the way in, so an entry applied together with a
  // command was presented a cycle earlier. It is applied first, then the
  // commands in the order arm, trigger, dump.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0]  state_next;
    logic [9:0]  position_next;
    logic [10:0] count_next;
    logic [10:0] remaining_next;
    logic [10:0] remaining_now;
    logic        undumped_next;

    assign write[b] = entry_valid[b] & ((state[b] == ARMED) | (state[b] == TRIGGERED));

    assign remaining_now = (state[b] == TRIGGERED) ? remaining[b] : post_limit[b];

    always_comb begin
      state_next     = state[b];
      position_next  = position[b];
      count_next     = count[b];
      remaining_next = remaining[b];
      undumped_next  = undumped[b];

      if (write[b]) begin
        position_next = position[b] + 10'd1;
        if (count[b] != FULL) begin
          count_next = count[b] + 11'd1;
        end
        if ((state[b] == TRIGGERED) | entry_trigger[b]) begin
          if (remaining_now == 11'd1) begin
            state_next    = FROZEN;
            undumped_next = 1'b1;
          end else begin
            state_next     = TRIGGERED;
            remaining_next = remaining_now - 11'd1;
          end
        end
      end

      if (arm[b]) begin
        state_next    = ARMED;
        position_next = 10'd0;
        count_next    = 11'd0;
        undumped_next = 1'b0;
      end

      // trigger now, taken by the next entry
      if (trigger[b] & (state_next == ARMED)) begin
        state_next     = TRIGGERED;
        remaining_next = post_limit[b];
      end

      if (freeze[b] & ((state_next == ARMED) | (state_next == TRIGGERED))) begin
        state_next    = FROZEN;
        undumped_next = 1'b1;
      end

      if (dump_finished[b]) begin
        undumped_next = 1'b0;
      end

      // A BIST run over this buffer's macros overwrites them, so the buffer
      // returns to idle with nothing to dump rather than dumping test patterns.
      if (tested[b]) begin
        state_next    = IDLE;
        position_next = 10'd0;
        count_next    = 11'd0;
        undumped_next = 1'b0;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        state[b]     <= IDLE;
        position[b]  <= 10'd0;
        count[b]     <= 11'd0;
        remaining[b] <= 11'd0;
        undumped[b]  <= 1'b0;
      end else begin
        state[b]     <= state_next;
        position[b]  <= position_next;
        count[b]     <= count_next;
        remaining[b] <= remaining_next;
        undumped[b]  <= undumped_next;
      end
    end
  end

  assign trk_state        = state[0];
  assign raw_state        = state[1];
  assign trk_count        = count[0];
  assign raw_count        = count[1];
  assign history_undumped = |undumped;

  // queue dump requests, turn buffer first
  assign dump_busy   = (|dump_request) | (dump_phase != DUMP_IDLE);
  assign dump_valid  = (dump_phase == DUMP_HEADER) | (dump_phase == DUMP_DATA);
  assign dump_accept = dump_valid & dump_ready;
  assign dump_last   = dump_header ? (dump_total == 11'd0)
                                   : ((dump_half | dump_buffer) & (dump_index == dump_total - 11'd1));

  always_comb begin
    dump_finished = 2'b00;
    if (dump_accept & dump_last) begin
      dump_finished[dump_buffer] = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_request <= 2'b00;
      dump_phase   <= DUMP_IDLE;
      dump_header  <= 1'b0;
      dump_buffer  <= 1'b0;
      dump_half    <= 1'b0;
      dump_index   <= 11'd0;
      dump_total   <= 11'd0;
      dump_address <= 10'd0;
    end else begin
      if (cmd_dump_trk) begin
        dump_request[0] <= 1'b1;
      end
      if (cmd_dump_raw) begin
        dump_request[1] <= 1'b1;
      end

      case (dump_phase)
        DUMP_IDLE: begin
          if (dump_request[0]) begin
            dump_request[0] <= 1'b0;
            dump_buffer     <= 1'b0;
            dump_total      <= count[0];
            dump_index      <= count[0];
            dump_address    <= position[0] - count[0][9:0];
            dump_header     <= 1'b1;
            dump_half       <= 1'b0;
            dump_phase      <= DUMP_HEADER;
          end else if (dump_request[1]) begin
            dump_request[1] <= 1'b0;
            dump_buffer     <= 1'b1;
            dump_total      <= count[1];
            dump_index      <= count[1];
            dump_address    <= position[1] - count[1][9:0];
            dump_header     <= 1'b1;
            dump_half       <= 1'b0;
            dump_phase      <= DUMP_HEADER;
          end
        end

        DUMP_HEADER: begin
          if (dump_accept) begin
            dump_header <= 1'b0;
            dump_index  <= 11'd0;
            dump_phase  <= dump_last ? DUMP_IDLE : DUMP_READ;
          end
        end

        DUMP_READ: begin
          if (dump_read_turn | dump_read_raw) begin
            dump_phase <= DUMP_WAIT;
          end
        end

        DUMP_WAIT: begin
          dump_phase <= DUMP_DATA;
        end

        DUMP_DATA: begin
          if (dump_accept) begin
            if (dump_last) begin
              dump_phase <= DUMP_IDLE;
            end else if (!dump_buffer && !dump_half) begin
              dump_half  <= 1'b1;
              dump_phase <= DUMP_READ;
            end else begin
              dump_half    <= 1'b0;
              dump_index   <= dump_index + 11'd1;
              dump_address <= dump_address + 10'd1;
              dump_phase   <= DUMP_READ;
            end
          end
        end

        default: begin
          dump_phase <= DUMP_IDLE;
        end
      endcase
    end
  end

  // select the macro ports, writes first
  assign dump_read_turn = (dump_phase == DUMP_READ) & !dump_buffer & !write[0];
  assign dump_read_raw  = (dump_phase == DUMP_READ) & dump_buffer & !write[1];

  assign turn_addr = write[0] ? position[0][8:0] : dump_address[8:0];
  assign raw_addr  = write[1] ? position[1][8:0] : dump_address[8:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      turn_men[k] = (write[0] & (position[0][9] == k[1]))
                  | (dump_read_turn & ({dump_address[9], dump_half} == k[1:0]));
    end
    for (int k = 0; k < 2; k++) begin
      raw_men[k] = (write[1] & (position[1][9] == k[0]))
                 | (dump_read_raw & (dump_address[9] == k[0]));
    end
  end

  // pick the dump data
  assign dump_macro = dump_buffer ? {2'b10, dump_address[9]} : {1'b0, dump_address[9], dump_half};
  assign dump_data  = dump_header ? 64'd0 : macro_dout[dump_macro];

  // place the macros
  sram_512x64 u_trk0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (turn_men[0]),
    .wen       (write[0]),
    .ren       (dump_read_turn),
    .addr      (turn_addr),
    .din       (record[63:0]),
    .dout      (macro_dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_gate (bist_gate[0]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_trk1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (turn_men[1]),
    .wen       (write[0]),
    .ren       (dump_read_turn),
    .addr      (turn_addr),
    .din       (record[127:64]),
    .dout      (macro_dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_gate (bist_gate[1]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_trk2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (turn_men[2]),
    .wen       (write[0]),
    .ren       (dump_read_turn),
    .addr      (turn_addr),
    .din       (record[63:0]),
    .dout      (macro_dout[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_gate (bist_gate[2]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_trk3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (turn_men[3]),
    .wen       (write[0]),
    .ren       (dump_read_turn),
    .addr      (turn_addr),
    .din       (record[127:64]),
    .dout      (macro_dout[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_gate (bist_gate[3]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_raw0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (raw_men[0]),
    .wen       (write[1]),
    .ren       (dump_read_raw),
    .addr      (raw_addr),
    .din       ({4'd0, sample}),
    .dout      (macro_dout[4]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_gate (bist_gate[4]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_raw1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (raw_men[1]),
    .wen       (write[1]),
    .ren       (dump_read_raw),
    .addr      (raw_addr),
    .din       ({4'd0, sample}),
    .dout      (macro_dout[5]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_gate (bist_gate[5]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_rdata = macro_dout;

endmodule
