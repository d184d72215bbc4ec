module megrim_tag_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h001;
  localparam logic [11:0] INFO        = 12'h002;
  localparam logic [11:0] THRESHOLD   = 12'h004;
  localparam logic [11:0] SHIFTS      = 12'h005;
  localparam logic [11:0] CONV_BIAS   = 12'h008;
  localparam logic [11:0] HIDDEN_BIAS = 12'h010;
  localparam logic [11:0] OUT_WEIGHT  = 12'h018;
  localparam logic [11:0] OUT_BIAS    = 12'h020;
  localparam logic [11:0] WEIGHT_RAM  = 12'h100;
  localparam logic [11:0] DENSE_RAM   = 12'h400;

  // VECTOR SETS
  localparam int WORKLOAD = 0;
  localparam int BASIC    = 1;
  localparam int EXTREME  = 2;
  localparam int RELOAD   = 3;
  localparam int SHIFT31  = 4;
  localparam int SETS     = 5;
  localparam int MAX_CANDIDATES = 24;
  localparam int CONFIG_WRITES  = 369;

  // TIMING
  localparam int RESET_CFG_CYCLES = 4;     // minimum reset length
  localparam int ACK_TIMEOUT      = 40;    // cfg_clk cycles
  localparam int RESET_GRACE      = 4;     // core cycles for the reset synchronizer

  // CLOCKS
  real      core_period = 0.891;
  realtime  core_high;
  realtime  core_low;
  logic     core_clk = 1'b0;
  logic     cfg_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low)  core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  always #5.0 cfg_clk = ~cfg_clk;

  // DUT
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [63:0] cand_data  = '0;
  logic [11:0] cand_tag   = '0;
  logic        score_valid;
  logic [31:0] score_data;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_out;

  // The netlist has no LANES parameter, so only the three-lane RTL build passes one.
