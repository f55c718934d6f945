First routed layouts
====================

Runs route-1 and route-2 took the placed design through scan stitching, the
clock trees, global and detailed routing, fill, extraction and the GDS merge.
The whole flow from floorplan to GDS runs in about four minutes on 8 threads.

route-1 (flow a2a5b22, netlist of RTL 8412ed6) routed with no overflow and no
signal violation. The router's checker still counted 29,623 markers, all of
them on the power grid's V8 cuts (29,584 cut spacing and 39 cut shorts), and
the crossing check of the reset synchronizers failed, because each first stage
also gated the synchronized reset and so fed 1,071 loads beyond its chain.
The synchronizers were changed to clear both stages and drive the reset from
the second (RTL commit ebb79f1); a crossing run on the new netlist passed 10 of
10 items.

route-2 (flow 2b34dbb) adds a shift-mode hold stage after the tree and gives
each SRAM a strong leaf buffer of its own. Hanging the SRAMs on existing leaves
clocked them 30 to 65 ps late and cost about 8,000 hold buffers.

============================  ==========  ==========
figure                        route-1     route-2
============================  ==========  ==========
setup WNS at SS               +25.1 ps    +38.7 ps
hold WNS at FF                +8.7 ps     +5.9 ps
core_clk insertion at SS      266.8 ps    313.0 ps
core_clk skew at SS           25.3 ps     40.5 ps
port registers from the mean  17.6 ps     26.6 ps
global route overflow         none        none
router markers (V8 only)      29,623      29,623
============================  ==========  ==========

About 7,400 hold buffers stand mostly on the input-port registers and SRAM
inputs: an input delay of 0 against the mean arrival, under the 5% derate on
about 320 ps of latency, needs about 50 ps on every input. The V8 markers go to
the power grid; ``signoff_first.rst`` has the sign-off's view of them.
