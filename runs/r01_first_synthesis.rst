First synthesis and the ENGINES setting
=======================================

We synthesized the whole partition at 677.97 ps at SS at both settings of the sizing
parameter, from the RTL of commit 4636c76 (``make synth-engines1`` and
``make synth-engines2``).

=========  ======  =========  ==========  ===========
ENGINES    cells   registers  area (um2)  SLVT share
=========  ======  =========  ==========  ===========
1          57,580  16,563     8,329       8.4%
2          93,844  27,232     13,654      4.9%
=========  ======  =========  ==========  ===========

The rule of the specification takes the setting that comes nearest 68,000 cells, so
``ENGINES`` is 1. At 2 the cells alone fill 99% of the planned 120 x 131.76 um core before
the scan swap, so that setting could not have been placed there either. Each engine's data
half is about 31,000 cells (the tag queue with its 32 stored compare results is 11,500 of
them, the per-lane PRBS states 9,800), which is why two engines overshoot.

An earlier run, on the RTL as it was still being written, gave 97,826 cells at 2; the
figures above are from the complete RTL.

The first runs also showed that synthesis counted the clock tree's latency against the
output ports and relaxed the whole clock. With the layout estimate's latency at 0 (the port
budgets count from the registers' clock), the worst netlist slack went from -153 to -53 ps.
