Power of release 1.0 by group and unit
======================================

Release 1.0 draws 56.47 mW at the workload. We split that figure by group
and by unit with ``scripts/power_groups.py``, to see which part clock gates
can recover and which part stays whatever the design does.

The run
-------

The figures are those of the base's whole sign-off with the release bars,
run by ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``50c393b`` (``release_1_0.rst``). Its layout is the one recorded at
``01214b1``, the same as that of ``5f5ac9b``. The power check ran the
workload test on the final netlist with extracted parasitics, in mode func
at the typical corner, with ``clk_core`` at 1.25 ns for 32,368 ns, and had
the activity of 100% of 504,328 pins. Its report folder
(``build/signoff/rathlin_pdec`` of that working copy) holds ``report.json``
and ``power/instances.tsv`` with the power of each instance. We ran::

    python3 scripts/power_groups.py build/signoff/rathlin_pdec

How the sum is formed
---------------------

``signoff help layout`` names the group figures of the report but does not
define them. The script puts each instance of ``instances.tsv`` in exactly
one group, in this order:

- Macros are the 14 instances whose cell is one of the four SRAMs. Each
  brings its Liberty power (clock pin, other input pins, output switching
  and leakage).
- Each macro also gets the fixed figure of its cell under
  ``[power.macro_mw]`` in ``signoff/rathlin_pdec.limits.toml`` (1.60 mW for
  256x128, 1.20 for 64x256, 0.50 for the smaller two, the same at
  ``50c393b``). The sign-off adds these to the power, and they are not in
  ``instances.tsv``.
- Clock cells are the ICG cells and the instances named ``clkbuf_*`` or
  ``clkload_*``. The tree builder names its buffers after the net they
  drive, and ``flow/cts.tcl`` adds one ``clkbuf_sram_N`` for each SRAM. In
  the netlist of the layout, ``u_decoder._007953_`` is the output of
  ``u_dp_gate``, ``u_decoder._007954_`` that of ``u_loop_gate`` and
  ``u_predecoder._03583_`` that of the pre-decoder's gate.
- Flops are the remaining cells whose name starts with ``SDF`` (or ``DFF``,
  ``DHL``, ``DLL``). A flop's unit is the first name of the instance before
  the dot. The spare flops (``spare_N_sdfhx1_M``) are counted on their own.
- Everything else is combinational, including 979,547 fill and tap cells at
  0 mW.

Each group's sum is then compared with the report's own figure, and the
script fails beyond 0.5%. It also compares the count of cells other than
fill, taps and macros with ``placed_cells``, since a table cut at a line
end could lose only fill and keep its sums.

Breakdown
---------

Every sum agrees with the report to 0.000%::

  sum                             here  figure                  report  off %
  fixed figures and macros      38.643  macro_power_mw          38.643  0.000  ok
  flops                          9.432  sequential_power_mw      9.432  0.000  ok
  clock tree and gates           5.512  clock_power_mw           5.512  0.000  ok
  combinational                  2.880  combinational_power_mw   2.880  0.000  ok
  internal                      34.219  internal_power_mw       34.219  0.000  ok
  switching                      5.541  switching_power_mw       5.541  0.000  ok
  leakage                        1.907  leakage_power_mw         1.907  0.000  ok
  sum of the shares             56.467  power_mw                56.467  0.000  ok
  cells, no fill, taps, macros  117267  placed_cells            117267         ok

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - mW
     - %
   * - fixed macro figures of the limits (14 macros)
     - 14.800
     - 26.2
   * - SRAM clock pins, other pins and leakage
     - 23.843
     - 42.2
   * - flops (15,244)
     - 9.432
     - 16.7
   * - clock tree buffers and clock gates
     - 5.512
     - 9.8
   * - combinational cells
     - 2.880
     - 5.1
   * - sum
     - 56.467
     - 100.0

