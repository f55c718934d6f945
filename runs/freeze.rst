RTL freeze
==========

The RTL is frozen at commit 3fb8607, the tree of run signoff-3, which passed
the whole sign-off. From then on a change under ``rtl/`` needs a reason from a
report, a review or a failing test, stated in its commit, and CI runs the
coverage check beside the bench and the mutants.

The frozen RTL is revision 2: coded sections with a shift, a configuration
armed for each half, reset assertion through the synchronizers, the ring
node's wait for an idle cycle after its reset, and an allocator that holds the
next nominal in a register. The two late changes go in by ECO on the routed
database of this RTL.

Outline at freeze
-----------------

=====================================  ==================================
figure                                 value (run signoff-3)
=====================================  ==================================
die                                    294.624 x 196.56 um, 57,911 um2
core                                   285.984 x 187.92 um, 53,742 um2
aspect ratio of the die                1.499
standard cells at synthesis            11,469.6 um2 (83,526 cells)
macros                                 13,061.7 um2 (14)
utilization at the floorplan           45.6%
utilization after placement            50.5% (taps and repairs included)
=====================================  ==================================

``flow/settings.tcl`` holds the core size (``frozen_core_size``), so a later
netlist keeps this outline and its die area.
