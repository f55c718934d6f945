One V8 array at each M8/M9 crossing
====================================

Run grid-1 rebuilt the layout of RTL commit f8f609e twice, once with the grid
of that commit and once with the grid of commit fcde259, and judged both with
``signoff run --only ir,grid`` and the second also with ``--only drc``, each on
a copy of the configuration whose files point at that layout. The power
sources are those along each bump's 16 um pad, unchanged.

Cause
-----

Under every M8 mesh strap the core's M2 to M9 via stack and the mesh's own M8
to M9 connection both put V8 cuts on the same crossing, 17 nm apart. This gave
the 8,368 V8.S.1-2 markers of run signoff-1 and 29,623 markers in the router's
own check. The grid of commit e626112 removed the mesh's arrays everywhere,
which left only the stacks' single rows of cuts between M9 and M8, and the
drop at the compressed-word FIFOs rose to 13.7% (run signoff-2).

Fix
---

The grid stage now removes the stack's single row of V8 cuts wherever it
overlaps a mesh array (3,711 of 11,126 stack arrays), so the stack ends on the
mesh strap and each crossing keeps only the mesh's array of two or three rows
at a cut pitch of 0.114 um. The mesh arrays keep feeding the SRAMs, whose own
grid stops at M8.

Results
-------

========================================  =================  =================
figure                                    grid of f8f609e    grid of fcde259
========================================  =================  =================
sign-off drc, V8.S.1-2 markers            8,368 (signoff-1)  0
router's check, V8 markers                29,623             0
static drop, VDD / VSS                    2.674% / 2.481%    2.676% / 2.484%
worst drop at the FIFO macros, VDD / VSS  10.8 / 15.7 mV     10.8 / 15.7 mV
setup slack at SS / FF (flow)             +36.2 / +320.2 ps  +37.4 / +318.6 ps
hold slack at SS / FF (flow)              +27.3 / +6.4 ps    +26.0 / +5.3 ps
========================================  =================  =================

The drop peaks did not move. On VDD it is at the end of a cell rail beside
the decoder's spend memory (196.02, 104.49), fed from one end 11.7 um away,
and on VSS under the FIFO column at the bottom edge (147.91, 9.72), 37.5 um
below the first VSS bump row. Both are within the 3% limit.

Not checked here: drc on the grid of f8f609e (the figure is that of
signoff-1), and every check but ir, grid and drc. Two M4 spacing markers
between VDD and VSS near (97.4, 106.0) are in the router's check of both
layouts, and 42 V8.M8.EN.1 markers on the stack arrays are among the rules
that the kit's stock blocks also break, which sign-off does not judge.
