Sign-off of both revisions from a clean checkout
================================================

Run signoff-6 is ``make signoff SIGNOFF_FLAGS="--release -j 14"`` in a fresh
clone of commit d8f5605 beside the locked limits. It built synthesis and the
base's layout to GDS, made both late changes as stages on the base's routed
database (``make -f eco/eco.mk``, with the frozen table and the power sources
written again), then ran ``signoff run signoff/tulip_fbc.toml --release``,
``make checks``, ``signoff run signoff/tulip_fbc_eco.toml --release`` and
``make -f eco/eco.mk eco-checks``. Both sign-off runs are release runs, in
which nothing may stand open, and both judged their record against the
figures that signoff-5 and signoff-eco-1 wrote into ``runs/signoff.csv``. The
layouts came out as those of the main checkout: the DEF of ``10_final`` and
of ``12_eco2`` are the same files, and neither committed file that the run
writes again changed.

Base revision::

  PASS  lock         2 of 2 items passed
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
  PASS vt_share: SLVT 6.5% of 98667 cells, limit 35%
  PASS clock_report: port registers within 53.0 ps of the mean clock arrival at
    the slow, typical and fast corners
  check_floorplan: 20 passed, 0 failed

The ECO revision's figures are those of signoff-eco-1 (``eco_routed.rst``):
359 cells added and none moved against the goal of 400, one removed and none
resized, setup +26.6 ps at SS, hold +4.3 ps at FF, 15.9 ps of port-register
skew, 50.7 ps of clock slew against the limit of 60 ps, 101.7 mW and 2.69% of
static drop on VSS. The whole run took 88 minutes on 14 cores.

Hand-off views
--------------

``make handoff`` in the same clone wrote both revisions' views, in
``build/handoff/base/`` and ``build/handoff/eco/``, and read each set back, in
18 minutes beside the ECO revision's sign-off run. Every check passed::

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
  PASS handoff func: ... at SS setup 19.1 ps, hold 18.1 ps
  PASS handoff shift: ... at SS setup 4300.7 ps, hold 29.1 ps

The slack in these lines is the router's timer on the final stage's own
extraction, not the sign-off figure.

Not judged by either run: paths through the SRAMs rest on their typical-only
views (estimates), one set of RC rules serves every corner, the shift mode is
not searched for crossings, the macros' power and drop are the
specification's figures, the DRC deck read 120 of the 600 windows, and ten
compare points of the rtl check rest on random cycles (``rtl_proof.rst``).
