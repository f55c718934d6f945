Runs
====

Each run that decided something has a record beside this table. Figures are
from the flow's own reports unless the run is a sign-off run. Setup is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 32 ps of uncertainty;
hold is at the fast corner unless stated. Area gives the placed cells and the
utilization of the core.

=========  =================  ==============  ===============  ======  ============  ========  ================  =================
run        RTL and flow       stage reached   setup WNS (SS)   TNS     hold WNS      overflow  DRC               area
=========  =================  ==============  ===============  ======  ============  ========  ================  =================
place-1    d858ab0, QMAX 12;  detailed        +29.7 ps         0       +21.8 ps      n/a       n/a               88,165 cells,
           6595136            placement       (ideal clocks)           (ideal)                                   49.5%
route-1    8412ed6, QMAX 8;   routed, GDS     +25.1 ps         0       +8.7 ps (FF)  none      29,623            core 283 x 186 um
           a2a5b22                                                                             (router, V8)
route-2    ebb79f1;           routed, GDS     +38.7 ps         0       +5.9 ps (FF)  none      29,623            96,509 cells,
           2b34dbb                                                                             (router, V8)      51.0%
signoff-1  as route-2         whole sign-off  +47.0 ps func,   0 func  +6.1 ps (FF)  none      8,368 (V8.S.1-2)  51.0%,
                                              -443.8 ps shift                                                    101.6 mW
route-3    ebb79f1;           routed, GDS     +35.4 ps         0       +4.4 ps (FF)  none      0 (router)        51.2%
           e626112
signoff-2  as route-3         sign-off, cut   func and shift   0       met           none      not reached       IR 13.7%
                              short           met
grid-1     f8f609e;           routed, GDS;    +37.4 ps         0       +5.3 ps (FF)  none      0 (sign-off)      IR 2.68%
           fcde259            ir, grid, drc
place-2    18d1bb0 (rev. 2);  stopped before  n/a              n/a     n/a           n/a       n/a               2 unconstrained
           d66be91            global place                                                                       endpoints
route-4    as place-2;        routed, GDS     +23.7 ps         0       +6.3 ps (FF)  none      31,162            97,926 cells,
           2146fce                                                                             (router, V8)      50.5%
signoff-p  as route-4         sign-off, 19    +31.3 ps func    0       +6.4 ps (FF)  none      not run           gatesim 0 of 24
                              checks
route-5    cc53386;           routed, GDS     +17.6 ps         0       +2.3 ps (FF)  none      31,162            97,965 cells,
           8e26709                                                                             (router, V8)      50.5%
route-6    as route-5;        routed, GDS     +17.9 ps         0       +7.0 ps (FF)  none      2 (router, M4)    98,165 cells,
           447151a, fcde259                                                                                      50.5%
signoff-3  3fb8607            whole sign-off  +25.2 ps func,   0       +7.2 ps (FF)  none      0                 50.5%,
                              PASS            +4,416 ps shift                                                    101.9 mW
signoff-4  a008145, clean     make signoff    +25.2 ps func    0       +7.2 ps (FF)  none      0                 ir: source off
           checkout                                                                                              the VSS strap
ir-2       eddebad            ir and grid     n/a              n/a     n/a           n/a       n/a               IR 1.92% VDD,
                                                                                                                 2.67% VSS
rtl-proof  3fb8607, layout    rtl check       n/a              n/a     n/a           n/a       n/a               10 of 50,265
           of route-6                                                                                            points unproved
route-7    3fb8607;           routed, GDS     +19.0 ps         0       +9.4 ps (FF)  none      0 (router,        98,309 cells,
           cab0e9d                                                                             whole die)        50.5%
signoff-5  08ed499, clean     make signoff,   +26.6 ps func,   0       +9.4 ps (FF)  none      0                 50.5%,
           checkout           PASS            +4,427 ps shift                                                    101.7 mW
eco-1      cab0e9d, change 1  routed, GDS     +18.7 ps         0       +9.4 ps (FF)  none      0 (router)        248 added, 28
           on 10_final                                                                                           removed, 0 moved
eco-2      as eco-1, change   routed, GDS     +18.7 ps         0       +9.4 ps (FF)  none      0 (router)        385 added, 123
           2 on eco-1                                                                                            removed, 0 moved
