MAC issue control at the global route
=====================================

This run (``mac-issue-base``) builds the base revision with the RTL of
commit 223efd2 and the flow of commit f89af3c from a clean build folder,
on eight threads, up to the routing stage's global route and its repair.
It was stopped in detailed routing to end the session, because the
sign-off of run ``edge-base`` (fifth try) held the remaining cores.

Change under test
-----------------

The routing stage's report of run ``edge-base`` put the MAC array's issue
control worst on the global route (-1.327 ns, ``u_mac.count`` through the
ready test into ``u_mac.group_k``, 29 cells), with the bank accumulators
(``u_mac.g_bank[*].g_wide.stored``) and the lanes' residual registers
(``g_error``) next. Commit c90bce7 makes the ready test compare registers
and puts the residual and accumulator sums on the kept carry-tree adder,
without a cycle more (Waialeale-IRC Specification, sections 13.6 and
13.8).

Results
-------

The table compares the two runs at the same points, with the same flow
and reserves. Figures are slow-corner setup in the functional mode on
each stage's own parasitics.

==============================  =====================  =====================
Point                           edge-base, fifth try   mac-issue-base
==============================  =====================  =====================
Global placement                -1.093 / -595.8        -0.586 / -87.15
Placement with repair           0.000 / 0              0.000 / 0
Tree                            -0.128 / -0.502        -0.164 / -1.052
Global route, before repair     -1.327 / -1,182        -1.148 / -860.3
Failing endpoints there         2,720                  1,780
Global route, after repair      -0.849 / -346.8        -0.650 / -113.2
Hold after the repair           +0.016                 +0.003
==============================  =====================  =====================

The global route had no overflow (19.45% of the resources used). No MAC
issue-control, accumulator or residual register remains among the 100
worst endpoints before the repair. They are now the solver's file
mantissas (``u_chol.g_file[*].stored_mant``, 86 of them), the trellis
state weights (``u_trellis.g_state[*].weight``, worst -1.148 ns), the
solver multiplier's operands and the MAC coefficient select
(``u_mac.coefficient``). After the repair the worst endpoint is the LLR
register ``u_trellis.u_llr.half[1][19]``.

Not done
--------

No detailed route, extraction or sign-off of this RTL exists. Hold after
the global route's repair is +0.003 ns against a 0.1 ns margin, so the
repair left hold endpoints within its margin.
