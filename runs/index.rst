Runs
====

Each row is one run of the flow or of sign-off. Slack is at SS for setup
and at FF for hold where a clock tree exists, otherwise at SS with ideal
clocks. Area is standard-cell area without fill and taps. A run that decided
something has a record beside this table.

=====  ==========  ===========  =========  ========  ========  ========  ========  ========  =========  =====================
run    level       stage        commit     WNS ps    TNS ps    hold ps   overflow  DRC       area um2   record
=====  ==========  ===========  =========  ========  ========  ========  ========  ========  =========  =====================
1      fold_lane   place        5e591eb    -33.3     -756.6    +9.8      n/a       n/a       5,221      first_synthesis.rst
2      fold_lane   place        5e591eb    -21.1     -106.7    +10.0     n/a       n/a       5,221      first_synthesis.rst
3      carlow_fri  place        6180e84    -178.2    -7,929.7  +18.0     n/a       n/a       n/a        top_placement.rst
4      carlow_fri  place        00ffef6    -126.4    -6,380    n/a       n/a       n/a       n/a        top_placement.rst
5      carlow_fri  place        a6ebe61    -37.3     -37.3     n/a       n/a       n/a       n/a        top_placement.rst
6      carlow_fri  place        fb259b9    +22.4     0         n/a       n/a       n/a       n/a        top_placement.rst
7      carlow_fri  place        1df38ca    +37.7     0         +11.9     n/a       n/a       n/a        top_placement.rst
8      carlow_fri  place        e8175dc    +33.6     0         +11.6     n/a       n/a       5,370      top_placement.rst
9      fold_lane   cts          6ca9835    -4.3      n/a       +6.2      n/a       n/a       n/a        lane_backend.rst
10     fold_lane   route        ab83c00    +5.1      0         +7.0      0         0         n/a        lane_backend.rst
11     fold_lane   route        e182704    +4.0      0         +8.0      0         0         5,221      lane_backend.rst
12     fold_lane   sign-off     e182704    +6.4      0         +7.4      0         0         5,221      lane_backend.rst
13     fold_lane   sign-off     c987745    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
14     carlow_fri  cts          7f8c29d    +19.5     0         +6.6      n/a       n/a       n/a        top_backend.rst
15     carlow_fri  route        b3fb9f1    +40.5     0         +9.2      931       38        n/a        top_backend.rst
16     carlow_fri  groute       cb2eaec    -38.8     -59.5     +9.5      139       n/a       n/a        top_route.rst
17     carlow_fri  route        cb2eaec    +35.1     0         +7.3      139       2         n/a        top_route.rst
18     carlow_fri  route        a7bd7b5    +60.9     0         +8.7      139       0         6,003      top_route.rst
19     carlow_fri  sign-off     a7bd7b5    +42.8     0         +8.5      n/a       0         6,003      top_route.rst
20     carlow_fri  route        eb164e2    +13.6     0         +9.1      162       0         6,050      top_route.rst
21     fold_lane   sign-off     eb164e2    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
22     carlow_fri  route        31ae955    +16.9     0         +4.1      n/a       0         6,099      top_route.rst
23     carlow_fri  route        481ef50    +23.3     0         +10.2     142       0         6,107      top_route.rst
24     carlow_fri  sign-off     481ef50    +20.9     0         +10.0     n/a       0         6,107      top_route.rst
25     carlow_fri  route        890ce89    +71.9     0         +11.3     357       0         5,997      top_route.rst
26     carlow_fri  sign-off     890ce89    +84.0     0         +2.3      n/a       0         5,997      signoff_carlow_fri.txt
27     carlow_fri  route        e6e1216    +4.7      0         +10.8     446       0         6,113      top_route.rst
28     carlow_fri  sign-off     e6e1216    +12.4     0         +9.3      n/a       0         6,113      top_route.rst
29     carlow_fri  groute       df0fe51    n/a       n/a       n/a       48,859    n/a       n/a        top_floorplan.rst
30     carlow_fri  groute       13c83f1    n/a       n/a       n/a       77,859    n/a       n/a        top_floorplan.rst
31     carlow_fri  groute       585d13e    n/a       n/a       n/a       98,301    n/a       n/a        top_floorplan.rst
32     carlow_fri  groute       (tree)     -141.0    -4,037.8  -12.0     3,944     n/a       n/a        top_floorplan.rst
33     carlow_fri  route        41d38f1    -5.4      -5.4      +10.6     612       0         n/a        top_floorplan.rst
34     carlow_fri  eco          d135f5d    +3.0      0         +12.1     n/a       0         6,442      top_floorplan.rst
35     fold_lane   sign-off     d135f5d    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
36     carlow_fri  sign-off     d135f5d    +10.9     0         +11.2     n/a       0         6,148      signoff_carlow_fri.txt
37     carlow_fri  eco          (tree)     +3.5      0         +12.1     n/a       0         n/a        top_floorplan.rst
38     carlow_fri  drc          d135f5d    n/a       n/a       n/a       n/a       0         n/a        top_floorplan.rst
39     carlow_fri  eco          (tree)     +16.1     0         +12.1     612       n/a       n/a        top_floorplan.rst
40     carlow_fri  eco          (tree)     +1.7      0         +12.1     612       n/a       n/a        top_floorplan.rst
41     carlow_fri  eco          (tree)     +4.8      0         +12.1     612       n/a       n/a        top_floorplan.rst
42     carlow_fri  eco          (tree)     +2.7      0         +12.1     612       n/a       n/a        top_floorplan.rst
43     carlow_fri  eco          (tree)     +3.1      0         +12.1     612       n/a       n/a        top_floorplan.rst
44     carlow_fri  eco          80001ea    +3.1      0         +12.1     612       0         6,442      top_floorplan.rst
45     fold_lane   sign-off     b9b840d    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
46     carlow_fri  sign-off     b9b840d    +12.9     0         +11.2     n/a       0         6,148      signoff_carlow_fri.txt
47     fold_lane   release      b9b840d    +6.4      0         +7.4      0         0         5,188      release_fold_lane.txt
48     carlow_fri  release      b9b840d    +12.9     0         +11.2     n/a       0         6,148      release_carlow_fri.txt
49     eco1        eco          (tree)     +1.9      0         +12.1     n/a       0         n/a        eco1.rst
50     eco1        eco          (tree)     +3.3      0         +12.1     n/a       0         n/a        eco1.rst
51     eco1        eco          (tree)     +3.4      0         +12.1     n/a       0         n/a        eco1.rst
52     eco1        sign-off     (tree)     n/a       n/a       n/a       n/a       n/a       n/a        eco1.rst
53     eco1        eco          df3b47b    +1.2      0         +12.1     n/a       0         6,450      eco1.rst
54     eco1        sign-off     d13b27e    n/a       n/a       n/a       n/a       n/a       n/a        eco1.rst
55     eco1        eco          6ecffba    +4.0      0         +12.1     n/a       0         6,451      eco1.rst
56     eco1        frozen       6ecffba    n/a       n/a       n/a       n/a       n/a       n/a        eco1.rst
57     fold_lane   sign-off     9055298    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
58     carlow_fri  sign-off     9055298    +12.9     0         +11.2     n/a       0         6,148      signoff_carlow_fri.txt
59     eco1        sign-off     9055298    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco1.txt
60     eco1        release      cca0a1c    +5.3      0         +7.7      n/a       0         6,157      index.rst
61     eco1        release      65f858e    +5.3      0         +7.7      n/a       0         6,157      release_carlow_fri_eco1.txt
62     eco1        eco          (tree)     +3.2      0         +12.1     n/a       0         n/a        eco1.rst
63     eco2 lane   eco          (tree)     n/a       n/a       n/a       n/a       n/a       n/a        eco2.rst
64     eco2 lane   eco          (tree)     n/a       n/a       n/a       n/a       75,791    n/a        eco2.rst
65     eco2 lane   eco          (tree)     +3.4      0         +6.8      n/a       320       n/a        eco2.rst
66     eco2 lane   eco          (tree)     +3.2      0         +7.0      n/a       0         n/a        eco2.rst
67     eco2 lane   eco          (tree)     +4.2      0         +7.0      n/a       0         n/a        eco2.rst
68     eco2 lane   eco          (tree)     +3.8      n/a       +6.7      n/a       n/a       n/a        eco2.rst
69     eco2 lane   eco          (tree)     +4.2      0         +7.0      n/a       12        5,075      eco2.rst
70     eco2 lane   eco          (tree)     +4.2      0         +7.0      n/a       12        5,075      eco2.rst
71     eco2 lane   eco          81faedc    +4.2      0         +7.0      n/a       0         5,075      eco2.rst
72     eco2 lane   sign-off     81faedc    +4.8      0         +6.2      n/a       0         5,042      eco2.rst
73     eco2 lane   eco          (tree)     +4.1      0         +7.1      n/a       0         n/a        eco2.rst
74     eco2 lane   eco          (tree)     +4.2      0         +7.1      n/a       53        n/a        eco2.rst
75     eco2 lane   eco          03b68a8    +4.2      0         +7.1      n/a       0         5,075      eco2.rst
76     eco2 lane   slack        03b68a8    +6.4      0         +6.3      n/a       n/a       n/a        eco2.rst
77     eco2 lane   sign-off     03b68a8    +6.4      0         +6.3      n/a       0         5,042      eco2.rst
78     eco2 top    sign-off     03b68a8    +5.3      0         +7.7      n/a       0         6,157      eco2.rst
79     fold_lane   sign-off     03613af    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
80     carlow_fri  sign-off     03613af    +12.9     0         +11.2     n/a       0         6,148      signoff_carlow_fri.txt
81     eco1        sign-off     03613af    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco1.txt
82     eco2 lane   sign-off     03613af    +6.4      0         +6.3      n/a       0         5,042      signoff_fold_lane_eco2.txt
83     eco2 top    sign-off     03613af    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco2.txt
84     eco2 lane   release      03613af    +6.4      0         +6.3      n/a       0         5,042      release_fold_lane_eco2.txt
85     eco2 top    release      03613af    +5.3      0         +7.7      n/a       0         6,157      release_carlow_fri_eco2.txt
86     1600 lane   route        c8be9b0    +10.8     0         +6.9      n/a       n/a       n/a        grade_1600.rst
87     1600 lane   route        c8be9b0    +9.3      0         +7.0      n/a       0         n/a        grade_1600.rst
88     1600 top    eco          c8be9b0    +6.5      0         +12.1     802       0         n/a        grade_1600.rst
89     1600 lane   sign-off     26e6294    +14.0     0         +6.9      n/a       0         5,162      grade_1600.rst
90     1600 top    sign-off     26e6294    +12.7     0         +11.1     n/a       n/a       n/a        grade_1600.rst
91     1600 top    eco          010a09e    +6.5      0         +12.1     n/a       0         n/a        grade_1600.rst
92     1600 lane   route        ce672ba    +11.9     0         +4.7      n/a       0         n/a        grade_1600.rst
93     1600 top    route        ce672ba    n/a       n/a       n/a       2,660     36        n/a        grade_1600.rst
94     1600 top    groute       ce672ba    -186.0    -6,277.6  +6.5      554       n/a       n/a        grade_1600.rst
95     1600 top    groute       ce672ba    -129.8    -1,601.7  +12.1     2,660     n/a       n/a        grade_1600.rst
96     1600 top    route        ce672ba    n/a       n/a       n/a       784       193       n/a        grade_1600.rst
97     1600 top    route        ce672ba    +17.8     0         +10.0     401       0         n/a        grade_1600.rst
98     1600 top    eco          21c398e    +11.7     0         +12.1     401       0         n/a        grade_1600.rst
99     1600 lane   route        21c398e    +5.8      0         +7.3      n/a       0         n/a        grade_1600.rst
100    1600 top    eco          21c398e    +17.6     0         +12.2     489       0         n/a        grade_1600.rst
101    1600 lane   sign-off     21c398e    +9.1      n/a       +7.4      n/a       n/a       n/a        grade_1600.rst
102    1600 lane   route        21c398e    +16.6     0         +7.8      n/a       0         5,252      grade_1600.rst
103    1600 top    eco          21c398e    +6.8      0         +12.1     415       0         n/a        grade_1600.rst
104    1600 top    eco          21c398e    +2.4      0         +12.2     967       0         n/a        grade_1600.rst
105    1600 top    eco          3e51885    +1.4      0         +12.1     544       0         6,120      grade_1600.rst
106    1600 top    sign-off     3e51885    +2.5      0         +11.0     n/a       n/a       6,120      grade_1600.rst
107    1600 lane   sign-off     a08b6b2    +17.5     0         +7.2      n/a       0         5,209      signoff_fold_lane_1600.txt
108    1600 top    sign-off     a08b6b2    +2.5      0         +11.0     n/a       0         6,120      signoff_carlow_fri_1600.txt
109    1600 lane   release      c0db464    +17.5     0         +7.2      n/a       0         5,209      release_fold_lane_1600.txt
110    1600 top    release      c0db464    +2.5      0         +11.0     n/a       0         6,120      release_carlow_fri_1600.txt
111    fold_lane   sign-off     b79dc98    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
112    carlow_fri  sign-off     b79dc98    +12.9     0         +11.2     n/a       0         6,148      signoff_carlow_fri.txt
113    eco1        sign-off     b79dc98    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco1.txt
114    eco2 lane   sign-off     b79dc98    +6.4      0         +6.3      n/a       0         5,042      signoff_fold_lane_eco2.txt
115    eco2 top    sign-off     b79dc98    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco2.txt
116    spares      stage        e691ea2    +4.0      0         +12.1     n/a       0         6,190      eco3.rst
117    eco3        stage        e691ea2    n/a       n/a       n/a       n/a       n/a       n/a        eco3.rst
118    eco3        stage        e691ea2    +4.0      0         +12.1     n/a       0         6,190      eco3.rst
119    spares      sign-off     e691ea2    +5.3      0         +7.7      n/a       0         6,190      eco3.rst
120    eco2 lane   sign-off     0b383bc    +6.4      0         +6.3      n/a       0         5,042      eco3.rst
121    spares      sign-off     a56136c    +5.3      0         +7.7      n/a       0         6,190      eco3.rst
122    eco3        sign-off     a56136c    +5.2      0         +7.7      n/a       0         6,190      eco3.rst
123    fold_lane   sign-off     984709b    +6.4      0         +7.4      0         0         5,188      signoff_fold_lane.txt
124    carlow_fri  sign-off     984709b    +12.9     0         +11.2     n/a       0         6,148      signoff_carlow_fri.txt
125    eco1        sign-off     984709b    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco1.txt
126    eco2 lane   sign-off     984709b    +6.4      0         +6.3      n/a       0         5,042      signoff_fold_lane_eco2.txt
127    eco2 top    sign-off     984709b    +5.3      0         +7.7      n/a       0         6,157      signoff_carlow_fri_eco2.txt
128    spares      sign-off     984709b    +5.3      0         +7.7      n/a       0         6,190      signoff_carlow_fri_spares.txt
129    eco3        sign-off     984709b    +5.2      0         +7.7      n/a       0         6,190      signoff_carlow_fri_eco3.txt
130    1600 lane   sign-off     984709b    +17.5     0         +7.2      n/a       0         5,209      signoff_fold_lane_1600.txt
131    1600 top    sign-off     984709b    +2.5      0         +11.0     n/a       0         6,120      signoff_carlow_fri_1600.txt
132    spares      release      984709b    +5.3      0         +7.7      n/a       0         6,190      release_carlow_fri_spares.txt
133    eco3        release      984709b    +5.2      0         +7.7      n/a       0         6,190      release_carlow_fri_eco3.txt
134    eco2 lane   sign-off     678adba    +6.4      0         +6.3      n/a       0         5,042      eco4.rst
135    1600 lane   sign-off     678adba    +17.5     0         +7.2      n/a       0         5,209      signoff_eco4_fold_lane_1600.txt
136    eco3        sign-off     678adba    +5.2      0         +7.7      n/a       0         6,190      signoff_eco4_carlow_fri_eco3.txt
137    1600 top    sign-off     678adba    +2.5      0         +11.0     n/a       0         6,120      signoff_eco4_carlow_fri_1600.txt
138    fold_lane   sign-off     678adba    +6.4      0         +7.4      0         0         5,188      eco4.rst
139    1600 lane   sign-off     678adba    +17.5     0         +7.2      n/a       0         5,209      eco4.rst
140    carlow_fri  sign-off     678adba    +12.9     0         +11.2     n/a       0         6,148      eco4.rst
141    eco1        sign-off     678adba    +5.3      0         +7.7      n/a       0         6,157      eco4.rst
142    1600 top    sign-off     678adba    +2.5      0         +11.0     n/a       0         6,120      eco4.rst
143    eco2 lane   sign-off     678adba    +6.4      0         +6.3      n/a       0         5,042      eco4.rst
=====  ==========  ===========  =========  ========  ========  ========  ========  ========  =========  =====================

