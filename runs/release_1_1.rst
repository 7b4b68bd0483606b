Release 1.1
===========

Release 1.1 is commit ``a446009``. It signs off the clock-gated design, base
and metal-only B1 stepping, at 32.67 mW at the workload against the goal of
46.0 mW (release 1.0: 56.47 mW), with every other limit held. Its design,
flow and ECO files are those of ``1b8d015`` to ``2186778``, the same that
the whole runs with ``--record`` judged (``signoff_power.rst``). All power
figures here are estimates, since the SRAMs' only timing and power views
are typical.

The run
-------

We cloned ``a446009`` into a fresh working copy whose ``build/`` was a link
to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

From the committed files alone this runs synthesis, the layout to GDS, the
B1 stepping with its equivalence check and XOR, the whole sign-off of the
base, the project's own checks on the routed base, and the whole sign-off
of B1, each whole run with the release bars: an open item fails, and the
record check compares the main figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - synthesis, layout, ``make b1``
     - 11:22
     - 8 min
     - every stage ran; B1 equivalent, XOR clean
   * - base, whole run with ``--release``
     - 11:30
     - 73 min
     - ``SIGNOFF PASS rathlin_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - own checks on the routed base
     - 12:43
     - 2 min
     - ``own-checks: 6 passed, 0 failed``
   * - B1, whole run with ``--release``
     - 12:45
     - 72 min
     - ``SIGNOFF PASS rathlin_pdec_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults``

``make signoff`` ended with status 0 at 13:57 (9,259 s). The CI run of the same
commit (``.ci/run`` on a clean clone, with an empty home folder) shared the
machine for its first 11 minutes, and nothing else did.

The base's release run, last lines (``build/signoff/rathlin_pdec``)::

    PASS  ir           2 of 2 items passed, 3411 s
    PASS  routing      6 of 6 items passed, 4138 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=91530 die_area_um2=66298 core_area_um2=64049 cell_area_um2=15830 wire_length_um=1.2534e+06 power_mw=32.667 period_ns=1.25 setup_slack_ns=0.029979 hold_slack_ns=0.017776 timed_endpoints=80622 exceptions=9 excepted_endpoints=4380 max_delays_ns=1.25

B1's (``build/signoff/rathlin_pdec_b1``)::

    PASS  frozen       7 of 7 items passed, 681 s
    PASS  power        4 of 4 items passed, 1656 s
    PASS  routing      6 of 6 items passed, 4310 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=92065 die_area_um2=66298 core_area_um2=64049 cell_area_um2=15830 wire_length_um=1.2544e+06 power_mw=32.668 period_ns=1.25 setup_slack_ns=0.029959 hold_slack_ns=0.017776 timed_endpoints=80626 exceptions=9 excepted_endpoints=4386 max_delays_ns=1.25

Same figures as the whole runs
------------------------------

The record check of each release run found all 17 main figures of its
configuration within 2% of ``runs/signoff.csv``, which the whole runs with
``--record`` wrote; in fact every one is equal at the record's rounding.
The base passes 29 checks against 28 in its whole run, and B1 30
against 29, because the record check applies under ``--release``.

The rebuilt layout, by SHA-256 (first 16 digits), for later runs to compare
with::

    8d52dbc3b606cf24  build/rathlin_pdec/6_final.def
    15fe879e59c6d2c4  build/rathlin_pdec/6_final.v
    ce5eeeb0ac89d446  build/rathlin_pdec/6_final.spef
    7282381d2f66f96d  build/rathlin_pdec/1_synth.v
    e711fdec05fd04be  build/rathlin_pdec_b1/6_final.def
    64ea38c90bd50e3c  build/rathlin_pdec_b1/6_final.v

``scripts/draw_layout.py`` on the release run's base GDS gives, byte for
byte, the picture of the whole runs (``img/routed_2186778.png``):

.. image:: img/routed_2186778.png
   :width: 400px

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release runs)
     - Base
     - B1
   * - setup, func SS
     - +30.0 ps, ``u_decoder.beats[18]`` to ``u_decoder.active[1]``
     - +30.0 ps, the same path
   * - setup, shift SS
     - +125.1 ps, ``scan_en`` to the SE pin of ``u_reg_port.core_addr[15]``
     - +125.1 ps, the same path
   * - hold, FF (func and shift)
     - +17.8 ps, ``u_predecoder.capture[474]`` to the SI pin of
       ``u_predecoder.capture[327]``
     - +17.8 ps, the same path
   * - hold, func SS
     - +42.5 ps, ``u_decoder.child_metric[253]`` to
       ``u_decoder.child_metric[137]``
     - +42.5 ps, the same path
   * - power at the workload (estimate)
     - 32.667 mW
     - 32.668 mW
   * - static IR drop (estimate)
     - 0.456% VDD (3.19 mV), 0.452% VSS
     - 0.456% VDD (3.19 mV), 0.452% VSS
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (patched RTL)
   * - line and branch coverage
     - 99.2%, 97.3%
     - 99.2%, 97.3%
   * - sign-off cell count (synthesis)
     - 91,530
     - 92,065 (from its own RTL)
   * - placed cells
     - 114,128
     - 114,128 (spare cells reused, none added)
   * - die
     - 66,298 um2
     - 66,298 um2
   * - DRC, LVS
     - pass (0 violations, 57,735 stock markers), pass
     - pass (0 violations, 57,760 stock markers), pass; frozen check 0 changes in 7 items

