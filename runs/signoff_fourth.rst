Fourth whole sign-off
=====================

The fourth whole ``signoff run signoff/rathlin_pdec.toml --record -j 12``
ran on the layout built from commit ``0d37641``: the RTL frozen at
``4d24717`` with the scan enable's register-port branch, root and repeaters
in SLVT (``runs/signoff_third.rst``), and the bench of ``d700a58`` with the
runs ``orphan_blocks`` and ``metric_pairs`` chained in. It ran alone apart from a short start of a B1 check that
was stopped when memory ran low, ended every check in 82 minutes, wrote
``runs/signoff.csv``, and its verdict was::

  SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

.. image:: img/routed_0d37641.png
   :width: 420px

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Items
     - Result
   * - lock, size, design, structure, placement, grid, macros
     - all
     - pass
   * - bench, coverage, gatesim
     - all
     - pass; 12 runs carrying 16 tests, gate-level 24 of 24
   * - mutants
     - 2 of 2
     - pass; 26 of 30 caught in the whole design and 15 of 20 in control
       logic (one hang in each counts as caught), with nine survivors
       listed below
   * - equiv, rtl, crossings
     - all
     - pass; ``rtl`` rests on random cycles for 90 of 46,933 points
   * - lvs, drc
     - all
     - pass; DRC ran on 141 of 704 windows, and its 57,239 markers lie in
       12 rules that stock blocks break too
   * - power, ir
     - all
     - 56.0 mW; drop 1.28% on VDD and 1.45% (10.1 mV) on VSS, against 3%
   * - electrical, parasitics, corners, clocks, sdc, constrained,
       exceptions
     - all
     - pass
   * - slack
     - 36 of 36
     - pass, below
   * - routing, goals
     - all
     - pass; the router's checker finished last, at 82 minutes

Worst slack in ps, from the timing reports of the run:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +46.5
     - +251.9
     - +44.6
     - +17.8
   * - shift
     - +95.5
     - +303.3
     - +44.6
     - +17.8

The worst func path at SS now ends in the pre-decoder's pairwise compare
(``path1_metric_q[0]`` to ``child_wins[2]``), which the 16-bit metrics
lengthened; it was +56.8 ps in the third run. The worst shift path is the
scan enable into the register port, +95.5 ps where it was -15.6. The stop
decision's loads (the pre-decoder's state register) have +377 ps at SS, and
the loads of ``better_metric_q`` over a nanosecond, against the 150 ps the
plan keeps for B1. ``llr_ready`` has +169.6 ps at SS.

Surviving mutants
-----------------

The mutant check passes its limits, but these mutants survived every run and
have no test yet:

- ``reset_sync.sv``: the bypass's ``test_mode_n`` stuck at 1 (only
  ``test_mode`` at 1 shows it, which no bench run drives);
- ``decoder.sv``: bit 8 of a rate-0 penalty sum stuck at 0;
- ``predecoder.sv``: ``map_high`` inverted;
- ``pre_node_type.sv``: one bit-type map bit inverted in a chunk's OR;
- ``predecoder.sv``: ``s < code_stages`` stuck at 1 in ``next_found``;
- ``desc_queue.sv``: ``~exp_valid`` stuck at 1 in ``scan_issue``, the value
  after ``exp_valid <= 1'b0`` stuck at 0, and ``i == free_index`` stuck at 0
  in the age matrix;
- ``ingest.sv``: ``~head.last`` stuck at 1 in ``missing_last``.
