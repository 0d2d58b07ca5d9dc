module register_file (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [4:0]  staged_layers,
  output logic [7:0]  staged_block_size,
  output logic        commit,
  input  logic        commit_pending,
  input  logic        core_in_reset,
  input  logic        acknowledged,
  input  logic [4:0]  sent_layers,
  input  logic [7:0]  sent_block_size,
  input  logic [2:0]  error_record
);

  localparam logic [2:0] LAYERS = 3'd0;
  localparam logic [2:0] BLOCK_SIZE = 3'd1;
  localparam logic [2:0] COMMIT = 3'd2;
  localparam logic [2:0] STATUS = 3'd3;
  localparam logic [2:0] ERRORS = 3'd4;
  localparam logic [2:0] ACTIVE = 3'd5;
  localparam logic [2:0] ID = 3'd6;
  localparam logic [2:0] REVISION = 3'd7;
  localparam logic [31:0] ID_VALUE = 32'h52444554;
  localparam logic [31:0] REVISION_VALUE = 32'h00000102;

  logic       address_phase;
  logic [2:0] address_index;
  logic       address_mapped;
  logic       address_read_only;
  logic       address_error;
  logic       data_phase;
  logic       data_write;
  logic [2:0] data_index;
  logic       data_address_error;
  logic       value_error;
  logic       error_first_cycle;
  logic       error_second_cycle;
  logic       write_enable;
  logic [2:0] errors;
  logic [4:0] active_layers;
  logic [7:0] active_block_size;

  // address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_index = ahb_haddr[4:2];
  assign address_mapped = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[1:0] == 2'b00);
  assign address_read_only = (address_index == STATUS) | (address_index == ACTIVE) | (address_index == ID)
                             | (address_index == REVISION);
  assign address_error = (ahb_hsize != 3'b010) | !address_mapped | (ahb_hwrite & address_read_only);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= LAYERS;
      data_address_error <= 1'b0;
    end else begin
      data_phase <= address_phase;
      if (address_phase) begin
        data_write <= ahb_hwrite;
        data_index <= address_index;
        data_address_error <= address_error;
      end
    end
  end

  // data phase checks on the write value
  always_comb begin
    case (data_index)
      LAYERS: value_error = (ahb_hwdata == 32'd0) | (ahb_hwdata > 32'd16);
      BLOCK_SIZE: value_error = (ahb_hwdata == 32'd0) | (ahb_hwdata > 32'd144);
      COMMIT: value_error = ahb_hwdata[0] & commit_pending;
      default: value_error = 1'b0;
    endcase
  end

  // response
  // ahb_hresp and ahb_hreadyout follow ahb_hwdata within the cycle, because a value check answers in its own data
  // phase and OKAY has no wait state
  assign error_first_cycle = hresetn & data_phase & (data_address_error | (data_write & value_error));
  assign ahb_hreadyout = !error_first_cycle;
  assign ahb_hresp = hresetn & (error_first_cycle | error_second_cycle);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second_cycle <= 1'b0;
    end else begin
      error_second_cycle <= error_first_cycle;
    end
  end

  // registers
  assign write_enable = data_phase & data_write & !error_first_cycle;
  assign commit = write_enable & (data_index == COMMIT) & ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      staged_layers <= 5'd16;
      staged_block_size <= 8'd144;
      errors <= 3'b000;
      active_layers <= 5'd16;
      active_block_size <= 8'd144;
    end else begin
      if (write_enable & (data_index == LAYERS)) begin
        staged_layers <= ahb_hwdata[4:0];
      end
      if (write_enable & (data_index == BLOCK_SIZE)) begin
        staged_block_size <= ahb_hwdata[7:0];
      end
      if (write_enable & (data_index == ERRORS)) begin
        errors <= (errors & ~ahb_hwdata[2:0]) | error_record;
      end else begin
        errors <= errors | error_record;
      end
      if (acknowledged) begin
        active_layers <= sent_layers;
        active_block_size <= sent_block_size;
      end
    end
  end

  // read data
  always_comb begin
    case (data_index)
      LAYERS: ahb_hrdata = {27'd0, staged_layers};
      BLOCK_SIZE: ahb_hrdata = {24'd0, staged_block_size};
      STATUS: ahb_hrdata = {30'd0, commit_pending, core_in_reset};
      ERRORS: ahb_hrdata = {29'd0, errors};
      ACTIVE: ahb_hrdata = {16'd0, active_block_size, 3'd0, active_layers};
      ID: ahb_hrdata = ID_VALUE;
      REVISION: ahb_hrdata = REVISION_VALUE;
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
