module reciprocal_multiplier #(
  parameter int OUTPUT_BITS = 16,
  parameter int TAG_BITS = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       in_valid,
  input  logic signed [24:0]         in_re,
  input  logic signed [24:0]         in_im,
  input  logic [15:0]                in_mantissa,
  input  logic [4:0]                 in_shift,
  input  logic [TAG_BITS-1:0]        in_tag,
  output logic                       last_valid,
  output logic [TAG_BITS-1:0]        last_tag,
  output logic                       out_valid,
  output logic [2*OUTPUT_BITS-1:0]   out_value,
  output logic [TAG_BITS-1:0]        out_tag
);

  localparam logic [OUTPUT_BITS-1:0] LARGEST = {1'b0, {(OUTPUT_BITS - 1){1'b1}}};
  localparam logic [OUTPUT_BITS-1:0] SMALLEST = {1'b1, {(OUTPUT_BITS - 1){1'b0}}};

  logic signed [10:0]  mantissa_low;
  logic signed [6:0]   mantissa_high;
  logic signed [35:0]  low_re;
  logic signed [35:0]  low_im;
  logic signed [31:0]  high_re;
  logic signed [31:0]  high_im;
  logic                valid_a;
  logic [4:0]          shift_a;
  logic [TAG_BITS-1:0] tag_a;
  logic                valid_b;
  logic [4:0]          shift_b;
  logic [TAG_BITS-1:0] tag_b;
  logic signed [41:0]  rounding;
  logic signed [41:0]  product_re;
  logic signed [41:0]  product_im;
  logic signed [41:0]  shifted_re;
  logic signed [41:0]  shifted_im;
  logic [41:0]         overflow_mask;
  logic                overflow_re;
  logic                overflow_im;
  logic [OUTPUT_BITS-1:0] limited_re;
  logic [OUTPUT_BITS-1:0] limited_im;

  // stage a: products of the low and high parts of the mantissa
  assign mantissa_low = {1'b0, in_mantissa[9:0]};
  assign mantissa_high = {1'b0, in_mantissa[15:10]};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      low_re <= in_re * mantissa_low;
      low_im <= in_im * mantissa_low;
      high_re <= in_re * mantissa_high;
      high_im <= in_im * mantissa_high;
      shift_a <= in_shift;
      tag_a <= in_tag;
    end
  end

  // stage b: sum and rounding
  assign rounding = 42'sd1 <<< (shift_a - 5'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      product_re <= (42'(high_re) <<< 10) + 42'(low_re) + rounding;
      product_im <= (42'(high_im) <<< 10) + 42'(low_im) + rounding;
      shift_b <= shift_a;
      tag_b <= tag_a;
    end
  end

  assign last_valid = valid_b;
  assign last_tag = tag_b;

  // stage c: shift and saturate, with the overflow found on the unshifted sum beside the shifter
  assign shifted_re = product_re >>> shift_b;
  assign shifted_im = product_im >>> shift_b;
  assign overflow_mask = ~42'd0 << (6'(OUTPUT_BITS - 1) + 6'(shift_b));
  assign overflow_re = ((product_re & overflow_mask) != 42'd0) & ((product_re & overflow_mask) != overflow_mask);
  assign overflow_im = ((product_im & overflow_mask) != 42'd0) & ((product_im & overflow_mask) != overflow_mask);

  always_comb begin
    if (!overflow_re) begin
      limited_re = shifted_re[OUTPUT_BITS-1:0];
    end else if (product_re[41]) begin
      limited_re = SMALLEST;
    end else begin
      limited_re = LARGEST;
    end
    if (!overflow_im) begin
      limited_im = shifted_im[OUTPUT_BITS-1:0];
    end else if (product_im[41]) begin
      limited_im = SMALLEST;
    end else begin
      limited_im = LARGEST;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_b) begin
      out_value <= {limited_im, limited_re};
      out_tag <= tag_b;
    end
  end

endmodule
