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
     - +31.7
     - 0.0
     - 0
     - +7.0
     - 0.0
     - 0
   * - hrw_lane
     - shift
     - +3377.1
     - 0.0
     - 0
     - +7.0
     - 0.0
     - 0
   * - hrw_lane
     - capture
     - +3377.1
     - 0.0
     - 0
     - +7.0
     - 0.0
     - 0
   * - hrw_rules
     - func
     - +22.6
     - 0.0
     - 0
     - +4.4
     - 0.0
     - 0
   * - hrw_rules
     - shift
     - +3368.0
     - 0.0
     - 0
     - +4.4
     - 0.0
     - 0
   * - hrw_rules
     - capture
     - +3368.0
     - 0.0
     - 0
     - +4.4
     - 0.0
     - 0
   * - hrw_top
     - func
     - -6.8
     - -204.3
     - 75
     - +9.4
     - 0.0
     - 0
   * - hrw_top
     - shift
     - +4459.0
     - 0.0
     - 0
     - +1.8
     - 0.0
     - 0
   * - hrw_top
     - capture
     - +4459.0
     - 0.0
     - 0
     - +1.8
     - 0.0
     - 0

The run was made at commit 52b5ee5 of the constraints and configurations, on layouts that the
base flow built at commit 4a4fd9f:

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 16 14

   * - Level
     - Layout
     - SHA-256 (first 16)
     - Written
     - Slack check
   * - hrw_lane
     - ``build/base/hrw_lane/6_final.def``
     - 717422ea9bb09557
     - 2026-12-25 11:50
     - pass
   * - hrw_rules
     - ``build/base/hrw_rules/6_final.def``
     - b8bbd4c5dc28e00b
     - 2026-12-25 11:33
     - pass
   * - hrw_top
     - ``build/base/hrw_top/6_final.def``
     - 05e70a9d8d64e7ab
     - 2026-12-25 13:54
     - fail

