module pivot_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_valid,
  input  logic [58:0] request_data,
  input  logic        command_valid,
  input  logic [2:0]  command_type,
  input  logic [1:0]  command_descriptor,
  input  logic [43:0] command_payload,
  output logic        command_taken,
  output logic        broadcast_valid,
  output logic [2:0]  broadcast_type,
  output logic [1:0]  broadcast_descriptor,
  output logic [43:0] broadcast_payload,
  output logic        reciprocal_sent,
  output logic [3:0]  reciprocal_index,
  output logic        pivot_error
);

  localparam logic [2:0] BROADCAST_RECIPROCAL = 3'd2;
  localparam logic [2:0] BROADCAST_ENTRY = 3'd3;

  logic        request_valid_q;
  logic [58:0] request_data_q;
  logic        pivot_valid;
  logic        entry_valid;
  logic [5:0]  pivot_id;
  logic        root_valid;
  logic [27:0] root;
  logic        root_error;
  logic [4:0]  root_top;
  logic [3:0]  root_exponent;
  logic [15:0] root_mantissa;
  logic [15:0] scale_mantissa [2];
  logic [3:0]  scale_exponent [2];
  logic [15:0] entry_mantissa;
  logic [4:0]  entry_shift;
  logic        scaled_valid;
  logic [35:0] scaled_value;
  logic [9:0]  scaled_id;
  logic        held_valid;
  logic [35:0] held_value;
  logic [9:0]  held_id;
  logic        entry_out_valid;
  logic [35:0] entry_out_value;
  logic [9:0]  entry_out_id;

  // request input register
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
    end
  end

  // the scale of the entry's pivot is picked on the way in, to keep the multiplexer out of the multiplier
  always_ff @(posedge clk) begin
    if (request_valid) begin
      request_data_q <= request_data;
      entry_mantissa <= scale_mantissa[request_data[52]];
      entry_shift <= 5'd20 - 5'(scale_exponent[request_data[52]]);
    end
  end

  assign pivot_valid = request_valid_q & ~request_data_q[58];
  assign entry_valid = request_valid_q & request_data_q[58];

  // only one pivot is in the reciprocal unit at a time, so its index waits beside it
  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      pivot_id <= request_data_q[57:52];
    end
  end

  rsqrt_unit u_rsqrt (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (pivot_valid),
    .pivot       (request_data_q[23:0]),
    .out_valid   (root_valid),
    .reciprocal  (root),
    .pivot_error (root_error)
  );

  assign pivot_error = root_error;

  // r as a mantissa of 16 bits and a shift
  always_comb begin
    root_top = '0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (root[bit_index]) begin
        root_top = 5'(bit_index);
      end
    end
  end

  assign root_exponent = (root_top > 5'd15) ? 4'(root_top - 5'd15) : 4'd0;
  assign root_mantissa = 16'(root >> root_exponent);

  // r(j+1) arrives while column j is still streaming, so the scale is kept per pivot parity
  always_ff @(posedge clk) begin
    if (root_valid) begin
      scale_mantissa[pivot_id[0]] <= root_mantissa;
      scale_exponent[pivot_id[0]] <= root_exponent;
    end
  end


  // column scaling
  reciprocal_multiplier #(
    .OUTPUT_BITS (18),
    .TAG_BITS    (10)
  ) u_scale (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (entry_valid),
    .in_re       (25'(signed'(request_data_q[23:0]))),
    .in_im       (25'(signed'(request_data_q[47:24]))),
    .in_mantissa (entry_mantissa),
    .in_shift    (entry_shift),
    .in_tag      (request_data_q[57:48]),
    .last_valid  (),
    .last_tag    (),
    .out_valid   (scaled_valid),
    .out_value   (scaled_value),
    .out_tag     (scaled_id)
  );

  // an entry that meets a reciprocal waits one cycle, because the reciprocal goes first
  assign entry_out_valid = held_valid | scaled_valid;
  assign entry_out_value = held_valid ? held_value : scaled_value;
  assign entry_out_id = held_valid ? held_id : scaled_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= scaled_valid & (root_valid | held_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      held_value <= scaled_value;
      held_id <= scaled_id;
    end
  end

  // the Cholesky schedule keeps every scaled entry clear of the reciprocals, so the held-entry path stays idle
  assert property (@(posedge clk) disable iff (reset) !held_valid)
    else $error("scaled entry %h held behind the reciprocal of pivot %h on the broadcast", held_id, pivot_id);

  assign command_taken = command_valid & ~root_valid & ~entry_out_valid;

  // broadcast register
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= root_valid | entry_out_valid | command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid) begin
      broadcast_type <= BROADCAST_RECIPROCAL;
      broadcast_descriptor <= pivot_id[5:4];
      broadcast_payload <= {20'd0, root_exponent, root_mantissa, pivot_id[3:0]};
    end else if (entry_out_valid) begin
      broadcast_type <= BROADCAST_ENTRY;
      broadcast_descriptor <= entry_out_id[9:8];
      broadcast_payload <= {entry_out_value, entry_out_id[3:0], entry_out_id[7:4]};
    end else if (command_valid) begin
      broadcast_type <= command_type;
      broadcast_descriptor <= command_descriptor;
      broadcast_payload <= command_payload;
    end
  end

  assign reciprocal_sent = root_valid;
  assign reciprocal_index = pivot_id[3:0];

endmodule
