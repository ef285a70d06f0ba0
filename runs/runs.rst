.. ------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ------------------------------------------------------------------

====
Runs
====

1 Table
=======

Each run that decided something is listed in the following table. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates, and up to run 12 with ideal clocks and the placement's
estimated parasitics. Overflow is the global router's total after placement. Cells are logic cells of the
synthesized netlist, buffers and ties excluded.

===  ===============  ==========  ==================  ========  =========  ========  ==========  =====  ===============================  =======================
No.  Level            RTL         Stage reached       WNS (ns)  TNS (ns)   Hold      Overflow    DRC    Area                             Record
                                                                           (ns)
===  ===============  ==========  ==================  ========  =========  ========  ==========  =====  ===============================  =======================
1    deint_lane       d7fc686     synthesis           n/a       n/a        n/a       n/a         n/a    20,185 cells at FIFO depth 32    lane_synthesis.rst
2    deint_top        688e627     synthesis           n/a       n/a        n/a       n/a         n/a    59,350 cells                     top_cell_count.rst
3    deint_top        1db9fed     synthesis           n/a       n/a        n/a       n/a         n/a    51,146 cells                     top_cell_count.rst
4    deint_lane       dfb63f8     global placement    -0.16     -1.84      +0.09     0           n/a    342,277 um2, 62% of the core     lane_placement.rst
5    deint_top        dfb63f8     global placement    -4.32     -385.39    -7.26     128,083     n/a    83% of the core with macros      top_placement.rst
6    deint_top        0c07261     global placement    -3.87     -5671.60   +0.12     see record  n/a    83% of the core with macros      top_placement_views.rst
7    deint_lane       5895cd4     synthesis           n/a       n/a        n/a       n/a         n/a    15,878 cells at depth 38         clock_gating.rst
8    deint_top        87ff3ce     synthesis           n/a       n/a        n/a       n/a         n/a    38,201 cells with clock gates    clock_gating.rst
9    deint_top        87ff3ce     global placement    -0.29     -4.03      +0.12     91,688      n/a    78% of the core with macros      top_floorplan.rst
10   deint_top        5895cd4     global placement    -1.84     -450.63    +0.09     53,775      n/a    78% of the core with macros      top_floorplan.rst
11   deint_top        5895cd4     global placement    -6.74     -6176.38   +0.13     not read    n/a    77% of the core with macros      top_floorplan.rst
12   deint_top        5895cd4     global placement    -7.56     -3712.46   +0.13     435,980     n/a    76% of the core with macros      top_floorplan.rst
13   deint_lane       4a89a76     GDS, signoff run    +0.042    0          +0.023    0           0      349,784 um2, 68% of the core     lane_route.rst
14   deint_top        5686277     detailed placement  failed    n/a        n/a       n/a         n/a    DPL-0036 on 530 cells            top_floorplan.rst
15   deint_top        5686277     global placement    -6.89     -3753.67   +0.09     not read    n/a    76% of the core with macros      top_floorplan.rst
16   deint_lane       b928c52     GDS, signoff run    +0.454    0          +0.041    0           0      345,346 um2, 61.6% of the core   lane_route.rst
17   deint_top        5686277     global placement    -4.08     -2948.27   -0.57     not read    n/a    75% of the core with macros      top_clock_tree.rst
18   deint_top        5686277     clock tree          -8.08     n/a        -5.00     n/a         n/a    repair stopped                   top_clock_tree.rst
19   deint_top        5686277     clock tree          -8.03     n/a        -4.29     n/a         n/a    tree only, switch held           top_clock_tree.rst
20   deint_top        5686277     clock tree          -8.03     n/a        -4.29     n/a         n/a    tree only, derate 0, same tree   top_clock_tree.rst
21   deint_top        5686277     clock tree          -6.79     n/a        -4.13     n/a         n/a    tree only, no insertion delay    top_clock_tree.rst
22   deint_top        34c6e0d     global placement    -6.25     -4853.12   -0.56     535,416     n/a    76% of the core with macros      top_clock_root.rst
23   deint_top        5686277     clock tree          -7.20     n/a        -4.12     n/a         n/a    tree only, output gate back      top_clock_root.rst
24   deint_top        34c6e0d     clock tree          -8.80     n/a        -4.22     n/a         n/a    tree only, root and lane branch  top_clock_root.rst
25   deint_top        34c6e0d     clock tree          -16.85    n/a        -5.04     n/a         n/a    tree only, leaf delays, dropped  top_clock_root.rst
26   deint_lane       b928c52     GDS, signoff run    +0.236    0          +0.027    0           0      362,399 um2, 64.7% of the core   lane_route.rst
27   deint_top        34c6e0d     detailed placement  failed    n/a        n/a       n/a         n/a    DPL-0036 on 7 buffers            top_row_crossings.rst
28   deint_top        34c6e0d     detailed placement  failed    n/a        n/a       n/a         n/a    overlaps of resized fixed cells  top_row_crossings.rst
29   deint_top        34c6e0d     global placement    -14.80    -6135.28   -0.80     stopped     n/a    76%, reverted                    top_row_crossings.rst
30   deint_top        34c6e0d     global placement    -9.63     -13925.38  -0.81     462,127     n/a    75% of the core with macros      top_row_crossings.rst
31   deint_top        34c6e0d     global placement    -11.27    -11039.14  -0.81     820,958     n/a    75%, units back in their areas   top_row_feeds.rst
32   deint_top        34c6e0d     clock tree          n/a       n/a        n/a       n/a         n/a    trees only, trunk and taps       top_clock_trunk.rst
33   deint_top        34c6e0d     clock tree          n/a       n/a        n/a       n/a         n/a    tree only, clock gates balanced  top_clock_trunk.rst
34   deint_top        34c6e0d     global placement    stopped   n/a        n/a       n/a         n/a    row exits, stopped in repair     top_row_feeds.rst
35   deint_top        34c6e0d     clock tree          -7.40     -8483.93   -3.00     n/a         n/a    76%, repaired; later trees only  top_clock_trunk.rst
36   deint_top        34c6e0d     global placement    -11.42    -8129.85   -0.81     466,576     n/a    75%, write selects at the spine  top_row_feeds.rst
37   deint_top        34c6e0d     clock tree          -6.23     -7139.92   -1.72     n/a         n/a    76%, repaired, run 36 placement  top_clock_trunk.rst
38   deint_top        34c6e0d     global route        n/a       n/a        n/a       294,300     n/a    run 36, adjustments 0.30         top_row_feeds.rst
39   deint_top        18a2b07     global placement    -16.84    -6200.77   -0.83     286,129     n/a    75% of the core with macros      top_row_feeds.rst
40   deint_top        18a2b07     clock tree          -6.57     -6116.76   -1.41     n/a         n/a    76%, repaired, run 39 placement  top_clock_trunk.rst
41   deint_top        911c6ae     global placement    -9.36     -10648.42  -0.78     not read    n/a    76% of the core with macros      top_clock_trunk.rst
42   deint_top        911c6ae     clock tree          -6.03     -3915.39   -1.39     n/a         n/a    76%, repaired, run 41 placement  top_clock_trunk.rst
43   deint_lane       b928c52     signoff run         +0.236    0          +0.027    0           0      run 26's layout, bench 980ba8f   lane_route.rst
44   deint_top        18a2b07     global route        n/a       n/a        n/a       129,457     n/a    run 39, Metal5 over the macros   top_global_route.rst
45   deint_lane       b928c52     GDS, signoff run    +0.237    0          +0.027    0           0      362,399 um2, 64.7% of the core   lane_route.rst
46   deint_top        911c6ae     global placement    failed    n/a        n/a       n/a         n/a    GPL-0305, held round diverged    top_placement_density.rst
47   deint_top        911c6ae     global placement    -10.56    -11936.37  -0.80     GRT-0229    n/a    75%, units spread by rank        top_placement_density.rst
48   deint_top        0406f0f     clock tree, failed  -8.87     -6817.94   -0.82     235,458     n/a    76%; tree stripped (RSZ-0026)    top_first_pass.rst
49   deint_top        0406f0f     clock tree          -2.68     -990.00    -1.48     n/a         n/a    77%, repaired, run 48 placement  top_first_pass.rst
50   deint_top        0406f0f     global route, stop  n/a       n/a        n/a       no result   n/a    run 49 tree, did not converge    top_first_pass.rst
51   deint_top        32f81df     global placement    -8.98     -3900.41   -0.79     93,500      n/a    75% of the core with macros      top_first_pass.rst
52   deint_top        32f81df     clock tree          -1.81     -149.11    -1.90     n/a         n/a    76%, repaired, run 51 placement  top_first_pass.rst
53   deint_top        32f81df     global route, stop  n/a       n/a        n/a       stopped     n/a    run 52 tree, NDR off, stopped    top_spine_bands.rst
54   deint_top        32f81df     global placement    -4.98     -2374.41   -0.82     56,254      n/a    75%, units spread evenly         top_spine_bands.rst
55   deint_top        32f81df     clock tree          -1.26     -94.56     +0.04     n/a         n/a    76%, repaired, run 54 placement  top_spine_bands.rst
56   deint_top        32f81df     global placement    -4.00     -310.66    -0.82     7,604       n/a    75%, shared units in bands       top_spine_bands.rst
57   deint_top        32f81df     clock tree          -0.73     -4.11      +0.02     n/a         n/a    76%, repaired, run 56 placement  top_spine_bands.rst
58   deint_top        32f81df     route, failed       n/a       n/a        n/a       32,503      n/a    run 57 tree, EST-0104 in repair  top_route_stage.rst
59   deint_top        32f81df     route, failed       -19.12    -16557.84  -5.70     999         n/a    run 57 tree, DPL-0036 in repair  top_route_stage.rst
60   deint_top        32f81df     clock tree          -0.39     -1.04      +0.04     597         n/a    74%, 640 um spine, repaired      top_route_stage.rst
61   deint_top        32f81df     clock tree          -0.84     -5.85      -0.18     1,611       n/a    76%, page allocator east         top_route_stage.rst
62   deint_top        32f81df     route, failed       -9.37     -1179.36   -1.30     123         n/a    run 60 tree, DPL-0036 in repair  top_route_stage.rst
63   deint_top        32f81df     route, stopped      -1.74     -123.06    -0.58     597         n/a    run 60 tree, antenna reroute     top_route_stage.rst
64   deint_top        32f81df     route, stopped      -4.89     -1277.20   -0.56     597         146k   run 60 tree, after two rounds    top_route_stage.rst
65   deint_top        32f81df     route, failed       -1.74     -123.06    -0.58     597         n/a    run 60 tree, EST-0104            top_route_stage.rst
66   deint_top        32f81df     global route        -0.39     -2.29      -0.05     597         n/a    run 60 tree, antennas first      top_route_stage.rst
67   deint_top        32f81df     clock tree          -0.79     -12.91     +0.04     191         78k    800 um spine, first DRT round    top_route_stage.rst
68   deint_top        32f81df     route, stopped      -0.52     -1.25      -0.21     276         21k    run 67 tree, third DRT round     top_detailed_route.rst
69   deint_top        32f81df     GDS, sign-off run   -2.53     -376.60    -0.19     247         161    72%, 800 um spine, ECO           top_detailed_route.rst
70   deint_top        32f81df     clock tree          -0.47     -2.03      +0.04     n/a         n/a    run 69 placement, pclk gates     top_detailed_route.rst
71   deint_top        32f81df     route, stopped      -0.13     -0.32      +0.05     257         12k    straps off the pin band, RC fit  top_signoff_repairs.rst
72   deint_top        28b2dc6     placement           -2.79     -961.74    -0.79     n/a         n/a    chains end in clk_dp             top_signoff_repairs.rst
73   deint_top        e246bc0     GDS, ECO            -0.685    -30.57     -0.028    264         35     72%, straps at 50 um, pclk 4.2   top_signoff_repairs.rst
74   deint_top        e246bc0     timing ECO, stop    +0.051    0          +0.050    n/a         n/a    first trial of the stage         top_timing_eco.rst
75   deint_top        e246bc0     timing ECO, stop    +0.051    0          +0.050    n/a         6.0k   4,522 nets routed again          top_timing_eco.rst
76   deint_top        e246bc0     timing ECO, stop    +0.051    0          +0.050    n/a         6.1k   and clock port buffers moved     top_timing_eco.rst
77   deint_top        e246bc0     timing ECO, stop    +0.051    0          +0.050    n/a         14k    route stage's guides given back  top_timing_eco.rst
78   deint_top        e246bc0     timing ECO, stop    +0.048    0          +0.050    n/a         11k    setup and hold repair only       top_timing_eco.rst
79   deint_top        e246bc0     timing ECO, stop    +0.053    0          +0.050    n/a         17k    router started incrementally     top_timing_eco.rst
80   deint_top        e246bc0     timing ECO, stop    +0.053    0          +0.050    n/a         7.4k   whole top routed again           top_timing_eco.rst
81   deint_top        e246bc0     ECO, stop, lost     +0.053    0          +0.050    297         18     new global route, 72%            top_timing_eco.rst
82   deint_top        e246bc0     GDS, timing ECO     -0.752    -19.26     -0.094    297         17     72%, antennas repaired after     top_timing_eco.rst
83   deint_top        e246bc0     patch ECO, stop     +0.029    0          +0.050    n/a         1.7k   second repair, changed nets      top_timing_eco.rst
84   deint_top        e246bc0     GDS, patch ECO      -2.690    -28.71     +0.035    n/a         3      365 cells legalized alone        top_patch_eco.rst
85   deint_top        e246bc0     GDS, patch ECO      -0.005    -0.005     +0.035    n/a         3      two passes on run 84             top_patch_eco.rst
86   deint_top        e246bc0     global route        -1.96     n/a        -0.13     300         n/a    clock nets on Metal4 and up      top_patch_eco.rst
87   deint_top        e246bc0     GDS, patch ECO      -0.144    -0.319     +0.035    n/a         3      third pass, not kept             top_patch_eco.rst
88   deint_top        e246bc0     GDS, clock ECO      +0.000    0          -0.052    n/a         0      size, delay, third patch         top_clock_eco.rst
89   deint_top        e246bc0     clock ECO, stop     n/a       n/a        n/a       n/a         0      split leaf nets on run 88        top_clock_eco.rst
90   deint_top        e246bc0     patch ECO, stop     +0.100    0          +0.057    n/a         72     hold margin 0.1 ns, stalled      top_clock_eco.rst
91   deint_top        e246bc0     GDS, patch ECO      -0.006    -0.006     +0.050    n/a         0      fourth patch on run 88           top_clock_eco.rst
92   deint_top        e246bc0     GDS, patch ECO      +0.000    0          -0.068    n/a         0      third patch on run 90            top_clock_eco.rst
93   deint_top        e246bc0     GDS, patch ECO      +0.001    0          +0.049    n/a         0      fourth patch on run 92           top_clock_eco.rst
94   deint_top        e246bc0     GDS, patch ECO      +0.001    0          +0.049    n/a         0      detoured net routed again        top_clock_eco.rst
95   deint_top        e246bc0     GDS, sign-off run   +0.001    0          +0.049    n/a         0      driver sized up, SIGNOFF PASS    top_clock_eco.rst
96   deint_top        e246bc0     patch ECO, stop     +0.029    0          -0.038    297         2      make top-gds rebuild, 6 threads  top_rebuild.rst
97   deint_top        e246bc0     route stage, stop   -0.525    -3.2       n/a       257         949    page allocator west of selects   top_select_zones.rst
98   deint_top        e246bc0     GDS, sign-off run   +0.032    0          +0.052    n/a         0      make top-gds, 12 threads         top_rebuild.rst
99   deint_lane       c345396     GDS, sign-off run   +0.098    0          +0.051    0           0      357,112 um2, 63.1% of the core   mend_layout.rst
100  deint_top        bec8f76     clock tree          -0.00     -0.00      +0.04     n/a         n/a    72%, trial of clk_dp_out delay   mend_layout.rst
101  deint_top        078b958     synthesis, size     n/a       n/a        n/a       n/a         n/a    39,524 cells, over 39,000        mend_layout.rst
102  deint_top        7a7e05f     route stage, stop   -1.20     -1.23      +0.01     834         n/a    38,242 cells, tree stage delay   mend_layout.rst
103  deint_top        7a7e05f     route stage, stop   -3.94     -635.2     -0.32     793         n/a    route stage delay of clk_dp_out  mend_layout.rst
104  deint_top        f875a81     detailed route      -0.93     -2.17      -0.29     167         n/a    link table east, 400 um strip    mend_layout.rst
105  deint_top        5eb94ec     placement, stop     -6.44     -1,605.18  -0.86     n/a         n/a    every unit spread evenly         top_placement_spread.rst
106  deint_top        2d70d62     placement, stop     -4.84     -636.05    -0.86     n/a         n/a    strays spread, narrow bands      top_placement_spread.rst
107  deint_top        d47a45d     placement, stop     -0.93     -31.20     -0.86     n/a         n/a    link registers held east         top_placement_spread.rst
108  deint_top        419107b     GDS, sign-off run   -0.096    -0.148     +0.051    80          0      seven patches, 3 own misses      mend_layout.rst
109  deint_lane       c345396     sign-off run        +0.098    0          +0.051    0           0      run 99, bench of commit 76b756a  mend_layout.rst
110  deint_top        419107b     GDS, eighth patch   -0.235    -0.235     +0.051    80          0      0.4 ns margin, reverted          mend_layout.rst
111  deint_top        419107b     GDS, mode pass      -0.089    -0.089     +0.038    n/a         0      skew 0.928 ns, 3.0 ns slew       mode_pass.rst
112  deint_top        419107b     GDS, mode pass      +0.098    0          +0.051    n/a         0      72%, every mode met (own check)  mode_pass.rst
113  deint_lane       c345396     GDS, sign-off run   +0.098    0          +0.051    0           0      clean checkout, run 99 again     clean_rebuild.rst
114  deint_top        419107b     timing ECO, stop    +0.022    n/a        +0.050    76          n/a    clean checkout, session ended    clean_rebuild.rst
115  deint_top        419107b     mode pass, trial    +0.110    0          +0.050    n/a         n/a    run 114's route stage, no route  clean_rebuild.rst
116  deint_lane       c345396     GDS, sign-off run   +0.147    0          +0.052    0           0      new machine, 63.1% of the core   clean_rebuild.rst
117  deint_top        419107b     route stage, stop   -0.08     -0.10      +0.05     77          n/a    tree phases 4.812 ns, stopped    clean_rebuild.rst
118  deint_top        419107b     clock tree, trial   -0.01     -0.05      +0.04     n/a         n/a    delay cells between inverters    clean_rebuild.rst
119  deint_top        419107b     timing ECO, stop    +0.011    0          +0.051    72          n/a    47 markers after the new route   clean_rebuild.rst
120  deint_top        419107b     mode pass, trial    +0.102    0          +0.050    n/a         n/a    run 119's route stage, 4.902 ns  clean_rebuild.rst
===  ===============  ==========  ==================  ========  =========  ========  ==========  =====  ===============================  =======================

