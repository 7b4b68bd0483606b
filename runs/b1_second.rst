Second B1 build
===============

``make b1`` built the B1 stepping from the routed base of commit ``0d37641``
(``runs/signoff_fourth.rst``). The B1 RTL is now ``eco/b1.patch`` applied to
a copy of ``rtl/`` and ``tb/``, and the base's synthesis changed with the
16-bit metrics and the reset notice, so the layout change script had to find
its points again.

What the script met
-------------------

- Synthesis now spreads the base's stop rule over two gates: an AO331
  whose output feeds only an AO32, whose output is the complement of the
  stop decision. The script looked only at the direct loads of ``l2_now``
  and ``l2_parity``, found no gate equal to the rule, and stopped. It now
  searches up to three gates deep.
- The child registers have no reset, so the polarity in which synthesis
  stored each is not known. The script now finds it by flipping one
  register at a time against the candidate gate's simulated output, and
  checks the result on two more random sets.
- ``child_inactive_q[0]`` and ``[1]`` (and ``[2]`` and ``[3]``) always hold
  one value, since both load ``!active`` of one path, and the netlist relies
  on it: with the two drawn independently, 30 of 512 random cases differed.
  The random words now keep them equal.
- No input of the AO32, or of the AO331 behind it, takes the new term as an
  AND, so the term is rebuilt at the output: an AOI21 of
  ``metric_over_q``, ``l2_now & l2_parity`` and the base's stop, which takes
  the five loads of the old output. This costs four cells where the old
  netlist took three.
- The STATUS write now also needs the ports to be open (the reset notice),
  which the script includes.
- The flag's drop input passes two spare inverters, one beside the
  scheduler's register and one beside the flag's gate, against the slew miss
  of the first B1 run.

A variant that built the compare in the opposite sense, to save the
inverter on the flop, made the flop hold the complement of the RTL's
register, and the equivalence check then found no relation between the
registers (INCONCLUSIVE). It was dropped.

The change
----------

From ``build/rathlin_pdec_b1/logs/6_final.log``::

    eco: change metric uses 35 spare cells
    eco: WARNING change metric uses 35 cells, 30 or more
    eco: change flag uses 9 spare cells
    eco: 139 pin edits on 89 nets
    eco: 1096676 instances, none added, removed, moved or resized
    eco: slow corner setup 37.26 ps, hold 45.76 ps
    eco: fast corner setup 244.58 ps, hold 17.95 ps
    eco: 0 routing violations left

The compare's cells stand 5.7 to 18.0 um from the stop gate, and the flag's
within 5.3 um of the STATUS register, except the first drop inverter beside
the scheduler. The equivalence proof of the B1 netlist against the patched
RTL found them equal, and the XOR against the base's GDS found no difference
on the 18 layers through V0.

Sign-off
--------

The second whole ``signoff run signoff/rathlin_pdec_b1.toml --record -j 14``
ran alone on this layout.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Items
     - Result
   * - lock, size, design, structure, placement, grid
     - all
     - pass
   * - bench, coverage, mutants, gatesim
     - all
     - pass; the B1 bench runs the same 12 runs on the patched copy
   * - equiv, rtl, crossings
     - all
     - pass against the B1 RTL's own synthesis
   * - frozen
     - 7 of 7
     - no cell added, removed, moved or resized; ports, clock tree, pins,
       outline and the layers through V0 as in the base
   * - drc, lvs
     - all
     - pass; DRC markers only in the 12 rules that stock blocks break
   * - power, ir
     - all
     - 56.0 mW; drop 1.28% on VDD and 1.45% on VSS
   * - slack, corners, parasitics
     - all
     - setup +46.2 ps func SS and +95.4 ps shift SS, hold +17.6 ps at FF
   * - electrical
     - 13 of 15
     - every limit met. The two failed items are the pending rows of the
       first B1 run's slew miss, which the run found nothing under; they
       were removed from ``signoff/pending`` afterwards
   * - macros, clocks, sdc, constrained, exceptions, routing, goals
     - all
     - pass; the router's checker ended last, at 69 minutes

It wrote the B1 rows of ``runs/signoff.csv``, and its verdict was::

  SIGNOFF FAIL rathlin_pdec_b1 (not signed off): 28 passed; failed:
  electrical; not applicable: antenna, rebuilt, levels, faults, record

The only failed items are the two stale pending rows. With them removed, no
item of this run fails, but no whole B1 run has been made since, so B1 is
not signed off by a SIGNOFF PASS yet.

