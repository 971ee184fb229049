// Turn tracker

module turn_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        restart,
  input  logic [6:0]  turn_length,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [59:0] in_word,
  output logic        out_valid,
  output logic [59:0] out_word,
  output logic        out_first,
  output logic        out_boundary,
  output logic        out_abort,
  output logic [2:0]  turn_flags,
  output logic        raw_valid,
  output logic [59:0] raw_word,
  output logic        marker_error,
  output logic        running
);

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    WAITING = 2'd1,
    RUNNING = 2'd2
  } state_t;

  state_t      state;
  state_t      mode;
  state_t      next_state;
  logic        take;
  logic        marker;
  logic [2:0]  word_flags;
  logic [6:0]  position;
  logic [6:0]  next_position;
  logic [6:0]  last_position;
  logic [2:0]  flags;
  logic [2:0]  next_flags;
  logic        deliver;
  logic        first;
  logic        boundary;
  logic        abort;
  logic [59:0] word;

  // read at most every other cycle
  assign take = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~take;
    end
  end

  // word fields
  assign marker = in_word[58];
  assign word_flags = {in_word[59], in_word[57], in_word[56]};
  assign last_position = turn_length - 7'd1;

  // apply run and restart ahead of the word
  always_comb begin
    if (!run) begin
      mode = STOPPED;
    end else if (restart || state == STOPPED) begin
      mode = WAITING;
    end else begin
      mode = state;
    end
  end

  // marker check and turn flags
  always_comb begin
    next_state = mode;
    next_position = position;
    next_flags = flags;
    deliver = 1'b0;
    first = 1'b0;
    boundary = 1'b0;
    abort = 1'b0;

    if (take) begin
      case (mode)
        WAITING: begin
          if (marker) begin
            next_state = RUNNING;
            next_position = 7'd1;
            next_flags = word_flags;
            deliver = 1'b1;
            first = 1'b1;
          end
        end

        RUNNING: begin
          deliver = 1'b1;
          if (position == 7'd0 && marker) begin
            boundary = 1'b1;
            next_position = 7'd1;
            next_flags = word_flags;
          end else if (position == 7'd0) begin
            abort = 1'b1;
            next_state = WAITING;
          end else if (marker) begin
            abort = 1'b1;
            first = 1'b1;
            next_position = 7'd1;
            next_flags = word_flags;
          end else begin
            next_flags = flags | word_flags;
            if (position == last_position) begin
              next_position = 7'd0;
            end else begin
              next_position = position + 7'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      position <= 7'd0;
      flags <= 3'd0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_boundary <= 1'b0;
      out_abort <= 1'b0;
      turn_flags <= 3'd0;
      marker_error <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      state <= next_state;
      position <= next_position;
      flags <= next_flags;
      out_valid <= deliver;
      out_first <= first;
      out_boundary <= boundary;
      out_abort <= abort;
      turn_flags <= boundary ? flags : 3'd0;
      marker_error <= abort;
      raw_valid <= take & run;
    end
  end

  // The word register has no reset. Both of its outputs are qualified by
  // out_valid or raw_valid, which are cleared.
  always_ff @(posedge clk) begin
    if (take) begin
      word <= in_word;
    end
  end

  assign out_word = word;
  assign raw_word = word;
  assign running = (state == RUNNING);

endmodule