Runs 9 to 12, 15 and 17 are before timing repair, which the placement stage does not run. Runs 18
to 21 give the tree's slack before repair, with propagated clocks. Runs 13 and 16 give the
extracted slack of the routed lane, setup at the slow corner and hold at the fast corner, and the
DRC count of the kit's deck in the sign-off run. The top was first routed in run 69. Runs 8 to 10
were synthesized from working states of the RTL on the way to the commit named (the page-allocation
rework partly in), and runs 11 and 12 from the RTL of commit 5895cd4. Runs 17 and 18 ran in a
checkout of the flow commits named in their record, with the RTL of commit 5686277, which differs from
commit 34c6e0d only in assertions and the bench. Runs 22 to 25 and 27 to 30 used the top RTL of
commit 34c6e0d, the same as at commit 81e08ec; run 23 used run 19's placement. Runs 23 to 25 give
the tree's slack before repair. Run 26 rebuilt the lane from its placement of run 16 (lane RTL
unchanged since commit b928c52) with the leaf delays after the tree. Runs 31 to 38 used the top RTL
of commit 34c6e0d, synthesized and floorplanned as for run 22, with the flow commits named in their
records, the placements at eight threads. Runs 32 and 33 built trees on run 30's placement and
run 35 on run 31's; run 35's slack is after the tree stage's timing repair, with both corners
loaded, and its hold miss is the clk_n to scan_out path named in signoff/pending. Run 37 is the
tree stage of commit ec8cc19 on run 36's placement, also after its timing repair. Run 38 is the
placement report's global route of run 36 with other layer adjustments. Runs 39 and 40 were
synthesized from the RTL of commit 18a2b07 and run with the flow of commit fbc23d3, runs 41 and 42
from the RTL of commit 911c6ae with the flow of commit c30226c (run 42 at eight threads). Run 44 is a
global route alone of run 39's placement database with the layers of commit 40e7e5d. Runs 45 to 49
ran on another machine from an empty build folder at eight threads: run 45 is the lane with the
flow of commit 91229fe, runs 46 and 47 the top's placement with a trial of place_units.tcl that was
not committed (RTL of commit 911c6ae), and runs 48 and 49 the top with the flow of commits 91229fe
and d76ab70 on the RTL of commit 0406f0f. Run 48's slack figures are its placement's, before the
tree stage failed. Run 50 was stopped when the session's work was landed. Run 51 placed the frozen
RTL of commit 32f81df with the flow of commit d76ab70 at eight threads, in a checkout of its own,
and run 52 is its tree stage.

