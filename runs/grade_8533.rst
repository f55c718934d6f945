Speed grade 8533: first runs and sign-off at 937.5 ps
=====================================================

Speed grade 8533 is the ECO revision's RTL (the frozen RTL of commit 3fb8607
with both changes' patches from ``eco/``) at a core clock of 937.5 ps, built by
``make -f grade8533/grade.mk`` in ``build/8533/`` on the base's floorplan and
flow scripts. Its func constraints are ``constraints/tulip_fbc_8533_func.sdc``,
whose bounds follow the period::

  set core_period 937.5
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set scan_budget [expr {$core_period / 2.0}]
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]

Each stage's worst setup path by class was read with
``flow/path_classes.tcl`` (then in ``grade8533/``) at SS (ideal clocks at placement, propagated
after the tree, the flow's extraction at the final stage).

Starting point
--------------

The base's released layout, timed against the grade's constraints, misses by
110.2 ps. The decoder's scale division is the worst path, then the encoder's
division, the parser's error count, the decoder's budget loop and an input
port path (first column of the table below).

Run grade-1
-----------

Synthesis at 937.5 ps gave 84,614 cells (11.2% LVT, 88.8% RVT), against
84,041 (5.7% LVT) for the same RTL at 1,066.7 ps in the ECO revision's copy. The
layout used the base's settings: repair margins of 0 ps at placement, 10 ps
after the tree and 5 ps at global routing. Placement met the period with ideal
clocks (+9.5 ps, 9.9% SLVT), but after the tree the encoder's division missed
by 17.2 ps, and the routed layout by 2.8 ps (TNS -5.7 ps)::

  division_phase_q[0]/CLK (SDFHx4_ASAP7_75t_L)   330.7 ps clock arrival
  ... 45 cells, all SLVT but the flip-flops ...
  partial_q[12]/D (SDFHx1_ASAP7_75t_L)          1206.1 ps
  clock core_clk at partial_q[12]/CLK            294.3 + 937.5 ps
  slack                                            -2.8 ps

The path was already SLVT from end to end, and its launch and capture
registers, about 20 um apart, sat on different leaves of the tree: launch 18 ps
after the mean arrival of 312.9 ps and capture 18 ps before it. Repair at
placement had stopped at its margin of 0 with ideal clocks, and the repair
after the tree kept only 10 ps against that skew.

Run grade-2
-----------

``grade8533/settings.tcl`` raises the repair margins to 40 ps at placement,
30 ps after the tree and 20 ps at global routing, above the skew that the tree
spent on the division. Placement then gave +13.4 ps with ideal clocks and
10.4% SLVT, the tree's repair met its margin (+13.9 ps), and the routed layout
kept +24.5 ps, with hold +8.4 ps at FF, no overflow and no router violation.
The division closed from the implementation, so its step stays as it is.

====================================  ==========  =======  =======  =======  =======  =======  =======
worst setup slack at SS (ps)          base at     grade-1  grade-1  grade-1  grade-2  grade-2  grade-2
                                      937.5 ps    placed   tree     routed   placed   tree     routed
====================================  ==========  =======  =======  =======  =======  =======  =======
division, encoder                     -93.1       +15.7    -17.2    -2.8     +23.4    +26.0    +29.4
division, decoder                     -110.2      +22.7    +0.9     +2.2     +33.6    +27.4    +24.5
encoder budget loop (carry_q)         +92.7       +126.0   +98.8    +83.5    +129.6   +95.8    +103.7
decoder budget loop (parser carry)    -32.3       +84.3    +56.7    +49.2    +96.3    +81.4    +79.1
parser pointer loop (offset)          +33.2       +135.0   +74.2    +96.8    +118.5   +91.9    +103.4
parser, other registers               -78.1       +46.2    +20.9    +17.6    +49.6    +43.6    +41.5
packer merge levels                   +65.0       +177.7   +122.2   +115.1   +172.8   +138.7   +109.3
packer words                          +33.9       +122.3   +71.5    +65.9    +127.1   +107.8   +117.8
from SRAM read data                   +482.6      +479.3   +459.3   +467.6   +477.8   +450.2   +458.5
from input ports                      -29.0       +23.4    +4.4     +35.9    +13.4    +14.4    +51.4
to output ports                       +62.2       +89.2    +68.4    +110.8   +121.1   +53.6    +114.9
====================================  ==========  =======  =======  =======  =======  =======  =======

Run signoff-8533-1
------------------

The whole sign-off run of grade-2's layout (``signoff run
signoff/tulip_fbc_8533.toml``, 46 minutes at ``-j 8``) passed 24 checks::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  FAIL  bench        15 of 16 items passed
        fail run/test=split_config,cases=cases: BENCH FAIL, after: ERROR at
        cycle 2013: the decoder finished the stored frame before ARM was written
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for tulip_fbc_8533
  SIGNOFF FAIL tulip_fbc_8533 (not signed off): 24 passed; failed: bench,
    coverage, mutants, gatesim, record

==============================  ===============================================
figure                          signoff-8533-1
==============================  ===============================================
setup at SS, func               +31.1 ps, the decoder's division
                                (``division_phase_q[0]`` to ``partial_q[13]``)
hold at FF                      +8.1 ps
port registers from the mean    15.9 ps at SS, 14.2 ps at TT, 13.5 ps at FF
                                (at most 46.9)
clock slew at TT                29.5 ps
synthesized cells               84,614
workload power at TT            116.1 mW (72.4 mW in the SRAMs, 1.9 mW leakage)
static drop, VDD / VSS          2.12% / 2.87%
throughput, latency             256 and 256 cycles a line, 10 cycles
==============================  ===============================================

The bench, coverage, mutant and gate-level checks fail on one run of the
locked testbench, ``split_config``. It needs the ring's ARM write to land
while the decoder replays a stored frame, and the ring's reads and write before
it take a fixed time at 100 MHz. At 937.5 ps the decoder finishes the replay
first. The simulator ran it on the grade's RTL at other core periods: it
passes at 1,066.7, 1,000, 970 and 960 ps and fails at 937.5 ps. In release
1.2 the run stood open for the grade in ``signoff/pending``, with the checks
that it stops. Since release 1.2.1 the run reaches its ARM write by events and
passes at 937.5 ps, and the grade is signed off (``split_config_change.rst``).
Run stand-in-8533 of release 1.2 judged a copy of the testbench whose
``split_config`` held the decoder's output ready on 60% of cycles instead of
80%: bench 16 of 16, coverage 100% and 99.8%, mutants 30 of 30 and 19 of 20,
gate-level runs 24 of 24. That copy was removed in release 1.2.1.

The drop on VSS, 2.87%, is within the 3% limit with the base's grid, so the
straps were not changed. The plan had expected 3.1 to 3.2% for up to 28,000
SLVT cells; the grade has about 9,500 (9.5%).

Run signoff-8533-2 repeated the whole run on the same layout with
``--record`` and wrote the grade's figures into ``runs/signoff.csv``. Its
figures equal signoff-8533-1's, and with the testbench items listed in
``signoff/pending`` it ends::

  SIGNOFF OPEN tulip_fbc_8533 (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Not run
-------

The grade's first layout (grade-1) had no whole sign-off run.
