module output_unit #(
  parameter int LANE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_data,
  output logic [3:0]   lane_credit,
  input  logic         info_valid,
  input  logic [4:0]   info_layers,
  input  logic [7:0]   info_block_size,
  input  logic [7:0]   info_exponent,
  output logic         estimate_valid,
  input  logic         estimate_ready,
  output logic [127:0] estimate_data,
  output logic [7:0]   estimate_exponent,
  output logic         estimate_last,
  output logic         vector_freed,
  output logic         block_freed
);

  // lane queues
  logic [3:0]  lane_pending;
  logic [31:0] lane_head [4];
  logic [3:0]  lane_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    item_fifo #(
      .WIDTH (32),
      .DEPTH (LANE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (lane_valid[lane]),
      .push_data (lane_data[32*lane +: 32]),
      .pop       (lane_pop[lane]),
      .head_data (lane_head[lane]),
      .not_empty (lane_pending[lane]),
      .count     ()
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= lane_pop;
    end
  end

  // block information
  logic        block_pending;
  logic [20:0] block_head;
  logic        block_pop;

  item_fifo #(
    .WIDTH (21),
    .DEPTH (4)
  ) u_blocks (
    .clk       (clk),
    .reset     (reset),
    .push      (info_valid),
    .push_data ({info_exponent, info_block_size, info_layers}),
    .pop       (block_pop),
    .head_data (block_head),
    .not_empty (block_pending),
    .count     ()
  );

  // beat assembly, with the lanes and ends of the next beat worked out ahead
  logic       active;
  logic [4:0] block_layers;
  logic [7:0] vectors_left;
  logic [7:0] block_exponent;
  logic [1:0] beat;
  logic [1:0] final_beat;
  logic [3:0] lanes_needed;
  logic       vector_end;
  logic       block_end;
  logic [3:0] first_lanes;
  logic [3:0] next_lanes;
  logic [1:0] head_final_beat;
  logic [3:0] head_first_lanes;
  logic       beat_ready;
  logic       beat_take;
  logic       output_free;

  assign head_final_beat = 2'((block_head[4:0] - 5'd1) >> 2);
  assign final_beat = 2'((block_layers - 5'd1) >> 2);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_first_lanes[lane] = 5'(lane) < block_head[4:0];
      first_lanes[lane] = 5'(lane) < block_layers;
      next_lanes[lane] = 5'({beat + 2'd1, 2'(lane)}) < block_layers;
    end
  end

  assign block_pop = ~active & block_pending;
  assign beat_ready = active & ((lane_pending & lanes_needed) == lanes_needed);
  assign beat_take = beat_ready & output_free;
  assign lane_pop = beat_take ? lanes_needed : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (block_pop) begin
      active <= 1'b1;
    end else if (beat_take & block_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      block_layers <= block_head[4:0];
      vectors_left <= block_head[12:5];
      block_exponent <= block_head[20:13];
      beat <= '0;
      lanes_needed <= head_first_lanes;
      vector_end <= head_final_beat == 2'd0;
      block_end <= (head_final_beat == 2'd0) & (block_head[12:5] == 8'd1);
    end else if (beat_take) begin
      if (vector_end) begin
        beat <= '0;
        vectors_left <= vectors_left - 8'd1;
        lanes_needed <= first_lanes;
        vector_end <= final_beat == 2'd0;
        block_end <= (final_beat == 2'd0) & (vectors_left == 8'd2);
      end else begin
        beat <= beat + 2'd1;
        lanes_needed <= next_lanes;
        vector_end <= beat + 2'd1 == final_beat;
        block_end <= (beat + 2'd1 == final_beat) & (vectors_left == 8'd1);
      end
    end
  end

  // the estimate stream leaves from an output register with a skid register behind it, so estimate_ready
  // only enables the output register
  logic [127:0] beat_data;
  logic [136:0] beat_word;
  logic         skid_valid;
  logic [136:0] skid_word;
  logic         estimate_pop;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_data[32*lane +: 32] = lanes_needed[lane] ? lane_head[lane] : 32'd0;
    end
  end

  assign beat_word = {block_end, block_exponent, beat_data};
  assign output_free = ~skid_valid;
  assign estimate_pop = estimate_valid & estimate_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (estimate_pop | ~estimate_valid) begin
      estimate_valid <= skid_valid | beat_take;
      skid_valid <= skid_valid & beat_take;
    end else if (beat_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_pop | ~estimate_valid) begin
      if (skid_valid) begin
        {estimate_exponent, estimate_data} <= skid_word[135:0];
      end else if (beat_take) begin
        {estimate_exponent, estimate_data} <= beat_word[135:0];
      end
    end
  end

  // last is a control output, so it resets and is never unknown while valid is low
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_last <= 1'b0;
    end else if (estimate_pop | ~estimate_valid) begin
      if (skid_valid) begin
        estimate_last <= skid_word[136];
      end else if (beat_take) begin
        estimate_last <= beat_word[136];
      end else begin
        estimate_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      skid_word <= beat_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_freed <= 1'b0;
      block_freed <= 1'b0;
    end else begin
      vector_freed <= beat_take & vector_end;
      block_freed <= estimate_pop & estimate_last;
    end
  end

endmodule
