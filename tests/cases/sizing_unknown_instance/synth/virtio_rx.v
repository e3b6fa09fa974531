module virtio_rx(a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R _001_ (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R _002_ (.A(n1), .Y(y));
endmodule