Run 1 priced SLVT at twice its area in synthesis, run 2 at 1.3 times. Runs 4
to 7 were placed by the RTL's owner in a build tree of their own on the
outline of run 8, run 3 on an earlier outline. Run 10's setup figure was read
on global-route wire estimates, because the router's extraction did not reach
the timer; from run 11 on the extraction is written to a SPEF and read back.
Run 15's slack is on global-route estimates, since extraction does not run
while markers remain; its overflow counts tracks over the adjusted capacity.
Run 16 stopped after global routing. Runs 19, 24, 26 and 28 are whole
sign-off runs of the top. Run 25 was first built from the grid script of
commit 890ce89 before that commit, and rebuilt from it unchanged; run 26 is
the sign-off of that layout, SIGNOFF OPEN: it fails on drc alone, on the
rule listed in ``signoff/pending``. Run 21 is the lane's whole run on the GDS that the top
holds, which the top's levels check needs. Runs 29 to 32 are trial floorplans for 56% utilization, stopped after
global routing; runs 29 to 31 did not finish it, so they have no slack on
global routes. Run 32 was made from an uncommitted working tree. Run 33 is
the first route of the floorplan at 56%, and run 34 its ECO stage. Runs 35
and 36 are the whole sign-off runs of ``make signoff`` from a clean checkout
with ``build/`` empty, with ``--record``: the lane passes, and the top fails
on one slew pin, listed as open (and on a stale open-list row, since
removed). Run 37 was an ECO from an uncommitted script that counted slew with
``scan_en`` free; sign-off's slack and electrical checks on it left another
pin at 0.483 ns, so it was not kept. Run 38 is sign-off's drc check alone on
the layout of run 36 with ``--seed 2``, another draw of 174 windows, which
passes. Runs 39 to 44 are the repairs of the ``scan_en`` tree's slew, each
judged by sign-off's slack, electrical and clocks checks or by the flow's
own count with ``scan_en`` free; runs 39 and 41 routed anew, the others
start from the route of run 33. Their overflow is that of the route stage's
global routes, and runs 39 to 43 were made from uncommitted scripts. Run 44
is the ECO that was kept. Runs 45 and 46 are ``make signoff`` from a clean
checkout of commit b9b840d with ``build/`` empty, with ``--record``: both
levels give SIGNOFF PASS. Runs 47 and 48 are ``signoff run --release`` of
each level on that build, from a checkout of the same commit beside the lock
folder; they are release 1.0. Runs 49 to 56 are ECO 1's layouts and sign-off runs on them
(``eco1.rst``); runs 49 to 52 were made from uncommitted scripts, and
run 54 was cut off when the machine was shut down. Runs 57 to 59 are
``make signoff`` from a clean checkout of commit 9055298 with ``build/``
empty, beside the lock folder, on a new machine: the lane, the 1.0 top and
ECO 1 give SIGNOFF PASS, and the 1.0 figures are those of runs 45 and 46.
Runs 60 and 61 are ``signoff run --release`` of ECO 1 on that build, from
the same checkout beside the lock folder, updated to later commits that
change no input of the build. Run 60 (commit cca0a1c) failed its record
check alone, since the checkout's ``runs/signoff.csv`` had no row of ECO 1
(run 59 had written them, but they were not committed yet); every other
check passed. Run 61 (commit 65f858e, which commits those rows) passes: it
is release 1.1. Runs 63 to 76 are the lane's ECO 2 stage and the sign-off checks that
judged its layouts (``eco2.rst``); their area is the flow's standard-cell
area with fill, decap and taps left out, or sign-off's for run 72. Runs 63,
64 and 68 were stopped during their first detailed route, and run 64's
DRC figure counts the markers of that route. Runs 73 to 75 ran on a
scratch copy of the script that commit 03b68a8 then took up as run 75's,
and run 76 is sign-off's slack check alone on run 75's DEF. Runs 77 and
78 are whole sign-off runs of both ECO 2 configurations with ``--record``
in the working build, on the layout of run 75; both pass. Runs 79 to 83
are ``make signoff`` from a clean checkout of commit 03613af with
``build/`` empty, beside the lock folder: all five configurations give
SIGNOFF PASS, and runs 79 to 81 repeat the figures of runs 57 to 59. That
``make signoff`` then failed at its last step alone, the recovery check,
whose first estimates of leakage without activity were too high (ECO 2
note, Results); the check of commit 9afdae2 passed on the same build. Runs
84 and 85 are ``signoff run --release`` of both ECO 2 configurations on
that build, from the same checkout updated to the commit that records
their figures, which changes no input of the build: release 1.2.

