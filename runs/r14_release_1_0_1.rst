Release 1.0.1: the faults check from a clean build, and hand-off SDCs that stand alone
=====================================================================================

A clean checkout of the 1.0 release commit, built into an empty build folder by ``make
signoff SIGNOFF_FLAGS=--release``, failed the top's faults check::

    ERROR faults       2 of 3 items passed, 251 s
            error damaged_timing_model: the command fails without the fault: make[1]: [flow/handoff.mk:115: check-timing-model] Error 1 (ignored)
    SIGNOFF FAIL jannu_mbist (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna

Cause
-----

Sign-off runs each fault's command first in a copy of the project without the fault. The
project is over 3 GB, so the copy holds the built files of over 1 MB only where the run reads
them or the fault's ``needs`` names them. The model check's two flat sessions source the top's
port budget references, ``build/checks/reference_func_SS.tcl`` and ``_FF.tcl``, which the
``needs`` list named. In a clean build these files did not exist yet: ``make signoff`` runs
sign-off before its own checks, and only the flat timing check (``make references``) wrote
them. Both flat sessions stopped on the missing file, and the judge found no report::

    FAIL build/handoff/timing_model/flat_SS.txt: report missing
    FAIL build/handoff/timing_model/flat_FF.txt: report missing
    FAIL timing model: 0 of 0 rows beyond 5.0 ps, 2 other faults

The 1.0 release run (r13) passed because that build had run the flat timing check before
sign-off. The failure was repeated on a full copy of the build with the two reference files
taken out (``signoff run signoff/jannu_mbist.toml --only faults``), with the same lines.

Fix
---

``make handoff`` now copies the two references into ``build/handoff/work/``, and the model
check reads them there, so it needs nothing that ``make handoff`` does not make. The fault's
``needs`` names the new paths. With ``build/checks`` removed and ``make handoff`` run again,
the faults check passed 3 of 3 (262 s) on the same copy.

Stand-alone hand-off SDCs
-------------------------

The hand-off's SDCs sourced the sign-off helper and two files of ``constraints/``. ``make
handoff`` now writes one SDC per level, mode and corner with the partition's budgets and each
corner's budget reference written in. A check times both levels at SS and FF from the
hand-off folder alone and compares them with the project's SDCs on the same layouts (``make
check-handoff-sdc``)::

    largest difference 0.000 ps over 152 timed rows (limit 1.0 ps)
    PASS hand-off SDCs: 8 cases agree with the project's SDCs

Its selftest gives it a partition SDC that still sources the helper, one that calls it, and one
with the FF corner's reference at SS, and each fails.

Release run
-----------

A fresh clone of commit 6e805b2 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``, in 66 minutes::

    SIGNOFF PASS jannu_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jannu_mbist: 32 passed; not applicable: frozen, antenna

Every script of ``make signoff`` passed on the same build: the layout and equivalence checks
of both levels, flat timing (46 checks), the clock targets (16), the SLVT share (3), the scan
flush of both levels, the timing model against flat timing (72 rows within 5 ps), the die
trial (36 groups), the hand-off SDC check and its selftest, and the floorplan check. The
layouts are those of release 1.0, and every figure equals r13's.

Worst paths
-----------

The partition's worst setup path at SS runs from a controller input into the write path's
north command register, with the generated 455.2 ps budget::

    Startpoint: mc_dfi_col[23] (input port clocked by ck_dfi)
    Endpoint: u_write_path.north_col[23]$_SDFF_PP0_
       0.4552    0.7118 v input external delay
       0.0414    0.7552 v input76/Y (BUFx4_ASAP7_75t_R)
       0.0338    0.7890 v _073392_/Y (AND2x2_ASAP7_75t_R)
       0.0426    0.8316 v hold9257/Y (BUFx4_ASAP7_75t_R)
                 0.8576   data required time
                 0.0260   slack (MET)

Its worst hold path at FF is in shift, from ``rst_n`` into the first stage of the reset
pipeline, whose ck_qtr pin lies behind the partition's seven ck_qtr pad buffers::

    Startpoint: rst_n (input port clocked by scan_clk)
    Endpoint: u_reset_pipe.release_qtr$_DFF_P_
                 0.1884   data arrival time
                 0.1755   data required time
                 0.0129   slack (MET)

The top's worst setup path at SS in func is the PHY input that flat timing also finds thin,
into ``u_chan3``'s timing view::

    Startpoint: ch3_phy_dfi_rddata[284] (input port clocked by ck_dfi)
    Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by ck_dfi)
       0.4410    0.9179 v input external delay
       0.0259    0.9453 v input2662/Y (BUFx4_ASAP7_75t_SL)
       0.0399    0.9852 v hold22374/Y (BUFx4_ASAP7_75t_R)
       0.0309    1.0162 v hold24613/Y (BUFx2_ASAP7_75t_R)
                 1.0274   data required time
                 0.0112   slack (MET)

Shift setup at the top reads 0 because the lockup latches borrow. The top's worst hold path at
FF is in shift, from ``scan_in[0]`` through two hold buffers to the first flop of its chain::

    Startpoint: scan_in[0] (input port clocked by scan_clk)
    Endpoint: u_lane_analysis.map_buffer[848]$_DFFE_PP_
                 0.3063   data arrival time
                 0.3029   data required time
                 0.0034   slack (MET)

Thin flat margins
-----------------

Flat hold in shift at FF has 0.1 ps in hand, on the chain link in ``u_chan0`` from
``u_write_path.middle_wrdata[286]`` (ck_dfi) to ``u_record_link.fr_data[23]/SI`` (ck_qtr).
In shift both trees carry scan_clk, but the top's ck_qtr trunk reaches ``u_chan0`` 22.4 ps
after its ck_dfi trunk at FF (138.0 against 115.6 ps) and the partition's ck_qtr pad chain
adds more, so the capture edge comes 43.7 ps after the launch edge. The partition alone sees
both clocks at its pins at once and keeps 12.9 ps on that link.

Flat setup in func at SS has 2.8 ps in hand, on ``ch3_phy_dfi_rddata[284]`` into
``u_chan3/u_read_path.capture_data[284]``. The path carries the 441 ps input budget, the top's
input buffer and two hold buffers (70.7 ps, which the 70 ps minimum input delay needs at FF),
and it is captured at the east end of the ck_dfi trunk, 76 ps before the reference register.
