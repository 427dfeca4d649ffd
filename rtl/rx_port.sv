module rx_port #(
  parameter int DESC_DEPTH = 4
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_ctrl,
  output logic         rx_verify,
  output logic         rx_respond,
  output logic         express_write_enable,
  output logic [8:0]   express_write_address,
  output logic [31:0]  express_write_data,
  output logic         preempt_write_enable,
  output logic [8:0]   preempt_write_address,
  output logic [31:0]  preempt_write_data,
  output logic [9:0]   express_write_gray,
  output logic [9:0]   preempt_write_gray,
  input  logic [9:0]   express_read_gray,
  input  logic [9:0]   preempt_read_gray,
  input  logic [2:0]   express_desc_index,
  input  logic [2:0]   preempt_desc_index,
  output logic [154:0] express_desc_data,
  output logic [154:0] preempt_desc_data,
  output logic [3:0]   express_desc_write_gray,
  output logic [3:0]   preempt_desc_write_gray,
  input  logic [3:0]   express_desc_read_gray,
  input  logic [3:0]   preempt_desc_read_gray,
  output logic [19:0]  event_gray,
  output logic         port_up,
  input  logic         flushed
);

  localparam int DEPTH_EXPRESS = (DESC_DEPTH + 1) / 2;
  localparam int DEPTH_PREEMPT = DESC_DEPTH / 2;

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_UP_WAIT = 2'd1;
  localparam logic [1:0] LINK_RUN = 2'd2;

  logic [31:0] input_data;
  logic [3:0]  input_ctrl;

  logic [31:0] word;
  logic        end_valid;
  logic [1:0]  end_lane;
  logic        end_terminate;
  logic [2:0]  end_kind;
  logic        continue_valid;
  logic        start_valid;
  logic [2:0]  start_kind;
  logic [1:0]  start_frame;
  logic [1:0]  start_fragment;
  logic        start_fragment_valid;
  logic [2:0]  start_offset;
  logic [1:0]  start_shift;
  logic [2:0]  tail_offset;
  logic        tail_init;
  logic        tail_update_express;
  logic        tail_update_preempt;
  logic        tail_select_express;
  logic        tail_select_preempt;

  logic        express_crc_match;
  logic        express_mcrc_match;
  logic        preempt_crc_match;
  logic        preempt_mcrc_match;

  logic        express_start;
  logic        preempt_start;
  logic        preempt_continue;
  logic        preempt_abort;
  logic        preempt_open;
  logic        express_refuse;
  logic        preempt_refuse;
  logic        verify_pulse;
  logic        respond_pulse;
  logic [4:0]  event_pulse;

  logic [9:0]  express_read_sync;
  logic [9:0]  preempt_read_sync;
  logic [3:0]  express_desc_read_sync;
  logic [3:0]  preempt_desc_read_sync;
  logic        flushed_sync;

  logic [1:0]  link_state;
  logic        running;
  logic        clear;

  // crossings from the core side
  sync_2ff #(.WIDTH (10)) u_sync_express_read (
    .clock    (clock),
    .data_in  (express_read_gray),
    .data_out (express_read_sync)
  );

  sync_2ff #(.WIDTH (10)) u_sync_preempt_read (
    .clock    (clock),
    .data_in  (preempt_read_gray),
    .data_out (preempt_read_sync)
  );

  sync_2ff #(.WIDTH (4)) u_sync_express_desc (
    .clock    (clock),
    .data_in  (express_desc_read_gray),
    .data_out (express_desc_read_sync)
  );

  sync_2ff #(.WIDTH (4)) u_sync_preempt_desc (
    .clock    (clock),
    .data_in  (preempt_desc_read_gray),
    .data_out (preempt_desc_read_sync)
  );

  // cleared by the port reset, so a flushed level left from before the reset
  // cannot bring the port up ahead of the core side's new flush
  sync_2ff_clear #(.WIDTH (1)) u_sync_flushed (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (flushed),
    .data_out (flushed_sync)
  );

  // port handshake
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_state <= LINK_DOWN;
      port_up <= 1'b0;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (flushed_sync) begin
            link_state <= LINK_UP_WAIT;
            port_up <= 1'b1;
          end
        end
        LINK_UP_WAIT: begin
          if (!flushed_sync) begin
            link_state <= LINK_RUN;
          end
        end
        default: begin
          if (flushed_sync) begin
            link_state <= LINK_DOWN;
            port_up <= 1'b0;
          end
        end
      endcase
    end
  end

  assign running = (link_state == LINK_RUN) && !flushed_sync;
  assign clear = (link_state == LINK_DOWN) && flushed_sync;

  // receive pipeline
  rx_input u_input (
    .clock   (clock),
    .rx_data (rx_data),
    .rx_ctrl (rx_ctrl),
    .data    (input_data),
    .ctrl    (input_ctrl)
  );

  rx_lane_align u_align (
    .clock                (clock),
    .reset_n              (reset_n),
    .data                 (input_data),
    .ctrl                 (input_ctrl),
    .word                 (word),
    .end_valid            (end_valid),
    .end_lane             (end_lane),
    .end_terminate        (end_terminate),
    .end_kind             (end_kind),
    .continue_valid       (continue_valid),
    .start_valid          (start_valid),
    .start_kind           (start_kind),
    .start_frame          (start_frame),
    .start_fragment       (start_fragment),
    .start_fragment_valid (start_fragment_valid),
    .start_offset         (start_offset),
    .start_shift          (start_shift),
    .tail_offset          (tail_offset),
    .tail_init            (tail_init),
    .tail_update_express  (tail_update_express),
    .tail_update_preempt  (tail_update_preempt),
    .tail_select_express  (tail_select_express),
    .tail_select_preempt  (tail_select_preempt)
  );

  rx_crc u_crc (
    .clock               (clock),
    .scan_enable         (scan_enable),
    .data                (input_data),
    .ctrl                (input_ctrl),
    .word                (word),
    .tail_offset         (tail_offset),
    .tail_init           (tail_init),
    .tail_update_express (tail_update_express),
    .tail_update_preempt (tail_update_preempt),
    .tail_select_express (tail_select_express),
    .tail_select_preempt (tail_select_preempt),
    .express_crc_match   (express_crc_match),
    .express_mcrc_match  (express_mcrc_match),
    .preempt_crc_match   (preempt_crc_match),
    .preempt_mcrc_match  (preempt_mcrc_match)
  );

  rx_frag_seq u_sequence (
    .clock                (clock),
    .reset_n              (reset_n),
    .running              (running),
    .start_valid          (start_valid),
    .start_kind           (start_kind),
    .start_frame          (start_frame),
    .start_fragment       (start_fragment),
    .start_fragment_valid (start_fragment_valid),
    .end_valid            (end_valid),
    .end_terminate        (end_terminate),
    .end_kind             (end_kind),
    .mcrc_match           (express_mcrc_match),
    .express_refuse       (express_refuse),
    .preempt_open         (preempt_open),
    .preempt_refuse       (preempt_refuse),
    .express_start        (express_start),
    .preempt_start        (preempt_start),
    .preempt_continue     (preempt_continue),
    .preempt_abort        (preempt_abort),
    .verify_pulse         (verify_pulse),
    .respond_pulse        (respond_pulse),
    .event_pulse          (event_pulse)
  );

  rx_write_ctrl #(
    .DEPTH   (DEPTH_EXPRESS),
    .PREEMPT (1'b0)
  ) u_express (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .enable          (running),
    .clear           (clear),
    .word            (word),
    .end_valid       (end_valid),
    .end_lane        (end_lane),
    .end_terminate   (end_terminate),
    .continue_valid  (continue_valid),
    .start_offset    (start_offset),
    .start_shift     (start_shift),
    .start_frame     (express_start),
    .start_continue  (1'b0),
    .abort_open      (1'b0),
    .crc_match       (express_crc_match),
    .mcrc_match      (express_mcrc_match),
    .read_gray       (express_read_sync),
    .desc_read_gray  (express_desc_read_sync),
    .desc_index      (express_desc_index),
    .write_enable    (express_write_enable),
    .write_address   (express_write_address),
    .write_data      (express_write_data),
    .write_gray      (express_write_gray),
    .desc_data       (express_desc_data),
    .desc_write_gray (express_desc_write_gray),
    .frame_open      (),
    .refuse_start    (express_refuse)
  );

  rx_write_ctrl #(
    .DEPTH   (DEPTH_PREEMPT),
    .PREEMPT (1'b1)
  ) u_preempt (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .enable          (running),
    .clear           (clear),
    .word            (word),
    .end_valid       (end_valid),
    .end_lane        (end_lane),
    .end_terminate   (end_terminate),
    .continue_valid  (continue_valid),
    .start_offset    (start_offset),
    .start_shift     (start_shift),
    .start_frame     (preempt_start),
    .start_continue  (preempt_continue),
    .abort_open      (preempt_abort),
    .crc_match       (preempt_crc_match),
    .mcrc_match      (preempt_mcrc_match),
    .read_gray       (preempt_read_sync),
    .desc_read_gray  (preempt_desc_read_sync),
    .desc_index      (preempt_desc_index),
    .write_enable    (preempt_write_enable),
    .write_address   (preempt_write_address),
    .write_data      (preempt_write_data),
    .write_gray      (preempt_write_gray),
    .desc_data       (preempt_desc_data),
    .desc_write_gray (preempt_desc_write_gray),
    .frame_open      (preempt_open),
    .refuse_start    (preempt_refuse)
  );

  rx_events u_events (
    .clock       (clock),
    .clear       (clear),
    .event_pulse (event_pulse),
    .event_gray  (event_gray)
  );

  assign rx_verify = verify_pulse;
  assign rx_respond = respond_pulse;

endmodule