The SRAMs' two shares make up the report's 38.643 mW of macro power. Their
own Liberty power is almost all clock pin energy (21.798 of 23.843 mW is
internal power). The ``edges`` column gives each macro's internal power
over what its clock pin draws when it sees every edge at 1.25 ns
(2.152 mW)::

  instance                                   cell             internal  switching  leakage   total  edges
  u_tables.u_sram_crc.u_macro                fakeram7_256x32     2.157      0.012    0.129   2.297  100.2
  u_decoder.u_traceback.u_sram_dec1.u_macro  fakeram7_256x32     2.153      0.001    0.129   2.284  100.1
  u_decoder.u_traceback.u_sram_dec0.u_macro  fakeram7_256x32     2.153      0.001    0.129   2.284  100.1
  u_cand_buf.u_sram_cand1.u_macro            fakeram_256x128     2.152      0.020    0.129   2.301  100.0
  u_cand_buf.u_sram_cand0.u_macro            fakeram_256x128     2.152      0.014    0.129   2.295  100.0
  u_desc_queue.u_sram_desc.u_macro           fakeram_32x46       2.152      0.001    0.129   2.282  100.0
  u_tables.u_sram_map.u_macro                fakeram7_64x256     2.152      0.001    0.129   2.282  100.0
  u_decoder.g_llr_upper.u_sram_llr2.u_macro  fakeram7_64x256     1.094      0.048    0.129   1.270   50.8
  u_decoder.g_llr_upper.u_sram_llr3.u_macro  fakeram7_64x256     1.094      0.036    0.129   1.258   50.8
  u_decoder.u_sram_llr0.u_macro              fakeram7_64x256     1.094      0.058    0.129   1.281   50.8
  u_decoder.u_sram_llr1.u_macro              fakeram7_64x256     1.094      0.030    0.129   1.253   50.8
  u_decoder.u_sram_psum.u_macro              fakeram7_64x256     1.093      0.007    0.129   1.229   50.8
  u_predecoder.u_sram_path0.u_macro          fakeram7_64x256     0.629      0.005    0.129   0.763   29.2
  u_predecoder.u_sram_path1.u_macro          fakeram7_64x256     0.629      0.006    0.129   0.764   29.2
  macros (14)                                                   21.798      0.240    1.805  23.843

Seven macros see every clock edge: both candidate buffers, both traceback
macros, the descriptor macro, the map and the CRC table. The other input
pins add a little energy, so the CRC table shows 100.2%. The full
decoder's four LLR macros and its partial-sum macro sit behind the
decoder's gate and see 50.8% of the edges, the pre-decoder's two path
macros 29.2%.

The flops by unit, with the power of each flop:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Flops
     - mW
     - uW a flop
   * - ``u_decoder``
     - 7,014
     - 3.925
     - 0.56
   * - ``u_sched``
     - 1,344
     - 1.286
     - 0.96
   * - ``u_predecoder``
     - 3,387
     - 0.965
     - 0.28
   * - ``u_desc_queue``
     - 839
     - 0.812
     - 0.97
   * - spares
     - 668
     - 0.651
     - 0.97
   * - ``u_ingest``
     - 564
     - 0.526
     - 0.93
   * - ``u_cand_buf``
     - 515
     - 0.474
     - 0.92
   * - ``u_regs``
     - 477
     - 0.452
     - 0.95
   * - ``u_output_unit``
     - 323
     - 0.296
     - 0.92
   * - ``u_reg_port``
     - 86
     - 0.021
     - 0.24
   * - ``u_core_reset_sync``
     - 20
     - 0.020
     - 0.99
   * - ``u_tables``
     - 5
     - 0.005
     - 1.05
   * - ``u_reg_reset_sync``
     - 2
     - 0.000
     - 0.24
   * - all flops
     - 15,244
     - 9.432
     -

Of the 9.432 mW, 9.310 mW is internal power, and switching is at most
0.087 mW in any unit. The scheduler, descriptor queue, ingest, candidate
buffer, registers, output unit and the spares are clocked on every edge and
draw 0.92 to 0.97 uW a flop. The decoder's and pre-decoder's flops draw
0.56 and 0.28 uW, since their clocks pass the units' gates. The
``u_reg_port`` flops run on ``clk_reg`` at 5 ns.

