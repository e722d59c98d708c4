One DFI reference, generated partition budgets and flat timing
==============================================================

Flat timing of r08 missed hold at FF by 6.0 ps at the PHY outputs of ``u_chan2``. Two causes
were fixed.

One reference
-------------

The top's budgets count from the mean ck_dfi arrival of the top's own registers (the clock
unit's divider counter and reset synchronizer). Sign-off at the top sees exactly those, since
the partitions are macros there. The flat session read the same SDC, but the SDC's helper then
took the mean over every register of the flat block, 10.9 ps later at FF. The top's SDCs now
take their reference through ``budget_reference`` (``constraints/jannu_mbist/reference.tcl``):
at the top it is the helper's choice, and a flat session names beforehand the register that a
session of the top alone chose (``flow/checks/top_ports.tcl``). The flat judge fails unless the
reference is one of the top's own registers, which it was seen to do on a report that named a
partition register.

Generated partition budgets
---------------------------

The partition's DFI budgets had been an estimate (15 ps early, 35 ps late for the top's port
buffer and wire), made before the top existed. ``make chan-budgets`` now derives them from the
routed top: for each interface, the greatest delay at SS and the least at SS and FF between the
die edge and the partition pin over all four copies, plus the offset between the two levels'
mean references (the top's mean less the copy's clock pin and the partition's own mean), and
less 6 ps on the least budgets for hold read flat. The result is
``constraints/jannu_chan/budgets.tcl``, committed with its generator, and the partition's limits
carry the same figures.

Two other forms were tried first and dropped. With the reference offsets taken at the checked
edge (late against early) and the top's hold buffers left out of its path, so that the partition
owned the DFI hold, the partition's hold repair (two corners in one session, with the layout
tool's pessimistic reading of port budgets, r10) padded its PHY inputs by about 110 ps at SS,
and the top then missed setup into the partitions by 66.6 ps. With a 10 ps hold reserve the top
still padded. The form kept counts the top's hold buffers as part of its path, so the top keeps
the DFI hold, as it did in r08.

===============  ==============  ==================  ======================
interface        estimate (ps)   generated (ps)      worst port, greatest
===============  ==============  ==================  ======================
PHY inputs       85 to 476       66.0 to 537.2       u_chan3 rddata[19]
PHY outputs      -15 to 476      -11.2 to 520.8      u_chan1 wrdata[141]
MC inputs        15 to 306       8.8 to 455.2        u_chan3 wrdata[132]
MC outputs       15 to 306       19.1 to 377.0       u_chan2 rddata[227]
rst_n            0 to 339        46.4 to 365.3       from the top's reset register
===============  ==============  ==================  ======================

The generated budgets come from the layouts of 63938a4. Measured again on the layouts built
against them (c31e7f6), they moved by up to 15 ps, the top's hold buffers shifting with each
rebuild; the partition and the flat block both pass with the committed set, so it was kept.

Flat timing on c31e7f6
----------------------

=================  =========================  ==================
figure             r08 (a547e9f)              c31e7f6
=================  =========================  ==================
setup func SS      +6.1 ps                    +0.3 ps
hold func FF       -6.0 ps                    +7.0 ps
hold func SS       +35.2 ps                   +27.5 ps
setup func FF      +105.3 ps                  +98.2 ps
hold shift FF      +2.0 ps                    +3.1 ps
hold shift SS      +27.3 ps                   +26.3 ps
skew ck_dfi        28.5 ps                    37.4 ps
skew ck_half       13.7 ps                    15.0 ps
skew ck_qtr        49.0 ps                    51.5 ps (13 SRAMs, estimate)
insertion ck_dfi   453.0 ps                   454.0 ps
60 ps rule worst   9.0 ps                     13.2 ps
DFI port regs      7.0 north, 5.5 south ps    12.9 north, 11.5 south ps
SLVT               2.5 / 15.1 / 4.1%          2.9 / 14.7 / 4.4%
=================  =========================  ==================

Setup at SS in func has 0.3 ps to spare, on a PHY input into a partition, so the flat block
passes with almost nothing in hand there. The DFI port-register spread grew to 12.9 ps of its
15 ps.
