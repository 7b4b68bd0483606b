Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught by the testbench.

First draw
----------

The first run, on the bench of the first landing that passed, caught 20 of
30 over all modules and 14 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 936 s
            fail all: 66.667 % (at least 85), 20 of 30 caught

The survivors showed where the bench looked at too little: the pre-decoder's
metric was checked in one case only, no run filled the descriptor queue or
the survivor table, no table was rewritten while a decoder read it, and the
register reset's entry latency was not checked at ``reg_ack``.

Better tests
------------

Each new check follows from the specification and was seen to fail on its
mutant:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Mutant
     - Run
     - Symptom
   * - table write acknowledged before it reaches the SRAM
     - ``r2_crc_table``
     - r2 cases STOPPED instead of DECODED
   * - pre-decoder finishes before its last metric update
     - ``deadline``
     - DROPPED metric 47, expected 152
   * - a node-type flag stuck
     - ``deadline``
     - PRE_METRIC 790, expected 800
   * - descriptor lookup index
     - ``basic``
     - a descriptor without result, STATUS bit 0 set
   * - register reset bypasses its synchronizer
     - ``r8_reset_ports``
     - ``reg_ack`` falls at the first edge
   * - scheduler's minimum selection
     - ``backpressure``
     - survivors in slots 8 to 15 never dispatched
   * - partial-sum stage select
     - ``deadline``
     - pre-decoder metric mismatch

The generator gained a group, ``predecoder``, with noise-only blocks that stop
with metrics of 594 to 834 and two maps whose last leaves are frozen, so the
decode ends on a rate-0 node after its last decision.

After
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before
     - After
   * - all modules
     - 20 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 15 of 20

The bench's eleven runs now take 11.1 s of simulation together.

Survivors left
--------------

None of these is proved to change nothing. We found no input that reaches
them from the ports:

- the pre-decoder splits a rate-0 node into smaller ones, which gives the
  same penalty unless an 8-bit partial sum saturates; several hundred noise
  and puncturing cases showed no difference;
- the upper map row of a 512-bit map is loaded at another time, which in
  every map tried was still before it mattered;
- bit 8 of the full decoder's rate-0 penalty sum, which needs eight negative
  LLRs summing to 256 or more in one group on the deciding path;
- five control mutants in the descriptor queue's expiry scan and ordering and
  in ingest's last-beat check, which the control bar allows.

Fourth-run survivors
--------------------

The fourth whole run left nine survivors. We copied the RTL for each of them
into the build folder, made the one change that ``mutants/mutants.csv`` and
the mutated netlist describe, and worked out from the specification what it
changes at the ports. Seven now fail a new check, which passes on the design:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Mutant
     - Run
     - Symptom
   * - ``reset_sync.sv``: ``test_mode_n`` stuck at 1 at pin B1 of the core
       reset's ``u_bypass``
     - ``bypass_reset``
     - STOP_THRESHOLD reads 0x155 after a five-cycle core reset in test
       mode, expected 0x3FF
   * - ``predecoder.sv``: ``map_high`` inverted
     - ``decode_times``
     - the worst case pre-decodes in 1,027 cycles, at most 929 allowed
   * - ``pre_node_type.sv``: ``map_bits[98]`` inverted in the OR of chunk 3
     - ``frozen_chunk``
     - PRE_METRIC 666, expected 667 (case 0), and 779, expected 791
   * - ``desc_queue.sv``: ``~exp_valid`` stuck at 1 in ``scan_issue``
     - ``expiry_backpressure``
     - three of six expired descriptors never get a result
   * - ``desc_queue.sv``: the value held after ``exp_valid <= 1'b0`` stuck
       at 0
     - ``expiry_backpressure``
     - four of six expired descriptors never get a result
   * - ``desc_queue.sv``: ``i == free_index`` stuck at 0 in the age matrix
       (entries 8 and 24)
     - ``tag_reuse_deep``
     - the older of two descriptors with one tag never gets its result
   * - ``ingest.sv``: ``~head.last`` stuck at 1 in ``missing_last``
     - ``discard_alone``
     - STATUS reads 0 after an N = 128 block without ``llr_last``