`ifdef MEGRIM_LANES
  megrim_tag #(.LANES(`MEGRIM_LANES)) dut (
`else
  megrim_tag dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .cand_tag    (cand_tag),
    .score_valid (score_valid),
    .score_data  (score_data),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // RESULT
  bit     failed = 1'b0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", reason, $realtime, core_cycle);
    failed = 1'b1;
    $finish;
  endtask

  // PSEUDO-RANDOM SOURCE
  // An own xorshift keeps a run repeatable whatever seeds the simulator's $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // TEST VECTORS
  string       set_name [SETS] = '{"workload", "basic", "extreme", "reload", "shift31"};
  int          set_size [SETS] = '{24, 12, 8, 12, 4};
  logic [43:0] config_file [0:511];
  logic [63:0] candidate_file [0:2047];
  logic [31:0] score_file [0:63];
  logic [43:0] config_vec [SETS][CONFIG_WRITES];
  logic [63:0] candidate_vec [SETS][MAX_CANDIDATES][49];
  logic [31:0] score_vec [SETS][MAX_CANDIDATES];

  task automatic load_vectors(int set);
    string base;
    base = {"tests/cases/", set_name[set]};
    config_file[0] = '1;
    candidate_file[0] = '1;
    score_file[0] = '1;
    $readmemh({base, ".cfg.hex"}, config_file);
    $readmemh({base, ".cand.hex"}, candidate_file);
    $readmemh({base, ".score.hex"}, score_file);
    if (config_file[0] != 44'(CONFIG_WRITES))
      fail($sformatf("%s.cfg.hex missing or not %0d writes", base, CONFIG_WRITES));
    if (candidate_file[0] != 64'(set_size[set]))
      fail($sformatf("%s.cand.hex missing or not %0d candidates", base, set_size[set]));
    if (score_file[0] != 32'(set_size[set]))
      fail($sformatf("%s.score.hex missing or not %0d scores", base, set_size[set]));
    for (int i = 0; i < CONFIG_WRITES; i++) config_vec[set][i] = config_file[1 + i];
    for (int n = 0; n < set_size[set]; n++) begin
      for (int b = 0; b < 49; b++) candidate_vec[set][n][b] = candidate_file[1 + 49 * n + b];
      score_vec[set][n] = score_file[1 + n];
    end
  endtask

  // RESET STATE
  int  core_low_cycles = 0;    // core cycles with core_rst_n low, this reset
  int  core_high_cycles = 0;   // core cycles since core_rst_n rose
  int  cfg_low_cycles = 0;
  bit  monitor_on = 1'b0;

  // CANDIDATE SENDER
  typedef struct {
    int set;
    int index;
  } job_t;

  typedef struct {
    logic [31:0] word;
    longint      taken_at;
    bit          idle;
  } expect_t;

  job_t    job_queue [$];
  job_t    job = '{0, 0};
  bit      job_live = 1'b0;
  int      beat = 0;                 // next beat of the live candidate
  int      gap = 0;                  // idle cycles before the next beat
  int      gap_mode = 0;             // 0 back to back, 1 random, 2 fixed
  int      gap_fixed = 0;
  int      hold_beat = -1;           // the sender stalls before this beat
  int      score_set [SETS] = '{0, 1, 2, 3, 4};
  expect_t expect_queue [$];
  bit      ready_seen = 1'b0;
  bit      valid_seen = 1'b0;
  logic [31:0] score_seen = '0;
  int      run_state = 0;            // CTRL.run as the host knows it, 2 while a write is in flight
  int      full_wait = 0;
  bit      full_seen = 1'b0;
  int      started = 0;
  int      accepted = 0;
  int      scored = 0;
  longint  first_start_at = 0;
  longint  last_score_at = 0;
  longint  score_at [$];
  int      latency_max = 0;
  int      last_latency = 0;
  int      lanes = 6;
  int      array_cycles = 648;
  int      interval_bound = 672;
  int      latency_bound = 840;

  function automatic int next_gap(bit boundary);
    case (gap_mode)
      1: if (boundary) return (random_below(8) == 0) ? 20 + random_below(60) : random_below(6);
         else return (random_below(8) == 0) ? 1 + random_below(3) : 0;
      2: return gap_fixed;
      default: return 0;
    endcase
  endfunction

  // MEMORY ACCESS COUNTS
  // The macro models count their accesses. Each candidate's are checked in
  // three windows, placed from the port events: input (bank writes), array
  // (bank and weight reads) and output (feature buffer and dense memory, up
  // to its score).
  localparam int MEMORIES       = 9;
  localparam int WEIGHT_MEMORY  = 6;
  localparam int DENSE_MEMORY   = 8;
  localparam int INPUT_WINDOW   = 0;
  localparam int ARRAY_WINDOW   = 1;
  localparam int OUTPUT_WINDOW  = 2;

  string memory_name [MEMORIES] = '{"u_layer_bank 0", "u_layer_bank 1", "u_layer_bank 2", "u_layer_bank 3",
                                    "u_layer_bank 4", "u_layer_bank 5", "u_weight_ram", "u_feature_buf",
                                    "u_dense_ram"};
  string access_kind [2]        = '{"reads", "writes"};
  string memory_path [MEMORIES] = '{"g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]", "g_bank[4]",
                                    "g_bank[5]", "u_weight_ram", "u_feature_buf", "u_dense_ram"};
  int    memory_macro [MEMORIES] = '{0, 0, 0, 0, 0, 0, 1, 0, 2};   // register file, 128 or 256 words
  int    reads_six [MEMORIES]    = '{18, 36, 54, 54, 36, 18, 648, 18, 144};
  int    reads_three [MEMORIES]  = '{36, 72, 108, 108, 72, 36, 1296, 18, 144};
  int    writes_each [MEMORIES]  = '{8, 8, 8, 8, 8, 8, 0, 18, 0};

  int          memory_index [MEMORIES];
  bit          memories_found = 1'b0;
  int unsigned count_mark [MEMORIES][2];
  bit          counting = 1'b0;
  bit          window_open [3] = '{1'b0, 1'b0, 1'b0};
  int          windows_checked [3] = '{0, 0, 0};
  longint      window_edges [2][$];     // input and array windows, opening and closing cycles
  longint      array_free = 0;
  bit          score_pending = 1'b0;
  event        count_due;
  int          array_started = 0;
  int          output_closed = 0;

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int window_of(int memory, bit write);
    if (memory < 6) return write ? INPUT_WINDOW : ARRAY_WINDOW;
    return (memory == WEIGHT_MEMORY) ? ARRAY_WINDOW : OUTPUT_WINDOW;
  endfunction

  function automatic int per_candidate(int memory, bit write);
    if (write) return writes_each[memory];
    return (lanes == 3) ? reads_three[memory] : reads_six[memory];
  endfunction

  function automatic int unsigned access_count(int memory, bit write);
    int index = memory_index[memory];
    case (memory_macro[memory])
      0: return write ? fakeregfile_64x64_counts::writes[index] : fakeregfile_64x64_counts::reads[index];
      1: return write ? fakeram7_128x64_counts::writes[index] : fakeram7_128x64_counts::reads[index];
      default: return write ? fakeram_256x64_counts::writes[index] : fakeram_256x64_counts::reads[index];
    endcase
  endfunction

  // Each memory is found by its instance path, in the RTL and in a netlist.
  task automatic find_memories();
    int    instances [3];
    int    found;
    string path;
    instances = '{fakeregfile_64x64_counts::instances, fakeram7_128x64_counts::instances,
                  fakeram_256x64_counts::instances};
    if (instances[0] != 7 || instances[1] != 1 || instances[2] != 1)
      fail($sformatf("memory counts: %0d register files and %0d + %0d SRAMs, expected 7 and 1 + 1",
                     instances[0], instances[1], instances[2]));
    for (int memory = 0; memory < MEMORIES; memory++) begin
      found = 0;
      for (int i = 0; i < instances[memory_macro[memory]]; i++) begin
        case (memory_macro[memory])
          0: path = fakeregfile_64x64_counts::path[i];
          1: path = fakeram7_128x64_counts::path[i];
          default: path = fakeram_256x64_counts::path[i];
        endcase
        if (path_contains(path, memory_path[memory])) begin
          memory_index[memory] = i;
          found++;
        end
      end
      if (found != 1) fail($sformatf("memory counts: %0d macro models in %s", found, memory_path[memory]));
    end
    memories_found = 1'b1;
  endtask

  // Check the accesses since the last edge of one kind of window, for a
  // candidate or for the gap before the next. In a gap the banks and the
  // feature buffer are never accessed. The weight and dense memories are not
  // checked there, because the register port reaches them while the block is
  // idle.
  task automatic count_since_edge(int window);
    int unsigned now;
    int unsigned delta;
    int          expected;
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int write = 0; write < 2; write++)
        if (window_of(memory, write[0]) == window) begin
          now = access_count(memory, write[0]);
          delta = now - count_mark[memory][write];
          count_mark[memory][write] = now;
          if (window_open[window]) expected = per_candidate(memory, write[0]);
          else if (memory == WEIGHT_MEMORY || memory == DENSE_MEMORY) continue;
          else expected = 0;
          if (delta != expected) begin
            if (window_open[window])
              fail($sformatf("candidate %0d: %0d %s of %s, expected %0d", windows_checked[window], delta,
                             access_kind[write], memory_name[memory], expected));
            else
              fail($sformatf("%0d %s of %s between candidates", delta, access_kind[write], memory_name[memory]));
          end
        end
  endtask

  task automatic count_edge(int window);
    count_since_edge(window);
    if (window_open[window]) windows_checked[window]++;
    window_open[window] = !window_open[window];
  endtask

  task automatic count_restart();
    if (!memories_found) find_memories();
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int write = 0; write < 2; write++) count_mark[memory][write] = access_count(memory, write[0]);
    window_edges[INPUT_WINDOW].delete();
    window_edges[ARRAY_WINDOW].delete();
    window_open = '{1'b0, 1'b0, 1'b0};
    array_free = 0;
    array_started = 0;
    output_closed = 0;
    counting = 1'b1;
  endtask

  function automatic bit edge_due(int window);
    return window_edges[window].size() != 0 && window_edges[window][0] <= core_cycle;
  endfunction

  // Called at every negative edge. A core reset drops the open windows, and
  // counting starts afresh when it ends. The checks run in their own process,
  // woken only when there is work, because Verilator would otherwise set up
  // their message strings at every edge.
  task automatic count_cycle();
    if (!core_rst_n) begin
      counting = 1'b0;
      score_pending = 1'b0;
    end else if (core_high_cycles == 1 || edge_due(INPUT_WINDOW) || edge_due(ARRAY_WINDOW) || score_pending) begin
      -> count_due;
    end
  endtask

  always @(count_due) begin : count_check
    if (core_high_cycles == 1) count_restart();
    for (int window = INPUT_WINDOW; window <= ARRAY_WINDOW; window++)
      while (edge_due(window)) begin
        if (window_edges[window].pop_front() != core_cycle) fail("memory counts: window edge missed");
        count_edge(window);
        if (window == ARRAY_WINDOW && window_open[ARRAY_WINDOW]) begin
          array_started++;
          if (!window_open[OUTPUT_WINDOW]) count_edge(OUTPUT_WINDOW);
        end
      end
    if (score_pending) begin
      score_pending = 1'b0;
      count_score();
    end
  end

  // A beat taken at a rising edge is written to its bank two edges later.
  // The array's first read comes four edges after the last beat, or right
  // after the previous candidate's last read. A window opens at the negative
  // edge before its first access and closes at the one after its last.
  task automatic count_beat(int index);
    longint array_start;
    if (!counting) return;
    if (index == 0) window_edges[INPUT_WINDOW].push_back(core_cycle + 1);
    if (index == 47) begin
      window_edges[INPUT_WINDOW].push_back(core_cycle + 2);
      array_start = (core_cycle + 3 > array_free) ? core_cycle + 3 : array_free;
      array_free = array_start + array_cycles;
      window_edges[ARRAY_WINDOW].push_back(array_start);
      window_edges[ARRAY_WINDOW].push_back(array_free);
    end
  endtask

  task automatic count_score();
    if (!counting) return;
    if (!window_open[OUTPUT_WINDOW]) fail("memory counts: score before the candidate's array reads");
    count_edge(OUTPUT_WINDOW);
    output_closed++;
    if (array_started > output_closed) count_edge(OUTPUT_WINDOW);
  endtask

  task automatic count_finish();
    if (!counting) fail("memory counts: the run ended in core reset");
    if (window_edges[INPUT_WINDOW].size() != 0 || window_edges[ARRAY_WINDOW].size() != 0 ||
        window_open[INPUT_WINDOW] || window_open[ARRAY_WINDOW] || window_open[OUTPUT_WINDOW])
      fail("memory counts: a window still open at the end");
    for (int window = INPUT_WINDOW; window <= OUTPUT_WINDOW; window++) count_since_edge(window);
    $display("memory counts checked for %0d, %0d and %0d candidate windows", windows_checked[INPUT_WINDOW],
             windows_checked[ARRAY_WINDOW], windows_checked[OUTPUT_WINDOW]);
  endtask

  always @(negedge core_clk) begin : core_side
    bit      taken;
    expect_t head;
    longint  since;
    int      latency;

    core_cycle++;
    taken = cand_valid && ready_seen;

    if (!core_rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end

    // Beats
    if (taken) begin
      count_beat(beat);
      if (beat == 0) begin
        if (started == 0) first_start_at = core_cycle;
        started++;
      end
      beat++;
      if (beat == 48) begin
        expect_queue.push_back('{score_vec[score_set[job.set]][job.index], core_cycle,
                                 expect_queue.size() == 0});
        accepted++;
        beat = 0;
        job_live = 1'b0;
        gap = next_gap(1'b1);
      end else begin
        gap = next_gap(1'b0);
      end
    end

    // The sender is reset with the block and drops a partly sent candidate
    if (!core_rst_n) begin
      if (core_low_cycles == 1) begin
        if (beat != 0) job_live = 1'b0;
        beat = 0;
        run_state = 0;
      end
      if (core_low_cycles == RESET_GRACE) expect_queue.delete();
    end

    // Scores
    if (monitor_on) begin
      if (score_valid === 1'b1) begin
        if (valid_seen) fail("score_valid high in two consecutive cycles");
        if (expect_queue.size() == 0) begin
          fail($sformatf("score %h with no candidate outstanding", score_data));
        end else begin
          head = expect_queue.pop_front();
          score_pending = 1'b1;
          if (score_data !== head.word)
            fail($sformatf("score %0d: score_data %h, expected %h", scored, score_data, head.word));
          latency = int'(core_cycle - head.taken_at);
          if (head.idle && latency > latency_max) latency_max = latency;
          last_latency = latency;
          scored++;
          last_score_at = core_cycle;
          score_at.push_back(core_cycle);
        end
      end else if (score_valid !== 1'b0) begin
        fail("score_valid unknown");
      end else if (score_data !== score_seen && !(!core_rst_n && score_data === '0)) begin
        fail($sformatf("score_data changed from %h to %h without score_valid", score_seen, score_data));
      end

      if (expect_queue.size() != 0) begin
        head = expect_queue[0];
        if (head.idle && core_cycle - head.taken_at > latency_bound)
          fail($sformatf("no score within %0d cycles of the last beat of an idle block", latency_bound));
        since = (head.taken_at > last_score_at) ? head.taken_at : last_score_at;
        if (core_cycle - since > latency_bound + array_cycles)
          fail("score overdue");
      end

      // Ready and reset
      if (!core_rst_n) begin
        if (core_low_cycles > RESET_GRACE && (cand_ready !== 1'b0 || score_valid !== 1'b0 || score_data !== '0))
          fail("cand_ready, score_valid or score_data not cleared in core reset");
      end else if (core_high_cycles == 1 && (cand_ready !== 1'b0 || score_data !== '0)) begin
        fail("cand_ready or score_data not 0 after core reset");
      end else if (beat != 0) begin
        if (cand_ready !== 1'b1) fail($sformatf("cand_ready low inside a candidate, before beat %0d", beat));
      end else begin
        if (run_state == 0 && cand_ready !== 1'b0)
          fail("cand_ready high at a candidate boundary with CTRL.run clear");
        // Only the candidate in the dense head can be unscored without a slot,
        // so nine unscored candidates hold all eight slots.
        if (expect_queue.size() >= 9 && cand_ready !== 1'b0)
          fail("cand_ready high with all eight slots taken");
        if (run_state == 1 && expect_queue.size() <= 7 && cand_ready !== 1'b1)
          fail("cand_ready low at a candidate boundary with a free slot and CTRL.run set");
        if (run_state == 1 && expect_queue.size() >= 8 && cand_ready === 1'b0) full_wait++;
        else full_wait = 0;
        if (full_wait >= 16) full_seen = 1'b1;
      end
    end

    ready_seen = (cand_ready === 1'b1);
    valid_seen = (score_valid === 1'b1);
    score_seen = score_data;

    count_cycle();

    // Next beat
    if (gap > 0) gap--;
    if (core_rst_n && !job_live && job_queue.size() != 0) begin
      job = job_queue.pop_front();
      job_live = 1'b1;
      beat = 0;
    end
    if (core_rst_n && job_live && (gap == 0 || (cand_valid && !taken)) && beat != hold_beat) begin
      cand_valid = 1'b1;
      cand_data  = candidate_vec[job.set][job.index][1 + beat];
      cand_tag   = (beat == 0) ? candidate_vec[job.set][job.index][0][11:0]
                               : ~candidate_vec[job.set][job.index][0][11:0];
    end else begin
      cand_valid = 1'b0;
      cand_data  = (gap_mode == 1) ? {random_next(), random_next()} : '0;
      cand_tag   = (gap_mode == 1) ? 12'(random_next()) : '0;
    end
  end

  // REGISTER PORT MONITOR
  logic        request_seen = 1'b0;
  logic        ack_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  always @(posedge cfg_clk) request_seen = reg_req;

  always @(negedge cfg_clk) begin : cfg_side
    cfg_cycle++;
    if (!cfg_rst_n) cfg_low_cycles++;
    if (monitor_on) begin
      if (!cfg_rst_n) begin
        if (cfg_low_cycles > 3 && (reg_ack !== 1'b0 || reg_rdata !== '0))
          fail("reg_ack or reg_rdata not cleared in cfg reset");
      end else if (cfg_low_cycles != 0) begin
        if (reg_ack !== 1'b0 || reg_rdata !== '0)
          fail("reg_ack or reg_rdata not 0 after cfg reset");
      end else begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
        if (reg_ack && !ack_seen && !request_seen) fail("reg_ack rose with no request");
        if (!reg_ack && ack_seen && request_seen) fail("reg_ack fell while reg_req was high");
        if (reg_rdata !== rdata_seen && !(reg_ack && !ack_seen))
          fail($sformatf("reg_rdata changed from %h to %h between acknowledges", rdata_seen, reg_rdata));
      end
    end
    if (cfg_rst_n) cfg_low_cycles = 0;
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  // HOST
  int host_hold = 0;               // extra cycles reg_req stays high after reg_ack
  int xfer_cycles = 10;            // request rise to acknowledge fall, last access

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit dropped);
    int     waited;
    longint start;
    dropped = 1'b0;
    rdata = '0;
    if (reg_ack !== 1'b0) fail("reg_ack high before a request");
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    start = cfg_cycle;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        dropped = 1'b1;
        return;
      end
      waited = core_rst_n ? waited + 1 : 0;
      if (waited > ACK_TIMEOUT) fail($sformatf("no reg_ack for address %h", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    repeat (host_hold) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        dropped = 1'b1;
        return;
      end
    end

    // The host may change the request fields once reg_ack is seen.
    reg_req = 1'b0;
    reg_we = ~write;
    reg_addr = ~addr;
    reg_wdata = ~data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        dropped = 1'b1;
        return;
      end
      if (++waited > ACK_TIMEOUT) fail($sformatf("reg_ack stuck high after the request for %h", addr));
    end while (reg_ack !== 1'b0);
    xfer_cycles = int'(cfg_cycle - start);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          dropped;
    reg_access(1'b1, addr, data, rdata, dropped);
    if (dropped) fail($sformatf("write of %h cut by cfg reset", addr));
    if (rdata !== '0) fail($sformatf("write of %h: reg_rdata %h, expected 0", addr, rdata));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit dropped;
    reg_access(1'b0, addr, '0, data, dropped);
    if (dropped) fail($sformatf("read of %h cut by cfg reset", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("read of %h: %h, expected %h", addr, data, expected));
  endtask

  // REGISTER MODEL
  logic [31:0] reg_model [0:63];
  logic [63:0] weight_model [0:127];
  logic [63:0] dense_model [0:255];
  bit          run_model = 1'b0;
  bit          error_model = 1'b0;
  bit          staged_model = 1'b0;
  logic [11:0] staged_addr = '0;
  logic [31:0] staged_data = '0;

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    if (addr == THRESHOLD) return 32'h0000_ffff;
    if (addr == SHIFTS) return 32'h0000_1f1f;
    if (addr >= CONV_BIAS && addr < OUT_WEIGHT) return 32'h00ff_ffff;
    if (addr >= OUT_WEIGHT && addr < OUT_BIAS) return 32'h0000_00ff;
    if (addr == OUT_BIAS) return 32'h00ff_ffff;
    return '0;
  endfunction

  function automatic bit is_config(logic [11:0] addr);
    return field_mask(addr) != '0;
  endfunction

  function automatic bit is_weight(logic [11:0] addr);
    return addr[11:8] == 4'h1;
  endfunction

  function automatic bit is_dense(logic [11:0] addr);
    return addr[11:9] == 3'b010;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr, bit busy);
    logic [63:0] word;
    if (addr == CTRL) return {31'd0, run_model};
    if (addr == STATUS) return {29'd0, staged_model, error_model, busy};
    if (addr == INFO) return 32'(lanes);
    if (is_config(addr)) return reg_model[addr[5:0]];
    if (is_weight(addr) || is_dense(addr)) begin
      word = is_weight(addr) ? weight_model[addr[7:1]] : dense_model[addr[8:1]];
      return addr[0] ? word[63:32] : word[31:0];
    end
    return '0;
  endfunction

  // Idle write
  task automatic model_write(logic [11:0] addr, logic [31:0] data);
    if (addr == CTRL) run_model = data[0];
    else if (addr == STATUS && data[1]) error_model = 1'b0;
    else if (is_config(addr)) reg_model[addr[5:0]] = data & field_mask(addr);
    else if (is_weight(addr) || is_dense(addr)) begin
      if (!addr[0]) begin
        staged_model = 1'b1;
        staged_addr = addr;
        staged_data = data;
      end else begin
        if (staged_model && staged_addr == {addr[11:1], 1'b0}) begin
          if (is_weight(addr)) weight_model[addr[7:1]] = {data, staged_data};
          else dense_model[addr[8:1]] = {data, staged_data};
        end else begin
          error_model = 1'b1;
        end
        staged_model = 1'b0;
      end
    end
  endtask

  task automatic cfg_write(logic [11:0] addr, logic [31:0] data);
    reg_write(addr, data);
    model_write(addr, data);
  endtask

  task automatic check_reg(logic [11:0] addr, bit busy = 1'b0);
    reg_expect(addr, model_read(addr, busy));
  endtask

  task automatic check_status(bit busy = 1'b0);
    reg_expect(STATUS, model_read(STATUS, busy));
  endtask

  task automatic write_ctrl(logic [31:0] data);
    run_state = 2;
    cfg_write(CTRL, data);
    run_state = data[0];
  endtask

  task automatic set_run(bit run);
    write_ctrl({31'd0, run});
  endtask

  task automatic clear_error();
    cfg_write(STATUS, 32'h2);
  endtask

  function automatic logic [11:0] mem_addr(bit dense, int word, bit high);
    return (dense ? DENSE_RAM : WEIGHT_RAM) + 12'(2 * word) + 12'(high);
  endfunction

  task automatic check_word(bit dense, int word, bit busy = 1'b0);
    check_reg(mem_addr(dense, word, 1'b0), busy);
    check_reg(mem_addr(dense, word, 1'b1), busy);
  endtask

  task automatic check_config(bit busy = 1'b0);
    for (int a = THRESHOLD; a <= OUT_BIAS; a++)
      if (is_config(12'(a))) check_reg(12'(a), busy);
  endtask

  task automatic load_config(int set);
    for (int i = 0; i < CONFIG_WRITES; i++) cfg_write(config_vec[set][i][43:32], config_vec[set][i][31:0]);
    check_status();
  endtask

  // SEQUENCES
  task automatic send(int set, int first, int count);
    for (int n = first; n < first + count; n++) job_queue.push_back('{set, n});
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_scored();
    while (job_queue.size() != 0 || job_live || expect_queue.size() != 0) @(negedge core_clk);
  endtask

  task automatic power_up();
    logic [31:0] info;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    monitor_on = 1'b1;
    repeat (2) @(negedge cfg_clk);
    reg_read(INFO, info);
    lanes = int'(info[3:0]);
    if (info[31:4] !== '0 || (lanes != 6 && lanes != 3)) fail($sformatf("INFO reads %h", info));
`ifdef MEGRIM_LANES
    if (lanes != `MEGRIM_LANES) fail($sformatf("INFO.LANES is %0d in a %0d-lane build", lanes, `MEGRIM_LANES));
