// ----------------------------------------------------------------------------
// bist_resets.sv : resets around a held BIST request
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9.1: a core reset clears the held request,
// mbist_done and mbist_fail, and a request still high five cycles after
// rst_core_n rises is taken again. Section 8.2: a core reset ends a running
// window without a report, and a sample reset aborts a running window, which
// reports the aborted flag. Sections 8.1 and 8.2: sample and APB resets change
// nothing in the core domain besides that, so BIST runs on to mbist_done.
//
// Slice 0 runs a window of four symbols when BIST is requested. The core reset
// falls once every other controller has finished, while slice 0's still waits
// for the window, so that no BIST_EN changes under it. A first trial lowers
// all three resets together after mbist_done with mbist_en left high.

module bist_resets;

  localparam string CASE_NAME = "bist_resets";

  localparam logic [11:0] REG_EVENT = 12'h00C;
  localparam int          WORD_ADDRESS = 200;
  localparam logic [63:0] WORD         = 64'h1122_3344_5566_7788;

  `include "review_harness.svh"

  int first;

  task automatic start_window();
    mbist_en = 1'b0;
    reset_all();
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    write_entry(0, 0, 8, 1, 4, 0);
    write_entry(1, 0, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    write_reg(REG_START, 32'd0);
    first = results.size();
    write_reg(REG_CTRL, 32'h1);
    wait (dut.u_slice0.u_win_if.state_q == 2'd2);
    core_cycles(100);
  endtask

  task automatic table_round_trip(input string what, input bit expect_refused);
    logic [31:0] rdata;
    bit          write_error;
    bit          read_error;

    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    write_reg(REG_TAB_LO, WORD[31:0]);
    apb(1'b1, REG_TAB_HI, WORD[63:32], rdata, write_error);
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    apb(1'b0, REG_TAB_LO, 32'd0, rdata, read_error);
    if (expect_refused)
      check(write_error && read_error, $sformatf("%s: table write and read apb_pslverr %0b %0b, expected 1 1",
                                                 what, write_error, read_error));
    else
      check(!write_error && !read_error && rdata == WORD[31:0],
            $sformatf("%s: table write and read apb_pslverr %0b %0b, TAB_LO %h, expected 0 0 %h",
                      what, write_error, read_error, rdata, WORD[31:0]));
  endtask

  // ==========================================================================
  // Core reset while slice 0's controller waits for its window
  // ==========================================================================

  task automatic core_reset_waiting(input bit keep_request);
    logic [31:0] status;
    logic [31:0] pending;
    string       what;

    what = keep_request ? "core reset during BIST, mbist_en kept high" : "core reset during BIST, mbist_en low";
    start_window();
    mbist_en = 1'b1;

    // The controllers' done flags only time the reset
    wait (dut.assist_bist_done === 1'b1 && dut.slice_mbist_done[3:1] === 3'b111);
    core_cycles(10);
    check(dut.slice_mbist_done[0] === 1'b0 && dut.u_slice0.bist_hold === 1'b0,
          $sformatf("%s: slice 0's controller still waits for its window", what));
    if (!keep_request)
      mbist_en = 1'b0;
    rst_core_n = 1'b0;
    #200.0;
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, $sformatf("%s: mbist_done %b mbist_fail %b in reset", what, mbist_done, mbist_fail));
    rst_core_n = 1'b1;
    #200.0;

    read_reg(REG_STATUS, status);
    check(status[6] == keep_request, $sformatf("%s: STATUS %h after the reset, bit 6 expected %0b", what, status, keep_request));
    table_round_trip(what, keep_request);

    if (keep_request) begin
      wait (mbist_done === 1'b1);
      check(mbist_fail === 1'b0, $sformatf("%s: mbist_fail with the second mbist_done", what));
      mbist_en = 1'b0;
    end else begin
      core_cycles(8000);
      check(mbist_done === 1'b0, $sformatf("%s: mbist_done %b without a request after the reset", what, mbist_done));

      // entry 1 must be taken once the table and codes are marked loaded
      write_entry(1, 0, 8, 1, 1, 0);
      write_reg(REG_REF_SAMPLE, 32'd0);
      write_reg(REG_LOADED, 32'h1F);
      write_reg(REG_START, 32'd1);
      write_reg(REG_CTRL, 32'h1);
      core_cycles(300);
      read_reg(REG_PENDING, pending);
      check(pending[1] == 1'b0, $sformatf("%s: PENDING %h, entry 1 must be taken after the reset", what, pending));
      write_reg(REG_CTRL, 32'h0);
    end

    // no report of the window that the reset ended
    core_cycles(30000);
    for (int k = first; k < results.size(); k++)
      check(results[k][50:46] != 5'd0, $sformatf("%s: result %h of entry 0 after the core reset", what, results[k]));
  endtask

  // ==========================================================================
  // Sample and APB resets during BIST
  // ==========================================================================

  task automatic other_resets(input bit with_window);
    logic [31:0] status;
    logic [31:0] event_bits;
    realtime     done_at;
    string       what;

    what = with_window ? "sample and APB reset while BIST waits for a window" : "sample and APB reset during BIST";
    if (with_window) begin
      start_window();
    end else begin
      mbist_en = 1'b0;
      reset_all();
      first = results.size();
    end
    mbist_en = 1'b1;
    core_cycles(1000);

    rst_smp_n = 1'b0;
    rst_apb_n = 1'b0;
    #50.0;
    rst_apb_n = 1'b1;
    #150.0;
    rst_smp_n = 1'b1;
    #200.0;

    read_reg(REG_STATUS, status);
    read_reg(REG_EVENT, event_bits);
    check(status[6] == 1'b1 && event_bits[1] == 1'b1,
          $sformatf("%s: STATUS %h EVENT %h after the resets, expected BIST active and smp_reset set", what, status, event_bits));
    table_round_trip(what, 1'b1);

    wait (mbist_done === 1'b1);
    done_at = $realtime;
    check(mbist_fail === 1'b0, $sformatf("%s: mbist_fail with mbist_done", what));
    core_cycles(10);
    table_round_trip(what, 1'b0);

    if (with_window) begin
      check(results.size() == first + 2, $sformatf("%s: %0d result beats, expected 2", what, results.size() - first));
      if (results.size() == first + 2)
        check(results[first][44] && results[first + 1][44] && results[first][31:0] == 32'd0,
              $sformatf("%s: report %h %h, expected aborted with power 0", what, results[first], results[first + 1]));
    end else begin
      check(results.size() == first, $sformatf("%s: %0d result beats, expected none", what, results.size() - first));
    end
    mbist_en = 1'b0;
  endtask

  // ==========================================================================
  // All three resets after mbist_done, mbist_en left high
  // ==========================================================================

  task automatic all_resets_after_done();
    logic [31:0] status;
    string       what;

    what = "all resets after mbist_done, mbist_en high";
    mbist_en = 1'b0;
    reset_all();
    first = results.size();
    mbist_en = 1'b1;
    wait (mbist_done === 1'b1);
    core_cycles(10);
    read_reg(REG_STATUS, status);
    check(status[6] == 1'b0, $sformatf("%s: STATUS %h after mbist_done", what, status));

    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_apb_n  = 1'b0;
    #50.0;
    rst_apb_n  = 1'b1;
    #100.0;
    check(mbist_done === 1'b0, $sformatf("%s: mbist_done %b in the core reset", what, mbist_done));
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    #200.0;

    // still high five cycles after rst_core_n rises, so taken again
    read_reg(REG_STATUS, status);
    check(status[6] == 1'b1, $sformatf("%s: STATUS %h after the resets, the request must be taken again", what, status));
    table_round_trip(what, 1'b1);
    wait (mbist_done === 1'b1);
    check(mbist_fail === 1'b0, $sformatf("%s: mbist_fail with the second mbist_done", what));
    core_cycles(10);
    table_round_trip(what, 1'b0);
    check(results.size() == first, $sformatf("%s: %0d result beats, expected none", what, results.size() - first));
    mbist_en = 1'b0;
  endtask

  initial begin
    all_resets_after_done();
    core_reset_waiting(1'b0);
    core_reset_waiting(1'b1);
    other_resets(1'b0);
    other_resets(1'b1);
    verdict();
  end

endmodule