The new tests are chained into existing runs, so the bench still has twelve.

- ``bypass_reset`` is the first run with ``test_mode`` high. The specification
  has ``test_mode`` select the raw reset around the synchronizer and the
  delay line, for the registers and the ports alike, so a core reset of five
  cycles must reset every core register, keep the ports closed while it lasts
  and let ``desc_ready`` rise within four cycles after it. The bench's own
  view of the core domain follows the synchronizer, and the test sets it from
  the raw reset instead.
- ``decode_times`` clears PERF with a core reset before each candidate and
  sends it alone. The worst case (N = 512, K = 164, E = 864) takes 929 and
  1,636 cycles, the totals of ``doc/cycle_budget.rst``, which the test holds
  as limits. Every candidate must also leave the pre-decoder before the full
  decoder. The mutant with ``map_high`` inverted toggles that register, so
  the pre-decoder reads the upper map row again and again and gives the right
  result 98 cycles late.
- ``frozen_chunk`` holds two candidates at 16 quantizer steps a unit whose
  maps freeze leaves 96 to 127 of a half (``gen_cases.py --frozen-chunk``).
  The mutant splits that rate-0 node, and g sums of two large negative LLRs
  saturate, so the penalty shrinks. PRE_METRIC is read after each candidate.
- ``expiry_backpressure`` holds ``res_ready`` low while six descriptors
  expire. The result FIFO takes two, so the third must wait at the queue.
- ``tag_reuse_deep`` puts A behind 24 waiting descriptors, lets the ninth
  expire, and sends B with A's tag as soon as A's block has ended. B takes
  the freed lower entry while A is still being taken. The mutant ranks B as
  older, the lookup that stays on through A's block loses A, and A's block is
  dropped.
- ``discard_alone`` reads STATUS after each malformed block before another
  beat is sent. The mutant discards a block without ``llr_last`` only when
  the next first beat arrives.

The limits in ``decode_times`` are the present schedule's figures. A change
that costs the pre-decoder or the full decoder cycles will fail there, even
well inside the 1,300 and 1,900-cycle limits, and must be argued against the
cycle budget again.

The mutant check of the sixth whole run (``runs/signoff_sixth.rst``), with
this bench on the RTL of ``5f5ac9b``, drew the same mutants and gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Fourth run
     - Sixth run
   * - all modules
     - 26 of 30
     - 29 of 30
   * - control logic
     - 15 of 20
     - 19 of 20

Equivalent survivor
-------------------

The ``next_found`` mutant changes one iteration of the unrolled loop, the
compare ``5 < code_stages``. ``code_stages`` is loaded with 7, 8 or 9 at every
candidate start, before the pre-decoder leaves IDLE, and ``next_found`` is
read only by logic that waits for a read beat, so outside IDLE. In every state
that reads it the compare is already 1, and no input sequence can tell the
mutant from the design. The check cannot prove this, because it starts from
all zeros, where ``code_stages`` is 0. A copy with the compare stuck at 1 in
every iteration walks on past the last leaf of N = 128 and 256 codes and
doubles their pre-decode time (538 cycles against 373 in the full decoder
for an N = 128 candidate), which ``decode_times`` now catches.

Penalty sum of slot 2
---------------------

The last survivor clears bit 8 of the running sum at the second adder of
path slot 2 in the full decoder's penalty pipe. A group of eight rate-0 LLRs
whose partial sum reaches 256 to 511 there costs the path in slot 2 256 less
than it should. It shows at a port only when that path is the one reported,
with a metric below 767. More than 20,000 drawn candidates never put the
reported path in slot 2 with such a group, so we built a case for it, and
its test fails on the mutant:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Mutant
     - Run
     - Symptom
   * - ``decoder.sv``: bit 8 of ``total`` stuck at 0 at the second adder
       of slot 2 in ``pen_sum``
     - ``slot_penalty``
     - DECODED metric 224, expected 480 (both cases)

