Sign-off of the base revision from a clean checkout
===================================================

Run signoff-5 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh
clone of commit 08ed499 beside the locked limits: synthesis, the whole layout
to GDS (route-7, ``route_seventh.rst``), the power sources written from its
grid, the whole ``signoff run signoff/tulip_fbc.toml``, and ``make checks``,
in 51 minutes on 8 cores while other work shared the machine. The RTL is that
of the freeze (3fb8607). The run wrote its figures into ``runs/signoff.csv``.

It ended ``SIGNOFF PASS`` with 28 checks passed, among them lock and the
goal on the die area, and every script of ``make checks`` passed::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 408 points of power.sources;
        VSS at the 360 points of power.sources
  PASS  drc          3 of 3 items passed
        note: the deck ran on 120 of the die's 600 windows; --seed draws others
  PASS  goals        4 of 4 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tulip_fbc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

  PASS scan_shift: all 17 chains shift their pattern through with the recorded
    length and parity
  PASS xcheck: 9 control outputs known from reset on, through configuration and traffic
  PASS vt_share: SLVT 6.5% of 98309 cells, limit 35%
  PASS clock_report: port registers within 53.0 ps of the mean clock arrival at
    the slow, typical and fast corners
  check_floorplan: 20 passed, 0 failed

Because the run recorded, its record check compared nothing. The next whole
run judges its figures against the file that this run wrote.

==================================  ====================  ====================
figure                              signoff-3             signoff-5
==================================  ====================  ====================
layout                              route-6               route-7
setup slack, func, SS / TT / FF     +25.2 / +223.0 /      +26.6 / +230.7 /
                                    +297.7 ps             +301.4 ps
hold slack, func, FF / TT / SS      +7.2 / +16.4 /        +9.4 / +16.7 /
                                    +27.2 ps              +29.3 ps
setup slack, shift, SS              +4,416 ps             +4,427 ps
port registers from the mean, SS    17.4 ps               16.1 ps
clock slew at TT                    28.9 ps               27.7 ps
power at the workload               101.9 mW              101.7 mW
static drop, VDD / VSS              1.92% / 2.67% (ir-2)  1.83% / 2.70%
router's whole-die check            2 markers (M4)        0
DRC markers judged                  0                     0
placed cells, utilization           98,165, 50.5%         98,309, 50.5%
die area (goal at most 57,912)      57,911 um2            57,911 um2
mutants caught, all / control       93.3%, 100%           96.7%, 100%
==================================  ====================  ====================

Both slacks that bound the design moved the right way with the spend
memories' new place: setup at SS by +1.4 ps, still on the decoder's scale
division (``division_phase_q`` to ``partial_q``), and hold at FF by +2.2 ps,
now on a scan path into the same division's phase register (``triple_q[0]``
to the scan input of ``division_phase_q[1]``). The drop on VSS rose by 0.03 points, since the spend memory now
stands 2.16 um closer to the encoder FIFO, where the worst VSS point lies
(137.3, 76.1). The mutant in the encoder's word assembly that signoff-3 left
is caught by the ``short`` case added since; the one in the decoder's field
extraction remains and changes no output (``doc/verification.rst``).

The sign-off drc drew these windows of 9.8 x 9.8 um (``#``, north up), read off
the gate shapes of the window files that the check wrote. Neither window that
held the two M4 markers of route-6 (column 10 and 19 of row 11, counted from
0 at the south-west corner) was among them, so the fix rests on the router's
whole-die check::

  ...........#..................
  ...#..............#...........
  ..................#...........
  ..#...........................
  ...............#......#.......
  ...........#.#.......#........
  ...........#..................
  ...........#..##.##.......#...
  ........#..##.##.##...........
  ....#.#...#......##.#.#####.#.
  ..##.##..#..#####.##..#....#..
  .....####.#....#.....#...#....
  ...#...##.#.#.#.#......#..##..
  ..##..#...##.....##...##......
  .....####.##....##..#.#..##...
  ..#..#.#.....#...#.....#......
  .....###..........##..##.#.#..
  ......##.#..#...#..###..#.....
  #...........#...#...#.........
  ......##..#...................

Not judged by this run: paths through the SRAMs rest on their typical views
(estimates), one set of RC rules serves every corner, the shift mode is not
searched for crossings, the macros' power and drop are the specification's
figures, the DRC deck read 120 of the 600 windows, and ten compare points of
the rtl check rest on random cycles (``rtl_proof.rst``).
