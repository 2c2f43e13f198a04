`timescale 1ns/1ps

module l2f_tb;
  import l2f_model_pkg::*;

  localparam int STREAMS = 4;
  localparam int READ_LATENCY = 6;
  localparam int QUEUE_ENTRIES = 4;
  localparam int RESET_CYCLES = 8;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 100000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic tp_req_valid = 1'b0;
  wire tp_req_ready;
  logic [1:0] tp_req_op = '0;
  logic [9:0] tp_req_line = '0;
  logic [1:0] tp_req_sector = '0;
  logic [7:0] tp_req_tag = '0;
  logic [1023:0] tp_req_data = '0;
  logic [127:0] tp_req_mask = '0;

  logic cmd_valid = 1'b0;
  wire [7:0] cmd_ready;
  logic [255:0] cmd_data = '0;

  wire rr_valid;
  wire [7:0] rr_tag;
  wire [255:0] rr_data;
  wire rr_sector_valid;

  wire cmp_valid;
  wire [15:0] cmp_data;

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

  wire [47:0] scan_out;

  l2f_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .tp_req_valid   (tp_req_valid),
    .tp_req_ready   (tp_req_ready),
    .tp_req_op      (tp_req_op),
    .tp_req_line    (tp_req_line),
    .tp_req_sector  (tp_req_sector),
    .tp_req_tag     (tp_req_tag),
    .tp_req_data    (tp_req_data),
    .tp_req_mask    (tp_req_mask),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rr_valid       (rr_valid),
    .rr_tag         (rr_tag),
    .rr_data        (rr_data),
    .rr_sector_valid(rr_sector_valid),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (48'b0),
    .scan_out       (scan_out)
  );

  l2f_port_rules #(
    .STREAMS(STREAMS)
  ) rules (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .tp_req_valid   (tp_req_valid),
    .tp_req_ready   (tp_req_ready),
    .tp_req_op      (tp_req_op),
    .tp_req_line    (tp_req_line),
    .tp_req_sector  (tp_req_sector),
    .tp_req_tag     (tp_req_tag),
    .tp_req_data    (tp_req_data),
    .tp_req_mask    (tp_req_mask),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rr_valid       (rr_valid),
    .rr_sector_valid(rr_sector_valid),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  // run state
  l2f_model model = new(STREAMS);
  l2f_random random;
  l2f_random wiggle = new(7);
  string test_name = "";
  longint seed = 1;
  string section_name = "start";
  int section_failures = 0;
  string summary[$];
  int failures = 0;
  bit keep_going = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: edge %0d: %s", section_name, cycle, message);
    if (!keep_going)
      $error("%s", message);
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic section(string name);
    section_name = name;
    section_failures = failures;
    $display("SECTION %s at edge %0d", name, cycle);
  endtask

  task automatic section_end();
    summary.push_back($sformatf("%s: %s", section_name, (failures == section_failures) ? "pass" : "FAIL"));
  endtask

  // core monitor state
  // the checks start once the first reset has been sampled at 4 edges, when every register has been reset
  bit armed = 1'b0;
  int power_up_low = 0;
  bit core_reset_hold = 1'b0;
  longint reset_release_edge = -1000;
  bit tp_ready_since_release = 1'b0;
  longint last_partial_edge = -1000;
  int max_quiet_latency = 0;
  int max_latency = 0;
  int quiet_reads = 0;
  int tp_transfers = 0;
  int commands_accepted = 0;
  int completions = 0;

  l2f_entry_queue entries[9];
  l2f_occupancy_check occupancy_checks[$];
  int low_run[9] = '{default: 0};
  int full_queue_cycles = 0;

  // tag-pipeline driver
  l2f_tp_item tp_queue[$];
  l2f_tp_item tp_current;
  int tp_gap_percent = 0;
  int tp_tag = 0;

  function automatic l2f_tp_item tp_request(int op, int line, int sector = 0, bit [1023:0] data = '0,
                                            bit [127:0] mask = '0, longint at_edge = 0);
    l2f_tp_item item = new();
    item.op = op;
    item.line = line;
    item.sector = sector;
    item.tag = tp_tag;
    item.data = data;
    item.mask = mask;
    item.at_edge = at_edge;
    tp_tag = (tp_tag + 1) % 256;
    tp_queue.push_back(item);
    return item;
  endfunction

  function automatic void drive_tp();
    if (tp_current == null && tp_queue.size() != 0 && tp_queue[0].at_edge <= cycle + 1 &&
        !(tp_gap_percent != 0 && random.chance(tp_gap_percent)))
      tp_current = tp_queue.pop_front();
    if (tp_current != null) begin
      tp_req_valid = 1'b1;
      tp_req_op = tp_current.op;
      tp_req_line = tp_current.line;
      tp_req_sector = tp_current.sector;
      tp_req_tag = tp_current.tag;
      tp_req_data = tp_current.data;
      tp_req_mask = tp_current.mask;
    end
    else begin
      tp_req_valid = 1'b0;
      tp_req_op = wiggle.next();
      tp_req_line = wiggle.next();
      tp_req_sector = wiggle.next();
      tp_req_tag = wiggle.next();
      tp_req_data = wiggle.bits1024();
      tp_req_mask = wiggle.bits128();
    end
  endfunction

  // command driver, acting as the crossbar: a command goes out only with its stream's ready high
  l2f_command_item cmd_queue[$];
  l2f_command_item cmd_current;
  int cmd_pause = 0;
  bit cmd_force = 1'b0;
  int command_tag = 0;

  function automatic l2f_command_item command(bit [255:0] raw, longint at_edge = 0);
    l2f_command_item item = new();
    item.raw = raw;
    item.at_edge = at_edge;
    item.stream = raw[6:4];
    cmd_queue.push_back(item);
    return item;
  endfunction

  function automatic int next_tag();
    command_tag = (command_tag + 1) % 256;
    return command_tag;
  endfunction

  function automatic void drive_command();
    if (cmd_current == null && cmd_pause == 0) begin
      bit [7:0] blocked = '0;
      for (int i = 0; i < cmd_queue.size(); i++) begin
        l2f_command_item item = cmd_queue[i];
        bit due = item.at_edge <= cycle + 1;
        bit ready = cmd_ready[item.stream] === 1'b1 || (cmd_force && due);
        if (due && !blocked[item.stream] && ready) begin
          cmd_current = item;
          cmd_queue.delete(i);
          break;
        end
        blocked[item.stream] = 1'b1;
      end
    end
    if (cmd_current != null) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_current.raw;
    end
    else begin
      cmd_valid = 1'b0;
      cmd_data = {wiggle.next(), wiggle.next(), wiggle.next(), wiggle.next()};
    end
  endfunction

  task automatic pause_commands();
    cmd_pause++;
    while (cmd_current != null)
      step();
  endtask

  task automatic resume_commands();
    cmd_pause--;
  endtask

  // Inputs are driven at the falling edge. Neither ready may follow them before the next rising edge,
  // because both come from registers only.
  always @(negedge clk) begin : drive
    logic [8:0] ready_before;
    ready_before = {tp_req_ready, cmd_ready};
    drive_tp();
    drive_command();
    #(period_ns / 4.0);
    if (armed && ready_before !== {tp_req_ready, cmd_ready})
      fail($sformatf("ready changed between clock edges: %03h to %03h", ready_before, {tp_req_ready, cmd_ready}));
  end

  // A fence and every descriptor behind it are in the queue until the fence completes, which shows at the
  // port up to 8 cycles later. So an acceptance at edge a needs room once the fences seen complete by a + 8
  // are taken out, and it is checked at a + 9.
  function automatic void check_occupancy(l2f_occupancy_check check);
    int first = -1;
    int held;
    foreach (check.entries[i]) begin
      l2f_fence fence = check.entries[i].fence;
      if (fence != null && (fence.completed == NEVER || fence.completed > check.accepted + 8)) begin
        first = i;
        break;
      end
    end
    held = (first < 0) ? 0 : check.entries.size() - first;
    if (check.queue == ABSENT_SLOT && held > 0)
      fail($sformatf("an absent-stream command was accepted at %0d while the slot held a fence", check.accepted));
    if (check.queue < ABSENT_SLOT && held >= QUEUE_ENTRIES)
      fail($sformatf("stream %0d accepted a command at %0d while its queue held %0d descriptors", check.queue,
                     check.accepted, held));
  endfunction

  function automatic void flush_bench();
    foreach (entries[q])
      entries[q] = new();
    occupancy_checks.delete();
    foreach (low_run[q])
      low_run[q] = 0;
  endfunction

  function automatic void check_reset_quiet();
    if (core_reset_hold && (tp_req_ready !== 1'b0 || cmd_ready !== 8'b0 || rr_valid !== 1'b0 || cmp_valid !== 1'b0))
      fail($sformatf("port active in core reset: tp_req_ready %b cmd_ready %b rr_valid %b cmp_valid %b", tp_req_ready,
                     cmd_ready, rr_valid, cmp_valid));
  endfunction

  function automatic void observe_tp();
    if (tp_req_valid !== 1'b1 || tp_req_ready !== 1'b1)
      return;
    if (tp_current == null) begin
      fail("tag-pipeline transfer with no request presented");
      return;
    end
    tp_current.transferred = cycle;
    model.tp_transfer(cycle, tp_current);
    if (tp_current.read != null && cycle - last_partial_edge <= 4)
      tp_current.read.quiet = 1'b0;
    if (tp_current.op == 1 && tp_current.mask != '1)
      last_partial_edge = cycle;
    tp_transfers++;
    tp_current = null;
  endfunction

  function automatic void observe_command();
    int stream;
    int queue;
    l2f_occupancy_check check;
    l2f_acceptance result;
    if (cmd_valid !== 1'b1)
      return;
    stream = cmd_data[6:4];
    if (cmd_ready[stream] !== 1'b1)
      return;
    if (cmd_current == null) begin
      fail("command transfer with no command presented");
      return;
    end
    if (model.enable_changing)
      fail("bench: command accepted while STREAM_ENABLE was changing");

    queue = (stream < STREAMS) ? stream : ABSENT_SLOT;
    check = new();
    check.accepted = cycle;
    check.queue = queue;
    check.entries = entries[queue].items;
    occupancy_checks.push_back(check);

    result = model.accept_command(cycle, cmd_data);
    if (verbose)
      $display("edge %0d accepted %s: code %0d queued %0d lines %0d%s", cycle, result.descriptor.describe(),
               result.code, result.queued, result.lines, result.stopped ? " stopped" : "");
    cmd_current.accepted = cycle;
    cmd_current.code = result.code;
    cmd_current.fence = result.fence;
    cmd_current.queued = result.queued;
    if (result.queued && (queue < ABSENT_SLOT || result.fence != null)) begin
      l2f_entry entry = new();
      l2f_entry_queue held = entries[queue];
      entry.accepted = cycle;
      entry.fence = result.fence;
      held.items.push_back(entry);
    end
    commands_accepted++;
    cmd_current = null;
  endfunction

  function automatic void observe_read_return();
    l2f_read read;
    string message;
    int latency;
    if (rr_valid !== 1'b1)
      return;
    if ($isunknown(rr_tag) || $isunknown(rr_sector_valid) || (rr_sector_valid && $isunknown(rr_data))) begin
      fail("read return with unknown bits");
      return;
    end
    message = model.read_return(cycle, rr_tag, rr_data, rr_sector_valid, read);
    if (message != "")
      fail(message);
    if (read == null)
      return;
    latency = int'(cycle - 1 - read.start);
    read.latency = latency;
    if (latency < READ_LATENCY)
      fail($sformatf("read tag %0d returned after %0d edges", read.tag, latency));
    if (read.quiet) begin
      quiet_reads++;
      if (latency != READ_LATENCY)
        fail($sformatf("uncontended read tag %0d (line %0d) took %0d edges", read.tag, read.line, latency));
      if (latency > max_quiet_latency)
        max_quiet_latency = latency;
    end
    if (latency > max_latency)
      max_latency = latency;
  endfunction

  // After a fence completes, every line of the fills before it is read back at once, so a completion
  // that comes early shows as old data.
  function automatic void queue_readback();
    l2f_tp_item reads[$];
    bit seen[int];
    bit sparse = model.retired.size() > 64;
    foreach (model.retired[i]) begin
      l2f_writer writer = model.retired[i];
      int chosen = -1;
      for (int k = 0; k < 4; k++) begin
        int sector = (k + writer.line) % 4;
        if (writer.mask[32*sector +: 32] == 0 && !writer.mask[128 + sector])
          continue;
        if (sparse && chosen >= 0)
          continue;
        chosen = sector;
        if (!seen.exists(4 * writer.line + sector)) begin
          l2f_tp_item item = new();
          seen[4 * writer.line + sector] = 1'b1;
          item.op = 0;
          item.line = writer.line;
          item.sector = sector;
          item.tag = tp_tag;
          tp_tag = (tp_tag + 1) % 256;
          reads.push_back(item);
        end
      end
    end
    for (int i = reads.size() - 1; i >= 0; i--)
      tp_queue.push_front(reads[i]);
    model.retired.delete();
  endfunction

  function automatic void observe_completion();
    l2f_fence fence;
    l2f_entry_queue held;
    string message;
    int field;
    int queue;
    if (cmp_valid !== 1'b1)
      return;
    if ($isunknown(cmp_data)) begin
      fail("completion word has unknown bits");
      return;
    end
    message = model.complete(cycle, cmp_data, fence);
    if (verbose)
      $display("edge %0d completion %04h", cycle, cmp_data);
    if (message != "") begin
      fail(message);
      return;
    end
    completions++;
    field = cmp_data[10:8];
    queue = (field < STREAMS) ? field : ABSENT_SLOT;
    held = entries[queue];
    while (held.items.size() != 0 && held.items[0].accepted <= fence.accepted)
      void'(held.items.pop_front());
    queue_readback();
  endfunction

  function automatic void check_ready_rules();
    while (occupancy_checks.size() != 0 && occupancy_checks[0].accepted + 9 <= cycle)
      check_occupancy(occupancy_checks.pop_front());
    if (cmd_ready[7:STREAMS] !== {(8-STREAMS){cmd_ready[STREAMS]}})
      fail($sformatf("absent-stream ready bits differ: %b", cmd_ready));
    if (cmd_ready[0] === 1'b0 && cmd_ready[1] === 1'b1)
      full_queue_cycles++;
    if (cycle == reset_release_edge + 6 && !tp_ready_since_release)
      fail("tp_req_ready did not rise within 4 cycles of the unit leaving reset");
    if (core_reset_hold || cycle <= reset_release_edge + 4) begin
      foreach (low_run[q])
        low_run[q] = 0;
      return;
    end
    for (int q = 0; q <= STREAMS; q++) begin
      bit room = (q < STREAMS) ? entries[q].items.size() < QUEUE_ENTRIES : entries[ABSENT_SLOT].items.size() == 0;
      if (room && cmd_ready[q] !== 1'b1)
        low_run[q]++;
      else
        low_run[q] = 0;
      if (low_run[q] > 5) begin
        fail($sformatf("cmd_ready[%0d] stayed low for 5 cycles while its queue had room", q));
        low_run[q] = 0;
      end
    end
  endfunction

  function automatic void track_core_reset();
    if (rst_n === 1'b0) begin
      if (!core_reset_hold) begin
        model.core_reset(cycle);
        flush_bench();
      end
      core_reset_hold = 1'b1;
      power_up_low++;
      if (power_up_low >= 4)
        armed = 1'b1;
    end
    else if (core_reset_hold) begin
      core_reset_hold = 1'b0;
      reset_release_edge = cycle;
      model.core_reset_done(cycle);
      tp_ready_since_release = 1'b0;
    end
    else if (tp_req_ready === 1'b1) begin
      tp_ready_since_release = 1'b1;
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s: watchdog at %0d cycles", section_name, cycle_limit);
      $fatal(1, "watchdog");
    end
    if (armed) begin
      check_reset_quiet();
      observe_tp();
      observe_command();
      observe_read_return();
      observe_completion();
      check_ready_rules();
    end
    track_core_reset();
  end

  // register port monitor
  bit axil_armed = 1'b0;
  bit axil_reset_hold_seen = 1'b0;
  bit axil_reset_hold = 1'b0;
  int axil_resets = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;
  longint r_first_edge = 0;
  bit [11:0] write_address_seen = '0;
  bit [31:0] write_data_seen = '0;
  bit [3:0] write_strobe_seen = '0;
  bit [11:0] read_address_seen = '0;
  bit rvalid_waiting = 1'b0;
  bit [31:0] rdata_held = '0;
  bit [31:0] read_value = '0;
  bit axil_write_busy = 1'b0;
  bit axil_read_busy = 1'b0;

  always @(posedge axil_clk) begin : axil_monitor
    string message;
    if (axil_armed) begin
      if (axil_reset_hold && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 ||
                              axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
        fail("register port active in register reset");
      if (axil_awvalid && axil_awready === 1'b1) begin
        aw_count++;
        aw_edge = cycle;
        write_address_seen = axil_awaddr;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        w_count++;
        w_edge = cycle;
        write_data_seen = axil_wdata;
        write_strobe_seen = axil_wstrb;
      end
      if (axil_bvalid === 1'b1) begin
        if (!(aw_count > b_count && w_count > b_count))
          fail("write response with no write performed");
        if (axil_bresp !== 2'b00)
          fail($sformatf("bresp %b", axil_bresp));
        if (axil_bready) begin
          b_count++;
          model.register_write(write_address_seen, write_data_seen, write_strobe_seen,
                               (aw_edge > w_edge) ? aw_edge : w_edge, cycle);
        end
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_count++;
        ar_edge = cycle;
        read_address_seen = axil_araddr;
      end
      if (axil_rvalid === 1'b1) begin
        if (ar_count <= r_count)
          fail("read data with no read address");
        if (axil_rresp !== 2'b00)
          fail($sformatf("rresp %b", axil_rresp));
        if (!rvalid_waiting) begin
          rvalid_waiting = 1'b1;
          r_first_edge = cycle;
          rdata_held = axil_rdata;
        end
        else if (axil_rdata !== rdata_held) begin
          fail("rdata changed while rvalid waited for rready");
        end
        if (axil_rready) begin
          r_count++;
          rvalid_waiting = 1'b0;
          read_value = axil_rdata;
          if ($isunknown(axil_rdata))
            fail("register read data has unknown bits");
          message = model.check_register(read_address_seen, axil_rdata, ar_edge, r_first_edge);
          if (message != "")
            fail(message);
        end
      end
    end
    if (axil_rst_n === 1'b0) begin
      if (!axil_reset_hold) begin
        model.axil_reset();
        axil_resets++;
      end
      axil_reset_hold = 1'b1;
      axil_armed = axil_reset_hold_seen;
      axil_reset_hold_seen = 1'b1;
      rvalid_waiting = 1'b0;
      b_count = (aw_count > w_count) ? aw_count : w_count;
      aw_count = b_count;
      w_count = b_count;
      r_count = ar_count;
    end
    else begin
      axil_reset_hold = 1'b0;
    end
  end

  // register port driver; one write and one read at a time, driven half a clk cycle after an axil_clk edge
  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk !== 1'b1);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0,
                           int second_delay = 0, int response_delay = 0, bit synced = 0);
    int resets;
    int aw_before;
    int w_before;
    int b_before;
    int waited = 0;
    int response_wait = 0;
    bit address_done = 0;
    bit data_done = 0;
    bit changes_enable = address[11:2] == 0 && strobe[0];
    while (axil_write_busy)
      step();
    axil_write_busy = 1'b1;
    if (changes_enable) begin
      pause_commands();
      model.enable_changing = 1'b1;
    end
    if (!synced)
      axil_step();
    resets = axil_resets;
    aw_before = aw_count;
    w_before = w_count;
    b_before = b_count;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = order != 2;
    axil_wvalid = order != 1;
    forever begin
      axil_step();
      if (axil_resets != resets)
        break;
      if (aw_count > aw_before) begin
        axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (w_count > w_before) begin
        axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if ((order == 1 && address_done && !data_done && !axil_wvalid) ||
          (order == 2 && data_done && !address_done && !axil_awvalid)) begin
        if (waited >= second_delay) begin
          axil_wvalid = !data_done;
          axil_awvalid = !address_done;
        end
        waited++;
      end
      if (address_done && data_done) begin
        if (response_wait >= response_delay)
          axil_bready = 1'b1;
        response_wait++;
      end
      if (b_count > b_before)
        break;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (changes_enable) begin
      step(4);
      model.enable_changing = 1'b0;
      resume_commands();
    end
    axil_write_busy = 1'b0;
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value, input int ready_delay = 0,
                          input bit synced = 0);
    int resets;
    int ar_before;
    int r_before;
    int waited = 0;
    value = '0;
    while (axil_read_busy)
      step();
    axil_read_busy = 1'b1;
    if (!synced)
      axil_step();
    resets = axil_resets;
    ar_before = ar_count;
    r_before = r_count;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    forever begin
      axil_step();
      if (axil_resets != resets)
        break;
      if (ar_count > ar_before)
        axil_arvalid = 1'b0;
      if (r_count > r_before) begin
        value = read_value;
        break;
      end
      if (axil_rvalid === 1'b1) begin
        if (waited >= ready_delay)
          axil_rready = 1'b1;
        waited++;
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axil_read_busy = 1'b0;
  endtask

  task automatic check_registers();
    bit [31:0] value;
    reg_read(REG_STREAM_ENABLE, value);
    reg_read(REG_ERROR_STATUS, value);
    reg_read(REG_FIRST_ERROR, value);
    reg_read(REG_CONFIG, value);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR_STATUS, 32'hFF, 4'b0001);
    reg_write(REG_FIRST_ERROR, 32'h8000_0000, 4'b1000);
  endtask

  task automatic enable_streams(bit [7:0] streams);
    reg_write(REG_STREAM_ENABLE, {24'b0, streams}, 4'b0001);
  endtask

  // waiting
  task automatic wait_commands();
    while (cmd_queue.size() != 0 || cmd_current != null)
      step();
  endtask

  task automatic settle(longint limit = 40000);
    longint start = cycle;
    forever begin
      if (cmd_queue.size() == 0 && cmd_current == null && model.fences_outstanding() == 0 && tp_queue.size() == 0 &&
          tp_current == null && model.reads.size() == 0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d commands waiting, %0d fences, %0d reads outstanding",
                       limit, cmd_queue.size() + (cmd_current != null), model.fences_outstanding(),
                       model.reads.size()));
        cmd_queue.delete();
        tp_queue.delete();
        break;
      end
      step();
    end
  endtask

  task automatic wait_fence(l2f_command_item item, longint limit = 20000);
    longint start = cycle;
    while (item.fence == null || item.fence.completed == NEVER) begin
      if (cycle - start > limit) begin
        fail($sformatf("fence tag %0d on stream %0d did not complete", item.raw[15:8], item.stream));
        break;
      end
      step();
    end
  endtask

  task automatic tp_settle();
    while (tp_queue.size() != 0 || tp_current != null || model.reads.size() != 0)
      step();
  endtask

  // full-line writes make every sector valid, and the reads after them bound when the writes took effect
  task automatic prefill(int first, int count);
    for (int i = 0; i < count; i++)
      void'(tp_request(1, first + i, 0, random.bits1024(), '1));
    for (int i = 0; i < count; i++)
      void'(tp_request(0, first + i, i % 4));
    tp_settle();
  endtask

  task automatic sweep(int first, int count);
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++)
        void'(tp_request(0, first + i, k));
    tp_settle();
  endtask

  // every sector of every line, with sector 0 read again after the others
  task automatic array_sweep(bit again);
    for (int line = 0; line < LINE_COUNT; line++) begin
      for (int k = 0; k < 4; k++)
        void'(tp_request(0, line, k));
      if (again)
        void'(tp_request(0, line, 0));
    end
    tp_settle();
  endtask

  task automatic fence_all();
    for (int s = 0; s < STREAMS; s++)
      void'(command(l2f_descriptor::fence(s, next_tag())));
  endtask

  task automatic quiet_gap();
    settle();
    step(20);
  endtask

  function automatic bit [255:0] memset(int stream, longint address, longint bytes, int length = 16);
    return l2f_descriptor::fill(stream, next_tag(), random.bits128(), length, address, bytes);
  endfunction

  // random traffic
  int traffic_first_line = 0;
  int traffic_lines = 32;
  int traffic_tp_percent = 50;
  int traffic_write_percent = 30;
  int traffic_partial_percent = 50;
  int traffic_invalidate_percent = 3;
  int traffic_reserved_percent = 2;
  int traffic_command_percent = 8;
  int traffic_fence_percent = 25;
  int traffic_error_percent = 0;
  int traffic_rows = 5;
  bit [7:0] traffic_streams = 8'h0F;
  bit traffic_running = 1'b0;
  bit poll_active = 1'b0;

  function automatic bit [127:0] random_mask();
    bit [127:0] mask = '0;
    int first;
    int count;
    case (random.below(5))
      0: mask = random.bits128();
      1: mask[random.below(128)] = 1'b1;
      2: mask[32*random.below(4) +: 32] = '1;
      3: begin
        first = random.below(128);
        count = random.range(1, 128 - first);
        for (int i = 0; i < count; i++)
          mask[first + i] = 1'b1;
      end
      default: mask = '1 ^ (128'b1 << random.below(128));
    endcase
    return mask;
  endfunction

  function automatic void random_tp();
    int line = traffic_first_line + random.below(traffic_lines);
    int pick = random.below(100);
    if (pick < traffic_invalidate_percent)
      void'(tp_request(2, line));
    else if (pick < traffic_invalidate_percent + traffic_reserved_percent)
      void'(tp_request(3, line));
    else if (pick < traffic_invalidate_percent + traffic_reserved_percent + traffic_write_percent)
      void'(tp_request(1, line, 0, random.bits1024(), random.chance(traffic_partial_percent) ? random_mask() : '1));
    else
      void'(tp_request(0, line, random.below(4)));
  endfunction

  function automatic bit [255:0] random_fill(int stream);
    longint base = longint'(traffic_first_line) * 128;
    longint span = longint'(traffic_lines) * 128;
    longint address;
    longint x_count;
    longint y_count = 1;
    longint z_count = 1;
    longint y_stride = 0;
    longint z_stride = 0;
    int length = random.range(1, 16);
    case (random.below(4))
      0: begin
        address = base + random.below(int'(span));
        x_count = random.range(1, int'(base + span - address));
        if (x_count > 2048)
          x_count = random.range(1, 2048);
      end
      1: begin
        x_count = random.range(1, 300);
        y_count = random.range(2, traffic_rows);
        case (random.below(3))
          0: y_stride = 0;
          1: y_stride = random.range(1, int'(x_count));
          default: y_stride = random.range(int'(x_count), int'(x_count) + 400);
        endcase
        address = base + random.below(int'(span));
      end
      2: begin
        x_count = random.range(1, 200);
        y_count = random.range(1, 3);
        z_count = random.range(2, 3);
        y_stride = random.range(1, 300);
        z_stride = random.range(0, 900);
        address = base + random.below(int'(span));
      end
      default: begin
        x_count = random.range(1, 40);
        address = base + random.below(int'(span));
      end
    endcase
    while (address + (y_count - 1) * y_stride + (z_count - 1) * z_stride + x_count - 1 > LAST_ADDRESS) begin
      if (z_count > 1)
        z_count--;
      else if (y_count > 1)
        y_count--;
      else
        address = LAST_ADDRESS - x_count + 1;
    end
    return l2f_descriptor::fill(stream, next_tag(), random.bits128(), length, address, x_count, y_count, z_count,
                                y_stride, z_stride);
  endfunction

  function automatic bit [255:0] random_error(int stream);
    bit [255:0] raw = random_fill(stream);
    case (random.below(6))
      0: raw[20:16] = 0;
      1: raw[20:16] = random.range(17, 31);
      2: begin
        case (random.below(3))
          0: raw[57:41] = 0;
          1: raw[69:58] = 0;
          default: raw[81:70] = 0;
        endcase
      end
      3: raw[3:0] = (random.chance(50)) ? 0 : random.range(3, 15);
      4: raw[6:4] = random.range(STREAMS, 7);
      default: begin
        raw[40:24] = LAST_ADDRESS - random.below(300);
        raw[57:41] = random.range(1, 600);
        raw[69:58] = random.range(1, 4);
        raw[98:82] = random.range(0, 256);
      end
    endcase
    if (random.chance(20))
      raw = l2f_descriptor::fence(random.range(STREAMS, 7), next_tag());
    return raw;
  endfunction

  function automatic void random_command();
    int stream;
    do
      stream = random.below(8);
    while (!traffic_streams[stream]);
    if (traffic_error_percent != 0 && random.chance(traffic_error_percent))
      void'(command(random_error(stream)));
    else if (random.chance(traffic_fence_percent))
      void'(command(l2f_descriptor::fence(stream, next_tag())));
    else
      void'(command(random_fill(stream)));
  endfunction

  task automatic traffic(int cycles);
    repeat (cycles) begin
      step();
      if (tp_queue.size() < 4 && random.chance(traffic_tp_percent))
        random_tp();
      if (cmd_queue.size() < 4 && random.chance(traffic_command_percent))
        random_command();
    end
  endtask

  task automatic register_poll(int period);
    bit [31:0] value;
    poll_active = 1'b1;
    while (traffic_running) begin
      step(random.range(period / 2, period));
      case (random.below(6))
        0: reg_read(REG_ERROR_STATUS, value, random.below(3));
        1: reg_read(REG_FIRST_ERROR, value);
        2: reg_write(REG_ERROR_STATUS, random.next(), 4'b0001, random.below(3), random.below(3), random.below(2));
        3: reg_write(REG_FIRST_ERROR, 32'h8000_0000, 4'b1000);
        4: reg_read(REG_STREAM_ENABLE, value);
        default: reg_read(REG_CONFIG, value);
      endcase
    end
    poll_active = 1'b0;
  endtask

  task automatic finish_traffic();
    fence_all();
    settle();
    sweep(traffic_first_line, traffic_lines);
    check_registers();
  endtask

  // runs
  task automatic start_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    step(12);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    step(12);
  endtask

  task automatic test_workload();
    longint t_short;
    longint t_long;
    int rate;
    l2f_command_item fill;
    l2f_command_item fence;

    section("read latency, uncontended, every bank");
    enable_streams(8'h0F);
    prefill(0, 64);
    step(24);
    for (int i = 0; i < 16; i++) begin
      void'(tp_request(0, i, i % 4));
      step(10);
    end
    for (int i = 0; i < 32; i++)
      void'(tp_request(0, 63 - i, i % 4));
    tp_settle();
    if (quiet_reads < 40)
      fail($sformatf("only %0d reads counted as uncontended", quiet_reads));
    $display("FIGURE read_latency_cycles %0d", max_quiet_latency);
    section_end();

    // contiguous memsets from the same start, timed from acceptance to the fence's completion
    section("fill rate, memsets of 256 and 1,024 lines from line 0");
    quiet_gap();
    fill = command(memset(0, 0, 256 * 128 - 1));
    fence = command(l2f_descriptor::fence(0, next_tag()));
    wait_fence(fence);
    t_short = fence.fence.completed - fill.accepted;
    quiet_gap();
    fill = command(memset(0, 0, 1024 * 128 - 1));
    fence = command(l2f_descriptor::fence(0, next_tag()));
    wait_fence(fence);
    t_long = fence.fence.completed - fill.accepted;
    quiet_gap();
    rate = (t_long > t_short) ? int'((768000 + (t_long - t_short) / 2) / (t_long - t_short)) : 0;
    $display("fill timing: 256 lines %0d cycles, 1024 lines %0d cycles", t_short, t_long);
    $display("FIGURE fill_lines_per_kcycle %0d", rate);
    if (rate < 1000)
      fail($sformatf("contiguous fill ran at %0d lines per 1000 cycles", rate));
    section_end();

    section("sustained mix of tag-pipeline traffic and fills on four streams");
    traffic_first_line = 0;
    traffic_lines = 256;
    traffic_tp_percent = 70;
    traffic_write_percent = 35;
    traffic_command_percent = 12;
    traffic_fence_percent = 20;
    traffic_error_percent = 0;
    traffic_rows = 8;
    traffic(12000);
    finish_traffic();
    section_end();
  endtask

  task automatic test_random();
    section($sformatf("random tag-pipeline traffic against fills on the same lines, seed %0d", seed));
    enable_streams(8'h07);
    traffic_first_line = 64 + random.below(800);
    traffic_lines = 24;
    traffic_streams = 8'h0F;
    traffic_tp_percent = 65;
    traffic_write_percent = 30;
    traffic_command_percent = 10;
    traffic_error_percent = 8;
    tp_gap_percent = 10;
    prefill(traffic_first_line, traffic_lines);
    traffic_running = 1'b1;
    fork
      register_poll(150);
    join_none
    traffic(6000);
    settle();
    traffic_tp_percent = 95;
    traffic_partial_percent = 80;
    tp_gap_percent = 0;
    traffic(6000);
    traffic_running = 1'b0;
    while (poll_active)
      step();
    finish_traffic();
    section_end();
  endtask

  // fills
  task automatic test_fills();
    int shapes[$];
    l2f_command_item items[$];
    l2f_command_item fence;
    l2f_command_item rows;
    bit [31:0] value;
    longint t_short;
    longint t_long;
    int rate;

    enable_streams(8'h0F);

    section("memset alignment, length and pattern phase");
    prefill(0, 256);
    for (int length = 1; length <= 16; length++) begin
      longint address = 128 * (2 * length) + ((length * 37) % 128);
      void'(command(memset(0, address, 1, length)));
      void'(command(memset(1, address + 300, length - 1 + (length == 1), length)));
      void'(command(memset(2, address + 700, 128 + length, length)));
      void'(command(memset(3, 128 * (40 + 3 * length) + 127, 129, length)));
      if (length % 4 == 0)
        fence_all();
    end
    for (int offset = 0; offset < 128; offset += 9) begin
      void'(command(memset(offset % 4, 128 * (100 + offset / 9) + offset, 127 + (offset % 3), 1 + offset % 16)));
      void'(command(memset((offset + 1) % 4, 128 * (120 + offset / 9) + offset, 128, 16)));
    end
    fence_all();
    settle();
    section_end();

    // R1: an unaligned memset from far bank 2 gives a far partial line, a far full line and a near full
    // line in three cycles, so one stream gets up to three acknowledgements in one cycle
    section("R1 unaligned memset from far bank 2, fences of two streams together");
    for (int k = 0; k < 6; k++) begin
      longint address = 128 * (4 * (10 + 3 * k) + 2) + 8 + 16 * k;
      items.delete();
      items.push_back(command(memset(k % 2, address, 3 * 128 + k)));
      items.push_back(command(l2f_descriptor::fence(k % 2, next_tag())));
      items.push_back(command(memset(1 - k % 2, address + 1024, 2 * 128 + 5 * k)));
      items.push_back(command(l2f_descriptor::fence(1 - k % 2, next_tag())));
      wait_fence(items[1], 300);
      wait_fence(items[3], 300);
      settle();
    end
    section_end();

    section("2D fills: ragged rows, gaps and overlapping rows");
    prefill(256, 128);
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 7, 128 * 256 + 5, 300, 7, 1, 517)));
    void'(command(l2f_descriptor::fill(1, next_tag(), random.bits128(), 16, 128 * 270 + 77, 300, 6, 1, 50)));
    void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 16, 128 * 280 + 3, 200, 5, 1, 1)));
    void'(command(l2f_descriptor::fill(3, next_tag(), random.bits128(), 5, 128 * 290 + 64, 100, 9, 1, 0)));
    fence_all();
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 3, 128 * 300 + 1, 1000, 4, 1, 1001)));
    void'(command(l2f_descriptor::fill(1, next_tag(), random.bits128(), 11, 128 * 330 + 127, 1, 64, 1, 129)));
    void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 16, 128 * 340, 128, 8, 1, 128)));
    void'(command(l2f_descriptor::fill(3, next_tag(), random.bits128(), 9, 128 * 350 + 40, 260, 6, 1, 127)));
    fence_all();
    settle();
    section_end();

    section("3D fills: planes, plane strides and overlapping planes");
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 13, 128 * 256 + 9, 90, 4, 3, 140, 700)));
    void'(command(l2f_descriptor::fill(1, next_tag(), random.bits128(), 16, 128 * 290 + 100, 250, 3, 4, 260, 300)));
    void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 2, 128 * 320 + 5, 33, 5, 5, 2, 3)));
    void'(command(l2f_descriptor::fill(3, next_tag(), random.bits128(), 8, 128 * 360, 128, 2, 6, 1024, 0)));
    fence_all();
    settle();
    sweep(256, 128);
    section_end();

    section("footprint stops: rows and planes that leave the array");
    prefill(960, 64);
    // row 31 is the first that leaves the array
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 16, 'h1F000, 256, 40, 1, 128)));
    // the first row leaves the array, so nothing is written
    void'(command(l2f_descriptor::fill(1, next_tag(), random.bits128(), 4, 'h1FFF0, 32)));
    // the stride carries row 1 past 17 bits, where a wrapped address would land inside the array
    void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 6, 'h1FF80, 64, 3, 1, 'h1FFFF)));
    // plane 2 leaves the array
    void'(command(l2f_descriptor::fill(3, next_tag(), random.bits128(), 10, 'h1E000, 200, 3, 5, 300, 'hC00)));
    fence_all();
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 16, 'h1F800, 130, 2, 4095, 64, 'h1FFFF)));
    void'(command(l2f_descriptor::fill(1, next_tag(), random.bits128(), 15, 2, 'h1FFFF)));
    void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 1, 'h1FFFF, 1, 4095, 1, 0)));
    fence_all();
    settle();
    sweep(960, 64);
    check_registers();
    clear_errors();
    section_end();

    section("largest row: X of 0x1FFFF from address 1");
    void'(command(l2f_descriptor::fill(3, next_tag(), random.bits128(), 7, 1, 'h1FFFF)));
    fence_all();
    settle();
    section_end();

    // R13: one cycle grants a read to one bank and a fill write to another
    section("R13 read and fill write to two banks in the same cycle");
    prefill(0, 128);
    for (int round = 0; round < 4; round++) begin
      int fill_bank = round;
      int read_bank = (round + 1) % 4;
      fence = null;
      void'(command(l2f_descriptor::fill(round, next_tag(), random.bits128(), 16, 128 * (32 + fill_bank), 128, 20, 1,
                                         512)));
      fence = command(l2f_descriptor::fence(round, next_tag()));
      for (int i = 0; i < 60; i++)
        void'(tp_request(0, 4 * (i % 32) + read_bank, i % 4));
      wait_fence(fence);
      settle();
    end
    section_end();

    // C5: a partial write leaves an invalid sector invalid
    section("C5 partial fill into an invalidated line");
    prefill(500, 4);
    void'(tp_request(2, 500));
    void'(tp_request(2, 501));
    void'(tp_request(0, 500, 0));
    tp_settle();
    void'(command(memset(0, 128 * 500, 1)));
    void'(command(memset(0, 128 * 501 + 20, 60)));
    void'(command(memset(1, 128 * 502 + 3, 125)));
    fence_all();
    settle();
    sweep(500, 4);
    section_end();

    // one-line rows in consecutive lines, so every bank is free for each line, timed like the memsets of the
    // fill-rate figure; the sign-off's goal judges the figure
    section("row fill rate, 2D fills of 32 and 416 one-line rows from line 0");
    quiet_gap();
    rows = command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 16, 0, 128, 32, 1, 128));
    fence = command(l2f_descriptor::fence(0, next_tag()));
    wait_fence(fence);
    t_short = fence.fence.completed - rows.accepted;
    quiet_gap();
    rows = command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 16, 0, 128, 416, 1, 128));
    fence = command(l2f_descriptor::fence(0, next_tag()));
    wait_fence(fence);
    t_long = fence.fence.completed - rows.accepted;
    quiet_gap();
    rate = (t_long > t_short) ? int'((384000 + (t_long - t_short) / 2) / (t_long - t_short)) : 0;
    $display("row fill timing: 32 rows %0d cycles, 416 rows %0d cycles", t_short, t_long);
    $display("FIGURE row_fill_lines_per_kcycle %0d", rate);
    sweep(0, 416);
    section_end();
  endtask

  task automatic test_fences();
    l2f_command_item items[$];
    l2f_command_item fill;
    l2f_command_item fence;
    l2f_command_item other;
    longint reference;
    int collisions;
    bit [31:0] value;

    enable_streams(8'h0F);
    prefill(0, 64);

    section("fences on several streams complete independently");
    fill = command(memset(0, 0, 1024 * 128 - 1));
    fence = command(l2f_descriptor::fence(0, next_tag()));
    other = command(l2f_descriptor::fence(1, next_tag()));
    items.delete();
    for (int s = 1; s < STREAMS; s++) begin
      items.push_back(command(l2f_descriptor::fence(s, next_tag())));
      items.push_back(command(l2f_descriptor::fence(s, next_tag())));
    end
    wait_fence(other, 200);
    foreach (items[i])
      wait_fence(items[i], 400);
    if (fence.fence != null && fence.fence.completed != NEVER)
      fail("a fence on an idle stream waited for another stream's fill");
    wait_fence(fence);
    for (int s = 0; s < STREAMS; s++) begin
      void'(command(memset(s, 128 * (8 * s) + 3 * s, 6 * 128)));
      void'(command(l2f_descriptor::fence(s, next_tag())));
      void'(command(l2f_descriptor::fence(s, next_tag())));
      void'(command(memset(s, 128 * (8 * s + 2), 2 * 128 + s)));
      void'(command(l2f_descriptor::fence(s, next_tag())));
    end
    settle();
    section_end();

    // R4: a fence is never dropped
    section("R4 fences on a disabled stream and on absent streams");
    enable_streams(8'h0B);
    void'(command(l2f_descriptor::fence(2, next_tag())));
    void'(command(memset(2, 0, 128)));
    void'(command(l2f_descriptor::fence(2, next_tag())));
    for (int s = STREAMS; s < 8; s++)
      void'(command(l2f_descriptor::fence(s, next_tag())));
    settle();
    check_registers();
    enable_streams(8'h0F);
    clear_errors();
    section_end();

    // C4: the absent-stream slot has its own ready and completes each fence once
    section("C4 commands on absent streams");
    for (int i = 0; i < 12; i++) begin
      int s = STREAMS + (i * 3) % (8 - STREAMS);
      case (i % 3)
        0: void'(command(l2f_descriptor::fence(s, next_tag())));
        1: void'(command(memset(s, 128 * i, 64)));
        default: void'(command(l2f_descriptor::other(9, s, next_tag())));
      endcase
    end
    for (int s = 0; s < STREAMS; s++)
      void'(command(l2f_descriptor::fence(s, next_tag())));
    void'(command(l2f_descriptor::fence(STREAMS + 1, next_tag())));
    void'(command(l2f_descriptor::fence(7, next_tag())));
    settle();
    check_registers();
    clear_errors();
    section_end();

    // R5: the status comes from the drops between the two fences, not from the sticky register bit
    section("R5 fence status across a software clear");
    void'(command(memset(1, 128 * 4, 3 * 128)));
    fence = command(l2f_descriptor::fence(1, next_tag()));
    wait_fence(fence);
    void'(command(l2f_descriptor::fill(1, next_tag(), random.bits128(), 0, 0, 64)));
    wait_commands();
    step(4);
    reg_write(REG_ERROR_STATUS, 32'h2, 4'b0001);
    reg_write(REG_FIRST_ERROR, 32'h8000_0000, 4'b1000);
    fence = command(l2f_descriptor::fence(1, next_tag()));
    wait_fence(fence);
    if (fence.fence != null && !fence.fence.status)
      fail("bench: the model expected good status after a drop");
    void'(command(l2f_descriptor::fence(1, next_tag())));
    settle();
    check_registers();
    clear_errors();
    section_end();

    // C1: a fill stopped after the fence behind it was queued
    section("C1 fill stopped at row 100 with its fence queued in the next cycle");
    fence = command(l2f_descriptor::fence(0, next_tag()));
    wait_fence(fence);
    step(4);
    fill = command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 16, 'h19C00, 128, 200, 1, 256), cycle + 3);
    fence = command(l2f_descriptor::fence(0, next_tag()), cycle + 4);
    other = command(memset(0, 128 * 10, 128));
    items.delete();
    items.push_back(command(l2f_descriptor::fence(0, next_tag())));
    wait_fence(fence);
    wait_fence(items[0]);
    if (fill.accepted + 1 != fence.accepted)
      fail("bench: the fence did not follow the fill in the next cycle");
    if (fence.fence != null && !fence.fence.status)
      fail("bench: the model gave good status to the fence after a stop");
    settle();
    // a fence holds the fill behind it, so that fill's stop belongs to the next fence only
    void'(command(memset(0, 128 * 40, 200 * 128)));
    void'(command(l2f_descriptor::fence(0, next_tag())));
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 16, 'h1FFF0, 64)));
    void'(command(l2f_descriptor::fence(0, next_tag())));
    settle();
    check_registers();
    clear_errors();
    section_end();

    // C6: fence status includes disabled at acceptance
    section("C6 fence on a stream disabled by software; queued work finishes");
    void'(command(memset(1, 128 * 30, 300 * 128)));
    fence = command(l2f_descriptor::fence(1, next_tag()));
    wait_commands();
    enable_streams(8'h0D);
    wait_fence(fence);
    if (fence.fence != null && fence.fence.status)
      fail("bench: the model gave error status to a fence queued before its stream was disabled");
    fence = command(l2f_descriptor::fence(1, next_tag()));
    wait_fence(fence);
    enable_streams(8'h0F);
    fence = command(l2f_descriptor::fence(1, next_tag()));
    settle();
    clear_errors();
    section_end();

    // R7: a full queue lowers only its own ready
    section("R7 full queue on stream 0 with the other streams busy");
    full_queue_cycles = 0;
    fill = command(memset(0, 0, 1024 * 128 - 1));
    fence = command(l2f_descriptor::fence(0, next_tag()));
    for (int i = 0; i < 3; i++)
      void'(command(memset(0, 128 * (10 + i), 200)));
    void'(command(l2f_descriptor::fence(0, next_tag())));
    void'(command(memset(0, 128 * 20, 300)));
    void'(command(l2f_descriptor::fence(0, next_tag())));
    items.delete();
    for (int round = 0; round < 8; round++) begin
      for (int s = 1; s < STREAMS; s++) begin
        void'(command(l2f_descriptor::fence(s, next_tag())));
        items.push_back(command(l2f_descriptor::fence(s, next_tag())));
      end
    end
    foreach (items[i])
      wait_fence(items[i], 3000);
    if (fence.fence == null || fence.fence.completed != NEVER)
      fail("stream 0's first fence completed before the other streams' fences");
    wait_fence(fence);
    if (full_queue_cycles < 100)
      fail($sformatf("cmd_ready[0] was low for only %0d cycles while stream 1 could take commands",
                     full_queue_cycles));
    settle();
    $display("cmd_ready[0] low with cmd_ready[1] high for %0d cycles", full_queue_cycles);
    section_end();

    // R1: fences that are ready in the same cycle leave lowest stream first, so stream 0's completion
    // time is the same whatever the offset of the other fence
    section("R1 completion port: stream 0 never waits for stream 2 or the absent slot");
    prefill(100, 16);
    for (int pass = 0; pass < 2; pass++) begin
      reference = -1;
      collisions = 0;
      for (int offset = 1; offset <= 40; offset++) begin
        longint start;
        quiet_gap();
        if (cycle % 2 != 0)
          step();
        start = cycle + 4;
        fill = command(memset(pass, 128 * 100 + 7, 16 * 128), start);
        fence = command(l2f_descriptor::fence(pass, next_tag()), start + 1);
        other = command(l2f_descriptor::fence(pass == 0 ? 2 : 6, next_tag()), start + 1 + offset);
        if (pass == 1)
          void'(command(memset(5, 0, 128), start + 2 + offset));
        wait_fence(fence);
        wait_fence(other);
        if (fill.accepted != start || fence.accepted != start + 1 || other.accepted != start + 1 + offset)
          fail("bench: commands were not accepted at the planned edges");
        else if (reference < 0)
          reference = fence.fence.completed - start;
        else if (fence.fence.completed - start != reference)
          fail($sformatf("stream %0d fence took %0d cycles with the other fence at offset %0d, %0d otherwise", pass,
                         fence.fence.completed - start, offset, reference));
        if (other.fence != null && fence.fence != null && other.fence.completed == fence.fence.completed + 1)
          collisions++;
      end
      $display("completion offsets where the second fence followed at once: %0d", collisions);
    end
    settle();
    section_end();

    // A fence of an idle stream is ready once it reaches the head of its queue, and the queues are alike. So a
    // fence that was at the head of its queue when accepted completes before any fence of a higher stream
    // accepted later. Reads of bank 0 in every cycle keep the other stream's lines, all in bank 0, waiting in
    // the fill buffer meanwhile.
    section("fences of idle streams in acceptance order while another stream's lines wait");
    for (int busy = 0; busy < 2; busy++) begin
      l2f_command_item rounds[$];
      longint start;
      settle();
      fill = command(l2f_descriptor::fill(busy, next_tag(), random.bits128(), 16, 128 * 440, 128, 24, 1, 512));
      fence = command(l2f_descriptor::fence(busy, next_tag()));
      start = cycle + 24;
      for (int round = 0; round < 20; round++)
        for (int s = 0; s < STREAMS; s++)
          if (s != busy)
            rounds.push_back(command(l2f_descriptor::fence(s, next_tag()), start + 16 * round + s));
      while (fence.fence == null || fence.fence.completed == NEVER) begin
        if (tp_queue.size() < 2)
          void'(tp_request(0, 4 * random.below(16), random.below(4)));
        step();
        if (cycle - start > 5000)
          break;
      end
      settle();
      if (fill.accepted >= start)
        fail("bench: the fill was accepted after the first fence round");
      foreach (rounds[i]) begin
        l2f_command_item later = null;
        bit at_head = rounds[i].fence != null;
        for (int j = 0; j < i; j++)
          if (rounds[j].stream == rounds[i].stream &&
              (rounds[j].fence == null || rounds[j].fence.completed >= rounds[i].accepted))
            at_head = 1'b0;
        for (int j = i + 1; j < rounds.size(); j++)
          if (at_head && rounds[j].stream > rounds[i].stream && rounds[j].accepted > rounds[i].accepted &&
              rounds[j].fence != null && rounds[j].fence.completed < rounds[i].fence.completed)
            later = rounds[j];
        if (later != null)
          fail($sformatf("stream %0d fence accepted at %0d completed at %0d, after stream %0d's accepted at %0d",
                         rounds[i].stream, rounds[i].accepted, rounds[i].fence.completed, later.stream,
                         later.accepted));
      end
    end
    section_end();
  endtask

  task automatic test_errors();
    bit [31:0] value;
    bit outcomes[$];
    l2f_command_item fence;
    l2f_command_item bad;
    int switch_point;

    section("register access: strobes, orders, unmapped addresses, CONFIG");
    reg_read(REG_CONFIG, value);
    reg_read(REG_STREAM_ENABLE, value);
    reg_write(REG_STREAM_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    reg_read(REG_STREAM_ENABLE, value);
    reg_write(REG_STREAM_ENABLE, 32'hFFFF_FFF5, 4'b0001, 1, 2);
    reg_read(REG_STREAM_ENABLE, value, 2);
    reg_write(REG_STREAM_ENABLE, 32'h0000_00FA, 4'b1111, 2, 1, 3);
    reg_read(REG_STREAM_ENABLE, value, 1);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_read(REG_CONFIG, value);
    for (int i = 0; i < 6; i++) begin
      bit [11:0] address = (i < 5) ? 12'h010 << i : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF, 4'hF, i % 3, i % 2, i % 3);
      reg_read(address, value, i % 3);
      reg_read(REG_STREAM_ENABLE, value);
    end
    // address bits 1 and 0 are ignored
    reg_write(12'h003, 32'h0000_0009, 4'b0001);
    reg_read(12'h001, value);
    reg_read(12'h00E, value);
    reg_read(12'h007, value);
    reg_write(12'h00B, 32'h8000_0000, 4'b1000);
    reg_read(12'h00A, value);
    fork
      reg_write(REG_STREAM_ENABLE, 32'h0F, 4'b0001, 1, 3);
      begin
        step(2);
        reg_read(REG_CONFIG, value);
      end
    join
    reg_read(REG_STREAM_ENABLE, value);
    section_end();

    section("every error code, precedence and the first-error record");
    enable_streams(8'h07);
    clear_errors();
    check_registers();
    void'(command(memset(3, 0, 64)));
    void'(command(l2f_descriptor::fence(3, next_tag())));
    void'(command(l2f_descriptor::other(0, 0, next_tag())));
    void'(command(l2f_descriptor::other(3, 0, next_tag())));
    void'(command(l2f_descriptor::other(15, 0, next_tag())));
    void'(command(l2f_descriptor::other(5, 3, next_tag())));
    void'(command(l2f_descriptor::fill(1, next_tag(), '0, 0, 0, 64)));
    void'(command(l2f_descriptor::fill(1, next_tag(), '0, 17, 0, 64)));
    void'(command(l2f_descriptor::fill(1, next_tag(), '0, 31, 0, 64)));
    void'(command(l2f_descriptor::fill(2, next_tag(), '0, 4, 0, 0)));
    void'(command(l2f_descriptor::fill(2, next_tag(), '0, 4, 0, 64, 0)));
    void'(command(l2f_descriptor::fill(2, next_tag(), '0, 4, 0, 64, 1, 0)));
    void'(command(l2f_descriptor::fill(2, next_tag(), '0, 0, 0, 0, 0, 0)));
    void'(command(l2f_descriptor::fill(3, next_tag(), '0, 0, 0, 0)));
    void'(command(l2f_descriptor::fill(0, next_tag(), random.bits128(), 3, 'h1FF00, 512)));
    void'(command(memset(4, 0, 64)));
    void'(command(l2f_descriptor::fill(5, next_tag(), '0, 0, 0, 0)));
    void'(command(l2f_descriptor::fence(6, next_tag())));
    void'(command(l2f_descriptor::other(9, 7, next_tag())));
    fence_all();
    for (int s = STREAMS; s < 8; s++)
      void'(command(l2f_descriptor::fence(s, next_tag())));
    settle();
    check_registers();
    // bit 31 without its byte strobe clears nothing
    reg_write(REG_FIRST_ERROR, 32'hFFFF_FFFF, 4'b0111);
    reg_read(REG_FIRST_ERROR, value);
    reg_write(REG_ERROR_STATUS, 32'hFF, 4'b1110);
    reg_read(REG_ERROR_STATUS, value);
    reg_write(REG_ERROR_STATUS, 32'h5, 4'b0001);
    reg_read(REG_ERROR_STATUS, value);
    reg_write(REG_FIRST_ERROR, 32'h8000_0000, 4'b1000);
    reg_read(REG_FIRST_ERROR, value);
    void'(command(l2f_descriptor::fill(0, next_tag(), '0, 20, 0, 64)));
    void'(command(l2f_descriptor::fill(2, next_tag(), '0, 20, 0, 64)));
    fence_all();
    settle();
    check_registers();
    clear_errors();
    check_registers();
    section_end();

    // R6: errors on both clk phases are kept with their code and tag, and a clear is one clk cycle
    section("R6 errors on each clk phase and in the cycle of a clear");
    enable_streams(8'h0F);
    for (int phase = 0; phase < 4; phase++) begin
      longint target;
      clear_errors();
      reg_read(REG_FIRST_ERROR, value);
      target = cycle + 6 + ((cycle + 6 + phase) % 2);
      bad = command(l2f_descriptor::fill(phase, next_tag(), '0, 0, 0, 64), target);
      if (phase >= 2)
        void'(command(l2f_descriptor::fill((phase + 1) % STREAMS, next_tag(), '0, 0, 0, 64), target + 1));
      fence_all();
      settle();
      if (bad.accepted % 2 != phase % 2)
        fail("bench: the error landed on the wrong phase");
      reg_read(REG_FIRST_ERROR, value);
      reg_read(REG_ERROR_STATUS, value);
    end
    for (int kind = 0; kind < 2; kind++) begin
      outcomes.delete();
      for (int offset = -24; offset <= 16; offset++) begin
        longint write_edge;
        clear_errors();
        reg_read(REG_ERROR_STATUS, value);
        reg_read(REG_FIRST_ERROR, value);
        axil_step();
        write_edge = cycle + 2 + 40;
        bad = command(l2f_descriptor::fill(1, next_tag(), '0, 0, 0, 64), write_edge + offset);
        repeat (20)
          axil_step();
        if (kind == 0)
          reg_write(REG_ERROR_STATUS, 32'h2, 4'b0001, 0, 0, 0, 1);
        else
          reg_write(REG_FIRST_ERROR, 32'h8000_0000, 4'b1000, 0, 0, 0, 1);
        fence = command(l2f_descriptor::fence(1, next_tag()));
        wait_fence(fence);
        if (bad.accepted != write_edge + offset)
          fail($sformatf("bench: error command accepted at %0d, planned %0d", bad.accepted, write_edge + offset));
        reg_read(kind == 0 ? REG_ERROR_STATUS : REG_FIRST_ERROR, value);
        outcomes.push_back(kind == 0 ? value[1] : value[31]);
      end
      switch_point = 99;
      foreach (outcomes[i]) begin
        if (outcomes[i] && switch_point == 99)
          switch_point = i - 24;
        if (!outcomes[i] && switch_point != 99)
          fail($sformatf("%s: an error %0d cycles from the clear was erased after one at %0d was kept",
                         kind == 0 ? "ERROR_STATUS" : "FIRST_ERROR", i - 24, switch_point));
      end
      $display("%s: errors accepted from %0d cycles after the clear's transfer survive it",
               kind == 0 ? "ERROR_STATUS" : "FIRST_ERROR", switch_point);
    end
    clear_errors();
    check_registers();
    section_end();

    // C5 for the tag pipeline's own writes
    section("C5 sector-valid rule for tag-pipeline writes, invalidate, reserved op, empty mask");
    prefill(200, 8);
    void'(tp_request(2, 200));
    void'(tp_request(0, 200, 1));
    void'(tp_request(1, 200, 0, random.bits1024(), 128'h1));
    void'(tp_request(0, 200, 0));
    void'(tp_request(1, 200, 0, random.bits1024(), {32'b0, 32'hFFFF_FFFF, 64'b0}));
    void'(tp_request(0, 200, 2));
    void'(tp_request(0, 200, 3));
    void'(tp_request(1, 200, 0, random.bits1024(), {32'b0, 32'h0000_FF00, 64'b0}));
    void'(tp_request(0, 200, 2));
    void'(tp_request(3, 201));
    void'(tp_request(0, 201, 1));
    void'(tp_request(1, 202, 0, random.bits1024(), '0));
    void'(tp_request(0, 202, 2));
    void'(tp_request(1, 203, 0, random.bits1024(), {32'h8000_0001, 96'b0}));
    void'(tp_request(2, 204));
    void'(tp_request(1, 204, 0, random.bits1024(), '1));
    void'(tp_request(2, 205));
    void'(tp_request(2, 205));
    void'(tp_request(1, 205, 0, random.bits1024(), {64'hFFFF_FFFF_FFFF_FFFF, 64'h0}));
    tp_settle();
    sweep(200, 8);
    section_end();
  endtask

  task automatic test_core_reset();
    l2f_tp_item first_request;
    l2f_command_item first_command;
    l2f_command_item fence;
    bit [31:0] value;
    longint release_edge;

    enable_streams(8'h0F);
    prefill(0, 96);

    // R8: rst_n alone at its shortest width in mid-traffic, an access waiting in the first cycle after
    for (int round = 0; round < 4; round++) begin
      section($sformatf("R8 core reset alone, %0d cycles, in mid-traffic, round %0d", RESET_CYCLES, round));
      traffic_first_line = 0;
      traffic_lines = 96;
      void'(command(l2f_descriptor::fill(3, next_tag(), '0, 0, 0, 64)));
      void'(command(l2f_descriptor::fence(3, next_tag())));
      void'(command(memset(0, 128 * 2 + 40, 60 * 128)));
      void'(command(l2f_descriptor::fence(0, next_tag())));
      void'(command(memset(1, 128 * 71 + 1, 20 * 128)));
      void'(command(l2f_descriptor::fence(1, next_tag())));
      void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 5, 128 * 50 + 2, 300, 6, 1, 200)));
      void'(command(l2f_descriptor::fence(2, next_tag())));
      traffic_tp_percent = 80;
      traffic_command_percent = 0;
      traffic(30 + 7 * round);
      step(round % 2);

      rst_n = 1'b0;
      step(RESET_CYCLES - 1);
      tp_queue.delete();
      cmd_queue.delete();
      release_edge = cycle + 2;
      first_request = tp_request(0, 3, 1, '0, '0, release_edge);
      if (tp_current != null)
        first_request = tp_current;
      first_command = command(memset(round, 128 * (4 * round + 1), 2 * 128), release_edge);
      cmd_force = 1'b1;
      step();
      rst_n = 1'b1;
      step(12);
      cmd_force = 1'b0;
      if (first_request.transferred == NEVER)
        fail("the request waiting after reset was not transferred");
      else if (first_request.transferred > release_edge + 5)
        fail($sformatf("the request waiting after reset was transferred at %0d, reset released at %0d",
                       first_request.transferred, release_edge));
      if (first_command.accepted > release_edge + 9)
        fail($sformatf("the command waiting after reset was accepted at %0d", first_command.accepted));
      fence = command(l2f_descriptor::fence(round, next_tag()));
      settle();
      check_registers();
      sweep(0, 96);
      fence_all();
      settle();
      prefill(0, 96);
      section_end();
    end

    section("after reset: a memset and fence on every stream");
    for (int s = 0; s < STREAMS; s++) begin
      void'(command(memset(s, 128 * (20 * s) + 5, 19 * 128)));
      void'(command(l2f_descriptor::fence(s, next_tag())));
    end
    settle();
    check_registers();
    section_end();

    // a reset longer than the shortest, with register reads while rst_n is low
    section("error registers read while rst_n is held, every sector of the array invalid after it");
    void'(command(l2f_descriptor::fill(1, next_tag(), '0, 0, 0, 64)));
    void'(command(l2f_descriptor::fill(2, next_tag(), '0, 4, 0, 0)));
    fence_all();
    settle();
    reg_read(REG_FIRST_ERROR, value);
    if (!value[31])
      fail("bench: no error recorded before the reset");
    rst_n = 1'b0;
    step(RESET_CYCLES + 4);
    reg_read(REG_FIRST_ERROR, value);
    reg_read(REG_ERROR_STATUS, value);
    step();
    rst_n = 1'b1;
    step(12);
    array_sweep(1'b1);
    section_end();

    // each line of a bank is invalidated once while the others keep their valid bits, and once while they
    // are invalidated around it
    section("array: memset of every line, then invalidates of alternate line indices");
    for (int half = 0; half < 2; half++) begin
      void'(command(l2f_descriptor::fill(half, next_tag(), random.bits128(), 16, 0, 'h10000, 2, 1, 'h10000)));
      fence = command(l2f_descriptor::fence(half, next_tag()));
      wait_fence(fence);
      settle();
      for (int line = 0; line < LINE_COUNT; line++)
        if ((line >> 2) % 2 == half)
          void'(tp_request(2, line));
      array_sweep(1'b0);
    end
    section_end();
  endtask

  task automatic test_axil_reset();
    bit [31:0] value;
    l2f_command_item fences[$];
    l2f_command_item fence;

    for (int round = 0; round < 2; round++) begin
      section($sformatf("register reset alone in mid-traffic, then C6, round %0d", round));
      enable_streams(8'h0F);
      prefill(0, 64);
      void'(command(l2f_descriptor::fill(1, next_tag(), '0, 0, 0, 64)));
      void'(command(l2f_descriptor::fence(1, next_tag())));
      settle();
      reg_read(REG_ERROR_STATUS, value);

      fences.delete();
      void'(command(memset(0, 128 * 3 + 9, 40 * 128)));
      fences.push_back(command(l2f_descriptor::fence(0, next_tag())));
      void'(command(l2f_descriptor::fill(2, next_tag(), random.bits128(), 9, 128 * 45, 256, 8, 1, 300)));
      fences.push_back(command(l2f_descriptor::fence(2, next_tag())));
      wait_commands();
      traffic_first_line = 0;
      traffic_lines = 64;
      traffic_tp_percent = 70;
      traffic_command_percent = 0;
      fork
        traffic(60);
      join_none

      // a write whose data never arrives before the reset is lost, and clears nothing
      fork
        reg_write(REG_ERROR_STATUS, 32'h2, 4'b0001, 1, 50);
      join_none
      step(6 + round);
      pause_commands();
      model.enable_changing = 1'b1;
      axil_step();
      axil_rst_n = 1'b0;
      repeat (3)
        axil_step();
      axil_rst_n = 1'b1;
      fork
        reg_read(REG_STREAM_ENABLE, value, 0, 1);
      join_none
      step(2);
      while (axil_read_busy)
        step();
      step(4);
      model.enable_changing = 1'b0;
      resume_commands();
      reg_read(REG_ERROR_STATUS, value);
      reg_read(REG_FIRST_ERROR, value);

      // C6: after the register reset, fills drop and fences complete with error status
      void'(command(memset(0, 0, 128)));
      fence = command(l2f_descriptor::fence(0, next_tag()));
      void'(command(l2f_descriptor::fence(1, next_tag())));
      void'(command(l2f_descriptor::fence(3, next_tag())));
      foreach (fences[i])
        wait_fence(fences[i]);
      settle();
      if (fence.fence == null || !fence.fence.status)
        fail("bench: the model gave good status to a fence on a disabled stream");
      check_registers();
      sweep(0, 64);
      enable_streams(8'h0F);
      clear_errors();
      void'(command(memset(3, 128 * 60, 4 * 128)));
      fence_all();
      settle();
      check_registers();
      section_end();
    end
  endtask

  task automatic test_contention();
    l2f_command_item fill;
    l2f_command_item fence;
    longint bound;
    longint took;

    enable_streams(8'h0F);

    // R2: a run of tag-pipeline writes lets the fill through only when it ages, and the fence must
    // still wait for every line
    section("R2 fence after a 64-line memset under a run of tag-pipeline writes");
    for (int round = 0; round < 3; round++) begin
      prefill(0, 64);
      prefill(512, 64);
      fill = command(memset(round, 0, 64 * 128));
      fence = command(l2f_descriptor::fence(round, next_tag()));
      while (fill.accepted == NEVER || fence.fence == null || fence.fence.completed == NEVER) begin
        if (tp_queue.size() < 2)
          void'(tp_request(1, 512 + random.below(64), 0, random.bits1024(), round == 2 ? random_mask() : '1));
        step();
        if (cycle - fill.at_edge > 20000)
          break;
      end
      wait_fence(fence);
      $display("R2 round %0d: 64 lines took %0d cycles under the write run", round,
               fence.fence.completed - fill.accepted);
      settle();
    end
    section_end();

    // R3: partial writes to bank 0 on every other cycle; an aged fill line keeps its priority
    section("R3 aged fill line against partial writes that keep bank 0 busy");
    for (int round = 0; round < 3; round++) begin
      int lines = 32 + 16 * round;
      prefill(0, 64);
      fill = command(memset(round, 128 * 4 * round, lines * 128));
      fence = command(l2f_descriptor::fence(round, next_tag()));
      while (fence.fence == null || fence.fence.completed == NEVER) begin
        if (tp_queue.size() < 2)
          void'(tp_request(1, 256 + 4 * random.below(64), 0, random.bits1024(), random_mask() & ~128'h1));
        step();
        if (fill.accepted != NEVER && cycle - fill.accepted > 5000)
          break;
      end
      wait_fence(fence);
      took = fence.fence.completed - fill.accepted;
      bound = 24 * lines + 64;
      $display("R3 round %0d: %0d lines took %0d cycles under bank-0 partial writes", round, lines, took);
      if (took > bound)
        fail($sformatf("a %0d-line fill took %0d cycles against partial writes, bound %0d", lines, took, bound));
      settle();
    end
    section_end();

    section("reads behind partial writes and fills on the same lines");
    prefill(0, 32);
    for (int i = 0; i < 200; i++) begin
      int line = random.below(32);
      if (i % 3 == 0)
        void'(tp_request(1, line, 0, random.bits1024(), random_mask()));
      void'(tp_request(0, line, random.below(4)));
      if (i % 25 == 0) begin
        void'(command(l2f_descriptor::fill(i % 4, next_tag(), random.bits128(), 1 + i % 16, 128 * random.below(16) +
                                           random.below(128), 300, 4, 1, 600)));
        void'(command(l2f_descriptor::fence(i % 4, next_tag())));
      end
    end
    settle();
    sweep(0, 32);
    section_end();

    // Reads of the fill's bank in every cycle hold each line back until it ages. No partial write is made,
    // so only an aged line can delay a read, and the grant it takes belongs to the read after it.
    section("aging threshold: reads of the fill's bank in every cycle");
    prefill(0, 64);
    for (int round = 0; round < 2; round++) begin
      l2f_tp_item reads[$];
      longint start;
      longint previous;
      longint first_delay = 0;
      longint spacing = NEVER;
      int delayed = 0;
      settle();
      start = cycle + 8 + round;
      fill = command(l2f_descriptor::fill(round, next_tag(), random.bits128(), 16, 128 * (400 + 4 * round), 128, 6, 1,
                                          512), start);
      fence = command(l2f_descriptor::fence(round, next_tag()), start + 1);
      for (int i = 0; i < 150; i++)
        reads.push_back(tp_request(0, 4 * (i % 16), i % 4));
      wait_fence(fence);
      tp_settle();
      previous = fill.accepted - 1;
      foreach (reads[i]) begin
        l2f_read read = reads[i].read;
        if (read == null || read.latency <= READ_LATENCY)
          continue;
        delayed++;
        if (delayed == 1)
          first_delay = read.start - fill.accepted;
        else if (read.start - previous < spacing)
          spacing = read.start - previous;
        if (read.start - previous < 17)
          fail($sformatf("read at %0d was delayed %0d cycles after %s at %0d", read.start, read.start - previous,
                         (delayed == 1) ? "the fill's acceptance" : "the previous delayed read", previous));
        previous = read.start;
      end
      if (delayed < 3)
        fail($sformatf("bench: only %0d reads were delayed by the fill lines", delayed));
      $display("aging round %0d: %0d reads delayed, the first %0d cycles after the fill, then %0d or more apart",
               round, delayed, first_delay, spacing);
    end
    section_end();

    // An aged line closes only its own bank. A partial write on every other cycle keeps the line waiting
    // until it ages, and a read of a third bank follows one read of a second bank at a point swept across
    // the aging cycle. Neither read bank sees a partial write or a fill line.
    section("an aged fill line holds only its own bank");
    for (int fill_bank = 0; fill_bank < 4; fill_bank++) begin
      int side = (fill_bank + 1) % 4;
      int probe = (fill_bank + 3) % 4;
      for (int offset = 4; offset <= 18; offset++) begin
        l2f_tp_item reads[$];
        longint start;
        settle();
        step(2);
        start = cycle + 1;
        for (int i = 0; i < 24; i++) begin
          void'(tp_request(1, 4 * (101 + i % 8) + fill_bank, 0, random.bits1024(), random_mask() & ~128'h1));
          reads.push_back(tp_request(0, 4 * (i % 16) + side, i % 4));
          if (i == 20)
            reads.push_back(tp_request(0, 4 * (i % 16) + probe, i % 4));
        end
        fill = command(memset(fill_bank, 128 * (400 + fill_bank), 128), start + offset);
        fence = command(l2f_descriptor::fence(fill_bank, next_tag()), start + offset + 1);
        wait_fence(fence);
        tp_settle();
        foreach (reads[i])
          if (reads[i].read != null && reads[i].read.latency != READ_LATENCY)
            fail($sformatf("read of bank %0d at %0d took %0d edges beside an aged line for bank %0d (offset %0d)",
                           reads[i].line % 4, reads[i].read.start, reads[i].read.latency, fill_bank, offset));
      end
    end
    section_end();
  endtask

  initial begin : run
    flush_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("trace_line=%d", model.memory.trace_line))
      void'($value$plusargs("trace_byte=%d", model.memory.trace_byte));
    random = new(seed);
    case (test_name)
      "workload": cycle_limit = 60000;
      "random": cycle_limit = 40000;
      "fills": cycle_limit = 40000;
      "fences": cycle_limit = 40000;
      "errors": cycle_limit = 40000;
      "core_reset": cycle_limit = 40000;
      "axil_reset": cycle_limit = 20000;
      "contention": cycle_limit = 40000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "fills": test_fills();
      "fences": test_fences();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "contention": test_contention();
      default: ;
    endcase
    settle();
    step(20);
    foreach (summary[i])
      $display("SUMMARY %s", summary[i]);
    $display("requests %0d, commands %0d, completions %0d, edges %0d", tp_transfers, commands_accepted, completions,
             cycle);
    $display("reads checked %0d (%0d valid), fences %0d, fill lines %0d, register reads %0d",
             model.reads_checked, model.valid_reads_checked, model.fences_completed, model.fill_lines,
             model.register_reads_checked);
    $display("largest read latency %0d edges, uncontended %0d; %0d reads had more than one legal value",
             max_latency, max_quiet_latency, model.memory.open_reads);
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("bench failed");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
