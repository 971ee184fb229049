// CIC decimator

module cic_decimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [7:0][15:0] in_iq,
  input  logic             in_first,
  input  logic             in_boundary,
  input  logic             in_abort,
  input  logic [2:0]       in_turn_flags,
  output logic             out_valid,
  output logic [7:0][15:0] out_y,
  output logic             ev_valid,
  output logic             ev_first,
  output logic             ev_boundary,
  output logic             ev_abort,
  output logic [2:0]       ev_turn_flags,
  output logic             working
);

  // The filter is built in its equal non-recursive form. The fourth-order
  // sinc of length 4 factors into (1 + z^-1)^4 (1 + z^-2)^4, so two halfband
  // stages with taps 1 4 6 4 1, each decimating by 2, give exactly the comb
  // output c[m] of the integrator-comb form, whose 24-bit wrapping state
  // only ever shows through c[m]. Each stage keeps two partial sums.
  //
  // Words come at most every second cycle, so stream p and stream p + 4
  // share one datapath. Their state sits in front and back registers that
  // swap on each use: the front one is computed on, and after two uses
  // both are back in place.

  // restart state and decimation phase
  logic        running;
  logic [1:0]  phase;
  logic        take;
  logic        odd;

  // Pipeline controls. The first stage runs in cycles 0 and 1, the second
  // in 1 and 2, each on streams 0 to 3 (a) and then 4 to 7 (b).
  logic        first_b;
  logic        odd_b;
  logic        take_b;
  logic        half_a;
  logic        half_b;
  logic        close_a;
  logic        close_b;
  logic        event_b;
  logic        boundary_b;
  logic        abort_b;
  logic        ev_first_b;
  logic [2:0]  flags_b;

  // Partial sums, halfband outputs and the held second half of the input.
  // They have no reset because the restart word clears them before use.
  logic [15:0] held [4];
  logic [19:0] half_next_front [4];
  logic [19:0] half_next_back [4];
  logic [19:0] half_later_front [4];
  logic [19:0] half_later_back [4];
  logic [19:0] half_out [4];
  logic [23:0] full_next_front [4];
  logic [23:0] full_next_back [4];
  logic [23:0] full_later_front [4];
  logic [23:0] full_later_back [4];

  logic        half_take;
  logic        half_first;
  logic        half_odd;
  logic        full_take;
  logic        full_close;
  logic        full_clear;
  logic [19:0] sample [4];
  logic [19:0] half_next_in [4];
  logic [19:0] half_later_in [4];
  logic [19:0] half_sum_a [4];
  logic [19:0] half_sum_b [4];
  logic [23:0] full_in [4];
  logic [23:0] full_sum_a [4];
  logic [23:0] full_sum_b [4];

  // take every sample, but not the bare abort word
  assign take = in_valid & (in_first | (running & ~in_abort));
  assign odd  = ~in_first & phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= 2'd0;
    end else if (in_valid) begin
      if (in_first) begin
        running <= 1'b1;
        phase   <= 2'd1;
      end else if (in_abort) begin
        running <= 1'b0;
      end else if (running) begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_b     <= 1'b0;
      first_b    <= 1'b0;
      odd_b      <= 1'b0;
      half_a     <= 1'b0;
      half_b     <= 1'b0;
      close_a    <= 1'b0;
      close_b    <= 1'b0;
      event_b    <= 1'b0;
      boundary_b <= 1'b0;
      abort_b    <= 1'b0;
      ev_first_b <= 1'b0;
      flags_b    <= 3'd0;
    end else begin
      take_b     <= take;
      first_b    <= take & in_first;
      odd_b      <= odd;
      half_a     <= take & odd;
      half_b     <= half_a;
      close_a    <= take & odd & phase[1];
      close_b    <= close_a;
      event_b    <= in_valid & (in_first | in_boundary | in_abort);
      boundary_b <= in_boundary;
      abort_b    <= in_abort;
      ev_first_b <= in_first;
      flags_b    <= in_turn_flags;
    end
  end

  // flag an output or event still on its way
  assign working = half_a | half_b | out_valid | event_b | ev_valid;

  // First stage: odd samples close a halfband output, even ones add 4x
  // twice. In_valid alone picks the operands, because the b half of a word
  // never meets the next word.
  assign half_take  = take | take_b;
  assign half_first = in_valid ? in_first : first_b;
  assign half_odd   = in_valid ? odd : odd_b;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sample[p]        = {{4{in_valid ? in_iq[p][15] : held[p][15]}}, in_valid ? in_iq[p] : held[p]};
      half_next_in[p]  = half_first ? 20'd0 : half_next_front[p];
      half_later_in[p] = half_first ? 20'd0 : half_later_front[p];
      half_sum_a[p]    = half_next_in[p] + (half_odd ? sample[p] : sample[p] << 2);
      half_sum_b[p]    = half_later_in[p] + (sample[p] << 2) + (half_odd ? sample[p] << 1 : 20'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (in_valid) begin
        held[p] <= in_iq[p + 4];
      end
      if (half_take) begin
        half_next_front[p]  <= half_next_back[p];
        half_later_front[p] <= half_later_back[p];
        if (half_odd) begin
          half_out[p]        <= half_sum_a[p];
          half_next_back[p]  <= half_sum_b[p];
          half_later_back[p] <= sample[p];
        end else begin
          half_next_back[p]  <= half_sum_a[p];
          half_later_back[p] <= half_sum_b[p];
        end
      end
    end
  end

  // Second stage, a cycle behind and only on halfband outputs. The rounding
  // constant joins the closing sum. The rounded value always fits 16 bits,
  // so sat16 is never needed.
  assign full_take  = half_a | half_b;
  assign full_close = half_a ? close_a : close_b;
  assign full_clear = take & in_first;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      full_in[p]    = {{4{half_out[p][19]}}, half_out[p]};
      full_sum_a[p] = full_next_front[p] + (full_close ? full_in[p] + 24'd128 : full_in[p] << 2);
      full_sum_b[p] = full_later_front[p] + (full_in[p] << 2) + (full_close ? full_in[p] << 1 : 24'd0);
    end
  end

  // clear with the restart word, which never meets a second-stage use of the new run
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (full_clear) begin
        full_next_front[p]  <= 24'd0;
        full_next_back[p]   <= 24'd0;
        full_later_front[p] <= 24'd0;
        full_later_back[p]  <= 24'd0;
      end else if (full_take) begin
        full_next_front[p]  <= full_next_back[p];
        full_later_front[p] <= full_later_back[p];
        if (full_close) begin
          full_next_back[p]  <= full_sum_b[p];
          full_later_back[p] <= full_in[p];
        end else begin
          full_next_back[p]  <= full_sum_a[p];
          full_later_back[p] <= full_sum_b[p];
        end
      end
      // round into the output, which out_valid qualifies
      if (half_a && close_a) begin
        out_y[p] <= full_sum_a[p][23:8];
      end
      if (half_b && close_b) begin
        out_y[p + 4] <= full_sum_a[p][23:8];
      end
    end
  end

  // Deliver each event two cycles after its word, a cycle ahead of the
  // word's own output and after every earlier one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      ev_valid      <= 1'b0;
      ev_first      <= 1'b0;
      ev_boundary   <= 1'b0;
      ev_abort      <= 1'b0;
      ev_turn_flags <= 3'd0;
    end else begin
      out_valid <= half_b & close_b;
      ev_valid  <= event_b;
      if (event_b) begin
        ev_first      <= ev_first_b;
        ev_boundary   <= boundary_b;
        ev_abort      <= abort_b;
        ev_turn_flags <= flags_b;
      end
    end
  end

endmodule
