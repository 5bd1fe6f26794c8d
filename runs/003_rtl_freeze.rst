==========
RTL freeze
==========

The RTL is frozen as of commit ``5d52792``, its last change (floors held as bounds at
each merge node). Later RTL changes need a reason from a report, a review or a failing
test, and the outline below stays fixed.

==================================  ==========================================
item                                value
==================================  ==========================================
``N_MATCH``                         3
macros                              16 ``fakeregfile_64x64``, 3 ``fakeregfile_128x64``
cells after synthesis               48,022 (13,587 registers)
cells as placed, without taps       53,319 (run 5, placement stage)
cells in the final layout           62,975 (run 5, with clock trees and hold buffers)
die                                 194.238 x 129.600 um (3:2)
core                                189.918 x 125.280 um
utilization at the floorplan        54.0%
coverage                            100% of lines and of branches
mutants                             29 of 30, and 17 of 20 in control logic
==================================  ==========================================

The outline comes from the scan netlist at the floorplan: 8,260 um2 of standard cells and
4,588 um2 of macros at 54% give a core of 23,793 um2, drawn 3:2 with the wide sides north
and south. The IR feed points in the sign-off configuration follow this
die, so they must be drawn again if the outline ever changes.

Coverage and mutants come from the sign-off run at the same commit. The four surviving
mutants change nothing that the ports show within the specification, and stand as known
weaknesses in the README.
