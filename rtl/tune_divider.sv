// Interpolation divider

module tune_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [33:0] numerator,
  input  logic [34:0] denominator,
  output logic        done,
  output logic [7:0]  quotient
);

  logic        running;
  logic [2:0]  step;
  logic        overflow;

  // Operands and quotient bits are datapath that start loads before use.
  logic [34:0] remainder;
  logic [34:0] divisor;
  logic [6:0]  bits;

  logic [35:0] trial;
  logic        fits;

  // Step 0 tests numerator >= denominator, which clamps the quotient to 128.
  // Steps 1 to 7 then give floor(numerator * 128 / denominator) one bit each.
  assign trial = (step == 3'd0) ? {1'b0, remainder} : {remainder, 1'b0};
  assign fits  = trial >= {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      step     <= 3'd0;
      overflow <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running  <= 1'b1;
        step     <= 3'd0;
        overflow <= 1'b0;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'd0 && fits) begin
          overflow <= 1'b1;
          running  <= 1'b0;
          done     <= 1'b1;
        end else if (step == 3'd7) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      divisor   <= denominator;
    end else if (running && step != 3'd0) begin
      remainder <= fits ? 35'(trial - {1'b0, divisor}) : trial[34:0];
      bits      <= {bits[5:0], fits};
    end
  end

  assign quotient = overflow ? 8'd128 : {1'b0, bits};

endmodule
