Expiry as a block is taken up
=============================

Two outcomes at the ports of the RTL of ``93c2268`` broke rules that
``doc/interface.rst`` states. They were found in RTL simulation of the base
and of B1, with the tables loaded as ``doc/integration.rst`` says and every
input legal:

- The LLR port stopped for good when the expiry scan found a descriptor
  expired in the cycle in which ingest took its block up, or while the
  block's first beat waited to be written behind pre-decoder reads. After
  the EXPIRED result ``llr_ready`` stayed low until a core reset.
- A descriptor accepted at the edge that took the first beat of a block
  with its tag, for which no descriptor was waiting, paired with that
  block. The interface says it is not yet waiting at that edge, so the
  block must be discarded and the descriptor must pair with its own block.

The repair
----------

The RTL change is ``c3d38a3``:

- When a block's pairing is lost in RECEIVE, ingest now consumes the beat
  at the head of its buffer unless it is the next block's first beat. A
  block whose descriptor expires before its first beat is written leaves
  the buffer like any dropped beat, and the beats after it are taken and
  dropped as beats outside a block. Before, RECEIVE returned to IDLE with
  the block's first beat still at the head and its pairing already used,
  IDLE waited for a pairing that never came, the spare beat register
  filled and ``llr_ready`` never rose again.
- The descriptor queue keeps a 32-bit mask of the entry accepted at the
  last edge and leaves it out of the tag match. The lookup is made in the
  cycle after the edge that took a first beat, so it now sees the queue as
  it stood before that edge.

Synthesis of the repaired RTL gives 93,481 cells (``make synth``; ingest
3,240, descriptor queue 3,042).

Bench
-----

Three tests, in ``e55b3ec``, each written from ``doc/interface.rst`` and
run in both steppings:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Test (run)
     - Stimulus and check
     - On the RTL of ``43c0aaa``
   * - ``expiry_at_first_beat`` (``backpressure+...``)
     - N = 128 block X, its deadline 8 units after its descriptor, then an
       N = 128 block Y. X's first beat moves in steps of 8 cycles from 64
       cycles before the bench's crossing of X's deadline to the first
       discard, then cycle by cycle from 24 cycles before that to 4 after.
       In every trial the port must take X's and Y's beats within 400
       cycles; X's outcome must agree with STATUS bits 1:0; the fine pass
       must see both an expiry while the block arrives and a discard at
       the first beat
     - port stopped at offset 2 with 14 beats of X and Y untaken
   * - ``expiry_during_write`` (``r2_crc_table+...``)
     - the same sweep with an N = 512 survivor's block 8 cycles ahead of an
       N = 512 block X, so that the pre-decoder reads the survivor's LLRs
       while ingest waits to write X's first beat
     - port stopped at offset -8 with 38 beats untaken
   * - ``descriptor_at_first_beat`` (``r6_reg_crossing+...``)
     - four rounds: a descriptor with tag a and the first beat of a block of
       random LLRs with tag a taken at one edge, then the descriptor's own
       block; the descriptor must come back DECODED and STATUS read 1
     - STOPPED with metric 511 in every round

A copy of the old RTL with only the start cycle mended (``start`` also
tests the expiry event of the same cycle) passed ``expiry_at_first_beat``
and still stopped the port in ``expiry_during_write``.

On the repaired RTL the sweeps gave (``+verbose``, RTL simulation):

- idle pre-decoder: first discard at offset 24 in steps of 8; cycle by
  cycle from 0 to 28: 10 trials with X's own outcome, 10 EXPIRED while the
  block arrived, 9 discarded at the first beat;
- pre-decoder reading a lead: first discard at offset 8; cycle by cycle
  from -16 to 12: 1 own outcome, 16 EXPIRED while arriving, 12 discarded.

The outcomes do not change monotonically with the offset. By our reading
of the RTL the cycle in which the scan finds X depends on where its pointer
stands among the 32 entries; this was not measured.