eco-3      4b8a459, change    routed, GDS     +18.9 ps         0       +9.6 ps (FF)  none      0 (router)        150 added, 0
           1 hand-mapped                                                                                         removed, 0 moved
eco-4      as eco-3, change   routed, GDS     +18.9 ps         0       +5.2 ps (FF)  none      0 (router)        209 added, 1
           2 hand-mapped                                                                                         removed, 0 moved
signoff-   eco-4              whole sign-off  +26.6 ps func,   0       +4.3 ps (FF)  none      0                 359 added +
eco-1                         of the ECO      +4,313 ps shift                                                    moved, 101.7 mW
                              revision, PASS
signoff-6  d8f5605, clean     make signoff,   +26.6 ps func,   0       +9.4 ps,      none      0                 both PASS as
           checkout           both            ECO +26.6 ps             ECO +4.3 ps                               release runs,
                              revisions                                (FF)                                      records 19 and
                                                                                                                 20 of 20
eco-5      3edfdfe, change    routed, GDS     +18.8 ps         0       +9.4 ps (FF)  none      0 (router)        152 added, 0
           1, flip-flops                                                                                         removed, 0 moved
           beside leaves
eco-6      as eco-5, change   routed, GDS     +18.8 ps         0       +9.4 ps (FF)  none      0 (router)        213 added, 1
           2                                                                                                     removed, 0 moved
signoff-   eco-6              whole sign-off  +26.6 ps func,   0       +9.4 ps (FF)  none      0                 365 added +
eco-2                         of the ECO      +4,325 ps shift                                                    moved, 101.6 mW,
                              revision, PASS                                                                     slew 29.5 ps
signoff-   eco-5, change 1    whole sign-off  +26.6 ps func,   0       +9.4 ps (FF)  none      0                 152 added;
eco1       alone              of stage        +4,427 ps shift                                                    frozen and record
                              11_eco1, FAIL                                                                      failed
frozen-    dadd7da, eco-5     frozen check    n/a              n/a     n/a           n/a       n/a               8 of 8, own table
eco1
signoff-7  dadd7da, clean     make signoff,   +26.6 ps func,   0       +9.4 ps,      none      0                 both PASS as
           checkout           both            ECO +26.6 ps             ECO +9.4 ps                               release runs,
                              revisions                                (FF)                                      365 added,
                                                                                                                 slew 29.5 ps
signoff-   8b694f7, eco-6     whole sign-off  +26.6 ps func,   0       +9.4 ps (FF)  none      0                 record of the
eco-3                         of the ECO                                                                         ECO revision
                              revision, PASS                                                                     rewritten
grade-1    ECO RTL at         routed, GDS     -2.8 ps          -5.7    +9.4 ps (FF)  none      0 (router)        98,920 cells,
           937.5 ps; base                                                                                        9.0% SLVT
           settings
grade-2    as grade-1;        routed, GDS     +24.5 ps         0       +8.4 ps (FF)  none      0 (router)        99,737 cells,
           114ded6                                                                                               50.9%, 9.5% SLVT
signoff-   grade-2            whole sign-off  +31.1 ps func,   0       +8.1 ps (FF)  none      0                 116.1 mW, IR
8533-1                        of the grade    +4,445 ps shift                                                    2.87%; split_config
                                                                                                                 fails (locked)
signoff-   grade-2, 1d20033   whole sign-off  +31.1 ps func    0       +8.1 ps (FF)  none      0                 OPEN, figures as
8533-2                        --record                                                                           signoff-8533-1,
                                                                                                                 recorded
signoff-8  dbad847, clean     make signoff,   +26.6 ps func,   0       +9.4 ps,      none      0                 base and ECO PASS
           checkout           three           ECO +26.6 ps,            ECO +9.4 ps,                              as release runs,
                              configurations  8533 +31.1 ps            8533 +8.1 ps                              8533 OPEN
                                                                       (FF)                                      (split_config)
stand-in-  grade-2, 114ded6   bench,          n/a              n/a     n/a           n/a       n/a               16 of 16 runs,
8533                          coverage,                                                                          mutants 30/30 and
                              mutants,                                                                           19/20, gatesim
                              gatesim                                                                            24 of 24
