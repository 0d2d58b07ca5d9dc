module output_reader #(
  parameter int NODE_COUNT = 4,
  parameter int NODE_INDEX = 0,
  parameter int LANE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  layers [4],
  input  logic [7:0]  block_size [4],
  input  logic [3:0]  block_known,
  output logic [3:0]  block_finished,
  input  logic        vector_ready,
  output logic        vector_taken,
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [31:0] read_data,
  output logic        lane_valid,
  output logic [31:0] lane_data,
  input  logic        lane_credit,
  output logic        busy
);

  logic       active;
  logic [1:0] descriptor;
  logic [7:0] vectors_left;
  logic [6:0] vector;
  logic [1:0] beat;
  logic [2:0] entries;
  logic [4:0] block_layers;
  logic [2:0] block_entries;
  logic [2:0] credits;
  logic       read_done;
  logic       final_beat;

  assign block_layers = layers[descriptor];

  // entries of this node in a vector
  always_comb begin
    if (block_layers > 5'(NODE_INDEX)) begin
      block_entries = 3'((32'(block_layers) - 1 - NODE_INDEX) / NODE_COUNT + 1);
    end else begin
      block_entries = 3'd0;
    end
  end

  assign final_beat = 3'(beat) == entries - 3'd1;
  assign read_request = active & (entries != 3'd0) & vector_ready & (credits != 3'd0);
  assign read_address = {vector[5:0], beat};
  assign vector_taken = read_grant & final_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      descriptor <= '0;
      vectors_left <= '0;
      vector <= '0;
      beat <= '0;
      block_finished <= '0;
    end else begin
      block_finished <= '0;
      if (!active) begin
        if (block_known[descriptor]) begin
          active <= 1'b1;
          vectors_left <= block_size[descriptor];
          entries <= block_entries;
        end
      end else if (entries == 3'd0) begin
        // this node holds no index of the block, so only the vector count moves on
        vector <= vector + 7'(vectors_left);
        active <= 1'b0;
        descriptor <= descriptor + 2'd1;
        block_finished[descriptor] <= 1'b1;
      end else if (read_grant) begin
        if (final_beat) begin
          beat <= '0;
          vector <= vector + 7'd1;
          vectors_left <= vectors_left - 8'd1;
          if (vectors_left == 8'd1) begin
            active <= 1'b0;
            descriptor <= descriptor + 2'd1;
            block_finished[descriptor] <= 1'b1;
          end
        end else begin
          beat <= beat + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(LANE_DEPTH);
    end else begin
      credits <= credits + (lane_credit ? 3'd1 : 3'd0) - (read_grant ? 3'd1 : 3'd0);
    end
  end

  // read data arrives the cycle after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      read_done <= read_grant;
      lane_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      lane_data <= read_data;
    end
  end

  assign busy = active | (block_known != 4'd0) | read_done | lane_valid;

endmodule
