Release 2.0: record and release runs
====================================

Record run
----------

A fresh clone of commit 0cc40b6 with an empty build folder built both levels and ran ``make
signoff`` with ``--record``. The partition's sdc check failed on its port budgets: its
sign-off configuration still gave the 1.0 budgets, while the round-2 budgets give the
controller inputs 299 ps at most where 1.0 gave 455, because the top's DFI inputs now carry
fewer hold buffers::

    fail input_delay/func: mc_dfi_col[0] ... [-0.0129, 0.2994] ns against the mean clock
         arrival at SS (min at most 0.009, max at least 0.455)
    SIGNOFF FAIL jannu_chan (not signed off): 26 passed; failed: sdc

The configuration was brought to the generated budgets (commit a159443). The top's run was
stopped, since its levels check reads the partition's verdict. The clone was pulled to
a159443, which changes only the configuration, the floorplan check's handling of listed misses
and ``signoff/pending``, and ``make signoff`` was run again on the same build; no stage was
rebuilt::

    SIGNOFF PASS jannu_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jannu_mbist: 31 passed; not applicable: frozen, antenna, record

The project's checks then passed except flat timing, which fails func hold at FF (+4.0 ps
against the +5 ps bar), as ``signoff/pending`` lists it. The floorplan check reported the
partition's utilization (69.9%) as a listed miss. Everything else passed: the layout checks,
both equivalence proofs (EQUIVALENT) and the top's refusal of the copy with the holds opened
(NOT-EQUIVALENT), the clock targets (16 of 16), the SLVT share, the scan flush of both levels
with the held outputs and its selftests, the spare check and its selftest, the timing model
against flat timing, the die trial and the hand-off SDC check, each with its selftest.
``make handoff`` passed.

Sign-off figures, setup / hold in ps:

=========  =================  ================  =================  ================
level      func SS            func FF           shift SS           shift FF
=========  =================  ================  =================  ================
partition  +30.1 / +32.3      +75.0 / +19.1     +2516.2 / +50.3    +2621.4 / +17.9
top        +37.6 / +33.5      +121.6 / +11.8    0 (latches) /      0 / +14.6
                                                +49.3
=========  =================  ================  =================  ================

Worst paths of the partition at SS: setup ``u_write_path.phy_dfi_wrdata[56]`` to its output
(+30.1 ps); at FF hold ``mc_dfi_wrdata[254]`` to ``u_write_path.north_wrdata[254]`` (+19.1
ps). The top's IR drop is 1.67% and its power 231.0 mW at TT on the workload; coverage 97.4%
lines and 95.0% branches; mutants 26 of 30 and 17 of 20. Faults at the top: the missing
``scan_out`` gate fails gate simulation on every run (``scan_out 00001000 while scan_mode is
0``), the exit without reset pulses fails the bench, and the damaged timing model is refused
(``2 of 72 rows beyond 5.0 ps``).

Release run
-----------

A fresh clone of the record commit 73f6dd4 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``, with nothing pulled in during the run::

    SIGNOFF PASS jannu_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jannu_mbist: 32 passed; not applicable: frozen, antenna

Both records compared (16 and 17 of their figures), the committed views equal the rebuilt
ones (16 of 16), and the top's 5 faults failed as they must. The DEFs and netlists of both
levels are byte-equal to the record run's. The project's checks gave the same results as in
the record run: flat timing fails func hold at FF (+4.0 ps, 73 of 74 checks passed), which
``signoff/pending`` lists, so ``make signoff`` ends with ``failed: scripts``; every other
check passed, the partition's utilization as a listed miss. ``make handoff`` passed.

Not checked: CI on the record commit. CI passed on a clean clone of a159443, whose sources
the record commit changes only in documents, ``runs/`` and ``signoff/pending``, in 58.7
minutes beside the record run's sign-off.
