// Register copy whose data input differs from its register's, which the fold must refuse
module register_copy_differs (clk, rst_n, scan_en, d, e, y);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 input e;
 output [1:0] y;

 wire \hub[0] ;
 wire \hub[0]_copy1 ;

 sg13g2_sdfrbpq_1 \hub[0]$_DFF_P_  (.CLK(clk), .D(d), .RESET_B(rst_n), .SCE(scan_en), .SCD(1'b0), .Q(\hub[0] ));
 sg13g2_sdfrbpq_1 \hub[0]_copy1$_DFF_P_  (.CLK(clk), .D(e), .RESET_B(rst_n), .SCE(scan_en), .SCD(\hub[0] ), .Q(\hub[0]_copy1 ));
 sg13g2_nand2_1 load_0 (.A(\hub[0] ), .B(d), .Y(y[0]));
 sg13g2_nand2_1 load_1 (.A(\hub[0]_copy1 ), .B(d), .Y(y[1]));
endmodule
