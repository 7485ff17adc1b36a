# Release 1.4 on release 1.3's spares: CONFIG_DONE (IRQ_STATUS and IRQ_ENABLE bit 5) and version byte 0x02
#
# Design nets, by the cell output that drives them in release 1.3's final database, with that cell's master
# net	NAME	INSTANCE/PIN	MASTER	meaning
net	reset	_104873_/Y	INVx2_ASAP7_75t_R	~hresetn, the register block's synchronous reset
net	pending	_123669_/Y	NAND2x1_ASAP7_75t_R	STATUS.CONFIG_PENDING, config_dirty | config_in_flight
net	hwdata5	input13179/Y	BUFx2_ASAP7_75t_R	hwdata[5] after its input buffer
net	write_status_n	_122560_/Y	NAND2x1_ASAP7_75t_R	~(write_phase & phase_word == IRQ_STATUS)
net	write_enable	_122552_/Y	AND2x2_ASAP7_75t_R	write_phase & phase_word == IRQ_ENABLE
net	write_enable_n	_122553_/Y	INVx1_ASAP7_75t_R	~(write_phase & phase_word == IRQ_ENABLE)
net	select_enable_n	_106263_/Y	INVx1_ASAP7_75t_R	phase_word != IRQ_ENABLE
net	select_status_n	_106261_/Y	INVx1_ASAP7_75t_R	phase_word != IRQ_STATUS
net	irq_others	_122646_/Y	AO332x1_ASAP7_75t_R	irq's term of bits 0, 1 and 4 (C2 of irq's next-state gate)
net	read5_idle	_122459_/Y	AO331x1_ASAP7_75t_R	hrdata[5]'s term that is high when no word drives bit 5 from it
#
# Registers on spare flops: instance, the register as the reference netlist names it, D and QN. The ECO script gives each the nearest
# hclk leaf on CLK and stitches it into chain 15 by SI and SE.
# flop	INSTANCE	REGISTER	D	QN
flop	spare_g038_dff0	u_ahb_regs.config_pending_last$_SDFF_PP0_	pending_last_d	pending_last_n
flop	spare_g037_dff0	u_ahb_regs.irq_status[5]$_SDFF_PP0_	status5_d	status5_n
flop	spare_g001_dff0	u_ahb_regs.irq_enable[5]$_SDFFE_PP0P_	enable5_d	enable5_n
#
# Gates on spare gates: instance, output net, then each input pin's net. A net is a design net above, a new net
# (any other name, made by the ECO and named eco_config_done_NAME), or the group's own tie net (low, high).
# gate	INSTANCE	Y	PIN=NET ...
gate	spare_g038_inv0	pending_n	A=pending
gate	spare_g038_nor0	pending_last_d	A=reset	B=pending_n
gate	spare_g038_inv1	hwdata5_n	A=hwdata5
gate	spare_g038_nor1	clear5	A=write_status_n	B=hwdata5_n
gate	spare_g037_oai22	status5_next	A1=pending_last_n	A2=pending	B1=status5_n	B2=clear5
gate	spare_g037_inv0	status5_next_n	A=status5_next
gate	spare_g037_nor0	status5_d	A=reset	B=status5_next_n
gate	spare_g001_inv0	enable5	A=enable5_n
gate	spare_g001_aoi22	enable5_next_n	A1=write_enable	A2=hwdata5	B1=write_enable_n	B2=enable5
gate	spare_g001_nor0	enable5_d	A=reset	B=enable5_next_n
gate	spare_g001_inv1	irq_others_n	A=irq_others
gate	spare_g038_oai22	irq_with5	A1=irq_others_n	A2=irq_others_n	B1=status5_n	B2=enable5_n
gate	spare_g001_oai22	read5_set	A1=select_enable_n	A2=enable5_n	B1=select_status_n	B2=status5_n
gate	spare_g001_nor1	read5_idle_all	A=read5_idle	B=read5_set
#
# Design pins moved to the new logic: instance/pin, master, net
# pin	INSTANCE/PIN	MASTER	NET
pin	_122647_/C2	AO332x1_ASAP7_75t_R	irq_with5
pin	_122535_/A2	AOI21x1_ASAP7_75t_R	read5_idle_all
