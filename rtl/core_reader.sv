module core_reader #(
  parameter int DESC_DEPTH = 4
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  output logic         read_clock,
  output logic         express_read_enable,
  output logic [8:0]   express_read_address,
  input  logic [31:0]  express_read_data,
  output logic         preempt_read_enable,
  output logic [8:0]   preempt_read_address,
  input  logic [31:0]  preempt_read_data,
  input  logic [9:0]   express_write_gray,
  input  logic [9:0]   preempt_write_gray,
  output logic [9:0]   express_read_gray,
  output logic [9:0]   preempt_read_gray,
  output logic [2:0]   express_desc_index,
  output logic [2:0]   preempt_desc_index,
  input  logic [154:0] express_desc_data,
  input  logic [154:0] preempt_desc_data,
  input  logic [3:0]   express_desc_write_gray,
  input  logic [3:0]   preempt_desc_write_gray,
  output logic [3:0]   express_desc_read_gray,
  output logic [3:0]   preempt_desc_read_gray,
  input  logic [19:0]  event_gray,
  input  logic         port_up,
  output logic         flushed,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_class,
  output logic         beat_first,
  output logic         beat_last,
  output logic [3:0]   beat_bytes,
  output logic         beat_error,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_vector,
  output logic         desc_class,
  output logic [10:0]  desc_length,
  output logic [3:0]   desc_status,
  output logic [4:0]   event_pulse,
  output logic         running
);

  localparam logic [1:0] SETTLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] WAIT_UP = 2'd3;

  localparam logic [3:0] STATUS_STOPPED = 4'd6;

  // port state handshake

  logic       port_up_sync;
  logic       port_up_seen;
  logic [1:0] state;
  logic [4:0] settle_count;
  logic [2:0] drain_count;
  logic       datapath_enable;
  logic       reading;
  logic       drain_armed;
  logic       drain_done;
  logic       clear_pointers;

  // the third flop keeps port_up one cycle behind the pointer synchronizers,
  // so pointers cleared before port_up rises are settled when RUN starts
  sync_2ff #(.WIDTH(1)) u_port_up_sync (
    .clock    (clock),
    .data_in  (port_up),
    .data_out (port_up_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      port_up_seen <= 1'b0;
    else
      port_up_seen <= port_up_sync;
  end

  // reading, running and drain_armed are state decodes kept in their own
  // flops, because reading starts the read decision of both classes
  assign clear_pointers = drain_armed && drain_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SETTLE;
      settle_count <= 5'd31;
      drain_count <= 3'd0;
      flushed <= 1'b1;
      datapath_enable <= 1'b0;
      reading <= 1'b0;
      running <= 1'b0;
      drain_armed <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count - 5'd1;
          if (settle_count == 5'd0) begin
            if (port_up_seen) begin
              state <= RUN;
              flushed <= 1'b0;
              datapath_enable <= 1'b1;
              reading <= 1'b1;
              running <= 1'b1;
            end else begin
              state <= WAIT_UP;
            end
          end
        end
        RUN: begin
          if (!port_up_seen) begin
            state <= DRAIN;
            drain_count <= 3'd4;
            running <= 1'b0;
          end
        end
        DRAIN: begin
          if (drain_count != 3'd0)
            drain_count <= drain_count - 3'd1;
          drain_armed <= (drain_count <= 3'd1) && !clear_pointers;
          if (clear_pointers) begin
            state <= WAIT_UP;
            flushed <= 1'b1;
            datapath_enable <= 1'b0;
            reading <= 1'b0;
          end
        end
        default: begin
          if (port_up_seen) begin
            state <= RUN;
            flushed <= 1'b0;
            datapath_enable <= 1'b1;
            reading <= 1'b1;
            running <= 1'b1;
          end
        end
      endcase
    end
  end

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (datapath_enable),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  // per class paths, index 1 express and 0 preemptable

  wire [1:0][9:0]   class_write_gray;
  wire [1:0][3:0]   class_desc_write_gray;
  wire [1:0][154:0] class_desc_data;
  wire [1:0][31:0]  class_read_data;
  wire [1:0]        class_can_read;
  wire [1:0]        class_read;
  wire [1:0][8:0]   class_read_address;
  wire [1:0][9:0]   class_read_gray;
  wire [1:0][2:0]   class_desc_index;
  wire [1:0][3:0]   class_desc_read_gray;
  wire [1:0]        class_release;
  wire [1:0]        class_ready_next;
  wire [1:0]        class_release_hold;
  wire [1:0]        class_last;
  wire [1:0]        class_first;
  wire [1:0][127:0] class_beat_data;
  wire [1:0][3:0]   class_last_bytes;
  wire [1:0]        class_error;
  wire [1:0]        class_pop;
  wire [1:0]        class_retire;
  wire [1:0]        class_empty_frame;
  wire [1:0]        class_idle;
  wire [1:0][127:0] class_vector;
  wire [1:0][10:0]  class_length;
  wire [1:0][3:0]   class_status;

  logic       queue_space;
  logic       queue_space_next;
  logic       last_pop;
  logic [1:0] retire_empty;

  assign class_write_gray[1] = express_write_gray;
  assign class_write_gray[0] = preempt_write_gray;
  assign class_desc_write_gray[1] = express_desc_write_gray;
  assign class_desc_write_gray[0] = preempt_desc_write_gray;
  assign class_desc_data[1] = express_desc_data;
  assign class_desc_data[0] = preempt_desc_data;
  assign class_read_data[1] = express_read_data;
  assign class_read_data[0] = preempt_read_data;

  for (genvar c = 0; c < 2; c++) begin : class_path
    localparam int DEPTH = (c == 1) ? (DESC_DEPTH + 1) / 2 : DESC_DEPTH / 2;

    logic [9:0]   write_sync;
    logic [3:0]   desc_write_sync;
    logic [9:0]   read_pointer;
    logic [9:0]   read_gray;
    logic [9:0]   read_next;
    logic         read_pending;
    logic         capture_valid;
    logic [31:0]  capture_data;
    logic [1:0]   pack_count;
    logic [95:0]  pack_data;
    logic [127:0] merged;
    logic         ready_full;
    logic         ready_first;
    logic [127:0] ready_data;
    logic         next_first;
    logic [8:0]   frame_words;
    logic         current_valid;
    logic         current_stopped;
    logic [9:0]   current_end;
    logic [10:0]  current_length;
    logic [3:0]   current_status;
    logic [3:0]   current_bytes;
    logic [3:0]   desc_count;
    logic [3:0]   desc_count_next;
    logic [3:0]   desc_read_gray;
    logic [2:0]   desc_index;
    logic         desc_seen;
    logic [9:0]   read_pointer_next;
    logic         current_valid_next;
    logic [9:0]   current_end_next;
    logic         nonempty;
    logic         desc_pending;
    logic         desc_fresh;
    logic         at_end;
    logic         space;
    logic         in_frame;
    logic         capture_desc;
    logic         stop_frame;
    logic         final_word;
    logic         ready_free;
    logic         form_full;
    logic         form_final;
    logic         form_partial;
    logic         form;
    logic [1:0]   pack_count_next;
    logic         ready_full_next;
    logic         at_end_next;
    logic         at_end_read;
    logic         end_hold_desc;
    logic         end_hold_current;
    logic         end_read_desc;
    logic         end_read_current;
    logic         at_end_hold;
    logic         last_hold;
    logic         more_hold;
    logic         release_next;
    logic         release_beat;
    logic         last_beat;

    sync_2ff #(.WIDTH(10)) u_write_sync (
      .clock    (clock),
      .data_in  (class_write_gray[c]),
      .data_out (write_sync)
    );

    sync_2ff #(.WIDTH(4)) u_desc_write_sync (
      .clock    (clock),
      .data_in  (class_desc_write_gray[c]),
      .data_out (desc_write_sync)
    );

    // visibility
    assign nonempty = (write_sync != read_gray);
    assign desc_pending = (desc_write_sync != desc_read_gray);

    // a descriptor that has just become visible while none is held cannot yet
    // be followed by a visible word of the next frame, which is published at
    // least two receive cycles later, so words may be read in the cycle before
    // the capture. a backlogged descriptor gets no such grace.
    assign desc_fresh = desc_pending && !desc_seen;
    assign in_frame = current_valid ? !at_end : (!desc_pending || desc_fresh);

    // three pack words, four ready words, at most two words in flight
    assign space = !ready_full || (({1'b0, pack_count} + {2'b00, read_pending} + {2'b00, capture_valid}) <= 3'd2);
    assign class_can_read[c] = reading && nonempty && space && in_frame;

    assign read_next = read_pointer + 10'd1;
    assign class_read_address[c] = read_pointer[8:0];
    assign class_read_gray[c] = read_gray;

    assign read_pointer_next = clear_pointers ? 10'd0 : (class_read[c] ? read_next : read_pointer);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        read_pointer <= 10'd0;
        read_gray <= 10'd0;
        read_pending <= 1'b0;
        capture_valid <= 1'b0;
      end else begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        read_pending <= class_read[c];
        capture_valid <= read_pending;
      end
    end

    // sram read data goes straight into these flops
    always_ff @(posedge read_clock) begin
      capture_data <= class_read_data[c];
    end

    // descriptor of the current frame
    assign capture_desc = reading && !current_valid && desc_pending;
    assign stop_frame = drain_armed && !current_valid && !desc_pending && !nonempty && (frame_words != 9'd0);

    assign current_valid_next = class_retire[c] ? 1'b0 : (current_valid || capture_desc || stop_frame);
    assign current_end_next = capture_desc ? class_desc_data[c][154:145] : (stop_frame ? read_pointer : current_end);

    // the end compare is registered to keep it out of the beat release path
    // both candidate end pointers are compared ahead of the capture decision
    assign end_hold_desc = (read_pointer == class_desc_data[c][154:145]);
    assign end_hold_current = (read_pointer == current_end);
    assign end_read_desc = (read_next == class_desc_data[c][154:145]);
    assign end_read_current = (read_next == current_end);
    assign at_end_hold = current_valid_next && (capture_desc ? end_hold_desc : (stop_frame || end_hold_current));
    assign at_end_read = current_valid_next && (capture_desc ? end_read_desc : (!stop_frame && end_read_current));
    assign at_end_next = class_read[c] ? at_end_read : at_end_hold;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        current_valid <= 1'b0;
        current_end <= 10'd0;
        at_end <= 1'b0;
      end else begin
        current_valid <= current_valid_next;
        current_end <= current_end_next;
        at_end <= at_end_next;
      end
    end

    logic [19:0] current_next;

    assign current_next = capture_desc ? {1'b0, class_desc_data[c][142:132], class_desc_data[c][131:128], class_desc_data[c][135:132] - 4'd1}
                                       : {1'b1, frame_words, 2'b00, STATUS_STOPPED, frame_words[1:0] - 2'd1, 2'b11};

    gated_register #(
      .WIDTH (20),
      .RESET (1'b1)
    ) u_current (
      .clock       (clock),
      .reset_n     (reset_n),
      .enable      (capture_desc || stop_frame),
      .test_enable (scan_enable),
      .data        (current_next),
      .value       ({current_stopped, current_length, current_status, current_bytes})
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        desc_seen <= 1'b0;
      else
        desc_seen <= desc_pending;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        frame_words <= 9'd0;
      else if (class_retire[c])
        frame_words <= 9'd0;
      else if (class_read[c])
        frame_words <= frame_words + 9'd1;
    end

    // the fifo entry frees when the frame's last beat leaves the reader, or when
    // the reader takes the descriptor of a frame without beats. the descriptor
    // queue copies the vector from the entry at that same edge
    assign desc_count_next = desc_count + 4'd1;
    assign class_desc_index[c] = desc_index;
    assign class_desc_read_gray[c] = desc_read_gray;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        desc_count <= 4'd0;
        desc_read_gray <= 4'd0;
        desc_index <= 3'd0;
      end else if (clear_pointers) begin
        desc_count <= 4'd0;
        desc_read_gray <= 4'd0;
        desc_index <= 3'd0;
      end else if (class_retire[c] && !current_stopped) begin
        desc_count <= desc_count_next;
        desc_read_gray <= desc_count_next ^ (desc_count_next >> 1);
        if (desc_index == 3'(DEPTH - 1))
          desc_index <= 3'd0;
        else
          desc_index <= desc_index + 3'd1;
      end
    end

    // beat packing
    assign final_word = capture_valid && at_end && !read_pending;
    assign ready_free = !ready_full || class_pop[c];
    assign form_full = capture_valid && (pack_count == 2'd3);
    assign form_final = final_word && ready_free;
    assign form_partial = !capture_valid && (pack_count != 2'd0) && at_end && !read_pending && ready_free;
    assign form = form_full || form_final || form_partial;

    for (genvar w = 0; w < 3; w++) begin : merge_word
      assign merged[32 * w +: 32] = (pack_count > 2'(w)) ? pack_data[32 * w +: 32] : capture_data;
    end
    assign merged[127:96] = capture_data;

    // Pack slices and the ready beat. Their gates take the port-stop enable into their own enable
    // and sit on the free clock, since a gate below the port-stop gate made the longest branch of
    // the core tree.
    for (genvar w = 0; w < 3; w++) begin : pack_word
      gated_register #(
        .WIDTH (32)
      ) u_pack (
        .clock       (clock),
        .reset_n     (1'b1),
        .enable      (datapath_enable && capture_valid && (pack_count == 2'(w))),
        .test_enable (scan_enable),
        .data        (capture_data),
        .value       (pack_data[32 * w +: 32])
      );
    end

    gated_register #(
      .WIDTH (128)
    ) u_ready (
      .clock       (clock),
      .reset_n     (1'b1),
      .enable      (datapath_enable && form),
      .test_enable (scan_enable),
      .data        (merged),
      .value       (ready_data)
    );

    assign pack_count_next = form ? 2'd0 : pack_count + {1'b0, capture_valid};
    assign ready_full_next = form || (ready_full && !class_pop[c]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        pack_count <= 2'd0;
        ready_full <= 1'b0;
        ready_first <= 1'b0;
        next_first <= 1'b1;
      end else begin
        pack_count <= pack_count_next;
        ready_full <= ready_full_next;
        if (form)
          ready_first <= next_first;
        if (class_retire[c])
          next_first <= 1'b1;
        else if (form)
          next_first <= 1'b0;
      end
    end

    // a full beat waits until a later word or the frame end is known. the
    // decision is taken from next-state values and registered so that the
    // arbiter sees flops. a later word visible now is still visible next cycle,
    // so the registered claim stays true. a word read now is such a later
    // word, so the read decision enters only at the last gate.
    assign last_hold = ready_full_next && at_end_hold && (pack_count_next == 2'd0) && !read_pending;
    assign more_hold = (pack_count_next != 2'd0) || read_pending || (current_valid_next ? !at_end_hold : (nonempty && (!desc_pending || desc_fresh)));
    assign release_next = ready_full_next && (class_read[c] || (last_hold ? queue_space_next : more_hold));
    assign class_ready_next[c] = ready_full_next;
    assign class_release_hold[c] = last_hold ? queue_space_next : more_hold;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        release_beat <= 1'b0;
        last_beat <= 1'b0;
      end else begin
        release_beat <= release_next;
        last_beat <= last_hold && !class_read[c];
      end
    end

    assign class_release[c] = release_beat;
    assign class_last[c] = last_beat;
    assign class_first[c] = ready_first;
    assign class_beat_data[c] = ready_data;
    assign class_last_bytes[c] = current_bytes;
    assign class_error[c] = (current_status[2:0] != 3'd0);

    assign class_empty_frame[c] = current_valid && (current_length == 11'd0) && !ready_full && (pack_count == 2'd0) && !read_pending && !capture_valid;
    assign class_idle[c] = !current_valid && !desc_pending && !nonempty && (frame_words == 9'd0) && (pack_count == 2'd0) && !ready_full && !read_pending && !capture_valid;

    assign class_vector[c] = current_stopped ? 128'd0 : class_desc_data[c][127:0];
    assign class_length[c] = current_length;
    assign class_status[c] = current_status;
  end

  // express words first
  assign class_read[1] = class_can_read[1];
  assign class_read[0] = class_can_read[0] && !class_can_read[1];

  assign express_read_enable = class_read[1];
  assign express_read_address = class_read_address[1];
  assign preempt_read_enable = class_read[0];
  assign preempt_read_address = class_read_address[0];
  assign express_read_gray = class_read_gray[1];
  assign preempt_read_gray = class_read_gray[0];
  assign express_desc_index = class_desc_index[1];
  assign preempt_desc_index = class_desc_index[0];
  assign express_desc_read_gray = class_desc_read_gray[1];
  assign preempt_desc_read_gray = class_desc_read_gray[0];

  // beat output, express first
  assign beat_class = class_release[1];

  // beat_valid has its own flop, used only by the arbiter, to drive the long
  // path there. it is the or of both release decisions, split on the express
  // read so that the read decision enters late.
  logic beat_offered;
  logic valid_express_read;
  logic valid_otherwise;

  assign valid_express_read = class_ready_next[1] || (class_ready_next[0] && class_release_hold[0]);
  assign valid_otherwise = (class_ready_next[1] && class_release_hold[1]) || (class_ready_next[0] && (class_can_read[0] || class_release_hold[0]));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= class_can_read[1] ? valid_express_read : valid_otherwise;
  end

  assign beat_data = class_beat_data[beat_class];
  assign beat_first = class_first[beat_class];
  assign beat_last = class_last[beat_class];
  assign beat_bytes = beat_last ? class_last_bytes[beat_class] : 4'd15;
  assign beat_error = beat_last && class_error[beat_class];

  assign beat_offered = class_release[1] || class_release[0];
  assign class_pop[1] = beat_offered && beat_ready && beat_class;
  assign class_pop[0] = beat_offered && beat_ready && !beat_class;

  // frames leave the reader with their last beat, or alone when empty
  assign last_pop = beat_offered && beat_ready && beat_last;
  assign retire_empty[1] = class_empty_frame[1] && queue_space && !(beat_offered && beat_last);
  assign retire_empty[0] = class_empty_frame[0] && queue_space && !(beat_offered && beat_last) && !class_empty_frame[1];
  assign class_retire[1] = (last_pop && beat_class) || retire_empty[1];
  assign class_retire[0] = (last_pop && !beat_class) || retire_empty[0];

  assign drain_done = class_idle[1] && class_idle[0] && !desc_valid;

  // descriptor queue of two. its registers are written whenever an entry is
  // offered into a free place, so that beat_ready reaches only the count
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_offer;
  logic         queue_pop;
  logic         push_class;
  logic [143:0] push_entry;
  logic [143:0] queue_head;
  logic [143:0] queue_next;
  logic [1:0]   queue_count_next;

  assign queue_space = (queue_count != 2'd2);
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  assign queue_space_next = (queue_count_next != 2'd2);
  assign queue_push = last_pop || retire_empty[1] || retire_empty[0];
  assign queue_offer = (beat_offered && beat_last) || retire_empty[1] || retire_empty[0];
  assign push_class = (beat_offered && beat_last) ? beat_class : class_empty_frame[1];
  assign push_entry = {class_vector[push_class], push_class, class_length[push_class], class_status[push_class]};
  assign queue_pop = desc_valid && desc_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      desc_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      desc_valid <= (queue_count_next != 2'd0);
    end
  end

  logic         head_load;
  logic [143:0] head_next;

  assign head_load = (queue_offer && (queue_count == 2'd0)) || queue_pop;
  assign head_next = ((queue_count == 2'd0) || (queue_count == 2'd1)) ? push_entry : queue_next;

  gated_register #(
    .WIDTH (144)
  ) u_queue_head (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (head_load),
    .test_enable (scan_enable),
    .data        (head_next),
    .value       (queue_head)
  );

  gated_register #(
    .WIDTH (144)
  ) u_queue_next (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (queue_offer && queue_space),
    .test_enable (scan_enable),
    .data        (push_entry),
    .value       (queue_next)
  );

  assign desc_vector = queue_head[143:16];
  assign desc_class = queue_head[15];
  assign desc_length = queue_head[14:4];
  assign desc_status = queue_head[3:0];

  // receive events
  logic [19:0] event_sync;

  sync_2ff #(.WIDTH(20)) u_event_sync (
    .clock    (clock),
    .data_in  (event_gray),
    .data_out (event_sync)
  );

  for (genvar e = 0; e < 5; e++) begin : event_path
    logic [3:0] event_gray_sync;
    logic [3:0] event_count;
    logic [3:0] event_copy;

    assign event_gray_sync = event_sync[4 * e +: 4];
    assign event_count[3] = event_gray_sync[3];
    assign event_count[2] = event_count[3] ^ event_gray_sync[2];
    assign event_count[1] = event_count[2] ^ event_gray_sync[1];
    assign event_count[0] = event_count[1] ^ event_gray_sync[0];

    // the copy steps once a cycle, so two steps caught in one sample still give two pulses
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        event_copy <= 4'd0;
        event_pulse[e] <= 1'b0;
      end else if (flushed) begin
        event_copy <= event_count;
        event_pulse[e] <= 1'b0;
      end else begin
        event_pulse[e] <= (event_count != event_copy);
        if (event_count != event_copy)
          event_copy <= event_copy + 4'd1;
      end
    end
  end

endmodule
