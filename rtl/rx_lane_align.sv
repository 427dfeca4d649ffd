module rx_lane_align (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] data,
  input  logic [3:0]  ctrl,
  output logic [31:0] word,
  output logic        end_valid,
  output logic [1:0]  end_lane,
  output logic        end_terminate,
  output logic [2:0]  end_kind,
  output logic        continue_valid,
  output logic        start_valid,
  output logic [2:0]  start_kind,
  output logic [1:0]  start_frame,
  output logic [1:0]  start_fragment,
  output logic        start_fragment_valid,
  output logic [2:0]  start_offset,
  output logic [1:0]  start_shift,
  output logic [2:0]  tail_offset,
  output logic        tail_init,
  output logic        tail_update_express,
  output logic        tail_update_preempt,
  output logic        tail_select_express,
  output logic        tail_select_preempt
);

  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] PREAMBLE = 8'h55;

  localparam logic [2:0] KIND_EXPRESS = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_CONTINUE = 3'd2;
  localparam logic [2:0] KIND_VERIFY = 3'd3;
  localparam logic [2:0] KIND_RESPOND = 3'd4;
  localparam logic [2:0] KIND_ERRED = 3'd5;

  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_PREAMBLE = 2'd1;
  localparam logic [1:0] LINE_FRAGMENT = 2'd2;
  localparam logic [1:0] LINE_DATA = 2'd3;

  logic [1:0] line_state;
  logic [1:0] pending_frame;
  logic [2:0] packet_kind;
  logic [1:0] packet_shift;
  logic [1:0] preempt_lane;

  logic [1:0] scan_state;
  logic [1:0] scan_frame;
  logic [7:0] lane_byte;
  logic       found_end;
  logic [1:0] found_end_lane;
  logic       found_end_terminate;
  logic       found_start;
  logic [2:0] found_kind;
  logic [1:0] found_frame;
  logic [1:0] found_fragment;
  logic       found_fragment_valid;
  logic [2:0] found_offset;
  logic       found_express;
  logic [1:0] found_base;
  logic [1:0] found_shift;
  logic       packet_preempt;
  logic       next_express;

  // lane scan in time order
  always_comb begin
    scan_state = line_state;
    scan_frame = pending_frame;
    found_end = 1'b0;
    found_end_lane = 2'd0;
    found_end_terminate = 1'b0;
    found_start = 1'b0;
    found_kind = KIND_ERRED;
    found_frame = 2'd0;
    found_fragment = 2'd0;
    found_fragment_valid = 1'b0;
    found_offset = 3'd4;
    for (int lane = 0; lane < 4; lane++) begin
      lane_byte = data[8 * lane +: 8];
      if (ctrl[lane]) begin
        if (scan_state == LINE_DATA) begin
          if (found_start) begin
            found_start = 1'b0;
          end else if (!found_end) begin
            found_end = 1'b1;
            found_end_lane = 2'(lane);
            found_end_terminate = (lane_byte == CHAR_TERMINATE);
          end
        end
        scan_state = (lane_byte == CHAR_START) ? LINE_PREAMBLE : LINE_IDLE;
      end else if (scan_state == LINE_PREAMBLE && lane_byte != PREAMBLE) begin
        scan_state = LINE_DATA;
        found_start = 1'b1;
        found_offset = 3'(lane + 1);
        found_frame = 2'd0;
        found_fragment_valid = 1'b0;
        case (lane_byte)
          8'hD5: found_kind = KIND_EXPRESS;
          8'h07: found_kind = KIND_VERIFY;
          8'h19: found_kind = KIND_RESPOND;
          8'hE6: found_kind = KIND_START;
          8'h4C: begin
            found_kind = KIND_START;
            found_frame = 2'd1;
          end
          8'h7F: begin
            found_kind = KIND_START;
            found_frame = 2'd2;
          end
          8'hB3: begin
            found_kind = KIND_START;
            found_frame = 2'd3;
          end
          8'h61: begin
            found_start = 1'b0;
            scan_state = LINE_FRAGMENT;
            scan_frame = 2'd0;
          end
          8'h52: begin
            found_start = 1'b0;
            scan_state = LINE_FRAGMENT;
            scan_frame = 2'd1;
          end
          8'h9E: begin
            found_start = 1'b0;
            scan_state = LINE_FRAGMENT;
            scan_frame = 2'd2;
          end
          8'h2A: begin
            found_start = 1'b0;
            scan_state = LINE_FRAGMENT;
            scan_frame = 2'd3;
          end
          default: found_kind = KIND_ERRED;
        endcase
      end else if (scan_state == LINE_FRAGMENT) begin
        scan_state = LINE_DATA;
        found_start = 1'b1;
        found_offset = 3'(lane + 1);
        found_kind = KIND_CONTINUE;
        found_frame = scan_frame;
        found_fragment_valid = 1'b1;
        case (lane_byte)
          8'hE6: found_fragment = 2'd0;
          8'h4C: found_fragment = 2'd1;
          8'h7F: found_fragment = 2'd2;
          8'hB3: found_fragment = 2'd3;
          default: found_fragment_valid = 1'b0;
        endcase
      end
    end
  end

  // frame lane of the first data byte
  assign found_express = (found_kind != KIND_START) && (found_kind != KIND_CONTINUE);
  assign found_base = (found_kind == KIND_CONTINUE) ? preempt_lane : 2'd0;
  assign found_shift = found_base - found_offset[1:0];
  assign packet_preempt = (packet_kind == KIND_START) || (packet_kind == KIND_CONTINUE);
  assign next_express = found_start ? found_express : !packet_preempt;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_state <= LINE_IDLE;
      end_valid <= 1'b0;
      continue_valid <= 1'b0;
      start_valid <= 1'b0;
      tail_update_express <= 1'b0;
      tail_update_preempt <= 1'b0;
    end else begin
      line_state <= scan_state;
      end_valid <= found_end;
      continue_valid <= (line_state == LINE_DATA) && !found_end;
      start_valid <= found_start;
      tail_update_express <= (scan_state == LINE_DATA) && next_express;
      tail_update_preempt <= (scan_state == LINE_DATA) && !next_express;
    end
  end

  always_ff @(posedge clock) begin
    pending_frame <= scan_frame;
    if (found_start) begin
      packet_kind <= found_kind;
      packet_shift <= found_shift;
    end
    if (found_end && found_end_terminate && packet_preempt) begin
      preempt_lane <= found_end_lane + packet_shift;
    end
  end

  // stage registers
  always_ff @(posedge clock) begin
    word <= data;
    end_lane <= found_end_lane;
    end_terminate <= found_end_terminate;
    end_kind <= packet_kind;
    start_kind <= found_kind;
    start_frame <= found_frame;
    start_fragment <= found_fragment;
    start_fragment_valid <= found_fragment_valid;
    start_offset <= found_offset;
    start_shift <= found_shift;
    tail_offset <= found_start ? found_offset : 3'd0;
    tail_init <= found_start && (found_kind != KIND_CONTINUE);
  end

  // the class select is registered in four forms (two update enables above and two fold
  // selects of opposite sense), so that no net drives the whole crc state and no two of
  // the flops are equal for synthesis to merge
  always_ff @(posedge clock) begin
    tail_select_express <= next_express;
    tail_select_preempt <= !next_express;
  end

endmodule
