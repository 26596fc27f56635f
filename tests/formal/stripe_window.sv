// ECO 2's decoded stripe window against its registered form
//
// cfm_input_both is the eco2 input stage with both forms of the window level
// (tests/formal/registered_window.py writes it): stripe_open, decoded from
// the registers that hold this cycle's state, and stripe_open_registered, the
// registered decode of the next state. The shadow width is modelled as in
// the configuration transfer: it resets to the register default and loads a
// free value only in a cycle in which the transfer's load_pending and the
// stage's load_window are both high. Every other input is free in every
// cycle. The reset is low in the first cycle only. The proof asserts that the
// two levels are equal in every cycle after it.
//
// Two covers show that a window opens, before and after the width loads.
//
// With LOAD_ANY_CYCLE defined, the width loads whenever load_pending is high,
// which breaks the argument on which the equality rests; the proof must then
// fail (the check's bad input).

module stripe_window_check (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [119:0] in_data,
  input  logic in_first,
  input  logic in_frame,
  input  logic in_last,
  input  logic [11:0] new_width,
  input  logic [1:0] phase0,
  input  logic [1:0] row_step,
  input  logic configured,
  input  logic load_pending,
  input  logic credit_ok,
  input  logic credit_room
);

  localparam logic [11:0] WIDTH_DEFAULT = 12'd1872;

  logic [11:0] width;
  logic load_window;
  logic decoded_open;
  logic registered_open;
  logic started;

  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb begin
    if (!started) assume (!rst_n);
    else assume (rst_n);
  end

`ifdef LOAD_ANY_CYCLE
  wire load = load_pending;
`else
  wire load = load_pending & load_window;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) width <= WIDTH_DEFAULT;
    else if (load) width <= new_width;
  end

  cfm_input_both u_input (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(), .in_data(in_data),
    .in_first(in_first), .in_frame(in_frame), .in_last(in_last),
    .width(width), .phase0(phase0), .row_step(row_step),
    .configured(configured), .load_pending(load_pending),
    .load_window(load_window),
    .credit_ok(credit_ok), .credit_room(credit_room),
    .advance(), .slot_data(), .slot_valid(), .slot_first(), .slot_last(),
    .slot_stripe_first(), .slot_flush(), .slot_color(), .slot_column(),
    .context_read(), .context_write(),
    .stripe_open(decoded_open), .stripe_open_registered(registered_open)
  );

  always_comb begin
    if (started && rst_n) assert (decoded_open == registered_open);
  end

  // Reachability, so that the proof is not vacuous: an open window, and an
  // open window after the width has loaded a new value
  logic reloaded;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reloaded <= 1'b0;
    else if (load && new_width != width) reloaded <= 1'b1;
  end

  always_comb begin
    if (started && rst_n) begin
      cover (decoded_open);
      cover (reloaded && decoded_open);
    end
  end

endmodule
