# Release 1.3 on release 1.2's routed database: CTRL bit 1 IRQ_FORCE from spare cells, CONFIG.REVISION 3
# from the revision tie cells. Metal and vias only: no cell is added, removed, moved or resized.
#
# spare LABEL KIND [clock PORT clear REGISTER]: the nearest free spare of KIND to the pins it joins
# input LABEL/PIN NET | LABEL/PIN: an input leaves its tie net for a net of the design or of another spare
# output LABEL/PIN NEWNET LOAD/PIN...: an output drives a new net, and the loads leave their nets for it
# move INST/PIN NET: a pin leaves its net for another
# register LABEL NAME: the register of the patched RTL that a spare flop holds
# nets NAME...: every net whose set of pins changes

# irq_q's next value: the OR of the enabled flags (the nand3 that fed irq_q/D), or IRQ_FORCE
spare irq_next or2
input irq_next/A _040750_
input irq_next/B irq_force/Q
output irq_next/X eco_irq_next u_regs.irq_q/D

# CTRL read data bit 1: the local read-data OR of bit 1 (_041566_), or IRQ_FORCE while CTRL is decoded,
# into the a22oi that gates it with execute-and-read ahead of u_regs.rdata_q[1]
spare ctrl_read_n aoi21
input ctrl_read_n/A1 u_regs.is_ctrl_q
input ctrl_read_n/A2 irq_force/Q
input ctrl_read_n/B1 _041566_
output ctrl_read_n/Y eco_ctrl_read_n
spare ctrl_read inv
input ctrl_read/A ctrl_read_n/Y
output ctrl_read/Y eco_ctrl_read _118991_/A1

# IRQ_FORCE's next value: held, or wdata_q[1] on an accepted CTRL write. The select _040476_ is
# NOT(accepted write to CTRL), the select of ENABLE's load mux; net18095 is the buffered copy of
# u_regs.wdata_q[1] that feeds IRQ_ENABLE[1]
spare force_next mux2
input force_next/S _040476_
input force_next/A0 net18095
input force_next/A1 irq_force/Q
output force_next/X eco_irq_force_next

# IRQ_FORCE: a flop on the clk tree (no clock gate) cleared by the core reset, as ENABLE; it keeps its scan successor
spare irq_force flop clock clk clear u_regs.enable_q
input irq_force/D force_next/X
register irq_force u_regs.irq_force_q

# REVISION bit 0 reads 1: its read gate leaves the tie-low net for the tie-high net
move _094729_/B1 u_regs.u_revision.bits[0].high

nets _040750_ eco_irq_next
nets u_regs.is_ctrl_q _041566_ spare_91_tie_low_2_net eco_ctrl_read_n
nets spare_91_tie_low_1_net eco_ctrl_read
nets _040476_ net18095 eco_irq_force_next
nets scan_spare_91_flop_2_Q spare_91_tie_low_3_net
nets u_regs.u_revision.bits[0].low u_regs.u_revision.bits[0].high
