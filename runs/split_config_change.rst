split_config by events: release 1.2.1
=====================================

Release 1.2 left speed grade 8533 open on one run of the testbench.
``split_config`` reached its ARM write for the decoder after the ring reset,
three register reads and a staging, which take a fixed time on the 100 MHz
ring clock, while the decoder replayed a stored frame in a number of core
cycles. At 937.5 ps the decoder finished the replay first, and the run
stopped at its own check "the decoder finished the stored frame before ARM
was written".

The change (commit b22ccb7) touches ``test_split_config`` alone: the
decoder's memory feed is held once the second replay's first line has been
taken, the run waits for that hold as well as for the encoder's second frame,
and the feed is let go at the first core cycle after the ARM write's first
beat is on the ring. Every check of the run stays; the one at the ARM write
still fails when the hold leaves too little of the replay
(``doc/verification.rst``, ``make split-config-periods-fault``). Both ECO
bench patches still apply, the second with an offset of 37 lines in its last
two hunks.

The run at several core periods (``make split-config-periods``, record in
``split_config_periods.rst``): at every period the ARM write is issued with
the decoder 65 segments into the 256 of the replay, the core domain takes it
77 to 96 segments in, and the decoder is 105 to 139 segments in when the
write comes back.

==========================================  ===========================  ===========================
item                                        release 1.2 (signoff-8)      release 1.2.1 (signoff-9)
==========================================  ===========================  ===========================
grade: split_config on the RTL at 937.5 ps  fails                        passes
grade: bench                                15 of 16 runs                16 of 16 runs
grade: coverage, lines and branches         not measured                 100% of 958, 488 of 489
grade: mutants, all and control             not measured                 30 of 30, 19 of 20
grade: gate-level runs                      22 of 24                     24 of 24
grade: verdict                              SIGNOFF OPEN (not release)   SIGNOFF PASS (release)
base: coverage                              100% of 920, 455 of 456      100% of 920, 455 of 456
base: mutants                               29 of 30, 20 of 20           29 of 30, 20 of 20
ECO revision: coverage                      100% of 958, 488 of 489      100% of 958, 488 of 489
ECO revision: mutants                       30 of 30, 19 of 20           30 of 30, 19 of 20
``signoff/pending``                         five rows of the grade       empty
==========================================  ===========================  ===========================

The base and ECO revisions' scores did not move: the hold changes when the
decoder takes words in one run, and the counts of covered lines and branches
and of caught mutants, with the same uncovered branch and the same
survivors, are as before. The layouts are release 1.2's (``signoff_ninth.rst``).
