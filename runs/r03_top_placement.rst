Top placement on a provisional partition abstract
=================================================

``make top-place CHAN_VIEWS=build/jannu_mbist/abstract`` from commit b6b1e64. The
partition is a placeholder abstract (120 x 131.76 um, pins per the floorplan) with a
Liberty view whose arcs come from the partition's port budgets, so these figures are
estimates until the partition's own views replace it.

Die 665.01 x 136.08 um, column 165 um. The top's own logic is 16,808 cells against the
31,000 of the estimate.

The first placement missed by 26.6 ps (TNS -36.2 ps): the core reset register drove
u_chan0 and u_chan3 across u_chan1 and u_chan2, 207 um, through weak buffers (219 ps
where a buffered wire takes about 70). The top's own ck_qtr logic now takes a ck_qtr copy
of the reset, and the clock unit is fixed at the column centre, after which placement
meets without a setup repair.

=====  ========  ========  ===
mode   clock     WNS (ps)  TNS
=====  ========  ========  ===
func   ck_dfi    +7.7      0
func   ck_qtr    +302.6    0
func   ck_cfg    +1326.0   0
shift  scan_clk  +7146     0
=====  ========  ========  ===

ck_half has no endpoints of its own at the top. The tightest paths are the PHY outputs:
the partition's launch budget plus the 27 ps port buffer against 216.6 ps. A trial global
route showed no overflow (11.6% of the tracks, 15.1% on M6 where the outer partitions'
nets cross; 102% at the microcode SRAM's pin corner).

Column utilization as the specification defines it is 51.6% at the floorplan and 55.8%
placed, under 62%, because the top's logic is smaller than planned. The column is narrowed
in the next run.
