// Register copy of another cell than its register's (a scan flop with set and reset), which the fold must refuse
module register_copy_other_cell (clk, rst_n, scan_en, d, y);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 output [1:0] y;

 wire \hub[0] ;
 wire \hub[0]_copy1 ;

 sg13g2_sdfrbpq_1 \hub[0]$_DFF_P_  (.CLK(clk), .D(d), .RESET_B(rst_n), .SCE(scan_en), .SCD(1'b0), .Q(\hub[0] ));
 sg13g2_sdfbbp_1 \hub[0]_copy1$_DFF_P_  (.CLK(clk), .D(d), .RESET_B(rst_n), .SET_B(1'b1), .SCE(scan_en), .SCD(\hub[0] ), .Q(\hub[0]_copy1 ));
 sg13g2_nand2_1 load_0 (.A(\hub[0] ), .B(d), .Y(y[0]));
 sg13g2_nand2_1 load_1 (.A(\hub[0]_copy1 ), .B(d), .Y(y[1]));
endmodule
