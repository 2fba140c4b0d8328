// -----------------------------------------------------------------------------
// lme_ahb_master.sv : AHB-Lite master tasks for the register port
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lme_ahb_master
  import lme_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  int     faults      = 0;
  int     wait_states = 0;
  longint transfers   = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
    hwdata = '0;
  end

  // Each task drives its address phase at once, so a caller that has just
  // seen an edge or a reset release starts the transfer in that cycle.
  task automatic address_phase(input logic [11:0] addr, input logic write,
                               input logic select, input logic [1:0] trans);
    #(DRIVE_NS);
    hsel   = select;
    haddr  = addr;
    htrans = trans;
    hwrite = write;
    hsize  = SIZE_WORD;
    @(posedge hclk);
    while (!hreadyout) begin
      wait_states++;
      @(posedge hclk);
    end
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  task automatic data_phase(output logic [31:0] data);
    @(posedge hclk);
    while (!hreadyout) begin
      wait_states++;
      @(posedge hclk);
    end
    data = hrdata;
    if (hresp !== 1'b0) begin
      faults++;
      $display("TB ERROR ahb: %0t HRESP not OKAY", $realtime);
    end
    transfers++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    address_phase(addr, 1'b1, 1'b1, TRANS_NONSEQ);
    hwdata = data;
    data_phase(ignored);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    address_phase(addr, 1'b0, 1'b1, TRANS_NONSEQ);
    data_phase(data);
  endtask

  // IDLE with HSEL as given, until the next transfer
  task automatic idle(input logic select);
    #(DRIVE_NS);
    hsel   = select;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // a write the block must ignore: to another slave, or an IDLE transfer
  task automatic stray_write(input logic [11:0] addr, input logic [31:0] data,
                             input logic select, input logic [1:0] trans);
    logic [31:0] ignored;
    address_phase(addr, 1'b1, select, trans);
    hwdata = data;
    data_phase(ignored);
  endtask

endmodule
