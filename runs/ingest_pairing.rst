Pairing at the first beat
=========================

Four outcomes at the ports of release 1.1 broke rules that
``doc/interface.rst`` states exactly. They were found in RTL simulation of
both steppings with every input legal unless noted:

- A block whose last beat the port had taken came back EXPIRED. Ingest kept
  a block's last beat in its beat buffer while the four-entry ready queue
  was full, and the expiry scan protected a descriptor only while ingest
  requested its take.
- ``llr_ready`` fell once six candidates waited, with ten slots free, for
  the same queue.
- A block was paired, or discarded with STATUS bit 0, when ingest reached
  it in its beat buffer, not when its first beat was taken. A block that
  waited there behind a full queue or for a slot was paired with whatever
  the descriptor queue then held.
- The expiry scan stopped while an EXPIRED result waited for the result
  port, so expired descriptors went on pairing.

None of them turns a DCI that could still be decoded in time into a wrong
result, but each breaks a stated rule.

The repair
----------

The RTL change is ``93c2268``:

- Ingest looks the tag up in the cycle after the port takes a first beat,
  with the descriptor queue as it stood at that edge, and keeps one pairing
  for each first beat in its two-beat buffer. The descriptor queue returns
  the mother code with the lookup from flops beside the tags, so the
  pairing read of the SRAM is gone.
- Each pairing follows the expiry events while its block arrives. At the
  last beat of a block that is well formed and still paired, ingest holds
  the descriptor: it leaves the tag match and the scan, and is taken once
  the block is written. A descriptor whose block is complete can no longer
  expire, and the next block with its tag pairs with the newer descriptor.
- The discards are decided on the port side of ingest, so STATUS bit 0 is
  set at the second edge after the beat that causes one.
- The ready queue has 16 entries, one for each slot, so a block never
  waits for room and ingest takes blocks until every slot is in use.
- An expired descriptor stays in its entry, out of the tag match and the
  scan, until its EXPIRED result leaves, in the order of expiry. The scan
  never waits for the result port. A take or a write that keeps the scan
  off the SRAM lowers ``desc_ready`` for the next cycle, which bounds a
  sweep of 32 waiting entries at 160 cycles (at most two cycles waiting and
  three in the pipeline for each).

The existing bench passed 12 of 12 runs on the repaired RTL with the same
cycle counts (957 and 1,636). Two runs had failed on a first version that
left held entries in the tag match (``tag_reuse_deep`` and ``discard``):
a block that followed its tag's reuse paired with the older, complete
descriptor.

A short directed simulation, not part of the bench, measured the port
timing that ``doc/interface.rst`` now gives: with the pre-decoder held idle,
an eight-beat block alone took 10 cycles and each of three back-to-back
blocks 12; STATUS bit 0 rose at the second edge after the first beat of a
block without descriptor and after an early ``llr_last``; ``llr_ready`` and
``desc_ready`` first rose at the 20th edge after ``rst_core_n``.

Synthesis gives 94,449 cells against 91,544 (``make synth``). Ingest grew
from 1,417 to 3,280 cells and the descriptor queue from 2,254 to 2,960.

Clock tree
----------

The first layout of the repaired RTL (``make route``, flow of ``38aee2a``)
met timing in the flow's own report (setup +42.2 ps, hold +18.3 ps) but
failed the own clock check::

    check-clocks: clk_core, 16198 sinks, 1417 tree cells, insertion 279.3 to 314.6 ps, skew 35.2 ps (path skew 210.4 setup, 196.9 hold)
    check-clocks: clk_core: insertion 314.6 ps is not under 300 ps

The whole tree had moved about 19 ps later, the earliest pins as well as
the latest. The latest pins were ingest's new ready-queue entries, behind
their gates, and ungated decoder registers on a BUFx4 leaf that drove 20
pins in 53 ps. The tree of 16,184 sinks reached 11 levels. Three trials of
the clock tree stage on the same placement, each with one change, gave at
the tree builder's estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock tree stage
     - Latency (ps)
     - Levels
   * - as committed (BUFx4 leaves, ``-max_skew 40``)
     - 307.3 to 327.5
     - 11
   * - ``-max_skew 25``
     - 307.3 to 327.5
     - 11
   * - ``-max_slew 45``
     - 292.8 to 309.8
     - 10
   * - BUFx6f leaves
     - 285.0 to 298.0
     - 10

