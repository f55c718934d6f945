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

A stage copies the fan-in cones of the changed registers from the reference
netlist into the database (``eco/eco1_cones.py``), and ``eco/eco_stage.tcl``
then edits it in one session of the router:

1. Fill comes out whole. The new cells, nets and data connections are made,
   and the logic that only the old data inputs read is swept.
2. A register that the change drops (``u_enc.u_input.frame_start_q`` in
   change 2) is taken out once only its scan chain reads it, and the chain
   is closed around it.
3. New cells go to the median of the cells they connect to. Each new
   flip-flop is a scan flip-flop and takes the clock leaf net, the scan
   enable and the chain place of the nearest existing flip-flop that shares
   its clock in the reference netlist. It enters the chain just ahead of that
   flip-flop. No clock buffer or clock gate is added.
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

Counts from ``build/eco/layout/*_cells.txt``. Each stage is counted against
its own start.

==================================  ===========  ===========
figure                              11_eco1      12_eco2
==================================  ===========  ===========
changed registers                   16           36
new flip-flops                      8            68
dropped registers                   0            1
copied gates                        191          305
inverters at cuts                   31           8
cells from the repair               18           4
cells added                         248          385
cells removed                       28           123
cells resized or moved              0            0
nets routed again                   501          633
router's DRC and antennas           0 and 0      0 and 0
==================================  ===========  ===========

Slack in the router's timer on each stage's own extraction (the "before"
column of each stage reads its start's SPEF):

=======================  ==========  ==========  ==========
check                    10_final    11_eco1     12_eco2
=======================  ==========  ==========  ==========
setup WNS, SS            +19.0 ps    +18.7 ps    +18.7 ps
hold WNS, FF             +9.4 ps     +9.4 ps     +9.4 ps
encoder cap register     +374.8 ps   +292.7 ps   +288.2 ps
decoder cap register     +165.0 ps   +99.9 ps    +99.0 ps
decoder zero flags                   +118.3 ps   +118.3 ps
=======================  ==========  ==========  ==========

The decoder's cap register kept 25.1 ps in the rehearsal on the placed
database. On the routed database its worst path starts at the parser's
``read_slot[0]``, passes the budget loop's adders to ``take`` (fan-out 46 on
``rebuffer10998``) and ends in two copied gates of the cap select, with
99.9 ps to spare. The setup repair resized 37 of the new cells, 30 of them
to another threshold voltage, and put 15 buffers on the new nets, so the
path is not thin and was left as it is::

    46   29.6   65.6   41.2 1015.7 v rebuffer10998/Y (INVx4_ASAP7_75t_SL)
     1    6.0   37.4   64.4 1149.9 v eco1__152378_/Y (AO32x2_ASAP7_75t_SL)
     1    6.1   84.1   40.4 1190.4 ^ eco1__152403_/Y (NOR2x1_ASAP7_75t_SL)
                            99.9   slack (MET)

Equivalence
-----------

``make -f eco/eco.mk eco1-equivalence`` and ``eco2-equivalence`` prove each
stage's netlist against its patched RTL (``tools/eqcheck.sh``, scan held off,
scan outputs left out):

==========================================  ================================================
proof                                       verdict
==========================================  ================================================
11_eco1 against the change 1 RTL            EQUIVALENT (exit 0), 147,269 fill cells dropped
12_eco2 against the change 1 and 2 RTL      EQUIVALENT (exit 0), 147,161 fill cells dropped
10_final against the change 1 RTL           NOT-EQUIVALENT (exit 1), 13,982 points differ
==========================================  ================================================

The summary line of each proof::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; ... boxes, compared at their pins alone: 14

Sign-off and own checks
-----------------------

``signoff run signoff/tulip_fbc_eco.toml -D change=eco1 -D stage=11_eco1 -j 4
--only frozen,slack,equiv,goals`` on the first stage passed frozen (7 of 7,
with the 8 new sinks and 28 removed cells excepted), equiv (6 of 6) and
slack (36 of 36, setup +26.4 ps and hold +9.4 ps), with ``cells_added``
246, ``cells_removed`` 28 and ``cells_moved`` 0. Its goals item
``eco_cells`` passed at 246. The other goals need figures that only a whole
run measures. That run was made on a first form of the stage, which added
246 cells where the final one adds 248, and it was not repeated.

``signoff run signoff/tulip_fbc_eco.toml -j 4 --only
frozen,slack,equiv,goals --out build/so_eco_partial`` on the ECO revision
(12_eco2) passed frozen (7 of 7, with 77 sinks and 151 removed cells
excepted), equiv (6 of 6) and slack (36 of 36, setup +26.4 ps at SS and hold
+9.4 ps at FF), with ``cells_added`` 633, ``cells_removed`` 151,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 1,316. Its goal
``eco_cells`` failed::

    fail eco_cells: 633 (at most 400)

``make -f eco/eco.mk eco-checks`` runs the project's own checks on the last
stage. On 11_eco1 and on 12_eco2 the scan shift through all 17 chains, the
four-state run, the threshold voltages (6.5% SLVT), the clock report and the
floorplan check (20 of 20) passed.

Misses and what was not run
---------------------------

* Both changes together add 633 cells (248 and 385), against the 400 that
  the specification allows for cells added and moved. Change 2 alone adds
  385: 68 flip-flops (the live count and flag, the completed-frame copy, 17
  bits of the held snapshot and 17 ring-side bits), 305 copied gates and 8
  inverters. The goal ``eco_cells`` of ``signoff/tulip_fbc_eco.toml``
  therefore fails, and change 2 needs a smaller structure.
* The change 2 patches are those of the change's own branch at the time of
  this run, taken as they stood. If they change, the stage, the
  ``[frozen]`` exceptions (``make -f eco/eco.mk eco-frozen``) and this record
  must be made again.
* The change detection of ``eco/eco1_cones.py`` first missed
  ``u_config.enc_count[15:13]``, whose next state differs from the base's
  only when the lower 13 bits are all ones, which no random word reached. A
  register that reads a dropped or new register now counts as changed.
  Other changes that random words cannot reach are still found only by the
  equivalence proof.
* No gate-level simulation of either stage, no bench run on the patched
  copies and no whole sign-off run of the ECO revision were made here. The
  checks that the partial runs left out (among them lock, design, bench,
  rtl, crossings, routing, drc, lvs and ir) are unchecked on the ECO
  revision.
* The extraction of every stage is the router's own. Hold at the SRAM inputs
  rests on their typical-only timing views and is an estimate.
