map_ready on clock edges, as an ECO of the frozen design
========================================================

``map_ready`` was gated by the core reset synchronizer's output, which
``rst_n`` sets at once, so the port fell between ``clk`` edges when the reset
was asserted. Commit 4390952 gates it by ``core_reset``, the flop after the
synchronizer, and adds the testbench run ``reset_in_cycle``, which fails on
the old RTL at all six reset points of the cycle and passes on the new one.
This record covers how the change reached the layout, the release 1.0 clock
build, and the checks and sign-off runs that followed.

A new run of the frozen design
------------------------------

The first try was a new run from the changed RTL. Synthesis gave 97,560
cells against 98,088, with the arithmetic mapped anew, so placement and the
clock tree came out different. The taps' loads moved (``east_middle`` 341
leaves against 276, ``fourth_south`` 276 against 173), the balancing padded
the light taps to the heaviest, and the port registers ended 27.3 ps apart.
The latest of them hung on one port leaf that the clock-tree stage had
padded as early and that routed late (``clk_leaf_826``, 375 ps). Taking out
such pads at the route stage did not converge either::

  route: port registers clock arrival mean 356.2 ps, 348.5 to 375.8 ps over 181 pins   new run
  route: port registers clock arrival mean 336.1 ps, 326.5 to 356.5 ps over 181 pins   pads out at the route stage
  route: port registers clock arrival mean 347.0 ps, 330.1 to 357.7 ps over 181 pins   pads out in both stages
  fast: hold -0.9 ps, hold TNS -0.9 ps                                                  pads out in both stages

Neither flow change was kept. A change after the layout is closed belongs on
the routed database, so the frozen design now gets it as an ECO (commits
719cc37 and 3703e89): the layout's synthesis takes ``eco/map_ready.patch``
back, rebuilds the netlist and, through routing, the DEF of run record r12
byte for byte (sha1 2c4a898d), and the mend stage copies the changed cone
in with the ECO stage's scripts.

=============================  =========  ===============  ======  ============  ==========  =======
layout                         cells      port registers   spread  setup (slow)  hold, fast  result
=============================  =========  ===============  ======  ============  ==========  =======
r12 (routing stage)            111,187    322.5 to 330.5   8.0     +10.6         +7.2        kept
new run                        112,111    348.5 to 375.8   27.3    +5.7          +6.3        dropped
new run, pads out at route     112,082    326.5 to 356.5   30.0    +9.9          +5.9        dropped
new run, pads out everywhere   111,967    330.1 to 357.7   27.6    +11.0         -0.9        dropped
r12 with the mend stage        111,186    322.5 to 332.6   10.1    +10.6         +7.2        kept
=============================  =========  ===============  ======  ============  ==========  =======

Port register arrivals in ps at the slow corner; hold in ps from the fast
corner's own timing session. With the mend, ``core_reset`` is a port register
(it now launches ``map_ready``); it arrives at 332.6 ps.

The mend stage
--------------

::

  eco_cones: 1 changed compare points (0 found by simulation alone), 0 new registers, 0 new clock gates
  eco_cones: 1 new gates, 1 nets reused from the routed netlist, 0 clock connections
  eco: 1 new cells, 1 changed endpoints, 2 dead gates removed
  eco: 1 new cells placed, 0 in the reserve, 0 on spares, 0.3 um at most from their targets
  eco: 4 nets routed again
  eco: 0 router violations with the fill
  eco_timing: slow corner, setup 10.6 ps, hold 41.6 ps
  eco_timing: fast corner, setup 192.5 ps, hold 13.8 ps
  eco_timing: through the new cells, setup 60.2 ps, hold 72.9 ps
  eco_timing: frozen registers' clock arrival moved by 0.7 ps at most (...u_stage6.u_line_a.line[51][7]$_DFF_P_/CLK), 0 of 25940 by more than 2 ps
  check_targets: clk_port_spread 10.1ps 21ps PASS

The new gate is an AND2x4 from the ready flop's true output and
``core_reset``'s QN, beside the port's output buffer. Our equivalence check
proves the mended routed netlist equal to the new RTL from any power-up and
from the resets, and its probe still finds a changed gate. The scan shift
and four-state reset runs pass on it, and their probes fail as they must.

The late change on the mended database
--------------------------------------

The late change's first runs on the mended database took their cones from
the synthesis of the new RTL with the four step sizes, against the new RTL's
synthesis and then against the layout's. That synthesis maps the logic anew,
so the cones reused 195 routed nets instead of 229 and needed 586 gates
instead of 577. Repair ended at -4.7 and -4.2 ps of setup, the first
detailed route with 100 markers, and both runs were stopped. The ECO now
takes its cones from the patch on the layout's RTL (``map_ready`` change
taken back), whose synthesis is byte for byte the one of the ECOs in run
record r13, and compares it with the layout's synthesis (commit a41bcde). It
finds the same 489 compare points and builds the same 577 gates, and the
frozen design's new gate stays. The new RTL's synthesis with the patch is
still the netlist that sign-off and the equivalence proof use.

