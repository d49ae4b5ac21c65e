First full pass
===============

This is the first whole sign-off run that finished, on the layout rebuilt after
the misses of the first one (run record "First sign-off run") were fixed. The
layout was built at commit 5d90dca and rebuilt from clean folders at commits
69e7361 and d658977 with a byte-identical DEF. The run is ``signoff run
signoff/augite_cfr.toml -j 4`` with the constraints of commit 69e7361 and took
2 hours.

What changed since the first run
--------------------------------

The core logic and its clock gates now take ``rst_n`` from a flop after the
reset synchronizer, so the asynchronous assertion reaches flops only and no
gate enable (883 enables before). The scan stitcher always puts the ring flops
on chain 11, and ``scan_out[11]`` is timed against ``ring_clk`` in both modes,
which removes the chain tail's crossing and its hold miss. The lockup latch's
path into ``ring_clk`` is cut in ``func``. In ``shift`` the reset pins and the
crossings lost their hold checks, since nothing crosses while the chains
shift. The reset-pin synchronizer entry went from the crossing list, because
the reset entry already covers those synchronizers. IR drop is now fed at the
bumps (20 VDD and 20 VSS pads, 140 feed points a rail).

==========================  ==========================  ==========================
figure                      first run (e2f9ee9)         this run (5d90dca)
==========================  ==========================  ==========================
placed cells                116,320                     117,118
setup slack, worst mode     -393 ps (scan lockup)       +18.4 ps (func, SS)
hold slack, worst mode      -252 ps (shift, reset pin)  +0.06 ps (func, FF)
crossings                   3 of 6 items miss           pass
power                       not finished                144.0 mW (95.6 in memories)
static IR drop              not finished                VDD 2.68%, VSS 4.91%
DRC, router violations      not finished                0 and 0
mutants                     not finished                93% and 100%
==========================  ==========================  ==========================

Results
-------

The verdict was SIGNOFF FAIL. These checks passed: lock, size, design,
structure, placement, crossings, equiv, lvs, grid, coverage, bench,
electrical, parasitics, slack, corners, power, rtl, routing, macros, clocks,
gatesim, drc, mutants and goals. antenna, rebuilt, frozen, levels and faults
had nothing to judge. Five failed::

  FAIL  ir           fail drop/VSS: 4.9116 % (at most 3), 34.4 mV at
                     gen_lane[0].u_lane.u_transform.u_delay128_a.u_macro (130.81, 15.192)
  FAIL  exceptions   fail paths: 3 of 34 exceptions match no path in any mode:
                     set_false_path at constraints/shift.sdc:59, :65, :66
  FAIL  constrained  fail crossings/func: clk to ring_clk: no bound on the paths to
                     u_table_cdc.hold[51]$_DFFE_PP_/SI
  FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
                     fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns
  ERROR record       runs/signoff.csv has no row for augite_cfr

The IR miss is in the layout. Both rails peak at the two 128-sample register
files of the transform, which stand in one column at the south edge. There
the current reaches M6 only through M7 straps one track wide, every 28
three-track periods (5.4 um), and the VSS bumps of our assumed bump map lie
25 um north of that corner while the VDD bumps lie beside it. VDD is within
the limit at 2.68%. A layout with M7 straps every 7 periods was built from
the same RTL as an experiment (not committed) and its IR drop was run alone
(``--only ir``): VDD fell to 1.97% and VSS to 3.92% (27.4 mV), still at the
same register file. The straps help, but they are not enough on their own, so
the next layout needs more than the M7 change at that corner.

The other misses are in the constraints or the configuration. The lockup
latch's path needs the bound that the handshakes have
(``set_max_delay -ignore_clock_latency`` with the hold cut) instead of a full
false path. That bound changes the repair after the clock tree (118,290
cells, setup +16.0 ps), so it goes in with the next layout. The scan ports'
functional budgets are now given in the configuration. The shift hold cuts
that the exceptions check reports as unmatched were rewritten as a bound and
a hold cut on the reset pins (commit d658977). The run record file is written
by a run with ``--record``.

Follow-up runs on the same layout
---------------------------------

With the scan ports' budgets in the configuration and the reset pins bounded
in ``shift`` (commit d658977), the timing checks were run again on the same
layout, rebuilt at that commit with a byte-identical DEF, with ``--only
sdc,exceptions,constrained,slack,clocks,crossings --record``::

  PASS  crossings    5 of 5 items passed
  PASS  slack        42 of 42 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  constrained  18 of 19 items passed
          fail crossings/func: clk to ring_clk: no bound on the paths to
          u_table_cdc.hold[51]$_DFFE_PP_/SI
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  N/A   record       7 figures were written to runs/signoff.csv, not compared

The early run in CI passes with the same constraints. Our own checks on this
layout pass: equivalence from any power-up and from the resets, the scan
shift through all 12 chains, the four-state reset run, and the target check
(SLVT 16.4%, utilization 68.8%, no wire on the 1,379 kept M7 tracks, port
register spread 12.9 ps on ``clk`` and 7.9 ps on ``ring_clk``). Each probe
failed on its bad input as it must.

Two items stay in ``signoff/pending``: the VSS drop and the lockup latch's
bound. The record file holds only the timing figures so far, and the next
whole run will write the rest.

Not run or not claimed
----------------------

The static IR drop rests on the memories' estimated powers and on a bump map
that we assumed (a checkerboard of 50 um tiles, centred on the die). Every
timing figure that touches a memory is an estimate, since the memories have a
typical view only.
