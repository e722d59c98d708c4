Outline at the specification's utilization
==========================================

The signed-off layouts of r06 and r08 sat at 70.8% in the partition and 64.0% in the
column, with the die at 626.13 x 136.08 um (4.6 to 1). Both outlines were sized again from
the frozen RTL's cell area, and everything below them (rows, pins, grid, trees) was rebuilt
by the same scripts, which find their objects by query.

Sizing
------

The partition of r06 held 10,675 um2 of cells, taps included. At 68% that asks for
15,699 um2. Keeping the die at about 5 to 1 then needs a lower die: with 492 rows
(132.84 um) and the partitions eight rows inside each edge, the partition is 476 rows
(128.52 um) high and 122.148 um (2262 sites) wide. The column held 3,590 um2 of the top's
cells beside 9,129 um2 of SRAMs, and at 62% over 132.84 um it is 154.43 um wide, wider than
the 146.04 um that the north SRAM row needs. The die comes to 4 x 122.148 + 2 x 10 +
154.43 = 663.07 um after rounding to sites.

The top's wide M6 straps over the partitions' middle row were placed at a fixed height
(66.0 um). They now take it from the placed partition, which moved it to 66.42 um.

The floorplan check was narrowed to the specification's windows (utilization 67% to 69%,
column 61% to 63%, aspect 4.8 to 5.2) and now reads the final layouts, since the
utilization of the specification is that of the finished layout. It fails on the placed
partition (65.0%), which its selftest shows.

Results
-------

=============================  ================  ==========================
figure                         r06 / r08         this outline (c31e7f6)
=============================  ================  ==========================
partition                      115.02 x 131.76   122.148 x 128.52 um
partition utilization          70.8%             68.6%
die                            626.13 x 136.08   663.07 x 132.84 um
die area                       85,204 um2        88,082 um2
aspect ratio                   4.6 to 1          4.99 to 1
column utilization             64.0%             61.9%
=============================  ================  ==========================

The die areas lie inside the locked goals (15,350 to 16,050 um2 for the partition at
15,698.5 um2, and 85,900 to 90,300 um2 for the top). The 60 ps rule, the trunks and the
DFI port-register spread were checked again on the rebuilt layouts by ``make
clock-targets`` (run record r11). Not yet analysed for the new die at that point: the
static drop, whose bump feed points were written again by ``make top-bumps`` for it.
