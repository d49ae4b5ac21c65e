First route
===========

Commit 00dc405, ``make route`` and ``make gds`` with 8 threads, and again at
commit e2f9ee9, where the memories' clock buffers got names of their own
(the netlist could not hold a buffer and a net of one name). Both builds gave
the figures below to the last digit. The build of e2f9ee9 is the one that
went to sign-off: the placed
block of the placement record with scan chains stitched by location, clock
trees, timing repair, global and detailed routing on M2 to M7 with every third
M7 track kept free, fill, and the GDS merge. Timing is from the router's own
extraction at the slow corner, with the same derates and uncertainty as
before, and hold also at the fast corner.

===================================  ==========================================
figure                               value
===================================  ==========================================
cells after repair (no fill or tap)  116,320 (placement: 101,904)
SLVT / LVT share                     14.2% / 23.3%
global route overflow                1 track on 1 gcell edge in the last global
                                     route (8,386 in its first pass)
wire length, M2 to M7                590,827 um, 1,029,181 vias
router violations                    0 (after fill)
unrouted nets                        0
setup WNS / TNS, slow corner         +10.5 ps / 0
hold, slow corner                    +37.4 ps
hold, fast corner                    +5.5 ps
===================================  ==========================================

Clock arrival at the slow corner, from the router's report:

=====================================  ===================
sinks                                  arrival
=====================================  ===================
port registers (181 pins)              365.8 to 379.4 ps
phase-table macro                      459.9 ps
frame-buffer macros (8)                451.8 to 470.1 ps
ring node registers (219 pins)         127.1 to 138.0 ps
=====================================  ===================

The memories' clock pins join the tree after it is built, so they arrive about
90 ps after the port registers. That late clock helps the paths out of the
memories and costs the paths into them, which the 400 ps left on the
phase-table and frame-buffer paths at placement can pay.

After global routing the setup slack was -67.3 ps before repair and +1.0 ps
after it. The worst remaining paths are the multiplier stages named in the
placement record.

The ports' own buffers were first removed by the repair before the clock tree,
which the sign-off command's electrical check reported on three ``map_index``
inputs; the flow now puts them back and keeps them (commit 559aa31).

The routed picture beside this record shows the routed block.

Not checked here: IR drop, the shift mode's timing (see the sign-off record),
the scan shift simulation and equivalence of the routed netlist.
