Top clock slew, shift hold and IR drop
======================================

``make top-final`` on a copy of the partition's routed views of r04, then sign-off with
``--only slack,electrical,clocks`` and ``--only grid,ir,power``. Three faults of r05 were
traced and mended in the top's flow, and the drop analysis was set up with the bumps.

Clock slew. The 36 clock pins over the limit were not on ck_cfg. They were 32 write-side flops
of the output FIFO (``u_cfg_endpoint.u_out_fifo.storage``, on ck_qtr) and four SRAM clock pins
(the microcode store and the three logs of channel 0). After the tree was built, each SRAM was
hung on the leaf net of its nearest flop. The north row's clock pins sit at the die's top edge,
where the nearest flops were that FIFO's, so one BUFx12 leaf drove 32 flops, four SRAMs of
25 fF each and 60 um of wire. Each SRAM now gets a leaf buffer of its own beside its pin, on
the input net of a leaf of its clock, so it stands at the flops' depth (460 to 485 ps at SS
against a flop mean of 458 ps).

Shift hold. The shift repair ran only at the clock stage, on placement estimates, and the
path from ``scan_in[0]`` lost about 15 ps to the routed wires. The flow's timer also reads the
lightly loaded port and hold buffers about 3 ps a cell slower than sign-off at FF (10 ps on
this path). Shift hold is now repaired again after detailed routing on extracted wires, with
15 ps kept in hand.

Netlist names. The clock stage named the trunk nets after their buffers
(``ck_dfi_trunk_east`` and five more) and the chain stage did the same for two scan-in
buffers. The written netlist then held a wire and a cell of one name, which the power, ir,
gatesim and equiv checks refuse to read. The nets are renamed, and the routed stage now
stops if any net shares a cell's name.

IR drop. The bumps stand on a 50 um grid per rail on M9, VSS half a pitch east of VDD, three
rows, and each 16 um pad feeds the two M9 straps under it at three heights
(``make top-bumps`` writes the points into ``[power]``). The partitions have no power in
their timing views, so each is given its own run's 44.62 mW. The first run read 4.5%: the
analysis draws a partition's current from each of its M5 supply pins at the partition's
middle row, and that row lay 2.3 um of thin M5 away from the nearest M6 straps. A 1.152 um
M6 pair now straddles that row, and M8 and M9, which carry no signals, run at half the
pitch.

==============================  ==============  =================
figure                          r05             this run
==============================  ==============  =================
clock slew at TT                110.6 ps        28.6 ps
hold, shift, FF                 -7.5 ps         +8.0 ps
hold, func, FF                  +13.9 ps        +8.0 ps
setup, ck_dfi, SS (flow)        +7.8 ps         +5.3 ps
static drop VDD, VSS            not run         1.36%, 1.83%
power at TT                     not run         229.8 mW
router violations               0               0
==============================  ==============  =================

The partitions' power is their own workload's, not the top's, and fakeram's is its typical
view plus 2 mW, so the drop is an estimate. The grid change was judged by sign-off's drop
analysis only. A later check of this layout against partition views written during a trial
change of the partition's func constraints (since reverted) failed setup on the scan links
into ``u_chan2``; run record r08 follows the top on the final views.
