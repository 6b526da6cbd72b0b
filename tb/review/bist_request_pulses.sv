// ----------------------------------------------------------------------------
// bist_request_pulses.sv : short, repeated and reset-bound BIST requests
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9.1: a request shorter than two cycles is
// taken or not, never in part; a request high when rst_core_n rises, or rising
// within three cycles after it, is taken if still high five cycles after;
// one falling while rst_core_n is low is not taken; once a request is taken
// nothing changes until a core reset, a second request included.
//
// A request that is taken must raise mbist_done. One that is not must leave
// STATUS[6] clear, a table word written after it intact and the scheduler
// free to take an entry.

module bist_request_pulses;

  localparam string CASE_NAME = "bist_request_pulses";

  localparam int          WORD_ADDRESS = 200;
  localparam logic [63:0] WORD         = 64'hA5A5_0F0F_C3C3_9696;

  localparam int NOT_TAKEN = 0;
  localparam int TAKEN     = 1;
  localparam int EITHER    = 2;

  `include "review_harness.svh"

  int taken_count = 0;
  int free_count  = 0;

  // ==========================================================================
  // Outcome of one request
  // ==========================================================================

  task automatic judge(input string what, input int expected);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] pending;
    bit          write_error;
    bit          read_error;
    bit          taken;

    // table word written after the request
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    write_reg(REG_TAB_LO, WORD[31:0]);
    apb(1'b1, REG_TAB_HI, WORD[63:32], rdata, write_error);

    core_cycles(8000);
    taken = (mbist_done === 1'b1);
    read_reg(REG_STATUS, status);
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    apb(1'b0, REG_TAB_LO, 32'd0, rdata, read_error);
    $display("%10.1f ns  note   %s: mbist_done %b, TAB_HI write apb_pslverr %0b, TAB_LO %h, STATUS %h",
             $realtime, what, mbist_done, write_error, rdata, status);

    if (taken) begin
      taken_count++;
      check(mbist_fail === 1'b0 && status[6] == 1'b0, $sformatf("%s: taken, mbist_fail %b STATUS %h", what, mbist_fail, status));
      check(expected != NOT_TAKEN, $sformatf("%s: request taken, expected not taken", what));
    end else begin
      free_count++;
      check(expected != TAKEN, $sformatf("%s: mbist_done low 8,000 cycles after the request, expected it taken", what));
      check(status[6] == 1'b0 && !write_error && !read_error && rdata == WORD[31:0],
            $sformatf("%s: not taken, but STATUS %h, write apb_pslverr %0b, TAB_LO %h with apb_pslverr %0b (written %h)",
                      what, status, write_error, rdata, read_error, WORD[31:0]));

      // entry 0 on slice 0 must still be taken
      write_table_word(0, 64'h0001_0000_0070_0000);
      write_reg(REG_REF_SAMPLE, 32'd0);
      write_reg(REG_LOADED, 32'h1F);
      write_reg(REG_START, 32'd0);
      write_reg(REG_CTRL, 32'h1);
      core_cycles(200);
      read_reg(REG_PENDING, pending);
      check(pending[0] == 1'b0, $sformatf("%s: not taken, but PENDING %h, entry 0 must be taken", what, pending));
      write_reg(REG_CTRL, 32'h0);
    end
  endtask

  // ==========================================================================
  // Requests timed on clk_core
  // ==========================================================================

  // start counts ns after a falling clk_core edge
  task automatic pulse(input string what, input real start, input real width, input int expected);
    mbist_en = 1'b0;
    reset_all();
    @(negedge clk_core);
    #(start);
    mbist_en = 1'b1;
    #(width);
    mbist_en = 1'b0;
    judge(what, expected);
  endtask

  // ==========================================================================
  // Requests timed on the release of rst_core_n
  // ==========================================================================

  // rise and fall count ns from rst_core_n rising; a negative rise is inside
  // the reset, and fall 0 leaves mbist_en high
  task automatic around_reset(input string what, input real rise, input real fall, input int expected);
    mbist_en = 1'b0;
    reset_all();
    rst_core_n = 1'b0;
    #(200.0 + rise);
    mbist_en = 1'b1;
    #(-rise);
    rst_core_n = 1'b1;
    if (fall != 0.0) begin
      #(fall);
      mbist_en = 1'b0;
    end
    #200.0;
    judge(what, expected);
    mbist_en = 1'b0;
  endtask

  task automatic after_reset(input string what, input real rise, input real fall, input int expected);
    mbist_en = 1'b0;
    reset_all();
    rst_core_n = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    #(rise);
    mbist_en = 1'b1;
    if (fall != 0.0) begin
      #(fall - rise);
      mbist_en = 1'b0;
    end
    #200.0;
    judge(what, expected);
    mbist_en = 1'b0;
  endtask

  task automatic inside_reset(input string what);
    mbist_en = 1'b0;
    reset_all();
    rst_core_n = 1'b0;
    #50.0;
    mbist_en = 1'b1;
    #100.0;
    mbist_en = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    #200.0;
    judge(what, NOT_TAKEN);
  endtask

  // ==========================================================================
  // Repeated requests
  // ==========================================================================

  task automatic repeated(input string what, input int gap_cycles);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          error;

    mbist_en = 1'b0;
    reset_all();
    @(negedge clk_core);
    mbist_en = 1'b1;
    core_cycles(1);
    @(negedge clk_core);
    mbist_en = 1'b0;
    core_cycles(gap_cycles);
    @(negedge clk_core);
    mbist_en = 1'b1;
    core_cycles(3);
    @(negedge clk_core);
    mbist_en = 1'b0;

    wait (mbist_done === 1'b1);

    // a request after mbist_done
    write_table_word(WORD_ADDRESS, WORD);
    @(negedge clk_core);
    mbist_en = 1'b1;
    core_cycles(4);
    @(negedge clk_core);
    mbist_en = 1'b0;
    core_cycles(8000);
    read_reg(REG_STATUS, status);
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    apb(1'b0, REG_TAB_LO, 32'd0, rdata, error);
    $display("%10.1f ns  note   %s: STATUS %h, TAB_LO %h with apb_pslverr %0b", $realtime, what, status, rdata, error);
    check(mbist_done === 1'b1 && status[6] == 1'b0 && !error && rdata == WORD[31:0],
          $sformatf("%s: after a request that followed mbist_done, mbist_done %b STATUS %h TAB_LO %h apb_pslverr %0b (written %h)",
                    what, mbist_done, status, rdata, error, WORD[31:0]));
  endtask

  initial begin
    real half;
    half = CORE_NS / 2.0;

    // short pulses
    pulse("2 ns between two rising edges", 1.0, 2.0, EITHER);
    pulse("2 ns across a rising edge", half - 1.0, 2.0, EITHER);
    pulse("one cycle", 0.0, CORE_NS, EITHER);
    pulse("one and a half cycles", 0.0, 1.5 * CORE_NS, EITHER);
    pulse("two cycles", 0.0, 2.0 * CORE_NS, TAKEN);

    // core reset
    inside_reset("rising and falling while rst_core_n is low");
    around_reset("high across the rise of rst_core_n, left high", -50.0, 0.0, TAKEN);
    around_reset("high across the rise, falling a cycle after", -50.0, CORE_NS, EITHER);
    around_reset("high across the rise, falling three cycles after", -50.0, 3.0 * CORE_NS, EITHER);
    after_reset("rising a cycle after rst_core_n rises, left high", CORE_NS, 0.0, TAKEN);
    after_reset("rising three cycles after rst_core_n rises, left high", 3.0 * CORE_NS, 0.0, TAKEN);
    after_reset("rising three cycles after, falling six cycles after", 3.0 * CORE_NS, 6.0 * CORE_NS, TAKEN);

    // repeated
    repeated("second request two cycles after the first", 2);
    repeated("second request 3,000 cycles after the first", 3000);

    $display("%10.1f ns  note   %0d requests taken, %0d not taken", $realtime, taken_count, free_count);
    verdict();
  end

endmodule
