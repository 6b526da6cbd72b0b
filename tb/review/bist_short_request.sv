// ----------------------------------------------------------------------------
// bist_short_request.sv : mbist_en high for two core cycles
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 9: mbist_en starts the five controllers, a
// controller that has started runs to its end even if mbist_en falls, and
// mbist_done rises when all five have finished. Design specification,
// section 8: with every memory idle, mbist_done rises at edge 5,137. After a
// short request either no controller has run, so the table word is intact,
// or all five have run and mbist_done is high.

module bist_short_request;

  localparam string CASE_NAME = "bist_short_request";

  localparam logic [63:0] WORD = 64'h0123_4567_89AB_CDEF;

  `include "review_harness.svh"

  logic [31:0] low_half;

  initial begin
    reset_all();
    write_table_word(3, WORD);

    // two rising edges sample mbist_en high
    @(negedge clk_core);
    mbist_en = 1'b1;
    core_cycles(2);
    @(negedge clk_core);
    mbist_en = 1'b0;

    core_cycles(8000);
    write_reg(REG_TAB_ADDR, 32'd3);
    read_reg(REG_TAB_LO, low_half);
    check(low_half == WORD[31:0] || mbist_done === 1'b1,
          $sformatf("8,000 cycles after the request table word 3 reads %h (written %h) and mbist_done is %b, expected the word intact or mbist_done high",
                    low_half, WORD[31:0], mbist_done));

    verdict();
  end

endmodule
