Integration notes
=================

Rathlin-PDEC is delivered as one hard block, ``rathlin_pdec``, 211.68 x
313.20 um, with its LEF, Liberty views, netlist, SPEF and GDS. These notes
are for the chip team that places it next to the de-rate-matcher (west), the
descriptor source and the register bus (north) and the DCI parser (east).

Figures name their source, and are those of the present design, the
layout of ``636ff46``. "Whole run" is the whole sign-off run with
``--record`` of the base or of B1 on that layout, and "read-back" is what
the hand-off's read-back (``scripts/read_views.py``) printed in ``make
handoff`` on its views, both in the working copy
(``runs/ingest_expiry.rst``). Releases 1.0 (``50c393b``) and 1.1
(``a446009``) have the same outline, pins, grid and port budgets; their
figures are in ``runs/release_1_0.rst`` and ``runs/release_1_1.rst``.

Pins
----

Signal pins sit on the die edge, at least two tracks apart: on M4 and M6 on
the west and east edges, on M5 and M7 on the north and south edges. Each pin
shape reaches 69 to 84 nm into the die. The LEF and the routed DEF agree on
every pin, layer and edge (read-back).

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Layers
     - Pins
   * - west
     - ``llr_valid``, ``llr_first``, ``llr_last``, ``llr_tag[7:0]``,
       ``llr_data[127:0]``, ``llr_ready``
     - M4, M6
     - 140
   * - north, west half
     - ``desc_valid``, ``desc_data[63:0]``, ``desc_ready``
     - M5, M7
     - 66
   * - north, east half
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_wr``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - M5, M7
     - 85
   * - east
     - ``res_ready``, ``res_valid``, ``res_data[159:0]``
     - M4, M6
     - 162
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5, M7
     - 36

``clk_core`` and ``clk_reg`` are on M7.

Clocks
------

- ``clk_core`` is 800 MHz and enters at the middle of the south edge. Every
  functional port except the register port is timed on it.
- ``clk_reg`` is 200 MHz, asynchronous to ``clk_core``, and enters on the
  north edge with ``rst_reg_n``. Only the register port front end runs on it.
- In scan shift both clocks run at 100 MHz.

The insertion delay below is the mean clock arrival at the block's registers
(read-back, with the SDC's derates and extracted wires). It counts from the
clock's edge at the port, so it includes the ``BUFx4_ASAP7_75t_L`` driver
that the constraints put on every input. The range is that of the single
registers. The Liberty views carry the tree
as ``min_clock_tree_path`` and ``max_clock_tree_path``, and their port arcs
include it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 20 20 20

   * - Clock
     - Period
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 1.25 ns
     - 16,234
     - 264.9 (255.8 to 277.9)
     - 207.1 (198.3 to 218.8)
     - 176.6 (167.4 to 188.3)
   * - ``clk_reg``
     - 5 ns
     - 88
     - 79.2 (78.5 to 79.8)
     - 61.7 (61.2 to 62.2)
     - 52.0 (51.5 to 52.6)

B1's read-back gives means and ranges within 0.1 ps of these.
The SRAM clock pins hang on the ``clk_core`` tree, each behind its own
clock gate, but are not counted in the mean. The plan's skew target of
40 ps is met with 36.5 ps, and the insertion limit of 300 ps with 248.4 to
284.9 ps at SS (``make own-checks`` on this layout, which counts the SRAM
pins and takes off derates).

Port budgets
------------

The port budgets of the specification count from the mean arrival of the
clock at the block's registers. The chip must deliver data at the input
ports within the budget after that arrival, and take data from the output
ports within the budget before the next edge. The block keeps the rest of
the period less the setup uncertainty (40 ps on ``clk_core``, 150 ps on
``clk_reg``), and the chip's tree, not the block, carries the insertion
delay. Sign-off times each budget from the register nearest the mean, late
for setup and early for hold, with the ``BUFx4_ASAP7_75t_L`` driver on every
input and 4 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 14 14 16

   * - Ports
     - Dir
     - Budget (ps)
     - Block (ps)
     - Used, SS (ps)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - ``llr_*``
     - in
     - 810
     - 400
     - 384
     - +16.2
     - +41.2
   * - ``llr_ready``
     - out
     - 810
     - 400
     - 271
     - +128.6
     - +68.1
   * - ``desc_*``
     - in
     - 560
     - 650
     - 513
     - +136.9
     - +35.7
   * - ``desc_ready``
     - out
     - 560
     - 650
     - 366
     - +283.6
     - +117.8
   * - ``reg_*``
     - in
     - 2,500
     - 2,350
     - 513
     - +1,837.5
     - +21.1
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 2,500
     - 2,350
     - 375
     - +1,975.4
     - +83.9
   * - ``res_ready``
     - in
     - 500
     - 710
     - 524
     - +186.5
     - +33.1
   * - ``res_valid``, ``res_data``
     - out
     - 500
     - 710
     - 443
     - +267.4
     - +58.1

Slack and use are the routed block's (read-back, flat timing at one corner a
session; use is the budget less the setup slack), and B1's differ from them
by 1.0 ps at most. The minimum budget is
0 ps on every port. The de-rate-matcher needs its 810 ps because it sums
repetitions after its own SRAM read, and the DCI parser sits next to the
east edge.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and must stay
low for at least four cycles of their own clock with the clock running (5 ns
for ``rst_core_n``, 20 ns for ``rst_reg_n``). Each is synchronized in two
stages inside the block. A reset of either domain alone is allowed at any
time.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - State
     - From
     - To
   * - register port in reset
     - 2nd ``clk_reg`` edge after ``rst_reg_n`` falls
     - 2nd ``clk_reg`` edge after it rises
   * - core ports closed (the request)
     - 2nd ``clk_core`` edge after ``rst_core_n`` falls
     - 18th ``clk_core`` edge after it rises
   * - core registers in reset
     - 18th ``clk_core`` edge after ``rst_core_n`` falls
     - 18th ``clk_core`` edge after it rises

