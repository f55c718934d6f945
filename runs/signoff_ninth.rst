Release 1.2.1: three configurations signed off from a clean checkout
====================================================================

Run signoff-9 is ``make signoff SIGNOFF_FLAGS="--release -j 14"`` in a fresh
clone of commit 6d30b23 beside the locked limits, so that all three
configurations had release runs. It built synthesis and the base's layout to
GDS, made both late changes as stages on the base's routed database, built
speed grade 8533 to GDS, then ran the release runs of
``signoff/tulip_fbc.toml``, ``signoff/tulip_fbc_eco.toml`` and
``signoff/tulip_fbc_8533.toml``, ``make checks``, ``make -f eco/eco.mk
eco-checks``, ``make -f eco/eco.mk eco2-mutant-proof`` and ``make -f
grade8533/grade.mk checks``, in 152 minutes on 14 cores, with exit status
0. ``signoff/pending`` was empty. No committed file that the run writes
again (the power sources and the ECO revision's frozen table) changed, and no
recorded figure moved, so the runs judged their records against
``signoff.csv`` as it stood and no ``--record`` run was needed.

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

Each report gives ``release`` true. The figures of each run (cells, areas,
wire length, power, slack, endpoints, exceptions, bench cycles) equal
signoff-8's line for line: setup +26.6 ps (base and ECO) and +31.1 ps (grade)
at SS, hold +9.4 and +8.1 ps at FF, 101.7 and 116.1 mW.

The grade's testbench items, which release 1.2 left open, pass::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed

Coverage and mutant scores against release 1.2 (signoff-8):

=============  ==========================  ==========================  ==========================
revision       coverage, signoff-8         coverage, signoff-9         mutants, signoff-8 and -9
=============  ==========================  ==========================  ==========================
base           920 of 920 lines, 455 of    the same                    29 of 30, control 20 of 20
               456 branches                                            in both
ECO            958 of 958 lines, 488 of    the same                    30 of 30, control 19 of 20
               489 branches                                            in both
grade 8533     not measured (split_config  958 of 958 lines, 488 of    not measured in signoff-8;
               failed)                     489 branches                30 of 30, control 19 of 20
=============  ==========================  ==========================  ==========================

The uncovered branch is the same in all three (``tulip_enc_escape.sv`` line
44, its else arm). The surviving control mutant of the ECO revision and the
grade is the reset of the decoder allocator's ``first_line_q`` held off,
whose proof passed in this run (three proofs, three required
counterexamples); the base's survivor is the payload-length bit in
``tulip_dec_fields`` (``doc/verification.rst``).

Own checks
----------

Every own check passed on the three layouts::

  PASS scan_shift: all 17 chains shift their pattern through with the recorded
    length and parity                                      (each of the three)
  PASS xcheck: 9 control outputs known from reset on, through configuration
    and traffic                                            (each of the three)
  PASS vt_share: SLVT 6.5% of 98309 cells / 6.5% of 98673 / 9.5% of 99737
  PASS clock_report: port registers within 53.0 ps (base, ECO) and 46.9 ps
    (grade) of the mean clock arrival at the slow, typical and fast corners
  check_floorplan: 20 passed, 0 failed                     (base, ECO)
  check_floorplan: 27 passed, 0 failed against build/layout 9_route (grade)

Layouts against release 1.2
---------------------------

``make compare-release BUILD_ROOT=<signoff-9's build> RELEASE_BUILD=<signoff-8's
build>``::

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
ECO revision's GDS. Beyond the files that it names, the base's and ECO
revision's GDS and all three SPEF files are equal to signoff-8's byte for byte
(``cmp``).

Not run
-------

``make handoff`` was not run again: its inputs are the layouts above, which
equal release 1.2's, whose hand-off views signoff-8 wrote and read back.