The bench still has twelve runs. ``make function-checks`` on ``e55b3ec``:
bench 16 of 16 in the base and in B1, 19.1 s of simulation, coverage 99.4%
of lines and 97.6% of branches, mutants 26 of 30 and 18 of 20.

Clock tree
----------

The first layout of ``c3d38a3`` (``make route``, about 5 minutes) met
timing in the flow's report (setup +32.2 ps, hold +17.4 ps) but failed the
own clock check::

    check-clocks: clk_core, 16248 sinks, 960 tree cells, insertion 244.7 to 289.8 ps, skew 45.2 ps (path skew 171.9 setup, 160.9 hold)
    check-clocks: clk_core: skew 45.2 ps is over 40 ps

The registers spanned 261.8 to 289.8 ps. The early sink was the clock pin
of the traceback's second decision SRAM, 254.5 ps by its rising arrival.
Its nearest register leaf lies 37.4 um from the pin. The clock tree stage
had moved its gate up a level, since the placement estimate there
(282.2 ps) was nearer the registers' estimated mean (292.4 ps) than that at
the leaf's parent (312.1 ps); routed, the long feed came out about 28 ps
faster than estimated, against about 16 ps for the registers. The stage
now compares with the latest register's estimate (305.1 ps), which keeps
that gate on the leaf's parent (``636ff46``); every other SRAM gate made
the same choice as before.

Second layout, own checks 6 of 6 (``make own-checks CHECK_STAGE=6_final``):

- ``clk_core`` insertion 248.4 to 284.9 ps, skew 36.5 ps, 960 tree cells;
- 117,943 cells, LVT 12.9%, RVT 83.5%, SLVT 3.7%;
- utilization 48.3% at the floorplan, 51.8% at the end;
- 334 spare modules, 2.83% of 117,957 instances, within 13.0 um;
- 16 chains of 16,322 flops flushed, 0 mismatches;
- four-state check: 103 clock gates, 20,071 enable samples, 0 unknown.

The flow's report gave setup +19.4 ps and hold +18.1 ps; global routing
ended with 11 edges over, and detailed routing with 0 violations.

B1
--

``make b1`` on the second layout took 28 spare cells for the metric stop
and 9 for the deadline flag, with 119 pin edits on 79 nets, and left 0
routing violations. The B1 netlist is equivalent to its RTL, and the XOR
through V0 found 0 differences on 18 layers.

Whole runs
----------

Both whole runs ran with ``--record`` in the working copy, one after the
other, on the second layout and its B1 build, so they wrote the main
figures to ``runs/signoff.csv``. The design, bench, flow and ECO files are
those of ``636ff46``, and both runs judged the present bench.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Run
     - Start (UTC)
     - Time
     - Result
   * - base, ``signoff run signoff/rathlin_pdec.toml --record``
     - 20:19
     - 53 min
     - ``SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - B1, ``signoff run signoff/rathlin_pdec_b1.toml --record``
     - 21:17
     - 53 min
     - ``SIGNOFF PASS rathlin_pdec_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

The base's run, last lines::

    PASS  routing      6 of 6 items passed, 3168 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=93467 die_area_um2=66298 core_area_um2=64049 cell_area_um2=16575 wire_length_um=1.2583e+06 power_mw=32.827 period_ns=1.25 setup_slack_ns=0.016898 hold_slack_ns=0.01761 timed_endpoints=86114 exceptions=9 excepted_endpoints=4646 max_delays_ns=1.25
    SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

B1's run, last lines::

    PASS  routing      6 of 6 items passed, 3174 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=94168 die_area_um2=66298 core_area_um2=64049 cell_area_um2=16575 wire_length_um=1.2594e+06 power_mw=32.827 period_ns=1.25 setup_slack_ns=0.019614 hold_slack_ns=0.01761 timed_endpoints=86118 exceptions=9 excepted_endpoints=4652 max_delays_ns=1.25
    SIGNOFF PASS rathlin_pdec_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B1: setup +19.6 ps at func SS on the same LLR path, +144.8 ps in shift,
