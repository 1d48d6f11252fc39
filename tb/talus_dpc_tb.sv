module talus_dpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int LATENCY = 842;
  localparam int FRAME = 256;
  localparam int KEPT = 96;
  localparam int PIN_DEPTH = 4;                 // in_* pins to partition pins
  localparam int RELEASE_POSITION = 192;
  localparam int DECISION_POSITION = 224;
  localparam int SATURATION_FRAMES = 5;         // block start to its status bit, with margin
  localparam int CADENCE_STOP = 1;              // deviant in_valid to the first silent out_valid
  localparam int CORE_RESET_EDGES = 2;          // rst_n falling to the top's clk registers cleared
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_DWELLS = 1024;
  localparam int MAX_WRITES = 2048;
  localparam int HISTORY = 2048;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] SEQUENCE = 12'h002;
  localparam logic [11:0] TWIDDLE = 12'h100;
  localparam logic [11:0] SCHEDULE = 12'h200;
  localparam logic [11:0] COEF = 12'h400;

  localparam int CADENCE_ERR = 0;
  localparam int NO_COMMIT = 1;
  localparam int COEF_REFUSED = 2;
  localparam int TWIDDLE_REFUSED = 3;
  localparam int DWELL = 4;
  localparam int SATURATION = 8;
  localparam int RUNNING = 16;
  localparam int BANK = 17;

  localparam int CLASS_MIXED = 255;
  localparam int CLASS_WEAK = 254;

  // SETTINGS
  string test_text = "workload";
  string case_text = "unity";
  string test_names [$];
  string case_names [$];
  string test_name = "workload";                // test now running
  string case_name = "unity";
  string pattern_text = "strobe:0,3,5";
  real clk_period = 7.5;
  real reg_period = 40.0;
  int seed = 1;
  longint watchdog_us = 0;
  bit late_commit = 1'b0;
  bit trace = 1'b0;

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [95:0] in_data = '0;
  logic out_valid;
  logic [95:0] out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [4:0] scan_out;

  talus_dpc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (5'b0),
    .scan_out  (scan_out)
  );

  // REPORTING
  longint now = 0;
  int errors = 0;
  int notes_printed = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL %0.1f ns cycle %0d [%s] %s", $realtime, now, test_name, message);
    else if (errors == 61)
      $display("BENCH FAIL further failures are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns cycle %0d [%s] %s", $realtime, now, test_name, message);
  endfunction

  function automatic void trace_note(string message);
    if (trace)
      note(message);
  endfunction

  // CASE FILES
  logic [96:0] in_words [MAX_SAMPLES];
  logic [96:0] expected_words [MAX_SAMPLES];
  logic [32:0] twiddle_file [256];
  logic [32:0] coef_file [1024];
  logic [64:0] sched_file [256];
  logic [4:0]  sat_file [MAX_BLOCKS];
  logic [64:0] dwell_file [MAX_DWELLS];
  logic [64:0] writes_file [MAX_WRITES];
  logic [32:0] size_file [4];

  int input_count = 0;
  int expected_count = 0;
  int case_blocks = 0;
  int case_dwells = 0;
  int case_writes = 0;

  // what the bench has written into the block's memories
  logic [31:0] twiddle_mem [256];
  logic [63:0] sched_mem [256];
  logic [31:0] coef_mem [1024];

  // dwell plan of the loaded schedule, as the sequencer should follow it
  int plan_count = 0;
  int plan_first [MAX_DWELLS];
  int plan_length [MAX_DWELLS];
  int plan_entry [MAX_DWELLS];
  bit plan_commit [MAX_DWELLS];
  bit plan_no_commit [MAX_DWELLS];
  bit plan_bank [MAX_DWELLS];
  int plan_write_first [MAX_DWELLS];
  int plan_write_count [MAX_DWELLS];

  // WAITS
  task automatic wait_cycle(longint target);
    while (now < target)
      @(posedge clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_cycle(now + count);
  endtask

  // STIMULUS
  bit [255:0] frame_pattern = '0;
  bit stream_on = 1'b0;
  bit random_inputs = 1'b0;
  bit constant_data = 1'b0;
  logic [95:0] constant_word = '0;
  int stream_position = 0;
  longint stream_cycle = 0;
  longint stream_first_cycle = NEVER;
  int sample_index = 0;
  longint slip_cycle = NEVER;
  longint drop_cycle = NEVER;
  longint extra_cycle = NEVER;
  longint x_cycle = NEVER;

  function automatic logic [95:0] junk();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [95:0] sample_word(int index);
    if (constant_data)
      return constant_word;
    if (index < input_count)
      return in_words[index][95:0];
    return '0;
  endfunction

  always @(posedge clk) begin : driver
    bit valid;
    if (stream_on) begin
      if (stream_cycle == 0)
        stream_first_cycle = now;
      if (stream_cycle == slip_cycle) begin
        valid = 1'b0;
      end else begin
        valid = frame_pattern[stream_position];
        stream_position = (stream_position + 1) % FRAME;
      end
      if (stream_cycle == drop_cycle)
        valid = 1'b0;
      if (stream_cycle == extra_cycle)
        valid = 1'b1;
      in_valid <= valid;
      in_data <= valid ? sample_word(sample_index) : junk();
      if (valid)
        sample_index++;
      stream_cycle++;
    end else if (random_inputs) begin
      in_valid <= 1'($urandom);
      in_data <= junk();
    end else begin
      in_valid <= 1'b0;
      in_data <= junk();
    end
  end

  task automatic stream_begin(bit [255:0] pattern, int first_position);
    frame_pattern = pattern;
    stream_position = first_position;
    stream_cycle = 0;
    stream_first_cycle = NEVER;
    sample_index = 0;
    slip_cycle = NEVER;
    drop_cycle = NEVER;
    extra_cycle = NEVER;
    stream_on = 1'b1;
  endtask

  task automatic stream_end();
    stream_on = 1'b0;
  endtask

  // INGRESS PATTERNS
  function automatic bit [255:0] strobe_pattern(int period, int p0, int p1 = -1, int p2 = -1,
                                                int p3 = -1, int p4 = -1, int p5 = -1);
    bit [255:0] pattern = '0;
    int positions [6] = '{p0, p1, p2, p3, p4, p5};
    for (int base = 0; base < FRAME; base += period)
      for (int i = 0; i < 6; i++)
        if (positions[i] >= 0)
          pattern[base + positions[i]] = 1'b1;
    return pattern;
  endfunction

  function automatic bit [255:0] listed_pattern(int period, int positions [$]);
    bit [255:0] pattern = '0;
    for (int base = 0; base < FRAME; base += period)
      foreach (positions[i])
        pattern[(base + positions[i]) % FRAME] = 1'b1;
    return pattern;
  endfunction

  function automatic bit [255:0] burst_pattern(int first, int length);
    bit [255:0] pattern = '0;
    for (int i = 0; i < length; i++)
      pattern[(first + i) % FRAME] = 1'b1;
    return pattern;
  endfunction

  function automatic int pattern_count(bit [255:0] pattern);
    int count = 0;
    for (int i = 0; i < FRAME; i++)
      count += int'(pattern[i]);
    return count;
  endfunction

  // "strobe:0,3,5" (period 8), "sixteen:0,2,4,6,9,13" (period 16), "burst:20" (entered 20 samples in)
  task automatic parse_pattern(string text, output bit [255:0] pattern, output int first_position);
    string kind = "";
    int colon = -1;
    int positions [$];
    int value = 0;
    bit digits = 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ":" && colon < 0)
        colon = i;
    if (colon < 0) begin
      fail($sformatf("pattern '%s' has no kind", text));
      pattern = strobe_pattern(8, 0, 3, 5);
      first_position = 0;
      return;
    end
    kind = text.substr(0, colon - 1);
    for (int i = colon + 1; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits = 1'b1;
      end else if (digits) begin
        positions.push_back(value);
        value = 0;
        digits = 1'b0;
      end
    end
    first_position = 0;
    if (kind == "strobe") begin
      pattern = listed_pattern(8, positions);
    end else if (kind == "sixteen") begin
      pattern = listed_pattern(16, positions);
    end else if (kind == "burst") begin
      pattern = burst_pattern(0, KEPT);
      first_position = positions.size() > 0 ? positions[0] : 0;
    end else begin
      fail($sformatf("pattern kind '%s' unknown", kind));
      pattern = strobe_pattern(8, 0, 3, 5);
    end
    if (pattern_count(pattern) != KEPT)
      fail($sformatf("pattern '%s' has %0d valid cycles a frame", text, pattern_count(pattern)));
  endtask

  // CHECKER STATE
  bit checking = 1'b0;
  bit epoch_live = 1'b0;
  bit infer_start = 1'b0;
  bit data_check = 1'b0;
  bit t0_seen = 1'b0;
  longint t0 = NEVER;
  longint epoch_first = NEVER;
  longint arm_window_from = 0;
  longint arm_window_to = NEVER;
  bit [255:0] captured = '0;
  bit cadence_expected = 1'b0;
  longint cadence_at = NEVER;
  realtime cadence_time = 0.0;
  longint soft_from = NEVER;
  longint hard_at = NEVER;
  bit dropped = 1'b0;
  longint last_output = -1;
  bit accepted_hist [HISTORY];
  bit raw_hist [HISTORY];
  longint inflight [HISTORY];
  int inflight_head = 0;
  int inflight_tail = 0;
  int out_count = 0;
  int unchecked_outputs = 0;
  int epoch_mismatches = 0;
  longint latency_min = NEVER;
  longint latency_max = -1;
  longint rate_from = NEVER;
  longint rate_to = NEVER;
  int rate_count = 0;
  int rate_frames = 0;

  // classification of each output block by its sample-to-sample rotation
  bit classify = 1'b0;
  int class_count = 0;
  int block_class [MAX_BLOCKS];
  int class_current = -1;
  logic signed [11:0] class_previous [4][2];

  function automatic void inflight_flush();
    inflight_head = 0;
    inflight_tail = 0;
  endfunction

  function automatic void classify_finish();
    if (class_current >= 0 && class_count < MAX_BLOCKS) begin
      block_class[class_count] = class_current;
      class_count++;
    end
    class_current = -1;
  endfunction

  function automatic void classify_sample(int index, logic [95:0] word);
    int position = index % KEPT;
    if (position == 0)
      classify_finish();
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [11:0] i1 = word[24 * lane + 12 +: 12];
      logic signed [11:0] q1 = word[24 * lane +: 12];
      if (position > 0) begin
        longint i0 = class_previous[lane][0];
        longint q0 = class_previous[lane][1];
        longint re = longint'(i1) * i0 + longint'(q1) * q0;
        longint im = longint'(q1) * i0 - longint'(i1) * q0;
        longint magnitude = (re < 0 ? -re : re) + (im < 0 ? -im : im);
        int kind;
        if (magnitude < 40000)
          kind = CLASS_WEAK;
        else if ((re < 0 ? -re : re) >= (im < 0 ? -im : im))
          kind = re > 0 ? 0 : 64;
        else
          kind = im > 0 ? 32 : 96;
        if (class_current < 0)
          class_current = kind;
        else if (class_current != kind)
          class_current = CLASS_MIXED;
      end
      class_previous[lane][0] = i1;
      class_previous[lane][1] = q1;
    end
  endfunction

  // IRQ MODEL
  // reg_irq follows STATUS.dwell or STATUS.cadence_err, so release_cycles also holds the cycle of
  // each cadence error.
  longint release_cycles [$];
  int release_index = 0;
  bit irq_checking = 1'b0;
  bit irq_model = 1'b0;
  bit irq_unknown = 1'b1;
  longint irq_settle = 0;
  int reg_edges_since_reset = 0;

  function automatic longint irq_settle_cycles();
    return longint'($ceil(3.0 * reg_period / clk_period)) + 3;
  endfunction

  // STATUS EVENTS
  // Each event may set its bit anywhere between earliest and latest (cycles).
  typedef struct packed {
    int bit_index;
    longint earliest;
    longint latest;
    bit certain;
  } status_event_t;

  status_event_t status_events [$];
  longint clear_req = -1;
  longint clear_ack = -1;
  bit running_known = 1'b0;
  bit running_expected = 1'b0;

  function automatic void add_event(int bit_index, longint earliest, longint latest, bit certain = 1'b1);
    status_event_t event_entry;
    event_entry.bit_index = bit_index;
    event_entry.earliest = earliest;
    event_entry.latest = latest;
    event_entry.certain = certain && latest != NEVER;
    status_events.push_back(event_entry);
  endfunction

  // After a stop, events that were still due may or may not have happened.
  function automatic void truncate_events(longint stop_from, longint stop_to);
    status_event_t kept [$];
    while (release_cycles.size() > release_index && release_cycles[release_cycles.size() - 1] > stop_from)
      void'(release_cycles.pop_back());
    foreach (status_events[i]) begin
      status_event_t event_entry = status_events[i];
      if (event_entry.earliest > stop_to + 16)
        continue;
      if (event_entry.latest > stop_from) begin
        event_entry.latest = stop_to + 64;
        event_entry.certain = 1'b0;
      end
      kept.push_back(event_entry);
    end
    status_events = kept;
  endfunction

  // EPOCH EVENTS
  // Called when frame 0 begins: dwell releases, missing commits and saturation windows.
  function automatic void epoch_events();
    release_cycles.delete();
    release_index = 0;
    for (int n = 0; n < plan_count; n++) begin
      longint start = t0 + longint'(FRAME) * plan_first[n] + PIN_DEPTH;
      longint release_at = start + RELEASE_POSITION;
      add_event(DWELL, release_at - 1, release_at + 2);
      release_cycles.push_back(release_at - 1);
      if (plan_no_commit[n])
        add_event(NO_COMMIT, start - FRAME + DECISION_POSITION - 1, release_at + 2);
    end
    for (int block = 0; block < case_blocks; block++)
      for (int beam = 0; beam < 4; beam++)
        if (sat_file[block][beam])
          add_event(SATURATION + beam, t0 + longint'(FRAME) * block + PIN_DEPTH,
                    t0 + longint'(FRAME) * (block + SATURATION_FRAMES) + 64);
    for (int beam = 0; beam < 4; beam++)
      add_event(SATURATION + beam, t0 + longint'(FRAME) * case_blocks + PIN_DEPTH, NEVER);
    if (!constant_data && case_blocks > 1) begin
      rate_frames = case_blocks - 1;
      rate_from = t0 + LATENCY;
      rate_to = rate_from + longint'(FRAME) * rate_frames;
      rate_count = 0;
    end
  endfunction

  // CHECKER
  always @(posedge clk) begin : egress_check
    bit valid;
    bit accepted;
    bit expect_valid;
    longint position;
    now = now + 1;
    if (errors > 5000)
      finish_bench();
    valid = in_valid;
    accepted = 1'b0;
    raw_hist[now % HISTORY] = valid;
    if (checking) begin

      // INGRESS
      if (epoch_live && !infer_start) begin
        if (!t0_seen && valid) begin
          t0_seen = 1'b1;
          t0 = now;
          trace_note("frame 0 begins");
          captured = '0;
          epoch_events();
        end
        if (t0_seen) begin
          position = (now - t0) % FRAME;
          if (now - t0 < FRAME) begin
            captured[position] = valid;
            accepted = valid;
          end else if (valid != captured[position] || (now - t0 == FRAME && pattern_count(captured) != KEPT)) begin
            if (!cadence_expected)
              fail($sformatf("stimulus left its own captured pattern at frame position %0d, or frame 0 held %0d valid cycles",
                             position, pattern_count(captured)));
            cadence_at = now;
            trace_note("stimulus leaves the captured pattern");
            soft_from = now;
            hard_at = now + CADENCE_STOP;
            epoch_live = 1'b0;
            running_known = 1'b0;
            truncate_events(now, now + CADENCE_STOP);
            add_event(CADENCE_ERR, now, now + 12);
            cadence_time = $realtime;
            release_cycles.push_back(now);
          end else begin
            accepted = valid;
          end
        end
      end else if (epoch_live && infer_start) begin
        accepted = valid;
      end
      accepted_hist[now % HISTORY] = accepted;
      if (accepted) begin
        inflight[inflight_tail % HISTORY] = now;
        inflight_tail++;
      end

      // START INFERRED FROM THE FIRST OUTPUT
      if (infer_start && epoch_live && out_valid) begin
        longint first;
        bit bad_start;
        bad_start = 1'b0;
        first = now - LATENCY;
        infer_start = 1'b0;
        t0_seen = 1'b1;
        t0 = first;
        epoch_first = first;
        while (inflight_head < inflight_tail && inflight[inflight_head % HISTORY] < first)
          inflight_head++;
        // armed between request and acknowledgement, so frame 0 is the first valid after some point in it
        for (longint c = arm_window_to + 1; c < first; c++)
          if (raw_hist[c % HISTORY])
            bad_start = 1'b1;
        if (first < arm_window_from || bad_start)
          fail($sformatf("first output belongs to the sample of cycle %0d; the start was acknowledged at %0d",
                         first, arm_window_to));
        if (!raw_hist[first % HISTORY])
          fail($sformatf("first output %0d cycles after a cycle without in_valid", LATENCY));
        for (int i = 0; i < FRAME; i++)
          captured[i] = raw_hist[(first + i) % HISTORY];
        for (longint c = first; c <= now; c++)
          accepted_hist[c % HISTORY] = raw_hist[c % HISTORY];
        epoch_events();
      end

      // EGRESS
      expect_valid = 1'b0;
      if (now - LATENCY >= epoch_first)
        expect_valid = accepted_hist[(now - LATENCY) % HISTORY];
      if (now >= hard_at || dropped)
        expect_valid = 1'b0;
      if (now == hard_at)
        inflight_flush();

      if (out_valid) begin
        last_output = now;
        if (now >= hard_at) begin
          fail($sformatf("out_valid high after the stop, silent from cycle %0d", hard_at));
        end else if (!expect_valid && !(infer_start && epoch_live)) begin
          fail($sformatf("out_valid high with no sample %0d cycles back", LATENCY));
        end else begin
          if (inflight_head < inflight_tail) begin
            longint latency;
            latency = now - inflight[inflight_head % HISTORY];
            inflight_head++;
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
          end else begin
            fail("out_valid high with no sample in flight");
          end
          if (data_check) begin
            if (out_count < expected_count) begin
              if (out_data != expected_words[out_count][95:0]) begin
                epoch_mismatches++;
                if (epoch_mismatches <= 8)
                  fail($sformatf("out_data of sample %0d (block %0d) is %024h, the model gives %024h",
                                 out_count, out_count / KEPT, out_data, expected_words[out_count][95:0]));
              end
            end else begin
              unchecked_outputs++;
            end
          end
          if (classify)
            classify_sample(out_count, out_data);
          out_count++;
        end
        if (now >= rate_from && now < rate_to)
          rate_count++;
      end else begin
        if (expect_valid) begin
          if (now > soft_from)
            dropped = 1'b1;
          else
            fail($sformatf("out_valid low although in_valid was high %0d cycles back", LATENCY));
        end
        if (out_data != '0)
          fail($sformatf("out_data %024h while out_valid is low", out_data));
      end
    end
  end

  task automatic epoch_begin(bit infer, bit check_data);
    epoch_live = 1'b1;
    infer_start = infer;
    data_check = check_data;
    t0_seen = 1'b0;
    t0 = NEVER;
    epoch_first = infer ? NEVER : now;
    if (infer)
      irq_unknown = 1'b1;
    arm_window_from = now;
    arm_window_to = NEVER;
    cadence_at = NEVER;
    soft_from = NEVER;
    hard_at = NEVER;
    dropped = 1'b0;
    out_count = 0;
    epoch_mismatches = 0;
    class_current = -1;
    inflight_flush();
  endtask

  // A stop by a register write lands somewhere between its request and its acknowledgement.
  // The stop is performed before the host sees reg_ack, so out_valid must be low from the
  // cycle after the one in which the acknowledgement is seen.
  task automatic stop_window_open();
    soft_from = now;
    hard_at = NEVER;
    irq_unknown = 1'b1;
    running_known = 1'b0;
  endtask

  task automatic stop_window_close(longint ack_cycle);
    if (ack_cycle != NEVER && last_output > ack_cycle)
      fail($sformatf("out_valid high in cycle %0d, after the stop was acknowledged in cycle %0d",
                     last_output, ack_cycle));
    if (ack_cycle == NEVER) begin
      hard_at = now + 2;
    end else begin
      hard_at = now;
      inflight_flush();
    end
    epoch_live = 1'b0;
    infer_start = 1'b0;
    truncate_events(soft_from, ack_cycle);
  endtask

  // REGISTER HOST
  typedef struct packed {
    logic [31:0] data;
    longint req_cycle;
    longint ack_cycle;
    bit aborted;
    int edges;
  } access_t;

  bit port_lock = 1'b0;
  realtime last_ack_time = 0.0;
  int port_urgent_waiting = 0;
  realtime host_edge_time = -1.0;
  bit host_write_current = 1'b0;
  bit block_running = 1'b0;
  longint core_reset_from = NEVER;
  longint core_reset_to = NEVER;
  realtime core_reset_time = -1.0;
  int access_count = 0;
  longint access_edges_total = 0;
  bit bound_check = 1'b1;

  task automatic port_acquire(bit urgent);
    if (urgent)
      port_urgent_waiting++;
    while (port_lock || (!urgent && port_urgent_waiting > 0) || !reg_rst_n)
      @(posedge reg_clk);
    if (urgent)
      port_urgent_waiting--;
    port_lock = 1'b1;
  endtask

  function automatic int extra_clk_cycles(bit write, logic [11:0] addr);
    if (write && addr >= COEF && addr < 12'h800)
      return 40;
    if (!write && addr >= TWIDDLE && addr < SCHEDULE && block_running)
      return 128;
    return 0;
  endfunction

  // Ordinary accesses get 8 reg_clk cycles; a faster reg_clk than the rated 40 ns keeps the rated time.
  function automatic int bound_edges(int extra_clk);
    real base_ns = 8.0 * (reg_period > 40.0 ? reg_period : 40.0);
    int edges = int'($ceil(base_ns / reg_period - 0.001));
    if (extra_clk > 0)
      edges += int'($ceil(extra_clk * clk_period / reg_period)) + 1;
    return edges;
  endfunction

  // The host may change its fields whenever reg_req is low.
  task automatic host_fields_free();
    reg_write <= 1'($urandom);
    reg_addr <= 12'($urandom);
    reg_wdata <= $urandom;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit urgent, input int extra_allowed, output access_t result);
    int edges = 0;
    int limit;
    longint core_resets_before = core_reset_from;
    port_acquire(urgent);
    if ($realtime != host_edge_time) begin
      @(posedge reg_clk);
      host_edge_time = $realtime;
    end
    while (!reg_rst_n) begin
      @(posedge reg_clk);
      host_edge_time = $realtime;
    end
    limit = bound_edges(extra_clk_cycles(write, addr) + extra_allowed);
    if (port_reset_release >= 0 && $realtime - port_reset_release < 3.0 * reg_period)
      limit += bound_edges(0);
    host_write_current = write;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : $urandom;
    result.req_cycle = now;
    result.ack_cycle = NEVER;
    result.aborted = 1'b0;
    result.data = '0;
    forever begin
      @(posedge reg_clk);
      host_edge_time = $realtime;
      edges++;
      if (!reg_rst_n) begin
        result.aborted = 1'b1;
        break;
      end
      if (reg_ack)
        break;
      if (edges > 4 * limit + 400) begin
        fail($sformatf("no reg_ack for %s of 0x%03h after %0d reg_clk cycles",
                       write ? "write" : "read", addr, edges));
        result.aborted = 1'b1;
        break;
      end
    end
    result.edges = edges;
    if (!result.aborted) begin
      result.data = reg_rdata;
      result.ack_cycle = now;
      last_ack_time = $realtime;
      access_count++;
      access_edges_total += edges;
      if (bound_check && edges > limit && core_reset_from == core_resets_before && rst_n)
        fail($sformatf("%s of 0x%03h acknowledged after %0d reg_clk cycles, bound %0d",
                       write ? "write" : "read", addr, edges, limit));
    end
    reg_req <= 1'b0;
    host_fields_free();
    if (!result.aborted) begin
      edges = 0;
      while (reg_ack && reg_rst_n) begin
        @(posedge reg_clk);
        host_edge_time = $realtime;
        edges++;
        if (edges > 400) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
      end
    end
    port_lock = 1'b0;
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data, bit urgent = 1'b0);
    access_t result;
    reg_access(1'b1, addr, data, urgent, 0, result);
  endtask

  task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data, input bit urgent = 1'b0);
    access_t result;
    reg_access(1'b0, addr, '0, urgent, 0, result);
    data = result.data;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data != expected)
      fail($sformatf("%s: read 0x%03h gives %08h, expected %08h", what, addr, data, expected));
  endtask

  // REGISTER PORT MONITOR
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] held_rdata = '0;
  bit port_checking = 1'b0;
  realtime reg_edge_time = 0.0;
  realtime previous_edge_time = 0.0;

  // reg_ack falls as soon as rst_n falls, even while the host holds reg_req.
  function automatic bit ack_cleared_by_core_reset(realtime since);
    return core_reset_time > since;
  endfunction

  always @(posedge reg_clk) begin : port_monitor
    previous_edge_time = reg_edge_time;
    reg_edge_time = $realtime;
    if (!reg_rst_n)
      reg_edges_since_reset = 0;
    else
      reg_edges_since_reset++;
    if (port_checking) begin
      if (!reg_rst_n) begin
        if (reg_ack || reg_rdata != '0 || reg_irq)
          fail("reg_ack, reg_rdata or reg_irq not low during the register port reset");
      end else if (reg_edges_since_reset > 1) begin
        if (reg_ack && !previous_ack && !previous_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && previous_ack && previous_req && !ack_cleared_by_core_reset(previous_edge_time))
          fail("reg_ack fell while reg_req was still high");
        if (reg_ack && !previous_ack && !rst_n && now - core_reset_from > irq_settle_cycles())
          fail("reg_ack rose while the core was in reset");
        if (!reg_ack && reg_rdata != '0)
          fail($sformatf("reg_rdata %08h outside an acknowledged read", reg_rdata));
        if (reg_ack && host_write_current && reg_rdata != '0)
          fail($sformatf("reg_rdata %08h during a write acknowledgement", reg_rdata));
        if (reg_ack && previous_ack && reg_rdata != held_rdata)
          fail("reg_rdata changed while reg_ack was high");
      end
    end

    // IRQ
    while (release_index < release_cycles.size() && release_cycles[release_index] <= now) begin
      irq_model = 1'b1;
      if (irq_settle < release_cycles[release_index] + irq_settle_cycles())
        irq_settle = release_cycles[release_index] + irq_settle_cycles();
      release_index++;
    end
    if (irq_checking && !irq_unknown && reg_rst_n && reg_edges_since_reset >= 3 && rst_n
        && now - core_reset_to > irq_settle_cycles()) begin
      if (now >= irq_settle && reg_irq != irq_model)
        fail($sformatf("reg_irq is %0b, STATUS.dwell or STATUS.cadence_err should give %0b (last set at cycle %0d)",
                       reg_irq, irq_model, release_index > 0 ? release_cycles[release_index - 1] : -1));
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    held_rdata = reg_rdata;
  end

  // STATUS
  task automatic check_status(logic [31:0] word, longint req_cycle, longint ack_cycle, string where);
    for (int b = 0; b < 12; b++) begin
      bit must = 1'b0;
      bit may = 1'b0;
      foreach (status_events[i])
        if (status_events[i].bit_index == b) begin
          if (status_events[i].certain && status_events[i].earliest > clear_ack
              && status_events[i].latest < req_cycle)
            must = 1'b1;
          if (status_events[i].earliest <= ack_cycle && status_events[i].latest >= clear_req)
            may = 1'b1;
        end
      if (word[b] && !may)
        fail($sformatf("%s: STATUS bit %0d set, no event could set it (STATUS %08h)", where, b, word));
      if (!word[b] && must)
        fail($sformatf("%s: STATUS bit %0d clear, an event should have set it (STATUS %08h)", where, b, word));
    end
    if (word[7:5] != 0 || word[15:12] != 0 || word[31:18] != 0)
      fail($sformatf("%s: reserved STATUS bits set (%08h)", where, word));
    if (running_known && word[RUNNING] != running_expected)
      fail($sformatf("%s: STATUS.running is %0b, expected %0b", where, word[RUNNING], running_expected));
  endtask

  task automatic read_status(output logic [31:0] word, input string where, input bit urgent = 1'b0);
    access_t result;
    reg_access(1'b0, STATUS, '0, urgent, 0, result);
    word = result.data;
    trace_note($sformatf("STATUS %08h (%s)", word, where));
    check_status(word, result.req_cycle, result.ack_cycle, where);
  endtask

  task automatic clear_status(bit urgent = 1'b0);
    access_t result;
    bit unsure;
    irq_unknown = 1'b1;
    reg_access(1'b1, STATUS, 32'h0000_0fff, urgent, 0, result);
    clear_req = result.req_cycle;
    clear_ack = result.ack_cycle;
    trace_note($sformatf("STATUS cleared between cycles %0d and %0d", clear_req, clear_ack));
    unsure = 1'b0;
    foreach (release_cycles[i])
      if (release_cycles[i] >= result.req_cycle - 4 && release_cycles[i] <= result.ack_cycle + 4)
        unsure = 1'b1;
    irq_model = 1'b0;
    irq_unknown = unsure;
    irq_settle = result.ack_cycle + irq_settle_cycles();
  endtask

  task automatic read_and_clear_status(string where, bit urgent = 1'b0);
    logic [31:0] word;
    read_status(word, where, urgent);
    if (word[11:0] != 0)
      clear_status(urgent);
  endtask

  // RESETS
  // Both resets assert between clock edges and last exactly their minimum length.
  task automatic core_reset_pulse(real offset_ns, int cycles = 4);
    @(posedge clk);
    #(offset_ns);
    core_reset_begin();
    #(cycles * clk_period);
    core_reset_end();
  endtask

  // rst_n passes two clk stages, so the block runs on for CORE_RESET_EDGES edges after it falls.
  task automatic core_reset_begin();
    longint cleared = now + CORE_RESET_EDGES;
    rst_n = 1'b0;
    core_reset_from = now;
    core_reset_to = NEVER;
    core_reset_time = $realtime;
    if (epoch_live || hard_at == NEVER) begin
      soft_from = cleared;
      hard_at = cleared + 1;
      epoch_live = 1'b0;
      infer_start = 1'b0;
      truncate_events(cleared, cleared);
    end
    block_running = 1'b0;
    running_known = 1'b0;
    irq_unknown = 1'b1;
    clear_req = cleared;
    clear_ack = NEVER;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_reset_to = now;
    clear_ack = now + 4;
    status_events.delete();
    running_known = 1'b1;
    running_expected = 1'b0;
  endtask

  task automatic port_reset_begin();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  // The first access after a port reset may wait for the core to finish the interrupted one.
  realtime port_reset_release = -1.0;

  task automatic port_reset_end();
    reg_rst_n = 1'b1;
    port_reset_release = $realtime;
  endtask

  task automatic port_reset_pulse(real offset_ns);
    @(posedge reg_clk);
    #(offset_ns);
    port_reset_begin();
    #(4.0 * reg_period);
    port_reset_end();
  endtask

  // Both assert together; each is released after its own minimum length.
  task automatic both_reset_pulse(real offset_ns);
    @(posedge clk);
    #(offset_ns);
    core_reset_begin();
    port_reset_begin();
    fork
      begin
        #(4.0 * clk_period);
        core_reset_end();
      end
      begin
        #(4.0 * reg_period);
        port_reset_end();
      end
    join
  endtask

  // Both resets fall shortly after time 0, so that asynchronous resets see an edge.
  task automatic power_on_reset();
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_from = now;
    repeat (6) @(posedge reg_clk);
    #(clk_period / 3.0);
    core_reset_end();
    #(reg_period / 5.0);
    port_reset_end();
    checking = 1'b1;
    port_checking = 1'b1;
    irq_checking = 1'b1;
    irq_unknown = 1'b0;
    irq_model = 1'b0;
    repeat (2) @(posedge reg_clk);
  endtask

  // CASE LOADING
  task automatic load_case(string name);
    string directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      in_words[i] = {1'b1, 96'b0};
      expected_words[i] = {1'b1, 96'b0};
    end
    for (int i = 0; i < 256; i++) begin
      twiddle_file[i] = {1'b1, 32'b0};
      sched_file[i] = {1'b1, 64'b0};
    end
    for (int i = 0; i < 1024; i++)
      coef_file[i] = {1'b1, 32'b0};
    for (int i = 0; i < MAX_BLOCKS; i++)
      sat_file[i] = 5'h10;
    for (int i = 0; i < MAX_DWELLS; i++)
      dwell_file[i] = {1'b1, 64'b0};
    for (int i = 0; i < MAX_WRITES; i++)
      writes_file[i] = {1'b1, 64'b0};
    for (int i = 0; i < 4; i++)
      size_file[i] = {1'b1, 32'b0};
    $readmemh({directory, "size.hex"}, size_file);
    $readmemh({directory, "in_data.hex"}, in_words);
    $readmemh({directory, "expected.hex"}, expected_words);
    $readmemh({directory, "twiddle.hex"}, twiddle_file);
    $readmemh({directory, "coef.hex"}, coef_file);
    $readmemh({directory, "sched.hex"}, sched_file);
    $readmemh({directory, "sat.hex"}, sat_file);
    $readmemh({directory, "dwell.hex"}, dwell_file);
    $readmemh({directory, "writes.hex"}, writes_file);
    for (int i = 0; i < 4; i++)
      if (size_file[i][32])
        fail($sformatf("case %s: size.hex has fewer than four words", name));
    case_blocks = size_file[0][31:0];
    case_dwells = size_file[1][31:0];
    case_writes = size_file[2][31:0];
    input_count = MAX_SAMPLES;
    expected_count = MAX_SAMPLES;
    for (int i = MAX_SAMPLES - 1; i >= 0; i--) begin
      if (in_words[i][96])
        input_count = i;
      if (expected_words[i][96])
        expected_count = i;
    end
    if (case_blocks == 0 || input_count != case_blocks * KEPT || expected_count != input_count)
      fail($sformatf("case %s: %0d blocks, %0d input and %0d expected samples",
                     name, case_blocks, input_count, expected_count));
    for (int i = 0; i < 256; i++)
      if (twiddle_file[i][32] || sched_file[i][64])
        fail($sformatf("case %s: twiddle.hex or sched.hex short at line %0d", name, i));
    for (int i = 0; i < 1024; i++)
      if (coef_file[i][32])
        fail($sformatf("case %s: coef.hex short at line %0d", name, i));
    for (int i = 0; i < case_blocks; i++)
      if (sat_file[i][4])
        fail($sformatf("case %s: sat.hex short at line %0d", name, i));
    for (int i = 0; i < case_dwells; i++)
      if (dwell_file[i][64])
        fail($sformatf("case %s: dwell.hex short at line %0d", name, i));
    for (int i = 0; i < case_writes; i++)
      if (writes_file[i][64])
        fail($sformatf("case %s: writes.hex short at line %0d", name, i));
    for (int i = 0; i < 256; i++) begin
      twiddle_mem[i] = twiddle_file[i][31:0];
      sched_mem[i] = sched_file[i][63:0];
    end
    for (int i = 0; i < 1024; i++)
      coef_mem[i] = coef_file[i][31:0];
    build_plan(case_blocks + 12);
    note($sformatf("case %s: %0d blocks, %0d dwells, %0d coefficient writes, DATAPATH_WIDTH %0d",
                   name, case_blocks, case_dwells, case_writes, size_file[3][31:0]));
  endtask

  // DWELL PLAN
  // Walks the schedule as the sequencer does, and checks it against the case's dwell list.
  task automatic build_plan(int blocks);
    int entry = 0;
    int covered = 0;
    bit bank = 1'b0;
    plan_count = 0;
    while (covered < blocks && plan_count < MAX_DWELLS) begin
      int n = plan_count;
      int length = int'(sched_mem[entry][47:32]);
      if (length == 0)
        length = 1;
      plan_first[n] = covered;
      plan_length[n] = length;
      plan_entry[n] = entry;
      plan_commit[n] = n < case_dwells ? dwell_file[n][1] : 1'b0;
      if (n > 0) begin
        plan_no_commit[n] = !plan_commit[n - 1];
        if (plan_commit[n - 1])
          bank = !bank;
      end else begin
        plan_no_commit[n] = 1'b0;
      end
      plan_bank[n] = bank;
      plan_write_first[n] = 0;
      plan_write_count[n] = 0;
      if (n < case_dwells) begin
        logic [63:0] word = dwell_file[n][63:0];
        if (word[63:48] != covered || word[47:32] != length || word[15:8] != entry
            || word[4] != plan_no_commit[n] || word[0] != bank)
          fail($sformatf("dwell %0d of the case (%016h) differs from the schedule walk", n, word));
      end
      covered += length;
      entry = sched_mem[entry][48] ? 0 : (entry + 1) % 256;
      plan_count++;
    end
    for (int i = 0; i < case_writes; i++) begin
      int n = int'(writes_file[i][63:48]);
      if (n >= plan_count) begin
        fail($sformatf("coefficient write %0d belongs to dwell %0d beyond the plan", i, n));
      end else begin
        if (plan_write_count[n] == 0)
          plan_write_first[n] = i;
        plan_write_count[n]++;
        if (writes_file[i][39] != !plan_bank[n])
          fail($sformatf("coefficient write %0d addresses the bank of its own dwell", i));
      end
    end
  endtask

  // MEMORY LOADING
  task automatic load_twiddle();
    for (int i = 0; i < 256; i++) begin
      if (i >= 128)
        twiddle_mem[i] = 32'h5a00_0000 ^ (i * 32'h0001_0203);
      reg_write_word(TWIDDLE + 12'(i), twiddle_mem[i]);
    end
  endtask

  task automatic load_schedule(int entries);
    for (int i = 0; i < entries; i++) begin
      reg_write_word(SCHEDULE + 12'(2 * i), sched_mem[i][31:0]);
      reg_write_word(SCHEDULE + 12'(2 * i + 1), sched_mem[i][63:32]);
    end
  endtask

  // Beams alternate so that each write finds its beam's link free.
  task automatic load_coefficients(bit both_banks);
    for (int bank = 0; bank < (both_banks ? 2 : 1); bank++)
      for (int bin = 0; bin < 128; bin++)
        for (int beam = 0; beam < 4; beam++) begin
          int index = 256 * beam + 128 * bank + bin;
          reg_write_word(COEF + 12'(index), coef_mem[index]);
        end
  endtask

  function automatic int schedule_entries_used();
    int highest = 0;
    for (int n = 0; n < plan_count; n++)
      if (plan_entry[n] > highest)
        highest = plan_entry[n];
    return highest + 1;
  endfunction

  function automatic bit second_bank_used();
    for (int n = 0; n < plan_count; n++)
      if (plan_bank[n])
        return 1'b1;
    return case_writes > 0;
  endfunction

  task automatic load_memories();
    load_twiddle();
    load_schedule(schedule_entries_used());
    load_coefficients(second_bank_used());
  endtask

  // START AND STOP
  task automatic start_block(bit check_data = 1'b1);
    access_t result;
    running_known = 1'b0;
    block_running = 1'b1;
    reg_access(1'b1, CTRL, 32'h1, 1'b0, 0, result);
    running_known = 1'b1;
    running_expected = 1'b1;
    commit_decision = -1;
    commit_change = -1;
    epoch_begin(1'b0, check_data);
  endtask

  longint last_stop_req = -1;
  longint last_stop_ack = -1;

  task automatic stop_block(bit urgent = 1'b0);
    access_t result;
    stop_window_open();
    reg_access(1'b1, CTRL, 32'h0, urgent, 0, result);
    stop_window_close(result.ack_cycle);
    last_stop_req = result.req_cycle;
    last_stop_ack = result.ack_cycle;
    block_running = 1'b0;
    running_known = 1'b1;
    running_expected = 1'b0;
  endtask

  // A stop leaves a commit pending; it reads 1 until a dwell change takes it.
  task automatic check_ctrl_after_stop(string what);
    logic [31:0] word;
    bit known = 1'b1;
    bit pending = 1'b0;
    if (commit_decision >= 0 && last_stop_ack >= 0) begin
      if (last_stop_ack < commit_decision - 2)
        pending = 1'b1;
      else if (last_stop_req <= commit_change + 2)
        known = 1'b0;
    end
    reg_read_word(CTRL, word);
    if (word[31:2] != 0 || word[0] || (known && word[1] != pending))
      fail($sformatf("%s: CTRL reads %08h, expected run 0 and commit %0s", what, word,
                     known ? (pending ? "1" : "0") : "either"));
  endtask

  // DWELL AGENT
  // Follows the plan of the current start: reads and clears STATUS after each release,
  // makes the case's coefficient writes and commits.
  bit agent_quit = 1'b0;
  bit agent_done = 1'b1;
  bit agent_sequence_check = 1'b1;
  int agent_last_commit = -1;
  longint commit_decision = -1;
  longint commit_change = -1;
  int agent_status_reads = 0;

  task automatic agent_wait(longint target);
    while (now < target && !agent_quit)
      @(posedge clk);
  endtask

  task automatic agent_commit(int n, longint decision);
    access_t result;
    reg_access(1'b1, CTRL, 32'h3, 1'b1, 0, result);
    if (result.ack_cycle >= decision - 1)
      fail($sformatf("commit for dwell %0d acknowledged at cycle %0d, after the decision at %0d",
                     n, result.ack_cycle, decision));
    agent_last_commit = n;
    commit_decision = decision;
    commit_change = decision - DECISION_POSITION + FRAME;
  endtask

  task automatic agent_status(int n, longint start, longint next_start);
    access_t result;
    logic [31:0] word;
    reg_access(1'b0, STATUS, '0, 1'b1, 0, result);
    word = result.data;
    check_status(word, result.req_cycle, result.ack_cycle, $sformatf("dwell %0d", n));
    if (result.req_cycle > start + RELEASE_POSITION + 2 && result.ack_cycle < next_start
        && word[BANK] != plan_bank[n])
      fail($sformatf("dwell %0d: STATUS.bank is %0b, the plan gives %0b", n, word[BANK], plan_bank[n]));
    agent_status_reads++;
    if (word[11:0] != 0)
      clear_status(1'b1);
    if (agent_quit)
      return;
    reg_access(1'b0, SEQUENCE, '0, 1'b1, 0, result);
    if (result.req_cycle > start + 16 && result.ack_cycle < next_start) begin
      if (result.data[7:0] != plan_entry[n])
        fail($sformatf("dwell %0d: SEQUENCE running entry %0d, the plan gives %0d",
                       n, result.data[7:0], plan_entry[n]));
      if (result.data[15:8] != plan_entry[n] && result.data[15:8] != plan_entry[n + 1])
        fail($sformatf("dwell %0d: SEQUENCE fetched entry %0d, neither %0d nor %0d",
                       n, result.data[15:8], plan_entry[n], plan_entry[n + 1]));
      if (result.data[31:16] != 0)
        fail($sformatf("dwell %0d: SEQUENCE upper bits %04h", n, result.data[31:16]));
    end
  endtask

  task automatic agent_late_sequence(int n, longint start, longint next_start);
    access_t result;
    if (plan_length[n] < 2 || now < start + FRAME + 8 || now > next_start - 64)
      return;
    reg_access(1'b0, SEQUENCE, '0, 1'b1, 0, result);
    if (result.ack_cycle < next_start && result.req_cycle > start + FRAME)
      if (result.data[15:0] != {8'(plan_entry[n + 1]), 8'(plan_entry[n])})
        fail($sformatf("dwell %0d after its first frame: SEQUENCE %04h, the plan gives %02h%02h",
                       n, result.data[15:0], plan_entry[n + 1], plan_entry[n]));
  endtask

  // Rewrites one word of the bank that the dwell does not read, with its own value, just after the
  // decision. Its message follows the staged settings on that beam's link, before the swap takes them.
  // It is left out when the port comes free too late for the write to be performed before the change,
  // where a swap would lock that bank.
  task automatic agent_echo(int n, longint decision);
    int index = 256 * (n % 4) + 128 * int'(!plan_bank[n]) + (37 * n) % 128;
    longint latest = decision + FRAME - DECISION_POSITION - longint'($ceil(4.0 * reg_period / clk_period)) - 4;
    bit late;
    agent_wait(decision + 2);
    if (agent_quit)
      return;
    port_acquire(1'b1);
    late = now > latest;
    port_lock = 1'b0;
    if (!late)
      reg_write_word(COEF + 12'(index), coef_mem[index], 1'b1);
  endtask

  task automatic dwell_agent();
    agent_done = 1'b0;
    while (!t0_seen && !agent_quit)
      @(posedge clk);
    for (int n = 0; n < plan_count && !agent_quit; n++) begin
      longint start = t0 + longint'(FRAME) * plan_first[n] + PIN_DEPTH;
      longint next_start = start + longint'(FRAME) * plan_length[n];
      longint release_at = start + RELEASE_POSITION;
      longint decision = next_start - FRAME + DECISION_POSITION;
      bit commit = plan_commit[n];
      if (plan_first[n] >= case_blocks)
        break;
      if (commit && plan_write_count[n] == 0) begin
        longint at = start + 8;
        if (late_commit && n > 0)
          at = start - FRAME + DECISION_POSITION + 12;
        agent_wait(at);
        if (agent_quit)
          break;
        agent_commit(n, decision);
        commit = 1'b0;
      end
      agent_wait(release_at + 8);
      if (agent_quit)
        break;
      if (plan_write_count[n] == 0)
        agent_status(n, start, next_start);
      for (int i = 0; i < plan_write_count[n] && !agent_quit; i++) begin
        logic [63:0] word = writes_file[plan_write_first[n] + i][63:0];
        reg_write_word(COEF + 12'(word[41:32]), word[31:0], 1'b1);
        coef_mem[word[41:32]] = word[31:0];
      end
      if (commit && !agent_quit)
        agent_commit(n, decision);
      if (plan_write_count[n] != 0 && !agent_quit)
        agent_status(n, start, next_start);
      if (agent_sequence_check && !agent_quit)
        agent_late_sequence(n, start, next_start);
      if (!agent_quit)
        agent_echo(n, decision);
    end
    agent_done = 1'b1;
  endtask

  task automatic agent_start();
    agent_quit = 1'b0;
    agent_done = 1'b0;
    fork
      dwell_agent();
    join_none
  endtask

  task automatic agent_stop();
    agent_quit = 1'b1;
    while (!agent_done)
      @(posedge clk);
  endtask

  // STATUS POLLER
  bit poller_quit = 1'b0;
  bit poller_done = 1'b1;
  int poll_frames = 0;
  logic [3:0] saturation_seen [$];

  task automatic status_poller();
    logic [31:0] word;
    poller_done = 1'b0;
    while (!poller_quit) begin
      wait_cycles(longint'(FRAME) * poll_frames);
      if (poller_quit)
        break;
      read_status(word, "poll");
      saturation_seen.push_back(word[SATURATION +: 4]);
      if (word[SATURATION +: 4] != 0)
        clear_status();
    end
    poller_done = 1'b1;
  endtask

  // CASE STREAM
  // One start of the loaded case: stream, follow the dwells, stop once every expected sample is out.
  task automatic run_case(bit [255:0] pattern, int first_position);
    longint deadline;
    start_block();
    stream_begin(pattern, first_position);
    agent_start();
    if (poll_frames > 0) begin
      poller_quit = 1'b0;
      fork
        status_poller();
      join_none
    end
    deadline = now + longint'(FRAME) * (case_blocks + 8) + LATENCY + 20000;
    while (out_count < expected_count && now < deadline && epoch_live)
      @(posedge clk);
    if (out_count < expected_count)
      fail($sformatf("only %0d of %0d expected samples came out", out_count, expected_count));
    agent_stop();
    if (poll_frames > 0) begin
      poller_quit = 1'b1;
      while (!poller_done)
        @(posedge clk);
    end
    stop_block();
    wait_cycles(FRAME);
    stream_end();
    read_and_clear_status("after the stop");
    check_ctrl_after_stop("after the stop");
  endtask

  task automatic finish_epoch_figures();
    if (rate_frames > 0 && rate_to <= now) begin
      real per_frame = real'(rate_count) / real'(rate_frames);
      if (rate_count % rate_frames == 0)
        $display("FIGURE beam_samples_per_256 %0d", rate_count / rate_frames);
      else
        $display("FIGURE beam_samples_per_256 %0.2f", per_frame);
      if (rate_count != KEPT * rate_frames)
        fail($sformatf("%0d samples per beam in %0d frames of steady output", rate_count, rate_frames));
    end else begin
      fail("no steady-state window for the throughput figure");
    end
  endtask

  // TESTS

  task automatic test_case_run();
    bit [255:0] pattern;
    int first_position;
    logic [31:0] word;
    parse_pattern(pattern_text, pattern, first_position);
    power_on_reset();
    load_case(case_name);
    load_memories();
    read_status(word, "after loading");
    run_case(pattern, first_position);
    if (test_name == "workload") begin
      finish_epoch_figures();
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
  endtask

  // Registers while stopped and while running, on the colliding resources.
  task automatic test_register();
    bit [255:0] pattern = strobe_pattern(8, 0, 3, 6);
    logic [31:0] word;
    logic [31:0] stored_low;
    logic [31:0] stored_high;
    access_t result;
    longint edges_before;
    int count_before;
    int target;

    power_on_reset();
    load_case("port");
    load_memories();

    // UNLISTED AND WRITE-ONLY ADDRESSES
    reg_write_word(12'h003, 32'hffff_ffff);
    reg_write_word(12'h0ff, 32'hffff_ffff);
    reg_write_word(12'h800, 32'hffff_ffff);
    reg_write_word(12'hfff, 32'hffff_ffff);
    expect_read(12'h003, 32'h0, "unlisted address");
    expect_read(12'h0ff, 32'h0, "unlisted address");
    expect_read(12'h800, 32'h0, "unlisted address");
    expect_read(12'hfff, 32'h0, "unlisted address");
    expect_read(COEF, 32'h0, "coefficient read");
    expect_read(12'h5a5, 32'h0, "coefficient read");
    expect_read(12'h7ff, 32'h0, "coefficient read");

    // SCHEDULE STAGING
    reg_write_word(SCHEDULE + 12'(2 * 200), 32'h0102_0304);
    reg_write_word(SCHEDULE + 12'(2 * 200 + 1), 32'h0000_0506);
    reg_write_word(SCHEDULE + 12'(2 * 200), 32'h7f7f_7f7f);
    expect_read(SCHEDULE + 12'(2 * 200), 32'h0102_0304, "low word before its high word");
    expect_read(SCHEDULE + 12'(2 * 200 + 1), 32'h0000_0506, "high word before it is written");
    reg_write_word(SCHEDULE + 12'(2 * 200 + 1), 32'h0001_0009);
    expect_read(SCHEDULE + 12'(2 * 200), 32'h7f7f_7f7f, "low word after its high word");
    expect_read(SCHEDULE + 12'(2 * 200 + 1), 32'h0001_0009, "high word");

    // BACK TO BACK AT THE HIGHEST RATE
    count_before = access_count;
    edges_before = access_edges_total;
    for (int i = 0; i < 32; i++) begin
      sched_mem[160 + i] = {16'h0, 16'(i + 1), 32'h1122_3344 ^ (i * 32'h0101_0101)};
      reg_write_word(SCHEDULE + 12'(2 * (160 + i)), sched_mem[160 + i][31:0]);
      reg_write_word(SCHEDULE + 12'(2 * (160 + i) + 1), sched_mem[160 + i][63:32]);
    end
    for (int i = 0; i < 32; i++) begin
      expect_read(SCHEDULE + 12'(2 * (160 + i)), sched_mem[160 + i][31:0], "back-to-back schedule read");
      expect_read(SCHEDULE + 12'(2 * (160 + i) + 1), sched_mem[160 + i][63:32], "back-to-back schedule read");
    end
    for (int i = 0; i < 256; i++)
      expect_read(TWIDDLE + 12'(i), twiddle_mem[i], "twiddle read while stopped");
    note($sformatf("%0d back-to-back accesses, %0.2f reg_clk cycles from request to acknowledgement",
                   access_count - count_before,
                   real'(access_edges_total - edges_before) / real'(access_count - count_before)));

    // START CLEARS A COMMIT
    reg_write_word(CTRL, 32'h2);
    start_block();
    expect_read(CTRL, 32'h1, "CTRL after a start");
    stream_begin(pattern, 0);
    agent_start();

    // TWIDDLE WRITE WHILE RUNNING
    reg_access(1'b1, TWIDDLE + 12'd77, ~twiddle_mem[77], 1'b0, 0, result);
    add_event(TWIDDLE_REFUSED, result.req_cycle, result.ack_cycle);
    expect_read(TWIDDLE + 12'd77, twiddle_mem[77], "twiddle word after a refused write");
    reg_write_word(STATUS, 32'h0);
    read_status(word, "STATUS after writing zeros");

    // COEFFICIENT WRITE TO THE RUNNING BANK
    target = next_dwell(2, 0);
    if (target >= 0) begin
      longint start = t0 + longint'(FRAME) * plan_first[target] + PIN_DEPTH;
      int index = 256 * 1 + 128 * plan_bank[target] + 5;
      wait_cycle(start + RELEASE_POSITION + 40);
      reg_access(1'b1, COEF + 12'(index), ~coef_mem[index], 1'b0, 0, result);
      add_event(COEF_REFUSED, result.req_cycle, result.ack_cycle);
      if (result.ack_cycle >= start + longint'(FRAME) * plan_length[target])
        fail("coefficient write to the running bank outlasted its dwell; the test proves nothing");
    end else begin
      fail("no dwell left for the running-bank write");
    end

    // COEFFICIENT WRITE TO THE OLD BANK BEFORE ITS RELEASE
    target = next_dwell(1, 1);
    if (target >= 0) begin
      longint start = t0 + longint'(FRAME) * plan_first[target] + PIN_DEPTH;
      int index = 256 * 2 + 128 * plan_bank[target - 1] + 9;
      wait_cycle(start + 8);
      reg_access(1'b1, COEF + 12'(index), ~coef_mem[index], 1'b0, 0, result);
      add_event(COEF_REFUSED, result.req_cycle, result.ack_cycle);
      if (result.ack_cycle >= start + RELEASE_POSITION)
        fail("coefficient write to the old bank was acknowledged after its release; the test proves nothing");
    end else begin
      fail("no dwell left for the old-bank write");
    end

    // RUN WRITTEN WHILE RUNNING KEEPS A PENDING COMMIT
    target = next_dwell(2, 2);
    if (target >= 0) begin
      longint start = t0 + longint'(FRAME) * plan_first[target] + PIN_DEPTH;
      longint decision = start + longint'(FRAME) * (plan_length[target] - 1) + DECISION_POSITION;
      while (agent_last_commit < target && now < decision)
        @(posedge clk);
      reg_write_word(CTRL, 32'h1);
      reg_access(1'b0, CTRL, '0, 1'b0, 0, result);
      if (result.ack_cycle < decision - 2 && result.data != 32'h3)
        fail($sformatf("CTRL reads %08h after run was written again with a commit pending", result.data));
      if (result.ack_cycle >= decision - 2)
        fail("CTRL read came after the decision point; the test proves nothing");
    end else begin
      fail("no committing dwell left for the run rewrite");
    end

    // TWIDDLE READS WHILE RUNNING
    count_before = out_count;
    for (int i = 0; i < 256; i++)
      expect_read(TWIDDLE + 12'(i), twiddle_mem[i], "twiddle read while running");
    note($sformatf("256 twiddle reads while samples %0d to %0d came out", count_before, out_count));
    if (out_count >= expected_count)
      fail("the case ran out before the twiddle reads ended; the data check did not cover them");

    // SCHEDULE READS AGAINST THE SEQUENCER'S FETCHES
    for (int pass = 0; pass < 8; pass++)
      for (int i = 0; i < 8; i++)
        expect_read(SCHEDULE + 12'(i), i % 2 ? sched_mem[i / 2][63:32] : sched_mem[i / 2][31:0],
                    "schedule read while running");

    // STOP BY A CONTROL WRITE
    agent_stop();
    stop_block();
    wait_cycles(LATENCY + FRAME);
    stream_end();
    for (int i = 0; i < 256; i++)
      expect_read(TWIDDLE + 12'(i), twiddle_mem[i], "twiddle table after the run");
    check_ctrl_after_stop("after the stop");
    read_and_clear_status("after the stop");
    if (out_count < 20 * KEPT)
      fail($sformatf("only %0d samples came out during the register traffic", out_count));
    note($sformatf("%0d samples checked during register traffic", out_count));
  endtask

  // First dwell from now on with at least this length; kind 1 asks for a bank change, 2 for a commit.
  function automatic int next_dwell(int minimum_length, int kind);
    for (int n = 1; n < plan_count; n++) begin
      longint start = t0 + longint'(FRAME) * plan_first[n] + PIN_DEPTH;
      if (start < now + 64 || plan_first[n] + plan_length[n] > case_blocks)
        continue;
      if (plan_length[n] < minimum_length)
        continue;
      if (kind == 1 && plan_bank[n] == plan_bank[n - 1])
        continue;
      if (kind == 2 && (!plan_commit[n] || plan_write_count[n] != 0))
        continue;
      return n;
    end
    return -1;
  endfunction

  // RESET TEST HELPERS
  task automatic expect_idle_registers(string where);
    logic [31:0] word;
    expect_read(CTRL, 32'h0, {where, ": CTRL"});
    read_status(word, where);
    if (word != 32'h0)
      fail($sformatf("%s: STATUS %08h, every register should be clear", where, word));
  endtask

  task automatic restart_case(int samples_wanted);
    longint deadline;
    stream_end();
    wait_cycles(4);
    start_block();
    stream_begin(strobe_pattern(8, 0, 3, 5), 0);
    deadline = now + longint'(FRAME) * (case_blocks + 8) + LATENCY;
    while (out_count < samples_wanted && now < deadline && epoch_live)
      @(posedge clk);
    if (out_count < samples_wanted)
      fail($sformatf("after a restart only %0d of %0d samples came out", out_count, samples_wanted));
  endtask

  task automatic expect_silence(longint cycles);
    int count_before = out_count;
    wait_cycles(cycles);
    if (out_count != count_before)
      fail("output while stopped");
  endtask

  bit reset_access_done;

  task automatic test_reset();
    access_t result;
    logic [31:0] word;
    int pick;

    // RANDOM START
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    random_inputs = 1'b1;
    fork
      begin
        repeat (60) begin
          @(posedge reg_clk);
          reg_req <= 1'($urandom);
          reg_write <= 1'($urandom);
          reg_addr <= 12'($urandom);
          reg_wdata <= $urandom;
        end
      end
    join
    random_inputs = 1'b0;

    // BOTH TOGETHER FROM THE RANDOM STATE
    checking = 1'b1;
    both_reset_pulse(0.37 * clk_period);
    port_checking = 1'b1;
    @(posedge reg_clk);
    host_edge_time = $realtime;
    expect_idle_registers("power-on reset from a random state");
    irq_checking = 1'b1;
    irq_unknown = 1'b0;
    irq_model = 1'b0;
    load_case(case_name);
    load_memories();
    for (int i = 0; i < 8; i++)
      expect_read(TWIDDLE + 12'(32 * i + 7), twiddle_mem[32 * i + 7], "twiddle after loading");

    // PORT RESET ALONE IN MID-TRAFFIC
    restart_case(150);
    fork
      begin
        reg_access(1'b0, TWIDDLE + 12'd99, '0, 1'b0, 0, result);
        if (!result.aborted && result.data != twiddle_mem[99])
          fail("twiddle read completed across a port reset with wrong data");
      end
      begin
        repeat (3) @(posedge reg_clk);
        #(reg_period / 4.0);
        port_reset_begin();
        repeat (4) @(posedge reg_clk);
        #(reg_period / 4.0);
        port_reset_end();
      end
    join
    reg_access(1'b0, TWIDDLE + 12'd42, '0, 1'b0, 128, result);
    if (result.data != twiddle_mem[42])
      fail($sformatf("first read after a port reset gives %08h, expected %08h", result.data, twiddle_mem[42]));
    expect_read(SEQUENCE, 32'h0, "SEQUENCE with one entry");
    wait_cycles(2 * FRAME);
    if (epoch_live && out_count < 300)
      fail("output stopped after a register port reset");

    // CORE RESET IN MID-TRAFFIC, HELD LONG ENOUGH FOR AN ACCESS DURING IT
    fork
      core_reset_pulse(0.29 * clk_period, 24);
      begin
        @(negedge rst_n);
        reg_access(1'b0, CTRL, '0, 1'b0, 0, result);
        if (result.ack_cycle < core_reset_to)
          fail("access issued during the core reset acknowledged before the reset ended");
        if (result.data != 32'h0)
          fail($sformatf("CTRL %08h after the core reset", result.data));
      end
    join
    expect_silence(LATENCY + FRAME);
    read_status(word, "after the core reset");
    if (word != 32'h0)
      fail($sformatf("STATUS %08h after the core reset", word));
    expect_read(TWIDDLE + 12'd40, twiddle_mem[40], "twiddle after the core reset");
    expect_read(SCHEDULE, sched_mem[0][31:0], "schedule after the core reset");

    // CORE RESET ALONE, ACCESS IN THE FIRST CYCLE AFTER IT
    restart_case(200);
    core_reset_pulse(0.61 * clk_period);
    @(posedge reg_clk);
    host_edge_time = $realtime;
    reg_access(1'b0, STATUS, '0, 1'b0, 0, result);
    if (result.data != 32'h0)
      fail($sformatf("STATUS %08h in the first access after the core reset", result.data));
    expect_silence(LATENCY + FRAME);

    // STAGING REGISTER CLEARED BY THE CORE RESET
    reg_write_word(SCHEDULE + 12'(2 * 50), 32'haaaa_aaaa);
    reg_write_word(SCHEDULE + 12'(2 * 50 + 1), 32'h0000_bbbb);
    reg_write_word(SCHEDULE + 12'(2 * 50), 32'h1234_5678);
    core_reset_pulse(0.5 * clk_period);
    reg_write_word(SCHEDULE + 12'(2 * 50 + 1), 32'h0000_cccc);
    expect_read(SCHEDULE + 12'(2 * 50), 32'h0, "low word staged before a core reset");
    expect_read(SCHEDULE + 12'(2 * 50 + 1), 32'h0000_cccc, "high word after a core reset");

    // BOTH TOGETHER IN MID-TRAFFIC
    restart_case(200);
    both_reset_pulse(0.43 * clk_period);
    @(posedge reg_clk);
    host_edge_time = $realtime;
    expect_idle_registers("both resets in mid-traffic");
    expect_silence(LATENCY + FRAME);
    restart_case(expected_count);
    stop_block();
    stream_end();
    read_and_clear_status("after the full run");

    // CORE RESET IN EACH CYCLE OF A WRITE
    // 72 clk cycles span the whole four-phase transfer at 40 ns, request and return to zero.
    for (int k = 0; k < 72; k++) begin
      logic [31:0] value = 32'hc0de_0000 | (k << 8) | 32'h55;
      int index = 128 + k;
      trace_note($sformatf("core reset %0d cycles into a write", k));
      reset_access_done = 1'b0;
      fork
        begin
          reg_access(1'b1, TWIDDLE + 12'(index), value, 1'b0, 0, result);
          reset_access_done = 1'b1;
        end
        begin
          wait (reg_req);
          wait_cycles(k);
          core_reset_pulse(0.2 * clk_period + 0.013 * k);
          @(posedge reg_clk);
          if (reset_access_done) begin
            host_edge_time = $realtime;
            expect_read(TWIDDLE + 12'(index - 1), twiddle_mem[index - 1], "first access after a core reset");
          end
        end
      join
      twiddle_mem[index] = value;
      expect_read(TWIDDLE + 12'(index), value, $sformatf("write under a core reset at cycle %0d", k));
    end

    // CORE RESET IN EACH CYCLE OF A READ
    for (int k = 0; k < 72; k++) begin
      int index = 128 + (k * 7) % 72;
      fork
        begin
          reg_access(1'b0, TWIDDLE + 12'(index), '0, 1'b0, 0, result);
          if (result.data != twiddle_mem[index])
            fail($sformatf("read under a core reset at cycle %0d gives %08h, expected %08h (request %0d, acknowledgement %0d, reset %0d to %0d)",
                           k, result.data, twiddle_mem[index], result.req_cycle, result.ack_cycle,
                           core_reset_from, core_reset_to));
        end
        begin
          wait (reg_req);
          wait_cycles(k);
          core_reset_pulse(0.45 * clk_period + 0.011 * k);
        end
      join
    end

    // CORE RESET IN EACH CYCLE OF A START
    for (int k = 0; k < 72; k += 3) begin
      access_t start_access;
      fork
        begin
          reg_access(1'b1, CTRL, 32'h1, 1'b0, 0, start_access);
        end
        begin
          wait (reg_req);
          wait_cycles(k);
          core_reset_pulse(0.3 * clk_period);
        end
      join
      reg_access(1'b0, STATUS, '0, 1'b0, 0, result);
      if (start_access.ack_cycle < core_reset_from && result.data[RUNNING])
        fail($sformatf("start acknowledged before a core reset at cycle %0d, still running after it", k));
      if (start_access.ack_cycle > core_reset_to + irq_settle_cycles() && !result.data[RUNNING])
        fail($sformatf("start held across a core reset at cycle %0d was not performed again", k));
      if (result.data[11:0] != 0)
        fail($sformatf("STATUS %08h after a start under a core reset", result.data));
      reg_write_word(CTRL, 32'h0);
    end

    // PORT RESET IN EACH CYCLE OF A WRITE AND A READ
    for (int k = 0; k < 14; k++) begin
      logic [31:0] value = 32'hbeef_0000 | k;
      int index = 200 + k;
      logic [31:0] first;
      fork
        begin
          reg_access(1'b1, TWIDDLE + 12'(index), value, 1'b0, 0, result);
        end
        begin
          wait (reg_req);
          repeat (k) @(posedge reg_clk);
          #(reg_period * (0.1 + 0.07 * k));
          port_reset_begin();
          repeat (4) @(posedge reg_clk);
          #(reg_period * (0.1 + 0.07 * k));
          port_reset_end();
        end
      join
      @(posedge reg_clk);
      host_edge_time = $realtime;
      reg_access(1'b0, TWIDDLE + 12'(index), '0, 1'b0, 0, result);
      first = result.data;
      if (first != value && first != twiddle_mem[index])
        fail($sformatf("write under a port reset at cycle %0d left %08h, neither old %08h nor new %08h",
                       k, first, twiddle_mem[index], value));
      twiddle_mem[index] = first;
      expect_read(TWIDDLE + 12'(index), first, "second read after a port reset");
      pick = 128 + (k * 5) % 72;
      fork
        begin
          reg_access(1'b0, TWIDDLE + 12'(index), '0, 1'b0, 0, result);
        end
        begin
          wait (reg_req);
          repeat (k) @(posedge reg_clk);
          #(reg_period * 0.4);
          port_reset_begin();
          repeat (4) @(posedge reg_clk);
          #(reg_period * 0.4);
          port_reset_end();
        end
      join
      @(posedge reg_clk);
      host_edge_time = $realtime;
      expect_read(TWIDDLE + 12'(pick), twiddle_mem[pick], "first read after a port reset");
    end

    // BOTH TOGETHER IN EACH CYCLE OF A WRITE
    for (int k = 0; k < 72; k += 2) begin
      logic [31:0] value = 32'hf00d_0000 | k;
      int index = 240 + k % 16;
      logic [31:0] first;
      fork
        begin
          reg_access(1'b1, TWIDDLE + 12'(index), value, 1'b0, 0, result);
        end
        begin
          wait (reg_req);
          wait_cycles(k);
          both_reset_pulse(0.21 * clk_period);
        end
      join
      @(posedge reg_clk);
      host_edge_time = $realtime;
      reg_access(1'b0, TWIDDLE + 12'(index), '0, 1'b0, 0, result);
      first = result.data;
      if (first != value && first != twiddle_mem[index])
        fail($sformatf("write under both resets at cycle %0d left %08h", k, first));
      twiddle_mem[index] = first;
      expect_idle_registers($sformatf("both resets at cycle %0d of a write", k));
    end

    // MEMORIES KEPT
    for (int i = 32; i < 128; i++)
      expect_read(TWIDDLE + 12'(i), twiddle_mem[i], "twiddle table after the resets");
    restart_case(expected_count);
    stop_block();
    stream_end();
  endtask

  // CADENCE ERRORS
  task automatic expect_cadence_stop(string what);
    logic [31:0] word;
    longint deadline = now + 4 * FRAME;
    while (cadence_at == NEVER && now < deadline)
      @(posedge clk);
    if (cadence_at == NEVER) begin
      fail({what, ": the stimulus never left its pattern"});
      return;
    end
    block_running = 1'b0;
    wait_cycles(16);
    running_known = 1'b1;
    running_expected = 1'b0;
    read_status(word, what);
    if (!word[CADENCE_ERR])
      fail({what, ": STATUS.cadence_err not set"});
    expect_read(CTRL, 32'h0, {what, ": CTRL.run after a cadence error"});
    expect_silence(LATENCY + 2 * FRAME);
    clear_status();
    cadence_expected = 1'b0;
  endtask

  // Picks the first stream cycle at or after from whose frame position holds valid and whose
  // next cycle sends a sample, so an error there must silence that sample.
  function automatic longint cadence_cycle(bit [255:0] pattern, bit valid, longint from);
    for (longint cycle = from; cycle < from + FRAME; cycle++)
      if (pattern[cycle % FRAME] == valid && pattern[(cycle + 4 * FRAME + 1 - LATENCY) % FRAME])
        return cycle;
    return NEVER;
  endfunction

  task automatic cadence_restart(bit [255:0] pattern);
    stream_end();
    wait_cycles(8);
    start_block();
    stream_begin(pattern, 0);
  endtask

  task automatic test_cadence();
    bit [255:0] strobe = strobe_pattern(8, 0, 3, 5);
    bit [255:0] sixteen = strobe_pattern(16, 0, 2, 4, 6, 9, 13);
    access_t result;
    longint deadline;
    power_on_reset();
    load_case(case_name);
    load_memories();

    // ONE-CYCLE STROBE SLIP
    cadence_restart(strobe);
    while (out_count < 200)
      @(posedge clk);
    cadence_expected = 1'b1;
    slip_cycle = stream_cycle + 37;
    expect_cadence_stop("strobe slip");

    // RESTART FROM ENTRY 0, THEN AN EXTRA AND A MISSING VALID IN ONE FRAME
    cadence_restart(sixteen);
    while (out_count < 2 * KEPT + 10)
      @(posedge clk);
    expect_read(SEQUENCE, 32'h0, "SEQUENCE after a restart");
    begin
      longint frame_start = stream_cycle + FRAME - (stream_cycle % FRAME);
      cadence_expected = 1'b1;
      extra_cycle = cadence_cycle(sixteen, 1'b0, frame_start);
      drop_cycle = cadence_cycle(sixteen, 1'b1, extra_cycle + 1);
    end
    expect_cadence_stop("extra and missing valid");
    if (out_count < 2 * KEPT)
      fail("too few samples before the second cadence error");

    // MISSING VALID ONE CYCLE BEFORE AN OUTPUT
    cadence_restart(sixteen);
    while (out_count < KEPT)
      @(posedge clk);
    cadence_expected = 1'b1;
    drop_cycle = cadence_cycle(sixteen, 1'b1, stream_cycle + 8);
    expect_cadence_stop("missing valid before an output");

    // RESTART WITH A FULL RUN
    cadence_restart(sixteen);
    deadline = now + longint'(FRAME) * (case_blocks + 8) + LATENCY;
    while (out_count < expected_count && now < deadline)
      @(posedge clk);
    if (out_count < expected_count)
      fail("restart after cadence errors did not deliver the case");
    stop_block();
    stream_end();
    read_and_clear_status("after the full run");

    // EXTRA VALID IN FRAME 1
    cadence_restart(burst_pattern(0, KEPT));
    cadence_expected = 1'b1;
    extra_cycle = FRAME + 120;
    expect_cadence_stop("extra valid in frame 1");

    // START WHILE THE SOURCE IS ALREADY STREAMING
    stream_end();
    wait_cycles(8);
    stream_begin(burst_pattern(0, KEPT), 40);
    wait_cycles(300);
    epoch_begin(1'b1, 1'b0);
    block_running = 1'b1;
    running_known = 1'b0;
    reg_access(1'b1, CTRL, 32'h1, 1'b0, 0, result);
    arm_window_from = result.req_cycle;
    arm_window_to = result.ack_cycle;
    running_known = 1'b1;
    running_expected = 1'b1;
    deadline = now + LATENCY + 4 * FRAME;
    while (out_count < 3 * KEPT && now < deadline)
      @(posedge clk);
    if (out_count < 3 * KEPT)
      fail("no output after a start into a running stream");
    stop_block();
    stream_end();
    read_and_clear_status("after the start into a running stream");
  endtask

  // FRAME 0 COUNT AND A LATER BROKEN FRAME
  // A frame 0 without exactly 96 valid cycles stops the block in the first cycle of frame 1,
  // before any sample leaves, even when every later frame repeats it. Each test ends with
  // a restart whose first block is checked.
  task automatic frame_restart(bit [255:0] pattern, string what);
    cadence_restart(pattern);
    while (out_count < KEPT && epoch_live)
      @(posedge clk);
    if (out_count < KEPT)
      fail({what, ": no full block after the restart"});
    stop_block();
    stream_end();
    read_and_clear_status({what, ": after the restart"});
  endtask

  task automatic test_frame(string kind);
    bit [255:0] strobe = strobe_pattern(8, 0, 3, 5);
    bit [255:0] sixteen = strobe_pattern(16, 0, 2, 4, 6, 9, 13);
    bit [255:0] pattern;
    longint moved;
    power_on_reset();
    load_case(case_name);
    load_memories();

    case (kind)
      "short", "long": begin
        string what;
        pattern = strobe;
        if (kind == "short")
          pattern[8 * 16 + 3] = 1'b0;
        else
          pattern[8 * 16 + 2] = 1'b1;
        what = $sformatf("%0d valid cycles in every frame", pattern_count(pattern));
        cadence_restart(pattern);
        cadence_expected = 1'b1;
        expect_cadence_stop(what);
        if (cadence_at != t0 + FRAME)
          fail($sformatf("%s: the error was expected in the first cycle of frame 1", what));
        if (out_count != 0)
          fail($sformatf("%s: %0d samples came out", what, out_count));
        frame_restart(strobe, what);
      end

      // One valid cycle of frame 5 moves a cycle later, so the frame still holds 96.
      "break": begin
        cadence_restart(sixteen);
        moved = cadence_cycle(sixteen, 1'b1, 5 * FRAME);
        if (sixteen[(moved + 1) % FRAME])
          fail("the moved valid cycle has no free cycle after it");
        cadence_expected = 1'b1;
        drop_cycle = moved;
        extra_cycle = moved + 1;
        while (stream_cycle < moved - FRAME)
          @(posedge clk);
        expect_cadence_stop("a valid cycle moved in frame 5");
        if (out_count < KEPT)
          fail("no full block before the moved valid cycle");
        frame_restart(sixteen, "a valid cycle moved in frame 5");
      end

      // Twelve valid cycles in every 32, with the last cycle of each frame valid.
      default: begin
        pattern = listed_pattern(32, '{0, 1, 2, 7, 8, 13, 19, 20, 25, 29, 30, 31});
        if (pattern_count(pattern) != KEPT || !pattern[FRAME - 1])
          fail("the exact pattern must hold 96 valid cycles and end its frame with one");
        run_case(pattern, 0);
        frame_restart(pattern, "96 valid cycles ending the frame");
      end
    endcase
  endtask

  // INTERRUPT ON A CADENCE ERROR
  // reg_irq is STATUS.cadence_err or STATUS.dwell, registered on clk and passed on by two reg_clk
  // stages, so it follows a STATUS bit within one clk cycle and three reg_clk cycles, and never
  // before the second reg_clk edge after the registered level. The test clears one bit at a time,
  // which the IRQ model does not follow, so it checks reg_irq itself.
  task automatic expect_irq(bit level, realtime level_time, bit early_check, string what);
    realtime deadline = level_time + 3.0 * reg_period;
    while (reg_irq !== level && $realtime <= deadline)
      @(reg_irq or posedge reg_clk);
    if (reg_irq !== level)
      fail($sformatf("%s: reg_irq not %0b within three reg_clk cycles", what, level));
    else if (early_check && $realtime <= level_time + reg_period)
      fail($sformatf("%s: reg_irq %0b %0.2f ns after the registered level, before the second reg_clk edge",
                     what, level, $realtime - level_time));
  endtask

  task automatic expect_irq_steady(bit level, realtime end_time, string what);
    while (reg_irq === level && $realtime < end_time)
      @(reg_irq or posedge reg_clk);
    if (reg_irq !== level)
      fail($sformatf("%s: reg_irq is %0b, it should stay %0b", what, reg_irq, level));
  endtask

  task automatic expect_status_bits(logic [11:0] expected, string what);
    logic [31:0] word;
    reg_read_word(STATUS, word);
    if (word[11:0] != expected)
      fail($sformatf("%s: STATUS bits 11:0 are %03h, expected %03h", what, word[11:0], expected));
  endtask

  // A write clears its bits before it is acknowledged, so the bound is taken from the acknowledgement.
  function automatic realtime after_ack(int reg_cycles);
    return last_ack_time + clk_period + reg_cycles * reg_period;
  endfunction

  function automatic longint next_release();
    for (int n = 0; n < plan_count; n++) begin
      longint release_at = t0 + longint'(FRAME) * plan_first[n] + PIN_DEPTH + RELEASE_POSITION;
      if (release_at > now)
        return release_at;
    end
    return NEVER;
  endfunction

  task automatic wait_first_release(string what);
    longint release_at;
    while (!t0_seen)
      @(posedge clk);
    release_at = next_release();
    wait_cycle(release_at + 2);
    expect_irq(1'b1, $realtime + clk_period, 1'b0, {what, ": STATUS.dwell set in frame 0"});
  endtask

  // The strobe slips by one cycle, so the stream leaves its pattern.
  task automatic interrupt_error(string what, bit rise_check);
    longint deadline = now + 4 * FRAME;
    longint release_at = next_release();
    if (rise_check && reg_irq)
      fail({what, ": reg_irq high before the cadence error"});
    cadence_expected = 1'b1;
    slip_cycle = stream_cycle + 37;
    while (cadence_at == NEVER && now < deadline)
      @(posedge clk);
    if (cadence_at == NEVER) begin
      fail({what, ": the stimulus never left its pattern"});
      return;
    end
    if (rise_check) begin
      if (cadence_at + 16 > release_at)
        fail({what, ": the error came too close to a release, the test proves nothing"});
      expect_irq(1'b1, cadence_time + 2.0 * clk_period, 1'b1, what);
    end
    block_running = 1'b0;
    wait_cycles(16);
    running_known = 1'b1;
    running_expected = 1'b0;
    cadence_expected = 1'b0;
  endtask

  task automatic test_interrupt();
    bit [255:0] strobe = strobe_pattern(8, 0, 3, 5);
    string kinds [3] = '{"core reset", "port reset", "both resets"};
    access_t result;
    realtime reset_end;
    power_on_reset();
    load_case(case_name);
    load_memories();
    irq_checking = 1'b0;
    if (plan_count < 2 || plan_first[1] < 6)
      fail("the interrupt test needs a first dwell of at least six blocks");

    // RAISED BY A CADENCE ERROR IN MID-TRAFFIC
    cadence_restart(strobe);
    while (out_count < KEPT / 2)
      @(posedge clk);
    clear_status();
    expect_irq(1'b0, after_ack(0), 1'b0, "STATUS cleared while running");
    interrupt_error("a cadence error in mid-traffic", 1'b1);
    expect_status_bits(12'h001, "after a cadence error in mid-traffic");

    // CADENCE_ERR CLEARED WITH DWELL CLEAR
    reg_write_word(STATUS, 32'h001);
    expect_irq(1'b0, after_ack(0), 1'b0, "cadence_err cleared, dwell clear");
    expect_status_bits(12'h000, "after clearing cadence_err");

    // CADENCE_ERR CLEARED WITH DWELL SET
    cadence_restart(strobe);
    wait_first_release("the second start");
    interrupt_error("a cadence error with dwell set", 1'b0);
    reg_write_word(STATUS, 32'h001);
    expect_irq_steady(1'b1, after_ack(4), "cadence_err cleared, dwell set");
    expect_status_bits(12'h010, "after clearing cadence_err with dwell set");
    reg_write_word(STATUS, 32'h010);
    expect_irq(1'b0, after_ack(0), 1'b0, "dwell cleared as well");

    // RESETS IN MID-TRAFFIC WITH CADENCE_ERR ALONE SET
    // Each pass stops on a cadence error, starts again without a clear and clears only
    // STATUS.dwell after its release, so the block runs while cadence_err holds reg_irq.
    foreach (kinds[k]) begin
      string what = {kinds[k], " in mid-traffic"};
      cadence_restart(strobe);
      while (!t0_seen)
        @(posedge clk);
      wait_cycle(t0 + FRAME + 16);
      interrupt_error({what, ": first start"}, 1'b0);
      cadence_restart(strobe);
      wait_first_release(what);
      reg_write_word(STATUS, 32'h010);
      expect_irq_steady(1'b1, after_ack(4), {what, ": dwell cleared, cadence_err set"});
      while (out_count < KEPT / 2 && epoch_live)
        @(posedge clk);
      if (now > t0 + longint'(FRAME) * (plan_first[1] - 1))
        fail({what, ": the reset came too close to the next dwell, the test proves nothing"});

      case (k)
        0: begin
          fork
            core_reset_pulse(0.37 * clk_period);
            begin
              @(negedge rst_n);
              #(clk_period / 10.0);
              if (reg_irq !== 1'b0)
                fail({what, ": reg_irq not low at once"});
            end
          join
        end
        1: begin
          fork
            port_reset_pulse(0.29 * reg_period);
            begin
              @(negedge reg_rst_n);
              #(reg_period / 10.0);
              if (reg_irq !== 1'b0)
                fail({what, ": reg_irq not low at once"});
            end
          join
        end
        default: begin
          fork
            both_reset_pulse(0.43 * clk_period);
            begin
              @(negedge rst_n);
              #(clk_period / 10.0);
              if (reg_irq !== 1'b0)
                fail({what, ": reg_irq not low at once"});
            end
          join
        end
      endcase
      reset_end = $realtime;

      // ACCESS IN THE FIRST CYCLE AFTER THE RESET
      @(posedge reg_clk);
      host_edge_time = $realtime;
      if (k == 1) begin
        fork
          reg_access(1'b0, STATUS, '0, 1'b0, 0, result);
          expect_irq(1'b1, reset_end, 1'b1, {what, ": reg_irq back with cadence_err"});
        join
        if (result.aborted || result.data[11:0] != 12'h001 || !result.data[RUNNING])
          fail($sformatf("%s: first access after the reset reads STATUS %08h, expected cadence_err and running",
                         what, result.data));
        stop_block();
        clear_status();
      end else begin
        reg_access(1'b0, STATUS, '0, 1'b0, 0, result);
        if (result.aborted || result.data != 32'h0)
          fail($sformatf("%s: first access after the reset reads STATUS %08h, expected zero", what, result.data));
        expect_irq_steady(1'b0, reset_end + clk_period + 4.0 * reg_period, {what, ": reg_irq after the reset"});
      end
      stream_end();
    end

    // CORE RESET RELEASED AT EACH PHASE OF REG_CLK
    // Each release follows a clk edge closely and comes a sixteenth of a reg_clk cycle later
    // against reg_clk than the one before. With reg_clk under 1.5 clk cycles, the synchronizer
    // can sample the interrupt level before the level's first clk edge after the reset, so a
    // level that is not low in reset would reach reg_irq.
    for (int phase = 0; phase < 16; phase++) begin
      realtime gap_from = phase * reg_period / 16.0;
      realtime gap;
      int tries = 0;
      core_reset_begin();
      wait_cycles(4);
      do begin
        @(posedge clk);
        gap = reg_edge_time + reg_period - ($realtime + 0.05 * clk_period);
        if (gap <= 0.0)
          gap += reg_period;
        tries++;
      end while ((gap < gap_from || gap >= gap_from + reg_period / 16.0) && tries < 4000);
      if (tries >= 4000)
        fail($sformatf("no clk edge found for a core reset release %0.2f ns before a reg_clk edge", gap_from));
      #(0.05 * clk_period);
      core_reset_end();
      reset_end = $realtime;
      expect_irq_steady(1'b0, reset_end + clk_period + 4.0 * reg_period,
                        $sformatf("core reset released %0.2f ns before a reg_clk edge", gap));
    end
  endtask

  // ACCESS HELD THROUGH A CORE RESET
  // The port's copy of the core reset clears reg_ack as soon as rst_n falls, and releases at the
  // second reg_clk edge after rst_n rises. An access whose reg_req the host still holds is then
  // performed and acknowledged again, and one whose reg_req has already fallen is not.
  localparam int PORT_RESET_EDGES = 2;
  localparam int HOLD_EDGES = 20;
  localparam int HELD_REPEATS = 6;
  localparam realtime ACK_PROBE = 0.01;

  task automatic host_request(bit write, logic [11:0] addr, logic [31:0] wdata, string what,
                              output bit acknowledged);
    int edges = 0;
    int limit = bound_edges(extra_clk_cycles(write, addr));
    port_acquire(1'b0);
    @(posedge reg_clk);
    host_edge_time = $realtime;
    host_write_current = write;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : $urandom;
    do begin
      @(posedge reg_clk);
      host_edge_time = $realtime;
      edges++;
    end while (!reg_ack && edges <= limit);
    acknowledged = reg_ack;
    if (!acknowledged)
      fail($sformatf("%s: no reg_ack within %0d reg_clk cycles", what, limit));
  endtask

  task automatic host_release(string what);
    int edges = 0;
    reg_req <= 1'b0;
    host_fields_free();
    while (reg_ack && edges <= 400) begin
      @(posedge reg_clk);
      host_edge_time = $realtime;
      edges++;
    end
    if (reg_ack)
      fail({what, ": reg_ack stays high after reg_req fell"});
    port_lock = 1'b0;
  endtask

  // reg_ack must be low a moment after rst_n falls and stay low until the port's copy releases.
  task automatic expect_ack_low_in_reset(string what);
    int released = 0;
    #(ACK_PROBE);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack %b %0.2f ns after rst_n fell", what, reg_ack, ACK_PROBE));
      return;
    end
    while (released < PORT_RESET_EDGES) begin
      @(posedge reg_clk or posedge reg_ack);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack high %0.2f ns after rst_n fell, before the port's copy of the reset released",
                       what, $realtime - core_reset_time));
        return;
      end
      if (rst_n)
        released++;
    end
  endtask

  // rst_n falls 1 to 3 reg_clk cycles after the first acknowledgement, at a random point of the clk
  // cycle, and lasts four clk cycles. The host holds its fields for HOLD_EDGES reg_clk cycles.
  task automatic held_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] expected,
                             string what);
    int delay = $urandom_range(1, 3);
    realtime offset = real'($urandom_range(1, int'(clk_period * 1000.0) - 1)) / 1000.0;
    int acks = 0;
    bit fallen = 1'b0;
    bit ack_before = 1'b1;
    bit acknowledged;
    host_request(write, addr, wdata, what, acknowledged);
    if (!acknowledged) begin
      host_release(what);
      return;
    end
    if (!write && reg_rdata != expected)
      fail($sformatf("%s: first acknowledgement reads %08h, expected %08h", what, reg_rdata, expected));
    fork
      begin
        for (int i = 0; i < HOLD_EDGES; i++) begin
          @(posedge reg_clk);
          host_edge_time = $realtime;
          if (reg_ack && !ack_before && fallen) begin
            acks++;
            if (!write && reg_rdata != expected)
              fail($sformatf("%s: acknowledgement after the core reset reads %08h, expected %08h",
                             what, reg_rdata, expected));
          end
          ack_before = reg_ack;
        end
      end
      begin
        repeat (delay) @(posedge reg_clk);
        @(posedge clk);
        #(offset);
        core_reset_begin();
        fallen = 1'b1;
        fork
          begin
            #(4.0 * clk_period);
            core_reset_end();
          end
          expect_ack_low_in_reset(what);
        join
      end
    join
    if (acks != 1)
      fail($sformatf("%s: %0d acknowledgements after a core reset %0d reg_clk cycles and %0.3f ns into the hold, expected one",
                     what, acks, delay, offset));
    host_release(what);
  endtask

  // The host drops reg_req between reg_clk edges, not at the edge where it sees reg_ack. In this
  // simulation the port samples a drop made at that edge in the same edge, which would clear reg_ack
  // before the reset. rst_n falls later in the same reg_clk cycle.
  task automatic dropped_access(bit write, logic [11:0] addr, logic [31:0] wdata, string what);
    realtime delay = real'($urandom_range(300, int'(reg_period * 1000.0) - 100)) / 1000.0;
    realtime drop = real'($urandom_range(100, int'(delay * 1000.0) - 100)) / 1000.0;
    bit acknowledged;
    host_request(write, addr, wdata, what, acknowledged);
    #(drop);
    reg_req <= 1'b0;
    host_fields_free();
    #(delay - drop);
    core_reset_begin();
    fork
      begin
        #(4.0 * clk_period);
        core_reset_end();
      end
      expect_ack_low_in_reset(what);
    join
    repeat (HOLD_EDGES) begin
      @(posedge reg_clk);
      host_edge_time = $realtime;
      if (reg_ack) begin
        fail($sformatf("%s: reg_ack high at a reg_clk edge after a core reset %0.3f ns past the acknowledgement, with reg_req low",
                       what, delay));
        break;
      end
    end
    port_lock = 1'b0;
  endtask

  task automatic test_held_access();
    logic [31:0] word;
    power_on_reset();
    load_case(case_name);
    load_memories();

    for (int i = 0; i < HELD_REPEATS; i++) begin
      int index = $urandom_range(0, 255);
      string what;

      // START HELD THROUGH THE RESET
      what = $sformatf("CTRL.run written and held through a core reset (%0d)", i);
      held_access(1'b1, CTRL, 32'h1, '0, what);
      expect_read(CTRL, 32'h1, what);
      reg_read_word(STATUS, word);
      if (!word[RUNNING])
        fail($sformatf("%s: STATUS %08h, the block is not armed", what, word));
      reg_write_word(CTRL, 32'h0);
      running_known = 1'b1;
      running_expected = 1'b0;

      // TWIDDLE READ HELD THROUGH THE RESET
      what = $sformatf("twiddle word %0d read and held through a core reset (%0d)", index, i);
      held_access(1'b0, TWIDDLE + 12'(index), '0, twiddle_mem[index], what);

      // STATUS READ DROPPED BEFORE THE RESET
      what = $sformatf("STATUS read dropped before a core reset (%0d)", i);
      dropped_access(1'b0, STATUS, '0, what);

      // START DROPPED BEFORE THE RESET
      what = $sformatf("CTRL.run written and dropped before a core reset (%0d)", i);
      dropped_access(1'b1, CTRL, 32'h1, what);
      expect_read(CTRL, 32'h0, what);
      reg_read_word(STATUS, word);
      if (word != 32'h0)
        fail($sformatf("%s: STATUS %08h, expected its reset value", what, word));
    end
  endtask

  // CORE RESETS UNDER TRAFFIC
  // Core resets fall at random points of the clk cycle while all four beams stream, with the
  // twiddle broadcast and the coefficient reads busy. Then every beam clips under a high-gain bank,
  // core resets fall while a clipping block is in the FFT, and each is followed by a start with
  // zeros, which must give zero outputs and no saturation bit.
  localparam int TRAFFIC_RESETS = 8;
  localparam logic [31:0] HIGH_GAIN = 32'h7fff_7fff;
  localparam int CLIP_RESETS = 8;

  task automatic clip_then_reset(int offset, real reset_ns);
    start_block(1'b0);
    stream_begin(strobe_pattern(8, 0, 3, 5), 0);
    while (!t0_seen)
      @(posedge clk);
    wait_cycle(t0 + 2 * FRAME + offset);
    core_reset_pulse(reset_ns);
    stream_end();
  endtask

  task automatic zero_start(string what);
    logic [31:0] word;
    int nonzero = 0;
    constant_data = 1'b1;
    constant_word = '0;
    start_block(1'b0);
    stream_begin(strobe_pattern(8, 0, 3, 5), 0);
    repeat (LATENCY + 2 * FRAME) begin
      @(posedge clk);
      if (out_valid && out_data != '0)
        nonzero++;
    end
    if (nonzero > 0)
      fail($sformatf("%s: %0d nonzero output samples from zero input", what, nonzero));
    if (out_count < KEPT)
      fail($sformatf("%s: only %0d samples came out", what, out_count));
    reg_read_word(STATUS, word);
    if (word[SATURATION +: 4] != 0)
      fail($sformatf("%s: saturation bits %04b", what, word[SATURATION +: 4]));
    stop_block();
    stream_end();
    constant_data = 1'b0;
    reg_write_word(STATUS, 32'h0000_0fff);
  endtask

  task automatic test_sram_steps();
    logic [31:0] word;
    power_on_reset();
    load_case(case_name);
    load_memories();
    for (int i = 0; i < TRAFFIC_RESETS; i++) begin
      realtime offset = i == 0 ? 0.2 : real'($urandom_range(1, int'(clk_period * 1000.0) - 1)) / 1000.0;
      restart_case(KEPT + $urandom_range(0, 2 * KEPT));
      trace_note($sformatf("core reset %0.3f ns after a clk edge", offset));
      core_reset_pulse(offset);
    end
    restart_case(expected_count);
    stop_block();
    stream_end();

    // CORE RESETS WITH EVERY BEAM CLIPPING
    irq_checking = 1'b0;
    for (int bin = 0; bin < 128; bin++)
      for (int beam = 0; beam < 4; beam++) begin
        coef_mem[256 * beam + bin] = HIGH_GAIN;
        reg_write_word(COEF + 12'(256 * beam + bin), HIGH_GAIN);
      end
    reg_write_word(STATUS, 32'h0000_0fff);
    start_block(1'b0);
    stream_begin(strobe_pattern(8, 0, 3, 5), 0);
    while (!t0_seen)
      @(posedge clk);
    wait_cycle(t0 + 6 * FRAME);
    reg_read_word(STATUS, word);
    if (word[SATURATION +: 4] != 4'b1111)
      fail($sformatf("saturation bits %04b under the high-gain bank, every beam should clip", word[SATURATION +: 4]));
    stop_block();
    stream_end();
    wait_cycles(32);
    reg_write_word(STATUS, 32'h0000_0fff);
    zero_start("start with zeros after a stop");
    for (int i = 0; i < CLIP_RESETS; i++) begin
      int offset = (FRAME * i) / CLIP_RESETS + $urandom_range(0, FRAME / CLIP_RESETS - 1);
      real reset_ns = real'($urandom_range(1, int'(clk_period * 1000.0) - 1)) / 1000.0;
      clip_then_reset(offset, reset_ns);
      zero_start($sformatf("start with zeros after a core reset %0d cycles into frame 2", offset));
    end
  endtask

  // SATURATION WITH A CLEAR BETWEEN TWO EVENTS
  task automatic test_saturation();
    int set_runs = 0;
    bit previous = 1'b0;
    bit others = 1'b0;
    power_on_reset();
    load_case(case_name);
    load_memories();
    poll_frames = 2;
    run_case(strobe_pattern(16, 0, 2, 4, 6, 9, 13), 0);
    poll_frames = 0;
    foreach (saturation_seen[i]) begin
      if (saturation_seen[i][2] && !previous)
        set_runs++;
      previous = saturation_seen[i][2];
      if (saturation_seen[i][0] || saturation_seen[i][1] || saturation_seen[i][3])
        others = 1'b1;
    end
    note($sformatf("beam 2 saturation seen in %0d separate runs of status polls", set_runs));
    if (set_runs < 2)
      fail("two saturation events on beam 2 with a clear between were not both reported");
    if (others)
      fail("saturation reported on a beam that never clipped");
  endtask

  // DWELL CHANGE ACROSS A TWO-WORD SCHEDULE WRITE
  localparam logic [63:0] ENTRY_ZERO = {15'h0, 1'b0, 16'd1, 8'd32, 8'd32, 8'd32, 8'd32};
  localparam logic [63:0] ENTRY_A = {15'h0, 1'b0, 16'd1, 8'd0, 8'd0, 8'd0, 8'd0};
  localparam logic [63:0] ENTRY_B = {15'h0, 1'b0, 16'd2, 8'd64, 8'd64, 8'd64, 8'd64};
  localparam logic [63:0] ENTRY_TWO = {15'h0, 1'b1, 16'd1, 8'd96, 8'd96, 8'd96, 8'd96};

  int sweep_iterations = 44;
  int sweep_block [$];
  int sweep_outcome [$];         // 0 new, 1 old, 2 either
  int sweep_value [$];           // class of the value written

  // Frame (from t0) that runs entry 2, found by reading SEQUENCE.
  task automatic find_entry_two(output longint frame);
    access_t result;
    frame = -1;
    while (frame < 0 && epoch_live) begin
      reg_access(1'b0, SEQUENCE, '0, 1'b0, 0, result);
      if (result.data[7:0] == 2) begin
        longint first = (result.req_cycle - t0 - PIN_DEPTH) / FRAME;
        longint last = (result.ack_cycle - t0 - PIN_DEPTH) / FRAME;
        longint position = (result.req_cycle - t0 - PIN_DEPTH) % FRAME;
        if (first == last && position >= 24 && position < DECISION_POSITION)
          frame = first;
      end
    end
  endtask

  task automatic test_schedule_sweep();
    longint fetch_low = 0;
    longint fetch_high = FRAME;
    longint frame;
    access_t low_access;
    access_t high_access;
    access_t result;
    int class_of [4];
    int news = 0;
    int olds = 0;
    int races = 0;
    logic [63:0] current;
    power_on_reset();
    load_case(case_name);
    load_twiddle();
    load_coefficients(1'b0);
    for (int beam = 0; beam < 4; beam++)
      for (int bin = 0; bin < 128; bin++)
        if (coef_mem[256 * beam + bin] != 32'h4000_0000)
          fail("the sweep needs a case with unit coefficients in bank 0");
    sched_mem[0] = ENTRY_ZERO;
    sched_mem[1] = ENTRY_A;
    sched_mem[2] = ENTRY_TWO;
    load_schedule(3);
    current = ENTRY_A;
    constant_data = 1'b1;
    constant_word = {4{12'sd700, 12'sd400}};
    classify = 1'b1;
    class_count = 0;
    irq_checking = 1'b0;
    status_events.delete();
    for (int beam = 0; beam < 16; beam++)
      add_event(beam < 12 ? beam : 0, 0, NEVER);
    start_block(1'b0);
    stream_begin(strobe_pattern(8, 0, 3, 5), 0);
    while (!t0_seen)
      @(posedge clk);

    // FETCH POSITION OF ENTRY 1 IN ENTRY 0'S FRAME
    for (int pass = 0; pass < 3; pass++) begin
      longint start;
      longint last_old = -1;
      longint first_new = -1;
      find_entry_two(frame);
      start = t0 + longint'(FRAME) * (frame + 1) + PIN_DEPTH;
      wait_cycle(start - 40 + 7 * pass);
      while (now < start + FRAME && first_new < 0) begin
        reg_access(1'b0, SEQUENCE, '0, 1'b0, 0, result);
        if (result.data[15:8] == 0)
          last_old = result.req_cycle - start;
        else if (result.data[15:8] == 1 && result.req_cycle >= start)
          first_new = result.ack_cycle - start;
      end
      if (first_new >= 0 && last_old > fetch_low)
        fetch_low = last_old;
      if (first_new >= 0 && first_new < fetch_high)
        fetch_high = first_new;
    end
    note($sformatf("entry 1 is fetched between frame positions %0d and %0d of entry 0's frame",
                   fetch_low, fetch_high));
    if (fetch_high - fetch_low > 64 || fetch_low >= fetch_high)
      fail("the fetch of entry 1 could not be placed within entry 0's frame");

    // SWEEP
    for (int k = 0; k < sweep_iterations; k++) begin
      logic [63:0] value = k % 2 ? ENTRY_A : ENTRY_B;
      longint start;
      longint offset;
      find_entry_two(frame);
      start = t0 + longint'(FRAME) * (frame + 1) + PIN_DEPTH;
      offset = (fetch_low + fetch_high) / 2 - 32 + k;
      wait_cycle(start + offset);
      reg_access(1'b1, SCHEDULE + 12'd2, value[31:0], 1'b0, 0, low_access);
      reg_access(1'b1, SCHEDULE + 12'd3, value[63:32], 1'b0, 0, high_access);
      sweep_block.push_back(int'(frame + 2));
      sweep_value.push_back(value == ENTRY_A ? 0 : 64);
      if (high_access.ack_cycle < start + fetch_low) begin
        sweep_outcome.push_back(0);
        news++;
      end else if (low_access.req_cycle > start + fetch_high) begin
        sweep_outcome.push_back(1);
        olds++;
      end else begin
        sweep_outcome.push_back(2);
        races++;
      end
      current = value;
    end
    note($sformatf("sweep: %0d writes before the fetch, %0d after, %0d across it", news, olds, races));
    if (news == 0 || races == 0)
      fail("the sweep did not carry the write across the fetch");

    // WAIT FOR THE LAST OUTPUTS, THEN READ THE BLOCKS
    wait_cycles(LATENCY + 3 * FRAME);
    stop_block();
    stream_end();
    classify_finish();
    expect_read(SCHEDULE + 12'd2, current[31:0], "entry 1 after the sweep");
    expect_read(SCHEDULE + 12'd3, current[63:32], "entry 1 after the sweep");
    check_sweep_blocks();
    constant_data = 1'b0;
    classify = 1'b0;
  endtask

  // Every dwell must be entry 0, entry 1 wholly old or wholly new, then entry 2.
  task automatic check_sweep_blocks();
    int block = 0;
    int state = 0;
    int dwell_of_block [MAX_BLOCKS];
    while (block < class_count - 2) begin
      int kind = block_class[block];
      if (kind == CLASS_MIXED || kind == CLASS_WEAK) begin
        fail($sformatf("output block %0d mixes settings (class %0d)", block, kind));
        block++;
        continue;
      end
      if (state == 0) begin
        if (kind != 32)
          fail($sformatf("block %0d should run entry 0 (Doppler 32), it shows %0d", block, kind));
        dwell_of_block[block] = 32;
        block++;
        state = 1;
      end else if (state == 1) begin
        if (kind == 0) begin
          dwell_of_block[block] = 0;
          block++;
        end else if (kind == 64) begin
          dwell_of_block[block] = 64;
          if (block + 1 < class_count && block_class[block + 1] != 64)
            fail($sformatf("block %0d: Doppler 64 with the old length of 1 block (half-new entry)", block));
          else
            dwell_of_block[block + 1] = 64;
          block += 2;
        end else begin
          fail($sformatf("block %0d should run entry 1, it shows Doppler %0d", block, kind));
          block++;
        end
        state = 2;
      end else begin
        if (kind != 96)
          fail($sformatf("block %0d should run entry 2 (Doppler 96), it shows %0d; entry 1 was not whole",
                         block, kind));
        dwell_of_block[block] = 96;
        block++;
        state = 0;
      end
    end
    foreach (sweep_block[i]) begin
      int b = sweep_block[i];
      if (b >= class_count - 2)
        continue;
      if (sweep_outcome[i] == 0 && dwell_of_block[b] != sweep_value[i])
        fail($sformatf("sweep %0d: written before the fetch but block %0d shows %0d", i, b, dwell_of_block[b]));
      if (sweep_outcome[i] == 1 && dwell_of_block[b] == sweep_value[i])
        fail($sformatf("sweep %0d: written after the fetch but block %0d already shows it", i, b));
    end
    note($sformatf("%0d output blocks classified", class_count));
  endtask

  // HAND-OVER BETWEEN THE REGISTER PORT AND THE CORE
  localparam logic [63:0] ENTRY_FIRST = {15'h0, 1'b0, 16'd1, 8'd32, 8'd32, 8'd32, 8'd32};
  localparam logic [63:0] ENTRY_LONG = {15'h0, 1'b0, 16'd64, 8'd0, 8'd0, 8'd0, 8'd0};
  localparam logic [63:0] ENTRY_LAST = {15'h0, 1'b1, 16'd1, 8'd96, 8'd96, 8'd96, 8'd96};

  int start_delays = 12;
  int start_repeats = 6;
  int reset_steps = 60;
  int reset_clip_steps = 24;

  task automatic test_handover();
    access_t result;
    longint deadline;
    power_on_reset();
    load_case(case_name);
    load_memories();
    irq_checking = 1'b0;
    if (((sat_file[5] | sat_file[6] | sat_file[7]) & 5'h03) != 5'h03)
      fail("the hand-over test needs a case in which beams 0 and 1 clip in blocks 5 to 7");

    // CORE RESET IN A CLIPPING STREAM
    // Beams 0 and 1 clip in blocks 5 to 7. The start right after the reset carries zeros, so a
    // saturation bit after it can only come from slots that the reset should have cleared.
    for (int k = 0; k < reset_clip_steps; k++) begin
      logic [31:0] word;
      start_block(1'b0);
      stream_begin(strobe_pattern(8, 0, 3, 5), 0);
      while (!t0_seen)
        @(posedge clk);
      wait_cycle(t0 + 5 * FRAME + (FRAME * k) / reset_clip_steps);
      core_reset_pulse(0.3 * clk_period);
      stream_end();
      constant_data = 1'b1;
      constant_word = '0;
      start_block(1'b0);
      stream_begin(strobe_pattern(8, 0, 3, 5), 0);
      wait_cycles(4 * FRAME);
      reg_read_word(STATUS, word);
      if (word[SATURATION +: 4] != 0)
        fail($sformatf("saturation bits %04b after a core reset %0d cycles into frame 5 and a start with zeros",
                       word[SATURATION +: 4], (FRAME * k) / reset_clip_steps));
      stop_block();
      stream_end();
      constant_data = 1'b0;
      reg_write_word(STATUS, 32'h0000_0fff);
    end

    // UNIT COEFFICIENTS AND THREE ENTRIES
    for (int beam = 0; beam < 4; beam++)
      for (int bin = 0; bin < 128; bin++) begin
        coef_mem[256 * beam + bin] = 32'h4000_0000;
        reg_write_word(COEF + 12'(256 * beam + bin), 32'h4000_0000);
      end
    sched_mem[0] = ENTRY_FIRST;
    sched_mem[1] = ENTRY_LONG;
    sched_mem[2] = ENTRY_LAST;
    load_schedule(3);
    constant_data = 1'b1;
    constant_word = {4{12'sd700, 12'sd400}};
    classify = 1'b1;
    class_count = 0;
    status_events.delete();
    for (int b = 0; b < 12; b++)
      add_event(b, 0, NEVER);

    // START RIGHT AFTER A COEFFICIENT WRITE
    // Every run stops in entry 1, once entry 2 (Doppler 96) has been fetched, and the next start
    // sends entry 0 (Doppler 32) while beam 0's link still carries the write. The delays walk the
    // start across the message, and each repeat shifts the write against clk by one more reg_clk cycle.
    for (int k = 0; k < start_delays * start_repeats; k++) begin
      int index = 128 + (5 * k) % 128;
      int block_zero = class_count;
      repeat (k / start_delays) @(posedge reg_clk);
      host_edge_time = $realtime;
      reg_access(1'b1, COEF + 12'(index), coef_mem[index], 1'b0, 0, result);
      repeat (k % start_delays) @(posedge reg_clk);
      host_edge_time = $realtime;
      trace_note($sformatf("coefficient write requested at cycle %0d, start at %0d", result.req_cycle, now));
      start_block(1'b0);
      stream_begin(strobe_pattern(8, 0, 3, 5), 0);
      deadline = now + LATENCY + 4 * FRAME;
      while (out_count < KEPT + 8 && now < deadline)
        @(posedge clk);
      if (class_count <= block_zero)
        fail($sformatf("start %0d reg_clk cycles after a coefficient write gave no first block", k % start_delays));
      else if (block_class[block_zero] != 32)
        fail($sformatf("start %0d reg_clk cycles after a coefficient write to beam 0: block 0 shows %0d, entry 0 has Doppler 32",
                       k % start_delays, block_class[block_zero]));
      stop_block();
      stream_end();
      wait_cycles(8);
    end
    constant_data = 1'b0;
    classify = 1'b0;

    // PORT RESET IN THE FIRST CYCLES OF A WRITE
    // With reg_clk shorter than two clk cycles, the core can take a request after the next reg_clk
    // edge, when the host has already moved its fields. The write must keep the data it was accepted with.
    // The port is left idle first, so that the write is accepted at the first reg_clk edge.
    for (int k = 0; k < reset_steps; k++) begin
      logic [31:0] value = 32'h5eed_0000 | k;
      int index = 160 + k % 32;
      repeat (4) @(posedge reg_clk);
      host_edge_time = $realtime;
      fork
        reg_access(1'b1, TWIDDLE + 12'(index), value, 1'b0, 0, result);
        begin
          wait (reg_req);
          @(posedge reg_clk);
          #(reg_period * (0.013 + 3.0 * k / reset_steps));
          port_reset_begin();
          repeat (4) @(posedge reg_clk);
          #(reg_period * 0.3);
          port_reset_end();
        end
      join
      @(posedge reg_clk);
      host_edge_time = $realtime;
      reg_access(1'b0, TWIDDLE + 12'(index), '0, 1'b0, 0, result);
      if (result.data != value && result.data != twiddle_mem[index])
        fail($sformatf("write under a port reset %0.2f reg_clk cycles into it left %08h, neither old %08h nor new %08h",
                       3.0 * k / reset_steps, result.data, twiddle_mem[index], value));
      twiddle_mem[index] = result.data;
    end
    for (int i = 128; i < 256; i++)
      expect_read(TWIDDLE + 12'(i), twiddle_mem[i], "twiddle table after the port resets");
  endtask

  // CORE RESET DURING A COEFFICIENT MESSAGE
  // With the link free, a coefficient write lands in its beam's memory 29 clk edges after the first
  // clk edge that follows the reg_clk edge accepting the request. The partition's RAM controls are
  // cleared at the fifth clk edge after rst_n falls, and a write at that edge or an earlier one still
  // lands. A core reset after the host has dropped reg_req must drop a word that lands later. The
  // word is not written again, so the first block after the reset shows whether it landed.
  localparam int COEF_LANDING = 29;
  localparam int BEAM_RAM_RESET_EDGE = 5;

  function automatic bit coef_write_lands(int offset, bit held);
    return held || offset + BEAM_RAM_RESET_EDGE >= COEF_LANDING;
  endfunction

  // Each lane carries only its beam's bin 0 product of a constant input.
  task automatic lane_zero_block(output bit [3:0] seen);
    longint deadline;
    constant_data = 1'b1;
    constant_word = {4{12'sd700, 12'sd400}};
    start_block(1'b0);
    stream_begin(strobe_pattern(8, 0, 3, 5), 0);
    seen = '0;
    deadline = now + LATENCY + 4 * FRAME;
    while (out_count < KEPT && now < deadline) begin
      @(posedge clk);
      if (out_valid)
        for (int beam = 0; beam < 4; beam++)
          if (out_data[24 * beam +: 24] != '0)
            seen[beam] = 1'b1;
    end
    if (out_count < KEPT)
      fail("no first block after a core reset during a coefficient message");
    stop_block();
    stream_end();
    constant_data = 1'b0;
  endtask

  task automatic test_link_reset();
    access_t result;
    bit [3:0] seen;
    bit [3:0] landed;
    int offset [4];
    bit again [4];
    power_on_reset();
    load_case(case_name);
    load_memories();
    irq_checking = 1'b0;

    // BANK 0 OF EVERY BEAM CLEARED
    // Bin-major order keeps the four links busy together.
    for (int bin = 0; bin < 128; bin++)
      for (int beam = 0; beam < 4; beam++) begin
        coef_mem[256 * beam + bin] = 32'h0;
        reg_write_word(COEF + 12'(256 * beam + bin), 32'h0);
      end
    lane_zero_block(seen);
    if (seen != '0)
      fail($sformatf("lanes %04b not silent with bank 0 of every beam cleared", seen));

    // RESET IN EACH CYCLE OF THE WRITE
    // Each offset is applied to one write per beam in turn, and a single block then shows all four
    // words, because a later reset leaves the memory of an earlier beam as it was.
    for (int k = 0; k <= COEF_LANDING + 6; k++) begin
      for (int beam = 0; beam < 4; beam++) begin
        longint entry;
        reg_write_word(COEF + 12'(256 * beam), 32'h0);
        wait_cycles(2 * COEF_LANDING);
        fork
          reg_access(1'b1, COEF + 12'(256 * beam), 32'h4000_0000, 1'b0, 0, result);
          begin
            wait (reg_req);
            @(posedge reg_clk);
            @(posedge clk);
            #(0.1);
            entry = now;
            repeat (k) @(posedge clk);
            #(0.2 * clk_period);
            again[beam] = reg_req;
            core_reset_begin();
            #(4.0 * clk_period);
            core_reset_end();
          end
        join
        offset[beam] = int'(core_reset_from - entry);
        landed[beam] = coef_write_lands(offset[beam], again[beam]);
        trace_note($sformatf("core reset %0d clk edges into a coefficient write to beam %0d, reg_req %0b",
                             offset[beam], beam, again[beam]));
        wait_cycles(8);
      end
      lane_zero_block(seen);
      for (int beam = 0; beam < 4; beam++)
        if (seen[beam] != landed[beam])
          fail($sformatf("core reset %0d clk edges into a coefficient write to beam %0d with reg_req %0b: the word was %s, it should be %s",
                         offset[beam], beam, again[beam], seen[beam] ? "written" : "dropped",
                         landed[beam] ? "written" : "dropped"));
    end
  endtask

  // RESTART AFTER A CLIPPING STOP
  // Beam 0 clips in block 0, and every stop falls while that block is still in the FFT. The
  // restart is idle (no stream at all) in the first pass and carries zeros in the second. It comes
  // later than a clip of the stopped stream may still be reported, so a saturation bit after it is
  // an old clip that was not dropped.
  int restart_offsets [$] = '{32, 48, 64, 80, 96, 112};
  int restart_delays [$] = '{150, 200};

  task automatic test_restart();
    power_on_reset();
    load_case(case_name);
    load_memories();
    irq_checking = 1'b0;
    if (!sat_file[0][0])
      fail("the restart test needs a case in which beam 0 clips in block 0");

    for (int pass = 0; pass < 2; pass++) begin
      bit idle_restart = pass == 0;
      string restart_kind = idle_restart ? "an idle start" : "a start with zeros";
      note({restart_kind, " after each stop"});
      foreach (restart_offsets[i])
        foreach (restart_delays[j]) begin
          logic [31:0] word;
          longint stop_ack;
          start_block(1'b0);
          stream_begin(strobe_pattern(8, 0, 3, 5), 0);
          while (!t0_seen)
            @(posedge clk);
          wait_cycle(t0 + 2 * FRAME + restart_offsets[i]);
          stop_block();
          stop_ack = now;
          stream_end();
          wait_cycles(32);
          reg_write_word(STATUS, 32'h0000_0fff);

          wait_cycle(stop_ack + restart_delays[j]);
          trace_note($sformatf("stop acknowledged at cycle %0d, start requested at %0d", stop_ack, now));
          constant_data = 1'b1;
          constant_word = '0;
          start_block(1'b0);
          if (!idle_restart)
            stream_begin(strobe_pattern(8, 0, 3, 5), 0);
          wait_cycles(3 * FRAME);
          reg_read_word(STATUS, word);
          if (word[SATURATION +: 4] != 0)
            fail($sformatf("saturation bits %04b after %s %0d cycles after a stop %0d cycles into frame 2",
                           word[SATURATION +: 4], restart_kind, restart_delays[j], restart_offsets[i]));
          stop_block();
          stream_end();
          constant_data = 1'b0;
          reg_write_word(STATUS, 32'h0000_0fff);
        end
    end
  endtask

  // INGRESS PATTERNS
  task automatic test_patterns(string family);
    bit [255:0] patterns [$];
    int entries [$];
    string names [$];
    power_on_reset();
    load_case(case_name);
    load_memories();
    if (family == "strobes") begin
      patterns.push_back(strobe_pattern(8, 0, 1, 2));
      patterns.push_back(strobe_pattern(8, 5, 6, 7));
      patterns.push_back(strobe_pattern(8, 0, 3, 5));
      patterns.push_back(strobe_pattern(8, 2, 5, 7));
      patterns.push_back(strobe_pattern(16, 0, 2, 4, 6, 9, 13));
      for (int i = 0; i < 5; i++)
        entries.push_back(0);
      names = '{"{0,1,2}", "{5,6,7}", "{0,3,5}", "{2,5,7}", "16-cycle"};
    end else begin
      int burst_entries [5] = '{0, 1, 20, 48, 95};
      foreach (burst_entries[i]) begin
        int entry = burst_entries[i];
        patterns.push_back(burst_pattern(100, KEPT));
        entries.push_back(100 + entry);
        names.push_back($sformatf("burst entered %0d samples in", entry));
      end
      patterns.push_back(burst_pattern(10, 50) | burst_pattern(140, 46));
      entries.push_back(0);
      names.push_back("two bursts of 50 and 46");
    end
    foreach (patterns[i]) begin
      if (pattern_count(patterns[i]) != KEPT)
        fail($sformatf("pattern %s has %0d valid cycles", names[i], pattern_count(patterns[i])));
      note($sformatf("pattern %s", names[i]));
      run_case(patterns[i], entries[i]);
    end
  endtask

  // MAIN
  task automatic finish_bench();
    $display("FIGURE cycles %0d", now);
    if (latency_max >= 0)
      note($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  // A later test of a run starts as the first one does, from the checker's power-on state and a
  // full reset. Outputs are checked until the last stop has drained.
  task automatic reset_between_tests();
    agent_stop();
    poller_quit = 1'b1;
    while (!poller_done)
      @(posedge clk);
    stream_end();
    wait_cycles(LATENCY + FRAME);

    // CHECKER AT ITS POWER-ON STATE
    checking = 1'b0;
    port_checking = 1'b0;
    irq_checking = 1'b0;
    irq_unknown = 1'b1;
    epoch_live = 1'b0;
    infer_start = 1'b0;
    t0_seen = 1'b0;
    t0 = NEVER;
    epoch_first = NEVER;
    soft_from = NEVER;
    hard_at = NEVER;
    cadence_at = NEVER;
    cadence_expected = 1'b0;
    dropped = 1'b0;
    inflight_flush();
    release_cycles.delete();
    release_index = 0;
    status_events.delete();
    rate_frames = 0;
    rate_from = NEVER;
    rate_to = NEVER;

    // TEST STATE
    block_running = 1'b0;
    commit_decision = -1;
    commit_change = -1;
    agent_last_commit = -1;
    last_stop_req = -1;
    last_stop_ack = -1;
    constant_data = 1'b0;
    classify = 1'b0;
    class_count = 0;
    class_current = -1;
    poll_frames = 0;
    saturation_seen.delete();
    sweep_block.delete();
    sweep_outcome.delete();
    sweep_value.delete();
  endtask

  task automatic main_sequence();
    foreach (test_names[i]) begin
      test_name = test_names[i];
      case_name = case_names[case_names.size() == 1 ? 0 : i];
      if (i > 0) begin
        reset_between_tests();
        note($sformatf("test %s case %s", test_name, case_name));
      end
      case (test_name)
        "workload", "dwell": test_case_run();
        "register": test_register();
        "reset": if (i == 0) test_reset(); else fail("the reset test begins from a random state, so it must come first");
        "cadence": test_cadence();
        "frame_short": test_frame("short");
        "frame_long": test_frame("long");
        "frame_break": test_frame("break");
        "frame_exact": test_frame("exact");
        "interrupt": test_interrupt();
        "saturation": test_saturation();
        "sweep": test_schedule_sweep();
        "strobes": test_patterns("strobes");
        "bursts": test_patterns("bursts");
        "handover": test_handover();
        "restart": test_restart();
        "link_reset": test_link_reset();
        "held_access": test_held_access();
        "sram_steps": test_sram_steps();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    end
    finish_bench();
  endtask

  function automatic longint default_watchdog_us(string name);
    case (name)
      "workload": return 3000;
      "register": return 3000;
      "reset": return 3000;
      "sweep": return 3000;
      default: return 2000;
    endcase
  endfunction

  task automatic split_list(string text, output string items [$]);
    int first = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_text));
    void'($value$plusargs("case=%s", case_text));
    void'($value$plusargs("pattern=%s", pattern_text));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    late_commit = $test$plusargs("late_commit");
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // TESTS AND THEIR CASES
    // One case serves every test of the run; otherwise each test has its own.
    split_list(test_text, test_names);
    split_list(case_text, case_names);
    test_name = test_names[0];
    case_name = case_names[0];
    if (case_names.size() != 1 && case_names.size() != test_names.size()) begin
      fail($sformatf("%0d tests and %0d cases", test_names.size(), case_names.size()));
      finish_bench();
    end
    if (watchdog_us == 0)
      foreach (test_names[i])
        watchdog_us += default_watchdog_us(test_names[i]);
    $display("NOTE test %s case %s clk %0.3f ns reg_clk %0.3f ns seed %0d",
             test_text, case_text, clk_period, reg_period, seed);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_period / 3.0 + 0.71);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0d us of simulated time passed", watchdog_us));
        finish_bench();
      end
      main_sequence();
    join_none
  end

endmodule
