First whole sign-off
====================

The first whole ``signoff run signoff/rathlin_pdec.toml --record -j 6`` ran on
the routed layout built from commit ``1216cfb`` (``make route``). It was
killed out of memory after 81 minutes, in the IR-drop and routing checks,
while a CI check and another sign-off run shared the machine, so it wrote no
verdict and no ``runs/signoff.csv``. Every other check had ended and printed
its result.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Check
     - Items
     - Result
   * - lock, design, bench
     - all
     - pass; 11 bench runs
   * - coverage
     - 3 of 3
     - pass
   * - mutants
     - 2 of 2
     - pass (27 of 30, 15 of 20 in control logic)
   * - gatesim
     - 22 of 23
     - pass; only the pending row failed
   * - size, equiv, lvs, placement, grid, macros
     - all
     - pass; only their pending rows failed
   * - antenna
     -
     - the kit has no antenna rules
   * - power
     -
     - pass; macro power from the specification's figures, an estimate
   * - slack
     - 36 of 37
     - pass at SS, TT and FF in func and shift; only the pending row failed
   * - electrical, parasitics, corners
     - all
     - pass
   * - sdc, constrained, exceptions
     - all
     - pass
   * - structure
     - 4 of 6
     - 16 scan outputs with two drivers; 12 unread inputs
   * - crossings
     - 5 of 7
     - raw resets reach data flops and clock-gate enables in func; the
       shift-mode bypass unlisted
   * - rtl
     - 5 of 6
     - 476 registers of the descriptor queue's age matrix differ
   * - clocks
     - 14 of 16
     - clock-pin slew 80.1 ps at TT on 202 of 14,936 pins (60 allowed)
   * - drc
     - 3 of 4
     - 3,666 markers of M7.W.5 (M7 narrower than 44 nm)
   * - ir, routing
     -
     - not ended

The slack figures of the same layout, from a ``--only slack,electrical`` run
on its DEF: func setup +146.7 ps (SS), +223.1 (TT), +266.9 (FF); func hold
+31.8, +17.1 and +7.2 ps; shift setup +1.6 ps and shift hold +31.8 ps at SS.
Shift-mode hold (R7) therefore passes, and the macro grid (R11) passes the
grid and macros checks. The spare fraction on the routed block (R9) is 2.93%
of 113,992 instances, with every cell within 13.0 um of a module
(``make own-checks`` on the layout of commit ``bbcf261``, after the tree and
after hold repair).

Fixes that followed
-------------------

- Structure, drivers: the netlist named the old tied ``scan_out`` net after
  its port, so each scan output had the tie and the chain as drivers. The
  scan stitch now removes the tie and its port buffer.
- Structure, unread inputs: descriptor bits 63:54 and ``reg_addr[1:0]`` are
  unused by the interface and are listed.
- Crossings: synthesis had folded the ``test_mode`` reset bypass into the
  reset's loads (an OA222 with a consensus term), so holding ``test_mode`` at
  0 no longer cut the raw reset off. The bypass is now built from kit cells
  in ``reset_sync``. The shift-mode bypass has its own entry.
- RTL: the age matrix holds each pair of descriptor entries twice, once
  inverted, and synthesis keeps one register of each pair. The flow's
  equivalence check proves the netlist equal, and the registers are listed
  under ``[[retimed]]``.

A run of ``--only structure,crossings,rtl`` on the layout rebuilt with these
fixes passed crossings (8 of 9, the pending row aside) and structure but for
``reg_addr[1:0]``, which is now listed, and passed the RTL check (7 of 8,
the pending row aside)::

    FAIL  crossings    8 of 9 items passed, 238 s
            fail pending/*: nothing fails under the pending row rathlin_pdec:crossings: remove the row
    FAIL  rtl          7 of 8 items passed, 2207 s
            fail pending/*: nothing fails under the pending row rathlin_pdec:rtl: remove the row

Left open
---------

- DRC M7.W.5: the M6 to M8 via stacks under each M8 strap use single cuts
  with no legal M7 landing. The grid needs M7 pads of the rule's width at
  each stack, or a via rule that draws them.
- Clock slew: the pre-decoder's penalty registers sit behind its clock gate
  on long leaves. The tree needs a slew bound on the leaves behind gates.
- IR drop and the router's checker: a run of ``--only ir,routing`` alone on
  the machine logged a worst drop of 8.54 mV (1.22%) on VDD at the typical
  corner, and had not reached VSS or ended the router's checker when the
  session closed. Both go into the next whole run.
