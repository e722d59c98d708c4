Runs
====

One row per run that reached a stage. Slack is at SS in mode ``func`` on ck_dfi unless
the row says otherwise.

======  ============  =================  ==========  ========  ========  ==========  ====  ===========
record  commit        level              stage       WNS (ps)  TNS (ps)  hold (ps)   DRC   area
======  ============  =================  ==========  ========  ========  ==========  ====  ===========
r01     4636c76       jannu_chan         synthesis   -53       n/a       n/a         n/a   8,329 um2
r02     2f86c57       jannu_chan         placement   +30.4     0         +35.0       n/a   util 63.5%
r03     b6b1e64       jannu_mbist        placement   +7.7      0         n/a         n/a   util 55.8%
r04     586f21d       jannu_chan         route       +21.5     0         +5.3 (FF)   0     util 68.7%
r05     52d88e6       jannu_mbist        route       +7.8      0         -7.5 (FF)   0     util 63.6%
r06     494784e       jannu_chan         sign-off    +28.3     0         +10.5 (FF)  0     util 69.9%
r06     97a4f20       jannu_chan         sign-off    +19.9     0         +17.5 (FF)  0     util 70.8%
r07     d5b6838       jannu_mbist        route       +5.3      0         +8.0 (FF)   0     col 63.5%
r08     a547e9f       jannu_mbist        sign-off    +26.2     0         +13.1 (FF)  0     col 64.0%
r09     63938a4       jannu_chan         route       +8.7      0         +6.6 (FF)   0     util 68.2%
r09     63938a4       jannu_mbist        route       +0.1      0         +5.9 (FF)   0     col 62.2%
r10     63938a4       jannu_chan         sign-off    +25.0     0         +14.6 (FF)  n/a   timing only
r10     63938a4       jannu_mbist        sign-off    +6.9      0         +15.3 (FF)  n/a   timing only
r11     c31e7f6       jannu_chan         route, ECO  +24.6     0         +14.2 (FF)  0     util 68.6%
r11     c31e7f6       jannu_mbist        route, ECO  +0.4      0         +14.7 (FF)  0     col 61.9%
r11     c31e7f6       flat               flat        +0.3      0         +7.0 (FF)   n/a   both levels
r12     c31e7f6       jannu_chan         sign-off    +26.0     0         +12.9 (FF)  0     util 68.6%
r12     c31e7f6       jannu_mbist        sign-off    +7.5      0         +3.4 (FF)   0     col 61.9%
r13     eefa407       jannu_chan         release     +26.0     0         +12.9 (FF)  0     util 68.6%
r13     eefa407       jannu_mbist        sign-off    +11.2     0         +3.4 (FF)   0     col 61.9%
r14     6e805b2       jannu_chan         release     +26.0     0         +12.9 (FF)  0     util 68.6%
r14     6e805b2       jannu_mbist        release     +11.2     0         +3.4 (FF)   0     col 61.9%
r15     faae6c5       jannu_mbist_eco1   ECO         +2.9      0         +3.0 (FF)   0     col 61.9%
r16     4650049       jannu_chan         release     +26.0     0         +12.9 (FF)  0     util 68.6%
r16     4650049       jannu_mbist        release     +11.2     0         +3.4 (FF)   0     col 61.9%
r16     4650049       jannu_mbist_eco1   release     +11.2     0         +3.9 (FF)   0     col 61.9%
r17     a19ba2d       jannu_chan         route, ECO  +28.6     0         +16.6 (FF)  0     util 69.9%
r17     a19ba2d       jannu_mbist        route, ECO  +34.0     0         +11.3 (FF)  0     col 62.2%
r17     a19ba2d       flat               flat        +20.1     0         +4.0 (FF)   n/a   both levels
r18     0cc40b6       jannu_chan         record      +30.1     0         +17.9 (FF)  0     util 69.9%
r18     0cc40b6       jannu_mbist        record      +37.6     0         +11.8 (FF)  0     col 62.2%
r18     73f6dd4       jannu_chan         release     +30.1     0         +17.9 (FF)  0     util 69.9%
r18     73f6dd4       jannu_mbist        release     +37.6     0         +11.8 (FF)  0     col 62.2%
r19     (2.0.1, r1)   jannu_chan         route, ECO  +22.1     0         +10.0 (FF)  0     util 70.3%
r19     (2.0.1, r2)   jannu_chan         route, ECO  +17.7     0         +5.7 (FF)   0     n/a
r19     c349cf7       flat               flat        +16.0     0         +9.0 (FF)   n/a   both levels
r19     c349cf7       jannu_chan         record      +30.1     0         +17.9 (FF)  0     util 69.9%
r19     c349cf7       jannu_mbist        record      +37.6     0         +11.8 (FF)  0     col 62.2%
r19     fc2b2e5       jannu_chan         release     +30.1     0         +17.9 (FF)  0     util 69.9%
r19     fc2b2e5       jannu_mbist        release     +37.6     0         +11.8 (FF)  0     col 62.2%
r20     035abde       jannu_chan         route, ECO  +7.5      0         +9.3 (FF)   0     util 68.1%
r20     035abde       flat               flat        +16.8     0         -3.8 (FF)   n/a   both levels
r20     95ee2b0       jannu_chan         route, ECO  +16.1     0         +11.0 (FF)  0     util 68.2%
r20     12fe158       flat               flat        +11.9     0         -9.1 (FF)   n/a   both levels
r20     f6e8788       jannu_chan         route, ECO  +4.2      0         +18.9 (FF)  0     util 67.9%
r20     f6e8788       flat               flat        +8.9      0         +10.1 (FF)  n/a   both levels
r20     02a294a       jannu_chan         route, ECO  +21.5     0         +19.2 (FF)  0     util 68.0%
r20     02a294a       jannu_mbist        route, ECO  +11.9     0         +20.7 (FF)  0     col 62.1%
r20     02a294a       flat               flat        +10.0     0         +3.6 (FF)   n/a   both levels
r21     b9e78bd       jannu_chan         route, ECO  +33.8     0         +12.0 (FF)  0     util 68.8%
r21     b9e78bd       jannu_mbist        route, ECO  +10.1     0         +10.1 (FF)  0     col 62.1%
r21     b9e78bd       flat               flat        -1.9      -72.9     +10.4 (FF)  n/a   both levels
r21     2e81237       jannu_mbist        route, ECO  -9.5      n/a       n/a         n/a   col 62.3%
r21     0b102cc       jannu_mbist        route, ECO  -17.6     -91.5     +9.4 (FF)   n/a   col 62.3%
r21     4779178       jannu_chan         sign-off    +0.4      0         +7.1 (FF)   0     util 68.8%
r21     4779178       jannu_mbist        sign-off    +14.7     0         +12.5 (FF)  0     col 62.0%
r21     4779178       flat               flat        +0.1      0         +11.9 (FF)  n/a   both levels
r22     d657ddc       jannu_chan         route, ECO  +14.5     0         +12.7 (FF)  0     util 69.0%
r22     d657ddc       jannu_mbist        route, ECO  +6.3      0         +10.7 (FF)  0     n/a
r22     d657ddc       flat               flat        -1.2      -1.2      +11.2 (FF)  n/a   both levels
r22     995eab3       jannu_mbist        route, ECO  +6.3      0         +10.7 (FF)  0     col 62.0%
r22     995eab3       flat               flat        +6.7      0         +5.8 (FF)   n/a   both levels
r22     3c4f29f       jannu_chan         sign-off    +13.2     0         +6.4 (FF)   0     util 69.0%
r22     3c4f29f       jannu_mbist        sign-off    +10.1     0         +11.2 (FF)  0     col 62.0%
======  ============  =================  ==========  ========  ========  ==========  ====  ===========

Overflow: none at any global route up to r19. In r20 the final global routes of commit
02a294a left 6 gcell edges short of tracks in the partition and 62 at the top, which
detailed routing resolved with no violation. The hold figures of r02 and r03 are with ideal
clocks. Those of r04 come from sign-off; r05's slack comes from the flow and its hold
from sign-off (shift mode, FF). The r09 figures are the flow's timing before the
correlation of r10; those of r11 are the flow's after it, on the ECO stage. r17's are the flow's on the ECO
stage of the release layouts (its hold is the worst over modes), with flat timing from the
record run. r19's two model rounds were not taken (their rows give the flow's figures on the
ECO stage, func hold at FF), and its flat row reads sign-off's extraction. r20's rows give
the flow's figures on the ECO stage (func setup at SS, func hold at FF) and flat timing on
sign-off's extraction; the rounds between them are in the record. r21's route rows give the flow's
figures on the ECO stage (func setup at SS, the worst hold over modes at FF), its sign-off
rows the record run's. r22's rows read the same way, and its flat rows are the project's
flat timing on sign-off's extraction (995eab3's equals the record run's).
