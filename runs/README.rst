====
Runs
====

Each row is one run that decided something. Setup figures are at SS in mode func with 5% derates and 27 ps of uncertainty, hold at FF with 8 ps. A dash means the stage did not produce the figure. The commit is the one whose scripts and RTL the run used, or, for runs made while the scripts were being written, the first commit that holds them.

===  ========  ===============  =========  =========  ==========  ========  ==========  ==============  ========  ===============
Run  Level     Stage reached    Setup WNS  Setup TNS  Hold WNS    Overflow  DRC         Area (um2)      Commit    Record
===  ========  ===============  =========  =========  ==========  ========  ==========  ==============  ========  ===============
P1   frx_lane  placed           +72.8 ps   0          +12.0 (SS)  -         -           1,930 + 2,127   201e423   trial-placement
P2   frx_lane  placed           +59.5 ps   0          +11.8 (SS)  -         -           1,931 + 2,127   201e423   trial-placement
P3   frx_top   placed           +8.6 ps    0          +26.6 (SS)  -         -           3,509 + 38,771  201e423   trial-placement
C1   frx_lane  global route     +3.8 ps    0          +7.7        0         -           4,408 (all)     see rec.  lane-clock-tree
C2   frx_lane  global route     +2.7 ps    0          +8.6        0         -           4,421 (all)     see rec.  lane-clock-tree
R3   frx_lane  GDS, views       +22.2 ps   0          +5.4        0         0           2,248 + 2,127   6dad2cf   lane-signoff
S1   frx_lane  sign-off FAIL    +22.2 ps   0          +5.4        0         0           2,248 + 2,127   6dad2cf   lane-signoff
R5   frx_lane  GDS, views       +20.0 ps   0          +2.9        0         0           2,249 + 2,127   36d4578   lane-signoff
S2   frx_lane  sign-off PASS    +20.0 ps   0          +2.9        0         0           2,249 + 2,127   36d4578   lane-signoff
T0   frx_top   placed           +8.6 ps    0          -12.6       -         -           3,509 + 38,771  36d4578   top-clock-tree
T1   frx_top   clock tree       +13.4 ps   0          -42.0       -         -           -               65584bf   top-clock-tree
T2   frx_top   global route     -16.0 ps   -117.5     -1.8        0         -           -               see rec.  top-clock-tree
T3   frx_top   detailed route   -          -          -           0         30 stalled  -               see rec.  top-clock-tree
T4   frx_top   detailed route   -          -          -           0         30 stalled  -               76e299e   top-route
R6   frx_lane  eco, GDS         +22.7 ps   0          +10.8       0         0           4,466 (all)     f9f1010   lane-eco
S3   frx_lane  sign-off FAIL    -          -          -           0         10,415      4,466 (all)     5f0eba9   lane-eco
T5   frx_top   global route     +6.3 ps    0          -9.7        0         -           43,099 (all)    f9f1010   top-route
R7   frx_lane  eco, GDS, views  +22.7 ps   0          +10.8       0         0           4,466 (all)     e727ec7   lane-eco
S4   frx_lane  sign-off PASS    +22.7 ps   0          +10.8       0         0           4,466 (all)     e727ec7   lane-eco
T6   frx_top   detailed route   +9.0 ps    0          -17.1       0         0           4,163 + 38,771  f9f1010   top-route
CG1  frx_top   clock tree       +11.6 ps   0          +0.9        -         -           42,978 (all)    see rec.  top-cts-gates
CG2  frx_top   clock tree       -          -          -           -         -           -               see rec.  top-cts-gates
CG3  frx_top   clock tree       +12.2 ps   0          +8.1        -         -           42,809 (all)    3f5d861   top-cts-gates
T7   frx_top   eco, GDS         +30.9 ps   0          +10.7       0         0           3,995 + 38,771  3f5d861   top-signoff
S5   frx_top   sign-off FAIL    +30.9 ps   0          +10.7       0         0           3,995 + 38,771  3f5d861   top-signoff
T8   frx_top   eco, final       +31.1 ps   0          -5.7        0         0           4,005 + 38,771  061d634   top-signoff
T9   frx_top   eco, GDS         +28.0 ps   0          +12.1       0         0           4,023 + 38,771  5df8537   top-signoff
S6   frx_top   sign-off OPEN    +28.0 ps   0          +12.1       0         0           4,023 + 38,771  2f5ca4c   top-signoff
T10  frx_top   eco, GDS         +33.2 ps   0          +4.3        0         0           4,013 + 38,771  49ae02b   top-signoff
S7   frx_top   sign-off FAIL    +33.2 ps   0          +4.3        0         0           4,013 + 38,771  49ae02b   top-signoff
S8   frx_top   sign-off PASS    +33.2 ps   0          +4.3        0         0           4,013 + 38,771  1c917e9   top-signoff
T11  frx_top   eco (stopped)    -          -          -           -         -           -               29a49a8   top-signoff
T12  frx_top   eco (stopped)    -          -          -           -         -           -               e0f72ec   top-signoff
T13  frx_top   eco, GDS         +26.5 ps   0          +5.8        0         0           4,019 + 38,771  6506ec9   top-signoff
S10  frx_top   sign-off PASS    +26.5 ps   0          +5.8        0         0           4,019 + 38,771  6506ec9   top-signoff
R11  frx_lane  eco, GDS, views  +22.7 ps   0          +10.8       0         0           4,466 (all)     937e9b1   clean-signoff
S11  frx_lane  sign-off PASS    +22.7 ps   0          +10.8       0         0           4,466 (all)     937e9b1   clean-signoff
T14  frx_top   eco, GDS         +26.2 ps   0          +7.5        0         0           4,043 + 38,771  937e9b1   clean-signoff
T15  frx_top   detailed route   +4.6 ps    0          -1.3        0         0           -               see rec.  clean-signoff
S13  frx_lane  release PASS     +22.7 ps   0          +10.8       0         0           4,466 (all)     af613d7   clean-signoff
S12  frx_top   sign-off FAIL    +26.2 ps   0          +7.5        0         0           4,043 + 38,771  af613d7   clean-signoff
R12  frx_lane  eco (R11 again)  +22.7 ps   0          +10.8       0         0           4,466 (all)     c23d7d6   release-build
S14  frx_lane  sign-off PASS    +22.7 ps   0          +10.8       0         0           4,466 (all)     c23d7d6   release-build
S15  frx_lane  release PASS     +22.7 ps   0          +10.8       0         0           4,466 (all)     c23d7d6   release-build
T16  frx_top   eco, GDS         +11.2 ps   0          +4.1        0         0           4,039 + 38,771  c23d7d6   release-build
S16  frx_top   sign-off FAIL    +11.2 ps   0          +4.1        0         0           4,039 + 38,771  c23d7d6   release-build
S17  frx_top   release PASS     +11.2 ps   0          +4.1        0         0           4,039 + 38,771  c820103   release-build
S18  frx_lane  sign-off PASS    +22.7 ps   0          +10.8       0         0           4,466 (all)     162e02b   release-build
S19  frx_top   sign-off PASS    +11.2 ps   0          +4.1        0         0           4,039 + 38,771  162e02b   release-build
R13  frx_lane  eco, views       +24.9 ps   0          +10.3       0         0           -               see rec.  compact-outline
R14  frx_lane  eco, views       +27.2 ps   0          +11.2       0         0           -               a9c9463   compact-outline
T17  frx_top   global (stop)    -14.5 ps   -395.7     +7.8        -         -           -               2498f05   compact-outline
T18  frx_top   global (stop)    -21.8 ps   -          +6.7        -         -           -               b1a97e1   compact-outline
T19  frx_top   global (stop)    -11.8 ps   -          +6.2        -         -           -               see rec.  compact-outline
T20  frx_top   global (stop)    +0.4 ps    0          +8.1        -         -           -               b1c37b9   compact-outline
T21  frx_top   global (stop)    -6.6 ps    -27.6      +7.6        -         -           -               see rec.  compact-outline
T22  frx_top   global (stop)    -28.3 ps   -647.0     +7.0        -         -           -               see rec.  compact-outline
T23  frx_top   clock tree       +0.4 ps    0          +9.5        -         -           -               see rec.  compact-outline
T24  frx_top   clock tree       +0.4 ps    0          +9.5        -         -           -               see rec.  compact-outline
T25  frx_top   route (stop)     -404.9 ps  -69,325    +6.9        0         -           -               8891ddb   compact-outline
T26  frx_top   clock tree       -0.3 ps    -0.3       +9.2        -         -           -               67c1121   compact-outline
R15  frx_lane  eco, GDS, views  +27.2 ps   0          +11.2       0         0           4,391 (all)     be5619c   release-1.1
S20  frx_lane  sign-off PASS    +27.2 ps   0          +11.2       0         0           2,265 + 2,127   be5619c   release-1.1
S22  frx_lane  release PASS     +27.2 ps   0          +11.2       0         0           2,265 + 2,127   be5619c   release-1.1
S24  frx_lane  sign-off PASS    +27.2 ps   0          +11.2       0         0           2,265 + 2,127   67c1121   release-1.1
T27  frx_top   route, GDS       -12.1 ps   -16.7      -9.9        0         0           3,903 + 38,723  45dc9d4   release-1.1
S25  frx_top   sign-off FAIL    -12.1 ps   -16.7      -4.4        0         0           3,903 + 38,723  45dc9d4   release-1.1
S26  frx_lane  sign-off PASS    +27.2 ps   0          +11.2       0         0           2,265 + 2,127   45dc9d4   release-1.1
T28  frx_top   eco (stop)       +3.2 ps    0          +7.5        0         0           -               48f7eeb   release-1.1
T29  frx_top   eco (stop)       +4.8 ps    0          +6.5        0         0           -               48f7eeb   release-1.1
R16  frx_lane  eco, GDS, views  +27.2 ps   0          +11.2       0         0           4,391 (all)     48f7eeb   release-1.1
S27  frx_lane  sign-off PASS    +27.2 ps   0          +11.2       0         0           2,265 + 2,127   48f7eeb   release-1.1
S28  frx_lane  release PASS     +27.2 ps   0          +11.2       0         0           2,265 + 2,127   48f7eeb   release-1.1
T30  frx_top   eco, GDS         +7.2 ps    0          +12.9       0         0           3,997 + 38,723  67a778b   release-1.1
S29  frx_top   sign-off FAIL    -1.0 ps    -1.0       +12.9       0         0           3,997 + 38,723  48f7eeb   release-1.1
S30  frx_top   sign-off FAIL    +7.2 ps    0          +12.9       0         0           3,997 + 38,723  67a778b   release-1.1
T31  frx_top   eco (stop)       +13.5 ps   0          +12.9       0         0           -               67a778b   release-1.1
T32  frx_top   eco, GDS         +5.6 ps    0          +12.9       0         0           3,999 + 38,723  0a4de57   release-1.1
S31  frx_top   sign-off PASS    +5.6 ps    0          +12.9       0         0           3,999 + 38,723  0a4de57   release-1.1
S32  frx_top   release PASS     +5.6 ps    0          +12.9       0         0           3,999 + 38,723  3c7844d   release-1.1
R17  frx_lane  eco, GDS, views  +27.2 ps   0          +11.2       0         0           4,391 (all)     0a4de57   release-1.1
T33  frx_top   eco, GDS         +5.6 ps    0          +12.9       0         0           3,999 + 38,723  0a4de57   release-1.1
S33  frx_lane  sign-off PASS    +27.2 ps   0          +11.2       0         0           2,265 + 2,127   0a4de57   release-1.1
S34  frx_top   sign-off PASS    +5.6 ps    0          +12.9       0         0           3,999 + 38,723  3c7844d   release-1.1
S35  frx_lane  release PASS     +27.2 ps   0          +11.2       0         0           2,265 + 2,127   3c7844d   release-1.1
S36  frx_top   release PASS     +5.6 ps    0          +12.9       0         0           3,999 + 38,723  3c7844d   release-1.1
S37  frx_top   release PASS     +5.6 ps    0          +12.9       0         0           3,999 + 38,723  42e585b   release-1.1
R18  frx_lane  eco, GDS, views  +30.8 ps   0          +11.5       0         0           2,262 + 2,127   d67359c   release-1.2
T34  frx_top   eco, GDS         +12.2 ps   0          +10.3       0         0           3,971 + 38,723  d67359c   release-1.2
S38  frx_lane  sign-off PASS    +30.8 ps   0          +11.5       0         0           2,262 + 2,127   d67359c   release-1.2
S39  frx_top   sign-off PASS    +12.2 ps   0          +10.3       0         0           3,971 + 38,723  d67359c   release-1.2
S40  frx_lane  release PASS     +30.8 ps   0          +11.5       0         0           2,262 + 2,127   9645a45   release-1.2
S41  frx_top   release PASS     +12.2 ps   0          +10.3       0         0           3,971 + 38,723  9645a45   release-1.2
T35  frx_top   eco, GDS         +21.9 ps   0          +11.8       0         0           3,972 + 38,723  e52061d   release-1.3
T36  frx_top   eco (stop)       +7.5 ps    0          -4.8        0         -           -               cc6ab61   release-1.3
S42  frx_lane  sign-off PASS    +30.8 ps   0          +11.5       0         0           2,262 + 2,127   d67359c   release-1.3
S43  frx_top   sign-off PASS    +21.9 ps   0          +11.8       0         0           3,972 + 38,723  e52061d   release-1.3
S44  frx_lane  release PASS     +30.8 ps   0          +11.5       0         0           2,262 + 2,127   5c5fdba   release-1.3
S45  frx_top   release PASS     +21.9 ps   0          +11.8       0         0           3,972 + 38,723  5c5fdba   release-1.3
R19  frx_lane  eco, GDS, views  +30.8 ps   0          +11.5       0         0           2,262 + 2,127   247df6a   release-1.3
T37  frx_top   eco, GDS         +21.9 ps   0          +11.8       0         0           3,972 + 38,723  247df6a   release-1.3
S46  frx_lane  sign-off PASS    +30.8 ps   0          +11.5       0         0           2,262 + 2,127   247df6a   release-1.3
S47  frx_top   sign-off PASS    +21.9 ps   0          +11.8       0         0           3,972 + 38,723  247df6a   release-1.3
S48  frx_lane  release PASS     +30.8 ps   0          +11.5       0         0           2,262 + 2,127   247df6a   release-1.3
S49  frx_top   release PASS     +21.9 ps   0          +11.8       0         0           3,972 + 38,723  247df6a   release-1.3
===  ========  ===============  =========  =========  ==========  ========  ==========  ==============  ========  ===============