Run 53 was stopped in its global route. Runs 54 to 57 placed the frozen RTL of commit 32f81df with
the working files of commits 5c4b761 and e7e0628 in checkouts of their own, at four threads (runs 54
and 56 differ in place_units.tcl, section 3 of their record), and runs 55 and 57 are their tree
stages.

Run 58 is the route stage of commit f49b55b on run 57's tree database, at eight threads; its
overflow is after the stage's 30 rounds. Run 59 is the route stage of commit 4feaaaf on the same
database, at eight threads; its slack is on the global route's parasitics before repair, and it
stopped in the legalization after its first repair.

Runs 60 and 61 are trials of the tree stage at four threads in checkouts of their own, run 60 with
a 640 um spine from the floorplan onwards and run 61 with the page allocator held in the east strip
from the placement onwards. Their overflow is that of a ten-round global-route probe with the route
stage's layers and adjustments on the tree database (runs/top_route_stage.rst, section 4).

Run 62 is the route stage of commit 4feaaaf on run 60's tree database, at eight threads; its slack
is on the global route's parasitics before repair, and it stopped in the legalization after its
first repair.

Runs 63 to 66 are route stages on run 60's tree database at eight threads, each in a checkout of
its own: run 63 of commit bd56ed9, stopped in its antenna repair, with its slack before repair; run
64 of commit 5d0f994, with its slack after the stage's repairs and antenna repair and the markers
after its second detailed-route round, stopped in its third; run 65 of a trial of the antennas
first, which stopped on EST-0104 in its first repair; run 66 of commit 1c98a96, stopped when its
detailed route began. Run 67 is a trial of an 800 um spine from the floorplan through the tree
stage at four threads; its overflow and markers are those of the probe in section 7 of its record
(ten global-route rounds and one detailed-route round, without repair), in which run 60's tree
gives 597 and 109,326.