The synchronized core reset is a request. It closes the core's ports at once
and raises the reset notice, a level that crosses to ``clk_reg`` in two
stages. The core's registers are reset 16 cycles (20 ns) after the request,
for as long as the request lasted. The notice falls one cycle after the
core's registers leave reset. While the register port sees it, ``reg_ack``
does not rise, except at the first four ``clk_reg`` edges after the request
for an access that the core had already finished. An access in flight is
held, withdrawn and sent again, or complete, as :doc:`interface` lists.
``test_mode`` must be 0 in functional use, since it bypasses the reset
synchronizers and the 16-cycle delay.

Firmware
--------

After power-up and before the first descriptor, firmware must load:

- the CRC table rows 0 to 163 (the interleaver pattern and its columns),
- one preset row for each DCI size in use,
- one bit-type map for each DCI size and rate-matching case in use.

The tables are kept in SRAM across a core reset, but not across a power
cycle. Firmware must not rewrite a table that a candidate in flight uses.
DEC_TIME should match the full decoder's measured time for each mother code,
since the scheduler drops candidates by it.

Test
----

Full scan with 16 chains, 15 on ``clk_core`` and one on ``clk_reg``. The
kit's scan flop has only an inverted output, so each chain inverts at every
flop. ``scan_en`` is timed in shift mode, and ``test_mode`` is held at 1.
Scan ports have budgets of their own: 100 ps on chains 0 to 14 and 250 ps
on chain 15 in functional mode, 500 ps on every scan port in shift.

Power
-----

There is one supply, VDD and VSS. The block's supply pins are its M9 straps,
1.6 um wide at a pitch of 10.8 um, VDD and VSS 3.2 um apart, 19 of each. They
run the whole height of the block and stop 2.15 um inside the die edge. Under
them, M8 straps of 1.6 um at 5.4 um join the M6 stripes of the core grid.
The chip must join every M9 strap.

The block takes 3% of the supply as static drop on each rail, its own limit.
The base's whole run measured 0.463% (3.24 mV) on VDD and 0.476% (3.33 mV)
on VSS at the workload's 32.8 mW at the typical corner, fed at every M9
strap at once (release 1.0: 1.28% and 1.44% at 56.5 mW).
Drops add across levels, so the chip's grid must hold its own drop down to
the straps within the chip's total less the block's 3%. At the 5% that
sign-off allows a whole design by default, that leaves 2%.

Keep-outs and routing over the block
------------------------------------

The LEF obstructs M1 to M9 over the whole block, and the threshold implant
layers too. Signals inside the block route on M2 to M7, and M8 and M9 carry
its supply, so the block leaves no routing layer to the chip over its area.
Chip wires must reach the signal pins from outside the die edge, on the pin's
own layer. The die has 2.16 um around the core with no cells, so the chip's
cells can abut the die and need no halo for the block's sake.

Views
-----

