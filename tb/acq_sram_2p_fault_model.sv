// ----------------------------------------------------------------------------
// acq_sram_2p_fault_model.sv : two-port macro core with a stuck bit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The module takes the name of the kit's two-port core model and replaces it
// in the compile, so that the kit's macro models instantiate it unchanged.
// The testbench sets the stuck_* variables through the hierarchy.
module SRAM_2P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 32,
  parameter int P_ADDR_WIDTH = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    B_CLK,
  input  wire                    B_MEN,
  input  wire                    B_WEN,
  input  wire                    B_REN,
  input  wire [P_ADDR_WIDTH-1:0] B_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_DIN,
  input  wire                    B_DLY,
  output wire [P_DATA_WIDTH-1:0] B_DOUT,
  input  wire [P_DATA_WIDTH-1:0] B_BM,
  input  wire                    B_BIST_CLK,
  input  wire                    B_BIST_EN,
  input  wire                    B_BIST_MEN,
  input  wire                    B_BIST_WEN,
  input  wire                    B_BIST_REN,
  input  wire [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_BM
);

  // Fault
  bit stuck_on    = 1'b0;
  int stuck_word  = 0;
  int stuck_bit   = 0;
  bit stuck_value = 1'b0;

  function automatic logic [P_DATA_WIDTH-1:0] stored(input logic [P_ADDR_WIDTH-1:0] address,
                                                   input logic [P_DATA_WIDTH-1:0] value);
    stored = value;
    if (stuck_on && address == stuck_word)
      stored[stuck_bit] = stuck_value;
  endfunction

  // BIST port select
  wire                    a_clock;
  wire                    a_enable;
  wire                    a_write;
  wire                    a_read;
  wire [P_ADDR_WIDTH-1:0] a_address;
  wire [P_DATA_WIDTH-1:0] a_data;
  wire [P_DATA_WIDTH-1:0] a_mask;
  wire                    b_clock;
  wire                    b_enable;
  wire                    b_write;
  wire                    b_read;
  wire [P_ADDR_WIDTH-1:0] b_address;
  wire [P_DATA_WIDTH-1:0] b_data;
  wire [P_DATA_WIDTH-1:0] b_mask;

  assign a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  assign b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write   = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read    = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask    = B_BIST_EN ? B_BIST_BM : B_BM;

  // Array and read registers
  logic [P_DATA_WIDTH-1:0] memory [2**P_ADDR_WIDTH];
  logic [P_DATA_WIDTH-1:0] a_dout_q;
  logic [P_DATA_WIDTH-1:0] b_dout_q;
  logic [P_DATA_WIDTH-1:0] a_written;
  logic [P_DATA_WIDTH-1:0] b_written;

  assign a_written = stored(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
  assign b_written = stored(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));

  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      memory[a_address] <= a_written;
      if (a_read === 1'b1)
        a_dout_q <= a_written;
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_dout_q <= stored(a_address, memory[a_address]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      memory[b_address] <= b_written;
      if (b_read === 1'b1)
        b_dout_q <= b_written;
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_dout_q <= stored(b_address, memory[b_address]);
    end
  end

  assign A_DOUT = a_dout_q;
  assign B_DOUT = b_dout_q;

endmodule
