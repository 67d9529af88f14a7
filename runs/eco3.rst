eco3: the ECO stage routes clean
================================

``flow/eco_repair.tcl`` of commit 766ae9a on run final7's ``6_final.odb``
and ``6_final.spef`` (commit 0bd865e), four threads, in a scratch folder. The
session is the one of run eco2 with one change: the tree's non-default rules
are taken off every net before the router reads the nets back.

Cause
-----

In run eco2 the detailed router counted 983 Metal1 spacing violations on
clock nets in its first iteration and removed none of them in the next. The
first route of the same database had none. 174 nets carry a non-default rule
of the clock tree builder. The mechanism was not traced in full: in eco2 only
215 of the 983 markers touched a net with such a rule, yet taking the rules
off every net before routing removed all of them.

Fix
---

Before ``detailed_route`` the session sets every net's non-default rule to
none (``FLW-0994``). The wires of the tree are not moved, since none of their
pins changed, and the 77 nets whose pins did change are routed again at the
default rule.

Result
------

::

    worst slack max -0.11
    worst slack min 0.04
    [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0995] 77 nets to route again
    [INFO FLW-0994] non-default rules taken off 174 nets
    [INFO DRT-0199]   Number of violations = 515.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max -0.02
    worst slack min 0.05

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2
     - eco3
   * - Router violations at the end
     - 983 Metal1 spacing after two iterations, run stopped
     - 0
   * - Antenna violations after repair
     - not reached
     - 0 nets, 0 pins
   * - Worst setup, flow's extraction, slow
     - not reached
     - -0.11 ns before, -0.02 ns after
   * - Worst hold, flow's extraction
     - not reached
     - +0.04 ns before, +0.05 ns after
   * - Time
     - stopped after 17 minutes of routing
     - about 26 minutes for the session

The slack figures are the session's own, from the flow's extraction of the
routed wires (``rcx_patterns.rules``), not sign-off's, and read both corners
in one session. The stage's GDS, its final report and a sign-off run of the
``eco`` variant were not run here, so the stage's effect on sign-off's slack
is not yet shown. The session repairs what the flow's extraction reads, which
in run final7 was up to 0.57 ns kinder than sign-off's on paths with slow
edges.
