Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below gives the failing case that was worked through the plan, its
severity, the fix that the specification now carries, and the test or run that
covers it. A finding whose test or run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Uncapped carry. At 2:1 a line of zero sections banks about 15,000 bits
       of carry, and the noisy half that follows codes 537-bit sections. The
       packer and parser move one word a cycle, so the line takes about 366
       cycles and the decoder underruns.
     - serious
     - The carry into each segment is capped by ``carry_cap`` (reset value and
       limit 128), so no budget exceeds 256 bits.
     - Bench run ``workload`` (flat then noisy lines, cheap then detailed half
       lines) with ``enc_line_cycles`` and ``dec_line_cycles``; cases
       ``carrycap`` and ``carrycap64``; budget assertions in the allocator and
       loops.
   * - 2
     - Floored nominals overflow the slot. At 4:1 with 126 zero-spend segments
       and 126 busy ones the nominals add up to 18,636 bits against 15,360.
     - serious
     - The four fixed nominals and the least nominal of every other segment
       are set aside first, and only the remainder is scaled, rounding down,
       with S = 0 when the previous spend is zero.
     - Cases ``zerospend2``, ``zerospend3``, ``zerospend4``; the bench's slot
       check on every line; the nominal-sum assertion.
   * - 3
     - Whole slots into the decoder. A flat 2:1 line has 4 data words in a
       240-word slot; the parser learns where the data ends only after the
       last section, and the FIFO fills.
     - serious
     - The links carry only data words. The memory port keeps each line's word
       count and returns only those words, with ``dec_cmp_eol`` on the last.
     - The bench's memory-port model; ``dec_line_cycles`` on the flat lines of
       the workload; the integration requirement in the specification.
   * - 4
     - The latency figure counted queueing behind earlier segments.
     - serious
     - Latency counts from the later of the completing word's acceptance and
       the predecessor leaving D4.
     - ``dec_latency_cycles`` over the workload; the starved-input run.
   * - 5
     - Flat areas never leave escape: a black frame at 4:1 escapes on every
       line.
     - serious
     - A flat mode sends one 30-bit pixel for a segment of eight equal
       pixels; the least nominal is 32 bits so it always fits.
     - Cases ``flat2``, ``flat3``, ``flat4``, exact from the second line.
   * - 6
     - Short lines read the line above too early, and a parse stall puts a
       read and a write on one single-port SRAM in the same cycle.
     - serious
     - Widths start at 128 pixels. Writes have priority, reads keep one pair
       ahead, and a read of a pair is held until the pair is written.
     - Case ``short`` with random output stalls; the line buffer's
       read-before-write assertion.
   * - 7
     - Stale zero-spend flags on a frame's first line with the first late
       change.
     - serious
     - The first line of a frame reads nothing from the spend memory, and the
       late change treats every spend as nonzero there.
     - Gate-level runs from three random starts and all ones (sign-off
       gatesim, 22 of 22 in run signoff-1); case ``frames3``. With the late
       change, its patched bench's case ``zerohead`` (``eco/``).
   * - 8
     - A reset of one domain alone depended on history.
     - serious
     - After a core reset the core loads the armed configurations before it
       becomes ready. A ring reset posts nothing, so the core keeps the
       configurations that it holds (finding 16).
     - Bench runs ``core_reset`` and ``ring_reset``, each reset alone after
       odd and even numbers of ring writes.
   * - 9
     - The first ring beat after a ring reset was promised but dropped.
     - minor
     - The node is in reset for two ring cycles after the release and then
       takes the first packet that follows an idle cycle (finding 18).
     - Ring reset run: beats sampled at the first two edges after the
       release are ignored, and the first packet after an idle cycle is
       taken.
   * - 10
     - A core reset in mid-transfer completed a beat on the resetting edge.
     - minor
     - Ready and valid at every port fall just after the second clock edge
       of the reset, one edge before the logic behind them is reset
       (finding 17).
     - Core reset run with a check that no transfer completes during reset,
       and an access in the first cycle after it; run ``reset_edges``.
   * - 11
     - The first late change did not fit the reserved slack inside the loop.
     - serious
     - The base loop compares the carry with a registered cap, and the late
       change alters only what loads the cap register. The allocator forms
       each nominal a segment ahead and holds it in a register, so that load
       starts from registers.
     - ``runs/eco1_rehearsal.rst``: on the allocator of commit cc53386 the
       change keeps the loops within 22 ps of their slack at placement, and
       the cap registers keep 205.9 ps (encoder) and 82.7 ps (decoder). A
       first rehearsal on the older allocator missed by 96 to 117 ps.
   * - 12
     - The stage budget assumed SLVT flops.
     - serious
     - The budget is restated for LVT scan flops, and the packer takes one
       merge level a stage.
     - Runs place-1 and signoff-1: func setup +47.0 ps at SS with scan
       flip-flops and clock gates; SLVT at 4.8% of the cells
       (``scripts/vt_share.py``).
   * - 13
     - Sign-off adds the specification's SRAM power to the power that the
       SRAMs' Liberty already states.
     - minor
     - The grid is designed for the sum, and the drop it gives is an
       estimate on the conservative side.
     - Sign-off ir check in run signoff-1: 3.53% on VDD and 3.79% on VSS
       against 3%, open.
   * - 14
     - Near-flat content never leaves escape. At 2:1 a picture whose
       components alternate 700 and 701 escapes on its first line and is
       rebuilt as 688. Every later line then has residuals of 12 or 13,
       which cost at least 6 bits a sample at any k, so it escapes to 688
       again, for good. At 4:1 only two or three bits survive.
     - serious
     - A coded section carries a shift of 0 to 7 in its header and codes the
       residual between sample and prediction both cut to their upper bits.
       The encoder takes the shift from the section above: one less than a
       coded section's, and below the bits that an escape dropped. Each
       line then refines the one above.
     - Model tests ``NearFlat`` at 2:1, 3:1 and 4:1 on 2,048 pixels (exact
       from lines 6, 7 and 8); cases ``nearflat2``, ``nearflat3`` and
       ``nearflat4`` in the bench's directed run.
   * - 15
     - A blank line starves the next. With nominals that follow the spend
       alone, a line under a line of zero sections gets 32 bits a segment
       and cuts a busy line to one or two bits a sample.
     - serious
     - Already handled: the nominals follow the section length, spend + 2,
       so a blank line gives every segment the nominal A. One busy segment
       above still takes only its share up to 128 bits, and about 7,200
       bits of the line go unshared (open, not a fault of the budget).
     - Model tests ``BlankLine``; case ``blankline2`` in the bench's
       directed run.
   * - 16
     - A configuration change corrupts stored frames. The decoder still
       reads frame N while the encoder starts frame N+1 at a new ratio, and
       one shared configuration made the decoder parse frame N at the new
       budget. A ring reset did the same by posting its reset values.
     - serious
     - RATIO, SEGMENTS and CARRY_CAP only stage. A write to ARM copies them
       into the armed configuration of the encoder, the decoder or both, and
       each half applies its own at its next start of frame. A ring reset
       posts nothing.
     - Bench run ``split_config``: the encoder codes at 3:1 while the
       decoder decodes a stored 2:1 frame, with a ring reset in the middle
       of both.
   * - 17
     - A reset assertion is not timed. core_rst_n falling shortly before an
       edge forced ready and valid low at once, inside the neighbour's
       sampling window, while the encoder could still drop the beat on that
       edge. Timing analysis has no launch clock for that change.
     - serious
     - Each reset synchronizer passes assertion as well as release through
       its two stages. Ready and valid fall just after the second edge and
       the logic behind them is reset at the next, so outputs change only
       after a clock edge.
     - Bench run ``reset_edges``: both resets dropped between edges with
       traffic flowing; every ready and valid output is checked to change
       only at its own clock edge, to fall after the second edge, and to
       complete no transfer from the third edge on.
   * - 18
     - A packet cut by a ring reset puts the node out of step. With a header
       in the second ring cycle after the release and its data beat in the
       third, the data beat was taken as a header.
     - serious
     - After its reset the node neither takes nor copies a beat until it has
       seen a cycle without a valid beat.
     - Bench run ``reset_edges``: both cut-packet cases are dropped whole and
       the next packet is executed.

