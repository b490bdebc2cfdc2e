====================================
Tile placement: taps moved by repair
====================================

Run ``tile_place_taps_released`` on the tile netlist of commit 1d60a94 and
the early sign-off run on its placed DEF.

1. Cause
========

The early sign-off run failed the tap rule::

   FAIL  placement    1 of 2 items passed, 14 s
         fail taps: 397 cells lie over 30 um from a tap: _064453_ at
         (111.456, 93.69), _064454_ at (111.915, 93.69), ... and 392 more

Several tap cells stood one row off their own row in the placed DEF (for
example ``TAP_TAPCELL_ROW_339_1770`` on row 338). The tap cells are LOCKED,
and the port registers were held with the same status, so releasing the port
registers after global placement released the taps too, and the legalizer
moved them.

2. Fix
======

Port registers are now held as FIRM, and only FIRM standard cells are
released. Tap cells stay LOCKED from the floorplan to the end.

3. Result
=========

The early sign-off results before and after the fix are listed below.

=================  ===================  ===================
Check              Taps released        Taps kept
=================  ===================  ===================
placement (taps)   fail, 397 cells      pass, 62,837 cells
=================  ===================  ===================
