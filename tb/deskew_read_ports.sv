module deskew_read_ports (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [19:0]  lane_in_frame,
  input  logic [159:0] lane_marker,
  input  logic [1:0]   written_valid,
  input  logic [9:0]   written_position,
  input  logic [13:0]  written_lap,
  input  logic [7:0]   written_slot,
  input  logic [255:0] read_data,
  output logic [1:0]   read_enable,
  output logic [6:0]   read_address,
  output logic [127:0] deskewed_data,
  output logic         deskewed_valid,
  output logic         deskewed_sof,
  output logic         lanes_aligned,
  output logic         lane_loss_event,
  output logic         deskew_error_event
);

  // The deskew buffer's macros take read_address only in a cycle with a
  // read_enable bit high, so the address is shown only then. read_data is a
  // free input, which stands for any contents of the buffer.
  logic [6:0] address;

  deskew_read u_deskew_read (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .lane_in_frame      (lane_in_frame),
    .lane_marker        (lane_marker),
    .written_valid      (written_valid),
    .written_position   (written_position),
    .written_lap        (written_lap),
    .written_slot       (written_slot),
    .read_enable        (read_enable),
    .read_address       (address),
    .read_data          (read_data),
    .deskewed_data      (deskewed_data),
    .deskewed_valid     (deskewed_valid),
    .deskewed_sof       (deskewed_sof),
    .lanes_aligned      (lanes_aligned),
    .lane_loss_event    (lane_loss_event),
    .deskew_error_event (deskew_error_event)
  );

  assign read_address = |read_enable ? address : '0;

endmodule
