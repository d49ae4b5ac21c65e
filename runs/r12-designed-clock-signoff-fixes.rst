Designed clock structure: sign-off's clock checks, clock power and the default build
====================================================================================

Run record r11 left the designed ``clk`` structure in SIGNOFF FAIL on two
clock items and on the RTL check. This record covers the runs that mended
the clock items (commit 75558f8), the ECO on the result (commit 5160640),
the attempts at release 1.1's clock-power bound, the equivalence runs, and
the switch of the default build to the designed structure (commit 96d82f3),
and a fault that our own equivalence check found in the layout of 75558f8,
mended at commit 9c7ffe1, whose layout the figures of the README give.
The build folder of the earlier sessions was gone, so every stage was built
again from the committed files; the flow of f9e2f5a gave the same routed
layout as in r10 (route folder ``route-870525eb0e6d2abe``).

RTL check
---------

``signoff run ... --only rtl,clocks`` on the layout of f9e2f5a, with the
sign-off command now at version 1.6d::

  PASS  rtl          7 of 7 items passed, 879 s
  FAIL  clocks       13 of 16 items passed, 1210 s

The memories' clock inputs behind gate copies, which version 1.6 had not
proved, pass. The clock items failed as in r11.

Clock items
-----------

The 85 register clock pins over 60 ps at the typical corner sat under four
list entries' gates that the balancing had shrunk to ICGx2 with 20 flops
each, and one ICGx1 with five. An analysis session of the routed layout at
TT and SS put the slow corner's clock slew at 1.31 to 1.57 times the
typical one at every register-driving leaf, so the balancing now holds every
leaf and small gate to 72 ps at its registers at SS (at most 55 ps at TT),
and a leaf grown for slew is not shrunk again. On the routed layout the worst
register clock slew then read 50.9 ps at TT and 69.6 ps at SS.

The port register 44.5 ps from the mean was a scan chain's tail. Sign-off
counts the registers of every port that the constraints time against
``clk``, so the chains' heads and tails at ``scan_in`` and ``scan_out[0]`` to
``[10]`` (23 registers) join the 181 ``map_`` and ``cp_`` registers, and are
balanced with them once scan is stitched again.

The runs that followed, all at the route stage (``make route
CLOCK_STRUCTURE=designed``), the flow's own reports at SS, hold at FF:

=====================================================  =======  =======  ==============  ==============
change                                                 setup    hold     ports (181)     scan ports (23)
=====================================================  =======  =======  ==============  ==============
r10's flow (f9e2f5a), rebuilt                          +11.5    +14.5    312.4 to 327.1  (not read)
slew bound, scan ends as port registers                +12.4    +11.4    315.9 to 342.7  308.0 to 346.6
port small gates hung on the tap itself                +17.6    +14.2    292.2 to 344.7  307.8 to 358.3
port small gates on branches of their own, port        +13.6    +14.1    319.0 to 353.9  317.2 to 345.4
branches sized by their driver
port leaves kept at BUFx4 or ICGx3                     +10.5    +14.4    322.4 to 335.0  319.8 to 346.2
a late small gate at its largest size gets a branch    +13.3    +14.5    322.0 to 353.8  318.2 to 359.5
port leaves sized on the extracted routes, not on the  +16.0    +13.2    319.6 to 329.3  313.0 to 344.9
global routes (75558f8)
a gate below a gate copy is never moved (9c7ffe1)      +10.6    +7.2     322.5 to 330.5  320.8 to 346.4
=====================================================  =======  =======  ==============  ==============

The balancing's own listings showed two faults. Growing every leaf of one
gate copy's branch, all of them port leaves, loaded the copy and made them
all later, round after round, up to BUFx24; such a branch is now sized by its
driver. And leaves that the global routes showed 10 to 20 ps early, and that
the rounds therefore shrank to BUFx2, came out 15 to 20 ps late once routed:
a weak leaf's delay follows its wires too closely for any estimate before
routing. So port leaves stay at BUFx4 or ICGx3 or larger, and the route stage
sizes them in three passes on the extracted routes instead of on the global
routes; each pass routes in detail, extracts, sizes one round, legalizes and
routes the changed nets again (54, 35 and 38 nets). The runs differed from
one another by more than their changes explain, which is why the last one
measures after routing.

