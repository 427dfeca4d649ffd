// bound to the rtl by make bench only: the sign-off runs the bench on netlists,
// where these modules no longer exist

// an express frame never closes in the cycle that commits a waiting descriptor
module write_ctrl_checks #(
  parameter bit PREEMPT = 1'b0
) (
  input logic clock,
  input logic enable,
  input logic commit,
  input logic waiting_valid,
  input logic close_now
);

  always @(posedge clock) begin
    if (!PREEMPT && enable && commit && waiting_valid)
      assert (!close_now)
        else $error("express close in the cycle that commits a waiting descriptor");
  end

endmodule

// the flush never finds a class idle but for a word in capture
module reader_checks (
  input logic       clock,
  input logic       drain_armed,
  input logic       desc_valid,
  input logic [1:0] current_valid,
  input logic [1:0] desc_pending,
  input logic [1:0] nonempty,
  input logic [1:0] counting,
  input logic [1:0] packing,
  input logic [1:0] ready_full,
  input logic [1:0] read_pending,
  input logic [1:0] capture_valid
);

  logic [1:0] idle_but_capture;

  assign idle_but_capture = ~current_valid & ~desc_pending & ~nonempty & ~counting & ~packing
                          & ~ready_full & ~read_pending;

  always @(posedge clock) begin
    if (drain_armed && !desc_valid && (&idle_but_capture))
      assert (capture_valid == 2'b00)
        else $error("flush sees a class idle with a word in capture");
  end

endmodule

// the descriptor count steps only over an entry stored at that edge or earlier, since the
// index was last stepped over or the pointers cleared
module desc_fifo_checks (
  input logic       clock,
  input logic       clear,
  input logic       store,
  input logic       commit,
  input logic [2:0] store_slot,
  input logic [2:0] write_index
);

  logic [7:0] stored = 8'd0;
  logic [7:0] stored_next;

  always_comb begin
    stored_next = stored;
    if (store)
      stored_next[store_slot] = 1'b1;
    if (commit)
      stored_next[write_index] = 1'b0;
  end

  always @(posedge clock) begin
    if (commit && !clear)
      assert ((store && store_slot == write_index) || stored[write_index])
        else $error("descriptor count steps over entry %0d, which was not stored", write_index);
    stored <= clear ? 8'd0 : stored_next;
  end

endmodule

// the register write signals that core_regs samples on core_clk change only at rising edges of
// the slave's clock, never at a reset between them
module axi_write_checks (
  input logic        clock,
  input logic        reg_write,
  input logic [11:0] reg_write_address,
  input logic [31:0] reg_write_data,
  input logic [3:0]  reg_write_strobe
);

  realtime edge_time = -1.0;

  always @(posedge clock)
    edge_time = $realtime;

  always @(reg_write or reg_write_address or reg_write_data or reg_write_strobe) begin
    if ($realtime > 0.0)
      assert ($realtime == edge_time)
        else $error("reg_write signals change between axi clock edges");
  end

endmodule

bind rx_write_ctrl write_ctrl_checks #(.PREEMPT(PREEMPT)) u_write_ctrl_checks (
  .clock         (clock),
  .enable        (enable),
  .commit        (commit),
  .waiting_valid (waiting_valid),
  .close_now     (close_now)
);

bind core_reader reader_checks u_reader_checks (
  .clock         (clock),
  .drain_armed   (drain_armed),
  .desc_valid    (desc_valid),
  .current_valid ({class_path[1].current_valid, class_path[0].current_valid}),
  .desc_pending  ({class_path[1].desc_pending, class_path[0].desc_pending}),
  .nonempty      ({class_path[1].nonempty, class_path[0].nonempty}),
  .counting      ({class_path[1].frame_words != 9'd0, class_path[0].frame_words != 9'd0}),
  .packing       ({class_path[1].pack_count != 2'd0, class_path[0].pack_count != 2'd0}),
  .ready_full    ({class_path[1].ready_full, class_path[0].ready_full}),
  .read_pending  ({class_path[1].read_pending, class_path[0].read_pending}),
  .capture_valid ({class_path[1].capture_valid, class_path[0].capture_valid})
);

bind desc_fifo desc_fifo_checks u_desc_fifo_checks (
  .clock       (clock),
  .clear       (clear),
  .store       (store),
  .commit      (commit),
  .store_slot  (store_slot),
  .write_index (write_index)
);

bind axi_slave axi_write_checks u_axi_write_checks (
  .clock             (clock),
  .reg_write         (reg_write),
  .reg_write_address (reg_write_address),
  .reg_write_data    (reg_write_data),
  .reg_write_strobe  (reg_write_strobe)
);
