Runs
====

Placed figures are at the slow corner (SS, 0.63 V, 100 C) with the
specification's 1,176 ps clock, 35 ps uncertainty and 5% derates, clocks
ideal and parasitics estimated from placement. Cell area counts standard
cells, taps and spares, not macros. Hold, overflow and DRC wait for the clock
tree and routing, so those columns are empty in placed rows. From run 23 on,
cells are the placer's instance count and timing has propagated clocks; the
top's worst setup after its tree (run 27) is on the free ``scan_en`` of the
flow's reading, which sign-off holds constant.

Rows of a flow stage give the stage's own timing, and in the DRC column the
detailed router's violations. Rows of a ``signoff run`` ("sign-off") give
its worst setup at SS and hold at FF over both modes, the TNS of its worst
setup item, its GDS markers in the DRC column, and its cell area, which
leaves out taps. The top's setup at global route (runs 33 to 35) is on the
flow's free ``scan_en`` except in run 33. From run 39 on, the top's cells are
counted from its final DEF without taps and fillers, and its flow figures
leave out ``scan_en``; trial rows (41 to 44) ran outside the make targets,
and their DRC column is the router's last count before they were stopped.
Runs 45 to 48 are ``signoff run --only`` on run 39's GDS after the whole
run (40) was stopped for memory: run 46's DRC column is the routing check's
router violations, run 47's the DRC markers in the 40 of 329 windows checked
before it was stopped, and run 48 (LVS) was stopped by the kernel. Runs 50
and 55 were stopped by the kernel too, with 64 GB of swap. Run 51's DRC
column is the router's count after its second pass, when it was stopped for
the RTL after freeze. Runs 54 and 58 are global routes on ideal clocks, with
no tree. Run 76 is the reset assertion check on run 56's database, and its
WNS is the worst gated output against the partition's share.
The ECO flow's rows (70, 72) give its final stage's timing, which reads the
output and hold paths more harshly than sign-off, and in the DRC column the
router's markers left, 329 of them clock nets under their double-spacing
rule, which the routing check does not judge. Rows 65, 68 and 78 give the first
pass of a global route that was stopped before its repair. Run 79 is the
detailed route of run 69's global route, stopped after its fifth pass. Rows 86 and
87 are the top's new clock tree at global route before that stage's repair,
measured outside the make targets on the tree stage's database.
Runs 90 to 95 are bench runs on RTL with no layout figures. Runs 93 to 95
ran on scratch copies of the RTL (trials), which were not kept. Run 96's DRC
column is its detailed route's count after the first pass, when it was
stopped; runs 97 to 99 ran outside the make targets on 7 threads. Run 101 is
``signoff run --only lvs`` of run 39's top with signoff 1.6d. Runs 103 to 105
are the repair on the bank's routed database (103 and 104 outside the make
targets); their DRC column is the router's count when each stopped. Run 107's WNS
leaves out ``scan_en``, as from run 39 on. Run 108
is the bank's own checks (scan shift, layout targets, reset assertion) on
run 100's layout, and runs 102 and 109 are ``signoff run`` on it, before and
after its pending rows were brought up to date. Runs 113 and 115 are the
repair with the whole route taken again, outside the make targets (113's
figures are the flow's final stage, 115 is ``signoff run --only
slack,clocks,electrical`` on it); run 114 is the same in ``route-bank``,
stopped after its second pass. Runs 120 and 121 are ECO 1 on run 100's
bank by rectification. Their WNS and hold are the ECO stage's after its
repair, with placement parasitics, and their DRC column the router's count
after the last pass that ended. Run 121's final stage reads -83.0 ps setup
and -15.2 ps hold on the extracted layout. Run 116 is ``make handoff-bank``
with the bank's memory clock buffers, port budgets read on the route's wires
and the hold repair on the routed database; its figures are the final
stage's, which still reads the port budgets from a register chosen before
the wires. Run 117 is ``signoff run`` on it, run 122 the same make target
with the slew swap after the repair, run 123 ``signoff run`` on run 122's
layout, and run 126 the bank's own checks (scan shift, layout targets, reset
assertion) on it. Run 118 is the top's function checks on RTL, and run 119 the top placed and routed globally on it; its WNS leaves out ``scan_en``. Run 124 is ECO 1 on run 122's bank, whose route of the ECO's own nets stopped at 596 violations, and run 125 ``signoff run --release`` of the bank. Run 127 is ECO 1 on run 122's bank with every signal net routed again; run 128 is ``signoff run`` on it, stopped after its structure check failed on two allowances that the base had dropped, run 129 the whole run, which failed only on its stale pending row, and run 130 the whole run after that row went. Run 131 is the top placed on the first ingress change (hash at the pins only), which was not routed, and run 132 its function checks. Run 137 is the global route's hold repair on run 119's database with the changed SDC, outside the make targets on two threads. Runs 138, 139 and 144 are ``signoff run --only`` on a copy of run 136's build, run 139's DRC column counting the markers outside the rules that stock blocks break, and run 140 is ``make check-flat`` on the routed levels (its TNS is the setup TNS). Run 142 is the top's reset assertion check on run 136's layout, and run 143 ``signoff run --only lvs`` on it. Run 146 is ``make check-flat-selftest`` and run 147 ``make check-flat`` on the same levels after the fix for unread inputs. Run 141 is ``make route-top`` again with the hold repair on the routed database (its figures are the final stage's), run 150 ``signoff run --only slack,electrical,clocks,levels`` on a copy of its build, and run 151 ``make check-flat`` on it. Runs 148 and 149 are the partitions' whole runs again, on the top's new RTL. Runs 152 and 154 are ``make flow-top`` and ``make groute-top`` on the top's outline, stopped in or after the tree stage (run 154's WNS is the tree stage's, with the flow's margins). Run 153 is ``make eco-order`` on the order partition of run 56, whose figures are the ECO flow's final stage and, in the DRC column, the router's count after its last pass, and run 156 ``signoff run --record`` on it. Run 155 is ``make flow-top`` and ``make groute-top`` again, stopped in the global route's first hold pass (its figures are that stage's before repair), and run 159 the global route again with no hold pass, whose figures are the flow's reading with its margins. Run 160 is ``make route-top`` on run 159's global route, with the repeater stage and the hold repair on the routed database; its figures are the final stage's, in the flow's reading with its margins. Run 161 is the whole ``signoff run --record`` of the top on run 160's layout. Run 162 is ``make check-flat`` on run 160's layout. Run 158 is ``signoff run`` of ECO 1 (run 127's layout, which ``make eco-bank`` found up to date) on the top's new RTL. Runs 175, 176, 182 and 183 are ``signoff run --release``. Run 178 is flat timing in the functional mode at SS only, whose hold is not at FF, and run 179 the flat self-test case of a 100 ps slew limit. Run 180 is a trial of ``flow/acs/pin_slew.tcl`` outside make, stopped after its global route, and run 181 the chain with that stage, whose layout was not kept for sign-off; its cell count is the closure stage's standard cells. Run 184 is the whole ``signoff run`` of the top's ECO revision, stopped at its frozen check, run 186 ``make check-eco-top-unchanged``, run 187 the whole run again, stopped after its mutants failed, and run 188 the bench's directed run on the ECO sources with and without the surviving mutant. Run 189, the whole run again after the bench's new test, was cut off when its machine was shut down, with no result recorded. Run 185 is ``make check-flat-eco`` and run 190 ``make check-flat``, both with the slew check. Run 193 is ``make -j2 route-all`` from the checkout on a new machine, whose figures are the top's global route in the flow's reading, its cell count the top's synthesis with the five partitions; it was stopped in the top's detailed route. Run 196 is ``make eco-order`` and ``make eco-bank`` on the rebuilt partitions, and runs 194, 195, 197 and 198 ``signoff run --release`` on the rebuilt layouts. Runs 200 to 202 are ``signoff run --only mutants`` of the top in both revisions, before and after the bench's new ring test, and run 203 ``--only design,bench`` after it. Runs 204 to 207 are ``signoff run --release`` of the rebuilt partitions, base and ECO revision, with that bench. Run 199 is ``make route-top`` on run 193's global route, which stopped at the ECO stage; its figures are the threshold swap's, in the flow's reading, and its DRC column the hold ECO route's violations. Run 208 is ``make route-top CLOCK_FIX=`` after it, whose figures are the closure stage's in sign-off's reading. Run 209 is ``signoff run --only frozen`` of the ECO revision's top, and run 210 ``make eco-top`` with ``make check-eco-top-unchanged``. Run 211 is the whole ``signoff run`` of the top on run 208's layout, whose DRC column counts its routing check's violations, and run 212 ``make check-flat`` on that layout. Run 213 is ``flow/acs/clock_fix.tcl`` on a copy of run 199's threshold-swap database outside make, stopped after its route's second pass, whose count is in the DRC column. Runs 225 to 233 are bench runs on RTL, the ECO rows covering the ``lock``, ``design`` and ``bench`` groups of all three ECO levels, and runs 232 to 234 ran on a scratch copy of the bench whose ring master left two, no and one idle cycle behind a write. Run 235 is the runs that the ECO bench patches add, started by hand on run 231's builds, and run 236 ``test=ordered`` on the ``eco1`` build of commit ``0754d3c``. Run 237 is ``test=ordered`` again on this landing's ``eco1`` build before the bench change, runs 238 and 239 ``make check-eco-runs`` with the bench compiled at ``-O1`` and then at ``-O0``, and run 240 ``make check-selftest``. Runs 214 to 224 are on RTL: ``make check-workload-seeds`` over seeds 1 to 100 before the tag loop's change (214) and after each version of it (216, 218, and 223 with the other checks of the last version), the bench on the first two versions (215, 217), the bank loop model (219), the ECO levels' function checks (221), the bench's reads after ring resets on the old and new ring node (222), and the order partition's early run on the new shift constraints (224). Run 220 is ``make -j2 handoff-bank handoff-order`` at ``c398d0a``, stopped in the detailed routes for the next RTL change; its figures are the order partition's global route. Run 241 is the same target at ``813700d`` for the order partition, whose figures are its global route's and whose DRC column is its detailed route's count after the tenth pass, and run 244 the bank in the same target, whose figures are its final stage's. Runs 242 and 243 are further routes of run 241's database outside the committed flow, stopped, with the router's last count. Run 245 is the bank's whole ``signoff run --record``, run 246 ``make eco-bank`` stopped in its rectification, and run 249 the bank's own checks (scan shift, layout targets, reset assertion). Run 247 is ``make handoff-order`` with twenty passes in the order partition's detailed route, run 248 ``make eco-bank`` with 280 rectification points, stopped when the bank was laid out again, run 250 CI in a fresh clone of ``1345f07``, run 251 ``make handoff-bank`` with the corrected pin range, whose figures are its global route's, and run 252 the order partition's ``design``, ``bench`` and ``mutants`` groups on the bench with the second round of busy flows. Run 253 is CI in a fresh clone of ``aa59e7f``. Run 254 is the order partition's whole ``signoff run --record`` on run 247's layout, which failed on slew alone, run 255 ``make handoff-order`` with the slew stage after the route, whose figures are its final stage's, run 256 the whole ``signoff run --record`` on it, and run 257 its own checks (scan shift, layout targets, reset assertion). Run 258 is CI in a fresh clone of ``b83d9ba``.

===  ==========  ==========  ===================  ========  ========  =========  ========  =======  =========  =============================
Run  Level       Cells       Stage reached        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC      Cell area  Record
===  ==========  ==========  ===================  ========  ========  =========  ========  =======  =========  =============================
0    trial bank  45,128      pins                 failed                                                       00_pin_groups
1    acs_order   21,370      global placement     -2,835    -5,922                                             01_scan_enable_chain
2    acs_bank    39,051      global placement     -2,564    -9,286                                             01_scan_enable_chain
3    acs_order   21,370      detailed             -268      -4.31                                   not kept   02_reset_gating
4    acs_bank    39,051      detailed             -286      -7.02                                   not kept   02_reset_gating
5    acs_order   22,187      detailed             -140      -2.18                                   3,390 um2  03_port_paths
6    acs_bank    27,851      detailed             -125      -7.31                                   5,024 um2  03_port_paths
7    acs_order   22,187      detailed             -140      -2.30                                   3,411 um2  03_port_paths
8    acs_bank    27,851      detailed             -134      -10.7                                   not kept   03_port_paths
9    acs_order   22,187      detailed             -137      -2.08                                   3,390 um2  03_port_paths
10   acs_bank    27,851      detailed             -124      -4.56                                   5,078 um2  03_port_paths
11   acs_bank    27,851      detailed             -124      -1.98                                   5,103 um2  03_port_paths
12   acs_order   22,282      detailed             +1.9      0                                       3,428 um2  04_context_band
13   acs_bank    31,124      detailed             -157      -6.13                                   5,798 um2  04_context_band
14   acs_bank    31,182      detailed             -49       -0.14                                   5,766 um2  05_first_full_placement
15   acs_order   22,227      detailed             +0.3      0                                       3,425 um2  05_first_full_placement
16   acs         18,810      detailed             -70       -0.10                                   4,447 um2  05_first_full_placement
17   acs_bank    31,182      detailed             -29       -0.15                                   5,816 um2  07_port_gates_and_scan_enable
18   acs_order   22,227      detailed             +17.4     0                                       3,425 um2  07_port_gates_and_scan_enable
19   acs_bank    31,182      detailed             -12.6     -0.10                                   5,814 um2  07_port_gates_and_scan_enable
20   acs_order   22,227      detailed             +3.6      0                                       3,425 um2  07_port_gates_and_scan_enable
21   acs         18,810      detailed             -0.6      -0.001                                  4,457 um2  07_port_gates_and_scan_enable
22   acs_order   25,255      routed, GDS          -35.6     -0.12     -15        0         0        3,685 um2  06_order_route
23   acs_order   25,750      clock tree           -6.6      -0.01     +3.4                          3,789 um2  09_clock_trees
24   acs_bank    43,227      clock tree           -47.6     -5.90     -24.5                         6,673 um2  09_clock_trees
25   acs_order   25,897      global route         -81.2     -0.60     +0.8       23                 3,803 um2  09_clock_trees
26   acs         23,089      detailed             -5.0      -0.008                                  4,400 um2  09_clock_trees
27   acs         33,699      clock tree           -325      -1.09     +3.2                          5,321 um2  09_clock_trees
28   acs_order   25,897      routed, GDS          -91.5     -1.00     +0.1       23        1,506    3,803 um2  09_clock_trees
29   acs_bank    47,809      global route         -311.7    -106.7    -46.8      208,924            7,117 um2  11_first_full_pass
30   acs_order   25,897      sign-off, stale GDS  -92.8     -0.83     +1.0                 28,597   3,727 um2  11_first_full_pass
31   acs_order   25,897      sign-off             -92.8     -0.83     +1.0                 126      3,727 um2  11_first_full_pass
32   acs_bank    47,809      routed, GDS          -408.6    -216.9    -33.8      208,924   559,723  7,117 um2  11_first_full_pass
33   acs         33,699      global route         -1,240    -277      -475       0                  5,321 um2  11_first_full_pass
34   acs         37,570      global route         -527      -37.3     -131       0                  5,379 um2  11_first_full_pass
35   acs         38,064      routed, GDS          -357      -5.18     -153.9     0         1,059    5,492 um2  11_first_full_pass
36   acs_bank    47,809      sign-off             -406.7    -157.5    -34.7                17,551   7,056 um2  11_first_full_pass
37   acs         38,064      sign-off, stopped                                                                 11_first_full_pass
38   flat        all levels  flat timing          -385.7    -90.0     -131.7                                   11_first_full_pass
39   acs         34,621      routed, GDS          -254.9              -124.5     78        886                 12_clock_branches
40   acs         34,621      sign-off, stopped                                                                 12_clock_branches
41   acs_order   trial       global route         -58.2               -4.8       0         972                 12_clock_branches
42   acs_bank    trial       clock tree           -33.0     -5.08     -24.1                                    12_clock_branches
43   acs         trial       routed, ECO trial                        -21.9                                    12_clock_branches
44   acs         trial       global route         -234.5              -24.5      0                             12_clock_branches
45   acs         34,621      sign-off, timing     -254.9    -6.78     -119.4                                   12_clock_branches
46   acs         34,621      sign-off, layout                                              855                 12_clock_branches
47   acs         34,621      sign-off, DRC part                                            60,089              12_clock_branches
48   acs         34,621      sign-off, LVS                                                                     12_clock_branches
49   flat        all levels  flat timing          -385.7    -107.1    -141.2                                   12_clock_branches
50   acs         34,621      sign-off, stopped                                                                 14_closure
51   acs_order   23,951      routing, stopped     -28.0     -0.23     -5.1       0         1,915               14_closure
52   acs_bank    trial       clock tree           -32.9     -4.86     -6.9                                     14_closure
53   acs_bank    39,045      global route         -198.4    -5.98     +1.3       14,119                        14_closure
54   acs         trial       global route, ideal  -300.8    -3.13                0                             14_closure
55   acs         34,621      sign-off, LVS                                                                     14_closure
56   acs_order   24,088      routed, GDS          +0.5      0.00      -1.4       0         0                   14_closure
57   acs_bank    trial       global route         -160.0    -7.62     -80.8      5,662                         14_closure
58   acs         trial       global route, ideal  -325.4    -2.92                0                             14_closure
59   acs_order   24,088      sign-off PASS        +8.9      0.00      +2.5                 0        3,586 um2  14_closure
60   acs_order   24,088      sign-off --release   +8.9      0.00      +2.5                 0        3,586 um2  14_closure
62   acs_order   ECO 2       sign-off             -14.6               +2.5                 51                  14_closure
63   acs_order   24,088      sign-off PASS        +8.9      0.00      +2.5                 0        3,586 um2  14_closure
64   acs_bank    39,528      global route         -62.2     -1.76     -5.3       3,990                         15_bank_columns
65   acs_bank    trial       global route, first  -71.6     -2.46     -16.4      3,772                         15_bank_columns
66   acs_bank    39,294      global route         -88.0     -3.33     -3.2       3,029                         15_bank_columns
67   acs_bank    39,184      global route         -98.5     -3.37     -5.9       324                           15_bank_columns
68   acs_bank    trial       global route, first  -85.9     -3.93     -35.1      132                           15_bank_columns
69   acs_bank    38,977      global route         -41.9     -0.44     -9.8       266                           15_bank_columns
70   acs_order   ECO 2       routed, GDS          -0.3      0.00      -2.8                 379                 14_closure
71   acs_order   ECO 2       sign-off             +8.9      0.00      +2.4                 0        3,605 um2  14_closure
72   acs_order   ECO 2       routed, GDS          -0.3      0.00      -2.8                 379                 14_closure
73   acs_order   ECO 2       sign-off PASS        +8.9      0.00      +2.4                 0        3,605 um2  14_closure
74   acs_order   ECO 2       sign-off PASS        +8.9      0.00      +2.4                 0        3,605 um2  14_closure
76   acs_order   24,088      reset assertion      +55.3     0.00                                               14_closure
77   acs         trial       global route, first                      -495.0     0                             15_bank_columns
78   acs_bank    trial       global route, first  -106.4    -9.44     -19.9      1,588                         15_bank_columns
79   acs_bank    38,977      routing, stopped                                              31,635                15_bank_columns
86   acs         trial       global route         -299.8              -148.1     0                             14_closure
87   acs         trial       global route         -243.3              -82.3      0                             14_closure
90   acs         RTL         bench, sign-off                                                                   16_sustained_seeds
91   acs         RTL         bench, seeds 1-30                                                                 16_sustained_seeds
92   acs         RTL         bench, seeds 31-100                                                               16_sustained_seeds
93   acs         RTL         bench, trace                                                                      16_sustained_seeds
94   acs         trial       bench, seeds 1-30                                                                 16_sustained_seeds
95   acs         trial       bench, seeds 1-100                                                                16_sustained_seeds
96   acs_bank    38,555      global route         -70.9     -0.17     -1.0       0         31,162              17_bank_port_bands
97   acs_bank    trial       global route         -3.6      -0.01     -2.7       0                             17_bank_port_bands
98   acs_bank    trial       global route         -23.9     -0.17     -19.8      0                             17_bank_port_bands
99   acs_bank    trial       global route         +12.3     0.00      -1.9       0                             17_bank_port_bands
100  acs_bank    39,752      global route         +12.3     0.00      -1.9       0                             17_bank_port_bands
101  acs         34,621      sign-off, LVS                                                                     17_bank_port_bands
102  acs_bank    39,752      sign-off             -7.8      -0.02     -13.6                0        6,241 um2  17_bank_port_bands
103  acs_bank    trial       routed repair                                                 796,849             17_bank_port_bands
104  acs_bank    trial       routed repair                                                  263                 17_bank_port_bands
105  acs_bank    39,752      routed repair                                                  13,156              17_bank_port_bands
106  acs_bank    ECO 1       cone copy, stopped                                                                17_bank_port_bands
107  acs         40,984      global route         -230.1              -21.7      0                             17_bank_port_bands
108  acs_bank    39,752      own checks                                                                        17_bank_port_bands
109  acs_bank    39,752      sign-off             -7.8      -0.02     -13.6                0        6,241 um2  17_bank_port_bands
113  acs_bank    trial       routed repair        +8.2                -31.7                0                   17_bank_port_bands
114  acs_bank    40,414      repair, stopped                                                3,588               17_bank_port_bands
115  acs_bank    trial       sign-off, timing     -8.0      -0.03     -29.9                                    17_bank_port_bands
116  acs_bank    39,663      routed, GDS          +0.2      0.00      +1.5       0         0                   18_bank_clocks_budgets
117  acs_bank    39,663      sign-off             +13.2     0.00      +3.8                 0        6,237 um2  18_bank_clocks_budgets
118  acs         RTL         bench, sign-off                                                                   19_top_row_paths
119  acs                     global route         -246.6              -57.8      0                             19_top_row_paths
120  acs_bank    ECO 1       routed, stopped      -170.9              -45.2                233                 20_eco1_rectification
121  acs_bank    ECO 1       routed, GDS          -42.4     -2.82     -45.2                0                   20_eco1_rectification
122  acs_bank    39,663      routed, GDS          +0.2      0.00      +1.5                 0                   18_bank_clocks_budgets
123  acs_bank    39,663      sign-off PASS        +13.2     0.00      +3.8                 0        6,237 um2  18_bank_clocks_budgets
124  acs_bank    ECO 1       routed, GDS                                                   596                 20_eco1_rectification
125  acs_bank    39,663      sign-off --release   +13.2     0.00      +3.8                 0        6,237 um2  18_bank_clocks_budgets
126  acs_bank    39,663      own checks                                                                        18_bank_clocks_budgets
127  acs_bank    ECO 1       routed, GDS          +1.2      0.00      +1.5                 0                   20_eco1_rectification
128  acs_bank    ECO 1       sign-off, stopped                                                                 20_eco1_rectification
129  acs_bank    ECO 1       sign-off             +13.9     0.00      +3.8                 0        6,239 um2  20_eco1_rectification
130  acs_bank    ECO 1       sign-off PASS        +13.9     0.00      +3.8                 0        6,239 um2  20_eco1_rectification
131  acs         trial       placed                                                                            21_top_ingress_w
132  acs         RTL         bench, sign-off                                                                   21_top_ingress_w
133  acs         18,752      detailed             +8.9      0.00                                               21_top_ingress_w
134  acs         RTL         bench, sign-off                                                                   21_top_ingress_w
135  acs                     global route         -8.3      -0.008    -35.8      0                             21_top_ingress_w
136  acs         40,071      routed, GDS          +11.8     0.00      -29.5                0                   21_top_ingress_w
137  acs         trial       hold repair trial                        +5.0                                     21_top_ingress_w
138  acs         40,071      sign-off, groups     +45.2     0.00      -28.4                0        5,607 um2  21_top_ingress_w
139  acs         40,071      sign-off, DRC                                                 0                   21_top_ingress_w
140  acs         routed      flat timing          -46.0     -0.11     -28.4                                    21_top_ingress_w
142  acs         40,071      reset assertion                                                                   21_top_ingress_w
143  acs         40,071      sign-off, LVS                                                                     21_top_ingress_w
144  acs         40,071      sign-off, groups                                                                  21_top_ingress_w
146  acs         routed      flat self-test                                                                    21_top_ingress_w
147  acs         routed      flat timing          -46.0     -0.11     -28.4                                    21_top_ingress_w
141  acs         40,563      routed, hold ECO     +29.1     0.00      +3.6                 0                   21_top_ingress_w
148  acs_bank    39,663      sign-off PASS        +13.2     0.00      +3.8                 0        6,237 um2  21_top_ingress_w
149  acs_order   24,088      sign-off PASS        +8.9      0.00      +2.5                 0        3,586 um2  21_top_ingress_w
150  acs         40,563      sign-off, timing     +46.4     0.00      -3.5                                     21_top_ingress_w
151  acs         routed      flat timing          -29.7     -0.05     -5.7                                     21_top_ingress_w
152  acs         trial       clock tree, stopped                                                               22_top_outline
153  acs_order   ECO 2       routed, GDS          -2.1      -0.007    -4.7                 396                 22_top_outline
154  acs         trial       clock tree, stopped  -240.6                                                       22_top_outline
155  acs         trial       groute, stopped      -166.7    -1.134    -141.9     0                             22_top_outline
156  acs_order   ECO 2       sign-off PASS        +8.7      0.00      +2.4                 0        3,609 um2  22_top_outline
158  acs_bank    ECO 1       sign-off PASS        +13.9     0.00      +3.8                 0        6,239 um2  22_top_outline
159  acs                     global route         +6.1      0.00      -58.0      0                             22_top_outline
160  acs         40,907      routed, hold ECO     +12.0     0.00      -28.2                0                   22_top_outline
161  acs         40,907      sign-off             -26.0     -0.58     +2.1                 0        5,835 um2  22_top_outline
162  acs         routed      flat timing          -66.7     -4.94     +2.1                                     22_top_outline
163  acs         40,801      routed, closure      +19.1     0.00      -13.4                0                   23_top_closure
164  partitions  base        hand-off views                                                                    23_top_closure
165  partitions  ECO         hand-off views                                                                    23_top_closure
166  acs         40,808      ECO stage, closure   +37.0     0.00      -11.3                0                   23_top_closure
167  acs         40,921      sign-off             +37.0     0.00      -11.3                0        5,838 um2  23_top_closure
168  acs         40,812      ECO stage, closure   +21.4     0.00      -4.8                 0                   23_top_closure
169  acs         40,925      sign-off             +21.4     0.00      -4.8                 0        5,838 um2  23_top_closure
170  acs         40,813      ECO stage, closure   +21.7     0.00      +0.4                 0                   23_top_closure
171  acs         40,926      sign-off PASS        +21.7     0.00      +0.4                 0        5,838 um2  23_top_closure
172  acs         routed      flat timing          -12.8     -0.02     +0.4                                     23_top_closure
173  acs         routed      flat timing          -12.9     -0.02     +0.4                                     23_top_closure
174  acs         routed      reset assertion                                                                   23_top_closure
175  acs_order   24,088      release PASS         +8.9      0.00      +2.5                 0        3,586 um2  24_partition_pins
176  acs_bank    39,663      release PASS         +13.2     0.00      +3.8                 0        6,237 um2  24_partition_pins
177  acs         ECO         ECO top, copied                                                                   24_partition_pins
178  acs         routed      flat timing, slew    -12.9     -0.02                                              24_partition_pins
179  acs         routed      flat self-test                                                                    24_partition_pins
180  acs         trial       pin stage, groute                                                                 24_partition_pins
181  acs         43,167      pin stage, closure   +37.4     0.00      -3.8                 34                  24_partition_pins
182  acs_order   ECO 2       release PASS         +8.7      0.00      +2.4                 0        3,609 um2  24_partition_pins
183  acs_bank    ECO 1       release PASS         +13.9     0.00      +3.8                 0        6,239 um2  24_partition_pins
184  acs_eco     ECO         sign-off, stopped                                                                 24_partition_pins
185  acs_eco     routed      flat timing, slew    -13.2               +0.4                                     24_partition_pins
186  acs_eco     ECO         top unchanged                                                                     24_partition_pins
187  acs_eco     ECO         sign-off, mutants                                                                 24_partition_pins
188  acs_eco     RTL         bench, mutants                                                                    24_partition_pins
189  acs_eco     ECO         sign-off, cut off                                                                 24_partition_pins
190  acs         routed      flat timing, slew    -12.9     -0.02     +0.4                                     24_partition_pins
191  acs         routed      hand-off views                                                                    24_partition_pins
192  acs_eco     routed      hand-off views                                                                    24_partition_pins
193  acs         18,752      global route         +26.7     0.00      -51.8      0                             25_rebuild
194  acs_order   24,088      release PASS         +8.9      0.00      +2.5                 0        3,586 um2  25_rebuild
195  acs_bank    39,663      release PASS         +13.2     0.00      +3.8                 0        6,237 um2  25_rebuild
196  both        ECO         ECO layouts                                                                       25_rebuild
197  acs_order   ECO 2       release PASS         +8.7      0.00      +2.4                 0        3,609 um2  25_rebuild
198  acs_bank    ECO 1       release PASS         +13.9     0.00      +3.8                 0        6,239 um2  25_rebuild
200  acs         RTL         mutants                                                                           26_bench_mutants
201  acs_eco     RTL         mutants                                                                           26_bench_mutants
202  acs_eco     RTL         mutants                                                                           26_bench_mutants
203  acs         RTL         design, bench                                                                     26_bench_mutants
204  acs_order   24,088      release PASS         +8.9      0.00      +2.5                 0        3,586 um2  27_top_rebuilt
205  acs_bank    39,663      release PASS         +13.2     0.00      +3.8                 0        6,237 um2  27_top_rebuilt
206  acs_order   ECO 2       release PASS         +8.7      0.00      +2.4                 0        3,609 um2  27_top_rebuilt
207  acs_bank    ECO 1       release PASS         +13.9     0.00      +3.8                 0        6,239 um2  27_top_rebuilt
199  acs         40,781      routed, ECO failed   +10.7     0.00      -78.6                8                   27_top_rebuilt
208  acs         40,781      closure, GDS         +5.0      0.00      -33.4                8                   27_top_rebuilt
209  acs_eco     ECO         frozen, tool                                                                      27_top_rebuilt
210  acs         ECO         ECO top, copied                                                                   27_top_rebuilt
211  acs         40,781      sign-off FAIL        +5.8      0.00      -33.4                2        5,829 um2  27_top_rebuilt
212  acs         routed      flat timing, slew    -44.7     -0.19     -16.5                                    27_top_rebuilt
213  acs         trial       ECO stage, stopped                                            1,101               27_top_rebuilt
214  acs         RTL         seeds, 23 missed                                                                  28_loop_order_ring_copies
215  acs         RTL         bench, two-beat 465                                                               28_loop_order_ring_copies
216  acs         RTL         seeds, all met                                                                    28_loop_order_ring_copies
217  acs         RTL         design, bench                                                                     28_loop_order_ring_copies
218  acs         RTL         seeds, all met                                                                    28_loop_order_ring_copies
219  acs_bank    RTL         loop model                                                                        28_loop_order_ring_copies
220  both        stopped     global route         -31.1     -0.33     -12.1      0                             28_loop_order_ring_copies
221  all ECO     RTL         lock, design, bench                                                               28_loop_order_ring_copies
222  acs         RTL         bench, ring reads                                                                 28_loop_order_ring_copies
223  acs         RTL         bench, seeds, model                                                               28_loop_order_ring_copies
224  acs_order   synthesis   early, shift SDC                                                                  28_loop_order_ring_copies
225  acs         RTL         design, bench                                                                     29_ring_copy_write_gap
226  all ECO     RTL         lock, design, bench                                                               29_ring_copy_write_gap
227  acs         RTL         bench, probe                                                                      29_ring_copy_write_gap
228  acs         RTL         design, bench                                                                     29_ring_copy_write_gap
229  all ECO     RTL         lock, design, bench                                                               29_ring_copy_write_gap
230  acs         RTL         design, bench                                                                     29_ring_copy_write_gap
231  all ECO     RTL         lock, design, bench                                                               29_ring_copy_write_gap
232  acs         trial       bench, gap 2                                                                      29_ring_copy_write_gap
233  acs         trial       bench, gap 0                                                                      29_ring_copy_write_gap
234  acs         trial       bench, gap 1                                                                      29_ring_copy_write_gap
235  all ECO     RTL         ECO runs by hand                                                                  29_ring_copy_write_gap
236  acs_bank    ECO 1       ECO runs by hand                                                                  29_ring_copy_write_gap
237  acs_bank    ECO 1       ECO runs by hand                                                                  30_eco_runs_check
238  all ECO     RTL         ECO runs check                                                                    30_eco_runs_check
239  all ECO     RTL         ECO runs check                                                                    30_eco_runs_check
240  all ECO     RTL         self-test                                                                         30_eco_runs_check
241  acs_order   24,368      routed, 128 left     -9.7      -0.01     +3.3       0         128                 28_loop_order_ring_copies
242  acs_order   trial       route on wires                                                398                 28_loop_order_ring_copies
243  acs_order   trial       rip-up, stopped                                               137                 28_loop_order_ring_copies
244  acs_bank    39,417      hand-off views       +5.4      0.00      +4.4       0         0                   28_loop_order_ring_copies
245  acs_bank    39,417      sign-off PASS        +14.8     0.00      +4.5                 0        6,221 um2  28_loop_order_ring_copies
246  acs_bank    ECO 1       rectification                                                                     28_loop_order_ring_copies
247  acs_order   24,368      detailed route                                                                    28_loop_order_ring_copies
248  acs_bank    ECO 1       rectification stop                                                                28_loop_order_ring_copies
249  acs_bank    39,417      own checks                                                                        28_loop_order_ring_copies
250  all         CI          CI FAIL                                                                           28_loop_order_ring_copies
251  acs_bank    placed      global route         -0.3      0.00      +5.0       0                             28_loop_order_ring_copies
252  acs_order   RTL         bench, mutants                                                                    28_loop_order_ring_copies
253  all         CI          CI PASS                                                                           28_loop_order_ring_copies
254  acs_order   24,368      sign-off FAIL        +3.9      0.00      +0.7                 0        3,614 um2  28_loop_order_ring_copies
255  acs_order   24,368      hand-off views       +0.4      0.00      +0.4       0         0                   28_loop_order_ring_copies
256  acs_order   24,368      sign-off PASS        +3.9      0.00      +0.7                 0        3,614 um2  28_loop_order_ring_copies
257  acs_order   24,368      own checks                                                                        28_loop_order_ring_copies
258  all         CI          CI PASS                                                                           28_loop_order_ring_copies
===  ==========  ==========  ===================  ========  ========  =========  ========  =======  =========  =============================
