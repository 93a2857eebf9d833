Panaro-L1D
==========

Panaro-L1D is a 64 KB, 16-way, indirect-tagged level-1 data cache for one
server core, in ASAP7 at 900 MHz. Its line tags hold 8-bit pointers into a
page-number cache instead of physical page numbers.

==============================================  ==================================================
Document                                        Contents
==============================================  ==================================================
`Plan <plan.html>`_                             the specification of the block, with its
                                                floorplan, clocking, power grid and budgets
`Interface <interface.html>`_                   what you see at the ports and registers
`Microarchitecture <microarchitecture.html>`_   array arbitration, background work and the RTL
                                                assertions
`Protocol checks <protocol_checks.html>`_       the Murphi models, what they check and leave out
`Design review <design_review.html>`_           the faults found in the plan, their fixes and the
                                                tests that cover them
`Integration notes <integration.html>`_         pins, clocks, resets, scan, power and the views
                                                handed to chip integration
`Release 1.1.1 <release_1.1.1.html>`_           the repaired RTL's release: its commit, both
                                                revisions' verdicts and figures, and what stays
                                                open
`Release 1.1 <release_1.1.html>`_               the release of the RTL before the repairs
`Release 1.0 <release_1.0.html>`_               the release's commit, both revisions' verdicts
                                                and figures, and what stays open
==============================================  ==================================================