`endif
    array_cycles = 3888 / lanes;
    interval_bound = array_cycles + 24;
    latency_bound = array_cycles + 192;
    check_reg(CTRL);
    check_status();
  endtask

  task automatic print_latency();
    $display("FIGURE latency %0d", latency_max);
    if (latency_max > latency_bound) fail($sformatf("latency %0d over %0d", latency_max, latency_bound));
  endtask

  // RUNS
  task automatic run_workload();
    real     interval;
    realtime traffic_start;
    load_config(WORKLOAD);
    set_run(1'b1);
    traffic_start = $realtime;
    send(WORKLOAD, 0, 24);
    wait_scored();
    if (score_at.size() != 24) fail("workload: not 24 scores");
    interval = real'(score_at[23] - score_at[1]) / 22.0;
    $display("FIGURE traffic_start_ns %0.0f", traffic_start);
    $display("FIGURE traffic_end_ns %0.0f", $realtime);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE interval %0.2f", interval);
    print_latency();
    if (interval > real'(interval_bound)) fail($sformatf("interval %0.2f over %0d", interval, interval_bound));
  endtask

  task automatic run_isolated(int set, int count);
    load_config(set);
    set_run(1'b1);
    for (int n = 0; n < count; n++) begin
      send(set, n, 1);
      wait_scored();
      wait_core(1 + random_below(8));
    end
    print_latency();
  endtask

  task automatic run_stall();
    gap_mode = 1;
    load_config(BASIC);
    set_run(1'b1);
    send(BASIC, 0, 12);
    wait_scored();
    if (!full_seen) fail("cand_ready never dropped with eight candidates held");
  endtask

  task automatic run_extreme();
    load_config(EXTREME);
    set_run(1'b1);
    send(EXTREME, 0, 8);
    wait_scored();
    load_config(SHIFT31);
    send(SHIFT31, 0, 4);
    wait_scored();
  endtask

  task automatic run_regs();
    logic [11:0] unmapped [20] = '{12'h003, 12'h006, 12'h007, 12'h021, 12'h03f, 12'h040, 12'h0ff,
                                   12'h200, 12'h201, 12'h2aa, 12'h3ff, 12'h600, 12'h601, 12'h7ff,
                                   12'h800, 12'h801, 12'h904, 12'ha20, 12'hc00, 12'hfff};
    int          words [2][3] = '{'{0, 85, 127}, '{0, 170, 255}};
    logic [63:0] first [2][3];
    logic [63:0] data;

    // Control, status and information
    write_ctrl(32'hffff_ffff);
    check_reg(CTRL);
    write_ctrl(32'hffff_fffe);
    check_reg(CTRL);
    reg_write(INFO, 32'hffff_ffff);
    check_reg(INFO);
    cfg_write(STATUS, 32'hffff_ffff);
    check_status();

    // Configuration registers in two complementary patterns
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = THRESHOLD; a <= OUT_BIAS; a++)
        if (is_config(12'(a))) cfg_write(12'(a), (32'h5a3c_96e1 ^ (32'(a) * 32'h0101_0101)) ^ {32{pass[0]}});
      check_config();
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], '0);
    end
    check_status();
    check_reg(CTRL);
    check_config();

    // Memory words written, read back and overwritten
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 3; i++)
        for (int m = 0; m < 2; m++) begin
          if (pass == 0) first[m][i] = {random_next(), random_next()};
          data = pass ? ~first[m][i] : first[m][i];
          cfg_write(mem_addr(m[0], words[m][i], 1'b0), data[31:0]);
          if (i == 0) check_status();
          cfg_write(mem_addr(m[0], words[m][i], 1'b1), data[63:32]);
        end
      for (int i = 0; i < 3; i++)
        for (int m = 0; m < 2; m++) check_word(m[0], words[m][i]);
      check_status();
    end

    // High half with nothing staged
    cfg_write(mem_addr(1'b0, 85, 1'b1), random_next());
    check_status();
    cfg_write(STATUS, 32'h0);
    check_status();
    clear_error();
    check_status();
    check_word(1'b0, 85);

    // Low half of one word, high half of another
    cfg_write(mem_addr(1'b0, 0, 1'b0), random_next());
    check_status();
    cfg_write(mem_addr(1'b0, 85, 1'b1), random_next());
    check_status();
    clear_error();
    cfg_write(mem_addr(1'b0, 0, 1'b0), random_next());
    cfg_write(mem_addr(1'b1, 0, 1'b1), random_next());
    check_status();
    clear_error();
    check_word(1'b0, 0);
    check_word(1'b0, 85);
    check_word(1'b1, 0);

    // A later low half replaces the staged one
    cfg_write(mem_addr(1'b1, 170, 1'b0), random_next());
    cfg_write(mem_addr(1'b1, 170, 1'b0), random_next());
    cfg_write(mem_addr(1'b1, 170, 1'b1), random_next());
    cfg_write(mem_addr(1'b1, 0, 1'b0), random_next());
    cfg_write(mem_addr(1'b1, 255, 1'b0), random_next());
    cfg_write(mem_addr(1'b1, 255, 1'b1), random_next());
    check_status();
    check_word(1'b1, 0);
    check_word(1'b1, 170);
    check_word(1'b1, 255);

    // Reads and register writes keep the staged half
    cfg_write(mem_addr(1'b0, 127, 1'b0), random_next());
    check_status();
    check_reg(THRESHOLD);
    cfg_write(THRESHOLD, random_next());
    check_reg(mem_addr(1'b0, 0, 1'b0));
    check_reg(mem_addr(1'b1, 0, 1'b1));
    write_ctrl(32'h0);
    check_status();
    cfg_write(mem_addr(1'b0, 127, 1'b1), random_next());
    check_status();
    check_word(1'b0, 127);

    // A second high half finds nothing staged
    cfg_write(mem_addr(1'b0, 127, 1'b1), random_next());
    check_status();
    clear_error();
    check_word(1'b0, 127);

    // Test mode holds the memory enables low
    test_mode = 1'b1;
    reg_write(mem_addr(1'b0, 85, 1'b0), random_next());
    reg_write(mem_addr(1'b0, 85, 1'b1), random_next());
    reg_write(mem_addr(1'b1, 170, 1'b0), random_next());
    reg_write(mem_addr(1'b1, 170, 1'b1), random_next());
    test_mode = 1'b0;
    check_status();
    check_word(1'b0, 85);
    check_word(1'b1, 170);

    // Weights reloaded over earlier contents
    load_config(RELOAD);
    set_run(1'b1);
    send(RELOAD, 0, 12);
    wait_scored();
    load_config(BASIC);
    send(BASIC, 0, 12);
    wait_scored();
    check_word(1'b0, 127);
    check_word(1'b1, 255);
  endtask

  // At least two more candidates to send keep the block busy for over 1,000 cycles.
  task automatic busy_guard();
    if (job_queue.size() < 2) fail("busy run: traffic ended before the busy checks");
  endtask

  task automatic refused_write(logic [11:0] addr, logic [31:0] data);
    busy_guard();
    reg_write(addr, data);
    error_model = 1'b1;
    if (is_weight(addr) || is_dense(addr)) staged_model = 1'b0;
    check_status(1'b1);
    clear_error();
  endtask

  task automatic refused_read(logic [11:0] addr);
    busy_guard();
    if (model_read(addr, 1'b1) == '0) fail($sformatf("busy run: word at %h is zero", addr));
    reg_expect(addr, '0);
    error_model = 1'b1;
    check_status(1'b1);
    clear_error();
  endtask

  task automatic run_busy();
    load_config(BASIC);
    cfg_write(mem_addr(1'b0, 3, 1'b0), random_next());
    check_status();
    gap_mode = 2;
    gap_fixed = 12;
    for (int i = 0; i < 3; i++) send(BASIC, 0, 12);
    set_run(1'b1);
    while (started == 0 || core_cycle < first_start_at + 110) @(negedge cfg_clk);

    // Staged half cleared by a refused low half
    busy_guard();
    check_status(1'b1);
    refused_write(mem_addr(1'b0, 4, 1'b0), random_next());
    check_status(1'b1);

    // Memory reads and writes refused
    for (int m = 0; m < 2; m++) begin
      refused_read(mem_addr(m[0], 0, 1'b0));
      refused_read(mem_addr(m[0], 0, 1'b1));
    end
    for (int m = 0; m < 2; m++) begin
      refused_write(mem_addr(m[0], 1, 1'b0), ~model_read(mem_addr(m[0], 1, 1'b0), 1'b1));
      refused_write(mem_addr(m[0], 1, 1'b1), ~model_read(mem_addr(m[0], 1, 1'b1), 1'b1));
    end

    // Datapath registers refused, register reads performed
    for (int a = THRESHOLD; a <= OUT_BIAS; a++)
      if (is_config(12'(a))) refused_write(12'(a), ~reg_model[a] & field_mask(12'(a)));
    busy_guard();
    check_reg(CTRL, 1'b1);
    check_reg(INFO, 1'b1);
    check_config(1'b1);
    check_status(1'b1);

    // CTRL.run cleared early in a candidate under steady traffic
    busy_guard();
    while (!(job_live && beat >= 4 && beat <= 8)) @(negedge core_clk);
    @(negedge cfg_clk);
    set_run(1'b0);
    if (!(job_live && beat != 0)) fail("busy run: CTRL.run took effect outside a candidate");
    while ((job_live && beat != 0) || expect_queue.size() != 0) @(negedge core_clk);
    if (accepted != started || scored != accepted)
      fail($sformatf("busy run: %0d started, %0d accepted, %0d scored", started, accepted, scored));
    @(negedge cfg_clk);
    check_status();

    // Refused accesses left no trace
    check_reg(CTRL);
    check_config();
    for (int m = 0; m < 2; m++) begin
      check_word(m[0], 0);
      check_word(m[0], 1);
    end
    check_word(1'b0, 3);
    check_word(1'b0, 4);

    // High halves after the staged half was cleared while busy
    cfg_write(mem_addr(1'b0, 4, 1'b1), random_next());
    check_status();
    clear_error();
    cfg_write(mem_addr(1'b0, 3, 1'b1), random_next());
    check_status();
    clear_error();
    check_word(1'b0, 3);
    check_word(1'b0, 4);

    // Reload and resume with the candidates still waiting
    if (candidate_vec[RELOAD] != candidate_vec[BASIC]) fail("reload candidates differ from basic");
    load_config(RELOAD);
    score_set[BASIC] = RELOAD;
    while (job_queue.size() > 3) void'(job_queue.pop_back());
    set_run(1'b1);
    wait_scored();
  endtask

  // RESETS
  bit dropped_ignored = 1'b0;

  task automatic core_reset_model();
    run_model = 1'b0;
    error_model = 1'b0;
    staged_model = 1'b0;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    hold_beat = -1;
    repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    core_reset_model();
  endtask

  // Core reset of minimum length from a given core cycle
  task automatic core_reset_at(longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
    core_rst_n = 1'b0;
    hold_beat = -1;
    #(10.0 * RESET_CFG_CYCLES);
    core_rst_n = 1'b1;
    core_reset_model();
  endtask

  // The host is reset with the port and drops its request
  task automatic cfg_reset_pulse();
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    staged_model = 1'b0;
  endtask

  // An access with a cfg reset starting in a given cycle after the request
  task automatic cfg_reset_access(bit write, logic [11:0] addr, logic [31:0] data, int start);
    logic [31:0] rdata;
    bit          dropped;
    fork
      reg_access(write, addr, data, rdata, dropped);
      begin
        repeat (start) @(negedge cfg_clk);
        cfg_reset_pulse();
      end
    join
  endtask

  // An access, or the two halves of a word, with a core reset starting in a given cycle
  task automatic core_reset_access(bit write, logic [11:0] addr, logic [31:0] data, bit both_halves,
                                   int start, output logic [31:0] rdata);
    logic [31:0] high_rdata;
    bit          dropped;
    fork
      begin
        reg_access(write, addr, data, rdata, dropped);
        if (both_halves) begin
          reg_access(write, addr | 12'h1, ~data, high_rdata, dropped);
          if (high_rdata !== '0) fail("high-half write cut by core reset: reg_rdata not 0");
        end
      end
      begin
        repeat (start) @(negedge cfg_clk);
        core_reset_pulse();
      end
    join
  endtask

  // A write acknowledged before a core reset, with reg_req still held
  task automatic held_reset_access(logic [11:0] addr, logic [31:0] data, int held, int delay);
    logic [31:0] rdata;
    bit          dropped;
    if (addr == CTRL) run_state = 2;
    model_write(addr, data);
    host_hold = held;
    fork
      reg_access(1'b1, addr, data, rdata, dropped);
      begin
        while (reg_ack !== 1'b1) @(negedge cfg_clk);
        repeat (delay) @(negedge cfg_clk);
        core_reset_pulse();
      end
    join
    host_hold = 0;
    if (rdata !== '0) fail($sformatf("write of %h held over a core reset: reg_rdata %h", addr, rdata));
  endtask

  task automatic both_reset_pulse();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    job_queue.delete();
    repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_reset_model();
  endtask

  task automatic wait_accepted(int count, output longint taken_at);
    while (accepted < count) @(negedge core_clk);
    taken_at = expect_queue[$].taken_at;
  endtask

  task automatic run_reset_core();
    longint taken_at;
    load_config(BASIC);
    set_run(1'b1);

    // Input stall after beat 19, one candidate in the array
    send(BASIC, 0, 1);
    wait_accepted(1, taken_at);
    hold_beat = 20;
    send(BASIC, 1, 1);
    while (!(job_live && beat == 20)) @(negedge core_clk);
    wait_core(20);
    send(BASIC, 2, 3);
    @(negedge cfg_clk);
    core_reset_pulse();
    check_reg(THRESHOLD);
    check_reg(CTRL);
    check_status();
    set_run(1'b1);
    wait_scored();

    // Between pool windows
    send(BASIC, 5, 1);
    wait_accepted(accepted + 1, taken_at);
    hold_beat = 0;
    send(BASIC, 6, 1);
    core_reset_at(taken_at + 9 + 3 * (array_cycles / 6));
    check_status();
    check_reg(CTRL);
    set_run(1'b1);
    wait_scored();

    // Score due
    send(BASIC, 7, 1);
    wait_scored();
    send(BASIC, 8, 1);
    wait_accepted(accepted + 1, taken_at);
    hold_beat = 0;
    send(BASIC, 9, 3);
    core_reset_at(taken_at + last_latency - 6);
    check_reg(CTRL);
    check_status();
    set_run(1'b1);
    wait_scored();
  endtask

  task automatic run_reset_cfg();
    int span;
    load_config(BASIC);
    if (reg_model[THRESHOLD] == reg_model[SHIFTS] || reg_model[SHIFTS] == '0)
      fail("reset_cfg run needs distinct non-zero THRESHOLD and SHIFTS");
    cfg_write(mem_addr(1'b0, 100, 1'b0), random_next());
    cfg_write(mem_addr(1'b0, 100, 1'b1), random_next());
    span = xfer_cycles + 2;

    // Idle, a low half staged or in flight when the port is reset
    for (int start = 0; start <= span; start++) begin
      cfg_reset_access(1'b1, mem_addr(1'b0, 100, 1'b0), random_next(), start);
      check_status();
      cfg_write(mem_addr(1'b0, 100, 1'b1), random_next());
      check_status();
      clear_error();
      check_word(1'b0, 100);
    end

    // Under traffic, reads and CTRL writes cut by the reset
    gap_mode = 1;
    set_run(1'b1);
    send(BASIC, 0, 12);
    send(BASIC, 0, 12);
    for (int start = 0; start <= span; start++) begin
      if (job_queue.size() == 0) fail("reset_cfg run: traffic ended before the sweep");
      cfg_reset_access(1'b0, THRESHOLD, '0, start);
      check_reg(SHIFTS);
      cfg_reset_access(1'b1, CTRL, 32'h1, start);
      repeat (6) @(negedge cfg_clk);
      check_reg(CTRL);
    end
    wait_scored();
  endtask

  task automatic run_reset_core_xfer();
    int          span;
    int          aborted;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] threshold;
    load_config(BASIC);
    threshold = reg_model[THRESHOLD];
    if (threshold == '0) fail("reset_core_xfer run needs a non-zero THRESHOLD");

    // A staged half does not survive a core reset
    cfg_write(mem_addr(1'b1, 200, 1'b0), random_next());
    cfg_write(mem_addr(1'b1, 200, 1'b1), random_next());
    cfg_write(mem_addr(1'b1, 200, 1'b0), random_next());
    @(negedge cfg_clk);
    core_reset_pulse();
    check_status();
    cfg_write(mem_addr(1'b1, 200, 1'b1), random_next());
    check_status();
    clear_error();
    check_word(1'b1, 200);

    // Reads and writes of a register
    host_hold = 2;
    span = xfer_cycles + 2;
    aborted = 0;
    for (int start = 0; start <= span; start++) begin
      core_reset_access(1'b0, THRESHOLD, '0, 1'b0, start, rdata);
      if (rdata !== reg_model[THRESHOLD] && rdata !== '0)
        fail($sformatf("read cut by core reset returned %h", rdata));
      if (rdata === '0) aborted++;
      check_reg(THRESHOLD);
      value = random_next() & field_mask(THRESHOLD);
      core_reset_access(1'b1, THRESHOLD, value, 1'b0, start, rdata);
      if (rdata !== '0) fail("write cut by core reset: reg_rdata not 0");
      cfg_write(THRESHOLD, value);
      check_reg(THRESHOLD);
    end
    $display("reset_core_xfer: %0d of %0d reads aborted", aborted, span + 1);

    // Both halves of a memory word, repeated whole after the reset
    for (int start = 0; start <= 2 * span; start++) begin
      value = random_next();
      core_reset_access(1'b1, mem_addr(1'b1, 200, 1'b0), value, 1'b1, start, rdata);
      if (rdata !== '0) fail("low-half write cut by core reset: reg_rdata not 0");
      reg_read(STATUS, rdata);
      if (rdata[31:2] !== '0 || rdata[0] !== 1'b0) fail($sformatf("STATUS %h after a core reset", rdata));
      clear_error();
      check_status();
      cfg_write(mem_addr(1'b1, 200, 1'b0), value);
      cfg_write(mem_addr(1'b1, 200, 1'b1), ~value);
      check_word(1'b1, 200);
    end
    host_hold = 0;

    // Writes acknowledged before the reset, with reg_req still high, are not
    // carried out again when the core leaves reset
    for (int delay = 0; delay <= 8; delay++) begin
      held_reset_access(CTRL, 32'h1, 6, delay);
      check_reg(CTRL);
      check_status();
      value = random_next();
      held_reset_access(mem_addr(1'b0, 60, 1'b0), value, 6, delay);
      check_status();
      cfg_write(mem_addr(1'b0, 60, 1'b0), value);
      held_reset_access(mem_addr(1'b0, 60, 1'b1), ~value, 6, delay);
      check_status();
      check_word(1'b0, 60);
    end

    // Fresh candidates with the kept configuration
    cfg_write(THRESHOLD, threshold);
    check_reg(CTRL);
    check_status();
    set_run(1'b1);
    send(BASIC, 0, 2);
    wait_scored();
  endtask

  task automatic run_reset_both();
    logic [31:0] rdata;
    logic [11:0] addr;
    load_config(BASIC);
    set_run(1'b1);
    gap_mode = 1;
    send(BASIC, 0, 12);

    // Random traffic on the register port
    repeat (12 + random_below(12)) begin
      case (random_below(6))
        0: begin
          addr = THRESHOLD + 12'(random_below(29));
          if (is_config(addr)) check_reg(addr);
        end
        1: reg_read(STATUS, rdata);
        2: write_ctrl(32'h1);
        3: reg_write(STATUS, 32'h2);
        4: reg_write(mem_addr(1'b0, 100 + random_below(20), random_below(2) == 0), random_next());
        default: check_reg(INFO);
      endcase
      repeat (random_below(6)) @(negedge cfg_clk);
    end

    // Both resets in mid-transfer
    fork
      reg_access(1'b0, THRESHOLD, '0, rdata, dropped_ignored);
      begin
        repeat (random_below(xfer_cycles + 2)) @(negedge cfg_clk);
        both_reset_pulse();
      end
    join
    check_reg(CTRL);
    check_status();
    check_reg(INFO);
    check_config();
    check_word(1'b0, 0);
    check_word(1'b1, 143);
    gap_mode = 0;
    set_run(1'b1);
    send(BASIC, 3, 3);
    wait_scored();
  endtask

  // MAIN
  string test;
  int    seed = 1;
  realtime watchdog_ns = 300_000.0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 * (seed + 1);
    for (int set = 0; set < SETS; set++) load_vectors(set);
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
      end
    join_none
    power_up();
    case (test)
      "workload": run_workload();
      "isolated": run_isolated(BASIC, 12);
      "stall":    run_stall();
      "extreme":  run_extreme();
      "regs":     run_regs();
      "busy":     run_busy();
      "reset_core": run_reset_core();
      "reset_cfg":  run_reset_cfg();
      "reset_core_xfer": run_reset_core_xfer();
      "reset_both": run_reset_both();
      "lanes": begin
        $display("FIGURE lanes %0d", lanes);
        run_isolated(BASIC, 3);
      end
      default: fail({"unknown test ", test});
    endcase
    wait_scored();
    count_finish();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
