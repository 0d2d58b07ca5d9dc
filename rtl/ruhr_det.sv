module ruhr_det #(
  parameter int NODE_COUNT = 4
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic [127:0] gram_data,
  input  logic [7:0]   gram_exponent,
  input  logic         gram_last,
  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [127:0] mf_data,
  input  logic [7:0]   mf_exponent,
  input  logic         mf_last,
  input  logic         mf_valid,
  output logic         mf_ready,
  output logic [127:0] estimate_data,
  output logic [7:0]   estimate_exponent,
  output logic         estimate_last,
  output logic         estimate_valid,
  input  logic         estimate_ready,
  input  logic [511:0] pass_in_data,
  input  logic [15:0]  pass_in_tag,
  input  logic         pass_in_valid,
  output logic [511:0] pass_out_data,
  output logic [15:0]  pass_out_tag,
  output logic         pass_out_valid,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int MIDDLE = NODE_COUNT / 2;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // pass-through
  logic [528:0] pass_middle;
  logic [528:0] pass_end;

  pass_station #(
    .WIDTH (529)
  ) u_pass_west (
    .clk      (clk),
    .data_in  ({pass_in_valid, pass_in_tag, pass_in_data}),
    .data_out (pass_middle)
  );

  pass_station #(
    .WIDTH (529)
  ) u_pass_east (
    .clk      (clk),
    .data_in  (pass_middle),
    .data_out (pass_end)
  );

  assign pass_out_valid = pass_end[528];
  assign pass_out_tag = pass_end[527:512];
  assign pass_out_data = pass_end[511:0];

  // core reset
  logic core_reset_n;
  logic core_reset;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // register file and crossings
  logic       config_valid;
  logic [4:0] config_layers;
  logic [7:0] config_block_size;
  logic [2:0] error_event;
  logic       pivot_error;
  logic       gram_framing_error;
  logic       mf_framing_error;

  control_plane u_control_plane (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .clk               (clk),
    .core_reset        (core_reset),
    .config_valid      (config_valid),
    .config_layers     (config_layers),
    .config_block_size (config_block_size),
    .error_event       (error_event)
  );

  assign error_event = {pivot_error, mf_framing_error, gram_framing_error};

  // input unit
  logic         input_gram_ready;
  logic         input_mf_ready;
  logic         bus_valid;
  logic         bus_gram;
  logic [7:0]   bus_address;
  logic [127:0] bus_data;
  logic [3:0]   bus_write;
  logic [3:0]   bus_vector_end;
  logic [4:0]   layers [4];
  logic [7:0]   block_size [4];
  logic         gram_block_done;
  logic [2:0]   cholesky_count;
  logic         cholesky_busy;
  logic         block_freed_east;
  logic         vector_freed_east;
  logic         info_valid;
  logic [4:0]   info_layers;
  logic [7:0]   info_block_size;
  logic [7:0]   info_exponent;

  input_unit u_input_unit (
    .clk                (clk),
    .reset              (core_reset),
    .config_valid       (config_valid),
    .config_layers      (config_layers),
    .config_block_size  (config_block_size),
    .gram_valid         (gram_valid),
    .gram_ready         (input_gram_ready),
    .gram_data          (gram_data),
    .gram_exponent      (gram_exponent),
    .gram_last          (gram_last),
    .mf_valid           (mf_valid),
    .mf_ready           (input_mf_ready),
    .mf_data            (mf_data),
    .mf_exponent        (mf_exponent),
    .mf_last            (mf_last),
    .bus_valid          (bus_valid),
    .bus_gram           (bus_gram),
    .bus_address        (bus_address),
    .bus_data           (bus_data),
    .bus_write          (bus_write),
    .bus_vector_end     (bus_vector_end),
    .layers             (layers),
    .block_size         (block_size),
    .gram_block_done    (gram_block_done),
    .cholesky_count     (cholesky_count),
    .cholesky_busy      (cholesky_busy),
    .block_freed        (block_freed_east),
    .vector_freed       (vector_freed_east),
    .info_valid         (info_valid),
    .info_layers        (info_layers),
    .info_block_size    (info_block_size),
    .info_exponent      (info_exponent),
    .gram_framing_error (gram_framing_error),
    .mf_framing_error   (mf_framing_error)
  );

  // the readies fall in the cycle rst_n falls, ahead of the synchronized reset
  assign gram_ready = rst_n & input_gram_ready;
  assign mf_ready = rst_n & input_mf_ready;

  // sequencer and pivot path at the head
  logic        command_valid;
  logic [2:0]  command_type;
  logic [1:0]  command_descriptor;
  logic [43:0] command_payload;
  logic        command_taken;
  logic        reciprocal_sent;
  logic [3:0]  reciprocal_index;
  logic        forward_command_done;
  logic        back_command_done;
  logic        head_request_valid;
  logic [58:0] head_request_data;
  logic        head_broadcast_valid;
  logic [2:0]  head_broadcast_type;
  logic [1:0]  head_broadcast_descriptor;
  logic [43:0] head_broadcast_payload;

  sequencer #(
    .NODE_COUNT (NODE_COUNT)
  ) u_sequencer (
    .clk                  (clk),
    .reset                (core_reset),
    .layers               (layers),
    .block_size           (block_size),
    .gram_block_done      (gram_block_done),
    .block_freed          (block_freed_east),
    .reciprocal_sent      (reciprocal_sent),
    .reciprocal_index     (reciprocal_index),
    .forward_command_done (forward_command_done),
    .back_command_done    (back_command_done),
    .command_valid        (command_valid),
    .command_type         (command_type),
    .command_descriptor   (command_descriptor),
    .command_payload      (command_payload),
    .command_taken        (command_taken),
    .cholesky_count       (cholesky_count),
    .cholesky_busy        (cholesky_busy)
  );

  pivot_unit u_pivot_unit (
    .clk                  (clk),
    .reset                (core_reset),
    .request_valid        (head_request_valid),
    .request_data         (head_request_data),
    .command_valid        (command_valid),
    .command_type         (command_type),
    .command_descriptor   (command_descriptor),
    .command_payload      (command_payload),
    .command_taken        (command_taken),
    .broadcast_valid      (head_broadcast_valid),
    .broadcast_type       (head_broadcast_type),
    .broadcast_descriptor (head_broadcast_descriptor),
    .broadcast_payload    (head_broadcast_payload),
    .reciprocal_sent      (reciprocal_sent),
    .reciprocal_index     (reciprocal_index),
    .pivot_error          (pivot_error)
  );

  // per-node nets
  logic        node_broadcast_valid [NODE_COUNT];
  logic [48:0] node_broadcast [NODE_COUNT];
  logic        request_in_valid [NODE_COUNT];
  logic [58:0] request_in_data [NODE_COUNT];
  logic        request_out_valid [NODE_COUNT];
  logic [58:0] request_out_data [NODE_COUNT];
  logic        lane_valid [NODE_COUNT];
  logic [8:0]  lane_common [NODE_COUNT];
  logic [33:0] lane_entry [NODE_COUNT];
  logic        forward_valid [NODE_COUNT];
  logic        forward_own [NODE_COUNT];
  logic [65:0] forward_item [NODE_COUNT];
  logic        forward_own_return [NODE_COUNT];
  logic        forward_mac_return [NODE_COUNT];
  logic        back_own_return [NODE_COUNT];
  logic        back_mac_return [NODE_COUNT];
  logic        back_valid [NODE_COUNT];
  logic        back_own [NODE_COUNT];
  logic [65:0] back_item [NODE_COUNT];
  logic        fold_east_in_valid [NODE_COUNT];
  logic [56:0] fold_east_in_data [NODE_COUNT];
  logic        fold_east_out_valid [NODE_COUNT];
  logic [56:0] fold_east_out_data [NODE_COUNT];
  logic        fold_west_in_valid [NODE_COUNT];
  logic [56:0] fold_west_in_data [NODE_COUNT];
  logic        fold_west_out_valid [NODE_COUNT];
  logic [56:0] fold_west_out_data [NODE_COUNT];
  logic        gather_valid [NODE_COUNT];
  logic [31:0] gather_data [NODE_COUNT];
  logic        gather_credit [NODE_COUNT];
  logic        node_forward_done [NODE_COUNT];
  logic        node_back_done [NODE_COUNT];
  logic        pivot_accumulated [NODE_COUNT];
  logic [5:0]  pivot_accumulated_id [NODE_COUNT];
  logic        pivot_known [NODE_COUNT];
  logic [5:0]  pivot_id [NODE_COUNT];

  // pivot broadcast
  logic        broadcast_far_valid;
  logic [48:0] broadcast_far;

  bus_station #(
    .WIDTH (49)
  ) u_broadcast_station (
    .clk       (clk),
    .reset     (core_reset),
    .valid_in  (head_broadcast_valid),
    .data_in   ({head_broadcast_type, head_broadcast_descriptor, head_broadcast_payload}),
    .valid_out (broadcast_far_valid),
    .data_out  (broadcast_far)
  );

  for (genvar index = 0; index < NODE_COUNT; index++) begin : g_broadcast
    if (index < MIDDLE) begin : g_near
      assign node_broadcast_valid[index] = head_broadcast_valid;
      assign node_broadcast[index] = {head_broadcast_type, head_broadcast_descriptor, head_broadcast_payload};
    end else begin : g_far
      assign node_broadcast_valid[index] = broadcast_far_valid;
      assign node_broadcast[index] = broadcast_far;
    end
  end

  // pivot request, an or chain toward the head
  logic        request_far_valid;
  logic [58:0] request_far_data;

  bus_station #(
    .WIDTH (59)
  ) u_request_station (
    .clk       (clk),
    .reset     (core_reset),
    .valid_in  (request_out_valid[MIDDLE]),
    .data_in   (request_out_data[MIDDLE]),
    .valid_out (request_far_valid),
    .data_out  (request_far_data)
  );

  for (genvar index = 0; index < NODE_COUNT; index++) begin : g_request
    if (index == NODE_COUNT - 1) begin : g_end
      assign request_in_valid[index] = 1'b0;
      assign request_in_data[index] = '0;
    end else if (index == MIDDLE - 1) begin : g_station
      assign request_in_valid[index] = request_far_valid;
      assign request_in_data[index] = request_far_data;
    end else begin : g_next
      assign request_in_valid[index] = request_out_valid[index + 1];
      assign request_in_data[index] = request_out_data[index + 1];
    end
  end

  assign head_request_valid = request_out_valid[0];
  assign head_request_data = request_out_data[0];

  // node input bus
  logic                            station_valid [NODE_COUNT];
  logic [9+34*(NODE_COUNT-1)-1:0]  station_bus [NODE_COUNT];

  assign station_valid[0] = bus_valid;

  for (genvar lane = 0; lane < NODE_COUNT; lane++) begin : g_input_lane
    if (lane < NODE_COUNT - 1) begin : g_carried
      assign station_bus[0][9+34*lane +: 34] = {bus_vector_end[lane + 1], bus_write[lane + 1], bus_data[32*(lane+1) +: 32]};
    end
  end

  assign station_bus[0][8:0] = {bus_gram, bus_address};
  assign lane_valid[0] = bus_valid;
  assign lane_common[0] = {bus_gram, bus_address};
  assign lane_entry[0] = {bus_vector_end[0], bus_write[0], bus_data[31:0]};

  for (genvar boundary = 0; boundary < NODE_COUNT - 1; boundary++) begin : g_input_station
    localparam int LANES = NODE_COUNT - 1 - boundary;
    logic [9+34*LANES-1:0] station_out;

    bus_station #(
      .WIDTH (9 + 34 * LANES)
    ) u_station (
      .clk       (clk),
      .reset     (core_reset),
      .valid_in  (station_valid[boundary]),
      .data_in   (station_bus[boundary][9+34*LANES-1:0]),
      .valid_out (station_valid[boundary + 1]),
      .data_out  (station_out)
    );

    // the station drops the lane of the node it feeds
    if (LANES > 1) begin : g_onward
      assign station_bus[boundary + 1][9+34*(LANES-1)-1:0] = {station_out[9+34 +: 34*(LANES-1)], station_out[8:0]};
    end

    assign lane_valid[boundary + 1] = station_valid[boundary + 1];
    assign lane_common[boundary + 1] = station_out[8:0];
    assign lane_entry[boundary + 1] = station_out[9 +: 34];
  end

  // return path
  logic        fold_east_far_valid;
  logic [56:0] fold_east_far_data;
  logic        fold_west_far_valid;
  logic [56:0] fold_west_far_data;

  bus_station #(
    .WIDTH (57)
  ) u_fold_east_station (
    .clk       (clk),
    .reset     (core_reset),
    .valid_in  (fold_east_out_valid[MIDDLE]),
    .data_in   (fold_east_out_data[MIDDLE]),
    .valid_out (fold_east_far_valid),
    .data_out  (fold_east_far_data)
  );

  bus_station #(
    .WIDTH (57)
  ) u_fold_west_station (
    .clk       (clk),
    .reset     (core_reset),
    .valid_in  (fold_west_out_valid[MIDDLE - 1]),
    .data_in   (fold_west_out_data[MIDDLE - 1]),
    .valid_out (fold_west_far_valid),
    .data_out  (fold_west_far_data)
  );

  for (genvar index = 0; index < NODE_COUNT; index++) begin : g_return
    if (index == NODE_COUNT - 1) begin : g_east_end
      assign fold_east_in_valid[index] = 1'b0;
      assign fold_east_in_data[index] = '0;
    end else if (index == MIDDLE - 1) begin : g_east_station
      assign fold_east_in_valid[index] = fold_east_far_valid;
      assign fold_east_in_data[index] = fold_east_far_data;
    end else begin : g_east_next
      assign fold_east_in_valid[index] = fold_east_out_valid[index + 1];
      assign fold_east_in_data[index] = fold_east_out_data[index + 1];
    end
    if (index == 0) begin : g_west_end
      assign fold_west_in_valid[index] = 1'b0;
      assign fold_west_in_data[index] = '0;
    end else if (index == MIDDLE) begin : g_west_station
      assign fold_west_in_valid[index] = fold_west_far_valid;
      assign fold_west_in_data[index] = fold_west_far_data;
    end else begin : g_west_next
      assign fold_west_in_valid[index] = fold_west_out_valid[index - 1];
      assign fold_west_in_data[index] = fold_west_out_data[index - 1];
    end
  end

  // nodes
  for (genvar index = 0; index < NODE_COUNT; index++) begin : g_node
    logic        forward_in_valid;
    logic        forward_in_own;
    logic [65:0] forward_in_item;
    logic        forward_credit_own;
    logic        forward_credit_mac;
    logic        back_in_valid;
    logic        back_in_own;
    logic [65:0] back_in_item;
    logic        back_credit_own;
    logic        back_credit_mac;

    if (index == 0) begin : g_head_side
      assign forward_in_valid = 1'b0;
      assign forward_in_own = 1'b0;
      assign forward_in_item = '0;
      assign back_credit_own = 1'b0;
      assign back_credit_mac = 1'b0;
    end else begin : g_head_link
      assign forward_in_valid = forward_valid[index - 1];
      assign forward_in_own = forward_own[index - 1];
      assign forward_in_item = forward_item[index - 1];
      assign back_credit_own = back_own_return[index - 1];
      assign back_credit_mac = back_mac_return[index - 1];
    end

    if (index == NODE_COUNT - 1) begin : g_tail_side
      assign back_in_valid = 1'b0;
      assign back_in_own = 1'b0;
      assign back_in_item = '0;
      assign forward_credit_own = 1'b0;
      assign forward_credit_mac = 1'b0;
    end else begin : g_tail_link
      assign back_in_valid = back_valid[index + 1];
      assign back_in_own = back_own[index + 1];
      assign back_in_item = back_item[index + 1];
      assign forward_credit_own = forward_own_return[index + 1];
      assign forward_credit_mac = forward_mac_return[index + 1];
    end

    node #(
      .NODE_COUNT (NODE_COUNT),
      .NODE_INDEX (index)
    ) u_node (
      .clk                    (clk),
      .reset                  (core_reset),
      .scan_enable            (scan_en),
      .broadcast_valid        (node_broadcast_valid[index]),
      .broadcast_type         (node_broadcast[index][48:46]),
      .broadcast_descriptor   (node_broadcast[index][45:44]),
      .broadcast_payload      (node_broadcast[index][43:0]),
      .request_in_valid       (request_in_valid[index]),
      .request_in_data        (request_in_data[index]),
      .request_out_valid      (request_out_valid[index]),
      .request_out_data       (request_out_data[index]),
      .input_valid            (lane_valid[index]),
      .input_gram             (lane_common[index][8]),
      .input_write            (lane_entry[index][32]),
      .input_vector_end       (lane_entry[index][33]),
      .input_address          (lane_common[index][7:0]),
      .input_data             (lane_entry[index][31:0]),
      .forward_in_valid       (forward_in_valid),
      .forward_in_own         (forward_in_own),
      .forward_in_item        (forward_in_item),
      .forward_in_own_credit  (forward_own_return[index]),
      .forward_in_mac_credit  (forward_mac_return[index]),
      .forward_out_valid      (forward_valid[index]),
      .forward_out_own        (forward_own[index]),
      .forward_out_item       (forward_item[index]),
      .forward_out_own_credit (forward_credit_own),
      .forward_out_mac_credit (forward_credit_mac),
      .back_in_valid          (back_in_valid),
      .back_in_own            (back_in_own),
      .back_in_item           (back_in_item),
      .back_in_own_credit     (back_own_return[index]),
      .back_in_mac_credit     (back_mac_return[index]),
      .back_out_valid         (back_valid[index]),
      .back_out_own           (back_own[index]),
      .back_out_item          (back_item[index]),
      .back_out_own_credit    (back_credit_own),
      .back_out_mac_credit    (back_credit_mac),
      .fold_east_in_valid     (fold_east_in_valid[index]),
      .fold_east_in_data      (fold_east_in_data[index]),
      .fold_east_out_valid    (fold_east_out_valid[index]),
      .fold_east_out_data     (fold_east_out_data[index]),
      .fold_west_in_valid     (fold_west_in_valid[index]),
      .fold_west_in_data      (fold_west_in_data[index]),
      .fold_west_out_valid    (fold_west_out_valid[index]),
      .fold_west_out_data     (fold_west_out_data[index]),
      .gather_valid           (gather_valid[index]),
      .gather_data            (gather_data[index]),
      .gather_credit          (gather_credit[index]),
      .forward_command_done   (node_forward_done[index]),
      .back_command_done      (node_back_done[index]),
      .pivot_accumulated      (pivot_accumulated[index]),
      .pivot_accumulated_id   (pivot_accumulated_id[index]),
      .pivot_known            (pivot_known[index]),
      .pivot_id               (pivot_id[index])
    );
  end

  // round command credits back to the head
  flag_station #(
    .WIDTH (1)
  ) u_command_station (
    .clk       (clk),
    .reset     (core_reset),
    .flags_in  (node_back_done[NODE_COUNT - 1]),
    .flags_out (back_command_done)
  );

  assign forward_command_done = node_forward_done[0];

  // estimate gather
  logic [3:0]   output_lane_valid;
  logic [127:0] output_lane_data;
  logic [3:0]   output_lane_credit;
  logic         gather_hop_valid [NODE_COUNT][NODE_COUNT];
  logic [31:0]  gather_hop_data [NODE_COUNT][NODE_COUNT];
  logic         credit_hop [NODE_COUNT][NODE_COUNT];

  for (genvar lane = 0; lane < NODE_COUNT; lane++) begin : g_gather_lane
    assign gather_hop_valid[lane][lane] = gather_valid[lane];
    assign gather_hop_data[lane][lane] = gather_data[lane];

    for (genvar boundary = lane; boundary < NODE_COUNT - 1; boundary++) begin : g_hop
      bus_station #(
        .WIDTH (32)
      ) u_data (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  (gather_hop_valid[lane][boundary]),
        .data_in   (gather_hop_data[lane][boundary]),
        .valid_out (gather_hop_valid[lane][boundary + 1]),
        .data_out  (gather_hop_data[lane][boundary + 1])
      );

      // the credit crosses the same boundary the other way
      flag_station #(
        .WIDTH (1)
      ) u_credit (
        .clk       (clk),
        .reset     (core_reset),
        .flags_in  (credit_hop[lane][boundary + 1]),
        .flags_out (credit_hop[lane][boundary])
      );
    end

    assign output_lane_valid[lane] = gather_hop_valid[lane][NODE_COUNT - 1];
    assign output_lane_data[32*lane +: 32] = gather_hop_data[lane][NODE_COUNT - 1];
    assign credit_hop[lane][NODE_COUNT - 1] = output_lane_credit[lane];
    assign gather_credit[lane] = credit_hop[lane][lane];
  end

  // block information and freed slots
  logic        info_far_valid;
  logic [20:0] info_far;
  logic [1:0]  freed_far;

  bus_station #(
    .WIDTH (21)
  ) u_info_station (
    .clk       (clk),
    .reset     (core_reset),
    .valid_in  (info_valid),
    .data_in   ({info_layers, info_block_size, info_exponent}),
    .valid_out (info_far_valid),
    .data_out  (info_far)
  );

  logic output_valid;
  logic vector_freed_west;
  logic block_freed_west;

  output_unit u_output_unit (
    .clk               (clk),
    .reset             (core_reset),
    .lane_valid        (output_lane_valid),
    .lane_data         (output_lane_data),
    .lane_credit       (output_lane_credit),
    .info_valid        (info_far_valid),
    .info_layers       (info_far[20:16]),
    .info_block_size   (info_far[15:8]),
    .info_exponent     (info_far[7:0]),
    .estimate_valid    (output_valid),
    .estimate_ready    (estimate_ready),
    .estimate_data     (estimate_data),
    .estimate_exponent (estimate_exponent),
    .estimate_last     (estimate_last),
    .vector_freed      (vector_freed_west),
    .block_freed       (block_freed_west)
  );

  assign estimate_valid = rst_n & output_valid;

  flag_station #(
    .WIDTH (2)
  ) u_freed_station (
    .clk       (clk),
    .reset     (core_reset),
    .flags_in  ({block_freed_west, vector_freed_west}),
    .flags_out (freed_far)
  );

  assign block_freed_east = freed_far[1];
  assign vector_freed_east = freed_far[0];

  // pivot loop: twelve cycles after the last accumulation of a(j,j), every node holds r(j)
  logic       accumulated;
  logic [5:0] accumulated_id;

  always_comb begin
    accumulated = 1'b0;
    accumulated_id = '0;
    for (int index = 0; index < NODE_COUNT; index++) begin
      if (pivot_accumulated[index]) begin
        accumulated = 1'b1;
        accumulated_id = pivot_accumulated_id[index];
      end
    end
  end

  // A core reset at any of the last twelve edges drops the pivot, so it drops the check as well. The sampled
  // history runs on through the reset, and disable iff alone would still see accumulations from before a
  // reset shorter than twelve cycles.
  let recent_core_reset = $past(core_reset, 1) || $past(core_reset, 2) || $past(core_reset, 3) || $past(core_reset, 4)
                          || $past(core_reset, 5) || $past(core_reset, 6) || $past(core_reset, 7)
                          || $past(core_reset, 8) || $past(core_reset, 9) || $past(core_reset, 10)
                          || $past(core_reset, 11) || $past(core_reset, 12);

  for (genvar index = 0; index < NODE_COUNT; index++) begin : g_pivot_loop
    assert property (@(posedge clk) disable iff (core_reset)
                     $past(accumulated, 12) && !recent_core_reset
                     |-> pivot_known[index] && (pivot_id[index] == $past(accumulated_id, 12)))
      else $error("r(j) reached node %0d more than 12 cycles after the last accumulation of a(j,j)", index);
  end

endmodule