Run 68 is the route stage of commit ec5715d's layer adjustments on run 67's tree at eight threads,
with its slack after the stage's repairs on the global route and its markers after the third
detailed-route round, stopped in the fourth. Run 69 is commit ec5715d from the placement onwards
at six threads in a checkout of its own, with the ECO stage of commit 0ec5360 and the finish and
GDS at eight threads. Its slack is the sign-off run's (wideband, slow corner, extracted; hold at
the slow corner, -0.058 ns at the fast one), its overflow that of the route stage's global route,
and its DRC count the router's markers after the ECO; the kit's DRC deck passes on its GDS
(section 6 of its record). Run 70 is the tree stage of commit 35de511 on run 69's placement at
eight threads.

Run 71 is commits 0da8dd4 and 99fad92 from synthesis at eight threads in a checkout of its own; its
slack is the route stage's after its repairs on the global route (fitted layer capacitance), and
its markers those of the third detailed-route round, where it was stopped. Run 72 adds commit
750d509 from the placement at six threads and was stopped in its tree stage; its slack is the
placement's. Run 72's RTL differs from commit 32f81df only in the lanes' assertions. Run 73 is
commits e246bc0 to e9adc78 from synthesis at eight threads in a checkout of its own, with the
lanes' assertions and clock gates changed after the freeze. Its slack is the finish stage's on
extracted parasitics in the flow's mode (setup at the slow corner, hold at the fast corner,
+0.116 ns at the slow one), its overflow the route stage's, and its DRC count the router's markers
after the ECO.