A tighter skew bound changed nothing, since the tree already had 20 ps of
skew. BUFx6f leaves took a level off and are now in ``flow/cts.tcl``
(``01ef8b1``). The second layout passed the own checks, 6 of 6, with
``clk_core`` insertion 259.2 to 293.7 ps and skew 34.4 ps in 1,019 tree
cells, setup +38.0 ps and hold +18.1 ps in the flow's report.

B1
--

``make b1`` on the second layout took 28 spare cells for the metric stop
and 9 for the deadline flag, with 119 pin edits on 79 nets. The B1 netlist
is equivalent to its RTL, and the XOR through V0 found 0 differences on 18
layers.

Bench
-----

The bench gained five tests of the four cases (``712d128``), each written
from ``doc/interface.rst`` and run in both steppings:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Test (run)
     - Stimulus and check
     - On the RTL of ``38aee2a``
   * - ``complete_block_not_expired`` (``r5_core_reset+...``)
     - N = 128 block X behind five N = 512 survivors, its deadline about
       150 cycles after its last beat; X must be pre-decoded, STATUS 0
     - EXPIRED for a block complete at time 915 with deadline 923
   * - ``sixteen_slots`` (``r8_reset_ports+...``)
     - twenty N = 128 survivors with nothing in flight; sixteen whole
       blocks before ``llr_ready`` is low for more than 100 cycles
     - ``llr_ready`` low for long after 6 whole blocks, 10 slots free
   * - ``pair_at_first_beat`` (``r6_reg_crossing+...``)
     - a block whose descriptor waits at its first beat and expires later;
       STATUS bit 0 stays clear
     - STATUS 3 where 2 was due
   * - ``orphan_before_descriptor`` (``r6_reg_crossing+...``)
     - every slot in use, a first beat without descriptor, then the
       descriptor and its own block; the descriptor's case result
     - STOPPED, metric 511, where the case is DECODED
   * - ``expiry_while_results_wait`` (``backpressure+...``)
     - ``res_ready`` low with 24 EXPIRED results waiting, then a late
       descriptor and its block after its deadline; EXPIRED and STATUS 3
     - STOPPED where the descriptor should have expired, in both rounds

The scoreboard now fails an EXPIRED result whose deadline had not passed
when the block's last beat was taken (one time unit of slack between the
bench's time base and the design's). No earlier test fails that check on
either RTL.

The mutant check on the bench of ``38aee2a`` left four survivors in the
changed units, with 26 of 30 and 16 of 20 caught. Three more tests
(``7b593b1``) were written against hand-mutated copies of the repaired RTL:
``missing_last_long`` (an N = 512 block without ``llr_last``, where
ingest's beat count wraps), ``age_order`` (two waiting descriptors with one
tag, a deliberate break of the host rule for one accept) and
``stop_then_decode`` (a decode right after a stop at a parity step). Each
failed on its hand-mutated copy. In the mutant check itself only the
``missing_last`` survivor is now caught: the check's age-matrix mutants
change rows 11 and 8 of the matrix, not the entries 0 and 1 that
``age_order`` uses, and its CRC reader mutant changes only the in-flight
count
(``runs/mutants.rst``).

All twelve bench runs pass on the repaired RTL in both steppings, with the
same cycle counts. The runs took 45 to 53 s of simulation together in the
CI trial below, over the 40 s above which the sign-off warns that gate-level
simulation and mutants slow down.

Weak points of the bench that the new tests showed, not mended here:

- The bench's own pairing model ignores expiry, so it pairs a late block
  with a descriptor whose deadline has passed while its EXPIRED result
  waits. ``expiry_while_results_wait`` checks that outcome itself.
- ``backpressure`` prints its ``llr_ready`` stalls but asserts nothing on
  them, and ``fill_slots`` waits 4,000 quiet cycles with results held, so
  neither could see the four-entry queue.
