Layouts of revision 2
=====================

Revision 2 of the RTL adds coded sections with a shift, a configuration armed
for each half, reset assertion through the synchronizers, the ring node's wait
for an idle cycle after its reset, and an allocator that holds the next
nominal in a register. Four layout runs and one partial sign-off run took it to
the layout that was signed off in run signoff-3. Each run is the whole flow,
``make build/layout/10_final.odb`` at 8 threads, unless stated.

place-2: stopped at global placement
------------------------------------

The first netlist of revision 2 (merge commit 18d1bb0, allocator of eeed292)
stopped at the flow's constraint check before global placement::

  Error: global_place.tcl, 16 constraints leave gaps:
  Warning: There are 2 unconstrained endpoints.
    u_core_reset.first_stage$_DFF_P_/D
    u_ring_reset.first_stage$_DFF_P_/D

The raw resets now reach only the data input of their synchronizers' first
stages. Their maximum delay was set from the ports, but a port without an
input delay has no launch clock, so the timer leaves the endpoint
unconstrained. Commit 2146fce gives both reset ports an input delay of 0 on
their own clock beside the maximum delay of one period, and the configuration
gives them a port budget of 0 in func mode with that reason.

route-4 and the partial sign-off run
------------------------------------

With that fix the netlist routed with setup +23.7 ps at SS and hold +6.3 ps
at FF in the flow's report. ``make checks`` failed its four-state check::

  enc_cmp_sof     unknown in 1 samples, first at 2.1 ns  FAIL
  dec_pix_sof     unknown in 1 samples, first at 2.1 ns  FAIL
  FAIL xcheck: enc_cmp_sof, enc_cmp_eol, dec_pix_sof, dec_pix_eol

The check sampled from the second falling edge, which suited a reset that
acted at once. Ready and valid now fall after the second rising edge and the
other control registers clear at the third, so commit c38cd6c starts sampling
at the third falling edge of each clock. The check then passed, and
``make checks-fault`` still showed it failing on a cut output.

A sign-off run of every check but the bench, coverage, mutants, ir, drc and
the exceptions audit (``--only`` with the other 19 checks) then passed 16
checks and failed two::

  FAIL  gatesim      0 of 24 items passed
    fail synth/test=ratios,seed=1: fails from seed3: BENCH FAIL, after: ERROR
      at cycle 1: dec_pix_valid or its segment changed before the transfer
  FAIL  sdc          21 of 22 items passed
    fail pending/*: nothing fails under the pending row tulip_fbc:sdc:*:
      remove the row

From a random or all-ones start a netlist drives arbitrary handshakes until
the synchronized reset has acted, and the bench judged a held valid from the
first edge. Commit 8af77bb judges it once the first reset has acted, and a
gatesim run then passed 24 of 24. The sdc row went out of
``signoff/pending``.

route-5: hold after detailed routing
------------------------------------

With the allocator of commit cc53386 the flow's report gave setup +17.6 ps at
SS but hold only +2.3 ps at FF, where hold repair on global routes keeps a
margin of 5 ps. Detailed routing had taken about 3 ps of it, so commit 447151a
raises that margin to 10 ps.

route-6: the layout signed off
------------------------------

route-6 is the netlist of route-5 with the hold margin of 447151a and the
power grid of fcde259 (one V8 array at each M8/M9 crossing, run grid-1).

=================================  =========  =========  =========
figure (flow's reports)            route-4    route-5    route-6
=================================  =========  =========  =========
setup WNS at SS                    +23.7 ps   +17.6 ps   +17.9 ps
hold WNS at FF                     +6.3 ps    +2.3 ps    +7.0 ps
placed cells (taps and macros      97,926     97,965     98,165
aside)
utilization after placement        50.5%      50.5%      50.5%
gcell edges over the adjusted      193        160        173
capacity after global routing
router markers                     31,162     31,162     2
=================================  =========  =========  =========

No run overflowed global routing: every gcell edge over the capacity that the
layer adjustment leaves still had free tracks. The router's markers of route-4
and route-5 are the V8 spacing of the old grid and two M4 spacing markers
between VDD and VSS at y = 108.2 um, where the SRAMs' grids meet the core rails.
Those two remain in route-6.

The outline came from the synthesized area as before: core 285.98 by
187.92 um, die 294.62 by 196.56 um, 45.6% at the floorplan. Commit f4602c9
keeps that core size fixed for later netlists, and a floorplan run with it gave
the same DEF.
