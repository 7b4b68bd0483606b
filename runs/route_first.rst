First routed layout
===================

The first pass through the clock tree, routing and GDS (``make route``)
started from the trial placement. Figures are the layout tool's own timing
at SS (setup) and the worse of SS and FF (hold), and the sign-off's
``--only slack,electrical`` run on the final DEF.

.. image:: img/routed.png
   :width: 60%

Changes that the placement called for
-------------------------------------

- ``scan_en`` was a chain of 18 buffers, about 1.7 ns deep, and shift mode
  missed setup by 1,275 ps. The placement now removes the 941 buffers that
  placement and repair hung on it and builds a balanced tree (levels of 512,
  32 and 4 buffers, with its own branch for the ``clk_reg`` flops). Repair
  turned the tree back into a chain once, so its cells and nets are kept
  from further repair.
- The SRAM clock pins are taken off before the tree and put on the nearest
  register leaf after it, so the SRAMs are clocked with their flops.
- The clock wire model is M5, the root buffer BUFx12 and the leaf buffer
  BUFx4, with a skew bound of 40 ps and no inverters.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Other
   * - detailed placement, ideal clocks
     - -32.4 / -159
     -
     -
   * - clock tree, before repair
     - -55.4 / -709
     - -49.2 / -14,406
     - insertion 288 to 298 ps at SS
   * - clock tree, after repair
     - +25.2 / 0
     - +10.1 / 0
     - 51% utilization
   * - global route, before repair
     - -25.6 / -54.7
     - -16.9 / -292
     -
   * - global route, after repair
     - +7.9 / 0
     - +20.0 / 0
     - overflow 0, 1,473,149 um of wire
   * - detailed route
     -
     -
     - 0 violations
   * - final, extracted
     - +27.8 / 0
     - +6.3 / 0
     - 115,838 cells, 15,777 um2 of cells

Of the 115,838 cells, 8,814 are hold buffers, 1,095 clock buffers and 582
belong to the ``scan_en`` tree.

Sign-off timing
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Slew violations
   * - func SS
     - +146.7
     - +31.8
     - 0
   * - func FF
     - +266.9
     - +7.2
     - 0
   * - func TT
     - +223.1
     - +17.1
     - 0
   * - shift SS
     - +1.6
     - +31.8
     - 0

The shift setup margin is thin. ``scan_en`` is launched on ``clk_core`` but
also reaches the ``clk_reg`` flops, where the 1.25 ns crossing bound of the
constraints applies, and its input delay counts from the clock's mean
arrival, which leaves about 370 ps for the wire from the south edge to the
north-east corner. An earlier run of the same check failed the electrical
check on 51 ports without a buffer, which the clock-tree stage now inserts.

Not run in this pass: the equivalence check of the final netlist (CI proves
the placed one), DRC, LVS, power and IR drop, which the whole sign-off run
covers.
