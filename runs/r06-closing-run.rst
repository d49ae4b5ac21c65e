Closing run
===========

This is the first run that signed the block off. ``make signoff`` ran once,
as one command, in a fresh clone of commit 74300e4 with an empty ``build/``
and only the tools' paths in its environment. It rebuilt synthesis to GDS, the hand-off views and
the integration tables, ran our own checks and then ``signoff run
signoff/augite_cfr.toml -j 4 --record`` whole. It took 104 minutes, and the
clone's tree was unchanged afterwards apart from ``runs/signoff.csv``, which
the run writes. The same layout had been built once before at that content
in a side folder, with a byte-identical DEF, to judge the grid and the hold
repair before this run.

What changed since the first full pass
--------------------------------------

**IR drop.** The drop lay above M6: in a thin top mesh (1.6 um straps at a
12 um pitch) and in the narrow M7 links every 5.4 um, as the implementation
plan's section Where the drop lay shows with one group of layers made ideal
at a time. VSS read nearly twice VDD because its nearest pad lies 28 um from
the worst spot and the VDD pad 11 um. M8 and M9 now carry 2 um straps at a
6 um pitch (two thirds of each layer) and the M7 links come every 14
three-track periods (2.7 um). The bump pattern is the same. Each pad now
feeds each strap across the whole width that lies under it.

**Crossing of the lockup latch.** Its path from ``clk`` into ``ring_clk`` in
``func`` is bounded to one core period without clock latency, with its hold
check cut, like the handshakes, in place of the false path.

**Hold at the fast corner.** The clock tree and routing stages load the slow
and fast corners and repair hold at both with a 10 ps margin, derived in the
plan's section Hold margin. Before, they loaded the slow corner only, with a
25 ps margin and 92 ps more at the memories' clock pins.

==============================  ==========================  ==========================
figure                          first full pass (5d90dca)   this run (74300e4)
==============================  ==========================  ==========================
routed cells                    117,118                     121,564
setup slack, worst mode         +18.4 ps (func, SS)         +15.7 ps (func, SS)
hold slack, worst mode          +0.06 ps (func, FF)         +9.3 ps (func, FF)
hold slack at SS                +25.6 ps                    +28.1 ps
static IR drop                  VDD 2.68%, VSS 4.91%        VDD 1.96%, VSS 2.13%
SLVT share (own check)          16.4%                       16.0%
utilization after routing       68.8%                       69.5%
power, typical corner           144.0 mW                    144.3 mW
clock skew, port skew           28.8 ps, 11.4 ps            28.0 ps, 12.5 ps
crossings, constrained          pass, 1 item missed         pass, pass
verdict                         SIGNOFF FAIL                SIGNOFF PASS
==============================  ==========================  ==========================

The hold repair at both corners cost 4,400 cells, most of them delay buffers
on short scan paths and at the memories' inputs, and 0.5 points of
utilization. Setup lost 2.7 ps.

Results
-------

The flow's own report of the routed layout::

  global_route: after repair, setup 4.2 ps, hold 8.8 ps
  route: 0 router violations with the fill
  route: 0 unrouted nets
  cells: 121564 placed, SLVT 16.0% (19420), LVT 21.8% (26525)
  route: port registers clock arrival mean 400.5 ps, 395.6 to 406.6 ps over 181 pins
  route: extracted, setup WNS 11.3 ps, TNS 0.0 ps, hold 12.9 ps, hold TNS 0.0 ps

Our own checks, from the same run::

  check_route: 0 unrouted nets, 0 router violations, setup 11.31 ps, hold 12.94 ps, fast-corner hold 12.94 ps
  check_targets: slvt 16.0% 25% PASS
  check_targets: utilization 69.5% 80% PASS
  check_targets: m7_reserved_tracks 0 0 PASS
  check_targets: clk_port_spread 11.0ps 21ps PASS
  equiv: mode replace, exit 0 after 62 s
  equiv: mode reset, exit 0 after 59 s
  SCAN SHIFT PASS: 12 chains, 6477 shift cycles
  RESET X PASS: 600 clk and 53 ring_clk edges after the release

Each probe failed on its bad input as it must (a broken chain 5, a missing
reset). The sign-off report's last lines::

  PASS  slack        42 of 42 items passed
  PASS  constrained  19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        9 of 9 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS augite_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path runs inside the transform's second multiplier
(``u_multiply2_b.cosine[4]`` to ``common_low[21]``, +15.7 ps at SS). The
worst hold path is the packer's write data into a frame-buffer memory's
``wd_in[35]`` at FF, +9.3 ps, where the flow's own fast-corner figure was
+12.9 ps. The IR drop is worst on both rails at the transform's 128-sample
register file at (130.8, 15.2) um: VDD 13.7 mV and VSS 14.9 mV of 0.7 V.

Paths through the macro channels
--------------------------------

The requirements name the phase-table address into its memory and the read
data into the complex multiply's register as one-cycle paths through the
macro channels, and the frame buffer's read data into the tone merge
crosses the north channels. Their routed slack at the slow corner, with 5%
OCV and the memories' 10% derate, from the route stage's timing:

=================================  =========  ============  =============
path                               slack      launch clock  capture clock
=================================  =========  ============  =============
phase-table address to the memory  +341.3 ps  434.0 ps      445.8 ps
phase-table read data to multiply  +297.5 ps  522.4 ps      365.8 ps
frame-buffer read data to merge    +290.0 ps  521.0 ps      372.9 ps
=================================  =========  ============  =============

A memory's launch clock includes its clock-to-output time, which is why the
read paths start near 520 ps. All three keep more than 40% of the period.

Not run or not claimed
----------------------

The static IR drop rests on the memories' estimated powers and on the bump
map that we assumed. Every timing figure that touches a memory is an
estimate, since the memories have a typical view only. The DRC deck ran on
114 of the die's 567 windows, as the sign-off command chooses them, and
80,219 markers in 14 rules that stock blocks also break were not judged. The
late change's sign-off is recorded separately.
