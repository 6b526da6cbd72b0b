// ----------------------------------------------------------------------------
// bist_code_after_done.sv : code word write after mbist_done, mbist_en high
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 4.4: a CODE_HI write is done if the slice's
// hold bit is set, the slice is idle and memory BIST is not active. Section
// 4.2: STATUS[6] reads 1 only until mbist_done.

module bist_code_after_done;

  localparam string CASE_NAME = "bist_code_after_done";

  `include "review_harness.svh"

  logic [31:0] status;
  logic [31:0] code_address;
  logic [31:0] rdata;
  bit          error;

  initial begin
    reset_all();

    mbist_en = 1'b1;
    wait (mbist_done === 1'b1);
    core_cycles(10);
    read_reg(REG_STATUS, status);
    check(status[6] == 1'b0 && status[3:0] == 4'd0,
          $sformatf("STATUS %h after mbist_done, BIST must read inactive and the slices idle", status));

    // word 5 of slice 0, hold set
    write_reg(REG_CTRL, 32'h10);
    write_reg(REG_CODE_ADDR, 32'd5);
    write_reg(REG_CODE_LO, 32'hCAFE_0001);
    apb(1'b1, REG_CODE_HI, 32'hCAFE_0002, rdata, error);
    check(error == 1'b0,
          $sformatf("CODE_HI write with hold set, slice idle and STATUS[6] clear completed with apb_pslverr %0b, expected 0", error));
    read_reg(REG_CODE_ADDR, code_address);
    check(code_address == 32'd6, $sformatf("CODE_ADDR %0d after the write, expected 6", code_address));

    verdict();
  end

endmodule
