module round_source #(
  parameter int NODE_COUNT = 4,
  parameter int NODE_INDEX = 0,
  parameter bit FORWARD = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        command_push,
  input  logic [1:0]  command_descriptor,
  input  logic [1:0]  command_round,
  input  logic [5:0]  command_base,
  input  logic [4:0]  command_count,
  input  logic [4:0]  layers [4],
  output logic        own_valid,
  output logic [65:0] own_item,
  input  logic        own_take,
  output logic        mac_valid,
  output logic [65:0] mac_item,
  input  logic        mac_take,
  output logic        command_done,
  output logic        busy
);

  localparam int COMMAND_BITS = 15;
  localparam logic [1:0] OWNER = 2'(NODE_INDEX);

  logic [COMMAND_BITS-1:0] command;
  logic [COMMAND_BITS-1:0] own_command;
  logic [COMMAND_BITS-1:0] mac_command;
  logic                    own_pending;
  logic                    mac_pending;
  logic                    own_load;
  logic                    mac_load;
  logic [1:0]              own_pops;
  logic [1:0]              mac_pops;
  logic [1:0]              returned;

  assign command = {command_count, command_base, command_round, command_descriptor};

  // command copies for the two sides
  item_fifo #(
    .WIDTH (COMMAND_BITS),
    .DEPTH (2)
  ) u_own_commands (
    .clk       (clk),
    .reset     (reset),
    .push      (command_push),
    .push_data (command),
    .pop       (own_load),
    .head_data (own_command),
    .not_empty (own_pending),
    .count     ()
  );

  item_fifo #(
    .WIDTH (COMMAND_BITS),
    .DEPTH (2)
  ) u_mac_commands (
    .clk       (clk),
    .reset     (reset),
    .push      (command_push),
    .push_data (command),
    .pop       (mac_load),
    .head_data (mac_command),
    .not_empty (mac_pending),
    .count     ()
  );

  // round constants
  logic [4:0] own_layers;
  logic [5:0] own_index;
  logic [2:0] own_rounds;
  logic       own_exists;
  logic [4:0] mac_layers;
  logic [5:0] mac_own_index;
  logic [2:0] mac_rounds;
  logic       mac_own_exists;
  logic       mac_items;
  logic [3:0] first_position;

  assign own_layers = layers[own_command[1:0]];
  assign own_index = 6'(NODE_COUNT) * 6'(own_command[3:2]) + 6'(NODE_INDEX);
  assign own_rounds = 3'((32'(own_layers) + NODE_COUNT - 1) / NODE_COUNT);
  assign own_exists = own_index < 6'(own_layers);
  assign mac_layers = layers[mac_command[1:0]];
  assign mac_own_index = 6'(NODE_COUNT) * 6'(mac_command[3:2]) + 6'(NODE_INDEX);
  assign mac_rounds = 3'((32'(mac_layers) + NODE_COUNT - 1) / NODE_COUNT);
  assign mac_own_exists = mac_own_index < 6'(mac_layers);

  always_comb begin
    if (FORWARD) begin
      mac_items = mac_own_index + 6'd1 < 6'(mac_layers);
      first_position = 4'(mac_own_index + 6'd1);
    end else begin
      mac_items = ~mac_own_exists | (mac_own_index != 6'd0);
      first_position = mac_own_exists ? 4'(mac_own_index - 6'd1) : 4'(mac_layers - 5'd1);
    end
  end

  // own side
  logic       own_active;
  logic [1:0] own_descriptor;
  logic [1:0] own_round;
  logic [5:0] own_base;
  logic [4:0] own_left;
  logic [3:0] own_flags;

  assign own_load = own_pending & ~own_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_active <= 1'b0;
    end else if (own_load) begin
      own_active <= own_exists;
    end else if (own_take & (own_left == 5'd1)) begin
      own_active <= 1'b0;
    end
  end

  // own flags: needs upper, counts, scratch, macs follow
  always_ff @(posedge clk) begin
    if (own_load) begin
      own_descriptor <= own_command[1:0];
      own_round <= own_command[3:2];
      own_base <= own_command[9:4];
      own_left <= own_command[14:10];
      if (FORWARD) begin
        own_flags <= {1'b0, own_index + 6'd4 >= 6'(own_layers), own_command[3:2] != 2'd0, own_index + 6'd1 < 6'(own_layers)};
      end else begin
        own_flags <= {own_index + 6'd4 >= 6'(own_layers), own_command[3:2] == 2'd0,
                      3'(own_command[3:2]) + 3'd1 != own_rounds, own_index != 6'd0};
      end
    end else if (own_take) begin
      own_base <= own_base + 6'd1;
      own_left <= own_left - 5'd1;
    end
  end

  assign own_valid = own_active;
  assign own_item = {own_flags, own_descriptor, own_round, own_base, own_round, OWNER, 48'd0};

  // mac side
  logic       mac_active;
  logic [1:0] mac_descriptor;
  logic [1:0] mac_round;
  logic [5:0] mac_base;
  logic [4:0] mac_left;
  logic [3:0] mac_position;
  logic [3:0] mac_first;
  logic [3:0] mac_final;
  logic [3:0] mac_next_own;
  logic       mac_pass;
  logic       mac_scratch_round;
  logic       vector_end;

  assign mac_load = mac_pending & ~mac_active;
  assign vector_end = mac_position == mac_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_active <= 1'b0;
    end else if (mac_load) begin
      mac_active <= mac_items;
    end else if (mac_take & vector_end & (mac_left == 5'd1)) begin
      mac_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_load) begin
      mac_descriptor <= mac_command[1:0];
      mac_round <= mac_command[3:2];
      mac_base <= mac_command[9:4];
      mac_left <= mac_command[14:10];
      mac_position <= first_position;
      mac_first <= first_position;
      if (FORWARD) begin
        mac_final <= 4'(mac_layers - 5'd1);
        mac_next_own <= 4'(mac_own_index + 6'd1);
        mac_pass <= 1'b0;
        mac_scratch_round <= mac_command[3:2] != 2'd0;
      end else begin
        mac_final <= 4'd0;
        mac_next_own <= 4'(mac_own_index - 6'd1);
        mac_pass <= ~mac_own_exists;
        mac_scratch_round <= 3'(mac_command[3:2]) + 3'd1 != mac_rounds;
      end
    end else if (mac_take & vector_end) begin
      mac_position <= mac_first;
      mac_base <= mac_base + 6'd1;
      mac_left <= mac_left - 5'd1;
    end else if (mac_take) begin
      mac_position <= FORWARD ? mac_position + 4'd1 : mac_position - 4'd1;
    end
  end

  // mac flags: pass, next own, scratch, last
  assign mac_valid = mac_active;
  assign mac_item = {mac_pass, mac_position == mac_next_own, ~mac_pass & mac_scratch_round & (mac_position[1:0] == OWNER),
                     vector_end, mac_descriptor, mac_round, mac_base, mac_position, 48'd0};

  // command credit once both sides have taken it
  always_ff @(posedge clk) begin
    if (reset) begin
      own_pops <= '0;
      mac_pops <= '0;
      returned <= '0;
      command_done <= 1'b0;
    end else begin
      if (own_load) begin
        own_pops <= own_pops + 2'd1;
      end
      if (mac_load) begin
        mac_pops <= mac_pops + 2'd1;
      end
      command_done <= (own_pops != returned) & (mac_pops != returned);
      if ((own_pops != returned) & (mac_pops != returned)) begin
        returned <= returned + 2'd1;
      end
    end
  end

  assign busy = own_pending | mac_pending | own_active | mac_active | command_done | (own_pops != returned)
                | (mac_pops != returned);

endmodule
