`timescale 1ns/1ps

module ofp_tb;

  localparam int RECORD_WORDS = 512;
  localparam int MAX_RECORDS = 64;
  localparam int RESET_NS = 400;

  // a nonblocking drive made at an edge reaches that edge's flops in Verilator, so inputs change a little after the edge
  localparam real SKEW = 0.1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SHIFTS = 16'h000C;
  localparam logic [15:0] ADDR_LAG_WINDOW = 16'h0010;
  localparam logic [15:0] ADDR_MINV0 = 16'h0014;
  localparam logic [15:0] ADDR_MINV1 = 16'h0018;
  localparam logic [15:0] ADDR_EVENT_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_TRUNC_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_DISCARD_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_NOSTART_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_EXPONENTS = 16'h002C;

  localparam logic [15:0] BASE_COV0 = 16'h4000;
  localparam logic [15:0] BASE_COV1 = 16'h5000;
  localparam logic [15:0] BASE_TPL_A = 16'h6000;
  localparam logic [15:0] BASE_TPL_B = 16'h7000;
  localparam logic [15:0] BASE_TWIDDLE = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4F46_5031;
  localparam logic [1:0] IDLE = 2'd0, BUSY = 2'd1, NONSEQ = 2'd2, SEQ = 2'd3;

  // ports
  logic clk_core = 0;
  logic hclk = 0;
  logic clk_smp = 0;
  logic rst_core_n = 1;
  logic hresetn = 1;
  logic rst_smp_n = 1;
  logic [63:0] smp_data = '0;
  logic smp_valid = 0;
  logic smp_start = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [63:0] evt_data;
  wire evt_valid;
  logic evt_ready = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ofp dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // options and clocks
  string test_name = "workload";
  real core_period = 8.70;
  real hclk_period = 20.0;
  real smp_period = 50.0;
  real smp_delay = 0.0;
  real watchdog_cycles = 500000.0;
  longint core_cycle = 0;
  int failures = 0;

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
    if (failures >= 30) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns in %s: %s", $realtime, test_name, message);
  endfunction

  function automatic real real_option(string name, real default_value);
    string text;
    if ($value$plusargs({name, "=%s"}, text)) return text.atoreal();
    return default_value;
  endfunction

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check(s) failed in %s", failures, test_name);
    $finish;
  endtask

  // case files
  string case_name = "";
  int record_count = 0;
  logic [31:0] meta [1];
  logic [63:0] cov0 [512];
  logic [63:0] cov1 [512];
  logic [63:0] tpl_a [512];
  logic [63:0] tpl_b [512];
  logic [63:0] twiddle [64];
  logic [31:0] regs [4];
  logic [63:0] records [MAX_RECORDS * RECORD_WORDS];
  logic [63:0] expected [MAX_RECORDS * 2];
  logic [31:0] exps [MAX_RECORDS];

  // what the design holds, to skip reloading equal tables
  bit tables_valid = 0;
  logic [63:0] loaded_cov0 [512];
  logic [63:0] loaded_cov1 [512];
  logic [63:0] loaded_tpl_a [512];
  logic [63:0] loaded_tpl_b [512];
  logic [63:0] loaded_twiddle [64];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string names [10];
    folder = {"tests/cases/", name, "/"};
    names = '{"meta", "cov0", "cov1", "tpl_a", "tpl_b", "twd", "regs", "records", "expected", "exps"};
    foreach (names[i]) begin
      if (!file_exists({folder, names[i], ".hex"})) begin
        fail({"case file ", folder, names[i], ".hex is missing"});
        finish_run();
      end
    end
    case_name = name;
    meta[0] = 0;
    $readmemh({folder, "meta.hex"}, meta);
    record_count = int'(meta[0]);
    if (record_count < 1 || record_count > MAX_RECORDS) begin
      fail($sformatf("case %s: meta.hex gives %0d records, the bench takes 1 to %0d", name, record_count, MAX_RECORDS));
      finish_run();
    end

    // fill with a marker, so a short file is seen
    foreach (expected[i]) expected[i] = 64'h5A5A_5A5A_5A5A_5A5A;
    records[record_count * RECORD_WORDS - 1] = 64'h5A5A_5A5A_5A5A_5A5A;
    $readmemh({folder, "cov0.hex"}, cov0);
    $readmemh({folder, "cov1.hex"}, cov1);
    $readmemh({folder, "tpl_a.hex"}, tpl_a);
    $readmemh({folder, "tpl_b.hex"}, tpl_b);
    $readmemh({folder, "twd.hex"}, twiddle);
    $readmemh({folder, "regs.hex"}, regs);
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "exps.hex"}, exps);

    if (records[record_count * RECORD_WORDS - 1] === 64'h5A5A_5A5A_5A5A_5A5A)
      fail($sformatf("case %s: records.hex holds fewer than %0d lines", name, record_count * RECORD_WORDS));
    for (int r = 0; r < record_count; r++) begin
      if (expected[2 * r][63] !== 1'b0 || expected[2 * r + 1][63] !== 1'b1 || expected[2 * r + 1][15:0] !== 16'(r)) begin
        fail($sformatf("case %s: expected.hex result %0d is not beat 0 then beat 1 with number %0d", name, r, r));
        finish_run();
      end
    end
    note($sformatf("case %s, %0d records", name, record_count));
  endtask

  function automatic bit tables_match();
    if (!tables_valid) return 0;
    foreach (cov0[i]) if (cov0[i] !== loaded_cov0[i] || cov1[i] !== loaded_cov1[i]) return 0;
    foreach (tpl_a[i]) if (tpl_a[i] !== loaded_tpl_a[i] || tpl_b[i] !== loaded_tpl_b[i]) return 0;
    foreach (twiddle[i]) if (twiddle[i] !== loaded_twiddle[i]) return 0;
    return 1;
  endfunction

  // ahb master
  typedef struct {
    logic write;
    logic [15:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    logic done;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic other_ready = 1;
  logic ahb_data_ours = 0;
  int ahb_last_wait = 0;

  // single-slave bus: during this slave's data phase the bus hready is its own hreadyout
  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : other_ready;

  function automatic void ahb_push(logic write, logic [15:0] address, logic [31:0] wdata,
                                   logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.trans = trans;
    op.wdata = wdata;
    op.rdata = '0;
    op.error = 0;
    op.done = 0;
    ahb_ops.push_back(op);
  endfunction

  // pipelined: the next address phase is driven during the current data phase
  task automatic ahb_execute();
    int issue;
    int data;
    int waited;
    issue = 0;
    data = -1;
    waited = 0;
    while (issue < ahb_ops.size() || data >= 0) begin
      if (issue < ahb_ops.size()) begin
        ahb_hsel <= #SKEW 1;
        ahb_haddr <= #SKEW ahb_ops[issue].address;
        ahb_htrans <= #SKEW ahb_ops[issue].trans;
        ahb_hwrite <= #SKEW ahb_ops[issue].write;
        ahb_hsize <= #SKEW ahb_ops[issue].size;
      end else begin
        ahb_htrans <= #SKEW IDLE;
        ahb_hwrite <= #SKEW 0;
      end
      @(posedge hclk);
      if (!hresetn) begin
        ahb_hsel <= #SKEW 0;
        ahb_htrans <= #SKEW IDLE;
        return;
      end
      if (ahb_hready) begin
        if (data >= 0) begin
          ahb_ops[data].rdata = ahb_hrdata;
          ahb_ops[data].error = ahb_hresp;
          ahb_ops[data].done = 1;
          ahb_last_wait = waited;
        end
        waited = 0;
        data = -1;
        if (issue < ahb_ops.size()) begin
          data = issue;
          issue++;
          ahb_hwdata <= #SKEW ahb_ops[data].wdata;
        end
      end else begin
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AHB data phase at 0x%04h has not ended after 2000 hclk cycles", ahb_ops[data].address));
          ahb_hsel <= #SKEW 0;
          ahb_htrans <= #SKEW IDLE;
          return;
        end
      end
    end
    ahb_hsel <= #SKEW 0;
  endtask

  task automatic ahb_single(logic write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output logic error, output logic done);
    ahb_ops.delete();
    ahb_push(write, address, wdata, size);
    ahb_execute();
    rdata = ahb_ops[0].rdata;
    error = ahb_ops[0].error;
    done = ahb_ops[0].done;
  endtask

  task automatic ahb_access(logic write, logic [15:0] address, logic [31:0] wdata, logic expect_error,
                            output logic [31:0] rdata);
    logic error;
    logic done;
    ahb_single(write, address, wdata, 3'd2, rdata, error, done);
    if (!done) fail($sformatf("AHB %s at 0x%04h did not complete", pick(write, "write", "read"), address));
    else if (error !== expect_error)
      fail($sformatf("AHB %s at 0x%04h got %s, expected %s", pick(write, "write", "read"), address,
                     pick(error, "ERROR", "OKAY"), pick(expect_error, "ERROR", "OKAY")));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1, address, value, 0, unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    ahb_access(0, address, 0, 0, value);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what, logic [31:0] mask = '1);
    logic [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, seen, value, mask));
  endtask

  task automatic write_refused(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1, address, value, 1, unused);
  endtask

  task automatic read_refused(logic [15:0] address);
    logic [31:0] unused;
    ahb_access(0, address, 0, 1, unused);
  endtask

  function automatic void push_table_word(logic [15:0] base, int word, logic [63:0] value);
    ahb_push(1, base + 16'(8 * word), value[31:0], 3'd2, NONSEQ);
    ahb_push(1, base + 16'(8 * word + 4), value[63:32], 3'd2, SEQ);
  endfunction

  task automatic check_ops(string what);
    foreach (ahb_ops[i]) begin
      if (!ahb_ops[i].done || ahb_ops[i].error) begin
        fail($sformatf("%s: AHB %s at 0x%04h got %s", what, pick(ahb_ops[i].write, "write", "read"),
                       ahb_ops[i].address, pick(ahb_ops[i].done, "ERROR", "no response")));
        break;
      end
    end
  endtask

  task automatic write_regs();
    reg_write(ADDR_SHIFTS, regs[0]);
    reg_write(ADDR_LAG_WINDOW, regs[1]);
    reg_write(ADDR_MINV0, regs[2]);
    reg_write(ADDR_MINV1, regs[3]);
  endtask

  task automatic load_tables();
    ahb_ops.delete();
    for (int w = 0; w < 512; w++) begin
      push_table_word(BASE_COV0, w, cov0[w]);
      push_table_word(BASE_COV1, w, cov1[w]);
      push_table_word(BASE_TPL_A, w, tpl_a[w]);
      push_table_word(BASE_TPL_B, w, tpl_b[w]);
    end
    for (int w = 0; w < 64; w++) push_table_word(BASE_TWIDDLE, w, twiddle[w]);
    ahb_execute();
    check_ops({"table load of ", case_name});
    loaded_cov0 = cov0;
    loaded_cov1 = cov1;
    loaded_tpl_a = tpl_a;
    loaded_tpl_b = tpl_b;
    loaded_twiddle = twiddle;
    tables_valid = 1;
    write_regs();
  endtask

  task automatic load_tables_if_changed();
    if (tables_match()) write_regs();
    else load_tables();
  endtask

  // read back every step-th word of each table, both halves
  task automatic check_tables(int step);
    logic [15:0] bases [5];
    int sizes [5];
    int index;
    logic [63:0] want;
    bases = '{BASE_COV0, BASE_COV1, BASE_TPL_A, BASE_TPL_B, BASE_TWIDDLE};
    sizes = '{512, 512, 512, 512, 64};
    ahb_ops.delete();
    for (int t = 0; t < 5; t++) begin
      for (int w = 0; w < sizes[t]; w += step) begin
        ahb_push(0, bases[t] + 16'(8 * w), 0, 3'd2, NONSEQ);
        ahb_push(0, bases[t] + 16'(8 * w + 4), 0, 3'd2, SEQ);
      end
    end
    ahb_execute();
    check_ops("table read-back");
    index = 0;
    for (int t = 0; t < 5; t++) begin
      for (int w = 0; w < sizes[t]; w += step) begin
        case (t)
          0: want = cov0[w];
          1: want = cov1[w];
          2: want = tpl_a[w];
          3: want = tpl_b[w];
          default: want = twiddle[w];
        endcase
        if ({ahb_ops[index + 1].rdata, ahb_ops[index].rdata} !== want)
          fail($sformatf("table read-back at 0x%04h: 0x%08h_%08h, expected 0x%016h", bases[t] + 16'(8 * w),
                         ahb_ops[index + 1].rdata, ahb_ops[index].rdata, want));
        index += 2;
      end
    end
  endtask

  task automatic check_table_word(logic [15:0] base, int word, logic [63:0] want);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(base + 16'(8 * word), low);
    reg_read(base + 16'(8 * word + 4), high);
    if ({high, low} !== want)
      fail($sformatf("table word at 0x%04h reads 0x%08h_%08h, expected 0x%016h", base + 16'(8 * word), high, low, want));
  endtask

  task automatic expect_counters(int trunc, int discard, int nostart, string what);
    reg_expect(ADDR_TRUNC_COUNT, trunc, {what, ", TRUNC_COUNT"});
    reg_expect(ADDR_DISCARD_COUNT, discard, {what, ", DISCARD_COUNT"});
    reg_expect(ADDR_NOSTART_COUNT, nostart, {what, ", NOSTART_COUNT"});
  endtask

  task automatic clear_counters();
    reg_write(ADDR_TRUNC_COUNT, 32'h0000_0001);
    reg_write(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_NOSTART_COUNT, 32'h0000_0000);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] seen;
    for (int i = 0; i < 4000; i++) begin
      reg_read(ADDR_STATUS, seen);
      if ((seen & mask) == value) return;
    end
    fail($sformatf("%s: STATUS stayed 0x%08h, waiting for 0x%08h under mask 0x%08h", what, seen, value, mask));
  endtask

  task automatic wait_idle(string what);
    wait_status(32'h3, 32'h0, what);
  endtask

  // ahb protocol checks
  logic [1:0] data_trans = IDLE;
  bit error_second = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_data_ours <= 0;
      error_second = 0;
    end else begin
      if (ahb_data_ours) begin
        if (!data_trans[1] && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("%s with ahb_hsel high did not get a zero-wait OKAY (hreadyout %b, hresp %b)",
                         pick(data_trans == IDLE, "IDLE", "BUSY"), ahb_hreadyout, ahb_hresp));
        if (error_second) begin
          if (!ahb_hreadyout || !ahb_hresp)
            fail($sformatf("second ERROR cycle has hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
          error_second = 0;
        end else if (ahb_hresp) begin
          if (ahb_hreadyout) fail("ERROR response without its first cycle (hreadyout low, hresp high)");
          else error_second = 1;
        end
      end
      if (ahb_hready) begin
        ahb_data_ours <= ahb_hsel;
        data_trans = ahb_htrans;
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("during hresetn, hreadyout %b and hresp %b instead of 1 and 0", ahb_hreadyout, ahb_hresp));
  end

  // event stream
  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    string label;
  } result_t;

  result_t expected_results [$];
  int results_seen = 0;
  int results_presented = 0;
  int results_checked = 0;
  longint first_beat_cycle [$];
  logic [63:0] pending_beat0;
  logic [63:0] last_beat1 = '0;
  bit expect_beat1 = 0;
  bit held = 0;
  logic [63:0] held_data;
  bit presented = 0;

  function automatic string describe(logic [63:0] beat0, logic [63:0] beat1);
    return $sformatf("%016h %016h (lag %0d, amp_a %0d, amp_b %0d, chi2 %0d, empty %b, bin_sat %b, chi_sat %b, amp_sat %b, number %0d)",
                     beat0, beat1, beat0[56:48], $signed(beat0[23:0]), $signed(beat0[47:24]), $signed(beat1[47:16]),
                     beat1[51], beat1[50], beat1[49], beat1[48], beat1[15:0]);
  endfunction

  function automatic void check_result(logic [63:0] beat0, logic [63:0] beat1);
    result_t want;
    logic [15:0] number;
    number = 16'(results_seen);
    results_seen++;
    last_beat1 = beat1;
    if (expected_results.size() == 0) begin
      fail({"unexpected result ", describe(beat0, beat1)});
      return;
    end
    want = expected_results.pop_front();
    want.beat1[15:0] = number;
    if (beat0 !== want.beat0 || beat1 !== want.beat1)
      fail({want.label, ": expected ", describe(want.beat0, want.beat1), ", seen ", describe(beat0, beat1)});
    else results_checked++;
  endfunction

  function automatic void take_beat(logic [63:0] beat);
    if (!expect_beat1) begin
      if (beat[63]) fail($sformatf("beat 1 %016h where beat 0 was due", beat));
      else begin
        pending_beat0 = beat;
        expect_beat1 = 1;
        first_beat_cycle.push_back(core_cycle);
      end
    end else if (!beat[63]) begin
      fail($sformatf("beat 0 %016h where beat 1 was due, after beat 0 %016h", beat, pending_beat0));
      pending_beat0 = beat;
    end else begin
      expect_beat1 = 0;
      check_result(pending_beat0, beat);
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (evt_valid) fail("evt_valid high while rst_core_n is asserted");
    end else begin
      if (held) begin
        if (!evt_valid) fail($sformatf("evt_valid fell before beat %016h was taken", held_data));
        else if (evt_data !== held_data) fail($sformatf("evt_data changed from %016h to %016h while not taken", held_data, evt_data));
      end
      held = evt_valid && !evt_ready;
      held_data = evt_data;
      if (evt_valid && !evt_data[63] && !presented) begin
        presented = 1;
        results_presented++;
      end
      if (evt_valid && evt_ready) begin
        if (!evt_data[63]) presented = 0;
        take_beat(evt_data);
      end
    end
  end

  // a core reset loses the result being sent and restarts the numbering
  always @(negedge rst_core_n) begin
    held = 0;
    expect_beat1 = 0;
    presented = 0;
    results_seen = 0;
    #0.01;
    if (!rst_core_n && evt_valid) fail("evt_valid still high after rst_core_n was asserted");
  end

  function automatic void expect_record(int record);
    result_t item;
    item.beat0 = expected[2 * record];
    item.beat1 = expected[2 * record + 1];
    item.label = $sformatf("%s record %0d", case_name, record);
    expected_results.push_back(item);
  endfunction

  task automatic wait_results(string what);
    longint limit;
    limit = core_cycle + 40000 * (expected_results.size() + 1);
    while (expected_results.size() != 0 && core_cycle < limit) @(posedge clk_core);
    if (expected_results.size() != 0) begin
      fail($sformatf("%s: %0d result(s) missing, the first being %s", what, expected_results.size(), expected_results[0].label));
      expected_results.delete();
    end
  endtask

  // sample link
  task automatic smp_idle(int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // stops early if rst_smp_n is asserted, as the front end would
  task automatic send_words(int record, int first, int count, bit with_start);
    for (int n = 0; n < count; n++) begin
      if (!rst_smp_n) break;
      smp_data <= #SKEW records[record * RECORD_WORDS + first + n];
      smp_valid <= #SKEW 1;
      smp_start <= #SKEW with_start && n == 0;
      @(posedge clk_smp);
    end
    smp_valid <= #SKEW 0;
    smp_start <= #SKEW 0;
    smp_data <= #SKEW {random_word(), random_word()};
  endtask

  task automatic send_record(int record);
    send_words(record, 0, RECORD_WORDS, 1);
  endtask

  // record k goes out once result k-2 is presented, so the copy of record k-1 has begun
  task automatic stream_records(int first, int count, int margin);
    int base;
    base = results_presented;
    smp_idle(1);
    for (int k = 0; k < count; k++) begin
      if (k >= 2) wait (results_presented >= base + k - 1);
      if (k >= 1) smp_idle(margin);
      send_record(first + k);
    end
  endtask

  // resets
  task automatic power_up(real length);
    fork
      begin #(length); @(posedge clk_core); rst_core_n <= #SKEW 1; end
      begin #(length); @(posedge hclk); hresetn <= #SKEW 1; end
      begin #(length); @(posedge clk_smp); rst_smp_n <= #SKEW 1; end
    join
    smp_idle(4);
  endtask

  task automatic hold_reset(real asserted_at);
    if ($realtime - asserted_at < RESET_NS) #(RESET_NS - ($realtime - asserted_at));
  endtask

  task automatic core_reset_release(real asserted_at);
    hold_reset(asserted_at);
    @(posedge clk_core);
    rst_core_n <= #SKEW 1;
  endtask

  task automatic check_cleared(string what);
    reg_expect(ADDR_ID, ID_VALUE, {what, ", ID"});
    reg_expect(ADDR_CTRL, 0, {what, ", CTRL"});
    reg_expect(ADDR_STATUS, 0, {what, ", STATUS"}, 32'h5);
    reg_expect(ADDR_SHIFTS, 0, {what, ", SHIFTS"});
    reg_expect(ADDR_LAG_WINDOW, 0, {what, ", LAG_WINDOW"});
    reg_expect(ADDR_MINV0, 0, {what, ", MINV0"});
    reg_expect(ADDR_MINV1, 0, {what, ", MINV1"});
    reg_expect(ADDR_EVENT_COUNT, 0, {what, ", EVENT_COUNT"});
    reg_expect(ADDR_EXPONENTS, 0, {what, ", EXPONENTS"});
    expect_counters(0, 0, 0, what);
  endtask

  task automatic check_after_results(string what, int last_record, int event_count);
    reg_expect(ADDR_EVENT_COUNT, event_count, {what, ", EVENT_COUNT"});
    reg_expect(ADDR_EXPONENTS, exps[last_record], $sformatf("%s, EXPONENTS after %s record %0d", what, case_name, last_record));
    reg_expect(ADDR_STATUS, {29'd0, expected[2 * last_record + 1][50], 2'b00}, {what, ", STATUS when idle"});
  endtask

  // runs
  task automatic test_workload();
    real mean;
    int count;
    load_case("workload");
    if (record_count < 4) fail("the workload case needs at least four records");
    power_up(500);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    load_tables();
    reg_write(ADDR_CTRL, 1);
    for (int r = 0; r < record_count; r++) expect_record(r);
    first_beat_cycle.delete();
    stream_records(0, record_count, 40);
    wait_results("workload");

    count = first_beat_cycle.size();
    if (count >= 2) begin
      mean = real'(first_beat_cycle[count - 1] - first_beat_cycle[0]) / real'(count - 1);
      $display("event cycles between first beats: %0d over %0d events", int'(mean), count);
      $display("FIGURE event_cycles %0d", int'(mean));
    end
    wait_idle("workload end");
    expect_counters(0, 0, 0, "workload end");
    check_after_results("workload end", record_count - 1, record_count);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic error;
    logic done;
    logic [15:0] unmapped [8];
    load_case("workload");
    power_up(500);

    // idle and busy with select high
    ahb_ops.delete();
    ahb_push(0, ADDR_ID, 0, 3'd2, IDLE);
    ahb_push(0, ADDR_ID, 0, 3'd2, BUSY);
    ahb_push(0, ADDR_ID, 0, 3'd2, NONSEQ);
    ahb_push(1, ADDR_SHIFTS, 0, 3'd2, IDLE);
    ahb_push(0, ADDR_ID, 0, 3'd2, BUSY);
    ahb_push(0, ADDR_ID, 0, 3'd2, IDLE);
    ahb_execute();
    if (ahb_ops[2].rdata !== ID_VALUE || ahb_ops[2].error) fail($sformatf("ID read 0x%08h between IDLE and BUSY", ahb_ops[2].rdata));

    // register fields and unused bits
    reg_write(ADDR_SHIFTS, 32'hFFFF_FFFF);
    reg_expect(ADDR_SHIFTS, 32'h3FFF_FFFF, "SHIFTS all ones");
    reg_write(ADDR_LAG_WINDOW, 32'hFFFF_FFFF);
    reg_expect(ADDR_LAG_WINDOW, 32'h01FF_01FF, "LAG_WINDOW all ones");
    reg_write(ADDR_MINV0, 32'hFFFF_FFFF);
    reg_expect(ADDR_MINV0, 32'hFFFF_FFFF, "MINV0 all ones");
    reg_write(ADDR_MINV1, 32'hFFFF_FFFF);
    reg_expect(ADDR_MINV1, 32'h0000_FFFF, "MINV1 all ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0000_0001, "CTRL all ones");
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_SHIFTS, 32'h1234_5678);
    reg_expect(ADDR_SHIFTS, 32'h1234_5678 & 32'h3FFF_FFFF, "SHIFTS pattern");

    // writes to read-only registers may get either response but change nothing
    ahb_single(1, ADDR_ID, 32'h0, 3'd2, value, error, done);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_single(1, ADDR_EVENT_COUNT, 32'hFFFF, 3'd2, value, error, done);
    reg_expect(ADDR_EVENT_COUNT, 0, "EVENT_COUNT after a write");
    ahb_single(1, ADDR_EXPONENTS, 32'hFFFF, 3'd2, value, error, done);
    reg_expect(ADDR_EXPONENTS, 0, "EXPONENTS after a write");
    ahb_single(1, ADDR_STATUS, 32'hFFFF, 3'd2, value, error, done);
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");

    // wrong size
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_single(0, ADDR_ID, 0, 3'(size), value, error, done);
      if (!done || !error) fail($sformatf("read of ID with size %0d got no ERROR", size));
      ahb_single(1, ADDR_SHIFTS, 32'h0000_0FFF, 3'(size), value, error, done);
      if (!done || !error) fail($sformatf("write of SHIFTS with size %0d got no ERROR", size));
      ahb_single(1, BASE_TPL_A + 16'h8, 32'hDEAD_BEEF, 3'(size), value, error, done);
      if (!done || !error) fail($sformatf("table write with size %0d got no ERROR", size));
    end
    reg_expect(ADDR_SHIFTS, 32'h1234_5678 & 32'h3FFF_FFFF, "SHIFTS after writes of a wrong size");

    // unmapped addresses
    unmapped = '{16'h0030, 16'h003C, 16'h0400, 16'h2000, 16'h3FFC, 16'h8200, 16'hA000, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_single(0, unmapped[i], 0, 3'd2, value, error, done);
      if (!done || !error) fail($sformatf("read of unmapped 0x%04h got no ERROR", unmapped[i]));
      ahb_single(1, unmapped[i], 32'hFFFF_FFFF, 3'd2, value, error, done);
      if (!done || !error) fail($sformatf("write of unmapped 0x%04h got no ERROR", unmapped[i]));
    end
    reg_expect(ADDR_SHIFTS, 32'h1234_5678 & 32'h3FFF_FFFF, "SHIFTS after unmapped writes");

    // another slave's wait states hold the address phase
    fork
      begin
        other_ready = 0;
        repeat (3) @(posedge hclk);
        other_ready <= #SKEW 1;
      end
      reg_write(ADDR_SHIFTS, 32'h0000_0ABC);
    join
    reg_expect(ADDR_SHIFTS, 32'h0000_0ABC, "SHIFTS written behind another slave's wait states");

    // table load, half writes and read-back
    load_tables();
    check_tables(1);
    ahb_ops.delete();
    ahb_push(1, BASE_COV1 + 16'h10, 32'h1111_1111, 3'd2, NONSEQ);
    ahb_push(0, BASE_COV1 + 16'h10, 0, 3'd2, BUSY);
    ahb_push(1, BASE_COV1 + 16'h14, 32'h2222_2222, 3'd2, SEQ);
    ahb_push(1, BASE_COV1 + 16'h10, 32'h3333_3333, 3'd2, NONSEQ);
    ahb_push(0, BASE_COV1 + 16'h10, 0, 3'd2, NONSEQ);
    ahb_push(0, BASE_COV1 + 16'h14, 0, 3'd2, SEQ);
    ahb_execute();
    check_ops("half writes");
    if (ahb_ops[4].rdata !== 32'h3333_3333 || ahb_ops[5].rdata !== 32'h2222_2222)
      fail($sformatf("half writes of COV1 word 2 read back 0x%08h_%08h, expected 0x22222222_33333333",
                     ahb_ops[5].rdata, ahb_ops[4].rdata));
    ahb_ops.delete();
    push_table_word(BASE_COV1, 2, cov1[2]);
    ahb_execute();
    check_ops("COV1 word 2 restore");

    // refused while enabled and idle
    reg_write(ADDR_CTRL, 1);
    write_refused(BASE_COV0 + 16'h20, 32'hFFFF_0000);
    write_refused(ADDR_SHIFTS, 0);
    read_refused(BASE_TWIDDLE);
    reg_expect(ADDR_SHIFTS, regs[0], "SHIFTS after a refused write");

    // refused during an event, result unchanged
    expect_record(0);
    smp_idle(1);
    send_record(0);
    wait_status(32'h1, 32'h1, "event start");
    write_refused(BASE_COV0 + 16'h20, 32'hFFFF_0000);
    write_refused(BASE_TPL_B + 16'h1FC, 32'h0000_FFFF);
    write_refused(BASE_TWIDDLE + 16'h8, 32'h7FFF_7FFF);
    write_refused(ADDR_SHIFTS, 32'h0);
    write_refused(ADDR_LAG_WINDOW, 32'h0000_0001);
    write_refused(ADDR_MINV0, 32'h0);
    write_refused(ADDR_MINV1, 32'h0);
    read_refused(BASE_COV0 + 16'h20);
    reg_write(ADDR_CTRL, 0);
    write_refused(ADDR_MINV0, 32'h0);
    reg_expect(ADDR_MINV1, regs[3], "MINV1 read during an event");
    reg_expect(ADDR_ID, ID_VALUE, "ID read during an event");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS during an event", 32'h1);
    wait_results("event with refused writes");
    wait_idle("after the event");
    reg_expect(ADDR_SHIFTS, regs[0], "SHIFTS after refused writes");
    reg_expect(ADDR_LAG_WINDOW, regs[1], "LAG_WINDOW after refused writes");
    reg_expect(ADDR_MINV0, regs[2], "MINV0 after refused writes");
    reg_expect(ADDR_MINV1, regs[3], "MINV1 after refused writes");
    check_tables(32);
    check_table_word(BASE_COV0, 4, cov0[4]);
    check_table_word(BASE_TPL_B, 63, tpl_b[63]);
    check_table_word(BASE_TWIDDLE, 1, twiddle[1]);
    reg_expect(ADDR_EVENT_COUNT, 1, "EVENT_COUNT");
    reg_expect(ADDR_EXPONENTS, exps[0], "EXPONENTS after record 0");

    // core reset: nonseq gets ERROR, idle gets OKAY
    @(posedge hclk);
    #(hclk_period * 0.3);
    rst_core_n = 0;
    begin
      real asserted;
      asserted = $realtime;
      ahb_ops.delete();
      ahb_push(0, ADDR_ID, 0, 3'd2, IDLE);
      ahb_push(0, ADDR_ID, 0, 3'd2, NONSEQ);
      ahb_push(1, ADDR_SHIFTS, 32'h55, 3'd2, NONSEQ);
      ahb_push(0, ADDR_SHIFTS, 0, 3'd2, SEQ);
      ahb_push(1, BASE_TPL_A, 32'h55, 3'd2, NONSEQ);
      ahb_push(1, ADDR_CTRL, 32'h1, 3'd2, NONSEQ);
      ahb_execute();
      foreach (ahb_ops[i])
        if (i > 0 && (!ahb_ops[i].done || !ahb_ops[i].error))
          fail($sformatf("AHB %s at 0x%04h during rst_core_n got no ERROR", pick(ahb_ops[i].write, "write", "read"), ahb_ops[i].address));
      core_reset_release(asserted);
    end
    repeat (3) @(posedge hclk);
    check_cleared("after rst_core_n");
  endtask

  task automatic test_records();
    load_case("workload");
    power_up(500);
    load_tables();
    reg_write(ADDR_CTRL, 1);

    // samples without a start
    smp_idle(1);
    send_words(3, 100, 20, 0);
    smp_idle(8);
    expect_counters(0, 0, 20, "twenty samples without a start");
    reg_write(ADDR_NOSTART_COUNT, 32'h1234);
    expect_counters(0, 0, 0, "after clearing NOSTART_COUNT");

    // a start at sample 300 truncates, then extra samples after word 511
    expect_record(1);
    smp_idle(1);
    send_words(0, 0, 300, 1);
    send_record(1);
    send_words(2, 0, 5, 0);
    smp_idle(8);
    expect_counters(1, 0, 5, "record cut at sample 300, five samples after word 511");
    wait_results("record after a truncated one");
    wait_idle("after the truncated record");
    clear_counters();
    expect_counters(0, 0, 0, "after clearing");

    // a start while a complete record waits
    reg_write(ADDR_CTRL, 0);
    smp_idle(1);
    send_record(2);
    smp_idle(8);
    reg_expect(ADDR_STATUS, 32'h2, "complete record waiting", 32'h3);
    send_record(3);
    smp_idle(8);
    expect_counters(0, 1, 0, "start while a complete record waits");
    reg_expect(ADDR_STATUS, 32'h2, "record still waiting", 32'h3);
    expect_record(2);

    // a record started while the copy runs, at the full sample rate
    reg_write(ADDR_CTRL, 1);
    wait_status(32'h1, 32'h1, "copy start");
    expect_record(4);
    smp_idle(1);
    send_record(4);
    smp_idle(8);
    wait_results("waiting record and the one written behind its copy");
    wait_idle("records end");
    expect_counters(0, 1, 0, "records end");
    reg_write(ADDR_DISCARD_COUNT, 0);
    expect_counters(0, 0, 0, "after clearing DISCARD_COUNT");
    check_after_results("records end", 4, 3);
  endtask

  // a record that completes with the sequencer idle starts the copy, and the next start follows one sample later
  task automatic test_copystart();
    logic [31:0] discards;
    int first;
    int second;
    int gap;
    real shift;
    load_case("workload");
    power_up(500);
    load_tables();
    reg_write(ADDR_CTRL, 1);
    for (int probe = 0; probe < 5; probe++) begin
      gap = (probe == 4) ? 1 : 0;
      first = (2 * probe) % record_count;
      second = (2 * probe + 1) % record_count;
      shift = core_period * (real'(probe % 4) / 4.0 + 0.1 * random_fraction());
      smp_delay = shift;
      smp_idle(2);
      expect_record(first);
      send_record(first);
      smp_idle(gap);
      send_record(second);
      smp_idle(8);
      reg_read(ADDR_DISCARD_COUNT, discards);
      if (discards == 0) expect_record(second);
      else if (discards == 1) reg_write(ADDR_DISCARD_COUNT, 0);
      else fail($sformatf("copy start probe %0d: DISCARD_COUNT %0d", probe, discards));
      note($sformatf("copy start probe %0d, gap %0d, clk_smp shifted %0.2f ns: second record %s", probe, gap, shift,
                     pick(discards == 0, "written behind the copy", "discarded before the copy")));
      wait_results($sformatf("copy start probe %0d", probe));
      wait_idle("copy start probe end");
    end
    expect_counters(0, 0, 0, "copy start end");
  endtask

  task automatic test_backpressure();
    int base;
    int burst;
    longint limit;
    load_case("workload");
    power_up(500);
    load_tables();
    reg_write(ADDR_CTRL, 1);
    for (int r = 0; r < record_count; r++) expect_record(r);
    base = results_presented;
    evt_ready <= #SKEW 0;
    fork
      stream_records(0, record_count, 40);
      begin
        wait (results_presented > base);
        repeat (25000) @(posedge clk_core);
        burst = 0;
        limit = core_cycle + 60000 * record_count;
        while (expected_results.size() != 0 && core_cycle < limit) begin
          @(posedge clk_core);
          if (burst > 0) begin
            burst--;
            evt_ready <= #SKEW 0;
          end else if (random_word() % 64 == 0) begin
            burst = random_range(20, 400);
            evt_ready <= #SKEW 0;
          end else begin
            evt_ready <= #SKEW random_word() % 2;
          end
        end
        evt_ready <= #SKEW 1;
      end
    join
    wait_results("back-pressure");
    wait_idle("back-pressure end");
    expect_counters(0, 0, 0, "back-pressure end");
    check_after_results("back-pressure end", record_count - 1, record_count);
  endtask

  task automatic test_resets();
    real asserted;
    logic [31:0] value;
    logic error;
    logic done;
    load_case("workload");
    power_up(500);
    load_tables();
    reg_write(ADDR_CTRL, 1);

    // hresetn during a register read, while an event runs
    expect_record(0);
    smp_idle(1);
    send_record(0);
    wait_status(32'h1, 32'h1, "event start");
    fork
      ahb_single(0, ADDR_STATUS, 0, 3'd2, value, error, done);
      begin
        repeat (2) @(posedge hclk);
        #(hclk_period * 0.4);
        hresetn = 0;
      end
    join
    #(RESET_NS);
    @(posedge hclk);
    hresetn <= #SKEW 1;
    reg_write(ADDR_CTRL, 1);
    reg_expect(ADDR_CTRL, 1, "CTRL written in the first cycle after hresetn");
    reg_expect(ADDR_SHIFTS, regs[0], "SHIFTS kept through hresetn");

    // rst_smp_n at sample 300, a start in the first cycle after
    smp_idle(1);
    send_words(1, 0, 300, 1);
    #(smp_period * random_fraction());
    rst_smp_n = 0;
    #(RESET_NS);
    @(posedge clk_smp);
    rst_smp_n <= #SKEW 1;
    expect_record(2);
    send_record(2);
    wait (expected_results.size() == 1);
    expect_counters(1, 0, 0, "after rst_smp_n at sample 300");

    // rst_core_n during the next event
    repeat (3000) @(posedge clk_core);
    #(core_period * random_fraction());
    rst_core_n = 0;
    asserted = $realtime;
    expected_results.delete();
    load_case("pulse_pair");
    fork
      begin
        ahb_ops.delete();
        ahb_push(0, ADDR_STATUS, 0, 3'd2, IDLE);
        ahb_push(0, ADDR_STATUS, 0, 3'd2, NONSEQ);
        ahb_push(1, ADDR_CTRL, 32'h1, 3'd2, NONSEQ);
        ahb_execute();
        for (int i = 1; i < 3; i++)
          if (!ahb_ops[i].done || !ahb_ops[i].error)
            fail($sformatf("AHB %s during rst_core_n got no ERROR", pick(ahb_ops[i].write, "write", "read")));
      end
      begin
        smp_idle(1);
        send_words(0, 0, 4, 1);
      end
    join
    core_reset_release(asserted);
    fork
      begin
        repeat (3) @(posedge hclk);
        check_cleared("after rst_core_n during an event");
      end
      begin
        repeat (3) @(posedge clk_smp);
        send_record(0);
      end
    join
    reg_expect(ADDR_STATUS, 32'h2, "record sent right after rst_core_n", 32'h3);
    reg_expect(ADDR_NOSTART_COUNT, 0, "samples during rst_core_n are not counted");
    load_tables();
    expect_record(0);
    reg_write(ADDR_CTRL, 1);
    wait_results("first record after rst_core_n, new tables");
    wait_idle("after the first record");
    check_after_results("first record after rst_core_n", 0, 1);

    // rst_core_n with beat 1 waiting
    evt_ready <= #SKEW 0;
    smp_idle(1);
    send_record(1);
    wait (evt_valid && rst_core_n);
    @(posedge clk_core);
    evt_ready <= #SKEW 1;
    @(posedge clk_core);
    evt_ready <= #SKEW 0;
    repeat (5) @(posedge clk_core);
    if (!evt_valid || !evt_data[63]) fail("beat 1 is not waiting after beat 0 was taken");
    #(core_period * random_fraction());
    rst_core_n = 0;
    asserted = $realtime;
    core_reset_release(asserted);
    evt_ready <= #SKEW 1;
    repeat (4) @(posedge hclk);
    check_cleared("after rst_core_n with beat 1 waiting");
    load_case("window");
    load_tables();
    reg_write(ADDR_CTRL, 1);
    expect_record(1);
    smp_idle(1);
    send_record(1);
    wait_results("record after rst_core_n during a transfer");
    wait_idle("resets end");
    check_after_results("resets end", 1, 1);
    expect_counters(0, 0, 0, "resets end");
  endtask

  task automatic cut_register_access(bit core, bit write, int cycle, logic [31:0] value);
    logic [31:0] seen;
    logic error;
    logic done;
    real asserted;
    fork
      ahb_single(write, ADDR_SHIFTS, value, 3'd2, seen, error, done);
      begin
        repeat (cycle) @(posedge hclk);
        #(hclk_period * (0.1 + 0.8 * random_fraction()));
        asserted = $realtime;
        if (core) rst_core_n = 0;
        else hresetn = 0;
      end
    join
    if (core) core_reset_release(asserted);
    else begin
      hold_reset(asserted);
      @(posedge hclk);
      hresetn <= #SKEW 1;
    end
  endtask

  // one access with rst_core_n asserted a given time after the edge that samples its address phase
  task automatic reset_into_access(int kind, real offset, output bit right, output string ending);
    logic [15:0] address;
    logic [31:0] want;
    logic [31:0] seen;
    logic error;
    logic done;
    real asserted;
    address = kind == 0 ? ADDR_ID : kind == 1 ? ADDR_CTRL : BASE_TPL_A + 16'h10;
    want = kind == 0 ? ID_VALUE : 32'h1;
    if (kind != 0) reg_write(ADDR_CTRL, 1);

    // the bus is idle, so the first edge of both branches samples the address phase
    @(posedge hclk);
    fork
      ahb_single(kind == 2, address, 32'hA5A5_0F0F, 3'd2, seen, error, done);
      begin
        @(posedge hclk);
        #(offset);
        asserted = $realtime;
        rst_core_n = 0;
      end
    join
    core_reset_release(asserted);
    repeat (3) @(posedge hclk);

    ending = !done ? "no response" : error ? "ERROR" : $sformatf("OKAY with 0x%08h", seen);
    right = done && (error || (kind != 2 && seen === want));
  endtask

  task automatic reset_sweep(int kind);
    string label;
    string ending;
    string first_wrong;
    bit right;
    real offset;
    real first_offset;
    real last_offset;
    int wrong;
    int errors;
    label = kind == 0 ? "ID read" : kind == 1 ? "CTRL read" : "refused table write";
    wrong = 0;
    errors = 0;
    for (int step = 0; step < 220; step++) begin
      offset = 2.0 * (real'(step) + random_fraction());
      reset_into_access(kind, offset, right, ending);
      if (ending == "ERROR") errors++;
      if (!right) begin
        if (wrong == 0) begin
          first_wrong = ending;
          first_offset = offset;
        end
        last_offset = offset;
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s with rst_core_n 0 to 440 ns after its address phase: %0d of 220 ended wrongly, from %0.1f to %0.1f ns, the first with %s",
                     label, wrong, first_offset, last_offset, first_wrong));
    note($sformatf("%s with rst_core_n 0 to 440 ns after its address phase: %0d ERROR, %0d other endings", label, errors, 220 - errors));
  endtask

  task automatic test_resetmin();
    logic [31:0] value;
    logic [31:0] seen;
    logic error;
    logic done;
    logic [31:0] trunc;
    int wait_states;
    load_case("workload");

    // all three at the minimum length from the start state
    power_up(RESET_NS);
    reg_write(ADDR_SHIFTS, 32'h0000_0321);
    reg_expect(ADDR_SHIFTS, 32'h0000_0321, "first access after the power-up resets");
    reg_read(ADDR_STATUS, value);
    wait_states = ahb_last_wait;
    note($sformatf("register read has %0d wait states", wait_states));

    // hresetn in each cycle of a register read and write
    for (int cycle = 0; cycle <= wait_states + 3; cycle++) begin
      value = 32'h0100_0000 | cycle;
      cut_register_access(0, 0, cycle, 0);
      reg_write(ADDR_SHIFTS, value);
      reg_expect(ADDR_SHIFTS, value, $sformatf("first access after hresetn in cycle %0d of a read", cycle));
      cut_register_access(0, 1, cycle, 32'h0200_0000 | cycle);
      reg_read(ADDR_SHIFTS, seen);
      if (seen !== value && seen !== (32'h0200_0000 | cycle))
        fail($sformatf("SHIFTS 0x%08h after hresetn in cycle %0d of a write, neither old nor new", seen, cycle));
    end

    // rst_core_n in each cycle of a register read and write
    for (int cycle = 0; cycle <= wait_states + 3; cycle++) begin
      cut_register_access(1, cycle % 2, cycle, 32'h0300_0000 | cycle);
      repeat (3) @(posedge hclk);
      reg_expect(ADDR_SHIFTS, 0, $sformatf("SHIFTS after rst_core_n in cycle %0d", cycle));
      reg_write(ADDR_SHIFTS, 32'h0400_0000 | cycle);
      reg_expect(ADDR_SHIFTS, 32'h0400_0000 | cycle, $sformatf("access after rst_core_n in cycle %0d", cycle));
    end

    // rst_core_n swept over an access in steps of about 2 ns
    for (int kind = 0; kind < 3; kind++) reset_sweep(kind);

    // rst_core_n in each cycle of the last sample's crossing
    for (int cycle = 0; cycle < 8; cycle++) begin
      smp_idle(1);
      send_record(cycle % record_count);
      repeat (cycle) @(posedge clk_core);
      #(core_period * random_fraction());
      rst_core_n = 0;
      core_reset_release($realtime);
      smp_idle(4);
      reg_expect(ADDR_STATUS, 0, $sformatf("STATUS after rst_core_n in cycle %0d of the last sample", cycle));
      expect_counters(0, 0, 0, $sformatf("rst_core_n in cycle %0d of the last sample", cycle));
    end

    load_tables();
    reg_write(ADDR_CTRL, 1);
    expect_record(1);
    smp_idle(1);
    send_record(1);
    wait_results("record after rst_core_n in the sample crossing");

    // rst_smp_n in each cycle of the last sample's crossing
    for (int cycle = 0; cycle < 7; cycle++) begin
      smp_idle(1);
      send_record(2 + cycle % (record_count - 2));
      repeat (cycle) @(posedge clk_core);
      #(core_period * random_fraction());
      rst_smp_n = 0;
      #(RESET_NS);
      @(posedge clk_smp);
      rst_smp_n <= #SKEW 1;
      smp_idle(8);
      reg_read(ADDR_TRUNC_COUNT, trunc);
      if (trunc == 0) expect_record(2 + cycle % (record_count - 2));
      else if (trunc == 1) reg_write(ADDR_TRUNC_COUNT, 0);
      else fail($sformatf("TRUNC_COUNT %0d after rst_smp_n in cycle %0d of the last sample", trunc, cycle));
      note($sformatf("rst_smp_n in cycle %0d after the last sample: record %s", cycle, pick(trunc == 0, "complete", "dropped")));
      wait_results($sformatf("rst_smp_n in cycle %0d of the last sample", cycle));
      wait_idle("after the rst_smp_n probe");
    end

    // all three together in mid-traffic
    smp_idle(1);
    fork
      begin
        send_record(0);
        smp_idle(40);
        send_words(1, 0, RECORD_WORDS, 1);
      end
      begin
        #(30000.0 + 15000.0 * random_fraction());
        fork
          ahb_single(0, ADDR_EVENT_COUNT, 0, 3'd2, seen, error, done);
          begin #(core_period * random_fraction()); rst_core_n = 0; #(RESET_NS); @(posedge clk_core); rst_core_n <= #SKEW 1; end
          begin #(20.0 * random_fraction()); hresetn = 0; #(RESET_NS); @(posedge hclk); hresetn <= #SKEW 1; end
          begin #(20.0 * random_fraction()); rst_smp_n = 0; #(RESET_NS); @(posedge clk_smp); rst_smp_n <= #SKEW 1; end
        join
      end
    join
    expected_results.delete();
    smp_idle(4);
    reg_expect(ADDR_CTRL, 0, "CTRL after all three resets");
    reg_expect(ADDR_STATUS, 0, "STATUS after all three resets");
    reg_expect(ADDR_DISCARD_COUNT, 0, "DISCARD_COUNT after all three resets");
    reg_expect(ADDR_NOSTART_COUNT, 0, "NOSTART_COUNT after all three resets");
    reg_read(ADDR_TRUNC_COUNT, trunc);
    if (trunc > 1) fail($sformatf("TRUNC_COUNT %0d after all three resets", trunc));
    load_case("exponents");
    load_tables();
    reg_write(ADDR_CTRL, 1);
    expect_record(0);
    smp_idle(1);
    send_record(0);
    wait_results("record after all three resets");
    wait_idle("resetmin end");
    check_after_results("resetmin end", 0, 1);
  endtask

  // traffic for the random-state resets
  bit traffic_stop = 0;
  int traffic_words = 0;
  real last_word_at = 0.0;

  task automatic traffic_samples(ref int next_record);
    int base;
    int sent;
    base = results_presented;
    sent = 0;
    smp_idle(1);
    while (!traffic_stop && rst_smp_n && rst_core_n) begin
      if (sent >= 2) wait (results_presented >= base + sent - 1 || traffic_stop);
      if (sent >= 1) smp_idle(40);
      if (traffic_stop) break;
      traffic_words = 0;
      for (int n = 0; n < RECORD_WORDS; n++) begin
        if (!rst_smp_n || !rst_core_n) break;
        smp_data <= #SKEW records[next_record * RECORD_WORDS + n];
        smp_valid <= #SKEW 1;
        smp_start <= #SKEW n == 0;
        @(posedge clk_smp);
        traffic_words++;
      end
      smp_valid <= #SKEW 0;
      smp_start <= #SKEW 0;
      if (traffic_words < RECORD_WORDS) break;
      last_word_at = $realtime;
      expect_record(next_record);
      next_record = (next_record + 1) % record_count;
      sent++;
    end
  endtask

  task automatic traffic_host();
    logic [31:0] value;
    logic error;
    logic done;
    logic [15:0] addresses [4];
    addresses = '{ADDR_STATUS, ADDR_EVENT_COUNT, ADDR_SHIFTS, ADDR_EXPONENTS};
    while (!traffic_stop && hresetn) begin
      ahb_single(0, addresses[random_range(0, 3)], 0, 3'd2, value, error, done);
      repeat (random_range(0, 6)) @(posedge hclk);
    end
  endtask

  task automatic traffic_ready();
    while (!traffic_stop) begin
      @(posedge clk_core);
      evt_ready <= #SKEW random_word() % 4 != 0;
    end
    evt_ready <= #SKEW 1;
  endtask

  // one or all resets at the minimum length, at a random moment of traffic
  task automatic random_reset(int kind, ref int next_record);
    string label;
    real asserted;
    int words;
    bit complete;
    logic [31:0] trunc;
    label = kind == 0 ? "hresetn" : kind == 1 ? "rst_smp_n" : kind == 2 ? "rst_core_n" : "all three resets";
    traffic_stop = 0;
    fork
      traffic_samples(next_record);
      traffic_host();
      traffic_ready();
      begin
        #(2000.0 + 100000.0 * random_fraction());
        asserted = $realtime;
        if (kind == 0 || kind == 3) hresetn = 0;
        if (kind == 1 || kind == 3) rst_smp_n = 0;
        if (kind >= 2) rst_core_n = 0;
        words = traffic_words;
        complete = words == RECORD_WORDS && asserted - last_word_at < 4.0 * smp_period;
        traffic_stop = 1;
        if (kind >= 2) expected_results.delete();
        fork
          if (kind == 0 || kind == 3) begin hold_reset(asserted); @(posedge hclk); hresetn <= #SKEW 1; end
          if (kind == 1 || kind == 3) begin hold_reset(asserted); @(posedge clk_smp); rst_smp_n <= #SKEW 1; end
          if (kind >= 2) core_reset_release(asserted);
        join

        // first access in the first cycle after a reset of one domain
        if (kind == 0) reg_write(ADDR_CTRL, 1);
        if (kind == 1) begin
          expect_record(next_record);
          send_record(next_record);
          next_record = (next_record + 1) % record_count;
        end
      end
    join
    note($sformatf("%s at %0.1f ns, %0d words of the record in progress", label, asserted, words));

    case (kind)
      0: begin
        reg_expect(ADDR_SHIFTS, regs[0], "SHIFTS after hresetn alone");
        reg_expect(ADDR_CTRL, 1, "CTRL written in the first cycle after hresetn alone");
      end
      1: begin
        smp_idle(8);
        reg_read(ADDR_TRUNC_COUNT, trunc);
        if (complete && trunc == 1) begin
          expected_results.delete(expected_results.size() - 2);
          note("record whose last sample was crossing dropped");
        end else if (trunc != ((words > 0 && words < RECORD_WORDS) ? 1 : 0))
          fail($sformatf("TRUNC_COUNT %0d after rst_smp_n with %0d words sent", trunc, words));
        reg_write(ADDR_TRUNC_COUNT, 0);
      end
      default: begin
        repeat (3) @(posedge hclk);
        reg_expect(ADDR_CTRL, 0, {"CTRL after ", label});
        reg_expect(ADDR_STATUS, 0, {"STATUS after ", label}, 32'h5);
        reg_expect(ADDR_SHIFTS, 0, {"SHIFTS after ", label});
        reg_expect(ADDR_EVENT_COUNT, 0, {"EVENT_COUNT after ", label});
        reg_expect(ADDR_DISCARD_COUNT, 0, {"DISCARD_COUNT after ", label});
        reg_expect(ADDR_NOSTART_COUNT, 0, {"NOSTART_COUNT after ", label});
        reg_read(ADDR_TRUNC_COUNT, trunc);
        if (trunc > (kind == 3 ? 1 : 0)) fail($sformatf("TRUNC_COUNT %0d after %s", trunc, label));
        reg_write(ADDR_TRUNC_COUNT, 0);
        load_case(kind == 2 ? "pulse_pair" : "exponents");
        load_tables();
        reg_write(ADDR_CTRL, 1);
        next_record = 0;
        expect_record(0);
        smp_idle(1);
        send_record(0);
        next_record = 1;
      end
    endcase
    wait_results({"records after ", label});
    wait_idle({"after ", label});
    expect_counters(0, 0, 0, {"after ", label});
  endtask

  task automatic test_resetrandom();
    int next_record;
    load_case("workload");
    power_up(RESET_NS);
    load_tables();
    reg_write(ADDR_CTRL, 1);
    next_record = 0;
    for (int kind = 0; kind < 4; kind++) random_reset(kind, next_record);
    reg_expect(ADDR_EVENT_COUNT, results_seen, "EVENT_COUNT after the random-state resets");
  endtask

  task automatic run_case(string name, bit one_at_a_time);
    load_case(name);
    reg_write(ADDR_CTRL, 0);
    load_tables_if_changed();
    reg_write(ADDR_CTRL, 1);
    if (one_at_a_time) begin
      for (int r = 0; r < record_count; r++) begin
        expect_record(r);
        smp_idle(1);
        send_record(r);
        wait_results($sformatf("case %s record %0d", name, r));
        wait_idle($sformatf("case %s record %0d", name, r));
        reg_expect(ADDR_EXPONENTS, exps[r], $sformatf("EXPONENTS after case %s record %0d", name, r));
        reg_expect(ADDR_STATUS, {29'd0, expected[2 * r + 1][50], 2'b00}, $sformatf("STATUS after case %s record %0d", name, r));
      end
    end else begin
      for (int r = 0; r < record_count; r++) expect_record(r);
      stream_records(0, record_count, 40);
      wait_results({"case ", name});
      wait_idle({"case ", name});
      reg_expect(ADDR_EXPONENTS, exps[record_count - 1], $sformatf("EXPONENTS after case %s", name));
    end
  endtask

  // EXPONENTS read back to back while the records of the case follow each other
  task automatic exponents_streamed();
    int base;
    int last;
    int now;
    int after_last;
    longint limit;
    bit changes;
    logic [31:0] seen;
    logic error;
    logic done;
    int reads [MAX_RECORDS];
    int wrong [MAX_RECORDS];
    logic [31:0] wrong_value [MAX_RECORDS];
    real wrong_at [MAX_RECORDS];
    real presented_at [MAX_RECORDS];
    changes = 0;
    for (int r = 0; r + 1 < record_count; r++) if (exps[r] !== exps[r + 1]) changes = 1;
    if (!changes) fail($sformatf("case %s has no two consecutive records with different exponents", case_name));
    foreach (reads[r]) begin
      reads[r] = 0;
      wrong[r] = 0;
    end

    for (int r = 0; r < record_count; r++) expect_record(r);
    base = results_presented;
    limit = core_cycle + 40000 * (record_count + 1);
    fork
      stream_records(0, record_count, 40);
      for (int r = 0; r < record_count; r++) begin
        wait (results_presented > base + r);
        presented_at[r] = $realtime;
      end
      begin
        wait (results_presented > base);
        after_last = 0;
        while (after_last < 4 && core_cycle < limit) begin
          last = results_presented - base - 1;
          ahb_single(0, ADDR_EXPONENTS, 0, 3'd2, seen, error, done);
          now = results_presented - base - 1;

          // a read that spans the arrival of a result may give either value
          reads[last]++;
          if (!done || error || (seen !== exps[last] && seen !== exps[now])) begin
            if (wrong[last] == 0) begin
              wrong_value[last] = seen;
              wrong_at[last] = $realtime;
            end
            wrong[last]++;
          end
          if (last == record_count - 1) after_last++;
        end
      end
    join
    wait_results($sformatf("case %s streamed", case_name));
    wait_idle($sformatf("case %s streamed", case_name));

    for (int r = 0; r < record_count; r++) begin
      if (wrong[r] == 0) continue;
      if (r + 1 < record_count)
        fail($sformatf("EXPONENTS between results %0d and %0d of case %s streamed: %0d of %0d reads wrong, the first 0x%08h at %0.1f us before result %0d, expected 0x%08h",
                       r, r + 1, case_name, wrong[r], reads[r], wrong_value[r], (presented_at[r + 1] - wrong_at[r]) / 1000.0, r + 1, exps[r]));
      else
        fail($sformatf("EXPONENTS after the last result of case %s streamed: %0d of %0d reads wrong, the first 0x%08h, expected 0x%08h",
                       case_name, wrong[r], reads[r], wrong_value[r], exps[r]));
    end
    note($sformatf("EXPONENTS read %0d times while case %s streamed", reads.sum(), case_name));
  endtask

  task automatic test_cases();
    power_up(500);
    run_case("pulse_pair", 0);

    load_case("exponents");
    for (int n = 0; n < RECORD_WORDS; n++)
      if (record_count >= 3 && records[2 * RECORD_WORDS + n] !== records[n])
        fail("case exponents: record 2 is not record 0 again");
    run_case("exponents", 1);
    if (record_count >= 3 && (expected[0] !== expected[4] || expected[1][63:16] !== expected[5][63:16]))
      fail("case exponents: the expected results of records 0 and 2 differ");
    exponents_streamed();

    run_case("fullscale", 0);
    run_case("halves", 1);
    run_case("copy_peaks", 1);
    run_case("last_lag", 1);
    reg_expect(ADDR_EVENT_COUNT, results_seen, "EVENT_COUNT after the cases");
  endtask

  task automatic test_window();
    power_up(500);
    run_case("window", 1);
    run_case("window_empty", 1);
    reg_expect(ADDR_EVENT_COUNT, results_seen, "EVENT_COUNT after the window cases");
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    core_period = real_option("period_ns", 8.70);
    hclk_period = real_option("hclk_ns", 20.0);
    smp_period = real_option("smp_ns", 50.0);
    watchdog_cycles = real_option("watchdog_cycles", 500000.0);
    $display("test %s, clk_core %0.3f ns, hclk %0.3f ns, clk_smp %0.3f ns", test_name, core_period, hclk_period, smp_period);

    // the resets fall just after time 0, so that the asynchronous clears see an edge
    #0.001;
    rst_core_n = 0;
    hresetn = 0;
    rst_smp_n = 0;

    fork
      begin
        #(core_period * random_fraction());
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(hclk_period * random_fraction());
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(smp_period * random_fraction());
        forever begin
          #(smp_period / 2.0 + smp_delay);
          smp_delay = 0.0;
          clk_smp = 1;
          #(smp_period / 2.0);
          clk_smp = 0;
        end
      end
      begin
        #(watchdog_cycles * core_period);
        fail($sformatf("watchdog: no verdict after %0.0f clk_core cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "ahb": test_ahb();
      "records": test_records();
      "copystart": test_copystart();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "resetmin": test_resetmin();
      "resetrandom": test_resetrandom();
      "cases": test_cases();
      "window": test_window();
      default: fail({"unknown test ", test_name});
    endcase

    if (expected_results.size() != 0) fail($sformatf("%0d expected result(s) never arrived", expected_results.size()));
    if (expect_beat1) fail("a result stopped after beat 0");
    $display("%0d result(s) checked", results_checked);
    finish_run();
  end

endmodule