``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record`` and holds the figures of S46 for the lane and S47 for the top, the sign-off of release 1.3 from an empty folder, against which later runs are compared. S46's and S47's equal S42's and S43's, on the same layouts. It held S38's and S39's in release 1.2 (S42's equal S38's, on the same lane layout), S33's and S34's in release 1.1, which equal those of S27 (lane) and S31 (top). It held S14's and S16's figures in release 1.0. S16's one failure is the pending row that T14's port skew had left in ``signoff/pending``, which sign-off asks to remove once nothing fails under it. T30's row gives its final layout after the final stage's SLVT swaps, and S29 judged the same layout before them. R17 and T33 are the release build from an empty folder and equal R16 and T32 in every database, and R19 and T37 equal R18 and T35 in the same way.

Runs that were stopped (stop) give the figures of the last stage that they finished: the clock tree for T17 to T24, the global route's repair for T25, and the eco stage's first round, in the flow's own timing, for T28, T29 and T31. T36 gives T35's routed layout with its added root delay cell, before the first round, timed against both port references, as T35's eco stage times its routed layout (+1.0 ps at SS without that cell). The top trials T17 to T24 rest on the compact lane's abstract with R12's Liberty views, so their figures are estimates.

Area is standard cells plus macros where two figures are given, and the placed core's cells and macros together where one is. P1 to P3 were timed with ideal clocks and P1 to P3 hold at SS only. The top's runs rest on lane views made from the placed lane, so their figures are estimates.
