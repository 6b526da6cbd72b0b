// ----------------------------------------------------------------------------
// acq_reset_apb_tb.sv : APB transfers around a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module acq_reset_apb_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CODE_LEN = 12'h014;
  localparam logic [11:0] REG_IF_FREQ  = 12'h018;
  localparam logic [11:0] REG_TAB_ADDR = 12'h040;
  localparam logic [11:0] REG_TAB_LO   = 12'h044;
  localparam logic [11:0] REG_TAB_HI   = 12'h048;

  localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
  localparam logic [31:0] CODE_LEN_RESET = 32'd10230;

  // ==========================================================================
  // Limits (interface specification, sections 4.1 and 8)
  // ==========================================================================

  localparam int READY_LIMIT    = 32;   // access phase to apb_pready, any access
  localparam int END_IN_FLIGHT  = 4;    // rst_core_n falling to the end of an access in flight
  localparam int RELEASE_WINDOW = 4;    // cycles after rst_core_n rises in which pslverr is allowed
  localparam int HANG_CYCLES    = 64;   // no apb_pready by then counts as a hang

  // ==========================================================================
  // Cases
  // ==========================================================================

  localparam int KIND_READ_TAB_HI  = 0;
  localparam int KIND_READ_LEN     = 1;
  localparam int KIND_WRITE_FREQ   = 2;
  localparam int KIND_WRITE_TAB_HI = 3;
  localparam int KINDS             = 4;

  localparam int OFFSET_FIRST = -6;
  localparam int OFFSET_LAST  = 18;
  localparam int PREP_CYCLES  = 10;   // cycles a set-up transfer may take
  localparam int SETTLE       = 5;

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
  // Run options
  // ==========================================================================

  real period_core;
  real period_apb;
  real period_smp;
  real reset_length;
  int  phases;
  int  kinds;
  int  only_case;
  real reset_positions [$];

  // handshake timing with the core out of reset
  int  ready_min;
  int  k3;
  bit  back_to_back_short;

  function automatic void read_options();
    string positions;
    real   distance;
    real   remainder;
    if (!$value$plusargs("core_ns=%f", period_core))
      period_core = 8.695;
    if (!$value$plusargs("apb_ns=%f", period_apb))
      period_apb = 25.0;
    period_smp = 48.87;
    if (!$value$plusargs("reset_ns=%f", reset_length))
      reset_length = 150.0;
    if (!$value$plusargs("phases=%d", phases))
      phases = 16;
    if (!$value$plusargs("kinds=%d", kinds))
      kinds = KINDS;
    if (!$value$plusargs("case=%d", only_case))
      only_case = -1;

    // Reset positions in sixteenths of the clk_core period after a clk_apb edge.
    // The phases lie between them, so that no edge of the reset meets a clk_core
    // edge exactly.
    if (!$value$plusargs("positions=%s", positions))
      positions = "6,22,38";
    reset_positions.delete();
    begin
      int value;
      value = 0;
      for (int i = 0; i <= positions.len(); i++) begin
        if (i == positions.len() || positions.getc(i) == ",") begin
          reset_positions.push_back(real'(value) * period_core / 16.0);
          value = 0;
        end else begin
          value = value * 10 + int'(positions.getc(i)) - 48;
        end
      end
    end

    ready_min = 4 + $rtoi($floor(2.0 * period_core / period_apb));
    k3        = $rtoi($floor(3.0 * period_core / period_apb));
    remainder = (3.0 + k3) * period_apb - period_core * $floor((3.0 + k3) * period_apb / period_core);
    distance  = (remainder < period_core - remainder) ? remainder : period_core - remainder;
    back_to_back_short = distance > 3.0 * period_core - k3 * period_apb;
  endfunction

  // upper bound of apb_pready after i idle cycles, core out of reset
  function automatic int ready_max(int idle);
    int bound;
    bound = 4 + k3 + ((k3 - idle > 0) ? (k3 - idle) : 0);
    if (idle < k3 && back_to_back_short)
      bound--;
    return bound;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A clk_core rising edge lies at core_grid plus a whole number of periods. A new
  // grid takes effect by stretching one low phase.
  realtime core_grid;

  task automatic run_core_clock();
    realtime next_rise;
    clk_core = 1'b0;
    forever begin
      // 10 ps of slack against the rounding of delays to the time precision
      next_rise = core_grid + period_core * $ceil(($realtime + period_core / 2.0 - core_grid - 0.01) / period_core);
      #(next_rise - $realtime);
      clk_core = 1'b1;
      #(period_core / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    clk_apb = 1'b0;
    forever begin
      #(period_apb / 2.0);
      clk_apb = ~clk_apb;
    end
  endtask

  task automatic run_smp_clock();
    clk_smp = 1'b0;
    #3.1;
    forever begin
      #(period_smp / 2.0);
      clk_smp = ~clk_smp;
    end
  endtask

  int      apb_edges;
  realtime apb_edge_time;
  int      core_edges;

  initial core_edges = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge clk_apb) begin
    apb_edges++;
    apb_edge_time = $realtime;
  end

  // time of a rising edge by number, read between edges
  function automatic realtime apb_edge_at(int edge_number);
    return apb_edge_time + real'(edge_number - apb_edges) * period_apb;
  endfunction

  // ==========================================================================
  // Observation of the register link
  // ==========================================================================

  // The specification decides an access in flight at a core reset by whether the
  // core domain answered it before the reset, so the answer is taken from the link.
  realtime     ack_rise;
  realtime     request_drop;
  realtime     core_release;
  bit          request_at_release;
  logic [11:2] release_addr;
  bit          release_write;

  initial begin
    ack_rise           = -1.0;
    request_drop       = -1.0;
    core_release       = -1.0;
    request_at_release = 0;
  end

  always @(posedge dut.link_ack)
    ack_rise = $realtime;

  // last fall of the request while the core domain is in reset
  always @(negedge dut.link_req)
    if (dut.core_rst_n === 1'b0)
      request_drop = $realtime;

  always @(posedge dut.core_rst_n) begin
    core_release = $realtime;
    if (dut.link_req === 1'b1) begin
      request_at_release = 1;
      release_addr       = dut.link_addr;
      release_write      = dut.link_write;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          idle;
    realtime     setup_time;
    realtime     access_time;
    realtime     ready_time;
    realtime     answer_time;
  } transfer_t;

  realtime last_end;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    last_end    = 0.0;
  end

  function automatic transfer_t make_transfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    transfer_t t;
    t.write       = write;
    t.addr        = addr;
    t.wdata       = write ? wdata : 32'd0;
    t.rdata       = '0;
    t.error       = 0;
    t.done        = 0;
    t.idle        = 0;
    t.setup_time  = 0.0;
    t.access_time = 0.0;
    t.ready_time  = 0.0;
    t.answer_time = -1.0;
    return t;
  endfunction

  // Called on a falling edge of clk_apb. The setup phase runs to the next rising
  // edge, where the access phase begins. Returns on the falling edge after the
  // edge that ends the transfer, with the bus still driven, so that the next
  // transfer can follow without an idle cycle.
  task automatic apb_run(inout transfer_t t);
    t.setup_time  = $realtime - period_apb / 2.0;
    t.access_time = $realtime + period_apb / 2.0;
    t.idle        = $rtoi((t.setup_time - last_end) / period_apb + 0.5);
    t.done        = 0;
    apb_psel      = 1'b1;
    apb_penable   = 1'b0;
    apb_pwrite    = t.write;
    apb_paddr     = t.addr;
    apb_pwdata    = t.wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (int cycle = 1; cycle <= HANG_CYCLES; cycle++) begin
      @(negedge clk_apb);
      if (apb_pready === 1'b1) begin
        t.ready_time = $realtime - period_apb / 2.0;
        t.rdata      = apb_prdata;
        t.error      = apb_pslverr !== 1'b0;
        t.done       = 1;
        break;
      end
    end
    if (ack_rise >= t.setup_time)
      t.answer_time = ack_rise;
    @(negedge clk_apb);
    last_end = $realtime - period_apb / 2.0;
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An APB reset ends a hung transfer and changes no register.
  task automatic recover_apb();
    apb_idle();
    rst_apb_n = 1'b0;
    #(2.0 * period_apb);
    rst_apb_n = 1'b1;
    repeat (4) @(negedge clk_apb);
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int      failing_transfers;
  int      checked_transfers;
  int      bench_errors;
  string   case_name;

  // outcome counts by class: before, in flight, release window, after
  int      class_count   [4];
  int      class_errors  [4];
  int      answered_lost;
  int      answered_kept;
  int      reset_ready_min;
  int      reset_ready_max;
  int      release_error_last;
  real     in_flight_end_worst;
  real     margin_worst;
  string   margin_case;
  int      margin_samples;

  initial begin
    failing_transfers   = 0;
    checked_transfers   = 0;
    bench_errors        = 0;
    answered_lost       = 0;
    answered_kept       = 0;
    reset_ready_min     = 1000;
    reset_ready_max     = -1;
    release_error_last  = -1000;
    in_flight_end_worst = 0.0;
    margin_worst        = 1.0e9;
    margin_samples      = 0;
    foreach (class_count[k]) begin
      class_count[k]  = 0;
      class_errors[k] = 0;
    end
  end

  function automatic void bench_error(string message);
    bench_errors++;
    $display("%t bench error: %s", $realtime, message);
  endfunction

  function automatic string describe(transfer_t t);
    return $sformatf("%s %s", t.write ? "write" : "read", register_name(t.addr));
  endfunction

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      REG_ID:       return "ID";
      REG_CODE_LEN: return "CODE_LEN";
      REG_IF_FREQ:  return "IF_FREQ";
      REG_TAB_ADDR: return "TAB_ADDR";
      REG_TAB_LO:   return "TAB_LO";
      REG_TAB_HI:   return "TAB_HI";
      default:      return $sformatf("%h", addr);
    endcase
  endfunction

  function automatic void report(string role, transfer_t t, string problems);
    checked_transfers++;
    if (problems.len() == 0)
      return;
    failing_transfers++;
    $display("FAIL %s, %s %s (access phase %0.2f ns after the reset): %s",
             case_name, role, describe(t), t.access_time - reset_fall, problems);
  endfunction

  function automatic void note(ref string problems, input string problem);
    problems = (problems.len() == 0) ? problem : {problems, "; ", problem};
  endfunction

  // ==========================================================================
  // Outcome of one transfer
  // ==========================================================================

  realtime reset_fall;
  realtime reset_rise;
  bit      reset_done;

  // Class of a transfer against the reset: 0 ended before it, 1 in flight when the
  // reset began, 2 began during it or within the release window, 3 began later.
  function automatic int transfer_class(transfer_t t);
    if (t.done && t.ready_time < reset_fall)
      return 0;
    if (t.setup_time < reset_fall)
      return 1;
    if (t.setup_time < reset_rise + real'(RELEASE_WINDOW) * period_apb)
      return 2;
    return 3;
  endfunction

  function automatic bit answered_before_reset(transfer_t t);
    return t.answer_time >= t.setup_time && t.answer_time < reset_fall;
  endfunction

  // True when the transfer's effect must stand after the reset.
  function automatic bit landed_after_reset(transfer_t t);
    return t.done && !t.error && transfer_class(t) >= 2;
  endfunction

  // held: value before the reset; reset_value: after it; timed: by the handshake alone
  function automatic string check_transfer(transfer_t t, logic [31:0] held, logic [31:0] reset_value, bit timed);
    string problems;
    int    cycles;
    int    group;
    problems = "";
    if (!t.done) begin
      note(problems, $sformatf("no apb_pready within %0d cycles (hang)", HANG_CYCLES));
      return problems;
    end
    if (^t.rdata === 1'bx)
      note(problems, $sformatf("apb_prdata unknown (%h)", t.rdata));
    cycles = $rtoi((t.ready_time - t.access_time) / period_apb + 0.5);
    if (cycles > READY_LIMIT)
      note(problems, $sformatf("apb_pready after %0d cycles, limit %0d", cycles, READY_LIMIT));
    group = transfer_class(t);
    class_count[group]++;
    if (t.error)
      class_errors[group]++;

    case (group)
      0: begin
        if (t.error)
          note(problems, "ended before the reset with apb_pslverr");
        else if (!t.write && t.rdata !== held)
          note(problems, $sformatf("ended before the reset reading %h, expected %h", t.rdata, held));
        if (timed && (cycles < ready_min || cycles > ready_max(t.idle)))
          note(problems, $sformatf("apb_pready after %0d cycles, expected %0d to %0d after %0d idle",
                                   cycles, ready_min, ready_max(t.idle), t.idle));
      end
      1: begin
        if (t.ready_time - reset_fall > in_flight_end_worst)
          in_flight_end_worst = t.ready_time - reset_fall;
        if (t.ready_time > reset_fall + real'(END_IN_FLIGHT) * period_apb)
          note(problems, $sformatf("in flight at the reset, apb_pready %0.2f ns after rst_core_n fell, limit %0d cycles",
                                   t.ready_time - reset_fall, END_IN_FLIGHT));
        if (answered_before_reset(t)) begin
          if (t.error) begin
            answered_lost++;
            note(problems, $sformatf("answered by the core %0.2f ns before the reset but ended with apb_pslverr",
                                     reset_fall - t.answer_time));
          end else begin
            answered_kept++;
            if (!t.write && t.rdata !== held)
              note(problems, $sformatf("answered before the reset, read %h, expected %h", t.rdata, held));
          end
        end else begin
          if (!t.error)
            note(problems, "in flight at the reset and not answered before it, but ended without apb_pslverr");
          else if (t.rdata !== 32'd0)
            note(problems, $sformatf("ended with apb_pslverr returning %h, expected 0", t.rdata));
        end
      end
      2: begin
        if (t.ready_time < reset_rise && !t.error)
          note(problems, "ended during the reset without apb_pslverr");
        if (t.error && t.rdata !== 32'd0)
          note(problems, $sformatf("ended with apb_pslverr returning %h, expected 0", t.rdata));
        if (!t.error && !t.write && t.rdata !== reset_value)
          note(problems, $sformatf("read %h after the reset, expected %h", t.rdata, reset_value));
        if (t.error && t.setup_time >= reset_rise && t.setup_time - reset_rise > release_error_last)
          release_error_last = $rtoi(t.setup_time - reset_rise);
        if (t.error && t.ready_time < reset_rise + real'(RELEASE_WINDOW) * period_apb) begin
          if (cycles < reset_ready_min)
            reset_ready_min = cycles;
          if (cycles > reset_ready_max)
            reset_ready_max = cycles;
        end
      end
      default: begin
        if (t.error)
          note(problems, $sformatf("began %0.2f ns after rst_core_n rose, ended with apb_pslverr",
                                   t.setup_time - reset_rise));
        else if (!t.write && t.rdata !== reset_value)
          note(problems, $sformatf("read %h after the reset, expected %h", t.rdata, reset_value));
        if (timed && (cycles < ready_min || cycles > ready_max(t.idle)))
          note(problems, $sformatf("apb_pready after %0d cycles, expected %0d to %0d after %0d idle",
                                   cycles, ready_min, ready_max(t.idle), t.idle));
      end
    endcase
    return problems;
  endfunction

  // Transfers that set up a case or read it back, with the core out of reset
  task automatic plain(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                       input logic [31:0] expected, input bit timed, output logic [31:0] rdata);
    transfer_t t;
    string     problems;
    int        cycles;
    t = make_transfer(write, addr, wdata);
    apb_run(t);
    rdata    = t.rdata;
    problems = "";
    cycles   = $rtoi((t.ready_time - t.access_time) / period_apb + 0.5);
    if (!t.done)
      note(problems, $sformatf("no apb_pready within %0d cycles (hang)", HANG_CYCLES));
    else if (t.error)
      note(problems, "ended with apb_pslverr");
    else if (!write && t.rdata !== expected)
      note(problems, $sformatf("read %h, expected %h", t.rdata, expected));
    else if (timed && (cycles < ready_min || cycles > ready_max(t.idle)))
      note(problems, $sformatf("apb_pready after %0d cycles, expected %0d to %0d after %0d idle",
                               cycles, ready_min, ready_max(t.idle), t.idle));
    report(write ? "set-up" : "read-back", t, problems);
    if (!t.done)
      recover_apb();
  endtask

  // ==========================================================================
  // One case: a transfer begun at a given clk_apb cycle around a core reset
  // ==========================================================================

  function automatic string kind_name(int kind);
    case (kind)
      KIND_READ_TAB_HI:  return "read TAB_HI";
      KIND_READ_LEN:     return "read CODE_LEN";
      KIND_WRITE_FREQ:   return "write IF_FREQ";
      default:           return "write TAB_HI";
    endcase
  endfunction

  task automatic run_case(int kind, int offset, real phase, real position, int number);
    logic [31:0] held_len;
    logic [31:0] held_freq;
    logic [31:0] tab_low;
    logic [31:0] tab_kept;
    logic [7:0]  tab_base;
    logic [31:0] probe_data;
    logic [31:0] rdata;
    logic [31:0] expected;
    int          prep_cycles;
    int          ref_edge;
    int          probe_edge;
    transfer_t   probe;
    transfer_t   follow;
    string       problems;
    string       follow_problems;
    string       stale;

    case_name = $sformatf("case %0d, reset at +%0.2f ns phase %0.3f ns offset %0d clk_apb %0.3f ns clk_core %0.3f ns",
                          number, position, phase, offset, period_apb, period_core);

    // distinct values for every case
    held_len   = 32'd512 + (number % 9000);
    held_freq  = 32'h00A5_0000 | (number & 32'hFFFF);
    tab_low    = 32'h1234_0000 | (number & 32'hFFFF);
    tab_kept   = 32'hC0DE_0000 | (number & 32'hFFFF);
    tab_base   = 8'h40 | 8'(number % 61) + 8'd2;
    probe_data = 32'h005A_0000 | ((number * 7) & 32'hFFFF);

    // timing of the case, with the reset after the set-up
    prep_cycles = (kind == KIND_READ_TAB_HI) ? 5 * PREP_CYCLES : PREP_CYCLES;
    ref_edge    = apb_edges + prep_cycles + ((offset < 0) ? -offset : 0);
    probe_edge  = ref_edge + offset;
    core_grid   = apb_edge_at(ref_edge) + phase;
    reset_done  = 0;
    reset_fall  = apb_edge_at(ref_edge) + position;
    reset_rise  = reset_fall + reset_length;
    request_at_release = 0;
    request_drop       = -1.0;
    fork
      begin
        #(reset_fall - $realtime);
        rst_core_n = 1'b0;
        #(reset_length);
        rst_core_n = 1'b1;
        reset_done = 1;
      end
    join_none

    // values held before the reset
    case (kind)
      KIND_READ_TAB_HI: begin
        plain(1, REG_TAB_ADDR, {24'd0, tab_base}, 0, 1, rdata);
        plain(1, REG_TAB_LO, tab_low, 0, 1, rdata);
        plain(1, REG_TAB_HI, tab_kept, 0, 0, rdata);
        plain(1, REG_TAB_ADDR, {24'd0, tab_base}, 0, 1, rdata);
        plain(0, REG_TAB_LO, 0, tab_low, 0, rdata);
        probe = make_transfer(0, REG_TAB_HI, 0);
      end
      KIND_READ_LEN: begin
        plain(1, REG_CODE_LEN, held_len, 0, 1, rdata);
        probe = make_transfer(0, REG_CODE_LEN, 0);
      end
      KIND_WRITE_FREQ: begin
        plain(1, REG_IF_FREQ, held_freq, 0, 1, rdata);
        probe = make_transfer(1, REG_IF_FREQ, probe_data);
      end
      default: begin
        plain(1, REG_TAB_ADDR, {24'd0, tab_base}, 0, 1, rdata);
        probe = make_transfer(1, REG_TAB_HI, probe_data);
      end
    endcase
    apb_idle();
    if (apb_edges >= probe_edge || $realtime >= reset_fall)
      bench_error($sformatf("%s: set-up ran into the probe or the reset", case_name));
    while (apb_edges < probe_edge - 1)
      @(negedge clk_apb);

    // probe and the transfer right after it
    follow = make_transfer(0, REG_ID, 0);
    apb_run(probe);
    if (probe.done)
      apb_run(follow);
    apb_idle();
    if (!probe.done || !follow.done)
      recover_apb();

    // the reset has settled before the read-back
    while (!reset_done || $realtime < reset_rise + real'(SETTLE) * period_apb)
      @(negedge clk_apb);

    case (kind)
      KIND_READ_TAB_HI: problems = check_transfer(probe, tab_kept, 32'd0, 1);
      KIND_READ_LEN:    problems = check_transfer(probe, held_len, CODE_LEN_RESET, 1);
      default:          problems = check_transfer(probe, 32'd0, 32'd0, kind == KIND_WRITE_FREQ);
    endcase
    follow_problems = probe.done ? check_transfer(follow, ID_VALUE, ID_VALUE, 1) : "";
    stale = "its request, raised before the core left reset, was still high at the release";
    if (request_at_release && release_addr == REG_ID[11:2] && !release_write)
      note(follow_problems, stale);
    else if (request_at_release)
      note(problems, stale);
    if (request_drop > reset_fall && request_drop < core_release) begin
      margin_samples++;
      if (core_release - request_drop < margin_worst) begin
        margin_worst = core_release - request_drop;
        margin_case  = case_name;
      end
    end

    // Effects after the reset. Each read-back also shows that the reset took
    // place, since every value held before it differs from the reset value.
    case (kind)
      KIND_READ_TAB_HI, KIND_WRITE_TAB_HI: begin
        expected = landed_after_reset(probe) ? 32'd1 : 32'd0;
        plain(0, REG_TAB_ADDR, 0, expected, 1, rdata);
        if (rdata !== expected)
          note(problems, $sformatf("TAB_ADDR reads %0d after the reset, expected %0d", rdata, expected));
        if (kind == KIND_WRITE_TAB_HI && landed_after_reset(probe)) begin
          plain(1, REG_TAB_ADDR, 0, 0, 1, rdata);
          plain(0, REG_TAB_LO, 0, 0, 0, rdata);
          plain(0, REG_TAB_HI, 0, probe_data, 1, rdata);
          if (rdata !== probe_data)
            note(problems, $sformatf("table word 0 holds %h in bits 63:32, expected %h", rdata, probe_data));
        end
      end
      KIND_READ_LEN: begin
        plain(0, REG_CODE_LEN, 0, CODE_LEN_RESET, 1, rdata);
        if (rdata !== CODE_LEN_RESET)
          note(problems, $sformatf("CODE_LEN reads %h after the reset, expected %h", rdata, CODE_LEN_RESET));
      end
      default: begin
        expected = landed_after_reset(probe) ? {8'd0, probe_data[23:0]} : 32'd0;
        plain(0, REG_IF_FREQ, 0, expected, 1, rdata);
        if (rdata !== expected)
          note(problems, $sformatf("IF_FREQ reads %h after the reset, expected %h", rdata, expected));
      end
    endcase
    apb_idle();
    report("probe", probe, problems);
    if (probe.done)
      report("next transfer", follow, follow_problems);
    repeat (2) @(negedge clk_apb);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int cases;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    read_options();
    core_grid = 0.0;
    fork
      run_core_clock();
      run_apb_clock();
      run_smp_clock();
    join_none

    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_apb_n  = 1'b0;
    smp_i      = 2'b00;
    smp_q      = 2'b00;
    res_ready  = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    mbist_en   = 1'b0;
`ifdef RESET_APB_FORCE_CORE_UP
    // forced fault: the APB side never sees the core go down
    force dut.u_apb_slave.core_up = 1'b1;
`endif
    #200.0;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    #7.0;
    rst_apb_n  = 1'b1;
    repeat (8) @(negedge clk_apb);

    $display("clk_core %0.3f ns, clk_apb %0.3f ns, rst_core_n low for %0.1f ns, %0d phases, %0d reset positions",
             period_core, period_apb, reset_length, phases, reset_positions.size());
    $display("pready bounds with the core out of reset: %0d to %0d cycles, %0d after no idle cycle",
             ready_min, ready_max(k3), ready_max(0));

    cases = 0;
    foreach (reset_positions[p])
      for (int j = 0; j < phases; j++)
        for (int kind = 0; kind < kinds; kind++)
          for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
            if (only_case >= 0 && cases != only_case) begin
              cases++;
              continue;
            end
            run_case(kind, offset, (real'(j) + 0.5) * period_core / real'(phases), reset_positions[p], cases);
            cases++;
          end

    // A new grid drops at most one clk_core edge, so the count shows a clock that runs slow.
    if (real'(core_edges) < $realtime / period_core - real'(cases) - 2.0 || real'(core_edges) > $realtime / period_core + 2.0)
      bench_error($sformatf("%0d clk_core edges in %0.1f ns", core_edges, $realtime));

    // every class must have been reached, or the run proves nothing
    if (class_count[0] == 0 || class_count[1] == 0 || class_count[2] == 0 || class_count[3] == 0)
      bench_error($sformatf("a class of transfers was never reached: %0d %0d %0d %0d",
                            class_count[0], class_count[1], class_count[2], class_count[3]));
    if (answered_kept + answered_lost == 0)
      bench_error("no transfer was answered by the core before a reset");

    $display("cases %0d, transfers checked %0d", cases, checked_transfers);
    $display("ended before the reset:      %0d, %0d with apb_pslverr", class_count[0], class_errors[0]);
    $display("in flight at the reset:      %0d, %0d with apb_pslverr, answered before it %0d (%0d of them with apb_pslverr)",
             class_count[1], class_errors[1], answered_kept + answered_lost, answered_lost);
    $display("apb_pready of a transfer in flight at most %0.2f ns after rst_core_n fell", in_flight_end_worst);
    $display("began in the reset or within %0d cycles after it: %0d, %0d with apb_pslverr",
             RELEASE_WINDOW, class_count[2], class_errors[2]);
    $display("began later:                 %0d, %0d with apb_pslverr", class_count[3], class_errors[3]);
    if (reset_ready_max >= 0)
      $display("apb_pslverr during the reset after %0d to %0d cycles of access phase", reset_ready_min, reset_ready_max);
    $display("latest setup phase with apb_pslverr: %0d ns after rst_core_n rose", release_error_last);
    if (margin_samples > 0)
      $display("request withdrawn at least %0.2f ns before the core's release (%0d resets), at %s",
               margin_worst, margin_samples, margin_case);
    $display("FIGURE reset_apb_faults %0d", failing_transfers);
    if (failing_transfers == 0 && bench_errors == 0 && cases > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // whole-run limit
  initial begin
    #50.0e6;
    $display("watchdog: run did not end");
    $display("FIGURE reset_apb_faults %0d", failing_transfers);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
