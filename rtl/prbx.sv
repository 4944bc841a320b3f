// PRBX top: fronthaul PRB extraction into per-layer symbol buffers and drains to the beamformer on bf_clk.
// With PRBX96 defined it is the derivative prbx96: 96 section-table entries on the 128-word payload regfile
// (PRBX plan, Derivative prbx96).
`ifdef PRBX96
module prbx96
`else
module prbx
`endif
  import prbx_pkg::*;
#(
`ifdef PRBX96
  parameter int SECTIONS = 96
`else
  parameter int SECTIONS = 48
`endif
) (
  // WEST
  input  logic [127:0] fh_tdata,
  input  logic [15:0]  fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,

  output logic [63:0]  rsp_tdata,
  output logic [7:0]   rsp_tkeep,
  output logic         rsp_tlast,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,

  // EAST
  output logic [383:0] iq_tdata,
  output logic [3:0]   iq_tuser,
  output logic         iq_tlast,
  output logic         iq_tvalid,
  input  logic         iq_tready,

  output logic [255:0] bw_tdata,
  output logic [1:0]   bw_tuser,
  output logic         bw_tlast,
  output logic         bw_tvalid,
  input  logic         bw_tready,

  // SOUTH
  input  logic         sym_strobe,
  input  logic         core_clk,
  input  logic         bf_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         bf_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS
  logic core_clock;
  logic bf_clock;

  prbx_occ u_core_occ (
    .source_clk (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .domain_clk (core_clock)
  );

  prbx_occ u_bf_occ (
    .source_clk (bf_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .domain_clk (bf_clock)
  );

  // RESETS
  logic core_rst;
  logic bf_rst;
  logic core_crossing_rst;
  logic core_pointer_clear;
  logic bf_crossing_rst;
  logic bf_pointer_clear;

  prbx_reset_sync u_core_reset (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  prbx_reset_sync u_bf_reset (
    .clk   (bf_clock),
    .rst_n (bf_rst_n),
    .rst   (bf_rst)
  );

  prbx_crossing_reset u_crossing_reset (
    .core_clk           (core_clock),
    .core_rst           (core_rst),
    .core_crossing_rst  (core_crossing_rst),
    .core_pointer_clear (core_pointer_clear),
    .bf_clk             (bf_clock),
    .bf_rst             (bf_rst),
    .bf_crossing_rst    (bf_crossing_rst),
    .bf_pointer_clear   (bf_pointer_clear)
  );

  // Scan chains are stitched by the layout flow.
  assign scan_out = '0;

  // PARSER
  logic [1:0]          record_valid;
  section_record_t     record [2];
  logic                header_valid;
  uplane_header_t      header;
  logic                prb_valid;
  logic [PRB_BITS-1:0] prb_data;
  logic                command_valid;
  command_t            command;
  logic                weight_write_valid;
  logic [7:0]          weight_write_beam;
  logic [255:0]        weight_write_vector;
  logic                malformed;

  prbx_parser u_parser (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .fh_tdata            (fh_tdata),
    .fh_tkeep            (fh_tkeep),
    .fh_tlast            (fh_tlast),
    .fh_tvalid           (fh_tvalid),
    .record_valid        (record_valid),
    .record              (record),
    .header_valid        (header_valid),
    .header              (header),
    .prb_valid           (prb_valid),
    .prb_data            (prb_data),
    .command_valid       (command_valid),
    .command             (command),
    .weight_write_valid  (weight_write_valid),
    .weight_write_beam   (weight_write_beam),
    .weight_write_vector (weight_write_vector),
    .malformed           (malformed)
  );

  // REGISTERS
  logic      position_valid;
  position_t position;
  position_t next_position;
  logic      buffer_clear;
  logic      drain_start;
  logic      strobe_dropped;
  logic      drain_running;
  logic      drain_done;
  position_t drained_position;
  logic      uplane_no_match;
  logic      uplane_range;
  logic      uplane_window;
  logic      uplane_unaligned;
  logic [1:0] cplane_full;
  logic [1:0] cplane_late;
  logic      response_valid;
  logic [63:0] response_data;
  logic      response_dropped;
  logic      queue_full_next;

  prbx_regs u_regs (
    .clk               (core_clock),
    .rst               (core_rst),
    .crossing_rst      (core_crossing_rst),
    .command_valid     (command_valid),
    .command           (command),
    .malformed         (malformed),
    .uplane_no_match   (uplane_no_match),
    .uplane_range      (uplane_range),
    .uplane_window     (uplane_window),
    .uplane_unaligned  (uplane_unaligned),
    .cplane_full       (cplane_full),
    .cplane_late       (cplane_late),
    .strobe_dropped    (strobe_dropped),
    .response_dropped  (response_dropped),
    .queue_full_next   (queue_full_next),
    .drain_start       (drain_start),
    .drain_running     (drain_running),
    .position_valid    (position_valid),
    .position          (position),
    .next_position     (next_position),
    .buffer_clear      (buffer_clear),
    .response_valid    (response_valid),
    .response          (response_data)
  );

  prbx_response u_response (
    .clk              (core_clock),
    .rst              (core_rst),
    .response_valid   (response_valid),
    .response         (response_data),
    .response_dropped (response_dropped),
    .queue_full_next  (queue_full_next),
    .rsp_tdata        (rsp_tdata),
    .rsp_tkeep        (rsp_tkeep),
    .rsp_tlast        (rsp_tlast),
    .rsp_tvalid       (rsp_tvalid),
    .rsp_tready       (rsp_tready)
  );

  // SECTION TABLE
  logic                  lookup_valid;
  logic [1:0]            lookup_layer;
  logic [5:0]            lookup_slot;
  logic [3:0]            lookup_symbol;
  logic [11:0]           lookup_section_id;
  logic                  result_hit;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [7:0]            result_start_prb;
  logic [7:0]            result_end_prb;
  logic [7:0]            result_beam;
  logic [7:0]            result_fill_prb [2];
  logic [3:0]            result_fill_symbol [2];
  logic                  writeback_enable;
  logic [7:0]            writeback_fill_prb;
  logic [3:0]            writeback_fill_symbol;

  prbx_section_table #(
    .SECTIONS (SECTIONS)
  ) u_section_table (
    .clk                   (core_clock),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .record_valid          (record_valid),
    .record                (record),
    .position_valid        (position_valid),
    .position              (position),
    .buffer_clear          (buffer_clear),
    .drain_done            (drain_done),
    .drained_position      (drained_position),
    .lookup_valid          (lookup_valid),
    .lookup_layer          (lookup_layer),
    .lookup_slot           (lookup_slot),
    .lookup_symbol         (lookup_symbol),
    .lookup_section_id     (lookup_section_id),
    .result_hit            (result_hit),
    .result_entry          (result_entry),
    .result_start_prb      (result_start_prb),
    .result_end_prb        (result_end_prb),
    .result_beam           (result_beam),
    .result_fill_prb       (result_fill_prb),
    .result_fill_symbol    (result_fill_symbol),
    .writeback_enable      (writeback_enable),
    .writeback_fill_prb    (writeback_fill_prb),
    .writeback_fill_symbol (writeback_fill_symbol),
    .cplane_full           (cplane_full),
    .cplane_late           (cplane_late)
  );

  // GATHER
  logic              read_request;
  logic              read_half;
  logic [7:0]        read_prb;
  logic              read_valid;
  logic [3:0][255:0] read_word;
  logic [3:0]        read_present;

  prbx_gather u_gather (
    .clk                   (core_clock),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .header_valid          (header_valid),
    .header                (header),
    .prb_valid             (prb_valid),
    .prb_data              (prb_data),
    .position_valid        (position_valid),
    .position              (position),
    .next_position         (next_position),
    .drain_running         (drain_running),
    .buffer_clear          (buffer_clear),
    .lookup_valid          (lookup_valid),
    .lookup_layer          (lookup_layer),
    .lookup_slot           (lookup_slot),
    .lookup_symbol         (lookup_symbol),
    .lookup_section_id     (lookup_section_id),
    .result_hit            (result_hit),
    .result_entry          (result_entry),
    .result_start_prb      (result_start_prb),
    .result_end_prb        (result_end_prb),
    .result_beam           (result_beam),
    .result_fill_prb       (result_fill_prb),
    .result_fill_symbol    (result_fill_symbol),
    .writeback_enable      (writeback_enable),
    .writeback_fill_prb    (writeback_fill_prb),
    .writeback_fill_symbol (writeback_fill_symbol),
    .read_request          (read_request),
    .read_half             (read_half),
    .read_prb              (read_prb),
    .read_valid            (read_valid),
    .read_word             (read_word),
    .read_present          (read_present),
    .uplane_no_match       (uplane_no_match),
    .uplane_range          (uplane_range),
    .uplane_window         (uplane_window),
    .uplane_unaligned      (uplane_unaligned)
  );

  // STROBE
  logic strobe;

  prbx_strobe_sync u_strobe_sync (
    .bf_clk            (bf_clock),
    .bf_rst            (bf_rst),
    .bf_crossing_rst   (bf_crossing_rst),
    .bf_pointer_clear  (bf_pointer_clear),
    .sym_strobe        (sym_strobe),
    .core_clk          (core_clock),
    .core_rst          (core_rst),
    .core_crossing_rst (core_crossing_rst),
    .strobe            (strobe)
  );

  // READER AND WEIGHTS
  logic         vector_request;
  logic [1:0]   vector_layer;
  logic [7:0]   vector_beam;
  logic         vector_done;
  logic         iq_push;
  iq_item_t     iq_item;
  logic         iq_full;
  logic         weight_push;
  weight_item_t weight_item;
  logic         weight_full;

  prbx_reader u_reader (
    .clk              (core_clock),
    .rst              (core_rst),
    .crossing_rst     (core_crossing_rst),
    .strobe           (strobe),
    .position_valid   (position_valid),
    .position         (position),
    .drain_start      (drain_start),
    .strobe_dropped   (strobe_dropped),
    .drain_running    (drain_running),
    .drain_done       (drain_done),
    .drained_position (drained_position),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_prb         (read_prb),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_present     (read_present),
    .vector_request   (vector_request),
    .vector_layer     (vector_layer),
    .vector_beam      (vector_beam),
    .vector_done      (vector_done),
    .iq_push          (iq_push),
    .iq_item          (iq_item),
    .iq_full          (iq_full)
  );

  prbx_weight_loader u_weight_loader (
    .clk                 (core_clock),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .crossing_rst        (core_crossing_rst),
    .weight_write_valid  (weight_write_valid),
    .weight_write_beam   (weight_write_beam),
    .weight_write_vector (weight_write_vector),
    .vector_request      (vector_request),
    .vector_layer        (vector_layer),
    .vector_beam         (vector_beam),
    .vector_done         (vector_done),
    .weight_push         (weight_push),
    .weight_item         (weight_item),
    .weight_full         (weight_full)
  );

  // CROSSING FIFOS
  logic         iq_fifo_valid;
  iq_item_t     iq_fifo_data;
  logic         iq_fifo_pop;
  logic         bw_fifo_valid;
  weight_item_t bw_fifo_data;
  logic         bw_fifo_pop;

  prbx_cdc_fifo #(
    .WIDTH ($bits(iq_item_t)),
    .DEPTH (16)
  ) u_iq_fifo (
    .write_clk   (core_clock),
    .write_clear (core_pointer_clear),
    .push        (iq_push),
    .push_data   (iq_item),
    .full        (iq_full),
    .space       (),
    .read_clk    (bf_clock),
    .read_clear  (bf_pointer_clear),
    .valid       (iq_fifo_valid),
    .data        (iq_fifo_data),
    .pop         (iq_fifo_pop)
  );

  prbx_cdc_fifo #(
    .WIDTH ($bits(weight_item_t)),
    .DEPTH (8)
  ) u_bw_fifo (
    .write_clk   (core_clock),
    .write_clear (core_pointer_clear),
    .push        (weight_push),
    .push_data   (weight_item),
    .full        (weight_full),
    .space       (),
    .read_clk    (bf_clock),
    .read_clear  (bf_pointer_clear),
    .valid       (bw_fifo_valid),
    .data        (bw_fifo_data),
    .pop         (bw_fifo_pop)
  );

  // EXPANDER
  logic         expanded_valid;
  logic [383:0] expanded_data;
  logic [3:0]   expanded_user;
  logic         expanded_last;
  logic         expanded_ready;
  logic         head_opens;
  logic         head_pop;

  prbx_expander u_expander (
    .clk          (bf_clock),
    .rst          (bf_rst),
    .crossing_rst (bf_crossing_rst),
    .fifo_valid   (iq_fifo_valid),
    .fifo_data    (iq_fifo_data),
    .fifo_pop     (iq_fifo_pop),
    .head_opens   (head_opens),
    .head_pop     (head_pop),
    .out_valid    (expanded_valid),
    .out_data     (expanded_data),
    .out_user     (expanded_user),
    .out_last     (expanded_last),
    .out_ready    (expanded_ready)
  );

  // EAST OUTPUTS
  prbx_east_out u_east_out (
    .clk          (bf_clock),
    .rst          (bf_rst),
    .crossing_rst (bf_crossing_rst),
    .in_valid     (expanded_valid),
    .in_data      (expanded_data),
    .in_user      (expanded_user),
    .in_last      (expanded_last),
    .in_ready     (expanded_ready),
    .head_opens   (head_opens),
    .head_pop     (head_pop),
    .weight_valid (bw_fifo_valid),
    .weight_data  (bw_fifo_data),
    .weight_pop   (bw_fifo_pop),
    .iq_tdata     (iq_tdata),
    .iq_tuser     (iq_tuser),
    .iq_tlast     (iq_tlast),
    .iq_tvalid    (iq_tvalid),
    .iq_tready    (iq_tready),
    .bw_tdata     (bw_tdata),
    .bw_tuser     (bw_tuser),
    .bw_tlast     (bw_tlast),
    .bw_tvalid    (bw_tvalid),
    .bw_tready    (bw_tready)
  );

endmodule
