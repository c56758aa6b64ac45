// Netlist with a cell that no library holds
module unknown_master (a, y);
  input a;
  output y;
  wire n1;
 BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(n1));
 BUFx99_ASAP7_75t_L u_missing (.A(n1), .Y(y));
endmodule
