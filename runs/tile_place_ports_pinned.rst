======================================
Tile placement: port registers pinned
======================================

Run ``tile_place_ports_pinned`` against ``tile_place_ports_free``, both on
the tile netlist of commit 349e042 (58,948 cells and 13,414 registers before
placement), at SS with scan flops, 5% OCV and ideal clocks.

1. Cause
========

The specification (section 11) wants every tile port registered within
about 10 um of its pin. With the placer left to itself, the memory interface
registers followed their loads into the tile, and 188 ports ended more than
10 um from their register::

   stage place: 188 ports with a register beyond 10.0 um, worst 111.864 um:
   {job_eps[13]} {job_eps[14]} ... {mem_addr[0]} {mem_addr[2]}

2. Fix
======

After the pins are placed, the floorplan puts each port register on the
free row spot nearest its pin within the lowest 16 rows, and holds it there
through global placement (``place_port_registers`` in ``flow/common.tcl``).
The placer then draws the logic behind these registers towards the pin edge.
The registers are released for repair and legalization. The scan chains
start on the flop nearest their scan input and end on the one nearest their
scan output, which brought the scan ports in line as well.

3. Result
=========

The figures of both runs are listed below. Slack is after repair and
legalization.

==============================  ============  ============
Figure                          Ports free    Ports pinned
==============================  ============  ============
Ports beyond 10 um              188           0
Farthest port register          111.9 um      6.0 um
WNS / TNS                       +13.3 / 0 ps  +9.1 / 0 ps
Hold WNS (ideal clock)          -7.7 ps       -7.6 ps
Cells / cell area               62,526 /      62,837 /
                                10,317 um2    10,344 um2
Global route overflow           1 track       1 track
==============================  ============  ============

The pinned registers cost 4 ps of slack and 0.3% of cell area. The
``scan_en`` and ``test_mode`` ports are held constant in mode ``func`` and
have no port register, so they are not judged. Hold is repaired after the
clock tree, which is not built yet.