Noise alone rarely reaches it because of the pre-decoder. Once no frozen
leaf is left before the last decision, a path's metric at each decision is
the lowest cost of its completions, and the pre-decoder keeps the best two
of the paths it holds. The reported path can be third in the full decoder
and still be kept by the pre-decoder only if the pre-decoder dropped one of
the two paths ahead of it at an earlier decision, where a frozen leaf still
to come hid part of a path's cost. Otherwise the pre-decoder loses the
transmitted path as well and stops the candidate.

``slot_penalty`` holds two candidates (``gen_cases.py --slot-penalty``) on the
K = 40, N = 128 map with ``u_112`` to ``u_127`` frozen, so the decode ends on a
rate-0 node of 16 leaves after its last decision. The LLRs are built, not
drawn:

- The four channel LLRs ``y_i``, ``y_i+32``, ``y_i+64`` and ``y_i+96`` of each
  column share one sign against the codeword. The transmitted path decides
  ``u_0`` to ``u_95`` without a penalty, and the node of leaves 96 to 127 sees
  sums chosen column by column.
- On the eight columns of ``u_75``'s row the share of ``y_i+32`` and
  ``y_i+96`` is small, so the path with ``u_75`` flipped costs 24 and is the
  pre-decoder's second path. At ``u_99`` it ranks 49 against 60 for the path
  with ``u_99`` flipped, which the pre-decoder drops and the full decoder
  keeps.
- That path ends ``u_111`` at 60, and at 63 with ``u_104`` and ``u_105``
  flipped, against 65 for the transmitted path, which is thus in slot 2 at
  the last node. LLRs 8 to 15 of the node add 415 to it (87, 104, 104 and
  120), and the partial sum at the second adder is 411.
- The transmitted path is the only one that passes the CRC, and the result
  is DECODED with metric 480. The mutant gives 224.

The generator checks in the model that the passing path is alone and in
slot 2. The test sends each candidate alone and checks the payload, the
metric and PRE_METRIC. It passes in both steppings and fails on a copy of the
RTL with the mutant made by hand (base and B1 alike)::

    ERROR  15006.88 ns [slot_penalty] wrong result tag 0 DECODED metric 224 payload 0x8845, descriptor 0 (slot_penalty case 0): metric 224, expected 480
    ERROR  16281.88 ns [slot_penalty] wrong result tag 1 DECODED metric 224 payload 0x1330, descriptor 1 (slot_penalty case 1): metric 224, expected 480
    BENCH FAIL (4 errors)

The sign-off's mutant check on the base with this bench (commit ``cab1528``)
drew the same mutant as number 26 and caught it in the run
``test=noise+wide_metric+frozen_chunk+slot_penalty``, with the same two
errors::

    PASS  mutants      2 of 2 items passed, 1242 s
            note: survivor 92 (control): rtl/predecoder.sv:222: '4'(s) < code_stages' stuck at 1, in the logic of u_predecoder.next_found

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Sixth run
     - With ``slot_penalty``
   * - all modules
     - 29 of 30
     - 30 of 30
   * - control logic
     - 19 of 20
     - 19 of 20

The control survivor is the ``next_found`` compare argued above. The check
was not run on B1, whose bench passes with the new test. The cases give the
large group to slot 2 only, at one node of one map, so a draw that moves
the mutant to another slot is not covered by them.

Clock gates
-----------

The clock gates of release 1.1 moved load conditions into gate enables and
added new expressions, so the draw changed. The mutant check on the gated
RTL (``signoff run ... --only design,bench,coverage,mutants`` on a working
copy whose RTL is that of ``1b8d015``) caught fewer, still above the
bars::

    PASS  mutants      2 of 2 items passed, 1113 s
            note: survivor 22 (all): rtl/sram_32x46.sv:22: u_decoder.g_llr_upper.u_sram_llr2.rst_n stuck at 1 in 'clock_enable & rst_n', in the logic of u_desc_queue.u_sram_desc.u_gate.enable
            note: survivor 23 (all): rtl/clock_gate.sv:9: u_cand_buf.u_sram_cand1.u_gate.enable stuck at 1 at pin ENA of u_cand_buf.u_sram_cand1.u_gate.u_icg
            note: survivor 33 (all): rtl/desc_queue.sv:261: 'i == int'(free_index)' inverted, in the logic of u_desc_queue.older
            note: survivor 93 (control): rtl/predecoder.sv:222: '4'(s) < code_stages' stuck at 1, in the logic of u_predecoder.next_found
            note: survivor 111 (control): rtl/ingest.sv:284: u_desc_queue.lookup_hit stuck at 1 as the condition of 'if (lookup_hit) begin', in the logic of u_ingest.index

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Release 1.0 RTL with ``slot_penalty``
     - Gated RTL
   * - all modules (bar 26)
     - 30 of 30
     - 27 of 30 (2 proved equivalent, 2 set aside)
   * - control logic (bar 14)
     - 19 of 20
     - 18 of 20 (2 proved equivalent)

