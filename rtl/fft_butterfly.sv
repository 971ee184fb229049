// FFT butterfly and power datapath

module fft_butterfly (
  input  logic        clk,
  input  logic [1:0]  phase,
  input  logic        power_mode,
  input  logic        plane,
  input  logic [31:0] rdata,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,
  output logic [31:0] top_word,
  output logic [31:0] bottom_word,
  output logic [33:0] power
);

  // Every register here is datapath that the engine reads only in the phase
  // after it is loaded, so none of them takes a reset.

  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [16:0] factor_a;
  logic signed [16:0] factor_b;
  logic signed [16:0] next_a;
  logic signed [16:0] next_b;
  logic signed [33:0] product;
  logic signed [34:0] partial;
  logic signed [34:0] total;
  logic signed [34:0] product_wide;
  logic signed [19:0] rounded;
  logic signed [15:0] saturated;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign bottom_re = rdata[31:16];
  assign bottom_im = rdata[15:0];

  // hold the top word
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      top_re <= rdata[31:16];
      top_im <= rdata[15:0];
    end
  end

  // form sum, difference and twiddle
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      sum_re    <= 17'(top_re) + 17'(bottom_re);
      sum_im    <= 17'(top_im) + 17'(bottom_im);
      diff_re   <= 17'(top_re) - 17'(bottom_re);
      diff_im   <= 17'(top_im) - 17'(bottom_im);
      weight_re <= twiddle_re;
      weight_im <= twiddle_im;
    end
  end

  // pick the factors for this phase
  always_comb begin
    next_a = diff_re;
    next_b = 17'(weight_re);
    if (power_mode) begin
      if (phase[0] == 1'b0) begin
        next_a = plane ? sum_im : sum_re;
      end else begin
        next_a = plane ? diff_re : diff_im;
      end
      next_b = next_a;
    end else begin
      case (phase)
        2'd0: begin
          next_a = diff_re;
          next_b = 17'(weight_re);
        end
        2'd1: begin
          next_a = diff_im;
          next_b = 17'(weight_im);
        end
        2'd2: begin
          next_a = diff_re;
          next_b = 17'(weight_im);
        end
        default: begin
          next_a = diff_im;
          next_b = 17'(weight_re);
        end
      endcase
    end
  end

  // Multiply one pair of factors a cycle. A butterfly takes dr*WR, di*WI,
  // dr*WI and di*WR in phases 0 to 3, and a power scan takes two squares.
  always_ff @(posedge clk) begin
    factor_a <= next_a;
    factor_b <= next_b;
    product  <= factor_a * factor_b;
  end

  // add pairs of products
  assign product_wide = 35'(product);

  always_ff @(posedge clk) begin
    case (phase)
      2'd0,
      2'd2: partial <= product_wide;
      2'd1: total <= partial + product_wide;
      default: total <= power_mode ? partial + product_wide : partial - product_wide;
    endcase
  end

  // round and saturate to 16 bits
  assign rounded = 20'(signed'(total[34:16])) + 20'({1'b0, total[15]});

  always_comb begin
    if (rounded > 20'sd32767) begin
      saturated = 16'sh7fff;
    end else if (rounded < -20'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      result_re <= saturated;
    end
    if (phase == 2'd2) begin
      result_im <= saturated;
    end
  end

  assign top_word    = {sum_re[16:1], sum_im[16:1]};
  assign bottom_word = {result_re, result_im};
  assign power       = total[33:0];

endmodule
