============================================
Margins of the base at the 1.04 GHz revision
============================================

Written by eco/margins_record.py from ``make revision-margins``; run that target again on a new base.

Each routed base layout was timed by the sign-off command (``--only parasitics,slack``) with the revision's
configuration and constraints: ``core_clk`` at 961.5 ps, 30 ps of setup uncertainty and the port budgets as
the same shares of the period. Parasitics are the sign-off command's own extraction of each layout. The top is
timed with the partitions' views written from their base layouts at the revision's constraints. Setup is at
SS and hold at FF, each over every endpoint of the mode, and a failing endpoint has negative slack.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 10 14 14 10

   * - Level
     - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Failing
   * - hrw_lane
     - func
     - +25.2
     - 0.0
     - 0
     - +10.5
     - 0.0
     - 0
   * - hrw_lane
     - shift
     - +3370.6
     - 0.0
     - 0
     - +10.5
     - 0.0
     - 0
   * - hrw_lane
     - capture
     - +3370.6
     - 0.0
     - 0
     - +10.5
     - 0.0
     - 0
   * - hrw_rules
     - func
     - +26.5
     - 0.0
     - 0
     - +12.0
     - 0.0
     - 0
   * - hrw_rules
     - shift
     - +3371.9
     - 0.0
     - 0
     - +12.0
     - 0.0
     - 0
   * - hrw_rules
     - capture
     - +3371.9
     - 0.0
     - 0
     - +12.0
     - 0.0
     - 0
   * - hrw_top
     - func
     - -6.2
     - -51.9
     - 22
     - +10.6
     - 0.0
     - 0
   * - hrw_top
     - shift
     - +3986.3
     - 0.0
     - 0
     - +5.5
     - 0.0
     - 0
   * - hrw_top
     - capture
     - +3986.3
     - 0.0
     - 0
     - +5.5
     - 0.0
     - 0

The run was made at commit 3700663 of the constraints and configurations, on layouts that the
base flow built at commit 3700663:

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 16 14

   * - Level
     - Layout
     - SHA-256 (first 16)
     - Written
     - Slack check
   * - hrw_lane
     - ``build/pnr/hrw_lane/6_final.def``
     - 54328b6541666b92
     - 2026-12-26 07:37
     - pass
   * - hrw_rules
     - ``build/pnr/hrw_rules/6_final.def``
     - 991add1363f41f17
     - 2026-12-26 07:35
     - pass
   * - hrw_top
     - ``build/pnr/hrw_top/6_final.def``
     - 32ad2962b7ed61c3
     - 2026-12-26 08:13
     - fail