On the layout of 75558f8 (with the fault described below),
``signoff run ... --only clocks,power,slack``::

  PASS  slack        42 of 42 items passed, 692 s
  PASS  power        4 of 4 items passed, 1053 s
  PASS  clocks       16 of 16 items passed, 1371 s
  figures: power_mw=142.64 period_ns=0.709 setup_slack_ns=0.020399 hold_slack_ns=0.012717

Routed layout of 75558f8
------------------------

::

  cts: hold repair added 2707 cells
  global_route: hold repair added 1917 cells
  route: port registers clock arrival mean 324.8 ps, 319.6 to 329.3 ps over 181 pins
  route: scan port registers clock arrival mean 328.0 ps, 313.0 to 344.9 ps over 23 pins
  route: phase table clock arrival mean 339.3 ps, 339.3 to 339.3 ps over 1 pins
  route: frame buffer clock arrival mean 328.9 ps, 313.2 to 348.2 ps over 8 pins
  route: ring node clock arrival mean 141.0 ps, 138.3 to 147.4 ps over 219 pins
  route: taps' mean sink arrivals 310.0 to 329.0 ps, spread 19.0 ps
  route: extracted, setup WNS 16.0 ps, TNS 0.0 ps, hold 13.2 ps, hold TNS 0.0 ps
  fast: hold 13.2 ps, hold TNS 0.0 ps

The memories' arrivals and the windows that their paths allow are in the
plan, section Clocks; every memory lies inside its window, with 5.6 to 15.1
ps to spare on the late (hold) side. No memory clock buffer stands more than
2.3 um from its pin. The default build of 96d82f3 from a new build folder
gave the same routed DEF.

ECO
---

The first ECO on this database ended its detailed route with 140 markers on
M6 over the new logic south-east of the sequencer, and extraction stopped on
the shorts. Two more routes from the same wires left 76 and then 59. Since
5160640 the nets at the markers (clock nets aside) lose their wires and get
new global routes before the next route; the second route then ended with
none. The ECO stage's own timing::

  eco_timing: slow corner, setup 11.1 ps, hold 40.5 ps
  eco_timing: fast corner, setup 200.4 ps, hold 12.4 ps
  eco_timing: port registers clock arrival mean 324.9 ps, 319.6 to 329.3 ps over 181 pins
  eco_timing: taps' mean sink arrivals 310.0 to 333.9 ps, spread 23.9 ps
  eco_timing: frozen registers' clock arrival moved by 14.0 ps at most (gen_lane[0].u_lane.u_updater.weight[10]$_DFFE_PP_/CLK), 1070 of 25936 by more than 2 ps
  eco_timing: 192 new clk registers under fourth_south arrive 26.5 to 58.8 ps from its frozen registers' mean of 326.9 ps
  eco_timing: 96 new ring_clk registers under ring_clk arrive -11.0 to 8.8 ps from its frozen registers' mean of 140.2 ps
  fast: hold 8.1 ps, hold TNS 0.0 ps

Both of the ECO's clock targets stay missed (2 ps and 30 ps), and worse than
in r10 (9.7 ps and 25.4 to 51.4 ps); no new attempt at them was made here.

Clock power
-----------

