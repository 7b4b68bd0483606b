First B1 build and sign-off
===========================

``make b1`` built the B1 stepping from the routed base of commit ``d609865``
(the base with the hold repair), and the first whole ``signoff run
signoff/rathlin_pdec_b1.toml --record -j 8`` ran on it. An earlier start of
that run was killed out of memory when a second sign-off run was started on
the machine by mistake; this record is of the run that followed, alone.

The change
----------

From ``build/rathlin_pdec_b1/logs/6_final.log``::

    eco: change metric uses 32 spare cells
    eco: WARNING change metric uses 32 cells, 30 or more
    eco: change flag uses 7 spare cells
    eco: 125 pin edits on 81 nets
    eco: 1076641 instances, none added, removed, moved or resized
    eco: slow corner setup 39.51 ps, hold 47.20 ps
    eco: fast corner setup 236.46 ps, hold 18.31 ps
    eco: 0 routing violations left

The compare runs through nine spare modules between 5.5 and 18.3 um from the
stop term's gate, and the flag uses three modules by the registers. The
equivalence proof of the B1 netlist against the B1 RTL found them equal
(2,786 compare points, 81 s), and the XOR against the base's GDS found no
difference on the 18 layers through V0 (365 s).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Check
     - Items
     - Result
   * - lock, size, design, structure, bench, coverage, crossings
     - all
     - pass; 12 bench runs
   * - equiv, rtl
     - all
     - equiv passes against the B1 RTL's own synthesis
   * - frozen
     - 7 of 7
     - no cell added, removed, moved or resized; ports, clock tree, pins,
       outline and the layers through V0 as in the base
   * - grid, gatesim, placement, lvs, mutants, corners, parasitics
     - all
     - pass
   * - drc
     - 3 of 3
     - no marker in a judged rule (135 of 672 windows)
   * - slack
     - 36 of 36
     - setup +52.3 ps func SS, +63.4 ps shift SS; hold +9.5 ps FF
   * - electrical
     - 11 of 13
     - slew 329 ps at SS against 320 on 7 pins of one net, in both modes
   * - rtl, power, macros, ir, exceptions, constrained, clocks, sdc
     - all
     - pass; ``rtl`` rests on random cycles for 574 of 46,030 points
   * - routing, goals, record
     -
     - not ended when this record was written (the run had taken 100
       minutes), so B1 has no ``runs/signoff.csv`` rows yet

The slew miss, from ``timing/func/SS/max_slew.rpt``::

    spare_326_aoi21x1_7/A1                  0.320000    0.328950   -0.008950 (VIOLATED)
    u_ingest.slot[3]$_DFFE_PP_/SI           0.320000    0.326268   -0.006268 (VIOLATED)
    u_sched.free_valid$_SDFF_PP0_/QN        0.320000    0.326063   -0.006063 (VIOLATED)

The flag's next-state AOI21 in spare module 326 takes one input from the QN
of ``u_sched.free_valid``, an SDFHx1 output that already drove its scan
neighbour and the ingest logic, so that net gained a branch to module 326.
The fix is to take that input from a net with a stronger driver, or to pick
the gate from a module nearer that flop. Both rows stand in the pending
list.
