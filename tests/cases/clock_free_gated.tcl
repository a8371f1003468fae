# Record FIFO entries sit on their bank gates, so naming them as free-leaf registers must fail
set clock_free_extra {u_rec_fifo.entries*}
