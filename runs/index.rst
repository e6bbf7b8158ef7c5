Runs
====

Each run that decided something has a record beside this table. Slacks are
for the functional mode at slow_1p08V_125C (setup) and over both corners
(hold), and area is the standard cells' and SRAMs' together. A sign-off row
gives the command's figures on extracted parasitics (hold over all three
corners), and its DRC column the detailed router's own count. A routed row
gives the same figures from the command's timing checks alone. A global
route row gives the routing stage's own figures on the global route's
parasitics, after its repair unless the record says otherwise.

============================  ============  =======  ==========  ========  ========  =====  ============
Run                           Stage         WNS ns   TNS ns      Hold ns   Overflow  DRC    Area um2
============================  ============  =======  ==========  ========  ========  =====  ============
place-first-base              placement     -5.609   -4,793      -0.679    n/a       n/a    2,345,782
synth-flat-or-hierarchical    placement     -3.599   -2,755      -0.675    n/a       n/a    2,361,849
place-base                    placement     -4.028   -1,924      -0.679    n/a       n/a    2,272,929
route-first-base              global route  -4.681   -6,346      -1.138    5,045     n/a    2,419,438
place-timing-base             placement     -0.021   -0.03       -0.675    n/a       n/a    2,287,248
route-pockets-base            sign-off      -2.352   -305.4      -0.141    1,098     960    2,451,602
closure-channels-base         sign-off      -1.084   -36.94      +0.009    0         0      2,462,170
readpath-base                 sign-off      -0.863   -59.12      -0.047    0         0      2,476,704
corner-rc-base                sign-off      -1.233   -75.60      +0.014    0         0      2,496,305
chol-tap-place                placement     -0.535   -32.24      -0.669    n/a       n/a    2,311,996
shrink-first                  tree          -1.097   -2.713      +0.050    n/a       n/a    2,473,904
sram-lead-base                sign-off      -0.695   -206.3      +0.010    0         0      2,497,081
mac-sum-base                  routed        -0.590   -12.39      +0.004    0         0      2,486,605
clock-slew-base               tree          -0.083   -0.247      +0.050    n/a       n/a    2,466,347
eco-base                      routed ECO    -0.209   -2.876      +0.053    0         0      2,488,056
shrink-eco                    tree          -0.108   -2.756      +0.051    n/a       n/a    2,454,051
edge-base, first try          global route  n/a      n/a         n/a       4,405     n/a    2,452,583
edge-base, third try          tree          -3.545   -158.7      -0.018    n/a       n/a    2,454,330
edge-base, fourth try         global route  -0.889   -357.0      +0.028    0         n/a    2,452,088
eco-second                    routed ECO    -0.230   -1.835      +0.047    0         0      2,488,162
edge-base, fifth try          sign-off      -0.527   -7.849      +0.013    0         0      2,454,617
mac-issue-base                global route  -0.650   -113.2      +0.003    0         n/a    2,432,656
eco-pocket                    routed ECO    n/a      n/a         n/a       n/a       n/a    n/a
closure-base, first ECO       sign-off      -0.175   -0.448      +0.022    0         0      2,434,534
closure-base                  sign-off      +0.023   0           +0.019    0         0      2,434,829
closure-shrink                sign-off      -0.039   -0.271      +0.029    0         0      2,434,133
release-1.0, trial            routed ECO    +0.005   0           +0.027    0         0      2,434,343
release-1.0, base             sign-off      +0.023   0           +0.019    0         0      2,434,829
release-1.0, shrink           sign-off      +0.005   0           +0.029    0         0      2,434,343
spares-first, base            global route  -1.080   n/a         -0.106    2         n/a    n/a
spares-first, shrink          global route  -1.043   n/a         -0.074    916       n/a    n/a
spares-fixed, base            global route  -1.15    n/a         n/a       0         n/a    n/a
spares-fixed, shrink          global route  -1.843   -364.2      +0.100    0         n/a    2,472,837
spares-spacing, base          global route  -0.721   -30.69      +0.054    0         n/a    2,479,204
spares-mouth, base            global route  -0.658   -33.8       +0.046    0         n/a    n/a
spares-head, base             global route  -0.658   -15.52      +0.046    0         n/a    2,478,302
spares-head, shrink           global route  -1.040   -15.85      +0.090    0         n/a    2,474,653
spares-route, base            sign-off      -0.062   -0.284      +0.014    0         0      2,482,401
spares-route, shrink          global route  -1.102   -20.77      +0.009    16        n/a    2,474,653
spares-channel-out, shrink    global route  -0.799   -25.47      +0.070    0         n/a    2,474,603
spares-channel-200, shrink    global route  -0.583   -22.18      +0.011    0         n/a    2,474,853
spares-pinrows, shrink        placement     -0.545   -35.80      +0.091    n/a       n/a    2,308,540
spares-middle, base           placement     +0.006   0           +0.090    n/a       n/a    2,308,070
spares-middle, shrink         placement     -0.545   -35.80      +0.091    n/a       n/a    2,308,540
spares-middle-build, base     routed ECO    +0.031   0           +0.050    0         n/a    n/a
spares-middle-build, shrink   routed ECO    -0.513   -13.55      +0.047    0         n/a    n/a
release-1.1, base             sign-off      +0.031   0           +0.033    0         0      2,482,171
release-1.1, shrink           sign-off      +0.026   0           +0.039    0         0      2,483,377
release-1.2, base             sign-off      +0.004   0           +0.015    0         0      2,482,886
release-1.2, shrink           routed ECO    -0.053   -0.079      +0.066    0         n/a    2,489,548
eco-bypass, shrink            routed ECO    -0.060   n/a         n/a       n/a       n/a    n/a
release-1.3, base             sign-off      +0.048   0           +0.015    0         0      2,483,109
release-1.3, shrink           sign-off      +0.028   0           +0.038    0         0      2,490,069
release-1.3 clean, base       sign-off      +0.048   0           +0.015    0         0      2,483,109
release-1.3 clean, shrink     fill          n/a      n/a         n/a       0         n/a    2,490,069
============================  ============  =======  ==========  ========  ========  =====  ============
