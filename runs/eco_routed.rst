Late changes on the routed database
===================================

The ECO revision is made by ``make -f eco/eco.mk eco`` from the frozen
base's routed database ``build/layout/10_final.odb`` (RTL and flow of commit
cab0e9d, setup slack +19.0 ps at SS and hold +9.4 ps at FF in the router's
timer). Each change is a stage on a copy of that database, and each stage
writes its database, DEF, GDS, SPEF, netlist and chain table in
``build/eco/layout``:

=========  ================  ===========================================  ========================
stage      start             reference netlist                            patches
=========  ================  ===========================================  ========================
11_eco1    10_final          synthesis of ``build/eco/eco1/project``      change 1
12_eco2    11_eco1           synthesis of ``build/eco/eco2/project``      change 1, then change 2
=========  ================  ===========================================  ========================

Stages
------

A stage takes an edit list, the new cells with their connections and the pins
of existing cells that move to new nets, and ``eco/eco_stage.tcl`` applies it
in one session of the router. The edit list comes from one of two scripts:

* ``eco/eco1_gates.py`` and ``eco/eco2_gates.py`` (the default, ``ECO1_EDIT``
  and ``ECO2_EDIT`` at ``gates``) map each change by hand into cells of the
  kit. They find the existing nets that they need by register names and by
  their function on random words, reuse the existing select logic, and take
  the flip-flops' inverted outputs, so that few inverters are needed. Each
  simulates the next state of every changed register against the synthesis
  of the patched RTL before it writes the list.
* ``eco/eco1_cones.py`` (``cones``) copies the fan-in cones of the changed
  registers from the synthesis of the patched RTL.

The session then works as follows:

1. Fill comes out whole. The new cells, nets and data connections are made,
   and the logic that only the old data inputs read is swept.
2. A register that the change drops (``u_enc.u_input.frame_start_q`` in
   change 2) is taken out once only its scan chain reads it, and the chain
   is closed around it.
3. New cells go to the median of the cells they connect to. Each new
   flip-flop is a scan flip-flop and takes the clock leaf net, the scan
   enable and the chain place of the nearest existing flip-flop that shares
   its clock in the reference netlist. It enters the chain just ahead of that
   flip-flop and is placed beside it, and the new logic is placed again
   between the flip-flops and their loads. No clock buffer or clock gate is
   added.
4. Every existing cell is locked while the new cells are legalized and
   repaired. Setup and hold are repaired with the existing cells and every
   net whose pins did not change marked untouchable, so the repairs size and
   buffer only the change.
5. Global routing is incremental. The wires of every net whose pins changed
   are removed, and the detailed router routes them again.
6. Fill goes back, and the stage writes its views, extracts the wires and
   reports both corners, the clocks, the chain table and its cell counts.

Results
-------