split-     40f58c2            split_config    n/a              n/a     n/a           n/a       n/a               passes at 700 to
config     (testbench of      in the                                                                             1,200 ps; release
           b22ccb7)           simulator                                                                          1.2's form fails
                                                                                                                 at 937.5 ps
signoff-9  6d30b23, clean     make signoff,   +26.6 ps func,   0       +9.4 ps,      none      0                 all three PASS as
           checkout           three           ECO +26.6 ps,            ECO +9.4 ps,                              release runs;
                              configurations  8533 +31.1 ps            8533 +8.1 ps                              layouts equal
                                                                       (FF)                                      release 1.2's
compact-1  ECO RTL at         routed, GDS     +29.7 ps         0       +9.4 ps (FF)  none      0 (router)        98,706 cells,
           1,066.7 ps in the                                                                                     61.4%; IR VSS
           slot; 9d49d8a                                                                                         3.04% (compact-ir-1)
           with 50 um bumps
compact-   compact-1, bumps   routed; ir      n/a              n/a     n/a           none      n/a               IR 2.47% / 2.51%
grid-1     43.2 um
compact-   compact-1, M9      routed; ir      n/a              n/a     n/a           none      n/a               IR 1.77% / 2.82%
grid-2     1.12 um
compact-   compact-1, bumps   routed; ir      n/a              n/a     n/a           none      n/a               IR 1.39% / 2.21%
grid-3     37.5 um
compact-2  bumps 37.5 um;     routed, GDS     +29.7 ps         0       +9.4 ps (FF)  none      0 (router)        layout equal to
           9d49d8a                                                                                               compact-1's
signoff-   compact-2,         whole sign-off  +36.5 ps func,   0       +7.8 ps (FF)  none      0                 PASS, recorded;
compact-1  074bb65            --record        +4,432 ps shift                                                    101.7 mW, IR
                                                                                                                 1.39% / 2.20%
signoff-   dd395ce, clean     make signoff,   +26.6 ps func,   0       +9.4 ps,      none      0                 all four PASS as
10         checkout           four            ECO +26.6 ps,            ECO +9.4 ps,                              release runs; ECO
                              configurations  8533 +31.1 ps,           8533 +8.1                                 floorplan check
                                              compact                  ps, compact                               failed (check
                                              +36.5 ps                 +7.8 ps (FF)                              fixed, 6b736fe);
                                                                                                                 layouts equal
                                                                                                                 release 1.2.1's
compact-   compact-2's        routed, GDS     +21.2 ps         0       n/a           none      0 (router)        a spare flip-flop
spare-1    global place,                                                                                         out of its island
           spares free
compact-   spares fixed       routed, GDS     +19.8 ps         0       n/a           none      0 (router)        core insertion
spare-2                                                                                                          336 to 366 ps
compact-   spare flip-flops   routed, GDS     +9.8 ps          0       +8.0 ps (FF)  none      0 (router)        99,046 cells,
spare-3    fixed; 4aa32d8                                                                                        61.3%; kept
signoff-   compact-spare-3,   whole sign-off  +14.5 ps func,   0       +7.1 ps (FF)  none      0                 PASS, recorded;
compact-2  4aa32d8            --record        +4,433 ps shift                                                    101.2 mW, IR
                                                                                                                 1.30% / 2.23%
metal-1    compact-spare-3;   metal stage,    +9.9 ps          0       +8.0 ps (FF)  none      0 (router)        18 spare gates,
           a057179            GDS                                                                                0 cells changed;
                                                                                                                 proof passed
                                                                                                                 on renamed copy
signoff-   metal-1,           whole sign-off  +14.5 ps func,   0       +7.1 ps (FF)  none      0                 PASS, recorded;
compact-   a057179            --record        +4,403 ps shift                                                    frozen 0 changes
metal-1
rebuild-   be84bab, clean     layouts of the  n/a              n/a     n/a           n/a       n/a               compact and metal
14         checkout           five; handoff                                                                      equal to the
                                                                                                                 signed-off ones;
                                                                                                                 others equal
                                                                                                                 release 1.3's
signoff-   rebuild-14         --release       +14.5 ps func,   0       +7.1 ps (FF)  none      0                 PASS as release
compact-3                                     +4,433 ps shift                                                    run, record 19 of
                                                                                                                 19
