# REVISION FIELD OF CONFIG
# rdata_q[8] also takes is_config_q in a read's execute cycle, with state_q at 2 and write_q low. state_q[0]
# and state_q[2] reset to 1, so their flops hold the complement, and all three Q pins read 1 in state 2.
cell     eco_revision_exec     sg13g2_nand4_1   u_regs.rdata_q[8]
cell     eco_revision_read     sg13g2_nor2_1    u_regs.rdata_q[8]
cell     eco_revision_bit      sg13g2_or2_1     u_regs.rdata_q[8]

connect  eco_revision_exec/A   q:u_regs.state_q[2]
connect  eco_revision_exec/B   q:u_regs.state_q[1]
connect  eco_revision_exec/C   q:u_regs.state_q[0]
connect  eco_revision_exec/D   q:u_regs.is_config_q
connect  eco_revision_exec/Y   new:eco_config_exec_n

connect  eco_revision_read/A   new:eco_config_exec_n
connect  eco_revision_read/B   q:u_regs.write_q
connect  eco_revision_read/Y   new:eco_config_read

connect  eco_revision_bit/A    d:u_regs.rdata_q[8]
connect  eco_revision_bit/B    new:eco_config_read
connect  eco_revision_bit/X    new:eco_revision_d
connect  u_regs.rdata_q[8]/D   new:eco_revision_d
