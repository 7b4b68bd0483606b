Integration notes
=================

Rathlin-PDEC is delivered as one hard block, ``rathlin_pdec``, with its LEF,
Liberty views, netlist, SPEF and GDS. These notes are for the chip team that
places it next to the de-rate-matcher (west), the descriptor source and the
register bus (north) and the DCI parser (east).

Clocks
------

- ``clk_core`` is 800 MHz and enters at the middle of the south edge. Every
  functional port except the register port is timed on it.
- ``clk_reg`` is 200 MHz, asynchronous to ``clk_core``, and enters at the
  north-east corner with ``rst_reg_n``. Only the register port front end runs
  on it.
- In scan shift both clocks run at 100 MHz.

The port budgets of the specification count from the mean arrival of the
clock at the block's port registers. The chip must deliver data at the input
ports within the budget after that arrival, and take data from the output
ports within the budget before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Ports
     - Edge
     - Budget
     - Note
   * - ``llr_*``
     - west
     - 810 ps in and out
     - the de-rate-matcher sums repetitions after its own SRAM read
   * - ``desc_*``
     - north, west half
     - 560 ps
     -
   * - ``reg_*``
     - north, east half
     - 2.5 ns on ``clk_reg``
     -
   * - ``res_*``
     - east
     - 500 ps
     - the DCI parser sits next to the east edge

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and must stay
low for at least four cycles of their clock with the clock running. Each is
synchronized inside the block. A core reset closes the core's ports two
``clk_core`` cycles after ``rst_core_n`` falls and resets the core's registers
16 cycles later, so that the register port can hold back an access first. A
reset of one domain alone is allowed at any time, and its outcome is given in
:doc:`interface`. ``test_mode`` must be 0
in functional use, since it bypasses the reset synchronizers.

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

Power
-----

One supply, VDD and VSS, on the M9 straps. Signals route on M2 to M7, and M8
and M9 carry power. The IR-drop limit of 3% per rail is the block's own share;
the chip's grid above it adds its own drop.

Views
-----

``make views`` writes the hand-off views of the base into
``build/rathlin_pdec/views``, and ``make b1-views`` those of B1 into
``build/rathlin_pdec_b1/views``:

- ``rathlin_pdec.lef``, the abstract, equal in both revisions,
- ``rathlin_pdec_slow.lib``, ``_typical.lib`` and ``_fast.lib``, timing
  models written one corner at a time,
- ``rathlin_pdec.sdc``, the functional constraints as the timer read them,
  and the constraint sources of both modes under ``constraints/``,
- ``6_final.v``, ``6_final.spef`` and ``6_final.gds``.

The timing models leave out the block's assumed port driver, so the chip's
own drivers count once. The SRAM arcs inside them rest on typical views
under a 10% derate. The timer leaves path exceptions with ``-through`` or
``-to`` out of a model, so a model can be tighter than the block.

B1 stepping
-----------

B1 has the same abstract, pins and timing budgets as the base. It changes
metal only, and its two register-visible changes are described in
:doc:`interface` and :doc:`stepping`. Firmware should write STOP_THRESHOLD
while the pre-decoder is idle.
