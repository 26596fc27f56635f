// Blonde-CFM top-level testbench

module blonde_cfm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int PIXEL_BITS = 30 * LANES;
  localparam int FLAG_BIT = 120;
  localparam int MAX_BEATS = 1 << 15;
  localparam int MAX_LEVELS = 1 << 17;
  localparam int MAX_CASE_FRAMES = 16;
  localparam int MAX_RECORDS = 1024;
  localparam int HANDSHAKE_SLOTS = 1 << 16;
  localparam int LATENCY_LIMIT = 16;
  localparam int BASE_LATENCY = 14;
  localparam int WORKLOAD_WIDTH = 1872;
  localparam int STRIPE_LIMIT = 1900;
  localparam real RESET_NS = 80.0;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.3;
  localparam int ACK_TIMEOUT = 24;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_POLLS = 5000;
  localparam int MAX_ERRORS = 10;

  // Register map
  localparam logic [5:0] ADDR_PHASE = 6'h09;
  localparam logic [5:0] ADDR_GAIN = 6'h0A;
  localparam logic [5:0] ADDR_WIDTH = 6'h0B;
  localparam logic [5:0] ADDR_CONTROL = 6'h0C;
  localparam logic [5:0] ADDR_STATUS = 6'h0D;
  localparam int FRAME_REGISTERS = 12;

  // Stimulus modes
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_STRIPES = 2;
  localparam int OUT_HIGH = 0;
  localparam int OUT_RANDOM = 1;

  // Ports
  logic pclk = 1'b0;
  logic pclk_rst_n = 1'b1;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [PIXEL_BITS-1:0] in_data = '0;
  logic in_first = 1'b0;
  logic in_frame = 1'b0;
  logic in_last = 1'b0;
  wire out_valid;
  logic out_ready = 1'b1;
  wire [4*LANES-1:0] out_data;
  wire [LANES-1:0] out_lane_valid;
  wire [LANES-1:0] out_lane_first;
  wire out_frame;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  wire cfg_ack;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire [15:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  blonde_cfm dut (
    .pclk(pclk),
    .pclk_rst_n(pclk_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_frame(in_frame),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_lane_valid(out_lane_valid),
    .out_lane_first(out_lane_first),
    .out_frame(out_frame),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real pclk_period = 8.695;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", pclk_period));
    forever #(pclk_period * 0.5 * 1ns) pclk = ~pclk;
  end

  initial begin
    #(REG_PHASE_NS * 1ns);
    forever #(REG_PERIOD_NS * 0.5 * 1ns) reg_clk = ~reg_clk;
  end

  // Time in ns for messages
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Last edge of each clock, for placing reset edges clear of them
  real pclk_edge_ns = 0.0;
  real reg_edge_ns = 0.0;

  always @(posedge pclk or negedge pclk) pclk_edge_ns = now_ns();
  always @(posedge reg_clk or negedge reg_clk) reg_edge_ns = now_ns();

  // Errors and end of run
  int error_count = 0;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", now_ns(), message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // Pseudo-random numbers (xorshift), independent of the simulator's own generator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic void seed_random(int unsigned value);
    random_state = value * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(random_word());
  endfunction

  // Test cases
  logic [127:0] beat_memory [0:MAX_BEATS-1];
  logic [3:0] level_memory [0:MAX_LEVELS-1];
  logic [31:0] frame_table [0:16*MAX_CASE_FRAMES];
  int case_frames = 0;
  int beats_loaded = 0;
  int levels_loaded = 0;
  int case_width [MAX_CASE_FRAMES];
  int case_height [MAX_CASE_FRAMES];
  int case_beat_base [MAX_CASE_FRAMES];
  int case_level_base [MAX_CASE_FRAMES];
  logic [15:0] case_register [MAX_CASE_FRAMES][FRAME_REGISTERS];

  function automatic int frame_beats(int case_frame);
    return case_width[case_frame] * case_height[case_frame] / LANES;
  endfunction

  function automatic int padded_width(int width);
    return (width + 3) / 4 * 4;
  endfunction

  // Folder of the cases, which a revision's copy of the sources moves
  string case_folder = "tests/cases/";

  // Load NAME.frames.hex, NAME.in.hex and NAME.out.hex after any case already loaded
  task automatic load_case(input string name, output int first_frame);
    int frames;
    string path;
    first_frame = case_frames;
    for (int index = 0; index <= 16 * MAX_CASE_FRAMES; index++)
      frame_table[index] = '0;
    path = {case_folder, name};
    $readmemh({path, ".frames.hex"}, frame_table);
    $readmemh({path, ".in.hex"}, beat_memory, beats_loaded);
    $readmemh({path, ".out.hex"}, level_memory, levels_loaded);
    frames = int'(frame_table[0]);
    if (frames < 1 || case_frames + frames > MAX_CASE_FRAMES) begin
      fail($sformatf("case %s: unusable frame count %0d", name, frames));
      finish_run();
    end
    for (int frame = 0; frame < frames; frame++) begin
      int index;
      int first_beat;
      index = case_frames;
      case_width[index] = int'(frame_table[1 + 16 * frame]);
      case_height[index] = int'(frame_table[2 + 16 * frame]);
      for (int address = 0; address < FRAME_REGISTERS; address++)
        case_register[index][address] = frame_table[3 + 16 * frame + address][15:0];
      case_beat_base[index] = beats_loaded;
      case_level_base[index] = levels_loaded;
      beats_loaded += frame_beats(index);
      levels_loaded += case_width[index] * case_height[index];
      if (case_width[index] < 64 || case_width[index] > 2048 || case_height[index] % LANES != 0
          || case_height[index] == 0 || int'(case_register[index][11]) != case_width[index]
          || beats_loaded > MAX_BEATS || levels_loaded > MAX_LEVELS) begin
        fail($sformatf("case %s frame %0d: unusable header %0d x %0d", name, frame,
                       case_width[index], case_height[index]));
        finish_run();
      end

      // Check the framing bits of the first and last stripes
      first_beat = case_beat_base[index];
      if (beat_memory[first_beat][FLAG_BIT +: 2] != 2'b11
          || beat_memory[first_beat + frame_beats(index) - case_width[index]][FLAG_BIT + 2] != 1'b1) begin
        fail($sformatf("case %s frame %0d: framing bits not where expected", name, frame));
        finish_run();
      end
      case_frames++;
    end
    $display("case %s: %0d frames loaded", name, frames);
    for (int frame = first_frame; frame < case_frames; frame++)
      $display("  frame %0d: %0d x %0d", frame, case_width[frame], case_height[frame]);
  endtask

  // Pixel clock counters
  int pclk_cycle = 0;
  int pclk_since_release = 0;
  int reg_since_release = 0;
  int last_progress = 0;
  bit checks_armed = 1'b0;

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    if (!pclk_rst_n)
      pclk_since_release <= 0;
    else if (pclk_since_release < 1000)
      pclk_since_release <= pclk_since_release + 1;
  end

  // Expected output: one queue of rows per lane
  typedef struct packed {
    logic [15:0] record;
    logic [15:0] row;
  } row_item_t;

  row_item_t lane_rows [LANES][$];
  int lane_column [LANES];
  bit monitor_ignore = 1'b0;

  // Streamed frames
  int record_count = 0;
  int record_case [MAX_RECORDS];
  bit record_failed [MAX_RECORDS];
  bit record_timed [MAX_RECORDS];
  int record_handshake_base [MAX_RECORDS];
  int handshake_next = 0;
  int handshake_cycle [HANDSHAKE_SLOTS];

  // Latency and throughput figures
  int latency_min [LANES];
  int latency_max [LANES];
  int latency_samples [LANES];
  int latency_worst_row [LANES];
  int latency_worst_column [LANES];
  bit latency_reported [LANES];
  longint stripe_interval_sum = 0;
  int stripe_intervals = 0;
  int stripe_start_cycle = 0;
  int exact_stripes = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      latency_min[lane] = 1 << 30;
      latency_max[lane] = -1;
      latency_samples[lane] = 0;
      latency_reported[lane] = 1'b0;
    end
  end

  function automatic int new_record(int case_frame, bit timed);
    int record;
    record = record_count % MAX_RECORDS;
    record_count++;
    record_case[record] = case_frame;
    record_failed[record] = 1'b0;
    record_timed[record] = timed;
    record_handshake_base[record] = handshake_next;
    handshake_next = (handshake_next + frame_beats(case_frame)) % HANDSHAKE_SLOTS;
    return record;
  endfunction

  // Queue every row that the frame gives, lane by lane
  function automatic void expect_frame(int record);
    int case_frame;
    int stripes;
    row_item_t item;
    case_frame = record_case[record];
    stripes = case_height[case_frame] / LANES;
    for (int stripe = 0; stripe <= stripes; stripe++)
      for (int lane = 0; lane < LANES; lane++) begin
        int row;
        row = LANES * stripe + lane - 1;
        if (row >= 0 && (stripe < stripes || lane == 0)) begin
          item.record = 16'(record);
          item.row = 16'(row);
          lane_rows[lane].push_back(item);
        end
      end
  endfunction

  function automatic void clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rows[lane].delete();
      lane_column[lane] = 0;
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += lane_rows[lane].size();
    return total;
  endfunction

  // Check one accepted output beat against the expected rows
  function automatic void check_output_beat(int cycle);
    bit frame_expected;
    frame_expected = 1'b0;
    if (out_lane_valid == '0)
      fail("output beat with no valid lane");
    for (int lane = 0; lane < LANES; lane++) begin
      if (!out_lane_valid[lane]) begin
        if (out_lane_first[lane])
          fail($sformatf("out_lane_first[%0d] set on an invalid lane", lane));
        continue;
      end
      if (monitor_ignore)
        continue;
      if (lane_rows[lane].size() == 0) begin
        fail($sformatf("lane %0d: unexpected subpixel %h (no row outstanding)", lane,
                       out_data[4*lane +: 4]));
        continue;
      end
      begin
        row_item_t item;
        int record;
        int row;
        int column;
        int width;
        int stripe;
        logic [3:0] got;
        logic [3:0] expected;
        item = lane_rows[lane][0];
        record = int'(item.record);
        row = int'(item.row);
        column = lane_column[lane];
        width = case_width[record_case[record]];
        got = out_data[4*lane +: 4];

        // Compare with the model, reporting only the first mismatch of a frame
        expected = level_memory[case_level_base[record_case[record]] + row * width + column];
        if (got != expected) begin
          if (!record_failed[record])
            fail($sformatf("mismatch lane %0d row %0d column %0d: expected %h, got %h (frame %0d)",
                           lane, row, column, expected, got, record_case[record]));
          record_failed[record] = 1'b1;
        end

        if (out_lane_first[lane] != (column == 0))
          fail($sformatf("lane %0d row %0d column %0d: out_lane_first is %b", lane, row, column,
                         out_lane_first[lane]));
        if (row == 0 && column == 0)
          frame_expected = 1'b1;

        // Latency from the input column's handshake
        stripe = (row + 1 - lane) / LANES;
        if (record_timed[record] && stripe < case_height[record_case[record]] / LANES) begin
          int latency;
          latency = cycle - handshake_cycle[(record_handshake_base[record] + stripe * width + column)
                                            % HANDSHAKE_SLOTS];
          latency_samples[lane]++;
          if (latency < latency_min[lane])
            latency_min[lane] = latency;
          if (latency > latency_max[lane]) begin
            latency_max[lane] = latency;
            latency_worst_row[lane] = row;
            latency_worst_column[lane] = column;
          end
          if (latency > LATENCY_LIMIT + 2 * lane)
            fail($sformatf("lane %0d row %0d column %0d: latency %0d cycles exceeds %0d", lane, row,
                           column, latency, LATENCY_LIMIT + 2 * lane));

          // Report the first subpixel of each lane that leaves off its exact cycle
          if (latency != BASE_LATENCY + 2 * lane && !latency_reported[lane]) begin
            latency_reported[lane] = 1'b1;
            fail($sformatf("lane %0d row %0d column %0d: latency %0d cycles, expected exactly %0d (frame %0d)",
                           lane, row, column, latency, BASE_LATENCY + 2 * lane, record_case[record]));
          end
        end

        // Step to the next column
        lane_column[lane]++;
        if (lane_column[lane] == width) begin
          lane_column[lane] = 0;
          void'(lane_rows[lane].pop_front());
        end
      end
    end
    if (!monitor_ignore && out_frame != frame_expected)
      fail($sformatf("out_frame is %b, expected %b", out_frame, frame_expected));
  endfunction

  // Output side: drive out_ready, then check what the next edge will accept
  int out_mode = OUT_HIGH;
  int out_percent = 100;
  int out_hold = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [4*LANES-1:0] previous_data = '0;
  logic [LANES-1:0] previous_lane_valid = '0;
  logic [LANES-1:0] previous_lane_first = '0;
  logic previous_frame = 1'b0;
  int outputs_accepted = 0;

  // Subpixels kept per lane while a run compares frames with each other
  bit keep_levels = 1'b0;
  logic [3:0] kept_levels [LANES][$];

  always @(negedge pclk) begin
    // Choose out_ready for the coming edge
    if (out_mode == OUT_HIGH)
      out_ready = 1'b1;
    else if (out_hold > 0)
      out_hold--;
    else begin
      out_ready = chance(out_percent);
      out_hold = chance(3) ? random_range(20, 80) : random_range(0, 5);
    end

    if (checks_armed) begin
      // Check the stream handshakes never go unknown
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b or out_valid %b unknown", in_ready, out_valid));

      // Check nothing is offered or accepted in reset and its release. Scan mode takes the
      // reset straight from the pin, so its release window is one edge instead of three.
      if (!pclk_rst_n || pclk_since_release < (scan_mode ? 1 : 3)) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b during pixel reset or its release", in_ready, out_valid));
      end
      else begin
        // Check a stalled beat is held unchanged
        if (previous_valid && !previous_ready
            && (!out_valid || out_data != previous_data || out_lane_valid != previous_lane_valid
                || out_lane_first != previous_lane_first || out_frame != previous_frame))
          fail("output beat changed or withdrawn before it was accepted");

        if (out_valid && out_ready) begin
          if ($isunknown({out_data, out_lane_valid, out_lane_first, out_frame}))
            fail("unknown bits in an accepted output beat");
          else
            check_output_beat(pclk_cycle + 1);
          if (keep_levels)
            for (int lane = 0; lane < LANES; lane++)
              if (out_lane_valid[lane])
                kept_levels[lane].push_back(out_data[4*lane +: 4]);
          outputs_accepted++;
          last_progress = pclk_cycle;
        end
      end
    end
    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_data = out_data;
    previous_lane_valid = out_lane_valid;
    previous_lane_first = out_lane_first;
    previous_frame = out_frame;
  end

  always @(posedge pclk)
    if (checks_armed && !pclk_rst_n && out_valid)
      fail("out_valid high at a clock edge in pixel reset");

  // Drop every expectation when the pixel domain is reset
  always @(negedge pclk_rst_n) begin
    clear_expectations();
    monitor_ignore = 1'b0;
  end

  // Register port monitor, sampled just after each edge
  logic previous_ack = 1'b0;
  int register_acks = 0;

  always @(posedge reg_clk) begin
    logic request;
    logic write;
    #(1ns);
    request = cfg_req;
    write = cfg_write;
    if (!reg_rst_n) begin
      reg_since_release = 0;
      if (checks_armed && cfg_ack !== 1'b0)
        fail("cfg_ack high in register reset");
    end
    else begin
      if (reg_since_release < 1000)
        reg_since_release++;
      if (checks_armed) begin
        if ($isunknown(cfg_ack))
          fail("cfg_ack unknown");
        else if (reg_since_release <= (scan_mode ? 0 : 2)) begin
          if (cfg_ack)
            fail("cfg_ack high within two cycles of register reset release");
        end
        else if (cfg_ack != (request && !previous_ack))
          fail($sformatf("cfg_ack %b after an edge with cfg_req %b and cfg_ack %b", cfg_ack, request,
                         previous_ack));
        if (cfg_ack !== 1'b1 && cfg_rdata !== 16'h0000)
          fail($sformatf("cfg_rdata %h outside an acknowledge", cfg_rdata));
        if (cfg_ack === 1'b1 && write && cfg_rdata !== 16'h0000)
          fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
      end
    end
    if (cfg_ack === 1'b1) begin
      register_acks++;
      last_progress = pclk_cycle;
    end
    previous_ack = cfg_ack === 1'b1;
  end

  // Watchdog
  always @(negedge pclk)
    if (pclk_cycle - last_progress > 4 * STALL_LIMIT) begin
      fail($sformatf("watchdog: no handshake for %0d cycles", 4 * STALL_LIMIT));
      finish_run();
    end

  initial begin
    #(20ms);
    fail("watchdog: run exceeded 20 ms");
    finish_run();
  end

  // Resets
  function automatic bit near_edge(real edge_ns, real half_ns, real ahead_ns);
    real since;
    real phase;
    since = now_ns() + ahead_ns - edge_ns;
    phase = since - half_ns * $floor(since / half_ns);
    return phase < 1.5 || phase > half_ns - 0.3;
  endfunction

  // Move forward until a reset edge now and one RESET_NS later both clear every clock edge
  task automatic clear_of_edges(input real ahead_ns);
    int tries;
    tries = 0;
    while ((near_edge(pclk_edge_ns, pclk_period * 0.5, 0.0) || near_edge(reg_edge_ns, REG_PERIOD_NS * 0.5, 0.0)
            || near_edge(pclk_edge_ns, pclk_period * 0.5, ahead_ns)
            || near_edge(reg_edge_ns, REG_PERIOD_NS * 0.5, ahead_ns)) && tries < 400) begin
      #(0.173ns);
      tries++;
    end
  endtask

  // Pulse either reset or both for the minimum length
  task automatic pulse_resets(input bit pixel, input bit register);
    string which;
    which = pixel && register ? "pixel and register resets" : pixel ? "pixel reset" : "register reset";
    clear_of_edges(RESET_NS);
    $display("%0.3f ns: %s asserted for %0.0f ns", now_ns(), which, RESET_NS);
    if (register) begin
      reg_rst_n = 1'b0;
      cfg_req = 1'b0;
    end
    if (pixel)
      pclk_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    if (pixel)
      pclk_rst_n = 1'b1;
    if (register)
      reg_rst_n = 1'b1;
  endtask

  // Power-on reset of both domains, with a falling edge so that every flop sees it
  task automatic start_up();
    #(1ns);
    pclk_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(99ns);
    clear_of_edges(0.0);
    pclk_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  initial begin
    wait (!pclk_rst_n);
    @(negedge pclk);
    checks_armed = 1'b1;
  end

  // Register port master: one access, cut short by a register reset
  real access_edge_ns = 0.0;

  task automatic cfg_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %s of address %h", write ? "write" : "read", address));
        cfg_req = 1'b0;
        return;
      end
    end
    access_edge_ns = now_ns() - REG_PERIOD_NS * 0.5;
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    bit done;
    cfg_access(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of address %h not completed", address));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [15:0] data);
    bit done;
    cfg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of address %h not completed", address));
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Write a frame's twelve registers with cfg_req held high from one access to the next
  task automatic write_frame_registers(input int case_frame, output bit done);
    int count;
    int waited;
    done = 1'b0;
    @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 6'h00;
    cfg_wdata = case_register[case_frame][0];
    count = 0;
    waited = 0;
    while (count < FRAME_REGISTERS) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1) begin
        count++;
        waited = 0;
        if (count < FRAME_REGISTERS) begin
          cfg_addr = 6'(count);
          cfg_wdata = case_register[case_frame][count];
        end
        else
          cfg_req = 1'b0;
      end
      else begin
        waited++;
        if (waited > ACK_TIMEOUT) begin
          fail($sformatf("no cfg_ack for write of address %h", cfg_addr));
          cfg_req = 1'b0;
          return;
        end
      end
    end
    done = 1'b1;
  endtask

  // Stored value of a register after a write, as read back
  function automatic logic [15:0] stored_value(int address, logic [15:0] data);
    int width;
    logic [1:0] phase0;
    logic [1:0] row_step;
    if (address < 9)
      return data & 16'h0FFF;
    if (address == 9) begin
      phase0 = data[1:0] == 2'd3 ? 2'd0 : data[1:0];
      row_step = data[3:2] == 2'd3 ? 2'd0 : data[3:2];
      return {12'h000, row_step, phase0};
    end
    if (address == 10)
      return data & 16'h00FF;
    if (address == 11) begin
      width = int'(data[11:0]);
      if (width < 64)
        width = 64;
      if (width > 2048)
        width = 2048;
      return 16'(width);
    end
    return 16'h0000;
  endfunction

  function automatic logic [15:0] default_value(int address);
    case (address)
      0, 4, 8: return 16'h0100;
      9: return 16'h0004;
      11: return 16'(1872);
      default: return 16'h0000;
    endcase
  endfunction

  task automatic check_register_defaults(input string what);
    for (int address = 0; address <= 12; address++)
      reg_expect(6'(address), default_value(address), what);
    reg_expect(6'h0E, 16'h0000, what);
    reg_expect(6'h3F, 16'h0000, what);
  endtask

  // Read STATUS in the first cycle after a register reset: busy clear, configured kept
  task automatic check_status_after_register_reset();
    logic [15:0] status;
    reg_read(ADDR_STATUS, status);
    if (status != 16'h0002)
      fail($sformatf("STATUS %h in the first access after the register reset, expected 0002", status));
  endtask

  task automatic read_status(output logic [15:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[15:2] != 0)
      fail($sformatf("STATUS %h has reserved bits set", status));
  endtask

  // Poll STATUS until no update is busy and the pixel side is configured
  task automatic wait_configured(input string what);
    logic [15:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[0] && status[1])
        break;
      polls++;
      if (polls > MAX_POLLS) begin
        fail($sformatf("%s: STATUS still %h after %0d polls", what, status, polls));
        break;
      end
    end
  endtask

  task automatic issue_update();
    reg_write(ADDR_CONTROL, 16'h0001);
  endtask

  task automatic write_registers(input int case_frame);
    bit done;
    write_frame_registers(case_frame, done);
    if (!done)
      fail($sformatf("register writes for frame %0d not completed", case_frame));
  endtask

  task automatic configure_frame(input int case_frame);
    write_registers(case_frame);
    issue_update();
    wait_configured($sformatf("update for frame %0d", case_frame));
  endtask

  // Fetch driver
  int gap_mode = GAP_NONE;
  int valid_percent = 100;
  int stripe_gaps [$];
  logic [PIXEL_BITS-1:0] data_flip = '0;
  int beats_taken = 0;

  function automatic int choose_gap(int next_beat, int width, int last_beat);
    if (next_beat >= last_beat)
      return 0;
    if (gap_mode == GAP_RANDOM) begin
      if (chance(valid_percent))
        return 0;
      if (chance(5))
        return random_range(20, 60);
      return chance(75) ? random_range(1, 3) : random_range(4, 12);
    end
    if (gap_mode == GAP_STRIPES && next_beat % width == 0 && stripe_gaps.size() > 0)
      return stripe_gaps.pop_front();
    return 0;
  endfunction

  task automatic present_beat(input int case_frame, input int beat);
    logic [127:0] word;
    word = beat_memory[case_beat_base[case_frame] + beat];
    in_data = word[PIXEL_BITS-1:0] ^ data_flip;
    in_first = word[FLAG_BIT];
    in_frame = word[FLAG_BIT + 1];
    in_last = word[FLAG_BIT + 2];
    in_valid = 1'b1;
  endtask

  // Offer beats first..last-1 of a case frame; stop early on a pixel reset.
  // With keep_valid the last beat's successor must be offered by the next call at once.
  task automatic drive_beats(input int record, input int case_frame, input int first, input int last,
                             input bit keep_valid, output bit complete);
    int width;
    int beat;
    int gap;
    int waiting;
    int cycle;
    int stripe_start;
    int previous_handshake;
    bit steady;
    width = case_width[case_frame];
    beat = first;
    gap = 0;
    waiting = 0;
    stripe_start = 0;
    previous_handshake = 0;
    steady = 1'b0;
    complete = 1'b0;
    while (beat < last) begin
      @(negedge pclk);
      if (!pclk_rst_n) begin
        in_valid = 1'b0;
        return;
      end
      if (gap > 0) begin
        in_valid = 1'b0;
        gap--;
        continue;
      end
      present_beat(case_frame, beat);
      if (in_ready === 1'b1) begin
        cycle = pclk_cycle + 1;
        if (record >= 0) begin
          handshake_cycle[(record_handshake_base[record] + beat) % HANDSHAKE_SLOTS] = cycle;

          // Check a stripe taken back to back, with the next column 0 offered at once, lasts Wp cycles
          if (record_timed[record] && out_mode == OUT_HIGH) begin
            if (beat % width == 0) begin
              if (beat > first && steady) begin
                exact_stripes++;
                if (cycle - stripe_start != padded_width(width))
                  fail($sformatf("frame %0d stripe %0d started %0d cycles after the previous one, expected %0d",
                                 case_frame, beat / width, cycle - stripe_start, padded_width(width)));
              end
              stripe_start = cycle;
              steady = 1'b1;
            end
            else if (cycle != previous_handshake + 1)
              steady = 1'b0;
            previous_handshake = cycle;
          end

          // Measure stripe starts of timed frames at the workload width
          if (beat % width == 0 && record_timed[record] && width == WORKLOAD_WIDTH && first == 0) begin
            if (beat > 0) begin
              stripe_interval_sum += longint'(pclk_cycle) + 1 - longint'(stripe_start_cycle);
              stripe_intervals++;
            end
            stripe_start_cycle = pclk_cycle + 1;
          end
        end
        beats_taken++;
        last_progress = pclk_cycle;
        waiting = 0;
        beat++;
        gap = choose_gap(beat, width, last);
        if (gap > 0)
          steady = 1'b0;
      end
      else begin
        waiting++;
        if (waiting > STALL_LIMIT) begin
          fail($sformatf("in_ready low for %0d cycles at beat %0d of frame %0d", STALL_LIMIT, beat,
                         case_frame));
          in_valid = 1'b0;
          return;
        end
      end
    end
    if (!keep_valid) begin
      @(negedge pclk);
      in_valid = 1'b0;
    end
    complete = 1'b1;
  endtask

  // Stream one checked frame
  task automatic stream_frame(input int case_frame, input bit timed, input bit keep_valid, output bit complete);
    int record;
    record = new_record(case_frame, timed);
    expect_frame(record);
    drive_beats(record, case_frame, 0, frame_beats(case_frame), keep_valid, complete);
  endtask

  // Wait until every expected subpixel has left
  task automatic wait_drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(negedge pclk);
      waited++;
    end
    if (outstanding() > 0) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane_rows[lane].size() > 0)
          fail($sformatf("%s: lane %0d still owes row %0d from column %0d (%0d rows) after %0d cycles",
                         what, lane, lane_rows[lane][0].row, lane_column[lane], lane_rows[lane].size(),
                         waited));
      clear_expectations();
    end
  endtask

  // Configure, stream and drain every frame of a case
  task automatic run_frames(input int first_frame, input int last_frame, input bit timed, input string what);
    bit complete;
    for (int frame = first_frame; frame < last_frame; frame++) begin
      configure_frame(frame);
      stream_frame(frame, timed, 1'b0, complete);
      if (!complete)
        fail($sformatf("%s: frame %0d not fully taken", what, frame));
      $display("%0.3f ns: %s: frame %0d streamed", now_ns(), what, frame);
    end
    wait_drain(STALL_LIMIT, what);
  endtask

  // Check lane k's latency equals lane 0's plus 2k, and exactly BASE_LATENCY + 2k, in every timed sample.
  // A run of one-stripe frames has no lane 0 samples, so the lowest sampled lane sets the base.
  task automatic check_fixed_latency(input string what);
    int base;
    base = -1;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (latency_samples[lane] > 0)
        base = latency_max[lane] - 2 * lane;
    if (base < 0) begin
      fail($sformatf("%s: no latency samples", what));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (latency_samples[lane] == 0)
        continue;
      $display("%s: lane %0d latency %0d to %0d cycles over %0d subpixels", what, lane, latency_min[lane],
               latency_max[lane], latency_samples[lane]);
      if (latency_min[lane] != latency_max[lane] || latency_max[lane] != base + 2 * lane)
        fail($sformatf("%s: lane %0d latency %0d to %0d cycles (worst at row %0d column %0d), expected exactly %0d",
                       what, lane, latency_min[lane], latency_max[lane], latency_worst_row[lane],
                       latency_worst_column[lane], base + 2 * lane));
      if (latency_min[lane] != BASE_LATENCY + 2 * lane || latency_max[lane] != BASE_LATENCY + 2 * lane)
        fail($sformatf("%s: lane %0d latency %0d to %0d cycles, specified as exactly %0d", what, lane,
                       latency_min[lane], latency_max[lane], BASE_LATENCY + 2 * lane));
    end
    $display("%s: %0d stripe starts checked at exactly Wp cycles", what, exact_stripes);
  endtask

  // Tests

  task automatic test_workload();
    int first;
    bit complete;
    load_case("workload", first);
    start_up();
    configure_frame(first);

    // Stream both frames back to back while the second frame's update waits
    fork
      begin
        stream_frame(first, 1'b1, 1'b1, complete);
        $display("%0.3f ns: frame %0d taken", now_ns(), first);
        for (int frame = first + 1; frame < case_frames; frame++) begin
          stream_frame(frame, 1'b1, frame + 1 < case_frames, complete);
          $display("%0.3f ns: frame %0d taken", now_ns(), frame);
        end
      end
      begin
        for (int frame = first + 1; frame < case_frames; frame++) begin
          wait (beats_taken >= (frame - first - 1) * frame_beats(first) + 16);
          write_registers(frame);
          issue_update();
        end
      end
    join
    wait_drain(STALL_LIMIT, "workload");
    wait_configured("workload end");
    check_fixed_latency("workload");

    if (stripe_intervals == 0)
      fail("workload: no stripe interval measured");
    else begin
      real mean;
      mean = real'(stripe_interval_sum) / stripe_intervals;
      if (stripe_interval_sum % longint'(stripe_intervals) == 0)
        $display("FIGURE stripe_cycles %0d", stripe_interval_sum / longint'(stripe_intervals));
      else
        $display("FIGURE stripe_cycles %0.2f", mean);
      if (mean > STRIPE_LIMIT)
        fail($sformatf("workload: %0.2f cycles per stripe exceeds %0d", mean, STRIPE_LIMIT));
    end
    $display("FIGURE latency_cycles %0d", latency_max[0]);
    if (latency_max[0] > LATENCY_LIMIT)
      fail($sformatf("workload: latency %0d cycles exceeds %0d", latency_max[0], LATENCY_LIMIT));
  endtask

  task automatic test_stalls();
    int first;
    load_case("stalls", first);
    start_up();
    gap_mode = GAP_RANDOM;
    out_mode = OUT_RANDOM;
    for (int pass = 0; pass < 4; pass++) begin
      valid_percent = random_range(20, 95);
      out_percent = random_range(20, 95);
      $display("stalls: pass %0d, input valid %0d%%, output ready %0d%%", pass, valid_percent, out_percent);
      run_frames(first, case_frames, 1'b0, $sformatf("stalls pass %0d", pass));
    end
  endtask

  // Read-back of every register and the update rules
  task automatic test_regs();
    int first;
    bit complete;
    logic [15:0] status;
    logic [15:0] patterns [5];
    logic [15:0] mirror [13];
    int widths [17];
    logic [15:0] extra_gain;
    load_case("regs", first);
    start_up();

    // Check defaults after power-on
    check_register_defaults("defaults after reset");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after reset");
    for (int address = 14; address < 64; address++)
      reg_expect(6'(address), 16'h0000, "unmapped address after reset");
    $display("regs: defaults read back");

    // Write patterns to every mapped register and read them back
    patterns = '{16'hFFFF, 16'hA5A5, 16'h5A5A, 16'h0800, 16'h0000};
    foreach (patterns[pattern])
      for (int address = 0; address <= 10; address++) begin
        reg_write(6'(address), patterns[pattern] ^ 16'(address * 16'h0111));
        reg_expect(6'(address), stored_value(address, patterns[pattern] ^ 16'(address * 16'h0111)), "read-back");
      end
    for (int value = 0; value < 16; value++) begin
      reg_write(ADDR_PHASE, 16'hFFF0 | 16'(value));
      reg_expect(ADDR_PHASE, stored_value(9, 16'(value)), "PHASE read-back");
    end
    reg_write(ADDR_GAIN, 16'h0F00);
    reg_expect(ADDR_GAIN, 16'h0000, "GAIN reserved bits");
    widths = '{0, 1, 63, 64, 65, 100, 1000, 1872, 2047, 2048, 2049, 2748, 4095, 96, 'hF050, 'h1750, 'h8000};
    foreach (widths[index]) begin
      reg_write(ADDR_WIDTH, 16'(widths[index]));
      reg_expect(ADDR_WIDTH, stored_value(11, 16'(widths[index])), "WIDTH clamp");
    end
    $display("regs: read-back and clamps checked");

    // Check CONTROL, STATUS and unmapped addresses hold nothing
    reg_write(ADDR_CONTROL, 16'hFFFE);
    reg_expect(ADDR_CONTROL, 16'h0000, "CONTROL read");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a CONTROL write without bit 0");
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a write");
    for (int address = 0; address <= 12; address++) begin
      mirror[address] = stored_value(address, 16'(random_word()));
      if (address == 11)
        mirror[address] = stored_value(address, 16'(random_range(64, 2048)));
      if (address == 12)
        mirror[address] = 16'h0000;
      else
        reg_write(6'(address), mirror[address]);
    end
    for (int address = 14; address < 64; address++)
      reg_write(6'(address), 16'hFFFF);
    for (int address = 0; address <= 12; address++)
      reg_expect(6'(address), mirror[address], "register after writes to unmapped addresses");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after writes to unmapped addresses");
    for (int address = 14; address < 64; address++)
      reg_expect(6'(address), 16'h0000, "unmapped address after a write");
    $display("regs: CONTROL, STATUS and unmapped addresses checked");

    // Configure the first frame and see busy rise with the update
    write_registers(first);
    issue_update();
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS %h right after an update: busy not set", status));
    wait_configured("first update");

    // Update between back-to-back frames, with a write and a second update while it is pending
    extra_gain = case_register[first + 1][10] ^ 16'h005A;
    fork
      begin
        stream_frame(first, 1'b1, 1'b1, complete);
        stream_frame(first + 1, 1'b1, 1'b0, complete);
      end
      begin
        wait (beats_taken >= 4);
        write_registers(first + 1);
        issue_update();
        read_status(status);
        if (!status[0])
          fail($sformatf("STATUS %h with an update pending: busy not set", status));
        reg_write(ADDR_GAIN, extra_gain);
        reg_expect(ADDR_GAIN, extra_gain, "GAIN written while an update is pending");
        issue_update();
        read_status(status);
        if (!status[0])
          fail($sformatf("STATUS %h after the ignored update: busy not set", status));
        if (beats_taken >= frame_beats(first))
          fail("pending-update accesses outlasted the first frame");
      end
    join
    wait_drain(STALL_LIMIT, "update between frames");
    wait_configured("after the pending update");
    reg_expect(ADDR_GAIN, extra_gain, "GAIN staging after the transfer");
    $display("regs: update between back-to-back frames checked");

    // Check the ignored update left no second transfer behind
    repeat (4) begin
      read_status(status);
      if (status != 16'h0002)
        fail($sformatf("STATUS %h after the transfer, expected 0002", status));
    end
    stream_frame(first + 1, 1'b1, 1'b0, complete);
    wait_drain(STALL_LIMIT, "repeat without update");
    check_fixed_latency("regs");
    $display("regs: repeat without update checked");
  endtask

  // Data cases: once at full rate with latency checks, once with random stalls
  task automatic test_data(input string name);
    int first;
    load_case(name, first);
    start_up();
    gap_mode = GAP_NONE;
    out_mode = OUT_HIGH;
    run_frames(first, case_frames, 1'b1, {name, " full rate"});
    check_fixed_latency(name);
    gap_mode = GAP_RANDOM;
    out_mode = OUT_RANDOM;
    valid_percent = 70;
    out_percent = 70;
    run_frames(first, case_frames, 1'b0, {name, " with stalls"});
  endtask

  // Pixel-domain reset in mid-traffic, then the next frame in full.
  // Rounds 0 and 1 reset with no update pending, round 2 with one pending before the reset,
  // and round 3 issues the update while the reset is low.
  task automatic test_pclk_reset();
    int first;
    int frames;
    bit complete;
    bit discarded;
    logic [15:0] status;
    load_case("resets", first);
    frames = case_frames - first;
    start_up();
    for (int round = 0; round < 4; round++) begin
      int current;
      int next;
      int cut;
      int start_beats;
      current = first + round % frames;
      next = first + (round + 1) % frames;
      configure_frame(current);
      start_beats = beats_taken;
      cut = round >= 2 ? random_range(frame_beats(current) * 3 / 4, frame_beats(current) - 8)
                       : random_range(case_width[current] / 2, frame_beats(current) - 8);
      $display("%0.3f ns: pclk_reset: round %0d, frame %0d cut after %0d beats", now_ns(), round, current, cut);
      fork
        begin
          stream_frame(current, 1'b0, 1'b0, complete);
          if (complete)
            fail("pclk_reset: frame completed before the reset");
          @(posedge pclk_rst_n);

          // Offer beats at once
          case (round)
            0, 1: drive_beats(-1, next, 0, case_width[next] + 5, 1'b0, discarded);
            2: drive_beats(-1, next, 2, case_width[next] + 2, 1'b0, discarded);
            default: begin
              stream_frame(next, 1'b1, 1'b0, discarded);
              wait_drain(STALL_LIMIT, "frame offered at once after the pixel reset");
            end
          endcase
          if (!discarded)
            fail("pclk_reset: beats after the reset not taken");
        end
        begin
          if (round >= 2) begin
            wait (beats_taken >= start_beats + 8);
            write_registers(next);
            if (round == 2)
              issue_update();
          end
          wait (beats_taken >= start_beats + cut);
          #(random_range(0, 999) * pclk_period * 0.001 * 1ns);
          if (round == 3)
            fork
              pulse_resets(1'b1, 1'b0);
              begin
                wait (!pclk_rst_n);
                issue_update();
                read_status(status);
                if (!status[0] || pclk_rst_n)
                  fail($sformatf("pclk_reset: STATUS %h with an update issued in the pixel reset", status));
              end
            join
          else begin
            pulse_resets(1'b1, 1'b0);

            // Read STATUS in the first cycle after the reset
            read_status(status);
            if (round < 2 && status != 16'h0000)
              fail($sformatf("pclk_reset: STATUS %h after the reset, expected 0000", status));
          end
        end
      join

      // Load the next frame's configuration, offer beats that are no frame start, then the frame
      if (round < 3) begin
        if (round == 2)
          wait_configured("update pending over the pixel reset");
        else
          configure_frame(next);
        drive_beats(-1, next, 1, 9, 1'b0, discarded);
        stream_frame(next, 1'b1, 1'b0, complete);
        if (!complete)
          fail("pclk_reset: frame after the reset not fully taken");
        wait_drain(STALL_LIMIT, "frame after the pixel reset");
      end
      wait_configured("after the pixel reset");
      $display("%0.3f ns: pclk_reset: frame %0d after the reset checked", now_ns(), next);
    end
    check_fixed_latency("pclk_reset");
  endtask

  // Register-domain reset alone, during traffic and over every cycle of a transfer
  task automatic test_reg_reset();
    int first;
    bit complete;
    bit done;
    logic [15:0] data;
    logic [15:0] status;
    real transfer_ns;
    real update_edge_ns;
    real offset_ns;
    int steps;
    int keep;
    int other;
    load_case("resets", first);
    if (case_frames - first < 3) begin
      fail("reg_reset: case needs three frames");
      finish_run();
    end
    start_up();

    // Reset the register domain while a frame streams and STATUS is polled
    configure_frame(first + 1);
    fork
      begin
        stream_frame(first + 1, 1'b1, 1'b0, complete);
        if (!complete)
          fail("reg_reset: frame cut short by the register reset");
      end
      begin
        wait (beats_taken >= 40);
        fork
          begin
            done = 1'b1;
            while (done)
              cfg_access(1'b0, ADDR_STATUS, '0, data, done);
          end
          begin
            #(random_range(0, 40) * 1ns);
            pulse_resets(1'b0, 1'b1);
          end
        join
        check_status_after_register_reset();
        check_register_defaults("defaults after the register reset");
      end
    join
    wait_drain(STALL_LIMIT, "frame during the register reset");
    $display("%0.3f ns: reg_reset: frame during the register reset checked", now_ns());

    // Time one transfer from the CONTROL write to busy clear
    write_registers(first + 1);
    issue_update();
    update_edge_ns = access_edge_ns;
    wait_configured("timed transfer");
    transfer_ns = now_ns() - update_edge_ns;
    $display("reg_reset: one transfer takes at most %0.1f ns", transfer_ns);

    // Sweep the reset start over the transfer. The update rewrites the loaded configuration,
    // so a partial or mixed load is the only way the next frame can differ.
    keep = first + 1;
    other = first + 2;
    steps = 0;
    offset_ns = -20.0;
    while (offset_ns < transfer_ns + 40.0 && steps < 120) begin
      write_registers(keep);
      fork
        cfg_access(1'b1, ADDR_CONTROL, 16'h0001, data, done);
        begin
          #((REG_PERIOD_NS * 1.5 + offset_ns) * 1ns);
          pulse_resets(1'b0, 1'b1);
        end
      join
      check_status_after_register_reset();
      check_register_defaults("defaults after the register reset");
      stream_frame(keep, 1'b0, 1'b0, complete);
      wait_drain(STALL_LIMIT, $sformatf("frame after a reset %0.1f ns into the transfer", offset_ns));

      // Check a fresh update still loads exactly
      configure_frame(other);
      stream_frame(other, 1'b0, 1'b0, complete);
      wait_drain(STALL_LIMIT, "frame after a fresh update");
      keep = other;
      other = keep == first + 1 ? first + 2 : first + 1;
      offset_ns += 5.3;
      steps++;
    end
    $display("%0.3f ns: reg_reset: %0d reset starts swept over the transfer", now_ns(), steps);

    // Reset the register domain while an update waits for the frame to drain
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          stream_frame(keep, 1'b0, 1'b0, complete);
        end
        begin
          int start_beats;
          start_beats = beats_taken;
          write_registers(keep);
          issue_update();
          wait (beats_taken >= start_beats + random_range(30, frame_beats(keep) - 4));
          pulse_resets(1'b0, 1'b1);
          check_status_after_register_reset();
          check_register_defaults("defaults after the register reset");
        end
      join
      wait_drain(STALL_LIMIT, "frame with a pending update");
      wait_configured("pending update cut by the register reset");
      stream_frame(keep, 1'b0, 1'b0, complete);
      wait_drain(STALL_LIMIT, "frame after the cut pending update");
      configure_frame(other);
      stream_frame(other, 1'b0, 1'b0, complete);
      wait_drain(STALL_LIMIT, "frame after a fresh update");
      keep = other;
      other = keep == first + 1 ? first + 2 : first + 1;
    end
    $display("%0.3f ns: reg_reset: resets during pending updates checked", now_ns());

    // Check the defaults load exactly with only the width written after a reset
    pulse_resets(1'b0, 1'b1);
    reg_write(ADDR_WIDTH, case_register[first][11]);
    issue_update();
    wait_configured("defaults update");
    stream_frame(first, 1'b1, 1'b0, complete);
    wait_drain(STALL_LIMIT, "frame with default registers");
    $display("%0.3f ns: reg_reset: frame with default registers checked", now_ns());
    check_fixed_latency("reg_reset");
  endtask

  // Register-domain reset with an update command held on the port

  // Wait until 1 ns before the next rising edge of reg_clk, where a requester samples cfg_ack
  task automatic wait_reg_sample();
    @(negedge reg_clk);
    #((REG_PERIOD_NS * 0.5 - 1.0) * 1ns);
  endtask

  function automatic int kept_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += kept_levels[lane].size();
    return total;
  endfunction

  // Compare the kept subpixels with a case frame's levels, in each lane's row order
  function automatic int kept_mismatches(int case_frame, output int count_difference);
    int width;
    int stripes;
    int mismatches;
    width = case_width[case_frame];
    stripes = case_height[case_frame] / LANES;
    mismatches = 0;
    count_difference = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int index;
      index = 0;
      for (int stripe = 0; stripe <= stripes; stripe++) begin
        int row;
        row = LANES * stripe + lane - 1;
        if (row < 0 || (stripe == stripes && lane != 0))
          continue;
        for (int column = 0; column < width; column++) begin
          if (index >= kept_levels[lane].size())
            count_difference++;
          else if (kept_levels[lane][index] != level_memory[case_level_base[case_frame] + row * width + column])
            mismatches++;
          index++;
        end
      end
      if (kept_levels[lane].size() > index)
        count_difference += kept_levels[lane].size() - index;
    end
    return mismatches;
  endfunction

  // Wait for a whole frame of kept subpixels, then compare them with the image frame's levels.
  // A frame of the wrong size means the shadows hold neither configuration, so the run stops.
  task automatic check_kept_frame(input int image_frame, input string what, output bit matched);
    int waited;
    int mismatches;
    int count_difference;
    waited = 0;
    while (kept_total() < case_width[image_frame] * case_height[image_frame]
           && waited < 4 * frame_beats(image_frame) + 400) begin
      @(negedge pclk);
      waited++;
    end
    repeat (8) @(negedge pclk);
    keep_levels = 1'b0;
    monitor_ignore = 1'b0;
    mismatches = kept_mismatches(image_frame, count_difference);
    matched = mismatches == 0 && count_difference == 0;
    $display("%0.3f ns: %s: frame %0d gave %0d of %0d subpixels, %0d of them differ from its levels", now_ns(), what,
             image_frame, kept_total(), case_width[image_frame] * case_height[image_frame], mismatches);
    if (count_difference != 0) begin
      fail($sformatf("%s: frame %0d came out at another width than the case's %0d, so the shadows hold neither configuration",
                     what, image_frame, case_width[image_frame]));
      finish_run();
    end
  endtask

  // Hold the CONTROL command on the port through the register reset until it is acknowledged after
  // the release, then check the access edge and STATUS. The edge count starts at the release.
  task automatic hold_command(input string what, ref real release_ns, ref real repeat_ns);
    int edges;
    int samples;
    bit acknowledged;
    logic [15:0] status;
    edges = 0;
    samples = 0;
    acknowledged = 1'b0;
    while (!acknowledged && samples < 24) begin
      wait_reg_sample();
      acknowledged = cfg_ack === 1'b1;
      @(posedge reg_clk);
      if (release_ns > 0.0)
        edges++;
      samples++;
    end
    repeat_ns = now_ns() - REG_PERIOD_NS;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    if (!acknowledged || release_ns == 0.0) begin
      fail($sformatf("%s: held CONTROL command acknowledged %s", what,
                     acknowledged ? "before the register reset" : "never"));
      return;
    end

    // Check the held command is performed at the third edge after the release
    $display("%0.3f ns: %s: held CONTROL command performed at %0.3f ns, edge %0d after the release", now_ns(),
             what, repeat_ns, edges - 1);
    if (edges - 1 != 3)
      fail($sformatf("%s: held command performed at edge %0d after the release, expected 3", what, edges - 1));

    // Check configured is kept and the repeated command is busy behind the frame
    read_status(status);
    if (status != 16'h0003)
      fail($sformatf("%s: STATUS %h after the repeated update, expected 0003", what, status));
    check_register_defaults($sformatf("%s: defaults after the register reset", what));
  endtask

  // Main form: the pixel side is idle with configured_frame loaded and staged_frame in the staging
  // registers. The CONTROL write is performed at R0, and reg_rst_n falls in its acknowledge cycle, after
  // the pixel side has seen the request and before it loads. The frame of image_frame is offered at once
  // after the load, so that it starts before the repeated command's update arrives.
  task automatic update_across_reset(input int configured_frame, input int staged_frame, input int image_frame,
                                     output bit matched);
    real access_ns;
    real seen_ns;
    real load_ns;
    real fall_ns;
    real release_ns;
    real repeat_ns;
    real start_ns;
    string what;
    what = $sformatf("reg_reset_update idle, frame %0d", image_frame);
    configure_frame(configured_frame);
    write_registers(staged_frame);
    for (int lane = 0; lane < LANES; lane++)
      kept_levels[lane].delete();
    monitor_ignore = 1'b1;
    keep_levels = 1'b1;
    seen_ns = 0.0;
    load_ns = 0.0;
    fall_ns = 0.0;
    release_ns = 0.0;
    repeat_ns = 0.0;
    start_ns = 0.0;

    // Perform the CONTROL write at R0
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = ADDR_CONTROL;
    cfg_wdata = 16'h0001;
    @(posedge reg_clk);
    access_ns = now_ns();

    fork
      // Find the load from in_ready, which falls one edge after the request is seen and rises one
      // edge after the load, then offer the frame
      begin
        real edge_ns;
        real previous_ns;
        bit lowered;
        bit complete;
        int edges;
        int start_beats;
        previous_ns = access_ns;
        lowered = 1'b0;
        edges = 0;
        while (load_ns == 0.0 && edges < 12) begin
          @(posedge pclk);
          edge_ns = now_ns();
          #(0.5ns);
          if (!lowered && in_ready === 1'b0) begin
            lowered = 1'b1;
            seen_ns = previous_ns;
          end
          else if (lowered && in_ready === 1'b1)
            load_ns = previous_ns;
          previous_ns = edge_ns;
          edges++;
        end
        if (load_ns == 0.0)
          fail($sformatf("%s: in_ready did not fall and rise after the CONTROL write", what));
        start_beats = beats_taken;
        fork
          drive_beats(-1, image_frame, 0, frame_beats(image_frame), 1'b0, complete);
          begin
            wait (beats_taken > start_beats);
            start_ns = now_ns() + pclk_period * 0.5;
          end
        join

        // Check the order of events
        wait (repeat_ns != 0.0);
        $display("%s: R0 %0.3f ns, request seen %0.3f ns, reset %0.3f ns (R0 + %0.3f), load %0.3f ns, release %0.3f ns, frame start %0.3f ns, repeated command %0.3f ns",
                 what, access_ns, seen_ns, fall_ns, fall_ns - access_ns, load_ns, release_ns, start_ns, repeat_ns);
        if (fall_ns - access_ns < 10.0 || fall_ns - access_ns > 19.0)
          fail($sformatf("%s: reset fell %0.3f ns after R0, outside 10 to 19 ns", what, fall_ns - access_ns));
        if (!(seen_ns > access_ns && seen_ns < fall_ns && fall_ns < load_ns && load_ns > access_ns + REG_PERIOD_NS
              && load_ns < release_ns))
          fail($sformatf("%s: scenario not produced, expected R0 < request seen < reset < load, the load after R1 and in the reset",
                         what));
        if (!(start_ns > load_ns && start_ns < repeat_ns))
          fail($sformatf("%s: frame start at %0.3f ns not between the load and the repeated command", what, start_ns));
        check_kept_frame(image_frame, what, matched);
      end

      // Lower reg_rst_n once the pixel side's synchronizer holds the request, 10 to 19 ns after R0
      begin
        repeat (2) @(posedge pclk);
        fall_ns = now_ns() + 1.0;
        if (fall_ns < access_ns + 10.5)
          fall_ns = access_ns + 10.5;
        #((fall_ns - now_ns()) * 1ns);
        fall_ns = now_ns();
        reg_rst_n = 1'b0;
        $display("%0.3f ns: register reset asserted for %0.0f ns with the CONTROL command held", now_ns(), RESET_NS);
        #(RESET_NS * 1ns);
        reg_rst_n = 1'b1;
        release_ns = now_ns();
      end

      hold_command(what, release_ns, repeat_ns);
    join


    // Let the repeated update load, which takes the staging defaults
    wait_configured($sformatf("%s: repeated update", what));
    reg_expect(ADDR_STATUS, 16'h0002, $sformatf("%s: STATUS after the repeated update", what));
  endtask

  // Stream a checked frame with its last beat held back by gap idle cycles, and give that beat's
  // handshake time. With keep_valid the next frame's first beat must follow at once.
  task automatic stream_last_held(input int case_frame, input int gap, input bit keep_valid, output real last_ns);
    int record;
    int last;
    int taken;
    bit complete;
    record = new_record(case_frame, 1'b0);
    expect_frame(record);
    last = frame_beats(case_frame) - 1;
    drive_beats(record, case_frame, 0, last, 1'b0, complete);
    repeat (gap) @(negedge pclk);
    taken = beats_taken;
    fork
      drive_beats(record, case_frame, last, last + 1, keep_valid, complete);
      begin
        wait (beats_taken > taken);
        last_ns = now_ns() + pclk_period * 0.5;
      end
    join
  endtask

  // Give the last rising edge of pclk before in_ready rises, which is the edge of a pending load
  task automatic find_load_edge(output real load_ns);
    real previous_ns;
    int edges;
    previous_ns = now_ns();
    load_ns = 0.0;
    edges = 0;
    while (load_ns == 0.0 && edges < 400) begin
      real edge_ns;
      @(posedge pclk);
      edge_ns = now_ns();
      #(0.5ns);
      if (in_ready === 1'b1)
        load_ns = previous_ns;
      previous_ns = edge_ns;
      edges++;
    end
  endtask

  // Measure the time from a frame's last beat to the load of an update pending over its drain
  task automatic measure_drain(input int configured_frame, input int staged_frame, output real drain_ns);
    real last_ns;
    real load_ns;
    configure_frame(configured_frame);
    write_registers(staged_frame);
    fork
      begin
        stream_last_held(configured_frame, 0, 1'b0, last_ns);
        find_load_edge(load_ns);
      end
      begin
        wait (beats_taken >= 8);
        issue_update();
      end
    join
    wait_drain(STALL_LIMIT, "frame before a pending update");
    wait_configured("pending update after the frame");
    drain_ns = load_ns - last_ns;
    $display("%0.3f ns: reg_reset_update drain: pending update loads %0.3f ns after the frame's last beat", now_ns(),
             drain_ns);
  endtask

  // Second form: the pixel side drains configured_frame. The CONTROL write is performed at R0 and
  // acknowledged at R1, the requester chains a second CONTROL command at once, and reg_rst_n falls
  // before that command's edge R2. The last beat is held back so that the drain ends after R2 and
  // within two pclk edges of the reset, while the pixel side's synchronizer still holds the request.
  task automatic update_across_reset_drain(input int configured_frame, input int staged_frame, input int image_frame,
                                           input real drain_ns, output bit matched);
    real predicted_ns;
    real second_ns;
    real access_ns;
    real fall_ns;
    real load_ns;
    real release_ns;
    real repeat_ns;
    real start_ns;
    string what;
    what = $sformatf("reg_reset_update drain, frame %0d", image_frame);
    configure_frame(configured_frame);
    write_registers(staged_frame);
    for (int lane = 0; lane < LANES; lane++)
      kept_levels[lane].delete();
    predicted_ns = 0.0;
    second_ns = 0.0;
    access_ns = 0.0;
    fall_ns = 0.0;
    load_ns = 0.0;
    release_ns = 0.0;
    repeat_ns = 0.0;
    start_ns = 0.0;

    fork
      // Stream the configured frame, holding its last beat back, then offer the image frame at once
      begin
        int record;
        int last;
        int gap;
        int taken;
        real last_ns;
        bit complete;
        record = new_record(configured_frame, 1'b0);
        expect_frame(record);
        last = frame_beats(configured_frame) - 1;
        drive_beats(record, configured_frame, 0, last, 1'b0, complete);

        // Choose the hold-back so that the load falls 0.5 to 14.9 ns after the rising edge R2 of reg_clk
        gap = 0;
        forever begin
          predicted_ns = now_ns() + (gap + 1.5) * pclk_period + drain_ns;
          second_ns = REG_PHASE_NS + REG_PERIOD_NS * 0.5
                      + REG_PERIOD_NS * $floor((predicted_ns - 0.5 - REG_PHASE_NS - REG_PERIOD_NS * 0.5) / REG_PERIOD_NS);
          if (predicted_ns - second_ns < 14.9 || gap >= 2)
            break;
          gap++;
        end
        repeat (gap) @(negedge pclk);
        taken = beats_taken;
        fork
          drive_beats(record, configured_frame, last, last + 1, 1'b1, complete);
          begin
            wait (beats_taken > taken);
            last_ns = now_ns() + pclk_period * 0.5;
          end
        join
        taken = beats_taken;
        fork
          drive_beats(-1, image_frame, 0, frame_beats(image_frame), 1'b0, complete);
          begin
            find_load_edge(load_ns);

            // Keep the image frame's subpixels once the configured frame has left
            wait (outstanding() == 0);
            if (kept_total() != 0)
              fail($sformatf("%s: subpixels kept before the configured frame had left", what));
            monitor_ignore = 1'b1;
            keep_levels = 1'b1;
            wait (beats_taken > taken);
            start_ns = now_ns() + pclk_period * 0.5;
          end
        join

        // Check the order of events
        wait (repeat_ns != 0.0);
        $display("%s: last beat %0.3f ns held %0d cycles, R0 %0.3f ns, R2 %0.3f ns, reset %0.3f ns, load %0.3f ns (predicted %0.3f), release %0.3f ns, frame start %0.3f ns, repeated command %0.3f ns",
                 what, last_ns, gap + 1, access_ns, second_ns, fall_ns, load_ns, predicted_ns, release_ns, start_ns,
                 repeat_ns);
        if (!(access_ns > last_ns && fall_ns > access_ns + REG_PERIOD_NS && fall_ns < second_ns && second_ns < load_ns
              && load_ns < fall_ns + 2.0 * pclk_period && load_ns < release_ns))
          fail($sformatf("%s: scenario not produced, expected last beat < R0 < R1 < reset < R2 < load < reset + two pclk periods",
                         what));
        if (!(start_ns > load_ns && start_ns < repeat_ns))
          fail($sformatf("%s: frame start at %0.3f ns not between the load and the repeated command", what, start_ns));
        check_kept_frame(image_frame, what, matched);
      end

      // Perform the CONTROL write at R0, see its acknowledge at R1, and chain the second command
      begin
        wait (predicted_ns != 0.0 && second_ns != 0.0);
        #((second_ns - 2.0 * REG_PERIOD_NS - 15.0 - now_ns()) * 1ns);
        @(negedge reg_clk);
        cfg_req = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = ADDR_CONTROL;
        cfg_wdata = 16'h0001;
        @(posedge reg_clk);
        access_ns = now_ns();
        wait_reg_sample();
        if (cfg_ack !== 1'b1)
          fail($sformatf("%s: first CONTROL write not acknowledged at R1", what));
        @(posedge reg_clk);
        hold_command(what, release_ns, repeat_ns);
      end

      // Lower reg_rst_n after R1, before R2, and less than two pclk periods before the load
      begin
        wait (access_ns != 0.0);
        fall_ns = predicted_ns - 2.0 * pclk_period + 1.0;
        if (fall_ns < access_ns + REG_PERIOD_NS + 1.5)
          fall_ns = access_ns + REG_PERIOD_NS + 1.5;
        for (int edge_index = 0; edge_index < 4; edge_index++)
          if (fall_ns > predicted_ns - edge_index * pclk_period - 0.4
              && fall_ns < predicted_ns - edge_index * pclk_period + 0.4)
            fall_ns += 0.6;
        #((fall_ns - now_ns()) * 1ns);
        fall_ns = now_ns();
        reg_rst_n = 1'b0;
        $display("%0.3f ns: register reset asserted for %0.0f ns with the chained CONTROL command held", now_ns(),
                 RESET_NS);
        #(RESET_NS * 1ns);
        reg_rst_n = 1'b1;
        release_ns = now_ns();
      end
    join

    wait_configured($sformatf("%s: repeated update", what));
    reg_expect(ADDR_STATUS, 16'h0002, $sformatf("%s: STATUS after the repeated update", what));
  endtask

  // Pass when the frames after the reset used exactly one configuration whole
  task automatic judge_outcome(input string what, input int configured_frame, input int staged_frame,
                               input bit staged_matched, input bit kept_matched);
    string outcome;
    if (staged_matched == kept_matched) begin
      fail($sformatf("%s: frames after the reset match %s", what,
                     staged_matched ? "both configurations" : "neither configuration"));
      return;
    end
    outcome = staged_matched ? "update loaded" : "update cancelled";
    $display("%0.3f ns: %s: shadows hold frame %0d's configuration whole, %s", now_ns(), what,
             staged_matched ? staged_frame : configured_frame, outcome);
  endtask

  task automatic test_reg_reset_update();
    int first;
    int configured;
    int staged;
    bit staged_matched;
    bit kept_matched;
    real drain_ns;
    load_case("resets", first);
    if (case_frames - first < 3) begin
      fail("reg_reset_update: case needs three frames");
      finish_run();
    end
    start_up();
    configured = first + 1;
    staged = first + 2;

    // Run the scenario once with each frame's image, since a case gives each configuration's levels for its own image
    update_across_reset(configured, staged, staged, staged_matched);
    update_across_reset(configured, staged, configured, kept_matched);
    judge_outcome("reg_reset_update idle", configured, staged, staged_matched, kept_matched);

    // Repeat with the update pending over the end of a frame's drain
    measure_drain(configured, staged, drain_ns);
    update_across_reset_drain(configured, staged, staged, drain_ns, staged_matched);
    update_across_reset_drain(configured, staged, configured, drain_ns, kept_matched);
    judge_outcome("reg_reset_update drain", configured, staged, staged_matched, kept_matched);
  endtask

  // Random traffic on every port, then both resets together
  bit random_stop = 1'b0;

  task automatic random_input_traffic();
    while (!random_stop) begin
      @(negedge pclk);
      in_valid = chance(60);
      in_data = PIXEL_BITS'({random_word(), random_word(), random_word(), random_word()});
      in_first = chance(10);
      in_frame = chance(40);
      in_last = chance(30);
    end
    in_valid = 1'b0;
  endtask

  task automatic random_register_traffic();
    logic [15:0] data;
    bit done;
    done = 1'b1;
    while (!random_stop && done) begin
      int address;
      address = chance(90) ? random_range(0, 13) : random_range(14, 63);
      cfg_access(chance(60), 6'(address), address == 12 ? 16'(chance(50)) : 16'(random_word()), data, done);
    end
  endtask

  task automatic test_both_resets();
    int first;
    bit complete;
    logic [15:0] status;
    load_case("resets", first);
    start_up();
    for (int round = 0; round < 3; round++) begin
      int frame;
      frame = first + (round + 2) % (case_frames - first);
      random_stop = 1'b0;
      monitor_ignore = 1'b1;
      out_mode = OUT_RANDOM;
      out_percent = random_range(30, 90);
      $display("%0.3f ns: both_resets: round %0d, random traffic", now_ns(), round);
      fork
        random_input_traffic();
        random_register_traffic();
        begin
          #(random_range(1000, 4000) * 1ns);
          pulse_resets(1'b1, 1'b1);
          out_mode = OUT_HIGH;

          // Read STATUS in the first cycle after release while beats are still offered
          read_status(status);
          if (status != 16'h0000)
            fail($sformatf("both_resets: STATUS %h after both resets, expected 0000", status));
          repeat (10) @(negedge pclk);
          random_stop = 1'b1;
        end
      join
      check_register_defaults("defaults after both resets");
      configure_frame(frame);
      stream_frame(frame, 1'b1, 1'b0, complete);
      if (!complete)
        fail("both_resets: frame not fully taken");
      wait_drain(STALL_LIMIT, "frame after both resets");
      $display("%0.3f ns: both_resets: frame %0d after both resets checked", now_ns(), frame);
    end
    test_scan_mode(first);
    check_fixed_latency("both_resets");
  endtask

  // Reset both domains while scan_mode changes to the given level, with a read of WIDTH requested
  // in the first cycle after the release, and count the edges until each port serves it
  task automatic release_in_mode(input bit mode);
    int pixel_edges;
    int register_edges;
    int expected;
    logic [15:0] data;
    clear_of_edges(RESET_NS);
    $display("%0.3f ns: pixel and register resets asserted for %0.0f ns, scan_mode to %b", now_ns(), RESET_NS, mode);
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    pclk_rst_n = 1'b0;
    #(RESET_NS * 0.5 * 1ns);
    scan_mode = mode;
    #(RESET_NS * 0.5 * 1ns);
    pclk_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    cfg_write = 1'b0;
    cfg_addr = ADDR_WIDTH;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    pixel_edges = 0;
    register_edges = 0;
    data = '0;
    fork
      while (in_ready !== 1'b1 && pixel_edges < 8) begin
        @(posedge pclk);
        pixel_edges++;
        @(negedge pclk);
      end
      begin
        while (cfg_ack !== 1'b1 && register_edges < 8) begin
          @(posedge reg_clk);
          register_edges++;
          @(negedge reg_clk);
        end
        data = cfg_rdata;
        cfg_req = 1'b0;
      end
    join

    // Check scan mode serves both ports two edges earlier, because its resets bypass the synchronizers
    expected = mode ? 1 : 3;
    $display("%0.3f ns: scan_mode %b: in_ready high after %0d pclk edges, first access after %0d reg_clk edges",
             now_ns(), mode, pixel_edges, register_edges);
    if (pixel_edges != expected)
      fail($sformatf("scan_mode %b: in_ready rose %0d pclk edges after the pixel reset, expected %0d", mode,
                     pixel_edges, expected));
    if (register_edges != expected)
      fail($sformatf("scan_mode %b: read requested at the release acknowledged after %0d reg_clk edges, expected %0d",
                     mode, register_edges, expected));
    if (data !== default_value(11))
      fail($sformatf("scan_mode %b: WIDTH reads %h in the first access after the resets, expected %h", mode, data,
                     default_value(11)));
  endtask

  // Stream a frame twice in scan mode, the second time with stripe 0 changed. The macros are off,
  // so nothing that stripe 0 writes reaches the later stripes, and they must come out the same.
  task automatic test_scan_mode(input int case_frame);
    localparam logic [PIXEL_BITS-1:0] TOP_BITS = {LANES{30'h2008_0200}};
    int width;
    int stripes;
    int waited;
    int differences;
    bit complete;
    logic [3:0] first_levels [LANES][$];
    width = case_width[case_frame];
    stripes = case_height[case_frame] / LANES;
    release_in_mode(1'b1);
    configure_frame(case_frame);
    out_mode = OUT_HIGH;
    monitor_ignore = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++)
        kept_levels[lane].delete();
      keep_levels = 1'b1;

      // Offer stripe 0 with the top bit of every channel inverted in the second pass
      data_flip = pass == 1 ? TOP_BITS : '0;
      drive_beats(-1, case_frame, 0, width, 1'b1, complete);
      data_flip = '0;
      drive_beats(-1, case_frame, width, frame_beats(case_frame), 1'b0, complete);
      if (!complete)
        fail($sformatf("scan_mode: frame %0d pass %0d not fully taken", case_frame, pass));

      // Wait for every lane's rows, flush stripe included
      waited = 0;
      while (waited < STALL_LIMIT) begin
        int total;
        total = 0;
        for (int lane = 0; lane < LANES; lane++)
          total += kept_levels[lane].size();
        if (total >= LANES * stripes * width)
          break;
        @(negedge pclk);
        waited++;
      end
      repeat (8) @(negedge pclk);
      keep_levels = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (kept_levels[lane].size() != stripes * width)
          fail($sformatf("scan_mode: lane %0d gave %0d subpixels in pass %0d, expected %0d", lane,
                         kept_levels[lane].size(), pass, stripes * width));
      if (pass == 0)
        for (int lane = 0; lane < LANES; lane++)
          first_levels[lane] = kept_levels[lane];
      $display("%0.3f ns: scan_mode: frame %0d pass %0d streamed", now_ns(), case_frame, pass);
    end

    // Check the change reached stripe 0's own rows, so the passes differ at the input
    differences = 0;
    for (int lane = 1; lane < LANES; lane++)
      for (int index = 0; index < width; index++) begin
        if (index >= kept_levels[lane].size() || index >= first_levels[lane].size())
          break;
        if (kept_levels[lane][index] != first_levels[lane][index])
          differences++;
      end
    $display("scan_mode: %0d subpixels of stripe 0 differ between the passes", differences);
    if (differences == 0)
      fail("scan_mode: the changed stripe 0 left its own rows unchanged");

    // Compare every row after stripe 0. Lane 0 has none in stripe 0.
    differences = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = lane == 0 ? 0 : width; index < stripes * width; index++) begin
        if (index >= kept_levels[lane].size() || index >= first_levels[lane].size())
          break;
        if (kept_levels[lane][index] != first_levels[lane][index]) begin
          if (differences == 0)
            fail($sformatf("scan_mode: lane %0d subpixel %0d of its rows is %h after a changed stripe 0, was %h",
                           lane, index, kept_levels[lane][index], first_levels[lane][index]));
          differences++;
        end
      end
    $display("scan_mode: %0d subpixels after stripe 0 differ between the passes", differences);

    // Return to functional mode and check a frame against the model
    release_in_mode(1'b0);
    configure_frame(case_frame);
    stream_frame(case_frame, 1'b1, 1'b0, complete);
    if (!complete)
      fail("scan_mode: frame after leaving scan mode not fully taken");
    wait_drain(STALL_LIMIT, "frame after leaving scan mode");
    $display("%0.3f ns: scan_mode: frame %0d after leaving scan mode checked", now_ns(), case_frame);
  endtask

  // Idle input after stripes and frames; every subpixel within its latency bound
  task automatic test_gaps();
    int first;
    int odd;
    bit complete;
    int gap_list [20];
    int next_gap;
    load_case("gaps", first);
    load_case("width_odd", odd);
    start_up();
    gap_list = '{1, 20, 4, 9, 2, 16, 21, 7, 3, 12, 25, 5, 64, 10, 18, 6, 32, 11, 22, 14};
    next_gap = 0;
    gap_mode = GAP_STRIPES;
    out_mode = OUT_HIGH;
    for (int pass = 0; pass < 4; pass++)
      for (int frame = first; frame < case_frames; frame++) begin
        int width;
        int drain;
        int last_handshake;
        width = case_width[frame];
        configure_frame(frame);
        stripe_gaps.delete();
        for (int stripe = 1; stripe < case_height[frame] / LANES; stripe++) begin
          stripe_gaps.push_back(gap_list[next_gap % 20]);
          next_gap++;
        end
        stream_frame(frame, 1'b1, 1'b0, complete);
        last_handshake = pclk_cycle;

        // Drain with the input idle
        drain = padded_width(width) + 3 * LATENCY_LIMIT;
        wait_drain(drain, $sformatf("drain of frame %0d with idle input", frame));
        $display("%0.3f ns: gaps: frame %0d drained %0d cycles after its last beat (limit %0d)", now_ns(),
                 frame, pclk_cycle - last_handshake, drain);
        repeat (random_range(1, 30)) @(negedge pclk);
      end
    check_fixed_latency("gaps");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    seed_random(seed);
    $display("blonde_cfm_tb: test %s, seed %0d, pclk period %0.3f ns", test_name, seed, pclk_period);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "regs": test_regs();
      "width64", "width_odd", "width2048", "saturate", "edges": test_data(test_name);
      "pclk_reset": test_pclk_reset();
      "reg_reset": begin
        test_reg_reset();
        test_reg_reset_update();
      end
      "both_resets": test_both_resets();
      "gaps": test_gaps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Check nothing is left over
    repeat (40) @(negedge pclk);
    if (outstanding() != 0)
      fail($sformatf("%0d rows still outstanding at the end", outstanding()));
    $display("%0.3f ns: %s done, %0d output beats, %0d register accesses", now_ns(), test_name,
             outputs_accepted, register_acks);
    finish_run();
  end

endmodule
