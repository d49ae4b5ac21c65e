Designed clock structure, closure and the ECO on it
===================================================

Run record r09 left the designed ``clk`` structure at -8.6 ps of setup after
routing, with 23.2 ps of spread at the port registers and 8,238 cells of hold
repair. This record covers the runs that closed it, at the route stage
(``make route CLOCK_STRUCTURE=designed``) and then with the ECO on it. The
flow of commit f9e2f5a gives the final row, and the recorded sign-off run
(run record r11) was made from it.

What each run changed
---------------------

All rows are the flow's own reports at the slow corner, hold at the fast
corner. Hold repair is the cells that the hold repairs of the clock-tree and
global-route stages add, counted the same way as for the builder's tree
(12,872 cells at the same commit).

=====================================================  =======  =======  ========  ==========  =========
change                                                 setup    hold     ports     hold cells  tap means
=====================================================  =======  =======  ========  ==========  =========
r09: leaves sized both ways, branches of 16            -8.6     +13.1    23.2 ps   8,238       39.6 ps
branches of 10, kept at ICGx3 or larger, leaves at     +15.9    +12.6    18.5 ps   8,496       27.7 ps
most BUFx10
four tap rounds, the clock point with spares           +10.6    +14.2    44.8 ps   8,342       not read
the tree builder kept off the gates' own nets          +12.7    +13.5    36.5 ps   8,234       14.4 ps
(their nets were not yet marked as clock nets)
a ``west_channel`` tap, pad buffers ahead of taps      +13.3    +3.0     35.7 ps   8,082       20.8 ps
scan stitched again by clock leaf                      +13.5    +10.4    34.6 ps   4,705       21.1 ps
port leaves balanced to their mean, with one pad       +11.2    +10.5    22.6 ps   4,830       22.8 ps
the same once more on the global routes                +13.5    +14.4    25.6 ps   4,797       23.6 ps
port balancing reads past the pad buffers (final)      +11.5    +14.5    14.7 ps   4,742       19.0 ps
=====================================================  =======  =======  ========  ==========  =========

Three causes stood out in the paths and the arrival reports. Sized both
ways, a branch that had been shrunk to ICGx2 then saw its leaves grown to
BUFx12f, which loaded it further, so one branch reached 150 ps; branches now
shrink no further than ICGx3 and leaves grow no larger than BUFx10. The tree
builder, asked to build only ``ring_clk``, still built trees on the nets of
the original clock gates, because synthesis had left those nets as signal
nets; every ``clk`` net is now marked as a clock net and left out by name.
And the packer's registers, which take the ``map_`` ports, sit 90 um above
the band in the channel between the first two frame buffers, where a band tap
reached them 30 ps late, so that channel got a tap of its own.

Stitching scan again by clock leaf cut the scan hops that cross between
leaves from 11,230 to 2,006 and the hold repair from 8,082 to 4,705 cells.
The placement's estimate of the port registers' spread (10 ps) did not hold
after routing (22 to 26 ps). The last fix was in the balancing itself: once a
pad buffer stood ahead of a port leaf, the rounds measured the pad's output
instead of the registers, and left those leaves where they were.

Final routed layout
-------------------

::

  cts: port registers clock arrival mean 329.0 ps, 322.5 to 332.9 ps over 181 pins
  cts: hold repair added 2875 cells
  global_route: hold repair added 1867 cells
  route: port registers clock arrival mean 321.7 ps, 312.4 to 327.1 ps over 181 pins
  route: taps' mean sink arrivals 310.9 to 329.9 ps, spread 19.0 ps
  route: extracted, setup WNS 11.5 ps, TNS 0.0 ps, hold 14.0 ps, hold TNS 0.0 ps
  fast: hold 14.5 ps, hold TNS 0.0 ps
  check_targets: clk_port_spread 14.7ps 21ps PASS

Every memory's clock buffer lies within 2.3 um of its pin. The scan shift
passes through all 12 chains (6,477 shift cycles) and the four-state reset
run passes, and both of their bad-input probes fail as they must.

==========================================  =================  ==================
figure (flow, slow corner)                  release 1.0        release 1.1
==========================================  =================  ==================
insertion at the port registers             400.5 ps           321.7 ps
spread at the port registers                11.0 ps            14.7 ps
frame buffers, phase table                  485.4, 484.1 ps    337.6, 347.8 ps
hold repair, both stages                    12,872 cells       4,742 cells
cells after routing                         121,564            111,406
setup, hold after routing                   +11.3, +12.9 ps    +11.5, +14.5 ps
==========================================  =================  ==================

The ECO on the designed structure
---------------------------------

The ECO stage now puts the 24 new clock gates on the clock point's spares and
hangs the 48 new ungated ``clk`` registers on six buffers of their own there::

  eco: 889 new cells placed, 302 in the reserve, 33 on spares, 17.3 um at most from their targets
  eco: 0 clock buffers below the new clock gates
  eco: after repair, setup 10.8 ps, hold 11.4 ps
  eco_timing: setup WNS 8.3 ps, TNS 0.0 ps, hold 13.0 ps, hold TNS 0.0 ps
  eco_timing: frozen registers' clock arrival moved by 9.7 ps at most (u_kernel_unit.step_data[0]$_DFF_P_/CLK), 1265 of 25936 by more than 2 ps
  eco_timing: 192 new clk registers under fourth_south arrive 25.4 to 51.4 ps from its frozen registers' mean of 325.6 ps
  eco_timing: 96 new ring_clk registers under ring_clk arrive -5.7 to 9.8 ps from its frozen registers' mean of 140.1 ps

Timing and the move count pass, but two of release 1.1's targets for the ECO
are missed. The frozen registers that moved all lie in the south-east, where
the new logic is routed (x 150 to 250 um, y 0 to 50 um), and 339 of them are
ring flops beside the 96 new ring registers. On the kernel unit's worst path
no cell changed: the tap net's load rose from 46.9 to 48.1 fF, the gate copy's
from 9.2 to 10.8 fF and the leaf's from 10.7 to 12.0 fF, which is what the new
wires beside them add once extracted. The new ``clk`` registers are 25 to 51
ps late because the clock point drives 32 gate pins and the six new buffers
from one BUFx16f, and the new gates drive registers that the ECO places by
their logic, up to 17 um from the spares.

A second attempt gave every ``clk`` net below the trunk double spacing and
made the clock point a BUFx24 LVT with ICGx5 spares. The frozen layout still
closed (setup +12.3 ps, hold +11.5 ps, port spread 18.9 ps, hold repair 5,454
cells), but the ring node's clock came out at 217 ps instead of 141 ps, for a
reason not yet found, and the ECO's router still had 63 violations after 20
iterations on M6 and V5. That run was stopped and the attempt was not kept.

Not done
--------

The clock power and the sign-off figures are in run record r11. The ECO's
two clock targets stay open in ``signoff/pending``, and no third attempt was
made.