The own checks on the routed base printed: SLVT 7.0% of 114,128 cells,
utilization 47.5% at the floorplan and 50.6% routed, 323 spare modules
(2.83% of 114,142 instances, every cell within 15.1 um), ``clk_core`` skew
36.5 ps with insertion 260.4 to 297.0 ps at SS (``clk_reg`` 5.4 ps, 85.5
to 90.9 ps), 16 chains of 15,222 flops flushed with 0 mismatches, and the
four-state check with 0 unknown control outputs and 91 clock gates, 17,563
enable samples, 0 unknown.

The B1 build (``make b1`` inside the same call) took 28 spare cells for
the metric stop and 9 for the deadline flag, 37 cells in 13 of the 323
spare modules. The router ended with 0 violations, the B1 netlist is
equivalent to its RTL (``EQUIVALENT``), and the XOR through V0 found 0
differences on 18 layers. On the base, the ECO's timing gave +657.2 ps of
setup at the slow corner on the stop decision, +559.7 ps on the loads of
``better_metric_q``, and +23.5 ps of hold at the fast corner on the stop
decision.

Power before and after
----------------------

``scripts/power_groups.py`` on the base's power report of this release run
(``build/signoff/rathlin_pdec``) against the same split of release 1.0's
(``power_first.rst``). Each group's sum matches the report's own figures
within 0.5%, as the script checks.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Share (mW, typical corner, estimate)
     - Release 1.0
     - Release 1.1
     - Change
   * - fixed macro figures of the limits (14 macros)
     - 14.80
     - 14.80
     - 0
   * - SRAM clock pins, other pins and leakage
     - 23.84
     - 4.25
     - -19.59
   * - flops (15,244 in 1.0, 15,222 in 1.1)
     - 9.43
     - 6.62
     - -2.81
   * - clock tree buffers and clock gates
     - 5.51
     - 4.03
     - -1.48
   * - combinational cells
     - 2.88
     - 2.97
     - +0.09
   * - sum
     - 56.47
     - 32.67
     - -23.80

Hand-off
--------

In the same working copy we then ran ``make handoff`` (14:10 to 14:25,
15 min, status 0). It built the views of both revisions, took both release
runs' reports, and ended with ``read-views: PASS`` and 0 failures for each
revision. The manifest lists 35 files for commit ``a446009`` (working tree
clean), status complete, with both verdicts::

    verdict    SIGNOFF PASS rathlin_pdec_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    verdict    SIGNOFF PASS rathlin_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The read-back, base (B1 gives the same means)::

    read-views: base: clock clk_core slow insertion mean 277.4 ps, 266.6 to 290.8 ps at 15134 registers
    read-views: base: clock clk_core typical insertion mean 216.2 ps, 206.7 to 226.2 ps at 15134 registers
    read-views: base: clock clk_core fast insertion mean 183.3 ps, 174.0 to 193.7 ps at 15134 registers
    read-views: base: model against routed block: at most -10.8 ps apart (llr_data[93] typical min), tolerance 25 ps
    read-views: base: 0 failed

``doc/integration.rst`` now gives these figures, the port slacks and the
spare map of release 1.1 (323 modules, 3,553 cells, 37 taken by B1 in 13
modules). Against release 1.0's notes, the mean ``clk_core`` insertion at
SS rose from 269.8 to 277.4 ps, and the port setup slacks at SS moved,
all still positive: ``llr_*`` fell from +77.1 to +39.3 ps and
``res_ready`` from +252.9 to +206.7, while ``desc_*`` rose from +78.6 to
+150.2. The smallest port hold slack at FF is +23.0 ps (``reg_*``), against
+20.5 in release 1.0.

The GDS files carry the date of their writing, so they differ from any
earlier build; the DEF, netlist and SPEF hashes above are the ones to
compare.

What the release leaves open
----------------------------

- Five mutants of the gated RTL survive (``mutants.rst``). Two change only
  an SRAM gate, and so only the power; the others are listed there with
  the gap of the bench that each shows. The bench is locked for this
  release, so no test was added.
- 606 of the rtl check's 46,923 compare points rest on 20,000 random
  cycles rather than a proof (131 in release 1.0).
- The latest register clock pins are 3 ps inside the own check's 300 ps
  insertion bar at SS.
- ``decode_times`` holds the present cycle counts as limits.
- The cell count is 91,530 against the planned 50,000.
- The timing models need the chip's derate on the block's instance.
- A table write cut by a core reset goes to row 0 when it is sent again.
- Every timing, power and drop figure that rests on the SRAMs is an
  estimate, since their only views are typical.
