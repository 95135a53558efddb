// SUVA-TDF top-level testbench

`timescale 1ns / 1ps

`include "suva_scoreboard.svh"
`include "suva_target.svh"

module suva_tdf_tb;

  // Spine registers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_APB_STATUS = 16'h0004;
  localparam bit [15:0] REG_FLUSH_TIME = 16'h0100;
  localparam bit [15:0] REG_FLUSH = 16'h0104;
  localparam bit [15:0] REG_RETRY_TIMEOUT = 16'h0108;
  localparam bit [15:0] REG_RETRY_LIMIT = 16'h010C;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h0110;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0114;
  localparam bit [15:0] REG_QUEUE = 16'h1000;
  localparam bit [15:0] REG_LINK = 16'h2000;

  // Link register offsets
  localparam bit [15:0] LINK_STATUS = 16'h000;
  localparam bit [15:0] LINK_CONTROL = 16'h004;
  localparam bit [15:0] FRAMES_ACCEPTED = 16'h010;
  localparam bit [15:0] CRC_ERRORS = 16'h014;
  localparam bit [15:0] HEADER_ERRORS = 16'h018;
  localparam bit [15:0] FRAMING_ERRORS = 16'h01C;
  localparam bit [15:0] SEQUENCE_ERRORS = 16'h020;
  localparam bit [15:0] DUPLICATES = 16'h024;
  localparam bit [15:0] OVERFLOW_DROPS = 16'h028;
  localparam bit [15:0] RETRY_REQUESTS = 16'h02C;
  localparam bit [15:0] SEQUENCE_GAPS = 16'h030;
  localparam bit [15:0] LOCK_LOSSES = 16'h034;
  localparam bit [15:0] ALIGN_ERRORS = 16'h038;
  localparam bit [15:0] TABLE_INDEX = 16'h080;
  localparam bit [15:0] TABLE_LOW = 16'h084;
  localparam bit [15:0] TABLE_HIGH = 16'h088;

  // Stimulus profiles
  localparam int PROFILE_OFF = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_MINIMUM = 2;
  localparam int PROFILE_EQUAL = 3;
  localparam int PROFILE_LONG = 4;
  localparam int PROFILE_LIGHT = 5;

  // Drain policies
  localparam int DRAIN_READY = 0;
  localparam int DRAIN_STOPPED = 1;
  localparam int DRAIN_RANDOM = 2;

  // Cycles after a close falls due by which it takes its place in its source's byte stream, whatever the
  // traffic, so that only frames then in progress still end in the old row
  localparam int CLOSE_BOUND = 40;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  real core_period = 0.64;

  // Assert both resets with an edge just after time zero
  // The reset synchronizers clear on the falling edge of their reset, and a reset held low from time
  // zero gives the simulator no edge, so the first clock edge would sample a random synchronizer.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  // PHY side
  logic [3:0] rx_valid = 4'h0;
  logic [527:0] rx_data [4];
  logic [3:0] retry_ready = 4'h0;
  wire [3:0] retry_valid;
  wire [15:0] retry_seq [4];

  // Drain side
  logic drain_ready = 1'b0;
  wire drain_valid;
  wire [1023:0] drain_data;
  wire [5:0] drain_queue;
  wire [7:0] drain_bytes;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  logic [2:0] apb_pprot = 3'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // Scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = 40'h0;
  wire [39:0] scan_out;

  suva_tdf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .phy0_rx_valid(rx_valid[0]),
    .phy0_rx_data(rx_data[0]),
    .phy0_retry_valid(retry_valid[0]),
    .phy0_retry_ready(retry_ready[0]),
    .phy0_retry_seq(retry_seq[0]),
    .phy1_rx_valid(rx_valid[1]),
    .phy1_rx_data(rx_data[1]),
    .phy1_retry_valid(retry_valid[1]),
    .phy1_retry_ready(retry_ready[1]),
    .phy1_retry_seq(retry_seq[1]),
    .phy2_rx_valid(rx_valid[2]),
    .phy2_rx_data(rx_data[2]),
    .phy2_retry_valid(retry_valid[2]),
    .phy2_retry_ready(retry_ready[2]),
    .phy2_retry_seq(retry_seq[2]),
    .phy3_rx_valid(rx_valid[3]),
    .phy3_rx_data(rx_data[3]),
    .phy3_retry_valid(retry_valid[3]),
    .phy3_retry_ready(retry_ready[3]),
    .phy3_retry_seq(retry_seq[3]),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_queue(drain_queue),
    .drain_bytes(drain_bytes),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  bit run_go = 1'b0;
  bit run_done = 1'b0;
  longint cycle = 0;
  string test_name = "";
  bit tracing = 1'b0;
  bit keep_going = 1'b0;
  int failures = 0;
  longint watchdog_cycles = 20000;
  bit [63:0] seed = 64'd1;
  suva_random stimulus;
  suva_scoreboard board;
  suva_target target [4];

  // Link drive
  bit [3:0] link_on = 4'h0;
  int beat_min [4] = '{2, 2, 2, 2};
  int beat_max [4] = '{2, 2, 2, 2};
  int beat_wait [4] = '{0, 0, 0, 0};
  logic [527:0] last_beat [4];

  // Frame generation
  int gen_profile [4] = '{0, 0, 0, 0};
  int gen_left [4] = '{0, 0, 0, 0};
  int gen_sources [4] = '{0, 0, 0, 0};
  int gen_turn [4] = '{0, 0, 0, 0};
  int gen_pattern [4] = '{0, 0, 0, 0};
  int gen_max_length [4] = '{2048, 2048, 2048, 2048};
  int gen_slack = 8;

  // Drain drive
  int drain_mode = DRAIN_READY;
  int drain_high = 512;
  int drain_hold = 0;
  bit drain_ready_now = 1'b0;
  bit [3:0] retry_ready_now = 4'h0;

  // Reset watch
  bit reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit drain_quiet = 1'b0;
  bit [3:0] retry_quiet = 4'h0;
  longint quiet_pushes = 0;
  longint quiet_decided [4] = '{0, 0, 0, 0};
  longint core_release_cycle = 0;

  // Drain hold check
  bit drain_previous_valid = 1'b0;
  bit drain_previous_ready = 1'b0;
  logic [1023:0] drain_previous_data;
  logic [5:0] drain_previous_queue = 6'h0;
  logic [7:0] drain_previous_bytes = 8'h0;

  // Drain latency measurement
  bit latency_armed = 1'b0;
  longint latency_rise = -1;
  int latency_value = -1;
  int latency_queue = -1;
  bit latency_presented = 1'b0;
  int drain_latency [4] = '{-1, -1, -1, -1};

  // APB state
  bit apb_go = 1'b0;
  bit apb_request_write = 1'b0;
  bit [15:0] apb_request_address = 16'h0;
  bit [31:0] apb_request_wdata = 32'h0;
  bit [3:0] apb_request_strobe = 4'h0;
  bit apb_request_aligned = 1'b0;
  bit [31:0] apb_response_rdata = 32'h0;
  bit apb_response_error = 1'b0;
  bit apb_abandoned = 1'b0;
  int apb_wait_limit = 64;
  int apb_last_waits = 0;
  longint apb_last_cycle = 0;

  // Register shadows
  int flush_time = 4096;
  int retry_timeout = 2048;
  int retry_limit = 8;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.64;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #5.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // Failures and progress
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (!keep_going)
      $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic string trace_outcome(bit error);
    return error ? "ERR" : "OK";
  endfunction

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string outcome(bit error);
    return error ? "PSLVERR" : "OK";
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Core clock: watch the outputs of the ending cycle, then drive the next one
  always @(posedge core_clk) begin : core_side
    longint now;
    now = cycle;
    watch_reset(now);
    watch_drain(now);
    watch_retry(now);
    drive_links(now + 1);
    drive_drain(now + 1);
    board.update_credit(now + 1);
    if (now + 1 > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    cycle = now + 1;
  end

  // Outputs held low by the core reset
  function automatic void watch_reset(longint now);
    if (reset_seen) begin
      if ($isunknown(drain_valid) || $isunknown(retry_valid))
        fail("drain_valid or a phyN_retry_valid is unknown after the core reset");
      if (drain_quiet && drain_valid !== 1'b0)
        fail("drain_valid is high after a core reset edge and before any frame was accepted");
      for (int l = 0; l < 4; l++)
        if (retry_quiet[l] && retry_valid[l] !== 1'b0)
          fail($sformatf("phy%0d_retry_valid is high after a core reset edge and before any frame was decided", l));
    end
    if (drain_quiet && board.pushes > quiet_pushes)
      drain_quiet = 0;
    for (int l = 0; l < 4; l++)
      if (retry_quiet[l] && target[l].decided > quiet_decided[l])
        retry_quiet[l] = 0;
    if (core_rst_n === 1'b0) begin
      reset_seen = 1;
      drain_quiet = 1;
      retry_quiet = 4'hF;
      quiet_pushes = board.pushes;
      for (int l = 0; l < 4; l++)
        quiet_decided[l] = target[l].decided;
    end
  endfunction

  // Rows taken from the drain port
  function automatic void watch_drain(longint now);
    string problem;
    if (core_rst_n !== 1'b1) begin
      drain_previous_valid = 0;
      return;
    end
    if (drain_previous_valid && !drain_previous_ready) begin
      if (drain_valid !== 1'b1)
        fail("drain_valid fell before drain_ready took the row");
      else if (drain_data !== drain_previous_data || drain_queue !== drain_previous_queue ||
               drain_bytes !== drain_previous_bytes)
        fail("the presented row changed before drain_ready took it");
    end
    if (drain_valid === 1'b1 && drain_ready_now) begin
      if (tracing)
        $display("TRACE drain %0d %0d %0d %h", now, drain_queue, drain_bytes, drain_data);
      problem = board.check_row(int'(drain_queue), int'(drain_bytes), drain_data, now);
      if (problem != "")
        fail(problem);
    end

    // latency after drain_ready rises
    if (latency_armed && latency_rise >= 0 && now >= latency_rise && latency_value < 0 && drain_valid === 1'b1) begin
      if (now == latency_rise)
        latency_presented = 1;
      latency_value = int'(now - latency_rise);
      latency_queue = int'(drain_queue);
    end
    drain_previous_valid = drain_valid === 1'b1;
    drain_previous_ready = drain_ready_now;
    drain_previous_data = drain_data;
    drain_previous_queue = drain_queue;
    drain_previous_bytes = drain_bytes;
  endfunction

  // APB outputs known once the APB reset has acted
  always @(negedge apb_pclk) begin
    if (apb_reset_seen && ($isunknown(apb_pready) || $isunknown(irq)))
      fail("apb_pready or irq is unknown after the APB reset");
    if (apb_presetn === 1'b0)
      apb_reset_seen = 1;
  end

  // Retry requests of every link
  function automatic void watch_retry(longint now);
    string problem;
    for (int l = 0; l < 4; l++) begin
      if (tracing && core_rst_n === 1'b1 && retry_valid[l] === 1'b1 && retry_ready_now[l])
        $display("TRACE retry %0d %0d %04h", l, now, retry_seq[l]);
      problem = target[l].watch(now, retry_valid[l] === 1'b1, retry_ready_now[l], retry_seq[l], core_rst_n !== 1'b1);
      if (problem != "")
        fail(problem);
    end
  endfunction

  // Beats of every link for the next cycle
  function automatic void drive_links(longint next);
    for (int l = 0; l < 4; l++) begin
      retry_ready[l] <= !target[l].hold_ready;
      retry_ready_now[l] = !target[l].hold_ready;
      if (!link_on[l]) begin
        rx_valid[l] <= 1'b0;
        continue;
      end
      generate_frames(l);
      if (beat_wait[l] > 0) begin
        beat_wait[l]--;
        rx_valid[l] <= 1'b0;
        rx_data[l] <= ~last_beat[l];
      end else begin
        last_beat[l] = target[l].beat(next);
        rx_valid[l] <= 1'b1;
        rx_data[l] <= last_beat[l];
        beat_wait[l] = stimulus.range(beat_min[l], beat_max[l]) - 1;
        if (tracing)
          $display("TRACE beat %0d %0d %h", l, next, last_beat[l]);
      end
    end
  endfunction

  function automatic void drive_drain(longint next);
    bit ready;
    case (drain_mode)
      DRAIN_READY: ready = 1;
      DRAIN_STOPPED: ready = 0;
      default: begin
        if (drain_hold > 0) begin
          drain_hold--;
          ready = drain_ready_now;
        end else begin
          ready = stimulus.chance(drain_high);
          drain_hold = stimulus.range(0, 15);
        end
      end
    endcase
    if (latency_armed && latency_rise < 0 && ready && !drain_ready_now)
      latency_rise = next;
    drain_ready <= ready;
    drain_ready_now = ready;
  endfunction

  // Frame stimulus
  function automatic int pick_length(int l, int source);
    int r;
    int length;
    r = stimulus.range(0, 99);
    case (gen_profile[l])
      PROFILE_MINIMUM: length = 17;
      PROFILE_EQUAL: length = 32;
      PROFILE_LONG: length = 2048;
      PROFILE_LIGHT: length = (r < 70) ? stimulus.range(17, 96) : stimulus.range(97, 400);
      default: begin
        if (source < 4)
          length = (r < 40) ? stimulus.range(17, 64) : (r < 65) ? stimulus.range(65, 256) :
                   (r < 85) ? stimulus.range(257, 1024) : stimulus.range(1025, 2048);
        else
          length = (r < 60) ? stimulus.range(17, 64) : stimulus.range(65, 256);
      end
    endcase
    if (length > gen_max_length[l])
      length = gen_max_length[l];
    return length;
  endfunction

  function automatic int pick_source(int l);
    int source;
    if (gen_profile[l] == PROFILE_MINIMUM || gen_profile[l] == PROFILE_EQUAL || gen_profile[l] == PROFILE_LONG) begin
      for (int k = 0; k < 16; k++) begin
        source = (gen_turn[l] + k) % 16;
        if (gen_sources[l][source])
          return source;
      end
      return -1;
    end
    for (int k = 0; k < 32; k++) begin
      source = stimulus.range(0, 15);
      if (gen_sources[l][source])
        return source;
    end
    return -1;
  endfunction

  function automatic void generate_frames(int l);
    int tries;
    if (gen_profile[l] == PROFILE_OFF || gen_left[l] == 0 || target[l].new_frames.size() >= 2 || target[l].paused)
      return;
    tries = (gen_profile[l] == PROFILE_MIXED || gen_profile[l] == PROFILE_LIGHT) ? 4 : 1;
    for (int t = 0; t < tries; t++) begin
      int source;
      int length;
      source = pick_source(l);
      if (source < 0)
        return;
      length = pick_length(l, source);
      if (board.has_room(16 * l + source, length + target[l].reserved(source), gen_slack)) begin
        target[l].new_frames.push_back(target[l].make_frame(source, length, gen_pattern[l]));
        gen_turn[l] = source + 1;
        if (gen_left[l] > 0)
          gen_left[l]--;
        return;
      end
    end
  endfunction

  // Hand-made frame on a link
  task automatic send_frame(int l, int source, int length, int fault = FAULT_NONE, int arg = 0, int pattern = 0);
    suva_frame f;
    f = target[l].make_frame(source, length, pattern);
    if (fault != FAULT_NONE) begin
      target[l].fault_next = fault;
      target[l].fault_arg = arg;
    end
    target[l].new_frames.push_back(f);
    while (target[l].new_frames.size() > 0)
      @(posedge core_clk);
  endtask

  // APB master. Inputs change 1 ns after a rising edge and outputs are sampled at the falling edge, so the order
  // of processes at the rising edge does not matter. An aligned transfer starts its setup phase at once.
  initial begin : apb_master
    forever begin
      int waits;
      wait (apb_go);
      apb_abandoned = 0;
      if (!apb_request_aligned) begin
        @(posedge apb_pclk);
        #1.0;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_wdata : stimulus.next();
      apb_pstrb = apb_request_write ? apb_request_strobe : 4'h0;
      apb_pprot = 3'(stimulus.next());
      @(posedge apb_pclk);
      #1.0;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_pclk);
        if (apb_presetn !== 1'b1) begin
          apb_abandoned = 1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > apb_wait_limit) begin
          fail($sformatf("APB %s of %04h got no PREADY in %0d cycles", access_name(apb_request_write),
                         apb_request_address, waits));
          break;
        end
      end
      apb_response_rdata = apb_prdata;
      apb_response_error = apb_pslverr === 1'b1;
      if (!apb_abandoned && (apb_pslverr === 1'bx || (!apb_request_write && !apb_response_error && $isunknown(apb_prdata))))
        fail($sformatf("APB %s of %04h ended with unknown PSLVERR or PRDATA", access_name(apb_request_write),
                       apb_request_address));
      if (!apb_abandoned) begin
        @(posedge apb_pclk);
        #1.0;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_last_waits = waits;
      apb_last_cycle = cycle;
      if (tracing && !apb_abandoned)
        $display("TRACE apb %0d %s %04h %08h %s", cycle, apb_request_write ? "W" : "R", apb_request_address,
                 apb_request_write ? apb_request_wdata : apb_response_rdata, trace_outcome(apb_response_error));
      apb_go = 0;
    end
  end

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [3:0] strobe,
                            output bit [31:0] rdata, output bit error, input bit aligned = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_strobe = strobe;
    apb_request_aligned = aligned;
    apb_go = 1;
    wait (!apb_go);
    rdata = apb_response_rdata;
    error = apb_response_error;
  endtask

  task automatic write_reg(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, strobe, unused, error);
    if (error)
      fail($sformatf("APB write of %08h to %04h ended with PSLVERR", data, address));
  endtask

  task automatic read_reg(bit [15:0] address, output bit [31:0] data);
    bit error;
    apb_access(0, address, 0, 0, data, error);
    if (error)
      fail($sformatf("APB read of %04h ended with PSLVERR", address));
  endtask

  task automatic expect_reg(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic write_expect_error(bit [15:0] address, bit [31:0] data, string what);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, 4'hF, unused, error);
    if (!error)
      fail($sformatf("%s: write of %08h to %04h ended without PSLVERR", what, data, address));
  endtask

  task automatic read_expect_error(bit [15:0] address, string what);
    bit [31:0] data;
    bit error;
    apb_access(0, address, 0, 0, data, error);
    if (!error)
      fail($sformatf("%s: read of %04h ended without PSLVERR", what, address));
    else if (data !== 32'h0)
      fail($sformatf("%s: read of unmapped %04h returned %08h, not 0", what, address, data));
  endtask

  function automatic bit [15:0] link_reg(int l, bit [15:0] offset);
    return REG_LINK + 16'(l) * 16'h400 + offset;
  endfunction

  function automatic bit [15:0] queue_reg(int q, int field);
    return REG_QUEUE + 16'(q) * 16'd16 + 16'(field) * 16'd4;
  endfunction

  // Register settings and their models
  // A shorter idle time may act before the write ends, a longer one only after it
  task automatic set_flush_time(int value);
    bit sooner;
    sooner = value != 0 && (flush_time == 0 || value < flush_time);
    if (sooner)
      board.flush_time = value;
    write_reg(REG_FLUSH_TIME, value);
    flush_time = value;
    board.flush_time = value;
  endtask

  task automatic flush_queue(int q);
    board.flush_request[q] = cycle;
    write_reg(REG_FLUSH, 32'h8000_0000 | q);
  endtask

  task automatic set_retry(int timeout, int limit);
    write_reg(REG_RETRY_TIMEOUT, timeout);
    write_reg(REG_RETRY_LIMIT, limit);
    retry_timeout = timeout;
    retry_limit = (limit == 0) ? 16 : limit;
    for (int l = 0; l < 4; l++) begin
      target[l].retry_timeout = timeout;
      target[l].retry_limit = retry_limit;
    end
  endtask

  task automatic enable_queue(int q, int first_row, int rows);
    write_reg(queue_reg(q, 1), first_row);
    write_reg(queue_reg(q, 2), rows);
    write_reg(queue_reg(q, 0), 1);
    board.enable(q, first_row, rows);
  endtask

  task automatic disable_queue(int q);
    write_reg(queue_reg(q, 0), 0);
    board.discard(q);
  endtask

  // Queues of the given sources of each link, rows split between large and small sources
  task automatic enable_queues(bit [3:0] links, int sources, int large_rows, int small_rows);
    int row;
    for (int l = 0; l < 4; l++) begin
      if (!links[l])
        continue;
      row = 256 * l;
      for (int s = 0; s < 16; s++) begin
        if (!sources[s])
          continue;
        enable_queue(16 * l + s, row, (s < 4) ? large_rows : small_rows);
        row += (s < 4) ? large_rows : small_rows;
      end
    end
  endtask

  // Waits
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_links_ready(bit [3:0] links, int limit);
    longint start;
    bit [31:0] status;
    start = cycle;
    for (int l = 0; l < 4; l++) begin
      if (!links[l])
        continue;
      forever begin
        bit error;
        apb_access(0, link_reg(l, LINK_STATUS), 0, 0, status, error);
        if (!error && (status & 32'h9FF) == 32'h9FF)
          break;
        if (cycle - start > limit) begin
          fail($sformatf("link %0d not locked, aligned and swept after %0d cycles (LINK_STATUS %08h)", l, limit, status));
          break;
        end
        wait_cycles(32);
      end
    end
  endtask

  function automatic bit link_quiet(int l);
    return target[l].quiet() && !target[l].tracker.outstanding && target[l].open_requests() == 0 &&
           target[l].in_flight.size() == 0;
  endfunction

  task automatic wait_quiet(bit [3:0] links, int limit);
    longint start;
    bit all;
    start = cycle;
    forever begin
      all = 1;
      for (int l = 0; l < 4; l++)
        if (links[l] && !link_quiet(l))
          all = 0;
      if (all)
        break;
      if (cycle - start > limit) begin
        for (int l = 0; l < 4; l++)
          if (links[l] && !link_quiet(l))
            fail($sformatf("link %0d still busy after %0d cycles (expected %04h, outstanding %0d, replaying %0d)", l, limit,
                           target[l].tracker.expected, target[l].tracker.outstanding, target[l].replaying));
        break;
      end
      @(posedge core_clk);
    end
    wait_cycles(48);
  endtask

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (board.total_waiting() > 0) begin
      if (cycle - start > limit) begin
        for (int q = 0; q < 64; q++)
          if (board.expected[q].size() > 0)
            fail($sformatf("queue %0d: %0d accepted bytes not drained after %0d cycles", q, board.expected[q].size(), limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic stop_frames();
    for (int l = 0; l < 4; l++)
      gen_profile[l] = PROFILE_OFF;
  endtask

  // Resets at power-up, then the first register access after the 40-cycle window
  task automatic power_up(bit [3:0] links);
    link_on = links;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(24);
    #0.1;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    repeat (5) @(posedge apb_pclk);
    #0.3;
    apb_presetn = 1'b1;
    while (cycle < core_release_cycle + 48)
      @(posedge core_clk);
    note("resets released");
  endtask

  // Counters of one link against the tracker model
  task automatic check_counters(int l, int framing_extra = 0);
    bit [31:0] value;
    bit [31:0] crc;
    suva_tracker t;
    t = target[l].tracker;
    expect_reg(link_reg(l, FRAMES_ACCEPTED), t.accepted, 32'hFFFF_FFFF, $sformatf("link %0d FRAMES_ACCEPTED", l));
    read_reg(link_reg(l, CRC_ERRORS), crc);
    if (crc < t.crc_min || crc > t.crc_max)
      fail($sformatf("link %0d CRC_ERRORS reads %0d, expected %0d to %0d", l, crc, t.crc_min, t.crc_max));
    expect_reg(link_reg(l, HEADER_ERRORS), t.header_errors, 32'hFFFF_FFFF, $sformatf("link %0d HEADER_ERRORS", l));
    read_reg(link_reg(l, FRAMING_ERRORS), value);
    if (value < t.framing_min || value > t.framing_max + framing_extra)
      fail($sformatf("link %0d FRAMING_ERRORS reads %0d, expected %0d to %0d", l, value, t.framing_min,
                     t.framing_max + framing_extra));
    expect_reg(link_reg(l, SEQUENCE_ERRORS), t.sequence_errors, 32'hFFFF_FFFF, $sformatf("link %0d SEQUENCE_ERRORS", l));
    expect_reg(link_reg(l, DUPLICATES), t.duplicates, 32'hFFFF_FFFF, $sformatf("link %0d DUPLICATES", l));
    expect_reg(link_reg(l, OVERFLOW_DROPS), t.overflows, 32'hFFFF_FFFF, $sformatf("link %0d OVERFLOW_DROPS", l));
    expect_reg(link_reg(l, RETRY_REQUESTS), target[l].takes, 32'hFFFF_FFFF, $sformatf("link %0d RETRY_REQUESTS", l));
    note($sformatf("link %0d counters: %0d accepted, %0d CRC, %0d header, %0d framing, %0d sequence, %0d duplicates, %0d overflow, %0d requests",
                   l, t.accepted, crc, t.header_errors, value, t.sequence_errors, t.duplicates, t.overflows,
                   target[l].takes));
  endtask

  // Retry table entry against the model
  task automatic check_table(int l, int index, string what);
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] entry;
    bit [63:0] mask;
    write_reg(link_reg(l, TABLE_INDEX), index);
    read_reg(link_reg(l, TABLE_LOW), low);
    read_reg(link_reg(l, TABLE_HIGH), high);
    entry = target[l].table_model[index];
    mask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (entry[62:60] != 3'd0)
      mask[16:0] = 17'h0;
    if (!target[l].table_known[index])
      fail($sformatf("%s: no model of table entry %0d on link %0d", what, index, l));
    else if (({high, low} & mask) !== (entry & mask))
      fail($sformatf("%s: link %0d table entry %0d reads %016h, expected %016h", what, l, index, {high, low}, entry));
  endtask

  task automatic expect_table_invalid(int l, int index);
    bit [31:0] high;
    write_reg(link_reg(l, TABLE_INDEX), index);
    read_reg(link_reg(l, TABLE_HIGH), high);
    if (high[31])
      fail($sformatf("link %0d table entry %0d is valid after the core reset sweep (%08h)", l, index, high));
  endtask

  // Drain latency of one row of queue q, whose first word lies in bank q mod 4
  task automatic measure_drain_latency(int q);
    int l;
    l = q / 16;
    drain_mode = DRAIN_STOPPED;
    wait_cycles(16);
    latency_armed = 0;
    send_frame(l, q % 16, 128);
    wait_quiet(4'(1 << l), 2000);
    wait_cycles(200);
    check(drain_valid === 1'b0, $sformatf("drain_valid high while drain_ready was low and no read issued (queue %0d)", q));
    latency_rise = -1;
    latency_value = -1;
    latency_presented = 0;
    latency_armed = 1;
    drain_mode = DRAIN_READY;
    while (latency_value < 0 && cycle < watchdog_cycles)
      @(posedge core_clk);
    latency_armed = 0;
    check(!latency_presented, "a row was presented as drain_ready rose, so the latency sample is void");
    check(latency_queue == q, $sformatf("latency row came from queue %0d, not %0d", latency_queue, q));
    drain_latency[q % 4] = latency_value;
    note($sformatf("drain latency %0d cycles for queue %0d (first word in bank %0d)", latency_value, q, q % 4));
    wait_drained(500);
  endtask

  // Accepted blocks per cycle over a window, from delivered frames where a frame is missing
  function automatic real accepted_rate(int l, longint beats, longint cycles, longint delivered_blocks);
    if (board.total_waiting() == 0 && board.dropped_frames[l] == 0 && board.bad_rows == 0)
      return 8.0 * beats / cycles;
    return 1.0 * delivered_blocks / cycles;
  endfunction

  // Runs
  task automatic run_workload();
    longint start;
    longint stop;
    longint first_beat [4];
    longint window [4];
    int crc_per_1024;
    longint beats [4];
    longint blocks [4];
    longint frames [4];
    longint delivered [4];
    real rate;
    real lowest;
    int worst;
    int best;
    int retry_worst;
    suva_random layout_random;
    int layouts;
    int full_load_cycles;

    watchdog_cycles = 200000;
    if (!$value$plusargs("crc_per_1024=%d", crc_per_1024))
      crc_per_1024 = 6;
    if (!$value$plusargs("full_load_layouts=%d", layouts))
      layouts = 4;
    if (!$value$plusargs("full_load_cycles=%d", full_load_cycles))
      full_load_cycles = 5000;
    power_up(4'hF);
    enable_queues(4'hF, 16'hFFFF, 40, 8);
    wait_links_ready(4'hF, 4000);

    // mixed traffic on all links
    note("mixed frames from 64 sources on all links at full rate");
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    start = cycle;
    for (int l = 0; l < 4; l++) begin
      beats[l] = target[l].beats_sent;
      blocks[l] = target[l].frame_blocks_sent;
      frames[l] = target[l].frames_sent;
      delivered[l] = board.delivered_blocks[l];
      gen_profile[l] = PROFILE_MIXED;
      gen_sources[l] = 16'hFFFF;
      gen_left[l] = -1;
      target[l].crc_rate = crc_per_1024;
    end
    wait_cycles(2);
    for (int l = 0; l < 4; l++)
      first_beat[l] = target[l].beat_cycle[beats[l] % 1024];
    while (cycle < start + 8000) begin
      wait_cycles(1000);
      note($sformatf("%0d frames sent, %0d rows drained", target[0].frames_sent + target[1].frames_sent +
                     target[2].frames_sent + target[3].frames_sent, board.rows));

      // stall the drain briefly under load
      if ((cycle - start) % 3000 < 1000) begin
        drain_mode = DRAIN_STOPPED;
        wait_cycles(20);
        drain_mode = DRAIN_READY;
      end
    end
    stop = cycle;
    stop_frames();
    for (int l = 0; l < 4; l++) begin
      target[l].crc_rate = 0;
      window[l] = target[l].beat_cycle[(target[l].beats_sent - 1) % 1024] + 2 - first_beat[l];
      beats[l] = target[l].beats_sent - beats[l];
      blocks[l] = target[l].frame_blocks_sent - blocks[l];
      frames[l] = target[l].frames_sent - frames[l];
    end
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    wait_quiet(4'hF, 4000);

    // one clean CRC error on each link for the retry latency
    for (int l = 0; l < 4; l++)
      send_frame(l, 5, 100, FAULT_CRC, 7);
    wait_quiet(4'hF, 4000);

    // close the open rows and drain everything
    set_flush_time(64);
    wait_drained(4000);
    for (int l = 0; l < 4; l++) begin
      rate = accepted_rate(l, beats[l], window[l], board.delivered_blocks[l] - delivered[l]);
      note($sformatf("link %0d: %0d frames, %0d frame blocks in %0d beats over %0d cycles, %0.3f accepted blocks a cycle",
                     l, frames[l], blocks[l], beats[l], window[l], rate));
    end

    // drain latency with the first word in each bank
    for (int b = 0; b < 4; b++)
      measure_drain_latency(4 + b);
    worst = 0;
    best = 1000;
    for (int b = 0; b < 4; b++) begin
      if (drain_latency[b] > worst)
        worst = drain_latency[b];
      if (drain_latency[b] < best)
        best = drain_latency[b];
    end
    $display("FIGURE drain_latency_cycles %0d", worst);
    $display("FIGURE drain_latency_spread_cycles %0d", worst - best);

    // retry latency
    retry_worst = -1;
    for (int l = 0; l < 4; l++) begin
      note($sformatf("link %0d: %0d retry latency samples, worst %0d", l, target[l].latency_samples.size(),
                     target[l].latency_worst));
      if (target[l].latency_samples.size() == 0)
        fail($sformatf("link %0d gave no retry latency sample", l));
      if (target[l].latency_worst > retry_worst)
        retry_worst = target[l].latency_worst;
    end
    $display("FIGURE retry_latency_cycles %0d", retry_worst);
    check(retry_worst <= 15, $sformatf("retry latency %0d cycles is over the bound of 15", retry_worst));
    check(worst <= 9, $sformatf("drain latency %0d cycles is over the bound of 9", worst));
    check(worst == best, $sformatf("drain latency differs between banks (%0d to %0d cycles)", best, worst));
    for (int l = 0; l < 4; l++)
      check_counters(l);

    // The throughput figure comes from the full load, the longest frames on all links at once, under
    // lane layouts drawn from the seed. The counters are checked before it, because moving the lanes
    // leaves framing errors that the model does not count.
    note("full load: 2048-byte frames from one source on each link, under drawn lane layouts");
    enable_full_load_queues();
    layout_random = new(seed ^ 64'h6C61_6E65);
    lowest = 1000.0;
    for (int k = 0; k < layouts; k++) begin
      move_to_layout(layout_random, k);
      case_full_load(k, full_load_cycles, lowest);
    end
    $display("FIGURE accepted_blocks_per_cycle %0.3f", lowest);
  endtask

  task automatic run_idle();
    bit [31:0] value;
    watchdog_cycles = 12000;
    power_up(4'hF);
    wait_links_ready(4'hF, 4000);
    note("links locked and idle");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int l = 0; l < 4; l++) begin
      expect_reg(link_reg(l, LINK_STATUS), 32'h0000_09FF, 32'h0000_0DFF, $sformatf("link %0d status after idle", l));
      expect_reg(link_reg(l, LOCK_LOSSES), 0, 32'hFFFF_FFFF, $sformatf("link %0d LOCK_LOSSES", l));
    end
    expect_reg(link_reg(0, FRAMING_ERRORS), 0, 32'hFFFF_FFFF, "link 0 FRAMING_ERRORS");
    expect_reg(link_reg(0, ALIGN_ERRORS), 0, 32'hFFFF_FFFF, "link 0 ALIGN_ERRORS");
    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after idle");
    check(board.rows == 0, "rows drained from an idle capture buffer");
  endtask


  // Back-to-back 17-byte frames with failed frames and restarts among them
  task automatic case_short_retry(int l);
    bit [15:0] e;
    int accepted;
    int takes;
    int gaps;
    int start_address;
    bit [63:0] old_entry;
    bit [63:0] new_entry;
    target[l].restart(16'd29);
    queue_frames(l, 1, 17);
    wait_quiet(4'(1 << l), 2000);

    // Frames of source 1, each starting in the second block of a phase, so that it starts in the phase
    // in which the one before it ends
    note("case copy_behind_failure: E right behind its own failed copy takes space where that copy started (finding 7)");
    e = target[l].tracker.expected;
    accepted = target[l].tracker.accepted;
    takes = target[l].takes;
    start_address = board.address(16 * l + 1);
    target[l].send_numbered(e, 1, 17, FAULT_CRC, 0, 1);
    for (int k = 0; k < 3; k++)
      target[l].send_numbered(16'(e + 16'(k)), 1, 17, FAULT_NONE, 0, 1);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.accepted == accepted + 3, "the model did not accept the copy of E and the two frames behind it");
    check(target[l].takes == takes + 1 && target[l].last_take_seq == e,
          $sformatf("%0d requests, the last for %04h, expected one for %04h", target[l].takes - takes, target[l].last_take_seq, e));
    read_entry(l, 8'(e), new_entry);
    check(new_entry[62:60] == 3'd0 && int'(new_entry[16:0]) == start_address,
          $sformatf("table entry of the copy of %04h reads status %0d at address %05h, expected status 0 at %05h where the failed copy started",
                    e, new_entry[62:60], new_entry[16:0], start_address));
    for (int k = 0; k < 3; k++)
      expect_entry(l, 16'(e + 16'(k)), 0, "frame behind a failed copy of E");
    expect_synchronized(l, 16'(e + 16'd3), "LINK_STATUS after a copy behind a failed frame");

    note("case restart_next_to_duplicates: frames 257 and 256 behind E back to back (finding 7)");
    e = target[l].tracker.expected;
    accepted = target[l].tracker.accepted;
    gaps = target[l].tracker.gaps;
    target[l].send_numbered(16'(e - 16'd257), 5, 17, FAULT_NONE, 0, 0);
    target[l].send_numbered(16'(e - 16'd256), 6, 17);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.accepted == accepted + 2 && target[l].tracker.gaps == gaps + 1,
          "the model did not record one gap and accept both frames");
    expect_gaps(l, "SEQUENCE_GAPS after a restart next to the duplicates");
    expect_synchronized(l, 16'(e - 16'd255), "LINK_STATUS after a restart next to the duplicates");

    // E ends in the first block of a phase and E + 1 starts in the second block of that phase. Only the
    // outcome can be seen at the ports, not the cycle of the verdict.
    note("case decision_bypass: E + 1 judged in the cycle in which E is decided takes space (finding 7)");
    e = target[l].tracker.expected;
    accepted = target[l].tracker.accepted;
    takes = target[l].takes;
    target[l].send_numbered(e, 7, 17, FAULT_NONE, 0, 1);
    target[l].send_numbered(16'(e + 16'd1), 8, 17, FAULT_NONE, 0, 1);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.accepted == accepted + 2 && target[l].takes == takes, "the model did not accept both frames");
    expect_entry(l, 16'(e + 16'd1), 0, "frame starting in the phase of the decision bypass");
    expect_synchronized(l, 16'(e + 16'd2), "LINK_STATUS after the decision bypass");

    // 60 starts at the third block of a phase, so it ends in the second block of the next one
    note("case end_and_failed_start: a frame end and a failed start block in one phase (finding 10)");
    e = target[l].tracker.expected;
    takes = target[l].takes;
    read_entry(l, 8'(e + 16'd1), old_entry);
    target[l].send_numbered(e, 9, 17, FAULT_NONE, 0, 2);
    target[l].send_numbered(16'(e + 16'd1), 10, 30, FAULT_HEADER_CHECK);
    wait_sent(l);
    wait_cycles(40);
    check(target[l].takes == takes + 1 && target[l].last_take_seq == 16'(e + 16'd1),
          $sformatf("%0d requests, the last for %04h, expected one for %04h", target[l].takes - takes,
                    target[l].last_take_seq, 16'(e + 16'd1)));
    read_entry(l, 8'(e + 16'd1), new_entry);
    check(new_entry == old_entry, $sformatf("the failed start block changed table entry %0d from %016h to %016h",
                                     8'(e + 16'd1), old_entry, new_entry));
    expect_entry(l, e, 0, "frame ending in the phase of a failed start");
    target[l].send_numbered(16'(e + 16'd1), 10, 30);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    expect_synchronized(l, 16'(e + 16'd2), "LINK_STATUS after the failed start");
    target[l].restart(16'(e + 16'd2));
  endtask

  // A resynchronize lands after the start block of E has taken space and before E ends. Beats come
  // every 16 cycles so that the write lands inside the frame.
  task automatic case_resync_with_space(int l, int source);
    bit [15:0] e;
    int accepted;
    int gaps;
    watchdog_cycles += 2000;
    note("case resync_with_space: a frame that took space is adopted across a resynchronize during it (finding 8)");
    e = target[l].tracker.expected;
    accepted = target[l].tracker.accepted;
    gaps = target[l].tracker.gaps;
    beat_min[l] = 16;
    beat_max[l] = 16;
    target[l].send_numbered(e, source, 2048);
    while (target[l].start_epoch.size() == 0 && cycle < watchdog_cycles)
      @(posedge core_clk);
    wait_cycles(16);
    write_reg(link_reg(l, LINK_CONTROL), 1);
    check(target[l].start_epoch.size() == 1, "the resynchronize ended after the frame's last block was sent");

    // Mark E as in flight since the resynchronize, because the model gives no space to a frame that
    // started before one, and E took space at its start block
    target[l].tracker.lose_sync(0);
    foreach (target[l].start_epoch[i])
      target[l].start_epoch[i] = target[l].tracker.epoch;
    wait_sent(l);
    beat_min[l] = 2;
    beat_max[l] = 2;
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.accepted == accepted + 1 && target[l].tracker.gaps == gaps,
          "the model did not adopt E without a gap");
    expect_entry(l, e, 0, "frame that took space before the resynchronize");
    expect_gaps(l, "SEQUENCE_GAPS after a resynchronize during a frame that took space");
    expect_reg(link_reg(l, SEQUENCE_ERRORS), target[l].tracker.sequence_errors, 32'hFFFF_FFFF,
               "SEQUENCE_ERRORS after a resynchronize during a frame that took space");
    expect_synchronized(l, 16'(e + 16'd1), "LINK_STATUS after a resynchronize during a frame that took space");
  endtask

  // A frame cut by an idle block in the phase of its start, with E at 0284h, so that its band is taken
  // from every bit of its sequence number
  task automatic case_short_band(int l);
    bit [15:0] e;
    int takes;
    note($sformatf("case cut_in_phase: a frame cut within the phase of its start on link %0d requests E", l));
    target[l].restart(16'h0283);
    queue_frames(l, 1, 17);
    wait_quiet(4'(1 << l), 2000);
    e = target[l].tracker.expected;
    takes = target[l].takes;
    target[l].send_numbered(e, 1, 30, FAULT_IDLE_INSIDE, 0, 0);
    wait_sent(l);
    wait_cycles(40);
    check(target[l].takes == takes + 1 && target[l].last_take_seq == e,
          $sformatf("%0d requests, the last for %04h, expected one for %04h", target[l].takes - takes,
                    target[l].last_take_seq, e));
    queue_frames(l, 1, 20);
    wait_quiet(4'(1 << l), 2000);
    expect_gaps(l, "SEQUENCE_GAPS after a frame cut within its phase");
    expect_synchronized(l, 16'(e + 16'd1), "LINK_STATUS after a frame cut within its phase");
  endtask

  // Markers are left out during the run, since a marker beat gives the read a cycle without a record
  task automatic case_table_read(int l);
    bit [15:0] e;
    bit [7:0] index;
    bit [31:0] low;
    bit [63:0] entry;
    longint run_end;
    longint read_end;
    int accepted;
    int takes;
    note("case table_read_short_frames: a table read waits for the end of 1,000 back-to-back 17-byte frames (finding 9)");
    e = target[l].tracker.expected;
    target[l].restart(e);
    index = 8'(e + 16'd999);
    write_reg(link_reg(l, TABLE_INDEX), index);
    accepted = target[l].tracker.accepted;
    takes = target[l].takes;
    target[l].marker_period = 1 << 24;
    for (int k = 0; k < 1000; k++)
      target[l].new_frames.push_back(target[l].make_frame(k % 16, 17, 0));
    wait_cycles(100);
    apb_wait_limit = 400;
    run_end = -1;
    fork
      begin
        read_reg(link_reg(l, TABLE_LOW), low);
        read_end = cycle;
      end
      begin
        while (target[l].new_frames.size() > 0 || target[l].pending.size() > 0)
          @(posedge core_clk);
        run_end = cycle;
      end
    join
    apb_wait_limit = 64;
    target[l].marker_period = 64;
    target[l].marker_phase = 0;
    wait_quiet(4'(1 << l), 2000);
    entry = target[l].table_model[index];
    check(read_end > run_end, $sformatf("the table read ended at cycle %0d, inside the run that ended at %0d", read_end, run_end));
    check(low == entry[31:0], $sformatf("TABLE_LOW of entry %0d read %08h, expected %08h", index, low, entry[31:0]));
    check(target[l].tracker.accepted == accepted + 1000 && target[l].takes == takes,
          $sformatf("%0d of 1,000 frames accepted, %0d requests", target[l].tracker.accepted - accepted, target[l].takes - takes));
    note($sformatf("table read ended %0d cycles after the run's last block", read_end - run_end));
  endtask

  task automatic run_short();
    longint start;
    longint beats;
    int accepted [4];
    int takes [4];
    watchdog_cycles = 30000;
    power_up(4'hF);
    set_flush_time(0);
    enable_queues(4'hF, 16'hFFFF, 16, 16);
    wait_links_ready(4'hF, 4000);

    // retry cases on link 0 with the other links idle
    case_short_retry(0);
    case_resync_with_space(0, 11);
    case_table_read(0);
    case_short_band(1);
    case_cuts_in_phase(1);
    for (int l = 0; l < 4; l++) begin
      accepted[l] = target[l].tracker.accepted;
      takes[l] = target[l].takes;
    end

    // back-to-back minimum frames
    note("back-to-back 17-byte frames on all links");
    start = cycle;
    beats = target[0].beats_sent;
    for (int l = 0; l < 4; l++) begin
      gen_profile[l] = PROFILE_MINIMUM;
      gen_sources[l] = 16'hFFFF;
      gen_left[l] = 240;
    end
    while (gen_left[0] + gen_left[1] + gen_left[2] + gen_left[3] > 0)
      wait_cycles(50);
    wait_quiet(4'hF, 2000);
    for (int l = 0; l < 4; l++) begin
      check(target[l].tracker.accepted == accepted[l] + 240, $sformatf("link %0d accepted %0d of 240 minimum frames", l,
                                                                       target[l].tracker.accepted - accepted[l]));
      check(target[l].takes == takes[l], $sformatf("link %0d made %0d retry requests for clean minimum frames", l,
                                                   target[l].takes - takes[l]));
    end
    note($sformatf("%0d frame blocks in %0d beats on link 0", target[0].frame_blocks_sent, target[0].beats_sent - beats));

    // table of the last minimum frames
    for (int l = 0; l < 4; l++)
      for (int k = 1; k <= 2; k++)
        check_table(l, (int'(target[l].next_new) - k) & 255, "minimum frame record");

    // sixteen sources of equal 32-byte frames and one long frame
    note("16 interleaved sources of 32-byte frames, then a 2048-byte frame");
    for (int l = 0; l < 4; l++) begin
      gen_profile[l] = PROFILE_EQUAL;
      gen_left[l] = 160;
    end
    while (gen_left[0] + gen_left[1] + gen_left[2] + gen_left[3] > 0)
      wait_cycles(50);
    for (int l = 0; l < 4; l++)
      target[l].new_frames.push_back(target[l].make_frame(l, 1500, 0));
    for (int l = 0; l < 4; l++)
      gen_left[l] = 64;
    while (gen_left[0] + gen_left[1] + gen_left[2] + gen_left[3] > 0)
      wait_cycles(50);
    stop_frames();
    wait_quiet(4'hF, 3000);
    for (int l = 0; l < 4; l++)
      check(target[l].takes == takes[l], $sformatf("link %0d made %0d retry requests for clean equal frames", l,
                                                   target[l].takes - takes[l]));
    check_table(0, (int'(target[0].next_new) - 1) & 255, "equal frame record");
    check_table(3, (int'(target[3].next_new) - 3) & 255, "equal frame record");
    set_flush_time(64);
    wait_drained(3000);
    for (int l = 0; l < 4; l++)
      expect_reg(link_reg(l, OVERFLOW_DROPS), 0, 32'hFFFF_FFFF, $sformatf("link %0d OVERFLOW_DROPS", l));
    case_short_length_start(0);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 40000;
    power_up(4'hF);
    enable_queues(4'hF, 16'hFFFF, 40, 8);
    wait_links_ready(4'hF, 4000);

    // long frames with the drain always ready
    note("2048-byte frames on all links, drain always ready");
    for (int l = 0; l < 4; l++) begin
      gen_profile[l] = PROFILE_LONG;
      gen_sources[l] = 16'h000F;
      gen_left[l] = 12;
    end
    while (gen_left[0] + gen_left[1] + gen_left[2] + gen_left[3] > 0)
      wait_cycles(50);
    wait_quiet(4'hF, 3000);
    for (int l = 0; l < 4; l++)
      check(target[l].takes == 0, $sformatf("link %0d made %0d retry requests for clean long frames", l, target[l].takes));

    // mixed frames against a drain that stalls
    note("mixed frames, drain ready about half the time");
    drain_mode = DRAIN_RANDOM;
    drain_high = 400;
    for (int l = 0; l < 4; l++) begin
      gen_profile[l] = PROFILE_MIXED;
      gen_sources[l] = 16'hFFFF;
      gen_left[l] = -1;
    end
    wait_cycles(5000);
    stop_frames();
    wait_quiet(4'hF, 4000);
    drain_mode = DRAIN_READY;
    set_flush_time(64);
    wait_drained(6000);
    note($sformatf("%0d rows drained, %0d closed", board.rows, board.closed_rows));
    for (int l = 0; l < 4; l++)
      expect_reg(link_reg(l, OVERFLOW_DROPS), 0, 32'hFFFF_FFFF, $sformatf("link %0d OVERFLOW_DROPS", l));
  endtask

  task automatic run_errors();
    int duplicates;
    bit [31:0] framing_before;
    bit [31:0] framing_after;
    bit [15:0] seq;
    watchdog_cycles = 40000;
    power_up(4'hF);
    enable_queues(4'h1, 16'hFFF7, 32, 12);
    enable_queue(3, 1000, 2);
    enable_queues(4'hE, 16'hFFFF, 32, 8);
    wait_links_ready(4'hF, 4000);

    // retries under load on the other links
    for (int l = 1; l < 4; l++) begin
      gen_profile[l] = PROFILE_LIGHT;
      gen_sources[l] = 16'hFFFF;
      gen_left[l] = -1;
      target[l].crc_rate = 96;
    end

    note("case good_lengths: trailer ending at every byte of a word");
    for (int length = 17; length <= 48; length++)
      send_frame(0, length % 16 == 3 ? 4 : length % 16, length);
    send_frame(0, 0, 2047);
    send_frame(0, 1, 2048);
    wait_quiet(4'h1, 3000);

    note("case crc: CRC errors in payload and trailer");
    send_frame(0, 0, 200, FAULT_CRC, 5);
    send_frame(0, 1, 60);
    send_frame(0, 2, 70);
    wait_quiet(4'h1, 2000);
    for (int k = 0; k < 4; k++) begin
      send_frame(0, 5, 17 + k, FAULT_CRC, 17 + k + k);
      send_frame(0, 5, 40);
      wait_quiet(4'h1, 2000);
    end

    note("case header: header check, length and zero fields");
    send_frame(0, 6, 64, FAULT_HEADER_CHECK, 3);
    send_frame(0, 6, 64);
    wait_quiet(4'h1, 2000);
    send_frame(0, 6, 80, FAULT_SHORT_LENGTH);
    send_frame(0, 7, 30);
    wait_quiet(4'h1, 2000);
    send_frame(0, 6, 90, FAULT_LONG_LENGTH);
    send_frame(0, 7, 30);
    wait_quiet(4'h1, 2000);
    send_frame(0, 6, 50, FAULT_ZERO_FIELD, 0);
    send_frame(0, 7, 30);
    wait_quiet(4'h1, 2000);
    send_frame(0, 6, 50, FAULT_ZERO_FIELD, 1);
    send_frame(0, 7, 30);
    wait_quiet(4'h1, 2000);

    note("case damaged_start: invalid types and sync headers on start blocks");
    for (int k = 0; k < 4; k++) begin
      send_frame(0, 8, 40 + k, FAULT_BAD_TYPE, k);
      send_frame(0, 8, 20);
      wait_quiet(4'h1, 2000);
    end
    send_frame(0, 9, 48, FAULT_START_SYNC_INVALID, 0);
    send_frame(0, 9, 20);
    wait_quiet(4'h1, 2000);
    send_frame(0, 9, 48, FAULT_START_SYNC_INVALID, 1);
    send_frame(0, 9, 20);
    wait_quiet(4'h1, 2000);
    send_frame(0, 9, 48, FAULT_START_AS_DATA);
    send_frame(0, 9, 20);
    wait_quiet(4'h1, 2000);

    note("case out_of_sequence: a frame skipped by the target");
    target[0].skip_next = 1;
    target[0].new_frames.push_back(target[0].make_frame(10, 33, 0));
    send_frame(0, 10, 34);
    send_frame(0, 10, 35);
    wait_quiet(4'h1, 2000);

    note("case framing: runt, invalid sync header inside, cut by a start block");
    send_frame(0, 11, 100, FAULT_IDLE_INSIDE, 4);
    send_frame(0, 11, 20);
    wait_quiet(4'h1, 2000);
    send_frame(0, 11, 100, FAULT_SYNC_INSIDE, 6);
    send_frame(0, 11, 20);
    wait_quiet(4'h1, 2000);
    send_frame(0, 11, 100, FAULT_SYNC_INSIDE, 3);
    send_frame(0, 11, 20);
    wait_quiet(4'h1, 2000);
    send_frame(0, 11, 100, FAULT_CUT_BY_START, 2);
    send_frame(0, 11, 20);
    wait_quiet(4'h1, 2000);

    note("case stray: a data block between frames");
    send_frame(0, 12, 30);
    target[0].stray_next = 1;
    send_frame(0, 12, 31);
    wait_quiet(4'h1, 2000);

    // Put each block on lane 1 after the link has been idle longer than its wake window
    note("case lone_control: invalid control blocks on lane 1 of an idle link");
    read_reg(link_reg(0, FRAMING_ERRORS), framing_before);
    target[0].control_stray_lane = 1;
    target[0].control_stray_type = 8'h9E;
    for (int k = 0; k < 16; k++) begin
      wait_cycles(160);
      target[0].control_stray_next = 1;
      while (target[0].control_stray_next > 0)
        @(posedge core_clk);
    end
    send_frame(0, 12, 32);
    wait_quiet(4'h1, 2000);
    read_reg(link_reg(0, FRAMING_ERRORS), framing_after);
    check(framing_after - framing_before == 16, $sformatf("%0d of 16 lone invalid control blocks counted as framing errors",
                                                      framing_after - framing_before));

    note("case duplicates: the target replays three accepted frames");
    duplicates = target[0].tracker.duplicates;
    send_frame(0, 13, 40);
    send_frame(0, 13, 41);
    send_frame(0, 13, 42);
    wait_quiet(4'h1, 2000);
    target[0].resend_from(target[0].next_new - 16'd3);
    send_frame(0, 13, 43);
    wait_quiet(4'h1, 2000);
    check_table(0, (int'(target[0].next_new) - 2) & 255, "duplicate record");
    check(target[0].tracker.duplicates == duplicates + 3, $sformatf("model counted %0d duplicates, not 3",
                                                                    target[0].tracker.duplicates - duplicates));

    note("case lookalike: data blocks that begin with control types");
    for (int k = 0; k < 4; k++)
      send_frame(0, 14, 64 + 16 * k, FAULT_NONE, 0, 1);
    wait_quiet(4'h1, 2000);

    note("case rollback: failed frames after a committed partial word");
    send_frame(0, 2, 40);
    target[0].new_frames.push_back(target[0].make_frame(2, 40, 0));
    target[0].new_frames.push_back(target[0].make_frame(2, 20, 0));
    target[0].fault_on_seq[int'(target[0].next_new)] = FAULT_CRC;
    target[0].fault_arg = 13;
    send_frame(0, 2, 21);
    send_frame(0, 2, 19);
    wait_quiet(4'h1, 2000);
    target[0].new_frames.push_back(target[0].make_frame(2, 45, 0));
    target[0].new_frames.push_back(target[0].make_frame(5, 33, 0));
    target[0].fault_on_seq[int'(16'(target[0].next_new + 16'd1))] = FAULT_CRC;
    send_frame(0, 2, 50);
    send_frame(0, 5, 18);
    wait_quiet(4'h1, 3000);

    note("case lost_request: a request is lost and the link goes idle");
    set_retry(400, 8);
    target[0].ignore_requests = 1;
    send_frame(0, 4, 90, FAULT_CRC, 11);
    wait_quiet(4'h1, 3000);
    check(target[0].takes_for_seq >= 2, "the lost retry request was not repeated");
    set_retry(2048, 8);

    note("case idle_restart: a CRC error after a long idle time");
    wait_cycles(1500);
    send_frame(0, 15, 70, FAULT_CRC, 9);
    send_frame(0, 15, 71);
    wait_quiet(4'h1, 2000);

    note("case duplicate_full: a duplicate must not take room in a nearly full queue");
    drain_mode = DRAIN_STOPPED;
    board.exact_room = 1;
    wait_cycles(64);
    send_frame(0, 3, 160);
    wait_quiet(4'h1, 2000);
    seq = target[0].next_new - 16'd1;
    target[0].resend_from(seq);
    send_frame(0, 3, 60);
    wait_quiet(4'h1, 2000);
    check(board.waiting(3) == 220, $sformatf("queue 3 model holds %0d bytes, not 220", board.waiting(3)));
    drain_mode = DRAIN_READY;
    board.exact_room = 0;

    // drain and count
    stop_frames();
    for (int l = 1; l < 4; l++)
      target[l].crc_rate = 0;
    wait_quiet(4'hF, 4000);

    note("case header_other_links: a failed start block on links 1 to 3 requests E");
    for (int l = 1; l < 4; l++) begin
      send_frame(l, 6, 64, FAULT_HEADER_CHECK, 3);
      send_frame(l, 6, 64);
    end
    wait_quiet(4'hE, 2000);
    set_flush_time(64);
    wait_drained(4000);
    check_counters(0, 64);
    check_counters(1);
    note($sformatf("retries under load: %0d, %0d and %0d requests on links 1 to 3", target[1].takes, target[2].takes,
                   target[3].takes));
    case_copy_same_source(0, 1, 32);
    case_idle_after_marker(0, 1, 32);
    case_paired_cuts(0, 32, 8);
  endtask

  task automatic run_lock();
    bit [31:0] value;
    watchdog_cycles = 30000;
    power_up(4'hF);
    enable_queues(4'h3, 16'h00FF, 32, 16);
    write_reg(REG_IRQ_ENABLE, 32'h0F0);
    wait_links_ready(4'hF, 4000);
    for (int l = 0; l < 2; l++) begin
      gen_profile[l] = PROFILE_LIGHT;
      gen_sources[l] = 16'h00FF;
      gen_left[l] = -1;
    end
    wait_cycles(600);

    // a lane loses lock inside a frame
    note("case lane_lock_loss: invalid headers on lane 3 of link 0 inside a frame");
    gen_profile[0] = PROFILE_OFF;
    wait_quiet(4'h1, 3000);
    target[0].new_frames.push_back(target[0].make_frame(1, 1200, 0));
    while (target[0].in_flight.size() == 0)
      @(posedge core_clk);
    wait_cycles(10);
    target[0].paused = 1;
    target[0].strict_requests = 0;
    target[0].bad_sync_beats[3] = 24;
    wait_cycles(200);
    check(irq === 1'b1, "irq did not rise after a lane of link 0 lost lock");
    wait_links_ready(4'h1, 3000);
    target[0].paused = 0;
    wait_quiet(4'h1, 3000);
    target[0].strict_requests = 1;
    expect_reg(link_reg(0, LOCK_LOSSES), 1, 32'hFFFF_FFFF, "link 0 LOCK_LOSSES after one lane lost lock");
    expect_reg(REG_IRQ_STATUS, 32'h010, 32'h0FF0, "IRQ_STATUS after lock loss on link 0");
    write_reg(REG_IRQ_STATUS, 32'h010);
    expect_reg(REG_IRQ_STATUS, 32'h000, 32'h0FF0, "IRQ_STATUS after clearing lock loss");
    repeat (4) @(posedge apb_pclk);
    check(irq === 1'b0, "irq still high after IRQ_STATUS was cleared");
    gen_profile[0] = PROFILE_LIGHT;
    wait_cycles(600);

    // a bit slip on one lane
    note("case slip: lane 5 of link 1 slips by 7 bits");
    gen_profile[1] = PROFILE_OFF;
    wait_quiet(4'h2, 3000);
    target[1].paused = 1;
    target[1].strict_requests = 0;
    target[1].slip[5] = 7;
    wait_cycles(100);
    wait_links_ready(4'h2, 3000);
    target[1].paused = 0;
    wait_quiet(4'h2, 3000);
    target[1].strict_requests = 1;
    expect_reg(link_reg(1, LOCK_LOSSES), 1, 32'hFFFF_FFFF, "link 1 LOCK_LOSSES after a slip");
    gen_profile[1] = PROFILE_LIGHT;
    wait_cycles(600);

    // every lane of a link lost
    note("case link_loss: all lanes of link 0 carry noise, then relock");
    gen_profile[0] = PROFILE_OFF;
    wait_quiet(4'h1, 3000);
    target[0].paused = 1;
    target[0].strict_requests = 0;
    target[0].garbage_lanes = 1;
    wait_cycles(300);
    expect_reg(link_reg(0, LINK_STATUS), 0, 32'h0000_0100, "link 0 still aligned while its lanes carry noise");
    target[0].garbage_lanes = 0;
    wait_links_ready(4'h1, 4000);
    target[0].paused = 0;
    wait_quiet(4'h1, 3000);
    target[0].strict_requests = 1;
    read_reg(link_reg(0, LOCK_LOSSES), value);
    check(value >= 2, $sformatf("link 0 LOCK_LOSSES reads %0d after all lanes were lost", value));
    gen_profile[0] = PROFILE_LIGHT;
    wait_cycles(800);

    // Send one invalid header every 65 beats, after the marker beat, so that no window of 64 beats holds two
    note("case window_restart: 18 invalid headers on lane 4 of link 2, one in each window");
    for (int k = 0; k < 18; k++) begin
      while (target[2].beat_number % target[2].marker_period != 16)
        @(posedge core_clk);
      target[2].bad_sync_beats[4] = 1;
      wait_cycles(16);
    end
    wait_cycles(200);
    expect_reg(link_reg(2, LOCK_LOSSES), 0, 32'hFFFF_FFFF, "link 2 LOCK_LOSSES after invalid headers spread over windows");
    expect_reg(link_reg(2, LINK_STATUS), 32'h0000_01FF, 32'h0000_01FF, "link 2 locked and aligned after invalid headers spread over windows");

    // Send 15 invalid headers in a row, fewer than the 16 in one window that lose the lock
    note("case window_burst: 15 invalid headers in a row on lane 4 of link 2");
    while (target[2].beat_number % target[2].marker_period != 16)
      @(posedge core_clk);
    target[2].bad_sync_beats[4] = 15;
    wait_cycles(200);
    expect_reg(link_reg(2, LOCK_LOSSES), 0, 32'hFFFF_FFFF, "link 2 LOCK_LOSSES after 15 invalid headers in a row");
    expect_reg(link_reg(2, LINK_STATUS), 32'h0000_01FF, 32'h0000_01FF, "link 2 locked and aligned after 15 invalid headers in a row");

    stop_frames();
    wait_quiet(4'h3, 4000);
    set_flush_time(64);
    wait_drained(4000);
  endtask

  // Wait until a link has sent the beat at a position of its marker period
  task automatic wait_beat_position(int l, int position);
    while (target[l].beat_number % target[l].marker_period != position)
      @(posedge core_clk);
  endtask

  // Set a link's lane skews a few beats after a marker has passed on every lane, so that the delay
  // lines repeat or skip no marker while they move
  task automatic set_lane_skews(int l, int skews [8]);
    wait_beat_position(l, (target[l].marker_phase + target[l].max_skew + 3) % target[l].marker_period);
    for (int i = 0; i < 8; i++)
      target[l].set_skew(i, skews[i]);
  endtask

  // Give every link the same lane skews and wait until it has realigned
  task automatic move_lanes(int skews [8]);
    for (int l = 0; l < 4; l++) begin
      target[l].paused = 1;
      target[l].strict_requests = 0;
    end
    fork
      set_lane_skews(0, skews);
      set_lane_skews(1, skews);
      set_lane_skews(2, skews);
      set_lane_skews(3, skews);
    join
    wait_cycles(800);
    wait_links_ready(4'hF, 3000);

    // clear any request that the moved lanes' lost or repeated blocks left outstanding
    for (int l = 0; l < 4; l++) begin
      target[l].paused = 0;
      target[l].new_frames.push_back(target[l].make_frame(0, 40, 0));
    end
    wait_quiet(4'hF, 2000);
  endtask

  task automatic run_skew();
    bit [31:0] value;
    int skews [8];
    int arrangement [3][8];
    int ascending [8];
    int takes_before [4];
    bit [31:0] align_before [4];
    bit [15:0] e;
    watchdog_cycles = 45000;
    arrangement = '{'{32, 1, 1, 1, 1, 1, 1, 1}, '{0, 32, 0, 0, 0, 0, 0, 0}, '{1, 0, 32, 0, 0, 0, 0, 0}};
    ascending = '{0, 1, 2, 3, 4, 5, 6, 7};

    // lane skew and slip of each link
    skews = '{0, 32, 5, 17, 31, 1, 12, 24};
    for (int i = 0; i < 8; i++) begin
      target[0].set_skew(i, skews[i]);
      target[0].slip[i] = 3 + 7 * i;
      target[1].set_skew(i, (i == 3) ? 0 : 32);
      target[1].slip[i] = 65 - i;
      target[2].slip[i] = 1 + 9 * i;
      target[2].set_skew(i, i);
      target[3].set_skew(i, (i * 5) % 9);
    end
    target[0].marker_period = 100;
    target[1].marker_period = 65;
    target[2].marker_period = 77;
    target[3].marker_period = 65;
    beat_max[3] = 4;
    power_up(4'hF);
    enable_queues(4'hF, 16'h00FF, 32, 16);
    wait_links_ready(4'hF, 6000);

    note("traffic with 32 beats of lane skew and slip offsets");
    for (int l = 0; l < 4; l++) begin
      gen_profile[l] = PROFILE_LIGHT;
      gen_sources[l] = 16'h00FF;
      gen_left[l] = -1;
      target[l].crc_rate = 24;
    end
    wait_cycles(3000);

    // a lane's skew changes by one beat
    note("case realign: lane 6 of link 2 moves by one beat");
    gen_profile[2] = PROFILE_OFF;
    target[2].crc_rate = 0;
    wait_quiet(4'h4, 3000);
    target[2].paused = 1;
    target[2].strict_requests = 0;
    target[2].set_skew(6, 7);
    wait_cycles(400);
    wait_links_ready(4'h4, 3000);
    target[2].paused = 0;
    wait_quiet(4'h4, 3000);
    target[2].strict_requests = 1;
    expect_reg(link_reg(2, ALIGN_ERRORS), 1, 32'hFFFF_FFFF, "link 2 ALIGN_ERRORS after one lane moved");
    gen_profile[2] = PROFILE_LIGHT;
    wait_cycles(1000);

    // Move lane 6 back, then a period later onto lane 7's beat again, each time just after a marker has
    // passed, so that the block it loses or repeats is descrambled wrong long before the next marker.
    // That marker arrives last on lanes 6 and 7 together, so the link must realign on it with no later
    // marker to fall back on. The read of lane 6 skips one block when it realigns, so the first beat
    // behind the marker is left idle for the block that is then descrambled from the wrong history.
    note("case realign_traffic: frames right behind the marker that realigns link 2 are accepted");
    gen_profile[2] = PROFILE_OFF;
    wait_quiet(4'h4, 3000);
    target[2].paused = 1;
    target[2].strict_requests = 0;
    wait_beat_position(2, target[2].marker_phase + target[2].max_skew + 3);
    target[2].set_skew(6, 6);
    wait_beat_position(2, target[2].marker_phase + 1);
    wait_beat_position(2, target[2].marker_phase + target[2].max_skew + 3);
    target[2].set_skew(6, 7);
    queue_frames(2, 8, 40);
    wait_beat_position(2, target[2].marker_phase + 2);
    e = target[2].tracker.expected;
    target[2].paused = 0;
    wait_quiet(4'h4, 3000);
    expect_synchronized(2, 16'(e + 16'd8), "LINK_STATUS after frames right behind the realigning marker");
    target[2].strict_requests = 1;
    expect_reg(link_reg(2, ALIGN_ERRORS), 3, 32'hFFFF_FFFF, "link 2 ALIGN_ERRORS after lane 6 moved back and forth");
    gen_profile[2] = PROFILE_LIGHT;
    wait_cycles(400);

    stop_frames();
    for (int l = 0; l < 4; l++)
      target[l].crc_rate = 0;
    wait_quiet(4'hF, 4000);
    set_flush_time(64);
    wait_drained(4000);
    check_counters(0);
    expect_reg(link_reg(0, ALIGN_ERRORS), 0, 32'hFFFF_FFFF, "link 0 ALIGN_ERRORS");

    // One lane is the latest in each arrangement and reads with no delay, and every other lane
    // reads 31 or 32 beats behind it, so that each lane of each link sees every bit of its delay set
    // and clear
    note("case delay_bits: lane delays of 0, 31 and 32 beats on every lane of every link");
    for (int k = 0; k < 3; k++) begin
      note($sformatf("lanes %0d beats behind lane %0d", (k == 1) ? 32 : 31, k));
      move_lanes(arrangement[k]);
      for (int l = 0; l < 4; l++)
        read_reg(link_reg(l, ALIGN_ERRORS), align_before[l]);
      for (int l = 0; l < 4; l++) begin
        takes_before[l] = target[l].takes;
        target[l].strict_requests = 1;
        gen_profile[l] = PROFILE_LIGHT;
        gen_sources[l] = 16'h00FF;
        gen_left[l] = 12;
      end
      while (gen_left[0] + gen_left[1] + gen_left[2] + gen_left[3] > 0)
        wait_cycles(50);
      stop_frames();
      wait_quiet(4'hF, 3000);
      for (int l = 0; l < 4; l++)
        check(target[l].takes == takes_before[l], $sformatf("link %0d made %0d retry requests with lanes %0d beats behind lane %0d",
                                                            l, target[l].takes - takes_before[l], (k == 1) ? 32 : 31, k));

      // Hold the lanes still for two more marker periods
      wait_cycles(600);
      for (int l = 0; l < 4; l++)
        expect_reg(link_reg(l, ALIGN_ERRORS), align_before[l], 32'hFFFF_FFFF,
                   $sformatf("link %0d ALIGN_ERRORS with lanes %0d beats behind lane %0d held still", l, (k == 1) ? 32 : 31, k));
    end

    // Move single lanes one beat later from skews of 0 to 7 beats. Each link keeps the slips, marker
    // period and beat spacing that it started the run with. The partition's sign-off puts each mutant
    // into the copy at link 0 alone, and into one lane's copy of the deskew's lane logic, so every lane
    // of link 0 moves in turn. The top's sign-off mutates one partition copy at a time, so every link
    // realigns at least once.
    note("lane skews of 0 to 7 beats on every link, lane 7 the latest");
    move_lanes(ascending);
    for (int l = 0; l < 4; l++) begin
      target[l].strict_requests = 1;
      queue_frames(l, 4, 30);
    end
    wait_quiet(4'hF, 2000);
    case_realign_first_beat(2, 6);

    // each lane of link 0 one beat later
    for (int i = 0; i < 7; i++)
      case_realign_first_beat(0, i);

    // Move lane 6 ahead of lane 7 before lane 7 moves. The latest lane keeps its zero delay when it
    // moves later, since the other lanes' delays grow instead, so its read would never jump.
    case_realign_first_beat(0, 6);
    case_realign_first_beat(0, 7);

    // links 1 and 3 as link 2
    case_realign_first_beat(1, 6);
    case_realign_first_beat(3, 6);
    wait_drained(4000);
  endtask

  // Set a link's lane skews and marker period a few beats after a marker has passed on every lane. The
  // new period is counted from that marker, so that the next one still comes at least 65 beats later.
  task automatic set_lane_layout(int l, int skews [8], int period);
    longint last_marker;
    wait_beat_position(l, (target[l].marker_phase + target[l].max_skew + 3) % target[l].marker_period);
    last_marker = target[l].beat_number - target[l].max_skew - 3;
    for (int i = 0; i < 8; i++)
      target[l].set_skew(i, skews[i]);
    target[l].marker_period = period;
    target[l].marker_phase = int'(last_marker % period);
  endtask

  // Draw lane skews of 0 to 32 beats and a marker period of 65 to 400 beats for every link, and wait
  // until every link has realigned on them
  task automatic move_to_layout(suva_random random, int layout);
    int skews [4][8];
    int periods [4];
    int longest;
    string lanes;
    longest = 0;
    for (int l = 0; l < 4; l++) begin
      periods[l] = random.range(65, 400);
      lanes = "";
      for (int i = 0; i < 8; i++) begin
        skews[l][i] = random.range(0, 32);
        lanes = $sformatf("%s %0d", lanes, skews[l][i]);
      end
      if (periods[l] > longest)
        longest = periods[l];
      note($sformatf("layout %0d, link %0d: markers every %0d beats, lane skews%s", layout, l, periods[l], lanes));
      target[l].paused = 1;
      target[l].strict_requests = 0;
    end
    fork
      set_lane_layout(0, skews[0], periods[0]);
      set_lane_layout(1, skews[1], periods[1]);
      set_lane_layout(2, skews[2], periods[2]);
      set_lane_layout(3, skews[3], periods[3]);
    join

    // Wait for two markers of the longest period, since the first can still meet lanes that moved
    wait_cycles(4 * (longest + 40));
    wait_links_ready(4'hF, 3000);

    // Clear any request that the moved lanes left outstanding. The link decides the clearing frame up
    // to 80 cycles after the target has sent it, and a request repeated meanwhile brings a replay.
    for (int l = 0; l < 4; l++) begin
      target[l].paused = 0;
      target[l].new_frames.push_back(target[l].make_frame(0, 40, 0));
    end
    wait_quiet(4'hF, 2000);
    wait_cycles(200);
    wait_quiet(4'hF, 2000);
    for (int l = 0; l < 4; l++)
      target[l].strict_requests = 1;
  endtask

  // Queues 0, 16, 32 and 48 of 256 rows each, the whole buffer
  task automatic enable_full_load_queues();
    for (int q = 0; q < 64; q++)
      disable_queue(q);
    for (int l = 0; l < 4; l++)
      enable_queue(16 * l, 256 * l, 256);
  endtask

  // Accepted bytes not yet taken from the drain port
  function automatic longint buffer_backlog();
    longint bytes;
    bytes = 0;
    for (int q = 0; q < 64; q++)
      bytes += board.accepted_bytes[q] - board.drained_bytes[q];
    return bytes;
  endfunction

  // Back-to-back 2048-byte frames of source 0 on every link at full rate, with the drain always ready.
  // The target keeps two frames queued whatever the room of the queue, so that only the design can slow
  // the links. The rows waiting in the buffer are averaged over each 500 cycles, and the second average,
  // taken once every link's pipeline and lane skew is full, is the reference. The drain keeps up when
  // the last average exceeds it by at most 32 rows, two frames, which covers frames that commit together.
  task automatic case_full_load(int layout, int cycles, inout real lowest);
    longint start;
    longint first_beat [4];
    longint window [4];
    longint beats [4];
    longint blocks [4];
    longint frames [4];
    longint delivered [4];
    int overflows [4];
    longint arrived;
    longint drained;
    longint arrived_before;
    longint drained_before;
    longint waiting_sum;
    real reference;
    real average;
    real rate;

    note($sformatf("case full_load: back-to-back 2048-byte frames on all links, layout %0d", layout));
    start = cycle;
    arrived_before = 0;
    drained_before = 0;
    waiting_sum = 0;
    reference = 0.0;
    average = 0.0;
    for (int l = 0; l < 4; l++) begin
      beats[l] = target[l].beats_sent;
      blocks[l] = target[l].frame_blocks_sent;
      frames[l] = target[l].frames_sent;
      delivered[l] = board.delivered_blocks[l];
      overflows[l] = target[l].tracker.overflows;
    end
    first_beat = '{-1, -1, -1, -1};
    while (cycle < start + cycles) begin
      for (int l = 0; l < 4; l++) begin
        while (target[l].new_frames.size() < 2)
          target[l].new_frames.push_back(target[l].make_frame(0, 2048, 0));
        if (first_beat[l] < 0 && target[l].beats_sent > beats[l])
          first_beat[l] = target[l].beat_cycle[beats[l] % 1024];
      end
      @(posedge core_clk);
      waiting_sum += buffer_backlog();
      if ((cycle - start) % 500 == 0) begin
        average = waiting_sum / 500.0 / 128.0;
        waiting_sum = 0;
        if (cycle - start == 1000) begin
          reference = average;
          for (int q = 0; q < 64; q++) begin
            arrived_before += board.accepted_bytes[q];
            drained_before += board.drained_bytes[q];
          end
        end
        note($sformatf("%0d rows drained, %0.1f rows waiting in the buffer on average", board.rows, average));
      end
    end

    // rows that arrived and rows that left after the first 1,000 cycles
    arrived = -arrived_before;
    drained = -drained_before;
    for (int q = 0; q < 64; q++) begin
      arrived += board.accepted_bytes[q];
      drained += board.drained_bytes[q];
    end
    for (int l = 0; l < 4; l++) begin
      window[l] = target[l].beat_cycle[(target[l].beats_sent - 1) % 1024] + 2 - first_beat[l];
      beats[l] = target[l].beats_sent - beats[l];
      blocks[l] = target[l].frame_blocks_sent - blocks[l];
      frames[l] = target[l].frames_sent - frames[l];
    end
    note($sformatf("%0.3f rows a cycle arrived and %0.3f were drained after the first 1,000 cycles, %0.1f more rows waiting",
                   arrived / 128.0 / (cycles - 1000), drained / 128.0 / (cycles - 1000), average - reference));
    check(average - reference <= 32.0,
          $sformatf("the drain fell behind under full load (layout %0d): %0.3f rows a cycle drained while %0.3f arrived, and the rows waiting in the buffer grew from %0.1f to %0.1f on average",
                    layout, drained / 128.0 / (cycles - 1000), arrived / 128.0 / (cycles - 1000), reference, average));
    wait_quiet(4'hF, 4000);
    wait_drained(4000);

    // every frame captured
    for (int l = 0; l < 4; l++) begin
      check(target[l].tracker.overflows == overflows[l],
            $sformatf("the model expects %0d overflow drops on link %0d under full load", target[l].tracker.overflows - overflows[l], l));
      expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
                 $sformatf("link %0d OVERFLOW_DROPS under full load, layout %0d", l, layout));
      rate = accepted_rate(l, beats[l], window[l], board.delivered_blocks[l] - delivered[l]);
      note($sformatf("link %0d: %0d frames, %0d frame blocks in %0d beats over %0d cycles, %0.3f accepted blocks a cycle",
                     l, frames[l], blocks[l], beats[l], window[l], rate));
      if (rate < lowest)
        lowest = rate;
    end
  endtask

  // Enables whose QUEUE_BASE + QUEUE_SIZE passes 1024 by enough to wrap at 2048
  task automatic case_range_wrap(int q);
    int bases [4];
    int sizes [4];
    bit [31:0] unused;
    bit error;
    int drops;
    int l;
    bases = '{100, 1023, 1, 600};
    sizes = '{2047, 1025, 2047, 1500};
    note($sformatf("case range_wrap: enables of queue %0d whose range end passes 2047", q));
    for (int k = 0; k < 4; k++) begin
      write_reg(queue_reg(q, 1), bases[k]);
      write_reg(queue_reg(q, 2), sizes[k]);
      expect_reg(queue_reg(q, 2), sizes[k], 32'h7FF, "QUEUE_SIZE before the enable");
      apb_access(1, queue_reg(q, 0), 1, 4'hF, unused, error);
      check(error, $sformatf("enable of queue %0d with QUEUE_BASE %0d and QUEUE_SIZE %0d ended without PSLVERR", q,
                             bases[k], sizes[k]));
      expect_reg(queue_reg(q, 0), 0, 32'h1, $sformatf("QUEUE_CONTROL after the enable with QUEUE_BASE %0d and QUEUE_SIZE %0d",
                                                      bases[k], sizes[k]));

      // Disable a queue that took the enable, so that the next range can still be written
      if (!error)
        write_reg(queue_reg(q, 0), 0);
    end

    // a frame of the queue's source is dropped
    l = q / 16;
    drops = target[l].tracker.overflows;
    send_frame(l, q % 16, 40);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.overflows == drops + 1, "the model expects no overflow drop for a queue whose enable was refused");
    expect_reg(link_reg(l, OVERFLOW_DROPS), drops + 1, 32'hFFFF_FFFF,
               $sformatf("link %0d OVERFLOW_DROPS after a frame to queue %0d, whose enable was refused", l, q));
    write_reg(REG_IRQ_STATUS, 32'h100 << l);
  endtask

  // Queue q is disabled while drain_ready is low and a row of it is presented, after drain_ready was
  // high for 1 to 4 cycles, so that more rows may be read behind it. The queue must not read empty, nor
  // take a new range, until that row has been taken. Software polls QUEUE_STATUS and writes the new
  // range once the queue reads empty, and the drain stays stopped for 400 cycles before it takes the
  // row, so that a row of the old range would come out behind the next enable.
  task automatic case_disable_presented(int q);
    bit [31:0] status;
    longint disabled_at;
    int l;
    l = q / 16;
    for (int high = 1; high <= 4; high++) begin
      note($sformatf("case disable_presented: queue %0d disabled with a row presented, drain_ready high for %0d cycle%s",
                     q, high, (high == 1) ? "" : "s"));
      disable_queue(q);
      enable_queue(q, 700, 8);

      // six rows ready behind a stopped drain
      drain_mode = DRAIN_STOPPED;
      wait_cycles(32);
      for (int k = 0; k < 3; k++)
        send_frame(l, q % 16, 256);
      wait_quiet(4'(1 << l), 2000);
      expect_reg(queue_reg(q, 3), (6 << 16) | 700, 32'h87FF_03FF, "QUEUE_STATUS with six rows ready");

      // Read a few rows and hold the first at the port. The drain mode changes between clock edges,
      // so that drain_ready is high for exactly the given cycles.
      @(negedge core_clk);
      drain_mode = DRAIN_READY;
      repeat (high) @(negedge core_clk);
      drain_mode = DRAIN_STOPPED;
      wait_cycles(24);
      check(drain_valid === 1'b1 && drain_queue === 6'(q),
            $sformatf("no row of queue %0d presented after drain_ready was high for %0d cycle%s", q, high,
                      (high == 1) ? "" : "s"));

      // disable, then try the new range
      write_reg(queue_reg(q, 0), 0);
      disabled_at = cycle;
      read_reg(queue_reg(q, 3), status);
      check(!status[31], $sformatf("QUEUE_STATUS of queue %0d reads %08h, empty, right after its disable with a row presented",
                                   q, status));
      write_expect_error(queue_reg(q, 1), 720, "QUEUE_BASE of a disabled queue with a row presented");
      write_expect_error(queue_reg(q, 2), 4, "QUEUE_SIZE of a disabled queue with a row presented");
      expect_reg(queue_reg(q, 1), 700, 32'h3FF, "QUEUE_BASE after a refused write");
      expect_reg(queue_reg(q, 2), 8, 32'h7FF, "QUEUE_SIZE after a refused write");

      // poll until empty, taking the row after 400 cycles
      forever begin
        read_reg(queue_reg(q, 3), status);
        if (status[31])
          break;
        if (drain_mode == DRAIN_STOPPED && cycle >= disabled_at + 400)
          drain_mode = DRAIN_READY;
        if (cycle > disabled_at + 3000) begin
          fail($sformatf("QUEUE_STATUS of disabled queue %0d still reads %08h after 3,000 cycles", q, status));
          break;
        end
      end
      check(drain_mode == DRAIN_READY,
            $sformatf("QUEUE_STATUS of queue %0d reads %08h, empty, %0d cycles after its disable, while a row of it is still presented",
                      q, status, cycle - disabled_at));

      // The rows left behind are discarded, and only the new frame's bytes may follow the enable
      board.discard(q);
      enable_queue(q, 720, 4);
      send_frame(l, q % 16, 300);
      wait_quiet(4'(1 << l), 2000);
      drain_mode = DRAIN_READY;
      flush_queue(q);
      wait_drained(1000);
    end
  endtask

  // Overflow drops of every link against the model
  task automatic expect_overflows(int count, string what);
    for (int l = 0; l < 4; l++) begin
      check(target[l].tracker.overflows == count, $sformatf("%s: the model expects %0d overflow drops on link %0d, not %0d",
                                                          what, target[l].tracker.overflows, l, count));
      expect_reg(link_reg(l, OVERFLOW_DROPS), count, 32'hFFFF_FFFF, $sformatf("%s: link %0d OVERFLOW_DROPS", what, l));
    end
  endtask

  // Each source of each link has a two-row queue and the drain is stopped while its frames arrive, so
  // that each source's own room decides every start
  task automatic run_room();
    int first;
    watchdog_cycles = 60000;
    power_up(4'hF);
    set_flush_time(0);
    wait_links_ready(4'hF, 4000);
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 16; s++)
        enable_queue(16 * l + s, 256 * l + 8 * s, 2);
    note("two-row queues of all 64 sources enabled");

    // A frame that fits, one a byte too long for what is left of the row, and one that fills it
    note("case room_every_source: a frame one byte over the room left in each source's queue");
    drain_mode = DRAIN_STOPPED;
    board.exact_room = 1;
    wait_cycles(32);
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 16; s++) begin
        first = 140 + 4 * s;
        target[l].new_frames.push_back(target[l].make_frame(s, first, 0));
        target[l].new_frames.push_back(target[l].make_frame(s, 257 - first, 0));
        target[l].new_frames.push_back(target[l].make_frame(s, 256 - first, 0));
      end
    wait_quiet(4'hF, 4000);
    expect_overflows(16, "one byte over the room");
    check_table(0, (int'(target[0].next_new) - 2) & 255, "overflow record of source 15");
    check_table(3, (int'(target[3].next_new) - 1) & 255, "record of the frame that fills the queue of source 15");
    drain_mode = DRAIN_READY;
    wait_drained(3000);

    // Drained rows return their room after the credit delay
    note("case room_returned: a whole queue's length fits again once its rows are drained");
    wait_cycles(200);
    drain_mode = DRAIN_STOPPED;
    wait_cycles(32);
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 16; s++) begin
        target[l].new_frames.push_back(target[l].make_frame(s, 256, 0));
        target[l].new_frames.push_back(target[l].make_frame(s, 17, 0));
      end
    wait_quiet(4'hF, 4000);
    expect_overflows(32, "a frame behind one that fills the queue");
    drain_mode = DRAIN_READY;
    wait_drained(3000);

    // Frames of 17 bytes start in consecutive cycles, so each start sees the room that the one before
    // it took only a cycle earlier
    note("case room_back_to_back: sixteen 17-byte frames of each source back to back");
    wait_cycles(200);
    drain_mode = DRAIN_STOPPED;
    wait_cycles(32);
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 16; s++)
        for (int k = 0; k < 16; k++)
          target[l].new_frames.push_back(target[l].make_frame(s, 17, 0));
    wait_quiet(4'hF, 4000);
    expect_overflows(48, "the sixteenth 17-byte frame of a source");
    board.exact_room = 0;
    drain_mode = DRAIN_READY;
    set_flush_time(64);
    wait_drained(3000);
    for (int l = 0; l < 4; l++)
      check_counters(l);
    case_copy_full_queue(0);
    case_copy_without_room(0, 8);
    case_copy_behind_moved_close(1, 264);

    // Repeat the moved close on the other links, and close behind a frame that wraps on links 1 and 3
    case_copy_behind_moved_close(0, 8);
    case_copy_behind_moved_close(2, 520);
    case_copy_behind_moved_close(3, 776);
    case_close_at_wrapping_frame(3, 776);
    case_close_at_wrapping_frame(1, 264);
  endtask

  // Frames from the first beat behind the marker on which a link realigns after one lane moved one beat
  // later. The lane's read jumps over the block before its marker when it realigns, and that block
  // must still be the history that descrambles the block behind the marker.
  task automatic case_realign_first_beat(int l, int lane);
    bit [15:0] e;
    int beats;
    int takes;
    beats = target[l].skew[lane] + 1;
    note($sformatf("case realign_first_beat: lane %0d of link %0d moves one beat later, to %0d beats of skew", lane, l, beats));
    target[l].paused = 1;
    target[l].strict_requests = 0;
    wait_beat_position(l, target[l].marker_phase + target[l].max_skew + 3);
    target[l].set_skew(lane, beats);
    queue_frames(l, 8, 40);
    wait_beat_position(l, target[l].marker_phase + 1);
    e = target[l].tracker.expected;
    target[l].paused = 0;

    // Count the retry requests as well, because a frame that fails only its CRC is replayed and then
    // accepted, which leaves the sequence where the model expects it.
    takes = target[l].takes;
    wait_quiet(4'(1 << l), 2000);
    check(target[l].takes == takes, $sformatf("link %0d made %0d retry requests for frames behind the marker that realigns it on lane %0d",
                                              l, target[l].takes - takes, lane));
    expect_synchronized(l, 16'(e + 16'd8),
                        $sformatf("LINK_STATUS after frames from the first beat behind the marker that realigns link %0d on lane %0d", l, lane));
    target[l].strict_requests = 1;
  endtask

  // Frames beyond the room of a stopped two-row queue
  task automatic case_overflow(int l, int source, int first_row);
    int q;
    q = 16 * l + source;
    note($sformatf("case overflow: frames beyond the room of stopped queue %0d are dropped", q));
    enable_queue(q, first_row, 2);
    drain_mode = DRAIN_STOPPED;
    board.exact_room = 1;
    wait_cycles(32);
    send_frame(l, source, 100);
    send_frame(l, source, 120);
    send_frame(l, source, 50);
    send_frame(l, source, 36);
    send_frame(l, source, 17);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.overflows == 2, $sformatf("model expects %0d overflow drops, not 2", target[l].tracker.overflows));
    expect_reg(link_reg(l, OVERFLOW_DROPS), 2, 32'hFFFF_FFFF, $sformatf("link %0d OVERFLOW_DROPS", l));
    expect_reg(REG_IRQ_STATUS, 32'h100 << l, 32'hF00, $sformatf("IRQ_STATUS overflow bit of link %0d", l));
    check(irq === 1'b1, "irq low with an enabled overflow status");
    expect_reg(queue_reg(q, 3), (2 << 16) | first_row, 32'h87FF_03FF, "QUEUE_STATUS with two rows waiting");
    check_table(l, (int'(target[l].next_new) - 1) & 255, "overflow drop record");
    write_reg(REG_IRQ_STATUS, 32'h100 << l);
    drain_mode = DRAIN_READY;
    board.exact_room = 0;
    wait_drained(2000);
  endtask

  // Row reads of one sub-bank while a stream of one link writes
  // Eight queues of another link each hold one full row in the same sub-bank, and their reads stall
  // the stream's words to that sub-bank in every bank. The words of the stream's next row then wait
  // behind them in the bank's write queue, and two words of one link retire in one cycle. The delay
  // before the reads moves by three cycles each round, so that the reads meet each of the stream's rows.
  task automatic case_write_backlog(int l, int row_link);
    note($sformatf("case write_backlog: row reads of one sub-bank stall the words of a stream on link %0d", l));
    for (int k = 0; k < 8; k++)
      enable_queue(16 * row_link + 2 + k, 800 + 4 * k, 4);
    enable_queue(16 * l + 11, 840, 32);
    for (int round = 0; round < 8; round++) begin
      drain_mode = DRAIN_STOPPED;
      for (int k = 0; k < 8; k++)
        send_frame(row_link, 2 + k, 128);
      wait_quiet(4'(1 << row_link), 2000);
      target[l].new_frames.push_back(target[l].make_frame(11, 2048, 0));
      while (target[l].in_flight.size() == 0)
        @(posedge core_clk);
      wait_cycles(40 + 3 * round);
      drain_mode = DRAIN_READY;
      wait_quiet(4'(1 << l), 2000);
      wait_drained(1000);
    end
  endtask

  // A failed frame right behind a good one of the same source, which rolls back to the word that the
  // good frame's end left open. The good frame's length runs through 32 values, so that its end falls
  // at every byte of a word and in every block of a phase.
  task automatic case_rollback_positions(int l, int source);
    note($sformatf("case rollback_positions: failed frames right behind good ones of source %0d on link %0d", source, l));
    for (int k = 0; k < 32; k++) begin
      target[l].fault_on_seq[int'(16'(target[l].next_new + 16'd1))] = FAULT_CRC;
      target[l].fault_arg = 3 + k;
      target[l].new_frames.push_back(target[l].make_frame(source, 17 + k, 0));
      target[l].new_frames.push_back(target[l].make_frame(source, 17 + (7 * k) % 24, 0));
      wait_quiet(4'(1 << l), 2000);
    end
  endtask

  // A queue of one row filled by two frames, whose full row must be drained like any other. No idle
  // flush may close the row, so only its being full can send it to the drain.
  task automatic case_one_row();
    note("case one_row: frames of 40 and 88 bytes fill the only row of queue 0");
    set_flush_time(0);
    disable_queue(0);
    expect_reg(queue_reg(0, 3), 32'h8000_0000, 32'h8000_0000, "QUEUE_STATUS of queue 0 before it gets one row");
    enable_queue(0, 0, 1);
    send_frame(0, 0, 40);
    send_frame(0, 0, 88);
    wait_quiet(4'h1, 2000);
    wait_drained(1000);
  endtask

  task automatic run_queues();
    int flush_sources [3] = '{9, 14, 4};
    int rollback_sources [3] = '{12, 7, 12};
    bit [31:0] value;
    longint accepted_at;
    longint rows;
    int drops;
    watchdog_cycles = 60000;
    power_up(4'hF);
    write_reg(REG_IRQ_ENABLE, 32'h500);
    wait_links_ready(4'hF, 4000);

    note("case registers: identification, strobes, unmapped addresses");
    expect_reg(REG_ID, 32'h5354_4446, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_APB_STATUS, 0, 32'h1, "APB_STATUS with the core running");
    write_reg(REG_RETRY_TIMEOUT, 32'hABCD_1234, 4'b0001);
    expect_reg(REG_RETRY_TIMEOUT, 32'h0000_0834, 32'h0000_FFFF, "RETRY_TIMEOUT after a one-byte write");
    write_reg(REG_RETRY_TIMEOUT, 32'h0000_0800);
    read_expect_error(16'h0008, "unmapped spine address");
    read_expect_error(16'h0200, "unmapped spine address");
    read_expect_error(16'h1400, "queue 64");
    read_expect_error(16'h3000, "link 4");

    note("case link_window: link offsets past the counters and the table are unmapped");
    for (bit [15:0] offset = 16'h03C; offset < 16'h080; offset += 16'h4)
      read_expect_error(link_reg(0, offset), "unmapped link offset");
    for (bit [15:0] offset = 16'h08C; offset < 16'h400; offset += 16'h74)
      read_expect_error(link_reg(0, offset), "unmapped link offset");
    for (int l = 1; l < 4; l++)
      read_expect_error(link_reg(l, 16'h050), "unmapped link offset");
    write_expect_error(16'h0118, 1, "unmapped spine address");

    note("case queue_registers: PSLVERR on bad configuration");
    write_expect_error(queue_reg(0, 0), 1, "enable with QUEUE_SIZE 0");
    expect_reg(queue_reg(0, 0), 0, 32'h1, "QUEUE_CONTROL after a refused enable");
    write_reg(queue_reg(0, 1), 1000);
    write_reg(queue_reg(0, 2), 25);
    write_expect_error(queue_reg(0, 0), 1, "enable past row 1023");
    expect_reg(queue_reg(0, 0), 0, 32'h1, "QUEUE_CONTROL after a refused enable");
    write_reg(queue_reg(0, 2), 24);
    write_reg(queue_reg(0, 0), 1);
    board.enable(0, 1000, 24);
    write_expect_error(queue_reg(0, 1), 3, "QUEUE_BASE while enabled");
    write_expect_error(queue_reg(0, 2), 3, "QUEUE_SIZE while enabled");
    expect_reg(queue_reg(0, 1), 1000, 32'h3FF, "QUEUE_BASE after a refused write");
    expect_reg(queue_reg(0, 2), 24, 32'h7FF, "QUEUE_SIZE after a refused write");
    expect_reg(queue_reg(0, 3), 32'h8000_0000 | 1000, 32'h87FF_03FF, "QUEUE_STATUS of an empty queue");
    case_range_wrap(28);

    // Give sources 0 and 2 of links 0 and 3 queues of 24 and 3 rows, so that each ring wraps at its own size
    note("case ring: small queues of links 0 and 3 wrap while frames flow");
    enable_queue(1, 0, 2);
    enable_queue(2, 500, 3);
    enable_queue(48, 600, 24);
    enable_queue(49, 650, 2);
    enable_queue(50, 660, 3);
    gen_slack = 1;
    for (int l = 0; l < 4; l += 3) begin
      gen_profile[l] = PROFILE_LIGHT;
      gen_sources[l] = 16'h0007;
      gen_max_length[l] = 160;
      gen_left[l] = 60;
    end
    while (gen_left[0] + gen_left[3] > 0)
      wait_cycles(50);
    gen_profile[3] = PROFILE_OFF;
    gen_max_length[3] = 2048;
    wait_quiet(4'h9, 3000);
    set_flush_time(64);
    wait_drained(3000);
    set_flush_time(0);

    note("case resize: disabled and empty queue gets a new range");
    disable_queue(1);
    expect_reg(queue_reg(1, 3), 32'h8000_0000, 32'h8000_0000, "QUEUE_STATUS after disable");
    write_reg(queue_reg(1, 1), 700);
    write_reg(queue_reg(1, 2), 5);
    write_reg(queue_reg(1, 0), 1);
    board.enable(1, 700, 5);
    gen_sources[0] = 16'h0002;
    gen_left[0] = 20;
    while (gen_left[0] > 0)
      wait_cycles(50);
    stop_frames();
    gen_max_length[0] = 2048;
    gen_slack = 8;
    wait_quiet(4'h1, 3000);
    flush_queue(1);
    wait_drained(2000);

    case_one_row();
    case_overflow(0, 3, 100);
    case_overflow(2, 1, 110);

    note("case idle_flush: open rows close after FLUSH_TIME with the link idle");
    enable_queue(4, 400, 4);
    enable_queue(5, 410, 4);
    enable_queue(6, 420, 4);
    enable_queue(7, 430, 2);
    set_flush_time(300);
    send_frame(0, 4, 40);
    send_frame(0, 5, 200);
    wait_quiet(4'h1, 2000);
    accepted_at = cycle;
    wait_drained(300 + 300);
    check(cycle - accepted_at >= 200, $sformatf("open rows closed after only %0d cycles", cycle - accepted_at));

    note("case software_flush: FLUSH closes an open row");
    set_flush_time(0);
    send_frame(0, 6, 60);
    wait_quiet(4'h1, 2000);
    wait_cycles(500);
    check(board.waiting(6) == 60, "queue 6 drained an open row without a flush");
    flush_queue(6);
    wait_drained(300);
    rows = board.rows;
    send_frame(0, 6, 20);
    wait_quiet(4'h1, 2000);
    write_reg(REG_FLUSH, 32'h8000_0007);
    write_reg(REG_FLUSH, 32'h8000_0009);
    write_reg(REG_FLUSH, 32'h0000_0006);
    wait_cycles(300);
    check(board.rows == rows, "a flush without bit 31, of a disabled queue or of a queue with no open bytes closed a row");
    flush_queue(6);
    wait_drained(300);

    // Queue 7 had a flush with no open bytes above, and queue 6 gets one after its row has closed
    note("case flush_done: a flush with no open bytes leaves the next frames' row open");
    write_reg(REG_FLUSH, 32'h8000_0006);
    wait_cycles(50);
    rows = board.rows;
    send_frame(0, 6, 30);
    send_frame(0, 7, 30);
    wait_quiet(4'h1, 2000);
    wait_cycles(300);
    check(board.rows == rows, "a row closed after a flush that found no open bytes");
    flush_queue(6);
    flush_queue(7);
    wait_drained(300);

    note("case disable_open: a disabled queue forgets its open bytes");
    enable_queue(8, 256 + 20, 4);
    send_frame(0, 8, 100);
    wait_quiet(4'h1, 2000);
    disable_queue(8);
    wait_cycles(100);
    expect_reg(queue_reg(8, 3), 32'h8000_0000, 32'h8000_0000, "QUEUE_STATUS after disable with open bytes");
    drops = target[0].tracker.overflows;
    send_frame(0, 8, 40);
    wait_quiet(4'h1, 2000);
    check(target[0].tracker.overflows == drops + 1, "model expects no overflow drop of a frame to a disabled queue");
    expect_reg(link_reg(0, OVERFLOW_DROPS), drops + 1, 32'hFFFF_FFFF, "OVERFLOW_DROPS after a frame to a disabled queue");
    check_table(0, (int'(target[0].next_new) - 1) & 255, "record of a frame to a disabled queue");
    expect_reg(queue_reg(8, 3), 32'h8000_0000, 32'h87FF_0000, "QUEUE_STATUS after a frame to a disabled queue");
    expect_reg(REG_IRQ_STATUS, 32'h100, 32'hF00, "IRQ_STATUS overflow bit after a frame to a disabled queue");
    write_reg(REG_IRQ_STATUS, 32'h100);
    enable_queue(8, 256 + 20, 4);
    send_frame(0, 8, 50);
    wait_quiet(4'h1, 2000);
    flush_queue(8);
    wait_drained(400);

    note("case disable_rows: a disabled queue forgets its undrained rows");
    enable_queue(10, 300, 8);
    drain_mode = DRAIN_STOPPED;
    wait_cycles(32);
    send_frame(0, 10, 300);
    wait_quiet(4'h1, 2000);
    wait_cycles(100);
    disable_queue(10);
    wait_cycles(100);
    drain_mode = DRAIN_READY;
    wait_cycles(300);
    enable_queue(10, 300, 8);
    send_frame(0, 10, 30);
    wait_quiet(4'h1, 2000);
    flush_queue(10);
    wait_drained(400);
    check_counters(0);
    case_disable_presented(1);

    // Enable and disable every queue of link 3, so that each source has been enabled before its frame
    note("case disable_all: a frame of each source of link 3 after its queue is disabled is dropped");
    for (int s = 0; s < 16; s++) begin
      disable_queue(48 + s);
      enable_queue(48 + s, 940 + s, 1);
      disable_queue(48 + s);
    end
    drops = target[3].tracker.overflows;
    for (int s = 0; s < 16; s++)
      send_frame(3, s, 17 + s);
    wait_quiet(4'h8, 3000);
    check(target[3].tracker.overflows == drops + 16, "model expects other than 16 overflow drops for disabled queues");
    expect_reg(link_reg(3, OVERFLOW_DROPS), drops + 16, 32'hFFFF_FFFF, "link 3 OVERFLOW_DROPS after a frame to each disabled queue");
    for (int s = 0; s < 16; s++)
      expect_reg(queue_reg(48 + s, 3), 32'h8000_0000, 32'h87FF_0000, "QUEUE_STATUS after a frame to a disabled queue");
    write_reg(REG_IRQ_STATUS, 32'h800);

    case_write_backlog(0, 2);
    enable_queue(19, 900, 16);
    case_rollback_positions(1, 3);
    flush_queue(19);
    wait_drained(1000);
    check_counters(1);
    case_timer_discards(3, 120);
    case_timer_full_queue(3, 200);
    case_flush_back_to_back(3, 120);
    case_close_under_stream(3, 120);
    case_close_own_stream(3, 200);
    case_flush_short_frames(3, 120);
    case_close_rollbacks(3, 120);
    case_close_after_failed_frame(3, 120);
    case_restart_behind_boundary_frame(3, 120);
    case_copy_right_behind_failed_frame(3, 120);
    case_restart_every_source(3, 120);
    case_start_at_close_point(3, 120, 10);
    case_close_behind_other(3, 120);
    case_flush_before_overflow(3, 120);

    // Repeat the closes behind frames in progress and rollbacks on the other links, each with its own source
    // Source 4 of link 2 had a queue in case write_backlog, so each queue is disabled before it gets rows.
    foreach (flush_sources[l]) begin
      disable_queue(16 * l + flush_sources[l]);
      case_flush_back_to_back(l, 120, flush_sources[l]);
      disable_queue(16 * l + rollback_sources[l]);
      case_close_rollbacks(l, 120, rollback_sources[l]);
    end
    case_frame_behind_close_on_boundary(3, 120);
  endtask


  // Retry cases. Sequence numbers are taken relative to the tracker's E where earlier cases on the link
  // leave E elsewhere than the retry models' cases assume.

  task automatic wait_sent(int l, int limit = 4000);
    longint start;
    start = cycle;
    while (target[l].extra_frames.size() > 0 || target[l].new_frames.size() > 0 || target[l].pending.size() > 0 ||
           target[l].replaying) begin
      if (cycle - start > limit) begin
        fail($sformatf("link %0d still sending after %0d cycles", l, limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic read_link(int l, bit [15:0] offset, output bit [31:0] value);
    read_reg(link_reg(l, offset), value);
  endtask

  task automatic read_entry(int l, bit [7:0] index, output bit [63:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    write_reg(link_reg(l, TABLE_INDEX), index);
    read_reg(link_reg(l, TABLE_LOW), low);
    read_reg(link_reg(l, TABLE_HIGH), high);
    entry = {high, low};
  endtask

  // Hand-placed blocks. Each is queued behind the blocks that the link still holds, and the blocks of one
  // call go out in order, so the lane of a block follows from the count of blocks ahead of it.

  function automatic void queue_idles(int l, int count);
    for (int k = 0; k < count; k++)
      target[l].push_block(target[l].idle_block(), TAG_NONE, 0, 0, 0, -1);
  endfunction

  // Pad with idle blocks so that the next block queued goes out on a lane
  function automatic void idle_to_lane(int l, int lane);
    while ((target[l].blocks_generated + target[l].pending.size()) % 8 != lane)
      queue_idles(l, 1);
  endfunction

  // Blocks to queue before lane 0 of the first beat behind a marker, no fewer than least
  function automatic int blocks_to_marker(int l, int least);
    int beats;
    beats = (target[l].marker_phase - int'(target[l].beat_number % target[l].marker_period) +
             target[l].marker_period) % target[l].marker_period;
    while (8 * beats - target[l].pending.size() < least)
      beats += target[l].marker_period - 1;
    return 8 * beats - target[l].pending.size();
  endfunction

  function automatic suva_frame numbered_frame(int l, bit [15:0] seq, int source, int length);
    suva_frame f;
    f = target[l].make_frame(source, length, 0);
    f.seq = seq;
    return f;
  endfunction

  // Start block whose header check matches but whose length field lies below 17, then the data blocks
  // of that length, which belong to no frame
  function automatic void queue_short_start(int l, bit [15:0] seq, int source, int length);
    suva_frame f;
    bit [7:0] b[8];
    bit [7:0] fields[5];
    bit [63:0] word;
    f = target[l].make_frame(source, length, 0);
    b = '{8'h78, 8'(source), seq[7:0], seq[15:8], 8'(length), 8'h00, 8'h00, 8'h00};
    for (int k = 0; k < 5; k++)
      fields[k] = b[k + 1];
    b[6] = suva_check::crc8(fields);
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = b[k];
    target[l].push_block({word, 2'b01}, TAG_HEADER_FAIL, 0, 0, 0, -1);
    for (int j = 0; j < (length + 11) / 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        int i;
        i = 8 * j + k;
        word[8 * k +: 8] = (i < length) ? f.payload[i] : (i < length + 4) ? f.crc[8 * (i - length) +: 8] : 8'h00;
      end
      target[l].push_block({word, 2'b10}, TAG_STRAY, 0, 0, 0, -1);
    end
  endfunction

  // Frames of 17 to 20 bytes from two sources in turn, two a beat
  function automatic void queue_short_stream(int l, int first_source, int count);
    for (int k = 0; k < count; k++)
      target[l].new_frames.push_back(target[l].make_frame(first_source + k % 2, 17 + k % 4, 0));
  endfunction

  // Frame whose start block passes its check and which the next start block cuts after the given number of
  // data blocks, or at once when that is 0
  function automatic void queue_cut_frame(int l, bit [15:0] seq, int source, int length, int data_blocks);
    suva_frame f;
    bit [7:0] b[8];
    bit [7:0] fields[5];
    bit [63:0] word;
    int index;
    f = numbered_frame(l, seq, source, length);
    index = target[l].flight_next;
    target[l].flight_next++;
    target[l].in_flight[index] = f;
    b = '{8'h78, 8'(source), seq[7:0], seq[15:8], 8'(length), 8'(length >> 8), 8'h00, 8'h00};
    for (int k = 0; k < 5; k++)
      fields[k] = b[k + 1];
    b[6] = suva_check::crc8(fields);
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = b[k];
    if (data_blocks == 0) begin
      target[l].push_block({word, 2'b01}, TAG_END, 2, 8, 0, index);
      return;
    end
    target[l].push_block({word, 2'b01}, TAG_START, 0, 0, 0, index);
    for (int j = 0; j < data_blocks; j++) begin
      for (int k = 0; k < 8; k++)
        word[8 * k +: 8] = f.payload[8 * j + k];
      target[l].push_block({word, 2'b10}, (j == data_blocks - 1) ? TAG_END : TAG_NONE, 2, 8, 0, index);
    end
  endfunction

  // Latest cycle at which a closed row may reach the drain port when its close falls due at a cycle of the
  // target model. An idle close reaches the drain port about 45 cycles after it falls due by the model's
  // count, because the model decides a frame as its last block is sent, about 14 cycles before the link
  // does. The 100 cycles leave a margin over that.
  function automatic longint close_deadline(longint due);
    return due + 100;
  endfunction

  // Wait until queue q has drained its bytes up to stream byte mark, at the latest until a deadline
  task automatic expect_drained_by(int q, longint mark, longint deadline, longint since, string what);
    while (board.drained_bytes[q] < mark && cycle <= deadline)
      @(posedge core_clk);
    if (board.drained_bytes[q] < mark)
      fail($sformatf("%s: queue %0d has not drained its open row %0d cycles after cycle %0d (%0d bytes of it wait)",
                     what, q, cycle - since, since, mark - board.drained_bytes[q]));
    else
      note($sformatf("%s: the row of queue %0d was drained %0d cycles after cycle %0d", what, q, cycle - since, since));
  endtask

  // Table entry in the model and in the design without the buffer address, which the model does not
  // follow across closed rows
  task automatic expect_status(int l, bit [15:0] seq, int status, string what);
    bit [63:0] entry;
    bit [31:0] high;
    entry = target[l].table_model[seq[7:0]];
    if (!target[l].table_known[seq[7:0]] || entry[47:32] != seq || entry[62:60] != 3'(status))
      fail($sformatf("%s: the model records %016h for %04h, not status %0d", what, entry, seq, status));
    write_reg(link_reg(l, TABLE_INDEX), seq[7:0]);
    read_reg(link_reg(l, TABLE_HIGH), high);
    if (high !== entry[63:32])
      fail($sformatf("%s: link %0d TABLE_HIGH of entry %0d reads %08h, expected %08h", what, l, seq[7:0], high,
                     entry[63:32]));
  endtask

  // Frame E of one source sent again 0 to 5 idle blocks behind a copy of itself that failed on its
  // trailer, on an idle block in place of its last data block or on an invalid header there
  task automatic case_copy_same_source(int l, int source, int first_row);
    int q;
    int faults [3];
    int args [3];
    string kinds [3];
    bit [15:0] e;
    suva_frame copy;
    suva_frame next;
    q = 16 * l + source;
    faults = '{FAULT_CRC, FAULT_IDLE_INSIDE, FAULT_SYNC_INSIDE};
    args = '{5, 11, 12};
    kinds = '{"a bad trailer", "an idle block in its last data block", "an invalid header in its last data block"};
    watchdog_cycles += 15000;
    note($sformatf("case copy_same_source: E of source %0d right behind a failed copy of itself is captured", source));
    set_flush_time(0);
    disable_queue(q);
    enable_queue(q, first_row, 32);
    for (int kind = 0; kind < 3; kind++)
      for (int idles = 0; idles <= 5; idles++) begin
        // Send E failed, the idle blocks, E again and E + 1, all 100 bytes long
        wait_sent(l);
        e = target[l].tracker.expected;
        target[l].restart(e);
        copy = numbered_frame(l, e, source, 100);
        next = numbered_frame(l, 16'(e + 16'd1), source, 100);
        idle_to_lane(l, 0);
        target[l].transmit(copy, faults[kind], args[kind]);
        queue_idles(l, idles);
        target[l].transmit(copy, FAULT_NONE, 0);
        target[l].transmit(next, FAULT_NONE, 0);
        wait_quiet(4'(1 << l), 2000);
        expect_entry(l, e, 0, $sformatf("copy of %04h %0d idle blocks behind one with %s", e, idles, kinds[kind]));
        target[l].restart(16'(e + 16'd2));
      end

    // Check the counts and drain the copies
    expect_reg(link_reg(l, FRAMES_ACCEPTED), target[l].tracker.accepted, 32'hFFFF_FFFF,
               "FRAMES_ACCEPTED after copies behind failed frames");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after copies behind failed frames");
    expect_synchronized(l, target[l].tracker.expected, "LINK_STATUS after copies behind failed frames");
    flush_queue(q);
    wait_drained(2000);
  endtask

  // A frame ended by an idle block in place of its last data block, or cut short by one, with that idle
  // block on lane 0 of the first beat behind a marker and the rest of the beat idle. The target waits
  // for the request, or sends E again after 8, 24 or 200 more idle blocks.
  task automatic case_idle_after_marker(int l, int source, int first_row);
    int q;
    int cuts [2];
    int resends [4];
    int count;
    int takes;
    bit [15:0] e;
    bit [31:0] framing;
    suva_frame f;
    q = 16 * l + source;
    cuts = '{11, 3};
    resends = '{-1, 8, 24, 200};
    watchdog_cycles += 10000;
    note("case idle_after_marker: an idle block on lane 0 behind a marker fails the frame that it cuts");
    set_flush_time(0);
    disable_queue(q);
    enable_queue(q, first_row, 32);
    read_reg(link_reg(l, FRAMING_ERRORS), framing);
    count = 0;
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < 4; r++) begin
        wait_sent(l);
        e = target[l].tracker.expected;
        takes = target[l].takes;
        target[l].restart(e);
        f = numbered_frame(l, e, source, 100);
        if (resends[r] < 0)
          target[l].hold(f);

        // Put the idle block that ends the frame on lane 0 behind a marker, then idle the rest of the beat
        queue_idles(l, blocks_to_marker(l, 2 + cuts[c]) - (2 + cuts[c]));
        target[l].transmit(f, FAULT_IDLE_INSIDE, cuts[c]);
        queue_idles(l, 7);
        if (resends[r] >= 0) begin
          queue_idles(l, resends[r]);
          target[l].transmit(f, FAULT_NONE, 0);
        end
        count++;
        wait_quiet(4'(1 << l), 2000);
        check(target[l].takes == takes + 1 && target[l].last_take_seq == e,
              $sformatf("%0d requests, the last for %04h, expected one for %04h after an idle block behind a marker",
                        target[l].takes - takes, target[l].last_take_seq, e));
        expect_entry(l, e, 0, $sformatf("%04h sent again %s after it was cut behind a marker", e,
                                        (resends[r] < 0) ? "on request" : $sformatf("%0d idle blocks", resends[r])));
        target[l].restart(16'(e + 16'd1));
      end

    // Check one framing error for each cut frame and drain the frames sent again
    expect_reg(link_reg(l, FRAMING_ERRORS), framing + count, 32'hFFFF_FFFF, "FRAMING_ERRORS after idle blocks behind markers");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after idle blocks behind markers");
    flush_queue(q);
    wait_drained(2000);
  endtask

  // Frame E of 28 bytes ends on lane 0 or 4 with a length field of 5 to 12 in the start block on the next
  // lane, or on lane 1 or 5 with one of 0 to 4. E is accepted, the start block is a header error, each of
  // its data blocks is a stray block, and the request is for E + 1.
  task automatic case_short_length_start(int l);
    int ends [4];
    int strays;
    int takes;
    int accepted;
    bit [15:0] e;
    bit [31:0] header;
    bit [31:0] framing;
    bit [31:0] crc;
    bit [31:0] frames;
    ends = '{0, 4, 1, 5};
    watchdog_cycles += 10000;
    note("case short_length_start: a start block with a length below 17 next to the end of E requests E + 1");
    read_reg(link_reg(l, HEADER_ERRORS), header);
    read_reg(link_reg(l, FRAMING_ERRORS), framing);
    read_reg(link_reg(l, CRC_ERRORS), crc);
    read_reg(link_reg(l, FRAMES_ACCEPTED), frames);
    accepted = target[l].tracker.accepted;
    strays = 0;
    for (int k = 0; k < 4; k++)
      for (int length = (ends[k] % 4 == 0) ? 5 : 0; length <= ((ends[k] % 4 == 0) ? 12 : 4); length++) begin
        // Send E ending on the lane, then the failed start block of E + 1 and its data blocks
        wait_sent(l);
        e = target[l].tracker.expected;
        takes = target[l].takes;
        target[l].restart(16'(e + 16'd1));
        idle_to_lane(l, (ends[k] + 4) % 8);
        target[l].transmit(numbered_frame(l, e, 1, 28), FAULT_NONE, 0);
        queue_short_start(l, 16'(e + 16'd1), 2, length);
        strays += (length + 11) / 8;
        wait_takes(l, takes + 1, 200);
        wait_cycles(20);
        check(target[l].takes == takes + 1 && target[l].last_take_seq == 16'(e + 16'd1),
              $sformatf("%0d requests, the last for %04h, expected one for %04h after E ended on lane %0d and a length of %0d",
                        target[l].takes - takes, target[l].last_take_seq, 16'(e + 16'd1), ends[k], length));

        // Send E + 1 for the request
        target[l].new_frames.push_back(target[l].make_frame(2, 28, 0));
        wait_quiet(4'(1 << l), 2000);
      end

    // Check the counts of all the failed start blocks
    expect_reg(link_reg(l, HEADER_ERRORS), header + 26, 32'hFFFF_FFFF, "HEADER_ERRORS after start blocks with short lengths");
    expect_reg(link_reg(l, FRAMING_ERRORS), framing + strays, 32'hFFFF_FFFF,
               "FRAMING_ERRORS after the data blocks of start blocks with short lengths");
    expect_reg(link_reg(l, CRC_ERRORS), crc, 32'hFFFF_FFFF, "CRC_ERRORS after frames ending next to start blocks with short lengths");
    expect_reg(link_reg(l, FRAMES_ACCEPTED), frames + target[l].tracker.accepted - accepted, 32'hFFFF_FFFF,
               "FRAMES_ACCEPTED after frames ending next to start blocks with short lengths");
  endtask

  // Frames of source 1 that bring no accepted byte, arriving every 100 cycles or while the close falls
  // due, leave its open row of 50 bytes to close at FLUSH_TIME
  task automatic case_timer_discards(int l, int first_row);
    int q;
    bit [15:0] e;
    longint accepted_at;
    longint mark;
    longint deadline;
    longint failed_end;
    q = 16 * l + 1;
    watchdog_cycles += 10000;
    enable_queue(q, first_row, 32);
    enable_queue(q + 2, first_row + 32, 8);
    set_flush_time(300);
    target[l].restart(target[l].tracker.expected);

    // Send frames ahead of E while the request for E is taken and not answered
    note("case timer_out_of_sequence: frames of source 1 ahead of E leave its open row to close at FLUSH_TIME");
    send_frame(l, 1, 50);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    e = target[l].next_new;
    target[l].ignore_requests = 1;
    send_frame(l, 3, 40, FAULT_CRC, 7);
    deadline = close_deadline(accepted_at + flush_time);
    fork
      expect_drained_by(q, mark, deadline, accepted_at, "frames out of sequence");
      for (int k = 1; accepted_at + 100 * k < deadline; k++) begin
        while (cycle < accepted_at + 100 * k)
          @(posedge core_clk);
        target[l].send_numbered(16'(e + 16'(k)), 1, 40);
      end
    join
    target[l].resend_from(e);
    wait_quiet(4'(1 << l), 2000);

    // Send duplicates of source 1
    note("case timer_duplicates: duplicates of source 1 leave its open row to close at FLUSH_TIME");
    send_frame(l, 1, 50);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    e = target[l].next_new;
    deadline = close_deadline(accepted_at + flush_time);
    fork
      expect_drained_by(q, mark, deadline, accepted_at, "duplicates");
      for (int k = 1; accepted_at + 100 * k < deadline; k++) begin
        while (cycle < accepted_at + 100 * k)
          @(posedge core_clk);
        target[l].send_numbered(16'(e - 16'(k)), 1, 40);
      end
    join
    wait_quiet(4'(1 << l), 2000);

    // Start a 2048-byte frame of source 1 that fails its CRC 40 cycles before the close falls due
    note("case timer_failed_frame: a frame of source 1 that fails while the close falls due delays it only to its decision");
    send_frame(l, 1, 50);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    while (cycle < accepted_at + flush_time - 40)
      @(posedge core_clk);
    send_frame(l, 1, 2048, FAULT_CRC, 9);
    while (target[l].pending.size() > 0)
      @(posedge core_clk);
    failed_end = cycle;
    expect_drained_by(q, mark, close_deadline(failed_end), accepted_at, "failed frame at the close");
    wait_quiet(4'(1 << l), 2000);

    wait_drained(2000);
    disable_queue(q);
    disable_queue(q + 2);
  endtask

  // A two-row queue holds 72 open bytes, and its source sends 200-byte frames every 40 cycles, each
  // dropped for lack of room, until the close falls due. The row must still close at FLUSH_TIME, and
  // a 200-byte frame after its room has returned is captured.
  task automatic case_timer_full_queue(int l, int first_row);
    int q;
    int drops;
    int count;
    bit [15:0] e;
    longint accepted_at;
    longint mark;
    q = 16 * l + 4;
    watchdog_cycles += 5000;
    note("case timer_full_queue: frames dropped for lack of room leave the open row of a full queue to close");
    enable_queue(q, first_row, 2);
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    board.exact_room = 1;
    send_frame(l, 4, 72);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    drops = target[l].tracker.overflows;

    // Send frames too long for the room left until 20 cycles before the close falls due
    count = 0;
    for (longint t = accepted_at + 40; t <= accepted_at + flush_time - 20; t += 40) begin
      while (cycle < t)
        @(posedge core_clk);
      send_frame(l, 4, 200);
      count++;
    end
    expect_drained_by(q, mark, close_deadline(accepted_at + flush_time), accepted_at, "frames dropped for lack of room");
    check(target[l].tracker.overflows == drops + count,
          $sformatf("the model expects %0d overflow drops, not %0d", target[l].tracker.overflows - drops, count));

    // Send a frame once the closed row's room has returned
    wait_cycles(200);
    e = target[l].next_new;
    send_frame(l, 4, 200);
    wait_quiet(4'(1 << l), 2000);
    expect_status(l, e, 0, "200-byte frame after the closed row of a full queue");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after frames into a full queue");
    board.exact_room = 0;
    flush_queue(q);
    wait_drained(2000);
    disable_queue(q);
    write_reg(REG_IRQ_STATUS, 32'h100 << l);
  endtask

  // Sixty back-to-back frames of 500 to 740 bytes from one source, with FLUSH written while the twentieth
  // arrives. The closed row must end with a frame that was in progress while the write was under way.
  task automatic case_flush_back_to_back(int l, int first_row, int source = 1);
    int q;
    int first;
    bit watching;
    longint low;
    longint high;
    longint offset;
    longint closed_end;
    q = 16 * l + source;
    watchdog_cycles += 6000;
    note($sformatf("case flush_back_to_back: FLUSH during back-to-back frames of link %0d source %0d closes the row after the frame in progress", l, source));
    enable_queue(q, first_row, 32);
    set_flush_time(0);
    target[l].restart(target[l].tracker.expected);
    first = target[l].frames_sent;
    for (int k = 0; k < 60; k++)
      target[l].new_frames.push_back(target[l].make_frame(source, stimulus.range(500, 740), 0));
    closed_end = -1;
    offset = board.drained_bytes[q];
    watching = 1;
    fork
      // Follow the stream position of the rows of queue q at the drain port
      while (watching) begin
        @(negedge core_clk);
        if (drain_valid === 1'b1 && drain_ready === 1'b1 && drain_queue == 6'(q)) begin
          offset += drain_bytes;
          if (drain_bytes < 128 && closed_end < 0)
            closed_end = offset;
        end
      end

      // Write FLUSH 30 cycles after the model has decided nineteen frames
      begin
        while (target[l].frames_sent < first + 19)
          @(posedge core_clk);
        low = board.accepted_bytes[q];
        wait_cycles(30);
        flush_queue(q);
        high = board.accepted_bytes[q];
        foreach (target[l].in_flight[i])
          if (target[l].in_flight[i].source == source)
            high += target[l].in_flight[i].length;
        wait_sent(l);
        wait_quiet(4'(1 << l), 2000);
        wait_cycles(100);
        watching = 0;
      end
    join
    check(closed_end > low && closed_end <= high,
          $sformatf("the row closed by FLUSH ends at stream byte %0d, not after a frame in progress during the write (bytes %0d to %0d)",
                    closed_end, low + 1, high));
    note($sformatf("the closed row ends at stream byte %0d, frames in progress during the write end from %0d to %0d",
                   closed_end, low + 1, high));
    flush_queue(q);
    wait_drained(2000);
    disable_queue(q);
  endtask

  // Sources 2 and 3 send 500 back-to-back frames of 17 to 20 bytes while source 1 holds 50 open bytes,
  // whose row closes at FLUSH_TIME or after a FLUSH written during the stream
  task automatic case_close_under_stream(int l, int first_row);
    int q;
    longint accepted_at;
    longint flushed_at;
    longint mark;
    q = 16 * l + 1;
    watchdog_cycles += 8000;
    enable_queue(q, first_row, 8);
    enable_queue(q + 1, first_row + 8, 16);
    enable_queue(q + 2, first_row + 24, 16);

    // Let the idle timer close the row
    note("case close_under_stream: a stream of 17- to 20-byte frames of sources 2 and 3 leaves the row of source 1 to close at FLUSH_TIME");
    set_flush_time(300);
    send_frame(l, 1, 50);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    queue_short_stream(l, 2, 500);
    expect_drained_by(q, mark, close_deadline(accepted_at + flush_time), accepted_at, "stream of other sources");
    check(target[l].new_frames.size() > 0, "the stream of other sources ended before the row of source 1 was due to close");
    wait_sent(l);
    send_frame(l, 1, 40);
    wait_quiet(4'(1 << l), 2000);
    flush_queue(q);
    wait_drained(2000);

    // Write FLUSH during the stream
    note("case flush_under_stream: FLUSH of source 1 during a stream of 17- to 20-byte frames of sources 2 and 3");
    set_flush_time(0);
    send_frame(l, 1, 50);
    wait_sent(l);
    mark = board.accepted_bytes[q];
    queue_short_stream(l, 2, 500);
    wait_cycles(100);
    flush_queue(q);
    flushed_at = cycle;
    expect_drained_by(q, mark, close_deadline(flushed_at), flushed_at, "FLUSH during a stream of other sources");
    check(target[l].new_frames.size() > 0, "the stream of other sources ended before the FLUSH of source 1 took effect");
    wait_sent(l);
    send_frame(l, 1, 40);
    wait_quiet(4'(1 << l), 2000);
    set_flush_time(64);
    wait_drained(2000);
    for (int k = 0; k < 3; k++)
      disable_queue(q + k);
  endtask

  // A queue of one row holds a 100-byte frame of source 1, which then sends 600 back-to-back 40-byte frames.
  // The row must close at FLUSH_TIME and drain while the stream runs, and then three frames fit in each row.
  // A drained row may return its room before it is presented, so each frame of the stream may be captured or
  // dropped, and the drained rows show which.
  task automatic case_close_own_stream(int l, int first_row);
    int q;
    int period;
    int rows;
    longint accepted_at;
    longint mark;
    longint stream_end;
    longint dropped;
    q = 16 * l + 1;
    watchdog_cycles += 6000;
    note("case close_own_stream: back-to-back 40-byte frames of source 1 leave its one-row queue to close at FLUSH_TIME");
    enable_queue(q, first_row, 1);
    set_flush_time(300);
    board.exact_room = 1;

    // Send the stream with no marker beat in it, since a marker beat pauses the start blocks
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    send_frame(l, 1, 100);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    board.loose[q] = 1;
    for (int k = 0; k < 600; k++)
      target[l].new_frames.push_back(target[l].make_frame(1, 40, 0));
    expect_drained_by(q, mark, close_deadline(accepted_at + flush_time + CLOSE_BOUND), accepted_at,
                      "back-to-back frames of its own source");
    check(target[l].new_frames.size() > 0, "the stream of source 1 ended before its row was due to close");
    wait_sent(l);
    stream_end = cycle;
    target[l].marker_period = period;
    wait_quiet(4'(1 << l), 2000);
    wait_cycles(flush_time + 150);

    // Check the rows drained during the stream
    rows = 0;
    foreach (board.loose_row_cycle[q][i])
      if (board.loose_row_cycle[q][i] < stream_end) begin
        rows++;
        check(board.loose_row_frames[q][i] == 3,
              $sformatf("a row of queue %0d drained during the stream holds %0d frames, not 3", q, board.loose_row_frames[q][i]));
        check(board.loose_row_cycle[q][i] <= close_deadline(board.loose_row_last[q][i] + flush_time + CLOSE_BOUND),
              $sformatf("a row of queue %0d was drained %0d cycles after its last frame (FLUSH_TIME %0d)", q,
                        board.loose_row_cycle[q][i] - board.loose_row_last[q][i], flush_time));
      end
    check(rows > 0, $sformatf("no row of three frames of queue %0d was drained during the stream", q));
    note($sformatf("%0d rows of three frames drained during the stream, %0d frames captured", rows, board.loose_captured[q]));

    // Count the frames dropped for lack of room
    dropped = board.settle_loose(q);
    target[l].tracker.overflows += int'(dropped);
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after a stream into a one-row queue");
    expect_reg(link_reg(l, FRAMES_ACCEPTED), target[l].tracker.accepted, 32'hFFFF_FFFF,
               "FRAMES_ACCEPTED after a stream into a one-row queue");
    board.exact_room = 0;
    disable_queue(q);
    write_reg(REG_IRQ_STATUS, 32'h100 << l);
  endtask

  // FLUSH of source 1 while it sends 300 back-to-back frames of 17 to 52 bytes. The closed row must end with
  // a frame in progress at most CLOSE_BOUND cycles after the write, so the frames after that start the next row.
  task automatic case_flush_short_frames(int l, int first_row);
    int q;
    int first;
    int period;
    bit watching;
    longint low;
    longint high;
    longint offset;
    longint closed_end;
    q = 16 * l + 1;
    watchdog_cycles += 4000;
    note("case flush_short_frames: FLUSH during back-to-back frames of 17 to 52 bytes closes the row after the frame in progress");
    enable_queue(q, first_row, 32);
    set_flush_time(0);
    target[l].restart(target[l].tracker.expected);
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    first = target[l].frames_sent;
    for (int k = 0; k < 300; k++)
      target[l].new_frames.push_back(target[l].make_frame(1, stimulus.range(17, 52), 0));
    closed_end = -1;
    offset = board.drained_bytes[q];
    watching = 1;
    fork
      // Follow the stream position of the rows of queue q at the drain port
      while (watching) begin
        @(negedge core_clk);
        if (drain_valid === 1'b1 && drain_ready === 1'b1 && drain_queue == 6'(q)) begin
          offset += drain_bytes;
          if (drain_bytes < 128 && closed_end < 0)
            closed_end = offset;
        end
      end

      // Write FLUSH once the model has sent sixty frames, and take the frames in progress CLOSE_BOUND cycles
      // after the write as the last that may end in the closed row
      begin
        while (target[l].frames_sent < first + 60)
          @(posedge core_clk);
        low = board.accepted_bytes[q];
        flush_queue(q);
        wait_cycles(CLOSE_BOUND);
        high = board.accepted_bytes[q];
        foreach (target[l].in_flight[i])
          if (target[l].in_flight[i].source == 1)
            high += target[l].in_flight[i].length;
        check(target[l].new_frames.size() > 0, "the stream of source 1 ended before the FLUSH was written");
        wait_sent(l);
        target[l].marker_period = period;
        wait_quiet(4'(1 << l), 2000);
        wait_cycles(100);
        watching = 0;
      end
    join
    check(closed_end > low && closed_end <= high,
          $sformatf("the row closed by FLUSH ends at stream byte %0d, not after a frame in progress within %0d cycles of the write (bytes %0d to %0d)",
                    closed_end, CLOSE_BOUND, low + 1, high));
    note($sformatf("the closed row ends at stream byte %0d, frames in progress up to %0d cycles after the write end from %0d to %0d",
                   closed_end, CLOSE_BOUND, low + 1, high));
    flush_queue(q);
    wait_drained(2000);
    disable_queue(q);
  endtask

  // A source holds a 50-byte open row whose close falls due while copies of E of that source follow one
  // another for 500 cycles, each cut by the next after four data blocks. The row must close and drain while
  // the copies run, and the good copy of E at the end starts the next row.
  task automatic case_close_rollbacks(int l, int first_row, int source = 1);
    int q;
    int period;
    bit [15:0] e;
    bit [63:0] entry;
    longint accepted_at;
    longint mark;
    suva_frame copy;
    q = 16 * l + source;
    watchdog_cycles += 4000;
    note($sformatf("case close_rollbacks: copies of E of link %0d source %0d cut one by the next leave its open row to close at FLUSH_TIME", l, source));
    enable_queue(q, first_row, 8);
    set_flush_time(300);
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    send_frame(l, source, 50);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];

    // Start the copies 40 cycles before the close falls due
    while (cycle < accepted_at + flush_time - 40)
      @(posedge core_clk);
    e = target[l].tracker.expected;
    target[l].restart(e);
    copy = numbered_frame(l, e, source, 100);
    for (int k = 0; k < 400; k++)
      target[l].transmit(copy, FAULT_CUT_BY_START, 3);
    target[l].transmit(copy, FAULT_NONE, 0);
    expect_drained_by(q, mark, close_deadline(accepted_at + flush_time + CLOSE_BOUND), accepted_at,
                      "copies of E cut one by the next");
    check(target[l].pending.size() > 0, "the copies of E ended before the row of the source was due to close");
    wait_sent(l);
    target[l].marker_period = period;
    wait_quiet(4'(1 << l), 2000);

    // The good copy starts the row after the closed one
    read_entry(l, e[7:0], entry);
    check(entry[62:60] == 3'd0 && entry[47:32] == e && int'(entry[16:0]) == (first_row + 1) * 128,
          $sformatf("table entry of %04h after the copies reads status %0d at address %05h, expected status 0 at %05h, the start of the next row",
                    e, entry[62:60], entry[16:0], (first_row + 1) * 128));
    target[l].restart(16'(e + 16'd1));
    flush_queue(q);
    wait_drained(2000);
    disable_queue(q);
  endtask

  // Queue idle blocks so that the next block queued goes out on a lane of the first beat at or after a
  // cycle, with a beat every other cycle until then
  task automatic idle_to_beat(int l, longint wanted, int lane, output longint beat);
    longint next_beat;
    int blocks;
    do
      @(negedge core_clk);
    while (cycle < wanted - 40);
    next_beat = cycle + 1 + beat_wait[l];
    beat = (wanted > next_beat) ? wanted : next_beat;
    beat += (beat - next_beat) % 2;
    blocks = 8 * int'((beat - next_beat) / 2) + lane - target[l].pending.size();
    while (blocks < 0) begin
      beat += 2;
      blocks += 8;
    end
    check(target[l].blocks_generated % 8 == 0, $sformatf("link %0d is not at a beat boundary", l));
    queue_idles(l, blocks);
  endtask

  // P of 40 bytes leaves 40 open bytes in the first row of an empty queue of source 1, and the next frame F
  // of source 1, which would end exactly at the end of a row, fails. F brings no accepted byte, so the row
  // must close with P alone at P's idle time, and F's copy must start the next row. In the first six rounds
  // F fails some 150 cycles before the close falls due. In the last three F is still in progress then,
  // because it starts late, is 2008 bytes long or comes with a beat every 16 cycles, and its rollback
  // moves the close to its start.
  task automatic case_close_after_failed_frame(int l, int first_row);
    int q;
    int period;
    int late;
    int data_blocks;
    int arg;
    int lengths [9];
    int faults [9];
    int offsets [9];
    int lanes [9];
    int spacings [9];
    longint p_end;
    longint mark;
    longint start_beat;
    longint last_beat;
    longint copy_beat;
    longint beat;
    longint due;
    bit [15:0] e;
    bit [15:0] failed_seq;
    bit [63:0] entry;
    string kind;
    string what;
    suva_frame failed;
    q = 16 * l + 1;
    lengths = '{344, 344, 216, 216, 88, 88, 344, 2008, 216};
    faults = '{FAULT_IDLE_INSIDE, FAULT_CRC, FAULT_IDLE_INSIDE, FAULT_SYNC_INSIDE, FAULT_CRC, FAULT_SYNC_INSIDE,
               FAULT_IDLE_INSIDE, FAULT_CRC, FAULT_SYNC_INSIDE};
    offsets = '{130, 130, 130, 130, 130, 130, 300, 270, 270};
    lanes = '{0, 4, 4, 0, 0, 4, 4, 0, 0};
    spacings = '{2, 2, 2, 2, 2, 2, 2, 2, 16};
    watchdog_cycles += 12000;
    note("case close_after_failed_frame: a failed frame of source 1 up to a row boundary leaves P's row to close at P's idle time");
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    late = 0;
    for (int k = 0; k < 9; k++) begin
      // Start from an empty queue and leave P's 40 bytes open, P's last block on lane 6
      wait_sent(l);
      disable_queue(q);
      enable_queue(q, first_row, 32);
      e = target[l].tracker.expected;
      failed_seq = 16'(e + 16'd1);
      target[l].restart(e);
      idle_to_lane(l, 0);
      target[l].transmit(numbered_frame(l, e, 1, 40), FAULT_NONE, 0);
      wait_sent(l);
      p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];
      mark = board.accepted_bytes[q];

      // Fail F in its last data block or on its trailer
      data_blocks = (lengths[k] + 11) / 8;
      case (faults[k])
        FAULT_IDLE_INSIDE: begin
          arg = data_blocks - 2;
          kind = "an idle block in place of its last data block";
        end
        FAULT_SYNC_INSIDE: begin
          arg = data_blocks - 1;
          kind = "an invalid header in its last data block";
        end
        default: begin
          arg = lengths[k] + 1;
          kind = "a bad trailer";
        end
      endcase
      failed = numbered_frame(l, failed_seq, 1, lengths[k]);
      start_beat = p_end + offsets[k];
      last_beat = start_beat + spacings[k] * ((lanes[k] + data_blocks) / 8);
      due = (last_beat > p_end + flush_time) ? last_beat : p_end + flush_time;
      if (last_beat > p_end + flush_time + 2)
        late++;
      what = $sformatf("F of %0d bytes with %s, its start on lane %0d %0d cycles after P's last block and its last block %0d cycles after it",
                       lengths[k], kind, lanes[k], offsets[k], last_beat - p_end);
      note(what);

      // Send F, and its copy once F's request is out and P's idle time has run out
      fork
        expect_drained_by(q, mark, close_deadline(due), p_end, what);
        begin
          idle_to_beat(l, start_beat, lanes[k], beat);
          check(beat == start_beat, $sformatf("F cannot start on the beat at cycle %0d", start_beat));
          target[l].transmit(failed, faults[k], arg);
          if (spacings[k] != 2) begin
            while (cycle < start_beat - 1)
              @(negedge core_clk);
            beat_min[l] = spacings[k];
            beat_max[l] = spacings[k];
          end
          wait_sent(l);
          beat_min[l] = 2;
          beat_max[l] = 2;
          idle_to_beat(l, (last_beat + 40 > p_end + flush_time + 46) ? last_beat + 40 : p_end + flush_time + 46, 0,
                       copy_beat);
          target[l].transmit(failed, FAULT_NONE, 0);
        end
      join
      wait_quiet(4'(1 << l), 2000);

      // Check P's row closed alone and the copy at the start of the next row
      check(board.closed_end[q].size() > 0 && board.closed_end[q][0] == 40,
            $sformatf("%s: the first row of queue %0d %s, expected a row closed with P's 40 bytes", what, q,
                      (board.closed_end[q].size() > 0) ? $sformatf("closed with %0d bytes", board.closed_end[q][0]) :
                      "was not closed"));
      read_entry(l, failed_seq[7:0], entry);
      check(entry[62:60] == 3'd0 && entry[47:32] == failed_seq && int'(entry[16:0]) == (first_row + 1) * 128,
            $sformatf("%s: table entry of the copy %04h, %0d cycles after P's last block, reads status %0d at address %05h, expected status 0 at %05h, the start of the next row",
                      what, failed_seq, copy_beat - p_end, entry[62:60], entry[16:0], (first_row + 1) * 128));
      target[l].restart(16'(e + 16'd2));
      flush_queue(q);
      wait_drained(1000);
    end
    target[l].marker_period = period;
    check(late == 3, $sformatf("%0d rounds, not 3, had F's last block on the port after P's close point", late));
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after failed frames up to a row boundary");
    check_counters(l);
    disable_queue(q);
  endtask

  // Cycle of the beat that carries a block of the link's stream, counted from the link's first block
  task automatic wait_block_sent(int l, longint index, output longint at);
    while (target[l].blocks_generated <= index)
      @(negedge core_clk);
    at = cycle;
  endtask

  // P of 40 bytes leaves 40 open bytes in the first row of an empty queue of source 1, and the next frame F
  // of source 1, which would end exactly at the end of a row, fails in its last block. F's start block is
  // on the port from 3 cycles before P's close point to 2 cycles after it, counted by the half beat in
  // which capture checks its room, and F's copy follows 0 to 7 idle blocks behind F's last block. The copy
  // then takes space right after F's rollback, which moves the close to F's start or finds it already
  // placed. Either way P's row must close alone and the copy must start the next row.
  task automatic case_copy_right_behind_failed_frame(int l, int first_row);
    int q;
    int period;
    int arg;
    int p_lane;
    int raw_offset;
    int seen_offset;
    int timed;
    int lengths [7];
    int faults [7];
    int lanes [7];
    int offsets [7];
    int idles [7];
    longint p_end;
    longint p_index;
    longint f_index;
    longint f_last;
    longint copy_index;
    longint point;
    longint mark;
    longint start_beat;
    longint last_beat;
    longint copy_beat;
    longint beat;
    longint due;
    longint start_seen;
    longint last_seen;
    longint copy_seen;
    bit [15:0] e;
    bit [15:0] failed_seq;
    bit [63:0] entry;
    string kind;
    string what;
    suva_frame failed;
    q = 16 * l + 1;
    lengths = '{344, 344, 344, 216, 216, 344, 344};
    faults = '{FAULT_IDLE_INSIDE, FAULT_CRC, FAULT_CRC, FAULT_CRC, FAULT_IDLE_INSIDE, FAULT_CRC, FAULT_IDLE_INSIDE};
    lanes = '{7, 7, 0, 4, 0, 4, 3};
    offsets = '{-2, -2, -3, 0, 1, 2, -1};
    idles = '{4, 3, 7, 7, 7, 3, 0};
    watchdog_cycles += 10500;
    note("case copy_right_behind_failed_frame: F's copy right behind a failed F of source 1 up to a row boundary leaves P's row to close alone");
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    timed = 0;
    for (int k = 0; k < 7; k++) begin
      // Start from an empty queue and leave P's 40 bytes open, P's last block on lane 6
      wait_sent(l);
      disable_queue(q);
      enable_queue(q, first_row, 32);
      e = target[l].tracker.expected;
      failed_seq = 16'(e + 16'd1);
      target[l].restart(e);
      idle_to_lane(l, 0);
      failed = numbered_frame(l, e, 1, 40);
      p_index = target[l].blocks_generated + target[l].pending.size();
      p_lane = int'((p_index + failed.blocks - 1) % 8);
      target[l].transmit(failed, FAULT_NONE, 0);
      wait_sent(l);
      p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];
      mark = board.accepted_bytes[q];

      // Place F's start by its half beat, a block on lanes 4 to 7 counting one cycle later
      point = p_end + ((p_lane >= 4) ? 1 : 0) + flush_time + 2;
      start_beat = point + offsets[k] - ((lanes[k] >= 4) ? 1 : 0);
      failed = numbered_frame(l, failed_seq, 1, lengths[k]);
      last_beat = start_beat + 2 * ((lanes[k] + failed.blocks - 1) / 8);
      copy_beat = start_beat + 2 * ((lanes[k] + failed.blocks + idles[k]) / 8);
      due = (offsets[k] > 0) ? p_end + flush_time : last_beat;
      if (faults[k] == FAULT_IDLE_INSIDE) begin
        arg = (lengths[k] + 11) / 8 - 2;
        kind = "an idle block in place of its last data block";
      end else begin
        arg = lengths[k] + 1;
        kind = "a bad trailer";
      end
      what = $sformatf("F of %0d bytes with %s, its start on lane %0d %0d cycles after P's last block, its copy %0d idle blocks behind it",
                       lengths[k], kind, lanes[k], start_beat - p_end, idles[k]);
      if (offsets[k] <= 0)
        what = {what, ", F in progress at P's close point"};
      else
        what = {what, ", F started after P's close point"};
      note(what);

      // Send F, the idle blocks and F's copy in one go, and see each start go out
      fork
        expect_drained_by(q, mark, close_deadline(due), p_end, what);
        begin
          idle_to_beat(l, start_beat, lanes[k], beat);
          check(beat == start_beat, $sformatf("F cannot start on the beat at cycle %0d", start_beat));
          f_index = target[l].blocks_generated + target[l].pending.size();
          f_last = f_index + failed.blocks - 1;
          copy_index = f_last + 1 + idles[k];
          target[l].transmit(failed, faults[k], arg);
          queue_idles(l, idles[k]);
          target[l].transmit(failed, FAULT_NONE, 0);
          wait_block_sent(l, f_index, start_seen);
          wait_block_sent(l, f_last, last_seen);
          wait_block_sent(l, copy_index, copy_seen);
        end
      join
      wait_quiet(4'(1 << l), 2000);

      // Check that F started in the intended window and that the copy followed at once
      raw_offset = int'(start_seen - (p_end + flush_time + 2));
      seen_offset = int'(start_seen + ((f_index % 8 >= 4) ? 1 : 0) - point);
      note($sformatf("F's start on lane %0d at cycle %0d, %0d cycles from P's close point (%0d by half beat), its last block on lane %0d at cycle %0d, the copy's start on lane %0d %0d cycles later with %0d idle blocks between",
                     f_index % 8, start_seen, raw_offset, seen_offset, f_last % 8, last_seen, copy_index % 8,
                     copy_seen - last_seen, copy_index - f_last - 1));
      if (p_lane == 6 && start_seen == start_beat && f_index % 8 == lanes[k] && seen_offset == offsets[k] &&
          last_seen == last_beat && copy_seen == copy_beat && copy_seen - last_seen <= 2)
        timed++;
      else
        fail($sformatf("%s: F started %0d cycles from P's close point by half beat and its copy %0d cycles after F's last block, expected %0d and %0d",
                       what, seen_offset, copy_seen - last_seen, offsets[k], copy_beat - last_beat));

      // Check P's row closed alone and the copy at the start of the next row
      check(board.closed_end[q].size() > 0 && board.closed_end[q][0] == 40,
            $sformatf("%s: the first row of queue %0d %s, expected a row closed with P's 40 bytes", what, q,
                      (board.closed_end[q].size() > 0) ? $sformatf("closed with %0d bytes", board.closed_end[q][0]) :
                      $sformatf("was not closed (%0d bytes drained in full rows)", board.drained_bytes[q] - board.stream_start[q])));
      read_entry(l, failed_seq[7:0], entry);
      check(entry[62:60] == 3'd0 && entry[47:32] == failed_seq && int'(entry[16:0]) == (first_row + 1) * 128,
            $sformatf("%s: table entry of the copy %04h reads status %0d at address %05h, expected status 0 at %05h, the start of the next row",
                      what, failed_seq, entry[62:60], entry[16:0], (first_row + 1) * 128));
      check(board.accepted_bytes[q] == mark + lengths[k],
            $sformatf("%s: the model accepted %0d bytes after P, expected the copy's %0d", what,
                      board.accepted_bytes[q] - mark, lengths[k]));

      // Drain the copy
      target[l].restart(16'(e + 16'd2));
      flush_queue(q);
      wait_drained(1000);
      check(board.drained_bytes[q] == board.accepted_bytes[q],
            $sformatf("%s: %0d accepted bytes of queue %0d were not drained", what,
                      board.accepted_bytes[q] - board.drained_bytes[q], q));
    end
    target[l].marker_period = period;
    note($sformatf("%0d of 7 rounds placed F and its copy as planned", timed));
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after copies right behind failed frames");
    check_counters(l);
    disable_queue(q);
  endtask

  // P of 40 bytes leaves 40 open bytes in the first row of an empty queue of the source. F of the same
  // source ends exactly at a row boundary, its start block no more than FLUSH_TIME + 2 cycles after P's last
  // block, and H of 60 bytes follows F's last block in the same half of its beat, more than FLUSH_TIME + 2
  // cycles after P's last block, so H's room check comes as F is decided. A good F fills the row, H starts
  // the next row, and H's row must close only FLUSH_TIME after H. A failed F must close P's row at its
  // rollback, and the copies of F and H start the next row. H itself is then out of sequence and takes no
  // space. An F that starts after P's close point must leave P's row to close alone.
  task automatic restart_round(int l, int source, int first_row, int rows, int length, int lane, int offset,
                               int fault, inout int intended, inout int outside);
    localparam int H_LENGTH = 60;
    int q;
    int blocks;
    int f_lane;
    int h_lane;
    int arg;
    bit in_closed_row;
    longint p_end;
    longint h_end;
    longint point;
    longint start_beat;
    longint f_beat;
    longint h_beat;
    longint f_time;
    longint h_time;
    longint beat;
    longint copy_beat;
    longint mark;
    bit [15:0] e;
    bit [63:0] entry;
    string kind;
    string what;
    q = 16 * l + source;
    // Start from an empty queue and leave P's 40 bytes open, P's last block on lane 6
    wait_sent(l);
    disable_queue(q);
    enable_queue(q, first_row, rows);
    e = target[l].tracker.expected;
    target[l].restart(e);
    idle_to_lane(l, 0);
    target[l].transmit(numbered_frame(l, e, source, 40), FAULT_NONE, 0);
    wait_sent(l);
    p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];
    mark = board.accepted_bytes[q];

    // Place F and H, a block on lanes 4 to 7 counting one cycle later
    blocks = lane + 1 + (length + 11) / 8;
    start_beat = p_end + flush_time + offset;
    f_beat = start_beat + 2 * ((blocks - 1) / 8);
    f_lane = (blocks - 1) % 8;
    h_beat = start_beat + 2 * (blocks / 8);
    h_lane = blocks % 8;
    point = p_end + 1 + flush_time + 2;
    f_time = start_beat + ((lane >= 4) ? 1 : 0);
    h_time = h_beat + ((h_lane >= 4) ? 1 : 0);
    in_closed_row = f_time <= point;
    check(h_time > point, $sformatf("H cannot start after P's close point with F of %0d bytes at offset %0d",
                                    length, offset));
    if (in_closed_row && f_beat == h_beat && (f_lane >= 4) == (h_lane >= 4))
      intended++;
    if (!in_closed_row)
      outside++;
    case (fault)
      FAULT_IDLE_INSIDE: begin
        arg = (length + 11) / 8 - 2;
        kind = "an idle block in place of its last data block";
      end
      FAULT_CRC: begin
        arg = length + 1;
        kind = "a bad trailer";
      end
      default: begin
        arg = 0;
        kind = "no error";
      end
    endcase
    what = $sformatf("F of %0d bytes of source %0d with %s, its start on lane %0d %0d cycles and H's on lane %0d %0d cycles after P's last block",
                     length, source, kind, lane, start_beat - p_end, h_lane, h_beat - p_end);
    note(what);

    if (fault == FAULT_NONE) begin
      // Send F and H back to back, and wait for H's row to close at H's idle time
      idle_to_beat(l, start_beat, lane, beat);
      check(beat == start_beat, $sformatf("F cannot start on the beat at cycle %0d", start_beat));
      target[l].transmit(numbered_frame(l, 16'(e + 16'd1), source, length), FAULT_NONE, 0);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd2), source, H_LENGTH), FAULT_NONE, 0);
      wait_sent(l);
      h_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];
      mark = board.accepted_bytes[q];
      expect_drained_by(q, mark, close_deadline(h_end + flush_time + CLOSE_BOUND), h_end, what);
      wait_quiet(4'(1 << l), 2000);

      // Check the closed rows and where H starts
      if (in_closed_row) begin
        check(board.closed_end[q].size() == 1 && board.closed_end[q][0] == 40 + length + H_LENGTH,
              $sformatf("%s: queue %0d closed %0d rows ending at stream byte %0d, expected one row closed with H at byte %0d",
                        what, q, board.closed_end[q].size(),
                        (board.closed_end[q].size() > 0) ? board.closed_end[q][0] : -1, 40 + length + H_LENGTH));
        read_entry(l, 8'(e + 16'd2), entry);
        check(entry[62:60] == 3'd0 && int'(entry[16:0]) == (first_row + (40 + length) / 128) * 128,
              $sformatf("%s: table entry of H %04h reads status %0d at address %05h, expected status 0 at %05h, the row after P and F",
                        what, 16'(e + 16'd2), entry[62:60], entry[16:0], (first_row + (40 + length) / 128) * 128));
      end else begin
        check(board.closed_end[q].size() == 2 && board.closed_end[q][0] == 40 &&
              board.closed_end[q][1] == 40 + length + H_LENGTH,
              $sformatf("%s: queue %0d closed %0d rows, the first ending at stream byte %0d, expected P's row alone and then H's",
                        what, q, board.closed_end[q].size(),
                        (board.closed_end[q].size() > 0) ? board.closed_end[q][0] : -1));
        read_entry(l, 8'(e + 16'd1), entry);
        check(entry[62:60] == 3'd0 && int'(entry[16:0]) == (first_row + 1) * 128,
              $sformatf("%s: table entry of F %04h reads status %0d at address %05h, expected status 0 at %05h, the start of the next row",
                        what, 16'(e + 16'd1), entry[62:60], entry[16:0], (first_row + 1) * 128));
      end
    end else begin
      // Send F and H back to back, and their copies once F's request is out
      fork
        expect_drained_by(q, mark, close_deadline(f_beat), p_end, what);
        begin
          idle_to_beat(l, start_beat, lane, beat);
          check(beat == start_beat, $sformatf("F cannot start on the beat at cycle %0d", start_beat));
          target[l].transmit(numbered_frame(l, 16'(e + 16'd1), source, length), fault, arg);
          target[l].transmit(numbered_frame(l, 16'(e + 16'd2), source, H_LENGTH), FAULT_NONE, 0);
          wait_sent(l);
          idle_to_beat(l, f_beat + 40, 0, copy_beat);
          target[l].transmit(numbered_frame(l, 16'(e + 16'd1), source, length), FAULT_NONE, 0);
          target[l].transmit(numbered_frame(l, 16'(e + 16'd2), source, H_LENGTH), FAULT_NONE, 0);
        end
      join
      wait_quiet(4'(1 << l), 2000);

      // Check P's row closed alone and the copies from the start of the next row
      check(board.closed_end[q].size() > 0 && board.closed_end[q][0] == 40,
            $sformatf("%s: the first row of queue %0d %s, expected a row closed with P's 40 bytes", what, q,
                      (board.closed_end[q].size() > 0) ? $sformatf("closed with %0d bytes", board.closed_end[q][0]) :
                      "was not closed"));
      read_entry(l, 8'(e + 16'd1), entry);
      check(entry[62:60] == 3'd0 && int'(entry[16:0]) == (first_row + 1) * 128,
            $sformatf("%s: table entry of F's copy %04h reads status %0d at address %05h, expected status 0 at %05h, the start of the next row",
                      what, 16'(e + 16'd1), entry[62:60], entry[16:0], (first_row + 1) * 128));
      read_entry(l, 8'(e + 16'd2), entry);
      check(entry[62:60] == 3'd0 && int'(entry[16:0]) == (first_row + 1) * 128 + length,
            $sformatf("%s: table entry of H's copy %04h reads status %0d at address %05h, expected status 0 at %05h, behind F's copy",
                      what, 16'(e + 16'd2), entry[62:60], entry[16:0], (first_row + 1) * 128 + length));
      flush_queue(q);
      wait_drained(1000);
    end
    target[l].restart(16'(e + 16'd3));
  endtask

  // Rounds of source 1 with F swept around P's close point. The last good F of each length starts just
  // after that point.
  task automatic case_restart_behind_boundary_frame(int l, int first_row);
    int q;
    int period;
    int intended;
    int outside;
    int lengths [6];
    int lanes [6];
    int first_offset [6];
    int last_offset [6];
    int faults [6];
    q = 16 * l + 1;
    lengths = '{344, 216, 88, 344, 216, 88};
    lanes = '{0, 4, 0, 0, 4, 0};
    first_offset = '{-6, -4, 2, -2, 0, 2};
    last_offset = '{4, 4, 4, -2, 0, 2};
    faults = '{FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_IDLE_INSIDE, FAULT_CRC, FAULT_IDLE_INSIDE};
    watchdog_cycles += 24000;
    note("case restart_behind_boundary_frame: a start of source 1 after P's close point, while F up to a row boundary is in progress, restarts the idle time");
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    intended = 0;
    outside = 0;
    for (int k = 0; k < 6; k++)
      for (int offset = first_offset[k]; offset <= last_offset[k]; offset += 2)
        restart_round(l, 1, first_row, 32, lengths[k], lanes[k], offset, faults[k], intended, outside);
    target[l].marker_period = period;
    note($sformatf("%0d rounds had F in progress at P's close point and H's start in the half beat of F's last block, %0d started F after the close point",
                   intended, outside));
    check(intended == 13 && outside == 3, "the rounds did not place F and H around P's close point as planned");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after frames behind a frame up to a row boundary");
    check_counters(l);
    disable_queue(q);
  endtask

  // One good round of the case above on each source of the link, because capture keeps a separate idle
  // timer for each source. F of 344 bytes starts 5 cycles before P's close point, inside the range of
  // offsets at which the case above has F in progress there. Each source gets its own four rows.
  task automatic case_restart_every_source(int l, int first_row);
    int period;
    int intended;
    int outside;
    watchdog_cycles += 26000;
    note($sformatf("case restart_every_source: the start behind F restarts the idle time of each source of link %0d", l));
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    intended = 0;
    outside = 0;
    for (int source = 0; source < 16; source++) begin
      restart_round(l, source, first_row + 4 * source, 4, 344, 0, -2, FAULT_NONE, intended, outside);
      disable_queue(16 * l + source);
    end
    target[l].marker_period = period;
    check(intended == 16 && outside == 0,
          $sformatf("%0d of 16 sources had F in progress at P's close point and H in the half beat of F's last block", intended));
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after a frame behind a frame up to a row boundary on each source");
    check_counters(l);
  endtask

  // P of 40 bytes in a queue of two rows, and F of 40 bytes of the same source with its start block one
  // cycle before P's close point or on it, a block on lanes 4 to 7 counting one cycle later. F ends in P's
  // closed row. The drain is stopped, so the closed row keeps its words, and G of 128 bytes must still be
  // captured in the free second row.
  task automatic case_start_at_close_point(int l, int first_row, int source);
    int q;
    int period;
    longint p_end;
    longint start_beat;
    longint beat;
    bit [15:0] e;
    bit [63:0] entry;
    string what;
    q = 16 * l + source;
    watchdog_cycles += 2000;
    note($sformatf("case start_at_close_point: a start of source %0d at its close point leaves the next row of a two-row queue free", source));
    set_flush_time(200);
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    for (int lane = 0; lane <= 4; lane += 4) begin
      // Start from an empty queue, P's last block on lane 6
      wait_sent(l);
      disable_queue(q);
      enable_queue(q, first_row, 2);
      drain_mode = DRAIN_STOPPED;
      e = target[l].tracker.expected;
      target[l].restart(e);
      idle_to_lane(l, 0);
      target[l].transmit(numbered_frame(l, e, source, 40), FAULT_NONE, 0);
      wait_sent(l);
      p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];

      // Send F at the close point, then G once the row has closed
      start_beat = p_end + flush_time + 2;
      what = $sformatf("F of 40 bytes on lane %0d %0d cycles after P's last block", lane, start_beat - p_end);
      note(what);
      idle_to_beat(l, start_beat, lane, beat);
      check(beat == start_beat, $sformatf("F cannot start on the beat at cycle %0d", start_beat));
      target[l].transmit(numbered_frame(l, 16'(e + 16'd1), source, 40), FAULT_NONE, 0);
      wait_sent(l);
      wait_cycles(CLOSE_BOUND);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd2), source, 128), FAULT_NONE, 0);
      wait_sent(l);
      wait_quiet(4'(1 << l), 2000);

      // Check G in the second row, then drain both
      read_entry(l, 8'(e + 16'd2), entry);
      check(entry[62:60] == 3'd0 && int'(entry[16:0]) == (first_row + 1) * 128,
            $sformatf("%s: table entry of G %04h reads status %0d at address %05h, expected status 0 at %05h, the start of the free row",
                      what, 16'(e + 16'd2), entry[62:60], entry[16:0], (first_row + 1) * 128));
      drain_mode = DRAIN_READY;
      wait_drained(1000);
      check(board.closed_end[q].size() == 1 && board.closed_end[q][0] == 80,
            $sformatf("%s: queue %0d closed %0d rows, the first ending at stream byte %0d, expected P and F closed together",
                      what, q, board.closed_end[q].size(), (board.closed_end[q].size() > 0) ? board.closed_end[q][0] : -1));
      target[l].restart(16'(e + 16'd3));
    end
    target[l].marker_period = period;
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after starts at the close point");
    disable_queue(q);
  endtask

  // Sources 2 and 3 hold open rows, and a 2048-byte frame of source 2 then arrives with a beat every 16
  // cycles. FLUSH of source 2 is written during the frame, so its close waits for the frame's decision, and
  // the close of source 3 falls due during the frame. The row of source 3 must close and drain while the
  // frame runs, and a frame of source 3 right behind it starts the next row.
  task automatic case_close_behind_other(int l, int first_row);
    int q;
    bit [15:0] e;
    bit [63:0] entry;
    longint accepted_at;
    longint mark;
    q = 16 * l + 3;
    watchdog_cycles += 6000;
    note("case close_behind_other: the idle close of source 3 falls due while a flush of source 2 waits for its 2048-byte frame");
    enable_queue(q - 1, first_row, 32);
    enable_queue(q, first_row + 32, 8);
    set_flush_time(256);
    beat_min[l] = 16;
    beat_max[l] = 16;
    send_frame(l, 2, 30);
    wait_sent(l);
    wait_cycles(20);
    send_frame(l, 3, 40);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];

    // Send the long frame of source 2, then at once a frame of source 3
    wait_cycles(30);
    e = 16'(target[l].next_new + 16'd1);
    target[l].new_frames.push_back(target[l].make_frame(2, 2048, 0));
    target[l].new_frames.push_back(target[l].make_frame(3, 100, 0));
    while (target[l].in_flight.size() == 0)
      @(posedge core_clk);
    wait_cycles(32);
    flush_queue(q - 1);
    expect_drained_by(q, mark, close_deadline(accepted_at + flush_time + CLOSE_BOUND), accepted_at,
                      "a flush of source 2 waiting for its long frame");
    check(target[l].new_frames.size() > 0 || target[l].pending.size() > 0,
          "the long frame of source 2 ended before the row of source 3 was drained");
    wait_sent(l);
    beat_min[l] = 2;
    beat_max[l] = 2;
    wait_quiet(4'(1 << l), 2000);

    // The frame of source 3 starts the row after the closed one
    read_entry(l, e[7:0], entry);
    check(entry[62:60] == 3'd0 && entry[47:32] == e && int'(entry[16:0]) == (first_row + 33) * 128,
          $sformatf("table entry of %04h of source 3 reads status %0d at address %05h, expected status 0 at %05h, the start of the next row",
                    e, entry[62:60], entry[16:0], (first_row + 33) * 128));
    wait_drained(2000);
    disable_queue(q - 1);
    disable_queue(q);
  endtask

  // Source 1 holds 20 to 60 open bytes in a queue of 10 rows when FLUSH falls due, and its frame A of 60 to
  // 1,000 bytes is followed with no idle block between by a 2048-byte frame B, which cannot fit and is
  // dropped. Each round starts the write on an APB edge and A's start block a given number of cycles later,
  // a start on lanes 4 to 7 counting one cycle later than one on lanes 0 to 3. Across the rounds the close
  // falls due after A's decision, while A is in progress and before A's start. All of A must reach the
  // drain port, and the row that the write closes must end with A or with the open bytes.
  task automatic case_flush_before_overflow(int l, int first_row);
    int q;
    int period;
    int opens [5];
    int lengths [5];
    int first_offset [5];
    int last_offset [5];
    int step [5];
    int closed_with_frame;
    int closed_before_frame;
    int ahead;
    int blocks;
    int rounds;
    longint open_end;
    longint frame_end;
    bit [15:0] e;
    bit [31:0] unused;
    bit error;
    q = 16 * l + 1;
    opens = '{37, 20, 60, 44, 29};
    lengths = '{103, 60, 1000, 250, 500};
    first_offset = '{5, 7, 3, 4, 5};
    last_offset = '{11, 10, 12, 12, 9};
    step = '{1, 1, 3, 4, 4};
    watchdog_cycles += 12000;
    note("case flush_before_overflow: FLUSH falls due during a frame of source 1 whose successor cannot fit");
    enable_queue(q, first_row, 10);
    set_flush_time(0);
    board.exact_room = 1;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    rounds = 0;
    closed_with_frame = 0;
    closed_before_frame = 0;
    for (int k = 0; k < 5; k++)
      for (int start = first_offset[k]; start <= last_offset[k]; start += step[k]) begin
        // Leave the open bytes
        wait_sent(l);
        e = target[l].tracker.expected;
        target[l].restart(e);
        target[l].transmit(numbered_frame(l, e, 1, opens[k]), FAULT_NONE, 0);
        wait_quiet(4'(1 << l), 2000);
        board.flush_request[q] = -1;
        board.closed_end[q].delete();
        open_end = board.accepted_bytes[q] - board.stream_start[q];
        frame_end = open_end + lengths[k];

        // Start the write on an APB edge, with A and B queued behind the idle blocks that place A's start
        note($sformatf("A of %0d bytes behind %0d open bytes starts %0d cycles after the write", lengths[k], opens[k], start));
        @(posedge apb_pclk);
        #1.0;
        ahead = start - 1 - beat_wait[l];
        blocks = 8 * (ahead / 2) + 4 * (ahead % 2) - target[l].pending.size();
        check(ahead >= 0 && blocks >= 0 && target[l].blocks_generated % 8 == 0,
              $sformatf("A cannot start %0d cycles after the write", start));
        queue_idles(l, blocks);
        target[l].transmit(numbered_frame(l, 16'(e + 16'd1), 1, lengths[k]), FAULT_NONE, 0);
        target[l].transmit(numbered_frame(l, 16'(e + 16'd2), 1, 2048), FAULT_NONE, 0);
        target[l].restart(16'(e + 16'd3));
        board.flush_request[q] = cycle;
        apb_access(1, REG_FLUSH, 32'h8000_0000 | q, 4'hF, unused, error, 1);
        check(!error, "the write to FLUSH ended with PSLVERR");

        // Close the row that A leaves open, if any, and drain every byte of A
        wait_quiet(4'(1 << l), 2000);
        flush_queue(q);
        wait_drained(1000);
        wait_cycles(8);
        if (board.closed_end[q].size() > 0 && board.closed_end[q][0] == open_end)
          closed_before_frame++;
        else if (board.closed_end[q].size() > 0 && board.closed_end[q][0] == frame_end)
          closed_with_frame++;
        else
          fail($sformatf("the write closed no row that ends with the open bytes or with A (stream bytes %0d and %0d)",
                         open_end, frame_end));
        rounds++;
      end
    target[l].marker_period = period;
    note($sformatf("%0d rounds: the write closed the row with A in %0d, and before A in %0d", rounds, closed_with_frame,
                   closed_before_frame));
    check(closed_with_frame > 0 && closed_before_frame > 0, "the rounds did not move the close across A's start");

    // Check A accepted and B dropped in every round
    expect_reg(link_reg(l, FRAMES_ACCEPTED), target[l].tracker.accepted, 32'hFFFF_FFFF,
               "FRAMES_ACCEPTED after flushes during frames whose successor cannot fit");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after flushes during frames whose successor cannot fit");
    expect_status(l, 16'(e + 16'd1), 0, "A in the last round");
    expect_status(l, 16'(e + 16'd2), 5, "B in the last round");
    board.exact_room = 0;
    disable_queue(q);
    write_reg(REG_IRQ_STATUS, 32'h100 << l);
  endtask

  // Numbered frame with no zero payload byte, so that bytes OR-ed into a word show
  function automatic suva_frame nonzero_frame(int l, bit [15:0] seq, int source, int length);
    suva_frame f;
    f = numbered_frame(l, seq, source, length);
    for (int i = 0; i < length; i++)
      if (f.payload[i] == 0)
        f.payload[i] = 8'hA5;
    f.seal();
    return f;
  endfunction

  // P of 40 bytes leaves 40 open bytes at the start of a row of source 1, and F of the same source,
  // 88 + 128 x multiple bytes, ends exactly at a row boundary. F's start block is on the port offset
  // cycles from P's close point, or, with FLUSH_TIME 0, from the APB edge on which a write to FLUSH starts,
  // so P's close falls due while F is in progress. F then ends in the closed row, which is full, and nothing
  // is closed at F's end. G follows F's last block behind gap idle blocks and starts the next row, which
  // closes at G's idle time or by a second FLUSH. Every drained row must hold the bytes as sent.
  task automatic boundary_round(int l, int multiple, int offset, int lane, int gap, int g_length, bit flushed,
                                inout int timed);
    int q;
    int f_length;
    int first;
    longint p_end;
    longint g_end;
    longint point;
    longint start_beat;
    longint write_start;
    longint f_index;
    longint f_last;
    longint g_index;
    longint start_seen;
    longint last_seen;
    longint g_seen;
    longint mark;
    bit [15:0] e;
    bit [31:0] unused;
    bit error;
    bit placed;
    string expected_rows;
    string drained_rows;
    string what;
    suva_frame f;
    suva_frame g;
    q = 16 * l + 1;

    // Leave P's 40 bytes open at the start of a row, P's last block on lane 6
    wait_sent(l);
    if (flushed && flush_time != 0)
      set_flush_time(0);
    first = board.row_bytes[q].size();
    e = target[l].tracker.expected;
    target[l].restart(e);
    idle_to_lane(l, 0);
    target[l].transmit(nonzero_frame(l, e, 1, 40), FAULT_NONE, 0);
    wait_sent(l);
    p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];
    f_length = 88 + 128 * multiple;
    f = nonzero_frame(l, 16'(e + 16'd1), 1, f_length);
    g = nonzero_frame(l, 16'(e + 16'd2), 1, g_length);

    // Place F's start on the port
    point = p_end + flush_time + 2;
    write_start = -1;
    if (flushed) begin
      wait_cycles(40);
      @(posedge apb_pclk);
      #1.0;
      write_start = cycle;
      idle_to_beat(l, write_start + offset, lane, start_beat);
      what = $sformatf("P of 40 bytes, F of %0d bytes on lane %0d %0d cycles after a write to FLUSH starts, G of %0d bytes %0d idle blocks behind F",
                       f_length, lane, start_beat - write_start, g_length, gap);
    end else begin
      idle_to_beat(l, point + offset, lane, start_beat);
      check(start_beat == point + offset, $sformatf("F cannot start on the beat at cycle %0d", point + offset));
      what = $sformatf("P of 40 bytes, F of %0d bytes on lane %0d %0d cycles before P's close point, G of %0d bytes %0d idle blocks behind F",
                       f_length, lane, -offset, g_length, gap);
    end
    note(what);
    board.label[q] = what;

    // Send F, the idle blocks and G in one go, and see each go out
    f_index = target[l].blocks_generated + target[l].pending.size();
    f_last = f_index + f.blocks - 1;
    g_index = f_last + 1 + gap;
    target[l].transmit(f, FAULT_NONE, 0);
    queue_idles(l, gap);
    target[l].transmit(g, FAULT_NONE, 0);
    fork
      if (flushed) begin
        board.flush_request[q] = cycle;
        apb_access(1, REG_FLUSH, 32'h8000_0000 | q, 4'hF, unused, error, 1);
        check(!error, "the write to FLUSH ended with PSLVERR");
      end
      begin
        wait_block_sent(l, f_index, start_seen);
        wait_block_sent(l, f_last, last_seen);
        wait_block_sent(l, g_index, g_seen);
      end
    join
    wait_sent(l);
    g_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];
    mark = board.accepted_bytes[q];
    if (flushed)
      note($sformatf("F's start on lane %0d and its last block on lane %0d at cycles %0d and %0d after the write started, G's start on lane %0d at %0d",
                     f_index % 8, f_last % 8, start_seen - write_start, last_seen - write_start, g_index % 8,
                     g_seen - write_start));
    else
      note($sformatf("F's start on lane %0d and its last block on lane %0d at cycles %0d and %0d after P's last block, P's close point at %0d, G's start on lane %0d at %0d",
                     f_index % 8, f_last % 8, start_seen - p_end, last_seen - p_end, point - p_end, g_index % 8,
                     g_seen - p_end));

    // Check that F was in progress at P's close point, a block on lanes 4 to 7 (P's last among them) counting one
    // cycle later
    if (flushed)
      placed = start_seen == start_beat && f_index % 8 == lane;
    else
      placed = start_seen == start_beat && f_index % 8 == lane && last_seen > point + 1 &&
               start_seen + ((lane >= 4) ? 1 : 0) <= point + 1;
    if (placed)
      timed++;
    else
      fail($sformatf("%s: F's start went out on lane %0d at cycle %0d and its last block at %0d, expected lane %0d at %0d and its last block after %0d",
                     what, f_index % 8, start_seen, last_seen, lane, start_beat, point + 1));

    // Close G's row at its idle time, or by FLUSH
    if (flushed) begin
      wait_quiet(4'(1 << l), 2000);
      flush_queue(q);
      wait_drained(1000);
    end else
      expect_drained_by(q, mark, close_deadline(g_end + flush_time + CLOSE_BOUND), g_end, what);
    wait_quiet(4'(1 << l), 2000);

    // Check the counts of the rows drained in the round, P and F in full rows and then G alone
    expected_rows = "";
    for (int r = 0; r <= multiple; r++)
      expected_rows = {expected_rows, "128 "};
    expected_rows = $sformatf("%s%0d", expected_rows, g_length);
    drained_rows = "";
    for (int r = first; r < board.row_bytes[q].size(); r++) begin
      if (r > first)
        drained_rows = {drained_rows, " "};
      drained_rows = $sformatf("%s%0d", drained_rows, board.row_bytes[q][r]);
    end
    check(drained_rows == expected_rows,
          $sformatf("%s: queue %0d drained rows of %s bytes, expected %s", what, q, drained_rows, expected_rows));
    board.label[q] = "";
    target[l].restart(16'(e + 16'd3));
  endtask

  // Rounds of the above over F's length, F's start, G's length and the idle blocks ahead of G. The first is
  // F of 856 bytes starting 4 cycles before P's close point and G of 73 bytes behind one idle block, and the
  // fifth puts G's start in the beat after F's last block. The last round's F is 2008 bytes long, 62 cycles on
  // the port, so that the write to FLUSH reaches the core clock domain while F is in progress.
  task automatic case_frame_behind_close_on_boundary(int l, int first_row);
    localparam int ROUNDS = 6;
    int period;
    int timed;
    int multiples [ROUNDS];
    int offsets [ROUNDS];
    int lanes [ROUNDS];
    int gaps [ROUNDS];
    int g_lengths [ROUNDS];
    bit flushed [ROUNDS];
    multiples = '{6, 4, 9, 14, 11, 15};
    offsets = '{-4, -2, -8, -6, -10, 2};
    lanes = '{1, 5, 2, 6, 1, 1};
    gaps = '{1, 1, 0, 0, 6, 1};
    g_lengths = '{73, 17, 101, 120, 50, 73};
    flushed = '{0, 0, 0, 0, 0, 1};
    watchdog_cycles += 8000;
    note("case frame_behind_close_on_boundary: G behind F of source 1, which P's close left ending on a row boundary, starts the next row with its own bytes");
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    timed = 0;
    enable_queue(16 * l + 1, first_row, 32);
    set_flush_time(200);
    for (int k = 0; k < ROUNDS; k++)
      boundary_round(l, multiples[k], offsets[k], lanes[k], gaps[k], g_lengths[k], flushed[k], timed);
    target[l].marker_period = period;
    note($sformatf("%0d of %0d rounds placed F as planned", timed, ROUNDS));
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after frames behind a close on a row boundary");
    check_counters(l);
    disable_queue(16 * l + 1);
  endtask

  // Runs of start blocks in pairs, the first cut at once by the second and the second cut after two data
  // blocks by the next pair, so that every phase decides two frames. The frames of one run are all out of
  // sequence or all duplicates, and E follows the run.
  task automatic case_paired_cuts(int l, int first_row, int pairs);
    int q;
    int period;
    int takes;
    bit [15:0] e;
    bit [15:0] seq;
    bit [15:0] offsets [5];
    bit [31:0] start_count [5];
    bit [31:0] end_count [5];
    int expected [5];
    string names [5];
    q = 16 * l + 1;
    offsets = '{SEQUENCE_ERRORS, DUPLICATES, FRAMING_ERRORS, FRAMES_ACCEPTED, RETRY_REQUESTS};
    names = '{"SEQUENCE_ERRORS", "DUPLICATES", "FRAMING_ERRORS", "FRAMES_ACCEPTED", "RETRY_REQUESTS"};
    watchdog_cycles += 10000;
    set_flush_time(0);
    disable_queue(q);
    enable_queue(q, first_row, 32);
    period = target[l].marker_period;
    for (int band = 0; band < 2; band++) begin
      string kind;
      kind = "out of sequence";
      if (band == 1)
        kind = "behind E";
      note($sformatf("case paired_cuts: %0d pairs of frames %s, every phase deciding two of them", pairs, kind));
      wait_sent(l);
      e = target[l].tracker.expected;
      target[l].restart(e);
      takes = target[l].takes;
      for (int k = 0; k < 5; k++)
        read_link(l, offsets[k], start_count[k]);

      // Send the pairs from lane 0 with no marker beat among them, then E
      target[l].marker_period = 1 << 24;
      idle_to_lane(l, 0);
      for (int p = 0; p < pairs; p++) begin
        seq = (band == 0) ? 16'(e + 16'(2 * p + 1)) : 16'(e - 16'(2 * p + 1));
        queue_cut_frame(l, seq, 1 + p % 4, 100, 0);
        seq = (band == 0) ? 16'(e + 16'(2 * p + 2)) : 16'(e - 16'(2 * p + 2));
        queue_cut_frame(l, seq, 5 + p % 4, 100, 2);
      end
      target[l].transmit(numbered_frame(l, e, 1, 100), FAULT_NONE, 0);
      wait_sent(l);
      target[l].marker_period = period;
      wait_quiet(4'(1 << l), 2000);

      // Count every frame once in its band and as a framing error
      expected = '{(band == 0) ? 2 * pairs : 0, (band == 0) ? 0 : 2 * pairs, 2 * pairs, 1, target[l].takes - takes};
      check(target[l].takes - takes == ((band == 0) ? 1 : 0),
            $sformatf("%0d retry requests for a run of frames %s", target[l].takes - takes, kind));
      for (int k = 0; k < 5; k++) begin
        read_link(l, offsets[k], end_count[k]);
        check(end_count[k] - start_count[k] == expected[k],
              $sformatf("%s rose by %0d over %0d pairs of frames %s, expected %0d", names[k], end_count[k] - start_count[k], pairs,
                        kind, expected[k]));
      end

      // Read the record of every frame
      for (int k = 1; k <= 2 * pairs; k++) begin
        seq = (band == 0) ? 16'(e + 16'(k)) : 16'(e - 16'(k));
        expect_status(l, seq, (band == 0) ? 3 : 4, $sformatf("record of frame %0d of the run", k));
      end
      expect_entry(l, e, 0, "E behind a run of paired cuts");
      target[l].restart(16'(e + 16'd1));
    end
    flush_queue(q);
    wait_drained(2000);
  endtask

  // Start blocks of E - 3, E - 2 and E - 1 on three lanes of one phase, the first two cut at once by the next,
  // then the data blocks of E - 1. Each is a duplicate, and the two cut frames are framing errors.
  task automatic case_cuts_in_phase(int l);
    int takes;
    bit [15:0] e;
    bit [15:0] offsets [3];
    bit [31:0] start_count [3];
    bit [31:0] end_count [3];
    int expected [3];
    string names [3];
    int lanes [2];
    offsets = '{DUPLICATES, FRAMING_ERRORS, SEQUENCE_ERRORS};
    names = '{"DUPLICATES", "FRAMING_ERRORS", "SEQUENCE_ERRORS"};
    expected = '{3, 2, 0};
    lanes = '{0, 4};
    for (int i = 0; i < 2; i++) begin
      note($sformatf("case cuts_in_phase: duplicates E - 3 and E - 2 cut at once on lanes %0d and %0d, then E - 1", lanes[i],
                     lanes[i] + 1));
      wait_sent(l);
      e = target[l].tracker.expected;
      target[l].restart(e);
      takes = target[l].takes;
      for (int k = 0; k < 3; k++)
        read_link(l, offsets[k], start_count[k]);
      idle_to_lane(l, lanes[i]);
      queue_cut_frame(l, 16'(e - 16'd3), 1, 100, 0);
      queue_cut_frame(l, 16'(e - 16'd2), 2, 100, 0);
      target[l].transmit(numbered_frame(l, 16'(e - 16'd1), 1, 100), FAULT_NONE, 0);
      queue_idles(l, 8);
      wait_sent(l);
      wait_quiet(4'(1 << l), 2000);
      check(target[l].takes == takes, $sformatf("%0d retry requests for three duplicates", target[l].takes - takes));
      for (int k = 0; k < 3; k++) begin
        read_link(l, offsets[k], end_count[k]);
        check(end_count[k] - start_count[k] == expected[k],
              $sformatf("%s rose by %0d after three duplicates starting on lane %0d, expected %0d", names[k],
                        end_count[k] - start_count[k], lanes[i], expected[k]));
      end
      for (int k = 1; k <= 3; k++)
        expect_status(l, 16'(e - 16'(k)), 4, $sformatf("record of duplicate E - %0d", k));
      expect_synchronized(l, e, "LINK_STATUS after three duplicates in one phase");
    end
  endtask

  // Frame E of source 1 fails and is sent again right behind itself into a queue with room for one copy and
  // not two: 256-byte copies into an empty queue of two rows, cut after five data blocks and followed by 0 to
  // 4 idle blocks, or failed on the trailer or in the last data block, then 2048-byte copies into a queue of
  // 21 rows that holds 117 bytes. A 128-byte frame E + 1 of source 2 follows each copy.
  task automatic case_copy_full_queue(int l);
    int q;
    int faults [10];
    int args [10];
    int idles [10];
    string kinds [10];
    bit [15:0] e;
    suva_frame copy;
    suva_frame next;
    q = 16 * l + 1;
    faults = '{FAULT_CUT_BY_START, FAULT_CUT_BY_START, FAULT_CUT_BY_START, FAULT_CUT_BY_START, FAULT_CUT_BY_START,
               FAULT_CRC, FAULT_IDLE_INSIDE, FAULT_SYNC_INSIDE, FAULT_CUT_BY_START, FAULT_CRC};
    args = '{4, 4, 4, 4, 4, 5, 31, 32, 4, 5};
    idles = '{0, 1, 2, 3, 4, 0, 0, 0, 0, 0};
    for (int k = 0; k < 10; k++)
      kinds[k] = (faults[k] == FAULT_CUT_BY_START) ? "cut after five data blocks" :
                 (faults[k] == FAULT_CRC) ? "with a bad trailer" :
                 (faults[k] == FAULT_IDLE_INSIDE) ? "with an idle block in its last data block" :
                 "with an invalid header in its last data block";
    watchdog_cycles += 12000;
    note("case copy_full_queue: E right behind its failed copy in a queue with room for one copy and not two");
    set_flush_time(0);
    board.exact_room = 1;
    disable_queue(q + 1);
    enable_queue(q + 1, 16, 2);
    for (int k = 0; k < 10; k++) begin
      // Start from an empty queue, and give the last two tries 21 rows holding 117 bytes
      if (k == 0) begin
        disable_queue(q);
        enable_queue(q, 8, 2);
      end else if (k >= 8) begin
        disable_queue(q);
        enable_queue(q, 128, 21);
        send_frame(l, 1, 117);
      end
      wait_sent(l);
      e = target[l].tracker.expected;
      target[l].restart(e);
      copy = numbered_frame(l, e, 1, (k < 8) ? 256 : 2048);
      next = numbered_frame(l, 16'(e + 16'd1), 2, 128);
      target[l].transmit(copy, faults[k], args[k]);
      queue_idles(l, idles[k]);
      target[l].transmit(copy, FAULT_NONE, 0);
      target[l].transmit(next, FAULT_NONE, 0);
      wait_quiet(4'(1 << l), 2000);
      expect_entry(l, e, 0, $sformatf("%0d-byte copy of %04h behind one %s, %0d idle blocks between, in a queue of %0d rows",
                                      copy.length, e, kinds[k], idles[k], (k < 8) ? 2 : 21));
      expect_entry(l, 16'(e + 16'd1), 0, "frame of source 2 behind the copy");
      target[l].restart(16'(e + 16'd2));
      if (k >= 8)
        flush_queue(q);
      wait_drained(1000);
    end
    expect_reg(link_reg(l, FRAMES_ACCEPTED), target[l].tracker.accepted, 32'hFFFF_FFFF,
               "FRAMES_ACCEPTED after copies behind failed frames in a full queue");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after copies behind failed frames in a full queue");
    board.exact_room = 0;
    check_counters(l);
  endtask

  // A queue of two rows holds A of 100 bytes of source 1 while the drain is stopped, so 156 bytes are free.
  // F of 60 bytes takes space and fails on its trailer, and G of 200 bytes with F's sequence number starts
  // right behind F's last block, in the same half of the beat or in the next half, so that capture checks
  // G's room as F's space returns. G cannot fit and must be dropped as an overflow, and K of 156 bytes then
  // fills the queue exactly.
  task automatic case_copy_without_room(int l, int first_row);
    int q;
    bit [15:0] e;
    string what;
    q = 16 * l + 1;
    watchdog_cycles += 3000;
    note("case copy_without_room: a frame too long for the room that a failed frame of its source returns is dropped");
    set_flush_time(0);
    board.exact_room = 1;
    for (int gap = 0; gap < 2; gap++) begin
      // Leave 156 bytes free
      wait_sent(l);
      disable_queue(q);
      enable_queue(q, first_row, 2);
      drain_mode = DRAIN_STOPPED;
      e = target[l].tracker.expected;
      target[l].restart(e);
      target[l].transmit(numbered_frame(l, e, 1, 100), FAULT_NONE, 0);

      // Send F with its last block on lane 2, then G on lane 3 or 4
      what = $sformatf("G of 200 bytes %0d blocks behind a failed frame of 60 bytes", gap);
      note(what);
      idle_to_lane(l, 2);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd1), 1, 60), FAULT_CRC, 61);
      queue_idles(l, gap);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd1), 1, 200), FAULT_NONE, 0);
      wait_sent(l);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd2), 1, 156), FAULT_NONE, 0);
      wait_quiet(4'(1 << l), 2000);
      expect_entry(l, 16'(e + 16'd1), 5, what);
      expect_entry(l, 16'(e + 16'd2), 0, $sformatf("K of 156 bytes behind %s", what));
      target[l].restart(16'(e + 16'd3));
      drain_mode = DRAIN_READY;
      wait_drained(1000);
    end
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after frames too long for the room of a failed frame");
    write_reg(REG_IRQ_STATUS, 32'h100 << l);
    board.exact_room = 0;
    disable_queue(q);
  endtask

  // Source 1 has an empty queue of two rows, and P of 40 bytes leaves 40 open bytes in the first row. E of
  // 89 to 128 bytes of source 1 fails on its trailer, and its start block is on the port 0 to 8 cycles
  // before P's idle time runs out, a start on lanes 0 to 3 counting one cycle earlier than one on lanes 4 to
  // 7 of the same beat. E is sent again 0 to 4 idle blocks behind itself, and the copy must be captured. In
  // the first ten rounds capture checks the copy's room after P's idle time has run out, so the close falls
  // due while E is in progress and E's rollback moves it to E's start. The first row then closes with P
  // alone and the copy starts the second row. In the last two rounds the copy takes the space behind P and
  // ends in the row that closes.
  task automatic case_copy_behind_moved_close(int l, int first_row);
    int q;
    int period;
    int length;
    int lane;
    int blocks;
    int index;
    int drops;
    int moved;
    int early;
    int gap;
    int earlies [12];
    int gaps [12];
    longint p_end;
    longint start_beat;
    longint copy_check;
    longint next_beat;
    longint round_start;
    longint expected_end;
    bit next_row;
    bit [15:0] e;
    bit [31:0] high;
    string place;
    suva_frame copy;
    q = 16 * l + 1;
    watchdog_cycles += 10000;
    note("case copy_behind_moved_close: E right behind its failed copy when the rollback of that copy moves the idle close of source 1");
    disable_queue(q);
    enable_queue(q, first_row, 2);
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    drops = target[l].tracker.overflows;
    earlies = '{0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 5, 8};
    gaps = '{0, 1, 2, 3, 4, 0, 4, 1, 3, 2, 0, 4};
    moved = 0;
    for (int k = 0; k < 12; k++) begin
      // Leave 40 open bytes, with P's last block on lane 6
      wait_sent(l);
      wait_drained(1000);
      board.flush_request[q] = -1;
      board.closed_end[q].delete();
      round_start = board.accepted_bytes[q] - board.stream_start[q];
      e = target[l].tracker.expected;
      target[l].restart(e);
      idle_to_lane(l, 0);
      target[l].transmit(numbered_frame(l, e, 1, 40), FAULT_NONE, 0);
      wait_sent(l);
      p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];

      // Place E's start block on its beat and lane, then the idle blocks and the copy
      early = earlies[k];
      gap = gaps[k];
      length = 89 + (13 * k) % 40;
      start_beat = p_end + flush_time + 2 - 2 * (early / 2);
      lane = (early % 2 == 0) ? 4 : 0;
      while (cycle < start_beat - 40)
        @(negedge core_clk);
      next_beat = cycle + 1 + beat_wait[l];
      blocks = 8 * int'((start_beat - next_beat) / 2) + lane - target[l].pending.size();
      check((start_beat - next_beat) % 2 == 0 && blocks >= 0 && target[l].blocks_generated % 8 == 0,
            $sformatf("E cannot start on the beat at cycle %0d", start_beat));
      queue_idles(l, blocks);
      copy = numbered_frame(l, 16'(e + 16'd1), 1, length);
      target[l].transmit(copy, FAULT_CRC, 5);
      queue_idles(l, gap);
      target[l].transmit(copy, FAULT_NONE, 0);

      // Work out whether capture checks the copy's room after the last cycle whose start still ends in the
      // row that P's idle time closes. A copy checked earlier may take the close along with it before the
      // flush below, so that row's close is allowed from now on.
      index = lane + copy.blocks + gap;
      copy_check = start_beat + 2 * (index / 8) + 14 + ((index % 8 >= 4) ? 1 : 0);
      next_row = copy_check > p_end + 15 + flush_time + 2;
      place = "the copy in the next row";
      if (!next_row) begin
        board.flush_request[q] = cycle;
        place = "the copy checked before the close";
      end
      moved += next_row;
      note($sformatf("E of %0d bytes starts on lane %0d of the beat %0d cycles before P's idle time runs out, its copy %0d idle blocks behind it, %s",
                     length, lane, 2 * (early / 2), gap, place));
      wait_quiet(4'(1 << l), 2000);
      target[l].restart(16'(e + 16'd2));

      // Check that the copy was captured, close its row and see where it went
      flush_queue(q);
      write_reg(link_reg(l, TABLE_INDEX), 8'(e + 16'd1));
      read_reg(link_reg(l, TABLE_HIGH), high);
      check(high[31] && high[15:0] == 16'(e + 16'd1) && high[30:28] == 3'd0,
            $sformatf("the copy of %04h, %0d bytes %0d idle blocks behind E, has status %0d in the table (TABLE_HIGH %08h), not 0, captured",
                      16'(e + 16'd1), length, gap, high[30:28], high));
      wait_drained(1000);
      wait_cycles(8);
      expected_end = round_start + (next_row ? 40 : 40 + length);
      check(board.closed_end[q].size() > 0 && board.closed_end[q][0] == expected_end,
            $sformatf("the first row closed behind P ends at stream byte %0d, expected %0d with %s",
                      (board.closed_end[q].size() > 0) ? board.closed_end[q][0] : -1, expected_end, place));
    end
    target[l].marker_period = period;
    note($sformatf("%0d rounds with the close moved to E's start", moved));
    check(moved == 10, $sformatf("%0d rounds, not 10, checked the copy's room after P's idle time had run out", moved));
    check(target[l].tracker.overflows == drops, "the model expects overflow drops of copies behind a moved close");
    expect_reg(link_reg(l, OVERFLOW_DROPS), target[l].tracker.overflows, 32'hFFFF_FFFF,
               "OVERFLOW_DROPS after copies behind a moved close");
    check_counters(l);
  endtask

  // A filler of 128 bytes fills the first row of a two-row queue of source 1, and P of 40 bytes opens the
  // second. E's start block is on the port exactly FLUSH_TIME + 2 cycles after P's last block, so E ends
  // in the row that P's idle time closes, and E runs past the ring's end into the first row. G follows
  // after the close and must start at the row after E's end, which is the queue's second row again.
  task automatic case_close_at_wrapping_frame(int l, int first_row);
    int q;
    int period;
    int length;
    int blocks;
    int lengths [4];
    longint p_end;
    longint start_beat;
    longint next_beat;
    longint round_start;
    bit [15:0] e;
    bit [63:0] entry;
    q = 16 * l + 1;
    watchdog_cycles += 6000;
    note($sformatf("case close_at_wrapping_frame: on link %0d, a frame that ends in a closing row past the ring's end, and the next frame", l));
    set_flush_time(300);
    drain_mode = DRAIN_READY;
    period = target[l].marker_period;
    target[l].marker_period = 1 << 24;
    lengths = '{100, 131, 170, 215};
    foreach (lengths[k]) begin
      // Start each round at the queue's first row, and fill that row
      wait_sent(l);
      wait_drained(1000);
      disable_queue(q);
      enable_queue(q, first_row, 2);
      board.flush_request[q] = -1;
      board.closed_end[q].delete();
      round_start = board.accepted_bytes[q] - board.stream_start[q];
      e = target[l].tracker.expected;
      target[l].restart(e);
      idle_to_lane(l, 0);
      target[l].transmit(numbered_frame(l, e, 1, 128), FAULT_NONE, 0);
      wait_sent(l);
      wait_drained(1000);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd1), 1, 40), FAULT_NONE, 0);
      wait_sent(l);
      p_end = board.frame_cycle[q][board.frame_cycle[q].size() - 1];

      // Put E's start block on lane 4 of the beat at P's close point, and G well behind E
      // The row then closes right after E, which the scoreboard takes as closed by a flush.
      length = lengths[k];
      start_beat = p_end + flush_time + 2;
      while (cycle < start_beat - 40)
        @(negedge core_clk);
      next_beat = cycle + 1 + beat_wait[l];
      blocks = 8 * int'((start_beat - next_beat) / 2) + 4 - target[l].pending.size();
      check((start_beat - next_beat) % 2 == 0 && blocks >= 0 && target[l].blocks_generated % 8 == 0,
            $sformatf("E cannot start on the beat at cycle %0d", start_beat));
      queue_idles(l, blocks);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd2), 1, length), FAULT_NONE, 0);
      board.flush_request[q] = cycle;
      queue_idles(l, 400);
      target[l].transmit(numbered_frame(l, 16'(e + 16'd3), 1, 30), FAULT_NONE, 0);
      wait_quiet(4'(1 << l), 2000);
      target[l].restart(16'(e + 16'd4));

      // E closes the row in which it ends, and G starts the queue's second row
      read_entry(l, 8'(e + 16'd3), entry);
      note($sformatf("E of %0d bytes from the close point, G at row %0d", length, int'(entry[16:7])));
      check(entry[62:60] == 3'd0 && int'(entry[16:0]) == (first_row + 1) * 128,
            $sformatf("G behind E of %0d bytes reads status %0d at address %05h in the table, expected status 0 at %05h",
                      length, entry[62:60], entry[16:0], (first_row + 1) * 128));
      flush_queue(q);
      wait_drained(1000);
      wait_cycles(8);
      check(board.closed_end[q].size() > 0 && board.closed_end[q][0] == round_start + 168 + length,
            $sformatf("the first row closed behind P ends at stream byte %0d, expected %0d after E",
                      (board.closed_end[q].size() > 0) ? board.closed_end[q][0] : -1, round_start + 168 + length));
    end
    target[l].marker_period = period;
    check_counters(l);
  endtask

  // Table status that the case expects, in the model and then in the design
  task automatic expect_entry(int l, bit [15:0] seq, int status, string what);
    bit [63:0] entry;
    entry = target[l].table_model[seq[7:0]];
    if (!target[l].table_known[seq[7:0]] || entry[47:32] != seq || entry[62:60] != 3'(status))
      fail($sformatf("%s: the model records %016h for %04h, not status %0d", what, entry, seq, status));
    check_table(l, int'(seq[7:0]), what);
  endtask

  task automatic expect_gaps(int l, string what);
    expect_reg(link_reg(l, SEQUENCE_GAPS), target[l].tracker.gaps, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_synchronized(int l, bit [15:0] expected, string what);
    check(target[l].tracker.synced && target[l].tracker.expected == expected,
          $sformatf("%s: the model expects %04h, not %04h", what, target[l].tracker.expected, expected));
    expect_reg(link_reg(l, LINK_STATUS), {expected, 16'h0200}, 32'hFFFF_0200, what);
  endtask

  // Frames of the target's own stream, held for replay
  task automatic queue_frames(int l, int count, int length);
    for (int k = 0; k < count; k++)
      target[l].new_frames.push_back(target[l].make_frame(k % 4, length + k % 8, 0));
  endtask

  task automatic wait_takes(int l, int count, int limit);
    longint start;
    start = cycle;
    while (target[l].takes < count && cycle - start < limit)
      @(posedge core_clk);
  endtask

  // A replay caused by the first request arrives after a resynchronize. The timeout of 16 is shorter than
  // the round trip, so the request may repeat more than once before the first answer arrives.
  task automatic case_resync_replay(int l);
    bit [15:0] e;
    int duplicates;
    int accepted;
    int gaps;
    note("case resync_replay: a replay after a resynchronize is dropped as duplicates (finding 1)");
    e = target[l].tracker.expected;
    target[l].restart(e);
    set_retry(16, 8);
    target[l].ignore_requests = 1000;
    accepted = target[l].tracker.accepted;
    gaps = target[l].tracker.gaps;
    queue_frames(l, 4, 40);
    target[l].fault_on_seq[int'(16'(e + 16'd2))] = FAULT_CRC;
    target[l].fault_arg = 9;
    wait_sent(l);

    // answer the first request after it was repeated once
    while (!(target[l].last_take_seq == 16'(e + 16'd2) && target[l].takes_for_seq >= 2) && cycle < watchdog_cycles)
      @(posedge core_clk);
    target[l].resend_from(16'(e + 16'd2));
    queue_frames(l, 1, 50);
    wait_sent(l);
    wait_cycles(100);
    check(target[l].tracker.expected == 16'(e + 16'd5), "the first answer did not bring E to 15");

    // resynchronize, then answer the second request
    write_reg(link_reg(l, LINK_CONTROL), 1);
    target[l].tracker.lose_sync(0);
    duplicates = target[l].tracker.duplicates;
    target[l].resend_from(16'(e + 16'd2));
    queue_frames(l, 1, 60);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    target[l].ignore_requests = 0;
    check(target[l].tracker.duplicates == duplicates + 3,
          $sformatf("the model counts %0d duplicates after the resynchronize, not 3", target[l].tracker.duplicates - duplicates));
    check(target[l].tracker.accepted == accepted + 6 && target[l].tracker.gaps == gaps,
          "the model did not accept 10 to 15 once each without a gap");
    expect_reg(link_reg(l, DUPLICATES), target[l].tracker.duplicates, 32'hFFFF_FFFF, "DUPLICATES after the replays");
    expect_gaps(l, "SEQUENCE_GAPS after a replay across a resynchronize");
    expect_synchronized(l, 16'(e + 16'd6), "LINK_STATUS after the replays");
    set_retry(300, 3);
  endtask

  // The resynchronize write is started after the frame's start block and ends before its last block is sent.
  // Beats come every 16 cycles so that the write's landing falls inside the frame; the CRC stages alone are
  // too short a window to aim a write at from the APB side.
  task automatic case_resync_in_flight(int l);
    bit [15:0] e;
    int takes;
    note("case resync_in_flight: a resynchronize while a frame is in flight (finding 8)");
    e = target[l].tracker.expected;
    set_retry(4000, 3);
    target[l].ignore_requests = 1000;
    takes = target[l].takes;
    target[l].send_numbered(e, 2, 40, FAULT_CRC);
    wait_sent(l);
    wait_takes(l, takes + 1, 200);
    check(target[l].takes == takes + 1 && target[l].last_take_seq == e, "no request for E before the resynchronize");
    beat_min[l] = 16;
    beat_max[l] = 16;
    target[l].send_numbered(16'(e + 16'd3), 3, 2048);
    while (target[l].start_epoch.size() == 0 && cycle < watchdog_cycles)
      @(posedge core_clk);
    wait_cycles(16);
    write_reg(link_reg(l, LINK_CONTROL), 1);
    check(target[l].start_epoch.size() == 1, "the resynchronize ended after the frame's last block was sent");
    target[l].tracker.lose_sync(0);
    wait_sent(l);
    beat_min[l] = 2;
    beat_max[l] = 2;
    target[l].send_numbered(16'(e + 16'd4), 3, 50);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    target[l].ignore_requests = 0;
    expect_entry(l, 16'(e + 16'd3), 3, "frame in flight at the resynchronize");
    expect_entry(l, 16'(e + 16'd4), 0, "frame after the resynchronize");
    expect_synchronized(l, 16'(e + 16'd5), "LINK_STATUS after the frame in flight");
    target[l].restart(16'(e + 16'd5));
    set_retry(300, 3);
  endtask

  // The PHY holds ready low while E is accepted and a new request is made
  task automatic case_withdrawn_request(int l);
    bit [15:0] e;
    int duplicates;
    int first;
    note("case withdrawn_request: a request withdrawn by acceptance stays on the port until taken (finding 5)");
    e = target[l].tracker.expected;
    target[l].restart(e);
    target[l].hold_ready = 1;
    target[l].send_numbered(16'(e + 16'd1), 1, 30);
    wait_sent(l);
    wait_cycles(40);
    check(retry_valid[l] === 1'b1 && retry_seq[l] === e, "no request for E after a frame out of sequence");
    queue_frames(l, 3, 30);
    target[l].fault_on_seq[int'(16'(e + 16'd2))] = FAULT_CRC;
    target[l].fault_arg = 4;
    wait_sent(l);
    wait_cycles(60);
    check(retry_valid[l] === 1'b1 && retry_seq[l] === e, "the withdrawn request left the port before it was taken");
    duplicates = target[l].tracker.duplicates;
    first = target[l].take_seqs.size();
    target[l].hold_ready = 0;
    wait_takes(l, target[l].takes + 2, 200);
    if (target[l].take_seqs.size() < first + 2)
      fail("the new request did not follow the withdrawn one");
    else begin
      check(target[l].take_seqs[first] == e && target[l].take_seqs[first + 1] == 16'(e + 16'd2),
            $sformatf("requests %04h then %04h taken, expected %04h then %04h", target[l].take_seqs[first],
                      target[l].take_seqs[first + 1], e, 16'(e + 16'd2)));
      check(target[l].take_cycles[first + 1] == target[l].take_cycles[first] + 1,
            $sformatf("the new request came %0d cycles after the withdrawn one was taken, not 1",
                      target[l].take_cycles[first + 1] - target[l].take_cycles[first]));
    end
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.duplicates >= duplicates + 2,
          $sformatf("the replay from E gave %0d duplicates, not at least 2", target[l].tracker.duplicates - duplicates));
    expect_synchronized(l, 16'(e + 16'd3), "LINK_STATUS after the withdrawn request");
  endtask

  // New streams at, behind, far behind and ahead of E
  task automatic case_restarts(int l);
    bit [15:0] e;
    bit [31:0] value;
    int duplicates;
    int takes;
    note("case restart_at_e: the target restarts at E with new payloads (finding 2)");
    queue_frames(l, 5, 30);
    wait_quiet(4'(1 << l), 2000);
    e = target[l].tracker.expected;
    target[l].restart(e);
    queue_frames(l, 1, 70);
    wait_quiet(4'(1 << l), 2000);
    expect_gaps(l, "SEQUENCE_GAPS after a restart at E");
    expect_synchronized(l, 16'(e + 16'd1), "LINK_STATUS after a restart at E");

    note("case restart_behind: the target restarts 56 behind E (finding 2)");
    e = target[l].tracker.expected;
    duplicates = target[l].tracker.duplicates;
    target[l].restart(16'(e - 16'd56));
    queue_frames(l, 58, 17);
    wait_quiet(4'(1 << l), 3000);
    check(target[l].tracker.duplicates == duplicates + 56,
          $sformatf("the model counts %0d duplicates, not 56", target[l].tracker.duplicates - duplicates));
    expect_reg(link_reg(l, DUPLICATES), target[l].tracker.duplicates, 32'hFFFF_FFFF, "DUPLICATES after a restart behind E");
    expect_gaps(l, "SEQUENCE_GAPS after a restart behind E");
    expect_synchronized(l, 16'(e + 16'd2), "LINK_STATUS after a restart behind E");

    note("case restart_band: the target restarts 300 behind E (finding 2)");
    e = target[l].tracker.expected;
    target[l].restart(16'(e - 16'd300));
    queue_frames(l, 3, 40);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.gaps == 1, "the model saw no gap at a restart 300 behind E");
    expect_gaps(l, "SEQUENCE_GAPS after a restart in the restart band");
    expect_reg(REG_IRQ_STATUS, 32'h001 << l, 32'h001 << l, "IRQ_STATUS gap bit after a restart in the restart band");
    write_reg(REG_IRQ_STATUS, 32'h001 << l);
    expect_synchronized(l, 16'(e - 16'd297), "LINK_STATUS after a restart in the restart band");

    note("case restart_ahead: the target restarts 94 ahead of E and ignores the requests (finding 2)");
    set_retry(64, 2);
    e = target[l].tracker.expected;
    takes = target[l].takes;
    target[l].restart(16'(e + 16'd94));
    target[l].ignore_requests = 100;
    queue_frames(l, 2, 40);
    wait_sent(l);
    wait_cycles(3 * 64 + 200);
    check(target[l].takes == takes + 2 && target[l].last_take_seq == e,
          $sformatf("%0d requests up to %04h before the gap, expected 2 for %04h", target[l].takes - takes,
                    target[l].last_take_seq, e));
    target[l].tracker.lose_sync(1);
    target[l].ignore_requests = 0;
    expect_gaps(l, "SEQUENCE_GAPS after a restart ahead of E");
    queue_frames(l, 2, 50);
    wait_quiet(4'(1 << l), 2000);
    expect_synchronized(l, 16'(e + 16'd98), "LINK_STATUS after a restart ahead of E");
    write_reg(REG_IRQ_STATUS, 32'h001 << l);
    set_retry(300, 3);
  endtask

  // Failed frames outside E, then a replay from one past the duplicate window
  task automatic case_outside_e(int l);
    bit [15:0] e;
    int duplicates;
    int sequence_errors;
    int takes;
    note("case errors_outside_e: failed frames behind, ahead of and far from E (finding 4)");
    queue_frames(l, 10, 20);
    wait_quiet(4'(1 << l), 2000);
    e = target[l].tracker.expected;
    duplicates = target[l].tracker.duplicates;
    sequence_errors = target[l].tracker.sequence_errors;
    takes = target[l].takes;
    target[l].ignore_requests = 100;
    target[l].send_numbered(16'(e - 16'd2), 0, 30, FAULT_CRC);
    target[l].send_numbered(16'(e - 16'd1), 1, 30, FAULT_IDLE_INSIDE);
    target[l].send_numbered(16'(e + 16'd2), 2, 30, FAULT_CRC);
    target[l].send_numbered(16'(e - 16'd300), 3, 30, FAULT_CRC);
    target[l].send_numbered(16'd500, 0, 30);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    target[l].ignore_requests = 0;
    check(target[l].tracker.duplicates == duplicates + 2 && target[l].tracker.sequence_errors == sequence_errors + 1,
          "the model did not count two duplicates and one frame out of sequence");
    check(target[l].takes == takes + 1 && target[l].last_take_seq == e,
          $sformatf("%0d requests, the last for %04h, expected one for %04h", target[l].takes - takes,
                    target[l].last_take_seq, e));
    expect_entry(l, 16'(e - 16'd2), 4, "duplicate with a CRC error");
    expect_entry(l, 16'(e - 16'd1), 4, "duplicate with a framing error");
    expect_entry(l, 16'(e + 16'd2), 3, "frame out of sequence with a CRC error");
    expect_entry(l, 16'(e - 16'd300), 1, "failed frame in the restart band");
    expect_entry(l, 16'd500, 0, "frame adopted after the gap");
    expect_gaps(l, "SEQUENCE_GAPS after a failed frame in the restart band");
    expect_synchronized(l, 16'd501, "LINK_STATUS after failed frames outside E");
    write_reg(REG_IRQ_STATUS, 32'h001 << l);

    note("case window_edge: a replay from 257 behind E is taken for a restart (finding 6)");
    e = target[l].tracker.expected;
    duplicates = target[l].tracker.duplicates;
    target[l].send_numbered(16'(e - 16'd256), 1, 30);
    target[l].send_numbered(16'(e - 16'd257), 2, 30);
    target[l].send_numbered(16'(e - 16'd256), 3, 30);
    wait_sent(l);
    wait_quiet(4'(1 << l), 2000);
    check(target[l].tracker.duplicates == duplicates + 1 && target[l].tracker.gaps == 2,
          "the model did not count one duplicate and a gap at the window's edge");
    expect_entry(l, 16'(e - 16'd257), 0, "frame 257 behind E");
    expect_entry(l, 16'(e - 16'd256), 0, "second frame 256 behind E");
    expect_gaps(l, "SEQUENCE_GAPS after a replay past the window");
    expect_synchronized(l, 16'(e - 16'd255), "LINK_STATUS after a replay past the window");
    write_reg(REG_IRQ_STATUS, 32'h001 << l);
    target[l].restart(16'(e - 16'd255));
  endtask

  task automatic run_gap();
    bit [31:0] value;
    bit [15:0] lost;
    int takes;
    watchdog_cycles = 30000;
    for (int l = 0; l < 2; l++)
      target[l].restart(16'd1000);
    target[2].restart(16'd100);
    target[3].restart(16'd10);
    power_up(4'hF);
    enable_queues(4'hF, 16'h000F, 16, 16);
    write_reg(REG_IRQ_ENABLE, 32'h001);
    set_retry(300, 3);
    wait_links_ready(4'hF, 4000);
    for (int k = 0; k < 5; k++)
      send_frame(0, k % 4, 64 + k);
    wait_quiet(4'h1, 2000);

    note("case retry_limit: the target has lost the frame, three requests then a gap");
    lost = target[0].next_new;
    target[0].ignore_requests = 100;
    send_frame(0, 1, 77, FAULT_CRC, 3);
    wait_cycles(4 * 300 + 200);
    check(target[0].takes_for_seq == 3 && target[0].last_take_seq == lost,
          $sformatf("%0d requests for %04h before the gap, expected RETRY_LIMIT 3", target[0].takes_for_seq, lost));
    expect_reg(link_reg(0, SEQUENCE_GAPS), 1, 32'hFFFF_FFFF, "SEQUENCE_GAPS after the retry limit");
    expect_reg(link_reg(0, LINK_STATUS), 0, 32'h0000_0600, "LINK_STATUS synchronized or requesting after a gap");
    expect_reg(REG_IRQ_STATUS, 32'h001, 32'hFFF, "IRQ_STATUS gap bit of link 0");
    check(irq === 1'b1, "irq low after a sequence gap");
    target[0].tracker.lose_sync(1);
    takes = target[0].takes;
    check_table(0, int'(lost[7:0]), "record of the lost frame");
    target[0].ignore_requests = 0;
    target[0].forget_through(lost);
    write_reg(REG_IRQ_STATUS, 32'h001);
    repeat (4) @(posedge apb_pclk);
    check(irq === 1'b0, "irq still high after the gap bit was cleared");
    for (int k = 0; k < 4; k++)
      send_frame(0, k, 50 + k);
    wait_quiet(4'h1, 2000);
    check(target[0].takes == takes, "retry requests after the gap");

    note("case target_restart: the target starts again at sequence 0");
    target[0].restart(16'd0);
    for (int k = 0; k < 4; k++)
      send_frame(0, k, 40 + k);
    wait_quiet(4'h1, 2000);
    check(target[0].tracker.gaps == 2, "the model saw no gap at the restart");
    expect_reg(link_reg(0, SEQUENCE_GAPS), 2, 32'hFFFF_FFFF, "SEQUENCE_GAPS after the target restart");

    note("case resynchronize: software makes the tracker adopt a new sequence");
    write_reg(link_reg(0, LINK_CONTROL), 1);
    target[0].tracker.lose_sync(0);
    expect_reg(link_reg(0, LINK_STATUS), 0, 32'h0000_0200, "LINK_STATUS synchronized after resynchronize");
    target[0].restart(16'd20000);
    for (int k = 0; k < 4; k++)
      send_frame(0, k, 30 + k);
    wait_quiet(4'h1, 2000);
    read_reg(link_reg(0, SEQUENCE_GAPS), value);
    check(value == 2 || value == 3, $sformatf("SEQUENCE_GAPS reads %0d after resynchronize", value));
    target[0].tracker.gaps = value;

    note("case resynchronize_outstanding: the request waiting at the PHY is withdrawn");
    target[1].hold_ready = 1;
    for (int k = 0; k < 3; k++)
      send_frame(1, k, 40 + k);
    send_frame(1, 0, 60, FAULT_CRC, 2);
    while (retry_valid[1] !== 1'b1)
      @(posedge core_clk);
    target[1].paused = 1;
    write_reg(link_reg(1, LINK_CONTROL), 1);
    target[1].tracker.lose_sync(0);
    target[1].withdraw_allowed = 1;
    target[1].hold_ready = 0;
    wait_cycles(3 * 300);
    check(target[1].takes == 1, $sformatf("link 1 made %0d requests around resynchronize, expected the one withdrawn",
                                          target[1].takes));
    target[1].restart(16'd30000);
    target[1].paused = 0;
    for (int k = 0; k < 3; k++)
      send_frame(1, k, 20 + k);
    wait_quiet(4'h3, 2000);

    // retry cases, each on one link with the others idle
    case_resync_replay(0);
    case_resync_in_flight(0);
    case_withdrawn_request(1);
    case_restarts(2);
    case_outside_e(3);

    set_flush_time(64);
    wait_drained(3000);
    for (int l = 0; l < 4; l++)
      check_counters(l);
  endtask

  // Core reset of the given length in cycles, asserted between clock edges
  task automatic core_reset_pulse(int length);
    @(posedge core_clk);
    #0.13;
    core_rst_n = 1'b0;
    core_reset_models();
    repeat (length) @(posedge core_clk);
    #0.11;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // What a core reset does to the models
  function automatic void core_reset_models();
    board.discard_all();
    for (int l = 0; l < 4; l++) begin
      target[l].tracker = new();
      target[l].requests.delete();
      target[l].blind = 1;
      target[l].paused = 1;
      target[l].takes = 0;
      target[l].repeat_due = -1;
      target[l].new_frames.delete();
      target[l].extra_frames.delete();
      target[l].extra_faults.delete();
      target[l].extra_gaps.delete();
      target[l].extra_phase.delete();
      target[l].replaying = 0;
      target[l].last_take_cycle = -100000;
      for (int k = 0; k < 256; k++)
        target[l].table_known[k] = 0;
    end
    gen_profile = '{PROFILE_OFF, PROFILE_OFF, PROFILE_OFF, PROFILE_OFF};
  endfunction

  // Links back in service after a core reset
  task automatic resume_after_reset(bit [3:0] links);
    while (cycle < core_release_cycle + 48)
      @(posedge core_clk);
    wait_links_ready(links, 4000);
    for (int l = 0; l < 4; l++)
      if (links[l]) begin
        while (target[l].pending.size() > 0)
          @(posedge core_clk);
        target[l].blind = 0;
        target[l].paused = 0;
      end
  endtask

  task automatic light_traffic(bit [3:0] links);
    for (int l = 0; l < 4; l++) begin
      if (!links[l])
        continue;
      gen_profile[l] = PROFILE_LIGHT;
      gen_sources[l] = 16'h000F;
      gen_left[l] = -1;
    end
  endtask

  task automatic run_resets();
    longint started;
    bit [31:0] value;
    bit [31:0] data;
    bit error;
    bit [15:0] last_seq;
    watchdog_cycles = 40000;
    for (int l = 0; l < 4; l++)
      target[l].restart(16'd41000 + 16'(l) * 16'd1000);
    power_up(4'hF);
    set_retry(32'h777, 8);
    enable_queues(4'hF, 16'h000F, 16, 16);
    wait_links_ready(4'hF, 4000);
    light_traffic(4'hF);
    wait_cycles(800);

    // APB reset alone in mid-traffic, with a core write in flight
    note("case apb_reset: APB reset during a core-register write, traffic running");
    fork
      begin
        bit [31:0] unused;
        bit write_error;
        apb_access(1, REG_RETRY_TIMEOUT, 32'h0555, 4'hF, unused, write_error);
      end
      begin
        repeat (2) @(posedge apb_pclk);
        #1.1;
        apb_presetn = 1'b0;
        repeat (4) @(posedge apb_pclk);
        #0.7;
        apb_presetn = 1'b1;
      end
    join
    check(apb_abandoned, "the APB write ended before the APB reset");
    check(apb_pready === 1'b1, "PREADY is not high after the APB reset");
    apb_access(0, REG_RETRY_TIMEOUT, 0, 0, data, error, 1);
    check(!error, "the core-register read in the first cycle after the APB reset ended with PSLVERR");
    check(data == 32'h777 || data == 32'h555, $sformatf("RETRY_TIMEOUT reads %08h after the abandoned write", data));
    expect_reg(REG_ID, 32'h5354_4446, 32'hFFFF_FFFF, "ID after the APB reset");
    write_reg(REG_RETRY_TIMEOUT, 32'h777);
    wait_cycles(400);

    // core reset alone in mid-traffic
    note("case core_reset: 16-cycle core reset in mid-traffic");
    last_seq = target[0].next_new - 16'd1;
    core_reset_pulse(16);
    apb_access(1, REG_RETRY_TIMEOUT, 32'h0321, 4'hF, data, error, 1);
    check(error, "a core-register write in the first APB cycle after the core reset did not end with PSLVERR");
    apb_access(0, REG_ID, 0, 0, data, error);
    check(!error && data == 32'h5354_4446, "ID read failed after the core reset");
    resume_after_reset(4'hF);
    expect_reg(REG_RETRY_TIMEOUT, 32'h0800, 32'hFFFF, "RETRY_TIMEOUT after the core reset");
    expect_reg(queue_reg(0, 0), 0, 32'h1, "QUEUE_CONTROL after the core reset");
    expect_reg(link_reg(0, LINK_STATUS), 32'h0000_0800, 32'h0000_0E00, "LINK_STATUS tracker after the core reset");
    expect_table_invalid(0, last_seq[7:0]);
    expect_table_invalid(0, 8'hFF);
    expect_table_invalid(1, 8'h00);
    set_retry(32'h777, 8);
    enable_queues(4'hF, 16'h000F, 16, 16);
    light_traffic(4'hF);
    wait_cycles(1000);

    // both resets together
    note("case both_resets: core and APB resets together in mid-traffic");
    fork
      core_reset_pulse(16);
      begin
        #0.2;
        apb_presetn = 1'b0;
        repeat (4) @(posedge apb_pclk);
        #0.4;
        apb_presetn = 1'b1;
      end
    join
    started = cycle;
    apb_access(1, REG_IRQ_ENABLE, 32'h0FFF, 4'hF, data, error, 1);
    note($sformatf("write in the first APB cycle after both resets, %0d cycles after the core reset: %s",
                   started - core_release_cycle, outcome(error)));
    if (started - core_release_cycle < 24)
      check(error, "a core-register write within 40 cycles of the core reset did not end with PSLVERR");
    resume_after_reset(4'hF);
    expect_reg(REG_IRQ_ENABLE, error ? 0 : 32'hFFF, 32'hFFF, "IRQ_ENABLE after both resets");
    write_reg(REG_IRQ_ENABLE, 0);
    set_retry(32'h777, 8);
    enable_queues(4'hF, 16'h000F, 16, 16);
    light_traffic(4'hF);
    wait_cycles(800);
    stop_frames();
    wait_quiet(4'hF, 4000);
    set_flush_time(64);
    wait_drained(3000);
    check_counters(0);

    // a long core reset seen from the APB side
    note("case apb_during_reset: APB status and core registers while the core is in reset");
    for (int l = 0; l < 4; l++)
      target[l].paused = 1;
    @(posedge core_clk);
    #0.13;
    core_rst_n = 1'b0;
    core_reset_models();
    repeat (6) @(posedge apb_pclk);
    expect_reg(REG_APB_STATUS, 1, 32'h1, "APB_STATUS during the core reset");
    apb_access(0, REG_FLUSH_TIME, 0, 0, data, error);
    check(error && apb_last_waits == 0, $sformatf("core-register read during reset: PSLVERR %0d after %0d wait cycles",
                                                  error, apb_last_waits));
    expect_reg(REG_ID, 32'h5354_4446, 32'hFFFF_FFFF, "ID during the core reset");
    @(posedge core_clk);
    #0.11;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    while (cycle < core_release_cycle + 100)
      @(posedge core_clk);
    expect_reg(REG_APB_STATUS, 0, 32'h1, "APB_STATUS after the core reset");

    // core reset in each cycle of a core-register transfer, which spans about 50 core cycles
    for (int k = 0; k < 20; k++) begin
      bit write;
      int delay;
      write = k >= 11;
      delay = write ? 5 * (k - 11) : 5 * k;
      while (cycle < core_release_cycle + 120)
        @(posedge core_clk);
      write_reg(REG_RETRY_TIMEOUT, 32'h0777);
      fork
        apb_access(write, REG_RETRY_TIMEOUT, 32'h0555, 4'hF, data, error);
        begin
          @(posedge apb_pclk);
          repeat (delay) @(posedge core_clk);
          core_reset_pulse(16);
        end
      join
      if (!write && !error)
        check(data == 32'h777, $sformatf("read ended without PSLVERR but returned %08h", data));
      if (!write && error)
        check(data == 32'h777 || data == 0, $sformatf("read cut by a core reset returned %08h", data));
      note($sformatf("core reset %0d core cycles into a %s: %s", delay, access_name(write), outcome(error)));
    end
    while (cycle < core_release_cycle + 120)
      @(posedge core_clk);
    resume_after_reset(4'hF);
    set_retry(2048, 8);
    enable_queues(4'hF, 16'h000F, 16, 16);
    light_traffic(4'h5);
    wait_cycles(600);
    stop_frames();
    wait_quiet(4'hF, 4000);
    set_flush_time(64);
    wait_drained(3000);
    check_counters(0);
    check_counters(2);

    // core reset with a request outstanding, then the replay
    note("case reset_during_replay: a core reset while a request for E is outstanding (finding 3)");
    target[1].restart(16'd39);
    queue_frames(1, 1, 30);
    wait_quiet(4'h2, 2000);
    target[1].ignore_requests = 100;
    target[1].fault_on_seq[40] = FAULT_CRC;
    target[1].fault_arg = 6;
    queue_frames(1, 1, 40);
    wait_sent(1);
    wait_takes(1, target[1].takes + 1, 200);
    check(target[1].last_take_seq == 16'd40, "no request for 40 before the core reset");
    core_reset_pulse(16);
    resume_after_reset(4'hF);
    target[1].ignore_requests = 0;
    set_flush_time(64);
    enable_queues(4'h2, 16'h000F, 16, 16);
    target[1].resend_from(16'd40);
    queue_frames(1, 1, 41);
    wait_sent(1);
    wait_quiet(4'h2, 2000);
    check(target[1].tracker.accepted == 2, "the model did not adopt 40 after the core reset");
    expect_synchronized(1, 16'd42, "LINK_STATUS after the replay across a core reset");
    wait_drained(3000);
    check_counters(1);

    case_first_frame_after_core_reset(1, 2);
  endtask

  // First frame of a source after a core reset that followed a closed row. The spine leaves reset in the
  // link's cycle, so an event taken from the link at release would be that close, whose marks wait for two
  // or three words in every bank and would hold back every later event of the link.
  task automatic case_first_frame_after_core_reset(int l, int source);
    int q;
    longint accepted_at;
    longint mark;
    q = 16 * l + source;
    watchdog_cycles += 4000;
    note($sformatf("case first_frame_after_core_reset: one word of link %0d source %0d after a core reset that followed a closed row",
                   l, source));

    // Close a row of 300 bytes, at least two words in every bank
    core_reset_pulse(16);
    resume_after_reset(4'hF);
    enable_queue(q, 256 * l, 8);
    set_flush_time(64);
    send_frame(l, source, 300);
    wait_quiet(4'(1 << l), 2000);
    wait_drained(1000);

    // Reset again and send one word, whose row must close and drain
    core_reset_pulse(16);
    resume_after_reset(4'hF);
    enable_queue(q, 256 * l, 8);
    set_flush_time(64);
    send_frame(l, source, 20);
    wait_sent(l);
    accepted_at = cycle;
    mark = board.accepted_bytes[q];
    expect_drained_by(q, mark, close_deadline(accepted_at + flush_time), accepted_at, "first frame after a core reset");
    check_counters(l);
  endtask


  // One process per run keeps each small enough to compile quickly
  initial begin : workload_run
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin : idle_run
    wait (run_go);
    if (test_name == "idle") begin
      run_idle();
      run_done = 1;
    end
  end

  initial begin : short_run
    wait (run_go);
    if (test_name == "short") begin
      run_short();
      run_done = 1;
    end
  end

  initial begin : backpressure_run
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1;
    end
  end

  initial begin : errors_run
    wait (run_go);
    if (test_name == "errors") begin
      run_errors();
      run_done = 1;
    end
  end

  initial begin : lock_run
    wait (run_go);
    if (test_name == "lock") begin
      run_lock();
      run_done = 1;
    end
  end

  initial begin : skew_run
    wait (run_go);
    if (test_name == "skew") begin
      run_skew();
      run_done = 1;
    end
  end

  initial begin : queues_run
    wait (run_go);
    if (test_name == "queues") begin
      run_queues();
      run_done = 1;
    end
  end

  initial begin : gap_run
    wait (run_go);
    if (test_name == "gap") begin
      run_gap();
      run_done = 1;
    end
  end

  initial begin : room_run
    wait (run_go);
    if (test_name == "room") begin
      run_room();
      run_done = 1;
    end
  end

  initial begin : resets_run
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  // Run selection
  initial begin : main
    bit [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    tracing = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    stimulus = new(seed);
    board = new();
    for (int l = 0; l < 4; l++) begin
      target[l] = new(l, seed, board);
      target[l].verbose = $test$plusargs("frames");
      last_beat[l] = '0;
      rx_data[l] = '0;
    end
    drain_previous_data = '0;
    if (!(test_name inside {"workload", "idle", "short", "backpressure", "errors", "lock", "skew", "queues", "gap", "resets", "room"}))
      fail($sformatf("unknown test %s", test_name));
    $display("[0] %s: start, seed %0d, core clock %0.3f ns", test_name, seed, core_period);

    // header and trailer checks of the model
    begin
      suva_frame f;
      f = new(0, 9);
      for (int i = 0; i < 9; i++)
        f.payload[i] = 8'h31 + 8'(i);
      f.seal();
      if (f.crc != 32'hCBF4_3926)
        fail($sformatf("model CRC-32 of 123456789 is %08h", f.crc));
    end

    run_go = 1;
    wait (run_done);

    // every accepted byte drained and every request answered
    if (board.total_waiting() != 0)
      fail($sformatf("%0d accepted bytes were never drained", board.total_waiting()));
    for (int l = 0; l < 4; l++)
      if (target[l].open_requests() != 0)
        fail($sformatf("link %0d has %0d retry requests never made", l, target[l].open_requests()));
    if (tracing)
      $display("TRACE end %0d", cycle);
    note($sformatf("done after %0d cycles, %0d rows drained", cycle, board.rows));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

endmodule
