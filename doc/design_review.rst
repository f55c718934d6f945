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
     - After a ring reset the core receives the reset values at its next
       start of frame. After a core reset the core loads the bank's current
       values before it becomes ready.
     - Bench runs for each reset alone after odd and even numbers of ring
       writes.
   * - 9
     - The first ring beat after a ring reset was promised but dropped.
     - minor
     - The node takes beats from the third ring cycle after the release.
     - Ring reset run: a beat in the first cycle is ignored, one in the third
       is taken.
   * - 10
     - A core reset in mid-transfer completed a beat on the resetting edge.
     - minor
     - Ready and valid at every port fall as soon as the reset asserts.
     - Core reset run with a check that no transfer completes during reset,
       and an access in the first cycle after it.
   * - 11
     - The first late change did not fit the reserved slack inside the loop.
     - serious
     - The base loop already compares the carry with a registered cap; the
       late change alters only what loads the cap register.
     - ``runs/eco1_rehearsal.rst``: the change on the placed database keeps
       the loops within 32 ps of their slack, but the cap register's load
       now follows the next nominal's multiplier and misses by 96 to 117 ps.
       Open: the base allocator must form the next nominal a segment earlier
       before RTL freeze.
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