Runs 86 to 108 are the 1600 grade at 625 ps (``grade_1600.rst``); each
row's stage is the last it reached, its setup is at SS and its hold at FF.
Runs 86 to 106 were made in the working build, from the scripts of the
commit named or from the working tree before the next commit: run 86 on
the outline that the floorplan stopped, runs 94 and 95 stopped after global
routing (groute), and runs 94 to 97 and 102 are trials in build folders of
their own. Run 93's detailed routing left 36 markers, so it has no
extracted slack. Runs 90 and 106 are sign-off's timing checks alone, and
runs 89 and 101 whole sign-off runs without ``--record`` (101 stopped after
its slack check). Runs 107 and 108 are ``make 1600-signoff`` from a clean
checkout of commit a08b6b2 with ``build/`` empty, beside the lock folder,
with ``--record``: both grade levels give SIGNOFF PASS. Runs 109 and 110
are ``signoff run --release`` of both grade configurations on that build,
from the same checkout updated to commit c0db464, which records their
figures and changes no input of the build: release 1.3. Runs 111 to 115
are ``make signoff`` with the grade left out (``GRADES=``) from a clean
checkout of commit b79dc98 with ``build/`` empty, beside the lock folder,
with ``--record``: the five released configurations give SIGNOFF PASS,
``runs/signoff.csv`` came out unchanged, so their figures are those of
runs 79 to 83, and the released own checks passed, the recovery check
20 of 20. Their inputs are those of every later commit.

