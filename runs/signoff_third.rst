Third whole sign-off run
========================

Run signoff-3 is one whole ``signoff run signoff/tulip_fbc.toml --record -j 8``
on the layout of route-6 (tree of commit 3fb8607, revision 2 of the RTL), in
44 minutes on 8 cores. It ended ``SIGNOFF PASS``: 27 checks passed, and lock,
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Its
figures are in ``runs/signoff.csv``, which the run wrote.

The run was made in a second working copy of the repository, where the
sign-off command found no reference copy of the limits, so the lock check
compared nothing there. A separate ``signoff run --only lock`` in the main
checkout compared the limits and passed, and so did the lock check of
signoff-4.

Lines from the report::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
    note: survivor 10 (all): rtl/tulip_enc_words.sv:104: ... stuck at 0 ...
    note: survivor 15 (all): rtl/tulip_dec_fields.sv:27: ... inverted ...
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
    note: not a full proof: 10 of 50265 compare points rest on 20000 random
      cycles (u_dec.u_allocator.nominal_after_q[0] ... and 7 more)
  PASS  crossings    9 of 9 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
    note: 77800 markers lie in 17 rules that stock blocks break too, and are
      not judged
  PASS  sdc          21 of 21 items passed
  PASS  constrained  19 of 19 items passed
    note: timed by set_max_delay alone, with no port budget: core_rst_n,
      ring_rst_n
  PASS  exceptions   3 of 3 items passed
  SIGNOFF PASS tulip_fbc: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

=====================================  ====================  ====================
figure                                 signoff-1             signoff-3
=====================================  ====================  ====================
RTL and flow                           ebb79f1, 2b34dbb      3fb8607
setup slack, func, SS / TT / FF        +47.0 / +217.5 /      +25.2 / +223.0 /
                                       +306.5 ps             +297.7 ps
hold slack, func, FF / TT / SS         +6.1 / +15.1 /        +7.2 / +16.4 /
                                       +25.4 ps              +27.2 ps
setup slack, shift, SS                 -443.8 ps             +4,416 ps
port registers from the mean, SS       27.1 ps               17.4 ps
clock slew at TT                       31.4 ps               28.9 ps
power at the workload                  101.6 mW              101.9 mW
static drop, VDD / VSS                 3.53% / 3.79%         1.92% / 2.68%
DRC markers judged                     8,368 (V8.S.1-2)      0
synthesized cells                      not recorded          83,526
placed cells, utilization              96,509, 51.0%         98,165, 50.5%
die, core (um)                         292.03 x 194.40,      294.624 x 196.56,
                                       283.39 x 185.76       285.984 x 187.92
lines and branches covered             100%, 99.8%           100%, 99.8%
mutants caught, all / control          93.3%, 100%           93.3%, 100%
=====================================  ====================  ====================

The ir check of this run read power sources written on the outline before
revision 2, with three rows of VSS bumps where the frozen outline has four.
``runs/signoff_fourth.rst`` gives the cause and the ir check with the sources
of this layout (run ir-2: 1.92% on VDD and 2.67% on VSS).

The worst setup path at SS is the decoder allocator's scale division
(``division_phase_q`` to ``partial_q``), and the worst hold path at FF a scan
path from the encoder FIFO's marks into the escape stage, in func and shift
alike. The worst VSS drop moved from the FIFO column at the bottom edge to the
middle of the encoder half (137.2, 76.1) now that each M8/M9 crossing has one
V8 array.

Not judged by this run: timing of paths through the SRAMs rests on their
typical views (estimates), one set of RC rules serves every corner, the shift
mode is not searched for crossings, the power and drop of the macros are the
specification's figures, the DRC deck ran on 120 of the die's 600 windows, and
the two surviving mutants were not yet answered by a test when the run ended.

The project's own checks
------------------------

``make checks`` on the same layout passed every script::

  PASS scan_shift: all 17 chains shift their pattern through with the recorded length and parity
  PASS xcheck: 9 control outputs known from reset on, through configuration and traffic
  PASS vt_share: SLVT 6.7% of 98165 cells, limit 35%
  PASS clock_report: port registers within 53.0 ps of the mean clock arrival at the slow, typical and fast corners
  check_floorplan: 20 passed, 0 failed

========  =======  =========  ==============  =========  ===========================
clock     corner   registers  insertion (ps)  skew (ps)  port registers' spread (ps)
========  =======  =========  ==============  =========  ===========================
core_clk  slow     15,860     291.2           24.7       15.2
core_clk  typical  15,860     217.4           20.3       12.1
core_clk  fast     15,860     175.4           19.0       10.5
ring_clk  slow     170        82.9            1.2        0.7
ring_clk  typical  170        59.7            1.2        0.7
ring_clk  fast     170        47.4            1.3        0.6
========  =======  =========  ==============  =========  ===========================

``make checks-fault`` on the same layout showed each script failing on its
planted fault or missing input.
