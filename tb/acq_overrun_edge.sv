// ----------------------------------------------------------------------------
// acq_overrun_edge.sv : sample ring overrun at a chunk's last slot
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Only a bench whose file list holds this test builds its own slice, so the
// slice's sign-off bench keeps the four slices of the top alone.
`define ACQ_OVERRUN_EDGE

module acq_overrun_edge;

  localparam real CORE_NS = 8.695;

`ifdef ACQ_CORR_WIDTH
  localparam int WIDTH = `ACQ_CORR_WIDTH;
`else
  localparam int WIDTH = 48;
`endif

  // ==========================================================================
  // Window of the case
  // ==========================================================================

  // One row of SLOTS columns, codes and secondary codes all +1, no carrier
  // and no drift. Column 0 sits one code sample before a period boundary, so
  // the window is one symbol long. SLOTS is kept a little over three chunks,
  // enough for a burst of samples to leave the slice three chunks behind
  // before the sweep begins, and short enough for a quick run.
  localparam int LIMIT    = (545 * WIDTH) / 100;
  localparam int SLOTS    = 3 * WIDTH + 16;
  localparam int CODE_LEN = 512;
  localparam int Q0       = 2 * CODE_LEN - 1 - WIDTH / 2;
  localparam int CHUNK_K  = 2;

  // Chunk in which the last column's only complete symbol ends
  localparam int FINAL_CHUNK = (2 * CODE_LEN - SLOTS + 2 + WIDTH - 1) / WIDTH;

  // A chunk of samples arrives in one burst every CHUNK_CYCLES, a little
  // slower than the SLOTS + 3 or SLOTS + 4 cycles of a chunk's slots
  localparam int CHUNK_CYCLES = SLOTS + 8;

  // Chunk K's last slot issues EDGE cycles after the cycle in which chunk K's
  // last sample is at the port. Before the first slot come the input
  // register, the chunk count, the start decision, chunk_begin and one cycle
  // to reach an even cycle, and SLOTS - 1 slots follow it. The figure was
  // measured on the RTL at widths 48 and 64. At width 53 the first slot
  // falls on an even cycle at once, and the edge is one cycle earlier.
  localparam int EDGE = SLOTS + 4;

  // The sweep runs from eight cycles before the edge to three after it.
  // Windows before the edge end at once with overrun, so the sweep leans
  // early at little cost.
  localparam int SWEEP      = 12;
  localparam int SWEEP_LOW  = EDGE - 8;
  localparam int CONTROL_AT = EDGE + 2 * SWEEP;

  localparam int MAX_CHUNKS = 2 * (FINAL_CHUNK + 12);

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic        clk;
  bit          running = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [3:0]  smp_iq;
  logic        win_valid;
  logic        win_ready;
  logic [63:0] win_data;
  logic        win_abort;
  logic        code_valid;
  logic        code_ready;
  logic [8:0]  code_addr;
  logic [63:0] code_data;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic        stat_busy;
  logic        stat_overrun;
  logic        stat_overflow;
  logic [3:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  acq_slice u_slice (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .smp_valid     (smp_valid),
    .smp_iq        (smp_iq),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_data      (win_data),
    .win_abort     (win_abort),
    .code_valid    (code_valid),
    .code_ready    (code_ready),
    .code_addr     (code_addr),
    .code_data     (code_data),
    .pk_valid      (pk_valid),
    .pk_ready      (1'b1),
    .pk_data       (pk_data),
    .stat_busy     (stat_busy),
    .stat_overrun  (stat_overrun),
    .stat_overflow (stat_overflow),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // The clock runs only during the test, so that the other runs of the
  // testbench do not pay for it.
  initial begin
    clk        = 1'b0;
    rst_n      = 1'b0;
    smp_valid  = 1'b0;
    smp_iq     = '0;
    win_valid  = 1'b0;
    win_data   = '0;
    win_abort  = 1'b0;
    code_valid = 1'b0;
    code_addr  = '0;
    code_data  = '0;
    forever begin
      wait (running);
      #(CORE_NS / 2.0) clk = !clk;
    end
  end

  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change at the falling edge, and a transfer is decided by the
  // values seen there.
  logic [63:0] beats [$];

  always @(negedge clk) begin
    if (pk_valid === 1'b1)
      beats.push_back(pk_data);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(input longint unsigned target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic reset_slice();
    @(negedge clk);
    rst_n     = 1'b0;
    smp_valid = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    beats.delete();
  endtask

  task automatic load_code();
    for (int word = 0; word < CODE_LEN / 32; word++) begin
      bit taken;
      code_valid = 1'b1;
      code_addr  = 9'(word);
      code_data  = '0;
      do begin
        taken = code_ready === 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    code_valid = 1'b0;
  endtask

  task automatic send_beat(input logic [63:0] value);
    bit taken;
    win_valid = 1'b1;
    win_data  = value;
    do begin
      taken = win_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    win_valid = 1'b0;
  endtask

  task automatic send_command(input int columns);
    logic [63:0] beat;

    beat        = '0;
    beat[14:0]  = 15'(Q0);
    beat[23:15] = 9'(columns - 1);
    beat[62:49] = 14'(CODE_LEN);
    send_beat(beat);

    beat        = '0;
    beat[55:48] = 8'd1;
    send_beat(beat);

    for (int k = 2; k < 6; k++)
      send_beat('0);
  endtask

  // Samples alternate between +1 and -1 on both components, so a chunk of
  // even width sums to 0. Sample 0 of chunk K+4 is -3 on both instead.
  int sent;

  function automatic logic [3:0] sample_value(input int n);
    if (n == (CHUNK_K + 4) * WIDTH)
      return 4'b1111;
    if (n % 2 == 1)
      return 4'b1010;
    return 4'b0000;
  endfunction

  task automatic send_sample();
    smp_valid = 1'b1;
    smp_iq    = sample_value(sent);
    @(negedge clk);
    smp_valid = 1'b0;
    sent++;
  endtask

  task automatic finish_chunk();
    do
      send_sample();
    while (sent % WIDTH != 0);
  endtask

  // ==========================================================================
  // One window
  // ==========================================================================

  // offset: cycles from chunk K's last sample to sample 0 of chunk K+4
  task automatic run_window(input int offset, output logic [63:0] best, output logic [63:0] second,
                            output bit reported);
    longint unsigned last_of_k;
    longint unsigned edge_sample;

    reset_slice();
    load_code();
    send_command(SLOTS);
    idle(8);
    sent = 0;

    // chunks 0 to K-1, then the slice left idle
    while (sent < CHUNK_K * WIDTH)
      send_sample();
    idle(CHUNK_K * CHUNK_CYCLES);

    // chunks K to K+3 in one burst, so the slice is three chunks behind
    finish_chunk();
    last_of_k = cycle - 1;
    while (sent < (CHUNK_K + 4) * WIDTH)
      send_sample();

    // sample 0 of chunk K+4 against chunk K's last slot
    wait_cycle(last_of_k + longint'(offset));
    edge_sample = cycle;
    finish_chunk();

    // The results of a window with overrun are invalid whatever follows, so
    // such a window is aborted at once to save time. Its report still
    // carries the flag.
    if (stat_overrun === 1'b1) begin
      win_abort = 1'b1;
      repeat (100) begin
        if (beats.size() >= 2)
          break;
        @(negedge clk);
      end
      win_abort = 1'b0;
    end

    // the other chunks until the report
    for (int chunk = 1; beats.size() < 2 && chunk < MAX_CHUNKS; chunk++) begin
      wait_cycle(edge_sample + longint'(chunk * CHUNK_CYCLES));
      finish_chunk();
    end
    repeat (4 * SLOTS) begin
      if (beats.size() >= 2)
        break;
      @(negedge clk);
    end

    reported = beats.size() >= 2;
    best     = reported ? beats[0] : '0;
    second   = reported ? beats[1] : '0;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic run(output int faults);
    logic [63:0] control_best;
    logic [63:0] control_second;
    logic [63:0] best;
    logic [63:0] second;
    logic        overrun;
    bit          reported;
    bit          first_overrun;
    bit          last_overrun;
    string       reason;
    string       verdict;

    faults  = 0;
    running = 1'b1;

    // The case needs the slice three chunks behind before the sweep, and
    // chunks K to K+4 inside the last column's final symbol.
    reason = "";
    if (SLOTS > LIMIT || LIMIT + 1 > 512)
      reason = $sformatf("a row of %0d slots is over the slot limit %0d, or the limit is not below 512", SLOTS, LIMIT);
    else if (SWEEP_LOW <= 3 * WIDTH + 2)
      reason = $sformatf("the sweep from %0d cycles meets the burst of chunks K+1 to K+3", SWEEP_LOW);
    else if (CHUNK_K + 4 >= FINAL_CHUNK)
      reason = $sformatf("chunk K+4 = %0d is not before the last column's final chunk %0d", CHUNK_K + 4, FINAL_CHUNK);
    if (reason != "") begin
      $display("%t overrun_edge: skipped at W = %0d, %s, and counted as a fault", $realtime, WIDTH, reason);
      faults = 1;
    end

    // width at the ports: a row at the slot limit is taken and one slot more is rejected
    if (faults == 0) begin
      bit taken;
      bit rejected;

      reset_slice();
      send_command(LIMIT);
      idle(100);
      taken = beats.size() == 0;
      reset_slice();
      send_command(LIMIT + 1);
      idle(100);
      rejected = beats.size() == 2 && beats[0][45] && beats[1][45];
      if (!taken || !rejected) begin
        $display("%t overrun_edge: the slot limit at the ports is not %0d (row of %0d taken %0b, of %0d rejected %0b), so the slice is not %0d wide",
                 $realtime, LIMIT, LIMIT, taken, LIMIT + 1, rejected, WIDTH);
        faults++;
      end
    end

    // control: sample 0 of chunk K+4 well after chunk K
    if (faults == 0) begin
      run_window(CONTROL_AT, control_best, control_second, reported);
      $display("%t overrun_edge: control at %0d cycles: overrun %0b, best power %0d slot %0d, second power %0d slot %0d",
               $realtime, CONTROL_AT, control_best[43], control_best[31:0], control_best[40:32],
               control_second[31:0], control_second[40:32]);

      // At even widths every slot sees the -3 once: A = -8 - 16j, power 320.
      if (!reported || control_best[45:41] != 5'b00000 || control_second[45:41] != 5'b00001
          || control_best[31:0] == 0 || control_second[31:0] > control_best[31:0]
          || (WIDTH % 2 == 0 && (control_best[31:0] != 320 || control_second[31:0] != 320))) begin
        $display("%t overrun_edge: control window wrong (reported %0b, beats %h %h)", $realtime, reported,
                 control_best, control_second);
        faults++;
      end
    end

    // sweep across chunk K's last slot
    if (faults == 0) begin
      for (int step = 0; step < SWEEP; step++) begin
        int  offset;
        bit  ok;

        offset = SWEEP_LOW + step;
        run_window(offset, best, second, reported);
        overrun = best[43];
        ok = reported && best[43] == second[43] && (overrun || (best == control_best && second == control_second));
        if (!reported)
          verdict = "FAULT, no report";
        else if (best[43] != second[43])
          verdict = "FAULT, the beats disagree on overrun";
        else if (!ok)
          verdict = "FAULT, no overrun and results differ from the control";
        else
          verdict = "ok";
        $display("%t overrun_edge: offset %0d (edge %0d): overrun %0b, aborted %0b, best power %0d slot %0d, second power %0d slot %0d, %s",
                 $realtime, offset, offset - EDGE, overrun, best[44], best[31:0], best[40:32], second[31:0],
                 second[40:32], verdict);
        if (!ok)
          faults++;
        if (step == 0)
          first_overrun = overrun;
        last_overrun = overrun;
      end

      // The sweep must reach from an overrun to a window that ends cleanly.
      if (!first_overrun || last_overrun) begin
        $display("%t overrun_edge: the sweep misses the edge (overrun %0b at its start, %0b at its end)", $realtime,
                 first_overrun, last_overrun);
        faults++;
      end
    end

    rst_n = 1'b0;
    @(negedge clk);
    running = 1'b0;
    $display("FIGURE overrun_edge_faults %0d", faults);
  endtask

endmodule