Run 13 is the first SIGNOFF PASS of the lane; ``signoff.csv`` holds its main
figures as written by the sign-off command's ``--record``, and later runs are
held to them.

CI runs of ``.ci/run`` with an empty HOME on a clean clone, with the two
levels side by side: commit 0f52a9a passed in 2,596 s while ``make signoff``
ran beside it, commit ebe307d in 1,741 s beside a drc run, and commit
ccc4241 (release 1.0 with its records) in 1,477 s on an otherwise idle
machine. With ECO 1 in CI (its layout stage, its sign-off lock to mutant
checks, its own checks and the proofs on the patched RTL), on a new
machine with ``make signoff`` running beside it: commit 9055298 (before
the proofs on the patched RTL joined) passed in 1,110 s and commit 68cb10e
in 1,298 s; commit c342ab1 (release 1.1) passed in 932 s on an otherwise
idle machine. With ECO 2 in CI (its lane stage, its checks and sign-off's
layout checks of both ECO 2 configurations), commit 822cd97 passed in
2,446 s at low priority beside ``make signoff``, and commit 1c3df43
(release 1.2 with its records) in 2,205 s on an otherwise idle machine,
over the 30 minutes aimed at: the lane's layout check of ECO 2, whose two
SS timing sessions take one core each, is its longest part. With the 1600 grade in CI and the released layouts left to ``make
signoff``, commit 219eb10 passed in 3,184 s at low priority beside two
whole sign-off runs, and commit 75307b2 in 1,263 s on an otherwise idle
machine; the grade lane's sign-off layout check, 1,034 s, is its longest
part. With release 1.4's lock, design and bench checks and the patched
model in CI, commit 201191a passed in 1,957 s at low priority beside the
two release runs 132 and 133. With ECO 4's scan run in the benches and
its proofs patch, commit b744c48 passed in 2,288 s beside the clean
``make signoff`` of runs 138 to 143, which ran at low priority.
