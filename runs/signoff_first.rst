First whole sign-off run
========================

Run signoff-1 is one whole ``signoff run signoff/tulip_fbc.toml`` on the
layout of route-2 (RTL ebb79f1, flow 2b34dbb), in 70 minutes on 8 cores. It
ended ``SIGNOFF FAIL``: 24 checks passed, five failed (ir, drc, slack, sdc,
record), and frozen, antenna, rebuilt, levels and faults had nothing to judge.

Lines from the report::

  PASS  bench        15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  slack        42 of 45 items passed
    fail output_setup/shift/SS: -0.44376 ns (at least 0), ring_rst_n to
      ring_out_valid; 5 of 410 endpoints miss
  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 3.525 % (at most 3), 24.7 mV at rebuffer5204 (196.02, 104.49)
    fail drop/VSS: 3.7947 % (at most 3), 26.6 mV at clkbuf_4_12_0_core_clk
      (147.906, 9.72)
  FAIL  drc          3 of 4 items passed
    fail rule/V8.S.1-2: 8368 of 'Min. spacing between V8 : 57.nm'
  FAIL  sdc          19 of 21 items passed
    fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns

=====================================  ==============
figure                                 signoff-1
=====================================  ==============
setup slack, func, SS / TT / FF        +47.0 / +217.5 / +306.5 ps
hold slack, func, FF / TT / SS         +6.1 / +15.1 / +25.4 ps
clock skew, port skew                  41.5 ps, 27.1 ps
clock slew at TT                       31.4 ps
power at the workload                  101.6 mW (macros 63.8 mW)
static drop, VDD / VSS                 3.53% / 3.79%
placed cells, utilization              96,509, 51.0%
lines and branches covered             100%, 99.8%
mutants caught, all / control          93.3%, 100%
=====================================  ==============

Diagnosis and the fixes that followed:

* slack: in shift mode ``test_mode`` passes the raw resets straight to the
  gates that force the port valid and ready signals low, so a path runs from
  an input port to an output port with 5 ns of budget on each side of a 10 ns
  period. The tester holds both resets inactive while it shifts, so the shift
  constraints now hold them at 1 by case analysis, with that reason.
* sdc: the specification gives the scan ports no budget in func, where they
  carry no traffic. The configuration now holds them to the budgets that the
  func constraints give them, half the period of each chain's clock.
* drc: the core grid's M2 to M9 via stacks and the M8 mesh's M8 to M9
  connections put via arrays on the same spots, with cuts 17 nm apart. This
  goes to the power grid script.
* ir: the drop peaks at 3.5% and 3.8% against 3%. Each bump was given to the
  analysis as one point on its M9 strap, while a bump feeds its whole pad; the
  worst VSS point lies at the bottom edge near the FIFOs. This goes to the power
  grid and its sources.
* record: no row existed in ``runs/signoff.csv``; the next whole run is made
  with ``--record``.

What the command's notes leave unchecked: paths through the SRAMs rest on
their typical views (estimates), one set of RC rules serves every corner, the
shift mode is not searched for crossings, and 12 of 49,407 compare points of
the rtl check rest on 20,000 random cycles instead of a proof.
