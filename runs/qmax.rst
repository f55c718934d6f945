QMAX sweep at synthesis
=======================

The package's ``QMAX`` sets the longest Rice quotient before a sample escapes,
and with it the widths of the lane chunks, the stride, the packer's merge
levels and the decoder's field extraction. The block was planned at about
50,000 placed cells with ``QMAX`` at 12. Copies of the package at 8, 12 and
16 were synthesized from the RTL of commit d858ab0 with ``make qmax``, at the
slow corner with the functional constraints.

=====  ======  ======  ========  =========  ===================  =======================
QMAX   cells   flops   SLVT      area um2   slack by estimate    placed cells, +10..20%
=====  ======  ======  ========  =========  ===================  =======================
8      80,720  15,482  8.9%      23,837     -43 ps               88,800 to 96,900
12     82,696  15,578  10.0%     24,025     -37 ps               91,000 to 99,200
16     83,624  15,674  10.2%     24,158     -35 ps               92,000 to 100,300
=====  ======  ======  ========  =========  ===================  =======================

Cells and flops exclude the fourteen macros. The slack is the synthesis
tool's estimate of the layout, for example at 12::

  FLOW-040 82710 cells, 15578 of them registers, area 24025.1; the clock of
  1067 ps is missed by 37 ps, by an estimate of the layout

Each step of four in ``QMAX`` moves the count by about 1,000 cells, or 1.2%.
No value in the allowed range comes near 50,000 placed cells. QMAX at 8 comes
nearest and saves 2.4% of the cells against 12. The count is set by the rest
of the design. A run at 12 with the hierarchy kept shows the largest modules:
the two line buffers (about 7,400 cells and 2,000 flops each), the decoder's
top module (7,500), the encoder's word assembly (5,300) and packer (5,100), the encoder's budget loop
(4,500) and the decoder's field extraction (4,500). The flops alone are 19% of
the cells.

The placed cell count therefore rests on the RTL's structure and not on
``QMAX``. The block stays under the limits' ceiling of 100,000 cells at every
value, but the floorplan is sized from the synthesized area, so the core grows
with it.