Runs eco-1 and eco-2 copied the cones of both changes. Together they added
633 cells, against the 400 that the specification allows for both changes,
so both changes were mapped by hand, which runs eco-3 and eco-4 made (commit
c9baae3, base layout of route-7). Counts from
``build/eco/layout/*_cells.txt``, each stage against its own start:

==================================  ===========  ===========  ===========  ===========
figure                              eco-1        eco-2        eco-3        eco-4
                                    (cones)      (cones)      (gates)      (gates)
==================================  ===========  ===========  ===========  ===========
stage                               11_eco1      12_eco2      11_eco1      12_eco2
new flip-flops                      8            68           8            68
cells of the edit                   230          381          141          207
cells from the repair               18           4            9            2
cells added                         248          385          150          209
cells removed                       28           123          0            1
cells resized or moved              0            0            0            0
pins moved to new nets              16           36           60           22
router's DRC and antennas           0 and 0      0 and 0      0 and 0      0 and 0
==================================  ===========  ===========  ===========  ===========

With the gate edits the ECO revision adds 359 cells and moves none. The
first change's 141 cells are 8 flip-flops and mostly AOI22, AND4, MAJ and AO22
gates: the compares of the carry cap with half the nominal and, for a frame's
first segment, with the fixed half of each ratio, and the zero flags. Its 9
repair buffers isolate existing nets that the new gates load (the decoder's
``take`` tree, ``next_scaled_q`` and the index bits). The second change's 207
cells are 68 flip-flops, one OAI22 hold multiplexer for each of the 51 bits
that hold (the completed-frame copy, the held word and the ring-side bits), a
carry chain with an XNOR2 and an AOI21 for each bit of the count, and two
cells for each bit of the ring node's read. Its only removed cell is the
input's ``frame_start_q``, whose loads move to an existing net that holds its
complement.

Slack in the router's timer on each stage's own extraction:

=======================  ==========  ==========  ==========  ==========  ==========
check                    10_final    eco-1       eco-2       eco-3       eco-4
=======================  ==========  ==========  ==========  ==========  ==========
setup WNS, SS            +19.0 ps    +18.7 ps    +18.7 ps    +18.9 ps    +18.9 ps
hold WNS, SS             +29.2 ps                            +29.2 ps    +18.1 ps
hold WNS, FF             +9.4 ps     +9.4 ps     +9.4 ps     +9.6 ps     +5.2 ps
encoder cap register     +374.8 ps   +292.7 ps   +288.2 ps   +156.1 ps   +156.9 ps
decoder cap register     +165.0 ps   +99.9 ps    +99.0 ps    +130.0 ps   +129.9 ps
encoder zero flags                   n/a         n/a         +345.8 ps   +342.6 ps
decoder zero flags                   +118.3 ps   +118.3 ps   +144.8 ps   +145.0 ps
=======================  ==========  ==========  ==========  ==========  ==========

The decoder's cap register kept 25.1 ps in the rehearsal on the placed
database. After routing it keeps 130.0 ps with the gate edit. Its worst path
runs from the decoder's ratio through the compare of the frame's carry cap
with the fixed half of each ratio to ``cap_q[4]``.

Hold at FF falls from +9.4 to +5.2 ps in eco-4. The worst path is an
existing scan path, ``u_enc.u_budget.mode_length_q[1]`` to the scan input of
``u_enc.valid_q[11]``, flip-flop to flip-flop with no cell between them. The
clock leaf of ``valid_q[11]`` took new flip-flops of the count, which delays
it, and the stage's repairs may not touch existing cells. New flip-flops are
dealt over the leaves of their stage, at most five to a leaf; a trial that
put 16 held status bits on one leaf of eight sinks cost 13 hold buffers.

Clock leaves of the new flip-flops
----------------------------------

Dealing the new flip-flops over the leaves did not keep them near those
leaves. Each was placed at the median of its data, up to 78 um from the
registers of the leaf that took it (12 of the count's 17 flip-flops more than
50 um). The leaf's wire to such a sink delays every register on it. ``make -f eco/eco.mk eco-leaf-arrivals`` reads the clock arrival at FF
of the registers on each leaf against the base:

==========================  ==========  ==================  ==================
leaf                        registers   latest, eco-4       latest, eco-6
==========================  ==========  ==================  ==================
``clknet_leaf_217``         13 -> 17    +13.2 ps            +1.8 ps
``clknet_leaf_272``         12 -> 16    +11.9 ps            +1.8 ps
``clknet_leaf_218``         13 -> 15    +11.6 ps            +1.0 ps
``clknet_leaf_295``          8 -> 12    +11.0 ps            +2.2 ps
``clknet_leaf_221``         11 -> 13    +10.8 ps            +0.8 ps
``clknet_leaf_230``          8 -> 11    +10.0 ps            +1.7 ps
``clknet_leaf_268``         14 -> 19    +6.3 ps             +2.6 ps
==========================  ==========  ==================  ==================

Since commit 3edfdfe each new flip-flop is placed beside the register whose
leaf it takes, and the new logic is placed again between the flip-flops and
their loads. Runs eco-5 (``11_eco1``) and eco-6 (``12_eco2``) are the stages
made so, on the same base. The data wires grow instead of the clock wires, and
the repairs bought the longer nets with 6 more buffers:

=======================  ==============  ==============
check                    eco-3, eco-4    eco-5, eco-6
=======================  ==============  ==============
cells added              150 + 209       152 + 213
setup WNS, SS            +18.9 ps        +18.8 ps
hold WNS, FF             +5.2 ps         +9.4 ps
core clock skew, SS      35.4 ps         28.1 ps
router's DRC, antennas   0, 0            0, 0
=======================  ==============  ==============

Both stages were proved equivalent to their patched RTL again, as below.

Equivalence
-----------

``make -f eco/eco.mk eco1-equivalence`` and ``eco2-equivalence`` prove each
stage's netlist against its patched RTL (``tools/eqcheck.sh``, scan held off,
scan outputs left out). The figures are those of eco-3 and eco-4, made again
with the cell names of the next section; eco-1 and eco-2 were proved the same
way, and the base's netlist against the change-1 RTL was seen to fail:

==========================================  =======================================================
proof                                       verdict
==========================================  =======================================================
11_eco1 (eco-3) against the change 1 RTL    EQUIVALENT (exit 0), 147,270 fill and tap cells dropped
12_eco2 (eco-4) against the change 1 and    EQUIVALENT (exit 0), 147,191 fill and tap cells dropped
2 RTL
10_final against the change 1 RTL           NOT-EQUIVALENT (exit 1), 13,982 points differ (eco-1)
==========================================  =======================================================

The summary line of each proof::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; ... boxes, compared at their pins alone: 14

Outside the changed registers the ECO revision's logic is that of the base.
The sign-off configuration's ``[frozen]`` table keeps ``logic`` against the
base's routed DEF, which allows only sizes, buffers, inverter pairs and swaps
of like pins to differ, and excepts by name the registers whose next state the
changes alter (both allocators' ``cap_q``, the configuration crossing
``u_config``, the ring node's ``data_reg``), the new and removed registers and
the 41 existing registers whose scan input moved to a new neighbour.
``signoff run signoff/tulip_fbc_eco.toml --only frozen`` passed 8 of 8 items
with 161 changes allowed by these exceptions.

Cell names
----------

A first whole sign-off run of eco-4 stopped in its netlist reader on a cell
named like its output net (``eco1_dec_after_spend_zero``), which the edit
scripts gave to both, and a second failed parasitics on 228 nets, each with
a pin of a new register::

  fail SS: 228 of 103404 loaded nets have no or partial parasitics (unrouted
    or open?): _005893_, _005919_, _007117_, _007122_, _007791_ and 223 more

The synthesis names registers with plain brackets
(``head_zero_q[2]$_DFFE_PP_``), while the database holds the flow's own
registers with escaped ones (``pending_data_q\[11\]$_DFFE_PP_``). The
extraction that sign-off reads back from the DEF then names a new register's
pins in a form that its timing session does not find, although the wires
reach them: the router's own extraction had every pin, and lvs passed 7 of 7
on that layout. The edit scripts now name each cell apart from its net
(``eco1_g_*``, ``eco2_g_*``), and the stage escapes the brackets of every
instance name of the edit lists. The parasitics check of the first stage
then passed 3 of 3.

Sign-off of the ECO revision
----------------------------

Run signoff-eco-1 is ``signoff run signoff/tulip_fbc_eco.toml --record -j 14``
on eco-4 (commit 4b8a459, the layouts of the main checkout), in 33 minutes on
14 cores. It ended ``SIGNOFF PASS`` with 29 checks passed, and wrote its
figures into ``runs/signoff.csv`` under ``tulip_fbc_eco``::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  frozen       8 of 8 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tulip_fbc_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

=====================================  ================  ==================  ==================
figure                                 base (signoff-5)  ECO (signoff-eco-1)  ECO (signoff-eco-2)
=====================================  ================  ==================  ==================
setup slack, func, SS / TT / FF        +26.6 / +230.7 /  +26.6 / +230.9 /    +26.6 / +230.4 /
                                       +301.4 ps         +301.5 ps           +301.7 ps
hold slack, func, FF / TT / SS         +9.4 / +16.7 /    +4.3 / +10.4 /      +9.4 / +16.7 /
                                       +29.3 ps          +16.3 ps            +29.3 ps
setup slack, shift, SS                 +4,427 ps         +4,313 ps           +4,325 ps
port registers from the mean, SS       16.1 ps           15.9 ps             16.1 ps
clock slew at TT                       27.7 ps           50.7 ps             29.5 ps
clock skew                             28.5 ps           36.0 ps             28.6 ps
power at the workload                  101.7 mW          101.7 mW            101.6 mW
static drop, VDD / VSS                 1.83% / 2.70%     1.83% / 2.69%       1.83% / 2.69%
cells added + moved (goal 400)         n/a               359 + 0             365 + 0
cells removed, resized                 n/a               1, 0                1, 0
flip-flops                             16,030            16,105              16,105
synthesized cells                      83,526            84,041              84,041
placed cells, utilization              98,309, 50.5%     98,667, 50.6%       98,673, 50.6%
mutants caught, all / control          96.7%, 100%       100%, 95.0%         100%, 95.0%
lines and branches covered             100%, 99.8%       100%, 99.8%         100%, 99.8%
=====================================  ================  ==================  ==================

In signoff-eco-1 the changes cost hold margin and clock slew, both inside
their limits: the new flip-flops at their data's median loaded their leaves
with wire, hold at FF fell from +9.4 to +4.3 ps on scan paths into them, and
the worst clock slew at TT rose from 27.7 to 50.7 ps against a limit of 60 ps.
Run signoff-eco-2 is ``signoff run signoff/tulip_fbc_eco.toml -j 8`` on eco-6
(commit 3edfdfe, the layouts of the main checkout, not recorded), in 51
minutes. It ended ``SIGNOFF PASS`` with 30 checks passed, its record check
passing 20 of 20 against signoff-eco-1's figures. With the flip-flops beside
their leaves, hold at FF is the base's +9.4 ps again, now on the decoder
allocator's scan path ``triple_q[0]`` to ``division_phase_q[1]``, and the
worst clock slew is 29.5 ps, at ``u_config.status_hold[49]``.

The first change alone
----------------------

Run signoff-eco1 is ``signoff run signoff/tulip_fbc_eco.toml -D change=eco1
-D stage=11_eco1 -j 10`` on eco-5 (commit e42af2a), in 43 minutes. It passed
28 checks and failed two::

  FAIL  frozen       7 of 8 items passed
        fail listed: 107 frozen.except names that match no change: u_config.*,
          u_ring.data_reg*, u_enc.u_input.frame_start_q*, ... and 102 more
  FAIL  record       18 of 20 items passed
        fail eco_cells: 152, recorded as 359 (within 7.18)
        fail excepted_endpoints: 328, recorded as 396 (within 0.02)

The frozen table held the exceptions of both changes, and those of the second
match nothing in the first stage. Since commit dadd7da each change has its own
table (``signoff/tulip_fbc_eco1.frozen.toml``, ``tulip_fbc_eco2.frozen.toml``),
which the configuration's ``change`` variable picks, and the frozen check of
the first stage alone (frozen-eco1) then passed 8 of 8 items. The record
check compares every run of this configuration with the ECO revision's row of
``runs/signoff.csv``, so the first change alone fails it on its own cell count
and exception count, which differ by design. Its figures: setup +26.6 ps at
SS, hold +9.4 ps at FF, clock slew 29.1 ps at TT, 152 cells added and none
moved, mutants 100% and 95% (the same surviving control mutant as the ECO
revision, proved above in ``doc/verification.rst``).

Misses and what was not run
---------------------------

* The stage's repairs leave existing cells alone. The new sinks still delay
  the registers of their leaves by up to 2.6 ps at FF (eco-6), which was not
  repaired.
* The frozen check keeps the logic of everything but the registers that the
  changes alter; within ``u_config`` it allows any change, since the second
  change reworks its status snapshot.
* The first change alone (eco-5) was judged by a whole run that failed
  frozen on the second change's exceptions and record on the revision's
  figures; frozen alone passed with its own table, and the whole run was not
  repeated.
* The extraction of the stages is the router's own. Paths through the SRAMs
  rest on their typical-only views and are estimates.
