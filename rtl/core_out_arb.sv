module core_out_arb (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic [3:0]        beat_valid,
  output logic [3:0]        beat_ready,
  input  logic [3:0][127:0] beat_data,
  input  logic [3:0]        beat_class,
  input  logic [3:0]        beat_first,
  input  logic [3:0]        beat_last,
  input  logic [3:0][3:0]   beat_bytes,
  input  logic [3:0]        beat_error,
  input  logic [3:0]        reader_desc_valid,
  output logic [3:0]        reader_desc_ready,
  input  logic [3:0][127:0] reader_desc_vector,
  input  logic [3:0]        reader_desc_class,
  input  logic [3:0][10:0]  reader_desc_length,
  input  logic [3:0][3:0]   reader_desc_status,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic [1:0]        out_port,
  output logic              out_class,
  output logic              out_first,
  output logic              out_last,
  output logic [3:0]        out_bytes,
  output logic              out_error,
  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [127:0]      desc_vector,
  output logic [1:0]        desc_port,
  output logic              desc_class,
  output logic [10:0]       desc_length,
  output logic [3:0]        desc_status
);

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] turn);
    logic [3:0] grant;
    logic [1:0] index;
    grant = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      index = turn + 2'(step);
      if (request[index]) begin
        grant = 4'd0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] grant);
    logic [1:0] index;
    index = 2'd0;
    for (int reader = 0; reader < 4; reader++) begin
      if (grant[reader])
        index = 2'(reader);
    end
    return index;
  endfunction

  // the beat bus ends in an output register and a skid register. the readers
  // see only whether the skid register is empty, so out_ready, which arrives
  // late in the cycle, loads those two registers and nothing else. the skid
  // register is written on every grant, which is safe because a grant needs
  // it empty, so out_ready reaches only its valid flag and out_*.

  // beat arbitration. ahead of each cycle the turn is decoded into the set of
  // readers that rank above each reader, so the grant is two gates from the
  // reader flops.
  logic [3:0]      beat_above [4];
  logic [3:0]      beat_winner;
  logic [3:0]      beat_grant;
  logic [1:0]      beat_index;
  logic            beat_fire;
  logic            beat_free;
  logic            beat_skid_valid;
  logic [127:0]    beat_selected;
  logic [127:0]    beat_skid_data;
  logic [1:0]      beat_skid_port;
  logic            beat_skid_class;
  logic            beat_skid_first;
  logic            beat_skid_last;
  logic [3:0]      beat_skid_bytes;
  logic            beat_skid_error;

  // the data select leaves out the skid flag, since the selected beat is
  // taken only on a grant
  for (genvar reader = 0; reader < 4; reader++) begin : beat_rank
    assign beat_winner[reader] = beat_valid[reader] && ((beat_valid & beat_above[reader]) == 4'd0);
  end

  assign beat_grant = beat_skid_valid ? 4'd0 : beat_winner;

  assign beat_index = encode(beat_grant);
  assign beat_fire = (beat_grant != 4'd0);
  assign beat_ready = beat_grant;
  assign beat_free = !out_valid || out_ready;

  always_comb begin
    beat_selected = 128'd0;
    for (int reader = 0; reader < 4; reader++) begin
      if (beat_winner[reader])
        beat_selected = beat_selected | beat_data[reader];
    end
  end

  // reader r ranks above reader q when it comes earlier from the turn on
  function automatic logic [3:0] ranked_above(input logic [1:0] turn, input logic [1:0] reader);
    logic [3:0] above;
    logic [1:0] index;
    above = 4'd0;
    for (int step = 0; step < 4; step++) begin
      index = turn + 2'(step);
      if (index == reader)
        break;
      above[index] = 1'b1;
    end
    return above;
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int reader = 0; reader < 4; reader++)
        beat_above[reader] <= ranked_above(2'd0, 2'(reader));
      beat_skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (beat_fire) begin
        for (int reader = 0; reader < 4; reader++)
          beat_above[reader] <= ranked_above(beat_index + 2'd1, 2'(reader));
      end
      if (beat_free) begin
        out_valid <= beat_skid_valid || beat_fire;
        beat_skid_valid <= 1'b0;
      end else if (beat_fire) begin
        beat_skid_valid <= 1'b1;
      end
    end
  end

  // output and skid registers. the output takes the skid beat when one waits, else the granted one
  logic       out_load;
  logic [9:0] beat_tag;

  assign out_load = beat_free && (beat_skid_valid || beat_fire);
  assign beat_tag = {beat_index, beat_class[beat_index], beat_first[beat_index], beat_last[beat_index], beat_bytes[beat_index], beat_error[beat_index]};

  gated_register #(
    .WIDTH (10),
    .RESET (1'b1)
  ) u_out_tag (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (out_load),
    .test_enable (scan_enable),
    .data        (beat_skid_valid ? {beat_skid_port, beat_skid_class, beat_skid_first, beat_skid_last, beat_skid_bytes, beat_skid_error} : beat_tag),
    .value       ({out_port, out_class, out_first, out_last, out_bytes, out_error})
  );

  gated_register #(
    .WIDTH (128)
  ) u_out_data (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (out_load),
    .test_enable (scan_enable),
    .data        (beat_skid_valid ? beat_skid_data : beat_selected),
    .value       (out_data)
  );

  gated_register #(
    .WIDTH (10)
  ) u_skid_tag (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (beat_fire),
    .test_enable (scan_enable),
    .data        (beat_tag),
    .value       ({beat_skid_port, beat_skid_class, beat_skid_first, beat_skid_last, beat_skid_bytes, beat_skid_error})
  );

  gated_register #(
    .WIDTH (128)
  ) u_skid_data (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (beat_fire),
    .test_enable (scan_enable),
    .data        (beat_selected),
    .value       (beat_skid_data)
  );

  // descriptor arbitration. a reader keeps its descriptor until it has left on
  // desc_*, so its count of untransferred descriptors is exact. desc_ready to
  // the reader is returned one cycle after the transfer to keep the late
  // desc_ready away from the reader queue.
  logic [3:0] desc_blocked;
  logic [3:0] desc_request;
  logic [3:0] desc_inflight;
  logic [3:0] desc_done;
  logic [1:0] desc_turn;
  logic [3:0] desc_choice;
  logic [1:0] desc_index;
  logic       desc_load;
  logic       desc_free;

  // a port's descriptor waits while its last beat is still held here, so it
  // appears only after that beat has transferred
  for (genvar reader = 0; reader < 4; reader++) begin : desc_hold
    assign desc_blocked[reader] = (out_valid && out_last && (out_port == 2'(reader))) || (beat_skid_valid && beat_skid_last && (beat_skid_port == 2'(reader)));
  end

  assign desc_request = reader_desc_valid & ~desc_inflight & ~desc_blocked;
  assign desc_choice = round_robin(desc_request, desc_turn);
  assign desc_index = encode(desc_choice);
  assign desc_free = !desc_valid || desc_ready;
  assign desc_load = desc_free && (desc_choice != 4'd0);
  assign reader_desc_ready = desc_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      desc_turn <= 2'd0;
      desc_valid <= 1'b0;
      desc_done <= 4'd0;
      desc_inflight <= 4'd0;
    end else begin
      if (desc_load)
        desc_turn <= desc_index + 2'd1;
      if (desc_free)
        desc_valid <= desc_load;
      for (int reader = 0; reader < 4; reader++) begin
        desc_done[reader] <= desc_valid && desc_ready && (desc_port == 2'(reader));
        if (desc_load && (desc_index == 2'(reader)))
          desc_inflight[reader] <= 1'b1;
        else if (desc_done[reader])
          desc_inflight[reader] <= 1'b0;
      end
    end
  end

  gated_register #(
    .WIDTH (18),
    .RESET (1'b1)
  ) u_desc_tag (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (desc_load),
    .test_enable (scan_enable),
    .data        ({desc_index, reader_desc_class[desc_index], reader_desc_length[desc_index], reader_desc_status[desc_index]}),
    .value       ({desc_port, desc_class, desc_length, desc_status})
  );

  gated_register #(
    .WIDTH (128)
  ) u_desc_vector (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (desc_load),
    .test_enable (scan_enable),
    .data        (reader_desc_vector[desc_index]),
    .value       (desc_vector)
  );

endmodule
