// Output FIFO and register

module cfm_output #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic [4*LANES-1:0] lane_level,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_first,
  input  logic lane_frame,
  output logic credit_ok,
  output logic credit_room,
  output logic out_valid,
  input  logic out_ready,
  output logic [4*LANES-1:0] out_data,
  output logic [LANES-1:0] out_lane_valid,
  output logic [LANES-1:0] out_lane_first,
  output logic out_frame
);

  localparam int BEAT_W = 6 * LANES + 1;
  localparam int DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int COUNT_W = 3;
  localparam int CAPACITY = DEPTH + 1;

  logic [BEAT_W-1:0] beat;
  logic [BEAT_W-1:0] fifo [DEPTH];
  logic [BEAT_W-1:0] head;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic out_valid_next;
  logic [COUNT_W:0] occupancy_next;
  logic push;
  logic out_free;
  logic bypass;
  logic fifo_write;
  logic fifo_read;

  // Form the beat and clear the levels of invalid lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign beat[4 * lane +: 4] = lane_valid[lane] ? lane_level[4 * lane +: 4] : 4'd0;
  end

  assign beat[4 * LANES +: LANES] = lane_valid;
  assign beat[5 * LANES +: LANES] = lane_first & lane_valid;
  assign beat[6 * LANES] = lane_frame;

  // Push every slot with a valid lane, straight into the output register when the FIFO is empty
  assign push = advance & (lane_valid != '0);
  assign out_free = ~out_valid | out_ready;
  assign bypass = push & out_free & (count == '0);
  assign fifo_write = push & ~bypass;
  assign fifo_read = out_free & (count != '0);
  assign head = fifo[read_pointer];

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo[write_pointer] <= beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  assign count_next = count + COUNT_W'(fifo_write) - COUNT_W'(fifo_read);

  // Hold the output beat until taken
  assign out_valid_next = (out_valid & ~out_ready) | fifo_read | bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane_valid <= '0;
      out_lane_first <= '0;
      out_frame <= 1'b0;
    end else if (fifo_read) begin
      out_valid <= 1'b1;
      out_lane_valid <= head[4 * LANES +: LANES];
      out_lane_first <= head[5 * LANES +: LANES];
      out_frame <= head[6 * LANES];
    end else if (bypass) begin
      out_valid <= 1'b1;
      out_lane_valid <= beat[4 * LANES +: LANES];
      out_lane_first <= beat[5 * LANES +: LANES];
      out_frame <= beat[6 * LANES];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (fifo_read) begin
      out_data <= head[4 * LANES - 1:0];
    end else if (bypass) begin
      out_data <= beat[4 * LANES - 1:0];
    end
  end

  // Grant credit from the beats held. One free place lets the pipeline advance, and two
  // let in_ready rise, because after a cycle that held four beats the column taken at the
  // next edge can meet the push at that edge, and then waits in the skid buffer.
  assign occupancy_next = (COUNT_W + 1)'(count_next) + (COUNT_W + 1)'(out_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ok <= 1'b1;
      credit_room <= 1'b1;
    end else begin
      credit_ok <= occupancy_next < (COUNT_W + 1)'(CAPACITY);
      credit_room <= occupancy_next < (COUNT_W + 1)'(CAPACITY - 1);
    end
  end

endmodule
