module desc_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 155
) (
  input  logic             clock,
  input  logic             scan_enable,
  input  logic             clear,
  input  logic             store,
  input  logic [WIDTH-1:0] store_data,
  input  logic [2:0]       ahead,
  input  logic             commit,
  input  logic [3:0]       read_gray,
  input  logic [2:0]       read_index,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       write_gray,
  output logic [WIDTH-1:0] head_data,
  output logic             store_space,
  output logic             full,
  output logic             last
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]      storage [0:DEPTH-1];
  logic [2:0]            write_index;
  logic [2:0]            next_index;
  logic [2:0]            slot_next;
  logic [2:0]            store_slot;
  logic [3:0]            written;
  logic [3:0]            read_count;
  logic [3:0]            used;
  logic [4:0]            taken;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int position = 2; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray_to_binary(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  assign next_index = (int'(write_index) == DEPTH - 1) ? 3'd0 : write_index + 3'd1;

  // Entries are stored in order of close, each into the entry after those stored and not yet
  // counted (ahead of the commit index), and counted in that order. The entry of a store
  // decided in a cycle is written one edge later, so its index is kept in an unreset flop
  // beside the store request.
  assign slot_next = (int'(write_index) + int'(ahead) >= DEPTH) ? 3'(int'(write_index) + int'(ahead) - DEPTH)
                                                               : write_index + ahead;

  always_ff @(posedge clock) begin
    store_slot <= slot_next;
  end

  // an entry is stored no later than its pointer step, and the core reads it two
  // synchronizer stages after the step
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clock       (clock),
      .reset_n     (1'b1),
      .enable      (store && (INDEX_BITS'(store_slot) == INDEX_BITS'(entry))),
      .test_enable (scan_enable),
      .data        (store_data),
      .value       (storage[entry])
    );
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      write_index <= 3'd0;
      written <= 4'd0;
      write_gray <= 4'd0;
    end else if (commit) begin
      write_index <= next_index;
      written <= written + 4'd1;
      write_gray <= gray_increment(write_gray);
    end
  end

  always_ff @(posedge clock) begin
    read_count <= gray_to_binary(read_gray);
  end

  // entries taken: counted and not yet freed by the reader, and stored ahead of the count
  assign used = written - read_count;
  assign taken = {1'b0, used} + {2'b00, ahead};
  assign full = (int'(taken) >= DEPTH);
  assign last = (int'(taken) + 1 >= DEPTH);
  assign store_space = (int'(taken) < DEPTH);
  assign read_data = (int'(read_index) < DEPTH) ? storage[INDEX_BITS'(read_index)] : storage[0];

  // the next entry to be counted, also while it is being written
  assign head_data = (store && (INDEX_BITS'(store_slot) == INDEX_BITS'(write_index))) ? store_data
                   : (int'(write_index) < DEPTH) ? storage[INDEX_BITS'(write_index)] : storage[0];

endmodule
