module sequencer #(
  parameter int NODE_COUNT = 4,
  parameter int GROUP_SIZE = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  layers [4],
  input  logic [7:0]  block_size [4],
  input  logic        gram_block_done,
  input  logic        block_freed,
  input  logic        reciprocal_sent,
  input  logic [3:0]  reciprocal_index,
  input  logic        forward_command_done,
  input  logic        back_command_done,
  output logic        command_valid,
  output logic [2:0]  command_type,
  output logic [1:0]  command_descriptor,
  output logic [43:0] command_payload,
  input  logic        command_taken,
  output logic [2:0]  cholesky_count,
  output logic        cholesky_busy
);

  localparam logic [2:0] BROADCAST_START = 3'd1;
  localparam logic [2:0] BROADCAST_FORWARD = 3'd4;
  localparam logic [2:0] BROADCAST_BACK = 3'd5;
  localparam logic [4:0] GROUP = 5'(GROUP_SIZE);

  // block counters
  logic [2:0] gram_blocks;
  logic [2:0] freed_blocks;

  always_ff @(posedge clk) begin
    if (reset) begin
      gram_blocks <= '0;
      freed_blocks <= '0;
    end else begin
      if (gram_block_done) begin
        gram_blocks <= gram_blocks + 3'd1;
      end
      if (block_freed) begin
        freed_blocks <= freed_blocks + 3'd1;
      end
    end
  end

  // one Cholesky at a time, once the block two ahead has left and freed its factor half
  logic       cholesky_running;
  logic       cholesky_settling;
  logic [4:0] cholesky_wait;
  logic [1:0] cholesky_descriptor;
  logic       start_due;
  logic       start_taken;

  assign cholesky_descriptor = cholesky_count[1:0];
  assign cholesky_busy = start_due | cholesky_running | cholesky_settling;
  assign start_due = ~cholesky_running & ~cholesky_settling & (gram_blocks != cholesky_count)
                     & (3'(cholesky_count - freed_blocks) < 3'd2) & (cholesky_wait == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      cholesky_running <= 1'b0;
      cholesky_settling <= 1'b0;
      cholesky_count <= '0;
      cholesky_wait <= '0;
    end else begin
      if (gram_block_done) begin
        cholesky_wait <= 5'd16;
      end else if (cholesky_wait != 5'd0) begin
        cholesky_wait <= cholesky_wait - 5'd1;
      end
      if (start_taken) begin
        cholesky_running <= 1'b1;
      end else if (cholesky_running & reciprocal_sent & (5'(reciprocal_index) == layers[cholesky_descriptor] - 5'd1)) begin
        cholesky_running <= 1'b0;
        cholesky_settling <= 1'b1;
      end else if (cholesky_settling & (cholesky_wait == 5'd0)) begin
        cholesky_settling <= 1'b0;
        cholesky_count <= cholesky_count + 3'd1;
      end
      // the last factor writes land within a few cycles of the final reciprocal
      if (cholesky_running & reciprocal_sent & (5'(reciprocal_index) == layers[cholesky_descriptor] - 5'd1)) begin
        cholesky_wait <= 5'd16;
      end
    end
  end

  // forward rounds
  logic [2:0] forward_block;
  logic [1:0] forward_round;
  logic [7:0] forward_left;
  logic [6:0] forward_vector;
  logic [3:0] forward_groups;
  logic [1:0] forward_credits;
  logic       forward_due;
  logic       forward_taken;
  logic [4:0] forward_count;
  logic [1:0] forward_rounds;
  logic [1:0] forward_descriptor;
  logic       forward_loaded;

  assign forward_descriptor = forward_block[1:0];
  assign forward_rounds = 2'((32'(layers[forward_descriptor]) + NODE_COUNT - 1) / NODE_COUNT - 1);
  assign forward_count = (forward_left > 8'(GROUP)) ? GROUP : 5'(forward_left);
  assign forward_due = forward_loaded & (forward_credits != 2'd0) & ~start_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_block <= '0;
      forward_round <= '0;
      forward_left <= '0;
      forward_vector <= '0;
      forward_groups <= '0;
      forward_loaded <= 1'b0;
    end else if (forward_taken) begin
      if (forward_round == forward_rounds) begin
        forward_round <= '0;
        forward_vector <= forward_vector + 7'(forward_count);
        forward_groups <= forward_groups + 4'd1;
        if (forward_left == 8'(forward_count)) begin
          forward_block <= forward_block + 3'd1;
          forward_left <= '0;
          forward_loaded <= 1'b0;
        end else begin
          forward_left <= forward_left - 8'(forward_count);
        end
      end else begin
        forward_round <= forward_round + 2'd1;
      end
    end else if (!forward_loaded & (forward_block != cholesky_count)) begin
      forward_left <= block_size[forward_descriptor];
      forward_loaded <= 1'b1;
    end
  end

  // back rounds of a group once all its forward rounds are out
  logic [2:0] back_block;
  logic [1:0] back_round;
  logic [7:0] back_left;
  logic [6:0] back_vector;
  logic [3:0] back_groups;
  logic [1:0] back_credits;
  logic       back_due;
  logic       back_taken;
  logic [4:0] back_count;
  logic [1:0] back_rounds;
  logic [1:0] back_descriptor;
  logic       back_loaded;

  assign back_descriptor = back_block[1:0];
  assign back_rounds = 2'((32'(layers[back_descriptor]) + NODE_COUNT - 1) / NODE_COUNT - 1);
  assign back_count = (back_left > 8'(GROUP)) ? GROUP : 5'(back_left);
  assign back_due = back_loaded & (back_groups != forward_groups) & (back_credits != 2'd0) & ~start_due & ~forward_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_block <= '0;
      back_round <= '0;
      back_left <= '0;
      back_vector <= '0;
      back_groups <= '0;
      back_loaded <= 1'b0;
    end else if (back_taken) begin
      if (back_round == 2'd0) begin
        back_vector <= back_vector + 7'(back_count);
        back_groups <= back_groups + 4'd1;
        if (back_left == 8'(back_count)) begin
          back_block <= back_block + 3'd1;
          back_left <= '0;
          back_loaded <= 1'b0;
        end else begin
          back_left <= back_left - 8'(back_count);
          back_round <= back_rounds;
        end
      end else begin
        back_round <= back_round - 2'd1;
      end
    end else if (!back_loaded & (back_block != cholesky_count)) begin
      back_left <= block_size[back_descriptor];
      back_round <= back_rounds;
      back_loaded <= 1'b1;
    end
  end

  // command credits
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_credits <= 2'd2;
      back_credits <= 2'd2;
    end else begin
      forward_credits <= forward_credits + (forward_command_done ? 2'd1 : 2'd0) - (forward_taken ? 2'd1 : 2'd0);
      back_credits <= back_credits + (back_command_done ? 2'd1 : 2'd0) - (back_taken ? 2'd1 : 2'd0);
    end
  end

  // command to the broadcast
  always_comb begin
    command_valid = 1'b0;
    command_type = BROADCAST_START;
    command_descriptor = cholesky_descriptor;
    command_payload = {31'd0, block_size[cholesky_descriptor], layers[cholesky_descriptor]};
    if (start_due) begin
      command_valid = 1'b1;
    end else if (forward_due) begin
      command_valid = 1'b1;
      command_type = BROADCAST_FORWARD;
      command_descriptor = forward_descriptor;
      command_payload = {31'd0, forward_count, forward_vector[5:0], forward_round};
    end else if (back_due) begin
      command_valid = 1'b1;
      command_type = BROADCAST_BACK;
      command_descriptor = back_descriptor;
      command_payload = {31'd0, back_count, back_vector[5:0], back_round};
    end
  end

  assign start_taken = start_due & command_taken;
  assign forward_taken = forward_due & command_taken;
  assign back_taken = back_due & command_taken;

endmodule
