Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who took no part in it. Each finding below came with a failing
case, and the plan was changed as the fix column says. The last column names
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
     - bench run ``test=r6_reg_crossing``
   * - R7
     - ``scan_en`` held by case analysis in both modes keeps an inserted
       enable at one value in every mode, and with SE at 1 the timer passes
       no edge through the ASAP7 clock gate, so gated registers go untimed
       in shift
     - serious
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0; ``shift`` holds only
       ``test_mode`` at 1 and times ``scan_en``
     - early sign-off of both modes in CI; shift hold +23.4 ps at SS and
       +11.4 ps at TT in the second whole sign-off run, where the only miss
       at FF is a port path shared with func (``runs/signoff_second.rst``)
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
       the routed block, 3.03% of 110,246 instances, every cell within
       12.8 um of a module (``runs/signoff_second.rst``)
   * - R10
     - a 10-bit comparator built from spares takes about 600 ps at the slow
       corner, against the 250 ps reserved on the stop decision
     - serious
     - the metal-only change registers the comparison in a spare flop and
       ORs it into the stop decision a cycle later; the base keeps 150 ps
       of slack there
     - ``make b1`` on the routed base: the registered compare, with the
       router's setup +39.5 ps at the slow corner after the change, and the
       B1 sign-off run (``runs/b1_first.rst``). The RTL change is in
       ``rtl/`` under the define ``RATHLIN_B1`` rather than a patch, so
       that both revisions build from one checkout (:doc:`stepping`)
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
