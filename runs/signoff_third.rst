Third whole sign-off
====================

The third whole ``signoff run signoff/rathlin_pdec.toml -j 8`` ran on the
layout built from commit ``4d24717``, the first layout of the RTL frozen
again after three fixes from a second reading of the plan (S2 and S5 in
``doc/design_review.rst``) and the move of the B1 logic into
``eco/b1.patch``:

- path metrics of 16 bits in both decoders and the scheduler, with
  PRE_METRIC and the B1 compare reading a copy saturated at 1023;
- a core reset that closes the ports at once, warns the register port, and
  resets the core's registers 16 cycles later, so that no ``reg_ack`` rises
  during a core reset and an unacknowledged access is sent again;
- no B1 logic in ``rtl/``.

It was not run with ``--record``, and its bench is that of ``8c42af9``,
before the runs ``orphan_blocks`` and ``metric_pairs`` were chained in. The
flow took about six minutes from synthesis to GDS on this machine, and the
sign-off 80 minutes beside other jobs.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Items
     - Result
   * - lock, size, design, structure, placement, grid, macros
     - all
     - pass
   * - bench, coverage, mutants, gatesim
     - all
     - pass; 12 runs, gate-level 24 of 24
   * - equiv, rtl, crossings
     - all
     - pass, with the new ``[[crossing]]`` for the reset notice
   * - lvs, drc
     - all
     - pass
   * - power, ir
     - all
     - 55.9 mW; drop 1.28% on VDD and 1.45% (10.1 mV) on VSS
   * - electrical, parasitics, corners, clocks, sdc, constrained,
       exceptions
     - all
     - pass
   * - slack
     - 35 of 36
     - fail in ``shift`` at SS, below

Timing at each corner, worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +56.8
     - +248.3
     - +45.7
     - +17.9
   * - shift
     - -15.6
     - +267.5
     - +45.7
     - +17.9

The miss
--------

::

  fail setup/shift/SS: -0.015649 ns (at least 0), scan_en to
  u_reg_port.core_addr[7]$_DFFE_PP_/SE; 44 of 47620 endpoints miss,
  by 0.5804 ns in all

In ``shift`` the scan enable is an input timed on ``clk_core``, and the 16
register-port flops of chain 15 are on ``clk_reg``, so the path is bounded
by the crossing's ``set_max_delay`` of 1.25 ns. The input delay starts it
at 0.80 ns, and the enable's branch to the north-east corner (the root
buffer, four repeaters and two tree levels, all RVT) took 400 ps, 16 ps too
many. The func numbers of the same layout were met with 57 ps to spare.

The fix is in ``flow/scan_enable_tree.tcl``: the root buffer, the repeaters
and the register port's branch are SLVT cells. A layout with that change
was checked with ``--only slack,electrical,clocks`` before the whole run
was started again (``runs/signoff_fourth.rst``).
