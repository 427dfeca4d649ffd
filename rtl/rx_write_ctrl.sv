module rx_write_ctrl #(
  parameter int DEPTH = 2,
  parameter bit PREEMPT = 1'b0
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         enable,
  input  logic         clear,
  input  logic [31:0]  word,
  input  logic         end_valid,
  input  logic [1:0]   end_lane,
  input  logic         end_terminate,
  input  logic         continue_valid,
  input  logic [2:0]   start_offset,
  input  logic [1:0]   start_shift,
  input  logic         start_frame,
  input  logic         start_continue,
  input  logic         abort_open,
  input  logic         crc_match,
  input  logic         mcrc_match,
  input  logic [9:0]   read_gray,
  input  logic [3:0]   desc_read_gray,
  input  logic [2:0]   desc_index,
  output logic         write_enable,
  output logic [8:0]   write_address,
  output logic [31:0]  write_data,
  output logic [9:0]   write_gray,
  output logic [154:0] desc_data,
  output logic [3:0]   desc_write_gray,
  output logic         frame_open,
  output logic         refuse_start
);

  localparam logic [2:0] STATUS_GOOD = 3'd0;
  localparam logic [2:0] STATUS_CRC_ERROR = 3'd1;
  localparam logic [2:0] STATUS_ABORTED = 3'd2;
  localparam logic [2:0] STATUS_UNDERSIZE = 3'd3;
  localparam logic [2:0] STATUS_OVERSIZE = 3'd4;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd5;

  localparam logic [10:0] MAXIMUM_LENGTH = 11'd2000;
  localparam logic [8:0] MAXIMUM_WORDS = 9'd500;
  localparam logic [10:0] MINIMUM_LENGTH = 11'd64;

  function automatic logic [31:0] rotate(input logic [31:0] value, input logic [1:0] shift);
    logic [63:0] doubled;
    doubled = {value, value};
    return doubled[32 - 8 * int'(shift) +: 32];
  endfunction

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int position = 8; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  function automatic logic [9:0] gray_increment(input logic [9:0] gray);
    logic [9:0] binary;
    binary = gray_to_binary(gray) + 10'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] header_index(input logic [8:0] index);
    return (index < 9'd5) ? 3'(index) : 3'd7;
  endfunction

  // Express frames are never continued or aborted between fragments, and their controller has both
  // inputs tied low. Qualified by PREEMPT here, they take the logic behind them out of the express
  // controller at synthesis, where 12 nets of up to 39 loads had hung on constants.
  logic        continue_start;
  logic        abort_request;
  assign continue_start = PREEMPT && start_continue;
  assign abort_request = PREEMPT && abort_open;

  // control state, cleared by reset and outside the run state
  logic        open;
  logic        writing;
  logic        snap_valid;
  logic        snap_current;
  logic [2:0]  ahead;
  logic        close_fresh;
  logic        waiting_valid;
  logic        skid_valid;
  logic        skid_fresh;
  logic        hold;
  logic        store_pending;

  // open frame
  logic [9:0]  start_pointer;
  logic [9:0]  word_pointer;
  logic [10:0] count;
  logic [31:0] merge;
  logic [31:0] last_word;
  logic [1:0]  shift;
  logic [9:0]  next_pointer;

  // end of an mpacket, waiting for its crc result
  logic        snap_terminate;
  logic [10:0] snap_count;
  logic [9:0]  snap_pointer;
  logic [9:0]  snap_start;
  logic [31:0] terminal;
  logic        snap_fits;
  logic        snap_partial;
  logic [8:0]  snap_words;
  logic        after_partial;

  // closed frames: the last close, which a waiting frame keeps, and the oldest closed frame
  // whose descriptor has not stepped the count
  logic [9:0]  waiting_end;
  logic [10:0] waiting_length;
  logic [2:0]  waiting_status;
  logic        head_valid;
  logic        head_due;
  logic [9:0]  head_end;
  logic [154:0] head_entry;

  // publishing
  logic [9:0]  publish_pointer;
  logic [9:0]  publish_gray;
  logic [9:0]  floor_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  skid_address;
  logic [31:0] skid_data;
  logic [2:0]  skid_index;

  // merge of the current mpacket or of a continuation
  logic        current_active;
  logic [2:0]  current_bytes;
  logic [2:0]  continue_bytes;
  logic        merge_active;
  logic [2:0]  merge_bytes;
  logic [31:0] rotated;
  logic [31:0] combined;
  logic [31:0] merge_after;
  logic [1:0]  fill;
  logic        completed;
  logic [10:0] count_after;
  logic [8:0]  word_index;
  logic [9:0]  pointer_after;
  logic        complete_needed;
  logic        complete_free;
  logic        overflow_now;
  logic        oversize_now;
  logic        early_close;
  logic [9:0]  early_end;
  logic [10:0] early_length;
  logic [2:0]  early_status;
  logic        packet_ends;
  logic        terminal_free;
  logic [9:0]  abort_end_now;

  // abort of an idle open frame
  logic        open_free;
  logic        abort_write;
  logic [9:0]  abort_end;
  logic [10:0] abort_length;
  logic [2:0]  abort_status;

  // crc outcome of the last end
  logic        outcome_keep;
  logic        outcome_drop;
  logic        outcome_close;
  logic [2:0]  outcome_base;
  logic        outcome_write;
  logic [9:0]  outcome_end;
  logic [10:0] outcome_length;
  logic [2:0]  outcome_status;

  // close of this cycle
  logic        close_now;
  logic [9:0]  close_end;
  logic [10:0] close_length;
  logic [2:0]  close_status;
  logic [9:0]  frame_start;

  // write port
  logic        terminal_request;
  logic [9:0]  terminal_address;
  logic [31:0] terminal_data;
  logic [2:0]  terminal_index;
  logic        complete_request;
  logic        write_load;
  logic [9:0]  load_address;
  logic [31:0] load_data;
  logic [2:0]  load_index;
  logic        skid_load;
  logic        skid_keep;
  logic [2:0]  header_slot;
  logic        header_shown;
  logic        header_update;
  logic        write_request;
  logic        write_wrap;
  logic [9:0]  write_room;
  logic [9:0]  write_ahead;

  // publish and descriptor
  logic [9:0]  floor_next;
  logic        blocked;
  logic        publish;
  logic        commit;
  logic        store;
  logic        store_space;
  logic        fifo_full;
  logic        fifo_last;
  logic [127:0] vector;
  logic        vlan_tagged;
  logic [154:0] entry;
  logic [9:0]  read_binary;

  assign fill = count[1:0];
  assign word_index = count[10:2];

  // free word check against the synchronized read pointer
  function automatic logic word_free(input logic [9:0] address, input logic [9:0] reader);
    logic [9:0] distance;
    distance = address - reader;
    return (distance < 10'd512);
  endfunction

  // bytes of this word for this class
  assign current_active = writing && (continue_valid || end_valid);
  assign current_bytes = continue_valid ? 3'd4 : {1'b0, end_lane};
  assign continue_bytes = 3'd4 - start_offset;
  assign merge_active = current_active || continue_start;
  assign merge_bytes = current_active ? current_bytes : continue_bytes;
  assign rotated = rotate(word, current_active ? shift : start_shift);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      combined[8 * lane +: 8] = (lane >= int'(fill)) ? rotated[8 * lane +: 8] : merge[8 * lane +: 8];
    end
  end

  assign completed = merge_active && ({1'b0, fill} + merge_bytes >= 3'd4);
  assign count_after = count + {8'd0, merge_bytes};
  assign pointer_after = word_pointer + {9'd0, completed};
  assign merge_after = completed ? rotated : combined;

  // limits met inside the mpacket
  assign complete_needed = completed && (word_index < MAXIMUM_WORDS);
  assign complete_free = word_free(word_pointer, read_pointer);
  assign overflow_now = complete_needed && !complete_free;
  assign oversize_now = merge_active && (count_after > MAXIMUM_LENGTH + 11'd4) && !overflow_now;
  assign early_close = overflow_now || oversize_now;
  assign early_end = overflow_now ? word_pointer : start_pointer + {1'b0, MAXIMUM_WORDS};
  assign early_length = overflow_now ? {word_index, 2'b00} : MAXIMUM_LENGTH;
  assign early_status = overflow_now ? STATUS_OVERFLOW : STATUS_OVERSIZE;
  assign packet_ends = current_active && end_valid && !early_close;

  // end of a frame aborted in this word, for a frame that starts in the same word
  assign terminal_free = word_free(pointer_after, read_pointer);
  assign after_partial = (count_after[1:0] != 2'd0);
  always_comb begin
    if (count_after > MAXIMUM_LENGTH) begin
      abort_end_now = start_pointer + {1'b0, MAXIMUM_WORDS};
    end else if (after_partial && terminal_free) begin
      abort_end_now = pointer_after + 10'd1;
    end else begin
      abort_end_now = pointer_after;
    end
  end

  // abort of an open frame between fragments
  assign open_free = word_free(word_pointer, read_pointer);
  assign abort_write = abort_request && (fill != 2'd0) && open_free;
  assign abort_end = abort_write ? word_pointer + 10'd1 : word_pointer;
  assign abort_length = (fill == 2'd0 || open_free) ? count : {word_index, 2'b00};
  assign abort_status = (fill == 2'd0 || open_free) ? STATUS_ABORTED : STATUS_OVERFLOW;

  // outcome of an mpacket end one cycle later, with its crc compare
  assign snap_partial = (snap_count[1:0] != 2'd0);
  assign snap_words = snap_count[10:2];

  always_comb begin
    outcome_base = crc_match ? STATUS_GOOD : STATUS_CRC_ERROR;
    if (!snap_terminate) begin
      outcome_keep = 1'b1;
      outcome_drop = 1'b0;
      outcome_base = STATUS_ABORTED;
    end else if (PREEMPT) begin
      outcome_keep = !mcrc_match;
      outcome_drop = 1'b0;
    end else begin
      outcome_keep = !mcrc_match;
      outcome_drop = mcrc_match;
    end
    outcome_close = snap_valid && (outcome_keep || outcome_drop);
    outcome_write = 1'b0;
    if (outcome_drop) begin
      outcome_length = snap_count - 11'd4;
      outcome_end = snap_partial ? snap_pointer : snap_pointer - 10'd1;
      outcome_status = STATUS_CRC_ERROR;
    end else if (snap_count > MAXIMUM_LENGTH) begin
      outcome_length = MAXIMUM_LENGTH;
      outcome_end = snap_start + {1'b0, MAXIMUM_WORDS};
      outcome_status = STATUS_OVERSIZE;
    end else if (snap_partial && !snap_fits) begin
      outcome_length = {snap_words, 2'b00};
      outcome_end = snap_pointer;
      outcome_status = STATUS_OVERFLOW;
    end else begin
      outcome_length = snap_count;
      outcome_end = snap_partial ? snap_pointer + 10'd1 : snap_pointer;
      outcome_status = (outcome_base == STATUS_GOOD && snap_count < MINIMUM_LENGTH) ? STATUS_UNDERSIZE : outcome_base;
      outcome_write = outcome_close && snap_partial;
    end
  end

  // at most one frame of the class closes in a cycle
  always_comb begin
    close_now = 1'b1;
    close_end = outcome_end;
    close_length = outcome_length;
    close_status = outcome_status;
    if (outcome_close) begin
      close_end = outcome_end;
    end else if (early_close) begin
      close_end = early_end;
      close_length = early_length;
      close_status = early_status;
    end else if (abort_request) begin
      close_end = abort_end;
      close_length = abort_length;
      close_status = abort_status;
    end else begin
      close_now = 1'b0;
    end
  end

  // a new frame starts where the last one ended
  always_comb begin
    if (packet_ends) begin
      frame_start = abort_end_now;
    end else if (close_now) begin
      frame_start = close_end;
    end else begin
      frame_start = next_pointer;
    end
  end

  // write port, terminal words first
  always_comb begin
    terminal_request = outcome_write || abort_write;
    terminal_address = outcome_write ? snap_pointer : word_pointer;
    terminal_data = outcome_write ? terminal : merge;
    terminal_index = outcome_write ? header_index(snap_words) : header_index(word_index);
    complete_request = complete_needed && complete_free;
    write_load = terminal_request || skid_valid || complete_request;
    skid_load = 1'b0;
    skid_keep = 1'b0;
    if (terminal_request) begin
      load_address = terminal_address;
      load_data = terminal_data;
      load_index = terminal_index;
      skid_keep = skid_valid;
      skid_load = complete_request;
    end else if (skid_valid) begin
      load_address = skid_address;
      load_data = skid_data;
      load_index = skid_index;
      skid_load = complete_request;
    end else begin
      load_address = word_pointer;
      load_data = combined;
      load_index = header_index(word_index);
    end
  end

  // confirmed words: a word is known to be data once the next word completes
  always_comb begin
    if (outcome_close) begin
      floor_next = outcome_end;
    end else if (early_close) begin
      floor_next = early_end;
    end else if (abort_request) begin
      floor_next = abort_end;
    end else if (completed) begin
      floor_next = word_pointer;
    end else begin
      floor_next = floor_pointer;
    end
  end

  assign blocked = (skid_valid && publish_pointer == skid_address)
                || (write_load && publish_pointer == load_address)
                || (head_valid && publish_pointer == head_end)
                || hold;
  assign publish = enable && (floor_next != publish_pointer) && !blocked;

  // The closed frames of the class whose descriptors have not stepped the count are, in order,
  // the ahead entries already stored in the fifo from the commit index on, then at most one
  // frame that found every entry taken and waits. The oldest of them is the head, whose end
  // pointer the publish stops at until its descriptor commits.
  assign head_valid = (ahead != 3'd0) || waiting_valid;
  assign head_end = (ahead != 3'd0) ? head_entry[154:145] : waiting_end;
  // a frame closed early or aborted commits two cycles after its close at the soonest
  assign head_due = !close_fresh;

  assign commit = enable && (ahead != 3'd0) && head_due
               && ((publish_pointer == head_end) || (publish && publish_pointer + 10'd1 == head_end));

  // a frame takes an entry in the cycle it closes if one is free, else it waits until one
  // frees; its entry is written from the last-close record one cycle later, at the latest
  // together with its count step, while the header context still holds that frame
  assign store = enable && store_space && (close_now || waiting_valid);

  // frame state for the sequencer
  assign frame_open = open && !writing && !(outcome_close && snap_current);
  // a start is refused while a frame of the class waits, or when the frame it cuts finds every
  // entry taken; a start that cuts the writing frame while an earlier frame closes from the
  // snap stage brings two closes, and the second finds no entry when only one is left
  assign refuse_start = waiting_valid || (fifo_full && (outcome_close || writing || open))
                     || (outcome_close && writing && fifo_last);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
      writing <= 1'b0;
      snap_valid <= 1'b0;
      snap_current <= 1'b0;
      ahead <= 3'd0;
      close_fresh <= 1'b0;
      waiting_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      hold <= 1'b0;
    end else if (!enable) begin
      open <= 1'b0;
      writing <= 1'b0;
      snap_valid <= 1'b0;
      snap_current <= 1'b0;
      ahead <= 3'd0;
      close_fresh <= 1'b0;
      waiting_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      hold <= 1'b0;
    end else begin
      snap_valid <= packet_ends;
      snap_current <= packet_ends && !start_frame;

      // open frame
      if (start_frame) begin
        open <= 1'b1;
        writing <= 1'b1;
      end else begin
        if (continue_start) begin
          writing <= 1'b1;
        end else if (early_close || packet_ends) begin
          writing <= 1'b0;
        end
        if (early_close || abort_request || (outcome_close && snap_current)) begin
          open <= 1'b0;
        end
      end

      // stored and waiting descriptors
      hold <= commit;
      ahead <= ahead + {2'd0, store} - {2'd0, commit};
      close_fresh <= close_now && !outcome_close && store && (ahead == {2'd0, commit});
      if (store) begin
        waiting_valid <= 1'b0;
      end else if (close_now) begin
        waiting_valid <= 1'b1;
      end

      // skid for a word that lost the write port
      skid_fresh <= skid_load;
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (!skid_keep) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // datapath of the open frame
  always_ff @(posedge clock) begin
    if (clear) begin
      start_pointer <= 10'd0;
      word_pointer <= 10'd0;
      next_pointer <= 10'd0;
      count <= 11'd0;
    end else if (start_frame) begin
      start_pointer <= frame_start;
      word_pointer <= frame_start;
      count <= {8'd0, continue_bytes};
      merge <= rotate(word, start_shift);
      shift <= start_shift;
    end else if (packet_ends) begin
      count <= count_after - 11'd4;
      word_pointer <= pointer_after - 10'd1;
      if (PREEMPT) begin
        merge <= completed ? combined : last_word;
      end
    end else if (merge_active && !early_close) begin
      count <= count_after;
      word_pointer <= pointer_after;
      merge <= merge_after;
      if (continue_start) begin
        shift <= start_shift;
      end
    end
    if (completed) begin
      last_word <= combined;
    end
    if (!clear && close_now) begin
      next_pointer <= close_end;
    end
  end

  gated_register #(
    .WIDTH (65)
  ) u_snap (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (packet_ends),
    .test_enable (scan_enable),
    .data        ({end_terminate, count_after, pointer_after, start_pointer, merge_after, terminal_free}),
    .value       ({snap_terminate, snap_count, snap_pointer, snap_start, terminal, snap_fits})
  );

  // record of the last close, written to the entry one cycle later or kept while it waits
  gated_register #(
    .WIDTH (24)
  ) u_waiting (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (close_now),
    .test_enable (scan_enable),
    .data        ({close_end, close_length, close_status}),
    .value       ({waiting_end, waiting_length, waiting_status})
  );

  // skid register
  gated_register #(
    .WIDTH (45)
  ) u_skid (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .data        ({word_pointer, combined, header_index(word_index)}),
    .value       ({skid_address, skid_data, skid_index})
  );

  // The entry store and the sram write are decided one edge ahead in flops that the port
  // reset does not clear, so a store or write decided before a reset completes whole at
  // the next edge, where a pointer or count step that needs it may also land.
  always_ff @(posedge clock) begin
    store_pending <= enable && store;
  end

  // sram write registers, never reset
  always_ff @(posedge clock) begin
    write_request <= enable && write_load;
    write_wrap <= load_address[9];
    write_address <= load_address[8:0];
    write_data <= load_data;
    header_slot <= load_index;
    header_shown <= terminal_request;
    // a word from the skid already reached the header context when it entered the skid,
    // so it is not written there again, where it could cover a newer frame's bytes
    header_update <= enable && write_load && (terminal_request || !skid_valid);
  end

  // published pointer, stepped from its own gray register
  always_ff @(posedge clock) begin
    if (clear) begin
      publish_pointer <= 10'd0;
      publish_gray <= 10'd0;
      floor_pointer <= 10'd0;
    end else begin
      floor_pointer <= floor_next;
      if (publish) begin
        publish_pointer <= publish_pointer + 10'd1;
        publish_gray <= gray_increment(publish_gray);
      end
    end
  end

  assign write_gray = publish_gray;

  // A write whose address registers caught a port reset halfway can point anywhere, so the
  // macro takes no write among the words published and not yet freed. Every write that the
  // controller issues lies ahead of the published pointer and inside the free space.
  assign write_room = read_pointer + 10'd512 - publish_pointer;
  assign write_ahead = {write_wrap, write_address} - publish_pointer;
  assign write_enable = write_request && (write_ahead < write_room);

  // a published word is never written again, and the skid never holds two words
  always @(posedge clock) begin
    if (enable && write_load) begin
      assert ((load_address - publish_pointer) < 10'd512);
    end
    if (enable) begin
      assert (!(terminal_request && skid_valid && complete_request));
    end
    if (write_request) begin
      assert (write_ahead < write_room);
    end
    // a waiting frame is the last close of its class until it takes an entry
    if (enable) begin
      assert (!(waiting_valid && close_now));
    end
  end

  // read pointer from the core, already synchronized
  assign read_binary = gray_to_binary(read_gray);

  always_ff @(posedge clock) begin
    read_pointer <= read_binary;
  end

  rx_header_parse u_header (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .update_valid (header_update),
    .update_index (header_slot),
    .update_data  (write_data),
    .update_shown (header_shown),
    .skid_valid   (skid_fresh),
    .skid_index   (skid_index),
    .skid_data    (skid_data),
    .length       (waiting_length),
    .vector       (vector),
    .vlan_tagged  (vlan_tagged)
  );

  assign entry = {waiting_end, waiting_length[1:0] - 2'd1, waiting_length, vlan_tagged, waiting_status, vector};

  desc_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (155)
  ) u_fifo (
    .clock       (clock),
    .scan_enable (scan_enable),
    .clear       (clear),
    .store       (store_pending),
    .store_data  (entry),
    .ahead       (ahead),
    .commit      (commit),
    .read_gray   (desc_read_gray),
    .read_index  (desc_index),
    .read_data   (desc_data),
    .write_gray  (desc_write_gray),
    .head_data   (head_entry),
    .store_space (store_space),
    .full        (fifo_full),
    .last        (fifo_last)
  );

endmodule
