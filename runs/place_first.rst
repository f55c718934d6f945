First placement at full size
============================

Run place-1 took the synthesized netlist of RTL commit d858ab0 (``QMAX`` at
12, 82,696 cells and 14 macros) through floorplan, scan flip-flop swap, power
grid, global and detailed placement with the flow of commit 6595136, in 60 s
on 8 threads. Timing is at the slow corner with the func constraints, 5%
derates and 32 ps of setup uncertainty, and ideal clocks.

The floorplan sized the core from 11,228.9 um2 of standard cells and
13,061.7 um2 of macros at 46%, which gave a core of 283.39 x 185.76 um in a
die of 292.03 x 194.40 um (1.5:1), against the plan's 258 x 172 um for 50,000
cells. The macros, the 752 south pins in the fabric's order and the grid were
placed by the scripts as ``doc/implementation.rst`` describes.

========================  ==============
figure                    place-1
========================  ==============
setup WNS, TNS            +29.7 ps, 0 ps
hold WNS (ideal clocks)   +21.8 ps
encoder budget loop       +272.5 ps
decoder budget loop       +195.3 ps
decoder pointer loop      +561.6 ps
SLVT share                4.9%
placed cells              88,165
utilization               49.5%
========================  ==============

The worst path was the decoder allocator's scale division, which had been
changed from five restoring steps a cycle to radix 4 over three cycles after a
unit synthesis missed by about 140 ps. The budget loops, which the design
review singled out, have a quarter of the period to spare, so the first late
change's cap can be added outside the loop as planned.

The placement decided two things: the RTL needs no further pipelining for the
clock, and the count of 88,000 cells against the planned 50,000 comes from the
design's structure (``qmax.rst``), so the plan's size is corrected rather than
the design cut. The floorplan check passed 20 of 20 items and failed as it
should on a DEF with one macro turned R180 and two pins swapped.
