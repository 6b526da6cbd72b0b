// ----------------------------------------------------------------------------
// review_harness.svh : acq_top with clocks, APB master and result sink
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Clocks and register map
  // ==========================================================================

  localparam real CORE_NS = 8.695;
  localparam real SMP_NS  = 48.87;
  localparam real APB_NS  = 25.0;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_CODE_LEN   = 12'h014;
  localparam logic [11:0] REG_REF_SAMPLE = 12'h01C;
  localparam logic [11:0] REG_START      = 12'h024;
  localparam logic [11:0] REG_PENDING    = 12'h028;
  localparam logic [11:0] REG_CODE_ADDR  = 12'h030;
  localparam logic [11:0] REG_CODE_LO    = 12'h034;
  localparam logic [11:0] REG_CODE_HI    = 12'h038;
  localparam logic [11:0] REG_TAB_ADDR   = 12'h040;
  localparam logic [11:0] REG_TAB_LO     = 12'h044;
  localparam logic [11:0] REG_TAB_HI     = 12'h048;
  localparam logic [11:0] REG_WIN_START0 = 12'h050;
  localparam logic [11:0] REG_LOADED     = 12'h068;

`ifdef REVIEW_WRONG_ID
  // forced fault: every ID read is compared with the inverted value
  localparam logic [31:0] ID_VALUE = ~32'h4143_5131;
`else
  localparam logic [31:0] ID_VALUE = 32'h4143_5131;
`endif

  // A case that has not reached its verdict by then has hung
  localparam real LIMIT_NS = 4.0e6;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core    = 1'b0;
  logic        clk_smp     = 1'b0;
  logic        clk_apb     = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_smp_n   = 1'b0;
  logic        rst_apb_n   = 1'b0;
  logic [1:0]  smp_i       = '0;
  logic [1:0]  smp_q       = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        res_valid;
  logic        res_ready   = 1'b1;
  logic [63:0] res_data;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [19:0] scan_in     = '0;
  logic [19:0] scan_out;
  logic        mbist_en    = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  acq_top dut (.*);

  // ==========================================================================
  // Clocks and samples
  // ==========================================================================

  // odd start offsets keep the three clocks' edges apart
  initial begin
    #1.3;
    forever #(CORE_NS / 2.0) clk_core = !clk_core;
  end

  initial begin
    #7.1;
    forever #(SMP_NS / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    #3.7;
    forever #(APB_NS / 2.0) clk_apb = !clk_apb;
  end

  always @(negedge clk_smp) begin
    smp_i <= 2'($urandom);
    smp_q <= 2'($urandom);
  end

  // ==========================================================================
  // Checks and verdict
  // ==========================================================================

  string reasons [$];

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("%10.1f ns  ok     %s", $realtime, what);
    end else begin
      $display("%10.1f ns  wrong  %s", $realtime, what);
      reasons.push_back(what);
    end
  endtask

  task automatic verdict();
    string text;
    if (reasons.size() == 0) begin
      $display("CASE %s PASS", CASE_NAME);
    end else begin
      text = reasons[0];
      for (int i = 1; i < reasons.size(); i++)
        text = {text, "; ", reasons[i]};
      $display("CASE %s FAIL: %s", CASE_NAME, text);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(LIMIT_NS);
    reasons.push_back($sformatf("no verdict within %0.0f us", LIMIT_NS / 1000.0));
    verdict();
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  logic [63:0] results [$];

  always @(posedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1 && res_ready === 1'b1) begin
      results.push_back(res_data);
      $display("%10.1f ns  result %h: power %0d slot %0d second %0b overflow %0b overrun %0b aborted %0b rejected %0b entry %0d slice %0d",
               $realtime, res_data, res_data[31:0], res_data[40:32], res_data[41], res_data[42], res_data[43],
               res_data[44], res_data[45], res_data[50:46], res_data[52:51]);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Driven and sampled on the falling edge of clk_apb
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;

    @(negedge clk_apb);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 100) begin
      @(negedge clk_apb);
      waits++;
    end
    if (waits > 100)
      check(1'b0, $sformatf("APB access to %h without apb_pready for 100 cycles", address));

    rdata       = apb_prdata;
    error       = apb_pslverr;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb(1'b1, address, wdata, rdata, error);
    if (error)
      $display("%10.1f ns  note   write of %h to %h completed with apb_pslverr", $realtime, wdata, address);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb(1'b0, address, '0, rdata, error);
    if (error)
      $display("%10.1f ns  note   read of %h completed with apb_pslverr", $realtime, address);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Resets and set-up
  // ==========================================================================

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_apb_n  = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_apb_n  = 1'b1;
    #200.0;
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    #200.0;
  endtask

  task automatic write_table_word(input int address, input logic [63:0] word);
    write_reg(REG_TAB_ADDR, 32'(address));
    write_reg(REG_TAB_LO, word[31:0]);
    write_reg(REG_TAB_HI, word[63:32]);
  endtask

  // Entry without Doppler or drift, secondary codes of length 1
  task automatic write_entry(input int entry, input int slice, input int columns, input int rows,
                             input int symbols, input int code_phase);
    logic [63:0] word;
    word        = '0;
    word[14:0]  = 15'(code_phase);
    word[17:16] = 2'(slice);
    word[28:20] = 9'(columns - 1);
    word[40:32] = 9'(rows - 1);
    word[55:48] = 8'(symbols);
    word[59:56] = 4'd2;
    word[63:60] = 4'd4;
    write_table_word(8 * entry, word);
    for (int index = 1; index < 6; index++)
      write_table_word(8 * entry + index, 64'd0);
  endtask

  // Random chips into the first words of one slice's code memory
  task automatic load_code(input int slice, input int words);
    write_reg(REG_CTRL, 32'(1 << (4 + slice)));
    write_reg(REG_CODE_ADDR, 32'(slice << 12));
    for (int index = 0; index < words; index++) begin
      write_reg(REG_CODE_LO, $urandom);
      write_reg(REG_CODE_HI, $urandom);
    end
    write_reg(REG_CTRL, 32'd0);
  endtask