Runs 74 to 79 are the timing ECO stage (flow/scripts/eco_timing.tcl) on run 73's antenna ECO
database, each in a checkout of its own at eight threads (run 78 at seven): run 74 a trial before
commit ec2139e, runs 75 to 77 and 79 of commits ec2139e, 858d2b9, 6c78c26 and f39a406, and run
78 a trial of commit bbb9683's stage without the slew repair and the clock moves. Their slack is
the session's after the repairs, with the changed nets on the global route's estimate and the
others extracted (hold at the fast corner, +0.162 ns at the slow one), and their DRC count the
detailed router's markers in the last round before each was stopped (rounds 7, 7, 2, 2 and 1 of
runs 75 to 79; run 74 was stopped in its round 3). Run 80 is commit b51ac66 at twelve threads,
which routes the whole top again after the repairs; its DRC count is that of round 5 (6,792 after
round 6, where it was stopped). Run 81 is commit b4fa2ec at twelve threads, which routes the
repaired top from a new global route. Its slack is the repair session's as for runs 74 to 80, its
overflow that of its global route, and its DRC count the router's markers after round 24. It stopped
on DRT-0352 in its antenna round, and its routed database was lost. Run 82 is commit 002310c at
twelve threads on run 81's repair database, from the route onwards. Its slack is the finish
stage's on extracted parasitics (setup at the slow corner, hold at the fast corner, -0.079 ns at
the slow one), and its DRC count the router's markers after the antenna ECO. Run 83 is commit eeaa46a at six threads on run 82's timing ECO
database, with its stages invoked one by one; its slack is the repair session's, with the changed
nets on the global route's estimate and the others extracted, and its DRC count the router's
markers in the last round before it was stopped.