Late changes
------------

The escaped-segment count's behaviour and the plan for both late changes on
the routed database were reviewed the same way, against the requirements, the
specification and the change plan alone, before either change was laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The two changes do not fit 400 cells. The plan's 68 flip-flops of the
       count, each with a hold multiplexer, a 16-bit counter and the read
       multiplexer come to about 181 cells, and the first change took 237
       on the placed database, 418 together before any repair.
     - serious
     - Both changes are hand-mapped gate edits on the routed database
       (``eco/eco1_gates.py``, ``eco/eco2_gates.py``) that reuse the existing
       logic and the flip-flops' inverted outputs, in place of fan-in cones
       copied from a new synthesis (248 and 385 cells). On the layout of the
       mended RTL they add 169 and 221 cells, 390 together, and move none
       (eco-8).
     - Goal ``eco_cells`` of ``signoff/tulip_fbc_eco.toml``; run records
       eco-1 to eco-6 (``runs/eco_routed.rst``) and eco-8
       (``runs/odd_stall.rst``).
   * - 20
     - The encoder's snapshot mixes frames. If the flags and ENC_FRAMES were
       taken when the input takes ``enc_pix_sof`` and the count when the
       first segment leaves E8, a post in between pairs the flags of frame N
       with the count of frame N-1.
     - serious
     - Every encoder part of the snapshot is taken in the same cycle, when the
       frame's first segment leaves E8. The flags come from the input's
       register of the completed frame, which changes only at the next
       ``enc_pix_sof``, at least 16 segments later.
     - Bench: ESCAPES and STATUS read after each directed case and each
       markers step of the ECO revision's cases.
   * - 21
     - Reads of STATUS and ESCAPES can pair two frames when a snapshot lands
       between the two packets.
     - minor
     - ``doc/interface.rst`` states that each read is whole and gives a read
       sequence bracketed by ENC_FRAMES.
     - Not tested; the order of two reads is the reader's.
   * - 22
     - ESCAPES and ENC_FRAMES describe different frames (ENC_FRAMES is n
       while ESCAPES is of frame n-1), and the first snapshot after a core
       reset describes no frame.
     - minor
     - Stated in ``doc/interface.rst``.
     - Bench runs ``core_reset``: ESCAPES reads 0 at the first frame after
       each core reset.
   * - 23
     - Back-pressure that holds the first segment of a frame between E1 and
       E8 holds the encoder's snapshot for as long as the stall lasts.
     - minor
     - Stated in ``doc/interface.rst``.
     - Bench run ``directed``: six stalls hold a frame's first segment 3 to 9
       stage advances after it was taken, and the snapshot is read during
       each stall and 5,000 cycles later.
   * - 24
     - A core reset after the input took ``enc_pix_sof`` and before that
       segment left E8 loses the snapshot of the frame before, which the base
       revision reports.
     - minor
     - Stated in the core reset row of ``doc/interface.rst``.
     - Bench runs ``core_reset``: a reset with the segment held two advances
       after it was taken; the older snapshot is read during the stall, in
       the reset and after it.
   * - 25
     - Splicing a new flip-flop into the nearest chain could join a ring_clk
       register to a core_clk chain.
     - serious
     - A new flip-flop takes the chain place of an existing flip-flop of its
       own clock and unit. The 17 ring-side bits join chain 16, which grows
       from 170 to 187.
     - Own scan shift check on the ECO layout (``make -f eco/eco.mk
       eco-checks``), all 17 chains with the lengths of the ECO chain table.
   * - 26
     - New sinks on one clock leaf make it late. Sixteen held status bits on
       one leaf of eight sinks cost 13 hold buffers in a trial.
     - minor
     - New flip-flops are dealt over the leaves of their stage, at most five
       to a leaf, and each is placed beside a register of its leaf. Placed at
       their data's median, up to 78 um from their leaves, they delayed those
       leaves by up to 13.2 ps at FF.
     - Slack and clocks checks of the ECO revision's sign-off run
       signoff-eco-4: hold at FF +8.4 ps as in the base, clock slew at TT
       35.9 ps at a new register of the first change (32.3 ps in the base).
       ``make -f eco/eco.mk eco-leaf-arrivals`` on eco-8's layout: no leaf
       later by more than 3.7 ps (``runs/odd_stall.rst``; 2.6 ps on the
       layout of ``runs/eco_routed.rst``).
   * - 27
     - No test plan for the count.
     - minor
     - Model, cases and bench patches of the second change
       (``eco/eco2_model.patch``, ``eco/eco2_bench.patch``).
     - Bench of the ECO revision: directed cases at every ratio and several
       widths, a frame cut short by ``enc_pix_sof``, core and ring resets and
       one frame of 66,048 escaped segments.
   * - 28
     - The moment that ends a count is named loosely, so an odd line's spare
       cycle could count a segment twice.
     - minor
     - A segment counts when the E8 stage is valid and the pipeline advances,
       which a bubble is not.
     - Bench: ESCAPES after the directed case ``odd`` (an odd nseg, with
       the line buffer's spare cycle) compared with the model.
   * - 29
     - The overflow flag could be read as gathering over frames.
     - minor
     - ``doc/interface.rst`` states that it belongs to the frame's snapshot.
     - Bench: the frame after the overflow reads bit 15 clear.
   * - 30
     - The first change's margin after routing is not known for either half.
     - minor
     - Both cap registers are reported after routing.
     - ``runs/eco_routed.rst``: encoder and decoder cap registers at SS.
   * - 31
     - The first change's assertion checks only that the cap stays within
       half the nominal.
     - minor
     - None in the RTL. The full rule is the model's, against which the bench
       compares every section and word.
     - Bench of the ECO revision, cases ``zerospend2``, ``zerohead`` and the
       ratio runs.
   * - 32
     - The new held bits of the crossing have no named constraint or
       crossing entry.
     - minor
     - They are bits of ``status_hold``, which the crossing entry and the
       clock-to-clock maximum delays already cover.
     - Crossings and constrained checks of the ECO revision's sign-off run.
   * - 33
     - The first change alone has no delivery path if its approval is
       withheld.
     - minor
     - The first stage is a database of its own (``11_eco1``), and
       ``signoff/tulip_fbc_eco.toml -D change=eco1 -D stage=11_eco1`` judges
       it. The ECO revision delivered is both changes.
     - Whole sign-off run of the first stage, signoff-eco1, with its frozen
       check repeated on its own table (``runs/eco_routed.rst``).
   * - 34
     - Registers that the second change leaves in place now load at the
       moment the first segment leaves E8 (the snapshot's toggle and held
       word), and the leaf rule covers only new flip-flops.
     - minor
     - They keep their own clock leaves, which are ungated core_clk leaves,
       so they load at any cycle; only their enable changed.
     - Bench of the ECO revision; slack and clocks checks of its sign-off
       run.
   * - 35
     - The interface document put the ECO revision's snapshot seven stage
       advances after ``enc_pix_sof`` is taken, as the first segment leaves
       E7. The RTL takes it one advance later, as the segment leaves E8 with
       its line buffer write: with the segment held after seven advances,
       ENC_FRAMES read 0x0020 for 0x0021 and ESCAPES 0x0067 for 0x00bc.
     - minor
     - The document states E8 and eight advances. The count and the snapshot
       move together, so every frame's count is whole either way; the RTL,
       its gate edit and the layout are unchanged.
     - Bench run ``directed``: stalls hold a frame's first segment in E8
       (seven advances) and beyond it (nine), and the snapshot is checked on
       both sides. The check failed on the RTL while it expected E7.

Speed grade 8533
----------------

The plan's section on speed grade 8533 was reviewed against the budgets before
the grade's implementation, and the grade's own runs added the findings from
39 on.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - The worst path is the allocators' scale division (``division_phase_q``
       to ``partial_q``), not the budget loops. On the base's layout it misses
       937.5 ps by 93 ps in the encoder and 110 ps in the decoder. It has
       exactly three cycles, and a fourth or a pipeline stage in the step makes
       a 2,048-pixel line 257 cycles long.
     - serious
     - The division of both halves is the path to close, by implementation
       first. Its only fallback is a faster step within the same three cycles.
     - ``runs/grade_8533.rst``: the division's worst endpoints by stage in
       runs grade-1 and grade-2, and its sign-off slack at SS, +31.1 ps in the
       decoder (signoff-8533-1). The goals check of the grade:
       ``bench_enc_line_cycles`` and ``bench_dec_line_cycles`` 256. The
       implementation closed it, so the step is unchanged.
   * - 37
     - The cell ceiling of 100,000 could be read as a bound on placed cells,
       with 98,673 placed in the ECO revision.
     - none
     - None. Sign-off holds the synthesized netlist to 1.5 times the ceiling.
     - The size check of the grade: 84,614 synthesized cells
       (signoff-8533-1).
   * - 38
     - A port-register window copied from the base (53 ps) would let a
       register 50 ps from the mean pass at 937.5 ps, where 5% is 46.9 ps.
     - minor
     - The grade holds port registers within 46.9 ps.
     - The clock report of the grade's layout at SS, TT and FF against
       46.9 ps (``make -f grade8533/grade.mk checks``), and sign-off's port
       skew, 15.9 ps at SS (signoff-8533-1).
   * - 39
     - The base's func constraints hold 1,066.7 ps in the clock, in both
       crossing bounds and in the core reset's bound, and 533 ps on the scan
       ports, so a grade that changed only the period would pass a 1,000 ps
       ring-to-core path.
     - minor
     - ``constraints/tulip_fbc_8533_func.sdc`` derives every one of those
       bounds from the grade's period.
     - The timing, sdc, constrained and exceptions checks of the grade
       (signoff-8533-1), and the constraints' lines in
       ``runs/grade_8533.rst``.
   * - 40
     - A drop estimate that scales the base's power by the clock alone leaves
       out SLVT leakage, and up to 28,000 SLVT cells would take VSS to about
       3.1 to 3.2%.
     - minor
     - The plan strengthens the straps for about 3.2% within the same bump
       sites if a rail passes 3%. The grade has 9.5% SLVT cells, and with the
       base's grid its drop is 2.12% on VDD and 2.87% on VSS, so the grid
       was not changed.
     - The ir check of the grade (signoff-8533-1). There is no figure after a
       grid change, since none was made.
   * - 41
     - The testbench measures the decoder's latency with a constant equal to
       the stages after D4, so a stage added after D4 would make the figure
       one cycle short.
     - minor
     - The grade keeps every pipeline as it is.
     - ``bench_dec_latency_cycles`` of the grade, 10 (signoff-8533-1).
   * - 42
     - In release 1.2 the testbench's ``split_config`` run needed the ARM
       write, which takes a fixed time on the 100 MHz ring, to land while the
       decoder replays a stored frame. At 937.5 ps the decoder finished the
       replay first, and the run stopped at its own check. The same RTL
       passed it at 960, 970, 1,000 and 1,066.7 ps, so the run tested its own
       timing, not the design.
     - minor
     - None in the design. Since release 1.2.1 the run reaches its ARM write
       by events: it holds the decoder's memory feed in the stored frame's
       second replay until the write's first beat is on the ring, so the
       write lands inside the replay at any core period
       (``doc/verification.rst``).
     - ``make split-config-periods``: the run passes on the grade's RTL at
       937.5, 1,200, 800 and 700 ps and on the base and ECO revisions' at
       1,066.7 ps, and release 1.2's form fails at 937.5 ps
       (``runs/split_config_periods.rst``); the grade's bench, coverage,
       mutant and gate-level checks in its sign-off run (signoff-9).
   * - 43
     - The GDS carried its write dates, so a rebuilt layout could not be
       compared with a released one byte for byte.
     - minor
     - The GDS is written without dates. Release 1.1's GDS, which has them,
       is compared record by record with the dates left out.
     - The rebuild of the base and ECO revisions in release 1.2's run.

