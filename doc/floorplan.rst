Floorplan, power grid and pins
==============================

The block is a tall rectangle with its SRAMs in two columns, one inside the
west strip and one against the east edge. The datapaths fill the channel
between the columns: the full decoder in the south half, the pre-decoder in
the north, and the CRC table and descriptor SRAMs in between, where both
decoders reach them. LLRs enter on the west edge and results leave on the
east edge, so data crosses the block once from west to east.

No macro is turned. Every SRAM has its signal pins on the west edge of its
master and its supply pins as horizontal M4 stripes, which only vertical M5
stripes can cross. A macro is therefore placed R0 (pins west) or MY (pins
east), and always with its pins toward the channel (see R11 in
:doc:`design_review`).

The outline was derived from the netlist as below until the RTL was frozen
at ``4d24717``, and has been fixed since: the core is 207.36 x 308.88 um and
the die 211.68 x 313.20 um (66,298.2 um2), so a later netlist change moves
the utilization and not the outline. The floorplan check fails when the
built core or die differs from these figures.

Outline
-------

We size the core for 48% utilization, counting standard cells and macros over
the core area, with every flop already counted as its scan twin. The core is
1.5 times as tall as it is wide, and both sides are rounded up to 2.16 um,
where the 0.27 um rows and the 0.048 um M4 tracks meet. The die adds 2.16 um
on every side.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 2
     - 2,809
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
     - 12,449
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 3
     - 1,053
   * - ``fakeram_32x46``
     - 6.08 x 11.20
     - 1
     - 68
   * - total
     -
     - 14
     - 16,379

With ``A`` the cell area, the core area is ``(A + 16,379) / 0.48`` and the
core width is ``sqrt(core area / 1.5)``. The inner west column sets a floor on the height:
five 46.8 um macros with four gaps of 5 um, each rounded up to the 2.16 um
grid, need 262.6 um. The script raises the core to that height if the area
alone would give less.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Netlist
     - Cells (um2)
     - Core (um)
     - Die (um)
     - Utilization
   * - planned cell area
     - 5,966
     - 177.12 x 265.68
     - 181.44 x 270.00
     - 47.8%
   * - first synthesis of the full RTL
     - 14,544
     - 207.36 x 311.04
     - 211.68 x 315.36
     - 48.3%
   * - frozen, synthesis of ``4d24717``
     - 14,096
     - 207.36 x 308.88
     - 211.68 x 313.20
     - 47.9%
   * - ``DEC_PES`` = 4, planned cell area
     - 5,611
     - 162.00 x 244.08
     - 166.32 x 248.40
     - 48.1%

The utilization column is measured after the scan swap, with the taps.

Macro placement
---------------

Each lower left corner is snapped to the site grid in x and to the 2.16 um
grid in y, so the macro's M4 pins sit on M4 tracks. Macros are found by their
wrapper's instance name, whatever separator synthesis puts into the
hierarchy, and placed FIRM.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Instance
     - Orientation
     - Place
   * - ``u_sram_cand0``, ``u_sram_cand1``
     - MY
     - against the west edge, above and below the ``llr_*`` pin window
   * - ``u_sram_psum``, ``u_sram_llr0``, ``u_sram_llr1``
     - MY
     - inner west column, stacked from the south edge
   * - ``u_sram_path0``, ``u_sram_map``
     - MY
     - inner west column, hung from the north edge, level with
       ``u_sram_path1``
   * - ``u_sram_llr2``, ``u_sram_llr3``
     - R0
     - east column, stacked from the south edge
   * - ``u_sram_path1``, ``u_sram_dec1``, ``u_sram_dec0``
     - R0
     - east column, hung from the north edge
   * - ``u_sram_crc``, ``u_sram_desc``
     - R0
     - in the channel, one pin clearance east of the inner column, the CRC
       table centred on the middle of the block and the descriptors above it

The ``res_*`` pin window is whatever the east column leaves between
``u_sram_llr3`` and ``u_sram_dec0``. With ``DEC_PES`` = 4 there are only two
path-LLR SRAMs: ``u_sram_llr1`` then takes ``u_sram_llr2``'s place at the
south of the east column, which shortens the inner column to four macros and
keeps the core at 1.5:1 and 48%.

Channels
--------

Every macro pin edge faces at least 25 um of logic, never another macro's
pins and never the die edge. The widths follow from the macro sizes and that
clearance.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Channel
     - Derivation
     - Planned area
     - Full RTL
   * - west strip (ingest, capture registers)
     - 25 um clearance plus the 2.16 um keep-out
     - 27.2 um
     - 27.2 um
   * - datapath channel
     - core width less 16.72, 27.2 and two 33.25 um columns
     - 66.7 um
     - 96.9 um
   * - ``llr_*`` window
     - 140 pins at 0.288 um, rounded to the grid
     - 41.3 um
     - 43.4 um
   * - ``res_*`` window
     - east column height less its five macros and two 5 um gaps
     - 24.5 um
     - 69.8 um

Blockages and keep-outs
-----------------------

- Rows are cut 2.16 um around every macro, which is the keep-out for cells.
- Gaps inside a column that are narrower than 12.2 um get a soft placement
  blockage, since a cell there would sit between two keep-outs with no room
  for its wires.
- The decoder and pre-decoder channels get a partial blockage with a 60%
  density cap, not a soft one, because the crossbar and PEs need the whole
  channel (R12 in :doc:`design_review`). The cap serves global placement
  only. The legality check counts any blockage over a tap as hard, so the
  caps are removed once the cells are spread.
- Macros obstruct M1 to M4 only, so buses cross them on M5 to M7.