``make views`` writes the hand-off views of the base into
``build/rathlin_pdec/views``, and ``make b1-views`` those of B1 into
``build/rathlin_pdec_b1/views``:

- ``6_final.odb`` (the router's database) and ``6_final.def``, the routed
  block. OpenROAD and other tools read the DEF.
- ``6_final.v``, ``6_final.spef`` and ``6_final.gds``.
- ``rathlin_pdec.lef``, the abstract, equal in both revisions.
- ``rathlin_pdec_slow.lib``, ``_typical.lib`` and ``_fast.lib``, timing
  models written one corner at a time.
- ``rathlin_pdec_func.sdc`` and ``rathlin_pdec_shift.sdc``, each mode's
  constraints as the timer read them (reference pins included), and the
  constraint sources under ``constraints/``.

``make handoff`` collects both revisions into ``build/handoff/base`` and
``build/handoff/b1``, adds each revision's sign-off ``report.json`` and
B1's spare map, XOR log and changed masks, reads every revision back, and
writes ``manifest.txt`` with the size and SHA-256 of each file, the commit,
and each sign-off run's report, verdict and date. It takes a sign-off report
only from a whole run whose recorded DEF and GDS hashes equal those of the
delivered files. If anything is missing, the folder stays
``build/handoff.incomplete`` and its manifest says what is missing.
On the present layout, after both whole runs, ``make handoff`` completed in
9 minutes with both read-backs passing and both verdicts SIGNOFF PASS in
the manifest, which lists 35 files (``runs/ingest_expiry.rst``). Release
1.1's hand-off, from a clean checkout, is recorded in
``runs/release_1_1.rst``. Release 1.0's hand-off is recorded in
``runs/release_1_0.rst``.

The read-back (``scripts/read_views.py``) compares the LEF with the routed
DEF (pins, directions, layers, edges, size, obstructions and supply wires),
parses every Liberty view, loads each in a fresh timing session as the one
instance of a wrapper with every port, and checks both clocks and every
budgeted arc. It times each port of the model against its budget, and
against the routed block's own slack at the same corner.

The timing models leave out the block's assumed port driver, so the chip's
own drivers count once. Their clock-to-output arcs carry no derate, so the
chip must set its cell and net derates (5% late and early here) on the
block's instance as on its own cells. With them, the read-back finds every
budgeted arc of the models within 14.8 ps of the routed block in both
revisions (at the hold of ``llr_data[120]`` at TT), against a tolerance of
25 ps (2% of the core period), and the worst port of each group within
5.0 ps.
The timer leaves path exceptions with ``-through`` or ``-to`` out of a model,
so a model can be tighter than the block.

B1 stepping
-----------

B1 has the same abstract, pins and timing budgets as the base. It changes
metal only, and its two register-visible changes are described in
:doc:`interface` and :doc:`stepping`. Firmware should write STOP_THRESHOLD
while the pre-decoder is idle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Change
   * - M1 to M7
     - wires and via enclosures of the 79 rerouted nets (``make b1``'s log)
   * - V1 to V6
     - vias of those nets
   * - V0 and below, V7, V8, M8, M9
     - none

The masks are those whose wires or vias differ from the base's in the routed
DEF (``mask_changes.txt`` in the hand-off). ``make b1`` compares the B1 GDS
with the base's by XOR on every layer through V0: 18 layers, no difference
(``build/rathlin_pdec_b1/logs/check_xor.log``, copied into the hand-off).

The spare map (``spare_map.txt``) lists each of the 334 spare modules' 11
cells (the ten spares and the module's tie cell) with its place and, once
taken, the net it drives. B1 took 37 of the 3,674 cells, in 13 modules
(``make b1`` on the layout of ``636ff46``). A later metal change looks up the free cells
nearest the logic it joins, and the next map shows what is left.

Estimates and what was not checked
----------------------------------

- The SRAM macros have typical timing views only. Setup and hold at SS and
  FF, the SS and FF models, the power and the drop rest on them, with their
  arcs derated by 10% against 5% for the cells.
- The drop assumes an ideal feed at every M9 strap. The chip's own grid is
  not modelled.
- Without the chip's derate on the block's instance, the models' output
  arcs read about 5% faster than the routed block, so the derate must not be
  left out.
- Scan port budgets in functional mode are not read back, only those of
  ``scan_in[15]`` and ``scan_out[15]``.
- No DRC or LVS was run on the block placed in a chip, and no antenna rule
  applies, since ASAP7 has none.
