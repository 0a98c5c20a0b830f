Run 03: first route at one lane
===============================

The L = 1 netlist (94,368 cells) was taken from floorplan to GDS on the outline that the 62% rule gives:
core height 1,661 µm (439 rows), die 2,885.27 × 1,697.22 µm = 4.90 mm², aspect 1.7000. The scan netlist fills
62.3% of the core outside the RAMs.

==================  =========  =====================  ========  =======  ==========  =========
Stage               cells      utilization            WNS ns    TNS ns   hold ns     runtime
==================  =========  =====================  ========  =======  ==========  =========
place               109,531    66.0% (bands 63-64%)   −0.040    −0.22    −0.674 (1)  42 s
clock tree          115,622    69.0%                  +0.296    0        +0.021      67 s
global route        119,047    69.8%                  +0.666    0        +0.051      36 s
detailed route      119,047    69.8%                  +0.812    0        −0.005 (2)  52 s
==================  =========  =====================  ========  =======  ==========  =========

(1) ideal clocks, at the RAM inputs. (2) against a hold uncertainty of 0.15 ns at the RAM clock pins, which the
flow uses for repair; against the SDC's 0.05 ns it is +0.095 ns.

Global routing left 1,352 gcell edges over the adjusted capacity by 3,237 tracks, all with free tracks left.
Detailed routing went from 4,959 violations to 0 in seven passes, with 0 antenna violations (43 diodes).
``signoff run --only slack,electrical`` on this layout passed 39 of 39 slack items (setup +0.536 ns, hold
+0.049 ns) and 19 of 19 electrical items.

Two changes decided here:

- The cells on each RAM's pins are fenced into a strip of the band along its pin edge. Without it the placer
  split lanes 8 to 10 across the RAMs and the read paths failed by 0.5 ns. Half-band regions were tried first,
  but a region is a fence that keeps other cells out, so the bands fell to 15% full.
- ``buffer_ports`` was added, because sign-off requires a buffer at every switching port.

The clock tree clocks the RAMs 0.77 to 0.90 ns before the registers at the slow corner, which leaves the RAM
read path +0.86 ns. clk skew was 279 ps slow and 106 ps fast, insertion 1.98 ns slow. The stall reached its
3,069 endpoints with +1.47 ns setup and +0.33 ns hold at worst.

The four-state reset bench then failed on the placed netlist: ten chains end on flops without reset, so their
``scan_out`` stayed unknown in functional mode. Each chain end now reaches its port through an AND with
``scan_en``.
