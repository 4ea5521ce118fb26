// ============================================================================
// slss_tb.sv
// Self-checking top-level testbench of slss_top
// ============================================================================

module slss_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real RX_PERIOD        = 32.552;
  localparam real RX_QUARTER       = RX_PERIOD / 4.0;
  localparam real SLOW_PERIOD      = 13.3;
  localparam real TEST_PERIOD      = 40.0;
  localparam int  TEST_FLAG_SAMPLE = 200;
  localparam real SAMPLE_RATE      = 30.72e6;
  localparam real TWO_PI           = 6.283185307179586;

  localparam int  SUBFRAME_SAMPLES = 30720;
  localparam int  SUBFRAME_LAGS    = 3840;
  localparam int  SLOT_SAMPLES     = 15360;
  localparam int  SSB_LAGS         = 1920;
  localparam int  SSB_LEAD         = 148;
  localparam int  SYMBOL_LAGS      = 137;
  localparam int  CHAIN_DELAY      = 7;
  localparam int  TOLERANCE        = 2;
  localparam int  STREAM_WORDS     = 3840;

  // 2 kHz of coarse correction at 3.84 MHz / 2^24 a step
  localparam int  DEROT_STEP       = 8738;
  localparam real DEROT_HZ         = real'(DEROT_STEP) * 3.84e6 / 16777216.0;

  // The core leaves reset at the second rising edge after core_rst_n rises,
  // scrubs the peer table during the next 64 and raises cmd_ready at the one
  // after. Test mode takes the reset straight from the pin, two edges sooner.
  localparam int  READY_EDGES      = 67;

  // A residual step of 5 deg between the S-PSS symbols is 390 Hz. The
  // decimator's band edges alone hold a clean S-PSS near 0.99 against the
  // subsampled reference, and the 8-bit rotation table costs under 0.001.
  localparam real STEP_LIMIT       = 5.0;
  localparam real STREAM_FLOOR     = 0.98;

  // Sources sit about 30 dB above the noise, so most differential bins of a
  // right S-SSS are near their limit of 127 and its metric is far above half
  // of the 16,002 that 126 bins can give.
  localparam int  SSS_FLOOR        = 10000;

  // A lone source on its own lag has early and late powers far below the
  // prompt power, so its timing error stays well under the 8 sixteenths that
  // the discriminator reaches when early or late comes near prompt.
  localparam int  PEER_TIMING_LIMIT = 4;

  localparam int  MAX_SOURCES      = 40;
  localparam int  SSS_FILES        = 38;

  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_PEER_READ  = 8'h03;
  localparam logic [7:0] OP_PEER_WRITE = 8'h04;
  localparam logic [7:0] OP_PEER_CLEAR = 8'h05;

  localparam logic [3:0] RPT_DETECT    = 4'h1;
  localparam logic [3:0] RPT_SSS       = 4'h2;
  localparam logic [3:0] RPT_PEER      = 4'h3;
  localparam logic [3:0] RPT_SYNC      = 4'h4;
  localparam logic [3:0] RPT_READ_DATA = 4'h5;
  localparam logic [3:0] RPT_PEER_DATA = 4'h6;
  localparam logic [3:0] RPT_ERROR     = 4'h7;
  localparam logic [3:0] RPT_OCCASION  = 4'h8;

  localparam int ERR_CMD_MALFORMED    = 1;
  localparam int ERR_FIFO_OVERFLOW_A  = 2;
  localparam int ERR_FIFO_OVERFLOW_B  = 3;
  localparam int ERR_ANT_DROPPED_A    = 4;
  localparam int ERR_ANT_DROPPED_B    = 5;
  localparam int ERR_RING_OVERRUN_SMP = 6;
  localparam int ERR_RING_OVERRUN_SSS = 7;
  localparam int ERR_REPORT_LOST      = 8;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0001;
  localparam logic [15:0] REG_OCCASION     = 16'h0002;
  localparam logic [15:0] REG_THRESHOLD    = 16'h0003;
  localparam logic [15:0] REG_WINDOW_SHIFT = 16'h0004;
  localparam logic [15:0] REG_DEROT_FREQ_A = 16'h0005;
  localparam logic [15:0] REG_DEROT_FREQ_B = 16'h0006;
  localparam logic [15:0] REG_GNSS_TIMEOUT = 16'h0007;
  localparam logic [15:0] REG_BS_TIMEOUT   = 16'h0008;
  localparam logic [15:0] REG_PEER_TIMEOUT = 16'h0009;
  localparam logic [15:0] REG_SSS_REVISIT  = 16'h000A;
  localparam logic [15:0] REG_STATUS       = 16'h0010;
  localparam logic [15:0] REG_LAGS_DONE    = 16'h0011;
  localparam logic [15:0] REG_LAG_BUSY     = 16'h0012;
  localparam logic [15:0] REG_SAMPLES_IN   = 16'h0013;
  localparam logic [15:0] REG_SYNC_STATE   = 16'h0014;
  localparam logic [15:0] REG_REPORT_LOST  = 16'h0015;
  localparam logic [15:0] REG_TIMEBASE     = 16'h0016;
  localparam logic [15:0] REG_PPS_STAMP    = 16'h0017;
  localparam logic [15:0] REG_BS_STAMP     = 16'h0018;

  // CONTROL bits
  localparam logic [31:0] CTL_SEARCH   = 32'h01;
  localparam logic [31:0] CTL_ANT_A    = 32'h02;
  localparam logic [31:0] CTL_ANT_B    = 32'h04;
  localparam logic [31:0] CTL_SSS      = 32'h08;
  localparam logic [31:0] CTL_SAMPLES  = 32'h10;
  localparam logic [31:0] CTL_BS_FIRST = 32'h20;
  localparam logic [31:0] CTL_PEER_RPT = 32'h40;
  localparam logic [31:0] CTL_DET_RPT  = 32'h80;
  localparam logic [31:0] CTL_BASE     = CTL_SEARCH | CTL_ANT_A | CTL_ANT_B;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rxclk_a = 1'b0;
  logic [11:0] rxa_data = '0;
  logic        rxa_frame = 1'b0;
  logic        rxa_rst_n = 1'b1;
  logic        rxclk_b = 1'b0;
  logic [11:0] rxb_data = '0;
  logic        rxb_frame = 1'b0;
  logic        rxb_rst_n = 1'b1;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        sync_pps = 1'b0;
  logic        sync_bs_frame = 1'b0;
  logic        sync_bs_valid = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [15:0] cov_data = '0;
  logic        cov_valid = 1'b0;
  logic        cov_ready;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic        smp_ready = 1'b1;
  logic        smp_last;
  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  slss_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rxclk_a       (rxclk_a),
    .rxa_data      (rxa_data),
    .rxa_frame     (rxa_frame),
    .rxa_rst_n     (rxa_rst_n),
    .rxclk_b       (rxclk_b),
    .rxb_data      (rxb_data),
    .rxb_frame     (rxb_frame),
    .rxb_rst_n     (rxb_rst_n),
    .cmd_data      (cmd_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .sync_pps      (sync_pps),
    .sync_bs_frame (sync_bs_frame),
    .sync_bs_valid (sync_bs_valid),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .cov_data      (cov_data),
    .cov_valid     (cov_valid),
    .cov_ready     (cov_ready),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_last      (smp_last),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  run_name = "workload";
  string  test_name = "workload";
  real    core_period = 13.0208;
  real    rx_skew = 4.3;
  real    watchdog_ms = 8.0;
  real    watchdog_start = 0.0;
  int     failures = 0;

  // samples driven before the first start-of-subframe flag
  longint start_sample = SUBFRAME_SAMPLES - 400;
  longint sample_count [2] = '{0, 0};
  bit     rx_running [2] = '{1'b1, 1'b1};
  int     rx_skip [2] = '{0, 0};

  function automatic longint now_lag();
    return sample_count[0] / 8;
  endfunction

  function automatic longint lag_of(input int subframe, input int index);
    return longint'(subframe) * SUBFRAME_LAGS + index;
  endfunction

  function automatic string position_text(input longint lag);
    return $sformatf("sf%0d.%0d", lag / SUBFRAME_LAGS, lag % SUBFRAME_LAGS);
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL [%s] %s: %s", test_name, position_text(now_lag()), message);
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s: %s", test_name, position_text(now_lag()), message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0.3f ms simulated", $realtime / 1.0e6));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d checks failed", run_name, failures);
    end
    $finish;
  endtask

  // Port A takes sample n at a known time, so waits are computed rather than
  // polled. A wait on sample_count would wake on every sample.
  function automatic real sample_time(input longint n);
    return 3.0 + real'(n - start_sample) * RX_PERIOD;
  endfunction

  task automatic wait_until(input int subframe, input int index);
    real target;
    target = sample_time(longint'(subframe) * SUBFRAME_SAMPLES + longint'(index) * 8) + 1.0;
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // polling delay, one wake-up instead of one per cycle
  task automatic pause(input int cycles);
    #(real'(cycles) * core_period);
  endtask

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  // The detect run clocks the core 2% slow, inside the two cycles of slot
  // slack, so that lag slots start on varying cycles. The testmode part
  // clocks every domain from test_clk, which follows core_clk at the test
  // period so that the port monitors keep one clock.
  bit clock_hold = 1'b0;
  bit test_clocking = 1'b0;

  initial begin
    string name;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core period %0.4f ns", core_period);
    end
    void'($value$plusargs("test=%s", name));
    if (name == "detect") begin
      core_period = SLOW_PERIOD;
      $display("core period %0.4f ns for the detect run", core_period);
    end
    forever begin
      #(core_period / 2.0);
      if (!clock_hold || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.1;
    wait (test_clocking);
    forever begin
      @(core_clk);
      test_clk = core_clk;
    end
  end

  // A part that follows a run restarts the watchdog with its own budget, so
  // the deadline is looked at again at least every 0.1 ms.
  initial begin
    real deadline;
    #1.0;
    forever begin
      deadline = 1.0 + watchdog_start + watchdog_ms * 1.0e6;
      if ($realtime >= deadline) break;
      #(deadline - $realtime < 1.0e5 ? deadline - $realtime : 1.0e5);
    end
    fail($sformatf("watchdog after %0.1f ms of simulated time", ($realtime - 1.0) / 1.0e6));
    finish_run();
  end

  // ==========================================================================
  // Stimulus tables
  // ==========================================================================

  int spss_i [2][1024];
  int spss_q [2][1024];
  int sss_i [SSS_FILES][1024];
  int sss_q [SSS_FILES][1024];
  int psbch_i [1024];
  int psbch_q [1024];
  int sss_slot [672];
  int symbol_of [SLOT_SAMPLES];
  int useful_of [SLOT_SAMPLES];

  logic [15:0] file_words [0:2047];

  // Lines of a hex file that hold data, or -1 for a missing file. Counting
  // them catches a short file, which $readmemh under a two-state simulator
  // would pad without notice.
  function automatic int data_lines(input string name);
    int    handle;
    int    count;
    string line;
    handle = $fopen(name, "r");
    if (handle == 0) return -1;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_symbol(input string name, output int values_i [1024], output int values_q [1024]);
    int  lines;
    real power;
    lines = data_lines(name);
    if (lines < 0) begin
      fail($sformatf("stimulus file %s is missing", name));
      finish_run();
    end
    if (lines != 1024) begin
      fail($sformatf("stimulus file %s holds %0d samples, 1024 expected", name, lines));
      finish_run();
    end
    $readmemh(name, file_words);
    power = 0.0;
    for (int k = 0; k < 1024; k++) begin
      values_i[k] = int'($signed(file_words[2 * k]));
      values_q[k] = int'($signed(file_words[2 * k + 1]));
      power += real'(values_i[k]) ** 2 + real'(values_q[k]) ** 2;
    end
    // Every file is scaled to about 1024 RMS per component.
    power = $sqrt(power / 2048.0);
    if (power < 700.0 || power > 1400.0) begin
      fail($sformatf("stimulus file %s has RMS %0.1f, expected about 1024", name, power));
    end
  endtask

  task automatic load_stimulus();
    int ids [SSS_FILES];
    int count;
    count = 0;
    foreach (ids[k]) ids[k] = 0;
    ids[count++] = 0;
    ids[count++] = 17;
    ids[count++] = 100;
    ids[count++] = 335;
    for (int id = 336; id <= 367; id++) ids[count++] = id;
    ids[count++] = 400;
    ids[count++] = 671;

    for (int id = 0; id < 672; id++) sss_slot[id] = -1;
    for (int k = 0; k < SSS_FILES; k++) begin
      load_symbol($sformatf("tests/cases/sss_%03d.hex", ids[k]), sss_i[k], sss_q[k]);
      sss_slot[ids[k]] = k;
    end
    load_symbol("tests/cases/spss_n0.hex", spss_i[0], spss_q[0]);
    load_symbol("tests/cases/spss_n1.hex", spss_i[1], spss_q[1]);
    load_symbol("tests/cases/psbch.hex", psbch_i, psbch_q);
    load_chain_tables();

    // slot layout: symbol 0 has an 88-sample prefix, the others 72
    for (int m = 0; m < SLOT_SAMPLES; m++) begin
      int symbol;
      int offset;
      int prefix;
      if (m < 1112) begin
        symbol = 0;
        offset = m;
        prefix = 88;
      end else begin
        symbol = 1 + (m - 1112) / 1096;
        offset = (m - 1112) % 1096;
        prefix = 72;
      end
      symbol_of[m] = symbol;
      useful_of[m] = (offset < prefix) ? offset + 1024 - prefix : offset - prefix;
    end
  endtask

  // ==========================================================================
  // Sources
  // ==========================================================================

  // A source sends one S-SSB slot every period. Positions are given as the
  // decimated index of its first S-PSS sample without the chain delay.
  // A split source sends its first S-PSS on antenna A twice, the second copy
  // 2 samples later at source_split amplitude, and its second S-PSS 1 sample
  // late. Antenna B carries the PSBCH in both S-PSS symbols. A faded source
  // scales its first and second S-PSS symbols by source_fade.
  int     source_count = 0;
  int     source_id [MAX_SOURCES];
  longint source_first [MAX_SOURCES];
  longint source_end [MAX_SOURCES];
  longint source_period [MAX_SOURCES];
  real    source_doppler [MAX_SOURCES];
  real    source_gain [MAX_SOURCES][2];
  real    source_phase [MAX_SOURCES][2];
  bit     source_sync_only [MAX_SOURCES];
  int     source_sss [MAX_SOURCES];
  real    source_lead [MAX_SOURCES];
  real    source_split [MAX_SOURCES];
  real    source_fade [MAX_SOURCES][2];

  function automatic int add_source(input int id, input int spss_index, input int first_subframe,
                                    input int end_subframe, input real doppler_hz,
                                    input real gain_a, input real gain_b,
                                    input int period_subframes = 1, input bit sync_only = 1'b0);
    int s;
    s = source_count;
    if (s == MAX_SOURCES || sss_slot[id] < 0) begin
      fail($sformatf("source table cannot take SL ID %0d", id));
      return 0;
    end
    source_count++;
    source_id[s]        = id;
    source_first[s]     = longint'(first_subframe) * SUBFRAME_SAMPLES + longint'(spss_index - SSB_LEAD) * 8;
    source_end[s]       = longint'(end_subframe) * SUBFRAME_SAMPLES + longint'(spss_index - SSB_LEAD) * 8;
    source_period[s]    = longint'(period_subframes) * SUBFRAME_SAMPLES;
    source_doppler[s]   = doppler_hz;
    source_gain[s][0]   = gain_a;
    source_gain[s][1]   = gain_b;
    source_phase[s][0]  = 0.0;
    source_phase[s][1]  = 0.9 + 0.37 * real'(s);
    source_sync_only[s] = sync_only;
    source_sss[s]       = sss_slot[id];
    source_lead[s]      = 0.0;
    source_split[s]     = 0.0;
    source_fade[s]      = '{1.0, 1.0};
    return s;
  endfunction

  function automatic int slot_count(input int s);
    return int'((source_end[s] - source_first[s] + source_period[s] - 1) / source_period[s]);
  endfunction

  // first S-PSS sample of slot k as the design reports it, in bench lags
  function automatic longint expected_lag(input int s, input int k);
    return (source_first[s] + longint'(k) * source_period[s]) / 8 + SSB_LEAD + CHAIN_DELAY;
  endfunction

  function automatic int source_sequence(input int s);
    return source_id[s] / 336;
  endfunction

  function automatic int hypothesis_of(input real doppler_hz);
    if (doppler_hz < -3000.0) return 0;
    if (doppler_hz < 0.0) return 1;
    if (doppler_hz < 3000.0) return 2;
    return 3;
  endfunction

  function automatic real hypothesis_hz(input int hypothesis);
    return -4500.0 + 3000.0 * real'(hypothesis);
  endfunction

  // Both ports carry the same samples, and each subframe repeats the last,
  // noise included. Runs that compare one antenna with the other set it.
  bit repeat_stimulus = 1'b0;

  // noise that repeats after this many input samples, 0 for free noise
  longint noise_period = 0;

  // DC on both ports, {I, Q} in port LSB, with the noise off
  bit     quiet_ports = 1'b0;
  int     port_offset [2] = '{0, 0};

  function automatic int fixed_noise(input longint n, input int component);
    logic [31:0] hash;
    hash = 32'(n % SUBFRAME_SAMPLES) * 32'd2654435761 + 32'(component) * 32'd40503;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 13);
    return int'(hash % 7) - 3;
  endfunction

  function automatic void port_sample(input int antenna, input longint n, output int value_i, output int value_q);
    real sum_i;
    real sum_q;
    int  side;
    sum_i = 0.0;
    sum_q = 0.0;
    side = repeat_stimulus ? 0 : antenna;
    for (int s = 0; s < source_count; s++) begin
      longint offset;
      longint slot_start;
      int     m;
      int     symbol;
      int     u;
      int     x_i;
      int     x_q;
      real    angle;
      real    gain;
      gain = source_gain[s][side];
      if (n < source_first[s] || gain == 0.0) continue;
      offset = (n - source_first[s]) % source_period[s];
      slot_start = n - offset;
      if (offset >= SLOT_SAMPLES || slot_start >= source_end[s]) continue;
      m = int'(offset);
      symbol = symbol_of[m];
      u = useful_of[m];
      if (source_split[s] > 0.0 && side == 1 && (symbol == 1 || symbol == 2)) begin
        x_i = psbch_i[u];
        x_q = psbch_q[u];
      end else if (source_split[s] > 0.0 && symbol == 1) begin
        x_i = spss_i[source_sequence(s)][u]
              + int'(source_split[s] * real'(spss_i[source_sequence(s)][(u + 1008) % 1024]));
        x_q = spss_q[source_sequence(s)][u]
              + int'(source_split[s] * real'(spss_q[source_sequence(s)][(u + 1008) % 1024]));
      end else if (source_split[s] > 0.0 && symbol == 2) begin
        x_i = spss_i[source_sequence(s)][(u + 1016) % 1024];
        x_q = spss_q[source_sequence(s)][(u + 1016) % 1024];
      end else if (symbol == 1 || symbol == 2) begin
        x_i = spss_i[source_sequence(s)][u];
        x_q = spss_q[source_sequence(s)][u];
        gain = gain * source_fade[s][symbol - 1];
      end else if (symbol == 3 || symbol == 4) begin
        x_i = sss_i[source_sss[s]][u];
        x_q = sss_q[source_sss[s]][u];
      end else if (symbol == 0 && source_lead[s] > 0.0) begin
        x_i = psbch_i[u] + int'(source_lead[s] * real'(spss_i[source_sequence(s)][u]));
        x_q = psbch_q[u] + int'(source_lead[s] * real'(spss_q[source_sequence(s)][u]));
      end else if (symbol == 13 || source_sync_only[s]) begin
        continue;
      end else begin
        x_i = psbch_i[u];
        x_q = psbch_q[u];
      end
      angle = TWO_PI * source_doppler[s] * real'(repeat_stimulus ? offset : n - source_first[s]) / SAMPLE_RATE
              + source_phase[s][side];
      sum_i += gain * (real'(x_i) * $cos(angle) - real'(x_q) * $sin(angle));
      sum_q += gain * (real'(x_i) * $sin(angle) + real'(x_q) * $cos(angle));
    end

    // 16-bit file scale to the 12-bit port, plus a little noise
    if (quiet_ports) begin
      value_i = int'(sum_i / 16.0) + port_offset[0];
      value_q = int'(sum_q / 16.0) + port_offset[1];
    end else if (repeat_stimulus) begin
      value_i = int'(sum_i / 16.0) + fixed_noise(n, 0);
      value_q = int'(sum_q / 16.0) + fixed_noise(n, 1);
    end else if (noise_period > 0) begin
      value_i = int'(sum_i / 16.0) + fixed_noise(n % noise_period, 0);
      value_q = int'(sum_q / 16.0) + fixed_noise(n % noise_period, 1);
    end else begin
      value_i = int'(sum_i / 16.0) + int'($urandom_range(6)) - 3;
      value_q = int'(sum_q / 16.0) + int'($urandom_range(6)) - 3;
    end
    if (value_i > 2047) value_i = 2047;
    if (value_i < -2048) value_i = -2048;
    if (value_q > 2047) value_q = 2047;
    if (value_q < -2048) value_q = -2048;
  endfunction

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  // Data and frame change a quarter period after each edge, well outside the
  // 1.2 ns window. A stopped clock still advances its sample count, so the
  // samples it would have carried are lost as they would be on the board.
  task automatic drive_port(input int antenna);
    longint n;
    int     value_i;
    int     value_q;
    #1.0;
    n = start_sample;
    #(2.0 + (antenna == 1 ? rx_skew : 0.0));
    while (!test_clocking) begin
      port_sample(antenna, n, value_i, value_q);
      sample_count[antenna] = n;
      if (chain_record && n >= CHAIN_FLAG && n - CHAIN_FLAG < RECORD_SAMPLES) begin
        port_value[antenna][0][n - CHAIN_FLAG] = value_i;
        port_value[antenna][1][n - CHAIN_FLAG] = value_q;
      end
      if (antenna == 0) begin
        rxa_data = 12'(value_i);
        rxa_frame = (n % SUBFRAME_SAMPLES) == 0;
      end else begin
        rxb_data = 12'(value_i);
        rxb_frame = (n % SUBFRAME_SAMPLES) == 0;
      end
      #(RX_QUARTER);

      if (rx_running[antenna] && rx_skip[antenna] == 0) begin
        if (antenna == 0) rxclk_a = 1'b1;
        else rxclk_b = 1'b1;
      end
      #(RX_QUARTER);

      if (antenna == 0) begin
        rxa_data = 12'(value_q);
        rxa_frame = 1'b1;
      end else begin
        rxb_data = 12'(value_q);
        rxb_frame = 1'b1;
      end
      #(RX_QUARTER);

      if (antenna == 0) rxclk_a = 1'b0;
      else rxclk_b = 1'b0;
      if (rx_skip[antenna] > 0) rx_skip[antenna]--;
      #(RX_QUARTER);
      n++;
    end
    drive_test_port(antenna);
  endtask

  // In test mode both ports are captured on test_clk. A FIFO that overflows
  // drops every other pair, so the flag is held for two samples.
  task automatic drive_test_port(input int antenna);
    longint n;
    int     value_i;
    int     value_q;
    bit     flagged;
    n = 0;
    forever begin
      @(negedge test_clk);
      #(TEST_PERIOD / 4.0);
      port_sample(antenna, n, value_i, value_q);
      flagged = n == TEST_FLAG_SAMPLE || n == TEST_FLAG_SAMPLE + 1;
      sample_count[antenna] = n;
      if (antenna == 0) begin
        rxa_data = 12'(value_i);
        rxa_frame = flagged;
      end else begin
        rxb_data = 12'(value_i);
        rxb_frame = flagged;
      end

      @(posedge test_clk);
      #(TEST_PERIOD / 4.0);
      if (antenna == 0) begin
        rxa_data = 12'(value_q);
        rxa_frame = 1'b1;
      end else begin
        rxb_data = 12'(value_q);
        rxb_frame = 1'b1;
      end
      n++;
    end
  endtask

  initial drive_port(0);
  initial drive_port(1);

  // ==========================================================================
  // Command stream
  // ==========================================================================

  longint cmd_accepted = 0;

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) cmd_accepted <= cmd_accepted + 1;
  end

  task automatic send_word(input logic [31:0] word);
    longint target;
    int     cycles;
    @(negedge core_clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    target = cmd_accepted + 1;
    cycles = 0;
    while (cmd_accepted < target) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 400000) begin
        fail($sformatf("command word %08h not accepted in 400000 cycles", word));
        finish_run();
      end
    end
    cmd_valid = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [7:0] opcode, input int length, input int argument);
    return {opcode, 8'(length), 16'(argument)};
  endfunction

  // ==========================================================================
  // Report stream
  // ==========================================================================

  logic [63:0] response_queue [$];
  logic [63:0] log_data [$];
  longint      log_lag [$];
  real         log_time [$];
  bit          error_allowed [256];
  int          error_seen [256];
  longint      error_lag [256];
  logic [15:0] error_arg [256];
  int          peer_data_next = 0;
  int          peer_data_index = 0;
  logic [63:0] held_data;
  bit          held_pending = 1'b0;

  function automatic void allow_error(input int code, input bit allowed);
    error_allowed[code] = allowed;
  endfunction

  function automatic string report_text(input logic [63:0] d);
    case (d[63:60])
      RPT_DETECT:
        return $sformatf("DETECT seq %0d hyp %0d ant %b at %0d.%0d metric %0d",
                         d[59], d[58:57], d[56:55], d[54:39], d[38:27], d[26:0]);
      RPT_SSS:
        return $sformatf("SSS id %0d at %0d.%0d metric %0d", d[59:50], d[49:34], d[33:22], d[21:0]);
      RPT_PEER:
        return $sformatf("PEER %0d id %0d timing %0d freq %0d power %0d",
                         d[59:54], d[53:44], $signed(d[43:32]), $signed(d[31:16]), d[15:0]);
      RPT_SYNC:
        return $sformatf("SYNC level %0d kind %0d peer %0d offset %0d.%0d freq %0d",
                         d[59:57], d[56:55], d[54:49], d[48:33], d[32:21], $signed(d[20:0]));
      RPT_ERROR:
        return $sformatf("ERROR code %02h arg %04h", d[59:52], d[51:36]);
      RPT_OCCASION:
        return $sformatf("OCCASION sf %0d remeasured %0d missed %0d", d[59:44], d[43:38], d[37:32]);
      RPT_READ_DATA:
        return $sformatf("READ_DATA %04h = %08h", d[47:32], d[31:0]);
      RPT_PEER_DATA:
        return $sformatf("PEER_DATA %0d word %0d = %08h", d[59:54], d[53:51], d[31:0]);
      default:
        return $sformatf("unknown report %016h", d);
    endcase
  endfunction

  function automatic void take_report(input logic [63:0] d);
    logic [3:0] kind;
    kind = d[63:60];

    // eight PEER_DATA words in order, nothing between them
    if (peer_data_next != 0) begin
      if (kind != RPT_PEER_DATA || int'(d[59:54]) != peer_data_index || int'(d[53:51]) != peer_data_next) begin
        fail($sformatf("PEER_DATA word %0d of peer %0d expected, got %s",
                       peer_data_next, peer_data_index, report_text(d)));
      end
      peer_data_next = (peer_data_next + 1) % 8;
    end else if (kind == RPT_PEER_DATA) begin
      if (d[53:51] != 0) fail($sformatf("PEER_DATA does not start with word 0: %s", report_text(d)));
      peer_data_index = int'(d[59:54]);
      peer_data_next = 1;
    end
    if (kind == RPT_PEER_DATA && d[50:32] != 0) fail($sformatf("PEER_DATA bits 50:32 not zero: %016h", d));

    if (kind == RPT_READ_DATA || kind == RPT_PEER_DATA) begin
      response_queue.push_back(d);
      return;
    end

    log_data.push_back(d);
    log_lag.push_back(now_lag());
    log_time.push_back($realtime);
    note(report_text(d));

    if (kind == RPT_ERROR) begin
      int code;
      code = int'(d[59:52]);
      error_seen[code]++;
      error_lag[code] = now_lag();
      error_arg[code] = d[51:36];
      if (!error_allowed[code]) fail($sformatf("unexpected %s", report_text(d)));
    end else if (kind == 4'h0 || kind > RPT_OCCASION) begin
      fail($sformatf("report of unknown type %016h", d));
    end
  endfunction

  // A random start can hold rpt_valid until the first edge in reset, so
  // nothing is taken while core_rst_n is low.
  always @(posedge core_clk) begin
    if (rpt_valid && rpt_ready && core_rst_n) take_report(rpt_data);

    // a report holds until it is accepted
    if (held_pending && core_rst_n) begin
      if (!rpt_valid || rpt_data != held_data) fail("rpt_data or rpt_valid changed before rpt_ready");
    end
    held_pending = rpt_valid && !rpt_ready && core_rst_n;
    held_data = rpt_data;
  end

  task automatic wait_response(output logic [63:0] d);
    int cycles;
    cycles = 0;
    while (response_queue.size() == 0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 400000) begin
        fail("no response report in 400000 cycles");
        finish_run();
      end
    end
    d = response_queue.pop_front();
  endtask

  // ==========================================================================
  // Register and peer access
  // ==========================================================================

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    send_word(header(OP_WRITE, 1, int'(address)));
    send_word(value);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [63:0] d;
    send_word(header(OP_READ, 0, int'(address)));
    wait_response(d);
    if (d[63:60] != RPT_READ_DATA || d[47:32] != address) begin
      fail($sformatf("READ of %04h answered by %s", address, report_text(d)));
    end
    value = d[31:0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("register %04h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic write_peer(input int index, input logic [31:0] words [8]);
    send_word(header(OP_PEER_WRITE, 8, index));
    for (int w = 0; w < 8; w++) send_word(words[w]);
  endtask

  task automatic read_peer(input int index, output logic [31:0] words [8]);
    logic [63:0] d;
    send_word(header(OP_PEER_READ, 0, index));
    for (int w = 0; w < 8; w++) begin
      wait_response(d);
      if (d[63:60] != RPT_PEER_DATA || int'(d[59:54]) != index || int'(d[53:51]) != w) begin
        fail($sformatf("PEER_READ %0d word %0d answered by %s", index, w, report_text(d)));
      end
      words[w] = d[31:0];
    end
  endtask

  // Tracked peer entry with its expected first S-PSS sample and the occasion
  // count of its last S-SSS check. Words 5 and 6 carry count 0.
  task automatic install_peer(input int index, input int id, input int doppler_hypothesis,
                              input int expected_index, input int check_count);
    logic [31:0] words [8];
    words[0] = {1'b1, 1'b1, 10'(id), 1'(id / 336), 2'(doppler_hypothesis), 1'b0, 1'b0, 7'd0, 8'd0};
    words[1] = {4'd0, 16'd0, 12'(expected_index)};
    words[2] = '0;
    words[3] = '0;
    words[4] = {16'(check_count), 8'd7, 8'd0};
    words[5] = '0;
    words[6] = '0;
    words[7] = '0;
    write_peer(index, words);
  endtask

  // STATUS bits 15:8 against the tracked entries that the run expects
  task automatic expect_tracked(input int expected, input string label);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (int'(status[15:8]) != expected) begin
      fail($sformatf("%s: STATUS %08h, expected bits 15:8 %0d", label, status, expected));
    end
  endtask

  // ==========================================================================
  // Receive-chain model
  // ==========================================================================

  // The decimator, derotator and lane arithmetic of the reference model, run
  // on the samples that the ports carried, give the ring contents, the lane
  // results and from them every value that a detection or a peer capture
  // derives. Taps and sign references come from the model's own tables.
  localparam int     CHAIN_WORDS    = 169;
  localparam int     CHAIN_TAPS     = 41;
  localparam longint CHAIN_FLAG     = SUBFRAME_SAMPLES;
  localparam int     RECORD_SAMPLES = 4 * SUBFRAME_SAMPLES;

  int           chain_taps [CHAIN_TAPS];
  logic [255:0] chain_reference [8];
  int           nco_cosine [4096];
  int           nco_sine [4096];
  int           stream_cosine [65];
  int           stream_arctangent [14];
  int           angle_arctangent [10];

  // Runs that set chain_record keep every pair from the first flag on, with
  // the derotator steps and WINDOW_SHIFT that they write before that flag.
  bit           chain_record = 1'b0;
  int           chain_derot [2] = '{0, 0};
  int           chain_shift = 8;
  int           port_value [2][2][RECORD_SAMPLES];
  int           ring_value [2][2][$];

  task automatic load_chain_tables();
    logic [15:0] words [0:CHAIN_WORDS-1];
    int          lines;
    lines = data_lines("tests/cases/chain_tables.hex");
    if (lines < 0) begin
      fail("table file tests/cases/chain_tables.hex is missing");
      finish_run();
    end
    if (lines != CHAIN_WORDS) begin
      fail($sformatf("tests/cases/chain_tables.hex holds %0d words, %0d expected", lines, CHAIN_WORDS));
      finish_run();
    end
    $readmemh("tests/cases/chain_tables.hex", words);
    for (int k = 0; k < CHAIN_TAPS; k++) chain_taps[k] = int'($signed(words[k]));
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 16; k++) chain_reference[r][16 * k +: 16] = words[CHAIN_TAPS + 16 * r + k];
    end

    // Every table value lies at least 1e-4 from a rounding tie, so $cos and
    // $atan give the same integers as the generators.
    for (int k = 0; k < 4096; k++) begin
      nco_cosine[k] = int'(32767.0 * $cos(TWO_PI * real'(k) / 4096.0));
      nco_sine[k] = int'(32767.0 * $sin(TWO_PI * real'(k) / 4096.0));
    end
    for (int r = 0; r <= 64; r++) stream_cosine[r] = int'(127.0 * $cos(TWO_PI * real'(r) / 256.0));
    for (int i = 0; i < 14; i++) begin
      stream_arctangent[i] = int'(268435456.0 / 137.0 * $atan(2.0 ** (-i)) / TWO_PI);
    end
    for (int i = 0; i < 10; i++) angle_arctangent[i] = int'(32768.0 * $atan(2.0 ** (-i)) / (TWO_PI / 2.0));
  endtask

  function automatic int clamp(input longint value, input int low, input int high);
    if (value > high) return high;
    if (value < low) return low;
    return int'(value);
  endfunction

  // field of the given width read as a signed value
  function automatic int signed_field(input longint value, input int width);
    longint field;
    field = value & ((longint'(1) << width) - 1);
    return int'(field >= (longint'(1) << (width - 1)) ? field - (longint'(1) << width) : field);
  endfunction

  function automatic int leading_one(input int value);
    int top;
    top = 0;
    for (int b = 0; b < 16; b++) if (value[b]) top = b;
    return top;
  endfunction

  // --------------------------------------------------------------------------
  // Ring contents
  // --------------------------------------------------------------------------

  // One half-band stage: output j has input 2j + phase as its newest sample
  function automatic void half_band(input int values [$], output int result [$], input int first,
                                    input int taps, input int shift, input int phase);
    for (int j = 0; 2 * j + phase < values.size(); j++) begin
      longint sum;
      sum = 0;
      for (int i = 0; i < taps; i++) begin
        if (2 * j + phase - i >= 0) sum += longint'(chain_taps[first + i]) * longint'(values[2 * j + phase - i]);
      end
      result.push_back(clamp((sum + (longint'(1) << (shift - 1))) >>> shift, -32768, 32767));
    end
  endfunction

  // Decimated sample d of the run leaves the chain when input 8d + 1 after
  // the first flag arrives, and the derotator turns it by its index's phase.
  function automatic void build_ring(input int samples);
    for (int a = 0; a < 2; a++) begin
      int values [2][$];
      for (int c = 0; c < 2; c++) begin
        for (int n = 0; n < 8 * samples && n < RECORD_SAMPLES; n++) values[c].push_back(port_value[a][c][n]);
        half_band(values[c], values[c], 0, 7, 11, 1);
        half_band(values[c], values[c], 7, 11, 15, 0);
        half_band(values[c], values[c], 18, 23, 15, 0);
      end
      ring_value[a][0].delete();
      ring_value[a][1].delete();
      for (int d = 0; d < values[0].size(); d++) begin
        longint phase;
        int     address;
        longint x_i;
        longint x_q;
        phase = (longint'(d % SUBFRAME_LAGS) * longint'(chain_derot[a])) & 64'hFFFFFF;
        address = int'(phase >> 12);
        x_i = values[0][d];
        x_q = values[1][d];
        ring_value[a][0].push_back(clamp((x_i * nco_cosine[address] + x_q * nco_sine[address] + 16384) >>> 15,
                                         -32768, 32767));
        ring_value[a][1].push_back(clamp((x_q * nco_cosine[address] - x_i * nco_sine[address] + 16384) >>> 15,
                                         -32768, 32767));
      end
    end
  endfunction

  // ring sample of a bench lag, built on demand up to that lag
  function automatic int ring_sample(input int antenna, input int component, input longint lag);
    longint d;
    d = lag - CHAIN_FLAG / 8;
    if (d < 0 || d >= RECORD_SAMPLES / 8) return 0;
    if (d >= ring_value[antenna][component].size()) build_ring(int'(d) + 2048);
    return ring_value[antenna][component][d];
  endfunction

  // --------------------------------------------------------------------------
  // Lanes and mantissas
  // --------------------------------------------------------------------------

  function automatic int lane_sample(input int value);
    if (chain_shift == 0) return clamp(value, -8, 7);
    return clamp((value + (1 <<< (chain_shift - 1))) >>> chain_shift, -8, 7);
  endfunction

  // result of the lane of one antenna and reference at a lag (its oldest sample)
  function automatic void lane_result(input int antenna, input int reference, input longint lag,
                                      output int value_i, output int value_q);
    value_i = 0;
    value_q = 0;
    for (int n = 0; n < 128; n++) begin
      int x_i;
      int x_q;
      int r_i;
      int r_q;
      x_i = lane_sample(ring_sample(antenna, 0, lag + n));
      x_q = lane_sample(ring_sample(antenna, 1, lag + n));
      r_i = chain_reference[reference][2 * n + 1] ? -1 : 1;
      r_q = chain_reference[reference][2 * n] ? -1 : 1;
      value_i += x_i * r_i + x_q * r_q;
      value_q += x_q * r_i - x_i * r_q;
    end
  endfunction

  function automatic longint hypothesis_power(input int reference, input longint lag, input logic [1:0] present);
    longint power;
    power = 0;
    for (int a = 0; a < 2; a++) begin
      int value_i;
      int value_q;
      if (!present[a]) continue;
      lane_result(a, reference, lag, value_i, value_q);
      power += longint'(value_i) * value_i + longint'(value_q) * value_q;
    end
    return power;
  endfunction

  // E of the present antennas at a lag
  function automatic longint window_energy(input logic [1:0] present, input longint lag);
    longint energy;
    energy = 0;
    for (int n = 0; n < 512; n++) begin
      int x;
      if (!present[n / 256]) continue;
      x = lane_sample(ring_sample(n / 256, n % 2, lag + (n % 256) / 2));
      energy += x * x;
    end
    return energy;
  endfunction

  // {A I, A Q, B I, B Q} of one lag and reference share one shift, so that
  // the largest fits 6 bits, and are rounded half up
  function automatic void lane_mantissas(input int reference, input longint lag, input logic [1:0] present,
                                         output int mantissa [4]);
    int values [4];
    int spread;
    int shift;
    for (int a = 0; a < 2; a++) begin
      values[2 * a] = 0;
      values[2 * a + 1] = 0;
      if (present[a]) lane_result(a, reference, lag, values[2 * a], values[2 * a + 1]);
    end
    spread = 0;
    foreach (values[k]) spread |= (values[k] < 0 ? -values[k] - 1 : values[k]) & 12'hFFF;
    shift = 0;
    for (int b = 5; b < 12; b++) if (spread[b]) shift = b - 4;
    foreach (values[k]) mantissa[k] = clamp((((2 * values[k]) >>> shift) + 1) >>> 1, -32, 31);
  endfunction

  // sum over antennas of second times conjugate first, 14 bits
  function automatic void phase_product(input int first [4], input int second [4], output int re, output int im);
    re = 0;
    im = 0;
    for (int a = 0; a < 2; a++) begin
      re += second[2 * a] * first[2 * a] + second[2 * a + 1] * first[2 * a + 1];
      im += second[2 * a + 1] * first[2 * a] - second[2 * a] * first[2 * a + 1];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stream correction
  // --------------------------------------------------------------------------

  // Phase step per sample in 2^-28 turn, by 14 CORDIC steps whose angles are
  // already divided by 137
  function automatic int stream_step(input int re, input int im);
    int x;
    int y;
    int step;
    x = re;
    y = im;
    step = 0;
    if (re < 0) begin
      x = -re;
      y = -im;
      step = (im < 0) ? -979691 : 979691;
    end
    for (int i = 0; i < 14; i++) begin
      int shifted_x;
      int shifted_y;
      shifted_x = x >>> i;
      shifted_y = y >>> i;
      if (y < 0) begin
        x = x - shifted_y;
        y = y + shifted_x;
        step = step - stream_arctangent[i];
      end else begin
        x = x + shifted_y;
        y = y - shifted_x;
        step = step + stream_arctangent[i];
      end
    end
    return step;
  endfunction

  function automatic int stream_trig(input int phase);
    int r;
    r = phase[6] ? 64 - (phase & 63) : (phase & 63);
    return (phase[7] ^ phase[6]) ? -stream_cosine[r] : stream_cosine[r];
  endfunction

  function automatic logic [31:0] corrected_word(input int x_i, input int x_q, input longint phase);
    int index;
    int c;
    int s;
    index = int'((phase >> 20) & 255);
    c = stream_trig(index);
    s = stream_trig((index - 64) & 255);
    return {16'(clamp((longint'(x_i) * c + longint'(x_q) * s + 64) >>> 7, -32768, 32767)),
            16'(clamp((longint'(x_q) * c - longint'(x_i) * s + 64) >>> 7, -32768, 32767))};
  endfunction

  // A completed stream is compared here rather than in the clocked monitor,
  // which would otherwise build the model's queues at every edge.
  logic [31:0] model_words [$];
  event        stream_complete;

  initial begin
    forever begin
      @(stream_complete);
      check_stream_exact();
    end
  end

  // Powers of a sequence's hypotheses at a lag, their largest (B) and its
  // hypothesis d, and whether B rises from the previous lag and does not fall
  // below the next on hypothesis d.
  //
  // The simulator inlines every function and unrolls every loop of constant
  // length, so the chain model is called once, in a loop whose bounds depend
  // on the lag. Each call site or unrolled pass would add a copy of it.
  function automatic void view_lag(input int seq, input longint lag, input logic [1:0] present,
                                   output longint power [4], output longint best, output int doppler,
                                   output bit peak);
    longint around [3][4];
    for (longint step = 4 * lag - 4; step < 4 * lag + 8; step++) begin
      around[step / 4 - lag + 1][step % 4] = hypothesis_power(4 * seq + int'(step % 4), step / 4, present);
    end
    power = around[1];
    best = -1;
    doppler = 0;
    for (int d = 0; d < 4; d++) begin
      if (power[d] > best) begin
        best = power[d];
        doppler = d;
      end
    end
    peak = best > around[0][doppler] && best >= around[2][doppler];
  endfunction

  // The S-PSS pair that armed the stream is the DETECT at the position of the
  // latest SSS report. Its second symbol is the first candidate 136 to 138
  // lags later whose best hypothesis rises from the lag before and does not
  // fall below the lag after.
  function automatic void check_stream_exact();
    logic [63:0] sss;
    logic [63:0] detect;
    longint      first;
    longint      second;
    int          seq;
    int          doppler;
    logic [1:0]  present;
    int          first_mantissa [4];
    int          second_mantissa [4];
    int          re;
    int          im;
    int          step;
    int          wrong;
    int          first_wrong;
    sss = '0;
    detect = '0;
    for (int r = 0; r < log_data.size(); r++) if (log_data[r][63:60] == RPT_SSS) sss = log_data[r];
    if (sss == '0) begin
      fail("sample stream without an SSS report before it");
      return;
    end
    first = report_lag(sss);
    for (int r = 0; r < log_data.size(); r++) begin
      if (log_data[r][63:60] == RPT_DETECT && report_lag(log_data[r]) == first) detect = log_data[r];
    end
    if (detect == '0) begin
      fail($sformatf("no DETECT at the position of %s", report_text(sss)));
      return;
    end
    seq = int'(detect[59]);
    doppler = int'(detect[58:57]);
    present = detect[56:55];

    second = -1;
    for (longint lag = first + SYMBOL_LAGS - 1; lag <= first + SYMBOL_LAGS + 1 && second < 0; lag++) begin
      longint power [4];
      longint best;
      int     best_doppler;
      bit     peak;
      view_lag(seq, lag, present, power, best, best_doppler, peak);
      if (peak) second = lag;
    end
    if (second < 0) begin
      fail($sformatf("model finds no second S-PSS symbol for %s", report_text(detect)));
      return;
    end

    lane_mantissas(4 * seq + doppler, first, present, first_mantissa);
    lane_mantissas(4 * seq + doppler, second, present, second_mantissa);
    phase_product(first_mantissa, second_mantissa, re, im);
    step = stream_step(re, im);
    note($sformatf("sample stream model: symbols at %s and +%0d, product (%0d, %0d), step %0d (%0.1f Hz)",
                   position_text(first), second - first, re, im, step, real'(step) * 3.84e6 / 268435456.0));

    wrong = 0;
    first_wrong = -1;
    for (int k = 0; k < SSB_LAGS; k++) begin
      longint phase;
      phase = (longint'(k) * longint'(step)) & 64'hFFFFFFF;
      for (int a = 0; a < 2; a++) begin
        logic [31:0] expected;
        longint      lag;
        lag = first - SSB_LEAD + k;
        expected = present[a] ? corrected_word(ring_sample(a, 0, lag), ring_sample(a, 1, lag), phase) : 32'h0;
        if (model_words[2 * k + a] != expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = 2 * k + a;
            fail($sformatf("sample stream word %0d (sample %0d, antenna %0d) is %08h, expected %08h at phase index %0d",
                           2 * k + a, k, a, model_words[2 * k + a], expected, (phase >> 20) & 255));
          end
        end
      end
    end
    if (wrong > 0) fail($sformatf("%0d of %0d sample stream words differ from the model", wrong, STREAM_WORDS));
    else note("sample stream equals the model word for word");
  endfunction

  // --------------------------------------------------------------------------
  // S-SSS detector
  // --------------------------------------------------------------------------

  localparam int SSS_OFFSET = 274;

  // SL ID and metric of the S-SSS symbol of an S-SSB whose first S-PSS
  // sample lies at a bench lag, with the runner-up candidate sum and the
  // counts of samples, bin components and differential bins at their limits.
  // The window starts at an even ring position, and the bench lag of ring
  // position 0 is CHAIN_FLAG / 8.
  function automatic void sss_model(input longint first, input int nid2, input logic [1:0] present,
                                    output int id, output int metric, output int runner_up,
                                    output int limits [3]);
    int     cosine [128];
    int     sine [128];
    int     x0 [127];
    int     x1 [127];
    int     samples [2][2][128];
    int     bin_re [2][127];
    int     bin_im [2][127];
    int     differential [126];
    int     shift;
    longint start;
    int     best;
    limits = '{0, 0, 0};

    // twiddles round(3 cos) and round(3 sin), no value near a tie
    for (int p = 0; p < 128; p++) begin
      cosine[p] = int'(3.0 * $cos(TWO_PI * real'(p) / 128.0));
      sine[p] = int'(3.0 * $sin(TWO_PI * real'(p) / 128.0));
    end

    // m-sequences of TS 38.211, section 8.4.2.2
    for (int i = 0; i < 127; i++) begin
      x0[i] = (i == 0) ? 1 : 0;
      x1[i] = (i == 0) ? 1 : 0;
    end
    for (int i = 0; i < 120; i++) begin
      x0[i + 7] = (x0[i + 4] + x0[i]) % 2;
      x1[i + 7] = (x1[i + 1] + x1[i]) % 2;
    end

    // samples
    start = ((first - CHAIN_FLAG / 8 + SSS_OFFSET) & ~longint'(1)) + CHAIN_FLAG / 8;
    shift = chain_shift > 2 ? chain_shift - 2 : 0;
    for (int k = 0; k < 512; k++) begin
      int x;
      x = present[k / 256] ? clamp(ring_sample(k / 256, (k / 128) % 2, start + k % 128) >>> shift, -31, 31) : 0;
      samples[k / 256][(k / 128) % 2][k % 128] = x;
      if (x == 31 || x == -31) limits[0]++;
    end

    // bins of elements 0 to 126, subcarrier n - 63
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 127; n++) begin
        int re;
        int im;
        re = 0;
        im = 0;
        for (int t = 0; t < 128; t++) begin
          int p;
          p = ((n - 63) * t) & 127;
          re += samples[a][0][t] * cosine[p] + samples[a][1][t] * sine[p];
          im += samples[a][1][t] * cosine[p] - samples[a][0][t] * sine[p];
        end
        bin_re[a][n] = clamp(re >>> 3, -127, 127);
        bin_im[a][n] = clamp(im >>> 3, -127, 127);
        if (bin_re[a][n] == 127 || bin_re[a][n] == -127) limits[1]++;
        if (bin_im[a][n] == 127 || bin_im[a][n] == -127) limits[1]++;
      end
    end

    // differential bins, real part summed over the antennas
    for (int k = 0; k < 126; k++) begin
      int sum;
      sum = 0;
      for (int a = 0; a < 2; a++) sum += bin_re[a][k + 1] * bin_re[a][k] + bin_im[a][k + 1] * bin_im[a][k];
      differential[k] = clamp(sum >>> 7, -127, 127);
      if (differential[k] == 127 || differential[k] == -127) limits[2]++;
    end

    // candidates, the lower N_ID,1 on a tie
    best = 0;
    runner_up = 0;
    id = 0;
    for (int nid1 = 0; nid1 < 336; nid1++) begin
      int m0;
      int m1;
      int sum;
      int previous;
      m0 = 15 * (nid1 / 112) + 5 * nid2;
      m1 = nid1 % 112;
      sum = 0;
      previous = (1 - 2 * x0[m0 % 127]) * (1 - 2 * x1[m1 % 127]);
      for (int k = 0; k < 126; k++) begin
        int next;
        next = (1 - 2 * x0[(k + 1 + m0) % 127]) * (1 - 2 * x1[(k + 1 + m1) % 127]);
        sum += previous * next * differential[k];
        previous = next;
      end
      if (nid1 == 0 || sum > best) begin
        runner_up = (nid1 == 0) ? sum : best;
        best = sum;
        id = nid1 + 336 * nid2;
      end else if (nid1 == 1 || sum > runner_up) begin
        runner_up = sum;
      end
    end
    metric = best > 0 ? best : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Peer measurement
  // --------------------------------------------------------------------------

  // Angle of an 8-bit phase vector in 2^-15 half-turn, by 10 CORDIC steps
  function automatic int vector_angle(input int re, input int im);
    int x;
    int y;
    int angle;
    x = 4 * re;
    y = 4 * im;
    angle = 0;
    if (re < 0) begin
      x = -x;
      y = -y;
      angle = 32768;
    end
    for (int i = 0; i < 10; i++) begin
      int shifted_x;
      int shifted_y;
      shifted_x = x >>> i;
      shifted_y = y >>> i;
      if (y < 0) begin
        x = x - shifted_y;
        y = y + shifted_x;
        angle = angle - angle_arctangent[i];
      end else begin
        x = x + shifted_y;
        y = y - shifted_x;
        angle = angle + angle_arctangent[i];
      end
    end
    return angle & 16'hFFFF;
  endfunction

  // Compact capture result (entry word 7 bits 30 to 0) of a peer whose
  // expected first S-PSS sample is at a lag, from powers over 1,024 of its
  // hypothesis at the lag and its neighbours, summed over both symbols.
  function automatic logic [30:0] capture_result(input int reference, input longint lag, input logic [1:0] present);
    int          power [3];
    int          first_mantissa [4];
    int          second_mantissa [4];
    int          re;
    int          im;
    int          shift;
    int          scaled [3];
    int          exponent;
    int          mantissa;
    int          spread;
    int          vector_re;
    int          vector_im;
    int          difference;
    int          curvature;
    int          magnitude;
    int          timing;
    for (int k = 0; k < 3; k++) begin
      power[k] = int'(((hypothesis_power(reference, lag + k - 1, present) >> 10)
                       + (hypothesis_power(reference, lag + SYMBOL_LAGS + k - 1, present) >> 10)) & 16'hFFFF);
    end
    lane_mantissas(reference, lag, present, first_mantissa);
    lane_mantissas(reference, lag + SYMBOL_LAGS, present, second_mantissa);
    phase_product(first_mantissa, second_mantissa, re, im);

    // early, prompt and late to 6 bits, truncated
    shift = leading_one(power[0] | power[1] | power[2]);
    shift = shift > 5 ? shift - 5 : 0;
    foreach (scaled[k]) scaled[k] = (power[k] >> shift) & 63;

    // prompt power as exponent and the 5 bits below its leading one
    exponent = leading_one(power[1]);
    mantissa = ((power[1] << (15 - exponent)) >> 10) & 31;

    // phase vector to 8 bits, rounding down
    spread = ((re < 0 ? -re - 1 : re) | (im < 0 ? -im - 1 : im)) & 16'hFFFF;
    shift = leading_one(spread);
    shift = shift > 6 ? shift - 6 : 0;
    vector_re = re >>> shift;
    vector_im = im >>> shift;

    // timing error in 1/16 lag, 16 when a neighbour exceeds the prompt power
    difference = scaled[2] > scaled[0] ? scaled[2] - scaled[0] : scaled[0] - scaled[2];
    curvature = (2 * scaled[1] - scaled[0] - scaled[2]) & 255;
    magnitude = 0;
    for (int factor = 1; factor <= 8; factor++) begin
      if (difference != 0 && 8 * difference >= curvature * factor) magnitude = factor;
    end
    if (scaled[0] > scaled[1] || scaled[2] > scaled[1]) timing = scaled[2] > scaled[0] ? 16 : -16;
    else timing = scaled[2] > scaled[0] ? magnitude : -magnitude;
    return {6'(timing), 4'(exponent), 5'(mantissa), 8'(vector_re), 8'(vector_im)};
  endfunction

  // Tracked entry state that the bench follows through its merges
  typedef struct {
    int          entry;
    int          id;
    int          doppler;
    int          index;
    int          fraction;
    int          frequency;
    int          filtered;
    int          power;
    logic [30:0] result;
  } peer_state_t;

  function automatic int doppler_of(input int frequency);
    if (frequency < -224461) return 0;
    if (frequency < 0) return 1;
    if (frequency < 224461) return 2;
    return 3;
  endfunction

  // One merge of a capture of the peer in the occasion of a bench subframe
  function automatic peer_state_t merge_capture(input peer_state_t peer, input int subframe);
    logic [30:0] result;
    int          timing;
    int          power;
    int          angle;
    int          fraction;
    result = capture_result(4 * (peer.id / 336) + peer.doppler, lag_of(subframe, peer.index), 2'b11);
    timing = signed_field(result[30:25], 6);
    power = (((32 + int'(result[20:16])) << result[24:21]) >> 5) & 16'hFFFF;
    angle = signed_field(longint'(vector_angle(signed_field(result[15:8], 8), signed_field(result[7:0], 8))) << 5, 21);

    // the capture is taken at the integer index, so the error replaces the fraction
    fraction = timing;
    if (fraction >= 8) begin
      fraction -= 16;
      peer.index++;
    end else if (fraction < -8) begin
      fraction += 16;
      peer.index--;
    end
    peer.fraction = fraction;

    if (peer.filtered == 0) begin
      peer.filtered = power;
      peer.frequency = angle;
    end else begin
      peer.filtered = (peer.filtered + ((power - peer.filtered) >>> 2)) & 16'hFFFF;
      peer.frequency = signed_field(peer.frequency + (signed_field(angle - peer.frequency, 21) >>> 1), 21);
    end
    peer.power = power;
    peer.result = result;
    peer.doppler = doppler_of(peer.frequency);
    return peer;
  endfunction

  function automatic logic [59:0] expected_peer_report(input peer_state_t peer);
    return {6'(peer.entry), 10'(peer.id), 12'(signed_field(peer.result[30:25], 6)),
            16'(peer.frequency >>> 5), 16'(peer.filtered)};
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  logic [31:0] stream_words [$];
  longint      stream_ends [$];
  logic [31:0] stream_last_word = '0;
  int          streams_done = 0;
  int          streams_aborted = 0;
  logic [31:0] stream_held_data;
  bit          stream_held = 1'b0;
  int          smp_mode = 0;
  int          rpt_mode = 0;
  int          rpt_stall = 0;
  real         spss_reference_i [2][128];
  real         spss_reference_q [2][128];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_STALLS = 3;

  function automatic void build_references();
    for (int nid2 = 0; nid2 < 2; nid2++) begin
      for (int k = 0; k < 128; k++) begin
        spss_reference_i[nid2][k] = real'(spss_i[nid2][8 * k]);
        spss_reference_q[nid2][k] = real'(spss_q[nid2][8 * k]);
      end
    end
  endfunction

  // S-PSS correlation of one antenna's stream, near 1 for a clean symbol
  function automatic void stream_correlation(input int antenna, input int offset, input int nid2,
                                             output real sum_i, output real sum_q, output real metric);
    real window;
    real reference;
    sum_i = 0.0;
    sum_q = 0.0;
    window = 0.0;
    reference = 0.0;
    for (int k = 0; k < 128; k++) begin
      logic [31:0] word;
      real y_i;
      real y_q;
      word = stream_words[2 * (offset + k) + antenna];
      y_i = real'($signed(word[31:16]));
      y_q = real'($signed(word[15:0]));
      sum_i += y_i * spss_reference_i[nid2][k] + y_q * spss_reference_q[nid2][k];
      sum_q += y_q * spss_reference_i[nid2][k] - y_i * spss_reference_q[nid2][k];
      window += y_i * y_i + y_q * y_q;
      reference += spss_reference_i[nid2][k] ** 2 + spss_reference_q[nid2][k] ** 2;
    end
    metric = (window > 0.0) ? (sum_i * sum_i + sum_q * sum_q) / (window * reference) : 0.0;
  endfunction

  // Antenna words alternate (A then B for each sample). Every source sits on
  // the same lag at both antennas, so the S-PSS must correlate best exactly
  // 148 samples into each antenna's stream. After the frequency correction
  // the second S-PSS symbol must keep the phase of the first.
  function automatic void check_stream_content(input int antenna);
    real best;
    int  best_offset;
    int  best_nid2;
    real energy;
    real first_i;
    real first_q;
    real second_i;
    real second_q;
    real first_metric;
    real second_metric;
    real step;
    best = 0.0;
    best_offset = -1;
    best_nid2 = 0;
    energy = 0.0;
    for (int w = 0; w < SSB_LAGS; w++) begin
      logic [31:0] word;
      word = stream_words[2 * w + antenna];
      energy += real'($signed(word[31:16])) ** 2 + real'($signed(word[15:0])) ** 2;
    end
    if (energy == 0.0) begin
      fail($sformatf("sample stream of antenna %0d is all zero", antenna));
      return;
    end
    for (int offset = SSB_LEAD - 8; offset <= SSB_LEAD + 8; offset++) begin
      for (int nid2 = 0; nid2 < 2; nid2++) begin
        real sum_i;
        real sum_q;
        real metric;
        stream_correlation(antenna, offset, nid2, sum_i, sum_q, metric);
        if (metric > best) begin
          best = metric;
          best_offset = offset;
          best_nid2 = nid2;
        end
      end
    end
    if (best < STREAM_FLOOR || best_offset != SSB_LEAD) begin
      fail($sformatf("sample stream antenna %0d: S-PSS at word %0d (correlation %0.3f), expected %0d",
                     antenna, best_offset, best, SSB_LEAD));
      return;
    end

    stream_correlation(antenna, SSB_LEAD, best_nid2, first_i, first_q, first_metric);
    stream_correlation(antenna, SSB_LEAD + SYMBOL_LAGS, best_nid2, second_i, second_q, second_metric);
    step = $atan2(second_q * first_i - second_i * first_q, second_i * first_i + second_q * first_q) * 360.0 / TWO_PI;
    note($sformatf("sample stream antenna %0d: S-PSS at %0d, correlation %0.3f and %0.3f, phase step %0.2f deg",
                   antenna, best_offset, first_metric, second_metric, step));
    // A run that checks the stream word for word sets WINDOW_SHIFT to 0,
    // which clips the lane samples and coarsens the estimate, so the limit
    // does not apply there.
    if (!chain_record && (step > STEP_LIMIT || step < -STEP_LIMIT)) begin
      fail($sformatf("sample stream antenna %0d: S-PSS phase step %0.2f deg after frequency correction", antenna, step));
    end
    if (second_metric < STREAM_FLOOR) begin
      fail($sformatf("sample stream antenna %0d: second S-PSS correlation %0.3f", antenna, second_metric));
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) stream_words.delete();
    if (stream_held && core_rst_n && (!smp_valid || smp_data != stream_held_data)) begin
      fail("smp_data or smp_valid changed before smp_ready");
    end
    stream_held = smp_valid && !smp_ready && core_rst_n;
    stream_held_data = smp_data;
    if (smp_valid && smp_ready && core_rst_n) begin
      stream_words.push_back(smp_data);
      if (smp_last) begin
        stream_last_word = smp_data;
        if (stream_words.size() == STREAM_WORDS) begin
          stream_ends.push_back(now_lag());
          streams_done++;
          note("sample stream of 3840 words complete");
          check_stream_content(0);
          check_stream_content(1);
          if (chain_record) begin
            model_words = stream_words;
            -> stream_complete;
          end
        end else begin
          streams_aborted++;
          note($sformatf("sample stream ended after %0d words", stream_words.size()));
        end
        stream_words.delete();
      end else if (stream_words.size() >= STREAM_WORDS) begin
        fail("sample stream longer than 3840 words without smp_last");
        stream_words.delete();
      end
    end
  end

  always @(negedge core_clk) begin
    case (smp_mode)
      READY_RANDOM: smp_ready = $urandom_range(1);
      READY_LOW:    smp_ready = 1'b0;
      default:      smp_ready = 1'b1;
    endcase
    case (rpt_mode)
      READY_RANDOM: rpt_ready = $urandom_range(1);
      READY_LOW:    rpt_ready = 1'b0;
      READY_STALLS: begin
        if (rpt_stall > 0) begin
          rpt_stall--;
          rpt_ready = 1'b0;
        end else if ($urandom_range(15) == 0) begin
          rpt_stall = int'($urandom_range(400));
          rpt_ready = 1'b0;
        end else begin
          rpt_ready = 1'b1;
        end
      end
      default: rpt_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Outputs in core reset
  // ==========================================================================

  int reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      peer_data_next = 0;
      reset_edges++;
      if (reset_edges >= 2 && (cmd_ready || cov_ready || rpt_valid || smp_valid)) begin
        fail($sformatf("in core reset: cmd_ready %b cov_ready %b rpt_valid %b smp_valid %b",
                       cmd_ready, cov_ready, rpt_valid, smp_valid));
      end
    end else begin
      reset_edges = 0;
    end
  end

  // ==========================================================================
  // Sync inputs
  // ==========================================================================

  bit     bs_strobes = 1'b0;
  longint bs_strobe_lag = 0;
  longint pps_lag = 0;

  task automatic bs_strobe();
    @(negedge core_clk);
    sync_bs_frame = 1'b1;
    bs_strobe_lag = now_lag();
    @(negedge core_clk);
    sync_bs_frame = 1'b0;
  endtask

  // strobes every half subframe while enabled, inside any BS_TIMEOUT
  initial begin
    int subframe;
    subframe = 1;
    forever begin
      wait_until(subframe, 50);
      if (bs_strobes) bs_strobe();
      wait_until(subframe, 1970);
      if (bs_strobes) bs_strobe();
      subframe++;
    end
  end

  task automatic pps_pulse();
    #3.7;
    sync_pps = 1'b1;
    pps_lag = now_lag();
    #1000.0;
    sync_pps = 1'b0;
  endtask

  longint cov_accepted = 0;

  always @(posedge core_clk) begin
    if (cov_valid && cov_ready) cov_accepted <= cov_accepted + 1;
  end

  task automatic send_coverage(input logic [15:0] word);
    longint target;
    int     cycles;
    @(negedge core_clk);
    cov_data = word;
    cov_valid = 1'b1;
    target = cov_accepted + 1;
    cycles = 0;
    while (cov_accepted < target && cycles < 1000) begin
      @(negedge core_clk);
      cycles++;
    end
    cov_valid = 1'b0;
    if (cycles >= 1000) fail("cov_ready stayed low for 1000 cycles");
  endtask

  // ==========================================================================
  // Timebase
  // ==========================================================================

  // The design counts subframes from its own start. Bench lags are converted
  // with an offset taken from TIMEBASE after each core reset.
  int     subframe_offset = 0;
  longint timebase_latency = 0;

  function automatic longint design_lag(input logic [15:0] subframe, input logic [11:0] index);
    return longint'(int'($signed(16'(subframe - 16'(subframe_offset))))) * SUBFRAME_LAGS + longint'(index);
  endfunction

  task automatic read_timebase(output longint lag, output longint bench_lag);
    logic [31:0] value;
    read_register(REG_TIMEBASE, value);
    bench_lag = now_lag();
    lag = design_lag(value[27:12], value[11:0]);
  endtask

  task automatic calibrate_timebase();
    logic [31:0] value;
    longint      bench_lag;
    longint      subframe;
    read_register(REG_TIMEBASE, value);
    bench_lag = now_lag();
    subframe = (bench_lag - longint'(value[11:0]) + SUBFRAME_LAGS / 2) / SUBFRAME_LAGS;
    subframe_offset = int'(value[27:12]) - int'(subframe);
    timebase_latency = bench_lag - (subframe * SUBFRAME_LAGS + longint'(value[11:0]));
    note($sformatf("TIMEBASE %0d.%0d, subframe offset %0d, latency %0d samples",
                   value[27:12], value[11:0], subframe_offset, timebase_latency));
    if (timebase_latency < 0 || timebase_latency > 16) begin
      fail($sformatf("TIMEBASE lags the input by %0d samples", timebase_latency));
    end
  endtask

  // The chain model takes bench lag L as ring position L - CHAIN_FLAG / 8.
  // That holds while the first index accepted after core reset came at the
  // first flag and none has been skipped since, so the newest ring position
  // (SAMPLES_IN less 1) must equal the bench lag of TIMEBASE less that
  // offset. TIMEBASE is read between two equal SAMPLES_IN values.
  task automatic expect_ring_origin();
    logic [31:0] samples_before;
    logic [31:0] timebase;
    logic [31:0] samples_after;
    longint      newest;
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_register(REG_SAMPLES_IN, samples_before);
      read_register(REG_TIMEBASE, timebase);
      read_register(REG_SAMPLES_IN, samples_after);
      if (samples_before == samples_after) break;
    end
    if (samples_before != samples_after) begin
      fail("SAMPLES_IN changed during each of eight reads of TIMEBASE");
      return;
    end
    newest = design_lag(timebase[27:12], timebase[11:0]);
    note($sformatf("SAMPLES_IN %0d at TIMEBASE %0d.%0d (%s)", samples_after, timebase[27:12], timebase[11:0],
                   position_text(newest)));
    if (newest - CHAIN_FLAG / 8 != longint'(samples_after) - 1) begin
      fail($sformatf("ring position %0d at %s, the chain model assumes %0d", longint'(samples_after) - 1,
                     position_text(newest), newest - CHAIN_FLAG / 8));
    end
  endtask

  // SAMPLES_IN and TIMEBASE must advance with the input, sample for sample
  longint snap_samples = 0;
  longint snap_timebase = 0;
  longint snap_bench = 0;

  task automatic snapshot_continuity(input bit compare);
    logic [31:0] samples;
    longint      timebase;
    longint      bench_lag;
    longint      delta_samples;
    longint      delta_timebase;
    longint      delta_bench;
    read_register(REG_SAMPLES_IN, samples);
    read_timebase(timebase, bench_lag);
    delta_samples = longint'(samples - 32'(snap_samples));
    delta_timebase = timebase - snap_timebase;
    delta_bench = bench_lag - snap_bench;
    if (compare) begin
      note($sformatf("continuity: SAMPLES_IN +%0d, TIMEBASE +%0d, input +%0d",
                     delta_samples, delta_timebase, delta_bench));
      if (delta_samples < delta_timebase - 1 || delta_samples > delta_timebase + 1) begin
        fail($sformatf("SAMPLES_IN advanced %0d while TIMEBASE advanced %0d", delta_samples, delta_timebase));
      end
      if (delta_timebase < delta_bench - 2 || delta_timebase > delta_bench + 2) begin
        fail($sformatf("TIMEBASE advanced %0d while the input advanced %0d samples", delta_timebase, delta_bench));
      end
    end
    snap_samples = longint'(samples);
    snap_timebase = timebase;
    snap_bench = bench_lag;
  endtask

  // ==========================================================================
  // Report checks
  // ==========================================================================

  function automatic longint report_lag(input logic [63:0] d);
    case (d[63:60])
      RPT_DETECT: return design_lag(d[54:39], d[38:27]);
      RPT_SSS:    return design_lag(d[49:34], d[33:22]);
      default:    return 0;
    endcase
  endfunction

  // slot of a source within the tolerance of a reported position, or -1
  function automatic int slot_near(input int s, input longint lag);
    longint k;
    longint first;
    first = expected_lag(s, 0);
    k = (lag - first + source_period[s] / 16) / (source_period[s] / 8);
    if (lag < first - TOLERANCE || k < 0 || k >= slot_count(s)) return -1;
    if (lag - expected_lag(s, int'(k)) > TOLERANCE || expected_lag(s, int'(k)) - lag > TOLERANCE) return -1;
    return int'(k);
  endfunction

  // Neighbouring hypotheses differ by about 3% in power, so only the runs
  // aimed at the search demand the exact one.
  bit  exact_hypothesis = 1'b1;
  real derotation_hz = 0.0;

  function automatic void check_detect(input int s, input int k, input logic [1:0] antennas);
    longint      expected;
    int          found;
    int          hypothesis;
    logic [63:0] best;
    expected = expected_lag(s, k);
    found = 0;
    best = '0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      longint      lag;
      d = log_data[r];
      if (d[63:60] != RPT_DETECT) continue;
      lag = report_lag(d);
      if (lag < expected - TOLERANCE || lag > expected + TOLERANCE) continue;
      found++;
      if (int'(d[59]) != source_sequence(s)) begin
        fail($sformatf("SL ID %0d at %s: %s has the wrong sequence",
                       source_id[s], position_text(expected), report_text(d)));
      end
      if (found == 1 || d[26:0] > best[26:0]) best = d;
    end
    if (found == 0) begin
      fail($sformatf("no DETECT for SL ID %0d (seq %0d) at %s",
                     source_id[s], source_sequence(s), position_text(expected)));
      return;
    end
    if (found > 1) begin
      fail($sformatf("%0d DETECT reports for SL ID %0d at %s, one expected",
                     found, source_id[s], position_text(expected)));
    end
    hypothesis = hypothesis_of(source_doppler[s] - derotation_hz);
    if (exact_hypothesis ? int'(best[58:57]) != hypothesis
                         : (int'(best[58:57]) > hypothesis + 1 || int'(best[58:57]) + 1 < hypothesis)) begin
      fail($sformatf("SL ID %0d at %s, %0.1f kHz: strongest DETECT has hypothesis %0d, expected %0d",
                     source_id[s], position_text(expected), source_doppler[s] / 1000.0,
                     best[58:57], hypothesis));
    end
    if (best[56:55] != antennas) begin
      fail($sformatf("SL ID %0d at %s: DETECT antennas %b, expected %b",
                     source_id[s], position_text(expected), best[56:55], antennas));
    end
  endfunction

  // the DETECT nearest to a source slot, or zero
  function automatic logic [63:0] slot_detect(input int s, input int k);
    logic [63:0] found;
    longint      distance;
    found = '0;
    distance = TOLERANCE + 1;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      longint      offset;
      d = log_data[r];
      if (d[63:60] != RPT_DETECT) continue;
      offset = report_lag(d) - expected_lag(s, k);
      if (offset < 0) offset = -offset;
      if (offset < distance) begin
        found = d;
        distance = offset;
      end
    end
    return found;
  endfunction

  // The chain model gives the metric exactly: P1 of the reported hypothesis at
  // the reported lag, which must be the sequence's B there, plus B of a local
  // peak 136 to 138 lags later. The DETECT names the first symbol's antennas,
  // so the second symbol's are given.
  function automatic void check_detect_metric(input logic [63:0] d, input logic [1:0] second_present);
    longint     first;
    longint     first_power;
    longint     lags [$];
    longint     expected [$];
    int         seq;
    logic [1:0] present;
    first = report_lag(d);
    seq = int'(d[59]);
    present = d[56:55];
    first_power = 0;
    lags = '{first, first + SYMBOL_LAGS - 1, first + SYMBOL_LAGS, first + SYMBOL_LAGS + 1};
    foreach (lags[k]) begin
      longint lag;
      longint power [4];
      longint best;
      int     doppler;
      bit     peak;
      lag = lags[k];
      view_lag(seq, lag, k == 0 ? present : second_present, power, best, doppler, peak);
      if (k == 0) begin
        first_power = power[d[58:57]];
        if (best > first_power) begin
          fail($sformatf("%s: model gives hypothesis %0d more power than the reported one", report_text(d), doppler));
        end
      end else if (peak) begin
        expected.push_back(first_power + best);
        if (d[26:0] == 27'(first_power + best)) begin
          note($sformatf("DETECT metric %0d = P1 %0d + P2 %0d, second symbol at +%0d",
                         d[26:0], first_power, best, lag - first));
          return;
        end
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("model finds no second S-PSS symbol for %s", report_text(d)));
    end else begin
      fail($sformatf("%s: metric differs from P1 + P2 of the model, %0d with P1 %0d",
                     report_text(d), expected[0], first_power));
    end
  endfunction

  // Every DETECT after the given log entry belongs to a source slot, and no
  // slot gives two. The reported index carries the 7-sample chain delay, so
  // the last sample of the second S-PSS leaves the decimator when the input
  // reaches the reported index plus 264, and no DETECT can come sooner.
  function automatic void check_no_stray_detect(input int first_entry);
    bit slot_taken [longint];
    for (int r = first_entry; r < log_data.size(); r++) begin
      logic [63:0] d;
      longint      lag;
      int          matched;
      d = log_data[r];
      if (d[63:60] != RPT_DETECT) continue;
      lag = report_lag(d);
      if (log_lag[r] < lag + SYMBOL_LAGS + 127) begin
        fail($sformatf("DETECT at %s before its second S-PSS arrived: %s", position_text(log_lag[r]), report_text(d)));
      end
      matched = 0;
      for (int s = 0; s < source_count; s++) begin
        int     k;
        longint key;
        k = slot_near(s, lag);
        if (k < 0) continue;
        matched = 1;
        key = longint'(s) * 100000 + longint'(k);
        if (slot_taken.exists(key)) begin
          fail($sformatf("second DETECT for SL ID %0d at %s: %s",
                         source_id[s], position_text(expected_lag(s, k)), report_text(d)));
        end
        slot_taken[key] = 1'b1;
      end
      if (matched == 0) fail($sformatf("DETECT at %s matches no source: %s", position_text(lag), report_text(d)));
    end
  endfunction

  // SSS report with the source's SL ID at one of its slots, before the deadline
  function automatic longint find_sss(input int s, input longint deadline);
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_SSS || int'(d[59:50]) != source_id[s] || log_lag[r] > deadline) continue;
      if (slot_near(s, report_lag(d)) >= 0) return log_lag[r];
    end
    return -1;
  endfunction

  function automatic void check_sss(input int s, input longint deadline);
    longint when;
    when = find_sss(s, deadline);
    if (when < 0) begin
      fail($sformatf("no SSS report for SL ID %0d at its position by %s", source_id[s], position_text(deadline)));
      return;
    end
    note($sformatf("SL ID %0d identified at %s", source_id[s], position_text(when)));
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_SSS || int'(d[59:50]) != source_id[s] || slot_near(s, report_lag(d)) < 0) continue;
      if (d[21:0] < SSS_FLOOR) fail($sformatf("SL ID %0d with a clean S-SSS: %s", source_id[s], report_text(d)));
    end
  endfunction

  function automatic void check_no_other_sss(input int first_entry);
    for (int r = first_entry; r < log_data.size(); r++) begin
      logic [63:0] d;
      int          matched;
      d = log_data[r];
      if (d[63:60] != RPT_SSS) continue;
      matched = 0;
      for (int s = 0; s < source_count; s++) begin
        if (int'(d[59:50]) == source_id[s] && slot_near(s, report_lag(d)) >= 0) matched = 1;
      end
      if (matched == 0) fail($sformatf("SSS report matches no source: %s", report_text(d)));
    end
  endfunction

  // Every SSS report against the detector model at the position that the
  // report carries, with the sequence of the source found there. The latest
  // report goes first, so that the ring is built only once.
  function automatic void check_sss_exact(input logic [1:0] present);
    for (int r = log_data.size() - 1; r >= 0; r--) begin
      logic [63:0] d;
      longint      first;
      int          seq;
      int          id;
      int          metric;
      int          runner_up;
      int          limits [3];
      string       limit_text;
      d = log_data[r];
      if (d[63:60] != RPT_SSS) continue;
      first = report_lag(d);
      seq = -1;
      for (int s = 0; s < source_count; s++) if (slot_near(s, first) >= 0) seq = source_sequence(s);
      if (seq < 0) continue;
      sss_model(first, seq, present, id, metric, runner_up, limits);
      limit_text = $sformatf("%0d of 512 samples, %0d of 508 bin components and %0d of 126 differential bins",
                             limits[0], limits[1], limits[2]);
      note($sformatf("S-SSS model at %s: SL ID %0d metric %0d, runner-up %0d, at their limits %s",
                     position_text(first), id, metric, runner_up, limit_text));
      if (int'(d[59:50]) != id || int'(d[21:0]) != metric) begin
        fail($sformatf("%s, the model gives SL ID %0d metric %0d", report_text(d), id, metric));
      end
    end
  endfunction

  // Runs that set sss_exact compare their SSS reports with the model once
  // they end. The model is called from this task alone, because each call
  // site would add a copy of it. Each stream check built the ring ahead of
  // the pairs recorded so far, so the ring is built again here.
  bit sss_exact = 1'b0;

  task automatic check_sss_model();
    expect_ring_origin();
    for (int a = 0; a < 2; a++) begin
      ring_value[a][0].delete();
      ring_value[a][1].delete();
    end
    check_sss_exact(2'b11);
  endtask

  // Word 1 of a peer that stands still, as read after each merge. Its
  // integer index never returns to a value that it has left, and from the
  // given read on the index plus the signed sixteenths stays within 1/16 lag
  // of one value.
  function automatic void check_settled(input int entry, input logic [31:0] positions [$], input int settled);
    int trail [$];
    int low;
    int high;
    foreach (positions[k]) begin
      int index;
      index = int'(positions[k][11:0]);
      if (trail.size() > 0 && trail[trail.size() - 1] != index) begin
        foreach (trail[j]) begin
          if (trail[j] == index) begin
            fail($sformatf("peer %0d standing still: index steps back to %0d, word 1 reads %08h",
                           entry, index, positions[k]));
            break;
          end
        end
      end
      if (trail.size() == 0 || trail[trail.size() - 1] != index) trail.push_back(index);
    end
    low = 1 << 30;
    high = -(1 << 30);
    for (int k = settled; k < positions.size(); k++) begin
      int place;
      place = 16 * int'(positions[k][11:0]) + signed_field(longint'(positions[k][31:28]), 4);
      if (place < low) low = place;
      if (place > high) high = place;
    end
    for (int k = 0; k < positions.size(); k++) begin
      note($sformatf("peer %0d word 1 read %0d: %08h, position %0.4f", entry, k, positions[k],
                     real'(positions[k][11:0]) + real'(signed_field(longint'(positions[k][31:28]), 4)) / 16.0));
    end
    if (high - low > 2) begin
      fail($sformatf("peer %0d standing still: position spans %0d sixteenths over %0d merges",
                     entry, high - low, positions.size() - settled));
    end
  endfunction

  function automatic int count_reports(input logic [3:0] kind, input int first_entry);
    int count;
    count = 0;
    for (int r = first_entry; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] == kind) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // Called between a falling and a rising edge of the core clock, or with
  // the clock held low, just after core_rst_n rises.
  task automatic expect_ready_edges();
    int edges;
    int expected;
    expected = test_mode ? READY_EDGES - 2 : READY_EDGES;
    edges = 0;
    while (!cmd_ready) begin
      @(negedge core_clk);
      edges++;
      if (edges > 2000) begin
        fail("cmd_ready still low 2000 cycles after core reset");
        finish_run();
      end
    end
    if (edges != expected) begin
      fail($sformatf("cmd_ready rose at rising edge %0d after core_rst_n, expected %0d", edges, expected));
    end
  endtask

  // All three resets are asserted from a running start so that the
  // asynchronous reset edge is seen by every register.
  task automatic reset_design();
    #1.0;
    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    #317.3;
    rxa_rst_n = 1'b1;
    #9.1;
    rxb_rst_n = 1'b1;
    @(negedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    expect_ready_edges();
    expect_register(REG_ID, 32'h534C5353);
  endtask

  task automatic reset_and_configure(input logic [31:0] control, input int occasion_period);
    reset_design();
    write_register(REG_CONTROL, control);
    write_register(REG_OCCASION, 32'(occasion_period));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Counters are read at rest: after reset, and again with both antennas
  // disabled, when no index is accepted and every lag slot has finished.
  task automatic run_workload();
    logic [31:0] control;
    logic [31:0] lags [2];
    logic [31:0] busy [2];
    logic [31:0] samples [2];
    longint      delta_lags;
    longint      delta_busy;
    longint      delta_samples;
    longint      expected;
    real         lag_cycles;
    int          s_near;
    int          s_far;

    watchdog_ms = 2.5;
    control = CTL_BASE | CTL_SSS | CTL_SAMPLES | CTL_PEER_RPT | CTL_DET_RPT;
    s_near = add_source(100, 248, 1, 3, 1500.0, 1.0, 0.8);
    s_far = add_source(400, 2168, 1, 3, -1500.0, 0.8, 1.0);
    reset_and_configure(control, 1);
    read_register(REG_SAMPLES_IN, samples[0]);
    read_register(REG_LAGS_DONE, lags[0]);
    read_register(REG_LAG_BUSY, busy[0]);
    if (samples[0] != lags[0]) fail($sformatf("at rest SAMPLES_IN %0d but LAGS_DONE %0d", samples[0], lags[0]));

    // measured interval: admission at sf1 to sf2.2100
    wait_until(1, 0);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_until(1, 200);
    calibrate_timebase();
    install_peer(7, 400, 1, 2168 + CHAIN_DELAY, 0);
    wait_until(2, 2100);
    write_register(REG_CONTROL, control & ~(CTL_ANT_A | CTL_ANT_B));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    wait_cycles(100);
    read_register(REG_SAMPLES_IN, samples[1]);
    read_register(REG_LAGS_DONE, lags[1]);
    read_register(REG_LAG_BUSY, busy[1]);

    delta_lags = longint'(lags[1] - lags[0]);
    delta_busy = longint'(busy[1] - busy[0]);
    delta_samples = longint'(samples[1] - samples[0]);
    expected = SUBFRAME_LAGS + 2100 - timebase_latency;
    note($sformatf("LAGS_DONE +%0d, LAG_BUSY +%0d, SAMPLES_IN +%0d, input about %0d",
                   delta_lags, delta_busy, delta_samples, expected));
    if (delta_lags != delta_samples) begin
      fail($sformatf("%0d lags completed for %0d samples accepted", delta_lags, delta_samples));
    end
    if (delta_samples < expected - 8 || delta_samples > expected + 8) begin
      fail($sformatf("SAMPLES_IN advanced %0d, the input gave about %0d", delta_samples, expected));
    end
    if (delta_lags > 0) begin
      lag_cycles = real'(delta_busy) / real'(delta_lags);
      $display("FIGURE lag_cycles %0.2f", lag_cycles);
      if (lag_cycles > 20.0) fail($sformatf("%0.2f busy cycles per lag, more than 20", lag_cycles));
    end else begin
      fail("no lag completed in the measured interval");
    end

    check_detect(s_near, 0, 2'b11);
    check_detect(s_far, 0, 2'b11);
    check_detect(s_near, 1, 2'b11);
    check_no_stray_detect(0);
    check_no_other_sss(0);
    check_sss(s_near, lag_of(2, 2100));

    // with smp_ready high every S-SSS result gives a whole transfer, which
    // ends when the ring writer passes the end of its S-SSB
    if (streams_aborted != 0) fail($sformatf("%0d sample streams aborted with smp_ready high", streams_aborted));
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      int          streamed;
      d = log_data[r];
      if (d[63:60] != RPT_SSS || report_lag(d) + SSB_LAGS - SSB_LEAD > lag_of(2, 2050)) continue;
      streamed = 0;
      foreach (stream_ends[e]) begin
        if (stream_ends[e] > log_lag[r] && stream_ends[e] <= report_lag(d) + SSB_LAGS) streamed = 1;
      end
      if (streamed == 0) fail($sformatf("no complete sample stream for %s", report_text(d)));
    end
  endtask

  // ==========================================================================
  // Run: detect
  // ==========================================================================

  task automatic run_detect();
    int     sources [8];
    int     ids [8];
    int     found;
    longint stopped;
    watchdog_ms = 3.0;

    // Only the sync symbols are sent, 548 samples apart, so that no S-PSS
    // shares its window with another source.
    ids = '{0, 336, 17, 400, 100, 671, 335, 367};
    foreach (sources[k]) begin
      int position;
      real gain_a;
      real gain_b;
      position = 150 + 548 * k;
      gain_a = (k == 2) ? 0.0 : (k == 5 ? 0.6 : 1.0);
      gain_b = (k == 3) ? 0.0 : (k == 4 ? 0.6 : 1.0);
      sources[k] = add_source(ids[k], position % SUBFRAME_LAGS, 1 + position / SUBFRAME_LAGS,
                              2 + position / SUBFRAME_LAGS, hypothesis_hz((k + k / 2) % 4),
                              gain_a, gain_b, 1, 1'b1);
    end
    reset_and_configure(CTL_BASE | CTL_DET_RPT, 1);
    wait_until(1, 100);
    calibrate_timebase();
    snapshot_continuity(1'b0);

    // one input pair lost on A: its index 3839 of sf1 never comes, B has it
    wait_until(1, 500);
    rx_skip[0] = 1;

    found = 0;
    while (found < 8 && now_lag() < lag_of(2, 620)) begin
      pause(500);
      found = 0;
      for (int r = 0; r < log_data.size(); r++) begin
        if (log_data[r][63:60] == RPT_DETECT) found++;
      end
    end
    // the last S-SSB, at sf2.153, is reported about 408 samples on
    wait_until(2, 620);
    expect_status(4'b1111, "after a pair lost on A");
    snapshot_continuity(1'b1);
    foreach (sources[k]) check_detect(sources[k], 0, 2'b11);
    check_no_stray_detect(0);

    // RXCLK_A stops: B goes on alone
    wait_until(2, 640);
    allow_error(ERR_ANT_DROPPED_A, 1'b1);
    rx_running[0] = 1'b0;
    stopped = now_lag();
    wait_until(2, 720);
    if (error_seen[ERR_ANT_DROPPED_A] != 1) begin
      fail($sformatf("%0d ANT_DROPPED_A errors within 80 samples of the RXCLK_A stop", error_seen[ERR_ANT_DROPPED_A]));
    end else if (error_lag[ERR_ANT_DROPPED_A] - stopped > 10) begin
      fail($sformatf("ANT_DROPPED_A came %0d samples after the stop", error_lag[ERR_ANT_DROPPED_A] - stopped));
    end
    expect_status(4'b1010, "RXCLK_A stopped");
    snapshot_continuity(1'b1);
  endtask

  // ==========================================================================
  // Run: sss
  // ==========================================================================

  bit stream_control = 1'b0;
  bit stream_control_done = 1'b0;

  // First transfer under random smp_ready, the next one held back until
  // the ring writer overruns it.
  initial begin
    longint deadline;
    int     aborted_before;
    int     done_before;
    wait (stream_control);
    smp_mode = READY_RANDOM;
    while (streams_done == 0 && streams_aborted == 0 && now_lag() < lag_of(3, 0)) pause(100);
    if (streams_done == 0) fail("no complete sample stream with random smp_ready");

    smp_mode = READY_LOW;
    allow_error(ERR_RING_OVERRUN_SMP, 1'b1);
    while (smp_valid !== 1'b1 && now_lag() < lag_of(3, 3000)) pause(20);
    if (smp_valid !== 1'b1) begin
      fail("no second sample stream started");
    end else begin
      // the S-SSB start is at least 550 samples old when its stream starts
      note("second stream offered, smp_ready held low");
      deadline = now_lag() + 600;
      while (error_seen[ERR_RING_OVERRUN_SMP] == 0 && now_lag() < deadline) pause(20);
      aborted_before = streams_aborted;
      done_before = streams_done;
      smp_mode = READY_ALWAYS;
      pause(400);
      if (streams_aborted != aborted_before + 1 || streams_done != done_before) begin
        fail("stream held back past the ring did not end early with smp_last");
      end else if (stream_last_word != 32'h0) begin
        fail($sformatf("aborted stream ended on word %08h, expected zero", stream_last_word));
      end
      pause(400);
      if (error_seen[ERR_RING_OVERRUN_SMP] != 1) begin
        fail($sformatf("%0d RING_OVERRUN_SMP errors after the held stream", error_seen[ERR_RING_OVERRUN_SMP]));
      end
    end
    allow_error(ERR_RING_OVERRUN_SMP, 1'b0);
    smp_mode = READY_ALWAYS;
    stream_control_done = 1'b1;
  end

  task automatic run_sss();
    logic [31:0]  words [8];
    logic [255:0] versions [$];
    int           version_reads [$];
    int           stable;
    int           s_first;
    int           s_second;
    int           s_peer;
    int           reads;
    int           peer_reports;
    int           created_reports;
    peer_state_t  peer;
    logic [255:0] last;
    logic [31:0]  positions [$];
    watchdog_ms = 4.5;
    s_first = add_source(100, 248, 1, 4, 1500.0 + DEROT_HZ, 1.0, 0.8, 1, 1'b1);
    s_second = add_source(671, 848, 1, 4, -4500.0 + DEROT_HZ, 0.8, 1.0, 1, 1'b1);
    s_peer = add_source(336, 1500, 1, 4, -1500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);

    // Peer 5 arrives half a sample after its expected lag, so that its
    // captures report a timing error and move its position.
    source_first[s_peer] += 4;
    source_end[s_peer] += 4;

    // The lanes take 4-bit samples straight from the ring (WINDOW_SHIFT 0),
    // both derotators remove 2 kHz, and peer 5 is measured in sf1 and sf2, so
    // the stream and the PEER reports can be compared with the chain model
    // bit for bit.
    chain_record = 1'b1;
    chain_shift = 0;
    sss_exact = 1'b1;
    chain_derot = '{DEROT_STEP, DEROT_STEP};
    reset_and_configure(CTL_BASE | CTL_SSS | CTL_SAMPLES | CTL_PEER_RPT | CTL_DET_RPT, 1);
    write_register(REG_WINDOW_SHIFT, 32'd0);
    write_register(REG_DEROT_FREQ_A, 32'(DEROT_STEP));
    write_register(REG_DEROT_FREQ_B, 32'(DEROT_STEP));
    install_peer(5, 336, 1, 1500 + CHAIN_DELAY, 0);
    expect_tracked(1, "peer 5 written");

    // A coverage word of peer 5 puts a short manager job ahead of the
    // creations. SL ID 336 ranks as any other peer either way.
    send_coverage({8'h00, 1'b0, 1'b1, 6'd5});
    wait_cycles(40);
    expect_tracked(1, "coverage word of peer 5");
    if (now_lag() >= lag_of(1, 0)) fail("registers and peer written after the first flag");
    wait_until(1, 100);
    calibrate_timebase();
    stream_control = 1'b1;

    // read-backs of a peer under re-measurement, with rpt_ready stalls
    rpt_mode = READY_STALLS;
    // A read-back that met an update would show, once, words taken partly
    // from the version before and partly from the one after it.
    reads = 0;
    while (!stream_control_done && now_lag() < lag_of(3, 2200)) begin
      logic [255:0] entry;
      read_peer(5, words);
      reads++;
      entry = {words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]};
      if (versions.size() > 0 && versions[versions.size() - 1] == entry) begin
        version_reads[version_reads.size() - 1]++;
      end else begin
        versions.push_back(entry);
        version_reads.push_back(1);
      end
    end
    rpt_mode = READY_ALWAYS;
    stable = 0;
    for (int v = 0; v < versions.size(); v++) begin
      if (version_reads[v] >= 3) stable++;
      if (v == 0 || v == versions.size() - 1 || version_reads[v] >= 3) continue;
      if (versions[v] != versions[v - 1] && versions[v] != versions[v + 1]) begin
        int mixed;
        mixed = 1;
        for (int w = 0; w < 8; w++) begin
          if (versions[v][32 * w +: 32] != versions[v - 1][32 * w +: 32] &&
              versions[v][32 * w +: 32] != versions[v + 1][32 * w +: 32]) mixed = 0;
        end
        if (mixed == 1) fail($sformatf("peer 5 read-back mixes two updates: %064h between %064h and %064h",
                                       versions[v], versions[v - 1], versions[v + 1]));
      end
    end
    note($sformatf("%0d read-backs of peer 5 saw %0d versions, %0d of them stable", reads, versions.size(), stable));
    if (stable < 3) fail($sformatf("peer 5 showed %0d stable versions in three occasions", stable));

    // peer 5 stands still half a sample late: written word 1, then one per merge
    foreach (versions[v]) begin
      logic [31:0] word;
      word = versions[v][32 * 6 +: 32];
      if (positions.size() == 0 || positions[positions.size() - 1] != word) positions.push_back(word);
    end
    check_settled(5, positions, 1);

    while (!stream_control_done && now_lag() < lag_of(4, 500)) pause(100);
    if (!stream_control_done) fail("sample stream sequence did not finish");
    check_sss(s_first, lag_of(4, 0));
    check_sss(s_second, lag_of(4, 0));
    check_no_other_sss(0);
    expect_tracked(1 + count_reports(RPT_SSS, 0), "peer 5 and the new peaks identified");

    // PEER reports of peer 5 at the rollovers of sf1 (its written fields), sf2
    // and sf3, and its last read-back, against the model's captures and merges
    peer = '{entry: 5, id: 336, doppler: 1, index: 1500 + CHAIN_DELAY, fraction: 0,
             frequency: 0, filtered: 0, power: 0, result: '0};
    peer_reports = 0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      int          subframe;
      d = log_data[r];
      if (d[63:60] != RPT_PEER || int'(d[59:54]) != peer.entry) continue;
      subframe = int'(log_lag[r] / SUBFRAME_LAGS) - 1;
      if (subframe >= 1) peer = merge_capture(peer, subframe);
      peer_reports++;
      if (d[59:0] != expected_peer_report(peer)) begin
        fail($sformatf("%s, expected %s", report_text(d), report_text({RPT_PEER, expected_peer_report(peer)})));
      end
    end
    if (peer_reports != 3) fail($sformatf("%0d PEER reports for peer 5, three expected", peer_reports));

    // The entry that the S-SSS detector creates for SL ID 671 in sf2 is
    // reported once at the end of that occasion, with zero fields
    created_reports = 0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_PEER || int'(d[53:44]) != 671) continue;
      created_reports++;
      if (d[43:0] != '0 || log_lag[r] < lag_of(3, 0) || log_lag[r] >= lag_of(3, 100)) begin
        fail($sformatf("%s at %s, a created entry expected at the sf3 rollover with zero fields",
                       report_text(d), position_text(log_lag[r])));
      end
    end
    if (created_reports != 1) fail($sformatf("%0d PEER reports for SL ID 671, one expected", created_reports));
    if (versions.size() > 0) begin
      last = versions[versions.size() - 1];
      if (last[32 * 6 +: 32] != {4'(peer.fraction), 16'd0, 12'(peer.index)} || last[32 * 5 +: 32] != 32'(peer.frequency)
          || last[32 * 4 +: 32] != {16'(peer.power), 16'(peer.filtered)} || last[31:0] != {1'b0, peer.result}) begin
        fail($sformatf("peer 5 words 1, 2, 3 and 7 read %08h %08h %08h %08h, expected %08h %08h %08h %08h",
                       last[32 * 6 +: 32], last[32 * 5 +: 32], last[32 * 4 +: 32], last[31:0],
                       {4'(peer.fraction), 16'd0, 12'(peer.index)}, 32'(peer.frequency),
                       {16'(peer.power), 16'(peer.filtered)}, {1'b0, peer.result}));
      end
    end
  endtask

  // ==========================================================================
  // Run: receive
  // ==========================================================================

  task automatic receive_reset(input int antenna);
    // held for 12 receive periods, past 4 of each clock
    #(RX_QUARTER * 0.5);
    if (antenna == 0) rxa_rst_n = 1'b0;
    else rxb_rst_n = 1'b0;
    #(RX_PERIOD * 12.0);
    if (antenna == 0) rxa_rst_n = 1'b1;
    else rxb_rst_n = 1'b1;
  endtask

  task automatic expect_status(input logic [3:0] expected, input string label);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[3:0] != expected) fail($sformatf("%s: STATUS %08h, expected bits 3:0 %b", label, status, expected));
  endtask

  // One PEER report for the peer at the rollover, with the timing error of a
  // lone source on its own lag
  function automatic void check_peer_timing(input int index, input longint rollover);
    int reports;
    reports = 0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_PEER || int'(d[59:54]) != index || log_lag[r] < rollover) continue;
      reports++;
      if ($signed(d[43:32]) > PEER_TIMING_LIMIT || $signed(d[43:32]) < -PEER_TIMING_LIMIT) begin
        fail($sformatf("peer %0d on its own lag: %s", index, report_text(d)));
      end
    end
    if (reports != 1) fail($sformatf("%0d PEER reports for peer %0d after %s", reports, index, position_text(rollover)));
  endfunction

  task automatic run_receive();
    logic [31:0] words [8];
    logic [63:0] d;
    longint      accepted_before;
    longint      cov_before;
    longint      stopped;
    int          cycles;
    int          s_pair [2];
    int          s_early;
    int          s_single [3];
    watchdog_ms = 4.0;
    exact_hypothesis = 1'b0;

    // The S-SSBs judged after index 1124 are seen by A alone in sf1, and
    // those after index 1700 by B alone in sf2, on identical samples. Every
    // source is offset by the derotator step, which both antennas remove. The
    // first two share a sequence and lie 105 samples apart, so each first
    // S-PSS meets the other's second.
    repeat_stimulus = 1'b1;
    s_pair[0] = add_source(336, 200, 1, 4, 4500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);
    s_pair[1] = add_source(367, 305, 1, 4, -4500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);
    s_early = add_source(100, 1000, 1, 4, -1500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);
    s_single[0] = add_source(17, 1800, 1, 4, 1500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);
    s_single[1] = add_source(400, 2350, 1, 4, -4500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);
    s_single[2] = add_source(671, 2900, 1, 4, 4500.0 + DEROT_HZ, 1.0, 1.0, 1, 1'b1);
    reset_and_configure(CTL_BASE | CTL_PEER_RPT | CTL_DET_RPT, 1);
    write_register(REG_DEROT_FREQ_A, 32'(DEROT_STEP));
    write_register(REG_DEROT_FREQ_B, 32'(DEROT_STEP));
    derotation_hz = DEROT_HZ;
    install_peer(3, 100, 1, 1000 + CHAIN_DELAY, 0);
    if (now_lag() >= lag_of(1, 0)) fail("derotator steps and peer written after the first flag");
    wait_until(1, 100);
    calibrate_timebase();
    snapshot_continuity(1'b0);

    // RXCLK_B stops for 1876 samples: A goes on alone. A's backlog after the
    // drop is taken in lag slots that follow back to back, and the first
    // S-PSS of peer 3 is judged in them.
    wait_until(1, 1124);
    allow_error(ERR_ANT_DROPPED_B, 1'b1);
    rx_running[1] = 1'b0;
    stopped = now_lag();
    wait_until(1, 1224);
    if (error_seen[ERR_ANT_DROPPED_B] != 1) begin
      fail($sformatf("%0d ANT_DROPPED_B errors within 100 samples of the RXCLK_B stop", error_seen[ERR_ANT_DROPPED_B]));
    end else if (error_lag[ERR_ANT_DROPPED_B] - stopped > 10) begin
      fail($sformatf("ANT_DROPPED_B came %0d samples after the stop", error_lag[ERR_ANT_DROPPED_B] - stopped));
    end
    expect_status(4'b0101, "RXCLK_B stopped");
    wait_until(1, 3000);
    rx_running[1] = 1'b1;
    wait_until(2, 150);
    expect_status(4'b1111, "RXCLK_B back");
    snapshot_continuity(1'b1);
    check_peer_timing(3, lag_of(2, 0));
    if (error_seen[ERR_ANT_DROPPED_B] != 1) fail($sformatf("%0d ANT_DROPPED_B errors for one stop", error_seen[ERR_ANT_DROPPED_B]));
    allow_error(ERR_ANT_DROPPED_B, 1'b0);

    // rxa_rst_n alone: B goes on alone
    wait_until(2, 1600);
    allow_error(ERR_ANT_DROPPED_A, 1'b1);
    receive_reset(0);
    wait_until(2, 1700);
    expect_status(4'b1010, "in rxa_rst_n");

    // SL ID 671 at sf2.2907 is reported about 408 samples on
    wait_until(2, 3400);
    for (int k = 0; k < 2; k++) begin
      check_detect(s_pair[0], k, 2'b11);
      check_detect(s_pair[1], k, 2'b11);
      check_detect(s_early, k, k == 0 ? 2'b01 : 2'b11);
      foreach (s_single[j]) check_detect(s_single[j], k, k == 0 ? 2'b01 : 2'b10);
    end
    check_no_stray_detect(0);
    foreach (s_single[j]) begin
      logic [63:0] alone_a;
      logic [63:0] alone_b;
      alone_a = slot_detect(s_single[j], 0);
      alone_b = slot_detect(s_single[j], 1);
      if ({alone_a[59:57], alone_a[38:0]} != {alone_b[59:57], alone_b[38:0]}) begin
        fail($sformatf("SL ID %0d on identical samples: A alone %s, B alone %s", source_id[s_single[j]],
                       report_text(alone_a), report_text(alone_b)));
      end
    end

    // core_rst_n alone, with a command and a coverage word offered in the
    // first cycle after it. A returns with B at the next flag.
    wait_until(2, 3500);
    @(negedge core_clk);
    #2.0;
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    #3.1;
    accepted_before = cmd_accepted;
    cov_before = cov_accepted;
    response_queue.delete();
    core_rst_n = 1'b1;
    cmd_data = header(OP_READ, 0, int'(REG_ID));
    cmd_valid = 1'b1;
    cov_data = {8'h00, 1'b1, 1'b1, 6'd3};
    cov_valid = 1'b1;
    cycles = 0;
    while ((cmd_accepted == accepted_before || cov_accepted == cov_before) && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
      if (cmd_accepted != accepted_before && cmd_valid) begin
        cmd_valid = 1'b0;
        note($sformatf("READ offered at core reset release taken after %0d cycles", cycles));
        if (cycles != READY_EDGES + 1) begin
          fail($sformatf("READ offered at core reset release taken at rising edge %0d, expected %0d",
                         cycles, READY_EDGES + 1));
        end
      end
      if (cov_accepted != cov_before && cov_valid) cov_valid = 1'b0;
    end
    cmd_valid = 1'b0;
    cov_valid = 1'b0;
    if (cycles >= 2000) fail("command or coverage word not taken after core reset");
    wait_response(d);
    if (d[63:60] != RPT_READ_DATA || d[47:32] != REG_ID || d[31:0] != 32'h534C5353) begin
      fail($sformatf("READ of ID offered at core reset release answered by %s", report_text(d)));
    end
    wait_cycles(50);
    if (response_queue.size() != 0) fail($sformatf("%0d extra responses after one READ", response_queue.size()));

    // registers and peer table back at reset values
    expect_register(REG_CONTROL, 32'h0000001F);
    expect_register(REG_OCCASION, 32'h000000A0);
    read_peer(3, words);
    if (words[0][31] != 1'b0) fail($sformatf("peer 3 word 0 %08h still valid after core reset", words[0]));
    allow_error(ERR_ANT_DROPPED_A, 1'b0);
    write_register(REG_CONTROL, CTL_BASE | CTL_DET_RPT);

    wait_until(3, 150);
    calibrate_timebase();
    expect_status(4'b1111, "after core_rst_n");
    snapshot_continuity(1'b0);

    // rxb_rst_n alone: A goes on alone
    wait_until(3, 300);
    allow_error(ERR_ANT_DROPPED_B, 1'b1);
    receive_reset(1);
    wait_until(3, 400);
    expect_status(4'b0101, "in rxb_rst_n");
    snapshot_continuity(1'b1);
  endtask

  // ==========================================================================
  // Part: commands
  // ==========================================================================

  task automatic expect_malformed(input logic [31:0] first_word, input int payload_words, input logic [31:0] payload);
    int errors_before;
    errors_before = error_seen[ERR_CMD_MALFORMED];
    send_word(first_word);
    for (int w = 0; w < payload_words; w++) send_word(payload);
    wait_cycles(40);
    if (error_seen[ERR_CMD_MALFORMED] != errors_before + 1) begin
      fail($sformatf("header %08h with %0d words: %0d CMD_MALFORMED errors", first_word, payload_words,
                     error_seen[ERR_CMD_MALFORMED] - errors_before));
    end else if (error_arg[ERR_CMD_MALFORMED] != first_word[31:16]) begin
      fail($sformatf("header %08h: CMD_MALFORMED arg %04h", first_word, error_arg[ERR_CMD_MALFORMED]));
    end
    if (response_queue.size() != 0) begin
      fail($sformatf("header %08h answered by %s", first_word, report_text(response_queue[0])));
      response_queue.delete();
    end
    expect_register(REG_THRESHOLD, 32'h0000005A);
  endtask

  task automatic run_commands();
    logic [15:0] rw_address [10];
    logic [31:0] rw_reset [10];
    logic [31:0] rw_mask [10];
    logic [31:0] words [8];
    logic [31:0] pattern [8];
    logic [31:0] value;
    logic [63:0] d;
    int          blocked;
    watchdog_ms = 1.0;
    rw_address = '{REG_CONTROL, REG_OCCASION, REG_THRESHOLD, REG_WINDOW_SHIFT, REG_DEROT_FREQ_A,
                   REG_DEROT_FREQ_B, REG_GNSS_TIMEOUT, REG_BS_TIMEOUT, REG_PEER_TIMEOUT, REG_SSS_REVISIT};
    rw_reset = '{32'h1F, 32'hA0, 32'h20, 32'h08, 32'h0, 32'h0, 32'd1100, 32'd20, 32'd4, 32'd8};
    rw_mask = '{32'hFF, 32'hFFFFFFFF, 32'hFF, 32'h0F, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFF};

    // reset values, then the antennas stay off so that nothing moves
    reset_design();
    foreach (rw_address[r]) expect_register(rw_address[r], rw_reset[r]);
    write_register(REG_CONTROL, 32'h0);
    expect_tracked(0, "after core reset");

    // field widths and independent storage
    foreach (rw_address[r]) begin
      if (r == 0) continue;
      write_register(rw_address[r], 32'hFFFFFFFF);
      expect_register(rw_address[r], rw_mask[r]);
    end
    foreach (rw_address[r]) begin
      if (r == 0) continue;
      write_register(rw_address[r], (32'h13579BDF + 32'(r) * 32'h01010101) & rw_mask[r]);
    end
    foreach (rw_address[r]) begin
      if (r == 0) continue;
      expect_register(rw_address[r], (32'h13579BDF + 32'(r) * 32'h01010101) & rw_mask[r]);
    end
    write_register(REG_THRESHOLD, 32'h5A);

    // malformed packets, each followed by a good READ
    allow_error(ERR_CMD_MALFORMED, 1'b1);
    expect_malformed(32'h0000_0001, 0, 0);
    expect_malformed(32'h0600_0001, 0, 0);
    expect_malformed(32'hFF00_0003, 0, 0);
    expect_malformed(header(OP_WRITE, 0, 3), 0, 0);
    expect_malformed(header(OP_WRITE, 2, 3), 2, header(OP_READ, 0, 0));
    expect_malformed(header(OP_READ, 1, 0), 1, header(OP_READ, 0, 0));
    expect_malformed(header(OP_PEER_WRITE, 7, 2), 7, header(OP_READ, 0, 0));
    expect_malformed(header(OP_PEER_READ, 2, 2), 2, header(OP_READ, 0, 0));
    expect_malformed(header(OP_WRITE, 1, int'(REG_ID)), 1, 32'h0);
    expect_malformed(header(OP_WRITE, 1, int'(REG_STATUS)), 1, 32'h0);
    expect_malformed(header(OP_WRITE, 1, 16'h000B), 1, 32'h0);
    expect_malformed(header(OP_WRITE, 1, 16'hFFFF), 1, 32'h0);
    expect_malformed(header(OP_READ, 0, 16'h000B), 0, 0);
    expect_malformed(header(OP_READ, 0, 16'h0019), 0, 0);
    expect_malformed(header(OP_PEER_READ, 0, 64), 0, 0);
    expect_malformed(header(OP_PEER_WRITE, 8, 64), 8, header(OP_READ, 0, 0));
    expect_malformed(header(OP_PEER_CLEAR, 0, 64), 0, 0);
    expect_malformed(header(OP_PEER_CLEAR, 0, 16'hFFFE), 0, 0);
    allow_error(ERR_CMD_MALFORMED, 1'b0);

    // peer entries round trip
    pattern[0] = {1'b1, 1'b1, 10'd400, 1'b1, 2'd2, 1'b0, 1'b0, 7'd0, 8'd3};
    pattern[1] = {4'd0, 16'd0, 12'd2075};
    pattern[2] = 32'h0001_2345;
    pattern[3] = 32'hABCD_1234;
    pattern[4] = {16'd0, 8'd7, 8'd5};
    pattern[5] = 32'h0000_0042;
    pattern[6] = 32'h1111_2222;
    pattern[7] = 32'h0;
    write_peer(0, pattern);
    expect_tracked(1, "PEER_WRITE of tracked peer 0");
    pattern[0][29:20] = 10'd17;
    pattern[0][19] = 1'b0;
    pattern[3] = 32'h5A5A_A5A5;
    write_peer(63, pattern);
    expect_tracked(2, "PEER_WRITE of tracked peer 63");
    read_peer(63, words);
    foreach (words[w]) if (words[w] != pattern[w]) fail($sformatf("peer 63 word %0d reads %08h, wrote %08h", w, words[w], pattern[w]));
    pattern[0][29:20] = 10'd400;
    pattern[0][19] = 1'b1;
    pattern[3] = 32'hABCD_1234;
    read_peer(0, words);
    foreach (words[w]) if (words[w] != pattern[w]) fail($sformatf("peer 0 word %0d reads %08h, wrote %08h", w, words[w], pattern[w]));

    // coverage flags land in the entry, ignored words change nothing
    send_coverage({8'h00, 1'b1, 1'b1, 6'd0});
    wait_cycles(40);
    read_peer(0, words);
    if (words[0][16:15] != 2'b11) fail($sformatf("peer 0 word 0 %08h after inCoverage 1 from the demodulator", words[0]));
    expect_tracked(2, "coverage word of tracked peer 0");
    send_coverage({8'h01, 1'b0, 1'b1, 6'd0});
    wait_cycles(40);
    read_peer(0, words);
    if (words[0][16:15] != 2'b11) fail($sformatf("peer 0 word 0 %08h after a coverage word with bits 15:8 set", words[0]));
    send_coverage({8'h00, 1'b0, 1'b0, 6'd0});
    wait_cycles(40);
    read_peer(0, words);
    if (words[0][16:15] != 2'b11) fail($sformatf("peer 0 word 0 %08h after a coverage word with a failed CRC", words[0]));
    expect_tracked(2, "ignored coverage words");

    // PEER_CLEAR of one entry, then of all
    send_word(header(OP_PEER_CLEAR, 0, 63));
    read_peer(63, words);
    if (words[0][31] != 1'b0) fail($sformatf("peer 63 word 0 %08h after PEER_CLEAR", words[0]));
    read_peer(0, words);
    if (words[0][31] != 1'b1) fail($sformatf("peer 0 word 0 %08h after PEER_CLEAR of peer 63", words[0]));
    expect_tracked(1, "PEER_CLEAR of peer 63");
    send_word(header(OP_PEER_CLEAR, 0, 16'hFFFF));
    read_peer(0, words);
    if (words[0][31] != 1'b0) fail($sformatf("peer 0 word 0 %08h after PEER_CLEAR of all", words[0]));
    expect_tracked(0, "PEER_CLEAR of all");

    // cmd_ready low while a response waits for the report stream
    rpt_mode = READY_LOW;
    wait_cycles(2);
    send_word(header(OP_READ, 0, int'(REG_THRESHOLD)));
    wait_cycles(30);
    blocked = 0;
    repeat (200) begin
      @(negedge core_clk);
      if (cmd_ready) blocked++;
    end
    if (blocked != 0) fail($sformatf("cmd_ready high in %0d of 200 cycles with a READ response waiting", blocked));
    rpt_mode = READY_ALWAYS;
    wait_response(d);
    if (d[31:0] != 32'h5A) fail($sformatf("READ held by the report stream answered %s", report_text(d)));

    rpt_mode = READY_LOW;
    wait_cycles(2);
    send_word(header(OP_PEER_READ, 0, 0));
    wait_cycles(30);
    blocked = 0;
    repeat (200) begin
      @(negedge core_clk);
      if (cmd_ready) blocked++;
    end
    if (blocked != 0) fail($sformatf("cmd_ready high in %0d of 200 cycles with PEER_DATA waiting", blocked));
    rpt_mode = READY_ALWAYS;
    for (int w = 0; w < 8; w++) wait_response(d);
    read_register(REG_REPORT_LOST, value);
    if (value != 0) fail($sformatf("REPORT_LOST %0d after the held responses", value));

    // WRITE, PEER_WRITE and PEER_CLEAR give no report
    for (int r = 0; r < log_data.size(); r++) begin
      if (log_data[r][63:60] != RPT_ERROR) fail($sformatf("report without a request: %s", report_text(log_data[r])));
    end
  endtask

  // ==========================================================================
  // Run: sync
  // ==========================================================================

  task automatic expect_sync(input int level, input int kind, input string label, input int peer = 2);
    logic [31:0] state;
    int          latest;
    read_register(REG_SYNC_STATE, state);
    if (int'(state[27:25]) != level || int'(state[24:23]) != kind) begin
      fail($sformatf("%s: SYNC_STATE level %0d kind %0d, expected level %0d kind %0d",
                     label, state[27:25], state[24:23], level, kind));
    end
    latest = -1;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] == RPT_SYNC) latest = r;
    end
    if (latest < 0) begin
      fail($sformatf("%s: no SYNC report yet", label));
    end else if (int'(log_data[latest][59:57]) != level || int'(log_data[latest][56:55]) != kind) begin
      fail($sformatf("%s: latest report is %s", label, report_text(log_data[latest])));
    end else if (kind == 3 && int'(log_data[latest][54:49]) != peer) begin
      fail($sformatf("%s: peer %0d selected, expected peer %0d (SL ID %0d)", label, log_data[latest][54:49],
                     peer, 336 + peer / 2));
    end else begin
      note($sformatf("%s: level %0d kind %0d", label, level, kind));
    end

    // A peer carries the position of its entry. The sources hold their lag,
    // so word 1 does not move after the report.
    if (kind == 3 && latest >= 0) begin
      logic [31:0] words [8];
      read_peer(int'(log_data[latest][54:49]), words);
      if (log_data[latest][48:21] != words[1][27:0]) begin
        fail($sformatf("%s: %s, entry word 1 %08h", label, report_text(log_data[latest]), words[1]));
      end
    end

    // GNSS and the base station carry their stamp and no frequency
    if (kind == 1 || kind == 2) begin
      logic [31:0] stamp;
      read_register(kind == 1 ? REG_PPS_STAMP : REG_BS_STAMP, stamp);
      if (state[16:0] != stamp[27:11] || (latest >= 0 && log_data[latest][20:0] != 21'd0)) begin
        fail($sformatf("%s: SYNC_STATE %08h against stamp %08h", label, state, stamp));
      end
      if (latest >= 0 && log_data[latest][48:21] != stamp[27:0]) begin
        fail($sformatf("%s: %s does not carry the stamp %08h", label, report_text(log_data[latest]), stamp));
      end
    end
  endtask

  task automatic expect_stamp(input logic [15:0] address, input longint event_lag, input string label);
    logic [31:0] value;
    longint      lag;
    read_register(address, value);
    lag = design_lag(value[27:12], value[11:0]);
    if (lag < event_lag - timebase_latency - TOLERANCE || lag > event_lag - timebase_latency + TOLERANCE) begin
      fail($sformatf("%s stamp %s, event at %s with %0d samples of latency",
                     label, position_text(lag), position_text(event_lag), timebase_latency));
    end
  endtask

  // The 32 peers (SL IDs 336 to 367, all S-PSS sequence 1) are installed
  // before the first flag, so the first occasion holds them all. They send
  // only their sync symbols, 105 samples apart, in sf1 alone. SL ID 337 out
  // of coverage ranks as a peer indirectly synchronized to GNSS, the others
  // as any other peer.
  task automatic run_sync();
    int          seen [32];
    logic [43:0] measured [32];
    int          occasions;
    int          detections;
    watchdog_ms = 3.5;

    // The Doppler shifts repeat every fourth peer, 420 samples on. With noise
    // of that period, one S-SSS and one phase on antenna B for all, each peer
    // from 5 to 29 meets the same signal as the peer four before it. The run
    // resolves no ID, so the S-SSS need not match the installed one. Starting
    // the train at +1.5 kHz gives the first S-PSS symbols of neighbouring
    // peers, 105 lags apart, enough power together to pass the pair threshold,
    // so a pairing of the two would show as an early DETECT.
    noise_period = 4 * 105 * 8;
    for (int k = 0; k < 32; k++) begin
      int s;
      s = add_source(336 + k, 200 + 105 * k, 1, 2, hypothesis_hz((k + 2) % 4), 0.45, 0.45, 1, 1'b1);
      source_phase[s][1] = 0.9;
      source_sss[s] = sss_slot[336];
    end
    reset_and_configure(CTL_BASE | CTL_PEER_RPT | CTL_DET_RPT, 1);
    write_register(REG_GNSS_TIMEOUT, 32'd1);
    write_register(REG_BS_TIMEOUT, 32'd1);
    for (int k = 0; k < 32; k++) install_peer(2 * k, 336 + k, (k + 2) % 4, 200 + 105 * k + CHAIN_DELAY, 0);
    expect_tracked(32, "32 peers written");

    // A coverage word is applied between the writes and the first rollover,
    // so that the count of tracked peers meets a short manager job before the
    // expiries. SL ID 338 ranks as any other peer in and out of coverage, so
    // the word changes no level.
    send_coverage({8'h00, 1'b1, 1'b1, 6'd4});
    wait_cycles(40);
    expect_tracked(32, "coverage word of peer 4");
    if (now_lag() >= lag_of(1, 0)) fail("peers installed after the first flag");
    wait_until(1, 100);
    calibrate_timebase();

    // GNSS and base station in both orders
    wait_until(1, 1200);
    pps_pulse();
    wait_until(1, 1300);
    expect_sync(1, 1, "GNSS first, GNSS appears");
    expect_stamp(REG_PPS_STAMP, pps_lag, "PPS");
    sync_bs_valid = 1'b1;
    bs_strobes = 1'b1;
    bs_strobe();
    wait_until(1, 1400);
    expect_stamp(REG_BS_STAMP, bs_strobe_lag, "base station");
    expect_sync(1, 1, "GNSS first, base station appears");
    write_register(REG_CONTROL, CTL_BASE | CTL_PEER_RPT | CTL_DET_RPT | CTL_BS_FIRST);
    wait_until(1, 1500);
    expect_sync(1, 2, "base station first");
    sync_bs_valid = 1'b0;
    bs_strobes = 1'b0;
    wait_until(1, 1650);
    expect_sync(4, 1, "base station first, base station gone");
    write_register(REG_CONTROL, CTL_BASE | CTL_PEER_RPT | CTL_DET_RPT);
    wait_until(1, 1800);
    expect_sync(1, 1, "GNSS first, GNSS alone");
    sync_bs_valid = 1'b1;
    bs_strobes = 1'b1;
    bs_strobe();

    // the edge at sf1.1200 is within GNSS_TIMEOUT after the boundary
    wait_until(2, 20);
    expect_sync(1, 1, "GNSS first, one subframe boundary after the PPS edge");
    wait_until(2, 100);
    write_register(REG_PEER_TIMEOUT, 32'd1);

    // GNSS has timed out by sf2.1500, the peers were measured in sf1
    wait_until(2, 1500);
    expect_sync(3, 3, "GNSS first, GNSS gone, peers above the base station");
    write_register(REG_CONTROL, CTL_BASE | CTL_PEER_RPT | CTL_DET_RPT | CTL_BS_FIRST);
    wait_until(2, 1650);
    expect_sync(1, 2, "base station first, peers present");
    sync_bs_valid = 1'b0;
    bs_strobes = 1'b0;
    wait_until(2, 1800);
    expect_sync(6, 3, "base station first, peers alone");

    // Peer 62 (SL ID 367) at index 3462 is detected at about sf2.30, after
    // the rollover, so its match counts in the occasion of sf2 and it stays
    // through the occasion of sf3. The others expire at the sf3 rollover.
    wait_until(3, 100);
    expect_sync(7, 3, "peers of sf1 expired, peer 62 detected in sf2", 62);
    for (int k = 0; k < 32; k++) begin
      logic [31:0] words [8];
      read_peer(2 * k, words);
      if (k == 31 && !words[0][31]) begin
        fail($sformatf("peer 62 (SL ID 367) at sf3 reads word 0 %08h, detected in sf2 and still valid expected",
                       words[0]));
      end else if (k != 31 && words[0][31]) begin
        fail($sformatf("peer %0d (SL ID %0d) at sf3 reads word 0 %08h, expired expected", 2 * k, 336 + k, words[0]));
      end
      if (k == 31 && words[6][15:0] != 16'(count_reports(RPT_OCCASION, 0) - 1)) begin
        fail($sformatf("peer 62 word 6 %08h, its match expected in the occasion of sf2 (count %0d)",
                       words[6], count_reports(RPT_OCCASION, 0) - 1));
      end
    end
    expect_tracked(1, "peers of sf1 expired");
    wait_until(4, 100);
    expect_sync(0, 0, "peers expired");
    expect_tracked(0, "peers expired");

    occasions = 0;
    foreach (seen[k]) seen[k] = 0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] == RPT_OCCASION && log_lag[r] >= lag_of(2, 0) && log_lag[r] < lag_of(2, 300)) begin
        if (design_lag(d[59:44], 12'd0) != lag_of(1, 0)) fail($sformatf("occasion at sf1 reported as %s", report_text(d)));
        occasions++;
        if (d[43:38] != 6'd32 || d[37:32] != 6'd0) fail($sformatf("32 peers due: %s", report_text(d)));
      end
      if (d[63:60] == RPT_PEER && log_lag[r] >= lag_of(2, 0) && log_lag[r] < lag_of(2, 300)) begin
        int index;
        index = int'(d[59:54]);
        if (index % 2 != 0 || int'(d[53:44]) != 336 + index / 2) begin
          fail($sformatf("PEER report for no installed peer: %s", report_text(d)));
        end else begin
          seen[index / 2]++;
          measured[index / 2] = d[43:0];
          if ($signed(d[43:32]) > 24 || $signed(d[43:32]) < -24) begin
            fail($sformatf("peer on its expected lag: %s", report_text(d)));
          end
        end
      end
    end
    if (occasions != 1) fail($sformatf("%0d OCCASION reports for the occasion at sf1", occasions));
    foreach (seen[k]) begin
      if (seen[k] != 1) fail($sformatf("peer %0d (SL ID %0d): %0d PEER reports for the sf1 occasion", 2 * k, 336 + k, seen[k]));
    end

    // Peers that meet the same signal must report the same timing, frequency
    // and power, whichever capture slot holds them.
    for (int k = 9; k <= 29; k++) begin
      if (seen[k] == 1 && seen[k - 4] == 1 && measured[k] != measured[k - 4]) begin
        fail($sformatf("SL IDs %0d and %0d on the same signal: timing %0d and %0d, frequency %0d and %0d, power %0d and %0d",
                       336 + k - 4, 336 + k, $signed(measured[k - 4][43:32]), $signed(measured[k][43:32]),
                       $signed(measured[k - 4][31:16]), $signed(measured[k][31:16]),
                       measured[k - 4][15:0], measured[k][15:0]));
      end
    end

    // The first SYNC report comes at the first occasion, before any
    // measurement, with the installed position and frequency of peer 2.
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_SYNC) continue;
      if (d[59:21] != {3'd3, 2'd3, 6'd2, 16'd0, 12'd312} || d[20:0] != 21'd0) begin
        fail($sformatf("first SYNC report %s, expected peer 2 at its installed position 312", report_text(d)));
      end
      break;
    end

    // The S-SSBs of one sequence overlap four deep, which can hide one and
    // move the strongest hypothesis, so only strays and repeats are failed.
    detections = count_reports(RPT_DETECT, 0);
    note($sformatf("%0d DETECT reports for 32 overlapping S-SSBs", detections));
    if (detections == 0) fail("no DETECT for 32 overlapping S-SSBs");
    check_no_stray_detect(0);
  endtask

  // ==========================================================================
  // Run: newpeers
  // ==========================================================================

  task automatic run_newpeers();
    logic [31:0] words [8];
    int          s_tracked;
    int          s_new [2];
    int          occasions;
    longint      deadline;
    logic [31:0] positions [$];
    watchdog_ms = 4.5;
    s_tracked = add_source(400, 150, 1, 6, -1500.0, 1.0, 1.0, 1, 1'b1);

    // The tracked peer stands still 3 input samples (0.375 lag) after its lag.
    source_first[s_tracked] += 3;
    source_end[s_tracked] += 3;
    s_new[0] = add_source(17, 700, 1, 6, 1500.0, 1.0, 1.0, 1, 1'b1);
    s_new[1] = add_source(342, 1250, 1, 6, 4500.0, 1.0, 1.0, 1, 1'b1);
    reset_and_configure(CTL_BASE | CTL_SSS | CTL_PEER_RPT | CTL_DET_RPT, 1);
    wait_until(1, 100);
    calibrate_timebase();

    // The occasion count has counted the OCCASION reports since reset. With
    // SSS_REVISIT at its reset value of 8, peer 20 written as last checked at
    // count - 7 is 8 occasions old at the next rollover and due then.
    while (count_reports(RPT_OCCASION, 0) < 1 && now_lag() < lag_of(1, 1000)) pause(100);
    occasions = count_reports(RPT_OCCASION, 0);
    install_peer(20, 400, 1, 150 + CHAIN_DELAY, occasions - 7);
    expect_tracked(1, "peer 20 written");
    while (count_reports(RPT_OCCASION, 0) < occasions + 1 && now_lag() < lag_of(2, 1000)) pause(100);
    read_peer(20, words);
    if (words[4][7:0] != 8'd8 || words[4][31:16] != 16'(occasions - 7)) begin
      fail($sformatf("peer 20 word 4 %08h after the rollover, written as checked at count %0d of %0d",
                     words[4], occasions - 7, occasions));
    end

    // Peer 20 is captured and merged in sf2, sf3 and sf4, and word 1 is read
    // after each merge. New peaks are found in sf1, then one S-SSS target is
    // served in each of sf2, sf3 and sf4. Each new peak becomes tracked with
    // its SSS report, which comes after index 1400.
    positions.push_back(words[1]);
    for (int subframe = 2; subframe <= 4; subframe++) begin
      wait_until(subframe, 900);
      read_peer(20, words);
      positions.push_back(words[1]);
      expect_tracked(1 + int'(find_sss(s_new[0], now_lag()) >= 0) + int'(find_sss(s_new[1], now_lag()) >= 0),
                     $sformatf("peer 20 and the new peaks identified by sf%0d.900", subframe));
    end
    check_settled(20, positions, 1);
    deadline = lag_of(4, 2100);
    while (now_lag() < deadline &&
           (find_sss(s_tracked, deadline) < 0 || find_sss(s_new[0], deadline) < 0 || find_sss(s_new[1], deadline) < 0)) begin
      pause(600);
    end
    check_sss(s_new[0], deadline);
    check_sss(s_new[1], deadline);
    check_sss(s_tracked, deadline);
    check_no_other_sss(0);
    expect_tracked(3, "peer 20 checked, both new peaks tracked");
  endtask

  // ==========================================================================
  // Run: replace
  // ==========================================================================

  task automatic run_replace();
    logic [31:0] words [8];
    longint      identified;
    longint      deadline;
    int          s_new;
    int          replaced;
    int          tracked;
    int          peer_reports;
    bit          marked;
    watchdog_ms = 5.0;
    s_new = add_source(17, 151, 1, 6, 1500.0, 1.0, 1.0, 1, 1'b1);
    reset_and_configure(CTL_BASE | CTL_SSS | CTL_PEER_RPT | CTL_DET_RPT, 1);
    write_register(REG_SSS_REVISIT, 32'd1);
    install_peer(9, 0, 2, 150 + CHAIN_DELAY, 0);
    expect_tracked(1, "SL ID 0 written");
    if (now_lag() >= lag_of(1, 0)) fail("registers and peer written after the first flag");
    wait_until(1, 40);
    calibrate_timebase();

    // Tracked SL ID 0 is due at the first rollover, and SL ID 17 sends one lag
    // later on the same sequence. The first check marks the old entry and
    // then creates a tracked entry for SL ID 17 in a job of its own, so the
    // count is read 600 cycles after the mark is first seen. The old entry
    // goes once a second check, an occasion later, finds another ID.
    deadline = lag_of(3, 1000);
    words[0] = 32'h8000_0000;
    marked = 1'b0;
    while (now_lag() < deadline && words[0][31] && words[0][29:20] == 10'd0) begin
      pause(600);
      read_peer(9, words);
      if (!marked && words[0][31] && words[0][7]) begin
        marked = 1'b1;
        pause(600);
        expect_tracked(2, "SL ID 0 marked, SL ID 17 created");
      end
    end
    if (!marked) fail("SL ID 0 never read with its ID mismatch mark");
    identified = find_sss(s_new, deadline);
    if (identified < 0) begin
      fail("SL ID 17 in place of tracked SL ID 0 was not identified");
    end else begin
      note($sformatf("SL ID 17 identified at %s", position_text(identified)));
    end

    replaced = 0;
    tracked = 0;
    peer_reports = 0;
    for (int index = 0; index < 64; index++) begin
      read_peer(index, words);
      if (words[0][31] && words[0][30]) tracked++;
      if (words[0][31] && int'(words[0][29:20]) == 0) begin
        fail($sformatf("peer %0d still holds SL ID 0: %08h %08h", index, words[0], words[1]));
      end
      if (words[0][31] && int'(words[0][29:20]) == 17) begin
        replaced++;
        if (int'(words[1][11:0]) < 151 + CHAIN_DELAY - TOLERANCE || int'(words[1][11:0]) > 151 + CHAIN_DELAY + TOLERANCE) begin
          fail($sformatf("peer %0d with SL ID 17 expects index %0d", index, words[1][11:0]));
        end
      end
    end
    if (replaced != 1) fail($sformatf("%0d valid entries hold SL ID 17", replaced));
    expect_tracked(tracked, "SL ID 0 removed");
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] == RPT_PEER && int'(d[53:44]) == 17) peer_reports++;
    end
    if (peer_reports == 0) fail("no PEER report for SL ID 17");
  endtask

  // ==========================================================================
  // Run: periodend
  // ==========================================================================

  // SL ID 17 lies at index 3698 of every subframe, so its second S-PSS ends
  // in the next subframe and its detection arrives after the rollover. It is
  // written as a tracked peer ten occasions past its last check, overdue at
  // every rollover until it is checked. SL ID 400 at index 669 matches no
  // entry and waits behind it.
  task automatic run_periodend();
    logic [31:0] words [8];
    longint      deadline;
    int          s_edge;
    int          s_new;
    int          streamed;
    int          peer_reports;
    watchdog_ms = 3.5;
    s_edge = add_source(17, 3698 - CHAIN_DELAY, 1, 4, -1500.0, 1.0, 0.8, 1, 1'b1);
    s_new = add_source(400, 669 - CHAIN_DELAY, 1, 4, 1500.0, 0.8, 1.0, 1, 1'b1);
    reset_and_configure(CTL_BASE | CTL_SSS | CTL_SAMPLES | CTL_PEER_RPT | CTL_DET_RPT, 1);
    write_register(REG_SSS_REVISIT, 32'd2);
    write_register(REG_PEER_TIMEOUT, 32'd255);
    install_peer(12, 17, 1, 3698, -10);
    if (now_lag() >= lag_of(1, 0)) fail("registers and peer written after the first flag");
    wait_until(1, 100);
    calibrate_timebase();

    // the S-SSB of sf1.3698 completes in the occasion of sf2
    deadline = lag_of(3, 2000);
    while (now_lag() < deadline && (find_sss(s_edge, deadline) < 0 || find_sss(s_new, deadline) < 0)) pause(600);

    check_detect(s_edge, 0, 2'b11);
    check_detect(s_edge, 1, 2'b11);
    check_detect(s_new, 0, 2'b11);
    check_detect(s_new, 1, 2'b11);
    check_sss(s_edge, lag_of(3, 0));
    check_sss(s_new, deadline);
    check_no_other_sss(0);

    // sample stream of the overdue peer's S-SSB, across the subframe edge
    if (streams_aborted != 0) fail($sformatf("%0d sample streams aborted with smp_ready high", streams_aborted));
    streamed = 0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_SSS || int'(d[59:50]) != 17) continue;
      foreach (stream_ends[e]) begin
        if (stream_ends[e] > log_lag[r] && stream_ends[e] <= report_lag(d) + SSB_LAGS) streamed++;
      end
    end
    if (streamed == 0) fail("no complete sample stream for SL ID 17 at the period end");

    // tracking of the overdue peer
    peer_reports = 0;
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_PEER || int'(d[59:54]) != 12) continue;
      peer_reports++;
      if (int'(d[53:44]) != 17 || $signed(d[43:32]) > PEER_TIMING_LIMIT || $signed(d[43:32]) < -PEER_TIMING_LIMIT) begin
        fail($sformatf("peer 12 on its own lag: %s", report_text(d)));
      end
    end
    if (peer_reports == 0) fail("no PEER report for peer 12 at the period end");
    read_peer(12, words);
    if (!words[0][31] || !words[0][30] || int'(words[0][29:20]) != 17
        || int'(words[1][11:0]) < 3698 - TOLERANCE || int'(words[1][11:0]) > 3698 + TOLERANCE) begin
      fail($sformatf("peer 12 reads %08h %08h, SL ID 17 tracked at index 3698 expected", words[0], words[1]));
    end
    if (words[4][31:16] == 16'hFFF6) fail($sformatf("peer 12 word 4 %08h, never checked", words[4]));
  endtask

  // ==========================================================================
  // Run: pairing
  // ==========================================================================

  // The split S-SSB of the pairing run must reach the detector as intended,
  // so the chain model confirms the case first. Its first S-PSS gives
  // candidates at the two copies, the earlier with both antennas and the
  // larger B, the later with antenna A alone. Only the later one meets the
  // pair condition with the second symbol 136 lags after it, because the
  // PSBCH on antenna B adds energy to the earlier one and little power.
  function automatic void check_split_case(input longint first, input int seq, input int threshold);
    longint     lags [$];
    logic [1:0] present [$];
    longint     best [4];
    longint     energy [4];
    bit         peak [4];
    lags = '{first, first + 2, first + 2 + SYMBOL_LAGS - 1, first + 1};
    present = '{2'b11, 2'b01, 2'b01, 2'b01};
    foreach (lags[k]) begin
      longint power [4];
      int     doppler;
      view_lag(seq, lags[k], present[k], power, best[k], doppler, peak[k]);
      energy[k] = window_energy(present[k], lags[k]);
      if (k < 3 && (!peak[k] || 2 * best[k] < threshold * energy[k])) begin
        fail($sformatf("split S-SSB: model has no candidate at %s (P %0d, E %0d)",
                       position_text(lags[k]), best[k], energy[k]));
      end
    end
    note($sformatf("split S-SSB model: P %0d %0d %0d, E %0d %0d %0d, pair sums %0d and %0d against %0d and %0d",
                   best[0], best[1], best[2], energy[0], energy[1], energy[2],
                   best[0] + best[2], best[1] + best[2],
                   threshold * (energy[0] + energy[2]), threshold * (energy[1] + energy[2])));
    if (peak[3]) fail("split S-SSB: model has a candidate between the two copies");
    if (best[0] <= best[1]) fail("split S-SSB: model gives the later copy the larger P1");
    if (best[0] + best[2] >= threshold * (energy[0] + energy[2])) begin
      fail("split S-SSB: model pairs the earlier copy");
    end
    if (best[1] + best[2] < threshold * (energy[1] + energy[2])) begin
      fail("split S-SSB: model does not pair the later copy");
    end
  endfunction

  // Symbol 0 of each S-SSB carries the PSBCH and a copy of the S-PSS at half
  // its amplitude, so the lag one symbol before the first S-PSS is always a
  // candidate of the same sequence. Only symbols 0 to 4 are sent. The first
  // two S-SSBs are searched on both antennas at THRESHOLD 16 and 18, the
  // last two on antenna A alone at THRESHOLD 24. A newly enabled antenna
  // waits for the next flag, so antenna B is dropped rather than added.
  //
  // Between them a split S-SSB (SL ID 0) is searched at SPLIT_THRESHOLD.
  // RXCLK_B stops one sample after the window of its first copy is full, so
  // that antenna B is present for that copy and dropped for the second one.
  localparam int SPLIT_THRESHOLD = 106;

  task automatic run_pairing();
    int          sources [4];
    int          ids [4];
    int          places [4];
    int          split;
    longint      first;
    logic [63:0] d;
    watchdog_ms = 1.5;
    ids = '{100, 400, 671, 17};
    places = '{300, 1000, 2400, 3100};
    foreach (sources[k]) begin
      sources[k] = add_source(ids[k], places[k], 1, 2, hypothesis_hz((k + 2) % 4), 1.0, 1.0, 1, 1'b1);
      source_lead[sources[k]] = 0.5;
    end
    split = add_source(0, 1700, 1, 2, 1500.0, 0.75, 1.0, 1, 1'b1);
    source_split[split] = 0.8;
    first = expected_lag(split, 0);
    chain_record = 1'b1;
    reset_and_configure(CTL_BASE | CTL_DET_RPT, 1);
    write_register(REG_THRESHOLD, 32'd16);
    wait_until(1, 100);
    calibrate_timebase();

    wait_until(1, 800);
    write_register(REG_THRESHOLD, 32'd18);
    wait_until(1, 1450);
    write_register(REG_THRESHOLD, 32'(SPLIT_THRESHOLD));

    // B's last pair is input 8 (first + 128) of the subframe, which completes
    // index first + 127, the end of the first copy's window
    allow_error(ERR_ANT_DROPPED_B, 1'b1);
    wait_until(1, int'(first % SUBFRAME_LAGS) + 128);
    #(RX_PERIOD);
    rx_running[1] = 1'b0;

    wait_until(1, 2245);
    write_register(REG_CONTROL, CTL_SEARCH | CTL_ANT_A | CTL_DET_RPT);
    write_register(REG_THRESHOLD, 32'd24);
    rx_running[1] = 1'b1;
    wait_until(1, 3600);

    foreach (sources[k]) begin
      longint early;
      check_detect(sources[k], 0, k < 2 ? 2'b11 : 2'b01);
      early = expected_lag(sources[k], 0) - SYMBOL_LAGS;
      for (int r = 0; r < log_data.size(); r++) begin
        d = log_data[r];
        if (d[63:60] != RPT_DETECT) continue;
        if (report_lag(d) >= early - TOLERANCE && report_lag(d) <= early + TOLERANCE) begin
          fail($sformatf("SL ID %0d at %s paired one symbol early: %s",
                         ids[k], position_text(expected_lag(sources[k], 0)), report_text(d)));
        end
      end
      d = slot_detect(sources[k], 0);
      if (d != '0) check_detect_metric(d, d[56:55]);
    end

    // The split S-SSB's DETECT must carry the later copy, the only one that
    // pairs, although the earlier copy has the larger P1.
    if (error_seen[ERR_ANT_DROPPED_B] != 1) begin
      fail($sformatf("%0d ANT_DROPPED_B for the stop of RXCLK_B, one expected", error_seen[ERR_ANT_DROPPED_B]));
    end
    check_split_case(first, source_sequence(split), SPLIT_THRESHOLD);

    // The earlier copy leaves the later one its best power on a neighbouring
    // hypothesis, which the metric check confirms from the model.
    exact_hypothesis = 1'b0;
    check_detect(split, 0, 2'b01);
    exact_hypothesis = 1'b1;
    d = slot_detect(split, 0);
    if (d != '0 && report_lag(d) != first + 2) begin
      fail($sformatf("split S-SSB at %s: DETECT carries %s, the copy at %s expected",
                     position_text(first), position_text(report_lag(d)), position_text(first + 2)));
    end
    if (d != '0) check_detect_metric(d, 2'b01);
  endtask

  // ==========================================================================
  // Part: takeover
  // ==========================================================================

  // A group of nine sync-only S-SSBs fills the pairing table so that a new
  // candidate needs an entry at the lag at which the pair of S-SSB A is
  // reported. A's S-PSS fades between its symbols, so its second symbol
  // pairs on the first one's margin and its entry holds the least margin of
  // the table. Seven S-SSBs of sequence 1 start 3 lags after A's second
  // symbol and hold the other entries. The first S-PSS of S-SSB B, of
  // sequence 0, lies 138 lags after A's second symbol and takes A's entry.
  // Entry 0 of a group is A, entries 1 to 7 the sequence 1 S-SSBs, entry 8 B.
  localparam int TAKEOVER_SIZE  = 9;
  localparam int TAKEOVER_SHIFT = 10;

  int  takeover_sources [$];
  int  takeover_thresholds [$];

  // Port RMS of 60 to 120 per component, offsets within 5.7 kHz
  real takeover_level [TAKEOVER_SIZE]   = '{1.25, 1.19, 1.50, 1.85, 1.72, 1.25, 1.28, 1.53, 1.20};
  real takeover_doppler [TAKEOVER_SIZE] = '{2605.0, -887.0, -4347.0, 3499.0, -3674.0, -2449.0, 2186.0,
                                            656.0, 2180.0};

  function automatic void add_takeover_group(input int subframe, input int first, input int spacing,
                                             input int threshold, input real rise, input real fall,
                                             input int id_a, input int id_b, input int id_spread);
    for (int k = 0; k < TAKEOVER_SIZE; k++) begin
      int id;
      int place;
      int s;
      if (k == 0) begin
        id = id_a;
        place = first;
      end else if (k == TAKEOVER_SIZE - 1) begin
        id = id_b;
        place = first + 2 * SYMBOL_LAGS + 1;
      end else begin
        id = id_spread + k - 1;
        place = first + SYMBOL_LAGS + 3 + spacing * (k - 1);
      end
      s = add_source(id, place - CHAIN_DELAY, subframe, subframe + 1, takeover_doppler[k],
                     takeover_level[k], takeover_level[k], 1, 1'b1);
      takeover_sources.push_back(s);
    end
    source_fade[takeover_sources[takeover_sources.size() - TAKEOVER_SIZE]] = '{rise, fall};
    takeover_thresholds.push_back(threshold);
  endfunction

  // The chain model confirms each group before its reports are judged: every
  // S-PSS symbol named above is a candidate, A's symbols pair, and A's second
  // symbol has a lower margin P - T E than each first symbol of sequence 1.
  function automatic void check_takeover_cases();
    longint first_best;
    longint first_energy;
    longint fade_margin;
    first_best = 0;
    first_energy = 0;
    fade_margin = 0;
    for (int step = 0; step < takeover_sources.size() + takeover_sources.size() / TAKEOVER_SIZE; step++) begin
      int         g;
      int         k;
      int         threshold;
      longint     lag;
      longint     power [4];
      longint     best;
      longint     energy;
      longint     margin;
      int         doppler;
      bit         peak;
      g = step / (TAKEOVER_SIZE + 1);
      k = step % (TAKEOVER_SIZE + 1);
      threshold = takeover_thresholds[g];
      if (k <= 1) lag = expected_lag(takeover_sources[g * TAKEOVER_SIZE], 0) + k * SYMBOL_LAGS;
      else lag = expected_lag(takeover_sources[g * TAKEOVER_SIZE + k - 1], 0);
      view_lag(k >= 2 && k < TAKEOVER_SIZE ? 1 : 0, lag, 2'b11, power, best, doppler, peak);
      energy = window_energy(2'b11, lag);
      margin = best - threshold * energy;
      note($sformatf("takeover model: %s, seq %0d, P %0d, E %0d, margin %0d",
                     position_text(lag), k >= 2 && k < TAKEOVER_SIZE ? 1 : 0, best, energy, margin));
      if (!peak || 2 * best < threshold * energy) begin
        fail($sformatf("takeover model: no candidate at %s at THRESHOLD %0d (P %0d, E %0d)",
                       position_text(lag), threshold, best, energy));
      end
      if (k == 0) begin
        first_best = best;
        first_energy = energy;
      end else if (k == 1) begin
        fade_margin = margin;
        if (first_best + best < threshold * (first_energy + energy)) begin
          fail($sformatf("takeover model: S-SSB A at %s does not pair", position_text(lag - SYMBOL_LAGS)));
        end
      end else if (k < TAKEOVER_SIZE && margin <= fade_margin) begin
        fail($sformatf("takeover model: first symbol at %s has margin %0d, not above A's second symbol (%0d)",
                       position_text(lag), margin, fade_margin));
      end
    end
  endfunction

  // A's DETECT carries its own first symbol exactly, since A is alone on the
  // decimated grid there, and every DETECT metric is P1 + P2 of the model.
  // Only A's DETECT is required. The table stays full through the second
  // symbols of sequence 1, so the rule gives entries of B and of sequence 1
  // away by margins that differ by a few percent and move with the noise.
  function automatic void check_takeover_reports();
    for (int n = 0; n < takeover_sources.size(); n++) begin
      int          s;
      logic [63:0] d;
      s = takeover_sources[n];
      if (n % TAKEOVER_SIZE == 0) check_detect(s, 0, 2'b11);
      d = slot_detect(s, 0);
      if (d == '0) continue;
      if (int'(d[59]) != source_sequence(s)) begin
        fail($sformatf("SL ID %0d at %s: %s has the wrong sequence",
                       source_id[s], position_text(expected_lag(s, 0)), report_text(d)));
      end
      if (n % TAKEOVER_SIZE == 0 && report_lag(d) != expected_lag(s, 0)) begin
        fail($sformatf("S-SSB A at %s: DETECT carries %s", position_text(expected_lag(s, 0)),
                       position_text(report_lag(d))));
      end
      check_detect_metric(d, 2'b11);
    end
    for (int r = 0; r < log_data.size(); r++) begin
      logic [63:0] d;
      d = log_data[r];
      if (d[63:60] != RPT_DETECT) continue;
      for (int g = 0; g < takeover_thresholds.size(); g++) begin
        longint second;
        second = expected_lag(takeover_sources[g * TAKEOVER_SIZE], 0) + SYMBOL_LAGS;
        if (report_lag(d) >= second - TOLERANCE && report_lag(d) <= second + TOLERANCE) begin
          fail($sformatf("DETECT at the second S-PSS symbol of S-SSB A at %s: %s",
                         position_text(second - SYMBOL_LAGS), report_text(d)));
        end
      end
    end
  endfunction

  // The part follows the pairing run and uses its chain record, which holds
  // sf1 to sf4. Two groups share sf2, at indices 700 and 2106.
  task automatic run_takeover();
    watchdog_ms = 1.2;
    source_count = 0;
    exact_hypothesis = 1'b0;
    add_takeover_group(2, 700, 17, 17, 1.52, 0.53, 0, 335, 343);
    add_takeover_group(2, 2106, 17, 17, 1.52, 0.53, 17, 100, 336);
    reset_and_configure(CTL_BASE | CTL_DET_RPT, 1);
    write_register(REG_WINDOW_SHIFT, 32'(TAKEOVER_SHIFT));
    write_register(REG_THRESHOLD, 32'd17);
    chain_shift = TAKEOVER_SHIFT;
    wait_until(2, 100);
    calibrate_timebase();
    wait_until(2, 2900);

    // The pairing run's checks cached the ring before sf2 was recorded.
    for (int a = 0; a < 2; a++) begin
      ring_value[a][0].delete();
      ring_value[a][1].delete();
    end
    check_takeover_cases();
    check_takeover_reports();
    check_no_stray_detect(0);
    exact_hypothesis = 1'b1;
  endtask

  // ==========================================================================
  // Run: window
  // ==========================================================================

  // DC on both ports puts bit 6 of every derotated sample at WINDOW_SHIFT 7,
  // where rounding and truncation differ. Peers 4 and 9 are written at count
  // 0 with no detection after it, so the capture of sf1 merges and that of
  // sf2 does not. Peers 20 to 22 carry the IDs next to the class boundary.
  task automatic run_window();
    logic [31:0] first_words [2][8];
    logic [31:0] last_words [2][8];
    logic [31:0] words [8];
    peer_state_t peers [2];
    int          levels [2][3];
    int          expected_levels [2][3];
    int          sample;
    watchdog_ms = 2.0;
    quiet_ports = 1'b1;
    port_offset = '{13, 5};
    chain_record = 1'b1;
    chain_shift = 7;
    peers[0] = '{entry: 4, id: 100, doppler: 1, index: 300, fraction: 0,
                 frequency: 0, filtered: 0, power: 0, result: '0};
    peers[1] = '{entry: 9, id: 400, doppler: 2, index: 700, fraction: 0,
                 frequency: 0, filtered: 0, power: 0, result: '0};
    reset_and_configure(CTL_ANT_A | CTL_ANT_B | CTL_PEER_RPT, 1);
    write_register(REG_WINDOW_SHIFT, 32'd7);
    write_register(REG_PEER_TIMEOUT, 32'd255);
    write_register(REG_SSS_REVISIT, 32'd255);
    foreach (peers[p]) install_peer(peers[p].entry, peers[p].id, peers[p].doppler, peers[p].index, 0);
    install_peer(20, 337, 2, 1500, 0);
    install_peer(21, 337, 2, 1800, 0);
    install_peer(22, 336, 2, 2100, 0);
    send_coverage({8'h00, 1'b1, 1'b1, 6'd21});
    if (now_lag() >= lag_of(1, 0)) fail("registers and peers written after the first flag");
    wait_until(1, 100);
    calibrate_timebase();

    // levels in the GNSS-based order after the sf1 rollover, then in the
    // base-station-based order after the sf2 rollover
    expected_levels = '{'{3, 7, 7}, '{6, 7, 7}};
    while (count_reports(RPT_OCCASION, 0) < 1 && now_lag() < lag_of(1, 1000)) pause(100);
    for (int k = 0; k < 3; k++) begin
      read_peer(20 + k, words);
      levels[0][k] = int'(words[4][15:8]);
    end
    write_register(REG_CONTROL, CTL_ANT_A | CTL_ANT_B | CTL_PEER_RPT | CTL_BS_FIRST);

    wait_until(1, 1100);
    foreach (peers[p]) read_peer(peers[p].entry, first_words[p]);
    while (count_reports(RPT_OCCASION, 0) < 2 && now_lag() < lag_of(2, 1000)) pause(100);
    for (int k = 0; k < 3; k++) begin
      read_peer(20 + k, words);
      levels[1][k] = int'(words[4][15:8]);
    end
    wait_until(2, 1100);
    foreach (peers[p]) read_peer(peers[p].entry, last_words[p]);

    for (int order = 0; order < 2; order++) begin
      for (int k = 0; k < 3; k++) begin
        if (levels[order][k] != expected_levels[order][k]) begin
          fail($sformatf("SL ID %0d%s in the %s order: level %0d, expected %0d", k == 2 ? 336 : 337,
                         k == 1 ? " in coverage" : (k == 0 ? " out of coverage" : ""),
                         order == 0 ? "GNSS-based" : "base-station-based", levels[order][k],
                         expected_levels[order][k]));
        end
      end
    end

    // the stimulus sets bit 6 of the derotated samples
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 2; c++) begin
        sample = ring_sample(a, c, lag_of(1, 600));
        if (((sample >>> 6) & 1) == 0) fail($sformatf("derotated sample %0d of antenna %0d has bit 6 clear", sample, a));
      end
    end
    note($sformatf("derotated samples %0d and %0d, lane samples %0d and %0d", ring_sample(0, 0, lag_of(1, 600)),
                   ring_sample(0, 1, lag_of(1, 600)), lane_sample(ring_sample(0, 0, lag_of(1, 600))),
                   lane_sample(ring_sample(0, 1, lag_of(1, 600)))));

    // the sf1 capture merges, the sf2 capture is kept in word 7 unmerged
    foreach (peers[p]) begin
      peer_state_t merged;
      logic [30:0] kept;
      logic [31:0] expected [8];
      merged = merge_capture(peers[p], 1);
      kept = capture_result(4 * (merged.id / 336) + merged.doppler, lag_of(2, merged.index), 2'b11);
      expected[1] = {4'(merged.fraction), 16'd0, 12'(merged.index)};
      expected[2] = 32'(merged.frequency);
      expected[3] = {16'(merged.power), 16'(merged.filtered)};
      expected[7] = {1'b0, merged.result};
      foreach (expected[w]) begin
        if (w == 0 || (w > 3 && w < 7)) continue;
        if (first_words[p][w] != expected[w]) begin
          fail($sformatf("peer %0d word %0d after the sf1 merge reads %08h, expected %08h",
                         merged.entry, w, first_words[p][w], expected[w]));
        end
      end
      expected[7] = {1'b1, kept};
      foreach (expected[w]) begin
        if (w == 0 || (w > 3 && w < 7)) continue;
        if (last_words[p][w] != expected[w]) begin
          fail($sformatf("peer %0d word %0d after the unmerged sf2 capture reads %08h, expected %08h",
                         merged.entry, w, last_words[p][w], expected[w]));
        end
      end
      // written fields at the sf1 rollover, the merge at the sf2 rollover
      for (int r = 0; r < log_data.size(); r++) begin
        logic [63:0] d;
        logic [59:0] report;
        d = log_data[r];
        if (d[63:60] != RPT_PEER || int'(d[59:54]) != merged.entry) continue;
        if (log_lag[r] >= lag_of(1, 0) && log_lag[r] < lag_of(1, 300)) begin
          report = expected_peer_report(peers[p]);
        end else if (log_lag[r] >= lag_of(2, 0) && log_lag[r] < lag_of(2, 300)) begin
          report = expected_peer_report(merged);
        end else begin
          fail($sformatf("%s at %s, none expected there", report_text(d), position_text(log_lag[r])));
          continue;
        end
        if (d[59:0] != report) fail($sformatf("%s, expected %s", report_text(d), report_text({RPT_PEER, report})));
      end
    end
  endtask

  // ==========================================================================
  // Run: leave
  // ==========================================================================

  task automatic expect_timebase(input string label);
    longint lag;
    longint bench_lag;
    read_timebase(lag, bench_lag);
    if (bench_lag - lag < timebase_latency - 2 || bench_lag - lag > timebase_latency + 2) begin
      fail($sformatf("%s: TIMEBASE reads %s at input %s", label, position_text(lag), position_text(bench_lag)));
    end
  endtask

  task automatic expect_absent(input string label);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[1:0] != 2'b00) fail($sformatf("%s: STATUS %08h, neither antenna expected", label, status));
  endtask

  // Both antennas leave while a pair waits for its report, through both
  // receive resets in sf2 and through CONTROL in sf3, and return at the next
  // flag. In sf1 both ports lose one input pair, so that index 3839 never
  // comes and the S-SSB at index 3500 is reported across the skipped index.
  // A neighbouring hypothesis passes, since it loses only about 3% of the
  // power and a lost pair shifts the samples by 1/8. The S-PSS lies 26 to
  // 30 dB above the noise, at 700 to 1,024 RMS after the derotator, so
  // WINDOW_SHIFT is 8.
  task automatic run_leave();
    int          s_reset;
    int          s_skip;
    int          s_control;
    longint      first;
    logic [63:0] d;
    watchdog_ms = 5.0;
    exact_hypothesis = 1'b0;
    s_reset = add_source(17, 440, 1, 3, 1500.0, 1.0, 0.7);
    s_skip = add_source(100, 3493, 1, 2, -1500.0, 0.8, 1.0, 1, 1'b1);
    s_control = add_source(400, 1396, 3, 5, 4500.0, 0.7, 1.0);
    reset_and_configure(CTL_BASE | CTL_DET_RPT, 1);
    write_register(REG_THRESHOLD, 32'd32);
    write_register(REG_WINDOW_SHIFT, 32'd8);
    wait_until(1, 100);
    calibrate_timebase();

    // one input pair lost on both ports
    wait_until(1, 2400);
    rx_skip = '{1, 1};
    wait_until(2, 150);
    expect_timebase("after the skipped index");

    // both receive resets once the window holds first + 352
    first = expected_lag(s_reset, 1) % SUBFRAME_LAGS;
    wait_until(2, int'(first + 352 + timebase_latency));
    allow_error(ERR_ANT_DROPPED_A, 1'b1);
    allow_error(ERR_ANT_DROPPED_B, 1'b1);
    rxa_rst_n = 1'b0;
    #(RX_QUARTER);
    rxb_rst_n = 1'b0;
    #400.0;
    rxa_rst_n = 1'b1;
    #(RX_QUARTER);
    rxb_rst_n = 1'b1;
    wait_until(2, int'(first + 600));
    expect_absent("after both receive resets");
    wait_until(3, 150);
    expect_status(4'b1111, "back after both receive resets");
    expect_timebase("back after both receive resets");
    allow_error(ERR_ANT_DROPPED_A, 1'b0);
    allow_error(ERR_ANT_DROPPED_B, 1'b0);

    // both antennas disabled once the window holds first + 371
    first = expected_lag(s_control, 0) % SUBFRAME_LAGS;
    wait_until(3, int'(first + 371 + timebase_latency));
    write_register(REG_CONTROL, CTL_SEARCH | CTL_DET_RPT);
    expect_absent("CONTROL 0x81");
    wait_cycles(300);
    write_register(REG_CONTROL, CTL_BASE | CTL_DET_RPT);
    wait_until(4, 150);
    expect_status(4'b1111, "back after CONTROL 0x81");
    expect_timebase("back after CONTROL 0x81");

    // the S-SSB at sf4.1403 is reported about 408 samples on
    wait_until(4, 2000);
    check_detect(s_reset, 0, 2'b11);
    check_detect(s_reset, 1, 2'b11);
    check_detect(s_skip, 0, 2'b11);
    check_detect(s_control, 0, 2'b11);
    check_detect(s_control, 1, 2'b11);
    check_no_stray_detect(0);

    // A clean source on the decimated grid peaks on its own lag, so the
    // pair across the skipped index must carry that lag exactly.
    d = slot_detect(s_skip, 0);
    if (d != '0 && report_lag(d) != expected_lag(s_skip, 0)) begin
      fail($sformatf("SL ID %0d at %s, reported across a skipped index: DETECT carries %s",
                     source_id[s_skip], position_text(expected_lag(s_skip, 0)), position_text(report_lag(d))));
    end
  endtask

  // ==========================================================================
  // Run: ssstime
  // ==========================================================================

  // The detector starts when the writer passes first + 401, the end of the
  // S-SSS symbol, and has its result about 7,150 cycles (93 us) later
  // (specification, section 5.1). The bound adds 40 cycles for the report
  // path and the variation of the start, far less than the 140 cycles
  // (7 samples) to a start at the DETECT, about first + 408.
  localparam int SSS_REPORT_BOUND = 7190;

  // read pipeline depth of the sample output (specification, section 7.2)
  localparam int READ_DEPTH = 4;

  bit  word_timing = 1'b0;
  real word_times [$];

  always @(posedge core_clk) begin
    if (word_timing && core_rst_n && smp_valid && smp_ready) word_times.push_back($realtime);
  end

  // input pair that completes a decimated index at the ports
  function automatic real lag_time(input longint lag);
    return sample_time(8 * lag + 1);
  endfunction

  // Four S-SSBs, one a subframe, each written before the first flag as an
  // untracked candidate in entries 1 to 4, which the manager serves in entry
  // order, one an occasion. The S-PSS lies 19 to 24 dB above the noise, at
  // 300 to 500 RMS after the derotator, so WINDOW_SHIFT is 7.
  task automatic run_ssstime();
    int          sources [4];
    int          ids [4];
    int          places [4];
    real         dopplers [4];
    real         gains [4][2];
    longint      firsts [$];
    real         reported [$];
    real         latency;
    int          served;
    watchdog_ms = 4.2;
    ids = '{17, 400, 100, 671};
    places = '{331, 798, 1277, 1590};
    dopplers = '{1500.0, -1500.0, 4500.0, -4500.0};
    gains = '{'{0.5, 0.3}, '{0.3, 0.5}, '{0.4, 0.4}, '{0.45, 0.35}};
    foreach (sources[k]) begin
      sources[k] = add_source(ids[k], places[k] - CHAIN_DELAY, k + 1, k + 2, dopplers[k], gains[k][0], gains[k][1]);
    end

    // The detector model sees these samples mostly below its limit of 31,
    // which clips almost every sample of the sss run.
    chain_record = 1'b1;
    chain_shift = 7;
    sss_exact = 1'b1;
    reset_and_configure(CTL_BASE | CTL_SSS | CTL_SAMPLES | CTL_PEER_RPT | CTL_DET_RPT, 1);
    write_register(REG_SSS_REVISIT, 32'd255);
    write_register(REG_PEER_TIMEOUT, 32'd255);
    write_register(REG_WINDOW_SHIFT, 32'd7);
    foreach (sources[k]) begin
      logic [31:0] words [8];
      foreach (words[w]) words[w] = '0;
      words[0] = {1'b1, 1'b0, 10'd0, 1'(source_sequence(sources[k])), 2'(hypothesis_of(dopplers[k])), 17'd0};
      words[1] = {20'd0, 12'(places[k])};
      write_peer(k + 1, words);
    end
    expect_tracked(0, "untracked candidates written");
    if (now_lag() >= lag_of(1, 0)) fail("registers and candidates written after the first flag");
    word_timing = 1'b1;
    wait_until(1, 100);
    calibrate_timebase();
    wait_until(4, places[3] + 1000);

    foreach (sources[k]) begin
      check_detect(sources[k], 0, 2'b11);
      if (find_sss(sources[k], lag_of(k + 2, 0)) < 0) begin
        fail($sformatf("no SSS report for SL ID %0d at %s in its own subframe",
                       ids[k], position_text(expected_lag(sources[k], 0))));
      end
    end
    check_no_other_sss(0);
    if (streams_aborted != 0) fail($sformatf("%0d sample streams aborted with smp_ready high", streams_aborted));
    expect_tracked(count_reports(RPT_SSS, 0), "candidates identified");

    // transfers in the order of the SSS reports, each from its own position
    for (int r = 0; r < log_data.size(); r++) begin
      if (log_data[r][63:60] != RPT_SSS) continue;
      firsts.push_back(report_lag(log_data[r]));
      reported.push_back(log_time[r]);
    end
    served = firsts.size();
    if (served != 4 || word_times.size() < 3 * STREAM_WORDS + 1) begin
      fail($sformatf("%0d SSS reports and %0d stream words, four reports and four transfers expected",
                     served, word_times.size()));
      if (served * STREAM_WORDS > word_times.size()) served = word_times.size() / STREAM_WORDS;
    end

    // The stream catches up with the writer and then waits for each sample,
    // so its earliest word after the sample's input gives the front end's
    // latency plus the read pipeline.
    latency = 1.0e9;
    for (int w = 0; w < word_times.size() && w / STREAM_WORDS < firsts.size(); w += 2) begin
      real delay;
      delay = word_times[w] - lag_time(firsts[w / STREAM_WORDS] - SSB_LEAD + (w % STREAM_WORDS) / 2);
      if (delay < latency) latency = delay;
    end
    latency -= real'(READ_DEPTH) * core_period;
    note($sformatf("ring write %0.1f cycles after the input pair that completes the sample", latency / core_period));

    for (int t = 0; t < served; t++) begin
      real    passed;
      int     report_cycles;
      int     start_cycles;
      passed = lag_time(firsts[t] + 401) + latency;
      report_cycles = int'((reported[t] - passed) / core_period);
      start_cycles = int'((word_times[t * STREAM_WORDS] - passed) / core_period);
      note($sformatf("S-SSB at %s: SSS report %0d cycles and transfer start %0d cycles after the writer passed first + 401",
                     position_text(firsts[t]), report_cycles, start_cycles));
      if (report_cycles > SSS_REPORT_BOUND) begin
        fail($sformatf("S-SSB at %s: SSS report %0d cycles after the writer passed first + 401, at most %0d expected",
                       position_text(firsts[t]), report_cycles, SSS_REPORT_BOUND));
      end
    end
  endtask

  // ==========================================================================
  // Part: testmode
  // ==========================================================================

  // Every domain runs on test_clk, so a pair arrives each cycle and the FIFOs
  // may overflow. Both ports must still reach the window alike. The part
  // follows a functional run, and the reset below clears whatever the switch
  // of clocks left in the design.
  task automatic run_testmode();
    logic [31:0] samples [2];
    logic [31:0] state;
    int          sync_reports;
    watchdog_ms = 0.5;

    // every domain onto test_clk, ports restart at sample 0
    @(negedge core_clk);
    core_period = TEST_PERIOD;
    test_clocking = 1'b1;
    test_mode = 1'b1;
    repeat (2) @(negedge core_clk);
    allow_error(ERR_FIFO_OVERFLOW_A, 1'b1);
    allow_error(ERR_FIFO_OVERFLOW_B, 1'b1);
    reset_design();
    write_register(REG_CONTROL, CTL_BASE);

    // samples from both ports after the flag
    while (sample_count[0] < TEST_FLAG_SAMPLE + 8 * 160) pause(100);
    read_register(REG_SAMPLES_IN, samples[0]);
    wait_cycles(400);
    read_register(REG_SAMPLES_IN, samples[1]);
    note($sformatf("SAMPLES_IN %0d, then %0d after 400 cycles", samples[0], samples[1]));
    if (samples[0] == 0 || samples[1] == samples[0]) fail("SAMPLES_IN does not advance in test mode");
    read_register(REG_STATUS, state);
    if (state[1:0] != 2'b11) fail($sformatf("STATUS %08h in test mode, both antennas expected", state));

    // GNSS selected, then a core reset while the clock is held
    pps_pulse();
    wait_cycles(50);
    expect_sync(1, 1, "GNSS in test mode");
    sync_reports = count_reports(RPT_SYNC, 0);
    if (sync_reports != 1) fail($sformatf("%0d SYNC reports after GNSS appeared", sync_reports));

    @(negedge core_clk);
    clock_hold = 1'b1;
    #(TEST_PERIOD);
    core_rst_n = 1'b0;
    #(TEST_PERIOD);
    core_rst_n = 1'b1;
    #(TEST_PERIOD);
    clock_hold = 1'b0;
    expect_ready_edges();
    wait_cycles(200);
    read_register(REG_SYNC_STATE, state);
    if (state != 32'h0) fail($sformatf("SYNC_STATE %08h after core reset", state));
    if (count_reports(RPT_SYNC, 0) != sync_reports) begin
      fail("SYNC report after a core reset with no source present");
    end
    expect_register(REG_ID, 32'h534C5353);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  function automatic void clear_errors();
    foreach (error_allowed[code]) begin
      error_allowed[code] = 1'b0;
      error_seen[code] = 0;
      error_lag[code] = 0;
      error_arg[code] = '0;
    end
  endfunction

  // A part that follows a run starts with an empty report log, no error
  // allowed or seen and both ready inputs high, as a run of its own would.
  // Its failures still fail the run.
  task automatic start_part(input string name);
    test_name = name;
    watchdog_start = $realtime;
    log_data.delete();
    log_lag.delete();
    log_time.delete();
    response_queue.delete();
    clear_errors();
    smp_mode = READY_ALWAYS;
    rpt_mode = READY_ALWAYS;
    note("part starts");
  endtask

  // The commands and testmode parts need no sources and no subframe timing,
  // so they follow the replace run instead of taking runs of their own. Both
  // start from a core reset. CONTROL leaves reset with the antennas on until
  // the commands part clears it, so that part starts well before a flag.
  task automatic run_trailing_parts();
    if (now_lag() % SUBFRAME_LAGS > SUBFRAME_LAGS - 400) begin
      wait_until(int'(now_lag() / SUBFRAME_LAGS) + 1, 100);
    end
    start_part("commands");
    run_commands();
    start_part("testmode");
    run_testmode();
    test_name = run_name;
  endtask

  initial begin
    void'($value$plusargs("test=%s", run_name));
    test_name = run_name;
    if (test_name == "sync" || test_name == "ssstime") start_sample = SUBFRAME_SAMPLES - 2000;
    clear_errors();
    load_stimulus();
    build_references();
    $display("[%s] run starts", test_name);

    case (test_name)
      "workload":     run_workload();
      "detect":       run_detect();
      "sss":          run_sss();
      "receive":      run_receive();
      "sync":         run_sync();
      "newpeers":     run_newpeers();
      "replace": begin
        run_replace();
        run_trailing_parts();
      end
      "periodend":    run_periodend();
      "pairing": begin
        run_pairing();
        start_part("takeover");
        run_takeover();
        test_name = run_name;
      end
      "window":       run_window();
      "leave":        run_leave();
      "ssstime":      run_ssstime();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (sss_exact) check_sss_model();

    wait_cycles(50);
    finish_run();
  end

endmodule