Runs 84, 85 and 87 are the patch stage (flow/scripts/eco_timing_patch.tcl), each in a checkout of
its own: run 84 of commit 7beedcd on run 82's timing ECO database at twelve threads, run 85 of
commit 491ad86 on run 84's database in two passes at twelve threads, and run 87 a third pass on run
85's database at eight threads with a trial change that was not committed. Their slack is the
finish stage's on extracted parasitics (setup at the slow corner, hold at the fast corner), and
their DRC count the router's markers after the antenna ECO, all at one place. Run 86 is a probe of the route stage's global route on run 73's
tree database with set_routing_layers -clock Metal4-TopMetal1, with its slack on the global
route's estimate before any repair (without the setting -1.98 ns and -0.35 ns, overflow 264).

Runs 88 to 94 are the clock passes and further patches on run 85's database
(runs/top_clock_eco.rst), each in a build folder of its own: run 88 of commit bbfb1b6 at twelve
threads, runs 89 and 90 of commit eb9724d at eight threads (run 90's third patch at twelve), run
92 of commit d686925 at eight threads, runs 91 and 93 of commit d686925 at six and twelve
threads, and run 94 of commit 045cb87 at eight threads. The stages were invoked one by one with the arguments of flow/flow.mk at those commits,
except that run 90's third patch had a hold margin of 0.1 ns. Their slack is the
finish stage's on extracted parasitics (setup at the slow corner, hold at the fast corner), and
their DRC count the router's markers after the antenna ECO. Run 89 was stopped after its clock
pass, with its DRC count that pass's, and run 90 in its third patch's seventh router round, with
that patch's slack on the global route's estimate and its markers of that round.

Run 95 is the sixth pass of commit 644607b on run 94's database, at eight threads, with the
finish stage and GDS after it, invoked one by one as for runs 88 to 94. Its slack is the finish
stage's, its DRC count the router's markers after the antenna ECO, and its sign-off run on commit
644607b gave SIGNOFF PASS.

Run 96 is make top-gds of commit 644607b at six threads in a checkout of its own, on a copy of run
73's build folder, from which make kept every stage up to the route stage. Its slack is the first
patch's repair session's, with the changed nets on the global route's estimate and the others
extracted, its overflow that of its timing ECO's global route, and its DRC count the router's
markers after the first patch's route. It was stopped in the stage after that patch. Run 97 is a
placement trial on commit 143519d with one change to flow/scripts/place_units.tcl that was not
committed, at eight threads from run 73's floorplan, through the tree and into the route stage.
Its slack is the route stage's after its repair, its overflow that stage's global route, and its
DRC count the detailed router's markers after round 9, where it was stopped.

Run 98 is make top-gds in run 96's checkout and build folder at twelve threads, from the first
patch on, with commit 644607b's stages to the sixth pass and commit 8c15cf7's seventh pass, finish
and GDS. Its slack is the finish stage's on extracted parasitics (setup at the slow corner, hold
at the fast corner, +0.113 ns at the slow one), its DRC count the router's markers after the
seventh pass, and its sign-off run is that of commit 8c15cf7.

