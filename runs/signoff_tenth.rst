Release 1.3: four configurations signed off from a clean checkout
=================================================================

Run signoff-10 is ``make signoff SIGNOFF_FLAGS="--release -j 14"`` in a fresh
clone of commit dd395ce beside the locked limits, so that all four
configurations had release runs. It built synthesis and the base's layout to
GDS, made both late changes as stages on the base's routed database, built
speed grade 8533 and the compact derivative to GDS, then ran the release runs
of ``signoff/tulip_fbc.toml``, ``signoff/tulip_fbc_eco.toml``,
``signoff/tulip_fbc_8533.toml`` and ``signoff/tulip_fbc_compact.toml``, ``make
checks``, ``make -f eco/eco.mk eco-checks``, ``make -f eco/eco.mk
eco2-mutant-proof``, ``make -f grade8533/grade.mk checks`` and ``make -f
compact/compact.mk checks``, in 193 minutes on 14 cores. ``signoff/pending``
was empty. No committed file that the run writes
again (the power sources of the four configurations and the ECO revision's
frozen tables) changed.

The run ended with exit status 2: all four sign-off runs passed, but the ECO
revision's floorplan check failed one item (below). The fault was in the
check, which read the chain table under the base's name; commit 6b736fe
passes it the table that the other own checks read, and changes nothing else.

Verdicts
--------

::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS tulip_fbc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  PASS  frozen       8 of 8 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS tulip_fbc_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

  PASS  record       19 of 19 items passed
  SIGNOFF PASS tulip_fbc_8533: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  PASS  record       19 of 19 items passed
  SIGNOFF PASS tulip_fbc_compact: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Each report gives ``release`` true and nothing under ``not_run``. Every figure
that ``signoff.csv`` holds for the four configurations equals the report's to
the six digits that the file keeps:

=============  ============  ==========  =======  ========  ==============  ===========
configuration  setup (SS)    hold (FF)   power    IR drop   placed cells    utilization
=============  ============  ==========  =======  ========  ==============  ===========
base           +26.6 ps      +9.4 ps     101.7    2.70%     98,309          50.5%
ECO            +26.6 ps      +9.4 ps     101.6    2.69%     98,673          50.6%
grade 8533     +31.1 ps      +8.1 ps     116.1    2.87%     99,737          50.9%
compact        +36.5 ps      +7.8 ps     101.7    2.20%     98,706          61.4%
=============  ============  ==========  =======  ========  ==============  ===========

Power is in mW; the IR drop is the worse rail. Each configuration's bench
passed 16 of 16 runs, coverage 3 of 3 items, mutants 2 of 2 items and
gatesim 24 of 24. The ECO revision's mutant proof passed: three proofs held
and the three required counterexamples were found.

Own checks
----------

In signoff-10, every own check passed on the base's, the grade's and the
derivative's layouts, and on the ECO revision's every one but the floorplan
check::

  FAIL scan chains: could not read build/eco/layout/scan_chains.txt: No such
    file or directory
  check_floorplan: 23 passed, 1 failed

The ECO revision's chain table is ``12_eco2_scan_chains.txt``, which
``scan_shift`` read and passed. The chain item, added to the floorplan check
for the derivative (commit 34b08cf), read ``scan_chains.txt`` in the layout
folder. At commit 6b736fe the check takes ``--chains``, and the own checks
give it the chain table that ``scan_shift`` reads. The four sets of own checks
were run again at 6b736fe on signoff-10's build, whose layouts that commit
does not touch (``make checks``, ``make -f eco/eco.mk eco-checks``, ``make -f
grade8533/grade.mk checks``, ``make -f compact/compact.mk checks``), and all
passed::

  PASS scan_shift: all 17 chains shift their pattern through with the recorded
    length and parity                                      (each of the four)
  PASS xcheck: 9 control outputs known from reset on, through configuration
    and traffic                                            (each of the four)
  PASS vt_share: SLVT 6.5% of 98309 cells / 6.5% of 98673 / 9.5% of 99737 /
    6.9% of 98706
  PASS clock_report: port registers within 53.0 ps (base, ECO, compact) and
    46.9 ps (grade) of the mean clock arrival at the slow, typical and fast
    corners
  check_floorplan: 24 passed, 0 failed                (base, ECO, compact)
  check_floorplan: 31 passed, 0 failed against build/layout 9_route (grade)

Without ``--chains`` the check still fails on the ECO revision's layout as
above. A whole ``make signoff`` from a clean checkout of 6b736fe has not been
run; its layouts and sign-off inputs are those of dd395ce.

Layouts against release 1.2.1
-----------------------------

Commit 6d30b23 (release 1.2.1) was cloned afresh and its base, ECO and grade
layouts built to GDS and netlist in a build folder of their own. ``make
compare-release RELEASE_BUILD=<that build>`` in signoff-10's clone::

  PASS same bytes: layout/10_final.def
  PASS same bytes: layout/10_final.v
  PASS same bytes: eco/layout/12_eco2.def
  PASS same bytes: eco/layout/12_eco2.v
  PASS same bytes: 8533/layout/10_final.def
  PASS same bytes: 8533/layout/10_final.v
  PASS same bytes: 8533/layout/10_final.gds
  PASS gds_compare: 15152579 records equal, the dates of 288 BGNLIB and BGNSTR records aside
  PASS gds_compare: 15216412 records equal, the dates of 291 BGNLIB and BGNSTR records aside

The comparison failed, as it must, with one point moved in the base's and the
ECO revision's GDS. Beyond the files that it names, the base's and the ECO
revision's GDS, the three SPEF files and the base's final database are equal
to that build's byte for byte (``cmp``). The derivative is new in this
release; its layout is judged by its record, which passed.

Hand-off
--------

``make handoff`` in signoff-10's clone, once the four layouts were built (28
minutes, exit status 0), wrote and read back the four sets::

  PASS handoff gds: build/handoff/compact/tulip_fbc.gds has the top cell
    tulip_fbc, 268.704 x 179.280 um, and labels for all 828 pins
  PASS handoff abstract: tulip_fbc.lef 268.704 x 179.280 um with 826 signal
    pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP SLVTN
    SLVTP; the SS, TT and FF models have the same pins
  PASS handoff func: tulip_fbc.v with 826 ports as the abstract,
    tulip_fbc_func.sdc and tulip_fbc.spef read; at SS setup 30.5 ps, hold
    20.6 ps
  PASS handoff shift: tulip_fbc.v with 826 ports as the abstract,
    tulip_fbc_shift.sdc and tulip_fbc.spef read; at SS setup 4425.8 ps, hold
    20.6 ps

and the same four lines for the base, the ECO revision and the grade, whose
abstract compared with the base's (size, 828 pins in order, directions, uses,
shapes and statements) passed. The derivative's set also holds the Liberty
views at SS, TT and FF, each written in a session of its own corner, and its
scan chain table. The hand-off figures are the views' own timing with the
integration constraints, not sign-off figures.
