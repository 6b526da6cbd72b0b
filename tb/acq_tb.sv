// ----------------------------------------------------------------------------
// acq_tb.sv : self-checking testbench of the acquisition engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package acq_bench_pkg;

  import acq_model_pkg::*;

  typedef struct {
    logic [63:0] data;
    realtime     stamp;
    int          order;
  } beat_t;

  typedef struct {
    window_t win;
    int      entry;
    bit      reject;
    bit      must_abort;
    bit      checked;
    peaks_t  peaks;
    beat_t   first;
    beat_t   second;
  } run_t;

  // Check counts live in a class, so that each check is a call and not an inlined copy.
  class bench_log;
    static int errors = 0;
    static int checks = 0;

    static function void fail(string message);
      errors++;
      $display("%t check failed: %s", $realtime, message);
    endfunction

    static function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    static function void check_beat(run_t run, beat_t beat, bit second, longint unsigned power,
                                    int unsigned slot, bit overflow, bit aborted, bit reject);
      logic [63:0] d;
      string       tag;
      d   = beat.data;
      tag = $sformatf("entry %0d slice %0d %s", run.entry, run.win.slice, second ? "second" : "best");
      check(d[31:0] == power[31:0], $sformatf("%s power %0d, model %0d", tag, d[31:0], power));
      check(d[40:32] == slot, $sformatf("%s slot %0d, model %0d", tag, d[40:32], slot));
      check(d[41] == second, $sformatf("%s second flag %0b", tag, d[41]));
      check(d[42] == overflow, $sformatf("%s overflow %0b, model %0b", tag, d[42], overflow));
      check(d[43] == 1'b0, $sformatf("%s overrun set", tag));
      check(d[44] == aborted, $sformatf("%s aborted %0b, expected %0b", tag, d[44], aborted));
      check(d[45] == reject, $sformatf("%s rejected %0b, expected %0b", tag, d[45], reject));
      check(d[50:46] == run.entry, $sformatf("%s entry field %0d", tag, d[50:46]));
      check(d[52:51] == run.win.slice, $sformatf("%s slice field %0d", tag, d[52:51]));
    endfunction
  endclass

endpackage

module acq_tb;

  import acq_model_pkg::*;
  import acq_case_pkg::*;
  import acq_bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_EVENT        = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN       = 12'h010;
  localparam logic [11:0] REG_CODE_LEN     = 12'h014;
  localparam logic [11:0] REG_IF_FREQ      = 12'h018;
  localparam logic [11:0] REG_REF_SAMPLE   = 12'h01C;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h020;
  localparam logic [11:0] REG_START        = 12'h024;
  localparam logic [11:0] REG_PENDING      = 12'h028;
  localparam logic [11:0] REG_CODE_ADDR    = 12'h030;
  localparam logic [11:0] REG_CODE_LO      = 12'h034;
  localparam logic [11:0] REG_CODE_HI      = 12'h038;
  localparam logic [11:0] REG_TAB_ADDR     = 12'h040;
  localparam logic [11:0] REG_TAB_LO       = 12'h044;
  localparam logic [11:0] REG_TAB_HI       = 12'h048;
  localparam logic [11:0] REG_CONFIG       = 12'h04C;
  localparam logic [11:0] REG_WIN_START0   = 12'h050;
  localparam logic [11:0] REG_WIN_ENTRY    = 12'h060;
  localparam logic [11:0] REG_SMP_RESUME   = 12'h064;
  localparam logic [11:0] REG_LOADED       = 12'h068;
  localparam logic [11:0] REG_REVISION     = 12'h06C;

  localparam logic [31:0] ID_VALUE         = 32'h4143_5131;
  localparam logic [31:0] REVISION_VALUE   = 32'h0000_1500;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core;
  logic        clk_smp;
  logic        clk_apb;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_apb_n;
  logic [1:0]  smp_i;
  logic [1:0]  smp_q;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  acq_top dut (
    .clk_core    (clk_core),
    .clk_smp     (clk_smp),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_apb_n   (rst_apb_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Run options and bookkeeping
  // ==========================================================================

  string       test_name;
  string       case_folder;
  int          seed;
  real         period_core;
  real         period_smp;
  real         period_apb;
  bit          bench_live;

  // peak column error over windows that follow their satellite's drift, by sign of the drift
  bit          column_count_on;
  bit          column_sign_seen [3];
  int          column_error_worst;
  int          column_windows;
  bit          column_reported;

  // The figure needs a counted window of each drift sign, and it is printed once, on a failed run too.
  function automatic void report_peak_column();
    if (!column_count_on || column_reported)
      return;
    column_reported = 1;
    foreach (column_sign_seen[k])
      bench_log::check(column_sign_seen[k], $sformatf("no counted window with %s drift for the peak column error",
                                                      k == 0 ? "negative" : (k == 1 ? "zero" : "positive")));
    if (column_sign_seen[0] && column_sign_seen[1] && column_sign_seen[2]) begin
      $display("%t peak column error over %0d windows: %0d", $realtime, column_windows, column_error_worst);
      $display("FIGURE peak_column_error %0d", column_error_worst);
    end
  endfunction

  task automatic finish_run();
    report_peak_column();
    if (companion_entry >= 0)
      bench_log::fail($sformatf("entry %0d was to run beside a case, and no case followed", companion_entry));
    if (bench_log::errors == 0)
      $display("%t %0d checks, run %s seed %0d", $realtime, bench_log::checks, test_name, seed);
    else
      $display("%t %0d of %0d checks failed, run %s seed %0d", $realtime, bench_log::errors, bench_log::checks,
               test_name, seed);
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    bench_live         = 0;
    column_count_on    = 0;
    companion_entry    = -1;
    column_error_worst = 0;
    column_windows     = 0;
    column_reported    = 0;
    foreach (column_sign_seen[k])
      column_sign_seen[k] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_core))
      period_core = 8.695;
    period_smp = 48.87;
    if (!$value$plusargs("period_apb_ns=%f", period_apb))
      period_apb = 25.0;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks, with a random phase of the asynchronous ones
  // ==========================================================================

  bit smp_clock_held;

  // The overrun edge run stops the top's clocks while its own slice runs.
  bit top_clocks_held;

  initial begin
    clk_core = 1'b0;
    #1;
    forever begin
      #(period_core / 2.0);
      if (!top_clocks_held)
        clk_core = ~clk_core;
    end
  end

  // A held sample clock stops high, so that the sample driven at the last falling edge is taken.
  initial begin
    clk_smp        = 1'b0;
    smp_clock_held = 0;
    #1;
    #(real'($urandom_range(0, 4886)) / 100.0);
    forever begin
      #(period_smp / 2.0);
      if ((!smp_clock_held || clk_smp !== 1'b1) && !top_clocks_held)
        clk_smp = ~clk_smp;
    end
  end

  initial begin
    clk_apb = 1'b0;
    #1;
    #(real'($urandom_range(0, 2499)) / 2500.0 * period_apb);
    forever begin
      #(period_apb / 2.0);
      if (!top_clocks_held)
        clk_apb = ~clk_apb;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns;

  initial begin
    watchdog_ns = 4.0e6;
    #2;
    forever begin
      #(watchdog_ns / 8.0);
      if ($realtime > watchdog_ns) begin
        $display("%t watchdog expired in run %s", $realtime, test_name);
        report_peak_column();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Sample generator
  // ==========================================================================

  // component x = a * exp(j*theta) * (b * Dchip + j * Pchip) of each satellite
  bit          sat_on     [4];
  int          sat_slice  [4];
  real         sat_amp    [4];
  longint      sat_freq   [4];
  real         sat_phase  [4];
  int unsigned sat_ref    [4];
  longint      sat_uref   [4];
  int          sat_drift  [4];
  int          sat_len    [4];
  int          sat_plen   [4];
  int          sat_pphase [4];
  int          sat_dlen   [4];
  int          sat_dphase [4];
  bit [127:0]  sat_pcode  [4];
  bit [31:0]   sat_dcode  [4];
  bit          sat_bits   [4][4096];
  real         noise_sigma;
  real         threshold;

  // sample numbering as the core counts broadcast samples
  int unsigned smp_next;
  bit          smp_synced;
  int          smp_edges;
  longint      smp_taken;
  bit          gauss_have;
  real         gauss_keep;

  // capture time of each numbered sample, kept by the regression only
  localparam int SAMPLE_TIMES = 1 << 18;
  bit          regress_on;
  realtime     sample_time [SAMPLE_TIMES];

  // samples of a case file, counted from its reference sample
  acq_case     case_data;
  bit          case_samples;
  int unsigned case_first;
  longint      case_start;

  // A window of the run's own that runs beside the next case's windows, on the case's samples. It
  // takes the code and secondary codes of the window that carries the case's first satellite, on a
  // slice of its own, with its grid placed so that the satellite lies at the chosen column and row.
  int          companion_entry;
  int          companion_slice;
  int          companion_column;
  int          companion_row;

  function automatic real uniform_open();
    return (real'($urandom) + 1.0) / 4294967297.0;
  endfunction

  function automatic real gauss();
    real radius;
    real angle;
    if (gauss_have) begin
      gauss_have = 0;
      return gauss_keep;
    end
    radius     = $sqrt(-2.0 * $ln(uniform_open()));
    angle      = 6.283185307179586 * uniform_open();
    gauss_keep = radius * $sin(angle);
    gauss_have = 1;
    return radius * $cos(angle);
  endfunction

  function automatic bit [1:0] quantize(real value);
    bit [1:0] code;
    code[1] = (value < 0.0);
    code[0] = (value >= threshold) || (value <= -threshold);
    return code;
  endfunction

  function automatic bit [3:0] make_sample(int unsigned number);
    real value_i;
    real value_q;
    value_i = noise_sigma * gauss();
    value_q = noise_sigma * gauss();
    for (int s = 0; s < 4; s++) begin
      if (sat_on[s]) begin
        longint ticks;
        longint code_index;
        longint period;
        longint epoch_number;
        longint chip;
        longint symbol;
        longint turn;
        real    theta;
        real    re;
        real    im;
        int     pilot;
        int     data;

        ticks        = longint'(number) - longint'(sat_ref[s]);
        code_index   = sat_uref[s] + ticks + ((ticks * longint'(sat_drift[s])) >>> 32);
        period       = 2 * longint'(sat_len[s]);
        epoch_number = acq_model::floor_div(code_index, period);
        chip         = acq_model::floor_mod(code_index, period) >> 1;
        pilot        = pilot_chip[sat_slice[s]][chip] ? -1 : 1;
        data         = data_chip[sat_slice[s]][chip]  ? -1 : 1;
        if (sat_pcode[s][acq_model::floor_mod(sat_pphase[s] + epoch_number, sat_plen[s])])
          pilot = -pilot;
        if (sat_dcode[s][acq_model::floor_mod(sat_dphase[s] + epoch_number, sat_dlen[s])])
          data = -data;
        symbol = acq_model::floor_div(sat_dphase[s] + epoch_number, sat_dlen[s]);
        if (sat_bits[s][acq_model::floor_mod(symbol, 4096)])
          data = -data;
        turn    = acq_model::floor_mod(sat_freq[s] * ticks, 64'h100_0000);
        theta   = 6.283185307179586 * (real'(turn) / 16777216.0 + sat_phase[s]);
        re      = real'(data);
        im      = real'(pilot);
        value_i = value_i + sat_amp[s] * ($cos(theta) * re - $sin(theta) * im);
        value_q = value_q + sat_amp[s] * ($sin(theta) * re + $cos(theta) * im);
      end
    end
    return {quantize(value_q), quantize(value_i)};
  endfunction

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n)
      smp_edges <= 0;
    else if (smp_edges < 16)
      smp_edges <= smp_edges + 1;
  end

  // drive on the falling edge; the third rising edge after release takes the first sample
  initial begin
    bit [3:0] iq;
    bit       taken;
    smp_i       = 2'b00;
    smp_q       = 2'b00;
    smp_next    = 0;
    smp_synced  = 0;
    smp_taken   = 0;
    gauss_have   = 0;
    case_samples = 0;
    noise_sigma  = 1.0;
    threshold   = 1.0;
    foreach (sat_on[s])
      sat_on[s] = 0;
    forever begin
      @(negedge clk_smp);
      // Sample numbers wrap at 2^32 and a case can start near 2^31, so t is counted from the start.
      if (case_samples)
        iq = case_data.sample(case_start + longint'(int'(smp_next - case_first)));
      else
        iq = make_sample(smp_next);
      smp_i = iq[1:0];
      smp_q = iq[3:2];
      taken = (rst_smp_n === 1'b1) && (rst_core_n === 1'b1) && (smp_edges + 1 >= 3);
      if (taken) begin
        if (smp_synced)
          acq_model::put_sample(smp_next, iq);
        if (regress_on && smp_synced)
          sample_time[smp_next % SAMPLE_TIMES] = $realtime + period_smp / 2.0;
        smp_next++;
        smp_taken++;
      end
    end
  end

  // broadcast count against the samples taken, checked at every long sample reset
  int unsigned sync_count;
  longint      sync_taken;
  int          sync_resets;
  bit          sync_valid;

  always @(negedge rst_core_n) begin
    smp_synced = 0;
    sync_valid = 0;
  end

  always @(negedge rst_smp_n) begin
    smp_synced = 0;
    sync_resets++;
  end

  // ==========================================================================
  // Result stream
  // ==========================================================================

  beat_t       beats [$];
  int          beat_count;
  int          ready_percent;
  bit          ready_hold;
  int          slice_beats [4];
  logic [63:0] slice_first [4];
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;

  initial begin
    res_ready     = 1'b0;
    ready_percent = 100;
    ready_hold    = 0;
    beat_count    = 0;
    last_valid    = 1'b0;
    last_ready    = 1'b0;
    last_data     = '0;
    foreach (slice_beats[s])
      slice_beats[s] = 0;
  end

  // the stream is sampled and driven on the falling edge, so a transfer is seen before its rising edge
  always @(negedge clk_core) begin
    if (ready_hold)
      res_ready = 1'b0;
    else
      res_ready = ($urandom_range(1, 100) <= ready_percent);
    if (bench_live && rst_core_n === 1'b1) begin
      // valid and data stay until the transfer
      if (last_valid === 1'b1 && last_ready !== 1'b1) begin
        bench_log::check(res_valid === 1'b1, "res_valid dropped before the transfer");
        bench_log::check(res_data === last_data, "res_data changed before the transfer");
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        beat_t beat;
        int    slice;
        slice       = int'(res_data[52:51]);
        beat.data   = res_data;
        beat.stamp  = $realtime;
        beat.order  = beat_count;
        beat_count++;
        beats.push_back(beat);
        bench_log::check(res_data[63:53] == 0, $sformatf("reserved result bits set: %h", res_data));
        bench_log::check(res_data[41] == slice_beats[slice][0],
              $sformatf("slice %0d beat %0d has second=%0b", slice, slice_beats[slice], res_data[41]));
        if (res_data[41]) begin
          bench_log::check(res_data[31:0] <= slice_first[slice][31:0],
                $sformatf("slice %0d second peak %0d above best %0d", slice, res_data[31:0], slice_first[slice][31:0]));
          bench_log::check(res_data[50:46] == slice_first[slice][50:46] && res_data[45:42] == slice_first[slice][45:42],
                $sformatf("slice %0d second beat entry or flags differ from best: %h %h", slice, slice_first[slice], res_data));
        end
        else
          slice_first[slice] = res_data;
        slice_beats[slice]++;
      end
    end
    last_valid = res_valid;
    last_ready = res_ready;
    last_data  = res_data;
  end

  // results of windows ended by a core reset are never reported
  always @(negedge rst_core_n) begin
    foreach (slice_beats[s])
      slice_beats[s] = 0;
    last_valid = 1'b0;
  end

  // ==========================================================================
  // Port rules under reset
  // ==========================================================================

  always @(negedge clk_core) begin
    if (bench_live && rst_core_n === 1'b0) begin
      bench_log::check(res_valid === 1'b0, "res_valid high during core reset");
      bench_log::check(mbist_done === 1'b0, "mbist_done high during core reset");
    end
  end

  // The reset can fall on this very edge; look once it has reached the slave.
  always @(negedge clk_apb) begin
    if (bench_live && rst_apb_n === 1'b0) begin
      #0.001;
      if (rst_apb_n === 1'b0)
        bench_log::check(apb_pready === 1'b0, "apb_pready high during APB reset");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_accesses;
  int apb_max_wait;
  bit apb_chain;

  initial begin
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    apb_accesses = 0;
    apb_max_wait = 0;
    apb_chain    = 0;
  end

  // One process drives every transfer, so that the many call sites stay small when tasks are inlined.
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_rdata;
  bit          apb_response_error;
  bit          apb_response_done;
  int          apb_response_cycles;
  realtime     apb_setup_ns;
  event        apb_request;
  event        apb_response;

  // transfer driven and sampled on the falling edge; done is clear when an APB reset aborted it
  // With apb_chain set, the setup phase starts on the falling edge of the request itself, so that an
  // access can follow the previous one with no idle cycle. The response cycles are the access cycles
  // before the first one with pready high.
  initial begin
    int waits;
    forever begin
      @(apb_request);
      apb_response_rdata  = '0;
      apb_response_error  = 0;
      apb_response_done   = 0;
      apb_response_cycles = -1;
      if (!apb_chain)
        @(negedge clk_apb);
      apb_setup_ns = $realtime;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_addr;
      apb_pwdata  = apb_request_wdata;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      if (apb_pready === 1'b1)
        apb_response_cycles = 0;
      waits = 0;
      forever begin
        @(negedge clk_apb);
        if (rst_apb_n !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          apb_response_rdata = apb_prdata;
          apb_response_error = apb_pslverr;
          apb_response_done  = 1;
          if (apb_response_cycles < 0)
            apb_response_cycles = waits + 1;
          @(negedge clk_apb);
          break;
        end
        waits++;
        if (waits > 32) begin
          bench_log::fail($sformatf("APB access to %h has no pready after 32 cycles", apb_request_addr));
          break;
        end
      end
      if (waits > apb_max_wait)
        apb_max_wait = waits;
      apb_accesses++;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      ->apb_response;
    end
  end

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit done);
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_wdata = wdata;
    ->apb_request;
    @(apb_response);
    rdata = apb_response_rdata;
    error = apb_response_error;
    done  = apb_response_done;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_xfer(1'b1, addr, wdata, rdata, error, done);
    bench_log::check(done && !error, $sformatf("write %h to %h ended with error=%0b done=%0b", wdata, addr, error, done));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    bit done;
    apb_xfer(1'b0, addr, '0, rdata, error, done);
    bench_log::check(done && !error, $sformatf("read of %h ended with error=%0b done=%0b", addr, error, done));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    bench_log::check((rdata & mask) === (expected & mask),
          $sformatf("%s: read %h at %h, expected %h under mask %h", what, rdata, addr, expected, mask));
  endtask

  task automatic apb_write_error(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_xfer(1'b1, addr, wdata, rdata, error, done);
    bench_log::check(done && error, $sformatf("%s: write to %h gave no pslverr", what, addr));
  endtask

  // ==========================================================================
  // Accesses after a core reset
  // ==========================================================================

  realtime core_release_ns;
  int      release_refused;
  int      release_answered;

  initial begin
    core_release_ns  = 0;
    release_refused  = 0;
    release_answered = 0;
  end

  always @(posedge rst_core_n)
    core_release_ns = $realtime;

  // A read that begins within four clk_apb cycles after rst_core_n rises may be refused, and then
  // returns 0. A later one must be answered. Both must end, and an answer must carry the expected value.
  task automatic read_after_core_release(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    real         offset;
    apb_xfer(1'b0, addr, '0, rdata, error, done);
    offset = apb_setup_ns - core_release_ns;
    if (offset < 4.0 * period_apb) begin
      if (error)
        release_refused++;
      else
        release_answered++;
      bench_log::check(done && (error ? rdata == 0 : rdata == expected),
            $sformatf("%s, beginning %.2f ns after rst_core_n rose: done %0b error %0b read %h at %h, expected %h",
                      what, offset, done, error, rdata, addr, expected));
    end
    else
      bench_log::check(done && !error && rdata == expected,
            $sformatf("%s, beginning %.2f ns after rst_core_n rose: done %0b error %0b read %h at %h, expected %h",
                      what, offset, done, error, rdata, addr, expected));
  endtask

  // ==========================================================================
  // Software state
  // ==========================================================================

  int unsigned width;
  int unsigned limit;
  int unsigned code_len;
  int unsigned if_freq;
  int unsigned ref_sample;
  bit          ctrl_run;
  bit [3:0]    ctrl_hold;
  bit [4:0]    loaded;
  entry_t      entries [32];
  bit [63:0]   table_words [256];

  task automatic write_ctrl();
    apb_write(REG_CTRL, {24'd0, ctrl_hold, 3'd0, ctrl_run});
  endtask

  // code memories in bits 3:0, the table in bit 4
  task automatic set_loaded(bit [4:0] bits);
    loaded = bits;
    apb_write(REG_LOADED, {27'd0, bits});
  endtask

  task automatic read_sample_count(output int unsigned count);
    logic [31:0] rdata;
    apb_read(REG_SAMPLE_COUNT, rdata);
    count = rdata;
  endtask

  task automatic set_reference();
    int unsigned count;
    read_sample_count(count);
    ref_sample = count;
    apb_write(REG_REF_SAMPLE, ref_sample);
  endtask

  task automatic set_code_len(int unsigned length);
    code_len = length;
    apb_write(REG_CODE_LEN, length);
  endtask

  task automatic set_if_freq(int unsigned freq);
    if_freq = freq & 32'h00FF_FFFF;
    apb_write(REG_IF_FREQ, if_freq);
  endtask

  // random primary codes, or those of another slice, loaded under hold; bits beyond the length are random
  task automatic load_code(int slice, int length, int source = -1);
    int       words;
    bit [3:0] hold_before;
    words       = (length + 31) / 32;
    hold_before = ctrl_hold;
    ctrl_hold[slice] = 1'b1;
    write_ctrl();
    apb_write(REG_CODE_ADDR, slice << 12);
    for (int w = 0; w < words; w++) begin
      bit [31:0] pilot;
      bit [31:0] data;
      pilot = $urandom;
      data  = $urandom;
      if (source >= 0)
        acq_model::read_code_word(source, w, pilot, data);
      acq_model::store_code_word(slice, w, pilot, data);
      apb_write(REG_CODE_LO, pilot);
      apb_write(REG_CODE_HI, data);
    end
    apb_expect(REG_CODE_ADDR, (slice << 12) | words, 32'h0000_31FF, "CODE_ADDR after the load");
    ctrl_hold = hold_before;
    write_ctrl();
  endtask

  // primary codes of a case window, from its code generator
  task automatic load_case_code(int slice, int length, bit [63:0] code_seed);
    int       words;
    bit [3:0] hold_before;
    words       = (length + 31) / 32;
    hold_before = ctrl_hold;
    ctrl_hold[slice] = 1'b1;
    write_ctrl();
    apb_write(REG_CODE_ADDR, slice << 12);
    for (int w = 0; w < words; w++) begin
      bit [63:0] chips;
      chips = acq_case::code_word(code_seed, w);
      acq_model::store_code_word(slice, w, chips[31:0], chips[63:32]);
      apb_write(REG_CODE_LO, chips[31:0]);
      apb_write(REG_CODE_HI, chips[63:32]);
    end
    apb_expect(REG_CODE_ADDR, (slice << 12) | words, 32'h0000_31FF, "CODE_ADDR after the case code load");
    ctrl_hold = hold_before;
    write_ctrl();
  endtask

  task automatic write_entry(int index, entry_t e);
    entries[index] = e;
    apb_write(REG_TAB_ADDR, 8 * index);
    for (int w = 0; w < 8; w++) begin
      bit [63:0] word;
      word = (w < 6) ? acq_model::entry_word(e, w) : {$urandom, $urandom};
      table_words[8 * index + w] = word;
      apb_write(REG_TAB_LO, word[31:0]);
      apb_write(REG_TAB_HI, word[63:32]);
    end
  endtask

  task automatic check_entry_words(int index);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_TAB_ADDR, 8 * index);
    for (int w = 0; w < 8; w++) begin
      apb_read(REG_TAB_LO, low);
      apb_read(REG_TAB_HI, high);
      bench_log::check({high, low} === table_words[8 * index + w],
            $sformatf("table word %0d reads %h, written %h", 8 * index + w, {high, low}, table_words[8 * index + w]));
    end
  endtask

  // an entry whose column 0 lands near target_q0 when started soon after set_reference
  // A window waits from its start for the code period's end and then for the data symbol's first
  // period, so a target_q0 near the end of the period and a data phase at a symbol's last period
  // start its first symbol within a few hundred samples. The longer runs choose them so, to keep the
  // bench short; their windows and checks are those of a random phase.
  function automatic entry_t make_entry(int slice, int columns, int rows, int symbols, int coh_shift,
                                        int pow_shift, int data_len, int pilot_len, int drift, int target_q0);
    entry_t e;
    int     period;
    period         = 2 * code_len;
    e.code_phase   = acq_model::floor_mod(target_q0 - 256 - 20, period);
    e.slice        = slice;
    e.columns_m1   = columns - 1;
    e.rows_m1      = rows - 1;
    e.symbols      = symbols;
    e.coh_shift    = coh_shift;
    e.pow_shift    = pow_shift;
    e.doppler      = int'($urandom_range(0, 16'hFFFF)) - 32768;
    e.doppler_step = int'($urandom_range(1500, 5000)) * (($urandom_range(0, 1) == 1) ? 1 : -1);
    e.drift        = drift;
    e.pilot_len_m1 = pilot_len - 1;
    e.pilot_phase  = $urandom_range(0, pilot_len - 1);
    e.data_len_m1  = data_len - 1;
    e.data_phase   = $urandom_range(0, data_len - 1);
    e.pilot_code   = {$urandom, $urandom, $urandom, $urandom};
    e.data_code    = $urandom;
    return e;
  endfunction

  // satellite that the given column and row of entry e should find
  task automatic place_satellite(int index, entry_t e, int column, int row, real amplitude, int drift);
    sat_slice[index]  = e.slice;
    sat_amp[index]    = amplitude;
    sat_freq[index]   = (longint'(if_freq) + longint'(e.doppler) + longint'(row) * e.doppler_step) & 64'hFF_FFFF;
    sat_phase[index]  = real'($urandom_range(0, 999)) / 1000.0;
    sat_ref[index]    = ref_sample;
    sat_uref[index]   = longint'(e.code_phase) + column;
    sat_drift[index]  = drift;
    sat_len[index]    = code_len;
    sat_plen[index]   = e.pilot_len_m1 + 1;
    sat_pphase[index] = e.pilot_phase;
    sat_dlen[index]   = e.data_len_m1 + 1;
    sat_dphase[index] = e.data_phase;
    sat_pcode[index]  = e.pilot_code;
    sat_dcode[index]  = e.data_code;
    for (int k = 0; k < 4096; k++)
      sat_bits[index][k] = $urandom_range(0, 1);
    sat_on[index] = 1;
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  run_t runs [$];

  task automatic start_entry(int index);
    apb_write(REG_START, index);
  endtask

  // wait until the scheduler has taken the entry, then record the window
  task automatic take_window(int index, output int run_index);
    logic [31:0] pending;
    logic [31:0] start;
    logic [31:0] entry_reg;
    int          slice;
    run_t        run;
    int          polls;
    slice = entries[index].slice;
    polls = 0;
    do begin
      apb_read(REG_PENDING, pending);
      polls++;
    end while (pending[index] && polls < 400);
    bench_log::check(!pending[index], $sformatf("entry %0d still pending", index));
    apb_read(REG_WIN_START0 + 4 * slice, start);
    apb_read(REG_WIN_ENTRY, entry_reg);
    bench_log::check(entry_reg[8 * slice +: 5] == index,
          $sformatf("WIN_ENTRY slice %0d reads %0d, expected %0d", slice, entry_reg[8 * slice +: 5], index));
    run.win        = acq_model::advance(entries[index], index, ref_sample, start, code_len, if_freq, width);
    run.entry      = index;
    run.reject     = acq_model::rejected(run.win);
    run.must_abort = 0;
    run.checked    = 0;
    run_index      = runs.size();
    runs.push_back(run);
    $display("%t entry %0d on slice %0d: S=%0d q0=%0d kp0=%0d kd0=%0d C=%0d R=%0d symbols=%0d%s", $realtime,
             index, slice, start, run.win.q0, run.win.kp0, run.win.kd0, run.win.columns, run.win.rows,
             run.win.symbols, run.reject ? " rejected" : "");
  endtask

  function automatic int beats_of(int slice);
    int count;
    count = 0;
    foreach (beats[k])
      if (beats[k].data[52:51] == slice)
        count++;
    return count;
  endfunction

  // take the two oldest beats of a slice off the stream record
  function automatic bit pop_report(int slice, output beat_t first, output beat_t second);
    int found;
    int where [2];
    found = 0;
    foreach (beats[k]) begin
      if (found < 2 && beats[k].data[52:51] == slice) begin
        where[found] = k;
        found++;
      end
    end
    if (found < 2)
      return 0;
    first  = beats[where[0]];
    second = beats[where[1]];
    beats.delete(where[1]);
    beats.delete(where[0]);
    return 1;
  endfunction

  // expected end of a window in ns, from its last chunk
  function automatic real window_span_ns(window_t w);
    longint chunks;
    chunks = 1;
    while (acq_model::sigma(w, 0, chunks) < int'(w.symbols) + 1)
      chunks++;
    return real'((chunks + 3) * w.width + 300) * period_smp;
  endfunction

  task automatic wait_report(int run_index, real margin_ns);
    real    limit_ns;
    int     slice;
    slice    = runs[run_index].win.slice;
    limit_ns = $realtime + margin_ns;
    if (!runs[run_index].reject)
      limit_ns = limit_ns + window_span_ns(runs[run_index].win);
    while (beats_of(slice) < 2 && $realtime < limit_ns)
      @(posedge clk_core);
  endtask


  // compare a finished window with the model
  task automatic check_report(int run_index);
    run_t  run;
    beat_t first;
    beat_t second;
    run = runs[run_index];
    if (!pop_report(run.win.slice, first, second)) begin
      bench_log::fail($sformatf("no report of entry %0d on slice %0d", run.entry, run.win.slice));
      runs[run_index].checked = 1;
      return;
    end
    run.first  = first;
    run.second = second;
    if (run.reject) begin
      bench_log::check_beat(run, first, 0, 0, 0, 0, 0, 1);
      bench_log::check_beat(run, second, 1, 0, 0, 0, 0, 1);
    end
    else if (run.must_abort) begin
      bench_log::check_beat(run, first, 0, 0, 0, 0, 1, 0);
      bench_log::check_beat(run, second, 1, 0, 0, 0, 1, 0);
    end
    else begin
      run.peaks = acq_model::run_window(run.win);
      bench_log::check_beat(run, first, 0, run.peaks.best_power, run.peaks.best_slot, run.peaks.overflow, 0, 0);
      bench_log::check_beat(run, second, 1, run.peaks.second_power, run.peaks.second_slot, run.peaks.overflow, 0, 0);
      $display("%t entry %0d slice %0d: best %0d at %0d, second %0d at %0d, overflow %0b; model %0d at %0d, %0d at %0d",
               $realtime, run.entry, run.win.slice, first.data[31:0], first.data[40:32], second.data[31:0],
               second.data[40:32], first.data[42], run.peaks.best_power, run.peaks.best_slot,
               run.peaks.second_power, run.peaks.second_slot);
    end
    run.checked     = 1;
    runs[run_index] = run;
  endtask

  task automatic finish_window(int run_index, real margin_ns);
    wait_report(run_index, margin_ns);
    check_report(run_index);
  endtask

  // the true column is searched only if it counts its symbols with column 0
  function automatic bit truth_in_window(window_t w, int column);
    return acq_model::symbol_number(w, column, 0) == acq_model::symbol_number(w, 0, 0);
  endfunction

  function automatic void check_truth(run_t run, int column, int row);
    int unsigned slot;
    int unsigned found;
    slot  = row * run.win.columns + column;
    found = run.first.data[40:32];
    if (!truth_in_window(run.win, column)) begin
      $display("%t entry %0d: column %0d starts a symbol later than column 0, peak position not checked",
               $realtime, run.entry, column);
      return;
    end
    bench_log::check(found == slot,
                     $sformatf("entry %0d: best slot %0d, satellite at slot %0d", run.entry, found, slot));
  endfunction

  // Column j is the hypothesis that the code sample index at S is q0 + j. The satellite's index at
  // sample t after its reference is code_ref + t + floor(t * drift / 2^32), and q0 is taken here from
  // the entry as the window start defines it, not from the model.
  function automatic int true_column(entry_t e, longint ticks, longint code_ref, int sat_drift);
    longint period;
    longint index;
    longint delta;
    longint advance;
    longint q0;
    period  = 2 * longint'(code_len);
    index   = code_ref + ticks + ((ticks * longint'(sat_drift)) >>> 32);
    delta   = ticks & 64'hFFFF_FFFF;
    advance = longint'(e.code_phase) + delta + ((delta * longint'(e.drift)) >>> 32);
    q0      = ((advance % period) + period) % period;
    return int'((((index - q0) % period) + period) % period);
  endfunction

  // Best peak of a window against its satellite, for the peak column error. A window counts only
  // where it follows the satellite's drift and the satellite's hypothesis lies in the window.
  function automatic void count_peak_column(run_t run, string what, entry_t e, longint ticks, longint code_ref,
                                            int sat_drift, longint sat_freq);
    int columns;
    int rows;
    int column;
    int row;
    int found_column;
    int found_row;
    int distance;
    int sign;

    if (run.reject || run.must_abort || !run.checked)
      return;
    if (e.drift != sat_drift) begin
      $display("%t %s: drift %0d against the satellite's %0d, peak column not counted", $realtime, what, e.drift,
               sat_drift);
      return;
    end

    columns = e.columns_m1 + 1;
    rows    = e.rows_m1 + 1;
    row     = -1;
    for (int r = 0; r < rows; r++)
      if (((longint'(if_freq) + longint'(e.doppler) + longint'(r) * e.doppler_step) & 64'hFF_FFFF) == sat_freq)
        row = r;
    column = true_column(e, ticks, code_ref, sat_drift);
    if (row < 0 || column >= columns || !truth_in_window(run.win, column)) begin
      $display("%t %s: satellite at column %0d row %0d, not a whole hypothesis of the window, not counted",
               $realtime, what, column, row);
      return;
    end

    found_column = int'(run.first.data[40:32]) % columns;
    found_row    = int'(run.first.data[40:32]) / columns;
    distance     = (found_column > column) ? found_column - column : column - found_column;
    sign         = (e.drift < 0) ? 0 : ((e.drift == 0) ? 1 : 2);
    column_sign_seen[sign] = 1;
    column_windows++;
    if (distance > column_error_worst)
      column_error_worst = distance;
    $display("%t %s: drift %0d, satellite at column %0d row %0d, best peak at column %0d row %0d", $realtime, what,
             e.drift, column, row, found_column, found_row);
    bench_log::check(distance == 0 && found_row == row,
                     $sformatf("%s: best peak at column %0d row %0d, satellite at column %0d row %0d", what,
                               found_column, found_row, column, row));
  endfunction

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // release the sample reset half a period after an edge, counting from sample next
  task automatic release_sample_reset(int unsigned next);
    @(negedge clk_smp);
    #(period_smp / 8.0);
    smp_next   = next;
    smp_synced = 1;
    rst_smp_n  = 1'b1;
  endtask

  // hold the sample reset while the count is read, so numbering is exact afterwards
  task automatic resync_samples();
    int unsigned count;
    int unsigned again;
    logic [31:0] status;
    rst_smp_n = 1'b0;
    #(200.0);
    apb_read(REG_STATUS, status);
    bench_log::check(status[7], $sformatf("STATUS[7] clear during a sample reset: %h", status));
    read_sample_count(count);
    read_sample_count(again);
    bench_log::check(again == count, $sformatf("SAMPLE_COUNT went from %0d to %0d during a sample reset", count, again));
    if (sync_valid) begin
      longint delta;
      longint taken;
      delta = longint'(count - sync_count);
      taken = smp_taken - sync_taken;
      bench_log::check(delta <= taken && delta >= taken - 4 * sync_resets,
            $sformatf("%0d samples broadcast for %0d taken across %0d sample resets", delta, taken, sync_resets));
    end
    sync_count  = count;
    sync_taken  = smp_taken;
    sync_resets = 0;
    sync_valid  = 1;
    release_sample_reset(count);

    // numbering resumes at the count held during the reset
    #(500.0);
    apb_expect(REG_SMP_RESUME, count, '1, "SMP_RESUME after a sample reset");
  endtask

  task automatic read_config();
    logic [31:0] config_word;
    apb_read(REG_CONFIG, config_word);
    width = config_word[6:0];
    limit = config_word[24:16];
    bench_log::check(width >= 48 && width <= 64, $sformatf("CONFIG width %0d outside 48 to 64", width));
    bench_log::check(limit == acq_model::slot_limit(width), $sformatf("CONFIG slot limit %0d, expected %0d", limit, acq_model::slot_limit(width)));
    bench_log::check(config_word[15:7] == 0 && config_word[31:25] == 0, $sformatf("CONFIG reserved bits: %h", config_word));
  endtask

  task automatic init();
    rst_core_n  = 1'b0;
    rst_smp_n   = 1'b0;
    rst_apb_n   = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    mbist_en    = 1'b0;
    ctrl_run    = 0;
    ctrl_hold   = '0;
    loaded      = '0;
    code_len    = 10230;
    if_freq     = 0;
    ref_sample  = 0;
    #(150.0 + real'($urandom_range(0, 100)));
    rst_core_n = 1'b1;
    #(real'($urandom_range(1, 50)));
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_core);
    bench_live  = 1;
    sync_count  = 0;
    sync_taken  = smp_taken;
    sync_resets = 0;
    sync_valid  = 1;
    release_sample_reset(0);
    read_after_core_release(REG_ID, ID_VALUE, "first access after power-on reset");
    read_config();
    $display("%t correlator width %0d, slot limit %0d", $realtime, width, limit);
  endtask

  // usual set-up of a test: codes of the given slices and the scheduler running
  task automatic prepare(bit [3:0] slices, int length);
    set_code_len(length);
    set_if_freq($urandom);
    for (int s = 0; s < 4; s++)
      if (slices[s])
        load_code(s, length);
    set_loaded(loaded | {1'b1, slices});
    apb_write(REG_EVENT, 32'hFFF);
    ctrl_run = 1;
    write_ctrl();
  endtask

  task automatic wait_idle(real timeout_ns);
    logic [31:0] status;
    real         limit_ns;
    limit_ns = $realtime + timeout_ns;
    do begin
      #(2000.0);
      apb_read(REG_STATUS, status);
    end while (status[3:0] != 0 && $realtime < limit_ns);
    bench_log::check(status[3:0] == 0, $sformatf("slices still busy: STATUS %h", status));
  endtask

  // ==========================================================================
  // Case windows
  // ==========================================================================

  // The windows of a case file, against the live model and the committed expectations. They start
  // together with the sample clock stopped, so that every start and the reference sample fall exactly
  // where the case puts them, whatever the random choices before it. That needs one start for all
  // windows and a slice and an entry of its own for each.
  task automatic run_case(string name);
    acq_case     c;
    int          run_index [MAX_WINDOWS];
    int          companion_run;
    bit [3:0]    slices;
    bit [31:0]   used_entries;
    real         span_ns;
    int unsigned count;

    c = new();
    if (!c.read({case_folder, "/", name, ".case"})) begin
      bench_log::fail(c.message);
      return;
    end
    if (!c.read_expected({case_folder, "/", name, ".expected"})) begin
      bench_log::fail(c.message);
      return;
    end
    if (c.expected_windows != c.windows) begin
      bench_log::fail($sformatf("case %s has %0d windows and %0d expected", name, c.windows, c.expected_windows));
      return;
    end

    // One start, and a slice and an entry for each window. The watchdog is moved out by every
    // window's span and 1 ms for the code loads.
    slices       = '0;
    used_entries = '0;
    span_ns      = 1.0e6;
    for (int i = 0; i < c.windows; i++) begin
      if (c.window[i].start != c.window[0].start || slices[c.window[i].fields.slice] ||
          used_entries[c.window[i].entry]) begin
        bench_log::fail($sformatf("case %s window %0d shares a slice or an entry, or has a start of its own", name, i));
        return;
      end
      slices[c.window[i].fields.slice] = 1'b1;
      used_entries[c.window[i].entry]  = 1'b1;
      span_ns                          = span_ns + window_span_ns(c.start_window(i));
    end
    if (companion_entry >= 0 && (c.satellites == 0 || slices[companion_slice] || used_entries[companion_entry])) begin
      bench_log::fail($sformatf("case %s has no satellite for entry %0d, or uses its slice or entry", name,
                                companion_entry));
      companion_entry = -1;
      return;
    end
    if (watchdog_ns < $realtime + span_ns)
      watchdog_ns = $realtime + span_ns;

    // codes, registers and entries, with nothing else pending
    wait_idle(20000.0);
    apb_write(REG_PENDING, 32'hFFFF_FFFF);
    foreach (sat_on[s])
      sat_on[s] = 0;
    set_code_len(c.code_len);
    set_if_freq(c.if_freq);
    for (int i = 0; i < c.windows; i++) begin
      load_case_code(int'(c.window[i].fields.slice), int'(c.code_len), c.window[i].code_seed);
      write_entry(int'(c.window[i].entry), c.window[i].fields);
    end
    if (companion_entry >= 0) begin
      case_satellite_t sat;
      entry_t          e;
      int              doppler;
      sat            = c.satellite[0];
      e              = c.window[sat.window].fields;
      doppler        = int'(e.doppler) + sat.row * int'(e.doppler_step);
      e.slice        = companion_slice;
      e.code_phase   = acq_model::floor_mod(sat.code_ref - companion_column, 2 * longint'(c.code_len));
      e.doppler_step = int'($urandom_range(1500, 5000)) * (($urandom_range(0, 1) == 1) ? 1 : -1);
      if (doppler - companion_row * e.doppler_step < -32768 || doppler - companion_row * e.doppler_step > 32767)
        e.doppler_step = -e.doppler_step;
      e.doppler      = doppler - companion_row * e.doppler_step;
      load_case_code(companion_slice, int'(c.code_len), c.window[sat.window].code_seed);
      write_entry(companion_entry, e);
      slices[companion_slice] = 1'b1;
    end
    set_loaded(loaded | {1'b1, slices});
    ctrl_run  = 1;
    ctrl_hold = '0;
    write_ctrl();

    // sample clock stopped, FIFO drained, reference sample at S less the case's start
    smp_clock_held = 1;
    #(period_smp + 200.0);
    read_sample_count(count);
    bench_log::check(count == smp_next,
          $sformatf("SAMPLE_COUNT %0d with the sample clock stopped, %0d samples taken", count, smp_next));
    ref_sample = count + 256 - int'(c.window[0].start);
    apb_write(REG_REF_SAMPLE, ref_sample);
    case_data    = c;
    case_first   = count + 256;
    case_start   = c.window[0].start;
    case_samples = 1;
    for (int i = 0; i < c.windows; i++)
      start_entry(int'(c.window[i].entry));
    if (companion_entry >= 0)
      start_entry(companion_entry);
    for (int i = 0; i < c.windows; i++) begin
      take_window(int'(c.window[i].entry), run_index[i]);
      bench_log::check(runs[run_index[i]].win.start == count + 256,
            $sformatf("case %s window %0d starts at sample %0d, expected %0d", name, i, runs[run_index[i]].win.start,
                      count + 256));
    end
    if (companion_entry >= 0) begin
      take_window(companion_entry, companion_run);
      bench_log::check(runs[companion_run].win.start == count + 256,
            $sformatf("entry %0d beside case %s starts at sample %0d, expected %0d", companion_entry, name,
                      runs[companion_run].win.start, count + 256));
    end
    smp_clock_held = 0;

    // live model, then the expectations where the case's width is the design's
    for (int i = 0; i < c.windows; i++)
      finish_window(run_index[i], 20000.0);
    if (companion_entry >= 0) begin
      finish_window(companion_run, 20000.0);
      check_truth(runs[companion_run], companion_column, companion_row);
      companion_entry = -1;
    end
    case_samples = 0;
    if (column_count_on)
      for (int i = 0; i < c.windows; i++)
        count_case_column(c, name, i, runs[run_index[i]]);
    if (width != c.width) begin
      $display("%t case %s applies at W = %0d, so its windows were checked against the live model only", $realtime,
               name, c.width);
      return;
    end
    for (int i = 0; i < c.windows; i++) begin
      run_t run;
      run = runs[run_index[i]];
      bench_log::check(run.first.data === c.expected_beat[i][0],
            $sformatf("case %s window %0d best beat %h, expected %h", name, i, run.first.data, c.expected_beat[i][0]));
      bench_log::check(run.second.data === c.expected_beat[i][1],
            $sformatf("case %s window %0d second beat %h, expected %h", name, i, run.second.data,
                      c.expected_beat[i][1]));
      $display("%t case %s window %0d: beats %h %h, expected %h %h", $realtime, name, i, run.first.data,
               run.second.data, c.expected_beat[i][0], c.expected_beat[i][1]);
    end
  endtask

  // A case window counts with the one satellite that carries its codes.
  function automatic void count_case_column(acq_case c, string name, int index, run_t run);
    int              carriers;
    case_satellite_t sat;
    carriers = 0;
    for (int s = 0; s < c.satellites; s++) begin
      if (c.window[c.satellite[s].window].code_seed == c.window[index].code_seed) begin
        sat = c.satellite[s];
        carriers++;
      end
    end
    if (carriers != 1) begin
      $display("%t case %s window %0d: %0d satellites carry its codes, peak column not counted", $realtime, name,
               index, carriers);
      return;
    end
    count_peak_column(run, $sformatf("case %s window %0d", name, index), c.window[index].fields,
                      c.window[index].start, sat.code_ref, sat.drift, sat.freq);
  endfunction

  // cases named by +case=NAME,NAME, each driven after the run's own test
  task automatic run_case_list(string names);
    int first;
    first = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names.getc(k) == ",") begin
        if (k > first)
          run_case(names.substr(first, k - 1));
        first = k + 1;
      end
    end
  endtask

  // ==========================================================================
  // Run: smoke
  // ==========================================================================

  task automatic run_smoke();
    int          slice;
    int          index;
    int          column;
    int          row;
    int          run_index;
    entry_t      e;
    logic [31:0] status;
    logic [31:0] event_word;

    // reset values
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_expect(REG_CTRL, 0, '1, "CTRL reset");
    apb_read(REG_STATUS, status);
    bench_log::check(status[6:0] == 0, $sformatf("STATUS after reset: %h", status));
    apb_expect(REG_IRQ_EN, 0, '1, "IRQ_EN reset");
    apb_expect(REG_CODE_LEN, 10230, '1, "CODE_LEN reset");
    apb_expect(REG_IF_FREQ, 0, '1, "IF_FREQ reset");
    apb_expect(REG_REF_SAMPLE, 0, '1, "REF_SAMPLE reset");
    apb_expect(REG_PENDING, 0, '1, "PENDING reset");
    apb_expect(REG_CODE_ADDR, 0, '1, "CODE_ADDR reset");
    apb_expect(REG_TAB_ADDR, 0, '1, "TAB_ADDR reset");
    apb_expect(REG_LOADED, 0, '1, "LOADED reset");
    apb_expect(REG_SMP_RESUME, 0, '1, "SMP_RESUME reset");
    apb_expect(REG_START, 0, '1, "START reads 0");
    apb_expect(REG_CODE_HI, 0, '1, "CODE_HI reads 0");
    bench_log::check(apb_irq === 1'b0, "apb_irq high after reset");

    // one strong satellite on one slice
    slice = $urandom_range(0, 3);
    index = $urandom_range(0, 31);
    prepare(4'b0001 << slice, 512);
    e      = make_entry(slice, 16, 5, 2, 2, 6, 2, 4, 0, $urandom_range(300, 600));
    column = $urandom_range(2, 13);
    row    = $urandom_range(0, 4);
    write_entry(index, e);
    set_reference();
    place_satellite(0, e, column, row, 0.6, 0);
    ready_percent = 50;
    apb_write(REG_IRQ_EN, 1);
    start_entry(index);
    take_window(index, run_index);
    apb_read(REG_STATUS, status);
    bench_log::check(status[slice] && status[4], $sformatf("STATUS while running: %h", status));
    finish_window(run_index, 20000.0);
    check_truth(runs[run_index], column, row);

    // event and interrupt
    apb_read(REG_EVENT, event_word);
    bench_log::check(event_word[0], $sformatf("EVENT.window_done clear after the report: %h", event_word));
    repeat (5) @(posedge clk_apb);
    bench_log::check(apb_irq === 1'b1, "apb_irq low with window_done enabled");
    apb_write(REG_EVENT, 32'h1);
    repeat (5) @(posedge clk_apb);
    bench_log::check(apb_irq === 1'b0, "apb_irq high after window_done was cleared");
    apb_expect(REG_EVENT, 0, 32'h1, "EVENT after clearing");
    apb_expect(REG_LOADED, loaded, '1, "LOADED after a window");
    wait_idle(20000.0);

    run_case("smoke");
    wait_idle(20000.0);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // the largest grid that fits the slot limit, twelve rows where possible
  task automatic limit_grid(output int columns, output int rows);
    columns = 0;
    rows    = 0;
    for (int r = 12; r >= 1 && columns == 0; r--)
      if (limit % r == 0 && limit / r >= 8 && limit / r <= 512) begin
        rows    = r;
        columns = limit / r;
      end
    for (int n = limit; n > 0 && columns == 0; n--)
      for (int r = 12; r >= 1 && columns == 0; r--)
        if (n % r == 0 && n / r >= 8) begin
          rows    = r;
          columns = n / r;
        end
  endtask

  task automatic run_workload();
    int     columns;
    int     rows;
    int     run_index [4];
    int     total;
    entry_t e;

    limit_grid(columns, rows);
    $display("%t workload grid %0d columns by %0d rows", $realtime, columns, rows);

    prepare(4'b1111, 512);
    ready_percent = 70;
    for (int s = 0; s < 4; s++) begin
      e = make_entry(s, columns, rows, 3, 3, 6, 2, 4, int'($urandom_range(0, 20000)) - 10000,
                     $urandom_range(200, 700));
      write_entry(4 * s + 1, e);
    end
    set_reference();
    for (int s = 0; s < 4; s++)
      place_satellite(s, entries[4 * s + 1], $urandom_range(1, columns - 2), $urandom_range(0, rows - 1), 0.2,
                      entries[4 * s + 1].drift);
    for (int s = 0; s < 4; s++)
      start_entry(4 * s + 1);
    for (int s = 0; s < 4; s++)
      take_window(4 * s + 1, run_index[s]);
    begin
      logic [31:0] status;
      apb_read(REG_STATUS, status);
      bench_log::check(status[3:0] == 4'hF, $sformatf("not every slice busy: STATUS %h", status));
    end

    // power window: from the first chunk of every window (256 samples to the
    // start and one chunk, about 16 us) until the first window ends
    $display("FIGURE workload_start_ns %0d", int'($realtime) + 20000);
    finish_window(run_index[0], 20000.0);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    for (int s = 1; s < 4; s++)
      finish_window(run_index[s], 20000.0);

    total = 0;
    for (int s = 0; s < 4; s++)
      if (runs[run_index[s]].checked && !runs[run_index[s]].first.data[43])
        total += columns * rows;
    begin
      logic [31:0] event_word;
      apb_read(REG_EVENT, event_word);
      bench_log::check(event_word[7:4] == 0, $sformatf("overrun events: %h", event_word));
    end
    $display("FIGURE realtime_hypotheses %0d", total);
    $display("FIGURE correlator_width %0d", width);
    wait_idle(20000.0);
  endtask

  // ==========================================================================
  // Run: symbols
  // ==========================================================================

  // beats held until every window is done; after the first beat the sorter must go by power
  task automatic check_sorted(int first_order, int count);
    beat_t ordered [$];
    foreach (beats[k])
      if (beats[k].order >= first_order + 1 && beats[k].order < first_order + count)
        ordered.push_back(beats[k]);
    bench_log::check(ordered.size() == count - 1, $sformatf("%0d held beats, expected %0d", ordered.size(), count - 1));
    for (int k = 1; k < ordered.size(); k++) begin
      logic [63:0] a;
      logic [63:0] b;
      bit          in_order;
      a        = ordered[k - 1].data;
      b        = ordered[k].data;
      in_order = (a[31:0] > b[31:0]) ||
                 (a[31:0] == b[31:0] && a[52:51] < b[52:51]) ||
                 (a[31:0] == b[31:0] && a[52:51] == b[52:51] && !a[41]);
      bench_log::check(in_order, $sformatf("sorter order: %h before %h", a, b));
    end
  endtask

  task automatic run_symbols();
    int          run_index [4];
    int          columns   [4];
    int          column;
    int          row;
    int          first_order;
    entry_t      e;
    real         full;
    real         pilot;
    int          signs;
    int          latency;
    int          on_time;
    int          late;
    int          run_weak;
    int          run_noise;
    real         longest;

    // Odd column counts alternate the slot parity by row, and an odd code length moves symbol ends over
    // chunk parity. The four windows run in two pairs on slices 0 and 1, beside the rounding case's two
    // long windows on slices 2 and 3, with the one-symbol windows between the pairs. The second pair
    // and the long windows end with the stream held, so that the sorter orders the reports of all four
    // slices at once.
    prepare(4'b1111, 1023);
    columns = '{9, 13, 10, 11};
    for (int s = 0; s < 4; s++) begin
      e            = make_entry(s % 2, columns[s], 3, 3, 2, 6, 3, 5, 0, $urandom_range(300, 1400));
      e.data_phase = 2;                   // first symbol at once (make_entry)
      write_entry(2 * s + 3, e);
    end

    // first pair, entries 3 and 5
    set_reference();
    column = $urandom_range(2, 6);
    row    = $urandom_range(0, 2);
    place_satellite(0, entries[3], column, row, 0.5, 0);
    for (int k = 0; k < 4096; k++)
      sat_bits[0][k] = (k % 7 == 1) || (k % 7 == 2) || (k % 7 == 4);
    place_satellite(1, entries[5], 3, 1, 0.3, 0);
    dumps_on_time = 0;
    dumps_late    = 0;
    start_entry(3);
    start_entry(5);
    take_window(3, run_index[0]);
    take_window(5, run_index[1]);
    latency = int'(runs[run_index[0]].win.start - 256 - ref_sample);

    // the rounding case's long windows start beside the first pair
    rounding_windows_start(latency, run_weak, run_noise);

    finish_window(run_index[0], 20000.0);
    finish_window(run_index[1], 20000.0);
    on_time = dumps_on_time;
    late    = dumps_late;
    check_truth(runs[run_index[0]], column, row);

    // sign chosen and gain over the pilot alone at the satellite's slot
    void'(acq_model::run_window(runs[run_index[0]].win, row * columns[0] + column));
    full  = 0.0;
    pilot = 0.0;
    signs = 0;
    foreach (trace_index[k]) begin
      if (trace_index[k] >= 2 && trace_index[k] <= 4) begin
        full  += real'(trace_full[k]);
        pilot += real'(trace_pilot[k]);
        bench_log::check(trace_minus[k] == sat_bits[0][acq_model::floor_mod(trace_symbol[k], 4096)],
              $sformatf("dump %0d of symbol %0d took %s for data bit %0b", trace_index[k], trace_symbol[k],
                        trace_minus[k] ? "P - jD" : "P + jD", sat_bits[0][acq_model::floor_mod(trace_symbol[k], 4096)]));
        signs++;
      end
    end
    bench_log::check(signs == 3, $sformatf("%0d full symbols traced at the satellite's slot", signs));
    if (pilot > 0.0) begin
      $display("%t P + jD over the pilot alone: power ratio %.2f (%.2f dB), SNR gain %.2f dB", $realtime,
               full / pilot, 10.0 * $log10(full / pilot), 10.0 * $log10(full / pilot) - 3.01);
      bench_log::check(full / pilot > 3.2 && full / pilot < 4.8, $sformatf("power ratio %.2f of P + jD over the pilot", full / pilot));
    end
    else
      bench_log::fail("no pilot power at the satellite's slot");
    sat_on[0] = 0;
    sat_on[1] = 0;

    // one-symbol windows on slices 0 and 1
    one_symbol_windows(latency);

    // second pair, entries 7 and 9, then every report held until the four slices are idle
    set_reference();
    place_satellite(0, entries[7], 5, 2, 0.2, 0);
    place_satellite(1, entries[9], 7, 0, 0.2, 0);
    ready_hold = 1;
    start_entry(7);
    start_entry(9);
    take_window(7, run_index[2]);
    take_window(9, run_index[3]);
    longest = window_span_ns(runs[run_index[2]].win);
    if (window_span_ns(runs[run_index[3]].win) > longest)
      longest = window_span_ns(runs[run_index[3]].win);
    #(longest);
    wait_idle(window_span_ns(runs[run_weak].win) + 50000.0);
    first_order   = beat_count;
    ready_percent = 100;
    ready_hold    = 0;
    wait_report(run_index[2], 5000.0);
    wait_report(run_index[3], 5000.0);
    wait_report(run_weak, 5000.0);
    wait_report(run_noise, 5000.0);
    check_sorted(first_order, 8);
    dumps_on_time = 0;
    dumps_late    = 0;
    check_report(run_index[2]);
    check_report(run_index[3]);
    on_time += dumps_on_time;
    late    += dumps_late;
    $display("%t dumps in the chunk of the symbol end %0d, one chunk late %0d", $realtime, on_time, late);
    bench_log::check(on_time > 0 && late > 0, "symbol ends did not cover both slot parities");
    sat_on[0] = 0;
    sat_on[1] = 0;

    rounding_windows_finish(run_weak, run_noise);
  endtask

  // Gaussian distribution function, through the rational approximation of erfc
  function automatic real normal_cdf(real x);
    real z;
    real t;
    real tail;
    z    = ((x < 0.0) ? -x : x) / 1.4142135623730951;
    t    = 1.0 / (1.0 + 0.3275911 * z);
    tail = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))));
    tail = 0.5 * tail * $exp(-z * z);
    return (x < 0.0) ? tail : 1.0 - tail;
  endfunction

  // mean 2-bit level of a component s in Gaussian noise
  function automatic real level_mean(real s, real sigma);
    real top;
    real zero;
    real bottom;
    top    = normal_cdf((threshold - s) / sigma);
    zero   = normal_cdf(-s / sigma);
    bottom = normal_cdf((-threshold - s) / sigma);
    return 3.0 * (1.0 - top) + (top - zero) - (zero - bottom) - 3.0 * bottom;
  endfunction

  // gain from a satellite's amplitude to the part of the quantized samples in step with it
  function automatic real quantizer_gain(real amplitude, real sigma);
    real radius;
    real sum;
    radius = 1.4142135623730951 * amplitude;
    sum    = 0.0;
    for (int k = 0; k < 64; k++) begin
      real angle;
      angle = 6.283185307179586 * (real'(k) + 0.5) / 64.0;
      sum  += level_mean(radius * $cos(angle), sigma) * $cos(angle);
    end
    return 2.0 * sum / 64.0 / radius;
  endfunction

  // mean rotation of the wipe-off table over a uniform carrier phase
  function automatic real wipe_gain();
    int  cp [8];
    int  sp [8];
    real re;
    real im;
    cp = '{2, 1, -1, -2, -2, -1, 1, 2};
    sp = '{1, 2, 2, 1, -1, -2, -2, -1};
    re = 0.0;
    im = 0.0;
    for (int p = 0; p < 8; p++) begin
      real low;
      real high;
      real sector_re;
      real sector_im;
      low       = 0.7853981633974483 * real'(p);
      high      = low + 0.7853981633974483;
      sector_re = $sin(high) - $sin(low);
      sector_im = $cos(low) - $cos(high);
      re       += sector_re * real'(cp[p]) + sector_im * real'(sp[p]);
      im       += sector_im * real'(cp[p]) - sector_re * real'(sp[p]);
    end
    return $sqrt(re * re + im * im) / 6.283185307179586;
  endfunction

  // noise deviation with every other satellite counted as noise
  function automatic real background_sigma(int except);
    real variance;
    variance = noise_sigma * noise_sigma;
    foreach (sat_on[s])
      if (sat_on[s] && s != except)
        variance += sat_amp[s] * sat_amp[s];
    return $sqrt(variance);
  endfunction

  // A + jD of one symbol at the satellite's slot is twice the pilot's sum, plus the noise of four
  // channels of chunk sums.
  function automatic real symbol_power(int satellite, window_t w);
    real sigma;
    real samples;
    real coherent;
    real level_square;
    real chunk_variance;
    sigma          = background_sigma(satellite);
    samples        = real'(w.data_len) * 2.0 * real'(w.code_len);
    coherent       = 2.0 * samples * sat_amp[satellite] * quantizer_gain(sat_amp[satellite], sigma) * wipe_gain() /
                     real'(1 << w.coh_shift);
    level_square   = 1.0 + 16.0 * (1.0 - normal_cdf(threshold / sigma));
    chunk_variance = real'(w.width) * 5.0 * level_square / real'(1 << (2 * w.coh_shift)) + 1.0 / 12.0;
    return (coherent * coherent + 4.0 * samples / real'(w.width) * chunk_variance) / real'(1 << w.pow_shift);
  endfunction

  // final dump of a satellite's slot: one symbol's chunks, and within 20% of a whole symbol's power
  task automatic check_whole_symbol(int run_index, int satellite, int slot, longint unsigned power, string what);
    window_t w;
    real     samples;
    real     expected;
    int      last;
    w    = runs[run_index].win;
    void'(acq_model::run_window(w, slot));
    last = -1;
    foreach (trace_index[k])
      if (trace_index[k] == int'(w.symbols) + 1)
        last = k;
    if (last < 0) begin
      bench_log::fail($sformatf("%s: no final dump at slot %0d", what, slot));
      return;
    end
    samples  = real'(w.data_len) * 2.0 * real'(w.code_len);
    expected = symbol_power(satellite, w);
    $display("%t %s: slot %0d dumps in chunk %0d of %0d with %0d chunks, power %0d, %.3f of a whole symbol's %.0f",
             $realtime, what, slot, trace_chunk[last], runs[run_index].peaks.last_chunk, trace_held[last], power,
             real'(power) / expected, expected);
    bench_log::check(real'(trace_held[last]) >= $floor(samples / real'(w.width)) - 1.0 &&
                     real'(trace_held[last]) <= $ceil(samples / real'(w.width)) + 1.0,
          $sformatf("%s: final dump holds %0d chunks for a symbol of %.0f samples", what, trace_held[last], samples));
    bench_log::check(real'(power) > 0.8 * expected && real'(power) < 1.2 * expected,
          $sformatf("%s: power %0d against %.0f for a whole symbol", what, power, expected));
  endtask

  // the rounding case's long windows, entries 14 and 15 on slices 2 and 3: a weak satellite, then noise
  // alone, over one symbol of 32 periods (1023 chunks at W = 64). Every secondary chip is +1, so that
  // rounding down would add the same offset in every chunk.
  task automatic rounding_windows_start(int latency, output int run_weak, output int run_noise);
    int          weak_column;
    real         bias;
    real         amplitude;
    longint      turn;
    window_t     w;
    entry_t      e;

    for (int k = 0; k < 2; k++) begin
      e            = make_entry(2 + k, 64 * (k + 1), 1, 1, 3, 0, 32, 100, 0, 0);
      e.code_phase = acq_model::floor_mod(2 * code_len - 100 - 256 - latency, 2 * code_len);
      e.data_phase = 31;
      e.pilot_code = '0;
      e.data_code  = '0;
      write_entry(14 + k, e);
    end
    set_reference();
    start_entry(14);
    start_entry(15);

    // The weak satellite's sums in PQ and DI are 1.75 times the offset that rounding down adds to
    // every channel (-3/8 a chunk for the even chunk sums of an even W, -1/2 for an odd W), and of the
    // opposite sign, so rounding down cuts its slot below the offset that every other slot shows. It is
    // placed after its window's take, before the window's first sample.
    take_window(14, run_weak);
    w           = runs[run_weak].win;
    weak_column = 24;
    bias        = (w.width % 2 == 1) ? 0.5 : 0.5 - 1.0 / real'(1 << w.coh_shift);
    amplitude   = 1.75 * bias * real'(1 << w.coh_shift) /
                  (real'(w.width) * quantizer_gain(0.02, background_sigma(3)) * wipe_gain());
    place_satellite(3, entries[14], weak_column, 0, amplitude, 0);

    // data bits +1, carrier phase 0 at S
    for (int k = 0; k < 4096; k++)
      sat_bits[3][k] = 0;
    turn         = acq_model::floor_mod(sat_freq[3] * longint'(w.start - ref_sample), 64'h100_0000);
    sat_phase[3] = 1.0 - real'(turn) / 16777216.0;
    $display("%t weak satellite of amplitude %.4f against a floor offset of %.3f a chunk", $realtime, amplitude, -bias);
    take_window(15, run_noise);
  endtask

  // one-symbol windows at the symbol edges, entries 12 and 13 on slices 0 and 1
  task automatic one_symbol_windows(int latency);
    int          run_edge;
    int          run_odd;
    int          boundary;
    int          near;
    int          far;
    int          last;
    int          column;
    int          row;
    int          slot;
    window_t     w;
    entry_t      e;

    ready_percent = 100;

    // one row at the slot limit, the period of the middle column starting a symbol at S
    e            = make_entry(0, limit, 1, 1, 3, 0, 10, 20, 0, 0);
    e.code_phase = acq_model::floor_mod(2 * code_len - limit / 2 - 256 - latency, 2 * code_len);
    e.data_phase = 9;
    write_entry(12, e);

    // odd columns over three rows, so that a row puts the last symbol end on an odd h + c
    e            = make_entry(1, 11, 3, 1, 3, 0, 10, 20, 0, code_len);
    e.data_phase = 9;
    write_entry(13, e);

    set_reference();
    for (int k = 12; k < 14; k++)
      start_entry(k);

    // Each satellite is placed after its window's take, before the window's first sample, where
    // the column or phase that the case needs is known.
    take_window(12, run_edge);
    w        = runs[run_edge].win;
    boundary = int'(acq_model::floor_mod(-longint'(w.q0), 2 * longint'(code_len)));
    near     = boundary - int'($floor(150.0 / 204600.0 * real'(w.data_len) * 2.0 * real'(code_len) + 0.5));
    far      = (boundary - 150 >= 2) ? boundary - 150 : 2;
    $display("%t symbol start at S in column %0d of %0d, satellites at columns %0d and %0d", $realtime, boundary,
             w.columns, near, far);
    bench_log::check(boundary >= int'(limit / 2) - 8 && boundary <= int'(limit / 2) + 8 &&
                     (w.kd0 + 1) % w.data_len == 0,
          $sformatf("symbol start at S in column %0d with kd0 %0d, not in the middle column", boundary, w.kd0));
    place_satellite(0, entries[12], near, 0, 0.25, 0);
    place_satellite(1, entries[12], far, 0, 0.22, 0);

    take_window(13, run_odd);
    w    = runs[run_odd].win;
    last = 1;
    while (acq_model::sigma(w, 0, last) < int'(w.symbols) + 1)
      last++;
    column = -1;
    for (int j = int'(w.columns) - 2; j >= 1 && column < 0; j--)
      if (truth_in_window(w, j) && acq_model::sigma(w, j, last) > acq_model::sigma(w, j, last - 1))
        column = j;
    bench_log::check(column > 0, $sformatf("no column besides column 0 ends its symbol in chunk %0d", last));
    row = (column + last + 1) % 2;
    place_satellite(2, entries[13], column, row, 0.25, 0);

    // whole symbols in the one-symbol windows
    finish_window(run_edge, 20000.0);
    finish_window(run_odd, 20000.0);
    bench_log::check(runs[run_edge].first.data[40:32] == near && runs[run_edge].second.data[40:32] == far,
          $sformatf("one-symbol window: peaks at slots %0d and %0d, satellites at %0d and %0d",
                    runs[run_edge].first.data[40:32], runs[run_edge].second.data[40:32], near, far));
    check_whole_symbol(run_edge, 0, near, runs[run_edge].first.data[31:0],
                       $sformatf("symbol starting %0d samples after S", boundary - near));
    check_whole_symbol(run_edge, 1, far, runs[run_edge].second.data[31:0],
                       $sformatf("symbol starting %0d samples after S", boundary - far));
    slot = row * int'(runs[run_odd].win.columns) + column;
    bench_log::check(runs[run_odd].first.data[40:32] == slot,
          $sformatf("deferred last dump: best slot %0d, satellite at %0d", runs[run_odd].first.data[40:32], slot));
    check_whole_symbol(run_odd, 2, slot, runs[run_odd].first.data[31:0], "symbol dumped in the last chunk");
    bench_log::check(trace_chunk.size() > 0 && trace_chunk[trace_chunk.size() - 1] == runs[run_odd].peaks.last_chunk,
          $sformatf("slot %0d did not dump in the last chunk %0d", slot, runs[run_odd].peaks.last_chunk));
    for (int s = 0; s < 3; s++)
      sat_on[s] = 0;
  endtask

  // the rounding case's checks, once both long windows have reported
  task automatic rounding_windows_finish(int run_weak, int run_noise);
    int          weak_column;
    real         mean;
    real         bound;
    real         floor_mean;
    real         floor_bound;
    window_t     w;
    peaks_t      floor_peaks;
    sums_t       sums;

    // noise alone: the model last ran this window
    weak_column = 24;
    finish_window(run_weak, 20000.0);
    finish_window(run_noise, 20000.0);
    acq_model::dump_bias(mean, bound);
    shift_rounds_down = 1;
    void'(acq_model::run_window(runs[run_noise].win));
    acq_model::dump_bias(floor_mean, floor_bound);
    shift_rounds_down = 0;
    $display("%t coherent sums at the dumps of noise alone: %.4f a chunk, bound %.4f; %.4f when rounding down",
             $realtime, mean, bound, floor_mean);
    bench_log::check(bound > 0.0 && mean <= bound && mean >= -bound,
          $sformatf("coherent sums of noise alone average %.4f a chunk, bound %.4f", mean, bound));
    bench_log::check(floor_mean > bound || floor_mean < -bound,
          $sformatf("rounding down gives %.4f a chunk, inside the bound %.4f", floor_mean, bound));

    // the weak satellite is found with rounding to nearest and hidden by rounding down
    w = runs[run_weak].win;
    bench_log::check(runs[run_weak].first.data[40:32] == weak_column,
          $sformatf("weak satellite at slot %0d, best slot %0d", weak_column, runs[run_weak].first.data[40:32]));
    void'(acq_model::run_window(w, weak_column));
    if (trace_sums.size() == 0) begin
      bench_log::fail($sformatf("no dump at the weak satellite's slot %0d", weak_column));
      return;
    end
    sums = trace_sums[trace_sums.size() - 1];
    $display("%t weak satellite, sums of its last symbol over %0d chunks: PI %0d PQ %0d DI %0d DQ %0d", $realtime,
             trace_held[trace_held.size() - 1], sums.pi, sums.pq, sums.di, sums.dq);
    shift_rounds_down = 1;
    floor_peaks = acq_model::run_window(w, weak_column);
    shift_rounds_down = 0;
    sums = trace_sums[trace_sums.size() - 1];
    $display("%t rounding down: PI %0d PQ %0d DI %0d DQ %0d, best %0d at %0d", $realtime, sums.pi, sums.pq, sums.di,
             sums.dq, floor_peaks.best_power, floor_peaks.best_slot);
    bench_log::check(floor_peaks.best_slot != weak_column,
          "rounding down finds the weak satellite as well, so the case shows nothing");
  endtask

  // ==========================================================================
  // Run: saturate
  // ==========================================================================

  task automatic run_saturate();
    int          full_slice;
    int          shifted_slice;
    int          run_full;
    int          run_shifted;
    int          column;
    int          row;
    int          best;
    entry_t      e;
    logic [31:0] event_word;

    full_slice    = $urandom_range(0, 3);
    shifted_slice = (full_slice + 1 + $urandom_range(0, 2)) % 4;
    prepare((4'b0001 << full_slice) | (4'b0001 << shifted_slice), 512);
    // both windows start their first symbol at once (make_entry)
    e            = make_entry(full_slice, 12, 3, 4, 0, 0, 6, 5, 0, $urandom_range(750, 800));
    e.data_phase = 5;
    write_entry(20, e);
    e            = make_entry(shifted_slice, 12, 3, 4, 1, 8, 6, 5, 0, $urandom_range(750, 800));
    e.data_phase = 5;
    write_entry(21, e);
    set_reference();
    column = $urandom_range(2, 9);
    row    = $urandom_range(0, 2);
    noise_sigma = 0.4;
    place_satellite(0, entries[20], column, row, 1.5, 0);
    place_satellite(1, entries[21], column, row, 1.5, 0);
    ready_percent = 60;
    start_entry(20);
    start_entry(21);
    take_window(20, run_full);
    take_window(21, run_shifted);
    finish_window(run_full, 20000.0);
    finish_window(run_shifted, 20000.0);

    bench_log::check(runs[run_full].first.data[31:0] == 32'hFFFF_FFFF,
          $sformatf("unshifted window best power %0d, not saturated", runs[run_full].first.data[31:0]));
    bench_log::check(runs[run_full].first.data[42], "unshifted window without the overflow flag");
    bench_log::check(!runs[run_shifted].first.data[42], "shifted window with the overflow flag");
    best = int'(runs[run_full].first.data[40:32]);
    bench_log::check(best / 12 == row && best % 12 >= column - 1 && best % 12 <= column + 1,
          $sformatf("saturated peak at slot %0d, satellite at slot %0d", best, row * 12 + column));
    apb_read(REG_EVENT, event_word);
    bench_log::check(event_word[8 + full_slice] && !event_word[8 + shifted_slice], $sformatf("EVENT overflow bits: %h", event_word));
    apb_write(REG_EVENT, 32'hF00);
    apb_expect(REG_EVENT, 0, 32'hF00, "EVENT overflow bits after clearing");
  endtask

  // ==========================================================================
  // Run: drift
  // ==========================================================================

  task automatic run_drift();
    int     run_index [4];
    int     drift     [4];
    int     column;
    int     row;
    entry_t e;
    real    power     [4];

    column_count_on = 1;

    // slices 0 and 2 follow the code drift and slice 1 has none; slice 3 searches slice 0's satellite without it
    prepare(4'b0111, 512);
    load_code(3, 512, 0);
    set_loaded(loaded | 5'b01000);
    drift = '{900000, 0, -900000, 900000};
    for (int s = 0; s < 3; s++) begin
      e = make_entry(s, 16, 3, 6, 2, 6, 2, 4, drift[s], 300);
      write_entry(s, e);
    end
    e       = entries[0];
    e.slice = 3;
    e.drift = 0;
    write_entry(3, e);
    set_reference();
    column = 8;
    row    = 1;
    for (int s = 0; s < 3; s++)
      place_satellite(s, entries[s], column, row, 0.6, drift[s]);
    ready_percent = 80;
    for (int s = 0; s < 4; s++)
      start_entry(s);
    for (int s = 0; s < 4; s++)
      take_window(s, run_index[s]);
    for (int s = 0; s < 4; s++) begin
      finish_window(run_index[s], 20000.0);
      power[s] = real'(runs[run_index[s]].first.data[31:0]);
    end
    for (int s = 0; s < 3; s++)
      check_truth(runs[run_index[s]], column, row);
    for (int s = 0; s < 4; s++) begin
      int carrier;
      carrier = (s == 3) ? 0 : s;
      count_peak_column(runs[run_index[s]], $sformatf("drift run slice %0d", s), entries[s],
                        longint'(runs[run_index[s]].win.start - sat_ref[carrier]), sat_uref[carrier],
                        sat_drift[carrier], sat_freq[carrier]);
    end
    if (power[1] > 0.0) begin
      $display("%t peak energy against the drift-free slice: %.2f dB and %.2f dB with drift, %.2f dB without compensation",
               $realtime, 10.0 * $log10(power[0] / power[1]), 10.0 * $log10(power[2] / power[1]),
               10.0 * $log10(power[3] / power[1]));
      bench_log::check(power[0] >= 0.794 * power[1], "positive drift loses more than 1 dB");
      bench_log::check(power[2] >= 0.794 * power[1], "negative drift loses more than 1 dB");
      bench_log::check(power[3] < 0.794 * power[1], "uncompensated drift loses less than 1 dB, so the run shows nothing");
    end
    else
      bench_log::fail("no power in the drift-free window");
  endtask

  // ==========================================================================
  // Run: two_slices
  // ==========================================================================

  task automatic run_two_slices();
    int          run_long;
    int          run_short;
    int          run_held;
    int          run_kept;
    int          run_again;
    logic [31:0] pending;
    logic [31:0] status;
    entry_t      e;

    // slice 0 runs long, slice 2 starts later and ends first; slice 1 is loaded under hold meanwhile
    prepare(4'b1101, 512);
    e            = make_entry(0, 12, 2, 4, 2, 6, 2, 4, 0, 780);
    e.data_phase = 1;                     // first symbol at once (make_entry)
    write_entry(30, e);
    e = make_entry(2, 10, 3, 1, 2, 6, 1, 4, 0, 400);
    write_entry(2, e);
    e = make_entry(3, 8, 2, 1, 2, 6, 1, 4, 0, 400);
    write_entry(17, e);
    set_reference();
    place_satellite(0, entries[30], 5, 1, 0.4, 0);
    place_satellite(1, entries[2], 4, 2, 0.4, 0);
    place_satellite(2, entries[17], 3, 0, 0.4, 0);
    ready_percent = 40;
    start_entry(30);
    take_window(30, run_long);
    #(20000.0);
    start_entry(2);
    take_window(2, run_short);

    // code load under hold on an idle slice
    load_code(1, 512);
    set_loaded(loaded | 5'b00010);

    // no hold: refused and nothing changes
    ctrl_hold = 4'b0000;
    write_ctrl();
    apb_write(REG_CODE_ADDR, (3 << 12) | 5);
    apb_write(REG_CODE_LO, 32'hFFFF_FFFF);
    apb_write_error(REG_CODE_HI, 32'hFFFF_FFFF, "code load without hold");
    apb_expect(REG_CODE_ADDR, (3 << 12) | 5, 32'h31FF, "CODE_ADDR after a refused load");

    // hold on a busy slice: refused
    ctrl_hold = 4'b0001;
    write_ctrl();
    apb_write(REG_CODE_ADDR, 0);
    apb_write(REG_CODE_LO, 32'h1234_5678);
    apb_write_error(REG_CODE_HI, 32'h9ABC_DEF0, "code load on a busy slice");
    apb_expect(REG_CODE_ADDR, 0, 32'h31FF, "CODE_ADDR after a refused load");

    // the scheduler keeps off a held slice
    ctrl_hold = 4'b0010;
    write_ctrl();
    e = make_entry(1, 9, 2, 1, 2, 6, 1, 4, 0, 400);
    write_entry(11, e);
    place_satellite(3, entries[11], 2, 1, 0.4, 0);
    start_entry(11);
    #(5000.0);
    apb_read(REG_PENDING, pending);
    apb_read(REG_STATUS, status);
    bench_log::check(pending[11] && !status[1], $sformatf("held slice took a window: PENDING %h STATUS %h", pending, status));
    ctrl_hold = 4'b0000;
    write_ctrl();
    take_window(11, run_held);

    finish_window(run_short, 20000.0);
    finish_window(run_held, 20000.0);
    finish_window(run_long, 20000.0);
    bench_log::check(runs[run_short].first.order < runs[run_long].first.order, "the later, shorter window did not report first");

    // LOADED[4] clear keeps the scheduler off every slice
    set_loaded(loaded & 5'b01111);
    start_entry(2);
    start_entry(17);
    #(5000.0);
    apb_read(REG_PENDING, pending);
    apb_read(REG_STATUS, status);
    bench_log::check(pending[2] && pending[17] && status[3:0] == 0,
          $sformatf("window started with LOADED[4] clear: PENDING %h STATUS %h", pending, status));

    // LOADED[2] clear keeps it off slice 2 alone; the refused loads left slice 3 as it was
    set_loaded((loaded | 5'b10000) & 5'b11011);
    take_window(17, run_kept);
    #(5000.0);
    apb_read(REG_PENDING, pending);
    apb_read(REG_STATUS, status);
    bench_log::check(pending[2] && !status[2],
          $sformatf("slice 2 took a window with LOADED[2] clear: PENDING %h STATUS %h", pending, status));
    set_loaded(loaded | 5'b00100);
    take_window(2, run_again);
    finish_window(run_kept, 20000.0);
    finish_window(run_again, 20000.0);
  endtask

  // ==========================================================================
  // Run: reject
  // ==========================================================================

  task automatic run_reject();
    int     run_index;
    int     columns     [6];
    int     rows        [6];
    int     symbols     [6];
    int     wrap_run    [4];
    int     wrap_column [4];
    int     wrap_row    [4];
    entry_t e;

    prepare(4'b1111, 512);
    columns = '{7, 64, limit + 1, 8, 8, limit};
    rows    = '{1, 9, 1, 1, 1, 1};
    symbols = '{1, 1, 1, 0, 1, 1};
    ready_percent = 100;
    for (int k = 0; k < 6; k++) begin
      realtime taken;
      e = make_entry(k % 4, columns[k], rows[k], symbols[k], 2, 6, 1, 4, 0, 400);
      write_entry(24 + k, e);
      set_reference();
      place_satellite(k % 4, entries[24 + k], 3, 0, 0.4, 0);
      apb_write(REG_EVENT, 1);
      start_entry(24 + k);
      take_window(24 + k, run_index);
      taken = $realtime;
      bench_log::check(runs[run_index].reject == (k < 4), $sformatf("case %0d: model rejection %0b", k, runs[run_index].reject));
      finish_window(run_index, 20000.0);
      if (k < 4)
        bench_log::check(runs[run_index].second.stamp - taken < 3000.0,
              $sformatf("case %0d: rejected report took %.0f ns", k, runs[run_index].second.stamp - taken));
      apb_expect(REG_EVENT, 1, 1, "window_done after the report");
    end

    // code of 600 chips on every slice, its last word 18 only part used
    wait_idle(20000.0);
    foreach (sat_on[s])
      sat_on[s] = 0;
    set_code_len(600);

    // A longer code is loaded first, so that words past 18 hold other chips.
    for (int s = 0; s < 4; s++) begin
      load_code(s, 1023);
      load_code(s, 600);
    end

    // four symbols of one code period each, so every column wraps the code at least four times
    for (int s = 0; s < 4; s++) begin
      e = make_entry(s, 16, 3, 4, 2, 6, 1, 4, 0, $urandom_range(100, 1000));
      write_entry(8 + s, e);
    end
    set_reference();
    for (int s = 0; s < 4; s++) begin
      wrap_column[s] = $urandom_range(2, 13);
      wrap_row[s]    = $urandom_range(0, 2);
      place_satellite(s, entries[8 + s], wrap_column[s], wrap_row[s], 0.4, 0);
    end
    for (int s = 0; s < 4; s++)
      start_entry(8 + s);
    for (int s = 0; s < 4; s++)
      take_window(8 + s, wrap_run[s]);
    for (int s = 0; s < 4; s++)
      finish_window(wrap_run[s], 20000.0);
    for (int s = 0; s < 4; s++)
      check_truth(runs[wrap_run[s]], wrap_column[s], wrap_row[s]);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // APB reset of the minimum length, asserted cycles into a transfer
  task automatic apb_reset_in_transfer(int cycles, input logic [11:0] addr, input logic [31:0] wdata,
                                       output bit done);
    logic [31:0] rdata;
    bit          error;
    fork
      apb_xfer(1'b1, addr, wdata, rdata, error, done);
      begin
        @(negedge clk_apb);
        repeat (cycles) @(negedge clk_apb);
        #(real'($urandom_range(100, 2400)) / 100.0);
        rst_apb_n = 1'b0;
        #(1.0);
        bench_log::check(apb_pready === 1'b0, "apb_pready high at APB reset");
        #(49.0);
        rst_apb_n = 1'b1;
      end
    join
  endtask

  // core reset of the minimum length, asserted cycles and a delay into a transfer
  task automatic core_reset_in_transfer(int cycles, real delay_ns, input bit write, input logic [11:0] addr,
                                        input logic [31:0] wdata, output logic [31:0] rdata, output bit done,
                                        output bit error);
    // Start between clock edges. Called on a falling edge, the reset could count from that edge and
    // the transfer from the next.
    @(posedge clk_apb);
    fork
      apb_xfer(write, addr, wdata, rdata, error, done);
      begin
        @(negedge clk_apb);
        repeat (cycles) @(negedge clk_apb);
        #(delay_ns);
        rst_core_n = 1'b0;
        #(150.0);
        rst_core_n = 1'b1;
      end
    join
    if (done && error && !write)
      bench_log::check(rdata == 0, $sformatf("read during core reset returned %h", rdata));
  endtask

  task automatic expect_core_reset_values(string when);
    logic [31:0] status;
    apb_expect(REG_CTRL, 0, '1, {"CTRL ", when});
    apb_expect(REG_IRQ_EN, 0, '1, {"IRQ_EN ", when});
    apb_expect(REG_CODE_LEN, 10230, '1, {"CODE_LEN ", when});
    apb_expect(REG_IF_FREQ, 0, '1, {"IF_FREQ ", when});
    apb_expect(REG_REF_SAMPLE, 0, '1, {"REF_SAMPLE ", when});
    apb_expect(REG_PENDING, 0, '1, {"PENDING ", when});
    apb_expect(REG_CODE_ADDR, 0, '1, {"CODE_ADDR ", when});
    apb_expect(REG_TAB_ADDR, 0, '1, {"TAB_ADDR ", when});
    apb_expect(REG_EVENT, 0, '1, {"EVENT ", when});
    apb_expect(REG_LOADED, 0, '1, {"LOADED ", when});
    apb_expect(REG_SMP_RESUME, 0, '1, {"SMP_RESUME ", when});
    apb_read(REG_STATUS, status);
    bench_log::check(status[4:0] == 0, $sformatf("STATUS %s: %h", when, status));
    ctrl_run   = 0;
    ctrl_hold  = '0;
    loaded     = '0;
    code_len   = 10230;
    if_freq    = 0;
    ref_sample = 0;
  endtask

  // windows of the two given slices with satellites, taken and recorded
  task automatic start_pair(int first, int second, int base, int symbols, output int run_a, output int run_b);
    entry_t e;
    e = make_entry(first, 10, 2, symbols, 2, 6, 1, 4, 0, $urandom_range(300, 600));
    write_entry(base, e);
    e = make_entry(second, 9, 3, symbols, 2, 6, 1, 4, 0, $urandom_range(300, 600));
    write_entry(base + 1, e);
    set_reference();
    place_satellite(first, entries[base], 4, 1, 0.4, 0);
    place_satellite(second, entries[base + 1], 5, 2, 0.4, 0);
    start_entry(base);
    start_entry(base + 1);
    take_window(base, run_a);
    take_window(base + 1, run_b);
  endtask

  // aborted report of an entry's window, if there is one
  function automatic bit aborted_report(int index);
    run_t  run;
    beat_t first;
    beat_t second;
    run.entry     = index;
    run.win.slice = entries[index].slice;
    if (!pop_report(run.win.slice, first, second))
      return 0;
    bench_log::check_beat(run, first, 0, 0, 0, 0, 1, 0);
    bench_log::check_beat(run, second, 1, 0, 0, 0, 1, 0);
    return 1;
  endfunction

  // Sample reset a delay after the reference lets the scheduler take a held
  // entry. The entry is pending again, or its window had already started and
  // reports as aborted.
  task automatic sample_reset_in_take(int index, real delay_ns, output bit repended);
    logic [31:0] pending;
    logic [31:0] status;
    int          slice;
    slice = entries[index].slice;
    set_reference();
    #(delay_ns);
    resync_samples();
    #(2500.0);
    apb_read(REG_PENDING, pending);
    apb_read(REG_STATUS, status);
    repended = pending[index];
    bench_log::check(status[5:4] == 0, $sformatf("sample reset %.0f ns after the reference: STATUS %h", delay_ns, status));
    if (repended) begin
      bench_log::check(status[3:0] == 0 && beats_of(slice) == 0,
            $sformatf("sample reset %.0f ns after the reference: a window started without a new one, STATUS %h, %0d results",
                      delay_ns, status, beats_of(slice)));
    end
    else begin
      bench_log::check(aborted_report(index),
            $sformatf("sample reset %.0f ns after the reference: entry %0d neither pending nor aborted", delay_ns, index));
      start_entry(index);
    end
  endtask

  // slice 0 reloaded after a core reset and one short window checked against the model
  task automatic reload_and_check(int index, string when);
    int run_index;
    resync_samples();
    set_code_len(512);
    set_if_freq($urandom);
    load_code(0, 512);
    // column 0 near the period's end, so that the window starts at once (make_entry)
    write_entry(index, make_entry(0, 8, 1, 1, 2, 6, 1, 4, 0, $urandom_range(960, 1000)));
    ctrl_run = 1;
    write_ctrl();
    set_loaded(5'b10001);
    bench_log::check(beats_of(0) == 0, $sformatf("%0d results of slice 0 reported %s", beats_of(0), when));
    set_reference();
    place_satellite(0, entries[index], $urandom_range(0, 7), 0, 0.4, 0);
    start_entry(index);
    take_window(index, run_index);
    finish_window(run_index, 20000.0);
  endtask

  // random delay after a rising clk_apb edge, away from both edges
  function automatic real apb_phase_ns();
    int phase;
    phase = $urandom_range(1, 998);
    if (phase >= 500)
      phase++;
    return period_apb * real'(phase) / 1000.0;
  endfunction

  // minimum-length core reset from a random phase of clk_apb
  task automatic pulse_core_reset();
    @(posedge clk_apb);
    #(apb_phase_ns());
    rst_core_n = 1'b0;
    #(150.0);
    rst_core_n = 1'b1;
  endtask

  function automatic string read_result(bit error, logic [31:0] rdata);
    return error ? $sformatf("pslverr, %h", rdata) : $sformatf("%h", rdata);
  endfunction

  // A register read refused during or just after a core reset returns 0. An answer must carry the value.
  function automatic bit read_consistent(bit done, bit error, logic [31:0] rdata, logic [31:0] expected);
    return done && (error ? rdata == 0 : rdata == expected);
  endfunction

  // REVISION read beginning in each clk_apb cycle of a minimum-length core reset
  task automatic revision_in_core_reset();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     fall_ns;
    realtime     rise_ns;
    for (int k = 0; k < 6; k++) begin
      @(posedge clk_apb);
      #(apb_phase_ns());
      fall_ns = $realtime;
      fork
        begin
          rst_core_n = 1'b0;
          #(150.0);
          rise_ns    = $realtime;
          rst_core_n = 1'b1;
        end
        begin
          repeat (k) @(negedge clk_apb);
          apb_xfer(1'b0, REG_REVISION, '0, rdata, error, done);
        end
      join
      $display("%t REVISION read beginning in clk_apb cycle %0d of a core reset (%.2f ns after the fall): %s",
               $realtime, k, apb_setup_ns - fall_ns, read_result(error, rdata));
      bench_log::check(apb_setup_ns > fall_ns && apb_setup_ns < rise_ns,
            $sformatf("REVISION read meant for cycle %0d of a core reset began %.2f ns after the fall", k,
                      apb_setup_ns - fall_ns));
      bench_log::check(done && error && rdata == 0,
            $sformatf("REVISION read beginning in cycle %0d of a core reset: done %0b error %0b data %h", k, done,
                      error, rdata));
    end
    read_after_core_release(REG_REVISION, REVISION_VALUE, "REVISION first after resets met by REVISION reads");
  endtask

  // REVISION read beginning in each of the first six clk_apb cycles after a core reset, one reset each.
  // Within four cycles it may be refused, and later it must be answered.
  task automatic revision_after_core_release();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    real         offset;
    for (int k = 0; k < 6; k++) begin
      pulse_core_reset();
      repeat (k) @(negedge clk_apb);
      apb_xfer(1'b0, REG_REVISION, '0, rdata, error, done);
      offset = apb_setup_ns - core_release_ns;
      $display("%t REVISION read beginning in clk_apb cycle %0d after a core reset (%.2f ns after the release): %s",
               $realtime, k, offset, read_result(error, rdata));
      bench_log::check(read_consistent(done, error, rdata, REVISION_VALUE) && (offset < 4.0 * period_apb || !error),
            $sformatf("REVISION read beginning in cycle %0d after a core reset (%.2f ns): done %0b error %0b data %h",
                      k, offset, done, error, rdata));
    end
  endtask

  // Software tells release 1.3 from earlier ones by ID, REVISION and ID back to back, and takes a refused
  // REVISION between two clean reads of the ID value for release 1.2 or earlier. Release 1.3 must never
  // read that way, from whichever clk_apb cycle after a core reset the three reads begin.
  task automatic identify_after_core_release();
    logic [31:0] id_first;
    logic [31:0] revision;
    logic [31:0] id_second;
    bit          error      [3];
    bit          done       [3];
    real         offset;
    bit          older;
    string       verdict;
    for (int k = 0; k < 6; k++) begin
      pulse_core_reset();
      repeat (k) @(negedge clk_apb);
      apb_xfer(1'b0, REG_ID, '0, id_first, error[0], done[0]);
      offset    = apb_setup_ns - core_release_ns;
      apb_chain = 1;
      apb_xfer(1'b0, REG_REVISION, '0, revision, error[1], done[1]);
      apb_xfer(1'b0, REG_ID, '0, id_second, error[2], done[2]);
      apb_chain = 0;
      older = done[0] && !error[0] && id_first == ID_VALUE && done[2] && !error[2] && id_second == ID_VALUE &&
              done[1] && error[1];
      if (older)
        verdict = "release 1.2 or earlier";
      else if (!error[1] && revision == REVISION_VALUE)
        verdict = "release 1.3";
      else
        verdict = "no conclusion";
      $display("%t ID, REVISION, ID from clk_apb cycle %0d after a core reset (%.2f ns after the release): %s; %s; %s; %s",
               $realtime, k, offset, read_result(error[0], id_first), read_result(error[1], revision),
               read_result(error[2], id_second), verdict);
      bench_log::check(read_consistent(done[0], error[0], id_first, ID_VALUE) &&
                       read_consistent(done[1], error[1], revision, REVISION_VALUE) &&
                       read_consistent(done[2], error[2], id_second, ID_VALUE),
            $sformatf("ID, REVISION, ID from cycle %0d after a core reset: %s; %s; %s", k,
                      read_result(error[0], id_first), read_result(error[1], revision),
                      read_result(error[2], id_second)));
      bench_log::check(!older,
            $sformatf("ID, REVISION, ID from cycle %0d after a core reset (%.2f ns) read as release 1.2 or earlier",
                      k, offset));
    end
  endtask

  task automatic run_resets();
    int          repended;
    int          run_a;
    int          run_b;
    int          run_c;
    int          run_d;
    int          held;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] resume;
    logic [31:0] status;
    logic [31:0] event_word;
    int unsigned count_before;
    int unsigned count_after;
    real         first_past_window;
    real         last_past_window;

    prepare(4'b1111, 512);
    ready_percent = 50;
    first_past_window = -1.0;
    last_past_window  = -1.0;

    // APB reset alone, in every cycle of a transfer, with windows running
    start_pair(0, 1, 0, 2, run_a, run_b);
    apb_write(REG_IRQ_EN, 2);
    value = $urandom;
    apb_write(REG_CODE_LO, value);
    for (int k = 0; k < 14; k++) begin
      logic [31:0] next;
      next = $urandom;
      apb_reset_in_transfer(k, REG_CODE_LO, next, done);
      apb_expect(REG_REVISION, REVISION_VALUE, '1, $sformatf("REVISION first after an APB reset in cycle %0d", k));
      apb_read(REG_CODE_LO, rdata);
      bench_log::check(rdata == next || (!done && rdata == value),
            $sformatf("APB reset in cycle %0d: CODE_LO %h, written %h over %h, done %0b", k, rdata, next, value, done));
      value = rdata;
      apb_expect(REG_CTRL, {24'd0, ctrl_hold, 3'd0, ctrl_run}, '1, "CTRL after an APB reset");
      apb_expect(REG_IRQ_EN, 2, '1, "IRQ_EN after an APB reset");
    end
    apb_expect(REG_CODE_LEN, code_len, '1, "CODE_LEN after APB resets");
    apb_expect(REG_IF_FREQ, if_freq, '1, "IF_FREQ after APB resets");
    apb_expect(REG_LOADED, loaded, '1, "LOADED after APB resets");
    finish_window(run_a, 20000.0);
    finish_window(run_b, 20000.0);

    // sample reset alone in mid-window: aborted reports, event, reference cleared
    start_pair(2, 3, 4, 2, run_c, run_d);
    #(30000.0);
    runs[run_c].must_abort = 1;
    runs[run_d].must_abort = 1;
    read_sample_count(count_before);
    #(real'($urandom_range(0, 4887)) / 100.0);
    rst_smp_n = 1'b0;
    #(100.0);
    rst_smp_n = 1'b1;
    apb_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION first after a sample reset");
    finish_window(run_c, 5000.0);
    finish_window(run_d, 5000.0);
    apb_read(REG_STATUS, status);
    bench_log::check(!status[4] && !status[7], $sformatf("STATUS after a sample reset: %h", status));
    apb_read(REG_EVENT, event_word);
    bench_log::check(event_word[1], $sformatf("EVENT.smp_reset clear after a sample reset: %h", event_word));
    repeat (5) @(negedge clk_apb);
    bench_log::check(apb_irq === 1'b1, "apb_irq low with smp_reset enabled");
    apb_read(REG_SMP_RESUME, resume);
    read_sample_count(count_after);
    bench_log::check(count_after >= count_before, $sformatf("SAMPLE_COUNT went from %0d to %0d", count_before, count_after));
    bench_log::check(resume >= count_before && resume < count_after,
          $sformatf("SMP_RESUME %0d outside the counts %0d and %0d around a sample reset", resume, count_before, count_after));
    apb_expect(REG_CTRL, {24'd0, ctrl_hold, 3'd0, ctrl_run}, '1, "CTRL after a sample reset");
    apb_expect(REG_CODE_LEN, code_len, '1, "CODE_LEN after a sample reset");
    apb_expect(REG_REF_SAMPLE, ref_sample, '1, "REF_SAMPLE after a sample reset");
    apb_expect(REG_LOADED, loaded, '1, "LOADED after a sample reset");
    check_entry_words(4);

    // no window until the reference is written again
    write_entry(8, make_entry(0, 16, 8, 1, 2, 13, 1, 4, 0, 500));
    start_entry(8);
    #(5000.0);
    apb_read(REG_PENDING, rdata);
    apb_read(REG_STATUS, status);
    bench_log::check(rdata[8] && status[3:0] == 0, $sformatf("window started without a reference: PENDING %h STATUS %h", rdata, status));

    // sample resets over the cycles of a FIFO transfer; numbering resumes between the counts around each
    for (int k = 0; k < 8; k++) begin
      read_sample_count(count_before);
      @(posedge clk_smp);
      #(real'(k) * period_smp / 8.0 + real'($urandom_range(1, 300)) / 100.0);
      rst_smp_n = 1'b0;
      #(100.0);
      rst_smp_n = 1'b1;
      #(real'($urandom_range(200, 1500)));
      #(300.0);
      apb_read(REG_SMP_RESUME, resume);
      read_sample_count(count_after);
      bench_log::check(resume >= count_before && resume < count_after,
            $sformatf("SMP_RESUME %0d outside the counts %0d and %0d around sample reset %0d", resume, count_before,
                      count_after, k));
    end
    resync_samples();

    // sample resets over the fetch, phase advance and command of the held entry
    repended = 0;
    for (int k = 0; k < 10; k++) begin
      bit again;
      sample_reset_in_take(8, real'(k) * 100.0 + real'($urandom_range(0, 9999)) / 100.0, again);
      repended += again;
    end
    $display("%t held entry pending again after %0d of 10 sample resets", $realtime, repended);
    bench_log::check(repended >= 3, $sformatf("only %0d sample resets met the scheduler's take", repended));
    apb_write(REG_EVENT, 2);
    repeat (5) @(negedge clk_apb);
    bench_log::check(apb_irq === 1'b0, "apb_irq high after smp_reset was cleared");

    // The held entry starts with the new reference, on exact samples. Noise
    // alone and a power shift of 13 leave final sums of a few units, so the
    // peak search sees ties and values below 8.
    set_reference();
    sat_on[0] = 0;
    take_window(8, held);
    start_pair(1, 2, 9, 1, run_a, run_b);
    finish_window(held, 20000.0);
    finish_window(run_a, 20000.0);
    finish_window(run_b, 20000.0);

    // core reset alone, mid-window, in every cycle of a transfer
    start_pair(3, 0, 12, 2, run_c, run_d);
    apb_expect(REG_CTRL, 32'h1, '1, "CTRL before the core resets");
    #(20000.0);
    runs[run_c].checked = 1;
    runs[run_d].checked = 1;
    for (int k = 0; k < 12; k++) begin
      real delay;
      delay = real'($urandom_range(100, 2400)) / 100.0;
      core_reset_in_transfer(k, delay, 1'b0, REG_CTRL, '0, rdata, done, error);
      bench_log::check(done, $sformatf("transfer with a core reset in cycle %0d did not end", k));
      bench_log::check(error || rdata == 32'h1,
            $sformatf("read with a core reset %.2f ns into cycle %0d ended without pslverr and returned CTRL %h, not 1",
                      delay, k, rdata));
      read_after_core_release(REG_CTRL, 0, $sformatf("first access after a core reset (cycle %0d)", k));

      // a second reset, and a read on the first falling clk_apb edge past the four cycles
      begin
        real phase;
        real offset;
        phase = real'($urandom_range(1, 2498)) / 100.0;
        if (phase >= 12.5)
          phase += 0.01;
        @(posedge clk_apb);
        #(phase);
        rst_core_n = 1'b0;
        #(150.0);
        rst_core_n = 1'b1;
        #(4.0 * period_apb);
        apb_xfer(1'b0, REG_CTRL, '0, rdata, error, done);
        offset = apb_setup_ns - core_release_ns;
        bench_log::check(done && !error && rdata == 0,
              $sformatf("access just after the four cycles that follow a core reset (%.2f ns): done %0b error %0b CTRL %h",
                        offset, done, error, rdata));
        first_past_window = (first_past_window < 0 || offset < first_past_window) ? offset : first_past_window;
        last_past_window  = (offset > last_past_window) ? offset : last_past_window;
      end
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_IRQ_EN, 32'h3);
    end
    $display("%t reads within four cycles of a core release so far: %0d refused, %0d answered", $realtime,
             release_refused, release_answered);
    $display("%t accesses past the four cycles begin %.2f to %.2f ns after the release", $realtime, first_past_window,
             last_past_window);

    // a reset before the setup phase is sampled meets the request before the core can answer it
    begin
      real delay;
      apb_write(REG_CTRL, 32'h1);
      delay = real'($urandom_range(100, 1100)) / 100.0;
      core_reset_in_transfer(0, delay, 1'b0, REG_CTRL, '0, rdata, done, error);
      bench_log::check(done && error, $sformatf("read with a core reset %.2f ns into its setup phase: done %0b error %0b CTRL %h",
                                                delay, done, error, rdata));
      read_after_core_release(REG_CTRL, 0, "first access after a core reset in a setup phase");
    end

    // an access that begins just after the core reset falls, before the APB side can have seen it
    begin
      real delay;
      apb_write(REG_CTRL, 32'h1);
      delay = real'($urandom_range(100, 1100)) / 100.0;
      @(posedge clk_apb);
      fork
        begin
          @(negedge clk_apb);
          @(negedge clk_apb);
          apb_xfer(1'b0, REG_CTRL, '0, rdata, error, done);
        end
        begin
          @(negedge clk_apb);
          #(delay);
          rst_core_n = 1'b0;
          #(150.0);
          rst_core_n = 1'b1;
        end
      join
      bench_log::check(done && error && rdata == 0,
            $sformatf("read beginning %.2f ns after rst_core_n fell: done %0b error %0b CTRL %h", 2.0 * period_apb - delay,
                      done, error, rdata));
      read_after_core_release(REG_CTRL, 0, "first access after a core reset met by a read");
    end
    expect_core_reset_values("after a core reset");
    #(20000.0);
    bench_log::check(beats_of(3) == 0 && beats_of(0) == 0, "a window ended by a core reset reported");

    // long core reset: refused accesses
    rst_core_n = 1'b0;
    #(200.0);
    apb_xfer(1'b0, REG_ID, '0, rdata, error, done);
    bench_log::check(done && error && rdata == 0, $sformatf("read in core reset: done %0b error %0b data %h", done, error, rdata));
    apb_xfer(1'b0, REG_REVISION, '0, rdata, error, done);
    bench_log::check(done && error && rdata == 0,
          $sformatf("REVISION read in core reset: done %0b error %0b data %h", done, error, rdata));
    apb_xfer(1'b1, REG_CTRL, 32'h1, rdata, error, done);
    bench_log::check(done && error, $sformatf("write in core reset: done %0b error %0b", done, error));
    #(real'($urandom_range(0, 50)));
    rst_core_n = 1'b1;
    read_after_core_release(REG_CTRL, 0, "first access after a long core reset");
    apb_expect(REG_CTRL, 0, '1, "CTRL written during core reset");

    // REVISION and the identification reads around minimum-length core resets
    revision_in_core_reset();
    revision_after_core_release();
    identify_after_core_release();
    read_after_core_release(REG_CTRL, 0, "first access after the identification reads");

    // all three at their minimum lengths, from running traffic
    prepare(4'b1010, 512);
    resync_samples();
    start_pair(1, 3, 14, 2, run_a, run_b);
    #(real'($urandom_range(5000, 30000)));
    runs[run_a].checked = 1;
    runs[run_b].checked = 1;
    fork
      begin
        logic [31:0] ignored;
        apb_xfer(1'b1, REG_IF_FREQ, 32'h123456, ignored, error, done);
      end
      begin
        #(real'($urandom_range(30, 70)));
        rst_core_n = 1'b0;
        rst_smp_n  = 1'b0;
        rst_apb_n  = 1'b0;
        #(50.0);
        rst_apb_n = 1'b1;
        #(50.0);
        rst_smp_n = 1'b1;
        #(50.0);
        rst_core_n = 1'b1;
      end
    join
    read_after_core_release(REG_REVISION, REVISION_VALUE, "REVISION first after all resets");
    apb_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION second after all resets");
    read_after_core_release(REG_ID, ID_VALUE, "ID after all resets");
    expect_core_reset_values("after all resets");

    // core reset in a code write
    ctrl_hold = 4'b0010;
    write_ctrl();
    apb_write(REG_CODE_ADDR, (1 << 12) | 9);
    apb_write(REG_CODE_LO, $urandom);
    core_reset_in_transfer($urandom_range(0, 5), real'($urandom_range(100, 2400)) / 100.0, 1'b1, REG_CODE_HI,
                           $urandom, rdata, done, error);
    bench_log::check(done, "code write with a core reset did not end");
    read_after_core_release(REG_CTRL, 0, "first access after a core reset in a code write");
    expect_core_reset_values("after a core reset in a code write");

    // codes and table reloaded, run, reference and pending set: nothing starts until LOADED is set
    resync_samples();
    set_code_len(512);
    set_if_freq($urandom);
    load_code(1, 512);
    load_code(3, 512);
    write_entry(14, entries[14]);
    write_entry(15, entries[15]);
    apb_write(REG_EVENT, 32'hFFF);
    ctrl_run = 1;
    write_ctrl();
    set_reference();
    place_satellite(1, entries[14], 4, 1, 0.4, 0);
    place_satellite(3, entries[15], 5, 2, 0.4, 0);
    start_entry(14);
    start_entry(15);
    #(5000.0);
    apb_read(REG_PENDING, rdata);
    apb_read(REG_STATUS, status);
    bench_log::check(rdata[14] && rdata[15] && status[3:0] == 0 && status[4],
          $sformatf("LOADED clear after a core reset: PENDING %h STATUS %h", rdata, status));
    set_loaded(5'b11010);
    take_window(14, run_a);
    take_window(15, run_b);
    finish_window(run_a, 20000.0);
    finish_window(run_b, 20000.0);
    wait_idle(20000.0);

    // core resets over the take, fetch and command of a slice 0 entry
    // Steps of four cycles keep the run short, and still meet every run of six command beats.
    sat_on[1] = 0;
    sat_on[3] = 0;
    load_code(0, 512);
    write_entry(16, make_entry(0, 8, 1, 1, 2, 6, 1, 4, 0, $urandom_range(300, 600)));
    set_loaded(5'b10001);
    for (int k = 0; k <= 40; k += 4) begin
      set_reference();
      start_entry(16);
      repeat (k) @(posedge clk_core);
      #(real'($urandom_range(50, 800)) / 100.0);
      rst_core_n = 1'b0;
      #(150.0);
      rst_core_n = 1'b1;
      // The first read may be refused, so the second one, past the four cycles, must give the value.
      read_after_core_release(REG_REVISION, REVISION_VALUE,
                              $sformatf("REVISION first after a core reset %0d core cycles after START", k));
      apb_expect(REG_REVISION, REVISION_VALUE, '1,
                 $sformatf("REVISION second after a core reset %0d core cycles after START", k));
      expect_core_reset_values($sformatf("after a core reset %0d core cycles after START", k));
      reload_and_check(16, $sformatf("after a core reset %0d core cycles after START", k));
    end
    $display("%t reads within four cycles of a core release in the run: %0d refused, %0d answered", $realtime,
             release_refused, release_answered);
    wait_idle(20000.0);
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================

  // Rising clk_core edges from mbist_en to mbist_done, every memory idle
  localparam int MBIST_CYCLES = 5137;

  task automatic run_mbist();
    int          busy;
    int          cycles;
    int          other;
    int          run_busy;
    int          run_after;
    logic [31:0] status;
    logic [31:0] pending;
    bit          seen_active;
    real         limit_ns;
    realtime     request_ns;
    realtime     done_ns;
    entry_t      e;

    busy  = $urandom_range(0, 3);
    other = (busy + 2) % 4;
    prepare((4'b0001 << busy) | (4'b0001 << other), 512);
    e = make_entry(busy, 12, 3, 2, 2, 6, 2, 4, 0, 400);
    write_entry(6, e);
    e = make_entry(other, 10, 2, 1, 2, 6, 1, 4, 0, 400);
    write_entry(7, e);
    set_reference();
    place_satellite(0, entries[6], 5, 1, 0.4, 0);
    place_satellite(1, entries[7], 3, 0, 0.4, 0);
    ready_percent = 70;
    start_entry(6);
    take_window(6, run_busy);

    // request in mid-window; nothing new may start
    #(real'($urandom_range(10000, 40000)));
    mbist_en   = 1'b1;
    request_ns = $realtime;
    done_ns    = 0;
    fork
      begin
        wait (mbist_done === 1'b1);
        done_ns = $realtime;
      end
    join_none
    start_entry(7);
    finish_window(run_busy, 20000.0);
    seen_active = 0;
    limit_ns    = $realtime + 2.0e6;
    while (mbist_done !== 1'b1 && $realtime < limit_ns) begin
      #(3000.0);
      apb_read(REG_STATUS, status);
      if (status[6])
        seen_active = 1;
      bench_log::check(status[other] == 0, $sformatf("a window started during memory BIST: STATUS %h", status));
    end
    bench_log::check(mbist_done === 1'b1, "mbist_done did not rise");
    $display("%t memory BIST done %.1f ns after the request", $realtime, done_ns - request_ns);
    bench_log::check(done_ns - request_ns > (MBIST_CYCLES - 1) * period_core,
                     $sformatf("mbist_done %.1f ns after the request, sooner than %0d cycles", done_ns - request_ns,
                               MBIST_CYCLES));
    bench_log::check(mbist_fail === 1'b0, "mbist_fail with fault-free memories");
    bench_log::check(seen_active, "STATUS[6] never seen during memory BIST");
    apb_read(REG_PENDING, pending);
    bench_log::check(pending[7], $sformatf("entry taken during memory BIST: PENDING %h", pending));

    // cancel, leave BIST mode, and the result holds until a core reset
    apb_write(REG_PENDING, 1 << 7);
    apb_expect(REG_PENDING, 0, 1 << 7, "PENDING after cancel");
    mbist_en = 1'b0;
    #(3000.0);
    bench_log::check(mbist_done === 1'b1 && mbist_fail === 1'b0, "mbist_done or mbist_fail changed before a core reset");
    apb_read(REG_STATUS, status);
    bench_log::check(status[3:0] == 0, $sformatf("a window started after memory BIST: STATUS %h", status));
    apb_expect(REG_LOADED, loaded, '1, "LOADED after memory BIST");
    rst_core_n = 1'b0;
    #(150.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    bench_log::check(mbist_done === 1'b0, "mbist_done high after a core reset");
    read_after_core_release(REG_LOADED, 0, "first access after the core reset that follows memory BIST");
    apb_expect(REG_LOADED, 0, '1, "LOADED after the core reset that follows memory BIST");

    // reload codes and table, then search again
    ctrl_run  = 0;
    ctrl_hold = '0;
    loaded    = '0;
    resync_samples();
    prepare((4'b0001 << busy) | (4'b0001 << other), 512);
    write_entry(7, entries[7]);
    set_reference();
    place_satellite(1, entries[7], 3, 0, 0.4, 0);
    start_entry(7);
    take_window(7, run_after);
    finish_window(run_after, 20000.0);

    // A request half a cycle before an edge, with every memory idle, gives
    // the exact count.
    wait_idle(20000.0);
    @(negedge clk_core);
    mbist_en = 1'b1;
    cycles   = 0;
    while (mbist_done !== 1'b1 && cycles < 2 * MBIST_CYCLES) begin
      @(negedge clk_core);
      cycles++;
    end
    $display("%t memory BIST done at edge %0d after an idle request", $realtime, cycles);
    bench_log::check(cycles == MBIST_CYCLES, $sformatf("mbist_done at edge %0d after mbist_en, expected %0d", cycles,
                                                       MBIST_CYCLES));
    bench_log::check(mbist_fail === 1'b0, "mbist_fail with fault-free memories after an idle request");
    mbist_en = 1'b0;
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================

  task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] value;
    logic [31:0] rdata;
    for (int k = 0; k < 3; k++) begin
      value = (k == 0) ? '1 : (k == 1) ? 32'h0 : $urandom;
      apb_write(addr, value);
      apb_read(addr, rdata);
      bench_log::check(rdata == (value & mask), $sformatf("%s: wrote %h, read %h, mask %h", name, value, rdata, mask));
    end
  endtask

  // the write follows the refused access with no other access between them
  task automatic write_after_refusal(input bit refused_write, input logic [11:0] refused_addr,
                                     input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_xfer(refused_write, refused_addr, '1, rdata, error, done);
    bench_log::check(done && error, $sformatf("%s: access to %h gave no pslverr", what, refused_addr));
    apb_xfer(1'b1, addr, wdata, rdata, error, done);
    bench_log::check(done && !error,
          $sformatf("%s: write %h to %h ended with error=%0b done=%0b", what, wdata, addr, error, done));
  endtask

  // access time of an ordinary access after idle cycles, in cycles from the start of its access phase
  // Back to back, the previous request's fall and this request's rise can both take the longer
  // synchronizer delay only when (3 + k3) APB periods lie within 3 * T_core - k3 * T_apb of a multiple
  // of T_core, so the bound is one cycle lower otherwise.
  function automatic void access_time_bound(input int idle, output int shortest, output int longest);
    int  k2;
    int  k3;
    real shift;
    real offset;
    k2       = int'($floor(2.0 * period_core / period_apb));
    k3       = int'($floor(3.0 * period_core / period_apb));
    shortest = 4 + k2;
    longest  = 4 + k3 + ((k3 > idle) ? k3 - idle : 0);
    shift    = real'(3 + k3) * period_apb;
    offset   = shift - period_core * $floor(shift / period_core);
    if (period_core - offset < offset)
      offset = period_core - offset;
    if (idle < k3 && offset > 3.0 * period_core - real'(k3) * period_apb)
      longest--;
  endfunction

  // Ordinary accesses, most of them back to back, each answered within the bound of the clock periods.
  // IRQ_EN, IF_FREQ, CODE_LEN and CODE_LO are restored at the end.
  task automatic access_time_burst(input int count);
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [11:0] addr;
    logic [31:0] irq_enable;
    logic [31:0] frequency;
    logic [31:0] length;
    logic [31:0] staged;
    logic [31:0] saved_irq_enable;
    logic [31:0] saved_frequency;
    logic [31:0] saved_length;
    logic [31:0] saved_staged;
    logic [11:0] unmapped [4];
    bit          write;
    bit          refuse;
    bit          error;
    bit          done;
    string       access;
    int          idle;
    int          back_to_back;
    int          seen [int];
    int          shortest;
    int          longest;
    int          fastest [2];
    int          slowest [2];
    int          lower [2];
    int          upper [2];
    string       summary;

    unmapped = '{12'h02C, 12'h070, 12'h400, 12'hFFC};
    apb_read(REG_IRQ_EN, saved_irq_enable);
    apb_read(REG_IF_FREQ, saved_frequency);
    apb_read(REG_CODE_LEN, saved_length);
    apb_read(REG_CODE_LO, saved_staged);
    irq_enable   = saved_irq_enable;
    frequency    = saved_frequency;
    length       = saved_length;
    staged       = saved_staged;
    back_to_back = 0;
    fastest      = '{99, 99};
    slowest      = '{0, 0};
    access_time_bound(0, lower[0], upper[0]);
    access_time_bound(1, lower[1], upper[1]);

    // each request is made on a falling edge, right after the previous access or after idle cycles
    apb_chain = 1;
    for (int n = 0; n < count; n++) begin
      idle = ($urandom_range(1, 12) == 1) ? $urandom_range(1, 3) : 0;
      if (idle == 0)
        back_to_back++;
      repeat (idle)
        @(negedge clk_apb);
      write    = 0;
      refuse   = 0;
      wdata    = $urandom;
      expected = '0;
      mask     = '1;
      case ($urandom_range(0, 14))
        0: begin
          addr     = REG_ID;
          expected = ID_VALUE;
        end
        1: begin
          addr = REG_STATUS;
          mask = '0;
        end
        2: begin
          addr = REG_SAMPLE_COUNT;
          mask = '0;
        end
        3: begin
          write      = 1;
          addr       = REG_IRQ_EN;
          irq_enable = wdata & 32'h3;
        end
        4: begin
          addr     = REG_IRQ_EN;
          expected = irq_enable;
        end
        5: begin
          write     = 1;
          addr      = REG_IF_FREQ;
          frequency = wdata & 32'hFF_FFFF;
        end
        6: begin
          addr     = REG_IF_FREQ;
          expected = frequency;
        end
        7: begin
          write  = 1;
          addr   = REG_CODE_LEN;
          wdata  = $urandom_range(512, 10230);
          length = wdata;
        end
        8: begin
          write  = 1;
          refuse = 1;
          addr   = REG_CODE_LEN;
          wdata  = $urandom_range(0, 1) ? $urandom_range(0, 511) : $urandom_range(10231, 16383);
        end
        9: begin
          addr     = REG_CODE_LEN;
          expected = length;
        end
        10: begin
          write  = $urandom_range(0, 1);
          refuse = 1;
          addr   = unmapped[$urandom_range(0, 3)];
        end
        11: begin
          write  = 1;
          addr   = REG_CODE_LO;
          staged = wdata;
        end
        12: begin
          addr     = REG_CODE_LO;
          expected = staged;
        end
        13: begin
          write = $urandom_range(0, 1);
          addr  = REG_ID;
          if (!write)
            expected = ID_VALUE;
        end
        default: begin
          addr = REG_CODE_HI;
        end
      endcase

      apb_xfer(write, addr, wdata, rdata, error, done);
      access = write ? "write" : "read";
      access = $sformatf("%s of %h after %0d idle cycles", access, addr, idle);
      seen[apb_response_cycles]++;
      access_time_bound(idle, shortest, longest);
      bench_log::check(apb_response_cycles inside {[shortest:longest]},
            $sformatf("%s: pready high %0d cycles after the access phase began, bound %0d to %0d", access,
                      apb_response_cycles, shortest, longest));
      if (apb_response_cycles < fastest[idle > 0])
        fastest[idle > 0] = apb_response_cycles;
      if (apb_response_cycles > slowest[idle > 0])
        slowest[idle > 0] = apb_response_cycles;
      bench_log::check(done && error == refuse, $sformatf("%s: error %0b, done %0b", access, error, done));
      if (!write)
        bench_log::check((rdata & mask) == (expected & mask),
              $sformatf("%s: read %h, expected %h under mask %h", access, rdata, expected, mask));
    end
    apb_chain = 0;

    summary = "";
    foreach (seen[cycles])
      summary = {summary, $sformatf(", %0d cycles %0d", cycles, seen[cycles])};
    $display("%t access time of %0d accesses, %0d back to back%s", $realtime, count, back_to_back, summary);
    $display("%t access time at clk_core %.3f ns, clk_apb %.3f ns: back to back %0d to %0d cycles, bound %0d to %0d",
             $realtime, period_core, period_apb, fastest[0], slowest[0], lower[0], upper[0]);
    $display("%t access time after idle cycles %0d to %0d cycles, bound %0d to %0d", $realtime, fastest[1], slowest[1],
             lower[1], upper[1]);

    // restore
    apb_write(REG_IRQ_EN, saved_irq_enable);
    apb_write(REG_IF_FREQ, saved_frequency);
    apb_write(REG_CODE_LEN, saved_length);
    apb_write(REG_CODE_LO, saved_staged);
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    bit          error;
    bit          done;
    int          unmapped [10];
    int          lengths  [4];
    int          run_first;
    int          run_second;
    int          run_third;
    int          attempts;
    realtime     deadline;
    real         run_period;
    entry_t      e;

    // byte lanes ignored
    for (int k = 0; k < 4; k++)
      apb_expect(REG_ID | k, ID_VALUE, '1, "ID at an unaligned address");

    // read and write registers; code lengths outside 512 to 10230 refused
    lengths = '{0, 511, 10231, 16383};
    check_rw(REG_IRQ_EN, 32'h3, "IRQ_EN");
    apb_write(REG_CODE_LEN, 512);
    apb_expect(REG_CODE_LEN, 512, '1, "CODE_LEN at its minimum");
    apb_write(REG_CODE_LEN, 10230);
    apb_expect(REG_CODE_LEN, 10230, '1, "CODE_LEN at its maximum");
    rdata = $urandom_range(512, 10230);
    apb_write(REG_CODE_LEN, rdata);
    apb_expect(REG_CODE_LEN, rdata, '1, "CODE_LEN in range");
    foreach (lengths[k]) begin
      apb_write_error(REG_CODE_LEN, lengths[k], $sformatf("CODE_LEN %0d", lengths[k]));
      apb_expect(REG_CODE_LEN, rdata, '1, "CODE_LEN after a write out of range");
    end
    check_rw(REG_IF_FREQ, 32'hFF_FFFF, "IF_FREQ");
    check_rw(REG_REF_SAMPLE, 32'hFFFF_FFFF, "REF_SAMPLE");
    check_rw(REG_CODE_ADDR, 32'h31FF, "CODE_ADDR");
    check_rw(REG_CODE_LO, 32'hFFFF_FFFF, "CODE_LO");
    check_rw(REG_TAB_ADDR, 32'hFF, "TAB_ADDR");
    check_rw(REG_LOADED, 32'h1F, "LOADED");
    set_loaded('0);
    apb_write(REG_CTRL, 32'hFFFF_FFF0);
    apb_expect(REG_CTRL, 32'hF0, '1, "CTRL hold bits");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_EN, 32'h0);
    apb_write(REG_CODE_ADDR, 32'h0);
    apb_write(REG_TAB_ADDR, 32'h0);

    // read-only registers ignore writes, write-only ones read 0
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    apb_read(REG_CONFIG, rdata);
    apb_write(REG_CONFIG, ~rdata);
    apb_expect(REG_CONFIG, rdata, '1, "CONFIG after a write");
    apb_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION");
    apb_write(REG_REVISION, ~REVISION_VALUE);
    apb_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION after a write");
    apb_expect(REG_START, 0, '1, "START read");
    apb_expect(REG_CODE_HI, 0, '1, "CODE_HI read");

    // unmapped addresses
    unmapped = '{12'h02C, 12'h03C, 12'h070, 12'h074, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    apb_write(REG_IF_FREQ, 32'h00ABCDEF);
    foreach (unmapped[k]) begin
      apb_xfer(1'b0, unmapped[k], '0, rdata, error, done);
      bench_log::check(done && error, $sformatf("read of unmapped %h: error %0b", unmapped[k], error));
      apb_xfer(1'b1, unmapped[k], '1, rdata, error, done);
      bench_log::check(done && error, $sformatf("write of unmapped %h: error %0b", unmapped[k], error));
    end
    apb_expect(REG_IF_FREQ, 32'h00ABCDEF, '1, "IF_FREQ after unmapped writes");
    apb_expect(REG_CTRL, 0, '1, "CTRL after unmapped writes");
    apb_expect(REG_PENDING, 0, '1, "PENDING after unmapped writes");

    // table: increments, kept high half, wrap
    for (int w = 0; w < 3; w++)
      write_entry(10 + w, make_entry(w, 8, 1, 1, 0, 0, 1, 1, 0, 0));
    apb_expect(REG_TAB_ADDR, 8 * 13, '1, "TAB_ADDR after three entries");
    check_entry_words(11);
    apb_write(REG_TAB_ADDR, 8 * 10 + 2);
    apb_read(REG_TAB_LO, low);
    apb_expect(REG_TAB_ADDR, 8 * 10 + 2, '1, "TAB_ADDR after a TAB_LO read");
    apb_write(REG_TAB_ADDR, 8 * 12 + 5);
    apb_read(REG_TAB_HI, high);
    bench_log::check({high, low} == table_words[8 * 10 + 2], $sformatf("kept high half %h, word %h", high, table_words[8 * 10 + 2]));
    apb_expect(REG_TAB_ADDR, 8 * 12 + 6, '1, "TAB_ADDR after a TAB_HI read");
    apb_write(REG_TAB_ADDR, 255);
    apb_write(REG_TAB_LO, 32'h0BAD_F00D);
    apb_write(REG_TAB_HI, 32'h600D_CAFE);
    table_words[255] = 64'h600D_CAFE_0BAD_F00D;
    apb_expect(REG_TAB_ADDR, 0, '1, "TAB_ADDR wrap");

    // table writes right after refused accesses
    write_entry(20, make_entry(1, 8, 1, 1, 0, 0, 1, 1, 0, 0));
    apb_write(REG_CODE_ADDR, (1 << 12) | 7);
    apb_write(REG_TAB_ADDR, 8 * 20);
    for (int k = 0; k < 3; k++) begin
      bit [63:0] word;
      word = {$urandom, $urandom};
      table_words[8 * 20 + k] = word;
      apb_write(REG_TAB_LO, word[31:0]);
      case (k)
        0: write_after_refusal(1'b1, 12'h070, REG_TAB_HI, word[63:32], "TAB_HI after an unmapped write");
        1: write_after_refusal(1'b0, 12'h800, REG_TAB_HI, word[63:32], "TAB_HI after an unmapped read");
        default: write_after_refusal(1'b1, REG_CODE_HI, REG_TAB_HI, word[63:32], "TAB_HI after CODE_HI without hold");
      endcase
    end
    apb_expect(REG_TAB_ADDR, 8 * 20 + 3, '1, "TAB_ADDR after table writes that followed refused accesses");
    apb_expect(REG_CODE_ADDR, (1 << 12) | 7, '1, "CODE_ADDR after CODE_HI without hold");
    check_entry_words(20);

    // code address increments under hold
    ctrl_hold = 4'b0100;
    write_ctrl();
    apb_write(REG_CODE_ADDR, (2 << 12) | 318);
    for (int w = 0; w < 2; w++) begin
      apb_write(REG_CODE_LO, $urandom);
      apb_write(REG_CODE_HI, $urandom);
    end
    apb_expect(REG_CODE_ADDR, (2 << 12) | 320, '1, "CODE_ADDR increments");

    // code writes right after refused accesses
    apb_read(REG_CODE_LEN, rdata);
    apb_write(REG_CODE_ADDR, (2 << 12) | 100);
    apb_write(REG_CODE_LO, $urandom);
    write_after_refusal(1'b1, 12'h070, REG_CODE_HI, $urandom, "CODE_HI after an unmapped write");
    apb_write(REG_CODE_LO, $urandom);
    write_after_refusal(1'b0, 12'h800, REG_CODE_HI, $urandom, "CODE_HI after an unmapped read");
    apb_write(REG_CODE_LO, $urandom);
    write_after_refusal(1'b1, REG_CODE_LEN, REG_CODE_HI, $urandom, "CODE_HI after CODE_LEN out of range");
    apb_expect(REG_CODE_ADDR, (2 << 12) | 103, '1, "CODE_ADDR after code writes that followed refused accesses");
    apb_expect(REG_CODE_LEN, rdata, '1, "CODE_LEN after a write out of range");
    ctrl_hold = 4'b0000;
    write_ctrl();

    // pending bits, cancel, lowest entry first
    prepare(4'b0110, 512);
    ctrl_run = 0;
    write_ctrl();
    e = make_entry(1, 8, 1, 1, 2, 6, 1, 4, 0, 400);
    write_entry(3, e);
    write_entry(5, e);
    e = make_entry(2, 9, 1, 1, 2, 6, 1, 4, 0, 400);
    write_entry(9, e);
    write_entry(12, e);
    start_entry(12);
    start_entry(5);
    start_entry(9);
    start_entry(3);
    apb_expect(REG_PENDING, (1 << 3) | (1 << 5) | (1 << 9) | (1 << 12), '1, "PENDING after four starts");
    apb_write(REG_PENDING, 1 << 12);
    apb_expect(REG_PENDING, (1 << 3) | (1 << 5) | (1 << 9), '1, "PENDING after a cancel");

    // table words of a pending entry are refused, the unused ones too
    apb_write(REG_TAB_ADDR, 8 * 3 + 1);
    apb_write(REG_TAB_LO, 32'h0BAD_F00D);
    apb_write_error(REG_TAB_HI, 32'h600D_CAFE, "table write to pending entry 3");
    apb_expect(REG_TAB_ADDR, 8 * 3 + 1, '1, "TAB_ADDR after a refused table write");
    apb_write(REG_TAB_ADDR, 8 * 5 + 7);
    apb_write_error(REG_TAB_HI, 32'h600D_CAFE, "table write to an unused word of pending entry 5");
    apb_expect(REG_TAB_ADDR, 8 * 5 + 7, '1, "TAB_ADDR after a refused table write");

    // a code write right after a refused table write
    ctrl_hold = 4'b1000;
    write_ctrl();
    apb_write(REG_CODE_ADDR, (3 << 12) | 40);
    apb_write(REG_CODE_LO, $urandom);
    apb_write(REG_TAB_ADDR, 8 * 3 + 1);
    write_after_refusal(1'b1, REG_TAB_HI, REG_CODE_HI, $urandom, "CODE_HI after a table write to pending entry 3");
    apb_expect(REG_CODE_ADDR, (3 << 12) | 41, '1, "CODE_ADDR after a code write that followed a refused table write");
    apb_expect(REG_TAB_ADDR, 8 * 3 + 1, '1, "TAB_ADDR after a refused table write");
    ctrl_hold = 4'b0000;
    write_ctrl();
    check_entry_words(3);
    check_entry_words(5);

    // the cancelled entry takes writes again
    apb_write(REG_TAB_ADDR, 8 * 12 + 6);
    apb_write(REG_TAB_LO, 32'h0BAD_F00D);
    apb_write(REG_TAB_HI, 32'h600D_CAFE);
    table_words[8 * 12 + 6] = 64'h600D_CAFE_0BAD_F00D;
    apb_expect(REG_TAB_ADDR, 8 * 12 + 7, '1, "TAB_ADDR after a write to a cancelled entry");
    check_entry_words(12);
    set_reference();
    ctrl_run = 1;
    write_ctrl();
    take_window(3, run_first);
    take_window(9, run_second);
    apb_expect(REG_PENDING, 1 << 5, '1, "PENDING while entry 5 waits for its slice");

    // Writes to a word of entry 5 follow each other with no other access until the scheduler takes the
    // entry, so the first accepted one comes right after a refused one.
    apb_write(REG_TAB_ADDR, 8 * 5 + 7);
    apb_write(REG_TAB_LO, 32'h1234_5678);
    deadline = $realtime + window_span_ns(runs[run_first].win) + 20000.0;
    attempts = 0;
    do begin
      apb_xfer(1'b1, REG_TAB_HI, 32'h5A00_0000 | attempts, rdata, error, done);
      bench_log::check(done, "table write to entry 5 aborted");
      attempts++;
    end while (error && $realtime < deadline);
    bench_log::check(attempts > 1, "table write to entry 5 accepted before a refused one, case not exercised");
    bench_log::check(!error, $sformatf("table write to entry 5 after a refused one: pslverr on attempt %0d", attempts));
    table_words[8 * 5 + 7] = {32'h5A00_0000 | (attempts - 1), 32'h1234_5678};
    $display("%t table write to entry 5 accepted on attempt %0d", $realtime, attempts);
    apb_expect(REG_TAB_ADDR, 8 * 6, '1, "TAB_ADDR after the write that followed a refused one");
    apb_write(REG_TAB_ADDR, 8 * 5 + 7);
    apb_read(REG_TAB_LO, low);
    apb_read(REG_TAB_HI, high);
    bench_log::check({high, low} === table_words[8 * 5 + 7],
          $sformatf("table word %0d reads %h, written %h", 8 * 5 + 7, {high, low}, table_words[8 * 5 + 7]));
    finish_window(run_first, 20000.0);
    take_window(5, run_third);
    finish_window(run_second, 20000.0);
    finish_window(run_third, 20000.0);
    wait_idle(20000.0);
    bench_log::check(beats.size() == 0, $sformatf("%0d results of a cancelled entry", beats.size()));

    // EVENT clears only by writing 1
    apb_write(REG_IRQ_EN, 1);
    apb_read(REG_EVENT, rdata);
    bench_log::check(rdata[0], $sformatf("window_done clear: EVENT %h", rdata));
    apb_write(REG_EVENT, 32'h0);
    apb_write(REG_EVENT, 32'h2);
    apb_expect(REG_EVENT, 1, 1, "window_done after writing 0");
    bench_log::check(apb_irq === 1'b1, "apb_irq low with window_done enabled");
    apb_write(REG_IRQ_EN, 0);
    repeat (5) @(negedge clk_apb);
    bench_log::check(apb_irq === 1'b0, "apb_irq high with its enable clear");
    apb_write(REG_EVENT, 32'h1);
    apb_expect(REG_EVENT, 0, 1, "window_done after writing 1");
    access_time_burst(320);

    // The burst again on a 50 MHz APB clock, where an access that follows another at once can take six
    // cycles. The period changes between accesses on a falling edge, as a clock divider would change it.
    run_period = period_apb;
    @(negedge clk_apb);
    period_apb = 20.0;
    repeat (4)
      @(negedge clk_apb);
    access_time_burst(320);
    period_apb = run_period;
    $display("%t %0d accesses, longest wait %0d cycles", $realtime, apb_accesses, apb_max_wait);
  endtask

  // ==========================================================================
  // Run: overrun
  // ==========================================================================

  task automatic check_overrun_beat(run_t run, beat_t beat, bit second);
    logic [63:0] d;
    d = beat.data;
    bench_log::check(d[43] && d[41] == second && d[45:44] == 0 && d[50:46] == run.entry && d[52:51] == run.win.slice,
          $sformatf("overrun window, %s beat %h", second ? "second" : "best", d));
  endtask

  task automatic run_overrun();
    int          full_slice;
    int          peak_slice;
    int          columns;
    int          rows;
    int          run_full;
    int          run_peak;
    beat_t       first;
    beat_t       second;
    entry_t      e;
    peaks_t      peaks;
    logic [31:0] event_word;

    // window at the slot limit, sample clock set 3% fast by the dispatch
    full_slice = $urandom_range(0, 3);
    peak_slice = (full_slice + 1 + $urandom_range(0, 2)) % 4;
    prepare((4'b0001 << full_slice) | (4'b0001 << peak_slice), 512);
    limit_grid(columns, rows);
    // Two symbols of eight periods: the window overruns about 590 us after its start, 12 of its 16 periods.
    e            = make_entry(full_slice, columns, rows, 2, 3, 6, 8, 4, 0, $urandom_range(700, 760));
    e.data_phase = 7;                     // first symbol at once (make_entry)
    write_entry(22, e);

    // Two satellites in one column, rows 0 and 2, far apart in Doppler. The
    // weaker one ends first as best and is moved to second by the stronger.
    e = make_entry(peak_slice, 16, 3, 2, 0, 0, 2, 4, 0, $urandom_range(300, 600));
    e.doppler_step = 60000;
    write_entry(23, e);
    set_reference();
    place_satellite(0, entries[22], 5, 1, 0.3, 0);
    place_satellite(1, entries[23], 6, 0, 0.35, 0);
    place_satellite(2, entries[23], 6, 2, 0.45, 0);
    ready_percent = 60;
    start_entry(22);
    start_entry(23);
    take_window(22, run_full);
    take_window(23, run_peak);
    finish_window(run_peak, 20000.0);
    wait_report(run_full, 20000.0);

    // overrun: flag on both beats, powers not compared
    if (pop_report(full_slice, first, second)) begin
      runs[run_full].checked = 1;
      check_overrun_beat(runs[run_full], first, 0);
      check_overrun_beat(runs[run_full], second, 1);
    end
    else
      bench_log::fail($sformatf("no report of the overrun window on slice %0d", full_slice));
    apb_read(REG_EVENT, event_word);
    bench_log::check(event_word[7:4] == (4'b0001 << full_slice), $sformatf("EVENT overrun bits %h", event_word));
    apb_write(REG_EVENT, 32'hF0);
    apb_expect(REG_EVENT, 0, 32'hF0, "EVENT overrun bits after clearing");

    // the peak window is only worth its check if the old best went to second with power bit 25 set
    peaks = runs[run_peak].peaks;
    $display("%t peak window: demoted second %0b, second power %h", $realtime, peaks.second_demoted, peaks.second_power);
    bench_log::check(peaks.second_demoted && peaks.second_power[25],
          $sformatf("second peak %h not a demoted best with bit 25 set", peaks.second_power));
    check_truth(runs[run_peak], 6, 2);
    wait_idle(20000.0);
  endtask

  // ==========================================================================
  // Run: full_code
  // ==========================================================================

  // full code length, one symbol of one code period
  task automatic run_full_code();
    int slice;

    // The run's own window runs beside the full_code case (plusarg case=full_code), on its samples: a
    // slice other than the case's slice 3, and the case's satellite at a random column and row of it.
    slice = $urandom_range(0, 2);
    prepare(4'b0000, 10230);
    companion_entry  = 30;
    companion_slice  = slice;
    companion_column = $urandom_range(2, 13);
    companion_row    = $urandom_range(0, 1);
    ready_percent    = 50;
  endtask

  // ==========================================================================
  // Run: regress
  // ==========================================================================

  // Job states: written to the table, START written, take seen, report
  // checked or cancelled, ended by a core reset
  localparam int JOB_WRITTEN = 0;
  localparam int JOB_PENDING = 1;
  localparam int JOB_TAKEN   = 2;
  localparam int JOB_DONE    = 3;
  localparam int JOB_DROPPED = 4;

  // registers whose value at a take shapes the window or allows the take
  localparam int TRACK_CTRL     = 0;
  localparam int TRACK_LOADED   = 1;
  localparam int TRACK_CODE_LEN = 2;
  localparam int TRACK_IF_FREQ  = 3;
  localparam int TRACK_REF      = 4;

  // round kinds
  localparam int ROUND_PLAIN     = 0;
  localparam int ROUND_DRAIN     = 1;
  localparam int ROUND_SMP_RESET = 2;
  localparam int ROUND_CORE      = 3;
  localparam int ROUND_APB_RESET = 4;
  localparam int ROUND_ALL       = 5;
  localparam int ROUND_BIST      = 6;
  localparam int ROUND_KINDS     = 7;

  typedef struct {
    int          entry;
    int          slice;
    entry_t      fields;
    int          state;
    int          round;
    realtime     start_ns;
    int unsigned start_count;
    bit          have_start;
    int unsigned start;
    realtime     take_ns;
    real         span_ns;
    bit          may_abort;
    realtime     reset_ns;
  } job_t;

  typedef struct {
    int          register_id;
    logic [31:0] value;
    realtime     begin_ns;
    realtime     end_ns;
  } change_t;

  job_t        jobs [$];
  change_t     changes [$];
  logic [31:0] candidate_values [$];
  bit          table_known [256];

  int          round_number;
  int          round_counts [ROUND_KINDS];
  int          skip_rounds;
  int          max_code_len;
  real         regress_end_ns;
  int          outcome_normal;
  int          outcome_rejected;
  int          outcome_aborted;
  int          outcome_cancelled;
  int          outcome_dropped;
  int          outcome_candidates;
  int          sorted_checks;
  int          register_checks;
  bit          regress_verbose;
  real         held_total_ns;
  bit          pause_barred;

  // hardware state the bench knows of
  bit [1:0]    irq_enable;
  bit          ref_known_valid;
  realtime     ref_block_ns;
  realtime     ref_open_ns;
  bit          bist_since_reset;
  realtime     bist_request_ns;
  realtime     smp_fall_ns;
  realtime     smp_rise_ns;
  bit          smp_disturbed;
  bit [8:0]    code_word;
  bit [1:0]    code_slice;
  bit [31:0]   code_staged;
  bit [7:0]    table_address;
  int unsigned count_seen;
  bit [1:0]    event_must;
  bit [1:0]    event_may;
  bit [3:0]    overflow_must;
  bit [3:0]    overflow_may;
  realtime     clear_ns [12];

  // numbered samples whose capture time is known
  int unsigned sample_first;
  int unsigned sample_end;
  bit          sample_open;

  // disturbance process
  int          disturb_kind;
  real         disturb_delay_ns;
  real         disturb_core_ns;
  real         disturb_smp_ns;
  real         disturb_apb_ns;
  int          disturb_cycles;
  bit          disturb_busy;
  realtime     disturb_core_fall_ns;
  realtime     disturb_core_rise_ns;
  event        disturb_go;

  // ==========================================================================
  // Register history
  // ==========================================================================

  function automatic void track(int register_id, logic [31:0] value, realtime begin_ns, realtime end_ns);
    change_t change;
    change.register_id = register_id;
    change.value       = value;
    change.begin_ns    = begin_ns;
    change.end_ns      = end_ns;
    changes.push_back(change);
  endfunction

  // reset values, in force from the fall of rst_core_n
  function automatic void track_reset(realtime when);
    changes.delete();
    track(TRACK_CTRL, 0, when, when);
    track(TRACK_LOADED, 0, when, when);
    track(TRACK_CODE_LEN, 10230, when, when);
    track(TRACK_IF_FREQ, 0, when, when);
    track(TRACK_REF, 0, when, when);
  endfunction

  // A value written in [begin, end] and replaced by a write ending at the next
  // end may be in force anywhere between the two.
  function automatic void find_candidates(int register_id, realtime low_ns, realtime high_ns);
    int      picked [$];
    realtime next_end;
    candidate_values.delete();
    foreach (changes[k])
      if (changes[k].register_id == register_id)
        picked.push_back(k);
    foreach (picked[n]) begin
      next_end = (n + 1 < picked.size()) ? changes[picked[n + 1]].end_ns : 1.0e30;
      if (changes[picked[n]].begin_ns <= high_ns && next_end >= low_ns)
        candidate_values.push_back(changes[picked[n]].value);
    end
  endfunction

  // capture time of a numbered sample, 0 where numbering was lost
  function automatic realtime capture_ns(int unsigned number);
    int unsigned last;
    last = sample_open ? smp_next : sample_end;
    if (int'(number - sample_first) < 0 || int'(last - number) <= 0 || int'(last - number) >= SAMPLE_TIMES)
      return 0.0;
    return sample_time[number % SAMPLE_TIMES];
  endfunction

  always @(negedge rst_smp_n or negedge rst_core_n) begin
    if (regress_on && sample_open) begin
      sample_open = 0;
      sample_end  = smp_next;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // an access whose outcome is checked by the caller
  task automatic raw_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done,
                            output realtime begin_ns, output realtime end_ns);
    apb_xfer(write, addr, wdata, rdata, error, done);
    begin_ns = apb_setup_ns;
    end_ns   = $realtime;
  endtask

  task automatic checked_write(input logic [11:0] addr, input logic [31:0] wdata, output realtime begin_ns,
                               output realtime end_ns);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    raw_access(1'b1, addr, wdata, rdata, error, done, begin_ns, end_ns);
    bench_log::check(done && !error, $sformatf("write %h to %h ended with error=%0b done=%0b", wdata, addr, error, done));
  endtask

  task automatic write_control(bit run, bit [3:0] hold);
    realtime begin_ns;
    realtime end_ns;
    ctrl_run  = run;
    ctrl_hold = hold;
    checked_write(REG_CTRL, {24'd0, hold, 3'd0, run}, begin_ns, end_ns);
    track(TRACK_CTRL, {24'd0, hold, 3'd0, run}, begin_ns, end_ns);
  endtask

  task automatic write_loaded(bit [4:0] bits);
    realtime begin_ns;
    realtime end_ns;
    loaded = bits;
    checked_write(REG_LOADED, {27'd0, bits}, begin_ns, end_ns);
    track(TRACK_LOADED, {27'd0, bits}, begin_ns, end_ns);
  endtask

  task automatic write_code_len(int unsigned length);
    realtime begin_ns;
    realtime end_ns;
    code_len = length;
    checked_write(REG_CODE_LEN, length, begin_ns, end_ns);
    track(TRACK_CODE_LEN, length, begin_ns, end_ns);
  endtask

  task automatic write_if_freq(int unsigned frequency);
    realtime begin_ns;
    realtime end_ns;
    if_freq = frequency & 32'h00FF_FFFF;
    checked_write(REG_IF_FREQ, frequency, begin_ns, end_ns);
    track(TRACK_IF_FREQ, if_freq, begin_ns, end_ns);
  endtask

  // A reference between 0 and 2^31 - 2^22 samples back keeps every start of the
  // next few milliseconds less than 2^31 samples after it.
  task automatic write_reference();
    realtime     begin_ns;
    realtime     end_ns;
    int unsigned back;
    case ($urandom_range(0, 5))
      0, 1:    back = 0;
      2:       back = $urandom_range(0, 100000);
      3:       back = $urandom_range(0, 32'h7FC0_0000);
      4:       back = 32'h7FC0_0000 - $urandom_range(0, 1000);
      default: back = $urandom_range(0, 20000000);
    endcase
    ref_sample = smp_next - back;
    checked_write(REG_REF_SAMPLE, ref_sample, begin_ns, end_ns);
    track(TRACK_REF, ref_sample, begin_ns, end_ns);
    if (!smp_disturbed) begin
      ref_known_valid = 1;
      if (ref_open_ns < ref_block_ns)
        ref_open_ns = end_ns;
    end
  endtask

  task automatic write_irq_enable(bit [1:0] bits);
    realtime begin_ns;
    realtime end_ns;
    irq_enable = bits;
    checked_write(REG_IRQ_EN, bits, begin_ns, end_ns);
    if (bits == 0) begin
      repeat (5) @(posedge clk_apb);
      bench_log::check(apb_irq === 1'b0 || rst_apb_n !== 1'b1, "apb_irq high with IRQ_EN clear");
    end
  endtask

  // EVENT against what happened since each bit was last cleared; the overrun
  // bits stay clear at the nominal clocks
  task automatic check_event(bit clear);
    logic [31:0] value;
    logic [31:0] clear_bits;
    realtime     begin_ns;
    realtime     end_ns;
    refresh_event_may();
    apb_read(REG_EVENT, value);
    register_checks++;
    bench_log::check((value[1:0] & event_must) == event_must && (value[1:0] & ~event_may) == 0,
          $sformatf("EVENT %h, bits 1:0 must hold %b and may hold %b", value, event_must, event_may));
    bench_log::check(value[7:4] == 0, $sformatf("EVENT overrun bits set: %h", value));
    bench_log::check((value[11:8] & overflow_must) == overflow_must && (value[11:8] & ~overflow_may) == 0,
          $sformatf("EVENT overflow bits %b, must hold %b and may hold %b", value[11:8], overflow_must, overflow_may));
    if ((value[1:0] & irq_enable) != 0) begin
      repeat (5) @(posedge clk_apb);
      bench_log::check(apb_irq === 1'b1 || rst_apb_n !== 1'b1,
            $sformatf("apb_irq low with EVENT %h and IRQ_EN %b", value, irq_enable));
    end
    if (!clear)
      return;
    clear_bits = value & 32'hF03;
    if ($urandom_range(0, 3) == 0)
      clear_bits = 32'hFFF;
    checked_write(REG_EVENT, clear_bits, begin_ns, end_ns);
    for (int b = 0; b < 12; b++)
      if (clear_bits[b])
        clear_ns[b] = end_ns;
    event_must    = event_must & ~clear_bits[1:0];
    overflow_must = overflow_must & ~clear_bits[11:8];
    if (clear_bits[0])
      event_may[0] = any_unfinished();
    if (clear_bits[1])
      event_may[1] = smp_disturbed || rst_smp_n !== 1'b1;
    for (int s = 0; s < 4; s++)
      if (clear_bits[8 + s])
        overflow_may[s] = slice_unfinished(s);
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  function automatic bit slice_unfinished(int slice);
    foreach (jobs[k])
      if (jobs[k].slice == slice && (jobs[k].state == JOB_PENDING || jobs[k].state == JOB_TAKEN))
        return 1;
    return 0;
  endfunction

  function automatic bit any_unfinished();
    foreach (jobs[k])
      if (jobs[k].state == JOB_PENDING || jobs[k].state == JOB_TAKEN)
        return 1;
    return 0;
  endfunction

  function automatic void refresh_event_may();
    for (int s = 0; s < 4; s++)
      if (slice_unfinished(s))
        overflow_may[s] = 1;
    if (any_unfinished())
      event_may[0] = 1;
  endfunction

  function automatic int open_jobs(int round);
    int count;
    count = 0;
    foreach (jobs[k])
      if (jobs[k].round == round && jobs[k].state <= JOB_TAKEN)
        count++;
    return count;
  endfunction

  function automatic int find_job(int entry);
    foreach (jobs[k])
      if (jobs[k].entry == entry && jobs[k].state <= JOB_TAKEN)
        return k;
    return -1;
  endfunction

  function automatic bit entry_free(int entry);
    return find_job(entry) < 0;
  endfunction

  // a slice whose window was taken lately and runs for a while yet
  function automatic int busy_slice_job(int slice, real margin_ns);
    foreach (jobs[k])
      if (jobs[k].slice == slice && jobs[k].state == JOB_TAKEN && jobs[k].have_start &&
          jobs[k].take_ns + jobs[k].span_ns * 0.5 > $realtime + margin_ns)
        return k;
    return -1;
  endfunction

  // entry fields drawn for hunting: shapes across the reject bounds, every
  // shift, drift of every size, any Doppler and secondary codes
  function automatic entry_t random_entry(int slice);
    entry_t e;
    int     columns;
    int     rows;
    int     symbols;
    int     data_len;
    int     pilot_len;
    int     period;
    int     pick;

    pick = $urandom_range(0, 99);
    if (pick < 4) begin
      columns = $urandom_range(1, 7);
      rows    = $urandom_range(1, 4);
    end
    else if (pick < 10) begin
      columns = (limit % 29 == 0) ? 29 : limit;
      rows    = limit / columns;
      if ($urandom_range(0, 1) == 1)
        columns++;
    end
    else if (pick < 18) begin
      columns = $urandom_range(8, 512);
      rows    = limit / columns + 1;
    end
    else if (pick < 30) begin
      columns = $urandom_range(64, limit);
      rows    = $urandom_range(1, limit / columns);
    end
    else begin
      columns = $urandom_range(8, 48);
      rows    = $urandom_range(1, limit / columns < 12 ? limit / columns : 12);
    end

    // a window lasts up to about (symbols + 2) symbols
    period = 2 * int'(code_len);
    case ($urandom_range(0, 19))
      0, 1, 2:    data_len = $urandom_range(5, 32);
      3, 4, 5, 6: data_len = $urandom_range(3, 4);
      default:    data_len = $urandom_range(1, 2);
    endcase
    while (data_len > 1 && 3 * data_len * period > 14000)
      data_len--;
    case ($urandom_range(0, 19))
      0, 1, 2:    symbols = $urandom_range(5, 8);
      3, 4, 5, 6: symbols = $urandom_range(3, 4);
      default:    symbols = $urandom_range(1, 2);
    endcase
    while (symbols > 1 && (symbols + 2) * data_len * period > 14000)
      symbols--;
    if ($urandom_range(0, 39) == 0)
      symbols = 0;
    pilot_len = ($urandom_range(0, 1) == 1) ? $urandom_range(1, 128) : (($urandom_range(0, 1) == 1) ? 20 : 100);

    e.code_phase   = $urandom_range(0, period - 1);
    e.slice        = slice;
    e.columns_m1   = columns - 1;
    e.rows_m1      = rows - 1;
    e.symbols      = symbols;
    e.coh_shift    = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 15) : $urandom_range(0, 3);
    e.pow_shift    = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 15) : $urandom_range(0, 8);
    e.doppler      = int'($urandom) >>> 8;
    e.doppler_step = ($urandom_range(0, 1) == 1) ? (int'($urandom) >>> 8) : int'($urandom_range(0, 9999)) - 5000;
    case ($urandom_range(0, 9))
      0, 1, 2: e.drift = 0;
      3, 4:    e.drift = int'($urandom_range(0, 4000)) - 2000;
      default: e.drift = int'($urandom) >>> 8;
    endcase
    e.pilot_len_m1 = pilot_len - 1;
    e.pilot_phase  = $urandom_range(0, pilot_len - 1);
    e.data_len_m1  = data_len - 1;
    e.data_phase   = $urandom_range(0, data_len - 1);
    e.pilot_code   = {$urandom, $urandom, $urandom, $urandom};
    e.data_code    = $urandom;

    // Now and then a symbol of 6,000 samples or more with no shift, so that a
    // strong satellite saturates the coherent and noncoherent sums.
    if ($urandom_range(0, 11) == 0) begin
      data_len      = (6000 + period - 1) / period;
      e.columns_m1  = $urandom_range(7, 31);
      e.rows_m1     = $urandom_range(0, 3);
      e.symbols     = $urandom_range(1, 2);
      e.coh_shift   = 0;
      e.pow_shift   = 0;
      e.data_len_m1 = data_len - 1;
      e.data_phase  = $urandom_range(0, data_len - 1);
    end
    return e;
  endfunction

  function automatic bit saturating(entry_t e);
    return e.coh_shift == 0 && e.pow_shift == 0 && (e.data_len_m1 + 1) * 2 * code_len >= 6000;
  endfunction

  // the entry's eight words, then a job that waits for its START
  task automatic add_job(int slice, int round, output int index);
    job_t      job;
    int        entry;
    int        tries;
    realtime   begin_ns;
    realtime   end_ns;
    entry = $urandom_range(0, 31);
    tries = 0;
    while (!entry_free(entry) && tries < 64) begin
      entry = (entry + 1) % 32;
      tries++;
    end
    index = -1;
    if (!entry_free(entry))
      return;
    job.entry       = entry;
    job.slice       = slice;
    job.fields      = random_entry(slice);
    job.state       = JOB_WRITTEN;
    job.round       = round;
    job.have_start  = 0;
    job.may_abort   = 0;
    job.start_ns    = 0.0;
    job.take_ns     = 0.0;
    job.span_ns     = 0.0;
    job.reset_ns    = 0.0;
    job.start       = 0;
    job.start_count = 0;
    entries[entry]  = job.fields;
    checked_write(REG_TAB_ADDR, 8 * entry, begin_ns, end_ns);
    table_address = 8 * entry;
    for (int w = 0; w < 8; w++) begin
      bit [63:0] word;
      word = (w < 6) ? acq_model::entry_word(job.fields, w) : {$urandom, $urandom};
      apb_write(REG_TAB_LO, word[31:0]);
      apb_write(REG_TAB_HI, word[63:32]);
      table_words[8 * entry + w] = word;
      table_known[8 * entry + w] = 1;
      table_address++;
    end
    index = jobs.size();
    jobs.push_back(job);
  endtask

  task automatic start_job(int index);
    realtime begin_ns;
    realtime end_ns;
    jobs[index].start_count = smp_next;
    checked_write(REG_START, jobs[index].entry, begin_ns, end_ns);
    jobs[index].state               = JOB_PENDING;
    jobs[index].start_ns            = end_ns;
    if (regress_verbose)
      $display("%t regress: START of entry %0d for slice %0d written from %.1f ns", $realtime, jobs[index].entry,
               jobs[index].slice, begin_ns);
    event_may[0]                    = 1;
    overflow_may[jobs[index].slice] = 1;
  endtask

  // the satellite of a slice in a random hypothesis of a job, or none
  task automatic place_job_satellite(int index);
    entry_t e;
    int     slice;
    real    amplitude;
    e     = jobs[index].fields;
    slice = jobs[index].slice;
    case ($urandom_range(0, 5))
      0:       amplitude = 0.0;
      1, 2:    amplitude = real'($urandom_range(5, 30)) / 100.0;
      3, 4:    amplitude = real'($urandom_range(30, 80)) / 100.0;
      default: amplitude = real'($urandom_range(80, 200)) / 100.0;
    endcase
    if (saturating(e))
      amplitude = real'($urandom_range(150, 200)) / 100.0;
    place_satellite(slice, e, $urandom_range(0, e.columns_m1), $urandom_range(0, e.rows_m1), amplitude,
                    ($urandom_range(0, 4) == 0) ? int'($urandom) >>> 8 : e.drift);
    sat_on[slice] = amplitude > 0.0;
  endtask

  // ==========================================================================
  // Takes
  // ==========================================================================

  // Each take is checked against the registers that allow it, and an entry
  // taken before a lower one of the same slice that waited is an error.
  task automatic note_take(int index, int unsigned start);
    window_t w;
    realtime low_ns;
    realtime high_ns;
    bit      allowed;
    int      slice;
    slice = jobs[index].slice;
    jobs[index].have_start = 1;
    jobs[index].start      = start;
    low_ns                 = capture_ns(start - 257);
    high_ns                = capture_ns(start - 256);
    high_ns                = ((high_ns == 0.0) ? $realtime : high_ns) + 80.0;
    jobs[index].take_ns    = low_ns;
    w                      = acq_model::advance(jobs[index].fields, jobs[index].entry, ref_sample, start, code_len,
                                                if_freq, width);
    jobs[index].span_ns    = acq_model::rejected(w) ? 0.0 : window_span_ns(w);
    if (regress_verbose)
      $display("%t regress: entry %0d taken for slice %0d near %.1f ns, S=%0d, C=%0d R=%0d symbols %0d, end near %.1f ns",
               $realtime, jobs[index].entry, slice, low_ns, start, w.columns, w.rows, w.symbols,
               low_ns + jobs[index].span_ns);
    if (low_ns == 0.0)
      return;

    bench_log::check(int'(start - 256 - jobs[index].start_count) >= -16 && int'(smp_next - (start - 256)) >= 0,
          $sformatf("entry %0d: WIN_START %0d, %0d samples counted at its START, %0d now", jobs[index].entry, start,
                    jobs[index].start_count, smp_next));

    find_candidates(TRACK_CTRL, low_ns, high_ns);
    allowed = 0;
    foreach (candidate_values[k])
      if (candidate_values[k][0] && !candidate_values[k][4 + slice])
        allowed = 1;
    bench_log::check(allowed, $sformatf("entry %0d taken for slice %0d at %.1f ns while CTRL stopped or held it",
                                        jobs[index].entry, slice, low_ns));
    find_candidates(TRACK_LOADED, low_ns, high_ns);
    allowed = 0;
    foreach (candidate_values[k])
      if (candidate_values[k][4] && candidate_values[k][slice])
        allowed = 1;
    bench_log::check(allowed, $sformatf("entry %0d taken for slice %0d at %.1f ns with LOADED clear",
                                        jobs[index].entry, slice, low_ns));
    bench_log::check(!bist_since_reset || high_ns < bist_request_ns,
          $sformatf("entry %0d taken at %.1f ns after memory BIST was requested at %.1f ns, with no core reset since",
                    jobs[index].entry, low_ns, bist_request_ns));
    bench_log::check(!(low_ns > ref_block_ns + 200.0 && ref_open_ns < ref_block_ns) &&
                     !(low_ns > ref_block_ns + 200.0 && high_ns < ref_open_ns - 200.0),
          $sformatf("entry %0d taken at %.1f ns after a sample reset at %.1f ns, before REF_SAMPLE was written again",
                    jobs[index].entry, low_ns, ref_block_ns));
    foreach (jobs[k])
      if (k != index && jobs[k].slice == slice && jobs[k].state == JOB_PENDING && jobs[k].entry < jobs[index].entry &&
          jobs[k].start_ns < low_ns - 200.0)
        bench_log::fail($sformatf("entry %0d taken for slice %0d while entry %0d of the same slice was pending",
                                  jobs[index].entry, slice, jobs[k].entry));
  endtask

  event poll_go;
  event poll_done;

  always @(poll_go) begin
    poll_body();
    ->poll_done;
  end

  task automatic poll_takes();
    ->poll_go;
    @(poll_done);
  endtask

  // PENDING against the jobs; newly taken entries get their start from WIN_START.
  // WIN_ENTRY is read before and after it, so that a take in between, which
  // changes both, cannot pair one entry with another's start.
  task automatic poll_body();
    logic [31:0] pending;
    logic [31:0] entry_word;
    logic [31:0] entry_again;
    bit   [3:0]  read_slices;
    logic [31:0] starts [4];
    bit          expected;
    int          index;
    int          fresh [$];
    apb_read(REG_PENDING, pending);
    for (int e = 0; e < 32; e++) begin
      index    = find_job(e);
      expected = index >= 0 && (jobs[index].state == JOB_PENDING ||
                                (jobs[index].state == JOB_TAKEN && jobs[index].may_abort));
      if (pending[e] && !expected)
        bench_log::fail($sformatf("PENDING bit %0d set with no START waiting: %h", e, pending));
      if (index < 0)
        continue;
      if (jobs[index].state == JOB_PENDING && !pending[e])
        fresh.push_back(index);
      else if (jobs[index].state == JOB_TAKEN && pending[e]) begin
        jobs[index].state      = JOB_PENDING;
        jobs[index].have_start = 0;
      end
    end
    if (fresh.size() == 0)
      return;
    read_slices = '0;
    foreach (fresh[n])
      read_slices[jobs[fresh[n]].slice] = 1'b1;
    apb_read(REG_WIN_ENTRY, entry_word);
    for (int s = 0; s < 4; s++)
      if (read_slices[s])
        apb_read(REG_WIN_START0 + 4 * s, starts[s]);
    apb_read(REG_WIN_ENTRY, entry_again);
    foreach (fresh[n]) begin
      index = fresh[n];
      jobs[index].state = JOB_TAKEN;
      if (entry_word[8 * jobs[index].slice +: 5] == jobs[index].entry &&
          entry_again[8 * jobs[index].slice +: 5] == jobs[index].entry)
        note_take(index, starts[jobs[index].slice]);
    end
  endtask

  // ==========================================================================
  // Reports
  // ==========================================================================

  function automatic bit beat_matches(beat_t beat, bit second, longint unsigned power, int unsigned slot,
                                      bit overflow, int entry, int slice);
    logic [63:0] d;
    d = beat.data;
    return d[31:0] == power[31:0] && d[40:32] == slot && d[41] == second && d[42] == overflow && d[45:43] == 0 &&
           d[50:46] == entry && d[52:51] == slice;
  endfunction

  // the job's window under each combination of register values that may
  // have been in force at its take
  window_t     candidate_windows [$];

  function automatic void windows_at_take(int index);
    realtime     low_ns;
    realtime     high_ns;
    logic [31:0] lengths [$];
    logic [31:0] frequencies [$];
    logic [31:0] references [$];
    candidate_windows.delete();
    low_ns  = capture_ns(jobs[index].start - 257);
    high_ns = capture_ns(jobs[index].start - 256);
    high_ns = ((high_ns == 0.0) ? $realtime : high_ns) + 300.0;
    if (low_ns == 0.0) begin
      lengths.push_back(code_len);
      frequencies.push_back(if_freq);
      references.push_back(ref_sample);
    end
    else begin
      find_candidates(TRACK_CODE_LEN, low_ns, high_ns);
      lengths = candidate_values;
      find_candidates(TRACK_IF_FREQ, low_ns, high_ns);
      frequencies = candidate_values;
      find_candidates(TRACK_REF, low_ns, high_ns);
      references = candidate_values;
    end
    foreach (lengths[a])
      foreach (frequencies[b])
        foreach (references[c])
          candidate_windows.push_back(acq_model::advance(jobs[index].fields, jobs[index].entry, references[c],
                                                         jobs[index].start, lengths[a], frequencies[b], width));
  endfunction

  // window of a job under the registers that may have been in force at its take
  task automatic check_normal(int index, beat_t first, beat_t second);
    window_t  w;
    peaks_t   peaks;
    run_t     run;
    bit       matched;
    int       tried;

    windows_at_take(index);
    if (candidate_windows.size() == 0) begin
      bench_log::fail($sformatf("entry %0d: no register values known at its take", jobs[index].entry));
      return;
    end
    matched = 0;
    tried   = 0;
    foreach (candidate_windows[n]) begin
      if (matched)
        continue;
      w     = candidate_windows[n];
      peaks = acq_model::run_window(w);
`ifdef ACQ_REGRESS_CORRUPT
      peaks.best_power = peaks.best_power + 1;
`endif
      tried++;
      if (!acq_model::rejected(w) &&
          beat_matches(first, 0, peaks.best_power, peaks.best_slot, peaks.overflow, jobs[index].entry,
                       jobs[index].slice) &&
          beat_matches(second, 1, peaks.second_power, peaks.second_slot, peaks.overflow, jobs[index].entry,
                       jobs[index].slice)) begin
        matched = 1;
        if (peaks.overflow && jobs[index].start_ns > clear_ns[8 + jobs[index].slice])
          overflow_must[jobs[index].slice] = 1;
      end
      else if (tried == 1) begin
        run.win   = w;
        run.entry = jobs[index].entry;
        run.peaks = peaks;
      end
    end
    if (tried > 1)
      outcome_candidates++;
    if (matched) begin
      $display("%t regress: entry %0d slice %0d S=%0d C=%0d R=%0d symbols %0d: best %0d at %0d, second %0d at %0d%s",
               $realtime, jobs[index].entry, jobs[index].slice, jobs[index].start, w.columns, w.rows, w.symbols,
               first.data[31:0], first.data[40:32], second.data[31:0], second.data[40:32],
               first.data[42] ? ", overflow" : "");
      return;
    end

    // the first candidate's differences, field by field
    bench_log::fail($sformatf("entry %0d slice %0d S=%0d: report matches no model window (%0d tried), beats %h %h",
                              jobs[index].entry, jobs[index].slice, jobs[index].start, tried, first.data,
                              second.data));
    if (acq_model::rejected(run.win))
      bench_log::fail($sformatf("entry %0d: the model rejects the window, the slice ran it", jobs[index].entry));
    else begin
      bench_log::check_beat(run, first, 0, run.peaks.best_power, run.peaks.best_slot, run.peaks.overflow, 0, 0);
      bench_log::check_beat(run, second, 1, run.peaks.second_power, run.peaks.second_slot, run.peaks.overflow, 0, 0);
    end
  endtask

  // Aborted beats: power 0, slot 0 and the overflow flag as it stood. A
  // window whose last chunk ended well before the sample reset reports normally.
  task automatic check_aborted(int index, beat_t first, beat_t second);
    run_t    run;
    window_t w;
    peaks_t  peaks;
    realtime last_ns;
    bit      overflow;
    run.entry     = jobs[index].entry;
    run.win.slice = jobs[index].slice;
    overflow      = first.data[42];
    if (!jobs[index].may_abort) begin
      bench_log::fail($sformatf("entry %0d slice %0d reported aborted with no sample reset", jobs[index].entry,
                                jobs[index].slice));
      return;
    end
    if (jobs[index].have_start) begin
      bit      may_overflow;
      bit      may_end;
      realtime latest_ns;
      windows_at_take(index);
      may_overflow = 0;
      may_end      = 0;
      latest_ns    = 0.0;
      foreach (candidate_windows[n]) begin
        w = candidate_windows[n];
        if (acq_model::rejected(w)) begin
          may_end = 1;
          continue;
        end
        peaks   = acq_model::run_window(w);
        last_ns = capture_ns(jobs[index].start + (peaks.last_chunk + 1) * width - 1);
        may_overflow |= peaks.overflow;
        if (last_ns == 0.0 || last_ns + 4.0 * period_smp * width + 5000.0 > jobs[index].reset_ns)
          may_end = 1;
        if (last_ns > latest_ns)
          latest_ns = last_ns;
      end
      bench_log::check(may_overflow || !overflow,
            $sformatf("entry %0d aborted with overflow, the model's whole window has none", jobs[index].entry));
      bench_log::check(may_end, $sformatf("entry %0d aborted by a sample reset at %.1f ns, its last sample came at %.1f ns",
                                          jobs[index].entry, jobs[index].reset_ns, latest_ns));
    end
    bench_log::check_beat(run, first, 0, 0, 0, overflow, 1, 0);
    bench_log::check_beat(run, second, 1, 0, 0, overflow, 1, 0);
  endtask

  event reports_go;
  event reports_done;

  always @(reports_go) begin
    reports_body();
    ->reports_done;
  end

  task automatic check_reports();
    ->reports_go;
    @(reports_done);
  endtask

  task automatic reports_body();
    beat_t first;
    beat_t second;
    int    index;
    for (int s = 0; s < 4; s++) begin
      while (beats_of(s) >= 2) begin
        void'(pop_report(s, first, second));
        index = find_job(int'(first.data[50:46]));
        if (index < 0 || jobs[index].slice != s) begin
          bench_log::fail($sformatf("report of entry %0d on slice %0d with no job: %h %h", first.data[50:46], s,
                                    first.data, second.data));
          continue;
        end
        if (first.data[45]) begin
          run_t    run;
          window_t w;
          run.entry     = jobs[index].entry;
          run.win.slice = s;
          w = acq_model::advance(jobs[index].fields, jobs[index].entry, ref_sample, 0, code_len, if_freq, width);
          bench_log::check(acq_model::rejected(w),
                $sformatf("entry %0d slice %0d rejected, C=%0d R=%0d symbols %0d", jobs[index].entry, s, w.columns,
                          w.rows, w.symbols));
          bench_log::check_beat(run, first, 0, 0, 0, 0, 0, 1);
          bench_log::check_beat(run, second, 1, 0, 0, 0, 0, 1);
          outcome_rejected++;
        end
        else if (first.data[44]) begin
          check_aborted(index, first, second);
          outcome_aborted++;
        end
        else if (!jobs[index].have_start) begin
          bench_log::fail($sformatf("entry %0d slice %0d reported a window whose take was not seen: %h %h",
                                    jobs[index].entry, s, first.data, second.data));
        end
        else begin
          check_normal(index, first, second);
          outcome_normal++;
        end
        jobs[index].state = JOB_DONE;
        if (jobs[index].start_ns > clear_ns[0])
          event_must[0] = 1;
      end
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic check_status();
    logic [31:0] status;
    bit   [3:0]  allowed;
    apb_read(REG_STATUS, status);
    register_checks++;
    allowed = '0;
    for (int s = 0; s < 4; s++)
      allowed[s] = slice_unfinished(s);
    bench_log::check((status[3:0] & ~allowed) == 0,
          $sformatf("STATUS %h: slices busy with no window of theirs", status));
    if (!smp_disturbed && rst_smp_n === 1'b1) begin
      bench_log::check(!status[7], $sformatf("STATUS %h: sample reset seen with none", status));
      bench_log::check(status[4] == ref_known_valid, $sformatf("STATUS %h: ref_valid, expected %0b", status,
                                                               ref_known_valid));
    end
    if (!bist_since_reset)
      bench_log::check(!status[6], $sformatf("STATUS %h: memory BIST active with none", status));
  endtask

  task automatic check_sample_count();
    logic [31:0] value;
    int unsigned taken_then;
    taken_then = smp_next;
    apb_read(REG_SAMPLE_COUNT, value);
    register_checks++;
    if (!smp_synced || smp_disturbed)
      return;
    bench_log::check(int'(value - count_seen) >= 0, $sformatf("SAMPLE_COUNT %0d after %0d", value, count_seen));
    bench_log::check(int'(taken_then - value) <= 14 && int'(smp_next - value) >= 0,
          $sformatf("SAMPLE_COUNT %0d with %0d to %0d samples taken", value, taken_then, smp_next));
    count_seen = value;
  endtask

  // one read-write register, written or read back
  task automatic register_step();
    logic [31:0] value;
    realtime     begin_ns;
    realtime     end_ns;
    case ($urandom_range(0, 11))
      0: apb_expect(REG_CTRL, {24'd0, ctrl_hold, 3'd0, ctrl_run}, '1, "CTRL read-back");
      1: apb_expect(REG_IRQ_EN, irq_enable, '1, "IRQ_EN read-back");
      2: apb_expect(REG_CODE_LEN, code_len, '1, "CODE_LEN read-back");
      3: apb_expect(REG_IF_FREQ, if_freq, '1, "IF_FREQ read-back");
      4: apb_expect(REG_REF_SAMPLE, ref_sample, '1, "REF_SAMPLE read-back");
      5: apb_expect(REG_CODE_ADDR, {18'd0, code_slice, 3'd0, code_word}, '1, "CODE_ADDR read-back");
      6: apb_expect(REG_CODE_LO, code_staged, '1, "CODE_LO read-back");
      7: apb_expect(REG_TAB_ADDR, table_address, '1, "TAB_ADDR read-back");
      8: apb_expect(REG_LOADED, loaded, '1, "LOADED read-back");
      9: begin
        value = $urandom;
        code_word  = value[8:0];
        code_slice = value[13:12];
        checked_write(REG_CODE_ADDR, value, begin_ns, end_ns);
      end
      10: begin
        code_staged = $urandom;
        checked_write(REG_CODE_LO, code_staged, begin_ns, end_ns);
      end
      default: begin
        table_address = $urandom;
        checked_write(REG_TAB_ADDR, {$urandom_range(0, 1) ? 24'hFFFFFF : 24'd0, table_address}, begin_ns, end_ns);
      end
    endcase
    register_checks++;
  endtask

  task automatic constant_step();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     begin_ns;
    realtime     end_ns;
    logic [11:0] unmapped [6];
    unmapped = '{12'h02C, 12'h03C, 12'h070, 12'h0FC, 12'h400, 12'hFFC};
    case ($urandom_range(0, 6))
      0: apb_expect(REG_ID, ID_VALUE, '1, "ID");
      1: apb_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION");
      2: apb_expect(REG_CONFIG, {7'd0, 9'(limit), 9'd0, 7'(width)}, '1, "CONFIG");
      3: apb_expect(REG_START, 0, '1, "START reads 0");
      4: apb_expect(REG_CODE_HI, 0, '1, "CODE_HI reads 0");
      default: begin
        raw_access($urandom_range(0, 1), unmapped[$urandom_range(0, 5)] | 12'($urandom_range(0, 3)), $urandom, rdata,
                   error, done, begin_ns, end_ns);
        bench_log::check(done && error && rdata == 0,
              $sformatf("unmapped access: done %0b error %0b data %h", done, error, rdata));
      end
    endcase
    register_checks++;
  endtask

  // the words of a free entry rewritten or read back
  task automatic table_step();
    int          entry;
    int          word;
    int          count;
    logic [31:0] low;
    logic [31:0] high;
    realtime     begin_ns;
    realtime     end_ns;
    entry = $urandom_range(0, 31);
    if (!entry_free(entry))
      return;
    word  = $urandom_range(0, 7);
    count = $urandom_range(1, 8 - word);
    checked_write(REG_TAB_ADDR, 8 * entry + word, begin_ns, end_ns);
    table_address = 8 * entry + word;
    for (int k = 0; k < count; k++) begin
      if ($urandom_range(0, 1) == 1) begin
        bit [63:0] value;
        value = {$urandom, $urandom};
        apb_write(REG_TAB_LO, value[31:0]);
        apb_write(REG_TAB_HI, value[63:32]);
        table_words[table_address] = value;
        table_known[table_address] = 1;
      end
      else begin
        apb_read(REG_TAB_LO, low);
        apb_read(REG_TAB_HI, high);
        if (table_known[table_address])
          bench_log::check({high, low} === table_words[table_address],
                $sformatf("table word %0d reads %h, written %h", table_address, {high, low},
                          table_words[table_address]));
      end
      table_address++;
    end
    apb_expect(REG_TAB_ADDR, table_address, '1, "TAB_ADDR after table accesses");
    register_checks++;
  endtask

  // A write to a word of a pending entry whose slice is busy is refused and
  // leaves the word and TAB_ADDR as they were.
  task automatic table_refusal_step();
    int          index;
    int          word;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     begin_ns;
    realtime     end_ns;
    index = -1;
    foreach (jobs[k])
      if (jobs[k].state == JOB_PENDING && busy_slice_job(jobs[k].slice, 20000.0) >= 0)
        index = k;
    if (index < 0)
      return;
    word = $urandom_range(0, 7);
    checked_write(REG_TAB_ADDR, 8 * jobs[index].entry + word, begin_ns, end_ns);
    table_address = 8 * jobs[index].entry + word;
    apb_write(REG_TAB_LO, $urandom);
    raw_access(1'b1, REG_TAB_HI, $urandom, rdata, error, done, begin_ns, end_ns);
    bench_log::check(done && error, $sformatf("write to word %0d of pending entry %0d gave no pslverr", word,
                                              jobs[index].entry));
    apb_expect(REG_TAB_ADDR, table_address, '1, "TAB_ADDR after a refused table write");
    if (table_known[table_address]) begin
      logic [31:0] low;
      logic [31:0] high;
      apb_read(REG_TAB_LO, low);
      apb_read(REG_TAB_HI, high);
      bench_log::check({high, low} === table_words[table_address],
            $sformatf("word %0d of pending entry %0d reads %h after a refused write, written %h", table_address,
                      jobs[index].entry, {high, low}, table_words[table_address]));
      table_address++;
    end
    register_checks++;
  endtask

  // random primary codes of the seed's longest length under hold
  task automatic load_codes(int slice);
    int      words;
    realtime begin_ns;
    realtime end_ns;
    words = (max_code_len + 31) / 32;
    write_control(ctrl_run, ctrl_hold | (4'b0001 << slice));
    checked_write(REG_CODE_ADDR, slice << 12, begin_ns, end_ns);
    for (int w = 0; w < words; w++) begin
      bit [31:0] pilot;
      bit [31:0] data;
      pilot = $urandom;
      data  = $urandom;
      acq_model::store_code_word(slice, w, pilot, data);
      apb_write(REG_CODE_LO, pilot);
      apb_write(REG_CODE_HI, data);
      code_staged = pilot;
    end
    code_word  = words;
    code_slice = slice;
    apb_expect(REG_CODE_ADDR, (slice << 12) | words, '1, "CODE_ADDR after a code load");
    write_control(ctrl_run, ctrl_hold & ~(4'b0001 << slice));
  endtask

  task automatic code_step();
    int          slice;
    logic [31:0] code_high;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     begin_ns;
    realtime     end_ns;
    slice = $urandom_range(0, 3);
    if (!slice_unfinished(slice) && !bist_since_reset) begin
      load_codes(slice);
      return;
    end
    if (busy_slice_job(slice, 20000.0) < 0)
      return;

    // a busy slice refuses the word and keeps CODE_ADDR
    write_control(ctrl_run, ctrl_hold | (4'b0001 << slice));
    code_word  = $urandom_range(0, 319);
    code_slice = slice;
    checked_write(REG_CODE_ADDR, (slice << 12) | code_word, begin_ns, end_ns);
    code_staged = $urandom;
    apb_write(REG_CODE_LO, code_staged);
    code_high = $urandom;
    raw_access(1'b1, REG_CODE_HI, code_high, rdata, error, done, begin_ns, end_ns);
    if (!error && smp_disturbed) begin
      acq_model::store_code_word(slice, code_word, code_staged, code_high);
      code_word++;
    end
    else
      bench_log::check(done && error, $sformatf("code write to busy slice %0d gave no pslverr", slice));
    apb_expect(REG_CODE_ADDR, (slice << 12) | code_word, '1, "CODE_ADDR after a refused code write");
    write_control(ctrl_run, ctrl_hold & ~(4'b0001 << slice));
    register_checks++;
  endtask

  // a pending entry whose slice is busy is cancelled and never reports
  task automatic cancel_step();
    int      index;
    realtime begin_ns;
    realtime end_ns;
    index = -1;
    foreach (jobs[k])
      if (jobs[k].state == JOB_PENDING && !jobs[k].may_abort && busy_slice_job(jobs[k].slice, 20000.0) >= 0)
        index = k;
    if (index < 0)
      return;
    checked_write(REG_PENDING, 32'd1 << jobs[index].entry, begin_ns, end_ns);
    apb_expect(REG_PENDING, 0, 32'd1 << jobs[index].entry, "PENDING bit after a cancel");
    jobs[index].state = JOB_DONE;
    outcome_cancelled++;
  endtask

  // registers that shape the next takes, and stops of the scheduler
  task automatic scheduler_step();
    case ($urandom_range(0, 9))
      0, 1: write_if_freq($urandom);
      2:    write_code_len($urandom_range(512, max_code_len));
      3: begin
        logic [31:0] rdata;
        bit          error;
        bit          done;
        realtime     begin_ns;
        realtime     end_ns;
        raw_access(1'b1, REG_CODE_LEN, $urandom_range(0, 1) ? $urandom_range(0, 511) : $urandom_range(10231, 16383),
                   rdata, error, done, begin_ns, end_ns);
        bench_log::check(done && error, "CODE_LEN out of range gave no pslverr");
        apb_expect(REG_CODE_LEN, code_len, '1, "CODE_LEN after a write out of range");
      end
      4:    write_reference();
      5:    write_control($urandom_range(0, 3) != 0, 4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15)));
      6:    write_loaded(5'h1F & ~(5'b00001 << $urandom_range(0, 4)));
      default: begin
        if (!ctrl_run || ctrl_hold != 0)
          write_control(1, 0);
        if (loaded != 5'h1F)
          write_loaded(5'h1F);
      end
    endcase
  endtask

  // The heavy steps run in processes of their own, each started by an event,
  // so that the simulator compiles each body once instead of inlining it at
  // every call.
  bit   service_quiet;
  event service_go;
  event service_done;

  always @(service_go) begin
    service_body(service_quiet);
    ->service_done;
  end

  task automatic service_step(bit quiet);
    service_quiet = quiet;
    ->service_go;
    @(service_done);
  endtask

  // polls, reports and one random action, then a pause
  task automatic service_body(bit quiet);
    poll_takes();
    check_reports();
    if (!quiet) begin
      case ($urandom_range(0, 19))
        0, 1:    register_step();
        2:       constant_step();
        3:       check_status();
        4:       check_sample_count();
        5:       check_event($urandom_range(0, 1));
        6, 7:    scheduler_step();
        8:       table_step();
        9:       table_refusal_step();
        10:      code_step();
        11:      cancel_step();
        12:      write_irq_enable($urandom_range(0, 3));
        13:      apb_expect(REG_SMP_RESUME, 0, '0, "SMP_RESUME");
        default: begin
        end
      endcase
    end
    #(real'($urandom_range(200, 4000)));
  endtask

  int   finish_number;
  real  finish_limit_ns;
  event finish_go;
  event finish_done;

  always @(finish_go) begin
    finish_body(finish_number, finish_limit_ns);
    ->finish_done;
  end

  task automatic finish_round(int round, real limit_ns);
    finish_number   = round;
    finish_limit_ns = limit_ns;
    ->finish_go;
    @(finish_done);
  endtask

  // scheduler running on every loaded slice, then the round's jobs to their end
  task automatic finish_body(int round, real limit_ns);
    if (!ctrl_run || ctrl_hold != 0)
      write_control(1, 0);
    if (loaded != 5'h1F)
      write_loaded(5'h1F);
    while (open_jobs(round) > 0 && $realtime < limit_ns)
      service_step($urandom_range(0, 2) == 0);
    if (open_jobs(round) > 0) begin
      foreach (jobs[k])
        if (jobs[k].round == round && jobs[k].state <= JOB_TAKEN)
          bench_log::fail($sformatf("round %0d: entry %0d of slice %0d not finished, state %0d", round, jobs[k].entry,
                                    jobs[k].slice, jobs[k].state));
      recover_core("after an unfinished round");
    end
  endtask

  // ==========================================================================
  // Disturbances
  // ==========================================================================

  always @(disturb_go) begin
    #(disturb_delay_ns);
    case (disturb_kind)
      ROUND_SMP_RESET: begin
        rst_smp_n   = 1'b0;
        smp_fall_ns = $realtime;
        note_sample_reset();
        #(disturb_smp_ns);
        rst_smp_n   = 1'b1;
        smp_rise_ns = $realtime;
      end
      ROUND_CORE, ROUND_BIST: begin
        rst_core_n           = 1'b0;
        disturb_core_fall_ns = $realtime;
        #(disturb_core_ns);
        rst_core_n           = 1'b1;
        disturb_core_rise_ns = $realtime;
      end
      ROUND_APB_RESET: begin
        @(posedge apb_psel);
        repeat (disturb_cycles) @(negedge clk_apb);
        #(real'($urandom_range(100, 2400)) / 100.0);
        rst_apb_n = 1'b0;
        #(disturb_apb_ns);
        rst_apb_n = 1'b1;
      end
      default: begin
        fork
          begin
            rst_core_n           = 1'b0;
            disturb_core_fall_ns = $realtime;
            #(disturb_core_ns);
            rst_core_n           = 1'b1;
            disturb_core_rise_ns = $realtime;
          end
          begin
            #(real'($urandom_range(0, 60)));
            rst_smp_n   = 1'b0;
            smp_fall_ns = $realtime;
            #(disturb_smp_ns);
            rst_smp_n   = 1'b1;
            smp_rise_ns = $realtime;
          end
          begin
            #(real'($urandom_range(0, 60)));
            rst_apb_n = 1'b0;
            #(disturb_apb_ns);
            rst_apb_n = 1'b1;
          end
        join
      end
    endcase
    repeat (6) @(posedge clk_apb);
    disturb_busy = 0;
  end

  // every window in flight may now report aborted, and nothing may start
  // until REF_SAMPLE is written after the reset
  function automatic void note_sample_reset();
    smp_disturbed   = 1;
    ref_known_valid = 0;
    ref_block_ns    = smp_fall_ns;
    ref_open_ns     = 0.0;
    event_may[1]    = 1;
    foreach (jobs[k])
      if (jobs[k].state == JOB_PENDING || jobs[k].state == JOB_TAKEN) begin
        jobs[k].may_abort = 1;
        jobs[k].reset_ns  = smp_fall_ns;
      end
  endfunction

  task automatic disturb(int kind, real delay_ns);
    disturb_kind     = kind;
    disturb_delay_ns = delay_ns;
    disturb_core_ns  = 150.0 + real'($urandom_range(0, 450));
    disturb_smp_ns   = ($urandom_range(0, 1) == 1) ? 100.0 + real'($urandom_range(0, 200))
                                                   : real'($urandom_range(300, 3000));
    disturb_apb_ns   = 50.0 + real'($urandom_range(0, 150));
    disturb_cycles   = $urandom_range(0, 12);
    disturb_busy     = 1;
    ->disturb_go;
  endtask

  // Accesses during a core reset may be refused, and a refused read returns 0.
  // TAB_LO and TAB_HI reads are left out because they move the table port.
  task automatic tolerant_step();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     begin_ns;
    realtime     end_ns;
    logic [11:0] addr;
    addr = 12'h004 * $urandom_range(0, 27);
    if (addr == REG_TAB_LO || addr == REG_TAB_HI)
      addr = REG_ID;
    raw_access(1'b0, addr, 0, rdata, error, done, begin_ns, end_ns);
    if (regress_verbose)
      $display("%t regress: read of %h from %.1f ns during a reset: done %0b error %0b data %h", $realtime, addr,
               begin_ns, done, error, rdata);
    bench_log::check(rst_apb_n !== 1'b1 || !done || !error || rdata == 0,
          $sformatf("read of %h refused with data %h", addr, rdata));
    #(real'($urandom_range(20, 400)));
  endtask

  string reset_when;
  bit    reset_sample_too;
  event  reset_check_go;
  event  reset_check_done;

  always @(reset_check_go) begin
    reset_state_body(reset_when, reset_sample_too);
    ->reset_check_done;
  end

  task automatic expect_reset_state(string when, bit sample_reset_too);
    reset_when       = when;
    reset_sample_too = sample_reset_too;
    ->reset_check_go;
    @(reset_check_done);
  endtask

  // Registers after a core reset. A sample reset released after it may have set
  // EVENT.smp_reset.
  task automatic reset_state_body(string when, bit sample_reset_too);
    logic [31:0] value;
    apb_expect(REG_CTRL, 0, '1, {"CTRL ", when});
    apb_expect(REG_IRQ_EN, 0, '1, {"IRQ_EN ", when});
    apb_expect(REG_CODE_LEN, 10230, '1, {"CODE_LEN ", when});
    apb_expect(REG_IF_FREQ, 0, '1, {"IF_FREQ ", when});
    apb_expect(REG_REF_SAMPLE, 0, '1, {"REF_SAMPLE ", when});
    apb_expect(REG_PENDING, 0, '1, {"PENDING ", when});
    apb_expect(REG_CODE_ADDR, 0, '1, {"CODE_ADDR ", when});
    apb_expect(REG_TAB_ADDR, 0, '1, {"TAB_ADDR ", when});
    apb_expect(REG_EVENT, 0, sample_reset_too ? 32'hFFD : '1, {"EVENT ", when});
    apb_expect(REG_LOADED, 0, '1, {"LOADED ", when});
    apb_expect(REG_SMP_RESUME, 0, '1, {"SMP_RESUME ", when});
    apb_read(REG_STATUS, value);
    bench_log::check(value[6:0] == 0, $sformatf("STATUS %s: %h", when, value));
    bench_log::check(mbist_done === 1'b0 && mbist_fail === 1'b0, {"mbist_done or mbist_fail set ", when});
  endtask

  event reload_go;
  event reload_done;

  always @(reload_go) begin
    reload_body();
    ->reload_done;
  end

  task automatic reload_all();
    ->reload_go;
    @(reload_done);
  endtask

  // every register, code and entry as after power-on, then numbering regained
  task automatic reload_body();
    write_code_len($urandom_range(512, max_code_len));
    write_if_freq($urandom);
    write_irq_enable($urandom_range(0, 3));
    for (int s = 0; s < 4; s++)
      load_codes(s);
    write_loaded(5'h1F);
    write_control(1, 0);
    resync_after_reset();
  endtask

  // sample numbering regained with a sample reset of its own, which the
  // events and the reference follow
  task automatic resync_after_reset();
    pause_barred = 1;
    wait (!smp_clock_held);
    resync_samples();
    pause_barred = 0;
    sample_first    = sync_count;
    sample_open     = 1;
    smp_disturbed   = 0;
    ref_known_valid = 0;
    ref_block_ns    = $realtime;
    ref_open_ns     = 0.0;
    event_must[1]   = 1;
    event_may[1]    = 1;
    count_seen      = smp_next;
  endtask

  realtime drop_fall_ns;
  event    drop_go;
  event    drop_done;

  always @(drop_go) begin
    drop_body(drop_fall_ns);
    ->drop_done;
  end

  task automatic drop_after_core_reset(realtime fall_ns);
    drop_fall_ns = fall_ns;
    ->drop_go;
    @(drop_done);
  endtask

  // after the fall of rst_core_n: complete reports checked, half reports and
  // every running or pending window dropped
  task automatic drop_body(realtime fall_ns);
    beat_t kept [$];
    check_reports();
    foreach (beats[k])
      if (beats[k].stamp > fall_ns)
        kept.push_back(beats[k]);
    beats = kept;
    foreach (jobs[k])
      if (jobs[k].state <= JOB_TAKEN) begin
        jobs[k].state = JOB_DROPPED;
        outcome_dropped++;
      end
    foreach (table_known[w])
      table_known[w] = 0;
    track_reset(fall_ns);
    ctrl_run         = 0;
    ctrl_hold        = 0;
    loaded           = 0;
    code_len         = 10230;
    if_freq          = 0;
    ref_sample       = 0;
    irq_enable       = 0;
    code_word        = 0;
    code_slice       = 0;
    table_address    = 0;
    ref_known_valid  = 0;
    ref_block_ns     = fall_ns;
    ref_open_ns      = 0.0;
    bist_since_reset = 0;
    event_must       = 0;
    event_may        = 0;
    overflow_must    = 0;
    overflow_may     = 0;
  endtask

  // a core reset of the bench's own, for a state it cannot follow
  task automatic recover_core(string why);
    $display("%t regress: core reset %s", $realtime, why);
    rst_core_n = 1'b0;
    #(200.0);
    drop_after_core_reset($realtime - 200.0);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_apb);
    read_after_core_release(REG_ID, ID_VALUE, {"first access after a core reset ", why});
    expect_reset_state({"after a core reset ", why}, 0);
    reload_all();
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================

  int   jobs_round;
  int   jobs_count;
  bit   jobs_one_per_slice;
  real  jobs_span_ns;
  event jobs_go;
  event jobs_done;

  always @(jobs_go) begin
    start_jobs_body(jobs_round, jobs_count, jobs_one_per_slice, jobs_span_ns);
    ->jobs_done;
  end

  task automatic start_round_jobs(int round, int count, bit one_per_slice, output real span_ns);
    jobs_round         = round;
    jobs_count         = count;
    jobs_one_per_slice = one_per_slice;
    ->jobs_go;
    @(jobs_done);
    span_ns = jobs_span_ns;
  endtask

  // windows on random slices, with satellites in some of them
  task automatic start_jobs_body(int round, int count, bit one_per_slice, output real span_ns);
    int   made [$];
    int   index;
    int   slice;
    bit [3:0] used;
    used    = '0;
    span_ns = 0.0;
    for (int n = 0; n < count; n++) begin
      slice = $urandom_range(0, 3);
      if (one_per_slice) begin
        if (&used)
          break;
        while (used[slice])
          slice = (slice + 1) % 4;
      end
      used[slice] = 1'b1;
      add_job(slice, round, index);
      if (index >= 0)
        made.push_back(index);
    end
    if ($urandom_range(0, 2) == 0 || !ref_known_valid)
      write_reference();
    foreach (made[n])
      if ($urandom_range(0, 2) != 0 || saturating(jobs[made[n]].fields))
        place_job_satellite(made[n]);
    made.shuffle();
    foreach (made[n]) begin
      window_t w;
      start_job(made[n]);
      w = acq_model::advance(jobs[made[n]].fields, 0, ref_sample, smp_next + 256, code_len, if_freq, width);
      span_ns = span_ns + (acq_model::rejected(w) ? 2000.0 : window_span_ns(w));
      if ($urandom_range(0, 1) == 1)
        service_step(0);
    end
  endtask

  task automatic round_plain(int round);
    real span_ns;
    start_round_jobs(round, $urandom_range(2, 8), 0, span_ns);
    finish_round(round, $realtime + span_ns + 3.0e6);
  endtask

  // Every report held until all windows end, then drained: after the first
  // beat the sorter must go by power, then slice, then best before second.
  task automatic round_drain(int round);
    real span_ns;
    int  first_order;
    int  count;
    real limit_ns;
    real held_ns;
    held_ns    = held_total_ns;
    ready_hold = 1;
    start_round_jobs(round, $urandom_range(2, 4), 1, span_ns);
    limit_ns = $realtime + span_ns + 2.0e6;
    if (!ctrl_run || ctrl_hold != 0)
      write_control(1, 0);
    if (loaded != 5'h1F)
      write_loaded(5'h1F);
    count = 0;
    foreach (jobs[k])
      if (jobs[k].round == round)
        count += 2;
    while ($realtime < limit_ns) begin
      real last_ns;
      bit  all_taken;
      service_step(0);
      all_taken = 1;
      last_ns   = 0.0;
      foreach (jobs[k])
        if (jobs[k].round == round) begin
          if (jobs[k].state == JOB_PENDING)
            all_taken = 0;
          if (jobs[k].take_ns + jobs[k].span_ns > last_ns)
            last_ns = jobs[k].take_ns + jobs[k].span_ns;
        end
      if (all_taken && !smp_clock_held && $realtime > last_ns + (held_total_ns - held_ns) + 30000.0)
        break;
    end
    first_order   = beat_count;
    ready_percent = 100;
    ready_hold    = 0;
    while (beat_count < first_order + count && $realtime < limit_ns)
      @(posedge clk_core);
    check_sorted(first_order, count);
    sorted_checks++;
    finish_round(round, limit_ns);
  endtask

  // A sample reset meets the round: each window reports aborted, or normally
  // if it had ended, and nothing starts until REF_SAMPLE is written again.
  task automatic round_sample_reset(int round);
    real         span_ns;
    logic [31:0] pending_before;
    logic [31:0] pending_after;
    logic [31:0] status;
    start_round_jobs(round, $urandom_range(1, 5), 0, span_ns);
    disturb(ROUND_SMP_RESET, real'($urandom_range(0, int'(span_ns))));
    while (disturb_busy && !smp_disturbed)
      service_step(0);

    // a reference written during the reset does not set ref_valid
    if ($urandom_range(0, 1) == 1 && $realtime < smp_fall_ns + disturb_smp_ns - 1000.0)
      write_reference();
    while (disturb_busy)
      service_step(0);
    if (clear_ns[1] < smp_rise_ns)
      event_must[1] = 1;
    apb_read(REG_STATUS, status);
    bench_log::check(!status[4] && !status[7], $sformatf("STATUS after a sample reset: %h", status));

    // running windows end, waiting ones stay pending
    while ($realtime < smp_rise_ns + 4.0 * width * period_smp + 50000.0) begin
      bit running;
      service_step(1);
      running = 0;
      foreach (jobs[k])
        if (jobs[k].round == round && jobs[k].state == JOB_TAKEN)
          running = 1;
      if (!running)
        break;
    end
    apb_read(REG_PENDING, pending_before);
    #(20000.0);
    poll_takes();
    apb_read(REG_PENDING, pending_after);
    bench_log::check(pending_after == pending_before,
          $sformatf("PENDING went from %h to %h with no reference since a sample reset", pending_before, pending_after));
    check_reports();
    resync_after_reset();
    write_reference();
    finish_round(round, $realtime + span_ns + 3.0e6);
  endtask

  // A core reset alone, or with the other two, ends every window without a
  // report and returns the registers to their reset values.
  task automatic round_core_reset(int round, int kind);
    real span_ns;
    bit  late_sample;
    start_round_jobs(round, $urandom_range(1, 5), 0, span_ns);
    while ($urandom_range(0, 3) != 0)
      service_step(0);
    disturb(kind, real'($urandom_range(0, 3000)));
    while (disturb_busy)
      tolerant_step();
    late_sample = kind == ROUND_ALL && smp_rise_ns > disturb_core_rise_ns - 30.0;
    drop_after_core_reset(disturb_core_fall_ns);
    read_after_core_release(REG_REVISION, REVISION_VALUE, "first access after a core reset in a round");
    #(20000.0);
    bench_log::check(beats.size() == 0, $sformatf("%0d results after a core reset", beats.size()));
    expect_reset_state("after a core reset in a round", late_sample);
    reload_all();
  endtask

  // An APB reset alone in one access: the access may or may not take effect,
  // and nothing else changes.
  task automatic round_apb_reset(int round);
    real         span_ns;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] new_value;
    logic [11:0] addr;
    bit          error;
    bit          done;
    realtime     begin_ns;
    realtime     end_ns;
    start_round_jobs(round, $urandom_range(1, 5), 0, span_ns);
    for (int n = 0; n < 3; n++) begin
      while ($urandom_range(0, 2) != 0)
        service_step(0);
      case ($urandom_range(0, 3))
        0: begin
          addr      = REG_IRQ_EN;
          old_value = irq_enable;
          value     = $urandom_range(0, 3);
        end
        1: begin
          addr      = REG_CODE_LO;
          old_value = code_staged;
          value     = $urandom;
        end
        2: begin
          addr      = REG_IF_FREQ;
          old_value = if_freq;
          value     = if_freq;
        end
        default: begin
          addr      = REG_CODE_ADDR;
          old_value = {18'd0, code_slice, 3'd0, code_word};
          value     = $urandom & 32'h31FF;
        end
      endcase
      disturb(ROUND_APB_RESET, 0.0);
      raw_access(1'b1, addr, value, rdata, error, done, begin_ns, end_ns);
      while (disturb_busy)
        @(posedge clk_apb);
      apb_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION first after an APB reset");
      apb_read(addr, new_value);
      bench_log::check(new_value == value || (!done && new_value == old_value),
            $sformatf("APB reset in a write of %h to %h: reads %h, was %h, done %0b", value, addr, new_value, old_value,
                      done));
      case (addr)
        REG_IRQ_EN:    irq_enable  = new_value;
        REG_CODE_LO:   code_staged = new_value;
        REG_CODE_ADDR: begin
          code_word  = new_value[8:0];
          code_slice = new_value[13:12];
        end
        default: begin
        end
      endcase
      apb_expect(REG_CTRL, {24'd0, ctrl_hold, 3'd0, ctrl_run}, '1, "CTRL after an APB reset");
      apb_expect(REG_LOADED, loaded, '1, "LOADED after an APB reset");
    end
    finish_round(round, $realtime + span_ns + 3.0e6);
  endtask

  // Memory BIST in mid-traffic: running windows end normally, nothing starts,
  // the table and code memories refuse access while STATUS[6] is set, and
  // nothing starts after BIST until a core reset.
  task automatic round_bist(int round);
    real         span_ns;
    real         limit_ns;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] rdata;
    logic [31:0] pending_before;
    logic [31:0] pending_after;
    bit          error;
    bit          done;
    int          refused;
    int          accepted;
    string       first_accepted;
    string       access;
    realtime     begin_ns;
    realtime     end_ns;
    int          later [$];
    start_round_jobs(round, $urandom_range(2, 6), 0, span_ns);
    while ($urandom_range(0, 3) != 0)
      service_step(0);

    // entries written now and started during BIST, when they must stay pending
    for (int n = $urandom_range(1, 2); n > 0; n--) begin
      int index;
      add_job($urandom_range(0, 3), round, index);
      if (index >= 0)
        later.push_back(index);
    end
    mbist_en         = 1'b1;
    bist_since_reset = 1;
    bist_request_ns  = $realtime;
    limit_ns         = $realtime + span_ns + 200000.0;
    refused          = 0;
    accepted         = 0;
    first_accepted   = "";

    foreach (later[n])
      start_job(later[n]);
    while (mbist_done !== 1'b1 && $realtime < limit_ns) begin
      service_step(1);

      // table and code accesses between two reads of STATUS[6]
      apb_read(REG_STATUS, status_before);
      case ($urandom_range(0, 2))
        0: begin
          access = "TAB_LO read";
          raw_access(1'b0, REG_TAB_LO, 0, rdata, error, done, begin_ns, end_ns);
        end
        1: begin
          access = "TAB_HI write";
          apb_write(REG_TAB_LO, $urandom);
          raw_access(1'b1, REG_TAB_HI, $urandom, rdata, error, done, begin_ns, end_ns);
          if (!error)
            table_address++;
        end
        default: begin
          int slice;
          slice = $urandom_range(0, 3);
          access = $sformatf("CODE_HI write to slice %0d", slice);
          if (!slice_unfinished(slice)) begin
            write_control(ctrl_run, ctrl_hold | (4'b0001 << slice));
            checked_write(REG_CODE_ADDR, (slice << 12) | 5, begin_ns, end_ns);
            code_word  = 5;
            code_slice = slice;
            raw_access(1'b1, REG_CODE_HI, $urandom, rdata, error, done, begin_ns, end_ns);
            if (!error)
              code_word++;
            write_control(ctrl_run, ctrl_hold & ~(4'b0001 << slice));
          end
          else
            error = 1;
        end
      endcase
      apb_read(REG_STATUS, status_after);
      if (status_before[6] && status_after[6]) begin
        if (error)
          refused++;
        else begin
          if (accepted == 0)
            first_accepted = $sformatf("%s at %.1f ns, %.1f ns after the request, STATUS %h and %h around it",
                                       access, begin_ns, begin_ns - bist_request_ns, status_before, status_after);
          accepted++;
        end
      end
      apb_expect(REG_TAB_ADDR, table_address, '1, "TAB_ADDR during memory BIST");
    end
    $display("%t regress: memory BIST done %.1f ns after the request, %0d accesses refused and %0d accepted during it",
             $realtime, $realtime - bist_request_ns, refused, accepted);
    bench_log::check(accepted == 0, $sformatf("%0d table or code accesses completed without pslverr while STATUS[6] was set, the first a %s",
                                              accepted, first_accepted));
    bench_log::check(mbist_done === 1'b1 && mbist_fail === 1'b0,
          $sformatf("memory BIST: done %b fail %b", mbist_done, mbist_fail));
    foreach (table_known[w])
      table_known[w] = 0;
    apb_read(REG_STATUS, status_after);
    bench_log::check(!status_after[6], $sformatf("STATUS[6] set after mbist_done: %h", status_after));
    while ($urandom_range(0, 1) == 1)
      service_step(1);

    // request withdrawn: pending entries stay pending until a core reset
    mbist_en = 1'b0;
    poll_takes();
    apb_read(REG_PENDING, pending_before);
    #(20000.0);
    poll_takes();
    check_reports();
    apb_read(REG_PENDING, pending_after);
    apb_read(REG_STATUS, status_after);
    bench_log::check(pending_after == pending_before && status_after[3:0] == 0,
          $sformatf("after memory BIST with mbist_en low, PENDING %h went to %h, STATUS %h", pending_before,
                    pending_after, status_after));
    disturb(ROUND_BIST, real'($urandom_range(0, 2000)));
    while (disturb_busy)
      tolerant_step();
    drop_after_core_reset(disturb_core_fall_ns);
    read_after_core_release(REG_ID, ID_VALUE, "first access after the core reset that follows memory BIST");
    #(20000.0);
    bench_log::check(beats.size() == 0, $sformatf("%0d results after the core reset that follows BIST", beats.size()));
    expect_reset_state("after the core reset that follows memory BIST", 0);
    reload_all();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_regress();
    real    budget_us;
    int     kind;
    int     weights [ROUND_KINDS];
    int     total;

    regress_on = 1;
    if (!$value$plusargs("regress_us=%f", budget_us))
      budget_us = 5000.0;
    if (!$value$plusargs("regress_skip=%d", skip_rounds))
      skip_rounds = 0;
    regress_verbose = $test$plusargs("regress_verbose");
    regress_end_ns = $realtime + budget_us * 1000.0;
    watchdog_ns    = regress_end_ns + 1.0e7;
    weights        = '{46, 10, 12, 8, 10, 6, 8};
    for (int k = 0; k < ROUND_KINDS; k++)
      if (skip_rounds[k])
        weights[k] = 0;

    max_code_len  = $urandom_range(512, 1400);
    noise_sigma   = real'($urandom_range(5, 10)) / 10.0;
    ready_percent = 100;
    foreach (round_counts[k])
      round_counts[k] = 0;
    foreach (table_known[w])
      table_known[w] = 0;
    $display("%t regress: seed %0d, sample clock %.3f ns, APB clock %.3f ns, codes of %0d chips, noise %.1f", $realtime,
             seed, period_smp, period_apb, max_code_len, noise_sigma);

    track_reset(0.0);
    foreach (clear_ns[b])
      clear_ns[b] = 0.0;
    sample_open     = 0;
    sample_first    = 0;
    sample_end      = 0;
    ref_block_ns    = 0.0;
    ref_open_ns     = 0.0;
    ref_known_valid = 0;
    event_must      = 0;
    event_may       = 0;
    overflow_must   = 0;
    overflow_may    = 0;
    irq_enable      = 0;
    count_seen      = 0;
    write_irq_enable($urandom_range(0, 3));
    write_code_len($urandom_range(512, max_code_len));
    write_if_freq($urandom);
    for (int s = 0; s < 4; s++)
      load_codes(s);
    write_loaded(5'h1F);
    write_control(1, 0);
    resync_after_reset();

    // The sample clock stops now and then, which only delays the samples. It
    // runs while the numbering is regained, which needs a sample soon after
    // the release.
    fork
      while (!$test$plusargs("regress_steady")) begin
        real pause_ns;
        #(real'($urandom_range(20000, 300000)));
        pause_ns = real'($urandom_range(200, 20000));
        if (!pause_barred) begin
          smp_clock_held = 1;
          #(pause_ns);
          smp_clock_held = 0;
          held_total_ns += pause_ns;
        end
      end
    join_none

    // back-pressure from the seed, from no stall to long stalls
    fork
      forever begin
        case ($urandom_range(0, 6))
          0:       ready_percent = 0;
          1:       ready_percent = 3;
          2:       ready_percent = 25;
          3, 4:    ready_percent = 70;
          default: ready_percent = 100;
        endcase
        #(real'($urandom_range(1000, (ready_percent == 0) ? 60000 : 30000)));
      end
    join_none

    total = 0;
    foreach (weights[k])
      total += weights[k];
    while ($realtime < regress_end_ns) begin
      int pick;
      pick = $urandom_range(0, total - 1);
      kind = 0;
      while (pick >= weights[kind]) begin
        pick -= weights[kind];
        kind++;
      end
      // finished jobs are dropped between rounds, when no index into the queue is held
      begin
        job_t open [$];
        foreach (jobs[k])
          if (jobs[k].state <= JOB_TAKEN)
            open.push_back(jobs[k]);
        jobs = open;
      end
      round_number++;
      round_counts[kind]++;
      if (regress_verbose)
        $display("%t regress: round %0d of kind %0d", $realtime, round_number, kind);
      case (kind)
        ROUND_PLAIN:     round_plain(round_number);
        ROUND_DRAIN:     round_drain(round_number);
        ROUND_SMP_RESET: round_sample_reset(round_number);
        ROUND_CORE:      round_core_reset(round_number, ROUND_CORE);
        ROUND_APB_RESET: round_apb_reset(round_number);
        ROUND_ALL:       round_core_reset(round_number, ROUND_ALL);
        default:         round_bist(round_number);
      endcase
    end
    check_event(0);
    check_status();

    $display("%t regress: %0d rounds (plain %0d, drain %0d, sample reset %0d, core reset %0d, APB reset %0d, all resets %0d, BIST %0d)",
             $realtime, round_number, round_counts[ROUND_PLAIN], round_counts[ROUND_DRAIN],
             round_counts[ROUND_SMP_RESET], round_counts[ROUND_CORE], round_counts[ROUND_APB_RESET],
             round_counts[ROUND_ALL], round_counts[ROUND_BIST]);
    $display("%t regress: windows %0d against the model (%0d with more than one register value at the take), %0d rejected, %0d aborted, %0d cancelled, %0d ended by core resets; %0d drained orders, %0d register checks, %0d beats",
             $realtime, outcome_normal, outcome_candidates, outcome_rejected, outcome_aborted, outcome_cancelled,
             outcome_dropped, sorted_checks, register_checks, beat_count);
    bench_log::check(outcome_normal > 0, "no window compared with the model");
  endtask

  // ==========================================================================
  // Runs: bist_access, bist_restart, bist_inflight
  // ==========================================================================

  // The table's controller ends after about 2,570 cycles and the slices' after
  // 5,137, so 30 us after the request STATUS[6] is still set. A TAB_HI write and
  // a TAB_LO read must then be refused.
  task automatic run_bist_access();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     request_ns;
    apb_write(REG_TAB_ADDR, 8);
    apb_write(REG_TAB_LO, 32'h1234_5678);
    @(negedge clk_core);
    mbist_en   = 1'b1;
    request_ns = $realtime;
    #(30000.0);
    apb_read(REG_STATUS, status_before);
    apb_xfer(1'b1, REG_TAB_HI, 32'h9ABC_DEF0, rdata, error, done);
    apb_read(REG_STATUS, status_after);
    $display("%t TAB_HI write %.1f ns after the BIST request: STATUS %h, error %0b, STATUS %h", $realtime,
             apb_setup_ns - request_ns, status_before, error, status_after);
    bench_log::check(status_before[6] && status_after[6], "STATUS[6] clear 30 us after the BIST request");
    bench_log::check(done && error, "TAB_HI write completed without pslverr while STATUS[6] was set");
    apb_expect(REG_TAB_ADDR, 8, '1, "TAB_ADDR after a TAB_HI write during memory BIST");
    apb_read(REG_STATUS, status_before);
    apb_xfer(1'b0, REG_TAB_LO, '0, rdata, error, done);
    apb_read(REG_STATUS, status_after);
    $display("%t TAB_LO read: STATUS %h, error %0b, data %h, STATUS %h", $realtime, status_before, error, rdata,
             status_after);
    bench_log::check(status_before[6] && status_after[6] && done && error,
                     "TAB_LO read completed without pslverr while STATUS[6] was set");
    wait (mbist_done === 1'b1);
    bench_log::check(mbist_fail === 1'b0, "mbist_fail with fault-free memories");
  endtask

  // An entry started during BIST stays pending, and nothing may start after
  // BIST until a core reset, with mbist_en low as well.
  task automatic run_bist_restart();
    logic [31:0] pending;
    logic [31:0] status;
    prepare(4'b0001, 512);
    write_entry(0, make_entry(0, 8, 1, 1, 2, 6, 1, 4, 0, 400));
    set_reference();
    @(negedge clk_core);
    mbist_en = 1'b1;
    #(1000.0);
    start_entry(0);
    wait (mbist_done === 1'b1);
    apb_expect(REG_PENDING, 1, 1, "PENDING at the end of memory BIST");
    mbist_en = 1'b0;
    #(20000.0);
    apb_read(REG_PENDING, pending);
    apb_read(REG_STATUS, status);
    foreach (beats[k])
      $display("%t result after memory BIST: %h", $realtime, beats[k].data);
    $display("%t 20 us after mbist_en fell: PENDING %h, STATUS %h, %0d results", $realtime, pending, status,
             beats.size());
    bench_log::check(pending[0] && status[3:0] == 0 && beats.size() == 0,
          $sformatf("entry 0 taken after memory BIST without a core reset: PENDING %h STATUS %h, %0d results", pending,
                    status, beats.size()));
  endtask

  // An entry taken just before the request is still in the scheduler's phase
  // advance, and its command waits for the slice through BIST. It must not run
  // after BIST either, and its start sample comes round again after 2^16
  // samples, so the run watches the results for 4 ms.
  task automatic run_bist_inflight();
    logic [31:0] status;
    prepare(4'b0001, 512);
    write_entry(0, make_entry(0, 8, 1, 1, 2, 6, 1, 4, 0, 400));
    set_reference();
    start_entry(0);
    mbist_en = 1'b1;
    wait (mbist_done === 1'b1);
    apb_read(REG_STATUS, status);
    $display("%t mbist_done with entry 0 taken just before the request: STATUS %h", $realtime, status);
    mbist_en    = 1'b0;
    watchdog_ns = $realtime + 6.0e6;
    #(4.0e6);
    foreach (beats[k])
      $display("%t result %.1f ns after mbist_en fell: %h", $realtime, beats[k].stamp - ($realtime - 4.0e6),
               beats[k].data);
    bench_log::check(beats.size() == 0,
          $sformatf("entry 0, taken before memory BIST, ran after it without a core reset: %0d results", beats.size()));
  endtask

  // ==========================================================================
  // Run: overrun edge, after the overrun run
  // ==========================================================================

  // The slice alone, with its own clock, while the top's clocks stand still
`ifdef ACQ_OVERRUN_EDGE
  acq_overrun_edge u_overrun_edge ();

  task automatic run_overrun_edge();
    int faults;
    top_clocks_held = 1;
    u_overrun_edge.run(faults);
    top_clocks_held = 0;
    bench_log::check(faults == 0, $sformatf("overrun edge: %0d fault(s)", faults));
  endtask
`else
  task automatic run_overrun_edge();
    bench_log::fail("the overrun edge test is not in this bench's file list");
  endtask
`endif

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  initial begin
    string case_names;
    #3;
    if (test_name == "overrun")
      period_smp = 48.87 / 1.03;

    // The regression draws its clocks from the seed, the sample clock within 1% of nominal.
    if (test_name == "regress") begin
      period_smp = 48.87 * (1.0 + real'(int'($urandom_range(0, 200)) - 100) / 10000.0);
      if (!$test$plusargs("period_apb_ns"))
        case ($urandom_range(0, 4))
          0:       period_apb = 20.0;
          1:       period_apb = 30.0;
          2:       period_apb = 40.0;
          default: period_apb = 25.0;
        endcase
    end
    case (test_name)
      "smoke":    watchdog_ns = 3.0e6;
      "workload": watchdog_ns = 6.0e6;
      "symbols":  watchdog_ns = 8.0e6;
      default:    watchdog_ns = 6.0e6;
    endcase
    init();
    case (test_name)
      "smoke":         run_smoke();
      "workload":      run_workload();
      "symbols":       run_symbols();
      "saturate":      run_saturate();
      "drift":         run_drift();
      "two_slices":    run_two_slices();
      "reject":        run_reject();
      "resets":        run_resets();
      "mbist":         run_mbist();
      "apb":           run_apb();
      "overrun": begin
        run_overrun();
        if ($test$plusargs("overrun_edge"))
          run_overrun_edge();
      end
      "full_code":     run_full_code();
      "regress":       run_regress();
      "bist_access":   run_bist_access();
      "bist_restart":  run_bist_restart();
      "bist_inflight": run_bist_inflight();
      default:         bench_log::fail($sformatf("unknown run %s", test_name));
    endcase
    if ($value$plusargs("case=%s", case_names))
      run_case_list(case_names);
    finish_run();
  end

endmodule
