`timescale 1ns/1ps

module violin_rc_tb;

  // LIMITS
  localparam int MAX_BEATS        = 65536;
  localparam int MAX_WORDS        = 262144;
  localparam int MAX_LINES        = 256;
  localparam int MAX_SEARCHES     = 1024;
  localparam int MAX_SLOTS        = 4096;
  localparam int MAX_ERRORS       = 10;
  localparam int REG_TIMEOUT      = 400;    // clk_reg cycles for one handshake phase
  localparam int PROGRESS_TIMEOUT = 40000;  // core cycles without a record or codestream transfer
  localparam int STALL_LIMIT      = 32;     // core cycles of rec_ready low under an offered beat
  localparam int RETURN_CREDITS   = 8;
  localparam int IDLE_CYCLES      = 16000;
  localparam int SETTLE_CYCLES    = 2000;
  localparam int FLUSH_DELAY      = 256;    // last record into the staging area
  localparam int FLUSH_BUSY_LIMIT = 16000;  // core cycles from a FLUSH to FLUSH_BUSY low in flush_paused
  localparam int RESET_ACCESS_LIMIT = 40;   // clk_reg cycles for an access that meets a core reset
  localparam int REQUEST_HOLD     = 32;     // core cycles of seg_req_ready low before the core reset
  localparam real ANSWER_RESET_NS = 235.0;  // reg_req rise to a core reset between the core's answer and its capture
  localparam int UPDATE_MIN       = 5 * 256 + 32;  // five passes of 256 reads and 32 record writes
  localparam int UPDATE_MAX       = 1800;
  localparam int FULL_WINDOW      = 1024;
  localparam int GROUP            = 16;
  localparam real REG_PERIOD_NS   = 40.0;
  localparam real REG_PHASE_NS    = 13.7;   // odd offset against clk_core
  localparam real RATE_MIN        = 0.97e6; // blocks per second
  localparam real DRIVE_NS        = 1.0;    // inputs change this long after the clock edge

  // REGISTER MAP
  localparam logic [7:0] CONTROL       = 8'h00;
  localparam logic [7:0] COMMAND       = 8'h04;
  localparam logic [7:0] ALLOWANCE     = 8'h08;
  localparam logic [7:0] BALANCE_CAP   = 8'h0C;
  localparam logic [7:0] SLOT_COUNT    = 8'h10;
  localparam logic [7:0] SLOT_STRIDE   = 8'h14;
  localparam logic [7:0] SEG_BASE      = 8'h18;
  localparam logic [7:0] DRAIN_CYCLES  = 8'h1C;
  localparam logic [7:0] PORT_STATUS   = 8'h20;
  localparam logic [7:0] CORE_STATUS   = 8'h24;
  localparam logic [7:0] MISFRAMED     = 8'h28;
  localparam logic [7:0] COMMITTED     = 8'h2C;
  localparam logic [7:0] BALANCE       = 8'h30;
  localparam logic [7:0] RESERVED      = 8'h34;
  localparam logic [7:0] UPDATE_CYCLES = 8'h38;
  localparam logic [7:0] LIST_END      = 8'hFF;

  localparam logic [31:0] LOAD  = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;

  // Configuration registers with their reset values and writable bits
  localparam int CONFIG_COUNT = 7;
  localparam logic [7:0]  CONFIG_ADDRESS [CONFIG_COUNT] = '{CONTROL, ALLOWANCE, BALANCE_CAP, SLOT_COUNT,
                                                            SLOT_STRIDE, SEG_BASE, DRAIN_CYCLES};
  localparam logic [31:0] CONFIG_RESET   [CONFIG_COUNT] = '{32'h0, 32'h0, 32'h03FF_FFFF, 32'h0,
                                                            32'd256, 32'h0, 32'd512};
  localparam logic [31:0] CONFIG_MASK    [CONFIG_COUNT] = '{32'h1, 32'hFFFF, 32'h03FF_FFFF, 32'hFFF,
                                                            32'h3FFF, 32'hFF_FFFF, 32'hFFFF};

  // Read-only registers, all 0 before the first record
  localparam int STATUS_COUNT = 7;
  localparam logic [7:0]  STATUS_ADDRESS [STATUS_COUNT] = '{PORT_STATUS, CORE_STATUS, MISFRAMED, COMMITTED,
                                                            BALANCE, RESERVED, UPDATE_CYCLES};

  // PORTS
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        seg_req_valid;
  logic        seg_req_ready;
  logic [23:0] seg_req_addr;
  logic        seg_ret_valid;
  logic [63:0] seg_ret_data;
  logic        cs_valid;
  logic        cs_ready;
  logic [63:0] cs_data;
  logic [7:0]  cs_keep;
  logic        cs_last;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  violin_rc dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .seg_req_valid (seg_req_valid),
    .seg_req_ready (seg_req_ready),
    .seg_req_addr  (seg_req_addr),
    .seg_ret_valid (seg_ret_valid),
    .seg_ret_data  (seg_ret_data),
    .cs_valid      (cs_valid),
    .cs_ready      (cs_ready),
    .cs_data       (cs_data),
    .cs_keep       (cs_keep),
    .cs_last       (cs_last),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SEGMENT BUFFER
  logic        ready_toggle;
  logic        ready_hold;
  logic        idle_noise;
  int          latency_min;
  int          latency_max;
  int          outstanding;
  longint      seg_requests;
  longint      seg_returns;
  int          seg_overflows;

  segment_buffer_emulator u_segment_buffer (
    .clk            (clk_core),
    .seg_req_valid  (seg_req_valid),
    .seg_req_ready  (seg_req_ready),
    .seg_req_addr   (seg_req_addr),
    .seg_ret_valid  (seg_ret_valid),
    .seg_ret_data   (seg_ret_data),
    .ready_toggle   (ready_toggle),
    .ready_hold     (ready_hold),
    .idle_noise     (idle_noise),
    .latency_min    (latency_min),
    .latency_max    (latency_max),
    .outstanding    (outstanding),
    .requests       (seg_requests),
    .returns        (seg_returns),
    .overflows      (seg_overflows)
  );

  // CASE DATA
  logic [79:0] beats         [MAX_BEATS];
  logic [79:0] beats_after   [MAX_BEATS];
  logic [75:0] expected      [MAX_WORDS];
  logic [63:0] descriptors   [MAX_SLOTS];
  logic [39:0] config_lines  [MAX_LINES];
  logic [39:0] status_lines  [MAX_LINES];
  logic [31:0] case_values   [16];
  logic [56:0] update_lines  [MAX_LINES];
  logic [32:0] search_lines  [MAX_SEARCHES];

  string  test_name;
  string  case_root;
  string  case_dir;
  real    period_ns;
  int     beat_count;
  int     beat_after_count;
  int     expected_count;
  int     config_count;
  int     status_count;
  int     update_count;
  int     search_count;
  int     pause_beat;
  int     block_count;
  int     record_spacing;
  bit     ends_with_flush;
  int     slot_total;
  logic [13:0] slot_stride;
  logic [23:0] seg_base;
  logic [31:0] reg_reset_record;
  int     drain_check;

  // RUN STATE
  int     errors = 0;
  bit     finished = 1'b0;
  longint core_cycle = 0;
  longint last_progress = 0;
  bit     compare_on = 1'b0;
  int     words_seen;
  int     words_before_reset;
  int     records_offered;
  int     records_taken;
  longint first_record_cycle;
  longint last_record_cycle;
  real    load_from_ns;
  real    load_to_ns;
  int     stall_run;
  int     stall_longest;
  bit     cs_toggle;
  int     cs_stall_left;
  bit     output_forbidden = 1'b0;
  bit     quiet_check = 1'b0;
  int     drain_left = 0;
  longint returns_at_release;
  longint requests_at_reset;
  longint returns_at_drain_end;
  real    asserted_at;
  int     quiet_release = 0;
  bit     reg_reset_armed = 1'b0;
  bit     core_reset_armed = 1'b0;
  bit     reset_read_done = 1'b0;
  bit     released_early = 1'b0;
  bit     records_started = 1'b0;
  bit     reset_done = 1'b0;
  bit     reg_reset_done = 1'b0;
  bit     updates_done = 1'b0;
  bit     reg_port_busy = 1'b0;
  bit     poll_on = 1'b0;
  logic [31:0] last_committed;
  logic [15:0] last_misframed;
  int     outstanding_peak;
  int     access_count;
  bit     update_limit_on = 1'b1;
  bit     second_stream = 1'b0;
  bit     records_paused = 1'b0;
  bit     pause_released = 1'b0;
  bit     flush_polled = 1'b0;

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("ERROR test=%s t=%0.1f ns cycle=%0d: %s", test_name, $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s words=%0d/%0d records=%0d segment_requests=%0d returns=%0d peak_outstanding=%0d longest_stall=%0d register_accesses=%0d",
             test_name, words_seen, expected_count, records_taken, seg_requests, seg_returns,
             outstanding_peak, stall_longest, access_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // FILES
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string name);
    if (!file_exists({case_dir, "/", name})) begin
      fail($sformatf("missing case file %s/%s", case_dir, name));
      finish_run();
    end
  endtask

  task automatic load_beats(input string name, output int count, input bit second);
    require_file(name);
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (second)
        beats_after[i] = {4'hF, 76'd0};
      else
        beats[i] = {4'hF, 76'd0};
    end
    if (second)
      $readmemh({case_dir, "/", name}, beats_after);
    else
      $readmemh({case_dir, "/", name}, beats);
    count = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      logic [79:0] line;
      line = second ? beats_after[i] : beats[i];
      if (line[79:77] != 3'd0) begin
        fail($sformatf("%s has no end line", name));
        finish_run();
      end
      if (line[76]) begin
        count = i;
        break;
      end
    end
    if (count < 0) begin
      fail($sformatf("%s holds more than %0d beats", name, MAX_BEATS));
      finish_run();
    end
  endtask

  task automatic load_register_list(input string name, output int count, input bit status);
    require_file(name);
    for (int i = 0; i < MAX_LINES; i++) begin
      if (status)
        status_lines[i] = 40'hFF_DEAD_BEEF;
      else
        config_lines[i] = 40'hFF_DEAD_BEEF;
    end
    if (status)
      $readmemh({case_dir, "/", name}, status_lines);
    else
      $readmemh({case_dir, "/", name}, config_lines);
    count = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      logic [39:0] line;
      line = status ? status_lines[i] : config_lines[i];
      if (line == 40'hFF_DEAD_BEEF) begin
        fail($sformatf("%s has no end line", name));
        finish_run();
      end
      if (line[39:32] == LIST_END) begin
        count = i;
        break;
      end
    end
    if (count < 0) begin
      fail($sformatf("%s holds more than %0d lines", name, MAX_LINES));
      finish_run();
    end
  endtask

  task automatic load_case();
    case_dir = {case_root, "/", test_name};

    require_file("case.hex");
    for (int i = 0; i < 16; i++)
      case_values[i] = 32'hDEAD_0000;
    $readmemh({case_dir, "/case.hex"}, case_values);
    for (int i = 0; i < 7; i++)
      if (case_values[i] == 32'hDEAD_0000) begin
        fail($sformatf("case.hex has %0d values, 7 expected", i));
        finish_run();
      end
    block_count      = int'(case_values[0]);
    record_spacing   = int'(case_values[1]);
    ends_with_flush  = case_values[2][0];
    slot_total       = (case_values[3][11:0] == 12'd0) ? MAX_SLOTS : int'(case_values[3][11:0]);
    slot_stride      = case_values[4][13:0];
    seg_base         = case_values[5][23:0];
    reg_reset_record = case_values[6];

    load_beats("records.hex", beat_count, 1'b0);
    beat_after_count = 0;
    if (test_name == "core_reset" || file_exists({case_dir, "/records2.hex"}))
      load_beats("records2.hex", beat_after_count, 1'b1);

    require_file("expected.hex");
    for (int i = 0; i < MAX_WORDS; i++)
      expected[i] = {4'h6, 72'd0};
    $readmemh({case_dir, "/expected.hex"}, expected);
    expected_count = -1;
    for (int i = 0; i < MAX_WORDS; i++) begin
      if (expected[i][75]) begin
        expected_count = i;
        break;
      end
      if (expected[i][74:73] != 2'd0) begin
        fail("expected.hex has no end line");
        finish_run();
      end
    end
    if (expected_count < 0) begin
      fail($sformatf("expected.hex holds more than %0d words", MAX_WORDS));
      finish_run();
    end

    require_file("descriptors.hex");
    for (int i = 0; i < MAX_SLOTS; i++)
      descriptors[i] = 64'd0;
    $readmemh({case_dir, "/descriptors.hex"}, descriptors);
    for (int s = 0; s < slot_total; s++)
      u_segment_buffer.descriptor_at[24'(seg_base + 24'(s) * 24'(slot_stride))] = descriptors[s];

    load_register_list("config.hex", config_count, 1'b0);
    load_register_list("expected_status.hex", status_count, 1'b1);

    // Threshold reads during the stream, where the case has them
    update_count = 0;
    if (file_exists({case_dir, "/updates.hex"})) begin
      for (int i = 0; i < MAX_LINES; i++)
        update_lines[i] = {1'b0, 24'hFF_FFFF, 32'hDEAD_BEEF};
      $readmemh({case_dir, "/updates.hex"}, update_lines);
      update_count = -1;
      for (int i = 0; i < MAX_LINES; i++) begin
        if (update_lines[i][56]) begin
          update_count = i;
          break;
        end
        if (update_lines[i] == {1'b0, 24'hFF_FFFF, 32'hDEAD_BEEF}) begin
          fail("updates.hex has no end line");
          finish_run();
        end
      end
      if (update_count < 0) begin
        fail($sformatf("updates.hex holds more than %0d lines", MAX_LINES));
        finish_run();
      end
    end

    // Search results in order, where the case reads CORE_STATUS back to back
    search_count = 0;
    if (file_exists({case_dir, "/searches.hex"})) begin
      for (int i = 0; i < MAX_SEARCHES; i++)
        search_lines[i] = 33'h0_DEAD_BEEF;
      $readmemh({case_dir, "/searches.hex"}, search_lines);
      search_count = -1;
      for (int i = 0; i < MAX_SEARCHES; i++) begin
        if (search_lines[i][32]) begin
          search_count = i;
          break;
        end
        if (search_lines[i] == 33'h0_DEAD_BEEF) begin
          fail("searches.hex has no end line");
          finish_run();
        end
      end
      if (search_count < 0) begin
        fail($sformatf("searches.hex holds more than %0d lines", MAX_SEARCHES));
        finish_run();
      end
    end

    // Beat that the coders hold back until the FLUSH, if any
    pause_beat = -1;
    for (int i = 0; i < beat_count; i++)
      if (beats[i][68])
        pause_beat = i;

    // Drain lasts at least the shorter of the default and the configured value
    drain_check = 512;
    for (int i = 0; i < config_count; i++)
      if (config_lines[i][39:32] == DRAIN_CYCLES && int'(config_lines[i][15:0]) < drain_check)
        drain_check = int'(config_lines[i][15:0]);

    $display("CASE %s: %0d blocks, %0d beats, %0d after reset, %0d words, spacing %0d, flush %0d, %0d slots of %0d words from %06h",
             case_dir, block_count, beat_count, beat_after_count, expected_count, record_spacing,
             ends_with_flush, slot_total, slot_stride, seg_base);
  endtask

  // REGISTER PORT
  // One four-phase access, started in the next clk_reg cycle. An access met by
  // a register reset is dropped, and the host takes reg_req down again.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit dropped);
    int waited;
    dropped   = 1'b0;
    read_data = 32'd0;
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        #(DRIVE_NS);
        reg_req = 1'b0;
        dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        if (write)
          fail($sformatf("register write of %02h: no reg_ack within %0d clk_reg cycles", address, REG_TIMEOUT));
        else
          fail($sformatf("register read of %02h: no reg_ack within %0d clk_reg cycles", address, REG_TIMEOUT));
        finish_run();
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    #(DRIVE_NS);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %02h: reg_ack still high %0d clk_reg cycles after reg_req fell",
                       address, REG_TIMEOUT));
        finish_run();
      end
    end while (reg_ack);
    access_count++;
  endtask

  task automatic acquire_port();
    while (reg_port_busy)
      @(posedge clk_reg);
    reg_port_busy = 1'b1;
  endtask

  task automatic release_port();
    reg_port_busy = 1'b0;
  endtask

  task automatic read_register_raw(input logic [7:0] address, output logic [31:0] value);
    bit dropped;
    reg_access(1'b0, address, 32'd0, value, dropped);
    if (dropped)
      fail($sformatf("read of %02h dropped by a register reset", address));
  endtask

  task automatic write_register_raw(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit dropped;
    reg_access(1'b1, address, value, ignored, dropped);
    if (dropped)
      fail($sformatf("write of %02h dropped by a register reset", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    acquire_port();
    read_register_raw(address, value);
    release_port();
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    acquire_port();
    write_register_raw(address, value);
    release_port();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string when);
    logic [31:0] seen;
    read_register(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %02h expected %08h, seen %08h", when, address, value, seen));
  endtask

  task automatic check_config_reset(input string when);
    for (int i = 0; i < CONFIG_COUNT; i++)
      expect_register(CONFIG_ADDRESS[i], CONFIG_RESET[i], when);
  endtask

  // Writable bits, reserved bits and unlisted addresses, then the reset values again
  task automatic check_register_map();
    for (int i = 0; i < CONFIG_COUNT; i++)
      write_register(CONFIG_ADDRESS[i], 32'hFFFF_FFFF);
    for (int i = 0; i < CONFIG_COUNT; i++)
      expect_register(CONFIG_ADDRESS[i], CONFIG_MASK[i], "writable bits");
    for (int i = 0; i < STATUS_COUNT; i++)
      write_register(STATUS_ADDRESS[i], 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    for (int i = 0; i < STATUS_COUNT; i++)
      expect_register(STATUS_ADDRESS[i], 32'd0, "read-only register after a write");
    expect_register(8'h3C, 32'd0, "unlisted address");
    expect_register(8'hFC, 32'd0, "unlisted address");
    for (int i = 0; i < CONFIG_COUNT; i++)
      write_register(CONFIG_ADDRESS[i], CONFIG_RESET[i]);
    check_config_reset("restored values");
  endtask

  task automatic wait_load_done();
    logic [31:0] command;
    int polls;
    polls = 0;
    do begin
      read_register(COMMAND, command);
      polls++;
      if (polls > 50) begin
        fail("COMMAND.LOAD still pending after 50 reads");
        return;
      end
    end while (command[0]);
  endtask

  task automatic configure();
    for (int i = 0; i < config_count; i++)
      write_register(config_lines[i][39:32], config_lines[i][31:0]);
    write_register(CONTROL, 32'd1);
    write_register(COMMAND, LOAD);
    wait_load_done();
  endtask

  task automatic check_status();
    for (int i = 0; i < status_count; i++)
      expect_register(status_lines[i][39:32], status_lines[i][31:0], "expected_status.hex");
  endtask

  // Background reads of core status while records flow. The counts only rise
  // between core resets.
  initial begin
    int turn;
    logic [31:0] value;
    turn = 0;
    forever begin
      repeat (100) @(posedge clk_reg);
      if (poll_on && !finished) begin
        case (turn % 4)
          0: read_register(CORE_STATUS, value);
          1: begin
            read_register(MISFRAMED, value);
            if (poll_on && value[15:0] < last_misframed)
              fail($sformatf("MISFRAMED.COUNT fell from %0d to %0d", last_misframed, value[15:0]));
            last_misframed = value[15:0];
          end
          2: begin
            read_register(COMMITTED, value);
            if (poll_on && value < last_committed)
              fail($sformatf("COMMITTED fell from %0d to %0d", last_committed, value));
            last_committed = value;
          end
          default: read_register(BALANCE, value);
        endcase
        turn++;
      end
    end
  end

  // REGISTER PORT MONITOR
  logic        reg_ack_before;
  logic        reg_req_before;
  logic [31:0] reg_rdata_before;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n || !reset_done) begin
      reg_ack_before <= 1'b0;
      reg_req_before <= 1'b0;
    end else begin
      if (reg_ack && !reg_ack_before && !reg_req)
        fail("reg_ack rose while reg_req was low");
      if (!reg_ack && reg_ack_before && reg_req_before && reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && reg_ack_before && reg_req && !reg_write && reg_rdata !== reg_rdata_before)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                       reg_rdata_before, reg_rdata));
      reg_ack_before   <= reg_ack;
      reg_req_before   <= reg_req;
      reg_rdata_before <= reg_rdata;
    end
  end

  always @(posedge clk_reg)
    if (reset_done && !rst_reg_n && reg_ack)
      fail("reg_ack high during a register reset");

  // RECORDS
  // Record k is offered no earlier than its slot in a fixed schedule, so a
  // stall delays the next record only while the block is behind.
  task automatic send_records(input bit second);
    int count;
    int beat;
    bit taken;
    longint schedule;
    logic [79:0] line;
    count = second ? beat_after_count : beat_count;
    beat  = 0;
    @(posedge clk_core);
    #(DRIVE_NS);
    schedule = core_cycle;
    while (beat < count) begin
      while (core_cycle < schedule) begin
        rec_valid = 1'b0;
        if (idle_noise) begin
          rec_data = {$urandom, $urandom};
          rec_last = 1'($urandom);
        end
        @(posedge clk_core);
        #(DRIVE_NS);
      end
      records_offered++;
      schedule = schedule + longint'(record_spacing);
      forever begin
        line = second ? beats_after[beat] : beats[beat];
        if (line[68] && !pause_released) begin
          rec_valid      = 1'b0;
          records_paused = 1'b1;
          wait (pause_released);
          @(posedge clk_core);
          #(DRIVE_NS);
        end
        rec_valid = 1'b1;
        rec_data  = line[63:0];
        rec_last  = line[64];
        do begin
          @(posedge clk_core);
          taken = rec_ready;
          #(DRIVE_NS);
        end while (!taken);
        beat++;
        if (line[64] || beat >= count)
          break;
        if (idle_noise && $urandom_range(3, 0) == 0) begin
          rec_valid = 1'b0;
          rec_data  = {$urandom, $urandom};
          rec_last  = 1'($urandom);
          repeat ($urandom_range(3, 1)) begin
            @(posedge clk_core);
            #(DRIVE_NS);
          end
        end
      end
      rec_valid = 1'b0;
    end
  endtask

  // Record starts and stalls, measured at the port
  logic rec_first_beat;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_first_beat <= 1'b1;
      stall_run      <= 0;
    end else begin
      if (rec_valid && rec_ready) begin
        last_progress <= core_cycle;
        if (rec_first_beat) begin
          records_taken <= records_taken + 1;
          if (records_taken == 0)
            first_record_cycle <= core_cycle;
          last_record_cycle <= core_cycle;
          if (records_taken == FULL_WINDOW + GROUP)
            load_from_ns <= $realtime;
        end
        rec_first_beat <= rec_last;
        load_to_ns     <= $realtime;
      end
      if (rec_valid && !rec_ready) begin
        stall_run <= stall_run + 1;
        if (stall_run + 1 > stall_longest)
          stall_longest <= stall_run + 1;
      end else begin
        stall_run <= 0;
      end
    end
  end

  // The first beat of a second stream waits for the flush before it. After that beat
  // only the stream itself may hold rec_ready low.
  bit second_taken = 1'b0;
  int second_stall_longest = 0;

  always @(posedge clk_core) begin
    if (second_stream && rec_valid && rec_ready)
      second_taken <= 1'b1;
    if (second_taken && stall_run > second_stall_longest)
      second_stall_longest <= stall_run;
  end

  // CODESTREAM
  always @(posedge clk_core) begin
    if (!cs_toggle) begin
      cs_ready <= 1'b1;
    end else if (cs_stall_left > 0) begin
      cs_ready      <= 1'b0;
      cs_stall_left <= cs_stall_left - 1;
    end else if ($urandom_range(15, 0) == 0) begin
      cs_ready      <= 1'b0;
      cs_stall_left <= int'($urandom_range(40, 1));
    end else begin
      cs_ready <= !cs_ready;
    end
  end

  function automatic bit keep_is_packed(input logic [7:0] keep);
    return keep != 8'd0 && ((keep + 8'd1) & keep) == 8'd0;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && cs_valid && cs_ready && !finished) begin
      last_progress <= core_cycle;
      if (!compare_on) begin
        words_before_reset++;
        if (!(cs_last ? keep_is_packed(cs_keep) : cs_keep == 8'hFF))
          fail($sformatf("word before the core reset: keep %02h with last %0b", cs_keep, cs_last));
      end else if (words_seen >= expected_count) begin
        fail($sformatf("word %0d is beyond the %0d expected: last=%0b keep=%02h data=%016h",
                       words_seen, expected_count, cs_last, cs_keep, cs_data));
        words_seen++;
      end else begin
        logic [75:0] want;
        logic [63:0] mask;
        want = expected[words_seen];
        for (int b = 0; b < 8; b++)
          mask[8*b +: 8] = {8{want[64 + b]}};
        if (cs_last !== want[72] || cs_keep !== want[71:64] || (cs_data & mask) !== (want[63:0] & mask))
          fail($sformatf("word %0d (byte %0d): expected last=%0b keep=%02h data=%016h, seen last=%0b keep=%02h data=%016h",
                         words_seen, 8 * words_seen, want[72], want[71:64], want[63:0] & mask,
                         cs_last, cs_keep, cs_data));
        words_seen++;
      end
    end
  end

  // Once offered, a word and a request are held unchanged until taken
  cs_held: assert property (@(posedge clk_core) disable iff (!rst_core_n)
                            cs_valid && !cs_ready |=> cs_valid && $stable(cs_data) && $stable(cs_keep) && $stable(cs_last))
    else fail("cs_valid dropped or cs_data, cs_keep or cs_last changed before the word was taken");

  seg_req_held: assert property (@(posedge clk_core) disable iff (!rst_core_n)
                                 seg_req_valid && !seg_req_ready |=> seg_req_valid && $stable(seg_req_addr))
    else fail("seg_req_valid dropped or seg_req_addr changed before the request was taken");

  // SEGMENT BUFFER CHECKS
  int  credit_errors;

  always @(posedge clk_core) begin
    if (outstanding > outstanding_peak)
      outstanding_peak <= outstanding;
    if (outstanding > RETURN_CREDITS && credit_errors == 0) begin
      credit_errors <= 1;
      fail($sformatf("%0d segment requests outstanding, more than the %0d-word return buffer",
                     outstanding, RETURN_CREDITS));
    end
    if (seg_overflows != 0 && credit_errors < 2) begin
      credit_errors <= 2;
      fail("segment buffer emulator queue overflow");
    end
  end

  // QUIET OUTPUTS
  always @(posedge clk_core or negedge clk_core) begin
    if (quiet_check && (rec_ready || seg_req_valid || cs_valid))
      fail($sformatf("core reset: rec_ready=%0b seg_req_valid=%0b cs_valid=%0b, all must be low",
                     rec_ready, seg_req_valid, cs_valid));
  end

  always @(posedge clk_core) begin
    if (reset_done && output_forbidden && (seg_req_valid || cs_valid))
      fail($sformatf("idle: seg_req_valid=%0b cs_valid=%0b with no records", seg_req_valid, cs_valid));
    if (drain_left > 0) begin
      if (seg_req_valid)
        fail($sformatf("segment request to %06h %0d cycles after the core reset, inside the %0d-cycle drain",
                       seg_req_addr, drain_check - drain_left, drain_check));
      if (drain_left == 1)
        returns_at_drain_end <= seg_returns;
      drain_left <= drain_left - 1;
    end
  end

  // WATCHDOG
  longint cycle_limit = 0;

  always @(posedge clk_core) begin
    if (!finished && core_cycle - last_progress > PROGRESS_TIMEOUT) begin
      fail($sformatf("watchdog: no record or codestream transfer for %0d core cycles (%0d of %0d words)",
                     PROGRESS_TIMEOUT, words_seen, expected_count));
      finish_run();
    end
    if (!finished && cycle_limit > 0 && core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));
      finish_run();
    end
  end

  // RESETS
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    #0.1;
    quiet_check = 1'b1;
    if (rec_ready || seg_req_valid || cs_valid)
      fail($sformatf("core reset asserted: rec_ready=%0b seg_req_valid=%0b cs_valid=%0b, all must fall at once",
                     rec_ready, seg_req_valid, cs_valid));
  endtask

  // Release between clock edges, then watch the first core cycle after it
  task automatic release_core_reset();
    @(posedge clk_core);
    #(period_ns * 0.37);
    rst_core_n = 1'b1;
    ready_hold = 1'b0;
    returns_at_release = seg_returns;
    drain_left = drain_check;
    quiet_release = 2;
  endtask

  // Low outputs are checked up to the second clk_core edge after the release
  always @(posedge clk_core) begin
    if (quiet_release > 0) begin
      if (quiet_release == 1)
        quiet_check <= 1'b0;
      quiet_release <= quiet_release - 1;
    end
  end

  // Register reset, two clk_reg edges after it is armed
  initial begin
    forever begin
      wait (reg_reset_armed);
      @(posedge clk_reg);
      @(posedge clk_reg);
      #11.3;
      rst_reg_n = 1'b0;
      reg_reset_armed = 1'b0;
    end
  end

  // Core reset, two clk_reg edges after it is armed. The register access
  // started with it must end while the reset is still held. If it hangs, the
  // reset is released to see the rest of the run.
  initial begin
    int waited;
    forever begin
      wait (core_reset_armed);
      @(posedge clk_reg);
      @(posedge clk_reg);
      #7.3;
      requests_at_reset = seg_requests;
      asserted_at = $realtime;
      assert_core_reset();
      waited = 0;
      while (!reset_read_done && waited < RESET_ACCESS_LIMIT) begin
        @(posedge clk_reg);
        waited++;
      end
      if (!reset_read_done) begin
        fail($sformatf("status read of COMMITTED met the core reset: no reg_ack after %0d clk_reg cycles with rst_core_n held low, releasing the reset",
                       RESET_ACCESS_LIMIT));
        released_early = 1'b1;
        release_core_reset();
      end
      core_reset_armed = 1'b0;
    end
  end

  initial begin
    wait (records_started);
    if (reg_reset_record != 32'hFFFF_FFFF)
      register_reset_sequence();
    reg_reset_done = 1'b1;
  end

  // THRESHOLD and OVER_BUDGET of each update, read two groups after it starts
  initial begin
    logic [31:0] value;
    wait (records_started);
    for (int i = 0; i < update_count; i++) begin
      wait (records_offered > int'(update_lines[i][55:32]));
      read_register(CORE_STATUS, value);
      if (value[31:16] !== update_lines[i][31:16] || value[2] !== update_lines[i][2])
        fail($sformatf("update %0d, CORE_STATUS read at record %0d: expected THRESHOLD %04h OVER_BUDGET %0b, seen THRESHOLD %04h OVER_BUDGET %0b",
                       i, update_lines[i][55:32], update_lines[i][31:16], update_lines[i][2], value[31:16], value[2]));
    end
    if (search_count > 0)
      read_search_results();
    updates_done = 1'b1;
  end

  // SEQUENCES
  task automatic register_reset_sequence();
    logic [31:0] ignored;
    bit dropped;
    wait (records_offered > int'(reg_reset_record));
    acquire_port();
    $display("REG RESET at record %0d, t=%0.1f ns", reg_reset_record, $realtime);

    // A LOAD of the unchanged configuration meets the reset
    reg_reset_armed = 1'b1;
    reg_access(1'b1, COMMAND, LOAD, ignored, dropped);
    wait (!reg_reset_armed);
    if (dropped)
      $display("REG RESET: LOAD dropped");
    else
      $display("REG RESET: LOAD completed before the reset");
    repeat (5) @(posedge clk_reg);
    #17.9;
    rst_reg_n = 1'b1;

    // First access in the first clk_reg cycle after the release
    expect_register_raw(ALLOWANCE, 32'd0, "first access after the register reset");
    for (int i = 0; i < CONFIG_COUNT; i++)
      expect_register_raw(CONFIG_ADDRESS[i], CONFIG_RESET[i], "after the register reset");
    release_port();
  endtask

  task automatic expect_register_raw(input logic [7:0] address, input logic [31:0] value, input string when);
    logic [31:0] seen;
    read_register_raw(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %02h expected %08h, seen %08h", when, address, value, seen));
  endtask

  task automatic core_reset_sequence();
    logic [31:0] aborted_value;
    logic [31:0] port_status;
    logic [31:0] committed;
    logic [31:0] update_cycles;
    longint waited;

    acquire_port();
    poll_on = 1'b0;

    // Return credits in use, if the traffic allows. Once five words are outstanding at the
    // segment buffer, seg_req_ready is held low until the reset ends. The emulator registers
    // ready, so one more request may still be taken, and the next two fill the block's
    // two-entry request buffer before the reset arrives.
    waited = 0;
    while (outstanding < RETURN_CREDITS - 3 && waited < 30000) begin
      @(posedge clk_core);
      waited++;
    end
    if (outstanding == 0) begin
      fail("core_reset: no segment request outstanding when the core reset was due");
      release_port();
      return;
    end
    ready_hold = 1'b1;
    repeat (REQUEST_HOLD) @(posedge clk_core);
    if (!seg_req_valid)
      fail("core_reset: no segment request waiting under seg_req_ready low when the core reset was due");
    $display("CORE RESET with %0d segment requests outstanding and one or more waiting, t=%0.1f ns",
             outstanding, $realtime);

    // A status read from the core meets the reset
    reset_read_done  = 1'b0;
    released_early   = 1'b0;
    core_reset_armed = 1'b1;
    read_register_raw(COMMITTED, aborted_value);
    reset_read_done = 1'b1;
    wait (!core_reset_armed);

    if (!released_early) begin
      read_register_raw(PORT_STATUS, port_status);
      if (!port_status[0])
        fail($sformatf("PORT_STATUS %08h during the core reset: CORE_RESET must be 1", port_status));
      if (port_status[1] && aborted_value != 32'd0)
        fail($sformatf("status read met the core reset: ABORTED set but read data %08h, must be 0", aborted_value));
      if (port_status[1])
        $display("CORE RESET: status read aborted, data %08h", aborted_value);
      else
        $display("CORE RESET: status read answered before the reset, data %08h", aborted_value);

      while ($realtime - asserted_at < 64.0 * period_ns)
        @(posedge clk_core);
      release_core_reset();
    end else begin
      $display("CORE RESET: status read ended after the release, data %08h", aborted_value);
    end
    compare_on = 1'b1;

    // First access in the first clk_reg cycle after the release
    read_register_raw(COMMITTED, committed);
    if (committed != 32'd0)
      fail($sformatf("first access after the core reset: COMMITTED %08h, must be 0", committed));
    read_register_raw(PORT_STATUS, port_status);
    if (port_status[0] || (port_status[1] && !(released_early && aborted_value == 32'd0)))
      fail($sformatf("PORT_STATUS %08h after the core reset, must be 0", port_status));
    read_register_raw(UPDATE_CYCLES, update_cycles);
    if (update_cycles != 32'd0)
      fail($sformatf("UPDATE_CYCLES %08h after the core reset, must be 0", update_cycles));
    last_committed = 32'd0;
    last_misframed = 16'd0;
    release_port();
    poll_on = 1'b1;
  endtask

  // Old returns must keep coming after the release, and end inside the drain
  task automatic check_old_returns();
    longint old_after_release;
    old_after_release = requests_at_reset - returns_at_release;
    $display("CORE RESET: %0d old segment words returned after the release", old_after_release);
    if (old_after_release <= 0)
      fail("core_reset: no old segment word returned after the reset ended");
    if (returns_at_drain_end < requests_at_reset)
      fail($sformatf("core_reset: %0d old segment words still outstanding at the end of the %0d-cycle drain",
                     requests_at_reset - returns_at_drain_end, drain_check));
  endtask

  // A status read that the core has answered meets a core reset before the register
  // side has taken the answer. It completes with the value read, or, where the reset
  // won the race, as aborted with data 0.
  task automatic answered_read_reset();
    logic [31:0] value;
    logic [31:0] expected_committed;
    logic [31:0] port_status;
    logic [31:0] after;
    bit known;

    known = 1'b0;
    for (int i = 0; i < status_count; i++)
      if (status_lines[i][39:32] == COMMITTED) begin
        expected_committed = status_lines[i][31:0];
        known = 1'b1;
      end
    if (!known) begin
      fail("answered read: expected_status.hex has no COMMITTED");
      return;
    end

    acquire_port();
    fork
      read_register_raw(COMMITTED, value);
      begin
        @(posedge reg_req);
        #(ANSWER_RESET_NS);
        assert_core_reset();
      end
    join

    read_register_raw(PORT_STATUS, port_status);
    if (!port_status[0])
      fail($sformatf("PORT_STATUS %08h during the second core reset: CORE_RESET must be 1", port_status));
    if (port_status[1]) begin
      $display("SECOND CORE RESET: COMMITTED read aborted, data %08h", value);
      if (value != 32'd0)
        fail($sformatf("COMMITTED read met the core reset: ABORTED set but read data %08h, must be 0", value));
    end else begin
      $display("SECOND CORE RESET: COMMITTED read answered before the reset, data %08h", value);
      if (value != expected_committed)
        fail($sformatf("COMMITTED read answered before the core reset: data %08h, expected %08h",
                       value, expected_committed));
    end

    repeat (16) @(posedge clk_core);
    release_core_reset();
    read_register_raw(COMMITTED, after);
    if (after != 32'd0)
      fail($sformatf("first access after the second core reset: COMMITTED %08h, must be 0", after));
    read_register_raw(UPDATE_CYCLES, after);
    if (after != 32'd0)
      fail($sformatf("UPDATE_CYCLES %08h after the second core reset, must be 0", after));
    read_register_raw(PORT_STATUS, after);
    if (after != 32'd0)
      fail($sformatf("PORT_STATUS %08h after the second core reset, must be 0", after));
    release_port();
  endtask

  // The second stream is offered as soon as the FLUSH is written and waits under
  // rec_ready low until the flush ends. No register access comes between the two
  // flushes, so the poller is stopped before the first one.
  task automatic stream_after_flush();
    poll_on = 1'b0;
    write_register(COMMAND, FLUSH);
    second_stream = 1'b1;
    send_records(1'b1);
    $display("SECOND STREAM: longest rec_ready stall after its first beat %0d cycles", second_stall_longest);
    if (second_stall_longest > STALL_LIMIT)
      fail($sformatf("rec_ready was low for %0d cycles in the stream after the flush, limit %0d",
                     second_stall_longest, STALL_LIMIT));
    repeat (FLUSH_DELAY) @(posedge clk_core);
    write_register(COMMAND, FLUSH);
  endtask

  // CORE_STATUS back to back, holding the port, until the last search of searches.hex has
  // been read. A read gives the search last seen or the next one with other fields, so a
  // read that mixes two searches fails. Reads before the first search give the reset value 0.
  function automatic logic [16:0] search_pair(input int index);
    if (index < 0)
      return 17'd0;
    return {search_lines[index][31:16], search_lines[index][2]};
  endfunction

  task automatic read_search_results();
    logic [31:0] value;
    logic [16:0] pair;
    bit          pair_read [MAX_SEARCHES];
    int          current;
    int          next;
    int          final_change;
    int          reads;
    int          changes;
    bit          found;

    // The reads end at the first search of the last run of equal results
    final_change = search_count - 1;
    while (final_change > 0 && search_pair(final_change - 1) == search_pair(search_count - 1))
      final_change--;

    for (int i = 0; i < search_count; i++)
      pair_read[i] = 1'b0;
    current = -1;
    reads   = 0;
    changes = 0;
    acquire_port();
    while (current < final_change && !finished) begin
      read_register_raw(CORE_STATUS, value);
      reads++;
      pair = {value[31:16], value[2]};
      if (value[15:3] != 13'd0)
        fail($sformatf("CORE_STATUS read %0d: %08h has reserved bits set", reads, value));
      if (pair != search_pair(current)) begin
        next = current + 1;
        while (next < search_count - 1 && search_pair(next) == search_pair(current))
          next++;
        if (next < search_count && pair == search_pair(next)) begin
          current = next;
          changes++;
        end else begin
          fail($sformatf("CORE_STATUS read %0d: %08h gives THRESHOLD %04h OVER_BUDGET %0b, neither search %0d (%04h %0b) nor search %0d (%04h %0b)",
                         reads, value, value[31:16], value[2], current, search_pair(current) >> 1,
                         search_pair(current) & 17'd1, next, search_pair(next) >> 1, search_pair(next) & 17'd1));
        end
      end
      if (current >= 0 && pair == search_pair(current))
        pair_read[current] = 1'b1;
    end
    release_port();
    $display("SEARCH READS: %0d CORE_STATUS reads over %0d searches, %0d changes of result seen",
             reads, search_count, changes);

    // Every result of the list was read at least once
    for (int i = 0; i < search_count; i++) begin
      found = 1'b0;
      for (int j = 0; j < search_count; j++)
        if (pair_read[j] && search_pair(j) == search_pair(i))
          found = 1'b1;
      if (!found) begin
        fail($sformatf("no CORE_STATUS read gave THRESHOLD %04h OVER_BUDGET %0b of search %0d",
                       search_pair(i) >> 1, search_pair(i) & 17'd1, i));
        break;
      end
    end
  endtask

  // The coders hold a beat back inside a record. ENABLE goes low with a LOAD, and then a
  // FLUSH must take the rest of the record and end on its own.
  task automatic flush_paused_record();
    logic [31:0] status;
    longint written;
    int polls;
    wait (records_paused);
    write_register(CONTROL, 32'd0);
    write_register(COMMAND, LOAD);
    wait_load_done();
    write_register(COMMAND, FLUSH);
    written = core_cycle;

    polls = 0;
    do begin
      read_register(CORE_STATUS, status);
      polls++;
    end while (!status[0] && polls < 8);
    if (!status[0])
      fail($sformatf("CORE_STATUS %08h after the FLUSH: FLUSH_BUSY low with a record open", status));
    $display("FLUSH with beat %0d held back, ENABLE 0, CORE_STATUS %08h", pause_beat, status);
    pause_released = 1'b1;

    while (status[0] && core_cycle - written <= FLUSH_BUSY_LIMIT)
      read_register(CORE_STATUS, status);
    if (status[0])
      fail($sformatf("FLUSH_BUSY still high %0d core cycles after the FLUSH, limit %0d",
                     core_cycle - written, FLUSH_BUSY_LIMIT));
    else
      $display("FLUSH_BUSY fell %0d core cycles after the FLUSH", core_cycle - written);
    flush_polled = 1'b1;
  endtask

  initial begin
    wait (records_started);
    if (pause_beat >= 0)
      flush_paused_record();
  end

  // Longest update against the update limit, in runs where the output and the segment
  // buffer keep up. Elsewhere a commit may wait for ring entries for longer than the
  // 12-bit field holds, so the value is only printed. Runs without an update compare
  // UPDATE_CYCLES with 0 in expected_status.hex.
  task automatic check_update_cycles();
    logic [31:0] cycles;
    for (int i = 0; i < status_count; i++)
      if (status_lines[i][39:32] == UPDATE_CYCLES)
        return;
    read_register(UPDATE_CYCLES, cycles);
    $display("UPDATE_CYCLES %0d", cycles);
    if (update_limit_on && (cycles < UPDATE_MIN || cycles > UPDATE_MAX))
      fail($sformatf("UPDATE_CYCLES %0d after a run with updates, must lie in %0d to %0d",
                     cycles, UPDATE_MIN, UPDATE_MAX));
  endtask

  task automatic idle_period();
    logic [31:0] value;
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    for (int i = 0; i < 8; i++) begin
      repeat (IDLE_CYCLES / 8) @(posedge clk_core);
      case (i % 4)
        0: read_register(CORE_STATUS, value);
        1: read_register(MISFRAMED, value);
        2: read_register(COMMITTED, value);
        default: read_register(BALANCE, value);
      endcase
    end
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
  endtask

  task automatic wait_output();
    while (words_seen < expected_count)
      @(posedge clk_core);
  endtask

  // Wait for the segment traffic to end, with no extra codestream word
  task automatic settle();
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < SETTLE_CYCLES) begin
      @(posedge clk_core);
      waited++;
      if (outstanding == 0 && !seg_req_valid)
        quiet++;
      else
        quiet = 0;
      if (waited > 20 * SETTLE_CYCLES) begin
        fail($sformatf("segment requests still running %0d cycles after the last word", waited));
        return;
      end
    end
  endtask

  task automatic report_workload();
    logic [31:0] cycles;
    real rate;
    read_register(UPDATE_CYCLES, cycles);
    $display("FIGURE update_cycles %0d", cycles[11:0]);
    if (records_taken > 1 && last_record_cycle > first_record_cycle) begin
      rate = real'(records_taken - 1) / (real'(last_record_cycle - first_record_cycle) * period_ns * 1.0e-9);
      $display("RATE %0d records in %0d cycles, %0.4f M blocks/s, longest rec_ready stall %0d cycles",
               records_taken, last_record_cycle - first_record_cycle, rate / 1.0e6, stall_longest);
      $display("FIGURE record_rate_kblocks %0d", longint'(rate / 1.0e3));
      if (rate < RATE_MIN)
        fail($sformatf("record rate %0.4f M blocks/s is below %0.2f M", rate / 1.0e6, RATE_MIN / 1.0e6));
    end
    if (stall_longest > STALL_LIMIT)
      fail($sformatf("rec_ready was low for %0d cycles under an offered beat, limit %0d", stall_longest, STALL_LIMIT));
    $display("FIGURE load_from_ns %0d", longint'(load_from_ns));
    $display("FIGURE load_to_ns %0d", longint'(load_to_ns));
  endtask

  // MAIN
  initial begin
    // Both resets fall only after the synchronizers have clocked in a high, so that
    // flops behind a stopped clock gate see a falling reset edge
    rst_core_n         = 1'b1;
    rst_reg_n          = 1'b1;
    #100;
    rst_core_n         = 1'b0;
    rst_reg_n          = 1'b0;
    rec_valid          = 1'b0;
    rec_data           = 64'd0;
    rec_last           = 1'b0;
    cs_ready           = 1'b0;
    reg_req            = 1'b0;
    reg_write          = 1'b0;
    reg_addr           = 8'd0;
    reg_wdata          = 32'd0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = 8'd0;
    ready_toggle       = 1'b0;
    ready_hold         = 1'b0;
    idle_noise         = 1'b0;
    latency_min        = 4;
    latency_max        = 16;
    errors             = 0;
    finished           = 1'b0;
    core_cycle         = 0;
    last_progress      = 0;
    cycle_limit        = 0;
    compare_on         = 1'b1;
    words_seen         = 0;
    words_before_reset = 0;
    records_offered    = 0;
    records_taken      = 0;
    first_record_cycle = 0;
    last_record_cycle  = 0;
    load_from_ns       = 0.0;
    load_to_ns         = 0.0;
    stall_run          = 0;
    stall_longest      = 0;
    cs_toggle          = 1'b0;
    cs_stall_left      = 0;
    output_forbidden   = 1'b0;
    quiet_check        = 1'b0;
    drain_left         = 0;
    reg_port_busy      = 1'b0;
    poll_on            = 1'b0;
    last_committed     = 32'd0;
    last_misframed     = 16'd0;
    outstanding_peak   = 0;
    access_count       = 0;
    update_limit_on    = 1'b1;
    second_stream      = 1'b0;
    credit_errors      = 0;
    returns_at_release = 0;
    requests_at_reset  = 0;
    returns_at_drain_end = 0;
    asserted_at        = 0.0;
    quiet_release      = 0;
    reg_reset_armed    = 1'b0;
    core_reset_armed   = 1'b0;
    reset_read_done    = 1'b0;
    released_early     = 1'b0;
    records_started    = 1'b0;
    reg_reset_done     = 1'b0;
    void'($urandom(32'h5EED_0C0D));

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    load_case();

    // Segment buffer and codestream profile of the run
    case (test_name)
      "workload":     begin latency_min = 8;   latency_max = 20;  end
      // The update limit holds only while the output and the segment buffer keep up
      "backpressure": begin latency_min = 2;   latency_max = 12;  ready_toggle = 1'b1; cs_toggle = 1'b1; idle_noise = 1'b1; update_limit_on = 1'b0; end
      "latency":      begin latency_min = 8;   latency_max = 200; update_limit_on = 1'b0; end
      // Old returns outlast the core reset but end inside the drain
      "core_reset":   begin latency_min = 180; latency_max = 240; compare_on = 1'b0; update_limit_on = 1'b0; end
      "idle":         output_forbidden = 1'b1;
      default: ;
    endcase
    cycle_limit = 400000 + longint'(block_count) * (longint'(record_spacing) + 400);

    // Both resets released at odd times, apart from each other
    #163.1;
    rst_core_n = 1'b1;
    #44.2;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    reset_done = 1'b1;

    check_config_reset("after power-up reset");
    expect_register(PORT_STATUS, 32'd0, "after power-up reset");
    if (test_name == "idle")
      check_register_map();
    configure();
    poll_on = (test_name != "idle");

    records_started = 1'b1;
    send_records(1'b0);
    wait (reg_reset_done && updates_done);

    if (test_name == "core_reset") begin
      core_reset_sequence();
      send_records(1'b1);
    end

    // A held-back beat means that the FLUSH has been written already
    if (pause_beat >= 0) begin
      wait (flush_polled);
    end else if (ends_with_flush) begin
      repeat (FLUSH_DELAY) @(posedge clk_core);

      // Both bits: a load of the unchanged configuration goes first, then the flush
      if (test_name == "precincts") begin
        write_register(COMMAND, LOAD | FLUSH);
        wait_load_done();
      end else if (beat_after_count > 0) begin
        stream_after_flush();
      end else begin
        write_register(COMMAND, FLUSH);
      end
    end

    if (test_name == "idle")
      idle_period();

    wait_output();
    settle();
    poll_on = 1'b0;
    check_status();
    check_update_cycles();
    if (test_name == "workload")
      report_workload();
    if (test_name == "core_reset") begin
      check_old_returns();
      $display("CORE RESET: %0d words before the reset, not compared", words_before_reset);
      answered_read_reset();
    end
    finish_run();
  end

endmodule
