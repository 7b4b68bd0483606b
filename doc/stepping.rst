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

- Metric stop. ``metric_above = better_metric_q > stop_threshold`` drives
  the D pin of ``u_predecoder.u_metric_over``, the flop that the base holds
  for it, in place of the tie cell ``u_predecoder.u_metric_tie``. The base
  already joins that flop's output into the stop rule at a parity step of
  the running candidate, so the patch changes one connection and adds the
  compare. The tie cell stays, with no load.
- Deadline flag. ``deadline_flag`` in the registers is set by
  ``ev_deadline_drop``, which the base already brings to the registers, and
  reads as STATUS bit 2.

``designs/rathlin_pdec_b1.json`` names the patched copy for the RTL and the
testbench. The base bench runs every B1 run as well, and there it checks that
STOP_THRESHOLD changes nothing.

Entry in the base
-----------------

A 10-bit compare built from the spare gates costs 28 cells at best, so the
base holds everything else the metric stop needs (R13 to R17 in
:doc:`design_review`):

- ``u_metric_over`` is a kit flop behind the ``kit_register`` wrapper, on
  the pre-decoder's gated clock beside the stop logic, and in a core scan
  chain like every flop. Its D pin sits on a tie cell, so in the base it
  holds 0 after the first clock edge, and its output joins the stop rule
  through base cells inside the rule's qualification
  (``l2_now && l2_parity``).
- ``better_metric_q`` and ``stop_threshold`` are held in kit flops behind
  the same wrapper, so synthesis cannot choose their polarity. Each QN pin
  shows the polarity that the compare's carry stage for that bit takes, as
  listed below, and the chain ends in the true value of ``metric_above``,
  which is what the flop's D pin needs. No operand inverter is needed.
- ``better_metric_q`` is cleared in the first cycle of every candidate and
  during a core reset, while the pre-decoder's clock runs. The flop samples
  the compare at every edge of that clock, so it holds 0 many cycles before
  the candidate's first parity step, and a value left from the previous
  candidate never reaches the stop rule.
- ``better_metric_q`` saturates at 1023, so the threshold's reset value
  1023 turns the metric stop off.

The compare is ``c(i) = MAJ(b(i), ~t(i), c(i-1))``, with ``b`` the metric,
``t`` the threshold and ``c(0) = b(0) & ~t(0)``. A stage that takes the
true carry computes ``p = NAND2(~b, t)`` and ``g = NOR2(~b, t)`` and gives
``~c = AOI21(p, c, g)``. A stage that takes the inverted carry computes
``~g = NAND2(b, ~t)`` and ``~p = NOR2(b, ~t)`` and gives
``c = AOI21(~g, ~c, ~p)``. Bit 0 gives ``~c(0) = NAND2(b(0), ~t(0))``, so the
odd stages take the inverted carry and bit 9 gives the true ``c(9)``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 18 24

   * - Bit
     - ``better_metric_q`` QN
     - ``stop_threshold`` QN
     - Carry in, out
     - Cells
   * - 0
     - ``b(0)``
     - ``~t(0)``
     - none, ``~c(0)``
     - NAND2
   * - 1, 3, 5, 7
     - ``b(i)``
     - ``~t(i)``
     - ``~c``, ``c``
     - NAND2, NOR2, AOI21
   * - 2, 4, 6, 8
     - ``~b(i)``
     - ``t(i)``
     - ``c``, ``~c``
     - NAND2, NOR2, AOI21
   * - 9
     - ``b(9)``
     - ``~t(9)``
     - ``~c(8)``, ``c(9)``
     - NAND2, NOR2, AOI21

That is 1 + 9 x 3 = 28 cells, with no inverter, no flop and no join gate.
The wrapper's ``INVERT`` masks (``10'b01_0101_0100`` on the metric and
``10'b10_1010_1011`` on the threshold) set these polarities, and the layout
change checks them on the netlist before it connects anything.

Layout change
-------------

``eco/b1.tcl`` starts from the base's routed database and changes only
connections. It finds every object by query: registers by name, and gates
by simulating their Liberty functions on random words against the rule they
must compute, because the names that synthesis gives nets change from one
run to the next.

- The compare takes its operands from the flops' QN pins and its cells from
  the spare modules nearest each bit's two flops, and its last AOI21 drives
  ``u_metric_over``'s D pin, which leaves the tie cell.
- The flag is a spare flop. It sits on an ungated ``clk_core`` leaf and in
  a core scan chain already, so the clock tree and the chains are
  untouched.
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
     - 28
     - the compare alone, as counted above
   * - deadline flag
     - 9
     - the flag flop, two AOI21, a NOR2, two NAND2 and three inverters, two
       of which carry the scheduler's drop event from beside its register,
       because one more long wire on that register's output broke the slew
       limit at the slow corner

The earlier forms of the metric stop took 32 and then 35 cells, because the
flop, its join into the stop rule and two operand inverters had to come
from spares as well. ``runs/b1_third.rst`` compares the three.
