module pivot_scaler #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                operand_valid,
  input  logic                operand_forward,
  input  logic [31:0]         operand_vector,
  input  logic [31:0]         operand_upper,
  input  logic [47:0]         operand_item,
  input  logic [47:0]         operand_addend,
  input  logic [15:0]         operand_mantissa,
  input  logic [3:0]          operand_exponent,
  input  logic [TAG_BITS-1:0] operand_tag,
  output logic                difference_valid,
  output logic [TAG_BITS-1:0] difference_tag,
  output logic                stage_valid,
  output logic [TAG_BITS-1:0] stage_tag,
  output logic                result_valid,
  output logic [31:0]         result,
  output logic [TAG_BITS-1:0] result_tag
);

  logic                valid_0;
  logic                valid_1;
  logic                forward_0;
  logic [31:0]         source_0;
  logic [47:0]         item_0;
  logic [47:0]         addend_0;
  logic [15:0]         mantissa_0;
  logic [15:0]         mantissa_1;
  logic [3:0]          exponent_0;
  logic [4:0]          shift_1;
  logic [TAG_BITS-1:0] tag_0;
  logic [TAG_BITS-1:0] tag_1;
  logic signed [24:0]  sum_re;
  logic signed [24:0]  sum_im;
  logic signed [25:0]  direct_re;
  logic signed [25:0]  direct_im;
  logic                wrap_re;
  logic                wrap_im;
  logic signed [24:0]  scaled_re;
  logic signed [24:0]  scaled_im;
  logic signed [24:0]  difference_re;
  logic signed [24:0]  difference_im;

  // operand registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      forward_0 <= operand_forward;
      source_0 <= operand_forward ? operand_vector : operand_upper;
      item_0 <= operand_item;
      addend_0 <= operand_addend;
      mantissa_0 <= operand_mantissa;
      exponent_0 <= operand_exponent;
      tag_0 <= operand_tag;
    end
  end

  // s = item + scratch wraps to 24 bits before the difference. the difference is formed from the unwrapped
  // terms, and a wrap of s then flips only its top bit.
  assign sum_re = 25'(signed'(item_0[23:0])) + 25'(signed'(addend_0[23:0]));
  assign sum_im = 25'(signed'(item_0[47:24])) + 25'(signed'(addend_0[47:24]));
  assign direct_re = 26'(scaled_re) - 26'(signed'(item_0[23:0])) - 26'(signed'(addend_0[23:0]));
  assign direct_im = 26'(scaled_im) - 26'(signed'(item_0[47:24])) - 26'(signed'(addend_0[47:24]));
  assign wrap_re = sum_re[24] != sum_re[23];
  assign wrap_im = sum_im[24] != sum_im[23];

  // y and z to frac 16
  always_comb begin
    if (forward_0) begin
      scaled_re = 25'(signed'(source_0[15:0])) <<< 1;
      scaled_im = 25'(signed'(source_0[31:16])) <<< 1;
    end else begin
      scaled_re = 25'(signed'(source_0[15:0])) <<< 5;
      scaled_im = 25'(signed'(source_0[31:16])) <<< 5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      difference_re <= {direct_re[24] ^ wrap_re, direct_re[23:0]};
      difference_im <= {direct_im[24] ^ wrap_im, direct_im[23:0]};
      mantissa_1 <= mantissa_0;
      shift_1 <= 5'd19 - 5'(exponent_0);
      tag_1 <= tag_0;
    end
  end

  assign difference_valid = valid_1;
  assign difference_tag = tag_1;

  reciprocal_multiplier #(
    .OUTPUT_BITS (16),
    .TAG_BITS    (TAG_BITS)
  ) u_multiplier (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (valid_1),
    .in_re       (difference_re),
    .in_im       (difference_im),
    .in_mantissa (mantissa_1),
    .in_shift    (shift_1),
    .in_tag      (tag_1),
    .last_valid  (stage_valid),
    .last_tag    (stage_tag),
    .out_valid   (result_valid),
    .out_value   (result),
    .out_tag     (result_tag)
  );

endmodule
