module control_plane (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        core_reset,
  output logic        config_valid,
  output logic [4:0]  config_layers,
  output logic [7:0]  config_block_size,
  input  logic [2:0]  error_event
);

  logic       core_in_reset;
  logic [4:0] staged_layers;
  logic [7:0] staged_block_size;
  logic       commit;
  logic       commit_pending;
  logic       acknowledged;
  logic [4:0] sent_layers;
  logic [7:0] sent_block_size;
  logic [2:0] error_record;

  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // ahb_hburst and ahb_hprot are not decoded, every transfer is handled as a single access
  register_file u_register_file (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .staged_layers     (staged_layers),
    .staged_block_size (staged_block_size),
    .commit            (commit),
    .commit_pending    (commit_pending),
    .core_in_reset     (core_in_reset),
    .acknowledged      (acknowledged),
    .sent_layers       (sent_layers),
    .sent_block_size   (sent_block_size),
    .error_record      (error_record)
  );

  config_crossing u_config_crossing (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .staged_layers     (staged_layers),
    .staged_block_size (staged_block_size),
    .commit            (commit),
    .core_in_reset     (core_in_reset),
    .commit_pending    (commit_pending),
    .acknowledged      (acknowledged),
    .sent_layers       (sent_layers),
    .sent_block_size   (sent_block_size),
    .clk               (clk),
    .core_reset        (core_reset),
    .config_valid      (config_valid),
    .config_layers     (config_layers),
    .config_block_size (config_block_size)
  );

  error_crossing #(
    .WIDTH (3)
  ) u_error_crossing (
    .clk          (clk),
    .core_reset   (core_reset),
    .error_event  (error_event),
    .hclk         (hclk),
    .error_record (error_record)
  );

endmodule
