// Register feeding 25 loads through a buffer and an inverter
module fanout_over_limit (clk, rst_n, d, y);
 input clk;
 input rst_n;
 input d;
 output [24:0] y;

 wire hub;
 wire hub_buffered;
 wire hub_inverted;

 sg13g2_dfrbpq_1 hub_reg (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(hub));
 sg13g2_buf_4 hub_buffer (.A(hub), .X(hub_buffered));
 sg13g2_inv_4 hub_inverter (.A(hub), .Y(hub_inverted));
 sg13g2_nand2_1 load_0 (.A(hub), .B(d), .Y(y[0]));
 sg13g2_nand2_1 load_1 (.A(hub_buffered), .B(d), .Y(y[1]));
 sg13g2_nand2_1 load_2 (.A(hub_buffered), .B(d), .Y(y[2]));
 sg13g2_nand2_1 load_3 (.A(hub_buffered), .B(d), .Y(y[3]));
 sg13g2_nand2_1 load_4 (.A(hub_buffered), .B(d), .Y(y[4]));
 sg13g2_nand2_1 load_5 (.A(hub_buffered), .B(d), .Y(y[5]));
 sg13g2_nand2_1 load_6 (.A(hub_buffered), .B(d), .Y(y[6]));
 sg13g2_nand2_1 load_7 (.A(hub_buffered), .B(d), .Y(y[7]));
 sg13g2_nand2_1 load_8 (.A(hub_buffered), .B(d), .Y(y[8]));
 sg13g2_nand2_1 load_9 (.A(hub_buffered), .B(d), .Y(y[9]));
 sg13g2_nand2_1 load_10 (.A(hub_buffered), .B(d), .Y(y[10]));
 sg13g2_nand2_1 load_11 (.A(hub_buffered), .B(d), .Y(y[11]));
 sg13g2_nand2_1 load_12 (.A(hub_buffered), .B(d), .Y(y[12]));
 sg13g2_nand2_1 load_13 (.A(hub_inverted), .B(d), .Y(y[13]));
 sg13g2_nand2_1 load_14 (.A(hub_inverted), .B(d), .Y(y[14]));
 sg13g2_nand2_1 load_15 (.A(hub_inverted), .B(d), .Y(y[15]));
 sg13g2_nand2_1 load_16 (.A(hub_inverted), .B(d), .Y(y[16]));
 sg13g2_nand2_1 load_17 (.A(hub_inverted), .B(d), .Y(y[17]));
 sg13g2_nand2_1 load_18 (.A(hub_inverted), .B(d), .Y(y[18]));
 sg13g2_nand2_1 load_19 (.A(hub_inverted), .B(d), .Y(y[19]));
 sg13g2_nand2_1 load_20 (.A(hub_inverted), .B(d), .Y(y[20]));
 sg13g2_nand2_1 load_21 (.A(hub_inverted), .B(d), .Y(y[21]));
 sg13g2_nand2_1 load_22 (.A(hub_inverted), .B(d), .Y(y[22]));
 sg13g2_nand2_1 load_23 (.A(hub_inverted), .B(d), .Y(y[23]));
 sg13g2_nand2_1 load_24 (.A(hub_inverted), .B(d), .Y(y[24]));
endmodule