The bench is locked for this release, so no survivor got a test. Each is
listed here with what a test would need:

- 22 opens the descriptor SRAM's gate in reset cycles. The queue makes no
  access in reset, so only the power changes. No port shows it.
- 23 keeps a candidate SRAM's gate open, which only costs power: with the
  clock running and no access the macro's read data is unknown, and no
  reader takes it then. A test would have to watch the macro's clock.
- 33 corrupts the age matrix among the entries that are not being written.
  The age order decides only between waiting descriptors with one tag,
  which the interface allows in the few cycles between the end of the older
  one's block and its removal (``doc/interface.rst``). A test would need a
  descriptor accepted in that window, with another accepted between the
  two. We found none among the bench's runs, so this is a gap of the bench.
  Release 1.0 has the same expression under its accept condition.
- 93 is the ``next_found`` compare argued above.
- 111 loads ingest's pairing index on a lookup miss as well as on a hit.
  The index is read only after a hit, which loads it again, so we expect no
  test to reach it. The same change on the release 1.0 RTL gave the same
  port traces in all twelve bench runs.

Proofs from reset
-----------------

The mutant check simulates its mutants, so it can show a survivor
equivalent only where no state reached after reset is needed. ``make
mutant-equiv`` (``tools/README.rst``) asks the equivalence tool for a proof
from reset: the unit with the mutant, synthesized alone, against the
reference of the unpatched unit, both after two clocks of reset, registers
free, ``scan_en`` at 0. Each patch in ``runs/mutants/`` is one mutant; the
survivors are written as the mutant check's notes above give them, and for
93 at ``s = 5``, the iteration that the argument above names. Runs on the
RTL of ``422ac5e``, 4 threads, wall time from each ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - Unit
     - Patch
     - Verdict
     - Wall
   * - predecoder
     - none (control)
     - EQUIVALENT
     - 8 s
   * - predecoder
     - ``start_ready_high``: ``start_ready`` stuck at 1 (a bad input)
     - NOT-EQUIVALENT, ``cb_slot[0]`` in frame 5
     - 37 s
   * - predecoder
     - ``next_found_all``: the compare stuck at 1 in every iteration
     - NOT-EQUIVALENT, ``map_row[0]`` in frame 964
     - 1,175 s
   * - predecoder
     - ``next_found_s5``: survivor 93, budget 3,600 s
     - INCONCLUSIVE, no relation found; no trace
     - 2,300 s
   * - ingest
     - none (control)
     - EQUIVALENT
     - 1 s
   * - ingest
     - ``pair_load_on_miss``: survivor 111
     - NOT-EQUIVALENT, ``take_index[0]`` in frame 5
     - 2 s
   * - desc_queue
     - none (control)
     - EQUIVALENT
     - 1 s
   * - desc_queue
     - ``age_order_inverted``: survivor 33
     - NOT-EQUIVALENT, ``lookup_index[0]`` in frame 12
     - 3 s

What they show:

- The set-up proves each unit against its own synthesis and finds the two
  bad inputs. The second difference lies 964 frames from reset, so the
  search reaches far into a candidate; in the bench the same change shows
  as a longer pre-decode of short codes (``decode_times``, above).
- 93 is neither proved nor refuted. The tool found no relation between the
  registers of the two within its share of the budget, and no run from
  reset that parts them at a port, though some of its runs parted paired
  registers inside. That fits the argument above, under which the mutant
  differs only while the pre-decoder is idle and ``code_stages`` still
  holds its power-up value, in registers loaded again at the next start,
  but it is a reading, not a proof. 93 stays argued equivalent, and the
  mutant check's figures count it as a survivor.
