Release 1.0
===========

Release 1.0 is commit ``50c393b``. It signs off the
base block and its metal-only B1 stepping, both from the layout that the
sixth whole run signed off (``signoff_sixth.rst``).

The run
-------

We cloned ``50c393b`` into a fresh working copy whose ``build/`` was an
empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

From the committed files alone this runs synthesis, the layout to GDS, the
B1 stepping with its equivalence check and XOR, the whole sign-off of the
base, the project's own checks on the routed base, and the whole sign-off
of B1. ``SIGNOFF_FLAGS=--release`` makes both whole runs release runs, in
which an open item fails and the record check compares the main figures
with ``runs/signoff.csv``. Each release run made every check that
the sixth run made on the same configuration, and the record check besides,
so we did not repeat the two whole runs without the flag.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - synthesis, layout, ``make b1``
     - 22:41
     - 11 min
     - every stage ran; B1 equivalent, XOR clean
   * - base, whole run with ``--release``
     - 22:52
     - 75 min
     - ``SIGNOFF PASS rathlin_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - own checks on the routed base
     - 00:08
     - 1 min
     - ``own-checks: 6 passed, 0 failed``
   * - B1, whole run with ``--release``
     - 00:09
     - 74 min
     - ``SIGNOFF PASS rathlin_pdec_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults``

``make signoff`` ended with status 0 after 9,689 s. The runs shared the
machine with bench and mutant runs of two threads, and with nothing else.

Same layout as the sixth run
----------------------------

The rebuilt base DEF, database, netlist and SPEF, and the B1 DEF, have the
same SHA-256 as those of the layout of ``5f5ac9b`` that the sixth run and the
B1 run judged. The GDS files differ only in the date fields of their
library and structure records: compared record by record with those fields
left out, base and B1 each equal their earlier GDS, while the base and B1
GDS of the release differ from each other, as they should.

Differences from the README
---------------------------

- The base passes 29 checks, against 28 in the sixth run, because the record
  check applies under ``--release``. It found all 17 figures of each
  configuration within 2% of ``runs/signoff.csv``. B1 passes 30 against 29
  for the same reason.
- No figure differs beyond the rounding of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - B1
   * - setup, func SS
     - +20.7 ps
     - +20.7 ps
   * - setup, shift SS
     - +154.3 ps
     - +154.4 ps
   * - hold, FF
     - +17.7 ps
     - +17.7 ps
   * - power at the workload (estimate)
     - 56.47 mW
     - 56.47 mW
   * - IR drop, worst rail (estimate)
     - 1.44% (10.1 mV)
     - 1.44% (10.1 mV)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 99.2%, 97.2%
     - 99.2%, 97.2%
   * - sign-off cell count
     - 95,333
     - 94,793
   * - die
     - 66,298 um2
     - 66,298 um2

The own checks printed the figures that the README gives: SLVT 5.5%,
utilization 47.9% at the floorplan and 51.0% routed, spares 2.85% of
117,281 instances within 13.3 um, clk_core skew 31.1 ps with insertion 255.6
to 286.7 ps, 16 chains of 15,244 flops flushed with 0 mismatches, and 0
unknown control outputs after reset.

Hand-off
--------

In the same working copy we then ran ``make handoff`` (14 min). It built the
views of both revisions, took both release runs' reports, and ended with
``read-views: PASS`` and 0 failures for each revision. The manifest lists 35
files for commit ``50c393b`` (working tree clean) with both verdicts::

    verdict    SIGNOFF PASS rathlin_pdec_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    verdict    SIGNOFF PASS rathlin_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the manifest of the first hand-off (``handoff_first.rst``), 30 of
the 35 files have the same SHA-256, among them every LEF, Liberty, SDC,
netlist, SPEF and DEF. The two GDS files differ in their dates, the two
reports are the new runs', and B1's XOR log differs in its run times.

After the release
-----------------

The ``slot_penalty`` test landed after the release (``mutants.rst``). On
commit ``e31cf9b``, which carries it, we ran the base's whole sign-off with
the release bars once more, on the same layout (76 min)::

    SIGNOFF PASS rathlin_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check caught 30 of 30 and 19 of 20, the one survivor being the
equivalent ``next_found`` compare. Every other figure equals the release
run's. B1's whole run was not repeated with the new test. Its bench passed
with it (``mutants.rst``).

What the release leaves open
----------------------------

- The mutant that clears bit 8 of the full decoder's rate-0 penalty sum
  survives both release runs. Its test, ``slot_penalty``, landed after the
  release (``mutants.rst``).
- ``decode_times`` holds the present cycle counts as limits.
- The cell count is 95,333 against the planned 50,000.
- The timing models need the chip's derate on the block's instance.
- The worst setup path has +20.7 ps, which is positive but thin.
- A table write cut by a core reset goes to row 0 when it is sent again.
- Every timing, power and drop figure that rests on the SRAMs is an
  estimate, since their only views are typical.
