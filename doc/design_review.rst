Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below came with a failing case, and the plan was changed as the
fix column says. The last column names
the test or run that covers the finding, and its state in the README's table
of results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - K = 164, N = 512: with E = 864 (repetition) ``u_127`` carries
       information, with E = 432 (puncturing) ``u_0`` to ``u_167`` are frozen.
       One map per DCI size decodes one of the two wrongly
     - serious
     - the descriptor carries a bit-type map index, and firmware loads one
       map for each DCI size and rate-matching case
     - bench run ``test=r1_rate_matching``
   * - R2
     - a CRC table per DCI size needs 164 rows for K = 164 and 100 more for
       K = 100, over the 256 rows
     - serious
     - one shared table in interleaver-pattern order with the pattern entry
       in the spare bits, so a shorter K skips rows, and one preset row per
       DCI size
     - bench run ``test=r2_crc_table``
   * - R3
     - with one capture register shared by both decoders, a pre-decoder
       grant overwrites the full decoder's operands in the middle of a root
       step
     - moderate
     - each decoder has its own capture registers
     - bench run ``test=workload`` with both decoders in root steps, and the
       capture-register assertion in ``cand_buf``
   * - R4
     - three loop cycles a bit and no write cycles: an unpruned K = 164,
       N = 512 decode takes 1,280 + 128 + 656 = 2,064 cycles, over 1,900
     - moderate
     - four loop cycles per information bit, write cycles counted, rate-0
       pruning required in the full decoder
     - :doc:`cycle_budget`, and ``FIGURE predecode_cycles`` and
       ``FIGURE decode_cycles`` of ``test=workload`` against the goals
   * - R5
     - a core reset after 12 of 32 beats: the sources go on, and every later
       block pairs with the wrong descriptor
     - serious
     - ``llr_first`` and ``llr_tag`` on the LLR port, pairing by tag, beats
       dropped until a first beat after a reset, expiry of a descriptor
       whose block never completes
     - bench run ``test=r5_core_reset``
   * - R6
     - a core reset just after a register write is taken cuts the
       acknowledge short, so the write is acknowledged and lost, or taken
       twice
     - serious
     - each access acknowledged exactly once and never during a core reset,
       with the outcome of each case stated in :doc:`interface`
     - bench runs ``test=r6_reg_crossing`` and, since S5 below,
       ``test=r5_core_reset+r6_reset_ack``
   * - R7
     - ``scan_en`` held by case analysis in both modes keeps an inserted
       enable at one value in every mode, and with SE at 1 the timer passes
       no edge through the ASAP7 clock gate, so gated registers go untimed
       in shift
     - serious
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0; ``shift`` holds only
       ``test_mode`` at 1 and times ``scan_en``
     - early sign-off of both modes in CI; in the fourth whole sign-off
       run, shift setup +95.5 ps and hold +17.8 ps, both modes passing at
       every corner (``runs/signoff_fourth.rst``)
   * - R8
     - ready outputs taken from registers that clear three cycles into the
       reset accept beats while the logic is in reset
     - serious
     - each ready or valid output is its register ANDed with the inverse of
       the synchronized reset, and the reset timing is specified
     - bench run ``test=r8_reset_ports`` and the handshake assertion in
       every run
   * - R9
     - 130 spare modules are 2.0% of 65,000 cells, but hold repair at the
       SRAM inputs can add 11,000 to 13,000 buffers and bring them under 2%
     - serious
     - 2.5% of a projected 80,000 instances, about 200 modules, with extra
       modules where the late changes land, recounted after the tree and
       after hold repair
     - the floorplan check in CI on the placed block; the spare recount on
       the routed block of ``0d37641``, 2.82% of 118,533 instances, every
       cell within 12.7 um of a module (``make own-checks``)
   * - R10
     - a 10-bit comparator built from spares takes about 600 ps at the slow
       corner, against the 250 ps reserved on the stop decision
     - serious
     - the comparison is registered and joins the stop decision a cycle
       later, now in the reserved flop of R13; the base keeps 150 ps of
       slack there
     - ``make b1`` on the routed base of ``5f5ac9b``: the compare has
       +473.2 ps of setup at the slow corner into the reserved flop, and
       the base keeps +225.8 ps into the stop decision's register from any
       start (``runs/b1_third.rst``). The RTL change is ``eco/b1.patch``,
       applied to a copy by ``make b1-src`` (:doc:`stepping`)
   * - R11
     - a turned macro has vertical M4 supply pins, parallel to M5, so no
       stripe reaches them
     - serious
     - no macro is turned: every macro is R0 or MY in two columns
     - the floorplan check in CI (orientation, supply pins), then the
       sign-off macro and grid checks, which pass
       (``runs/signoff_second.rst``)
   * - R12
     - soft blockages 25 um deep on both sides of the 67 um channel leave
       1,591 um2 for the 1,650 um2 of crossbar and PEs
     - moderate
     - soft blockages only between macros; channels get a partial blockage
       (density cap of about 60%)
     - the first placement's congestion figures and picture
       (``runs/placement_trial.rst``)
   * - R13
     - a registered 10-bit compare from spares cannot stay under 30 gates:
       the compare takes 28, and the spare flop, a join into the stop rule
       and operand inverters add to it (35 on the routed base)
     - serious
     - the base holds the entry: a reserved flop joined into the stop
       rule, and the operands' polarities fixed at their flops' pins
       (:doc:`stepping`)
     - ``make b1`` on the routed base of ``5f5ac9b``: the metric stop
       takes 28 spare cells (``runs/b1_third.rst``), and the pending row
       for it was removed
   * - R14
     - an entry after the stop rule's qualification sees the last
       candidate's metric from the next candidate's first cycle, so after
       one metric stop every candidate is stopped until firmware raises
       the threshold
     - serious
     - the entry joins inside the qualification (``l2_now && l2_parity``),
       and ``better_metric_q`` is cleared at each candidate's start and in
       a core reset, while the pre-decoder's clock runs
     - bench run ``test=metric_stop+metric_pairs+metric_clear+metric_off``
       in both steppings: after a metric stop at T = 300, three candidates
       back to back, after an idle gap, after a threshold written while
       idle and first after each of two core resets decode as the model
       says. ``metric_clear`` failed on B1 copies without the start clear
       and the qualification, and without both clears
   * - R15
     - with the operand polarities fixed, a combinational join or a QN-only
       spare flop leaves the chain's output in the wrong polarity for one
       of them, which costs an inverter (30 cells)
     - serious
     - one form only: the reserved flop stores the true compare, and the
       polarities make the chain end in it
     - the bit-by-bit count in :doc:`stepping` (28) against the layout
       change's count (28); the change checks every flop's polarity on the
       netlist before it connects anything
   * - R16
     - a spare flop on an ungated leaf that feeds the stop register behind
       the pre-decoder's clock gate has about 35 to 40 ps of data path at
       FF against about 60 ps of skew, uncertainty and hold time, and B1
       can add no buffer
     - moderate
     - the reserved flop is on the pre-decoder's gated clock beside the
       stop logic and in a core chain; its path to the stop register is
       timed and repaired in the base
     - ``make b1`` on the routed base of ``5f5ac9b``: the compare into the
       reserved flop has +473.2 ps setup at SS and +82.3 ps hold at FF, and
       the base keeps +574.0 ps on the stop decision and +683.4 ps on the
       loads of ``better_metric_q`` (``runs/b1_third.rst``); hold in the
       whole B1 run (``runs/signoff_sixth.rst``)
   * - R17
     - ``better_metric_q`` saturates at 1023, so with T = 1023 a metric of
       1,500 never stops a candidate
     - moderate
     - 1023 turns the metric stop off, as the reset value intends; the
       specification and the register table say so (:doc:`interface`)
     - bench test ``metric_off`` in both steppings: metrics of 5,793, 2,619
       and 1,326 decode at T = 1023 and are stopped at T = 1022 in B1. It
       failed on a B1 copy with a ``>=`` compare

