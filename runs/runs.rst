====
Runs
====

Each row is one run of the flow that decided something. Slack figures are at SS (0.63 V,
100 C) with the 5% derate and setup uncertainty in, from ideal clocks and placement
parasitics until the clock tree exists. The record of each run is beside this table.

===  ======================  ==========================  ===========  ============  ===  =================  ========  ===  ============  =====================
run  commit                  stage reached               WNS uclk SS  WNS evclk SS  TNS  hold               overflow  DRC  area (um2)    record
===  ======================  ==========================  ===========  ============  ===  =================  ========  ===  ============  =====================
1    f518ccb                 placement, N_MATCH 4        +48.1 ps     +168.3 ps     0    not run            not run   n/a  13,949 (57%)  001_trial_netlist.rst
2    d768ebd                 placement, N_MATCH 3        +81.3 ps     +183.8 ps     0    not run            not run   n/a  12,901 (56%)  001_trial_netlist.rst
3    before 35ee227          sign-off, FAIL in 7 checks  met          met           0    -87.6 ps shift SS  0         0    not kept       002_first_signoff.rst
4    35ee227 + node variant  sign-off, SIGNOFF PASS      +36.6 ps     met           0    +8.0 ps FF         0         0    14,070 (60%)  002_first_signoff.rst
5    041fb35                 sign-off, SIGNOFF PASS      +46.9 ps     met           0    +2.8 ps FF shift   0         0    14,063 (60%)  002_first_signoff.rst
6    a0c83d7                 sign-off, FAIL in 3 checks  +46.6 ps     met           0    +8.0 ps FF         0         0    15,189 (60%)  005_full_size_closure.rst
7    3fefffd                 sign-off in part            +29.3 ps     met           0    +5.9 ps FF         0         0    15,174 (59%)  005_full_size_closure.rst
8    4f6490a                 sign-off, FAIL in 1 check   +34.1 ps     met           0    +7.3 ps FF         0         0    14,832 (58%)  006_hold_and_release.rst
9    46cdd12                 sign-off, SIGNOFF PASS      +38.6 ps     met           0    +7.1 ps FF         0         0    14,804 (58%)  006_hold_and_release.rst
10   beb69cb                 release, SIGNOFF PASS       +38.6 ps     met           0    +7.1 ps FF         0         0    14,804 (58%)  006_hold_and_release.rst
11   87798d3                 sign-off, SIGNOFF PASS      +38.2 ps     met           0    +9.7 ps FF         0         0    14,932 (59%)  007_spare_cells.rst
12   5ac82e9                 release, SIGNOFF PASS       +38.2 ps     met           0    +9.7 ps FF         0         0    14,932 (59%)  007_spare_cells.rst
13   bc2f4f4                 metal-only change, stopped  not run      not run       n/a  not run            n/a       n/a  14,932 (59%)  008_metal_only_change.rst
14   941f8e7                 sign-off, SIGNOFF PASS      +38.2 ps     met           0    +9.7 ps FF         0         0    14,932 (59%)  008_metal_only_change.rst
15   9e29e5a                 release, SIGNOFF PASS       +38.2 ps     met           0    +9.7 ps FF         0         0    14,932 (59%)  008_metal_only_change.rst
16   84bdcb1                 1,200 MHz, sign-off, FAIL   +5.0 ps      met           0    +8.2 ps FF shift   0         0    15,061 (59%)  009_1200_grade.rst
17   7bb1a44                 1,200 MHz, sign-off, FAIL   +4.5 ps      met           0    +9.1 ps FF shift   0         0    15,008 (59%)  009_1200_grade.rst
18   trial of 7bb1a44        1,200 MHz, route, dropped   +10.7 ps     met           0    +8.9 ps FF shift   n/a       0    15,304 (60%)  009_1200_grade.rst
19   0873f2b                 both grades, SIGNOFF PASS   +4.5 ps      met           0    +9.1 ps FF shift   0         0    15,008 (59%)  009_1200_grade.rst
20   0c99361                 release 1.3, SIGNOFF PASS   +4.5 ps      met           0    +9.1 ps FF shift   0         0    15,008 (59%)  009_1200_grade.rst
21   f871777                 compact, sign-off, FAIL     +49.1 ps     met           0    +8.7 ps FF shift   not read  0    14,916 (70%)  010_compact_derivative.rst
22   e2c4a91                 compact, SIGNOFF PASS       +49.1 ps     met           0    +8.7 ps FF shift   not read  0    14,916 (70%)  010_compact_derivative.rst
23   15b047b                 release 1.4, SIGNOFF PASS   +49.1 ps     met           0    +8.7 ps FF shift   not read  0    14,916 (70%)  010_compact_derivative.rst
===  ======================  ==========================  ===========  ============  ===  =================  ========  ===  ============  =====================

From run 3 on, WNS and hold are sign-off's figures on the extracted layout with propagated
clocks, and WNS is the worst of all clocks in functional mode. Overflow is global-route
overflow against the real track capacity, and DRC is the sign-off deck's count. From run 13
on the layout is release 1.1's with the metal-only change, whose global route saw only the
seven touched nets. Runs 16 to 20 are the 1,200 MHz grade, whose slack figures are at
833.333 ps; runs 16 and 17 failed only in ``record`` (and run 16 in ``rebuilt``), and run 18
is the flow's figure after the ECO stage, not sign-off's. Runs 19 and 20 signed off both grades,
and their figures are the grade's; release 1.2's equal run 14's. Runs 21 and 22 are the compact
derivative at 1,066 MHz in its smaller outline; run 21 failed only in ``record``, which had no
row for it yet. The global route after timing repair left its overflow unread; the first
global route had four single-track edges over, and detailed routing ended clean. Run 23 signed
off all three layouts for release 1.4, and its figures are the derivative's; release 1.2's
and the grade's equal runs 14 and 19.