- ``check_time_register`` allows -1 to +3 units between the bench's and
  the design's time.
- A failing bench run leaves no simulated-time line, so the sign-off's run
  time counts passing runs only.

Whole runs
----------

Both whole runs ran with ``--record`` in the working copy, on the second
layout and its B1 build, so they wrote the main figures to
``runs/signoff.csv``. The design, flow and ECO files are those of
``01ef8b1``. The base's run started before the bench tests were added and
judged the bench of ``38aee2a``; B1's run judged the bench of ``7b593b1``.
The machine was shared with bench work for most of the base's run, which
took 135 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Run
     - Start (UTC)
     - Time
     - Result
   * - base, ``signoff run signoff/rathlin_pdec.toml --record``
     - 03:12
     - 135 min
     - ``SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - B1, ``signoff run signoff/rathlin_pdec_b1.toml --record``
     - 05:28
     - 121 min
     - ``SIGNOFF PASS rathlin_pdec_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

The base's run, last lines::

    PASS  power        4 of 4 items passed, 6124 s
    PASS  ir           2 of 2 items passed, 7090 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=94435 die_area_um2=66298 core_area_um2=64049 cell_area_um2=16494 wire_length_um=1.2115e+06 power_mw=32.902 period_ns=1.25 setup_slack_ns=0.047975 hold_slack_ns=0.017617 timed_endpoints=85900 exceptions=9 excepted_endpoints=4582 max_delays_ns=1.25
    SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (``a446009``)
     - Repaired (``01ef8b1``)
   * - setup, func SS
     - +30.0 ps, ``u_decoder.beats[18]`` to ``u_decoder.active[1]``
     - +48.0 ps, ``llr_data[52]`` to ``u_ingest.head[52]``
   * - setup, shift SS
     - +125.1 ps
     - +107.0 ps, ``scan_en`` to the SE pin of ``u_reg_port.reg_rdata[31]``
   * - hold, FF
     - +17.8 ps
     - +17.6 ps, ``u_decoder.llr_operand[805]`` to the SI pin of
       ``u_decoder.out_buf[310]``
   * - power at the workload (estimate)
     - 32.667 mW
     - 32.902 mW
   * - power: flops, clock tree, combinational
     - 6.62, 4.03, 2.97 mW
     - 6.76, 4.28, 2.89 mW
   * - static IR drop (estimate)
     - 0.456% VDD, 0.452% VSS
     - 0.427% VDD, 0.412% VSS
   * - sign-off cell count (synthesis)
     - 91,530
     - 94,435
   * - placed cells
     - 114,128
     - 117,546
   * - mutants, all and control (base run)
     - 27 of 30, 18 of 20
     - 26 of 30, 16 of 20 on the bench of ``38aee2a``
   * - line and branch coverage
     - 99.2%, 97.3%
     - 99.2%, 97.3%
   * - ``clk_core`` insertion and skew at SS (own check)
     - 260.4 to 297.0 ps, 36.5 ps
     - 259.2 to 293.7 ps, 34.4 ps
   * - SLVT share, spares (own checks)
     - 7.0%, 2.83% within 15.1 um
     - 5.3%, 2.76% of 117,560 within 14.5 um
   * - utilization at the floorplan (own check)
     - 47.5%
     - 48.3%
   * - scan chains (own check)
     - 16 chains, 15,222 flops
     - 16 chains, 16,272 flops, 0 mismatches
   * - DRC, LVS
     - pass, pass
     - pass (0 violations, 58,833 stock markers), pass

The SRAM share of the power fell from 4.25 to 4.18 mW and the fixed macro
figures stay at 14.80 mW (``scripts/power_groups.py`` on the base's run).
The four-state check saw 103 clock gates, 20,071 enable samples and none
unknown.

CI
--

``.ci/run`` on a clean clone of the branch that held ``7b593b1``'s files,
with an empty home folder, ended with ``ci: 7 passed, 0 failed`` in 17
minutes, beside the B1 whole run's start.
