module rx_frag_seq (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       running,
  input  logic       start_valid,
  input  logic [2:0] start_kind,
  input  logic [1:0] start_frame,
  input  logic [1:0] start_fragment,
  input  logic       start_fragment_valid,
  input  logic       end_valid,
  input  logic       end_terminate,
  input  logic [2:0] end_kind,
  input  logic       mcrc_match,
  input  logic       express_refuse,
  input  logic       preempt_open,
  input  logic       preempt_refuse,
  output logic       express_start,
  output logic       preempt_start,
  output logic       preempt_continue,
  output logic       preempt_abort,
  output logic       verify_pulse,
  output logic       respond_pulse,
  output logic [4:0] event_pulse
);

  localparam logic [2:0] KIND_EXPRESS = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_CONTINUE = 3'd2;
  localparam logic [2:0] KIND_VERIFY = 3'd3;
  localparam logic [2:0] KIND_RESPOND = 3'd4;
  localparam logic [2:0] KIND_ERRED = 3'd5;

  logic [1:0] preempt_frame;
  logic [1:0] preempt_expected;
  logic       verify_end;
  logic       respond_end;
  logic       in_sequence;
  logic       erred;
  logic       orphan;
  logic       refused;

  // start of an mpacket
  assign in_sequence = (start_frame == preempt_frame) && start_fragment_valid && (start_fragment == preempt_expected);

  always_comb begin
    express_start = 1'b0;
    preempt_start = 1'b0;
    preempt_continue = 1'b0;
    preempt_abort = 1'b0;
    erred = 1'b0;
    orphan = 1'b0;
    refused = 1'b0;
    if (running && start_valid) begin
      case (start_kind)
        KIND_EXPRESS: begin
          express_start = !express_refuse;
          refused = express_refuse;
        end
        KIND_START: begin
          preempt_abort = preempt_open;
          preempt_start = !preempt_refuse;
          refused = preempt_refuse;
        end
        KIND_CONTINUE: begin
          preempt_continue = preempt_open && in_sequence;
          preempt_abort = preempt_open && !in_sequence;
          orphan = !preempt_open;
        end
        KIND_ERRED: erred = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (preempt_start) begin
      preempt_frame <= start_frame;
      preempt_expected <= 2'd0;
    end else if (preempt_continue) begin
      preempt_expected <= preempt_expected + 2'd1;
    end
  end

  // verify and respond, one cycle after the end word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      verify_end <= 1'b0;
      respond_end <= 1'b0;
      verify_pulse <= 1'b0;
      respond_pulse <= 1'b0;
    end else begin
      verify_end <= end_valid && end_terminate && (end_kind == KIND_VERIFY);
      respond_end <= end_valid && end_terminate && (end_kind == KIND_RESPOND);
      verify_pulse <= verify_end && mcrc_match;
      respond_pulse <= respond_end && mcrc_match;
    end
  end

  assign event_pulse[0] = erred;
  assign event_pulse[1] = orphan;
  assign event_pulse[2] = running && verify_pulse;
  assign event_pulse[3] = running && respond_pulse;
  assign event_pulse[4] = refused;

endmodule