- 111 differs at ingest's own port: after a lookup miss ``take_index``
  holds the missed lookup's index, where the design keeps the last hit's.
  The argument above is about the descriptor queue, whose takes, frees and
  scan guard count ``take_index`` only in cycles with ``take_req`` high,
  in ingest's TAKE state, which only a hit reaches, and the hit loads the
  index again. A proof of that needs the whole block, which this job does
  not run; 111 stays argued.
- 33 differs at the queue's port. The queue's inputs are free in this
  job, not those that ingest and the descriptor port give, and the trace
  was not turned into a case for a test. It stays a gap of the bench, as
  above.

After the pairing repair
------------------------

The repair of ingest and the descriptor queue (``runs/ingest_pairing.rst``)
changed the RTL, so the check drew again. The base's whole run on the
bench of ``38aee2a`` caught 26 of 30 and 16 of 20. The survivors:

- ``sram_32x46.sv`` and ``clock_gate.sv``: an SRAM gate enable held on in
  reset or always, which changes only the power, as before.
- ``predecoder.sv``: the ``next_found`` compare, argued equivalent above.
- ``decoder.sv``: ``update_stage[3]`` stuck at 1 in ``r == 4'd0`` of the
  partial-sum cascade, forced only in the compare that feeds bit 31 of path
  slot 7. It drops a decision of 1 by the worst of eight paths at leaf
  32m+31, and reaches a port only if a descendant of that path is later
  reported. No stored case does that. A case built for it, like
  ``slot_penalty``'s, is still to be made.
- ``desc_queue.sv``: ``i == free_index`` inverted, and stuck at 0, in
  rows 11 and 8 of the age matrix. Since the repair a descriptor whose
  block is complete no longer waits, so under the host rule two waiting
  descriptors never share a tag and the age order is not seen. The
  ``age_order`` test breaks the rule on purpose for one accept and
  checks the oldest-first rule at entries 0 and 1. It fails on copies with
  the change in every row, but the check's two mutants sit in other rows
  and survive.
- ``pre_crc_fetch.sv``: ``active`` held at 1 where the in-flight count is
  cleared. ``stop_then_decode`` fails on a copy with the whole idle branch
  skipped, but not on this narrower change.
- ``ingest.sv``: the beat buffer's ``missing_last`` never true. Discards
  are now decided on the port side, so this only delays the release of a
  slot, until ingest's beat count wraps on an N = 512 block.
  ``missing_last_long`` catches it.

``.ci/run`` on a clean clone of a commit with the files of ``7b593b1`` gave
26 of 30 and 17 of 20: the last survivor above is caught, the others stay.

The patches in ``runs/mutants/`` were written for the RTL of ``422ac5e``.
``pair_load_on_miss.patch`` no longer applies, since the repair removed
ingest's LOOKUP state and its mutant is gone from the draw; the other four
still apply. ``make mutant-equiv`` runs them at ``422ac5e``.

After the expiry repair
-----------------------

The expiry repair (``runs/ingest_expiry.rst``) changed ingest and the
descriptor queue, so the check drew again. ``make function-checks`` on
``e55b3ec`` and the base's whole run on the layout of ``636ff46`` both
caught 26 of 30 and 18 of 20. The check proved four mutants equivalent,
which its counts leave out: 12 and 15 of the whole draw, 103 and 105 of the
control draw. 103 is the CRC reader's in-flight count (``pre_crc_fetch.sv``,
``active`` held at 1 where the count is cleared), which survived the draw
after the pairing repair and is now proved to change nothing. The
survivors:

- 22 and 23, an SRAM gate enable held on in reset or always, which changes
  only the power, as before.
- 93, the ``next_found`` compare, argued equivalent above.
- 33, ``update_stage[3]`` of the full decoder's partial-sum cascade, as
  above; no stored case reaches it.
- 6 and 98, ``i == free_index`` inverted and stuck at 0 in the descriptor
  queue's age matrix, as above.

The three new tests were written against the two defects, not against
survivors.
