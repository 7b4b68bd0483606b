Whole runs of the clock-gated design
====================================

These are the whole sign-off runs of the clock-gated design of release
1.1, base and B1, on the layouts built in the working copy (``make route``,
then ``make b1``) from the design, flow and ECO files that were then
committed as ``1b8d015`` to ``2186778``. Both ran with ``--record``, so they
wrote their main figures to ``runs/signoff.csv`` for the release run to
compare with. An earlier clean checkout holding the same files rebuilt the
layout with an empty ``build/``, and its DEF, netlist, SPEF and synthesized
netlist had the same SHA-256 as the working copy's. The release run
(``release_1_1.rst``) rebuilt it again from a clean checkout.

.. image:: img/routed_2186778.png
   :width: 400px

The routed base of these runs (211.68 x 313.20 um), drawn from its GDS.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Run
     - Start (UTC)
     - Time
     - Result
   * - base, ``signoff run signoff/rathlin_pdec.toml --record``
     - 08:20
     - 81 min
     - ``SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - own checks on the routed base (``make own-checks``), in the working copy and in the clean checkout
     - 
     - 2 min
     - ``own-checks: 6 passed, 0 failed`` in both
   * - B1, ``signoff run signoff/rathlin_pdec_b1.toml --record``
     - 09:42
     - 72 min
     - ``SIGNOFF PASS rathlin_pdec_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

The record check is not applicable in a run with ``--record``, which writes
the figures instead of comparing them. The sign-off refuses ``--record``
together with ``--release``: a first release attempt with both flags
(``make signoff SIGNOFF_FLAGS="--release --record"`` on the clean checkout)
stopped at both whole runs with "CI and releases compare figures with the
record; write it in a run of your own", after its layout, B1 build and own
checks had run. So the release run is still to come.

Base figures
------------

::

    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=91530 die_area_um2=66298 core_area_um2=64049 cell_area_um2=15830 wire_length_um=1.2534e+06 power_mw=32.667 period_ns=1.25 setup_slack_ns=0.029979 hold_slack_ns=0.017776 timed_endpoints=80622 exceptions=9 excepted_endpoints=4380 max_delays_ns=1.25

- Setup at SS: +30.0 ps in func, from ``u_decoder.beats[18]`` to
  ``u_decoder.active[1]`` (the full decoder's metric loop), and +125.1 ps
  in shift, from ``scan_en`` to a scan flop's SE pin. The pre-decoder's
  pairwise compare, release 1.0's worst at +20.7 ps, is no longer the worst.
- Hold: +17.8 ps at FF, from ``u_predecoder.capture[474]`` to the SI pin
  of ``u_predecoder.capture[327]`` (a scan path), and +42.5 ps at SS.
- Power at the workload 32.67 mW against the goal of 46.0 (estimate, SRAM
  views typical only). ``scripts/power_groups.py`` splits it as in
  ``power_gates.rst``.
- Static IR drop 0.456% on VDD (3.19 mV) and 0.452% on VSS, against 3%.
- DRC passed on 141 of the die's 704 windows, with 57,735 markers in the 13
  rules that stock blocks break too. LVS passed (metal and vias traced to
  the cells' pins, no device extraction on ASAP7).
- Mutants 27 of 30 and 18 of 20, with the survivors of ``mutants.rst``.
  Coverage 99.2% of lines and 97.3% of branches.
- Clock slew at most 28.4 ps at TT, port skew at most 14.9 ps.
- The rtl check passed with a note that 606 of 46,923 compare points rest
  on 20,000 random cycles rather than a proof (131 in release 1.0), most of
  them the full decoder's ``active`` flags.

B1
--

B1 was built again from this base by the same ECO script (``make b1``): 28
spare cells for the metric stop and 9 for the deadline flag, 0 routing
violations, the B1 netlist equivalent to its RTL, and the XOR through V0
clean on 18 layers. The ECO's trial timing on the base gave +657.2 ps of
setup at the slow corner on the stop decision and +559.7 ps on the loads of
``better_metric_q``, against the 150 ps the base must keep, and +23.5 ps of
hold at the fast corner on the stop decision.

::

    figures: bench_predecode_cycles=957 bench_decode_cycles=1636 synth_cells=92065 die_area_um2=66298 core_area_um2=64049 cell_area_um2=15830 wire_length_um=1.2544e+06 power_mw=32.668 period_ns=1.25 setup_slack_ns=0.029959 hold_slack_ns=0.017776 timed_endpoints=80626 exceptions=9 excepted_endpoints=4386 max_delays_ns=1.25

The frozen check found 0 changes in ports, clock tree, placement, base
layers, pins, pin order and outline. Setup is +30.0 ps in func and +125.1
ps in shift at SS, hold +17.8 ps at FF, on the same paths as the base's.
The bench passed its 12 runs, mutants 27 of 30 and 18 of 20 on the patched
RTL, power 32.67 mW and IR drop 0.456%. B1 synthesizes to 92,065 cells from
its own RTL, which the changed layout is proved equal to; the layout keeps
the base's 114,128 placed cells.

What was not run
----------------

- The release run from a clean checkout and ``make handoff`` came after
  these runs, on ``a446009`` (``release_1_1.rst``).
- B1's own checks are the base's, since B1 changes no cell: they were not
  run on the B1 database.