signoff-   rebuild-14         --release       +14.5 ps func,   0       +7.1 ps (FF)  none      0                 PASS as release
compact-                                      +4,403 ps shift                                                    run, record 20 of
metal-2                                                                                                          20
repair-1   ff6e1b3; d89c55a   routed, GDS     base +26.5 ps,   0       base +6.0 ps  none      0 (router)        grade repaired on
                                              8533 -4.8 ps,            (FF)                                      the routed
                                              compact +10.4                                                      database to
                                              ps                                                                 -0.8 ps
repair-2   b17aab2; f567a28   routed, GDS;    base +25.7 ps,   0       base +8.9,    none      0 (router)        98,096 / 101,130
                              ECO and metal   8533 +3.4 ps,            8533 +9.9,                                cells; compact
                              stages          compact +27.9            compact +9.4                              floorplan check
                                              ps                       ps (FF)                                   failed one spare
                                                                                                                 island
eco-7      repair-2 base      11_eco1,        +25.7 ps         0       +8.9 ps (FF)  none      0 (router)        166 + 224 = 390
                              12_eco2                                                                            cells, none moved;
                                                                                                                 both equivalent
signoff-   repair-2           whole sign-off  +35.1 ps func,   0       +9.0 ps (FF)  none      0                 PASS, recorded;
11                            --record        +4,459 ps shift                                                    101.3 mW, IR
                                                                                                                 2.07% / 2.63%
signoff-   eco-7              whole sign-off  +34.7 ps func,   0       +9.1 ps (FF)  none      0                 PASS, recorded;
eco-2                         --record        +4,432 ps shift                                                    frozen 0 changes,
                                                                                                                 eco_cells 390
signoff-   repair-2           whole sign-off  +8.2 ps func,    0       +8.8 ps (FF)  none      0                 PASS, recorded;
8533-3                        --record        +4,473 ps shift                                                    115.4 mW, IR
                                                                                                                 2.09% / 2.78%
signoff-   repair-2           whole sign-off  +36.9 ps func,   0       +9.7 ps (FF)  none      0                 PASS, recorded,
compact-4                     --record        +4,461 ps shift                                                    but the layout
                                                                                                                 failed its own
                                                                                                                 floorplan check
repair-3   1204f72            compact         +29.4 ps         0       +10.0 ps      none      0 (router)        spare gates fixed
                              routed, GDS;                             (FF)                                      after the tree;
                              metal stage                                                                        floorplan check
                                                                                                                 28 of 28
metal-2    repair-3           metal stage,    +29.4 ps         0       +10.0 ps      none      0 (router)        19 spare gates,
                              GDS                                      (FF)                                      0 cells changed;
                                                                                                                 proof passed
signoff-   repair-3           whole sign-off  +36.2 ps func,   0       +9.2 ps (FF)  none      0                 PASS, recorded;
compact-5                     --record        +4,467 ps shift                                                    101.1 mW, IR
                                                                                                                 1.25% / 2.14%
signoff-   metal-2            whole sign-off  +36.1 ps func,   0       +9.2 ps (FF)  none      0                 PASS, recorded;
compact-                      --record        +4,432 ps shift                                                    frozen 0 changes
metal-3
signoff-   e33f914, clean     make signoff    base +35.1 ps,   0       base +9.0,    none      0                 all five PASS as
12         checkout           --release,      ECO +34.7,               8533 +8.8,                                release runs,
                              five            8533 +8.2,               compact +9.2                              records passing;
                              configurations  compact +36.2            ps (FF)                                   layouts equal the
                                              ps                                                                 working build's;
                                                                                                                 handoff 29 of 29
mend-1     ceedb75            routed, GDS,    base +22.3,      0       base +8.3,    none      0 (router)        grade misses
                              five            grade -12.1,             grade +9.9                                setup after its
                              configurations  compact +27.8            ps (FF)                                   repair stage
                                              ps
grade-t1   mend-1 grade       clock tree      -12.1 ps         -130    +9.9 ps (FF)  none      0 (router)        no change: the
to -t4                        skew on         (t1, t2),                                                          tree found no
                              purpose,        -12.1 (t3),                                                        gain, repair
                              repair price,   -5.0 (t4a),                                                        price too high;
                              phase clocks    +2.4 ps (t4)                                                       t4 taken
