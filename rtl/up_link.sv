// Upstream link arbiter and packetizer

module up_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [15:0]  rsp_addr,
  input  logic [31:0]  rsp_data,
  input  logic         tune_valid,
  output logic         tune_ready,
  input  logic [15:0]  tune_x,
  input  logic [15:0]  tune_y,
  input  logic         log_valid,
  output logic         log_ready,
  input  logic [3:0]   log_macro,
  input  logic [2:0]   log_element,
  input  logic         log_background,
  input  logic [8:0]   log_addr,
  input  logic [63:0]  log_mask,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [15:0]  done_count,
  input  logic         dump_valid,
  output logic         dump_ready,
  input  logic         dump_header,
  input  logic         dump_buffer,
  input  logic         dump_half,
  input  logic [10:0]  dump_index,
  input  logic [63:0]  dump_data,
  output logic         up_clk,
  output logic [10:0]  up_word
);

  localparam logic [7:0] TYPE_RECORD      = 8'h01;
  localparam logic [7:0] TYPE_RESPONSE    = 8'h02;
  localparam logic [7:0] TYPE_TUNE        = 8'h03;
  localparam logic [7:0] TYPE_BIST_LOG    = 8'h04;
  localparam logic [7:0] TYPE_BIST_DONE   = 8'h05;
  localparam logic [7:0] TYPE_DUMP_HEADER = 8'h06;
  localparam logic [7:0] TYPE_DUMP_DATA   = 8'h07;

  localparam logic [4:0] WORDS_RECORD      = 5'd17;
  localparam logic [4:0] WORDS_RESPONSE    = 5'd7;
  localparam logic [4:0] WORDS_TUNE        = 5'd5;
  localparam logic [4:0] WORDS_BIST_LOG    = 5'd12;
  localparam logic [4:0] WORDS_BIST_DONE   = 5'd3;
  localparam logic [4:0] WORDS_DUMP_HEADER = 5'd4;
  localparam logic [4:0] WORDS_DUMP_DATA   = 5'd12;

  logic         load;
  logic         boundary;
  logic         record_waiting;
  logic [127:0] record;
  logic         record_grant;
  logic         record_take;
  logic         any_grant;
  logic [135:0] packet;
  logic [135:0] packet_next;
  logic [4:0]   packet_words;
  logic [4:0]   remaining;
  logic         first;

  // toggle up_clk on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_clk <= 1'b0;
    end else begin
      up_clk <= ~up_clk;
    end
  end

  // The word register loads on the rising edges where up_clk is high, so each
  // word leads the next up_clk rise by 1.5 periods. The phase comes from the
  // up_clk flip-flop itself, a half-cycle path, and no counter can slip.
  assign load = up_clk;

  // hold one turn record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_waiting <= 1'b0;
    end else if (rec_valid) begin
      record_waiting <= 1'b1;
    end else if (record_take) begin
      record_waiting <= 1'b0;
    end
  end

  // Record buffer has no reset: it is read only while record_waiting is set.
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      record <= rec_data;
    end
  end

  // grant the next packet at a boundary
  // The grant is made on a load edge and registered as the source's ready.
  // The fields are taken at the next edge, which is never a load edge.
  assign boundary = load && (remaining <= 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_grant <= 1'b0;
      rsp_ready    <= 1'b0;
      tune_ready   <= 1'b0;
      log_ready    <= 1'b0;
      done_ready   <= 1'b0;
      dump_ready   <= 1'b0;
    end else begin
      record_grant <= boundary && (record_waiting || rec_valid);
      rsp_ready    <= boundary && !(record_waiting || rec_valid) && rsp_valid;
      tune_ready   <= boundary && !(record_waiting || rec_valid || rsp_valid) && tune_valid;
      log_ready    <= boundary && !(record_waiting || rec_valid || rsp_valid || tune_valid) && log_valid;
      done_ready   <= boundary && !(record_waiting || rec_valid || rsp_valid || tune_valid || log_valid) && done_valid;
      dump_ready   <= boundary && !(record_waiting || rec_valid || rsp_valid || tune_valid || log_valid || done_valid) && dump_valid;
    end
  end

  assign record_take = record_grant;
  assign any_grant   = record_grant || rsp_ready || tune_ready || log_ready || done_ready || dump_ready;

  // assemble the granted packet, most significant byte first
  always_comb begin
    packet_next  = '0;
    packet_words = '0;
    if (record_grant) begin
      packet_next  = {TYPE_RECORD, record};
      packet_words = WORDS_RECORD;
    end else if (rsp_ready) begin
      packet_next  = {TYPE_RESPONSE, rsp_addr, rsp_data, 80'd0};
      packet_words = WORDS_RESPONSE;
    end else if (tune_ready) begin
      packet_next  = {TYPE_TUNE, tune_x, tune_y, 96'd0};
      packet_words = WORDS_TUNE;
    end else if (log_ready) begin
      packet_next  = {TYPE_BIST_LOG, log_macro, log_element, log_background, 7'd0, log_addr, log_mask, 40'd0};
      packet_words = WORDS_BIST_LOG;
    end else if (done_ready) begin
      packet_next  = {TYPE_BIST_DONE, done_count, 112'd0};
      packet_words = WORDS_BIST_DONE;
    end else if (dump_ready && dump_header) begin
      packet_next  = {TYPE_DUMP_HEADER, 7'd0, dump_buffer, 5'd0, dump_index, 104'd0};
      packet_words = WORDS_DUMP_HEADER;
    end else if (dump_ready) begin
      packet_next  = {TYPE_DUMP_DATA, 3'd0, dump_buffer, 3'd0, dump_half, 5'd0, dump_index, dump_data, 40'd0};
      packet_words = WORDS_DUMP_DATA;
    end
  end

  // Packet shift register has no reset: bytes are sent only while remaining
  // is non-zero, and every byte counted there has been loaded.
  always_ff @(posedge clk) begin
    if (any_grant) begin
      packet <= packet_next;
    end else if (load) begin
      packet <= {packet[127:0], 8'd0};
    end
  end

  // send one word per load edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      first     <= 1'b0;
      up_word   <= '0;
    end else if (any_grant) begin
      remaining <= packet_words;
      first     <= 1'b1;
    end else if (load) begin
      if (remaining != 5'd0) begin
        up_word   <= {1'b1, remaining == 5'd1, first, packet[135:128]};
        remaining <= remaining - 5'd1;
        first     <= 1'b0;
      end else begin
        up_word <= '0;
      end
    end
  end

endmodule
