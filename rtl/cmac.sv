module cmac #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                operand_valid,
  input  logic [1:0]          operand_mode,
  input  logic [35:0]         operand_a,
  input  logic [35:0]         operand_b,
  input  logic [47:0]         operand_item,
  input  logic [47:0]         operand_addend,
  input  logic [TAG_BITS-1:0] operand_tag,
  output logic                busy,
  output logic                result_valid,
  output logic [47:0]         result,
  output logic [TAG_BITS-1:0] result_tag
);

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_BACK = 2'd1;
  localparam logic [1:0] MODE_UPDATE = 2'd2;

  logic                valid_0;
  logic                valid_1;
  logic                valid_2;
  logic                update_0;
  logic                update_1;
  logic                update_2;
  logic signed [18:0]  b_re;
  logic signed [18:0]  b_im;
  logic signed [18:0]  take_p;
  logic signed [18:0]  take_q;
  logic signed [18:0]  take_t;
  logic signed [17:0]  a_re;
  logic signed [17:0]  a_im;
  logic signed [18:0]  p;
  logic signed [18:0]  q;
  logic signed [18:0]  s;
  logic signed [18:0]  t;
  logic [47:0]         item_0;
  logic [47:0]         addend_0;
  logic [TAG_BITS-1:0] tag_0;
  logic [TAG_BITS-1:0] tag_1;
  logic [TAG_BITS-1:0] tag_2;
  logic signed [10:0]  slice_p [2];
  logic signed [10:0]  slice_q [2];
  logic signed [10:0]  slice_s [2];
  logic signed [10:0]  slice_t [2];
  logic signed [29:0]  partial_re [2];
  logic signed [29:0]  partial_im [2];
  logic signed [29:0]  partial_re_1 [2];
  logic signed [29:0]  partial_im_1 [2];
  logic [23:0]         accumulator_re_1;
  logic [23:0]         accumulator_im_1;
  logic [23:0]         accumulator_re_2;
  logic [23:0]         accumulator_im_2;
  logic [34:0]         product_re_2;
  logic [34:0]         product_im_2;
  logic [34:0]         sum_re;
  logic [34:0]         sum_im;
  logic [34:0]         rounding;

  // re = ar p + ai q and im = ar s + ai t. the mode sets the signs of the parts of b, which come from
  // registers, so the negation sits before the operand register and a goes straight from the bank.
  assign b_re = 19'(signed'(operand_b[17:0]));
  assign b_im = 19'(signed'(operand_b[35:18]));
  assign take_p = (operand_mode == MODE_UPDATE) ? -b_re : b_re;
  assign take_q = (operand_mode == MODE_BACK) ? b_im : -b_im;
  assign take_t = (operand_mode == MODE_FORWARD) ? b_re : -b_re;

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
      update_0 <= operand_mode == MODE_UPDATE;
      a_re <= operand_a[17:0];
      a_im <= operand_a[35:18];
      p <= take_p;
      q <= take_q;
      s <= b_im;
      t <= take_t;
      item_0 <= operand_item;
      addend_0 <= operand_addend;
      tag_0 <= operand_tag;
    end
  end

  // stage 1: products of the low ten and the high nine bits of b
  always_comb begin
    slice_p[0] = {1'b0, p[9:0]};
    slice_q[0] = {1'b0, q[9:0]};
    slice_s[0] = {1'b0, s[9:0]};
    slice_t[0] = {1'b0, t[9:0]};
    slice_p[1] = {{2{p[18]}}, p[18:10]};
    slice_q[1] = {{2{q[18]}}, q[18:10]};
    slice_s[1] = {{2{s[18]}}, s[18:10]};
    slice_t[1] = {{2{t[18]}}, t[18:10]};
    for (int slice = 0; slice < 2; slice++) begin
      partial_re[slice] = a_re * slice_p[slice] + a_im * slice_q[slice];
      partial_im[slice] = a_re * slice_s[slice] + a_im * slice_t[slice];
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
      update_1 <= update_0;
      tag_1 <= tag_0;
      partial_re_1 <= partial_re;
      partial_im_1 <= partial_im;
      accumulator_re_1 <= item_0[23:0] + addend_0[23:0];
      accumulator_im_1 <= item_0[47:24] + addend_0[47:24];
    end
  end

  // stage 2: slices summed modulo 2^35, as only bits 34 to 11 reach the result
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      update_2 <= update_1;
      tag_2 <= tag_1;
      accumulator_re_2 <= accumulator_re_1;
      accumulator_im_2 <= accumulator_im_1;
      product_re_2 <= (35'(partial_re_1[1]) <<< 10) + 35'(partial_re_1[0]);
      product_im_2 <= (35'(partial_im_1[1]) <<< 10) + 35'(partial_im_1[0]);
    end
  end

  assign busy = valid_0 | valid_1 | valid_2;

  // stage 3: rounding and wrapping accumulate
  // an update subtracts rnd(p, 10), which is done as (2048 a - 2 p + 1022) >> 11
  assign rounding = update_2 ? 35'd1022 : 35'd1024;
  assign sum_re = {accumulator_re_2, 11'd0} + (update_2 ? {product_re_2[33:0], 1'b0} : product_re_2) + rounding;
  assign sum_im = {accumulator_im_2, 11'd0} + (update_2 ? {product_im_2[33:0], 1'b0} : product_im_2) + rounding;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      result <= {sum_im[34:11], sum_re[34:11]};
      result_tag <= tag_2;
    end
  end

endmodule
