ECO clock point, and the recorded sign-off run of release 1.1
==============================================================

This record covers the CI fault of the last landing, the attempts at release
1.1's two clock targets for the ECO, and the recorded ``make signoff`` of
both designs in a fresh clone of commit 9fa7d61, whose ECO failed its own
sign-off goal of no resized frozen cell, so that its record is not
committed.
The frozen design is the one of run record r12: nothing that builds it
changed, and its stage folders carry the same input hashes.

CI
--

The CI run of the last landing stopped after 5 s: ``python3`` first on its
PATH was an interpreter without pytest, so the model's tests could not start,
though CI had installed ``python3-pytest`` for the system's interpreter. The
unit checks now run ``$(PYTHON)`` as the model's tests already did, and
``.ci/run`` sets ``PYTHON=/usr/bin/python3``, the interpreter that its
packages go to (commit ae3a9e4). A user's ``make signoff`` needs the same: a
Python 3 with pytest and NumPy, named by ``PYTHON`` where ``python3`` is
another one. ``make test`` in a fresh clone of commit 365412f with an empty
``build/`` and ``PYTHON=/usr/bin/python3``, as CI runs it, passed here in
1,511 s; that is our own run, not CI's.

Why the frozen registers move
-----------------------------

On the ECO of r12 the frozen register that moved most,
``u_updater.weight[0]``, has the same clock path in both layouts, cell for
cell and fan-out for fan-out. Two of its nets read more capacitance after the
ECO (extracted, slow corner)::

  frozen:  u_icg_east_south_2/GCLK   9 loads  23.8 fF  slew 81.9 ps   92.8 ps
           clockgate$_365/GCLK       6 loads  10.3 fF  slew 43.3 ps   70.8 ps   register at 374.7 ps
  ECO:     u_icg_east_south_2/GCLK   9 loads  27.1 fF  slew 92.5 ps   97.9 ps
           clockgate$_365/GCLK       6 loads  13.4 fF  slew 52.3 ps   78.2 ps   register at 389.9 ps

The first net's wires are byte for byte the same in both DEFs; the second
has a few short jogs on M5 and M6 that the detailed router made to let new
wires past. On the ECO of commit 9fa7d61, eight of the 2,349 frozen clock
nets keep their pins and change their wires (the three that were read, by
such jogs), and 22 gain more than 0.5 fF, up to 3.0 fF with unchanged
wires. The frozen registers' arrival thus moves mainly by the
coupling capacitance of the new wires routed beside the frozen clock nets in
the south-east, where the late change's logic lies, and a little by the
router's jogs.

Attempts at the ECO's clock targets
-----------------------------------

Each attempt is one ECO stage on the frozen database of r12, figures from its
own extracted timing session (slow corner; hold at the fast corner).

=====  ==================================================  ============  ======  =================  ===============
run    what changed, against the one before                frozen moved  >2 ps   new clk registers  setup, hold
=====  ==================================================  ============  ======  =================  ===============
r12    (9c7ffe1) clock point as frozen: 32 spare gates,    14.9 ps       1,056   28.4 to 57.1 ps    +4.8, +10.7 ps
       BUFx16f, new ungated registers on BUFx4 buffers
       at their registers' centre
A      free spares to the tie, BUFx6f buffers beside the   14.7 ps       1,265   12.9 to 31.8 ps    +5.7, +12.0 ps
       clock point; frozen clock nets under dont_touch
       through both routers
B      A, and the new gates on ICGx5 for ICGx3             12.3 ps       1,159   14.0 to 34.3 ps    +10.2, +11.5 ps
C      A, and the clock point's buffer on its LVT twin     13.0 ps       1,230   -9.1 to 10.4 ps    +8.6, +11.7 ps
D      C without dont_touch on the frozen clock nets       13.0 ps       1,230   -9.1 to 10.4 ps    +8.6, +11.7 ps
E      D, and the 1,284 nets routed again at twice the     stopped                                  -29.0 ps after
       spacing on M2 to M7                                                                          repair
F      D without the LVT swap (A without dont_touch)       14.7 ps       1,265   12.9 to 31.8 ps    +5.7, +12.0 ps
=====  ==================================================  ============  ======  =================  ===============

* The clock point drove 82 fF: 66 fF were the 32 spare gates' clock pins
  (2.1 fF each), 14 fF wire, with the new ungated registers' buffers at
  their registers' centre, and the rest those buffers' pins. With the eight
  free spares moved to the tie and the buffers beside the clock point, it
  drives 62 fF with 6.7 fF of wire.
* In A the new gated registers still arrived up to 31.8 ps late (the 48
  ungated ones 12.9 to 21.3 ps): the clock point took 103 ps from a tap slew
  of 104 ps, and each new gate 73 ps.
* B's ICGx5 took 72.8 ps with 11.8 fF where the ICGx3 took 73.1 ps with
  10.5 fF: the gate's delay is its own, not its load's. Not kept.
