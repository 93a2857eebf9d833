Trunk spacing at the kit's 0.072 um
===================================

The clock trunk's wiring rule gives three times the minimum width and twice
the minimum spacing on M6 and M7, 0.096 and 0.064 um. The kit's LEF asks
0.072 um beside a wire wider than 0.033 um, and in trial ``grade_1ghz_4`` the
sign-off command found a signal wire 0.064 um from the trunk. Commit 6d0ece3
set the rule's spacing to 0.072 um, and two 900 MHz builds of the base took
it to detailed routing.

============================  ===============  ==========  ==================================
Build                         Commit, threads  Iterations  Violations after each iteration
============================  ===============  ==========  ==================================
``make finish``, earlier RTL  6d0ece3, 8       3           19,227, 3,933, 3,245
release check, repaired RTL   ddb3abb, 8       8           25,288, 8,442, 7,589, 2,741,
                                                           2,004, 1,701, 1,581, 1,450
============================  ===============  ==========  ==================================

Global routing of the second build had no overflow, with M6 at 24.5% and
M7 at 6.8% of their resources, so the trunk's few nets do not crowd the
layers. The router still left over a thousand violations, falling by less
than a tenth an iteration, where the base with the old rule routes clean
before its post-route stage. Both builds were stopped there, and neither
reached a DRC report, so the kinds and places of the violations were not
read. One likely cause, not checked, is that 0.096 um is not among the
widths that the LEF's width table allows on M6 and M7 (0.032, 0.16, 0.288 um
and up), so the router may meet rules that it cannot satisfy beside the wide
trunk at the wider spacing.

Commit e77fbdd restores the old rule for the release check of the repaired
RTL, since every signed-off 900 MHz layout was built with it and the
sign-off command's routing group passed on each. The spacing violation
beside the trunk stays open for the 1 GHz grade.
