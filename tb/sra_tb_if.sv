`timescale 1ns / 1ps

interface sra_tb_if;
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic frm_valid;
  logic frm_ready;
  logic [127:0] frm_desc;
  logic hret_valid;
  logic hret_ready;
  logic [63:0] hret_data;
  logic rel_valid;
  logic rel_ready;
  logic [127:0] rel_desc;
  logic wup_valid;
  logic wup_ready;
  logic [63:0] wup_data;
  logic slow_valid;
  logic slow_ready;
  logic [127:0] slow_desc;
  logic evt_valid;
  logic evt_ready;
  logic [31:0] evt_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
endinterface
