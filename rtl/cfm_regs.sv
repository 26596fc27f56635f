// Register file

module cfm_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic busy,
  input  logic configured,
  output logic update,
  output logic [107:0] coefficients,
  output logic [1:0] phase0,
  output logic [1:0] row_step,
  output logic [7:0] gain,
  output logic [11:0] width
);

  localparam logic [5:0] ADDR_PHASE = 6'h09;
  localparam logic [5:0] ADDR_GAIN = 6'h0A;
  localparam logic [5:0] ADDR_WIDTH = 6'h0B;
  localparam logic [5:0] ADDR_CONTROL = 6'h0C;
  localparam logic [5:0] ADDR_STATUS = 6'h0D;
  localparam logic [11:0] WIDTH_MIN = 12'd64;
  localparam logic [11:0] WIDTH_MAX = 12'd2048;
  localparam logic [11:0] WIDTH_DEFAULT = 12'd1872;
  localparam logic [11:0] UNITY = 12'h100;

  logic access;
  logic write_access;
  logic [11:0] width_written;
  logic [15:0] read_value;

  // Perform an access on every request edge outside the acknowledge cycle
  // The reset holds cfg_ack low, so a command left on the port would decode
  // at every edge of the reset and of its release. rst_n is the synchronized
  // reset, which keeps the first access at the third edge after the release.
  assign access = cfg_req & ~cfg_ack & rst_n;
  assign write_access = access & cfg_write;
  assign update = write_access & (cfg_addr == ADDR_CONTROL) & cfg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= access;
    end
  end

  // Store the matrix, identity after reset
  for (genvar index = 0; index < 9; index++) begin : g_matrix

    localparam logic [11:0] RESET_VALUE = (index % 4 == 0) ? UNITY : 12'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficients[12 * index +: 12] <= RESET_VALUE;
      end else if (write_access && cfg_addr == 6'(index)) begin
        coefficients[12 * index +: 12] <= cfg_wdata[11:0];
      end
    end

  end

  // Clamp the line width to 64..2048
  assign width_written = (cfg_wdata[11:0] < WIDTH_MIN) ? WIDTH_MIN : (cfg_wdata[11:0] > WIDTH_MAX) ? WIDTH_MAX : cfg_wdata[11:0];

  // Store phase, gain and width, with 0 for a phase field of 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase0 <= 2'd0;
      row_step <= 2'd1;
      gain <= 8'd0;
      width <= WIDTH_DEFAULT;
    end else if (write_access) begin
      if (cfg_addr == ADDR_PHASE) begin
        phase0 <= (cfg_wdata[1:0] == 2'd3) ? 2'd0 : cfg_wdata[1:0];
        row_step <= (cfg_wdata[3:2] == 2'd3) ? 2'd0 : cfg_wdata[3:2];
      end
      if (cfg_addr == ADDR_GAIN) begin
        gain <= cfg_wdata[7:0];
      end
      if (cfg_addr == ADDR_WIDTH) begin
        width <= width_written;
      end
    end
  end

  // Select the read-back word
  always_comb begin
    read_value = 16'd0;
    for (int index = 0; index < 9; index++) begin
      if (cfg_addr == 6'(index)) begin
        read_value = {4'd0, coefficients[12 * index +: 12]};
      end
    end
    if (cfg_addr == ADDR_PHASE) begin
      read_value = {12'd0, row_step, phase0};
    end else if (cfg_addr == ADDR_GAIN) begin
      read_value = {8'd0, gain};
    end else if (cfg_addr == ADDR_WIDTH) begin
      read_value = {4'd0, width};
    end else if (cfg_addr == ADDR_STATUS) begin
      read_value = {14'd0, configured, busy};
    end
  end

  // Drive read data in the acknowledge cycle only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 16'd0;
    end else if (access && !cfg_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 16'd0;
    end
  end

endmodule
