Trial placement of the full netlist
===================================

The first placements of the whole RTL ran through ``make place``: synthesis,
the floorplan at 48% starting utilization, the grid, timing-driven global
placement with spares and scan stitching, ``repair_design`` and detailed
placement. Timing is at the slow corner with ideal clocks, placement
parasitics, the 5% derates and the uncertainty of the func SDC.

.. image:: img/placed_placement.png
   :width: 60%

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run
     - Run at the bench commit
   * - cells after synthesis
     - 92,426
     - 92,649
   * - core (um)
     - 205.2 x 306.7
     - 205.2 x 306.7
   * - utilization after placement
     - 50.1%
     - 50.0%
   * - func setup WNS / TNS (ps)
     - 0 / 0
     - -32.4 / -159
   * - func hold WNS (ps, ideal clocks)
     - -10.2
     - -9.7
   * - shift setup WNS (ps)
     - not read
     - -1,275
   * - global-route overflow
     - 0
     - 0
   * - die above 100% routing use
     - 1.0%
     - 3.3%

Both runs are within the 60 ps (5% of the period) that the trial allows.
The second run differs only in the register-read-data change of the
testbench commit, which moved the placement and shows the spread that one
run gives.

Worst paths
-----------

The worst setup paths are all in the full decoder::

    u_decoder.step_in_stage[1] -> u_decoder.psum_zero[6]     -32.35  21 levels
    u_decoder.e_op[34]         -> u_decoder.half_buf[384]    -19.04  11 buffers
    u_decoder.e_llr_sel[14]    -> u_decoder.out_buf[110]     -17.18

The first is logic depth in the partial-sum zero flags (an OR chain over the
stage pointers, then a select). The other two are high-fanout select
registers whose buffer trees cost more than 700 ps. Both can be mended in the
RTL by duplicating the select registers and by registering the zero flags a
cycle earlier, which the decoder's schedule allows. We leave that to the
timing repair after the clock tree first, since the trial is within its
limit.

The hold misses are on ``scan_in`` paths into the decoder, with ideal clocks
before the tree, and are repaired after it.

Shift mode misses setup by 1,275 ps on ``scan_en``: the placement repair
buffers it as a chain of 18 buffers, about 1.7 ns deep, which also reaches
the ``clk_reg`` flops under the 1.25 ns crossing bound. The enable needs a
balanced buffer tree, which is the next layout change.

Congestion
----------

Global routing ends with no overflow. The tightest area is at the mouth of
the channel between the inner macro column and the decoder datapath (about
x = 76 um, y = 35 um), at 120% of what detailed routing can fill, and 1.0% to
3.3% of the die is above 100%. The datapath channels carry the 60% density
cap during global placement, as the review asked (R12).

Checks
------

- Stage checks in both modes: no unconstrained endpoint, no constraint that
  matches nothing, macros legal, every supply pin tied.
- Equivalence of the placed netlist (scan flops, stitched chains, spares)
  against the RTL: EQUIVALENT.
- Floorplan check: core 205.20 x 306.72 um, aspect 1.495, 14 macros, 334
  spare modules (3.15% of the 105,934 instances present, 2.66% of the
  125,780 expected after repair), clean.
