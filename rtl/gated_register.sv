module gated_register #(
  parameter int WIDTH = 8,
  parameter bit RESET = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  // The kit's gate has one drive strength and the tools may not clone it, so each gate is a
  // leaf of the tree and clocks a slice of at most eight flops. The slices share the width
  // evenly, so that no gate is left with one or two flops.
  localparam int SLICES = (WIDTH + 7) / 8;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * WIDTH / SLICES;
    localparam int SIZE = (slice + 1) * WIDTH / SLICES - LOW;

    logic              slice_clock;
    logic [SIZE - 1:0] slice_value;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clock (slice_clock)
    );

    if (RESET) begin : g_reset
      always_ff @(posedge slice_clock or negedge reset_n) begin
        if (!reset_n)
          slice_value <= '0;
        else
          slice_value <= data[LOW +: SIZE];
      end
    end else begin : g_plain
      always_ff @(posedge slice_clock) begin
        slice_value <= data[LOW +: SIZE];
      end
    end

    assign value[LOW +: SIZE] = slice_value;
  end

endmodule
