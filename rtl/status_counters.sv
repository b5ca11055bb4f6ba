module status_counters #(
  parameter int CONTEXTS = 10
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [CONTEXTS-1:0]    packet_event,
  input  logic [CONTEXTS-1:0]    jc_error_event,
  input  logic [CONTEXTS-1:0]    hec_error_event,
  input  logic [CONTEXTS-1:0]    hec_error_double,
  input  logic [CONTEXTS-1:0]    drop_event,
  input  logic                   lane_loss_event,
  input  logic                   frame_event,
  input  logic                   omfi_error_event,
  input  logic                   deskew_error_event,
  output logic [CONTEXTS*32-1:0] packet_count,
  output logic [CONTEXTS*32-1:0] jc_error_count,
  output logic [CONTEXTS*32-1:0] hec_error_count,
  output logic [CONTEXTS*32-1:0] drop_count,
  output logic [31:0]            lane_loss_count,
  output logic [31:0]            frame_count,
  output logic [31:0]            omfi_error_count,
  output logic [31:0]            deskew_error_count
);

  localparam int COUNTERS = 4 * CONTEXTS + 4;

  logic [COUNTERS-1:0]    events;
  logic [COUNTERS-1:0]    doubles;
  logic [COUNTERS*32-1:0] counts;

  // counter order: per-context groups, then the global counters
  assign events = {deskew_error_event, omfi_error_event, frame_event, lane_loss_event,
                   drop_event, hec_error_event, jc_error_event, packet_event};

  // two failed core headers can fall in one word of a context
  assign doubles = COUNTERS'(hec_error_double) << (2 * CONTEXTS);

  assign packet_count       = counts[0*CONTEXTS*32 +: CONTEXTS*32];
  assign jc_error_count     = counts[1*CONTEXTS*32 +: CONTEXTS*32];
  assign hec_error_count    = counts[2*CONTEXTS*32 +: CONTEXTS*32];
  assign drop_count         = counts[3*CONTEXTS*32 +: CONTEXTS*32];
  assign lane_loss_count    = counts[(4*CONTEXTS+0)*32 +: 32];
  assign frame_count        = counts[(4*CONTEXTS+1)*32 +: 32];
  assign omfi_error_count   = counts[(4*CONTEXTS+2)*32 +: 32];
  assign deskew_error_count = counts[(4*CONTEXTS+3)*32 +: 32];

  // one gated counter per event
  // the gate opens on reset too, so a reset clears counters with no traffic
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (events[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + (doubles[i] ? 32'd2 : 32'd1);
      end
    end

    assign counts[i*32 +: 32] = count;
  end

endmodule