Second review
-------------

A second reading of the plan against the requirements gave the cases below,
again without a run. Each got a directed run or check on the design as it
stood. Where it failed, the design was changed at the cause and the run kept.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 25 25

   * - Id
     - Failing case
     - Outcome
     - Fix or rule
     - Covered by
   * - S1
     - a block that comes after its descriptor expired, or after a core
       reset erased it, takes a candidate slot that nothing frees, and 16
       of them hang ingest; a reused tag pairs the late block with the new
       descriptor
     - held already for the slots, rule added for the tags
     - ingest looks the tag up at the first beat and drops a block with no
       waiting descriptor without taking a slot. The host rule on tag
       reuse is now in :doc:`interface`
     - bench run ``test=discard+orphan_blocks``: 20 blocks after their
       descriptors expired and 28 after a core reset erased them are each
       dropped within a cycle of their beats, and afterwards ingest takes
       as many good blocks as after power-up. The bench also asserts the
       host rule on its own stimulus. The run failed on RTL copies that
       take a slot at every lookup or lose one. Tests
       ``expiry_at_first_beat`` and ``expiry_during_write`` move a first
       beat cycle by cycle across its descriptor's expiry, with the
       pre-decoder idle and reading, and require the port to take the rest
       of the block and the next one
   * - S2
     - saturating 10-bit (pre-decoder) and 12-bit (full decoder) metrics
       tie on a decodable low-rate candidate with many wrong signs, so the
       tie rule picks the bits and the candidate is stopped or fails its
       CRC
     - failed, fixed
     - path metrics, penalties and the scheduler's survivor order are
       16-bit and never saturate for N <= 512; PRE_METRIC and the B1
       compare read a copy saturated at 1023
     - bench run ``test=noise+wide_metric`` (eight cases with metrics
       from 1,326 to 5,793), which failed on the earlier RTL with every
       case STOPPED
   * - S3
     - in B1 the registered compare still holds the last candidate's
       result when the next one starts, and stops it
     - held already
     - the B1 term counts only at a parity step of the running candidate,
       and the metric register is cleared at each start, many cycles
       before the first parity step
     - B1 bench run ``test=metric_stop+metric_pairs``: nine pairs, each a
       candidate stopped by the metric rule or rising above the threshold
       only after its last parity step, then one that stays below it.
       Every result equals the model's and the second is never stopped.
       The run failed on RTL copies without the parity-step condition and
       with the compare kept from the first candidate
   * - S4
     - a threshold that resets to 0 makes B1 stop almost every valid
       candidate until firmware writes it
     - held already
     - STOP_THRESHOLD resets to 0x3FF, which a metric saturated at 1023
       never exceeds
     - ``test=discard+orphan_blocks`` in the B1 bench: STOP_THRESHOLD
       reads 0x3FF after power-up and after a core reset, and noisy
       candidates decode as in the base with the register never written.
       The run failed on an RTL copy that resets the field to 0
   * - S5
     - a write acknowledged by the core just before a core reset reaches
       the host as ``reg_ack`` during the reset, and its value is gone
     - failed, fixed
     - the synchronized reset is a request that closes the ports and sends
       a notice to the register port; the core's registers are reset 16
       cycles later. The register port withholds ``reg_ack`` and sends an
       unacknowledged access again after the reset (:doc:`interface`)
     - bench run ``test=r5_core_reset+r6_reset_ack`` (56 trials),
       which failed on the earlier RTL, and the ``reg_ack`` assertion in
       every run
   * - S6
     - the ``llr_ready`` output budget leaves about 400 ps from the clock
       pin, and the tree's insertion delay takes most of it
     - held already, as the budget is defined
     - the budgets count from the mean arrival of ``clk_core`` at the port
       registers (:doc:`integration`), so the chip's tree, not the block,
       carries the insertion delay. Sign-off times every port path that
       way with the propagated tree and extracted wires
     - slack check of the fourth whole run: ``llr_ready`` +169.6 ps at the
       slow corner in ``func``, with the clock at the leaves 262 to 291 ps
       after the port (``make own-checks``)


