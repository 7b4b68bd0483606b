Sixth whole sign-off and the B1 run built from it
=================================================

The base now holds the entry of B1's metric stop (``runs/b1_third.rst``)
and the frozen outline, so it was laid out again and signed off again, and
B1 was built from that layout and signed off with the same limits.

Fifth run, stopped
------------------

The fifth whole run started on the layout of ``377c665``. It had passed 26
checks after 70 minutes (setup +39.7 ps and hold +18.6 ps by the router's
timer) when the B1 equivalence check on the same layout found the
out-of-range select of ``u_predecoder.step[11]`` (``runs/b1_third.rst``).
That needed an RTL change and a new layout, so the run was stopped before
its routing check and left no verdict.

Sixth run, base
---------------

``signoff run signoff/rathlin_pdec.toml --record -j 12`` ran alone on the
layout of ``5f5ac9b`` (the bench of ``09d30ec`` with the new mutant and
metric-stop tests), ended every check in 68 minutes, wrote
``runs/signoff.csv``, and its verdict was::

  SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

.. image:: img/routed_5f5ac9b.png
   :width: 420px

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Items
     - Result
   * - lock, size, design, structure, placement, grid, macros
     - all
     - pass; 95,333 cells in the sign-off's count, 117,267 placed
   * - bench, coverage, gatesim
     - all
     - pass; 12 runs, lines 99.2%, branches 97.2%, gate level 24 of 24
   * - mutants
     - 2 of 2
     - pass; 29 of 30 caught over all modules and 19 of 20 in control
       logic, survivors in ``runs/mutants.rst``
   * - equiv, rtl, crossings
     - all
     - pass
   * - lvs, drc
     - all
     - pass; DRC ran on 141 of 704 windows, and its 62,902 markers lie in
       12 rules that stock blocks break too
   * - power, ir
     - all
     - 56.5 mW; drop 1.28% (8.9 mV) on VDD and 1.44% (10.1 mV) on VSS,
       against 3%
   * - electrical, parasitics, corners, clocks, sdc, constrained,
       exceptions, slack
     - all
     - pass
   * - routing, goals
     - all
     - pass; die 66,298 um2 against the goal of 66,300, workload 957 and
       1,636 cycles

Worst slack in ps, from the slack items of the run:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +20.7
     - +242.8
     - +46.0
     - +17.7
   * - shift
     - +154.3
     - +360.4
     - +46.0
     - +17.7

The worst func path at SS is still the pre-decoder's pairwise compare,
``path1_metric_q[0]`` to ``child_wins[2]``. It lost 25.8 ps against the
fourth run (+46.5 ps) because the placement moved with the new flops and
the padded select, and it is not on any path that the entry or B1 uses.
The worst hold is a spare module's flop-to-flop scan hop at FF. The stop
decision keeps +225.8 ps at SS from any start, and +574.0 ps from the
reserved flop (``make b1``'s check on this layout). Paths that touch the
SRAMs are estimates, since their timing views are typical only.

B1 run
------

``make b1`` built B1 from the same layout (``runs/b1_third.rst``), and
``signoff run signoff/rathlin_pdec_b1.toml --record -j 14`` ran alone on it
(its bench, with ``B1`` set, is the base's with ``eco/b1.patch`` applied). It
ended every check in 79 minutes, replaced B1's rows in ``runs/signoff.csv``, and
its verdict was::

  SIGNOFF PASS rathlin_pdec_b1: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

- ``frozen``: 0 changes to the ports, clock tree, placement, layers through
  V0, pins, pin order and outline against the base's routed DEF.
- ``equiv`` and ``rtl``: the B1 netlist is equal to B1's synthesized netlist
  and that to the B1 RTL, the check that failed on the layout of
  ``377c665``.
- bench 12 of 12 runs with B1's expected outcomes, lines 99.2%, branches
  97.2%, mutants 29 of 30 and 19 of 20.
- Setup +20.7 ps at SS in func (the same pre-decoder compare as the base),
  +154.4 ps in shift, hold +17.7 ps at FF (the same spare scan hop), IR
  1.28% and 1.44%, 56.5 mW, DRC pass with 62,928 markers in the stock
  blocks' 12 rules, router and LVS clean, die 66,298 um2.

Nothing failed in either run. Both rest on the SRAMs' typical-only views
wherever a path or a supply touches them.
