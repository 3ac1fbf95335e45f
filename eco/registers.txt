# registers whose reset the change moves to the peer reset (eco/fifo_reset.patch)
u_rx_fifo.wr_code*
u_pkt_in_fifo.wr_code*
