// ----------------------------------------------------------------------------
// bist_access_states.sv : table, code and LOADED access in each BIST phase
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, sections 4.4, 4.5 and 9.3: while STATUS[6] is set a
// TAB_LO read, a TAB_HI write and a CODE_HI write complete with apb_pslverr
// and change nothing, TAB_ADDR and CODE_ADDR included. After mbist_done they
// are done as usual, whatever the level of mbist_en. LOADED reads as software
// wrote it, and no entry is taken until a core reset.
//
// Slice 0 runs a window of four symbols when BIST is requested, so its
// controller starts only after the report while the table's and the other
// slices' controllers finish early. The accesses are made before the request,
// with every controller running, with all but slice 0's finished, after
// mbist_done with mbist_en high, and after mbist_en falls.

module bist_access_states;

  localparam string CASE_NAME = "bist_access_states";

  localparam int          WORD_ADDRESS = 100;
  localparam logic [63:0] BEFORE       = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] DURING       = 64'h5555_AAAA_3333_CCCC;
  localparam logic [63:0] AFTER_HIGH   = 64'h1357_9BDF_2468_ACE0;
  localparam logic [63:0] AFTER_LOW    = 64'hFEDC_BA98_7654_3210;

  `include "review_harness.svh"

  // ==========================================================================
  // Accesses of one phase
  // ==========================================================================

  task automatic access_round(input string phase, input bit refused, input logic [63:0] word,
                              input logic [4:0] loaded_value);
    logic [31:0] rdata;
    logic [31:0] address;
    logic [31:0] status;
    bit          error;

    read_reg(REG_STATUS, status);
    check(status[6] == refused, $sformatf("%s: STATUS %h, bit 6 expected %0b", phase, status, refused));

    // TAB_HI write
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    write_reg(REG_TAB_LO, word[31:0]);
    apb(1'b1, REG_TAB_HI, word[63:32], rdata, error);
    read_reg(REG_TAB_ADDR, address);
    check(error == refused && address == 32'(refused ? WORD_ADDRESS : WORD_ADDRESS + 1),
          $sformatf("%s: TAB_HI write completed with apb_pslverr %0b and left TAB_ADDR %0d, expected %0b and %0d",
                    phase, error, address, refused, refused ? WORD_ADDRESS : WORD_ADDRESS + 1));

    // TAB_LO read of the same word
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    apb(1'b0, REG_TAB_LO, 32'd0, rdata, error);
    if (refused)
      check(error == 1'b1 && rdata == 32'd0,
            $sformatf("%s: TAB_LO read returned %h with apb_pslverr %0b, expected 0 and 1", phase, rdata, error));
    else
      check(error == 1'b0 && rdata == word[31:0],
            $sformatf("%s: TAB_LO read returned %h with apb_pslverr %0b, expected %h and 0", phase, rdata, error, word[31:0]));
    read_reg(REG_TAB_ADDR, address);
    check(address == 32'(WORD_ADDRESS), $sformatf("%s: TAB_ADDR %0d after the TAB_LO read, expected %0d", phase, address, WORD_ADDRESS));

    // CODE_HI write to slice 1, hold set
    write_reg(REG_CODE_ADDR, 32'h0000_1007);
    write_reg(REG_CODE_LO, word[31:0]);
    apb(1'b1, REG_CODE_HI, word[63:32], rdata, error);
    read_reg(REG_CODE_ADDR, address);
    check(error == refused && address == (refused ? 32'h0000_1007 : 32'h0000_1008),
          $sformatf("%s: CODE_HI write to slice 1 completed with apb_pslverr %0b and left CODE_ADDR %h, expected %0b and %h",
                    phase, error, address, refused, refused ? 32'h0000_1007 : 32'h0000_1008));

    // LOADED as software writes it
    write_reg(REG_LOADED, 32'(loaded_value));
    read_reg(REG_LOADED, rdata);
    check(rdata == 32'(loaded_value), $sformatf("%s: LOADED %h, written %h", phase, rdata, loaded_value));
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  logic [31:0] pending;
  int          first;

  initial begin
    reset_all();
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    load_code(1, 16);
    write_entry(0, 0, 8, 1, 4, 0);
    write_entry(1, 1, 8, 1, 1, 0);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_CTRL, 32'h20);
    access_round("before the request", 1'b0, BEFORE, 5'h1F);

    // window of slice 0 running, slice 1 held for code loads
    write_reg(REG_START, 32'd0);
    first = results.size();
    write_reg(REG_CTRL, 32'h21);
    wait (dut.u_slice0.u_win_if.state_q == 2'd2);
    core_cycles(100);
    mbist_en = 1'b1;
    core_cycles(400);
    access_round("every controller running", 1'b1, DURING, 5'h0F);

    // The controllers' own done flags only time this phase
    wait (dut.assist_bist_done === 1'b1 && dut.slice_mbist_done[1] === 1'b1);
    core_cycles(20);
    check(dut.slice_mbist_done[0] === 1'b0 && mbist_done === 1'b0,
          "slice 0's controller still waiting for its window while the others have finished");
    access_round("slice 0's controller not finished, the others finished", 1'b1, DURING, 5'h1F);
    check(dut.slice_mbist_done[0] === 1'b0, "slice 0's controller still waiting after the accesses");

    wait (mbist_done === 1'b1);
    check(mbist_fail === 1'b0, "mbist_fail low with mbist_done");
    check(results.size() == first + 2, $sformatf("%0d result beats of the window running at the request, expected 2",
                                                 results.size() - first));
    core_cycles(10);
    access_round("after mbist_done, mbist_en high", 1'b0, AFTER_HIGH, 5'h1F);

    // entry 1 is started after BIST and must stay pending
    write_reg(REG_START, 32'd1);
    core_cycles(400);
    read_reg(REG_PENDING, pending);
    check(pending[1] == 1'b1, $sformatf("PENDING %h after BIST, entry 1 must stay pending", pending));

    mbist_en = 1'b0;
    core_cycles(10);
    access_round("after mbist_done, mbist_en low", 1'b0, AFTER_LOW, 5'h1F);
    check(mbist_done === 1'b1, "mbist_done stays high after mbist_en falls");
    core_cycles(400);
    read_reg(REG_PENDING, pending);
    check(pending[1] == 1'b1, $sformatf("PENDING %h after mbist_en fell, entry 1 must stay pending", pending));
    check(results.size() == first + 2, $sformatf("%0d result beats in all, expected 2", results.size() - first));

    verdict();
  end

endmodule