Power release
-------------

The clock gates of release 1.1 changed the architecture after the freeze,
so the change was read again against the requirements and the plan, in the
same way. Each finding names its failing case and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - a bank gate held off in reset never clocks its bank during the reset
       cycles: STOP_THRESHOLD (10 flops, reset value 1023) keeps its
       power-up value, say 200, so B1 stops every candidate above it, and
       it stays unknown in the four-state run. A core reset in mid-traffic
       leaves a gated busy list with slots busy for ever
     - serious
     - a bank gate is enabled by its load or by the core's synchronized
       reset, so every bank is clocked in each reset cycle. Only the SRAM
       gates are held off in reset. STOP_THRESHOLD and the slot busy flags
       stay on ungated leaves
     - the four-state check (``make own-checks``): no unknown control
       output, and none of the 91 gate enables unknown from the second
       core reset cycle on. It failed on an RTL copy with an SRAM gate
       enable that no reset sets. The bench runs ``test=r5_core_reset+r6_reset_ack``
       and ``test=r8_reset_ports+bypass_reset`` (core resets in mid-traffic
       and an access in the first cycle after each reset) in both
       steppings' whole runs
   * - R19
     - the spares were sized at 2.5% of a projected 80,000 instances. With
       about 95,000 synthesized cells, 12,000 hold buffers and the new
       gates, 200 modules would be 1.83%
     - moderate
     - no change: the routed block of release 1.0 had 2.85% of 117,281
       instances in spare modules, every cell within 13.3 um of one, and
       the gates add under 0.1% of the instances. The spare script sizes
       the count from the placed block, not from the projection alone
     - the own spare recount on the routed block: 323 modules, 2.83% of
       114,142 instances, every cell within 15.1 um of a module
       (``make own-checks`` in the release run of ``a446009``)