* C's LVT buffer, of the same footprint and input pin, brings the new
  registers to -9.1 to 10.4 ps of the frozen registers under their tap,
  within release 1.1's 30 ps. Its only frozen change is that one cell's
  master: ``check_eco_moves`` reports 0 moved, 1 resized, 169 removed
  (0.14%, within the late change's 3%). The ECO's sign-off configuration,
  however, sets a goal of no resized frozen cell, and the recorded run below
  failed that goal; the goal stays, so the swap was taken out again (F).
* D gave the same figures as C to the tenth of a picosecond: dont_touch on the
  frozen clock nets keeps neither router from jogging them (six frozen clock
  nets were jogged in r12 without it, eight in A with it). D is commit
  9fa7d61.
* F is D without the LVT swap, that is A without dont_touch, and gives A's
  figures to the tenth of a picosecond: frozen registers moved by up to
  14.7 ps (1,265 by more than 2 ps: 926 of ``clk`` and 339 of ``ring_clk``,
  1,127 of them at x of 150 um and more and y of 50 um and less), new
  ``clk`` registers 12.9 to 31.8 ps after the frozen mean under their tap
  (gated 16.7 to 31.8 ps, ungated 12.9 to 21.3 ps), setup +5.7 ps, hold
  +12.0 ps, and +12.8 ps in the fast corner's own session. It moves and
  resizes no frozen cell and removes 169. F is commit 99b219c.
* E's first detailed route ended with 12,264 markers, and the second, after
  2,946 nets went back to global routing, began with 112,178 violations and
  stood at 48,902 after its fourth pass. It was stopped and not kept.

On D the registers that move by more than 2 ps are 891 of ``clk`` and 339
of ``ring_clk``, all but seven at x of 150 um and more and y of 50 um and
less, where the late change's logic is routed.

On D and on F the ECO's own checks passed: the move count (F: 0 moved, 0
resized, 169 removed), the target check, the equivalence of the routed ECO
netlist to the patched RTL from any power-up (43 s on D, 40 s on F) and from
the resets (41 s, 40 s) with the gate copies folded, and the gate-level
reset and scan-shift simulations.

The new gated registers' 30 ps stays missed at 31.8 ps after three
attempts that resize no frozen cell or that were not kept: r10's BUFx24
clock point with ICGx5 spares in the frozen tree (stopped), B's ICGx5 new
gates (no gain), and C's LVT clock point as an ECO (met, but it resizes a
frozen cell against the ECO's goal). What limits it is the clock point's
load of 24 gates' clock pins on a regular-threshold BUFx16f; the next step is
the LVT buffer in the frozen tree itself (plan, section Clocks), which needs
the frozen design built and signed off again.

The frozen registers' 2 ps stays missed after three attempts: double spacing
on the frozen clock nets in r10 (stopped), dont_touch on them (no effect),
and double spacing on the ECO's nets (E, stopped). What limits it is the
coupling of the late change's wires to the clock nets in the south-east; a
fourth attempt would keep the new logic's routes out of a band around those
nets, or route the tree's leaves there on layers that the new logic does not
use.

Recorded sign-off run
---------------------

``git clone`` of commit 9fa7d61 into a new folder beside the project, with
``build/`` a link to an empty folder, then ``make signoff
PYTHON=/usr/bin/python3`` (the record flags are the default), started at
21:40 UTC. It rebuilt both designs from the committed files. The frozen
design's routed DEF is byte for byte the one of run record r12 (route folder
``route-8ae51825d97704e1``, the same input hash). Our own checks on it: the
route and target checks (``check_targets: all targets met``; port registers
spread 8.0 ps, ``ring_clk`` port registers 9.3 ps), the equivalence of the
routed netlist to the RTL from any power-up and from the resets with the gate
copies' enables proved first (all EQUIVALENT), and the gate-level reset and
scan-shift simulations with their two probes, which fail as they must. The
sign-off command, version 1.6d, then gave::

  PASS  slack        42 of 42 items passed, 1326 s
  PASS  clocks       16 of 16 items passed, 2206 s
  PASS  exceptions   3 of 3 items passed, 2205 s
  PASS  rtl          7 of 7 items passed, 3532 s
  PASS  drc          3 of 3 items passed, 4185 s
  PASS  mutants      2 of 2 items passed, 4349 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS augite_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +15.1 ps (``func``, SS, in the updater's divider), hold
+13.8 ps (``func``, FF, a frame buffer's write data) and +42.4 ps at SS;
``clock_latency_ns`` 0.3248 against 0.3975 in release 1.0, clock skew
105.4 ps, port skew 23.4 ps; power 142.62 mW at the typical corner on the
workload, of which the clock network 10.28 mW (release 1.0: 144.28 and
11.10 mW), flops 24.90 mW, other logic 11.80 mW and memories 95.64 mW. The
exceptions check passes with no note of a false path inside one clock.

The ECO's part of the same run built the ECO of commit 9fa7d61 (attempt D,
figures as in the table above, and +7.0 ps of hold in the fast corner's own
session, at a frozen scan path). Our own checks on it passed: the unit
checks of the move count, the move count itself (0 moved, 1 resized, 169
removed), the target check, the equivalence to the patched RTL in both modes
and the gate-level simulations. The sign-off command then gave::

  PASS  frozen       5 of 5 items passed, 284 s
  PASS  bench        15 of 15 items passed, 1363 s
  PASS  slack        42 of 42 items passed, 1682 s
  PASS  clocks       16 of 16 items passed, 2971 s
  PASS  rtl          7 of 7 items passed, 3446 s
  PASS  drc          3 of 3 items passed, 4663 s
  PASS  mutants      2 of 2 items passed, 4777 s
  FAIL  goals        10 of 11 items passed, 0 s
          fail cells_resized: 1 (at most 0)
  SIGNOFF FAIL augite_cfr_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

with setup +12.9 ps and hold +13.0 ps over all corners and 142.79 mW. The
whole run took 2 h 44 min and ended with exit status 2. Since the ECO failed,
the figures that it wrote to ``runs/signoff.csv`` are not committed; the
record stays release 1.0's until a recorded run passes for both designs.

On the ECO of commit 99b219c (attempt F), ``signoff run ... --only
frozen,goals`` from the patched copy passed the frozen check (5 of 5, with
the 169 removed cells listed as exceptions) and the goals ``cells_moved`` 0
and ``cells_resized`` 0. That partial run still ends in SIGNOFF FAIL: its six
other goals (the bench's cycle counts and the die's size) have no figure when
the bench and size checks do not run. It is no sign-off; the recorded run of
both designs is still to be made.
