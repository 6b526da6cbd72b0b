// ----------------------------------------------------------------------------
// bist_apb_handshake.sv : BIST request swept across a table or code access
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, sections 4.4, 4.5 and 9.3: while STATUS[6] is set a
// TAB_LO read, a TAB_HI write and a CODE_HI write complete with apb_pslverr
// and change nothing; an access in flight when the bit is set either
// completes normally or is refused in this way, never in part. BIST then runs
// whole (mbist_done, no fault) and no functional access reaches a memory in
// BIST mode (the wrapper's assertion would end the run).
//
// mbist_en rises at a swept time from the start of the access's setup phase,
// which puts the request before the APB request, while the core samples it,
// answers it and the APB side completes.

module bist_apb_handshake;

  localparam string CASE_NAME = "bist_apb_handshake";

  localparam int          WORD_ADDRESS = 100;
  localparam logic [63:0] WORD         = 64'h0F1E_2D3C_4B5A_6978;

  localparam int   STEPS = 22;
  localparam real  STEP  = 6.1;

  `include "review_harness.svh"

  int refused_count  = 0;
  int completed      = 0;

  task automatic trial(input int kind, input real offset_ns);
    logic [31:0] rdata;
    logic [31:0] kept;
    logic [31:0] address;
    bit          error;
    string       what;

    case (kind)
      0:       what = $sformatf("TAB_LO read, request %0.1f ns after setup", offset_ns);
      1:       what = $sformatf("TAB_HI write, request %0.1f ns after setup", offset_ns);
      default: what = $sformatf("CODE_HI write, request %0.1f ns after setup", offset_ns);
    endcase

    mbist_en = 1'b0;
    reset_all();
    write_table_word(WORD_ADDRESS, WORD);
    write_reg(REG_TAB_ADDR, 32'(WORD_ADDRESS));
    write_reg(REG_TAB_LO, WORD[31:0]);
    write_reg(REG_CTRL, 32'h20);
    write_reg(REG_CODE_ADDR, 32'h0000_1010);
    write_reg(REG_CODE_LO, WORD[31:0]);

    fork
      case (kind)
        0:       apb(1'b0, REG_TAB_LO, 32'd0, rdata, error);
        1:       apb(1'b1, REG_TAB_HI, WORD[63:32], rdata, error);
        default: apb(1'b1, REG_CODE_HI, WORD[63:32], rdata, error);
      endcase
      begin
        @(posedge apb_psel);
        #(offset_ns);
        mbist_en = 1'b1;
      end
    join

    wait (mbist_done === 1'b1);
    check(mbist_fail === 1'b0, $sformatf("%s: mbist_fail with mbist_done", what));

    case (kind)
      0: begin
        read_reg(REG_TAB_ADDR, address);
        read_reg(REG_TAB_HI, kept);
        $display("%10.1f ns  note   %s: apb_pslverr %0b, data %h, kept %h, TAB_ADDR %0d", $realtime, what, error, rdata, kept, address);
        if (error)
          check(rdata == 32'd0 && kept == 32'd0 && address == 32'(WORD_ADDRESS),
                $sformatf("%s: refused, but data %h, kept %h, TAB_ADDR %0d", what, rdata, kept, address));
        else
          check(rdata == WORD[31:0] && kept == WORD[63:32] && address == 32'(WORD_ADDRESS),
                $sformatf("%s: done, but data %h, kept %h, TAB_ADDR %0d, expected %h, %h, %0d",
                          what, rdata, kept, address, WORD[31:0], WORD[63:32], WORD_ADDRESS));
      end
      1: begin
        read_reg(REG_TAB_ADDR, address);
        $display("%10.1f ns  note   %s: apb_pslverr %0b, TAB_ADDR %0d", $realtime, what, error, address);
        check(address == 32'(error ? WORD_ADDRESS : WORD_ADDRESS + 1),
              $sformatf("%s: apb_pslverr %0b, but TAB_ADDR %0d", what, error, address));
      end
      default: begin
        read_reg(REG_CODE_ADDR, address);
        $display("%10.1f ns  note   %s: apb_pslverr %0b, CODE_ADDR %h", $realtime, what, error, address);
        check(address == (error ? 32'h0000_1010 : 32'h0000_1011),
              $sformatf("%s: apb_pslverr %0b, but CODE_ADDR %h", what, error, address));
      end
    endcase

    if (error)
      refused_count++;
    else
      completed++;
    mbist_en = 1'b0;
  endtask

  initial begin
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < STEPS; step++)
        trial(kind, STEP * step);
    $display("%10.1f ns  note   %0d accesses refused, %0d done", $realtime, refused_count, completed);
    check(refused_count > 0 && completed > 0, "both outcomes needed");
    verdict();
  end

endmodule
