// ----------------------------------------------------------------------------
// apb_reset_table_read.sv : APB reset of minimum length during a TAB_LO read
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Interface specification, section 8.1: rst_apb_n clears the APB slave and its
// side of the handshake, minimum 50 ns. Section 8.2: an APB reset alone aborts
// a transfer in flight, and an access after rst_apb_n rises waits until the
// slave is out of reset and completes normally.
//
// A TAB_LO read that meets a scheduler fetch is answered up to ten core cycles
// after the core sees it. rst_apb_n is asserted for 50 ns just after the core
// edge that first samples the request, and a read of ID starts in the first
// APB cycle after rst_apb_n rises. The trials sweep the start of the TAB_LO
// read and the offset of the reset.

module apb_reset_table_read;

  localparam string CASE_NAME = "apb_reset_table_read";

  localparam logic [63:0] MARK = 64'hDEAD_BEEF_5A5A_0F0F;

  localparam int IDLE_FIRST = 28;
  localparam int IDLE_LAST  = 39;
  localparam int OFFSETS    = 8;
  localparam int SHOWN      = 3;

  `include "review_harness.svh"

  int trials     = 0;
  int collisions = 0;
  int wrong      = 0;

  // ==========================================================================
  // Transfers that a reset can cut
  // ==========================================================================

  task automatic start_transfer(input bit write, input logic [11:0] address);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = '0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
  endtask

  task automatic finish_transfer(output logic [31:0] rdata, output bit error);
    int waits;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge clk_apb);
      waits++;
    end
    rdata       = apb_prdata;
    error       = apb_pslverr;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sweep coverage
  // ==========================================================================

  // The register file's state and the scheduler's fetch flag are read only to
  // confirm that some trials reach the case. State 1 is the table wait.
  bit         met_fetch;
  logic [2:0] last_state;

  always @(posedge clk_core) begin
    if (dut.u_reg_file.state_q == 3'd1 && last_state != 3'd1 && dut.sched_fetching === 1'b1)
      met_fetch = 1'b1;
    last_state = dut.u_reg_file.state_q;
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  task automatic trial(input int idle_cycles, input real offset_ns);
    logic [31:0] rdata;
    bit          error;

    trials++;
    reset_all();

    // entries 0 and 1 started, table address on the mark
    write_reg(REG_CODE_LEN, 32'd512);
    load_code(0, 16);
    load_code(1, 16);
    write_entry(0, 0, 8, 1, 1, 0);
    write_entry(1, 1, 8, 1, 1, 0);
    write_table_word(100, MARK);
    write_reg(REG_TAB_ADDR, 32'd100);
    write_reg(REG_REF_SAMPLE, 32'd0);
    write_reg(REG_LOADED, 32'h1F);
    write_reg(REG_START, 32'd0);
    write_reg(REG_START, 32'd1);

    // The first take follows the CTRL write at once, the second about 110
    // core cycles later.
    write_reg(REG_CTRL, 32'h1);
    repeat (idle_cycles) @(negedge clk_apb);

    // TAB_LO read cut by the APB reset, timed from the request
    met_fetch = 1'b0;
    fork
      start_transfer(1'b0, REG_TAB_LO);
      begin
        @(posedge dut.link_req);
        @(posedge clk_core);
        #(offset_ns);
        rst_apb_n = 1'b0;
        #50.0;
        rst_apb_n = 1'b1;
      end
    join
    wait (rst_apb_n === 1'b1);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // ID read in the first APB cycle after the release
    start_transfer(1'b0, REG_ID);
    finish_transfer(rdata, error);
    if (met_fetch)
      collisions++;
    if (rdata !== ID_VALUE || error) begin
      wrong++;
      if (wrong <= SHOWN)
        check(1'b0, $sformatf("ID read after the APB reset (TAB_LO read %0d cycles after CTRL, reset %0.1f ns after the core sampled it, fetch met %0b) returned %h with apb_pslverr %0b, expected %h and 0",
                              idle_cycles, offset_ns, met_fetch, rdata, error, ID_VALUE));
    end
  endtask

  initial begin
    for (int idle = IDLE_FIRST; idle <= IDLE_LAST; idle++)
      for (int step = 0; step < OFFSETS; step++)
        trial(idle, 1.0 * step);

    $display("%10.1f ns  note   %0d trials, %0d with the TAB_LO read meeting a fetch, %0d with a wrong ID read",
             $realtime, trials, collisions, wrong);
    check(collisions > 0, $sformatf("%0d of %0d trials had the TAB_LO read meet a scheduler fetch, at least one needed",
                                    collisions, trials));
    check(wrong == 0, $sformatf("%0d of %0d ID reads after an APB reset returned wrong data or apb_pslverr", wrong, trials));

    verdict();
  end

endmodule
