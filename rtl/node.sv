module node #(
  parameter int NODE_COUNT = 4,
  parameter int NODE_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        broadcast_valid,
  input  logic [2:0]  broadcast_type,
  input  logic [1:0]  broadcast_descriptor,
  input  logic [43:0] broadcast_payload,
  input  logic        request_in_valid,
  input  logic [58:0] request_in_data,
  output logic        request_out_valid,
  output logic [58:0] request_out_data,
  input  logic        input_valid,
  input  logic        input_gram,
  input  logic        input_write,
  input  logic        input_vector_end,
  input  logic [7:0]  input_address,
  input  logic [31:0] input_data,
  input  logic        forward_in_valid,
  input  logic        forward_in_own,
  input  logic [65:0] forward_in_item,
  output logic        forward_in_own_credit,
  output logic        forward_in_mac_credit,
  output logic        forward_out_valid,
  output logic        forward_out_own,
  output logic [65:0] forward_out_item,
  input  logic        forward_out_own_credit,
  input  logic        forward_out_mac_credit,
  input  logic        back_in_valid,
  input  logic        back_in_own,
  input  logic [65:0] back_in_item,
  output logic        back_in_own_credit,
  output logic        back_in_mac_credit,
  output logic        back_out_valid,
  output logic        back_out_own,
  output logic [65:0] back_out_item,
  input  logic        back_out_own_credit,
  input  logic        back_out_mac_credit,
  input  logic        fold_east_in_valid,
  input  logic [56:0] fold_east_in_data,
  output logic        fold_east_out_valid,
  output logic [56:0] fold_east_out_data,
  input  logic        fold_west_in_valid,
  input  logic [56:0] fold_west_in_data,
  output logic        fold_west_out_valid,
  output logic [56:0] fold_west_out_data,
  output logic        gather_valid,
  output logic [31:0] gather_data,
  input  logic        gather_credit,
  output logic        forward_command_done,
  output logic        back_command_done,
  output logic        pivot_accumulated,
  output logic [5:0]  pivot_accumulated_id,
  output logic        pivot_known,
  output logic [5:0]  pivot_id
);

  localparam bit FIRST = NODE_INDEX == 0;
  localparam bit LAST = NODE_INDEX == NODE_COUNT - 1;
  localparam logic [1:0] OWNER = 2'(NODE_INDEX);
  localparam int MAC_DEPTH = 8;
  localparam int SCALED_DEPTH = 3;
  localparam int OWN_DEPTH = 2;

  localparam logic [2:0] BROADCAST_START = 3'd1;
  localparam logic [2:0] BROADCAST_RECIPROCAL = 3'd2;
  localparam logic [2:0] BROADCAST_ENTRY = 3'd3;
  localparam logic [2:0] BROADCAST_FORWARD = 3'd4;
  localparam logic [2:0] BROADCAST_BACK = 3'd5;

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_BACK = 2'd1;
  localparam logic [1:0] MODE_UPDATE = 2'd2;

  localparam logic [1:0] RESULT_LINK = 2'd0;
  localparam logic [1:0] RESULT_FOLD = 2'd1;
  localparam logic [1:0] RESULT_UPDATE = 2'd2;

  // factor bank layout of a K = 16 block: own columns first, then own rows
  function automatic logic [5:0] column_base(input logic [1:0] m);
    return 6'((32'(m) * (15 - NODE_INDEX)) - 2 * 32'(m) * (32'(m) - 1));
  endfunction

  function automatic logic [5:0] row_base(input logic [1:0] m);
    return 6'((36 - 4 * NODE_INDEX) + 2 * 32'(m) * (32'(m) - 1) + 32'(m) * NODE_INDEX);
  endfunction

  logic node_clock;
  logic node_busy;
  logic incoming;

  // node clock gate
  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_busy | incoming),
    .test_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (node_clock)
  );

  // broadcast capture
  logic        captured_valid;
  logic [2:0]  captured_type;
  logic [1:0]  captured_descriptor;
  logic [43:0] captured_payload;
  logic        captured_start;
  logic        captured_reciprocal;
  logic        captured_entry;
  logic [3:0]  captured_j;
  logic [3:0]  captured_i;
  logic [35:0] captured_factor;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= broadcast_valid;
    end
  end

  always_ff @(posedge node_clock) begin
    if (broadcast_valid) begin
      captured_type <= broadcast_type;
      captured_descriptor <= broadcast_descriptor;
      captured_payload <= broadcast_payload;
    end
  end

  assign captured_start = captured_valid & (captured_type == BROADCAST_START);
  assign captured_reciprocal = captured_valid & (captured_type == BROADCAST_RECIPROCAL);
  assign captured_entry = captured_valid & (captured_type == BROADCAST_ENTRY);
  assign captured_j = captured_payload[3:0];
  assign captured_i = captured_payload[7:4];
  assign captured_factor = captured_payload[43:8];

  // pivot register, loaded from the broadcast input to keep the pivot loop short
  always_ff @(posedge node_clock) begin
    if (reset) begin
      pivot_known <= 1'b0;
      pivot_id <= '0;
    end else if (broadcast_valid & (broadcast_type == BROADCAST_RECIPROCAL)) begin
      pivot_known <= 1'b1;
      pivot_id <= {broadcast_descriptor, broadcast_payload[3:0]};
    end
  end

  // block tables
  logic [4:0] layers [4];
  logic [7:0] block_size [4];
  logic [3:0] block_known;
  logic [3:0] block_finished;
  logic [1:0] cholesky_descriptor;
  logic [4:0] cholesky_layers;
  logic       cholesky_running;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      block_known <= '0;
    end else begin
      for (int descriptor = 0; descriptor < 4; descriptor++) begin
        if (block_finished[descriptor]) begin
          block_known[descriptor] <= 1'b0;
        end
      end
      if (captured_start) begin
        block_known[captured_descriptor] <= 1'b1;
      end
    end
  end

  always_ff @(posedge node_clock) begin
    if (reset) begin
      cholesky_running <= 1'b0;
    end else if (captured_start) begin
      cholesky_running <= 1'b1;
    end else if (captured_reciprocal & (5'(captured_j) == cholesky_layers - 5'd1)) begin
      cholesky_running <= 1'b0;
    end
  end

  always_ff @(posedge node_clock) begin
    if (captured_start) begin
      layers[captured_descriptor] <= captured_payload[4:0];
      block_size[captured_descriptor] <= captured_payload[12:5];
      cholesky_descriptor <= captured_descriptor;
      cholesky_layers <= captured_payload[4:0];
    end
  end

  // reciprocal registers
  logic [19:0] reciprocal [2][4];

  always_ff @(posedge node_clock) begin
    if (captured_reciprocal & (captured_j[1:0] == OWNER)) begin
      reciprocal[captured_descriptor[0]][captured_j[3:2]] <= captured_payload[23:4];
    end
  end

  // bank ports
  logic        gram_enable;
  logic        gram_write;
  logic [7:0]  gram_address;
  logic [63:0] gram_write_data;
  logic [63:0] gram_read_data;
  logic        factor_enable;
  logic        factor_write;
  logic [6:0]  factor_address;
  logic [63:0] factor_write_data;
  logic [63:0] factor_read_data;
  logic        vector_enable;
  logic        vector_write;
  logic [7:0]  vector_address;
  logic [31:0] vector_write_data;
  logic [31:0] vector_read_data;
  logic        forward_enable;
  logic        forward_write;
  logic [7:0]  forward_address;
  logic [31:0] forward_write_data;
  logic [31:0] forward_read_data;

  node_banks u_banks (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .reset              (reset),
    .gram_enable        (gram_enable),
    .gram_write         (gram_write),
    .gram_address       (gram_address),
    .gram_write_data    (gram_write_data),
    .gram_read_data     (gram_read_data),
    .factor_enable      (factor_enable),
    .factor_write       (factor_write),
    .factor_address     (factor_address),
    .factor_write_data  (factor_write_data),
    .factor_read_data   (factor_read_data),
    .vector_enable      (vector_enable),
    .vector_write       (vector_write),
    .vector_address     (vector_address),
    .vector_write_data  (vector_write_data),
    .vector_read_data   (vector_read_data),
    .forward_enable     (forward_enable),
    .forward_write      (forward_write),
    .forward_address    (forward_address),
    .forward_write_data (forward_write_data),
    .forward_read_data  (forward_read_data)
  );

  // input lane queues
  logic        gram_input_pending;
  logic [38:0] gram_input_head;
  logic        gram_input_grant;
  logic        vector_input_pending;
  logic [41:0] vector_input_head;
  logic        vector_input_grant;
  logic        vector_input_pop;

  // one entry holds, as a Gram beat comes every four cycles at most and waits three at most behind the folds
  item_fifo #(
    .WIDTH (39),
    .DEPTH (1)
  ) u_gram_input (
    .clk       (node_clock),
    .reset     (reset),
    .push      (input_valid & input_gram & input_write),
    .push_data ({input_address[6:0], input_data}),
    .pop       (gram_input_grant),
    .head_data (gram_input_head),
    .not_empty (gram_input_pending),
    .count     ()
  );

  item_fifo #(
    .WIDTH (42),
    .DEPTH (2)
  ) u_vector_input (
    .clk       (node_clock),
    .reset     (reset),
    .push      (input_valid & ~input_gram & (input_write | input_vector_end)),
    .push_data ({input_write, input_vector_end, input_address, input_data}),
    .pop       (vector_input_pop),
    .head_data (vector_input_head),
    .not_empty (vector_input_pending),
    .count     ()
  );

  // a vector end without data for this lane only counts and needs no bank cycle
  assign vector_input_pop = vector_input_grant | (vector_input_pending & ~vector_input_head[41]);

  // items are {flags, descriptor, round, vector slot, index, value}. the sender works out the flags for the
  // receiver: {pass, next own, scratch, last} on a mac item and {needs upper, counts, scratch, macs follow}
  // on an own item.
  logic        forward_own_valid;
  logic [65:0] forward_own_item;
  logic        forward_mac_valid;
  logic [65:0] forward_mac_item;
  logic        forward_own_take;
  logic        forward_mac_take;
  logic        source_forward_busy;

  if (FIRST) begin : g_forward_source
    round_source #(
      .NODE_COUNT (NODE_COUNT),
      .NODE_INDEX (NODE_INDEX),
      .FORWARD    (1'b1)
    ) u_source (
      .clk                (node_clock),
      .reset              (reset),
      .command_push       (captured_valid & (captured_type == BROADCAST_FORWARD)),
      .command_descriptor (captured_descriptor),
      .command_round      (captured_payload[1:0]),
      .command_base       (captured_payload[7:2]),
      .command_count      (captured_payload[12:8]),
      .layers             (layers),
      .own_valid          (forward_own_valid),
      .own_item           (forward_own_item),
      .own_take           (forward_own_take),
      .mac_valid          (forward_mac_valid),
      .mac_item           (forward_mac_item),
      .mac_take           (forward_mac_take),
      .command_done       (forward_command_done),
      .busy               (source_forward_busy)
    );

    assign forward_in_own_credit = 1'b0;
    assign forward_in_mac_credit = 1'b0;
  end else begin : g_forward_queues
    item_fifo #(
      .WIDTH (66),
      .DEPTH (OWN_DEPTH)
    ) u_own (
      .clk       (node_clock),
      .reset     (reset),
      .push      (forward_in_valid & forward_in_own),
      .push_data (forward_in_item),
      .pop       (forward_own_take),
      .head_data (forward_own_item),
      .not_empty (forward_own_valid),
      .count     ()
    );

    item_fifo #(
      .WIDTH (66),
      .DEPTH (MAC_DEPTH)
    ) u_mac (
      .clk       (node_clock),
      .reset     (reset),
      .push      (forward_in_valid & ~forward_in_own),
      .push_data (forward_in_item),
      .pop       (forward_mac_take),
      .head_data (forward_mac_item),
      .not_empty (forward_mac_valid),
      .count     ()
    );

    // each pop returns a credit to the previous node
    always_ff @(posedge node_clock) begin
      if (reset) begin
        forward_in_own_credit <= 1'b0;
        forward_in_mac_credit <= 1'b0;
      end else begin
        forward_in_own_credit <= forward_own_take;
        forward_in_mac_credit <= forward_mac_take;
      end
    end

    assign forward_command_done = 1'b0;
    assign source_forward_busy = forward_in_own_credit | forward_in_mac_credit;
  end

  logic        back_own_valid;
  logic [65:0] back_own_item;
  logic        back_mac_valid;
  logic [65:0] back_mac_item;
  logic        back_own_take;
  logic        back_mac_take;
  logic        source_back_busy;

  if (LAST) begin : g_back_source
    round_source #(
      .NODE_COUNT (NODE_COUNT),
      .NODE_INDEX (NODE_INDEX),
      .FORWARD    (1'b0)
    ) u_source (
      .clk                (node_clock),
      .reset              (reset),
      .command_push       (captured_valid & (captured_type == BROADCAST_BACK)),
      .command_descriptor (captured_descriptor),
      .command_round      (captured_payload[1:0]),
      .command_base       (captured_payload[7:2]),
      .command_count      (captured_payload[12:8]),
      .layers             (layers),
      .own_valid          (back_own_valid),
      .own_item           (back_own_item),
      .own_take           (back_own_take),
      .mac_valid          (back_mac_valid),
      .mac_item           (back_mac_item),
      .mac_take           (back_mac_take),
      .command_done       (back_command_done),
      .busy               (source_back_busy)
    );

    assign back_in_own_credit = 1'b0;
    assign back_in_mac_credit = 1'b0;
  end else begin : g_back_queues
    item_fifo #(
      .WIDTH (66),
      .DEPTH (OWN_DEPTH)
    ) u_own (
      .clk       (node_clock),
      .reset     (reset),
      .push      (back_in_valid & back_in_own),
      .push_data (back_in_item),
      .pop       (back_own_take),
      .head_data (back_own_item),
      .not_empty (back_own_valid),
      .count     ()
    );

    item_fifo #(
      .WIDTH (66),
      .DEPTH (MAC_DEPTH)
    ) u_mac (
      .clk       (node_clock),
      .reset     (reset),
      .push      (back_in_valid & ~back_in_own),
      .push_data (back_in_item),
      .pop       (back_mac_take),
      .head_data (back_mac_item),
      .not_empty (back_mac_valid),
      .count     ()
    );

    always_ff @(posedge node_clock) begin
      if (reset) begin
        back_in_own_credit <= 1'b0;
        back_in_mac_credit <= 1'b0;
      end else begin
        back_in_own_credit <= back_own_take;
        back_in_mac_credit <= back_mac_take;
      end
    end

    assign back_command_done = 1'b0;
    assign source_back_busy = back_in_own_credit | back_in_mac_credit;
  end

  // fold queues on the return path
  logic        fold_east_here;
  logic        fold_west_here;
  logic        fold_east_pending;
  logic [54:0] fold_east_head;
  logic        fold_east_grant;
  logic        fold_west_pending;
  logic [54:0] fold_west_head;
  logic        fold_west_grant;

  assign fold_east_here = fold_east_out_valid & (fold_east_out_data[56:55] == OWNER);
  assign fold_west_here = fold_west_out_valid & (fold_west_out_data[56:55] == OWNER);

  // one entry each holds, as an end node sends an owner a fold every four cycles at most, and a waiting
  // fold is served within three cycles, or five while a Cholesky runs and folds come every eight
  item_fifo #(
    .WIDTH (55),
    .DEPTH (1)
  ) u_fold_east (
    .clk       (node_clock),
    .reset     (reset),
    .push      (fold_east_here),
    .push_data (fold_east_out_data[54:0]),
    .pop       (fold_east_grant),
    .head_data (fold_east_head),
    .not_empty (fold_east_pending),
    .count     ()
  );

  item_fifo #(
    .WIDTH (55),
    .DEPTH (1)
  ) u_fold_west (
    .clk       (node_clock),
    .reset     (reset),
    .push      (fold_west_here),
    .push_data (fold_west_out_data[54:0]),
    .pop       (fold_west_grant),
    .head_data (fold_west_head),
    .not_empty (fold_west_pending),
    .count     ()
  );

  // factor writes
  logic        column_write_pending;
  logic [6:0]  column_write;
  logic        column_write_grant;
  logic        row_write_pending;
  logic [6:0]  row_write;
  logic        row_write_grant;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      column_write_pending <= 1'b0;
      row_write_pending <= 1'b0;
    end else begin
      column_write_pending <= (captured_entry & (captured_j[1:0] == OWNER)) | (column_write_pending & ~column_write_grant);
      row_write_pending <= (captured_entry & (captured_i[1:0] == OWNER)) | (row_write_pending & ~row_write_grant);
    end
  end

  // the value written is the entry register, which holds for four cycles at least
  always_ff @(posedge node_clock) begin
    if (captured_entry) begin
      column_write <= {captured_descriptor[0], column_base(captured_j[3:2]) + 6'(4'(captured_i - captured_j - 4'd1))};
      row_write <= {captured_descriptor[0], row_base(captured_i[3:2]) + 6'(captured_j)};
    end
  end

  // trailing update of the own columns, one every four cycles while the entry is held
  logic        entry_active;
  logic [3:0]  entry_i;
  logic [3:0]  entry_j;
  logic [1:0]  entry_descriptor;
  logic [35:0] entry_factor;
  logic [35:0] multiplier [4];
  logic [2:0]  updates_left;
  logic [1:0]  update_m;
  logic [1:0]  update_wait;
  logic        update_issue;
  logic [3:0]  update_k;
  logic [1:0]  first_m;
  logic [2:0]  update_count;
  logic        update_diagonal;
  logic [3:0]  finished_pivot;
  logic        finished_known;
  logic [3:0]  settle;
  logic        gram_busy_next;
  logic [5:0]  own_columns_below_i;
  logic [5:0]  own_columns_to_j;

  // own columns k with j < k <= i
  assign own_columns_below_i = (captured_i >= 4'(NODE_INDEX)) ? 6'((32'(captured_i) - NODE_INDEX) / NODE_COUNT + 1) : 6'd0;
  assign own_columns_to_j = (captured_j >= 4'(NODE_INDEX)) ? 6'((32'(captured_j) - NODE_INDEX) / NODE_COUNT + 1) : 6'd0;
  assign first_m = 2'(own_columns_to_j);
  assign update_count = (own_columns_below_i > own_columns_to_j) ? 3'(own_columns_below_i - own_columns_to_j) : 3'd0;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      entry_active <= 1'b0;
      updates_left <= '0;
      update_wait <= '0;
      finished_known <= 1'b0;
      settle <= '0;
    end else begin
      if (captured_start) begin
        finished_known <= 1'b0;
      end
      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      if (captured_entry) begin
        entry_active <= 1'b1;
        updates_left <= update_count;
        update_m <= first_m;
        update_wait <= '0;
        if ((update_count == 3'd0) && (5'(captured_i) == cholesky_layers - 5'd1)) begin
          finished_known <= 1'b1;
          finished_pivot <= captured_j;
          settle <= 4'd8;
        end
      end else if (update_issue) begin
        updates_left <= updates_left - 3'd1;
        update_m <= update_m + 2'd1;
        update_wait <= 2'd3;
        if ((updates_left == 3'd1) && (5'(entry_i) == cholesky_layers - 5'd1)) begin
          finished_known <= 1'b1;
          finished_pivot <= entry_j;
          settle <= 4'd8;
        end
      end else if (update_wait != 2'd0) begin
        update_wait <= update_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge node_clock) begin
    if (captured_entry) begin
      entry_i <= captured_i;
      entry_j <= captured_j;
      entry_descriptor <= captured_descriptor;
      entry_factor <= captured_factor;
      if (captured_i[1:0] == OWNER) begin
        multiplier[captured_i[3:2]] <= captured_factor;
      end
    end
  end

  // an update that would read in the cycle of an update write waits one cycle
  assign update_issue = entry_active & (updates_left != 3'd0) & (update_wait == 2'd0) & ~gram_busy_next;
  assign update_k = {update_m, OWNER};
  assign update_diagonal = (update_k == entry_i) & (entry_i == entry_j + 4'd1);

  // the update operands are taken at issue, because the next entry may arrive before the operand stage
  logic [35:0] update_a;
  logic [35:0] update_b;

  always_ff @(posedge node_clock) begin
    if (update_issue) begin
      update_a <= entry_factor;
      update_b <= (update_k == entry_i) ? entry_factor : multiplier[update_m];
    end
  end

  // column sent to the head by its owner
  logic       column_active;
  logic [3:0] column_j;
  logic [3:0] column_i;
  logic [4:0] column_wait;
  logic       column_due;
  logic       column_ready;
  logic       column_start;
  logic       column_issue;
  logic       column_read_issue;
  logic [4:0] column_window;
  logic [3:0] column_distance;
  logic [3:0] column_before;
  logic       first_pivot_pending;
  logic       first_pivot_issue;

  assign column_start = ~column_active & (5'(column_j) + 5'd1 < cholesky_layers) & pivot_known
                        & (pivot_id == {cholesky_descriptor, column_j})
                        & ((column_j == 4'd0) | (finished_known & (finished_pivot + 4'd1 == column_j) & (settle == 4'd0)));
  assign column_due = column_active & column_ready;
  assign column_distance = column_i - column_j;
  assign column_before = column_distance - 4'd1;

  // the first window is long enough for d(j+1) to reach the head before the next entry
  assign column_window = (column_distance == 4'd1) ? 5'd19 : {1'b0, column_before[3:2], 2'b11};

  // entry pacing
  always_ff @(posedge node_clock) begin
    if (reset) begin
      column_ready <= 1'b0;
    end else if (column_start) begin
      column_ready <= 1'b1;
    end else if (column_read_issue) begin
      column_ready <= 1'b0;
    end else if (column_wait == 5'd1) begin
      column_ready <= 1'b1;
    end
  end

  always_ff @(posedge node_clock) begin
    if (reset) begin
      column_active <= 1'b0;
      column_j <= 4'(NODE_INDEX);
      column_wait <= '0;
      first_pivot_pending <= 1'b0;
    end else begin
      if (captured_start) begin
        column_j <= 4'(NODE_INDEX);
        column_active <= 1'b0;
        first_pivot_pending <= FIRST;
      end else if (column_start) begin
        column_active <= 1'b1;
        column_i <= column_j + 4'd1;
        column_wait <= '0;
      end else if (column_read_issue) begin
        column_wait <= column_window;
        column_i <= column_i + 4'd1;
        if (5'(column_i) == cholesky_layers - 5'd1) begin
          column_active <= 1'b0;
          column_j <= column_j + 4'(NODE_COUNT);
        end
      end else if (column_wait != 5'd0) begin
        column_wait <= column_wait - 5'd1;
      end
      if (first_pivot_issue) begin
        first_pivot_pending <= 1'b0;
      end
    end
  end

  assign first_pivot_issue = first_pivot_pending & ~update_issue & ~gram_busy_next;
  assign column_read_issue = column_due & ~first_pivot_pending & ~update_issue & ~gram_busy_next;
  assign column_issue = first_pivot_issue | column_read_issue;

  // z and x queues between the scaler and the cmac
  logic [31:0] scaled_value [2][SCALED_DEPTH];
  logic [SCALED_DEPTH-1:0] scaled_ready [2];
  logic [1:0]  scaled_write [2];
  logic [1:0]  scaled_read [2];
  logic [2:0]  scaled_used [2];
  logic [2:0]  scaled_pending [2];
  logic [1:0]  scaled_allocate;
  logic [1:0]  scaled_consume;
  logic [1:0]  scaled_release;

  // arrival counters that gate the scaler
  logic [6:0] vectors_loaded;
  logic [6:0] forward_folds;
  logic [6:0] back_folds;
  logic [6:0] uppers_done;
  logic [6:0] estimates_done;

  // issue
  // a scratch read slot of the Gram bank goes to the cmac if one of its heads could use it. this is judged
  // without the cmac arbitration so that the scaler's choice does not wait on it. a pending flexible
  // access to a bank holds back new fixed accesses to it.
  logic        gram_read_free;
  logic        forward_mac_could;
  logic        back_mac_could;
  logic        vector_busy_next;
  logic        forward_busy_next;
  logic        gram_flexible;
  logic        factor_flexible;
  logic        mac_gram_free;
  logic        own_gram_free;
  logic        scaler_stage_valid;
  logic [13:0] scaler_stage_tag;
  logic        forward_mac_ready;
  logic        back_mac_ready;
  logic        forward_mac_issue;
  logic        back_mac_issue;
  logic        prefer_back;
  logic        forward_own_ready;
  logic        back_own_ready;
  logic        forward_own_issue;
  logic        back_own_issue;
  logic        forward_destination_ready;
  logic        back_destination_ready;
  logic [2:0]  fold_gap [2][4];
  logic [1:0]  forward_own_credits;
  logic [3:0]  forward_mac_credits;
  logic [1:0]  back_own_credits;
  logic [3:0]  back_mac_credits;

  assign vector_busy_next = scaler_stage_valid & ~scaler_stage_tag[13];
  assign forward_busy_next = scaler_stage_valid & scaler_stage_tag[13];
  assign gram_flexible = fold_east_pending | fold_west_pending | gram_input_pending;
  assign factor_flexible = column_write_pending | row_write_pending;
  assign gram_read_free = ~gram_busy_next & ~gram_flexible & ~update_issue & ~column_issue;
  assign mac_gram_free = gram_read_free;
  assign forward_mac_could = forward_mac_valid & forward_mac_item[63] & (scaled_pending[0] != 3'd0)
                             & scaled_ready[0][scaled_read[0]] & ~factor_flexible & forward_destination_ready;
  assign back_mac_could = back_mac_valid & back_mac_item[63] & (scaled_pending[1] != 3'd0)
                          & scaled_ready[1][scaled_read[1]] & ~factor_flexible & back_destination_ready;
  assign own_gram_free = gram_read_free & ~forward_mac_could & ~back_mac_could;

  // forward mac candidate
  always_comb begin
    if (LAST) begin
      forward_destination_ready = fold_gap[0][forward_mac_item[49:48]] == 3'd0;
    end else if (forward_mac_item[64]) begin
      forward_destination_ready = forward_own_credits != 2'd0;
    end else begin
      forward_destination_ready = forward_mac_credits != 4'd0;
    end
  end

  assign forward_mac_ready = forward_mac_valid & (scaled_pending[0] != 3'd0) & scaled_ready[0][scaled_read[0]]
                             & ~factor_flexible & forward_destination_ready & (~forward_mac_item[63] | mac_gram_free);

  // back mac candidate, a plain pass where this node has no index in the round
  always_comb begin
    if (FIRST) begin
      back_destination_ready = fold_gap[1][back_mac_item[49:48]] == 3'd0;
    end else if (back_mac_item[64]) begin
      back_destination_ready = back_own_credits != 2'd0;
    end else begin
      back_destination_ready = back_mac_credits != 4'd0;
    end
  end

  assign back_mac_ready = back_mac_valid & back_destination_ready
                          & (back_mac_item[65] | ((scaled_pending[1] != 3'd0) & scaled_ready[1][scaled_read[1]] & ~factor_flexible
                                                  & (~back_mac_item[63] | mac_gram_free)));

  // cmac arbitration: the trailing update first, then the two streams in turn
  always_comb begin
    forward_mac_issue = 1'b0;
    back_mac_issue = 1'b0;
    if (!update_issue) begin
      if (forward_mac_ready & back_mac_ready) begin
        back_mac_issue = prefer_back;
        forward_mac_issue = ~prefer_back;
      end else begin
        forward_mac_issue = forward_mac_ready;
        back_mac_issue = back_mac_ready;
      end
    end
  end

  assign forward_mac_take = forward_mac_issue;
  assign back_mac_take = back_mac_issue;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      prefer_back <= 1'b0;
    end else if (forward_mac_issue | back_mac_issue) begin
      prefer_back <= forward_mac_issue;
    end
  end

  // own candidates, the back one first
  assign forward_own_ready = forward_own_valid & (scaled_used[0] != 3'(SCALED_DEPTH))
                             & (forward_own_item[63] ? (forward_folds != 7'd0) : (vectors_loaded != 7'd0))
                             & ~vector_busy_next & ~vector_input_pending & (~forward_own_item[63] | own_gram_free);
  assign back_own_ready = back_own_valid & (scaled_used[1] != 3'(SCALED_DEPTH))
                          & (~back_own_item[63] | (back_folds != 7'd0)) & (~back_own_item[65] | (uppers_done != 7'd0))
                          & ~forward_busy_next & ~vector_input_pending & (~back_own_item[63] | own_gram_free);
  assign back_own_issue = back_own_ready;
  assign forward_own_issue = forward_own_ready & ~back_own_ready;
  assign forward_own_take = forward_own_issue;
  assign back_own_take = back_own_issue;

  // credits toward the next node on each link
  always_ff @(posedge node_clock) begin
    if (reset) begin
      forward_own_credits <= 2'(OWN_DEPTH);
      forward_mac_credits <= 4'(MAC_DEPTH);
      back_own_credits <= 2'(OWN_DEPTH);
      back_mac_credits <= 4'(MAC_DEPTH);
    end else begin
      forward_own_credits <= forward_own_credits + (forward_out_own_credit ? 2'd1 : 2'd0)
                             - ((forward_mac_issue & ~LAST & forward_mac_item[64]) ? 2'd1 : 2'd0);
      forward_mac_credits <= forward_mac_credits + (forward_out_mac_credit ? 4'd1 : 4'd0)
                             - ((forward_mac_issue & ~LAST & ~forward_mac_item[64]) ? 4'd1 : 4'd0);
      back_own_credits <= back_own_credits + (back_out_own_credit ? 2'd1 : 2'd0)
                          - ((back_mac_issue & ~FIRST & back_mac_item[64]) ? 2'd1 : 2'd0);
      back_mac_credits <= back_mac_credits + (back_out_mac_credit ? 4'd1 : 4'd0)
                          - ((back_mac_issue & ~FIRST & ~back_mac_item[64]) ? 4'd1 : 4'd0);
    end
  end

  // the end nodes leave four cycles between folds to one owner, eight while a Cholesky runs, which bounds
  // the load on the owner's Gram port so that its fold queue never overflows
  always_ff @(posedge node_clock) begin
    if (reset) begin
      for (int owner = 0; owner < 4; owner++) begin
        fold_gap[0][owner] <= '0;
        fold_gap[1][owner] <= '0;
      end
    end else begin
      for (int owner = 0; owner < 4; owner++) begin
        if (LAST & forward_mac_issue & (forward_mac_item[49:48] == 2'(owner))) begin
          fold_gap[0][owner] <= cholesky_running ? 3'd7 : 3'd3;
        end else if (fold_gap[0][owner] != 3'd0) begin
          fold_gap[0][owner] <= fold_gap[0][owner] - 3'd1;
        end
        if (FIRST & back_mac_issue & ~back_mac_item[65] & (back_mac_item[49:48] == 2'(owner))) begin
          fold_gap[1][owner] <= cholesky_running ? 3'd7 : 3'd3;
        end else if (fold_gap[1][owner] != 3'd0) begin
          fold_gap[1][owner] <= fold_gap[1][owner] - 3'd1;
        end
      end
    end
  end

  // cmac issue register
  logic        mac_valid_1;
  logic [1:0]  mac_mode_1;
  logic [65:0] mac_item_1;
  logic        mac_scratch_1;
  logic [1:0]  mac_slot_1;
  logic        mac_update_diagonal_1;
  logic        mac_last_1;
  logic        mac_last_2;
  logic [7:0]  mac_gram_address_1;
  logic [6:0]  mac_factor_address_1;
  logic        mac_valid_2;
  logic [1:0]  mac_mode_2;
  logic [47:0] mac_item_2;
  logic        mac_scratch_2;
  logic [1:0]  mac_slot_2;
  logic        mac_pass_2;
  logic [22:0] mac_tag_2;
  logic [3:0]  forward_mac_j;

  assign forward_mac_j = {forward_mac_item[59:58], OWNER};

  always_ff @(posedge node_clock) begin
    if (reset) begin
      mac_valid_1 <= 1'b0;
    end else begin
      mac_valid_1 <= update_issue | forward_mac_issue | back_mac_issue;
    end
  end

  always_ff @(posedge node_clock) begin
    if (update_issue) begin
      mac_mode_1 <= MODE_UPDATE;
      mac_item_1 <= {4'd0, entry_descriptor, update_m, 6'd0, entry_i, 48'd0};
      mac_scratch_1 <= 1'b1;
      mac_last_1 <= 1'b0;
      mac_update_diagonal_1 <= update_diagonal;
      mac_gram_address_1 <= {1'b0, entry_descriptor[0], update_m, entry_i};
    end else if (forward_mac_issue) begin
      mac_mode_1 <= MODE_FORWARD;
      mac_item_1 <= forward_mac_item;
      mac_scratch_1 <= forward_mac_item[63];
      mac_last_1 <= forward_mac_item[62];
      mac_slot_1 <= scaled_read[0];
      mac_gram_address_1 <= {2'b10, forward_mac_item[51:50], forward_mac_item[55:52]};
      mac_factor_address_1 <= {forward_mac_item[60], column_base(forward_mac_item[59:58])
                               + 6'(4'(forward_mac_item[51:48] - forward_mac_j - 4'd1))};
    end else if (back_mac_issue) begin
      mac_mode_1 <= MODE_BACK;
      mac_item_1 <= back_mac_item;
      mac_scratch_1 <= back_mac_item[63];
      mac_last_1 <= back_mac_item[62] & ~back_mac_item[65];
      mac_slot_1 <= scaled_read[1];
      mac_gram_address_1 <= {2'b11, back_mac_item[51:50], back_mac_item[55:52]};
      mac_factor_address_1 <= {back_mac_item[60], row_base(back_mac_item[59:58]) + 6'(back_mac_item[51:48])};
    end
  end

  // receiver flags from the block's K. the result tag is
  // {kind, own queue, flags, descriptor, round, vector slot, index, fold end or diagonal, back}.
  logic [4:0]  stage_layers;
  logic [2:0]  stage_rounds;
  logic [3:0]  stage_index;
  logic [1:0]  stage_round;
  logic [3:0]  receiver_j;
  logic [3:0]  receiver_flags;
  logic        receiver_own;
  logic        stage_fold_last;
  logic        stage_back;
  logic [1:0]  stage_kind;
  logic        stage_pass;

  assign stage_layers = layers[mac_item_1[61:60]];
  assign stage_rounds = 3'((32'(stage_layers) + NODE_COUNT - 1) / NODE_COUNT);
  assign stage_index = mac_item_1[51:48];
  assign stage_round = mac_item_1[59:58];
  assign stage_back = mac_mode_1 == MODE_BACK;
  assign stage_pass = stage_back & mac_item_1[65];
  assign receiver_own = mac_item_1[64];
  assign receiver_j = stage_back ? {stage_round, 2'(NODE_INDEX - 1)} : {stage_round, 2'(NODE_INDEX + 1)};

  always_comb begin
    if (!stage_back) begin
      if (receiver_own) begin
        receiver_flags = {1'b0, 5'(stage_index) + 5'd4 >= stage_layers, stage_round != 2'd0, 5'(stage_index) + 5'd1 < stage_layers};
      end else begin
        receiver_flags = {1'b0, stage_index == receiver_j + 4'd1,
                          (stage_index[1:0] == 2'(NODE_INDEX + 1)) & (stage_round != 2'd0), 5'(stage_index) == stage_layers - 5'd1};
      end
      stage_fold_last = 5'(stage_index) + 5'd4 >= stage_layers;
    end else begin
      if (receiver_own) begin
        receiver_flags = {5'(stage_index) + 5'd4 >= stage_layers, stage_round == 2'd0,
                          3'(stage_round) + 3'd1 != stage_rounds, stage_index != 4'd0};
      end else begin
        receiver_flags = {5'(receiver_j) >= stage_layers, stage_index == receiver_j - 4'd1,
                          (stage_index[1:0] == 2'(NODE_INDEX - 1)) & (3'(stage_round) + 3'd1 != stage_rounds), stage_index == 4'd0};
      end
      stage_fold_last = stage_index < 4'd4;
    end
    if (mac_mode_1 == MODE_UPDATE) begin
      stage_kind = RESULT_UPDATE;
    end else if ((LAST & !stage_back) | (FIRST & stage_back)) begin
      stage_kind = RESULT_FOLD;
    end else begin
      stage_kind = RESULT_LINK;
    end
  end

  always_ff @(posedge node_clock) begin
    if (reset) begin
      mac_valid_2 <= 1'b0;
    end else begin
      mac_valid_2 <= mac_valid_1;
    end
  end

  always_ff @(posedge node_clock) begin
    if (mac_valid_1) begin
      mac_mode_2 <= mac_mode_1;
      mac_item_2 <= mac_item_1[47:0];
      mac_scratch_2 <= mac_scratch_1;
      mac_slot_2 <= mac_slot_1;
      mac_last_2 <= mac_last_1;
      mac_pass_2 <= stage_pass;
      if (mac_mode_1 == MODE_UPDATE) begin
        mac_tag_2 <= {stage_kind, 1'b0, mac_item_1[65:48], mac_update_diagonal_1, 1'b0};
      end else begin
        mac_tag_2 <= {stage_kind, receiver_own, receiver_flags, mac_item_1[61:48], stage_fold_last, stage_back};
      end
    end
  end

  // cmac operands
  logic [35:0] mac_operand_a;
  logic [35:0] mac_operand_b;
  logic [31:0] mac_scaled;
  logic        mac_scaled_side;
  logic        mac_scaled_bypass;
  logic        cmac_busy;
  logic        mac_result_valid;
  logic [47:0] mac_result;
  logic [22:0] mac_result_tag;
  logic        scaler_result_valid;
  logic [31:0] scaler_result;
  logic [13:0] scaler_result_tag;

  // a z or x written this cycle is taken from the scaler result directly
  assign mac_scaled_side = mac_mode_2 == MODE_BACK;
  assign mac_scaled_bypass = scaler_result_valid & scaler_result_tag[10] & (~scaler_result_tag[13] == mac_scaled_side)
                             & (scaler_result_tag[12:11] == mac_slot_2);
  assign mac_scaled = mac_scaled_bypass ? scaler_result : scaled_value[mac_scaled_side][mac_slot_2];

  always_comb begin
    if (mac_mode_2 == MODE_UPDATE) begin
      mac_operand_a = update_a;
      mac_operand_b = update_b;
    end else if (mac_pass_2) begin
      mac_operand_a = '0;
      mac_operand_b = '0;
    end else begin
      mac_operand_a = factor_read_data[35:0];
      mac_operand_b = {{2{mac_scaled[31]}}, mac_scaled[31:16], {2{mac_scaled[15]}}, mac_scaled[15:0]};
    end
  end

  cmac #(
    .TAG_BITS (23)
  ) u_cmac (
    .clk            (node_clock),
    .reset          (reset),
    .operand_valid  (mac_valid_2),
    .operand_mode   (mac_mode_2),
    .operand_a      (mac_operand_a),
    .operand_b      (mac_operand_b),
    .operand_item   (mac_item_2),
    .operand_addend (mac_scratch_2 ? gram_read_data[47:0] : 48'd0),
    .operand_tag    (mac_tag_2),
    .busy           (cmac_busy),
    .result_valid   (mac_result_valid),
    .result         (mac_result),
    .result_tag     (mac_result_tag)
  );

  // results to the link, the return path, the Gram bank or the pivot request
  logic        result_update;
  logic        result_diagonal;
  logic [56:0] result_fold;

  assign result_update = mac_result_valid & (mac_result_tag[22:21] == RESULT_UPDATE);
  assign result_diagonal = result_update & mac_result_tag[1];
  assign result_fold = {mac_result_tag[3:2], mac_result_tag[1], mac_result_tag[5:4], mac_result_tag[9:6], mac_result};
  // an update reads the Gram bank one cycle after issue and writes five cycles later, so updates four cycles
  // apart never meet their own writes. the write slot comes from a chain of flags beside the cmac.
  logic [2:0] update_stage;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[1:0], mac_valid_2 & (mac_mode_2 == MODE_UPDATE)};
    end
  end

  assign gram_busy_next = update_stage[2];

  if (LAST) begin : g_forward_fold
    assign forward_out_valid = 1'b0;
    assign forward_out_own = 1'b0;
    assign forward_out_item = '0;
    assign fold_east_out_valid = mac_result_valid & (mac_result_tag[22:21] == RESULT_FOLD) & ~mac_result_tag[0];
    assign fold_east_out_data = result_fold;
  end else begin : g_forward_link
    assign forward_out_valid = mac_result_valid & (mac_result_tag[22:21] == RESULT_LINK) & ~mac_result_tag[0];
    assign forward_out_own = mac_result_tag[20];
    assign forward_out_item = {mac_result_tag[19:2], mac_result};
    assign fold_east_out_valid = fold_east_in_valid;
    assign fold_east_out_data = fold_east_in_data;
  end

  if (FIRST) begin : g_back_fold
    assign back_out_valid = 1'b0;
    assign back_out_own = 1'b0;
    assign back_out_item = '0;
    assign fold_west_out_valid = mac_result_valid & (mac_result_tag[22:21] == RESULT_FOLD) & mac_result_tag[0];
    assign fold_west_out_data = result_fold;
  end else begin : g_back_link
    assign back_out_valid = mac_result_valid & (mac_result_tag[22:21] == RESULT_LINK) & mac_result_tag[0];
    assign back_out_own = mac_result_tag[20];
    assign back_out_item = {mac_result_tag[19:2], mac_result};
    assign fold_west_out_valid = fold_west_in_valid;
    assign fold_west_out_data = fold_west_in_data;
  end

  // scaler issue register
  logic        own_valid_1;
  logic        own_forward_1;
  logic [47:0] own_item_1;
  logic        own_scratch_1;
  logic [2:0]  own_reciprocal_select_1;
  logic [13:0] own_tag_1;
  logic [7:0]  own_gram_address_1;
  logic [7:0]  own_bank_address_1;
  logic        own_valid_2;
  logic        own_forward_2;
  logic [47:0] own_item_2;
  logic        own_scratch_2;
  logic [19:0] own_reciprocal_2;
  logic [13:0] own_tag_2;
  logic [65:0] own_item_issue;

  assign own_item_issue = back_own_issue ? back_own_item : forward_own_item;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      own_valid_1 <= 1'b0;
      own_valid_2 <= 1'b0;
    end else begin
      own_valid_1 <= forward_own_issue | back_own_issue;
      own_valid_2 <= own_valid_1;
    end
  end

  // scaler tag: z, queue slot, queue push, vector slot, round, counts
  always_ff @(posedge node_clock) begin
    if (forward_own_issue | back_own_issue) begin
      own_forward_1 <= forward_own_issue;
      own_item_1 <= own_item_issue[47:0];
      own_scratch_1 <= own_item_issue[63];
      own_reciprocal_select_1 <= {own_item_issue[60], own_item_issue[59:58]};
      own_tag_1 <= {forward_own_issue, back_own_issue ? scaled_write[1] : scaled_write[0], own_item_issue[62],
                    own_item_issue[57:52], own_item_issue[59:58], own_item_issue[64], 1'b0};
      own_gram_address_1 <= {1'b1, back_own_issue, own_item_issue[59:58], own_item_issue[55:52]};
      own_bank_address_1 <= {own_item_issue[57:52], own_item_issue[59:58]};
    end
    if (own_valid_1) begin
      own_forward_2 <= own_forward_1;
      own_item_2 <= own_item_1;
      own_scratch_2 <= own_scratch_1;
      own_reciprocal_2 <= reciprocal[own_reciprocal_select_1[2]][own_reciprocal_select_1[1:0]];
      own_tag_2 <= own_tag_1;
    end
  end

  logic        scaler_early_valid;
  logic [13:0] scaler_early_tag;

  pivot_scaler #(
    .TAG_BITS (14)
  ) u_scaler (
    .clk              (node_clock),
    .reset            (reset),
    .operand_valid    (own_valid_2),
    .operand_forward  (own_forward_2),
    .operand_vector   (vector_read_data),
    .operand_upper    (forward_read_data),
    .operand_item     (own_item_2),
    .operand_addend   (own_scratch_2 ? gram_read_data[47:0] : 48'd0),
    .operand_mantissa (own_reciprocal_2[15:0]),
    .operand_exponent (own_reciprocal_2[19:16]),
    .operand_tag      (own_tag_2),
    .difference_valid (scaler_early_valid),
    .difference_tag   (scaler_early_tag),
    .stage_valid      (scaler_stage_valid),
    .stage_tag        (scaler_stage_tag),
    .result_valid     (scaler_result_valid),
    .result           (scaler_result),
    .result_tag       (scaler_result_tag)
  );

  // z and x queue bookkeeping
  assign scaled_allocate[0] = forward_own_issue & forward_own_item[62];
  assign scaled_allocate[1] = back_own_issue & back_own_item[62];
  assign scaled_consume[0] = forward_mac_issue & forward_mac_item[62];
  assign scaled_consume[1] = back_mac_issue & back_mac_item[62] & ~back_mac_item[65];
  assign scaled_release[0] = mac_valid_2 & mac_last_2 & (mac_mode_2 == MODE_FORWARD);
  assign scaled_release[1] = mac_valid_2 & mac_last_2 & (mac_mode_2 == MODE_BACK);

  always_ff @(posedge node_clock) begin
    if (reset) begin
      for (int side = 0; side < 2; side++) begin
        scaled_write[side] <= '0;
        scaled_read[side] <= '0;
        scaled_used[side] <= '0;
        scaled_pending[side] <= '0;
        scaled_ready[side] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (scaled_allocate[side]) begin
          scaled_write[side] <= 2'((32'(scaled_write[side]) + 1) % SCALED_DEPTH);
          scaled_ready[side][scaled_write[side]] <= 1'b0;
        end
        if (scaled_consume[side]) begin
          scaled_read[side] <= 2'((32'(scaled_read[side]) + 1) % SCALED_DEPTH);
        end
        scaled_used[side] <= scaled_used[side] + (scaled_allocate[side] ? 3'd1 : 3'd0) - (scaled_release[side] ? 3'd1 : 3'd0);
        scaled_pending[side] <= scaled_pending[side] + (scaled_allocate[side] ? 3'd1 : 3'd0) - (scaled_consume[side] ? 3'd1 : 3'd0);
      end
      if (scaler_early_valid & scaler_early_tag[10]) begin
        scaled_ready[~scaler_early_tag[13]][scaler_early_tag[12:11]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge node_clock) begin
    if (scaler_result_valid & scaler_result_tag[10]) begin
      scaled_value[~scaler_result_tag[13]][scaler_result_tag[12:11]] <= scaler_result;
    end
  end

  // arrival counters
  logic vector_loaded;
  logic forward_fold_end;
  logic back_fold_end;
  logic upper_done;
  logic estimate_done;
  logic estimate_taken;

  assign vector_loaded = vector_input_pop & vector_input_head[40];
  assign forward_fold_end = fold_east_grant & fold_east_head[54];
  assign back_fold_end = fold_west_grant & fold_west_head[54];
  assign upper_done = scaler_result_valid & scaler_result_tag[13] & scaler_result_tag[1];
  assign estimate_done = scaler_result_valid & ~scaler_result_tag[13] & scaler_result_tag[1];

  always_ff @(posedge node_clock) begin
    if (reset) begin
      vectors_loaded <= '0;
      forward_folds <= '0;
      back_folds <= '0;
      uppers_done <= '0;
      estimates_done <= '0;
    end else begin
      vectors_loaded <= vectors_loaded + (vector_loaded ? 7'd1 : 7'd0)
                        - ((forward_own_issue & ~forward_own_item[63]) ? 7'd1 : 7'd0);
      forward_folds <= forward_folds + (forward_fold_end ? 7'd1 : 7'd0)
                       - ((forward_own_issue & forward_own_item[63]) ? 7'd1 : 7'd0);
      back_folds <= back_folds + (back_fold_end ? 7'd1 : 7'd0)
                    - ((back_own_issue & back_own_item[63]) ? 7'd1 : 7'd0);
      uppers_done <= uppers_done + (upper_done ? 7'd1 : 7'd0)
                     - ((back_own_issue & back_own_item[65]) ? 7'd1 : 7'd0);
      estimates_done <= estimates_done + (estimate_done ? 7'd1 : 7'd0) - (estimate_taken ? 7'd1 : 7'd0);
    end
  end

  // output reader
  logic        reader_request;
  logic [7:0]  reader_address;
  logic        reader_grant;
  logic        reader_busy;

  output_reader #(
    .NODE_COUNT (NODE_COUNT),
    .NODE_INDEX (NODE_INDEX),
    .LANE_DEPTH (2)
  ) u_reader (
    .clk            (node_clock),
    .reset          (reset),
    .layers         (layers),
    .block_size     (block_size),
    .block_known    (block_known),
    .block_finished (block_finished),
    .vector_ready   (estimates_done != 7'd0),
    .vector_taken   (estimate_taken),
    .read_request   (reader_request),
    .read_address   (reader_address),
    .read_grant     (reader_grant),
    .read_data      (vector_read_data),
    .lane_valid     (gather_valid),
    .lane_data      (gather_data),
    .lane_credit    (gather_credit),
    .busy           (reader_busy)
  );

  // column and first pivot reads
  logic        column_valid_1;
  logic        column_valid_2;
  logic        column_pivot_1;
  logic        column_pivot_2;
  logic [9:0]  column_id_1;
  logic [9:0]  column_id_2;
  logic        request_valid;
  logic [58:0] request_data;

  always_ff @(posedge node_clock) begin
    if (reset) begin
      column_valid_1 <= 1'b0;
      column_valid_2 <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      column_valid_1 <= column_issue;
      column_valid_2 <= column_valid_1;
      request_valid <= column_valid_2;
    end
  end

  always_ff @(posedge node_clock) begin
    if (column_issue) begin
      column_pivot_1 <= first_pivot_issue;
      column_id_1 <= first_pivot_issue ? {cholesky_descriptor, 8'd0} : {cholesky_descriptor, column_j, column_i};
    end
    if (column_valid_1) begin
      column_pivot_2 <= column_pivot_1;
      column_id_2 <= column_id_1;
    end
    if (column_valid_2) begin
      request_data <= {~column_pivot_2, column_id_2, gram_read_data[47:0]};
    end
  end

  // pivot request chain, an or of the nodes toward the head
  logic        own_request_valid;
  logic [58:0] own_request_data;

  assign own_request_valid = request_valid | result_diagonal;
  assign own_request_data = request_valid ? request_data
                            : {1'b0, mac_result_tag[15:14], mac_result_tag[5:2], mac_result_tag[5:2], mac_result};
  assign request_out_valid = request_in_valid | own_request_valid;
  assign request_out_data = (request_in_valid ? request_in_data : 59'd0) | (own_request_valid ? own_request_data : 59'd0);
  assign pivot_accumulated = result_diagonal | (request_valid & ~request_data[58]);
  assign pivot_accumulated_id = own_request_data[57:52];

  // Gram port: the update write, then fixed reads, then folds, then the Gram load
  logic        gram_fixed_read;
  logic [7:0]  gram_fixed_address;

  always_comb begin
    gram_fixed_read = 1'b0;
    gram_fixed_address = mac_gram_address_1;
    if (mac_valid_1 & mac_scratch_1) begin
      gram_fixed_read = 1'b1;
      gram_fixed_address = mac_gram_address_1;
    end else if (own_valid_1 & own_scratch_1) begin
      gram_fixed_read = 1'b1;
      gram_fixed_address = own_gram_address_1;
    end else if (column_valid_1) begin
      gram_fixed_read = 1'b1;
      gram_fixed_address = {1'b0, column_id_1[8], column_id_1[7:6], column_id_1[3:0]};
    end
  end

  always_comb begin
    fold_east_grant = 1'b0;
    fold_west_grant = 1'b0;
    gram_input_grant = 1'b0;
    gram_enable = 1'b1;
    gram_write = 1'b0;
    gram_address = gram_fixed_address;
    gram_write_data = {16'd0, mac_result};
    if (result_update) begin
      gram_write = 1'b1;
      gram_address = {1'b0, mac_result_tag[14], mac_result_tag[13:12], mac_result_tag[5:2]};
    end else if (gram_fixed_read) begin
      gram_address = gram_fixed_address;
    end else if (fold_east_pending) begin
      fold_east_grant = 1'b1;
      gram_write = 1'b1;
      gram_address = {2'b10, fold_east_head[53:52], fold_east_head[51:48]};
      gram_write_data = {16'd0, fold_east_head[47:0]};
    end else if (fold_west_pending) begin
      fold_west_grant = 1'b1;
      gram_write = 1'b1;
      gram_address = {2'b11, fold_west_head[53:52], fold_west_head[51:48]};
      gram_write_data = {16'd0, fold_west_head[47:0]};
    end else if (gram_input_pending) begin
      gram_input_grant = 1'b1;
      gram_write = 1'b1;
      gram_address = {1'b0, gram_input_head[38:32]};
      gram_write_data = {16'd0, gram_input_head[31], gram_input_head[31:16], 7'd0, gram_input_head[15], gram_input_head[15:0], 7'd0};
    end else begin
      gram_enable = 1'b0;
    end
  end

  // factor port: mac reads, else the factor writes
  always_comb begin
    column_write_grant = 1'b0;
    row_write_grant = 1'b0;
    factor_enable = 1'b1;
    factor_write = 1'b0;
    factor_address = mac_factor_address_1;
    factor_write_data = {28'd0, entry_factor};
    if (mac_valid_1 & (mac_mode_1 != MODE_UPDATE) & ~(mac_mode_1 == MODE_BACK & mac_item_1[65])) begin
      factor_address = mac_factor_address_1;
    end else if (column_write_pending) begin
      column_write_grant = 1'b1;
      factor_write = 1'b1;
      factor_address = column_write;
    end else if (row_write_pending) begin
      row_write_grant = 1'b1;
      factor_write = 1'b1;
      factor_address = row_write;
    end else begin
      factor_enable = 1'b0;
    end
  end

  // vector bank: y reads and x writes of the scaler, else the vector load, else the output reader
  always_comb begin
    vector_input_grant = 1'b0;
    reader_grant = 1'b0;
    vector_enable = 1'b1;
    vector_write = 1'b0;
    vector_address = own_bank_address_1;
    vector_write_data = scaler_result;
    if (scaler_result_valid & ~scaler_result_tag[13]) begin
      vector_write = 1'b1;
      vector_address = scaler_result_tag[9:2];
    end else if (own_valid_1 & own_forward_1) begin
      vector_address = own_bank_address_1;
    end else if (vector_input_pending & vector_input_head[41]) begin
      vector_input_grant = 1'b1;
      vector_write = 1'b1;
      vector_address = vector_input_head[39:32];
      vector_write_data = vector_input_head[31:0];
    end else if (reader_request) begin
      reader_grant = 1'b1;
      vector_address = reader_address;
    end else begin
      vector_enable = 1'b0;
    end
  end

  // forward bank: z writes and reads of the scaler only
  always_comb begin
    forward_enable = 1'b1;
    forward_write = 1'b0;
    forward_address = own_bank_address_1;
    forward_write_data = scaler_result;
    if (scaler_result_valid & scaler_result_tag[13]) begin
      forward_write = 1'b1;
      forward_address = scaler_result_tag[9:2];
    end else if (!(own_valid_1 & ~own_forward_1)) begin
      forward_enable = 1'b0;
    end
  end

  // clock gate enable
  assign incoming = broadcast_valid | forward_in_valid | back_in_valid | forward_out_own_credit | forward_out_mac_credit
                    | back_out_own_credit | back_out_mac_credit | fold_east_here | fold_west_here | input_valid
                    | gather_credit;
  assign node_busy = captured_valid | column_start | gram_input_pending | vector_input_pending | forward_own_valid
                     | forward_mac_valid | back_own_valid | back_mac_valid | fold_east_pending | fold_west_pending
                     | column_write_pending | row_write_pending | source_forward_busy | source_back_busy | entry_active
                     | column_active | first_pivot_pending | (settle != 4'd0) | mac_valid_1 | mac_valid_2 | cmac_busy
                     | mac_result_valid | (update_stage != 3'd0) | own_valid_1 | own_valid_2 | scaler_early_valid | scaler_stage_valid
                     | scaler_result_valid | column_valid_1 | column_valid_2 | request_valid | reader_busy
                     | (fold_gap[0][0] != 3'd0) | (fold_gap[0][1] != 3'd0) | (fold_gap[0][2] != 3'd0) | (fold_gap[0][3] != 3'd0)
                     | (fold_gap[1][0] != 3'd0) | (fold_gap[1][1] != 3'd0) | (fold_gap[1][2] != 3'd0) | (fold_gap[1][3] != 3'd0)
                     | (update_wait != 2'd0);

endmodule