hold +17.6 ps at FF, 32.827 mW, IR drop as the base's, and the frozen
check found 0 changes to ports, clock tree, placement, base layers, pins,
pin order and outline.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (base's whole run)
     - Layout of ``01ef8b1``
     - Layout of ``636ff46``
   * - setup, func SS
     - +48.0 ps, ``llr_data[52]`` to ``u_ingest.head[52]``
     - +16.9 ps, ``llr_data[89]`` to ``u_ingest.head[89]``
   * - setup, shift SS
     - +107.0 ps
     - +141.9 ps, ``scan_en`` to the SE pin of ``u_reg_port.core_wdata[24]``
   * - hold, FF
     - +17.6 ps
     - +17.6 ps, ``u_decoder.l1_valid`` to the SI pin of
       ``u_decoder.crc_queue[82]``
   * - power at the workload (estimate)
     - 32.902 mW
     - 32.827 mW
   * - power: flops, clock tree, combinational
     - 6.76, 4.28, 2.89 mW
     - 6.80, 4.14, 2.88 mW
   * - static IR drop (estimate)
     - 0.427% VDD, 0.412% VSS
     - 0.463% VDD, 0.476% VSS
   * - sign-off cell count (synthesis)
     - 94,435
     - 93,467
   * - placed cells (own check)
     - 117,546
     - 117,943
   * - line and branch coverage
     - 99.2%, 97.3%
     - 99.4%, 97.6%
   * - mutants, all and control
     - 26 of 30, 16 of 20 (bench of ``38aee2a``)
     - 26 of 30, 18 of 20
   * - ``clk_core`` skew and insertion at SS (own check)
     - 34.4 ps, 259.2 to 293.7 ps
     - 36.5 ps, 248.4 to 284.9 ps

The worst func setup path is again an LLR input into ingest's beat
register, timed against the port budget from the registers' mean clock
arrival. Its slack fell by 31 ps between the two layouts; the cause was
not analysed, and the path stays inside its budget.

Hand-off
--------

``make handoff`` ran after both whole runs, in the working copy, from
22:13 to 22:22 UTC, with status 0. It reused the views that ``make views
b1-views`` had written from the same layout during the base's whole run.
Both read-backs passed, with 0 failed items in each revision:

- LEF and routed DEF agree on 491 pins and the die of 211.680 x
  313.200 um;
- ``clk_core`` mean insertion 264.9 ps at SS (255.8 to 277.9 ps over
  16,234 registers), 207.1 ps at TT and 176.6 ps at FF;
- every budgeted arc of the models within 14.8 ps of the routed block
  (the hold of ``llr_data[120]`` at TT), against the tolerance of 25 ps;
- the worst setup of the LLR inputs at SS: +15.9 ps in the model and
  +16.2 ps in the routed block, at ``llr_data[89]``, using 384 of the
  block's 400 ps.

The manifest lists 35 files and both verdicts, ``SIGNOFF PASS
rathlin_pdec: 28 passed`` and ``SIGNOFF PASS rathlin_pdec_b1: 29
passed``. It names commit ``636ff46`` with 9 uncommitted paths: this
record, the README, ``doc/spec.rst``, ``doc/design_review.rst``,
``runs/mutants.rst``, ``runs/runs.rst``, ``runs/signoff.csv`` and the two
pictures. No design, bench, flow or ECO file was uncommitted.
``doc/integration.rst`` takes its figures from this hand-off and the
whole runs.

No ECO script or metal change of the base was retired by the new layout:
the B1 ECO (``eco/``) runs on it as on the layouts before.

CI
--

``.ci/run`` on a clean clone of ``636ff46`` with an empty HOME, run beside
the hand-off: ``ci: 7 passed, 0 failed``, 22:13 to 22:22 UTC.
