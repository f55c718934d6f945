Release 1.1: both revisions from a clean checkout
=================================================

Run signoff-7 is ``make signoff SIGNOFF_FLAGS="--release -j 14"`` in a fresh
clone of commit dadd7da beside the locked limits. It built synthesis and the
base's layout to GDS, made both late changes as stages on the base's routed
database, then ran ``signoff run signoff/tulip_fbc.toml --release``, ``make
checks``, ``signoff run signoff/tulip_fbc_eco.toml --release``, ``make -f
eco/eco.mk eco-checks`` and ``make -f eco/eco.mk eco2-mutant-proof``, in 76
minutes on 14 cores. Both sign-off runs are release runs, in which nothing may
stand open, and both judged their record against ``runs/signoff.csv``
(signoff-5 for the base, signoff-eco-1 for the ECO revision). The DEF of
``10_final`` and of ``12_eco2`` are the same files as in the main checkout,
and no committed file that the run writes again changed.

Against release 1.0 (signoff-6, commit d8f5605) the base is the same layout.
The ECO revision's new flip-flops are placed beside their clock leaves
(``eco_routed.rst``), the testbench of the ECO revision holds a frame's first
segment on both sides of E8, where the encoder's snapshot is taken, and
``make signoff`` runs the proof of the ECO revision's surviving mutant.

Base revision::

  PASS  lock         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS tulip_fbc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  PASS scan_shift: all 17 chains shift their pattern through with the recorded
    length and parity
  PASS xcheck: 9 control outputs known from reset on, through configuration and traffic
  PASS vt_share: SLVT 6.5% of 98309 cells, limit 35%
  PASS clock_report: port registers within 53.0 ps of the mean clock arrival at
    the slow, typical and fast corners
  check_floorplan: 20 passed, 0 failed

The base's figures are those of signoff-5 (``signoff_fifth.rst``): setup
+26.6 ps at SS, hold +9.4 ps at FF, 16.1 ps of port-register skew, 27.7 ps of
clock slew, 101.7 mW and 2.70% of static drop on VSS.

ECO revision::

  PASS  lock         1 of 1 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  frozen       8 of 8 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS tulip_fbc_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

  chain 16 ring_clk: length 187, parity 1, 1091 bits compared, 0 wrong
  PASS scan_shift: all 17 chains shift their pattern through with the recorded
    length and parity
  PASS xcheck: 9 control outputs known from reset on, through configuration and traffic
  PASS vt_share: SLVT 6.5% of 98673 cells, limit 35%
  PASS clock_report: port registers within 53.0 ps of the mean clock arrival at
    the slow, typical and fast corners
  check_floorplan: 20 passed, 0 failed

  SBY [allocator_equal] DONE (PASS, rc=0)
  SBY [parser_first_take] DONE (PASS, rc=0)
  SBY [parser_first_take_reached] DONE (PASS, rc=0)
  no_contract: DONE (FAIL, rc=2)
  next_scaled: DONE (FAIL, rc=2)
  short_reset: DONE (FAIL, rc=2)

=====================================  ====================  ====================
ECO revision                           signoff-6             signoff-7
=====================================  ====================  ====================
cells added + moved (goal 400)         359 + 0               365 + 0
setup slack, func, SS                  +26.6 ps              +26.6 ps
hold slack, func, FF / TT / SS         +4.3 / +10.4 /        +9.4 / +16.7 /
                                       +16.3 ps              +29.3 ps
port registers from the mean, SS       15.9 ps               16.1 ps
clock slew at TT                       50.7 ps               29.5 ps
clock skew                             36.0 ps               28.6 ps
power at the workload                  101.7 mW              101.6 mW
static drop, VDD / VSS                 1.83% / 2.69%         1.83% / 2.69%
mutants caught, all / control          100%, 95.0%           100%, 95.0%
=====================================  ====================  ====================

The control mutant that survives is the one that ``doc/verification.rst``
proves to change no output (``first_line_q`` of the decoder's allocator
without reset).

Hand-off views
--------------

``make handoff`` in the same clone wrote both revisions' views, in
``build/handoff/base/`` and ``build/handoff/eco/``, each timing model in a
session of its own corner, and read each set back, in 12 minutes beside the
ECO revision's sign-off run. Every check passed::

  PASS handoff gds: build/handoff/base/tulip_fbc.gds has the top cell tulip_fbc,
    294.624 x 196.560 um, and labels for all 828 pins
  PASS handoff abstract: tulip_fbc.lef 294.624 x 196.560 um with 826 signal pins,
    ...; the SS, TT and FF models have the same pins
  PASS handoff func: tulip_fbc.v with 826 ports as the abstract,
    tulip_fbc_func.sdc and tulip_fbc.spef read; at SS setup 19.1 ps, hold 29.2 ps
  PASS handoff shift: ... at SS setup 4418.9 ps, hold 29.2 ps
  PASS handoff gds: build/handoff/eco/tulip_fbc.gds has the top cell tulip_fbc,
    294.624 x 196.560 um, and labels for all 828 pins
  PASS handoff abstract: tulip_fbc.lef ...; the SS, TT and FF models have the same pins
  PASS handoff func: ... at SS setup 19.0 ps, hold 29.1 ps
  PASS handoff shift: ... at SS setup 4314.5 ps, hold 29.1 ps

The slack in these lines is the router's timer on the final stage's own
extraction, not the sign-off figure.

Not judged by either run: paths through the SRAMs rest on their typical-only
views (estimates), one set of RC rules serves every corner, the shift mode is
not searched for crossings, the macros' power and drop are the
specification's figures, the DRC deck read 120 of the 600 windows, and ten
compare points of the rtl check rest on random cycles (``rtl_proof.rst``).
The ECO revision's record in ``runs/signoff.csv`` was that of signoff-eco-1
when signoff-7 compared against it. Run signoff-eco-3, ``signoff run
signoff/tulip_fbc_eco.toml --record -j 14`` on the same layout in the main
checkout (commit 8b694f7, 31 minutes), ended ``SIGNOFF PASS`` with 29 checks
passed and wrote the ECO revision's figures again: 365 cells for 359, hold
+9.4 ps for +4.3 ps, 101.6 mW for 101.7 mW.
