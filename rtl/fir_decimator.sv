// Polyphase FIR decimator

module fir_decimator #(
  parameter int FIR_MACS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       turn_length,
  input  logic [7:0]       taps,
  input  logic [1:0]       phase,
  input  logic             in_valid,
  input  logic [7:0][15:0] in_y,
  input  logic             ev_valid,
  input  logic             ev_first,
  input  logic             ev_boundary,
  input  logic             ev_abort,
  input  logic [2:0]       ev_turn_flags,
  output logic             out_valid,
  output logic [7:0][15:0] out_iq,
  output logic [7:0]       out_turn,
  output logic [2:0]       out_turn_flags,
  output logic             out_first,
  input  logic             coef_req,
  input  logic             coef_we,
  input  logic [7:0]       coef_addr,
  input  logic [31:0]      coef_wdata,
  output logic             coef_ack,
  output logic [31:0]      coef_rdata,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic             bist_gate,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [31:0]      bist_rdata,
  output logic             working
);

  // A membership is one open output meeting one CIC output: eight products,
  // one per stream. The lanes take FIR_MACS products a cycle and run on into
  // the next membership, so a cycle starts at a multiple of GROUP products.
  // FIR_MACS is legal from 3 to 6.
  localparam int PARTIALS   = (5 * FIR_MACS + 3) / 4;
  localparam int GROUP      = (FIR_MACS % 4 == 0) ? 4 : (FIR_MACS % 2 == 0) ? 2 : 1;
  localparam int GROUPS     = 8 / GROUP;
  localparam int GROUP_STEP = FIR_MACS / GROUP;
  localparam int GROUP_BITS = (GROUPS > 4) ? 3 : (GROUPS > 2) ? 2 : 1;
  localparam int SLOT_BITS  = (PARTIALS > 4) ? 3 : 2;
  localparam int DATA_DEPTH = 4;
  localparam int TOKENS     = 8;
  localparam int WINDOW     = 4;
  localparam int EXPRESS    = WINDOW;
  localparam int PATIENCE   = 3;

  localparam logic [39:0] HALF_LSB = 40'd16384;

  localparam int TOKEN_DATA     = 6;
  localparam int TOKEN_FIRST    = 5;
  localparam int TOKEN_BOUNDARY = 4;
  localparam int TOKEN_ABORT    = 3;

  function automatic int lane_position(input logic [GROUP_BITS-1:0] group_index, input int lane);
    return int'(group_index) * GROUP + lane;
  endfunction

  function automatic logic [2:0] lane_stream(input logic [GROUP_BITS-1:0] group_index, input int lane);
    return 3'(lane_position(group_index, lane));
  endfunction

  // a lane works on the current record (part 0) or runs into the next (part 1)
  function automatic int lane_part(input logic [GROUP_BITS-1:0] group_index, input int lane);
    return (lane_position(group_index, lane) >= 8) ? 1 : 0;
  endfunction

  function automatic logic [15:0] sat16(input logic [24:0] value);
    if (value[24:15] == {10{value[24]}}) begin
      return value[15:0];
    end
    return value[24] ? 16'h8000 : 16'h7fff;
  endfunction

  // input buffer
  logic [127:0]          data_y [DATA_DEPTH];
  logic [2:0]            data_write;
  logic [2:0]            data_walk;
  logic [2:0]            data_release;
  logic [6:0]            token_fields [TOKENS];
  logic [3:0]            token_write;
  logic [3:0]            token_read;
  logic [3:0]            peek_read;
  logic                  token_ready;
  logic [6:0]            token;
  logic                  token_data;
  logic                  token_restart;
  logic                  token_boundary;
  logic [6:0]            peek;
  logic                  peek_boundary;
  logic                  token_done;

  // open outputs, oldest in slot_low, each counting its next tap down to 0
  logic                  running;
  logic                  seeking;
  logic                  busy;
  logic [SLOT_BITS-1:0]  slot_low;
  logic [3:0]            slot_count;
  logic [6:0]            slot_tap [PARTIALS];
  logic [1:0]            slot_phase [PARTIALS];
  logic [PARTIALS-1:0]   slot_last;
  logic [SLOT_BITS-1:0]  walk_next_slot;
  logic [3:0]            walk_remaining;
  logic [4:0]            wait_count;
  logic [1:0]            residue;
  logic [4:0]            seek_turn;
  logic [8:0]            seek_offset;

  // emission
  logic                  pending;
  logic [2:0]            pending_flags;
  logic [4:0]            drop_count;
  logic [7:0]            turn;
  logic                  first_due;
  logic                  closed;
  logic                  forwarded;
  logic                  emit;

  // Issued memberships wait in a window, and a closing membership may wait
  // in the express record instead, from which it overtakes older ones.
  logic [1:0]            window_head;
  logic [1:0]            window_tail;
  logic [2:0]            window_count;
  logic                  express;
  logic                  express_busy;
  logic [1:0]            record_entry [WINDOW + 1];
  logic [SLOT_BITS-1:0]  record_slot [WINDOW + 1];
  logic                  record_new [WINDOW + 1];
  logic                  record_final [WINDOW + 1];
  logic                  record_ready [WINDOW + 1];
  logic [15:0]           record_coef [WINDOW + 1];

  // COEF port
  logic                  host_busy;
  logic [1:0]            host_wait;
  logic                  host_step1;
  logic                  host_step2;
  logic                  host_grant;
  logic                  read_step1;
  logic [2:0]            read_record1;
  logic                  read_half1;
  logic                  read_step2;
  logic [2:0]            read_record2;
  logic                  read_half2;
  logic [31:0]           coef_dout;
  logic [15:0]           coef_arriving;
  logic                  sram_men;
  logic                  sram_wen;
  logic                  sram_ren;
  logic [7:0]            sram_addr;

  // walk decisions
  logic [SLOT_BITS-1:0]  walk_slot;
  logic [3:0]            walk_count;
  logic [6:0]            walk_tap;
  logic [1:0]            walk_phase;
  logic                  walk_last;
  logic [SLOT_BITS-1:0]  slot_after;
  logic [SLOT_BITS-1:0]  low_after;
  logic [4:0]            tail_sum;
  logic [SLOT_BITS-1:0]  tail;
  logic [1:0]            new_phase;
  logic [7:0]            residue_sum;
  logic [8:0]            seek_next;
  logic                  to_express;
  logic                  new_blocked;
  logic                  walk_wants;
  logic                  room;
  logic                  issue;
  logic                  issue_new;
  logic                  issue_final;
  logic [2:0]            issue_record;
  logic [SLOT_BITS-1:0]  issue_slot;
  logic [6:0]            issue_tap;
  logic [1:0]            issue_phase;
  logic                  forward;
  logic                  forward_early;
  logic [2:0]            forward_flags;
  logic                  restart;
  logic                  data_done;

  // lane control
  logic [GROUP_BITS-1:0] lane_group;
  logic [1:0]            window_next;
  logic [2:0]            head_record;
  logic [2:0]            next_record;
  logic                  head_ok;
  logic                  next_ok;
  logic                  express_ok;
  logic                  express_clear;
  logic                  take_express;
  logic                  current_ok;
  logic                  current_done;
  logic                  head_done;
  logic                  straddle;
  logic [2:0]            part_record [2];
  logic [FIR_MACS-1:0]   lane_active;
  logic [FIR_MACS-1:0]   fetch_valid;
  logic [FIR_MACS-1:0]   product_valid;
  logic [FIR_MACS-1:0]   round_valid;
  logic [GROUP_BITS-1:0] fetch_group;
  logic [GROUP_BITS-1:0] product_group;
  logic [GROUP_BITS-1:0] round_group;
  logic                  drained;
  logic                  last_landing;

  logic [SLOT_BITS-1:0]  fetch_slot [2];
  logic                  fetch_new [2];
  logic                  fetch_final [2];
  logic [SLOT_BITS-1:0]  product_slot [2];
  logic                  product_new [2];
  logic                  product_final [2];

  // Lane datapath and coefficients. These wide registers have no reset
  // because each is qualified by a valid bit, a ready bit or a membership
  // that starts a new output.
  logic signed [15:0]    fetch_coef [2];
  logic signed [15:0]    fetch_y [FIR_MACS];
  logic signed [31:0]    product [FIR_MACS];
  logic [24:0]           round_sum [FIR_MACS];
  logic [39:0]           partial [PARTIALS][8];
  logic [39:0]           accumulate_in [FIR_MACS];
  logic [39:0]           accumulate_sum [FIR_MACS];

  // queue each CIC output and event as a token
  assign token_ready    = token_read != token_write;
  assign token          = token_fields[token_read[2:0]];
  assign token_data     = token[TOKEN_DATA];
  assign token_restart  = ~token[TOKEN_DATA] & (token[TOKEN_FIRST] | token[TOKEN_ABORT]);
  assign token_boundary = ~token[TOKEN_DATA] & token[TOKEN_BOUNDARY];
  assign peek_read      = token_read + 4'd1;
  assign peek           = token_fields[peek_read[2:0]];
  assign peek_boundary  = (peek_read != token_write) & ~peek[TOKEN_DATA] & peek[TOKEN_BOUNDARY]
                        & ~peek[TOKEN_FIRST] & ~peek[TOKEN_ABORT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_write <= 4'd0;
      data_write  <= 3'd0;
      for (int t = 0; t < TOKENS; t++) begin
        token_fields[t] <= 7'd0;
      end
    end else begin
      if (in_valid | ev_valid) begin
        token_write                    <= token_write + 4'd1;
        token_fields[token_write[2:0]] <= {in_valid, ev_first, ev_boundary, ev_abort, ev_turn_flags};
      end
      if (in_valid) begin
        data_write <= data_write + 3'd1;
      end
    end
  end

  // The data entries have no reset, being wide and read only once written.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_y[data_write[1:0]] <= in_y;
    end
  end

`ifndef SYNTHESIS
  // Check that the buffers never overflow. Reset also disables the checks,
  // which lint reads as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !((in_valid | ev_valid) && token_write == {~token_read[3], token_read[2:0]}));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && data_write == {~data_release[2], data_release[1:0]}));
  /* verilator lint_on SYNCASYNCNET */
`endif

  // walk the open outputs of each CIC output, oldest first
  assign residue_sum = {6'd0, residue} + {1'b0, turn_length};
  assign seek_next   = seek_offset + {3'd0, residue_sum[7:2]};
  assign walk_slot   = busy ? walk_next_slot : slot_low;
  assign walk_count  = busy ? walk_remaining : slot_count;
  assign slot_after  = (32'(walk_slot) == PARTIALS - 1) ? '0 : walk_slot + 1'b1;
  assign low_after   = (32'(slot_low) == PARTIALS - 1) ? '0 : slot_low + 1'b1;
  assign tail_sum    = {{(5 - SLOT_BITS){1'b0}}, slot_low} + {1'b0, slot_count};
  assign tail        = (32'(tail_sum) >= PARTIALS) ? SLOT_BITS'(32'(tail_sum) - PARTIALS) : SLOT_BITS'(tail_sum);
  assign new_phase   = residue + phase;

  // Read the slot under the walk. Unused indexes of a slot count that is
  // not a power of two read as 0.
  always_comb begin
    walk_tap   = 7'd0;
    walk_phase = 2'd0;
    walk_last  = 1'b0;
    for (int k = 0; k < PARTIALS; k++) begin
      if (32'(walk_slot) == k) begin
        walk_tap   = slot_tap[k];
        walk_phase = slot_phase[k];
        walk_last  = slot_last[k];
      end
    end
  end

  // A closing membership goes to the express record when it is free. A new
  // output must not take the slot of a closing one that is still waiting.
  assign to_express  = (walk_count != 4'd0) & walk_last & ~express;
  assign new_blocked = express & (tail == record_slot[EXPRESS]);

  assign walk_wants = token_ready & ~seeking & token_data & running;

  // A host access takes the port when no CIC output waits for the walk, or
  // by force after PATIENCE cycles, so that a read never waits long.
  assign host_grant = coef_req & ~host_busy & ((host_wait == 2'(PATIENCE)) | ~walk_wants);
  assign room       = ~host_grant & (to_express | (window_count < 3'(WINDOW)));

  always_comb begin
    issue         = 1'b0;
    issue_new     = 1'b0;
    issue_final   = walk_last;
    issue_record  = to_express ? 3'(EXPRESS) : {1'b0, window_tail};
    issue_slot    = walk_slot;
    issue_tap     = walk_tap;
    issue_phase   = walk_phase;
    forward       = 1'b0;
    forward_early = 1'b0;
    restart       = 1'b0;
    token_done    = 1'b0;
    data_done     = 1'b0;
    if (token_ready && !seeking) begin
      if (token_restart) begin
        // finish the open work first, then clear
        restart    = drained;
        token_done = drained;
      end else if (token_boundary) begin
        forward    = running & ~forwarded & ~pending;
        token_done = forwarded | ~pending;
      end else if (!token_data || !running) begin
        token_done = 1'b1;
        data_done  = token_data;
      end else begin
        // pass on a boundary right behind this CIC output without waiting
        forward_early = peek_boundary & ~forwarded & ~pending;
        if (walk_count != 4'd0) begin
          issue      = room;
          token_done = room & (walk_count == 4'd1) & (wait_count != 5'd0);
          data_done  = token_done;
        end else if (wait_count == 5'd0) begin
          // open the next output with its first tap
          issue        = room & ~new_blocked;
          issue_new    = issue;
          issue_final  = taps == 8'd1;
          issue_record = {1'b0, window_tail};
          issue_slot   = tail;
          issue_tap    = 7'(taps - 8'd1);
          issue_phase  = new_phase;
          token_done   = issue;
          data_done    = issue;
        end else begin
          token_done = 1'b1;
          data_done  = 1'b1;
        end
      end
    end
    forward_flags = forward_early ? peek[2:0] : token[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_read     <= 4'd0;
      data_walk      <= 3'd0;
      running        <= 1'b0;
      seeking        <= 1'b0;
      busy           <= 1'b0;
      slot_low       <= '0;
      slot_count     <= 4'd0;
      walk_next_slot <= '0;
      walk_remaining <= 4'd0;
      wait_count     <= 5'd0;
      residue        <= 2'd0;
      seek_turn      <= 5'd0;
      seek_offset    <= 9'd0;
      drop_count     <= 5'd0;
      forwarded      <= 1'b0;
    end else begin
      if (token_done) begin
        token_read <= token_read + 4'd1;
      end
      if (data_done) begin
        data_walk <= data_walk + 3'd1;
      end

      // drop every open output and look for the first whole one
      if (restart) begin
        running     <= token[TOKEN_FIRST];
        seeking     <= token[TOKEN_FIRST];
        busy        <= 1'b0;
        slot_low    <= '0;
        slot_count  <= 4'd0;
        residue     <= 2'd0;
        seek_turn   <= 5'd0;
        seek_offset <= -{1'b0, taps};
      end

      // step t until floor(t*S/4) reaches the tap count
      if (seeking) begin
        residue   <= residue_sum[1:0];
        seek_turn <= seek_turn + 5'd1;
        if (seek_next[8]) begin
          seek_offset <= seek_next;
        end else begin
          seeking    <= 1'b0;
          wait_count <= seek_next[4:0];
          drop_count <= seek_turn;
        end
      end

      // advance the walk, retiring the oldest output on its last tap
      if (issue && !issue_new) begin
        busy           <= ~token_done;
        walk_next_slot <= slot_after;
        walk_remaining <= walk_count - 4'd1;
        if (issue_final) begin
          slot_low   <= low_after;
          slot_count <= slot_count - 4'd1;
        end
      end

      // count CIC outputs to the next window start
      if (issue_new) begin
        busy       <= 1'b0;
        residue    <= residue_sum[1:0];
        wait_count <= 5'(residue_sum[7:2] - 6'd1);
        if (!issue_final) begin
          slot_count <= slot_count + 4'd1;
        end
      end else if (data_done && running) begin
        wait_count <= wait_count - 5'd1;
      end

      // skip the boundaries of incomplete outputs
      if ((forward || forward_early) && drop_count != 5'd0) begin
        drop_count <= drop_count - 5'd1;
      end

      // mark a boundary passed on early
      if (forward_early) begin
        forwarded <= 1'b1;
      end else if (token_boundary && token_done) begin
        forwarded <= 1'b0;
      end
    end
  end

  // count the taps down, flagging the last one ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last <= '0;
      for (int k = 0; k < PARTIALS; k++) begin
        slot_tap[k]   <= 7'd0;
        slot_phase[k] <= 2'd0;
      end
    end else begin
      if (issue && !issue_new) begin
        slot_tap[walk_slot]  <= walk_tap - 7'd1;
        slot_last[walk_slot] <= walk_tap == 7'd1;
      end
      if (issue_new) begin
        slot_tap[tail]   <= 7'(taps - 8'd2);
        slot_last[tail]  <= taps == 8'd2;
        slot_phase[tail] <= new_phase;
      end
    end
  end

  // share COEF between the walk and the host
  assign sram_men  = issue | host_grant;
  assign sram_wen  = host_grant & coef_we;
  assign sram_ren  = issue | (host_grant & ~coef_we);
  assign sram_addr = host_grant ? coef_addr : {issue_phase, issue_tap[6:1]};

  sram_256x32 u_coef (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (coef_wdata),
    .dout      (coef_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_gate (bist_gate),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_rdata    = coef_dout;
  assign coef_rdata    = coef_dout;
  assign coef_ack      = host_step2;
  assign coef_arriving = read_half2 ? coef_dout[31:16] : coef_dout[15:0];

  // follow each read to the cycle its data appears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy    <= 1'b0;
      host_wait    <= 2'd0;
      host_step1   <= 1'b0;
      host_step2   <= 1'b0;
      read_step1   <= 1'b0;
      read_record1 <= 3'd0;
      read_half1   <= 1'b0;
      read_step2   <= 1'b0;
      read_record2 <= 3'd0;
      read_half2   <= 1'b0;
    end else begin
      host_step1   <= host_grant;
      host_step2   <= host_step1;
      read_step1   <= issue;
      read_record1 <= issue_record;
      read_half1   <= issue_tap[0];
      read_step2   <= read_step1;
      read_record2 <= read_record1;
      read_half2   <= read_half1;
      if (host_grant) begin
        host_busy <= 1'b1;
      end else if (host_step2) begin
        host_busy <= 1'b0;
      end
      if (!coef_req || host_busy || host_grant) begin
        host_wait <= 2'd0;
      end else if (host_wait != 2'(PATIENCE)) begin
        host_wait <= host_wait + 2'd1;
      end
    end
  end

  // check which records can feed the lanes, counting a coefficient that arrives now
  assign window_next = window_head + 2'd1;
  assign head_record = {1'b0, window_head};
  assign next_record = {1'b0, window_next};
  assign head_ok     = (window_count != 3'd0) & (record_ready[head_record] | (read_step2 & (read_record2 == head_record)));
  assign next_ok     = (window_count > 3'd1) & (record_ready[next_record] | (read_step2 & (read_record2 == next_record)));
  assign express_ok  = express & (record_ready[EXPRESS] | (read_step2 & (read_record2 == 3'(EXPRESS))));

  // The express record starts only between records, and only once no older
  // membership of its output is left in the window, which keeps each
  // output's sum in order.
  always_comb begin
    express_clear = 1'b1;
    for (int w = 0; w < WINDOW; w++) begin
      if (3'(2'(w - int'(window_head))) < window_count && record_slot[w] == record_slot[EXPRESS]) begin
        express_clear = 1'b0;
      end
    end
  end

  assign take_express = express_busy | (express_ok & express_clear & (lane_group == '0));
  assign current_ok   = take_express | head_ok;
  assign current_done = current_ok & (lane_position(lane_group, FIR_MACS) >= 8);
  assign head_done    = current_done & ~take_express;
  assign straddle     = head_done & next_ok & ~(express_ok & express_clear)
                      & (lane_position(lane_group, FIR_MACS) > 8);

  assign part_record[0] = take_express ? 3'(EXPRESS) : head_record;
  assign part_record[1] = next_record;

  always_comb begin
    for (int l = 0; l < FIR_MACS; l++) begin
      lane_active[l] = (lane_part(lane_group, l) == 1) ? straddle : current_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_head  <= 2'd0;
      window_tail  <= 2'd0;
      window_count <= 3'd0;
      express      <= 1'b0;
      express_busy <= 1'b0;
      lane_group   <= '0;
      data_release <= 3'd0;
      for (int w = 0; w <= WINDOW; w++) begin
        record_ready[w] <= 1'b0;
        record_entry[w] <= 2'd0;
        record_slot[w]  <= '0;
        record_new[w]   <= 1'b0;
        record_final[w] <= 1'b0;
      end
    end else begin
      // write records and mark coefficients in
      if (issue) begin
        record_ready[issue_record] <= 1'b0;
        record_entry[issue_record] <= data_walk[1:0];
        record_slot[issue_record]  <= issue_slot;
        record_new[issue_record]   <= issue_new;
        record_final[issue_record] <= issue_final;
      end
      if (read_step2) begin
        record_ready[read_record2] <= 1'b1;
      end

      // fill and drain the window and the express record
      if (issue && issue_record != 3'(EXPRESS)) begin
        window_tail <= window_tail + 2'd1;
      end
      if (head_done) begin
        window_head <= window_head + 2'd1;
      end
      window_count <= window_count + 3'(issue && issue_record != 3'(EXPRESS)) - 3'(head_done);
      if (issue && issue_record == 3'(EXPRESS)) begin
        express <= 1'b1;
      end else if (take_express && current_done) begin
        express <= 1'b0;
      end
      express_busy <= take_express & ~current_done;

      // step the lanes through the products
      if (straddle) begin
        lane_group <= GROUP_BITS'(32'(lane_group) + GROUP_STEP - GROUPS);
      end else if (current_done) begin
        lane_group <= '0;
      end else if (current_ok) begin
        lane_group <= GROUP_BITS'(32'(lane_group) + GROUP_STEP);
      end

      // release a data entry once no waiting membership reads it
      if (data_release != data_walk
          && !(window_count != 3'd0 && record_entry[head_record] == data_release[1:0])
          && !(express && record_entry[EXPRESS] == data_release[1:0])) begin
        data_release <= data_release + 3'd1;
      end
    end
  end

  // hold each coefficient as it arrives; record_ready qualifies it
  always_ff @(posedge clk) begin
    if (read_step2) begin
      record_coef[read_record2] <= coef_arriving;
    end
  end

  // carry lane controls down the pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= '0;
      fetch_group   <= '0;
      product_valid <= '0;
      product_group <= '0;
      round_valid   <= '0;
      round_group   <= '0;
      for (int r = 0; r < 2; r++) begin
        fetch_slot[r]    <= '0;
        fetch_new[r]     <= 1'b0;
        fetch_final[r]   <= 1'b0;
        product_slot[r]  <= '0;
        product_new[r]   <= 1'b0;
        product_final[r] <= 1'b0;
      end
    end else begin
      fetch_valid   <= lane_active;
      fetch_group   <= lane_group;
      product_valid <= fetch_valid;
      product_group <= fetch_group;
      round_group   <= product_group;
      for (int r = 0; r < 2; r++) begin
        fetch_slot[r]    <= record_slot[part_record[r]];
        fetch_new[r]     <= record_new[part_record[r]];
        fetch_final[r]   <= record_final[part_record[r]];
        product_slot[r]  <= fetch_slot[r];
        product_new[r]   <= fetch_new[r];
        product_final[r] <= fetch_final[r];
      end
      for (int l = 0; l < FIR_MACS; l++) begin
        round_valid[l] <= product_valid[l] & product_final[lane_part(product_group, l)];
      end
    end
  end

  // fetch operands, taking a coefficient in the cycle it arrives
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (record_ready[part_record[r]]) begin
        fetch_coef[r] <= record_coef[part_record[r]];
      end else begin
        fetch_coef[r] <= coef_arriving;
      end
    end
    for (int l = 0; l < FIR_MACS; l++) begin
      fetch_y[l] <= data_y[record_entry[part_record[lane_part(lane_group, l)]]][16 * lane_stream(lane_group, l) +: 16];
    end
  end

  // multiply
  always_ff @(posedge clk) begin
    for (int l = 0; l < FIR_MACS; l++) begin
      product[l] <= fetch_y[l] * fetch_coef[lane_part(fetch_group, l)];
    end
  end

  // Accumulate. A new output starts from the rounding constant, so its
  // closing sum only needs the low 15 bits dropped.
  always_comb begin
    for (int l = 0; l < FIR_MACS; l++) begin
      accumulate_in[l] = HALF_LSB;
      for (int k = 0; k < PARTIALS; k++) begin
        if (!product_new[lane_part(product_group, l)] && 32'(product_slot[lane_part(product_group, l)]) == k) begin
          accumulate_in[l] = partial[k][lane_stream(product_group, l)];
        end
      end
      accumulate_sum[l] = accumulate_in[l] + {{8{product[l][31]}}, product[l]};
    end
  end

  // keep open sums, pass closing ones on
  always_ff @(posedge clk) begin
    for (int l = 0; l < FIR_MACS; l++) begin
      if (product_valid[l] && !product_final[lane_part(product_group, l)]) begin
        partial[product_slot[lane_part(product_group, l)]][lane_stream(product_group, l)] <= accumulate_sum[l];
      end
      round_sum[l] <= accumulate_sum[l][39:15];
    end
  end

  // saturate closing sums into the output
  always_ff @(posedge clk) begin
    for (int l = 0; l < FIR_MACS; l++) begin
      if (round_valid[l]) begin
        out_iq[lane_stream(round_group, l)] <= sat16(round_sum[l]);
      end
    end
  end

  // note when stream 7, the last of a closing membership, lands
  always_comb begin
    last_landing = 1'b0;
    for (int l = 0; l < FIR_MACS; l++) begin
      if (round_valid[l] && lane_stream(round_group, l) == 3'd7) begin
        last_landing = 1'b1;
      end
    end
  end

  assign drained = (window_count == 3'd0) & ~express & ~|fetch_valid & ~|product_valid & ~|round_valid & ~pending;

  // flag a token, membership or output in hand
  assign working = token_ready | ~drained | out_valid;

  // emit a closed output once its boundary has come
  assign emit = pending & (closed | last_landing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      pending_flags  <= 3'd0;
      turn           <= 8'd0;
      first_due      <= 1'b0;
      closed         <= 1'b0;
      out_valid      <= 1'b0;
      out_turn       <= 8'd0;
      out_turn_flags <= 3'd0;
      out_first      <= 1'b0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        pending        <= 1'b0;
        closed         <= 1'b0;
        first_due      <= 1'b0;
        out_turn       <= turn;
        out_turn_flags <= pending_flags;
        out_first      <= first_due;
      end else if (last_landing) begin
        closed <= 1'b1;
      end
      if (forward || forward_early) begin
        turn <= turn + 8'd1;
        if (drop_count == 5'd0) begin
          pending       <= 1'b1;
          pending_flags <= forward_flags;
        end
      end
      if (restart) begin
        turn      <= 8'd0;
        first_due <= 1'b1;
        closed    <= 1'b0;
      end
    end
  end

endmodule
