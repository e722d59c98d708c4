Partition placement
===================

``make place`` from commit 2f86c57, ENGINES = 1, 120 x 131.76 um, 8 threads.

The 678 north and 678 south port registers are put at their pins by script before global
placement, and every DFI output leaves through one inverter after its launch register.
Global route (a trial, not saved) showed no overflow on M2 to M5.

The first placement missed by 42.7 ps on one path, where a weak gate was left driving
8 fF after spreading. A setup repair after detailed placement, without pin swaps, and a
second legalization mended it.

=====  ========  ========  ===  ==================
mode   clock     WNS (ps)  TNS  hold, ideal (ps)
=====  ========  ========  ===  ==================
func   ck_dfi    +30.4     0    +35.0
func   ck_half   +228.8    0
func   ck_qtr    +210.3    0
shift  scan_clk  +6974     0    +11.5
=====  ========  ========  ===  ==================

The worst paths are the 32-bit counters of dropped controller commands and write data
(23 stages, 494 ps of logic, 26 ps of wire), then the PRBS stepping logic (10 to 15
stages, under 4 um of wire). All are logic depth inside the unit, not wire.

Utilization came out at 63.5% (64.7% after a trial tree), under the 68% of the
specification, because the RTL has about 58,000 cells against the 68,000 the outline was
sized for. The floorplan check fails on it (``FLOORPLAN FAIL (1 rules)``), and the outline
is narrowed in the next run. Not run here: clock trees, scan stitching, routing.
