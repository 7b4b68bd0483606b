First hand-off and its read-back
================================

``make handoff`` collects the views of both revisions with their sign-off
reports, B1's spare map, XOR log and changed masks, reads each revision back
with ``scripts/read_views.py`` and writes a manifest (``doc/integration.rst``).

Seen to fail
------------

While it was written, the read-back ran on views of the layout of
``0d37641`` that had been damaged by hand, one fault at a time. Each damaged
view failed with lines such as::

    pin res_valid: on ['west'] in the LEF, ['east'] in the DEF
    pin desc_ready of the DEF is missing from the LEF
    rathlin_pdec_slow.lib: port llr_ready is missing
    rathlin_pdec_slow.lib: clk_reg is not a clock pin
    slow model in the wrapper: port llr_ready is missing

A missing Liberty file failed as "missing or empty", a LEF statement that
the parser does not know failed as an unparsed line, and a sign-off report
from a partial run (``--only lock``) was refused as "not a whole run".

The floorplan check's new outline rule was seen to fail the same way, on a
copy of the placed DEF whose die was 209.52 x 311.04 um::

    check: FAIL die 209.52 x 311.04 um differs from the frozen 211.68 x 313.20 um

On the signed-off layouts
-------------------------

On the layout of ``5f5ac9b``, after the sixth whole run and the B1 run
(``runs/signoff_sixth.rst``), ``make handoff`` completed. Both read-backs
ended with ``read-views: PASS`` and 0 failures: 491 pins agree between LEF
and DEF on layer and edge, M1 to M9 are obstructed over the whole block,
each corner's model loads with 489 signal ports and both clocks, and every
budgeted arc of the models is within 18.5 ps of the routed block. The
manifest lists 35 files with their size and SHA-256, the commit, and both
verdicts::

    verdict    SIGNOFF PASS rathlin_pdec_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    verdict    SIGNOFF PASS rathlin_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not done: release 1.0, which needs ``make signoff`` from a clean checkout
and ``signoff run --release`` on both configurations. It was made
later (``release_1_0.rst``).
