QMAX sweep at synthesis
=======================

The package's ``QMAX`` sets the longest Rice quotient before a sample escapes,
and with it the widths of the lane chunks, the stride, the packer's merge
levels and the decoder's field extraction. The block was planned at about
50,000 placed cells with ``QMAX`` at 12. Copies of the package at 8, 12 and
16 were synthesized with ``make qmax``, at the slow corner with the functional
constraints.

The first sweep ran on the RTL of commit d858ab0, with synthesis free to take
SLVT cells. The second ran on commit 8412ed6, which set ``QMAX`` to 8 after the
first, with synthesis on LVT and RVT cells only.

=====  ==============  ======  =========  ===================  =======================
QMAX   cells, d858ab0  cells   flops      area um2             placed cells, +10..20%
=====  ==============  ======  =========  ===================  =======================
8      80,720          82,531  15,744     24,062               90,800 to 99,000
12     82,696          84,694  15,840     24,276               93,200 to 101,600
16     83,624          86,365  15,936     24,476               95,000 to 103,600
=====  ==============  ======  =========  ===================  =======================

The columns after the first are those of commit 8412ed6. Cells and flops
exclude the fourteen macros. The synthesis tool's estimate of the layout put
the worst slack at -21, -12 and -18 ps, for example at 8::

  FLOW-040 82545 cells, 15744 of them registers, area 24062.2; the clock of
  1067 ps is missed by 21 ps, by an estimate of the layout

A step of four in ``QMAX`` moves the count by 1,700 to 2,200 cells, or about
2.5%. No value in the allowed range comes near 50,000 placed cells, and 8
comes nearest. The count is set by the rest of the design. A run at 12 on
commit d858ab0 with the hierarchy kept showed the largest modules: the two
line buffers (about 7,400 cells and 2,000 flops each), the decoder's top
module (7,500), the encoder's word assembly (5,300) and packer (5,100), the
encoder's budget loop (4,500) and the decoder's field extraction (4,500). The
flops alone are 19% of the cells.

The first layout at ``QMAX`` 8 placed 87,900 logic cells, 6.5% over synthesis,
within the limits' ceiling of 100,000. The floorplan is sized from the synthesized
area, so the core follows the count.
