// Mixer to baseband

module mixer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      nco_inc,
  input  logic             in_valid,
  // the over-range and trigger bits arrive again as in_turn_flags
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0]      in_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_first,
  input  logic             in_boundary,
  input  logic             in_abort,
  input  logic [2:0]       in_turn_flags,
  output logic             out_valid,
  output logic [7:0][15:0] out_iq,
  output logic             out_first,
  output logic             out_boundary,
  output logic             out_abort,
  output logic [2:0]       out_turn_flags,
  output logic             working
);

  // first, boundary, abort and turn flags
  localparam int SIDE_WIDTH = 6;

  logic                  valid_cosine;
  logic                  valid_sine;
  logic                  valid_round;
  logic [15:0]           cosine;
  logic [15:0]           minus_sine;
  logic [15:0]           factor;
  logic [SIDE_WIDTH-1:0] side_load;
  logic [SIDE_WIDTH-1:0] side_round;

  nco u_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .increment      (nco_inc),
    .in_valid       (in_valid),
    .in_marker      (in_word[58]),
    .out_cosine     (cosine),
    .out_minus_sine (minus_sine)
  );

  // track the set through the two products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_cosine <= 1'b0;
      valid_sine <= 1'b0;
      valid_round <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_cosine <= in_valid;
      valid_sine <= valid_cosine;
      valid_round <= valid_sine;
      out_valid <= valid_round;
    end
  end

  // flag a set in flight
  assign working = valid_cosine | valid_sine | valid_round | out_valid;

  // carry the sideband with the samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_load <= '0;
      side_round <= '0;
      out_first <= 1'b0;
      out_boundary <= 1'b0;
      out_abort <= 1'b0;
      out_turn_flags <= 3'd0;
    end else begin
      if (in_valid) begin
        side_load <= {in_first, in_boundary, in_abort, in_turn_flags};
      end
      if (valid_sine) begin
        side_round <= side_load;
      end
      if (valid_round) begin
        {out_first, out_boundary, out_abort, out_turn_flags} <= side_round;
      end
    end
  end

  // cosine for I in the first cycle, minus sine for Q in the second
  assign factor = valid_sine ? minus_sine : cosine;

  // The sample, product and result registers have no reset. They are wide,
  // always loaded before use, and qualified by the valid chain above.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic signed [13:0] sample;
    logic signed [15:0] factor_signed;
    logic signed [29:0] product;
    logic signed [16:0] shifted;
    logic [15:0]        rounded;
    logic [15:0]        in_phase;

    // hold the sample for both products
    always_ff @(posedge clk) begin
      if (in_valid) begin
        sample <= in_word[14*channel +: 14];
      end
    end

    // form one product a cycle
    assign factor_signed = factor;

    always_ff @(posedge clk) begin
      product <= sample * factor_signed;
    end

    // round, shift by 13 and saturate
    assign shifted = 17'((product + 30'sd4096) >>> 13);

    always_comb begin
      if (shifted[16] != shifted[15]) begin
        rounded = shifted[16] ? 16'h8000 : 16'h7fff;
      end else begin
        rounded = shifted[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_sine) begin
        in_phase <= rounded;
      end
      if (valid_round) begin
        out_iq[2*channel] <= in_phase;
        out_iq[2*channel+1] <= rounded;
      end
    end
  end

endmodule