Run 99 is the lane rebuilt from synthesis on commit c345396 at six threads in the build folder of
a fresh machine, with commit 7877fa3's patch stage after its route. Its slack is the finish stage's
on extracted parasitics (setup at the slow corner, hold at the fast corner) and its DRC count the
sign-off run's. Run 100 is a trial of the top's tree on the RTL of commit bec8f76 at eight threads,
with a first version of clk_dp_out's delay in the tree stage, not committed as it stood. Its slack is
the tree stage's after its repair. Run 101 is make top-gds on commit 8f81cf6, stopped in its
placement once the size check had failed on its synthesis. Run 102 is make top-gds on commit
7877fa3 at twelve threads from the top's synthesis, with its slack the tree stage's after its repair
and its overflow the route stage's global route; it was stopped in that stage's repair. Run 103 is
make top-gds on commit 05096af at twelve threads in run 102's build folder, from the tree stage on,
with its slack that of the route stage's repair (setup at the seventieth round, hold on the global
route before repair) and its overflow that stage's global route. It was stopped in that repair. Run 104 is
make top-gds on commit f875a81 at twelve threads in a copy of run 99's build folder, with its slack
that of the route stage's global route after its repair and its overflow that stage's global route.
It was stopped in the ninth round of that stage's detailed route, at 3,336 markers. Runs 105 to 107 are make top-gds
at twelve threads in one build folder, with a copy of run 104's lane stages, on the placement
changes of their commits, each stopped in the tree stage once its placement had been read. Their
slack is the placement stage's own report. Run 108 is the same on commit 419107b, with its overflow that of the route
stage's global route. It was stopped in the first patch's route and started again there, and its
slack is the finish's. Run 109 is the lane's sign-off run on commit 76b756a, with run 99's layout.
Run 110 is an eighth patch pass in run 108's build folder at eight threads, with the finish's slack.
Runs 111 and 112 are the mode pass of commits 04a50bd and e6b1e2b on run 108's seventh patch, in
the same folder at eight threads, with the finish's slack for run 111 and the own flat check's for
run 112 (the finish read +0.154 ns on the flow's constraints).
Run 113 is make lane-gds lane-views on commit 3bd5c73 at six threads from an empty build folder,
with its slack the finish's and its DRC count the sign-off run's (commit f24b57d). Run 114 is make
top-gds on the same commit at twelve threads after it, which ended with its session after the
timing ECO's route, with its slack the timing ECO's estimate. Run 115 is a trial of the mode
pass's sessions on a copy of run 114's route stage database, with its slack the wideband
session's estimate. Run 116 is make lane-gds lane-views on commit d11e306 at six threads on a new
machine from an empty build folder, and run 117 make top-gds after it at twelve threads, stopped in
its route stage's detailed route, with the route stage's slack after its repair on the global
route. Run 118 is a set of trials of the tree stage of commit 2b446e9 on run 117's placement, and
run 119 make top-gds of that commit in run 117's build folder from the tree stage on, with its
slack the timing ECO's estimate, stopped after the timing ECO's route.
Run 120 is a trial of the mode pass's wideband session on a copy of run 119's route stage, with
its slack the session's estimate.
