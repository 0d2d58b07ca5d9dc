module input_unit #(
  parameter int GRAM_SPACING = 4,
  parameter int VECTOR_SPACING = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         config_valid,
  input  logic [4:0]   config_layers,
  input  logic [7:0]   config_block_size,
  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [127:0] gram_data,
  input  logic [7:0]   gram_exponent,
  input  logic         gram_last,
  input  logic         mf_valid,
  output logic         mf_ready,
  input  logic [127:0] mf_data,
  input  logic [7:0]   mf_exponent,
  input  logic         mf_last,
  output logic         bus_valid,
  output logic         bus_gram,
  output logic [7:0]   bus_address,
  output logic [127:0] bus_data,
  output logic [3:0]   bus_write,
  output logic [3:0]   bus_vector_end,
  output logic [4:0]   layers [4],
  output logic [7:0]   block_size [4],
  output logic         gram_block_done,
  input  logic [2:0]   cholesky_count,
  input  logic         cholesky_busy,
  input  logic         block_freed,
  input  logic         vector_freed,
  output logic         info_valid,
  output logic [4:0]   info_layers,
  output logic [7:0]   info_block_size,
  output logic [7:0]   info_exponent,
  output logic         gram_framing_error,
  output logic         mf_framing_error
);

  // active configuration
  logic       configured;
  logic [4:0] active_layers;
  logic [7:0] active_block_size;

  always_ff @(posedge clk) begin
    if (reset) begin
      configured <= 1'b0;
      active_layers <= 5'd16;
      active_block_size <= 8'd144;
    end else if (config_valid) begin
      configured <= 1'b1;
      active_layers <= config_layers;
      active_block_size <= config_block_size;
    end
  end

  // skid buffers
  logic         gram_space;
  logic         gram_captured;
  logic         gram_held;
  logic         gram_take;
  logic [128:0] gram_word;
  logic [7:0]   gram_captured_exponent;
  logic         mf_space;
  logic         mf_captured;
  logic         mf_held;
  logic         mf_take;
  logic [128:0] mf_word;
  logic [7:0]   mf_captured_exponent;
  logic         gram_admit;
  logic         mf_admit;

  skid_buffer #(
    .WIDTH (129)
  ) u_gram_skid (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (gram_valid & gram_admit),
    .in_ready      (gram_space),
    .in_data       ({gram_last, gram_data}),
    .accepted      (gram_captured),
    .out_valid     (gram_held),
    .out_ready     (gram_take),
    .out_data      (gram_word)
  );

  skid_buffer #(
    .WIDTH (129)
  ) u_mf_skid (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (mf_valid & mf_admit),
    .in_ready      (mf_space),
    .in_data       ({mf_last, mf_data}),
    .accepted      (mf_captured),
    .out_valid     (mf_held),
    .out_ready     (mf_take),
    .out_data      (mf_word)
  );

  always_ff @(posedge clk) begin
    gram_captured_exponent <= gram_exponent;
    mf_captured_exponent <= mf_exponent;
  end

  assign gram_ready = gram_space & gram_admit;
  assign mf_ready = mf_space & mf_admit;

  // block framing at the ports, a cycle behind the transfer. a Gram block takes a descriptor, with K and B
  // of the active configuration, at its first beat, and the matched-filter block of the same number starts
  // only after that.
  logic [2:0]  freed_blocks;
  logic [2:0]  port_gram_blocks;
  logic [2:0]  port_mf_blocks;
  logic [10:0] port_gram_left;
  logic [10:0] port_mf_left;
  logic        gram_first;
  logic        mf_first;
  logic [1:0]  active_columns;
  logic [7:0]  gram_exponents [4];
  logic [10:0] mf_beats [4];
  logic signed [9:0] exponent_difference;

  assign gram_first = port_gram_left == 11'd0;
  assign mf_first = port_mf_left == 11'd0;
  assign gram_admit = configured & (~gram_first | (3'(port_gram_blocks - freed_blocks) < 3'd4));
  assign mf_admit = configured & (~mf_first | (port_mf_blocks != port_gram_blocks));
  assign active_columns = 2'((active_layers - 5'd1) >> 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_blocks <= '0;
    end else if (block_freed) begin
      freed_blocks <= freed_blocks + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_gram_blocks <= '0;
      port_gram_left <= '0;
    end else if (gram_captured) begin
      if (gram_first) begin
        port_gram_blocks <= port_gram_blocks + 3'd1;
        port_gram_left <= 11'(active_layers) * (11'(active_columns) + 11'd1) - 11'd1;
      end else begin
        port_gram_left <= port_gram_left - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_mf_blocks <= '0;
      port_mf_left <= '0;
    end else if (mf_captured) begin
      if (mf_first) begin
        port_mf_blocks <= port_mf_blocks + 3'd1;
        port_mf_left <= mf_beats[port_mf_blocks[1:0]];
      end else begin
        port_mf_left <= port_mf_left - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gram_captured & gram_first) begin
      layers[port_gram_blocks[1:0]] <= active_layers;
      block_size[port_gram_blocks[1:0]] <= active_block_size;
      gram_exponents[port_gram_blocks[1:0]] <= gram_captured_exponent;
      mf_beats[port_gram_blocks[1:0]] <= 11'(active_block_size) * (11'(active_columns) + 11'd1) - 11'd1;
    end
  end

  // block information for the output unit
  assign exponent_difference = 10'(signed'(mf_captured_exponent)) - 10'(signed'(gram_exponents[port_mf_blocks[1:0]])) + 10'sd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= mf_captured & mf_first;
    end
  end

  always_ff @(posedge clk) begin
    if (mf_captured & mf_first) begin
      info_layers <= layers[port_mf_blocks[1:0]];
      info_block_size <= block_size[port_mf_blocks[1:0]];
      if (exponent_difference > 10'sd127) begin
        info_exponent <= 8'd127;
      end else if (exponent_difference < -10'sd128) begin
        info_exponent <= 8'h80;
      end else begin
        info_exponent <= exponent_difference[7:0];
      end
    end
  end

  // a block's Gram load waits until the block two ahead of it has been factored, which frees its half
  logic [2:0] gram_blocks;
  logic [3:0] gram_row;
  logic [1:0] gram_column;
  logic [1:0] gram_columns;
  logic [4:0] gram_layers;
  logic       gram_active;
  logic       gram_final;
  logic       gram_error;
  logic [4:0] gram_spacing;

  assign gram_layers = layers[gram_blocks[1:0]];
  assign gram_columns = 2'((gram_layers - 5'd1) >> 2);
  assign gram_final = (5'(gram_row) == gram_layers - 5'd1) & (gram_column == gram_columns);

  always_ff @(posedge clk) begin
    if (reset) begin
      gram_active <= 1'b0;
      gram_blocks <= '0;
      gram_row <= '0;
      gram_column <= '0;
      gram_error <= 1'b0;
      gram_spacing <= '0;
    end else begin
      if (gram_spacing != 5'd0) begin
        gram_spacing <= gram_spacing - 5'd1;
      end
      if (gram_take) begin
        gram_spacing <= 5'(GRAM_SPACING - 1);
        gram_active <= ~gram_final;
        if (gram_final) begin
          gram_blocks <= gram_blocks + 3'd1;
          gram_row <= '0;
          gram_column <= '0;
          gram_error <= 1'b0;
        end else if (gram_column == gram_columns) begin
          gram_column <= '0;
          gram_row <= gram_row + 4'd1;
          gram_error <= gram_error | gram_word[128];
        end else begin
          gram_column <= gram_column + 2'd1;
          gram_error <= gram_error | gram_word[128];
        end
      end
    end
  end

  assign gram_block_done = gram_take & gram_final;
  assign gram_framing_error = gram_block_done & (gram_error | ~gram_word[128]);

  // vector ring
  logic [2:0] mf_blocks;
  logic [4:0] mf_layers;
  logic [7:0] mf_vectors;
  logic [1:0] mf_column;
  logic [1:0] mf_columns;
  logic [6:0] vector_sequence;
  logic [6:0] vectors_freed;
  logic       mf_final;
  logic       mf_error;
  logic       slot_free;
  logic [3:0] mf_spacing;

  assign mf_layers = layers[mf_blocks[1:0]];
  assign mf_columns = 2'((mf_layers - 5'd1) >> 2);
  assign slot_free = 7'(vector_sequence - vectors_freed) < 7'd64;
  assign mf_final = (mf_vectors == block_size[mf_blocks[1:0]] - 8'd1) & (mf_column == mf_columns);

  always_ff @(posedge clk) begin
    if (reset) begin
      vectors_freed <= '0;
    end else if (vector_freed) begin
      vectors_freed <= vectors_freed + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mf_blocks <= '0;
      mf_vectors <= '0;
      mf_column <= '0;
      mf_error <= 1'b0;
      mf_spacing <= '0;
      vector_sequence <= '0;
    end else begin
      if (mf_spacing != 4'd0) begin
        mf_spacing <= mf_spacing - 4'd1;
      end
      if (mf_take) begin
        mf_spacing <= 4'(VECTOR_SPACING - 1);
        if (mf_column == mf_columns) begin
          mf_column <= '0;
          vector_sequence <= vector_sequence + 7'd1;
          if (mf_final) begin
            mf_blocks <= mf_blocks + 3'd1;
            mf_vectors <= '0;
            mf_error <= 1'b0;
          end else begin
            mf_vectors <= mf_vectors + 8'd1;
            mf_error <= mf_error | mf_word[128];
          end
        end else begin
          mf_column <= mf_column + 2'd1;
          mf_error <= mf_error | mf_word[128];
        end
      end
    end
  end

  assign mf_framing_error = mf_take & mf_final & (mf_error | ~mf_word[128]);

  // node input bus, where the Gram load is held off while a Cholesky runs
  logic gram_due;
  logic mf_due;

  assign gram_due = gram_held & (gram_spacing == 5'd0) & ~cholesky_busy
                    & (gram_active | (3'(gram_blocks - cholesky_count) < 3'd2));
  assign mf_due = mf_held & (mf_spacing == 4'd0) & ((mf_column != 2'd0) | slot_free);
  assign mf_take = mf_due;
  assign gram_take = gram_due & ~mf_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= gram_take | mf_take;
    end
  end

  always_ff @(posedge clk) begin
    if (mf_take) begin
      bus_gram <= 1'b0;
      bus_address <= {vector_sequence[5:0], mf_column};
      bus_data <= mf_word[127:0];
      for (int lane = 0; lane < 4; lane++) begin
        bus_write[lane] <= 5'({mf_column, 2'(lane)}) < mf_layers;
        bus_vector_end[lane] <= (mf_column == mf_columns) & (5'(lane) < mf_layers);
      end
    end else if (gram_take) begin
      bus_gram <= 1'b1;
      bus_address <= {1'b0, gram_blocks[0], gram_column, gram_row};
      bus_data <= gram_word[127:0];
      for (int lane = 0; lane < 4; lane++) begin
        bus_write[lane] <= (5'({gram_column, 2'(lane)}) < gram_layers) & (gram_row >= {gram_column, 2'(lane)});
        bus_vector_end[lane] <= 1'b0;
      end
    end
  end

endmodule