======================================  =============  =============
figure (ECO stage's timing)             r13, 99b219c   r14, 3951f53
======================================  =============  =============
setup, slow corner                      +5.7 ps        +1.9 ps
hold, fast corner's own session         +12.8 ps       +12.6 ps
frozen registers' clock moved by        14.7 ps        17.5 ps
frozen registers moved by over 2 ps     1,265          1,203
new ``clk`` registers against the tap   12.9 to 31.8   12.8 to 31.3
cells moved, resized, removed           0, 0, 169      0, 0, 169
router markers after the first route    0              0
======================================  =============  =============

The worst setup path is the late change's own, ``u_updater.weight[2]`` into
``scale_low[24]`` through the new select (+1.9 ps); repair ended at -4.3 ps
before routing, against +5.0 ps on r13's database, though the cones are the
same. Our own checks pass on the ECO: its netlist is proved equal to the
patched RTL from any power-up and from the resets, the scan shift and reset
runs pass, the move check counts 0 moved and 0 resized of 118,542 frozen
cells and 169 removed (0.14%), and the target check passes (``clk`` port
registers 322.6 to 333.7 ps, ring node 133.9 to 151.0 ps).

Release 1.0's clock structure
-----------------------------

``make route CLOCK_STRUCTURE=builder`` stopped at the clock-tree stage:
the clock report and the route stage's port-leaf passes took a cell named
``clk_root`` as the mark of the designed structure, and the builder's centre
buffer has that name. Both now read ``CLOCK_STRUCTURE`` (commit 1bee272), and
the builder's structure routes with the current flow and RTL::

  cts: hold repair added 8899 cells
  global_route: hold repair added 3124 cells
  route: 0 router violations with the fill
  route: 0 unrouted nets
  cells: 119285 placed, SLVT 15.2% (18184), LVT 22.3% (26648)
  route: port registers clock arrival mean 377.7 ps, 365.7 to 382.5 ps over 181 pins
  route: extracted, setup WNS 17.1 ps, TNS 0.0 ps, hold 12.5 ps, hold TNS 0.0 ps

That build came before the mend stage, from the new RTL, and went no further
than routing.

The recorded sign-off run
-------------------------

``make signoff PYTHON=/usr/bin/python3`` ran in a fresh clone of commit
7ee64bc with ``build/`` empty. The flow rebuilt the routing stage's DEF of
r12 byte for byte and the mend stage as above, and our own checks of the
frozen design passed (``check_route`` and ``check_targets: all targets
met``, equivalence from any power-up and from the resets, the probe, scan
shift and four-state reset). The sign-off command gave::

  PASS  slack        42 of 42 items passed, 2230 s
  PASS  bench        15 of 15 items passed, 2461 s
  PASS  clocks       16 of 16 items passed, 3681 s
  PASS  power        4 of 4 items passed, 3972 s
  PASS  rtl          7 of 7 items passed, 4247 s
  PASS  gatesim      22 of 22 items passed, 5895 s
  FAIL  equiv        5 of 6 items passed, 6456 s
          fail macros: 9 of 2113 macro inputs differ from the synthesised netlist: gen_lane[0].u_lane.u_updater.u_phase.u_macro/clk, ...
          note: 5 registers of the final netlist have no partner: gen_lane[0].u_lane.u_transform.u_clock_gate.u_icg_second_south_1, ...
  PASS  drc          3 of 3 items passed, 7456 s
  PASS  mutants      2 of 2 items passed, 7458 s
  SIGNOFF FAIL augite_cfr (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The nine inputs are the clock pins of seven transform memories and the phase
table, which take their clock from four copies of the transform's and the
updater's clock gates. The equiv check compares the final netlist with
``files.synth``, now the synthesis of the current RTL, while the layout
comes from the layout's synthesis, and it found no partner for the copies.
On r13's run, where both were the same synthesis, the check passed. The
ECO's layout has the same copies and the same kind of pairing (the current
RTL's synthesis against a layout of the layout's RTL), and
``signoff run signoff/augite_cfr_eco.toml --only equiv`` on the ECO of CI's
clone passed 6 of 6. The ECO's configuration differs in one respect: its
``[frozen]`` table names the layout that it starts from. A trial copy of the
frozen design's configuration with such a table, naming the routing stage's
DEF and allowing the two removed gates, passed equiv 6 of 6 and frozen 5 of 5
on the same clone. Commit d9e04dd makes that the configuration (``make
final`` copies the start layout), and ``signoff run --only equiv,frozen``
on CI's clone brought to that commit gave::

  PASS  frozen       5 of 5 items passed, 372 s
          note: placement: frozen.except allows 2 changes
  FAIL  equiv        6 of 7 items passed, 425 s
          fail pending/macros: nothing fails under the pending row augite_cfr:equiv:macros: remove the row

Every item of the check passed, and the one failure is the pending row for
the macros, which the commit after d9e04dd removes. That is a partial run. The rtl check, which proves the same final netlist
against the RTL, passed in the whole run.

The other figures repeat r13's: setup +15.1 ps and hold +13.8 ps over all
corners, ``clock_latency_ns`` 0.3248, ``port_skew_ns`` 0.0234, 142.62 mW in
all with 10.28 mW of clock power, IR drop 2.11%, mutants 28 of 30 and
control mutants 20 of 20. In the ECO's part our own checks passed, and the
sign-off command had passed lock, size, structure, design, placement,
crossings, frozen (5 of 5), bench (16 of 16), lvs and grid, with nothing
failed, when the run was stopped after 1,389 s of it to land this work. No
record is committed, and the recorded run is to be made again with the new
configuration. ``.ci/run`` with an empty ``HOME`` in another fresh clone of
7ee64bc passed in 1,995 s beside it; an earlier clone of 2936744 stopped at
``eco-final``, which copied the patched synthesis without waiting for it.

Not checked
-----------

* ``core_reset`` samples the synchronizer's output, which ``rst_n`` sets
  asynchronously, and now drives ``map_ready`` through one gate. An
  assertion close to a ``clk`` edge can leave that flop metastable, and the
  port with it. No check measures this.
* The testbench's check that ``map_ready`` holds until the next edge assumes
  a simulation without delays. On a netlist with delays every change would
  look as if it came between edges.
* The ECO's setup (+1.9 ps) is below its repair margin of 5 ps; sign-off's
  own figure for this ECO is not known yet.
