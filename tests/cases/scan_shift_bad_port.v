// Partition netlist whose chain 3 holds a flop with its scan enable tied low.
module tga_port (cal_wr_en, clk, cnt_rd_clear, cnt_rd_en, cnt_rd_valid, port_idle, rst_n, rx_tlast,
    rx_tready, rx_tuser, rx_tvalid, scan_en, test_mode, tpl_wr_en, trial_run, tx_tlast, tx_tready,
    tx_tvalid, cal_wr_addr, cal_wr_data, cnt_rd_addr, cnt_rx_data, cnt_tx_data, rx_tdata, rx_tkeep,
    scan_in, scan_out, tpl_wr_addr, tpl_wr_data, trial_frame_bytes, tx_tdata, tx_tkeep);
 input cal_wr_en;
 input clk;
 input cnt_rd_clear;
 input cnt_rd_en;
 output cnt_rd_valid;
 output port_idle;
 input rst_n;
 input rx_tlast;
 output rx_tready;
 input rx_tuser;
 input rx_tvalid;
 input scan_en;
 input test_mode;
 input tpl_wr_en;
 input trial_run;
 output tx_tlast;
 input tx_tready;
 output tx_tvalid;
 input [7:0] cal_wr_addr;
 input [15:0] cal_wr_data;
 input [7:0] cnt_rd_addr;
 output [31:0] cnt_rx_data;
 output [31:0] cnt_tx_data;
 input [31:0] rx_tdata;
 input [3:0] rx_tkeep;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [7:0] tpl_wr_addr;
 input [31:0] tpl_wr_data;
 input [10:0] trial_frame_bytes;
 output [31:0] tx_tdata;
 output [3:0] tx_tkeep;

 wire \chain0[0] ;
 wire \chain0[1] ;
 wire \chain1[0] ;
 wire \chain1[1] ;
 wire \chain1[2] ;
 wire \chain2[0] ;
 wire \chain2[1] ;
 wire chain2_inverted;
 wire \chain3[0] ;
 wire \chain3[1] ;
 wire gated_clk;

 sg13g2_sdfrbpq_1 \chain0[0]$_DFF_P_  (.Q(\chain0[0] ), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(rx_tvalid), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0[1]$_DFF_P_  (.Q(\chain0[1] ), .CLK(clk), .RESET_B(rst_n), .SCD(\chain0[0] ), .D(rx_tlast), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0[2]$_DFF_P_  (.Q(scan_out[0]), .CLK(clk), .RESET_B(rst_n), .SCD(\chain0[1] ), .D(rx_tuser), .SCE(scan_en));
 sg13g2_slgcp_1 gate (.GCLK(gated_clk), .CLK(clk), .GATE(trial_run), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1[0]$_DFF_P_  (.Q(\chain1[0] ), .CLK(gated_clk), .RESET_B(rst_n), .SCD(scan_in[1]), .D(rx_tvalid), .SCE(scan_en));
 sg13g2_buf_1 buffer (.A(\chain1[0] ), .X(\chain1[1] ));
 sg13g2_sdfrbpq_1 \chain1[2]$_DFF_P_  (.Q(\chain1[2] ), .CLK(clk), .RESET_B(rst_n), .SCD(\chain1[1] ), .D(rx_tlast), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1[3]$_DFF_P_  (.Q(scan_out[1]), .CLK(clk), .RESET_B(rst_n), .SCD(\chain1[2] ), .D(rx_tuser), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2[0]$_DFF_P_  (.Q(\chain2[0] ), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[2]), .D(rx_tvalid), .SCE(scan_en));
 sg13g2_inv_1 inverter (.A(\chain2[0] ), .Y(chain2_inverted));
 sg13g2_sdfrbpq_1 \chain2[1]$_DFF_P_  (.Q(\chain2[1] ), .CLK(clk), .RESET_B(rst_n), .SCD(chain2_inverted), .D(rx_tlast), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain2[2]$_DFF_P_  (.Q(scan_out[2]), .CLK(clk), .RESET_B(rst_n), .SCD(\chain2[1] ), .D(rx_tuser), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3[0]$_DFF_P_  (.Q(\chain3[0] ), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[3]), .D(rx_tvalid), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain3[1]$_DFF_P_  (.Q(\chain3[1] ), .CLK(clk), .RESET_B(rst_n), .SCD(\chain3[0] ), .D(rx_tlast), .SCE(1'b0));
 sg13g2_sdfrbpq_1 \chain3[2]$_DFF_P_  (.Q(scan_out[3]), .CLK(clk), .RESET_B(rst_n), .SCD(\chain3[1] ), .D(rx_tuser), .SCE(scan_en));
endmodule
