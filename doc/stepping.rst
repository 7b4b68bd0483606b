B1 stepping
===========

The B1 stepping changes the metal masks only. Its transistors, contacts and
V0 are those of the base, and its two late changes are built from the spare
cells that the base already holds. The rules themselves are given in
:doc:`interface`.

RTL
---

B1 is the base RTL with ``eco/b1.patch`` applied. ``make b1-src`` copies
``rtl/`` and ``tb/`` to ``build/rathlin_pdec_b1/src`` and applies the patch
there, so the frozen files stay as they are and ``make`` still rebuilds the
base's database from them. The patch touches the pre-decoder, the registers
and one line of the bench package (``B1`` set to 1).

- Metric stop. The compare of ``better_metric_q`` (path 0's metric
  saturated at 1023) with ``stop_threshold`` is registered every core cycle
  in ``metric_over_q``, on the ungated clock, and joins the stop decision at
  a parity step. A 10-bit ripple compare built from spares does not fit the
  cycle ahead of the stop decision (R10 in :doc:`design_review`). The
  register costs nothing in behaviour, because ``better_metric_q`` is loaded
  only at a level-2 step and ``l2_now`` is never high two cycles in a row.
  A new threshold takes effect a cycle later.
- Deadline flag. ``deadline_flag`` in the registers is set by
  ``ev_deadline_drop``, which the base already brings to the registers, and
  reads as STATUS bit 2.

``designs/rathlin_pdec_b1.json`` names the patched copy for the RTL and the
testbench. The base bench runs every B1 run as well, and there it checks that
STOP_THRESHOLD changes nothing.

Layout change
-------------

``eco/b1.tcl`` starts from the base's routed database and changes only
connections. It finds every object by query: registers by name, and gates
by simulating their Liberty functions on random words against the rule they
must compute, because the names that synthesis gives nets change from one
run to the next.

- Both polarities of each operand bit are taken where the base has them
  (each register's QN and the inverter on it), so that a compare bit costs a
  NAND2, a NOR2 and an AOI21, and the carry changes polarity from bit to
  bit.
- Spares are taken nearest to the logic that they join, module by module,
  so the compare runs through the modules around the pre-decoder's stop
  logic and the flag stays by the registers.
- The flag and ``metric_over_q`` are spare flops. They sit on ungated
  ``clk_core`` leaves and in the core scan chains already, so the clock
  tree and the chains are untouched.
- The stage checks each change against its rule on 2,048 random cases
  before routing, and checks afterwards that no instance was added,
  removed, moved or resized.
- The wires of every touched net are destroyed and the router routes them
  again.

``make b1`` runs the change, streams the GDS, writes the spare map
(``build/rathlin_pdec_b1/spare_map.txt``: every spare cell, its place, and
the net it drives in B1), proves the B1 netlist equal to the B1 RTL, and
compares the GDS with the base's by XOR on every layer through V0
(``scripts/check_xor.py``). The B1 sign-off configuration is
``signoff/rathlin_pdec_b1.toml``, whose ``[frozen]`` section holds the base's
ports, clock tree, placement, layers through V0, pins and outline.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Change
     - Cells
     - Made of
   * - metric stop
     - 35
     - 28 for the compare (a NAND2 for bit 0, then a NAND2, a NOR2 and an
       AOI21 for each bit), two inverters where a metric bit has no net of
       the polarity its stage needs, the ``metric_over_q`` flop, and four
       cells for the join: an inverter on the flop, a NOR2 for
       ``l2_now & l2_parity``, an inverter on the base's stop term and an
       AOI21 that takes every load of that term
   * - deadline flag
     - 9
     - the flag flop, two AOI21, a NOR2, two NAND2 and three inverters, two
       of which carry the scheduler's drop event from beside its register,
       because one more long wire on that register's output broke the slew
       limit at the slow corner

The metric stop misses the limit of under 30 gates. Synthesis spreads the
base's stop rule over two gates (an AO331 and an AO32), so no single input
takes the new term as an AND, and the script rebuilds the term at its
output. The script tries an input of the stop gate, and the gates that feed
only it, before it falls back to that, and checks every choice by simulation
against the B1 rule.
