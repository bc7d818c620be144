// Port registers too far from their pins or behind two buffers
module port_flops_far (clk, rst_n, cin_near, cin_far, cmb_near, cmb_twice);
 input clk;
 input rst_n;
 input cin_near;
 input cin_far;
 output cmb_near;
 output cmb_twice;

 wire twice_q;
 wire twice_first;

 sg13g2_dfrbpq_1 near_in_reg (.CLK(clk), .D(cin_near), .RESET_B(rst_n), .Q(cmb_near));
 sg13g2_dfrbpq_1 far_in_reg (.CLK(clk), .D(cin_far), .RESET_B(rst_n), .Q(twice_q));
 sg13g2_buf_1 out_first (.A(twice_q), .X(twice_first));
 sg13g2_buf_1 out_second (.A(twice_first), .X(cmb_twice));
endmodule
