// two of the three cells are SLVT, far above the 28% cap
module vt_slvt (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_fast (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf_fast (.A(n2), .Y(y));
endmodule