signoff-   mend-1 base        whole sign-off  met (figure      0       met           none      0                 FAIL: IR VSS
13a                                           not kept)                                                          3.12% at a rail
                                                                                                                 end
mend-2     638f72d, short     routed, GDS,    base +22.1,      0       base +9.3,    none      0 (router)        IR fixed; grade's
           straps at rail     five            grade +2.6,              grade +8.9,                               port buffer lost
           ends               configurations  compact +19.7            compact +7.6                              at 5_place
                                              ps                       ps (FF)
signoff-   mend-2 grade       whole sign-off  +7.0 ps func     0       +6.4 ps (FF)  none      not reached       FAIL: electrical,
8533-4a                                                                                                          enc_pix_valid
                                                                                                                 unbuffered
eco-8      mend-2 base        11_eco1,        +20.1 ps         0       +9.3 ps (FF)  none      0 (router)        169 + 221 = 390
                              12_eco2                                                                            cells, none moved;
                                                                                                                 both equivalent
signoff-   mend-2 base        whole sign-off  +25.7 ps func,   0       +8.4 ps (FF)  none      0                 PASS, recorded;
13                            --record        +4,428 ps shift                                                    101.7 mW, IR
                                                                                                                 1.86% / 2.22%
signoff-   mend-2 compact     whole sign-off  +27.5 ps func,   0       +7.8 ps (FF)  none      0                 PASS, recorded;
compact-6                     --record        +4,400 ps shift                                                    101.4 mW, IR
                                                                                                                 1.26% / 1.74%
signoff-   eco-8, mend-2      whole sign-off  +25.7 ps func    0       +8.4 ps (FF)  none      0                 PASS, ended after
eco-3                         --record                                                                           the records were
                                                                                                                 committed; record
                                                                                                                 lost
signoff-   mend-2 grade,      whole sign-off  not finished     n/a     n/a           none      not reached       stopped with 20
8533-4,    metal stage        --record                                                                           checks passed
compact-                                                                                                         each, none failed
metal-4
signoff-   mend-2 grade       whole sign-off  +7.0 ps func,    0       +6.2 ps (FF)  none      0                 PASS, recorded;
8533-5                        --record        +4,436 ps shift                                                    115.3 mW, IR
                                                                                                                 2.08% / 2.50%
signoff-   metal stage on     whole sign-off  +27.4 ps func,   0       +7.8 ps (FF)  none      0                 PASS, recorded;
compact-   mend-2 compact     --record        +4,399 ps shift                                                    frozen 11 of 11;
metal-5                                                                                                          IR 1.26% / 1.74%
signoff-   eco-8, mend-2      whole sign-off  +25.7 ps func,   0       +8.4 ps (FF)  none      0                 PASS, recorded;
eco-4                         --record        +4,424 ps shift                                                    frozen 8 of 8;
                                                                                                                 IR 1.86% / 2.21%
signoff-   clean checkout     make signoff    base, ECO and    0       as above      none      0                 base, ECO, grade
14         of 39709e2 built,  --release       grade as                                                           PASS; stopped
           run at 75148e1                     signoff-13,                                                        before compact
                                              eco-4, 8533-5
=========  =================  ==============  ===============  ======  ============  ========  ================  =================

Records:

* ``qmax.rst``: the ``QMAX`` sweep and the cell count against the plan.
* ``place_first.rst``: the first placement at full size (place-1).
* ``route_first.rst``: the first routed layouts (route-1, route-2).
* ``signoff_first.rst``: the first whole sign-off run (signoff-1).
* ``signoff_second.rst``: the second sign-off run (route-3, signoff-2), on a
  grid with one V8 array at each crossing, since reverted.
* ``eco1_rehearsal.rst``: the first late change rehearsed on the placed
  database.
* ``grid_v8.rst``: one V8 array at each M8/M9 crossing (grid-1).
* ``revision2.rst``: the layouts of revision 2 of the RTL (place-2, route-4,
  the partial sign-off run signoff-p, route-5, route-6).
* ``signoff_third.rst``: the whole sign-off run on revision 2 (signoff-3),
  recorded in ``signoff.csv``.
