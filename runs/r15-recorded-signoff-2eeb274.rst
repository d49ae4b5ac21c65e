Recorded sign-off run of commit 2eeb274
=======================================

``make signoff PYTHON=/usr/bin/python3`` ran in a fresh clone of commit
2eeb274 with ``build/`` empty. It is the recorded run that run record r14
asked for, with the frozen design's configuration naming its start layout.
The ECO ended in SIGNOFF PASS. The frozen design ended in SIGNOFF FAIL on
one item of the equiv check, which a run of that check alone, on the same
files, passes.

The build
---------

The flow rebuilt the routing stage's DEF byte for byte (SHA-1 2c4a898d, as
in run records r12 and r14), the mend stage and the ECO stage with the
figures of run record r14. Our own checks passed for both designs::

  check_route: 0 unrouted nets, 0 router violations, setup 10.57 ps, hold 13.76 ps, fast-corner hold 7.23 ps
  check_targets: all targets met
  equiv: mode replace, exit 0 after 60 s
  equiv: mode reset, exit 0 after 66 s
  gate-sim-probe: both bad cases failed as they must
  check_eco_moves: 118542 standard cells in the frozen layout, fill aside: 0 moved, 0 resized, 169 removed, 0.14% against 3%
  eco_timing: frozen registers' clock arrival moved by 17.5 ps at most (...u_updater.weight[7]$_DFFE_PP_/CLK), 1203 of 25936 by more than 2 ps
  eco_timing: 192 new clk registers under fourth_south arrive 12.8 to 31.3 ps from its frozen registers' mean of 326.1 ps

Scan shift and the four-state reset run passed on both routed netlists, and
the ECO's equivalence passed from any power-up and from the resets.

The frozen design
-----------------

::

  PASS  frozen       5 of 5 items passed, 547 s
  PASS  rtl          7 of 7 items passed, 5812 s
  PASS  gatesim      22 of 22 items passed, 6681 s
  FAIL  equiv        5 of 6 items passed, 6683 s
          fail macros: 9 of 2113 macro inputs differ from the synthesised netlist: gen_lane[0].u_lane.u_updater.u_phase.u_macro/clk, ...
          note: 5 registers of the final netlist have no partner: gen_lane[0].u_lane.u_transform.u_clock_gate.u_icg_second_south_1, ...
  PASS  mutants      2 of 2 items passed, 7728 s
  SIGNOFF FAIL augite_cfr (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The failure is the one of the recorded run of 7ee64bc (run record r14): four
clock-gate copies that clock seven transform memories and the phase table
found no partner, so the memories' clock pins could not be compared. The
start layout in the ``[frozen]`` table did not change it. We then ran the
equiv check alone on the clone's build, with the same configuration and
files, three times, the last with the pending row below::

  signoff run signoff/augite_cfr.toml -j 2 --only equiv   PASS  equiv  6 of 6 items passed, 194 s
  signoff run signoff/augite_cfr.toml -j 4 --only equiv   PASS  equiv  6 of 6 items passed, 233 s
  signoff run signoff/augite_cfr.toml -j 4 --only equiv   PASS  equiv  6 of 6 items passed, 186 s
          note: nothing fails under the pending row augite_cfr:equiv:macros in signoff 1.6d: remove the row if its fault is mended

In these runs only the scan lockup latch is left without a partner, which
the ``[[inserted]]`` table allows. In the whole run the check ended after
6,683 s, just after the gate-level simulation check, but run beside that
check (``--only gatesim,equiv``) it passed as well, in 244 s. The same
netlists are therefore proved equal in partial runs and not in the whole
run, and nothing in the design or the configuration differs between them. We take this as
a fault of the sign-off command. The item stands in ``signoff/pending`` with
a reason that starts with ``tool:``, and ``make equiv`` stands in for it: it
proves each copy's enable equal to its gate's, folds the copies into their
gates and proves the result equal to the RTL from any power-up and from the
resets. A whole run of the frozen design now ends in SIGNOFF OPEN at best,
and ``make release``, in which no item may be open, cannot pass it.

The ECO
-------

::

  PASS  frozen       5 of 5 items passed, 481 s
  PASS  bench        16 of 16 items passed, 1758 s
  PASS  equiv        6 of 6 items passed, 6904 s
  PASS  mutants      2 of 2 items passed, 7500 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS augite_cfr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's own targets for the ECO are not met, as in run record r14:
frozen registers' clock moves by up to 17.5 ps against 2 ps, and the new
gated registers arrive up to 31.3 ps from the frozen ones under their tap
against 30 ps.

Figures
-------

Sign-off's figures, worst over corners, against the recorded runs before:

==================================  ================  =============  =============
figure                              r13, 9fa7d61      r14, 7ee64bc   this run
==================================  ================  =============  =============
frozen: verdict                     PASS              FAIL (equiv)   FAIL (equiv)
frozen: setup, hold (ps)            +15.1, +13.8      +15.1, +13.8   +15.1, +13.8
frozen: power, clock power (mW)     142.62, 10.28     142.62, 10.28  142.62, 10.28
frozen: IR drop                     2.11%             2.11%          2.11%
ECO: verdict                        FAIL (goal)       stopped        PASS
ECO: setup, hold (ps)               +12.9, +13.0      (not reached)  +6.5, +12.9
ECO: power, clock power (mW)        142.79, not read  (not reached)  142.79, 10.37
ECO: cells moved, resized, removed  0, 1, 169         (not reached)  0, 0, 169
==================================  ================  =============  =============

The ECO's setup fell from +12.9 to +6.5 ps with the new cones of run record
r14. Its worst path at the slow corner is the one that the ECO stage reports,
``u_updater.weight[2]`` into ``scale_low[24]``. Both designs caught 28 of 30
mutants and every control mutant, with 100% line and branch coverage. The
run wrote ``runs/signoff.csv``.

Not run
-------

* ``make release`` at a commit that holds this record was not started. The
  whole run took 4 h 42 min, and with the equiv item open it cannot end in
  SIGNOFF PASS for the frozen design.
* The whole run was not repeated to see whether the equiv failure comes
  back every time. Two whole runs (7ee64bc and this one) failed alike, and
  five partial runs of the check passed (one in run record r14, four here).
  The ECO's equiv check, run alone from its patched copy with the new
  pending file, passed 6 of 6 as in the whole run, so the row does not
  reach the ECO.
