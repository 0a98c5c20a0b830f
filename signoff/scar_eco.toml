include = "signoff/scar.limits.toml"
name = "scar-eco"
design = "build/eco/src/design.json"

[vars]
layout = "build/eco/flow/5_route.def"

[files]
# The netlist that the change implements: release 1.2's synthesized netlist with the change's five spares
# (make eco-netlist). A synthesis of the patched RTL builds u_subtract's adders anew, where the equivalence check
# leaves 27 registers undecided (run 21).
synth = "build/eco/netlist/scar.v"
def = "$layout"
gds = "build/eco/flow/6_final.gds"

# Release 1.3 is release 1.2's routed database changed in metal and vias alone: spare cells and the revision
# tie cells reconnected, no cell added, removed, moved or resized
[frozen]
start = "build/flow/5_route.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: the changed nets are routed on Metal2 to Metal4, and in release 1.2 none of them runs above Metal4, so Via4 and every layer above keep their masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change file lists 15 nets whose pins change, the tie nets among them
[[goal]]
figure = "nets_rerouted"
max = 15

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# The kit's extra DRC rules take hours on this die and are left out, as a release of over 10,000 cells
# leaves them out; the runs table records where they were run on their own and what they found.
[decks]
extra_rules = false


# Each planted in the patch of the change, whose copy make then renews
[[fault]]
name = "revision_two"
build = "sed -i \"s/^+    \\.VALUE (8'd3)/+    .VALUE (8'd2)/\" eco/release_1_3.patch && grep -q \"^+    \\.VALUE (8'd2)\" eco/release_1_3.patch && make eco-sources"
fails = "bench"

[[fault]]
name = "irq_force_dropped"
build = "sed -i 's/^\\(+      irq_q <= .*\\) | irq_force_q;/\\1;/' eco/release_1_3.patch && grep -qF '+      irq_q <= (|(sticky_q & irq_enable_q));' eco/release_1_3.patch && make eco-sources"
fails = "bench"
