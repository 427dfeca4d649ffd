// the formal model ungates the reader's datapath clock, whose flops hold only data
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

module flush_idle (
  input logic        clock,
  input logic        reset_n,
  input logic [1:0]  publish_request,
  input logic [1:0]  close_request,
  input logic [1:0]  close_tail,
  input logic [2:0]  close_status,
  input logic        stop_request,
  input logic        beat_ready,
  input logic        desc_ready,
  input logic [31:0] express_read_data,
  input logic [31:0] preempt_read_data
);

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_UP_WAIT = 2'd1;
  localparam logic [1:0] LINK_RUN = 2'd2;

  // core side
  logic         read_clock;
  logic [1:0]   read_enable;
  logic [1:0][8:0] read_address;
  logic [1:0][9:0] read_gray;
  logic [1:0][2:0] desc_index;
  logic [1:0][3:0] desc_read_gray;
  logic [1:0][154:0] desc_data;
  logic [1:0][9:0] write_gray;
  logic [1:0][3:0] desc_write_gray;
  logic         port_up;
  logic         flushed;

  core_reader #(.DESC_DEPTH(2)) u_reader (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .scan_enable             (1'b0),
    .read_clock              (read_clock),
    .express_read_enable     (read_enable[1]),
    .express_read_address    (read_address[1]),
    .express_read_data       (express_read_data),
    .preempt_read_enable     (read_enable[0]),
    .preempt_read_address    (read_address[0]),
    .preempt_read_data       (preempt_read_data),
    .express_write_gray      (write_gray[1]),
    .preempt_write_gray      (write_gray[0]),
    .express_read_gray       (read_gray[1]),
    .preempt_read_gray       (read_gray[0]),
    .express_desc_index      (desc_index[1]),
    .preempt_desc_index      (desc_index[0]),
    .express_desc_data       (desc_data[1]),
    .preempt_desc_data       (desc_data[0]),
    .express_desc_write_gray (desc_write_gray[1]),
    .preempt_desc_write_gray (desc_write_gray[0]),
    .express_desc_read_gray  (desc_read_gray[1]),
    .preempt_desc_read_gray  (desc_read_gray[0]),
    .event_gray              (20'd0),
    .port_up                 (port_up),
    .flushed                 (flushed),
    .beat_valid              (),
    .beat_ready              (beat_ready),
    .beat_data               (),
    .beat_class              (),
    .beat_first              (),
    .beat_last               (),
    .beat_bytes              (),
    .beat_error              (),
    .desc_valid              (),
    .desc_ready              (desc_ready),
    .desc_vector             (),
    .desc_class              (),
    .desc_length             (),
    .desc_status             (),
    .event_pulse             (),
    .running                 ()
  );

  function automatic logic [9:0] to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int position = 8; position >= 0; position--)
      binary[position] = binary[position + 1] ^ gray[position];
    return binary;
  endfunction

  function automatic logic [3:0] to_binary4(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int position = 2; position >= 0; position--)
      binary[position] = binary[position + 1] ^ gray[position];
    return binary;
  endfunction

  logic started = 1'b0;

  always_ff @(posedge clock)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!reset_n);
  end

  // receive side: publishes words and closes frames with one descriptor entry a class,
  // stops at any time and comes up through the flush handshake
  logic [1:0]      link_state;
  logic [1:0][9:0] written;
  logic [1:0][9:0] frame_start;
  logic [1:0][3:0] entries;
  logic [1:0][9:0] entry_end;
  logic [1:0][10:0] entry_length;
  logic [1:0][2:0] entry_status;
  logic            receiving;

  assign receiving = (link_state == LINK_RUN) && !flushed;

  always_ff @(posedge clock) begin
    if (!started) begin
      link_state <= LINK_DOWN;
      port_up <= 1'b0;
      written <= '0;
      frame_start <= '0;
      entries <= '0;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (flushed) begin
            link_state <= LINK_UP_WAIT;
            port_up <= 1'b1;
            written <= '0;
            frame_start <= '0;
            entries <= '0;
          end
        end
        LINK_UP_WAIT: begin
          if (!flushed)
            link_state <= LINK_RUN;
        end
        default: begin
          if (flushed || stop_request) begin
            link_state <= LINK_DOWN;
            port_up <= 1'b0;
          end
        end
      endcase

      for (int c = 0; c < 2; c++) begin
        if (receiving && !stop_request && publish_request[c]
            && (written[c] - to_binary(read_gray[c])) < 10'd512)
          written[c] <= written[c] + 10'd1;
        if (receiving && !stop_request && close_request[c]
            && (entries[c] - to_binary4(desc_read_gray[c])) == 4'd0) begin
          entries[c] <= entries[c] + 4'd1;
          frame_start[c] <= written[c];
          entry_end[c] <= written[c];
          entry_status[c] <= (close_status > 3'd5) ? 3'd2 : close_status;
          if (written[c] == frame_start[c])
            entry_length[c] <= 11'd0;
          else
            entry_length[c] <= {written[c][8:0] - frame_start[c][8:0], 2'b00} - {9'd0, close_tail};
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_class
    assign write_gray[c] = written[c] ^ (written[c] >> 1);
    assign desc_write_gray[c] = entries[c] ^ (entries[c] >> 1);
    assign desc_data[c] = {entry_end[c], entry_length[c][1:0] - 2'd1, entry_length[c], 1'b0,
                           entry_status[c], 128'd0};
  end

  // the flush never finds a class idle but for a word in capture
  logic [1:0] idle_but_capture;

  for (genvar c = 0; c < 2; c++) begin : g_idle
    assign idle_but_capture[c] = !u_reader.class_path[c].current_valid
                              && !u_reader.class_path[c].desc_pending
                              && !u_reader.class_path[c].nonempty
                              && (u_reader.class_path[c].frame_words == 9'd0)
                              && (u_reader.class_path[c].pack_count == 2'd0)
                              && !u_reader.class_path[c].ready_full
                              && !u_reader.class_path[c].read_pending;
  end

  // the fault task widens the claim to a flush with either class idle, which does occur
`ifdef EITHER_CLASS
  logic claimed;
  assign claimed = |idle_but_capture;
`else
  logic claimed;
  assign claimed = &idle_but_capture;
`endif

  always @(posedge clock) begin
    if (started && reset_n && u_reader.drain_armed && !u_reader.desc_valid && claimed)
      assert (!u_reader.class_path[0].capture_valid && !u_reader.class_path[1].capture_valid);
  end

endmodule
