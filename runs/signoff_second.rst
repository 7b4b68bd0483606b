Second whole sign-off
=====================

The second whole ``signoff run signoff/rathlin_pdec.toml --record -j 8`` ran
alone on the machine, on the layout built from commit ``4e498c1`` (``make
gds``: the frozen RTL of ``bbcf261`` with the grid and clock-tree fixes
below). It ended every check in 98 minutes and wrote ``runs/signoff.csv``.
Its verdict was SIGNOFF FAIL: one real miss, hold at the fast corner, and
five rows of the pending list that no longer had anything failing under them.

.. image:: img/routed_4e498c1.png
   :width: 420px

Fixes since the first run
-------------------------

- DRC M7.W.5: the grid's M6 to M8 stacks used the wide power via rule,
  which lands on a 288 x 32 nm M7 bar under the deck's 44 nm vertical width.
  With that rule barred, each stack stands on a 32 x 70 nm M7 bar.
- Clock-pin slew: the 80.1 ps at TT came from the SRAM clock pins (25 fF
  each, about sixty register clock pins) hung on register leaves. Each SRAM
  now has a leaf buffer of its own, fed from the net that feeds the nearest
  register leaf buffer.
- The project's clock check extracted the wires but never handed them to
  the timer. Read through a SPEF, the layout gives 35.4 ps of skew and 240
  to 276 ps of insertion at SS (targets 40 and 300 ps).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Check
     - Items
     - Result
   * - lock, design, size, structure
     - all
     - pass
   * - bench, coverage, mutants
     - all
     - pass; 11 runs, lines 99.2%, branches 96.7%, mutants 86.7% of all
       and 75% in control logic
   * - equiv, rtl, crossings, gatesim
     - all
     - pass; ``rtl`` rests on random cycles for 578 of 46,026 points
   * - placement, macros, grid, lvs, power, electrical, parasitics,
       corners, sdc, constrained, exceptions, goals
     - all
     - pass
   * - drc
     - 3 of 4
     - no marker in a judged rule (135 of 672 windows); only the pending
       row failed
   * - clocks
     - 16 of 17
     - slew 33.0 ps at TT (limit 60), skew 30.3 ps; only the pending row
       failed
   * - ir
     - 2 of 3
     - 10.34 mV, 1.48% (limit 3%); only the pending row failed
   * - routing
     - 6 of 7
     - 0 router violations, no open or short; only the pending row failed
   * - slack
     - 34 of 36
     - hold -3.3 ps at FF in func and shift, 4 endpoints
   * - record
     - 0 of 1
     - 15 figures written, only the pending row failed

The hold miss, from ``timing/func/FF/hold.rpt``::

    Startpoint: desc_data[30] (input port clocked by clk_core)
    Endpoint: u_desc_queue.u_sram_desc.u_macro
      0.1566 ^ input external delay
      0.2298 ^ u_desc_queue.u_sram_desc.u_macro/wd_in[22] (fakeram_32x46)
      0.1751 ^ u_desc_queue.u_sram_desc.u_macro/clk (fakeram_32x46)
      0.0500   library hold time
     -0.0033   slack (VIOLATED)

The flow's own extraction read that path at +4.2 ps, so sign-off is 7.5 ps
tighter on the SRAM's data pins. The layout that follows adds a hold repair
on extracted wires after detailed routing (``flow/hold_eco.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run (``1216cfb``)
     - This run (``4e498c1``)
   * - setup, func SS
     - +146.7 ps
     - +52.0 ps
   * - setup, shift SS
     - +1.6 ps
     - +63.4 ps
   * - hold, func and shift FF
     - +7.2 ps
     - -3.3 ps
   * - clock-pin slew at TT
     - 80.1 ps
     - 33.0 ps
   * - DRC markers in judged rules
     - 3,666
     - 0
   * - IR drop
     - not ended
     - 1.48%
   * - router violations
     - not ended
     - 0
   * - power at the workload
     -
     - 55.2 mW (macros 38.6)
   * - placed cells, utilization
     - 113,992 instances
     - 110,232, 50.7%

R7 (shift hold) passes at every corner in this run: +23.4 ps at SS and
+11.4 ps at TT, and the miss at FF is the port path above, shared with func.
R11 (macro grid) passes the macros (19 of 19) and grid (7 of 7) checks. R9,
spares on the routed block: 334 modules, 3.03% of 110,246 instances, every
cell within 12.8 um of one (``make own-checks`` on this layout, which also
passed Vt at 6.8% SLVT, utilization at 50.7%, clocks, the scan flush of 16 chains and
the four-state reset check).

After the hold repair
---------------------

The layout of commit ``d609865`` adds the hold repair on extracted wires
(1,355 buffers, 66 cells resized, 2,675 nets rerouted, 0 router
violations). ``signoff run --only slack,clocks,electrical`` on it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack
     - SS
     - TT
     - FF
   * - setup, func
     - +52.0 ps
     - +198.8 ps
     - +244.7 ps
   * - setup, shift
     - +63.6 ps
     - +239.6 ps
     - +335.6 ps
   * - hold, func and shift
     - +46.7 ps
     - +30.4 ps
     - +10.2 ps

Slack passed every item but the two pending hold rows, which had nothing
left under them and are removed, and electrical passed 13 of 13. DRC, LVS,
the router's checker and the other layout checks were not rerun on this
layout.
