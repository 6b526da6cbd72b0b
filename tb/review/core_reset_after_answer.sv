// ----------------------------------------------------------------------------
// core_reset_after_answer.sv : core reset just after the core answers a read
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 4.1: an access already in flight when
// rst_core_n falls completes normally if the core domain answered it before
// the reset. Here rst_core_n falls 1 ns after the core edge that answers a read
// of ID and stays low for its minimum of 150 ns (section 8.1).

module core_reset_after_answer;

  localparam string CASE_NAME = "core_reset_after_answer";

  `include "review_harness.svh"

  logic [31:0] rdata;
  bit          error;
  realtime     answered;

  initial begin
    reset_all();

    // The register file's acknowledge only times the reset
    fork
      apb(1'b0, REG_ID, 32'd0, rdata, error);
      begin
        @(posedge dut.u_reg_file.link_ack);
        answered = $realtime;
        #1.0;
        rst_core_n = 1'b0;
        #150.0;
        rst_core_n = 1'b1;
      end
    join

    $display("%10.1f ns  note   core answered at %0.1f ns, rst_core_n fell 1 ns later", $realtime, answered);
    check(error == 1'b0 && rdata == ID_VALUE,
          $sformatf("ID read answered before the core reset returned %h with apb_pslverr %0b, expected %h and 0",
                    rdata, error, ID_VALUE));

    verdict();
  end

endmodule