Sign-off's power check lists each instance's power on the workload
(``power/instances.tsv``) and the clock network's cells. Summed by kind on
the layout of 75558f8 (10.29 mW in all): leaves 6.55 mW (internal 2.42,
switching 4.13, most of it the flops' clock pins), gate copies 1.01, branch
buffers 0.95, trunk and taps 0.90, small gates 0.39, memory buffers, pads
and the clock point 0.49. With every gate closed, a timer's estimate of the
ungated part alone is 3.5 mW. The attempts, each a whole route stage and
sign-off's power check:

=====================================================  ==========  ==============  ======  =====
attempt                                                clock (mW)  ports (ps)      setup   hold
=====================================================  ==========  ==============  ======  =====
designed structure, 75558f8                            10.29       319.6 to 329.3  +16.0   +13.2
leaves one size smaller (BUFx3, x5, x6f by load) and   9.55        344.8 to 351.2  +15.1   +13.5
ICGx3 gate copies
leaves of up to 32 flops (BUFx4, x6f, x8 by load)      9.50        331.9 to 360.6  +14.4   +8.3
leaves two sizes smaller (BUFx2, x4, x5), port leaves  9.49        335.5 to 349.8  -8.6    +3.3
as before
=====================================================  ==========  ==============  ======  =====

Setup is at SS and hold at FF, from the flow's own reports. Smaller leaves
cut the leaves' power by 0.63 mW and the smaller gate copies by 0.05 mW;
leaves of 32 flops cut the leaves' power by 0.57 mW and the gate copies' by
0.11 mW; leaves two sizes smaller cut the leaves' by 0.69 mW. None of the
three reaches 9.4 mW, and each put the port registers later than release
1.1's 340 ps, since slower leaves raise the target that the latest tap sets.
Leaves of 32 flops also spread the port registers over 28.7 ps and left
hold at +8.3 ps, and leaves two sizes smaller missed setup and left +3.3 ps
of hold. So the designed structure keeps its 10.29 mW (7.3% below release
1.0's 11.10 mW), and the bound stays in ``signoff/pending`` with that figure.
What limits it is the leaves: the flops' clock pins and the leaf wires take
about 4 mW that no structure above them changes, and the leaf buffers'
internal power can fall only as far as their delay may rise.

Equivalence
-----------

Our own equivalence check on the designed structure (``tools/equiv.sh``,
four to six threads):

=======================================================  ==================================  =======
job                                                      verdict                             time
=======================================================  ==================================  =======
from any power-up, gate copies refused                   no answer: designs differ from      848 s
                                                         some power-up
from any power-up, gate copies allowed                   the same                            848 s
settled after four ticks                                 the same                            857 s
registers paired by name, gate copies allowed            no answer: 46,821 registers         880 s
                                                         without partner
from the resets, gate copies refused, 900 s              budget used up                      901 s
from the resets, gate copies refused, 3000 s             budget used up, 32,207 registers    2,593 s
                                                         without partner
from the resets, gate copies allowed, 3000 s             the same                            2,692 s
from the resets, gate copies allowed, each clock's       stopped, to free the cores for the  660 s
ticks counted                                            runs below
netlist against the netlist with each copy on its        EQUIVALENT (exit 0), strict,        under
gate's enable nets, registers paired                     register by register                2 min
folded netlist from any power-up, 900 s                  budget used up, no relation found   900 s
                                                         between the registers
folded netlist from the resets, 900 s                    the same                            900 s
=======================================================  ==================================  =======

From any power-up the copies cannot match: each copy's latch powers up on its
own, so two copies of one gate can clock their registers apart on the first
edge, which the RTL's single gate cannot. Timing repair had also rebuilt some
copies' enable logic (an OR2 in place of the gate's buffered net), so the
copies' enables could not be matched by tracing buffers. Since commit fc615af
the check proves each copy's enable equal to its gate's, register by
register, and folds the copies into their gates; the 205 copies of 8 gates
pass that proof. On the layout of 75558f8 the folded netlist's proof against
the RTL still ended without an answer at 900 s, where release 1.0's tree
took 45 to 90 s, so the copies were not the whole cause: the next section
gives the fault behind it.

Fault found by the equivalence check
------------------------------------

With the gate copies folded, our own proofs of the layout of 75558f8 still
ran out of their budget, where release 1.0's tree took 45 to 90 s. Netlists
written at points of the clock-tree stage located the cause: the tree alone,
the tree with scan stitched again, and the tree with its first balancing and
the new chains all proved in 33 to 43 s, and the stage's netlist after the
second balancing, of the port registers, did not. That balancing had given
``clockgate$_441``, a small gate below the map unit's gate and late at its
largest size, a branch buffer of its own on the tap, and so took it off its
parent gate: its registers no longer saw the map unit's enable. The bench on
the netlist and the sign-off command's own equivalence had passed on that
layout, and its RTL check had failed with differences that it put down to
undecided registers. Since 9c7ffe1 only a gate on an ungated branch moves.
On the layout of 9c7ffe1::

  equiv: gate copies' enables, exit 0
  equiv: mode replace, exit 0 after 40 s
  equiv: mode reset, exit 0 after 48 s
  equiv-probe: the changed gate was found, with a counterexample in difference.vcd
  ECO: mode replace, exit 0 after 30 s; mode reset, exit 0 after 32 s
  check_eco_moves: 118543 standard cells in the frozen layout, fill aside: 0 moved, 0 resized, 169 removed, 0.14% against 3%

A whole sign-off run of the layout of 75558f8 (``signoff run``, not
recorded, 4,840 s) passed 27 checks and failed two: rtl (nine memory clock
inputs behind gate copies that it pairs with no RTL gate, and the registers
of the fault above) and record (cell area, wire length and the count of
exceptions against release 1.0's record, which the recorded run of release
1.1 replaces). The configurations now list the transform's and the updater's
clock gates as retimed, with their reason. On the layout of 9c7ffe1::

  PASS  slack        42 of 42 items passed, 656 s
  PASS  rtl          7 of 7 items passed, 895 s
  PASS  clocks       16 of 16 items passed, 1207 s
  figures: period_ns=0.709 setup_slack_ns=0.0151 hold_slack_ns=0.0138
  PASS  power        4 of 4 items passed, 742 s
  figures: power_mw=142.62 (clock network 10.28 mW)

Routed layout and ECO of 9c7ffe1
--------------------------------

::

  cts: hold repair added 2686 cells
  global_route: hold repair added 1902 cells
  route: port registers clock arrival mean 326.9 ps, 322.5 to 330.5 ps over 181 pins
  route: scan port registers clock arrival mean 327.9 ps, 320.8 to 346.4 ps over 23 pins
  route: phase table clock arrival mean 340.5 ps, 340.5 to 340.5 ps over 1 pins
  route: frame buffer clock arrival mean 329.6 ps, 314.9 to 348.2 ps over 8 pins
  route: ring node clock arrival mean 140.9 ps, 138.2 to 147.5 ps over 219 pins
  route: taps' mean sink arrivals 311.4 to 330.9 ps, spread 19.4 ps
  route: extracted, setup WNS 10.6 ps, TNS 0.0 ps, hold 13.8 ps, hold TNS 0.0 ps
  fast: hold 7.2 ps, hold TNS 0.0 ps
  eco: detailed route 1 ended with 0 markers
  eco_timing: slow corner, setup 4.8 ps, hold 37.9 ps
  eco_timing: fast corner, setup 192.5 ps, hold 10.7 ps
  eco_timing: frozen registers' clock arrival moved by 14.9 ps at most (gen_lane[0].u_lane.u_updater.weight[0]$_DFFE_PP_/CLK), 1056 of 25936 by more than 2 ps
  eco_timing: 192 new clk registers under fourth_south arrive 28.4 to 57.1 ps from its frozen registers' mean of 326.1 ps
  eco_timing: 96 new ring_clk registers under ring_clk arrive -6.2 to 9.4 ps from its frozen registers' mean of 140.1 ps
  fast: hold 13.0 ps, hold TNS 0.0 ps

The layout's pictures, ``runs/routed_designed.png`` and
``runs/clock_tree.png``, are of this commit.
