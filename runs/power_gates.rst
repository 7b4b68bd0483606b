Clock gates for the power goal
==============================

Release 1.0 draws 56.47 mW at the workload, and the goal of release 1.1 is
46.0 mW with every other limit held. The breakdown in ``power_first.rst``
shows where it goes: 23.84 mW in the SRAMs' clock pins and leakage, seven of
them clocked on every edge at 2.15 mW each, and 9.43 mW in flops that are
mostly clocked whether or not they load. The fixed 14.80 mW of the limits'
macro figures cannot be recovered. This record covers the two changes we
made for it and the quick layouts that judged them. All power figures are
estimates, because the SRAMs' only timing and power views are typical.

Every trial was a full layout from synthesis (``make route``, about ten
minutes) followed by ``signoff run signoff/rathlin_pdec.toml --only
power,slack`` (and ``clocks,electrical`` for the second) on its own
``--out``, the own clock check (``make check-clocks``) and
``scripts/power_groups.py`` on the report.

SRAM gates
----------

Each SRAM wrapper got a clock gate of its own, behind the ``clock_gate``
wrapper, enabled only in cycles that read or write the macro and held off
in reset (first as a working-copy state that was not kept as a commit). The full decoder's path-LLR and partial-sum macros
and the pre-decoder's path macros take an enable decoded from registers
alone, which covers every access cycle, because their access enables pass
through the issue logic and settle late in the cycle. The other macros use
their access enable as it is. The bench passed 12 of 12 runs with the same
cycle counts (957 and 1,636).

The tree builder would give the gates a macro tree of their own, so the
clock tree stage takes their clock pins off before the tree and hangs each
gate on the parent of the leaf buffer nearest its macro's clock pin,
standing 2 um from the pin. First as ICGx4, the gates put every macro after
the latest register, and the own clock check failed::

    check-clocks: clk_core, 15170 sinks, 1100 tree cells, insertion 251.5 to 294.1 ps, skew 42.7 ps (path skew 191.6 setup, 183.1 hold)
    check-clocks: clk_core: skew 42.7 ps is over 40 ps

The macros' clock pins arrived at 284 to 294 ps at the slow corner, the
registers at 262 to 283 ps. An ICGx4 drives the pin's 25 fF in about 45 ps,
where the BUFx8 leaf buffer it replaced took about 36. An ICGx8DC takes
about 27 ps, so the gate is now sized to it (``flow/cts.tcl`` as committed in ``a2e65e6``). The macros then
arrived at 263 to 278 ps, among the registers, and the routed trial gave
skew 36.9 ps against 40 with insertion up to 288.7 ps.

The power check on the first layout (ICGx4 gates) gave 36.33 mW, with
setup +20.2 ps in func and hold +17.9 ps. The SRAMs' own power fell from
23.84 to 4.22 mW. Their clock pins now see between 0.1% (map) and 16.1%
(CRC table) of the edges.

Register bank gates
-------------------

The banks that load in a small share of the cycles went on gates of their
own, enabled by their load or by the core's synchronized reset, where one
enable serves at least a byte: 16 survivor entries and the drop result in
the scheduler, 32 descriptor tags, the age matrix, the scan deadline and
the expired tag in the descriptor queue, the ready queue and the pairing
registers in ingest, the time, result count, longest busy runs, table
staging and read data in the core registers, and the output unit's head and
spare results. That is 74 bank gates on about 2,940 flops. The load
conditions moved into the gate enables, so synthesis gives 91,544 cells
against 95,565 with the SRAM gates alone (``make synth``). The spare flops
stay on ungated leaves.

On the layout of the design files committed as ``1b8d015`` to ``2186778``,
built in the working copy::

    PASS  electrical   13 of 13 items passed, 1854 s
    PASS  slack        36 of 36 items passed, 1855 s
    PASS  power        4 of 4 items passed, 1982 s
    PASS  clocks       16 of 16 items passed, 2904 s
    figures: power_mw=32.667 period_ns=1.25 setup_slack_ns=0.029979 hold_slack_ns=0.017776

The own checks on the same layout passed 6 of 6: skew 36.5 ps and
insertion 260.4 to 297.0 ps at the slow corner, SLVT 7.0%, 323 spare
modules (2.83% of 114,142 instances, every cell within 15.1 um), the scan
flush of 16 chains, and the four-state check with 91 gate enables, none
unknown from the second core reset cycle on. The latest clock pins are
ingest's pairing registers behind their gate, 3 ps inside the insertion
limit.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share (mW, typical corner, estimate)
     - Release 1.0
     - SRAM gates (ICGx4)
     - SRAM and bank gates
   * - fixed macro figures of the limits
     - 14.80
     - 14.80
     - 14.80
   * - SRAM clock pins, other pins and leakage
     - 23.84
     - 4.22
     - 4.25
   * - flops
     - 9.43
     - 9.41
     - 6.62
   * - clock tree buffers and clock gates
     - 5.51
     - 4.87
     - 4.03
   * - combinational cells
     - 2.88
     - 3.03
     - 2.97
   * - sum
     - 56.47
     - 36.33
     - 32.67
   * - setup, func, SS (ps)
     - +20.7
     - +20.2
     - +30.0
   * - hold, FF (ps)
     - +17.7
     - +17.9
     - +17.8

By unit, the flops of the scheduler fell from 1.29 to 0.14 mW, the
descriptor queue from 0.81 to 0.07, the registers from 0.45 to 0.09, the
output unit from 0.30 to 0.004 and ingest from 0.53 to 0.29 mW.

B1 and the rest
---------------

``make b1`` on the same base took 28 spare cells for the metric stop and 9
for the deadline flag, the B1 netlist is equivalent to its RTL, and the XOR
through V0 is clean on 18 layers. The base keeps +657.2 ps of setup at the
slow corner on the stop decision and +559.7 ps on the loads of
``better_metric_q``. ``eco/b1.patch`` changed only in its hunk positions.

The mutant check on the gated RTL caught 27 of 30 and 18 of 20, against
bars of 26 and 14. The survivors are listed in ``mutants.rst``. The
floorplan utilization is now 47.5%, within the own check's 48% +/- 1, since
the cells are fewer in the same frozen outline. The spare script sizes its
count from the placed block, so it placed 323 modules where release 1.0
had 334.

Not judged in these trials: DRC, LVS, IR drop, the grid and routing checks
and B1's sign-off. The whole runs of the release cover them.
