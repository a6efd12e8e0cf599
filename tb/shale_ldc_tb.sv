`timescale 1ns/1ps

// Self-checking top-level testbench of shale_ldc
module shale_ldc_tb;
  import ldc_tb_common::*;
  import ldc_ref_model_pkg::*;
  import ldc_mram_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h004;
  localparam logic [11:0] REG_DECLINE_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CORRECTED_COUNT = 12'h010;
  localparam logic [11:0] REG_UNCORRECTABLE_COUNT = 12'h014;
  localparam logic [11:0] REG_ERROR_LOG = 12'h018;
  localparam logic [11:0] REG_DECLINE_COUNT = 12'h01C;
  localparam logic [11:0] REG_OCCUPANCY0 = 12'h020;
  localparam logic [11:0] REG_SCRUB_STATUS = 12'h030;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CREDITS = 16;

  // Limits on reset entry and on the occupancy seen by the decline decision
  localparam int CORE_RESET_ENTRY_CYCLES = 8;
  // The ready outputs may fall one edge before the rest of the core domain
  // enters reset, so the bench takes the entry one edge after the fall
  localparam int CORE_ENTRY_AFTER_READY = 1;
  localparam int CTRL_RESET_ENTRY_CYCLES = 8;
  localparam int ACCEPT_LAG = 6;
  localparam int DRAIN_LAG = 8;
  localparam int THRESHOLD_LAG = 8;
  localparam int READ_AGE_LIMIT = 6000;

  // Clock, resets, test pins
  real period_ns = 0.943;
  real high_ns;
  real low_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_clk_en = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // Scan inputs change at random in every functional run: with scan_en at 0
  // no flop captures them, so no response may change (the constraints'
  // multicycle paths from scan_in rest on this in functional mode).
  always @(negedge clk) if (!scan_en) scan_in <= 20'($urandom);
  wire ctrl_irq;

  // Tag-pipeline channels
  logic tp_wr_valid = 1'b0;
  wire tp_wr_ready;
  logic [5:0] tp_wr_id = '0;
  logic tp_wr_fill = 1'b0;
  logic [10:0] tp_wr_set = '0;
  logic [3:0] tp_wr_way = '0;
  logic tp_wr_last = 1'b0;
  logic [255:0] tp_wr_data = '0;
  wire tp_wrsp_valid;
  wire [5:0] tp_wrsp_id;
  wire tp_wrsp_declined;
  wire [3:0] tp_credit;
  logic tp_rd_valid = 1'b0;
  wire tp_rd_ready;
  logic [5:0] tp_rd_id = '0;
  logic [10:0] tp_rd_set = '0;
  logic [3:0] tp_rd_way = '0;
  wire tp_rsp_valid;
  wire [5:0] tp_rsp_id;
  wire tp_rsp_beat;
  wire tp_rsp_error;
  wire [255:0] tp_rsp_data;

  // MRAM bank groups
  wire mram_cmd_valid [4];
  wire mram_cmd_write [4];
  wire [2:0] mram_cmd_bank [4];
  wire [9:0] mram_cmd_row [4];
  wire [274:0] mram_wdata [4];
  logic [274:0] mram_rdata [4];
  logic mram_rvalid [4];

  // AXI4-Lite
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;

  shale_ldc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_clk_en(ctrl_clk_en),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_irq(ctrl_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tp_wr_valid(tp_wr_valid),
    .tp_wr_ready(tp_wr_ready),
    .tp_wr_id(tp_wr_id),
    .tp_wr_fill(tp_wr_fill),
    .tp_wr_set(tp_wr_set),
    .tp_wr_way(tp_wr_way),
    .tp_wr_last(tp_wr_last),
    .tp_wr_data(tp_wr_data),
    .tp_wrsp_valid(tp_wrsp_valid),
    .tp_wrsp_id(tp_wrsp_id),
    .tp_wrsp_declined(tp_wrsp_declined),
    .tp_credit(tp_credit),
    .tp_rd_valid(tp_rd_valid),
    .tp_rd_ready(tp_rd_ready),
    .tp_rd_id(tp_rd_id),
    .tp_rd_set(tp_rd_set),
    .tp_rd_way(tp_rd_way),
    .tp_rsp_valid(tp_rsp_valid),
    .tp_rsp_id(tp_rsp_id),
    .tp_rsp_beat(tp_rsp_beat),
    .tp_rsp_error(tp_rsp_error),
    .tp_rsp_data(tp_rsp_data),
    .mram0_cmd_valid(mram_cmd_valid[0]),
    .mram0_cmd_write(mram_cmd_write[0]),
    .mram0_cmd_bank(mram_cmd_bank[0]),
    .mram0_cmd_row(mram_cmd_row[0]),
    .mram0_wdata(mram_wdata[0]),
    .mram0_rdata(mram_rdata[0]),
    .mram0_rvalid(mram_rvalid[0]),
    .mram1_cmd_valid(mram_cmd_valid[1]),
    .mram1_cmd_write(mram_cmd_write[1]),
    .mram1_cmd_bank(mram_cmd_bank[1]),
    .mram1_cmd_row(mram_cmd_row[1]),
    .mram1_wdata(mram_wdata[1]),
    .mram1_rdata(mram_rdata[1]),
    .mram1_rvalid(mram_rvalid[1]),
    .mram2_cmd_valid(mram_cmd_valid[2]),
    .mram2_cmd_write(mram_cmd_write[2]),
    .mram2_cmd_bank(mram_cmd_bank[2]),
    .mram2_cmd_row(mram_cmd_row[2]),
    .mram2_wdata(mram_wdata[2]),
    .mram2_rdata(mram_rdata[2]),
    .mram2_rvalid(mram_rvalid[2]),
    .mram3_cmd_valid(mram_cmd_valid[3]),
    .mram3_cmd_write(mram_cmd_write[3]),
    .mram3_cmd_bank(mram_cmd_bank[3]),
    .mram3_cmd_row(mram_cmd_row[3]),
    .mram3_wdata(mram_wdata[3]),
    .mram3_rdata(mram_rdata[3]),
    .mram3_rvalid(mram_rvalid[3]),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  // Models
  ldc_mram_model mram;
  ldc_ref_model reference;

  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 200000;
  bit monitors_on = 0;
  bit trace = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      mram_rdata[p] = '0;
      mram_rvalid[p] = 1'b0;
    end
    mram = new();
    reference = new(mram);
    mram.reference = reference;
  end

  // Core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Control-clock phase, driven like a register of the clock controller,
  // and a model of the block's clock gate with its own passed register
  bit ctrl_clk_en_stuck = 0;
  bit passed_model = 0;
  bit edge_is_control [8];
  initial for (int i = 0; i < 8; i++) edge_is_control[i] = 0;

  always @(posedge clk) begin
    bit control_edge;
    control_edge = ctrl_clk_en && !passed_model;
    passed_model = control_edge;
    edge_is_control[cycle_now & 7] = control_edge;
    if (ctrl_clk_en_stuck) ctrl_clk_en <= 1'b1;
    else ctrl_clk_en <= !ctrl_clk_en;
  end

  function automatic bit control_edge_ended(longint cycle);
    return edge_is_control[cycle & 7];
  endfunction

  // Tag-pipeline requests

  typedef struct {
    int tag;
    int line;
    bit fill;
    beat_t data0;
    beat_t data1;
    int after_tag;
    int after_offset;
    longint not_before;
    int gap;
    bit in_reset;
  } write_request_t;

  typedef struct {
    int tag;
    int line;
    int after_tag;
    int after_offset;
    int after_credit;
    longint not_before;
    bit in_reset;
  } read_request_t;

  typedef struct {
    longint due;
    int id;
    longint serial;
    int tag;
    int partition;
    longint accept_cycle;
    int window_of_beat0;
    int window_of_beat1;
  } write_response_t;

  localparam int W_IDLE = 0;
  localparam int W_BEAT0 = 1;
  localparam int W_GAP = 2;
  localparam int W_BEAT1 = 3;

  write_request_t write_queue [$];
  read_request_t read_queue [$];
  write_response_t expected_responses [$];
  longint accepted_cycle [int];
  longint completed_cycle [int];
  bit declined_tag [int];
  longint offered_cycle [int];
  longint serial_of_tag [int];
  longint credit_log [4][$];
  int next_tag = 1;

  int credits [4];
  int credit_pulses [4];
  int write_phase = W_IDLE;
  write_request_t current_write;
  longint current_write_serial = 0;
  int current_write_id = 0;
  int current_write_window = -1;
  int write_gap_count = 0;
  bit read_active = 0;
  read_request_t current_read;
  int current_read_id = 0;
  longint read_armed_cycle = -1;
  bit id_busy [64];
  bit id_accepted [64];
  int tag_of_id [64];
  bit [1:0] beats_of_id [64];
  longint last_read_accept = -100;

  // Traffic generators
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_SPARSE = 3;
  int traffic_mode = TRAFFIC_NONE;
  int traffic_read_gap = 2;
  int traffic_write_percent = 50;
  int traffic_lines [$];
  bit traffic_hold = 0;

  // Statistics
  longint window_start = 0;
  longint window_end = 0;
  localparam int WORKLOAD_WINDOWS = 3;
  longint window_length = 10000;
  longint window_kept_beats [WORKLOAD_WINDOWS];
  longint window_read_beats = 0;
  longint reads_accepted = 0;
  longint writes_accepted = 0;
  longint writes_declined = 0;
  longint declined_in_partition [4] = '{0, 0, 0, 0};
  longint read_beats = 0;
  int last_read_tag = 0;

  // Reset state
  localparam int CORE_RUN = 0;
  localparam int CORE_PIN = 1;
  localparam int CORE_RESET = 2;
  int core_state = CORE_RESET;
  int core_reset_cycles_left = 16;
  longint core_pin_cycle = 0;
  longint core_ready_fall_cycle = -1;
  longint core_release_cycle = -1000;
  int core_resets_seen = 0;
  int ctrl_reset_cycles_left = 16;
  bit ctrl_in_reset = 1;
  longint ctrl_pin_cycle = 0;
  longint ctrl_release_cycle = -1000;

  initial begin
    for (int p = 0; p < 4; p++) begin
      credits[p] = CREDITS;
      credit_pulses[p] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      id_busy[i] = 0;
      id_accepted[i] = 0;
      tag_of_id[i] = 0;
      beats_of_id[i] = 2'b00;
    end
  end

  function automatic bit core_running();
    return core_state == CORE_RUN && rst_n === 1'b1;
  endfunction

  function automatic bit request_allowed(int after_tag, int after_offset, longint not_before, bit in_reset);
    if (cycle_now < not_before) return 0;
    if (traffic_hold) return 0;
    if (core_state == CORE_PIN && core_ready_fall_cycle >= 0) return 0;
    if (!core_running() && !(in_reset && rst_n === 1'b1 && core_state == CORE_RESET)) return 0;
    if (after_tag > 0) begin
      if (!accepted_cycle.exists(after_tag)) return 0;
      if (cycle_now < accepted_cycle[after_tag] + after_offset) return 0;
    end
    return 1;
  endfunction

  function automatic int free_id();
    int candidates [$];
    for (int i = 0; i < 64; i++) if (!id_busy[i]) candidates.push_back(i);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  function automatic int random_line_in(int partition);
    return line_make(partition, $urandom_range(7, 0), $urandom_range(1023, 0));
  endfunction

  function automatic int random_line();
    return $urandom_range(32767, 0);
  endfunction

  function automatic int push_write(int line, bit fill = 0, int after_tag = 0, int after_offset = 0,
                                    longint not_before = 0, int gap = 0, bit in_reset = 0);
    write_request_t request;
    request.tag = next_tag++;
    request.line = line;
    request.fill = fill;
    request.data0 = random_beat();
    request.data1 = random_beat();
    request.after_tag = after_tag;
    request.after_offset = after_offset;
    request.not_before = not_before;
    request.gap = gap;
    request.in_reset = in_reset;
    write_queue.push_back(request);
    return request.tag;
  endfunction

  function automatic int push_read(int line, int after_tag = 0, int after_offset = 0, int after_credit = -1,
                                   longint not_before = 0, bit in_reset = 0);
    read_request_t request;
    request.tag = next_tag++;
    request.line = line;
    request.after_tag = after_tag;
    request.after_offset = after_offset;
    request.after_credit = after_credit;
    request.not_before = not_before;
    request.in_reset = in_reset;
    read_queue.push_back(request);
    return request.tag;
  endfunction

  // Generated traffic
  function automatic void generate_traffic();
    int partitions [$];
    int line;
    if (traffic_mode == TRAFFIC_NONE || !core_running()) return;
    if (traffic_mode == TRAFFIC_WORKLOAD) begin
      if (write_queue.size() == 0 && (write_phase == W_IDLE || write_phase == W_BEAT1)) begin
        for (int p = 0; p < 4; p++) if (credits[p] > 0) partitions.push_back(p);
        if (partitions.size() > 0) begin
          line = random_line_in(partitions[$urandom_range(partitions.size() - 1, 0)]);
          void'(push_write(line, 1'($urandom_range(1, 0))));
        end
      end
      if (read_queue.size() == 0 && !read_active && cycle_now + 1 >= last_read_accept + traffic_read_gap) begin
        void'(push_read(random_line()));
      end
    end
    if (traffic_mode == TRAFFIC_RANDOM) begin
      if (write_queue.size() == 0 && $urandom_range(99, 0) < traffic_write_percent) begin
        line = traffic_lines[$urandom_range(traffic_lines.size() - 1, 0)];
        void'(push_write(line, 1'($urandom_range(1, 0)), 0, 0, 0, $urandom_range(9, 0) == 0 ? $urandom_range(3, 1) : 0));
      end
      if (read_queue.size() == 0 && $urandom_range(99, 0) < 100 - traffic_write_percent) begin
        void'(push_read(traffic_lines[$urandom_range(traffic_lines.size() - 1, 0)]));
      end
    end

    // A read and a write each about one cycle in ten, over every line
    if (traffic_mode == TRAFFIC_SPARSE) begin
      if (write_queue.size() == 0 && write_phase == W_IDLE && $urandom_range(9, 0) == 0) begin
        void'(push_write(random_line(), 1'($urandom_range(1, 0))));
      end
      if (read_queue.size() == 0 && !read_active && $urandom_range(9, 0) == 0) void'(push_read(random_line()));
    end
  endfunction

  function automatic bit read_start_allowed(read_request_t request);
    if (request.after_credit >= 0) begin
      if (read_armed_cycle < 0) begin
        if (!accepted_cycle.exists(request.after_tag)) return 0;
        if (tp_credit[request.after_credit] !== 1'b1) return 0;
        read_armed_cycle = cycle_now;
      end
      if (cycle_now < read_armed_cycle + request.after_offset) return 0;
      return request_allowed(0, 0, request.not_before, request.in_reset);
    end
    return request_allowed(request.after_tag, request.after_offset, request.not_before, request.in_reset);
  endfunction

  // Read channel. A read and a write's beat 0 in one cycle are accepted
  // read first, so the read side is evaluated first.
  function automatic void drive_read();
    int id;
    if (!read_active && read_queue.size() > 0) begin
      if (read_start_allowed(read_queue[0])) begin
        id = free_id();
        if (id >= 0) begin
          current_read = read_queue.pop_front();
          offered_cycle[current_read.tag] = cycle_now;
          read_armed_cycle = -1;
          current_read_id = id;
          id_busy[id] = 1;
          id_accepted[id] = 0;
          read_active = 1;
        end
      end
    end
    if (read_active) begin
      tp_rd_valid = 1'b1;
      tp_rd_id = 6'(current_read_id);
      tp_rd_set = 11'(current_read.line >> 4);
      tp_rd_way = 4'(current_read.line & 15);
      if (tp_rd_ready === 1'b1) begin
        serial_of_tag[current_read.tag] = reference.accept_read(current_read_id, current_read.line, cycle_now);
        if (trace) $display("trace %0d: read ID %0d %s", cycle_now, current_read_id, line_name(current_read.line));
        accepted_cycle[current_read.tag] = cycle_now;
        id_accepted[current_read_id] = 1;
        tag_of_id[current_read_id] = current_read.tag;
        beats_of_id[current_read_id] = 2'b00;
        last_read_accept = cycle_now;
        last_read_tag = current_read.tag;
        reads_accepted++;
        read_active = 0;
      end
    end else begin
      tp_rd_valid = 1'b0;
      tp_rd_id = 6'($urandom());
      tp_rd_set = 11'($urandom());
      tp_rd_way = 4'($urandom());
    end
  endfunction

  function automatic void drive_write();
    int p;
    write_response_t response;
    if (write_phase == W_IDLE && write_queue.size() > 0) begin
      if (request_allowed(write_queue[0].after_tag, write_queue[0].after_offset, write_queue[0].not_before,
                          write_queue[0].in_reset)) begin
        p = line_partition(write_queue[0].line);
        if (credits[p] > 0) begin
          current_write = write_queue.pop_front();
          current_write_id = $urandom_range(63, 0);
          write_phase = W_BEAT0;
        end
      end
    end
    case (write_phase)
      W_BEAT0: begin
        tp_wr_valid = 1'b1;
        tp_wr_last = 1'b0;
        tp_wr_id = 6'(current_write_id);
        tp_wr_fill = current_write.fill;
        tp_wr_set = 11'(current_write.line >> 4);
        tp_wr_way = 4'(current_write.line & 15);
        tp_wr_data = current_write.data0;
        if (tp_wr_ready === 1'b1) begin
          p = line_partition(current_write.line);
          credits[p]--;
          current_write_serial = reference.accept_write(current_write.line, current_write.fill,
                                                          current_write.data0, cycle_now);
          if (trace) $display("trace %0d: write ID %0d %s", cycle_now, current_write_id, line_name(current_write.line));
          accepted_cycle[current_write.tag] = cycle_now;
          serial_of_tag[current_write.tag] = current_write_serial;
          occupancy_accept(p, current_write_serial, current_write.line, cycle_now);
          current_write_window = window_of_cycle();
          write_gap_count = current_write.gap;
          write_phase = current_write.gap > 0 ? W_GAP : W_BEAT1;
        end
      end
      W_GAP: begin
        tp_wr_valid = 1'b0;
        tp_wr_data = random_beat();
        write_gap_count--;
        if (write_gap_count <= 0) write_phase = W_BEAT1;
      end
      W_BEAT1: begin
        tp_wr_valid = 1'b1;
        tp_wr_last = 1'b1;
        tp_wr_id = 6'($urandom());
        tp_wr_fill = 1'($urandom());
        tp_wr_set = 11'($urandom());
        tp_wr_way = 4'($urandom());
        tp_wr_data = current_write.data1;
        if (tp_wr_ready === 1'b1) begin
          reference.write_second_beat(current_write_serial, current_write.data1);
          response.due = cycle_now + 2;
          response.id = current_write_id;
          response.serial = current_write_serial;
          response.tag = current_write.tag;
          response.partition = line_partition(current_write.line);
          response.accept_cycle = accepted_cycle[current_write.tag];
          response.window_of_beat0 = current_write_window;
          response.window_of_beat1 = window_of_cycle();
          expected_responses.push_back(response);
          writes_accepted++;
          write_phase = W_IDLE;
        end
      end
      default: begin
        tp_wr_valid = 1'b0;
        tp_wr_last = 1'($urandom());
        tp_wr_data = random_beat();
      end
    endcase
  endfunction

  // Index of the measurement window that holds this cycle, or -1
  function automatic int window_of_cycle();
    if (cycle_now < window_start || cycle_now >= window_end) return -1;
    return int'((cycle_now - window_start) / window_length);
  endfunction

  // Responses and credits

  function automatic void monitor_write_responses();
    write_response_t head;
    bit due_now;
    if (tp_wrsp_valid !== 1'b0 && tp_wrsp_valid !== 1'b1) bench_fail("tp_wrsp_valid is unknown");
    due_now = expected_responses.size() > 0 && expected_responses[0].due == cycle_now;
    if (tp_wrsp_valid === 1'b1) begin
      if (!due_now) begin
        bench_fail("write response in a cycle that is not two cycles after any write's beat 1");
        return;
      end
      head = expected_responses.pop_front();
      if (tp_wrsp_id !== 6'(head.id)) begin
        bench_fail($sformatf("write response carries ID %0d, expected %0d", tp_wrsp_id, head.id));
      end
      reference.resolve_write(head.serial, tp_wrsp_declined);
      if (tp_wrsp_declined && mram.version_written.exists(head.serial)) begin
        bench_fail($sformatf("declined write ID %0d reached MRAM before its response", head.id));
      end
      declined_tag[head.tag] = tp_wrsp_declined;
      completed_cycle[head.tag] = cycle_now;
      // The window counts beats of kept writes alone, since a declined line
      // goes to DRAM
      if (tp_wrsp_declined) begin
        writes_declined++;
        declined_in_partition[head.partition]++;
      end else begin
        if (head.window_of_beat0 >= 0) window_kept_beats[head.window_of_beat0]++;
        if (head.window_of_beat1 >= 0) window_kept_beats[head.window_of_beat1]++;
      end
      occupancy_resolve(head.partition, head.serial, head.accept_cycle, tp_wrsp_declined);
    end else if (due_now) begin
      head = expected_responses.pop_front();
      bench_fail($sformatf("no write response for ID %0d two cycles after its beat 1", head.id));
    end
  endfunction

  function automatic void monitor_credits();
    for (int p = 0; p < 4; p++) begin
      if (tp_credit[p] === 1'b1) begin
        credits[p]++;
        credit_log[p].push_back(cycle_now);
        credit_pulses[p]++;
        if (credits[p] > CREDITS) bench_fail($sformatf("tp_credit[%0d] returns a 17th credit", p));
      end
    end
  endfunction

  function automatic void monitor_read_responses();
    int id;
    int beat;
    if (tp_rsp_valid !== 1'b0 && tp_rsp_valid !== 1'b1) bench_fail("tp_rsp_valid is unknown");
    if (tp_rsp_valid !== 1'b1) return;
    id = int'(tp_rsp_id);
    beat = int'(tp_rsp_beat);
    if (trace) $display("trace %0d: response ID %0d beat %0d error %0d", cycle_now, id, beat, tp_rsp_error);
    reference.check_response(id, beat, tp_rsp_error, tp_rsp_data, cycle_now);
    read_beats++;
    if (cycle_now >= window_start && cycle_now < window_end) window_read_beats++;
    if (id_busy[id] && id_accepted[id] && !beats_of_id[id][beat]) begin
      beats_of_id[id][beat] = 1'b1;
      if (beats_of_id[id] == 2'b11) begin
        completed_cycle[tag_of_id[id]] = cycle_now;
        id_busy[id] = 0;
        id_accepted[id] = 0;
      end
    end
  endfunction

  // tp_wr_ready is high whenever the core domain is out of reset, so its
  // fall marks the reset entry and its rise the release
  function automatic void core_enter_reset();
    if (trace) $display("trace %0d: core reset entered, rst_n asserted in cycle %0d", cycle_now, core_pin_cycle);
    core_state = CORE_RESET;
    core_resets_seen++;
    reference.new_epoch();
    mram.new_epoch();
    mram.in_reset = 1;
    for (int p = 0; p < 4; p++) credits[p] = CREDITS;
    expected_responses.delete();
    write_phase = W_IDLE;
    read_active = 0;
    read_armed_cycle = -1;
    for (int i = 0; i < 64; i++) begin
      id_busy[i] = 0;
      id_accepted[i] = 0;
    end
    occupancy_clear();
  endfunction

  function automatic void core_reset_tracking();
    if (core_reset_cycles_left > 0) begin
      rst_n = 1'b0;
      core_reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end
    case (core_state)
      CORE_RUN: begin
        if (rst_n === 1'b0) begin
          core_state = CORE_PIN;
          core_pin_cycle = cycle_now;
          core_ready_fall_cycle = -1;
          mram.reset_window = 1;
          if (tp_wr_ready !== 1'b1) core_ready_fall_cycle = cycle_now;
        end else if (tp_wr_ready !== 1'b1) begin
          bench_fail("tp_wr_ready is low while the core domain is out of reset");
        end
      end
      CORE_PIN: begin
        if (core_ready_fall_cycle >= 0) begin
          if (tp_wr_ready !== 1'b0) bench_fail("tp_wr_ready rose again before the core reset took effect");
          if (cycle_now >= core_ready_fall_cycle + CORE_ENTRY_AFTER_READY) core_enter_reset();
        end else if (tp_wr_ready !== 1'b1) begin
          core_ready_fall_cycle = cycle_now;
          if (CORE_ENTRY_AFTER_READY == 0) core_enter_reset();
        end else if (cycle_now - core_pin_cycle > CORE_RESET_ENTRY_CYCLES) begin
          bench_fail($sformatf("tp_wr_ready still high %0d cycles after rst_n was asserted", cycle_now - core_pin_cycle));
          core_enter_reset();
        end
      end
      default: begin
        if (rst_n === 1'b0) mram.reset_window = 1;
        if (tp_wr_ready === 1'b1 && monitors_on) begin
          if (rst_n !== 1'b1) bench_fail("tp_wr_ready rose while rst_n is asserted");
          core_state = CORE_RUN;
          core_release_cycle = cycle_now;
          if (trace) $display("trace %0d: core reset released", cycle_now);
          mram.release_cycle = cycle_now;
          mram.in_reset = 0;
          mram.reset_window = 0;
        end
      end
    endcase
  endfunction

  function automatic void check_core_reset_outputs();
    if (core_state != CORE_RESET || !monitors_on) return;
    if (tp_rsp_valid !== 1'b0) bench_fail("tp_rsp_valid is driven in reset");
    if (tp_wrsp_valid !== 1'b0) bench_fail("tp_wrsp_valid is driven in reset");
    if (tp_credit !== 4'b0000) bench_fail("tp_credit is driven in reset");
    if (tp_rd_ready !== 1'b0) bench_fail("tp_rd_ready is high in reset");
    for (int p = 0; p < 4; p++) begin
      if (mram_cmd_valid[p] !== 1'b0) bench_fail($sformatf("mram%0d_cmd_valid is driven in reset", p));
    end
  endfunction

  // Control reset
  logic [41:0] control_outputs_previous = '0;
  bit control_outputs_known = 0;
  longint last_control_output_change = -10;
  longint control_output_changes = 0;

  function automatic logic [41:0] control_outputs();
    return {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp, ctrl_irq};
  endfunction

  function automatic void ctrl_reset_tracking();
    if (ctrl_reset_cycles_left > 0) begin
      ctrl_rst_n = 1'b0;
      ctrl_reset_cycles_left--;
      if (!ctrl_in_reset) begin
        ctrl_in_reset = 1;
        ctrl_pin_cycle = cycle_now;
        control_reset_applied();
      end
    end else begin
      ctrl_rst_n = 1'b1;
      if (ctrl_in_reset) begin
        ctrl_in_reset = 0;
        ctrl_release_cycle = cycle_now;
      end
    end
    if (ctrl_in_reset && monitors_on && cycle_now >= ctrl_pin_cycle + CTRL_RESET_ENTRY_CYCLES) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) bench_fail("AXI4-Lite ready is high in control reset");
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) bench_fail("AXI4-Lite response valid in control reset");
      if (ctrl_irq !== 1'b0) bench_fail("ctrl_irq is high in control reset");
    end
  endfunction

  // AXI4-Lite outputs and ctrl_irq may change only at a control edge, and
  // so never at two consecutive edges
  function automatic void check_control_outputs();
    logic [41:0] value;
    value = control_outputs();
    if (monitors_on && control_outputs_known && value !== control_outputs_previous) begin
      control_output_changes++;
      if (!control_edge_ended(cycle_now - 1)) begin
        bench_fail($sformatf("AXI4-Lite output or ctrl_irq changed at the edge after cycle %0d, which is not a control edge (%h to %h)",
                             cycle_now - 1, control_outputs_previous, value));
      end
      if (last_control_output_change == cycle_now - 1) begin
        bench_fail("AXI4-Lite output or ctrl_irq changed at two consecutive clk edges");
      end
      last_control_output_change = cycle_now;
    end
    control_outputs_previous = value;
    control_outputs_known = monitors_on;
  endfunction

  // AXI4-Lite master on the control phase

  // An item is an access, optionally checked on completion, or a check
  // of ctrl_irq a few control edges after the accesses ahead of it
  typedef struct {
    bit write;
    bit irq_check;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int w_lead;
    int ready_delay;
    int ticket;
    bit check;
    logic [1:0] expected_response;
    logic [31:0] expected_data;
    logic [31:0] expected_mask;
    string name;
  } axi_request_t;

  logic [31:0] axi_expected_any [int][$];
  int axi_irq_wait = 0;

  axi_request_t axi_queue [$];
  bit axi_busy = 0;
  axi_request_t axi_current;
  bit axi_aw_done = 0;
  bit axi_w_done = 0;
  bit axi_ar_done = 0;
  int axi_aw_wait = 0;
  int axi_w_wait = 0;
  int axi_ready_wait = 0;
  longint axi_transfer_cycle = -1;
  int axi_next_ticket = 1;
  logic [1:0] axi_result_response [int];
  logic [31:0] axi_result_data [int];
  longint axi_result_cycle [int];
  longint axi_start_cycle [int];
  logic [41:0] axi_outputs_last = '0;
  bit axi_b_waiting = 0;
  bit axi_r_waiting = 0;
  logic [1:0] axi_b_held = '0;
  logic [33:0] axi_r_held = '0;

  // Decline threshold as seen by the core, an interval per value
  typedef struct {
    int value;
    longint from_cycle;
    longint to_cycle;
  } threshold_interval_t;
  threshold_interval_t threshold_intervals [$];

  initial threshold_intervals.push_back('{value: 64, from_cycle: 0, to_cycle: 64'h7fffffffffffffff});

  function automatic void threshold_begin(int value, longint cycle);
    threshold_intervals.push_back('{value: value, from_cycle: cycle, to_cycle: 64'h7fffffffffffffff});
  endfunction

  function automatic void threshold_end_previous(longint cycle);
    if (threshold_intervals.size() >= 2) threshold_intervals[threshold_intervals.size() - 2].to_cycle = cycle;
  endfunction

  function automatic void threshold_range(longint cycle, output int low, output int high);
    low = 1000;
    high = -1;
    foreach (threshold_intervals[i]) begin
      if (threshold_intervals[i].from_cycle <= cycle && cycle <= threshold_intervals[i].to_cycle) begin
        if (threshold_intervals[i].value < low) low = threshold_intervals[i].value;
        if (threshold_intervals[i].value > high) high = threshold_intervals[i].value;
      end
    end
  endfunction

  function automatic void control_reset_applied();
    if (axi_busy) begin
      axi_result_response[axi_current.ticket] = 2'b11;
      axi_result_data[axi_current.ticket] = '0;
      axi_result_cycle[axi_current.ticket] = cycle_now;
      axi_busy = 0;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_b_waiting = 0;
    axi_r_waiting = 0;
    threshold_begin(64, cycle_now);
    threshold_end_previous(cycle_now + CTRL_RESET_ENTRY_CYCLES + THRESHOLD_LAG);
    registers_reset_expected();
  endfunction

  function automatic void axi_check_result(axi_request_t request, logic [1:0] response, logic [31:0] data);
    bit found;
    if (!request.check) return;
    if (response !== request.expected_response) begin
      bench_fail($sformatf("%s: response %0d, expected %0d", request.name, response, request.expected_response));
      return;
    end
    if (request.write) return;
    if (axi_expected_any.exists(request.ticket)) begin
      found = 0;
      foreach (axi_expected_any[request.ticket][i]) if (axi_expected_any[request.ticket][i] === data) found = 1;
      if (!found) bench_fail($sformatf("%s reads 0x%08h, expected 0x%08h", request.name, data, axi_expected_any[request.ticket][0]));
      axi_expected_any.delete(request.ticket);
    end else if ((data & request.expected_mask) !== request.expected_data) begin
      bench_fail($sformatf("%s reads 0x%08h, expected 0x%08h", request.name, data, request.expected_data));
    end
  endfunction

  // One step per control edge: handshakes of the edge just passed, then
  // the master's inputs for the next control period
  function automatic void axi_step();
    logic last_awready;
    logic last_wready;
    logic last_bvalid;
    logic [1:0] last_bresp;
    logic last_arready;
    logic last_rvalid;
    logic [31:0] last_rdata;
    logic [1:0] last_rresp;
    bit aw_before;
    bit w_before;
    bit ar_before;
    int value;
    {last_awready, last_wready, last_bvalid, last_bresp, last_arready, last_rvalid, last_rdata, last_rresp} = axi_outputs_last[41:1];
    if (ctrl_in_reset || !monitors_on) return;

    // Response channels hold until taken
    if (axi_b_waiting && (last_bvalid !== 1'b1 || last_bresp !== axi_b_held)) bench_fail("axil_bvalid or axil_bresp changed before the response was taken");
    if (axi_r_waiting && (last_rvalid !== 1'b1 || {last_rdata, last_rresp} !== axi_r_held)) bench_fail("axil_rvalid, axil_rdata or axil_rresp changed before the response was taken");
    axi_b_waiting = 0;
    axi_r_waiting = 0;

    aw_before = axi_busy && axi_current.write && axi_aw_done;
    w_before = axi_busy && axi_current.write && axi_w_done;
    ar_before = axi_busy && !axi_current.write && axi_ar_done;
    if (last_bvalid === 1'b1 && !(aw_before && w_before)) bench_fail("axil_bvalid without a write whose address and data were taken");
    if (last_rvalid === 1'b1 && !ar_before) bench_fail("axil_rvalid without a read whose address was taken");

    if (axi_busy && axi_current.write) begin
      if (axil_awvalid && last_awready === 1'b1) axi_aw_done = 1;
      if (axil_wvalid && last_wready === 1'b1) axi_w_done = 1;
      if (axi_aw_done && axi_w_done && axi_transfer_cycle < 0) begin
        axi_transfer_cycle = cycle_now - 1;
        if (axi_current.address == REG_DECLINE_THRESHOLD && axi_current.strobe[0]) begin
          value = int'(axi_current.data[6:0]);
          threshold_begin(value, axi_transfer_cycle);
        end
      end
      if (axil_bready && last_bvalid === 1'b1 && aw_before && w_before) begin
        axi_result_response[axi_current.ticket] = last_bresp;
        axi_result_data[axi_current.ticket] = '0;
        axi_result_cycle[axi_current.ticket] = cycle_now - 1;
        axi_check_result(axi_current, last_bresp, '0);
        if (axi_current.address == REG_DECLINE_THRESHOLD && axi_current.strobe[0]) begin
          threshold_end_previous(cycle_now + THRESHOLD_LAG);
        end
        axi_busy = 0;
      end else if (last_bvalid === 1'b1) begin
        axi_b_waiting = 1;
        axi_b_held = last_bresp;
      end
    end else if (axi_busy) begin
      if (axil_arvalid && last_arready === 1'b1) axi_ar_done = 1;
      if (axil_rready && last_rvalid === 1'b1 && ar_before) begin
        axi_result_response[axi_current.ticket] = last_rresp;
        axi_result_data[axi_current.ticket] = last_rdata;
        axi_result_cycle[axi_current.ticket] = cycle_now - 1;
        axi_check_result(axi_current, last_rresp, last_rdata);
        axi_busy = 0;
      end else if (last_rvalid === 1'b1) begin
        axi_r_waiting = 1;
        axi_r_held = {last_rdata, last_rresp};
      end
    end

    // Interrupt checks hold the queue for a few control edges
    if (axi_busy && axi_current.irq_check) begin
      if (axi_irq_wait > 0) axi_irq_wait--;
      else begin
        if (ctrl_irq !== axi_current.expected_data[0]) begin
          bench_fail($sformatf("ctrl_irq is %b %s, expected %b", ctrl_irq, axi_current.name, axi_current.expected_data[0]));
        end
        axi_result_response[axi_current.ticket] = RESP_OKAY;
        axi_result_data[axi_current.ticket] = '0;
        axi_result_cycle[axi_current.ticket] = cycle_now;
        axi_busy = 0;
      end
    end

    if (!axi_busy && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_irq_wait = 3;
      axi_busy = 1;
      axi_aw_done = 0;
      axi_w_done = 0;
      axi_ar_done = 0;
      axi_transfer_cycle = -1;
      axi_aw_wait = axi_current.w_lead > 0 ? axi_current.w_lead : 0;
      axi_w_wait = axi_current.w_lead < 0 ? -axi_current.w_lead : 0;
      axi_ready_wait = axi_current.ready_delay;
      axi_start_cycle[axi_current.ticket] = cycle_now;
    end

    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_awaddr = 12'($urandom());
    axil_araddr = 12'($urandom());
    axil_wdata = $urandom();
    axil_wstrb = 4'($urandom());
    if (!axi_busy || axi_current.irq_check) return;
    if (axi_current.write) begin
      if (!axi_aw_done) begin
        if (axi_aw_wait > 0) axi_aw_wait--;
        else begin
          axil_awvalid = 1'b1;
          axil_awaddr = axi_current.address;
        end
      end
      if (!axi_w_done) begin
        if (axi_w_wait > 0) axi_w_wait--;
        else begin
          axil_wvalid = 1'b1;
          axil_wdata = axi_current.data;
          axil_wstrb = axi_current.strobe;
        end
      end
      if (axi_aw_done && axi_w_done) begin
        if (axi_ready_wait > 0) axi_ready_wait--;
        else axil_bready = 1'b1;
      end
    end else begin
      if (!axi_ar_done) begin
        axil_arvalid = 1'b1;
        axil_araddr = axi_current.address;
      end else begin
        if (axi_ready_wait > 0) axi_ready_wait--;
        else axil_rready = 1'b1;
      end
    end
  endfunction

  // Decline check against bounds on the occupancy the block can have seen

  typedef struct {
    longint serial;
    int line;
    longint cycle;
    int state;
  } occupancy_record_t;

  occupancy_record_t occupancy_records [4][$];
  int occupancy_line_count [int];
  longint latest_write_of_line [int];
  longint drained_at [longint];
  int restore_recent [4][32];
  longint declines_checked = 0;
  longint accepts_checked = 0;
  bit occupancy_trace = 0;
  int occupancy_trace_partition = 0;
  int occupancy_trace_low [longint];
  int occupancy_trace_high [longint];

  function automatic void occupancy_clear();
    for (int p = 0; p < 4; p++) occupancy_records[p].delete();
    occupancy_line_count.delete();
    latest_write_of_line.delete();
    drained_at.delete();
    occupancy_trace_low.delete();
    occupancy_trace_high.delete();
  endfunction

  function automatic void occupancy_accept(int p, longint serial, int line, longint cycle);
    occupancy_records[p].push_back('{serial: serial, line: line, cycle: cycle, state: WRITE_PENDING});
    if (!occupancy_line_count.exists(line)) occupancy_line_count[line] = 0;
    occupancy_line_count[line]++;
    latest_write_of_line[line] = serial;
  endfunction

  function automatic int restore_allowance(int p);
    int most;
    most = 0;
    for (int i = 0; i < 32; i++) if (restore_recent[p][i] > most) most = restore_recent[p][i];
    return most;
  endfunction

  function automatic int occupancy_upper(int p, longint cycle);
    int count;
    count = 0;
    foreach (occupancy_records[p][i]) begin
      if (occupancy_records[p][i].cycle >= cycle) continue;
      if (occupancy_records[p][i].state == WRITE_DECLINED) continue;
      if (drained_at.exists(occupancy_records[p][i].serial) && drained_at[occupancy_records[p][i].serial] <= cycle - DRAIN_LAG) continue;
      count++;
    end
    return count + restore_allowance(p);
  endfunction

  function automatic int occupancy_lower(int p, longint cycle);
    int count;
    count = 0;
    foreach (occupancy_records[p][i]) begin
      if (occupancy_records[p][i].cycle > cycle - ACCEPT_LAG) continue;
      if (occupancy_records[p][i].state != WRITE_TAKEN) continue;
      if (occupancy_line_count[occupancy_records[p][i].line] != 1) continue;
      if (latest_write_of_line[occupancy_records[p][i].line] != occupancy_records[p][i].serial) continue;
      if (drained_at.exists(occupancy_records[p][i].serial) && drained_at[occupancy_records[p][i].serial] <= cycle + 2) continue;
      count++;
    end
    return count;
  endfunction

  function automatic void occupancy_resolve(int p, longint serial, longint cycle, bit declined);
    int low;
    int high;
    int upper;
    int lower;
    foreach (occupancy_records[p][i]) begin
      if (occupancy_records[p][i].serial == serial) occupancy_records[p][i].state = declined ? WRITE_DECLINED : WRITE_TAKEN;
    end
    threshold_range(cycle, low, high);
    upper = occupancy_upper(p, cycle);
    lower = occupancy_lower(p, cycle);
    if (declined) begin
      declines_checked++;
      if (upper < low) begin
        bench_fail($sformatf("write to partition %0d declined at cycle %0d with at most %0d lines held, below DECLINE_THRESHOLD %0d",
                             p, cycle, upper, low));
      end
    end else begin
      accepts_checked++;
      if (lower >= high) begin
        bench_fail($sformatf("write to partition %0d taken at cycle %0d with at least %0d lines held, at or above DECLINE_THRESHOLD %0d",
                             p, cycle, lower, high));
      end
    end
  endfunction

  function automatic void occupancy_cycle();
    longint version;
    while (mram.drained_version.size() > 0) begin
      version = mram.drained_version.pop_front();
      drained_at[version] = mram.drained_cycle.pop_front();
      void'(mram.drained_partition.pop_front());
    end
    for (int p = 0; p < 4; p++) restore_recent[p][cycle_now & 31] = mram.restore_due_count[p] + mram_corrected_in_flight(p);
    if (occupancy_trace) begin
      occupancy_trace_low[cycle_now] = occupancy_lower(occupancy_trace_partition, cycle_now - 2);
      occupancy_trace_high[cycle_now] = occupancy_upper(occupancy_trace_partition, cycle_now);
    end
  endfunction

  function automatic int mram_corrected_in_flight(int p);
    int count;
    count = 0;
    foreach (mram.returns[p][i]) if (mram.returns[p][i].beat == 0 && mram.returns[p][i].read_kind == BEAT_CORRECTED) count++;
    return count;
  endfunction

  function automatic void occupancy_prune();
    occupancy_record_t kept [$];
    for (int p = 0; p < 4; p++) begin
      kept.delete();
      foreach (occupancy_records[p][i]) begin
        if ((drained_at.exists(occupancy_records[p][i].serial) && drained_at[occupancy_records[p][i].serial] < cycle_now - 64)
            || (occupancy_records[p][i].state == WRITE_DECLINED && occupancy_records[p][i].cycle < cycle_now - 64)
            || occupancy_records[p][i].cycle < cycle_now - 20000) begin
          occupancy_line_count[occupancy_records[p][i].line]--;
          if (occupancy_line_count[occupancy_records[p][i].line] == 0) occupancy_line_count.delete(occupancy_records[p][i].line);
          if (drained_at.exists(occupancy_records[p][i].serial)) drained_at.delete(occupancy_records[p][i].serial);
        end else begin
          kept.push_back(occupancy_records[p][i]);
        end
      end
      occupancy_records[p] = kept;
    end
  endfunction

  // MRAM bank groups

  function automatic void mram_cycle();
    bit valid;
    codeword_t data;
    for (int p = 0; p < 4; p++) begin
      if (monitors_on) begin
        if (mram_cmd_valid[p] !== 1'b0 && mram_cmd_valid[p] !== 1'b1) bench_fail($sformatf("mram%0d_cmd_valid is unknown", p));
        if (trace && mram_cmd_valid[p] === 1'b1) begin
          $display("trace %0d: mram%0d %s bank %0d row %0d", cycle_now, p, mram_cmd_write[p] ? "write" : "read", mram_cmd_bank[p], mram_cmd_row[p]);
        end
        mram.cycle(p, cycle_now, mram_cmd_valid[p] === 1'b1, mram_cmd_write[p] === 1'b1, mram_cmd_bank[p], mram_cmd_row[p],
                   mram_wdata[p], valid, data);
      end else begin
        valid = 0;
        data = random_codeword();
      end
      mram_rvalid[p] = valid;
      mram_rdata[p] = data;
    end
  endfunction

  // Per-cycle work runs in the second half of every clk cycle, where the
  // outputs are stable and inputs set now are taken at the next edge
  function automatic void check_read_age();
    int id;
    longint oldest;
    oldest = reference.oldest_read_cycle(id);
    if (oldest >= 0 && cycle_now - oldest > READ_AGE_LIMIT) begin
      bench_fail($sformatf("read ID %0d accepted at cycle %0d has not completed after %0d cycles", id, oldest, cycle_now - oldest));
      watchdog_cycles = cycle_now;
    end
  endfunction

  always @(negedge clk) begin
    cycle_now++;
    // Outputs are judged once the initial resets have acted
    if (cycle_now == 14) monitors_on = 1;
    core_reset_tracking();
    ctrl_reset_tracking();
    check_control_outputs();
    if (control_edge_ended(cycle_now - 1)) axi_step();
    axi_outputs_last = control_outputs();
    mram_cycle();
    if (monitors_on) begin
      check_core_reset_outputs();
      monitor_write_responses();
      monitor_credits();
      monitor_read_responses();
    end
    occupancy_cycle();
    idle_cycle();
    generate_traffic();
    drive_read();
    drive_write();
    if ((cycle_now & 255) == 0) begin
      reference.prune_arrivals();
      occupancy_prune();
      check_read_age();
    end
    if (cycle_now >= watchdog_cycles) begin
      bench_fail($sformatf("watchdog: run still going at cycle %0d", cycle_now));
      $fatal(1, "BENCH FAIL watchdog");
    end
  end

  // Register expectations

  logic [31:0] expected_control = 32'd0;
  logic [31:0] expected_interval = 32'd4096;
  logic [31:0] expected_threshold = 32'd64;

  function automatic void registers_reset_expected();
    expected_control = 32'd0;
    expected_interval = 32'd4096;
    expected_threshold = 32'd64;
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] field);
    logic [31:0] mask;
    for (int i = 0; i < 4; i++) mask[8*i +: 8] = {8{strobe[i]}};
    mask &= field;
    return (old_value & ~mask) | (data & mask);
  endfunction

  function automatic int axi_enqueue(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                     int w_lead, int ready_delay, bit check, logic [1:0] expected_response,
                                     logic [31:0] expected_data, string name);
    axi_request_t request;
    request.write = write;
    request.irq_check = 0;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.w_lead = w_lead;
    request.ready_delay = ready_delay;
    request.ticket = axi_next_ticket++;
    request.check = check;
    request.expected_response = expected_response;
    request.expected_data = expected_data;
    request.expected_mask = '1;
    request.name = name;
    axi_queue.push_back(request);
    return request.ticket;
  endfunction

  function automatic void irq_enqueue(bit expected, string name);
    axi_request_t request;
    request = '{default: '0, name: name};
    request.irq_check = 1;
    request.ticket = axi_next_ticket++;
    request.expected_data = {31'd0, expected};
    axi_queue.push_back(request);
  endfunction

  // Wait for every queued access and check
  task automatic axi_sync();
    longint started;
    started = cycle_now;
    while (axi_queue.size() > 0 || axi_busy) begin
      @(posedge clk);
      if (cycle_now - started > 20000) begin
        bench_fail("AXI4-Lite accesses did not complete");
        $fatal(1, "BENCH FAIL AXI4-Lite");
      end
    end
  endtask

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int w_lead, input int ready_delay, output logic [1:0] response, output logic [31:0] read_data);
    int ticket;
    ticket = axi_enqueue(write, address, data, strobe, w_lead, ready_delay, 0, RESP_OKAY, '0, "");
    axi_sync();
    response = axi_result_response.exists(ticket) ? axi_result_response[ticket] : 2'b11;
    read_data = axi_result_data.exists(ticket) ? axi_result_data[ticket] : '0;
  endtask

  function automatic void queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                      int w_lead = 0, int ready_delay = 0);
    void'(axi_enqueue(1, address, data, strobe, w_lead, ready_delay, 1, RESP_OKAY, '0,
                      $sformatf("write of 0x%08h to 0x%03h", data, address)));
    case (address)
      REG_CONTROL: expected_control = merge_strobes(expected_control, data, strobe, 32'h7);
      REG_SCRUB_INTERVAL: expected_interval = merge_strobes(expected_interval, data, strobe, 32'hFFFF);
      REG_DECLINE_THRESHOLD: expected_threshold = merge_strobes(expected_threshold, data, strobe, 32'h7F);
      REG_STATUS: if (strobe[0]) reference.clear_status(data[1], data[0]);
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int w_lead = 0, input int ready_delay = 0);
    queue_write(address, data, strobe, w_lead, ready_delay);
    axi_sync();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_access(0, address, '0, 4'h0, 0, 0, response, data);
    if (response !== RESP_OKAY) bench_fail($sformatf("read of 0x%03h answered %0d, expected OKAY", address, response));
  endtask

  function automatic void queue_expect(logic [11:0] address, logic [31:0] expected, string name, int ready_delay = 0);
    void'(axi_enqueue(0, address, '0, 4'h0, 0, ready_delay, 1, RESP_OKAY, expected, name));
  endfunction

  function automatic void queue_settings(string where);
    queue_expect(REG_CONTROL, expected_control, {"CONTROL ", where});
    queue_expect(REG_SCRUB_INTERVAL, expected_interval, {"SCRUB_INTERVAL ", where});
    queue_expect(REG_DECLINE_THRESHOLD, expected_threshold, {"DECLINE_THRESHOLD ", where});
  endfunction

  task automatic check_settings(input string where);
    queue_settings(where);
    axi_sync();
  endtask

  function automatic logic [31:0] saturate16(longint value);
    return value > 65535 ? 32'hFFFF : 32'(value);
  endfunction

  // Counts, STATUS, ERROR_LOG and ctrl_irq against the reference model,
  // taken while no event is on its way
  function automatic void queue_counters(string where);
    int ticket;
    bit irq_expected;
    if (reference.counts_uncertain) begin
      $display("note: counts not compared %s, a line cut by a core reset was read", where);
      return;
    end
    queue_expect(REG_CORRECTED_COUNT, 32'(reference.corrected_beats), {"CORRECTED_COUNT ", where});
    queue_expect(REG_UNCORRECTABLE_COUNT, 32'(reference.uncorrectable_beats), {"UNCORRECTABLE_COUNT ", where});
    queue_expect(REG_DECLINE_COUNT, {saturate16(reference.declined_fills)[15:0], saturate16(reference.declined_writebacks)[15:0]},
                 {"DECLINE_COUNT ", where});
    queue_expect(REG_STATUS, {30'd0, reference.status_corrected, reference.status_uncorrectable}, {"STATUS ", where});
    // With no uncorrectable beat since the last clear only VALID is defined
    ticket = axi_enqueue(0, REG_ERROR_LOG, '0, 4'h0, 0, 0, 1, RESP_OKAY, '0, {"ERROR_LOG ", where});
    if (reference.log_valid) begin
      foreach (reference.log_candidates[i]) axi_expected_any[ticket].push_back(reference.log_candidates[i]);
    end else begin
      axi_queue[axi_queue.size() - 1].expected_mask = 32'h8000_0000;
    end
    irq_expected = (reference.status_uncorrectable && expected_control[1]) || (reference.status_corrected && expected_control[2]);
    irq_enqueue(irq_expected, where);
  endfunction

  task automatic check_counters(input string where);
    queue_counters(where);
    axi_sync();
  endtask

  // Waiting

  function automatic bit traffic_idle();
    if (traffic_mode != TRAFFIC_NONE) return 0;
    if (write_queue.size() > 0 || read_queue.size() > 0 || write_phase != W_IDLE || read_active) return 0;
    if (reference.reads_outstanding() > 0 || expected_responses.size() > 0 || reference.deferred_count() > 0) return 0;
    for (int p = 0; p < 4; p++) if (credits[p] != CREDITS) return 0;
    if (mram.reads_in_flight()) return 0;
    if (cycle_now - mram.last_write_cycle < 64) return 0;
    return 1;
  endfunction

  // The per-cycle process counts quiet cycles for wait_idle
  bit idle_wait_active = 0;
  longint idle_wait_start = 0;
  int idle_wait_limit = 0;
  int idle_quiet = 0;

  function automatic void idle_cycle();
    if (!idle_wait_active) return;
    if (traffic_idle()) idle_quiet++;
    else idle_quiet = 0;
    if (idle_quiet >= 32) idle_wait_active = 0;
    else if (cycle_now - idle_wait_start > idle_wait_limit) begin
      bench_fail($sformatf("block not idle after %0d cycles: %0d writes and %0d reads queued, %0d reads outstanding, %0d write responses due, credits %0d %0d %0d %0d",
                           idle_wait_limit, write_queue.size(), read_queue.size(), reference.reads_outstanding(), expected_responses.size(),
                           credits[0], credits[1], credits[2], credits[3]));
      $fatal(1, "BENCH FAIL not idle");
    end
  endfunction

  task automatic wait_idle(input int limit = 40000);
    idle_wait_limit = limit;
    idle_wait_start = cycle_now;
    idle_quiet = 0;
    idle_wait_active = 1;
    while (idle_wait_active) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tag(input int tag);
    while (!completed_cycle.exists(tag)) @(posedge clk);
  endtask

  task automatic wait_accepted(input int tag);
    while (!accepted_cycle.exists(tag)) @(posedge clk);
  endtask

  task automatic check_idle_state(input string where);
    wait_idle();
    mram.check_contents();
    for (int p = 0; p < 4; p++) queue_expect(REG_OCCUPANCY0 + 12'(4 * p), 32'd0, $sformatf("OCCUPANCY%0d when idle %s", p, where));
    queue_counters(where);
    axi_sync();
  endtask

  task automatic write_and_drain(ref int lines [$]);
    foreach (lines[i]) void'(push_write(lines[i], 1'($urandom_range(1, 0))));
    wait_idle();
  endtask

  function automatic int scrub_position_line(int position);
    return line_make(position & 3, (position >> 2) & 7, (position >> 5) & 1023);
  endfunction

  function automatic int distinct_line(int partition, int bank, ref bit used [int]);
    int line;
    do line = line_make(partition, bank, $urandom_range(1023, 0));
    while (used.exists(line));
    used[line] = 1;
    return line;
  endfunction

  // A directed case that the run did not reach fails
  function automatic void require_reached(string name, longint count);
    if (count <= 0) bench_fail($sformatf("case %s was not reached", name));
    else $display("case %s reached %0d times", name, count);
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    longint start;
    real write_rate;
    real window_rate;
    real read_rate;
    real latency;
    start = cycle_now;
    window_start = start + 3000;
    window_end = window_start + WORKLOAD_WINDOWS * window_length;
    reference.window_start = window_start;
    reference.window_end = window_end;
    traffic_read_gap = 2;
    traffic_mode = TRAFFIC_WORKLOAD;
    wait (cycle_now >= window_end);
    traffic_mode = TRAFFIC_NONE;
    check_idle_state("after the workload");

    // Kept write beats in the worst window, since declines come in bursts
    write_rate = 2.0;
    for (int w = 0; w < WORKLOAD_WINDOWS; w++) begin
      window_rate = real'(window_kept_beats[w]) / real'(window_length);
      $display("workload window %0d: %0.4f kept write beats a cycle", w, window_rate);
      if (window_rate < write_rate) write_rate = window_rate;
    end
    read_rate = real'(window_read_beats) / real'(window_end - window_start);
    if (reference.latency_count == 0) begin
      bench_fail("no clean MRAM beat was seen on tp_rsp in the measurement window");
      latency = 0.0;
    end else begin
      latency = real'(reference.latency_sum) / real'(reference.latency_count);
    end
    $display("workload: %0d writes (%0d declined, %0d %0d %0d %0d by partition), %0d reads, %0d clean beats timed, %0d beats from the write buffer",
             writes_accepted, writes_declined, declined_in_partition[0], declined_in_partition[1], declined_in_partition[2],
             declined_in_partition[3], reads_accepted, reference.latency_count, reference.beats_forwarded_or_late);
    $display("FIGURE write_beats_per_cycle %0.4f", write_rate);
    $display("FIGURE read_beats_per_cycle %0.4f", read_rate);
    $display("FIGURE clean_read_latency_cycles %0.2f", latency);
  endtask

  task automatic run_ordering();
    int line;
    int write_tag;
    int write_tag2;
    int read_tag;
    int pairs_same_cycle;
    int read_then_write;
    int write_then_read;
    int credit_reads;
    int tags_read [$];
    int tags_write [$];
    int offsets [$];
    bit used [int];
    int pile;
    int bank;
    int partition;

    // Write then read, and read then write, at each offset
    for (int offset = 1; offset <= 24; offset++) begin
      line = random_line();
      write_tag = push_write(line);
      void'(push_read(line, write_tag, offset));
    end
    wait_idle();
    pairs_same_cycle = 0;
    read_then_write = 0;
    for (int offset = 0; offset <= 16; offset++) begin
      line = random_line();
      read_tag = push_read(line);
      write_tag = push_write(line, 1'($urandom_range(1, 0)), read_tag, offset);
      tags_read.push_back(read_tag);
      tags_write.push_back(write_tag);
      offsets.push_back(offset);
      wait_idle();
    end
    foreach (tags_read[i]) begin
      if (accepted_cycle[tags_write[i]] == accepted_cycle[tags_read[i]] + offsets[i]) begin
        read_then_write++;
        if (offsets[i] == 0) pairs_same_cycle++;
      end
    end
    require_reached("read and write beat 0 accepted in the same cycle", pairs_same_cycle);
    require_reached("write beat 0 at a fixed offset after a read", read_then_write);

    // Two writes then a read, the read at each offset from the second
    // write's beat 0 (offset 0 is the same cycle, so the read sees the first)
    tags_read.delete();
    tags_write.delete();
    offsets.delete();
    for (int offset = 0; offset <= 10; offset++) begin
      line = random_line();
      void'(push_write(line));
      write_tag = push_write(line);
      read_tag = push_read(line, write_tag, offset);
      tags_read.push_back(read_tag);
      tags_write.push_back(write_tag);
      offsets.push_back(offset);
      wait_idle();
    end
    write_then_read = 0;
    foreach (tags_read[i]) if (accepted_cycle[tags_read[i]] == accepted_cycle[tags_write[i]] + offsets[i]) write_then_read++;
    require_reached("read at a fixed offset after a second write", write_then_read);

    case_c1();

    // A read of a line whose write has just left the ingress queue
    credit_reads = 0;
    for (int offset = 0; offset < 4; offset++) begin
      partition = $urandom_range(3, 0);
      line = random_line_in(partition);
      write_tag = push_write(line);
      read_tag = push_read(line, write_tag, offset, partition);
      wait_idle();
      if (accepted_cycle.exists(read_tag)) credit_reads++;
    end
    require_reached("read timed by the credit of its line's write", credit_reads);
    for (int offset = 1; offset <= 30; offset++) begin
      line = random_line();
      write_tag = push_write(line);
      void'(push_read(line, write_tag, offset));
      wait_idle();
    end

    // A read pins a buffered line while a second write arrives. The line's
    // bank is kept busy so that it stays buffered, and reads of other
    // partitions keep the response bus busy.
    for (int offset = 1; offset <= 6; offset++) begin
      used.delete();
      partition = $urandom_range(3, 0);
      bank = $urandom_range(7, 0);
      for (pile = 0; pile < 10; pile++) void'(push_write(distinct_line(partition, bank, used)));
      line = distinct_line(partition, bank, used);
      write_tag = push_write(line);
      for (pile = 0; pile < 12; pile++) void'(push_read(random_line_in((partition + 1 + pile % 3) & 3)));
      read_tag = push_read(line, write_tag, 20);
      void'(push_write(line, 0, read_tag, offset));
      read_tag = push_read(line, read_tag, offset + 8);
      wait_idle();
    end

    // A read pinning a buffered line while the partition's entries drain
    // and refill
    for (int round = 0; round < 3; round++) begin
      used.delete();
      partition = $urandom_range(3, 0);
      bank = $urandom_range(7, 0);
      for (pile = 0; pile < 6; pile++) void'(push_write(distinct_line(partition, bank, used)));
      line = distinct_line(partition, bank, used);
      write_tag = push_write(line);
      read_tag = push_read(line, write_tag, 16);
      for (pile = 0; pile < 40; pile++) void'(push_write(distinct_line(partition, pile & 7, used), 0, read_tag, 1));
      wait_idle();
    end

    // A second write while the first is being staged for MRAM
    for (int offset = 2; offset <= 40; offset += 2) begin
      line = random_line();
      write_tag = push_write(line);
      write_tag2 = push_write(line, 0, write_tag, offset);
      void'(push_read(line, write_tag2, 1));
      wait_idle();
      void'(push_read(line));
    end

    case_c2();
    case_c3();
    forward_pin_all();
    case_c4();
    case_c5();
    case_c13();
    case_c14();
    case_c15();
    case_c16();
    write_under_read_stream();
    check_idle_state("after the ordering cases");
  endtask

  task automatic run_errors();
    int lines [$];
    int unwritten [$];
    int parity_lines [$];
    int line;
    bit used [int];
    int partition;
    int bank;
    int read_tag;
    logic [31:0] value;
    int skip_index;
    int first_position;
    int target;
    longint seen;
    int tags [$];
    int overlapped;

    uncorrectable_burst();

    // Errors of 1, 2 and 3 bits on tag-pipeline reads
    for (int i = 0; i < 24; i++) lines.push_back(random_line());
    write_and_drain(lines);
    for (int i = 0; i < 6; i++) unwritten.push_back(random_line());
    foreach (lines[i]) begin
      case (i / 4)
        0: mram.inject(lines[i], 0, 1);
        1: mram.inject(lines[i], 1, 1);
        2: begin mram.inject(lines[i], 0, 1); mram.inject(lines[i], 1, 1); end
        3: mram.inject(lines[i], i & 1, 2);
        4: begin mram.inject(lines[i], 0, 2); mram.inject(lines[i], 1, 1); end
        default: mram.inject(lines[i], i & 1, 3);
      endcase
    end
    mram.inject(unwritten[0], 0, 1);
    mram.inject(unwritten[1], 1, 2);
    mram.inject(unwritten[2], 0, 3);
    mram.inject(unwritten[3], 0, 1);
    mram.inject(unwritten[3], 1, 3);
    foreach (lines[i]) void'(push_read(lines[i]));
    foreach (unwritten[i]) void'(push_read(unwritten[i]));
    wait_idle();
    check_counters("after the first error reads");
    foreach (lines[i]) void'(push_read(lines[i]));
    foreach (unwritten[i]) void'(push_read(unwritten[i]));
    wait_idle();
    mram.check_contents();
    check_counters("after the second error reads");
    uncorrectable_many();

    // The parity bit alone, and with one data or check bit, is corrected
    parity_lines.delete();
    for (int i = 0; i < 4; i++) parity_lines.push_back(random_line());
    write_and_drain(parity_lines);
    mram.inject_bits(parity_lines[0], 0, codeword_t'(1) << 274);
    mram.inject_bits(parity_lines[1], 1, codeword_t'(1) << 274);
    mram.inject_bits(parity_lines[2], 0, (codeword_t'(1) << 274) | (codeword_t'(1) << 100));
    mram.inject_bits(parity_lines[3], 1, (codeword_t'(1) << 274) | (codeword_t'(1) << 5));
    foreach (parity_lines[i]) void'(push_read(parity_lines[i]));
    wait_idle();
    mram.check_contents();
    check_counters("after parity-bit errors");

    // STATUS clear, then a single uncorrectable beat for the log
    reg_write(REG_CONTROL, 32'h6);
    reg_write(REG_STATUS, 32'h3);
    check_counters("after clearing STATUS");
    line = random_line();
    void'(push_write(line, 1));
    wait_idle();
    mram.inject(line, 1, 3);
    void'(push_read(line));
    wait_idle();
    check_counters("after one uncorrectable beat");
    reg_write(REG_STATUS, 32'h1);
    mram.inject(line, 0, 1);
    mram.inject(line, 1, 0);
    void'(push_read(line));
    wait_idle();
    check_counters("after one corrected beat");
    reg_write(REG_CONTROL, 32'h0);
    check_counters("with interrupts disabled");

    // A write between a read's acceptance and its MRAM read of a line with
    // a 1-bit error, where the restore must give way to the write
    for (int round = 0; round < 6; round++) begin
      used.delete();
      partition = $urandom_range(3, 0);
      bank = $urandom_range(7, 0);
      line = distinct_line(partition, bank, used);
      void'(push_write(line));
      wait_idle();
      mram.inject(line, round & 1, 1);
      for (int pile = 0; pile < 12; pile++) void'(push_read(distinct_line(partition, bank, used)));
      read_tag = push_read(line);
      void'(push_write(line, 0, read_tag, 1 + round));
      wait_idle();
    end
    require_reached("tag-pipeline read of an erroneous line issued after a later write was accepted", mram.late_corrected_reads);
    case_c6();
    case_c11();
    restore_behind_restore();
    restore_reserve_behind_turn();

    // C6 with scrub reads: writes timed from the scrub reads
    reg_read(REG_SCRUB_STATUS, value);
    first_position = int'(value[14:0]) + 4;
    lines.delete();
    for (int i = 0; i < 64; i++) lines.push_back(scrub_position_line((first_position + i) & 32767));
    write_and_drain(lines);
    foreach (lines[i]) mram.inject(lines[i], i & 1, 1);
    seen = mram.late_corrected_scrub_reads;
    reg_write(REG_SCRUB_INTERVAL, 32'd24);
    reg_write(REG_CONTROL, 32'h1);
    skip_index = mram.scrub_lines.size();
    for (int i = 1; i < 64; i++) begin
      target = -1;
      for (int wait_count = 0; wait_count < 400 && target < 0; wait_count++) begin
        for (int k = skip_index; k < mram.scrub_lines.size(); k++) begin
          if (mram.scrub_lines[k] == lines[i - 1]) target = k;
        end
        if (target < 0) @(posedge clk);
      end
      if (target >= 0) skip_index = target + 1;

      // Reads to the next line's bank hold its scrub read back, and its
      // write is swept across the time the scrub read waits
      for (int pile = 0; pile < 6; pile++) begin
        void'(push_read(line_make(line_partition(lines[i]), line_bank(lines[i]), 700 + 8 * pile + (i & 7)), 0, 0, -1, cycle_now + 6));
      end
      void'(push_write(lines[i], 0, 0, 0, cycle_now + 10 + (i % 16) * 2));
    end
    wait_cycles(400);
    reg_write(REG_CONTROL, 32'h0);
    wait_idle();
    require_reached("scrub read of an erroneous line issued after a later write was accepted",
                    mram.late_corrected_scrub_reads - seen);

    // C10: lines A to H of partition 0 read, then A to D again before
    // their first reads complete, a 1-bit error in each
    overlapped = 0;
    for (int round = 0; round < 2; round++) begin
      used.delete();
      bank = $urandom_range(7, 0);
      lines.delete();
      tags.delete();
      for (int i = 0; i < 8; i++) lines.push_back(distinct_line(0, round == 0 ? bank : i, used));
      write_and_drain(lines);
      foreach (lines[i]) mram.inject(lines[i], $urandom_range(1, 0), 1);
      foreach (lines[i]) tags.push_back(push_read(lines[i]));
      for (int i = 0; i < 4; i++) tags.push_back(push_read(lines[i]));
      wait_idle(5000);
      for (int i = 0; i < 4; i++) if (accepted_cycle[tags[8 + i]] < completed_cycle[tags[i]]) overlapped++;
    end
    require_reached("C10 second read of a corrected line before its first completed", overlapped);
    check_idle_state("after the error cases");
  endtask

  task automatic run_scrub();
    int lines [$];
    longint positions_read [int];
    logic [31:0] value;
    longint poll_starts [$];
    longint poll_ends [$];
    int poll_positions [$];
    int skipped;
    int position;
    int scrubs_at_start;
    longint started;
    longint skip_drained;
    longint passed_before;
    longint passed_after;
    longint poll_start;
    int count;
    int passes;

    // Content and errors on the first 128 patrol positions
    reg_read(REG_SCRUB_STATUS, value);
    if (value !== 32'd0) bench_fail($sformatf("SCRUB_STATUS reads 0x%08h after reset, expected 0", value));
    for (int i = 0; i < 64; i++) lines.push_back(scrub_position_line(i));
    write_and_drain(lines);
    for (int i = 0; i < 24; i++) mram.inject(scrub_position_line(i), $urandom_range(1, 0), 1);
    for (int i = 24; i < 36; i++) mram.inject(scrub_position_line(i), $urandom_range(1, 0), 2);
    for (int i = 36; i < 40; i++) mram.inject(scrub_position_line(i), $urandom_range(1, 0), 3);
    for (int i = 64; i < 72; i++) mram.inject(scrub_position_line(i), 0, 1);
    for (int i = 72; i < 74; i++) mram.inject(scrub_position_line(i), 1, 3);

    // Lines held in the write buffer behind one busy bank while the
    // scrubber passes their positions (100, 132, 164 and so on)
    for (int k = 0; k < 56; k++) void'(push_write(line_make(0, 1, 3 + k)));
    while (write_queue.size() > 0 || write_phase != W_IDLE) @(posedge clk);
    reg_write(REG_SCRUB_INTERVAL, 32'd1);
    reg_write(REG_CONTROL, 32'h1);
    started = cycle_now;

    // Poll the patrol position to bound when each position was passed
    while (mram.scrub_lines.size() < 160 && cycle_now - started < 4000) begin
      poll_start = cycle_now;
      reg_read(REG_SCRUB_STATUS, value);
      poll_starts.push_back(poll_start);
      poll_ends.push_back(cycle_now);
      poll_positions.push_back(int'(value[14:0]));
    end
    reg_write(REG_CONTROL, 32'h0);
    wait_idle();
    reg_read(REG_SCRUB_STATUS, value);
    position = int'(value[14:0]);
    $display("scrub: %0d scrub reads, next position %0d, %0d restores", mram.scrub_lines.size(), position, mram.restore_writes);

    // Every position before the next one was read once, and nothing past
    // it; buffered lines are judged by when their position was passed
    foreach (mram.scrub_lines[i]) begin
      count = -1;
      for (int k = 0; k < position; k++) if (scrub_position_line(k) == mram.scrub_lines[i]) count = k;
      if (count < 0) bench_fail($sformatf("scrub read of %s, which is not before patrol position %0d", line_name(mram.scrub_lines[i]), position));
      else if (positions_read.exists(count)) bench_fail($sformatf("patrol position %0d scrubbed twice in one pass", count));
      else positions_read[count] = mram.scrub_cycles[i];
    end
    skipped = 0;
    for (int k = 0; k < position; k++) begin
      if (k < 100 || (k - 100) % 32 != 0 || (k - 100) / 32 >= 56) begin
        if (!positions_read.exists(k)) bench_fail($sformatf("patrol position %0d was passed without a scrub read", k));
        continue;
      end
      skip_drained = mram.line_write_cycle(scrub_position_line(k));
      passed_before = -1;
      passed_after = 0;
      foreach (poll_positions[i]) begin
        if (poll_positions[i] <= k) passed_after = poll_starts[i];
        else if (passed_before < 0) passed_before = poll_ends[i];
      end
      if (positions_read.exists(k) && positions_read[k] < skip_drained) begin
        bench_fail($sformatf("scrub read of %s, which the write buffer held", line_name(scrub_position_line(k))));
      end
      if (!positions_read.exists(k) && passed_after > skip_drained) begin
        bench_fail($sformatf("patrol passed %s after it left the write buffer without a scrub read", line_name(scrub_position_line(k))));
      end
      if (!positions_read.exists(k) && passed_before >= 0 && passed_before < skip_drained) skipped++;
    end
    require_reached("scrub of a line held in the write buffer", skipped);
    check_counters("after the scrub pass over errors");
    mram.check_contents();
    case_c7();

    // Interval
    reg_write(REG_SCRUB_INTERVAL, 32'd150);
    scrubs_at_start = mram.scrub_lines.size();
    reg_write(REG_CONTROL, 32'h1);
    started = cycle_now;
    wait_cycles(3000);
    count = mram.scrub_lines.size() - scrubs_at_start;
    reg_write(REG_CONTROL, 32'h0);
    if (count > 3000 / 150 + 2 || count < 3000 / 190 - 2) bench_fail($sformatf("%0d scrub reads in 3000 cycles at SCRUB_INTERVAL 150", count));
    wait_idle();

    // A whole pass at the shortest interval
    reg_read(REG_SCRUB_STATUS, value);
    position = int'(value[14:0]);
    scrubs_at_start = mram.scrub_lines.size();
    reg_write(REG_SCRUB_INTERVAL, 32'd0);
    reg_write(REG_CONTROL, 32'h1);
    started = cycle_now;
    passes = 0;
    while (passes == 0 && cycle_now - started < scrub_pass_limit) begin
      wait_cycles(4000);
      reg_read(REG_SCRUB_STATUS, value);
      passes = int'(value[31:16]);
    end
    reg_write(REG_CONTROL, 32'h0);
    wait_idle();
    reg_read(REG_SCRUB_STATUS, value);
    if (value[31:16] != 16'd1) bench_fail($sformatf("SCRUB_STATUS counts %0d passes after one patrol, expected 1", value[31:16]));
    if (mram.scrub_lines.size() < 32768) bench_fail($sformatf("only %0d scrub reads in a completed pass", mram.scrub_lines.size()));
    $display("scrub: pass completed in %0d cycles", cycle_now - started);
    check_scrub_waits(scrubs_at_start, position);
    scrub_read_share();
    check_idle_state("after scrubbing");
  endtask

  // Scrub reads are accepted in patrol order, so a scrub read that reaches
  // MRAM long after the scrub read of a later position waited at least that
  // long in its partition. With no other traffic a partition binds a line
  // slot about every 8 cycles and holds 16 reads, so in patrol order no
  // scrub read waits much over 150 cycles.
  localparam int SCRUB_WAIT_LIMIT = 600;

  function automatic int scrub_line_position(int line);
    return (line_row(line) << 5) | (line_bank(line) << 2) | line_partition(line);
  endfunction

  task automatic check_scrub_waits(input int first, input int start_position);
    longint read_cycle [];
    int read_line [];
    int laps [int];
    int position;
    int order;
    int over;
    int worst_order;
    longint later;
    longint worst;
    read_cycle = new[2 * 32768];
    read_line = new[2 * 32768];
    foreach (read_cycle[k]) read_cycle[k] = -1;

    // Patrol order from the start position, a second lap after the wrap
    for (int i = first; i < mram.scrub_lines.size(); i++) begin
      position = scrub_line_position(mram.scrub_lines[i]);
      if (!laps.exists(position)) laps[position] = 0;
      order = ((position - start_position) & 32767) + 32768 * laps[position];
      laps[position]++;
      if (order >= read_cycle.size()) continue;
      read_cycle[order] = mram.scrub_cycles[i];
      read_line[order] = mram.scrub_lines[i];
    end

    // Each read against the earliest read of any later position
    over = 0;
    worst = 0;
    worst_order = -1;
    later = 64'h7fffffffffffffff;
    for (int k = read_cycle.size() - 1; k >= 0; k--) begin
      if (read_cycle[k] < 0) continue;
      if (read_cycle[k] - later > SCRUB_WAIT_LIMIT) over++;
      if (read_cycle[k] - later > worst) begin
        worst = read_cycle[k] - later;
        worst_order = k;
      end
      if (read_cycle[k] < later) later = read_cycle[k];
    end
    $display("scrub: longest wait shown by patrol order %0d cycles, %0d scrub reads over %0d", worst, over, SCRUB_WAIT_LIMIT);
    if (over > 0) begin
      bench_fail($sformatf("%0d scrub reads reached MRAM over %0d cycles after a scrub read of a later patrol position, the worst %s at cycle %0d by %0d cycles",
                           over, SCRUB_WAIT_LIMIT, line_name(read_line[worst_order]), read_cycle[worst_order], worst));
    end
    require_reached("scrub reads ordered over a whole pass", mram.scrub_lines.size() - first);
  endtask

  // Tag-pipeline reads and writes, each about one cycle in ten, while the
  // patrol runs at SCRUB_INTERVAL 1, 0 and 2. The reads need a fifth of the
  // response bus, so with any fair share of the read path a read is taken
  // within tens of cycles and answered within a few hundred. The limits
  // leave several times that, and the rate limit is half of what is offered.
  localparam int SHARE_CYCLES = 2000;
  localparam int SHARE_TAKE_LIMIT = 300;
  localparam int SHARE_ANSWER_LIMIT = 1000;
  localparam real SHARE_BEATS_PER_CYCLE = 0.08;

  task automatic scrub_read_share();
    int intervals [$];
    int first_tag;
    int last_tag;
    int reported;
    int reads;
    longint scrubs;
    longint beats;
    longint started;
    longint take;
    longint answer;
    longint worst_take;
    longint worst_answer;
    real rate;
    intervals = '{1, 0, 2};
    foreach (intervals[i]) begin
      reg_write(REG_SCRUB_INTERVAL, 32'(intervals[i]));
      scrubs = mram.scrub_reads;
      first_tag = next_tag;
      reg_write(REG_CONTROL, 32'h1);
      beats = read_beats;
      started = cycle_now;
      traffic_mode = TRAFFIC_SPARSE;
      reported = 0;
      while (cycle_now < started + SHARE_CYCLES) begin
        if (read_active && current_read.tag != reported && cycle_now - offered_cycle[current_read.tag] > SHARE_TAKE_LIMIT) begin
          bench_fail($sformatf("read of %s offered at cycle %0d not taken within %0d cycles at SCRUB_INTERVAL %0d",
                               line_name(current_read.line), offered_cycle[current_read.tag], SHARE_TAKE_LIMIT, intervals[i]));
          reported = current_read.tag;
        end
        @(posedge clk);
      end
      traffic_mode = TRAFFIC_NONE;
      rate = real'(read_beats - beats) / real'(cycle_now - started);
      last_tag = next_tag;
      reg_write(REG_CONTROL, 32'h0);
      wait_idle();
      scrubs = mram.scrub_reads - scrubs;

      reads = 0;
      worst_take = 0;
      worst_answer = 0;
      for (int tag = first_tag; tag < last_tag; tag++) begin
        if (!offered_cycle.exists(tag) || !completed_cycle.exists(tag)) continue;
        reads++;
        take = accepted_cycle[tag] - offered_cycle[tag];
        answer = completed_cycle[tag] - accepted_cycle[tag];
        if (take > worst_take) worst_take = take;
        if (answer > worst_answer) worst_answer = answer;
        if (answer > SHARE_ANSWER_LIMIT) begin
          bench_fail($sformatf("read accepted at cycle %0d answered %0d cycles later at SCRUB_INTERVAL %0d, limit %0d",
                               accepted_cycle[tag], answer, intervals[i], SHARE_ANSWER_LIMIT));
        end
      end
      $display("scrub share, SCRUB_INTERVAL %0d: %0d reads and %0d scrub reads, longest %0d cycles to take and %0d to answer, %0.3f read beats a cycle",
               intervals[i], reads, scrubs, worst_take, worst_answer, rate);
      if (worst_take > SHARE_TAKE_LIMIT && reported == 0) begin
        bench_fail($sformatf("a read waited %0d cycles to be taken at SCRUB_INTERVAL %0d, limit %0d", worst_take, intervals[i], SHARE_TAKE_LIMIT));
      end
      if (rate < SHARE_BEATS_PER_CYCLE) begin
        bench_fail($sformatf("read channel returned %0.4f beats a cycle at SCRUB_INTERVAL %0d, limit %0.2f", rate, intervals[i], SHARE_BEATS_PER_CYCLE));
      end
      require_reached($sformatf("reads with the patrol at SCRUB_INTERVAL %0d", intervals[i]), scrubs > 0 ? reads : 0);
    end
  endtask

  task automatic run_declines();
    bit used [int];
    int older [$];
    int stream [$];
    int fill_tag;
    int thresholds [$];
    logic [31:0] value;
    int low;
    int high;
    longint started;

    // Lines with older data for the declined fills
    for (int i = 0; i < 6; i++) older.push_back(distinct_line(0, 1, used));
    write_and_drain(older);

    // A stream to one bank of partition 0 with the threshold moved
    occupancy_trace = 1;
    occupancy_trace_partition = 0;
    for (int i = 0; i < 700; i++) stream.push_back(distinct_line(0, 0, used));
    foreach (stream[i]) void'(push_write(stream[i], 1'($urandom_range(1, 0))));
    thresholds = '{64, 20, 40, 8, 0, 127, 30, 64};
    foreach (thresholds[i]) begin
      if (i > 0) reg_write(REG_DECLINE_THRESHOLD, 32'(thresholds[i]));
      started = cycle_now;
      wait_cycles(20);
      reg_read(REG_OCCUPANCY0, value);
      low = 1000;
      high = -1;
      for (longint c = started; c <= cycle_now; c++) begin
        if (occupancy_trace_low.exists(c) && occupancy_trace_low[c] < low) low = occupancy_trace_low[c];
        if (occupancy_trace_high.exists(c) && occupancy_trace_high[c] > high) high = occupancy_trace_high[c];
      end
      if (int'(value[6:0]) > high || int'(value[6:0]) < low) begin
        bench_fail($sformatf("OCCUPANCY0 reads %0d while partition 0 held between %0d and %0d lines", value[6:0], low, high));
      end
      if (thresholds[i] == 0) begin
        foreach (older[k]) begin
          fill_tag = push_write(older[k], 1'b1);
          void'(push_read(older[k], fill_tag, 6));
        end
      end
      wait_cycles(280);
    end
    occupancy_trace = 0;
    wait_idle();
    require_reached("write declined", declines_checked);
    require_reached("write taken with the threshold checked", accepts_checked);
    require_reached("read after a declined fill", reference.reads_saw_declined);
    check_idle_state("after the decline stream");
    case_c8();
    case_c12();
    check_idle_state("after the decline cases");
  endtask

  task automatic run_pressure();
    bit used [int];
    int same [$];
    int erroneous [$];
    int others [$];
    int tags [$];
    longint worst [4];
    int partition;

    reg_write(REG_DECLINE_THRESHOLD, 32'd127);
    drain_bound();
    for (int i = 0; i < 6; i++) same.push_back(distinct_line(0, 0, used));
    for (int i = 0; i < 16; i++) erroneous.push_back(distinct_line(0, 1 + i % 3, used));
    write_and_drain(erroneous);

    // Same-line writes, fresh lines to one bank and reads of erroneous
    // lines in partition 0, with reads of the other partitions throughout
    for (int round = 0; round < 6; round++) begin
      foreach (erroneous[i]) mram.inject(erroneous[i], $urandom_range(1, 0), 1);
      for (int i = 0; i < 40; i++) begin
        if (i % 3 == 0) void'(push_write(distinct_line(0, 0, used)));
        else void'(push_write(same[$urandom_range(5, 0)]));
      end
      for (int i = 0; i < 16; i++) begin
        void'(push_read(erroneous[i]));
        partition = 1 + $urandom_range(2, 0);
        tags.push_back(push_read(random_line_in(partition)));
        others.push_back(partition);
      end
      while (write_queue.size() > 10) @(posedge clk);
    end
    wait_idle();
    for (int p = 0; p < 4; p++) worst[p] = 0;
    foreach (tags[i]) begin
      if (!completed_cycle.exists(tags[i])) bench_fail($sformatf("read %0d of partition %0d never completed", tags[i], others[i]));
      else if (completed_cycle[tags[i]] - accepted_cycle[tags[i]] > worst[others[i]]) worst[others[i]] = completed_cycle[tags[i]] - accepted_cycle[tags[i]];
    end
    $display("pressure: longest read of partitions 1 to 3: %0d %0d %0d cycles, %0d restores", worst[1], worst[2], worst[3], mram.restore_writes);
    for (int p = 1; p < 4; p++) if (worst[p] > 1000) bench_fail($sformatf("a read of partition %0d took %0d cycles under pressure in partition 0", p, worst[p]));
    require_reached("restore under write pressure", mram.restore_writes);
    check_idle_state("after the pressure case");
    case_c9();
    buffer_stream_all();
    for (int partition = 0; partition < 4; partition++) forward_stream(partition);
    forward_turns_all();
  endtask

  // Writes of distinct rows of partition 1 bank 2, as fast as credits allow,
  // at DECLINE_THRESHOLD 127. The bank writes a line about every 12.5
  // cycles, and a write waits behind at most 16 queued and 64 buffered
  // lines, so in arrival order none waits much over 1,000 cycles. Reads of
  // four lines of the bank with a corrected beat add restores in the second
  // half, held to the same limit from their MRAM read.
  localparam int DRAIN_WAIT_LIMIT = 2500;
  localparam int DRAIN_STREAM_CYCLES = 6000;

  function automatic longint first_restore_after(int line, longint cycle);
    if (mram.restore_log.exists(line)) begin
      foreach (mram.restore_log[line][i]) if (mram.restore_log[line][i] >= cycle) return mram.restore_log[line][i];
    end
    return -1;
  endfunction

  task automatic drain_bound();
    bit used [int];
    int touched [$];
    int erroneous [$];
    int tags [$];
    longint started;
    longint written;
    longint read;
    longint worst;
    longint worst_restore;
    int over;
    int sent;
    sent = 0;
    for (int i = 0; i < 4; i++) erroneous.push_back(distinct_line(1, 2, used));
    write_and_drain(erroneous);
    foreach (erroneous[i]) mram.inject(erroneous[i], i & 1, 1);
    started = cycle_now;
    while (cycle_now < started + DRAIN_STREAM_CYCLES) begin
      if (write_queue.size() == 0) begin
        touched.push_back(distinct_line(1, 2, used));
        tags.push_back(push_write(touched[touched.size() - 1]));
      end
      if (cycle_now - started >= DRAIN_STREAM_CYCLES / 2 && (cycle_now - started) % 400 == 0 && sent < erroneous.size()) begin
        void'(push_read(erroneous[sent]));
        sent++;
      end
      @(posedge clk);
    end
    wait_idle();

    worst = 0;
    over = 0;
    foreach (tags[i]) begin
      written = write_command_cycle(tags[i]);
      if (written < 0) begin
        bench_fail($sformatf("write of %s accepted at cycle %0d never reached MRAM", line_name(touched[i]), accepted_cycle[tags[i]]));
        continue;
      end
      if (written - accepted_cycle[tags[i]] > worst) worst = written - accepted_cycle[tags[i]];
      if (written - accepted_cycle[tags[i]] > DRAIN_WAIT_LIMIT) begin
        if (over == 0) begin
          bench_fail($sformatf("write of %s accepted at cycle %0d reached MRAM %0d cycles later, limit %0d",
                               line_name(touched[i]), accepted_cycle[tags[i]], written - accepted_cycle[tags[i]], DRAIN_WAIT_LIMIT));
        end
        over++;
      end
    end
    worst_restore = 0;
    foreach (erroneous[i]) begin
      read = first_read_after(erroneous[i], started);
      written = read < 0 ? -1 : first_restore_after(erroneous[i], read);
      if (written < 0) bench_fail($sformatf("%s read with a corrected beat at cycle %0d and not restored", line_name(erroneous[i]), read));
      else if (written - read > worst_restore) worst_restore = written - read;
      if (written - read > DRAIN_WAIT_LIMIT) begin
        bench_fail($sformatf("restore of %s read at cycle %0d reached MRAM %0d cycles later, limit %0d",
                             line_name(erroneous[i]), read, written - read, DRAIN_WAIT_LIMIT));
      end
    end
    $display("drain bound: %0d writes to one bank, longest %0d cycles to MRAM, %0d over %0d; longest restore %0d cycles",
             tags.size(), worst, over, DRAIN_WAIT_LIMIT, worst_restore);
    if (over > 1) bench_fail($sformatf("%0d writes of the stream reached MRAM over %0d cycles after acceptance", over, DRAIN_WAIT_LIMIT));
    require_reached("writes to one bank as fast as credits allow", tags.size());
    foreach (erroneous[i]) touched.push_back(erroneous[i]);
    finish_case("the drain bound", touched);
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [$];
    int line;

    // Reset values
    queue_expect(REG_CONTROL, 32'h0, "CONTROL at reset");
    queue_expect(REG_SCRUB_INTERVAL, 32'd4096, "SCRUB_INTERVAL at reset");
    queue_expect(REG_DECLINE_THRESHOLD, 32'd64, "DECLINE_THRESHOLD at reset");
    queue_expect(REG_STATUS, 32'h0, "STATUS at reset");
    queue_expect(REG_CORRECTED_COUNT, 32'h0, "CORRECTED_COUNT at reset");
    queue_expect(REG_UNCORRECTABLE_COUNT, 32'h0, "UNCORRECTABLE_COUNT at reset");
    queue_expect(REG_ERROR_LOG, 32'h0, "ERROR_LOG at reset");
    queue_expect(REG_DECLINE_COUNT, 32'h0, "DECLINE_COUNT at reset");
    for (int p = 0; p < 4; p++) queue_expect(REG_OCCUPANCY0 + 12'(4 * p), 32'h0, $sformatf("OCCUPANCY%0d at reset", p));
    queue_expect(REG_SCRUB_STATUS, 32'h0, "SCRUB_STATUS at reset");
    axi_sync();
    if (ctrl_irq !== 1'b0) bench_fail("ctrl_irq high after reset");

    // Byte strobes and reserved bits of the read-write registers
    reg_write(REG_CONTROL, 32'hFFFF_FFF8, 4'hF);
    check_settings("after writing reserved CONTROL bits");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE, 4'hE);
    check_settings("after a CONTROL write without byte 0");
    reg_write(REG_CONTROL, 32'h0000_0006, 4'h1, 2);
    check_settings("after a CONTROL write, data first");
    reg_write(REG_SCRUB_INTERVAL, 32'hABCD_1234, 4'h1, -2);
    check_settings("after a SCRUB_INTERVAL byte 0 write, address first");
    reg_write(REG_SCRUB_INTERVAL, 32'h5555_98FF, 4'h2, 0, 3);
    check_settings("after a SCRUB_INTERVAL byte 1 write");
    reg_write(REG_SCRUB_INTERVAL, 32'hFFFF_FFFF, 4'hC);
    check_settings("after a SCRUB_INTERVAL write of reserved bytes");
    reg_write(REG_DECLINE_THRESHOLD, 32'hFFFF_FFFF, 4'hF);
    check_settings("after writing all DECLINE_THRESHOLD bits");
    reg_write(REG_DECLINE_THRESHOLD, 32'h0000_0011, 4'hE);
    check_settings("after a DECLINE_THRESHOLD write without byte 0");
    reg_write(REG_DECLINE_THRESHOLD, 32'h0000_0040, 4'h1);
    reg_write(REG_SCRUB_INTERVAL, 32'h0000_1000, 4'h3);
    check_settings("after restoring the defaults");

    // Read-only registers ignore writes with OKAY
    for (int i = 4; i < 13; i++) queue_write(12'(4 * i), 32'hFFFF_FFFF);
    queue_expect(REG_CORRECTED_COUNT, 32'h0, "CORRECTED_COUNT after a write");
    queue_expect(REG_UNCORRECTABLE_COUNT, 32'h0, "UNCORRECTABLE_COUNT after a write");
    queue_expect(REG_ERROR_LOG, 32'h0, "ERROR_LOG after a write");
    queue_expect(REG_DECLINE_COUNT, 32'h0, "DECLINE_COUNT after a write");
    queue_expect(REG_OCCUPANCY0, 32'h0, "OCCUPANCY0 after a write");
    queue_expect(REG_SCRUB_STATUS, 32'h0, "SCRUB_STATUS after a write");
    axi_sync();

    // Unmapped addresses
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      void'(axi_enqueue(0, unmapped[i], '0, 4'h0, 0, i & 3, 1, RESP_SLVERR, '0, $sformatf("read of unmapped 0x%03h", unmapped[i])));
      void'(axi_enqueue(1, unmapped[i], 32'hFFFF_FFFF, 4'hF, (i % 3) - 1, i & 1, 1, RESP_SLVERR, '0,
                        $sformatf("write of unmapped 0x%03h", unmapped[i])));
    end
    axi_sync();
    check_settings("after unmapped writes");

    // STATUS is set by events and cleared by writing 1
    line = random_line();
    void'(push_write(line));
    wait_idle();
    mram.inject(line, 0, 1);
    mram.inject(line, 1, 3);
    void'(push_read(line));
    wait_idle();
    check_counters("after a corrected and an uncorrectable beat");
    reg_write(REG_STATUS, 32'h0);
    check_counters("after writing 0 to STATUS");
    reg_write(REG_STATUS, 32'h3, 4'h2);
    check_counters("after writing STATUS without byte 0");
    reg_write(REG_CONTROL, 32'h2);
    check_counters("with the uncorrectable interrupt enabled");
    reg_write(REG_CONTROL, 32'h4);
    check_counters("with the corrected interrupt enabled");
    reg_write(REG_STATUS, 32'h2);
    check_counters("after clearing CORRECTED");
    reg_write(REG_CONTROL, 32'h6);
    check_counters("with both interrupts enabled");
    reg_write(REG_STATUS, 32'h1);
    check_counters("after clearing UNCORRECTABLE");
    mram.inject(line, 0, 2);
    void'(push_read(line));
    wait_idle();
    check_counters("after a corrected beat with the interrupt enabled");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'h1, 0, 2);
    check_counters("after clearing all of STATUS");
    reg_write(REG_CONTROL, 32'h0);
    check_idle_state("after the register cases");
  endtask

  task automatic start_random_traffic(input int line_count);
    traffic_lines.delete();
    for (int i = 0; i < line_count; i++) traffic_lines.push_back(random_line());
    traffic_write_percent = 50;
    traffic_mode = TRAFFIC_RANDOM;
  endtask

  task automatic stop_traffic_now();
    traffic_mode = TRAFFIC_NONE;
    write_queue.delete();
    read_queue.delete();
  endtask

  task automatic run_core_reset();
    int lines [$];
    int read_tag;
    int write_tag;
    bit used [int];
    int first_hits;

    reg_write(REG_CONTROL, 32'h6);
    reg_write(REG_SCRUB_INTERVAL, 32'h1234);
    reg_write(REG_DECLINE_THRESHOLD, 32'd50);
    for (int i = 0; i < 2; i++) lines.push_back(random_line());
    write_and_drain(lines);
    mram.inject(lines[0], 0, 1);
    mram.inject(lines[1], 1, 3);
    foreach (lines[i]) void'(push_read(lines[i]));
    wait_idle();
    check_counters("before the core reset");

    // Core reset in mid-traffic, then requests waiting at the ports
    first_hits = 0;
    start_random_traffic(256);
    wait_cycles(300);
    stop_traffic_now();
    core_reset_cycles_left = 6;
    wait_cycles(2);
    read_tag = push_read(random_line(), 0, 0, -1, 0, 1);
    write_tag = push_write(random_line(), 0, 0, 0, 0, 0, 1);
    wait (core_state == CORE_RUN);
    wait_tag(read_tag);
    wait_tag(write_tag);
    if (accepted_cycle[read_tag] == core_release_cycle && accepted_cycle[write_tag] == core_release_cycle) first_hits++;
    else bench_fail($sformatf("requests waiting at the ports were taken in cycles %0d and %0d, ready rose in cycle %0d",
                              accepted_cycle[read_tag], accepted_cycle[write_tag], core_release_cycle));
    check_settings("after a core reset");
    queue_expect(REG_SCRUB_STATUS, 32'h0, "SCRUB_STATUS after a core reset");
    axi_sync();
    wait_idle();
    check_counters("after a core reset");
    first_scrub_after_reset();

    // One-cycle resets during writes, an access in the first cycle after
    for (int round = 0; round < 8; round++) begin
      used.delete();
      for (int i = 0; i < 40; i++) void'(push_write(distinct_line(round & 3, i & 1, used)));
      wait_cycles(30 + 7 * round);
      stop_traffic_now();
      core_reset_cycles_left = 1;
      wait_cycles(1);
      read_tag = push_read(distinct_line(round & 3, 0, used), 0, 0, -1, 0, 1);
      write_tag = push_write(distinct_line(round & 3, 1, used), 0, 0, 0, 0, 0, 1);
      wait (core_state == CORE_RUN);
      wait_tag(read_tag);
      wait_tag(write_tag);
      if (accepted_cycle[read_tag] == core_release_cycle && accepted_cycle[write_tag] == core_release_cycle) first_hits++;
      else bench_fail("a request waiting at the port was not taken in the first cycle after the core reset");
      for (int i = 0; i < 20; i++) void'(push_read(distinct_line(round & 3, i & 1, used)));
      wait_idle();
    end
    require_reached("access in the first cycle after a core reset", first_hits);
    check_settings("after the short core resets");

    // Both resets again in test mode, where they bypass the synchronizers.
    // Requests wait at the ports for the first ready cycle after the core
    // reset, and the control reset puts the settings back to their defaults.
    @(negedge clk) test_mode = 1'b1;
    wait_cycles(4);
    core_reset_cycles_left = 3;
    wait_cycles(1);
    read_tag = push_read(random_line(), 0, 0, -1, 0, 1);
    write_tag = push_write(random_line(), 0, 0, 0, 0, 0, 1);
    wait (core_state == CORE_RUN);
    wait_tag(read_tag);
    wait_tag(write_tag);
    if (accepted_cycle[read_tag] != core_release_cycle || accepted_cycle[write_tag] != core_release_cycle) begin
      bench_fail($sformatf("requests waiting at the ports were taken in cycles %0d and %0d after a core reset in test mode, ready rose in cycle %0d",
                           accepted_cycle[read_tag], accepted_cycle[write_tag], core_release_cycle));
    end
    ctrl_reset_cycles_left = 12;
    wait_cycles(1);
    check_settings("after a control reset in test mode");
    wait_idle();
    @(negedge clk) test_mode = 1'b0;

    start_random_traffic(128);
    wait_cycles(1500);
    traffic_mode = TRAFFIC_NONE;
    check_idle_state("after the core resets");
  endtask

  task automatic run_ctrl_reset();
    logic [31:0] value;
    logic [1:0] response;
    int line;
    logic [31:0] position;
    longint before_reset_responses;

    reg_write(REG_CONTROL, 32'h6);
    line = random_line();
    void'(push_write(line));
    wait_idle();
    mram.inject(line, 0, 3);
    void'(push_read(line));
    wait_idle();
    check_counters("before the control reset");
    if (ctrl_irq !== 1'b1) bench_fail("ctrl_irq low with an uncorrectable beat and its interrupt enabled");

    // Control reset in mid-traffic, with scrubbing on and every write
    // declined; the core keeps going and takes the reset values
    reg_write(REG_SCRUB_INTERVAL, 32'd8);
    reg_write(REG_DECLINE_THRESHOLD, 32'd0);
    reg_write(REG_CONTROL, 32'h7);
    start_random_traffic(200);
    wait_cycles(200);
    before_reset_responses = read_beats;
    ctrl_reset_cycles_left = 12;
    wait_cycles(1);
    axi_access(0, REG_CONTROL, '0, 4'h0, 0, 0, response, value);
    if (response !== RESP_OKAY || value !== 32'h0) bench_fail($sformatf("first read after the control reset gave response %0d CONTROL 0x%08h", response, value));
    if (axi_start_cycle.exists(axi_next_ticket - 1) && axi_result_cycle[axi_next_ticket - 1] > ctrl_release_cycle + 16) begin
      bench_fail("the first AXI4-Lite read after the control reset was not taken when the port became ready");
    end
    // The patrol position stands still once SCRUB_ENABLE is back at 0,
    // even with a short interval
    reg_write(REG_SCRUB_INTERVAL, 32'd8);
    reg_read(REG_SCRUB_STATUS, position);
    wait_cycles(600);
    if (read_beats - before_reset_responses < 100) bench_fail("read responses stopped during the control reset");
    traffic_mode = TRAFFIC_NONE;

    // A scrub read accepted while the interval was back at 4096 may put
    // the next request that far out, so the position is watched longer
    while (cycle_now < ctrl_release_cycle + 4700) @(posedge clk);
    reg_read(REG_SCRUB_STATUS, value);
    if (value !== position) bench_fail($sformatf("SCRUB_STATUS moved from 0x%08h to 0x%08h after the control reset cleared SCRUB_ENABLE", position, value));
    wait_idle();
    check_settings("after the control reset");
    if (ctrl_irq !== 1'b0) bench_fail("ctrl_irq high after the control reset cleared the enables");
    check_idle_state("after the control reset");
  endtask

  task automatic run_ctrl_clk_en_stuck();
    int line;
    reg_write(REG_SCRUB_INTERVAL, 32'h0000_0321, 4'h3);
    reg_write(REG_DECLINE_THRESHOLD, 32'd40, 4'h1, 1);
    reg_write(REG_CONTROL, 32'h6, 4'h1, -1, 2);
    check_settings("with ctrl_clk_en held high");
    line = random_line();
    void'(push_write(line));
    wait_idle();
    mram.inject(line, 0, 1);
    mram.inject(line, 1, 3);
    void'(push_read(line));
    start_random_traffic(64);
    wait_cycles(800);
    traffic_mode = TRAFFIC_NONE;
    wait_idle();
    check_counters("with ctrl_clk_en held high");
    reg_write(REG_STATUS, 32'h3);
    check_counters("after clearing STATUS with ctrl_clk_en held high");
    reg_write(REG_CONTROL, 32'h0);
    require_reached("AXI4-Lite output change with ctrl_clk_en held high", control_output_changes);
    check_idle_state("with ctrl_clk_en held high");
  endtask

  task automatic run_random();
    int thresholds [$];
    int line;
    longint started;
    thresholds = '{8, 16, 32, 64, 127, 3};
    reg_write(REG_SCRUB_INTERVAL, 32'd20);
    reg_write(REG_CONTROL, 32'h7);
    start_random_traffic(48);
    for (int i = 0; i < 48; i += 2) void'(push_write(traffic_lines[i]));
    started = cycle_now;
    while (cycle_now - started < 9000) begin
      wait_cycles(100);
      line = traffic_lines[$urandom_range(traffic_lines.size() - 1, 0)];
      mram.inject(line, $urandom_range(1, 0), $urandom_range(3, 1));
      if ($urandom_range(6, 0) == 0) reg_write(REG_DECLINE_THRESHOLD, 32'(thresholds[$urandom_range(thresholds.size() - 1, 0)]));
      traffic_write_percent = $urandom_range(80, 20);
    end
    traffic_mode = TRAFFIC_NONE;
    reg_write(REG_CONTROL, 32'h6);
    wait_idle();
    mram.check_contents();
    check_idle_state("after random traffic");
    $display("random: %0d writes (%0d declined), %0d reads, %0d scrub reads, %0d restores",
             writes_accepted, writes_declined, reads_accepted, mram.scrub_reads, mram.restore_writes);
  endtask

  // ------------------------------------------------------------------
  // Cases found by the protocol models, C1 to C16

  // The write path from the ingress queue to the write-buffer search, with
  // margin. A read of a line issued this long after the credit of a write
  // of that line was returned found the write buffered.
  localparam int BUFFER_ARRIVAL = 8;

  function automatic longint first_credit_after(int partition, longint cycle);
    foreach (credit_log[partition][i]) if (credit_log[partition][i] >= cycle) return credit_log[partition][i];
    return -1;
  endfunction

  function automatic longint first_read_after(int line, longint cycle);
    if (mram.read_log.exists(line)) begin
      foreach (mram.read_log[line][i]) if (mram.read_log[line][i] >= cycle) return mram.read_log[line][i];
    end
    return -1;
  endfunction

  // A read answered with no MRAM read of its line between its acceptance
  // and its last beat was answered from the write buffer
  function automatic bit read_from_buffer(int tag, int line);
    if (!accepted_cycle.exists(tag) || !completed_cycle.exists(tag)) return 0;
    return mram.reads_between(line, accepted_cycle[tag], completed_cycle[tag]) == 0;
  endfunction

  function automatic longint write_command_cycle(int tag);
    if (!serial_of_tag.exists(tag) || !mram.version_write_cycle.exists(serial_of_tag[tag])) return -1;
    return mram.version_write_cycle[serial_of_tag[tag]];
  endfunction

  function automatic int held_at_port(int tag);
    if (!offered_cycle.exists(tag) || !accepted_cycle.exists(tag)) return 0;
    return int'(accepted_cycle[tag] - offered_cycle[tag]);
  endfunction

  task automatic wait_writes_sent();
    while (write_queue.size() > 0 || write_phase != W_IDLE) @(posedge clk);
  endtask

  task automatic wait_credits_home(input int partition);
    wait_writes_sent();
    while (credits[partition] != CREDITS) @(posedge clk);
  endtask

  // Every case ends idle, reads back each line it touched and finds every
  // credit home and OCCUPANCY at 0
  task automatic finish_case(input string label, ref int lines [$]);
    bit seen [int];
    wait_idle();
    foreach (lines[i]) begin
      if (seen.exists(lines[i])) continue;
      seen[lines[i]] = 1;
      void'(push_read(lines[i]));
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != CREDITS) bench_fail($sformatf("%s: %0d of partition %0d's credits home when idle", label, credits[p], p));
      queue_expect(REG_OCCUPANCY0 + 12'(4 * p), 32'd0, $sformatf("OCCUPANCY%0d after %s", p, label));
    end
    axi_sync();
    mram.check_contents();
  endtask

  // C1: a read held at the port by partition 0's full read queue, then a
  // fill of its line in the same or the next cycle
  task automatic case_c1();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int read_tag;
    int fill_tag;
    int reached;
    reached = 0;
    for (int round = 0; round < 4; round++) begin
      used.delete();
      bank = $urandom_range(7, 0);
      line = distinct_line(0, bank, used);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      for (int pile = 0; pile < 24; pile++) void'(push_read(distinct_line(0, bank, used)));
      read_tag = push_read(line);
      fill_tag = push_write(line, 1'b1, read_tag, round & 1);
      wait_idle();
      if (held_at_port(read_tag) >= 4 && accepted_cycle[fill_tag] == accepted_cycle[read_tag] + (round & 1)) reached++;
    end
    require_reached("C1 read held by a full read queue, fill of its line in the same or next cycle", reached);
    finish_case("C1", touched);
  endtask

  // C2: a read waits for its bank behind writes to other lines of the
  // bank while a write of its line, one cycle later, reaches the buffer
  task automatic case_c2();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int read_tag;
    int write_tag;
    longint departed;
    longint issued;
    int reached;
    reached = 0;
    for (int round = 0; round < 6; round++) begin
      used.delete();
      bank = $urandom_range(7, 0);
      line = distinct_line(0, bank, used);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      for (int pile = 0; pile < 2 + 2 * round; pile++) void'(push_write(distinct_line(0, bank, used)));
      wait_credits_home(0);
      read_tag = push_read(line);
      write_tag = push_write(line, 0, read_tag, 1);
      wait_idle();
      departed = first_credit_after(0, accepted_cycle[write_tag]);
      issued = first_read_after(line, accepted_cycle[read_tag]);
      if (accepted_cycle[write_tag] == accepted_cycle[read_tag] + 1 && departed >= 0 && issued >= departed + BUFFER_ARRIVAL) reached++;
    end
    require_reached("C2 read issued after a write of its line one cycle later was buffered", reached);
    finish_case("C2", touched);
  endtask

  // C3: two reads of line L forward from one entry, the second accepted
  // with beat 0 of a write that retires the entry. Writes to L's bank
  // before keep the entry buffered, reads of partitions 1 to 3 just before
  // take the response slots, and writes to other lines of partition 0
  // follow to take freed entries. Both reads return the first write.
  task automatic case_c3();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int first_tag;
    int read_tag [2];
    int second_tag;
    int reached;
    reached = 0;
    for (int offset = 4; offset <= 16; offset += 4) begin
      used.delete();
      bank = $urandom_range(7, 0);
      for (int i = 0; i < 10; i++) void'(push_write(distinct_line(0, bank, used)));
      line = distinct_line(0, bank, used);
      touched.push_back(line);
      first_tag = push_write(line);
      for (int i = 0; i < 6; i++) void'(push_read(random_line_in(1 + i % 3), first_tag, 1));
      read_tag[0] = push_read(line, first_tag, offset);
      read_tag[1] = push_read(line, read_tag[0], 2);
      second_tag = push_write(line, 0, read_tag[1], 0);
      for (int i = 0; i < 40; i++) void'(push_write(distinct_line(0, (bank + 1 + i % 7) & 7, used)));
      wait_idle();
      if (accepted_cycle[second_tag] == accepted_cycle[read_tag[1]] && read_from_buffer(read_tag[0], line)
          && read_from_buffer(read_tag[1], line)) reached++;
    end
    require_reached("C3 two forwards from one entry, the second with a write that retires it", reached);
    finish_case("C3", touched);
  endtask

  // C4: a second write of a line while the first is being staged
  task automatic case_c4();
    int touched [$];
    int line;
    int first_tag;
    int second_tag;
    longint first_written;
    int exact;
    int staged;
    exact = 0;
    staged = 0;
    for (int gap = 0; gap <= 16; gap++) begin
      line = random_line_in(0);
      touched.push_back(line);
      first_tag = push_write(line);
      second_tag = push_write(line, 0, first_tag, 2 + gap);
      wait_idle();
      first_written = write_command_cycle(first_tag);
      if (accepted_cycle[second_tag] == accepted_cycle[first_tag] + 2 + gap) exact++;
      if (first_written >= accepted_cycle[second_tag] - 2 && first_written <= accepted_cycle[second_tag] + 12) staged++;
    end
    require_reached("C4 second write at each gap", exact);
    require_reached("C4 second write in flight while the first was issued", staged);
    finish_case("C4", touched);
  endtask

  // C5: a read meets its line's entry staged or just issued, and writes to
  // four other lines of the partition follow to take freed entries
  task automatic case_c5();
    int touched [$];
    bit used [int];
    int line;
    int write_tag;
    int read_tag;
    longint written;
    int near;
    near = 0;
    for (int offset = 0; offset <= 24; offset++) begin
      used.delete();
      line = distinct_line(0, $urandom_range(7, 0), used);
      touched.push_back(line);
      write_tag = push_write(line);
      read_tag = push_read(line, write_tag, 1 + offset);
      for (int i = 0; i < 4; i++) void'(push_write(distinct_line(0, $urandom_range(7, 0), used), 0, read_tag, 1));
      wait_idle();
      written = write_command_cycle(write_tag);
      if (written >= 0 && accepted_cycle[read_tag] >= written - 6 && accepted_cycle[read_tag] <= written + 2) near++;
    end
    require_reached("C5 read accepted as its line's entry was staged or issued", near);
    finish_case("C5", touched);
  endtask

  // C13: write then read at each offset from the write's beat 1, into an
  // empty ingress queue. The bus stage parameters stay at their defaults,
  // since the bench may not override parameters.
  task automatic case_c13();
    int touched [$];
    int line;
    int write_tag;
    int read_tag;
    int exact;
    exact = 0;
    for (int offset = 0; offset <= 12; offset++) begin
      line = random_line_in(0);
      touched.push_back(line);
      wait_credits_home(0);
      write_tag = push_write(line);
      read_tag = push_read(line, write_tag, 1 + offset);
      wait_idle();
      if (offered_cycle[read_tag] == accepted_cycle[write_tag] + 1 + offset) exact++;
    end
    if (exact != 13) bench_fail($sformatf("C13: only %0d of 13 reads were offered at their offset", exact));
    require_reached("C13 read at each offset after a write into an empty queue", exact);
    finish_case("C13", touched);
  endtask

  // C14: a read and a scrub of line L, then, behind partition 0's full
  // read queue, a read of L and beat 0 of a write of L in one cycle; a
  // read after the write's response sees the write
  task automatic case_c14();
    int touched [$];
    bit used [int];
    logic [31:0] value;
    int position;
    int line;
    int bank;
    int first_tag;
    int read_tag;
    int write_tag;
    int reached;
    int scrubbed;
    reached = 0;
    scrubbed = 0;
    for (int round = 0; round < 3; round++) begin
      used.delete();
      reg_read(REG_SCRUB_STATUS, value);
      position = ((int'(value[14:0]) + 3) & ~3) & 32767;
      line = scrub_position_line(position);
      used[line] = 1;
      bank = line_bank(line);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      first_tag = push_read(line);
      wait_accepted(first_tag);
      queue_write(REG_SCRUB_INTERVAL, 32'd0);
      queue_write(REG_CONTROL, 32'h1);
      queue_write(REG_CONTROL, 32'h0);
      for (int pile = 0; pile < 24; pile++) void'(push_read(distinct_line(0, bank, used)));
      read_tag = push_read(line);
      write_tag = push_write(line, 0, read_tag, 0);
      void'(push_read(line, write_tag, 4));
      axi_sync();
      wait_idle();
      // The first read and the scrub each read L from MRAM
      if (mram.reads_between(line, accepted_cycle[first_tag], accepted_cycle[write_tag]) >= 2) scrubbed++;
      if (held_at_port(read_tag) >= 4 && accepted_cycle[write_tag] == accepted_cycle[read_tag]) reached++;
    end
    require_reached("C14 read and write beat 0 in one cycle behind a full read queue", reached);
    require_reached("C14 scrub of the line before the write", scrubbed);
    finish_case("C14", touched);
  endtask

  // C15: a read of a line between the beats of a write of it
  task automatic case_c15();
    int touched [$];
    int line;
    int write_tag;
    int read_tag;
    int reached;
    reached = 0;
    for (int gap = 1; gap <= 10; gap++) begin
      line = random_line_in(0);
      touched.push_back(line);
      write_tag = push_write(line, 0, 0, 0, 0, gap);
      read_tag = push_read(line, write_tag, 1);
      wait_idle();
      if (offered_cycle[read_tag] == accepted_cycle[write_tag] + 1) reached++;
    end
    require_reached("C15 read offered between the beats of a write of its line", reached);
    finish_case("C15", touched);
  endtask

  // C16: a write with idle cycles between its beats right behind a write
  // with none, both to partition 0
  task automatic case_c16();
    int touched [$];
    bit used [int];
    int first_tag;
    int second_tag;
    int reached;
    reached = 0;
    for (int round = 0; round < 6; round++) begin
      used.delete();
      touched.push_back(distinct_line(0, $urandom_range(7, 0), used));
      touched.push_back(distinct_line(0, $urandom_range(7, 0), used));
      first_tag = push_write(touched[touched.size() - 2]);
      second_tag = push_write(touched[touched.size() - 1], 0, first_tag, 2, 0, 1 + round % 3);
      wait_idle();
      if (accepted_cycle[second_tag] == accepted_cycle[first_tag] + 2) reached++;
    end
    require_reached("C16 write with a gap between its beats right behind another", reached);
    finish_case("C16", touched);
  endtask

  // A hit read keeps its entry pinned while another hit read of the entry
  // waits. Hit reads of lines held in one bank keep the partition's forward
  // engine busy, so that reads of the lines below wait long for their
  // forwards. Each line is written, read twice and written again with the
  // second read, which retires its entry while both reads wait, and a long
  // stream of writes to other banks follows to take freed entries. An entry
  // released while a read still waits is refilled before that read's
  // forward copies it.
  task automatic forward_pin(input int partition, input int held_count, ref int touched [$], output int reached);
    bit used [int];
    int held [$];
    int lines [$];
    int write_tag;
    int read_tags [$];
    int second_tags [$];
    for (int i = 0; i < held_count; i++) begin
      held.push_back(distinct_line(partition, 0, used));
      write_tag = push_write(held[i]);
    end
    foreach (held[i]) void'(push_read(held[i], write_tag, 3));
    for (int k = 0; k < 6; k++) begin
      lines.push_back(distinct_line(partition, 1, used));
      write_tag = push_write(lines[k]);
      read_tags.push_back(push_read(lines[k], write_tag, 3));
      read_tags.push_back(push_read(lines[k]));
      second_tags.push_back(push_write(lines[k], 0, read_tags[2 * k + 1], 0));
    end
    for (int i = 0; i < 160; i++) void'(push_write(distinct_line(partition, 2 + i % 6, used)));
    wait_idle();
    reached = 0;
    foreach (lines[k]) begin
      if (read_from_buffer(read_tags[2 * k], lines[k]) && read_from_buffer(read_tags[2 * k + 1], lines[k])
          && accepted_cycle[second_tags[k]] == accepted_cycle[read_tags[2 * k + 1]]) reached++;
      touched.push_back(lines[k]);
    end
    foreach (held[i]) touched.push_back(held[i]);
  endtask

  task automatic forward_pin_all();
    int touched [$];
    int reached;
    int reached_all;
    reached_all = 0;
    reg_write(REG_DECLINE_THRESHOLD, 32'd127);
    for (int partition = 0; partition < 4; partition++) begin
      for (int held_count = 8; held_count <= 10; held_count += 2) begin
        forward_pin(partition, held_count, touched, reached);
        reached_all += reached;
      end
    end
    reg_write(REG_DECLINE_THRESHOLD, 32'd64);
    require_reached("two reads forwarded from an entry retired by a write with the second", reached_all);
    finish_case("the forward pin test", touched);
  endtask

  // C6: a read of a line with a corrected beat and beat 0 of a write of the
  // line in one cycle, while writes to other lines of its bank hold the
  // read until the write is buffered
  task automatic case_c6();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int read_tag;
    int write_tag;
    longint seen;
    longint departed;
    longint issued;
    int reached;
    reached = 0;
    for (int round = 0; round < 6; round++) begin
      used.delete();
      bank = $urandom_range(7, 0);
      line = distinct_line(0, bank, used);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      mram.inject(line, 0, 1);
      seen = mram.late_corrected_reads;
      for (int pile = 0; pile < 4 + 2 * round; pile++) void'(push_write(distinct_line(0, bank, used)));
      wait_credits_home(0);
      read_tag = push_read(line);
      write_tag = push_write(line, 0, read_tag, 0);
      wait_idle();
      departed = first_credit_after(0, accepted_cycle[write_tag]);
      issued = first_read_after(line, accepted_cycle[read_tag]);
      if (accepted_cycle[write_tag] == accepted_cycle[read_tag] && departed >= 0 && issued >= departed + BUFFER_ARRIVAL
          && mram.late_corrected_reads > seen) reached++;
    end
    require_reached("C6 corrected read issued after a write of its line in the same cycle was buffered", reached);
    finish_case("C6", touched);
    check_counters("after C6");
  endtask

  // C11: two reads of a line with a corrected beat, then a write of the
  // line swept across the time the first read's restore is buffered.
  // Writes to other lines of the bank after the reads keep the restore
  // buffered for a while.
  task automatic case_c11();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int read_tag [2];
    int write_tag;
    longint written;
    int restored;
    int gave_way;
    int drained_first;
    gave_way = 0;
    drained_first = 0;
    for (int offset = 10; offset <= 70; offset += 4) begin
      used.delete();
      bank = $urandom_range(7, 0);
      line = distinct_line(0, bank, used);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      mram.inject(line, 0, 1);
      read_tag[0] = push_read(line);
      read_tag[1] = push_read(line, read_tag[0], 2);
      for (int pile = 0; pile < 4; pile++) void'(push_write(distinct_line(0, bank, used), 0, read_tag[1], 1));
      write_tag = push_write(line, 0, read_tag[0], offset);
      wait_idle();
      written = write_command_cycle(write_tag);
      restored = mram.restores_between(line, accepted_cycle[read_tag[0]], written);
      if (restored > 0) drained_first++;
      else if (accepted_cycle[write_tag] > completed_cycle[read_tag[0]]) gave_way++;
    end
    require_reached("C11 write after the corrected beat left, restore given way", gave_way);
    require_reached("C11 restore written before the write", drained_first);
    finish_case("C11", touched);
    check_counters("after C11");
  endtask

  // Read A of a clean line of partition 1 with a corrected beat 1, then,
  // from 16 cycles later, reads of other rows of its bank as fast as the
  // port takes them and read B of the line. B reads MRAM after A's restore
  // was written and finds a new corrected beat 0, so it needs a restore of
  // its own. The count of other reads is swept, since B must be accepted
  // while A's restore is pending.
  // Corrected reads that fill the restore reserve, ahead of a read R of line
  // L and a write W of L just after it. W waits for R, and the restores and
  // R must still drain past it.
  task automatic restore_reserve_behind_turn();
    int touched [$];
    bit used [int];
    int erroneous [$];
    int line;
    int read_tag;
    int write_tag;
    longint start;
    for (int count = 10; count <= 12; count += 2) begin
      used.delete();
      erroneous.delete();
      line = distinct_line(0, 5, used);
      for (int i = 0; i < count; i++) erroneous.push_back(distinct_line(0, i % 4, used));
      touched = erroneous;
      touched.push_back(line);
      write_and_drain(touched);
      foreach (erroneous[i]) mram.inject(erroneous[i], i & 1, 1);
      foreach (erroneous[i]) void'(push_read(erroneous[i]));
      read_tag = push_read(line);
      write_tag = push_write(line, 0, read_tag, 0);
      start = cycle_now;
      while (cycle_now < start + 4000 && !(completed_cycle.exists(read_tag) && write_command_cycle(write_tag) >= 0)) @(posedge clk);
      if (!completed_cycle.exists(read_tag) || write_command_cycle(write_tag) < 0) begin
        bench_fail($sformatf("%0d corrected reads, then read and write of %s: read done %0d, write in MRAM %0d, 4000 cycles after the read was offered",
                             count, line_name(line), completed_cycle.exists(read_tag) ? completed_cycle[read_tag] : -1, write_command_cycle(write_tag)));
        $fatal(1, "BENCH FAIL restore reserve behind the entry in turn");
      end
      finish_case("the restore reserve behind the entry in turn", touched);
    end
  endtask

  // A write of line L followed by a stream of reads of L that hit it in the
  // write buffer. The write must reach MRAM within the drain bound while the
  // stream goes on.
  task automatic write_under_read_stream();
    int touched [$];
    bit used [int];
    int line;
    int write_tag;
    int last_tag;
    line = distinct_line(0, 3, used);
    for (int i = 0; i < 8; i++) touched.push_back(distinct_line(0, 3, used));
    foreach (touched[i]) void'(push_write(touched[i]));
    write_tag = push_write(line);
    for (int i = 0; i < 1500; i++) last_tag = push_read(line, i == 0 ? write_tag : 0, i == 0 ? 4 : 0);
    wait_idle(100000);
    if (write_command_cycle(write_tag) < 0 || write_command_cycle(write_tag) - accepted_cycle[write_tag] > 2500) begin
      bench_fail($sformatf("write of %s accepted at cycle %0d reached MRAM at %0d, under 1500 reads of its line that ended at %0d, limit 2500 cycles",
                           line_name(line), accepted_cycle[write_tag], write_command_cycle(write_tag), completed_cycle[last_tag]));
    end
    touched.push_back(line);
    finish_case("the write under a read stream", touched);
  endtask

  task automatic restore_behind_restore();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int first_tag;
    int second_tag;
    longint restored;
    longint second_read;
    int reached;
    reached = 0;
    for (int pile = 4; pile <= 9; pile++) begin
      used.delete();
      bank = $urandom_range(7, 0);
      line = distinct_line(1, bank, used);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      mram.inject(line, 1, 1);
      mram.inject_after_write(line, 0, 1);
      first_tag = push_read(line);
      void'(push_read(distinct_line(1, bank, used), first_tag, 16));
      for (int i = 1; i < pile; i++) void'(push_read(distinct_line(1, bank, used)));
      second_tag = push_read(line);
      wait_idle();
      mram.disarm(line);
      restored = first_restore_after(line, accepted_cycle[first_tag]);
      second_read = restored < 0 ? -1 : first_read_after(line, restored);
      if (second_read < 0 || second_read > completed_cycle[second_tag]) continue;
      reached++;
      if (first_restore_after(line, second_read) < 0) begin
        bench_fail($sformatf("%s read from MRAM with a corrected beat 0 at cycle %0d, after the restore of an earlier read at cycle %0d, and never written back",
                             line_name(line), second_read, restored));
      end
    end
    require_reached("read of a line from MRAM after an earlier read's restore of it was written", reached);
    finish_case("the restore behind a restore", touched);
  endtask

  // Right after reset, the first read bound to each line of a partition's
  // corrected-line buffer has an uncorrectable beat, and more reads of the
  // partition wait to bind, so each line is taken again as soon as it is
  // freed. Every partition in turn, each read to its own bank.
  task automatic uncorrectable_burst();
    bit used [int];
    int lines [$];
    for (int partition = 0; partition < 4; partition++) begin
      lines.delete();
      for (int bank = 0; bank < 8; bank++) begin
        lines.push_back(distinct_line(partition, bank, used));
        mram.inject(lines[bank], bank & 1, 3);
        if (bank % 3 == 0) mram.inject(lines[bank], (bank & 1) ^ 1, 1);
      end
      foreach (lines[i]) void'(push_read(lines[i]));
      wait_idle();
    end
    check_counters("after the uncorrectable bursts");
  endtask

  // UNCORRECTABLE_COUNT is checked past 127, with both beats of 64 lines
  // uncorrectable
  task automatic uncorrectable_many();
    bit used [int];
    int line;
    for (int i = 0; i < 64; i++) begin
      line = distinct_line(i & 3, $urandom_range(7, 0), used);
      mram.inject(line, 0, 3);
      mram.inject(line, 1, 3);
      void'(push_read(line));
    end
    wait_idle();
    if (reference.uncorrectable_beats < 128) bench_fail($sformatf("only %0d uncorrectable beats counted by the reference model", reference.uncorrectable_beats));
    check_counters("after 128 uncorrectable beats");
  endtask

  // C7: a scrub read of a line of partition 0 with a corrected beat, and a
  // write of the line swept across the time its restore is copied into the
  // buffer. Scrubs come every 30 cycles, so a line of partition 0 every 120.
  task automatic case_c7();
    int touched [$];
    logic [31:0] value;
    int first;
    int scrub_index;
    int found;
    longint scrubbed;
    int write_tags [$];
    longint scrub_cycle [$];
    longint written;
    int gave_way;
    int drained_first;
    reg_read(REG_SCRUB_STATUS, value);
    first = ((int'(value[14:0]) + 7) & ~3) & 32767;
    for (int k = 0; k < 32; k++) touched.push_back(scrub_position_line((first + 4 * k) & 32767));
    write_and_drain(touched);
    foreach (touched[k]) mram.inject(touched[k], 0, 1);
    reg_write(REG_SCRUB_INTERVAL, 32'd30);
    scrub_index = mram.scrub_lines.size();
    reg_write(REG_CONTROL, 32'h1);
    foreach (touched[k]) begin
      found = -1;
      for (int wait_count = 0; wait_count < 400 && found < 0; wait_count++) begin
        for (int i = scrub_index; i < mram.scrub_lines.size(); i++) if (mram.scrub_lines[i] == touched[k]) found = i;
        if (found < 0) @(posedge clk);
      end
      if (found < 0) begin
        bench_fail($sformatf("C7: no scrub read of %s", line_name(touched[k])));
        break;
      end
      scrub_index = found + 1;
      scrubbed = mram.scrub_cycles[found];
      scrub_cycle.push_back(scrubbed);
      write_tags.push_back(push_write(touched[k], 0, 0, 0, scrubbed + 2 * k));
    end
    reg_write(REG_CONTROL, 32'h0);
    wait_idle();
    gave_way = 0;
    drained_first = 0;
    foreach (write_tags[k]) begin
      written = write_command_cycle(write_tags[k]);
      if (mram.restores_between(touched[k], scrub_cycle[k], written) > 0) drained_first++;
      else gave_way++;
    end

    // The sweep crosses the restore copy, so both outcomes occur
    require_reached("C7 scrub restore given way to the write", gave_way);
    require_reached("C7 scrub restore written before the write", drained_first);
    finish_case("C7", touched);
    check_counters("after C7");
  endtask

  // After a core reset the first scrub read is requested as soon as
  // SCRUB_ENABLE is set, whatever SCRUB_INTERVAL holds
  localparam int FIRST_SCRUB_LIMIT = 48;

  task automatic first_scrub_after_reset();
    int scrubs;
    longint enabled;
    logic [31:0] value;
    reg_write(REG_SCRUB_INTERVAL, 32'hFFFF);
    scrubs = mram.scrub_lines.size();
    reg_write(REG_CONTROL, expected_control | 32'h1);
    enabled = axi_transfer_cycle;
    while (mram.scrub_lines.size() == scrubs && cycle_now < enabled + 400) @(posedge clk);
    if (mram.scrub_lines.size() == scrubs) begin
      bench_fail("no scrub read within 400 cycles of setting SCRUB_ENABLE after a core reset, SCRUB_INTERVAL 0xFFFF");
    end else begin
      $display("first scrub read %0d cycles after SCRUB_ENABLE was written, %0d cycles after the core reset",
               mram.scrub_cycles[scrubs] - enabled, mram.scrub_cycles[scrubs] - core_release_cycle);
      if (mram.scrub_lines[scrubs] != line_make(0, 0, 0)) begin
        bench_fail($sformatf("first scrub read after a core reset is of %s, not patrol position 0", line_name(mram.scrub_lines[scrubs])));
      end
      if (mram.scrub_cycles[scrubs] > enabled + FIRST_SCRUB_LIMIT) begin
        bench_fail($sformatf("first scrub read after a core reset came %0d cycles after SCRUB_ENABLE was written, limit %0d",
                             mram.scrub_cycles[scrubs] - enabled, FIRST_SCRUB_LIMIT));
      end
    end
    reg_write(REG_CONTROL, expected_control & ~32'h1);
    reg_read(REG_SCRUB_STATUS, value);
    if (value !== 32'd1) bench_fail($sformatf("SCRUB_STATUS reads 0x%08h after one scrub read, expected 0x00000001", value));
    wait_idle();
  endtask

  // C8: credits and write-buffer entries come home after 200 writes to one
  // line, then 200 writes over lines of partition 0 at a DECLINE_THRESHOLD
  // of 8 while the scrubber passes them at the shortest interval
  task automatic case_c8();
    int touched [$];
    int spread [$];
    int tags [$];
    bit used [int];
    logic [31:0] value;
    int line;
    int first;
    int scrub_index;
    int written;
    int declined;
    int skipped;
    bit scrubbed [int];

    line = distinct_line(0, $urandom_range(7, 0), used);
    touched.push_back(line);
    for (int i = 0; i < 200; i++) tags.push_back(push_write(line));
    wait_idle();
    written = 0;
    foreach (tags[i]) if (write_command_cycle(tags[i]) >= 0) written++;
    $display("C8: 200 writes to one line gave %0d MRAM writes", written);
    require_reached("C8 writes to one line merged or superseded", 200 - written);

    reg_read(REG_SCRUB_STATUS, value);
    first = ((int'(value[14:0]) + 7) & ~3) & 32767;
    for (int k = 0; k < 200; k++) spread.push_back(scrub_position_line((first + 4 * k) & 32767));
    reg_write(REG_DECLINE_THRESHOLD, 32'd8);
    reg_write(REG_SCRUB_INTERVAL, 32'd1);
    scrub_index = mram.scrub_lines.size();
    reg_write(REG_CONTROL, 32'h1);
    tags.delete();
    foreach (spread[k]) tags.push_back(push_write(spread[k]));
    wait_writes_sent();
    reg_write(REG_CONTROL, 32'h0);
    wait_idle();
    reg_read(REG_SCRUB_STATUS, value);
    for (int i = scrub_index; i < mram.scrub_lines.size(); i++) scrubbed[mram.scrub_lines[i]] = 1;
    declined = 0;
    skipped = 0;
    foreach (spread[k]) begin
      if (declined_tag.exists(tags[k]) && declined_tag[tags[k]]) declined++;
      touched.push_back(spread[k]);
      if ((first + 4 * k) < int'(value[14:0]) && !scrubbed.exists(spread[k])) skipped++;
    end
    $display("C8: %0d of 200 declined, %0d passed by the scrubber while buffered, patrol at %0d", declined, skipped, value[14:0]);
    require_reached("C8 write declined at DECLINE_THRESHOLD 8", declined);
    require_reached("C8 scrub of a buffered line skipped", skipped);

    // No credit or entry was lost, so 60 writes to one bank are all taken
    reg_write(REG_DECLINE_THRESHOLD, 32'd64);
    wait_idle();
    queue_expect(REG_OCCUPANCY0, 32'd0, "OCCUPANCY0 after C8");
    axi_sync();
    tags.delete();
    for (int i = 0; i < 60; i++) begin
      touched.push_back(distinct_line(0, 3, used));
      tags.push_back(push_write(touched[touched.size() - 1]));
    end
    wait_idle();
    foreach (tags[i]) if (declined_tag[tags[i]]) bench_fail("C8: a write of the 60 after the case was declined");
    finish_case("C8", touched);
  endtask

  // C12: a fill declined at the threshold, and a read of its line in the
  // cycle after its beat 1, before its response
  task automatic case_c12();
    int touched [$];
    bit used [int];
    int line;
    int bank;
    int fill_tag;
    int read_tag;
    int reached;
    reached = 0;
    reg_write(REG_DECLINE_THRESHOLD, 32'd8);
    for (int round = 0; round < 4; round++) begin
      used.delete();
      bank = $urandom_range(7, 0);
      line = distinct_line(0, (bank + 1) & 7, used);
      touched.push_back(line);
      void'(push_write(line));
      wait_idle();
      for (int pile = 0; pile < 12; pile++) void'(push_write(distinct_line(0, bank, used)));
      fill_tag = push_write(line, 1'b1);
      read_tag = push_read(line, fill_tag, 2);
      wait_idle();
      if (declined_tag[fill_tag] && offered_cycle[read_tag] == accepted_cycle[fill_tag] + 2 && accepted_cycle[read_tag] < completed_cycle[fill_tag]) reached++;
    end
    reg_write(REG_DECLINE_THRESHOLD, 32'd64);
    require_reached("C12 read taken between a declined fill's beat 1 and its response", reached);
    finish_case("C12", touched);
  endtask

  // C9: partition 0's write buffer kept full by writes to one bank at the
  // highest DECLINE_THRESHOLD, while reads of lines with 1-bit errors need
  // restores and reads of the other partitions go on. Four of the lines are
  // in other banks, as in the model. Four more share the bank of the writes,
  // so that their restores wait behind those writes and the restores
  // outnumber the entries kept back for them.
  task automatic case_c9();
    int touched [$];
    int erroneous [$];
    int tags [$];
    int others [$];
    bit used [int];
    longint starved_first;
    longint starved_last;
    longint worst;
    int restored;
    reg_write(REG_DECLINE_THRESHOLD, 32'd127);
    for (int i = 0; i < 8; i++) erroneous.push_back(distinct_line(0, i < 4 ? 1 + i : 0, used));
    write_and_drain(erroneous);
    foreach (erroneous[i]) mram.inject(erroneous[i], i & 1, 1);
    for (int i = 0; i < 100; i++) begin
      touched.push_back(distinct_line(0, 0, used));
      void'(push_write(touched[i]));
    end

    // The tag pipeline runs out of credits once the buffer is full
    starved_first = -1;
    while (write_queue.size() > 0 && starved_first < 0 && cycle_now < 20000) begin
      if (credits[0] == 0) starved_first = cycle_now;
      @(posedge clk);
    end
    foreach (erroneous[i]) begin
      tags.push_back(push_read(erroneous[i]));
      for (int k = 0; k < 6; k++) others.push_back(push_read(random_line_in(1 + (i + k) % 3)));
    end
    starved_last = starved_first;
    while (write_queue.size() > 0 || write_phase != W_IDLE) begin
      if (credits[0] == 0) starved_last = cycle_now;
      @(posedge clk);
    end
    wait_idle();
    restored = 0;
    foreach (erroneous[i]) begin
      if (starved_first >= 0) restored += mram.restores_between(erroneous[i], starved_first, starved_last);
      touched.push_back(erroneous[i]);
    end
    worst = 0;
    foreach (others[i]) if (completed_cycle[others[i]] - accepted_cycle[others[i]] > worst) worst = completed_cycle[others[i]] - accepted_cycle[others[i]];
    $display("C9: credits out from %0d to %0d, %0d restores meanwhile, longest read of partitions 1 to 3 %0d cycles",
             starved_first, starved_last, restored, worst);
    if (worst > 1000) bench_fail($sformatf("C9: a read of partitions 1 to 3 took %0d cycles", worst));
    require_reached("C9 restore while partition 0's write buffer was full", restored);
    finish_case("C9", touched);
  endtask

  // Forwards and restores in a partition whose write-buffer SRAMs are kept
  // busy by a long burst of writes to it. Reads of lines written a few
  // cycles earlier are answered from the buffer while bus beats take the
  // SRAM ports, and reads of lines with 1-bit errors need restores copied
  // in the gaps between beats. Run in every partition.
  task automatic buffer_stream(input int partition, ref int touched [$], output int forwarded, output int restored);
    bit used [int];
    int burst [$];
    int write_tags [$];
    int read_tags [$];
    int read_lines [$];
    int erroneous [$];
    longint first;
    longint last;
    for (int i = 0; i < 12; i++) erroneous.push_back(distinct_line(partition, i & 7, used));
    write_and_drain(erroneous);
    foreach (erroneous[i]) mram.inject(erroneous[i], $urandom_range(1, 0), 1);
    for (int i = 0; i < 300; i++) begin
      burst.push_back(distinct_line(partition, $urandom_range(7, 0), used));
      write_tags.push_back(push_write(burst[i]));
      if (i % 3 == 2) begin
        read_tags.push_back(push_read(burst[i], write_tags[i], 3));
        read_lines.push_back(burst[i]);
      end
      if (i % 12 == 5 && i < 144) void'(push_read(erroneous[i / 12]));
    end
    wait_idle();
    first = accepted_cycle[write_tags[0]];
    last = accepted_cycle[write_tags[write_tags.size() - 1]];
    forwarded = 0;
    foreach (read_tags[i]) if (read_from_buffer(read_tags[i], read_lines[i])) forwarded++;
    restored = 0;
    foreach (erroneous[i]) restored += mram.restores_between(erroneous[i], first, last);
    $display("buffer stream, partition %0d: burst from %0d to %0d, %0d of %0d reads answered from the buffer, %0d restores during the burst",
             partition, first, last, forwarded, read_tags.size(), restored);
    foreach (burst[i]) touched.push_back(burst[i]);
    foreach (erroneous[i]) touched.push_back(erroneous[i]);
  endtask

  task automatic buffer_stream_all();
    int touched [$];
    int forwarded;
    int restored;
    int forwarded_all;
    int restored_all;
    forwarded_all = 0;
    restored_all = 0;
    for (int partition = 0; partition < 4; partition++) begin
      buffer_stream(partition, touched, forwarded, restored);
      forwarded_all += forwarded;
      restored_all += restored;
    end
    require_reached("read answered from the buffer during a write burst to its partition", forwarded_all);
    require_reached("restore during a write burst to its partition", restored_all);
    finish_case("the buffer stream test", touched);
  endtask

  // Hit reads of two buffered lines of one partition, sent as fast as the
  // port takes them for longer than the read age limit. The partition's
  // read queue stays full of reads waiting for the forward engine, so a
  // read that the forward pick keeps passing over is still waiting when
  // check_read_age looks at it. Both lines always have a read waiting, so
  // they stay pinned and buffered for the whole stream.
  localparam int STREAM_CYCLES = READ_AGE_LIMIT + 1000;

  task automatic forward_stream(input int partition);
    int lines [$];
    int tags [$];
    bit used [int];
    int bank;
    longint stop;
    longint worst;
    bank = $urandom_range(7, 0);
    for (int i = 0; i < 30; i++) void'(push_write(distinct_line(partition, bank, used)));
    for (int i = 0; i < 2; i++) begin
      lines.push_back(distinct_line(partition, bank, used));
      void'(push_write(lines[i]));
    end
    wait_writes_sent();

    stop = cycle_now + STREAM_CYCLES;
    while (cycle_now < stop) begin
      if (read_queue.size() < 2) tags.push_back(push_read(lines[$urandom_range(1, 0)]));
      @(posedge clk);
    end
    read_queue.delete();
    wait_idle();

    worst = 0;
    foreach (tags[i]) begin
      if (!completed_cycle.exists(tags[i])) continue;
      if (completed_cycle[tags[i]] - accepted_cycle[tags[i]] > worst) worst = completed_cycle[tags[i]] - accepted_cycle[tags[i]];
    end
    $display("forward stream, partition %0d: %0d reads, longest %0d cycles", partition, tags.size(), worst);
    finish_case("the forward stream", lines);
  endtask

  // Hit reads of two buffered lines of one partition, four outstanding at a
  // time, so three wait for the forward engine while it serves the fourth.
  // A forward takes about 17 cycles, so with the waiting reads taken in turn
  // every read is answered within about 70 cycles. A pick that keeps passing
  // over one waiting read shows only when each new read arrives at one phase
  // of the forward, so the delay of each new read steps from 0 to 2 cycles
  // over three equal parts of the stream. A pile of writes ahead of the
  // lines in their bank keeps them buffered for the whole stream.
  localparam int TURN_READS = 4;
  localparam int TURN_STREAM_CYCLES = 660;
  localparam int TURN_ANSWER_LIMIT = 160;

  task automatic forward_turns(input int partition, ref int touched [$], ref int forwarded);
    bit used [int];
    int lines [$];
    int tags [$];
    int tag_lines [$];
    int bank;
    int open;
    int delay;
    longint started;
    longint answer;
    longint worst;
    bank = $urandom_range(7, 0);

    // One write to the idle partition takes entry 0 and turns the drain to
    // it, so that the pile below drains in entry order with both lines last
    touched.push_back(distinct_line(partition, bank, used));
    void'(push_write(touched[touched.size() - 1]));
    wait_idle();

    for (int i = 0; i < 60; i++) void'(push_write(distinct_line(partition, bank, used)));
    for (int i = 0; i < 2; i++) begin
      lines.push_back(distinct_line(partition, bank, used));
      void'(push_write(lines[i]));
      touched.push_back(lines[i]);
    end
    wait_writes_sent();

    started = cycle_now;
    while (cycle_now < started + TURN_STREAM_CYCLES) begin
      open = 0;
      foreach (tags[i]) if (!completed_cycle.exists(tags[i])) open++;
      if (open < TURN_READS) begin
        delay = int'((cycle_now - started) * 3 / TURN_STREAM_CYCLES);
        tag_lines.push_back(lines[tags.size() % 2]);
        tags.push_back(push_read(tag_lines[tags.size()], 0, 0, -1, cycle_now + delay));
      end
      @(posedge clk);
    end
    wait_idle();

    worst = 0;
    foreach (tags[i]) begin
      answer = completed_cycle[tags[i]] - accepted_cycle[tags[i]];
      if (answer > worst) worst = answer;
      if (answer > TURN_ANSWER_LIMIT) begin
        bench_fail($sformatf("hit read of %s accepted at cycle %0d answered %0d cycles later with %0d reads outstanding, limit %0d",
                             line_name(tag_lines[i]), accepted_cycle[tags[i]], answer, TURN_READS, TURN_ANSWER_LIMIT));
      end
      if (read_from_buffer(tags[i], tag_lines[i])) forwarded++;
    end
    $display("forward turns, partition %0d: %0d reads, longest %0d cycles", partition, tags.size(), worst);
  endtask

  task automatic forward_turns_all();
    int touched [$];
    int forwarded;
    forwarded = 0;
    for (int partition = 0; partition < 4; partition++) forward_turns(partition, touched, forwarded);
    require_reached("hit reads answered from the buffer with four outstanding", forwarded);
    finish_case("the forward turns", touched);
  endtask

  // ------------------------------------------------------------------
  // Run selection

  longint scrub_pass_limit = 150000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    ctrl_clk_en_stuck = test_name == "ctrl_clk_en_stuck";
    case (test_name)
      "scrub": watchdog_cycles = 300000;
      default: watchdog_cycles = 100000;
    endcase
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    wait (core_state == CORE_RUN && !ctrl_in_reset);
    wait_cycles(8);
    case (test_name)
      "workload": run_workload();
      "ordering": run_ordering();
      "errors": run_errors();
      "scrub": run_scrub();
      "declines": run_declines();
      "pressure": run_pressure();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "ctrl_clk_en_stuck": run_ctrl_clk_en_stuck();
      "random": run_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle_now);
    $display("checked %0d response beats, %0d writes, %0d declines against the threshold, %0d MRAM writes (%0d restores)",
             reference.beats_checked, writes_accepted, declines_checked, mram.writes_issued, mram.restore_writes);
    if (failures == 0 && reference.deferred_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (reference.deferred_count() != 0) bench_fail("response beats left unchecked");
      $display("BENCH FAIL %0d failures", failures);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
