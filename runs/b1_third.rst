Third B1 build: the metric stop from an entry in the base
=========================================================

The first two forms of the B1 metric stop missed the limit of under 30
gates a change. Both built everything from spares: the 28-cell compare, a
spare flop for its registered result, the join into the base's stop rule,
and inverters where an operand bit had no net of the polarity its carry
stage needs.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Build
     - Base layout
     - Cells
     - What the cells were
   * - first (``runs/b1_first.rst``)
     - ``d609865``
     - 32
     - compare, spare flop, a NAND2 and an inverter into one input of the
       stop gate, one operand inverter
   * - second (``runs/b1_second.rst``)
     - ``0d37641``
     - 35
     - compare, spare flop, two operand inverters, and four cells to
       rebuild the stop term at its output, because synthesis had spread
       the rule over an AO331 and an AO32 and no input took the term as an
       AND
   * - third (this record)
     - ``5f5ac9b``
     - 28
     - the compare alone

For the third form the base holds the rest (``doc/stepping.rst``, R13 to
R17 in ``doc/design_review.rst``). ``u_predecoder.u_metric_over`` is a kit
flop on the pre-decoder's gated clock with its D pin on a tie cell, joined
into the stop rule inside its qualification, and ``better_metric_q`` and
``stop_threshold`` are held in kit flops whose QN pins show the polarity
that each bit's carry stage takes. The layout change moves the reserved
flop's D from the tie cell to the compare and adds nothing else.

The base
--------

The RTL change went through synthesis (95,512 cells, 15 more than at the
freeze), and the layout was built again at the frozen outline. The base
equivalence check passed (2,828 compare points), and the base bench passed
12 of 12 runs with the workload figures unchanged (957 and 1,636 cycles).

The first B1 build on that base (``377c665``) used 28 cells, routed clean
and matched the base's GDS through V0, but its equivalence check ended
INCONCLUSIVE, with one compare point left open by the checker's guided
search (``u_predecoder.step[11]``) and no relation found without it, and
the sign-off's own equivalence check on B1 failed::

    FAIL  equiv        5 of 6 items passed, 199 s
            fail registers: 1 of 14996 registers' next states differ from
            the synthesised netlist: u_predecoder.step[11]

The cause was in the base RTL. ``step[11]`` is a step's ``is_g`` bit, a bit
select of the 9-bit ``first`` vector by a 4-bit stage. The fast path
computes the next step from stage minus one, which is 15 at stage 0, out of
range, and synthesis may choose any value there. The base's and B1's syntheses chose differently, so B1's netlist,
made from the base's, differed from B1's own synthesis at that register.
Guiding the checker with the base's stages, dropping the first stage, a
reset of 24 cycles, the settled mode and a second synthesis at high effort
all left the same point open. The fix pads ``first`` to 16 bits with zeros,
so the out-of-range select gives 0 in every run (``5f5ac9b``). The bench
passed unchanged, and on the base rebuilt from it the B1 equivalence check
passed (2,828 compare points, 62 s).

The change
----------

From ``build/rathlin_pdec_b1/logs/6_final.log`` (``make b1`` on the base of
``5f5ac9b``)::

    eco: base stop decision setup 574.0 ps at the slow corner, to u_predecoder.state[1]$_SDFFE_PP0P_/D
    eco: base better_metric_q loads setup 683.4 ps at the slow corner, to u_regs.xreg_rdata[2]$_DFFE_PP_/D
    eco: base setup 225.8 ps at the slow corner into u_predecoder.state[1]$_SDFFE_PP0P_/D, from any start
    eco: metric and threshold pins in the compare's polarities
    eco: metric compare follows better_metric_q > stop_threshold on 2048 cases
    eco: change metric uses 28 spare cells
    eco: change flag uses 9 spare cells
    eco: 1096828 instances, none added, removed, moved or resized
    eco: slow corner setup 14.67 ps, hold 46.18 ps
    eco: fast corner setup 242.81 ps, hold 17.95 ps
    eco: 0 routing violations left

The base keeps well over the 150 ps that the plan asks on the stop decision
and on the loads of ``better_metric_q`` before anything is connected, and
the script stops when it does not (it was seen to stop with the margin set
to 700 ps). The compare runs through nine spare modules, 1.4 to 20.8 um from
the reserved flop. Its worst setup path, from ``stop_threshold`` bit 1
through all nine AOI21 stages, has +473.2 ps at the slow corner, and its
shortest path, from ``stop_threshold`` bit 9 through a NAND2 or NOR2 and the
last AOI21, has +82.3 ps of hold at the fast corner. The worst paths of the
block are the base's and did not move. The B1 netlist is equivalent to the
B1 RTL (2,828 compare points, 50 s), and the XOR against the base's GDS
found no difference on the 18 layers through V0.

Nothing failed in this build. The whole B1 run on it is recorded in
``runs/signoff_sixth.rst``.
