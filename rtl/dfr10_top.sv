module dfr10_top #(
  parameter int SCAN_CHAINS = 45
) (
  // clocks and resets (south)
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // lanes from the gearbox (west)
  input  logic [159:0]  lane_data,
  input  logic [3:0]    lane_valid,

  // to and from the FEC decoder (north)
  output logic [127:0]  fec_tx_data,
  output logic          fec_tx_valid,
  output logic          fec_tx_sof,
  input  logic [127:0]  fec_rx_data,
  input  logic          fec_rx_valid,
  input  logic          fec_rx_sof,

  // egress (east)
  output logic [127:0]  egress_data,
  output logic          egress_valid,
  input  logic          egress_ready,
  output logic [4:0]    egress_context,
  output logic          egress_sop,
  output logic [3:0]    egress_first,
  output logic          egress_eop,
  output logic [3:0]    egress_last,
  output logic          egress_error,
  output logic          egress_cbr,

  // apb (south)
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan (south), stitched after placement
  input  logic          scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ten contexts serve a 10x10G muxponder, ten ODU2 over all 80 slots
  localparam int CONTEXTS = 10;

  dfr_top #(
    .CONTEXTS    (CONTEXTS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_dfr (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .fec_tx_data    (fec_tx_data),
    .fec_tx_valid   (fec_tx_valid),
    .fec_tx_sof     (fec_tx_sof),
    .fec_rx_data    (fec_rx_data),
    .fec_rx_valid   (fec_rx_valid),
    .fec_rx_sof     (fec_rx_sof),
    .egress_data    (egress_data),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_context (egress_context),
    .egress_sop     (egress_sop),
    .egress_first   (egress_first),
    .egress_eop     (egress_eop),
    .egress_last    (egress_last),
    .egress_error   (egress_error),
    .egress_cbr     (egress_cbr),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