The clock tree's 5.512 mW splits by the net that each buffer drives:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Tree
     - Cells
     - mW
   * - ``clk_core``, free-running
     - 612
     - 3.451
   * - ``u_decoder._007953_``, behind ``u_dp_gate``
     - 441
     - 1.390
   * - ``u_predecoder._03583_``, behind the pre-decoder's gate
     - 264
     - 0.478
   * - SRAM leaf buffers (``clkbuf_sram_N``)
     - 14
     - 0.139
   * - ``u_decoder._007954_``, behind ``u_loop_gate``
     - 42
     - 0.038
   * - ``clk_reg``
     - 9
     - 0.013
   * - each of the three clock gates
     - 1
     - 0.001

Estimates
---------

The power figures are estimates, because the SRAMs' only timing and power
views are typical ones. The clock pin of each SRAM has a single
``internal_power`` group with no ``when`` condition, of 1.345 pJ for the
rising and the falling edge at both input slews, so it is charged on every
edge whether or not the macro is enabled. Two edges a cycle at 1.25 ns give
the 2.152 mW that the seven free-running macros draw. The four views are the
kit's ``fakeram`` Liberty files (``lib/NLDM/CELL.lib`` of the ASAP7 platform
that the flow uses), which the sign-off copied to ``power/macro0.lib`` to
``macro3.lib``. The copies differ from the kit's only in the timing type of
the read data arc, not in any power table. Each SRAM's leakage is the
view's 128.9 uW. The fixed figures of the limits are the ones given for IR
analysis, not a measurement. The activity comes from a run without cell
delays, so glitch power is left out.

What clock gates can recover
----------------------------

Recoverable by clock gates:

- The clock pin energy of the seven free-running SRAMs, 2.152 mW each, in
  every cycle where they are neither read nor written, once each SRAM's
  clock is enabled only in cycles that read or write it. The same gate on
  the decoder's five and the pre-decoder's two SRAMs removes the cycles
  that their unit's gate lets through and in which the SRAM is idle.
- The clock pin power of the free-running register banks in cycles
  without a load, once each bank is gated by its load enables. These are
  the scheduler (1.286 mW), descriptor queue (0.812), ingest (0.526),
  candidate buffer (0.474), registers (0.452) and output unit (0.296).
- Part of the ``clk_core`` tree (3.451 mW), since buffers below a new gate
  stop with it.

Not recoverable by clock gates:

- The fixed 14.800 mW of the limits, which is added for each macro whatever
  it does.
- Leakage, 1.907 mW in all, of which the SRAMs' is 1.805 mW.
- The combinational 2.880 mW, which follows the data rather than the
  clock.

How many of the idle cycles a gate can remove depends on how often each
SRAM and bank is accessed, which ``instances.tsv`` does not give, so this
record puts no figure on the saving. The 668 spare flops draw 0.651 mW like
a free-running unit, and we have not settled whether they can sit behind a
gate and still serve a metal-only change.

Seen to fail
------------

The script was run on damaged copies of the report folder, one fault at a
time, and each run ended with exit status 1. With ``instances.tsv`` cut
after its first 40,000,000 bytes::

    power-groups: build/power_bad/cut/power/instances.tsv line 784925 has no line end, so the file is cut short: F
    power-groups: FAIL

With ``clock_power_mw`` in ``report.json`` changed from 5.512 to 5.612::

    power-groups: clock tree and gates 5.512 mW against clock_power_mw 5.612 mW (1.78%, at most 0.5%)
    power-groups: FAIL

With the table cut after its first 1,000,000 lines, every sum failed but the
clock tree's, whose buffers all lie in those lines, and so did the cell
count (``20452 cells other than fill, taps and macros against placed_cells
117267``). Without the ``leakage_w`` column it failed with
``instances.tsv has no column leakage_w``.

On B1's release report, with ``signoff/rathlin_pdec_b1.limits.toml``, the
script also passed, with a sum of 56.468 mW against the same figure of the
report. Not checked: the power at the slow and fast corners, for which the
SRAMs have no views.
