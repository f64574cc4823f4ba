module sumbawa_rect_tb;
  import sumbawa_pkg::*;
  import sumbawa_tb_pkg::*;
  import clock_gate_count_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half_ns = period / 2.0;
    #3.1;
    forever #10 pclk = ~pclk;
  end

  always #(clk_half_ns) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Both resets fall 1 ns into the run, so that their asynchronous assertion is an
  // edge even in a netlist that starts from random register values. The first
  // reset event releases them.
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end
  logic [7:0] isp_l_tdata;
  logic isp_l_tvalid;
  logic isp_l_tuser;
  logic isp_l_tlast;
  logic [7:0] isp_r_tdata;
  logic isp_r_tvalid;
  logic isp_r_tuser;
  logic isp_r_tlast;
  logic [7:0] rect_l_tdata;
  logic rect_l_tvalid;
  logic rect_l_tuser;
  logic rect_l_tlast;
  logic [7:0] rect_r_tdata;
  logic rect_r_tvalid;
  logic rect_r_tuser;
  logic rect_r_tlast;
  logic [95:0] pt_in = 96'd0;
  logic [95:0] pt_out;
  logic [63:0] feat_data = 64'd0;
  logic feat_valid = 1'b0;
  logic feat_last = 1'b0;
  logic feat_ready;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = 12'd0;
  logic [31:0] apb_wdata = 32'd0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic [7:0] scan_out;

  sumbawa_rect dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .isp_l_tdata(isp_l_tdata),
    .isp_l_tvalid(isp_l_tvalid),
    .isp_l_tuser(isp_l_tuser),
    .isp_l_tlast(isp_l_tlast),
    .isp_r_tdata(isp_r_tdata),
    .isp_r_tvalid(isp_r_tvalid),
    .isp_r_tuser(isp_r_tuser),
    .isp_r_tlast(isp_r_tlast),
    .rect_l_tdata(rect_l_tdata),
    .rect_l_tvalid(rect_l_tvalid),
    .rect_l_tuser(rect_l_tuser),
    .rect_l_tlast(rect_l_tlast),
    .rect_r_tdata(rect_r_tdata),
    .rect_r_tvalid(rect_r_tvalid),
    .rect_r_tuser(rect_r_tuser),
    .rect_r_tlast(rect_r_tlast),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .feat_data(feat_data),
    .feat_valid(feat_valid),
    .feat_last(feat_last),
    .feat_ready(feat_ready),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // SOURCES AND MONITORS
  isp_source #(.CAMERA(0)) isp_left (
    .clk(clk),
    .tdata(isp_l_tdata),
    .tvalid(isp_l_tvalid),
    .tuser(isp_l_tuser),
    .tlast(isp_l_tlast)
  );

  isp_source #(.CAMERA(1)) isp_right (
    .clk(clk),
    .tdata(isp_r_tdata),
    .tvalid(isp_r_tvalid),
    .tuser(isp_r_tuser),
    .tlast(isp_r_tlast)
  );

  rect_monitor #(.CAMERA(0)) monitor_left (
    .clk(clk),
    .core_reset_n(rst_n),
    .input_frame(isp_left.frame_id),
    .input_start(isp_left.frame_start),
    .tdata(rect_l_tdata),
    .tvalid(rect_l_tvalid),
    .tuser(rect_l_tuser),
    .tlast(rect_l_tlast)
  );

  rect_monitor #(.CAMERA(1)) monitor_right (
    .clk(clk),
    .core_reset_n(rst_n),
    .input_frame(isp_right.frame_id),
    .input_start(isp_right.frame_start),
    .tdata(rect_r_tdata),
    .tvalid(rect_r_tvalid),
    .tuser(rect_r_tuser),
    .tlast(rect_r_tlast)
  );

  gate_checker gates (
    .clk(clk),
    .rst_n(rst_n),
    .isp_tvalid({isp_r_tvalid, isp_l_tvalid}),
    .isp_tuser({isp_r_tuser, isp_l_tuser}),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_last(feat_last)
  );

  // ERRORS
  int errors = 0;
  string test_name = "workload";
  bit verbose = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  endfunction

  // Stop at the fifth error (or +max_errors) so that a broken design does not
  // run to the watchdog.
  int max_errors = 5;

  always @(posedge clk) begin
    if (errors + monitor_left.errors + monitor_right.errors + gates.errors >= max_errors) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors + monitor_left.errors + monitor_right.errors + gates.errors);
      $finish;
    end
  end

  // PASS-THROUGH BUS
  // pt_out must equal pt_in as sampled two rising edges earlier, in and out of reset.
  logic [95:0] pt_sampled_1;
  logic [95:0] pt_sampled_2;
  int pt_edges = 0;

  always @(negedge clk)
    pt_in = {$urandom, $urandom, $urandom};

  always @(posedge clk) begin
    if (pt_edges >= 3 && pt_out !== pt_sampled_2)
      fail($sformatf("pt_out %h, expected %h", pt_out, pt_sampled_2));
    pt_sampled_2 <= pt_sampled_1;
    pt_sampled_1 <= pt_in;
    pt_edges <= pt_edges + 1;
  end

  // CLOCK GATE CELLS
  // Each gate must be one cell of the counting model, on the RTL and on a netlist
  // alike. Gates that synthesis adds on its own are not counted.
  initial begin
    #2;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_cells[gate] != 1)
        fail($sformatf("%0d counting cells for clock gate %s, expected 1", gate_cells[gate], GATE_NAMES[gate]));
  end

  // PORTS AROUND RESETS
  // The core reset leaves its synchronizer two clk edges after rst_n rises, and
  // feat_ready rises one cycle later, so it is first seen high at the fourth
  // rising edge. While presetn is low apb_ready and irq stay 0.
  int core_high_edges = 0;

  always @(posedge clk) begin
    if (cycle > 0 && !rst_n && feat_ready)
      fail("feat_ready while rst_n is low");
    if (rst_n && core_high_edges >= 3 && !feat_ready)
      fail("feat_ready low outside reset");
    if (rst_n && core_high_edges < 3 && feat_ready)
      fail($sformatf("feat_ready high %0d edges after the rst_n release", core_high_edges + 1));
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    if (cycle > 0 && !presetn && apb_ready)
      fail("apb_ready while presetn is low");
    if (cycle > 0 && !presetn && irq)
      fail("irq while presetn is low");
  end

  // TEST FILES
  logic [127:0] event_words [0:8191];
  logic [63:0] setting_words [0:4095];
  logic [79:0] record_words [0:32767];
  logic [79:0] expect_words [0:16383];

  typedef struct {
    longint at;
    int kind;
    int a;
    int b;
    int c;
    int index;
  } bench_event_t;

  bench_event_t apb_queue [$];
  bench_event_t record_queue [$];
  bench_event_t reset_queue [$];
  bench_event_t isp_queue [2][$];
  bench_event_t misc_queue [$];
  logic [63:0] record_blocks [int][$];
  logic [31:0] setting_values [int][$];
  logic [11:0] setting_addresses [int][$];
  longint end_cycle = 64'd2_000_000;
  int frame_lines = 32;
  int same_set_pairs [$][4];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_files();
    string stem;
    bench_event_t item;
    int seed;
    stem = {"tests/cases/", test_name};
    if ($value$plusargs("seed=%d", seed))
      stem = $sformatf("%s_%0d", stem, seed);
    if (!file_exists({stem, "_events.hex"}) || !file_exists({stem, "_expect.hex"})
        || !file_exists({stem, "_settings.hex"}) || !file_exists({stem, "_records.hex"})) begin
      $display("BENCH FAIL: test files %s_*.hex missing", stem);
      $finish;
    end
    for (int index = 0; index < 8192; index++)
      event_words[index] = {32'd0, 8'(EV_END), 88'd0};
    for (int index = 0; index < 4096; index++)
      setting_words[index] = {16'hFFFF, 48'd0};
    for (int index = 0; index < 32768; index++)
      record_words[index] = {16'hFFFF, 64'd0};
    for (int index = 0; index < 16384; index++)
      expect_words[index] = {8'd0, 8'hFF, 64'd0};
    $readmemh({stem, "_events.hex"}, event_words);
    $readmemh({stem, "_settings.hex"}, setting_words);
    $readmemh({stem, "_records.hex"}, record_words);
    $readmemh({stem, "_expect.hex"}, expect_words);

    for (int index = 0; index < 4096 && setting_words[index][63:48] != 16'hFFFF; index++) begin
      setting_addresses[int'(setting_words[index][63:48])].push_back(setting_words[index][43:32]);
      setting_values[int'(setting_words[index][63:48])].push_back(setting_words[index][31:0]);
    end
    for (int index = 0; index < 32768 && record_words[index][79:64] != 16'hFFFF; index++)
      record_blocks[int'(record_words[index][79:64])].push_back(record_words[index][63:0]);
    for (int index = 0; index < 16384 && expect_words[index][71:64] != 8'hFF; index++) begin
      if (expect_words[index][71:64] == 8'd0)
        monitor_left.add_expected(int'(expect_words[index][79:72]), int'(expect_words[index][63:48]),
                                  int'(expect_words[index][47:32]), expect_words[index][31:0]);
      else
        monitor_right.add_expected(int'(expect_words[index][79:72]), int'(expect_words[index][63:48]),
                                   int'(expect_words[index][47:32]), expect_words[index][31:0]);
    end

    for (int index = 0; index < 8192; index++) begin
      item.at = longint'(event_words[index][127:96]);
      item.kind = int'(event_words[index][95:88]);
      item.a = int'(event_words[index][87:64]);
      item.b = int'(event_words[index][63:32]);
      item.c = int'(event_words[index][31:0]);
      item.index = index;
      case (item.kind)
        EV_APB_WRITE, EV_APB_READ, EV_WRITE_SET, EV_FIGURES:
          apb_queue.push_back(item);
        EV_RECORDS:
          record_queue.push_back(item);
        EV_RESET_CORE, EV_RESET_APB, EV_RESET_BOTH:
          reset_queue.push_back(item);
        EV_ISP_FRAME:
          isp_queue[item.a & 1].push_back(item);
        EV_GEOMETRY:
          set_geometry(item.a, item.b, item.c);
        EV_GATE_EDGES:
          gates.expect_edges(item.a, item.at, longint'(unsigned'(item.b)), longint'(unsigned'(item.c)));
        EV_SAME_SET:
          same_set_pairs.push_back('{item.a >> 16, item.a & 'hFFFF, item.b >> 16, item.b & 'hFFFF});
        EV_EXPECT_IRQ, EV_POWER_WINDOW:
          misc_queue.push_back(item);
        EV_END: begin
          end_cycle = item.at;
          break;
        end
        default:
          fail($sformatf("event %0d has unknown kind %0h", index, item.kind));
      endcase
    end
  endtask

  // SHADOW HOLD
  // With +shadow_hold=N a list of 24 records ends 300 cycles before the right load
  // point of right frame N. The run must have a finished pass whose result waits for
  // that load point. The new pass is still in its updates there, so the load point
  // takes the waiting result and sets DEADLINE_MISS, which a read checks and a write
  // clears. The run must take a commit at the next right load point, which drops the
  // new result.
  localparam int HOLD_BLOCK = 'h10000;      // above every block id of the files
  localparam int HOLD_RECORDS = 24;
  localparam int HOLD_LEAD = 300;           // feat_last to the load point
  localparam int DEADLINE_MISS = 'h8;       // STATUS[3]

  function automatic void insert_in_order(ref bench_event_t queue [$], input bench_event_t item);
    int position;
    position = 0;
    while (position < queue.size() && queue[position].at <= item.at)
      position++;
    queue.insert(position, item);
  endfunction

  function automatic void add_shadow_hold(int frame_id);
    bench_event_t item;
    longint load_point;
    longint first;
    logic [63:0] noise;
    load_point = -1;
    foreach (isp_queue[1][index])
      if ((isp_queue[1][index].b & 'hFFFF) == frame_id)
        load_point = isp_queue[1][index].at + longint'(LOAD_LINE) * isp_right.line_period;
    if (load_point < 0) begin
      fail($sformatf("shadow hold: no right frame %0d", frame_id));
      return;
    end
    first = load_point - HOLD_LEAD - (HOLD_RECORDS - 1);
    foreach (record_queue[index]) begin
      item = record_queue[index];
      if (item.at + longint'(record_blocks[item.a].size()) * (1 + item.b) > first - 2000 && item.at < load_point + 2000)
        fail($sformatf("shadow hold: record event %0d too close to the load point at cycle %0d", item.index, load_point));
    end

    // Records of matched points in rows 100 to 468, right v a few rows off
    for (int index = 0; index < HOLD_RECORDS; index++) begin
      noise = idle_noise(4, index);
      record_blocks[HOLD_BLOCK].push_back({16'((100 + 16 * index + noise[2:0]) << 4), 16'((64 + noise[17:8] % 900) << 4),
                                           16'((100 + 16 * index) << 4), 16'((64 + noise[41:32] % 900) << 4)});
    end
    item = '{at: first, kind: EV_RECORDS, a: HOLD_BLOCK, b: 0, c: 1, index: 8192};
    insert_in_order(record_queue, item);
    item = '{at: load_point + 900, kind: EV_APB_READ, a: ADDR_STATUS, b: DEADLINE_MISS, c: DEADLINE_MISS, index: 8193};
    insert_in_order(apb_queue, item);
    item = '{at: load_point + 1000, kind: EV_APB_WRITE, a: ADDR_STATUS, b: DEADLINE_MISS, c: 0, index: 8194};
    insert_in_order(apb_queue, item);
  endfunction

  // Every input changes at a falling edge of its clock. wait_cycle returns at
  // the falling clk edge after rising edge number at.
  task automatic wait_cycle(longint at);
    sleep_until(at);
    while (cycle < at)
      @(negedge clk);
  endtask

  function automatic void check_late(bench_event_t item);
    if (cycle != item.at)
      fail($sformatf("event %0d (kind %0h) due at cycle %0d started at %0d", item.index, item.kind, item.at, cycle));
  endfunction

  // APB MASTER
  // Every transfer has one setup cycle, and apb_ready must come in the second
  // access cycle. A transfer whose setup is sampled at the first pclk edge after
  // presetn rises meets the slave still in reset and takes one wait state more.
  // A presetn during the transfer abandons it.
  bit apb_busy = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slverr, output bit aborted,
                              input bit start_now);
    int waits;
    aborted = 0;
    read_data = 32'd0;
    slverr = 0;
    if (!start_now) begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1;
        return;
      end
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_ready)
        break;
      waits++;
      if (waits > 16) begin
        fail($sformatf("no apb_ready for address %03h", address));
        break;
      end
    end
    read_data = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (!aborted && waits != (start_now ? 2 : 1))
      fail($sformatf("APB access to %03h took %0d wait states", address, waits));
  endtask

  // Between transfers the bus carries random address, data, direction and enable
  // with apb_sel low, which the slave must ignore.
  always @(negedge pclk) begin
    if (!apb_busy) begin
      apb_addr = 12'($urandom);
      apb_wdata = $urandom;
      apb_write = 1'($urandom);
      apb_enable = 1'($urandom);
    end
  end

  task automatic apb_check(bench_event_t item, bit write, logic [11:0] address, logic [31:0] data,
                           logic [31:0] mask, bit expect_slverr, bit may_abort, bit start_now);
    logic [31:0] read_data;
    bit slverr;
    bit aborted;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    apb_transfer(write, address, data, read_data, slverr, aborted, start_now);
    apb_busy = 0;
    if (aborted) begin
      if (!may_abort)
        fail($sformatf("event %0d: APB access to %03h cut by presetn", item.index, address));
      return;
    end
    if (slverr != expect_slverr)
      fail($sformatf("event %0d: apb_slverr %0d on %s %03h", item.index, slverr, write ? "write" : "read", address));
    if (!write && (read_data & mask) != (data & mask))
      fail($sformatf("event %0d: read %03h gave %08h, expected %08h under mask %08h",
                     item.index, address, read_data, data, mask));
  endtask

  // FIGURES
  task automatic print_figures(bench_event_t item);
    logic [31:0] read_data;
    bit slverr;
    bit aborted;
    int span;
    real rate;
    span = monitor_left.row_cycles_max > monitor_right.row_cycles_max ? monitor_left.row_cycles_max
                                                                       : monitor_right.row_cycles_max;
    if (monitor_left.rows_seen == 0 || monitor_right.rows_seen == 0) begin
      fail("no rectified rows for the throughput figure");
      return;
    end
    rate = 115.2 * PIXELS / real'(span + 2);
    $display("FIGURE rect_mpixel_s %.3f", rate);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    apb_transfer(1'b0, ADDR_EKF_MAX_CYCLES, 32'd0, read_data, slverr, aborted, 1'b0);
    apb_busy = 0;
    if (aborted || slverr)
      fail("EKF_MAX_CYCLES read failed");
    if (read_data == 32'd0 || read_data > 32'(item.a))
      fail($sformatf("EKF_MAX_CYCLES %0d, expected 1 to %0d", read_data, item.a));
    $display("FIGURE ekf_update_cycles %0d", read_data);
  endtask

  // APB EVENTS
  bit apb_idle = 0;

  task automatic run_apb();
    bench_event_t item;
    int set;
    while (apb_queue.size() > 0) begin
      item = apb_queue.pop_front();
      wait_cycle(item.at);
      case (item.kind)
        EV_APB_WRITE:
          apb_check(item, 1'b1, 12'(item.a), 32'(item.b), 32'd0, item.c[0], item.c[8], 1'b0);
        EV_APB_READ:
          apb_check(item, 1'b0, 12'(item.a), 32'(item.b), 32'(item.c), 1'b0, 1'b0, 1'b0);
        EV_WRITE_SET: begin
          set = item.a;
          if (!setting_values.exists(set))
            fail($sformatf("event %0d: no settings set %0d", item.index, set));
          else
            for (int index = 0; index < setting_values[set].size(); index++)
              apb_check(item, 1'b1, setting_addresses[set][index], setting_values[set][index],
                        32'd0, 1'b0, item.c[8], 1'b0);
        end
        EV_FIGURES:
          print_figures(item);
        default: ;
      endcase
    end
    apb_idle = 1;
  endtask

  // FEATURE RECORDS
  bit records_idle = 0;

  // While feat_valid is low, feat_data and feat_last carry noise.
  function automatic void drive_records_idle();
    logic [63:0] noise;
    noise = idle_noise(2, cycle);
    feat_data = noise;
    feat_last = 1'(idle_noise(3, cycle));
  endfunction

  always @(negedge clk)
    if (!feat_valid)
      drive_records_idle();

  task automatic send_records(bench_event_t item);
    int count;
    if (!record_blocks.exists(item.a)) begin
      fail($sformatf("event %0d: no record block %0d", item.index, item.a));
      return;
    end
    count = record_blocks[item.a].size();
    for (int index = 0; index < count; index++) begin
      feat_data = record_blocks[item.a][index];
      feat_valid = 1'b1;
      feat_last = item.c[0] && index == count - 1;
      forever begin
        @(posedge clk);
        if (feat_ready)
          break;
      end
      @(negedge clk);
      feat_valid = 1'b0;
      drive_records_idle();
      repeat (item.b)
        @(negedge clk);
    end
    if (verbose)
      $display("cycle %0d: record block %0d, %0d records sent, feat_last %0d", cycle, item.a, count, item.c[0]);
  endtask

  task automatic run_records();
    bench_event_t item;
    while (record_queue.size() > 0) begin
      item = record_queue.pop_front();
      wait_cycle(item.at);
      check_late(item);
      send_records(item);
    end
    records_idle = 1;
  endtask

  // RESETS
  // A reset event holds its port low for exactly the given number of rising
  // edges of its own clock. With c[0] set, an APB read of ID starts in the
  // first pclk cycle after presetn rises, with c[1] a write of b to IRQ_ENABLE.
  // With c[2] a read of STATUS starts in that cycle, with c[3] one cycle later,
  // so that its setup phase is sampled at the second edge. It must give b under
  // the mask c[31:16].
  bit resets_idle = 0;

  task automatic hold_core_reset(int edges);
    rst_n = 1'b0;
    repeat (edges)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_apb_reset(bench_event_t item, int edges);
    presetn = 1'b0;
    repeat (edges)
      @(posedge pclk);
    @(negedge pclk);
    while (apb_busy)
      @(negedge pclk);
    presetn = 1'b1;
    if (item.c[0])
      apb_check(item, 1'b0, ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b0, 1'b1);
    else if (item.c[1])
      apb_check(item, 1'b1, ADDR_IRQ_ENABLE, 32'(item.b), 32'd0, 1'b0, 1'b0, 1'b1);
    else if (item.c[2])
      apb_check(item, 1'b0, ADDR_STATUS, 32'(item.b), {16'd0, item.c[31:16]}, 1'b0, 1'b0, 1'b1);
    else if (item.c[3])
      apb_check(item, 1'b0, ADDR_STATUS, 32'(item.b), {16'd0, item.c[31:16]}, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_resets();
    bench_event_t item;
    while (reset_queue.size() > 0) begin
      item = reset_queue.pop_front();
      wait_cycle(item.at);
      check_late(item);
      case (item.kind)
        EV_RESET_CORE:
          hold_core_reset(item.a);
        EV_RESET_APB:
          hold_apb_reset(item, item.a);
        EV_RESET_BOTH:
          fork
            hold_core_reset(item.a);
            hold_apb_reset(item, item.b);
          join
        default: ;
      endcase
    end
    resets_idle = 1;
  endtask

  // ISP FRAMES
  bit [1:0] isp_idle = 2'b00;

  task automatic run_isp(int camera);
    bench_event_t item;
    while (isp_queue[camera].size() > 0) begin
      item = isp_queue[camera].pop_front();
      wait_cycle(item.at);
      check_late(item);
      if (camera == 0)
        isp_left.send_frame(item.b & 'hFFFF, item.b >> 16, (item.a >> 8) & 'hFF, item.c >> 16, item.c & 'hFFFF);
      else
        isp_right.send_frame(item.b & 'hFFFF, item.b >> 16, (item.a >> 8) & 'hFF, item.c >> 16, item.c & 'hFFFF);
    end
    isp_idle[camera] = 1'b1;
  endtask

  // OTHER EVENTS
  // The power window spans rows in which both line writers and both output
  // streams run, as they do through most of a full-size frame.
  task automatic run_misc();
    bench_event_t item;
    while (misc_queue.size() > 0) begin
      item = misc_queue.pop_front();
      wait_cycle(item.at);
      if (item.kind == EV_EXPECT_IRQ && irq !== item.a[0])
        fail($sformatf("event %0d: irq %0d, expected %0d", item.index, irq, item.a[0]));
      if (item.kind == EV_POWER_WINDOW && item.a == 0)
        $display("FIGURE power_from_ns %0d", longint'($realtime));
      if (item.kind == EV_POWER_WINDOW && item.a == 1)
        $display("FIGURE power_to_ns %0d", longint'($realtime));
    end
  endtask

  // PAIR WINDOW
  // With +pair_window the run goes on, once its own events are done, with three
  // frames whose expectations the bench sets itself. A commit of the unchanged
  // image loads at a left load point, and the right load point follows 10 cycles
  // inside the pair window, so it closes the pair. A commit of the image with HL6 to HL8 at 0 is then staged with
  // no pair open, so the next left load point opens a pair and loads it. W is 0 for
  // every pixel of that left frame, which sends rows of zeros.
  localparam int PAIR_FRAME = 'h8000;       // above every frame id of the files
  localparam longint PAIR_INSIDE = 10;      // right load point to the end of the window
  localparam longint PAIR_NEXT = 20000;     // right load point to the next left one

  task automatic commit_write(bench_event_t item);
    apb_check(item, 1'b1, ADDR_CTRL, 32'd1, 32'd0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic run_pair_window();
    bench_event_t item;
    longint window;
    longint left_start;
    longint right_start;
    logic [31:0] zero_row;
    window = longint'(frame_lines / 2) * isp_left.line_period;
    zero_row = FNV_BASIS;
    for (int x = 0; x < PIXELS; x++)
      zero_row = fnv_step(zero_row, 8'd0);
    monitor_left.add_expected(0, PAIR_FRAME, ROW_ANY_FRAME, 0);
    monitor_right.add_expected(0, PAIR_FRAME, ROW_ANY_FRAME, 0);
    for (int row = 0; row < isp_left.active_rows; row++)
      monitor_left.add_expected(0, PAIR_FRAME + 1, row, zero_row);

    item = '{at: cycle, kind: EV_APB_WRITE, a: ADDR_CTRL, b: 1, c: 0, index: 8195};
    commit_write(item);
    left_start = cycle + 1000;
    right_start = left_start + window - PAIR_INSIDE;
    fork
      begin
        wait_cycle(left_start);
        isp_left.send_frame(PAIR_FRAME, 0, ISP_NORMAL, 0, 0);
        wait_cycle(right_start + PAIR_NEXT);
        isp_left.send_frame(PAIR_FRAME + 1, 0, ISP_NORMAL, 0, 0);
      end
      begin
        wait_cycle(right_start);
        isp_right.send_frame(PAIR_FRAME, 0, ISP_NORMAL, 0, 0);
      end
      begin
        wait_cycle(right_start + 2000);
        item.index = 8196;
        for (int index = 6; index < 9; index++)
          apb_check(item, 1'b1, ADDR_HL0 + 12'(4 * index), 32'd0, 32'd0, 1'b0, 1'b0, 1'b0);
        commit_write(item);
      end
    join
    wait_cycle(cycle + longint'(OUTPUT_ROW_DELAY + 1) * isp_left.line_period);
  endtask

  // DIRECTED PARTS
  // A part named by its plusarg runs once the run's own events are done. It starts
  // from both resets, uses frame ids of its own and judges only what it drives.
  localparam int PART_INDEX = 9000;          // event index in messages of a part
  localparam int SET_ROWS = 16;
  localparam int SET_LINES = 32;

  // The watchdog counts from end_cycle, which each part moves to its own end.
  task automatic part_budget(longint cycles);
    end_cycle = cycle + cycles;
  endtask

  function automatic bench_event_t part_item();
    return '{at: cycle, kind: EV_APB_WRITE, a: 0, b: 0, c: 0, index: PART_INDEX};
  endfunction

  task automatic part_write(logic [11:0] address, logic [31:0] data);
    apb_check(part_item(), 1'b1, address, data, 32'd0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic part_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    apb_transfer(1'b0, address, 32'd0, data, slverr, aborted, 1'b0);
    apb_busy = 0;
    if (aborted || slverr)
      fail($sformatf("read of %03h failed (slverr %0d, cut %0d)", address, slverr, aborted));
  endtask

  function automatic void set_geometry(int rows, int period, int lines);
    isp_left.active_rows = rows;
    isp_right.active_rows = rows;
    monitor_left.active_rows = rows;
    monitor_right.active_rows = rows;
    isp_left.line_period = period;
    isp_right.line_period = period;
    monitor_left.line_period = period;
    monitor_right.line_period = period;
    gates.active_rows = rows;
    gates.line_period = period;
    frame_lines = lines;
  endfunction

  // Both resets together, rst_n for 8 clk edges and presetn for 4 pclk edges.
  task automatic part_reset();
    while (apb_busy)
      @(posedge pclk);
    fork
      hold_core_reset(8);
      begin
        presetn = 1'b0;
        repeat (4)
          @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_cycle(cycle + 20);
  endtask

  task automatic part_commit(int period);
    part_write(ADDR_LINE_PERIOD, 32'(period));
    part_write(ADDR_FRAME_SIZE, 32'((SET_ROWS << 16) | SET_LINES));
    part_write(ADDR_CTRL, 32'd1);
  endtask

  function automatic void expect_any_frame(int frame_id, bit may_cut);
    monitor_left.add_expected(0, frame_id, ROW_ANY_FRAME, 0);
    monitor_right.add_expected(0, frame_id, ROW_ANY_FRAME, 0);
    if (may_cut) begin
      monitor_left.add_expected(0, frame_id, ROW_MAY_CUT, 0);
      monitor_right.add_expected(0, frame_id, ROW_MAY_CUT, 0);
    end
  endfunction

  // One record list, one record a cycle, whose feat_last transfers in cycle
  // last_cycle. Matched points spread over the image, right v within a pixel.
  task automatic send_list(int count, longint last_cycle, int seed);
    logic [63:0] noise;
    longint first;
    first = last_cycle - count + 1;
    if (cycle >= first) begin
      fail($sformatf("record list due in cycle %0d started late", first));
      return;
    end
    wait_cycle(first);
    for (int index = 0; index < count; index++) begin
      noise = idle_noise(5 + seed, index);
      feat_data = {16'((200 + noise[7:0]) << 4 | noise[35:32]), 16'((40 + noise[17:8] % 900) << 4),
                   16'((200 + noise[7:0]) << 4), 16'((64 + noise[17:8] % 900) << 4)};
      feat_valid = 1'b1;
      feat_last = index == count - 1;
      @(posedge clk);
      if (!feat_ready)
        fail($sformatf("record %0d of a list not taken", index));
      @(negedge clk);
    end
    feat_valid = 1'b0;
    drive_records_idle();
  endtask

  // COMMIT AND RST_N
  // +commit_rounds: 32 rounds of a COMMIT write with rst_n falling 3, 4 or 5 clk
  // periods after the pclk edge that raises apb_ready, for 6 clk periods. Round r
  // puts that edge 100 + 265r to 365 + 265r ps after a rising clk edge, so the
  // rounds step across the clk period and keep 100 ps off its edges. After the
  // release the request is still pending and loads at both cameras' load points
  // of the next frame, or SETTINGS_LOST is set. A round that shows neither lost
  // the commit.
  localparam int ROUNDS = 32;
  localparam int ROUND_FRAME = 'h9000;
  localparam int ROUND_PERIOD = 2400;
  localparam longint ROUND_PHASE_PS = 265;
  localparam longint ROUND_MARGIN_PS = 100;
  localparam int ROUND_ROWS_SENT = 9;       // input rows of the check frame

  // Picoseconds from the last rising clk edge, which comes every 2 clk_half_ns
  // from clk_half_ns on.
  function automatic longint clk_phase_ps(realtime at);
    longint half;
    longint at_ps;
    half = longint'(clk_half_ns * 1000.0);
    at_ps = longint'(at * 1000.0);
    return (at_ps - half) % (2 * half);
  endfunction

  task automatic commit_round(int round);
    logic [31:0] ctrl;
    logic [31:0] status_early;
    logic [31:0] status_late;
    longint low;
    longint start;
    realtime ready_at;
    int delay;
    int frame_id;
    bit started;
    bit lost;
    delay = 3 + round % 3;
    frame_id = ROUND_FRAME + round;
    low = ROUND_MARGIN_PS + longint'(round) * ROUND_PHASE_PS;

    // a core without settings, SETTINGS_LOST cleared
    hold_core_reset(4);
    wait_cycle(cycle + 420);
    part_write(ADDR_STATUS, 32'h4);
    wait_cycle(cycle + 400);

    // The write started after a rising pclk edge raises apb_ready two pclk
    // periods later.
    do
      @(posedge pclk);
    while (clk_phase_ps($realtime + 40.0) < low || clk_phase_ps($realtime + 40.0) >= low + ROUND_PHASE_PS);
    fork
      part_write(ADDR_CTRL, 32'd1);
      begin
        @(posedge apb_ready);
        ready_at = $realtime;
        #(real'(delay) * 2.0 * clk_half_ns);
        hold_core_reset(6);
      end
    join
    if (clk_phase_ps(ready_at) < low || clk_phase_ps(ready_at) >= low + ROUND_PHASE_PS)
      fail($sformatf("commit round %0d: apb_ready rose %0d ps after a clk edge, outside %0d to %0d ps",
                     round, clk_phase_ps(ready_at), low, low + ROUND_PHASE_PS));

    wait_cycle(cycle + 400);
    part_read(ADDR_CTRL, ctrl);
    wait_cycle(cycle + 400);
    part_read(ADDR_STATUS, status_early);

    // one frame on each camera, read once both load points have passed and output
    // row 0 has started; the next round's rst_n cuts the output frame
    expect_any_frame(frame_id, 1);
    start = cycle + 20;
    fork
      begin
        wait_cycle(start);
        isp_left.send_frame(frame_id, round, ISP_CUT, ROUND_ROWS_SENT, 0);
      end
      begin
        wait_cycle(start + 1);
        isp_right.send_frame(frame_id, round, ISP_CUT, ROUND_ROWS_SENT, 0);
      end
      begin
        wait_cycle(start + longint'(OUTPUT_ROW_DELAY + 1) * ROUND_PERIOD);
        part_read(ADDR_STATUS, status_late);
      end
    join

    started = monitor_left.frames_started.exists(frame_id) && monitor_right.frames_started.exists(frame_id);
    lost = status_early[ST_SETTINGS_LOST] || status_late[ST_SETTINGS_LOST];
    if (!lost && !(started && status_late[ST_SETTINGS_VALID]))
      fail({$sformatf("commit round %0d, rst_n %0d clk periods after the apb_ready edge (%0d ps after a clk edge): ",
                      round, delay, clk_phase_ps(ready_at)),
            $sformatf("CTRL %0h, STATUS %03h then %03h, left stream %s, right stream %s; ", ctrl, status_early, status_late,
                      monitor_left.frames_started.exists(frame_id) ? string'("started") : string'("idle"),
                      monitor_right.frames_started.exists(frame_id) ? string'("started") : string'("idle")),
            "expected SETTINGS_LOST, or SETTINGS_VALID and both streams rectifying (the commit loaded after the release)"});
    if (verbose)
      $display("commit round %0d: delay %0d, phase %0d ps, CTRL %0h, STATUS %03h %03h, started %0d",
               round, delay, clk_phase_ps(ready_at), ctrl, status_early, status_late, started);
  endtask

  task automatic run_commit_rounds();
    part_reset();
    set_geometry(SET_ROWS, ROUND_PERIOD, SET_LINES);
    part_write(ADDR_LINE_PERIOD, 32'(ROUND_PERIOD));
    part_write(ADDR_FRAME_SIZE, 32'((SET_ROWS << 16) | SET_LINES));
    for (int round = 0; round < ROUNDS; round++)
      commit_round(round);
    hold_core_reset(4);
    wait_cycle(cycle + 100);
  endtask

  // FRAME COUNT
  // +frame_count. A: LINE_PERIOD 4,094, one frame a camera, FRAME_COUNT read back
  // to back around the end of the frame. Each camera's count must step by one,
  // after the last beat of row 15 has left and at most 2 us after it. B: each
  // camera sends a second frame whose tuser is the first beat of input line
  // ACTIVE_ROWS + 8 of the first. Both frames leave whole, so FRAME_COUNT reads
  // 0x00020002 once the second has left, at LINE_PERIOD 2,100 and 2,400.
  localparam int COUNT_FRAME = 'hA000;
  localparam real COUNT_LATE_NS = 2000.0;   // latest step after the last beat
  localparam real COUNT_WATCH_NS = 30000.0; // reads go on this long after the last beat
  localparam int COUNT_PERIOD = 4094;       // the longest even line period

  task automatic frame_count_step();
    logic [31:0] value;
    longint start;
    longint last_beat [2];
    longint stepped [2];
    longint late_cycles;
    longint watch_end;
    string name;
    part_reset();
    set_geometry(SET_ROWS, COUNT_PERIOD, SET_LINES);
    part_commit(COUNT_PERIOD);
    expect_any_frame(COUNT_FRAME, 0);
    late_cycles = longint'(COUNT_LATE_NS / (2.0 * clk_half_ns));
    stepped = '{-1, -1};
    start = cycle + 1000;
    fork
      begin
        wait_cycle(start);
        isp_left.send_frame(COUNT_FRAME, 1, ISP_NORMAL, 0, 0);
      end
      begin
        wait_cycle(start + 1);
        isp_right.send_frame(COUNT_FRAME, 1, ISP_NORMAL, 0, 0);
      end
      begin
        wait_cycle(start + longint'(OUTPUT_ROW_DELAY + SET_ROWS - 1) * COUNT_PERIOD + 1500);
        watch_end = start + longint'(OUTPUT_ROW_DELAY + SET_ROWS) * COUNT_PERIOD
                    + longint'(COUNT_WATCH_NS / (2.0 * clk_half_ns));
        while (cycle < watch_end && (stepped[0] < 0 || stepped[1] < 0)) begin
          part_read(ADDR_FRAME_COUNT, value);
          for (int camera = 0; camera < 2; camera++) begin
            if (value[16 * camera +: 16] > 16'd1)
              fail($sformatf("FRAME_COUNT %08h after one frame a camera", value));
            if (value[16 * camera +: 16] == 16'd1 && stepped[camera] < 0)
              stepped[camera] = cycle;
          end
        end
      end
    join

    last_beat[0] = monitor_left.frame_last_beat.exists(COUNT_FRAME) ? monitor_left.frame_last_beat[COUNT_FRAME] : -1;
    last_beat[1] = monitor_right.frame_last_beat.exists(COUNT_FRAME) ? monitor_right.frame_last_beat[COUNT_FRAME] : -1;
    for (int camera = 0; camera < 2; camera++) begin
      name = camera == 0 ? string'("left") : string'("right");
      if (last_beat[camera] < 0)
        fail($sformatf("FRAME_COUNT A: no complete %s output frame", name));
      else if (stepped[camera] < 0)
        fail($sformatf("FRAME_COUNT A: %s count still 0 %.1f us after the last beat of row 15, expected 1 within %.1f us",
                       name, COUNT_WATCH_NS / 1000.0, COUNT_LATE_NS / 1000.0));
      else if (stepped[camera] <= last_beat[camera] || stepped[camera] - last_beat[camera] > late_cycles)
        fail($sformatf("FRAME_COUNT A: %s count read 1 first %0d cycles (%.1f us) after the last beat of row 15, expected 1 to %0d cycles (%.1f us)",
                       name, stepped[camera] - last_beat[camera],
                       real'(stepped[camera] - last_beat[camera]) * 2.0 * clk_half_ns / 1000.0,
                       late_cycles, COUNT_LATE_NS / 1000.0));
      else if (verbose)
        $display("FRAME_COUNT A: %s count read 1 first %0d cycles after the last beat", name, stepped[camera] - last_beat[camera]);
    end
  endtask

  task automatic frame_count_restart(int period, int frame_id);
    logic [31:0] value;
    longint start;
    longint second;
    part_reset();
    set_geometry(SET_ROWS, period, SET_LINES);
    part_commit(period);
    expect_any_frame(frame_id, 0);
    expect_any_frame(frame_id + 1, 0);
    start = cycle + 1000;
    second = start + longint'(SET_ROWS + OUTPUT_ROW_DELAY) * period;
    fork
      begin
        wait_cycle(start);
        isp_left.send_frame(frame_id, 2, ISP_NORMAL, 0, 0);
        wait_cycle(second);
        isp_left.send_frame(frame_id + 1, 3, ISP_NORMAL, 0, 0);
      end
      begin
        wait_cycle(start + 1);
        isp_right.send_frame(frame_id, 2, ISP_NORMAL, 0, 0);
        wait_cycle(second + 1);
        isp_right.send_frame(frame_id + 1, 3, ISP_NORMAL, 0, 0);
      end
    join
    wait_cycle(second + longint'(SET_ROWS + OUTPUT_ROW_DELAY) * period
               + longint'(COUNT_LATE_NS / (2.0 * clk_half_ns)));

    for (int index = 0; index < 2; index++)
      if (!monitor_left.frames_done.exists(frame_id + index) || !monitor_right.frames_done.exists(frame_id + index))
        fail($sformatf("FRAME_COUNT B, LINE_PERIOD %0d: frame %0h did not leave whole on both streams", period, frame_id + index));
    part_read(ADDR_FRAME_COUNT, value);
    if (value != 32'h0002_0002)
      fail($sformatf("FRAME_COUNT B, LINE_PERIOD %0d, second tuser at the first beat of line %0d: FRAME_COUNT %08h, expected 00020002",
                     period, SET_ROWS + OUTPUT_ROW_DELAY, value));
  endtask

  task automatic run_frame_count();
    frame_count_step();
    frame_count_restart(2100, COUNT_FRAME + 'h10);
    frame_count_restart(2400, COUNT_FRAME + 'h20);
  endtask

  // PASS END
  // +pass_end: a list of 200 records, its feat_last in cycle a, starts a pass in
  // a + 2 whose last cycle is L = a + 2 + 24 x 201 + 64. The feat_last of a list of
  // 256 records then transfers in each cycle from L - 6 to L + 6, one list a step,
  // and its pass starts two cycles later. A pass that starts before L aborts the
  // first: EKF_ABORT, EKF_ABORTS + 1. One that starts in L or later finds it
  // finished: EKF_DONE, EKF_ABORTS unchanged. STATUS is cleared before each step
  // and read 1,200 cycles after the second feat_last.
  localparam int PASS_FIRST = 200;
  localparam int PASS_SECOND = 256;
  localparam int PASS_SLOT = 24;
  localparam int PASS_TAIL = 64;
  localparam int PASS_SHIFT = 6;

  task automatic pass_end_step(int shift);
    logic [31:0] status;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    longint first_last;
    longint pass_last;
    longint second_last;
    bit abort;
    bit done;
    bit abort_expected;
    part_write(ADDR_STATUS, 32'h7FC);
    part_read(ADDR_EKF_ABORTS, aborts_before);
    first_last = cycle + 100 + PASS_FIRST;
    pass_last = first_last + 2 + PASS_SLOT * (PASS_FIRST + 1) + PASS_TAIL;
    second_last = pass_last + shift;
    send_list(PASS_FIRST, first_last, 2 * (shift + PASS_SHIFT));
    send_list(PASS_SECOND, second_last, 2 * (shift + PASS_SHIFT) + 1);
    wait_cycle(second_last + 1200);
    part_read(ADDR_STATUS, status);
    part_read(ADDR_EKF_ABORTS, aborts_after);

    abort = status[ST_EKF_ABORT];
    done = status[ST_EKF_DONE];
    abort_expected = second_last + 2 < pass_last;
    if (abort == done || abort != abort_expected || aborts_after - aborts_before != 32'(abort))
      fail({$sformatf("pass end: feat_last in cycle L %s %0d, L the last cycle of a pass of %0d records, new pass in L %s %0d: ",
                      shift < 0 ? "-" : "+", shift < 0 ? -shift : shift, PASS_FIRST,
                      shift + 2 < 0 ? "-" : "+", shift + 2 < 0 ? -(shift + 2) : shift + 2),
            $sformatf("EKF_DONE %0d, EKF_ABORT %0d, EKF_ABORTS %0d to %0d; expected %s, EKF_ABORTS %s",
                      done, abort, aborts_before, aborts_after,
                      abort_expected ? string'("EKF_ABORT only") : string'("EKF_DONE only"),
                      abort_expected ? string'("+1") : string'("unchanged"))});
    else if (verbose)
      $display("pass end: shift %0d, STATUS %03h, EKF_ABORTS %0d to %0d", shift, status, aborts_before, aborts_after);

    // the second pass ends before the next step
    wait_cycle(second_last + 2 + PASS_SLOT * (PASS_SECOND + 1) + PASS_TAIL + 200);
  endtask

  task automatic run_pass_end();
    part_reset();
    part_commit(2400);
    for (int shift = -PASS_SHIFT; shift <= PASS_SHIFT; shift++)
      pass_end_step(shift);
  endtask

  // SNAPSHOT AT RST_N
  // +snapshot_reset: 12 trials, each from both resets at the same clock phases (a
  // trial lasts a multiple of 500 clk cycles, which is 217 pclk cycles), so the
  // snapshot handshake runs the same way in each. A list of 258 records and one
  // of 3 that aborts its pass leave nonzero counters. Trial n reads 0x100 to
  // 0x124, then drops rst_n at pclk edge n + 1 after a fixed cycle, which spans
  // more than one handshake, so some trial drops it at an edge at which the APB
  // side takes the snapshot. Reads from that edge on start with register n mod 10
  // and must return the value read before or 0, and 0 once 5 pclk edges have
  // passed. Two-state simulation shows no torn word: the checks of the crossing
  // itself are in tests/snapshot_crossing_tb.sv.
  localparam int SNAPSHOT_TRIALS = 12;
  localparam int SNAPSHOT_TRIAL_CYCLES = 2000;
  localparam int SNAPSHOT_ZERO_EDGES = 5;
  localparam int CORE_REGISTERS = 10;

  task automatic snapshot_trial(int trial, longint start);
    logic [31:0] snapshot_value [CORE_REGISTERS];
    logic [31:0] value;
    logic [11:0] address;
    realtime fell_at;
    longint edges;
    int register;
    wait_cycle(start);
    part_reset();
    send_list(258, start + 400, 20 + trial);
    send_list(3, start + 600, 40 + trial);
    wait_cycle(start + 900);
    for (int index = 0; index < CORE_REGISTERS; index++)
      part_read(ADDR_OOW_L + 12'(4 * index), snapshot_value[index]);

    wait_cycle(start + 1200);
    repeat (trial + 1)
      @(posedge pclk);
    fell_at = $realtime;
    fork
      hold_core_reset(40);
      for (int index = 0; index < CORE_REGISTERS; index++) begin
        register = (trial + index) % CORE_REGISTERS;
        address = ADDR_OOW_L + 12'(4 * register);
        part_read(address, value);
        edges = longint'(($realtime - 10.0 - fell_at) / 20.0);
        if (value != snapshot_value[register] && value != 32'd0)
          fail($sformatf("snapshot trial %0d: read of %03h %0d pclk edges after rst_n fell gave %08h, expected %08h (last snapshot) or 0",
                         trial, address, edges, value, snapshot_value[register]));
        else if (edges >= SNAPSHOT_ZERO_EDGES && value != 32'd0)
          fail($sformatf("snapshot trial %0d: read of %03h %0d pclk edges after rst_n fell gave %08h, expected 0",
                         trial, address, edges, value));
      end
    join
  endtask

  task automatic run_snapshot_reset();
    longint base;
    base = (cycle / 500 + 2) * 500;
    for (int trial = 0; trial < SNAPSHOT_TRIALS; trial++)
      snapshot_trial(trial, base + longint'(trial) * SNAPSHOT_TRIAL_CYCLES);
  endtask

  task automatic run_parts();
    if ($test$plusargs("commit_rounds")) begin
      part_budget(longint'(ROUNDS) * 30_000);
      run_commit_rounds();
    end
    if ($test$plusargs("frame_count")) begin
      part_budget(400_000);
      run_frame_count();
    end
    if ($test$plusargs("pass_end")) begin
      part_budget(longint'(2 * PASS_SHIFT + 1) * 14_000);
      run_pass_end();
    end
    if ($test$plusargs("snapshot_reset")) begin
      part_budget(longint'(SNAPSHOT_TRIALS + 2) * SNAPSHOT_TRIAL_CYCLES);
      run_snapshot_reset();
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    int set_first;
    int set_second;
    wait_cycle(end_cycle);
    while (!(apb_idle && records_idle && resets_idle && isp_idle == 2'b11))
      @(posedge clk);
    if ($test$plusargs("pair_window"))
      run_pair_window();
    run_parts();
    monitor_left.final_check();
    monitor_right.final_check();
    gates.final_check();
    foreach (same_set_pairs[index]) begin
      set_first = -1;
      set_second = -1;
      if (same_set_pairs[index][0] == 0 && monitor_left.frames_done.exists(same_set_pairs[index][1]))
        set_first = monitor_left.frames_done[same_set_pairs[index][1]];
      if (same_set_pairs[index][0] == 1 && monitor_right.frames_done.exists(same_set_pairs[index][1]))
        set_first = monitor_right.frames_done[same_set_pairs[index][1]];
      if (same_set_pairs[index][2] == 0 && monitor_left.frames_done.exists(same_set_pairs[index][3]))
        set_second = monitor_left.frames_done[same_set_pairs[index][3]];
      if (same_set_pairs[index][2] == 1 && monitor_right.frames_done.exists(same_set_pairs[index][3]))
        set_second = monitor_right.frames_done[same_set_pairs[index][3]];
      if (set_first != set_second)
        fail($sformatf("camera %0d frame %0d used set %0d, camera %0d frame %0d used set %0d",
                       same_set_pairs[index][0], same_set_pairs[index][1], set_first,
                       same_set_pairs[index][2], same_set_pairs[index][3], set_second));
    end
    if (verbose) begin
      foreach (monitor_left.frames_done[id])
        $display("left frame %0d matched set %0d", id, monitor_left.frames_done[id]);
      foreach (monitor_right.frames_done[id])
        $display("right frame %0d matched set %0d", id, monitor_right.frames_done[id]);
    end
    $display("%s: gated clock edges %0d rect, %0d store, %0d filter", test_name,
             gate_edges[GATE_RECT], gate_edges[GATE_STORE], gate_edges[GATE_FILTER]);
    $display("%s: %0d left and %0d right frames, %0d and %0d rows",
             test_name, monitor_left.frames_seen, monitor_right.frames_seen, monitor_left.rows_seen, monitor_right.rows_seen);
    if (errors + monitor_left.errors + monitor_right.errors + gates.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, errors + monitor_left.errors + monitor_right.errors + gates.errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (cycle > 64'd100);
    wait (cycle > end_cycle + 64'd200_000);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // MAIN
  int hold_frame;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", noise_seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("dump_frame=%d", monitor_left.dump_frame));
    void'($value$plusargs("dump_row=%d", monitor_left.dump_row));
    monitor_right.dump_frame = monitor_left.dump_frame;
    monitor_right.dump_row = monitor_left.dump_row;
    load_files();
    if ($value$plusargs("shadow_hold=%d", hold_frame))
      add_shadow_hold(hold_frame);
    $display("%s: %0d APB, %0d record, %0d reset and %0d + %0d ISP events, end at cycle %0d", test_name,
             apb_queue.size(), record_queue.size(), reset_queue.size(), isp_queue[0].size(), isp_queue[1].size(), end_cycle);

    // Both resets start low and rise in the order the events give.
    fork
      run_apb();
      run_records();
      run_resets();
      run_isp(0);
      run_isp(1);
      run_misc();
    join_none
    finish_run();
  end

endmodule
