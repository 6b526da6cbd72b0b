// ----------------------------------------------------------------------------
// acq_mbist_tb.sv : memory BIST controllers against stuck bits
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_mbist_tb;

  import acq_pkg::COH_W;
  import acq_pkg::NONCOH_W;

  localparam real PERIOD_NS = 8.695;

  // Counted from the edge that takes start with idle, that edge included:
  // 4 cycles to enter, 10 per word for March C-, 5 to leave and 1 to done.
  localparam int SLICE_WORDS  = 512;
  localparam int TOP_WORDS    = 256;
  localparam int SLICE_CYCLES = 10 * SLICE_WORDS + 10;
  localparam int TOP_CYCLES   = 10 * TOP_WORDS + 10;

  localparam int SLICE_RW = 64 + 4 * COH_W + NONCOH_W;

  // Memories, slice controller first
  localparam int CODE       = 0;
  localparam int COH_PILOT  = 1;
  localparam int COH_DATA   = 2;
  localparam int NONCOH     = 3;
  localparam int ASSIST     = 4;
  localparam int NO_FAULT   = 5;

  localparam int RUNS = 11;

  logic clk;
  logic rst_n;
  logic start;
  logic idle;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = !clk;

  // ==========================================================================
  // Slice controller and its four memories
  // ==========================================================================

  logic                slice_hold;
  logic                slice_bist_en;
  logic                slice_bist_men;
  logic                slice_bist_wen;
  logic                slice_bist_ren;
  logic [8:0]          slice_bist_addr;
  logic                slice_bist_data;
  logic                slice_done;
  logic                slice_fail;
  logic [63:0]         code_dout;
  logic [2*COH_W-1:0]  pilot_dout;
  logic [2*COH_W-1:0]  data_dout;
  logic [NONCOH_W-1:0] noncoh_dout;

  acq_mbist #(
    .AW (9),
    .RW (SLICE_RW)
  ) u_slice_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .idle      (idle),
    .hold      (slice_hold),
    .bist_en   (slice_bist_en),
    .bist_men  (slice_bist_men),
    .bist_wen  (slice_bist_wen),
    .bist_ren  (slice_bist_ren),
    .bist_addr (slice_bist_addr),
    .bist_data (slice_bist_data),
    .rdata     ({code_dout, pilot_dout, data_dout, noncoh_dout}),
    .done      (slice_done),
    .fail      (slice_fail)
  );

  acq_sram_1p #(.WORDS(512), .BITS(64)) u_code (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (9'd0),
    .din       (64'd0),
    .dout      (code_dout),
    .bist_en   (slice_bist_en),
    .bist_men  (slice_bist_men),
    .bist_wen  (slice_bist_wen),
    .bist_ren  (slice_bist_ren),
    .bist_addr (slice_bist_addr),
    .bist_din  ({64{slice_bist_data}})
  );

  acq_sram_2p #(.WORDS(512), .BITS(2*COH_W)) u_coh_pilot (
    .clk       (clk),
    .rd_men    (1'b0),
    .rd_addr   (9'd0),
    .rd_data   (pilot_dout),
    .wr_men    (1'b0),
    .wr_addr   (9'd0),
    .wr_data   ('0),
    .bist_en   (slice_bist_en),
    .bist_men  (slice_bist_men),
    .bist_wen  (slice_bist_wen),
    .bist_ren  (slice_bist_ren),
    .bist_addr (slice_bist_addr),
    .bist_din  ({(2*COH_W){slice_bist_data}})
  );

  acq_sram_2p #(.WORDS(512), .BITS(2*COH_W)) u_coh_data (
    .clk       (clk),
    .rd_men    (1'b0),
    .rd_addr   (9'd0),
    .rd_data   (data_dout),
    .wr_men    (1'b0),
    .wr_addr   (9'd0),
    .wr_data   ('0),
    .bist_en   (slice_bist_en),
    .bist_men  (slice_bist_men),
    .bist_wen  (slice_bist_wen),
    .bist_ren  (slice_bist_ren),
    .bist_addr (slice_bist_addr),
    .bist_din  ({(2*COH_W){slice_bist_data}})
  );

  acq_sram_1p #(.WORDS(512), .BITS(NONCOH_W)) u_noncoh (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (9'd0),
    .din       ('0),
    .dout      (noncoh_dout),
    .bist_en   (slice_bist_en),
    .bist_men  (slice_bist_men),
    .bist_wen  (slice_bist_wen),
    .bist_ren  (slice_bist_ren),
    .bist_addr (slice_bist_addr),
    .bist_din  ({NONCOH_W{slice_bist_data}})
  );

  // ==========================================================================
  // Top controller and the assistance table
  // ==========================================================================

  logic        top_hold;
  logic        top_bist_en;
  logic        top_bist_men;
  logic        top_bist_wen;
  logic        top_bist_ren;
  logic [7:0]  top_bist_addr;
  logic        top_bist_data;
  logic        top_done;
  logic        top_fail;
  logic [63:0] assist_dout;

  acq_mbist #(
    .AW (8),
    .RW (64)
  ) u_top_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .idle      (idle),
    .hold      (top_hold),
    .bist_en   (top_bist_en),
    .bist_men  (top_bist_men),
    .bist_wen  (top_bist_wen),
    .bist_ren  (top_bist_ren),
    .bist_addr (top_bist_addr),
    .bist_data (top_bist_data),
    .rdata     (assist_dout),
    .done      (top_done),
    .fail      (top_fail)
  );

  acq_sram_1p #(.WORDS(256), .BITS(64)) u_assist (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'd0),
    .din       (64'd0),
    .dout      (assist_dout),
    .bist_en   (top_bist_en),
    .bist_men  (top_bist_men),
    .bist_wen  (top_bist_wen),
    .bist_ren  (top_bist_ren),
    .bist_addr (top_bist_addr),
    .bist_din  ({64{top_bist_data}})
  );

  // ==========================================================================
  // Faults
  // ==========================================================================

  string memory_name [6] = '{"code", "coh_pilot", "coh_data", "noncoh", "assist", "none"};
  int    memory_words[5] = '{512, 512, 512, 512, 256};
  int    memory_bits [5] = '{64, 2*COH_W, 2*COH_W, NONCOH_W, 64};

  task automatic clear_faults();
    u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on   = 1'b0;
    u_coh_pilot.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_on      = 1'b0;
    u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_on       = 1'b0;
    u_noncoh.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on = 1'b0;
    u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on = 1'b0;
  endtask

  task automatic set_fault(int memory, int word, int index, bit value);
    case (memory)
      CODE: begin
        u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_word  = word;
        u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit   = index;
        u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = value;
        u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      COH_PILOT: begin
        u_coh_pilot.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_word  = word;
        u_coh_pilot.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_bit   = index;
        u_coh_pilot.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_value = value;
        u_coh_pilot.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      COH_DATA: begin
        u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_word  = word;
        u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_bit   = index;
        u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_value = value;
        u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      NONCOH: begin
        u_noncoh.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_word  = word;
        u_noncoh.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit   = index;
        u_noncoh.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = value;
        u_noncoh.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      ASSIST: begin
        u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_word  = word;
        u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit   = index;
        u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = value;
        u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      default: begin
      end
    endcase
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int errors;
  int runs;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $realtime, message);
    end
  endtask

  // Cycles are counted at falling edges from the edge that takes start, so
  // that a count is the number of rising edges up to and including the one
  // that changes the output.
  task automatic watch(bit top, input int fault_word, input bit fault, input bit value, output int done_cycle,
                       output int fail_cycle);
    string name;
    int    words;
    int    expected;
    int    detect;
    int    cycle;
    logic  done;
    logic  fail;
    logic  hold;

    // A stuck-at-1 bit is read in the first r0 element, a stuck-at-0 bit in
    // the first r1 element, and the compare follows the read by two cycles.
    name     = top ? "top" : "slice";
    words    = top ? TOP_WORDS : SLICE_WORDS;
    expected = top ? TOP_CYCLES : SLICE_CYCLES;
    detect   = value ? 8 + words + 2 * fault_word : 8 + 3 * words + 2 * fault_word;

    done_cycle = -1;
    fail_cycle = -1;
    cycle      = 0;
    done       = 1'b0;
    while (done !== 1'b1 && cycle < 2 * expected) begin
      @(negedge clk);
      cycle++;
      done = top ? top_done : slice_done;
      fail = top ? top_fail : slice_fail;
      hold = top ? top_hold : slice_hold;
      if (fail === 1'b1 && fail_cycle < 0)
        fail_cycle = cycle;
      if (done !== 1'b1)
        check(hold === 1'b1, $sformatf("%s controller: hold %b in cycle %0d of its run", name, hold, cycle));
    end
    if (done === 1'b1)
      done_cycle = cycle;

    check(done_cycle == expected, $sformatf("%s controller: done in cycle %0d, expected %0d", name, done_cycle,
                                            expected));
    check(fault ? fail === 1'b1 : fail === 1'b0, $sformatf("%s controller: fail %b with %s", name, fail,
                                                           fault ? "a stuck bit" : "no fault"));
    if (fault)
      check(fail_cycle == detect, $sformatf("%s controller: fail from cycle %0d, expected %0d", name, fail_cycle,
                                            detect));
    check(hold === 1'b0, $sformatf("%s controller: hold %b with done", name, hold));
  endtask

  task automatic run(int memory, bit value);
    int    word;
    int    index;
    int    wait_cycles;
    int    drop_cycle;
    int    slice_done_cycle;
    int    slice_fail_cycle;
    int    top_done_cycle;
    int    top_fail_cycle;
    bit    slice_fault;
    bit    top_fault;
    logic  slice_fail_end;
    logic  top_fail_end;
    string slice_text;
    string top_text;

    // fault
    clear_faults();
    word  = 0;
    index = 0;
    if (memory != NO_FAULT) begin
      word  = $urandom_range(0, memory_words[memory] - 1);
      index = $urandom_range(0, memory_bits[memory] - 1);
      set_fault(memory, word, index, value);
    end
    slice_fault = memory < ASSIST;
    top_fault   = memory == ASSIST;

    // reset
    rst_n = 1'b0;
    start = 1'b0;
    idle  = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // A controller must wait for idle, and the run must go on when start falls.
    start = 1'b1;
    wait_cycles = $urandom_range(0, 6);
    repeat (wait_cycles) begin
      @(negedge clk);
      check(slice_hold === 1'b0 && top_hold === 1'b0 && slice_bist_en === 1'b0 && top_bist_en === 1'b0,
            "a controller started while its memories were busy");
    end
    idle       = 1'b1;
    drop_cycle = $urandom_range(1, TOP_CYCLES);
    fork
      watch(1'b0, word, slice_fault, value, slice_done_cycle, slice_fail_cycle);
      watch(1'b1, word, top_fault, value, top_done_cycle, top_fail_cycle);
      begin
        repeat (drop_cycle) @(negedge clk);
        start = 1'b0;
      end
    join

    // Done and fail hold until reset.
    slice_fail_end = slice_fail;
    top_fail_end   = top_fail;
    idle           = 1'b0;
    repeat (20) @(negedge clk);
    check(slice_done === 1'b1 && top_done === 1'b1 && slice_fail === slice_fail_end && top_fail === top_fail_end,
          "done or fail changed before a reset");
    check(slice_bist_en === 1'b0 && top_bist_en === 1'b0 && slice_bist_men === 1'b0 && top_bist_men === 1'b0,
          "BIST port left enabled after done");

    runs++;
    slice_text = $sformatf("slice done in cycle %0d fail %b", slice_done_cycle, slice_fail);
    top_text   = $sformatf("top done in cycle %0d fail %b", top_done_cycle, top_fail);
    if (slice_fault)
      slice_text = {slice_text, $sformatf(" from cycle %0d", slice_fail_cycle)};
    if (top_fault)
      top_text = {top_text, $sformatf(" from cycle %0d", top_fail_cycle)};
    if (memory == NO_FAULT)
      $display("run %0d no fault: %s, %s", runs, slice_text, top_text);
    else
      $display("run %0d %s word %0d bit %0d stuck at %0d: %s, %s", runs, memory_name[memory], word, index, value,
               slice_text, top_text);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    errors = 0;
    runs   = 0;
    rst_n  = 1'b0;
    start  = 1'b0;
    idle   = 1'b0;

    run(NO_FAULT, 1'b0);
    for (int memory = CODE; memory <= ASSIST; memory++) begin
      run(memory, 1'b0);
      run(memory, 1'b1);
    end

    check(runs == RUNS, $sformatf("%0d runs, expected %0d", runs, RUNS));
    if (errors == 0) begin
      $display("%0d runs", runs);
      $display("MBIST-UNIT PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("MBIST-UNIT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (RUNS + 1) * (2 * SLICE_CYCLES + 40));
    $display("MBIST-UNIT FAIL: watchdog");
    $finish;
  end

endmodule
