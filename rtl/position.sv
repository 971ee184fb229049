// Magnitudes, position and turn record

module position (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [7:0][15:0] in_iq,
  input  logic [7:0]       in_turn,
  input  logic [2:0]       in_turn_flags,
  input  logic             in_first,
  output logic             out_valid,
  output logic [127:0]     out_record,
  output logic             working
);

  // steps counted from the cycle after in_valid
  localparam logic [5:0] CORDIC_LAST = 6'd11;
  localparam logic [5:0] SUM_STEP = 6'd12;
  localparam logic [5:0] DIVIDE_LOAD = 6'd13;
  localparam logic [5:0] DIVIDE_FIRST = 6'd14;
  localparam logic [5:0] DIVIDE_LAST = 6'd29;
  localparam logic [5:0] RECORD_STEP = 6'd30;

  logic             busy;
  logic [5:0]       step;
  logic [7:0]       turn;
  logic [2:0]       flags;
  logic             first;
  logic [3:0][15:0] magnitude;
  logic [16:0]      sum_ad;
  logic [16:0]      sum_bc;
  logic [16:0]      sum_ab;
  logic [16:0]      sum_cd;
  logic [17:0]      total;
  logic [1:0][17:0] numerator;
  logic [1:0][15:0] coordinate;

  // sequence one input set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      turn <= 8'd0;
      flags <= 3'd0;
      first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy && step == RECORD_STEP;
      if (in_valid) begin
        busy <= 1'b1;
        step <= 6'd0;
        turn <= in_turn;
        flags <= in_turn_flags;
        first <= in_first;
      end else if (busy) begin
        busy <= step != RECORD_STEP;
        step <= step + 6'd1;
      end
    end
  end

  // flag a set in hand
  assign working = busy | out_valid;

  // The datapath registers below have no reset. They are wide, loaded before
  // use for every set, and read only at the steps the counter selects. The
  // CORDIC registers hold the magnitudes from the end of the iterations until
  // the record is assembled.

  // CORDIC vectoring, one iteration a cycle on each channel
  for (genvar channel = 0; channel < 4; channel++) begin : g_cordic
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;

    assign in_phase = in_iq[2*channel];
    assign quadrature = in_iq[2*channel+1];
    assign x_shifted = x >>> step[3:0];
    assign y_shifted = y >>> step[3:0];

    always_ff @(posedge clk) begin
      if (in_valid) begin
        x <= in_phase[15] ? -20'(in_phase) : 20'(in_phase);
        y <= 20'(quadrature);
      end else if (busy && step <= CORDIC_LAST) begin
        if (!y[19]) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
        end
      end
    end

    // halve the gain-scaled radius and clamp to 16 bits
    assign magnitude[channel] = (x[19:17] != 3'd0) ? 16'hffff : x[16:1];
  end

  // sum and the two differences of pairs
  assign sum_ad = magnitude[0] + magnitude[3];
  assign sum_bc = magnitude[1] + magnitude[2];
  assign sum_ab = magnitude[0] + magnitude[1];
  assign sum_cd = magnitude[2] + magnitude[3];

  always_ff @(posedge clk) begin
    if (busy && step == SUM_STEP) begin
      total <= sum_ad + sum_bc;
      numerator[0] <= sum_ad - sum_bc;
      numerator[1] <= sum_ab - sum_cd;
    end
  end

  // X and Y: restoring division, one quotient bit a cycle
  for (genvar axis = 0; axis < 2; axis++) begin : g_divide
    logic        negative;
    logic [17:0] dividend;
    logic [18:0] remainder;
    logic [15:0] quotient;
    logic [18:0] reduced;
    logic        fits;

    // |numerator| never exceeds the total, so 16 bits hold the quotient
    assign fits = remainder >= {1'b0, total};
    assign reduced = fits ? remainder - {1'b0, total} : remainder;
    assign dividend = numerator[axis][17] ? -numerator[axis] : numerator[axis];

    always_ff @(posedge clk) begin
      if (busy && step == DIVIDE_LOAD) begin
        negative <= numerator[axis][17];
        remainder <= {1'b0, dividend};
        quotient <= 16'd0;
      end else if (busy && step >= DIVIDE_FIRST && step <= DIVIDE_LAST) begin
        remainder <= reduced << 1;
        quotient <= {quotient[14:0], fits};
      end
    end

    // zero for a zero sum, then sign and clamp
    always_comb begin
      if (total == 18'd0) begin
        coordinate[axis] = 16'd0;
      end else if (negative) begin
        coordinate[axis] = -quotient;
      end else if (quotient[15]) begin
        coordinate[axis] = 16'h7fff;
      end else begin
        coordinate[axis] = quotient;
      end
    end
  end

  // assemble the turn record
  always_ff @(posedge clk) begin
    if (busy && step == RECORD_STEP) begin
      out_record <= {turn, 2'b00, first, flags, total, coordinate[1], coordinate[0], magnitude[3], magnitude[2], magnitude[1], magnitude[0]};
    end
  end

endmodule
