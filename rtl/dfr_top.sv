module dfr_top #(
  parameter int CONTEXTS = 8,
  parameter int SCAN_CHAINS = 41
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

  logic reset;
  logic apb_reset;

  // reset synchronisers
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // between demapper and control
  logic                    table_write_valid;
  logic [6:0]              table_write_slot;
  logic                    table_write_assigned;
  logic [4:0]              table_write_context;
  logic                    type_write_valid;
  logic [4:0]              type_write_context;
  logic                    type_write_cbr;
  logic                    activate_request;
  logic [79:0]             shadow_assigned;
  logic [80*5-1:0]         shadow_context;
  logic [CONTEXTS-1:0]     shadow_cbr;
  logic                    activation_pending;
  logic                    activation_count;
  logic                    omfi_locked;
  logic                    frame_running;
  logic [CONTEXTS*14-1:0]  cm_value;
  logic [CONTEXTS-1:0]     cm_valid;
  logic [CONTEXTS*9-1:0]   context_fill;
  logic                    frame_event;
  logic                    omfi_error_event;
  logic [CONTEXTS-1:0]     jc_error_event;
  logic [CONTEXTS-1:0]     drop_event;

  // between demapper and egress
  logic [79:0]             active_assigned;
  logic [80*5-1:0]         active_context;
  logic [CONTEXTS-1:0]     active_cbr;
  logic [CONTEXTS-1:0]     commit;
  logic [CONTEXTS-1:0]     flush;
  logic                    eb_read_enable;
  logic [8:0]              eb_read_address;
  logic [127:0]            eb_read_data;
  logic [CONTEXTS-1:0]     read_release;

  // between egress and control
  logic [CONTEXTS-1:0]     lo_in_frame;
  logic [CONTEXTS-1:0]     gfp_in_sync;
  logic [CONTEXTS-1:0]     packet_event;
  logic [CONTEXTS-1:0]     hec_error_event;
  logic [CONTEXTS-1:0]     hec_error_double;

  // ingress: lanes in, aligned and descrambled OTU4 words out
  // expects in dfr_top: clk, reset (core reset_sync output), scan_en,
  // lane_data[159:0], lane_valid[3:0]; drives aligned_data[127:0],
  // aligned_valid, aligned_sof, lane_in_frame[19:0], lanes_aligned,
  // lane_loss_event, deskew_error_event (declared below)
  logic [127:0]  aligned_data;
  logic          aligned_valid;
  logic          aligned_sof;
  logic [19:0]   lane_in_frame;
  logic          lanes_aligned;
  logic          lane_loss_event;
  logic          deskew_error_event;

  logic [159:0]  stream_data;
  logic [19:0]   stream_valid;
  logic [159:0]  lane_marker;
  logic [19:0]   group_pending;
  logic [2559:0] group_data;
  logic [139:0]  group_lap;
  logic [79:0]   group_slot;
  logic [19:0]   group_taken;
  logic [1:0]    bank_write_enable;
  logic [13:0]   bank_write_address;
  logic [255:0]  bank_write_data;
  logic [1:0]    written_valid;
  logic [9:0]    written_position;
  logic [13:0]   written_lap;
  logic [7:0]    written_slot;
  logic [1:0]    bank_read_enable;
  logic [6:0]    bank_read_address;
  logic [255:0]  bank_read_data;
  logic [127:0]  deskewed_data;
  logic          deskewed_valid;
  logic          deskewed_sof;

  lane_input u_lane_input (
    .clk          (clk),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .stream_data  (stream_data),
    .stream_valid (stream_valid)
  );

  // instance path g_lane_framer[p].u_lane_framer, p = receive position
  for (genvar p = 0; p < 20; p++) begin : g_lane_framer
    lane_framer u_lane_framer (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .stream_data   (stream_data[p * 8 +: 8]),
      .stream_valid  (stream_valid[p]),
      .in_frame      (lane_in_frame[p]),
      .lane_marker   (lane_marker[p * 8 +: 8]),
      .group_pending (group_pending[p]),
      .group_data    (group_data[p * 128 +: 128]),
      .group_lap     (group_lap[p * 7 +: 7]),
      .group_slot    (group_slot[p * 4 +: 4]),
      .group_taken   (group_taken[p])
    );
  end

  deskew_write u_deskew_write (
    .clk                (clk),
    .reset              (reset),
    .group_pending      (group_pending),
    .group_data         (group_data),
    .group_lap          (group_lap),
    .group_slot         (group_slot),
    .group_taken        (group_taken),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .written_valid      (written_valid),
    .written_position   (written_position),
    .written_lap        (written_lap),
    .written_slot       (written_slot)
  );

  deskew_buffer u_deskew_buffer (
    .clk           (clk),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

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
    .read_enable        (bank_read_enable),
    .read_address       (bank_read_address),
    .read_data          (bank_read_data),
    .deskewed_data      (deskewed_data),
    .deskewed_valid     (deskewed_valid),
    .deskewed_sof       (deskewed_sof),
    .lanes_aligned      (lanes_aligned),
    .lane_loss_event    (lane_loss_event),
    .deskew_error_event (deskew_error_event)
  );

  otu4_descrambler u_otu4_descrambler (
    .clk            (clk),
    .reset          (reset),
    .deskewed_data  (deskewed_data),
    .deskewed_valid (deskewed_valid),
    .deskewed_sof   (deskewed_sof),
    .aligned_data   (aligned_data),
    .aligned_valid  (aligned_valid),
    .aligned_sof    (aligned_sof)
  );

  // demapper: declarations
  logic [127:0]            rx_data;
  logic                    rx_valid;
  logic                    rx_sof;
  logic [15:0]             word_bytes;
  logic [9:0]              word_phase;
  logic                    multiframe_start;
  logic [127:0]            stage_data;
  logic                    stage_valid;
  logic                    stage_straddle;
  logic                    stage_round_end;
  logic                    stage_multiframe_start;
  logic                    stage_frame_start;
  logic                    stage_frame_restart;
  logic                    stage_omfi_step;
  logic [6:0]              following_omfi;
  logic                    following_omfi_ready;
  logic                    jc_valid;
  logic [23:0]             jc_bytes;
  logic [6:0]              jc_omfi;
  logic [15:0]             label_valid;
  logic [16*5-1:0]         label_context;
  logic [CONTEXTS-1:0]     activation_flush;
  logic [127:0]            mask_data;
  logic [CONTEXTS*16-1:0]  context_mask;
  logic                    append_valid;
  logic [CONTEXTS*128-1:0] packed_data;
  logic [CONTEXTS*5-1:0]   packed_count;
  logic [CONTEXTS*128-1:0] accumulated_data;
  logic [CONTEXTS*2-1:0]   words_waiting;
  logic [CONTEXTS-1:0]     word_completed;
  logic [CONTEXTS-1:0]     word_completing;
  logic [CONTEXTS-1:0]     word_overflow;
  logic [CONTEXTS-1:0]     word_taken;
  logic [CONTEXTS-1:0]     context_clear;
  logic [CONTEXTS*7-1:0]   highest_slot;
  logic [CONTEXTS-1:0]     highest_valid;
  logic [2:0]              eb_bank_write_enable;
  logic [3*7-1:0]          eb_bank_write_address;
  logic [3*128-1:0]        eb_bank_write_data;

  // demapper: instances
  fec_port u_fec_port (
    .clk           (clk),
    .reset         (reset),
    .aligned_data  (aligned_data),
    .aligned_valid (aligned_valid),
    .aligned_sof   (aligned_sof),
    .fec_tx_data   (fec_tx_data),
    .fec_tx_valid  (fec_tx_valid),
    .fec_tx_sof    (fec_tx_sof),
    .fec_rx_data   (fec_rx_data),
    .fec_rx_valid  (fec_rx_valid),
    .fec_rx_sof    (fec_rx_sof),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof)
  );

  otu4_overhead u_otu4_overhead (
    .clk                    (clk),
    .reset                  (reset),
    .rx_data                (rx_data),
    .rx_valid               (rx_valid),
    .rx_sof                 (rx_sof),
    .word_bytes             (word_bytes),
    .word_phase             (word_phase),
    .multiframe_start       (multiframe_start),
    .stage_data             (stage_data),
    .stage_valid            (stage_valid),
    .stage_straddle         (stage_straddle),
    .stage_round_end        (stage_round_end),
    .stage_multiframe_start (stage_multiframe_start),
    .stage_frame_start      (stage_frame_start),
    .stage_frame_restart    (stage_frame_restart),
    .stage_omfi_step        (stage_omfi_step),
    .following_omfi         (following_omfi),
    .following_omfi_ready   (following_omfi_ready),
    .jc_valid               (jc_valid),
    .jc_bytes               (jc_bytes),
    .jc_omfi                (jc_omfi),
    .omfi_locked            (omfi_locked),
    .frame_running          (frame_running),
    .frame_event            (frame_event),
    .omfi_error_event       (omfi_error_event)
  );

  slot_labeller #(
    .CONTEXTS (CONTEXTS)
  ) u_slot_labeller (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .table_write_valid    (table_write_valid),
    .table_write_slot     (table_write_slot),
    .table_write_assigned (table_write_assigned),
    .table_write_context  (table_write_context),
    .type_write_valid     (type_write_valid),
    .type_write_context   (type_write_context),
    .type_write_cbr       (type_write_cbr),
    .activate_request     (activate_request),
    .word_bytes           (word_bytes),
    .word_phase           (word_phase),
    .multiframe_start     (multiframe_start),
    .shadow_assigned      (shadow_assigned),
    .shadow_context       (shadow_context),
    .shadow_cbr           (shadow_cbr),
    .active_assigned      (active_assigned),
    .active_context       (active_context),
    .active_cbr           (active_cbr),
    .activation_pending   (activation_pending),
    .activation_count     (activation_count),
    .activation_flush     (activation_flush),
    .label_valid          (label_valid),
    .label_context        (label_context)
  );

  gmp_decision #(
    .CONTEXTS (CONTEXTS)
  ) u_gmp_decision (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .stage_data             (stage_data),
    .stage_valid            (stage_valid),
    .stage_straddle         (stage_straddle),
    .stage_round_end        (stage_round_end),
    .stage_multiframe_start (stage_multiframe_start),
    .stage_frame_start      (stage_frame_start),
    .stage_frame_restart    (stage_frame_restart),
    .stage_omfi_step        (stage_omfi_step),
    .following_omfi         (following_omfi),
    .following_omfi_ready   (following_omfi_ready),
    .label_valid            (label_valid),
    .label_context          (label_context),
    .jc_valid               (jc_valid),
    .jc_bytes               (jc_bytes),
    .jc_omfi                (jc_omfi),
    .highest_slot           (highest_slot),
    .highest_valid          (highest_valid),
    .context_clear          (context_clear),
    .mask_data              (mask_data),
    .context_mask           (context_mask),
    .append_valid           (append_valid),
    .cm_value               (cm_value),
    .cm_valid               (cm_valid),
    .jc_error_event         (jc_error_event)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_tributary
    payload_compactor u_payload_compactor (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .word_data    (mask_data),
      .byte_mask    (context_mask[16 * c +: 16]),
      .clear        (context_clear[c]),
      .packed_data  (packed_data[128 * c +: 128]),
      .packed_count (packed_count[5 * c +: 5])
    );

    tributary_accumulator u_tributary_accumulator (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .packed_data     (packed_data[128 * c +: 128]),
      .packed_count    (packed_count[5 * c +: 5]),
      .append_valid    (append_valid),
      .clear           (context_clear[c]),
      .word_taken      (word_taken[c]),
      .word_data       (accumulated_data[128 * c +: 128]),
      .words_waiting   (words_waiting[2 * c +: 2]),
      .word_completed  (word_completed[c]),
      .word_completing (word_completing[c]),
      .word_overflow   (word_overflow[c])
    );
  end

  eb_write #(
    .CONTEXTS (CONTEXTS)
  ) u_eb_write (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .active_assigned    (active_assigned),
    .active_context     (active_context),
    .activation_flush   (activation_flush),
    .accumulated_data   (accumulated_data),
    .words_waiting      (words_waiting),
    .word_completed     (word_completed),
    .word_completing    (word_completing),
    .word_overflow      (word_overflow),
    .read_release       (read_release),
    .cm_in_force        (cm_valid),
    .word_taken         (word_taken),
    .context_clear      (context_clear),
    .flush              (flush),
    .commit             (commit),
    .drop_event         (drop_event),
    .context_fill       (context_fill),
    .highest_slot       (highest_slot),
    .highest_valid      (highest_valid),
    .bank_write_enable  (eb_bank_write_enable),
    .bank_write_address (eb_bank_write_address),
    .bank_write_data    (eb_bank_write_data)
  );

  elastic_buffer u_elastic_buffer (
    .clk                (clk),
    .reset              (reset),
    .bank_write_enable  (eb_bank_write_enable),
    .bank_write_address (eb_bank_write_address),
    .bank_write_data    (eb_bank_write_data),
    .eb_read_enable     (eb_read_enable),
    .eb_read_address    (eb_read_address),
    .eb_read_data       (eb_read_data)
  );


  // egress: elastic-buffer read to the egress pins
  logic [1:0]              credit_return;
  logic [4:0]              word_next_context;
  logic                    word_valid;
  logic [4:0]              word_context;
  logic                    word_marker;
  logic                    word_cbr;
  logic                    word_dead;
  logic [127:0]            word_data;
  logic                    lo_valid;
  logic [4:0]              lo_context;
  logic                    lo_marker;
  logic                    lo_cbr;
  logic                    lo_dead;
  logic                    lo_payload;
  logic                    lo_lost;
  logic [23:0]             lo_tail;
  logic [127:0]            lo_data;
  logic                    gfp_valid;
  logic [4:0]              gfp_context;
  logic                    gfp_marker;
  logic                    gfp_cbr;
  logic                    gfp_dead;
  logic                    gfp_client;
  logic                    gfp_sop;
  logic [3:0]              gfp_first;
  logic                    gfp_eop;
  logic [3:0]              gfp_last;
  logic                    gfp_error;
  logic [127:0]            gfp_data;

  eb_read #(
    .CONTEXTS (CONTEXTS)
  ) u_eb_read (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .active_assigned   (active_assigned),
    .active_context    (active_context),
    .active_cbr        (active_cbr),
    .commit            (commit),
    .flush             (flush),
    .eb_read_enable    (eb_read_enable),
    .eb_read_address   (eb_read_address),
    .eb_read_data      (eb_read_data),
    .read_release      (read_release),
    .credit_return     (credit_return),
    .word_next_context (word_next_context),
    .word_valid        (word_valid),
    .word_context      (word_context),
    .word_marker       (word_marker),
    .word_cbr          (word_cbr),
    .word_dead         (word_dead),
    .word_data         (word_data)
  );

  lo_framer #(
    .CONTEXTS (CONTEXTS)
  ) u_lo_framer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .flush             (flush),
    .word_next_context (word_next_context),
    .word_valid        (word_valid),
    .word_context      (word_context),
    .word_marker       (word_marker),
    .word_cbr          (word_cbr),
    .word_dead         (word_dead),
    .word_data         (word_data),
    .lo_valid          (lo_valid),
    .lo_context        (lo_context),
    .lo_marker         (lo_marker),
    .lo_cbr            (lo_cbr),
    .lo_dead           (lo_dead),
    .lo_payload        (lo_payload),
    .lo_lost           (lo_lost),
    .lo_tail           (lo_tail),
    .lo_data           (lo_data),
    .lo_in_frame       (lo_in_frame)
  );

  gfp_delineator #(
    .CONTEXTS (CONTEXTS)
  ) u_gfp_delineator (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .lo_valid         (lo_valid),
    .lo_context       (lo_context),
    .lo_marker        (lo_marker),
    .lo_cbr           (lo_cbr),
    .lo_dead          (lo_dead),
    .lo_payload       (lo_payload),
    .lo_lost          (lo_lost),
    .lo_tail          (lo_tail),
    .lo_data          (lo_data),
    .gfp_valid        (gfp_valid),
    .gfp_context      (gfp_context),
    .gfp_marker       (gfp_marker),
    .gfp_cbr          (gfp_cbr),
    .gfp_dead         (gfp_dead),
    .gfp_client       (gfp_client),
    .gfp_sop          (gfp_sop),
    .gfp_first        (gfp_first),
    .gfp_eop          (gfp_eop),
    .gfp_last         (gfp_last),
    .gfp_error        (gfp_error),
    .gfp_data         (gfp_data),
    .gfp_in_sync      (gfp_in_sync),
    .hec_error_event  (hec_error_event),
    .hec_error_double (hec_error_double)
  );

  egress_packer #(
    .CONTEXTS (CONTEXTS)
  ) u_egress_packer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .gfp_valid      (gfp_valid),
    .gfp_context    (gfp_context),
    .gfp_marker     (gfp_marker),
    .gfp_cbr        (gfp_cbr),
    .gfp_dead       (gfp_dead),
    .gfp_client     (gfp_client),
    .gfp_sop        (gfp_sop),
    .gfp_first      (gfp_first),
    .gfp_eop        (gfp_eop),
    .gfp_last       (gfp_last),
    .gfp_error      (gfp_error),
    .gfp_data       (gfp_data),
    .credit_return  (credit_return),
    .packet_event   (packet_event),
    .egress_data    (egress_data),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_context (egress_context),
    .egress_sop     (egress_sop),
    .egress_first   (egress_first),
    .egress_eop     (egress_eop),
    .egress_last    (egress_last),
    .egress_error   (egress_error),
    .egress_cbr     (egress_cbr)
  );

  // control: wires between the three units
  logic                   access_valid;
  logic                   access_write;
  logic [11:2]            access_address;
  logic [31:0]            access_write_data;
  logic [31:0]            access_read_data;
  logic [CONTEXTS*32-1:0] packet_count;
  logic [CONTEXTS*32-1:0] jc_error_count;
  logic [CONTEXTS*32-1:0] hec_error_count;
  logic [CONTEXTS*32-1:0] drop_count;
  logic [31:0]            lane_loss_count;
  logic [31:0]            frame_count;
  logic [31:0]            omfi_error_count;
  logic [31:0]            deskew_error_count;

  // apb_reset is the output of u_apb_reset_sync (pclk), reset that of
  // u_core_reset_sync (clk); apb_paddr[1:0] are not read
  apb_bridge u_apb_bridge (
    .clk               (clk),
    .reset             (reset),
    .pclk              (pclk),
    .preset            (apb_reset),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  register_file #(
    .CONTEXTS (CONTEXTS)
  ) u_register_file (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (access_read_data),
    .table_write_valid    (table_write_valid),
    .table_write_slot     (table_write_slot),
    .table_write_assigned (table_write_assigned),
    .table_write_context  (table_write_context),
    .type_write_valid     (type_write_valid),
    .type_write_context   (type_write_context),
    .type_write_cbr       (type_write_cbr),
    .activate_request     (activate_request),
    .lane_in_frame        (lane_in_frame),
    .lanes_aligned        (lanes_aligned),
    .frame_running        (frame_running),
    .omfi_locked          (omfi_locked),
    .activation_pending   (activation_pending),
    .activation_count     (activation_count),
    .shadow_assigned      (shadow_assigned),
    .shadow_context       (shadow_context),
    .shadow_cbr           (shadow_cbr),
    .cm_value             (cm_value),
    .cm_valid             (cm_valid),
    .lo_in_frame          (lo_in_frame),
    .gfp_in_sync          (gfp_in_sync),
    .context_fill         (context_fill),
    .packet_count         (packet_count),
    .jc_error_count       (jc_error_count),
    .hec_error_count      (hec_error_count),
    .drop_count           (drop_count),
    .lane_loss_count      (lane_loss_count),
    .frame_count          (frame_count),
    .omfi_error_count     (omfi_error_count),
    .deskew_error_count   (deskew_error_count)
  );

  status_counters #(
    .CONTEXTS (CONTEXTS)
  ) u_status_counters (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .packet_event       (packet_event),
    .jc_error_event     (jc_error_event),
    .hec_error_event    (hec_error_event),
    .hec_error_double   (hec_error_double),
    .drop_event         (drop_event),
    .lane_loss_event    (lane_loss_event),
    .frame_event        (frame_event),
    .omfi_error_event   (omfi_error_event),
    .deskew_error_event (deskew_error_event),
    .packet_count       (packet_count),
    .jc_error_count     (jc_error_count),
    .hec_error_count    (hec_error_count),
    .drop_count         (drop_count),
    .lane_loss_count    (lane_loss_count),
    .frame_count        (frame_count),
    .omfi_error_count   (omfi_error_count),
    .deskew_error_count (deskew_error_count)
  );

endmodule
