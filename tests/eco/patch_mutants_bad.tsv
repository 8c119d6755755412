# a change that keeps the function, which the check must report as surviving
t2p_apb_core.sv	s/logic                write_dec_mask;/logic                write_dec_mask ;/	white space only
