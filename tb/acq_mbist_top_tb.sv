// ----------------------------------------------------------------------------
// acq_mbist_top_tb.sv : memory BIST result ports with stuck bits
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module acq_mbist_top_tb;

  localparam real CORE_NS = 8.695;
  localparam real SMP_NS  = 48.87;
  localparam real APB_NS  = 25.0;

  // Rising clk_core edges from mbist_en to mbist_done, every memory idle
  localparam int MBIST_CYCLES = 5137;

  localparam int NO_FAULT    = 0;
  localparam int SLICE3_DATA = 1;
  localparam int SLICE1_CODE = 2;
  localparam int ASSIST      = 3;

  localparam int RUNS = 4;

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

  acq_top dut (.*);

  // clocks
  initial clk_core = 1'b0;
  initial clk_smp  = 1'b0;
  initial clk_apb  = 1'b0;
  always #(CORE_NS / 2.0) clk_core = !clk_core;
  always #(SMP_NS / 2.0) clk_smp = !clk_smp;
  always #(APB_NS / 2.0) clk_apb = !clk_apb;

  // ==========================================================================
  // Faults
  // ==========================================================================

  string target_name [RUNS] = '{"none", "u_slice3.u_coh_data", "u_slice1.u_code", "u_assist"};

  task automatic set_fault(int target, int word, int index, bit value);
    dut.u_slice3.u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_on    = 1'b0;
    dut.u_slice1.u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on = 1'b0;
    dut.u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on        = 1'b0;
    case (target)
      SLICE3_DATA: begin
        dut.u_slice3.u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_word  = word;
        dut.u_slice3.u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_bit   = index;
        dut.u_slice3.u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_value = value;
        dut.u_slice3.u_coh_data.u_macro.i_SRAM_2P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      SLICE1_CODE: begin
        dut.u_slice1.u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_word  = word;
        dut.u_slice1.u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit   = index;
        dut.u_slice1.u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = value;
        dut.u_slice1.u_code.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on    = 1'b1;
      end
      ASSIST: begin
        dut.u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_word  = word;
        dut.u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit   = index;
        dut.u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = value;
        dut.u_assist.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_on    = 1'b1;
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

  // Each run follows its own core reset, because BIST runs once per reset.
  task automatic run(int target, bit value);
    int  word;
    int  index;
    int  cycles;
    bit  fault;
    bit  early_fail;

    fault = target != NO_FAULT;
    word  = $urandom_range(0, target == ASSIST ? 255 : 511);
    index = $urandom_range(0, 31);
    set_fault(target, word, index, value);

    mbist_en   = 1'b0;
    rst_core_n = 1'b0;
    #(200.0);
    rst_core_n = 1'b1;
    repeat (10) @(negedge clk_core);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "mbist_done or mbist_fail high after a core reset");

    // The request half a cycle before an edge gives the exact count.
    mbist_en   = 1'b1;
    cycles     = 0;
    early_fail = 0;
    while (mbist_done !== 1'b1 && cycles < 2 * MBIST_CYCLES) begin
      @(negedge clk_core);
      cycles++;
      if (mbist_done !== 1'b1 && mbist_fail !== 1'b0)
        early_fail = 1;
    end
    check(cycles == MBIST_CYCLES, $sformatf("mbist_done at edge %0d after mbist_en, expected %0d", cycles,
                                            MBIST_CYCLES));
    check(!early_fail, "mbist_fail high before mbist_done");
    check(mbist_fail === fault, $sformatf("mbist_fail %b with %s", mbist_fail, fault ? "a stuck bit" : "no fault"));

    // Both hold when the request falls.
    mbist_en = 1'b0;
    repeat (20) @(negedge clk_core);
    check(mbist_done === 1'b1 && mbist_fail === fault, "mbist_done or mbist_fail changed before a core reset");

    runs++;
    if (fault)
      $display("run %0d %s word %0d bit %0d stuck at %0d: mbist_done at edge %0d, mbist_fail %b", runs,
               target_name[target], word, index, value, cycles, mbist_fail);
    else
      $display("run %0d no fault: mbist_done at edge %0d, mbist_fail %b", runs, cycles, mbist_fail);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    errors      = 0;
    runs        = 0;
    rst_core_n  = 1'b0;
    rst_smp_n   = 1'b0;
    rst_apb_n   = 1'b0;
    smp_i       = '0;
    smp_q       = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    res_ready   = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    mbist_en    = 1'b0;
    #(300.0);
    rst_smp_n = 1'b1;
    rst_apb_n = 1'b1;
    @(negedge clk_core);

    run(NO_FAULT, 1'b0);
    run(SLICE3_DATA, 1'b0);
    run(SLICE1_CODE, 1'b1);
    run(ASSIST, 1'b1);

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
    #(CORE_NS * (RUNS + 1) * (2 * MBIST_CYCLES + 100));
    $display("MBIST-UNIT FAIL: watchdog");
    $finish;
  end

endmodule
