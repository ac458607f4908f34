Runs
====

One row for each run that decided something. Times are setup at SS and hold at
FF in ps, with 5% OCV and the locked uncertainty. Area is standard-cell area
(taps left out). A dash marks a figure that the stage does not give.

=====  =========  =====================  ==========  ========  ========  =========  =====  ==============================
run    level      stage reached          WNS         TNS       hold      overflow   DRC    area
=====  =========  =====================  ==========  ========  ========  =========  =====  ==============================
1      tile       synthesis, 8 contexts  --          --        --        --         --     16,815 cells, 2,452 um2
2      tile       placement, 8 contexts  -0.93       -7.65     -40.97 i  --         --     2,722 um2, 61%
3      tile       detailed route, 8      --          --        --        --         1,287  stopped in iteration 3
4      tile       synthesis, 16          --          --        --        --         --     19,233 cells, 2,924 um2
5      tile       placement, 16          -1.08       -6.81     -39.19 i  --         --     18,723 cells, 3,295 um2, 61%
6      tile       clock tree, 16         -7.90       -166      +5.86     --         --     21,241 cells, 3,606 um2, 67%
7      top        synthesis              --          --        --        --         --     26,496 cells, 3,510 um2
8      top        placement              -22.76      -41.33    -14.08 i  --         --     band logic in the margins
9      top        placement              +125.53     0         -14.21 i  --         --     26,236 cells, band 44%
10     top        clock tree             +64.68      0         +5.06     --         --     tile pins within 0.5 ps
11     top        global route           +39.53      0         -4.32     0          --     hold buffers 4.65%
12     top        detailed route         --          --        --        0          --     stopped in pin access
13     tile       clock tree, 16         -14.47      -52.86    +5.31     --         --     new PE, spine not held
14     tile       clock tree, 16         +0.01       0         +6.03     --         --     spine held at 80% in placement
15     tile       detailed route, 16     --          --        --        0          25     stopped in iteration 4
16     tile       detailed route, 16     --          --        --        0          1,505  padded cells; stopped after iteration 1
17     tile       detailed route         --          --        --        0          9      core inset; stopped in iteration 13
18     tile       detailed route         -1.29 x     -8.75 x   +3.27 x   0          0      straps to the edges; 31 iterations
19     top        detailed route trial   --          --        --        0          90     on tile tree views; stopped
20     tile       routed repair          --          --        --        --         --     dropped; 334,611 markers
21     tile       sign-off               -1.79       -17.08    +3.55     --         0      OPEN: slack, electrical
22     top        detailed route         +19.55 x    0         -7.76 x   0          0      7 iterations, 46 minutes
23     top        sign-off               see 06      --        -7.76     --         0      open items in signoff/pending
24     tile       routed repair trial    -1.29 x     --        --        --         477    first-pass tile; stopped in iteration 2
25     top        routed repair trial    +13.09 x    0         +5.35 x   0          99     tile clock-tree views; stopped
26     tile       detailed route         +20.03 x    0         +0.23 x   0          0      3,719 um2, 66%; 9 iterations
27     tile       sign-off               +19.28      0         +0.23     --         0      FAIL: ir, electrical
28     top        detailed route         -9.30 x     -88.24 x  -15.31 x  0          0      repair stopped on DRT-1231
29     top        sign-off               -9.30       -88.24    -12.27    --         555    unrepaired route; FAIL: see 07
30     tile       detailed route         +3.22 x     0         +1.88 x   0          0      3,735 um2, 66%; spine straps; 66 min
31     top        global route trial     -363.92     -161,186  -67.36    0          --     0.544 um band M7 straps; stopped
32     top        global route variants  -159.94     -27,665   -66.63    0          --     0.288 um M7 straps; no hold repair
33     tile       sign-off               +4.38       0         +1.88     --         0      FAIL only on two stale pending rows
34     top        global route           -206.33     -32,251   -97.77    0          --     0.288 um M6 and M7; after repair; stopped
35     top        global route variants  +60.31      0         +4.83     0          --     M5 to M8 stacks, four cuts; no M6, M7
36     tile       sign-off               +4.38       0         +1.88     --         0      PASS, recorded
37     top        routed repair          +39.31 x    0         +4.72 x   0          0      M5 to M8 stacks; 1 hold buffer
38     top        sign-off               +39.31      0         +4.72     --         0      FAIL on five stale rows; drop open
39     top        sign-off               +39.31      0         +4.72     --         0      OPEN on the VSS drop only; recorded
40     both       release                +39.31      0         +4.72     --         0      tile PASS; top FAIL on the VSS drop only
41     top        drop analyses          --          --        --        --         --     denser stacks and M5; best VSS 2.28%
42     top        drop analyses          --          --        --        --         --     column 0's result buffer east; VSS 1.98%
43     top        routed repair          --          --        +8.55 x   0          0      SRAM moved, M5 every 1.35 um
44     top        sign-off               +69.04      0         +8.55     --         0      PASS, recorded; VSS drop 1.88%
45     both       make signoff, clean    +69.42      0         +5.40     0          0      both levels PASS, all checks pass
46     both       release                +69.42      0         +5.40     --         0      both levels PASS
47     top        final, rebuilt tree    +68.51 x    0         +5.14 x   0          0      tree and global route repeat exactly
48     top ECO    sign-off, recorded     +68.86      0         +5.08     --         0      PASS; 30 cells added, 10 removed
49     all        make signoff, clean    +68.86      0         +5.08     0          0      tile, top and ECO PASS, all checks pass
50     tile, ECO  release                +68.86      0         +5.08     --         0      both PASS
51     both       grade timing, 1.1      -20.12      -213.8    +1.88     --         --     957.414 ps; 38 tile endpoints fail, top meets
52     tile       grade ECO, first       +4.58 x     0         +1.87 x   --         --     13 SLVT swaps; 30 nets open; stopped
53     tile       grade ECO              +5.11 x     0         +1.88 x   --         0      13 SLVT swaps, nothing moved or rerouted
54     tile       grade sign-off         +6.27       0         +1.88     --         0      PASS, recorded; 3,706.7 um2
55     top        grade ECO              +9.02 x     0         +5.08 x   --         0      nothing under target; no change
56     top        grade sign-off         +9.02       0         +5.08     --         0      FAIL: macros, SLVT layers in the LEF
57     top        grade ECO              +9.02 x     0         +5.08 x   --         0      on release 1.1's tile abstract
58     top        grade sign-off         +9.02       0         +5.08     --         0      PASS, recorded; 149.8 mW
59     both       grade checks           +34.4 f     0         +54.3 f   --         --     all 8 checks, floorplans, hand-off
60     both       grade release, dev     +9.02       0         +5.08     --         0      both PASS; not the clean build
61     all        make signoff, dev      +9.02       0         +5.08     0          0      every part PASS, builds up to date
62     all        make signoff, clean    --          --        --        --         --     all built in 2 h 47; stopped, rebuilds
63     all        make signoff, resumed  +9.02       0         +5.08     0          0      every part PASS in 75 min
64     both       grade release, clean   +9.02       0         +5.08     --         0      both PASS in run 63's folder
65     all        make signoff, clean    +9.02       0         +5.08     0          0      4 h 2 min; grade top FAIL on a rebuild
66     all        make signoff, again    +9.02       0         +5.08     0          0      parts read only; 4 sign-offs PASS
67     all        make signoff, clean    +9.02       0         +5.08     0          0      every part PASS; 5 h 7 min
68     both       grade release, clean   +9.02       0         +5.08     --         0      both PASS in run 67's folder
69     both       power survey, 1.2      --          --        --        --         --     Vt bound 3.96% tile, 3.92% top
70     tile       recovery               +5.11 f     0         +7.35 f   --         --     17,246 Vt moves; sizing and buffers off
71     tile       recovery sign-off      +6.50       0         +7.35     --         0      OPEN on power: 2.3372 mW, -2.86%
72     both       GDS twice              --          --        --        --         --     same bytes from one DEF
73     top        recovery               +10.06 f    0         +12.07 f  --         --     25,740 Vt moves
74     top        recovery sign-off      +10.06      0         +12.07    --         0      FAIL electrical: 5 pins over slew
75     top        recovery, slew test    +10.06 f    0         +12.06 f  --         --     25,742 Vt moves, slew kept
76     top        recovery sign-off      +10.06      0         +12.06    --         0      OPEN on power: own 19.374 mW, -3.84%
77     both       checks on 1.3          --          --        --        --         --     every check PASS; floorplan, hand-off
78     both       attempts 2 and 3       --          --        --        --         --     tile 2.89%, 2.93%; top 3.85%, 3.84%
79     both       power survey, 1.3      --          --        --        --         --     class sums equal the check's
80     all        make signoff, clean    +10.06      0         +12.06    0          0      3 h 25 min; both levels OPEN on power
81     both       buffer lever bound     --          --        --        --         --     at most 1.4 uW tile, 0.10 mW top
82     both       recovery release       +10.06      0         +12.06    --         0      FAIL on the power goals alone
83     both       power survey, 1.3      --          --        --        --         --     tile 2.3371 mW; leakage SS 0.099 mW
84     both       sign-off --record      +10.06      0         +12.06    --         0      figures of run 80 in signoff.csv
85     both       power survey, clock    --          --        --        --         --     clock Vt up: tile 2.2573, top 19.1709 mW
86     bench      access cycle counts    --          --        --        --         --     Verilator and Icarus 1/5/10 after; differed before
87     all        bench on 7 configs     --          --        --        --         --     RTL and netlists pass; rst_n 22 and 23 cycles
88     all        make signoff, clean    +68.86      0         +5.08     0          0      3 h 35 min; 1.1 PASS, 1.3 OPEN; last line FAIL
89     both       release runs, 1.1/1.3  +68.86      0         +5.08     --         0      1.1 PASS both; 1.3 FAIL on power goals alone
90     all        signoff summary        --          --        --        --         --     run 88's outputs: OPEN, power goals named
91     all        make signoff, clean    +68.86      0         +5.08     0          0      3 h 31 min of ccfecd2; last line OPEN, goals named
92     bench      both resets in access  --          --        --        --         --     only allowed outcomes, 2 tools, 2 periods
93     both       release runs, 1.1/1.3  +68.86      0         +5.08     --         0      1.1 PASS both; 1.3 FAIL on power goals alone
94     bench      capture, rate mends    --          --        --        --         --     fail on old RTL, pass on new; 2 tools
95     top        CTS, first form        +0.51       0         +5.05     --         --     pop in the issue check; stopped
96     top        placement, 8-word      +30.51      0         -14.67 i  --         --     +23% top area; stopped
97     both       sign-off, 1.4 and 1.5  +36.58 x    0         +5.44 x   0          0      grade top FAIL: clock slew 60.3 ps
98     all        make signoff, 1.4/1.5  +48.21      0         +5.95     0          0      4 PASS after --record; 16 checks
=====  =========  =====================  ==========  ========  ========  =========  =====  ==============================

``i`` marks hold with ideal clocks, before the clock tree and hold repair,
``x`` figures from the flow on extracted parasitics, and ``f`` the worst
tile-to-tile and feedthrough paths of the flat check.

Records: run 1 and 4 in ``01-first-synthesis.rst``, run 3 in
``02-tile-route-8-contexts.rst``, runs 8 and 9 in ``03-top-placement.rst``, runs 10 to 12 in
``04-top-clock-tree.rst``, runs 13 to 16 in ``05-tile-route.rst``, runs 17 to 23 in
``06-first-full-pass.rst``, runs 24 to 29 in ``07-closure-pass.rst``, runs 30 to 41 in ``08-release-pass.rst``, runs 42 to 46 in ``10-drop-closure.rst``, runs 47 to 50 in ``11-release-1-1.rst``, runs 51 to 68 in ``12-grade-1044.rst``, runs 69 to 85 in ``13-power-recovery.rst``, runs 86 to 90 in ``14-bench-resets.rst``, runs 91 to 93 in ``15-reset-overlap-and-clean-signoff.rst``, runs 94 and on in ``16-register-port-and-column-rate.rst``. An ``f``
marks the flow's own report of the stage, where sign-off gives no figure.
