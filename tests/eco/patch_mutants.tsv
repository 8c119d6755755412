# mutants of the ECO patch's own lines: file, sed expression on the patched copy, change
t2p_apb_core.sv	s/ADDR_DEC_MASK        = 12'h030/ADDR_DEC_MASK        = 12'h034/	register at 0x034
t2p_apb_core.sv	/ADDR_DEC_MASK: begin/,/end/s/hit_writable = 1'b1/hit_read_only = 1'b1/	register read-only
t2p_apb_core.sv	s/read_data    = {28'd0, dec_mask}/read_data    = {28'd0, 4'd0}/	read data lost
t2p_apb_core.sv	s/write_ok \& (req_addr == ADDR_DEC_MASK)/strobe \& req_write \& (req_addr == ADDR_DEC_MASK)/	write select without the access rules
t2p_apb_core.sv	s/dec_mask   <= '0;/dec_mask   <= 4'h1;/	reset value 0x1
t2p_apb_core.sv	s/dec_mask <= req_wdata\[3:0\]/dec_mask <= req_wdata[4:1]/	write data shifted
t2p_apb_core.sv	s/if (write_dec_mask) begin/if (write_ok) begin/	loads on every write
t2p_dispatcher.sv	s/slot_free \& ~dec_mask \&/slot_free \& dec_mask \&/	mask inverted
t2p_dispatcher.sv	s/slot_free \& ~dec_mask \&/slot_free \& ~{dec_mask[0], dec_mask[1], dec_mask[2], dec_mask[3]} \&/	mask bits reversed
