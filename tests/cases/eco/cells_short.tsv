# group	instance	master	role
spare_000	spare_000_clock_gate	sg13g2_slgcp_1	mask load gate
spare_000	spare_000_flop	sg13g2_sdfrbpq_1	mask bit