Compact derivative
------------------

The plan's section on the compact derivative was reviewed against the budgets
before its implementation.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 44
     - An outline derived at 55% with round-to-nearest grids gives a die of
       48,173 um2 against the goal of 48,200 um2, and a synthesized cell area
       above about 11,670 um2 would round the core up one 2.16 um step to
       49,381 um2.
     - minor
     - The slot is a fixed die of 268.704 x 179.28 um, held by
       ``compact/settings.tcl`` from the first run, whatever the netlist's
       area.
     - The floorplan's printed utilization at the first synthesis, 55.5%
       (``runs/compact.rst``), the floorplan check's frozen outline, and the
       goals check on ``die_area_um2``, 48,173 um2 (signoff-compact-1).
   * - 45
     - The macros keep their area, so the cells' current density rises about
       1.36 times, and the base's grid and 50 um bumps would put the VSS peak
       at about 3.7%.
     - serious
     - Bump sites and straps designed for at least 26% less drop, with the
       drop read on the first routed layout before the grid is settled.
     - The ir check on the first layout with the base's grid, 3.04% on VSS
       (compact-ir-1), three grids compared (compact-grid-1 to -3), and the
       sign-off ir check with bumps at 37.5 um a rail, 1.39% on VDD and 2.20%
       on VSS, 27% less
       (signoff-compact-1).
   * - 46
     - The band below the line buffers was counted with the gap between the
       line-buffer rows in its free area. Without the gap the band runs at 61
       to 66%, above the base flow's placement density of 0.62.
     - serious
     - The band's own density is the congestion budget, the gap is open to
       every unit, and the global placement density is 0.70, above the
       band's figure.
     - Global placement and routing of each attempt with the router's
       overflow, the congestion map and the band's density: 58.2% in the
       band and 47.1% in the gap, no overflow (compact-1,
       ``runs/compact.rst``).
   * - 47
     - Rows in the 17.28 um channels would be 13.28 um long with 2 um halos,
       under the 14 um that a row beside a macro needs for a tap.
     - none
     - None. The halos are 1.08 um, so the rows are 15.12 um, and the
       floorplan stage stops on a shorter row.
     - The floorplan stage's row check and the floorplan check's row length,
       0 of 2,479 rows under 14 um (compact-1).
   * - 48
     - The 74 north pins at 0.864 um need 63.9 um, more than the 57.2 um
       between the line-buffer rows.
     - none
     - None. Pins on M5 and M7 may stand over the line buffers, whose
       obstructions stop at M4.
     - The floorplan check's north pin order and sides, and the sign-off
       placement and routing checks (signoff-compact-1).
   * - 49
     - A reset value of 64 for CARRY_CAP changes no coded bit. The first late
       change caps the carry at min(carry_cap, floor(nominal / 2)) and every
       nominal is at most 128, so a first frame before a ring write would be
       the same on both revisions, and mutants that put 128 back into either
       armed copy would survive.
     - serious
     - The metal revision's reset value is 32, which binds wherever a nominal
       is 66 or more, such as every segment of a first line at 2:1.
     - The model's tests of ``poweron32`` against ``poweron128``; the
       ``ring_reset`` run's frame after power-on against the model at 32, and
       ``make -f compact/metal.mk bench-fault``, in which the same run fails
       against the model at 128; CARRY_CAP read after each reset; the metal
       revision's mutants (signoff-compact-metal-1).
   * - 50
     - The frozen check compares the metal revision with a start that make
       rebuilds from the checkout. A new router, an edited script or another
       thread count would place the cells elsewhere, the check would pass
       against the rebuilt start, and the metal masks would not fit the base
       layers already made.
     - serious
     - A committed fingerprint of the compact derivative's base layers and
       placed instances, compared with the rebuilt start before the metal
       stage runs; placement is on the frozen keep list, and the router's
       version and thread count stand in ``tools/README.rst``.
     - ``make -f compact/metal.mk fingerprint-check`` inside the metal
       revision's make and ``make signoff``, and ``fingerprint-fault``, which
       fails on a standard cell moved by one site (metal-1).
   * - 51
     - Every spare flip-flop was on core_clk, but the ring node, where
       register changes land, is on ring_clk. A ring-domain bit could not use
       a spare without a crossing, and a core_clk spare on the ring chain
       would join two trees not balanced against each other.
     - minor
     - The gap's islands hold a ring_clk flip-flop on the ring_clk chain and
       the band's a core_clk flip-flop on a core_clk chain, each clocked from
       an ungated leaf.
     - The floorplan check's spare flip-flop item (8 on ring_clk, 40 on
       core_clk, 48 on chains of their own clock), the scan shift simulation
       through all 17 chains, and the shift-mode hold at FF in the compact
       derivative's sign-off run (signoff-compact-2).
   * - 52
     - Tying every spare input also tied the spare flip-flop's scan enable,
       so its chain would load a constant at every shift.
     - minor
     - Only data inputs and a spare flip-flop's D are tied. Its clock, scan
       enable and scan input are connected like any register's, and spares
       are placed before scan stitching and the clock tree.
     - The scan shift simulation through all 17 chains of the compact
       derivative (``make -f compact/compact.mk checks``, signoff-compact-2).
   * - 53
     - An island's reach of 17 um was a straight-line half-diagonal.
     - minor
     - The plan states routed distances, about 24 um and about 26 um at the
       sides of the gap.
     - The floorplan check's reach note (24.4 um in the band and 24.9 um in
       the gap at most) and the metal run record's routed length of each new
       net (metal-1).
   * - 54
     - The plan said that a ring reset alone posts the reset values to the
       core, but the design posts nothing, and the core keeps its loaded cap
       until the next write to ARM.
     - minor
     - The plan and ``doc/interface.rst`` say that a ring reset alone posts
       nothing.
     - The ``ring_reset`` run on the metal revision: two frames at 128 across
       a ring reset in mid-frame, then a frame at 32 only after ARM
       (signoff-compact-metal-1).
   * - 55
     - Changing the carry cap's one reset constant everywhere would change
       the core's copies too, and equivalence of a change made only in the
       ring node would fail on two bits of each copy.
     - minor
     - The patch sets 32 in the three ring node registers only. The core's
       copies keep 128, since the core loads the armed configuration before
       it accepts a segment.
     - The equivalence proof of the metal revision's netlist with its patched
       RTL (``make -f compact/metal.mk equivalence`` and the sign-off equiv
       check, signoff-compact-metal-1).
