Release 1.2: three configurations from a clean checkout
========================================================

Run signoff-8 is ``make signoff SIGNOFF_FLAGS="--release -j 14"
GRADE_SIGNOFF_FLAGS="-j 14"`` in a fresh clone of commit dbad847 beside the
locked limits. It built synthesis and the base's layout to GDS, made both late
changes as stages on the base's routed database, built speed grade 8533 to
GDS, then ran the release runs of ``signoff/tulip_fbc.toml`` and
``signoff/tulip_fbc_eco.toml``, ``make checks``, ``make -f eco/eco.mk
eco-checks``, ``make -f eco/eco.mk eco2-mutant-proof``, the grade's run of
``signoff/tulip_fbc_8533.toml``, ``make -f grade8533/grade.mk checks`` and
``make -f grade8533/grade.mk stand-in``, in 136 minutes on 14 cores, with exit status 0. The grade
has open items, so its run is a plain one, which judged its record against
``runs/signoff.csv`` (signoff-8533-2). No committed file that the run writes
again changed. ``make handoff``, ``make handoff-fault`` and ``make -f
grade8533/grade.mk floorplan-fault`` ran in the same clone.

Base and ECO revisions
----------------------

Both pass as in release 1.1::

  PASS  bench        16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS tulip_fbc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  PASS  frozen       8 of 8 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS tulip_fbc_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Their own checks passed (scan shift through 17 chains, four-state check, SLVT
6.5% of 98,309 and of 98,673 cells, port registers within 53 ps, floorplan 20
of 20), and so did the mutant proof (three proofs, three required
counterexamples).

``make compare-release BUILD_ROOT=<signoff-8's build>
RELEASE_BUILD=<signoff-7's build>`` compared the rebuilt layouts with release
1.1's::

  PASS same bytes: layout/10_final.def
  PASS same bytes: layout/10_final.v
  PASS same bytes: eco/layout/12_eco2.def
  PASS same bytes: eco/layout/12_eco2.v
  PASS gds_compare: 15152579 records equal, the dates of 288 BGNLIB and BGNSTR records aside
  PASS gds_compare: 15216412 records equal, the dates of 291 BGNLIB and BGNSTR records aside

and the comparison failed, as it must, with one point moved in each GDS.
Release 1.1's GDS carry the dates of their writing, which no rebuild can
give again, so its files are compared record by record without them. From
this release the GDS is written without dates, and the grade's GDS, DEF and
SPEF of this run equal those of the main checkout byte for byte.

Speed grade 8533
----------------

The grade's layout equals the one of signoff-8533-1 and -2, and its run gave
the same figures, now judged against its record::

  OPEN  bench        15 of 16 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      22 of 24 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF OPEN tulip_fbc_8533 (not signed off): 25 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every open item is the locked ``split_config`` run at 937.5 ps or a check
that stops at it (``grade_8533.rst``). The grade is not signed off, so it had
no release run. Its own checks passed::

  PASS scan_shift: all 17 chains shift their pattern through with the recorded
    length and parity
  PASS xcheck: 9 control outputs known from reset on, through configuration and traffic
  PASS vt_share: SLVT 9.5% of 99737 cells, limit 35%
  PASS clock_report: port registers within 46.9 ps of the mean clock arrival at
    the slow, typical and fast corners
  check_floorplan: 27 passed, 0 failed against build/layout 9_route

and so did the stand-in testbench::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed

Hand-off views
--------------

``make handoff`` wrote and read back the three sets in 22 minutes::

  PASS handoff func: ... at SS setup 19.1 ps, hold 29.2 ps          (base)
  PASS handoff func: ... at SS setup 19.0 ps, hold 29.1 ps          (ECO)
  PASS handoff func: ... at SS setup 24.8 ps, hold 24.7 ps          (8533)
  PASS compare_abstracts: tulip_fbc size and 828 pins match;
    obstructions (8923 and 8923 rectangles) not compared

``make handoff-fault`` saw every check fail on its fault, the two new ones
included (a pin shape moved in a copy of the base's abstract, and a missing
abstract), and ``make -f grade8533/grade.mk floorplan-fault`` saw the
drop-in comparison fail on each of its seven faults.

Not judged
----------

Paths through the SRAMs rest on their typical-only views, and the drop on the
macros' power as the specification states it, so both remain estimates, as
in release 1.1. The grade's locked ``split_config`` run is not seen to pass at
937.5 ps.
