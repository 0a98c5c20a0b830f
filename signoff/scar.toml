include = "signoff/scar.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/5_route.def"
func_sdc = "constraints/func.sdc"

[files]
synth = "build/synth/scar.v"
def = "$layout"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, released through the two-flop reset synchronizers of their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode hands both pins to every clear directly, and the tester holds them while the clocks shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_q", "u_regs.ack_q", "u_regs.irq_q", "u_resets.u_core_reset.stage2"]
reason = "request and acknowledge of the four-phase register handshake, the interrupt level and the core-reset flag, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr_q", "u_apb_bridge.write_q", "u_apb_bridge.wdata_q", "u_regs.rdata_q", "u_regs.error_q"]
reason = "held stable while the request is high and read only behind the synchronised request or acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit words, and the interface ignores bits 1 and 0"

# Release 1.8: 5% less placed cell area than release 1.7 (2,201,983 um2, run 48), no more power on the workload than
# release 1.6 (40.814 mW, run 43), and no slack spent below release 1.7's floor: setup +0.10 ns in func at the slow
# corner and hold +0.035 ns. The count of setup endpoints within 0.1 ns of failing is make slack-classes' own figure.
[[goal]]
figure = "cell_area_um2"
max = 2091881

[[goal]]
figure = "power_mw"
max = 40.814

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.035

# The kit's extra DRC rules take hours on this die and are left out, as a release of over 10,000 cells
# leaves them out; the runs table records where they were run on their own and what they found.
[decks]
extra_rules = false

# The sign-off's random draw of mutants need not reach the revision field or the forced interrupt, so each
# is planted on purpose: REVISION reading 2, and IRQ_FORCE cut from irq
[[fault]]
name = "revision_two"
build = "sed -i \"s/\\.VALUE (8'd5)/.VALUE (8'd2)/\" rtl/scar_regs.v && grep -q \"\\.VALUE (8'd2)\" rtl/scar_regs.v"
fails = "bench"

[[fault]]
name = "irq_force_dropped"
build = "sed -i 's/^\\(      irq_q <= .*\\) | irq_force_q;/\\1;/' rtl/scar_regs.v && grep -qF '      irq_q <= (|(sticky_q & irq_enable_q));' rtl/scar_regs.v"
fails = "bench"