* ``signoff_fourth.rst``: ``make signoff`` from a clean checkout (signoff-4)
  and the ir check with the power sources clipped to the straps (ir-2).
* ``freeze.rst``: RTL freeze and the outline at freeze.
* ``rtl_proof.rst``: the ten compare points that the rtl check leaves to
  random cycles, their cause and the settings tried (rtl-proof).
* ``route_seventh.rst``: the two M4 markers between the spend memories and the
  line buffers, and the layout without them (route-7).
* ``signoff_fifth.rst``: ``make signoff`` of the base revision from a clean
  checkout, recorded in ``signoff.csv`` (signoff-5).
* ``eco_routed.rst``: both late changes as stages on the routed database,
  first with copied cones (eco-1, eco-2) and then hand-mapped (eco-3,
  eco-4), their equivalence proofs and the ECO revision's sign-off run
  (signoff-eco-1).
* ``signoff_sixth.rst``: ``make signoff`` of both revisions from a clean
  checkout, with release runs of both configurations and both hand-off sets
  (signoff-6).
* ``signoff_seventh.rst``: ``make signoff`` of both revisions from a clean
  checkout for release 1.1, with release runs of both configurations, the
  ECO revision's mutant proof and both hand-off sets (signoff-7).
* ``grade_8533.rst``: speed grade 8533 at 937.5 ps, its first layouts with
  the worst paths by class (grade-1, grade-2), its whole sign-off run
  (signoff-8533-1) and release 1.2's stand-in testbench (stand-in-8533),
  removed in release 1.2.1.
* ``signoff_eighth.rst``: ``make signoff`` of the three configurations from a
  clean checkout for release 1.2, the base and ECO revisions against release
  1.1's files, and the three hand-off sets (signoff-8).
* ``split_config_periods.rst``: the testbench's ``split_config`` run at
  several core periods on the three configurations' RTL, with the cycles of
  its ARM write (split-config), written by ``make split-config-periods``.
* ``split_config_change.rst``: the run reaching its ARM write by events, with
  the figures of release 1.2 and 1.2.1.
* ``signoff_ninth.rst``: ``make signoff`` of the three configurations from a
  clean checkout for release 1.2.1, all three as release runs, the layouts
  against release 1.2's (signoff-9).
* ``compact.rst``: the compact derivative in its slot, the first layout with
  the base's grid (compact-1, with its ir run compact-ir-1 and timing run
  compact-timing-1), three grids compared (compact-grid-1 to -3), the layout
  with bumps at 37.5 um (compact-2) and its sign-off run (signoff-compact-1).
* ``signoff_tenth.rst``: ``make signoff`` of the four configurations from a
  clean checkout for release 1.3, all four as release runs, the ECO
  revision's floorplan check and its fix, the layouts against release 1.2.1's
  and the four hand-off sets (signoff-10).
* ``compact_metal.rst``: the compact derivative with spare cells
  (compact-spare-1 to -3) and its sign-off run (signoff-compact-2), the
  fingerprint of its base layers, the metal revision's stage with its
  inconclusive first proof (metal-1), its sign-off run
  (signoff-compact-metal-1), the five layouts and hand-off sets rebuilt
  from a clean checkout (rebuild-14), and both compact configurations' release
  runs on that build (signoff-compact-3, signoff-compact-metal-2).
* ``repair.rst``: the repair of the status crossing, the spend at stride 31
  and the parser's 258-bit section, with their tests, the layouts of the
  repaired RTL (repair-1 to -3), the repair stage on the routed database, the
  late changes and the metal change mapped again (eco-7, metal-2) and the sign-off runs of all five
  configurations (signoff-11, signoff-eco-2, signoff-8533-3,
  signoff-compact-4 and -5, signoff-compact-metal-3), and release 1.4's
  clean-checkout ``make signoff`` (signoff-12).
* ``odd_stall.rst``: the mend of the encoder input's spare cycle after an odd
  line, with its test, the layouts of the mended RTL (mend-1, mend-2), the
  grade's closing attempts (grade-t1 to -t4), the grid's short straps at rail
  ends, the late changes mapped again (eco-8) and the sign-off runs of all
  five configurations.