Pins
----

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges, at least two tracks apart. Signals route on M2 to
M7, and M8 and M9 carry only the supply.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Edge
     - Span
   * - ``llr_*``
     - west
     - between ``u_sram_cand1`` and ``u_sram_cand0``, inside their keep-outs
   * - ``desc_*``
     - north
     - west half
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - north
     - east half, short of ``u_sram_path1``
   * - ``res_*``
     - east
     - between ``u_sram_llr3`` and ``u_sram_dec0``
   * - ``clk_core``, ``rst_core_n``
     - south
     - 8 um at the middle of the datapath channel
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - below the west strip

Power grid
----------

There is one supply, VDD and VSS. The block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - stripes over the whole core, joined to the rails by via stacks
   * - M5
     - 0.12
     - 2.7
     - macro grid over each SRAM, joined to its M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - stripes, VDD and VSS 2.7 um apart
   * - M8
     - 1.6
     - 5.4
     - straps, one over every M6 stripe of the same net
   * - M9
     - 1.6
     - 10.8
     - straps and block pins

M7 carries no supply wire. M6 reaches M8 through single-cut via stacks every
2.7 um along each M8 strap. The grid tool would otherwise put one via array
along the whole overlap of the two parallel layers, which leaves an M7 bar
under every strap and closes M7 to vertical signals. M8 to M9 vias use a
0.114 um cut pitch. M8 and M9 are given a resistance of 0.01 ohm per square,
because the platform gives them none and the drop analysis stops without
one.

We sized the M8 pitch on the first placement of the full RTL, with the static
drop analysis fed from every M9 strap, at the slow corner (0.63 V) and the
87 mW that the default activity gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M8 and M9 pitch
     - VDD drop
     - VSS drop
   * - 21.6 and 21.6 um
     - 6.63%
     - 6.94%
   * - 10.8 and 10.8 um
     - 4.38%
     - 4.05%
   * - 5.4 and 10.8 um
     - 3.21%
     - 2.83%

The worst point lies in the decoder's logic east of the channel middle, not at
a macro. The limit of 3% applies at the workload's power and the typical
corner, with the real feed points, which this estimate does not have.

Taps
----

TAPCELL is placed every 25 um along the rows, and as the end cap of every
row piece, so each piece beside a macro gets a tap at both ends however short
it is.

Scan
----

Right after the floorplan every DFFHQN flop is rebuilt as the SDFH flop of
the same drive and threshold, under its own name, with SE on ``scan_en``.
Both flops have QN only, so the data path keeps its polarity and every chain
inverts. The two masters differ in pin count, so the flop cannot be swapped
in place.

The chains are stitched by location after the first global placement.

- Chains 0 to 14 take the ``clk_core`` flops, spare flops included. The flops
  are sorted by x and cut into 15 bands of equal count, and each band is
  walked from south to north.
- Chain 15 takes the ``clk_reg`` flops, walked from south to north.
- A flop's clock is traced back through buffers and clock gates to its port.
- A synchronizer's first stage never ends a chain.

Spares
------

A spare module has ten cells: two NAND2, two NOR2, two inverters, an XOR2,
an AOI21 and two scan flops, plus a tie-low cell that holds every input low.
The gates are dont_touch. The flops are left free, so that the clock tree can
drive them, and sit on ``clk_core`` with D tied low and SI in the core
chains.

The count is 2.5% of the instances expected at the end of the flow (R9 in
:doc:`design_review`). That is 80,000, or the present count times 1.23 for
the clock tree and hold repair, whichever is larger. At the planned cell area
this asks for 200 modules, and at the first full synthesis (113,956
instances before the spares) for 351.

Eight modules stand around each of three hot spots, where the late changes
land: the pre-decoder's stop logic and metric register, the scheduler and the
registers. The rest go on a square grid whose pitch starts from the free core
area and shrinks in steps of 2% until the grid holds them, so it usually holds
a few more than asked (234 modules at the planned area and 375 at the full
synthesis, both at a pitch of 11.2 um). Every cell is then well within 25 um
of a module. The modules are placed after the first global
placement and legalized with the other cells.

Placement
---------

- Timing-driven global placement at a target density of 0.55.
- Spares, then scan stitching.
- ``repair_design``, with ``scan_en`` and ``test_mode`` released from their
  case analysis so that their nets get buffer trees, then held again.
- Detailed placement and mirroring.
- Timing at the slow corner with the functional constraints, ``check_setup``
  (which must report nothing), and a global route for the congestion table.

The placed layout is drawn into ``reports/5_dplace_placement.png`` (cells,
macros and blockages) and ``reports/5_dplace_layout.png`` (all layers) of the
results folder by ``flow/draw_placement.tcl``, which the open OpenROAD build
runs on the DEF with ``QT_QPA_PLATFORM=offscreen``.

Checks
------

``scripts/check_floorplan.tcl`` reads the latest placed stage, or the file in
``FLOORPLAN_CHECK_INPUT`` (``.odb`` or ``.def``), and fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - utilization
     - 44% to 56%, cells, taps and macros over the core
   * - shape
     - core height over width from 1.45 to 1.55
   * - macros
     - every wrapper present (``llr2`` and ``llr3`` together or not at all),
       fixed, R0 or MY, on the site grid and the M4 track grid
   * - pin edges
     - toward the middle of the block, with 25 um in front inside the core
       and free of other macros
   * - keep-outs
     - no cell within 2 um of a macro
   * - ports
     - on their planned edge and half, on M2 to M7, and not behind a macro
       that stands within 10 um of that edge
   * - grid
     - supply pins on M9 only, no supply strap on M7, and an M4 to M5 via on
       every M4 supply stripe of every macro
   * - spares
     - at least 2.5% of the expected instances, and every cell within 25 um
       of a module
