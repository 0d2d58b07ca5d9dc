module rsqrt_unit (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic signed [23:0] pivot,
  output logic               out_valid,
  output logic        [27:0] reciprocal,
  output logic               pivot_error
);

  localparam logic [15:0] THREE = 16'd49152;

  // seed tables, written by python3 scripts/gen_seed_table.py
  localparam logic [15:0] SEED [64] = '{
    16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
    16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
    16'd32268, 16'd31332, 16'd30474, 16'd29682, 16'd28949, 16'd28268, 16'd27632, 16'd27038,
    16'd26481, 16'd25956, 16'd25462, 16'd24994, 16'd24552, 16'd24132, 16'd23733, 16'd23354,
    16'd22992, 16'd22646, 16'd22315, 16'd21999, 16'd21695, 16'd21404, 16'd21124, 16'd20855,
    16'd20596, 16'd20346, 16'd20106, 16'd19873, 16'd19649, 16'd19431, 16'd19221, 16'd19018,
    16'd18821, 16'd18630, 16'd18444, 16'd18264, 16'd18090, 16'd17920, 16'd17755, 16'd17594,
    16'd17438, 16'd17285, 16'd17137, 16'd16992, 16'd16851, 16'd16714, 16'd16579, 16'd16448
  };
  localparam logic [15:0] SEED_SQUARE [64] = '{
    16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
    16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
    16'd63551, 16'd59917, 16'd56681, 16'd53773, 16'd51150, 16'd48771, 16'd46602, 16'd44619,
    16'd42800, 16'd41120, 16'd39569, 16'd38128, 16'd36792, 16'd35544, 16'd34378, 16'd33289,
    16'd32265, 16'd31301, 16'd30393, 16'd29538, 16'd28727, 16'd27962, 16'd27235, 16'd26546,
    16'd25890, 16'd25266, 16'd24673, 16'd24104, 16'd23564, 16'd23044, 16'd22549, 16'd22075,
    16'd21620, 16'd21183, 16'd20763, 16'd20359, 16'd19973, 16'd19600, 16'd19240, 16'd18893,
    16'd18559, 16'd18235, 16'd17924, 16'd17622, 16'd17331, 16'd17050, 16'd16776, 16'd16512
  };
  // end of seed tables

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;
  logic        error_0;
  logic        error_1;
  logic        error_2;
  logic        error_3;
  logic        error_4;
  logic        error_5;
  logic        error_6;
  logic [21:0] clamped_0;
  logic [21:0] value_0;
  logic [21:0] value_1;
  logic [3:0]  shift_0;
  logic [3:0]  shift_1;
  logic [3:0]  shift_2;
  logic [3:0]  shift_3;
  logic [3:0]  shift_4;
  logic [3:0]  shift_5;
  logic [21:0] mantissa_1;
  logic [21:0] mantissa_2;
  logic [5:0]  index_1;
  logic [15:0] seed_1;
  logic [15:0] seed_2;
  logic [15:0] seed_3;
  logic [15:0] seed_4;
  logic [15:0] seed_square_1;
  logic [15:0] seed_square_2;
  logic [29:0] square_high_2;
  logic [29:0] square_low_2;
  logic [29:0] square_high_3;
  logic [29:0] square_low_3;
  logic [37:0] scaled_square_3;
  logic [15:0] newton_factor_4;
  logic [23:0] refined_high_4;
  logic [23:0] refined_low_4;
  logic [23:0] refined_high_5;
  logic [23:0] refined_low_5;
  logic [31:0] refined_product_5;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // stage 1: pivot range and normalizing shift
  assign error_0 = pivot <= 0;

  assign clamped_0 = pivot[21:0] | {22{pivot[22]}};
  assign value_0 = error_0 ? 22'd1 : clamped_0;

  always_comb begin
    shift_0 = 4'd10;
    for (int pair = 0; pair < 11; pair++) begin
      if (value_0[2*pair +: 2] != 2'b00) begin
        shift_0 = 4'(10 - pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    error_1 <= error_0;
    shift_1 <= shift_0;
    value_1 <= value_0;
  end

  // stage 2: normalize and look up the seed
  assign mantissa_1 = value_1 << (2 * shift_1);
  assign index_1 = mantissa_1[21:16];

  assign seed_1 = SEED[index_1];
  assign seed_square_1 = SEED_SQUARE[index_1];

  always_ff @(posedge clk) begin
    error_2 <= error_1;
    shift_2 <= shift_1;
    mantissa_2 <= mantissa_1;
    seed_2 <= seed_1;
    seed_square_2 <= seed_square_1;
  end

  // stage 3: m * y0^2, in two partial products so that no stage holds a whole multiplier
  assign square_high_2 = mantissa_2 * seed_square_2[15:8];
  assign square_low_2 = mantissa_2 * seed_square_2[7:0];

  always_ff @(posedge clk) begin
    error_3 <= error_2;
    shift_3 <= shift_2;
    seed_3 <= seed_2;
    square_high_3 <= square_high_2;
    square_low_3 <= square_low_2;
  end

  // stage 4: 3 - m * y0^2
  // the seeds keep m * y0^2 below 1.04, so the difference is never negative and needs no clamp
  assign scaled_square_3 = {square_high_3, 8'd0} + 38'(square_low_3);

  always_ff @(posedge clk) begin
    error_4 <= error_3;
    shift_4 <= shift_3;
    seed_4 <= seed_3;
    newton_factor_4 <= THREE - scaled_square_3[37:22];
  end

  // stage 5: y0 * (3 - m * y0^2), again in two partial products
  assign refined_high_4 = seed_4 * newton_factor_4[15:8];
  assign refined_low_4 = seed_4 * newton_factor_4[7:0];

  always_ff @(posedge clk) begin
    error_5 <= error_4;
    shift_5 <= shift_4;
    refined_high_5 <= refined_high_4;
    refined_low_5 <= refined_low_4;
  end

  // stage 6: halve, and undo the normalization
  assign refined_product_5 = {refined_high_5, 8'd0} + 32'(refined_low_5);

  always_ff @(posedge clk) begin
    error_6 <= error_5;
    reciprocal <= 28'(refined_product_5[30:15]) << shift_5;
  end

  assign out_valid = valid_6;
  assign pivot_error = valid_6 & error_6;

endmodule
