Runs
====

Each run that decided something has a record beside this table. Slacks are
for the functional mode at slow_1p08V_125C (setup) and over both corners
(hold), and area is the standard cells' and SRAMs' together.

==========================  ============  =======  ==========  ========  ========  =====  ============
Run                         Stage         WNS ns   TNS ns      Hold ns   Overflow  DRC    Area um2
==========================  ============  =======  ==========  ========  ========  =====  ============
place-first-base            placement     -5.609   -4,793      -0.679    n/a       n/a    2,345,782
synth-flat-or-hierarchical  placement     -3.599   -2,755      -0.675    n/a       n/a    2,361,849
place-base                  placement     -4.028   -1,924      -0.679    n/a       n/a    2,272,929
route-first-base            global route  -4.681   -6,346      -1.138    5,045     n/a    2,419,438
place-timing-base           placement     -0.021   -0.03       -0.675    n/a       n/a    2,287,248
==========================  ============  =======  ==========  ========  ========  =====  ============
